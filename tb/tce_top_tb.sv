module tce_top_tb;
  import tce_tb_pkg::*;

  localparam real    SOURCE_PERIOD_PS = 833.333;
  localparam real    SCAN_PERIOD_PS = 5000.0;
  localparam real    CORE_PHASE_PS = 97.0;
  localparam int     RECORDS_MAX = 4096;
  localparam int     EAGER_RECORDS = 12;
  localparam int     WINDOW_CYCLES = 48;
  localparam longint WINDOW_PS = WINDOW_CYCLES * 833;
  localparam int     QUIET_CYCLES = 1500;
  localparam real    WATCHDOG_NS = 200000.0;
  localparam int     BUCKET_CLEAR_CYCLES = 128;
  localparam int     PIPELINE_CYCLES = 16;
  localparam longint SETTLE_PS = 300000;
  localparam int     MAX_MATCH_RESET = 255;

  // latency probes: a word is written at the seventh clk_src edge after its record is registered,
  // and the pad word behind it at the 18th edge after that, since the pad is requested at admission
  // after 16 edges with no write and written through the configuration word's register
  localparam int     WORD_EDGES = 7;
  localparam int     PAD_IDLE_CYCLES = 16;
  localparam int     PAD_EDGES = WORD_EDGES + PAD_IDLE_CYCLES + 2;
  localparam int     CROSSING_EDGES = 5;
  localparam longint ISOLATION_PS = 30 * 833;

  string     test_name;
  string     case_folder;
  int        seed;
  real       core_period_ps = 938.086;
  bit        failed;
  string     messages[$];

  logic      core_clock;
  logic      core_reset_n;
  logic      source_reset_n[4];
  bit        source_running[4] = '{default: 1'b0};
  bit        presenting[4] = '{default: 1'b0};
  int        kick_count[4];
  bit        hold[4];
  logic [159:0] stream[4][$];
  logic [127:0] inject[4][$];
  longint    first_sent_ps[4];
  longint    last_sent_ps[4];
  int        sent_count[4];

  logic [127:0] axis_tdata;
  logic      axis_tvalid;
  logic      axis_tready;
  logic [3:0] scan_out_src[4];
  logic [7:0] scan_out_core;

  longint    core_cycle;
  longint    core_origin_ps;
  longint    quiet_cycles;
  int        ready_mode;
  bit        ready_free;
  int        ready_count;
  bit [31:0] lfsr;

  scoreboard   board;
  beat_decoder decoder;

  function automatic real source_phase_ps(int index);
    case (index)
      0: return 211.0;
      1: return 587.0;
      2: return 353.0;
      default: return 719.0;
    endcase
  endfunction

  // small frequency offsets keep the four source clocks drifting against each other
  function automatic real source_offset_ppm(int index);
    case (index)
      0: return 0.0;
      1: return 61.0;
      2: return -43.0;
      default: return 117.0;
    endcase
  endfunction

  // $realtime is read into a variable first: used directly in arithmetic it loses the fraction of a ns
  function automatic real now_real_ps();
    real now;
    now = $realtime;
    return now * 1000.0;
  endfunction

  function automatic longint now_ps();
    return longint'(now_real_ps());
  endfunction

  // In the test_mode run clk_scan replaces every functional clock, and the bench's own clocks
  // follow it edge for edge.
  function automatic bit scan_run();
    return $test$plusargs("test=test_mode");
  endfunction

  function automatic real source_period_ps();
    return scan_run() ? SCAN_PERIOD_PS : SOURCE_PERIOD_PS;
  endfunction

  function void fail(string text);
    failed = 1;
    if (messages.size() < 40) messages.push_back(text);
  endfunction

  // clocks
  initial begin
    real next_ps;
    core_clock = 0;
    next_ps = CORE_PHASE_PS;
    forever begin
      if (next_ps > now_real_ps()) #((next_ps - now_real_ps()) / 1000.0);
      core_clock = ~core_clock;
      next_ps += core_period_ps / 2.0;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : source
    logic         clock;
    logic         valid;
    logic [127:0] data;

    initial begin
      real half_ps;
      real next_ps;
      clock = 0;
      half_ps = SOURCE_PERIOD_PS * (1.0 + source_offset_ppm(i) * 1.0e-6) / 2.0;
      next_ps = source_phase_ps(i);
      if (scan_run()) begin
        half_ps = SCAN_PERIOD_PS / 2.0;
        next_ps = CORE_PHASE_PS;
      end
      forever begin
        if (!source_running[i] && !clock) begin
          wait (source_running[i]);
          next_ps = now_real_ps() + half_ps;
          board.clock_started(i, now_ps());
        end
        if (next_ps > now_real_ps()) #((next_ps - now_real_ps()) / 1000.0);
        clock = ~clock;
        next_ps += half_ps;
      end
    end

    // one record a cycle at most; records go out back to back for a while after a reset ends
    bit last_clock = 0;
    int idle = 0;
    bit gap_loaded = 0;
    int eager = 0;
    int kicks = 0;

    initial begin
      valid = 0;
      data = '0;
    end

    always @(clock or kick_count[i]) begin
      if (clock && !last_clock) begin
        if (valid) begin
          board.present(i, data, now_ps(), !source_reset_n[i] || !core_reset_n);
          if (sent_count[i] == 0) first_sent_ps[i] = now_ps();
          last_sent_ps[i] = now_ps();
          sent_count[i]++;
        end
        if (inject[i].size() > 0) begin
          valid <= 1;
          data <= inject[i].pop_front();
        end else if (hold[i] || stream[i].size() == 0) begin
          valid <= 0;
        end else begin
          if (!gap_loaded) begin
            idle = int'(stream[i][0][159:128]);
            gap_loaded = 1;
          end
          if (eager > 0) idle = 0;
          if (idle > 0) begin
            idle--;
            valid <= 0;
          end else begin
            valid <= 1;
            data <= stream[i][0][127:0];
            void'(stream[i].pop_front());
            gap_loaded = 0;
            if (eager > 0) eager--;
          end
        end
      end
      last_clock = clock;
      presenting[i] = stream[i].size() > 0 || inject[i].size() > 0 || valid;

      if (kick_count[i] != kicks) begin
        kicks = kick_count[i];
        eager = EAGER_RECORDS;
        if (!valid && !hold[i] && stream[i].size() > 0 && source_running[i]) begin
          valid <= 1;
          data <= stream[i][0][127:0];
          void'(stream[i].pop_front());
          gap_loaded = 0;
          eager--;
        end
      end
    end
  end

  bit scan_mode;
  initial scan_mode = scan_run();

  tce_top dut (
    .clk_src0      (source[0].clock & !scan_mode),
    .clk_src1      (source[1].clock & !scan_mode),
    .clk_src2      (source[2].clock & !scan_mode),
    .clk_src3      (source[3].clock & !scan_mode),
    .rst_src0_n    (source_reset_n[0]),
    .rst_src1_n    (source_reset_n[1]),
    .rst_src2_n    (source_reset_n[2]),
    .rst_src3_n    (source_reset_n[3]),
    .trace0_valid  (source[0].valid),
    .trace1_valid  (source[1].valid),
    .trace2_valid  (source[2].valid),
    .trace3_valid  (source[3].valid),
    .trace0_data   (source[0].data),
    .trace1_data   (source[1].data),
    .trace2_data   (source[2].data),
    .trace3_data   (source[3].data),
    .scan_in_src0  (4'd0),
    .scan_in_src1  (4'd0),
    .scan_in_src2  (4'd0),
    .scan_in_src3  (4'd0),
    .scan_out_src0 (scan_out_src[0]),
    .scan_out_src1 (scan_out_src[1]),
    .scan_out_src2 (scan_out_src[2]),
    .scan_out_src3 (scan_out_src[3]),
    .clk_scan      (core_clock & scan_mode),
    .clk_core      (core_clock & !scan_mode),
    .rst_core_n    (core_reset_n),
    .axis_tdata    (axis_tdata),
    .axis_tvalid   (axis_tvalid),
    .axis_tready   (axis_tready),
    .test_mode     (scan_mode),
    .scan_en       (1'b0),
    .scan_in_core  (8'd0),
    .scan_out_core (scan_out_core)
  );

  // output side
  bit           stalled;
  logic [127:0] stalled_data;
  int           reset_edges;
  longint       release_cycle;
  bit           first_beat_due;

  initial begin
    stalled = 0;
    stalled_data = '0;
    reset_edges = 0;
    release_cycle = 0;
    first_beat_due = 1;
    core_cycle = 0;
    quiet_cycles = 0;
    axis_tready = 1;
  end

  bit           reset_seen = 0;

  always @(posedge core_clock) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle == 0) core_origin_ps = now_ps();
    quiet_cycles <= quiet_cycles + 1;
    if (!core_reset_n) reset_seen = 1;

    // nothing is judged before the core reset has acted
    if (reset_seen && !core_reset_n) begin
      reset_edges <= reset_edges + 1;
      first_beat_due <= 1;
      if (reset_edges >= 1 && axis_tvalid === 1'b1) fail($sformatf("axis_tvalid is 1 in core cycle %0d, during the core reset", core_cycle));
    end else if (reset_seen) begin
      if (reset_edges > 0) release_cycle <= core_cycle;
      reset_edges <= 0;
      if (reset_edges == 0 && core_cycle > 4 && $isunknown(axis_tvalid)) fail($sformatf("axis_tvalid is unknown in core cycle %0d", core_cycle));
      if (stalled && reset_edges == 0 && (axis_tvalid !== 1'b1 || axis_tdata !== stalled_data)) begin
        fail($sformatf("core cycle %0d: a beat held by axis_tready changed before it was taken", core_cycle));
      end
    end

    // a beat taken at the first edge of a core reset is lost with the rest of the reset
    if (reset_seen && axis_tvalid === 1'b1 && axis_tready && core_reset_n) begin
      quiet_cycles <= 0;
      if (first_beat_due && !(axis_tdata[0] == 1'b0 && axis_tdata[23:22] == 2'd2 && axis_tdata[29:26] == 4'hf)) begin
        fail($sformatf("core cycle %0d: the first beat after the core reset is %032h, not a restart of all four sources",
                       core_cycle, axis_tdata));
      end
      if ((axis_tdata[0] || axis_tdata[23:22] == 2'd1) && core_cycle - release_cycle < BUCKET_CLEAR_CYCLES) begin
        fail($sformatf("core cycle %0d: data beat %0d cycles after the core reset, inside the bucket clear",
                       core_cycle, core_cycle - release_cycle));
      end
      first_beat_due <= 0;
      decoder.beat(axis_tdata, core_cycle, now_ps());
    end
    stalled <= reset_seen && axis_tvalid === 1'b1 && !axis_tready && core_reset_n;
    stalled_data <= axis_tdata;

    axis_tready <= next_ready();
  end

  function bit next_ready();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    ready_count++;
    if (ready_free) return 1;
    case (ready_mode)
      1: begin
        int phase;
        phase = ready_count % 9000;
        return phase < 300 || (phase >= 2300 && phase < 2400) || (phase >= 3200 && phase < 3250) ||
               (phase >= 6250 && phase < 7000 && phase[0]);
      end
      2: begin
        int share;
        share = (ready_count / 700) % 4;
        case (share)
          0: return lfsr[2:0] == 3'd0;
          1: return lfsr[0];
          2: return lfsr[3:0] != 4'd0;
          default: return 1;
        endcase
      end
      default: return 1;
    endcase
  endfunction

  // stimulus helpers
  task automatic wait_source_cycles(int index, int cycles);
    repeat (cycles) begin
      case (index)
        0: @(posedge source[0].clock);
        1: @(posedge source[1].clock);
        2: @(posedge source[2].clock);
        default: @(posedge source[3].clock);
      endcase
    end
  endtask

  task automatic wait_until_ps(longint time_ps);
    if (time_ps > now_ps()) #(real'(time_ps - now_ps()) / 1000.0);
  endtask

  // a time in the core cycle after time_ps, at the given fraction of the period
  function automatic longint core_phase_ps(longint time_ps, real fraction);
    longint cycles;
    cycles = (time_ps - core_origin_ps) / longint'(core_period_ps) + 1;
    return core_origin_ps + longint'(real'(cycles) * core_period_ps + fraction * core_period_ps);
  endfunction

  task automatic source_reset_pulse(int index, real width_ns);
    source_reset_n[index] = 0;
    board.reset_asserted(index, 0, now_ps());
    #(width_ns);
    source_reset_n[index] = 1;
    board.reset_released(index, 0, now_ps(), source_running[index]);
    kick_count[index]++;
  endtask

  task automatic core_reset_pulse(real width_ns);
    core_reset_n = 0;
    for (int index = 0; index < 4; index++) board.reset_asserted(index, 1, now_ps());
    #(width_ns);
    core_reset_n = 1;
    for (int index = 0; index < 4; index++) begin
      board.reset_released(index, 1, now_ps(), source_running[index]);
      kick_count[index]++;
    end
  endtask

  function automatic bit streams_empty();
    for (int index = 0; index < 4; index++) begin
      if (stream[index].size() > 0 || inject[index].size() > 0 || presenting[index]) return 0;
    end
    return 1;
  endfunction

  task automatic wait_streams_empty();
    while (!streams_empty()) #(100.0);
  endtask

  task automatic wait_quiet(int cycles);
    wait (quiet_cycles >= cycles);
  endtask

  function automatic longint stream_cycles(int index);
    longint total;
    total = 0;
    foreach (stream[index][entry]) total += longint'(stream[index][entry][159:128]) + 1;
    return total;
  endfunction

  function automatic logic [159:0] record_line(int gap, logic [127:0] data);
    return {32'(gap), data};
  endfunction

  function automatic logic [127:0] atoms_record(int count, logic [15:0] bits);
    return {96'd0, bits, 4'd0, 4'(count - 1), 4'd0, 4'd1};
  endfunction

  function automatic logic [127:0] address_record(int kind, logic [63:0] address);
    return {address, 60'd0, 4'(kind)};
  endfunction

  function automatic logic [127:0] config_record(bit to_top, int address, logic [31:0] value);
    return {64'd0, value, 16'd0, 4'(address), 3'd0, to_top, 4'd0, 4'd6};
  endfunction

  function automatic logic [127:0] context_record(logic [47:0] value);
    return {16'd0, value, 60'd0, 4'd4};
  endfunction

  // record files
  task automatic load_cases(output int loaded);
    logic [159:0] lines[RECORDS_MAX];
    loaded = 0;
    for (int index = 0; index < 4; index++) begin
      string name;
      int handle;
      name = $sformatf("%s/%s_src%0d.hex", case_folder, case_name(), index);
      handle = $fopen(name, "r");
      if (handle == 0) continue;
      $fclose(handle);
      foreach (lines[line]) lines[line] = '1;
      $readmemh(name, lines);
      foreach (lines[line]) begin
        if (lines[line][159:128] == 32'hffff_ffff) break;
        stream[index].push_back(lines[line]);
      end
      $display("source %0d: %0d records from %s", index, stream[index].size(), name);
      loaded++;
    end
  endtask

  function automatic string case_name();
    if (test_name == "random") return $sformatf("random%0d", seed);
    if (test_name == "test_mode") return "workload";
    return test_name;
  endfunction

  // run scenarios
  longint edge_resets_ps[4];

  task automatic run_source_resets();
    longint start;
    longint span;
    start = now_ps();
    span = stream_cycles(0);
    for (int index = 1; index < 4; index++) if (stream_cycles(index) < span) span = stream_cycles(index);
    span = longint'(real'(span) * source_period_ps());
    fork
      for (int pulse = 0; pulse < 12; pulse++) begin
        int target;
        real width;
        target = pulse % 4;
        width = pulse % 3 == 0 ? 1.7 : (pulse % 3 == 1 ? 6.9 : 24.3);
        wait_until_ps(core_phase_ps(start + span * (pulse + 1) / 14, real'(pulse) / 12.0));
        source_reset_pulse(target, width);
      end

      // C2: source i is dense in the i-th quarter, so its FIFO is being popped when its
      // reset falls 30 ps before a clk_core edge
      for (int dense = 0; dense < 4; dense++) begin
        longint when;
        when = start + span * (dense == 3 ? 9 : 2 * dense + 1) / (dense == 3 ? 10 : 8);
        wait_until_ps(core_phase_ps(when, 1.0 - 30.0 / core_period_ps));
        edge_resets_ps[dense] = now_ps();
        source_reset_pulse(dense, 3.3);
      end
    join
    wait_streams_empty();
    wait_quiet(600);
    open_match_reset();
  endtask

  // C4: source 1 repeats a loop of 9-byte iterations, so its words repeat every nine words
  // and a match stays open. It stops with three bytes in a partial word, so the last full word
  // ends inside an atom packet. flush_idle is raised to 60 so that the reset, 40 cycles after the
  // last record, falls after the last full word has reached the top and while the partial word
  // is still in the byte queue. idle_close is raised so that only the restart closes the match.
  localparam logic [63:0] LOOP_BASE = 64'ha500_0000_7700_0000;
  localparam int LOOP_ITERATIONS = 34;
  localparam real RESET_AFTER_LAST_CYCLES = 40.0;
  longint match_reset_ps;

  task automatic open_match_reset();
    inject[0].push_back(config_record(1, 5, 200));
    wait_source_cycles(0, 400);

    stream[1].push_back(record_line(0, config_record(0, 1, 60)));
    stream[1].push_back(record_line(0, address_record(3, LOOP_BASE)));
    for (int iteration = 0; iteration < LOOP_ITERATIONS; iteration++) begin
      stream[1].push_back(record_line(0, atoms_record(9, 16'h0153)));
      stream[1].push_back(record_line(0, address_record(2, LOOP_BASE + 64'h10)));
      stream[1].push_back(record_line(0, atoms_record(1, 16'h1)));
      stream[1].push_back(record_line(0, address_record(2, LOOP_BASE + 64'h20)));
    end
    wait (stream[1].size() == 0 && !source[1].valid);
    hold[1] = 1;
    wait_until_ps(last_sent_ps[1] + longint'(RESET_AFTER_LAST_CYCLES * source_period_ps()));
    match_reset_ps = now_ps();
    for (int count = 0; count < 8; count++) begin
      stream[1].push_back(record_line(0, address_record(2, LOOP_BASE + 64'h1000 + 64'(count * 8))));
      stream[1].push_back(record_line(1, atoms_record(4, 16'(count))));
    end
    stream[1].push_back(record_line(0, address_record(2, LOOP_BASE + 64'h2000)));
    source_reset_pulse(1, 2.1);
    hold[1] = 0;

    wait_streams_empty();
    wait_quiet(300);
    inject[0].push_back(config_record(1, 5, 32));
  endtask

  // Resets of random source, width and time in the random runs, one in five a core reset. The
  // records of the sources concerned are held from just before each reset to 16 cycles after it,
  // because a source configuration record that falls in the clear state of the handshake is
  // ignored, and the bench cannot see that state.
  task automatic run_random_resets();
    bit [31:0] state;
    state = 32'(seed) * 32'h9e37_79b9 ^ 32'h5bd1_e995;
    repeat (6) begin
      int target;
      real width;
      state = state * 32'd1664525 + 32'd1013904223;
      wait_source_cycles(0, 150 + int'(state[31:23]));
      state = state * 32'd1664525 + 32'd1013904223;
      target = int'(state[31:24]) % 5;
      width = 0.7 + real'(state[19:12]) / 8.0;
      for (int index = 0; index < 4; index++) if (target == 4 || target == index) hold[index] = 1;
      wait_source_cycles(target % 4, 2);
      if (target == 4) core_reset_pulse(width);
      else source_reset_pulse(target, width);
      wait_source_cycles(target % 4, 16);
      for (int index = 0; index < 4; index++) hold[index] = 0;
    end
    wait_source_cycles(0, 600);
  endtask

  localparam logic [47:0] CONTEXT_IN_FIFO = 48'h5eed_c0de_0002;
  localparam logic [47:0] CONTEXT_IN_RESET = 48'h5eed_c0de_0003;
  longint fifo_context_reset_ps;
  longint context_in_reset_ps;

  task automatic run_core_resets();
    longint start;
    longint span;
    start = now_ps();
    span = stream_cycles(0);
    for (int index = 1; index < 4; index++) if (stream_cycles(index) < span) span = stream_cycles(index);
    span = longint'(real'(span) * source_period_ps());

    // C2: a core reset while every source writes
    wait_until_ps(start + span * 3 / 10);
    core_reset_pulse(21.3);

    // C3: a new context whose word has been written to the FIFO and not yet taken. The
    // pulse comes nine cycles after the record, once the word is written and before the
    // words behind it have let it past the empty margin and the synchronizers.
    wait_until_ps(start + span * 9 / 20);
    inject[1].push_back(context_record(CONTEXT_IN_FIFO));
    while (inject[1].size() > 0) wait_source_cycles(1, 1);
    wait_source_cycles(1, 9);
    fifo_context_reset_ps = now_ps();
    core_reset_pulse(9.7);

    // C3: a context record that arrives while the core is in reset
    wait_until_ps(start + span * 12 / 20);
    context_in_reset_ps = now_ps();
    core_reset_n = 0;
    for (int index = 0; index < 4; index++) board.reset_asserted(index, 1, now_ps());
    wait_source_cycles(1, 6);
    inject[1].push_back(context_record(CONTEXT_IN_RESET));
    while (inject[1].size() > 0) wait_source_cycles(1, 1);
    #(4.3);
    core_reset_n = 1;
    for (int index = 0; index < 4; index++) begin
      board.reset_released(index, 1, now_ps(), source_running[index]);
      kick_count[index]++;
    end

    // source 2's clock stops across a core reset
    wait_until_ps(start + span * 8 / 10);
    source_running[2] = 0;
    #(30.0);
    core_reset_pulse(15.1);
    #(40.0);
    source_running[2] = 1;
    wait_source_cycles(2, 2);
    kick_count[2]++;
  endtask

  // With test_mode at 1 the reset synchronizers pass their ports, so each reset acts at once.
  task automatic run_scan_resets();
    longint start;
    longint span;
    start = now_ps();
    span = longint'(real'(stream_cycles(0)) * source_period_ps());
    wait_until_ps(start + span * 3 / 10);
    core_reset_pulse(21.3);
    wait_until_ps(start + span * 5 / 10);
    source_reset_pulse(0, 17.1);
    wait_until_ps(start + span * 7 / 10);
    source_reset_pulse(2, 7.7);
    core_reset_pulse(12.9);
  endtask

  // The timestamp_enable case files turn timestamps off on every source at the start of the reset
  // phase and on again about 1,300 cycles later. In between, a core reset must leave them off and a
  // reset of source 0 or 2 alone must turn them on for that source. No configuration record comes
  // within 300 cycles of a reset, because one in the clear state of the handshake is lost unseen.
  localparam int TIMESTAMP_PHASE_CYCLES = 4000;
  localparam int TIMESTAMP_CORE_RESET_CYCLES = 300;
  localparam int TIMESTAMP_SOURCE0_RESET_CYCLES = 600;
  localparam int TIMESTAMP_SOURCE2_RESET_CYCLES = 900;
  longint timestamp_phase_ps;
  longint timestamp_core_reset_ps;

  function automatic longint source_cycles_ps(int cycles);
    return longint'(real'(cycles) * source_period_ps());
  endfunction

  task automatic run_timestamp_resets();
    timestamp_phase_ps = now_ps() + source_cycles_ps(TIMESTAMP_PHASE_CYCLES - 1);
    wait_until_ps(timestamp_phase_ps + source_cycles_ps(TIMESTAMP_CORE_RESET_CYCLES));
    timestamp_core_reset_ps = now_ps();
    core_reset_pulse(13.7);
    wait_until_ps(timestamp_phase_ps + source_cycles_ps(TIMESTAMP_SOURCE0_RESET_CYCLES));
    source_reset_pulse(0, 5.3);
    wait_until_ps(timestamp_phase_ps + source_cycles_ps(TIMESTAMP_SOURCE2_RESET_CYCLES));
    source_reset_pulse(2, 9.1);
  endtask

  // the first event of a source after the given event that is not a restart
  function automatic int next_after_restart(int source, int index);
    for (int later = index + 1; later < decoder.events.size(); later++) begin
      if (decoder.events[later].source != 2'(source)) continue;
      if (decoder.events[later].kind != 4'(EVENT_RESTART)) return later;
    end
    return -1;
  endfunction

  function automatic bit context_after_restart(longint reset_ps, logic [47:0] expected, string what);
    int index;
    index = first_restart(1, reset_ps);
    if (index >= 0) index = next_after_restart(1, index);
    if (index < 0 || decoder.events[index].kind != 4'(EVENT_CONTEXT)) begin
      fail($sformatf("C3: no context packet of source 1 follows its restart after the core reset with %s", what));
      return 0;
    end
    if (decoder.events[index].value[47:0] != expected) begin
      fail($sformatf("C3: after the core reset with %s, source 1 restarts with context %h, not %h",
                     what, decoder.events[index].value[47:0], expected));
      return 0;
    end
    return 1;
  endfunction

  function automatic void check_core_resets();
    bit fine;
    fine = source_clean(0) && source_clean(1) && source_clean(2) && source_clean(3);
    if (fine) $display("C2 passed: a core reset while every source writes, decoder in step on all four");
    if (context_after_restart(fifo_context_reset_ps, CONTEXT_IN_FIFO, "a context word in the FIFO") &&
        context_after_restart(context_in_reset_ps, CONTEXT_IN_RESET, "a context record during the reset") && fine) begin
      $display("C3 passed: source 1 restarts with the last context seen, for a context word in the FIFO and a context record during the reset");
    end
  endfunction

  // Lane series: a context packet and a 1-byte target fill one word, so the context identifier sets
  // six bytes of it. A block of one to four words that share a bucket (pairs of flipped bits at the
  // same place in two hash fields) is repeated, so that the first repeat finds its only candidate in
  // way 3, 2, 1 or 0, and that lane then continues through all eight banks. No repeated word may be
  // a literal.
  localparam int LANE_SERIES_WORDS = 24;
  localparam logic [47:0] LANE_SERIES_BASE = 48'ha7c3_5a00_0000;
  bit [63:0] lane_series_words[$];

  function automatic logic [47:0] lane_series_context(int pass, int block, int member);
    logic [47:0] value;
    value = LANE_SERIES_BASE | 48'(pass << 8) | 48'(block << 4);
    case (member)
      1: value ^= (48'd1 << 12) | (48'd1 << 19);
      2: value ^= (48'd1 << 21) | (48'd1 << 28);
      3: value ^= (48'd1 << 35) | (48'd1 << 42);
      default: ;
    endcase
    return value;
  endfunction

  task automatic run_lane_series(logic [63:0] address, int pass);
    stream[0].push_back(record_line(40, address_record(2, address)));
    for (int block = 4; block >= 1; block--) begin
      for (int word = 0; word < LANE_SERIES_WORDS; word++) begin
        logic [47:0] value;
        value = lane_series_context(pass, block, word % block);
        stream[0].push_back(record_line(word == 0 ? 30 : 8, context_record(value)));
        stream[0].push_back(record_line(0, address_record(2, address)));
        lane_series_words.push_back({8'h20, value, 8'h40});
      end
    end
  endtask

  function automatic void check_lane_series();
    int seen[bit [63:0]];
    int restored;
    int copied;
    foreach (lane_series_words[index]) seen[lane_series_words[index]] = 0;
    restored = 0;
    copied = 0;
    foreach (decoder.words[word]) begin
      if (decoder.words[word].source != 2'd0 || !seen.exists(decoder.words[word].data)) continue;
      restored++;
      if (!decoder.words[word].literal) copied++;
      else if (seen[decoder.words[word].data] > 0) begin
        fail($sformatf("lane series: word %016h is sent as a literal at core cycle %0d, though it is in the history",
                       decoder.words[word].data, decoder.words[word].cycle));
      end
      seen[decoder.words[word].data]++;
    end
    if (restored != lane_series_words.size()) begin
      fail($sformatf("lane series: %0d of its %0d words restored", restored, lane_series_words.size()));
    end
    $display("lane series: %0d words, %0d copied", restored, copied);
  endfunction

  // Directed series on source 0 after the latency case: every single-bit change of an address, the
  // lane series, and isolated 2-byte target packets, each flushed with six pad bytes. Every flush
  // refunds the admission the bytes that it charged beyond the fill, so a wrong refund builds up
  // over the series and ends in drops, which this run does not allow.
  localparam int FLUSH_SERIES = 240;

  task automatic run_directed_series();
    logic [63:0] address;
    wait_streams_empty();
    wait_quiet(300);
    address = 64'h7100_0000_0000_0000;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      stream[0].push_back(record_line(1, address_record(2, address)));
      stream[0].push_back(record_line(1, address_record(3, address ^ (64'd1 << bit_index))));
    end

    run_lane_series(address, 0);

    // again with max_match at 7 and at 1, so that matches close at the limit and open again at once
    stream[0].push_back(record_line(40, config_record(1, 4, 7)));
    run_lane_series(address, 1);
    stream[0].push_back(record_line(40, config_record(1, 4, 1)));
    run_lane_series(address, 2);
    stream[0].push_back(record_line(40, config_record(1, 4, MAX_MATCH_RESET)));

    stream[0].push_back(record_line(40, address_record(2, address)));
    for (int count = 0; count < FLUSH_SERIES; count++) begin
      address[7:0] = 8'(count * 37 + 1);
      stream[0].push_back(record_line(30, address_record(2, address)));
    end
  endtask

  // C1: from an empty FIFO and byte queue, bursts of a 16-atom record and four records of
  // 9-byte packets in consecutive cycles, the first of which also flushes the 3-byte atom packet,
  // on sources 2 and 3 together with 0 to 2 idle cycles between bursts
  localparam int BURSTS = 48;

  task automatic run_bursts();
    logic [63:0] far;
    logic [63:0] time_value;
    wait_streams_empty();
    wait_quiet(600);
    for (int index = 2; index < 4; index++) begin
      far = 64'h8123_4567_89ab_cd00 + 64'(index << 20);
      time_value = 64'hf000_0000_0000_0000;
      for (int burst = 0; burst < BURSTS; burst++) begin
        stream[index].push_back(record_line(burst % 3, atoms_record(16, 16'ha55a ^ 16'(burst))));
        for (int count = 0; count < 4; count++) begin
          far = {far[63:56] + 8'h35, far[55:0] ^ 56'h5a_a5a5_0f0f_3c3c};
          time_value = time_value - 64'h0001_0000_0000_0007;
          case (count)
            1: stream[index].push_back(record_line(0, {time_value, 60'd0, 4'd5}));
            2: stream[index].push_back(record_line(0, address_record(3, far)));
            default: stream[index].push_back(record_line(0, address_record(2, far)));
          endcase
        end
      end
    end
    burst_start_ps = now_ps();
  endtask

  longint burst_start_ps;

  function automatic void check_bursts();
    int dropped;
    int packets;
    dropped = 0;
    packets = 0;
    for (int source = 2; source < 4; source++) begin
      if (!source_clean(source)) return;
      foreach (decoder.events[index]) begin
        if (decoder.events[index].source == 2'(source) && decoder.events[index].kind == 4'(EVENT_OVERFLOW) &&
            decoder.events[index].time_ps > burst_start_ps) begin
          dropped += int'(decoder.events[index].value[15:0]);
          packets++;
        end
      end
    end
    $display("C1 passed: %0d bursts on sources 2 and 3, %0d records dropped and counted in %0d overflow packets, decoder in step",
             2 * BURSTS, dropped, packets);
  endfunction

  // 2-byte target packets on every source, with 0 to 16 idle cycles before each, so that the partial
  // word is flushed after some and not after others
  localparam int FLUSH_GAP_RECORDS = 68;
  localparam int FLUSH_GAP_IDLE = 8;
  localparam int FLUSH_GAP_CYCLE = 17;
  longint flush_gap_start_ps;

  // A padded word must hold a record after which flush_idle cycles passed with no record. The fill
  // is inserted at admission, behind the records already in the encoders, so a flush before the
  // next record is only certain after flush_idle + 5 idle cycles (admission, two encoder stages,
  // packet merge and byte window).
  localparam int FLUSH_PIPELINE = 5;

  // Groups of three records close behind one another. The first comes 13 to 15 idle cycles after the
  // record before it, so it is admitted in the cycles just after the fill of the word before it, while
  // that fill is still on its way to the packer. The fill is issued once, so the word of the group is
  // padded only after the group, never between its records.
  localparam int FLUSH_GROUPS = 8;
  localparam int FLUSH_SERIES_RECORDS = FLUSH_GAP_RECORDS + 3 * FLUSH_GROUPS;

  function automatic logic [7:0] flush_gap_byte(int count);
    return 8'(count * 53 + 3);
  endfunction

  // idle cycles before record count of the series
  function automatic int flush_gap(int count);
    int group;
    if (count < FLUSH_GAP_RECORDS) return count % FLUSH_GAP_CYCLE;
    group = (count - FLUSH_GAP_RECORDS) / 3;
    case ((count - FLUSH_GAP_RECORDS) % 3)
      0: return FLUSH_GAP_IDLE + FLUSH_PIPELINE + group % 3;
      1: return 1 + group % 2;
      default: return 1;
    endcase
  endfunction

  // Pad probe: a full target writes one word and leaves one byte, and single-atom records then
  // follow back to back for 40 cycles, which writes no word. The pad request is due 16 edges after
  // the word and waits while records are admitted, so it must go out in the first free admission
  // cycle, at the third edge after the last atom, even though 34 edges have passed. flush_idle is
  // raised so that no fill writes the partial word first. The sources take turns 150 cycles apart,
  // so the word meets no contention at the top.
  localparam int PAD_PROBE_ATOMS = 40;
  localparam int PAD_PROBE_FLUSH_IDLE = 100;
  localparam int PAD_PROBE_EDGES = 3;
  localparam int PAD_PROBE_STAGGER = 150;
  localparam int LITERAL_LIMIT_CYCLES = 13;

  function automatic logic [63:0] pad_probe_address(int index);
    return 64'hc3a5_0000_1234_5678 + 64'(index) * 64'h0000_0101_0000_0000;
  endfunction

  task automatic run_flush_gaps();
    logic [63:0] address;
    wait_streams_empty();
    wait_quiet(300);
    flush_gap_start_ps = now_ps();
    for (int index = 0; index < 4; index++) begin
      address = 64'h7200_0000_0000_0000 | 64'(index << 40);
      stream[index].push_back(record_line(0, config_record(0, 1, FLUSH_GAP_IDLE)));
      stream[index].push_back(record_line(20, address_record(2, address)));
      for (int count = 0; count < FLUSH_SERIES_RECORDS; count++) begin
        address[7:0] = flush_gap_byte(count);
        stream[index].push_back(record_line(flush_gap(count), address_record(2, address)));
      end
      stream[index].push_back(record_line(20, address_record(2, address + 64'h100)));

      stream[index].push_back(record_line(40 + PAD_PROBE_STAGGER * index, config_record(0, 1, PAD_PROBE_FLUSH_IDLE)));
      stream[index].push_back(record_line(40, address_record(2, pad_probe_address(index))));
      for (int count = 0; count < PAD_PROBE_ATOMS; count++) begin
        stream[index].push_back(record_line(0, atoms_record(1, 16'(count & 1))));
      end
      stream[index].push_back(record_line(40, config_record(0, 1, FLUSH_GAP_IDLE)));
      stream[index].push_back(record_line(0, address_record(2, address + 64'h200)));
    end
  endtask

  function automatic void check_flush_gaps(int source);
    int record_of[bit [7:0]];
    bit [7:0] bytes[$];
    int word_of[$];
    int flushed;
    int kept;
    int longest_in_word;
    int current_word;

    for (int count = 0; count < FLUSH_SERIES_RECORDS - 1; count++) record_of[flush_gap_byte(count)] = count;
    foreach (decoder.words[word]) begin
      if (decoder.words[word].source != 2'(source) || decoder.words[word].cycle < cycle_at(flush_gap_start_ps)) continue;
      for (int index = 0; index < 8; index++) begin
        bytes.push_back(decoder.words[word].data[8 * index +: 8]);
        word_of.push_back(word);
      end
    end

    flushed = 0;
    kept = 0;
    longest_in_word = -1;
    current_word = -1;
    for (int index = 0; index + 2 < bytes.size(); index++) begin
      int count;
      int gap;
      bit padded;
      if (word_of[index] != current_word) begin
        current_word = word_of[index];
        longest_in_word = -1;
      end
      if (bytes[index] != 8'h21 || !record_of.exists(bytes[index + 1])) continue;
      count = record_of[bytes[index + 1]];
      gap = flush_gap(count + 1);
      if (word_of[index + 1] != current_word) begin
        current_word = word_of[index + 1];
        longest_in_word = -1;
      end
      if (gap > longest_in_word) longest_in_word = gap;
      if (word_of[index + 2] != current_word) continue;
      padded = bytes[index + 2] == 8'h00;
      if (padded) flushed++;
      else kept++;
      if (padded && longest_in_word < FLUSH_GAP_IDLE) begin
        fail($sformatf("source %0d: a word of the flush series is padded after record %0d, with at most %0d idle cycles after any of its records",
                       source, count, longest_in_word));
      end
      if (!padded && gap >= FLUSH_GAP_IDLE + FLUSH_PIPELINE) begin
        fail($sformatf("source %0d: the word of record %0d of the flush series is not padded, with %0d idle cycles before the next",
                       source, count, gap));
      end
    end
    if (flushed == 0 || kept == 0) fail($sformatf("source %0d: flush series not seen (%0d words padded, %0d not)", source, flushed, kept));
    $display("flush: source %0d, %0d packets ended a padded word, %0d did not", source, flushed, kept);
  endfunction

  // The pad word is requested in the cycle after the last atom is admitted and written through the
  // configuration word's register, so it is written at the third edge after that atom's input edge.
  function automatic void check_pad_probe(int source);
    logic [127:0] probe_record;
    logic [63:0] probe_word;
    int first;
    int latency;
    probe_record = address_record(2, pad_probe_address(source));
    probe_word = {pad_probe_address(source)[55:0], 8'h28};

    first = -1;
    foreach (board.records[source][index]) begin
      if (board.records[source][index].data == probe_record) begin
        first = index;
        break;
      end
    end
    if (first < 0 || first + PAD_PROBE_ATOMS >= board.records[source].size()) begin
      fail($sformatf("pad probe: the records of source %0d were not all sent", source));
      return;
    end

    foreach (decoder.words[word]) begin
      if (decoder.words[word].source != 2'(source) || decoder.words[word].data != probe_word) continue;
      if (!decoder.words[word].literal) begin
        fail($sformatf("pad probe: the word of source %0d is not a literal", source));
        return;
      end
      latency = latency_for(word, board.records[source][first + PAD_PROBE_ATOMS].time_ps, PAD_PROBE_EDGES);
      if (latency > LITERAL_LIMIT_CYCLES) begin
        fail($sformatf("pad probe: the word of source %0d is on axis_tdata %0d cycles after the transfer that its pad word allows, over the limit of %0d",
                       source, latency, LITERAL_LIMIT_CYCLES));
      end else begin
        $display("pad probe: source %0d, word on axis_tdata %0d cycles after the transfer that its pad word allows", source, latency);
      end
      return;
    end
    fail($sformatf("pad probe: the word of source %0d never reaches the output", source));
  endfunction

  // figures
  function automatic longint cycle_at(longint time_ps);
    return (time_ps - core_origin_ps) / longint'(core_period_ps);
  endfunction

  function automatic real measure_throughput();
    longint start;
    longint finish;
    int first;
    int last;
    longint words;
    start = 0;
    finish = 64'h7fff_ffff_ffff_ffff;
    for (int index = 0; index < 4; index++) begin
      if (sent_count[index] == 0) continue;
      if (first_sent_ps[index] > start) start = first_sent_ps[index];
      if (last_sent_ps[index] < finish) finish = last_sent_ps[index];
    end
    // The window opens 300 cycles after the last source starts, once every FIFO has filled, and
    // closes when the first source stops. It runs from one literal beat to another: a literal
    // is sent in merge order after every word merged before it, so the words restored between
    // the two beats are exactly the words merged between them.
    first = -1;
    last = -1;
    foreach (decoder.beat_cycle[beat]) begin
      if (!decoder.beat_literal[beat]) continue;
      if (first < 0 && decoder.beat_cycle[beat] >= cycle_at(start) + 300 + PIPELINE_CYCLES) first = beat;
      if (decoder.beat_cycle[beat] <= cycle_at(finish)) last = beat;
    end
    if (first < 0 || last <= first || decoder.beat_cycle[last] - decoder.beat_cycle[first] < 500) begin
      fail("workload: no steady window of 500 core cycles or more to measure the throughput");
      return 0.0;
    end
    words = 0;
    for (int beat = first + 1; beat <= last; beat++) words += decoder.beat_words[beat];
    $display("workload: %0d words restored in %0d core cycles, from core cycle %0d", words,
             decoder.beat_cycle[last] - decoder.beat_cycle[first], decoder.beat_cycle[first]);
    return real'(words) / real'(decoder.beat_cycle[last] - decoder.beat_cycle[first]);
  endfunction

  function automatic void measure_latency();
    longint ready[int];
    int record;
    int sub;
    int worst;
    int lowest;
    int latency;
    int words[$];
    int probes[$];
    bit skip;

    // each word is ready when the last record with a byte in it has been presented
    record = 0;
    sub = 0;
    skip = 0;
    foreach (decoder.events[index]) begin
      decoded_event entry;
      entry = decoder.events[index];
      if (entry.source != 2'd0) continue;
      if (entry.kind == 4'(EVENT_RESTART) || entry.kind == 4'(EVENT_OVERFLOW)) begin
        skip = 1;
        continue;
      end
      if (skip && entry.kind == 4'(EVENT_CONTEXT)) begin
        skip = 0;
        continue;
      end
      skip = 0;
      while (sub == 0 && record < board.records[0].size() && event_count(board.records[0][record]) == 0) record++;
      if (record >= board.records[0].size()) break;
      for (int word = entry.first_word; word <= entry.last_word; word++) begin
        if (!ready.exists(word) || ready[word] < board.records[0][record].time_ps) ready[word] = board.records[0][record].time_ps;
      end
      sub++;
      if (sub == event_count(board.records[0][record])) begin
        sub = 0;
        record++;
      end
    end

    // probes: literal words of whole packets, with no other word of source 0 within 30 cycles
    foreach (decoder.words[word]) if (decoder.words[word].source == 2'd0) words.push_back(word);
    foreach (words[position]) begin
      int word;
      word = words[position];
      if (!decoder.words[word].literal || !ready.exists(word) || decoder.words[word].pads != 0) continue;
      if (position > 0 && ready.exists(words[position - 1]) && ready[word] - ready[words[position - 1]] < ISOLATION_PS) continue;
      if (position + 1 < words.size() && ready.exists(words[position + 1]) &&
          ready[words[position + 1]] - ready[word] < ISOLATION_PS) continue;
      probes.push_back(word);
    end
    if (probes.size() < 16) begin
      fail($sformatf("latency: %0d isolated literal words of source 0, too few to measure", probes.size()));
      return;
    end

    // The pad word is taken at its stated edge. A later pad word in the partition makes some probes
    // read one cycle higher, so the figure stays an upper bound.
    lowest = 1 << 30;
    worst = -(1 << 30);
    foreach (probes[index]) begin
      latency = latency_for(probes[index], ready[probes[index]], PAD_EDGES);
      if (latency < lowest) lowest = latency;
      if (latency > worst) worst = latency;
    end
    $display("latency: %0d literal words let past the empty margin %0d clk_src edges after their records, %0d to %0d cycles",
             probes.size(), PAD_EDGES, lowest, worst);
    $display("FIGURE literal_latency_cycles %0d", worst);
  endfunction

  // The transfer is at the fifth clk_core edge after the pad word is written (two synchronizer
  // flops, occupancy, head register, transfer). The cycle ending at the transfer edge is cycle 0,
  // so the beat that the sink takes at edge n was on axis_tdata in cycle n.
  function automatic int latency_for(int word, longint ready_ps, int edges);
    real visible;
    longint transfer;
    visible = real'(ready_ps) + real'(edges) * SOURCE_PERIOD_PS;
    transfer = longint'($floor((visible - real'(core_origin_ps)) / core_period_ps)) + CROSSING_EDGES;
    return int'(decoder.words[word].cycle - transfer);
  endfunction

  // top configuration written by source 0, against the match tokens seen
  function automatic void check_top_config();
    longint core_resets[$];
    foreach (board.episodes[0][index]) if (board.episodes[0][index].core) core_resets.push_back(board.episodes[0][index].assert_ps);

    foreach (decoder.beat_cycle[beat]) begin
      int length;
      longint close_ps;
      longint open_ps;
      int allowed;
      if (!decoder.beat_literal[beat] && decoder.beat_words[beat] == 0) continue;
      length = decoder.beat_words[beat] - (decoder.beat_literal[beat] ? 1 : 0);
      if (length <= 0) continue;
      close_ps = core_origin_ps + longint'(real'(decoder.beat_cycle[beat]) * core_period_ps);
      open_ps = close_ps - longint'(real'(length + 2 * PIPELINE_CYCLES) * core_period_ps);
      allowed = possible_limit(4, 255, open_ps, close_ps, core_resets);
      if (length > allowed) fail($sformatf("match of length %0d at core cycle %0d exceeds max_match (at most %0d then)",
                                           length, decoder.beat_cycle[beat], allowed));
      if (possible_limit(0, 1, open_ps, close_ps, core_resets) % 2 == 0) begin
        fail($sformatf("match token at core cycle %0d while compress_enable is 0", decoder.beat_cycle[beat]));
      end
    end
  endfunction

  // the largest value that the register can hold in [from_ps, to_ps]; for control, bit 0 of the largest
  function automatic int possible_limit(int address, int reset_value, longint from_ps, longint to_ps, ref longint core_resets[$]);
    int largest;
    int value;
    longint since;
    largest = -1;
    value = reset_value;
    since = 0;
    foreach (board.top_writes[index]) begin
      top_write write;
      write = board.top_writes[index];
      if (write.address != 4'(address)) continue;
      if (write.time_ps > to_ps) break;
      if (write.time_ps + SETTLE_PS >= from_ps) largest = value > largest ? value : largest;
      value = address == 0 ? int'(write.value[0]) : (write.value[7:0] == 8'd0 ? 1 : int'(write.value[7:0]));
      since = write.time_ps;
    end
    largest = value > largest ? value : largest;
    foreach (core_resets[index]) if (core_resets[index] > since && core_resets[index] <= to_ps) largest = reset_value > largest ? reset_value : largest;
    return largest;
  endfunction

  function automatic int first_restart(int source, longint after_ps);
    foreach (decoder.events[index]) begin
      if (decoder.events[index].source == 2'(source) && decoder.events[index].kind == 4'(EVENT_RESTART) &&
          decoder.events[index].time_ps > after_ps) return index;
    end
    return -1;
  endfunction

  function automatic bit source_clean(int source);
    string prefix;
    prefix = $sformatf("source %0d", source);
    foreach (board.errors[index]) if (board.errors[index].substr(0, prefix.len() - 1) == prefix) return 0;
    return decoder.faults.size() == 0;
  endfunction

  // C2: a source reset 30 ps before a clk_core edge while that source is popped
  function automatic void check_edge_resets();
    for (int source = 0; source < 4; source++) begin
      if (first_restart(source, edge_resets_ps[source]) < 0) begin
        fail($sformatf("C2: no restart token of source %0d after its reset at %0d ps", source, edge_resets_ps[source]));
        return;
      end
    end
    for (int source = 0; source < 4; source++) if (!source_clean(source)) return;
    $display("C2 passed: a reset of each source 30 ps before a clk_core edge, decoder in step on all four");
  endfunction

  // C4: the restart closes the open match of its source in the same beat
  function automatic void check_open_match_restart();
    int index;
    decoded_event restart;
    int length;
    index = first_restart(1, match_reset_ps);
    if (index < 0) begin
      fail("C4: no restart token of source 1 after its reset with a match open");
      return;
    end
    restart = decoder.events[index];
    length = decoder.beat_words[restart.beat];
    if (!restart.match_before || length < 2) begin
      fail($sformatf("C4: the restart of source 1 at core cycle %0d has no match token of two words or more before it in its beat",
                     restart.cycle));
    end else if (!restart.cut) begin
      fail("C4: the last word before the reset did not end inside a packet, so the case was not reached");
    end else if (next_after_restart(1, index) < 0 || decoder.events[next_after_restart(1, index)].kind != 4'(EVENT_CONTEXT)) begin
      fail("C4: the restart of source 1 is not followed by its context packet");
    end else if (source_clean(1)) begin
      $display("C4 passed: match of %0d words, restart in the same beat at core cycle %0d, cut packet dropped, source 1 resumed",
               length, restart.cycle);
    end
  endfunction

  // timestamp_enable checks
  int timestamp_deltas;
  int timestamp_full_below;
  int timestamp_full_overflow;
  int timestamp_full_restart;

  function automatic bit ignored_timestamp(sent_record record);
    return record.data[3:0] == 4'd5 && record.enabled && !record.ignored && !record.timestamps;
  endfunction

  function automatic void source_events(int source, ref decoded_event seen[$]);
    foreach (decoder.events[index]) if (decoder.events[index].source == 2'(source)) seen.push_back(decoder.events[index]);
  endfunction

  // Timestamps decoded against those sent: none sent while timestamp_enable was 0 may appear, and the
  // first one after ignored ones is a delta from the last one sent, unless a full one is due.
  function automatic void check_timestamps_sent(int source);
    bit ignored_values[bit [63:0]];
    int sent_index[bit [63:0]];
    decoded_event seen[$];
    bit [63:0] last_time;
    int last_index;
    int due;
    int decoded;
    int phase_sent;
    int phase_decoded;
    int on_between;
    int off_between;
    int ignored_decoded;
    longint enable_ps;

    enable_ps = -1;
    phase_sent = 0;
    off_between = 0;
    foreach (board.records[source][index]) begin
      sent_record record;
      record = board.records[source][index];
      if (record.time_ps > timestamp_phase_ps && enable_ps < 0 && record.data[3:0] == 4'd6 && !record.data[8] &&
          record.data[15:12] == 4'd0 && record.data[33]) enable_ps = record.time_ps;
      if (record.data[3:0] != 4'd5 || !record.enabled || record.ignored) continue;
      if (record.timestamps) begin
        sent_index[record.data[127:64]] = index;
        if (record.time_ps < timestamp_phase_ps) phase_sent++;
      end else begin
        ignored_values[record.data[127:64]] = 1;
        if (record.time_ps > timestamp_core_reset_ps && enable_ps < 0) off_between++;
      end
    end

    source_events(source, seen);
    last_time = '0;
    last_index = -1;
    due = 2;
    decoded = 0;
    phase_decoded = 0;
    on_between = 0;
    ignored_decoded = 0;
    foreach (seen[position]) begin
      decoded_event entry;
      bit [63:0] value;
      int between;
      int index;
      entry = seen[position];
      if (entry.kind == 4'(EVENT_RESTART)) due = 2;
      if (entry.kind == 4'(EVENT_OVERFLOW)) due = 1;
      if (entry.kind != 4'(EVENT_TIMESTAMP)) continue;
      value = entry.value;
      decoded++;
      if (ignored_values.exists(value)) begin
        ignored_decoded++;
        fail($sformatf("timestamp_enable: source %0d: timestamp %h is decoded, though it was sent while timestamp_enable was 0",
                       source, value));
        continue;
      end
      if (!sent_index.exists(value)) begin
        fail($sformatf("timestamp_enable: source %0d: timestamp %h is decoded, though no such timestamp was sent", source, value));
        continue;
      end
      index = sent_index[value];
      if (board.records[source][index].time_ps < timestamp_phase_ps) phase_decoded++;
      if (board.records[source][index].time_ps > timestamp_core_reset_ps && board.records[source][index].time_ps < enable_ps) on_between++;

      between = 0;
      for (int earlier = last_index + 1; earlier < index; earlier++) if (ignored_timestamp(board.records[source][earlier])) between++;
      if (between > 0) begin
        bit full_due;
        full_due = due != 0 || value < last_time;
        if (entry.full != full_due) begin
          fail($sformatf("timestamp_enable: source %0d: timestamp %h, the first sent after %0d ignored ones, is sent %s where %s is due",
                         source, value, between, entry.full ? "in full" : "as a delta", full_due ? "a full timestamp" : "a delta"));
        end else if (due == 2) timestamp_full_restart++;
        else if (due == 1) timestamp_full_overflow++;
        else if (full_due) timestamp_full_below++;
        else timestamp_deltas++;
      end
      last_index = index;
      last_time = value;
      due = 0;
    end

    // The core reset leaves timestamps off on all four sources, and the later resets of sources 0 and
    // 2 alone turn them on for those two. Ignored ones must then have been sent after the core reset.
    if (enable_ps < 0) fail($sformatf("timestamp_enable: source %0d: the reset phase never turns timestamps on", source));
    if (off_between == 0) begin
      fail($sformatf("timestamp_enable: source %0d: no timestamp sent with timestamp_enable at 0 after the core reset", source));
    end
    if ((source == 0 || source == 2) && on_between == 0) begin
      fail($sformatf("timestamp_enable: source %0d: no timestamp is encoded after its reset and before it turns timestamps on", source));
    end
    if (source != 1 && phase_decoded != phase_sent) begin
      fail($sformatf("timestamp_enable: source %0d: %0d timestamps decoded before the reset phase, %0d sent with timestamp_enable at 1",
                     source, phase_decoded, phase_sent));
    end
    $display("timestamp_enable: source %0d, %0d timestamps decoded, %0d of %0d ignored ones; after the core reset and before the write that turns them on, %0d encoded and %0d ignored",
             source, decoded, ignored_decoded, ignored_values.num(), on_between, off_between);
  endfunction

  // The atom packets that the records before the reset phase give, and for each record whether it
  // writes bytes in its own cycle (its packets, or an atom packet that it completes or pushes out)
  function automatic void atom_packets(int source, ref int expected_count[$], ref bit [15:0] expected_bits[$], ref bit writes[$]);
    int open;
    bit [31:0] bits;
    open = 0;
    bits = '0;
    foreach (board.records[source][index]) begin
      sent_record record;
      int count;
      record = board.records[source][index];
      writes.push_back(0);
      if (record.time_ps >= timestamp_phase_ps) break;
      if (event_count(record) == 0) continue;
      count = record.data[3:0] == 4'd1 ? int'(record.data[11:8]) + 1 : 0;
      writes[index] = count == 0;
      if (open > 0 && (count == 0 || open + count > 16)) begin
        expected_count.push_back(open);
        expected_bits.push_back(bits[15:0]);
        writes[index] = 1;
        open = 0;
        bits = '0;
      end
      if (count == 0) continue;
      bits |= (32'(record.data[31:16]) & ((32'd1 << count) - 1)) << open;
      open += count;
      if (open == 16) begin
        expected_count.push_back(open);
        expected_bits.push_back(bits[15:0]);
        writes[index] = 1;
        open = 0;
        bits = '0;
      end
    end
    if (open != 0) expected_count.push_back(-open);
  endfunction

  // Atom packets decoded before the reset phase, where nothing is dropped: ignored records of any
  // kind neither flush the open packet nor split it.
  function automatic void check_atom_packets(int source);
    int expected_count[$];
    bit [15:0] expected_bits[$];
    bit writes[$];
    int seen_count[$];
    bit [15:0] seen_bits[$];
    decoded_event seen[$];
    int last_packet;

    atom_packets(source, expected_count, expected_bits, writes);
    if (expected_count.size() == 0 || expected_count[expected_count.size() - 1] < 0) begin
      fail($sformatf("timestamp_enable: source %0d: the records before the reset phase give no atom packet or leave atoms open", source));
      return;
    end

    source_events(source, seen);
    last_packet = -1;
    foreach (seen[position]) begin
      if (seen[position].kind != 4'(EVENT_ATOM)) continue;
      if (seen[position].packet != last_packet) begin
        if (seen_count.size() == expected_count.size()) break;
        seen_count.push_back(0);
        seen_bits.push_back('0);
        last_packet = seen[position].packet;
      end
      seen_bits[seen_bits.size() - 1][seen_count[seen_count.size() - 1]] = seen[position].value[0];
      seen_count[seen_count.size() - 1]++;
    end

    foreach (expected_count[index]) begin
      if (index >= seen_count.size() || seen_count[index] != expected_count[index] || seen_bits[index] != expected_bits[index]) begin
        fail($sformatf("timestamp_enable: source %0d: atom packet %0d holds %0d atoms %h, expected %0d atoms %h", source, index,
                       index < seen_count.size() ? seen_count[index] : 0, index < seen_bits.size() ? seen_bits[index] : 16'd0,
                       expected_count[index], expected_bits[index]));
        return;
      end
    end
    $display("timestamp_enable: source %0d, %0d atom packets before the reset phase as the records give them", source,
             expected_count.size());
  endfunction

  // Partial words before the reset phase, where ignored records count as idle cycles. A word is padded
  // right after a record followed by flush_idle + 5 cycles without a record that writes bytes, and
  // continued by a next record within flush_idle cycles. The second holds only when no fill is due
  // between the two admissions: the idle count starts five edges after the input edge of the last
  // record that wrote bytes, so a fill can still be due from a record before, and it pads behind
  // every record admitted ahead of it.
  function automatic void check_fills(int source, output int padded_through);
    int expected_count[$];
    bit [15:0] expected_bits[$];
    bit writes[$];
    int edge_of[$];
    decoded_event seen[$];
    int first_event[$];
    int position;
    int padded_count;
    int kept_count;

    padded_through = 0;
    padded_count = 0;
    kept_count = 0;
    atom_packets(source, expected_count, expected_bits, writes);
    foreach (board.records[source][index]) begin
      edge_of.push_back(int'(real'(board.records[source][index].time_ps - board.records[source][0].time_ps) / source_period_ps()));
    end

    source_events(source, seen);
    position = 0;
    while (position < seen.size() && seen[position].kind == 4'(EVENT_RESTART)) position++;
    if (position >= seen.size() || seen[position].kind != 4'(EVENT_CONTEXT)) begin
      fail($sformatf("timestamp_enable: source %0d: no context packet after the first restart", source));
      return;
    end
    position++;
    foreach (board.records[source][index]) begin
      first_event.push_back(position);
      if (board.records[source][index].time_ps < timestamp_phase_ps) position += event_count(board.records[source][index]);
    end
    if (position > seen.size()) begin
      fail($sformatf("timestamp_enable: source %0d: fewer events decoded than the records before the reset phase give", source));
      return;
    end

    foreach (board.records[source][index]) begin
      sent_record record;
      decoded_event last;
      int next;
      int gap;
      bit through;
      bit changed;
      bit padded;
      bit due;
      record = board.records[source][index];
      if (record.time_ps >= timestamp_phase_ps) break;
      if (event_count(record) == 0 || record.data[3:0] == 4'd1) continue;
      last = seen[first_event[index] + event_count(record) - 1];
      if (int'(last.kind) != int'(record.data[3:0])) begin
        fail($sformatf("timestamp_enable: source %0d: events out of step with %s", source, board.record_text(source, index)));
        return;
      end
      if (last.last_byte >= 7) continue;

      through = 0;
      changed = 0;
      next = index + 1;
      while (next < board.records[source].size() && event_count(board.records[source][next]) == 0) begin
        if (ignored_timestamp(board.records[source][next])) through = 1;
        if (board.records[source][next].data[3:0] == 4'd6 && !board.records[source][next].data[8] &&
            board.records[source][next].data[15:12] == 4'd1) changed = 1;
        next++;
      end
      if (changed) continue;
      gap = next < board.records[source].size() ? edge_of[next] - edge_of[index] - 1 : 1 << 20;
      padded = decoder.words[last.last_word].pads == 4'(7 - last.last_byte);

      if (gap >= int'(record.flush_idle) + FLUSH_PIPELINE) begin
        if (!padded) begin
          fail($sformatf("timestamp_enable: source %0d: the word of %s is not padded after %0d cycles without a record that writes bytes",
                         source, board.record_text(source, index), gap));
        end
        padded_count++;
        if (through) padded_through++;
        continue;
      end
      if (gap >= int'(record.flush_idle) || !writes[next]) continue;

      due = 0;
      for (int admission = edge_of[index] + 2; admission <= edge_of[next] && admission <= edge_of[index] + 5; admission++) begin
        for (int earlier = index - 1; earlier >= 0; earlier--) begin
          if (!writes[earlier] || edge_of[earlier] > admission - 6) continue;
          if (admission >= edge_of[earlier] + int'(record.flush_idle) + 6) due = 1;
          break;
        end
      end
      if (due) continue;
      if (padded) begin
        fail($sformatf("timestamp_enable: source %0d: the word of %s is padded, though the next record came %0d cycles later",
                       source, board.record_text(source, index), gap));
      end
      kept_count++;
    end
    $display("timestamp_enable: source %0d, %0d words padded after a record (%0d through ignored timestamps), %0d continued",
             source, padded_count, padded_through, kept_count);
  endfunction

  function automatic void check_timestamp_enable();
    int through;
    int in_episodes;
    int ended_in_run;

    timestamp_deltas = 0;
    timestamp_full_below = 0;
    timestamp_full_overflow = 0;
    timestamp_full_restart = 0;
    for (int source = 0; source < 4; source++) check_timestamps_sent(source);
    for (int source = 0; source < 4; source++) begin
      if (!source_clean(source)) return;
    end

    // a core reset holds every source through the bucket clear, so only drops before it are judged
    for (int source = 0; source < 4; source++) begin
      int dropped;
      if (source == 1) continue;
      dropped = 0;
      foreach (decoder.events[index]) begin
        if (decoder.events[index].source != 2'(source)) continue;
        if (decoder.events[index].kind == 4'(EVENT_RESTART) && decoder.events[index].time_ps > timestamp_core_reset_ps) break;
        if (decoder.events[index].kind == 4'(EVENT_OVERFLOW)) dropped += int'(decoder.events[index].value[15:0]);
      end
      if (dropped != 0) begin
        fail($sformatf("timestamp_enable: source %0d: %0d records dropped before the core reset, with its load within the stated rate",
                       source, dropped));
        continue;
      end
      check_atom_packets(source);
      check_fills(source, through);
      if (source != 3 && through == 0) fail($sformatf("timestamp_enable: source %0d: no word padded through a run of ignored timestamps", source));
    end

    // Source 1: ignored timestamps between the first and the last record that an episode drops, and
    // episodes whose last dropped record is followed by a run of ignored timestamps, one cycle apart.
    // The episode ends in that run, in the cycle after its last dropped record or later.
    in_episodes = 0;
    ended_in_run = 0;
    foreach (board.overflow_finish[1][episode]) begin
      int first;
      int finish;
      int run;
      first = board.overflow_first[1][episode];
      finish = board.overflow_finish[1][episode];
      while (first < finish && !droppable(board.records[1][first])) first++;
      for (int index = first; index < finish; index++) if (ignored_timestamp(board.records[1][index])) in_episodes++;
      run = 0;
      for (int index = finish; index < board.records[1].size() && run < 20; index++) begin
        if (!ignored_timestamp(board.records[1][index])) break;
        if (board.records[1][index].time_ps - board.records[1][index - 1].time_ps > longint'(1.5 * source_period_ps())) break;
        run++;
      end
      if (finish > 0 && run == 20) ended_in_run++;
    end
    $display("timestamp_enable: source 1, %0d overflow packets for %0d records, %0d ignored timestamps inside episodes, %0d episodes end in a run of ignored timestamps",
             board.overflow_packets[1], board.dropped_records[1], in_episodes, ended_in_run);
    if (board.overflow_packets[1] < 2 || in_episodes == 0 || ended_in_run < 2) begin
      fail("timestamp_enable: source 1 did not reach ignored timestamps inside drop episodes and at their ends");
    end

    $display("timestamp_enable: first timestamps after ignored ones: %0d deltas, %0d full below the last one sent, %0d full after an overflow, %0d full after a restart",
             timestamp_deltas, timestamp_full_below, timestamp_full_overflow, timestamp_full_restart);
    if (timestamp_deltas < 8 || timestamp_full_below == 0 || timestamp_full_overflow == 0 || timestamp_full_restart < 4) begin
      fail("timestamp_enable: too few first timestamps after ignored ones of each kind");
    end
  endfunction

  // The address_full case files set the bit on sources 0 and 2 and clear it on 1 and 3 at the start of
  // the reset phase, and set it on all four 1,500 cycles later. In between, a core reset must leave
  // the bit as it was and a reset of source 0 or 2 alone must clear it for that source. No
  // configuration record comes within 300 cycles of a reset.
  localparam int ADDRESS_PHASE_CYCLES = 3400;
  localparam int ADDRESS_CORE_RESET_CYCLES = 300;
  localparam int ADDRESS_SOURCE0_RESET_CYCLES = 600;
  localparam int ADDRESS_SOURCE2_RESET_CYCLES = 900;
  longint address_phase_ps;
  longint address_core_reset_ps;
  longint address_source_reset_ps[4];

  task automatic run_address_resets();
    address_phase_ps = now_ps() + source_cycles_ps(ADDRESS_PHASE_CYCLES - 1);
    wait_until_ps(address_phase_ps + source_cycles_ps(ADDRESS_CORE_RESET_CYCLES));
    address_core_reset_ps = now_ps();
    core_reset_pulse(11.9);
    wait_until_ps(address_phase_ps + source_cycles_ps(ADDRESS_SOURCE0_RESET_CYCLES));
    address_source_reset_ps[0] = now_ps();
    source_reset_pulse(0, 6.1);
    wait_until_ps(address_phase_ps + source_cycles_ps(ADDRESS_SOURCE2_RESET_CYCLES));
    address_source_reset_ps[2] = now_ps();
    source_reset_pulse(2, 8.3);
  endtask

  // context records that open the parts of the overload on source 1, in their order
  localparam int OVERLOAD_PARTS = 7;
  localparam logic [47:0] OVERLOAD_MARKS[OVERLOAD_PARTS] = '{48'hb1a00, 48'hb1a01, 48'hb1a02, 48'hb1b00, 48'hb1b01, 48'hb1b02,
                                                            48'hb1c00};
  localparam int LIGHT_DELTA = 0;
  localparam int LIGHT_WHOLE = 1;
  localparam int HEAVY_DELTA = 3;
  localparam int HEAVY_WHOLE = 4;

  function automatic bit holds_address(sent_record record);
    return record.data[3:0] == 4'd2 || record.data[3:0] == 4'd3;
  endfunction

  function automatic bit writes_control(sent_record record);
    return !record.ignored && record.data[3:0] == 4'd6 && !record.data[8] && record.data[15:12] == 4'd0;
  endfunction

  function automatic bit decodes_address(decoded_event entry);
    return entry.kind == 4'(EVENT_TARGET) || entry.kind == 4'(EVENT_WAYPOINT);
  endfunction

  // Addresses of a source decoded after from_ps and before to_ps: whole where a delta of fewer bytes
  // was due, and deltas. Those that the delta rules send whole as well are left out.
  function automatic void count_addresses(int source, longint from_ps, longint to_ps, output int whole, output int deltas);
    whole = 0;
    deltas = 0;
    foreach (decoder.events[index]) begin
      if (decoder.events[index].source != 2'(source) || !decodes_address(decoder.events[index])) continue;
      if (decoder.events[index].time_ps <= from_ps || decoder.events[index].time_ps >= to_ps) continue;
      if (decoder.events[index].delta_bytes == 4'd8) continue;
      if (decoder.events[index].address_bytes == 4'd8) whole++;
      else deltas++;
    end
  endfunction

  // Control writes with tracing on that have an address record in the cycle before or after them.
  // check_source holds each of those addresses to the bit as it stood for its own record.
  function automatic void check_adjacent_writes();
    int adjacent[2][2];
    longint cycle_ps;
    cycle_ps = longint'(1.5 * source_period_ps());
    adjacent = '{'{0, 0}, '{0, 0}};
    for (int source = 0; source < 4; source++) begin
      foreach (board.records[source][index]) begin
        sent_record record;
        int set;
        record = board.records[source][index];
        if (!writes_control(record) || !record.data[32]) continue;
        set = int'(record.data[34]);
        if (index > 0 && holds_address(board.records[source][index - 1]) &&
            record.time_ps - board.records[source][index - 1].time_ps < cycle_ps) adjacent[set][0]++;
        if (index + 1 < board.records[source].size() && holds_address(board.records[source][index + 1]) &&
            board.records[source][index + 1].time_ps - record.time_ps < cycle_ps) adjacent[set][1]++;
      end
    end
    $display("address_full: addresses in the cycle before and after writes that set the bit %0d and %0d, that clear it %0d and %0d",
             adjacent[1][0], adjacent[1][1], adjacent[0][0], adjacent[0][1]);
    if (adjacent[0][0] == 0 || adjacent[0][1] == 0 || adjacent[1][0] == 0 || adjacent[1][1] == 0) begin
      fail("address_full: an address next to a write of each kind was not sent");
    end
  endfunction

  // The reset phase: a core reset keeps the bit and a source reset clears it. Between two restart
  // tokens of a source, every address decoded comes from a record sent between the two resets, and
  // every address decoded before the last write that sets the bit comes from a record sent before it.
  // The records after a reset go out back to back for a while, so that write is found by its record.
  function automatic void check_address_resets();
    for (int source = 0; source < 4; source++) begin
      int core_restart;
      int whole;
      int deltas;
      longint cleared_ps;
      longint again_ps;
      again_ps = -1;
      foreach (board.records[source][index]) begin
        if (writes_control(board.records[source][index]) && board.records[source][index].data[34]) again_ps = board.records[source][index].time_ps;
      end
      if (again_ps < address_core_reset_ps) begin
        fail($sformatf("address_full: source %0d sets the bit no more after the core reset", source));
        continue;
      end
      core_restart = first_restart(source, address_core_reset_ps);
      if (core_restart < 0) begin
        fail($sformatf("address_full: no restart token of source %0d after the core reset", source));
        continue;
      end
      cleared_ps = decoder.events[core_restart].time_ps;
      if (source == 0 || source == 2) begin
        int source_restart;
        source_restart = first_restart(source, address_source_reset_ps[source]);
        if (source_restart < 0) begin
          fail($sformatf("address_full: no restart token of source %0d after its own reset", source));
          continue;
        end
        count_addresses(source, cleared_ps, decoder.events[source_restart].time_ps, whole, deltas);
        $display("address_full: source %0d, between the core reset and its own, %0d addresses whole and %0d as deltas",
                 source, whole, deltas);
        if (deltas != 0) fail($sformatf("address_full: source %0d does not keep the bit through the core reset", source));
        if (whole < 5) fail($sformatf("address_full: source %0d sends too few addresses between the core reset and its own", source));
        cleared_ps = decoder.events[source_restart].time_ps;
      end
      count_addresses(source, cleared_ps, again_ps, whole, deltas);
      $display("address_full: source %0d, from its last reset to the write that sets the bit, %0d addresses whole and %0d as deltas",
               source, whole, deltas);
      if (whole != 0) fail($sformatf("address_full: source %0d sends whole addresses with the bit clear after its last reset", source));
      if (deltas < 5) fail($sformatf("address_full: source %0d sends too few addresses after its last reset", source));
    end
  endfunction

  // Records dropped in each part of the overload on source 1, and writes that come between two
  // records dropped in one episode. An overflow packet counts the droppable records just before the
  // one that its stream resumes with.
  function automatic void check_address_overload();
    int part_of[$];
    int dropped[OVERLOAD_PARTS];
    int targets[OVERLOAD_PARTS];
    int part;
    int in_episode[2];
    part = -1;
    in_episode = '{0, 0};
    dropped = '{default: 0};
    targets = '{default: 0};
    foreach (board.records[1][index]) begin
      sent_record record;
      record = board.records[1][index];
      for (int mark = 0; mark < OVERLOAD_PARTS; mark++) begin
        if (record.data[3:0] == 4'd4 && record.data[111:64] == OVERLOAD_MARKS[mark]) part = mark;
      end
      part_of.push_back(part);
      if (part >= 0 && record.data[3:0] == 4'd2) targets[part]++;
    end
    foreach (board.overflow_finish[1][episode]) begin
      int remaining;
      int index;
      int last;
      remaining = board.overflow_count[1][episode];
      index = board.overflow_finish[1][episode] - 1;
      last = -1;
      while (remaining > 0 && index >= 0) begin
        if (droppable(board.records[1][index])) begin
          if (part_of[index] >= 0) dropped[part_of[index]]++;
          if (last < 0) last = index;
          remaining--;
        end
        index--;
      end
      for (int write = index + 2; write < last; write++) begin
        if (writes_control(board.records[1][write])) in_episode[board.records[1][write].data[34]]++;
      end
    end
    $display("address_full: source 1, targets of 1 or 2 changed bytes: %0d of %0d dropped with the bit at 0, %0d of %0d at 1",
             dropped[LIGHT_DELTA], targets[LIGHT_DELTA], dropped[LIGHT_WHOLE], targets[LIGHT_WHOLE]);
    $display("address_full: source 1, targets of 7 changed bytes: %0d of %0d dropped with the bit at 0, %0d of %0d at 1",
             dropped[HEAVY_DELTA], targets[HEAVY_DELTA], dropped[HEAVY_WHOLE], targets[HEAVY_WHOLE]);
    if (dropped[LIGHT_DELTA] != 0 || dropped[LIGHT_WHOLE] == 0) begin
      fail("address_full: source 1 must drop the light overload with the bit at 1 and none of it at 0");
    end
    $display("address_full: source 1, %0d writes that set the bit and %0d that clear it come inside an episode", in_episode[1], in_episode[0]);
    if (in_episode[0] == 0 || in_episode[1] == 0) fail("address_full: source 1 writes the bit inside no episode");

    // The bit adds only one byte to each packet of the heavy overload, so its drops are printed and
    // only required at both values.
    if (dropped[HEAVY_DELTA] == 0 || dropped[HEAVY_WHOLE] == 0) fail("address_full: source 1 must drop some of the heavy overload at either value");
  endfunction

  function automatic void check_address_full();
    int whole;
    int whole_due;
    int deltas;
    for (int source = 0; source < 4; source++) if (!source_clean(source)) return;

    // only the overloaded source drops before the core reset
    for (int source = 0; source < 4; source++) begin
      int dropped;
      if (source == 1) continue;
      dropped = 0;
      foreach (decoder.events[index]) begin
        if (decoder.events[index].source != 2'(source)) continue;
        if (decoder.events[index].kind == 4'(EVENT_RESTART) && decoder.events[index].time_ps > address_core_reset_ps) break;
        if (decoder.events[index].kind == 4'(EVENT_OVERFLOW)) dropped += int'(decoder.events[index].value[15:0]);
      end
      if (dropped != 0) begin
        fail($sformatf("address_full: source %0d: %0d records dropped before the core reset, with its load within the stated rate",
                       source, dropped));
      end
    end

    whole = 0;
    whole_due = 0;
    deltas = 0;
    foreach (decoder.events[index]) begin
      if (!decodes_address(decoder.events[index])) continue;
      if (decoder.events[index].delta_bytes == 4'd8) whole_due++;
      else if (decoder.events[index].address_bytes == 4'd8) whole++;
      else deltas++;
    end
    $display("address_full: %0d addresses whole where a delta of fewer bytes was due, %0d whole by the delta rules too, %0d deltas",
             whole, whole_due, deltas);
    if (whole < 200 || deltas < 200) fail("address_full: too few whole addresses and deltas");

    check_adjacent_writes();
    check_address_resets();
    check_address_overload();
  endfunction

  // packets of one source as restored, each as its hex bytes, with the core cycle of its last word
  function automatic void source_packets(int source, ref string text[$], ref longint cycle[$]);
    bit [7:0] pending[$];
    foreach (decoder.words[word]) begin
      if (decoder.words[word].source != 2'(source)) continue;
      for (int index = 0; index < 8; index++) begin
        bit [7:0] value;
        value = decoder.words[word].data[8 * index +: 8];
        if (pending.size() == 0 && (value == 8'h00 || packet_length(value) == 0)) continue;
        pending.push_back(value);
        if (pending.size() == packet_length(pending[0])) begin
          string line;
          line = "";
          foreach (pending[position]) line = {line, position == 0 ? "" : " ", $sformatf("%02h", pending[position])};
          text.push_back(line);
          cycle.push_back(decoder.words[word].cycle);
          pending.delete();
        end
      end
    end
  endfunction

  function automatic string context_packet_text(logic [47:0] value);
    string line;
    line = "40";
    for (int index = 0; index < 6; index++) line = {line, $sformatf(" %02h", value[8 * index +: 8])};
    return line;
  endfunction

  function automatic longint sent_at(int source, logic [127:0] data);
    foreach (board.records[source][index]) if (board.records[source][index].data == data) return board.records[source][index].time_ps;
    return -1;
  endfunction

  // Atom packets of 16 atoms on source 0, registers at their reset values. First a 1-atom record and
  // two 16-atom records in consecutive cycles, so that each 16-atom record overflows the open packet
  // and fills the next one alone, then a 3-atom record followed by a 16-atom record and a long idle
  // gap, in which the full packet must come out without waiting for another record.
  localparam logic [47:0] ATOM_CASE_CONTEXT = 48'h5a7e_0000_1616;
  localparam logic [47:0] ATOM_IDLE_CONTEXT = 48'h5a7e_0000_0316;
  localparam int ATOM_IDLE_CYCLES = 400;

  task automatic run_atom_packets();
    stream[0].push_back(record_line(300, atoms_record(1, 16'h0001)));
    stream[0].push_back(record_line(0, atoms_record(16, 16'haaaa)));
    stream[0].push_back(record_line(0, atoms_record(16, 16'h5555)));
    stream[0].push_back(record_line(0, context_record(ATOM_CASE_CONTEXT)));
    stream[0].push_back(record_line(100, atoms_record(3, 16'h0007)));
    stream[0].push_back(record_line(0, atoms_record(16, 16'h1234)));
    stream[0].push_back(record_line(ATOM_IDLE_CYCLES, context_record(ATOM_IDLE_CONTEXT)));
  endtask

  function automatic void check_atom_cases();
    string text[$];
    longint cycle[$];
    string expected[$];
    longint idle_end;
    int held;
    int first_fault;

    expected = '{context_packet_text('0), "10 01", "1f aa aa", "1f 55 55", context_packet_text(ATOM_CASE_CONTEXT),
                 "12 07", "1f 34 12", context_packet_text(ATOM_IDLE_CONTEXT)};
    source_packets(0, text, cycle);
    first_fault = -1;
    foreach (expected[index]) begin
      if (index >= text.size() || text[index] != expected[index]) begin
        fail($sformatf("atom_packets: packet %0d of source 0 is %s, expected %s", index,
                       index < text.size() ? text[index] : "missing", expected[index]));
        first_fault = index;
        break;
      end
    end
    if (first_fault < 0 && text.size() != expected.size()) begin
      fail($sformatf("atom_packets: source 0 sends %0d packets, expected %0d", text.size(), expected.size()));
    end

    // the 16-atom packet after 12 07 is complete, so it must not wait for the next record
    idle_end = cycle_at(sent_at(0, context_record(ATOM_IDLE_CONTEXT)));
    held = -1;
    foreach (text[index]) if (text[index] == "1f 34 12") held = index;
    if (held < 0 || held == 0 || text[held - 1] != "12 07") begin
      fail("atom_packets: 12 07 is not followed by 1f 34 12");
    end else if (cycle[held] >= idle_end) begin
      fail($sformatf("atom_packets: 1f 34 12 reaches the output in core cycle %0d, with the record that follows %0d idle cycles later (core cycle %0d)",
                     cycle[held], ATOM_IDLE_CYCLES, idle_end));
    end else if (first_fault < 0) begin
      $display("atom_packets: %0d packets of source 0 as expected, 1f 34 12 on the output %0d core cycles before the next record",
               expected.size(), idle_end - cycle[held]);
    end
  endfunction

  // Bucket forwarding: after the matches case, source 0 sets max_match to 1 and source 2 sends
  // targets at two addresses in turn, each an 8-byte packet (7 low bytes changed) that fills one
  // word. They come in bursts of 12 at every clk_src edge, so the words of a burst reach the merge
  // back to back, with 16 idle cycles between bursts, so that the FIFO never fills (a continuous
  // series drops records after about 22). Every word from the third repeats the word two
  // positions before it, so that word's entry is the newest in its bucket, in way 0. Within a
  // burst the bucket read misses it, as it misses the updates of the two words merged just ahead,
  // and the top forwards the row written two cycles before. With max_match 1 each such word opens
  // a match of its own, and its token carries the distance of lane 0: 2. The two words fall in
  // different buckets (buckets 90 and 121), since in one bucket the newer write's row would
  // already hold the older entry. The series starts after a target with all 8 address bytes and a
  // fill, so that its packets are word aligned. The compression figure counts the words and beats
  // of the matches case alone, before the series.
  localparam int FORWARD_SOURCE = 2;
  localparam int FORWARD_TARGETS = 96;
  localparam int FORWARD_BURST = 12;
  localparam int FORWARD_BURST_GAP = 16;
  localparam logic [63:0] FORWARD_ADDRESS[2] = '{64'h3c11_2233_4455_6677, 64'h3c98_7a6b_5c4d_3e2f};
  longint forward_start_ps;
  int     case_words;
  int     case_beats;

  task automatic run_forward_series();
    wait_streams_empty();
    wait_quiet(300);
    stream[0].push_back(record_line(0, config_record(1, 4, 1)));
    wait_streams_empty();
    wait_quiet(100);
    forward_start_ps = now_ps();
    case_words = decoder.words.size();
    case_beats = decoder.beat_words.size();
    stream[FORWARD_SOURCE].push_back(record_line(0, address_record(2, FORWARD_ADDRESS[0])));
    for (int count = 0; count < FORWARD_TARGETS; count++) begin
      stream[FORWARD_SOURCE].push_back(record_line(count == 0 ? 40 : (count % FORWARD_BURST == 0 ? FORWARD_BURST_GAP : 0),
                                                   address_record(2, FORWARD_ADDRESS[(count + 1) % 2])));
    end
    wait_streams_empty();
    wait_quiet(100);
    stream[0].push_back(record_line(0, config_record(1, 4, MAX_MATCH_RESET)));
  endtask

  function automatic void check_forward_series();
    int targets;
    int copied;
    targets = 0;
    copied = 0;
    foreach (decoder.events[index]) begin
      restored_word word;
      if (decoder.events[index].source != 2'(FORWARD_SOURCE) || decoder.events[index].kind != 4'(EVENT_TARGET) ||
          decoder.events[index].time_ps < forward_start_ps) continue;
      targets++;
      // the first target has all 8 address bytes and is not in the series
      if (targets == 1) continue;
      if (decoder.events[index].first_word != decoder.events[index].last_word) begin
        fail($sformatf("forward: target %0d of the series spans words %0d to %0d, not one word", targets - 1,
                       decoder.events[index].first_word, decoder.events[index].last_word));
        break;
      end
      if (targets < 4) continue;
      word = decoder.words[decoder.events[index].first_word];
      if (word.literal || word.distance != 11'd2) begin
        fail($sformatf("forward: the word of target %0d of the series, %016h at core cycle %0d, is %s, not copied from 2 words back",
                       targets - 1, word.data, word.cycle, word.literal ? "a literal" : $sformatf("copied from %0d words back", word.distance)));
      end else begin
        copied++;
      end
    end
    $display("forward: %0d of %0d words of the series copied from 2 words back, with max_match 1", copied, FORWARD_TARGETS - 2);
    if (targets != FORWARD_TARGETS + 1) fail($sformatf("forward: %0d targets of source %0d decoded, not %0d", targets, FORWARD_SOURCE, FORWARD_TARGETS + 1));
  endfunction

  // Merge fairness: source 0 sets classes 0 to 3 on sources 0 to 3, age_limit 60 and burst_limit 8
  // with compress_enable 0, then every source sends a target in every cycle. A saturated source
  // always has a head waiting, so the gap between two of its words on the output is the wait of a
  // head. It may exceed age_limit by the aged heads of the other three sources, granted first in
  // turn, and by the cycle of the grant itself.
  localparam logic [7:0] MERGE_PRIORITY = 8'he4;
  localparam int MERGE_AGE_LIMIT = 60;
  localparam int MERGE_BURST_LIMIT = 8;
  localparam int MERGE_WAIT_ALLOWANCE = 4;
  localparam int MERGE_SETTLE_CYCLES = 500;
  localparam int MERGE_WINDOW_CYCLES = 2500;
  localparam int MERGE_TARGETS = 3700;
  longint merge_start_ps;

  function automatic logic [63:0] next_address(logic [63:0] address, int bytes, int step);
    for (int index = 0; index < bytes; index++) address[8 * index +: 8] = address[8 * index +: 8] + 8'(2 * index + step);
    return address;
  endfunction

  task automatic run_merge_age();
    stream[0].push_back(record_line(20, config_record(1, 0, 0)));
    stream[0].push_back(record_line(0, config_record(1, 1, 32'(MERGE_PRIORITY))));
    stream[0].push_back(record_line(0, config_record(1, 2, MERGE_AGE_LIMIT)));
    stream[0].push_back(record_line(0, config_record(1, 3, MERGE_BURST_LIMIT)));
    wait_streams_empty();
    wait_source_cycles(0, 200);
    for (int index = 0; index < 4; index++) begin
      logic [63:0] address;
      address = 64'h6600_0000_0000_0000 | 64'(index << 44);
      for (int count = 0; count < MERGE_TARGETS; count++) begin
        address = next_address(address, 3, 1);
        stream[index].push_back(record_line(0, address_record(2, address)));
      end
    end
    merge_start_ps = now_ps();
    run_merge_classes();
  endtask

  // Class order: with no aged head and no burst, the higher class wins. Each pass keeps two sources
  // saturated with 8-byte targets (a word at every clk_src edge, more than the merge takes), with
  // burst_limit 1 so that no grant stays on its source, and compress_enable 0. The source of the
  // higher class then has a head at every grant, and the other source is granted only once its
  // head has aged, so its words are at least age_limit core cycles apart on the output. The passes
  // set one class against the other in each bit: 2 against 1, 3 against 2 and 1 against 0, and
  // source 0 writes the registers before it takes part.
  localparam int CLASS_PASSES = 3;
  localparam int CLASS_HIGH[CLASS_PASSES] = '{1, 3, 0};
  localparam int CLASS_LOW[CLASS_PASSES] = '{2, 0, 3};
  localparam logic [7:0] CLASS_PRIORITY[CLASS_PASSES] = '{8'h18, 8'hc2, 8'h01};
  localparam int CLASS_AGE_LIMIT = 64;
  localparam int CLASS_TARGETS = 1500;
  localparam int CLASS_SETTLE_CYCLES = 300;
  localparam int CLASS_WINDOW_CYCLES = 1000;
  longint class_start_ps[CLASS_PASSES];

  task automatic run_merge_classes();
    wait_streams_empty();
    wait_quiet(300);
    for (int pass = 0; pass < CLASS_PASSES; pass++) begin
      stream[0].push_back(record_line(0, config_record(1, 1, 32'(CLASS_PRIORITY[pass]))));
      stream[0].push_back(record_line(0, config_record(1, 2, CLASS_AGE_LIMIT)));
      stream[0].push_back(record_line(0, config_record(1, 3, 1)));
      wait_streams_empty();
      wait_quiet(100);
      for (int side = 0; side < 2; side++) begin
        int index;
        logic [63:0] address;
        index = side == 0 ? CLASS_HIGH[pass] : CLASS_LOW[pass];
        address = 64'h5500_0000_0000_0000 | 64'(pass << 8) | 64'(side << 4);
        for (int count = 0; count < CLASS_TARGETS; count++) begin
          address = next_address(address, 7, 1);
          stream[index].push_back(record_line(0, address_record(2, address)));
        end
      end
      class_start_ps[pass] = now_ps();
      wait_streams_empty();
      wait_quiet(300);
    end
  endtask

  function automatic void check_merge_classes();
    for (int pass = 0; pass < CLASS_PASSES; pass++) begin
      longint first;
      longint last;
      int words[2];
      int shortest;
      longint previous;
      first = cycle_at(class_start_ps[pass]) + CLASS_SETTLE_CYCLES;
      last = first + CLASS_WINDOW_CYCLES;
      words = '{0, 0};
      shortest = CLASS_WINDOW_CYCLES;
      previous = -1;
      foreach (decoder.words[word]) begin
        if (decoder.words[word].cycle < first || decoder.words[word].cycle >= last) continue;
        if (decoder.words[word].source == 2'(CLASS_HIGH[pass])) words[0]++;
        if (decoder.words[word].source != 2'(CLASS_LOW[pass])) continue;
        words[1]++;
        if (previous >= 0 && decoder.words[word].cycle - previous < shortest) shortest = int'(decoder.words[word].cycle - previous);
        previous = decoder.words[word].cycle;
      end
      $display("merge_class: pass %0d, source %0d (class %0d) %0d words, source %0d (class %0d) %0d words, shortest gap %0d, in %0d core cycles",
               pass, CLASS_HIGH[pass], CLASS_PRIORITY[pass][2 * CLASS_HIGH[pass] +: 2], words[0], CLASS_LOW[pass],
               CLASS_PRIORITY[pass][2 * CLASS_LOW[pass] +: 2], words[1], shortest, CLASS_WINDOW_CYCLES);
      if (words[0] + words[1] < CLASS_WINDOW_CYCLES - 2) begin
        fail($sformatf("merge_class: pass %0d, %0d and %0d words in %0d core cycles, so a source was not saturated",
                       pass, words[0], words[1], CLASS_WINDOW_CYCLES));
      end else if (words[1] < 2) begin
        fail($sformatf("merge_class: pass %0d, source %0d has %0d words in %0d core cycles, though its head ages every %0d",
                       pass, CLASS_LOW[pass], words[1], CLASS_WINDOW_CYCLES, CLASS_AGE_LIMIT));
      end else if (shortest < CLASS_AGE_LIMIT) begin
        fail($sformatf("merge_class: pass %0d, source %0d of class %0d is granted %0d core cycles after its last grant, before its head has aged, against source %0d of class %0d",
                       pass, CLASS_LOW[pass], CLASS_PRIORITY[pass][2 * CLASS_LOW[pass] +: 2], shortest,
                       CLASS_HIGH[pass], CLASS_PRIORITY[pass][2 * CLASS_HIGH[pass] +: 2]));
      end
    end
  endfunction

  function automatic void check_merge_age();
    longint first;
    longint last;
    longint bound;
    int grants[4];
    int longest[4];
    bit fine;
    first = cycle_at(merge_start_ps) + MERGE_SETTLE_CYCLES;
    last = first + MERGE_WINDOW_CYCLES;
    bound = MERGE_AGE_LIMIT + MERGE_WAIT_ALLOWANCE;
    fine = 1;
    for (int source = 0; source < 4; source++) begin
      longint previous;
      grants[source] = 0;
      longest[source] = 0;
      previous = first;
      foreach (decoder.words[word]) begin
        if (decoder.words[word].source != 2'(source) || decoder.words[word].cycle < first || decoder.words[word].cycle >= last) continue;
        grants[source]++;
        if (decoder.words[word].cycle - previous > longest[source]) longest[source] = int'(decoder.words[word].cycle - previous);
        previous = decoder.words[word].cycle;
      end
      if (last - previous > longest[source]) longest[source] = int'(last - previous);
      $display("merge_age: source %0d (class %0d), %0d words in %0d core cycles, longest wait %0d cycles", source,
               MERGE_PRIORITY[2 * source +: 2], grants[source], MERGE_WINDOW_CYCLES, longest[source]);
      if (grants[source] == 0) begin
        fail($sformatf("merge_age: source %0d gets no grant in %0d core cycles with its head waiting", source, MERGE_WINDOW_CYCLES));
        fine = 0;
      end else if (longest[source] > bound) begin
        fail($sformatf("merge_age: a head of source %0d waits %0d core cycles, over age_limit %0d plus %0d",
                       source, longest[source], MERGE_AGE_LIMIT, MERGE_WAIT_ALLOWANCE));
        fine = 0;
      end
    end
    if (fine) $display("merge_age passed: every head granted within %0d core cycles", bound);
  endfunction

  // Source 0 alone, offered more than the drain: a target at every clk_src edge with compress_enable
  // 0 and axis_tready at 1. Whole addresses (address_full 1, every byte changed) give 9-byte
  // packets, and with address_full 0 seven changed bytes give 8-byte packets. Words into the
  // compressor are counted over a window after the FIFO has settled, and the targets dropped over
  // the whole phase, which includes the episodes at its start and end.
  localparam int SINGLE_SETTLE_CYCLES = 1500;
  localparam int SINGLE_WINDOW_CYCLES = 3000;
  localparam int SINGLE_TARGETS = 5300;
  localparam int SINGLE_VARIANTS = 2;
  localparam int SINGLE_BYTES[SINGLE_VARIANTS] = '{9, 8};
  // dropped share, in percent, around the specification's 21% and 11% at one target a cycle
  localparam int SINGLE_DROP_LOW[SINGLE_VARIANTS] = '{15, 5};
  localparam int SINGLE_DROP_HIGH[SINGLE_VARIANTS] = '{30, 20};
  real    workload_rate;
  real    single_rate[SINGLE_VARIANTS];
  int     single_dropped[SINGLE_VARIANTS];
  int     single_episodes[SINGLE_VARIANTS];

  task automatic run_single_source(int variant);
    longint start_ps;
    longint first;
    int words;
    logic [63:0] address;

    wait_streams_empty();
    wait_quiet(300);
    stream[0].push_back(record_line(0, config_record(0, 0, SINGLE_BYTES[variant] == 9 ? 7 : 3)));
    stream[0].push_back(record_line(0, config_record(1, 0, 0)));
    address = 64'h9100_0000_0000_0000 | 64'(variant << 40);
    for (int count = 0; count < SINGLE_TARGETS; count++) begin
      address = next_address(address, SINGLE_BYTES[variant] - 1, 1);
      stream[0].push_back(record_line(count == 0 ? 40 : 0, address_record(2, address)));
    end
    wait (stream[0].size() < SINGLE_TARGETS);
    start_ps = now_ps();
    wait_streams_empty();
    wait_quiet(300);

    first = cycle_at(start_ps) + SINGLE_SETTLE_CYCLES;
    words = 0;
    foreach (decoder.words[word]) begin
      if (decoder.words[word].source == 2'd0 && decoder.words[word].cycle >= first &&
          decoder.words[word].cycle < first + SINGLE_WINDOW_CYCLES) words++;
    end
    single_rate[variant] = real'(words) / real'(SINGLE_WINDOW_CYCLES);
    single_dropped[variant] = 0;
    single_episodes[variant] = 0;
    foreach (decoder.events[index]) begin
      if (decoder.events[index].source == 2'd0 && decoder.events[index].kind == 4'(EVENT_OVERFLOW) &&
          decoder.events[index].time_ps > start_ps) begin
        single_dropped[variant] += int'(decoder.events[index].value[15:0]);
        single_episodes[variant]++;
      end
    end
    $display("single source, %0d-byte targets: %0d words in %0d core cycles from core cycle %0d, %.3f a cycle", SINGLE_BYTES[variant],
             words, SINGLE_WINDOW_CYCLES, first, single_rate[variant]);
    $display("single source, %0d-byte targets: %0d of %0d targets dropped (%.1f%%) in %0d episodes, %0d%% to %0d%% allowed",
             SINGLE_BYTES[variant], single_dropped[variant], SINGLE_TARGETS, 100.0 * real'(single_dropped[variant]) / real'(SINGLE_TARGETS),
             single_episodes[variant], SINGLE_DROP_LOW[variant], SINGLE_DROP_HIGH[variant]);
  endtask

  // The throughput figure is the least of the four-source workload and the single-source phases,
  // because sign-off reads the figure of this run alone.
  function automatic void check_single_source();
    real least;
    least = workload_rate;
    for (int variant = 0; variant < SINGLE_VARIANTS; variant++) begin
      if (single_rate[variant] < least) least = single_rate[variant];
      if (single_rate[variant] < 0.9995) begin
        fail($sformatf("single source, %0d-byte targets: %.3f words a core cycle into the compressor, below 1.0",
                       SINGLE_BYTES[variant], single_rate[variant]));
      end
      if (100 * single_dropped[variant] < SINGLE_DROP_LOW[variant] * SINGLE_TARGETS ||
          100 * single_dropped[variant] > SINGLE_DROP_HIGH[variant] * SINGLE_TARGETS) begin
        fail($sformatf("single source, %0d-byte targets: %0d of %0d targets dropped, outside %0d%% to %0d%%", SINGLE_BYTES[variant],
                       single_dropped[variant], SINGLE_TARGETS, SINGLE_DROP_LOW[variant], SINGLE_DROP_HIGH[variant]));
      end
    end
    $display("FIGURE compressor_words_per_cycle %.3f", least);
  endfunction

  // run
  initial begin
    int loaded;
    real period_ns;

    failed = 0;
    match_reset_ps = 0;
    core_origin_ps = 0;
    ready_mode = 0;
    ready_free = 0;
    ready_count = 0;
    core_reset_n = 1;
    for (int index = 0; index < 4; index++) begin
      source_reset_n[index] = 1;
      source_running[index] = 1;
      kick_count[index] = 0;
      hold[index] = 1;
      first_sent_ps[index] = 0;
      last_sent_ps[index] = 0;
      sent_count[index] = 0;
    end
    if (scan_run()) board = new(WINDOW_CYCLES * longint'(SCAN_PERIOD_PS));
    else board = new(WINDOW_PS);
    decoder = new();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    core_period_ps = 938.086;
    if ($value$plusargs("period_ns=%f", period_ns)) core_period_ps = period_ns * 1000.0;
    if (scan_run()) core_period_ps = SCAN_PERIOD_PS;
    lfsr = 32'h1234_5678 ^ 32'(seed * 32'h9e37_79b9);
    if (test_name == "backpressure") ready_mode = 1;
    if (test_name == "random") ready_mode = 2;
    if (test_name == "core_reset") source_running[3] = 0;

    for (int index = 0; index < 4; index++) begin
      board.reset_asserted(index, 0, 0);
      board.reset_asserted(index, 1, 0);
    end
    load_cases(loaded);
    if (loaded == 0 && !(test_name inside {"atom_packets", "merge_age"})) begin
      $display("ERROR: no record files for %s in %s", case_name(), case_folder);
      $display("BENCH FAIL");
      $finish;
    end else begin
      run_test();
    end
  end

  task automatic run_test();
    fork
      begin
        #(WATCHDOG_NS);
        $display("ERROR: watchdog: the run has not finished after %0.0f ns", WATCHDOG_NS);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // power-up
    // The resets fall after time 0, so that every asynchronous clear sees an edge from any start.
    #(1.0);
    core_reset_n = 0;
    for (int index = 0; index < 4; index++) source_reset_n[index] = 0;
    #(19.3);
    for (int index = 0; index < 4; index++) begin
      source_reset_n[index] = 1;
      board.reset_released(index, 0, now_ps(), source_running[index]);
      #(3.1);
    end
    core_reset_n = 1;
    for (int index = 0; index < 4; index++) board.reset_released(index, 1, now_ps(), source_running[index]);
    if (test_name == "core_reset") begin
      #(60.0);
      source_running[3] = 1;
    end
    #(180.0);
    for (int index = 0; index < 4; index++) hold[index] = 0;

    case (test_name)
      "latency": run_directed_series();
      "config": run_flush_gaps();
      "source_reset": run_source_resets();
      "core_reset": run_core_resets();
      "burst": run_bursts();
      "random": run_random_resets();
      "test_mode": run_scan_resets();
      "timestamp_enable": run_timestamp_resets();
      "address_full": run_address_resets();
      "atom_packets": run_atom_packets();
      "merge_age": run_merge_age();
      "matches": run_forward_series();
      "workload": begin
        wait_streams_empty();
        wait_quiet(600);
        workload_rate = measure_throughput();
        // the end of the four-source part, which bounds the activity window for power
        $display("FIGURE workload_end_ns %0d", now_ps() / 1000);
        for (int variant = 0; variant < SINGLE_VARIANTS; variant++) run_single_source(variant);
      end
      default: ;
    endcase

    wait_streams_empty();
    ready_free = 1;
    wait_quiet(QUIET_CYCLES);
    finish_run();
  endtask

  task automatic finish_run();
    for (int index = 0; index < 4; index++) board.check_source(index, decoder);
    foreach (decoder.faults[index]) fail($sformatf("decoder: %s", decoder.faults[index]));
    foreach (decoder.notes[index]) fail($sformatf("encoding: %s", decoder.notes[index]));
    foreach (board.errors[index]) fail(board.errors[index]);
    check_top_config();
    if (test_name == "burst") check_bursts();
    if (test_name == "core_reset") check_core_resets();
    if (test_name == "source_reset") begin
      check_edge_resets();
      check_open_match_restart();
    end
    if (test_name == "timestamp_enable") check_timestamp_enable();
    if (test_name == "address_full") check_address_full();
    if (test_name == "atom_packets") check_atom_cases();
    if (test_name == "matches") check_forward_series();
    if (test_name == "merge_age") begin
      check_merge_age();
      check_merge_classes();
    end

    for (int index = 0; index < 4; index++) begin
      int seen;
      seen = 0;
      foreach (decoder.events[entry]) if (decoder.events[entry].source == 2'(index)) seen++;
      $display("source %0d: %0d records sent, %0d events decoded, %0d overflow packets for %0d records", index,
               board.records[index].size(), seen, board.overflow_packets[index], board.dropped_records[index]);
    end
    $display("output: %0d beats, %0d words, %0d match tokens, longest %0d", decoder.beat_words.size(), decoder.words.size(),
             decoder.match_tokens, decoder.longest_match);

    if (test_name == "config") begin
      for (int index = 0; index < 4; index++) begin
        check_flush_gaps(index);
        check_pad_probe(index);
      end
    end

    // these runs offer each source well under one word per core cycle with axis_tready high, so no record may be dropped
    if (test_name inside {"latency", "config", "matches", "source_reset", "atom_packets"}) begin
      for (int index = 0; index < 4; index++) begin
        if (board.dropped_records[index] != 0) begin
          fail($sformatf("source %0d: %0d records dropped in %0d episodes, with the load within the stated rate", index,
                         board.dropped_records[index], board.overflow_packets[index]));
        end
      end
    end

    case (test_name)
      "workload": check_single_source();
      "latency": begin
        measure_latency();
        check_lane_series();
      end
      "matches": begin
        int copied[2];
        int total[2];
        copied = '{0, 0};
        total = '{0, 0};
        foreach (decoder.words[word]) begin
          if (decoder.words[word].source > 2'd1) continue;
          total[decoder.words[word].source]++;
          if (!decoder.words[word].literal) copied[decoder.words[word].source]++;
        end
        $display("matches: source 0 %0d of %0d words copied, source 1 %0d of %0d", copied[0], total[0], copied[1], total[1]);
        if (decoder.match_tokens == 0) fail("matches: no match token in the run");

        // The 23-block loop runs past max_match (reset value 255), and source 1 replays the records of
        // source 0, so it can copy from its own history and from that of source 0.
        if (decoder.longest_match != MAX_MATCH_RESET) begin
          fail($sformatf("matches: the longest match is %0d words, not the %0d that the long loop reaches",
                         decoder.longest_match, MAX_MATCH_RESET));
        end
        if (copied[1] < copied[0]) begin
          fail($sformatf("matches: source 1 replays source 0 but copies %0d words against %0d", copied[1], copied[0]));
        end
        else $display("FIGURE compression_ratio %.3f", real'(case_words) / real'(case_beats));
      end
      default: ;
    endcase

    foreach (messages[index]) $display("ERROR: %s", messages[index]);
    if (failed) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  endtask

endmodule
