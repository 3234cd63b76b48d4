/* Model command */
#define _POSIX_C_SOURCE 200809L

#include <errno.h>
#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>
#include <unistd.h>

#include "iue_count.h"
#include "iue_isa.h"
#include "iue_model.h"
#include "iue_packet.h"
#include "iue_reference.h"
#include "iue_scene.h"
#include "iue_stream.h"

#define LANES_MIN 4
#define LANES_MAX 10
#define LANES_EXPECTED 8
#define AGREEMENT_LIMIT 1e-4
#define COST_SETTLED 1e-6
#define ROTATION_LIMIT 1e-6

/* Track and clone that the twin cases change */
#define INACTIVE_TRACK 63
#define NEGATED_CLONE 5
#define FEATURE_BEAT(t) (1 + 2 * IUE_CLONES + (t))

typedef int (*agree_t)(const iue_stream_t *output, const iue_stream_t *twin_output);

/*
 * A case may name the result code and index it must end with (-1 for any), and a twin input whose output
 * must agree with its own
 */
typedef struct {
    const char *name;
    int iterations;
    void (*build)(iue_stream_t *input);
    int code;
    int index;
    void (*twin)(iue_stream_t *input);
    agree_t agree;
} case_t;

typedef struct {
    iue_stream_t expected;
    iue_result_t result;
    uint32_t cycles[LANES_MAX - LANES_MIN + 1];
    int windows;
    int failed;
} outcome_t;

static const int type_order[5] = {
    IUE_PACKET_POSES, IUE_PACKET_PRIOR_MEAN, IUE_PACKET_PRIOR_INFO, IUE_PACKET_TRACKS, IUE_PACKET_BEARINGS
};

static const int reverse_order[5] = {
    IUE_PACKET_BEARINGS, IUE_PACKET_TRACKS, IUE_PACKET_PRIOR_INFO, IUE_PACKET_PRIOR_MEAN, IUE_PACKET_POSES
};

static iue_scene_t *scene_for(uint64_t seed, iue_scene_kind_t kind)
{
    static iue_scene_t scene;

    iue_scene_make(&scene, seed, kind);
    return &scene;
}

static void write_window(iue_stream_t *input, uint64_t seed, iue_scene_kind_t kind, const int order[5])
{
    iue_packet_window(input, scene_for(seed, kind), order);
}

/* Case inputs */

static void build_workload(iue_stream_t *input)
{
    write_window(input, 1, IUE_SCENE_FULL, type_order);
    write_window(input, 2, IUE_SCENE_FULL, reverse_order);
}

static void build_partial(iue_stream_t *input)
{
    write_window(input, 3, IUE_SCENE_PARTIAL, type_order);
}

static void build_iter4(iue_stream_t *input)
{
    write_window(input, 4, IUE_SCENE_FULL, type_order);
}

static void build_pivot_fail(iue_stream_t *input)
{
    write_window(input, 5, IUE_SCENE_PIVOT_FAIL, type_order);
}

static void build_feature_pivot_fail(iue_stream_t *input)
{
    write_window(input, 6, IUE_SCENE_FEATURE_DEGENERATE, type_order);
}

static void build_nan(iue_stream_t *input)
{
    write_window(input, 7, IUE_SCENE_NAN, type_order);
}

static void build_inactive_track(iue_stream_t *input)
{
    iue_scene_t *scene = scene_for(12, IUE_SCENE_FULL);
    int t = INACTIVE_TRACK;

    /* zero-filled slot: four zero beats */
    memset(scene->anchor_p[t], 0, sizeof scene->anchor_p[t]);
    memset(scene->anchor_q[t], 0, sizeof scene->anchor_q[t]);
    memset(scene->feature[t], 0, sizeof scene->feature[t]);
    scene->mask[t] = 0;
    iue_packet_window(input, scene, type_order);
}

static void build_inactive_track_twin(iue_stream_t *input)
{
    iue_scene_t *scene = scene_for(12, IUE_SCENE_FULL);
    const float nan = iue_float(0x7FC00000u), infinity = iue_float(0x7F800000u);
    int t = INACTIVE_TRACK;

    /* the same slot full of NaN, infinities and a zero depth */
    scene->anchor_p[t][0] = nan;
    scene->anchor_p[t][1] = infinity;
    scene->anchor_p[t][2] = -infinity;
    scene->anchor_q[t][0] = nan;
    scene->anchor_q[t][1] = -infinity;
    scene->anchor_q[t][2] = 3.0e38f;
    scene->anchor_q[t][3] = nan;
    scene->feature[t][0] = infinity;
    scene->feature[t][1] = nan;
    scene->feature[t][2] = 0.0f;
    scene->mask[t] = 0;
    iue_packet_window(input, scene, type_order);
}

