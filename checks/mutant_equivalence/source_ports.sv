module source_ports (
  input logic         rst_src_n,
  input logic         trace_valid,
  input logic [127:0] trace_data,
  input logic         write_clear,
  input logic [5:0]   freed_words,
  input logic         pad_due
);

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

  logic stream_valid;
  logic stream_fill;
  logic [4:0] stream_count;

  tce_source u_source (
    .clk_src(clk), .rst_src_n(rst_src_n), .clk_scan(1'b0), .test_mode(1'b0), .scan_en(1'b0),
    .clk_core(1'b0), .rst_core_n(1'b1), .trace_valid(trace_valid), .trace_data(trace_data), .fifo_pop(1'b0),
    .scan_in_src(4'd0), .scan_in_core(1'b0),
    .\u_async_fifo.write_clear (write_clear),
    .\u_async_fifo.freed_words (freed_words),
    .\u_async_fifo.pad_due (pad_due),
    .\u_async_fifo.write_reset_n (reset_n),
    .stream_valid(stream_valid),
    .stream_fill(stream_fill),
    .stream_count(stream_count)
  );

  // the synchronized reset holds for the first two edges, and the formatter's
  // count and fill are zero whenever its stream is idle
  always @* begin
    if (edges < 2'd2) begin
      assert (!reset_n);
    end
    if (edges != 2'd0 && !stream_valid) begin
      assert (stream_count == 5'd0 && !stream_fill);
    end
  end

  always @* begin
    cover (edges == 2'd3 && !clk && stream_valid && stream_count != 5'd0);
  end

endmodule
