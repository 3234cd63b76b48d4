diff -ru a/rtl/iue.sv b/rtl/iue.sv
--- a/rtl/iue.sv
+++ b/rtl/iue.sv
@@ -73,6 +73,7 @@
   logic [2:0]               start_iterations;
   logic                     start_acknowledge;
   logic                     irq_level;
+  logic                     iteration_event;
   logic                     core_in_reset;
   logic                     busy;
   logic                     waiting;
@@ -101,6 +102,7 @@
   logic [2:0]               engine_iterations_done;
   logic [31:0]              engine_cycles_last;
   logic [31:0]              engine_cycles_max;
+  logic                     engine_iteration_end;
 
   logic                     mem_write_valid;
   logic [2:0]               mem_write_select;
@@ -183,6 +185,7 @@
     .iterations        (start_iterations),
     .start_acknowledge (start_acknowledge),
     .irq_level         (irq_level),
+    .iteration_event   (iteration_event),
     .core_in_reset     (core_in_reset),
     .busy              (busy),
     .waiting           (waiting),
@@ -229,6 +232,8 @@
     .engine_iterations_done (engine_iterations_done),
     .engine_cycles_last     (engine_cycles_last),
     .engine_cycles_max      (engine_cycles_max),
+    .engine_iteration_end   (engine_iteration_end),
+    .iteration_event        (iteration_event),
     .output_start           (output_start),
     .output_done            (output_done),
     .result_code            (result_code),
@@ -299,6 +304,7 @@
     .engine_iterations_done (engine_iterations_done),
     .engine_cycles_last     (engine_cycles_last),
     .engine_cycles_max      (engine_cycles_max),
+    .engine_iteration_end   (engine_iteration_end),
     .stream_write_valid     (mem_write_valid),
     .stream_write_select    (mem_write_select),
     .stream_write_address   (mem_write_address),
diff -ru a/rtl/iue_csr.sv b/rtl/iue_csr.sv
--- a/rtl/iue_csr.sv
+++ b/rtl/iue_csr.sv
@@ -28,6 +28,7 @@
   output logic [2:0]  iterations,
   input  logic        start_acknowledge,
   output logic        irq_level,
+  input  logic        iteration_event,
 
   input  logic        core_in_reset,
   input  logic        busy,
@@ -76,10 +77,10 @@
   logic        commit_start;
   logic        commit_store;
   logic [2:0]  iterations_register;
-  logic [1:0]  irq_enable;
-  logic [1:0]  irq_status;
-  logic [1:0]  irq_set;
-  logic [1:0]  irq_clear;
+  logic [2:0]  irq_enable;
+  logic [2:0]  irq_status;
+  logic [2:0]  irq_set;
+  logic [2:0]  irq_clear;
   logic        done_seen;
   logic [31:0] status_value;
   logic [31:0] read_value;
@@ -204,10 +205,11 @@
     end
   end
 
-  // Set interrupt bits on the rising done level
+  // Set interrupt bits on the rising done level and on the iteration event
   assign irq_set[0] = done && !done_seen;
   assign irq_set[1] = done && !done_seen && result_code != 4'd0;
-  assign irq_clear = commit_store && write_word == WORD_IRQ_STATUS ? write_data[1:0] : 2'b00;
+  assign irq_set[2] = iteration_event;
+  assign irq_clear = commit_store && write_word == WORD_IRQ_STATUS ? write_data[2:0] : 3'b000;
 
   always_ff @(posedge clk) begin
     done_seen <= done;
@@ -217,15 +219,15 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       iterations_register <= 3'd1;
-      irq_enable <= 2'b00;
-      irq_status <= 2'b00;
+      irq_enable <= 3'b000;
+      irq_status <= 3'b000;
       irq_level <= 1'b0;
     end else begin
       if (commit_store && write_word == WORD_ITERATIONS) begin
         iterations_register <= write_data[2:0];
       end
       if (commit_store && write_word == WORD_IRQ_ENABLE) begin
-        irq_enable <= write_data[1:0];
+        irq_enable <= write_data[2:0];
       end
       irq_status <= (irq_status & ~irq_clear) | irq_set;
       irq_level <= |(irq_status & irq_enable);
