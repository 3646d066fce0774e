module byte_packer #(
  parameter int WORDS = 16
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         clear,
  input  logic         scan_en,

  input  logic         stream_valid,
  input  logic         stream_fill,
  input  logic [4:0]   stream_count,
  input  logic [127:0] stream_bytes,
  input  logic [7:0]   flush_idle,

  input  logic         direct_valid,
  input  logic [1:0]   direct_kind,
  input  logic [63:0]  direct_data,

  output logic         write_valid,
  output logic [1:0]   write_kind,
  output logic [63:0]  write_data,
  output logic         stream_word_written,
  output logic [2:0]   pack_refund,
  output logic         flush_due,
  output logic         flush_done
);

  localparam logic [1:0] KIND_DATA = 2'd0;

  function automatic logic [WORDS-1:0] rotate(input logic [WORDS-1:0] slots, input logic [1:0] steps);
    case (steps)
      2'd1: return {slots[WORDS-2:0], slots[WORDS-1]};
      2'd2: return {slots[WORDS-3:0], slots[WORDS-1:WORDS-2]};
      default: return slots;
    endcase
  endfunction

  // byte offset of the next stream byte in its word
  logic [2:0] offset;
  logic [2:0] fill_count;
  logic [4:0] count;
  logic [4:0] end_byte;
  logic [1:0] steps;

  assign fill_count = 3'd0 - offset;
  assign count = stream_fill ? {2'b00, fill_count} : stream_count;
  assign end_byte = {2'b00, offset} + count;
  assign steps = end_byte[4:3];

  always_ff @(posedge clk) begin
    if (clear) begin
      offset <= '0;
      pack_refund <= '0;
    end else begin
      offset <= end_byte[2:0];
      pack_refund <= stream_fill ? 3'd7 - fill_count : 3'd0;
    end
  end

  // flush timer: a partial word that gets no byte for flush_idle cycles is padded
  logic [7:0] idle_cycles;
  logic [7:0] idle_limit;
  logic idle_restart;

  assign idle_limit = (flush_idle == '0) ? 8'd1 : flush_idle;
  assign idle_restart = clear | (count != '0) | stream_fill;
  assign flush_done = stream_fill;

  always_ff @(posedge clk) begin
    if (idle_restart) begin
      idle_cycles <= '0;
    end else if ((offset != '0) & (idle_cycles != 8'hff)) begin
      idle_cycles <= idle_cycles + 1'b1;
    end
  end

  // flush_due is computed a cycle ahead and registered, to keep the compare out of
  // the admission path
  always_ff @(posedge clk) begin
    flush_due <= ~idle_restart & (offset != '0) & (idle_cycles >= idle_limit - 8'd1);
  end

  // rotate into a three-word window at the byte offset
  logic [191:0] window;
  logic [7:0] window_enable;
  logic window_valid;
  logic [1:0] window_steps;
  logic [191:0] rotated;
  logic [7:0] rotated_enable;
  logic window_clock;

  always_comb begin
    rotated = '0;
    rotated_enable = '0;
    for (int j = 0; j < 24; j++) begin
      for (int k = 0; k < 8; k++) begin
        if ((3'(k) == offset) && (j >= k) && (j < k + 16)) begin
          rotated[8*j +: 8] = stream_bytes[8*(j-k) +: 8];
        end
      end
    end
    for (int j = 0; j < 8; j++) begin
      rotated_enable[j] = (3'(j) >= offset) && (5'(j) < end_byte);
    end
  end

  tce_clock_gate u_window_gate (
    .clk(clk),
    .enable(stream_valid | ~reset_n),
    .scan_en(scan_en),
    .gclk(window_clock)
  );

  always_ff @(posedge window_clock) begin
    window <= rotated;
  end

  always_ff @(posedge clk) begin
    if (clear | ~stream_valid) begin
      window_valid <= 1'b0;
      window_enable <= '0;
      window_steps <= '0;
    end else begin
      window_valid <= 1'b1;
      window_enable <= rotated_enable;
      window_steps <= steps;
    end
  end

  // The partial word is kept apart, so the queue slots take whole words and
  // need no byte enables. Up to two words are completed in a cycle.
  logic [63:0] partial;
  logic [63:0] first_word;
  logic [WORDS-1:0] filled_slot;

  for (genvar b = 0; b < 8; b++) begin : g_first_byte
    assign first_word[8*b +: 8] = window_enable[b] ? window[8*b +: 8] : partial[8*b +: 8];
  end

  logic partial_clock;

  tce_clock_gate u_partial_gate (
    .clk(clk),
    .enable(window_valid | ~reset_n),
    .scan_en(scan_en),
    .gclk(partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    case (window_steps)
      2'd0: partial <= first_word;
      2'd1: partial <= window[127:64];
      default: partial <= window[191:128];
    endcase
  end

  logic [63:0] slot_word [WORDS];

  for (genvar k = 0; k < WORDS; k++) begin : g_slot
    localparam int PREVIOUS = (k + WORDS - 1) % WORDS;

    logic take_first;
    logic take_second;
    logic [63:0] stored;
    logic slot_clock;

    assign take_first = (window_steps != 2'd0) & filled_slot[k];
    assign take_second = (window_steps == 2'd2) & filled_slot[PREVIOUS];

    tce_clock_gate u_slot_gate (
      .clk(clk),
      .enable(take_first | take_second | ~reset_n),
      .scan_en(scan_en),
      .gclk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored <= take_second ? window[127:64] : first_word;
    end

    assign slot_word[k] = stored;
  end

  // one word a cycle to the FIFO; a bypass word takes the cycle
  logic [WORDS-1:0] read_slot;
  logic word_ready;
  logic [63:0] read_word;

  always_comb begin
    read_word = '0;
    for (int k = 0; k < WORDS; k++) begin
      read_word = read_word | (slot_word[k] & {64{read_slot[k]}});
    end
  end

  assign word_ready = (filled_slot != read_slot);
  assign stream_word_written = ~clear & ~direct_valid & word_ready;
  assign write_valid = ~clear & (direct_valid | word_ready);
  assign write_kind = direct_valid ? direct_kind : KIND_DATA;
  assign write_data = direct_valid ? direct_data : read_word;

  always_ff @(posedge clk) begin
    if (clear) begin
      filled_slot <= WORDS'(1);
      read_slot <= WORDS'(1);
    end else begin
      filled_slot <= rotate(filled_slot, window_steps);
      if (stream_word_written) begin
        read_slot <= rotate(read_slot, 2'd1);
      end
    end
  end

endmodule
