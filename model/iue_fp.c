/* FP32 arithmetic reference */
#include "iue_fp.h"
#include "iue_rcp_table.h"

#define SIGN_BIT 0x80000000u
#define EXPONENT_MASK 0x7F800000u
#define FRACTION_MASK 0x007FFFFFu
#define HIDDEN_BIT 0x00800000u

typedef struct {
    uint32_t sign;
    int32_t exponent;
    uint32_t mantissa;
    int zero;
    int inf;
    int nan;
} operand;

static operand unpack(uint32_t x)
{
    operand u;
    uint32_t fraction = x & FRACTION_MASK;

    u.sign = x >> 31;
    u.exponent = (int32_t)((x & EXPONENT_MASK) >> 23);
    u.zero = u.exponent == 0;
    u.inf = u.exponent == 255 && fraction == 0;
    u.nan = u.exponent == 255 && fraction != 0;
    u.mantissa = u.zero ? 0 : (fraction | HIDDEN_BIT);
    return u;
}

static uint32_t signed_zero(uint32_t sign)
{
    return sign << 31;
}

static uint32_t signed_inf(uint32_t sign)
{
    return (sign << 31) | EXPONENT_MASK;
}

static int msb_index(uint64_t x)
{
    int k = -1;

    while (x != 0) {
        x >>= 1;
        k++;
    }
    return k;
}

static int64_t shift_right_arith(int64_t x, int n)
{
    return x >= 0 ? (x >> n) : -(int64_t)((-(uint64_t)x - 1) >> n) - 1;
}

/* Round sign * value * 2^exponent to FP32 with an unbounded exponent, then flush or saturate */
static uint32_t round_pack(uint32_t sign, uint64_t value, int32_t exponent)
{
    int top = msb_index(value);
    int shift = top - 23;
    uint64_t mantissa;
    int32_t biased;

    if (shift > 0) {
        uint64_t rest = value & ((1ull << shift) - 1);
        uint64_t half = 1ull << (shift - 1);

        mantissa = value >> shift;
        if (rest > half || (rest == half && (mantissa & 1)))
            mantissa++;
        if (mantissa >> 24) {
            mantissa >>= 1;
            shift++;
        }
    } else {
        mantissa = value << -shift;
    }

    biased = exponent + shift + 23 + 127;
    if (biased >= 255)
        return signed_inf(sign);
    if (biased <= 0)
        return signed_zero(sign);
    return (sign << 31) | ((uint32_t)biased << 23) | ((uint32_t)mantissa & FRACTION_MASK);
}

uint32_t iue_fma(uint32_t a, uint32_t b, uint32_t c, int neg_product, int neg_addend)
{
    operand x = unpack(a);
    operand y = unpack(b);
    operand z = unpack(c);
    uint32_t product_sign = x.sign ^ y.sign ^ (neg_product != 0);
    uint32_t addend_sign = z.sign ^ (neg_addend != 0);
    int product_inf = x.inf || y.inf;
    int product_zero = x.zero || y.zero;
    uint64_t product_mantissa;
    int32_t product_exponent;
    int32_t addend_exponent;
    uint64_t big, small;
    int32_t big_exponent, small_exponent;
    uint32_t big_sign, small_sign;
    uint64_t sum;
    uint32_t sum_sign;
    int distance;

    /* Handle NaN, infinity and zero operands */
    if (x.nan || y.nan || z.nan)
        return IUE_FP32_QNAN;
    if (product_inf && product_zero)
        return IUE_FP32_QNAN;
    if (product_inf) {
        if (z.inf && addend_sign != product_sign)
            return IUE_FP32_QNAN;
        return signed_inf(product_sign);
    }
    if (z.inf)
        return signed_inf(addend_sign);
    if (product_zero) {
        if (z.zero)
            return signed_zero(product_sign & addend_sign);
        return (addend_sign << 31) | (c & ~SIGN_BIT);
    }

    /* Form the exact product, value = mantissa * 2^exponent */
    product_mantissa = (uint64_t)x.mantissa * y.mantissa;
    product_exponent = x.exponent + y.exponent - 127 - 127 - 46;
    if (z.zero)
        return round_pack(product_sign, product_mantissa, product_exponent);
    addend_exponent = z.exponent - 127 - 23;

    /* Move both leading ones to bit 62 */
    {
        int product_top = msb_index(product_mantissa);

        product_mantissa <<= 62 - product_top;
        product_exponent -= 62 - product_top;
    }
    {
        uint64_t addend_mantissa = (uint64_t)z.mantissa << 39;

        addend_exponent -= 39;
        if (product_exponent >= addend_exponent) {
            big = product_mantissa;
            big_exponent = product_exponent;
            big_sign = product_sign;
            small = addend_mantissa;
            small_exponent = addend_exponent;
            small_sign = addend_sign;
        } else {
            big = addend_mantissa;
            big_exponent = addend_exponent;
            big_sign = addend_sign;
            small = product_mantissa;
            small_exponent = product_exponent;
            small_sign = product_sign;
        }
    }

    /* Align the smaller operand and keep what falls off as a sticky bit. The big operand's bit 0 is always clear,
       so an odd sum can never sit on a rounding boundary. */
    distance = big_exponent - small_exponent;
    if (distance >= 63) {
        small = 1;
    } else if (distance > 0) {
        uint64_t lost = small & ((1ull << distance) - 1);

        small = (small >> distance) | (lost != 0);
    }

    /* Add or subtract magnitudes */
    if (big_sign == small_sign) {
        sum = big + small;
        sum_sign = big_sign;
    } else if (big >= small) {
        sum = big - small;
        sum_sign = big_sign;
    } else {
        sum = small - big;
        sum_sign = small_sign;
    }
    if (sum == 0)
        return 0;
    return round_pack(sum_sign, sum, big_exponent);
}

