/* Streamer of the dense kernels */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include "iue_stream.h"

#define QUADS_MAX 2
#define LEAD 64
#define TRANSITION_SEARCH 128
#define GRADIENT_OPS 64

int iue_stream_drop_fma;

typedef struct {
    int b;
    int group[QUADS_MAX];   /* block column group of each quad, or -1 while the quad idles */
    int column[QUADS_MAX];  /* group whose column operands the quad holds, or -1 */
    int new_group;
} step_t;

typedef struct {
    int factor;
    int panel;
    int first_term;         /* the FMA being placed starts a panel row's sum from zero */
    int gradient;
    int first;              /* first group of a Schur update, panel of a factor update */
    int terms;
    int body;
    int quads;
    uint32_t hess;
    uint32_t u;

    iue_micro_t *slot;      /* cycle c of the stream in slot[c + LEAD] */
    long slots;
    long first_used;
    long last_used;

    /* Register use of the block part, which the gradient part must wait for */
    long last_read[IUE_RF_SIZE];
    long last_land[IUE_RF_SIZE];
    long last_center_read[2];
    long last_fma;
} plan_t;

/* Access of the gradient part, before it is placed */
typedef struct {
    long cycle;
    iue_micro_t op;
} access_t;

int iue_group_start(int group)
{
    return 96 * group - 2 * group * (group - 1);
}

static uint32_t block_word(const plan_t *p, int group, int b, int l)
{
    return p->hess + (uint32_t)(iue_group_start(group) + 4 * (b - group) + l);
}

static uint32_t gradient_word(const plan_t *p, int word)
{
    return p->hess + IUE_BLOCK_WORDS + (uint32_t)word;
}

/* Rows 4b to 4b+3 of term k, the broadcast side of a block */
static uint32_t row_word(const plan_t *p, int k, int b)
{
    if (p->factor)
        return block_word(p, p->first, b, k);
    return p->u + (uint32_t)(IUE_U_ROW_WORDS * k + b);
}

static unsigned quad_lanes(int quad)
{
    return 0xFu << (4 * quad);
}

static iue_micro_t *slot_at(plan_t *p, long cycle)
{
    if (cycle + LEAD < 0 || cycle + LEAD >= p->slots) {
        fprintf(stderr, "iue stream: cycle %ld outside the stream\n", cycle);
        return NULL;
    }
    if (cycle < p->first_used)
        p->first_used = cycle;
    if (cycle > p->last_used)
        p->last_used = cycle;
    return &p->slot[cycle + LEAD];
}

static int memory_free(const plan_t *p, long cycle)
{
    if (cycle + LEAD < 0 || cycle + LEAD >= p->slots)
        return 0;
    return p->slot[cycle + LEAD].mem_op == IUE_MEM_NONE;
}

static void note_read(plan_t *p, unsigned code, long cycle)
{
    if (code < IUE_RF_SIZE && cycle > p->last_read[code])
        p->last_read[code] = cycle;
    if (code >= IUE_OPERAND_BCW && code < IUE_OPERAND_BCW + IUE_BCW_SIZE) {
        int half = (int)(code - IUE_OPERAND_BCW) / 4;

        if (cycle - IUE_BC_TREE > p->last_center_read[half])
            p->last_center_read[half] = cycle - IUE_BC_TREE;
    }
}

static void note_land(plan_t *p, unsigned entry, long cycle)
{
    if (cycle > p->last_land[entry])
        p->last_land[entry] = cycle;
}

/* c = c - a b, the update of every kernel */
static int put_fma(plan_t *p, long cycle, unsigned dst, unsigned a, unsigned b, unsigned lanes)
{
    iue_micro_t *m = slot_at(p, cycle);

    if (!m)
        return -1;
    if (m->word.fma_en) {
        fprintf(stderr, "iue stream: two FMAs in cycle %ld\n", cycle);
        return -1;
    }
    m->word.fma_en = 1;
    m->word.fma_dst = dst;
    m->word.fma_a = a;
    m->word.fma_b = b;
    m->word.fma_c = p->panel && p->first_term ? IUE_OPERAND_ZERO : dst;
    m->word.fma_neg_product = !p->panel;
    m->fma_lanes = lanes;
    note_read(p, a, cycle);
    note_read(p, b, cycle);
    if (m->word.fma_c == dst)
        note_read(p, dst, cycle);
    note_land(p, dst, cycle + IUE_SEEN_FMA_RESULT);
    if (cycle > p->last_fma)
        p->last_fma = cycle;
    return 0;
}

