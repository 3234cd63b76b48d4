// Hessian word index to bank and row

module iue_bank_split (
  input  logic [12:0] word_index,
  output logic [3:0]  bank,
  output logic [9:0]  row
);

  logic [10:0] quad;
  logic [21:0] product;
  logic [9:0]  third;
  logic [1:0]  remainder;

  // Divide by 12 as a divide by 3 of the index over four
  // The product with 683 / 2048 gives the exact quotient of every 11-bit value, since 683 / 2048 exceeds 1 / 3 by less than 1 / 6144.
  assign quad = word_index[12:2];
  assign product = quad * 11'd683;
  assign third = product[20:11];
  assign remainder = 2'(quad - 11'(third) * 11'd3);

  assign row = third;
  assign bank = {remainder, word_index[1:0]};

endmodule
