module history_banks (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       bank_enable,
  input  logic [7:0]       bank_write,
  input  logic [7:0][7:0]  bank_address,
  input  logic             access_valid,
  input  logic [1:0]       access_kind,
  input  logic [1:0]       access_source,
  input  logic [63:0]      access_word,
  input  logic [1:0]       access_role,
  input  logic [2:0]       access_id,
  input  logic             access_last,
  input  logic [3:0]       access_use,
  input  logic [3:0][10:0] access_distance,
  input  logic [3:0][2:0]  access_bank,
  output logic             compare_valid,
  output logic [1:0]       compare_kind,
  output logic [1:0]       compare_source,
  output logic [63:0]      compare_word,
  output logic [1:0]       compare_role,
  output logic [2:0]       compare_id,
  output logic             compare_last,
  output logic [3:0]       compare_use,
  output logic [3:0][10:0] compare_distance,
  output logic [3:0][63:0] lane_data
);

  logic [7:0]        bank_clock;
  logic [7:0]        bank_read;
  logic [7:0]        hold_clock;
  logic [7:0][63:0]  ram_data;
  logic [7:0][63:0]  bank_data;
  logic [3:0][7:0]   bank_select;
  logic [3:0][63:0]  crossbar;
  logic              fetch_valid;
  logic [1:0]        fetch_kind;
  logic [1:0]        fetch_source;
  logic [63:0]       fetch_word;
  logic [1:0]        fetch_role;
  logic [2:0]        fetch_id;
  logic              fetch_last;
  logic [3:0]        fetch_use;
  logic [3:0][10:0]  fetch_distance;
  logic [3:0][2:0]   fetch_bank;
  logic              route_valid;
  logic [1:0]        route_kind;
  logic [1:0]        route_source;
  logic [63:0]       route_word;
  logic [1:0]        route_role;
  logic [2:0]        route_id;
  logic              route_last;
  logic [3:0]        route_use;
  logic [3:0][10:0]  route_distance;

  // cycle 5, one write and up to four lane reads on distinct banks
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    tce_clock_gate u_ram_gate (
      .clk     (clk),
      .enable  (bank_enable[bank] | !rst_n),
      .scan_en (scan_en),
      .gclk    (bank_clock[bank])
    );

    tce_history_ram u_ram (
      .clk        (bank_clock[bank]),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (access_word),
      .read_data  (ram_data[bank])
    );

    // read data registered beside the bank
    tce_clock_gate u_hold_gate (
      .clk     (clk),
      .enable  (bank_read[bank] | !rst_n),
      .scan_en (scan_en),
      .gclk    (hold_clock[bank])
    );

    logic [63:0] held;

    always_ff @(posedge hold_clock[bank]) begin
      held <= ram_data[bank];
    end

    assign bank_data[bank] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= 8'd0;
      fetch_valid <= 1'b0;
      route_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      bank_read <= bank_enable & ~bank_write;
      fetch_valid <= access_valid;
      route_valid <= fetch_valid;
      compare_valid <= route_valid;
    end
  end

  // word follows its reads
  always_ff @(posedge clk) begin
    fetch_kind <= access_kind;
    fetch_source <= access_source;
    fetch_word <= access_word;
    fetch_role <= access_role;
    fetch_id <= access_id;
    fetch_last <= access_last;
    fetch_use <= access_use;
    fetch_distance <= access_distance;
    fetch_bank <= access_bank;

    route_kind <= fetch_kind;
    route_source <= fetch_source;
    route_word <= fetch_word;
    route_role <= fetch_role;
    route_id <= fetch_id;
    route_last <= fetch_last;
    route_use <= fetch_use;
    route_distance <= fetch_distance;
    for (int lane = 0; lane < 4; lane++) begin
      bank_select[lane] <= {8{fetch_use[lane]}} & (8'd1 << fetch_bank[lane]);
    end

    compare_kind <= route_kind;
    compare_source <= route_source;
    compare_word <= route_word;
    compare_role <= route_role;
    compare_id <= route_id;
    compare_last <= route_last;
    compare_use <= route_use;
    compare_distance <= route_distance;
  end

  // cycle 7, crossbar to the four lanes
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      crossbar[lane] = 64'd0;
      for (int bank = 0; bank < 8; bank++) begin
        crossbar[lane] = crossbar[lane] | ({64{bank_select[lane][bank]}} & bank_data[bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= crossbar;
  end

endmodule
