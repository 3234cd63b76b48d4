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

/* Test hook: when set, every expansion loses one FMA */
extern int iue_stream_drop_fma;

/* Schur and factor updates at every lane count against a scalar evaluation; returns nonzero on a mismatch */
int iue_stream_report(void);

#endif
