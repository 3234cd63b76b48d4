/* Microprogram generator */
#include <stdio.h>
#include <stdlib.h>
#include <stddef.h>
#include <string.h>
#include "iue_isa.h"

/* Scheduler resources */
enum { RES_RF = 0, RES_BC = 16, RES_AR = 17, RES_LIMIT = 25, RES_MASK = 26, RES_MEM = 27, RES_COUNT = 27 + 32 };

#define MAX_REFS 8

typedef struct {
    iue_instr_t in;
    int slot;          /* 0 fma, 1 mem, 2 xfer, 3 ctrl */
    int barrier;
    int reads[MAX_REFS], read_count;
    int writes[MAX_REFS], write_count;
    int write_latency;
    int bc_read_view;  /* -2 for lane readers, 0 for centre readers */
    int bc_write_latency;
    int reads_bc, writes_bc;
    int mem_region, mem_store;
    int fma_wait;      /* waits for every FMA in flight */
    int cycle;
} op_t;

typedef struct node node_t;
struct node {
    int is_loop;
    op_t op;
    iue_instr_t loop_head;
    node_t *body;
    node_t *next;
};

typedef struct {
    node_t *head, *tail;
} seq_t;

static seq_t *current;

static node_t *append_node(void)
{
    node_t *n = calloc(1, sizeof(node_t));

    if (current->tail)
        current->tail->next = n;
    else
        current->head = n;
    current->tail = n;
    return n;
}

/* Register and memory references of an op */

static void add_read(op_t *o, int r)
{
    if (o->read_count < MAX_REFS)
        o->reads[o->read_count++] = r;
}

static void add_write(op_t *o, int r)
{
    if (o->write_count < MAX_REFS)
        o->writes[o->write_count++] = r;
}

static void lane_refs(op_t *o)
{
    if (o->in.lane_mode & 1) {
        add_read(o, RES_MASK);
        add_read(o, RES_AR + (int)o->in.pred_ar);
    }
    if (o->in.lane_mode & 2)
        add_read(o, RES_LIMIT);
}

static op_t *new_op(int slot)
{
    node_t *n = append_node();

    n->op.slot = slot;
    n->op.mem_region = -1;
    return &n->op;
}

/* Operand codes */
#define BC IUE_OPERAND_BC
#define IMM IUE_OPERAND_IMM
#define ZERO IUE_OPERAND_ZERO
#define ONE IUE_OPERAND_ONE

static int lane_mode_default = IUE_LANES_ALL;
static int pred_ar_default = 0;

static void operand_ref(op_t *o, int code)
{
    if (code < 16)
        add_read(o, RES_RF + code);
    else if (code == BC) {
        o->reads_bc = 1;
        o->bc_read_view = -IUE_BC_TREE;
    }
}

/* d = a*b + c, with optional negations */
static op_t *fma_full(int d, int a, int b, int c, int neg_product, int neg_addend, uint32_t imm)
{
    op_t *o = new_op(0);

    o->in.fma_en = 1;
    o->in.fma_dst = (unsigned)d;
    o->in.fma_a = (unsigned)a;
    o->in.fma_b = (unsigned)b;
    o->in.fma_c = (unsigned)c;
    o->in.fma_neg_product = (unsigned)neg_product;
    o->in.fma_neg_addend = (unsigned)neg_addend;
    o->in.lane_mode = (unsigned)lane_mode_default;
    o->in.pred_ar = (unsigned)pred_ar_default;
    o->in.imm = imm;
    operand_ref(o, a);
    operand_ref(o, b);
    operand_ref(o, c);
    lane_refs(o);
    add_write(o, RES_RF + d);
    o->write_latency = IUE_SEEN_FMA_RESULT;
    return o;
}

/* d = c - a*b */
static op_t *fnma(int d, int a, int b, int c)
{
    return fma_full(d, a, b, c, 1, 0, 0);
}

static op_t *copy_value(int d, int a)
{
    return fma_full(d, a, ONE, ZERO, 0, 0, 0);
}

static op_t *set_imm(int d, uint32_t value)
{
    return fma_full(d, IMM, ONE, ZERO, 0, 0, value);
}

