module source_config (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        config_write,
  input  logic [3:0]  config_address,
  input  logic [7:0]  config_value,
  output logic        trace_enable,
  output logic        timestamp_enable,
  output logic        address_full,
  output logic [7:0]  flush_idle
);

  localparam logic [3:0] ADDRESS_CONTROL = 4'd0;
  localparam logic [3:0] ADDRESS_FLUSH_IDLE = 4'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      trace_enable <= 1'b1;
      timestamp_enable <= 1'b1;
      address_full <= 1'b0;
      flush_idle <= 8'd8;
    end else if (config_write) begin
      if (config_address == ADDRESS_CONTROL) begin
        trace_enable <= config_value[0];
        timestamp_enable <= config_value[1];
        address_full <= config_value[2];
      end
      if (config_address == ADDRESS_FLUSH_IDLE) begin
        flush_idle <= config_value[7:0];
      end
    end
  end

endmodule
