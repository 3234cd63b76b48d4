/* Model self-test */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/wait.h>
#include <unistd.h>
#include "iue_isa.h"
#include "iue_packet.h"
#include "iue_scene.h"
#include "iue_stream.h"

/* Micro-operations that the test streamer hands to every STREAM word */
static iue_micro_t test_stream[24];
static int test_stream_length;

static int test_streamer(const iue_instr_t *word, const uint32_t *ar, int lanes, iue_micro_list_t *list)
{
    (void)word;
    (void)ar;
    (void)lanes;
    if (list->capacity < test_stream_length) {
        list->capacity = test_stream_length;
        list->op = realloc(list->op, sizeof(iue_micro_t) * (size_t)list->capacity);
    }
    memcpy(list->op, test_stream, sizeof(iue_micro_t) * (size_t)test_stream_length);
    list->length = test_stream_length;
    return 0;
}

static void micro_copy(iue_micro_t *m, int dst, int source)
{
    m->word.fma_en = 1;
    m->word.fma_dst = (unsigned)dst;
    m->word.fma_a = (unsigned)source;
    m->word.fma_b = IUE_OPERAND_ONE;
    m->word.fma_c = IUE_OPERAND_ZERO;
    m->fma_lanes = 0xF;
}

static void micro_lanes(iue_micro_t *m, unsigned op, int rf, uint32_t word, uint32_t step)
{
    int lane;

    m->mem_op = op;
    m->mem_rf = (unsigned)rf;
    m->mem_lanes = 0xF;
    for (lane = 0; lane < 4; lane++)
        m->address[lane] = word + step * (uint32_t)lane;
}

static void micro_bcw(iue_micro_t *m, unsigned half, uint32_t word)
{
    m->mem_op = IUE_LOAD_BCW;
    m->half = half;
    m->address[0] = word;
}

/* Runs a hand-written program in a child and reports whether the model rejected it */
static int rejected(const char *name, const iue_instr_t *code, int length)
{
    static iue_mem_t mem;
    iue_program_t program = { (iue_instr_t *)code, length, length };
    iue_result_t status;
    int wait_status;
    pid_t child;

    fflush(stdout);
    child = fork();
    if (child == 0) {
        if (!freopen("/dev/null", "w", stderr))
            _exit(3);
        iue_execute(&program, &mem, 4, 1, &status);
        _exit(0);
    }
    waitpid(child, &wait_status, 0);
    printf("selftest: %-34s %s\n", name, WIFSIGNALED(wait_status) ? "rejected" : "accepted");
    return WIFSIGNALED(wait_status);
}

