module source_queue #(
  parameter bit TAKE_CONFIG = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pop_enable,
  input  logic        fifo_valid,
  input  logic [1:0]  fifo_kind,
  input  logic [63:0] fifo_data,
  output logic        fifo_pop,
  output logic        head_valid,
  output logic [1:0]  head_kind,
  output logic [63:0] head_data,
  output logic [7:0]  head_age,
  input  logic        grant
);

  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_PAD = 2'd2;

  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        transfer;
  logic        keep;
  logic        head_load;
  logic        tail_load;
  logic        head_clock;
  logic        tail_clock;
  logic [65:0] head_entry;
  logic [65:0] tail_entry;
  logic [65:0] head_in;

  // arrival and occupancy
  assign transfer = fifo_valid & fifo_pop;
  assign keep = transfer & (fifo_kind != KIND_PAD) & (TAKE_CONFIG | (fifo_kind != KIND_CONFIG));
  assign count_next = count + {1'b0, keep} - {1'b0, grant};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      fifo_pop <= 1'b0;
    end else begin
      count <= count_next;
      fifo_pop <= pop_enable & (count_next != 2'd2);
    end
  end

  // shift-style entries, head always in entry 0
  assign head_load = (keep & ((count == 2'd0) | ((count == 2'd1) & grant))) | ((count == 2'd2) & grant);
  assign tail_load = keep & (count == 2'd1) & !grant;
  assign head_in = (count == 2'd2) ? tail_entry : {fifo_kind, fifo_data};

  tce_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load | !rst_n),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  tce_clock_gate u_tail_gate (
    .clk     (clk),
    .enable  (tail_load | !rst_n),
    .scan_en (scan_en),
    .gclk    (tail_clock)
  );

  always_ff @(posedge head_clock) begin
    head_entry <= head_in;
  end

  always_ff @(posedge tail_clock) begin
    tail_entry <= {fifo_kind, fifo_data};
  end

  assign head_valid = (count != 2'd0);
  assign head_kind = head_entry[65:64];
  assign head_data = head_entry[63:0];

  // cycles the head has waited
  always_ff @(posedge clk) begin
    if (!rst_n || head_load) begin
      head_age <= 8'd0;
    end else if (head_valid && head_age != 8'hff) begin
      head_age <= head_age + 8'd1;
    end
  end

endmodule
