module tce_source #(
  parameter int FIFO_DEPTH = 24
) (
  input  logic         clk_src,
  input  logic         rst_src_n,
  input  logic         trace_valid,
  input  logic [127:0] trace_data,
  input  logic         clk_scan,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in_src,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out_src,
  output logic         fifo_valid,
  output logic [1:0]   fifo_kind,
  output logic [63:0]  fifo_data,
  input  logic         fifo_pop,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_in_core,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         scan_out_core
);

  localparam int PW = $clog2(2 * FIFO_DEPTH);

  // chains are stitched after synthesis
  assign scan_out_src = '0;
  assign scan_out_core = 1'b0;

  // clocks and resets
  logic source_clock;
  // the synchronized resets clear the FIFO flops asynchronously and all other state synchronously
  /* verilator lint_off SYNCASYNCNET */
  logic source_reset_n;
  logic core_reset_n;
  /* verilator lint_on SYNCASYNCNET */

  tce_clock_mux u_source_clock_mux (
    .clk_func(clk_src),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .clk_out(source_clock)
  );

  tce_reset_sync u_source_reset_sync (
    .clk(source_clock),
    .rst_n(rst_src_n),
    .test_mode(test_mode),
    .rst_sync_n(source_reset_n)
  );

  tce_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(core_reset_n)
  );

  // source side
  logic write_clear;
  logic trace_enable;
  logic timestamp_enable;
  logic address_full;
  logic [7:0] flush_idle;
  logic config_write;
  logic [3:0] config_address;
  logic [7:0] config_value;

  logic [PW-1:0] freed_words;
  logic [4:0] format_refund;
  logic [2:0] pack_refund;
  logic stream_word_written;
  logic flush_due;
  logic flush_done;
  logic pad_due;

  logic direct_valid;
  logic [1:0] direct_kind;
  logic [63:0] direct_data;

  logic command_valid;
  logic command_restart;
  logic command_recovery;
  logic command_flush_atoms;
  logic [2:0] command_type;
  logic [63:0] command_value;
  logic [4:0] command_reserved;
  logic [47:0] last_context;

  logic [63:0] held_value;
  logic [2:0] atom_length;
  logic [47:0] atom_packet;
  logic [3:0] address_length;
  logic [71:0] address_packet;

  logic stream_valid;
  logic stream_fill;
  logic [4:0] stream_count;
  logic [127:0] stream_bytes;

  logic write_valid;
  logic [1:0] write_kind;
  logic [63:0] write_data;

  record_decoder #(
    .DEPTH(FIFO_DEPTH)
  ) u_record_decoder (
    .clk(source_clock),
    .reset_n(source_reset_n),
    .clear(write_clear),
    .scan_en(scan_en),
    .trace_valid(trace_valid),
    .trace_data(trace_data),
    .trace_enable(trace_enable),
    .timestamp_enable(timestamp_enable),
    .config_write(config_write),
    .config_address(config_address),
    .config_value(config_value),
    .freed_words(freed_words),
    .format_refund(format_refund),
    .pack_refund(pack_refund),
    .stream_word_written(stream_word_written),
    .flush_due(flush_due),
    .flush_done(flush_done),
    .pad_due(pad_due),
    .direct_valid(direct_valid),
    .direct_kind(direct_kind),
    .direct_data(direct_data),
    .command_valid(command_valid),
    .command_restart(command_restart),
    .command_recovery(command_recovery),
    .command_flush_atoms(command_flush_atoms),
    .command_type(command_type),
    .command_value(command_value),
    .command_reserved(command_reserved),
    .last_context(last_context)
  );

  source_config u_source_config (
    .clk(source_clock),
    .reset_n(source_reset_n),
    .config_write(config_write),
    .config_address(config_address),
    .config_value(config_value),
    .trace_enable(trace_enable),
    .timestamp_enable(timestamp_enable),
    .address_full(address_full),
    .flush_idle(flush_idle)
  );

  branch_encoder u_branch_encoder (
    .clk(source_clock),
    .clear(write_clear),
    .command_valid(command_valid),
    .command_type(command_type),
    .command_flush_atoms(command_flush_atoms),
    .command_value(command_value[23:0]),
    .atom_length(atom_length),
    .atom_packet(atom_packet)
  );

  address_encoder u_address_encoder (
    .clk(source_clock),
    .reset_n(source_reset_n),
    .clear(write_clear),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command_type(command_type),
    .command_recovery(command_recovery),
    .address_full(address_full),
    .command_value(command_value),
    .held_value(held_value),
    .address_length(address_length),
    .address_packet(address_packet)
  );

  packet_formatter u_packet_formatter (
    .clk(source_clock),
    .reset_n(source_reset_n),
    .clear(write_clear),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command_restart(command_restart),
    .command_recovery(command_recovery),
    .command_type(command_type),
    .command_value(command_value),
    .command_reserved(command_reserved),
    .last_context(last_context),
    .held_value(held_value),
    .atom_length(atom_length),
    .atom_packet(atom_packet),
    .address_length(address_length),
    .address_packet(address_packet),
    .stream_valid(stream_valid),
    .stream_fill(stream_fill),
    .stream_count(stream_count),
    .stream_bytes(stream_bytes),
    .format_refund(format_refund)
  );

  byte_packer #(
    .WORDS(FIFO_DEPTH)
  ) u_byte_packer (
    .clk(source_clock),
    .reset_n(source_reset_n),
    .clear(write_clear),
    .scan_en(scan_en),
    .stream_valid(stream_valid),
    .stream_fill(stream_fill),
    .stream_count(stream_count),
    .stream_bytes(stream_bytes),
    .flush_idle(flush_idle),
    .direct_valid(direct_valid),
    .direct_kind(direct_kind),
    .direct_data(direct_data),
    .write_valid(write_valid),
    .write_kind(write_kind),
    .write_data(write_data),
    .stream_word_written(stream_word_written),
    .pack_refund(pack_refund),
    .flush_due(flush_due),
    .flush_done(flush_done)
  );

  // crossing to the core clock
  async_fifo #(
    .DEPTH(FIFO_DEPTH)
  ) u_async_fifo (
    .write_clk(source_clock),
    .write_reset_n(source_reset_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_kind(write_kind),
    .write_data(write_data),
    .write_clear(write_clear),
    .freed_words(freed_words),
    .pad_due(pad_due),
    .read_clk(clk_core),
    .read_reset_n(core_reset_n),
    .read_valid(fifo_valid),
    .read_kind(fifo_kind),
    .read_data(fifo_data),
    .read_pop(fifo_pop)
  );

endmodule