static op_t *mem_op(int kind, int sel, int ar, int offset, int rf, int region)
{
    op_t *o = new_op(1);
    int size = sel == IUE_SEL_HESS || sel == IUE_SEL_TRACK ? 4 : sel == IUE_SEL_GRAD ? 1 : 2;
    int r;

    if (offset < 0 || offset > 8191) {
        fprintf(stderr, "iue_gen: memory offset %d\n", offset);
        abort();
    }
    o->in.mem_op = (unsigned)kind;
    o->in.mem_sel = (unsigned)sel;
    o->in.mem_ar = (unsigned)ar;
    o->in.mem_offset = (unsigned)offset;
    o->in.mem_rf = (unsigned)(kind == IUE_LOAD_BC ? 0 : rf);
    o->mem_region = region;
    add_read(o, RES_AR + ar);
    if (kind == IUE_LOAD_LANES || kind == IUE_STORE_LANES) {
        o->in.lane_mode = (unsigned)lane_mode_default;
        o->in.pred_ar = (unsigned)pred_ar_default;
        lane_refs(o);
    }
    if (kind == IUE_LOAD_BC) {
        o->in.mem_entry = (unsigned)rf;
        o->writes_bc = 1;
        o->bc_write_latency = IUE_CENTER_LOAD_BC;
    } else if (kind == IUE_STORE_LANES || kind == IUE_STORE_ONE) {
        o->mem_store = 1;
        for (r = 0; r < size; r++)
            add_read(o, RES_RF + rf + r);
    } else {
        for (r = 0; r < size; r++)
            add_write(o, RES_RF + rf + r);
        o->write_latency = IUE_SEEN_LOAD;
    }
    return o;
}

static op_t *load_lanes(int ar, int offset, int rf, int region)
{
    return mem_op(IUE_LOAD_LANES, IUE_SEL_HESS, ar, offset, rf, region);
}

static op_t *store_lanes(int ar, int offset, int rf, int region)
{
    return mem_op(IUE_STORE_LANES, IUE_SEL_HESS, ar, offset, rf, region);
}

static op_t *load_bc(int sel, int ar, int offset, int entry, int region)
{
    return mem_op(IUE_LOAD_BC, sel, ar, offset, entry, region);
}

static op_t *ctrl(int kind, int ar, int src, int value)
{
    op_t *o = new_op(3);

    o->in.ctrl_op = (unsigned)kind;
    o->in.ctrl_ar = (unsigned)ar;
    o->in.ctrl_src = (unsigned)src;
    o->in.ctrl_value = (unsigned)(value & 0x1FFF);
    switch (kind) {
    case IUE_AR_SET:
        add_write(o, RES_AR + ar);
        break;
    case IUE_AR_ADD:
        add_read(o, RES_AR + ar);
        add_write(o, RES_AR + ar);
        break;
    case IUE_AR_COPY_ADD:
        add_read(o, RES_AR + src);
        add_write(o, RES_AR + ar);
        break;
    case IUE_AR_ADD_REG:
        add_read(o, RES_AR + ar);
        add_read(o, RES_AR + src);
        add_write(o, RES_AR + ar);
        break;
    case IUE_LIMIT_SET:
        add_read(o, RES_AR + src);
        add_write(o, RES_LIMIT);
        break;
    case IUE_PIVOT_CHECK:
    case IUE_FEATURE_PIVOT_CHECK:
        add_read(o, RES_AR + ar);
        o->reads_bc = 1;
        o->bc_read_view = 0;
        break;
    case IUE_NAN_CHECK:
        o->fma_wait = 1;
        o->barrier = 1;
        break;
    case IUE_ITER_BEGIN:
    case IUE_ITER_END:
    case IUE_END:
        o->barrier = 1;
        o->fma_wait = kind == IUE_END;
        break;
    }
    if (o->write_count)
        o->write_latency = 1;
    return o;
}

static void ar_set(int ar, int value)
{
    ctrl(IUE_AR_SET, ar, 0, value);
}

static void ar_add(int ar, int value)
{
    ctrl(IUE_AR_ADD, ar, 0, value);
}

static void ar_copy_add(int ar, int src, int value)
{
    ctrl(IUE_AR_COPY_ADD, ar, src, value);
}

static void limit_set(int src)
{
    ctrl(IUE_LIMIT_SET, 0, src, 0);
}

/* Loops: the body is built into its own sequence */

typedef struct {
    seq_t *outer;
    node_t *node;
} loop_mark_t;

