/* Double-precision reference */
#ifndef IUE_REFERENCE_H
#define IUE_REFERENCE_H

#include "iue_model.h"
#include "iue_scene.h"

typedef struct {
    double q[IUE_CLONES][4];
    double p[IUE_CLONES][3];
    double prior_q[IUE_CLONES][4];
    double prior_p[IUE_CLONES][3];
    double info[IUE_STATES][IUE_STATES];
    double anchor_p[IUE_TRACKS][3];
    double anchor_q[IUE_TRACKS][4];
    double feature[IUE_TRACKS][3];
    unsigned mask[IUE_TRACKS];
    double bearing[IUE_OBSERVATIONS][2];

    /* last factor: L below the diagonal, the pivots d = L_jj^2, the forward-solved gradient row y */
    double factor[IUE_STATES][IUE_STATES];
    double pivot[IUE_STATES];
    double solved[IUE_STATES];
    double step[IUE_STATES];
} iue_reference_t;

typedef struct {
    double clone;          /* largest relative difference of a clone's quaternion or position */
    double feature;        /* largest relative difference of an active track's (alpha, beta, rho) */
    double clone_step;     /* clone difference over the total clone correction, both as 2-norms */
    double feature_step;   /* the same for the features */
    double factor;         /* largest difference below the diagonal over its column's largest entry */
    double diagonal;       /* largest relative difference of a diagonal entry against the pivot */
    double diagonal_root;  /* the same against the square root of the pivot */
    double solved;         /* largest difference in the gradient row */
    double solved_largest; /* largest entry of the reference's gradient row */
    int unchanged;         /* every inactive track came back bit for bit */
} iue_agreement_t;

void iue_reference_load(iue_reference_t *ref, const iue_mem_t *mem);
void iue_reference_take_estimate(iue_reference_t *ref, const iue_mem_t *mem);
int iue_reference_iterate(iue_reference_t *ref, int *index);
double iue_reference_cost(const iue_reference_t *ref);
void iue_reference_compare(const iue_reference_t *ref, const iue_reference_t *start, const iue_mem_t *mem,
                           iue_agreement_t *agreement);

#endif
