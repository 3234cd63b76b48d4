// Microprogram ROM loaded from a file, for random programs

module iue_ucode_rom
  import iue_engine_pkg::*;
#(
  parameter int LANES = 8
) (
  input  ucode_address_t address,
  output ucode_word_t    word
);

  ucode_word_t words [2**UCODE_ADDRESS_BITS];
  string folder;

  // Read the words named by the program plusarg
  initial begin
    for (int index = 0; index < 2**UCODE_ADDRESS_BITS; index++) begin
      words[index] = '0;
    end
    if ($value$plusargs("program=%s", folder)) begin
      $readmemh({folder, "/rom.hex"}, words);
    end
  end

  assign word = words[address];

endmodule
