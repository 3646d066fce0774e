module output_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [93:0]  beat,
  input  logic         take_credit,
  input  logic         returned_credit,
  input  logic         idle_token,
  output logic         admit,
  output logic [127:0] axis_tdata,
  output logic         axis_tvalid,
  input  logic         axis_tready
);

  // eleven entries behind the output register; one beat of the twelve is held for a close on idle
  localparam int ENTRIES = 11;
  localparam logic signed [4:0] CREDITS = 5'sd11;

  logic [ENTRIES-1:0]        entry_clock;
  logic [ENTRIES-1:0][93:0]  entry;
  logic [3:0]                write_pointer;
  logic [3:0]                read_pointer;
  logic [3:0]                count;
  logic                      output_load;
  logic                      from_store;
  logic                      bypass;
  logic                      store;
  logic                      popped;
  logic [93:0]               output_beat;
  logic signed [4:0]         credit;

  // entries, written whether or not the beat bypasses them
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_entry
    tce_clock_gate u_gate (
      .clk     (clk),
      .enable  ((beat_valid & (write_pointer == 4'(slot))) | !rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clock[slot])
    );

    logic [93:0] stored;

    always_ff @(posedge entry_clock[slot]) begin
      stored <= beat;
    end

    assign entry[slot] = stored;
  end

  assign output_load = !axis_tvalid | axis_tready;
  assign popped = axis_tvalid & axis_tready;
  assign from_store = output_load & (count != 4'd0);
  assign bypass = output_load & (count == 4'd0) & beat_valid;
  assign store = beat_valid & !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 4'd0;
      axis_tvalid <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == 4'(ENTRIES - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (from_store) begin
        read_pointer <= (read_pointer == 4'(ENTRIES - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      count <= count + {3'd0, store} - {3'd0, from_store};
      if (output_load) begin
        axis_tvalid <= (count != 4'd0) | beat_valid;
      end
    end
  end

  // AXI4-Stream register
  always_ff @(posedge clk) begin
    if (from_store) begin
      output_beat <= entry[read_pointer];
    end else if (bypass) begin
      output_beat <= beat;
    end
  end

  assign axis_tdata = {output_beat[93:30], 34'd0, output_beat[29:0]};

  // admission credit, counting the word granted in the cycle before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDITS;
    end else begin
      credit <= credit - 5'(take_credit) + 5'(returned_credit) + 5'(popped) - 5'(idle_token);
    end
  end

  assign admit = take_credit ? (credit > 5'sd1) : (credit > 5'sd0);

endmodule
