// FMA lane

module iue_lane
  import iue_pkg::*;
  import iue_engine_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  lane_control_t control,
  input  logic          stream_fma_enable,
  input  logic          stream_memory_enable,
  input  logic          rcp_read,
  input  rcp_write_t    rcp_write,
  input  logic          rcp_returning,
  input  fp32_t         bc,
  input  logic [127:0]  load_word,

  output logic          memory_enable,
  output logic [127:0]  store_word,
  output fp32_t         xfer_value,
  output logic          nan_report
);

  localparam logic [3:0] LANE = 4'(INDEX);
  localparam int SLOT = INDEX % 4;
  localparam int LOAD_STAGES = 7;
  localparam int IDLE_CYCLES = 8;

  typedef struct packed {
    logic       valid;
    logic       split;
    logic [4:0] rf;
    logic [1:0] size;
  } load_stage_t;

  typedef struct packed {
    logic       split;
    logic [2:0] word;
    logic [4:0] slot_entry;
  } store_stage_t;

  logic          gated_clk;
  logic [3:0]    idle_count;
  logic          lane_busy;

  fp32_t         rf [RF_ENTRIES];
  logic [15:0]   mask;
  logic [15:0]   mask_skewed;
  logic          sticky;

  logic          predicate;
  logic          below_limit;
  logic          enabled;
  logic          fma_enabled;
  logic          memory_enabled;
  logic [4:0]    xfer_index;
  fp32_t         xfer_read;
  logic [127:0]  word_read;

  logic          operand_valid;
  logic [4:0]    operand_tag;
  fp32_t         operand_a;
  fp32_t         operand_b;
  fp32_t         operand_c;
  logic          operand_neg_product;
  logic          operand_neg_addend;

  logic          result_valid;
  logic [4:0]    result_tag;
  fp32_t         result;
  logic          result_special;

  load_stage_t   load_pipe [LOAD_STAGES];
  load_stage_t   load_issue;
  load_stage_t   load_land;
  logic [RF_ENTRIES-1:0] load_entries;
  logic          rcp_hit;
  logic [RF_ENTRIES-1:0] port_entries;
  fp32_t         port_value [4];
  fp32_t         rcp_copy;

  store_stage_t  store_pipe [2];

  // Keep the clock running while an operation of this lane is in flight
  // A lane reciprocal's walk counts as an arrival, which covers the cycles up to the unit's output, and the return
  // flag holds the gate open from there to the write.
  assign lane_busy = control.active || rcp_read || rcp_returning;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= 4'(IDLE_CYCLES);
    end else if (lane_busy) begin
      idle_count <= 4'(IDLE_CYCLES);
    end else if (idle_count != 4'd0) begin
      idle_count <= idle_count - 4'd1;
    end
  end

  // Open the gate during reset so that every reset register sees the reset
  iue_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || lane_busy || idle_count != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Select the enabled lanes
  // The skewed predicate tests bit index + LANE, which is the mask rotated by a constant.
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      mask_skewed[bit_index] = mask[(bit_index + INDEX) % 16];
    end
  end

  assign predicate = control.predicate_skew ? mask_skewed[control.predicate_index] : mask[control.predicate_index];
  assign below_limit = LANE < control.limit;

  always_comb begin
    case (control.lane_mode)
      LANES_PREDICATE: enabled = predicate;
      LANES_LIMIT: enabled = below_limit;
      LANES_BOTH: enabled = predicate && below_limit;
      default: enabled = 1'b1;
    endcase
  end

  // Streams enable lanes by their own masks
  assign fma_enabled = control.stream ? stream_fma_enable : enabled;
  assign memory_enabled = control.stream ? stream_memory_enable : enabled;

  // Read operands
  function automatic fp32_t select_operand(input logic [5:0] code);
    if (!code[5]) begin
      return rf[code[4:0]];
    end
    case (code)
      OPERAND_IMM: return control.imm;
      OPERAND_ZERO: return 32'h0000_0000;
      OPERAND_ONE: return 32'h3f80_0000;
      default: return bc;
    endcase
  endfunction

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= control.fma_en && fma_enabled;
    end
  end

  always_ff @(posedge gated_clk) begin
    operand_tag <= control.fma_dst;
    operand_a <= select_operand(control.fma_a);
    operand_b <= select_operand(control.fma_b);
    operand_c <= select_operand(control.fma_c);
    operand_neg_product <= control.fma_neg_product;
    operand_neg_addend <= control.fma_neg_addend;
  end

  iue_fma #(
    .TAG_WIDTH (5)
  ) u_fma (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .in_valid       (operand_valid),
    .in_tag         (operand_tag),
    .in_a           (operand_a),
    .in_b           (operand_b),
    .in_c           (operand_c),
    .in_neg_product (operand_neg_product),
    .in_neg_addend  (operand_neg_addend),
    .out_valid      (result_valid),
    .out_tag        (result_tag),
    .out_result     (result)
  );

  assign result_special = result[30:23] == FP32_EXP_MAX;

  // Track loads to their landing cycle
  assign load_issue.valid = control.load_all
                         || ((control.load_lanes || control.load_split) && memory_enabled)
                         || (control.load_one && control.mem_lane == LANE);
  assign load_issue.split = control.load_split;
  assign load_issue.rf = control.mem_rf;
  assign load_issue.size = control.mem_size;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LOAD_STAGES; stage++) begin
        load_pipe[stage] <= '0;
      end
    end else begin
      load_pipe[0] <= load_issue;
      for (int stage = 1; stage < LOAD_STAGES; stage++) begin
        load_pipe[stage] <= load_pipe[stage-1];
      end
    end
  end

  assign load_land = load_pipe[LOAD_STAGES-1];

  // Build the entry masks by shifts
  // A write to a part-select at a variable offset is read back by synthesis as a select that starts below bit 0,
  // which the simulator evaluates to the lowest four entries at every offset.
  always_comb begin
    load_entries = '0;
    if (load_land.valid) begin
      if (load_land.split) begin
        load_entries = 32'h0000_0001 << load_land.rf;
      end else begin
        case (load_land.size)
          SIZE_FOUR: load_entries = 32'h0000_000f << {load_land.rf[4:2], 2'b00};
          SIZE_TWO: load_entries = 32'h0000_0003 << {load_land.rf[4:1], 1'b0};
          default: load_entries = 32'h0000_0001 << load_land.rf;
        endcase
      end
    end
  end

  // Share the load port with the lane reciprocal result, which never lands with a load
  // Narrow words arrive replicated, so entry e takes value e mod 4, and a split load takes this lane's own value.
  assign rcp_hit = rcp_write.lanes[INDEX % 2];

  always_comb begin
    port_entries = rcp_hit ? rcp_write.entries : load_entries;
    for (int slot = 0; slot < 4; slot++) begin
      if (rcp_hit) begin
        port_value[slot] = rcp_write.value;
      end else begin
        port_value[slot] = load_land.split ? load_word[32*SLOT +: 32] : load_word[32*slot +: 32];
      end
    end
  end

  // Write the register file
  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < RF_ENTRIES; entry++) begin
      if (result_valid && result_tag == 5'(entry)) begin
        rf[entry] <= result;
      end else if (port_entries[entry]) begin
        rf[entry] <= port_value[entry % 4];
      end
    end
  end

  // Read a whole word for stores two cycles after the lane issue
  // The instruction set takes this cycle as the store's read cycle, so the schedule counts writes landing up to it.
  // A split store sends only this lane's value, in its place of the word, and the crossbar joins the four lanes.
  always_ff @(posedge gated_clk) begin
    store_pipe[0].split <= control.store_split;
    store_pipe[0].word <= control.mem_rf[4:2];
    store_pipe[0].slot_entry <= control.store_split ? control.mem_rf : {control.mem_rf[4:2], 2'(SLOT)};
    store_pipe[1] <= store_pipe[0];
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (slot == SLOT) begin
        word_read[32*slot +: 32] = rf[store_pipe[1].slot_entry];
      end else begin
        word_read[32*slot +: 32] = store_pipe[1].split ? 32'd0 : rf[{store_pipe[1].word, 2'(slot)}];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    store_word <= word_read;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
    end else begin
      memory_enable <= memory_enabled;
    end
  end

  // Copy the entry of a lane reciprocal at issue
  // Lane 0 hands its entry in during the issue cycle of the lanes and needs no copy.
  assign xfer_index = control.xfer_rf;
  assign xfer_read = rf[xfer_index];

  always_ff @(posedge gated_clk) begin
    if (control.rcp_copy) begin
      rcp_copy <= xfer_read;
    end
  end

  // Send one entry to the broadcast register or the reciprocal unit
  always_ff @(posedge gated_clk) begin
    if (control.bc_lane && control.xfer_lane == LANE) begin
      xfer_value <= xfer_read;
    end else if (rcp_read) begin
      xfer_value <= INDEX == 0 ? xfer_read : rcp_copy;
    end else begin
      xfer_value <= '0;
    end
  end

  // Load the clone mask
  always_ff @(posedge gated_clk) begin
    if (control.clear) begin
      mask <= '0;
    end else if (control.mask_load) begin
      mask <= xfer_read[15:0];
    end
  end

  // Check that a load and a reciprocal result never meet at the load port
  load_port_shared : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(load_land.valid && rcp_hit))
    else $error("load and lane reciprocal result at the load port of lane %0d", INDEX);

  // Collect NaN and infinity results until the next check
  always_ff @(posedge gated_clk) begin
    if (!rst_n || control.clear) begin
      sticky <= 1'b0;
      nan_report <= 1'b0;
    end else begin
      sticky <= (sticky && !control.nan_check) || (result_valid && result_special);
      nan_report <= control.nan_check && sticky;
    end
  end

endmodule
