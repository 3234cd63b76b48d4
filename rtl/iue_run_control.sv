// Run control

module iue_run_control (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        start_request,
  input  logic [2:0]  start_iterations,
  output logic        start_acknowledge,
  output logic        core_in_reset,
  output logic        busy,
  output logic        waiting,
  output logic        done,

  input  logic        window_complete,
  input  logic        input_stopped,
  output logic        input_hold,
  output logic        run_active,

  output logic        engine_start,
  output logic [2:0]  engine_iterations,
  input  logic        engine_done,
  input  logic [3:0]  engine_result_code,
  input  logic [7:0]  engine_result_index,
  input  logic [2:0]  engine_iterations_done,
  input  logic [31:0] engine_cycles_last,
  input  logic [31:0] engine_cycles_max,
  input  logic        engine_iteration_end,
  output logic        iteration_event,

  output logic        output_start,
  input  logic        output_done,

  output logic [3:0]  result_code,
  output logic [7:0]  result_index,
  output logic [2:0]  iter_done,
  output logic [31:0] cycles_last,
  output logic [31:0] cycles_max,
  output logic [31:0] cycles_run
);

  logic reset_seen;
  logic take;
  logic launch;
  logic engine_running;
  logic iteration_flag;
  logic iteration_hold;

  // Stretch the in-reset level by one cycle so that the control side always sees it.
  always_ff @(posedge clk) begin
    reset_seen <= !reset_n;
    core_in_reset <= !reset_n || reset_seen;
  end

  assign take = start_request && !start_acknowledge && !busy && !core_in_reset;
  assign launch = waiting && window_complete && input_stopped;

  // Hold the input stream from a complete window to the end of the output packet. A start taken in the
  // cycle that completes the window holds it too, so that no header slips in before the launch.
  assign input_hold = run_active || ((waiting || take) && window_complete);

  // Step through take, window, engine and output
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_acknowledge <= 1'b0;
      busy <= 1'b0;
      waiting <= 1'b0;
      done <= 1'b0;
      run_active <= 1'b0;
      engine_running <= 1'b0;
      engine_start <= 1'b0;
      output_start <= 1'b0;
    end else begin
      start_acknowledge <= start_request && (start_acknowledge || take);
      engine_start <= launch;
      output_start <= engine_running && engine_done;

      if (take) begin
        busy <= 1'b1;
        waiting <= 1'b1;
        done <= 1'b0;
      end

      if (launch) begin
        waiting <= 1'b0;
        run_active <= 1'b1;
        engine_running <= 1'b1;
      end

      if (engine_running && engine_done) begin
        engine_running <= 1'b0;
      end

      if (run_active && output_done) begin
        busy <= 1'b0;
        done <= 1'b1;
        run_active <= 1'b0;
      end
    end
  end

  // Latch the iteration count at the take
  always_ff @(posedge clk) begin
    if (take) begin
      engine_iterations <= start_iterations;
    end
  end

  // Collect the figures of the run
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_code <= 4'd0;
      result_index <= 8'd0;
      iter_done <= 3'd0;
      cycles_last <= 32'd0;
      cycles_max <= 32'd0;
      cycles_run <= 32'd0;
    end else begin
      if (engine_running && engine_done) begin
        result_code <= engine_result_code;
        result_index <= engine_result_index;
        iter_done <= engine_iterations_done;
        cycles_max <= engine_cycles_max;
      end

      // Load the count one cycle after the engine took it. The run end does not load it, so a run that completes
      // no iteration leaves the count of an earlier one.
      if (engine_iteration_end) begin
        cycles_last <= engine_cycles_last;
      end

      if (launch) begin
        cycles_run <= 32'd1;
      end else if (run_active && !(&cycles_run)) begin
        cycles_run <= cycles_run + 32'd1;
      end
    end
  end

  // Raise the iteration event for the two cycles after the count is loaded
  // lite_clk rises with every second clk edge, so exactly one of its edges samples the event, and it is the first
  // edge that samples the new count. A load on a lite_clk edge is seen by the next one, and a load between two is
  // seen by the following one. A core reset clears the count and the event together, so the bit is never set for a
  // count that CYCLES_LAST does not show.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      iteration_flag <= 1'b0;
      iteration_hold <= 1'b0;
    end else begin
      iteration_flag <= engine_iteration_end;
      iteration_hold <= iteration_flag;
    end
  end

  assign iteration_event = iteration_flag || iteration_hold;

endmodule
