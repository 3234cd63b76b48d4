/* Arithmetic reference self-check */
#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <string.h>

#include "iue_fp.h"

static uint64_t random_state = 0x2545F4914F6CDD1Dull;

static uint32_t next_random(void)
{
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (uint32_t)(random_state >> 16);
}

static float as_float(uint32_t bits)
{
    float value;

    memcpy(&value, &bits, sizeof value);
    return value;
}

static uint32_t as_bits(float value)
{
    uint32_t bits;

    memcpy(&bits, &value, sizeof bits);
    return bits;
}

/* Compare the integer FMA with the host's fused multiply-add where both define the same result */
static long check_fma_against_host(long count, long *compared)
{
    long failures = 0;
    long i;

    *compared = 0;
    for (i = 0; i < count; i++) {
        uint32_t a = next_random();
        uint32_t b = next_random();
        uint32_t c = next_random();
        int neg_product = next_random() & 1;
        int neg_addend = next_random() & 1;
        uint32_t exponents;
        float host;
        uint32_t host_bits;
        uint32_t model;

        /* Pull the exponents together so that sums and cancellations are common */
        if (i & 1) {
            exponents = 100 + (next_random() % 56);
            a = (a & 0x807FFFFFu) | (exponents << 23);
            b = (b & 0x807FFFFFu) | ((254 - exponents + (next_random() % 8)) << 23);
            c = (c & 0x807FFFFFu) | ((120 + (next_random() % 16)) << 23);
        }
        if (((a >> 23) & 0xFF) == 0 || ((a >> 23) & 0xFF) == 255)
            continue;
        if (((b >> 23) & 0xFF) == 0 || ((b >> 23) & 0xFF) == 255)
            continue;
        if (((c >> 23) & 0xFF) == 0 || ((c >> 23) & 0xFF) == 255)
            continue;

        host = fmaf(neg_product ? -as_float(a) : as_float(a), as_float(b), neg_addend ? -as_float(c) : as_float(c));
        host_bits = as_bits(host);
        if (fabsf(host) < ldexpf(1.0f, -125) || isnan(host))
            continue;
        model = iue_fma(a, b, c, neg_product, neg_addend);
        (*compared)++;
        if (model != host_bits) {
            if (failures < 10)
                printf("FAIL fma %08x %08x %08x %d %d: model %08x host %08x\n", a, b, c, neg_product, neg_addend,
                       model, host_bits);
            failures++;
        }
    }
    return failures;
}

/* Sweep every significand of u for one scaling and record the error in units in the last place */
static long sweep(int rsqrt, int wide, double *worst_error, double *worst_table, int32_t *worst_correction)
{
    long failures = 0;
    uint32_t mantissa;

    for (mantissa = 0x800000u; mantissa < 0x1000000u; mantissa++) {
        uint32_t scaled = wide ? mantissa << 1 : mantissa;
        long double u = (long double)scaled / 33554432.0L;
        long double exact = rsqrt ? 1.0L / sqrtl(u) : 1.0L / u;
        long double ulp = exact >= 2.0L ? ldexpl(1.0L, -22) : ldexpl(1.0L, -23);
        iue_rcp_trace trace;
        long double result;
        long double error;
        long double table_error;
        int32_t magnitude;

        iue_rcp_core(scaled, rsqrt, &trace);
        result = ldexpl((long double)trace.mantissa, trace.exponent_carry - 23);
        error = fabsl(result - exact) / ulp;
        table_error = fabsl((long double)trace.interpolated / 131072.0L - 1.0L / sqrtl(u)) * 131072.0L;
        magnitude = trace.correction < 0 ? -trace.correction : trace.correction;

        if (error > *worst_error)
            *worst_error = (double)error;
        if (table_error > *worst_table)
            *worst_table = (double)table_error;
        if (magnitude > *worst_correction)
            *worst_correction = magnitude;

        /* The datapath holds y in [1, 4) and the correction in 18 bits */
        if (error >= 1.0L || trace.refined < (1ull << 40) || trace.refined >= (1ull << 42) || magnitude >= (1 << 17)) {
            if (failures < 10)
                printf("FAIL %s scaled %07x: error %.6f ulp, y %llx, correction %d\n", rsqrt ? "rsqrt" : "rcp",
                       scaled, (double)error, (unsigned long long)trace.refined, trace.correction);
            failures++;
        }
    }
    return failures;
}

int main(void)
{
    long passed = 0;
    long failed = 0;
    long compared;
    long failures;
    int pass;

    printf("model_check: fma against the host on 4000000 random vectors\n");
    fflush(stdout);
    failures = check_fma_against_host(4000000, &compared);
    printf("model_check: fma %ld compared, %ld mismatches\n", compared, failures);
    if (failures == 0)
        passed++;
    else
        failed++;

    for (pass = 0; pass < 3; pass++) {
        int rsqrt = pass > 0;
        int wide = pass != 1;
        double worst_error = 0.0;
        double worst_table = 0.0;
        int32_t worst_correction = 0;

        printf("model_check: %s sweep, u in [%s, %s)\n", rsqrt ? "rsqrt" : "rcp", wide ? "1/2" : "1/4",
               wide ? "1" : "1/2");
        fflush(stdout);
        failures = sweep(rsqrt, wide, &worst_error, &worst_table, &worst_correction);
        printf("model_check: %s worst error %.6f ulp, table %.3f LSB, |correction| %d of 2^17, %ld failures\n",
               rsqrt ? "rsqrt" : "rcp", worst_error, worst_table, worst_correction, failures);
        if (failures == 0)
            passed++;
        else
            failed++;
    }

    printf("model_check: %ld checks passed, %ld failed\n", passed, failed);
    return failed != 0;
}
