// Input stream packet monitor and window model

module iue_input_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,
  input  logic         armed,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  input  logic         tready,
  input  logic         tlast,
  input  logic         status_accepted,
  input  logic         start_accepted,
  output int           error_count,
  output int           accepted,
  output logic         packet_open,
  output logic         dropping,
  output logic [4:0]   loaded,
  output logic         stream_error,
  output logic         start_pending,
  output logic         run_active,
  output int           runs_started
);

  localparam int RESET_DELAY = 3;
  localparam int START_SLACK = 16;

  logic [RESET_DELAY:0] reset_history = '1;
  logic both_low = 0;
  logic in_payload = 0;
  logic well_formed = 0;
  logic known_type = 0;
  logic [2:0] type_index = 0;
  int payload_length = 0;
  int beat_count = 0;
  int run_age = 0;

  initial begin
    error_count = 0;
    accepted = 0;
    packet_open = 0;
    dropping = 0;
    loaded = 0;
    stream_error = 0;
    start_pending = 0;
    run_active = 0;
    runs_started = 0;
  end

  function automatic void report(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR: input monitor: %s (t=%0t)", message, $time);
  endfunction

  function automatic int length_of(input logic [7:0] packet_type);
    case (packet_type)
      8'h01, 8'h02: return 32;
      8'h03: return 1224;
      8'h04: return 256;
      8'h05: return 512;
      default: return -1;
    endcase
  endfunction

  function automatic void malformed();
    stream_error = 1;
    if (known_type)
      loaded[type_index] = 0;
  endfunction

  always @(posedge clk) begin
    logic reset_acting;
    logic reset_holding;
    logic reset_recent;

    reset_acting = !reset_history[RESET_DELAY-1];
    reset_holding = !reset_history[RESET_DELAY];
    reset_recent = !rst_n || !(&reset_history);

    if (armed) begin
      if (reset_holding && tready)
        report("s_axis_tready high while the core reset is acting");
      if (run_active && run_age > START_SLACK && tvalid && tready)
        report("input beat accepted while a run is in progress");

      if (tvalid && tready) begin
        accepted++;
        if (dropping) begin
          if (tlast) begin
            dropping = 0;
            packet_open = 0;
          end
        end else if (!in_payload) begin
          // Parse the header
          payload_length = length_of(tdata[7:0]);
          known_type = payload_length > 0;
          type_index = tdata[2:0] - 3'd1;
          well_formed = known_type && tdata[31:16] == payload_length[15:0];
          beat_count = 0;
          if (known_type)
            loaded[type_index] = 0;
          if (tlast)
            malformed();
          in_payload = !tlast;
          packet_open = !tlast;
        end else begin
          beat_count++;
          if (tlast) begin
            if (well_formed && beat_count == payload_length)
              loaded[type_index] = 1;
            else
              malformed();
            in_payload = 0;
            packet_open = 0;
          end else if (well_formed && beat_count == payload_length) begin
            // Drop a packet with a late tlast up to its tlast
            malformed();
            in_payload = 0;
            dropping = 1;
          end
        end
      end

      // Start a run once the window is complete and no packet is open
      if (start_accepted && !reset_recent) begin
        if (start_pending || run_active)
          report("START accepted while a run is pending or in progress");
        start_pending = 1;
      end
      if (start_pending && &loaded && !packet_open) begin
        start_pending = 0;
        run_active = 1;
        run_age = 0;
        loaded = 0;
        stream_error = 0;
        runs_started++;
      end
      if (run_active)
        run_age++;
      if (status_accepted)
        run_active = 0;

      // Apply a core reset
      if (reset_acting) begin
        loaded = 0;
        stream_error = 0;
        start_pending = 0;
        run_active = 0;
        in_payload = 0;
        if (both_low) begin
          packet_open = 0;
          dropping = 0;
        end else if (packet_open) begin
          dropping = 1;
        end
      end
    end

    if (!rst_n && !lite_rst_n)
      both_low = 1;
    else if (reset_history[RESET_DELAY-1] && rst_n)
      both_low = 0;
    reset_history = {reset_history[RESET_DELAY-1:0], rst_n};
  end

endmodule