static void build_negated_clone(iue_stream_t *input)
{
    iue_scene_t *scene = scene_for(13, IUE_SCENE_FULL);
    int i;

    for (i = 0; i < 4; i++)
        scene->q[NEGATED_CLONE][i] = -scene->q[NEGATED_CLONE][i];
    iue_packet_window(input, scene, type_order);
}

static void build_negated_clone_twin(iue_stream_t *input)
{
    write_window(input, 13, IUE_SCENE_FULL, type_order);
}

static void build_prior_nan(iue_stream_t *input)
{
    iue_scene_t *scene = scene_for(14, IUE_SCENE_FULL);

    scene->prior_info[1][1] = iue_float(0x7FC00000u);
    iue_packet_window(input, scene, type_order);
}

static void build_prior_row96(iue_stream_t *input)
{
    static const uint32_t bits[3] = { 0x7FC00000u, 0x7F800000u, 0xFF800000u };
    iue_scene_t *scene = scene_for(15, IUE_SCENE_FULL);
    int c;

    /* NaN, +infinity and -infinity in turn along the ignored row */
    for (c = 0; c < IUE_STATES; c++)
        scene->prior_gradient_row[c] = iue_float(bits[c % 3]);
    iue_packet_window(input, scene, type_order);
}

static void build_prior_row96_twin(iue_stream_t *input)
{
    iue_scene_t *scene = scene_for(15, IUE_SCENE_FULL);

    memset(scene->prior_gradient_row, 0, sizeof scene->prior_gradient_row);
    iue_packet_window(input, scene, type_order);
}

static void build_malformed_type(iue_stream_t *input)
{
    const iue_scene_t *scene = scene_for(8, IUE_SCENE_FULL);
    int i;

    iue_packet_write(input, scene, IUE_PACKET_POSES);
    iue_packet_write(input, scene, IUE_PACKET_PRIOR_MEAN);
    iue_packet_write(input, scene, IUE_PACKET_PRIOR_INFO);

    /* unknown type with three beats, then a lone header of type 0 */
    iue_packet_header(input, 0x06, 3, NULL);
    for (i = 0; i < 3; i++)
        iue_stream_push(input)->value[0] = (uint32_t)iue_packet_length(IUE_PACKET_TRACKS) << 16 | IUE_PACKET_TRACKS;
    input->beat[input->count - 1].last = 1;
    iue_packet_header(input, 0x00, 0, NULL);
    input->beat[input->count - 1].last = 1;

    iue_packet_write(input, scene, IUE_PACKET_TRACKS);
    iue_packet_write(input, scene, IUE_PACKET_BEARINGS);
}

static void build_malformed_length(iue_stream_t *input)
{
    const iue_scene_t *scene;
    int length = iue_packet_length(IUE_PACKET_BEARINGS) - 1;

    /* bearings of another window, loaded and then cleared by the bad packet */
    iue_packet_write(input, scene_for(109, IUE_SCENE_FULL), IUE_PACKET_BEARINGS);

    scene = scene_for(9, IUE_SCENE_FULL);
    iue_packet_write(input, scene, IUE_PACKET_POSES);
    iue_packet_write(input, scene, IUE_PACKET_PRIOR_MEAN);

    /* well framed, one beat short of the table */
    iue_packet_header(input, IUE_PACKET_BEARINGS, length, NULL);
    iue_packet_payload(input, scene, IUE_PACKET_BEARINGS);
    input->count--;
    input->beat[input->count - 1].last = 1;

    iue_packet_write(input, scene, IUE_PACKET_PRIOR_INFO);
    iue_packet_write(input, scene, IUE_PACKET_TRACKS);
    iue_packet_write(input, scene, IUE_PACKET_BEARINGS);
}

static void build_early_tlast(iue_stream_t *input)
{
    const iue_scene_t *scene;
    iue_stream_t other;
    int i;

    scene = scene_for(10, IUE_SCENE_FULL);
    iue_packet_write(input, scene, IUE_PACKET_POSES);
    iue_packet_write(input, scene, IUE_PACKET_PRIOR_MEAN);

    /* poses of another window, cut after ten beats */
    iue_stream_init(&other);
    iue_packet_payload(&other, scene_for(110, IUE_SCENE_FULL), IUE_PACKET_POSES);
    iue_packet_header(input, IUE_PACKET_POSES, iue_packet_length(IUE_PACKET_POSES), NULL);
    for (i = 0; i < 10; i++)
        *iue_stream_push(input) = other.beat[i];
    input->beat[input->count - 1].last = 1;
    iue_stream_free(&other);

    /* a header that carries tlast */
    iue_packet_header(input, IUE_PACKET_PRIOR_MEAN, iue_packet_length(IUE_PACKET_PRIOR_MEAN), NULL);
    input->beat[input->count - 1].last = 1;

    scene = scene_for(10, IUE_SCENE_FULL);
    iue_packet_write(input, scene, IUE_PACKET_PRIOR_INFO);
    iue_packet_write(input, scene, IUE_PACKET_TRACKS);
    iue_packet_write(input, scene, IUE_PACKET_BEARINGS);
    iue_packet_write(input, scene, IUE_PACKET_PRIOR_MEAN);
    iue_packet_write(input, scene, IUE_PACKET_POSES);
}

