module record_decoder #(
  parameter int DEPTH = 16,
  localparam int PW = $clog2(2 * DEPTH)
) (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          clear,
  input  logic          scan_en,

  input  logic          trace_valid,
  input  logic [127:0]  trace_data,

  input  logic          trace_enable,
  input  logic          timestamp_enable,
  output logic          config_write,
  output logic [3:0]    config_address,
  output logic [7:0]    config_value,

  input  logic [PW-1:0] freed_words,
  input  logic [4:0]    format_refund,
  input  logic [2:0]    pack_refund,
  input  logic          stream_word_written,
  input  logic          flush_due,
  input  logic          flush_done,
  input  logic          pad_due,

  output logic          direct_valid,
  output logic [1:0]    direct_kind,
  output logic [63:0]   direct_data,

  output logic          command_valid,
  output logic          command_restart,
  output logic          command_recovery,
  output logic          command_flush_atoms,
  output logic [2:0]    command_type,
  output logic [63:0]   command_value,
  output logic [4:0]    command_reserved,
  output logic [47:0]   last_context
);

  localparam logic [3:0] TYPE_ATOMS = 4'd1;
  localparam logic [3:0] TYPE_TARGET = 4'd2;
  localparam logic [3:0] TYPE_WAYPOINT = 4'd3;
  localparam logic [3:0] TYPE_CONTEXT = 4'd4;
  localparam logic [3:0] TYPE_TIMESTAMP = 4'd5;
  localparam logic [3:0] TYPE_CONFIG = 4'd6;

  localparam logic [2:0] COMMAND_NONE = 3'd0;
  localparam logic [2:0] COMMAND_PAD_FILL = 3'd6;

  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_PAD = 2'd2;
  localparam logic [1:0] KIND_RESTART = 2'd3;

  // Both rooms are in bytes and start 7 bytes short, so a partial word counts
  // as a whole one. word_room is the FIFO below its full threshold of
  // DEPTH - 1 entries, queue_room the byte queue of DEPTH words.
  localparam int ROOM_BITS = $clog2(8 * DEPTH + 1);
  localparam logic [ROOM_BITS-1:0] WORD_ROOM_START = ROOM_BITS'(8 * (DEPTH - 1) - 7);
  localparam logic [ROOM_BITS-1:0] QUEUE_ROOM_START = ROOM_BITS'(8 * DEPTH - 7);

  // An episode ends at the low-water mark of DEPTH / 2 words, or at 40 bytes
  // while the top reads this FIFO at its full rate. Neither mark is below 40
  // bytes, which cover the recovery, the held-back words and a 12-byte
  // record. At the full rate the FIFO runs empty before the first word after
  // a recovery unless the episode ends early, and at a shared rate a mark
  // that low would spend most of the drain on recovery packets. The full rate
  // frees 0.89 of a word a clk_src cycle and a half share 0.44, so 6 freed in
  // the last 8 cycles tells them apart with one cycle of synchronizer jitter
  // at either end of the window.
  localparam logic [ROOM_BITS-1:0] FAST_LOW_WATER = ROOM_BITS'(40);
  localparam logic [ROOM_BITS-1:0] LOW_WATER = (8 * (DEPTH / 2) > 40) ? ROOM_BITS'(8 * (DEPTH / 2)) : FAST_LOW_WATER;
  localparam int RATE_WINDOW = 8;
  localparam int RATE_COUNT = 6;

  // A fill or pad word issued in the 15 cycles after a recovery, before the
  // first record is admitted, must leave room for that record, or at depth 8
  // the record that a source still sends opens the next episode. The window
  // is bounded so that a fill or pad word that this credit cannot cover still
  // goes out while the source is idle.
  localparam logic [ROOM_BITS-1:0] RECORD_RESERVE = ROOM_BITS'(12);
  localparam logic [3:0] RESERVE_CYCLES = 4'd15;

  // the restart word and its context packet follow every clear
  localparam logic [ROOM_BITS-1:0] WORD_ROOM_CLEAR = WORD_ROOM_START - ROOM_BITS'(15);
  localparam logic [ROOM_BITS-1:0] QUEUE_ROOM_CLEAR = QUEUE_ROOM_START - ROOM_BITS'(7);

  // two words of FIFO room and 10 bytes of queue room are held back
  localparam logic [ROOM_BITS-1:0] WORD_HOLD = ROOM_BITS'(16);
  localparam logic [ROOM_BITS-1:0] QUEUE_HOLD = ROOM_BITS'(10);
  localparam logic [4:0] FLUSH_BYTES = 5'd3;
  localparam logic [4:0] RECOVERY_BYTES = 5'd10;
  localparam logic [4:0] FILL_BYTES = 5'd7;
  localparam logic [4:0] CONTEXT_BYTES = 5'd7;
  localparam logic [4:0] WORD_BYTES = 5'd8;

  // input register
  logic record_valid;
  logic [127:0] record;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= trace_valid;
    end
    record <= trace_data;
  end

  // decode
  logic [3:0] record_type;
  logic is_atoms;
  logic is_context;
  logic is_timestamp;
  logic is_config;
  logic is_data;
  logic to_top;
  logic live;
  logic candidate;
  logic top_config;

  assign record_type = record[3:0];
  assign is_atoms = (record_type == TYPE_ATOMS);
  assign is_context = (record_type == TYPE_CONTEXT);
  assign is_timestamp = (record_type == TYPE_TIMESTAMP);
  assign is_config = (record_type == TYPE_CONFIG);

  // a timestamp record is ignored like a reserved type while timestamps are off
  assign is_data = (record_type >= TYPE_ATOMS) & (record_type <= TYPE_TIMESTAMP)
                 & ~(is_timestamp & ~timestamp_enable);
  assign to_top = record[8];
  assign live = record_valid & ~clear;
  assign top_config = is_config & to_top;
  assign candidate = live & ((trace_enable & is_data) | top_config);

  assign config_write = live & is_config & ~to_top;
  assign config_address = record[15:12];
  assign config_value = record[39:32];

  // largest output of the record
  logic [4:0] record_bytes;
  logic [4:0] record_words;

  always_comb begin
    case (record_type)
      TYPE_ATOMS: record_bytes = 5'd6;
      TYPE_TARGET: record_bytes = 5'd12;
      TYPE_WAYPOINT: record_bytes = 5'd12;
      TYPE_CONTEXT: record_bytes = 5'd10;
      TYPE_TIMESTAMP: record_bytes = 5'd12;
      default: record_bytes = 5'd0;
    endcase
  end

  assign record_words = is_config ? WORD_BYTES : record_bytes;

  // admission
  logic [ROOM_BITS-1:0] word_room;
  logic [ROOM_BITS-1:0] queue_room;
  logic [ROOM_BITS-1:0] word_delta;
  logic [ROOM_BITS-1:0] queue_delta;
  logic low_water;
  logic at_mark;
  logic full_rate;
  logic episode;
  logic [15:0] drop_count;
  logic flush_outstanding;
  logic restart_pending;

  logic fits;
  logic accept;
  logic drop_start;
  logic resume;
  logic restart_now;
  logic slot_free;
  logic inject_flush;
  logic inject_pad;
  logic pad_pending;
  logic [3:0] reserve_count;
  logic reserve;

  assign fits = (word_room >= ROOM_BITS'(record_words) + WORD_HOLD)
              & (is_config | (queue_room >= ROOM_BITS'(record_bytes) + QUEUE_HOLD));
  assign accept = candidate & ~episode & fits;
  assign drop_start = candidate & ~episode & ~fits;
  assign resume = episode & low_water;
  assign restart_now = restart_pending & ~clear;
  assign slot_free = ~clear & ~(candidate & ~episode) & ~resume & ~restart_now;
  assign pad_pending = direct_valid & (direct_kind == KIND_PAD);

  assign reserve = (reserve_count != '0);
  assign at_mark = (word_room >= LOW_WATER) | (full_rate & (word_room >= FAST_LOW_WATER));

  // An episode at its mark ends before a fill or pad word can take the room
  // that the test has seen, since the test is registered.
  assign inject_flush = slot_free & flush_due & ~flush_outstanding & ~(episode & at_mark)
                      & (word_room >= ROOM_BITS'(FILL_BYTES) + WORD_HOLD)
                      & (~reserve | (word_room >= ROOM_BITS'(FILL_BYTES) + WORD_HOLD + RECORD_RESERVE))
                      & (queue_room >= ROOM_BITS'(FILL_BYTES) + QUEUE_HOLD);
  assign inject_pad = slot_free & ~inject_flush & pad_due & ~pad_pending & ~(episode & at_mark)
                    & (word_room >= ROOM_BITS'(WORD_BYTES) + WORD_HOLD)
                    & (~reserve | (word_room >= ROOM_BITS'(WORD_BYTES) + WORD_HOLD + RECORD_RESERVE));

  // The room taken by an accepted record and by everything else are summed
  // in parallel, and accept picks one, to keep the compare out of the adder.
  logic [4:0] other_words;
  logic [4:0] other_bytes;
  logic [ROOM_BITS-1:0] word_room_accept;
  logic [ROOM_BITS-1:0] word_room_other;
  logic [ROOM_BITS-1:0] queue_room_accept;
  logic [ROOM_BITS-1:0] queue_room_other;

  always_comb begin
    if (drop_start) begin
      other_words = FLUSH_BYTES;
      other_bytes = FLUSH_BYTES;
    end else if (resume) begin
      other_words = RECOVERY_BYTES;
      other_bytes = RECOVERY_BYTES;
    end else if (inject_flush) begin
      other_words = FILL_BYTES;
      other_bytes = FILL_BYTES;
    end else if (inject_pad) begin
      other_words = WORD_BYTES;
      other_bytes = '0;
    end else begin
      other_words = '0;
      other_bytes = '0;
    end
  end

  assign word_room_accept = word_room + word_delta - ROOM_BITS'(record_words);
  assign word_room_other = word_room + word_delta - ROOM_BITS'(other_words);
  assign queue_room_accept = queue_room + queue_delta - ROOM_BITS'(record_bytes);
  assign queue_room_other = queue_room + queue_delta - ROOM_BITS'(other_bytes);

  always_ff @(posedge clk) begin
    if (clear) begin
      word_room <= WORD_ROOM_CLEAR;
      queue_room <= QUEUE_ROOM_CLEAR;
      word_delta <= '0;
      queue_delta <= '0;
      low_water <= 1'b0;
    end else begin
      word_room <= accept ? word_room_accept : word_room_other;
      queue_room <= accept ? queue_room_accept : queue_room_other;
      word_delta <= ROOM_BITS'(format_refund) + ROOM_BITS'(pack_refund) + ROOM_BITS'({freed_words, 3'b000});
      queue_delta <= ROOM_BITS'(format_refund) + ROOM_BITS'(pack_refund) + ROOM_BITS'({stream_word_written, 3'b000});
      low_water <= at_mark;
    end
  end

  // room kept for the first record after a recovery
  always_ff @(posedge clk) begin
    if (clear | accept) begin
      reserve_count <= '0;
    end else if (resume) begin
      reserve_count <= RESERVE_CYCLES;
    end else if (reserve) begin
      reserve_count <= reserve_count - 1'b1;
    end
  end

  // read rate
  // The flag is registered from the window's next contents, to keep the
  // count out of the path through the fill to the credit.
  logic [RATE_WINDOW-1:0] freed_history;
  logic [RATE_WINDOW-1:0] freed_history_next;
  localparam int COUNT_BITS = $clog2(RATE_WINDOW + 1);
  logic [COUNT_BITS-1:0] freed_count;

  assign freed_history_next = {freed_history[RATE_WINDOW-2:0], |freed_words};

  always_comb begin
    freed_count = '0;
    for (int i = 0; i < RATE_WINDOW; i++) begin
      freed_count = freed_count + COUNT_BITS'(freed_history_next[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      freed_history <= '0;
      full_rate <= 1'b0;
    end else begin
      freed_history <= freed_history_next;
      full_rate <= (freed_count >= COUNT_BITS'(RATE_COUNT));
    end
  end

  // drop episodes
  logic [15:0] drop_count_next;
  logic [15:0] overflow_count;

  assign drop_count_next = (drop_count == 16'hffff) ? drop_count : drop_count + 1'b1;
  assign overflow_count = candidate ? drop_count_next : drop_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      episode <= 1'b0;
      drop_count <= '0;
    end else if (drop_start) begin
      episode <= 1'b1;
      drop_count <= 16'd1;
    end else if (resume) begin
      episode <= 1'b0;
      drop_count <= '0;
    end else if (episode & candidate) begin
      drop_count <= drop_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      flush_outstanding <= 1'b0;
    end else if (inject_flush) begin
      flush_outstanding <= 1'b1;
    end else if (flush_done) begin
      flush_outstanding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restart_pending <= 1'b1;
    end else begin
      restart_pending <= clear;
    end
  end

  // last context, kept across FIFO resets
  logic context_clock;

  tce_clock_gate u_context_gate (
    .clk(clk),
    .enable((record_valid & is_context & trace_enable) | ~reset_n),
    .scan_en(scan_en),
    .gclk(context_clock)
  );

  always_ff @(posedge context_clock) begin
    if (!reset_n) begin
      last_context <= '0;
    end else begin
      last_context <= record[111:64];
    end
  end

  // command to the encoders
  logic accept_data;
  logic command_load;
  logic command_clock;

  assign accept_data = accept & is_data;
  assign command_load = accept_data | drop_start | resume | inject_flush | restart_now;

  always_ff @(posedge clk) begin
    if (clear) begin
      command_valid <= 1'b0;
      command_restart <= 1'b0;
      command_recovery <= 1'b0;
      command_flush_atoms <= 1'b0;
      command_type <= COMMAND_NONE;
      command_reserved <= '0;
    end else begin
      command_valid <= command_load;
      command_restart <= restart_now;
      command_recovery <= resume;
      command_flush_atoms <= (accept_data & ~is_atoms) | drop_start;
      if (accept_data) begin
        command_type <= record_type[2:0];
      end else if (inject_flush) begin
        command_type <= COMMAND_PAD_FILL;
      end else begin
        command_type <= COMMAND_NONE;
      end
      command_reserved <= (accept_data ? record_bytes : other_bytes) + (restart_now ? CONTEXT_BYTES : 5'd0);
    end
  end

  tce_clock_gate u_command_gate (
    .clk(clk),
    .enable(command_load | ~reset_n),
    .scan_en(scan_en),
    .gclk(command_clock)
  );

  always_ff @(posedge command_clock) begin
    if (resume) begin
      command_value <= {48'd0, overflow_count};
    end else if (is_atoms) begin
      command_value <= {40'd0, record[31:8]};
    end else begin
      command_value <= record[127:64];
    end
  end

  // configuration, pad and restart words bypass the encoders
  logic direct_clock;

  always_ff @(posedge clk) begin
    if (clear) begin
      direct_valid <= 1'b1;
      direct_kind <= KIND_RESTART;
    end else if (accept & top_config) begin
      direct_valid <= 1'b1;
      direct_kind <= KIND_CONFIG;
    end else if (inject_pad) begin
      direct_valid <= 1'b1;
      direct_kind <= KIND_PAD;
    end else begin
      direct_valid <= 1'b0;
    end
  end

  tce_clock_gate u_direct_gate (
    .clk(clk),
    .enable((live & top_config) | inject_pad | clear | ~reset_n),
    .scan_en(scan_en),
    .gclk(direct_clock)
  );

  always_ff @(posedge direct_clock) begin
    if (clear | inject_pad) begin
      direct_data <= '0;
    end else begin
      direct_data <= record[63:0];
    end
  end

endmodule
