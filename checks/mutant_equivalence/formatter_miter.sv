module formatter_miter (
  input logic         rst_src_n,
  input logic         clear,
  input logic         command_valid,
  input logic         command_restart,
  input logic         command_recovery,
  input logic         command_flush_atoms,
  input logic [2:0]   command_type,
  input logic [63:0]  command_value,
  input logic [4:0]   command_reserved,
  input logic [47:0]  last_context,
  input logic [2:0]   atom_length,
  input logic [47:0]  atom_packet,
  input logic         address_full
);

  // source clock, one half cycle per step
  (* anyinit *) reg clk;
  reg [1:0] edges = 2'd0;

  always @($global_clock) begin
    clk <= ~clk;
    if (~clk && edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  // inputs are launched at the rising edge
  reg [178:0] last_inputs;
  wire [178:0] inputs = {rst_src_n, clear, command_valid, command_restart, command_recovery, command_flush_atoms,
                         command_type, command_value, command_reserved, last_context, atom_length, atom_packet,
                         address_full};

  always @($global_clock) begin
    last_inputs <= inputs;
  end

  // the reset port is low for the first two edges, and the fifo's clear is set
  // while the synchronized reset is low
  logic gold_reset_n, gate_reset_n;

  always @* begin
    if (edges != 2'd0 && !clk) begin
      assume (inputs == last_inputs);
    end
    if (edges < 2'd2) begin
      assume (!rst_src_n);
    end
    if (!gold_reset_n) begin
      assume (clear);
    end
  end

  // two copies
  logic gold_stream_valid, gate_stream_valid;
  logic gold_stream_fill, gate_stream_fill;
  logic [4:0] gold_stream_count, gate_stream_count;
  logic [127:0] gold_stream_bytes, gate_stream_bytes;
  logic [4:0] gold_format_refund, gate_format_refund;

  logic [63:0] gold_previous, gate_previous;
  logic gold_full, gate_full;
  logic [63:0] gold_previous_time, gate_previous_time;
  logic gold_time_full, gate_time_full;
  logic [32:0] gold_low_difference, gate_low_difference;
  logic [32:0] gold_high_difference, gate_high_difference;
  logic [32:0] gold_high_difference_borrow, gate_high_difference_borrow;
  logic [47:0] gold_first_context, gate_first_context;

  gold u_gold (
    .clk_src(clk), .rst_src_n(rst_src_n), .clk_scan(1'b0), .test_mode(1'b0), .scan_en(1'b0),
    .clk_core(1'b0), .rst_core_n(1'b1), .trace_valid(1'b0), .trace_data(128'd0), .fifo_pop(1'b0),
    .scan_in_src(4'd0), .scan_in_core(1'b0),
    .\u_async_fifo.write_clear (clear),
    .\u_async_fifo.write_reset_n (gold_reset_n),
    .\u_record_decoder.command_valid (command_valid),
    .\u_record_decoder.command_restart (command_restart),
    .\u_record_decoder.command_recovery (command_recovery),
    .\u_record_decoder.command_flush_atoms (command_flush_atoms),
    .\u_record_decoder.command_type (command_type),
    .\u_record_decoder.command_value (command_value),
    .\u_record_decoder.command_reserved (command_reserved),
    .\u_record_decoder.last_context (last_context),
    .\u_branch_encoder.atom_length (atom_length),
    .\u_branch_encoder.atom_packet (atom_packet),
    .\u_source_config.address_full (address_full),
    .\u_byte_packer.stream_valid (gold_stream_valid),
    .\u_byte_packer.stream_fill (gold_stream_fill),
    .\u_byte_packer.stream_count (gold_stream_count),
    .\u_byte_packer.stream_bytes (gold_stream_bytes),
    .\u_record_decoder.format_refund (gold_format_refund),
    .\u_address_encoder.previous (gold_previous),
    .\u_address_encoder.full (gold_full),
    .\u_packet_formatter.previous_time (gold_previous_time),
    .\u_packet_formatter.time_full (gold_time_full),
    .\u_packet_formatter.low_difference (gold_low_difference),
    .\u_packet_formatter.high_difference (gold_high_difference),
    .\u_packet_formatter.high_difference_borrow (gold_high_difference_borrow),
    .\u_packet_formatter.first_context (gold_first_context)
  );

  gate u_gate (
    .clk_src(clk), .rst_src_n(rst_src_n), .clk_scan(1'b0), .test_mode(1'b0), .scan_en(1'b0),
    .clk_core(1'b0), .rst_core_n(1'b1), .trace_valid(1'b0), .trace_data(128'd0), .fifo_pop(1'b0),
    .scan_in_src(4'd0), .scan_in_core(1'b0),
    .\u_async_fifo.write_clear (clear),
    .\u_async_fifo.write_reset_n (gate_reset_n),
    .\u_record_decoder.command_valid (command_valid),
    .\u_record_decoder.command_restart (command_restart),
    .\u_record_decoder.command_recovery (command_recovery),
    .\u_record_decoder.command_flush_atoms (command_flush_atoms),
    .\u_record_decoder.command_type (command_type),
    .\u_record_decoder.command_value (command_value),
    .\u_record_decoder.command_reserved (command_reserved),
    .\u_record_decoder.last_context (last_context),
    .\u_branch_encoder.atom_length (atom_length),
    .\u_branch_encoder.atom_packet (atom_packet),
    .\u_source_config.address_full (address_full),
    .\u_byte_packer.stream_valid (gate_stream_valid),
    .\u_byte_packer.stream_fill (gate_stream_fill),
    .\u_byte_packer.stream_count (gate_stream_count),
    .\u_byte_packer.stream_bytes (gate_stream_bytes),
    .\u_record_decoder.format_refund (gate_format_refund),
    .\u_address_encoder.previous (gate_previous),
    .\u_address_encoder.full (gate_full),
    .\u_packet_formatter.previous_time (gate_previous_time),
    .\u_packet_formatter.time_full (gate_time_full),
    .\u_packet_formatter.low_difference (gate_low_difference),
    .\u_packet_formatter.high_difference (gate_high_difference),
    .\u_packet_formatter.high_difference_borrow (gate_high_difference_borrow),
    .\u_packet_formatter.first_context (gate_first_context)
  );

  // outputs as the byte packer and the decoder sample them, and the state
  // that makes the comparison inductive
  always @* begin
    if (edges == 2'd3 && !clk) begin
      assert (gold_reset_n == gate_reset_n);
      assert (gold_stream_valid == gate_stream_valid);
      assert (gold_stream_fill == gate_stream_fill);
      assert (gold_stream_count == gate_stream_count);
      assert (gold_format_refund == gate_format_refund);
      if (gold_stream_valid) begin
        assert (gold_stream_bytes == gate_stream_bytes);
      end

      assert (gold_previous == gate_previous);
      assert (gold_full == gate_full);
      assert (gold_previous_time == gate_previous_time);
      assert (gold_time_full == gate_time_full);
      assert (gold_low_difference == gate_low_difference);
      assert (gold_high_difference == gate_high_difference);
      assert (gold_high_difference_borrow == gate_high_difference_borrow);
      assert (gold_first_context == gate_first_context);
    end
  end

  // a target packet leaves after reset, so the assumptions leave traces
  always @* begin
    cover (edges == 2'd3 && !clk && gold_stream_valid && gold_stream_count > 5'd8);
  end

endmodule
