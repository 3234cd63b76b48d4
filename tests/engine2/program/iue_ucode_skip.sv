// Loop skip table loaded from a file, for random programs

module iue_ucode_skip
  import iue_engine_pkg::*;
#(
  parameter int LANES = 8
) (
  input  ucode_address_t address,
  output ucode_address_t skip_address
);

  ucode_address_t targets [2**UCODE_ADDRESS_BITS];
  string folder;

  // Read the targets named by the program plusarg
  initial begin
    for (int index = 0; index < 2**UCODE_ADDRESS_BITS; index++) begin
      targets[index] = '0;
    end
    if ($value$plusargs("program=%s", folder)) begin
      $readmemh({folder, "/skip.hex"}, targets);
    end
  end

  assign skip_address = targets[address];

endmodule
