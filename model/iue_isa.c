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

static const int field_bits_rf16[F_COUNT] = {
    1, 4, 5, 5, 5, 1, 1, 2,
    3, 3, 4, 13, 4, 4, 2,
    3, 4, 4,
    4, 4, 4, 13, 2, 1, 4, 32
};

/*
 * The 32-entry file widens the destination and entry fields by one bit and the operands by one, and pred_ar
 * carries the skew bit
 */
static const int field_bits_rf32[F_COUNT] = {
    1, 5, 6, 6, 6, 1, 1, 2,
    3, 3, 4, 13, 5, 4, 2,
    3, 4, 5,
    4, 4, 4, 13, 2, 1, 5, 32
};

static int rf_entries = IUE_RF_SIZE;
static const int *field_bits = field_bits_rf16;

void iue_select_rf(int entries)
{
    if (entries != IUE_RF_SIZE && entries != IUE_RF_MAX) {
        fprintf(stderr, "iue model: no register file of %d entries\n", entries);
        abort();
    }
    rf_entries = entries;
    field_bits = entries == IUE_RF_MAX ? field_bits_rf32 : field_bits_rf16;
}

int iue_rf_entries(void)
{
    return rf_entries;
}

int iue_word_bits(void)
{
    return rf_entries == IUE_RF_MAX ? IUE_WORD_BITS_RF32 : IUE_WORD_BITS;
}

/*
 * The 32-entry word numbers its operands 0 to 31 for rf, then bc, imm, zero, one and bcw from 32. The
 * swap of codes 16 to 31 with 32 to 47 maps the model's codes onto it and back.
 */
static unsigned word_operand(unsigned code)
{
    if (rf_entries != IUE_RF_MAX || code < 16)
        return code;
    return code < 32 ? code + 16 : code - 16;
}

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

/* Engine 2 split accesses go into the ROM word as lane accesses to memory codes 5 and 6, which no memory has */
#define SEL_SPLIT_LOAD 5
#define SEL_SPLIT_STORE 6

iue_word_t iue_encode(const iue_instr_t *instr)
{
    iue_instr_t copy = *instr;
    iue_word_t w = { 0, 0, 0 };
    int position = 0;
    int f;

    if (copy.mem_op == IUE_LOAD_SPLIT || copy.mem_op == IUE_STORE_SPLIT) {
        copy.mem_sel = copy.mem_op == IUE_LOAD_SPLIT ? SEL_SPLIT_LOAD : SEL_SPLIT_STORE;
        copy.mem_op = copy.mem_op == IUE_LOAD_SPLIT ? IUE_LOAD_LANES : IUE_STORE_LANES;
    }
    copy.fma_a = word_operand(copy.fma_a);
    copy.fma_b = word_operand(copy.fma_b);
    copy.fma_c = word_operand(copy.fma_c);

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
    if ((instr->mem_op == IUE_LOAD_LANES || instr->mem_op == IUE_STORE_LANES) &&
        (instr->mem_sel == SEL_SPLIT_LOAD || instr->mem_sel == SEL_SPLIT_STORE)) {
        instr->mem_op = instr->mem_sel == SEL_SPLIT_LOAD ? IUE_LOAD_SPLIT : IUE_STORE_SPLIT;
        instr->mem_sel = IUE_SEL_HESS;
    }
    instr->fma_a = word_operand(instr->fma_a);
    instr->fma_b = word_operand(instr->fma_b);
    instr->fma_c = word_operand(instr->fma_c);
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
    unsigned char lane;
    unsigned char entry;
    unsigned char is_fma;
    unsigned char iteration;
    uint32_t value;
    uint64_t origin;
} landing_t;

/*
 * Origin of a value in a profiled run: the trace record of the FMA that wrote it; for a load the origin
 * that the last store gave the value, or else its memory, address and bits; for constants and bc the bits
 */
#define ORIGIN_FMA (1ull << 62)
#define ORIGIN_LOAD (2ull << 62)
#define ORIGIN_TAG (3ull << 62)

/* Trace of every lane FMA, for the accounting of a profiled run */
typedef struct {
    uint64_t origin[3];
    int segment;
    unsigned char signs;
    unsigned char copied;   /* operand that a plain copy passes on, or 3 */
    unsigned char move;
    unsigned char live;
} fma_record_t;

/* Cycles from one phase end to the next */
typedef struct {
    int iteration;
    int phase;
    long start;
    long end;
    iue_phase_count_t count;
} segment_t;

typedef struct {
    fma_record_t *record;
    int records, record_capacity;
    segment_t *segment;
    int segments, segment_capacity;
    uint64_t *stored[IUE_SEL_GRAD + 1];     /* origin of each value that a store wrote, by memory */
} trace_t;

static const int memory_values[IUE_SEL_GRAD + 1] = { 3072 * 4, 256 * 4, 1024 * 2, 128 * 2, 256 };

typedef struct {
    long issue;
    long land;
    uint32_t value;
} bc_write_t;

