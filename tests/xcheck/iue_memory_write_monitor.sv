// Memory write monitor for the reset checks

module iue_memory_write_monitor (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  // Flag any write while the bench holds the design quiet
  always @(posedge clk)
    if (iue_tb.memory_quiet && ce_in === 1'b1 && we_in !== 1'b0)
      $error("memory write in %m while no input and no START was given");

endmodule

bind fakeram_256x128 iue_memory_write_monitor u_write_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram_256x64 iue_memory_write_monitor u_write_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_128x64 iue_memory_write_monitor u_write_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_256x32 iue_memory_write_monitor u_write_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
