diff -u a/tests/io/tb_io.sv b/tests/io/tb_io.sv
--- a/tests/io/tb_io.sv
+++ b/tests/io/tb_io.sv
@@ -54,6 +54,15 @@
     end
   end
 
+  // Number clk edges from the first, so that lite_clk rises on the even ones
+  function automatic longint edge_of(longint stamp);
+    return (stamp - longint'(HALF_PERIOD)) / longint'(2 * HALF_PERIOD);
+  endfunction
+
+  function automatic longint edge_now();
+    return edge_of(longint'($time));
+  endfunction
+
   logic [3:0] core_leaf;
   logic [1:0] control_leaf;
 
@@ -91,6 +100,7 @@
   logic [2:0]   iterations;
   logic         start_acknowledge;
   logic         irq_level;
+  logic         iteration_event;
   logic         irq;
   logic         core_in_reset;
   logic         busy;
@@ -116,6 +126,7 @@
   logic [2:0]   engine_iterations_done = '0;
   logic [31:0]  engine_cycles_last = '0;
   logic [31:0]  engine_cycles_max = '0;
+  logic         engine_iteration_end = 1'b0;
   logic         output_start;
   logic         output_done;
   logic         mem_write_valid;
@@ -164,6 +175,7 @@
     .iterations(iterations),
     .start_acknowledge(start_acknowledge),
     .irq_level(irq_level),
+    .iteration_event(iteration_event),
     .core_in_reset(core_in_reset),
     .busy(busy),
     .waiting(waiting),
@@ -200,6 +212,8 @@
     .engine_iterations_done(engine_iterations_done),
     .engine_cycles_last(engine_cycles_last),
     .engine_cycles_max(engine_cycles_max),
+    .engine_iteration_end(engine_iteration_end),
+    .iteration_event(iteration_event),
     .output_start(output_start),
     .output_done(output_done),
     .result_code(result_code),
@@ -356,35 +370,133 @@
 
   // Engine model
   int          engine_latency = 200;
+  int          engine_iteration_cycles = 40;
+  int          engine_completed_setting = -1;
   logic [3:0]  engine_code_setting = 4'd0;
   logic [7:0]  engine_index_setting = 8'd0;
   int          engine_starts = 0;
   logic [2:0]  engine_iterations_seen = 3'd0;
   logic        engine_busy = 1'b0;
   int          engine_count = 0;
-  logic [31:0] expected_cycles_last;
+  logic        engine_count_taken = 1'b0;
+  longint      engine_start_edge = 0;
+  longint      iteration_end_edges [$];
+  logic [31:0] counts_taken [$];
   logic [31:0] expected_cycles_max;
 
+  // Iterations that complete in a run; a run with a result code fails in the one after them
+  function automatic int engine_completed();
+    return engine_completed_setting < 0 ? int'(engine_iterations_seen) : engine_completed_setting;
+  endfunction
+
+  // Iteration k takes its count k * engine_iteration_cycles cycles into the run and flags its end one cycle
+  // later, as the sequencer does. Every count is a new value, so each change of CYCLES_LAST names its iteration.
   always @(posedge clk) begin
     engine_done <= 1'b0;
+    engine_count_taken <= 1'b0;
+    engine_iteration_end <= core_leaf[3] && engine_count_taken;
+    if (core_leaf[3] && engine_count_taken) begin
+      iteration_end_edges.push_back(edge_now());
+    end
     if (!core_leaf[3]) begin
       engine_busy <= 1'b0;
+      engine_iterations_done <= '0;
+      engine_cycles_last <= '0;
     end else if (checks_enabled && engine_start) begin
       engine_starts++;
+      engine_start_edge = edge_now();
       engine_iterations_seen <= engine_iterations;
+      engine_iterations_done <= '0;
+      engine_cycles_last <= '0;
       engine_busy <= 1'b1;
-      engine_count <= engine_latency;
+      engine_count <= 0;
     end else if (engine_busy) begin
-      if (engine_count == 0) begin
+      engine_count <= engine_count + 1;
+      if (engine_count == engine_latency) begin
+        if (int'(engine_iterations_done) != engine_completed()) begin
+          fail($sformatf("engine model finished %0d of %0d iterations", engine_iterations_done, engine_completed()));
+        end
         engine_busy <= 1'b0;
         engine_done <= 1'b1;
         engine_result_code <= engine_code_setting;
         engine_result_index <= engine_index_setting;
-        engine_iterations_done <= engine_iterations_seen;
-        engine_cycles_last <= expected_cycles_last;
         engine_cycles_max <= expected_cycles_max;
+      end else if (engine_count > 0 && engine_count % engine_iteration_cycles == 0 &&
+                   int'(engine_iterations_done) < engine_completed()) begin
+        engine_iterations_done <= engine_iterations_done + 3'd1;
+        engine_cycles_last <= 32'd1000 + 32'(counts_taken.size());
+        counts_taken.push_back(32'd1000 + 32'(counts_taken.size()));
+        engine_count_taken <= 1'b1;
+      end
+    end
+  end
+
+  // Edge at which the model raises engine_iteration_end for an iteration of the current run
+  function automatic longint iteration_end_edge(int iteration);
+    return engine_start_edge + longint'(iteration) * engine_iteration_cycles + 2;
+  endfunction
+
+  // First lite_clk edge that samples the count, which CYCLES_LAST loads one clk cycle after the end flag rises
+  function automatic longint sampling_edge(longint end_edge);
+    return (end_edge + 2) % 2 == 0 ? end_edge + 2 : end_edge + 3;
+  endfunction
+
+  // An iteration end whose count is sampled in the event's first cycle, rather than its second
+  function automatic logic first_phase(longint end_edge);
+    return sampling_edge(end_edge) == end_edge + 2;
+  endfunction
+
+  function automatic string phase_name(logic first);
+    return first ? "first event cycle sampled" : "second event cycle sampled";
+  endfunction
+
+  // Lite_clk edges at which the control reset acts
+  longint control_reset_first = -1;
+  longint control_reset_last = -1;
+  logic   control_leaf_seen = 1'b1;
+
+  always @(posedge lite_clk) begin
+    if (!control_leaf[0]) begin
+      if (control_leaf_seen) begin
+        control_reset_first = edge_now();
+      end
+      control_reset_last = edge_now();
+    end
+    control_leaf_seen = control_leaf[0];
+  end
+
+  // IRQ_STATUS bit 2 against CYCLES_LAST
+  // Each lite_clk edge samples CYCLES_LAST as a read would. The bit must be set by exactly the edges that first
+  // sample a new count, and an edge at which the control reset acts sets nothing. The csr registers are judged at
+  // the following falling edge of lite_clk, where they are stable.
+  logic [31:0] cycles_last_shown = '0;
+  longint      count_shown_edges [$];
+  logic        count_shown_bits [$];
+
+  always begin : iteration_bit_monitor
+    logic [31:0] sampled;
+    logic        acting;
+    logic        bit_before;
+    logic        new_count;
+    longint      sample_edge;
+    @(posedge lite_clk);
+    sampled = cycles_last;
+    acting = !control_leaf[0];
+    bit_before = u_csr.irq_status[2];
+    sample_edge = edge_now();
+    new_count = sampled != cycles_last_shown && sampled != '0;
+    cycles_last_shown = sampled;
+    @(negedge lite_clk);
+    if (checks_enabled) begin
+      if (new_count) begin
+        check(counts_taken.size() > 0 && sampled == counts_taken[$],
+              $sformatf("CYCLES_LAST shows %0d, which is not the latest count", sampled));
+        count_shown_edges.push_back(sample_edge);
+        count_shown_bits.push_back(u_csr.irq_status[2]);
+        check(acting || u_csr.irq_status[2],
+              $sformatf("IRQ_STATUS bit 2 not set in the lite_clk cycle in which CYCLES_LAST first shows %0d", sampled));
       end else begin
-        engine_count <= engine_count - 1;
+        check(bit_before || !u_csr.irq_status[2], "IRQ_STATUS bit 2 set while CYCLES_LAST shows no new count");
       end
     end
   end
@@ -687,10 +799,14 @@
       read_expect(ADDRESS_ITERATIONS, count);
     end
     write_expect(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, OKAY);
+    read_expect(ADDRESS_IRQ_ENABLE, 32'h7);
+    write_expect(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFB, OKAY);
     read_expect(ADDRESS_IRQ_ENABLE, 32'h3);
+    write_expect(ADDRESS_IRQ_ENABLE, 32'h4, OKAY);
+    read_expect(ADDRESS_IRQ_ENABLE, 32'h4);
     write_expect(ADDRESS_IRQ_ENABLE, 32'h2, OKAY);
     read_expect(ADDRESS_IRQ_ENABLE, 32'h2);
-    write_expect(ADDRESS_IRQ_STATUS, 32'h3, OKAY);
+    write_expect(ADDRESS_IRQ_STATUS, 32'h7, OKAY);
     read_expect(ADDRESS_IRQ_STATUS, 32'h0);
     write_expect(ADDRESS_CONTROL, 32'h0, OKAY);
     read_expect(ADDRESS_STATUS, 32'd0);
@@ -803,19 +919,36 @@
     write_expect(ADDRESS_CONTROL, 32'd1, expected);
   endtask
 
-  task automatic test_run(input int iterations_setting, input logic [3:0] code, input logic [7:0] index);
+  // Poll IRQ_STATUS until bit 2 is set, as software with the bit masked would
+  task automatic wait_iteration_bit(input int limit = 2000);
+    logic [31:0] data;
+    int          polls;
+    polls = 0;
+    do begin
+      read_value(ADDRESS_IRQ_STATUS, data);
+      polls++;
+    end while (!data[2] && polls < limit);
+    check(data[2], "IRQ_STATUS bit 2 never set");
+    check(!data[0], "IRQ_STATUS bit 0 set ahead of an iteration's bit 2");
+  endtask
+
+  task automatic test_run(input int iterations_setting, input logic [3:0] code, input logic [7:0] index, input int completed);
     int    first;
+    int    counts_before;
     logic [31:0] value;
     fill_factor();
     engine_code_setting = code;
     engine_index_setting = index;
-    expected_cycles_last = 32'd1000 + 32'(iterations_setting);
+    engine_completed_setting = completed;
+    engine_iteration_cycles = 150;
+    engine_latency = 800;
     expected_cycles_max = 32'd2000 + 32'(iterations_setting);
     write_expect(ADDRESS_ITERATIONS, iterations_setting, OKAY);
     write_expect(ADDRESS_IRQ_ENABLE, 32'h3, OKAY);
     send_window(7);
     read_expect(ADDRESS_STATUS, 32'h001F_0000);
     first = received.size();
+    counts_before = counts_taken.size();
     start_run();
     while (!engine_busy) begin
       clk_edge();
@@ -825,28 +958,57 @@
     fork
       send_packet(TYPE_TRACKS, 9);
       begin
+        // Read each iteration's count after its bit 2, which is not enabled
+        for (int iteration = 0; iteration < completed; iteration++) begin
+          wait_iteration_bit();
+          check(!irq, "interrupt high for a disabled iteration bit");
+          read_expect(ADDRESS_CYCLES_LAST, counts_taken[counts_before + iteration]);
+          write_expect(ADDRESS_IRQ_STATUS, 32'h4, OKAY);
+          $display("[%0t] iteration %0d of %0d: CYCLES_LAST %0d", $time, iteration + 1, completed,
+                   counts_taken[counts_before + iteration]);
+        end
         wait_for_done();
       end
     join
+    check(counts_taken.size() == counts_before + completed, "iterations completed in the run");
     check(beats_during_run == 0, $sformatf("%0d input beats accepted during the run", beats_during_run));
-    check_output_packet(first, 7, code, index, 3'(iterations_setting));
+    check_output_packet(first, 7, code, index, 3'(completed));
     $display("[%0t] output packet took %0d clk cycles", $time, packet_cycles);
     check(packet_cycles <= (code == 4'd0 ? OUTPUT_BEATS + 40 : 2), "output stream slower than specified");
     value = {7'd0, 1'b0, 3'd0, 5'b01000, index, code, 4'b1000};
     read_expect(ADDRESS_STATUS, value);
-    read_expect(ADDRESS_ITER_DONE, iterations_setting);
-    read_expect(ADDRESS_CYCLES_LAST, expected_cycles_last);
+    read_expect(ADDRESS_ITER_DONE, completed);
+    read_expect(ADDRESS_CYCLES_LAST, counts_taken[$]);
     read_expect(ADDRESS_CYCLES_MAX, expected_cycles_max);
     read_value(ADDRESS_CYCLES_RUN, value);
     check(value > 32'(engine_latency) && value < 32'(engine_latency + 4 * OUTPUT_BEATS), $sformatf("run cycles %0d", value));
     read_expect(ADDRESS_IRQ_STATUS, code == 4'd0 ? 32'h1 : 32'h3);
     check(irq, "interrupt low after the run");
-    write_expect(ADDRESS_IRQ_STATUS, 32'h3, OKAY);
+    write_expect(ADDRESS_IRQ_STATUS, 32'h7, OKAY);
     wait_clk(6);
     check(!irq, "interrupt high after clearing");
     check_memory(TYPE_TRACKS, 9, "packet held during the run was not written afterwards");
   endtask
 
+  // Failure in the last iteration, then a failure in the first, which leaves CYCLES_LAST as it was
+  task automatic test_failure();
+    int          first;
+    logic [31:0] count;
+    test_run(3, 4'd1, 8'd37, 2);
+    count = counts_taken[$];
+    engine_completed_setting = 0;
+    engine_code_setting = 4'd3;
+    engine_index_setting = 8'd2;
+    send_window(11);
+    first = received.size();
+    start_run();
+    wait_for_done();
+    check_output_packet(first, 11, 4'd3, 8'd2, 3'd0);
+    read_expect(ADDRESS_ITER_DONE, 32'd0);
+    read_expect(ADDRESS_CYCLES_LAST, count);
+    read_expect(ADDRESS_IRQ_STATUS, 32'h3);
+  endtask
+
   task automatic test_start_first();
     int first;
     fill_factor();
@@ -1115,7 +1277,9 @@
     fill_factor();
     expected_cycles_max = 32'd11;
     write_expect(ADDRESS_ITERATIONS, 32'd4, OKAY);
-    write_expect(ADDRESS_IRQ_ENABLE, 32'd1, OKAY);
+
+    // Enable every interrupt bit, which the control reset must clear
+    write_expect(ADDRESS_IRQ_ENABLE, 32'h7, OKAY);
     send_window(1);
     first = received.size();
     start_run();
@@ -1140,7 +1304,9 @@
     wait_for_done();
     check(engine_iterations_seen == 3'd4, "run lost its iteration count");
     check_output_packet(first, 1, 4'd0, 8'd0, 3'd4);
-    read_expect(ADDRESS_IRQ_STATUS, 32'd1);
+
+    // Every iteration ends after the control reset, so bit 2 is set beside bit 0
+    read_expect(ADDRESS_IRQ_STATUS, 32'h5);
     check(!irq, "interrupt high while disabled");
   endtask
 
@@ -1261,6 +1427,269 @@
     check_memory(TYPE_POSES, 6, "packet sent from the first cycle after reset");
   endtask
 
+  // Iteration interrupt
+  // An odd iteration length puts successive iteration ends at opposite phases of lite_clk.
+  task automatic start_iteration_run(input int count, input int salt);
+    engine_iteration_cycles = 101;
+    engine_latency = 600;
+    write_expect(ADDRESS_ITERATIONS, count, OKAY);
+    send_window(salt);
+    start_run();
+    while (!engine_busy) begin
+      clk_edge();
+    end
+  endtask
+
+  task automatic wait_until_edge(input longint target, input string label);
+    if (edge_now() > target) begin
+      fail($sformatf("%s: clk edge %0d has passed", label, target));
+    end
+    while (edge_now() < target) begin
+      clk_edge();
+    end
+  endtask
+
+  // Take the record of the one count that CYCLES_LAST has shown since the given number of records
+  task automatic shown_count(input int records_before, output longint shown_edge, output logic bit_set);
+    shown_edge = -1;
+    bit_set = 1'b0;
+    if (count_shown_edges.size() != records_before + 1) begin
+      fail($sformatf("CYCLES_LAST showed %0d new counts, expected 1", count_shown_edges.size() - records_before));
+    end else begin
+      shown_edge = count_shown_edges[$];
+      bit_set = count_shown_bits[$];
+    end
+  endtask
+
+  // Bit 2 with each iteration's count, taken by interrupt
+  task automatic test_iteration_irq();
+    logic [1:0]  phases_seen;
+    int          counts_before;
+    int          records_before;
+    int          waited;
+    longint      end_edge;
+    longint      shown_edge;
+    logic        bit_set;
+    logic        first;
+    phases_seen = '0;
+    fill_factor();
+    expected_cycles_max = 32'd101;
+    write_expect(ADDRESS_IRQ_ENABLE, 32'h4, OKAY);
+    counts_before = counts_taken.size();
+    start_iteration_run(4, 3);
+    for (int iteration = 1; iteration <= 4; iteration++) begin
+      end_edge = iteration_end_edge(iteration);
+      first = first_phase(end_edge);
+      records_before = count_shown_edges.size();
+      waited = 0;
+      while (!irq && waited < 2 * engine_iteration_cycles) begin
+        clk_edge();
+        waited++;
+      end
+      check(irq, $sformatf("no interrupt for iteration %0d", iteration));
+      read_expect(ADDRESS_IRQ_STATUS, 32'h4);
+      read_expect(ADDRESS_CYCLES_LAST, 32'd1000 + 32'(counts_before + iteration - 1));
+      write_expect(ADDRESS_IRQ_STATUS, 32'h4, OKAY);
+      wait_clk(6);
+      check(!irq, $sformatf("interrupt high after clearing bit 2 of iteration %0d", iteration));
+      shown_count(records_before, shown_edge, bit_set);
+      check(shown_edge == sampling_edge(end_edge), $sformatf("count of iteration %0d sampled at clk edge %0d, expected %0d",
+                                                             iteration, shown_edge, sampling_edge(end_edge)));
+      if (bit_set && shown_edge == sampling_edge(end_edge)) begin
+        phases_seen[first] = 1'b1;
+      end
+      $display("[%0t] iteration %0d, %s: CYCLES_LAST and bit 2 at clk edge %0d, %0d after the iteration end",
+               $time, iteration, phase_name(first), shown_edge, shown_edge - end_edge);
+    end
+    wait_for_done();
+    read_expect(ADDRESS_IRQ_STATUS, 32'h1);
+    read_expect(ADDRESS_ITER_DONE, 32'd4);
+    read_expect(ADDRESS_CYCLES_LAST, counts_taken[$]);
+    check(!irq, "interrupt high for the disabled done bit");
+    check(&phases_seen, "bit 2 not seen with the count at both phases of lite_clk");
+  endtask
+
+  // Clear of bit 2 one lite_clk cycle before, in and after the cycle that sets it, at both phases
+  task automatic test_irq_set_clear();
+    int          first_cases [$];
+    int          second_cases [$];
+    logic [5:0]  covered;
+    int          distance;
+    int          records_before;
+    longint      end_edge;
+    longint      clear_edge;
+    longint      shown_edge;
+    logic        bit_set;
+    logic        first;
+    logic [1:0]  response;
+    logic [31:0] data;
+    first_cases = {-1, 0, 1};
+    second_cases = {-1, 0, 1};
+    covered = '0;
+    fill_factor();
+    expected_cycles_max = 32'd101;
+    for (int run = 0; run < 4 && first_cases.size() + second_cases.size() > 0; run++) begin
+      start_iteration_run(4, run + 2);
+      for (int iteration = 1; iteration <= 4; iteration++) begin
+        end_edge = iteration_end_edge(iteration);
+        first = first_phase(end_edge);
+        if (first && first_cases.size() > 0) begin
+          distance = first_cases.pop_front();
+        end else if (!first && second_cases.size() > 0) begin
+          distance = second_cases.pop_front();
+        end else begin
+          continue;
+        end
+        records_before = count_shown_edges.size();
+
+        // Raise the write two lite_clk edges ahead of the edge that takes it
+        wait_until_edge(sampling_edge(end_edge) + 2 * distance - 4, "clear of bit 2");
+        lite_write(ADDRESS_IRQ_STATUS, 32'h4, 4'hF, response);
+        clear_edge = edge_of(commit_time);
+        check(response == OKAY, "clear of bit 2 refused");
+        wait_until_edge(sampling_edge(end_edge) + 4, "bit 2 check");
+        read_value(ADDRESS_IRQ_STATUS, data);
+        shown_count(records_before, shown_edge, bit_set);
+        check(data[2] == (clear_edge <= shown_edge), $sformatf("bit 2 reads %0d after a clear at clk edge %0d and a set at %0d",
+                                                              data[2], clear_edge, shown_edge));
+        if (clear_edge - shown_edge == 2 * distance) begin
+          covered[2 * (distance + 1) + int'(first)] = 1'b1;
+        end
+        $display("[%0t] iteration %0d, %s: clear %0d lite_clk cycles from the set, bit 2 reads %0d", $time, iteration,
+                 phase_name(first), (clear_edge - shown_edge) / 2, data[2]);
+        write_expect(ADDRESS_IRQ_STATUS, 32'h4, OKAY);
+      end
+      wait_for_done();
+      write_expect(ADDRESS_IRQ_STATUS, 32'h7, OKAY);
+    end
+    check(&covered, "clears one cycle before, in and after the set not all seen at both phases");
+  endtask
+
+  // Core reset acting from one clk cycle before to six after an iteration end
+  // The count shows only if a lite_clk edge samples it before the reset clears CYCLES_LAST, and bit 2 goes with it.
+  task automatic test_irq_core_reset();
+    logic [15:0] covered;
+    int          iteration;
+    int          records_before;
+    longint      end_edge;
+    longint      reset_edge;
+    logic        expected;
+    logic [31:0] data;
+    covered = '0;
+    fill_factor();
+    expected_cycles_max = 32'd101;
+    for (int offset = -1; offset <= 6; offset++) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        start_iteration_run(2, offset + 4);
+        iteration = int'(first_phase(iteration_end_edge(1))) == phase ? 1 : 2;
+        end_edge = iteration_end_edge(iteration);
+
+        // Clear the bit of a first iteration that ends before the reset
+        if (iteration == 2) begin
+          wait_until_edge(sampling_edge(iteration_end_edge(1)) + 4, "first iteration");
+          write_expect(ADDRESS_IRQ_STATUS, 32'h4, OKAY);
+        end
+        records_before = count_shown_edges.size();
+
+        // Assert the pin four clk edges ahead of the edge at which the reset acts
+        wait_until_edge(end_edge + longint'(offset) - 4, "core reset");
+        core_reset(8);
+        wait_idle_after_reset();
+        reset_edge = edge_of(reset_time);
+        expected = sampling_edge(end_edge) <= reset_edge;
+        read_value(ADDRESS_IRQ_STATUS, data);
+        check(data[2] == expected, $sformatf("bit 2 reads %0d after a core reset %0d clk cycles after the iteration end",
+                                            data[2], reset_edge - end_edge));
+        check(count_shown_edges.size() == records_before + int'(expected),
+              $sformatf("CYCLES_LAST showed %0d counts before the core reset", count_shown_edges.size() - records_before));
+        read_expect(ADDRESS_CYCLES_LAST, 32'd0);
+        if (reset_edge - end_edge == longint'(offset)) begin
+          covered[2 * (offset + 1) + phase] = 1'b1;
+        end
+        $display("[%0t] %s: core reset %0d clk cycles after the iteration end, bit 2 reads %0d", $time,
+                 phase_name(phase == 1), reset_edge - end_edge, data[2]);
+        write_expect(ADDRESS_IRQ_STATUS, 32'h7, OKAY);
+      end
+    end
+    check(&covered, "core reset offsets -1 to +6 not all covered at both phases");
+  endtask
+
+  // Control reset whose first or last acting edge falls from one clk cycle before to six after an iteration end
+  // Bit 2 is lost only if the sampling lite_clk edge falls while the reset acts. A reset that acts after that
+  // edge clears the bit again, as it clears all of IRQ_STATUS.
+  task automatic test_irq_control_reset();
+    int          cases [$];
+    logic [15:0] covered;
+    int          index;
+    int          offset;
+    logic        last;
+    int          records_before;
+    longint      end_edge;
+    longint      reset_first;
+    longint      shown_edge;
+    logic        bit_set;
+    logic        lost;
+    logic [31:0] data;
+    for (int sweep = 0; sweep < 2; sweep++) begin
+      for (offset = -1; offset <= 6; offset++) begin
+        cases.push_back(8 * sweep + offset + 1);
+      end
+    end
+    covered = '0;
+    fill_factor();
+    expected_cycles_max = 32'd101;
+    for (int run = 0; run < 8 && cases.size() > 0; run++) begin
+      start_iteration_run(4, run + 2);
+      for (int iteration = 1; iteration <= 4; iteration++) begin
+        end_edge = iteration_end_edge(iteration);
+
+        // Take the next case whose edges fall on lite_clk edges at this phase
+        index = -1;
+        foreach (cases[position]) begin
+          if (index < 0 && (end_edge + longint'(cases[position] % 8) - 1) % 2 == 0) begin
+            index = position;
+          end
+        end
+        if (index < 0) begin
+          continue;
+        end
+        last = cases[index] >= 8;
+        offset = cases[index] % 8 - 1;
+        cases.delete(index);
+        reset_first = end_edge + longint'(offset) - (last ? 6 : 0);
+        records_before = count_shown_edges.size();
+
+        // Hold the pin low for four lite_clk edges, three edges ahead of the reset
+        wait_until_edge(reset_first - 6, "control reset");
+        lite_rst_n <= 1'b0;
+        repeat (4) lite_edge();
+        lite_rst_n <= 1'b1;
+        wait_until_edge(reset_first + 12, "control reset release");
+        lite_edge();
+        check(control_reset_first == reset_first && control_reset_last == reset_first + 6,
+              $sformatf("control reset acted at clk edges %0d to %0d, expected %0d to %0d", control_reset_first,
+                        control_reset_last, reset_first, reset_first + 6));
+        shown_count(records_before, shown_edge, bit_set);
+        lost = shown_edge >= control_reset_first && shown_edge <= control_reset_last;
+        check(bit_set == !lost, $sformatf("bit 2 set %0d by a count sampled at clk edge %0d, control reset acts from %0d to %0d",
+                                          bit_set, shown_edge, control_reset_first, control_reset_last));
+        read_value(ADDRESS_IRQ_STATUS, data);
+        check(data[2] == (shown_edge > control_reset_last), $sformatf("bit 2 reads %0d after the control reset", data[2]));
+        read_expect(ADDRESS_CYCLES_LAST, counts_taken[$]);
+        if (shown_edge == sampling_edge(end_edge) && control_reset_first == reset_first) begin
+          covered[8 * int'(last) + offset + 1] = 1'b1;
+        end
+        $display("[%0t] %s: control reset acts %0d to %0d clk cycles after the iteration end, bit 2 %0s, reads %0d",
+                 $time, phase_name(first_phase(end_edge)), control_reset_first - end_edge, control_reset_last - end_edge,
+                 lost ? "lost" : "set", data[2]);
+        write_expect(ADDRESS_IRQ_STATUS, 32'h4, OKAY);
+      end
+      wait_for_done();
+      write_expect(ADDRESS_IRQ_STATUS, 32'h7, OKAY);
+    end
+    check(&covered, "control reset offsets -1 to +6 not all covered for its first and last edges");
+  endtask
+
   // Watchdog
   initial begin
     #(64'd400_000_000);
@@ -1281,8 +1710,8 @@
       "registers": test_registers();
       "errors": test_errors();
       "same_cycle": test_same_cycle();
-      "run": test_run(2, 4'd0, 8'd0);
-      "failure": test_run(3, 4'd1, 8'd37);
+      "run": test_run(2, 4'd0, 8'd0, 2);
+      "failure": test_failure();
       "start_first": test_start_first();
       "back_to_back": test_back_to_back();
       "output_backpressure": test_output_backpressure();
@@ -1294,6 +1723,10 @@
       "start_race": test_start_race();
       "first_cycle": test_first_cycle();
       "in_reset_level": test_in_reset_level();
+      "iteration_irq": test_iteration_irq();
+      "irq_set_clear": test_irq_set_clear();
+      "irq_core_reset": test_irq_core_reset();
+      "irq_control_reset": test_irq_control_reset();
       default: fail("unknown test");
     endcase
     wait_clk(10);
