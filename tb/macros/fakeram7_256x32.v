// Model of fakeram7_256x32

module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] mem [0:255];

  integer i;

  // Access on the rising edge
  // A write replaces the whole word, and rd_out shows the old word because the kit model reads before it writes.
  // Without an access rd_out goes unknown, as in the kit model. An unknown enable, write or address spoils the array.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {32{1'bx}};
      if (ce_in !== 1'b0) begin
        for (i = 0; i < 256; i = i + 1) begin
          mem[i] <= {32{1'bx}};
        end
      end
    end
  end

endmodule
