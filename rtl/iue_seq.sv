// Sequencer

module iue_seq
  import iue_pkg::*;
  import iue_engine_pkg::*;
#(
  parameter int LANES = iue_pkg::LANES
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     engine_start,
  input  logic [2:0]               engine_iterations,
  output logic                     engine_done,
  output logic [3:0]               engine_result_code,
  output logic [7:0]               engine_result_index,
  output logic [2:0]               engine_iterations_done,
  output logic [31:0]              engine_cycles_last,
  output logic [31:0]              engine_cycles_max,
  output logic                     engine_iteration_end,

  output stream_start_t            stream_start,
  output logic                     stream_stop,
  input  micro_t                   micro,

  output lane_control_t [(LANES+1)/2-1:0] lane_control,
  output logic [LANES-1:0]         lane_stream_fma,
  output logic [LANES-1:0]         lane_stream_memory,
  output logic                     rcp_lanes_valid,
  output logic                     rcp_lanes_rsqrt,
  output logic [4:0]               rcp_lanes_entry,
  output logic [3:0]               rcp_lanes_limit,
  output memory_request_t          request,
  output logic                     bc_imm_valid,
  output fp32_t                    bc_imm,
  output logic                     rcp_valid,
  output logic                     rcp_rsqrt,
  output logic                     bc_lane_valid,
  output logic                     bcw_select_valid,
  output logic [2:0]               bcw_select,
  input  fp32_t                    bc,
  input  logic [LANES-1:0]         lane_nan_report
);

  localparam int PAIRS = (LANES + 1) / 2;
  localparam int LOOP_DEPTH = 4;
  localparam int COMMIT_STAGES = 2;

  typedef struct packed {
    logic        valid;
    logic [3:0]  op;
    logic        pivot_failed;
    logic [7:0]  index;
  } commit_t;

  logic            running;
  logic            fetching;
  logic [2:0]      iterations;
  logic            iterations_above_one;

  ucode_address_t  pc;
  ucode_address_t  pc_next;
  ucode_address_t  fetch_address;
  ucode_word_t     rom_word;
  instruction_t    fetched;
  ucode_address_t  fetched_skip;

  instruction_t    ir;
  logic            issue;
  logic            ir_stream;
  ucode_address_t  ir_address;
  ucode_address_t  ir_skip;
  logic            ir_empty_loop;
  logic            ir_value_above_one;
  logic            fetched_count_zero;

  logic            streaming;
  logic            micro_issue;
  logic            fetch_held;

  logic [12:0]     ar [AR_COUNT];
  logic [12:0]     ar_next [AR_COUNT];
  logic [AR_COUNT-1:0] ar_above_one;
  logic [AR_COUNT-1:0] ar_next_zero;
  logic [3:0]      limit;
  logic [3:0]      limit_next;

  ucode_address_t  loop_start [LOOP_DEPTH];
  logic [12:0]     loop_remaining [LOOP_DEPTH];
  logic [LOOP_DEPTH-1:0] loop_above_one;
  logic [2:0]      loop_depth;
  ucode_address_t  loop_start_next [LOOP_DEPTH];
  logic [12:0]     loop_remaining_next [LOOP_DEPTH];
  logic [LOOP_DEPTH-1:0] loop_above_one_next;
  logic [2:0]      loop_depth_next;

  logic            is_loop;
  logic [12:0]     count;
  logic            count_above_one;
  logic            skip;
  logic            push;
  logic            fetched_end;

  logic            split_access;
  logic [3:0]      access;

  logic            bc_positive;
  logic            pivot_failed;
  logic            stop_issue;
  commit_t         commit_pipe [COMMIT_STAGES];
  commit_t         commit;
  logic            nan_failed;
  logic            finishing;
  logic            iteration_ending;
  logic [31:0]     cycle;
  logic [31:0]     iteration_begin;
  logic [31:0]     iteration_cycles;

  // Hold the fetch from the STREAM's issue to the last micro-operation
  // The word after the STREAM is fetched again in the cycle of the last micro-operation, with its loop end and
  // empty-loop flag, so the instruction register needs no hold. The hold comes from registers alone and meets
  // the path through the ROM only where the fetch enables a loop end.
  assign micro_issue = streaming && micro.valid;
  assign fetch_held = (issue && ir_stream) || (streaming && !(micro.valid && micro.last));

  // Evaluate the count of a loop at issue
  assign is_loop = issue && ir.ctrl_op == CTRL_LOOP;

  always_comb begin
    case (ir.loop_count_mode)
      COUNT_AR: begin
        count = ar[ir.ctrl_src];
        count_above_one = ar_above_one[ir.ctrl_src];
      end
      COUNT_ITERATIONS: begin
        count = 13'(iterations);
        count_above_one = iterations_above_one;
      end
      default: begin
        count = ir.ctrl_value;
        count_above_one = ir_value_above_one;
      end
    endcase
  end

  // Fetch the skip target in the same cycle as the loop issues, so an empty loop costs no cycle
  // Whether the count is zero is found at fetch from the address registers as they will be at issue, which keeps the
  // compare out of the loop from the instruction register through the ROM.
  assign skip = issue && ir_empty_loop;
  assign push = is_loop && !ir_empty_loop;
  assign fetch_address = skip ? ir_skip : pc;

  iue_ucode_rom #(
    .LANES (LANES)
  ) u_rom (
    .address (fetch_address),
    .word    (rom_word)
  );

  iue_ucode_skip #(
    .LANES (LANES)
  ) u_skip (
    .address      (fetch_address),
    .skip_address (fetched_skip)
  );

  assign fetched = instruction_t'(rom_word);
  assign fetched_end = fetching && !fetch_held && fetched.loop_end;

  // Push the issuing loop, then close or repeat the innermost loop at a fetched end
  // Each level keeps a flag for a remaining count above one, so the fetch decision needs no compare.
  always_comb begin
    logic [2:0] top;
    loop_start_next = loop_start;
    loop_remaining_next = loop_remaining;
    loop_above_one_next = loop_above_one;
    loop_depth_next = loop_depth;
    pc_next = fetch_address + 1'b1;
    if (push) begin
      loop_start_next[loop_depth[1:0]] = ir_address + 1'b1;
      loop_remaining_next[loop_depth[1:0]] = count;
      loop_above_one_next[loop_depth[1:0]] = count_above_one;
      loop_depth_next = loop_depth + 3'd1;
    end
    top = loop_depth_next - 3'd1;
    if (fetched_end) begin
      if (loop_above_one_next[top[1:0]]) begin
        loop_remaining_next[top[1:0]] = loop_remaining_next[top[1:0]] - 13'd1;
        loop_above_one_next[top[1:0]] = loop_remaining_next[top[1:0]] > 13'd1;
        pc_next = loop_start_next[top[1:0]];
      end else begin
        loop_depth_next = top;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_depth <= '0;
    end else if (engine_start) begin
      loop_depth <= '0;
    end else begin
      loop_depth <= loop_depth_next;
    end
  end

  always_ff @(posedge clk) begin
    loop_start <= loop_start_next;
    loop_remaining <= loop_remaining_next;
    loop_above_one <= loop_above_one_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc <= '0;
    end else if (engine_start) begin
      pc <= '0;
    end else if (fetching && !fetch_held) begin
      pc <= pc_next;
    end
  end

  // Load the instruction register
  always_ff @(posedge clk) begin
    if (!rst_n || engine_start) begin
      issue <= 1'b0;
    end else begin
      issue <= fetching && !fetch_held && !stop_issue;
    end
  end

  always_comb begin
    case (fetched.loop_count_mode)
      COUNT_AR: fetched_count_zero = ar_next_zero[fetched.ctrl_src];
      COUNT_ITERATIONS: fetched_count_zero = 1'b0;
      default: fetched_count_zero = fetched.ctrl_value == 13'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    ir <= fetched;
    ir_stream <= fetched.ctrl_op == CTRL_STREAM;
    ir_address <= fetch_address;
    ir_skip <= fetched_skip;
    ir_empty_loop <= fetched.ctrl_op == CTRL_LOOP && fetched_count_zero;
    ir_value_above_one <= fetched.ctrl_value > 13'd1;
  end

  // Run and fetch state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      fetching <= 1'b0;
    end else if (engine_start) begin
      running <= 1'b1;
      fetching <= 1'b1;
    end else begin
      if (stop_issue) begin
        fetching <= 1'b0;
      end
      if (finishing) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      iterations <= engine_iterations;
      iterations_above_one <= engine_iterations > 3'd1;
    end
  end

  // Start and stop the streamer
  // The active bit sits on the sequencer's reset leaf, and a finishing run or a new start stops the streamer.
  assign stream_stop = engine_start || finishing;
  assign stream_start.start = issue && ir_stream;
  assign stream_start.value = ir.ctrl_value;
  assign stream_start.base = ar[ir.ctrl_ar];
  assign stream_start.source = ar[ir.ctrl_src];
  assign stream_start.imm = ir.imm;

  always_ff @(posedge clk) begin
    if (!rst_n || stream_stop) begin
      streaming <= 1'b0;
    end else if (stream_start.start) begin
      streaming <= 1'b1;
    end else if (micro_issue && micro.last) begin
      streaming <= 1'b0;
    end
  end

  // Update address registers and the lane limit
  always_comb begin
    ar_next = ar;
    limit_next = limit;
    if (issue) begin
      case (ir.ctrl_op)
        CTRL_AR_SET: ar_next[ir.ctrl_ar] = ir.ctrl_value;
        CTRL_AR_ADD: ar_next[ir.ctrl_ar] = ar[ir.ctrl_ar] + ir.ctrl_value;
        CTRL_AR_COPY_ADD: ar_next[ir.ctrl_ar] = ar[ir.ctrl_src] + ir.ctrl_value;
        CTRL_AR_ADD_REG: ar_next[ir.ctrl_ar] = ar[ir.ctrl_ar] + ar[ir.ctrl_src] + ir.ctrl_value;
        CTRL_LIMIT_SET: limit_next = ar[ir.ctrl_src] > 13'(LANES) ? 4'(LANES) : ar[ir.ctrl_src][3:0];
        default: limit_next = limit;
      endcase
    end
  end

  always_comb begin
    for (int index = 0; index < AR_COUNT; index++) begin
      ar_next_zero[index] = ar_next[index] == 13'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || engine_start) begin
      for (int index = 0; index < AR_COUNT; index++) begin
        ar[index] <= '0;
      end
      ar_above_one <= '0;
      limit <= 4'(LANES);
    end else begin
      for (int index = 0; index < AR_COUNT; index++) begin
        ar[index] <= ar_next[index];
        ar_above_one[index] <= ar_next[index] > 13'd1;
      end
      limit <= limit_next;
    end
  end

  // Decode the memory operation of the word, split accesses from their memory codes
  assign split_access = (ir.mem_op == MEM_LOAD_LANES || ir.mem_op == MEM_STORE_LANES)
                     && (ir.mem_sel == SELECT_SPLIT_LOAD || ir.mem_sel == SELECT_SPLIT_STORE);

  always_comb begin
    if (split_access) begin
      access = ir.mem_sel == SELECT_SPLIT_LOAD ? ACCESS_LOAD_SPLIT : ACCESS_STORE_SPLIT;
    end else begin
      access = {1'b0, ir.mem_op};
    end
  end

  // Issue memory requests, from the word or from the micro-operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request.valid <= 1'b0;
    end else if (streaming) begin
      request.valid <= micro_issue && micro.mem_op != ACCESS_NONE;
    end else begin
      request.valid <= issue && ir.mem_op != MEM_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (streaming) begin
      request.op <= micro.mem_op;
      request.select <= SELECT_HESSIAN;
      request.spread <= micro.spread;
      request.address <= micro.address;
      request.address_quad <= micro.address_quad;
      request.rf <= micro.mem_rf;
      request.half <= micro.half;
    end else begin
      request.op <= access;
      request.select <= split_access ? SELECT_HESSIAN : ir.mem_sel;
      request.spread <= split_access ? SPREAD_SPLIT : SPREAD_LANES;
      request.address <= ar[ir.mem_ar] + ir.mem_offset;
      request.address_quad <= '0;
      request.rf <= ir.mem_rf;
      request.half <= 1'b0;
    end
    request.entry <= ir.mem_entry;
    request.lane <= ar[ir.mem_lane_ar][3:0];
  end

  // Send the lane fields, one register for each pair of lanes
  lane_control_t control_next;

  always_comb begin
    control_next = '0;
    control_next.clear = engine_start;
    if (streaming) begin
      control_next.stream = 1'b1;
      control_next.fma_en = micro_issue && micro.fma_en;
      control_next.fma_dst = micro.fma_dst;
      control_next.fma_a = micro.fma_a;
      control_next.fma_b = micro.fma_b;
      control_next.fma_c = micro.fma_c;
      control_next.fma_neg_product = micro.fma_neg_product;
      control_next.fma_neg_addend = micro.fma_neg_addend;
      control_next.load_lanes = micro_issue && micro.mem_op == ACCESS_LOAD_LANES;
      control_next.load_split = micro_issue && micro.mem_op == ACCESS_LOAD_SPLIT;
      control_next.mem_rf = micro.mem_rf;
      control_next.mem_size = SIZE_FOUR;
      control_next.active = micro_issue && (micro.fma_en || micro.mem_op != ACCESS_NONE);
    end else begin
      control_next.fma_en = issue && ir.fma_en;
      control_next.fma_dst = ir.fma_dst;
      control_next.fma_a = ir.fma_a;
      control_next.fma_b = ir.fma_b;
      control_next.fma_c = ir.fma_c;
      control_next.fma_neg_product = ir.fma_neg_product;
      control_next.fma_neg_addend = ir.fma_neg_addend;
      control_next.lane_mode = ir.lane_mode;
      control_next.predicate_index = ar[ir.pred_ar[3:0]][3:0];
      control_next.predicate_skew = ir.pred_ar[PRED_SKEW_BIT];
      control_next.limit = limit;
      control_next.imm = ir.imm;
      control_next.load_lanes = issue && access == ACCESS_LOAD_LANES;
      control_next.load_split = issue && access == ACCESS_LOAD_SPLIT;
      control_next.load_one = issue && access == ACCESS_LOAD_ONE;
      control_next.load_all = issue && access == ACCESS_LOAD_ALL;
      control_next.store_split = access == ACCESS_STORE_SPLIT;
      control_next.mem_rf = ir.mem_rf;
      control_next.mem_size = word_size(ir.mem_sel);
      control_next.mem_lane = ar[ir.mem_lane_ar][3:0];
      control_next.bc_lane = issue && ir.xfer_op == XFER_BC_LANE;
      control_next.mask_load = issue && ir.xfer_op == XFER_MASK_LOAD;
      control_next.rcp_copy = rcp_lanes_valid;
      control_next.xfer_rf = ir.xfer_rf;
      control_next.xfer_lane = ar[ir.xfer_lane_ar][3:0];
      control_next.nan_check = issue && ir.ctrl_op == CTRL_NAN_CHECK;
      control_next.active = engine_start
                         || (issue && (ir.fma_en || ir.mem_op != MEM_NONE || ir.xfer_op == XFER_BC_LANE
                                    || ir.xfer_op == XFER_MASK_LOAD || ir.ctrl_op == CTRL_NAN_CHECK))
                         || rcp_lanes_valid;
    end
  end

  // The clones are equal by construction and must stay separate registers.
  (* keep *) lane_control_t [PAIRS-1:0] control_clone;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_clone <= '0;
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        control_clone[pair] <= control_next;
      end
    end
  end

  assign lane_control = control_clone;

  // Send each lane its stream enables, a register of its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_stream_fma <= '0;
      lane_stream_memory <= '0;
    end else begin
      lane_stream_fma <= micro_issue ? micro.fma_lanes[LANES-1:0] : '0;
      lane_stream_memory <= micro_issue ? micro.mem_lanes[LANES-1:0] : '0;
    end
  end

  // Start a lane reciprocal
  // Every lane copies its entry with the lane fields of the issue, and the crossbar collects the copies.
  assign rcp_lanes_valid = issue && (ir.xfer_op == XFER_RCP_LANES || ir.xfer_op == XFER_RSQRT_LANES);
  assign rcp_lanes_rsqrt = ir.xfer_op == XFER_RSQRT_LANES;
  assign rcp_lanes_entry = ir.xfer_rf;
  assign rcp_lanes_limit = limit;

  // Drive the broadcast register
  assign bc_imm_valid = issue && ir.xfer_op == XFER_BC_IMM;
  assign bc_imm = ir.imm;
  assign rcp_valid = issue && (ir.xfer_op == XFER_RCP || ir.xfer_op == XFER_RSQRT);
  assign rcp_rsqrt = ir.xfer_op == XFER_RSQRT;
  assign bc_lane_valid = issue && ir.xfer_op == XFER_BC_LANE;

  // Select the bcw entry of the FMA two cycles on, straight from the streamer's register
  assign bcw_select_valid = micro_issue && micro.bcw_ahead_valid;
  assign bcw_select = micro.bcw_ahead;

  // Check pivots at issue
  // A NaN and every value that is not above zero fail, a positive subnormal passes.
  assign bc_positive = !bc[31] && bc[30:0] != 31'd0 && !(bc[30:23] == 8'hff && bc[22:0] != 23'd0);
  assign pivot_failed = issue && (ir.ctrl_op == CTRL_PIVOT_CHECK || ir.ctrl_op == CTRL_FEATURE_PIVOT_CHECK)
                     && !bc_positive;

  // Commit control effects two cycles after issue, when the lanes have answered a NaN check
  // The two instructions behind a failing NaN check have already issued. Their effects on the register files and
  // memories are never seen, because a failed run returns its status only.
  always_ff @(posedge clk) begin
    if (!rst_n || engine_start) begin
      for (int stage = 0; stage < COMMIT_STAGES; stage++) begin
        commit_pipe[stage] <= '0;
      end
    end else begin
      commit_pipe[0].valid <= issue;
      commit_pipe[0].op <= ir.ctrl_op;
      commit_pipe[0].pivot_failed <= pivot_failed;
      commit_pipe[0].index <= ir.ctrl_op == CTRL_NAN_CHECK ? ir.ctrl_value[7:0] : ar[ir.ctrl_ar][7:0];
      for (int stage = 1; stage < COMMIT_STAGES; stage++) begin
        commit_pipe[stage] <= commit_pipe[stage-1];
      end
    end
  end

  assign commit = commit_pipe[COMMIT_STAGES-1];
  assign nan_failed = running && commit.valid && commit.op == CTRL_NAN_CHECK && lane_nan_report != '0;
  assign stop_issue = nan_failed || (issue && (ir.ctrl_op == CTRL_END || pivot_failed));

  assign finishing = running && commit.valid && (commit.op == CTRL_END || commit.pivot_failed || nan_failed);
  assign iteration_ending = running && commit.valid && commit.op == CTRL_ITER_END;

  // Count cycles and frame iterations
  assign iteration_cycles = cycle - iteration_begin;

  always_ff @(posedge clk) begin
    if (engine_start) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (running && commit.valid && commit.op == CTRL_ITER_BEGIN) begin
      iteration_begin <= cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_done <= 1'b0;
      engine_result_code <= RESULT_COMPLETE;
      engine_result_index <= '0;
      engine_iterations_done <= '0;
      engine_cycles_last <= '0;
      engine_cycles_max <= '0;
    end else if (engine_start) begin
      engine_done <= 1'b0;
      engine_result_code <= RESULT_COMPLETE;
      engine_result_index <= '0;
      engine_iterations_done <= '0;
      engine_cycles_last <= '0;
      engine_cycles_max <= '0;
    end else begin
      engine_done <= finishing;
      if (iteration_ending) begin
        engine_iterations_done <= engine_iterations_done + 3'd1;
        engine_cycles_last <= iteration_cycles;
        if (iteration_cycles > engine_cycles_max) begin
          engine_cycles_max <= iteration_cycles;
        end
      end
      if (running && commit.valid && commit.pivot_failed) begin
        engine_result_code <= commit.op == CTRL_PIVOT_CHECK ? RESULT_PIVOT : RESULT_FEATURE_PIVOT;
        engine_result_index <= commit.index;
      end
      if (nan_failed) begin
        engine_result_code <= RESULT_NAN;
        engine_result_index <= commit.index;
      end
    end
  end

  // Flag the cycle after the engine took an iteration's count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_iteration_end <= 1'b0;
    end else begin
      engine_iteration_end <= iteration_ending;
    end
  end

endmodule
