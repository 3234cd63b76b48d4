/* Engine model interface */
#ifndef IUE_MODEL_H
#define IUE_MODEL_H

#include <stdint.h>

typedef struct {
    uint32_t hess[3072][4];   /* Hessian word index w: bank w%12, row w/12; value r of the word in [r] */
    uint32_t track[256][4];   /* track table rows */
    uint32_t bear[1024][2];   /* by observation index n = 16*t + k: bank n%4, row n/4 */
    uint32_t pose[128][2];    /* pose rows */
    uint32_t grad[256];       /* gradient and step */
} iue_mem_t;

typedef struct {
    int code;
    int index;
    int iterations_done;
    uint32_t cycles_max;
    uint32_t cycles_last;
    uint32_t cycles_run;
    uint32_t cycles_iter[4];
} iue_result_t;

/* Runs the microprogram, bit-exact and cycle-exact */
int iue_run(iue_mem_t *mem, int lanes, int iterations, iue_result_t *result);

#endif
