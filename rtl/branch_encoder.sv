module branch_encoder (
  input  logic        clk,
  input  logic        clear,
  input  logic        command_valid,
  input  logic [2:0]  command_type,
  input  logic        command_flush_atoms,
  input  logic [23:0] command_value,
  output logic [2:0]  atom_length,
  output logic [47:0] atom_packet
);

  localparam logic [2:0] COMMAND_ATOMS = 3'd1;

  logic [4:0] open_count;
  logic [15:0] open_bits;

  // new atoms, bits past the count forced to 0
  logic [3:0] count_less_one;
  logic [4:0] new_count;
  logic [15:0] new_bits;
  logic [5:0] total;
  logic [15:0] merged_bits;

  assign count_less_one = command_value[3:0];
  assign new_count = {1'b0, count_less_one} + 5'd1;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      new_bits[i] = command_value[8+i] & (4'(i) <= count_less_one);
    end
  end

  assign total = {1'b0, open_count} + {1'b0, new_count};
  assign merged_bits = open_bits | (new_bits << open_count);

  // emit, accumulate or start again
  logic atoms;
  logic flush;
  logic overflows;
  logic completes;
  logic starts_full;
  logic emit;
  logic [4:0] emit_count;
  logic [15:0] emit_bits;

  assign atoms = command_valid & (command_type == COMMAND_ATOMS);
  assign flush = command_valid & command_flush_atoms;
  assign overflows = atoms & (total > 6'd16);
  assign completes = atoms & (total == 6'd16);
  assign starts_full = overflows & (new_count == 5'd16);
  assign emit = overflows | completes | (flush & (open_count != '0));
  assign emit_count = completes ? 5'd16 : open_count;
  assign emit_bits = completes ? merged_bits : open_bits;

  always_ff @(posedge clk) begin
    if (clear) begin
      open_count <= '0;
      open_bits <= '0;
    end else if (overflows & ~starts_full) begin
      open_count <= new_count;
      open_bits <= new_bits;
    end else if (completes | starts_full | flush) begin
      open_count <= '0;
      open_bits <= '0;
    end else if (atoms) begin
      open_count <= total[4:0];
      open_bits <= merged_bits;
    end
  end

  // packet: header 0x1N, then one or two bytes of atom bits
  logic [1:0] first_length;
  logic [23:0] first_packet;
  logic [47:0] full_packet;
  logic [2:0] emit_length;
  logic [47:0] emit_packet;
  logic [2:0] held_length;
  logic [47:0] held_packet;

  assign first_length = ~emit ? 2'd0 : (emit_count > 5'd8) ? 2'd3 : 2'd2;
  assign first_packet = emit ? {emit_bits, 4'h1, 4'(emit_count - 5'd1)} : '0;

  // a record of 16 atoms that does not fit the open packet follows it as a full packet
  assign full_packet = (first_length == 2'd3) ? {new_bits, 8'h1f, 24'd0} : {8'd0, new_bits, 8'h1f, 16'd0};
  assign emit_length = {1'b0, first_length} + (starts_full ? 3'd3 : 3'd0);
  assign emit_packet = {24'd0, first_packet} | (starts_full ? full_packet : '0);

  // second stage lines the packet up with the timestamp coder
  always_ff @(posedge clk) begin
    if (clear) begin
      held_length <= '0;
      atom_length <= '0;
    end else begin
      held_length <= emit_length;
      atom_length <= held_length;
    end
    held_packet <= emit_packet;
    atom_packet <= held_packet;
  end

endmodule
