// Burgdorf-IUE top

module iue
  import iue_pkg::*;
  import iue_engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,

  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic         irq,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Core reset leaves
  localparam int LEAF_SEQUENCER = 0;
  localparam int LEAF_XBAR = 1;
  localparam int LEAF_FRONTEND = 2;
  localparam int LEAF_RUN = 3;
  localparam int LEAF_STREAM_IN = 4;
  localparam int LEAF_STREAM_OUT = 5;
  localparam int LEAF_IRQ = 6;
  localparam int LEAF_LANE = 7;
  localparam int CORE_LEAVES = LEAF_LANE + LANES;

  // Control reset leaves
  localparam int LITE_CSR = 0;
  localparam int LITE_STREAM_IN = 1;
  localparam int LITE_STREAM_OUT = 2;
  localparam int LITE_LEAVES = 3;

  // Cycles from a stream read request to its data
  localparam int READ_LATENCY = 5;

  logic [CORE_LEAVES-1:0]   core_reset_n;
  logic [LITE_LEAVES-1:0]   lite_reset_n;

  logic                     start_request;
  logic [2:0]               start_iterations;
  logic                     start_acknowledge;
  logic                     irq_level;
  logic                     iteration_event;
  logic                     core_in_reset;
  logic                     busy;
  logic                     waiting;
  logic                     done;
  logic [3:0]               result_code;
  logic [7:0]               result_index;
  logic [2:0]               iter_done;
  logic [31:0]              cycles_last;
  logic [31:0]              cycles_max;
  logic [31:0]              cycles_run;

  logic                     window_complete;
  logic                     input_stopped;
  logic                     input_hold;
  logic                     run_active;
  logic [4:0]               loaded;
  logic                     stream_error;
  logic                     output_start;
  logic                     output_done;

  logic                     engine_start;
  logic [2:0]               engine_iterations;
  logic                     engine_done;
  logic [3:0]               engine_result_code;
  logic [7:0]               engine_result_index;
  logic [2:0]               engine_iterations_done;
  logic [31:0]              engine_cycles_last;
  logic [31:0]              engine_cycles_max;
  logic                     engine_iteration_end;

  logic                     mem_write_valid;
  logic [2:0]               mem_write_select;
  logic [11:0]              mem_write_address;
  logic [127:0]             mem_write_data;
  logic                     mem_read_valid;
  logic [2:0]               mem_read_select;
  logic [11:0]              mem_read_address;
  logic [127:0]             mem_read_data;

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

  // Reset trees
  iue_reset_tree #(
    .DEPTH  (3),
    .LEAVES (CORE_LEAVES)
  ) u_core_reset (
    .clk          (clk),
    .reset_n_pin  (rst_n),
    .reset_n_leaf (core_reset_n)
  );

  iue_reset_tree #(
    .DEPTH  (2),
    .LEAVES (LITE_LEAVES)
  ) u_lite_reset (
    .clk          (lite_clk),
    .reset_n_pin  (lite_rst_n),
    .reset_n_leaf (lite_reset_n)
  );

  // Control registers
  iue_csr #(
    .LANES (LANES)
  ) u_csr (
    .clk               (lite_clk),
    .reset_n           (lite_reset_n[LITE_CSR]),
    .s_axil_awaddr     (s_axil_awaddr[11:2]),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr[11:2]),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .start_request     (start_request),
    .iterations        (start_iterations),
    .start_acknowledge (start_acknowledge),
    .irq_level         (irq_level),
    .iteration_event   (iteration_event),
    .core_in_reset     (core_in_reset),
    .busy              (busy),
    .waiting           (waiting),
    .done              (done),
    .result_code       (result_code),
    .result_index      (result_index),
    .loaded            (loaded),
    .stream_error      (stream_error),
    .cycles_last       (cycles_last),
    .cycles_max        (cycles_max),
    .cycles_run        (cycles_run),
    .iter_done         (iter_done)
  );

  // Register the interrupt on the core clock
  always_ff @(posedge clk) begin
    if (!core_reset_n[LEAF_IRQ]) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_level;
    end
  end

  // Run control and streams
  iue_run_control u_run_control (
    .clk                    (clk),
    .reset_n                (core_reset_n[LEAF_RUN]),
    .start_request          (start_request),
    .start_iterations       (start_iterations),
    .start_acknowledge      (start_acknowledge),
    .core_in_reset          (core_in_reset),
    .busy                   (busy),
    .waiting                (waiting),
    .done                   (done),
    .window_complete        (window_complete),
    .input_stopped          (input_stopped),
    .input_hold             (input_hold),
    .run_active             (run_active),
    .engine_start           (engine_start),
    .engine_iterations      (engine_iterations),
    .engine_done            (engine_done),
    .engine_result_code     (engine_result_code),
    .engine_result_index    (engine_result_index),
    .engine_iterations_done (engine_iterations_done),
    .engine_cycles_last     (engine_cycles_last),
    .engine_cycles_max      (engine_cycles_max),
    .engine_iteration_end   (engine_iteration_end),
    .iteration_event        (iteration_event),
    .output_start           (output_start),
    .output_done            (output_done),
    .result_code            (result_code),
    .result_index           (result_index),
    .iter_done              (iter_done),
    .cycles_last            (cycles_last),
    .cycles_max             (cycles_max),
    .cycles_run             (cycles_run)
  );

  iue_stream_in u_stream_in (
    .clk               (clk),
    .reset_n           (core_reset_n[LEAF_STREAM_IN]),
    .control_reset_n   (lite_reset_n[LITE_STREAM_IN]),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .input_hold        (input_hold),
    .run_start         (engine_start),
    .input_stopped     (input_stopped),
    .mem_write_valid   (mem_write_valid),
    .mem_write_select  (mem_write_select),
    .mem_write_address (mem_write_address),
    .mem_write_data    (mem_write_data),
    .loaded            (loaded),
    .window_complete   (window_complete),
    .stream_error      (stream_error)
  );

  iue_stream_out #(
    .READ_LATENCY (READ_LATENCY)
  ) u_stream_out (
    .clk              (clk),
    .reset_n          (core_reset_n[LEAF_STREAM_OUT]),
    .control_reset_n  (lite_reset_n[LITE_STREAM_OUT]),
    .output_start     (output_start),
    .output_done      (output_done),
    .result_code      (result_code),
    .result_index     (result_index),
    .iter_done        (iter_done),
    .cycles_max       (cycles_max),
    .mem_read_valid   (mem_read_valid),
    .mem_read_select  (mem_read_select),
    .mem_read_address (mem_read_address),
    .mem_read_data    (mem_read_data),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tlast     (m_axis_tlast)
  );

  // Engine
  iue_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk                    (clk),
    .sequencer_reset_n      (core_reset_n[LEAF_SEQUENCER]),
    .xbar_reset_n           (core_reset_n[LEAF_XBAR]),
    .frontend_reset_n       (core_reset_n[LEAF_FRONTEND]),
    .lane_reset_n           (core_reset_n[LEAF_LANE +: LANES]),
    .scan_en                (scan_en),
    .engine_start           (engine_start),
    .engine_iterations      (engine_iterations),
    .engine_done            (engine_done),
    .engine_result_code     (engine_result_code),
    .engine_result_index    (engine_result_index),
    .engine_iterations_done (engine_iterations_done),
    .engine_cycles_last     (engine_cycles_last),
    .engine_cycles_max      (engine_cycles_max),
    .engine_iteration_end   (engine_iteration_end),
    .stream_write_valid     (mem_write_valid),
    .stream_write_select    (mem_write_select),
    .stream_write_address   (mem_write_address),
    .stream_write_data      (mem_write_data),
    .stream_read_valid      (mem_read_valid),
    .stream_read_select     (mem_read_select),
    .stream_read_address    (mem_read_address),
    .stream_read_data       (mem_read_data),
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

  // Memories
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

  iue_sram_256x64 u_bearing_0 (
    .clk        (clk),
    .enable     (bearing_enable[0]),
    .write      (bearing_write[0]),
    .address    (bearing_address[0]),
    .write_data (bearing_write_data[0]),
    .read_data  (bearing_read_data[0])
  );

  iue_sram_256x64 u_bearing_1 (
    .clk        (clk),
    .enable     (bearing_enable[1]),
    .write      (bearing_write[1]),
    .address    (bearing_address[1]),
    .write_data (bearing_write_data[1]),
    .read_data  (bearing_read_data[1])
  );

  iue_sram_256x64 u_bearing_2 (
    .clk        (clk),
    .enable     (bearing_enable[2]),
    .write      (bearing_write[2]),
    .address    (bearing_address[2]),
    .write_data (bearing_write_data[2]),
    .read_data  (bearing_read_data[2])
  );

  iue_sram_256x64 u_bearing_3 (
    .clk        (clk),
    .enable     (bearing_enable[3]),
    .write      (bearing_write[3]),
    .address    (bearing_address[3]),
    .write_data (bearing_write_data[3]),
    .read_data  (bearing_read_data[3])
  );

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

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