static int check_rejections(void)
{
    iue_instr_t code[16];
    int failures = 0;

    /* Accept a program that only ends */
    memset(code, 0, sizeof(code));
    code[0].ctrl_op = IUE_END;
    failures += rejected("END alone", code, 1);

    /* Read bc before any write */
    memset(code, 0, sizeof(code));
    code[3].fma_en = 1;
    code[3].fma_a = IUE_OPERAND_BC;
    code[3].fma_b = IUE_OPERAND_ONE;
    code[3].fma_c = IUE_OPERAND_ZERO;
    code[4].ctrl_op = IUE_END;
    failures += !rejected("bc read before any write", code, 5);

    /* Land a load and an FMA on one entry in the same cycle */
    memset(code, 0, sizeof(code));
    code[0].mem_op = IUE_LOAD_ALL;
    code[0].mem_sel = IUE_SEL_HESS;
    code[2].fma_en = 1;
    code[2].fma_a = IUE_OPERAND_ONE;
    code[2].fma_b = IUE_OPERAND_ONE;
    code[2].fma_c = IUE_OPERAND_ZERO;
    code[9].ctrl_op = IUE_END;
    failures += !rejected("two writes land in one cycle", code, 10);

    /* Address past the Hessian banks */
    memset(code, 0, sizeof(code));
    code[0].mem_op = IUE_LOAD_LANES;
    code[0].mem_offset = 3070;
    code[9].ctrl_op = IUE_END;
    failures += !rejected("address outside a memory", code, 10);

    /* Open a loop that never closes */
    memset(code, 0, sizeof(code));
    code[0].ctrl_op = IUE_LOOP;
    code[0].ctrl_value = 2;
    code[1].ctrl_op = IUE_END;
    failures += !rejected("unbalanced loop", code, 2);

    /* Stream with no streamer attached */
    memset(code, 0, sizeof(code));
    code[0].ctrl_op = IUE_STREAM;
    code[1].ctrl_op = IUE_END;
    failures += !rejected("STREAM without a streamer", code, 2);

    /* Send two bcw entries down the tree in one FMA */
    iue_attach_streamer(test_streamer, NULL);
    memset(test_stream, 0, sizeof(test_stream));
    micro_bcw(&test_stream[0], 0, 0);
    micro_copy(&test_stream[10], 0, IUE_OPERAND_BCW);
    test_stream[10].word.fma_b = IUE_OPERAND_BCW + 1;
    test_stream_length = 11;
    failures += !rejected("two broadcast operands", code, 2);

    /* Put two lanes of a stream access in one bank */
    memset(test_stream, 0, sizeof(test_stream));
    micro_lanes(&test_stream[0], IUE_LOAD_LANES, 0, 0, 12);
    test_stream_length = 1;
    failures += !rejected("stream access in one bank", code, 2);

    /* A stream word that carries an FMA, and a stream right after a NAN_CHECK */
    test_stream_length = 0;
    memset(code, 0, sizeof(code));
    code[0].ctrl_op = IUE_STREAM;
    code[0].fma_en = 1;
    code[0].fma_a = IUE_OPERAND_ONE;
    code[0].fma_b = IUE_OPERAND_ONE;
    code[0].fma_c = IUE_OPERAND_ZERO;
    code[8].ctrl_op = IUE_END;
    failures += !rejected("STREAM word with an FMA", code, 9);
    memset(code, 0, sizeof(code));
    code[0].ctrl_op = IUE_NAN_CHECK;
    code[2].ctrl_op = IUE_STREAM;
    code[3].ctrl_op = IUE_END;
    failures += !rejected("STREAM two words after NAN_CHECK", code, 4);
    code[2].ctrl_op = IUE_CTRL_NONE;
    code[3].ctrl_op = IUE_STREAM;
    code[4].ctrl_op = IUE_END;
    failures += rejected("STREAM three words after NAN_CHECK", code, 5);
    iue_attach_streamer(NULL, NULL);
    return failures;
}

static void fma_copy(iue_instr_t *in, int dst, int source)
{
    in->fma_en = 1;
    in->fma_dst = (unsigned)dst;
    in->fma_a = (unsigned)source;
    in->fma_b = IUE_OPERAND_ONE;
    in->fma_c = IUE_OPERAND_ZERO;
}

static void store_word(iue_instr_t *in, int word)
{
    in->mem_op = IUE_STORE_LANES;
    in->mem_offset = (unsigned)word;
}

static int expect(const char *name, uint32_t value, uint32_t wanted)
{
    printf("selftest: %-34s %08x, expected %08x\n", name, value, wanted);
    return value != wanted;
}

