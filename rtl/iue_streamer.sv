// Streamer

module iue_streamer
  import iue_engine_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   stop,

  input  logic                   start,
  input  logic [12:0]            ctrl_value,
  input  logic [31:0]            imm,
  input  logic [12:0]            ar_base,
  input  logic [12:0]            ar_source,

  output logic                   busy,
  output logic                   last,
  output logic                   fma_en,
  output logic [4:0]             fma_dst,
  output logic [5:0]             fma_a,
  output logic [5:0]             fma_b,
  output logic [5:0]             fma_c,
  output logic                   fma_neg_product,
  output logic                   fma_neg_addend,
  output logic [LANES-1:0]       fma_lanes,
  output logic [LANES-1:0]       mem_lanes,
  output logic [3:0]             mem_op,
  output logic [4:0]             mem_rf,
  output logic                   bcw_half,
  output logic [2:0]             spread,
  output logic [12:0]            address,
  output logic [12:0]            address_quad,
  output logic                   bcw_ahead_valid,
  output logic [2:0]             bcw_ahead
);

  localparam int QUADS = LANES >= 8 ? 2 : 1;
  localparam int WORDS = 4 * QUADS;
  localparam int WORD_SHIFT = QUADS == 2 ? 3 : 2;
  localparam int PART_LANES = QUADS == 2 ? 3 : 2;
  localparam int PROLOGUE = 9;

  // Window of steps around the current body
  localparam int STORE_A = 0;
  localparam int STORE_B = 1;
  localparam int CURRENT_A = 2;
  localparam int CURRENT_B = 3;
  localparam int NEXT_A = 4;
  localparam int NEXT_B = 5;
  localparam int SLOTS = 8;

  typedef struct packed {
    logic        valid;
    logic        new_group;
    logic        upper;
    logic [4:0]  row_block;
    logic [4:0]  group;
    logic [12:0] block0;
    logic [12:0] block1;
    logic [12:0] row;
  } step_t;

  // Accesses that the residue of a body selects
  typedef struct packed {
    logic [3:0] broadcast_a;
    logic [3:0] broadcast_b;
    logic [3:0] split_a;
    logic [3:0] split_b;
    logic [1:0] load_a;
    logic [1:0] load_b;
    logic [1:0] store_a;
    logic [1:0] store_b;
  } hits_t;

  typedef struct packed {
    logic             en;
    logic [4:0]       dst;
    logic [5:0]       a;
    logic [5:0]       b;
    logic [5:0]       c;
    logic             neg_product;
    logic [LANES-1:0] lanes;
  } fma_t;

  typedef struct packed {
    logic [3:0]       op;
    logic [4:0]       rf;
    logic             half;
    logic [LANES-1:0] lanes;
    logic [12:0]      base0;
    logic [12:0]      base1;
    logic [6:0]       extra;
    logic [2:0]       lane_stride;
    logic [4:0]       quad_stride;
    logic             final_op;
  } access_t;

  // First word of group g + shift in the block layout, less 4 (g + shift) when reduced
  function automatic logic [10:0] group_word(input logic [4:0] group, input int shift, input logic reduced,
                                             input int extra = 0);
    logic [10:0] word;
    word = '0;
    for (int index = 0; index < GROUPS; index++) begin
      if (group == 5'(index)) begin
        word = 11'(96 * (index + shift) - 2 * (index + shift) * (index + shift - 1)
                   - (reduced ? 4 * (index + shift) : 0) + extra);
      end
    end
    return word;
  endfunction

  function automatic logic [LANES-1:0] quad_lanes(input int quad);
    return LANES'(4'hf) << (4 * quad);
  endfunction

  function automatic logic [4:0] ring(input int offset, input int period);
    return 5'(((offset % period) + period) % period);
  endfunction

  // Residue of a body offset, for the body of 24 or of 32 cycles
  function automatic logic [4:0] at(input int offset, input logic is_factor);
    return is_factor ? ring(offset, 32) : ring(offset, 24);
  endfunction

  function automatic hits_t residue_hits(input logic [4:0] residue, input logic is_factor);
    hits_t hits;
    hits = '0;
    for (int k = 0; k < 4; k++) begin
      if (k < 3 || is_factor) begin
        hits.broadcast_a[k] = residue == at(8 * k - 11, is_factor);
        hits.broadcast_b[k] = residue == at(8 * k - 10, is_factor);
        hits.split_a[k] = residue == at(8 * k - 12, is_factor);
        hits.split_b[k] = residue == at(8 * k - 4, is_factor);
      end
    end
    for (int quad = 0; quad < 2; quad++) begin
      hits.load_a[quad] = residue == at(-15 - quad, is_factor);
      hits.load_b[quad] = residue == at(-6 + quad, is_factor);
      hits.store_a[quad] = residue == at(-1 + quad, is_factor);
      hits.store_b[quad] = residue == at(3 + 4 * quad, is_factor);
    end
    return hits;
  endfunction

  // Word register of the step in a window slot, from the phase of the current body
  function automatic logic [1:0] register_of(input logic [1:0] phase, input int slot);
    return 2'((int'(phase) + slot + 1) % 3);
  endfunction

  // Control state
  logic             active;
  logic             prologue;
  logic [3:0]       countdown;
  logic [4:0]       residue;
  logic [4:0]       residue_next;
  hits_t            hits;
  logic [1:0]       phase;
  logic [2:0]       fill;
  logic             shift;
  logic             setup;

  // Descriptor of the stream
  logic             factor;
  logic             panel;
  logic             gradient;
  logic [4:0]       first;
  logic [12:0]      hessian;
  logic [12:0]      source;
  logic [12:0]      panel_base;
  logic [4:0]       period_last;

  logic             start_factor;
  logic             start_panel;
  logic [4:0]       start_first;
  logic [12:0]      start_source;

  step_t            window [SLOTS];
  step_t            first_step;
  step_t            seed;
  step_t            generated;
  step_t            placed;
  logic [2:0]       filled;

  // Gradient part
  logic             gradient_active;
  logic signed [2:0] gradient_body;
  logic [5:0]       gradient_residue;
  logic [3:0][1:0]  gradient_role;
  logic signed [2:0] stay_body;
  logic [5:0]       stay_residue;
  logic [4:0]       first_word;
  logic [2:0]       gradient_blocks;
  logic [2:0]       gradient_bodies;
  logic [12:0]      gradient_base;
  logic [12:0]      term_base;
  logic [12:0]      stay_address;
  logic             trigger;

  logic signed [2:0] table_next_body;
  logic [5:0]       table_next_residue;
  logic signed [2:0] table_stay_body;
  logic [5:0]       table_stay_residue;
  logic [3:0][1:0]  table_role;
  gradient_slot_t   table_slot;
  gradient_slot_t   slot;
  logic [5:0]       residue_ahead;

  fma_t             block_fma;
  fma_t             gradient_fma;
  access_t          block_access;
  access_t          gradient_access;
  fma_t             fma_next;
  access_t          access_next;
  logic             final_op;
  logic [2:0]       spread_next;
  logic [12:0]      address_next;
  logic [12:0]      address_quad_next;

  logic             block_ahead_valid;
  logic [2:0]       block_ahead;
  logic             gradient_ahead_valid;
  logic [2:0]       gradient_ahead;

  // Decode the STREAM word
  assign start_factor = ctrl_value[1];
  assign start_panel = ctrl_value[1] && ctrl_value[STREAM_PANEL_BIT];
  assign start_first = ctrl_value[6:2] + (start_factor ? ar_source[4:0] : 5'd0);
  assign start_source = start_panel ? imm[12:0] : ar_source;

  // Form the first step from the inputs, by lookup alone
  // The first micro-operation issues in the cycle after the STREAM word, as in the model, so its address and the
  // first step cannot wait for the descriptor registers.
  always_comb begin
    first_step = '0;
    first_step.valid = 1'b1;
    first_step.new_group = 1'b1;
    first_step.group = start_factor && !start_panel ? start_first + 5'd1 : start_first;
    first_step.row_block = start_factor ? start_first + 5'd1 : start_first;
    if (start_panel) begin
      first_step.block0 = ar_base + 13'(group_word(start_first, 0, 1'b0, 4));
    end else begin
      first_step.block0 = ar_base + 13'(group_word(start_first, start_factor ? 1 : 0, 1'b0));
    end
    if (start_factor) begin
      first_step.row = ar_base + 13'(group_word(start_first, 0, 1'b0, 4));
    end else begin
      first_step.row = start_source + {8'd0, start_first};
    end
  end

  // Form the next step in the slot that the window fills, its addresses a cycle later
  always_comb begin
    case (fill)
      3'(NEXT_B): seed = window[NEXT_A];
      3'(NEXT_B + 1): seed = window[NEXT_B];
      default: seed = window[NEXT_B + 1];
    endcase
  end

  always_comb begin
    logic [4:0] row_block;
    logic [4:0] group;

    generated = '0;
    if (panel) begin
      group = seed.group;
      row_block = seed.row_block + 5'd1;
      generated.valid = seed.valid && seed.row_block != 5'd23;
    end else if (seed.row_block != 5'd23) begin
      group = seed.group;
      row_block = seed.row_block + 5'd1;
      generated.valid = seed.valid;
      generated.upper = QUADS == 2 && seed.group != 5'd23;
    end else begin
      group = seed.group + 5'(QUADS);
      row_block = group;
      generated.valid = seed.valid && seed.group < 5'(GROUPS - QUADS);
      generated.new_group = 1'b1;
    end
    generated.group = group;
    generated.row_block = row_block;
  end

  always_comb begin
    case (filled)
      3'(NEXT_B): placed = window[NEXT_B];
      3'(NEXT_B + 1): placed = window[NEXT_B+1];
      default: placed = window[NEXT_B+2];
    endcase
    placed.block0 = hessian + 13'(group_word(placed.group, 0, 1'b1)) + {6'd0, placed.row_block, 2'b00};
    placed.block1 = QUADS == 2 ? hessian + 13'(group_word(placed.group, 1, 1'b1)) + {6'd0, placed.row_block, 2'b00}
                  : 13'd0;
    placed.row = factor ? panel_base + {6'd0, placed.row_block, 2'b00} : source + {8'd0, placed.row_block};
  end

  // Run the body counters
  // A reset or a failing commit (stop) clears the active state, so that no micro-operation issues into the next run.
  // A start must not arrive while busy.
  assign period_last = factor ? 5'd31 : 5'd23;
  assign shift = active && (prologue ? countdown == 4'd1 : residue == period_last);

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (active && final_op) begin
      active <= 1'b0;
    end
  end

  // Decode the residue a cycle ahead, to keep the compares off the address path
  assign residue_next = prologue || residue == period_last ? 5'd0 : residue + 5'd1;

  always_ff @(posedge clk) begin
    if (start) begin
      prologue <= 1'b1;
      countdown <= 4'(PROLOGUE);
      residue <= '0;
      phase <= 2'd1;
    end else if (active) begin
      hits <= residue_hits(residue_next, factor);
      if (prologue) begin
        countdown <= countdown - 4'd1;
        prologue <= countdown != 4'd1;
      end else begin
        residue <= residue_next;
      end
      if (shift) begin
        phase <= phase == 2'd0 ? 2'd2 : phase - 2'd1;
      end
    end
  end

  // Hold the descriptor
  always_ff @(posedge clk) begin
    if (start) begin
      factor <= start_factor;
      panel <= start_panel;
      gradient <= !start_panel && ctrl_value[0];
      first <= start_first;
      hessian <= ar_base;
      source <= start_source;
      panel_base <= ar_base + 13'(group_word(start_first, 0, 1'b1));
    end
  end

  // Fill the window one step a cycle, and move it on by a body
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      fill <= '0;
    end else if (start) begin
      fill <= 3'(NEXT_B);
    end else if (shift) begin
      fill <= 3'(NEXT_B + 1);
    end else if (active && fill != 3'd0) begin
      fill <= fill == 3'(SLOTS - 1) ? 3'd0 : fill + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop || start || shift || !active) begin
      filled <= '0;
    end else begin
      filled <= fill;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int index = 0; index < SLOTS; index++) begin
        window[index] <= '0;
      end
      window[NEXT_A] <= first_step;
    end else if (shift) begin
      for (int index = 0; index < SLOTS - 2; index++) begin
        window[index] <= window[index+2];
      end
      window[SLOTS-2] <= '0;
      window[SLOTS-1] <= '0;
    end else if (active) begin
      case (fill)
        3'(NEXT_B): window[NEXT_B] <= generated;
        3'(NEXT_B + 1): window[NEXT_B+1] <= generated;
        3'(NEXT_B + 2): window[NEXT_B+2] <= generated;
        default: ;
      endcase
      case (filled)
        3'(NEXT_B): window[NEXT_B] <= placed;
        3'(NEXT_B + 1): window[NEXT_B+1] <= placed;
        3'(NEXT_B + 2): window[NEXT_B+2] <= placed;
        default: ;
      endcase
    end
  end

  // Place the block FMAs: term k of A at 8k + e, of B four cycles later
  always_comb begin
    step_t      step;
    logic [1:0] k;
    logic       second;
    logic [1:0] entry;
    logic [1:0] register;

    k = residue[4:3];
    second = residue[2];
    entry = residue[1:0];
    step = second ? window[CURRENT_B] : window[CURRENT_A];
    register = second ? register_of(phase, CURRENT_B) : register_of(phase, CURRENT_A);
    block_fma = '0;
    if (active && !prologue && step.valid) begin
      block_fma.en = 1'b1;
      block_fma.dst = {1'b0, register, entry};
      block_fma.a = OPERAND_BCW + {3'd0, second, entry};
      block_fma.b = 6'd12 + {4'd0, k};
      block_fma.c = panel && k == 2'd0 ? OPERAND_ZERO : {2'b00, register, entry};
      block_fma.neg_product = !panel;
      block_fma.lanes = quad_lanes(0) | (step.upper ? quad_lanes(1) : '0);
    end
  end

  // Memory accesses of the block part
  function automatic access_t lane_access(input logic [3:0] op, input step_t step, input int quad,
                                          input logic [1:0] register);
    access_t access;
    access = '0;
    access.op = op;
    access.rf = {1'b0, register, 2'b00};
    access.lanes = quad_lanes(quad);
    access.base0 = step.block0;
    access.base1 = step.block1;
    access.lane_stride = 3'd1;
    return access;
  endfunction

  function automatic access_t broadcast_access(input step_t step, input int k, input logic half,
                                               input logic is_factor);
    access_t access;
    access = '0;
    access.op = ACCESS_LOAD_BCW;
    access.half = half;
    access.base0 = step.row;
    access.base1 = step.row;
    access.extra = is_factor ? 7'(k) : 7'(U_ROW_WORDS * k);
    return access;
  endfunction

  function automatic access_t split_access(input step_t step, input int k, input logic is_factor,
                                           input logic is_panel, input logic [12:0] panel_columns);
    access_t access;
    access = '0;
    access.op = ACCESS_LOAD_SPLIT;
    access.rf = 5'(12 + k);
    access.lanes = quad_lanes(0);
    if (QUADS == 2 && !is_panel && step.group != 5'd23) begin
      access.lanes = access.lanes | quad_lanes(1);
    end
    access.base0 = is_panel ? panel_columns : step.row;
    access.base1 = access.base0;
    access.extra = is_factor ? 7'(k) : 7'(U_ROW_WORDS * k);
    access.quad_stride = is_panel ? 5'd0 : is_factor ? 5'd4 : 5'd1;
    return access;
  endfunction

  always_comb begin
    block_access = '0;
    if (active && prologue) begin
      // Start state: the first body's loads packed into the cycles before its first FMA
      case (countdown)
        4'd9: if (!panel) block_access = lane_access(ACCESS_LOAD_LANES, window[NEXT_A], 0, register_of(phase, NEXT_A));
        4'd8: block_access = split_access(window[NEXT_A], 0, factor, panel, source);
        4'd7: if (window[NEXT_B].valid) block_access = broadcast_access(window[NEXT_B], 0, 1'b1, factor);
        4'd6: if (!panel && window[NEXT_B].valid) begin
          block_access = lane_access(ACCESS_LOAD_LANES, window[NEXT_B], 0, register_of(phase, NEXT_B));
        end
        4'd5: if (QUADS == 2 && !panel && window[NEXT_B].valid && window[NEXT_B].upper) begin
          block_access = lane_access(ACCESS_LOAD_LANES, window[NEXT_B], 1, register_of(phase, NEXT_B));
        end
        4'd4: block_access = split_access(window[NEXT_A], 1, factor, panel, source);
        4'd3: block_access = broadcast_access(window[NEXT_A], 1, 1'b0, factor);
        4'd2: if (window[NEXT_B].valid) block_access = broadcast_access(window[NEXT_B], 1, 1'b1, factor);
        default: block_access = '0;
      endcase
    end else if (active) begin
      for (int k = 0; k < 4; k++) begin
        // Broadcast rows of term k, half 0 for A and half 1 for B
        if (hits.broadcast_a[k]) begin
          if (8 * k - 11 < 0 && window[NEXT_A].valid) begin
            block_access = broadcast_access(window[NEXT_A], k, 1'b0, factor);
          end else if (8 * k - 11 >= 0 && window[CURRENT_A].valid) begin
            block_access = broadcast_access(window[CURRENT_A], k, 1'b0, factor);
          end
        end
        if (hits.broadcast_b[k]) begin
          if (8 * k - 10 < 0 && window[NEXT_B].valid) begin
            block_access = broadcast_access(window[NEXT_B], k, 1'b1, factor);
          end else if (8 * k - 10 >= 0 && window[CURRENT_B].valid) begin
            block_access = broadcast_access(window[CURRENT_B], k, 1'b1, factor);
          end
        end

        // Column operands of a new group, between the last reader of the old one and the first of the new
        if (hits.split_a[k]) begin
          if (8 * k - 12 < 0 && window[NEXT_A].valid && window[NEXT_A].new_group) begin
            block_access = split_access(window[NEXT_A], k, factor, panel, source);
          end else if (8 * k - 12 >= 0 && window[CURRENT_A].valid && window[CURRENT_A].new_group) begin
            block_access = split_access(window[CURRENT_A], k, factor, panel, source);
          end
        end
        if (hits.split_b[k]) begin
          if (8 * k - 4 < 0 && window[NEXT_B].valid && window[NEXT_B].new_group) begin
            block_access = split_access(window[NEXT_B], k, factor, panel, source);
          end else if (8 * k - 4 >= 0 && window[CURRENT_B].valid && window[CURRENT_B].new_group) begin
            block_access = split_access(window[CURRENT_B], k, factor, panel, source);
          end
        end
      end

      for (int quad = 0; quad < QUADS; quad++) begin
        // Block words in, one access a quad
        if (!panel && hits.load_a[quad] && window[NEXT_A].valid
            && (quad == 0 || window[NEXT_A].upper)) begin
          block_access = lane_access(ACCESS_LOAD_LANES, window[NEXT_A], quad, register_of(phase, NEXT_A));
        end
        if (!panel && hits.load_b[quad] && window[NEXT_B].valid
            && (quad == 0 || window[NEXT_B].upper)) begin
          block_access = lane_access(ACCESS_LOAD_LANES, window[NEXT_B], quad, register_of(phase, NEXT_B));
        end

        // Block words out, the last of them ending the stream
        if (quad == 0 && hits.store_a[0] && window[CURRENT_A].valid) begin
          block_access = lane_access(ACCESS_STORE_LANES, window[CURRENT_A], 0, register_of(phase, CURRENT_A));
          block_access.final_op = !window[CURRENT_B].valid && !window[CURRENT_A].upper;
        end
        if (quad == 1 && hits.store_a[1] && window[STORE_A].valid && window[STORE_A].upper) begin
          block_access = lane_access(ACCESS_STORE_LANES, window[STORE_A], 1, register_of(phase, STORE_A));
          block_access.final_op = !window[STORE_B].valid;
        end
        if (hits.store_b[quad] && window[STORE_B].valid && (quad == 0 || window[STORE_B].upper)) begin
          block_access = lane_access(ACCESS_STORE_LANES, window[STORE_B], quad, register_of(phase, STORE_B));
          block_access.final_op = !window[CURRENT_A].valid && (quad == 1 || !window[STORE_B].upper);
        end
      end
    end
  end

  // Gradient part: its start, register roles and body template come from the generated table
  iue_stream_table #(
    .LANES (LANES)
  ) u_table (
    .factor       (factor),
    .first        (first),
    .next_body    (table_next_body),
    .next_residue (table_next_residue),
    .stay_body    (table_stay_body),
    .stay_residue (table_stay_residue),
    .role         (table_role),
    .residue      (residue_ahead),
    .slot         (table_slot)
  );

  // Derive the gradient words once a stream has started
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      setup <= 1'b0;
    end else begin
      setup <= start;
    end
  end

  always_ff @(posedge clk) begin
    logic [4:0] word;
    logic [4:0] blocks;
    if (setup) begin
      word = factor ? first + 5'd1 : first;
      blocks = 5'((GROUPS - int'(word) + WORDS - 1) >> WORD_SHIFT);
      first_word <= word;
      gradient_blocks <= blocks[2:0];
      gradient_bodies <= 3'((blocks + 5'd1) >> 1);
      gradient_base <= hessian + 13'(BLOCK_WORDS) + {8'd0, word};
      term_base <= factor ? panel_base + {6'd0, word, 2'b00} : source + {8'd0, word};
      stay_address <= factor ? hessian + 13'(BLOCK_WORDS) + {8'd0, first} : source + 13'(U_ROW_WORDS + 24);
    end
  end

  // Start the gradient counters in the last block body
  assign trigger = active && gradient && !prologue && residue == 5'd0 && window[CURRENT_A].valid
                && !window[NEXT_A].valid;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      gradient_active <= 1'b0;
    end else if (start) begin
      gradient_active <= 1'b0;
    end else if (trigger) begin
      gradient_active <= 1'b1;
    end else if (gradient_access.final_op) begin
      gradient_active <= 1'b0;
    end
  end

  // Look the template up a cycle ahead of its use
  always_comb begin
    if (trigger) begin
      residue_ahead = table_next_residue;
    end else if (gradient_residue == (factor ? 6'd33 : 6'd25)) begin
      residue_ahead = '0;
    end else begin
      residue_ahead = gradient_residue + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      gradient_body <= table_next_body;
      gradient_role <= table_role;
      stay_body <= table_stay_body;
      stay_residue <= table_stay_residue;
    end else if (gradient_active && residue_ahead == 6'd0) begin
      gradient_body <= gradient_body + 3'sd1;
    end
    if (trigger || gradient_active) begin
      gradient_residue <= residue_ahead;
      slot <= table_slot;
    end
  end

  // Lanes of gradient block i whose words lie before the end of the triangle
  function automatic logic [LANES-1:0] word_lanes(input logic [4:0] word, input logic [2:0] block);
    logic [5:0] left;
    logic [LANES-1:0] lanes;
    left = 6'(GROUPS) - {1'b0, word} - ({3'd0, block} << WORD_SHIFT);
    lanes = '0;
    for (int lane = 0; lane < WORDS; lane++) begin
      lanes[lane] = 6'(lane) < left;
    end
    return lanes;
  endfunction

  function automatic logic [LANES-1:0] part_lanes(input logic [1:0] part, input logic is_factor);
    logic [LANES-1:0] lanes;
    lanes = '0;
    for (int lane = 0; lane < WORDS; lane++) begin
      lanes[lane] = !is_factor || (lane >= PART_LANES * int'(part) && lane < PART_LANES * (int'(part) + 1));
    end
    return lanes;
  endfunction

  always_comb begin
    logic signed [3:0] owner;
    logic [2:0]        block;
    logic [LANES-1:0]  lanes;
    logic              exists;

    owner = 4'(gradient_body) - 4'(slot.delta);
    block = {owner[1:0], slot.block};
    exists = owner >= 4'sd0 && owner < $signed({1'b0, gradient_bodies})
          && (!slot.block || {owner[1:0], 1'b1} < gradient_blocks);
    lanes = word_lanes(first_word, block);
    gradient_access = '0;
    if (gradient_active && slot.present && exists) begin
      case (slot.kind)
        GRADIENT_LOAD, GRADIENT_STORE: begin
          gradient_access.op = slot.kind == GRADIENT_LOAD ? ACCESS_LOAD_LANES : ACCESS_STORE_LANES;
          gradient_access.rf = {1'b0, gradient_role[slot.block], 2'b00};
          gradient_access.lanes = lanes;
          gradient_access.base0 = gradient_base;
          gradient_access.extra = 7'(block) << WORD_SHIFT;
          gradient_access.lane_stride = 3'd1;
          gradient_access.quad_stride = 5'd4;
          gradient_access.final_op = slot.kind == GRADIENT_STORE && owner == $signed({1'b0, gradient_bodies - 3'd1})
                                  && (slot.block || {owner[1:0], 1'b1} >= gradient_blocks);
        end
        TERM_LOAD: begin
          gradient_access.op = ACCESS_LOAD_LANES;
          gradient_access.rf = {1'b0, gradient_role[2 + slot.block], 2'b00};
          gradient_access.lanes = lanes & part_lanes(slot.part, factor);
          gradient_access.base0 = term_base;
          if (factor) begin
            gradient_access.extra = (7'(block) << (WORD_SHIFT + 2)) + 7'(slot.k);
            gradient_access.lane_stride = 3'd4;
            gradient_access.quad_stride = 5'd16;
          end else begin
            gradient_access.extra = (7'(block) << WORD_SHIFT) + 7'(slot.k) * 7'(U_ROW_WORDS);
            gradient_access.lane_stride = 3'd1;
            gradient_access.quad_stride = 5'd4;
          end
          if (gradient_access.lanes == '0) begin
            gradient_access = '0;
          end
        end
        default: begin
          gradient_access.op = ACCESS_LOAD_BCW;
          gradient_access.base0 = source;
          gradient_access.extra = 7'(slot.k) * 7'(U_ROW_WORDS) + 7'd24;
        end
      endcase
      gradient_access.base1 = gradient_access.base0;
    end

    // The bcw half that stays for the whole part
    if (gradient_active && gradient_body == stay_body && gradient_residue == stay_residue) begin
      gradient_access = '0;
      gradient_access.op = ACCESS_LOAD_BCW;
      gradient_access.half = !factor;
      gradient_access.base0 = stay_address;
      gradient_access.base1 = stay_address;
    end
  end

  // Place the gradient FMAs, two blocks a body of 8K + 2 cycles
  always_comb begin
    logic [1:0] k;
    logic       second;
    logic [1:0] entry;
    logic [2:0] block;

    k = gradient_residue[4:3];
    second = gradient_residue[2];
    entry = gradient_residue[1:0];
    block = {gradient_body[1:0], second};
    gradient_fma = '0;
    if (gradient_active && !gradient_body[2] && {1'b0, gradient_body[1:0]} < gradient_bodies
        && gradient_residue < (factor ? 6'd32 : 6'd24) && block < gradient_blocks) begin
      gradient_fma.en = 1'b1;
      gradient_fma.dst = {1'b0, gradient_role[second], entry};
      if (factor) begin
        gradient_fma.a = OPERAND_BCW + {4'd0, k};
      end else begin
        gradient_fma.a = k == 2'd1 ? OPERAND_BCW + 6'd4 : OPERAND_BCW;
      end
      gradient_fma.b = {2'b00, gradient_role[2 + second], entry};
      gradient_fma.c = {2'b00, gradient_role[second], entry};
      gradient_fma.neg_product = 1'b1;
      gradient_fma.lanes = word_lanes(first_word, block);
    end
  end

  // Merge the two parts, which never meet in a cycle
  assign fma_next = block_fma | gradient_fma;
  assign access_next = block_access | gradient_access;
  assign final_op = gradient ? gradient_access.final_op : block_access.final_op;

  // Give the base of each quad and the spread that steps from it to each lane
  always_comb begin
    logic [6:0] quad_offset;
    quad_offset = access_next.extra + 7'(access_next.quad_stride);
    address_next = access_next.base0 + {6'd0, access_next.extra};
    address_quad_next = QUADS == 2 ? access_next.base1 + {6'd0, quad_offset} : 13'd0;
    if (access_next.op == ACCESS_LOAD_SPLIT) begin
      spread_next = SPREAD_QUAD_SPLIT;
    end else if (access_next.lane_stride == 3'd4) begin
      spread_next = SPREAD_QUAD_STRIDE;
    end else begin
      spread_next = SPREAD_QUADS;
    end
  end

  // Name the bcw entry of the block FMA two cycles on
  // The broadcast tree needs the entry two cycles before the FMA issues. A block FMA at residue r reads entry r mod 8,
  // and a body that ends within the two cycles hands over to the step in the next body's first slot.
  always_comb begin
    logic [4:0] residue_on;
    step_t      step_on;
    residue_on = residue + 5'd2;
    step_on = residue_on[2] ? window[CURRENT_B] : window[CURRENT_A];
    block_ahead = residue_on[2:0];
    if (prologue) begin
      step_on = window[NEXT_A];
      block_ahead = countdown == 4'd1 ? 3'd1 : 3'd0;
    end else if (residue >= period_last - 5'd1) begin
      step_on = window[NEXT_A];
      block_ahead = residue == period_last ? 3'd1 : 3'd0;
    end
    block_ahead_valid = active && (!prologue || countdown <= 4'd2) && step_on.valid;
  end

  // Name the bcw entry of the gradient FMA two cycles on, from the gradient counters stepped twice
  // No gradient FMA follows the trigger within two cycles, because every table start lies a body or more ahead.
  always_comb begin
    logic signed [2:0] body_on;
    logic [5:0]        residue_on;
    logic [1:0]        k;
    body_on = gradient_body;
    residue_on = gradient_residue + 6'd2;
    if (gradient_residue == (factor ? 6'd33 : 6'd25)) begin
      residue_on = 6'd1;
      body_on = gradient_body + 3'sd1;
    end else if (gradient_residue == (factor ? 6'd32 : 6'd24)) begin
      residue_on = 6'd0;
      body_on = gradient_body + 3'sd1;
    end
    k = residue_on[4:3];
    gradient_ahead = factor ? {1'b0, k} : k == 2'd1 ? 3'd4 : 3'd0;
    gradient_ahead_valid = gradient_active && !body_on[2] && {1'b0, body_on[1:0]} < gradient_bodies
                        && residue_on < (factor ? 6'd32 : 6'd24) && {body_on[1:0], residue_on[2]} < gradient_blocks;
  end

  // Register the micro-operation
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      busy <= 1'b0;
      last <= 1'b0;
    end else begin
      busy <= start || active;
      last <= !start && active && final_op;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fma_en <= 1'b0;
      fma_dst <= '0;
      fma_a <= '0;
      fma_b <= '0;
      fma_c <= '0;
      fma_neg_product <= 1'b0;
      fma_lanes <= '0;
      mem_lanes <= '0;
      mem_op <= ACCESS_LOAD_BCW;
      mem_rf <= '0;
      bcw_half <= 1'b0;
      spread <= SPREAD_QUADS;
      address <= first_step.row;
      address_quad <= '0;
      bcw_ahead_valid <= 1'b0;
      bcw_ahead <= '0;
    end else begin
      fma_en <= fma_next.en;
      fma_dst <= fma_next.dst;
      fma_a <= fma_next.a;
      fma_b <= fma_next.b;
      fma_c <= fma_next.c;
      fma_neg_product <= fma_next.neg_product;
      fma_lanes <= fma_next.lanes;
      mem_lanes <= access_next.lanes;
      mem_op <= access_next.op;
      mem_rf <= access_next.rf;
      bcw_half <= access_next.half;
      spread <= spread_next;
      address <= address_next;
      address_quad <= address_quad_next;
      bcw_ahead_valid <= block_ahead_valid || gradient_ahead_valid;
      bcw_ahead <= block_ahead_valid ? block_ahead : gradient_ahead;
    end
  end

  assign fma_neg_addend = 1'b0;

`ifndef SYNTHESIS
  // Check that the block and gradient parts never issue in one cycle
  always_ff @(posedge clk) begin
    if (rst_n && active && !start) begin
      assert (!(block_fma.en && gradient_fma.en)) else $error("streamer: block and gradient FMAs in one cycle");
      assert (block_access.op == ACCESS_NONE || gradient_access.op == ACCESS_NONE)
        else $error("streamer: block and gradient accesses in one cycle");
    end
  end
`endif

endmodule