static int put_access(plan_t *p, long cycle, const iue_micro_t *access)
{
    iue_micro_t *m = slot_at(p, cycle);
    unsigned r;

    if (!m)
        return -1;
    if (m->mem_op != IUE_MEM_NONE) {
        fprintf(stderr, "iue stream: two memory operations in cycle %ld\n", cycle);
        return -1;
    }
    m->mem_op = access->mem_op;
    m->mem_lanes = access->mem_lanes;
    m->mem_rf = access->mem_rf;
    m->half = access->half;
    memcpy(m->address, access->address, sizeof(m->address));
    switch (access->mem_op) {
    case IUE_LOAD_LANES:
        for (r = 0; r < 4; r++)
            note_land(p, access->mem_rf + r, cycle + IUE_SEEN_LOAD);
        break;
    case IUE_LOAD_SPLIT:
        note_land(p, access->mem_rf, cycle + IUE_SEEN_LOAD);
        break;
    case IUE_STORE_LANES:
        for (r = 0; r < 4; r++)
            note_read(p, access->mem_rf + r, cycle + IUE_STORE_READ);
        break;
    }
    return 0;
}

static void set_bcw(iue_micro_t *m, unsigned half, uint32_t address)
{
    memset(m, 0, sizeof(*m));
    m->mem_op = IUE_LOAD_BCW;
    m->half = half;
    m->address[0] = address;
}

/* Steps in order of group and row block, each quad a group further on */
static int make_steps(const plan_t *p, step_t *step)
{
    int first = p->factor ? p->first + 1 : p->first;
    int count = 0;
    int q, b, i;

    if (p->panel) {
        for (b = p->first + 1; b < IUE_GROUPS; b++) {
            step_t *s = &step[count++];

            s->b = b;
            s->new_group = b == p->first + 1;
            for (i = 0; i < QUADS_MAX; i++)
                s->column[i] = s->group[i] = i == 0 ? p->first : -1;
        }
        return count;
    }
    for (q = first; q < IUE_GROUPS; q += p->quads)
        for (b = q; b < IUE_GROUPS; b++) {
            step_t *s = &step[count++];

            s->b = b;
            s->new_group = b == q;
            for (i = 0; i < QUADS_MAX; i++) {
                int group = q + i;

                s->column[i] = i < p->quads && group < IUE_GROUPS ? group : -1;
                s->group[i] = s->column[i] >= 0 && b >= group ? group : -1;
            }
        }
    return count;
}

/*
 * Offset of an access of the first body, which has no earlier body to keep clear of. The start state
 * packs the loads that the first FMAs wait for into the last cycles before them. Only quad 0 has a
 * block in the first step, because every further quad starts one group later.
 */
static long start_offset(int j, int kind, int k, long offset)
{
    if (j == 0 && kind == IUE_LOAD_LANES)
        return -9;
    if (j == 0 && kind == IUE_LOAD_BCW && k == 0)
        return -10;
    if (j == 1 && kind == IUE_LOAD_BCW && k == 0)
        return -7;
    if (j == 0 && kind == IUE_LOAD_SPLIT && k == 0)
        return -8;
    return offset;
}

/*
 * Two blocks a body, A then B, with the FMAs of term k of A at T + 8k + e and of B four cycles later, so
 * that dependent FMAs are 8 cycles apart. Block j keeps its words in word register j mod 3, and term k's
 * column operand in entry 12 + k. Every memory operation has its own offset in the body, and no two
 * offsets meet modulo the body length.
 */
