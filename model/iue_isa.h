/* Engine instruction set */
#ifndef IUE_ISA_H
#define IUE_ISA_H

#include <stdint.h>
#include "iue_model.h"

#define IUE_LANES_MIN 4
#define IUE_LANES_MAX 10
#define IUE_RF_SIZE 16
#define IUE_RF_MAX 32
#define IUE_AR_COUNT 16
#define IUE_LOOP_DEPTH 4

/* Latencies fixed by the pipeline */
#define IUE_FMA_LATENCY 4
#define IUE_RCP_LATENCY 6
#define IUE_SEEN_FMA_RESULT 6
#define IUE_SEEN_LOAD 8
#define IUE_CENTER_BC_LANE 4
#define IUE_CENTER_BC_IMM 1
#define IUE_CENTER_LOAD_BC 8
#define IUE_CENTER_RCP (1 + IUE_RCP_LATENCY)
#define IUE_BC_TREE 2
#define IUE_STORE_READ 2

/* Hessian map */
#define IUE_WORKING_BASE 0
#define IUE_TRIANGLE_WORDS 1224
#define IUE_SCRATCH_BASE 1224
#define IUE_PRIOR_BASE 1536
#define IUE_FREE_BASE 2760
#define IUE_HESS_WORDS 3072

enum { IUE_OPERAND_BC = 16, IUE_OPERAND_IMM = 17, IUE_OPERAND_ZERO = 18, IUE_OPERAND_ONE = 19, IUE_OPERAND_BCW = 20 };

/* Operand codes 32 to 47 name rf entries 16 to 31 of the 32-entry file */
#define IUE_OPERAND_RF_HIGH 32
#define IUE_OPERAND_RF(entry) ((entry) < IUE_RF_SIZE ? (unsigned)(entry) : (unsigned)(entry) + 16u)
enum { IUE_LANES_ALL = 0, IUE_LANES_PRED = 1, IUE_LANES_LIMIT = 2, IUE_LANES_BOTH = 3 };
enum {
    IUE_MEM_NONE, IUE_LOAD_LANES, IUE_STORE_LANES, IUE_LOAD_ONE, IUE_STORE_ONE, IUE_LOAD_ALL, IUE_LOAD_BC,
    IUE_LOAD_BCW, IUE_LOAD_SPLIT, IUE_STORE_SPLIT
};
enum { IUE_SEL_HESS, IUE_SEL_TRACK, IUE_SEL_BEAR, IUE_SEL_POSE, IUE_SEL_GRAD };
enum { IUE_XFER_NONE, IUE_BC_LANE, IUE_BC_IMM, IUE_RCP, IUE_RSQRT, IUE_MASK_LOAD, IUE_RCP_LANES, IUE_RSQRT_LANES };

/* Engine 2: with this bit of pred_ar, lane l tests mask bit ar + l mod 16 */
#define IUE_PRED_SKEW 16u

/*
 * Engine 2: every lane below limit copies the entry at issue, the unit takes lane l's copy l cycles later,
 * and its result lands back in the entry at issue + l + 12 through the lane's load port. The unit's input
 * stays busy until issue + lanes + 2.
 */
#define IUE_RCP_LANE_LAND 12
#define IUE_SEEN_RCP_LANES(lanes) ((lanes) + IUE_RCP_LANE_LAND - 1)
#define IUE_RCP_LANES_UNIT(lanes) ((lanes) + 3)
enum {
    IUE_CTRL_NONE, IUE_AR_SET, IUE_AR_ADD, IUE_AR_COPY_ADD, IUE_LIMIT_SET, IUE_LOOP, IUE_PIVOT_CHECK,
    IUE_FEATURE_PIVOT_CHECK, IUE_NAN_CHECK, IUE_ITER_BEGIN, IUE_ITER_END, IUE_END, IUE_AR_ADD_REG, IUE_STREAM
};
enum { IUE_COUNT_VALUE, IUE_COUNT_AR, IUE_COUNT_ITERATIONS };

/* Result codes */
enum { IUE_OK = 0, IUE_FAIL_PIVOT = 1, IUE_FAIL_FEATURE_PIVOT = 2, IUE_FAIL_NAN = 3, IUE_FAIL_ABORT = 4 };

typedef struct {
    unsigned fma_en, fma_dst, fma_a, fma_b, fma_c, fma_neg_product, fma_neg_addend, lane_mode;
    unsigned mem_op, mem_sel, mem_ar, mem_offset, mem_rf, mem_lane_ar, mem_entry;
    unsigned xfer_op, xfer_lane_ar, xfer_rf;
    unsigned ctrl_op, ctrl_ar, ctrl_src, ctrl_value, loop_count_mode, loop_end;
    unsigned pred_ar;
    uint32_t imm;
} iue_instr_t;