@@ -243,8 +245,8 @@
       WORD_CONTROL: read_value = 32'd0;
       WORD_ITERATIONS: read_value = {29'd0, iterations_register};
       WORD_STATUS: read_value = status_value;
-      WORD_IRQ_ENABLE: read_value = {30'd0, irq_enable};
-      WORD_IRQ_STATUS: read_value = {30'd0, irq_status};
+      WORD_IRQ_ENABLE: read_value = {29'd0, irq_enable};
+      WORD_IRQ_STATUS: read_value = {29'd0, irq_status};
       WORD_CYCLES_LAST: read_value = cycles_last;
       WORD_CYCLES_MAX: read_value = cycles_max;
       WORD_CYCLES_RUN: read_value = cycles_run;
diff -ru a/rtl/iue_engine.sv b/rtl/iue_engine.sv
--- a/rtl/iue_engine.sv
+++ b/rtl/iue_engine.sv
@@ -21,6 +21,7 @@
   output logic [2:0]               engine_iterations_done,
   output logic [31:0]              engine_cycles_last,
   output logic [31:0]              engine_cycles_max,
+  output logic                     engine_iteration_end,
 
   input  logic                     stream_write_valid,
   input  logic [2:0]               stream_write_select,
@@ -129,6 +130,7 @@
     .engine_iterations_done (engine_iterations_done),
     .engine_cycles_last     (engine_cycles_last),
     .engine_cycles_max      (engine_cycles_max),
+    .engine_iteration_end   (engine_iteration_end),
     .stream_start           (start_descriptor),
     .stream_stop            (stop),
     .micro                  (micro),
diff -ru a/rtl/iue_run_control.sv b/rtl/iue_run_control.sv
--- a/rtl/iue_run_control.sv
+++ b/rtl/iue_run_control.sv
@@ -25,6 +25,8 @@
   input  logic [2:0]  engine_iterations_done,
   input  logic [31:0] engine_cycles_last,
   input  logic [31:0] engine_cycles_max,
+  input  logic        engine_iteration_end,
+  output logic        iteration_event,
 
   output logic        output_start,
   input  logic        output_done,
@@ -41,6 +43,8 @@
   logic take;
   logic launch;
   logic engine_running;
+  logic iteration_flag;
+  logic iteration_hold;
 
   // Stretch the in-reset level by one cycle so that the control side always sees it.
   always_ff @(posedge clk) begin
@@ -116,9 +120,15 @@
         result_code <= engine_result_code;
         result_index <= engine_result_index;
         iter_done <= engine_iterations_done;
-        cycles_last <= engine_cycles_last;
         cycles_max <= engine_cycles_max;
       end
+
+      // Load the count one cycle after the engine took it. The run end does not load it, so a run that completes
+      // no iteration leaves the count of an earlier one.
+      if (engine_iteration_end) begin
+        cycles_last <= engine_cycles_last;
+      end
+
       if (launch) begin
         cycles_run <= 32'd1;
       end else if (run_active && !(&cycles_run)) begin
@@ -127,4 +137,21 @@
     end
   end
 
+  // Raise the iteration event for the two cycles after the count is loaded
+  // lite_clk rises with every second clk edge, so exactly one of its edges samples the event, and it is the first
+  // edge that samples the new count. A load on a lite_clk edge is seen by the next one, and a load between two is
+  // seen by the following one. A core reset clears the count and the event together, so the bit is never set for a
+  // count that CYCLES_LAST does not show.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      iteration_flag <= 1'b0;
+      iteration_hold <= 1'b0;
+    end else begin
+      iteration_flag <= engine_iteration_end;
+      iteration_hold <= iteration_flag;
+    end
+  end
+
+  assign iteration_event = iteration_flag || iteration_hold;
+
 endmodule
diff -ru a/rtl/iue_seq.sv b/rtl/iue_seq.sv
--- a/rtl/iue_seq.sv
+++ b/rtl/iue_seq.sv
@@ -17,6 +17,7 @@
   output logic [2:0]               engine_iterations_done,
   output logic [31:0]              engine_cycles_last,
   output logic [31:0]              engine_cycles_max,
+  output logic                     engine_iteration_end,
 
   output stream_start_t            stream_start,
   output logic                     stream_stop,
@@ -110,6 +111,7 @@
   commit_t         commit;
   logic            nan_failed;
   logic            finishing;
+  logic            iteration_ending;
   logic [31:0]     cycle;
   logic [31:0]     iteration_begin;
   logic [31:0]     iteration_cycles;
@@ -499,6 +501,7 @@
   assign stop_issue = nan_failed || (issue && (ir.ctrl_op == CTRL_END || pivot_failed));
 
   assign finishing = running && commit.valid && (commit.op == CTRL_END || commit.pivot_failed || nan_failed);
+  assign iteration_ending = running && commit.valid && commit.op == CTRL_ITER_END;
 
   // Count cycles and frame iterations
   assign iteration_cycles = cycle - iteration_begin;
@@ -534,7 +537,7 @@
       engine_cycles_max <= '0;
     end else begin
       engine_done <= finishing;
-      if (running && commit.valid && commit.op == CTRL_ITER_END) begin
+      if (iteration_ending) begin
         engine_iterations_done <= engine_iterations_done + 3'd1;
         engine_cycles_last <= iteration_cycles;
         if (iteration_cycles > engine_cycles_max) begin
@@ -552,4 +555,13 @@
     end
   end
 
+  // Flag the cycle after the engine took an iteration's count
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      engine_iteration_end <= 1'b0;
+    end else begin
+      engine_iteration_end <= iteration_ending;
+    end
+  end
+
 endmodule
