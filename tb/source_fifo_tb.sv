// Partition bench of the FIFO's read side around resets.
//
// The top bench sees the partition only through the top's ports, and the top
// ignores fifo_kind and fifo_data while fifo_valid is 0. This bench drives one
// tce_source alone and checks what the interface manual (section Partition
// ports) states for that case: a core reset clears fifo_valid and sets
// fifo_kind to 0 at its first clk_core edge, a source reset changes neither
// fifo_kind nor fifo_data, and the first word written after a reset of either
// FIFO side is a restart word (kind 3) whose data is 0. fifo_pop is held at 0
// except where a word is taken, so the head register keeps each restart
// word.
`timescale 1ps / 1ps

module source_fifo_tb;

  localparam real SOURCE_PERIOD_PS = 833.333;
  localparam real DEFAULT_CORE_PERIOD_PS = 938.086;
  localparam int WAIT_CYCLES = 200;
  localparam longint WATCHDOG_PS = 2_000_000;

  logic         clk_src;
  logic         clk_core;
  logic         rst_src_n;
  logic         rst_core_n;
  logic         fifo_pop;
  logic [127:0] trace_data;
  logic         fifo_valid;
  logic [1:0]   fifo_kind;
  logic [63:0]  fifo_data;
  logic [3:0]   scan_out_src;
  logic         scan_out_core;
  real          core_period_ps;
  int           errors;

  tce_source dut (
    .clk_src       (clk_src),
    .rst_src_n     (rst_src_n),
    .trace_valid   (1'b0),
    .trace_data    (trace_data),
    .clk_scan      (1'b0),
    .scan_in_src   (4'd0),
    .scan_out_src  (scan_out_src),
    .fifo_valid    (fifo_valid),
    .fifo_kind     (fifo_kind),
    .fifo_data     (fifo_data),
    .fifo_pop      (fifo_pop),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in_core  (1'b0),
    .scan_out_core (scan_out_core)
  );

  function void fail(string text);
    $display("BENCH FAIL %s at %0t ps", text, $time);
    errors++;
  endfunction

  initial begin
    clk_src = 0;
    forever #(SOURCE_PERIOD_PS / 2.0) clk_src = ~clk_src;
  end

  initial begin
    real period_ns;
    core_period_ps = DEFAULT_CORE_PERIOD_PS;
    if ($value$plusargs("period_ns=%f", period_ns)) core_period_ps = period_ns * 1000.0;
    clk_core = 0;
    forever #(core_period_ps / 2.0) clk_core = ~clk_core;
  end

  // The input register loads trace_data in every cycle, valid or not. A new
  // pattern each cycle with trace_valid at 0 makes any of its bits that leak
  // into a restart word show in fifo_data.
  initial begin
    trace_data = {4{32'h9e3779b9}};
    forever begin
      @(posedge clk_src);
      trace_data <= {trace_data[126:0], trace_data[127] ^ trace_data[125] ^ trace_data[100] ^ trace_data[98]};
    end
  end

  initial begin
    #(WATCHDOG_PS);
    $display("BENCH FAIL watchdog: the run has not finished after %0d ps", WATCHDOG_PS);
    $finish;
  end

  // A restart word must reach the head register within WAIT_CYCLES core cycles.
  task automatic expect_restart(string after);
    int cycles;
    cycles = 0;
    while (fifo_valid !== 1'b1 && cycles < WAIT_CYCLES) begin
      @(posedge clk_core);
      #1;
      cycles++;
    end
    if (fifo_valid !== 1'b1) begin
      fail($sformatf("no word reaches the head register within %0d core cycles after %s", WAIT_CYCLES, after));
    end else if (fifo_kind !== 2'd3) begin
      fail($sformatf("the first word after %s has kind %0d, not a restart word (3)", after, fifo_kind));
    end else if (fifo_data !== 64'd0) begin
      fail($sformatf("the restart word after %s carries data %016h, not 0", after, fifo_data));
    end
  endtask

  // While the core reset is held, every clk_core edge after its first leaves
  // fifo_valid and fifo_kind at 0.
  task automatic hold_core_reset(int cycles, string what);
    rst_core_n = 0;
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk_core);
      #1;
      if (fifo_valid !== 1'b0) fail($sformatf("%s: fifo_valid is %b at core edge %0d of the core reset", what, fifo_valid, i + 1));
      if (fifo_kind !== 2'd0) fail($sformatf("%s: fifo_kind is %0d at core edge %0d of the core reset, not 0", what, fifo_kind, i + 1));
    end
    rst_core_n = 1;
  endtask

  initial begin
    logic [1:0]  kind_before;
    logic [63:0] data_before;
    int          quiet;

    errors = 0;
    rst_src_n = 0;
    rst_core_n = 0;
    fifo_pop = 0;

    // power-up: both resets together, then released
    hold_core_reset(8, "power-up");
    @(negedge clk_src);
    rst_src_n = 1;
    expect_restart("power-up");

    // core reset with a restart word held in the head register
    #(core_period_ps / 3.0);
    hold_core_reset(6, "core reset with a word held");
    expect_restart("the core reset");

    // take every word until the head stays empty, then a source reset alone
    @(negedge clk_core);
    fifo_pop = 1;
    quiet = 0;
    for (int i = 0; i < WAIT_CYCLES && quiet < 50; i++) begin
      @(posedge clk_core);
      #1;
      quiet = (fifo_valid === 1'b0) ? quiet + 1 : 0;
    end
    fifo_pop = 0;
    if (quiet < 50) fail("the head register does not stay empty while every word is taken");
    kind_before = fifo_kind;
    data_before = fifo_data;
    @(negedge clk_src);
    rst_src_n = 0;
    quiet = 0;
    for (int i = 0; i < 6; i++) begin
      @(posedge clk_src);
    end
    rst_src_n = 1;
    while (fifo_valid !== 1'b1 && quiet < WAIT_CYCLES) begin
      if (fifo_kind !== kind_before || fifo_data !== data_before) begin
        fail($sformatf("the source reset changes the empty head register from kind %0d data %016h to kind %0d data %016h",
                       kind_before, data_before, fifo_kind, fifo_data));
        break;
      end
      @(posedge clk_core);
      #1;
      quiet++;
    end
    expect_restart("the source reset");

    // core reset again while the head holds the source's restart word
    #(core_period_ps / 5.0);
    hold_core_reset(4, "core reset after the source reset");
    expect_restart("the second core reset");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