static int block_part(plan_t *p, const step_t *step, int count)
{
    int j, k, e, i, l;

    for (j = 0; j < count; j++) {
        const step_t *s = &step[j];
        int pos = j % 2;
        unsigned reg = 4u * (unsigned)(j % 3);
        long t = (long)p->body * (j / 2);
        long f = t + 4 * pos;
        unsigned lanes = 0;
        iue_micro_t access;

        for (i = 0; i < p->quads; i++)
            if (s->group[i] >= 0)
                lanes |= quad_lanes(i);

        /* Issue the FMAs, component-major */
        for (k = 0; k < p->terms; k++)
            for (e = 0; e < 4; e++) {
                p->first_term = k == 0;
                if (put_fma(p, f + 8 * k + e, reg + (unsigned)e, IUE_OPERAND_BCW + 4u * (unsigned)pos + (unsigned)e,
                            12u + (unsigned)k, lanes))
                    return -1;
            }
        p->first_term = 0;

        /* Load the broadcast rows, one half a block */
        for (k = 0; k < p->terms; k++) {
            set_bcw(&access, (unsigned)pos, row_word(p, k, s->b));
            if (put_access(p, start_offset(j, IUE_LOAD_BCW, k, t + 8 * k - 11 + pos), &access))
                return -1;
        }

        /* Load and store the block words, one access a quad */
        for (i = 0; i < p->quads; i++) {
            if (s->group[i] < 0)
                continue;
            memset(&access, 0, sizeof(access));
            access.mem_rf = reg;
            access.mem_lanes = quad_lanes(i);
            for (l = 0; l < 4; l++)
                access.address[4 * i + l] = block_word(p, s->group[i], s->b, l);
            access.mem_op = IUE_LOAD_LANES;
            if (!p->panel && put_access(p, start_offset(j, IUE_LOAD_LANES, 0, pos ? t - 6 + i : t - 15 - i), &access))
                return -1;
            access.mem_op = IUE_STORE_LANES;
            if (put_access(p, pos ? t + p->body + 3 + 4 * i : t + p->body - 1 + i, &access))
                return -1;
        }

        /*
         * Column operands of a new group. In a B block the load must land exactly between the last read
         * of term k by A and the first by B, so it issues at T + 8k - 4 and nowhere else.
         */
        if (!s->new_group)
            continue;
        for (k = 0; k < p->terms; k++) {
            memset(&access, 0, sizeof(access));
            access.mem_op = IUE_LOAD_SPLIT;
            access.mem_rf = 12u + (unsigned)k;
            for (i = 0; i < p->quads; i++) {
                if (s->column[i] < 0)
                    continue;
                access.mem_lanes |= quad_lanes(i);
                for (l = 0; l < 4; l++)
                    access.address[4 * i + l] = p->panel ? p->u + (uint32_t)k
                                              : p->factor ? block_word(p, p->first, s->column[i], k)
                                                          : p->u + (uint32_t)(IUE_U_ROW_WORDS * k + s->column[i]);
            }
            if (put_access(p, start_offset(j, IUE_LOAD_SPLIT, k, pos ? t + 8 * k - 4 : t + 8 * k - 12), &access))
                return -1;
        }
    }
    return 0;
}

/* Gradient part */

enum { ROLE_GRADIENT_A, ROLE_GRADIENT_B, ROLE_TERM_A, ROLE_TERM_B, ROLES };

typedef struct {
    long offset;
    long window_low;
    long window_high;
    int kind;               /* what the access loads or stores */
    int k;
    int part;
    int block;              /* 0 for A, 1 for B */
} template_op_t;

enum { OP_GRADIENT_LOAD, OP_GRADIENT_STORE, OP_TERM_LOAD, OP_BROADCAST };

typedef struct {
    int words;              /* lanes of a gradient block */
    int first_word;
    int blocks;
    int bodies;
    int parts;              /* accesses a term load takes */
    int period;
    template_op_t op[GRADIENT_OPS];
    int ops;
} gradient_t;

/* Fixed offsets first, then earliest deadline */
static int by_deadline(const void *a, const void *b)
{
    const template_op_t *x = a, *y = b;
    int x_fixed = x->window_low == x->window_high;
    int y_fixed = y->window_low == y->window_high;

    if (x_fixed != y_fixed)
        return y_fixed - x_fixed;
    if (x->window_high != y->window_high)
        return x->window_high < y->window_high ? -1 : 1;
    return x->window_low < y->window_low ? -1 : x->window_low > y->window_low;
}

static void add_op(gradient_t *g, int kind, int block, int k, int part, long low, long high)
{
    template_op_t *o = &g->op[g->ops++];

    o->kind = kind;
    o->block = block;
    o->k = k;
    o->part = part;
    o->window_low = low;
    o->window_high = high;
    o->offset = low;
}

/*
 * One gradient word a lane and two gradient blocks a body, A and B, interleaved like the block part. A
 * gradient word stays in its register for the whole body, so the next body waits two cycles for the
 * store, and the period is 8K + 2. The body's accesses take fixed offsets, found once, earliest deadline
 * first, on a ring of one period.
 */
