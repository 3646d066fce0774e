module word_hash (
  input  logic [63:0] word,
  output logic [6:0]  index
);

  // nine 7-bit fields folded by xor, bit 63 into bit 0
  assign index = word[6:0] ^ word[13:7] ^ word[20:14] ^ word[27:21] ^ word[34:28]
               ^ word[41:35] ^ word[48:42] ^ word[55:49] ^ word[62:56] ^ {6'd0, word[63]};

endmodule
