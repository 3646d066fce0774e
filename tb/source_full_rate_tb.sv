// A drop episode at the full read rate can end in the cycle in which the
// full-rate flag falls, with the credit between the 40-byte mark and half the
// depth. The episode's own mark test then no longer holds back a fill that is
// due, and only the rule that a fill is never issued in the cycle that ends
// an episode keeps it apart from the recovery. The partition is driven alone
// at the delivered depth, with a target at every clk_src edge, a flush_idle
// of 1 and pops that stop for two core cycles in every pop_period.
`timescale 1ps / 1ps

module source_full_rate_tb;

  localparam real SOURCE_PERIOD_PS = 833.333;
  localparam real CORE_PERIOD_PS = 938.086;
  localparam longint WATCHDOG_PS = 5_000_000_000;

  localparam int DEPTH = 24;
  localparam int TARGET_RECORDS = 3000;
  localparam int IDLE_CYCLES = 100;
  localparam int CONFIG_CYCLES = 20;
  localparam int DRAIN_CYCLES = 400;
  localparam int FLUSH_IDLE = 1;
  localparam int PAUSE_CYCLES = 2;
  localparam int PHASES = 8;
  localparam int POP_PERIODS[5] = '{11, 14, 17, 26, 29};

  logic         clk_src;
  logic         clk_core;
  logic         rst_src_n;
  logic         rst_core_n;
  logic         trace_valid;
  logic [127:0] trace_data;
  logic         fifo_pop;
  logic         fifo_valid;
  logic [1:0]   fifo_kind;
  logic [63:0]  fifo_data;
  logic [3:0]   scan_out_src;
  logic         scan_out_core;
  int           errors;

  tce_source #(.FIFO_DEPTH(DEPTH)) dut (
    .clk_src       (clk_src),
    .rst_src_n     (rst_src_n),
    .trace_valid   (trace_valid),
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
    clk_core = 0;
    forever #(CORE_PERIOD_PS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(WATCHDOG_PS);
    $display("BENCH FAIL watchdog: the run has not finished after %0d ps", WATCHDOG_PS);
    $finish;
  end

  bit [7:0] stream[$];
  int       other_words;
  bit       taking;
  int       pop_period;
  int       core_cycle;
  realtime  core_rise;
  int       rate_falls;
  int       fill_cases;

  // pop pattern
  always @(negedge clk_core) begin
    if (taking) begin
      fifo_pop <= core_cycle % pop_period >= PAUSE_CYCLES;
      core_cycle++;
    end
  end

  always @(posedge clk_core) core_rise = $realtime;

  // Whether the flag fell as an episode ended, with a fill due, cannot be
  // seen in the stream, so it is taken from the decoder to show that the
  // passes reach the case.
  always @(negedge clk_src) begin
    if (taking && dut.u_record_decoder.resume === 1'b1 && dut.u_record_decoder.at_mark === 1'b0) begin
      rate_falls++;
      if (dut.u_record_decoder.flush_due === 1'b1 && dut.u_record_decoder.flush_outstanding === 1'b0) fill_cases++;
    end
  end

  // packet bytes since the last restart word
  always @(posedge clk_core) begin
    if (taking && fifo_valid === 1'b1 && fifo_pop) begin
      if (fifo_kind == 2'd3) begin
        stream.delete();
        other_words = 0;
      end else if (fifo_kind == 2'd0) begin
        for (int index = 0; index < 8; index++) stream.push_back(fifo_data[8 * index +: 8]);
      end else if (fifo_kind != 2'd2) begin
        other_words++;
      end
    end
  end

  // Phase n places the reset at the first clk_src falling edge that lies
  // n eighths of a clk_core period, within 2 ps, after a rising core edge.
  task automatic reset_both(int phase);
    realtime offset;
    do begin
      @(negedge clk_src);
      offset = $realtime - core_rise - phase * CORE_PERIOD_PS / PHASES;
    end while (offset < 0.0 || offset >= 2.0);
    rst_src_n = 0;
    rst_core_n = 0;
    repeat (8) @(posedge clk_core);
    rst_core_n = 1;
    @(negedge clk_src);
    rst_src_n = 1;
    taking = 1;
  endtask

  function automatic logic [127:0] source_write(logic [3:0] address, logic [31:0] value);
    return {64'd0, value, 16'd0, address, 8'd0, 4'd6};
  endfunction

  function automatic logic [63:0] target_address(int index);
    return {8'(index), 24'd0, 32'(index)};
  endfunction

  // Every target has a new top byte and so a 9-byte packet. Each overflow
  // packet must be whole and followed by the whole context packet of the
  // last context seen, and every recovery but the last by an admitted target.
  task automatic target_pass(int period, int phase);
    logic [63:0] addresses[$];
    logic [63:0] previous;
    int position;
    int record;
    int admitted;
    int dropped;
    int episodes;
    int empty_episodes;
    int run;
    int falls_before;
    int fills_before;
    string pass;

    pass = $sformatf("full_rate, a target every cycle, pops stopped for %0d of every %0d core cycles, phase %0d",
                     PAUSE_CYCLES, period, phase);
    taking = 0;
    pop_period = period;
    core_cycle = 0;

    // both resets, then flush_idle
    repeat (100) @(posedge clk_src);
    reset_both(phase);
    repeat (IDLE_CYCLES) @(posedge clk_src);
    @(posedge clk_src);
    trace_valid <= 1;
    trace_data <= source_write(4'd1, 32'(FLUSH_IDLE));
    @(posedge clk_src);
    trace_valid <= 0;
    repeat (CONFIG_CYCLES) @(posedge clk_src);
    falls_before = rate_falls;
    fills_before = fill_cases;

    // records
    for (int index = 0; index < TARGET_RECORDS; index++) begin
      @(posedge clk_src);
      trace_valid <= 1;
      trace_data <= {target_address(index), 60'd0, 4'd2};
      addresses.push_back(target_address(index));
    end
    @(posedge clk_src);
    trace_valid <= 0;
    repeat (DRAIN_CYCLES) @(posedge clk_src);

    if (other_words > 0) begin
      fail($sformatf("%s: %0d words of a kind other than packet data, pad or restart", pass, other_words));
      return;
    end

    // the context packet of the restart
    position = 0;
    while (position < stream.size() && stream[position] == 8'h00) position++;
    if (position + 7 > stream.size() || stream[position] != 8'h40) begin
      fail($sformatf("%s: the stream after the reset does not start with the context packet of the restart", pass));
      return;
    end
    position += 7;

    // target packets in order, each overflow packet with its context packet
    previous = '0;
    record = 0;
    admitted = 0;
    dropped = 0;
    episodes = 0;
    empty_episodes = 0;
    run = 0;
    while (position < stream.size()) begin
      bit [7:0] header;
      header = stream[position];
      if (header == 8'h00) begin
        position++;
      end else if (header[7:4] == 4'h2 && header[3:0] <= 8 && position + 1 + header[3:0] <= stream.size()) begin
        logic [63:0] address;
        address = previous;
        for (int index = 0; index < header[3:0]; index++) address[8 * index +: 8] = stream[position + 1 + index];
        previous = address;
        if (record >= addresses.size() || address != addresses[record]) begin
          fail($sformatf("%s: target %h at byte %0d where record %0d (target %h) is due", pass, address, position,
                         record, record < addresses.size() ? addresses[record] : 64'd0));
          return;
        end
        if (episodes > 0 && run == 0 && header[3:0] != 8) begin
          fail($sformatf("%s: the first target after overflow packet %0d is sent with %0d bytes, not whole", pass,
                         episodes - 1, header[3:0]));
          return;
        end
        record++;
        admitted++;
        run++;
        position += 1 + header[3:0];
      end else if (header == 8'h70 && position + 10 <= stream.size()) begin
        int count;
        logic [47:0] context_value;
        count = int'({stream[position + 2], stream[position + 1]});
        for (int index = 0; index < 6; index++) context_value[8 * index +: 8] = stream[position + 4 + index];
        if (stream[position + 3] != 8'h40 || context_value != '0) begin
          fail($sformatf("%s: overflow packet %0d at byte %0d is not followed by the context packet of the last context seen",
                         pass, episodes, position));
          return;
        end
        if (count == 0 || count == 65535) begin
          fail($sformatf("%s: overflow packet %0d carries a count of %0d", pass, episodes, count));
          return;
        end
        if (episodes > 0 && run == 0) empty_episodes++;
        episodes++;
        run = 0;
        record += count;
        dropped += count;
        if (record > addresses.size()) begin
          fail($sformatf("%s: overflow packet %0d counts %0d records, %0d more than were sent", pass, episodes - 1,
                         count, record - addresses.size()));
          return;
        end
        position += 10;
      end else begin
        fail($sformatf("%s: unexpected byte %02h at byte %0d of the stream after the reset", pass, header, position));
        return;
      end
    end

    $display("%s: depth %0d, %0d targets, %0d admitted, %0d dropped in %0d episodes, %0d ended as the rate fell, %0d of them with a fill due",
             pass, DEPTH, addresses.size(), admitted, dropped, episodes, rate_falls - falls_before,
             fill_cases - fills_before);
    if (episodes < 2) begin
      fail($sformatf("%s: %0d episodes, so no recovery was judged", pass, episodes));
    end
    if (empty_episodes > 0) begin
      fail($sformatf("%s: %0d of %0d recoveries are followed by the next overflow packet with no admitted target", pass,
                     empty_episodes, episodes - 1));
    end
    if (record != addresses.size()) begin
      fail($sformatf("%s: %0d of %0d records accounted for (%0d admitted, %0d dropped and counted), the rest lost", pass,
                     record, addresses.size(), admitted, dropped));
    end
  endtask

  initial begin
    errors = 0;
    rst_src_n = 0;
    rst_core_n = 0;
    trace_valid = 0;
    trace_data = '0;
    fifo_pop = 0;
    taking = 0;
    pop_period = 1;
    core_cycle = 0;
    other_words = 0;
    rate_falls = 0;
    fill_cases = 0;

    repeat (8) @(posedge clk_core);
    rst_core_n = 1;
    @(negedge clk_src);
    rst_src_n = 1;
    foreach (POP_PERIODS[index]) begin
      for (int phase = 0; phase < PHASES; phase++) target_pass(POP_PERIODS[index], phase);
    end

    $display("full_rate, %0d passes: %0d episodes ended as the rate fell, %0d of them with a fill due",
             $size(POP_PERIODS) * PHASES, rate_falls, fill_cases);
    if (fill_cases == 0) fail("full_rate: no episode ended as the rate fell with a fill due, so the case was not reached");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
