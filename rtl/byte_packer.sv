module byte_packer (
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

  // byte position of the next stream byte in the 32-byte queue
  logic [4:0] position;
  logic [2:0] offset;
  logic [2:0] fill_count;
  logic [4:0] count;

  assign offset = position[2:0];
  assign fill_count = 3'd0 - offset;
  assign count = stream_fill ? {2'b00, fill_count} : stream_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      position <= '0;
      pack_refund <= '0;
    end else begin
      position <= position + count;
      pack_refund <= stream_fill ? 3'd7 - fill_count : 3'd0;
    end
  end

  // flush timer: a partial word that gets no byte for flush_idle cycles is padded
  logic [7:0] idle_cycles;
  logic [7:0] idle_limit;

  assign idle_limit = (flush_idle == '0) ? 8'd1 : flush_idle;
  assign flush_due = (offset != '0) & (idle_cycles >= idle_limit);
  assign flush_done = stream_fill;

  always_ff @(posedge clk) begin
    if (clear | (count != '0) | stream_fill) begin
      idle_cycles <= '0;
    end else if ((offset != '0) & (idle_cycles != 8'hff)) begin
      idle_cycles <= idle_cycles + 1'b1;
    end
  end

  // rotate into a three-word window at the byte offset
  logic [191:0] window;
  logic [23:0] window_enable;
  logic [1:0] window_slot;
  logic [4:0] window_count;
  logic [191:0] rotated;
  logic [23:0] rotated_enable;
  logic window_clock;

  always_comb begin
    rotated = '0;
    rotated_enable = '0;
    for (int j = 0; j < 24; j++) begin
      for (int k = 0; k < 8; k++) begin
        if ((3'(k) == offset) && (j >= k) && (j < k + 16)) begin
          rotated[8*j +: 8] = stream_bytes[8*(j-k) +: 8];
          rotated_enable[j] = (5'(j - k) < count);
        end
      end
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
    window_slot <= position[4:3];
  end

  always_ff @(posedge clk) begin
    if (clear | ~stream_valid) begin
      window_enable <= '0;
      window_count <= '0;
    end else begin
      window_enable <= rotated_enable;
      window_count <= count;
    end
  end

  // queue of four word slots
  logic [63:0] slot_word [4];
  logic [5:0] queue_fill;
  logic [2:0] read_word;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic [1:0] index;
    logic [7:0] byte_enable;
    logic [63:0] incoming;
    logic [63:0] stored;
    logic slot_clock;

    assign index = 2'(k) - window_slot;

    always_comb begin
      byte_enable = '0;
      incoming = '0;
      case (index)
        2'd0: begin
          byte_enable = window_enable[7:0];
          incoming = window[63:0];
        end
        2'd1: begin
          byte_enable = window_enable[15:8];
          incoming = window[127:64];
        end
        2'd2: begin
          byte_enable = window_enable[23:16];
          incoming = window[191:128];
        end
        default: begin
          byte_enable = '0;
          incoming = '0;
        end
      endcase
    end

    tce_clock_gate u_slot_gate (
      .clk(clk),
      .enable((|byte_enable) | ~reset_n),
      .scan_en(scan_en),
      .gclk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      for (int b = 0; b < 8; b++) begin
        if (byte_enable[b]) begin
          stored[8*b +: 8] <= incoming[8*b +: 8];
        end
      end
    end

    assign slot_word[k] = stored;
  end

  // one word a cycle to the FIFO; a bypass word takes the cycle
  logic word_ready;

  assign word_ready = (queue_fill[5:3] != read_word);
  assign stream_word_written = ~clear & ~direct_valid & word_ready;
  assign write_valid = ~clear & (direct_valid | word_ready);
  assign write_kind = direct_valid ? direct_kind : KIND_DATA;
  assign write_data = direct_valid ? direct_data : slot_word[read_word[1:0]];

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_fill <= '0;
      read_word <= '0;
    end else begin
      queue_fill <= queue_fill + 6'(window_count);
      if (stream_word_written) begin
        read_word <= read_word + 1'b1;
      end
    end
  end

endmodule