static loop_mark_t loop_stack[8];
static int loop_level;

static void loop_begin(int mode, int src, int value)
{
    node_t *n = append_node();

    n->is_loop = 1;
    n->loop_head.ctrl_op = IUE_LOOP;
    n->loop_head.loop_count_mode = (unsigned)mode;
    n->loop_head.ctrl_src = (unsigned)src;
    n->loop_head.ctrl_value = (unsigned)value;
    loop_stack[loop_level].outer = current;
    loop_stack[loop_level].node = n;
    loop_level++;
    current = calloc(1, sizeof(seq_t));
}

static void loop_finish(void)
{
    loop_mark_t *m = &loop_stack[--loop_level];

    m->node->body = current->head;
    free(current);
    current = m->outer;
}

/* Schedule state: events relative to the start of the segment being placed */

#define HORIZON 16384
#define PENDING_MAX 256

typedef struct {
    int resource;
    int issue;
    int land;
    int is_fma;
} pending_t;

typedef struct {
    pending_t item[PENDING_MAX];
    int count;
    int bc_land;       /* land of the visible bc value, relative */
} carry_t;

typedef struct {
    int last_write_issue[RES_COUNT];
    int last_write_land[RES_COUNT];
    int last_read[RES_COUNT];
    int has_write[RES_COUNT];
    int mem_last_store[32];
    int mem_last_load[32];
    /* bc */
    int bc_write_issue[512], bc_write_land[512], bc_write_count;
    int bc_read_view[2048], bc_read_value_land[2048], bc_read_count;
    int bc_current_land;
    int fma_last_land;
    int barrier_floor;
    int last_cycle;
    unsigned char used[HORIZON][4];
    iue_instr_t instr[HORIZON];
} sched_t;

static int sched_dirty = HORIZON;

static void sched_init(sched_t *s, const carry_t *carry)
{
    int r, i;
    int dirty = sched_dirty;

    memset(s, 0, offsetof(sched_t, used));
    memset(s->used, 0, sizeof(s->used[0]) * (size_t)dirty);
    memset(s->instr, 0, sizeof(s->instr[0]) * (size_t)dirty);
    for (r = 0; r < RES_COUNT; r++) {
        s->last_write_issue[r] = -1000;
        s->last_write_land[r] = -1000;
        s->last_read[r] = -1000;
    }
    for (i = 0; i < 32; i++) {
        s->mem_last_store[i] = -1000;
        s->mem_last_load[i] = -1000;
    }
    s->bc_current_land = carry ? carry->bc_land : -1000;
    s->fma_last_land = -1000;
    s->last_cycle = -1;
    if (!carry)
        return;
    for (i = 0; i < carry->count; i++) {
        const pending_t *p = &carry->item[i];

        if (p->resource == RES_BC) {
            s->bc_write_issue[s->bc_write_count] = p->issue;
            s->bc_write_land[s->bc_write_count++] = p->land;
            if (p->land > s->bc_current_land)
                s->bc_current_land = p->land;
        } else {
            if (p->land > s->last_write_land[p->resource]) {
                s->last_write_land[p->resource] = p->land;
                s->last_write_issue[p->resource] = p->issue;
            }
        }
        if (p->is_fma && p->land > s->fma_last_land)
            s->fma_last_land = p->land;
    }
}

static int bc_write_ok(sched_t *s, int c, int latency)
{
    int land = c + latency;
    int i;

    if (land <= s->bc_current_land)
        return 0;
    for (i = 0; i < s->bc_write_count; i++)
        if (s->bc_write_land[i] == land)
            return 0;
    for (i = 0; i < s->bc_read_count; i++) {
        int view = s->bc_read_view[i];

        if (land <= view)
            return 0;
        if (c >= s->bc_read_value_land[i] && c <= view)
            return 0;
    }
    return 1;
}

static int bc_read_ok(sched_t *s, int view)
{
    int i;

    if (view < s->bc_current_land)
        return 0;
    for (i = 0; i < s->bc_write_count; i++)
        if (s->bc_write_issue[i] >= s->bc_current_land && s->bc_write_issue[i] <= view &&
            s->bc_write_land[i] > view)
            return 0;
    return 1;
}

