// Burgdorf-IUE top-level testbench

module iue_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_ITERATIONS = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDRESS_CYCLES_LAST = 12'h018;
  localparam logic [11:0] ADDRESS_CYCLES_MAX = 12'h01C;
  localparam logic [11:0] ADDRESS_CYCLES_RUN = 12'h020;
  localparam logic [11:0] ADDRESS_ITER_DONE = 12'h024;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;
  localparam logic [1:0] NO_RESPONSE = 2'd1;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_WAITING = 1;
  localparam int STATUS_IN_RESET = 2;
  localparam int STATUS_DONE = 3;
  localparam int STATUS_ERROR = 24;

  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_FAILURE = 32'h2;
  localparam logic [31:0] IRQ_ITERATION = 32'h4;
  localparam logic [31:0] IRQ_ALL = 32'h7;

  // Reset timing from the specification
  localparam int CORE_RESET_DELAY = 3;
  localparam int CORE_RESET_MIN = 8;
  localparam int LITE_RESET_DELAY = 2;
  localparam int LITE_RESET_MIN = 4;

  localparam int AXIL_TIMEOUT = 512;
  localparam int HEX_DEPTH = 16384;

  // Ports
  logic clk = 0;
  logic lite_clk = 0;
  logic rst_n = 0;
  logic lite_rst_n = 0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic s_axis_tlast = 0;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 0;
  logic m_axis_tlast;
  logic [11:0] s_axil_awaddr = '0;
  logic [2:0] s_axil_awprot = '0;
  logic s_axil_awvalid = 0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 0;
  logic [11:0] s_axil_araddr = '0;
  logic [2:0] s_axil_arprot = '0;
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

  // Run settings
  string test_name = "workload";
  string case_root = "tests/cases";
  int unsigned seed = 1;
  real period_ns = 0.9375;
  longint unsigned watchdog_cycles = 5000000;
  int error_count = 0;
  int lanes = 0;
  logic monitors_armed = 0;

  // Memory-write monitors in the simulator's own reset check look at this flag
  logic memory_quiet = 0;

  // Clocks
  longint unsigned clk_count = 0;
  int half_period_ps = 469;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period_ps = int'(period_ns * 500.0);
    clk = 0;
    lite_clk = 0;
    forever begin
      #(half_period_ps);
      clk = 1;
      lite_clk = !lite_clk;
      #(half_period_ps);
      clk = 0;
    end
  end

  always @(posedge clk)
    clk_count <= clk_count + 1;

  // Watchdog
  always @(posedge clk)
    if (clk_count >= watchdog_cycles)
      fail($sformatf("watchdog: no end after %0d clk cycles", watchdog_cycles));

  // Messages and checks
  function automatic void note(string message);
    $display("[%0d] %s: %s", clk_count, test_name, message);
  endfunction

  function automatic void error(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR: [%0d] %s: %s", clk_count, test_name, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      error(message);
  endfunction

  task automatic fail(string message);
    $display("ERROR: [%0d] %s: %s", clk_count, test_name, message);
    $display("BENCH FAIL");
    $finish;

    // Stop this process here, since a simulator may run it on to its next wait before ending
    @(posedge clk);
  endtask

  // Tasks drive and sample the DUT at the falling clk edge, half a cycle before the rising edge that the
  // values are meant for, so no result depends on the order a simulator runs processes within one edge.
  // clk_count then gives the index of the next rising edge.
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic lite_step();
    do
      @(negedge clk);
    while (lite_clk);
  endtask

  task automatic wait_lite(input int cycles);
    repeat (cycles) lite_step();
  endtask

  task automatic wait_until_cycle(input longint unsigned cycle);
    while (clk_count < cycle)
      @(negedge clk);
  endtask

  // Draw stalls by xorshift, so every simulator gives the same ones
  int unsigned source_random = 32'h1234_5678;
  int unsigned sink_random = 32'h8765_4321;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Input stream source
  logic [128:0] source_queue[$];
  logic source_enable = 1;
  int source_stall_percent = 0;
  int source_burst = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready)
      void'(source_queue.pop_front());
    if (!(s_axis_tvalid && !s_axis_tready)) begin
      if (source_burst > 0)
        source_burst--;
      else if (source_stall_percent > 0 && next_random(source_random) % 100 < source_stall_percent)
        source_burst = next_random(source_random) % 6;
      if (source_enable && source_burst == 0 && source_queue.size() > 0) begin
        s_axis_tvalid <= 1;
        {s_axis_tlast, s_axis_tdata} <= source_queue[0];
      end else begin
        s_axis_tvalid <= 0;
        s_axis_tlast <= 0;
      end
    end
  end

  // Output stream sink
  logic [128:0] sink_beats[$];
  longint unsigned sink_cycles[$];
  logic sink_enable = 0;
  int sink_stall_percent = 0;
  int sink_burst = 0;
  int sink_budget = -1;
  int sink_packets = 0;
  longint unsigned status_valid_cycle = 0;
  logic status_waiting = 0;

  always @(posedge clk) begin
    if (!rst_n)
      status_waiting = 0;
    else if (monitors_armed && m_axis_tvalid && m_axis_tlast && !status_waiting) begin
      status_valid_cycle = clk_count;
      status_waiting = 1;
    end
    if (m_axis_tvalid && m_axis_tready) begin
      sink_beats.push_back({m_axis_tlast, m_axis_tdata});
      sink_cycles.push_back(clk_count);
      if (m_axis_tlast) begin
        sink_packets++;
        status_waiting = 0;
      end
      if (sink_budget > 0)
        sink_budget--;
    end
    if (sink_burst > 0)
      sink_burst--;
    else if (sink_stall_percent > 0 && next_random(sink_random) % 100 < sink_stall_percent)
      sink_burst = next_random(sink_random) % 12;
    m_axis_tready <= sink_enable && sink_budget != 0 && sink_burst == 0;
  end

  // Stream monitors
  int input_errors;
  int input_accepted;
  logic input_open;
  logic input_dropping;
  logic [4:0] input_loaded;
  logic input_error;
  logic start_pending;
  logic run_active;
  int runs_started;
  logic start_accepted = 0;
  int output_errors;
  int output_packets;
  int closing_beats;
  logic output_open;

  always @(posedge clk)
    if (start_accepted)
      start_accepted <= 0;

  iue_input_monitor u_input_monitor (
    .clk             (clk),
    .rst_n           (rst_n),
    .lite_rst_n      (lite_rst_n),
    .armed           (monitors_armed),
    .tdata           (s_axis_tdata),
    .tvalid          (s_axis_tvalid),
    .tready          (s_axis_tready),
    .tlast           (s_axis_tlast),
    .status_accepted (m_axis_tvalid && m_axis_tready && m_axis_tlast),
    .start_accepted  (start_accepted),
    .error_count     (input_errors),
    .accepted        (input_accepted),
    .packet_open     (input_open),
    .dropping        (input_dropping),
    .loaded          (input_loaded),
    .stream_error    (input_error),
    .start_pending   (start_pending),
    .run_active      (run_active),
    .runs_started    (runs_started)
  );

  iue_output_monitor u_output_monitor (
    .clk           (clk),
    .rst_n         (rst_n),
    .lite_rst_n    (lite_rst_n),
    .armed         (monitors_armed),
    .tdata         (m_axis_tdata),
    .tvalid        (m_axis_tvalid),
    .tready        (m_axis_tready),
    .tlast         (m_axis_tlast),
    .error_count   (output_errors),
    .packets       (output_packets),
    .closing_beats (closing_beats),
    .packet_open   (output_open)
  );

  // Record when the window model starts a run
  longint unsigned run_start_cycle = 0;
  int runs_seen = 0;

  always @(posedge clk)
    if (runs_started != runs_seen) begin
      runs_seen = runs_started;
      run_start_cycle = clk_count;
    end

  // Check the control port and irq
  logic [LITE_RESET_DELAY:0] lite_history = '1;
  int axil_port_errors = 0;
  logic read_outstanding = 0;
  logic write_address_outstanding = 0;
  logic write_data_outstanding = 0;

  function automatic void port_error(string message);
    axil_port_errors++;
    if (axil_port_errors <= 10)
      $display("ERROR: [%0d] %s", clk_count, message);
  endfunction

  always @(posedge lite_clk) begin
    if (monitors_armed && !lite_history[LITE_RESET_DELAY]) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
        port_error("AXI4-Lite ready or valid high while the control reset acts");
      if (irq)
        port_error("irq high while the control reset acts");
    end

    // Track one outstanding read and one outstanding write. A control reset drops them, so tracking
    // restarts once its pin has been high for longer than the reset takes to act.
    if (!monitors_armed || !lite_rst_n || lite_history != '1) begin
      read_outstanding = 0;
      write_address_outstanding = 0;
      write_data_outstanding = 0;
    end else begin
      if (s_axil_arvalid && s_axil_arready && read_outstanding && !(s_axil_rvalid && s_axil_rready))
        port_error("read address taken while the last read response is outstanding");
      if (s_axil_awvalid && s_axil_awready && write_address_outstanding && !(s_axil_bvalid && s_axil_bready))
        port_error("write address taken while the last write response is outstanding");
      if (s_axil_wvalid && s_axil_wready && write_data_outstanding && !(s_axil_bvalid && s_axil_bready))
        port_error("write data taken while the last write response is outstanding");
      if (s_axil_rvalid && s_axil_rready)
        read_outstanding = 0;
      if (s_axil_bvalid && s_axil_bready) begin
        write_address_outstanding = 0;
        write_data_outstanding = 0;
      end
      if (s_axil_arvalid && s_axil_arready)
        read_outstanding = 1;
      if (s_axil_awvalid && s_axil_awready)
        write_address_outstanding = 1;
      if (s_axil_wvalid && s_axil_wready)
        write_data_outstanding = 1;
    end
    lite_history = {lite_history[LITE_RESET_DELAY-1:0], lite_rst_n};
  end

  // AXI4-Lite master
  logic axil_hold_in_reset = 0;
  longint unsigned write_handshake_cycle = 0;

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;

    address_done = 0;
    data_done = 0;
    waited = 0;
    response = NO_RESPONSE;
    lite_step();
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1;
    s_axil_bready = 1;
    forever begin
      if (s_axil_bvalid && address_done && data_done) begin
        response = s_axil_bresp;
        break;
      end
      if (s_axil_awvalid && s_axil_awready)
        address_done = 1;
      if (s_axil_wvalid && s_axil_wready)
        data_done = 1;
      if (address_done && data_done && (s_axil_awvalid || s_axil_wvalid))
        write_handshake_cycle = clk_count;
      lite_step();
      if (address_done)
        s_axil_awvalid = 0;
      if (data_done)
        s_axil_wvalid = 0;
      if (!lite_rst_n && !axil_hold_in_reset)
        break;
      waited++;
      if (waited > AXIL_TIMEOUT)
        fail($sformatf("no write response from address 0x%03x", address));
    end
    lite_step();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    int waited;

    address_done = 0;
    waited = 0;
    response = NO_RESPONSE;
    data = '0;
    lite_step();
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_rready = 1;
    forever begin
      if (s_axil_rvalid && address_done) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        break;
      end
      if (s_axil_arvalid && s_axil_arready)
        address_done = 1;
      lite_step();
      if (address_done)
        s_axil_arvalid = 0;
      if (!lite_rst_n && !axil_hold_in_reset)
        break;
      waited++;
      if (waited > AXIL_TIMEOUT)
        fail($sformatf("no read response from address 0x%03x", address));
    end
    lite_step();
    s_axil_arvalid = 0;
    s_axil_rready = 0;
  endtask

  function automatic string response_name(input logic [1:0] response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      default: return "none";
    endcase
  endfunction

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axil_write(address, data, strobe, response);
    check(response == expected, $sformatf("write 0x%08x to 0x%03x (wstrb 0x%1x) got %s, expected %s",
                                          data, address, strobe, response_name(response), response_name(expected)));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(address, data, response);
    check(response == expected_response, $sformatf("read of 0x%03x got %s, expected %s", address,
                                                   response_name(response), response_name(expected_response)));
    if (expected_response == OKAY)
      check((data & mask) == (expected & mask), $sformatf("read of 0x%03x gave 0x%08x, expected 0x%08x (mask 0x%08x)",
                                                          address, data, expected, mask));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    check(response == OKAY, $sformatf("read of 0x%03x got %s", address, response_name(response)));
  endtask

  task automatic write_start(output logic [1:0] response);
    axil_write(ADDRESS_CONTROL, 32'h1, 4'hF, response);
    if (response == OKAY)
      start_accepted = 1;
  endtask

  task automatic expect_start(input logic [1:0] expected);
    logic [1:0] response;
    write_start(response);
    check(response == expected, $sformatf("START got %s, expected %s", response_name(response), response_name(expected)));
  endtask

  // Wait for the engine to leave busy and waiting
  task automatic wait_idle(output logic [31:0] status, input int limit = 20000);
    int reads;
    reads = 0;
    forever begin
      read_register(ADDRESS_STATUS, status);
      if ((status & 32'h3) == 0)
        break;
      reads++;
      if (reads > limit)
        fail($sformatf("engine still busy, STATUS 0x%08x", status));
      wait_lite(4);
    end
  endtask

  // Resets, each pin low for the given number of its own clock edges
  task automatic core_reset(input int cycles = CORE_RESET_MIN);
    wait_clk(1);
    rst_n = 0;
    wait_clk(cycles);
    rst_n = 1;
  endtask

  task automatic lite_reset(input int cycles = LITE_RESET_MIN);
    lite_step();
    lite_rst_n = 0;
    wait_lite(cycles);
    lite_rst_n = 1;
  endtask

  task automatic settle_after_reset();
    wait_clk(CORE_RESET_DELAY + 2 * LITE_RESET_DELAY + 4);
  endtask

  // Cases of the model
  logic [131:0] hex_buffer [0:HEX_DEPTH-1];
  logic [31:0] case_words [0:11];
  logic [128:0] input_beats[$];
  logic [128:0] expected_beats[$];
  int window_first[$];
  int window_last[$];
  int packet_first[$];
  int packet_last[$];
  int window_iterations[$];
  int window_code[$];
  int window_index[$];
  int window_cycles[$];

  task automatic clear_cases();
    input_beats.delete();
    expected_beats.delete();
    window_first.delete();
    window_last.delete();
    packet_first.delete();
    packet_last.delete();
    window_iterations.delete();
    window_code.delete();
    window_index.delete();
    window_cycles.delete();
  endtask

  function automatic int cycles_for_lanes();
    if (lanes < 4 || lanes > 10)
      return -1;
    return int'(case_words[5 + lanes - 4]);
  endfunction

  // Append a case's windows and packets to the loaded set
  task automatic load_case(input string name);
    string directory;
    int input_count;
    int output_count;
    int input_base;
    int expected_base;
    int tlast_count;
    int windows_before;

    directory = {case_root, "/", name};
    for (int i = 0; i < 12; i++)
      case_words[i] = '1;
    $readmemh({directory, "/case.hex"}, case_words);
    input_count = int'(case_words[2]);
    output_count = int'(case_words[3]);
    if (input_count <= 0 || input_count > HEX_DEPTH || output_count <= 0 || output_count > HEX_DEPTH)
      fail($sformatf("case %s gives %0d input and %0d output beats", name, input_count, output_count));

    input_base = input_beats.size();
    expected_base = expected_beats.size();
    windows_before = window_first.size();

    for (int i = 0; i < HEX_DEPTH; i++)
      hex_buffer[i] = {4'hF, 128'h0};
    $readmemh({directory, "/input.hex"}, hex_buffer, 0, input_count - 1);
    tlast_count = 0;
    for (int i = 0; i < input_count; i++) begin
      if (hex_buffer[i][131:128] > 1)
        fail($sformatf("case %s: input beat %0d is missing or malformed", name, i));
      input_beats.push_back(hex_buffer[i][128:0]);
      if (tlast_count % 5 == 0 && (i == 0 || hex_buffer[i-1][128]))
        window_first.push_back(input_base + i);
      if (hex_buffer[i][128]) begin
        tlast_count++;
        if (tlast_count % 5 == 0)
          window_last.push_back(input_base + i);
      end
    end
    if (tlast_count % 5 != 0 || window_first.size() != window_last.size())
      fail($sformatf("case %s: input holds %0d packets, not whole windows", name, tlast_count));

    for (int i = 0; i < HEX_DEPTH; i++)
      hex_buffer[i] = {4'hF, 128'h0};
    $readmemh({directory, "/expected.hex"}, hex_buffer, 0, output_count - 1);
    for (int i = 0; i < output_count; i++) begin
      if (hex_buffer[i][131:128] > 1)
        fail($sformatf("case %s: expected beat %0d is missing or malformed", name, i));
      expected_beats.push_back(hex_buffer[i][128:0]);
      if (i == 0 || hex_buffer[i-1][128])
        packet_first.push_back(expected_base + i);
      if (hex_buffer[i][128])
        packet_last.push_back(expected_base + i);
    end
    if (packet_first.size() != window_first.size() || packet_last.size() != window_last.size())
      fail($sformatf("case %s: %0d windows but %0d output packets", name, window_first.size() - windows_before,
                     packet_last.size() - windows_before));

    for (int w = windows_before; w < window_first.size(); w++) begin
      window_iterations.push_back(int'(case_words[0]));
      window_code.push_back(int'(case_words[1]));
      window_index.push_back(int'(case_words[4]));
      window_cycles.push_back(cycles_for_lanes());
      watchdog_cycles += run_limit(w);
    end
    note($sformatf("case %s: %0d windows, %0d input beats, %0d output beats, %0d iterations, result %0d",
                   name, window_first.size() - windows_before, input_count, output_count, case_words[0], case_words[1]));
  endtask

  task automatic push_window(input int window);
    for (int i = window_first[window]; i <= window_last[window]; i++)
      source_queue.push_back(input_beats[i]);
  endtask

  task automatic push_beats(input logic [128:0] beats[$]);
    foreach (beats[i])
      source_queue.push_back(beats[i]);
  endtask

  task automatic wait_source_drained(input int limit = 200000);
    int waited;
    waited = 0;
    while (source_queue.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("input stream stalled with %0d beats left", source_queue.size()));
    end
    wait_clk(4);
  endtask

  task automatic wait_input_accepted(input int count, input int limit = 200000);
    int waited;
    waited = 0;
    while (input_accepted < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("input stream stalled at beat %0d", input_accepted));
    end
  endtask

  task automatic wait_packets(input int count, input longint unsigned limit);
    longint unsigned waited;
    waited = 0;
    while (sink_packets < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("output packet %0d not complete after %0d cycles (%0d beats so far)", count, limit,
                       sink_beats.size()));
    end
  endtask

  function automatic longint unsigned run_limit(input int window);
    longint unsigned longest;
    longest = 0;
    for (int i = 5; i < 12; i++)
      if (case_words[i] != '1 && case_words[i] > longest)
        longest = case_words[i];
    if (window_cycles[window] > 0)
      longest = window_cycles[window];

    // A failing case gives no iteration count, so its run is bounded by a generous full-window figure
    if (longest == 0)
      longest = 4000000;
    return (window_iterations[window] + 1) * longest * 2 + 4 * (window_last[window] - window_first[window]) + 50000;
  endfunction

  // Beat fields
  function automatic logic [31:0] value_of(input logic [128:0] beat, input int index);
    return beat[32*index +: 32];
  endfunction

  // Compare a received packet with the expected one, leaving the status beat's cycle count to the caller
  task automatic compare_packet(input int window, input int received_first, output logic [31:0] status_cycles,
                                output logic [31:0] status_iterations, output logic [31:0] expected_cycles);
    int expected_first;
    int count;
    int mismatches;
    logic [128:0] expected;
    logic [128:0] received;

    expected_first = packet_first[window];
    count = packet_last[window] - expected_first + 1;
    mismatches = 0;
    status_cycles = 0;
    status_iterations = 0;
    expected_cycles = 0;
    for (int i = 0; i < count; i++) begin
      if (received_first + i >= sink_beats.size()) begin
        error($sformatf("window %0d: output packet has %0d beats, expected %0d", window, i, count));
        return;
      end
      expected = expected_beats[expected_first + i];
      received = sink_beats[received_first + i];
      if (expected[128]) begin
        status_cycles = value_of(received, 3);
        status_iterations = value_of(received, 2);
        expected_cycles = value_of(expected, 3);
        expected[127:96] = received[127:96];
      end
      output_digest = (output_digest ^ received[31:0]) * 32'h0100_0193;
      output_digest = (output_digest ^ received[63:32]) * 32'h0100_0193;
      output_digest = (output_digest ^ received[95:64]) * 32'h0100_0193;
      output_digest = (output_digest ^ (expected[128] ? 32'h0 : received[127:96])) * 32'h0100_0193;
      if (received != expected) begin
        mismatches++;
        if (mismatches <= 8)
          error($sformatf("window %0d beat %0d: got %0x_%032x, expected %0x_%032x", window, i, received[128],
                          received[127:0], expected[128], expected[127:0]));
      end
    end
    if (mismatches > 0)
      error($sformatf("window %0d: %0d of %0d output beats differ", window, mismatches, count));
    else
      note($sformatf("window %0d: %0d output beats match", window, count));
  endtask

  // CYCLES_LAST as read before the run, forgotten at a core reset, which clears the register
  logic [31:0] cycles_last_before = 0;
  logic cycles_last_known = 0;

  always @(posedge clk)
    if (!rst_n)
      cycles_last_known <= 0;

  // Check the registers after a run ended
  task automatic check_run_registers(input int window, input logic [31:0] status_cycles,
                                     input logic [31:0] status_iterations, input longint unsigned start_cycle,
                                     input longint unsigned valid_cycle, input longint unsigned accept_cycle,
                                     output logic [31:0] cycles_max);
    logic [31:0] status;
    logic [31:0] cycles_last;
    logic [31:0] cycles_run;
    logic [31:0] iter_done;

    wait_idle(status);
    if (window_code[window] == 0)
      check(status[STATUS_DONE], $sformatf("STATUS 0x%08x: done clear after the run", status));
    check(!status[STATUS_IN_RESET] && !status[STATUS_ERROR], $sformatf("STATUS 0x%08x after the run", status));
    check(status[7:4] == window_code[window][3:0],
          $sformatf("STATUS result code %0d, expected %0d", status[7:4], window_code[window]));
    check(status[15:8] == window_index[window][7:0],
          $sformatf("STATUS index %0d, expected %0d", status[15:8], window_index[window]));

    read_register(ADDRESS_CYCLES_MAX, cycles_max);
    read_register(ADDRESS_CYCLES_LAST, cycles_last);
    read_register(ADDRESS_CYCLES_RUN, cycles_run);
    read_register(ADDRESS_ITER_DONE, iter_done);
    check(cycles_max == status_cycles, $sformatf("CYCLES_MAX %0d, status beat gives %0d", cycles_max, status_cycles));

    // CYCLES_LAST takes the count of every completed iteration, so a run that fails before its first iteration
    // ends keeps the count of an earlier run, and one that fails later shows the count of its last iteration
    if (window_code[window] == 0 || status_iterations != 0)
      check(cycles_last != 0 && cycles_last <= cycles_max,
            $sformatf("CYCLES_LAST %0d after %0d iterations, CYCLES_MAX %0d", cycles_last, status_iterations,
                      cycles_max));
    else if (cycles_last_known)
      check(cycles_last == cycles_last_before, $sformatf("CYCLES_LAST %0d after a failed run, %0d before it",
                                                         cycles_last, cycles_last_before));
    check(iter_done == status_iterations, $sformatf("ITER_DONE %0d, status beat gives %0d", iter_done, status_iterations));
    if (window_code[window] == 0)
      check(iter_done == window_iterations[window],
            $sformatf("ITER_DONE %0d, expected %0d", iter_done, window_iterations[window]));
    check(longint'(cycles_run) + 32 >= longint'(valid_cycle - start_cycle)
          && longint'(cycles_run) <= longint'(accept_cycle - start_cycle) + 32,
          $sformatf("CYCLES_RUN %0d, the bench saw %0d to %0d", cycles_run, valid_cycle - start_cycle,
                    accept_cycle - start_cycle));
    note($sformatf("window %0d: STATUS 0x%08x, CYCLES_MAX %0d, CYCLES_LAST %0d, CYCLES_RUN %0d, ITER_DONE %0d",
                   window, status, cycles_max, cycles_last, cycles_run, iter_done));
  endtask

  // Window runs
  int window_packet_base = 0;
  int window_beat_base = 0;
  int window_runs_base = 0;
  logic [31:0] longest_cycles = 0;
  int longest_expected = -1;
  int early_starts = 0;
  logic [31:0] output_digest = 32'h811C_9DC5;

  // An OKAY to START means the core has taken it, so STATUS must already show busy
  task automatic start_run(input string label);
    logic [31:0] status;
    expect_start(OKAY);
    if (input_loaded != 5'h1F || input_open)
      early_starts++;
    read_register(ADDRESS_STATUS, status);
    check(status[STATUS_BUSY] && !status[STATUS_DONE],
          $sformatf("%s: STATUS 0x%08x right after START got OKAY", label, status));
  endtask

  task automatic prepare_window(input int window);
    read_register(ADDRESS_CYCLES_LAST, cycles_last_before);
    cycles_last_known = 1;
    expect_write(ADDRESS_ITERATIONS, window_iterations[window], OKAY);
    window_packet_base = sink_packets;
    window_beat_base = sink_beats.size();
    window_runs_base = runs_started;
  endtask

  task automatic begin_window(input int window, input bit pushed);
    prepare_window(window);
    start_run($sformatf("window %0d", window));
    if (!pushed)
      push_window(window);
  endtask

  task automatic end_window(input int window);
    logic [31:0] status_cycles;
    logic [31:0] status_iterations;
    logic [31:0] expected_cycles;
    logic [31:0] cycles_max;
    longint unsigned start_cycle;
    longint unsigned valid_cycle;
    longint unsigned accept_cycle;
    int last;

    wait_packets(window_packet_base + 1, run_limit(window));
    valid_cycle = status_valid_cycle;
    last = window_beat_base + packet_last[window] - packet_first[window];
    accept_cycle = last < sink_cycles.size() ? sink_cycles[last] : clk_count;
    if (runs_started != window_runs_base + 1)
      error($sformatf("output packet for window %0d, but the window model started %0d runs", window,
                      runs_started - window_runs_base));
    start_cycle = run_start_cycle;
    compare_packet(window, window_beat_base, status_cycles, status_iterations, expected_cycles);
    check_run_registers(window, status_cycles, status_iterations, start_cycle, valid_cycle, accept_cycle, cycles_max);
    if (window_cycles[window] >= 0 && expected_cycles == window_cycles[window])
      check(status_cycles == expected_cycles, $sformatf("status beat gives %0d cycles, the case %0d at %0d lanes",
                                                        status_cycles, expected_cycles, lanes));
    if (cycles_max > longest_cycles)
      longest_cycles = cycles_max;
    if (window_cycles[window] > longest_expected)
      longest_expected = window_cycles[window];
  endtask

  // With back_to_back set, every window is queued right after the first START, so each later START is written
  // while its window streams in behind the run before it. A window must never be queued ahead of the START of
  // the window before it, because its packets would replace that window's data.
  task automatic run_windows(input bit back_to_back);
    for (int w = 0; w < window_first.size(); w++) begin
      begin_window(w, back_to_back && w > 0);
      if (back_to_back && w == 0)
        for (int later = 1; later < window_first.size(); later++)
          push_window(later);
      end_window(w);
    end
  endtask

  task automatic check_longest_cycles();
    if (longest_expected >= 0)
      check(longest_cycles == longest_expected, $sformatf("longest iteration %0d cycles, the case gives %0d at %0d lanes",
                                                          longest_cycles, longest_expected, lanes));
    else
      error($sformatf("the case gives no cycle count for %0d lanes", lanes));
  endtask

  // Beats of one input packet of a loaded window
  task automatic get_packet(input int window, input int packet_type, output logic [128:0] beats[$]);
    int packet;
    packet = 0;
    beats.delete();
    for (int i = window_first[window]; i <= window_last[window]; i++) begin
      if (packet == packet_type - 1)
        beats.push_back(input_beats[i]);
      if (input_beats[i][128])
        packet++;
    end
  endtask

  function automatic logic [128:0] header_beat(input logic [7:0] packet_type, input int length, input bit last = 0);
    return {last, 96'h0, length[15:0], 8'h0, packet_type};
  endfunction

  // Compare the stream fields of STATUS with the window model
  task automatic check_stream_status(input string label);
    logic [31:0] status;
    read_register(ADDRESS_STATUS, status);
    check(status[20:16] == input_loaded && status[STATUS_ERROR] == input_error,
          $sformatf("%s: STATUS 0x%08x, expected loaded 0x%02x and stream error %0b", label, status, input_loaded,
                    input_error));
  endtask

  task automatic expect_idle_status(input string label, input logic [31:0] mask = 32'h011F_000F);
    logic [31:0] status;
    read_register(ADDRESS_STATUS, status);
    check((status & mask) == 0, $sformatf("%s: STATUS 0x%08x, expected idle", label, status));
  endtask

  task automatic wait_status_bit(input int bit_index, input int limit = 2000);
    logic [31:0] status;
    int reads;
    reads = 0;
    forever begin
      read_register(ADDRESS_STATUS, status);
      if (status[bit_index])
        break;
      reads++;
      if (reads > limit)
        fail($sformatf("STATUS bit %0d never set (0x%08x)", bit_index, status));
    end
  endtask

  task automatic expect_no_output(input int beats_before, input int cycles, input string label);
    wait_clk(cycles);
    check(sink_beats.size() == beats_before, $sformatf("%s: %0d unexpected output beats", label,
                                                      sink_beats.size() - beats_before));
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    read_register(ADDRESS_ID, id);
    lanes = id[7:0];
    check(id[31:8] == 24'h495545, $sformatf("ID 0x%08x", id));
    check(lanes >= 4 && lanes <= 10, $sformatf("ID gives %0d lanes", lanes));
  endtask

  // Resets placed on exact clk edges around a START write
  int write_latency = 0;

  task automatic measure_write_latency();
    longint unsigned presented;
    logic [1:0] response;
    lite_step();
    presented = clk_count;
    axil_write(ADDRESS_ITERATIONS, 32'h1, 4'hF, response);
    write_latency = int'(write_handshake_cycle - presented);
    note($sformatf("write handshake %0d clk cycles after the request", write_latency));
  endtask

  // Reset kind 0 is the core reset, 1 the control reset and 2 both. The START handshake comes the given number
  // of clk edges after the first edge at which the reset pin reads low.
  task automatic start_with_reset(input int kind, input int handshake_after_reset, output logic [1:0] response,
                                  output int measured, output longint unsigned reset_end);
    longint unsigned write_edge;
    longint unsigned reset_edge;

    lite_step();
    write_edge = clk_count + 12;
    reset_edge = longint'(write_edge) + longint'(write_latency) - longint'(handshake_after_reset);
    response = NO_RESPONSE;
    fork
      begin
        wait_until_cycle(write_edge);
        write_start(response);
      end
      begin
        wait_until_cycle(reset_edge);
        if (kind != 1)
          rst_n = 0;
        if (kind != 0)
          lite_rst_n = 0;
        wait_until_cycle(reset_edge + CORE_RESET_MIN);
        rst_n = 1;
        lite_rst_n = 1;
      end
    join
    measured = int'(longint'(write_handshake_cycle) - longint'(reset_edge));
    reset_end = reset_edge + CORE_RESET_MIN;
  endtask

  // Lane clocks once the engine is idle
  // The probe binds into the clock gate cells, which the design's own bench may not do, so only runs built with
  // IUE_GATE_PROBE place it. The gate-level runs of sign-off use the design's own bench and never see the probe.
  // They could not switch it off themselves, because no define or plusarg tells them from RTL runs and the
  // netlist has its cells turned into expressions.
`ifdef IUE_GATE_PROBE
  localparam int LANE_CLOCK_SETTLE = 16;
  localparam int LANE_CLOCK_QUIET = 64;

  task automatic check_lane_clocks();
    logic [31:0] status;
    int unsigned edges_before[$];
    int gates;

    gates = iue_gate_probe_pkg::gate_edges.size();
    if (gates != lanes) begin
      error($sformatf("%0d clock gate cells probed, %0d lanes", gates, lanes));
      return;
    end

    wait_idle(status);
    wait_clk(LANE_CLOCK_SETTLE);
    edges_before = iue_gate_probe_pkg::gate_edges;
    wait_clk(LANE_CLOCK_QUIET);
    for (int gate = 0; gate < gates; gate++) begin
      check(edges_before[gate] > 0, $sformatf("%s passed no clock edge in the whole run",
                                              iue_gate_probe_pkg::gate_names[gate]));
      check(iue_gate_probe_pkg::gate_edges[gate] == edges_before[gate],
            $sformatf("%s passed %0d clock edges in %0d idle cycles", iue_gate_probe_pkg::gate_names[gate],
                      iue_gate_probe_pkg::gate_edges[gate] - edges_before[gate], LANE_CLOCK_QUIET));
    end
    note($sformatf("lane clocks checked on %0d gates over %0d idle cycles", gates, LANE_CLOCK_QUIET));
  endtask
`endif

  // Tests
  task automatic test_workload();
    load_case("workload");
    note("full windows back to back, each START ahead of its window's last beats");
    run_windows(1);
    check(early_starts >= 1, "no START was written before the last beats of its window");
    note($sformatf("%0d of %0d STARTs written before their window was complete", early_starts, window_first.size()));
    check_longest_cycles();
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE iteration_cycles %0d", longest_cycles);
    note($sformatf("longest iteration %0d cycles at %0d lanes, %0d lane-cycles against 1440000", longest_cycles,
                   lanes, longest_cycles * lanes));

    // Runs at other lane counts must print the same digest
    note($sformatf("output digest 0x%08x", output_digest));
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [1:0] response;
    logic [11:0] read_only [6];
    logic [11:0] unlisted [7];

    note("reset values");
    expect_read(ADDRESS_ID, {24'h495545, 8'(lanes)}, OKAY);
    expect_read(ADDRESS_CONTROL, 0, OKAY);
    expect_read(ADDRESS_ITERATIONS, 1, OKAY);
    expect_read(ADDRESS_STATUS, 0, OKAY);
    expect_read(ADDRESS_IRQ_ENABLE, 0, OKAY);
    expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
    expect_read(ADDRESS_CYCLES_LAST, 0, OKAY);
    expect_read(ADDRESS_CYCLES_MAX, 0, OKAY);
    expect_read(ADDRESS_CYCLES_RUN, 0, OKAY);
    expect_read(ADDRESS_ITER_DONE, 0, OKAY);
    check(!irq, "irq high after reset");

    note("unlisted addresses");
    unlisted = '{12'h028, 12'h02C, 12'h040, 12'h100, 12'h400, 12'h7FC, 12'hFFC};
    foreach (unlisted[i]) begin
      expect_read(unlisted[i], 0, DECERR);
      expect_write(unlisted[i], 32'hFFFF_FFFF, DECERR);
    end

    note("DECERR ahead of SLVERR");
    expect_write(12'h028, 32'h1, DECERR, 4'h1);
    expect_write(12'h02B, 32'h2, DECERR, 4'h0);
    expect_write(12'h100, 32'h0, DECERR, 4'h3);
    expect_read(12'h02A, 0, DECERR);
    expect_read(12'hFFF, 0, DECERR);

    note("byte address bits 1:0 ignored");
    expect_read(12'h00B, 1, OKAY);
    expect_read(12'h001, {24'h495545, 8'(lanes)}, OKAY);
    expect_read(12'h00E, 0, OKAY);
    expect_write(12'h00A, 3, OKAY);
    expect_read(ADDRESS_ITERATIONS, 3, OKAY);
    expect_write(12'h00D, 32'h1, SLVERR);
    expect_write(12'h003, 32'h1, SLVERR);
    expect_read(ADDRESS_ITERATIONS, 3, OKAY);

    note("read-only registers");
    read_only = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_CYCLES_LAST, ADDRESS_CYCLES_MAX, ADDRESS_CYCLES_RUN,
                  ADDRESS_ITER_DONE};
    foreach (read_only[i])
      expect_write(read_only[i], 32'h0000_0003, SLVERR);
    expect_read(ADDRESS_ID, {24'h495545, 8'(lanes)}, OKAY);
    expect_read(ADDRESS_STATUS, 0, OKAY);
    expect_read(ADDRESS_CYCLES_MAX, 0, OKAY);
    expect_read(ADDRESS_ITER_DONE, 0, OKAY);

    note("ITERATIONS 0, 1, 4 and 5");
    expect_write(ADDRESS_ITERATIONS, 0, SLVERR);
    expect_read(ADDRESS_ITERATIONS, 3, OKAY);
    expect_write(ADDRESS_ITERATIONS, 1, OKAY);
    expect_read(ADDRESS_ITERATIONS, 1, OKAY);
    expect_write(ADDRESS_ITERATIONS, 4, OKAY);
    expect_read(ADDRESS_ITERATIONS, 4, OKAY);
    expect_write(ADDRESS_ITERATIONS, 5, SLVERR);
    expect_read(ADDRESS_ITERATIONS, 4, OKAY);
    expect_write(ADDRESS_ITERATIONS, 7, SLVERR);
    expect_write(ADDRESS_ITERATIONS, 32'hFFFF_FFFF, SLVERR);
    expect_write(ADDRESS_ITERATIONS, 32'h0000_0009, SLVERR);
    expect_write(ADDRESS_ITERATIONS, 32'h8000_0002, SLVERR);
    expect_read(ADDRESS_ITERATIONS, 4, OKAY);
    expect_write(ADDRESS_ITERATIONS, 2, OKAY);
    expect_read(ADDRESS_ITERATIONS, 2, OKAY);

    note("wstrb other than 0xF");
    expect_write(ADDRESS_ITERATIONS, 3, SLVERR, 4'h1);
    expect_write(ADDRESS_ITERATIONS, 3, SLVERR, 4'h7);
    expect_write(ADDRESS_ITERATIONS, 3, SLVERR, 4'h0);
    expect_read(ADDRESS_ITERATIONS, 2, OKAY);
    expect_write(ADDRESS_IRQ_ENABLE, 3, SLVERR, 4'hE);
    expect_read(ADDRESS_IRQ_ENABLE, 0, OKAY);
    expect_write(ADDRESS_CONTROL, 1, SLVERR, 4'h1);
    wait_clk(16);
    expect_idle_status("START with wstrb 0x1");

    note("IRQ_ENABLE and IRQ_STATUS, unlisted bits ignored and read as 0");
    expect_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, OKAY);
    expect_read(ADDRESS_IRQ_ENABLE, IRQ_ALL, OKAY);
    expect_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFC, OKAY);
    expect_read(ADDRESS_IRQ_ENABLE, IRQ_ITERATION, OKAY);
    expect_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFF8, OKAY);
    expect_read(ADDRESS_IRQ_ENABLE, 0, OKAY);
    expect_write(ADDRESS_IRQ_ENABLE, 3, OKAY);
    expect_read(ADDRESS_IRQ_ENABLE, 3, OKAY);
    expect_write(ADDRESS_IRQ_ENABLE, 1, OKAY);
    expect_read(ADDRESS_IRQ_ENABLE, 1, OKAY);
    expect_write(ADDRESS_IRQ_STATUS, IRQ_ALL, OKAY);
    expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
    check(!irq, "irq high with nothing pending");
    expect_write(ADDRESS_IRQ_ENABLE, 0, OKAY);
    expect_write(ADDRESS_CONTROL, 0, OKAY);
    expect_write(ADDRESS_CONTROL, 32'hFFFF_FFFE, OKAY);
    expect_read(ADDRESS_CONTROL, 0, OKAY);
    wait_clk(16);
    expect_idle_status("CONTROL written without bit 0");

    note("read and write of one register in the same cycle");
    same_cycle_access(ADDRESS_ITERATIONS, 2, 3);
    same_cycle_access(ADDRESS_IRQ_ENABLE, 0, 2);
    same_cycle_access(ADDRESS_ITERATIONS, 3, 4);

    note("address and data handshakes in either order");
    split_write(ADDRESS_ITERATIONS, 4, 1, 3);
    expect_read(ADDRESS_ITERATIONS, 4, OKAY);
    split_write(ADDRESS_ITERATIONS, 1, 0, 3);
    expect_read(ADDRESS_ITERATIONS, 1, OKAY);

    note("responses held until taken");
    slow_write(ADDRESS_IRQ_ENABLE, 2, 6, ADDRESS_ITERATIONS, 3);
    slow_read(ADDRESS_IRQ_ENABLE, 2, 6, ADDRESS_ITERATIONS, 3);
    expect_write(ADDRESS_IRQ_ENABLE, 0, OKAY);

    note("START while waiting for the window");
    start_run("START without a window");
    wait_clk(16);
    read_register(ADDRESS_STATUS, value);
    check(value[STATUS_WAITING] && !value[STATUS_DONE], $sformatf("STATUS 0x%08x after START without a window", value));
    expect_start(SLVERR);
    core_reset();
    settle_after_reset();
    wait_clk(16);
    expect_idle_status("core reset while waiting");
    expect_read(ADDRESS_ITERATIONS, 3, OKAY);
    check(sink_beats.size() == 0, "output beats without a window");
  endtask

  // Write one value and read the same register with all handshakes offered together
  task automatic same_cycle_access(input logic [11:0] address, input logic [31:0] old_value,
                                   input logic [31:0] new_value);
    bit write_address_done;
    bit write_data_done;
    bit write_response_done;
    bit read_address_done;
    bit read_response_done;
    longint unsigned write_cycle;
    longint unsigned read_cycle;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    int waited;

    expect_write(address, old_value, OKAY);
    write_address_done = 0;
    write_data_done = 0;
    write_response_done = 0;
    read_address_done = 0;
    read_response_done = 0;
    write_cycle = 0;
    read_cycle = 0;
    waited = 0;
    lite_step();
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = new_value;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1;
    s_axil_bready = 1;
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_rready = 1;
    while (!(write_response_done && read_response_done)) begin
      if (s_axil_bvalid && s_axil_bready && write_address_done && write_data_done) begin
        write_response_done = 1;
        write_response = s_axil_bresp;
      end
      if (s_axil_rvalid && s_axil_rready && read_address_done) begin
        read_response_done = 1;
        read_response = s_axil_rresp;
        data = s_axil_rdata;
      end
      if (s_axil_awvalid && s_axil_awready)
        write_address_done = 1;
      if (s_axil_wvalid && s_axil_wready)
        write_data_done = 1;
      if (write_address_done && write_data_done && write_cycle == 0)
        write_cycle = clk_count;
      if (s_axil_arvalid && s_axil_arready) begin
        read_address_done = 1;
        read_cycle = clk_count;
      end
      lite_step();
      s_axil_awvalid = s_axil_awvalid && !write_address_done;
      s_axil_wvalid = s_axil_wvalid && !write_data_done;
      s_axil_arvalid = s_axil_arvalid && !read_address_done;
      s_axil_bready = !write_response_done;
      s_axil_rready = !read_response_done;
      waited++;
      if (waited > AXIL_TIMEOUT)
        fail("no responses to a read and write offered together");
    end
    check(read_response == OKAY, "same-cycle read not OKAY");
    check(write_response == OKAY, $sformatf("same-cycle write got %s", response_name(write_response)));
    if (read_cycle <= write_cycle)
      check(data == old_value, $sformatf("read in the write's cycle gave 0x%08x, expected the old 0x%08x",
                                         data, old_value));
    else if (read_cycle > write_cycle + 2)
      check(data == new_value, $sformatf("read after the write gave 0x%08x, expected 0x%08x", data, new_value));
    note($sformatf("write handshake at %0d and read at %0d of 0x%03x: read 0x%08x", write_cycle, read_cycle, address,
                   data));
  endtask

  task automatic split_write(input logic [11:0] address, input logic [31:0] data, input bit data_first,
                             input int gap);
    bit address_done;
    bit data_done;
    int waited;
    logic [1:0] response;

    address_done = 0;
    data_done = 0;
    waited = 0;
    lite_step();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1;
    s_axil_wvalid = data_first;
    s_axil_awvalid = !data_first;
    forever begin
      if (s_axil_bvalid && address_done && data_done) begin
        response = s_axil_bresp;
        break;
      end
      check(!s_axil_bvalid, "write response before both handshakes");
      if (s_axil_awvalid && s_axil_awready)
        address_done = 1;
      if (s_axil_wvalid && s_axil_wready)
        data_done = 1;
      lite_step();
      waited++;
      s_axil_awvalid = !address_done && (!data_first || waited >= gap);
      s_axil_wvalid = !data_done && (data_first || waited >= gap);
      if (waited > AXIL_TIMEOUT)
        fail("no response to a split write");
    end
    lite_step();
    s_axil_bready = 0;
    check(response == OKAY, $sformatf("split write got %s", response_name(response)));
  endtask

  task automatic wait_write_response();
    bit address_done;
    bit data_done;
    int waited;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!s_axil_bvalid) begin
      address_done |= s_axil_awvalid && s_axil_awready;
      data_done |= s_axil_wvalid && s_axil_wready;
      lite_step();
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
      waited++;
      if (waited > AXIL_TIMEOUT)
        fail("no write response");
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
  endtask

  // Hold a write response while the next write waits at the address and data channels, which the slave must
  // not take before the response, then take both responses
  task automatic slow_write(input logic [11:0] address, input logic [31:0] data, input int hold,
                            input logic [11:0] next_address, input logic [31:0] next_data);
    lite_step();
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1;
    s_axil_bready = 0;
    wait_write_response();

    s_axil_awaddr = next_address;
    s_axil_awvalid = 1;
    s_axil_wdata = next_data;
    s_axil_wvalid = 1;
    repeat (hold) begin
      lite_step();
      check(s_axil_bvalid && s_axil_bresp == OKAY, "write response dropped or changed before bready");
    end
    s_axil_bready = 1;
    lite_step();
    s_axil_bready = 0;

    wait_write_response();
    check(s_axil_bresp == OKAY, $sformatf("write waiting behind a held response got %s",
                                          response_name(s_axil_bresp)));
    s_axil_bready = 1;
    lite_step();
    s_axil_bready = 0;
  endtask

  task automatic wait_read_response();
    bit address_done;
    int waited;
    address_done = 0;
    waited = 0;
    while (!s_axil_rvalid) begin
      address_done |= s_axil_arvalid && s_axil_arready;
      lite_step();
      s_axil_arvalid = !address_done;
      waited++;
      if (waited > AXIL_TIMEOUT)
        fail("no read response");
    end
    s_axil_arvalid = 0;
  endtask

  // Hold a read response while the next read waits at the address channel, which the slave must not take
  // before the response, then take both responses
  task automatic slow_read(input logic [11:0] address, input logic [31:0] expected, input int hold,
                           input logic [11:0] next_address, input logic [31:0] next_expected);
    lite_step();
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_rready = 0;
    wait_read_response();

    s_axil_araddr = next_address;
    s_axil_arvalid = 1;
    repeat (hold) begin
      lite_step();
      check(s_axil_rvalid && s_axil_rdata == expected && s_axil_rresp == OKAY,
            $sformatf("held read response 0x%08x dropped or changed before rready", s_axil_rdata));
    end
    s_axil_rready = 1;
    lite_step();
    s_axil_rready = 0;

    wait_read_response();
    check(s_axil_rdata == next_expected && s_axil_rresp == OKAY,
          $sformatf("read waiting behind a held response gave 0x%08x, expected 0x%08x", s_axil_rdata, next_expected));
    s_axil_rready = 1;
    lite_step();
    s_axil_rready = 0;
  endtask

  task automatic test_backpressure();
    logic [128:0] poses[$];
    logic [31:0] status;
    int first_beat;
    int beats_before;

    load_case("partial");
    source_stall_percent = 30;
    sink_stall_percent = 45;
    note("random stalls on both streams, START 40 beats before the end of the window");
    prepare_window(0);
    first_beat = input_accepted;
    push_window(0);
    wait_input_accepted(first_beat + window_last[0] - window_first[0] + 1 - 40);
    start_run("START ahead of the last beats");
    check(early_starts == 1, "the window was complete before START, so the early START went unchecked");
    end_window(0);

    note("window complete, then START while a further POSES packet is open");
    clear_cases();
    load_case("nan");
    get_packet(0, 1, poses);
    push_window(0);
    wait_source_drained();
    check_stream_status("complete window without START");
    prepare_window(0);
    first_beat = input_accepted;
    push_beats(poses);
    wait_input_accepted(first_beat + 10);
    source_enable = 0;
    wait_clk(8);
    check(input_open, "POSES packet not open before START");
    beats_before = sink_beats.size();
    start_run("START with a packet open");
    expect_no_output(beats_before, 400, "START with a packet open");
    read_register(ADDRESS_STATUS, status);
    check(status[STATUS_WAITING] && !status[16], $sformatf("STATUS 0x%08x while the open POSES packet holds the run",
                                                          status));
    check(runs_started == window_runs_base, "the window model started a run inside an open packet");
    source_enable = 1;
    end_window(0);
    source_stall_percent = 0;
    sink_stall_percent = 0;
  endtask

  task automatic test_malformed();
    logic [128:0] poses[$];
    logic [128:0] prior_mean[$];
    logic [128:0] beats[$];

    load_case("nan");
    get_packet(0, 1, poses);
    get_packet(0, 2, prior_mean);

    note("unknown type");
    push_beats(poses);
    wait_source_drained();
    check_stream_status("valid POSES");
    check(input_loaded == 5'b00001 && !input_error, "window model after a valid POSES");
    beats = poses;
    beats[0] = header_beat(8'h06, 32);
    push_beats(beats);
    wait_source_drained();
    check_stream_status("type 0x06");
    check(input_error && input_loaded == 5'b00001, "window model after type 0x06");
    beats[0] = header_beat(8'h00, 32);
    push_beats(beats);
    beats[0] = header_beat(8'h81, 32);
    push_beats(beats);
    wait_source_drained();
    check_stream_status("types 0x00 and 0x81");

    note("stream error cleared by a core reset");
    core_reset();
    settle_after_reset();
    check_stream_status("core reset");
    check(!input_error && input_loaded == 0, "window model after a core reset");

    note("wrong length");
    push_beats(poses);
    beats = poses;
    beats[0] = header_beat(8'h01, 33);
    beats[32][128] = 0;
    beats.push_back({1'b1, 128'h3F80_0000});
    push_beats(beats);
    wait_source_drained();
    check_stream_status("POSES of length 33");
    check(input_error && input_loaded == 0, "window model after POSES of length 33");
    push_beats(prior_mean);
    beats = prior_mean;
    beats[0] = header_beat(8'h02, 31);
    void'(beats.pop_back());
    beats[31][128] = 1;
    push_beats(beats);
    wait_source_drained();
    check_stream_status("PRIOR_MEAN of length 31");

    note("early tlast");
    beats = poses;
    beats = beats[0:10];
    beats[10][128] = 1;
    push_beats(beats);
    push_beats(prior_mean);
    wait_source_drained();
    check_stream_status("POSES ending at beat 10, then PRIOR_MEAN");
    check(input_loaded == 5'b00010, "window model after an early tlast");
    beats = poses;
    beats[0][128] = 1;
    beats = beats[0:0];
    push_beats(beats);
    wait_source_drained();
    check_stream_status("POSES header with tlast");

    note("late tlast, with a whole packet inside the extra beats");
    push_beats(poses);
    wait_source_drained();
    beats = poses;
    beats[32][128] = 0;
    foreach (poses[i])
      beats.push_back(poses[i]);
    push_beats(beats);
    wait_source_drained();
    check_stream_status("POSES with tlast 33 beats late");
    check(input_loaded == 5'b00010, "window model after a late tlast");
    push_beats(poses);
    wait_source_drained();
    check_stream_status("POSES after the late tlast");
    check(input_loaded == 5'b00011, "window model after POSES");

    note("header bits 15:8 and values 1 to 3 ignored");
    beats = poses;
    beats[0][15:8] = 8'hA5;
    beats[0][127:32] = 96'hDEAD_BEEF_0123_4567_89AB_CDEF;
    push_beats(beats);
    wait_source_drained();
    check_stream_status("POSES with a busy header");
    check(input_loaded == 5'b00011 && input_error, "window model after POSES with a busy header");

    note("a run after the malformed packets, which clears the stream error");
    begin_window(0, 0);
    end_window(0);
    check_stream_status("after the run");
  endtask

  task automatic test_iterations();
    logic [31:0] value;

    load_case("iter4");
    expect_write(ADDRESS_IRQ_ENABLE, 0, OKAY);
    begin_window(0, 0);
    wait_status_bit(STATUS_BUSY, 100000);
    note("START and ITERATIONS during the run");
    expect_start(SLVERR);
    expect_write(ADDRESS_ITERATIONS, 1, OKAY);
    expect_read(ADDRESS_ITERATIONS, 1, OKAY);
    end_window(0);
    expect_read(ADDRESS_ITER_DONE, window_iterations[0], OKAY);

    note("done interrupt");
    expect_read(ADDRESS_IRQ_STATUS, 1, OKAY, 32'h1);
    wait_clk(8);
    check(!irq, "irq high while disabled");
    expect_write(ADDRESS_IRQ_ENABLE, 1, OKAY);
    wait_clk(8);
    check(irq, "irq low with done pending and enabled");
    expect_write(ADDRESS_IRQ_STATUS, 0, OKAY);
    expect_write(ADDRESS_IRQ_STATUS, 2, OKAY);
    wait_clk(8);
    check(irq, "irq cleared by a write of 0 or of the failure bit");
    expect_write(ADDRESS_IRQ_STATUS, 1, OKAY);
    expect_read(ADDRESS_IRQ_STATUS, 0, OKAY, 32'h1);
    wait_clk(8);
    check(!irq, "irq high after IRQ_STATUS was cleared");

    note("done cleared by the next START");
    read_register(ADDRESS_STATUS, value);
    check(value[STATUS_DONE], $sformatf("STATUS 0x%08x, done clear before the next START", value));
    expect_start(OKAY);
    wait_clk(16);
    read_register(ADDRESS_STATUS, value);
    check(!value[STATUS_DONE] && value[STATUS_WAITING], $sformatf("STATUS 0x%08x after START", value));
    core_reset();
    settle_after_reset();
    wait_clk(16);
    expect_idle_status("core reset while waiting");
  endtask

  task automatic test_failures();
    string names [3];
    logic [31:0] value;
    logic [31:0] iterations;
    logic [31:0] previous_status;

    names = '{"pivot_fail", "feature_pivot_fail", "nan"};
    foreach (names[i]) begin
      clear_cases();
      load_case(names[i]);
      expect_write(ADDRESS_IRQ_ENABLE, 2, OKAY);
      begin_window(0, 0);

      // Check the last run's code and index are held while the next run goes on
      if (i > 0) begin
        read_register(ADDRESS_STATUS, value);
        check(value[7:4] == previous_status[7:4] && value[15:8] == previous_status[15:8],
              $sformatf("%s: STATUS 0x%08x during the run, the last run ended with 0x%08x", names[i], value,
                        previous_status));
      end
      end_window(0);
      read_register(ADDRESS_STATUS, previous_status);
      check(sink_beats.size() - window_beat_base == 2, $sformatf("%s: %0d output beats, expected 2", names[i],
                                                              sink_beats.size() - window_beat_base));
      read_register(ADDRESS_ITER_DONE, iterations);
      read_register(ADDRESS_IRQ_STATUS, value);
      check(value == (IRQ_DONE | IRQ_FAILURE | (iterations != 0 ? IRQ_ITERATION : 0)),
            $sformatf("%s: IRQ_STATUS 0x%08x after a failure with %0d iterations done", names[i], value,
                      iterations));
      wait_clk(8);
      check(irq, $sformatf("%s: irq low after a failure", names[i]));
      expect_write(ADDRESS_IRQ_STATUS, IRQ_ALL, OKAY);
      wait_clk(8);
      check(!irq, $sformatf("%s: irq high after IRQ_STATUS was cleared", names[i]));
      expect_write(ADDRESS_IRQ_ENABLE, 0, OKAY);
    end
  endtask

  // Assert the core reset right after the given input beat of the next packet is accepted
  task automatic reset_after_input_beat(input int beat);
    int seen;
    int waited;
    seen = 0;
    waited = 0;
    forever begin
      wait_clk(1);
      if (s_axis_tvalid && s_axis_tready) begin
        if (seen == beat)
          break;
        seen++;
      end
      waited++;
      if (waited > watchdog_cycles)
        fail($sformatf("input beat %0d never came", beat));
    end
    wait_clk(1);
    rst_n = 0;
    wait_clk(CORE_RESET_MIN);
    rst_n = 1;
  endtask

  task automatic reset_after_output_beat(input int beat);
    int seen;
    int waited;
    seen = 0;
    waited = 0;
    forever begin
      wait_clk(1);
      if (m_axis_tvalid && m_axis_tready) begin
        if (seen == beat)
          break;
        seen++;
      end
      waited++;
      if (waited > watchdog_cycles)
        fail($sformatf("output beat %0d never came", beat));
    end
    wait_clk(1);
    rst_n = 0;
    wait_clk(CORE_RESET_MIN);
    rst_n = 1;
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    logic [1:0] response;
    logic [1:0] responses [9];
    logic [31:0] data;
    int measured;
    int beats_before;
    int closes_before;
    longint unsigned reset_end;
    bit covered [9];
    bit slverr_seen;

    load_case("nan");

    note("core reset in the middle of an input packet");
    expect_start(OKAY);
    push_window(0);
    wait_input_accepted(100);
    core_reset();
    fork
      begin
        axil_read(ADDRESS_STATUS, status, response);
        check(response == OKAY && (status & 32'h011F_000B) == 0,
              $sformatf("first STATUS read after the core reset: %s 0x%08x", response_name(response), status));
      end
    join
    settle_after_reset();
    wait_source_drained();
    check_stream_status("after the aborted packet");
    expect_idle_status("after the aborted packet", 32'h0000_000F);
    check(sink_beats.size() == 0, "output after a core reset in a waiting run");

    note("core reset in the middle of a run");
    core_reset();
    settle_after_reset();
    beats_before = sink_beats.size();
    begin_window(0, 0);
    wait_status_bit(STATUS_BUSY, 100000);
    wait_clk(window_cycles[0] > 0 && window_cycles[0] < 4000 ? window_cycles[0] / 2 : 2000);
    core_reset();
    settle_after_reset();
    expect_idle_status("core reset in a run");
    expect_no_output(beats_before, 3000, "core reset in a run");

    note("START in the first cycle after the reset ends, then a core reset in its output packet");
    closes_before = closing_beats;
    beats_before = sink_beats.size();
    sink_budget = 1;
    core_reset();
    write_start(response);
    check(response == OKAY || response == SLVERR, "START right after the core reset got no response");
    if (response != OKAY)
      expect_start(OKAY);
    push_window(0);
    while (sink_beats.size() < beats_before + 1)
      wait_clk(1);
    wait_clk(20);
    core_reset();
    settle_after_reset();
    sink_budget = -1;
    wait_clk(200);
    check(closing_beats == closes_before + 1, "no closing status beat after a core reset in an output packet");
    check(sink_beats.size() == beats_before + 2, $sformatf("%0d beats around the aborted packet, expected 2",
                                                          sink_beats.size() - beats_before));
    wait_idle(status);
    check(!status[STATUS_DONE], $sformatf("STATUS 0x%08x after the aborted run", status));

    note("START at each clk offset around the core reset's effective edge");
    measure_write_latency();
    beats_before = sink_beats.size();
    for (int i = 0; i < 9; i++) begin
      covered[i] = 0;
      responses[i] = NO_RESPONSE;
    end
    for (int offset = -6; offset <= 6; offset++) begin
      start_with_reset(0, offset + CORE_RESET_DELAY, response, measured, reset_end);
      measured -= CORE_RESET_DELAY;
      wait_until_cycle(reset_end + CORE_RESET_DELAY + 24);
      expect_idle_status($sformatf("START at offset %0d", measured));
      note($sformatf("START at offset %0d from the effective edge: %s", measured, response_name(response)));
      check(response == OKAY || response == SLVERR, $sformatf("START at offset %0d got no response", measured));
      if (measured >= -4 && measured <= 4) begin
        covered[measured + 4] = 1;
        responses[measured + 4] = response;
      end
    end
    slverr_seen = 0;
    for (int i = 0; i < 9; i++) begin
      check(covered[i], $sformatf("offset %0d not reached", i - 4));
      if (responses[i] == SLVERR)
        slverr_seen = 1;
      else if (slverr_seen)
        error($sformatf("START got OKAY at offset %0d after SLVERR at an earlier offset", i - 4));
    end
    check(responses[8] == SLVERR, "START four cycles after the effective edge was accepted");

    note("START in the middle of a long core reset");
    wait_clk(1);
    rst_n = 0;
    wait_clk(CORE_RESET_DELAY + 8);
    read_register(ADDRESS_STATUS, status);
    check(status[STATUS_IN_RESET], $sformatf("STATUS 0x%08x during a core reset", status));
    expect_start(SLVERR);
    rst_n = 1;
    settle_after_reset();
    wait_clk(24);
    expect_idle_status("START during a core reset");
    expect_no_output(beats_before, 100, "START around a core reset");

    note("complete window after the resets: no run without START");
    push_window(0);
    wait_source_drained();
    wait_clk(500);
    expect_idle_status("window complete, no START", 32'h0000_000F);
    check_stream_status("window complete, no START");
    check(sink_beats.size() == beats_before, "output without a START");
    window_packet_base = sink_packets;
    window_beat_base = sink_beats.size();
    window_runs_base = runs_started;
    expect_start(OKAY);
    end_window(0);
  endtask

  task automatic test_lite_reset();
    logic [31:0] value;
    logic [1:0] response;
    logic [11:0] core_registers [5];
    logic [31:0] core_values [5];
    int half;

    load_case("nan");
    expect_write(ADDRESS_IRQ_ENABLE, 3, OKAY);
    begin_window(0, 0);
    end_window(0);
    wait_clk(8);
    check(irq, "irq low after the first run");
    expect_write(ADDRESS_ITERATIONS, 3, OKAY);

    // Registers that show the core's state keep their values over a control reset
    core_registers = '{ADDRESS_STATUS, ADDRESS_CYCLES_LAST, ADDRESS_CYCLES_MAX, ADDRESS_CYCLES_RUN, ADDRESS_ITER_DONE};
    foreach (core_registers[i])
      read_register(core_registers[i], core_values[i]);
    check(core_values[0][STATUS_DONE] && core_values[3] != 0,
          $sformatf("STATUS 0x%08x and CYCLES_RUN %0d after the run", core_values[0], core_values[3]));

    note("control reset alone with an access waiting");
    axil_hold_in_reset = 1;
    fork
      lite_reset();
      begin
        wait_lite(LITE_RESET_DELAY + 1);
        axil_read(ADDRESS_ITERATIONS, value, response);
      end
    join
    axil_hold_in_reset = 0;
    check(response == OKAY && value == 1, $sformatf("read held over the control reset: %s 0x%08x",
                                                   response_name(response), value));
    check(!irq, "irq high after the control reset");
    expect_read(ADDRESS_ID, {24'h495545, 8'(lanes)}, OKAY);
    expect_read(ADDRESS_CONTROL, 0, OKAY);
    expect_read(ADDRESS_IRQ_ENABLE, 0, OKAY);
    expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
    foreach (core_registers[i])
      expect_read(core_registers[i], core_values[i], OKAY);

    note("control reset alone while a window streams in and during the run");
    clear_cases();
    load_case("partial");
    if (window_iterations[0] < 2)
      note("the case has one iteration, so the latched count is not told apart from the reset value");
    expect_write(ADDRESS_IRQ_ENABLE, 1, OKAY);
    begin_window(0, 0);
    half = (window_last[0] - window_first[0]) / 2;
    wait_input_accepted(input_accepted + half);
    axil_hold_in_reset = 1;
    fork
      lite_reset();
      begin
        wait_lite(LITE_RESET_DELAY + 1);
        axil_read(ADDRESS_IRQ_ENABLE, value, response);
      end
    join
    axil_hold_in_reset = 0;
    check(response == OKAY && value == 0, $sformatf("read held over the control reset: %s 0x%08x",
                                                   response_name(response), value));
    wait_status_bit(STATUS_BUSY, 100000);
    wait_clk(window_cycles[0] > 0 && window_cycles[0] < 4000 ? window_cycles[0] / 2 : 2000);
    axil_hold_in_reset = 1;
    fork
      lite_reset();
      begin
        wait_lite(LITE_RESET_DELAY + 1);
        axil_read(ADDRESS_STATUS, value, response);
      end
    join
    axil_hold_in_reset = 0;
    check(response == OKAY && value[STATUS_BUSY], $sformatf("STATUS right after a control reset in a run: %s 0x%08x",
                                                           response_name(response), value));
    expect_read(ADDRESS_ITERATIONS, 1, OKAY);
    expect_read(ADDRESS_IRQ_ENABLE, 0, OKAY);
    end_window(0);
    expect_read(ADDRESS_IRQ_STATUS, 1, OKAY, 32'h1);
    wait_clk(8);
    check(!irq, "irq high with its enable reset");
  endtask

  task automatic test_reset_min();
    logic [31:0] value;
    logic [1:0] response;
    int measured;
    longint unsigned reset_end;
    int beats_before;
    string kinds [3];

    note("quiet after both resets at their minimum length");
    memory_quiet = 1;
    for (int i = 0; i < 20; i++) begin
      wait_clk(100);
      check(!irq, "irq high before any run");
      check(sink_beats.size() == 0 && !m_axis_tvalid, "output before any START");
    end
    expect_read(ADDRESS_STATUS, 0, OKAY);
    expect_read(ADDRESS_ITERATIONS, 1, OKAY);
    expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
    expect_read(ADDRESS_CYCLES_MAX, 0, OKAY);
    memory_quiet = 0;

    note("each reset at its minimum length, in each cycle of a START transfer");
    kinds = '{"core", "control", "both"};
    measure_write_latency();
    beats_before = sink_beats.size();
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -3; offset <= 10; offset++) begin
        start_with_reset(kind, -offset, response, measured, reset_end);
        measured = -measured;
        wait_until_cycle(reset_end + CORE_RESET_DELAY + 24);
        read_register(ADDRESS_STATUS, value);
        note($sformatf("%s reset %0d cycles from the START handshake (%0d planned): %s, STATUS 0x%08x", kinds[kind],
                       measured, offset, response_name(response), value));
        if (kind == 1) begin
          check((value & 32'h011F_000C) == 0 && (!value[STATUS_BUSY] || value[STATUS_WAITING]),
                $sformatf("STATUS 0x%08x after a control reset", value));
          if (value[STATUS_WAITING]) begin
            core_reset();
            settle_after_reset();
            wait_clk(24);
          end
          expect_idle_status("control reset around START");
        end else begin
          check((value & 32'h011F_000F) == 0, $sformatf("STATUS 0x%08x after a %s reset", value, kinds[kind]));
        end
        if (kind != 0) begin
          expect_read(ADDRESS_ITERATIONS, 1, OKAY);
          expect_read(ADDRESS_IRQ_ENABLE, 0, OKAY);
        end
        check(!irq, "irq high after a reset");
      end
    end
    expect_no_output(beats_before, 100, "resets around START");

    note("run after the resets");
    load_case("nan");
    begin_window(0, 0);
    end_window(0);
  endtask

  task automatic test_stream_reset();
    logic [128:0] tracks[$];
    logic [128:0] poses[$];
    logic [128:0] beats[$];
    int cuts [4];
    logic [31:0] status_cycles;
    logic [31:0] status_iterations;
    logic [31:0] expected_cycles;
    int closes_before;
    int beats_before;
    int long_cut;

    load_case("nan");
    get_packet(0, 4, tracks);
    get_packet(0, 1, poses);
    cuts = '{0, 1, 128, tracks.size() - 1};

    note("core resets in an input packet");
    foreach (cuts[i]) begin
      beats = tracks[0:cuts[i]];
      push_beats(beats);
      reset_after_input_beat(cuts[i]);
      settle_after_reset();
      check(input_dropping == (cuts[i] < tracks.size() - 1), "window model drop state");
      if (cuts[i] < tracks.size() - 1) begin
        beats = tracks[cuts[i] + 1:tracks.size() - 1];
        push_beats(beats);
        wait_source_drained();
      end
      check_stream_status($sformatf("rest of TRACKS after a reset at beat %0d", cuts[i]));
      check(input_loaded == 0 && !input_error, "window model after the dropped rest");
      push_beats(poses);
      wait_source_drained();
      check_stream_status($sformatf("POSES after a reset at beat %0d", cuts[i]));
      check(input_loaded == 5'b00001, "window model after POSES");
      core_reset();
      settle_after_reset();
    end

    note("control reset between two core resets in an input packet");
    beats = tracks[0:100];
    push_beats(beats);
    reset_after_input_beat(100);
    settle_after_reset();
    lite_reset();
    settle_after_reset();
    core_reset();
    settle_after_reset();
    beats = tracks[101:tracks.size() - 1];
    push_beats(beats);
    push_beats(poses);
    wait_source_drained();
    check_stream_status("rest of TRACKS, then POSES, after three resets");
    check(input_loaded == 5'b00001 && !input_error, "window model after three resets");
    core_reset();
    settle_after_reset();

    note("core reset right after output beat 0");
    closes_before = closing_beats;
    beats_before = sink_beats.size();
    sink_budget = 1;
    begin_window(0, 0);
    reset_after_output_beat(0);
    settle_after_reset();
    sink_budget = -1;
    wait_clk(200);
    check(closing_beats == closes_before + 1, "packet cut after beat 0 not closed");
    check(sink_beats.size() == beats_before + 2, "extra beats after the closing beat");

    // Cut runs use one iteration, since only the framing of their packets is checked
    clear_cases();
    load_case("partial");
    window_iterations[0] = 1;
    long_cut = 700;
    note("core reset right after output beat 1");
    closes_before = closing_beats;
    beats_before = sink_beats.size();
    sink_budget = 2;
    begin_window(0, 0);
    reset_after_output_beat(1);
    settle_after_reset();
    sink_budget = -1;
    wait_clk(200);
    check(closing_beats == closes_before + 1, "packet cut after beat 1 not closed");
    check(sink_beats.size() == beats_before + 3, "extra beats after the closing beat");

    note($sformatf("core reset after output beat %0d, control reset, core reset", long_cut));
    closes_before = closing_beats;
    beats_before = sink_beats.size();
    sink_budget = long_cut + 1;
    begin_window(0, 0);
    reset_after_output_beat(long_cut);
    settle_after_reset();
    wait_clk(50);
    lite_reset();
    settle_after_reset();
    core_reset();
    settle_after_reset();
    sink_budget = -1;
    wait_clk(200);
    check(closing_beats == closes_before + 1, "packet not closed once after the second core reset");
    check(sink_beats.size() == beats_before + long_cut + 2, $sformatf("%0d beats in the cut packet, expected %0d",
                                                                     sink_beats.size() - beats_before, long_cut + 2));

    note("core reset right after the last beat of a whole packet, which follows the cut ones");
    clear_cases();
    load_case("nan");
    closes_before = closing_beats;
    begin_window(0, 0);
    reset_after_output_beat(packet_last[0] - packet_first[0]);
    settle_after_reset();
    wait_clk(200);
    check(closing_beats == closes_before, "closing beat after a complete packet");
    check(sink_beats.size() == window_beat_base + packet_last[0] - packet_first[0] + 1, "beats after a complete packet");
    compare_packet(0, window_beat_base, status_cycles, status_iterations, expected_cycles);
  endtask

  // Iteration interrupt

  // A register write is taken in the lite_clk cycle of its handshake and shows one lite_clk cycle later, and irq
  // follows the registers within IRQ_FOLLOW clk cycles after that
  localparam int LITE_CYCLE = 2;
  localparam int IRQ_FOLLOW = 3;

  // Edges of irq, each as the index of the clk edge that changed it
  int irq_rises = 0;
  int irq_falls = 0;
  longint unsigned irq_rise_edge = 0;
  longint unsigned irq_fall_edge = 0;
  logic irq_sampled = 0;

  always @(negedge clk) begin
    if (irq === 1'b1 && !irq_sampled) begin
      irq_rises++;
      irq_rise_edge = clk_count - 1;
    end else if (irq !== 1'b1 && irq_sampled) begin
      irq_falls++;
      irq_fall_edge = clk_count - 1;
    end
    irq_sampled = irq === 1'b1;
  end

  // The model gives every iteration of the committed cases the same count, so the case's longest iteration is
  // the count of each one
  function automatic int iteration_count(input int window);
    return window_cycles[window];
  endfunction

  task automatic wait_irq_rise(input int rises_before, input longint unsigned limit, input string label);
    longint unsigned waited;
    waited = 0;
    while (irq_rises == rises_before) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: irq did not rise within %0d clk cycles", label, limit));
    end
  endtask

  // Check that irq made exactly one edge of the given kind since the counts were taken, within the follow time
  // of a register change at clk edge `changed`
  task automatic check_irq_edge(input bit rise, input int edges_before, input longint unsigned changed,
                                input string label);
    int edges;
    longint unsigned edge_index;
    string kind;

    wait_until_cycle(changed + IRQ_FOLLOW + 2);
    edges = rise ? irq_rises : irq_falls;
    edge_index = rise ? irq_rise_edge : irq_fall_edge;
    kind = rise ? "rising" : "falling";
    if (edges != edges_before + 1)
      error($sformatf("%s: irq made %0d %s edges, expected 1", label, edges - edges_before, kind));
    else
      check(edge_index >= changed && edge_index <= changed + IRQ_FOLLOW,
            $sformatf("%s: irq %s edge at clk edge %0d, the register changed at %0d", label, kind, edge_index,
                      changed));
    check(irq == rise, $sformatf("%s: irq %0b after the change", label, irq));
  endtask

  // Write 1s to IRQ_STATUS bits and check that irq falls with them
  task automatic clear_irq(input logic [31:0] bits, input string label);
    int falls_before;
    falls_before = irq_falls;
    expect_write(ADDRESS_IRQ_STATUS, bits, OKAY);
    check_irq_edge(0, falls_before, write_handshake_cycle + LITE_CYCLE, label);
  endtask

  // Write IRQ_ENABLE and check that irq rises with it
  task automatic enable_irq(input logic [31:0] bits, input string label);
    int rises_before;
    rises_before = irq_rises;
    expect_write(ADDRESS_IRQ_ENABLE, bits, OKAY);
    check_irq_edge(1, rises_before, write_handshake_cycle + LITE_CYCLE, label);
  endtask

  // Read CYCLES_LAST until it differs from the given value
  task automatic wait_cycles_last_change(input logic [31:0] old_value, input longint unsigned limit,
                                         output logic [31:0] value);
    longint unsigned first;
    first = clk_count;
    forever begin
      read_register(ADDRESS_CYCLES_LAST, value);
      if (value != old_value)
        break;
      if (clk_count - first > limit)
        fail($sformatf("CYCLES_LAST still %0d after %0d clk cycles", old_value, limit));
      wait_lite(16);
    end
  endtask

  function automatic longint unsigned status_accept_edge();
    return sink_cycles.size() > 0 ? sink_cycles[sink_cycles.size() - 1] : 0;
  endfunction

  // Accesses placed on a given lite_clk edge, which report the edge of the address handshake
  task automatic timed_read(input logic [11:0] address, input longint unsigned present, output logic [31:0] data,
                            output longint unsigned taken);
    int waited;

    wait_until_cycle(present);
    while (lite_clk)
      @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_rready = 1;
    waited = 0;
    while (!s_axil_arready) begin
      lite_step();
      waited++;
      if (waited > AXIL_TIMEOUT)
        fail($sformatf("no read address handshake at 0x%03x", address));
    end
    taken = clk_count;
    lite_step();
    s_axil_arvalid = 0;
    while (!s_axil_rvalid) begin
      lite_step();
      waited++;
      if (waited > AXIL_TIMEOUT)
        fail($sformatf("no read response from 0x%03x", address));
    end
    data = s_axil_rdata;
    check(s_axil_rresp == OKAY, $sformatf("read of 0x%03x got %s", address, response_name(s_axil_rresp)));
    lite_step();
    s_axil_rready = 0;
  endtask

  task automatic timed_write(input logic [11:0] address, input logic [31:0] data, input longint unsigned present,
                             output longint unsigned taken);
    bit address_done;
    bit data_done;
    int waited;

    wait_until_cycle(present);
    while (lite_clk)
      @(negedge clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1;
    s_axil_bready = 1;
    address_done = 0;
    data_done = 0;
    taken = 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      address_done |= s_axil_awready;
      data_done |= s_axil_wready;
      if (address_done && data_done)
        taken = clk_count;
      lite_step();
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
      waited++;
      if (waited > AXIL_TIMEOUT)
        fail($sformatf("no write handshake at 0x%03x", address));
    end
    while (!s_axil_bvalid) begin
      lite_step();
      waited++;
      if (waited > AXIL_TIMEOUT)
        fail($sformatf("no write response from 0x%03x", address));
    end
    check(s_axil_bresp == OKAY, $sformatf("write to 0x%03x got %s", address, response_name(s_axil_bresp)));
    lite_step();
    s_axil_bready = 0;
  endtask

  task automatic test_iteration_irq();
    logic [31:0] value;
    longint unsigned limit;
    longint unsigned rise_edges [4];
    int rises_before;
    int count;

    load_case("iter4");
    count = iteration_count(0);
    if (count <= 0)
      fail($sformatf("the case gives no iteration count at %0d lanes", lanes));
    limit = 2 * count + 100000;
    note($sformatf("%0d iterations of %0d clk cycles, only the iteration interrupt enabled", window_iterations[0],
                   count));
    expect_write(ADDRESS_IRQ_ENABLE, IRQ_ITERATION, OKAY);
    expect_read(ADDRESS_CYCLES_LAST, 0, OKAY);
    rises_before = irq_rises;
    begin_window(0, 0);

    for (int iteration = 0; iteration < 4; iteration++) begin
      string label;
      label = $sformatf("iteration %0d", iteration + 1);
      wait_irq_rise(rises_before + iteration, limit, label);
      rise_edges[iteration] = irq_rise_edge;
      read_register(ADDRESS_IRQ_STATUS, value);
      check(value == IRQ_ITERATION, $sformatf("%s: IRQ_STATUS 0x%08x, expected bit 2 alone", label, value));
      read_register(ADDRESS_CYCLES_LAST, value);
      check(value == count, $sformatf("%s: CYCLES_LAST %0d, the model gives %0d", label, value, count));
      clear_irq(IRQ_ITERATION, label);
      expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
      note($sformatf("%s: irq at clk edge %0d, CYCLES_LAST %0d, cleared", label, rise_edges[iteration], value));
    end

    end_window(0);
    check(status_accept_edge() > rise_edges[3],
          $sformatf("status beat at clk edge %0d, the last iteration interrupt at %0d", status_accept_edge(),
                    rise_edges[3]));
    wait_clk(64);
    expect_read(ADDRESS_IRQ_STATUS, IRQ_DONE, OKAY);
    check(irq_rises == rises_before + 4 && !irq,
          $sformatf("irq rose %0d times in a run of 4 iterations", irq_rises - rises_before));
    note($sformatf("bit 2 set 4 times, bit 0 after the status beat at clk edge %0d", status_accept_edge()));
  endtask

  // Start the loaded window after a core reset, which also aborts the run before, so CYCLES_LAST is 0 until the
  // first iteration ends
  task automatic start_after_core_reset(output longint unsigned start_edge);
    core_reset();
    settle_after_reset();
    prepare_window(0);
    push_window(0);
    wait_source_drained();
    wait_clk(16);
    expect_start(OKAY);
    start_edge = write_handshake_cycle;
  endtask

  // Wait for the first iteration's interrupt, check that it came at the same offset from START as in the first
  // run, and clear it
  task automatic finish_probe_run(input longint unsigned start_edge, input int rises_before,
                                  input longint unsigned limit, inout longint unsigned rise_offset,
                                  input string label);
    wait_irq_rise(rises_before, limit, label);
    if (rise_offset == 0)
      rise_offset = irq_rise_edge - start_edge;
    else
      check(irq_rise_edge - start_edge == rise_offset,
            $sformatf("%s: irq rose %0d clk cycles after START, in the first run %0d", label,
                      longint'(irq_rise_edge) - longint'(start_edge), rise_offset));
    wait_clk(16);
    expect_read(ADDRESS_IRQ_STATUS, IRQ_ITERATION, OKAY);
    clear_irq(IRQ_ITERATION, label);
  endtask

  task automatic test_irq_set_clear();
    logic [31:0] value;
    longint unsigned start_edge;
    longint unsigned present;
    longint unsigned taken;
    longint unsigned write_taken;
    longint unsigned rise_offset;
    longint unsigned old_offset;
    longint unsigned new_offset;
    longint unsigned target;
    longint unsigned set_edge;
    longint unsigned limit;
    int read_latency;
    int write_latency;
    int rises_before;
    int falls_before;
    int count;
    int probes;
    int beats_before;

    beats_before = sink_beats.size();
    load_case("partial");
    count = iteration_count(0);
    if (count <= 0)
      fail($sformatf("the case gives no iteration count at %0d lanes", lanes));
    limit = 2 * count + 100000;

    note("handshake latency of a read and a write presented while idle");
    lite_step();
    present = clk_count + 4 * LITE_CYCLE;
    timed_read(ADDRESS_IRQ_ENABLE, present, value, taken);
    read_latency = int'(taken - present);
    lite_step();
    present = clk_count + 4 * LITE_CYCLE;
    timed_write(ADDRESS_IRQ_ENABLE, IRQ_ITERATION, present, taken);
    write_latency = int'(taken - present);
    note($sformatf("read handshake %0d and write handshake %0d clk cycles after they are presented", read_latency,
                   write_latency));

    // Each run looks at the first iteration only and starts from a core reset, so CYCLES_LAST changes from 0 in
    // the cycle that sets bit 2
    note("first run: CYCLES_LAST read back to back across the end of the iteration");
    rise_offset = 0;
    rises_before = irq_rises;
    start_after_core_reset(start_edge);
    wait_until_cycle(start_edge + count / 2);
    old_offset = 0;
    new_offset = 0;
    while (new_offset == 0) begin
      timed_read(ADDRESS_CYCLES_LAST, clk_count, value, taken);
      if (value == 0)
        old_offset = taken - start_edge;
      else
        new_offset = taken - start_edge;
      if (clk_count > start_edge + limit)
        fail("CYCLES_LAST did not change in the run");
    end
    check(value == count, $sformatf("CYCLES_LAST %0d, the model gives %0d", value, count));
    note($sformatf("CYCLES_LAST 0 at %0d and %0d at %0d clk cycles after START", old_offset, value, new_offset));
    finish_probe_run(start_edge, rises_before, limit, rise_offset, "first run");

    // Halve the interval in which CYCLES_LAST changes, one read a run, down to one lite_clk cycle
    probes = 0;
    while (new_offset - old_offset > LITE_CYCLE) begin
      target = old_offset + LITE_CYCLE * ((new_offset - old_offset) / (2 * LITE_CYCLE));
      probes++;
      if (probes > 4)
        fail($sformatf("the change of CYCLES_LAST is not placed between %0d and %0d", old_offset, new_offset));
      note($sformatf("probe run %0d: CYCLES_LAST read %0d clk cycles after START", probes, target));
      rises_before = irq_rises;
      start_after_core_reset(start_edge);
      timed_read(ADDRESS_CYCLES_LAST, start_edge + target - read_latency, value, taken);
      if (value == 0 && taken - start_edge > old_offset)
        old_offset = taken - start_edge;
      else if (value != 0 && taken - start_edge < new_offset)
        new_offset = taken - start_edge;
      note($sformatf("probe run %0d: CYCLES_LAST %0d at %0d", probes, value, taken - start_edge));
      finish_probe_run(start_edge, rises_before, limit, rise_offset, $sformatf("probe run %0d", probes));
    end
    note($sformatf("CYCLES_LAST first shows the count %0d clk cycles after START, irq rises at %0d", new_offset,
                   rise_offset));

    // Bit 2 is taken in the set cycle like a write, so a read in that cycle returns the value before the set
    note("read and write of 1 to IRQ_STATUS bit 2 both in the cycle that sets it");
    rises_before = irq_rises;
    falls_before = irq_falls;
    start_after_core_reset(start_edge);
    set_edge = start_edge + new_offset;
    fork
      timed_read(ADDRESS_IRQ_STATUS, set_edge - read_latency, value, taken);
      timed_write(ADDRESS_IRQ_STATUS, IRQ_ITERATION, set_edge - write_latency, write_taken);
    join
    check(taken == set_edge && write_taken == set_edge,
          $sformatf("read at clk edge %0d and write at %0d, not both in the set cycle %0d", taken, write_taken,
                    set_edge));
    check(value == 0, $sformatf("read in the set cycle gave IRQ_STATUS 0x%08x, expected the value before, 0", value));
    check_irq_edge(1, rises_before, set_edge + LITE_CYCLE, "bit 2 set in the cycle of a write of 1");
    expect_read(ADDRESS_IRQ_STATUS, IRQ_ITERATION, OKAY);
    check(irq_falls == falls_before && irq, "irq fell after a set and a clear in one cycle");
    check(irq_rise_edge - start_edge == rise_offset,
          $sformatf("irq rose %0d clk cycles after START, in the first run %0d",
                    longint'(irq_rise_edge) - longint'(start_edge), rise_offset));
    note($sformatf("read and write at clk edge %0d: read 0x%08x, bit 2 stays set", set_edge, value));
    clear_irq(IRQ_ITERATION, "set and clear in one cycle");

    note("read and write of 1 to IRQ_STATUS bit 2 both one lite_clk cycle after it is set");
    start_after_core_reset(start_edge);
    set_edge = start_edge + new_offset;
    fork
      timed_read(ADDRESS_IRQ_STATUS, set_edge + LITE_CYCLE - read_latency, value, taken);
      timed_write(ADDRESS_IRQ_STATUS, IRQ_ITERATION, set_edge + LITE_CYCLE - write_latency, write_taken);
    join
    check(taken == set_edge + LITE_CYCLE && write_taken == set_edge + LITE_CYCLE,
          $sformatf("read at clk edge %0d and write at %0d, not both at %0d", taken, write_taken,
                    set_edge + LITE_CYCLE));
    check(value == IRQ_ITERATION, $sformatf("read one cycle after the set gave IRQ_STATUS 0x%08x, expected bit 2",
                                            value));
    wait_until_cycle(set_edge + 2 * LITE_CYCLE + IRQ_FOLLOW + 1);
    check(!irq, "irq high after bit 2 was cleared one cycle after its set");
    expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
    note($sformatf("read and write at clk edge %0d: read 0x%08x, bit 2 cleared", set_edge + LITE_CYCLE, value));

    note("core reset in the second iteration ends the last run");
    core_reset();
    settle_after_reset();
    expect_idle_status("core reset in the second iteration");
    check(sink_beats.size() == beats_before, "output beats from runs stopped in their second iteration");
    expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
    expect_write(ADDRESS_IRQ_ENABLE, 0, OKAY);
  endtask

  task automatic test_irq_mask();
    logic [31:0] value;
    longint unsigned start_edge;
    int rises_before;
    int count;

    note("failure run with bits 0 and 1 enabled");
    load_case("feature_pivot_fail");
    expect_write(ADDRESS_IRQ_ENABLE, IRQ_DONE | IRQ_FAILURE, OKAY);
    rises_before = irq_rises;
    begin_window(0, 0);
    end_window(0);
    wait_clk(16);
    expect_read(ADDRESS_IRQ_STATUS, IRQ_DONE | IRQ_FAILURE, OKAY);
    check(irq && irq_rises == rises_before + 1 && irq_rise_edge > status_accept_edge(),
          $sformatf("irq rose %0d times, last at clk edge %0d, status beat at %0d", irq_rises - rises_before,
                    irq_rise_edge, status_accept_edge()));
    clear_irq(IRQ_DONE | IRQ_FAILURE, "failure run");

    note("complete run with bit 2 disabled");
    clear_cases();
    load_case("partial");
    count = iteration_count(0);
    if (count <= 0)
      fail($sformatf("the case gives no iteration count at %0d lanes", lanes));
    rises_before = irq_rises;
    begin_window(0, 0);
    start_edge = write_handshake_cycle;
    wait_until_cycle(start_edge + count / 2);
    wait_cycles_last_change(0, 2 * count, value);
    check(value == count, $sformatf("CYCLES_LAST %0d, the model gives %0d", value, count));
    read_register(ADDRESS_IRQ_STATUS, value);
    check(value == IRQ_ITERATION, $sformatf("IRQ_STATUS 0x%08x after the iteration, expected bit 2 alone", value));
    check(!irq && irq_rises == rises_before, "irq rose at the end of the iteration with bit 2 disabled");
    note($sformatf("first iteration ended by clk edge %0d without irq", clk_count));

    end_window(0);
    wait_clk(16);
    check(irq && irq_rises == rises_before + 1 && irq_rise_edge > status_accept_edge(),
          $sformatf("irq rose %0d times, last at clk edge %0d, status beat at %0d", irq_rises - rises_before,
                    irq_rise_edge, status_accept_edge()));
    expect_read(ADDRESS_IRQ_STATUS, IRQ_DONE | IRQ_ITERATION, OKAY);
    note($sformatf("irq at clk edge %0d, after the status beat at %0d", irq_rise_edge, status_accept_edge()));

    note("bit 0 cleared, bit 2 still set and disabled");
    clear_irq(IRQ_DONE, "bit 0 cleared");
    expect_read(ADDRESS_IRQ_STATUS, IRQ_ITERATION, OKAY);
    note("bit 2 enabled, then cleared");
    enable_irq(IRQ_ALL, "bit 2 enabled");
    clear_irq(IRQ_ITERATION, "bit 2 cleared");
    expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
    expect_write(ADDRESS_IRQ_ENABLE, 0, OKAY);
  endtask

  task automatic test_irq_core_reset();
    longint unsigned limit;
    longint unsigned reset_edge;
    longint unsigned release_edge;
    int rises_before;
    int falls_before;
    int beats_before;
    int count;

    note("failure run, which leaves bits 0 and 1 set");
    load_case("feature_pivot_fail");
    begin_window(0, 0);
    end_window(0);
    expect_read(ADDRESS_IRQ_STATUS, IRQ_DONE | IRQ_FAILURE, OKAY);

    clear_cases();
    load_case("partial");
    count = iteration_count(0);
    if (count <= 0)
      fail($sformatf("the case gives no iteration count at %0d lanes", lanes));
    limit = 2 * count + 100000;
    expect_write(ADDRESS_IRQ_ENABLE, IRQ_ITERATION, OKAY);

    note("core reset in the second iteration with bit 2 cleared and CYCLES_LAST holding the first count");
    rises_before = irq_rises;
    begin_window(0, 0);
    wait_irq_rise(rises_before, limit, "first iteration");
    expect_read(ADDRESS_IRQ_STATUS, IRQ_ALL, OKAY);
    expect_read(ADDRESS_CYCLES_LAST, count, OKAY);
    clear_irq(IRQ_ITERATION, "first iteration");
    wait_clk(1000);
    rises_before = irq_rises;
    beats_before = sink_beats.size();
    core_reset();
    settle_after_reset();
    expect_read(ADDRESS_IRQ_ENABLE, IRQ_ITERATION, OKAY);
    expect_read(ADDRESS_IRQ_STATUS, IRQ_DONE | IRQ_FAILURE, OKAY);
    expect_read(ADDRESS_CYCLES_LAST, 0, OKAY);
    expect_idle_status("core reset in the second iteration");
    expect_no_output(beats_before, 20000, "core reset in the second iteration");
    expect_read(ADDRESS_IRQ_STATUS, IRQ_DONE | IRQ_FAILURE, OKAY);
    check(irq_rises == rises_before && !irq, "irq rose after the core reset");
    note("bits 0, 1 and enable kept, no bit 2 from the aborted iteration or the cleared CYCLES_LAST");

    note("core reset in the second iteration with bit 2 set");
    rises_before = irq_rises;
    begin_window(0, 0);
    wait_irq_rise(rises_before, limit, "first iteration");
    expect_read(ADDRESS_IRQ_STATUS, IRQ_ALL, OKAY);
    wait_clk(1000);
    falls_before = irq_falls;
    rises_before = irq_rises;

    // Place the reset by hand to know the edges at which it starts and stops acting
    wait_clk(1);
    rst_n = 0;
    reset_edge = clk_count;
    wait_clk(CORE_RESET_MIN);
    rst_n = 1;
    release_edge = clk_count;
    settle_after_reset();
    check(irq_falls == falls_before + 1 && irq_rises == rises_before + 1,
          $sformatf("irq fell %0d and rose %0d times over the core reset", irq_falls - falls_before,
                    irq_rises - rises_before));
    check(irq_fall_edge >= reset_edge && irq_fall_edge <= reset_edge + CORE_RESET_DELAY,
          $sformatf("irq fell at clk edge %0d, the core reset acts from %0d", irq_fall_edge,
                    reset_edge + CORE_RESET_DELAY));
    check(irq_rise_edge >= release_edge + CORE_RESET_DELAY
          && irq_rise_edge <= release_edge + CORE_RESET_DELAY + IRQ_FOLLOW,
          $sformatf("irq rose at clk edge %0d, the core reset acts until %0d", irq_rise_edge,
                    release_edge + CORE_RESET_DELAY));
    note($sformatf("irq low from clk edge %0d to %0d, the core reset acting from %0d to %0d", irq_fall_edge,
                   irq_rise_edge, reset_edge + CORE_RESET_DELAY, release_edge + CORE_RESET_DELAY));
    expect_read(ADDRESS_IRQ_ENABLE, IRQ_ITERATION, OKAY);
    expect_read(ADDRESS_IRQ_STATUS, IRQ_ALL, OKAY);
    expect_read(ADDRESS_CYCLES_LAST, 0, OKAY);
    check(irq, "irq low after a core reset with bit 2 set and enabled");
    expect_idle_status("core reset with bit 2 set");
    clear_irq(IRQ_ALL, "bits kept over the core reset");
    expect_write(ADDRESS_IRQ_ENABLE, 0, OKAY);
  endtask

  task automatic test_irq_lite_reset();
    logic [31:0] value;
    longint unsigned limit;
    int rises_before;
    int count;

    note("failure run, which leaves bits 0 and 1 set");
    load_case("feature_pivot_fail");
    begin_window(0, 0);
    end_window(0);
    expect_read(ADDRESS_IRQ_STATUS, IRQ_DONE | IRQ_FAILURE, OKAY);

    clear_cases();
    load_case("partial");
    count = iteration_count(0);
    if (count <= 0)
      fail($sformatf("the case gives no iteration count at %0d lanes", lanes));
    limit = 2 * count + 100000;
    enable_irq(IRQ_ALL, "bits 0 and 1 enabled");

    note("control reset in the first iteration");
    begin_window(0, 0);
    wait_source_drained();
    wait_clk(2000);
    check(runs_started == window_runs_base + 1, "the run has not started");
    lite_reset();
    settle_after_reset();
    check(!irq, "irq high after the control reset");
    expect_read(ADDRESS_IRQ_ENABLE, 0, OKAY);
    expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
    expect_read(ADDRESS_ITERATIONS, 1, OKAY);
    expect_read(ADDRESS_CYCLES_LAST, 0, OKAY);
    read_register(ADDRESS_STATUS, value);
    check(value[STATUS_BUSY], $sformatf("STATUS 0x%08x after a control reset in the run", value));

    note("the first iteration after the control reset sets bit 2");
    rises_before = irq_rises;
    expect_write(ADDRESS_IRQ_ENABLE, IRQ_ITERATION, OKAY);
    wait_irq_rise(rises_before, limit, "first iteration");
    expect_read(ADDRESS_IRQ_STATUS, IRQ_ITERATION, OKAY);
    expect_read(ADDRESS_CYCLES_LAST, count, OKAY);
    note($sformatf("irq at clk edge %0d", irq_rise_edge));

    // Hold the reset until after the status beat, so the second iteration and the end of the run both fall in it
    note("control reset from the second iteration to after the end of the run");
    wait_clk(1000);
    lite_step();
    lite_rst_n = 0;
    wait_packets(window_packet_base + 1, run_limit(0));
    wait_clk(200);
    lite_rst_n = 1;
    settle_after_reset();
    check(!irq, "irq high after the control reset");
    expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
    expect_read(ADDRESS_IRQ_ENABLE, 0, OKAY);
    end_window(0);
    expect_read(ADDRESS_CYCLES_LAST, count, OKAY);
    expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
    rises_before = irq_rises;
    expect_write(ADDRESS_IRQ_ENABLE, IRQ_ALL, OKAY);
    wait_clk(64);
    check(irq_rises == rises_before && !irq, "irq rose for an event lost in the control reset");
    note("bit 2 from the first iteration cleared, the second iteration and the end of the run set nothing");
    expect_write(ADDRESS_IRQ_ENABLE, 0, OKAY);
  endtask

  // A START written before its window waits for the window, and the run launches in a fixed clk cycle after the
  // window's last packet, so that packet sets the clk cycle of every iteration end. Within a packet of two-beat
  // words the input takes a beat every second cycle, so the whole last packet is held back: it follows the others
  // after 8 and then 9 idle clk cycles. The two runs end their first iteration at the two phases of lite_clk, so
  // one of them sets bit 2 in the first and the other in the second cycle of the iteration event. The irq edge
  // then moves by one clk cycle against the run start between the two runs, which shows both phases were taken.
  task automatic test_irq_phase();
    logic [31:0] value;
    longint unsigned limit;
    longint unsigned offsets [2];
    int accepted_before;
    int rises_before;
    int count;
    int last;
    int split;

    load_case("partial");
    count = iteration_count(0);
    if (count <= 0)
      fail($sformatf("the case gives no iteration count at %0d lanes", lanes));
    limit = 2 * count + 100000;
    last = window_last[0];
    split = last;
    while (split > window_first[0] && !input_beats[split - 1][128])
      split--;
    note($sformatf("the last packet has %0d of the window's %0d beats", last - split + 1,
                   last - window_first[0] + 1));
    expect_write(ADDRESS_IRQ_ENABLE, IRQ_ITERATION, OKAY);

    for (int delay = 0; delay < 2; delay++) begin
      string label;
      label = $sformatf("last packet after %0d idle clk cycles", 8 + delay);
      core_reset();
      settle_after_reset();
      rises_before = irq_rises;
      prepare_window(0);
      start_run(label);
      for (int i = window_first[0]; i < split; i++)
        source_queue.push_back(input_beats[i]);
      wait_source_drained();
      wait_clk(4 + delay);
      accepted_before = input_accepted;
      for (int i = split; i <= last; i++)
        source_queue.push_back(input_beats[i]);
      wait_input_accepted(accepted_before + last - split + 1);
      wait_irq_rise(rises_before, limit, label);
      offsets[delay] = irq_rise_edge - run_start_cycle;
      read_register(ADDRESS_IRQ_STATUS, value);
      check(value == IRQ_ITERATION, $sformatf("%s: IRQ_STATUS 0x%08x, expected bit 2 alone", label, value));
      read_register(ADDRESS_CYCLES_LAST, value);
      check(value == count, $sformatf("%s: CYCLES_LAST %0d, the model gives %0d", label, value, count));
      clear_irq(IRQ_ITERATION, label);
      note($sformatf("%s: run start at clk edge %0d, irq %0d clk cycles later", label, run_start_cycle,
                     offsets[delay]));
    end
    check(offsets[1] == offsets[0] + 1 || offsets[0] == offsets[1] + 1,
          $sformatf("irq %0d and %0d clk cycles after the run start, not one cycle apart", offsets[0], offsets[1]));

    core_reset();
    settle_after_reset();
    expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
    expect_write(ADDRESS_IRQ_ENABLE, 0, OKAY);
  endtask

  // Between the parts of a run: a core reset, which also clears CYCLES_LAST, no case loaded, and no interrupt
  // bit set or enabled
  task automatic irq_next_part(input string name);
    core_reset();
    settle_after_reset();
    clear_cases();
    expect_write(ADDRESS_IRQ_STATUS, IRQ_ALL, OKAY);
    expect_write(ADDRESS_IRQ_ENABLE, 0, OKAY);
    expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
    wait_clk(16);
    check(!irq, $sformatf("irq high before %s", name));
    note($sformatf("part: %s", name));
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    source_random ^= seed * 32'h9E37_79B9;
    sink_random ^= seed * 32'h85EB_CA6B;
    if (source_random == 0)
      source_random = 1;
    if (sink_random == 0)
      sink_random = 1;
    $display("[0] %s: seed %0d, clk period %0.4f ns, cases in %s", test_name, seed, period_ns, case_root);

    // Both resets at their minimum length from the first edge, monitors armed once they act
    rst_n = 0;
    lite_rst_n = 0;
    wait_clk(CORE_RESET_DELAY + 2);
    monitors_armed = 1;
    wait_clk(CORE_RESET_MIN - CORE_RESET_DELAY - 2);
    rst_n = 1;
    lite_rst_n = 1;
    sink_enable = 1;
    settle_after_reset();
    read_lanes();
    note($sformatf("%0d lanes", lanes));

    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "backpressure": test_backpressure();
      "malformed": test_malformed();
      "iterations": test_iterations();
      "failures": test_failures();
      "core_reset": test_core_reset();
      "lite_reset": test_lite_reset();
      "reset_min": test_reset_min();
      "stream_reset": test_stream_reset();
      "irq": begin
        irq_next_part("set and clear");
        test_irq_set_clear();
        irq_next_part("both lite_clk phases");
        test_irq_phase();
        irq_next_part("bit 2 disabled");
        test_irq_mask();
        irq_next_part("four iterations");
        test_iteration_irq();
      end
      "irq_resets": begin
        irq_next_part("core reset");
        test_irq_core_reset();
        irq_next_part("control reset");
        test_irq_lite_reset();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
`ifdef IUE_GATE_PROBE
    check_lane_clocks();
`endif

    wait_clk(100);
    error_count += input_errors + output_errors + axil_port_errors;
    $display("[%0d] %s: %0d errors (bench %0d, input monitor %0d, output monitor %0d, control port %0d)", clk_count,
             test_name, error_count, error_count - input_errors - output_errors - axil_port_errors, input_errors,
             output_errors, axil_port_errors);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
