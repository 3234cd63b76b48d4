/* Streamer check */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include "iue_fp.h"
#include "iue_stream.h"

#define HESS_BASE IUE_WORKING_BASE
#define U_BASE IUE_SCRATCH_BASE
#define AR_HESS 1
#define AR_U 2
#define DRAIN 8
#define TRACKS 64
#define PANELS 23
#define M_BASE (IUE_SCRATCH_BASE + 200)

typedef struct {
    long cycles;
    long fma_words;
    long lane_fmas;
    long needed;
    int differences;
} outcome_t;

static uint64_t random_state;

static uint32_t random_bits(void)
{
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (uint32_t)(random_state >> 16);
}

/* Finite values between 1/8 and 2 in magnitude, of either sign */
static uint32_t random_value(void)
{
    uint32_t bits = random_bits();
    uint32_t exponent = 124 + (bits >> 24) % 4;

    return (bits & 0x80000000u) | exponent << 23 | (random_bits() & 0x7FFFFFu);
}

static uint32_t *entry(iue_mem_t *mem, uint32_t word, int value)
{
    return &mem->hess[word][value];
}

static uint32_t block_word(int group, int b, int l)
{
    return HESS_BASE + (uint32_t)(iue_group_start(group) + 4 * (b - group) + l);
}

/* Triangle value (row, column), row >= column, and gradient value c */
static uint32_t *hessian(iue_mem_t *mem, int row, int column)
{
    return entry(mem, block_word(column / 4, row / 4, column % 4), row % 4);
}

static uint32_t *gradient(iue_mem_t *mem, int c)
{
    return entry(mem, HESS_BASE + IUE_BLOCK_WORDS + (uint32_t)(c / 4), c % 4);
}

/* U[k][c], c = 96 the gradient row */
static uint32_t *u_value(iue_mem_t *mem, int k, int c)
{
    return entry(mem, U_BASE + (uint32_t)(IUE_U_ROW_WORDS * k + c / 4), c % 4);
}

static void fill_triangle(iue_mem_t *mem, int first_group)
{
    int q, b, l, e, c;

    for (q = first_group; q < IUE_GROUPS; q++)
        for (b = q; b < IUE_GROUPS; b++)
            for (l = 0; l < 4; l++)
                for (e = 0; e < 4; e++)
                    *entry(mem, block_word(q, b, l), e) = 4 * b + e >= 4 * q + l ? random_value() : 0;
    for (c = 4 * first_group; c < 96; c++)
        *gradient(mem, c) = random_value();
}

static void fill_u(iue_mem_t *mem)
{
    int k, c;

    for (k = 0; k < 3; k++) {
        for (c = 0; c < 100; c++)
            *u_value(mem, k, c) = c < 97 ? random_value() : 0;
    }
}

/* Scalar evaluation, terms in ascending k with one rounding each */
static void schur_reference(iue_mem_t *mem)
{
    int row, column, k;

    for (column = 0; column < 96; column++)
        for (row = column / 4 * 4; row < 96; row++)
            for (k = 0; k < 3; k++) {
                uint32_t *x = hessian(mem, row, column);

                *x = iue_fma(*u_value(mem, k, row), *u_value(mem, k, column), *x, 1, 0);
            }
    for (column = 0; column < 96; column++)
        for (k = 0; k < 3; k++)
            *gradient(mem, column) = iue_fma(*u_value(mem, k, 96), *u_value(mem, k, column), *gradient(mem, column), 1, 0);
}

static uint32_t panel_value(iue_mem_t *mem, int row, int panel, int k)
{
    return *entry(mem, block_word(panel, row / 4, k), row % 4);
}

static void factor_reference(iue_mem_t *mem, int panel)
{
    int row, column, k;

    for (column = 4 * panel + 4; column < 96; column++)
        for (row = column / 4 * 4; row < 96; row++)
            for (k = 0; k < 4; k++) {
                uint32_t *x = hessian(mem, row, column);

                *x = iue_fma(panel_value(mem, row, panel, k), panel_value(mem, column, panel, k), *x, 1, 0);
            }
    for (column = 4 * panel + 4; column < 96; column++)
        for (k = 0; k < 4; k++)
            *gradient(mem, column) = iue_fma(*gradient(mem, 4 * panel + k), panel_value(mem, column, panel, k),
                                             *gradient(mem, column), 1, 0);
}

/* Finished panel columns and their gradient values, the same for every lane count */
static void fill_panel(iue_mem_t *engine, iue_mem_t *reference, int panel)
{
    int b, k, e;

    random_state = 0x9E3779B97F4A7C15ull + (uint64_t)panel;
    for (b = panel; b < IUE_GROUPS; b++)
        for (k = 0; k < 4; k++)
            for (e = 0; e < 4; e++) {
                uint32_t value = 4 * b + e >= 4 * panel + k ? random_value() : 0;

                *entry(engine, block_word(panel, b, k), e) = value;
                *entry(reference, block_word(panel, b, k), e) = value;
            }
    for (k = 0; k < 4; k++) {
        uint32_t value = random_value();

        *gradient(engine, 4 * panel + k) = value;
        *gradient(reference, 4 * panel + k) = value;
    }
}