static int earliest(sched_t *s, const op_t *o)
{
    int c = s->barrier_floor;
    int i;

    for (i = 0; i < o->read_count; i++) {
        int r = o->reads[i];

        if (s->last_write_land[r] > c)
            c = s->last_write_land[r];
    }
    for (i = 0; i < o->write_count; i++) {
        int r = o->writes[i];

        /* Reads of the old value come first, and writes land in program order */
        if (s->last_read[r] > c)
            c = s->last_read[r];
        if (s->last_write_land[r] - o->write_latency + 1 > c)
            c = s->last_write_land[r] - o->write_latency + 1;
    }
    if (o->mem_region >= 0) {
        if (s->mem_last_store[o->mem_region] + 1 > c)
            c = s->mem_last_store[o->mem_region] + 1;
        if (o->mem_store && s->mem_last_load[o->mem_region] + 1 > c)
            c = s->mem_last_load[o->mem_region] + 1;
    }
    if (o->reads_bc && s->bc_current_land - o->bc_read_view > c)
        c = s->bc_current_land - o->bc_read_view;
    if (o->barrier && s->last_cycle + 1 > c)
        c = s->last_cycle + 1;
    if (o->fma_wait && s->fma_last_land > c)
        c = s->fma_last_land;
    if (c < 0)
        c = 0;
    return c;
}

static int fits(sched_t *s, const op_t *o, int c)
{
    if (s->used[c][o->slot])
        return 0;
    if (o->reads_bc && !bc_read_ok(s, c + o->bc_read_view))
        return 0;
    if (o->writes_bc && !bc_write_ok(s, c, o->bc_write_latency))
        return 0;
    return 1;
}

static void place(sched_t *s, op_t *o, int c)
{
    int i;

    o->cycle = c;
    s->used[c][o->slot] = 1;
    for (i = 0; i < o->read_count; i++)
        if (c > s->last_read[o->reads[i]])
            s->last_read[o->reads[i]] = c;
    for (i = 0; i < o->write_count; i++) {
        int r = o->writes[i];

        s->last_write_issue[r] = c;
        s->last_write_land[r] = c + o->write_latency;
        s->last_read[r] = -1000;
    }
    if (o->mem_region >= 0) {
        if (o->mem_store)
            s->mem_last_store[o->mem_region] = c;
        else if (c > s->mem_last_load[o->mem_region])
            s->mem_last_load[o->mem_region] = c;
    }
    if (o->reads_bc) {
        if (s->bc_read_count >= 2048) {
            int j, k = 0;

            for (j = 0; j < s->bc_read_count; j++)
                if (s->bc_read_view[j] > c - 64) {
                    s->bc_read_view[k] = s->bc_read_view[j];
                    s->bc_read_value_land[k++] = s->bc_read_value_land[j];
                }
            s->bc_read_count = k;
        }
        s->bc_read_view[s->bc_read_count] = c + o->bc_read_view;
        s->bc_read_value_land[s->bc_read_count++] = s->bc_current_land;
    }
    if (o->writes_bc) {
        if (s->bc_write_count >= 512) {
            int j, k = 0;

            for (j = 0; j < s->bc_write_count; j++)
                if (s->bc_write_land[j] > c - 64) {
                    s->bc_write_issue[k] = s->bc_write_issue[j];
                    s->bc_write_land[k++] = s->bc_write_land[j];
                }
            s->bc_write_count = k;
        }
        s->bc_write_issue[s->bc_write_count] = c;
        s->bc_write_land[s->bc_write_count++] = c + o->bc_write_latency;
        s->bc_current_land = c + o->bc_write_latency;
    }
    if (o->slot == 0 && c + IUE_SEEN_FMA_RESULT > s->fma_last_land)
        s->fma_last_land = c + IUE_SEEN_FMA_RESULT;
    if (o->barrier)
        s->barrier_floor = c + 1;
    if (c > s->last_cycle)
        s->last_cycle = c;
}

