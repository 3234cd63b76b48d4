/* Engine 2 phase check against engine 1 */
#define _POSIX_C_SOURCE 200809L
#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include "iue_isa.h"
#include "iue_packet.h"
#include "iue_scene.h"
#include "iue_stream.h"

static const int order[5] = {
    IUE_PACKET_POSES, IUE_PACKET_PRIOR_MEAN, IUE_PACKET_PRIOR_INFO, IUE_PACKET_TRACKS, IUE_PACKET_BEARINGS
};

static void load_window(iue_mem_t *window)
{
    static iue_scene_t scene;
    iue_stream_t input;
    iue_stream_in_t unit;
    int i;

    memset(window, 0, sizeof *window);
    iue_scene_make(&scene, 1, IUE_SCENE_FULL);
    iue_stream_init(&input);
    iue_packet_window(&input, &scene, order);
    iue_stream_in_reset(&unit);
    for (i = 0; i < input.count; i++)
        iue_stream_in_beat(&unit, window, &input.beat[i]);
    iue_stream_free(&input);
}

static float as_float(uint32_t bits)
{
    float f;

    memcpy(&f, &bits, 4);
    return f;
}

static int run(int engine, int phase, int lanes, iue_mem_t *mem, const iue_mem_t *window)
{
    iue_program_t program;
    iue_result_t result;
    char text[8];

    snprintf(text, sizeof text, "%d", engine);
    setenv("IUE_ENGINE", text, 1);
    snprintf(text, sizeof text, "%d", phase);
    setenv("IUE_E2_STOP", text, 1);
    iue_generate(lanes, &program);
    memcpy(mem, window, sizeof *mem);
    memset(&result, 0, sizeof result);
    iue_execute(&program, mem, lanes, 1, &result);
    printf("e2check: engine %d to phase %d at %d lanes: code %d, %u cycles\n", engine, phase, lanes, result.code,
           result.cycles_run);
    iue_program_free(&program);
    return result.code;
}

int main(int argc, char **argv)
{
    static iue_mem_t window, one, two;
    int phase = argc > 1 ? atoi(argv[1]) : 2;
    int lanes = argc > 2 ? atoi(argv[2]) : 4;
    double worst = 0;
    int same = 0, count = 0, worst_r = -1, worst_c = -1, r, c;

    iue_attach_streamer(iue_stream_expand, NULL);
    load_window(&window);
    run(1, phase, lanes, &one, &window);
    run(2, phase, lanes, &two, &window);
    for (c = 0; c < 96; c++)
        for (r = c; r <= 96; r++) {
            uint32_t a = one.hess[iue_column_start(c) + (r - c) / 4][(r - c) % 4];
            uint32_t b = two.hess[iue_column_start(c) + (r - c) / 4][(r - c) % 4];
            double x = as_float(a), y = as_float(b);
            double scale = fabs(x) > 1e-6 ? fabs(x) : 1e-6;
            double d = fabs(x - y) / scale;

            count++;
            same += a == b;
            if (a != b && getenv("E2_VERBOSE") && r < 96)
                printf("diff (%d,%d) %.9g %.9g\n", r, c, x, y);
            if (d > worst || d != d) {
                worst = d;
                worst_r = r;
                worst_c = c;
            }
        }
    printf("e2check: phase %d, %d of %d entries equal, worst relative difference %.3g at (%d,%d)\n", phase, same,
           count, worst, worst_r, worst_c);
    if (worst_r >= 0)
        printf("e2check: engine 1 %.9g, engine 2 %.9g\n",
               as_float(one.hess[iue_column_start(worst_c) + (worst_r - worst_c) / 4][(worst_r - worst_c) % 4]),
               as_float(two.hess[iue_column_start(worst_c) + (worst_r - worst_c) / 4][(worst_r - worst_c) % 4]));
    for (c = 0; c < 96; c++) {
        double x = as_float(one.grad[96 + c]), y = as_float(two.grad[96 + c]);

        if (getenv("E2_STEP"))
            printf("step %2d %.9g %.9g\n", c, x, y);
    }
    return 0;
}
