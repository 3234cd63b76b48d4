// FP32 fused multiply-add

module iue_fma
  import iue_pkg::*;
#(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  fp32_t                in_a,
  input  fp32_t                in_b,
  input  fp32_t                in_c,
  input  logic                 in_neg_product,
  input  logic                 in_neg_addend,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output fp32_t                out_result
);

  // Window layout: bit 0 collects the sticky bits of the addend, the product sits in bits 48:1, and an addend
  // at shift 0 sits in bits 74:51. Bit 75 takes the carry of an addition.
  localparam int WINDOW = 76;
  localparam int ALIGN_MAX = 75;
  localparam int LATE_SHIFT_BITS = 3;

  // Count leading zeros of a 128-bit word by a binary tree
  function automatic logic [7:0] count_leading_zeros(input logic [127:0] value);
    logic [127:0] valid;
    logic [127:0][6:0] count;
    valid = value;
    count = '0;
    for (int level = 0; level < 7; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        count[node] = valid[2*node+1] ? count[2*node+1] : (count[2*node] | 7'(1 << level));
        valid[node] = valid[2*node+1] | valid[2*node];
      end
    end
    return {~valid[0], count[0]};
  endfunction

  // Valid and tag pipeline
  logic                 mul_valid;
  logic                 add_valid;
  logic                 norm_valid;
  logic [TAG_WIDTH-1:0] mul_tag;
  logic [TAG_WIDTH-1:0] add_tag;
  logic [TAG_WIDTH-1:0] norm_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
      add_valid <= 1'b0;
      norm_valid <= 1'b0;
      out_valid <= 1'b0;
      mul_tag <= '0;
      add_tag <= '0;
      norm_tag <= '0;
      out_tag <= '0;
    end else begin
      mul_valid <= in_valid;
      add_valid <= mul_valid;
      norm_valid <= add_valid;
      out_valid <= norm_valid;
      mul_tag <= in_tag;
      add_tag <= mul_tag;
      norm_tag <= add_tag;
      out_tag <= norm_tag;
    end
  end

  // Unpack operands, subnormals read as zero
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic [7:0]  c_exp;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic        any_nan;
  logic [23:0] a_mant;
  logic [23:0] b_mant;
  logic [23:0] c_mant;

  assign a_exp = in_a[30:23];
  assign b_exp = in_b[30:23];
  assign c_exp = in_c[30:23];
  assign a_zero = a_exp == 8'd0;
  assign b_zero = b_exp == 8'd0;
  assign c_zero = c_exp == 8'd0;
  assign a_inf = a_exp == FP32_EXP_MAX && in_a[22:0] == 23'd0;
  assign b_inf = b_exp == FP32_EXP_MAX && in_b[22:0] == 23'd0;
  assign c_inf = c_exp == FP32_EXP_MAX && in_c[22:0] == 23'd0;
  assign any_nan = (a_exp == FP32_EXP_MAX && in_a[22:0] != 23'd0)
                 | (b_exp == FP32_EXP_MAX && in_b[22:0] != 23'd0)
                 | (c_exp == FP32_EXP_MAX && in_c[22:0] != 23'd0);

  // A zero product never reaches the datapath result, so only the addend needs its zero forced
  assign a_mant = {1'b1, in_a[22:0]};
  assign b_mant = {1'b1, in_b[22:0]};
  assign c_mant = {~c_zero, in_c[22:0] & {23{~c_zero}}};

  // Signs
  logic product_sign;
  logic addend_sign;

  assign product_sign = in_a[31] ^ in_b[31] ^ in_neg_product;
  assign addend_sign = in_c[31] ^ in_neg_addend;

  // Resolve NaN, infinity and zero operands
  logic  product_inf;
  logic  product_zero;
  logic  invalid;
  logic  special;
  fp32_t special_result;

  assign product_inf = a_inf | b_inf;
  assign product_zero = a_zero | b_zero;
  assign invalid = any_nan | (product_inf & product_zero) | (product_inf & c_inf & (product_sign ^ addend_sign));
  assign special = any_nan | product_inf | c_inf | product_zero;

  always_comb begin
    if (invalid) begin
      special_result = FP32_QNAN;
    end else if (product_inf) begin
      special_result = {product_sign, FP32_INF[30:0]};
    end else if (c_inf) begin
      special_result = {addend_sign, FP32_INF[30:0]};
    end else if (c_zero) begin
      special_result = {product_sign & addend_sign, 31'd0};
    end else begin
      special_result = {addend_sign, in_c[30:0]};
    end
  end

  // Align the addend to the product. When the addend is larger than the window allows, it stays at shift 0 and
  // the window exponent is taken from the addend. The product then lies below a quarter of the addend's last
  // place, where it can only act as a sticky bit, and rounds as its exact value would.
  logic [9:0]  shift_full;
  logic        addend_larger;
  logic [6:0]  shift_amount;
  logic [98:0] addend_shifted;
  logic [74:0] addend_window;
  logic [8:0]  window_exp;

  assign shift_full = {2'b0, a_exp} + {2'b0, b_exp} - {2'b0, c_exp} - 10'd100;
  assign addend_larger = shift_full[9] & ~c_zero;

  always_comb begin
    if (shift_full[9]) begin
      shift_amount = 7'd0;
    end else if (shift_full[8:0] > 9'(ALIGN_MAX)) begin
      shift_amount = 7'(ALIGN_MAX);
    end else begin
      shift_amount = shift_full[6:0];
    end
  end

  assign addend_shifted = {c_mant, 75'd0} >> shift_amount;
  assign addend_window = {addend_shifted[98:25], addend_shifted[24] | (|addend_shifted[23:0])};
  assign window_exp = addend_larger ? {1'b0, c_exp} + 9'd100 : {1'b0, a_exp} + {1'b0, b_exp};

  // Multiply stage registers
  logic [47:0] mul_product;
  logic [74:0] mul_addend;
  logic        mul_subtract;
  logic        mul_sign;
  logic [8:0]  mul_exp;
  logic        mul_special;
  fp32_t       mul_special_result;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      mul_product <= a_mant * b_mant;
      mul_addend <= addend_window;
      mul_subtract <= product_sign ^ addend_sign;
      mul_sign <= product_sign;
      mul_exp <= window_exp;
      mul_special <= special;
      mul_special_result <= special_result;
    end
  end

  // Add or subtract in one compound adder. A negative difference is complemented from the sum without carry-in,
  // which saves a second carry chain.
  logic [WINDOW-1:0] product_window;
  logic [WINDOW-1:0] addend_operand;
  logic [WINDOW-1:0] sum_plain;
  logic [WINDOW-1:0] sum_plus_one;
  logic              negative;
  logic [WINDOW-1:0] magnitude;

  assign product_window = {27'd0, mul_product, 1'b0};
  assign addend_operand = {1'b0, mul_addend} ^ {WINDOW{mul_subtract}};
  assign sum_plain = product_window + addend_operand;
  assign sum_plus_one = product_window + addend_operand + WINDOW'(1);
  assign negative = mul_subtract & sum_plus_one[WINDOW-1];

  always_comb begin
    if (!mul_subtract) begin
      magnitude = sum_plain;
    end else if (negative) begin
      magnitude = ~sum_plain;
    end else begin
      magnitude = sum_plus_one;
    end
  end

  // Add stage registers
  logic [WINDOW-1:0] add_magnitude;
  logic              add_sign;
  logic [8:0]        add_exp;
  logic              add_special;
  fp32_t             add_special_result;

  always_ff @(posedge clk) begin
    if (mul_valid) begin
      add_magnitude <= magnitude;
      add_sign <= mul_sign ^ negative;
      add_exp <= mul_exp;
      add_special <= mul_special;
      add_special_result <= mul_special_result;
    end
  end

  // Shift by the upper bits of the leading zero count only. The low LATE_SHIFT_BITS bits of the shift, the sticky
  // OR and the exponent are finished in the round stage, which would otherwise be far shorter than this one.
  logic [7:0]        leading_zeros;
  logic              sum_zero;
  logic [WINDOW-1:0] shifted;

  assign leading_zeros = count_leading_zeros({add_magnitude, 52'd0});
  assign sum_zero = leading_zeros[7];
  assign shifted = add_magnitude << {leading_zeros[6:LATE_SHIFT_BITS], LATE_SHIFT_BITS'(0)};

  // Normalize stage registers
  logic [WINDOW-1:0] norm_window;
  logic [6:0]        norm_shift;
  logic [8:0]        norm_exp;
  logic              norm_sign;
  logic              norm_zero;
  logic              norm_special;
  fp32_t             norm_special_result;

  always_ff @(posedge clk) begin
    if (add_valid) begin
      norm_window <= shifted;
      norm_shift <= leading_zeros[6:0];
      norm_exp <= add_exp;
      norm_sign <= add_sign;
      norm_zero <= sum_zero;
      norm_special <= add_special;
      norm_special_result <= add_special_result;
    end
  end

  // Finish the shift, form the round and sticky bits and the exponent
  logic [WINDOW-1:0] normalized;
  logic [10:0]       exp_unrounded;
  logic [23:0]       mantissa;
  logic              round_bit;
  logic              sticky;

  assign normalized = norm_window << norm_shift[LATE_SHIFT_BITS-1:0];
  assign mantissa = normalized[75:52];
  assign round_bit = normalized[51];
  assign sticky = |normalized[50:0];
  assign exp_unrounded = {2'b0, norm_exp} - 11'd99 - {4'd0, norm_shift};

  // Round to nearest even, then saturate or flush on the rounded exponent
  logic        round_up;
  logic [24:0] rounded;
  logic [22:0] fraction;
  logic [10:0] exp_rounded;
  logic        overflow;
  logic        underflow;
  fp32_t       result;

  assign round_up = round_bit & (sticky | mantissa[0]);
  assign rounded = {1'b0, mantissa} + 25'(round_up);
  assign fraction = rounded[22:0];
  assign exp_rounded = exp_unrounded + 11'(rounded[24]);
  assign overflow = !exp_rounded[10] && exp_rounded[9:0] >= 10'd255;
  assign underflow = exp_rounded[10] || exp_rounded == 11'd0;

  always_comb begin
    if (norm_special) begin
      result = norm_special_result;
    end else if (norm_zero) begin
      result = 32'd0;
    end else if (overflow) begin
      result = {norm_sign, FP32_INF[30:0]};
    end else if (underflow) begin
      result = {norm_sign, 31'd0};
    end else begin
      result = {norm_sign, exp_rounded[7:0], fraction};
    end
  end

  always_ff @(posedge clk) begin
    if (norm_valid) begin
      out_result <= result;
    end
  end

endmodule
