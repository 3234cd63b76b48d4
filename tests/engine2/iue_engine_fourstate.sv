// Engine four-state run with a core reset in a stream

`ifndef IUE_LANES
`define IUE_LANES 4
`endif

module iue_engine_fourstate #(
  parameter int LANES = `IUE_LANES
);

  localparam int WORDS = 4736;
  localparam int READ_LATENCY = 5;
  localparam int SHOWN = 10;

  logic          clk = 1'b0;
  logic          rst_n;

  logic          engine_start;
  logic [2:0]    engine_iterations;
  logic          engine_done;
  logic [3:0]    engine_result_code;
  logic [7:0]    engine_result_index;
  logic [2:0]    engine_iterations_done;
  logic [31:0]   engine_cycles_last;
  logic [31:0]   engine_cycles_max;

  logic          stream_write_valid;
  logic [2:0]    stream_write_select;
  logic [11:0]   stream_write_address;
  logic [127:0]  stream_write_data;
  logic          stream_read_valid;
  logic [2:0]    stream_read_select;
  logic [11:0]   stream_read_address;
  logic [127:0]  stream_read_data;

  logic          micro_start;
  logic [12:0]   micro_start_value;
  logic [12:0]   micro_start_base;
  logic [12:0]   micro_start_source;
  logic [31:0]   micro_start_imm;
  logic          micro_stop;
  logic          micro_valid;
  logic          micro_last;
  logic          micro_fma_en;
  logic [4:0]    micro_fma_dst;
  logic [5:0]    micro_fma_a;
  logic [5:0]    micro_fma_b;
  logic [5:0]    micro_fma_c;
  logic          micro_fma_neg_product;
  logic          micro_fma_neg_addend;
  logic [9:0]    micro_fma_lanes;
  logic [3:0]    micro_mem_op;
  logic [4:0]    micro_mem_rf;
  logic [9:0]    micro_mem_lanes;
  logic          micro_half;
  logic [2:0]    micro_spread;
  logic [12:0]   micro_address;
  logic [12:0]   micro_address_quad;
  logic          micro_bcw_ahead_valid;
  logic [2:0]    micro_bcw_ahead;

  logic          preload_valid = 1'b0;
  logic [9:0]    preload_lanes = '0;
  logic [31:0]   preload_entries = '0;
  logic [31:0]   preload_value = '0;
  logic [3:0]    probe_lane = '0;
  logic [4:0]    probe_entry = '0;
  logic [31:0]   probe_value;
  logic          issue_mask_load;
  logic [14:0]   issue_address;
  logic [4:0]    issue_xfer_rf;
  logic [9:0]    lane_mask_loads;
  logic [9:0][31:0] lane_mask_sources;
  logic          loop_issue;
  logic          loop_empty;
  logic [14:0]   loop_address;
  logic [14:0]   loop_skip;

  logic [127:0]  image [WORDS];
  logic [127:0]  expected [WORDS];
  string         folder;
  bit            keep_streamer;
  bit            checking;
  bit            running;
  longint        cycle;
  int            errors;
  int            unknowns;
  int            strays;
  int            unknown_masks;
  int            mask_load_pc;
  int            micro_counts [$];

  int            iterations = 1;
  int            result_code;
  int            result_index;
  int            iterations_done;
  int            cycles_max;
  int            cycles_last;
  int            run_cycles;
  int            reset_stream;
  int            reset_micro;
  int            stream_lengths [$];

  always #0.5 clk = ~clk;

  iue_engine_harness #(
    .LANES (LANES)
  ) u_harness (.*);

  task automatic tick();
    @(negedge clk);
    cycle++;
  endtask

  function automatic void error(string message);
    errors++;
    $display("ERROR [%0d] %s", cycle, message);
  endfunction

  function automatic void unknown(string what);
    unknowns++;
    if (unknowns <= SHOWN) begin
      $display("ERROR [%0d] X in %s", cycle, what);
    end
  endfunction

  // Map a word of the window to its memory, address and width
  function automatic void locate(input int word, output int select, output int address, output int width);
    if (word < 3072) begin
      select = 0; address = word; width = 128;
    end else if (word < 3328) begin
      select = 1; address = word - 3072; width = 128;
    end else if (word < 4352) begin
      select = 2; address = word - 3328; width = 64;
    end else if (word < 4480) begin
      select = 3; address = word - 4352; width = 64;
    end else begin
      select = 4; address = word - 4480; width = 32;
    end
  endfunction

  // Check that nothing the runs produce is unknown, from the end of the first reset on
  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown({engine_done, engine_result_code, engine_result_index, engine_iterations_done,
                      engine_cycles_last, engine_cycles_max})) begin
        unknown("the run status");
      end
      if ($isunknown({micro_start, micro_stop, micro_valid})) begin
        unknown("the stream controls");
      end
      if (!running && micro_valid === 1'b1) begin
        strays++;
        if (strays <= SHOWN) begin
          $display("ERROR [%0d] a micro-operation issues outside a run", cycle);
        end
      end
      if (micro_start === 1'b1 && $isunknown({micro_start_value, micro_start_base, micro_start_source,
                                                micro_start_imm})) begin
        unknown("a stream descriptor");
      end
      if (micro_valid === 1'b1) begin
        if ($isunknown({micro_last, micro_fma_en, micro_mem_op, micro_bcw_ahead_valid})) begin
          unknown("a micro-operation");
        end
        if (micro_fma_en === 1'b1 && $isunknown({micro_fma_dst, micro_fma_a, micro_fma_b, micro_fma_c,
                                                  micro_fma_neg_product, micro_fma_neg_addend,
                                                  micro_fma_lanes[LANES-1:0]})) begin
          unknown("the FMA fields of a micro-operation");
        end
        if (micro_mem_op == 4'd7 && $isunknown({micro_half, micro_address})) begin
          unknown("a LOAD_BCW micro-operation");
        end
        if (micro_mem_op != 4'd0 && micro_mem_op != 4'd7 &&
            $isunknown({micro_mem_rf, micro_mem_lanes[LANES-1:0], micro_spread, micro_address})) begin
          unknown("the memory fields of a micro-operation");
        end
        if (micro_bcw_ahead_valid === 1'b1 && $isunknown(micro_bcw_ahead)) begin
          unknown("the bcw look-ahead");
        end
      end
      for (int bank = 0; bank < iue_engine_pkg::BANKS; bank++) begin
        if ($isunknown(u_harness.bank_enable[bank]) ||
            (u_harness.bank_enable[bank] && $isunknown(u_harness.bank_write[bank])) ||
            (u_harness.bank_enable[bank] && u_harness.bank_write[bank] &&
             $isunknown({u_harness.bank_address[bank], u_harness.bank_write_data[bank]}))) begin
          unknown($sformatf("an access of Hessian bank %0d", bank));
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        if ($isunknown(u_harness.bearing_enable[bank]) ||
            (u_harness.bearing_enable[bank] && $isunknown(u_harness.bearing_write[bank])) ||
            (u_harness.bearing_enable[bank] && u_harness.bearing_write[bank] &&
             $isunknown({u_harness.bearing_address[bank], u_harness.bearing_write_data[bank]}))) begin
          unknown($sformatf("an access of bearing bank %0d", bank));
        end
      end
      if ($isunknown({u_harness.track_enable, u_harness.pose_enable, u_harness.gradient_enable}) ||
          (u_harness.track_enable && u_harness.track_write !== 1'b0 &&
           $isunknown({u_harness.track_write, u_harness.track_address, u_harness.track_write_data})) ||
          (u_harness.pose_enable && u_harness.pose_write !== 1'b0 &&
           $isunknown({u_harness.pose_write, u_harness.pose_address, u_harness.pose_write_data})) ||
          (u_harness.gradient_enable && u_harness.gradient_write !== 1'b0 &&
           $isunknown({u_harness.gradient_write, u_harness.gradient_address, u_harness.gradient_write_data}))) begin
        unknown("an access of the track, pose or gradient memory");
      end
    end
  end

  // Note masks loaded from entries that hold X, which row E10 of the design review expects in lanes above the limit
  always @(posedge clk) begin
    if (issue_mask_load === 1'b1) begin
      mask_load_pc = int'(issue_address);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (checking && lane_mask_loads[lane] === 1'b1 && $isunknown(lane_mask_sources[lane])) begin
        unknown_masks++;
        if (unknown_masks <= SHOWN) begin
          $display("engine four-state: [%0d] lane %0d loads its mask from an entry holding X after MASK_LOAD at pc %0d",
                   cycle, lane, mask_load_pc);
        end
      end
    end
  end

  // Read the case that the two-state test left beside the program
  task automatic read_case();
    int    file;
    string key;
    int    value;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    keep_streamer = $test$plusargs("keep_streamer");
    file = $fopen({folder, "/case.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/case.txt", folder);
    end
    while ($fscanf(file, "%s %d", key, value) == 2) begin
      case (key)
        "iterations": iterations = value;
        "code": result_code = value;
        "index": result_index = value;
        "iterations_done": iterations_done = value;
        "cycles_max": cycles_max = value;
        "cycles_last": cycles_last = value;
        "run_cycles": run_cycles = value;
        "reset_stream": reset_stream = value;
        "reset_micro": reset_micro = value;
        "stream_length": stream_lengths.push_back(value);
        default: ;
      endcase
    end
    $fclose(file);
    $readmemh({folder, "/image.hex"}, image);
    $readmemh({folder, "/expected.hex"}, expected);
    if (reset_stream == 0) begin
      $fatal(1, "the case has no reset point");
    end
  endtask

  // Count the lane register entries that hold X, through the harness's probe, a picosecond apart
  task automatic count_unknown_entries(output int count);
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < iue_engine_pkg::RF_ENTRIES; entry++) begin
        probe_lane = 4'(lane);
        probe_entry = 5'(entry);
        #0.001;
        count += $isunknown(probe_value);
      end
    end
  endtask

  task automatic idle_inputs();
    engine_start = 1'b0;
    engine_iterations = 3'(iterations);
    stream_write_valid = 1'b0;
    stream_write_select = '0;
    stream_write_address = '0;
    stream_write_data = '0;
    stream_read_valid = 1'b0;
    stream_read_select = '0;
    stream_read_address = '0;
  endtask

  // Hold the core reset for eight cycles, optionally with the streamer kept out of it
  // A run cut for the reset counts as running up to the first reset edge, which takes the micro-operation of its cut.
  task automatic reset_core(input bit spare_streamer);
    if (spare_streamer) begin
      force u_harness.u_engine.u_streamer.rst_n = 1'b1;
    end
    rst_n = 1'b0;
    idle_inputs();
    tick();
    running = 1'b0;
    repeat (7) tick();
    rst_n = 1'b1;
    tick();
    if (spare_streamer) begin
      release u_harness.u_engine.u_streamer.rst_n;
    end
  endtask

  // Write the window through the stream write port, one word a cycle
  task automatic load_window();
    int select;
    int address;
    int width;

    for (int word = 0; word < WORDS; word++) begin
      locate(word, select, address, width);
      stream_write_valid = 1'b1;
      stream_write_select = 3'(select);
      stream_write_address = 12'(address);
      stream_write_data = image[word];
      tick();
    end
    stream_write_valid = 1'b0;
    repeat (4) tick();
  endtask

  // Start a run and count the micro-operations of each stream, stopping at the reset point when one is given
  task automatic run(input int cut_stream, input int cut_micro, output int cycles, output bit cut);
    int     streams = 0;
    longint first = 0;

    micro_counts.delete();
    running = 1'b1;
    cut = 1'b0;
    engine_iterations = 3'(iterations);
    engine_start = 1'b1;
    tick();
    engine_start = 1'b0;
    cycles = 1;
    while (engine_done !== 1'b1) begin
      if (cycles > run_cycles + 1000) begin
        error($sformatf("no done within %0d cycles", run_cycles + 1000));
        break;
      end
      if (micro_start === 1'b1) begin
        streams++;
        first = cycle + 1;
        micro_counts.push_back(0);
      end
      if (micro_valid === 1'b1 && streams > 0) begin
        micro_counts[$]++;
      end
      if (cut_stream != 0 && streams == cut_stream && cycle == first + cut_micro) begin
        cut = 1'b1;
        return;
      end
      tick();
      cycles++;
    end
    running = 1'b0;
  endtask

  // Read every word back through the stream read port and compare it with the model's
  task automatic unload_and_compare();
    int select;
    int address;
    int width;
    int differences = 0;
    int unknown_words = 0;
    logic [127:0] mask;

    for (int step = 0; step < WORDS + READ_LATENCY - 1; step++) begin
      if (step < WORDS) begin
        locate(step, select, address, width);
        stream_read_valid = 1'b1;
        stream_read_select = 3'(select);
        stream_read_address = 12'(address);
      end else begin
        stream_read_valid = 1'b0;
      end
      tick();
      if (step >= READ_LATENCY - 1) begin
        int word = step - (READ_LATENCY - 1);
        locate(word, select, address, width);
        mask = width == 128 ? '1 : (128'd1 << width) - 128'd1;
        if ($isunknown(stream_read_data & mask)) begin
          unknown_words++;
        end
        if ((stream_read_data & mask) !== (expected[word] & mask)) begin
          differences++;
          if (differences <= SHOWN) begin
            $display("ERROR memory %0d word %0d: model %h, RTL %h", select, address, expected[word] & mask,
                     stream_read_data & mask);
          end
        end
      end
    end
    stream_read_valid = 1'b0;
    $display("engine four-state: %0d words read back, %0d unlike the model's, %0d with X", WORDS, differences,
             unknown_words);
    errors += differences;
  endtask

  task automatic compare_status(input int cycles);
    if (engine_result_code !== 4'(result_code)) begin
      error($sformatf("result code %0d, model %0d", engine_result_code, result_code));
    end
    if (engine_result_index !== 8'(result_index)) begin
      error($sformatf("result index %0d, model %0d", engine_result_index, result_index));
    end
    if (engine_iterations_done !== 3'(iterations_done)) begin
      error($sformatf("iterations done %0d, model %0d", engine_iterations_done, iterations_done));
    end
    if (engine_cycles_max !== 32'(cycles_max)) begin
      error($sformatf("longest iteration %0d, model %0d", engine_cycles_max, cycles_max));
    end
    if (engine_cycles_last !== 32'(cycles_last)) begin
      error($sformatf("last iteration %0d, model %0d", engine_cycles_last, cycles_last));
    end
    if (cycles != run_cycles) begin
      error($sformatf("run of %0d cycles, model %0d", cycles, run_cycles));
    end
    if (micro_counts.size() != stream_lengths.size()) begin
      error($sformatf("%0d streams, model %0d", micro_counts.size(), stream_lengths.size()));
    end else begin
      foreach (stream_lengths[i]) begin
        if (micro_counts[i] != stream_lengths[i]) begin
          error($sformatf("stream %0d issued %0d micro-operations, model %0d", i + 1, micro_counts[i],
                          stream_lengths[i]));
        end
      end
    end
    $display("engine four-state: code %0d index %0d, %0d iterations, longest %0d, last %0d, run %0d, %0d streams",
             engine_result_code, engine_result_index, engine_iterations_done, engine_cycles_max,
             engine_cycles_last, cycles, micro_counts.size());
  endtask

  initial begin
    int cycles;
    int entries;
    bit cut;

    // Start with every register unknown and the core reset asserted
    read_case();
    rst_n = 1'b0;
    idle_inputs();
    repeat (4) tick();
    count_unknown_entries(entries);
    $display("engine four-state: %0d of %0d lane register entries start with X", entries,
             LANES * iue_engine_pkg::RF_ENTRIES);
    if (entries == 0) begin
      error("the register files start without X, so the simulation is not four-state");
    end
    $display("engine four-state: %0d lanes, %0d streams, core reset at micro-operation %0d of stream %0d%s", LANES,
             stream_lengths.size(), reset_micro, reset_stream, keep_streamer ? ", streamer kept out of it" : "");

    // Reset, load and run into the stream, checking from the end of the reset on
    reset_core(1'b0);
    checking = 1'b1;
    load_window();
    $display("engine four-state: running into stream %0d", reset_stream);
    run(reset_stream, reset_micro, cycles, cut);
    if (!cut) begin
      error($sformatf("the run ended before micro-operation %0d of stream %0d", reset_micro, reset_stream));
    end

    // Reset inside the stream, then load the window again and run it through
    $display("engine four-state: core reset at cycle %0d of the run, %0d checks with X so far", cycles, unknowns);
    reset_core(keep_streamer);
    load_window();
    $display("engine four-state: running again");
    run(0, 0, cycles, cut);
    compare_status(cycles);
    repeat (16) tick();
    unload_and_compare();
    checking = 1'b0;
    count_unknown_entries(entries);
    $display("engine four-state: %0d lane register entries still hold X after the run", entries);

    $display("engine four-state: %0d masks loaded from entries holding X", unknown_masks);
    $display("engine four-state: %0d checks with X, %0d micro-operations outside a run, %0d other errors", unknowns,
             strays, errors);
    if (errors == 0 && unknowns == 0 && strays == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
