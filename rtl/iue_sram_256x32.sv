// SRAM wrapper, 256 x 32

module iue_sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] write_data_q;
  logic        read_q;
  logic [31:0] macro_data;

  // Register the request beside the macro
  // These registers have no reset. Callers hold enable low through reset, so the macro sees no access after the first edge.
  always_ff @(posedge clk) begin
    enable_q <= enable;
    write_q  <= write;
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      address_q    <= address;
      write_data_q <= write_data;
    end
  end

  fakeram7_256x32 u_macro (
    .rd_out  (macro_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (enable_q)
  );

  // Capture read data at the macro output
  // A request sampled at edge n is read by the macro at edge n+1 and shows on read_data after edge n+2.
  // The word then stays until the next read lands, because the macro output is unknown after a cycle without a read.
  always_ff @(posedge clk) begin
    read_q <= enable_q & ~write_q;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      read_data <= macro_data;
    end
  end

endmodule
