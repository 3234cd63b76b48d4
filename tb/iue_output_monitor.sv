// Output stream packet monitor

module iue_output_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,
  input  logic         armed,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  input  logic         tready,
  input  logic         tlast,
  output int           error_count,
  output int           packets,
  output int           closing_beats,
  output logic         packet_open
);

  localparam int RESET_DELAY = 3;
  localparam int CLOSING_SLACK = 8;
  localparam logic [15:0] STATUS_TAG = 16'h5EA1;
  localparam logic [7:0] OUTPUT_TYPE = 8'h81;

  logic [RESET_DELAY:0] reset_history = '1;
  logic both_low = 0;
  logic reset_seen = 0;
  logic previous_stalled = 0;
  logic [128:0] previous_beat = '0;
  int beat_index = 0;
  int payload_length = 0;
  int closing_wait = 0;

  initial begin
    error_count = 0;
    packets = 0;
    closing_beats = 0;
    packet_open = 0;
  end

  function automatic void report(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR: output monitor: %s (t=%0t)", message, $time);
  endfunction

  always @(posedge clk) begin
    logic [31:0] value0;
    logic [15:0] code;
    logic reset_acting;
    logic reset_holding;

    value0 = tdata[31:0];
    code = value0[15:0];
    reset_acting = !reset_history[RESET_DELAY-1];
    reset_holding = !reset_history[RESET_DELAY];

    if (armed) begin
      // Check valid low while the core reset holds the port
      if (reset_holding && tvalid)
        report("m_axis_tvalid high while the core reset is acting");

      // Check a stalled beat is held until taken
      if (previous_stalled && !reset_acting && !reset_holding) begin
        if (!tvalid)
          report("m_axis_tvalid dropped before the beat was accepted");
        else if ({tlast, tdata} != previous_beat)
          report("m_axis beat changed while stalled");
      end

      if (tvalid && tready) begin
        if (!packet_open) begin
          // Check the header
          if (tdata[7:0] != OUTPUT_TYPE)
            report($sformatf("header type 0x%02x, expected 0x81", tdata[7:0]));
          if (tdata[31:16] != 16'd1320 && tdata[31:16] != 16'd0)
            report($sformatf("header length %0d, expected 1320 or 0", tdata[31:16]));
          if (tlast)
            report("tlast on the header beat");
          payload_length = tdata[31:16];
          beat_index = 0;
          reset_seen = 0;
          packet_open = !tlast;
        end else begin
          beat_index++;
          if (reset_seen) begin
            // Check the beat that closes a packet cut by a core reset
            if (!tlast || value0 != {STATUS_TAG, 16'd4} || tdata[127:32] != '0)
              report($sformatf("beat %0d after a core reset is not the closing status beat (tlast %0b, 0x%032x)",
                               beat_index, tlast, tdata));
            else
              closing_beats++;
            packet_open = !tlast;
            packets += tlast;
          end else if (beat_index <= payload_length) begin
            if (tlast)
              report($sformatf("tlast on payload beat %0d of %0d", beat_index, payload_length));
            packet_open = !tlast;
          end else begin
            // Check the status beat
            if (!tlast)
              report("status beat without tlast");
            if (value0[31:16] != STATUS_TAG)
              report($sformatf("status beat value 0 is 0x%08x", value0));
            else if (payload_length == 1320 && code != 0)
              report($sformatf("complete packet with result code %0d", code));
            else if (payload_length == 0 && (code < 1 || code > 3))
              report($sformatf("status-only packet with result code %0d", code));
            if (tdata[95:64] > 4)
              report($sformatf("status beat gives %0d iterations", tdata[95:64]));
            packet_open = 0;
            packets++;
          end
        end
      end

      // Check the closing beat is offered as soon as the reset ends
      if (reset_seen && packet_open && !reset_acting && !reset_holding && !tvalid) begin
        closing_wait++;
        if (closing_wait == RESET_DELAY + CLOSING_SLACK)
          report("no closing status beat offered after the core reset ended");
      end else begin
        closing_wait = 0;
      end

      // Apply a core reset to the open packet
      if (reset_acting) begin
        if (both_low)
          packet_open = 0;
        else if (packet_open)
          reset_seen = 1;
      end
    end

    previous_stalled = tvalid && !tready;
    previous_beat = {tlast, tdata};
    if (!rst_n && !lite_rst_n)
      both_low = 1;
    else if (reset_history[RESET_DELAY-1] && rst_n)
      both_low = 0;
    reset_history = {reset_history[RESET_DELAY-1:0], rst_n};
  end

endmodule