static int gradient_template(const plan_t *p, gradient_t *g)
{
    int period = 8 * p->terms + 2;
    int taken[64] = { 0 };
    int i, k, part, block;

    g->period = period;
    g->ops = 0;
    add_op(g, OP_GRADIENT_LOAD, 0, 0, 0, -8, -8);
    add_op(g, OP_GRADIENT_STORE, 0, 0, 0, period - 3, period - 3);
    add_op(g, OP_GRADIENT_LOAD, 1, 0, 0, -4, -4);
    add_op(g, OP_GRADIENT_STORE, 1, 0, 0, period + 1, period + 1);
    if (!p->factor) {
        add_op(g, OP_BROADCAST, 0, 0, 0, -12, -10);
        add_op(g, OP_BROADCAST, 0, 2, 0, -2, 6);
    }
    for (k = 0; k < p->terms; k++)
        for (block = 0; block < 2; block++)
            for (part = 0; part < g->parts; part++) {
                long low = k ? 8 * k - 12 + 4 * block : -14 + 4 * block;
                long high = 8 * k - 8 + 4 * block;

                add_op(g, OP_TERM_LOAD, block, k, part, low, high);
            }
    qsort(g->op, (size_t)g->ops, sizeof(g->op[0]), by_deadline);

    for (i = 0; i < g->ops; i++) {
        template_op_t *o = &g->op[i];

        for (o->offset = o->window_low; o->offset <= o->window_high; o->offset++)
            if (!taken[((o->offset % period) + period) % period])
                break;
        if (o->offset > o->window_high) {
            fprintf(stderr, "iue stream: no slot for a gradient access in a body of %d cycles\n", period);
            return -1;
        }
        taken[((o->offset % period) + period) % period] = 1;
    }
    return 0;
}

static unsigned gradient_lanes(const gradient_t *g, int block, int low, int count)
{
    unsigned lanes = 0;
    int l;

    for (l = low; l < low + count && l < g->words; l++)
        if (g->first_word + g->words * block + l < IUE_GROUPS)
            lanes |= 1u << l;
    return lanes;
}

/* Gradient broadcast of term k: g[4p+k] in half 0, or U[k][96] with term 1 in half 1 */
static unsigned gradient_broadcast(const plan_t *p, int k)
{
    if (p->factor)
        return IUE_OPERAND_BCW + (unsigned)k;
    return k == 1 ? IUE_OPERAND_BCW + 4 : IUE_OPERAND_BCW;
}

static void gradient_access(const plan_t *p, const gradient_t *g, const template_op_t *o, const int *role,
                            int body, access_t *a)
{
    int block = 2 * body + o->block;
    int l;

    memset(a, 0, sizeof(*a));
    a->cycle = o->offset;
    switch (o->kind) {
    case OP_GRADIENT_LOAD:
    case OP_GRADIENT_STORE:
        a->op.mem_op = o->kind == OP_GRADIENT_LOAD ? IUE_LOAD_LANES : IUE_STORE_LANES;
        a->op.mem_rf = 4u * (unsigned)role[ROLE_GRADIENT_A + o->block];
        a->op.mem_lanes = gradient_lanes(g, block, 0, g->words);
        for (l = 0; l < g->words; l++)
            a->op.address[l] = gradient_word(p, g->first_word + g->words * block + l);
        break;
    case OP_TERM_LOAD: {
        int per_part = (g->words + g->parts - 1) / g->parts;

        a->op.mem_op = IUE_LOAD_LANES;
        a->op.mem_rf = 4u * (unsigned)role[ROLE_TERM_A + o->block];
        a->op.mem_lanes = gradient_lanes(g, block, per_part * o->part, per_part);
        for (l = 0; l < g->words; l++) {
            int word = g->first_word + g->words * block + l;

            a->op.address[l] = p->factor ? block_word(p, p->first, word, o->k)
                                         : p->u + (uint32_t)(IUE_U_ROW_WORDS * o->k + word);
        }
        break;
    }
    case OP_BROADCAST:
        set_bcw(&a->op, 0, p->u + (uint32_t)(IUE_U_ROW_WORDS * o->k + 24));
        break;
    }
}

