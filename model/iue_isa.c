/* Engine instruction set simulator */
#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include "iue_fp.h"
#include "iue_isa.h"


typedef struct {
    int index;
    int bits;
} field_t;

enum {
    F_FMA_EN, F_FMA_DST, F_FMA_A, F_FMA_B, F_FMA_C, F_NEG_PRODUCT, F_NEG_ADDEND, F_LANE_MODE,
    F_MEM_OP, F_MEM_SEL, F_MEM_AR, F_MEM_OFFSET, F_MEM_RF, F_MEM_LANE_AR, F_MEM_ENTRY,
    F_XFER_OP, F_XFER_LANE_AR, F_XFER_RF,
    F_CTRL_OP, F_CTRL_AR, F_CTRL_SRC, F_CTRL_VALUE, F_LOOP_COUNT_MODE, F_LOOP_END, F_PRED_AR, F_IMM,
    F_COUNT
};

static const int field_bits[F_COUNT] = {
    1, 4, 5, 5, 5, 1, 1, 2,
    3, 3, 4, 13, 4, 4, 2,
    3, 4, 4,
    4, 4, 4, 13, 2, 1, 4, 32
};

static unsigned *field_ref(iue_instr_t *in, int f)
{
    static unsigned imm_copy;

    switch (f) {
    case F_FMA_EN: return &in->fma_en;
    case F_FMA_DST: return &in->fma_dst;
    case F_FMA_A: return &in->fma_a;
    case F_FMA_B: return &in->fma_b;
    case F_FMA_C: return &in->fma_c;
    case F_NEG_PRODUCT: return &in->fma_neg_product;
    case F_NEG_ADDEND: return &in->fma_neg_addend;
    case F_LANE_MODE: return &in->lane_mode;
    case F_MEM_OP: return &in->mem_op;
    case F_MEM_SEL: return &in->mem_sel;
    case F_MEM_AR: return &in->mem_ar;
    case F_MEM_OFFSET: return &in->mem_offset;
    case F_MEM_RF: return &in->mem_rf;
    case F_MEM_LANE_AR: return &in->mem_lane_ar;
    case F_MEM_ENTRY: return &in->mem_entry;
    case F_XFER_OP: return &in->xfer_op;
    case F_XFER_LANE_AR: return &in->xfer_lane_ar;
    case F_XFER_RF: return &in->xfer_rf;
    case F_CTRL_OP: return &in->ctrl_op;
    case F_CTRL_AR: return &in->ctrl_ar;
    case F_CTRL_SRC: return &in->ctrl_src;
    case F_CTRL_VALUE: return &in->ctrl_value;
    case F_LOOP_COUNT_MODE: return &in->loop_count_mode;
    case F_LOOP_END: return &in->loop_end;
    case F_PRED_AR: return &in->pred_ar;
    default: return &imm_copy;
    }
}

static void put_bits(iue_word_t *w, int position, int bits, uint64_t value)
{
    int i;

    for (i = 0; i < bits; i++) {
        uint64_t bit = (value >> i) & 1;
        int p = position + i;

        if (p < 64)
            w->low |= bit << p;
        else if (p < 128)
            w->high |= bit << (p - 64);
        else
            w->top |= bit << (p - 128);
    }
}

static uint64_t get_bits(iue_word_t w, int position, int bits)
{
    uint64_t value = 0;
    int i;

    for (i = 0; i < bits; i++) {
        int p = position + i;
        uint64_t bit = p < 64 ? (w.low >> p) & 1 : p < 128 ? (w.high >> (p - 64)) & 1 : (w.top >> (p - 128)) & 1;

        value |= bit << i;
    }
    return value;
}

iue_word_t iue_encode(const iue_instr_t *instr)
{
    iue_instr_t copy = *instr;
    iue_word_t w = { 0, 0, 0 };
    int position = 0;
    int f;

    for (f = 0; f < F_COUNT; f++) {
        uint64_t value = f == F_IMM ? copy.imm : *field_ref(&copy, f);

        if (f != F_IMM && (value >> field_bits[f]) != 0) {
            fprintf(stderr, "iue_encode: field %d value %llu does not fit %d bits\n", f,
                    (unsigned long long)value, field_bits[f]);
            abort();
        }
        put_bits(&w, position, field_bits[f], value);
        position += field_bits[f];
    }
    return w;
}

