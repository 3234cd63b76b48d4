/* Lane FMA report */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "iue_count.h"
#include "iue_isa.h"

#define CLONES 16
#define TRACKS 64
#define STATES 96
#define ROWS 97
#define COUNTED_ITERATION 2
#define TARGET_LANE_CYCLES 1440000L

static const char *phase_names[IUE_PHASE_TAIL + 1] = {
    "", "1 Clone table", "2 Prior", "3 Relinearization", "4 Schur update", "5 Pose blocks", "6 Factor",
    "7 Back solve", "8 Recovery and update", "Iteration end"
};

static const char *bare_names[IUE_BARE_KINDS] = { "memory", "one-lane", "control", "nothing" };

/*
 * Lane FMAs of the algorithm: every term of every entry once, a product and its addend in one FMA,
 * divisions and roots through the reciprocal unit, and no padding, copy, constant or recomputed value.
 */
static void needed_fmas(const iue_mem_t *window, long *needed)
{
    long tracks = 0, observations = 0;
    long factor = 0;
    int t, k, j;

    /* Count the observed tracks and their observations */
    for (t = 0; t < TRACKS; t++) {
        unsigned mask = window->track[4 * t + 2][3] & 0xFFFFu;

        tracks += mask != 0;
        for (k = 0; k < CLONES; k++)
            observations += mask >> k & 1;
    }

    /* Clone table: rotation 24 (3 squares, 3 cross products, 2 an entry), prior error 3 x 5 + 3 */
    needed[1] = 42L * CLONES;

    /* Prior: g = -Lambda e over the whole symmetric matrix */
    needed[2] = (long)STATES * STATES;

    /*
     * Relinearization. A track: anchor rotation 24, ray 6, ray / rho 3, f 3, D 9, L_f 7 and v 6. An
     * observation: f - p_k 3, c 9, h 2, r 2, rotation part 3, position part 12, Jf 18, H_ff and g_f 18,
     * pose block and gradient 21 x 2 + 6 x 2, H_cf 18 x 2 and its rows of U 6 x 6.
     */
    needed[3] = 58 * tracks + 193 * observations;

    /* Schur update: rank 3 on the 97-row triangle, whose 96 columns hold 97 * 98 / 2 - 1 entries */
    needed[4] = ((long)ROWS * (ROWS + 1) / 2 - 1) * 3 * tracks;

    /* Pose blocks: 21 block entries and 6 gradient entries a clone */
    needed[5] = 27L * CLONES;

    /* Factor. Column j: its diagonal and 96 - j rows scaled, then rows k to 96 of each later column k updated */
    for (j = 0; j < STATES; j++) {
        factor += ROWS - j;
        for (k = j + 1; k < STATES; k++)
            factor += ROWS - k;
    }
    needed[6] = factor;

    /* Back solve: dx_j = (y_j - sum over rows j + 1 to 95) s_j, with y_j as the first addend */
    needed[7] = (long)STATES * (STATES + 1) / 2;

    /*
     * Recovery and update: H_cf^T dx from g_f 18 an observation, two solves with L_f 12 and the feature
     * update 3 a track, and a clone 26 (half angle 3, product 12, norm 4, scale 4, position 3)
     */
    needed[8] = 18 * observations + 15 * tracks + 26L * CLONES;
    needed[IUE_PHASE_TAIL] = 0;
}

static int fault_from_environment(void)
{
    const char *name = getenv("IUE_COUNT_FAULT");

    if (!name || !*name)
        return IUE_FAULT_NONE;
    if (!strcmp(name, "lanes"))
        return IUE_FAULT_LANES;
    if (!strcmp(name, "tail"))
        return IUE_FAULT_TAIL;
    fprintf(stderr, "count: IUE_COUNT_FAULT=%s is neither lanes nor tail\n", name);
    return -1;
}

static double ratio(long part, long whole)
{
    return whole ? (double)part / (double)whole : 0.0;
}

static void print_work(const char *name, long needed, const iue_phase_count_t *c, int lanes)
{
    long lane_cycles = c->cycles * lanes;

    printf("%-24s %9ld %9ld %9ld %9ld %11ld %8.1f%%\n", name, needed, c->lane_fmas, c->fma_words, c->cycles,
           lane_cycles, 100.0 * ratio(c->lane_fmas, lane_cycles));
}

static void print_gap(const char *name, long needed, const iue_phase_count_t *c, int lanes)
{
    long extra = c->lane_fmas - needed - c->unused - c->moves - c->repeats;
    int k;

    printf("%-24s %9ld %9ld %9ld %9ld %10ld", name, c->unused, c->moves, c->repeats, extra, c->idle_lanes);
    for (k = 0; k < IUE_BARE_KINDS; k++)
        printf(" %9ld", c->bare[k] * lanes);
    printf("\n");
}

static void add_count(iue_phase_count_t *sum, const iue_phase_count_t *c)
{
    int k;

    sum->cycles += c->cycles;
    sum->fma_words += c->fma_words;
    sum->lane_fmas += c->lane_fmas;
    sum->idle_lanes += c->idle_lanes;
    for (k = 0; k < IUE_BARE_KINDS; k++)
        sum->bare[k] += c->bare[k];
    sum->unused += c->unused;
    sum->moves += c->moves;
    sum->repeats += c->repeats;
}

