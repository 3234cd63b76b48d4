// Engine definitions

package iue_engine_pkg;

  // Microprogram word
  localparam int UCODE_WORD_BITS = 139;
  localparam int UCODE_ADDRESS_BITS = 15;

  typedef logic [UCODE_WORD_BITS-1:0] ucode_word_t;
  typedef logic [UCODE_ADDRESS_BITS-1:0] ucode_address_t;

  // Sizes
  localparam int AR_COUNT = 16;
  localparam int RF_ENTRIES = 32;
  localparam int BCW_ENTRIES = 8;
  localparam int LANES_MAX = 10;
  localparam int BANKS = 12;

  // Fields from bit 138 down to bit 0
  typedef struct packed {
    logic [31:0] imm;
    logic [4:0]  pred_ar;
    logic        loop_end;
    logic [1:0]  loop_count_mode;
    logic [12:0] ctrl_value;
    logic [3:0]  ctrl_src;
    logic [3:0]  ctrl_ar;
    logic [3:0]  ctrl_op;
    logic [4:0]  xfer_rf;
    logic [3:0]  xfer_lane_ar;
    logic [2:0]  xfer_op;
    logic [1:0]  mem_entry;
    logic [3:0]  mem_lane_ar;
    logic [4:0]  mem_rf;
    logic [12:0] mem_offset;
    logic [3:0]  mem_ar;
    logic [2:0]  mem_sel;
    logic [2:0]  mem_op;
    logic [1:0]  lane_mode;
    logic        fma_neg_addend;
    logic        fma_neg_product;
    logic [5:0]  fma_c;
    logic [5:0]  fma_b;
    logic [5:0]  fma_a;
    logic [4:0]  fma_dst;
    logic        fma_en;
  } instruction_t;

  // Operand codes above the register file
  localparam logic [5:0] OPERAND_BC = 6'd32;
  localparam logic [5:0] OPERAND_IMM = 6'd33;
  localparam logic [5:0] OPERAND_ZERO = 6'd34;
  localparam logic [5:0] OPERAND_ONE = 6'd35;
  localparam logic [5:0] OPERAND_BCW = 6'd36;

  // Predicate register field
  localparam int PRED_SKEW_BIT = 4;

  // Lane modes
  localparam logic [1:0] LANES_ALL = 2'd0;
  localparam logic [1:0] LANES_PREDICATE = 2'd1;
  localparam logic [1:0] LANES_LIMIT = 2'd2;
  localparam logic [1:0] LANES_BOTH = 2'd3;

  // Memory operations, as the word holds them
  localparam logic [2:0] MEM_NONE = 3'd0;
  localparam logic [2:0] MEM_LOAD_LANES = 3'd1;
  localparam logic [2:0] MEM_STORE_LANES = 3'd2;
  localparam logic [2:0] MEM_LOAD_ONE = 3'd3;
  localparam logic [2:0] MEM_STORE_ONE = 3'd4;
  localparam logic [2:0] MEM_LOAD_ALL = 3'd5;
  localparam logic [2:0] MEM_LOAD_BC = 3'd6;

  // Memory operations after decode, with the split accesses and the broadcast word load
  localparam logic [3:0] ACCESS_NONE = 4'd0;
  localparam logic [3:0] ACCESS_LOAD_LANES = 4'd1;
  localparam logic [3:0] ACCESS_STORE_LANES = 4'd2;
  localparam logic [3:0] ACCESS_LOAD_ONE = 4'd3;
  localparam logic [3:0] ACCESS_STORE_ONE = 4'd4;
  localparam logic [3:0] ACCESS_LOAD_ALL = 4'd5;
  localparam logic [3:0] ACCESS_LOAD_BC = 4'd6;
  localparam logic [3:0] ACCESS_LOAD_BCW = 4'd7;
  localparam logic [3:0] ACCESS_LOAD_SPLIT = 4'd8;
  localparam logic [3:0] ACCESS_STORE_SPLIT = 4'd9;

  // Memory codes, 5 and 6 mark the split accesses of a lane access
  localparam logic [2:0] SELECT_HESSIAN = 3'd0;
  localparam logic [2:0] SELECT_TRACK = 3'd1;
  localparam logic [2:0] SELECT_BEARING = 3'd2;
  localparam logic [2:0] SELECT_POSE = 3'd3;
  localparam logic [2:0] SELECT_GRADIENT = 3'd4;
  localparam logic [2:0] SELECT_SPLIT_LOAD = 3'd5;
  localparam logic [2:0] SELECT_SPLIT_STORE = 3'd6;

  // Word address of lane l in a Hessian access, with q = l div 4 and j = l mod 4
  localparam logic [2:0] SPREAD_LANES = 3'd0;         // address + l
  localparam logic [2:0] SPREAD_SPLIT = 3'd1;         // address + q
  localparam logic [2:0] SPREAD_QUADS = 3'd2;         // base of quad q + j
  localparam logic [2:0] SPREAD_QUAD_SPLIT = 3'd3;    // base of quad q
  localparam logic [2:0] SPREAD_QUAD_STRIDE = 3'd4;   // base of quad q + 4 j

  // Transfer operations
  localparam logic [2:0] XFER_NONE = 3'd0;
  localparam logic [2:0] XFER_BC_LANE = 3'd1;
  localparam logic [2:0] XFER_BC_IMM = 3'd2;
  localparam logic [2:0] XFER_RCP = 3'd3;
  localparam logic [2:0] XFER_RSQRT = 3'd4;
  localparam logic [2:0] XFER_MASK_LOAD = 3'd5;
  localparam logic [2:0] XFER_RCP_LANES = 3'd6;
  localparam logic [2:0] XFER_RSQRT_LANES = 3'd7;

  // Control operations
  localparam logic [3:0] CTRL_NONE = 4'd0;
  localparam logic [3:0] CTRL_AR_SET = 4'd1;
  localparam logic [3:0] CTRL_AR_ADD = 4'd2;
  localparam logic [3:0] CTRL_AR_COPY_ADD = 4'd3;
  localparam logic [3:0] CTRL_LIMIT_SET = 4'd4;
  localparam logic [3:0] CTRL_LOOP = 4'd5;
  localparam logic [3:0] CTRL_PIVOT_CHECK = 4'd6;
  localparam logic [3:0] CTRL_FEATURE_PIVOT_CHECK = 4'd7;
  localparam logic [3:0] CTRL_NAN_CHECK = 4'd8;
  localparam logic [3:0] CTRL_ITER_BEGIN = 4'd9;
  localparam logic [3:0] CTRL_ITER_END = 4'd10;
  localparam logic [3:0] CTRL_END = 4'd11;
  localparam logic [3:0] CTRL_AR_ADD_REG = 4'd12;
  localparam logic [3:0] CTRL_STREAM = 4'd13;

  // Loop count sources
  localparam logic [1:0] COUNT_VALUE = 2'd0;
  localparam logic [1:0] COUNT_AR = 2'd1;
  localparam logic [1:0] COUNT_ITERATIONS = 2'd2;

  // Result codes
  localparam logic [3:0] RESULT_COMPLETE = 4'd0;
  localparam logic [3:0] RESULT_PIVOT = 4'd1;
  localparam logic [3:0] RESULT_FEATURE_PIVOT = 4'd2;
  localparam logic [3:0] RESULT_NAN = 4'd3;

  // Word sizes of a memory, in FP32 values
  localparam logic [1:0] SIZE_FOUR = 2'd0;
  localparam logic [1:0] SIZE_TWO = 2'd1;
  localparam logic [1:0] SIZE_ONE = 2'd2;

  // Lane view of an instruction, one clone for each pair of lanes
  typedef struct packed {
    logic        active;
    logic        clear;
    logic        stream;
    logic        fma_en;
    logic [4:0]  fma_dst;
    logic [5:0]  fma_a;
    logic [5:0]  fma_b;
    logic [5:0]  fma_c;
    logic        fma_neg_product;
    logic        fma_neg_addend;
    logic [1:0]  lane_mode;
    logic [3:0]  predicate_index;
    logic        predicate_skew;
    logic [3:0]  limit;
    logic [31:0] imm;
    logic        load_lanes;
    logic        load_split;
    logic        load_one;
    logic        load_all;
    logic        store_split;
    logic [4:0]  mem_rf;
    logic [1:0]  mem_size;
    logic [3:0]  mem_lane;
    logic        bc_lane;
    logic        mask_load;
    logic        rcp_copy;
    logic [4:0]  xfer_rf;
    logic [3:0]  xfer_lane;
    logic        nan_check;
  } lane_control_t;

  // Memory request as it leaves the sequencer, one cycle after issue
  typedef struct packed {
    logic        valid;
    logic [3:0]  op;
    logic [2:0]  select;
    logic [2:0]  spread;
    logic [12:0] address;
    logic [12:0] address_quad;
    logic [4:0]  rf;
    logic [1:0]  entry;
    logic        half;
    logic [3:0]  lane;
  } memory_request_t;

  // Memory request of the front end, which serves the narrow memories and knows no split or broadcast word access
  typedef struct packed {
    logic        valid;
    logic [2:0]  op;
    logic [2:0]  select;
    logic [12:0] address;
    logic [3:0]  rf;
    logic [1:0]  entry;
    logic [3:0]  lane;
  } frontend_request_t;

  // Start of a stream, in the issue cycle of its STREAM word
  typedef struct packed {
    logic        start;
    logic [12:0] value;
    logic [12:0] base;
    logic [12:0] source;
    logic [31:0] imm;
  } stream_start_t;

  // Micro-operation of the streamer, issued in the cycle it is presented
  // The bcw entry of the FMA issued two cycles later comes with it, because it must enter the broadcast tree then.
  typedef struct packed {
    logic                 valid;
    logic                 last;
    logic                 fma_en;
    logic [4:0]           fma_dst;
    logic [5:0]           fma_a;
    logic [5:0]           fma_b;
    logic [5:0]           fma_c;
    logic                 fma_neg_product;
    logic                 fma_neg_addend;
    logic [LANES_MAX-1:0] fma_lanes;
    logic [3:0]           mem_op;
    logic [4:0]           mem_rf;
    logic [LANES_MAX-1:0] mem_lanes;
    logic                 half;
    logic [2:0]           spread;
    logic [12:0]          address;
    logic [12:0]          address_quad;
    logic                 bcw_ahead_valid;
    logic [2:0]           bcw_ahead;
  } micro_t;

  // Lane reciprocal result in the return tree
  typedef struct packed {
    logic        valid;
    logic [3:0]  lane;
    logic [4:0]  entry;
    logic [31:0] value;
  } rcp_return_t;

  // Lane reciprocal result at a pair of lanes, decoded for the load ports
  typedef struct packed {
    logic [1:0]  lanes;
    logic [31:0] entries;
    logic [31:0] value;
  } rcp_write_t;

  // STREAM control value
  localparam int STREAM_PANEL_BIT = 7;

  // Triangle in 4x4 blocks, then the gradient words
  localparam int GROUPS = 24;
  localparam int BLOCK_WORDS = 1200;
  localparam int U_ROW_WORDS = 25;

  // Gradient accesses of a stream body, as the streamer's table names them
  typedef enum logic [1:0] {
    GRADIENT_LOAD = 2'd0,
    GRADIENT_STORE = 2'd1,
    TERM_LOAD = 2'd2,
    BROADCAST = 2'd3
  } gradient_kind_t;

  typedef struct packed {
    logic              present;
    gradient_kind_t    kind;
    logic              block;
    logic [1:0]        k;
    logic [1:0]        part;
    logic signed [1:0] delta;
  } gradient_slot_t;

  function automatic logic [1:0] word_size(input logic [2:0] select);
    case (select)
      SELECT_HESSIAN: return SIZE_FOUR;
      SELECT_TRACK: return SIZE_FOUR;
      SELECT_BEARING: return SIZE_TWO;
      SELECT_POSE: return SIZE_TWO;
      default: return SIZE_ONE;
    endcase
  endfunction

  // Lane l of a spread: which quad base it adds to (0 or 1) and its word offset from that base
  function automatic int spread_base(input logic [2:0] spread, input int lane);
    case (spread)
      SPREAD_QUADS, SPREAD_QUAD_SPLIT, SPREAD_QUAD_STRIDE: return lane / 4 == 1 ? 1 : 0;
      default: return 0;
    endcase
  endfunction

  function automatic int spread_offset(input logic [2:0] spread, input int lane);
    case (spread)
      SPREAD_LANES: return lane;
      SPREAD_SPLIT: return lane / 4;
      SPREAD_QUADS: return lane % 4;
      SPREAD_QUAD_STRIDE: return 4 * (lane % 4);
      default: return 0;
    endcase
  endfunction

  // Lanes 8 and 9 have no base in the quad spreads, which streams leave idle
  function automatic logic spread_reaches(input logic [2:0] spread, input int lane);
    case (spread)
      SPREAD_QUADS, SPREAD_QUAD_SPLIT, SPREAD_QUAD_STRIDE: return lane < 8;
      default: return 1'b1;
    endcase
  endfunction

endpackage
