// FP32 reciprocal and reciprocal square root

module iue_rcp
  import iue_pkg::*;
#(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic                 in_rsqrt,
  input  fp32_t                in_operand,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output fp32_t                out_result
);

  // Outcomes of special operands
  localparam logic [1:0] SPECIAL_NONE = 2'd0;
  localparam logic [1:0] SPECIAL_ZERO = 2'd1;
  localparam logic [1:0] SPECIAL_INF = 2'd2;
  localparam logic [1:0] SPECIAL_NAN = 2'd3;

  // Valid and tag pipeline
  logic [RCP_LATENCY-1:0] valid_pipe;
  logic [TAG_WIDTH-1:0]   tag_pipe [RCP_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      for (int stage = 0; stage < RCP_LATENCY; stage++) begin
        tag_pipe[stage] <= '0;
      end
    end else begin
      valid_pipe <= {valid_pipe[RCP_LATENCY-2:0], in_valid};
      tag_pipe[0] <= in_tag;
      for (int stage = 1; stage < RCP_LATENCY; stage++) begin
        tag_pipe[stage] <= tag_pipe[stage-1];
      end
    end
  end

  assign out_valid = valid_pipe[RCP_LATENCY-1];
  assign out_tag = tag_pipe[RCP_LATENCY-1];

  // Classify the operand, subnormals read as zero
  logic [7:0] exp_in;
  logic       sign_in;
  logic       zero_in;
  logic       nan_in;
  logic [1:0] special;

  assign exp_in = in_operand[30:23];
  assign sign_in = in_operand[31];
  assign zero_in = exp_in == 8'd0;
  assign nan_in = exp_in == FP32_EXP_MAX && in_operand[22:0] != 23'd0;

  always_comb begin
    if (nan_in || (in_rsqrt && sign_in && !zero_in)) begin
      special = SPECIAL_NAN;
    end else if (zero_in) begin
      special = SPECIAL_INF;
    end else if (exp_in == FP32_EXP_MAX) begin
      special = SPECIAL_ZERO;
    end else begin
      special = SPECIAL_NONE;
    end
  end

  // Scale the significand to u in [1/4, 1) with 25 fraction bits. The reciprocal and odd exponents of the square
  // root take u in [1/2, 1), even exponents of the square root take u in [1/4, 1/2).
  logic        quarter;
  logic [24:0] scaled;
  logic [8:0]  exp_rcp;
  logic [8:0]  exp_rsqrt;

  assign quarter = in_rsqrt & exp_in[0];
  assign scaled = quarter ? {2'b01, in_operand[22:0]} : {1'b1, in_operand[22:0], 1'b0};
  assign exp_rcp = 9'd253 - {1'b0, exp_in};
  assign exp_rsqrt = 9'd190 - 9'(({1'b0, exp_in} + 9'd1) >> 1);

  // Look up base and slope
  logic [17:0] table_base;
  logic [9:0]  table_slope;

  iue_rcp_table u_table (
    .address (scaled[24:16]),
    .base    (table_base),
    .slope   (table_slope)
  );

  // Lookup stage registers
  logic [17:0] lookup_base;
  logic [9:0]  lookup_slope;
  logic [24:0] lookup_scaled;
  logic        lookup_rsqrt;
  logic        lookup_sign;
  logic [8:0]  lookup_exp;
  logic [1:0]  lookup_special;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      lookup_base <= table_base;
      lookup_slope <= table_slope;
      lookup_scaled <= scaled;
      lookup_rsqrt <= in_rsqrt;
      lookup_sign <= sign_in;
      lookup_exp <= in_rsqrt ? exp_rsqrt : exp_rcp;
      lookup_special <= special;
    end
  end

  // Interpolate r, Q1.17
  logic [21:0] slope_product;
  logic [17:0] interpolated;

  assign slope_product = lookup_slope * lookup_scaled[15:4] + 22'd2048;
  assign interpolated = lookup_base - 18'(slope_product[21:12]);

  // Interpolation stage registers
  logic [17:0] interp_r;
  logic [24:0] interp_scaled;
  logic        interp_rsqrt;
  logic        interp_sign;
  logic [8:0]  interp_exp;
  logic [1:0]  interp_special;

  always_ff @(posedge clk) begin
    if (valid_pipe[0]) begin
      interp_r <= interpolated;
      interp_scaled <= lookup_scaled;
      interp_rsqrt <= lookup_rsqrt;
      interp_sign <= lookup_sign;
      interp_exp <= lookup_exp;
      interp_special <= lookup_special;
    end
  end

  // Square r, Q2.34
  logic [35:0] square_s;
  logic [17:0] square_r;
  logic [24:0] square_scaled;
  logic        square_rsqrt;
  logic        square_sign;
  logic [8:0]  square_exp;
  logic [1:0]  square_special;

  always_ff @(posedge clk) begin
    if (valid_pipe[1]) begin
      square_s <= interp_r * interp_r;
      square_r <= interp_r;
      square_scaled <= interp_scaled;
      square_rsqrt <= interp_rsqrt;
      square_sign <= interp_sign;
      square_exp <= interp_exp;
      square_special <= interp_special;
    end
  end

  // Form the Newton correction 1 - u r^2 in units of 2^-32. It stays below 2^17 in magnitude, so the low bits of
  // the negated estimate hold it exactly.
  logic [56:0] estimate;
  logic [17:0] correction;
  logic [35:0] seed;

  assign estimate = square_scaled * square_s[35:4];
  assign correction = -estimate[40:23];

  // Pick the seed, s = r^2 for the reciprocal and r for the square root, both with 34 fraction bits
  assign seed = square_rsqrt ? {1'b0, square_r, 17'd0} : square_s;

  // Correction stage registers
  logic [17:0] correct_d;
  logic [35:0] correct_seed;
  logic        correct_rsqrt;
  logic        correct_sign;
  logic [8:0]  correct_exp;
  logic [1:0]  correct_special;

  always_ff @(posedge clk) begin
    if (valid_pipe[2]) begin
      correct_d <= correction;
      correct_seed <= seed;
      correct_rsqrt <= square_rsqrt;
      correct_sign <= square_sign;
      correct_exp <= square_exp;
      correct_special <= square_special;
    end
  end

  // Multiply the correction by the seed cut to 26 fraction bits, 2^-58 units
  logic signed [46:0] term;

  assign term = $signed({1'b0, correct_seed[35:8]}) * $signed(correct_d);

  // Newton stage registers, the term in 2^-40 units
  logic signed [27:0] newton_term;
  logic [35:0]        newton_seed;
  logic               newton_rsqrt;
  logic               newton_sign;
  logic [8:0]         newton_exp;
  logic [1:0]         newton_special;

  always_ff @(posedge clk) begin
    if (valid_pipe[3]) begin
      newton_term <= term[45:18];
      newton_seed <= correct_seed;
      newton_rsqrt <= correct_rsqrt;
      newton_sign <= correct_sign;
      newton_exp <= correct_exp;
      newton_special <= correct_special;
    end
  end

  // Add the term to the seed, y in [1, 4) with 40 fraction bits. The square root halves its term.
  logic signed [27:0] term_scaled;
  logic [41:0]        refined;

  assign term_scaled = newton_rsqrt ? newton_term >>> 1 : newton_term;
  assign refined = {newton_seed, 6'd0} + 42'(term_scaled);

  // Round to nearest even and flush results below 2^-126
  logic [23:0] mantissa;
  logic        round_bit;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [22:0] fraction;
  logic [8:0]  exp_out;
  fp32_t       result;

  always_comb begin
    if (refined[41]) begin
      mantissa = refined[41:18];
      round_bit = refined[17];
      sticky = |refined[16:0];
    end else begin
      mantissa = refined[40:17];
      round_bit = refined[16];
      sticky = |refined[15:0];
    end
  end

  assign round_up = round_bit & (sticky | mantissa[0]);
  assign rounded = {1'b0, mantissa} + 25'(round_up);
  assign fraction = rounded[22:0];
  assign exp_out = newton_exp + 9'(refined[41]) + 9'(rounded[24]);

  // Zero operands give infinity, infinite operands and flushed results give zero
  always_comb begin
    if (newton_special == SPECIAL_NAN) begin
      result = FP32_QNAN;
    end else if (newton_special == SPECIAL_INF) begin
      result = {newton_sign, FP32_INF[30:0]};
    end else if (newton_special == SPECIAL_ZERO || exp_out[8] || exp_out == 9'd0) begin
      result = {newton_sign, 31'd0};
    end else begin
      result = {newton_sign, exp_out[7:0], fraction};
    end
  end

  always_ff @(posedge clk) begin
    if (valid_pipe[4]) begin
      out_result <= result;
    end
  end

endmodule