/* Accesses of the whole gradient part for a first body at start, or -1 when they do not fit */
static int gradient_accesses(const plan_t *p, const gradient_t *g, const int *role, long start, access_t *a)
{
    int count = 0;
    int body, i, r;

    for (body = 0; body < g->bodies; body++)
        for (i = 0; i < g->ops; i++) {
            const template_op_t *o = &g->op[i];
            access_t *x;

            if (o->block == 1 && 2 * body + 1 >= g->blocks)
                continue;
            x = &a[count];
            gradient_access(p, g, o, role, body, x);
            x->cycle += start + (long)g->period * body;
            if (x->op.mem_op == IUE_LOAD_BCW || x->op.mem_lanes)
                count++;
        }

    /* Load the bcw half that stays for the whole part, in the latest free cycle that suits */
    {
        access_t *x = &a[count++];
        long high = p->factor ? start - 10 : start - 2;
        unsigned half = p->factor ? 0 : 1;

        memset(x, 0, sizeof(*x));
        set_bcw(&x->op, half, p->factor ? gradient_word(p, p->first) : p->u + IUE_U_ROW_WORDS + 24);
        for (x->cycle = high; x->cycle > p->last_center_read[half] - IUE_CENTER_LOAD_BC; x->cycle--) {
            int clash = !memory_free(p, x->cycle);

            for (i = 0; i < count - 1 && !clash; i++)
                clash = a[i].cycle == x->cycle;
            if (!clash)
                break;
        }
        if (x->cycle <= p->last_center_read[half] - IUE_CENTER_LOAD_BC)
            return -1;
    }

    /* Check that every load lands after the block part's last use of its entries */
    for (i = 0; i < count; i++) {
        const iue_micro_t *m = &a[i].op;
        long land = a[i].cycle + IUE_SEEN_LOAD;

        if (!memory_free(p, a[i].cycle))
            return -1;
        if (m->mem_op == IUE_LOAD_BCW) {
            if (a[i].cycle + IUE_CENTER_LOAD_BC <= p->last_center_read[m->half])
                return -1;
            continue;
        }
        if (m->mem_op != IUE_LOAD_LANES)
            continue;
        for (r = 0; r < 4; r++)
            if (land <= p->last_read[m->mem_rf + r] || land <= p->last_land[m->mem_rf + r])
                return -1;
    }
    return count;
}

static int gradient_part(plan_t *p)
{
    static const int permutations[24][ROLES] = {
        { 0, 1, 2, 3 }, { 0, 1, 3, 2 }, { 0, 2, 1, 3 }, { 0, 2, 3, 1 }, { 0, 3, 1, 2 }, { 0, 3, 2, 1 },
        { 1, 0, 2, 3 }, { 1, 0, 3, 2 }, { 1, 2, 0, 3 }, { 1, 2, 3, 0 }, { 1, 3, 0, 2 }, { 1, 3, 2, 0 },
        { 2, 0, 1, 3 }, { 2, 0, 3, 1 }, { 2, 1, 0, 3 }, { 2, 1, 3, 0 }, { 2, 3, 0, 1 }, { 2, 3, 1, 0 },
        { 3, 0, 1, 2 }, { 3, 0, 2, 1 }, { 3, 1, 0, 2 }, { 3, 1, 2, 0 }, { 3, 2, 0, 1 }, { 3, 2, 1, 0 }
    };
    gradient_t g;
    access_t *a;
    const int *role = NULL;
    long start;
    int count = -1;
    int body, block, k, e, i;

    g.words = 4 * p->quads;
    g.first_word = p->factor ? p->first + 1 : p->first;
    g.blocks = (IUE_GROUPS - g.first_word + g.words - 1) / g.words;
    g.bodies = (g.blocks + 1) / 2;
    g.parts = p->factor ? (g.words + 2) / 3 : 1;
    if (g.blocks == 0)
        return 0;
    if (gradient_template(p, &g))
        return -1;
    a = malloc(sizeof(access_t) * (size_t)(g.ops * g.bodies + 1));

    /* Start at the first cycle and register map for which every access fits after the block part */
    for (start = p->last_fma + 1; start <= p->last_fma + TRANSITION_SEARCH && count < 0; start++)
        for (i = 0; i < 24 && count < 0; i++) {
            role = permutations[i];
            count = gradient_accesses(p, &g, role, start, a);
        }
    start--;
    if (count < 0) {
        fprintf(stderr, "iue stream: the gradient part does not fit after the blocks\n");
        free(a);
        return -1;
    }
    for (i = 0; i < count; i++)
        if (put_access(p, a[i].cycle, &a[i].op)) {
            free(a);
            return -1;
        }
    free(a);

    for (body = 0; body < g.bodies; body++)
        for (block = 0; block < 2 && 2 * body + block < g.blocks; block++) {
            unsigned lanes = gradient_lanes(&g, 2 * body + block, 0, g.words);
            unsigned gradient = 4u * (unsigned)role[ROLE_GRADIENT_A + block];
            unsigned term = 4u * (unsigned)role[ROLE_TERM_A + block];
            long t = start + (long)g.period * body + 4 * block;

            for (k = 0; k < p->terms; k++)
                for (e = 0; e < 4; e++)
                    if (put_fma(p, t + 8 * k + e, gradient + (unsigned)e, gradient_broadcast(p, k),
                                term + (unsigned)e, lanes))
                        return -1;
        }
    return 0;
}