static void merge_instr(iue_instr_t *dst, const op_t *o)
{
    const iue_instr_t *in = &o->in;

    switch (o->slot) {
    case 0:
        dst->fma_en = 1;
        dst->fma_dst = in->fma_dst;
        dst->fma_a = in->fma_a;
        dst->fma_b = in->fma_b;
        dst->fma_c = in->fma_c;
        dst->fma_neg_product = in->fma_neg_product;
        dst->fma_neg_addend = in->fma_neg_addend;
        break;
    case 1:
        dst->mem_op = in->mem_op;
        dst->mem_sel = in->mem_sel;
        dst->mem_ar = in->mem_ar;
        dst->mem_offset = in->mem_offset;
        dst->mem_rf = in->mem_rf;
        dst->mem_lane_ar = in->mem_lane_ar;
        dst->mem_entry = in->mem_entry;
        break;
    case 2:
        dst->xfer_op = in->xfer_op;
        dst->xfer_lane_ar = in->xfer_lane_ar;
        dst->xfer_rf = in->xfer_rf;
        break;
    default:
        dst->ctrl_op = in->ctrl_op;
        dst->ctrl_ar = in->ctrl_ar;
        dst->ctrl_src = in->ctrl_src;
        dst->ctrl_value = in->ctrl_value;
        break;
    }
}

/* Lane mode, predicate and immediate are shared by the slots of one instruction */
static int compatible(sched_t *s, const op_t *o, int c)
{
    int k;
    int uses_lanes = o->slot == 0 || o->in.mem_op == IUE_LOAD_LANES || o->in.mem_op == IUE_STORE_LANES;
    int uses_imm = (o->slot == 0 && (o->in.fma_a == IMM || o->in.fma_b == IMM || o->in.fma_c == IMM)) ||
                   o->in.xfer_op == IUE_BC_IMM;

    for (k = 0; k < 4; k++) {
        const iue_instr_t *x = &s->instr[c];
        int other_lanes, other_imm;

        if (!s->used[c][k] || k == o->slot)
            continue;
        other_lanes = (k == 0) || (k == 1 && (x->mem_op == IUE_LOAD_LANES || x->mem_op == IUE_STORE_LANES));
        other_imm = (k == 0 && (x->fma_a == IMM || x->fma_b == IMM || x->fma_c == IMM)) ||
                    (k == 2 && x->xfer_op == IUE_BC_IMM);
        if (uses_lanes && other_lanes && (x->lane_mode != o->in.lane_mode ||
            ((o->in.lane_mode & 1) && x->pred_ar != o->in.pred_ar)))
            return 0;
        if (uses_imm && other_imm && x->imm != o->in.imm)
            return 0;
    }
    return 1;
}

static void record(sched_t *s, const op_t *o, int c)
{
    iue_instr_t *x = &s->instr[c];
    int uses_lanes = o->slot == 0 || o->in.mem_op == IUE_LOAD_LANES || o->in.mem_op == IUE_STORE_LANES;

    merge_instr(x, o);
    if (uses_lanes) {
        x->lane_mode = o->in.lane_mode;
        x->pred_ar = o->in.pred_ar;
    }
    if ((o->slot == 0 && (o->in.fma_a == IMM || o->in.fma_b == IMM || o->in.fma_c == IMM)) ||
        o->in.xfer_op == IUE_BC_IMM)
        x->imm = o->in.imm;
}

/* Output program */
static iue_program_t *out;

static void emit(const iue_instr_t *in)
{
    if (out->length == out->capacity) {
        out->capacity = out->capacity ? out->capacity * 2 : 1024;
        out->code = realloc(out->code, sizeof(iue_instr_t) * (size_t)out->capacity);
    }
    out->code[out->length++] = *in;
}

static void sequence_schedule(node_t *list, const carry_t *in, carry_t *result, int emit_code);

/* Pending writes after a segment of length n, relative to its end */
static void collect_carry(sched_t *s, node_t *first, node_t *stop, int length, const carry_t *in, carry_t *result)
{
    node_t *n;
    int i;

    result->count = 0;
    result->bc_land = s->bc_current_land - length;
    for (i = 0; in && i < in->count; i++) {
        const pending_t *p = &in->item[i];

        if (p->land > length && result->count < PENDING_MAX) {
            result->item[result->count] = *p;
            result->item[result->count].issue -= length;
            result->item[result->count++].land -= length;
        }
    }
    for (n = first; n && n != stop; n = n->next) {
        const op_t *o = &n->op;

        if (n->is_loop)
            continue;
        for (i = 0; i < o->write_count; i++) {
            int land = o->cycle + o->write_latency;

            if (land > length && result->count < PENDING_MAX) {
                pending_t *p = &result->item[result->count++];

                p->resource = o->writes[i];
                p->issue = o->cycle - length;
                p->land = land - length;
                p->is_fma = o->slot == 0;
            }
        }
        if (o->writes_bc && o->cycle + o->bc_write_latency > length && result->count < PENDING_MAX) {
            pending_t *p = &result->item[result->count++];

            p->resource = RES_BC;
            p->issue = o->cycle - length;
            p->land = o->cycle + o->bc_write_latency - length;
            p->is_fma = 0;
        }
    }
}

