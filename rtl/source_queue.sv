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

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_slot;
  logic             read_slot;
  logic             transfer;
  logic             keep;
  logic [1:0][65:0] entry;

  // arrival and occupancy
  assign transfer = fifo_valid & fifo_pop;
  assign keep = transfer & (fifo_kind != KIND_PAD) & (TAKE_CONFIG | (fifo_kind != KIND_CONFIG));
  assign count_next = count + {1'b0, keep} - {1'b0, grant};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      fifo_pop <= 1'b0;
    end else begin
      count <= count_next;
      write_slot <= write_slot ^ keep;
      read_slot <= read_slot ^ grant;
      fifo_pop <= pop_enable & (count_next != 2'd2);
    end
  end

  // two entries, written in turn so that the grant never reaches an entry enable
  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic        entry_clock;
    logic [65:0] stored;

    tce_clock_gate u_gate (
      .clk     (clk),
      .enable  ((keep & (write_slot == 1'(slot))) | !rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {fifo_kind, fifo_data};
    end

    assign entry[slot] = stored;
  end

  assign head_valid = (count != 2'd0);
  assign head_kind = entry[read_slot][65:64];
  assign head_data = entry[read_slot][63:0];

  // cycles the head has waited
  always_ff @(posedge clk) begin
    if (!rst_n || grant || !head_valid) begin
      head_age <= 8'd0;
    end else if (head_age != 8'hff) begin
      head_age <= head_age + 8'd1;
    end
  end

endmodule