/* Lane FMAs of entries with row >= column and of the gradient, from column first on */
static long needed(int first_column, int terms)
{
    long count = 0;
    int column;

    for (column = first_column; column < 96; column++)
        count += 96 - column + 1;
    return count * terms;
}

/* Immediate of the next STREAM word, the columns of M for a panel */
static uint32_t stream_imm;

static void run_stream(iue_mem_t *mem, int lanes, unsigned value, int phase)
{
    iue_instr_t code[DRAIN + 6];
    iue_program_t program = { code, DRAIN + 6, DRAIN + 6 };
    iue_result_t result;
    int n = 0;

    memset(code, 0, sizeof(code));
    code[n].ctrl_op = IUE_AR_SET;
    code[n].ctrl_ar = AR_HESS;
    code[n++].ctrl_value = HESS_BASE;
    code[n].ctrl_op = IUE_AR_SET;
    code[n].ctrl_ar = AR_U;
    code[n++].ctrl_value = (value & 3) >= IUE_STREAM_FACTOR ? 0 : U_BASE;
    code[n].ctrl_op = IUE_STREAM;
    code[n].ctrl_ar = AR_HESS;
    code[n].ctrl_src = AR_U;
    code[n].imm = stream_imm;
    code[n++].ctrl_value = value;

    /* Drain the last FMAs before the check */
    n += DRAIN;
    code[n].ctrl_op = IUE_NAN_CHECK;
    code[n++].ctrl_value = (unsigned)phase;
    code[n++].ctrl_op = IUE_END;
    program.length = n;
    if (iue_execute(&program, mem, lanes, 1, &result))
        printf("stream: run ended with code %d\n", result.code);
}

static int compare(const iue_mem_t *engine, const iue_mem_t *reference)
{
    int differences = 0;
    int w, r;

    for (w = 0; w < IUE_HESS_WORDS; w++)
        for (r = 0; r < 4; r++)
            differences += engine->hess[w][r] != reference->hess[w][r];
    return differences;
}

static void schur_case(const iue_mem_t *start, const iue_mem_t *reference, int lanes, outcome_t *out)
{
    iue_mem_t *mem = malloc(sizeof(*mem));
    iue_stream_count_t count;

    memcpy(mem, start, sizeof(*mem));
    memset(&count, 0, sizeof(count));
    iue_attach_streamer(iue_stream_expand, &count);
    run_stream(mem, lanes, IUE_STREAM_VALUE(IUE_STREAM_SCHUR_GRAD, 0), 4);
    out->cycles = count.cycles;
    out->fma_words = count.fma_words;
    out->lane_fmas = count.lane_fmas;
    out->needed = needed(0, 3);
    out->differences = compare(mem, reference);
    free(mem);
}

/* Counts and differences of a case, then its memories freed */
static void finish_case(outcome_t *out, const iue_stream_count_t *count, iue_mem_t *mem, iue_mem_t *reference)
{
    out->cycles = count->cycles;
    out->fma_words = count->fma_words;
    out->lane_fmas = count->lane_fmas;
    out->differences = compare(mem, reference);
    free(mem);
    free(reference);
}

static void factor_case(const iue_mem_t *start, int lanes, outcome_t *out)
{
    iue_mem_t *mem = malloc(sizeof(*mem));
    iue_mem_t *reference = malloc(sizeof(*reference));
    iue_stream_count_t count;
    int panel;

    memcpy(mem, start, sizeof(*mem));
    memcpy(reference, start, sizeof(*reference));
    memset(&count, 0, sizeof(count));
    memset(out, 0, sizeof(*out));
    iue_attach_streamer(iue_stream_expand, &count);
    for (panel = 0; panel < PANELS; panel++) {
        fill_panel(mem, reference, panel);
        run_stream(mem, lanes, IUE_STREAM_VALUE(IUE_STREAM_FACTOR_GRAD, panel), 6);
        factor_reference(reference, panel);
        out->needed += needed(4 * panel + 4, 4);
    }
    finish_case(out, &count, mem, reference);
}

