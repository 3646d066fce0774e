module decoder_miter (
  input logic         rst_src_n,
  input logic         trace_valid,
  input logic [127:0] trace_data,
  input logic         clear,
  input logic [5:0]   freed_words,
  input logic         pad_due,
  input logic         stream_word_written,
  input logic [2:0]   pack_refund,
  input logic         flush_due,
  input logic         flush_done
);

  localparam logic [2:0] COMMAND_NONE = 3'd0;
  localparam logic [2:0] COMMAND_TIMESTAMP = 3'd5;

  // source clock, one half cycle per step
  (* anyinit *) reg clk;
  reg [2:0] edges = 3'd0;

  always @($global_clock) begin
    clk <= ~clk;
    if (~clk && edges != 3'd4) begin
      edges <= edges + 3'd1;
    end
  end

  // inputs are launched at the rising edge
  reg [143:0] last_inputs;
  wire [143:0] inputs = {rst_src_n, trace_valid, trace_data, clear, freed_words, pad_due, stream_word_written,
                         pack_refund, flush_due, flush_done};

  always @($global_clock) begin
    last_inputs <= inputs;
  end

  // the reset port is low for the first two edges, and the fifo's clear is set
  // while the synchronized reset is low
  logic gold_reset_n, gate_reset_n;

  always @* begin
    if (edges != 3'd0 && !clk) begin
      assume (inputs == last_inputs);
    end
    if (edges < 3'd2) begin
      assume (!rst_src_n);
    end
    if (!gold_reset_n) begin
      assume (clear);
    end
  end

  // byte packer port
  logic gold_stream_valid, gate_stream_valid;
  logic gold_stream_fill, gate_stream_fill;
  logic [4:0] gold_stream_count, gate_stream_count;
  logic [127:0] gold_stream_bytes, gate_stream_bytes;
  logic [7:0] gold_flush_idle, gate_flush_idle;
  logic gold_direct_valid, gate_direct_valid;
  logic [1:0] gold_direct_kind, gate_direct_kind;
  logic [63:0] gold_direct_data, gate_direct_data;
  logic [4:0] gold_format_refund, gate_format_refund;

  // decoder and configuration state
  logic [7:0] gold_word_room, gate_word_room;
  logic [7:0] gold_queue_room, gate_queue_room;
  logic [7:0] gold_word_delta, gate_word_delta;
  logic [7:0] gold_queue_delta, gate_queue_delta;
  logic gold_low_water, gate_low_water;
  logic gold_queue_low, gate_queue_low;
  logic gold_episode, gate_episode;
  logic [15:0] gold_drop_count, gate_drop_count;
  logic gold_flush_outstanding, gate_flush_outstanding;
  logic gold_restart_pending, gate_restart_pending;
  logic [47:0] gold_last_context, gate_last_context;
  logic gold_trace_enable, gate_trace_enable;
  logic gold_timestamp_enable, gate_timestamp_enable;

  // command stage
  logic gold_command_valid, gate_command_valid;
  logic gold_command_restart, gate_command_restart;
  logic gold_command_recovery, gate_command_recovery;
  logic gold_command_flush_atoms, gate_command_flush_atoms;
  logic [2:0] gold_command_type, gate_command_type;
  logic [63:0] gold_command_value, gate_command_value;
  logic [4:0] gold_command_reserved, gate_command_reserved;

  // encoder and formatter state
  logic [4:0] gold_open_count, gate_open_count;
  logic [15:0] gold_open_bits, gate_open_bits;
  logic [1:0] gold_atom_length, gate_atom_length;
  logic [23:0] gold_atom_packet, gate_atom_packet;
  logic [63:0] gold_previous, gate_previous;
  logic gold_full, gate_full;
  logic [63:0] gold_previous_time, gate_previous_time;
  logic gold_time_full, gate_time_full;
  logic [32:0] gold_low_difference, gate_low_difference;
  logic [32:0] gold_high_difference, gate_high_difference;
  logic [32:0] gold_high_difference_borrow, gate_high_difference_borrow;
  logic [47:0] gold_first_context, gate_first_context;
  logic gold_first_valid, gate_first_valid;
  logic [2:0] gold_first_type, gate_first_type;
  logic gold_first_full, gate_first_full;
  logic gold_second_valid, gate_second_valid;
  logic [63:0] gold_held_value, gate_held_value;

  gold u_gold (
    .clk_src(clk), .rst_src_n(rst_src_n), .clk_scan(1'b0), .test_mode(1'b0), .scan_en(1'b0),
    .clk_core(1'b0), .rst_core_n(1'b1), .trace_valid(trace_valid), .trace_data(trace_data), .fifo_pop(1'b0),
    .scan_in_src(4'd0), .scan_in_core(1'b0),
    .\u_async_fifo.write_clear (clear),
    .\u_async_fifo.freed_words (freed_words),
    .\u_async_fifo.pad_due (pad_due),
    .\u_async_fifo.write_reset_n (gold_reset_n),
    .\u_byte_packer.stream_word_written (stream_word_written),
    .\u_byte_packer.pack_refund (pack_refund),
    .\u_byte_packer.flush_due (flush_due),
    .\u_byte_packer.flush_done (flush_done),
    .\u_byte_packer.stream_valid (gold_stream_valid),
    .\u_byte_packer.stream_fill (gold_stream_fill),
    .\u_byte_packer.stream_count (gold_stream_count),
    .\u_byte_packer.stream_bytes (gold_stream_bytes),
    .\u_byte_packer.flush_idle (gold_flush_idle),
    .\u_byte_packer.direct_valid (gold_direct_valid),
    .\u_byte_packer.direct_kind (gold_direct_kind),
    .\u_byte_packer.direct_data (gold_direct_data),
    .format_refund(gold_format_refund),
    .\u_record_decoder.word_room (gold_word_room),
    .\u_record_decoder.queue_room (gold_queue_room),
    .\u_record_decoder.word_delta (gold_word_delta),
    .\u_record_decoder.queue_delta (gold_queue_delta),
    .\u_record_decoder.low_water (gold_low_water),
    .\u_record_decoder.queue_low (gold_queue_low),
    .\u_record_decoder.episode (gold_episode),
    .\u_record_decoder.drop_count (gold_drop_count),
    .\u_record_decoder.flush_outstanding (gold_flush_outstanding),
    .\u_record_decoder.restart_pending (gold_restart_pending),
    .last_context(gold_last_context),
    .trace_enable(gold_trace_enable),
    .timestamp_enable(gold_timestamp_enable),
    .command_valid(gold_command_valid),
    .command_restart(gold_command_restart),
    .command_recovery(gold_command_recovery),
    .command_flush_atoms(gold_command_flush_atoms),
    .command_type(gold_command_type),
    .command_value(gold_command_value),
    .command_reserved(gold_command_reserved),
    .\u_branch_encoder.open_count (gold_open_count),
    .\u_branch_encoder.open_bits (gold_open_bits),
    .atom_length(gold_atom_length),
    .atom_packet(gold_atom_packet),
    .\u_address_encoder.previous (gold_previous),
    .\u_address_encoder.full (gold_full),
    .\u_packet_formatter.previous_time (gold_previous_time),
    .\u_packet_formatter.time_full (gold_time_full),
    .\u_packet_formatter.low_difference (gold_low_difference),
    .\u_packet_formatter.high_difference (gold_high_difference),
    .\u_packet_formatter.high_difference_borrow (gold_high_difference_borrow),
    .\u_packet_formatter.first_context (gold_first_context),
    .\u_packet_formatter.first_valid (gold_first_valid),
    .\u_packet_formatter.first_type (gold_first_type),
    .\u_packet_formatter.first_full (gold_first_full),
    .\u_packet_formatter.second_valid (gold_second_valid),
    .held_value(gold_held_value)
  );

  gate u_gate (
    .clk_src(clk), .rst_src_n(rst_src_n), .clk_scan(1'b0), .test_mode(1'b0), .scan_en(1'b0),
    .clk_core(1'b0), .rst_core_n(1'b1), .trace_valid(trace_valid), .trace_data(trace_data), .fifo_pop(1'b0),
    .scan_in_src(4'd0), .scan_in_core(1'b0),
    .\u_async_fifo.write_clear (clear),
    .\u_async_fifo.freed_words (freed_words),
    .\u_async_fifo.pad_due (pad_due),
    .\u_async_fifo.write_reset_n (gate_reset_n),
    .\u_byte_packer.stream_word_written (stream_word_written),
    .\u_byte_packer.pack_refund (pack_refund),
    .\u_byte_packer.flush_due (flush_due),
    .\u_byte_packer.flush_done (flush_done),
    .\u_byte_packer.stream_valid (gate_stream_valid),
    .\u_byte_packer.stream_fill (gate_stream_fill),
    .\u_byte_packer.stream_count (gate_stream_count),
    .\u_byte_packer.stream_bytes (gate_stream_bytes),
    .\u_byte_packer.flush_idle (gate_flush_idle),
    .\u_byte_packer.direct_valid (gate_direct_valid),
    .\u_byte_packer.direct_kind (gate_direct_kind),
    .\u_byte_packer.direct_data (gate_direct_data),
    .format_refund(gate_format_refund),
    .\u_record_decoder.word_room (gate_word_room),
    .\u_record_decoder.queue_room (gate_queue_room),
    .\u_record_decoder.word_delta (gate_word_delta),
    .\u_record_decoder.queue_delta (gate_queue_delta),
    .\u_record_decoder.low_water (gate_low_water),
    .\u_record_decoder.queue_low (gate_queue_low),
    .\u_record_decoder.episode (gate_episode),
    .\u_record_decoder.drop_count (gate_drop_count),
    .\u_record_decoder.flush_outstanding (gate_flush_outstanding),
    .\u_record_decoder.restart_pending (gate_restart_pending),
    .last_context(gate_last_context),
    .trace_enable(gate_trace_enable),
    .timestamp_enable(gate_timestamp_enable),
    .command_valid(gate_command_valid),
    .command_restart(gate_command_restart),
    .command_recovery(gate_command_recovery),
    .command_flush_atoms(gate_command_flush_atoms),
    .command_type(gate_command_type),
    .command_value(gate_command_value),
    .command_reserved(gate_command_reserved),
    .\u_branch_encoder.open_count (gate_open_count),
    .\u_branch_encoder.open_bits (gate_open_bits),
    .atom_length(gate_atom_length),
    .atom_packet(gate_atom_packet),
    .\u_address_encoder.previous (gate_previous),
    .\u_address_encoder.full (gate_full),
    .\u_packet_formatter.previous_time (gate_previous_time),
    .\u_packet_formatter.time_full (gate_time_full),
    .\u_packet_formatter.low_difference (gate_low_difference),
    .\u_packet_formatter.high_difference (gate_high_difference),
    .\u_packet_formatter.high_difference_borrow (gate_high_difference_borrow),
    .\u_packet_formatter.first_context (gate_first_context),
    .\u_packet_formatter.first_valid (gate_first_valid),
    .\u_packet_formatter.first_type (gate_first_type),
    .\u_packet_formatter.first_full (gate_first_full),
    .\u_packet_formatter.second_valid (gate_second_valid),
    .held_value(gate_held_value)
  );

  // outputs as the byte packer and the fifo sample them
  // The second copy may send a beat of no bytes where the first is idle.
  // The byte packer takes such a beat as an idle cycle (lemma
  // byte_packer_empty), so only beats with bytes must match.
  always @* begin
    if (edges >= 3'd3 && !clk) begin
      assert (gold_reset_n == gate_reset_n);
      assert (gold_direct_valid == gate_direct_valid);
      assert (gold_direct_kind == gate_direct_kind);
      assert (gold_direct_data == gate_direct_data);
      assert (gold_flush_idle == gate_flush_idle);
      assert (!gold_stream_valid || gate_stream_valid);
      assert (gold_stream_fill == gate_stream_fill);
      assert (gold_stream_count == gate_stream_count);
      assert (gold_format_refund == gate_format_refund);
      if (!gold_stream_valid) begin
        assert (gold_stream_count == 5'd0 && !gold_stream_fill);
      end else begin
        assert (gold_stream_bytes == gate_stream_bytes);
      end
    end
  end

  // The mutant's command registers load in every cycle, clear included, so
  // the address and timestamp registers, which load in reset, can differ
  // after a clear. They are compared only while full and time_full are 0,
  // because a clear sets both and the next address or timestamp goes out
  // whole. The input register has no reset, so the state relations start
  // at the fourth edge.
  always @* begin
    if (edges == 3'd4 && !clk) begin
      assert (gold_word_room == gate_word_room);
      assert (gold_queue_room == gate_queue_room);
      assert (gold_word_delta == gate_word_delta);
      assert (gold_queue_delta == gate_queue_delta);
      assert (gold_low_water == gate_low_water);
      assert (gold_queue_low == gate_queue_low);
      assert (gold_episode == gate_episode);
      assert (gold_drop_count == gate_drop_count);
      assert (gold_flush_outstanding == gate_flush_outstanding);
      assert (gold_restart_pending == gate_restart_pending);
      assert (gold_last_context == gate_last_context);
      assert (gold_trace_enable == gate_trace_enable);
      assert (gold_timestamp_enable == gate_timestamp_enable);

      assert (gold_command_restart == gate_command_restart);
      assert (gold_command_recovery == gate_command_recovery);
      assert (gold_command_flush_atoms == gate_command_flush_atoms);
      assert (gold_command_type == gate_command_type);
      assert (gold_command_reserved == gate_command_reserved);
      assert (!gold_command_valid || gate_command_valid);
      if (gold_command_valid) begin
        assert (gold_command_value == gate_command_value);
      end else begin
        assert (gold_command_type == COMMAND_NONE && gold_command_reserved == 5'd0);
        assert (!gold_command_restart && !gold_command_recovery && !gold_command_flush_atoms);
      end

      assert (gold_open_count == gate_open_count);
      assert (gold_open_bits == gate_open_bits);
      assert (gold_atom_length == gate_atom_length);
      assert (gold_atom_packet == gate_atom_packet);
      assert (gold_full == gate_full);
      if (!gold_full) begin
        assert (gold_previous == gate_previous);
      end
      assert (gold_time_full == gate_time_full);
      if (!gold_time_full) begin
        assert (gold_previous_time == gate_previous_time);
      end
      assert (gold_first_type == gate_first_type);
      assert (gold_first_full == gate_first_full);
      if (gold_first_valid && gold_first_type == COMMAND_TIMESTAMP && !gold_first_full) begin
        assert (gold_low_difference == gate_low_difference);
        assert (gold_high_difference == gate_high_difference);
        assert (gold_high_difference_borrow == gate_high_difference_borrow);
      end
      assert (gold_first_context == gate_first_context);
      assert (!gold_first_valid || gate_first_valid);
      assert (!gold_second_valid || gate_second_valid);
      if (gold_first_valid) begin
        assert (gold_held_value == gate_held_value);
      end
    end
  end

  // a target packet leaves after reset, and the second copy sends a beat of
  // no bytes, so the assumptions leave traces
  always @* begin
    cover (edges == 3'd4 && !clk && gold_stream_valid && gold_stream_count > 5'd8);
    cover (edges == 3'd4 && !clk && gate_stream_valid && !gold_stream_valid);
  end

endmodule
