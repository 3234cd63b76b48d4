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
  output fp32_t                          bc,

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

  typedef struct packed {
    logic        valid;
    logic        frontend_load;
    logic [2:0]  op;
    logic [3:0]  bank;
    logic [7:0]  row;
    logic [3:0]  lane;
  } split_request_t;

  typedef struct packed {
    logic             enable;
    logic             write;
    logic [7:0]       row;
    logic [LANES-1:0] lane;
  } bank_request_t;

  typedef struct packed {
    logic       valid;
    logic       frontend;
    logic       lanes;
    logic [3:0] bank;
  } read_select_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] entry;
  } load_bc_t;

  logic [3:0]                    request_bank;
  logic [9:0]                    request_row;
  split_request_t                split;
  logic                          split_lanes;
  logic                          split_store;
  logic [BANKS-1:0]              lane_enable_padded;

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
  logic [BC_LANE_STAGES-1:0]     bc_lane_pipe;
  fp32_t                         bc_collected;
  logic                          rcp_out_valid;
  fp32_t                         rcp_result;

  (* keep *) fp32_t              bc_stage_1 [2];
  (* keep *) fp32_t              bc_stage_2 [QUADS];
  (* keep *) fp32_t              bc_stage_3 [PAIRS];

  // Split the word index into bank and row
  iue_bank_split u_request_split (
    .word_index (request.address),
    .bank       (request_bank),
    .row        (request_row)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split.valid <= 1'b0;
      split.frontend_load <= 1'b0;
    end else begin
      split.valid <= request.valid && request.select == SELECT_HESSIAN;
      split.frontend_load <= request.valid && request.select != SELECT_HESSIAN
                          && request.op != MEM_STORE_ONE && request.op != MEM_STORE_LANES;
    end
  end

  always_ff @(posedge clk) begin
    split.op <= request.op;
    split.bank <= request_bank;
    split.row <= request_row[7:0];
    split.lane <= request.lane;
  end

  assign split_lanes = split.op == MEM_LOAD_LANES || split.op == MEM_STORE_LANES;
  assign split_store = split.op == MEM_STORE_LANES || split.op == MEM_STORE_ONE;
  assign lane_enable_padded = BANKS'(lane_memory_enable);

  // Map lanes to banks
  // Lane l of a lane access uses word index + l, so bank b serves lane (b - bank of the index) mod 12
  // and takes the next row when b lies below that bank.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      int offset;
      offset = (bank + BANKS - int'(split.bank)) % BANKS;
      bank_next[bank] = '0;
      if (split_lanes) begin
        bank_next[bank].enable = split.valid && offset < LANES && lane_enable_padded[offset];
        for (int lane = 0; lane < LANES; lane++) begin
          bank_next[bank].lane[lane] = split_store && offset == lane;
        end
        bank_next[bank].row = split.row + 8'(bank < int'(split.bank));
      end else begin
        bank_next[bank].enable = split.valid && bank == int'(split.bank);
        bank_next[bank].row = split.row;
        for (int lane = 0; lane < LANES; lane++) begin
          bank_next[bank].lane[lane] = split_store && int'(split.lane) == lane;
        end
      end
      bank_next[bank].write = split_store;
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
      read_pipe[0].valid <= split.valid && !split_store;
      read_pipe[0].frontend <= split.frontend_load;
      read_pipe[0].lanes <= split_lanes;
      read_pipe[0].bank <= split.bank;
      for (int stage = 1; stage < SELECT_STAGES; stage++) begin
        read_pipe[stage] <= read_pipe[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        int target;
        target = (int'(read_pipe[SELECT_STAGES-1].bank) + (read_pipe[SELECT_STAGES-1].lanes ? lane : 0)) % BANKS;
        lane_select[lane][bank] <= read_pipe[SELECT_STAGES-1].valid && target == bank;
      end
      lane_select[lane][FRONTEND] <= read_pipe[SELECT_STAGES-1].frontend;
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

  // Broadcast register and its writers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LOAD_BC_STAGES; stage++) begin
        load_bc_pipe[stage] <= '0;
      end
      bc_lane_pipe <= '0;
    end else begin
      load_bc_pipe[0].valid <= request.valid && request.op == MEM_LOAD_BC;
      load_bc_pipe[0].entry <= request.entry;
      for (int stage = 1; stage < LOAD_BC_STAGES; stage++) begin
        load_bc_pipe[stage] <= load_bc_pipe[stage-1];
      end
      bc_lane_pipe <= {bc_lane_pipe[BC_LANE_STAGES-2:0], bc_lane_valid};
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

  iue_rcp #(
    .TAG_WIDTH (1)
  ) u_rcp (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (rcp_valid),
    .in_tag     (1'b0),
    .in_rsqrt   (rcp_rsqrt),
    .in_operand (bc),
    .out_valid  (rcp_out_valid),
    .out_tag    (),
    .out_result (rcp_result)
  );

  // The schedule never lands two writers in one cycle
  // A loaded value comes straight from the selected word of lane 0, one cycle before that word reaches the lane.
  always_ff @(posedge clk) begin
    if (bc_imm_valid) begin
      bc <= bc_imm;
    end else if (rcp_out_valid) begin
      bc <= rcp_result;
    end else if (bc_lane_pipe[BC_LANE_STAGES-1]) begin
      bc <= bc_collected;
    end else if (load_bc_pipe[LOAD_BC_STAGES-1].valid) begin
      bc <= lane_word[0][32*load_bc_pipe[LOAD_BC_STAGES-1].entry +: 32];
    end
  end

  // Broadcast tree with a clone for each pair of lanes
  always_ff @(posedge clk) begin
    for (int clone = 0; clone < 2; clone++) begin
      bc_stage_1[clone] <= bc;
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