static void build_late_tlast(iue_stream_t *input)
{
    const iue_scene_t *scene;
    iue_beat_t *beat;

    scene = scene_for(11, IUE_SCENE_FULL);
    iue_packet_write(input, scene, IUE_PACKET_POSES);
    iue_packet_write(input, scene, IUE_PACKET_TRACKS);

    /* tracks of another window, running two beats past the table with a header look-alike */
    iue_packet_write(input, scene_for(111, IUE_SCENE_FULL), IUE_PACKET_TRACKS);
    input->beat[input->count - 1].last = 0;
    beat = iue_stream_push(input);
    beat->value[0] = (uint32_t)iue_packet_length(IUE_PACKET_POSES) << 16 | IUE_PACKET_POSES;
    beat = iue_stream_push(input);
    beat->last = 1;

    scene = scene_for(11, IUE_SCENE_FULL);
    iue_packet_write(input, scene, IUE_PACKET_PRIOR_MEAN);
    iue_packet_write(input, scene, IUE_PACKET_PRIOR_INFO);
    iue_packet_write(input, scene, IUE_PACKET_BEARINGS);
    iue_packet_write(input, scene, IUE_PACKET_TRACKS);
}

/* Twin agreement */

static int beats_equal(const iue_beat_t *a, const iue_beat_t *b)
{
    return a->last == b->last && !memcmp(a->value, b->value, sizeof a->value);
}

/* Every beat equal but the inactive track's feature beat, which returns as it was sent */
static int agree_inactive(const iue_stream_t *output, const iue_stream_t *twin_output)
{
    static const uint32_t zero[4];
    int skip = FEATURE_BEAT(INACTIVE_TRACK);
    int i, differ = 0;

    if (output->count != twin_output->count || output->count <= skip) {
        printf("  FAIL: the output has %d beats and the twin's %d\n", output->count, twin_output->count);
        return 1;
    }
    if (memcmp(output->beat[skip].value, zero, sizeof zero)) {
        printf("  FAIL: the zero-filled track %d returns a feature beat that is not zero\n", INACTIVE_TRACK);
        differ = 1;
    }
    for (i = 0; i < output->count; i++)
        if (i != skip && !beats_equal(&output->beat[i], &twin_output->beat[i])) {
            printf("  FAIL: output beat %d differs from the twin's\n", i);
            differ = 1;
            break;
        }
    if (!differ)
        printf("  twin: every output beat but the feature of track %d equal\n", INACTIVE_TRACK);
    return differ;
}

/* The corrected rotation of every clone equal up to the sign of the quaternion */
static int agree_rotation(const iue_stream_t *output, const iue_stream_t *twin_output)
{
    double largest = 0.0;
    int k, i, sign;

    if (output->count != twin_output->count || output->count < 2 + 2 * IUE_CLONES) {
        printf("  FAIL: the output has %d beats and the twin's %d\n", output->count, twin_output->count);
        return 1;
    }
    for (k = 0; k < IUE_CLONES; k++) {
        const uint32_t *a = output->beat[1 + 2 * k].value;
        const uint32_t *b = twin_output->beat[1 + 2 * k].value;
        double apart[2] = { 0.0, 0.0 };

        for (sign = 0; sign < 2; sign++)
            for (i = 0; i < 4; i++) {
                double d = fabs((double)iue_float(a[i]) - (sign ? -1.0 : 1.0) * (double)iue_float(b[i]));

                apart[sign] = d > apart[sign] ? d : apart[sign];
            }
        if (apart[1] < apart[0])
            apart[0] = apart[1];
        if (!(apart[0] <= ROTATION_LIMIT))
            printf("  FAIL: the rotation of clone %d differs from the twin's by %.3e\n", k, apart[0]);
        if (!(apart[0] <= largest))
            largest = apart[0];
    }
    printf("  twin: rotations agree up to sign within %.2e (limit %.0e)\n", largest, ROTATION_LIMIT);
    return !(largest <= ROTATION_LIMIT);
}

static int agree_exactly(const iue_stream_t *output, const iue_stream_t *twin_output)
{
    int i;

    if (output->count != twin_output->count) {
        printf("  FAIL: the output has %d beats and the twin's %d\n", output->count, twin_output->count);
        return 1;
    }
    for (i = 0; i < output->count; i++)
        if (!beats_equal(&output->beat[i], &twin_output->beat[i])) {
            printf("  FAIL: output beat %d differs from the twin's\n", i);
            return 1;
        }
    printf("  twin: every output beat equal\n");
    return 0;
}

