// Engine 2 definitions

package iue_engine2_pkg;

  // Operand codes of the 32-entry word: rf 0 to 31, then bc, imm, zero, one and bcw 0 to 7
  localparam logic [5:0] OPERAND_ZERO = 6'd34;
  localparam logic [5:0] OPERAND_BCW = 6'd36;

  // Memory operations of a micro-operation
  localparam logic [3:0] MICRO_NONE = 4'd0;
  localparam logic [3:0] MICRO_LOAD_LANES = 4'd1;
  localparam logic [3:0] MICRO_STORE_LANES = 4'd2;
  localparam logic [3:0] MICRO_LOAD_BCW = 4'd7;
  localparam logic [3:0] MICRO_LOAD_SPLIT = 4'd8;

  // Address spreads, as the crossbar numbers them: lane l of quad q takes the base of q plus j = l mod 4 (quads),
  // the base alone (quad split) or plus 4 j (quad stride)
  localparam logic [2:0] SPREAD_QUADS = 3'd2;
  localparam logic [2:0] SPREAD_QUAD_SPLIT = 3'd3;
  localparam logic [2:0] SPREAD_QUAD_STRIDE = 3'd4;

  // STREAM control value
  localparam int STREAM_PANEL_BIT = 7;

  // Triangle in 4x4 blocks, then the gradient words
  localparam int GROUPS = 24;
  localparam int BLOCK_WORDS = 1200;
  localparam int U_ROW_WORDS = 25;

  // Gradient accesses of a body, as the table names them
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

endpackage