/* Readers around a landing: a reader sees the latest write landed by its read cycle */
static int check_read_cycles(void)
{
    static iue_mem_t mem;
    iue_instr_t code[24];
    iue_program_t program = { code, 24, 24 };
    iue_result_t status;
    int failures = 0;

    /* rf: an FMA lands at 6, a store reads two cycles after its issue */
    memset(code, 0, sizeof(code));
    memset(&mem, 0, sizeof(mem));
    fma_copy(&code[0], 0, IUE_OPERAND_ONE);
    store_word(&code[3], 100);
    store_word(&code[4], 110);
    fma_copy(&code[5], 1, 0);
    fma_copy(&code[6], 2, 0);
    store_word(&code[12], 120);
    code[13].ctrl_op = IUE_END;
    iue_execute(&program, &mem, 4, 1, &status);
    failures += expect("store 3 cycles after the FMA", mem.hess[100][0], 0);
    failures += expect("store 4 cycles after the FMA", mem.hess[110][0], 0x3F800000u);
    failures += expect("FMA 5 cycles after the FMA", mem.hess[120][1], 0);
    failures += expect("FMA 6 cycles after the FMA", mem.hess[120][2], 0x3F800000u);

    /* bc: an immediate, then a LOAD_BC that reaches the lanes at 11 */
    memset(code, 0, sizeof(code));
    memset(&mem, 0, sizeof(mem));
    mem.hess[0][0] = 0x40400000u;
    code[0].xfer_op = IUE_BC_IMM;
    code[0].imm = 0x40000000u;
    code[1].mem_op = IUE_LOAD_BC;
    fma_copy(&code[10], 0, IUE_OPERAND_BC);
    fma_copy(&code[11], 1, IUE_OPERAND_BC);
    store_word(&code[17], 100);
    code[18].ctrl_op = IUE_END;
    iue_execute(&program, &mem, 4, 1, &status);
    failures += expect("bc one cycle before LOAD_BC lands", mem.hess[100][0], 0x40000000u);
    failures += expect("bc when LOAD_BC lands", mem.hess[100][1], 0x40400000u);

    /* Stream: two LOAD_BCW into half 1, read at 9 and 10 cycles after the second, and a LOAD_SPLIT */
    memset(code, 0, sizeof(code));
    memset(&mem, 0, sizeof(mem));
    memset(test_stream, 0, sizeof(test_stream));
    mem.hess[0][1] = 0x40000000u;
    mem.hess[0][2] = 0x40400000u;
    mem.hess[1][1] = 0x40A00000u;
    micro_bcw(&test_stream[0], 1, 1);
    micro_bcw(&test_stream[2], 1, 0);
    micro_lanes(&test_stream[3], IUE_LOAD_SPLIT, 4, 0, 0);
    micro_lanes(&test_stream[8], IUE_STORE_LANES, 4, 120, 1);
    micro_lanes(&test_stream[9], IUE_STORE_LANES, 4, 110, 1);
    micro_copy(&test_stream[11], 0, IUE_OPERAND_BCW + 5);
    micro_copy(&test_stream[12], 1, IUE_OPERAND_BCW + 5);
    micro_lanes(&test_stream[18], IUE_STORE_LANES, 0, 100, 1);
    test_stream_length = 19;
    code[0].ctrl_op = IUE_STREAM;
    code[1].ctrl_op = IUE_END;
    iue_attach_streamer(test_streamer, NULL);
    iue_execute(&program, &mem, 4, 1, &status);
    iue_attach_streamer(NULL, NULL);
    failures += expect("bcw one cycle before LOAD_BCW lands", mem.hess[100][0], 0x40A00000u);
    failures += expect("bcw when LOAD_BCW lands", mem.hess[100][1], 0x40000000u);
    failures += expect("store before LOAD_SPLIT lands", mem.hess[122][0], 0);
    failures += expect("store when LOAD_SPLIT lands, lane 2", mem.hess[112][0], 0x40400000u);
    return failures;
}