static void merge_carry(carry_t *a, const carry_t *b)
{
    int i;

    for (i = 0; i < b->count && a->count < PENDING_MAX; i++)
        a->item[a->count++] = b->item[i];
    if (b->bc_land > a->bc_land)
        a->bc_land = b->bc_land;
}

/* Places straight-line ops up to the next loop; returns the segment length */
static int segment_schedule(node_t *first, node_t *stop, const carry_t *in, carry_t *result, int emit_code,
                            int tail_loop_end, iue_instr_t *loop_head)
{
    static sched_t s;
    node_t *n;
    int length, c;

    sched_init(&s, in);
    for (n = first; n != stop; n = n->next) {
        op_t *o = &n->op;

        c = earliest(&s, o);
        while (c < HORIZON && (!fits(&s, o, c) || !compatible(&s, o, c)))
            c++;
        if (c >= HORIZON) {
            fprintf(stderr, "iue_gen: segment too long\n");
            abort();
        }
        place(&s, o, c);
        record(&s, o, c);
    }

    /* A loop head takes the ctrl slot of a cycle after everything before it */
    length = s.last_cycle + 1;
    if (loop_head) {
        c = s.last_cycle < 0 ? 0 : s.last_cycle;
        while (s.used[c][3])
            c++;
        s.used[c][3] = 1;
        s.instr[c].ctrl_op = loop_head->ctrl_op;
        s.instr[c].ctrl_src = loop_head->ctrl_src;
        s.instr[c].ctrl_value = loop_head->ctrl_value;
        s.instr[c].loop_count_mode = loop_head->loop_count_mode;
        length = c + 1;
    }
    if (length == 0 && tail_loop_end)
        length = 1;
    sched_dirty = length + 8 < HORIZON ? length + 8 : HORIZON;
    collect_carry(&s, first, stop, length, in, result);
    if (emit_code) {
        for (c = 0; c < length; c++) {
            if (tail_loop_end && c == length - 1)
                s.instr[c].loop_end = 1;
            emit(&s.instr[c]);
        }
    }
    return length;
}

static int body_length;

/* Schedules a loop body until the state it hands to its next iteration is covered by what it assumed */
static void loop_schedule(node_t *n, const carry_t *in, carry_t *result, int emit_code)
{
    carry_t assume = *in, after, trial;
    int round;

    for (round = 0; round < 8; round++) {
        int i, j, covered = 1;

        sequence_schedule(n->body, &assume, &after, 0);
        for (i = 0; i < after.count; i++) {
            int found = 0;

            for (j = 0; j < assume.count; j++)
                if (assume.item[j].resource == after.item[i].resource &&
                    assume.item[j].land >= after.item[i].land && assume.item[j].issue <= after.item[i].issue)
                    found = 1;
            if (!found)
                covered = 0;
        }
        if (after.bc_land > assume.bc_land)
            covered = 0;
        if (covered)
            break;
        trial = *in;
        merge_carry(&trial, &after);
        merge_carry(&trial, &assume);
        assume = trial;
    }
    sequence_schedule(n->body, &assume, result, emit_code);
    merge_carry(result, &after);
}

static void sequence_schedule(node_t *list, const carry_t *in, carry_t *result, int emit_code)
{
    carry_t state = *in, next;
    node_t *start = list;

    while (1) {
        node_t *stop = start;
        int is_last;

        while (stop && !stop->is_loop)
            stop = stop->next;
        is_last = stop == NULL;
        segment_schedule(start, stop, &state, &next, emit_code, is_last && body_length, stop ? &stop->loop_head : NULL);
        state = next;
        if (is_last)
            break;
        {
            int saved = body_length;

            body_length = 1;
            loop_schedule(stop, &state, &next, emit_code);
            body_length = saved;
        }
        state = next;
        start = stop->next;
        if (!start) {
            /* A loop may not close its parent's body, so a filler instruction follows */
            if (body_length && emit_code) {
                iue_instr_t filler;

                memset(&filler, 0, sizeof(filler));
                filler.loop_end = 1;
                emit(&filler);
            }
            break;
        }
    }
    *result = state;
}