static const case_t cases[] = {
    { "workload", 2, build_workload, -1, -1, NULL, NULL },
    { "partial", 2, build_partial, -1, -1, NULL, NULL },
    { "iter4", 4, build_iter4, -1, -1, NULL, NULL },
    { "pivot_fail", 1, build_pivot_fail, -1, -1, NULL, NULL },
    { "feature_pivot_fail", 1, build_feature_pivot_fail, -1, -1, NULL, NULL },
    { "nan", 1, build_nan, -1, -1, NULL, NULL },
    { "malformed_type", 1, build_malformed_type, -1, -1, NULL, NULL },
    { "malformed_length", 1, build_malformed_length, -1, -1, NULL, NULL },
    { "early_tlast", 1, build_early_tlast, -1, -1, NULL, NULL },
    { "late_tlast", 1, build_late_tlast, -1, -1, NULL, NULL },
    { "inactive_track", 1, build_inactive_track, 0, 0, build_inactive_track_twin, agree_inactive },
    { "negated_clone", 2, build_negated_clone, 0, 0, build_negated_clone_twin, agree_rotation },
    { "prior_nan", 1, build_prior_nan, 3, 2, NULL, NULL },
    { "prior_row96", 1, build_prior_row96, 0, 0, build_prior_row96_twin, agree_exactly },
};

#define CASE_COUNT ((int)(sizeof cases / sizeof cases[0]))

static const char *file_names[3] = { "input.hex", "expected.hex", "case.hex" };

/* Engine runs */

static void run_engine(iue_mem_t *mem, int lanes, int iterations, iue_result_t *result)
{
    memset(result, 0, sizeof *result);
    if (iue_run(mem, lanes, iterations, result) < 0) {
        fprintf(stderr, "error: the engine model rejected the run at LANES %d\n", lanes);
        exit(2);
    }
}

static int same_packet(const iue_stream_t *a, const iue_stream_t *b)
{
    int i;

    if (a->count != b->count)
        return 0;
    for (i = 0; i < a->count; i++) {
        int words = i == a->count - 1 ? 3 : 4;

        /* the status beat ends with the lane-dependent cycle count */
        if (a->beat[i].last != b->beat[i].last || memcmp(a->beat[i].value, b->beat[i].value, words * sizeof(uint32_t)))
            return 0;
    }
    return 1;
}

static void fill_unloaded(iue_mem_t *mem, uint64_t seed)
{
    uint64_t x = seed;
    int w, r;

    /* finite values in [1, 2) with a random fraction */
    for (w = 0; w < 3072; w++) {
        if (w >= IUE_PRIOR_WORD && w < IUE_PRIOR_WORD + IUE_FACTOR_WORDS)
            continue;
        for (r = 0; r < 4; r++) {
            x = x * 6364136223846793005ull + 1442695040888963407ull;
            mem->hess[w][r] = 0x3F800000u | (uint32_t)(x >> 41);
        }
    }
    for (w = 0; w < 256; w++) {
        x = x * 6364136223846793005ull + 1442695040888963407ull;
        mem->grad[w] = 0x3F800000u | (uint32_t)(x >> 41);
    }
}

static const char *code_name(int code)
{
    static const char *names[] = { "complete", "reduced pivot", "feature pivot", "NaN or infinity", "aborted" };

    return code >= 0 && code <= 4 ? names[code] : "unknown";
}