/* Engine 2: lane reciprocals, their busy window and load port, and the skewed predicate */
static int check_engine2(void)
{
    static iue_mem_t mem;
    iue_instr_t code[40];
    iue_program_t program = { code, 40, 40 };
    iue_result_t status;
    int failures = 0;

    iue_select_rf(IUE_RF_MAX);

    /* A lane reciprocal at 2 holds the transfers to 6 and the unit's input to 9 at 4 lanes */
    memset(code, 0, sizeof(code));
    code[0].xfer_op = IUE_BC_IMM;
    code[0].imm = 0x40000000u;
    code[2].xfer_op = IUE_RCP_LANES;
    code[5].xfer_op = IUE_BC_IMM;
    code[20].ctrl_op = IUE_END;
    failures += !rejected("transfer 3 cycles after RCP_LANES", code, 21);
    code[5].xfer_op = IUE_XFER_NONE;
    code[6].xfer_op = IUE_BC_IMM;
    failures += rejected("transfer 4 cycles after RCP_LANES", code, 21);
    code[6].xfer_op = IUE_XFER_NONE;
    code[8].xfer_op = IUE_RCP;
    failures += !rejected("RCP 6 cycles after RCP_LANES", code, 21);
    code[8].xfer_op = IUE_XFER_NONE;
    code[9].xfer_op = IUE_RCP;
    failures += rejected("RCP 7 cycles after RCP_LANES", code, 21);

    /* Lane 0's result lands at 14 through the load port, so a load landing there is refused */
    code[9].xfer_op = IUE_XFER_NONE;
    code[6].mem_op = IUE_LOAD_ALL;
    code[6].mem_rf = 4;
    failures += !rejected("load landing with a lane reciprocal", code, 21);
    code[6].mem_op = IUE_MEM_NONE;
    code[5].mem_op = IUE_LOAD_ALL;
    code[5].mem_rf = 4;
    failures += rejected("load landing a cycle earlier", code, 21);

    /* Lane l's reciprocal lands at issue + l + 12 */
    memset(code, 0, sizeof(code));
    memset(&mem, 0, sizeof(mem));
    mem.hess[10][0] = 0x40000000u;
    mem.hess[11][0] = 0x40800000u;
    mem.hess[12][0] = 0x3F000000u;
    mem.hess[13][0] = 0x41000000u;
    code[0].mem_op = IUE_LOAD_LANES;
    code[0].mem_offset = 10;
    code[8].xfer_op = IUE_RCP_LANES;
    fma_copy(&code[22], 8, 0);
    fma_copy(&code[23], 12, 0);
    store_word(&code[30], 100);
    code[31].mem_op = IUE_STORE_LANES;
    code[31].mem_offset = 110;
    code[31].mem_rf = 8;
    code[32].mem_op = IUE_STORE_LANES;
    code[32].mem_offset = 120;
    code[32].mem_rf = 12;
    code[33].ctrl_op = IUE_END;
    iue_execute(&program, &mem, 4, 1, &status);
    failures += expect("lane reciprocal, lane 0", mem.hess[100][0], 0x3F000000u);
    failures += expect("lane reciprocal, lane 2", mem.hess[102][0], 0x40000000u);
    failures += expect("read a cycle before lane 3 lands", mem.hess[113][0], 0x41000000u);
    failures += expect("read when lane 3 lands", mem.hess[123][0], 0x3E000000u);

    /* With the skew bit, lane l tests mask bit ar + l mod 16: ar 14 and mask 0x3 enable lanes 2 and 3 */
    memset(code, 0, sizeof(code));
    memset(&mem, 0, sizeof(mem));
    mem.hess[0][0] = 0x3F800003u;
    code[0].mem_op = IUE_LOAD_ALL;
    code[0].ctrl_op = IUE_AR_SET;
    code[0].ctrl_ar = 1;
    code[0].ctrl_value = 14;
    code[8].xfer_op = IUE_MASK_LOAD;
    fma_copy(&code[10], 4, IUE_OPERAND_ONE);
    code[10].lane_mode = IUE_LANES_PRED;
    code[10].pred_ar = 1 | IUE_PRED_SKEW;
    code[16].mem_op = IUE_STORE_LANES;
    code[16].mem_offset = 100;
    code[16].mem_rf = 4;
    code[17].ctrl_op = IUE_END;
    iue_execute(&program, &mem, 4, 1, &status);
    failures += expect("skewed predicate, lane 1", mem.hess[101][0], 0);
    failures += expect("skewed predicate, lane 2", mem.hess[102][0], 0x3F800000u);
    failures += expect("skewed predicate, lane 3", mem.hess[103][0], 0x3F800000u);

    iue_select_rf(IUE_RF_SIZE);
    return failures;
}