void iue_decode(iue_word_t word, iue_instr_t *instr)
{
    int position = 0;
    int f;

    memset(instr, 0, sizeof(*instr));
    for (f = 0; f < F_COUNT; f++) {
        uint64_t value = get_bits(word, position, field_bits[f]);

        if (f == F_IMM)
            instr->imm = (uint32_t)value;
        else
            *field_ref(instr, f) = (unsigned)value;
        position += field_bits[f];
    }
}

int iue_column_words(int column)
{
    return (97 - column + 3) / 4;
}

int iue_column_start(int column)
{
    int start = 0;
    int i;

    for (i = 0; i < column; i++)
        start += iue_column_words(i);
    return start;
}

void iue_program_free(iue_program_t *program)
{
    free(program->code);
    program->code = NULL;
    program->length = program->capacity = 0;
}

/* Simulator state */

#define RING 32
#define BC_HISTORY 64
#define BC_WRITES 64

typedef struct {
    int lane;
    int entry;
    uint32_t value;
    int is_fma;
} landing_t;

typedef struct {
    long issue;
    long land;
    uint32_t value;
} bc_write_t;

typedef struct {
    const iue_program_t *program;
    iue_mem_t *mem;
    int lanes;
    int iterations;
    long cycle;
    int pc;

    uint32_t rf[IUE_LANES_MAX][IUE_RF_SIZE];
    uint32_t pending_land[IUE_LANES_MAX][IUE_RF_SIZE];  /* bit (land mod RING) per pending write */
    landing_t ring[RING][IUE_LANES_MAX * IUE_RF_SIZE * 2];
    int ring_count[RING];
    int fma_in_flight[RING];
    int fma_pending;

    bc_write_t bc_writes[BC_WRITES];
    int bc_write_count;
    uint32_t bc_center_value[BC_HISTORY];
    long bc_center_land[BC_HISTORY];
    int bc_center_valid[BC_HISTORY];
    uint32_t bc_value;
    long bc_land;
    int bc_valid;

    uint32_t ar[IUE_AR_COUNT];
    int limit;
    uint16_t mask[IUE_LANES_MAX];
    uint16_t mask_next[IUE_LANES_MAX];
    int mask_load_pending;
    int sticky[IUE_LANES_MAX];

    int loop_depth;
    int loop_start[IUE_LOOP_DEPTH];
    int loop_end_pc[IUE_LOOP_DEPTH];
    uint32_t loop_remaining[IUE_LOOP_DEPTH];
    int *loop_match;

    long iter_begin;
    int in_iteration;
    iue_result_t *result;
} sim_t;

static void reject(sim_t *s, const char *format, ...)
{
    va_list args;

    fprintf(stderr, "iue model: program rejected at cycle %ld, pc %d: ", s->cycle, s->pc);
    va_start(args, format);
    vfprintf(stderr, format, args);
    va_end(args);
    fprintf(stderr, "\n");
    abort();
}

static int lane_enabled(sim_t *s, const iue_instr_t *in, int lane)
{
    int predicate = (s->mask[lane] >> (s->ar[in->pred_ar] & 15)) & 1;
    int below = lane < s->limit;

    switch (in->lane_mode) {
    case IUE_LANES_PRED: return predicate;
    case IUE_LANES_LIMIT: return below;
    case IUE_LANES_BOTH: return predicate && below;
    default: return 1;
    }
}

/* A reader sees the latest write landed by its read cycle, which is the issue cycle or, for a store, two later */
static uint32_t read_rf(sim_t *s, int lane, int entry, int delay)
{
    int d, i;

    for (d = delay; d > 0; d--) {
        int slot = (int)((s->cycle + d) % RING);

        if (!(s->pending_land[lane][entry] & (1u << slot)))
            continue;
        for (i = 0; i < s->ring_count[slot]; i++) {
            landing_t *l = &s->ring[slot][i];

            if (l->lane == lane && l->entry == entry)
                return l->value;
        }
    }
    return s->rf[lane][entry];
}

static void write_rf(sim_t *s, int lane, int entry, uint32_t value, int delay, int is_fma)
{
    long land = s->cycle + delay;
    int slot = (int)(land % RING);
    uint32_t bit = 1u << slot;
    landing_t *l;

    if (s->pending_land[lane][entry] & bit)
        reject(s, "two writes land on rf[%d][%d] in cycle %ld", lane, entry, land);
    s->pending_land[lane][entry] |= bit;
    l = &s->ring[slot][s->ring_count[slot]++];
    l->lane = lane;
    l->entry = entry;
    l->value = value;
    l->is_fma = is_fma;
    if (is_fma) {
        s->fma_in_flight[slot]++;
        s->fma_pending++;
    }
}

