// Engine test harness

module iue_engine_harness
  import iue_engine_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          engine_start,
  input  logic [2:0]    engine_iterations,
  output logic          engine_done,
  output logic [3:0]    engine_result_code,
  output logic [7:0]    engine_result_index,
  output logic [2:0]    engine_iterations_done,
  output logic [31:0]   engine_cycles_last,
  output logic [31:0]   engine_cycles_max,

  input  logic          stream_write_valid,
  input  logic [2:0]    stream_write_select,
  input  logic [11:0]   stream_write_address,
  input  logic [127:0]  stream_write_data,
  input  logic          stream_read_valid,
  input  logic [2:0]    stream_read_select,
  input  logic [11:0]   stream_read_address,
  output logic [127:0]  stream_read_data,

  output logic          micro_start,
  output logic [12:0]   micro_start_value,
  output logic [12:0]   micro_start_base,
  output logic [12:0]   micro_start_source,
  output logic [31:0]   micro_start_imm,
  output logic          micro_stop,
  output logic          micro_valid,
  output logic          micro_last,
  output logic          micro_fma_en,
  output logic [4:0]    micro_fma_dst,
  output logic [5:0]    micro_fma_a,
  output logic [5:0]    micro_fma_b,
  output logic [5:0]    micro_fma_c,
  output logic          micro_fma_neg_product,
  output logic          micro_fma_neg_addend,
  output logic [9:0]    micro_fma_lanes,
  output logic [3:0]    micro_mem_op,
  output logic [4:0]    micro_mem_rf,
  output logic [9:0]    micro_mem_lanes,
  output logic          micro_half,
  output logic [2:0]    micro_spread,
  output logic [12:0]   micro_address,
  output logic [12:0]   micro_address_quad,
  output logic          micro_bcw_ahead_valid,
  output logic [2:0]    micro_bcw_ahead,

  output logic          loop_issue,
  output logic          loop_empty,
  output logic [14:0]   loop_address,
  output logic [14:0]   loop_skip,

  input  logic          preload_valid,
  input  logic [9:0]    preload_lanes,
  input  logic [31:0]   preload_entries,
  input  logic [31:0]   preload_value,
  input  logic [3:0]    probe_lane,
  input  logic [4:0]    probe_entry,
  output logic [31:0]   probe_value,
  output logic          issue_mask_load,
  output logic [14:0]   issue_address,
  output logic [4:0]    issue_xfer_rf,
  output logic [9:0]    lane_mask_loads,
  output logic [9:0][31:0] lane_mask_sources
);

  stream_start_t            start;
  micro_t                   micro;

  // Show the test the streamer's descriptor and each micro-operation as the sequencer takes it
  assign start = u_engine.start_descriptor;
  assign micro = u_engine.micro;
  assign micro_start = start.start;
  assign micro_start_value = start.value;
  assign micro_start_base = start.base;
  assign micro_start_source = start.source;
  assign micro_start_imm = start.imm;
  assign micro_stop = u_engine.stop;
  assign micro_valid = micro.valid;
  assign micro_last = micro.last;
  assign micro_fma_en = micro.fma_en;
  assign micro_fma_dst = micro.fma_dst;
  assign micro_fma_a = micro.fma_a;
  assign micro_fma_b = micro.fma_b;
  assign micro_fma_c = micro.fma_c;
  assign micro_fma_neg_product = micro.fma_neg_product;
  assign micro_fma_neg_addend = micro.fma_neg_addend;
  assign micro_fma_lanes = micro.fma_lanes;
  assign micro_mem_op = micro.mem_op;
  assign micro_mem_rf = micro.mem_rf;
  assign micro_mem_lanes = micro.mem_lanes;
  assign micro_half = micro.half;
  assign micro_spread = micro.spread;
  assign micro_address = micro.address;
  assign micro_address_quad = micro.address_quad;
  assign micro_bcw_ahead_valid = micro.bcw_ahead_valid;
  assign micro_bcw_ahead = micro.bcw_ahead;

  // Show each loop as it issues, with the skip address fetched beside it
  // A wrong skip address only shows in a run when the loop's count is zero, so the test compares it at every issue.
  assign loop_issue = u_engine.u_seq.is_loop;
  assign loop_empty = u_engine.u_seq.ir_empty_loop;
  assign loop_address = u_engine.u_seq.ir_address;
  assign loop_skip = u_engine.u_seq.ir_skip;

  logic [BANKS-1:0]         bank_enable;
  logic [BANKS-1:0]         bank_write;
  logic [BANKS-1:0][7:0]    bank_address;
  logic [BANKS-1:0][127:0]  bank_write_data;
  logic [BANKS-1:0][127:0]  bank_read_data;
  logic                     track_enable;
  logic                     track_write;
  logic [7:0]               track_address;
  logic [127:0]             track_write_data;
  logic [127:0]             track_read_data;
  logic [3:0]               bearing_enable;
  logic [3:0]               bearing_write;
  logic [3:0][7:0]          bearing_address;
  logic [3:0][63:0]         bearing_write_data;
  logic [3:0][63:0]         bearing_read_data;
  logic                     pose_enable;
  logic                     pose_write;
  logic [6:0]               pose_address;
  logic [63:0]              pose_write_data;
  logic [63:0]              pose_read_data;
  logic                     gradient_enable;
  logic                     gradient_write;
  logic [7:0]               gradient_address;
  logic [31:0]              gradient_write_data;
  logic [31:0]              gradient_read_data;

  iue_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk                    (clk),
    .sequencer_reset_n      (rst_n),
    .xbar_reset_n           (rst_n),
    .frontend_reset_n       (rst_n),
    .lane_reset_n           ({LANES{rst_n}}),
    .scan_en                (1'b0),
    .engine_start           (engine_start),
    .engine_iterations      (engine_iterations),
    .engine_done            (engine_done),
    .engine_result_code     (engine_result_code),
    .engine_result_index    (engine_result_index),
    .engine_iterations_done (engine_iterations_done),
    .engine_cycles_last     (engine_cycles_last),
    .engine_cycles_max      (engine_cycles_max),
    .stream_write_valid     (stream_write_valid),
    .stream_write_select    (stream_write_select),
    .stream_write_address   (stream_write_address),
    .stream_write_data      (stream_write_data),
    .stream_read_valid      (stream_read_valid),
    .stream_read_select     (stream_read_select),
    .stream_read_address    (stream_read_address),
    .stream_read_data       (stream_read_data),
    .bank_enable            (bank_enable),
    .bank_write             (bank_write),
    .bank_address           (bank_address),
    .bank_write_data        (bank_write_data),
    .bank_read_data         (bank_read_data),
    .track_enable           (track_enable),
    .track_write            (track_write),
    .track_address          (track_address),
    .track_write_data       (track_write_data),
    .track_read_data        (track_read_data),
    .bearing_enable         (bearing_enable),
    .bearing_write          (bearing_write),
    .bearing_address        (bearing_address),
    .bearing_write_data     (bearing_write_data),
    .bearing_read_data      (bearing_read_data),
    .pose_enable            (pose_enable),
    .pose_write             (pose_write),
    .pose_address           (pose_address),
    .pose_write_data        (pose_write_data),
    .pose_read_data         (pose_read_data),
    .gradient_enable        (gradient_enable),
    .gradient_write         (gradient_write),
    .gradient_address       (gradient_address),
    .gradient_write_data    (gradient_write_data),
    .gradient_read_data     (gradient_read_data)
  );

  // Write register file entries for the test, and read one back
  // The write uses the free-running clock, which reaches a lane whose clock gate is closed. A lane that writes the same
  // entry in the same cycle may win or lose against it.
  logic [31:0]              probe_values [LANES];
  logic                     lane_mask_load [LANES];
  logic [31:0]              lane_mask_source [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_preload
    always @(posedge clk) begin
      if (preload_valid && preload_lanes[lane]) begin
        for (int entry = 0; entry < RF_ENTRIES; entry++) begin
          if (preload_entries[entry]) begin
            u_engine.g_lane[lane].u_lane.rf[entry] <= preload_value;
          end
        end
      end
    end

    assign probe_values[lane] = u_engine.g_lane[lane].u_lane.rf[probe_entry];
    assign lane_mask_load[lane] = u_engine.g_lane[lane].u_lane.control.mask_load &&
                                  !u_engine.g_lane[lane].u_lane.control.clear;
    assign lane_mask_source[lane] = u_engine.g_lane[lane].u_lane.xfer_read;
  end

  assign probe_value = probe_lane < LANES ? probe_values[probe_lane] : '0;

  // Show MASK_LOAD words as they issue and the entries that the lanes load masks from
  assign issue_mask_load = u_engine.u_seq.issue && u_engine.u_seq.ir.xfer_op == XFER_MASK_LOAD;
  assign issue_address = u_engine.u_seq.ir_address;
  assign issue_xfer_rf = u_engine.u_seq.ir.xfer_rf;

  always_comb begin
    lane_mask_loads = '0;
    lane_mask_sources = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mask_loads[lane] = lane_mask_load[lane];
      lane_mask_sources[lane] = lane_mask_source[lane];
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : u_hbank
    iue_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  iue_sram_256x128 u_track (
    .clk        (clk),
    .enable     (track_enable),
    .write      (track_write),
    .address    (track_address),
    .write_data (track_write_data),
    .read_data  (track_read_data)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : u_bearing
    iue_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (bearing_enable[bank]),
      .write      (bearing_write[bank]),
      .address    (bearing_address[bank]),
      .write_data (bearing_write_data[bank]),
      .read_data  (bearing_read_data[bank])
    );
  end

  iue_sram_128x64 u_pose (
    .clk        (clk),
    .enable     (pose_enable),
    .write      (pose_write),
    .address    (pose_address),
    .write_data (pose_write_data),
    .read_data  (pose_read_data)
  );

  iue_sram_256x32 u_gradient (
    .clk        (clk),
    .enable     (gradient_enable),
    .write      (gradient_write),
    .address    (gradient_address),
    .write_data (gradient_write_data),
    .read_data  (gradient_read_data)
  );

endmodule