/* Checks the bit-exact run against the double-precision reference, iteration by iteration */
static int compare_reference(const iue_mem_t *window, int iterations, const iue_mem_t *final_mem,
                             const iue_result_t *final_result)
{
    iue_reference_t *ref = malloc(sizeof *ref);
    iue_reference_t *start = malloc(sizeof *start);
    iue_reference_t *engine = malloc(sizeof *engine);
    iue_mem_t *mem = malloc(sizeof *mem);
    double cost_ref, cost_engine, previous_ref, previous_engine;
    int failed = 0;
    int i, code, index;

    iue_reference_load(ref, window);
    memcpy(start, ref, sizeof *start);
    previous_ref = previous_engine = iue_reference_cost(ref);
    printf("    reference: start cost %.6e\n", previous_ref);
    printf("    %-4s %-13s %-13s %-9s %-9s %-9s %-9s\n", "iter", "cost ref", "cost engine", "clone", "feature",
           "clone dx", "feat dx");

    for (i = 1; i <= iterations; i++) {
        iue_result_t result;
        iue_agreement_t agreement;

        code = iue_reference_iterate(ref, &index);
        if (i < iterations) {
            memcpy(mem, window, sizeof *mem);
            run_engine(mem, LANES_EXPECTED, i, &result);
        } else {
            memcpy(mem, final_mem, sizeof *mem);
            result = *final_result;
        }

        /* a failing window must fail the same way in both */
        if (code || result.code) {
            printf("    iteration %d: reference %s (%d), engine %s (%d)\n", i, code_name(code), index,
                   code_name(result.code), result.index);
            if (code != result.code || (code != 3 && index != result.index)) {
                printf("    FAIL: the reference and the engine end differently\n");
                failed = 1;
            }
            break;
        }

        iue_reference_compare(ref, start, mem, &agreement);
        memcpy(engine, ref, sizeof *engine);
        iue_reference_take_estimate(engine, mem);
        cost_ref = iue_reference_cost(ref);
        cost_engine = iue_reference_cost(engine);
        printf("    %-4d %-13.6e %-13.6e %-9.2e %-9.2e %-9.2e %-9.2e\n", i, cost_ref, cost_engine, agreement.clone,
               agreement.feature, agreement.clone_step, agreement.feature_step);

        if (agreement.clone > AGREEMENT_LIMIT || agreement.feature > AGREEMENT_LIMIT) {
            printf("    FAIL: estimates differ by more than %.0e\n", AGREEMENT_LIMIT);
            failed = 1;
        }
        if (!agreement.unchanged) {
            printf("    FAIL: a track with a zero mask changed\n");
            failed = 1;
        }
        /* Allow the cost to settle once converged, because FP32 rounding then moves it either way. */
        if (!(cost_ref < previous_ref * (1.0 + COST_SETTLED)) || !(cost_engine < previous_engine * (1.0 + COST_SETTLED))
            || (i == 1 && !(cost_ref < previous_ref && cost_engine < previous_engine))) {
            printf("    FAIL: the cost did not decrease\n");
            failed = 1;
        }
        if (i == iterations)
            printf("    factor: below diagonal %.2e, diagonal against pivot %.2e, against its root %.2e, "
                   "gradient row %.2e of %.2e\n", agreement.factor, agreement.diagonal, agreement.diagonal_root,
                   agreement.solved, agreement.solved_largest);
        previous_ref = cost_ref;
        previous_engine = cost_engine;
    }

    free(ref);
    free(start);
    free(engine);
    free(mem);
    return failed;
}

/* Runs one complete window at every lane count and appends its output packet */
static void run_window(iue_mem_t *mem, int iterations, outcome_t *outcome)
{
    iue_mem_t *window = malloc(sizeof *window);
    iue_mem_t *other = malloc(sizeof *other);
    iue_mem_t *expected_mem = malloc(sizeof *expected_mem);
    iue_stream_t packet, other_packet;
    iue_result_t result;
    int lanes_differ = 0;
    int lanes;

    memcpy(window, mem, sizeof *window);
    iue_stream_init(&packet);
    iue_stream_init(&other_packet);

    /* take the expected output at the planned lane count */
    memcpy(expected_mem, window, sizeof *expected_mem);
    run_engine(expected_mem, LANES_EXPECTED, iterations, &outcome->result);
    iue_packet_output(&packet, expected_mem, &outcome->result);
    printf("    LANES %d: %s, index %d, %d iterations, longest iteration %u cycles, %d output beats\n", LANES_EXPECTED,
           code_name(outcome->result.code), outcome->result.index, outcome->result.iterations_done,
           outcome->result.cycles_max, packet.count);

    /* require the same packet at every lane count */
    for (lanes = LANES_MIN; lanes <= LANES_MAX; lanes++) {
        uint32_t *cycles = &outcome->cycles[lanes - LANES_MIN];

        if (lanes == LANES_EXPECTED) {
            if (outcome->result.cycles_max > *cycles)
                *cycles = outcome->result.cycles_max;
            continue;
        }
        memcpy(other, window, sizeof *other);
        run_engine(other, lanes, iterations, &result);
        other_packet.count = 0;
        iue_packet_output(&other_packet, other, &result);
        if (!same_packet(&packet, &other_packet)) {
            printf("    FAIL: the output at LANES %d differs from LANES %d\n", lanes, LANES_EXPECTED);
            lanes_differ = 1;
        }
        if (result.cycles_max > *cycles)
            *cycles = result.cycles_max;
    }
    if (lanes_differ)
        outcome->failed = 1;
    else
        printf("    same output at LANES %d to %d\n", LANES_MIN, LANES_MAX);

    /* rerun with the unloaded memory filled, which must not matter */
    memcpy(other, window, sizeof *other);
    fill_unloaded(other, 0x1234u + (uint64_t)outcome->windows);
    run_engine(other, LANES_EXPECTED, iterations, &result);
    other_packet.count = 0;
    iue_packet_output(&other_packet, other, &result);
    if (!same_packet(&packet, &other_packet) || result.cycles_max != outcome->result.cycles_max) {
        printf("    FAIL: the output depends on memory contents that the window does not load\n");
        outcome->failed = 1;
    } else {
        printf("    same output with the unloaded memory filled\n");
    }

    if (compare_reference(window, iterations, expected_mem, &outcome->result))
        outcome->failed = 1;

    iue_stream_append(&outcome->expected, &packet);
    memcpy(mem, expected_mem, sizeof *mem);
    outcome->windows++;

    iue_stream_free(&packet);
    iue_stream_free(&other_packet);
    free(window);
    free(other);
    free(expected_mem);
}

