// Control and status registers

module iue_csr #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [11:2] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:2] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        start_request,
  output logic [2:0]  iterations,
  input  logic        start_acknowledge,
  output logic        irq_level,
  input  logic        iteration_event,

  input  logic        core_in_reset,
  input  logic        busy,
  input  logic        waiting,
  input  logic        done,
  input  logic [3:0]  result_code,
  input  logic [7:0]  result_index,
  input  logic [4:0]  loaded,
  input  logic        stream_error,
  input  logic [31:0] cycles_last,
  input  logic [31:0] cycles_max,
  input  logic [31:0] cycles_run,
  input  logic [2:0]  iter_done
);

  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CONTROL     = 10'h001;
  localparam logic [9:0] WORD_ITERATIONS  = 10'h002;
  localparam logic [9:0] WORD_STATUS      = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE  = 10'h004;
  localparam logic [9:0] WORD_IRQ_STATUS  = 10'h005;
  localparam logic [9:0] WORD_CYCLES_LAST = 10'h006;
  localparam logic [9:0] WORD_CYCLES_MAX  = 10'h007;
  localparam logic [9:0] WORD_CYCLES_RUN  = 10'h008;
  localparam logic [9:0] WORD_ITER_DONE   = 10'h009;

  localparam logic [1:0] RESPONSE_OKAY   = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;
  localparam logic [1:0] RESPONSE_DECERR = 2'd3;

  localparam logic [31:0] ID_VALUE = 32'h4955_4500 + 32'(LANES);

  logic        address_fire;
  logic        data_fire;
  logic        read_fire;
  logic        address_held;
  logic        data_held;
  logic        read_held;
  logic        start_pending;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_word;
  logic        commit;
  logic [1:0]  commit_response;
  logic        commit_start;
  logic        commit_store;
  logic [2:0]  iterations_register;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_status;
  logic [2:0]  irq_set;
  logic [2:0]  irq_clear;
  logic        done_seen;
  logic [31:0] status_value;
  logic [31:0] read_value;
  logic [1:0]  read_response;

  // Detect handshakes at the pins
  assign address_fire = s_axil_awready & s_axil_awvalid;
  assign data_fire = s_axil_wready & s_axil_wvalid;
  assign read_fire = s_axil_arready & s_axil_arvalid;
  assign commit = address_held & data_held;

  // Capture request fields next to the pins
  always_ff @(posedge clk) begin
    if (address_fire) begin
      write_word <= s_axil_awaddr[11:2];
    end
    if (data_fire) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
    if (read_fire) begin
      read_word <= s_axil_araddr[11:2];
    end
  end

  // Decode a write
  always_comb begin
    commit_response = RESPONSE_OKAY;
    commit_start = 1'b0;
    case (write_word)
      WORD_ID, WORD_STATUS, WORD_CYCLES_LAST, WORD_CYCLES_MAX, WORD_CYCLES_RUN, WORD_ITER_DONE: begin
        commit_response = RESPONSE_SLVERR;
      end
      WORD_CONTROL: begin
        if (write_strobe != 4'hF) begin
          commit_response = RESPONSE_SLVERR;
        end else if (write_data[0]) begin
          if (busy || core_in_reset || start_acknowledge) begin
            commit_response = RESPONSE_SLVERR;
          end else begin
            commit_start = 1'b1;
          end
        end
      end
      WORD_ITERATIONS: begin
        if (write_strobe != 4'hF || write_data == 32'd0 || write_data > 32'd4) begin
          commit_response = RESPONSE_SLVERR;
        end
      end
      WORD_IRQ_ENABLE, WORD_IRQ_STATUS: begin
        if (write_strobe != 4'hF) begin
          commit_response = RESPONSE_SLVERR;
        end
      end
      default: begin
        commit_response = RESPONSE_DECERR;
      end
    endcase
  end

  assign commit_store = commit && commit_response == RESPONSE_OKAY;

  // Run the write channel
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESPONSE_OKAY;
      address_held <= 1'b0;
      data_held <= 1'b0;
      start_pending <= 1'b0;
      start_request <= 1'b0;
    end else begin
      s_axil_awready <= !address_fire && !address_held && !commit && !start_pending && !s_axil_bvalid;
      s_axil_wready <= !data_fire && !data_held && !commit && !start_pending && !s_axil_bvalid;

      if (address_fire) begin
        address_held <= 1'b1;
      end else if (commit) begin
        address_held <= 1'b0;
      end

      if (data_fire) begin
        data_held <= 1'b1;
      end else if (commit) begin
        data_held <= 1'b0;
      end

      if (s_axil_bvalid && s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end

      // Answer at once, or raise the start request
      if (commit && commit_start) begin
        start_pending <= 1'b1;
        start_request <= 1'b1;
      end else if (commit) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= commit_response;
      end

      // A core reset drops a request the core has not taken, so the start is refused.
      if (start_pending && core_in_reset) begin
        start_pending <= 1'b0;
        start_request <= 1'b0;
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= RESPONSE_SLVERR;
      end else if (start_pending && start_acknowledge) begin
        start_pending <= 1'b0;
        start_request <= 1'b0;
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= RESPONSE_OKAY;
      end
    end
  end

  // Latch the iteration count for the core
  always_ff @(posedge clk) begin
    if (commit && commit_start) begin
      iterations <= iterations_register;
    end
  end

  // Set interrupt bits on the rising done level and on the iteration event
  assign irq_set[0] = done && !done_seen;
  assign irq_set[1] = done && !done_seen && result_code != 4'd0;
  assign irq_set[2] = iteration_event;
  assign irq_clear = commit_store && write_word == WORD_IRQ_STATUS ? write_data[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    done_seen <= done;
  end

  // Update the writable registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      iterations_register <= 3'd1;
      irq_enable <= 3'b000;
      irq_status <= 3'b000;
      irq_level <= 1'b0;
    end else begin
      if (commit_store && write_word == WORD_ITERATIONS) begin
        iterations_register <= write_data[2:0];
      end
      if (commit_store && write_word == WORD_IRQ_ENABLE) begin
        irq_enable <= write_data[2:0];
      end
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // Select the read value
  assign status_value = {7'd0, stream_error, 3'd0, loaded, result_index, result_code, done, core_in_reset, waiting, busy};

  always_comb begin
    read_value = 32'd0;
    read_response = RESPONSE_OKAY;
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CONTROL: read_value = 32'd0;
      WORD_ITERATIONS: read_value = {29'd0, iterations_register};
      WORD_STATUS: read_value = status_value;
      WORD_IRQ_ENABLE: read_value = {29'd0, irq_enable};
      WORD_IRQ_STATUS: read_value = {29'd0, irq_status};
      WORD_CYCLES_LAST: read_value = cycles_last;
      WORD_CYCLES_MAX: read_value = cycles_max;
      WORD_CYCLES_RUN: read_value = cycles_run;
      WORD_ITER_DONE: read_value = {29'd0, iter_done};
      default: read_response = RESPONSE_DECERR;
    endcase
  end

  // Run the read channel
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESPONSE_OKAY;
      read_held <= 1'b0;
    end else begin
      s_axil_arready <= !read_fire && !read_held && !s_axil_rvalid;
      if (read_fire) begin
        read_held <= 1'b1;
      end else if (read_held) begin
        read_held <= 1'b0;
      end
      if (read_held) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp <= read_response;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_held) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