typedef struct {
    long land;
    unsigned half;
    uint32_t value[4];
} bcw_write_t;

typedef struct {
    const iue_program_t *program;
    iue_mem_t *mem;
    int lanes;
    int iterations;
    long cycle;
    int pc;

    uint32_t rf[IUE_LANES_MAX][IUE_RF_MAX];
    uint64_t rf_origin[IUE_LANES_MAX][IUE_RF_MAX];
    uint64_t read_origin;
    uint32_t pending_land[IUE_LANES_MAX][IUE_RF_MAX];  /* bit (land mod RING) per pending write */
    landing_t ring[RING][IUE_LANES_MAX * IUE_RF_MAX * 2];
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

    bcw_write_t bcw_writes[BC_WRITES];
    int bcw_write_count;
    uint32_t bcw_value[IUE_BCW_SIZE];
    unsigned bcw_valid;
    uint32_t bcw_center_value[BC_HISTORY][IUE_BCW_SIZE];
    unsigned bcw_center_valid[BC_HISTORY];
    int in_stream;
    int stream_index;
    int stream_requested;
    long nan_check_cycle;
    iue_instr_t stream_word;
    uint32_t stream_ar[IUE_AR_COUNT];
    iue_micro_list_t stream;

    uint32_t ar[IUE_AR_COUNT];
    int limit;
    uint16_t mask[IUE_LANES_MAX];
    uint16_t mask_next[IUE_LANES_MAX];
    int mask_load_pending;
    long unit_busy_until;
    long rcp_busy_until;
    uint32_t rcp_land[IUE_LANES_MAX];   /* bit (land mod RING) per lane reciprocal in flight */
    int sticky[IUE_LANES_MAX];

    int loop_depth;
    int loop_start[IUE_LOOP_DEPTH];
    int loop_end_pc[IUE_LOOP_DEPTH];
    uint32_t loop_remaining[IUE_LOOP_DEPTH];
    int *loop_match;

    long iter_begin;
    int in_iteration;
    iue_result_t *result;
    iue_profile_t *profile;
    trace_t *trace;
} sim_t;

static iue_streamer_t streamer;
static iue_stream_count_t *stream_count;

void iue_attach_streamer(iue_streamer_t expand, iue_stream_count_t *count)
{
    streamer = expand;
    stream_count = count;
}

static void reject(sim_t *s, const char *format, ...)
{
    va_list args;

    fprintf(stderr, "iue model: program rejected at cycle %ld, pc %d: ", s->cycle, s->pc);
    if (s->in_stream)
        fprintf(stderr, "stream micro-operation %d: ", s->stream_index);
    va_start(args, format);
    vfprintf(stderr, format, args);
    va_end(args);
    fprintf(stderr, "\n");
    abort();
}

static int lane_enabled(sim_t *s, const iue_instr_t *in, int lane)
{
    int skew = in->pred_ar & IUE_PRED_SKEW ? lane : 0;
    int predicate = (s->mask[lane] >> ((s->ar[in->pred_ar & 15] + (uint32_t)skew) & 15)) & 1;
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

            if (l->lane == lane && l->entry == entry) {
                s->read_origin = l->origin;
                return l->value;
            }
        }
    }
    s->read_origin = s->rf_origin[lane][entry];
    return s->rf[lane][entry];
}

/* Marks the FMA whose result the last read saw as one whose value leaves the lane */
static void mark_live(sim_t *s)
{
    if (s->trace && (s->read_origin & ORIGIN_TAG) == ORIGIN_FMA)
        s->trace->record[s->read_origin & 0xFFFFFFFFu].live = 1;
}

