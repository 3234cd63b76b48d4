// Engine: sequencer, streamer, lanes, crossbar and front end

module iue_engine
  import iue_pkg::*;
  import iue_engine_pkg::*;
#(
  parameter int LANES = iue_pkg::LANES
) (
  input  logic                     clk,
  input  logic                     sequencer_reset_n,
  input  logic                     xbar_reset_n,
  input  logic                     frontend_reset_n,
  input  logic [LANES-1:0]         lane_reset_n,
  input  logic                     scan_en,

  input  logic                     engine_start,
  input  logic [2:0]               engine_iterations,
  output logic                     engine_done,
  output logic [3:0]               engine_result_code,
  output logic [7:0]               engine_result_index,
  output logic [2:0]               engine_iterations_done,
  output logic [31:0]              engine_cycles_last,
  output logic [31:0]              engine_cycles_max,
  output logic                     engine_iteration_end,

  input  logic                     stream_write_valid,
  input  logic [2:0]               stream_write_select,
  input  logic [11:0]              stream_write_address,
  input  logic [127:0]             stream_write_data,
  input  logic                     stream_read_valid,
  input  logic [2:0]               stream_read_select,
  input  logic [11:0]              stream_read_address,
  output logic [127:0]             stream_read_data,

  output logic [BANKS-1:0]         bank_enable,
  output logic [BANKS-1:0]         bank_write,
  output logic [BANKS-1:0][7:0]    bank_address,
  output logic [BANKS-1:0][127:0]  bank_write_data,
  input  logic [BANKS-1:0][127:0]  bank_read_data,

  output logic                     track_enable,
  output logic                     track_write,
  output logic [7:0]               track_address,
  output logic [127:0]             track_write_data,
  input  logic [127:0]             track_read_data,

  output logic [3:0]               bearing_enable,
  output logic [3:0]               bearing_write,
  output logic [3:0][7:0]          bearing_address,
  output logic [3:0][63:0]         bearing_write_data,
  input  logic [3:0][63:0]         bearing_read_data,

  output logic                     pose_enable,
  output logic                     pose_write,
  output logic [6:0]               pose_address,
  output logic [63:0]              pose_write_data,
  input  logic [63:0]              pose_read_data,

  output logic                     gradient_enable,
  output logic                     gradient_write,
  output logic [7:0]               gradient_address,
  output logic [31:0]              gradient_write_data,
  input  logic [31:0]              gradient_read_data
);

  localparam int PAIRS = (LANES + 1) / 2;

  lane_control_t [PAIRS-1:0]  lane_control;
  logic [LANES-1:0]           lane_stream_fma;
  logic [LANES-1:0]           lane_stream_memory;
  logic                       rcp_lanes_valid;
  logic                       rcp_lanes_rsqrt;
  logic [4:0]                 rcp_lanes_entry;
  logic [3:0]                 rcp_lanes_limit;
  logic [LANES-1:0]           rcp_read;
  rcp_write_t [PAIRS-1:0]     rcp_write;
  logic [LANES-1:0]           rcp_returning;
  memory_request_t            request;
  frontend_request_t          frontend_request;
  logic                       bc_imm_valid;
  fp32_t                      bc_imm;
  logic                       rcp_valid;
  logic                       rcp_rsqrt;
  logic                       bc_lane_valid;
  logic                       bcw_select_valid;
  logic [2:0]                 bcw_select;
  fp32_t                      bc;

  stream_start_t              start_descriptor;
  logic                       stop;
  micro_t                     micro;
  logic                       streamer_busy;
  logic                       streamer_last;
  logic                       streamer_fma_en;
  logic [4:0]                 streamer_fma_dst;
  logic [5:0]                 streamer_fma_a;
  logic [5:0]                 streamer_fma_b;
  logic [5:0]                 streamer_fma_c;
  logic                       streamer_fma_neg_product;
  logic                       streamer_fma_neg_addend;
  logic [LANES-1:0]           streamer_fma_lanes;
  logic [LANES-1:0]           streamer_mem_lanes;
  logic [3:0]                 streamer_mem_op;
  logic [4:0]                 streamer_mem_rf;
  logic                       streamer_half;
  logic [2:0]                 streamer_spread;
  logic [12:0]                streamer_address;
  logic [12:0]                streamer_address_quad;
  logic                       streamer_bcw_ahead_valid;
  logic [2:0]                 streamer_bcw_ahead;

  logic [LANES-1:0]           lane_memory_enable;
  logic [LANES-1:0][127:0]    lane_store_word;
  fp32_t [LANES-1:0]          lane_xfer_value;
  logic [LANES-1:0]           lane_nan_report;
  logic [LANES-1:0][127:0]    lane_load_word;
  fp32_t [LANES-1:0]          lane_bc;
  logic [127:0]               frontend_word;

  iue_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                    (clk),
    .rst_n                  (sequencer_reset_n),
    .engine_start           (engine_start),
    .engine_iterations      (engine_iterations),
    .engine_done            (engine_done),
    .engine_result_code     (engine_result_code),
    .engine_result_index    (engine_result_index),
    .engine_iterations_done (engine_iterations_done),
    .engine_cycles_last     (engine_cycles_last),
    .engine_cycles_max      (engine_cycles_max),
    .engine_iteration_end   (engine_iteration_end),
    .stream_start           (start_descriptor),
    .stream_stop            (stop),
    .micro                  (micro),
    .lane_control           (lane_control),
    .lane_stream_fma        (lane_stream_fma),
    .lane_stream_memory     (lane_stream_memory),
    .rcp_lanes_valid        (rcp_lanes_valid),
    .rcp_lanes_rsqrt        (rcp_lanes_rsqrt),
    .rcp_lanes_entry        (rcp_lanes_entry),
    .rcp_lanes_limit        (rcp_lanes_limit),
    .request                (request),
    .bc_imm_valid           (bc_imm_valid),
    .bc_imm                 (bc_imm),
    .rcp_valid              (rcp_valid),
    .rcp_rsqrt              (rcp_rsqrt),
    .bc_lane_valid          (bc_lane_valid),
    .bcw_select_valid       (bcw_select_valid),
    .bcw_select             (bcw_select),
    .bc                     (bc),
    .lane_nan_report        (lane_nan_report)
  );

  // Streamer, on the sequencer's reset leaf
  iue_streamer #(
    .LANES (LANES)
  ) u_streamer (
    .clk             (clk),
    .rst_n           (sequencer_reset_n),
    .stop            (stop),
    .start           (start_descriptor.start),
    .ctrl_value      (start_descriptor.value),
    .imm             (start_descriptor.imm),
    .ar_base         (start_descriptor.base),
    .ar_source       (start_descriptor.source),
    .busy            (streamer_busy),
    .last            (streamer_last),
    .fma_en          (streamer_fma_en),
    .fma_dst         (streamer_fma_dst),
    .fma_a           (streamer_fma_a),
    .fma_b           (streamer_fma_b),
    .fma_c           (streamer_fma_c),
    .fma_neg_product (streamer_fma_neg_product),
    .fma_neg_addend  (streamer_fma_neg_addend),
    .fma_lanes       (streamer_fma_lanes),
    .mem_lanes       (streamer_mem_lanes),
    .mem_op          (streamer_mem_op),
    .mem_rf          (streamer_mem_rf),
    .bcw_half        (streamer_half),
    .spread          (streamer_spread),
    .address         (streamer_address),
    .address_quad    (streamer_address_quad),
    .bcw_ahead_valid (streamer_bcw_ahead_valid),
    .bcw_ahead       (streamer_bcw_ahead)
  );

  always_comb begin
    micro = '0;
    micro.valid = streamer_busy;
    micro.last = streamer_last;
    micro.fma_en = streamer_fma_en;
    micro.fma_dst = streamer_fma_dst;
    micro.fma_a = streamer_fma_a;
    micro.fma_b = streamer_fma_b;
    micro.fma_c = streamer_fma_c;
    micro.fma_neg_product = streamer_fma_neg_product;
    micro.fma_neg_addend = streamer_fma_neg_addend;
    micro.fma_lanes[LANES-1:0] = streamer_fma_lanes;
    micro.mem_op = streamer_mem_op;
    micro.mem_rf = streamer_mem_rf;
    micro.mem_lanes[LANES-1:0] = streamer_mem_lanes;
    micro.half = streamer_half;
    micro.spread = streamer_spread;
    micro.address = streamer_address;
    micro.address_quad = streamer_address_quad;
    micro.bcw_ahead_valid = streamer_bcw_ahead_valid;
    micro.bcw_ahead = streamer_bcw_ahead;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    iue_lane #(
      .INDEX (lane)
    ) u_lane (
      .clk                  (clk),
      .rst_n                (lane_reset_n[lane]),
      .scan_en              (scan_en),
      .control              (lane_control[lane / 2]),
      .stream_fma_enable    (lane_stream_fma[lane]),
      .stream_memory_enable (lane_stream_memory[lane]),
      .rcp_read             (rcp_read[lane]),
      .rcp_write            (rcp_write[lane / 2]),
      .rcp_returning        (rcp_returning[lane]),
      .bc                   (lane_bc[lane]),
      .load_word            (lane_load_word[lane]),
      .memory_enable        (lane_memory_enable[lane]),
      .store_word           (lane_store_word[lane]),
      .xfer_value           (lane_xfer_value[lane]),
      .nan_report           (lane_nan_report[lane])
    );
  end

  iue_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk                  (clk),
    .rst_n                (xbar_reset_n),
    .request              (request),
    .bc_imm_valid         (bc_imm_valid),
    .bc_imm               (bc_imm),
    .rcp_valid            (rcp_valid),
    .rcp_rsqrt            (rcp_rsqrt),
    .bc_lane_valid        (bc_lane_valid),
    .bcw_select_valid     (bcw_select_valid),
    .bcw_select           (bcw_select),
    .rcp_lanes_valid      (rcp_lanes_valid),
    .rcp_lanes_rsqrt      (rcp_lanes_rsqrt),
    .rcp_lanes_entry      (rcp_lanes_entry),
    .rcp_lanes_limit      (rcp_lanes_limit),
    .bc                   (bc),
    .rcp_read             (rcp_read),
    .rcp_write            (rcp_write),
    .rcp_returning        (rcp_returning),
    .lane_memory_enable   (lane_memory_enable),
    .lane_store_word      (lane_store_word),
    .lane_xfer_value      (lane_xfer_value),
    .lane_load_word       (lane_load_word),
    .lane_bc              (lane_bc),
    .frontend_word        (frontend_word),
    .stream_write_valid   (stream_write_valid),
    .stream_write_select  (stream_write_select),
    .stream_write_address (stream_write_address),
    .stream_write_data    (stream_write_data),
    .stream_read_valid    (stream_read_valid),
    .stream_read_select   (stream_read_select),
    .stream_read_address  (stream_read_address),
    .stream_read_data     (stream_read_data),
    .bank_enable          (bank_enable),
    .bank_write           (bank_write),
    .bank_address         (bank_address),
    .bank_write_data      (bank_write_data),
    .bank_read_data       (bank_read_data)
  );

  // Narrow the request for the front end
  // Split accesses and broadcast word loads are Hessian accesses, which the front end ignores.
  always_comb begin
    frontend_request.valid = request.valid && request.op <= ACCESS_LOAD_BC;
    frontend_request.op = request.op[2:0];
    frontend_request.select = request.select;
    frontend_request.address = request.address;
    frontend_request.rf = request.rf[3:0];
    frontend_request.entry = request.entry;
    frontend_request.lane = request.lane;
  end

  iue_frontend #(
    .LANES (LANES)
  ) u_frontend (
    .clk                  (clk),
    .rst_n                (frontend_reset_n),
    .request              (frontend_request),
    .lane_store_word      (lane_store_word),
    .frontend_word        (frontend_word),
    .stream_write_valid   (stream_write_valid),
    .stream_write_select  (stream_write_select),
    .stream_write_address (stream_write_address),
    .stream_write_data    (stream_write_data),
    .stream_read_valid    (stream_read_valid),
    .stream_read_select   (stream_read_select),
    .stream_read_address  (stream_read_address),
    .track_enable         (track_enable),
    .track_write          (track_write),
    .track_address        (track_address),
    .track_write_data     (track_write_data),
    .track_read_data      (track_read_data),
    .bearing_enable       (bearing_enable),
    .bearing_write        (bearing_write),
    .bearing_address      (bearing_address),
    .bearing_write_data   (bearing_write_data),
    .bearing_read_data    (bearing_read_data),
    .pose_enable          (pose_enable),
    .pose_write           (pose_write),
    .pose_address         (pose_address),
    .pose_write_data      (pose_write_data),
    .pose_read_data       (pose_read_data),
    .gradient_enable      (gradient_enable),
    .gradient_write       (gradient_write),
    .gradient_address     (gradient_address),
    .gradient_write_data  (gradient_write_data),
    .gradient_read_data   (gradient_read_data)
  );

endmodule
