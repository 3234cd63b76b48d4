// Operand crossbar

module iue_xbar
  import iue_pkg::*;
  import iue_engine_pkg::*;
#(
  parameter int LANES = iue_pkg::LANES
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  memory_request_t                request,
  input  logic                           bc_imm_valid,
  input  fp32_t                          bc_imm,
  input  logic                           rcp_valid,
  input  logic                           rcp_rsqrt,
  input  logic                           bc_lane_valid,
  input  logic                           bcw_select_valid,
  input  logic [2:0]                     bcw_select,
  input  logic                           rcp_lanes_valid,
  input  logic                           rcp_lanes_rsqrt,
  input  logic [4:0]                     rcp_lanes_entry,
  input  logic [3:0]                     rcp_lanes_limit,
  output fp32_t                          bc,
  output logic [LANES-1:0]               rcp_read,
  output rcp_write_t [(LANES+1)/2-1:0]   rcp_write,
  output logic [LANES-1:0]               rcp_returning,

  input  logic [LANES-1:0]               lane_memory_enable,
  input  logic [LANES-1:0][127:0]        lane_store_word,
  input  fp32_t [LANES-1:0]              lane_xfer_value,
  output logic [LANES-1:0][127:0]        lane_load_word,
  output fp32_t [LANES-1:0]              lane_bc,
  input  logic [127:0]                   frontend_word,

  input  logic                           stream_write_valid,
  input  logic [2:0]                     stream_write_select,
  input  logic [11:0]                    stream_write_address,
  input  logic [127:0]                   stream_write_data,
  input  logic                           stream_read_valid,
  input  logic [2:0]                     stream_read_select,
  input  logic [11:0]                    stream_read_address,
  output logic [127:0]                   stream_read_data,

  output logic [BANKS-1:0]               bank_enable,
  output logic [BANKS-1:0]               bank_write,
  output logic [BANKS-1:0][7:0]          bank_address,
  output logic [BANKS-1:0][127:0]        bank_write_data,
  input  logic [BANKS-1:0][127:0]        bank_read_data
);

  localparam int PAIRS = (LANES + 1) / 2;
  localparam int QUADS = (PAIRS + 1) / 2;
  localparam int SOURCES = BANKS + 1;
  localparam int FRONTEND = BANKS;
  localparam int SELECT_STAGES = 4;
  localparam int STREAM_SELECT_STAGES = 2;
  localparam int LOAD_BC_STAGES = 6;
  localparam int BC_LANE_STAGES = 3;
  localparam int RCP_LANES_STAGES = 2;

  // Each base of a Hessian access split into bank and row
  typedef struct packed {
    logic [3:0] bank;
    logic [7:0] row;
  } base_split_t;

  typedef struct packed {
    logic        valid;
    logic        frontend_load;
    logic [3:0]  op;
    logic        lanes;
    logic        store;
    logic [2:0]  spread;
    logic [3:0]  lane;
  } split_request_t;

  typedef struct packed {
    logic             enable;
    logic             write;
    logic [7:0]       row;
    logic [LANES-1:0] lane;
  } bank_request_t;

  typedef struct packed {
    logic        valid;
    logic        frontend;
    logic        lanes;
    logic [2:0]  spread;
    logic [3:0]  bank;
    logic [3:0]  bank_quad;
  } read_select_t;

  typedef struct packed {
    logic       valid;
    logic       word;
    logic       half;
    logic [1:0] entry;
  } load_bc_t;

  typedef struct packed {
    logic       valid;
    logic       rsqrt;
    logic [3:0] lane;
    logic [4:0] entry;
  } rcp_lanes_t;

  typedef struct packed {
    logic       lanes;
    logic [3:0] lane;
    logic [4:0] entry;
  } rcp_tag_t;

  logic [3:0]                    request_bank [2];
  logic [9:0]                    request_row [2];
  split_request_t                split;
  base_split_t                   base [2];
  logic [BANKS-1:0]              base_bank [2];
  logic [7:0]                    base_row_next [2];
  logic [LANES-1:0]              lane_enable;

  bank_request_t [BANKS-1:0]     bank_next;
  bank_request_t [BANKS-1:0]     bank_issue;
  bank_request_t [BANKS-1:0]     bank_request;

  read_select_t                  read_pipe [SELECT_STAGES];
  logic [LANES-1:0][SOURCES-1:0] lane_select;
  logic [SOURCES-1:0]            stream_select;
  logic [LANES-1:0][127:0]       lane_word;

  logic [3:0]                    stream_write_bank;
  logic [9:0]                    stream_write_row;
  logic [3:0]                    stream_read_bank;
  logic [9:0]                    stream_read_row;
  logic [BANKS-1:0]              stream_enable;
  logic [BANKS-1:0]              stream_write;
  logic                          stream_writing;
  logic                          stream_frontend_read;
  logic [7:0]                    stream_row;
  logic [127:0]                  stream_data;
  logic [SOURCES-1:0]            stream_select_pipe [STREAM_SELECT_STAGES];
  logic [LANES-1:0][127:0]       store_word;

  load_bc_t                      load_bc_pipe [LOAD_BC_STAGES];
  load_bc_t                      load_bc_land;
  logic [BC_LANE_STAGES-1:0]     bc_lane_pipe;
  logic [LANES-1:0]              walk_lanes;
  logic [4:0]                    walk_entry;
  logic                          walk_rsqrt;
  rcp_lanes_t                    rcp_lanes_pipe [RCP_LANES_STAGES];
  rcp_lanes_t                    rcp_lanes_in;
  fp32_t                         bc_collected;
  logic                          rcp_in_valid;
  fp32_t                         rcp_operand;
  rcp_tag_t                      rcp_in_tag;
  logic                          rcp_out_valid;
  rcp_tag_t                      rcp_out_tag;
  fp32_t                         rcp_result;
  rcp_return_t                   return_stage_1 [2];
  rcp_return_t                   return_stage_2 [QUADS];
  rcp_write_t                    return_stage_3 [PAIRS];

  fp32_t                         bcw [BCW_ENTRIES];
  fp32_t                         tree_input;

  (* keep *) fp32_t              bc_stage_1 [2];
  (* keep *) fp32_t              bc_stage_2 [QUADS];
  (* keep *) fp32_t              bc_stage_3 [PAIRS];

  // Split both bases into bank and row
  iue_bank_split u_request_split (
    .word_index (request.address),
    .bank       (request_bank[0]),
    .row        (request_row[0])
  );

  iue_bank_split u_quad_split (
    .word_index (request.address_quad),
    .bank       (request_bank[1]),
    .row        (request_row[1])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split.valid <= 1'b0;
      split.frontend_load <= 1'b0;
    end else begin
      split.valid <= request.valid && request.select == SELECT_HESSIAN;
      split.frontend_load <= request.valid && request.select != SELECT_HESSIAN
                          && request.op != ACCESS_STORE_ONE && request.op != ACCESS_STORE_LANES;
    end
  end

  always_ff @(posedge clk) begin
    split.op <= request.op;
    split.lanes <= request.op == ACCESS_LOAD_LANES || request.op == ACCESS_STORE_LANES
                || request.op == ACCESS_LOAD_SPLIT || request.op == ACCESS_STORE_SPLIT;
    split.store <= request.op == ACCESS_STORE_LANES || request.op == ACCESS_STORE_ONE
                || request.op == ACCESS_STORE_SPLIT;
    split.spread <= request.spread;
    split.lane <= request.lane;
    for (int index = 0; index < 2; index++) begin
      base[index].bank <= request_bank[index];
      base[index].row <= request_row[index][7:0];
    end
  end

  assign lane_enable = lane_memory_enable;

  // Decode the bank and take the next row after the split's register, which ends the split's longest path
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        base_bank[index][bank] = int'(base[index].bank) == bank;
      end
      base_row_next[index] = base[index].row + 8'd1;
    end
  end

  // Map lanes to banks
  // Lane l of a lane access adds an offset to one of the two bases, so bank b serves lane l when the base lies at
  // bank (b - offset) mod 12, and takes the base's next row when the offset carries past bank 11. Every offset
  // is a constant of the spread, so each test is one bit of the decoded bank, and the row is one of four
  // candidates chosen by those bits.
  always_comb begin
    logic [3:0] row_select;
    int source;
    int offset;
    int origin;
    row_select = '0;
    source = 0;
    offset = 0;
    origin = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_next[bank] = '0;
      if (split.lanes) begin
        row_select = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          for (int spread = 0; spread <= int'(SPREAD_QUAD_STRIDE); spread++) begin
            source = spread_base(3'(spread), lane);
            offset = spread_offset(3'(spread), lane);
            origin = (bank + 2 * BANKS - offset) % BANKS;
            if (split.spread == 3'(spread) && spread_reaches(3'(spread), lane) && base_bank[source][origin]
                && lane_enable[lane]) begin
              bank_next[bank].enable = split.valid;
              bank_next[bank].lane[lane] = split.valid && split.store;
              row_select[2 * source + (origin + offset >= BANKS ? 1 : 0)] = 1'b1;
            end
          end
        end
        bank_next[bank].row = (base[0].row & {8{row_select[0]}}) | (base_row_next[0] & {8{row_select[1]}})
                            | (base[1].row & {8{row_select[2]}}) | (base_row_next[1] & {8{row_select[3]}});
      end else begin
        bank_next[bank].enable = split.valid && base_bank[0][bank];
        bank_next[bank].row = base[0].row;
        for (int lane = 0; lane < LANES; lane++) begin
          bank_next[bank].lane[lane] = split.valid && base_bank[0][bank] && split.store && int'(split.lane) == lane;
        end
      end

      // Write only with an issued request, since the split follows the instruction register while nothing issues
      bank_next[bank].write = bank_next[bank].enable && split.store;
    end
  end

  // Carry the bank requests to the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_issue <= '0;
      bank_request <= '0;
    end else begin
      bank_issue <= bank_next;
      bank_request <= bank_issue;
    end
  end

  // Register stream requests
  iue_bank_split u_stream_write_split (
    .word_index ({1'b0, stream_write_address}),
    .bank       (stream_write_bank),
    .row        (stream_write_row)
  );

  iue_bank_split u_stream_read_split (
    .word_index ({1'b0, stream_read_address}),
    .bank       (stream_read_bank),
    .row        (stream_read_row)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_enable <= '0;
      stream_write <= '0;
      stream_writing <= 1'b0;
      stream_frontend_read <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        stream_write[bank] <= stream_write_valid && stream_write_select == SELECT_HESSIAN
                           && int'(stream_write_bank) == bank;
        stream_enable[bank] <= (stream_write_valid && stream_write_select == SELECT_HESSIAN
                                && int'(stream_write_bank) == bank)
                            || (stream_read_valid && stream_read_select == SELECT_HESSIAN
                                && int'(stream_read_bank) == bank);
      end
      stream_writing <= stream_write_valid && stream_write_select == SELECT_HESSIAN;
      stream_frontend_read <= stream_read_valid && stream_read_select != SELECT_HESSIAN;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_write_valid) begin
      stream_row <= stream_write_row[7:0];
      stream_data <= stream_write_data;
    end else begin
      stream_row <= stream_read_row[7:0];
    end
  end

  // Stream writes take the store slot of lane 0, which is idle outside a run
  always_comb begin
    store_word = lane_store_word;
    if (stream_writing) begin
      store_word[0] = stream_data;
    end
  end

  // Drive the bank wrappers
  // The lanes of a split store each send one value of the word in its own place, so their words are joined.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [LANES-1:0] source;
      source = bank_request[bank].lane;
      source[0] = source[0] || stream_write[bank];
      bank_enable[bank] = bank_request[bank].enable || stream_enable[bank];
      bank_write[bank] = bank_request[bank].write || stream_write[bank];
      bank_address[bank] = bank_request[bank].enable ? bank_request[bank].row : stream_row;
      bank_write_data[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_write_data[bank] = bank_write_data[bank] | (store_word[lane] & {128{source[lane]}});
      end
    end
  end

  // Time the selects of the returning words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < SELECT_STAGES; stage++) begin
        read_pipe[stage] <= '0;
      end
    end else begin
      read_pipe[0].valid <= split.valid && !split.store;
      read_pipe[0].frontend <= split.frontend_load;
      read_pipe[0].lanes <= split.lanes;
      read_pipe[0].spread <= split.spread;
      read_pipe[0].bank <= base[0].bank;
      read_pipe[0].bank_quad <= base[1].bank;
      for (int stage = 1; stage < SELECT_STAGES; stage++) begin
        read_pipe[stage] <= read_pipe[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_select_t last;
    last = read_pipe[SELECT_STAGES-1];
    for (int lane = 0; lane < LANES; lane++) begin
      int origin;
      int target;
      origin = last.lanes && spread_base(last.spread, lane) == 1 ? int'(last.bank_quad) : int'(last.bank);
      target = (origin + (last.lanes ? spread_offset(last.spread, lane) : 0)) % BANKS;
      for (int bank = 0; bank < BANKS; bank++) begin
        lane_select[lane][bank] <= last.valid && target == bank;
      end
      lane_select[lane][FRONTEND] <= last.frontend;
    end
  end

  // Stream reads borrow the select of lane 0, which is idle outside a run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STREAM_SELECT_STAGES; stage++) begin
        stream_select_pipe[stage] <= '0;
      end
      stream_select <= '0;
    end else begin
      stream_select_pipe[0] <= {stream_frontend_read, stream_enable & ~stream_write};
      for (int stage = 1; stage < STREAM_SELECT_STAGES; stage++) begin
        stream_select_pipe[stage] <= stream_select_pipe[stage-1];
      end
      stream_select <= stream_select_pipe[STREAM_SELECT_STAGES-1];
    end
  end

  // Select the word of each lane from the banks and the front end
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [SOURCES-1:0] select;
      select = lane_select[lane];
      if (lane == 0) begin
        select = select | stream_select;
      end
      lane_word[lane] = frontend_word & {128{select[FRONTEND]}};
      for (int bank = 0; bank < BANKS; bank++) begin
        lane_word[lane] = lane_word[lane] | (bank_read_data[bank] & {128{select[bank]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_load_word[lane] <= lane_word[lane];
    end
  end

  assign stream_read_data = lane_load_word[0];

  // Broadcast register, broadcast words and their writers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LOAD_BC_STAGES; stage++) begin
        load_bc_pipe[stage] <= '0;
      end
      bc_lane_pipe <= '0;
      for (int stage = 0; stage < RCP_LANES_STAGES; stage++) begin
        rcp_lanes_pipe[stage] <= '0;
      end
    end else begin
      load_bc_pipe[0].valid <= request.valid && (request.op == ACCESS_LOAD_BC || request.op == ACCESS_LOAD_BCW);
      load_bc_pipe[0].word <= request.op == ACCESS_LOAD_BCW;
      load_bc_pipe[0].half <= request.half;
      load_bc_pipe[0].entry <= request.entry;
      for (int stage = 1; stage < LOAD_BC_STAGES; stage++) begin
        load_bc_pipe[stage] <= load_bc_pipe[stage-1];
      end
      bc_lane_pipe <= {bc_lane_pipe[BC_LANE_STAGES-2:0], bc_lane_valid};
      rcp_lanes_pipe[0].valid <= rcp_read != '0;
      rcp_lanes_pipe[0].rsqrt <= walk_rsqrt;
      rcp_lanes_pipe[0].entry <= walk_entry;
      rcp_lanes_pipe[0].lane <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (rcp_read[lane]) begin
          rcp_lanes_pipe[0].lane <= 4'(lane);
        end
      end
      for (int stage = 1; stage < RCP_LANES_STAGES; stage++) begin
        rcp_lanes_pipe[stage] <= rcp_lanes_pipe[stage-1];
      end
    end
  end

  assign load_bc_land = load_bc_pipe[LOAD_BC_STAGES-1];

  // Walk a lane reciprocal down the lanes below the limit, lane l handing in its copy l cycles after the lane issue
  // The walk is the unit's lane counter, one bit a lane, and sits on this reset leaf with the return valid bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcp_read <= '0;
    end else begin
      rcp_read[0] <= rcp_lanes_valid && rcp_lanes_limit != 4'd0;
      for (int lane = 1; lane < LANES; lane++) begin
        rcp_read[lane] <= rcp_read[lane-1] && walk_lanes[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rcp_lanes_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        walk_lanes[lane] <= 4'(lane) < rcp_lanes_limit;
      end
      walk_entry <= rcp_lanes_entry;
      walk_rsqrt <= rcp_lanes_rsqrt;
    end
  end

  always_ff @(posedge clk) begin
    fp32_t value;
    value = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      value = value | lane_xfer_value[lane];
    end
    bc_collected <= value;
  end

  // Feed the unit from bc, or from the collected entry of one lane
  // No transfer issues while the lanes hand their entries in, so the two never meet at the unit.
  assign rcp_lanes_in = rcp_lanes_pipe[RCP_LANES_STAGES-1];
  assign rcp_in_valid = rcp_valid || rcp_lanes_in.valid;
  assign rcp_operand = rcp_lanes_in.valid ? bc_collected : bc;
  assign rcp_in_tag.lanes = rcp_lanes_in.valid;
  assign rcp_in_tag.lane = rcp_lanes_in.lane;
  assign rcp_in_tag.entry = rcp_lanes_in.entry;

  iue_rcp #(
    .TAG_WIDTH ($bits(rcp_tag_t))
  ) u_rcp (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (rcp_in_valid),
    .in_tag     (rcp_in_tag),
    .in_rsqrt   (rcp_lanes_in.valid ? rcp_lanes_in.rsqrt : rcp_rsqrt),
    .in_operand (rcp_operand),
    .out_valid  (rcp_out_valid),
    .out_tag    (rcp_out_tag),
    .out_result (rcp_result)
  );

  // Return a lane result through a tree like the broadcast tree, and the lane writes it through its load port
  // Lane l's result leaves the unit at issue + l + 9 and is written at the end of issue + l + 12. The last stage
  // holds the lane and the entry decoded, which keeps the compares off the register file's write enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int clone = 0; clone < 2; clone++) begin
        return_stage_1[clone].valid <= 1'b0;
      end
      for (int quad = 0; quad < QUADS; quad++) begin
        return_stage_2[quad].valid <= 1'b0;
      end
      for (int pair = 0; pair < PAIRS; pair++) begin
        return_stage_3[pair].lanes <= '0;
      end
    end else begin
      for (int clone = 0; clone < 2; clone++) begin
        return_stage_1[clone].valid <= rcp_out_valid && rcp_out_tag.lanes;
      end
      for (int quad = 0; quad < QUADS; quad++) begin
        return_stage_2[quad].valid <= return_stage_1[(2 * quad) / QUADS].valid;
      end
      for (int pair = 0; pair < PAIRS; pair++) begin
        for (int side = 0; side < 2; side++) begin
          return_stage_3[pair].lanes[side] <= return_stage_2[pair / 2].valid
                                           && int'(return_stage_2[pair / 2].lane) == 2 * pair + side;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int clone = 0; clone < 2; clone++) begin
      return_stage_1[clone].lane <= rcp_out_tag.lane;
      return_stage_1[clone].entry <= rcp_out_tag.entry;
      return_stage_1[clone].value <= rcp_result;
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      {return_stage_2[quad].lane, return_stage_2[quad].entry, return_stage_2[quad].value}
        <= {return_stage_1[(2 * quad) / QUADS].lane, return_stage_1[(2 * quad) / QUADS].entry,
            return_stage_1[(2 * quad) / QUADS].value};
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      return_stage_3[pair].entries <= 32'h0000_0001 << return_stage_2[pair / 2].entry;
      return_stage_3[pair].value <= return_stage_2[pair / 2].value;
    end
  end

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      rcp_write[pair] = return_stage_3[pair];
    end
  end

  // Flag each lane whose result is in the return tree, to keep its clock running until the write
  // The lane's own idle count covers the cycles up to the unit's output, because the walk counts as an arrival.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcp_returning <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        rcp_returning[lane] <= (rcp_out_valid && rcp_out_tag.lanes && int'(rcp_out_tag.lane) == lane)
                            || (return_stage_1[(2 * (lane / 4)) / QUADS].valid
                                && int'(return_stage_1[(2 * (lane / 4)) / QUADS].lane) == lane)
                            || (return_stage_2[lane / 4].valid && int'(return_stage_2[lane / 4].lane) == lane);
      end
    end
  end

  // The schedule never lands two writers in one cycle
  // A loaded value comes straight from the selected word of lane 0, one cycle before that word reaches the lane.
  always_ff @(posedge clk) begin
    if (bc_imm_valid) begin
      bc <= bc_imm;
    end else if (rcp_out_valid && !rcp_out_tag.lanes) begin
      bc <= rcp_result;
    end else if (bc_lane_pipe[BC_LANE_STAGES-1]) begin
      bc <= bc_collected;
    end else if (load_bc_land.valid && !load_bc_land.word) begin
      bc <= lane_word[0][32*load_bc_land.entry +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (load_bc_land.valid && load_bc_land.word) begin
      for (int entry = 0; entry < 4; entry++) begin
        bcw[4*load_bc_land.half + entry] <= lane_word[0][32*entry +: 32];
      end
    end
  end

  // Broadcast tree with a clone for each pair of lanes
  // A stream names its bcw entry two cycles ahead, so the select stands in front of stage 1, with bc as default.
  assign tree_input = bcw_select_valid ? bcw[bcw_select] : bc;

  always_ff @(posedge clk) begin
    for (int clone = 0; clone < 2; clone++) begin
      bc_stage_1[clone] <= tree_input;
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      bc_stage_2[quad] <= bc_stage_1[(2 * quad) / QUADS];
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      bc_stage_3[pair] <= bc_stage_2[pair / 2];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bc[lane] = bc_stage_3[lane / 2];
    end
  end

  // Check that no RCP or RSQRT meets a lane entry at the unit
  unit_shared : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(rst_n, 3) === 1'b1 |-> !(rcp_valid && rcp_lanes_in.valid))
    else $error("RCP or RSQRT issued while a lane reciprocal uses the unit");

  // Check the bank ports against the streams
  // A write is pending from the cycle its bank is known, or from the stream port, until it reaches its bank.
  logic [BANKS-1:0] bank_collision;
  logic [BANKS-1:0] engine_read_hit;
  logic [BANKS-1:0] stream_read_hit;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_collision[bank] = bank_request[bank].enable && stream_enable[bank];
      engine_read_hit[bank] = bank_request[bank].enable && !bank_request[bank].write
                           && stream_write_valid && stream_write_select == SELECT_HESSIAN
                           && int'(stream_write_bank) == bank && stream_write_row[7:0] == bank_request[bank].row;
      stream_read_hit[bank] = stream_enable[bank] && !stream_write[bank]
                           && ((bank_next[bank].enable && bank_next[bank].write && bank_next[bank].row == stream_row)
                            || (bank_issue[bank].enable && bank_issue[bank].write && bank_issue[bank].row == stream_row));
    end
  end

  // Check once the reset leaf has been high for three edges. Its history is unknown before the first
  // edges, where a random start state can look like a released reset.
  single_port : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(rst_n, 3) === 1'b1 |-> bank_collision == '0)
    else $error("engine and stream requests at one Hessian bank");

  read_while_write_pending : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(rst_n, 3) === 1'b1 |-> (engine_read_hit | stream_read_hit) == '0)
    else $error("Hessian word read while a write to it is pending");

endmodule
