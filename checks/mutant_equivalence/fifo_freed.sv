module fifo_freed (
  input logic        write_clk,
  input logic        write_reset_n,
  input logic        write_valid,
  input logic        read_clk,
  input logic        read_reset_n,
  input logic        read_pop
);

  localparam int DEPTH = 24;

  logic write_clear;
  logic [5:0] freed_words;

  async_fifo u_fifo (
    .write_clk(write_clk),
    .write_reset_n(write_reset_n),
    .scan_en(1'b0),
    .write_valid(write_valid),
    .write_kind(2'd0),
    .write_data(64'd0),
    .write_clear(write_clear),
    .freed_words(freed_words),
    .pad_due(),
    .read_clk(read_clk),
    .read_reset_n(read_reset_n),
    .read_valid(),
    .read_kind(),
    .read_data(),
    .read_pop(read_pop)
  );

  // words written since the last clear and not yet reported freed
  reg [5:0] outstanding;
  reg started = 1'b0;

  always @(posedge write_clk) begin
    if (write_clear) begin
      outstanding <= '0;
      started <= 1'b1;
    end else begin
      outstanding <= outstanding + 6'(write_valid) - freed_words;
    end
  end

  // Both sides are reset at power-up, and each reset is free afterwards. The
  // writer keeps to the capacity, as the decoder's word credit does.
  reg powered = 1'b0;

  always @($global_clock) begin
    powered <= 1'b1;
  end

  always @* begin
    if (!powered) begin
      assume (!write_reset_n && !read_reset_n);
    end
    if (started) begin
      assume (outstanding <= 6'(DEPTH));
    end
  end

  always @* begin
    if (started) begin
      assert (freed_words <= outstanding);
    end
  end

  always @* begin
    cover (started && !write_clear && freed_words != '0);
  end

endmodule
