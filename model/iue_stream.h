/* Streamer of the dense kernels */
#ifndef IUE_STREAM_H
#define IUE_STREAM_H

#include "iue_isa.h"

/* Working triangle in 4x4 blocks, then the gradient words */
#define IUE_GROUPS 24
#define IUE_BLOCK_WORDS 1200
#define IUE_U_ROW_WORDS 25

/* STREAM ctrl_value: kind in bits 1:0, first group or panel in bits 6:2; a factor update adds ar[ctrl_src] to its panel */
enum { IUE_STREAM_SCHUR, IUE_STREAM_SCHUR_GRAD, IUE_STREAM_FACTOR, IUE_STREAM_FACTOR_GRAD };
#define IUE_STREAM_VALUE(kind, group) ((unsigned)(kind) | (unsigned)(group) << 2)

/*
 * With bit 7 set, a factor update is the panel's own rows instead: L = H M^T from the old panel words, with
 * the columns of M in the four words at the immediate and nothing loaded into the result words
 */
#define IUE_STREAM_PANEL (1u << 7)

/* First word of column group q in the block layout */
int iue_group_start(int group);

int iue_stream_expand(const iue_instr_t *word, const uint32_t *ar, int lanes, iue_micro_list_t *list);

/* Gradient accesses of a body, in the order of the expansion's own kinds */
enum { IUE_GRADIENT_LOAD, IUE_GRADIENT_STORE, IUE_GRADIENT_TERM_LOAD, IUE_GRADIENT_BROADCAST };
#define IUE_STREAM_TEMPLATE_OPS 64

/*
 * Choices of the gradient part in the cycles of the expansion, in which the first block body starts at 0.
 * The roles name the word registers of gradient block A, gradient block B, term block A and term block B.
 */
typedef struct {
    int steps;
    long first_used;
    long last_fma;
    long start;
    int role[4];
    long broadcast;     /* the bcw load that stays for the whole part */
    int period;
    int ops;
    struct {
        int kind, block, k, part;
        long offset;
    } op[IUE_STREAM_TEMPLATE_OPS];
} iue_stream_choice_t;

/* Repeats the search of a gradient kind's expansion; returns 0, or -1 for another kind or no fit */
int iue_stream_choice(const iue_instr_t *word, const uint32_t *ar, int lanes, iue_stream_choice_t *choice);

/* Test hook: when set, every expansion loses one FMA */
extern int iue_stream_drop_fma;

/* Schur and factor updates at every lane count against a scalar evaluation; returns nonzero on a mismatch */
int iue_stream_report(void);

#endif
