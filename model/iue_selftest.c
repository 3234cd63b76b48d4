/* Model self-test */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/wait.h>
#include <unistd.h>
#include "iue_isa.h"

static uint32_t state = 12345;

static uint32_t next_random(void)
{
    state = state * 1103515245u + 12345u;
    return state >> 8;
}

/* Uniform value in (-1, 1) as FP32 bits */
static uint32_t random_value(void)
{
    float f = ((float)(next_random() & 0xFFFFF) / 524288.0f) - 1.0f;
    uint32_t bits;

    memcpy(&bits, &f, 4);
    return bits;
}

static void fill(iue_mem_t *mem)
{
    int w, r;

    memset(mem, 0, sizeof(*mem));
    for (w = 0; w < 3072; w++)
        for (r = 0; r < 4; r++)
            mem->hess[w][r] = random_value();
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

int main(void)
{
    static iue_mem_t image, result[3];
    static const int counts[3] = { 4, 8, 10 };
    iue_result_t status[3];
    int i, w, r, differ = 0;
    int failures = check_rejections();

    fill(&image);
    for (i = 0; i < 3; i++) {
        iue_program_t program;

        iue_generate(counts[i], &program);
        printf("selftest: %d lanes, program of %d words\n", counts[i], program.length);
        iue_program_free(&program);
        result[i] = image;
        iue_run(&result[i], counts[i], 2, &status[i]);
        printf("selftest: %d lanes, code %d, iteration 2 %u cycles (target %u), run %u cycles\n", counts[i],
               status[i].code, status[i].cycles_iter[1], 1440000u / (unsigned)counts[i], status[i].cycles_run);
    }
    for (w = 0; w < IUE_TRIANGLE_WORDS; w++)
        for (r = 0; r < 4; r++)
            for (i = 1; i < 3; i++)
                if (result[i].hess[w][r] != result[0].hess[w][r])
                    differ++;
    printf("selftest: %d triangle values differ between lane counts\n", differ);
    printf("selftest: %s\n", differ || failures ? "FAIL" : "PASS");
    return differ || failures ? 1 : 0;
}
