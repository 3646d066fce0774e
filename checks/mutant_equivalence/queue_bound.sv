module queue_bound (
  input logic         rst_src_n,
  input logic         trace_valid,
  input logic [127:0] trace_data,
  input logic         write_clear,
  input logic [5:0]   freed_words,
  input logic         pad_due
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
  reg [136:0] last_inputs;
  wire [136:0] inputs = {rst_src_n, trace_valid, trace_data, write_clear, freed_words, pad_due};

  always @($global_clock) begin
    last_inputs <= inputs;
  end

  logic reset_n;

  always @* begin
    if (edges != 2'd0 && !clk) begin
      assume (inputs == last_inputs);
    end
    if (edges < 2'd2) begin
      assume (!rst_src_n);
    end
    if (!reset_n) begin
      assume (write_clear);
    end
  end

  logic [WORDS-1:0] filled_slot;
  logic [WORDS-1:0] read_slot;
  logic [1:0] window_steps;
  logic [2:0] offset;
  logic [2:0] pack_refund;
  logic [7:0] queue_room;
  logic [7:0] queue_delta;
  logic restart_pending;
  logic command_valid;
  logic [4:0] command_reserved;
  logic first_valid;
  logic [4:0] first_reserved;
  logic second_valid;
  logic [4:0] second_reserved;
  logic stream_valid;
  logic stream_fill;
  logic [4:0] stream_count;
  logic [4:0] format_refund;
  logic [4:0] open_count;
  logic episode;
  logic [7:0] word_room;
  logic [7:0] word_delta;
  logic low_water;
  logic direct_valid;
  logic write_valid;

  tce_source u_source (
    .clk_src(clk), .rst_src_n(rst_src_n), .clk_scan(1'b0), .test_mode(1'b0), .scan_en(1'b0),
    .clk_core(1'b0), .rst_core_n(1'b1), .trace_valid(trace_valid), .trace_data(trace_data), .fifo_pop(1'b0),
    .scan_in_src(4'd0), .scan_in_core(1'b0),
    .\u_async_fifo.write_clear (write_clear),
    .\u_async_fifo.freed_words (freed_words),
    .\u_async_fifo.pad_due (pad_due),
    .\u_async_fifo.write_reset_n (reset_n),
    .\u_byte_packer.filled_slot (filled_slot),
    .\u_byte_packer.read_slot (read_slot),
    .\u_byte_packer.window_steps (window_steps),
    .\u_byte_packer.offset (offset),
    .pack_refund(pack_refund),
    .\u_record_decoder.queue_room (queue_room),
    .\u_record_decoder.queue_delta (queue_delta),
    .\u_record_decoder.restart_pending (restart_pending),
    .command_valid(command_valid),
    .command_reserved(command_reserved),
    .\u_packet_formatter.first_valid (first_valid),
    .\u_packet_formatter.first_reserved (first_reserved),
    .\u_packet_formatter.second_valid (second_valid),
    .\u_packet_formatter.second_reserved (second_reserved),
    .stream_valid(stream_valid),
    .stream_fill(stream_fill),
    .stream_count(stream_count),
    .format_refund(format_refund),
    .\u_branch_encoder.open_count (open_count),
    .\u_record_decoder.episode (episode),
    .\u_record_decoder.word_room (word_room),
    .\u_record_decoder.word_delta (word_delta),
    .\u_record_decoder.low_water (low_water),
    .direct_valid(direct_valid),
    .\u_async_fifo.write_valid (write_valid)
  );

  // Words written to the FIFO since its clear and not yet reported freed.
  // The FIFO is assumed to report no more than these (fifo_freed), and the
  // proof shows that the writer never exceeds its capacity.
  reg [5:0] outstanding;

  always @(posedge clk) begin
    if (write_clear) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 6'(write_valid) - freed_words;
    end
  end

  always @* begin
    if (edges != 2'd0) begin
      assume (freed_words <= outstanding);
    end
  end

  logic [4:0] read_index;
  logic [4:0] filled_index;
  logic [4:0] used;

  always @* begin
    read_index = '0;
    filled_index = '0;
    for (int k = 0; k < WORDS; k++) begin
      if (read_slot[k]) read_index = 5'(k);
      if (filled_slot[k]) filled_index = 5'(k);
    end
    used = (filled_index >= read_index) ? filled_index - read_index : filled_index + 5'(WORDS) - read_index;
  end

  // Every byte of queue room is held by exactly one stage: the room and its
  // pending refund, the reserved bytes of each command stage, the stream
  // stage, the packer's refund, the words and bytes in the packer, and the
  // context packet of a pending restart.
  logic [9:0] held_bytes;

  assign held_bytes = 10'(queue_room) + 10'(queue_delta)
                    + (command_valid ? 10'(command_reserved) : 10'd0)
                    + (first_valid ? 10'(first_reserved) : 10'd0)
                    + (second_valid ? 10'(second_reserved) : 10'd0)
                    + (stream_valid ? (stream_fill ? 10'd7 : 10'(stream_count) + 10'(format_refund)) : 10'd0)
                    + 10'(pack_refund) + 10'd8 * (10'(used) + 10'(window_steps)) + 10'(offset)
                    + (restart_pending ? 10'd7 : 10'd0);

  // The word room holds the same bytes, and also the words waiting in the
  // FIFO and the bypass word, so it is never above the queue room less 8.
  logic [9:0] word_held_bytes;

  assign word_held_bytes = held_bytes - 10'(queue_room) - 10'(queue_delta) + 10'(word_room) + 10'(word_delta)
                         + (direct_valid ? 10'd8 : 10'd0) + 10'd8 * 10'(outstanding);

  // the byte queue never wraps onto an unread word
  always @* begin
    if (edges == 2'd3) begin
      assert (5'(used) + 5'(window_steps) <= 5'd23);
      assert (held_bytes == 10'd185);
      assert (open_count <= 5'd16);
      assert (queue_room >= (episode ? 8'd7 : 8'd10));
      assert (word_held_bytes == 10'd177);
      assert (outstanding <= 6'd23);
      assert (word_room >= (episode ? 8'd13 : 8'd16));
      if (episode && low_water) begin
        assert (word_room >= 8'd32);
      end
      assert ($onehot(filled_slot) && $onehot(read_slot));
      assert (window_steps != 2'd3);
      if (!stream_valid || stream_fill) begin
        assert (stream_count == '0 && format_refund == '0);
      end
    end
  end

  always @* begin
    cover (edges == 2'd3 && !clk && used > 5'd2);
  end

endmodule