/* Memory map of the scratch areas (Hessian word indices) */
#define GUARD_BASE 1224
#define GUARD_WORDS 14
#define UROW_BASE 2760
#define UROW_CLASS 25
#define COPY_BASE (UROW_BASE + 4 * UROW_CLASS)

/* Memory regions for ordering */
enum { REGION_WORK, REGION_COPY, REGION_UROW, REGION_GRAD };

/* Address registers */
enum { AR_ZERO, AR_COLUMN, AR_DELTA, AR_COPY, AR_LIMIT, AR_SPARE5, AR_SPARE6, AR_SPARE7 };

static int lanes;

static int copy_stride(void)
{
    return UROW_CLASS + lanes;
}

static int ceil_div(int a, int b)
{
    return (a + b - 1) / b;
}

/* Clear the scratch areas once, so that lanes past the end of a column only ever see finite values */
static void clear_scratch(void)
{
    int w;

    set_imm(0, 0);
    set_imm(1, 0);
    set_imm(2, 0);
    set_imm(3, 0);
    for (w = 0; w < GUARD_WORDS; w += lanes)
        store_lanes(AR_ZERO, GUARD_BASE + w, 0, REGION_WORK);
    for (w = UROW_BASE; w < IUE_HESS_WORDS; w += lanes) {
        if (w + lanes > IUE_HESS_WORDS) {
            ar_set(AR_LIMIT, IUE_HESS_WORDS - w);
            limit_set(AR_LIMIT);
            lane_mode_default = IUE_LANES_LIMIT;
        }
        store_lanes(AR_ZERO, w, 0, REGION_UROW);
        lane_mode_default = IUE_LANES_ALL;
    }
}

/* Copy class s of the row table into the aligned copy: word j of component m holds rows s+4j to s+4j+3 */
static void build_copy(int s)
{
    int j0, r, m;

    for (j0 = 0; j0 < UROW_CLASS; j0 += lanes) {
        int active = UROW_CLASS - j0 < lanes ? UROW_CLASS - j0 : lanes;

        if (active < lanes) {
            ar_set(AR_LIMIT, active);
            limit_set(AR_LIMIT);
            lane_mode_default = IUE_LANES_LIMIT;
        }
        for (r = 0; r < 4; r++) {
            int row_class = (s + r) % 4;
            int row_offset = (s + r) / 4;

            load_lanes(AR_ZERO, UROW_BASE + row_class * UROW_CLASS + row_offset + j0, 12, REGION_UROW);
            for (m = 0; m < 3; m++)
                copy_value(4 * m + r, 12 + m);
        }
        for (m = 0; m < 3; m++)
            store_lanes(AR_ZERO, COPY_BASE + m * copy_stride() + j0, 4 * m, REGION_COPY);
        lane_mode_default = IUE_LANES_ALL;
    }
}

typedef struct {
    int column_ar;
    int copy_offset;
    int limit_ar;
    int group;
    int last;
} job_t;

/* Jobs a and b (b may be absent) run interleaved by component, so that each hides the other's load latency */
static void schur_pair(const job_t *a, const job_t *b)
{
    const job_t *jobs[2] = { a, b };
    int count = b ? 2 : 1;
    int m, r, k;

    for (k = 0; k < count; k++)
        load_lanes(jobs[k]->column_ar, jobs[k]->group * lanes, 8 * k, -1);
    for (m = 0; m < 3; m++)
        for (k = 0; k < count; k++) {
            const job_t *j = jobs[k];
            int offset = j->copy_offset + m * copy_stride();

            load_lanes(AR_COPY, offset + j->group * lanes, 8 * k + 4, REGION_COPY);
            load_bc(IUE_SEL_HESS, AR_COPY, offset, 0, REGION_COPY);
            for (r = 0; r < 4; r++)
                fnma(8 * k + r, 8 * k + 4 + r, BC, 8 * k + r);
        }
    for (k = 0; k < count; k++) {
        const job_t *j = jobs[k];

        if (j->last) {
            limit_set(j->limit_ar);
            lane_mode_default = IUE_LANES_LIMIT;
        }
        store_lanes(j->column_ar, j->group * lanes, 8 * k, -1);
        lane_mode_default = IUE_LANES_ALL;
    }
}

