diff -ru a/tb/iue_tb.sv b/tb/iue_tb.sv
--- a/tb/iue_tb.sv
+++ b/tb/iue_tb.sv
@@ -27,6 +27,11 @@
   localparam int STATUS_DONE = 3;
   localparam int STATUS_ERROR = 24;
 
+  localparam logic [31:0] IRQ_DONE = 32'h1;
+  localparam logic [31:0] IRQ_FAILURE = 32'h2;
+  localparam logic [31:0] IRQ_ITERATION = 32'h4;
+  localparam logic [31:0] IRQ_ALL = 32'h7;
+
   // Reset timing from the specification
   localparam int CORE_RESET_DELAY = 3;
   localparam int CORE_RESET_MIN = 8;
@@ -760,6 +765,14 @@
       note($sformatf("window %0d: %0d output beats match", window, count));
   endtask
 
+  // CYCLES_LAST as read before the run, forgotten at a core reset, which clears the register
+  logic [31:0] cycles_last_before = 0;
+  logic cycles_last_known = 0;
+
+  always @(posedge clk)
+    if (!rst_n)
+      cycles_last_known <= 0;
+
   // Check the registers after a run ended
   task automatic check_run_registers(input int window, input logic [31:0] status_cycles,
                                      input logic [31:0] status_iterations, input longint unsigned start_cycle,
@@ -784,7 +797,16 @@
     read_register(ADDRESS_CYCLES_RUN, cycles_run);
     read_register(ADDRESS_ITER_DONE, iter_done);
     check(cycles_max == status_cycles, $sformatf("CYCLES_MAX %0d, status beat gives %0d", cycles_max, status_cycles));
-    check(cycles_last <= cycles_max, $sformatf("CYCLES_LAST %0d above CYCLES_MAX %0d", cycles_last, cycles_max));
+
+    // CYCLES_LAST takes the count of every completed iteration, so a run that fails before its first iteration
+    // ends keeps the count of an earlier run, and one that fails later shows the count of its last iteration
+    if (window_code[window] == 0 || status_iterations != 0)
+      check(cycles_last != 0 && cycles_last <= cycles_max,
+            $sformatf("CYCLES_LAST %0d after %0d iterations, CYCLES_MAX %0d", cycles_last, status_iterations,
+                      cycles_max));
+    else if (cycles_last_known)
+      check(cycles_last == cycles_last_before, $sformatf("CYCLES_LAST %0d after a failed run, %0d before it",
+                                                         cycles_last, cycles_last_before));
     check(iter_done == status_iterations, $sformatf("ITER_DONE %0d, status beat gives %0d", iter_done, status_iterations));
     if (window_code[window] == 0)
       check(iter_done == window_iterations[window],
@@ -818,6 +840,8 @@
   endtask
 
   task automatic prepare_window(input int window);
+    read_register(ADDRESS_CYCLES_LAST, cycles_last_before);
+    cycles_last_known = 1;
     expect_write(ADDRESS_ITERATIONS, window_iterations[window], OKAY);
     window_packet_base = sink_packets;
     window_beat_base = sink_beats.size();
@@ -1120,14 +1144,16 @@
 
     note("IRQ_ENABLE and IRQ_STATUS, unlisted bits ignored and read as 0");
     expect_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, OKAY);
-    expect_read(ADDRESS_IRQ_ENABLE, 3, OKAY);
+    expect_read(ADDRESS_IRQ_ENABLE, IRQ_ALL, OKAY);
     expect_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFC, OKAY);
+    expect_read(ADDRESS_IRQ_ENABLE, IRQ_ITERATION, OKAY);
+    expect_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFF8, OKAY);
     expect_read(ADDRESS_IRQ_ENABLE, 0, OKAY);
     expect_write(ADDRESS_IRQ_ENABLE, 3, OKAY);
     expect_read(ADDRESS_IRQ_ENABLE, 3, OKAY);
     expect_write(ADDRESS_IRQ_ENABLE, 1, OKAY);
     expect_read(ADDRESS_IRQ_ENABLE, 1, OKAY);
-    expect_write(ADDRESS_IRQ_STATUS, 3, OKAY);
+    expect_write(ADDRESS_IRQ_STATUS, IRQ_ALL, OKAY);
     expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
     check(!irq, "irq high with nothing pending");
     expect_write(ADDRESS_IRQ_ENABLE, 0, OKAY);
@@ -1570,6 +1596,7 @@
   task automatic test_failures();
     string names [3];
     logic [31:0] value;
+    logic [31:0] iterations;
     logic [31:0] previous_status;
 
     names = '{"pivot_fail", "feature_pivot_fail", "nan"};
@@ -1590,11 +1617,14 @@
       read_register(ADDRESS_STATUS, previous_status);
       check(sink_beats.size() - window_beat_base == 2, $sformatf("%s: %0d output beats, expected 2", names[i],
                                                               sink_beats.size() - window_beat_base));
