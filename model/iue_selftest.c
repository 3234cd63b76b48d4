/* Model self-test */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/wait.h>
#include <unistd.h>
#include "iue_isa.h"
#include "iue_packet.h"
#include "iue_scene.h"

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

    /* Read an FMA result three cycles after issue */
    memset(code, 0, sizeof(code));
    code[0].fma_en = 1;
    code[0].fma_a = IUE_OPERAND_ONE;
    code[0].fma_b = IUE_OPERAND_ONE;
    code[0].fma_c = IUE_OPERAND_ZERO;
    code[3] = code[0];
    code[3].fma_a = 0;
    code[4].ctrl_op = IUE_END;
    failures += !rejected("read before the write lands", code, 5);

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

    /* Read bc one cycle before a LOAD_BC reaches the lanes */
    memset(code, 0, sizeof(code));
    code[0].xfer_op = IUE_BC_IMM;
    code[1].mem_op = IUE_LOAD_BC;
    code[10].fma_en = 1;
    code[10].fma_a = IUE_OPERAND_BC;
    code[10].fma_b = IUE_OPERAND_ONE;
    code[10].fma_c = IUE_OPERAND_ZERO;
    code[11].ctrl_op = IUE_END;
    failures += !rejected("bc read before it lands", code, 12);
    code[10].fma_en = 0;
    code[11].fma_en = 1;
    code[11].fma_a = IUE_OPERAND_BC;
    code[11].fma_b = IUE_OPERAND_ONE;
    code[11].fma_c = IUE_OPERAND_ZERO;
    code[12].ctrl_op = IUE_END;
    failures += rejected("bc read when it lands", code, 13);

    /* Open a loop that never closes */
    memset(code, 0, sizeof(code));
    code[0].ctrl_op = IUE_LOOP;
    code[0].ctrl_value = 2;
    code[1].ctrl_op = IUE_END;
    failures += !rejected("unbalanced loop", code, 2);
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
    int failures = check_rejections();
    int i, k, differ;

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
