module fifo_clear (
  input logic        write_clk,
  input logic        write_reset_n,
  input logic        write_valid,
  input logic [1:0]  write_kind,
  input logic [63:0] write_data,
  input logic        read_clk,
  input logic        read_reset_n,
  input logic        read_pop
);

  logic write_clear;

  async_fifo u_fifo (
    .write_clk(write_clk),
    .write_reset_n(write_reset_n),
    .scan_en(1'b0),
    .write_valid(write_valid),
    .write_kind(write_kind),
    .write_data(write_data),
    .write_clear(write_clear),
    .freed_words(),
    .pad_due(),
    .read_clk(read_clk),
    .read_reset_n(read_reset_n),
    .read_valid(),
    .read_kind(),
    .read_data(),
    .read_pop(read_pop)
  );

  // both clocks and both resets are free
  always @* begin
    if (!write_reset_n) begin
      assert (write_clear);
    end
  end

  always @* begin
    cover (write_reset_n && !write_clear);
  end

endmodule
