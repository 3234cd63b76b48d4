/* Microprogram generator */
#include <stdio.h>
#include <stdlib.h>
#include <stddef.h>
#include <string.h>
#include "iue_isa.h"
#include "iue_stream.h"

/* Scheduler resources */
enum { RES_RF = 0, RES_BC = IUE_RF_MAX, RES_AR, RES_LIMIT = RES_AR + IUE_AR_COUNT, RES_MASK, RES_COUNT };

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
    int drain;         /* waits for every write in flight */
    int slot_cycles;   /* consecutive cycles of its slot, when more than one */
    int port_lanes;    /* lane reciprocal: lanes whose results land through the load port */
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

/* Kernel dump for offline scheduling, written only when IUE_KERNEL_DUMP names a file */
static FILE *kernel_dump;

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
        add_read(o, RES_AR + (int)(o->in.pred_ar & 15));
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
static int mem_lane_default = 0;

static void operand_ref(op_t *o, int code)
{
    if (code < 16)
        add_read(o, RES_RF + code);
    else if (code >= IUE_OPERAND_RF_HIGH)
        add_read(o, RES_RF + code - 16);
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
    if ((kind == IUE_LOAD_ONE || kind == IUE_STORE_ONE) && mem_lane_default) {
        o->in.mem_lane_ar = (unsigned)mem_lane_default;
        add_read(o, RES_AR + mem_lane_default);
    }
    if (kind == IUE_LOAD_SPLIT || kind == IUE_STORE_SPLIT)
        size = 1;
    if (kind == IUE_LOAD_LANES || kind == IUE_STORE_LANES || kind == IUE_LOAD_SPLIT || kind == IUE_STORE_SPLIT) {
        o->in.lane_mode = (unsigned)lane_mode_default;
        o->in.pred_ar = (unsigned)pred_ar_default;
        lane_refs(o);
    }
    if (kind == IUE_LOAD_BC) {
        o->in.mem_entry = (unsigned)rf;
        o->writes_bc = 1;
        o->bc_write_latency = IUE_CENTER_LOAD_BC;
    } else if (kind == IUE_STORE_LANES || kind == IUE_STORE_ONE || kind == IUE_STORE_SPLIT) {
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
        if (kernel_dump)
            fprintf(kernel_dump, "check %d\n", value);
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

static int lanes;

static op_t *xfer(int kind, int lane_ar, int rf, uint32_t imm)
{
    op_t *o = new_op(2);

    o->in.xfer_op = (unsigned)kind;
    o->in.xfer_lane_ar = (unsigned)lane_ar;
    o->in.xfer_rf = (unsigned)rf;
    o->in.imm = imm;
    switch (kind) {
    case IUE_BC_LANE:
        add_read(o, RES_AR + lane_ar);
        add_read(o, RES_RF + rf);
        o->writes_bc = 1;
        o->bc_write_latency = IUE_CENTER_BC_LANE;
        break;
    case IUE_BC_IMM:
        o->writes_bc = 1;
        o->bc_write_latency = IUE_CENTER_BC_IMM;
        break;
    case IUE_RCP:
    case IUE_RSQRT:
        o->reads_bc = 1;
        o->bc_read_view = 0;
        o->writes_bc = 1;
        o->bc_write_latency = IUE_CENTER_RCP;
        break;
    case IUE_MASK_LOAD:
        add_read(o, RES_RF + rf);
        add_write(o, RES_MASK);
        o->write_latency = 1;
        break;
    case IUE_RCP_LANES:
    case IUE_RSQRT_LANES:
        add_read(o, RES_RF + rf);
        add_write(o, RES_RF + rf);
        o->write_latency = IUE_SEEN_RCP_LANES(lanes);
        o->slot_cycles = IUE_RCP_LANES_UNIT(lanes);
        o->port_lanes = lanes;
        break;
    }
    return o;
}

/* Every later op issues after every earlier one */
static void fence(void)
{
    op_t *o = new_op(3);

    o->barrier = 1;
}

/* Like a fence, and also after every write in flight has landed, as a loop that may run zero times needs */
static void drain(void)
{
    op_t *o = new_op(3);

    o->barrier = 1;
    o->drain = 1;
    o->fma_wait = 1;
}

/* A loop of a fixed count, or straight code for a count of one, which then overlaps its neighbours */
static void loop_begin(int mode, int src, int value);
static void loop_finish(void);

static void counted_begin(int count)
{
    if (count != 1)
        loop_begin(IUE_COUNT_VALUE, 0, count);
}

static void counted_finish(int count)
{
    if (count != 1)
        loop_finish();
}

/* Loops: the body is built into its own sequence */

typedef struct {
    seq_t *outer;
    node_t *node;
    int runs;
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
    loop_stack[loop_level].runs = mode == IUE_COUNT_VALUE ? value : 1;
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

/* Recent accesses of a memory region, whose word ranges tell which of them must stay in order */
#define MEM_RECENT 48

typedef struct {
    int cycle;
    int store;
    int sel, ar, version;
    int first, last;
} mem_access_t;

typedef struct {
    int last_write_issue[RES_COUNT];
    int last_write_land[RES_COUNT];
    int last_read[RES_COUNT];
    int has_write[RES_COUNT];
    int mem_last_store[32];
    int mem_last_load[32];
    mem_access_t mem_recent[32][MEM_RECENT];
    int mem_recent_count[32];
    int ar_version[IUE_AR_COUNT];
    /* bc */
    int bc_write_issue[512], bc_write_land[512], bc_write_count;
    int bc_read_view[2048], bc_read_count;
    int bc_current_land;
    int fma_last_land;
    int barrier_floor;
    int last_cycle;
    unsigned char used[HORIZON][4];
    unsigned char port[HORIZON + 32];  /* 1 a load lands, 2 a lane reciprocal lands */
    iue_instr_t instr[HORIZON];
} sched_t;

static int sched_dirty = HORIZON;

static void sched_init(sched_t *s, const carry_t *carry)
{
    int r, i;
    int dirty = sched_dirty;

    memset(s, 0, offsetof(sched_t, used));
    memset(s->used, 0, sizeof(s->used[0]) * (size_t)dirty);
    memset(s->port, 0, sizeof(s->port[0]) * (size_t)(dirty + 32 < HORIZON + 32 ? dirty + 32 : HORIZON + 32));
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
    }
    return 1;
}

static int bc_read_ok(sched_t *s, int view)
{
    return view >= s->bc_current_land;
}

static int lanes;

/* Engine 1 is the release program; engine 2 keeps the triangle in blocks and streams the dense kernels */
static int engine = 1;

/* Development: the last phase generated */
static int e2_stop = 9;

/* Words that a memory operation reaches, relative to its address register as the op sees it */
static mem_access_t mem_access(const sched_t *s, const op_t *o, int c)
{
    mem_access_t a;
    int wide_access = o->in.mem_op == IUE_LOAD_LANES || o->in.mem_op == IUE_STORE_LANES;
    int split_access = o->in.mem_op == IUE_LOAD_SPLIT || o->in.mem_op == IUE_STORE_SPLIT;

    a.cycle = c;
    a.store = o->mem_store;
    a.sel = (int)o->in.mem_sel;
    a.ar = (int)o->in.mem_ar;
    a.version = s->ar_version[o->in.mem_ar];
    a.first = (int)o->in.mem_offset;
    a.last = a.first + (wide_access ? lanes - 1 : split_access ? (lanes - 1) / 4 : 0);
    return a;
}

/* Accesses through different address register values may meet anywhere */
static int mem_overlap(const mem_access_t *p, const mem_access_t *a)
{
    if (p->sel != a->sel)
        return 0;
    if (p->ar != a->ar || p->version != a->version)
        return 1;
    return p->first <= a->last && a->first <= p->last;
}

/* A store reads its rf entries two cycles after issue, every other reader at issue */
static int read_delay(const op_t *o, int r)
{
    return o->mem_store && r < RES_RF + IUE_RF_MAX ? IUE_STORE_READ : 0;
}

static int earliest(sched_t *s, const op_t *o)
{
    int c = s->barrier_floor;
    int i;

    for (i = 0; i < o->read_count; i++) {
        int r = o->reads[i];

        if (s->last_write_land[r] - read_delay(o, r) > c)
            c = s->last_write_land[r] - read_delay(o, r);
    }
    for (i = 0; i < o->write_count; i++) {
        int r = o->writes[i];

        /* An rf write lands after the last read of the old value and may issue before it. Other writes
           follow their readers. Writes land in program order. */
        if (r < RES_RF + IUE_RF_MAX) {
            if (s->last_read[r] - o->write_latency + 1 > c)
                c = s->last_read[r] - o->write_latency + 1;
        } else if (s->last_read[r] > c) {
            c = s->last_read[r];
        }
        if (s->last_write_land[r] - o->write_latency + 1 > c)
            c = s->last_write_land[r] - o->write_latency + 1;
    }
    if (o->mem_region >= 0) {
        mem_access_t a = mem_access(s, o, 0);

        if (s->mem_last_store[o->mem_region] + 1 > c)
            c = s->mem_last_store[o->mem_region] + 1;
        if (o->mem_store && s->mem_last_load[o->mem_region] + 1 > c)
            c = s->mem_last_load[o->mem_region] + 1;
        for (i = 0; i < s->mem_recent_count[o->mem_region]; i++) {
            const mem_access_t *p = &s->mem_recent[o->mem_region][i];

            if ((p->store || o->mem_store) && p->cycle + 1 > c && mem_overlap(p, &a))
                c = p->cycle + 1;
        }
    }
    if (o->reads_bc && s->bc_current_land - o->bc_read_view > c)
        c = s->bc_current_land - o->bc_read_view;
    if (o->barrier && s->last_cycle + 1 > c)
        c = s->last_cycle + 1;
    if (o->fma_wait && s->fma_last_land > c)
        c = s->fma_last_land;
    if (o->drain) {
        for (i = 0; i < RES_COUNT; i++)
            if (s->last_write_land[i] > c)
                c = s->last_write_land[i];
        if (s->bc_current_land > c)
            c = s->bc_current_land;
    }
    if (c < 0)
        c = 0;
    return c;
}

/* Memory operations whose data land in rf through a lane's load port */
static int rf_load(const op_t *o)
{
    return o->slot == 1 && !o->mem_store &&
           (o->in.mem_op == IUE_LOAD_LANES || o->in.mem_op == IUE_LOAD_ONE || o->in.mem_op == IUE_LOAD_ALL ||
            o->in.mem_op == IUE_LOAD_SPLIT);
}

static int fits(sched_t *s, const op_t *o, int c)
{
    int k;

    for (k = 0; k < (o->slot_cycles > 1 ? o->slot_cycles : 1); k++)
        if (c + k >= HORIZON || s->used[c + k][o->slot])
            return 0;
    if (rf_load(o) && (s->port[c + IUE_SEEN_LOAD] & 2))
        return 0;
    for (k = 0; k < o->port_lanes; k++)
        if (s->port[c + IUE_RCP_LANE_LAND + k] & 1)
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
    for (i = 0; i < (o->slot_cycles > 1 ? o->slot_cycles : 1); i++)
        s->used[c + i][o->slot] = 1;
    if (rf_load(o))
        s->port[c + IUE_SEEN_LOAD] |= 1;
    for (i = 0; i < o->port_lanes; i++)
        s->port[c + IUE_RCP_LANE_LAND + i] |= 2;
    for (i = 0; i < o->read_count; i++)
        if (c + read_delay(o, o->reads[i]) > s->last_read[o->reads[i]])
            s->last_read[o->reads[i]] = c + read_delay(o, o->reads[i]);
    for (i = 0; i < o->write_count; i++) {
        int r = o->writes[i];

        s->last_write_issue[r] = c;
        s->last_write_land[r] = c + o->write_latency;
        s->last_read[r] = -1000;
    }
    if (o->mem_region >= 0) {
        int region = o->mem_region;

        /* The oldest access leaves the list into the floor that every later access keeps to */
        if (s->mem_recent_count[region] == MEM_RECENT) {
            const mem_access_t *p = &s->mem_recent[region][0];

            if (p->store && p->cycle > s->mem_last_store[region])
                s->mem_last_store[region] = p->cycle;
            if (!p->store && p->cycle > s->mem_last_load[region])
                s->mem_last_load[region] = p->cycle;
            memmove(&s->mem_recent[region][0], &s->mem_recent[region][1], sizeof(mem_access_t) * (MEM_RECENT - 1));
            s->mem_recent_count[region]--;
        }
        s->mem_recent[region][s->mem_recent_count[region]++] = mem_access(s, o, c);
    }
    for (i = 0; i < o->write_count; i++)
        if (o->writes[i] >= RES_AR && o->writes[i] < RES_AR + IUE_AR_COUNT)
            s->ar_version[o->writes[i] - RES_AR]++;
    if (o->reads_bc) {
        if (s->bc_read_count >= 2048) {
            int j, k = 0;

            for (j = 0; j < s->bc_read_count; j++)
                if (s->bc_read_view[j] > c - 64)
                    s->bc_read_view[k++] = s->bc_read_view[j];
            s->bc_read_count = k;
        }
        s->bc_read_view[s->bc_read_count++] = c + o->bc_read_view;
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

/* Memory operations under the lane enables */
static int lane_access(int kind)
{
    return kind == IUE_LOAD_LANES || kind == IUE_STORE_LANES || kind == IUE_LOAD_SPLIT || kind == IUE_STORE_SPLIT;
}

/* Lane mode, predicate and immediate are shared by the slots of one instruction */
static int compatible(sched_t *s, const op_t *o, int c)
{
    int k;
    int uses_lanes = o->slot == 0 || lane_access((int)o->in.mem_op);
    int uses_imm = (o->slot == 0 && (o->in.fma_a == IMM || o->in.fma_b == IMM || o->in.fma_c == IMM)) ||
                   o->in.xfer_op == IUE_BC_IMM || (o->slot == 3 && o->in.ctrl_op == IUE_STREAM);

    for (k = 0; k < 4; k++) {
        const iue_instr_t *x = &s->instr[c];
        int other_lanes, other_imm;

        if (!s->used[c][k] || k == o->slot)
            continue;
        other_lanes = (k == 0) || (k == 1 && lane_access((int)x->mem_op));
        other_imm = (k == 0 && (x->fma_a == IMM || x->fma_b == IMM || x->fma_c == IMM)) ||
                    (k == 2 && x->xfer_op == IUE_BC_IMM) || (k == 3 && x->ctrl_op == IUE_STREAM);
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
    int uses_lanes = o->slot == 0 || lane_access((int)o->in.mem_op);

    merge_instr(x, o);
    if (uses_lanes) {
        x->lane_mode = o->in.lane_mode;
        x->pred_ar = o->in.pred_ar;
    }
    if ((o->slot == 0 && (o->in.fma_a == IMM || o->in.fma_b == IMM || o->in.fma_c == IMM)) ||
        o->in.xfer_op == IUE_BC_IMM || (o->slot == 3 && o->in.ctrl_op == IUE_STREAM))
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



/* Components of U in the Schur update: 3 for a track, 4 for a panel of the factor */
static int schur_rank = 3;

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

/* Loops that the Schur update unrolls, the copy only for the tracks */
static int schur_unroll, schur_unroll_copy;

/* One group of the aligned copy: components first to first+count-1 of rows s+4j, j = ar + 0 .. lanes-1 */
static void copy_group(int s, int first, int count, int ar, int offset)
{
    int r, m;

    for (r = 0; r < 4; r++) {
        int row_class = (s + r) % 4;
        int row_offset = (s + r) / 4;

        load_lanes(ar, UROW_BASE + row_class * UROW_CLASS + row_offset + offset, 12, REGION_UROW);
        for (m = 0; m < count; m++)
            copy_value(4 * m + r, 12 + first + m);
    }
    for (m = 0; m < count; m++)
        store_lanes(ar, COPY_BASE + (first + m) * copy_stride() + offset, 4 * m, REGION_COPY);
}

/* Copy class s of the row table into the aligned copy: word j of component m holds rows s+4j to s+4j+3 */
static void build_copy(int s)
{
    int full = UROW_CLASS / lanes;
    int rest = UROW_CLASS % lanes;
    int first, g;

    for (first = 0; first < schur_rank; first += 3) {
        int count = schur_rank - first < 3 ? schur_rank - first : 3;

        ar_set(AR_COLUMN, 0);
        if (schur_unroll_copy) {
            /* Unrolled, so that the loads of a group overlap the copies of the one before */
            for (g = 0; g < full; g++)
                copy_group(s, first, count, AR_COLUMN, g * lanes);
            ar_set(AR_COLUMN, full * lanes);
        } else {
            loop_begin(IUE_COUNT_VALUE, 0, full);
            copy_group(s, first, count, AR_COLUMN, 0);
            ar_add(AR_COLUMN, lanes);
            loop_finish();
        }
        if (rest) {
            ar_set(AR_LIMIT, rest);
            limit_set(AR_LIMIT);
            lane_mode_default = IUE_LANES_LIMIT;
            copy_group(s, first, count, AR_COLUMN, 0);
            lane_mode_default = IUE_LANES_ALL;
        }
    }
}

typedef struct {
    int column_ar;
    int copy_ar, bc_ar;
    int copy_offset;
    int limit_step;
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
    for (m = 0; m < schur_rank; m++)
        for (k = 0; k < count; k++) {
            const job_t *j = jobs[k];
            int offset = j->copy_offset + m * copy_stride();

            load_lanes(j->copy_ar, offset + j->group * lanes, 8 * k + 4, REGION_COPY);
            load_bc(IUE_SEL_HESS, j->bc_ar, offset, 0, REGION_COPY);
            for (r = 0; r < 4; r++)
                fnma(8 * k + r, 8 * k + 4 + r, BC, 8 * k + r);
        }
    for (k = 0; k < count; k++) {
        const job_t *j = jobs[k];

        if (j->last) {
            /* Column k of a loop body has k words fewer than the first */
            if (j->limit_step) {
                ar_copy_add(AR_SPARE6, AR_LIMIT, -j->limit_step);
                limit_set(AR_SPARE6);
            } else {
                limit_set(AR_LIMIT);
            }
            lane_mode_default = IUE_LANES_LIMIT;
        }
        store_lanes(j->column_ar, j->group * lanes, 8 * k, -1);
        lane_mode_default = IUE_LANES_ALL;
    }
}

/* The factor runs the groups of a column in a loop, which keeps its several Schur updates within the ROM */
static int schur_group_loop;

/* Address registers of the columns of one loop body, in column order */
static int schur_column_ar[4] = { AR_COLUMN, AR_SPARE5, -1, -1 };

static void schur_jobs(job_t *list, int columns, int group, int last, int copy_ar, int bc_ar)
{
    int c;

    for (c = 0; c < columns; c++) {
        job_t *j = &list[c];

        j->column_ar = schur_column_ar[c];
        j->copy_ar = copy_ar;
        j->bc_ar = bc_ar;
        j->copy_offset = c;
        j->limit_step = c;
        j->group = group;
        j->last = last;
    }
}

/* Columns whose addresses sit in the given registers, each with the same number of groups */
static void schur_columns(int columns, int groups)
{
    job_t list[64];
    int n = 0, g, k;

    if (schur_group_loop && groups > 1) {
        /* Step the column and copy addresses a group at a time, and take U of the column from a fixed copy */
        ar_copy_add(AR_SPARE7, AR_COPY, 0);
        counted_begin(groups - 1);
        schur_jobs(list, columns, 0, 0, AR_COPY, AR_SPARE7);
        for (k = 0; k < columns; k += 2)
            schur_pair(&list[k], k + 1 < columns ? &list[k + 1] : NULL);
        for (k = 0; k < columns; k++)
            ar_add(schur_column_ar[k], lanes);
        ar_add(AR_COPY, lanes);
        counted_finish(groups - 1);
        schur_jobs(list, columns, 0, 1, AR_COPY, AR_SPARE7);
        for (k = 0; k < columns; k += 2)
            schur_pair(&list[k], k + 1 < columns ? &list[k + 1] : NULL);
        for (k = 0; k < columns; k++)
            ar_add(schur_column_ar[k], -(groups - 1) * lanes);
        ar_add(AR_COPY, -(groups - 1) * lanes);
        return;
    }
    for (g = 0; g < groups; g++) {
        schur_jobs(&list[n], columns, g, g == groups - 1, AR_COPY, AR_COPY);
        n += columns;
    }
    for (k = 0; k < n; k += 2)
        schur_pair(&list[k], k + 1 < n ? &list[k + 1] : NULL);
}

static void schur_column(int groups)
{
    schur_columns(1, groups);
}

/* Columns s + 4 i of one class for i from schur_first on; the factor skips the columns it has finished */
static int schur_first;

static void schur_class(int s)
{
    int first = s == 0 && schur_first == 0 ? 1 : schur_first;
    int i = first;
    int start = iue_column_start(s + 4 * first);
    int delta = iue_column_start(s + 4 * first + 4) - start;
    int top = s == 0 ? 25 : 24;

    if (first >= 24)
        return;
    build_copy(s);
    if (s == 0 && schur_first == 0) {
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
        int words = top - i;
        int groups = ceil_div(words, lanes);
        int count = 0;

        while (i + count < 24 && ceil_div(top - i - count, lanes) == groups)
            count++;
        int pairs = count / 2;

        ar_set(AR_LIMIT, words - (groups - 1) * lanes);
        if (schur_unroll && pairs >= 2) {
            /* Two pairs a loop body halve the loads and stores left waiting at its ends */
            counted_begin(pairs / 2);
            ar_copy_add(AR_SPARE5, AR_COLUMN, 0);
            ctrl(IUE_AR_ADD_REG, AR_SPARE5, AR_DELTA, 0);
            ar_copy_add(schur_column_ar[2], AR_SPARE5, -4);
            ctrl(IUE_AR_ADD_REG, schur_column_ar[2], AR_DELTA, 0);
            ar_copy_add(schur_column_ar[3], schur_column_ar[2], -8);
            ctrl(IUE_AR_ADD_REG, schur_column_ar[3], AR_DELTA, 0);
            schur_columns(4, groups);
            ar_copy_add(AR_COLUMN, schur_column_ar[3], -12);
            ctrl(IUE_AR_ADD_REG, AR_COLUMN, AR_DELTA, 0);
            ar_add(AR_DELTA, -16);
            ar_add(AR_COPY, 4);
            ar_add(AR_LIMIT, -4);
            counted_finish(pairs / 2);
            pairs %= 2;
        }
        if (pairs) {
            counted_begin(pairs);
            ar_copy_add(AR_SPARE5, AR_COLUMN, 0);
            ctrl(IUE_AR_ADD_REG, AR_SPARE5, AR_DELTA, 0);
            schur_columns(2, groups);
            ctrl(IUE_AR_ADD_REG, AR_COLUMN, AR_DELTA, 0);
            ar_add(AR_DELTA, -4);
            ctrl(IUE_AR_ADD_REG, AR_COLUMN, AR_DELTA, 0);
            ar_add(AR_DELTA, -4);
            ar_add(AR_COPY, 2);
            ar_add(AR_LIMIT, -2);
            counted_finish(pairs);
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

/* Scalar kernels */

/*
 * Lane 0 alone runs the irregular work: a kernel is recorded as operations on values, then each value
 * gets a register when it is needed and spills to a gradient scratch row when registers run out.
 */

#define VALUES_MAX 4096
#define OPS_MAX 4096
#define SPILL_BASE 224
#define AR_ONE 8
#define SPILL_SLOTS 32

enum { V_BC = -1, V_IMM = -2, V_ZERO = -3, V_ONE = -4, V_NONE = -5 };
enum { KO_FMA, KO_LOAD, KO_STORE, KO_BC_LANE, KO_XFER, KO_CTRL, KO_MASK_LOAD, KO_RCP_LANES };

typedef struct {
    int reg;
    int slot;
    int last_use;
    int unsafe;     /* defined by a predicated FMA into a new register */
    int raw;        /* must reach memory bit for bit, never through an FMA */
    int home;       /* gradient row it was loaded from and can be reloaded from, or -1 */
    int home_step;  /* row distance between the lanes of a wide kernel */
    int pred_copy;  /* predicate register of the value's copies, or -1 for unpredicated copies */
    int word_op;    /* wide kernel: load that brings the value back with its whole word, or -1 */
    int home_region;
    int spill_word; /* wide kernel with 32 entries: spill word that holds the value, or -1 */
    int spill_entry;
} kernel_value_t;

typedef struct {
    int kind;
    int dst;
    int src[3];
    int neg_product, neg_addend;
    uint32_t imm;
    int pred;
    int target;     /* value whose register the result takes, or -1 */
    int sel, ar, offset, size, region;
    int vals[4];
    int ctrl_kind, ctrl_ar, ctrl_src, ctrl_value;
    int xfer;
    int access, step;
    int lane_offset[IUE_LANES_MAX];
    int lane;
    int limit_to;   /* runs in lanes below this count, 0 for the kernel's own lanes */
    int pred_ar;
} kernel_op_t;

/*
 * A wide kernel runs the same operations in lanes 0 to wide - 1, each on its own track. Shared words
 * arrive by LOAD_ALL, words of the lane's own track by LOAD_LANES or by one LOAD_ONE per lane at a
 * fixed row distance.
 */
enum { ACCESS_ONE, ACCESS_ALL, ACCESS_LANES, ACCESS_EACH, ACCESS_TABLE };

static int wide;
static int k_access = ACCESS_ONE, k_step;

static kernel_value_t values[VALUES_MAX];
static kernel_op_t ops[OPS_MAX];
static int value_count, op_count;
static int k_pred_ar;

/* Predicate register of the ops recorded next, so that one kernel can test several clone bits */
static int k_pred_now;

/* Every FMA recorded next is predicated, and its results may be stored (a track's setup) */
static int k_pred_all;
static int reg_value[IUE_RF_MAX];
static int reg_touched[IUE_RF_MAX];

/* Entries that the allocator uses: 16, or 32 for the relinearization and recovery of engine 2 */
static int k_rf = IUE_RF_SIZE;
static int touch_count;
static int slot_used[SPILL_SLOTS];

enum {
    REGION_SPILL = 4, REGION_TRACK, REGION_POSE, REGION_BEAR, REGION_CLONE, REGION_BLOCK, REGION_SCALAR,
    REGION_E, REGION_G, REGION_PRIOR, REGION_STEP, REGION_SUM, REGION_POINT, REGION_FACTOR, REGION_SPILL_WORD
};

/* Wide kernels: spill rows from 192, and Hessian words of each lane's sums, point and factor */
#define WIDE_SPILL_ROW 192
#define WIDE_SUM_BASE 1398
#define WIDE_POINT_BASE 1428
#define WIDE_FACTOR_BASE 1452
#define AR_CHECK 15

/* Address register that holds n, for lane numbers and lane limits */
static int lane_ar(int n)
{
    if (n == 0)
        return 0;
    if (n == 1)
        return 8;
    if (n <= 7)
        return n - 1;
    return 13;
}

static void set_lane_registers(void)
{
    int n;

    for (n = 2; n <= 8; n++)
        ctrl(IUE_AR_SET, lane_ar(n), 0, n);
}

static void k_fail(const char *what)
{
    fprintf(stderr, "iue_gen: %s\n", what);
    abort();
}

static int k_value(void)
{
    kernel_value_t *v;

    if (value_count >= VALUES_MAX)
        k_fail("kernel has too many values");
    v = &values[value_count];
    v->reg = -1;
    v->slot = -1;
    v->last_use = -1;
    v->unsafe = 0;
    v->raw = 0;
    v->home = -1;
    v->home_step = 0;
    v->word_op = -1;
    v->spill_word = -1;
    v->pred_copy = -1;
    return value_count++;
}

static kernel_op_t *k_op(int kind)
{
    kernel_op_t *o;

    if (op_count >= OPS_MAX)
        k_fail("kernel has too many operations");
    o = &ops[op_count++];
    memset(o, 0, sizeof(*o));
    o->kind = kind;
    o->dst = -1;
    o->target = -1;
    o->src[0] = o->src[1] = o->src[2] = V_NONE;
    o->vals[0] = o->vals[1] = o->vals[2] = o->vals[3] = V_NONE;
    o->access = k_access;
    o->step = k_step;
    o->pred_ar = k_pred_now;
    return o;
}

static const char *k_name;

static void k_begin_named(int pred_ar, const char *name)
{
    value_count = 0;
    op_count = 0;
    k_pred_ar = pred_ar;
    k_pred_now = pred_ar;
    k_name = name;
}

#define k_begin(pred_ar) k_begin_named(pred_ar, __func__)

/* General FMA: pred selects the clone predicate, target names the value whose register is reused */
static int k_fma_op(int pred, int target, int a, int b, int c, int neg_product, int neg_addend, uint32_t imm)
{
    kernel_op_t *o = k_op(KO_FMA);
    int i, unsafe = 0;

    o->src[0] = a;
    o->src[1] = b;
    o->src[2] = c;
    o->neg_product = neg_product;
    o->neg_addend = neg_addend;
    o->imm = imm;
    if (k_pred_all)
        pred = 1;
    o->pred = pred;
    o->target = target;
    for (i = 0; i < 3; i++)
        if (o->src[i] >= 0 && values[o->src[i]].unsafe) {
            if (!pred)
                k_fail("an unpredicated FMA reads a predicated value");
            unsafe = 1;
        }
    o->dst = k_value();
    if (k_pred_all)
        values[o->dst].pred_copy = k_pred_now;
    if (pred && target < 0)
        values[o->dst].unsafe = 1;
    else if (target >= 0)
        values[o->dst].unsafe = values[target].unsafe || (unsafe && !pred);
    return o->dst;
}

static int k_fma(int a, int b, int c)
{
    return k_fma_op(0, -1, a, b, c, 0, 0, 0);
}

/* c - a*b */
static int k_fnma(int a, int b, int c)
{
    return k_fma_op(0, -1, a, b, c, 1, 0, 0);
}

static int k_mul(int a, int b)
{
    return k_fma_op(0, -1, a, b, V_ZERO, 0, 0, 0);
}

static int k_add(int a, int b)
{
    return k_fma_op(0, -1, a, V_ONE, b, 0, 0, 0);
}

/* a - b */
static int k_sub(int a, int b)
{
    return k_fma_op(0, -1, b, V_ONE, a, 1, 0, 0);
}

static int k_scale(int a, float factor)
{
    uint32_t bits;

    memcpy(&bits, &factor, 4);
    return k_fma_op(0, -1, a, V_IMM, V_ZERO, 0, 0, bits);
}

static int k_const(float value)
{
    uint32_t bits;

    memcpy(&bits, &value, 4);
    return k_fma_op(0, -1, V_IMM, V_ONE, V_ZERO, 0, 0, bits);
}

/* Predicated versions for the work of one observation */
static int pred_fma(int a, int b, int c, int neg_product)
{
    return k_fma_op(1, -1, a, b, c, neg_product, 0, 0);
}

static int pred_mul(int a, int b, int neg_product)
{
    return k_fma_op(1, -1, a, b, V_ZERO, neg_product, 0, 0);
}

/* acc + a*b (or acc - a*b) in the register of acc, so a lane without the observation keeps acc */
static int pred_acc(int acc, int a, int b, int neg_product)
{
    return k_fma_op(1, acc, a, b, acc, neg_product, 0, 0);
}

/*
 * a*b + c for the reciprocal spread, in a register set to 1.0 first. A lane without the observation then
 * hands the unit 1.0, because its copy down the lane limit lands in the enabled lanes below it, and a stale
 * zero there gives an infinity that sets their sticky bits. Engine 1 keeps its program.
 */
static int pred_depth(int a, int b, int c)
{
    if (k_rf <= IUE_RF_SIZE)
        return pred_fma(a, b, c, 0);
    return k_fma_op(1, k_const(1.0f), a, b, c, 0, 0, 0);
}

static int k_load(int sel, int ar, int offset, int size, int region)
{
    kernel_op_t *o = k_op(KO_LOAD);
    int i;

    o->sel = sel;
    o->ar = ar;
    o->offset = offset;
    o->size = size;
    o->region = region;
    o->dst = k_value();
    for (i = 1; i < size; i++)
        k_value();
    if (wide && (k_access == ACCESS_ALL || k_access == ACCESS_LANES) && size == 4)
        for (i = 0; i < size; i++)
            values[o->dst + i].word_op = op_count - 1;
    if (sel == IUE_SEL_GRAD && ar == AR_ZERO && (k_access == ACCESS_ONE || k_access == ACCESS_EACH)) {
        values[o->dst].home = offset;
        values[o->dst].home_step = k_step;
        values[o->dst].home_region = region;
    }
    return o->dst;
}

static void k_store(int sel, int ar, int offset, int size, int region, const int *vals)
{
    kernel_op_t *o = k_op(KO_STORE);
    int i;

    o->sel = sel;
    o->ar = ar;
    o->offset = offset;
    o->size = size;
    o->region = region;
    for (i = 0; i < size; i++) {
        o->vals[i] = vals[i];
        if (vals[i] >= 0 && values[vals[i]].unsafe && !k_pred_all)
            k_fail("a predicated value is stored");
    }
}

static int k_load1(int sel, int ar, int offset, int region)
{
    return k_load(sel, ar, offset, 1, region);
}

static void k_store1(int sel, int ar, int offset, int region, int value)
{
    k_store(sel, ar, offset, 1, region, &value);
}

static void k_store4(int sel, int ar, int offset, int region, int v0, int v1, int v2, int v3)
{
    int vals[4] = { v0, v1, v2, v3 };

    k_store(sel, ar, offset, 4, region, vals);
}

static void k_store2(int sel, int ar, int offset, int region, int v0, int v1)
{
    int vals[2] = { v0, v1 };

    k_store(sel, ar, offset, 2, region, vals);
}

/* Loads and stores with a given access */
static int k_load_as(int access, int step, int sel, int ar, int offset, int size, int region)
{
    int v;

    k_access = access;
    k_step = step;
    v = k_load(sel, ar, offset, size, region);
    k_access = ACCESS_ONE;
    k_step = 0;
    return v;
}

static void k_store_as(int access, int step, int sel, int ar, int offset, int size, int region, const int *vals)
{
    k_access = access;
    k_step = step;
    k_store(sel, ar, offset, size, region, vals);
    k_access = ACCESS_ONE;
    k_step = 0;
}

static void k_ctrl(int kind, int ar, int src, int value)
{
    kernel_op_t *o = k_op(KO_CTRL);

    o->ctrl_kind = kind;
    o->ctrl_ar = ar;
    o->ctrl_src = src;
    o->ctrl_value = value;
}

static void k_bc_lane_of(int v, int lane)
{
    kernel_op_t *o = k_op(KO_BC_LANE);

    o->src[0] = v;
    o->lane = lane;
}

static void k_bc_lane(int v)
{
    k_bc_lane_of(v, 0);
}

static void k_xfer(int kind)
{
    kernel_op_t *o = k_op(KO_XFER);

    o->xfer = kind;
}

static void k_mask_load(int v)
{
    kernel_op_t *o = k_op(KO_MASK_LOAD);

    o->src[0] = v;
}

/* bc to a register: the copy is an FMA bc*1+0 */
static int k_from_bc(int pred)
{
    return k_fma_op(pred, -1, V_BC, V_ONE, V_ZERO, 0, 0, 0);
}

/*
 * Results of the unit for every lane of a wide kernel. The copies run from the last lane down, each in
 * the lanes below its own number plus one, so that lane l keeps its own result.
 */
static int k_spread(int x, int kind, int pred)
{
    int lane, v = -1;

    if (k_rf > IUE_RF_SIZE && x >= 0 && values[x].unsafe)
        k_fail("a lane without the observation would hand the unit a stale register");

    for (lane = wide - 1; lane >= 0; lane--) {
        k_bc_lane_of(x, lane);
        k_xfer(kind);
        v = k_fma_op(pred, v, V_BC, V_ONE, V_ZERO, 0, 0, 0);
        ops[op_count - 1].limit_to = lane + 1;
    }
    return v;
}

/*
 * Engine 2: 1/x or 1/sqrt(x) of every lane in place, one lane a cycle through the unit. A lane without the
 * observation holds 1.0 there, so the unit never sees a stale entry.
 */
static int k_rcp_lanes(int x, int kind)
{
    kernel_op_t *o;

    if (values[x].unsafe)
        k_fail("a lane without the observation would hand the unit a stale register");
    o = k_op(KO_RCP_LANES);
    o->src[0] = x;
    o->xfer = kind == IUE_RCP ? IUE_RCP_LANES : IUE_RSQRT_LANES;
    o->dst = k_value();
    return o->dst;
}

/* 1/x or 1/sqrt(x) through the unit at the centre */
static int k_reciprocal(int x, int kind, int pred)
{
    if (wide && engine == 2)
        return k_rcp_lanes(x, kind);
    if (wide)
        return k_spread(x, kind, pred);
    k_bc_lane(x);
    k_xfer(kind);
    return k_from_bc(pred);
}

/* Pivot through the unit, checked before the root is taken */
static int k_pivot(int d, int check, int check_ar)
{
    /* A wide kernel checks its pivots later, track by track, so the lane root takes a copy of the pivot */
    if (wide && engine == 2)
        return k_rcp_lanes(k_fma_op(0, -1, d, V_ONE, V_ZERO, 0, 0, 0), IUE_RSQRT);
    if (wide)
        return k_spread(d, IUE_RSQRT, 0);
    k_bc_lane(d);
    k_ctrl(check, check_ar, 0, 0);
    k_xfer(IUE_RSQRT);
    return k_from_bc(0);
}

/* Allocation */

static int op_reads(const kernel_op_t *o, int v)
{
    int i;

    for (i = 0; i < 3; i++)
        if (o->src[i] == v)
            return 1;
    if (o->kind == KO_FMA && o->target == v)
        return 1;
    if (o->kind == KO_STORE)
        for (i = 0; i < o->size; i++)
            if (o->vals[i] == v)
                return 1;
    return 0;
}

static int next_use(int v, int after)
{
    int i;

    for (i = after + 1; i <= values[v].last_use; i++)
        if (op_reads(&ops[i], v))
            return i;
    return 1 << 30;
}

static void set_lanes(int pred, int pred_ar)
{
    if (wide && wide == lanes)
        lane_mode_default = pred ? IUE_LANES_PRED : IUE_LANES_ALL;
    else
        lane_mode_default = pred ? IUE_LANES_BOTH : IUE_LANES_LIMIT;
    pred_ar_default = pred ? pred_ar : k_pred_ar;
}

/* One gradient row of every lane of the kernel, from row for lane 0 at step rows apart */
static void lane_rows(int kind, int row, int step, int rf, int region)
{
    int lane;

    if (!wide) {
        mem_op(kind, IUE_SEL_GRAD, AR_ZERO, row, rf, region);
        return;
    }
    for (lane = 0; lane < wide; lane++) {
        mem_lane_default = lane_ar(lane);
        mem_op(kind, IUE_SEL_GRAD, AR_ZERO, row + lane * step, rf, region);
    }
    mem_lane_default = 0;
}

/* Spill rows of a wide kernel: gradient rows 0 to 95, then 192 to 255 */
static int spill_row(int slot)
{
    int low = 96 / wide;

    if (!wide)
        return SPILL_BASE + slot;
    return slot < low ? slot * wide : WIDE_SPILL_ROW + (slot - low) * wide;
}

static int spill_slots(void)
{
    int slots = wide ? 96 / wide + (256 - WIDE_SPILL_ROW) / wide : SPILL_SLOTS;

    return slots < SPILL_SLOTS ? slots : SPILL_SLOTS;
}

/*
 * A wide kernel with 32 entries spills a whole register word with one STORE_LANES into Hessian words from
 * 2860, where lane l of spill word w uses word 2860 + lanes w + l. A spill by lane rows would take one
 * memory slot a lane and a value. The words from 2860 to 2934 hold the rows of U by component only from
 * the gather before a Schur stream to the stream's end, where no kernel runs.
 */
#define SPILL_WORD_BASE 2860
#define SPILL_WORDS_MAX 64

static int spill_word_refs[SPILL_WORDS_MAX];

static int spill_word_count(void)
{
    int count = (IUE_HESS_WORDS - SPILL_WORD_BASE) / lanes;

    return count < SPILL_WORDS_MAX ? count : SPILL_WORDS_MAX;
}

static int spill_slot(void)
{
    int i;

    for (i = 0; i < spill_slots(); i++)
        if (!slot_used[i]) {
            slot_used[i] = 1;
            return i;
        }
    k_fail("kernel needs more spill rows");
    return 0;
}

static void release(int v)
{
    if (values[v].reg >= 0 && reg_value[values[v].reg] == v) {
        reg_value[values[v].reg] = -1;
        reg_touched[values[v].reg] = ++touch_count;
    }
    values[v].reg = -1;
    if (values[v].slot >= 0)
        slot_used[values[v].slot] = 0;
    values[v].slot = -1;
    if (values[v].spill_word >= 0)
        spill_word_refs[values[v].spill_word]--;
    values[v].spill_word = -1;
}

static void word_access(const kernel_op_t *o, int store, int base);

static int in_memory(int v)
{
    return values[v].home >= 0 || values[v].word_op >= 0 || values[v].slot >= 0 || values[v].spill_word >= 0;
}

/* Stores the register word of entry r, which holds v or held it until now, and notes where its values went */
static void spill_group(int r, int v, int position)
{
    int base = r & ~3, slot, q;
    kernel_op_t store;

    for (slot = 0; slot < spill_word_count() && spill_word_refs[slot]; slot++)
        ;
    if (slot == spill_word_count())
        k_fail("kernel needs more spill words");
    memset(&store, 0, sizeof(store));
    store.access = ACCESS_LANES;
    store.sel = IUE_SEL_HESS;
    store.ar = AR_ZERO;
    store.offset = SPILL_WORD_BASE + lanes * slot;
    store.size = 4;
    store.region = REGION_SPILL_WORD;
    word_access(&store, 1, base);
    for (q = 0; q < 4; q++) {
        int u = base + q == r ? v : reg_value[base + q];

        if (u < 0 || in_memory(u) || values[u].raw || next_use(u, position) >= (1 << 30))
            continue;
        values[u].spill_word = slot;
        values[u].spill_entry = q;
        spill_word_refs[slot]++;
    }
}

static void evict(int r, int position)
{
    int v = reg_value[r];

    if (v < 0)
        return;
    reg_value[r] = -1;
    values[v].reg = -1;
    if (next_use(v, position) >= (1 << 30)) {
        release(v);
        return;
    }
    if (values[v].home >= 0 || values[v].word_op >= 0)
        return;
    if (wide && k_rf > IUE_RF_SIZE && !values[v].raw) {
        if (values[v].spill_word < 0)
            spill_group(r, v, position);
        return;
    }
    if (values[v].slot < 0) {
        values[v].slot = spill_slot();
        lane_rows(IUE_STORE_ONE, spill_row(values[v].slot), 1, r, REGION_SPILL);
    }
}

/* A free register, evicting the value needed latest */
static int free_reg(int position, unsigned locked)
{
    int r, best = -1, best_use = -1;

    /* Take the free register left longest ago, so that a new value does not wait for recent readers */
    for (r = 0; r < k_rf; r++)
        if (!(locked >> r & 1) && reg_value[r] < 0 && (best < 0 || reg_touched[r] < reg_touched[best]))
            best = r;

    /* With 32 entries a value goes into the fullest word that has room, which leaves whole words for loads */
    if (best >= 0 && k_rf > IUE_RF_SIZE) {
        int best_fill = -1;

        best = -1;
        for (r = 0; r < k_rf; r++) {
            int fill = 0, q;

            if ((locked >> r & 1) || reg_value[r] >= 0)
                continue;
            for (q = r & ~3; q < (r & ~3) + 4; q++)
                fill += reg_value[q] >= 0;
            if (fill > best_fill || (fill == best_fill && reg_touched[r] < reg_touched[best])) {
                best_fill = fill;
                best = r;
            }
        }
    }
    if (best >= 0)
        return best;
    for (r = 0; r < k_rf; r++) {
        int use;

        if (locked >> r & 1)
            continue;
        use = next_use(reg_value[r], position);

        /* A wide kernel spills a value one lane at a time, so it would rather evict one it can reload */
        if (wide && use < (1 << 30) && in_memory(reg_value[r]))
            use = position + (use - position) * 2;
        if (use > best_use) {
            best_use = use;
            best = r;
        }
    }
    if (best < 0)
        k_fail("no register to evict");
    evict(best, position);
    return best;
}

static int pick_group(const kernel_op_t *o, int size, int position, unsigned locked);
static void bind(int v, int r);
static void word_access(const kernel_op_t *o, int store, int base);

/* Loads the word of v again, with every value of it that is still needed */
static int reload_word(int v, int position, unsigned locked)
{
    const kernel_op_t *o = &ops[values[v].word_op];
    int base = pick_group(NULL, o->size, position, locked);
    int q;

    for (q = 0; q < o->size; q++)
        evict(base + q, position);
    word_access(o, 0, base);
    for (q = 0; q < o->size; q++) {
        int u = o->dst + q;

        if (values[u].reg < 0 && (u == v || next_use(u, position) < (1 << 30)))
            bind(u, base + q);
    }
    return values[v].reg;
}

/* Loads the spill word of v again, with every value of it that is still needed and not in a register */
static int reload_spill_word(int v, int position, unsigned locked)
{
    int slot = values[v].spill_word;
    int base = pick_group(NULL, 4, position, locked);
    kernel_op_t load;
    int q, u;

    for (q = 0; q < 4; q++)
        evict(base + q, position);
    memset(&load, 0, sizeof(load));
    load.access = ACCESS_LANES;
    load.sel = IUE_SEL_HESS;
    load.ar = AR_ZERO;
    load.offset = SPILL_WORD_BASE + lanes * slot;
    load.size = 4;
    load.region = REGION_SPILL_WORD;
    word_access(&load, 0, base);
    for (u = 0; u < value_count; u++)
        if (values[u].spill_word == slot && values[u].reg < 0 && (u == v || next_use(u, position) < (1 << 30)))
            bind(u, base + values[u].spill_entry);
    return values[v].reg;
}

/* Brings v into a register; a spilled value is reloaded into want when want >= 0 */
static int ensure(int v, int position, unsigned locked, int want)
{
    int r;

    if (values[v].reg >= 0)
        return values[v].reg;
    if (values[v].spill_word >= 0) {
        r = reload_spill_word(v, position, locked | (want >= 0 ? 1u << want : 0));
        if (want >= 0 && r != want) {
            if (values[v].raw)
                k_fail("a raw value would pass through an FMA");
            set_lanes(values[v].pred_copy >= 0, values[v].pred_copy);
            copy_value(want, (int)IUE_OPERAND_RF(r));
            lane_mode_default = IUE_LANES_ALL;
            reg_value[r] = -1;
            reg_touched[r] = ++touch_count;
            values[v].reg = want;
            reg_value[want] = v;
            r = want;
        }
        return r;
    }
    if (values[v].word_op >= 0) {
        if (want >= 0)
            k_fail("a value of a word is wanted in a given register");
        return reload_word(v, position, locked);
    }
    if (values[v].slot < 0 && values[v].home < 0)
        k_fail("a value is read before it is defined");
    r = want >= 0 ? want : free_reg(position, locked);
    if (values[v].home >= 0)
        lane_rows(IUE_LOAD_ONE, values[v].home, values[v].home_step, r, values[v].home_region);
    else
        lane_rows(IUE_LOAD_ONE, spill_row(values[v].slot), 1, r, REGION_SPILL);
    values[v].reg = r;
    reg_value[r] = v;
    return r;
}

static int operand_code(int v, int position, unsigned *locked)
{
    int r;

    switch (v) {
    case V_BC: return BC;
    case V_IMM: return IMM;
    case V_ZERO: return ZERO;
    case V_ONE: return ONE;
    default:
        r = ensure(v, position - 1, *locked, -1);
        *locked |= 1u << r;
        return (int)IUE_OPERAND_RF(r);
    }
}

/* Registers of the operands already in place, which loading the others must not evict */
static unsigned operands_in_place(const kernel_op_t *o)
{
    unsigned locked = 0;
    int i;

    for (i = 0; i < 3; i++)
        if (o->src[i] >= 0 && values[o->src[i]].reg >= 0)
            locked |= 1u << values[o->src[i]].reg;
    if (o->kind == KO_FMA && o->target >= 0 && values[o->target].reg >= 0)
        locked |= 1u << values[o->target].reg;
    return locked;
}

static void free_dead(const kernel_op_t *o, int position)
{
    int i;

    for (i = 0; i < 3; i++)
        if (o->src[i] >= 0 && values[o->src[i]].last_use == position)
            release(o->src[i]);
    if (o->kind == KO_STORE)
        for (i = 0; i < o->size; i++)
            if (o->vals[i] >= 0 && values[o->vals[i]].last_use == position)
                release(o->vals[i]);
}

static void bind(int v, int r)
{
    if (values[v].last_use < 0)
        return;
    values[v].reg = r;
    reg_value[r] = v;
}

/*
 * With 32 entries a result that ends in a word store goes straight to its place in a register word, in the
 * word that already holds most of the store's values, so that the store needs no copies
 */
static int store_place(int v)
{
    const kernel_op_t *store;
    int base, k, best = -1, best_score = -1;

    if (k_rf <= IUE_RF_SIZE || values[v].last_use < 0)
        return -1;
    store = &ops[values[v].last_use];
    if (store->kind != KO_STORE || store->size != 4)
        return -1;
    for (k = 0; k < 4 && store->vals[k] != v; k++)
        ;
    if (k == 4)
        return -1;
    for (base = 0; base < k_rf; base += 4) {
        int score = 0, m, fits = reg_value[base + k] < 0;

        for (m = 0; m < 4 && fits; m++) {
            int holder = reg_value[base + m];

            if (m == k || holder < 0)
                continue;
            if (holder == store->vals[m])
                score += 64;
            else
                fits = 0;
        }
        if (!fits)
            continue;
        score += touch_count - reg_touched[base + k] < 63 ? touch_count - reg_touched[base + k] : 63;
        if (score > best_score) {
            best_score = score;
            best = base + k;
        }
    }
    return best;
}

static void emit_fma(const kernel_op_t *o, int i)
{
    unsigned locked = operands_in_place(o);
    int a = operand_code(o->src[0], i, &locked);
    int b = operand_code(o->src[1], i, &locked);
    int c = operand_code(o->src[2], i, &locked);
    int d = -1;

    if (o->target >= 0) {
        if (values[o->target].last_use != i)
            k_fail("an accumulator is read after its update");
        d = values[o->target].reg;
        if (d < 0)
            d = ensure(o->target, i - 1, locked, -1);
    }
    free_dead(o, i);
    if (o->target >= 0)
        release(o->target);
    else if ((d = store_place(o->dst)) < 0)
        d = free_reg(i, 0);
    set_lanes(o->pred, o->pred_ar);
    if (o->limit_to) {
        limit_set(lane_ar(o->limit_to));
        lane_mode_default = o->pred ? IUE_LANES_BOTH : IUE_LANES_LIMIT;
    }
    fma_full(d, a, b, c, o->neg_product, o->neg_addend, o->imm);
    lane_mode_default = IUE_LANES_ALL;
    if (o->limit_to == 1)
        limit_set(lane_ar(wide));
    bind(o->dst, d);
}

/* The aligned group that needs the fewest moves and evictions */
static int pick_group(const kernel_op_t *o, int size, int position, unsigned locked)
{
    int base, best = -1, best_cost = 1 << 30, best_age = 0;

    for (base = 0; base < k_rf; base += size) {
        int cost = 0, age = 0, r;

        for (r = 0; r < size; r++) {
            int holder = reg_value[base + r];
            int wanted = o && o->kind == KO_STORE ? o->vals[r] : V_NONE;

            if (locked >> (base + r) & 1)
                cost += 1000;
            if (wanted >= 0 && holder == wanted)
                cost -= 10;
            else if (wanted >= 0 && values[wanted].raw)
                cost += values[wanted].reg >= 0 ? 1000 : 0;
            else if (holder >= 0)
                cost += next_use(holder, position) < (1 << 30) ? 3 : 1;
            if (reg_touched[base + r] > age)
                age = reg_touched[base + r];
        }

        /* With 32 entries a tie goes to the group freed longest ago, so that its new word waits for no reader */
        if (cost < best_cost || (cost == best_cost && k_rf > IUE_RF_SIZE && age < best_age)) {
            best_cost = cost;
            best_age = age;
            best = base;
        }
    }
    if (best_cost >= 1000)
        k_fail("no register group for a word");
    return best;
}

/* A word of the kernel in memory, by the access of its op */
static void word_access(const kernel_op_t *o, int store, int base)
{
    int lane;

    switch (o->access) {
    case ACCESS_ALL:
        if (store)
            k_fail("a store to every lane");
        mem_op(IUE_LOAD_ALL, o->sel, o->ar, o->offset, base, o->region);
        break;
    case ACCESS_LANES:
        set_lanes(0, 0);
        mem_op(store ? IUE_STORE_LANES : IUE_LOAD_LANES, IUE_SEL_HESS, o->ar, o->offset, base, o->region);
        lane_mode_default = IUE_LANES_ALL;
        break;
    case ACCESS_EACH:
    case ACCESS_TABLE:
        for (lane = 0; lane < wide; lane++) {
            int offset = o->access == ACCESS_EACH ? o->offset + lane * o->step : o->lane_offset[lane];

            mem_lane_default = lane_ar(lane);
            mem_op(store ? IUE_STORE_ONE : IUE_LOAD_ONE, o->sel, o->ar, offset, base, o->region);
        }
        mem_lane_default = 0;
        break;
    default:
        mem_op(store ? IUE_STORE_ONE : IUE_LOAD_ONE, o->sel, o->ar, o->offset, base, o->region);
        break;
    }
}

static void emit_load(const kernel_op_t *o, int i)
{
    int base = pick_group(NULL, o->size, i, 0);
    int r;

    for (r = 0; r < o->size; r++)
        evict(base + r, i);
    word_access(o, 0, base);
    for (r = 0; r < o->size; r++)
        bind(o->dst + r, base + r);
}

static void emit_store(const kernel_op_t *o, int i)
{
    int base = pick_group(o, o->size, i, 0);
    int r;

    /* Move each value into its place, spilling what sits there */
    for (r = 0; r < o->size; r++) {
        int t = base + r;
        int v = o->vals[r];

        if (v < 0 || reg_value[t] == v)
            continue;
        evict(t, i - 1);
        if (values[v].reg >= 0) {
            if (values[v].raw)
                k_fail("a raw value would pass through an FMA");
            if (wide)
                set_lanes(values[v].pred_copy >= 0, values[v].pred_copy);
            else
                lane_mode_default = IUE_LANES_LIMIT;
            copy_value(t, (int)IUE_OPERAND_RF(values[v].reg));
            lane_mode_default = IUE_LANES_ALL;
        } else {
            ensure(v, i - 1, 0, t);
        }
    }
    word_access(o, 1, base);
    free_dead(o, i);
}

static void emit_ctrl(const kernel_op_t *o)
{
    ctrl(o->ctrl_kind, o->ctrl_ar, o->ctrl_src, o->ctrl_value);
}

/* Write the recorded operations of the kernel, before any register is chosen */
static void dump_operand(int v)
{
    static const char *const names[] = { "", "bc", "imm", "zero", "one", "-" };

    if (v >= 0)
        fprintf(kernel_dump, " %d", v);
    else
        fprintf(kernel_dump, " %s", names[-v]);
}

static void dump_kernel(void)
{
    int i, j, runs = 1;

    for (i = 0; i < loop_level; i++)
        runs *= loop_stack[i].runs;
    fprintf(kernel_dump, "kernel %s lanes %d wide %d runs %d values %d\n", k_name, lanes, wide, runs, value_count);
    for (i = 0; i < value_count; i++)
        if (values[i].raw)
            fprintf(kernel_dump, "raw %d\n", i);
    for (i = 0; i < op_count; i++) {
        const kernel_op_t *o = &ops[i];

        switch (o->kind) {
        case KO_FMA:
            fprintf(kernel_dump, "fma %d", o->dst);
            for (j = 0; j < 3; j++)
                dump_operand(o->src[j]);
            fprintf(kernel_dump, " neg %d %d pred %d target %d limit %d imm %08x\n", o->neg_product, o->neg_addend,
                    o->pred, o->target, o->limit_to, (unsigned)o->imm);
            break;
        case KO_LOAD:
        case KO_STORE:
            fprintf(kernel_dump, "%s %d size %d sel %d region %d access %d step %d ar %d offset %d vals",
                    o->kind == KO_LOAD ? "load" : "store", o->dst, o->size, o->sel, o->region, o->access, o->step,
                    o->ar, o->offset);
            for (j = 0; j < o->size; j++)
                dump_operand(o->kind == KO_LOAD ? o->dst + j : o->vals[j]);
            fprintf(kernel_dump, "\n");
            break;
        case KO_BC_LANE:
            fprintf(kernel_dump, "bc_lane %d lane %d\n", o->src[0], o->lane);
            break;
        case KO_XFER:
            fprintf(kernel_dump, "xfer %d\n", o->xfer);
            break;
        case KO_CTRL:
            fprintf(kernel_dump, "ctrl %d ar %d src %d value %d\n", o->ctrl_kind, o->ctrl_ar, o->ctrl_src,
                    o->ctrl_value);
            break;
        case KO_MASK_LOAD:
            fprintf(kernel_dump, "mask %d\n", o->src[0]);
            break;
        case KO_RCP_LANES:
            fprintf(kernel_dump, "rcp_lanes %d %d kind %d\n", o->dst, o->src[0], o->xfer);
            break;
        }
    }
    fprintf(kernel_dump, "end\n");
}

/*
 * With 32 entries the ops of a wide kernel can be put in the order of a schedule that has registers
 * enough, so that the allocator reuses a register in the order its readers will issue and the
 * observations of a kernel overlap. No op goes ahead of the op k_window places before it in the recorded
 * order, which bounds the values live at once. Every value, memory region, address register, bc and the
 * mask keep their order of writes and reads. Where engine 1 runs a wide kernel below LANES it uses LIMIT
 * mode, which a reciprocal spread changes, so the recorded order stays there.
 */
#define ORDER_HORIZON 16384

static int k_window = -1;

static void k_order(void)
{
    static int ready[VALUES_MAX], value_read[VALUES_MAX], defined[VALUES_MAX], loaded_by[VALUES_MAX];
    static int cycle[OPS_MAX], order[OPS_MAX], moved[OPS_MAX], late[OPS_MAX];
    static unsigned char busy[ORDER_HORIZON][4];
    static kernel_op_t copy[OPS_MAX];
    int ar_write[IUE_AR_COUNT], ar_read[IUE_AR_COUNT], region_store[32], region_access[32];
    int bc_ready = 0, bc_read = 0, mask_ready = 0, pred_read = 0;
    int i, j, k;

    if (k_rf <= IUE_RF_SIZE || !wide || (engine == 1 && wide != lanes) || k_window < 0)
        return;
    memset(busy, 0, sizeof(busy));
    for (i = 0; i < value_count; i++) {
        ready[i] = value_read[i] = 0;
        loaded_by[i] = -1;
    }
    for (i = 0; i < IUE_AR_COUNT; i++)
        ar_write[i] = ar_read[i] = 0;
    for (i = 0; i < 32; i++)
        region_store[i] = region_access[i] = 0;

    /* Place every op as early as its inputs and its slot allow */
    for (i = 0; i < op_count; i++) {
        const kernel_op_t *o = &ops[i];
        int c = 0, slot, count = 1, reads_bc = 0;

        for (j = 0; j < 3; j++) {
            if (o->src[j] >= 0 && ready[o->src[j]] > c)
                c = ready[o->src[j]];
            reads_bc |= o->src[j] == V_BC;
        }
        if (o->kind == KO_FMA && o->target >= 0) {
            if (value_read[o->target] > c)
                c = value_read[o->target];
            if (ready[o->target] > c)
                c = ready[o->target];
        }
        if (o->kind == KO_RCP_LANES && value_read[o->src[0]] > c)
            c = value_read[o->src[0]];
        if (o->kind == KO_FMA && o->pred) {
            if (ar_write[o->pred_ar & 15] > c)
                c = ar_write[o->pred_ar & 15];
            if (mask_ready > c)
                c = mask_ready;
        }
        if (o->kind == KO_STORE)
            for (j = 0; j < o->size; j++)
                if (o->vals[j] >= 0 && ready[o->vals[j]] - IUE_STORE_READ > c)
                    c = ready[o->vals[j]] - IUE_STORE_READ;
        if (o->kind == KO_LOAD || o->kind == KO_STORE) {
            if (ar_write[o->ar] > c)
                c = ar_write[o->ar];
            if (region_store[o->region] > c)
                c = region_store[o->region];
            if (o->kind == KO_STORE && region_access[o->region] > c)
                c = region_access[o->region];
            if (o->access == ACCESS_EACH || o->access == ACCESS_TABLE)
                count = wide;
        }
        if (o->kind == KO_CTRL) {
            if (ar_read[o->ctrl_ar] > c)
                c = ar_read[o->ctrl_ar];
            if (ar_write[o->ctrl_ar] > c)
                c = ar_write[o->ctrl_ar];
            if (ar_write[o->ctrl_src] > c)
                c = ar_write[o->ctrl_src];
        }
        if (o->kind == KO_BC_LANE && bc_read > c)
            c = bc_read;
        if ((o->kind == KO_XFER || reads_bc) && bc_ready > c)
            c = bc_ready;
        if (o->kind == KO_MASK_LOAD && pred_read > c)
            c = pred_read;
        if (i >= k_window && cycle[i - k_window] > c)
            c = cycle[i - k_window];
        slot = o->kind == KO_FMA ? 0 : o->kind == KO_LOAD || o->kind == KO_STORE ? 1 : o->kind == KO_CTRL ? 3 : 2;
        if (o->kind == KO_RCP_LANES)
            count = IUE_RCP_LANES_UNIT(wide);
        for (k = 0; k < count; k++) {
            while (c < ORDER_HORIZON - 1 && busy[c][slot])
                c++;
            busy[c][slot] = 1;
        }
        cycle[i] = c;

        /* Results and the order they impose. A loaded value may be loaded again where it is read, so its
           address register holds until its last reader. */
        for (j = 0; j < 3 + (o->kind == KO_STORE ? o->size : 0) + 1; j++) {
            int v = j < 3 ? o->src[j] : j < 3 + (o->kind == KO_STORE ? o->size : 0) ? o->vals[j - 3] :
                    o->kind == KO_FMA ? o->target : -1;

            if (v < 0)
                continue;
            if (c > value_read[v])
                value_read[v] = c;
            if (loaded_by[v] >= 0 && c > ar_read[loaded_by[v]])
                ar_read[loaded_by[v]] = c;
        }
        if (o->kind == KO_RCP_LANES) {
            ready[o->dst] = c + IUE_SEEN_RCP_LANES(wide);
            defined[o->dst] = i;
        }
        if (o->kind == KO_FMA) {
            ready[o->dst] = c + IUE_SEEN_FMA_RESULT;
            defined[o->dst] = i;
            if (o->pred && c > pred_read)
                pred_read = c;
            if (o->pred && c > ar_read[o->pred_ar & 15])
                ar_read[o->pred_ar & 15] = c;
        }
        if (o->kind == KO_LOAD)
            for (j = 0; j < o->size; j++) {
                ready[o->dst + j] = c + IUE_SEEN_LOAD;
                defined[o->dst + j] = i;
                loaded_by[o->dst + j] = o->ar;
            }
        if (o->kind == KO_STORE)
            for (j = 0; j < o->size; j++)
                if (o->vals[j] >= 0 && values[o->vals[j]].pred_copy >= 0) {
                    /* The value's copy into the stored word is predicated too */
                    if (c > pred_read)
                        pred_read = c;
                    if (c > ar_read[values[o->vals[j]].pred_copy & 15])
                        ar_read[values[o->vals[j]].pred_copy & 15] = c;
                }
        if (o->kind == KO_LOAD || o->kind == KO_STORE) {
            if (c > ar_read[o->ar])
                ar_read[o->ar] = c;
            if (c + 1 > region_access[o->region])
                region_access[o->region] = c + 1;
            if (o->kind == KO_STORE)
                region_store[o->region] = c + 1;
        }
        if (o->kind == KO_CTRL) {
            ar_write[o->ctrl_ar] = c + 1;
            if (c > ar_read[o->ctrl_src])
                ar_read[o->ctrl_src] = c;
        }
        if (o->kind == KO_BC_LANE)
            bc_ready = c + IUE_CENTER_BC_LANE;
        if (o->kind == KO_XFER)
            bc_ready = c + IUE_CENTER_RCP + IUE_BC_TREE;
        if ((o->kind == KO_XFER || reads_bc) && c > bc_read)
            bc_read = c;
        if (o->kind == KO_MASK_LOAD)
            mask_ready = c + 1;
    }

    /*
     * Loads from regions that the kernel does not store, and constants, move as late as their first
     * reader allows, so that they do not hold entries from the start. A load stays ahead of a later
     * change of its address register.
     */
    for (i = 0; i < op_count; i++)
        late[i] = ORDER_HORIZON;
    for (i = 0; i < op_count; i++) {
        const kernel_op_t *o = &ops[i];

        for (j = 0; j < 3; j++)
            if (o->src[j] >= 0 && cycle[i] - (ops[defined[o->src[j]]].kind == KO_LOAD ? IUE_SEEN_LOAD : IUE_SEEN_FMA_RESULT) <
                late[defined[o->src[j]]])
                late[defined[o->src[j]]] = cycle[i] - (ops[defined[o->src[j]]].kind == KO_LOAD ? IUE_SEEN_LOAD : IUE_SEEN_FMA_RESULT);
        if (o->kind == KO_STORE)
            for (j = 0; j < o->size; j++)
                if (o->vals[j] >= 0 && cycle[i] - IUE_SEEN_LOAD < late[defined[o->vals[j]]])
                    late[defined[o->vals[j]]] = cycle[i] - IUE_SEEN_LOAD;
        if (o->kind == KO_FMA && o->target >= 0 && cycle[i] - IUE_SEEN_FMA_RESULT < late[defined[o->target]])
            late[defined[o->target]] = cycle[i] - IUE_SEEN_FMA_RESULT;
    }
    for (i = 0; i < op_count; i++) {
        const kernel_op_t *o = &ops[i];
        int movable = 0;

        if (o->kind == KO_LOAD) {
            movable = 1;
            for (j = 0; j < op_count; j++)
                if ((ops[j].kind == KO_STORE && ops[j].region == o->region) ||
                    (j > i && ops[j].kind == KO_CTRL && ops[j].ctrl_ar == o->ar && cycle[j] - 1 < late[i]))
                    movable = ops[j].kind == KO_CTRL ? movable : 0;
            for (j = i + 1; j < op_count; j++)
                if (ops[j].kind == KO_CTRL && ops[j].ctrl_ar == o->ar && cycle[j] - 1 < late[i])
                    late[i] = cycle[j] - 1;
        }
        if (o->kind == KO_FMA && !o->pred && o->target < 0 && !o->limit_to && o->src[0] < 0 && o->src[1] < 0 &&
            o->src[2] < 0 && o->src[0] != V_BC && o->src[1] != V_BC && o->src[2] != V_BC)
            movable = 1;
        if (movable && late[i] < ORDER_HORIZON && late[i] > cycle[i])
            cycle[i] = late[i];
    }

    /* Stable order by cycle, and the load of each reloadable word follows its op */
    for (i = 0; i < op_count; i++)
        order[i] = i;
    for (i = 1; i < op_count; i++) {
        int x = order[i];

        for (j = i; j > 0 && cycle[order[j - 1]] > cycle[x]; j--)
            order[j] = order[j - 1];
        order[j] = x;
    }
    memcpy(copy, ops, sizeof(kernel_op_t) * (size_t)op_count);
    for (i = 0; i < op_count; i++) {
        ops[i] = copy[order[i]];
        moved[order[i]] = i;
    }
    for (i = 0; i < value_count; i++)
        if (values[i].word_op >= 0)
            values[i].word_op = moved[values[i].word_op];
}

static void k_end(void)
{
    int i, j, r;

    if (kernel_dump)
        dump_kernel();
    k_order();

    for (i = 0; i < op_count; i++) {
        const kernel_op_t *o = &ops[i];

        for (j = 0; j < 3; j++)
            if (o->src[j] >= 0)
                values[o->src[j]].last_use = i;
        if (o->kind == KO_STORE)
            for (j = 0; j < o->size; j++)
                if (o->vals[j] >= 0)
                    values[o->vals[j]].last_use = i;
        if (o->target >= 0 && o->kind == KO_FMA)
            values[o->target].last_use = i;
    }
    /* A value reloads from its own row only when the kernel never writes gradient memory there */
    for (i = 0; i < op_count; i++) {
        const kernel_op_t *o = &ops[i];

        if (o->kind != KO_STORE)
            continue;
        for (j = 0; j < value_count; j++)
            if (values[j].word_op >= 0 && ops[values[j].word_op].region == o->region)
                values[j].word_op = -1;
        if (o->sel != IUE_SEL_GRAD)
            continue;
        for (j = 0; j < value_count; j++)
            if (values[j].home >= 0 && (o->ar != AR_ZERO || o->offset == values[j].home))
                values[j].home = -1;
    }
    for (r = 0; r < IUE_RF_MAX; r++) {
        reg_value[r] = -1;
        reg_touched[r] = 0;
    }
    touch_count = 0;
    memset(slot_used, 0, sizeof(slot_used));
    memset(spill_word_refs, 0, sizeof(spill_word_refs));

    /* Lane 0 alone, or the lanes of a wide kernel */
    limit_set(wide ? lane_ar(wide) : AR_ONE);
    for (i = 0; i < op_count; i++) {
        const kernel_op_t *o = &ops[i];

        switch (o->kind) {
        case KO_FMA:
            emit_fma(o, i);
            break;
        case KO_LOAD:
            emit_load(o, i);
            break;
        case KO_STORE:
            emit_store(o, i);
            break;
        case KO_BC_LANE: {
            unsigned locked = operands_in_place(o);
            int rf = ensure(o->src[0], i - 1, locked, -1);

            xfer(IUE_BC_LANE, lane_ar(o->lane), rf, 0);
            free_dead(o, i);
            break;
        }
        case KO_MASK_LOAD: {
            unsigned locked = operands_in_place(o);
            int rf = ensure(o->src[0], i - 1, locked, -1);

            xfer(IUE_MASK_LOAD, 0, rf, 0);
            free_dead(o, i);
            break;
        }
        case KO_XFER:
            xfer(o->xfer, 0, 0, o->imm);
            break;
        case KO_RCP_LANES: {
            int rf = ensure(o->src[0], i - 1, 0, -1);
            op_t *x;

            if (values[o->src[0]].last_use != i)
                k_fail("a lane reciprocal overwrites a value read later");
            free_dead(o, i);
            bind(o->dst, rf);

            /* A wide kernel's lane reciprocal serves the lanes below its limit */
            x = xfer(o->xfer, 0, rf, 0);
            x->write_latency = IUE_SEEN_RCP_LANES(wide);
            x->slot_cycles = IUE_RCP_LANES_UNIT(wide);
            x->port_lanes = wide;
            break;
        }
        case KO_CTRL:
            emit_ctrl(o);
            break;
        }
    }
}

/* Hessian scratch words */
#define BLOCK_BASE 1238
#define CLONE_BASE 1350

/* Gradient memory rows */
#define E_BASE 0
#define S_BASE 0
#define G_BASE 96
#define STEP_BASE 96
#define ROW_SUM 221
#define ROW_PANEL 193

/* Engine 2: triangle in blocks of 4 x 4, the gradient row after it, rows of U one word a row */
#define E2_GRAD_BASE 1200
#define E2_U_BASE UROW_BASE

/* Engine 2 scratch: rows of the inverse of a diagonal block, and the pivot reciprocals a word a group */
#define E2_M_BASE 1480
#define E2_S_BASE 1484
#define E2_MASK_WORD 1508
#define E2_E_BASE 1510

/* The back solve keeps its step values where the prior error was */
#define E2_X_BASE E2_E_BASE

/* Address registers of the factor of engine 2 */
enum {
    E2_E = 7, E2_P = 1, E2_WP = 2, E2_F = 3, E2_GROUP = 5, E2_WQ = 6, E2_GRADIENT = 10, E2_BLOCKS = 11,
    E2_GROUPS = 12, E2_H = 13, E2_L = 14
};


static int e2_group_start(int q)
{
    return 4 * (24 * q - q * (q - 1) / 2);
}

/* Address registers of the phases without a Schur update */
enum { AR_A = 1, AR_B = 2, AR_C = 3, AR_D = 4, AR_E = 5, AR_F = 6, AR_Q0 = 1, AR_UQ = 5, AR_COUNT = 15 };

/* Address registers kept across the Schur update */
enum { AR_TRACK = 9, AR_OBS = 10, AR_J = 9, AR_CS = 10, AR_WD = 11, AR_QN = 12, AR_UP = 13 };

/* Address registers of the clone loop */
enum { AR_TROW = 7, AR_CLONE = 11, AR_PRED = 12, AR_UROWS = 14, AR_DXK = 14, AR_MEMBER = 15 };

static uint32_t bits_of(float value)
{
    uint32_t bits;

    memcpy(&bits, &value, 4);
    return bits;
}

static int k_zero(void)
{
    return k_fma_op(0, -1, V_ZERO, V_ONE, V_ZERO, 0, 0, 0);
}

/* 1 - 2 s */
static int one_minus_twice(int s)
{
    return k_fma_op(0, -1, V_IMM, s, V_ONE, 0, 0, bits_of(-2.0f));
}

/* Camera-to-world rotation of a unit quaternion, row-major */
static void rotation(int w, int x, int y, int z, int *R)
{
    int xx = k_mul(x, x);
    int yy = k_mul(y, y);
    int zz = k_mul(z, z);

    R[0] = one_minus_twice(k_add(yy, zz));
    R[4] = one_minus_twice(k_add(xx, zz));
    R[8] = one_minus_twice(k_add(xx, yy));
    R[1] = k_scale(k_fnma(w, z, k_mul(x, y)), 2.0f);
    R[3] = k_scale(k_fma(w, z, k_mul(x, y)), 2.0f);
    R[2] = k_scale(k_fma(w, y, k_mul(x, z)), 2.0f);
    R[6] = k_scale(k_fnma(w, y, k_mul(x, z)), 2.0f);
    R[5] = k_scale(k_fnma(w, x, k_mul(y, z)), 2.0f);
    R[7] = k_scale(k_fma(w, x, k_mul(y, z)), 2.0f);
}

static void raw(int v)
{
    values[v].raw = 1;
}

/* Phase 1: clone table, prior error, cleared pose blocks */
static void clone_table(void)
{
    int R[9], e[6], i;

    ar_set(AR_A, 0);
    ar_set(AR_B, 0);
    ar_set(AR_C, 0);
    loop_begin(IUE_COUNT_VALUE, 0, 16);
    k_begin(AR_ZERO);
    {
        int q01 = k_load(IUE_SEL_POSE, AR_A, 0, 2, REGION_POSE);
        int q23 = k_load(IUE_SEL_POSE, AR_A, 1, 2, REGION_POSE);
        int p01 = k_load(IUE_SEL_POSE, AR_A, 2, 2, REGION_POSE);
        int p2 = k_load(IUE_SEL_POSE, AR_A, 3, 2, REGION_POSE);
        int a01 = k_load(IUE_SEL_POSE, AR_A, 64, 2, REGION_POSE);
        int a23 = k_load(IUE_SEL_POSE, AR_A, 65, 2, REGION_POSE);
        int b01 = k_load(IUE_SEL_POSE, AR_A, 66, 2, REGION_POSE);
        int b2 = k_load(IUE_SEL_POSE, AR_A, 67, 2, REGION_POSE);
        int q[4] = { q01, q01 + 1, q23, q23 + 1 };
        int a[4] = { a01, a01 + 1, a23, a23 + 1 };
        int p[3] = { p01, p01 + 1, p2 };
        int pp[3] = { b01, b01 + 1, b2 };
        int zero;

        rotation(q[0], q[1], q[2], q[3], R);
        for (i = 0; i < 3; i++)
            k_store4(IUE_SEL_HESS, AR_B, CLONE_BASE + 16 * i, REGION_CLONE, R[3 * i], R[3 * i + 1], R[3 * i + 2],
                     p[i]);

        /* 2 vec(prior^-1 (x) q) */
        e[0] = k_fma(a[3], q[2], k_fnma(a[2], q[3], k_fnma(a[1], q[0], k_mul(a[0], q[1]))));
        e[1] = k_fnma(a[3], q[1], k_fnma(a[2], q[0], k_fma(a[1], q[3], k_mul(a[0], q[2]))));
        e[2] = k_fnma(a[3], q[0], k_fma(a[2], q[1], k_fnma(a[1], q[2], k_mul(a[0], q[3]))));
        for (i = 0; i < 3; i++) {
            e[i] = k_scale(e[i], 2.0f);
            e[3 + i] = k_sub(p[i], pp[i]);
        }
        for (i = 0; i < 6; i++)
            k_store1(IUE_SEL_GRAD, AR_C, E_BASE + i, REGION_E, e[i]);

        zero = k_zero();
        for (i = 0; i < 7; i++)
            k_store4(IUE_SEL_HESS, AR_B, BLOCK_BASE + 16 * i, REGION_BLOCK, zero, zero, zero, zero);
        k_ctrl(IUE_AR_ADD, AR_A, 0, 4);
        k_ctrl(IUE_AR_ADD, AR_B, 0, 1);
        k_ctrl(IUE_AR_ADD, AR_C, 0, 6);
    }
    k_end();
    loop_finish();
    ctrl(IUE_NAN_CHECK, 0, 0, 1);
}

/* Address registers of phase 1 in engine 2, clear of the lane numbers */
enum { AR_POSE_ROW = 9, AR_CLONE_ROW = 10, AR_E_WORD = 11 };

/* Phase 1 of engine 2: clone table two clones a lane, prior error packed four values a Hessian word */
static void e2_clone_table(void)
{
    int R[9], e[2][6], i, c;

    /* Clear the pose blocks a word a lane */
    for (i = 0; i < 4; i++)
        set_imm(i, 0);
    ar_set(AR_A, 0);

    /* Let the zeros land first. A body is scheduled for the writes in flight at its entry and would wait for them
       on every pass. */
    drain();
    loop_begin(IUE_COUNT_VALUE, 0, 7 * 16 / lanes);
    store_lanes(AR_A, BLOCK_BASE, 0, REGION_BLOCK);
    ar_add(AR_A, lanes);
    loop_finish();
    if (7 * 16 % lanes) {
        ar_set(AR_LIMIT, 7 * 16 % lanes);
        limit_set(AR_LIMIT);
        lane_mode_default = IUE_LANES_LIMIT;
        store_lanes(AR_A, BLOCK_BASE, 0, REGION_BLOCK);
        lane_mode_default = IUE_LANES_ALL;
    }

    /* Two clones a lane, lane l on clones 2l and 2l + 1 of each pass */
    wide = lanes >= 8 ? 8 : 4;
    k_rf = IUE_RF_MAX;
    set_lane_registers();
    ar_set(AR_POSE_ROW, 0);
    ar_set(AR_CLONE_ROW, 0);
    ar_set(AR_E_WORD, 0);
    loop_begin(IUE_COUNT_VALUE, 0, 8 / wide);
    k_begin(AR_ZERO);
    for (c = 0; c < 2; c++) {
        int q01 = k_load_as(ACCESS_EACH, 8, IUE_SEL_POSE, AR_POSE_ROW, 4 * c + 0, 2, REGION_POSE);
        int q23 = k_load_as(ACCESS_EACH, 8, IUE_SEL_POSE, AR_POSE_ROW, 4 * c + 1, 2, REGION_POSE);
        int p01 = k_load_as(ACCESS_EACH, 8, IUE_SEL_POSE, AR_POSE_ROW, 4 * c + 2, 2, REGION_POSE);
        int p2 = k_load_as(ACCESS_EACH, 8, IUE_SEL_POSE, AR_POSE_ROW, 4 * c + 3, 2, REGION_POSE);
        int a01 = k_load_as(ACCESS_EACH, 8, IUE_SEL_POSE, AR_POSE_ROW, 4 * c + 64, 2, REGION_POSE);
        int a23 = k_load_as(ACCESS_EACH, 8, IUE_SEL_POSE, AR_POSE_ROW, 4 * c + 65, 2, REGION_POSE);
        int b01 = k_load_as(ACCESS_EACH, 8, IUE_SEL_POSE, AR_POSE_ROW, 4 * c + 66, 2, REGION_POSE);
        int b2 = k_load_as(ACCESS_EACH, 8, IUE_SEL_POSE, AR_POSE_ROW, 4 * c + 67, 2, REGION_POSE);
        int q[4] = { q01, q01 + 1, q23, q23 + 1 };
        int a[4] = { a01, a01 + 1, a23, a23 + 1 };
        int p[3] = { p01, p01 + 1, p2 };
        int pp[3] = { b01, b01 + 1, b2 };
        int w, root, rounded, twice, row[4];

        rotation(q[0], q[1], q[2], q[3], R);
        for (i = 0; i < 3; i++) {
            row[0] = R[3 * i];
            row[1] = R[3 * i + 1];
            row[2] = R[3 * i + 2];
            row[3] = p[i];
            k_store_as(ACCESS_EACH, 2, IUE_SEL_HESS, AR_CLONE_ROW, CLONE_BASE + 16 * i + c, 4, REGION_CLONE, row);
        }

        /*
         * Take 2 sgn(w), w the scalar part of prior^-1 (x) q, so that either sign of q or of the prior gives one
         * error. The ISA has no sign operation: w / sqrt(w^2 + 2^-120) lies within a few ulps of -1, 0 or 1,
         * adding 1.5 * 2^23 rounds it to that integer, and 2 rounded - 3 * 2^23 is then exactly -2, 0 or 2.
         */
        w = k_add(k_fma(a[1], q[1], k_mul(a[0], q[0])), k_fma(a[3], q[3], k_mul(a[2], q[2])));
        root = k_reciprocal(k_fma_op(0, -1, w, w, V_IMM, 0, 0, 0x03800000u), IUE_RSQRT, 0);
        rounded = k_fma_op(0, -1, w, root, V_IMM, 0, 0, bits_of(12582912.0f));
        twice = k_fma_op(0, -1, rounded, V_IMM, k_const(25165824.0f), 0, 1, bits_of(2.0f));

        /* 2 sgn(w) vec(prior^-1 (x) q) */
        e[c][0] = k_fma(a[3], q[2], k_fnma(a[2], q[3], k_fnma(a[1], q[0], k_mul(a[0], q[1]))));
        e[c][1] = k_fnma(a[3], q[1], k_fnma(a[2], q[0], k_fma(a[1], q[3], k_mul(a[0], q[2]))));
        e[c][2] = k_fnma(a[3], q[0], k_fma(a[2], q[1], k_fnma(a[1], q[2], k_mul(a[0], q[3]))));
        for (i = 0; i < 3; i++) {
            e[c][i] = k_mul(e[c][i], twice);
            e[c][3 + i] = k_sub(p[i], pp[i]);
        }
    }

    /* Twelve values of the two clones fill three words of the prior error */
    for (i = 0; i < 3; i++) {
        int word[4];

        for (c = 0; c < 4; c++)
            word[c] = e[(4 * i + c) / 6][(4 * i + c) % 6];
        k_store_as(ACCESS_EACH, 3, IUE_SEL_HESS, AR_E_WORD, E2_E_BASE + i, 4, REGION_E, word);
    }
    k_end();
    ar_add(AR_POSE_ROW, 8 * wide);
    ar_add(AR_CLONE_ROW, 2 * wide);
    ar_add(AR_E_WORD, 3 * wide);
    loop_finish();
    wide = 0;
    ctrl(IUE_NAN_CHECK, 0, 0, 1);
}

/* Start and word pointer of the second column of a pair in the prior */
enum { AR_CS2 = 2, AR_E2 = 13 };

/* g_c of column AR_C + d, from the word at start_ar; the row loop then walks word_ar and row_ar */
static void prior_diagonal(int d, int start_ar, int word_ar, int row_ar)
{
    k_begin(AR_ZERO);
    {
        int word = k_load(IUE_SEL_HESS, start_ar, IUE_PRIOR_BASE, 4, REGION_PRIOR);
        int ec = k_load1(IUE_SEL_GRAD, AR_C, E_BASE + d, REGION_E);
        int gc = k_load1(IUE_SEL_GRAD, AR_C, G_BASE + d, REGION_G);

        k_store1(IUE_SEL_GRAD, AR_C, G_BASE + d, REGION_G, k_fma(word, ec, gc));
        k_ctrl(IUE_AR_COPY_ADD, word_ar, start_ar, 0);
        if (row_ar >= 0)
            k_ctrl(IUE_AR_COPY_ADD, row_ar, AR_C, d - 3);
    }
    k_end();
}

/*
 * Rows c+1+4q+r of column AR_C + d: values 1 to 3 of word q and value 0 of word q+1. The row pointer
 * sits three rows before the first row of the leading column, so that the trailing one needs no other.
 */
static void prior_rows(int d, int word_ar, int row_ar, int shift, int step)
{
    int w0 = k_load(IUE_SEL_HESS, word_ar, IUE_PRIOR_BASE, 4, REGION_PRIOR);
    int w1 = k_load(IUE_SEL_HESS, word_ar, IUE_PRIOR_BASE + 1, 4, REGION_PRIOR);
    int ec = k_load1(IUE_SEL_GRAD, AR_C, E_BASE + d, REGION_E);
    int gc = k_load1(IUE_SEL_GRAD, AR_C, G_BASE + d, REGION_G);
    int r;

    for (r = 0; r < 4; r++) {
        int lambda = r < 3 ? w0 + 1 + r : w1;
        int ei = k_load1(IUE_SEL_GRAD, row_ar, E_BASE + shift + 1 + r, REGION_E);
        int gi = k_load1(IUE_SEL_GRAD, row_ar, G_BASE + shift + 1 + r, REGION_G);

        k_store1(IUE_SEL_GRAD, row_ar, G_BASE + shift + 1 + r, REGION_G, k_fma(lambda, ec, gi));
        gc = k_fma(lambda, ei, gc);
    }
    k_store1(IUE_SEL_GRAD, AR_C, G_BASE + d, REGION_G, gc);
    k_ctrl(IUE_AR_ADD, word_ar, 0, 1);
    if (step)
        k_ctrl(IUE_AR_ADD, row_ar, 0, 4);
}

/* Last rows of column AR_C, then -G_c into the gradient row, and on to the next column */
static void prior_last_rows(int v, int word_ar, int row_ar, int shift)
{
    int r;

    k_begin(AR_ZERO);
    {
        int w0 = k_load(IUE_SEL_HESS, word_ar, IUE_PRIOR_BASE, 4, REGION_PRIOR);
        int ec = k_load1(IUE_SEL_GRAD, AR_C, E_BASE, REGION_E);
        int gc = k_load1(IUE_SEL_GRAD, AR_C, G_BASE, REGION_G);
        int position = (4 - v) % 4;
        int word, out[4];

        for (r = 0; r < 3 - v; r++) {
            int ei = k_load1(IUE_SEL_GRAD, row_ar, E_BASE + shift + 1 + r, REGION_E);
            int gi = k_load1(IUE_SEL_GRAD, row_ar, G_BASE + shift + 1 + r, REGION_G);

            k_store1(IUE_SEL_GRAD, row_ar, G_BASE + shift + 1 + r, REGION_G, k_fma(w0 + 1 + r, ec, gi));
            gc = k_fma(w0 + 1 + r, ei, gc);
        }
        k_ctrl(IUE_AR_COPY_ADD, AR_E, AR_CS, v > 0 ? 0 : 1);
        k_ctrl(IUE_AR_ADD_REG, AR_E, AR_QN, 0);
        word = k_load(IUE_SEL_HESS, AR_E, 0, 4, REGION_WORK);
        for (r = 0; r < 4; r++) {
            out[r] = word + r;
            raw(word + r);
        }
        out[position] = k_fma_op(0, word + position, gc, V_ONE, V_ZERO, 1, 0, 0);
        k_store4(IUE_SEL_HESS, AR_E, 0, REGION_WORK, out[0], out[1], out[2], out[3]);

        k_ctrl(IUE_AR_ADD, AR_C, 0, 1);
        k_ctrl(IUE_AR_ADD_REG, AR_CS, AR_WD, v > 0 ? -1 : 0);
    }
    k_end();
}

/*
 * Columns c = 4m + v and c + 1, v even, with q from 0 to QN - 1 full bodies each. Column c + 1 runs one
 * body behind column c, so that every g_i still takes its terms in column order, and g_{c+1} has the term
 * of column c before its diagonal.
 */
static void prior_pair(int v)
{
    prior_diagonal(0, AR_CS, AR_E, AR_F);
    k_begin(AR_ZERO);
    prior_rows(0, AR_E, AR_F, 3, 1);
    k_ctrl(IUE_AR_COPY_ADD, AR_CS2, AR_CS, 0);
    k_ctrl(IUE_AR_ADD_REG, AR_CS2, AR_WD, v > 0 ? -1 : 0);
    k_ctrl(IUE_AR_COPY_ADD, AR_COUNT, AR_QN, -1);
    k_end();
    prior_diagonal(1, AR_CS2, AR_E2, -1);
    drain();

    /* Rows of column c + 1 lie three below those of column c, one body on */
    loop_begin(IUE_COUNT_AR, AR_COUNT, 0);
    k_begin(AR_ZERO);
    prior_rows(0, AR_E, AR_F, 3, 0);
    prior_rows(1, AR_E2, AR_F, 0, 0);
    k_ctrl(IUE_AR_ADD, AR_F, 0, 4);
    k_end();
    loop_finish();
    prior_last_rows(v, AR_E, AR_F, 3);
    k_begin(AR_ZERO);
    prior_rows(0, AR_E2, AR_F, 0, 0);
    k_end();
    prior_last_rows(v + 1, AR_E2, AR_F, 4);
}

/* Phase 2: working triangle from the prior, gradient row -Lambda e */
static void prior(void)
{
    int groups = IUE_TRIANGLE_WORDS / lanes;
    int rest = IUE_TRIANGLE_WORDS % lanes;
    int v, i;

    /* Copy the prior triangle */
    ar_set(AR_A, 0);
    loop_begin(IUE_COUNT_VALUE, 0, groups);
    load_lanes(AR_A, IUE_PRIOR_BASE, 0, REGION_PRIOR);
    store_lanes(AR_A, 0, 0, REGION_WORK);
    ar_add(AR_A, lanes);
    loop_finish();
    if (rest) {
        ar_set(AR_LIMIT, rest);
        limit_set(AR_LIMIT);
        lane_mode_default = IUE_LANES_LIMIT;
        load_lanes(AR_A, IUE_PRIOR_BASE, 0, REGION_PRIOR);
        store_lanes(AR_A, 0, 0, REGION_WORK);
        lane_mode_default = IUE_LANES_ALL;
    }
    fence();

    /* Clear the sums */
    k_begin(AR_ZERO);
    {
        int zero = k_zero();

        for (i = 0; i < 96; i++)
            k_store1(IUE_SEL_GRAD, AR_ZERO, G_BASE + i, REGION_G, zero);
    }
    k_end();

    /* Columns in order, four an outer loop body: c = 4m + v, in pairs of columns but for the last four */
    ar_set(AR_C, 0);
    ar_set(AR_CS, 0);
    ar_set(AR_WD, 25);
    ar_set(AR_QN, 23);
    loop_begin(IUE_COUNT_VALUE, 0, 23);
    for (v = 0; v < 4; v += 2)
        prior_pair(v);
    ar_add(AR_WD, -1);
    ar_add(AR_QN, -1);
    loop_finish();

    /* The last four columns have no full bodies */
    for (v = 0; v < 4; v++) {
        prior_diagonal(0, AR_CS, AR_E, AR_F);
        prior_last_rows(v, AR_E, AR_F, 3);
    }
    ctrl(IUE_NAN_CHECK, 0, 0, 2);
}

typedef struct {
    int v;
    int negative;
} signed_t;

/* L_f of the feature sums; an unobserved track gets the identity so that its checks pass */
static void factor_of_sums(const int *h, int active, int *s, int *l)
{
    int inactive = k_fma_op(0, -1, active, V_ONE, V_ONE, 1, 0, 0);
    int d[3], lane, i;

    /* h: 00 10 20 11 21 22 */
    d[0] = k_add(h[0], inactive);
    s[0] = k_pivot(d[0], IUE_FEATURE_PIVOT_CHECK, AR_TRACK);
    l[0] = k_mul(h[1], s[0]);
    l[1] = k_mul(h[2], s[0]);
    d[1] = k_fnma(l[0], l[0], k_add(h[3], inactive));
    s[1] = k_pivot(d[1], IUE_FEATURE_PIVOT_CHECK, AR_TRACK);
    l[2] = k_mul(k_fnma(l[1], l[0], h[4]), s[1]);
    d[2] = k_fnma(l[2], l[2], k_fnma(l[1], l[1], k_add(h[5], inactive)));
    s[2] = k_pivot(d[2], IUE_FEATURE_PIVOT_CHECK, AR_TRACK);

    /* Pivots of a wide kernel in track order, so that the run fails at the first failing track */
    for (lane = 0; wide && lane < wide; lane++) {
        k_ctrl(IUE_AR_COPY_ADD, AR_CHECK, AR_TRACK, lane);
        for (i = 0; i < 3; i++) {
            k_bc_lane_of(d[i], lane);
            k_ctrl(IUE_FEATURE_PIVOT_CHECK, AR_CHECK, 0, 0);
        }
    }
}

/* v = L_f^-1 g */
static void forward3(const int *s, const int *l, const int *g, int *v)
{
    v[0] = k_mul(g[0], s[0]);
    v[1] = k_mul(k_fnma(l[0], v[0], g[1]), s[1]);
    v[2] = k_mul(k_fnma(l[2], v[1], k_fnma(l[1], v[0], g[2])), s[2]);
}

/* Phase 5: pose blocks and pose gradient into the working triangle, twelve columns (two clones) a loop body */
static const int block_column_start[6] = { 0, 6, 11, 15, 18, 20 };

static void pose_blocks(void)
{
    int pass, j;

    for (pass = 0; pass < 2; pass++) {
        /* AR_C: column start, AR_D: gradient word, AR_WD: words of the column, AR_B: block of the clone pair */
        ar_set(AR_C, 0);
        ar_set(AR_D, 24);
        ar_set(AR_WD, 25);
        ar_set(AR_B, 0);
        loop_begin(IUE_COUNT_VALUE, 0, 8);
        k_begin(AR_ZERO);
        for (j = 0; j < 12; j++) {
            int i = j % 6;
            int block = BLOCK_BASE + j / 6;
            int out[4], word, r;

            if (pass == 0) {
                int n = 6 - i;

                for (word = 0; word * 4 < n; word++) {
                    int w = k_load(IUE_SEL_HESS, AR_C, word, 4, REGION_WORK);

                    for (r = 0; r < 4; r++) {
                        int index = block_column_start[i] + 4 * word + r;
                        int p;

                        out[r] = w + r;
                        if (4 * word + r >= n) {
                            raw(w + r);
                            continue;
                        }
                        p = k_load(IUE_SEL_HESS, AR_B, block + 16 * (index / 4), 4, REGION_BLOCK) + index % 4;
                        out[r] = k_fma_op(0, w + r, p, V_ONE, w + r, 0, 0, 0);
                    }
                    k_store4(IUE_SEL_HESS, AR_C, word, REGION_WORK, out[0], out[1], out[2], out[3]);
                }
            } else {
                int position = (4 - j % 4) % 4;
                int w = k_load(IUE_SEL_HESS, AR_D, 0, 4, REGION_WORK);
                int p = k_load(IUE_SEL_HESS, AR_B, block + 16 * ((21 + i) / 4), 4, REGION_BLOCK) + (21 + i) % 4;

                for (r = 0; r < 4; r++) {
                    out[r] = w + r;
                    raw(w + r);
                }
                out[position] = k_fma_op(0, w + position, p, V_ONE, w + position, 0, 0, 0);
                k_store4(IUE_SEL_HESS, AR_D, 0, REGION_WORK, out[0], out[1], out[2], out[3]);
            }
            k_ctrl(IUE_AR_ADD_REG, AR_D, AR_WD, j % 4 == 0 ? -1 : 0);
            k_ctrl(IUE_AR_ADD_REG, AR_C, AR_WD, 0);
            if (j % 4 == 0)
                k_ctrl(IUE_AR_ADD, AR_WD, 0, -1);
        }
        k_ctrl(IUE_AR_ADD, AR_B, 0, 2);
        k_end();
        loop_finish();
        fence();
    }
    ctrl(IUE_NAN_CHECK, 0, 0, 5);
}

/*
 * Phase 6: Cholesky factor in panels of four columns j0 = 4p. The panel is factored by lane 0, its
 * columns go into the row table as the four components of U, and the Schur update applies the rank-4
 * update to the trailing triangle.
 */

/* Rows of a panel: row r of the group sits in column c at word (r < c ? 0 : 1), value (r - c) mod 4 */
static void panel_rows(int rows, int tail)
{
    int coefficient[10], s[4], L[4][4], w[4][2], value[4][4], out[4];
    int r, c, k, i;

    k_begin(AR_ZERO);
    for (i = 0; i < 10; i++)
        coefficient[i] = k_load1(IUE_SEL_GRAD, AR_ZERO, ROW_PANEL + i, REGION_SCALAR);
    for (c = 0; c < 4; c++)
        s[c] = coefficient[c];
    L[1][0] = coefficient[4];
    L[2][0] = coefficient[5];
    L[3][0] = coefficient[6];
    L[2][1] = coefficient[7];
    L[3][1] = coefficient[8];
    L[3][2] = coefficient[9];

    for (c = 0; c < 4; c++) {
        w[c][0] = c > 0 ? k_load(IUE_SEL_HESS, AR_Q0 + c, 0, 4, REGION_WORK) : -1;
        w[c][1] = rows > c ? k_load(IUE_SEL_HESS, AR_Q0 + c, 1, 4, REGION_WORK) : -1;
        for (i = 0; i < 2; i++)
            if (w[c][i] >= 0)
                for (k = 0; k < 4; k++)
                    raw(w[c][i] + k);
        for (r = 0; r < rows; r++) {
            int a = r < c ? w[c][0] + 4 + r - c : w[c][1] + r - c;

            for (k = 0; k < c; k++)
                a = k_fma_op(0, a, value[r][k], L[c][k], a, 1, 0, 0);
            value[r][c] = k_fma_op(0, a, a, s[c], V_ZERO, 0, 0, 0);
        }
        for (i = 0; i < 2; i++) {
            if (w[c][i] < 0)
                continue;
            for (k = 0; k < 4; k++) {
                int row = i == 0 ? k + c - 4 : k + c;

                out[k] = row >= 0 && row < rows ? value[row][c] : w[c][i] + k;
            }
            k_store4(IUE_SEL_HESS, AR_Q0 + c, i, REGION_WORK, out[0], out[1], out[2], out[3]);
        }
    }
    for (r = 0; r < rows; r++)
        k_store4(IUE_SEL_HESS, AR_UQ, UROW_BASE + UROW_CLASS * r, REGION_UROW, value[r][0], value[r][1],
                 value[r][2], value[r][3]);
    if (!tail)
        for (c = 0; c < 5; c++)
            k_ctrl(IUE_AR_ADD, AR_Q0 + c, 0, 1);
    k_end();
}

static void panel_head(void)
{
    int w[4], s[4], L[4][4], out[4][4], d, zero;
    int c, k, r;

    k_begin(AR_ZERO);

    /* Column j0+c word 0 holds rows j0+c to j0+c+3 */
    for (c = 0; c < 4; c++) {
        w[c] = k_load(IUE_SEL_HESS, AR_Q0 + c, 0, 4, REGION_WORK);
        for (r = 0; r < 4; r++) {
            raw(w[c] + r);
            out[c][r] = w[c] + r;
        }
    }
    for (c = 0; c < 4; c++) {
        d = w[c];
        for (k = 0; k < c; k++)
            d = k_fma_op(0, d, L[c][k], L[c][k], d, 1, 0, 0);
        k_ctrl(IUE_AR_COPY_ADD, AR_COUNT, AR_J, c);
        s[c] = k_pivot(d, IUE_PIVOT_CHECK, AR_COUNT);
        out[c][0] = k_fma_op(0, d, d, s[c], V_ZERO, 0, 0, 0);
        for (r = c + 1; r < 4; r++) {
            int a = w[c] + r - c;

            for (k = 0; k < c; k++)
                a = k_fma_op(0, a, L[r][k], L[c][k], a, 1, 0, 0);
            L[r][c] = k_fma_op(0, a, a, s[c], V_ZERO, 0, 0, 0);
            out[c][r - c] = L[r][c];
        }
    }
    for (c = 0; c < 4; c++)
        k_store4(IUE_SEL_HESS, AR_Q0 + c, 0, REGION_WORK, out[c][0], out[c][1], out[c][2], out[c][3]);

    /* Pivot reciprocals for the back solve and the coefficients for the panel rows */
    for (c = 0; c < 4; c++) {
        k_store1(IUE_SEL_GRAD, AR_J, S_BASE + c, REGION_SCALAR, s[c]);
        k_store1(IUE_SEL_GRAD, AR_ZERO, ROW_PANEL + c, REGION_SCALAR, s[c]);
    }
    k_store1(IUE_SEL_GRAD, AR_ZERO, ROW_PANEL + 4, REGION_SCALAR, L[1][0]);
    k_store1(IUE_SEL_GRAD, AR_ZERO, ROW_PANEL + 5, REGION_SCALAR, L[2][0]);
    k_store1(IUE_SEL_GRAD, AR_ZERO, ROW_PANEL + 6, REGION_SCALAR, L[3][0]);
    k_store1(IUE_SEL_GRAD, AR_ZERO, ROW_PANEL + 7, REGION_SCALAR, L[2][1]);
    k_store1(IUE_SEL_GRAD, AR_ZERO, ROW_PANEL + 8, REGION_SCALAR, L[3][1]);
    k_store1(IUE_SEL_GRAD, AR_ZERO, ROW_PANEL + 9, REGION_SCALAR, L[3][2]);

    /* Rows j0 to j0+3 of U are zero from this panel on */
    zero = k_zero();
    for (c = 0; c < 4; c++)
        k_store4(IUE_SEL_HESS, AR_UP, UROW_BASE + UROW_CLASS * c, REGION_UROW, zero, zero, zero, zero);
    k_ctrl(IUE_AR_COPY_ADD, AR_UQ, AR_UP, 1);
    k_ctrl(IUE_AR_COPY_ADD, AR_COUNT, AR_QN, 0);
    k_end();
}

/* Panels of each factor loop: a loop's Schur update starts after the columns of its first panel */
static const int factor_loop_start[] = { 0, 8, 16, 24 };

static void factor(void)
{
    int c, loop;

    ar_set(AR_J, 0);
    ar_set(AR_CS, 0);
    ar_set(AR_WD, 25);
    ar_set(AR_QN, 23);
    ar_set(AR_UP, 0);
    for (loop = 0; factor_loop_start[loop] < 24; loop++) {
        loop_begin(IUE_COUNT_VALUE, 0, factor_loop_start[loop + 1] - factor_loop_start[loop]);

        /* Column starts of the panel: words(4p) = 25 - p, words(4p+1 .. 4p+4) = 24 - p */
        ar_copy_add(AR_Q0, AR_CS, 0);
        for (c = 1; c < 4; c++) {
            ar_copy_add(AR_Q0 + c, AR_Q0 + c - 1, 0);
            ctrl(IUE_AR_ADD_REG, AR_Q0 + c, AR_WD, c == 1 ? 0 : -1);
        }
        panel_head();
        drain();
        loop_begin(IUE_COUNT_AR, AR_COUNT, 0);
        panel_rows(4, 0);
        loop_finish();
        panel_rows(1, 1);
        fence();

        schur_rank = 4;
        schur_first = factor_loop_start[loop] + 1;
        schur_group_loop = 1;
        schur_unroll = 1;
        schur_column_ar[2] = AR_UROWS;
        schur_column_ar[3] = AR_COUNT;
        schur_track();
        schur_unroll = 0;
        schur_group_loop = 0;
        schur_first = 0;
        fence();

        ar_add(AR_J, 4);
        ctrl(IUE_AR_ADD_REG, AR_CS, AR_WD, 0);
        for (c = 1; c < 4; c++)
            ctrl(IUE_AR_ADD_REG, AR_CS, AR_WD, -1);
        ar_add(AR_WD, -1);
        ar_add(AR_QN, -1);
        ar_add(AR_UP, 1);
        loop_finish();
    }
    ctrl(IUE_NAN_CHECK, 0, 0, 6);
}

/*
 * Phase 7: back solve, j = 95 down to 0, as dx_j = -(sum_{i>j} L_ij x_i) s_j over the rows of column j,
 * where x_i is the step and row 96 meets x_96 = -1 in gradient row 192, so that the chain ends with -y_j.
 */
enum { AR_NWN = 11, AR_QA = 12, AR_WQ = 1, AR_DQ = 2 };

static void back_solve(void)
{
    int v, r;

    k_begin(AR_ZERO);
    k_store1(IUE_SEL_GRAD, AR_ZERO, STEP_BASE + 96, REGION_STEP, k_const(-1.0f));
    k_end();

    ar_set(AR_J, 95);
    ar_set(AR_CS, iue_column_start(95));
    ar_set(AR_NWN, -1);
    ar_set(AR_QA, 0);
    loop_begin(IUE_COUNT_VALUE, 0, 24);
    for (v = 3; v >= 0; v--) {
        /* Rows j+1+4q+r: values 1 to 3 of word q, value 0 of word q+1 */
        k_begin(AR_ZERO);
        k_store1(IUE_SEL_GRAD, AR_ZERO, ROW_SUM, REGION_SCALAR, k_zero());
        k_ctrl(IUE_AR_COPY_ADD, AR_WQ, AR_CS, 0);
        k_ctrl(IUE_AR_COPY_ADD, AR_DQ, AR_J, 0);
        k_ctrl(IUE_AR_COPY_ADD, AR_COUNT, AR_QA, v == 0 ? 1 : 0);
        k_end();
        drain();

        loop_begin(IUE_COUNT_AR, AR_COUNT, 0);
        k_begin(AR_ZERO);
        {
            int w0 = k_load(IUE_SEL_HESS, AR_WQ, 0, 4, REGION_WORK);
            int w1 = k_load(IUE_SEL_HESS, AR_WQ, 1, 4, REGION_WORK);
            int acc = k_load1(IUE_SEL_GRAD, AR_ZERO, ROW_SUM, REGION_SCALAR);

            for (r = 0; r < 4; r++)
                acc = k_fma(r < 3 ? w0 + 1 + r : w1, k_load1(IUE_SEL_GRAD, AR_DQ, STEP_BASE + 1 + r, REGION_STEP), acc);
            k_store1(IUE_SEL_GRAD, AR_ZERO, ROW_SUM, REGION_SCALAR, acc);
            k_ctrl(IUE_AR_ADD, AR_WQ, 0, 1);
            k_ctrl(IUE_AR_ADD, AR_DQ, 0, 4);
        }
        k_end();
        loop_finish();

        k_begin(AR_ZERO);
        {
            int w0 = k_load(IUE_SEL_HESS, AR_WQ, 0, 4, REGION_WORK);
            int acc = k_load1(IUE_SEL_GRAD, AR_ZERO, ROW_SUM, REGION_SCALAR);
            int s = k_load1(IUE_SEL_GRAD, AR_J, S_BASE, REGION_SCALAR);

            for (r = 0; r < (4 - v) % 4; r++)
                acc = k_fma(w0 + 1 + r, k_load1(IUE_SEL_GRAD, AR_DQ, STEP_BASE + 1 + r, REGION_STEP), acc);
            k_store1(IUE_SEL_GRAD, AR_J, STEP_BASE, REGION_STEP, k_fma_op(0, -1, acc, s, V_ZERO, 1, 0, 0));

            /* start_{j-1} = start_j - words(j-1), words(j-1) = 24 - n for v = 3, 2 and 25 - n for v = 1, 0 */
            k_ctrl(IUE_AR_ADD, AR_J, 0, -1);
            k_ctrl(IUE_AR_ADD_REG, AR_CS, AR_NWN, v >= 2 ? 0 : -1);
        }
        k_end();
    }
    ar_add(AR_NWN, -1);
    ar_add(AR_QA, 1);
    loop_finish();
    ctrl(IUE_NAN_CHECK, 0, 0, 7);
}

/*
 * A track a lane: lane l takes track AR_TRACK + l. The world point and D, the sums H_ff, g_f and the
 * activity flag, and the factor of each lane stay in three Hessian words a lane each.
 */
/* World point and D of a lane: f in values 0 to 2 of word 0, then D by rows in values 3 to 11 */
static int wide_point_word(int j)
{
    return k_load_as(ACCESS_LANES, 0, IUE_SEL_HESS, AR_ZERO, WIDE_POINT_BASE + j * wide, 4, REGION_POINT);
}

static void wide_store_point_word(int j, const int *vals)
{
    k_store_as(ACCESS_LANES, 0, IUE_SEL_HESS, AR_ZERO, WIDE_POINT_BASE + j * wide, 4, REGION_POINT, vals);
}

static int wide_sum_word(int j)
{
    return k_load_as(ACCESS_LANES, 0, IUE_SEL_HESS, AR_ZERO, WIDE_SUM_BASE + j * wide, 4, REGION_SUM);
}

static void wide_store_sum_word(int j, const int *vals)
{
    k_store_as(ACCESS_LANES, 0, IUE_SEL_HESS, AR_ZERO, WIDE_SUM_BASE + j * wide, 4, REGION_SUM, vals);
}

static int wide_track_word(int word)
{
    return k_load_as(ACCESS_EACH, 4, IUE_SEL_TRACK, AR_TROW, word, 4, REGION_TRACK);
}

/*
 * Activity word of every track, once a run: value 3 of the track's first row, which the interface leaves zero, gets
 * 1.0 with all clone bits set (0x3F80FFFF) when any clone observes the track and +0 when none does. The first pass
 * of phases 3 and 8 loads it as the mask of its track's setup, so an inactive track's row never reaches an FMA.
 */
static void e2_activity_words(void)
{
    int i;

    wide = lanes >= 8 ? 8 : 4;
    k_rf = IUE_RF_MAX;
    set_lane_registers();
    ar_set(AR_TROW, 0);
    loop_begin(IUE_COUNT_VALUE, 0, 64 / wide);
    k_begin(AR_ZERO);
    {
        int pa = wide_track_word(0);
        int feature = wide_track_word(2);
        int active = k_zero();
        int out[4];

        k_mask_load(feature + 3);
        for (i = 0; i < 16; i++) {
            k_ctrl(IUE_AR_SET, AR_PRED, 0, i);
            k_pred_now = AR_PRED;
            active = k_fma_op(1, active, V_IMM, V_ONE, V_ZERO, 0, 0, 0x3F80FFFFu);
        }
        k_pred_now = AR_ZERO;
        for (i = 0; i < 3; i++) {
            raw(pa + i);
            out[i] = pa + i;
        }
        out[3] = active;
        k_store_as(ACCESS_EACH, 4, IUE_SEL_TRACK, AR_TROW, 0, 4, REGION_TRACK, out);
    }
    k_end();
    ar_add(AR_TROW, 4 * wide);
    loop_finish();
    wide = 0;
}

static void wide_setup(void)
{
    int R[9], i;

    k_begin(AR_ZERO);
    {
        int pa = wide_track_word(0);
        int qa = wide_track_word(1);
        int feature = wide_track_word(2);
        int inverse, zero, zeros[4], point[12], p[3], q[4], f[3];

        /*
         * An inactive track may hold any values, a zero depth or a NaN among them, and an FMA on them would set a
         * sticky bit. Engine 2 therefore runs the setup under the track's activity word and loads the clone mask
         * after it. The point words of an inactive track then hold stale values, which only FMAs predicated on
         * its clone bits read.
         */
        if (engine == 2) {
            k_mask_load(pa + 3);
            k_pred_all = 1;
        } else {
            k_mask_load(feature + 3);
        }
        for (i = 0; i < 3; i++) {
            p[i] = pa + i;
            f[i] = feature + i;
        }
        for (i = 0; i < 4; i++)
            q[i] = qa + i;

        inverse = k_reciprocal(f[2], IUE_RCP, 0);
        rotation(q[0], q[1], q[2], q[3], R);
        for (i = 0; i < 3; i++) {
            int ray = k_fma(R[3 * i], f[0], k_fma(R[3 * i + 1], f[1], R[3 * i + 2]));
            int scaled = k_mul(ray, inverse);

            point[i] = k_add(scaled, p[i]);
            point[3 + 3 * i] = k_mul(R[3 * i], inverse);
            point[3 + 3 * i + 1] = k_mul(R[3 * i + 1], inverse);
            point[3 + 3 * i + 2] = k_fma_op(0, -1, scaled, inverse, V_ZERO, 1, 0, 0);
        }
        for (i = 0; i < 3; i++)
            wide_store_point_word(i, &point[4 * i]);
        k_pred_all = 0;
        if (engine == 2)
            k_mask_load(feature + 3);
        zero = k_zero();
        for (i = 0; i < 4; i++)
            zeros[i] = zero;
        for (i = 0; i < 3; i++)
            wide_store_sum_word(i, zeros);
        k_ctrl(IUE_AR_SET, AR_CLONE, 0, 0);
        k_ctrl(IUE_AR_SET, AR_DXK, 0, 0);
    }
    k_end();
}

/*
 * Observation j of a kernel, by clone k + j with k = AR_OBS mod 16, in every lane: the feature sums, and
 * in recovery with the residual r - Jc dx_k
 */
static void observation_sums(int recovery, int j)
{
    signed_t jc[2][6];
    int R[9], f[3], D[9], jw[2][3], jf[2][3], res[2], dx[6], point[3], word[3], sum[12];
    int i, m, n;
    int w0 = k_load_as(ACCESS_ALL, 0, IUE_SEL_HESS, AR_CLONE, CLONE_BASE + j, 4, REGION_CLONE);
    int w1 = k_load_as(ACCESS_ALL, 0, IUE_SEL_HESS, AR_CLONE, CLONE_BASE + 16 + j, 4, REGION_CLONE);
    int w2 = k_load_as(ACCESS_ALL, 0, IUE_SEL_HESS, AR_CLONE, CLONE_BASE + 32 + j, 4, REGION_CLONE);
    int words[3] = { w0, w1, w2 };
    int z, d[3], c[3], iz, hx, hy, a, b, cc;

    /* Camera-frame point and bearing */
    point[0] = wide_point_word(0);
    for (i = 0; i < 3; i++) {
        for (m = 0; m < 3; m++)
            R[3 * i + m] = words[i] + m;
        f[i] = point[0] + i;
        d[i] = k_fma_op(1, -1, words[i] + 3, V_ONE, f[i], 1, 0, 0);
    }
    for (m = 0; m < 3; m++)
        c[m] = m == 2 ? pred_depth(R[6 + m], d[2], pred_fma(R[3 + m], d[1], pred_mul(R[m], d[0], 0), 0))
                      : pred_fma(R[6 + m], d[2], pred_fma(R[3 + m], d[1], pred_mul(R[m], d[0], 0), 0), 0);
    iz = k_reciprocal(c[2], IUE_RCP, 1);
    hx = pred_mul(c[0], iz, 0);
    hy = pred_mul(c[1], iz, 0);
    z = k_load_as(ACCESS_EACH, 16, IUE_SEL_BEAR, AR_OBS, j, 2, REGION_BEAR);
    res[0] = k_fma_op(1, -1, hx, V_ONE, z, 1, 0, 0);
    res[1] = k_fma_op(1, -1, hy, V_ONE, z + 1, 1, 0, 0);

    /* Jacobians */
    a = pred_mul(hx, hy, 0);
    b = k_fma_op(1, -1, hx, hx, V_ONE, 0, 0, 0);
    cc = k_fma_op(1, -1, hy, hy, V_ONE, 0, 0, 0);
    for (m = 0; m < 3; m++) {
        jw[0][m] = pred_mul(pred_fma(hx, R[3 * m + 2], R[3 * m], 1), iz, 0);
        jw[1][m] = pred_mul(pred_fma(hy, R[3 * m + 2], R[3 * m + 1], 1), iz, 0);
    }
    point[1] = wide_point_word(1);
    point[2] = wide_point_word(2);
    for (i = 0; i < 9; i++)
        D[i] = point[(3 + i) / 4] + (3 + i) % 4;
    for (i = 0; i < 2; i++)
        for (m = 0; m < 3; m++)
            jf[i][m] = pred_fma(jw[i][2], D[6 + m], pred_fma(jw[i][1], D[3 + m], pred_mul(jw[i][0], D[m], 0), 0), 0);
    jc[0][0] = (signed_t){ a, 0 };
    jc[0][1] = (signed_t){ b, 1 };
    jc[0][2] = (signed_t){ hy, 0 };
    jc[1][0] = (signed_t){ cc, 0 };
    jc[1][1] = (signed_t){ a, 1 };
    jc[1][2] = (signed_t){ hx, 1 };
    for (i = 0; i < 2; i++)
        for (m = 0; m < 3; m++)
            jc[i][3 + m] = (signed_t){ jw[i][m], 1 };

    /* Residual after the clone step */
    if (recovery) {
        for (m = 0; m < 6; m++)
            dx[m] = k_load_as(ACCESS_ALL, 0, IUE_SEL_GRAD, AR_DXK, STEP_BASE + 6 * j + m, 1, REGION_STEP);
        for (i = 0; i < 2; i++)
            for (m = 0; m < 6; m++)
                res[i] = pred_fma(jc[i][m].v, dx[m], res[i], !jc[i][m].negative);
    }

    /* Feature sums: H_ff in entries 0 to 5, g_f in 6 to 8, the activity flag in 9 */
    for (i = 0; i < 3; i++) {
        word[i] = wide_sum_word(i);
        for (m = 0; m < 4; m++) {
            sum[4 * i + m] = word[i] + m;
            raw(word[i] + m);
        }
    }
    n = 0;
    for (m = 0; m < 3; m++)
        for (i = m; i < 3; i++) {
            sum[n] = pred_acc(sum[n], jf[0][i], jf[0][m], 0);
            sum[n] = pred_acc(sum[n], jf[1][i], jf[1][m], 0);
            n++;
        }
    for (i = 0; i < 3; i++) {
        sum[6 + i] = pred_acc(sum[6 + i], jf[0][i], res[0], 0);
        sum[6 + i] = pred_acc(sum[6 + i], jf[1][i], res[1], 0);
    }
    sum[9] = k_fma_op(1, sum[9], V_ONE, V_ONE, V_ZERO, 0, 0, 0);
    for (i = 0; i < 3; i++)
        wide_store_sum_word(i, &sum[4 * i]);
}

/*
 * Observations AR_OBS to AR_OBS + count - 1 in one kernel. Observation j tests its clone bit through
 * register pred_ars[j mod pred_count], set to AR_OBS + j, so that the observations overlap as far as
 * these registers allow. The sums go through memory from one observation to the next, because a lane
 * holds too few entries to keep them and two observations' values.
 */
static void wide_observations(int recovery, int count, const int *pred_ars, int pred_count)
{
    int j;

    k_begin_named(AR_OBS, "wide_observation");
    for (j = 0; j < count; j++) {
        if (count > 1) {
            k_pred_now = pred_ars[j % pred_count];
            k_ctrl(IUE_AR_COPY_ADD, k_pred_now, AR_OBS, j);
        }
        observation_sums(recovery, j);
    }
    k_pred_now = AR_OBS;
    if (recovery)
        k_ctrl(IUE_AR_ADD, AR_DXK, 0, 6 * count);
    k_ctrl(IUE_AR_ADD, AR_CLONE, 0, count);
    k_ctrl(IUE_AR_ADD, AR_OBS, 0, count);
    k_end();
}

static void wide_observation(int recovery)
{
    wide_observations(recovery, 1, NULL, 0);
}

/* dF = L_f^-T L_f^-1 (g_f - H_cf^T dx) in every lane, applied only to an observed track */
static void wide_feature_update(void)
{
    int s[3], l[3], g[3], y[3], x[3], h[6], word[3], i;

    k_begin(AR_ZERO);
    {
        int feature, active, selected, out[4];

        for (i = 0; i < 3; i++)
            word[i] = wide_sum_word(i);
        for (i = 0; i < 6; i++)
            h[i] = word[i / 4] + i % 4;
        for (i = 0; i < 3; i++)
            g[i] = word[(6 + i) / 4] + (6 + i) % 4;
        active = word[2] + 1;
        factor_of_sums(h, active, s, l);
        forward3(s, l, g, y);
        x[2] = k_mul(y[2], s[2]);
        x[1] = k_mul(k_fnma(l[2], x[2], y[1]), s[1]);
        x[0] = k_mul(k_fnma(l[1], x[2], k_fnma(l[0], x[1], y[0])), s[0]);

        /* 1.0 with all clone bits set, so that mask bit 0 is the track's activity */
        selected = k_fma_op(0, -1, active, V_IMM, V_ZERO, 0, 0, 0x3F80FFFFu);
        k_mask_load(selected);
        feature = wide_track_word(2);
        for (i = 0; i < 4; i++) {
            raw(feature + i);
            out[i] = feature + i;
        }
        for (i = 0; i < 3; i++)
            out[i] = k_fma_op(1, feature + i, x[i], V_ONE, feature + i, 0, 0, 0);
        k_store_as(ACCESS_EACH, 4, IUE_SEL_TRACK, AR_TROW, 2, 4, REGION_TRACK, out);
    }
    k_end();
}

/* L_f and v of every lane: (s0, s1, s2, l0), (l1, l2, 0, 0) and (v0, v1, v2, 0) */
static void wide_factor_words(void)
{
    int s[3], l[3], g[3], v[3], h[6], word[3], i;

    k_begin(AR_ZERO);
    {
        int active, zero, out[12];

        for (i = 0; i < 3; i++)
            word[i] = wide_sum_word(i);
        for (i = 0; i < 6; i++)
            h[i] = word[i / 4] + i % 4;
        for (i = 0; i < 3; i++)
            g[i] = word[(6 + i) / 4] + (6 + i) % 4;
        active = word[2] + 1;
        factor_of_sums(h, active, s, l);
        forward3(s, l, g, v);
        zero = k_zero();
        for (i = 0; i < 3; i++) {
            out[i] = s[i];
            out[8 + i] = v[i];
        }
        out[3] = l[0];
        out[4] = l[1];
        out[5] = l[2];
        out[6] = zero;
        out[7] = zero;
        out[11] = zero;
        for (i = 0; i < 3; i++)
            k_store_as(ACCESS_LANES, 0, IUE_SEL_HESS, AR_ZERO, WIDE_FACTOR_BASE + i * wide, 4, REGION_FACTOR,
                       &out[4 * i]);
    }
    k_end();
}

/*
 * Clones AR_CLONE to AR_CLONE + wide - 1 of track AR_MEMBER of the group, a clone a lane: the pose
 * blocks, and the clone's rows of U = H_cf L_f^-T into the row table. The tracks run in order, so every
 * pose block sums them in track order.
 */
static void wide_clone_rows(void)
{
    signed_t jc[2][6];
    int R[9], f[3], D[9], jw[2][3], jf[2][3], res[2], point[3], factor[2], s[3], l[3];
    int i, j, m, n;

    k_begin(AR_PRED);
    {
        int track, flag = -1, zero, z, d[3], c[3], iz, hx, hy, a, b, cc, words[3];
        int products[28][2];

        /*
         * Observation flag of each lane's clone: all clone bits when the track has it, else none. Engine 2
         * tests bit AR_CLONE + l of the track's own mask in lane l instead.
         */
        track = k_load_as(ACCESS_ALL, 0, IUE_SEL_TRACK, AR_TROW, 2, 4, REGION_TRACK);
        k_mask_load(track + 3);
        if (engine == 2) {
            k_pred_now = AR_CLONE | (int)IUE_PRED_SKEW;
        } else {
            for (i = wide - 1; i >= 0; i--) {
                k_ctrl(IUE_AR_COPY_ADD, AR_PRED, AR_CLONE, i);
                flag = k_fma_op(0, flag, V_ZERO, V_ONE, V_ZERO, 0, 0, 0);
                ops[op_count - 1].limit_to = i + 1;
                flag = k_fma_op(1, flag, V_IMM, V_ONE, V_ZERO, 0, 0, 0x3F80FFFFu);
                ops[op_count - 1].limit_to = i + 1;
            }
            k_mask_load(flag);
        }

        /* Camera-frame point and bearing */
        for (i = 0; i < 3; i++) {
            words[i] = k_load_as(ACCESS_LANES, 0, IUE_SEL_HESS, AR_CLONE, CLONE_BASE + 16 * i, 4, REGION_CLONE);
            point[i] = k_load_as(ACCESS_ALL, 0, IUE_SEL_HESS, AR_MEMBER, WIDE_POINT_BASE + i * wide, 4, REGION_POINT);
        }
        for (i = 0; i < 3; i++) {
            for (j = 0; j < 3; j++)
                R[3 * i + j] = words[i] + j;
            f[i] = point[0] + i;
            d[i] = k_fma_op(1, -1, words[i] + 3, V_ONE, f[i], 1, 0, 0);
        }
        for (j = 0; j < 3; j++)
            c[j] = j == 2 ? pred_depth(R[6 + j], d[2], pred_fma(R[3 + j], d[1], pred_mul(R[j], d[0], 0), 0))
                          : pred_fma(R[6 + j], d[2], pred_fma(R[3 + j], d[1], pred_mul(R[j], d[0], 0), 0), 0);
        iz = k_reciprocal(c[2], IUE_RCP, 1);
        hx = pred_mul(c[0], iz, 0);
        hy = pred_mul(c[1], iz, 0);
        z = k_load_as(ACCESS_EACH, 1, IUE_SEL_BEAR, AR_OBS, 0, 2, REGION_BEAR);
        res[0] = k_fma_op(1, -1, hx, V_ONE, z, 1, 0, 0);
        res[1] = k_fma_op(1, -1, hy, V_ONE, z + 1, 1, 0, 0);

        /* Jacobians */
        a = pred_mul(hx, hy, 0);
        b = k_fma_op(1, -1, hx, hx, V_ONE, 0, 0, 0);
        cc = k_fma_op(1, -1, hy, hy, V_ONE, 0, 0, 0);
        for (j = 0; j < 3; j++) {
            jw[0][j] = pred_mul(pred_fma(hx, R[3 * j + 2], R[3 * j], 1), iz, 0);
            jw[1][j] = pred_mul(pred_fma(hy, R[3 * j + 2], R[3 * j + 1], 1), iz, 0);
        }
        for (i = 0; i < 9; i++)
            D[i] = point[(3 + i) / 4] + (3 + i) % 4;
        for (i = 0; i < 2; i++)
            for (j = 0; j < 3; j++)
                jf[i][j] = pred_fma(jw[i][2], D[6 + j], pred_fma(jw[i][1], D[3 + j], pred_mul(jw[i][0], D[j], 0), 0), 0);
        jc[0][0] = (signed_t){ a, 0 };
        jc[0][1] = (signed_t){ b, 1 };
        jc[0][2] = (signed_t){ hy, 0 };
        jc[1][0] = (signed_t){ cc, 0 };
        jc[1][1] = (signed_t){ a, 1 };
        jc[1][2] = (signed_t){ hx, 1 };
        for (i = 0; i < 2; i++)
            for (j = 0; j < 3; j++)
                jc[i][3 + j] = (signed_t){ jw[i][j], 1 };

        /* Pose block in the order of the triangle columns, then the pose gradient */
        n = 0;
        for (j = 0; j < 6; j++)
            for (i = j; i < 6; i++) {
                products[n][0] = i;
                products[n][1] = j;
                n++;
            }
        for (j = 0; j < 6; j++) {
            products[n][0] = j;
            products[n][1] = -1;
            n++;
        }
        for (m = 0; m < 7; m++) {
            int block = k_load_as(ACCESS_LANES, 0, IUE_SEL_HESS, AR_CLONE, BLOCK_BASE + 16 * m, 4, REGION_BLOCK);
            int out[4];

            for (j = 0; j < 4; j++) {
                int index = 4 * m + j;

                out[j] = block + j;
                if (index >= 27) {
                    raw(block + j);
                    continue;
                }
                i = products[index][0];
                if (products[index][1] >= 0) {
                    int k = products[index][1];

                    out[j] = pred_acc(out[j], jc[0][i].v, jc[0][k].v, jc[0][i].negative ^ jc[0][k].negative);
                    out[j] = pred_acc(out[j], jc[1][i].v, jc[1][k].v, jc[1][i].negative ^ jc[1][k].negative);
                } else {
                    out[j] = pred_acc(out[j], jc[0][i].v, res[0], jc[0][i].negative);
                    out[j] = pred_acc(out[j], jc[1][i].v, res[1], jc[1][i].negative);
                }
            }
            k_store_as(ACCESS_LANES, 0, IUE_SEL_HESS, AR_CLONE, BLOCK_BASE + 16 * m, 4, REGION_BLOCK, out);
        }

        /* Rows of H_cf, zero when the clone does not observe the track, and then of U */
        for (i = 0; i < 2; i++)
            factor[i] = k_load_as(ACCESS_ALL, 0, IUE_SEL_HESS, AR_MEMBER, WIDE_FACTOR_BASE + i * wide, 4,
                                  REGION_FACTOR);
        for (i = 0; i < 3; i++)
            s[i] = factor[0] + i;
        l[0] = factor[0] + 3;
        l[1] = factor[1];
        l[2] = factor[1] + 1;
        zero = k_zero();
        for (i = 0; i < 6; i++) {
            int h[3], u[4], lane;
            kernel_op_t *o;

            for (j = 0; j < 3; j++) {
                h[j] = k_zero();
                h[j] = pred_acc(h[j], jc[0][i].v, jf[0][j], jc[0][i].negative);
                h[j] = pred_acc(h[j], jc[1][i].v, jf[1][j], jc[1][i].negative);
            }
            u[0] = k_mul(h[0], s[0]);
            u[1] = k_mul(k_fnma(l[0], u[0], h[1]), s[1]);
            u[2] = k_mul(k_fnma(l[2], u[1], k_fnma(l[1], u[0], h[2])), s[2]);
            u[3] = engine == 2 ? k_zero() : zero;

            /* Row 6 (k0 + lane) + i lies in word 25 (row mod 4) + row div 4, and k0 is a multiple of 4 */
            k_store_as(ACCESS_TABLE, 0, IUE_SEL_HESS, AR_UROWS, 0, 4, REGION_UROW, u);
            o = &ops[op_count - 1];
            for (lane = 0; lane < wide; lane++) {
                int row = 6 * lane + i;

                o->lane_offset[lane] = engine == 2 ? E2_U_BASE + row : UROW_BASE + UROW_CLASS * (row % 4) + row / 4;
            }
        }
        k_pred_now = AR_PRED;
        k_ctrl(IUE_AR_ADD, AR_CLONE, 0, wide);
        k_ctrl(IUE_AR_ADD, AR_UROWS, 0, engine == 2 ? 6 * wide : 6 * wide / 4);
        k_ctrl(IUE_AR_ADD, AR_OBS, 0, wide);
    }
    k_end();
}


/*
 * A stream of engine 2. The sequencer fetches no word while it runs, so the stream starts once every write
 * in flight has landed, and the words after it see its last results 8 cycles on
 */
static void e2_stream(unsigned kind, int group, int hess_ar, int u_ar, uint32_t imm)
{
    op_t *o;
    int r;

    drain();
    o = new_op(3);
    o->in.ctrl_op = IUE_STREAM;
    o->in.ctrl_ar = (unsigned)hess_ar;
    o->in.ctrl_src = (unsigned)u_ar;
    o->in.ctrl_value = IUE_STREAM_VALUE(kind, group);
    o->in.imm = imm;
    o->barrier = 1;
    add_read(o, RES_AR + hess_ar);
    add_read(o, RES_AR + u_ar);
    for (r = 0; r < IUE_RF_SIZE; r++)
        add_write(o, RES_RF + r);
    o->write_latency = IUE_SEEN_LOAD;
    fence();
}

/* Rows of U by component for the streamer: word k of 25 holds rows 4b to 4b + 3 of component k */
#define E2_UK_BASE (E2_U_BASE + 100)

static void e2_schur_track(void)
{
    int rows = lanes >= 8 ? 8 : 4;
    int loads = ceil_div(4 * IUE_U_ROW_WORDS, rows);
    int ahead = 32 / 4 - 1;
    int j, k;

    /*
     * Lane e loads row rows j + e, and a split store gathers component k of those rows, four rows a word.
     * Each load takes the next of eight register words, so that it issues well ahead of the stores.
     */
    ar_set(AR_LIMIT, rows);
    limit_set(AR_LIMIT);
    lane_mode_default = IUE_LANES_LIMIT;
    for (j = 0; j < loads + ahead; j++) {
        if (j < loads)
            load_lanes(AR_ZERO, E2_U_BASE + rows * j, 4 * (j % 8), REGION_UROW);

        /* The last word of each component has no word after it */
        if (j - ahead == loads - 1 && rows * loads > 4 * IUE_U_ROW_WORDS) {
            ar_set(AR_LIMIT, 4);
            limit_set(AR_LIMIT);
        }
        if (j >= ahead)
            for (k = 0; k < 3; k++)
                mem_op(IUE_STORE_SPLIT, IUE_SEL_HESS, AR_ZERO, E2_UK_BASE + IUE_U_ROW_WORDS * k + rows / 4 * (j - ahead),
                       4 * ((j - ahead) % 8) + k, REGION_COPY);
    }
    lane_mode_default = IUE_LANES_ALL;
    ar_set(AR_COPY, E2_UK_BASE);
    e2_stream(IUE_STREAM_SCHUR_GRAD, 0, AR_ZERO, AR_COPY, 0);
}

/* Observations of a kernel in engine 2, whose sums stay in registers from one to the next */
#define E2_OBSERVATIONS 8

/*
 * Phases 3 and 4, a group of 4 or 8 tracks at a time. The first pass runs a track a lane for the feature
 * sums and L_f. Then each track in order gets its rows of U, a clone a lane, and its Schur update.
 */
static void tracks(void)
{
    wide = lanes >= 8 ? 8 : 4;
    k_rf = engine == 2 ? IUE_RF_MAX : IUE_RF_SIZE;
    ar_set(AR_TRACK, 0);
    ar_set(AR_TROW, 0);
    ar_set(AR_OBS, 0);
    loop_begin(IUE_COUNT_VALUE, 0, 64 / wide);
    set_lane_registers();
    k_window = engine == 2 ? 10 : -1;
    wide_setup();
    k_window = -1;
    drain();
    if (engine == 2) {
        static const int pred_ars[] = { AR_PRED, AR_MEMBER, AR_UROWS };

        loop_begin(IUE_COUNT_VALUE, 0, 16 / E2_OBSERVATIONS);
        k_window = 25;
        wide_observations(0, E2_OBSERVATIONS, pred_ars, 3);
        k_window = -1;
        loop_finish();
    } else {
        loop_begin(IUE_COUNT_VALUE, 0, 8);
        wide_observation(0);
        wide_observation(0);
        loop_finish();
    }
    wide_factor_words();
    fence();

    /* Tracks of the group in order */
    ar_add(AR_OBS, -16);
    ar_set(AR_MEMBER, 0);
    loop_begin(IUE_COUNT_VALUE, 0, wide);
    set_lane_registers();
    ar_set(AR_CLONE, 0);
    ar_set(AR_UROWS, 0);
    drain();
    loop_begin(IUE_COUNT_VALUE, 0, 16 / wide);
    k_window = engine == 2 ? 35 : -1;
    wide_clone_rows();
    k_window = -1;
    loop_finish();

    /* Row 96 of U is v */
    mem_op(IUE_LOAD_ONE, IUE_SEL_HESS, AR_MEMBER, WIDE_FACTOR_BASE + 2 * wide, 0, REGION_FACTOR);
    mem_op(IUE_STORE_ONE, IUE_SEL_HESS, AR_ZERO, engine == 2 ? E2_U_BASE + 96 : UROW_BASE + 24, 0, REGION_UROW);
    fence();
    ctrl(IUE_NAN_CHECK, 0, 0, 3);

    if (engine == 2) {
        e2_schur_track();
    } else {
        schur_rank = 3;
        schur_unroll = 1;
        schur_unroll_copy = 1;
        schur_column_ar[2] = AR_CLONE;
        schur_column_ar[3] = AR_PRED;
        schur_track();
        schur_unroll = 0;
        schur_unroll_copy = 0;
    }
    fence();
    ctrl(IUE_NAN_CHECK, 0, 0, 4);
    ar_add(AR_TROW, 4);
    ar_add(AR_MEMBER, 1);
    loop_finish();
    ar_add(AR_TRACK, wide);
    loop_finish();
    wide = 0;
    k_rf = engine == 2 ? IUE_RF_MAX : IUE_RF_SIZE;
}

/* Phase 8: feature recovery through a second pass, then the clone update */
static void recovery(void)
{
    int i;

    /* Four or eight tracks at a time, so that every lane count runs the same groups */
    wide = lanes >= 8 ? 8 : 4;
    k_rf = engine == 2 ? IUE_RF_MAX : IUE_RF_SIZE;
    set_lane_registers();
    ar_set(AR_TRACK, 0);
    ar_set(AR_TROW, 0);
    ar_set(AR_OBS, 0);
    loop_begin(IUE_COUNT_VALUE, 0, 64 / wide);
    k_window = engine == 2 ? 10 : -1;
    wide_setup();
    k_window = -1;
    drain();
    if (engine == 2) {
        static const int pred_ars[] = { AR_PRED, AR_MEMBER };

        loop_begin(IUE_COUNT_VALUE, 0, 16 / E2_OBSERVATIONS);
        k_window = 5;
        wide_observations(1, E2_OBSERVATIONS, pred_ars, 2);
        k_window = -1;
        loop_finish();
    } else {
        loop_begin(IUE_COUNT_VALUE, 0, 8);
        wide_observation(1);
        wide_observation(1);
        loop_finish();
    }
    wide_feature_update();
    fence();
    ar_add(AR_TRACK, wide);
    ar_add(AR_TROW, 4 * wide);
    ar_add(AR_OBS, 16 * (wide - 1));
    loop_finish();
    wide = 0;

    /* q <- normalize(q (x) [1, dtheta/2]), p <- p + dp */
    ar_set(AR_A, 0);
    ar_set(AR_DXK, 0);
    loop_begin(IUE_COUNT_VALUE, 0, 16);
    k_begin(AR_ZERO);
    {
        int q01 = k_load(IUE_SEL_POSE, AR_A, 0, 2, REGION_POSE);
        int q23 = k_load(IUE_SEL_POSE, AR_A, 1, 2, REGION_POSE);
        int p01 = k_load(IUE_SEL_POSE, AR_A, 2, 2, REGION_POSE);
        int p2 = k_load(IUE_SEL_POSE, AR_A, 3, 2, REGION_POSE);
        int q[4] = { q01, q01 + 1, q23, q23 + 1 };
        int h[3], dp[3], n[4], norm, root;

        for (i = 0; i < 3; i++) {
            h[i] = k_scale(k_load1(IUE_SEL_GRAD, AR_DXK, STEP_BASE + i, REGION_STEP), 0.5f);
            dp[i] = k_load1(IUE_SEL_GRAD, AR_DXK, STEP_BASE + 3 + i, REGION_STEP);
        }
        n[0] = k_fnma(q[3], h[2], k_fnma(q[2], h[1], k_fnma(q[1], h[0], q[0])));
        n[1] = k_fnma(q[3], h[1], k_fma(q[2], h[2], k_fma(q[0], h[0], q[1])));
        n[2] = k_fma(q[3], h[0], k_fnma(q[1], h[2], k_fma(q[0], h[1], q[2])));
        n[3] = k_fnma(q[2], h[0], k_fma(q[1], h[1], k_fma(q[0], h[2], q[3])));
        norm = k_fma(n[3], n[3], k_fma(n[2], n[2], k_fma(n[1], n[1], k_mul(n[0], n[0]))));
        root = k_reciprocal(norm, IUE_RSQRT, 0);
        for (i = 0; i < 4; i++)
            n[i] = k_mul(n[i], root);
        raw(p2 + 1);
        k_store2(IUE_SEL_POSE, AR_A, 0, REGION_POSE, n[0], n[1]);
        k_store2(IUE_SEL_POSE, AR_A, 1, REGION_POSE, n[2], n[3]);
        k_store2(IUE_SEL_POSE, AR_A, 2, REGION_POSE, k_add(p01, dp[0]), k_add(p01 + 1, dp[1]));
        k_store2(IUE_SEL_POSE, AR_A, 3, REGION_POSE, k_fma_op(0, p2, dp[2], V_ONE, p2, 0, 0, 0), p2 + 1);
        k_ctrl(IUE_AR_ADD, AR_A, 0, 4);
        k_ctrl(IUE_AR_ADD, AR_DXK, 0, 6);
    }
    k_end();
    loop_finish();
    k_rf = engine == 2 ? IUE_RF_MAX : IUE_RF_SIZE;
    ctrl(IUE_NAN_CHECK, 0, 0, 8);
}

/* Engine 2 */

/* Copy one triangle of the column layout at source into the block layout at target, lane 0 */
static void e2_columns_to_blocks(int source, int target)
{
    int l, e;

    /* AR_A to AR_D: column starts of the group, AR_E: block word, AR_WD: 24 - q, AR_QN: blocks below the diagonal */
    ar_set(AR_A, 0);
    ar_set(AR_E, 0);
    ar_set(AR_WD, 24);
    ar_set(AR_QN, 23);
    loop_begin(IUE_COUNT_VALUE, 0, 24);
    ar_copy_add(AR_B, AR_A, 1);
    ctrl(IUE_AR_ADD_REG, AR_B, AR_WD, 0);
    ar_copy_add(AR_C, AR_B, 0);
    ctrl(IUE_AR_ADD_REG, AR_C, AR_WD, 0);
    ar_copy_add(AR_D, AR_C, 0);
    ctrl(IUE_AR_ADD_REG, AR_D, AR_WD, 0);

    /* Diagonal block: column 4q + l holds rows 4q + l on from value 0 of its first word */
    k_begin(AR_ZERO);
    {
        int word[4], out[4], zero = k_zero();

        for (l = 0; l < 4; l++)
            word[l] = k_load(IUE_SEL_HESS, AR_A + l, source, 4, REGION_PRIOR);
        for (l = 0; l < 4; l++) {
            for (e = 0; e < 4; e++)
                out[e] = e < l ? zero : word[l] + e - l;
            k_store4(IUE_SEL_HESS, AR_E, target + l, REGION_WORK, out[0], out[1], out[2], out[3]);
        }
        for (l = 0; l < 4; l++)
            k_ctrl(IUE_AR_ADD, AR_A + l, 0, 1);
        k_ctrl(IUE_AR_ADD, AR_E, 0, 4);
    }
    k_end();

    /* Blocks below it: rows before 4b + l come from the word before */
    loop_begin(IUE_COUNT_AR, AR_QN, 0);
    k_begin(AR_ZERO);
    {
        int before[4], word[4], out[4];

        for (l = 0; l < 4; l++) {
            word[l] = k_load(IUE_SEL_HESS, AR_A + l, source, 4, REGION_PRIOR);
            before[l] = l ? k_load(IUE_SEL_HESS, AR_A + l, source - 1, 4, REGION_PRIOR) : -1;
        }
        for (l = 0; l < 4; l++) {
            for (e = 0; e < 4; e++)
                out[e] = e < l ? before[l] + 4 - l + e : word[l] + e - l;
            k_store4(IUE_SEL_HESS, AR_E, target + l, REGION_WORK, out[0], out[1], out[2], out[3]);
        }
        for (l = 0; l < 4; l++)
            k_ctrl(IUE_AR_ADD, AR_A + l, 0, 1);
        k_ctrl(IUE_AR_ADD, AR_E, 0, 4);
    }
    k_end();
    loop_finish();

    /*
     * Row 96 of the prior is ignored on input, so it is neither moved nor read. Phase 2 writes every gradient
     * word of the working triangle, and no phase reads those of the prior.
     */
    ar_copy_add(AR_A, AR_D, 0);
    ar_add(AR_WD, -1);
    ar_add(AR_QN, -1);
    loop_finish();
    fence();
}

/* Copy the block layout at source into the column layout at target, with zero rows past row 96 */
static void e2_blocks_to_columns(int source, int target)
{
    int l, p;

    /* AR_A to AR_D: column starts of the group at target, AR_E: block word, AR_F: gradient word */
    ar_set(AR_A, 0);
    ar_set(AR_E, 0);
    ar_set(AR_F, 0);
    ar_set(AR_WD, 24);
    ar_set(AR_QN, 23);
    loop_begin(IUE_COUNT_VALUE, 0, 24);
    ar_copy_add(AR_B, AR_A, 1);
    ctrl(IUE_AR_ADD_REG, AR_B, AR_WD, 0);
    ar_copy_add(AR_C, AR_B, 0);
    ctrl(IUE_AR_ADD_REG, AR_C, AR_WD, 0);
    ar_copy_add(AR_D, AR_C, 0);
    ctrl(IUE_AR_ADD_REG, AR_D, AR_WD, 0);

    /* Word j of column 4q + l: values from l on of block q + j, the rest from block q + j + 1 */
    loop_begin(IUE_COUNT_AR, AR_QN, 0);
    k_begin(AR_ZERO);
    {
        int word[4], next[4], out[4];

        for (l = 0; l < 4; l++) {
            word[l] = k_load(IUE_SEL_HESS, AR_E, source + l, 4, REGION_WORK);
            next[l] = l ? k_load(IUE_SEL_HESS, AR_E, source + 4 + l, 4, REGION_WORK) : -1;
        }
        for (l = 0; l < 4; l++) {
            for (p = 0; p < 4; p++)
                out[p] = l + p < 4 ? word[l] + l + p : next[l] + l + p - 4;
            k_store4(IUE_SEL_HESS, AR_A + l, target, REGION_PRIOR, out[0], out[1], out[2], out[3]);
        }
        for (l = 0; l < 4; l++)
            k_ctrl(IUE_AR_ADD, AR_A + l, 0, 1);
        k_ctrl(IUE_AR_ADD, AR_E, 0, 4);
    }
    k_end();
    loop_finish();

    /* Last block of the group, then row 96 from the gradient word */
    k_begin(AR_ZERO);
    {
        int word[4], out[4], gradient, zero = k_zero();

        gradient = k_load(IUE_SEL_HESS, AR_F, source + E2_GRAD_BASE, 4, REGION_WORK);
        for (l = 0; l < 4; l++)
            word[l] = k_load(IUE_SEL_HESS, AR_E, source + l, 4, REGION_WORK);
        for (l = 0; l < 4; l++) {
            for (p = 0; p < 4; p++)
                out[p] = l + p < 4 ? word[l] + l + p : l + p == 4 ? gradient + l : zero;
            k_store4(IUE_SEL_HESS, AR_A + l, target, REGION_PRIOR, out[0], out[1], out[2], out[3]);
        }
        k_store4(IUE_SEL_HESS, AR_A, target + 1, REGION_PRIOR, gradient, zero, zero, zero);
        k_ctrl(IUE_AR_COPY_ADD, AR_A, AR_D, 1);
        k_ctrl(IUE_AR_ADD, AR_E, 0, 4);
        k_ctrl(IUE_AR_ADD, AR_F, 0, 1);
    }
    k_end();
    ar_add(AR_WD, -1);
    ar_add(AR_QN, -1);
    loop_finish();
    fence();
}

/* Copy count Hessian words from source to target, a word a lane */
static void e2_copy_words(int source, int target, int count, int source_region, int target_region)
{
    int groups = count / lanes;
    int rest = count % lanes;

    ar_set(AR_A, 0);
    loop_begin(IUE_COUNT_VALUE, 0, groups);
    load_lanes(AR_A, source, 0, source_region);
    store_lanes(AR_A, target, 0, target_region);
    ar_add(AR_A, lanes);
    loop_finish();
    if (rest) {
        ar_set(AR_LIMIT, rest);
        limit_set(AR_LIMIT);
        lane_mode_default = IUE_LANES_LIMIT;
        load_lanes(AR_A, source, 0, source_region);
        store_lanes(AR_A, target, 0, target_region);
        lane_mode_default = IUE_LANES_ALL;
    }
    fence();
}

/* Lane l of the first masks word allows clone bits 0 to l - 1, for the lanes past a column of a diagonal block */
static void e2_masks(void)
{
    int out[4], l;

    k_begin(AR_ZERO);
    for (l = 0; l < 4; l++)
        out[l] = k_fma_op(0, -1, V_IMM, V_ONE, V_ZERO, 0, 0, 0x3F800000u | ((1u << l) - 1));
    k_store4(IUE_SEL_HESS, AR_ZERO, E2_MASK_WORD, REGION_SCALAR, out[0], out[1], out[2], out[3]);

    /* The next word allows clone bit l alone, for a step value that only lane l may keep */
    for (l = 0; l < 4; l++)
        out[l] = k_fma_op(0, -1, V_IMM, V_ONE, V_ZERO, 0, 0, 0x3F800000u | (1u << l));
    k_store4(IUE_SEL_HESS, AR_ZERO, E2_MASK_WORD + 1, REGION_SCALAR, out[0], out[1], out[2], out[3]);
    k_end();
}

/* Registers of the prior: sums of the two loops, then the loaded block, its errors, the split row words and theirs */
enum {
    PRIOR_COLUMN_A = 0, PRIOR_ROW_A = 4, PRIOR_COLUMN_B = 8, PRIOR_ROW_B = 12, PRIOR_BLOCK = 16, PRIOR_COLUMN_E = 20,
    PRIOR_SPLIT = 24, PRIOR_ROW_E = 28
};

/* Address registers of the prior: the walks of a loop, then q, 23 - q, 4q, -4q and the first words of both groups */
enum {
    PRIOR_WORD = 1, PRIOR_COLUMN_INDEX = 2, PRIOR_ROW_WORD = 3, PRIOR_STRIDE = 5, PRIOR_ROW_INDEX = 6, PRIOR_Q = 7,
    PRIOR_P = 9, PRIOR_Q4 = 11, PRIOR_MINUS_Q4 = 12, PRIOR_START_Q = 13, PRIOR_START_P = 14
};

static int rf_operand(int entry)
{
    return (int)IUE_OPERAND_RF(entry);
}

/* Point the walks at a column from block word start_ar on, and at the row words from word row_ar + offset */
static void e2_prior_walks(int start_ar, int index_ar, int row_ar, int offset)
{
    ar_copy_add(PRIOR_WORD, start_ar, 0);
    ar_copy_add(PRIOR_COLUMN_INDEX, index_ar, 0);
    ar_copy_add(PRIOR_ROW_WORD, row_ar, offset);
    ar_set(PRIOR_STRIDE, 92);
    ar_set(PRIOR_ROW_INDEX, 0);
}

/*
 * Load the first blocks of a loop and clear its sums, at the start of a segment. The body is scheduled once
 * for all passes from what is in flight at its entry, so these issue in the order and at the distance from
 * the loop end at which a pass issues its own loads and sums.
 */
static void e2_prior_first(int column, int row)
{
    int l, e;

    mem_op(IUE_LOAD_ALL, IUE_SEL_HESS, PRIOR_COLUMN_INDEX, E2_E_BASE, PRIOR_COLUMN_E, REGION_E);
    load_lanes(PRIOR_WORD, IUE_PRIOR_BASE, PRIOR_BLOCK, REGION_PRIOR);
    mem_op(IUE_LOAD_ALL, IUE_SEL_HESS, PRIOR_ROW_INDEX, E2_E_BASE, PRIOR_ROW_E, REGION_E);
    for (l = 0; l < 4; l++)
        mem_op(IUE_LOAD_SPLIT, IUE_SEL_HESS, PRIOR_ROW_WORD, IUE_PRIOR_BASE + l, PRIOR_SPLIT + l, REGION_PRIOR);
    for (e = 0; e < 4; e++)
        set_imm(column + e, 0);
    for (e = 0; e < 4; e++)
        set_imm(row + e, 0);
}

/* One block of a column sum, copied into the working triangle */
static void e2_prior_column_step(int sum)
{
    int e;

    for (e = 0; e < 4; e++)
        fma_full(sum + e, rf_operand(PRIOR_BLOCK + e), rf_operand(PRIOR_COLUMN_E + e), rf_operand(sum + e), 0, 0, 0);
    store_lanes(PRIOR_WORD, 0, PRIOR_BLOCK, REGION_WORK);
}

/* One block of each sum, then the loads of the next: value l of word (q', q, l') is row 4q + l of column 4q' + l' */
static void e2_prior_pass(int column, int row)
{
    int l;

    e2_prior_column_step(column);
    for (l = 0; l < 4; l++)
        fma_full(row + l, rf_operand(PRIOR_SPLIT + l), rf_operand(PRIOR_ROW_E + l), rf_operand(row + l), 0, 0, 0);
    mem_op(IUE_LOAD_ALL, IUE_SEL_HESS, PRIOR_COLUMN_INDEX, E2_E_BASE + 1, PRIOR_COLUMN_E, REGION_E);
    load_lanes(PRIOR_WORD, IUE_PRIOR_BASE + 4, PRIOR_BLOCK, REGION_PRIOR);
    mem_op(IUE_LOAD_ALL, IUE_SEL_HESS, PRIOR_ROW_INDEX, E2_E_BASE + 1, PRIOR_ROW_E, REGION_E);
    ctrl(IUE_AR_ADD_REG, PRIOR_ROW_WORD, PRIOR_STRIDE, 0);
    for (l = 0; l < 4; l++)
        mem_op(IUE_LOAD_SPLIT, IUE_SEL_HESS, PRIOR_ROW_WORD, IUE_PRIOR_BASE + l, PRIOR_SPLIT + l, REGION_PRIOR);
    ar_add(PRIOR_WORD, 4);
    ar_add(PRIOR_COLUMN_INDEX, 1);
    ar_add(PRIOR_STRIDE, -4);
    ar_add(PRIOR_ROW_INDEX, 1);
}

/* Row terms of the diagonal block, in the lanes past the column; AR_CHECK holds 2 */
static void e2_prior_diagonal(int sum)
{
    int l;

    lane_mode_default = IUE_LANES_BOTH;
    for (l = 0; l < 3; l++) {
        pred_ar_default = l == 0 ? AR_ZERO : l == 1 ? AR_ONE : AR_CHECK;
        fma_full(sum + l, rf_operand(PRIOR_SPLIT + l), rf_operand(PRIOR_ROW_E + l), rf_operand(sum + l), 0, 0, 0);
    }
    pred_ar_default = 0;
    lane_mode_default = IUE_LANES_LIMIT;
}

/* -G of a group into its gradient word */
static void e2_prior_gradient(int column, int row, int group_ar)
{
    fma_full(column, rf_operand(column), ONE, rf_operand(column + 1), 0, 0, 0);
    fma_full(column + 2, rf_operand(column + 2), ONE, rf_operand(column + 3), 0, 0, 0);
    fma_full(row, rf_operand(row), ONE, rf_operand(row + 1), 0, 0, 0);
    fma_full(row + 2, rf_operand(row + 2), ONE, rf_operand(row + 3), 0, 0, 0);
    fma_full(column, rf_operand(column), ONE, rf_operand(column + 2), 0, 0, 0);
    fma_full(row, rf_operand(row), ONE, rf_operand(row + 2), 0, 0, 0);
    fma_full(column, rf_operand(column), ONE, rf_operand(row), 0, 0, 0);
    fma_full(column, rf_operand(column), ONE, ZERO, 1, 0, 0);
    mem_op(IUE_STORE_SPLIT, IUE_SEL_HESS, group_ar, E2_GRAD_BASE, column, REGION_WORK);
}

/*
 * Phase 2: working triangle from the prior, gradient row -Lambda e, lane l on column 4q + l. Groups q and
 * p = 23 - q go together: the first loop runs the column sum of q beside the row sum of p, 23 - q blocks
 * each, the second the column sum of p beside the row sum of q, q blocks each, so that every loop body
 * holds eight independent sums.
 */
static void e2_prior(void)
{
    /* Lane l may add row terms of the diagonal block from columns 4q + l' with l' < l only */
    mem_op(IUE_LOAD_SPLIT, IUE_SEL_HESS, AR_ZERO, E2_MASK_WORD, PRIOR_SPLIT, REGION_SCALAR);
    xfer(IUE_MASK_LOAD, 0, PRIOR_SPLIT, 0);
    ar_set(AR_CHECK, 2);
    ar_set(AR_LIMIT, 4);
    limit_set(AR_LIMIT);
    lane_mode_default = IUE_LANES_LIMIT;

    ar_set(PRIOR_Q, 0);
    ar_set(PRIOR_P, 23);
    ar_set(PRIOR_Q4, 0);
    ar_set(PRIOR_MINUS_Q4, 0);
    ar_set(PRIOR_START_Q, 0);
    ar_set(PRIOR_START_P, e2_group_start(23));
    e2_prior_walks(PRIOR_START_Q, PRIOR_Q, PRIOR_MINUS_Q4, 92);
    loop_begin(IUE_COUNT_VALUE, 0, 12);

    /* Column of q from its diagonal block, row of p from group 0 */
    e2_prior_first(PRIOR_COLUMN_A, PRIOR_ROW_A);
    loop_begin(IUE_COUNT_AR, PRIOR_P, 0);
    e2_prior_pass(PRIOR_COLUMN_A, PRIOR_ROW_A);
    loop_finish();

    /* Last block of q, diagonal block of p */
    e2_prior_column_step(PRIOR_COLUMN_A);
    e2_prior_diagonal(PRIOR_ROW_A);

    /*
     * Column of p, row of q. For q = 0 the loop runs no pass; the first loads and clears then stand where a
     * pass leaves its own, so the code after the loop finds the same registers either way, and they take
     * longer than an FMA, so the sums of q and p above have landed too.
     */
    e2_prior_walks(PRIOR_START_P, PRIOR_P, PRIOR_Q4, 0);
    fence();
    e2_prior_first(PRIOR_COLUMN_B, PRIOR_ROW_B);
    loop_begin(IUE_COUNT_AR, PRIOR_Q, 0);
    e2_prior_pass(PRIOR_COLUMN_B, PRIOR_ROW_B);
    loop_finish();

    /* Last block of p, diagonal block of q */
    e2_prior_column_step(PRIOR_COLUMN_B);
    e2_prior_diagonal(PRIOR_ROW_B);
    e2_prior_gradient(PRIOR_COLUMN_A, PRIOR_ROW_B, PRIOR_Q);
    e2_prior_gradient(PRIOR_COLUMN_B, PRIOR_ROW_A, PRIOR_P);

    /* Next pair: the first words move by 4 (24 - q) and -4 (q + 2) */
    ar_copy_add(PRIOR_STRIDE, PRIOR_MINUS_Q4, 96);
    ctrl(IUE_AR_ADD_REG, PRIOR_START_Q, PRIOR_STRIDE, 0);
    ar_copy_add(PRIOR_ROW_INDEX, PRIOR_MINUS_Q4, -8);
    ctrl(IUE_AR_ADD_REG, PRIOR_START_P, PRIOR_ROW_INDEX, 0);
    ar_add(PRIOR_Q, 1);
    ar_add(PRIOR_P, -1);
    ar_add(PRIOR_Q4, 4);
    ar_add(PRIOR_MINUS_Q4, -4);
    e2_prior_walks(PRIOR_START_Q, PRIOR_Q, PRIOR_MINUS_Q4, 92);
    loop_finish();
    lane_mode_default = IUE_LANES_ALL;
    fence();
    ctrl(IUE_NAN_CHECK, 0, 0, 2);
}

/* Index of entry (i, j), i >= j, of a clone's pose block in the order of the triangle columns */
static int e2_block_index(int i, int j)
{
    int n = 0, c;

    for (c = 0; c < j; c++)
        n += 6 - c;
    return n + i - j;
}

/* Phase 5 of engine 2: pose blocks and pose gradient of a clone pair, which fills three column groups */
static void e2_pose_blocks(void)
{
    static const int group_ar[3] = { AR_A, AR_C, AR_D };
    int dq, db, l, e, block_word[2][7];

    /* AR_A, AR_C and AR_D: first words of the pair's three groups, AR_WD: 4 (24 - q0), AR_B: block word of the pair */
    ar_set(AR_A, 0);
    ar_set(AR_WD, 96);
    ar_set(AR_B, 0);
    ar_set(AR_F, 0);
    loop_begin(IUE_COUNT_VALUE, 0, 8);
    ar_copy_add(AR_C, AR_A, 0);
    ctrl(IUE_AR_ADD_REG, AR_C, AR_WD, 0);
    ar_copy_add(AR_D, AR_C, 0);
    ctrl(IUE_AR_ADD_REG, AR_D, AR_WD, -4);
    k_begin(AR_ZERO);

    /* Each word of the pair's pose blocks is loaded once, where it is first read */
    for (l = 0; l < 2; l++)
        for (e = 0; e < 7; e++)
            block_word[l][e] = -1;
    for (dq = 0; dq < 3; dq++)
        for (db = dq; db < 3; db++)
            for (l = 0; l < 4; l++) {
                int column = 4 * dq + l, word = -1, out[4];

                for (e = 0; e < 4; e++) {
                    int row = 4 * db + e;

                    out[e] = -1;
                    if (row < column || row / 6 != column / 6)
                        continue;
                    if (word < 0)
                        word = k_load(IUE_SEL_HESS, group_ar[dq], 4 * (db - dq) + l, 4, REGION_WORK);
                    {
                        int index = e2_block_index(row % 6, column % 6);
                        int clone = row / 6;
                        if (block_word[clone][index / 4] < 0)
                            block_word[clone][index / 4] =
                                k_load(IUE_SEL_HESS, AR_B, BLOCK_BASE + clone + 16 * (index / 4), 4, REGION_BLOCK);
                        out[e] = k_fma_op(0, -1, block_word[clone][index / 4] + index % 4, V_ONE, word + e, 0, 0, 0);
                    }
                }
                if (word < 0)
                    continue;
                for (e = 0; e < 4; e++)
                    if (out[e] < 0)
                        out[e] = word + e;
                k_store4(IUE_SEL_HESS, group_ar[dq], 4 * (db - dq) + l, REGION_WORK, out[0], out[1], out[2], out[3]);
            }

    /* Pose gradient in the gradient words of the three groups */
    for (dq = 0; dq < 3; dq++) {
        int word = k_load(IUE_SEL_HESS, AR_F, E2_GRAD_BASE + dq, 4, REGION_WORK);
        int out[4];

        for (e = 0; e < 4; e++) {
            int state = 4 * dq + e;
            int index = 21 + state % 6;
            if (block_word[state / 6][index / 4] < 0)
                block_word[state / 6][index / 4] =
                    k_load(IUE_SEL_HESS, AR_B, BLOCK_BASE + state / 6 + 16 * (index / 4), 4, REGION_BLOCK);
            out[e] = k_fma_op(0, -1, block_word[state / 6][index / 4] + index % 4, V_ONE, word + e, 0, 0, 0);
        }
        k_store4(IUE_SEL_HESS, AR_F, E2_GRAD_BASE + dq, REGION_WORK, out[0], out[1], out[2], out[3]);
    }
    k_ctrl(IUE_AR_COPY_ADD, AR_A, AR_D, 0);
    k_ctrl(IUE_AR_ADD_REG, AR_A, AR_WD, -8);
    k_ctrl(IUE_AR_ADD, AR_B, 0, 2);
    k_ctrl(IUE_AR_ADD, AR_F, 0, 3);
    k_end();
    ar_add(AR_WD, -12);
    loop_finish();
    fence();
    ctrl(IUE_NAN_CHECK, 0, 0, 5);
}

/*
 * Diagonal block of panel p in lane 0: its factor, the panel's entries of the gradient row, the pivot
 * reciprocals, and the columns of M, the inverse of the block's factor, for the panel rows
 */
static void e2_panel_head(void)
{
    int w[4], s[4], L[4][4], M[4][4], out[4], g, y[4], zero, partial[4][4];
    int c, k, r;

    k_begin(AR_ZERO);
    for (c = 0; c < 4; c++)
        w[c] = k_load(IUE_SEL_HESS, E2_P, c, 4, REGION_WORK);
    g = k_load(IUE_SEL_HESS, E2_F, E2_GRAD_BASE, 4, REGION_WORK);

    /*
     * Each value is recorded as soon as its inputs are known, so that the allocator keeps the chain of
     * pivots free: the column's other rows are reduced before its pivot, and the pivot's root is read from
     * bc by the FMAs of the column. s_c is the same root copied into a register for the later terms.
     */
    for (c = 0; c < 4; c++) {
        int d = w[c] + c, a[4];

        for (k = 0; k < c; k++)
            d = k_fma_op(0, d, L[c][k], L[c][k], d, 1, 0, 0);
        for (r = c + 1; r < 4; r++) {
            a[r] = w[c] + r;
            for (k = 0; k < c; k++)
                a[r] = k_fma_op(0, a[r], L[r][k], L[c][k], a[r], 1, 0, 0);
        }

        /* Row c of M up to its last product, which waits for s_c */
        for (k = 0; k < c; k++) {
            partial[c][k] = k_mul(L[c][k], M[k][k]);
            for (r = k + 1; r < c; r++)
                partial[c][k] = k_fma(L[c][r], M[r][k], partial[c][k]);
        }

        k_ctrl(IUE_AR_COPY_ADD, AR_COUNT, AR_J, c);
        k_bc_lane(d);
        k_ctrl(IUE_PIVOT_CHECK, AR_COUNT, 0, 0);
        k_xfer(IUE_RSQRT);
        L[c][c] = k_fma_op(0, d, d, V_BC, V_ZERO, 0, 0, 0);
        for (r = c + 1; r < 4; r++)
            L[r][c] = k_fma_op(0, a[r], a[r], V_BC, V_ZERO, 0, 0, 0);
        s[c] = k_from_bc(0);

        /* M = L^-1: M_cc = s_c, M_ck = -s_c (sum over k <= j < c of L_cj M_jk) */
        M[c][c] = s[c];
        for (k = 0; k < c; k++)
            M[c][k] = k_fma_op(0, -1, partial[c][k], s[c], V_ZERO, 1, 0, 0);

        /* Gradient row: y_c = (g_c - sum over k < c of y_k L_ck) s_c */
        {
            int sum = g + c;

            for (k = 0; k < c; k++)
                sum = k_fma_op(0, sum, y[k], L[c][k], sum, 1, 0, 0);
            y[c] = k_fma_op(0, sum, sum, s[c], V_ZERO, 0, 0, 0);
        }
    }

    zero = k_zero();
    for (c = 0; c < 4; c++) {
        for (r = 0; r < 4; r++)
            out[r] = c <= r ? M[r][c] : zero;
        k_store4(IUE_SEL_HESS, AR_ZERO, E2_M_BASE + c, REGION_SCALAR, out[0], out[1], out[2], out[3]);
    }
    for (c = 0; c < 4; c++) {
        for (r = 0; r < 4; r++)
            out[r] = r < c ? zero : L[r][c];
        k_store4(IUE_SEL_HESS, E2_P, c, REGION_WORK, out[0], out[1], out[2], out[3]);
    }
    k_store4(IUE_SEL_HESS, E2_F, E2_GRAD_BASE, REGION_WORK, y[0], y[1], y[2], y[3]);
    k_store4(IUE_SEL_HESS, E2_F, E2_S_BASE, REGION_SCALAR, s[0], s[1], s[2], s[3]);
    k_end();
}

/* Phase 6 of engine 2: panels of four columns, a column a lane */
static void e2_factor(void)
{
    ar_set(AR_J, 0);
    ar_set(E2_P, 0);
    ar_set(E2_WP, 96);
    ar_set(E2_F, 0);
    ar_set(E2_GROUPS, 23);
    loop_begin(IUE_COUNT_VALUE, 0, 23);
    e2_panel_head();
    drain();

    /* Panel rows L_r = H_r M^T through the streamer: lane c takes column c of M and sums H_rk M_ck over k */
    e2_stream(IUE_STREAM_FACTOR | IUE_STREAM_PANEL, 0, AR_ZERO, E2_F, E2_M_BASE);

    /* Trailing groups q > p and their gradient entries, through the streamer */
    e2_stream(IUE_STREAM_FACTOR_GRAD, 0, AR_ZERO, E2_F, 0);

    /* Next panel */
    ar_add(AR_J, 4);
    ctrl(IUE_AR_ADD_REG, E2_P, E2_WP, 0);
    ar_add(E2_WP, -4);
    ar_add(E2_F, 1);
    ar_add(E2_GROUPS, -1);
    loop_finish();

    /* The last panel has no rows below its diagonal block */
    e2_panel_head();
    drain();
    k_rf = engine == 2 ? IUE_RF_MAX : IUE_RF_SIZE;
    ctrl(IUE_NAN_CHECK, 0, 0, 6);
}

/*
 * Phase 7 of engine 2: x_j = -(sum over i > j of L_ij x_i - y_j) s_j, a group at a time from the last, lane l
 * on column 4q + l with four partial sums over the blocks below, then the diagonal block from its last column
 */
static void e2_back_solve(void)
{
    int e, l;

    /* E2_GROUP: first word of group q, E2_WQ: -4 (25 - q) for the step back, E2_H: block word, E2_L: step word */
    ar_set(E2_GROUP, e2_group_start(23));
    ar_set(E2_WQ, -8);
    ar_set(E2_GRADIENT, 23);
    ar_set(E2_BLOCKS, 0);
    ar_set(AR_J, STEP_BASE + 92);
    mem_op(IUE_LOAD_SPLIT, IUE_SEL_HESS, AR_ZERO, E2_MASK_WORD + 1, 12, REGION_SCALAR);
    xfer(IUE_MASK_LOAD, 0, 12, 0);
    ar_set(AR_LIMIT, 4);
    limit_set(AR_LIMIT);
    lane_mode_default = IUE_LANES_LIMIT;
    loop_begin(IUE_COUNT_VALUE, 0, 24);
    for (e = 0; e < 4; e++)
        set_imm(e, 0);
    ar_copy_add(E2_H, E2_GROUP, 4);
    ar_copy_add(E2_L, E2_GRADIENT, 1);
    load_lanes(E2_H, 0, 8, REGION_WORK);
    mem_op(IUE_LOAD_ALL, IUE_SEL_HESS, E2_L, E2_X_BASE, 12, REGION_STEP);
    loop_begin(IUE_COUNT_AR, E2_BLOCKS, 0);
    for (e = 0; e < 4; e++)
        fma_full(e, 8 + e, 12 + e, e, 0, 0, 0);
    load_lanes(E2_H, 4, 8, REGION_WORK);
    mem_op(IUE_LOAD_ALL, IUE_SEL_HESS, E2_L, E2_X_BASE + 1, 12, REGION_STEP);
    ar_add(E2_H, 4);
    ar_add(E2_L, 1);
    loop_finish();

    /* Sum, gradient term, then the diagonal block: column 4q + l is final once the later ones are known */
    fma_full(0, 0, ONE, 1, 0, 0, 0);
    fma_full(2, 2, ONE, 3, 0, 0, 0);
    fma_full(0, 0, ONE, 2, 0, 0, 0);
    mem_op(IUE_LOAD_SPLIT, IUE_SEL_HESS, E2_GRADIENT, E2_GRAD_BASE, 4, REGION_WORK);
    fnma(0, 4, ONE, 0);
    mem_op(IUE_LOAD_SPLIT, IUE_SEL_HESS, E2_GRADIENT, E2_S_BASE, 5, REGION_SCALAR);
    load_lanes(E2_GROUP, 0, 8, REGION_WORK);
    for (l = 3; l >= 0; l--) {
        fma_full(6, 0, 5, ZERO, 1, 0, 0);
        ar_set(AR_CHECK, l);
        pred_ar_default = AR_CHECK;
        lane_mode_default = IUE_LANES_BOTH;
        fma_full(7, 0, 5, ZERO, 1, 0, 0);
        lane_mode_default = IUE_LANES_LIMIT;
        pred_ar_default = 0;
        xfer(IUE_BC_LANE, AR_CHECK, 6, 0);
        mem_lane_default = AR_CHECK;
        mem_op(IUE_STORE_ONE, IUE_SEL_GRAD, AR_J, l, 6, REGION_STEP);
        mem_lane_default = 0;
        if (l > 0)
            fma_full(0, 8 + l, BC, 0, 0, 0, 0);
    }

    /* The group's step values, four a Hessian word, for the groups before */
    mem_op(IUE_STORE_SPLIT, IUE_SEL_HESS, E2_GRADIENT, E2_X_BASE, 7, REGION_STEP);
    ctrl(IUE_AR_ADD_REG, E2_GROUP, E2_WQ, 0);
    ar_add(E2_WQ, -4);
    ar_add(E2_GRADIENT, -1);
    ar_add(E2_BLOCKS, 1);
    ar_add(AR_J, -4);
    loop_finish();
    lane_mode_default = IUE_LANES_ALL;
    fence();
    ctrl(IUE_NAN_CHECK, 0, 0, 7);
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

    ar_set(AR_ONE, 1);
    k_rf = engine == 2 ? IUE_RF_MAX : IUE_RF_SIZE;
    clear_scratch();
    if (engine == 2) {
        /* The prior arrives in the column layout of the interface */
        e2_masks();
        e2_columns_to_blocks(IUE_PRIOR_BASE, 0);

        /* The layout change moves values through FMAs, so a NaN of the prior is reported with phase 2 */
        ctrl(IUE_NAN_CHECK, 0, 0, 2);
        e2_copy_words(0, IUE_PRIOR_BASE, IUE_TRIANGLE_WORDS, REGION_WORK, REGION_PRIOR);
        e2_activity_words();
    }
    loop_begin(IUE_COUNT_ITERATIONS, 0, 0);
    ctrl(IUE_ITER_BEGIN, 0, 0, 0);
    if (engine == 2) {
        e2_clone_table();
        e2_prior();
        if (e2_stop > 2)
            tracks();
        if (e2_stop > 4)
            e2_pose_blocks();
        if (e2_stop > 5)
            e2_factor();
        if (e2_stop > 6)
            e2_back_solve();
    } else {
        clone_table();
        prior();
        if (e2_stop > 2)
            tracks();
        if (e2_stop > 4)
            pose_blocks();
        if (e2_stop > 5)
            factor();
        if (e2_stop > 6)
            back_solve();
    }
    if (e2_stop > 7)
        recovery();
    ctrl(IUE_ITER_END, 0, 0, 0);
    loop_finish();
    if (engine == 2) {
        /* The output stream sends the factor in the column layout */
        e2_blocks_to_columns(0, IUE_PRIOR_BASE);
        e2_copy_words(IUE_PRIOR_BASE, 0, IUE_TRIANGLE_WORDS, REGION_PRIOR, REGION_WORK);
    }
    ctrl(IUE_END, 0, 0, 0);

    body_length = 0;
    sequence_schedule(top.head, &none, &end, 1);
}

int iue_generate(int lane_count, iue_program_t *program)
{
    const char *choice = getenv("IUE_ENGINE");
    const char *stop = getenv("IUE_E2_STOP");
    const char *dump_path = getenv("IUE_KERNEL_DUMP");

    engine = choice && !strcmp(choice, "1") ? 1 : 2;
    iue_select_rf(engine == 2 ? IUE_RF_MAX : IUE_RF_SIZE);
    e2_stop = stop ? atoi(stop) : 9;
    memset(program, 0, sizeof(*program));
    lanes = lane_count;
    out = program;
    if (dump_path) {
        char path[4096];

        snprintf(path, sizeof path, "%s.%d", dump_path, lane_count);
        kernel_dump = fopen(path, "w");
        if (!kernel_dump) {
            perror(path);
            return 1;
        }
    }
    build_program();
    if (kernel_dump) {
        fclose(kernel_dump);
        kernel_dump = NULL;
    }
    return 0;
}