static void land_rf(sim_t *s)
{
    int slot = (int)(s->cycle % RING);
    int i;

    for (i = 0; i < s->ring_count[slot]; i++) {
        landing_t *l = &s->ring[slot][i];
        uint32_t v = l->value;

        s->rf[l->lane][l->entry] = v;
        s->pending_land[l->lane][l->entry] &= ~(1u << slot);
        if (l->is_fma && (v & 0x7F800000u) == 0x7F800000u)
            s->sticky[l->lane] = 1;
    }
    s->fma_pending -= s->fma_in_flight[slot];
    s->fma_in_flight[slot] = 0;
    s->ring_count[slot] = 0;
}

/* bc is a register at the centre feeding a two-stage tree, so the lanes see the centre value of two cycles ago */
static void land_bc(sim_t *s)
{
    int i, j = 0, landed = 0;
    int h = (int)(s->cycle % BC_HISTORY);

    for (i = 0; i < s->bc_write_count; i++) {
        bc_write_t *w = &s->bc_writes[i];

        if (w->land == s->cycle) {
            if (landed)
                reject(s, "two writes land on bc in one cycle");
            landed = 1;
            s->bc_value = w->value;
            s->bc_land = w->land;
            s->bc_valid = 1;
        }
    }
    for (i = 0; i < s->bc_write_count; i++)
        if (s->bc_writes[i].land > s->cycle - BC_HISTORY / 2)
            s->bc_writes[j++] = s->bc_writes[i];
    s->bc_write_count = j;
    s->bc_center_value[h] = s->bc_value;
    s->bc_center_land[h] = s->bc_land;
    s->bc_center_valid[h] = s->bc_valid;
}

static uint32_t read_bc(sim_t *s, int lane_side, const char *what)
{
    long view = lane_side ? s->cycle - IUE_BC_TREE : s->cycle;
    int h;

    if (view < 0)
        reject(s, "%s reads bc before any write", what);
    h = (int)(view % BC_HISTORY);
    if (!s->bc_center_valid[h])
        reject(s, "%s reads bc before any write", what);

    return s->bc_center_value[h];
}

static void write_bc(sim_t *s, uint32_t value, int delay)
{
    bc_write_t *w;

    if (s->bc_write_count >= BC_WRITES)
        reject(s, "too many bc writes in flight");
    w = &s->bc_writes[s->bc_write_count++];
    w->issue = s->cycle;
    w->land = s->cycle + delay;
    w->value = value;
}

static int word_size(int sel)
{
    switch (sel) {
    case IUE_SEL_HESS:
    case IUE_SEL_TRACK: return 4;
    case IUE_SEL_BEAR:
    case IUE_SEL_POSE: return 2;
    default: return 1;
    }
}

static uint32_t *word_pointer(sim_t *s, int sel, uint32_t address)
{
    switch (sel) {
    case IUE_SEL_HESS:
        if (address >= 3072)
            reject(s, "Hessian word %u outside the memory", address);
        return s->mem->hess[address];
    case IUE_SEL_TRACK:
        if (address >= 256)
            reject(s, "track row %u outside the memory", address);
        return s->mem->track[address];
    case IUE_SEL_BEAR:
        if (address >= 1024)
            reject(s, "bearing %u outside the memory", address);
        return s->mem->bear[address];
    case IUE_SEL_POSE:
        if (address >= 128)
            reject(s, "pose row %u outside the memory", address);
        return s->mem->pose[address];
    case IUE_SEL_GRAD:
        if (address >= 256)
            reject(s, "gradient row %u outside the memory", address);
        return &s->mem->grad[address];
    default:
        reject(s, "memory code %d does not exist", sel);
    }
    return NULL;
}

static uint32_t operand(sim_t *s, const iue_instr_t *in, unsigned code, int lane)
{
    if (code < 16)
        return read_rf(s, lane, (int)code, 0);
    switch (code) {
    case IUE_OPERAND_BC: return read_bc(s, 1, "FMA");
    case IUE_OPERAND_IMM: return in->imm;
    case IUE_OPERAND_ZERO: return 0;
    case IUE_OPERAND_ONE: return 0x3F800000u;
    default: reject(s, "FMA operand code %u does not exist", code);
    }
    return 0;
}

