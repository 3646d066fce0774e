module address_encoder (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        command_valid,
  input  logic [2:0]  command_type,
  input  logic        command_recovery,
  input  logic        address_full,
  input  logic [63:0] command_value,
  input  logic [63:0] held_value,
  output logic [3:0]  address_length,
  output logic [71:0] address_packet
);

  localparam logic [2:0] COMMAND_TARGET = 3'd2;
  localparam logic [2:0] COMMAND_WAYPOINT = 3'd3;

  logic address;
  logic [63:0] previous;
  logic full;
  logic [7:0] differ;

  assign address = command_valid & ((command_type == COMMAND_TARGET) | (command_type == COMMAND_WAYPOINT));

  // bytes that differ from the previous address
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      differ[i] = |(command_value[8*i +: 8] ^ previous[8*i +: 8]);
    end
  end

  logic previous_clock;

  tce_clock_gate u_previous_gate (
    .clk(clk),
    .enable(address | ~reset_n),
    .scan_en(scan_en),
    .gclk(previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    previous <= command_value;
  end

  // after a restart or an overflow the next address goes out whole
  always_ff @(posedge clk) begin
    if (clear | (command_valid & command_recovery)) begin
      full <= 1'b1;
    end else if (address) begin
      full <= 1'b0;
    end
  end

  logic held_address;
  logic held_waypoint;
  logic held_full;
  logic [7:0] held_differ;

  always_ff @(posedge clk) begin
    if (clear) begin
      held_address <= 1'b0;
    end else begin
      held_address <= address;
    end
    held_waypoint <= (command_type == COMMAND_WAYPOINT);
    // While address_full is set, every address goes out whole. The encoder
    // samples it one cycle after the record's admission, before the next
    // record's write can land, so it applies from the record after the write.
    held_full <= full | address_full;
    held_differ <= differ;
  end

  // length from the highest differing byte
  logic [3:0] byte_count;
  logic [71:0] packet;

  always_comb begin
    byte_count = '0;
    for (int i = 0; i < 8; i++) begin
      if (held_differ[i]) begin
        byte_count = 4'(i + 1);
      end
    end
    if (held_full) begin
      byte_count = 4'd8;
    end
  end

  always_comb begin
    packet[7:0] = {held_waypoint ? 4'h3 : 4'h2, byte_count};
    for (int i = 0; i < 8; i++) begin
      packet[8*i+8 +: 8] = held_value[8*i +: 8] & {8{4'(i) < byte_count}};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      address_length <= '0;
    end else begin
      address_length <= held_address ? byte_count + 4'd1 : 4'd0;
    end
    address_packet <= packet;
  end

endmodule