static void drop_one_fma(iue_micro_list_t *list)
{
    int i;

    for (i = list->length / 2; i < list->length; i++)
        if (list->op[i].word.fma_en) {
            list->op[i].word.fma_en = 0;
            return;
        }
}

int iue_stream_expand(const iue_instr_t *word, const uint32_t *ar, int lanes, iue_micro_list_t *list)
{
    plan_t p;
    step_t step[400];
    int kind = (int)(word->ctrl_value & 3);
    int count, i;
    long c;

    memset(&p, 0, sizeof(p));
    p.factor = kind == IUE_STREAM_FACTOR || kind == IUE_STREAM_FACTOR_GRAD;
    p.panel = p.factor && (word->ctrl_value & IUE_STREAM_PANEL);
    p.gradient = !p.panel && (kind == IUE_STREAM_SCHUR_GRAD || kind == IUE_STREAM_FACTOR_GRAD);
    p.first = (int)(word->ctrl_value >> 2 & 31);

    /* A factor update takes no rows of U, and its register adds to the panel, so that a loop can step it */
    if (p.factor)
        p.first += (int)ar[word->ctrl_src];
    p.terms = p.factor ? 4 : 3;
    p.body = 8 * p.terms;
    p.quads = lanes / 4 > QUADS_MAX ? QUADS_MAX : lanes / 4;
    p.hess = ar[word->ctrl_ar];
    p.u = p.panel ? word->imm : ar[word->ctrl_src];
    if (p.first >= IUE_GROUPS - p.factor) {
        fprintf(stderr, "iue stream: first group %d leaves nothing to update\n", p.first);
        return -1;
    }

    count = make_steps(&p, step);
    p.slots = LEAD + (long)p.body * (count / 2 + 2) + 16L * (8 * p.terms + 2) + 2 * TRANSITION_SEARCH;
    p.slot = calloc((size_t)p.slots, sizeof(iue_micro_t));
    p.first_used = p.slots;
    p.last_used = -LEAD;
    p.last_fma = -LEAD;
    for (i = 0; i < IUE_RF_SIZE; i++)
        p.last_read[i] = p.last_land[i] = -LEAD;
    p.last_center_read[0] = p.last_center_read[1] = -LEAD;
    if (block_part(&p, step, count) || (p.gradient && gradient_part(&p))) {
        free(p.slot);
        return -1;
    }

    /* Copy from the first cycle that issues anything */
    list->length = (int)(p.last_used - p.first_used + 1);
    if (list->length > list->capacity) {
        list->capacity = list->length;
        list->op = realloc(list->op, sizeof(iue_micro_t) * (size_t)list->capacity);
    }
    for (c = p.first_used; c <= p.last_used; c++)
        list->op[c - p.first_used] = p.slot[c + LEAD];
    free(p.slot);
    if (iue_stream_drop_fma)
        drop_one_fma(list);
    return 0;
}

/*
 * What the expansion of a gradient kind chooses for its gradient part, found as iue_stream_expand finds
 * it, for the streamer's table
 */