static void do_memory(sim_t *s, const iue_instr_t *in)
{
    uint32_t address = (s->ar[in->mem_ar] + in->mem_offset) & 0x1FFF;
    int size = word_size((int)in->mem_sel);
    int lane, r;
    int banks[12] = { 0 };

    if (in->mem_op == IUE_MEM_NONE)
        return;
    if (in->mem_op == IUE_LOAD_LANES || in->mem_op == IUE_STORE_LANES) {
        if (in->mem_sel != IUE_SEL_HESS)
            reject(s, "lane access to memory %u", in->mem_sel);
        if (in->mem_rf % 4)
            reject(s, "lane access to unaligned rf entry %u", in->mem_rf);
        for (lane = 0; lane < s->lanes; lane++) {
            uint32_t word = address + (uint32_t)lane;
            uint32_t *p;

            if (!lane_enabled(s, in, lane))
                continue;
            p = word_pointer(s, IUE_SEL_HESS, word);
            if (banks[word % 12]++)
                reject(s, "two lanes of one access in Hessian bank %u", word % 12);
            for (r = 0; r < 4; r++) {
                if (in->mem_op == IUE_LOAD_LANES)
                    write_rf(s, lane, (int)in->mem_rf + r, p[r], IUE_SEEN_LOAD, 0);
                else
                    p[r] = read_rf(s, lane, (int)in->mem_rf + r, IUE_STORE_READ);
            }
        }
        return;
    }
    if (in->mem_op > IUE_LOAD_BC)
        reject(s, "memory operation %u does not exist", in->mem_op);
    {
        uint32_t *p = word_pointer(s, (int)in->mem_sel, address);
        uint32_t target = s->ar[in->mem_lane_ar];

        if (in->mem_op != IUE_LOAD_BC && in->mem_rf % size)
            reject(s, "rf entry %u not aligned to a word of %d", in->mem_rf, size);
        if (in->mem_op != IUE_LOAD_BC && in->mem_rf + size > IUE_RF_SIZE)
            reject(s, "word overruns the register file");
        switch (in->mem_op) {
        case IUE_LOAD_ONE:
            if (target >= (uint32_t)s->lanes)
                reject(s, "LOAD_ONE to lane %u", target);
            for (r = 0; r < size; r++)
                write_rf(s, (int)target, (int)in->mem_rf + r, p[r], IUE_SEEN_LOAD, 0);
            break;
        case IUE_STORE_ONE:
            if (target >= (uint32_t)s->lanes)
                reject(s, "STORE_ONE from lane %u", target);
            for (r = 0; r < size; r++)
                p[r] = read_rf(s, (int)target, (int)in->mem_rf + r, IUE_STORE_READ);
            break;
        case IUE_LOAD_ALL:
            for (lane = 0; lane < s->lanes; lane++)
                for (r = 0; r < size; r++)
                    write_rf(s, lane, (int)in->mem_rf + r, p[r], IUE_SEEN_LOAD, 0);
            break;
        case IUE_LOAD_BC:
            if ((int)in->mem_entry >= size)
                reject(s, "LOAD_BC entry %u outside a word of %d", in->mem_entry, size);
            write_bc(s, p[in->mem_entry], IUE_CENTER_LOAD_BC);
            break;
        }
    }
}

static void do_transfer(sim_t *s, const iue_instr_t *in)
{
    int lane;

    switch (in->xfer_op) {
    case IUE_XFER_NONE:
        break;
    case IUE_BC_LANE: {
        uint32_t source = s->ar[in->xfer_lane_ar];

        if (source >= (uint32_t)s->lanes)
            reject(s, "BC_LANE from lane %u", source);
        write_bc(s, read_rf(s, (int)source, (int)in->xfer_rf, 0), IUE_CENTER_BC_LANE);
        break;
    }
    case IUE_BC_IMM:
        write_bc(s, in->imm, IUE_CENTER_BC_IMM);
        break;
    case IUE_RCP:
        write_bc(s, iue_rcp(read_bc(s, 0, "RCP")), IUE_CENTER_RCP);
        break;
    case IUE_RSQRT:
        write_bc(s, iue_rsqrt(read_bc(s, 0, "RSQRT")), IUE_CENTER_RCP);
        break;
    case IUE_MASK_LOAD:
        for (lane = 0; lane < s->lanes; lane++)
            s->mask_next[lane] = (uint16_t)(read_rf(s, lane, (int)in->xfer_rf, 0) & 0xFFFF);
        s->mask_load_pending = 1;
        break;
    default:
        reject(s, "transfer operation %u does not exist", in->xfer_op);
    }
}