/* Case files */

static int write_beats(const char *path, const char *title, const iue_stream_t *stream)
{
    FILE *file = fopen(path, "w");
    int i;

    if (!file) {
        fprintf(stderr, "error: cannot write %s: %s\n", path, strerror(errno));
        return 1;
    }
    fprintf(file, "// %s, generated by the reference model (model/main.c, make cases): tlast, tdata[127:0]\n", title);
    for (i = 0; i < stream->count; i++) {
        const iue_beat_t *beat = &stream->beat[i];

        fprintf(file, "%d%08X%08X%08X%08X\n", beat->last ? 1 : 0, (unsigned)beat->value[3], (unsigned)beat->value[2],
                (unsigned)beat->value[1], (unsigned)beat->value[0]);
    }
    return fclose(file) != 0;
}

static int write_words(const char *path, const char *title, const uint32_t *words, int count)
{
    FILE *file = fopen(path, "w");
    int i;

    if (!file) {
        fprintf(stderr, "error: cannot write %s: %s\n", path, strerror(errno));
        return 1;
    }
    fprintf(file, "// %s, generated by the reference model (model/main.c, make cases): iterations, result code, "
                  "input beats, output beats, result index, cycles at LANES 4 to 10\n", title);
    for (i = 0; i < count; i++)
        fprintf(file, "%08X\n", (unsigned)words[i]);
    return fclose(file) != 0;
}

static int make_directory(const char *path)
{
    if (mkdir(path, 0777) == 0 || errno == EEXIST)
        return 0;
    fprintf(stderr, "error: cannot create %s: %s\n", path, strerror(errno));
    return 1;
}

/* Feeds the input stream unit and runs each complete window */
static void run_input(const iue_stream_t *input, int iterations, outcome_t *outcome)
{
    iue_stream_in_t unit;
    iue_mem_t *mem = calloc(1, sizeof *mem);
    int i;

    iue_stream_in_reset(&unit);
    for (i = 0; i < input->count; i++) {
        if (iue_stream_in_beat(&unit, mem, &input->beat[i])) {
            printf("  window %d complete at input beat %d\n", outcome->windows + 1, i + 1);
            run_window(mem, iterations, outcome);
        }
    }
    if (unit.open || unit.dropping) {
        printf("  FAIL: the input ends inside a packet\n");
        outcome->failed = 1;
    }
    if (outcome->windows == 0) {
        printf("  FAIL: no window completed\n");
        outcome->failed = 1;
    }
    free(mem);
}

/* Runs the twin input and compares its output with the case's */
static int check_twin(const case_t *spec, const outcome_t *outcome)
{
    iue_stream_t input;
    outcome_t twin;
    int failed;

    printf("  twin of %s\n", spec->name);
    memset(&twin, 0, sizeof twin);
    iue_stream_init(&twin.expected);
    iue_stream_init(&input);
    spec->twin(&input);
    run_input(&input, spec->iterations, &twin);
    failed = twin.failed | spec->agree(&outcome->expected, &twin.expected);

    iue_stream_free(&input);
    iue_stream_free(&twin.expected);
    return failed;
}

static int generate_case(const case_t *spec, const char *directory)
{
    iue_stream_t input;
    outcome_t outcome;
    uint32_t words[12];
    char path[4096], title[256];
    int failed, i;

    printf("case %s: %d iterations\n", spec->name, spec->iterations);
    memset(&outcome, 0, sizeof outcome);
    iue_stream_init(&outcome.expected);
    iue_stream_init(&input);
    spec->build(&input);
    run_input(&input, spec->iterations, &outcome);

    /* check the planned ending and the twin */
    if (spec->code >= 0 && (outcome.result.code != spec->code || outcome.result.index != spec->index)) {
        printf("  FAIL: the run ends %s (%d) with index %d, the case expects %s (%d) with index %d\n",
               code_name(outcome.result.code), outcome.result.code, outcome.result.index, code_name(spec->code),
               spec->code, spec->index);
        outcome.failed = 1;
    }
    if (spec->twin && check_twin(spec, &outcome))
        outcome.failed = 1;

    /* write the files */
    words[0] = (uint32_t)spec->iterations;
    words[1] = (uint32_t)outcome.result.code;
    words[2] = (uint32_t)input.count;
    words[3] = (uint32_t)outcome.expected.count;
    words[4] = (uint32_t)outcome.result.index;
    for (i = 0; i <= LANES_MAX - LANES_MIN; i++)
        words[5 + i] = outcome.cycles[i];

    snprintf(path, sizeof path, "%s/%s", directory, spec->name);
    failed = make_directory(path);
    snprintf(title, sizeof title, "Case %s input", spec->name);
    snprintf(path, sizeof path, "%s/%s/%s", directory, spec->name, file_names[0]);
    failed |= write_beats(path, title, &input);
    snprintf(title, sizeof title, "Case %s expected output, status cycles at LANES %d", spec->name, LANES_EXPECTED);
    snprintf(path, sizeof path, "%s/%s/%s", directory, spec->name, file_names[1]);
    failed |= write_beats(path, title, &outcome.expected);
    snprintf(title, sizeof title, "Case %s", spec->name);
    snprintf(path, sizeof path, "%s/%s/%s", directory, spec->name, file_names[2]);
    failed |= write_words(path, title, words, 12);
    printf("  %d input beats, %d output beats, %s\n", input.count, outcome.expected.count,
           outcome.failed ? "FAIL" : "pass");

    iue_stream_free(&input);
    iue_stream_free(&outcome.expected);
    return failed | outcome.failed;
}

