module token_packer (
  input  logic        match_valid,
  input  logic [1:0]  match_source,
  input  logic [10:0] match_distance,
  input  logic [7:0]  match_length,
  input  logic [1:0]  second_kind,
  input  logic [1:0]  literal_source,
  input  logic [63:0] literal_word,
  output logic        beat_valid,
  output logic [93:0] beat
);

  localparam logic [1:0] SECOND_LITERAL = 2'd1;
  localparam logic [1:0] SECOND_RESTART = 2'd2;

  logic        is_literal;
  logic        is_restart;
  logic [29:0] fields;

  assign is_literal = (second_kind == SECOND_LITERAL);
  assign is_restart = (second_kind == SECOND_RESTART);

  // fields of an absent token are zero
  assign fields[0] = match_valid;
  assign fields[2:1] = match_source & {2{match_valid}};
  assign fields[13:3] = match_distance & {11{match_valid}};
  assign fields[21:14] = match_length & {8{match_valid}};
  assign fields[23:22] = second_kind;
  assign fields[25:24] = literal_source & {2{is_literal}};
  assign fields[29:26] = literal_word[3:0] & {4{is_restart}};

  assign beat_valid = match_valid | is_literal | is_restart;
  assign beat = {literal_word & {64{is_literal}}, fields};

endmodule