/* Runs two iterations at one lane count, prints its tables and returns the number of failed checks */
static int count_lanes(const iue_mem_t *window, const long *needed, int lanes, int fault)
{
    iue_mem_t *mem = malloc(sizeof *mem);
    iue_profile_t *profile = calloc(1, sizeof *profile);
    iue_phase_count_t sum;
    iue_result_t result;
    long needed_sum = 0;
    int failures = 0;
    int last = IUE_PHASE_TAIL;
    int p, k;

    /* Run the full window */
    printf("count: running the full window at %d lanes\n", lanes);
    memcpy(mem, window, sizeof *mem);
    profile->iteration = COUNTED_ITERATION;
    profile->fault = fault;
    iue_run_profiled(mem, lanes, 2, &result, profile);
    if (result.code != IUE_OK || result.iterations_done != 2) {
        printf("count: FAIL: the run ended with code %d after %d iterations\n", result.code, result.iterations_done);
        free(mem);
        free(profile);
        return 1;
    }
    printf("count: whole run %ld enabled lane FMAs in %u cycles, iterations 1 and 2 %ld\n", profile->run_lane_fmas,
           result.cycles_run, profile->iteration_lane_fmas[0] + profile->iteration_lane_fmas[1]);

    /* The tail fault drops the row after the last NAN_CHECK, as an attribution that stops there would */
    if (fault == IUE_FAULT_TAIL)
        last = IUE_PHASES;

    /* Print the work of each phase */
    printf("\niteration %d, %d lanes\n", COUNTED_ITERATION, lanes);
    printf("%-24s %9s %9s %9s %9s %11s %9s\n", "phase", "needed", "executed", "FMA words", "cycles", "lane-cycles",
           "occupancy");
    memset(&sum, 0, sizeof sum);
    for (p = 1; p <= last; p++) {
        print_work(phase_names[p], needed[p], &profile->phase[p], lanes);
        add_count(&sum, &profile->phase[p]);
        needed_sum += needed[p];
    }
    print_work("Iteration", needed_sum, &sum, lanes);

    /* Print the gap in lane-cycles */
    printf("\n%-24s %9s %9s %9s %9s %10s", "gap in lane-cycles", "unused", "copies", "repeated", "extra",
           "idle lanes");
    for (k = 0; k < IUE_BARE_KINDS; k++)
        printf(" %9s", bare_names[k]);
    printf("\n");
    for (p = 1; p <= last; p++)
        print_gap(phase_names[p], needed[p], &profile->phase[p], lanes);
    print_gap("Iteration", needed_sum, &sum, lanes);
    printf("\nfloor: %ld needed lane FMAs / %d lanes = %ld cycles (%.1f%% of the target %ld), executed ones %ld"
           " cycles\n\n", needed_sum, lanes, (needed_sum + lanes - 1) / lanes,
           100.0 * ratio(needed_sum, TARGET_LANE_CYCLES), TARGET_LANE_CYCLES / lanes,
           (sum.lane_fmas + lanes - 1) / lanes);

    /* Check every cycle and lane FMA against the independent counts */
    for (p = 1; p <= last; p++) {
        const iue_phase_count_t *c = &profile->phase[p];
        long classified = c->fma_words;

        for (k = 0; k < IUE_BARE_KINDS; k++)
            classified += c->bare[k];
        if (classified != c->cycles) {
            printf("count: FAIL: %s has %ld cycles between its ends and %ld issued words\n", phase_names[p],
                   c->cycles, classified);
            failures++;
        }
        if (c->lane_fmas + c->idle_lanes + (classified - c->fma_words) * lanes != c->cycles * lanes) {
            printf("count: FAIL: %s lane-cycles do not add up\n", phase_names[p]);
            failures++;
        }

        /* A column below zero means the accounting lost track of a value */
        if (c->unused < 0 || c->moves < 0 || c->repeats < 0 || c->lane_fmas - needed[p] - c->unused - c->moves -
            c->repeats < 0) {
            printf("count: FAIL: %s has a gap column below zero\n", phase_names[p]);
            failures++;
        }
    }
    if (sum.cycles != (long)result.cycles_iter[COUNTED_ITERATION - 1]) {
        printf("count: FAIL: the phases add up to %ld cycles, the iteration takes %u\n", sum.cycles,
               result.cycles_iter[COUNTED_ITERATION - 1]);
        failures++;
    } else {
        printf("count: %d lanes, phases add up to the iteration, %ld cycles\n", lanes, sum.cycles);
    }
    if (sum.lane_fmas != profile->landed) {
        printf("count: FAIL: the phases hold %ld lane FMAs, %ld results of the iteration landed\n", sum.lane_fmas,
               profile->landed);
        failures++;
    } else {
        printf("count: %d lanes, lane FMAs equal the results landed, %ld\n", lanes, sum.lane_fmas);
    }

    free(mem);
    free(profile);
    return failures;
}

int iue_count_report(const iue_mem_t *window)
{
    static const int lane_counts[3] = { 4, 8, 10 };
    long needed[IUE_PHASE_TAIL + 1] = { 0 };
    int fault = fault_from_environment();
    int failures = 0;
    int i;

    if (fault < 0)
        return 2;
    if (fault != IUE_FAULT_NONE)
        printf("count: fault %s inserted, the self-checks must fail\n", getenv("IUE_COUNT_FAULT"));
    needed_fmas(window, needed);
    for (i = 0; i < 3; i++)
        failures += count_lanes(window, needed, lane_counts[i], fault);
    printf("count: %s\n", failures ? "FAIL" : "PASS");
    return failures != 0;
}