static int generate_all(const char *directory)
{
    int failures = 0;
    int i;

    if (make_directory(directory))
        return 1;
    for (i = 0; i < CASE_COUNT; i++)
        failures += generate_case(&cases[i], directory) != 0;
    printf("%d cases written to %s, %d failed\n", CASE_COUNT, directory, failures);
    return failures != 0;
}

/* Compares two files line by line, reporting the first difference */
static int compare_file(const char *expected_path, const char *actual_path)
{
    FILE *expected = fopen(expected_path, "r");
    FILE *actual = fopen(actual_path, "r");
    char a[512], b[512];
    int line = 0;
    int differs = 0;

    if (!expected || !actual) {
        printf("  missing %s\n", expected ? actual_path : expected_path);
        differs = 1;
    }
    while (!differs) {
        char *got_a = fgets(a, sizeof a, expected);
        char *got_b = fgets(b, sizeof b, actual);

        line++;
        if (!got_a && !got_b)
            break;
        if (!got_a || !got_b || strcmp(a, b)) {
            printf("  %s differs at line %d\n", actual_path, line);
            differs = 1;
        }
    }
    if (expected)
        fclose(expected);
    if (actual)
        fclose(actual);
    return differs;
}

static int check_all(const char *directory)
{
    char temporary[] = "/tmp/iue_cases.XXXXXX";
    char fresh[4096], committed[4096];
    int differences = 0;
    int generated;
    int i, f;

    if (!mkdtemp(temporary)) {
        fprintf(stderr, "error: cannot create a temporary folder: %s\n", strerror(errno));
        return 1;
    }
    printf("regenerating the cases in %s\n", temporary);
    generated = generate_all(temporary);

    /* compare every file of every case */
    for (i = 0; i < CASE_COUNT; i++) {
        int case_differs = 0;

        for (f = 0; f < 3; f++) {
            snprintf(fresh, sizeof fresh, "%s/%s/%s", temporary, cases[i].name, file_names[f]);
            snprintf(committed, sizeof committed, "%s/%s/%s", directory, cases[i].name, file_names[f]);
            case_differs |= compare_file(fresh, committed);
            remove(fresh);
        }
        snprintf(fresh, sizeof fresh, "%s/%s", temporary, cases[i].name);
        rmdir(fresh);
        printf("check %s: %s\n", cases[i].name, case_differs ? "DIFFERS" : "same");
        differences += case_differs;
    }
    rmdir(temporary);

    if (generated)
        printf("check: the regenerated cases failed their own checks\n");
    printf("check: %d of %d cases differ from %s\n", differences, CASE_COUNT, directory);
    return differences != 0 || generated;
}

/* The first workload window, as the input stream loads it */
static iue_mem_t *first_window(void)
{
    iue_stream_t input;
    iue_stream_in_t unit;
    iue_mem_t *window = calloc(1, sizeof *window);
    int i;

    iue_stream_init(&input);
    write_window(&input, 1, IUE_SCENE_FULL, type_order);
    iue_stream_in_reset(&unit);
    for (i = 0; i < input.count; i++)
        iue_stream_in_beat(&unit, window, &input.beat[i]);
    iue_stream_free(&input);
    return window;
}

static int report_count(void)
{
    iue_mem_t *window = first_window();
    int failed = iue_count_report(window);

    free(window);
    return failed;
}

