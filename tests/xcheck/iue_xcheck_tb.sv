// Four-state reset check of the control outputs

module iue_xcheck_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int HALF_PERIOD_PS = 469;
  localparam int CORE_RESET_MIN = 8;
  localparam int LITE_RESET_MIN = 4;

  // Both resets have acted by this clk edge of the power-on reset
  localparam int CHECK_FROM_EDGE = 6;

  logic clk = 0;
  logic lite_clk = 0;
  logic rst_n = 0;
  logic lite_rst_n = 0;
  logic [127:0] s_axis_tdata = 'x;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic s_axis_tlast = 'x;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 0;
  logic m_axis_tlast;
  logic [11:0] s_axil_awaddr = 'x;
  logic [2:0] s_axil_awprot = 'x;
  logic s_axil_awvalid = 0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = 'x;
  logic [3:0] s_axil_wstrb = 'x;
  logic s_axil_wvalid = 0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 0;
  logic [11:0] s_axil_araddr = 'x;
  logic [2:0] s_axil_arprot = 'x;
  logic s_axil_arvalid = 0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 0;
  logic irq;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  iue dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks, lite_clk rising with every second clk edge
  initial
    forever begin
      #(HALF_PERIOD_PS);
      clk = 1;
      lite_clk = !lite_clk;
      #(HALF_PERIOD_PS);
      clk = 0;
    end

  int edges = 0;
  int errors = 0;
  bit checking = 0;

  always @(posedge clk)
    edges <= edges + 1;

  // Check every control output half a cycle before each edge
  always @(negedge clk)
    if (checking) begin
      check_known("s_axis_tready", s_axis_tready);
      check_known("m_axis_tvalid", m_axis_tvalid);
      check_known("m_axis_tlast", m_axis_tlast);
      check_known("irq", irq);
      check_known("s_axil_awready", s_axil_awready);
      check_known("s_axil_wready", s_axil_wready);
      check_known("s_axil_bvalid", s_axil_bvalid);
      check_known("s_axil_arready", s_axil_arready);
      check_known("s_axil_rvalid", s_axil_rvalid);
      check_known("s_axil_bresp", ^s_axil_bresp);
      check_known("s_axil_rresp", ^s_axil_rresp);
    end

  function automatic void check_known(string name, logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20)
        $display("ERROR: [%0d] %s is unknown", edges, name);
    end
  endfunction

  task automatic step(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic lite_step();
    do
      @(negedge clk);
    while (lite_clk);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;

    address_done = 0;
    data_done = 0;
    waited = 0;
    lite_step();
    s_axil_awaddr = address;
    s_axil_awprot = 0;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1;
    s_axil_bready = 1;
    while (!(s_axil_bvalid === 1'b1 && address_done && data_done) && waited < 64) begin
      address_done |= s_axil_awvalid && s_axil_awready === 1'b1;
      data_done |= s_axil_wvalid && s_axil_wready === 1'b1;
      lite_step();
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
      waited++;
    end
    lite_step();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_awaddr = 'x;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
  endtask

  task automatic axil_read(input logic [11:0] address);
    bit address_done;
    int waited;

    address_done = 0;
    waited = 0;
    lite_step();
    s_axil_araddr = address;
    s_axil_arprot = 0;
    s_axil_arvalid = 1;
    s_axil_rready = 1;
    while (!(s_axil_rvalid === 1'b1 && address_done) && waited < 64) begin
      address_done |= s_axil_arvalid && s_axil_arready === 1'b1;
      lite_step();
      s_axil_arvalid = !address_done;
      waited++;
    end
    lite_step();
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    s_axil_araddr = 'x;
  endtask

  task automatic send_beat(input logic [127:0] data, input logic last);
    int waited;
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1;
    waited = 0;
    do begin
      step();
      waited++;
    end while (!(s_axis_tready === 1'b1) && waited < 64);
    step();
    s_axis_tvalid = 0;
    s_axis_tdata = 'x;
    s_axis_tlast = 'x;
  endtask

  initial begin
    $display("xcheck: both resets low for %0d clk cycles from the start", CORE_RESET_MIN);
    step(CHECK_FROM_EDGE);
    checking = 1;
    step(CORE_RESET_MIN - CHECK_FROM_EDGE);
    rst_n = 1;
    lite_rst_n = 1;
    m_axis_tready = 1;
    step(40);

    $display("xcheck: register accesses");
    axil_read(12'h000);
    axil_read(12'h00C);
    axil_write(12'h008, 2);
    axil_write(12'h010, 3);
    axil_read(12'h100);
    axil_write(12'h004, 1);
    axil_read(12'h00C);

    $display("xcheck: a short packet and a malformed one");
    send_beat({96'h0, 16'd32, 16'h0001}, 0);
    for (int i = 0; i < 32; i++)
      send_beat({4{32'h3F80_0000}}, i == 31);
    send_beat({96'h0, 16'd1, 16'h0006}, 0);
    send_beat('0, 1);
    step(40);

    $display("xcheck: core reset alone");
    rst_n = 0;
    step(CORE_RESET_MIN);
    rst_n = 1;
    step(40);

    $display("xcheck: control reset alone");
    lite_step();
    lite_rst_n = 0;
    repeat (LITE_RESET_MIN) lite_step();
    lite_rst_n = 1;
    step(40);
    axil_read(12'h00C);
    step(100);

    if (errors == 0) begin
      $display("xcheck: no control output unknown in %0d cycles after the resets acted", edges - CHECK_FROM_EDGE);
      $display("XCHECK PASS");
    end else begin
      $error("xcheck: %0d unknown control output samples", errors);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
