module top_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [3:0]  address,
  input  logic [7:0]  value,
  output logic        compress_enable,
  output logic [7:0]  source_priority,
  output logic [7:0]  age_limit,
  output logic [7:0]  burst_limit,
  output logic [7:0]  max_match,
  output logic [7:0]  idle_close
);

  logic [7:0] value_at_least_one;

  // a limit written as 0 is stored as 1
  assign value_at_least_one = (value == 8'd0) ? 8'd1 : value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compress_enable <= 1'b1;
      source_priority <= 8'd0;
      age_limit <= 8'd16;
      burst_limit <= 8'd16;
      max_match <= 8'd255;
      idle_close <= 8'd32;
    end else if (write) begin
      case (address)
        4'd0: compress_enable <= value[0];
        4'd1: source_priority <= value;
        4'd2: age_limit <= value_at_least_one;
        4'd3: burst_limit <= value_at_least_one;
        4'd4: max_match <= value_at_least_one;
        4'd5: idle_close <= value_at_least_one;
        default: ;
      endcase
    end
  end

endmodule