static int report_cycles(void)
{
    static const int lane_counts[3] = { 4, 8, 10 };
    iue_mem_t *window = first_window();
    iue_mem_t *mem = malloc(sizeof *mem);
    int missed = 0;
    int i;

    printf("full window, iteration 2\n");
    printf("%-6s %-10s %-10s %-8s\n", "LANES", "cycles", "target", "margin");
    for (i = 0; i < 3; i++) {
        int lanes = lane_counts[i];
        long target = 1440000L / lanes;
        iue_result_t result;
        long cycles;

        memcpy(mem, window, sizeof *mem);
        run_engine(mem, lanes, 2, &result);
        cycles = (long)result.cycles_iter[1];
        if (result.code || result.iterations_done != 2)
            cycles = -1;
        printf("%-6d %-10ld %-10ld %+.2f%%%s\n", lanes, cycles, target, 100.0 * (double)(target - cycles) / (double)target,
               cycles < 0 ? "  (run failed)" : cycles > target ? "  MISS" : "");
        missed |= cycles < 0 || cycles > target;
    }

    free(window);
    free(mem);
    return missed;
}

/* Words of one lane count's program in a ROM file written by iue_rom */
static int read_rom_program(const char *path, int lanes, iue_program_t *program)
{
    char line[512], header[64];
    FILE *in = fopen(path, "r");
    int inside = 0;

    if (!in) {
        perror(path);
        return 1;
    }
    memset(program, 0, sizeof *program);
    snprintf(header, sizeof header, "if (LANES == %d) begin", lanes);
    while (fgets(line, sizeof line, in)) {
        unsigned address, bits;
        char digits[64];
        size_t count;
        iue_word_t word = { 0, 0, 0 };

        if (strstr(line, "if (LANES == ")) {
            inside = strstr(line, header) != NULL;
            continue;
        }
        if (!inside || sscanf(line, " 15'd%u: word = %u'h%63[0-9a-fA-F];", &address, &bits, digits) != 3)
            continue;
        count = strlen(digits);
        if (bits != (unsigned)iue_word_bits() || count > 35 || (int)address != program->length) {
            fprintf(stderr, "%s: word %u at %d lanes does not fit the %d-bit program\n", path, address, lanes,
                    iue_word_bits());
            fclose(in);
            return 1;
        }
        word.low = strtoull(digits + (count > 16 ? count - 16 : 0), NULL, 16);
        digits[count > 16 ? count - 16 : 0] = 0;
        if (count > 16) {
            word.high = strtoull(digits + (count > 32 ? count - 32 : 0), NULL, 16);
            digits[count > 32 ? count - 32 : 0] = 0;
            if (count > 32)
                word.top = strtoull(digits, NULL, 16);
        }
        if (program->length == program->capacity) {
            program->capacity = program->capacity ? 2 * program->capacity : 4096;
            program->code = realloc(program->code, (size_t)program->capacity * sizeof *program->code);
        }
        iue_decode(word, &program->code[program->length++]);
    }
    fclose(in);
    if (program->length == 0) {
        fprintf(stderr, "%s: no program for %d lanes\n", path, lanes);
        return 1;
    }
    return 0;
}

/* Iteration 2 of the full window with the programs of a ROM file */
static int report_rom_cycles(const char *path)
{
    static const int lane_counts[3] = { 4, 8, 10 };
    iue_mem_t *window = first_window();
    iue_mem_t *mem = malloc(sizeof *mem);
    int failed = 0;
    int i;

    iue_select_rf(IUE_RF_MAX);
    printf("full window, iteration 2, programs of %s\n", path);
    printf("%-6s %-10s %-8s\n", "LANES", "cycles", "words");
    for (i = 0; i < 3; i++) {
        iue_program_t program;
        iue_result_t result;
        long cycles;

        if (read_rom_program(path, lane_counts[i], &program)) {
            failed = 1;
            continue;
        }
        memcpy(mem, window, sizeof *mem);
        memset(&result, 0, sizeof result);
        if (iue_execute(&program, mem, lane_counts[i], 2, &result) < 0 || result.code || result.iterations_done != 2)
            cycles = -1;
        else
            cycles = (long)result.cycles_iter[1];
        printf("%-6d %-10ld %-8d%s\n", lane_counts[i], cycles, program.length, cycles < 0 ? "  (run failed)" : "");
        failed |= cycles < 0;
        iue_program_free(&program);
    }
    free(window);
    free(mem);
    return failed;
}

static int usage(void)
{
    fprintf(stderr, "usage: iue_model cases DIR | check DIR | cycles | cycles-rom FILE | count | stream\n");
    return 2;
}

int main(int argc, char **argv)
{
    setvbuf(stdout, NULL, _IOLBF, 0);
    iue_attach_streamer(iue_stream_expand, NULL);
    if (argc == 3 && !strcmp(argv[1], "cases"))
        return generate_all(argv[2]);
    if (argc == 3 && !strcmp(argv[1], "check"))
        return check_all(argv[2]);
    if (argc == 2 && !strcmp(argv[1], "cycles"))
        return report_cycles();
    if (argc == 3 && !strcmp(argv[1], "cycles-rom"))
        return report_rom_cycles(argv[2]);
    if (argc == 2 && !strcmp(argv[1], "count"))
        return report_count();
    if (argc == 2 && !strcmp(argv[1], "stream"))
        return iue_stream_report();
    return usage();
}
