// The top instantiates the partition at its default FIFO_DEPTH only, so a
// depth-8 partition is driven here alone, through the drop episode that
// follows a one-cycle stall of its read side and through a sustained overload
// of targets while the read side pops at a shared rate.
`timescale 1ps / 1ps

module source_low_water_tb;

  localparam real SOURCE_PERIOD_PS = 833.333;
  localparam real CORE_PERIOD_PS = 938.086;
  localparam longint WATCHDOG_PS = 20_000_000;

  localparam int DEPTH = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int CLOSE_RECORDS = 4;
  localparam int LATER_RECORDS = 8;
  localparam int LATER_SPACING = 60;
  localparam int STALL_FIRST = 2;
  localparam int STALL_LAST = 5;
  localparam int TARGET_RECORDS = 3000;
  localparam int TARGET_IDLE_CYCLES = 100;
  localparam int DRAIN_CYCLES = 400;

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

  logic [47:0] sent[$];
  bit [7:0]    stream[$];
  bit          taking;
  bit          stalled;
  int          data_words;
  int          stall_word;
  int          pop_period;
  int          core_cycle;

  function automatic logic [127:0] context_record(logic [47:0] value);
    return {16'd0, value, 60'd0, 4'd4};
  endfunction

  // Every word is taken, or one pop in every pop_period core cycles, except
  // for one stall at the chosen data word. A stall_word of 0 stalls none.
  always @(negedge clk_core) begin
    if (taking) begin
      fifo_pop <= core_cycle % pop_period == 0;
      core_cycle++;
      if (!stalled && fifo_valid === 1'b1 && fifo_kind == 2'd0 && data_words == stall_word - 1) begin
        fifo_pop <= 0;
        stalled = 1;
      end
    end
  end

  // packet bytes since the last restart word
  always @(posedge clk_core) begin
    if (taking && fifo_valid === 1'b1 && fifo_pop) begin
      if (fifo_kind == 2'd3) begin
        stream.delete();
        data_words = 0;
      end else if (fifo_kind == 2'd0) begin
        data_words++;
        for (int index = 0; index < 8; index++) stream.push_back(fifo_data[8 * index +: 8]);
      end
    end
  end

  task automatic send_context(logic [47:0] value);
    @(posedge clk_src);
    trace_valid <= 1;
    trace_data <= context_record(value);
    sent.push_back(value);
    @(posedge clk_src);
    trace_valid <= 0;
  endtask

  // Four context records five clk_src cycles apart after an idle stretch, so
  // the fourth is dropped once the stall has filled the FIFO, then one every
  // 60 cycles. Which data word the stall must hit to reach that case depends
  // on the phase of the two clocks, so every pass stalls a different one. The
  // cycle at which the episode ends is not judged, only that every record is
  // accounted for.
  task automatic stall_pass(int word);
    logic [47:0] packets[$];
    int overflow_at[$];
    int overflow_count[$];
    int position;
    int record;
    int dropped;
    string pass;

    pass = $sformatf("low_water, stall on data word %0d", word);
    sent.delete();
    taking = 0;
    stalled = 0;
    stall_word = word;
    pop_period = 1;

    // source reset before each pass
    repeat (100) @(posedge clk_src);
    @(negedge clk_src);
    rst_src_n = 0;
    repeat (4) @(posedge clk_src);
    @(negedge clk_src);
    rst_src_n = 1;
    taking = 1;
    repeat (IDLE_CYCLES) @(posedge clk_src);

    // records
    for (int count = 0; count < CLOSE_RECORDS; count++) begin
      send_context(48'h8c00_0000_0000 | 48'(count));
      if (count + 1 < CLOSE_RECORDS) repeat (3) @(posedge clk_src);
    end
    for (int count = 0; count < LATER_RECORDS; count++) begin
      repeat (LATER_SPACING - 2) @(posedge clk_src);
      send_context(48'h8c00_0000_0100 | 48'(count));
    end
    repeat (300) @(posedge clk_src);

    // context packets (48-bit value) and overflow packets
    position = 0;
    while (position < stream.size()) begin
      bit [7:0] header;
      header = stream[position];
      if (header == 8'h00) begin
        position++;
      end else if (header == 8'h40 && position + 7 <= stream.size()) begin
        logic [47:0] value;
        for (int index = 0; index < 6; index++) value[8 * index +: 8] = stream[position + 1 + index];
        packets.push_back(value);
        position += 7;
      end else if (header == 8'h70 && position + 3 <= stream.size()) begin
        overflow_at.push_back(packets.size());
        overflow_count.push_back(int'({stream[position + 2], stream[position + 1]}));
        position += 3;
      end else begin
        fail($sformatf("%s: unexpected byte %02h at byte %0d of the stream after the reset", pass, header, position));
        return;
      end
    end

    if (!stalled) begin
      fail($sformatf("%s: the stall was not applied, so the case was not reached", pass));
      return;
    end
    if (overflow_at.size() == 0) begin
      fail($sformatf("%s: no overflow packet; %0d of %0d records come out as context packets", pass, packets.size() - 1,
                     sent.size()));
      return;
    end
    if (packets.size() == 0 || packets[0] != '0) begin
      fail($sformatf("%s: the stream after the reset does not start with the context packet of the restart", pass));
      return;
    end

    // each record in a context packet or counted by the next overflow packet
    record = 0;
    dropped = 0;
    for (int index = 1; index < packets.size(); index++) begin
      foreach (overflow_at[episode]) begin
        if (overflow_at[episode] != index) continue;
        record += overflow_count[episode];
        dropped += overflow_count[episode];
        if (record > sent.size() || packets[index] != sent[record - 1]) begin
          fail($sformatf("%s: the overflow packet of %0d records is followed by context %h, not the last context seen", pass,
                         overflow_count[episode], packets[index]));
          return;
        end
        index++;
      end
      if (index >= packets.size()) break;
      if (record >= sent.size() || packets[index] != sent[record]) begin
        fail($sformatf("%s: context packet %h where record %0d (context %h) is due", pass, packets[index], record,
                       record < sent.size() ? sent[record] : 48'd0));
        return;
      end
      record++;
    end
    if (record != sent.size()) begin
      fail($sformatf("%s: %0d of %0d records accounted for (%0d dropped and counted), the rest lost", pass, record,
                     sent.size(), dropped));
      return;
    end
    $display("%s: depth %0d, %0d records, %0d dropped in %0d episodes, every record accounted for", pass, DEPTH,
             sent.size(), dropped, overflow_at.size());
  endtask

  function automatic logic [63:0] target_address(int index);
    return {8'(index), 24'd0, 32'(index)};
  endfunction

  // A target at every clk_src edge, each with a new top byte and so a 9-byte
  // packet, overloads a drain of one pop in every period core cycles. Every
  // recovery must be followed by an admitted target before the next overflow
  // packet. The last episode has no next one and is not judged.
  task automatic target_pass(int period);
    logic [63:0] addresses[$];
    logic [63:0] previous;
    int position;
    int record;
    int admitted;
    int dropped;
    int episodes;
    int empty_episodes;
    int run;
    string pass;

    pass = $sformatf("low_water, a target every cycle, a pop in every %0d core cycles", period);
    taking = 0;
    stall_word = 0;
    pop_period = period;
    core_cycle = 0;

    // both resets before the pass
    repeat (100) @(posedge clk_src);
    @(negedge clk_src);
    rst_src_n = 0;
    rst_core_n = 0;
    repeat (8) @(posedge clk_core);
    rst_core_n = 1;
    @(negedge clk_src);
    rst_src_n = 1;
    taking = 1;
    repeat (TARGET_IDLE_CYCLES) @(posedge clk_src);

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
          fail($sformatf("%s: target %h where record %0d (target %h) is due", pass, address, record,
                         record < addresses.size() ? addresses[record] : 64'd0));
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
          fail($sformatf("%s: overflow packet %0d is not followed by the context packet of the last context seen", pass,
                         episodes));
          return;
        end

        // A saturated count gives only a lower bound, and 3,000 records
        // cannot reach it, so it fails here as an accounting error.
        if (count == 65535) begin
          fail($sformatf("%s: overflow packet %0d carries a saturated count", pass, episodes));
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

    $display("%s: depth %0d, %0d targets, %0d admitted, %0d dropped in %0d episodes, %0d followed by no record", pass,
             DEPTH, addresses.size(), admitted, dropped, episodes, empty_episodes);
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
    stalled = 0;
    data_words = 0;
    pop_period = 1;
    core_cycle = 0;

    repeat (8) @(posedge clk_core);
    rst_core_n = 1;
    @(negedge clk_src);
    rst_src_n = 1;
    for (int word = STALL_FIRST; word <= STALL_LAST; word++) stall_pass(word);
    target_pass(2);
    target_pass(4);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