int iue_stream_choice(const iue_instr_t *word, const uint32_t *ar, int lanes, iue_stream_choice_t *choice)
{
    static const int permutations[24][ROLES] = {
        { 0, 1, 2, 3 }, { 0, 1, 3, 2 }, { 0, 2, 1, 3 }, { 0, 2, 3, 1 }, { 0, 3, 1, 2 }, { 0, 3, 2, 1 },
        { 1, 0, 2, 3 }, { 1, 0, 3, 2 }, { 1, 2, 0, 3 }, { 1, 2, 3, 0 }, { 1, 3, 0, 2 }, { 1, 3, 2, 0 },
        { 2, 0, 1, 3 }, { 2, 0, 3, 1 }, { 2, 1, 0, 3 }, { 2, 1, 3, 0 }, { 2, 3, 0, 1 }, { 2, 3, 1, 0 },
        { 3, 0, 1, 2 }, { 3, 0, 2, 1 }, { 3, 1, 0, 2 }, { 3, 1, 2, 0 }, { 3, 2, 0, 1 }, { 3, 2, 1, 0 }
    };
    plan_t p;
    step_t step[400];
    gradient_t g;
    access_t *a;
    int kind = (int)(word->ctrl_value & 3);
    int steps, found = -1, i, r;
    long start = 0;

    memset(choice, 0, sizeof(*choice));
    memset(&p, 0, sizeof(p));
    p.factor = kind == IUE_STREAM_FACTOR || kind == IUE_STREAM_FACTOR_GRAD;
    p.panel = p.factor && (word->ctrl_value & IUE_STREAM_PANEL);
    p.gradient = !p.panel && (kind == IUE_STREAM_SCHUR_GRAD || kind == IUE_STREAM_FACTOR_GRAD);
    p.first = (int)(word->ctrl_value >> 2 & 31);
    if (p.factor)
        p.first += (int)ar[word->ctrl_src];
    p.terms = p.factor ? 4 : 3;
    p.body = 8 * p.terms;
    p.quads = lanes / 4 > QUADS_MAX ? QUADS_MAX : lanes / 4;
    p.hess = ar[word->ctrl_ar];
    p.u = p.panel ? word->imm : ar[word->ctrl_src];
    if (!p.gradient || p.first >= IUE_GROUPS - p.factor)
        return -1;

    /* Place the blocks as the expansion does */
    steps = make_steps(&p, step);
    p.slots = LEAD + (long)p.body * (steps / 2 + 2) + 16L * (8 * p.terms + 2) + 2 * TRANSITION_SEARCH;
    p.slot = calloc((size_t)p.slots, sizeof(iue_micro_t));
    p.first_used = p.slots;
    p.last_used = -LEAD;
    p.last_fma = -LEAD;
    for (i = 0; i < IUE_RF_SIZE; i++)
        p.last_read[i] = p.last_land[i] = -LEAD;
    p.last_center_read[0] = p.last_center_read[1] = -LEAD;
    g.words = 4 * p.quads;
    g.first_word = p.factor ? p.first + 1 : p.first;
    g.blocks = (IUE_GROUPS - g.first_word + g.words - 1) / g.words;
    g.bodies = (g.blocks + 1) / 2;
    g.parts = p.factor ? (g.words + 2) / 3 : 1;
    if (block_part(&p, step, steps) || gradient_template(&p, &g) || g.ops > IUE_STREAM_TEMPLATE_OPS) {
        free(p.slot);
        return -1;
    }

    /* Repeat the search of gradient_part */
    a = malloc(sizeof(access_t) * (size_t)(g.ops * g.bodies + 1));
    for (start = p.last_fma + 1; start <= p.last_fma + TRANSITION_SEARCH && found < 0; start++)
        for (r = 0; r < 24 && found < 0; r++) {
            found = gradient_accesses(&p, &g, permutations[r], start, a);
            if (found >= 0)
                memcpy(choice->role, permutations[r], sizeof(choice->role));
        }
    start--;
    if (found >= 0) {
        choice->steps = steps;
        choice->first_used = p.first_used;
        choice->last_fma = p.last_fma;
        choice->start = start;
        choice->broadcast = a[found - 1].cycle;
        choice->period = g.period;
        choice->ops = g.ops;
        for (i = 0; i < g.ops; i++) {
            choice->op[i].kind = g.op[i].kind;
            choice->op[i].block = g.op[i].block;
            choice->op[i].k = g.op[i].k;
            choice->op[i].part = g.op[i].part;
            choice->op[i].offset = g.op[i].offset;
        }
    }
    free(a);
    free(p.slot);
    return found >= 0 ? 0 : -1;
}