static int positive(uint32_t x)
{
    int nan = (x & 0x7F800000u) == 0x7F800000u && (x & 0x007FFFFFu);

    return !nan && !(x >> 31) && (x & 0x7FFFFFFFu) != 0;
}

/* Returns 1 when the run ends in this instruction */
static int do_control(sim_t *s, const iue_instr_t *in, uint32_t *ar_next, int *limit_next, int *jump)
{
    iue_result_t *r = s->result;

    switch (in->ctrl_op) {
    case IUE_CTRL_NONE:
        break;
    case IUE_AR_SET:
        ar_next[in->ctrl_ar] = in->ctrl_value & 0x1FFF;
        break;
    case IUE_AR_ADD:
        ar_next[in->ctrl_ar] = (s->ar[in->ctrl_ar] + in->ctrl_value) & 0x1FFF;
        break;
    case IUE_AR_COPY_ADD:
        ar_next[in->ctrl_ar] = (s->ar[in->ctrl_src] + in->ctrl_value) & 0x1FFF;
        break;
    case IUE_AR_ADD_REG:
        ar_next[in->ctrl_ar] = (s->ar[in->ctrl_ar] + s->ar[in->ctrl_src] + in->ctrl_value) & 0x1FFF;
        break;
    case IUE_LIMIT_SET:
        *limit_next = s->ar[in->ctrl_src] > (uint32_t)s->lanes ? s->lanes : (int)s->ar[in->ctrl_src];
        break;
    case IUE_LOOP: {
        uint32_t count;

        if (s->loop_depth >= IUE_LOOP_DEPTH)
            reject(s, "loop stack overflow");
        if (s->loop_match[s->pc] < 0)
            reject(s, "loop without a matching end");
        switch (in->loop_count_mode) {
        case IUE_COUNT_VALUE: count = in->ctrl_value; break;
        case IUE_COUNT_AR: count = s->ar[in->ctrl_src]; break;
        case IUE_COUNT_ITERATIONS: count = (uint32_t)s->iterations; break;
        default: reject(s, "loop count mode %u does not exist", in->loop_count_mode); count = 0;
        }
        if (count == 0) {
            *jump = s->loop_match[s->pc] + 1;
        } else {
            s->loop_start[s->loop_depth] = s->pc + 1;
            s->loop_end_pc[s->loop_depth] = s->loop_match[s->pc];
            s->loop_remaining[s->loop_depth] = count;
            s->loop_depth++;
        }
        break;
    }
    case IUE_PIVOT_CHECK:
    case IUE_FEATURE_PIVOT_CHECK: {
        uint32_t d = read_bc(s, 0, "pivot check");

        if (!positive(d)) {
            r->code = in->ctrl_op == IUE_PIVOT_CHECK ? IUE_FAIL_PIVOT : IUE_FAIL_FEATURE_PIVOT;
            r->index = (int)s->ar[in->ctrl_ar];
            return 1;
        }
        break;
    }
    case IUE_NAN_CHECK: {
        int lane, any = 0;

        if (s->fma_pending)
            reject(s, "NAN_CHECK while an FMA is in flight");
        for (lane = 0; lane < s->lanes; lane++) {
            any |= s->sticky[lane];
            s->sticky[lane] = 0;
        }
        if (any) {
            r->code = IUE_FAIL_NAN;
            r->index = (int)in->ctrl_value;
            return 1;
        }
        break;
    }
    case IUE_ITER_BEGIN:
        if (s->in_iteration)
            reject(s, "ITER_BEGIN inside an iteration");
        s->in_iteration = 1;
        s->iter_begin = s->cycle;
        break;
    case IUE_ITER_END: {
        uint32_t cycles = (uint32_t)(s->cycle - s->iter_begin);

        if (!s->in_iteration)
            reject(s, "ITER_END outside an iteration");
        s->in_iteration = 0;
        if (r->iterations_done < 4)
            r->cycles_iter[r->iterations_done] = cycles;
        r->iterations_done++;
        r->cycles_last = cycles;
        if (cycles > r->cycles_max)
            r->cycles_max = cycles;
        break;
    }
    case IUE_END:
        if (s->loop_depth)
            reject(s, "END inside a loop");
        return 1;
    default:
        reject(s, "control operation %u does not exist", in->ctrl_op);
    }
    return 0;
}

