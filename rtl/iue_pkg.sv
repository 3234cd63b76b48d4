// Engine package

package iue_pkg;

  // Sizes and latencies
  // Set by the first synthesis to come nearest the planned cell count
  // A build for another lane count defines IUE_LANES, as the lane-count bench does.
`ifdef IUE_LANES
  parameter int LANES = `IUE_LANES;
`else
  parameter int LANES = 4;
`endif
  parameter int FMA_LATENCY = 4;
  parameter int RCP_LATENCY = 6;

  // FP32 encoding
  typedef logic [31:0] fp32_t;

  localparam fp32_t FP32_QNAN = 32'h7fc0_0000;
  localparam fp32_t FP32_INF = 32'h7f80_0000;
  localparam logic [7:0] FP32_EXP_MAX = 8'hff;

endpackage
