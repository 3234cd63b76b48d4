// Engine definitions

package iue_engine_pkg;

  // Microprogram word
  localparam int UCODE_WORD_BITS = 132;
  localparam int UCODE_ADDRESS_BITS = 15;

  typedef logic [UCODE_WORD_BITS-1:0] ucode_word_t;

  // Address registers
  localparam int AR_COUNT = 16;
  typedef logic [UCODE_ADDRESS_BITS-1:0] ucode_address_t;

  // Fields from bit 131 down to bit 0
  typedef struct packed {
    logic [31:0] imm;
    logic [3:0]  pred_ar;
    logic        loop_end;
    logic [1:0]  loop_count_mode;
    logic [12:0] ctrl_value;
    logic [3:0]  ctrl_src;
    logic [3:0]  ctrl_ar;
    logic [3:0]  ctrl_op;
    logic [3:0]  xfer_rf;
    logic [3:0]  xfer_lane_ar;
    logic [2:0]  xfer_op;
    logic [1:0]  mem_entry;
    logic [3:0]  mem_lane_ar;
    logic [3:0]  mem_rf;
    logic [12:0] mem_offset;
    logic [3:0]  mem_ar;
    logic [2:0]  mem_sel;
    logic [2:0]  mem_op;
    logic [1:0]  lane_mode;
    logic        fma_neg_addend;
    logic        fma_neg_product;
    logic [4:0]  fma_c;
    logic [4:0]  fma_b;
    logic [4:0]  fma_a;
    logic [3:0]  fma_dst;
    logic        fma_en;
  } instruction_t;

  // Operand codes
  localparam logic [4:0] OPERAND_BC = 5'd16;
  localparam logic [4:0] OPERAND_IMM = 5'd17;
  localparam logic [4:0] OPERAND_ZERO = 5'd18;
  localparam logic [4:0] OPERAND_ONE = 5'd19;

  // Lane modes
  localparam logic [1:0] LANES_ALL = 2'd0;
  localparam logic [1:0] LANES_PREDICATE = 2'd1;
  localparam logic [1:0] LANES_LIMIT = 2'd2;
  localparam logic [1:0] LANES_BOTH = 2'd3;

  // Memory operations
  localparam logic [2:0] MEM_NONE = 3'd0;
  localparam logic [2:0] MEM_LOAD_LANES = 3'd1;
  localparam logic [2:0] MEM_STORE_LANES = 3'd2;
  localparam logic [2:0] MEM_LOAD_ONE = 3'd3;
  localparam logic [2:0] MEM_STORE_ONE = 3'd4;
  localparam logic [2:0] MEM_LOAD_ALL = 3'd5;
  localparam logic [2:0] MEM_LOAD_BC = 3'd6;

  // Memory codes
  localparam logic [2:0] SELECT_HESSIAN = 3'd0;
  localparam logic [2:0] SELECT_TRACK = 3'd1;
  localparam logic [2:0] SELECT_BEARING = 3'd2;
  localparam logic [2:0] SELECT_POSE = 3'd3;
  localparam logic [2:0] SELECT_GRADIENT = 3'd4;

  // Transfer operations
  localparam logic [2:0] XFER_NONE = 3'd0;
  localparam logic [2:0] XFER_BC_LANE = 3'd1;
  localparam logic [2:0] XFER_BC_IMM = 3'd2;
  localparam logic [2:0] XFER_RCP = 3'd3;
  localparam logic [2:0] XFER_RSQRT = 3'd4;
  localparam logic [2:0] XFER_MASK_LOAD = 3'd5;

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

  // Hessian banks
  localparam int BANKS = 12;

  // Lane view of an instruction, one clone for each pair of lanes
  typedef struct packed {
    logic        active;
    logic        clear;
    logic        fma_en;
    logic [3:0]  fma_dst;
    logic [4:0]  fma_a;
    logic [4:0]  fma_b;
    logic [4:0]  fma_c;
    logic        fma_neg_product;
    logic        fma_neg_addend;
    logic [1:0]  lane_mode;
    logic [3:0]  predicate_index;
    logic [3:0]  limit;
    logic [31:0] imm;
    logic        load_lanes;
    logic        load_one;
    logic        load_all;
    logic [3:0]  mem_rf;
    logic [1:0]  mem_size;
    logic [3:0]  mem_lane;
    logic        bc_lane;
    logic        mask_load;
    logic [3:0]  xfer_rf;
    logic [3:0]  xfer_lane;
    logic        nan_check;
  } lane_control_t;

  // Memory request as it leaves the sequencer, one cycle after issue
  typedef struct packed {
    logic        valid;
    logic [2:0]  op;
    logic [2:0]  select;
    logic [12:0] address;
    logic [3:0]  rf;
    logic [1:0]  entry;
    logic [3:0]  lane;
  } memory_request_t;

  function automatic logic [1:0] word_size(input logic [2:0] select);
    case (select)
      SELECT_HESSIAN: return SIZE_FOUR;
      SELECT_TRACK: return SIZE_FOUR;
      SELECT_BEARING: return SIZE_TWO;
      SELECT_POSE: return SIZE_TWO;
      default: return SIZE_ONE;
    endcase
  endfunction

endpackage