static void match_loops(sim_t *s)
{
    const iue_program_t *p = s->program;
    int stack[64];
    int depth = 0;
    int pc;

    s->loop_match = malloc(sizeof(int) * (size_t)(p->length + 1));
    for (pc = 0; pc < p->length; pc++)
        s->loop_match[pc] = -1;
    for (pc = 0; pc < p->length; pc++) {
        const iue_instr_t *in = &p->code[pc];

        if (in->loop_end) {
            if (depth == 0) {
                s->pc = pc;
                reject(s, "loop end without a loop");
            }
            s->loop_match[stack[--depth]] = pc;
        }
        if (in->ctrl_op == IUE_LOOP) {
            if (depth >= 64) {
                s->pc = pc;
                reject(s, "loops nested too deep");
            }
            stack[depth++] = pc;
        }
    }
    if (depth) {
        s->pc = stack[depth - 1];
        reject(s, "unbalanced loop");
    }
}

int iue_execute(const iue_program_t *program, iue_mem_t *mem, int lanes, int iterations, iue_result_t *result)
{
    sim_t *s = calloc(1, sizeof(sim_t));
    int finished = 0;

    if (lanes < IUE_LANES_MIN || lanes > IUE_LANES_MAX) {
        fprintf(stderr, "iue model: %d lanes outside 4 to 10\n", lanes);
        abort();
    }
    memset(result, 0, sizeof(*result));
    s->program = program;
    s->mem = mem;
    s->lanes = lanes;
    s->iterations = iterations;
    s->result = result;
    s->limit = lanes;
    s->bc_land = -1000;
    match_loops(s);

    while (!finished) {
        const iue_instr_t *in;
        uint32_t ar_next[IUE_AR_COUNT];
        int limit_next = s->limit;
        int jump = -1;
        int lane;

        if (s->pc < 0 || s->pc >= program->length)
            reject(s, "program counter outside the program");
        in = &program->code[s->pc];
        land_rf(s);
        land_bc(s);
        if (s->mask_load_pending) {
            memcpy(s->mask, s->mask_next, sizeof(s->mask));
            s->mask_load_pending = 0;
        }
        memcpy(ar_next, s->ar, sizeof(ar_next));

        /* Issue the FMA in every enabled lane */
        if (in->fma_en) {
            if (in->fma_dst >= IUE_RF_SIZE)
                reject(s, "FMA destination %u", in->fma_dst);
            for (lane = 0; lane < lanes; lane++) {
                uint32_t a, b, c;

                if (!lane_enabled(s, in, lane))
                    continue;
                a = operand(s, in, in->fma_a, lane);
                b = operand(s, in, in->fma_b, lane);
                c = operand(s, in, in->fma_c, lane);
                write_rf(s, lane, (int)in->fma_dst, iue_fma(a, b, c, (int)in->fma_neg_product,
                         (int)in->fma_neg_addend), IUE_SEEN_FMA_RESULT, 1);
            }
        }

        do_memory(s, in);
        do_transfer(s, in);
        finished = do_control(s, in, ar_next, &limit_next, &jump);
        memcpy(s->ar, ar_next, sizeof(ar_next));
        s->limit = limit_next;

        /* Advance, closing loops whose last instruction this is */
        if (jump >= 0) {
            s->pc = jump;
        } else if (in->loop_end) {
            int d = s->loop_depth - 1;

            if (d < 0 || s->loop_end_pc[d] != s->pc)
                reject(s, "loop end flag outside its loop");
            if (--s->loop_remaining[d] > 0) {
                s->pc = s->loop_start[d];
            } else {
                s->loop_depth--;
                s->pc++;
            }
        } else {
            s->pc++;
        }
        s->cycle++;
    }
    result->cycles_run = (uint32_t)s->cycle;
    free(s->loop_match);
    free(s);
    return result->code;
}

int iue_run(iue_mem_t *mem, int lanes, int iterations, iue_result_t *result)
{
    static iue_program_t programs[IUE_LANES_MAX + 1];
    iue_program_t *p;

    if (lanes < IUE_LANES_MIN || lanes > IUE_LANES_MAX) {
        fprintf(stderr, "iue model: %d lanes outside 4 to 10\n", lanes);
        abort();
    }
    if (iterations < 1 || iterations > 4) {
        fprintf(stderr, "iue model: %d iterations outside 1 to 4\n", iterations);
        abort();
    }
    p = &programs[lanes];
    if (!p->code && iue_generate(lanes, p)) {
        fprintf(stderr, "iue model: no program for %d lanes\n", lanes);
        abort();
    }
    return iue_execute(p, mem, lanes, iterations, result);
}