/* Columns whose addresses sit in the given registers, each with the same number of groups */
static void schur_columns(int columns, int groups)
{
    job_t list[64];
    int n = 0, c, g, k;

    for (g = 0; g < groups; g++)
        for (c = 0; c < columns; c++) {
            job_t *j = &list[n++];

            j->column_ar = c ? AR_SPARE5 : AR_COLUMN;
            j->copy_offset = c;
            j->limit_ar = c ? AR_SPARE6 : AR_LIMIT;
            j->group = g;
            j->last = g == groups - 1;
        }
    for (k = 0; k < n; k += 2)
        schur_pair(&list[k], k + 1 < n ? &list[k + 1] : NULL);
}

static void schur_column(int groups)
{
    schur_columns(1, groups);
}

/* Columns s, s+4, s+8, ... of one class, from first_index on */
static void schur_class(int s)
{
    int first = s == 0 ? 1 : 0;
    int i = first;
    int start = iue_column_start(s + 4 * first);
    int delta = iue_column_start(s + 4 * first + 4) - start;

    build_copy(s);
    if (s == 0) {
        /* Column 0 is the only column with 25 words */
        ar_set(AR_COLUMN, 0);
        ar_set(AR_COPY, COPY_BASE);
        ar_set(AR_LIMIT, 25 - (ceil_div(25, lanes) - 1) * lanes);
        schur_column(ceil_div(25, lanes));
    }
    ar_set(AR_COLUMN, start);
    ar_set(AR_DELTA, delta);
    ar_set(AR_COPY, COPY_BASE + first);
    while (i < 24) {
        int words = 24 - i;
        int groups = ceil_div(words, lanes);
        int count = 0;

        while (i + count < 24 && ceil_div(24 - i - count, lanes) == groups)
            count++;
        int pairs = count / 2;

        ar_set(AR_LIMIT, words - (groups - 1) * lanes);
        if (pairs) {
            loop_begin(IUE_COUNT_VALUE, 0, pairs);
            ar_copy_add(AR_SPARE5, AR_COLUMN, 0);
            ctrl(IUE_AR_ADD_REG, AR_SPARE5, AR_DELTA, 0);
            ar_copy_add(AR_SPARE6, AR_LIMIT, -1);
            schur_columns(2, groups);
            ctrl(IUE_AR_ADD_REG, AR_COLUMN, AR_DELTA, 0);
            ar_add(AR_DELTA, -4);
            ctrl(IUE_AR_ADD_REG, AR_COLUMN, AR_DELTA, 0);
            ar_add(AR_DELTA, -4);
            ar_add(AR_COPY, 2);
            ar_add(AR_LIMIT, -2);
            loop_finish();
        }
        if (count % 2) {
            schur_column(groups);
            ctrl(IUE_AR_ADD_REG, AR_COLUMN, AR_DELTA, 0);
            ar_add(AR_DELTA, -4);
            ar_add(AR_COPY, 1);
            ar_add(AR_LIMIT, -1);
        }
        i += count;
    }
}

static void schur_track(void)
{
    int s;

    for (s = 0; s < 4; s++)
        schur_class(s);
}

static void build_program(void)
{
    seq_t top = { NULL, NULL };
    carry_t none, end;

    memset(&none, 0, sizeof(none));
    none.bc_land = -1000;
    current = &top;
    loop_level = 0;
    lane_mode_default = IUE_LANES_ALL;

    clear_scratch();
    loop_begin(IUE_COUNT_ITERATIONS, 0, 0);
    ctrl(IUE_ITER_BEGIN, 0, 0, 0);
    loop_begin(IUE_COUNT_VALUE, 0, 64);
    schur_track();
    loop_finish();
    ctrl(IUE_NAN_CHECK, 0, 0, 2);
    ctrl(IUE_ITER_END, 0, 0, 0);
    loop_finish();
    ctrl(IUE_END, 0, 0, 0);

    body_length = 0;
    sequence_schedule(top.head, &none, &end, 1);
}

int iue_generate(int lane_count, iue_program_t *program)
{
    memset(program, 0, sizeof(*program));
    lanes = lane_count;
    out = program;
    build_program();
    return 0;
}