#define IUE_WORD_BITS 132
#define IUE_WORD_BITS_RF32 139

/* ROM word, bits 63:0 in low, 127:64 in high and 131:128 in top */
typedef struct {
    uint64_t low;
    uint64_t high;
    uint64_t top;
} iue_word_t;

iue_word_t iue_encode(const iue_instr_t *instr);
void iue_decode(iue_word_t word, iue_instr_t *instr);

/*
 * Register file of the programs that the simulator runs and the encoder writes: 16 entries (engine 1,
 * 132-bit words) or 32 (engine 2, 139-bit words). The generator selects the file of its engine.
 */
void iue_select_rf(int entries);
int iue_rf_entries(void);
int iue_word_bits(void);

typedef struct {
    iue_instr_t *code;
    int length;
    int capacity;
} iue_program_t;

/* Generator entry: builds the microprogram for a lane count, returns 0 on success */
int iue_generate(int lanes, iue_program_t *program);
void iue_program_free(iue_program_t *program);

/* Simulator on a given program; prints the reason and aborts on a rejected program */
int iue_execute(const iue_program_t *program, iue_mem_t *mem, int lanes, int iterations, iue_result_t *result);

/* Lane FMA accounting of one iteration, by phase */
#define IUE_PHASES 8
#define IUE_PHASE_TAIL (IUE_PHASES + 1)

enum { IUE_BARE_MEMORY, IUE_BARE_ONE_LANE, IUE_BARE_CONTROL, IUE_BARE_EMPTY, IUE_BARE_KINDS };
enum { IUE_FAULT_NONE, IUE_FAULT_LANES, IUE_FAULT_TAIL };

typedef struct {
    long cycles;        /* from the issue cycles of the phase ends */
    long fma_words;     /* FMAs issued in at least one lane */
    long lane_fmas;
    long idle_lanes;    /* disabled lanes of those FMAs */
    long bare[IUE_BARE_KINDS];  /* cycles without an enabled FMA, by what else they issue */
    long unused;        /* results that never reach the output, bc or the mask of a working lane */
    long moves;         /* copies and constants */
    long repeats;       /* same signs and operand origins as an earlier used FMA of the iteration */
} iue_phase_count_t;

typedef struct {
    int iteration;      /* iteration to split, from 1 */
    int fault;          /* test hook, IUE_FAULT_LANES counts every lane of an FMA word as enabled */
    iue_phase_count_t phase[IUE_PHASE_TAIL + 1];  /* 1 to 8, then the NAN_CHECK of phase 8 up to ITER_END */
    long landed;        /* lane FMAs of the iteration counted where their results land */
    long run_lane_fmas;
    long run_landed;
    long iteration_lane_fmas[4];
} iue_profile_t;

int iue_execute_profiled(const iue_program_t *program, iue_mem_t *mem, int lanes, int iterations,
                         iue_result_t *result, iue_profile_t *profile);
int iue_run_profiled(iue_mem_t *mem, int lanes, int iterations, iue_result_t *result, iue_profile_t *profile);

/* Streamer micro-operations */
#define IUE_BCW_SIZE 8

/*
 * One cycle of a stream. The FMA fields of word apply to the lanes in fma_lanes. A lane access uses the
 * lanes in mem_lanes, each at its own word address. LOAD_BCW reads address[0] into bcw half half, and
 * LOAD_SPLIT puts value (lane mod 4) of its lane's word into rf entry mem_rf.
 */
typedef struct {
    iue_instr_t word;
    unsigned fma_lanes;
    unsigned mem_lanes;
    unsigned mem_op;
    unsigned mem_rf;
    unsigned half;
    uint32_t address[IUE_LANES_MAX];
} iue_micro_t;

typedef struct {
    iue_micro_t *op;
    int length;
    int capacity;
} iue_micro_list_t;

/* Expands the STREAM word with the address registers at its issue; returns 0 or prints why it failed */
typedef int (*iue_streamer_t)(const iue_instr_t *word, const uint32_t *ar, int lanes, iue_micro_list_t *list);

typedef struct {
    long streams;
    long cycles;        /* STREAM words and their micro-operations */
    long fma_words;
    long lane_fmas;
} iue_stream_count_t;

/* Without a streamer attached, STREAM is rejected */
void iue_attach_streamer(iue_streamer_t expand, iue_stream_count_t *count);

/* Memory map helpers shared by generator and test */
int iue_column_start(int column);
int iue_column_words(int column);

#endif