/* Panel rows L = H M^T: terms in ascending k, the first from zero */
static void panel_case(const iue_mem_t *start, int lanes, outcome_t *out)
{
    iue_mem_t *mem = malloc(sizeof(*mem));
    iue_mem_t *reference = malloc(sizeof(*reference));
    iue_stream_count_t count;
    int panel, b, c, e, k;

    memcpy(mem, start, sizeof(*mem));
    memcpy(reference, start, sizeof(*reference));
    memset(&count, 0, sizeof(count));
    memset(out, 0, sizeof(*out));
    iue_attach_streamer(iue_stream_expand, &count);
    stream_imm = M_BASE;
    for (panel = 0; panel < PANELS; panel++) {
        fill_panel(mem, reference, panel);
        for (k = 0; k < 4; k++)
            for (c = 0; c < 4; c++) {
                uint32_t value = c >= k ? random_value() : 0;

                *entry(mem, M_BASE + (uint32_t)k, c) = value;
                *entry(reference, M_BASE + (uint32_t)k, c) = value;
            }
        run_stream(mem, lanes, IUE_STREAM_VALUE(IUE_STREAM_FACTOR, panel) | IUE_STREAM_PANEL, 6);
        for (b = panel + 1; b < IUE_GROUPS; b++)
            for (e = 0; e < 4; e++) {
                uint32_t h[4], sum[4];

                for (k = 0; k < 4; k++)
                    h[k] = *entry(reference, block_word(panel, b, k), e);
                for (c = 0; c < 4; c++) {
                    sum[c] = 0;
                    for (k = 0; k < 4; k++)
                        sum[c] = iue_fma(h[k], *entry(reference, M_BASE + (uint32_t)k, c), sum[c], 0, 0);
                }
                for (c = 0; c < 4; c++)
                    *entry(reference, block_word(panel, b, c), e) = sum[c];
            }
        /* Column c of the panel needs c - 4p + 1 terms in each of the rows below the diagonal block */
        out->needed += (1 + 2 + 3 + 4) * (92 - 4 * panel);
    }
    stream_imm = 0;
    finish_case(out, &count, mem, reference);
}

static void print_outcome(const char *name, int lanes, const outcome_t *out)
{
    printf("stream: %-6s %2d lanes %7ld cycles %7ld FMA words %8ld lane FMAs %8ld needed  occupancy %5.1f%%  %s",
           name, lanes, out->cycles, out->fma_words, out->lane_fmas, out->needed,
           100.0 * (double)out->needed / ((double)lanes * (double)out->cycles),
           out->differences ? "FAIL" : "PASS");
    if (out->differences)
        printf(" (%d values differ)", out->differences);
    printf("\n");
}

int iue_stream_report(void)
{
    static const int lane_counts[IUE_LANES_MAX - IUE_LANES_MIN + 1] = { 4, 5, 6, 7, 8, 9, 10 };
    iue_mem_t *start = calloc(1, sizeof(*start));
    iue_mem_t *reference = malloc(sizeof(*reference));
    long schur_cycles[IUE_LANES_MAX + 1];
    long factor_cycles[IUE_LANES_MAX + 1];
    const char *fault = getenv("IUE_STREAM_FAULT");
    int failed = 0;
    int i;

    if (fault && strcmp(fault, "0")) {
        iue_stream_drop_fma = 1;
        printf("stream: fault, one FMA of every stream dropped\n");
    }

    /* Run the Schur update of one track with its gradient */
    random_state = 0x243F6A8885A308D3ull;
    fill_triangle(start, 0);
    fill_u(start);
    memcpy(reference, start, sizeof(*reference));
    schur_reference(reference);
    for (i = 0; i < IUE_LANES_MAX - IUE_LANES_MIN + 1; i++) {
        outcome_t out;

        schur_case(start, reference, lane_counts[i], &out);
        print_outcome("schur", lane_counts[i], &out);
        schur_cycles[lane_counts[i]] = out.cycles;
        failed |= out.differences != 0;
    }

    /* Run the trailing updates of panels 0 to 22 with the gradient */
    random_state = 0x13198A2E03707344ull;
    memset(start, 0, sizeof(*start));
    fill_triangle(start, 0);
    for (i = 0; i < IUE_LANES_MAX - IUE_LANES_MIN + 1; i++) {
        outcome_t out;

        factor_case(start, lane_counts[i], &out);
        print_outcome("factor", lane_counts[i], &out);
        factor_cycles[lane_counts[i]] = out.cycles;
        failed |= out.differences != 0;
    }

    /* Run the panel rows of panels 0 to 22 */
    for (i = 0; i < IUE_LANES_MAX - IUE_LANES_MIN + 1; i++) {
        outcome_t out;

        panel_case(start, lane_counts[i], &out);
        print_outcome("panel", lane_counts[i], &out);
        failed |= out.differences != 0;
    }

    for (i = 0; i < IUE_LANES_MAX - IUE_LANES_MIN + 1; i++) {
        int lanes = lane_counts[i];

        printf("stream: %2d lanes, %d tracks %ld cycles, factor updates %ld cycles\n", lanes, TRACKS,
               TRACKS * schur_cycles[lanes], factor_cycles[lanes]);
    }
    printf("stream: %s\n", failed ? "FAIL" : "PASS");
    free(start);
    free(reference);
    return failed;
}