static void write_rf(sim_t *s, int lane, int entry, uint32_t value, int delay, int is_fma, uint64_t origin)
{
    long land = s->cycle + delay;
    int slot = (int)(land % RING);
    uint32_t bit = 1u << slot;
    landing_t *l;

    if (s->pending_land[lane][entry] & bit)
        reject(s, "two writes land on rf[%d][%d] in cycle %ld", lane, entry, land);
    if (!is_fma && delay == IUE_SEEN_LOAD && (s->rcp_land[lane] & bit))
        reject(s, "a load and a lane reciprocal land through the load port of lane %d in cycle %ld", lane, land);
    s->pending_land[lane][entry] |= bit;
    l = &s->ring[slot][s->ring_count[slot]++];
    l->lane = (unsigned char)lane;
    l->entry = (unsigned char)entry;
    l->value = value;
    l->is_fma = (unsigned char)is_fma;
    l->origin = origin;
    l->iteration = (unsigned char)(s->in_iteration ? s->result->iterations_done + 1 : 0);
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
        s->rf_origin[l->lane][l->entry] = l->origin;
        s->pending_land[l->lane][l->entry] &= ~(1u << slot);
        s->rcp_land[l->lane] &= ~(1u << slot);
        if (l->is_fma && (v & 0x7F800000u) == 0x7F800000u)
            s->sticky[l->lane] = 1;
        if (l->is_fma && s->profile) {
            s->profile->run_landed++;
            if (l->iteration == s->profile->iteration)
                s->profile->landed++;
        }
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

/* The broadcast word buffer lands like bc, half by half, and reaches the lanes through the same tree */
static void land_bcw(sim_t *s)
{
    int h = (int)(s->cycle % BC_HISTORY);
    unsigned landed = 0;
    int i, j = 0, r;

    for (i = 0; i < s->bcw_write_count; i++) {
        bcw_write_t *w = &s->bcw_writes[i];

        if (w->land != s->cycle) {
            s->bcw_writes[j++] = *w;
            continue;
        }
        if (landed & (1u << w->half))
            reject(s, "two writes land on bcw half %u in one cycle", w->half);
        landed |= 1u << w->half;
        for (r = 0; r < 4; r++)
            s->bcw_value[4 * w->half + r] = w->value[r];
        s->bcw_valid |= 1u << w->half;
    }
    s->bcw_write_count = j;
    memcpy(s->bcw_center_value[h], s->bcw_value, sizeof(s->bcw_value));
    s->bcw_center_valid[h] = s->bcw_valid;
}

static uint32_t read_bcw(sim_t *s, int entry)
{
    long view = s->cycle - IUE_BC_TREE;
    int h;

    if (view < 0)
        reject(s, "FMA reads bcw[%d] before any write", entry);
    h = (int)(view % BC_HISTORY);
    if (!(s->bcw_center_valid[h] & (1u << (entry / 4))))
        reject(s, "FMA reads bcw[%d] before any write", entry);
    return s->bcw_center_value[h][entry];
}

static void write_bcw(sim_t *s, unsigned half, const uint32_t *value)
{
    bcw_write_t *w;

    if (half > 1)
        reject(s, "bcw half %u does not exist", half);
    if (s->bcw_write_count >= BC_WRITES)
        reject(s, "too many bcw writes in flight");
    w = &s->bcw_writes[s->bcw_write_count++];
    w->land = s->cycle + IUE_CENTER_LOAD_BC;
    w->half = half;
    memcpy(w->value, value, sizeof(w->value));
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

/* A store keeps the origin of each value, so that a spilled or copied value comes back as itself */
static void note_store(sim_t *s, int sel, uint32_t address, int value)
{
    if (s->trace)
        s->trace->stored[sel][address * (uint32_t)word_size(sel) + (uint32_t)value] = s->read_origin;
}

static uint64_t load_origin(sim_t *s, int sel, uint32_t address, int value, uint32_t bits)
{
    uint64_t stored;

    if (!s->trace)
        return 0;
    stored = s->trace->stored[sel][address * (uint32_t)word_size(sel) + (uint32_t)value];
    if (stored)
        return stored;
    return ORIGIN_LOAD | (uint64_t)sel << 50 | (uint64_t)address << 36 | (uint64_t)value << 32 | bits;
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
    uint32_t value = 0;

    if (code < 16)
        return read_rf(s, lane, (int)code, 0);
    if (code >= IUE_OPERAND_RF_HIGH && code < IUE_OPERAND_RF_HIGH + (unsigned)rf_entries - 16)
        return read_rf(s, lane, (int)code - 16, 0);
    switch (code) {
    case IUE_OPERAND_BC: value = read_bc(s, 1, "FMA"); break;
    case IUE_OPERAND_IMM: value = in->imm; break;
    case IUE_OPERAND_ZERO: value = 0; break;
    case IUE_OPERAND_ONE: value = 0x3F800000u; break;
    default:
        if (s->in_stream && code >= IUE_OPERAND_BCW && code < IUE_OPERAND_BCW + IUE_BCW_SIZE)
            value = read_bcw(s, (int)(code - IUE_OPERAND_BCW));
        else
            reject(s, "FMA operand code %u does not exist", code);
    }
    s->read_origin = value;
    return value;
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
                if (in->mem_op == IUE_LOAD_LANES) {
                    write_rf(s, lane, (int)in->mem_rf + r, p[r], IUE_SEEN_LOAD, 0,
                             load_origin(s, IUE_SEL_HESS, word, r, p[r]));
                } else {
                    p[r] = read_rf(s, lane, (int)in->mem_rf + r, IUE_STORE_READ);
                    note_store(s, IUE_SEL_HESS, word, r);
                }
            }
        }
        return;
    }
    if (in->mem_op == IUE_LOAD_SPLIT || in->mem_op == IUE_STORE_SPLIT) {
        /* Engine 2: lane l takes value l mod 4 of word address + l div 4 */
        if (in->mem_sel != IUE_SEL_HESS)
            reject(s, "split access to memory %u", in->mem_sel);
        for (lane = 0; lane < s->lanes; lane++) {
            uint32_t word = address + (uint32_t)(lane / 4);
            int entry = lane % 4;
            uint32_t *p;

            /* The Hessian macros write whole words, so a split store needs every lane of its quad */
            if (in->mem_op == IUE_STORE_SPLIT && lane_enabled(s, in, lane) != lane_enabled(s, in, lane - entry))
                reject(s, "split store from part of a quad");
            if (in->mem_op == IUE_STORE_SPLIT && lane_enabled(s, in, lane) && lane - entry + 3 >= s->lanes)
                reject(s, "split store from a quad that the lane count cuts");
            if (!lane_enabled(s, in, lane))
                continue;
            p = word_pointer(s, IUE_SEL_HESS, word);
            if (in->mem_op == IUE_LOAD_SPLIT) {
                write_rf(s, lane, (int)in->mem_rf, p[entry], IUE_SEEN_LOAD, 0,
                         load_origin(s, IUE_SEL_HESS, word, entry, p[entry]));
            } else {
                p[entry] = read_rf(s, lane, (int)in->mem_rf, IUE_STORE_READ);
                note_store(s, IUE_SEL_HESS, word, entry);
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
        if (in->mem_op != IUE_LOAD_BC && in->mem_rf + size > (unsigned)rf_entries)
            reject(s, "word overruns the register file");
        switch (in->mem_op) {
        case IUE_LOAD_ONE:
            if (target >= (uint32_t)s->lanes)
                reject(s, "LOAD_ONE to lane %u", target);
            for (r = 0; r < size; r++)
                write_rf(s, (int)target, (int)in->mem_rf + r, p[r], IUE_SEEN_LOAD, 0,
                         load_origin(s, (int)in->mem_sel, address, r, p[r]));
            break;
        case IUE_STORE_ONE:
            if (target >= (uint32_t)s->lanes)
                reject(s, "STORE_ONE from lane %u", target);
            for (r = 0; r < size; r++) {
                p[r] = read_rf(s, (int)target, (int)in->mem_rf + r, IUE_STORE_READ);
                note_store(s, (int)in->mem_sel, address, r);
            }
            break;
        case IUE_LOAD_ALL:
            for (lane = 0; lane < s->lanes; lane++)
                for (r = 0; r < size; r++)
                    write_rf(s, lane, (int)in->mem_rf + r, p[r], IUE_SEEN_LOAD, 0,
                             load_origin(s, (int)in->mem_sel, address, r, p[r]));
            break;
        case IUE_LOAD_BC:
            if ((int)in->mem_entry >= size)
                reject(s, "LOAD_BC entry %u outside a word of %d", in->mem_entry, size);
            write_bc(s, p[in->mem_entry], IUE_CENTER_LOAD_BC);
            if (s->trace) {
                s->read_origin = load_origin(s, (int)in->mem_sel, address, (int)in->mem_entry, p[in->mem_entry]);
                mark_live(s);
            }
            break;
        }
    }
}

static void do_transfer(sim_t *s, const iue_instr_t *in)
{
    int lane;

    if (in->xfer_op != IUE_XFER_NONE && s->cycle < s->unit_busy_until)
        reject(s, "transfer while the unit reads the lanes");
    if ((in->xfer_op == IUE_RCP || in->xfer_op == IUE_RSQRT || in->xfer_op == IUE_RCP_LANES ||
         in->xfer_op == IUE_RSQRT_LANES) && s->cycle < s->rcp_busy_until)
        reject(s, "the unit's input is still taken by a lane reciprocal");

    switch (in->xfer_op) {
    case IUE_XFER_NONE:
        break;
    case IUE_BC_LANE: {
        uint32_t source = s->ar[in->xfer_lane_ar];

        if (source >= (uint32_t)s->lanes)
            reject(s, "BC_LANE from lane %u", source);
        write_bc(s, read_rf(s, (int)source, (int)in->xfer_rf, 0), IUE_CENTER_BC_LANE);
        mark_live(s);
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
        /* Lanes from the limit up idle in the wide kernels, so their masks count as unused */
        for (lane = 0; lane < s->lanes; lane++) {
            s->mask_next[lane] = (uint16_t)(read_rf(s, lane, (int)in->xfer_rf, 0) & 0xFFFF);
            if (lane < s->limit)
                mark_live(s);
        }
        s->mask_load_pending = 1;
        break;
    case IUE_RCP_LANES:
    case IUE_RSQRT_LANES:
        if (iue_rf_entries() != IUE_RF_MAX)
            reject(s, "lane reciprocals need the 32-entry file");
        for (lane = 0; lane < s->limit; lane++) {
            uint32_t x = read_rf(s, lane, (int)in->xfer_rf, 0);
            uint32_t y = in->xfer_op == IUE_RCP_LANES ? iue_rcp(x) : iue_rsqrt(x);
            long land = s->cycle + lane + IUE_RCP_LANE_LAND;
            int slot = (int)(land % RING), i;

            mark_live(s);
            for (i = 0; i < s->ring_count[slot]; i++)
                if (s->ring[slot][i].lane == lane && !s->ring[slot][i].is_fma)
                    reject(s, "a load and a lane reciprocal land through the load port of lane %d in cycle %ld", lane,
                           land);
            write_rf(s, lane, (int)in->xfer_rf, y, lane + IUE_RCP_LANE_LAND, 0, y);
            s->rcp_land[lane] |= 1u << slot;
        }
        s->unit_busy_until = s->cycle + s->limit;
        s->rcp_busy_until = s->cycle + IUE_RCP_LANES_UNIT(s->limit);
        return;
    default:
        reject(s, "transfer operation %u does not exist", in->xfer_op);
    }
}

static int new_record(sim_t *s, const iue_instr_t *in, const uint64_t *origins);
static void count_word(sim_t *s, const iue_instr_t *in, int enabled);

/* Landings of one cycle, ahead of every issue */
static void settle(sim_t *s)
{
    land_rf(s);
    land_bc(s);
    land_bcw(s);
    if (s->mask_load_pending) {
        memcpy(s->mask, s->mask_next, sizeof(s->mask));
        s->mask_load_pending = 0;
    }
}

static int is_broadcast(unsigned code)
{
    return code == IUE_OPERAND_BC || (code >= IUE_OPERAND_BCW && code < IUE_OPERAND_BCW + IUE_BCW_SIZE);
}

/* One value goes down the broadcast tree in a cycle, though an FMA may use it twice */
static int two_broadcasts(const iue_instr_t *in)
{
    unsigned codes[3] = { in->fma_a, in->fma_b, in->fma_c };
    unsigned first = 0;
    int found = 0, i;

    for (i = 0; i < 3; i++) {
        if (!is_broadcast(codes[i]))
            continue;
        if (found && codes[i] != first)
            return 1;
        found = 1;
        first = codes[i];
    }
    return 0;
}

/* Returns the number of lanes that issued the FMA */
static int issue_fma(sim_t *s, const iue_instr_t *in, unsigned enable)
{
    int lane, enabled = 0;

    if (!in->fma_en)
        return 0;
    if (in->fma_dst >= (unsigned)rf_entries)
        reject(s, "FMA destination %u", in->fma_dst);

    if (two_broadcasts(in))
        reject(s, "FMA names two broadcast operands");

    for (lane = 0; lane < s->lanes; lane++) {
        uint32_t operands[3];
        uint64_t origins[3], origin = 0;

        if (!(enable & (1u << lane)))
            continue;
        enabled++;
        operands[0] = operand(s, in, in->fma_a, lane);
        origins[0] = s->read_origin;
        operands[1] = operand(s, in, in->fma_b, lane);
        origins[1] = s->read_origin;
        operands[2] = operand(s, in, in->fma_c, lane);
        origins[2] = s->read_origin;
        if (s->trace)
            origin = ORIGIN_FMA | (uint32_t)new_record(s, in, origins);
        write_rf(s, lane, (int)in->fma_dst, iue_fma(operands[0], operands[1], operands[2],
                 (int)in->fma_neg_product, (int)in->fma_neg_addend), IUE_SEEN_FMA_RESULT, 1, origin);
    }
    return enabled;
}

/* Lane accesses of a stream take their addresses from the micro-operation */
static void do_stream_memory(sim_t *s, const iue_micro_t *m)
{
    uint32_t bank_word[12];
    int bank_used[12] = { 0 };
    int lane, r;

    switch (m->mem_op) {
    case IUE_MEM_NONE:
        return;
    case IUE_LOAD_BCW: {
        uint32_t *p = word_pointer(s, IUE_SEL_HESS, m->address[0]);

        write_bcw(s, m->half, p);
        if (s->trace)
            for (r = 0; r < 4; r++) {
                s->read_origin = load_origin(s, IUE_SEL_HESS, m->address[0], r, p[r]);
                mark_live(s);
            }
        return;
    }
    case IUE_LOAD_LANES:
    case IUE_STORE_LANES:
        if (m->mem_rf % 4 || m->mem_rf >= IUE_RF_SIZE)
            reject(s, "lane access to unaligned rf entry %u", m->mem_rf);
        break;
    case IUE_LOAD_SPLIT:
        if (m->mem_rf >= IUE_RF_SIZE)
            reject(s, "LOAD_SPLIT to rf entry %u", m->mem_rf);
        break;
    default:
        reject(s, "stream memory operation %u does not exist", m->mem_op);
    }

    /* The lanes of one access use distinct banks, and the lanes of a split share one word */
    for (lane = 0; lane < s->lanes; lane++) {
        uint32_t word = m->address[lane];
        unsigned bank = word % 12;
        uint32_t *p;

        if (!(m->mem_lanes & (1u << lane)))
            continue;
        p = word_pointer(s, IUE_SEL_HESS, word);
        if (bank_used[bank] && (m->mem_op != IUE_LOAD_SPLIT || bank_word[bank] != word))
            reject(s, "two lanes of one access in Hessian bank %u", bank);
        bank_used[bank] = 1;
        bank_word[bank] = word;
        if (m->mem_op == IUE_LOAD_SPLIT) {
            write_rf(s, lane, (int)m->mem_rf, p[lane % 4], IUE_SEEN_LOAD, 0,
                     load_origin(s, IUE_SEL_HESS, word, lane % 4, p[lane % 4]));
            continue;
        }
        for (r = 0; r < 4; r++) {
            if (m->mem_op == IUE_LOAD_LANES) {
                write_rf(s, lane, (int)m->mem_rf + r, p[r], IUE_SEEN_LOAD, 0,
                         load_origin(s, IUE_SEL_HESS, word, r, p[r]));
            } else {
                p[r] = read_rf(s, lane, (int)m->mem_rf + r, IUE_STORE_READ);
                note_store(s, IUE_SEL_HESS, word, r);
            }
        }
    }
}

/* The sequencer holds its fetch while the micro-operations of a STREAM issue, one a cycle */
static void run_stream(sim_t *s)
{
    unsigned all = (1u << s->lanes) - 1;
    long fma_words = 0, lane_fmas = 0;
    int i;

    s->stream_requested = 0;
    if (streamer(&s->stream_word, s->stream_ar, s->lanes, &s->stream))
        reject(s, "STREAM descriptor %u not expanded", s->stream_word.ctrl_value);
    s->in_stream = 1;
    for (i = 0; i < s->stream.length; i++) {
        iue_micro_t *m = &s->stream.op[i];
        int enabled;

        s->stream_index = i;
        if ((m->fma_lanes | m->mem_lanes) & ~all)
            reject(s, "lanes %#x enabled of %d", m->fma_lanes | m->mem_lanes, s->lanes);
        settle(s);
        m->word.mem_op = m->mem_op;
        enabled = issue_fma(s, &m->word, m->fma_lanes);
        if (s->trace) {
            count_word(s, &m->word, enabled);
            s->profile->run_lane_fmas += enabled;
        }
        fma_words += enabled > 0;
        lane_fmas += enabled;
        do_stream_memory(s, m);
        s->cycle++;
    }
    s->in_stream = 0;
    if (stream_count) {
        stream_count->streams++;
        stream_count->cycles += 1 + s->stream.length;
        stream_count->fma_words += fma_words;
        stream_count->lane_fmas += lane_fmas;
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
        s->nan_check_cycle = s->cycle;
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
    case IUE_STREAM:
        if (!streamer)
            reject(s, "STREAM without a streamer");
        if (in->fma_en || in->mem_op || in->xfer_op || in->loop_end)
            reject(s, "STREAM word with another operation");
        if (s->cycle - s->nan_check_cycle <= 2)
            reject(s, "STREAM within two words of a NAN_CHECK, before a failing check ends the run");
        s->stream_requested = 1;
        s->stream_word = *in;
        memcpy(s->stream_ar, s->ar, sizeof(s->stream_ar));
        break;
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

/* Accounting of a profiled run */

static void *grow(void *items, int *capacity, int count, size_t size)
{
    if (count < *capacity)
        return items;
    *capacity = *capacity ? 2 * *capacity : 1 << 16;
    items = realloc(items, (size_t)*capacity * size);
    if (!items) {
        fprintf(stderr, "iue model: out of memory for the FMA trace\n");
        abort();
    }
    return items;
}

static void open_segment(sim_t *s, int iteration)
{
    trace_t *t = s->trace;
    segment_t *g;

    t->segment = grow(t->segment, &t->segment_capacity, t->segments, sizeof(segment_t));
    g = &t->segment[t->segments++];
    memset(g, 0, sizeof(*g));
    g->iteration = iteration;
    g->start = s->cycle;
}

static void close_segment(sim_t *s, int phase)
{
    segment_t *g = &s->trace->segment[s->trace->segments - 1];

    g->phase = phase;
    g->end = s->cycle;
}

/* A phase ends where its NAN_CHECK issues, so that cycle and its word belong to the next phase */
static void phase_boundary(sim_t *s, const iue_instr_t *in)
{
    int iteration = s->trace->segment[s->trace->segments - 1].iteration;

    switch (in->ctrl_op) {
    case IUE_ITER_BEGIN:
        close_segment(s, 0);
        open_segment(s, s->result->iterations_done + 1);
        break;
    case IUE_NAN_CHECK:
        close_segment(s, in->ctrl_value >= 1 && in->ctrl_value <= IUE_PHASES ? (int)in->ctrl_value : 0);
        open_segment(s, iteration);
        break;
    case IUE_ITER_END:
        close_segment(s, IUE_PHASE_TAIL);
        open_segment(s, 0);
        break;
    }
}

static int new_record(sim_t *s, const iue_instr_t *in, const uint64_t *origins)
{
    trace_t *t = s->trace;
    fma_record_t *r;
    int i;

    t->record = grow(t->record, &t->record_capacity, t->records, sizeof(fma_record_t));
    r = &t->record[t->records];
    for (i = 0; i < 3; i++)
        r->origin[i] = origins[i];
    r->segment = t->segments - 1;
    r->signs = (unsigned char)(in->fma_neg_product | in->fma_neg_addend << 1);
    r->move = in->fma_c == IUE_OPERAND_ZERO && (in->fma_a == IUE_OPERAND_ONE || in->fma_b == IUE_OPERAND_ONE);
    r->copied = r->move && !in->fma_neg_product ? (in->fma_b == IUE_OPERAND_ONE ? 0 : 1) : 3;
    r->live = 0;
    return t->records++;
}

/* Cycle of one issued word: an FMA in some lane, or what else the word issues */
static void count_word(sim_t *s, const iue_instr_t *in, int enabled)
{
    iue_phase_count_t *c = &s->trace->segment[s->trace->segments - 1].count;

    if (in->fma_en && enabled) {
        c->fma_words++;
        c->lane_fmas += s->profile->fault == IUE_FAULT_LANES ? s->lanes : enabled;
        c->idle_lanes += s->lanes - enabled;
    } else if (in->mem_op == IUE_LOAD_ONE || in->mem_op == IUE_STORE_ONE) {
        c->bare[IUE_BARE_ONE_LANE]++;
    } else if (in->mem_op != IUE_MEM_NONE) {
        c->bare[IUE_BARE_MEMORY]++;
    } else if (in->xfer_op != IUE_XFER_NONE || in->ctrl_op != IUE_CTRL_NONE) {
        c->bare[IUE_BARE_CONTROL]++;
    } else {
        c->bare[IUE_BARE_EMPTY]++;
    }
}

/* Operand k of record i as a value number: an FMA operand takes the number of the FMA that wrote it */
static uint64_t operand_number(const trace_t *t, const uint64_t *number, int i, int k)
{
    uint64_t origin = t->record[i].origin[k];

    return (origin & ORIGIN_TAG) == ORIGIN_FMA ? number[origin & 0xFFFFFFFFu] : origin;
}

static uint32_t record_hash(const trace_t *t, const uint64_t *number, int i)
{
    uint64_t h = 1469598103934665603ull ^ t->record[i].signs;
    int k;

    for (k = 0; k < 3; k++) {
        h ^= operand_number(t, number, i, k);
        h *= 1099511628211ull;
        h ^= h >> 29;
    }
    return (uint32_t)(h ^ h >> 32);
}

static int same_operation(const trace_t *t, const uint64_t *number, int i, int j)
{
    int k;

    if (t->record[i].signs != t->record[j].signs)
        return 0;
    for (k = 0; k < 3; k++)
        if (operand_number(t, number, i, k) != operand_number(t, number, j, k))
            return 0;
    return 1;
}

/*
 * Results count as used when they reach the output of the run (factor, poses and features) or bc or the
 * mask. Rows 97 to 99 of the last word of a column are padding and are left out.
 */
static void mark_outputs(sim_t *s)
{
    uint64_t **stored = s->trace->stored;
    int column, j, value, t, row;

    for (column = 0; column < 96; column++)
        for (j = 0; j < iue_column_words(column); j++)
            for (value = 0; value < 4; value++)
                if (column + 4 * j + value <= 96) {
                    s->read_origin = stored[IUE_SEL_HESS][4 * (iue_column_start(column) + j) + value];
                    mark_live(s);
                }
    for (row = 0; row < 64; row++)
        for (value = 0; value < 2; value++) {
            s->read_origin = stored[IUE_SEL_POSE][2 * row + value];
            mark_live(s);
        }
    for (t = 0; t < 64; t++)
        for (value = 0; value < 4; value++) {
            s->read_origin = stored[IUE_SEL_TRACK][4 * (4 * t + 2) + value];
            mark_live(s);
        }
}

static void account(sim_t *s)
{
    trace_t *t = s->trace;
    iue_profile_t *p = s->profile;
    uint64_t *number = malloc(sizeof(uint64_t) * (size_t)(t->records + 1));
    unsigned char *counted = calloc((size_t)t->records + 1, 1);
    int *table;
    uint32_t size = 1;
    int i, k;

    /* Carry liveness back from the outputs along the operands, which always come from earlier FMAs */
    mark_outputs(s);
    for (i = t->records - 1; i >= 0; i--)
        if (t->record[i].live)
            for (k = 0; k < 3; k++)
                if ((t->record[i].origin[k] & ORIGIN_TAG) == ORIGIN_FMA)
                    t->record[t->record[i].origin[k] & 0xFFFFFFFFu].live = 1;

    /*
     * Number the values of the iteration: a plain copy takes the number of what it copies, and an FMA the
     * number of the first FMA with the same signs and operand numbers
     */
    while (size < 2u * (uint32_t)t->records + 2)
        size *= 2;
    table = malloc(sizeof(int) * size);
    if (!number || !counted || !table) {
        fprintf(stderr, "iue model: out of memory for the FMA accounting\n");
        abort();
    }
    memset(table, 0xFF, sizeof(int) * size);
    for (i = 0; i < t->records; i++) {
        fma_record_t *r = &t->record[i];
        segment_t *g = &t->segment[r->segment];
        uint32_t first;
        uint32_t h;

        number[i] = ORIGIN_FMA | (uint32_t)i;
        if (g->iteration >= 1 && g->iteration <= 4)
            p->iteration_lane_fmas[g->iteration - 1]++;
        if (g->iteration != p->iteration)
            continue;
        if (r->copied < 3) {
            number[i] = operand_number(t, number, i, r->copied);
        } else {
            for (h = record_hash(t, number, i) & (size - 1); table[h] >= 0; h = (h + 1) & (size - 1))
                if (same_operation(t, number, i, table[h]))
                    break;
            if (table[h] < 0)
                table[h] = i;
            else
                number[i] = number[table[h]];
        }

        /* Count a value as repeated only after an earlier FMA of it was counted as used */
        first = (uint32_t)(number[i] & 0xFFFFFFFFu);
        if (!r->live)
            g->count.unused++;
        else if (r->move)
            g->count.moves++;
        else if (counted[first])
            g->count.repeats++;
        else
            counted[first] = 1;
    }
    free(table);
    free(number);
    free(counted);

    /* Sum the segments of the iteration by phase */
    for (i = 0; i < t->segments; i++) {
        segment_t *g = &t->segment[i];
        iue_phase_count_t *c = &p->phase[g->phase];

        if (g->iteration != p->iteration || g->phase < 1 || g->phase > IUE_PHASE_TAIL)
            continue;
        c->cycles += g->end - g->start;
        c->fma_words += g->count.fma_words;
        c->lane_fmas += g->count.lane_fmas;
        c->idle_lanes += g->count.idle_lanes;
        for (k = 0; k < IUE_BARE_KINDS; k++)
            c->bare[k] += g->count.bare[k];
        c->unused += g->count.unused;
        c->moves += g->count.moves;
        c->repeats += g->count.repeats;
    }
}

int iue_execute(const iue_program_t *program, iue_mem_t *mem, int lanes, int iterations, iue_result_t *result)
{
    return iue_execute_profiled(program, mem, lanes, iterations, result, NULL);
}

int iue_execute_profiled(const iue_program_t *program, iue_mem_t *mem, int lanes, int iterations,
                         iue_result_t *result, iue_profile_t *profile)
{
    sim_t *s = calloc(1, sizeof(sim_t));
    int finished = 0;
    int lane, i;

    s->nan_check_cycle = -1000;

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
    if (profile) {
        int iteration = profile->iteration;
        int fault = profile->fault;

        memset(profile, 0, sizeof(*profile));
        profile->iteration = iteration;
        profile->fault = fault;
        s->profile = profile;
        s->trace = calloc(1, sizeof(trace_t));
        for (i = 0; i <= IUE_SEL_GRAD; i++)
            s->trace->stored[i] = calloc((size_t)memory_values[i], sizeof(uint64_t));
        open_segment(s, 0);
    }
    match_loops(s);

    while (!finished) {
        const iue_instr_t *in;
        uint32_t ar_next[IUE_AR_COUNT];
        int limit_next = s->limit;
        int jump = -1;
        unsigned enable = 0;
        int enabled;

        if (s->pc < 0 || s->pc >= program->length)
            reject(s, "program counter outside the program");
        in = &program->code[s->pc];
        settle(s);
        memcpy(ar_next, s->ar, sizeof(ar_next));
        if (s->trace)
            phase_boundary(s, in);

        /* Issue the FMA in every enabled lane */
        for (lane = 0; lane < lanes; lane++)
            if (lane_enabled(s, in, lane))
                enable |= 1u << lane;
        enabled = issue_fma(s, in, enable);
        if (s->trace) {
            count_word(s, in, enabled);
            s->profile->run_lane_fmas += enabled;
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
        if (s->stream_requested)
            run_stream(s);
    }
    result->cycles_run = (uint32_t)s->cycle;
    if (s->trace) {
        close_segment(s, 0);
        account(s);
        for (i = 0; i <= IUE_SEL_GRAD; i++)
            free(s->trace->stored[i]);
        free(s->trace->record);
        free(s->trace->segment);
        free(s->trace);
    }
    free(s->loop_match);
    free(s->stream.op);
    free(s);
    return result->code;
}

int iue_run(iue_mem_t *mem, int lanes, int iterations, iue_result_t *result)
{
    return iue_run_profiled(mem, lanes, iterations, result, NULL);
}

int iue_run_profiled(iue_mem_t *mem, int lanes, int iterations, iue_result_t *result, iue_profile_t *profile)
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
    return iue_execute_profiled(p, mem, lanes, iterations, result, profile);
}
