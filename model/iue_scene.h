/* Synthetic window */
#ifndef IUE_SCENE_H
#define IUE_SCENE_H

#include <stdint.h>

#define IUE_CLONES 16
#define IUE_TRACKS 64
#define IUE_STATES 96
#define IUE_OBSERVATIONS 1024

typedef enum {
    IUE_SCENE_FULL,
    IUE_SCENE_PARTIAL,
    IUE_SCENE_PIVOT_FAIL,
    IUE_SCENE_NAN,
    IUE_SCENE_FEATURE_DEGENERATE
} iue_scene_kind_t;

/* Track, clone, state and observation picked by the failure windows */
#define IUE_SCENE_PIVOT_COLUMN 41
#define IUE_SCENE_NAN_TRACK 37
#define IUE_SCENE_NAN_CLONE 9
#define IUE_SCENE_DEGENERATE_TRACK 23

typedef struct {
    /* current estimate and prior mean */
    float q[IUE_CLONES][4];
    float p[IUE_CLONES][3];
    float prior_q[IUE_CLONES][4];
    float prior_p[IUE_CLONES][3];
    float prior_info[IUE_STATES][IUE_STATES];

    /* tracks */
    float anchor_p[IUE_TRACKS][3];
    float anchor_q[IUE_TRACKS][4];
    float feature[IUE_TRACKS][3];
    uint16_t mask[IUE_TRACKS];
    float bearing[IUE_OBSERVATIONS][2];

    /* values the engine must ignore: header values 1 to 3 and the prior's gradient row */
    uint32_t header_fill[3];
    float prior_gradient_row[IUE_STATES];

    /* ground truth */
    double true_q[IUE_CLONES][4];
    double true_p[IUE_CLONES][3];
    double true_point[IUE_TRACKS][3];
} iue_scene_t;

void iue_scene_make(iue_scene_t *scene, uint64_t seed, iue_scene_kind_t kind);

#endif
