module byte_packer_miter (
  input logic         reset_n,
  input logic         clear,
  input logic         stream_valid,
  input logic         stream_fill,
  input logic [4:0]   stream_count,
  input logic [127:0] stream_bytes,
  input logic [127:0] idle_bytes,
  input logic [7:0]   flush_idle,
`ifdef EMPTY_BEATS
  input logic         empty_valid,
`endif
  input logic         direct_valid,
  input logic [1:0]   direct_kind,
  input logic [63:0]  direct_data
);

  localparam int WORDS = 24;

  // source clock, one half cycle per step
  (* anyinit *) reg clk;
  reg [1:0] edges = 2'd0;

  always @($global_clock) begin
    clk <= ~clk;
    if (~clk && edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  // inputs are launched at the rising edge
  reg [360:0] last_inputs;
  wire [360:0] inputs = {reset_n, clear, stream_valid, stream_fill, stream_count, stream_bytes, idle_bytes,
                         flush_idle, direct_valid, direct_kind, direct_data};

  // The second copy sees other stream bytes while stream_valid is 0, so the
  // proof also shows that those bytes are never used.
  logic [127:0] gate_stream_bytes;

  assign gate_stream_bytes = stream_valid ? stream_bytes : idle_bytes;

  // With EMPTY_BEATS the second copy also gets beats of no bytes in cycles
  // where the first is idle, so the proof shows that such a beat is an idle
  // cycle to the packer.
  logic gate_stream_valid;

`ifdef EMPTY_BEATS
  reg last_empty_valid;

  always @($global_clock) begin
    last_empty_valid <= empty_valid;
  end

  always @* begin
    if (edges != 2'd0 && !clk) begin
      assume (empty_valid == last_empty_valid);
    end
  end

  assign gate_stream_valid = stream_valid | empty_valid;
`else
  assign gate_stream_valid = stream_valid;
`endif

  always @($global_clock) begin
    last_inputs <= inputs;
  end

  // the synchronized reset is low for the first two edges and sets the fifo's
  // clear, and after the first edge the formatter drives no count or fill while
  // stream_valid is 0
  always @* begin
    if (edges != 2'd0 && !clk) begin
      assume (inputs == last_inputs);
    end
    if (edges < 2'd2) begin
      assume (!reset_n);
    end
    if (!reset_n) begin
      assume (clear);
    end
    if (edges != 2'd0 && !stream_valid) begin
      assume (stream_count == 5'd0 && !stream_fill);
    end
  end

  // two copies
  logic gold_write_valid, gate_write_valid;
  logic [1:0] gold_write_kind, gate_write_kind;
  logic [63:0] gold_write_data, gate_write_data;
  logic gold_stream_word_written, gate_stream_word_written;
  logic [2:0] gold_pack_refund, gate_pack_refund;
  logic gold_flush_due, gate_flush_due;
  logic gold_flush_done, gate_flush_done;

  logic [2:0] gold_offset, gate_offset;
  logic [7:0] gold_idle_cycles, gate_idle_cycles;
  logic [WORDS-1:0] gold_filled_slot, gate_filled_slot;
  logic [WORDS-1:0] gold_read_slot, gate_read_slot;
  logic [191:0] gold_window, gate_window;
  logic [7:0] gold_window_enable, gate_window_enable;
  logic gold_window_valid, gate_window_valid;
  logic [1:0] gold_window_steps, gate_window_steps;
  logic [63:0] gold_partial, gate_partial;
  logic [64*WORDS-1:0] gold_slots, gate_slots;

  gold u_gold (
    .clk(clk), .reset_n(reset_n), .clear(clear), .scan_en(1'b0),
    .stream_valid(stream_valid), .stream_fill(stream_fill), .stream_count(stream_count),
    .stream_bytes(stream_bytes), .flush_idle(flush_idle),
    .direct_valid(direct_valid), .direct_kind(direct_kind), .direct_data(direct_data),
    .write_valid(gold_write_valid), .write_kind(gold_write_kind), .write_data(gold_write_data),
    .stream_word_written(gold_stream_word_written), .pack_refund(gold_pack_refund),
    .flush_due(gold_flush_due), .flush_done(gold_flush_done),
    .offset(gold_offset), .idle_cycles(gold_idle_cycles), .filled_slot(gold_filled_slot),
    .read_slot(gold_read_slot), .window(gold_window), .window_enable(gold_window_enable),
    .window_valid(gold_window_valid), .window_steps(gold_window_steps), .partial(gold_partial),
    .slots(gold_slots)
  );

  gate u_gate (
    .clk(clk), .reset_n(reset_n), .clear(clear), .scan_en(1'b0),
    .stream_valid(gate_stream_valid), .stream_fill(stream_fill), .stream_count(stream_count),
    .stream_bytes(gate_stream_bytes), .flush_idle(flush_idle),
    .direct_valid(direct_valid), .direct_kind(direct_kind), .direct_data(direct_data),
    .write_valid(gate_write_valid), .write_kind(gate_write_kind), .write_data(gate_write_data),
    .stream_word_written(gate_stream_word_written), .pack_refund(gate_pack_refund),
    .flush_due(gate_flush_due), .flush_done(gate_flush_done),
    .offset(gate_offset), .idle_cycles(gate_idle_cycles), .filled_slot(gate_filled_slot),
    .read_slot(gate_read_slot), .window(gate_window), .window_enable(gate_window_enable),
    .window_valid(gate_window_valid), .window_steps(gate_window_steps), .partial(gate_partial),
    .slots(gate_slots)
  );

  // live state of the gold copy
  logic [4:0] read_index;
  logic [4:0] filled_index;
  logic [4:0] used;
  logic [WORDS-1:0] live_slot;
  logic [3:0] lowest_enabled;
  logic [3:0] partial_live;

  always @* begin
    read_index = '0;
    filled_index = '0;
    for (int k = 0; k < WORDS; k++) begin
      if (gold_read_slot[k]) read_index = 5'(k);
      if (gold_filled_slot[k]) filled_index = 5'(k);
    end
    used = (filled_index >= read_index) ? filled_index - read_index : filled_index + 5'(WORDS) - read_index;
    for (int k = 0; k < WORDS; k++) begin
      live_slot[k] = (((k >= read_index) ? 5'(k) - read_index : 5'(k) + 5'(WORDS) - read_index) < used);
    end
    lowest_enabled = 4'd8;
    for (int b = 7; b >= 0; b--) begin
      if (gold_window_enable[b]) lowest_enabled = 4'(b);
    end
    partial_live = (gold_window_valid && gold_window_enable != '0) ? lowest_enabled : {1'b0, gold_offset};
  end

  // The queue credit of the decoder keeps the words in the byte queue, with the
  // words written in the cycle, within the ring of slots. It is a neighbour's
  // property, proven on its own, and only the clock-edge mutant needs it.
`ifdef QUEUE_BOUND
  always @* begin
    if (edges == 2'd3) begin
      assume (5'(used) + 5'(gold_window_steps) <= 5'd23);
    end
  end
`endif

  // outputs as the fifo and the decoder sample them, and the state that
  // makes the comparison inductive
  always @* begin
    if (edges == 2'd3 && !clk) begin
      assert (gold_write_valid == gate_write_valid);
      if (gold_write_valid) begin
        assert (gold_write_kind == gate_write_kind);
        assert (gold_write_data == gate_write_data);
      end
      assert (gold_stream_word_written == gate_stream_word_written);
      assert (gold_pack_refund == gate_pack_refund);
      assert (gold_flush_due == gate_flush_due);
      assert (gold_flush_done == gate_flush_done);

      assert (gold_offset == gate_offset);
      assert (gold_filled_slot == gate_filled_slot);
      assert (gold_read_slot == gate_read_slot);
      assert ($onehot(gold_filled_slot));
      assert ($onehot(gold_read_slot));
`ifdef EMPTY_BEATS
      assert (!gold_window_valid || gate_window_valid);
`else
      assert (gold_window_valid == gate_window_valid);
`endif
      assert (gold_window_enable == gate_window_enable);
      assert (gold_window_steps == gate_window_steps);
      if (!gold_window_valid) begin
        assert (gold_window_enable == '0 && gold_window_steps == '0);
      end else begin
        assert (gold_window == gate_window);
      end
      if (gold_offset != '0) begin
        assert (gold_idle_cycles == gate_idle_cycles);
      end
      for (int b = 0; b < 8; b++) begin
        if (4'(b) < partial_live) begin
          assert (gold_partial[8*b +: 8] == gate_partial[8*b +: 8]);
        end
      end
      // a slot clock of the clock-edge mutant can open in reset while the
      // clear still holds the port idle
      for (int k = 0; k < WORDS; k++) begin
        if (live_slot[k] && !clear) begin
          assert (gold_slots[64*k +: 64] == gate_slots[64*k +: 64]);
        end
      end
    end
  end

  // a word from slot 5 reaches the port, so the assumptions leave traces
  always @* begin
    cover (edges == 2'd3 && !clk && gold_write_valid && !direct_valid && gold_read_slot[5]);
`ifdef EMPTY_BEATS
    cover (edges == 2'd3 && !clk && gate_window_valid && !gold_window_valid && gold_offset != '0);
`endif
  end

endmodule
