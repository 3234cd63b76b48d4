// Pivot path probe

`timescale 1ns / 1ps

module pivot_probe
  import iue_pkg::*;
  import iue_engine_pkg::*;
;

  localparam fp32_t DIAGONAL = 32'h4080_0000;
  localparam logic [12:0] WORD = 13'd161;
  localparam logic [1:0] ENTRY = 2'd2;
  localparam int BANK = int'(WORD) % BANKS;

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  int                          cycle = 0;

  memory_request_t             request = '0;
  logic                        rcp_valid = 1'b0;
  fp32_t                       bc;
  logic                        stream_write_valid = 1'b0;
  logic [127:0]                stream_write_data = '0;
  fp32_t [LANES-1:0]           lane_bc;
  logic [BANKS-1:0]            bank_enable;
  logic [BANKS-1:0]            bank_write;
  logic [BANKS-1:0][7:0]       bank_address;
  logic [BANKS-1:0][127:0]     bank_write_data;
  logic [BANKS-1:0][127:0]     bank_read_data;

  int                          issue_cycle = -1;
  int                          read_cycle = -1;
  int                          rsqrt_cycle = -1;
  int                          lanes_cycle = -1;
  fp32_t                       root = '0;

  iue_xbar u_xbar (
    .clk                  (clk),
    .rst_n                (rst_n),
    .request              (request),
    .bc_imm_valid         (1'b0),
    .bc_imm               ('0),
    .rcp_valid            (rcp_valid),
    .rcp_rsqrt            (1'b1),
    .bc_lane_valid        (1'b0),
    .bcw_select_valid     (1'b0),
    .bcw_select           ('0),
    .rcp_lanes_valid      (1'b0),
    .rcp_lanes_rsqrt      (1'b0),
    .rcp_lanes_entry      ('0),
    .rcp_lanes_limit      ('0),
    .bc                   (bc),
    .rcp_read             (),
    .rcp_write            (),
    .rcp_returning        (),
    .lane_memory_enable   ('0),
    .lane_store_word      ('0),
    .lane_xfer_value      ('0),
    .lane_bc              (lane_bc),
    .frontend_word        ('0),
    .stream_write_valid   (stream_write_valid),
    .stream_write_select  (SELECT_HESSIAN),
    .stream_write_address (WORD[11:0]),
    .stream_write_data    (stream_write_data),
    .stream_read_valid    (1'b0),
    .stream_read_select   (SELECT_HESSIAN),
    .stream_read_address  ('0),
    .stream_read_data     (),
    .bank_enable          (bank_enable),
    .bank_write           (bank_write),
    .bank_address         (bank_address),
    .bank_write_data      (bank_write_data),
    .bank_read_data       (bank_read_data)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    iue_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  always #0.5 clk = ~clk;

  // Count cycles, where cycle n ends at rising edge n+1
  always @(posedge clk) cycle <= cycle + 1;

  // Note the cycle in which the macro reads the diagonal's bank
  always @(posedge clk) begin
    if (issue_cycle >= 0 && read_cycle < 0 && g_bank[BANK].u_sram.enable_q && !g_bank[BANK].u_sram.write_q) begin
      read_cycle = cycle;
    end
  end

  // Note the cycle at whose end the last lane's broadcast register takes the root
  always @(posedge clk) begin
    if (rsqrt_cycle >= 0 && lanes_cycle < 0 && cycle > rsqrt_cycle) begin
      bit all;
      all = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        all &= lane_bc[lane] == root && root != DIAGONAL && root != '0;
      end
      if (all) begin
        lanes_cycle = cycle - 1;
      end
    end
  end

  always @(posedge clk) begin
    if (u_xbar.rcp_out_valid) begin
      root <= u_xbar.rcp_result;
    end
  end

  initial begin
    // Reset and write the diagonal through the stream port
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    stream_write_data[32*ENTRY +: 32] = DIAGONAL;
    stream_write_valid = 1'b1;
    @(posedge clk);
    #0.1 stream_write_valid = 1'b0;
    repeat (8) @(posedge clk);

    // Issue LOAD_BC, whose request register the sequencer loads at the end of the issue cycle
    #0.1 issue_cycle = cycle;
    @(posedge clk);
    #0.1 request.valid = 1'b1;
    request.op = ACCESS_LOAD_BC;
    request.select = SELECT_HESSIAN;
    request.spread = SPREAD_LANES;
    request.address = WORD;
    request.entry = ENTRY;
    @(posedge clk);
    #0.1 request = '0;
    $display("pivot_probe: LOAD_BC issued in cycle 0 (LANES %0d, bank %0d)", LANES, BANK);

    // Issue RSQRT in the first cycle that sees the diagonal in bc
    while (bc != DIAGONAL) begin
      @(posedge clk);
      #0.1;
      if (cycle - issue_cycle > 40) begin
        $display("ERROR pivot_probe: bc never took the diagonal");
        $finish;
      end
    end
    rsqrt_cycle = cycle;
    rcp_valid = 1'b1;
    @(posedge clk);
    #0.1 rcp_valid = 1'b0;

    // Wait for every lane
    while (lanes_cycle < 0 && cycle - issue_cycle < 60) begin
      @(posedge clk);
    end
    if (read_cycle < 0 || lanes_cycle < 0) begin
      $display("ERROR pivot_probe: the diagonal did not reach every lane");
      $finish;
    end
    $display("pivot_probe: macro read in cycle %0d, RSQRT issued in cycle %0d, root %h at every lane at the end of cycle %0d",
             read_cycle - issue_cycle, rsqrt_cycle - issue_cycle, root, lanes_cycle - issue_cycle);
    $display("PROBE read=%0d rsqrt=%0d lanes=%0d root=%h", read_cycle - issue_cycle, rsqrt_cycle - issue_cycle,
             lanes_cycle - issue_cycle, root);
    $finish;
  end

endmodule
