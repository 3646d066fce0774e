// The top instantiates the partition at its default FIFO_DEPTH only, so a
// depth-8 partition is driven here alone, through the drop episode that
// follows a one-cycle stall of its read side and through sustained overloads
// of targets and of context records while the read side pops at a shared or
// at the full rate.
`timescale 1ps / 1ps

module source_low_water_tb;

  localparam real SOURCE_PERIOD_PS = 833.333;
  localparam real CORE_PERIOD_PS = 938.086;
  localparam longint WATCHDOG_PS = 20_000_000_000;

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
  localparam int PHASES = 8;
  localparam int CONTEXT_RECORDS = 1500;
  localparam int FLUSH_IDLE = 12;
  localparam int PAD_FLUSH_IDLE = 40;
  localparam int CONFIG_CYCLES = 20;
  localparam int STOP_FIRST = 1;
  localparam int STOP_LAST = 200;
  localparam int STOP_IDLE_CYCLES = 300;
  localparam int FAILS_LISTED = 8;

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
  realtime     core_rise;
  bit          recovery_last;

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

  always @(posedge clk_core) core_rise = $realtime;

  // The last admission event, a record admitted or an episode ended, is taken
  // from the decoder, because a recovery whose packets never reach the top
  // cannot be seen in the stream.
  always @(negedge clk_src) begin
    if (dut.u_record_decoder.accept === 1'b1) recovery_last = 0;
    if (dut.u_record_decoder.resume === 1'b1) recovery_last = 1;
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

  // Phase n places the reset at the first clk_src falling edge that lies
  // n eighths of a clk_core period, within 2 ps, after a rising core edge.
  // The whole pass is then set by that offset alone, whatever ran before it.
  // A negative phase keeps the next falling edge.
  task automatic reset_both(int phase);
    realtime offset;
    if (phase < 0) @(negedge clk_src);
    else begin
      do begin
        @(negedge clk_src);
        offset = $realtime - core_rise - phase * CORE_PERIOD_PS / PHASES;
      end while (offset < 0.0 || offset >= 2.0);
    end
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

  task automatic write_flush_idle(int cycles);
    @(posedge clk_src);
    trace_valid <= 1;
    trace_data <= source_write(4'd1, 32'(cycles));
    @(posedge clk_src);
    trace_valid <= 0;
    repeat (CONFIG_CYCLES) @(posedge clk_src);
  endtask

  function automatic logic [63:0] target_address(int index);
    return {8'(index), 24'd0, 32'(index)};
  endfunction

  // A target at every clk_src edge, each with a new top byte and so a 9-byte
  // packet, overloads a drain of one pop in every period core cycles. Every
  // recovery must be followed by an admitted target before the next overflow
  // packet. The last episode has no next one and is not judged.
  task automatic target_pass(int period, int phase = -1, int flush_idle = 0);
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
    if (flush_idle > 0) pass = $sformatf("%s, flush_idle %0d", pass, flush_idle);
    if (phase >= 0) pass = $sformatf("%s, phase %0d", pass, phase);
    taking = 0;
    stall_word = 0;
    pop_period = period;
    core_cycle = 0;

    // both resets before the pass
    repeat (100) @(posedge clk_src);
    reset_both(phase);
    repeat (TARGET_IDLE_CYCLES) @(posedge clk_src);
    if (flush_idle > 0) write_flush_idle(flush_idle);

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

  function automatic logic [47:0] context_value(int index);
    return {16'hc500 ^ 16'(index), 32'(index + 1)};
  endfunction

  // Context records at three of every four clk_src edges, each with a new
  // value, overload a drain of one pop in every period core cycles. The
  // default flush_idle of 12 lets a fill fall between a recovery and the next
  // record, which must still be admitted before the next overflow packet. The
  // last episode has no next one and is not judged.
  task automatic context_pass(int period, int phase, int flush_idle = FLUSH_IDLE);
    logic [47:0] contexts[$];
    logic [47:0] value;
    int position;
    int record;
    int admitted;
    int dropped;
    int episodes;
    int empty_episodes;
    int run;
    string pass;

    pass = $sformatf("low_water, context records at 3 of 4 edges, a pop in every %0d core cycles", period);
    if (flush_idle != FLUSH_IDLE) pass = $sformatf("%s, flush_idle %0d", pass, flush_idle);
    pass = $sformatf("%s, phase %0d", pass, phase);
    taking = 0;
    stall_word = 0;
    pop_period = period;
    core_cycle = 0;

    // both resets before the pass
    repeat (100) @(posedge clk_src);
    reset_both(phase);
    repeat (TARGET_IDLE_CYCLES) @(posedge clk_src);

    write_flush_idle(flush_idle);

    // records
    for (int cycle = 0; contexts.size() < CONTEXT_RECORDS; cycle++) begin
      @(posedge clk_src);
      if (cycle % 4 == 3) begin
        trace_valid <= 0;
      end else begin
        trace_valid <= 1;
        trace_data <= context_record(context_value(contexts.size()));
        contexts.push_back(context_value(contexts.size()));
      end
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
    for (int index = 0; index < 6; index++) value[8 * index +: 8] = stream[position + 1 + index];
    if (value != '0) begin
      fail($sformatf("%s: the context packet of the restart carries %h, not the cleared context", pass, value));
      return;
    end
    position += 7;

    // context packets in order, each overflow packet with its context packet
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
      end else if (header == 8'h40 && position + 7 <= stream.size()) begin
        for (int index = 0; index < 6; index++) value[8 * index +: 8] = stream[position + 1 + index];
        if (record >= contexts.size() || value != contexts[record]) begin
          fail($sformatf("%s: context packet %h where record %0d (context %h) is due", pass, value, record,
                         record < contexts.size() ? contexts[record] : 48'd0));
          return;
        end
        record++;
        admitted++;
        run++;
        position += 7;
      end else if (header == 8'h70 && position + 10 <= stream.size()) begin
        int count;
        count = int'({stream[position + 2], stream[position + 1]});
        if (count == 65535) begin
          fail($sformatf("%s: overflow packet %0d carries a saturated count", pass, episodes));
          return;
        end
        if (record + count > contexts.size()) begin
          fail($sformatf("%s: overflow packet %0d counts %0d records, %0d more than were sent", pass, episodes, count,
                         record + count - contexts.size()));
          return;
        end
        if (episodes > 0 && run == 0) empty_episodes++;
        episodes++;
        run = 0;
        record += count;
        dropped += count;

        // the last record that the count covers
        for (int index = 0; index < 6; index++) value[8 * index +: 8] = stream[position + 4 + index];
        if (stream[position + 3] != 8'h40 || value != (record > 0 ? contexts[record - 1] : 48'd0)) begin
          fail($sformatf("%s: overflow packet %0d of %0d records is not followed by the last context seen (%h)", pass,
                         episodes - 1, count, record > 0 ? contexts[record - 1] : 48'd0));
          return;
        end
        position += 10;
      end else begin
        fail($sformatf("%s: unexpected byte %02h at byte %0d of the stream after the reset", pass, header, position));
        return;
      end
    end

    $display("%s: depth %0d, %0d contexts, %0d admitted, %0d dropped in %0d episodes, %0d followed by no record", pass,
             DEPTH, contexts.size(), admitted, dropped, episodes, empty_episodes);
    if (episodes < 2) begin
      fail($sformatf("%s: %0d episodes, so no recovery was judged", pass, episodes));
    end
    if (empty_episodes > 0) begin
      fail($sformatf("%s: %0d of %0d recoveries are followed by the next overflow packet with no admitted record", pass,
                     empty_episodes, episodes - 1));
    end
    if (record != contexts.size()) begin
      fail($sformatf("%s: %0d of %0d records accounted for (%0d admitted, %0d dropped and counted), the rest lost", pass,
                     record, contexts.size(), admitted, dropped));
    end
  endtask

  typedef enum int {TARGETS, CONTEXTS, MIXED} record_mix_e;

  function automatic string mix_label(record_mix_e mix);
    case (mix)
      TARGETS: return "targets";
      CONTEXTS: return "context records";
      default: return "targets and context records";
    endcase
  endfunction

  // Records at every clk_src edge overload a drain at the full rate up to the
  // stop point, and the source then stays idle while the top keeps popping.
  // Every record must be accounted for within STOP_IDLE_CYCLES, with nothing
  // sent after the last one to push its bytes out. The episode ends some 20
  // cycles after the last record, once the 7 words of the FIFO are read
  // (0.89 of a word a cycle) and the credit has made its round trip. The
  // recovery bytes enter the byte window 5 edges later and the fill is issued
  // flush_idle cycles after that, past the 15-cycle window at a flush_idle
  // of 12. It is written 6 edges on, the pad word 18 edges after it, and the
  // top reads both within about 5 cycles, some 70 cycles in all.
  task automatic stop_pass(record_mix_e mix, int records, int phase, int flush_idle, output bit recovered,
                           output string problem);
    logic [63:0] values[$];
    bit          is_context[$];
    logic [63:0] previous;
    logic [47:0] value;
    logic [47:0] last_context;
    int position;
    int record;

    problem = "";
    taking = 0;
    stall_word = 0;
    pop_period = 1;
    core_cycle = 0;

    // both resets before the pass
    repeat (20) @(posedge clk_src);
    reset_both(phase);
    repeat (TARGET_IDLE_CYCLES) @(posedge clk_src);
    if (flush_idle > 0) write_flush_idle(flush_idle);
    recovery_last = 0;

    // records, then idle
    for (int index = 0; index < records; index++) begin
      bit context_type;
      context_type = (mix == CONTEXTS) || (mix == MIXED && index % 2 == 1);
      @(posedge clk_src);
      trace_valid <= 1;
      if (context_type) begin
        trace_data <= context_record(context_value(index));
        values.push_back(64'(context_value(index)));
      end else begin
        trace_data <= {target_address(index), 60'd0, 4'd2};
        values.push_back(target_address(index));
      end
      is_context.push_back(context_type);
    end
    @(posedge clk_src);
    trace_valid <= 0;
    repeat (STOP_IDLE_CYCLES) @(posedge clk_src);
    recovered = recovery_last;

    // the context packet of the restart
    position = 0;
    while (position < stream.size() && stream[position] == 8'h00) position++;
    if (position + 7 > stream.size() || stream[position] != 8'h40) begin
      problem = "the stream after the reset does not start with the context packet of the restart";
      return;
    end
    position += 7;

    // admitted packets in order, each overflow packet with its context packet
    previous = '0;
    record = 0;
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
        if (record >= values.size() || is_context[record] || address != values[record]) begin
          problem = $sformatf("target %h where record %0d is due", address, record);
          return;
        end
        record++;
        position += 1 + header[3:0];
      end else if (header == 8'h40 && position + 7 <= stream.size()) begin
        for (int index = 0; index < 6; index++) value[8 * index +: 8] = stream[position + 1 + index];
        if (record >= values.size() || !is_context[record] || value != values[record][47:0]) begin
          problem = $sformatf("context packet %h where record %0d is due", value, record);
          return;
        end
        record++;
        position += 7;
      end else if (header == 8'h70 && position + 10 <= stream.size()) begin
        int count;
        count = int'({stream[position + 2], stream[position + 1]});
        if (record + count > values.size()) begin
          problem = $sformatf("an overflow packet counts %0d records, %0d more than were sent", count,
                              record + count - values.size());
          return;
        end
        record += count;
        last_context = '0;
        for (int index = 0; index < record; index++) if (is_context[index]) last_context = values[index][47:0];
        for (int index = 0; index < 6; index++) value[8 * index +: 8] = stream[position + 4 + index];
        if (stream[position + 3] != 8'h40 || value != last_context) begin
          problem = $sformatf("an overflow packet of %0d records is not followed by the last context seen (%h)", count,
                              last_context);
          return;
        end
        position += 10;
      end else if (header[7:4] == 4'h2 || header == 8'h40 || header == 8'h70) begin
        problem = $sformatf("the stream stops inside a packet at byte %0d, %0d of %0d records accounted for", position,
                            record, values.size());
        return;
      end else begin
        problem = $sformatf("unexpected byte %02h at byte %0d of the stream after the reset", header, position);
        return;
      end
    end
    if (record != values.size()) begin
      problem = $sformatf("%0d of %0d records accounted for", record, values.size());
    end
  endtask

  // The window after a recovery holds back both the fill and the pad word
  // only when the source goes idle with 7 bytes in the partial word and a
  // word behind the empty margin (34 bytes of credit). Few stop points leave
  // that state, and which ones depends on the record mix, the clock phase and
  // flush_idle, so every stop point in the range is run for each. At the
  // reset flush_idle the partial word is padded while the episode lasts, so
  // the state is not reached there, but those stop points still check that
  // every byte comes out.
  task automatic stop_sweep();
    record_mix_e mix;
    int flush_settings[2];
    int runs;
    int recoveries;
    int passes;
    bit recovered;
    string problem;
    string pass;

    flush_settings = '{0, FLUSH_IDLE};
    runs = 0;
    recoveries = 0;
    passes = 0;
    mix = mix.first();
    do begin
      foreach (flush_settings[setting]) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          for (int records = STOP_FIRST; records <= STOP_LAST; records++) begin
            stop_pass(mix, records, phase, flush_settings[setting], recovered, problem);
            runs++;
            recoveries += recovered;
            if (problem == "") begin
              passes++;
            end else if (runs - passes <= FAILS_LISTED) begin
              pass = $sformatf("low_water, idle after %0d %s", records, mix_label(mix));
              if (flush_settings[setting] > 0) pass = $sformatf("%s, flush_idle %0d", pass, flush_settings[setting]);
              fail($sformatf("%s, phase %0d: %s after %0d idle cycles", pass, phase, problem, STOP_IDLE_CYCLES));
            end
          end
        end
      end
      mix = mix.next();
    end while (mix != mix.first());

    $display("low_water, idle after %0d to %0d targets, context records or both, flush_idle at reset and %0d, %0d phases: %0d stop points, %0d idle from a recovery, %0d passed",
             STOP_FIRST, STOP_LAST, FLUSH_IDLE, PHASES, runs, recoveries, passes);
    if (passes < runs) fail($sformatf("low_water, %0d of %0d stop points leave records unaccounted for", runs - passes, runs));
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
    for (int phase = 0; phase < PHASES; phase++) target_pass(1, phase);

    // At the full rate and the reset flush_idle the FIFO runs empty in every
    // episode and the fill always goes out two words below the mark, so the
    // full rate is run again at a flush_idle of 12, which makes the fill due
    // as the credit reaches the mark.
    for (int phase = 0; phase < PHASES; phase++) target_pass(1, phase, FLUSH_IDLE);

    for (int phase = 0; phase < PHASES; phase++) context_pass(4, phase);
    for (int phase = 0; phase < PHASES; phase++) context_pass(2, phase);

    // A flush_idle of 40 keeps the fill out of the episode, so the pad word
    // falls due 16 edges after the last write. At a pop in every 8 or 11 core
    // cycles that edge often meets the cycle in which the credit reaches the
    // mark, and a pad word issued there would leave the recovery too little
    // room for the next context record.
    for (int phase = 0; phase < PHASES; phase++) context_pass(8, phase, PAD_FLUSH_IDLE);
    for (int phase = 0; phase < PHASES; phase++) context_pass(11, phase, PAD_FLUSH_IDLE);
    stop_sweep();

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
