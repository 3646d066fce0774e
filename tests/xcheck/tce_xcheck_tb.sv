`timescale 1ns/1ps

module tce_xcheck_tb;

  parameter integer CHECK_CYCLES = 3000;
  parameter integer SEED = 7;

  reg         core_clock;
  reg  [3:0]  source_clock;
  reg         core_reset_n;
  reg  [3:0]  source_reset_n;
  reg  [3:0]  trace_valid;
  reg  [127:0] trace_data [0:3];
  reg         axis_tready;

  wire [127:0] axis_tdata;
  wire        axis_tvalid;
  wire [3:0]  scan_out_src [0:3];
  wire [7:0]  scan_out_core;

  integer     random_state;
  integer     checked;
  integer     unknown_cycles;
  integer     first_unknown;
  integer     beats;
  reg         checking;

  // clocks
  initial begin
    core_clock = 1'b0;
    #0.097;
    forever #0.469043 core_clock = ~core_clock;
  end

  genvar source;
  generate
    for (source = 0; source < 4; source = source + 1) begin : g_source
      initial begin
        source_clock[source] = 1'b0;
        #(0.211 + 0.127 * source);
        forever #(0.4166665 * (1.0 + 0.00005 * source)) source_clock[source] = ~source_clock[source];
      end

      // records of the five data types, about one cycle in two
      always @(posedge source_clock[source]) begin
        trace_valid[source] <= $random(random_state) & 1;
        trace_data[source] <= {$random(random_state), $random(random_state), $random(random_state), $random(random_state)};
        trace_data[source][3:0] <= 4'd1 + (($random(random_state) & 32'h7fff_ffff) % 5);
      end
    end
  endgenerate

  always @(posedge core_clock) axis_tready <= ($random(random_state) & 3) != 0;

  tce_top dut (
    .clk_src0      (source_clock[0]),
    .clk_src1      (source_clock[1]),
    .clk_src2      (source_clock[2]),
    .clk_src3      (source_clock[3]),
    .rst_src0_n    (source_reset_n[0]),
    .rst_src1_n    (source_reset_n[1]),
    .rst_src2_n    (source_reset_n[2]),
    .rst_src3_n    (source_reset_n[3]),
    .trace0_valid  (trace_valid[0]),
    .trace1_valid  (trace_valid[1]),
    .trace2_valid  (trace_valid[2]),
    .trace3_valid  (trace_valid[3]),
    .trace0_data   (trace_data[0]),
    .trace1_data   (trace_data[1]),
    .trace2_data   (trace_data[2]),
    .trace3_data   (trace_data[3]),
    .scan_in_src0  (4'd0),
    .scan_in_src1  (4'd0),
    .scan_in_src2  (4'd0),
    .scan_in_src3  (4'd0),
    .scan_out_src0 (scan_out_src[0]),
    .scan_out_src1 (scan_out_src[1]),
    .scan_out_src2 (scan_out_src[2]),
    .scan_out_src3 (scan_out_src[3]),
    .clk_scan      (1'b0),
    .clk_core      (core_clock),
    .rst_core_n    (core_reset_n),
    .axis_tdata    (axis_tdata),
    .axis_tvalid   (axis_tvalid),
    .axis_tready   (axis_tready),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in_core  (8'd0),
    .scan_out_core (scan_out_core)
  );

  // partition outputs
  // The elaborated RTL is flat and keeps the instance path in each net name, while a netlist keeps
  // the partitions as instances.
`ifdef FLAT_NAMES
  wire [3:0] fifo_valid = {dut.\u_source3.fifo_valid , dut.\u_source2.fifo_valid ,
                           dut.\u_source1.fifo_valid , dut.\u_source0.fifo_valid };
  wire [7:0] fifo_kind = {dut.\u_source3.fifo_kind , dut.\u_source2.fifo_kind ,
                          dut.\u_source1.fifo_kind , dut.\u_source0.fifo_kind };
`else
  wire [3:0] fifo_valid = {dut.u_source3.fifo_valid, dut.u_source2.fifo_valid,
                           dut.u_source1.fifo_valid, dut.u_source0.fifo_valid};
  wire [7:0] fifo_kind = {dut.u_source3.fifo_kind, dut.u_source2.fifo_kind,
                          dut.u_source1.fifo_kind, dut.u_source0.fifo_kind};
`endif

  wire [12:0] control = {axis_tvalid, fifo_valid, fifo_kind};

  // resets
  // Every input is driven from time 0 and the clocks run while both resets are low.
  initial begin
    random_state = SEED;
    checking = 1'b0;
    checked = 0;
    unknown_cycles = 0;
    first_unknown = -1;
    beats = 0;
    trace_valid = 4'd0;
    axis_tready = 1'b1;
    core_reset_n = 1'b0;
    source_reset_n = 4'd0;
    #25.0;
    source_reset_n = 4'd15;
    #3.3;
    core_reset_n = 1'b1;
  end

  // The check starts with the third core edge of the reset, once the synchronized reset is low.
  initial begin
    repeat (3) @(posedge core_clock);
    checking = 1'b1;
  end

  always @(posedge core_clock) if (checking && axis_tvalid === 1'b1 && axis_tready === 1'b1) beats = beats + 1;

  always @(negedge core_clock) begin
    if (checking) begin
      checked = checked + 1;
      if (^control === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (first_unknown < 0) begin
          first_unknown = checked;
          $display("xcheck: unknown control output at %0t ps: axis_tvalid %b fifo_valid %b fifo_kind %b",
                   $realtime, axis_tvalid, fifo_valid, fifo_kind);
        end
      end
      if (checked == CHECK_CYCLES) begin
        $display("xcheck: %0d core cycles checked from the third edge of the core reset, %0d with an unknown control output, %0d beats taken",
                 checked, unknown_cycles, beats);
        $display("FIGURE xcheck_unknown_cycles %0d", unknown_cycles);
        // a window in which no beat reached the sink has not exercised the pipeline
        if (unknown_cycles != 0 || beats == 0) $fatal(1, "XCHECK FAIL");
        $display("XCHECK PASS");
        $finish;
      end
    end
  end

endmodule
