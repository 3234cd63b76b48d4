// Control and stream unit testbench

`timescale 1ps/1ps

// Wait for a handshake, sampling the ready or valid output in the cycle before the edge
`define AWAIT_CLK(condition) begin logic seen; do begin seen = (condition); clk_edge(); end while (!seen); end
`define AWAIT_LITE(condition) begin logic seen; do begin seen = (condition); lite_edge(); end while (!seen); end

module tb_io;

  parameter int READ_LATENCY = 3;
  localparam int LANES = 8;
  localparam int HALF_PERIOD = 469;

  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL     = 12'h004;
  localparam logic [11:0] ADDRESS_ITERATIONS  = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] ADDRESS_IRQ_STATUS  = 12'h014;
  localparam logic [11:0] ADDRESS_CYCLES_LAST = 12'h018;
  localparam logic [11:0] ADDRESS_CYCLES_MAX  = 12'h01C;
  localparam logic [11:0] ADDRESS_CYCLES_RUN  = 12'h020;
  localparam logic [11:0] ADDRESS_ITER_DONE   = 12'h024;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam int TYPE_POSES      = 1;
  localparam int TYPE_PRIOR_MEAN = 2;
  localparam int TYPE_PRIOR_INFO = 3;
  localparam int TYPE_TRACKS     = 4;
  localparam int TYPE_BEARINGS   = 5;

  localparam int OUTPUT_BEATS = 1322;

  typedef logic [127:0] beat_t;
  typedef beat_t beat_queue_t[$];

  // Clocks and resets
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  initial begin
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      lite_clk = !lite_clk;
      #(HALF_PERIOD);
      clk = 1'b0;
    end
  end

  // Number clk edges from the first, so that lite_clk rises on the even ones
  function automatic longint edge_of(longint stamp);
    return (stamp - longint'(HALF_PERIOD)) / longint'(2 * HALF_PERIOD);
  endfunction

  function automatic longint edge_now();
    return edge_of(longint'($time));
  endfunction

  logic [3:0] core_leaf;
  logic [1:0] control_leaf;

  // AXI4-Lite
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  // Streams
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;

  // Internal connections
  logic         start_request;
  logic [2:0]   iterations;
  logic         start_acknowledge;
  logic         irq_level;
  logic         iteration_event;
  logic         irq;
  logic         core_in_reset;
  logic         busy;
  logic         waiting;
  logic         done;
  logic [3:0]   result_code;
  logic [7:0]   result_index;
  logic [4:0]   loaded;
  logic         stream_error;
  logic [31:0]  cycles_last;
  logic [31:0]  cycles_max;
  logic [31:0]  cycles_run;
  logic [2:0]   iter_done;
  logic         window_complete;
  logic         input_stopped;
  logic         input_hold;
  logic         run_active;
  logic         engine_start;
  logic [2:0]   engine_iterations;
  logic         engine_done = 1'b0;
  logic [3:0]   engine_result_code = '0;
  logic [7:0]   engine_result_index = '0;
  logic [2:0]   engine_iterations_done = '0;
  logic [31:0]  engine_cycles_last = '0;
  logic [31:0]  engine_cycles_max = '0;
  logic         engine_iteration_end = 1'b0;
  logic         output_start;
  logic         output_done;
  logic         mem_write_valid;
  logic [2:0]   mem_write_select;
  logic [11:0]  mem_write_address;
  logic [127:0] mem_write_data;
  logic         mem_read_valid;
  logic [2:0]   mem_read_select;
  logic [11:0]  mem_read_address;
  logic [127:0] mem_read_data;

  // Design under test
  iue_reset_tree #(.DEPTH(3), .LEAVES(4)) u_core_reset (
    .clk(clk),
    .reset_n_pin(rst_n),
    .reset_n_leaf(core_leaf)
  );

  iue_reset_tree #(.DEPTH(2), .LEAVES(2)) u_control_reset (
    .clk(lite_clk),
    .reset_n_pin(lite_rst_n),
    .reset_n_leaf(control_leaf)
  );

  iue_csr #(.LANES(LANES)) u_csr (
    .clk(lite_clk),
    .reset_n(control_leaf[0]),
    .s_axil_awaddr(s_axil_awaddr[11:2]),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr[11:2]),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .start_request(start_request),
    .iterations(iterations),
    .start_acknowledge(start_acknowledge),
    .irq_level(irq_level),
    .iteration_event(iteration_event),
    .core_in_reset(core_in_reset),
    .busy(busy),
    .waiting(waiting),
    .done(done),
    .result_code(result_code),
    .result_index(result_index),
    .loaded(loaded),
    .stream_error(stream_error),
    .cycles_last(cycles_last),
    .cycles_max(cycles_max),
    .cycles_run(cycles_run),
    .iter_done(iter_done)
  );

  iue_run_control u_run_control (
    .clk(clk),
    .reset_n(core_leaf[0]),
    .start_request(start_request),
    .start_iterations(iterations),
    .start_acknowledge(start_acknowledge),
    .core_in_reset(core_in_reset),
    .busy(busy),
    .waiting(waiting),
    .done(done),
    .window_complete(window_complete),
    .input_stopped(input_stopped),
    .input_hold(input_hold),
    .run_active(run_active),
    .engine_start(engine_start),
    .engine_iterations(engine_iterations),
    .engine_done(engine_done),
    .engine_result_code(engine_result_code),
    .engine_result_index(engine_result_index),
    .engine_iterations_done(engine_iterations_done),
    .engine_cycles_last(engine_cycles_last),
    .engine_cycles_max(engine_cycles_max),
    .engine_iteration_end(engine_iteration_end),
    .iteration_event(iteration_event),
    .output_start(output_start),
    .output_done(output_done),
    .result_code(result_code),
    .result_index(result_index),
    .iter_done(iter_done),
    .cycles_last(cycles_last),
    .cycles_max(cycles_max),
    .cycles_run(cycles_run)
  );

  iue_stream_in u_stream_in (
    .clk(clk),
    .reset_n(core_leaf[1]),
    .control_reset_n(control_leaf[1]),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .input_hold(input_hold),
    .run_start(engine_start),
    .input_stopped(input_stopped),
    .mem_write_valid(mem_write_valid),
    .mem_write_select(mem_write_select),
    .mem_write_address(mem_write_address),
    .mem_write_data(mem_write_data),
    .loaded(loaded),
    .window_complete(window_complete),
    .stream_error(stream_error)
  );

  iue_stream_out #(.READ_LATENCY(READ_LATENCY)) u_stream_out (
    .clk(clk),
    .reset_n(core_leaf[2]),
    .control_reset_n(control_leaf[1]),
    .output_start(output_start),
    .output_done(output_done),
    .result_code(result_code),
    .result_index(result_index),
    .iter_done(iter_done),
    .cycles_max(cycles_max),
    .mem_read_valid(mem_read_valid),
    .mem_read_select(mem_read_select),
    .mem_read_address(mem_read_address),
    .mem_read_data(mem_read_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast)
  );

  always_ff @(posedge clk) begin
    irq <= irq_level;
  end

  // Step to just after an edge, where the stimulus changes
  task automatic clk_edge();
    @(posedge clk);
    #1;
  endtask

  task automatic lite_edge();
    @(posedge lite_clk);
    #1;
  endtask

  // Error reporting
  int errors = 0;
  string test_name;
  logic checks_enabled = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
  endfunction

  function automatic void check(logic condition, string message);
    if (condition !== 1'b1) begin
      fail(message);
    end
  endfunction

  // Memory model
  logic [127:0] hessian [3072];
  logic [127:0] tracks [256];
  logic [63:0]  bearings [1024];
  logic [63:0]  poses [128];
  int           write_count = 0;

  always @(posedge clk) begin
    if (checks_enabled && mem_write_valid) begin
      write_count++;
      if (run_active) begin
        fail("memory write during a run");
      end
      case (mem_write_select)
        3'd0: begin
          if (mem_write_address < 12'd1536 || mem_write_address > 12'd2759) begin
            fail($sformatf("Hessian write outside the prior rows at %0d", mem_write_address));
          end else begin
            hessian[mem_write_address] <= mem_write_data;
          end
        end
        3'd1: begin
          if (mem_write_address > 12'd255) begin
            fail($sformatf("track write out of range at %0d", mem_write_address));
          end else begin
            tracks[mem_write_address] <= mem_write_data;
          end
        end
        3'd2: begin
          if (mem_write_address > 12'd1023) begin
            fail($sformatf("bearing write out of range at %0d", mem_write_address));
          end else begin
            bearings[mem_write_address] <= mem_write_data[63:0];
          end
        end
        3'd3: begin
          if (mem_write_address > 12'd127) begin
            fail($sformatf("pose write out of range at %0d", mem_write_address));
          end else begin
            poses[mem_write_address] <= mem_write_data[63:0];
          end
        end
        default: begin
          fail("write to an unknown memory");
        end
      endcase
    end
  end

  logic [127:0] read_pipe [READ_LATENCY+1];

  function automatic logic [127:0] memory_word(logic [2:0] select, logic [11:0] address);
    case (select)
      3'd0: return hessian[address];
      3'd1: return tracks[address[7:0]];
      3'd2: return {64'hBAD0_BAD1_BAD2_BAD3, bearings[address[9:0]]};
      3'd3: return {64'hBAD0_BAD1_BAD2_BAD3, poses[address[6:0]]};
      default: return '0;
    endcase
  endfunction

  always @(posedge clk) begin
    if (checks_enabled && mem_read_valid && !run_active) begin
      fail("memory read outside a run");
    end
    read_pipe[1] <= mem_read_valid ? memory_word(mem_read_select, mem_read_address) : 128'hDEAD;
    for (int stage = 2; stage <= READ_LATENCY; stage++) begin
      read_pipe[stage] <= read_pipe[stage - 1];
    end
  end

  assign mem_read_data = read_pipe[READ_LATENCY];

  // Engine model
  int          engine_latency = 200;
  int          engine_iteration_cycles = 40;
  int          engine_completed_setting = -1;
  logic [3:0]  engine_code_setting = 4'd0;
  logic [7:0]  engine_index_setting = 8'd0;
  int          engine_starts = 0;
  logic [2:0]  engine_iterations_seen = 3'd0;
  logic        engine_busy = 1'b0;
  int          engine_count = 0;
  logic        engine_count_taken = 1'b0;
  longint      engine_start_edge = 0;
  longint      iteration_end_edges [$];
  logic [31:0] counts_taken [$];
  logic [31:0] expected_cycles_max;

  // Iterations that complete in a run; a run with a result code fails in the one after them
  function automatic int engine_completed();
    return engine_completed_setting < 0 ? int'(engine_iterations_seen) : engine_completed_setting;
  endfunction

  // Iteration k takes its count k * engine_iteration_cycles cycles into the run and flags its end one cycle
  // later, as the sequencer does. Every count is a new value, so each change of CYCLES_LAST names its iteration.
  // Clear the result figures at the start and at a core reset, as the sequencer does, so that a register that
  // followed them during a run would read differently from the last run's figure.
  always @(posedge clk) begin
    engine_done <= 1'b0;
    engine_count_taken <= 1'b0;
    engine_iteration_end <= core_leaf[3] && engine_count_taken;
    if (core_leaf[3] && engine_count_taken) begin
      iteration_end_edges.push_back(edge_now());
    end
    if (!core_leaf[3]) begin
      engine_busy <= 1'b0;
      engine_result_code <= '0;
      engine_result_index <= '0;
      engine_iterations_done <= '0;
      engine_cycles_last <= '0;
      engine_cycles_max <= '0;
    end else if (checks_enabled && engine_start) begin
      engine_starts++;
      engine_start_edge = edge_now();
      engine_iterations_seen <= engine_iterations;
      engine_result_code <= '0;
      engine_result_index <= '0;
      engine_iterations_done <= '0;
      engine_cycles_last <= '0;
      engine_cycles_max <= '0;
      engine_busy <= 1'b1;
      engine_count <= 0;
    end else if (engine_busy) begin
      engine_count <= engine_count + 1;
      if (engine_count == engine_latency) begin
        if (int'(engine_iterations_done) != engine_completed()) begin
          fail($sformatf("engine model finished %0d of %0d iterations", engine_iterations_done, engine_completed()));
        end
        engine_busy <= 1'b0;
        engine_done <= 1'b1;
        engine_result_code <= engine_code_setting;
        engine_result_index <= engine_index_setting;
        engine_cycles_max <= expected_cycles_max;
      end else if (engine_count > 0 && engine_count % engine_iteration_cycles == 0 &&
                   int'(engine_iterations_done) < engine_completed()) begin
        engine_iterations_done <= engine_iterations_done + 3'd1;
        engine_cycles_last <= 32'd1000 + 32'(counts_taken.size());
        counts_taken.push_back(32'd1000 + 32'(counts_taken.size()));
        engine_count_taken <= 1'b1;
      end
    end
  end

  // Edge at which the model raises engine_iteration_end for an iteration of the current run
  function automatic longint iteration_end_edge(int iteration);
    return engine_start_edge + longint'(iteration) * engine_iteration_cycles + 2;
  endfunction

  // First lite_clk edge that samples the count, which CYCLES_LAST loads one clk cycle after the end flag rises
  function automatic longint sampling_edge(longint end_edge);
    return (end_edge + 2) % 2 == 0 ? end_edge + 2 : end_edge + 3;
  endfunction

  // An iteration end whose count is sampled in the event's first cycle, rather than its second
  function automatic logic first_phase(longint end_edge);
    return sampling_edge(end_edge) == end_edge + 2;
  endfunction

  function automatic string phase_name(logic first);
    return first ? "first event cycle sampled" : "second event cycle sampled";
  endfunction

  // Lite_clk edges at which the control reset acts
  longint control_reset_first = -1;
  longint control_reset_last = -1;
  logic   control_leaf_seen = 1'b1;

  always @(posedge lite_clk) begin
    if (!control_leaf[0]) begin
      if (control_leaf_seen) begin
        control_reset_first = edge_now();
      end
      control_reset_last = edge_now();
    end
    control_leaf_seen = control_leaf[0];
  end

  // IRQ_STATUS bit 2 against CYCLES_LAST
  // Each lite_clk edge samples CYCLES_LAST as a read would. The bit must be set by exactly the edges that first
  // sample a new count, and an edge at which the control reset acts sets nothing. The csr registers are judged at
  // the following falling edge of lite_clk, where they are stable.
  logic [31:0] cycles_last_shown = '0;
  longint      count_shown_edges [$];
  logic        count_shown_bits [$];

  always begin : iteration_bit_monitor
    logic [31:0] sampled;
    logic        acting;
    logic        bit_before;
    logic        new_count;
    longint      sample_edge;
    @(posedge lite_clk);
    sampled = cycles_last;
    acting = !control_leaf[0];
    bit_before = u_csr.irq_status[2];
    sample_edge = edge_now();
    new_count = sampled != cycles_last_shown && sampled != '0;
    cycles_last_shown = sampled;
    @(negedge lite_clk);
    if (checks_enabled) begin
      if (new_count) begin
        check(counts_taken.size() > 0 && sampled == counts_taken[$],
              $sformatf("CYCLES_LAST shows %0d, which is not the latest count", sampled));
        count_shown_edges.push_back(sample_edge);
        count_shown_bits.push_back(u_csr.irq_status[2]);
        check(acting || u_csr.irq_status[2],
              $sformatf("IRQ_STATUS bit 2 not set in the lite_clk cycle in which CYCLES_LAST first shows %0d", sampled));
      end else begin
        check(bit_before || !u_csr.irq_status[2], "IRQ_STATUS bit 2 set while CYCLES_LAST shows no new count");
      end
    end
  end

  // Output monitor
  logic [128:0] received [$];
  int           ready_percent = 100;
  logic         output_stall = 1'b0;
  int           stall_at = -1;
  int           clk_count = 0;
  int           packet_beats = 0;
  int           packet_first_cycle = 0;
  int           packet_cycles = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      received.push_back({m_axis_tlast, m_axis_tdata});
      if (packet_beats == 0) begin
        packet_first_cycle = clk_count;
      end
      packet_beats = m_axis_tlast ? 0 : packet_beats + 1;
      if (m_axis_tlast) begin
        packet_cycles = clk_count - packet_first_cycle + 1;
      end
    end
    clk_count++;
    if (output_stall || (stall_at >= 0 && received.size() >= stall_at)) begin
      m_axis_tready <= 1'b0;
    end else if (ready_percent >= 100) begin
      m_axis_tready <= 1'b1;
    end else begin
      m_axis_tready <= $urandom_range(99) < ready_percent;
    end
  end

  // Input monitor
  int beats_during_run = 0;
  int beats_accepted = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      beats_accepted++;
      if (run_active) begin
        beats_during_run++;
      end
    end
  end

  // AXI4-Lite transfers
  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= strobe;
    s_axil_wvalid <= 1'b1;
    fork
      begin
        `AWAIT_LITE(s_axil_awready)
        s_axil_awvalid <= 1'b0;
      end
      begin
        `AWAIT_LITE(s_axil_wready)
        s_axil_wvalid <= 1'b0;
      end
    join
    s_axil_bready <= 1'b1;
    `AWAIT_LITE(s_axil_bvalid)
    response = s_axil_bresp;
    s_axil_bready <= 1'b0;
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    `AWAIT_LITE(s_axil_arready)
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b1;
    `AWAIT_LITE(s_axil_rvalid)
    data = s_axil_rdata;
    response = s_axil_rresp;
    s_axil_rready <= 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    lite_write(address, data, strobe, response);
    check(response == expected, $sformatf("write 0x%08h to 0x%03h answered %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response = OKAY, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    logic [1:0]  response;
    lite_read(address, data, response);
    check(response == expected_response, $sformatf("read of 0x%03h answered %0d, expected %0d", address, response, expected_response));
    check((data & mask) == (expected & mask), $sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, data & mask, expected & mask));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    lite_read(address, data, response);
    check(response == OKAY, $sformatf("read of 0x%03h answered %0d", address, response));
  endtask

  // Packets
  function automatic int packet_length(int packet_type);
    case (packet_type)
      TYPE_POSES: return 32;
      TYPE_PRIOR_MEAN: return 32;
      TYPE_PRIOR_INFO: return 1224;
      TYPE_TRACKS: return 256;
      TYPE_BEARINGS: return 512;
      default: return 4;
    endcase
  endfunction

  function automatic beat_t payload_beat(int packet_type, int salt, int beat);
    beat_t data;
    for (int value = 0; value < 4; value++) begin
      data[32*value +: 32] = {4'(packet_type), 4'(salt), 16'(beat), 8'(value)};
    end
    return data;
  endfunction

  function automatic beat_t header_beat(int packet_type, int length);
    return {96'h0123_4567_89AB_CDEF_0000_0000, 16'(length), 8'h5A, 8'(packet_type)};
  endfunction

  int input_gap_percent = 0;

  task automatic send_beat(input beat_t data, input logic last);
    while (input_gap_percent > 0 && $urandom_range(99) < input_gap_percent) begin
      s_axis_tvalid <= 1'b0;
      clk_edge();
    end
    s_axis_tdata <= data;
    s_axis_tlast <= last;
    s_axis_tvalid <= 1'b1;
    `AWAIT_CLK(s_axis_tready)
    s_axis_tvalid <= 1'b0;
  endtask

  // Send a packet, optionally with a wrong length field or a misplaced tlast
  task automatic send_packet(input int packet_type, input int salt, input int length_field = -1, input int payload_beats = -1, input int last_beat = -1);
    int length;
    int beats;
    length = length_field < 0 ? packet_length(packet_type) : length_field;
    beats = payload_beats < 0 ? packet_length(packet_type) : payload_beats;
    if (last_beat < 0) begin
      last_beat = beats;
    end
    send_beat(header_beat(packet_type, length), last_beat == 0);
    for (int beat = 0; beat < beats; beat++) begin
      send_beat(payload_beat(packet_type, salt, beat), last_beat == beat + 1);
    end
  endtask

  // Expected memory contents of a well-formed packet
  function automatic logic check_packet_memory(int packet_type, int salt, int beats = -1);
    beat_t data;
    logic  good;
    good = 1'b1;
    if (beats < 0) begin
      beats = packet_length(packet_type);
    end
    for (int beat = 0; beat < beats; beat++) begin
      data = payload_beat(packet_type, salt, beat);
      case (packet_type)
        TYPE_POSES: good &= poses[2*beat] == data[63:0] && poses[2*beat+1] == data[127:64];
        TYPE_PRIOR_MEAN: good &= poses[64+2*beat] == data[63:0] && poses[65+2*beat] == data[127:64];
        TYPE_PRIOR_INFO: good &= hessian[1536+beat] == data;
        TYPE_TRACKS: good &= tracks[beat] == data;
        default: good &= bearings[2*beat] == data[63:0] && bearings[2*beat+1] == data[127:64];
      endcase
    end
    return good;
  endfunction

  task automatic check_memory(input int packet_type, input int salt, input string message, input int beats = -1);
    wait_clk(6);
    check(check_packet_memory(packet_type, salt, beats), message);
  endtask

  task automatic send_window(input int salt);
    int order [$];
    order = {TYPE_TRACKS, TYPE_POSES, TYPE_BEARINGS, TYPE_PRIOR_INFO, TYPE_PRIOR_MEAN};
    order.shuffle();
    foreach (order[position]) begin
      send_packet(order[position], salt);
    end
  endtask

  task automatic check_window_memory(input int salt);
    for (int packet_type = 1; packet_type <= 5; packet_type++) begin
      check(check_packet_memory(packet_type, salt), $sformatf("memory contents of packet type %0d", packet_type));
    end
  endtask

  // Expected output packet
  function automatic beat_t factor_word(int word);
    return {32'hFAC7_0000 + 32'(word), 32'h1111_0000 + 32'(word), 32'h2222_0000 + 32'(word), 32'h3333_0000 + 32'(word)};
  endfunction

  function automatic beat_t status_beat(logic [3:0] code, logic [7:0] index, logic [2:0] count, logic [31:0] cycles);
    return {cycles, 29'd0, count, 24'd0, index, 32'h5EA1_0000 + {28'd0, code}};
  endfunction

  task automatic check_output_packet(input int first, input int salt, input logic [3:0] code, input logic [7:0] index, input logic [2:0] count);
    int    beats;
    beat_t expected;
    beats = code == 4'd0 ? OUTPUT_BEATS : 2;
    if (received.size() < first + beats) begin
      fail($sformatf("output packet has %0d beats, expected %0d", received.size() - first, beats));
      return;
    end
    for (int beat = 0; beat < beats; beat++) begin
      if (beat == 0) begin
        expected = {96'd0, code == 4'd0 ? 16'd1320 : 16'd0, 16'h0081};
      end else if (beat == beats - 1) begin
        expected = status_beat(code, index, count, expected_cycles_max);
      end else if (beat <= 32) begin
        expected = payload_beat(TYPE_POSES, salt, beat - 1);
      end else if (beat <= 96) begin
        expected = payload_beat(TYPE_TRACKS, salt, 4 * (beat - 33) + 2);
      end else begin
        expected = factor_word(beat - 97);
      end
      if (received[first + beat][127:0] != expected) begin
        fail($sformatf("output beat %0d is %032h, expected %032h", beat, received[first + beat][127:0], expected));
        return;
      end
      if (received[first + beat][128] != (beat == beats - 1)) begin
        fail($sformatf("output beat %0d has tlast %0d", beat, received[first + beat][128]));
        return;
      end
    end
  endtask

  // Resets
  task automatic apply_resets(input int core_cycles, input int control_cycles);
    lite_edge();
    rst_n <= core_cycles == 0;
    lite_rst_n <= control_cycles == 0;
    for (int cycle = 0; cycle < (core_cycles > 2 * control_cycles ? core_cycles : 2 * control_cycles); cycle++) begin
      clk_edge();
      if (cycle + 1 >= core_cycles) begin
        rst_n <= 1'b1;
      end
      if (cycle + 1 >= 2 * control_cycles) begin
        lite_rst_n <= 1'b1;
      end
    end
  endtask

  task automatic core_reset(input int cycles);
    rst_n <= 1'b0;
    repeat (cycles) clk_edge();
    rst_n <= 1'b1;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) clk_edge();
  endtask

  task automatic wait_idle_after_reset();
    wait_clk(8);
    lite_edge();
  endtask

  task automatic wait_for_done(input int limit = 20000);
    int cycle;
    cycle = 0;
    while (!(done && !busy) && cycle < limit) begin
      clk_edge();
      cycle++;
    end
    check(done && !busy, "run did not finish");
    wait_clk(4);
  endtask

  task automatic fill_factor();
    for (int word = 0; word < 1224; word++) begin
      hessian[word] = factor_word(word);
    end
  endtask

  // Register tests
  task automatic test_registers();
    read_expect(ADDRESS_ID, 32'h4955_4500 + LANES);
    read_expect(ADDRESS_CONTROL, 32'd0);
    read_expect(ADDRESS_ITERATIONS, 32'd1);
    read_expect(ADDRESS_STATUS, 32'd0);
    read_expect(ADDRESS_IRQ_ENABLE, 32'd0);
    read_expect(ADDRESS_IRQ_STATUS, 32'd0);
    read_expect(ADDRESS_CYCLES_LAST, 32'd0);
    read_expect(ADDRESS_CYCLES_MAX, 32'd0);
    read_expect(ADDRESS_CYCLES_RUN, 32'd0);
    read_expect(ADDRESS_ITER_DONE, 32'd0);
    for (int count = 1; count <= 4; count++) begin
      write_expect(ADDRESS_ITERATIONS, count, OKAY);
      read_expect(ADDRESS_ITERATIONS, count);
    end
    write_expect(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, OKAY);
    read_expect(ADDRESS_IRQ_ENABLE, 32'h7);
    write_expect(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFB, OKAY);
    read_expect(ADDRESS_IRQ_ENABLE, 32'h3);
    write_expect(ADDRESS_IRQ_ENABLE, 32'h4, OKAY);
    read_expect(ADDRESS_IRQ_ENABLE, 32'h4);
    write_expect(ADDRESS_IRQ_ENABLE, 32'h2, OKAY);
    read_expect(ADDRESS_IRQ_ENABLE, 32'h2);
    write_expect(ADDRESS_IRQ_STATUS, 32'h7, OKAY);
    read_expect(ADDRESS_IRQ_STATUS, 32'h0);
    write_expect(ADDRESS_CONTROL, 32'h0, OKAY);
    read_expect(ADDRESS_STATUS, 32'd0);
    read_expect(12'h026, 32'd0);
    read_expect(12'h003, 32'h4955_4500 + LANES);
    read_expect(12'h028, 32'd0, DECERR);
    read_expect(12'hFFC, 32'd0, DECERR);
  endtask

  task automatic test_errors();
    write_expect(ADDRESS_ITERATIONS, 32'd3, OKAY);
    write_expect(ADDRESS_ID, 32'd0, SLVERR);
    write_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, SLVERR);
    write_expect(ADDRESS_CYCLES_LAST, 32'd5, SLVERR);
    write_expect(ADDRESS_CYCLES_MAX, 32'd5, SLVERR);
    write_expect(ADDRESS_CYCLES_RUN, 32'd5, SLVERR);
    write_expect(ADDRESS_ITER_DONE, 32'd5, SLVERR);
    read_expect(ADDRESS_ID, 32'h4955_4500 + LANES);
    read_expect(ADDRESS_CYCLES_LAST, 32'd0);
    write_expect(12'h028, 32'd1, DECERR);
    write_expect(12'h800, 32'd1, DECERR, 4'h1);
    write_expect(ADDRESS_ITERATIONS, 32'd0, SLVERR);
    write_expect(ADDRESS_ITERATIONS, 32'd5, SLVERR);
    write_expect(ADDRESS_ITERATIONS, 32'd7, SLVERR);
    write_expect(ADDRESS_ITERATIONS, 32'h101, SLVERR);
    write_expect(ADDRESS_ITERATIONS, 32'd2, SLVERR, 4'h1);
    read_expect(ADDRESS_ITERATIONS, 32'd3);
    write_expect(ADDRESS_IRQ_ENABLE, 32'd3, SLVERR, 4'h7);
    read_expect(ADDRESS_IRQ_ENABLE, 32'd0);
    write_expect(ADDRESS_CONTROL, 32'd1, SLVERR, 4'hE);
    wait_clk(20);
    check(!busy && engine_starts == 0, "a start with a partial strobe was taken");
    write_expect(ADDRESS_CONTROL, 32'd1, OKAY);
    read_expect(ADDRESS_STATUS, 32'h3);
    write_expect(ADDRESS_CONTROL, 32'd1, SLVERR);
    write_expect(ADDRESS_ITERATIONS, 32'd4, OKAY);
    check(engine_starts == 0, "engine started without a window");
    fork
      core_reset(40);
      begin
        wait_clk(6);
        write_expect(ADDRESS_CONTROL, 32'd1, SLVERR);
        read_expect(ADDRESS_STATUS, 32'h4);
      end
    join
    wait_idle_after_reset();
    read_expect(ADDRESS_STATUS, 32'h0);
  endtask

  // Reads and writes that meet on one register
  task automatic same_cycle(input logic [11:0] address, input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] data;
    logic [1:0]  response;
    while (!(s_axil_awready && s_axil_wready && s_axil_arready)) begin
      lite_edge();
    end
    fork
      write_expect(address, new_value, OKAY);
      begin
        lite_read(address, data, response);
        check(response == OKAY && data == old_value, $sformatf("same-cycle read of 0x%03h gave 0x%08h, expected 0x%08h", address, data, old_value));
      end
    join
    read_expect(address, new_value);
  endtask

  task automatic test_same_cycle();
    same_cycle(ADDRESS_ITERATIONS, 32'd1, 32'd3);
    same_cycle(ADDRESS_IRQ_ENABLE, 32'd0, 32'd2);
    same_cycle(ADDRESS_ITERATIONS, 32'd3, 32'd4);

    // Split the address and data handshakes
    s_axil_wdata <= 32'd2;
    s_axil_wstrb <= 4'hF;
    s_axil_wvalid <= 1'b1;
    `AWAIT_LITE(s_axil_wready)
    s_axil_wvalid <= 1'b0;
    repeat (5) lite_edge();
    check(!s_axil_bvalid, "response before the address");
    s_axil_awaddr <= ADDRESS_ITERATIONS;
    s_axil_awvalid <= 1'b1;
    `AWAIT_LITE(s_axil_awready)
    s_axil_awvalid <= 1'b0;
    repeat (6) lite_edge();
    check(s_axil_bvalid && s_axil_bresp == OKAY, "response missing after split handshakes");
    check(!s_axil_awready && !s_axil_wready, "ready while a response waits");
    s_axil_bready <= 1'b1;
    lite_edge();
    s_axil_bready <= 1'b0;
    lite_edge();
    check(!s_axil_bvalid, "response held after its handshake");
    read_expect(ADDRESS_ITERATIONS, 32'd2);

    // Hold the read response back
    s_axil_araddr <= ADDRESS_ID;
    s_axil_arvalid <= 1'b1;
    `AWAIT_LITE(s_axil_arready)
    s_axil_arvalid <= 1'b0;
    repeat (7) lite_edge();
    check(s_axil_rvalid && s_axil_rdata == 32'h4955_4500 + LANES, "read response lost under back-pressure");
    s_axil_rready <= 1'b1;
    lite_edge();
    s_axil_rready <= 1'b0;
    lite_edge();
    check(!s_axil_rvalid, "read response repeated");
  endtask

  // Runs
  task automatic start_run(input logic [1:0] expected = OKAY);
    write_expect(ADDRESS_CONTROL, 32'd1, expected);
  endtask

  // Poll IRQ_STATUS until bit 2 is set, as software with the bit masked would
  task automatic wait_iteration_bit(input int limit = 2000);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      read_value(ADDRESS_IRQ_STATUS, data);
      polls++;
    end while (!data[2] && polls < limit);
    check(data[2], "IRQ_STATUS bit 2 never set");
    check(!data[0], "IRQ_STATUS bit 0 set ahead of an iteration's bit 2");
  endtask

  // Figures of the last run, which STATUS, ITER_DONE and CYCLES_MAX keep until the next run's engine finishes
  logic [3:0]  last_code = '0;
  logic [7:0]  last_index = '0;
  logic [31:0] last_iter_done = '0;
  logic [31:0] last_cycles_max = '0;

  task automatic check_last_run_figures(input string moment);
    check(engine_busy, $sformatf("engine idle before the registers were read %s", moment));
    read_expect(ADDRESS_STATUS, {16'd0, last_index, last_code, 4'd0}, OKAY, 32'h0000_FFF0);
    read_expect(ADDRESS_ITER_DONE, last_iter_done);
    read_expect(ADDRESS_CYCLES_MAX, last_cycles_max);
    check(engine_busy, $sformatf("engine finished while the registers were read %s", moment));
    $display("[%0t] %s: STATUS code %0d and index %0d, ITER_DONE %0d and CYCLES_MAX %0d kept from the last run",
             $time, moment, last_code, last_index, last_iter_done, last_cycles_max);
  endtask

  task automatic keep_run_figures(input logic [3:0] code, input logic [7:0] index, input int completed,
                                  input logic [31:0] cycles_max);
    last_code = code;
    last_index = index;
    last_iter_done = completed;
    last_cycles_max = cycles_max;
  endtask

  task automatic test_run(input int iterations_setting, input logic [3:0] code, input logic [7:0] index, input int completed);
    int    first;
    int    counts_before;
    logic [31:0] value;
    fill_factor();
    engine_code_setting = code;
    engine_index_setting = index;
    engine_completed_setting = completed;
    engine_iteration_cycles = 150;
    engine_latency = 800;
    expected_cycles_max = 32'd2000 + 32'(iterations_setting);
    write_expect(ADDRESS_ITERATIONS, iterations_setting, OKAY);
    write_expect(ADDRESS_IRQ_ENABLE, 32'h3, OKAY);
    send_window(7);
    read_expect(ADDRESS_STATUS, {16'h001F, last_index, last_code, 4'd0});
    first = received.size();
    counts_before = counts_taken.size();
    start_run();
    while (!engine_busy) begin
      clk_edge();
    end
    check_last_run_figures("at the engine start");
    check(engine_iterations_seen == 3'(iterations_setting), "iteration count at the engine");
    check_window_memory(7);
    fork
      send_packet(TYPE_TRACKS, 9);
      begin
        // Read each iteration's count after its bit 2, which is not enabled
        for (int iteration = 0; iteration < completed; iteration++) begin
          wait_iteration_bit();
          check(!irq, "interrupt high for a disabled iteration bit");
          read_expect(ADDRESS_CYCLES_LAST, counts_taken[counts_before + iteration]);
          check_last_run_figures($sformatf("after iteration %0d", iteration + 1));
          write_expect(ADDRESS_IRQ_STATUS, 32'h4, OKAY);
          $display("[%0t] iteration %0d of %0d: CYCLES_LAST %0d", $time, iteration + 1, completed,
                   counts_taken[counts_before + iteration]);
        end
        wait_for_done();
      end
    join
    check(counts_taken.size() == counts_before + completed, "iterations completed in the run");
    check(beats_during_run == 0, $sformatf("%0d input beats accepted during the run", beats_during_run));
    check_output_packet(first, 7, code, index, 3'(completed));
    $display("[%0t] output packet took %0d clk cycles", $time, packet_cycles);
    check(packet_cycles <= (code == 4'd0 ? OUTPUT_BEATS + 40 : 2), "output stream slower than specified");
    value = {7'd0, 1'b0, 3'd0, 5'b01000, index, code, 4'b1000};
    read_expect(ADDRESS_STATUS, value);
    read_expect(ADDRESS_ITER_DONE, completed);
    read_expect(ADDRESS_CYCLES_LAST, counts_taken[$]);
    read_expect(ADDRESS_CYCLES_MAX, expected_cycles_max);
    keep_run_figures(code, index, completed, expected_cycles_max);
    read_value(ADDRESS_CYCLES_RUN, value);
    check(value > 32'(engine_latency) && value < 32'(engine_latency + 4 * OUTPUT_BEATS), $sformatf("run cycles %0d", value));
    read_expect(ADDRESS_IRQ_STATUS, code == 4'd0 ? 32'h1 : 32'h3);
    check(irq, "interrupt low after the run");
    write_expect(ADDRESS_IRQ_STATUS, 32'h7, OKAY);
    wait_clk(6);
    check(!irq, "interrupt high after clearing");
    check_memory(TYPE_TRACKS, 9, "packet held during the run was not written afterwards");
  endtask

  // Failure in the last iteration, then a failure in the first, which leaves CYCLES_LAST as it was
  task automatic test_failure();
    int          first;
    logic [31:0] count;
    test_run(3, 4'd1, 8'd37, 2);
    count = counts_taken[$];
    engine_completed_setting = 0;
    engine_code_setting = 4'd3;
    engine_index_setting = 8'd2;
    send_window(11);
    first = received.size();
    start_run();
    while (!engine_busy) begin
      clk_edge();
    end
    check_last_run_figures("in a run after a failed one");
    wait_for_done();
    check_output_packet(first, 11, 4'd3, 8'd2, 3'd0);
    read_expect(ADDRESS_ITER_DONE, 32'd0);
    read_expect(ADDRESS_CYCLES_LAST, count);
    read_expect(ADDRESS_IRQ_STATUS, 32'h3);
  endtask

  task automatic test_start_first();
    int first;
    fill_factor();
    expected_cycles_max = 32'd77;
    input_gap_percent = 30;
    first = received.size();
    start_run();
    read_expect(ADDRESS_STATUS, 32'h3);
    send_packet(TYPE_POSES, 3);
    send_packet(TYPE_BEARINGS, 3);
    send_packet(TYPE_PRIOR_INFO, 3);
    send_packet(TYPE_TRACKS, 3);
    read_expect(ADDRESS_STATUS, 32'h001D_0003);
    check(engine_starts == 0, "engine started before the window was complete");
    send_packet(TYPE_PRIOR_MEAN, 3);
    wait_for_done();
    check(engine_starts == 1, "engine did not start once");
    check_output_packet(first, 3, 4'd0, 8'd0, 3'd1);
    check_window_memory(3);
  endtask

  // Window and a further packet back to back after an early START
  int beats_at_start = 0;

  always @(posedge clk) begin
    if (checks_enabled && engine_start) begin
      beats_at_start = beats_accepted;
    end
  end

  task automatic back_to_back(input int last_type, input int next_type, input int salt);
    int first;
    int starts;
    int beats_before;
    int order [$];
    first = received.size();
    starts = engine_starts;
    beats_before = beats_accepted;
    start_run();
    order = {TYPE_TRACKS, TYPE_POSES, TYPE_BEARINGS, TYPE_PRIOR_INFO, TYPE_PRIOR_MEAN};
    order = order.find(item) with (item != last_type);
    order.push_back(last_type);
    foreach (order[position]) begin
      send_packet(order[position], salt);
    end
    fork
      send_packet(next_type, salt + 1);
      wait_for_done();
    join
    $display("[%0t] window ending with type %0d, then type %0d: %0d beats taken before the engine start", $time,
             last_type, next_type, beats_at_start - beats_before);
    check(engine_starts == starts + 1, "engine did not start once");
    check(beats_at_start - beats_before == 2061, $sformatf("%0d input beats taken before the engine start, expected 2061",
                                                           beats_at_start - beats_before));
    check(beats_during_run == 0, $sformatf("%0d input beats accepted during the run", beats_during_run));
    check_output_packet(first, salt, 4'd0, 8'd0, 3'd1);
    check_memory(next_type, salt + 1, "packet held behind the run was not written afterwards");

    // Clear the held packet's loaded bit before the next window
    core_reset(8);
    wait_idle_after_reset();
  endtask

  task automatic test_back_to_back();
    fill_factor();
    expected_cycles_max = 32'd55;
    back_to_back(TYPE_BEARINGS, TYPE_TRACKS, 4);
    back_to_back(TYPE_TRACKS, TYPE_POSES, 6);
    back_to_back(TYPE_PRIOR_INFO, TYPE_TRACKS, 8);
  endtask

  task automatic test_output_backpressure();
    int first;
    fill_factor();
    expected_cycles_max = 32'd5;
    send_window(2);
    ready_percent = 30;
    first = received.size();
    start_run();
    wait_for_done(40000);
    check_output_packet(first, 2, 4'd0, 8'd0, 3'd1);
    ready_percent = 100;
    send_window(4);
    first = received.size();
    start_run();
    wait_clk(engine_latency + 40);
    repeat (60) begin
      output_stall = 1'b1;
      wait_clk($urandom_range(1, 9));
      output_stall = 1'b0;
      wait_clk($urandom_range(1, 9));
    end
    wait_for_done(40000);
    check_output_packet(first, 4, 4'd0, 8'd0, 3'd1);
  endtask

  // Malformed input
  task automatic test_malformed();
    int writes;
    input_gap_percent = 20;
    send_packet(TYPE_TRACKS, 1);
    send_packet(TYPE_POSES, 1);
    read_expect(ADDRESS_STATUS, 32'h0009_0000);

    // Unknown type
    wait_clk(6);
    writes = write_count;
    send_packet(9, 1, 4);
    wait_clk(4);
    check(write_count == writes, "unknown packet wrote memory");
    read_expect(ADDRESS_STATUS, 32'h0109_0000);
    core_reset(8);
    wait_idle_after_reset();
    read_expect(ADDRESS_STATUS, 32'h0);

    // Wrong length field
    send_packet(TYPE_TRACKS, 1);
    wait_clk(6);
    writes = write_count;
    send_packet(TYPE_TRACKS, 2, 255, 255);
    wait_clk(4);
    check(write_count == writes, "packet with a wrong length wrote memory");
    check_memory(TYPE_TRACKS, 1, "packet with a wrong length changed the tracks");
    read_expect(ADDRESS_STATUS, 32'h0100_0000);

    // Header with tlast
    send_packet(TYPE_POSES, 1);
    send_packet(TYPE_POSES, 2, -1, 0, 0);
    read_expect(ADDRESS_STATUS, 32'h0100_0000);

    // Early tlast
    send_packet(TYPE_BEARINGS, 4);
    check_memory(TYPE_BEARINGS, 4, "bearings");
    read_expect(ADDRESS_STATUS, 32'h0110_0000);
    send_packet(TYPE_BEARINGS, 5, -1, 100);
    read_expect(ADDRESS_STATUS, 32'h0100_0000);
    check_memory(TYPE_BEARINGS, 5, "beats before an early tlast were not written", 100);

    // Late tlast, beats past the length are dropped
    send_packet(TYPE_PRIOR_INFO, 6, -1, 1230);
    read_expect(ADDRESS_STATUS, 32'h0100_0000);
    check_memory(TYPE_PRIOR_INFO, 6, "prior information before a late tlast");

    // Recover with well-formed packets
    send_packet(TYPE_PRIOR_INFO, 8);
    send_packet(TYPE_BEARINGS, 8);
    read_expect(ADDRESS_STATUS, 32'h0114_0000);
    check_memory(TYPE_BEARINGS, 8, "bearings after errors");
    check_memory(TYPE_PRIOR_INFO, 8, "prior information after errors");
  endtask

  // Core reset in the middle of an input packet
  task automatic test_reset_input();
    int positions [5] = '{0, 1, 2, 77, 255};
    int writes;
    foreach (positions[position]) begin
      send_packet(TYPE_PRIOR_MEAN, 1);
      beats_accepted = 0;
      fork
        send_packet(TYPE_TRACKS, 2);
        begin
          while (beats_accepted < positions[position] + 1) begin
            clk_edge();
          end
          core_reset(8);
          writes = write_count;
        end
      join
      wait_clk(10);
      check(write_count == writes, $sformatf("rest of a packet cut at beat %0d was written", positions[position]));
      read_expect(ADDRESS_STATUS, 32'h0, OKAY);
      send_packet(TYPE_TRACKS, 3);
      read_expect(ADDRESS_STATUS, 32'h0008_0000);
      check_memory(TYPE_TRACKS, 3, "packet after a core reset");
      core_reset(8);
      wait_idle_after_reset();
    end

    // Reset right after a tlast
    send_packet(TYPE_POSES, 1);
    core_reset(8);
    wait_idle_after_reset();
    send_packet(TYPE_POSES, 2);
    read_expect(ADDRESS_STATUS, 32'h0001_0000);
  endtask

  // Core reset in the middle of an output packet
  task automatic test_reset_output();
    int   cuts [5] = '{0, 1, 2, 500, 1321};
    int   first;
    int   taken;
    logic closed;
    fill_factor();
    expected_cycles_max = 32'd9;
    foreach (cuts[position]) begin
      send_window(5);
      first = received.size();
      stall_at = first + cuts[position];
      start_run();
      while (!output_start) begin
        clk_edge();
      end
      while (received.size() < first + cuts[position]) begin
        clk_edge();
      end
      wait_clk(20);
      taken = received.size() - first;
      closed = taken > 0 && received[received.size() - 1][128];
      fork
        core_reset(8);
        begin
          wait_clk(4);
          stall_at = -1;
        end
      join
      wait_clk(30);
      $display("[%0t] core reset after %0d output beats", $time, taken);
      check(taken == cuts[position], "output packet not cut where intended");
      if (taken == 0 || closed) begin
        check(received.size() == first + taken, "beats sent after a reset outside a packet");
      end else begin
        check(received.size() == first + taken + 1, $sformatf("packet cut at %0d has %0d beats", taken, received.size() - first));
        check(received[received.size() - 1] == {1'b1, 96'd0, 32'h5EA1_0004}, "closing beat");
        for (int beat = first; beat < received.size() - 1; beat++) begin
          check(!received[beat][128], "tlast before the closing beat");
        end
      end
      read_expect(ADDRESS_STATUS, 32'h0);
      check(!busy && !done, "core not idle after the reset");
    end
  endtask

  // Both resets clear the packet-open flags
  task automatic test_both_resets();
    int first;
    send_packet(TYPE_TRACKS, 2, -1, 99, 1000);
    apply_resets(8, 4);
    wait_idle_after_reset();
    send_packet(TYPE_TRACKS, 4);
    read_expect(ADDRESS_STATUS, 32'h0008_0000);
    check_memory(TYPE_TRACKS, 4, "input packet after both resets");

    fill_factor();
    send_window(6);
    first = received.size();
    start_run();
    while (received.size() < first + 10) begin
      clk_edge();
    end
    output_stall = 1'b1;
    wait_clk(20);
    first = received.size();
    apply_resets(8, 4);
    output_stall = 1'b0;
    wait_idle_after_reset();
    wait_clk(30);
    check(received.size() == first, "beats sent after both resets");
    read_expect(ADDRESS_STATUS, 32'h0);
  endtask

  // Control reset during a run
  task automatic test_control_reset();
    int first;
    logic [31:0] data;
    logic [1:0]  response;
    fill_factor();
    expected_cycles_max = 32'd11;
    write_expect(ADDRESS_ITERATIONS, 32'd4, OKAY);

    // Enable every interrupt bit, which the control reset must clear
    write_expect(ADDRESS_IRQ_ENABLE, 32'h7, OKAY);
    send_window(1);
    first = received.size();
    start_run();
    wait_clk(20);
    lite_edge();
    lite_rst_n <= 1'b0;
    s_axil_arvalid <= 1'b1;
    s_axil_araddr <= ADDRESS_ITERATIONS;
    repeat (4) lite_edge();
    lite_rst_n <= 1'b1;
    repeat (2) begin
      lite_edge();
      check(!s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid, "AXI4-Lite handshake during the control reset");
    end
    `AWAIT_LITE(s_axil_arready)
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b1;
    `AWAIT_LITE(s_axil_rvalid)
    check(s_axil_rdata == 32'd1 && s_axil_rresp == OKAY, "first read after the control reset");
    s_axil_rready <= 1'b0;
    read_expect(ADDRESS_IRQ_ENABLE, 32'd0);
    wait_for_done();
    check(engine_iterations_seen == 3'd4, "run lost its iteration count");
    check_output_packet(first, 1, 4'd0, 8'd0, 3'd4);

    // Every iteration ends after the control reset, so bit 2 is set beside bit 0
    read_expect(ADDRESS_IRQ_STATUS, 32'h5);
    check(!irq, "interrupt high while disabled");
  endtask

  // Core reset around a start request
  longint commit_time = 0;
  longint reset_time = 0;
  logic   core_leaf_seen = 1'b1;

  always @(posedge lite_clk) begin
    if (u_csr.commit) begin
      commit_time = $time;
    end
  end

  always @(posedge clk) begin
    core_leaf_seen <= core_leaf[0];
    if (!core_leaf[0] && core_leaf_seen) begin
      reset_time = $time;
    end
  end

  task automatic test_start_race();
    logic [1:0] response;
    int starts;
    int distance;
    logic [16:0] distances_seen;
    distances_seen = '0;
    for (int offset = -12; offset <= 12; offset++) begin
      send_window(offset + 20);
      starts = engine_starts;
      lite_edge();
      fork
        begin
          wait_clk(12);
          lite_write(ADDRESS_CONTROL, 32'd1, 4'hF, response);
        end
        begin
          wait_clk(offset + 12);
          core_reset(8);
        end
      join
      wait_clk(12);
      if (response == SLVERR) begin
        check(engine_starts == starts, "a refused start reached the engine");
      end
      starts = engine_starts;
      wait_clk(engine_latency + 100);
      check(engine_starts == starts, $sformatf("run started after a core reset at offset %0d", offset));
      distance = int'((reset_time - commit_time) / (2 * HALF_PERIOD));

      // A start written after the reset waits for a new window, and an earlier one is gone
      if (response == OKAY && distance < 0) begin
        read_expect(ADDRESS_STATUS, 32'h3);
        core_reset(8);
        wait_idle_after_reset();
      end
      check(!busy && !done && !output_start, $sformatf("core busy after a reset at offset %0d", offset));
      read_expect(ADDRESS_STATUS, 32'h0);
      if (distance >= -8 && distance <= 8) begin
        distances_seen[distance + 8] = 1'b1;
      end
      $display("[%0t] core reset acts %0d clk cycles after the start write: answered %0d", $time, distance, response);
    end
    check(&distances_seen[12:4], "reset offsets from -4 to +4 around the start request not all covered");
  endtask

  // In-reset level length for short core reset pulses
  int in_reset_cycles = 0;
  int in_reset_longest = 0;

  always @(posedge clk) begin
    if (core_in_reset) begin
      in_reset_cycles++;
    end else begin
      in_reset_cycles = 0;
    end
    if (in_reset_cycles > in_reset_longest) begin
      in_reset_longest = in_reset_cycles;
    end
  end

  task automatic test_in_reset_level();
    int lengths [4] = '{1, 2, 3, 8};
    foreach (lengths[position]) begin
      in_reset_longest = 0;
      core_reset(lengths[position]);
      wait_clk(12);
      $display("[%0t] core reset of %0d cycles gives an in-reset level of %0d cycles", $time, lengths[position], in_reset_longest);
      check(in_reset_longest == lengths[position] + 1, "in-reset level length");
    end
  endtask

  // Accesses in the first cycle after each reset
  task automatic test_first_cycle();
    s_axil_araddr <= ADDRESS_ID;
    s_axil_arvalid <= 1'b1;
    s_axis_tdata <= header_beat(TYPE_POSES, 32);
    s_axis_tlast <= 1'b0;
    s_axis_tvalid <= 1'b1;
    apply_resets(8, 4);
    fork
      begin
        `AWAIT_LITE(s_axil_arready)
        s_axil_arvalid <= 1'b0;
        s_axil_rready <= 1'b1;
        `AWAIT_LITE(s_axil_rvalid)
        check(s_axil_rdata == 32'h4955_4500 + LANES, "first read after reset");
        s_axil_rready <= 1'b0;
      end
      begin
        `AWAIT_CLK(s_axis_tready)
        for (int beat = 0; beat < 32; beat++) begin
          send_beat(payload_beat(TYPE_POSES, 6, beat), beat == 31);
        end
      end
    join
    read_expect(ADDRESS_STATUS, 32'h0001_0000);
    check_memory(TYPE_POSES, 6, "packet sent from the first cycle after reset");
  endtask

  // Iteration interrupt
  // An odd iteration length puts successive iteration ends at opposite phases of lite_clk.
  task automatic start_iteration_run(input int count, input int salt);
    engine_iteration_cycles = 101;
    engine_latency = 600;
    write_expect(ADDRESS_ITERATIONS, count, OKAY);
    send_window(salt);
    start_run();
    while (!engine_busy) begin
      clk_edge();
    end
  endtask

  task automatic wait_until_edge(input longint target, input string label);
    if (edge_now() > target) begin
      fail($sformatf("%s: clk edge %0d has passed", label, target));
    end
    while (edge_now() < target) begin
      clk_edge();
    end
  endtask

  // Take the record of the one count that CYCLES_LAST has shown since the given number of records
  task automatic shown_count(input int records_before, output longint shown_edge, output logic bit_set);
    shown_edge = -1;
    bit_set = 1'b0;
    if (count_shown_edges.size() != records_before + 1) begin
      fail($sformatf("CYCLES_LAST showed %0d new counts, expected 1", count_shown_edges.size() - records_before));
    end else begin
      shown_edge = count_shown_edges[$];
      bit_set = count_shown_bits[$];
    end
  endtask

  // Bit 2 with each iteration's count, taken by interrupt
  task automatic test_iteration_irq();
    logic [1:0]  phases_seen;
    int          counts_before;
    int          records_before;
    int          waited;
    longint      end_edge;
    longint      shown_edge;
    logic        bit_set;
    logic        first;
    phases_seen = '0;
    fill_factor();
    expected_cycles_max = 32'd101;
    write_expect(ADDRESS_IRQ_ENABLE, 32'h4, OKAY);
    counts_before = counts_taken.size();
    start_iteration_run(4, 3);
    for (int iteration = 1; iteration <= 4; iteration++) begin
      end_edge = iteration_end_edge(iteration);
      first = first_phase(end_edge);
      records_before = count_shown_edges.size();
      waited = 0;
      while (!irq && waited < 2 * engine_iteration_cycles) begin
        clk_edge();
        waited++;
      end
      check(irq, $sformatf("no interrupt for iteration %0d", iteration));
      read_expect(ADDRESS_IRQ_STATUS, 32'h4);
      read_expect(ADDRESS_CYCLES_LAST, 32'd1000 + 32'(counts_before + iteration - 1));
      write_expect(ADDRESS_IRQ_STATUS, 32'h4, OKAY);
      wait_clk(6);
      check(!irq, $sformatf("interrupt high after clearing bit 2 of iteration %0d", iteration));
      shown_count(records_before, shown_edge, bit_set);
      check(shown_edge == sampling_edge(end_edge), $sformatf("count of iteration %0d sampled at clk edge %0d, expected %0d",
                                                             iteration, shown_edge, sampling_edge(end_edge)));
      if (bit_set && shown_edge == sampling_edge(end_edge)) begin
        phases_seen[first] = 1'b1;
      end
      $display("[%0t] iteration %0d, %s: CYCLES_LAST and bit 2 at clk edge %0d, %0d after the iteration end",
               $time, iteration, phase_name(first), shown_edge, shown_edge - end_edge);
    end
    wait_for_done();
    read_expect(ADDRESS_IRQ_STATUS, 32'h1);
    read_expect(ADDRESS_ITER_DONE, 32'd4);
    read_expect(ADDRESS_CYCLES_LAST, counts_taken[$]);
    check(!irq, "interrupt high for the disabled done bit");
    check(&phases_seen, "bit 2 not seen with the count at both phases of lite_clk");
  endtask

  // Clear of bit 2 one lite_clk cycle before, in and after the cycle that sets it, at both phases
  task automatic test_irq_set_clear();
    int          first_cases [$];
    int          second_cases [$];
    logic [5:0]  covered;
    int          distance;
    int          records_before;
    longint      end_edge;
    longint      clear_edge;
    longint      shown_edge;
    logic        bit_set;
    logic        first;
    logic [1:0]  response;
    logic [31:0] data;
    first_cases = {-1, 0, 1};
    second_cases = {-1, 0, 1};
    covered = '0;
    fill_factor();
    expected_cycles_max = 32'd101;
    for (int run = 0; run < 4 && first_cases.size() + second_cases.size() > 0; run++) begin
      start_iteration_run(4, run + 2);
      for (int iteration = 1; iteration <= 4; iteration++) begin
        end_edge = iteration_end_edge(iteration);
        first = first_phase(end_edge);
        if (first && first_cases.size() > 0) begin
          distance = first_cases.pop_front();
        end else if (!first && second_cases.size() > 0) begin
          distance = second_cases.pop_front();
        end else begin
          continue;
        end
        records_before = count_shown_edges.size();

        // Raise the write two lite_clk edges ahead of the edge that takes it
        wait_until_edge(sampling_edge(end_edge) + 2 * distance - 4, "clear of bit 2");
        lite_write(ADDRESS_IRQ_STATUS, 32'h4, 4'hF, response);
        clear_edge = edge_of(commit_time);
        check(response == OKAY, "clear of bit 2 refused");
        wait_until_edge(sampling_edge(end_edge) + 4, "bit 2 check");
        read_value(ADDRESS_IRQ_STATUS, data);
        shown_count(records_before, shown_edge, bit_set);
        check(data[2] == (clear_edge <= shown_edge), $sformatf("bit 2 reads %0d after a clear at clk edge %0d and a set at %0d",
                                                              data[2], clear_edge, shown_edge));
        if (clear_edge - shown_edge == 2 * distance) begin
          covered[2 * (distance + 1) + int'(first)] = 1'b1;
        end
        $display("[%0t] iteration %0d, %s: clear %0d lite_clk cycles from the set, bit 2 reads %0d", $time, iteration,
                 phase_name(first), (clear_edge - shown_edge) / 2, data[2]);
        write_expect(ADDRESS_IRQ_STATUS, 32'h4, OKAY);
      end
      wait_for_done();
      write_expect(ADDRESS_IRQ_STATUS, 32'h7, OKAY);
    end
    check(&covered, "clears one cycle before, in and after the set not all seen at both phases");
  endtask

  // Core reset acting from one clk cycle before to six after an iteration end
  // The count shows only if a lite_clk edge samples it before the reset clears CYCLES_LAST, and bit 2 goes with it.
  task automatic test_irq_core_reset();
    logic [15:0] covered;
    int          iteration;
    int          records_before;
    longint      end_edge;
    longint      reset_edge;
    logic        expected;
    logic [31:0] data;
    covered = '0;
    fill_factor();
    expected_cycles_max = 32'd101;
    for (int offset = -1; offset <= 6; offset++) begin
      for (int phase = 0; phase < 2; phase++) begin
        start_iteration_run(2, offset + 4);
        iteration = int'(first_phase(iteration_end_edge(1))) == phase ? 1 : 2;
        end_edge = iteration_end_edge(iteration);

        // Clear the bit of a first iteration that ends before the reset
        if (iteration == 2) begin
          wait_until_edge(sampling_edge(iteration_end_edge(1)) + 4, "first iteration");
          write_expect(ADDRESS_IRQ_STATUS, 32'h4, OKAY);
        end
        records_before = count_shown_edges.size();

        // Assert the pin four clk edges ahead of the edge at which the reset acts
        wait_until_edge(end_edge + longint'(offset) - 4, "core reset");
        core_reset(8);
        wait_idle_after_reset();
        reset_edge = edge_of(reset_time);
        expected = sampling_edge(end_edge) <= reset_edge;
        read_value(ADDRESS_IRQ_STATUS, data);
        check(data[2] == expected, $sformatf("bit 2 reads %0d after a core reset %0d clk cycles after the iteration end",
                                            data[2], reset_edge - end_edge));
        check(count_shown_edges.size() == records_before + int'(expected),
              $sformatf("CYCLES_LAST showed %0d counts before the core reset", count_shown_edges.size() - records_before));
        read_expect(ADDRESS_CYCLES_LAST, 32'd0);
        if (reset_edge - end_edge == longint'(offset)) begin
          covered[2 * (offset + 1) + phase] = 1'b1;
        end
        $display("[%0t] %s: core reset %0d clk cycles after the iteration end, bit 2 reads %0d", $time,
                 phase_name(phase == 1), reset_edge - end_edge, data[2]);
        write_expect(ADDRESS_IRQ_STATUS, 32'h7, OKAY);
      end
    end
    check(&covered, "core reset offsets -1 to +6 not all covered at both phases");
  endtask

  // Control reset whose first or last acting edge falls from one clk cycle before to six after an iteration end
  // Bit 2 is lost only if the sampling lite_clk edge falls while the reset acts. A reset that acts after that
  // edge clears the bit again, as it clears all of IRQ_STATUS.
  task automatic test_irq_control_reset();
    int          cases [$];
    logic [15:0] covered;
    int          index;
    int          offset;
    logic        last;
    int          records_before;
    longint      end_edge;
    longint      reset_first;
    longint      shown_edge;
    logic        bit_set;
    logic        lost;
    logic [31:0] data;
    for (int sweep = 0; sweep < 2; sweep++) begin
      for (offset = -1; offset <= 6; offset++) begin
        cases.push_back(8 * sweep + offset + 1);
      end
    end
    covered = '0;
    fill_factor();
    expected_cycles_max = 32'd101;
    for (int run = 0; run < 8 && cases.size() > 0; run++) begin
      start_iteration_run(4, run + 2);
      for (int iteration = 1; iteration <= 4; iteration++) begin
        end_edge = iteration_end_edge(iteration);

        // Take the next case whose edges fall on lite_clk edges at this phase
        index = -1;
        foreach (cases[position]) begin
          if (index < 0 && (end_edge + longint'(cases[position] % 8) - 1) % 2 == 0) begin
            index = position;
          end
        end
        if (index < 0) begin
          continue;
        end
        last = cases[index] >= 8;
        offset = cases[index] % 8 - 1;
        cases.delete(index);
        reset_first = end_edge + longint'(offset) - (last ? 6 : 0);
        records_before = count_shown_edges.size();

        // Hold the pin low for four lite_clk edges, three edges ahead of the reset
        wait_until_edge(reset_first - 6, "control reset");
        lite_rst_n <= 1'b0;
        repeat (4) lite_edge();
        lite_rst_n <= 1'b1;
        wait_until_edge(reset_first + 12, "control reset release");
        lite_edge();
        check(control_reset_first == reset_first && control_reset_last == reset_first + 6,
              $sformatf("control reset acted at clk edges %0d to %0d, expected %0d to %0d", control_reset_first,
                        control_reset_last, reset_first, reset_first + 6));
        shown_count(records_before, shown_edge, bit_set);
        lost = shown_edge >= control_reset_first && shown_edge <= control_reset_last;
        check(bit_set == !lost, $sformatf("bit 2 set %0d by a count sampled at clk edge %0d, control reset acts from %0d to %0d",
                                          bit_set, shown_edge, control_reset_first, control_reset_last));
        read_value(ADDRESS_IRQ_STATUS, data);
        check(data[2] == (shown_edge > control_reset_last), $sformatf("bit 2 reads %0d after the control reset", data[2]));
        read_expect(ADDRESS_CYCLES_LAST, counts_taken[$]);
        if (shown_edge == sampling_edge(end_edge) && control_reset_first == reset_first) begin
          covered[8 * int'(last) + offset + 1] = 1'b1;
        end
        $display("[%0t] %s: control reset acts %0d to %0d clk cycles after the iteration end, bit 2 %0s, reads %0d",
                 $time, phase_name(first_phase(end_edge)), control_reset_first - end_edge, control_reset_last - end_edge,
                 lost ? "lost" : "set", data[2]);
        write_expect(ADDRESS_IRQ_STATUS, 32'h4, OKAY);
      end
      wait_for_done();
      write_expect(ADDRESS_IRQ_STATUS, 32'h7, OKAY);
    end
    check(&covered, "control reset offsets -1 to +6 not all covered for its first and last edges");
  endtask

  // Watchdog
  initial begin
    #(64'd400_000_000);
    fail("timeout");
    $display("TEST %s FAIL", test_name);
    $finish;
  end

  initial begin
    if (!$value$plusargs("TEST=%s", test_name)) begin
      test_name = "registers";
    end
    $display("[%0t] running %s", $time, test_name);
    apply_resets(8, 4);
    wait_idle_after_reset();
    checks_enabled = 1'b1;
    case (test_name)
      "registers": test_registers();
      "errors": test_errors();
      "same_cycle": test_same_cycle();
      "run": test_run(2, 4'd0, 8'd0, 2);
      "failure": test_failure();
      "start_first": test_start_first();
      "back_to_back": test_back_to_back();
      "output_backpressure": test_output_backpressure();
      "malformed": test_malformed();
      "reset_input": test_reset_input();
      "reset_output": test_reset_output();
      "both_resets": test_both_resets();
      "control_reset": test_control_reset();
      "start_race": test_start_race();
      "first_cycle": test_first_cycle();
      "in_reset_level": test_in_reset_level();
      "iteration_irq": test_iteration_irq();
      "irq_set_clear": test_irq_set_clear();
      "irq_core_reset": test_irq_core_reset();
      "irq_control_reset": test_irq_control_reset();
      default: fail("unknown test");
    endcase
    wait_clk(10);
    if (errors == 0) begin
      $display("TEST %s PASS", test_name);
    end else begin
      $display("TEST %s FAIL (%0d errors)", test_name, errors);
    end
    $finish;
  end

endmodule
