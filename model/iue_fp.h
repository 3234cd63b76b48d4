/* FP32 arithmetic reference */
#ifndef IUE_FP_H
#define IUE_FP_H

#include <stdint.h>

#define IUE_FP32_QNAN 0x7FC00000u

#ifdef __cplusplus
extern "C" {
#endif

uint32_t iue_fma(uint32_t a, uint32_t b, uint32_t c, int neg_product, int neg_addend);
uint32_t iue_rcp(uint32_t x);
uint32_t iue_rsqrt(uint32_t x);

/* Fixed-point core of iue_rcp and iue_rsqrt for a normal operand, exposed for the error sweep */
typedef struct {
    uint32_t interpolated;  /* table output r, Q2.17 */
    int32_t correction;      /* 1 - u r^2 in units of 2^-32, 18 bits */
    uint64_t refined;       /* Newton result y, 40 fraction bits */
    uint32_t mantissa;      /* rounded significand, 24 bits */
    int exponent_carry;     /* 1 when y rounded to [2, 4) */
} iue_rcp_trace;

void iue_rcp_core(uint32_t scaled, int rsqrt, iue_rcp_trace *trace);

#ifdef __cplusplus
}
#endif

#endif