+      read_register(ADDRESS_ITER_DONE, iterations);
       read_register(ADDRESS_IRQ_STATUS, value);
-      check(value[1], $sformatf("%s: IRQ_STATUS 0x%08x, failure clear", names[i], value));
+      check(value == (IRQ_DONE | IRQ_FAILURE | (iterations != 0 ? IRQ_ITERATION : 0)),
+            $sformatf("%s: IRQ_STATUS 0x%08x after a failure with %0d iterations done", names[i], value,
+                      iterations));
       wait_clk(8);
       check(irq, $sformatf("%s: irq low after a failure", names[i]));
-      expect_write(ADDRESS_IRQ_STATUS, 3, OKAY);
+      expect_write(ADDRESS_IRQ_STATUS, IRQ_ALL, OKAY);
       wait_clk(8);
       check(!irq, $sformatf("%s: irq high after IRQ_STATUS was cleared", names[i]));
       expect_write(ADDRESS_IRQ_ENABLE, 0, OKAY);
@@ -2029,6 +2059,664 @@
     compare_packet(0, window_beat_base, status_cycles, status_iterations, expected_cycles);
   endtask
 
+  // Iteration interrupt
+
+  // A register write is taken in the lite_clk cycle of its handshake and shows one lite_clk cycle later, and irq
+  // follows the registers within IRQ_FOLLOW clk cycles after that
+  localparam int LITE_CYCLE = 2;
+  localparam int IRQ_FOLLOW = 3;
+
+  // Edges of irq, each as the index of the clk edge that changed it
+  int irq_rises = 0;
+  int irq_falls = 0;
+  longint unsigned irq_rise_edge = 0;
+  longint unsigned irq_fall_edge = 0;
+  logic irq_sampled = 0;
+
+  always @(negedge clk) begin
+    if (irq === 1'b1 && !irq_sampled) begin
+      irq_rises++;
+      irq_rise_edge = clk_count - 1;
+    end else if (irq !== 1'b1 && irq_sampled) begin
+      irq_falls++;
+      irq_fall_edge = clk_count - 1;
+    end
+    irq_sampled = irq === 1'b1;
+  end
+
+  // The model gives every iteration of the committed cases the same count, so the case's longest iteration is
+  // the count of each one
+  function automatic int iteration_count(input int window);
+    return window_cycles[window];
+  endfunction
+
+  task automatic wait_irq_rise(input int rises_before, input longint unsigned limit, input string label);
+    longint unsigned waited;
+    waited = 0;
+    while (irq_rises == rises_before) begin
+      @(negedge clk);
+      waited++;
+      if (waited > limit)
+        fail($sformatf("%s: irq did not rise within %0d clk cycles", label, limit));
+    end
+  endtask
+
+  // Check that irq made exactly one edge of the given kind since the counts were taken, within the follow time
+  // of a register change at clk edge `changed`
+  task automatic check_irq_edge(input bit rise, input int edges_before, input longint unsigned changed,
+                                input string label);
+    int edges;
+    longint unsigned edge_index;
+    string kind;
+
+    wait_until_cycle(changed + IRQ_FOLLOW + 2);
+    edges = rise ? irq_rises : irq_falls;
+    edge_index = rise ? irq_rise_edge : irq_fall_edge;
+    kind = rise ? "rising" : "falling";
+    if (edges != edges_before + 1)
+      error($sformatf("%s: irq made %0d %s edges, expected 1", label, edges - edges_before, kind));
+    else
+      check(edge_index >= changed && edge_index <= changed + IRQ_FOLLOW,
+            $sformatf("%s: irq %s edge at clk edge %0d, the register changed at %0d", label, kind, edge_index,
+                      changed));
+    check(irq == rise, $sformatf("%s: irq %0b after the change", label, irq));
+  endtask
+
+  // Write 1s to IRQ_STATUS bits and check that irq falls with them
+  task automatic clear_irq(input logic [31:0] bits, input string label);
+    int falls_before;
+    falls_before = irq_falls;
+    expect_write(ADDRESS_IRQ_STATUS, bits, OKAY);
+    check_irq_edge(0, falls_before, write_handshake_cycle + LITE_CYCLE, label);
+  endtask
+
+  // Write IRQ_ENABLE and check that irq rises with it
+  task automatic enable_irq(input logic [31:0] bits, input string label);
+    int rises_before;
+    rises_before = irq_rises;
+    expect_write(ADDRESS_IRQ_ENABLE, bits, OKAY);
+    check_irq_edge(1, rises_before, write_handshake_cycle + LITE_CYCLE, label);
+  endtask
+
+  // Read CYCLES_LAST until it differs from the given value
+  task automatic wait_cycles_last_change(input logic [31:0] old_value, input longint unsigned limit,
+                                         output logic [31:0] value);
+    longint unsigned first;
+    first = clk_count;
+    forever begin
+      read_register(ADDRESS_CYCLES_LAST, value);
+      if (value != old_value)
+        break;
+      if (clk_count - first > limit)
+        fail($sformatf("CYCLES_LAST still %0d after %0d clk cycles", old_value, limit));
+      wait_lite(16);
+    end
+  endtask
+
+  function automatic longint unsigned status_accept_edge();
+    return sink_cycles.size() > 0 ? sink_cycles[sink_cycles.size() - 1] : 0;
+  endfunction
+
+  // Accesses placed on a given lite_clk edge, which report the edge of the address handshake
+  task automatic timed_read(input logic [11:0] address, input longint unsigned present, output logic [31:0] data,
+                            output longint unsigned taken);
+    int waited;
+
+    wait_until_cycle(present);
+    while (lite_clk)
+      @(negedge clk);
+    s_axil_araddr = address;
+    s_axil_arvalid = 1;
+    s_axil_rready = 1;
+    waited = 0;
+    while (!s_axil_arready) begin
+      lite_step();
+      waited++;
+      if (waited > AXIL_TIMEOUT)
+        fail($sformatf("no read address handshake at 0x%03x", address));
+    end
+    taken = clk_count;
+    lite_step();
+    s_axil_arvalid = 0;
+    while (!s_axil_rvalid) begin
+      lite_step();
+      waited++;
+      if (waited > AXIL_TIMEOUT)
+        fail($sformatf("no read response from 0x%03x", address));
+    end
+    data = s_axil_rdata;
+    check(s_axil_rresp == OKAY, $sformatf("read of 0x%03x got %s", address, response_name(s_axil_rresp)));
+    lite_step();
+    s_axil_rready = 0;
+  endtask
+
+  task automatic timed_write(input logic [11:0] address, input logic [31:0] data, input longint unsigned present,
+                             output longint unsigned taken);
+    bit address_done;
+    bit data_done;
+    int waited;
+
+    wait_until_cycle(present);
+    while (lite_clk)
+      @(negedge clk);
+    s_axil_awaddr = address;
+    s_axil_awvalid = 1;
+    s_axil_wdata = data;
+    s_axil_wstrb = 4'hF;
+    s_axil_wvalid = 1;
+    s_axil_bready = 1;
+    address_done = 0;
+    data_done = 0;
+    taken = 0;
+    waited = 0;
+    while (!(address_done && data_done)) begin
+      address_done |= s_axil_awready;
+      data_done |= s_axil_wready;
+      if (address_done && data_done)
+        taken = clk_count;
+      lite_step();
+      s_axil_awvalid = !address_done;
+      s_axil_wvalid = !data_done;
+      waited++;
+      if (waited > AXIL_TIMEOUT)
+        fail($sformatf("no write handshake at 0x%03x", address));
+    end
+    while (!s_axil_bvalid) begin
+      lite_step();
+      waited++;
+      if (waited > AXIL_TIMEOUT)
+        fail($sformatf("no write response from 0x%03x", address));
+    end
+    check(s_axil_bresp == OKAY, $sformatf("write to 0x%03x got %s", address, response_name(s_axil_bresp)));
+    lite_step();
+    s_axil_bready = 0;
+  endtask
+
+  task automatic test_iteration_irq();
+    logic [31:0] value;
+    longint unsigned limit;
+    longint unsigned rise_edges [4];
+    int rises_before;
+    int count;
+
+    load_case("iter4");
+    count = iteration_count(0);
+    if (count <= 0)
+      fail($sformatf("the case gives no iteration count at %0d lanes", lanes));
+    limit = 2 * count + 100000;
+    note($sformatf("%0d iterations of %0d clk cycles, only the iteration interrupt enabled", window_iterations[0],
+                   count));
+    expect_write(ADDRESS_IRQ_ENABLE, IRQ_ITERATION, OKAY);
+    expect_read(ADDRESS_CYCLES_LAST, 0, OKAY);
+    rises_before = irq_rises;
+    begin_window(0, 0);
+
+    for (int iteration = 0; iteration < 4; iteration++) begin
+      string label;
+      label = $sformatf("iteration %0d", iteration + 1);
+      wait_irq_rise(rises_before + iteration, limit, label);
+      rise_edges[iteration] = irq_rise_edge;
+      read_register(ADDRESS_IRQ_STATUS, value);
+      check(value == IRQ_ITERATION, $sformatf("%s: IRQ_STATUS 0x%08x, expected bit 2 alone", label, value));
+      read_register(ADDRESS_CYCLES_LAST, value);
+      check(value == count, $sformatf("%s: CYCLES_LAST %0d, the model gives %0d", label, value, count));
+      clear_irq(IRQ_ITERATION, label);
+      expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
+      note($sformatf("%s: irq at clk edge %0d, CYCLES_LAST %0d, cleared", label, rise_edges[iteration], value));
+    end
+
+    end_window(0);
+    check(status_accept_edge() > rise_edges[3],
+          $sformatf("status beat at clk edge %0d, the last iteration interrupt at %0d", status_accept_edge(),
+                    rise_edges[3]));
+    wait_clk(64);
+    expect_read(ADDRESS_IRQ_STATUS, IRQ_DONE, OKAY);
+    check(irq_rises == rises_before + 4 && !irq,
+          $sformatf("irq rose %0d times in a run of 4 iterations", irq_rises - rises_before));
+    note($sformatf("bit 2 set 4 times, bit 0 after the status beat at clk edge %0d", status_accept_edge()));
+  endtask
+
+  // Start the loaded window after a core reset, which also aborts the run before, so CYCLES_LAST is 0 until the
+  // first iteration ends
+  task automatic start_after_core_reset(output longint unsigned start_edge);
+    core_reset();
+    settle_after_reset();
+    prepare_window(0);
+    push_window(0);
+    wait_source_drained();
+    wait_clk(16);
+    expect_start(OKAY);
+    start_edge = write_handshake_cycle;
+  endtask
+
+  // Wait for the first iteration's interrupt, check that it came at the same offset from START as in the first
+  // run, and clear it
+  task automatic finish_probe_run(input longint unsigned start_edge, input int rises_before,
+                                  input longint unsigned limit, inout longint unsigned rise_offset,
+                                  input string label);
+    wait_irq_rise(rises_before, limit, label);
+    if (rise_offset == 0)
+      rise_offset = irq_rise_edge - start_edge;
+    else
+      check(irq_rise_edge - start_edge == rise_offset,
+            $sformatf("%s: irq rose %0d clk cycles after START, in the first run %0d", label,
+                      longint'(irq_rise_edge) - longint'(start_edge), rise_offset));
+    wait_clk(16);
+    expect_read(ADDRESS_IRQ_STATUS, IRQ_ITERATION, OKAY);
+    clear_irq(IRQ_ITERATION, label);
+  endtask
+
+  task automatic test_irq_set_clear();
+    logic [31:0] value;
+    longint unsigned start_edge;
+    longint unsigned present;
+    longint unsigned taken;
+    longint unsigned write_taken;
+    longint unsigned rise_offset;
+    longint unsigned old_offset;
+    longint unsigned new_offset;
+    longint unsigned target;
+    longint unsigned set_edge;
+    longint unsigned limit;
+    int read_latency;
+    int write_latency;
+    int rises_before;
+    int falls_before;
+    int count;
+    int probes;
+    int beats_before;
+
+    beats_before = sink_beats.size();
+    load_case("partial");
+    count = iteration_count(0);
+    if (count <= 0)
+      fail($sformatf("the case gives no iteration count at %0d lanes", lanes));
+    limit = 2 * count + 100000;
+
+    note("handshake latency of a read and a write presented while idle");
+    lite_step();
+    present = clk_count + 4 * LITE_CYCLE;
+    timed_read(ADDRESS_IRQ_ENABLE, present, value, taken);
+    read_latency = int'(taken - present);
+    lite_step();
+    present = clk_count + 4 * LITE_CYCLE;
+    timed_write(ADDRESS_IRQ_ENABLE, IRQ_ITERATION, present, taken);
+    write_latency = int'(taken - present);
+    note($sformatf("read handshake %0d and write handshake %0d clk cycles after they are presented", read_latency,
+                   write_latency));
+
+    // Each run looks at the first iteration only and starts from a core reset, so CYCLES_LAST changes from 0 in
+    // the cycle that sets bit 2
+    note("first run: CYCLES_LAST read back to back across the end of the iteration");
+    rise_offset = 0;
+    rises_before = irq_rises;
+    start_after_core_reset(start_edge);
+    wait_until_cycle(start_edge + count / 2);
+    old_offset = 0;
+    new_offset = 0;
+    while (new_offset == 0) begin
+      timed_read(ADDRESS_CYCLES_LAST, clk_count, value, taken);
+      if (value == 0)
+        old_offset = taken - start_edge;
+      else
+        new_offset = taken - start_edge;
+      if (clk_count > start_edge + limit)
+        fail("CYCLES_LAST did not change in the run");
+    end
+    check(value == count, $sformatf("CYCLES_LAST %0d, the model gives %0d", value, count));
+    note($sformatf("CYCLES_LAST 0 at %0d and %0d at %0d clk cycles after START", old_offset, value, new_offset));
+    finish_probe_run(start_edge, rises_before, limit, rise_offset, "first run");
+
+    // Halve the interval in which CYCLES_LAST changes, one read a run, down to one lite_clk cycle
+    probes = 0;
+    while (new_offset - old_offset > LITE_CYCLE) begin
+      target = old_offset + LITE_CYCLE * ((new_offset - old_offset) / (2 * LITE_CYCLE));
+      probes++;
+      if (probes > 4)
+        fail($sformatf("the change of CYCLES_LAST is not placed between %0d and %0d", old_offset, new_offset));
+      note($sformatf("probe run %0d: CYCLES_LAST read %0d clk cycles after START", probes, target));
+      rises_before = irq_rises;
+      start_after_core_reset(start_edge);
+      timed_read(ADDRESS_CYCLES_LAST, start_edge + target - read_latency, value, taken);
+      if (value == 0 && taken - start_edge > old_offset)
+        old_offset = taken - start_edge;
+      else if (value != 0 && taken - start_edge < new_offset)
+        new_offset = taken - start_edge;
+      note($sformatf("probe run %0d: CYCLES_LAST %0d at %0d", probes, value, taken - start_edge));
+      finish_probe_run(start_edge, rises_before, limit, rise_offset, $sformatf("probe run %0d", probes));
+    end
+    note($sformatf("CYCLES_LAST first shows the count %0d clk cycles after START, irq rises at %0d", new_offset,
+                   rise_offset));
+
+    // Bit 2 is taken in the set cycle like a write, so a read in that cycle returns the value before the set
+    note("read and write of 1 to IRQ_STATUS bit 2 both in the cycle that sets it");
+    rises_before = irq_rises;
+    falls_before = irq_falls;
+    start_after_core_reset(start_edge);
+    set_edge = start_edge + new_offset;
+    fork
+      timed_read(ADDRESS_IRQ_STATUS, set_edge - read_latency, value, taken);
+      timed_write(ADDRESS_IRQ_STATUS, IRQ_ITERATION, set_edge - write_latency, write_taken);
+    join
+    check(taken == set_edge && write_taken == set_edge,
+          $sformatf("read at clk edge %0d and write at %0d, not both in the set cycle %0d", taken, write_taken,
+                    set_edge));
+    check(value == 0, $sformatf("read in the set cycle gave IRQ_STATUS 0x%08x, expected the value before, 0", value));
+    check_irq_edge(1, rises_before, set_edge + LITE_CYCLE, "bit 2 set in the cycle of a write of 1");
+    expect_read(ADDRESS_IRQ_STATUS, IRQ_ITERATION, OKAY);
+    check(irq_falls == falls_before && irq, "irq fell after a set and a clear in one cycle");
+    check(irq_rise_edge - start_edge == rise_offset,
+          $sformatf("irq rose %0d clk cycles after START, in the first run %0d",
+                    longint'(irq_rise_edge) - longint'(start_edge), rise_offset));
+    note($sformatf("read and write at clk edge %0d: read 0x%08x, bit 2 stays set", set_edge, value));
+    clear_irq(IRQ_ITERATION, "set and clear in one cycle");
+
+    note("read and write of 1 to IRQ_STATUS bit 2 both one lite_clk cycle after it is set");
+    start_after_core_reset(start_edge);
+    set_edge = start_edge + new_offset;
+    fork
+      timed_read(ADDRESS_IRQ_STATUS, set_edge + LITE_CYCLE - read_latency, value, taken);
+      timed_write(ADDRESS_IRQ_STATUS, IRQ_ITERATION, set_edge + LITE_CYCLE - write_latency, write_taken);
+    join
+    check(taken == set_edge + LITE_CYCLE && write_taken == set_edge + LITE_CYCLE,
+          $sformatf("read at clk edge %0d and write at %0d, not both at %0d", taken, write_taken,
+                    set_edge + LITE_CYCLE));
+    check(value == IRQ_ITERATION, $sformatf("read one cycle after the set gave IRQ_STATUS 0x%08x, expected bit 2",
+                                            value));
+    wait_until_cycle(set_edge + 2 * LITE_CYCLE + IRQ_FOLLOW + 1);
+    check(!irq, "irq high after bit 2 was cleared one cycle after its set");
+    expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
+    note($sformatf("read and write at clk edge %0d: read 0x%08x, bit 2 cleared", set_edge + LITE_CYCLE, value));
+
+    note("core reset in the second iteration ends the last run");
+    core_reset();
+    settle_after_reset();
+    expect_idle_status("core reset in the second iteration");
+    check(sink_beats.size() == beats_before, "output beats from runs stopped in their second iteration");
+    expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
+    expect_write(ADDRESS_IRQ_ENABLE, 0, OKAY);
+  endtask
+
+  task automatic test_irq_mask();
+    logic [31:0] value;
+    longint unsigned start_edge;
+    int rises_before;
+    int count;
+
+    note("failure run with bits 0 and 1 enabled");
+    load_case("feature_pivot_fail");
+    expect_write(ADDRESS_IRQ_ENABLE, IRQ_DONE | IRQ_FAILURE, OKAY);
+    rises_before = irq_rises;
+    begin_window(0, 0);
+    end_window(0);
+    wait_clk(16);
+    expect_read(ADDRESS_IRQ_STATUS, IRQ_DONE | IRQ_FAILURE, OKAY);
+    check(irq && irq_rises == rises_before + 1 && irq_rise_edge > status_accept_edge(),
+          $sformatf("irq rose %0d times, last at clk edge %0d, status beat at %0d", irq_rises - rises_before,
+                    irq_rise_edge, status_accept_edge()));
+    clear_irq(IRQ_DONE | IRQ_FAILURE, "failure run");
+
+    note("complete run with bit 2 disabled");
+    clear_cases();
+    load_case("partial");
+    count = iteration_count(0);
+    if (count <= 0)
+      fail($sformatf("the case gives no iteration count at %0d lanes", lanes));
+    rises_before = irq_rises;
+    begin_window(0, 0);
+    start_edge = write_handshake_cycle;
+    wait_until_cycle(start_edge + count / 2);
+    wait_cycles_last_change(0, 2 * count, value);
+    check(value == count, $sformatf("CYCLES_LAST %0d, the model gives %0d", value, count));
+    read_register(ADDRESS_IRQ_STATUS, value);
+    check(value == IRQ_ITERATION, $sformatf("IRQ_STATUS 0x%08x after the iteration, expected bit 2 alone", value));
+    check(!irq && irq_rises == rises_before, "irq rose at the end of the iteration with bit 2 disabled");
+    note($sformatf("first iteration ended by clk edge %0d without irq", clk_count));
+
+    end_window(0);
+    wait_clk(16);
+    check(irq && irq_rises == rises_before + 1 && irq_rise_edge > status_accept_edge(),
+          $sformatf("irq rose %0d times, last at clk edge %0d, status beat at %0d", irq_rises - rises_before,
+                    irq_rise_edge, status_accept_edge()));
+    expect_read(ADDRESS_IRQ_STATUS, IRQ_DONE | IRQ_ITERATION, OKAY);
+    note($sformatf("irq at clk edge %0d, after the status beat at %0d", irq_rise_edge, status_accept_edge()));
+
+    note("bit 0 cleared, bit 2 still set and disabled");
+    clear_irq(IRQ_DONE, "bit 0 cleared");
+    expect_read(ADDRESS_IRQ_STATUS, IRQ_ITERATION, OKAY);
+    note("bit 2 enabled, then cleared");
+    enable_irq(IRQ_ALL, "bit 2 enabled");
+    clear_irq(IRQ_ITERATION, "bit 2 cleared");
+    expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
+    expect_write(ADDRESS_IRQ_ENABLE, 0, OKAY);
+  endtask
+
+  task automatic test_irq_core_reset();
+    longint unsigned limit;
+    longint unsigned reset_edge;
+    longint unsigned release_edge;
+    int rises_before;
+    int falls_before;
+    int beats_before;
+    int count;
+
+    note("failure run, which leaves bits 0 and 1 set");
+    load_case("feature_pivot_fail");
+    begin_window(0, 0);
+    end_window(0);
+    expect_read(ADDRESS_IRQ_STATUS, IRQ_DONE | IRQ_FAILURE, OKAY);
+
+    clear_cases();
+    load_case("partial");
+    count = iteration_count(0);
+    if (count <= 0)
+      fail($sformatf("the case gives no iteration count at %0d lanes", lanes));
+    limit = 2 * count + 100000;
+    expect_write(ADDRESS_IRQ_ENABLE, IRQ_ITERATION, OKAY);
+
+    note("core reset in the second iteration with bit 2 cleared and CYCLES_LAST holding the first count");
+    rises_before = irq_rises;
+    begin_window(0, 0);
+    wait_irq_rise(rises_before, limit, "first iteration");
+    expect_read(ADDRESS_IRQ_STATUS, IRQ_ALL, OKAY);
+    expect_read(ADDRESS_CYCLES_LAST, count, OKAY);
+    clear_irq(IRQ_ITERATION, "first iteration");
+    wait_clk(1000);
+    rises_before = irq_rises;
+    beats_before = sink_beats.size();
+    core_reset();
+    settle_after_reset();
+    expect_read(ADDRESS_IRQ_ENABLE, IRQ_ITERATION, OKAY);
+    expect_read(ADDRESS_IRQ_STATUS, IRQ_DONE | IRQ_FAILURE, OKAY);
+    expect_read(ADDRESS_CYCLES_LAST, 0, OKAY);
+    expect_idle_status("core reset in the second iteration");
+    expect_no_output(beats_before, 20000, "core reset in the second iteration");
+    expect_read(ADDRESS_IRQ_STATUS, IRQ_DONE | IRQ_FAILURE, OKAY);
+    check(irq_rises == rises_before && !irq, "irq rose after the core reset");
+    note("bits 0, 1 and enable kept, no bit 2 from the aborted iteration or the cleared CYCLES_LAST");
+
+    note("core reset in the second iteration with bit 2 set");
+    rises_before = irq_rises;
+    begin_window(0, 0);
+    wait_irq_rise(rises_before, limit, "first iteration");
+    expect_read(ADDRESS_IRQ_STATUS, IRQ_ALL, OKAY);
+    wait_clk(1000);
+    falls_before = irq_falls;
+    rises_before = irq_rises;
+
+    // Place the reset by hand to know the edges at which it starts and stops acting
+    wait_clk(1);
+    rst_n = 0;
+    reset_edge = clk_count;
+    wait_clk(CORE_RESET_MIN);
+    rst_n = 1;
+    release_edge = clk_count;
+    settle_after_reset();
+    check(irq_falls == falls_before + 1 && irq_rises == rises_before + 1,
+          $sformatf("irq fell %0d and rose %0d times over the core reset", irq_falls - falls_before,
+                    irq_rises - rises_before));
+    check(irq_fall_edge >= reset_edge && irq_fall_edge <= reset_edge + CORE_RESET_DELAY,
+          $sformatf("irq fell at clk edge %0d, the core reset acts from %0d", irq_fall_edge,
+                    reset_edge + CORE_RESET_DELAY));
+    check(irq_rise_edge >= release_edge + CORE_RESET_DELAY
+          && irq_rise_edge <= release_edge + CORE_RESET_DELAY + IRQ_FOLLOW,
+          $sformatf("irq rose at clk edge %0d, the core reset acts until %0d", irq_rise_edge,
+                    release_edge + CORE_RESET_DELAY));
+    note($sformatf("irq low from clk edge %0d to %0d, the core reset acting from %0d to %0d", irq_fall_edge,
+                   irq_rise_edge, reset_edge + CORE_RESET_DELAY, release_edge + CORE_RESET_DELAY));
+    expect_read(ADDRESS_IRQ_ENABLE, IRQ_ITERATION, OKAY);
+    expect_read(ADDRESS_IRQ_STATUS, IRQ_ALL, OKAY);
+    expect_read(ADDRESS_CYCLES_LAST, 0, OKAY);
+    check(irq, "irq low after a core reset with bit 2 set and enabled");
+    expect_idle_status("core reset with bit 2 set");
+    clear_irq(IRQ_ALL, "bits kept over the core reset");
+    expect_write(ADDRESS_IRQ_ENABLE, 0, OKAY);
+  endtask
+
+  task automatic test_irq_lite_reset();
+    logic [31:0] value;
+    longint unsigned limit;
+    int rises_before;
+    int count;
+
+    note("failure run, which leaves bits 0 and 1 set");
+    load_case("feature_pivot_fail");
+    begin_window(0, 0);
+    end_window(0);
+    expect_read(ADDRESS_IRQ_STATUS, IRQ_DONE | IRQ_FAILURE, OKAY);
+
+    clear_cases();
+    load_case("partial");
+    count = iteration_count(0);
+    if (count <= 0)
+      fail($sformatf("the case gives no iteration count at %0d lanes", lanes));
+    limit = 2 * count + 100000;
+    enable_irq(IRQ_ALL, "bits 0 and 1 enabled");
+
+    note("control reset in the first iteration");
+    begin_window(0, 0);
+    wait_source_drained();
+    wait_clk(2000);
+    check(runs_started == window_runs_base + 1, "the run has not started");
+    lite_reset();
+    settle_after_reset();
+    check(!irq, "irq high after the control reset");
+    expect_read(ADDRESS_IRQ_ENABLE, 0, OKAY);
+    expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
+    expect_read(ADDRESS_ITERATIONS, 1, OKAY);
+    expect_read(ADDRESS_CYCLES_LAST, 0, OKAY);
+    read_register(ADDRESS_STATUS, value);
+    check(value[STATUS_BUSY], $sformatf("STATUS 0x%08x after a control reset in the run", value));
+
+    note("the first iteration after the control reset sets bit 2");
+    rises_before = irq_rises;
+    expect_write(ADDRESS_IRQ_ENABLE, IRQ_ITERATION, OKAY);
+    wait_irq_rise(rises_before, limit, "first iteration");
+    expect_read(ADDRESS_IRQ_STATUS, IRQ_ITERATION, OKAY);
+    expect_read(ADDRESS_CYCLES_LAST, count, OKAY);
+    note($sformatf("irq at clk edge %0d", irq_rise_edge));
+
+    // Hold the reset until after the status beat, so the second iteration and the end of the run both fall in it
+    note("control reset from the second iteration to after the end of the run");
+    wait_clk(1000);
+    lite_step();
+    lite_rst_n = 0;
+    wait_packets(window_packet_base + 1, run_limit(0));
+    wait_clk(200);
+    lite_rst_n = 1;
+    settle_after_reset();
+    check(!irq, "irq high after the control reset");
+    expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
+    expect_read(ADDRESS_IRQ_ENABLE, 0, OKAY);
+    end_window(0);
+    expect_read(ADDRESS_CYCLES_LAST, count, OKAY);
+    expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
+    rises_before = irq_rises;
+    expect_write(ADDRESS_IRQ_ENABLE, IRQ_ALL, OKAY);
+    wait_clk(64);
+    check(irq_rises == rises_before && !irq, "irq rose for an event lost in the control reset");
+    note("bit 2 from the first iteration cleared, the second iteration and the end of the run set nothing");
+    expect_write(ADDRESS_IRQ_ENABLE, 0, OKAY);
+  endtask
+
+  // A START written before its window waits for the window, and the run launches in a fixed clk cycle after the
+  // window's last packet, so that packet sets the clk cycle of every iteration end. Within a packet of two-beat
+  // words the input takes a beat every second cycle, so the whole last packet is held back: it follows the others
+  // after 8 and then 9 idle clk cycles. The two runs end their first iteration at the two phases of lite_clk, so
+  // one of them sets bit 2 in the first and the other in the second cycle of the iteration event. The irq edge
+  // then moves by one clk cycle against the run start between the two runs, which shows both phases were taken.
+  task automatic test_irq_phase();
+    logic [31:0] value;
+    longint unsigned limit;
+    longint unsigned offsets [2];
+    int accepted_before;
+    int rises_before;
+    int count;
+    int last;
+    int split;
+
+    load_case("partial");
+    count = iteration_count(0);
+    if (count <= 0)
+      fail($sformatf("the case gives no iteration count at %0d lanes", lanes));
+    limit = 2 * count + 100000;
+    last = window_last[0];
+    split = last;
+    while (split > window_first[0] && !input_beats[split - 1][128])
+      split--;
+    note($sformatf("the last packet has %0d of the window's %0d beats", last - split + 1,
+                   last - window_first[0] + 1));
+    expect_write(ADDRESS_IRQ_ENABLE, IRQ_ITERATION, OKAY);
+
+    for (int delay = 0; delay < 2; delay++) begin
+      string label;
+      label = $sformatf("last packet after %0d idle clk cycles", 8 + delay);
+      core_reset();
+      settle_after_reset();
+      rises_before = irq_rises;
+      prepare_window(0);
+      start_run(label);
+      for (int i = window_first[0]; i < split; i++)
+        source_queue.push_back(input_beats[i]);
+      wait_source_drained();
+      wait_clk(4 + delay);
+      accepted_before = input_accepted;
+      for (int i = split; i <= last; i++)
+        source_queue.push_back(input_beats[i]);
+      wait_input_accepted(accepted_before + last - split + 1);
+      wait_irq_rise(rises_before, limit, label);
+      offsets[delay] = irq_rise_edge - run_start_cycle;
+      read_register(ADDRESS_IRQ_STATUS, value);
+      check(value == IRQ_ITERATION, $sformatf("%s: IRQ_STATUS 0x%08x, expected bit 2 alone", label, value));
+      read_register(ADDRESS_CYCLES_LAST, value);
+      check(value == count, $sformatf("%s: CYCLES_LAST %0d, the model gives %0d", label, value, count));
+      clear_irq(IRQ_ITERATION, label);
+      note($sformatf("%s: run start at clk edge %0d, irq %0d clk cycles later", label, run_start_cycle,
+                     offsets[delay]));
+    end
+    check(offsets[1] == offsets[0] + 1 || offsets[0] == offsets[1] + 1,
+          $sformatf("irq %0d and %0d clk cycles after the run start, not one cycle apart", offsets[0], offsets[1]));
+
+    core_reset();
+    settle_after_reset();
+    expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
+    expect_write(ADDRESS_IRQ_ENABLE, 0, OKAY);
+  endtask
+
+  // Between the parts of a run: a core reset, which also clears CYCLES_LAST, no case loaded, and no interrupt
+  // bit set or enabled
+  task automatic irq_next_part(input string name);
+    core_reset();
+    settle_after_reset();
+    clear_cases();
+    expect_write(ADDRESS_IRQ_STATUS, IRQ_ALL, OKAY);
+    expect_write(ADDRESS_IRQ_ENABLE, 0, OKAY);
+    expect_read(ADDRESS_IRQ_STATUS, 0, OKAY);
+    wait_clk(16);
+    check(!irq, $sformatf("irq high before %s", name));
+    note($sformatf("part: %s", name));
+  endtask
+
   // Main sequence
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2067,6 +2755,22 @@
       "lite_reset": test_lite_reset();
       "reset_min": test_reset_min();
       "stream_reset": test_stream_reset();
+      "irq": begin
+        irq_next_part("set and clear");
+        test_irq_set_clear();
+        irq_next_part("both lite_clk phases");
+        test_irq_phase();
+        irq_next_part("bit 2 disabled");
+        test_irq_mask();
+        irq_next_part("four iterations");
+        test_iteration_irq();
+      end
+      "irq_resets": begin
+        irq_next_part("core reset");
+        test_irq_core_reset();
+        irq_next_part("control reset");
+        test_irq_lite_reset();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 `ifdef IUE_GATE_PROBE
