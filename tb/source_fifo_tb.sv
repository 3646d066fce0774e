// Partition bench of the FIFO's read side around resets, and of a partition at
// FIFO_DEPTH 8, which the top does not instantiate (run low_water, below).
//
// The top bench sees the partition only through the top's ports, and the top
// ignores fifo_kind and fifo_data while fifo_valid is 0. The run resets drives
// one tce_source alone and checks what the interface manual (section Partition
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
  localparam longint WATCHDOG_PS = 8_000_000;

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
  string        test_name;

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

  // Depth 8 after a one-cycle stall of the read side: context records at edges 0, 5, 10 and 15
  // after 200 idle cycles, the fourth dropped, and fifo_pop at 0 for the one core cycle in which a
  // chosen data word after the reset is at the head, then a context record every 60 cycles. The
  // word that a stall must hit depends on the phase of the two clocks, so the case is repeated
  // with the stall on each of the first data words. In each pass the episode must end, and the
  // packets must account for every record: a context packet for each one taken, and an overflow
  // packet with the count of those dropped, followed by the last context seen. The cycle at which
  // the episode ends is not judged.
  localparam int SHALLOW_DEPTH = 8;
  localparam int SHALLOW_IDLE = 200;
  localparam int SHALLOW_CLOSE = 4;
  localparam int SHALLOW_SPACING = 60;
  localparam int SHALLOW_LATER = 8;
  localparam int SHALLOW_STALL_FIRST = 2;
  localparam int SHALLOW_STALL_LAST = 5;

  logic         shallow_rst_src_n;
  logic         shallow_rst_core_n;
  logic         shallow_valid;
  logic [127:0] shallow_data;
  logic         shallow_pop;
  logic         shallow_fifo_valid;
  logic [1:0]   shallow_fifo_kind;
  logic [63:0]  shallow_fifo_data;
  logic [3:0]   shallow_scan_out_src;
  logic         shallow_scan_out_core;

  tce_source #(.FIFO_DEPTH(SHALLOW_DEPTH)) shallow (
    .clk_src       (clk_src),
    .rst_src_n     (shallow_rst_src_n),
    .trace_valid   (shallow_valid),
    .trace_data    (shallow_data),
    .clk_scan      (1'b0),
    .scan_in_src   (4'd0),
    .scan_out_src  (shallow_scan_out_src),
    .fifo_valid    (shallow_fifo_valid),
    .fifo_kind     (shallow_fifo_kind),
    .fifo_data     (shallow_fifo_data),
    .fifo_pop      (shallow_pop),
    .clk_core      (clk_core),
    .rst_core_n    (shallow_rst_core_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in_core  (1'b0),
    .scan_out_core (shallow_scan_out_core)
  );

  logic [47:0] shallow_sent[$];
  bit [7:0]    shallow_bytes[$];
  bit          shallow_taking;
  bit          shallow_stalled;
  int          shallow_data_words;
  int          shallow_stall_word;

  function automatic logic [127:0] context_record(logic [47:0] value);
    return {16'd0, value, 60'd0, 4'd4};
  endfunction

  initial begin
    shallow_rst_src_n = 0;
    shallow_rst_core_n = 0;
    shallow_valid = 0;
    shallow_data = '0;
    shallow_pop = 0;
    shallow_taking = 0;
    shallow_stalled = 0;
    shallow_data_words = 0;
  end

  // words taken after the last source reset, with one stall at the chosen data word
  always @(negedge clk_core) begin
    if (shallow_taking) begin
      shallow_pop <= 1;
      if (!shallow_stalled && shallow_fifo_valid === 1'b1 && shallow_fifo_kind == 2'd0 &&
          shallow_data_words == shallow_stall_word - 1) begin
        shallow_pop <= 0;
        shallow_stalled = 1;
      end
    end
  end

  always @(posedge clk_core) begin
    if (shallow_taking && shallow_fifo_valid === 1'b1 && shallow_pop) begin
      if (shallow_fifo_kind == 2'd3) begin
        shallow_bytes.delete();
        shallow_data_words = 0;
      end else if (shallow_fifo_kind == 2'd0) begin
        shallow_data_words++;
        for (int index = 0; index < 8; index++) shallow_bytes.push_back(shallow_fifo_data[8 * index +: 8]);
      end
    end
  end

  task automatic shallow_record(logic [47:0] value);
    @(posedge clk_src);
    shallow_valid <= 1;
    shallow_data <= context_record(value);
    shallow_sent.push_back(value);
    @(posedge clk_src);
    shallow_valid <= 0;
  endtask

  task automatic run_low_water();
    repeat (8) @(posedge clk_core);
    shallow_rst_core_n = 1;
    @(negedge clk_src);
    shallow_rst_src_n = 1;
    for (int word = SHALLOW_STALL_FIRST; word <= SHALLOW_STALL_LAST; word++) low_water_pass(word);
  endtask

  task automatic low_water_pass(int stall_word);
    logic [47:0] packets[$];
    int overflow_at[$];
    int overflow_count[$];
    int position;
    int record;
    int dropped;
    string pass;

    pass = $sformatf("low_water, stall on data word %0d", stall_word);
    shallow_sent.delete();
    shallow_taking = 0;
    shallow_stalled = 0;
    shallow_stall_word = stall_word;
    repeat (100) @(posedge clk_src);
    @(negedge clk_src);
    shallow_rst_src_n = 0;
    repeat (4) @(posedge clk_src);
    @(negedge clk_src);
    shallow_rst_src_n = 1;
    shallow_taking = 1;
    repeat (SHALLOW_IDLE) @(posedge clk_src);

    for (int count = 0; count < SHALLOW_CLOSE; count++) begin
      shallow_record(48'h8c00_0000_0000 | 48'(count));
      if (count + 1 < SHALLOW_CLOSE) repeat (3) @(posedge clk_src);
    end
    for (int count = 0; count < SHALLOW_LATER; count++) begin
      repeat (SHALLOW_SPACING - 2) @(posedge clk_src);
      shallow_record(48'h8c00_0000_0100 | 48'(count));
    end
    repeat (300) @(posedge clk_src);

    // packets after the restart word: context packets (48-bit value) and overflow packets
    position = 0;
    while (position < shallow_bytes.size()) begin
      bit [7:0] header;
      header = shallow_bytes[position];
      if (header == 8'h00) begin
        position++;
      end else if (header == 8'h40 && position + 7 <= shallow_bytes.size()) begin
        logic [47:0] value;
        for (int index = 0; index < 6; index++) value[8 * index +: 8] = shallow_bytes[position + 1 + index];
        packets.push_back(value);
        position += 7;
      end else if (header == 8'h70 && position + 3 <= shallow_bytes.size()) begin
        overflow_at.push_back(packets.size());
        overflow_count.push_back(int'({shallow_bytes[position + 2], shallow_bytes[position + 1]}));
        position += 3;
      end else begin
        fail($sformatf("%s: unexpected byte %02h at byte %0d of the stream after the reset", pass, header, position));
        return;
      end
    end

    if (!shallow_stalled) begin
      fail($sformatf("%s: the stall was not applied, so the case was not reached", pass));
      return;
    end
    if (overflow_at.size() == 0) begin
      fail($sformatf("%s: no overflow packet; %0d of %0d records come out as context packets", pass, packets.size() - 1,
                     shallow_sent.size()));
      return;
    end
    if (packets.size() == 0 || packets[0] != '0) begin
      fail($sformatf("%s: the stream after the reset does not start with the context packet of the restart", pass));
      return;
    end

    // walk the records: each is either in a context packet or counted by the next overflow packet
    record = 0;
    dropped = 0;
    for (int index = 1; index < packets.size(); index++) begin
      foreach (overflow_at[episode]) begin
        if (overflow_at[episode] != index) continue;
        record += overflow_count[episode];
        dropped += overflow_count[episode];
        if (record > shallow_sent.size() || packets[index] != shallow_sent[record - 1]) begin
          fail($sformatf("%s: the overflow packet of %0d records is followed by context %h, not the last context seen", pass,
                         overflow_count[episode], packets[index]));
          return;
        end
        index++;
      end
      if (index >= packets.size()) break;
      if (record >= shallow_sent.size() || packets[index] != shallow_sent[record]) begin
        fail($sformatf("%s: context packet %h where record %0d (context %h) is due", pass, packets[index], record,
                       record < shallow_sent.size() ? shallow_sent[record] : 48'd0));
        return;
      end
      record++;
    end
    if (record != shallow_sent.size()) begin
      fail($sformatf("%s: %0d of %0d records accounted for (%0d dropped and counted), the rest lost", pass, record,
                     shallow_sent.size(), dropped));
      return;
    end
    $display("%s: depth %0d, %0d records, %0d dropped in %0d episodes, every record accounted for", pass, SHALLOW_DEPTH,
             shallow_sent.size(), dropped, overflow_at.size());
  endtask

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
    if (!$value$plusargs("test=%s", test_name)) test_name = "resets";
    if (test_name == "low_water") begin
      run_low_water();
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
    end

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