/* Loads one window of the synthetic scene through the input stream */
static void load_window(iue_mem_t *mem, uint64_t seed, iue_scene_kind_t kind)
{
    static iue_scene_t scene;
    static const int order[5] = {
        IUE_PACKET_POSES, IUE_PACKET_PRIOR_MEAN, IUE_PACKET_PRIOR_INFO, IUE_PACKET_TRACKS, IUE_PACKET_BEARINGS
    };
    iue_stream_t input;
    iue_stream_in_t unit;
    int i;

    memset(mem, 0, sizeof(*mem));
    iue_scene_make(&scene, seed, kind);
    iue_stream_init(&input);
    iue_packet_window(&input, &scene, order);
    iue_stream_in_reset(&unit);
    for (i = 0; i < input.count; i++)
        iue_stream_in_beat(&unit, mem, &input.beat[i]);
    iue_stream_free(&input);
}

/* Values of the output state that differ: factor with gradient row, clone poses, track table */
static int count_differences(const iue_mem_t *a, const iue_mem_t *b)
{
    int differ = 0;
    int w, r;

    for (w = 0; w < IUE_TRIANGLE_WORDS; w++)
        for (r = 0; r < 4; r++)
            differ += a->hess[w][r] != b->hess[w][r];
    for (w = 0; w < 128; w++)
        for (r = 0; r < 2; r++)
            differ += a->pose[w][r] != b->pose[w][r];
    for (w = 0; w < 256; w++)
        for (r = 0; r < 4; r++)
            differ += a->track[w][r] != b->track[w][r];
    return differ;
}

int main(void)
{
    static iue_mem_t image, result[3], altered;
    static const int counts[3] = { 4, 8, 10 };
    static const struct {
        const char *name;
        uint64_t seed;
        iue_scene_kind_t kind;
    } windows[2] = { { "full", 1, IUE_SCENE_FULL }, { "partial", 3, IUE_SCENE_PARTIAL } };
    iue_result_t status[3];
    int failures = check_rejections() + check_read_cycles() + check_engine2();
    int i, k, differ;

    /* Expand the STREAM words of the generated program as the model does */
    iue_attach_streamer(iue_stream_expand, NULL);
    for (i = 0; i < 3; i++) {
        iue_program_t program;

        iue_generate(counts[i], &program);
        printf("selftest: %d lanes, program of %d words\n", counts[i], program.length);
        iue_program_free(&program);
    }
    for (k = 0; k < 2; k++) {
        load_window(&image, windows[k].seed, windows[k].kind);
        for (i = 0; i < 3; i++) {
            result[i] = image;
            iue_run(&result[i], counts[i], 2, &status[i]);
            printf("selftest: %s window, %d lanes, code %d, iteration 2 %u cycles (target %u), run %u cycles\n",
                   windows[k].name, counts[i], status[i].code, status[i].cycles_iter[1],
                   1440000u / (unsigned)counts[i], status[i].cycles_run);
            if (status[i].code != IUE_OK || status[i].iterations_done != 2)
                failures++;
        }
        differ = count_differences(&result[0], &result[1]) + count_differences(&result[0], &result[2]);
        printf("selftest: %s window, %d output values differ between lane counts\n", windows[k].name, differ);
        failures += differ != 0;
    }

    /* The comparison must see a single flipped bit */
    altered = result[0];
    altered.track[4 * 17 + 2][1] ^= 1;
    differ = count_differences(&result[0], &altered);
    printf("selftest: a flipped bit gives %d difference\n", differ);
    failures += differ != 1;

    printf("selftest: %s\n", failures ? "FAIL" : "PASS");
    return failures ? 1 : 0;
}