void iue_rcp_core(uint32_t scaled, int rsqrt, iue_rcp_trace *trace)
{
    uint32_t index = (scaled >> 16) - 128;
    uint32_t fraction = (scaled >> 4) & 0xFFFu;
    uint32_t interpolated = iue_rcp_base[index] - ((iue_rcp_slope[index] * fraction + 2048u) >> 12);
    uint64_t square = (uint64_t)interpolated * interpolated;
    uint64_t square_long = square >> 4;
    uint64_t square_short = square >> 8;
    uint64_t estimate = ((uint64_t)scaled * square_long) >> 23;
    uint32_t negated = (uint32_t)(-estimate) & 0x3FFFFu;
    int32_t correction = (int32_t)(negated ^ 0x20000u) - 0x20000;
    uint64_t multiplicand = rsqrt ? (uint64_t)interpolated << 9 : square_short;
    int64_t term = (int64_t)multiplicand * correction;
    int64_t base = rsqrt ? (int64_t)interpolated << 23 : (int64_t)square << 6;
    uint64_t refined = (uint64_t)(base + shift_right_arith(term, rsqrt ? 19 : 18));
    int carry = (int)(refined >> 41) & 1;
    int shift = carry ? 18 : 17;
    uint32_t mantissa = (uint32_t)(refined >> shift);
    uint64_t rest = refined & ((1ull << shift) - 1);
    uint64_t half = 1ull << (shift - 1);

    if (rest > half || (rest == half && (mantissa & 1)))
        mantissa++;
    if (mantissa >> 24) {
        mantissa >>= 1;
        carry++;
    }

    trace->interpolated = interpolated;
    trace->correction = correction;
    trace->refined = refined;
    trace->mantissa = mantissa;
    trace->exponent_carry = carry;
}

uint32_t iue_rcp(uint32_t x)
{
    operand u = unpack(x);
    iue_rcp_trace trace;
    int32_t biased;

    if (u.nan)
        return IUE_FP32_QNAN;
    if (u.zero)
        return signed_inf(u.sign);
    if (u.inf)
        return signed_zero(u.sign);

    /* Scale to u in [1/2, 1) with 25 fraction bits */
    iue_rcp_core(u.mantissa << 1, 0, &trace);
    biased = 253 - u.exponent + trace.exponent_carry;
    if (biased <= 0)
        return signed_zero(u.sign);
    return (u.sign << 31) | ((uint32_t)biased << 23) | (trace.mantissa & FRACTION_MASK);
}

uint32_t iue_rsqrt(uint32_t x)
{
    operand u = unpack(x);
    iue_rcp_trace trace;
    int odd = u.exponent & 1;
    int32_t biased;

    if (u.nan)
        return IUE_FP32_QNAN;
    if (u.zero)
        return signed_inf(u.sign);
    if (u.sign)
        return IUE_FP32_QNAN;
    if (u.inf)
        return 0;

    /* Scale to u in [1/4, 1) by an even power of two */
    iue_rcp_core(odd ? u.mantissa : u.mantissa << 1, 1, &trace);
    biased = 127 - ((u.exponent - 125 - !odd) / 2) + trace.exponent_carry;
    return ((uint32_t)biased << 23) | (trace.mantissa & FRACTION_MASK);
}
