--- a/tb/purslane_snr_tb.sv
+++ b/tb/purslane_snr_tb.sv
@@ -130,6 +130,10 @@
   logic [39:0] expected [EXPECT_WORDS];
   bit loaded = 1'b0;
   bit finished = 1'b0;
+  // Read by the SRAM clock monitors bound into the design: the idle run's measured interval, and
+  // the last clk cycle before the verdict, in which they print their totals.
+  bit idle_measured = 1'b0;
+  bit run_ending = 1'b0;
   int error_count = 0;
 
   // expected packets in file order
@@ -1346,7 +1350,7 @@
       $display("NOTE longest drain of a packet that met back-pressure: %0d cycles", drain_stalled_max);
     end
     check_report_busy();
-    finish_run();
+    run_ending = 1'b1;
   endtask
 
   // Starts the command in word stim[program_counter]; a command that takes no cycle completes here.
@@ -1435,8 +1439,14 @@
       OP_MARK: begin
         mark = command[87:80];
         case (mark)
-          8'd0: $display("FIGURE idle_start_ns %0d", $time);
-          8'd1: $display("FIGURE idle_end_ns %0d", $time);
+          8'd0: begin
+            $display("FIGURE idle_start_ns %0d", $time);
+            idle_measured = 1'b1;
+          end
+          8'd1: begin
+            $display("FIGURE idle_end_ns %0d", $time);
+            idle_measured = 1'b0;
+          end
           8'd2: $display("FIGURE load_start_ns %0d", $time);
           8'd3: $display("FIGURE load_end_ns %0d", $time);
           default: fail_fatal($sformatf("MARK command %0d has unknown name %0d", program_counter - 1, mark));
@@ -1651,8 +1661,11 @@
   endtask
 
   // EVERY CLK EDGE
+  // The verdict comes one cycle after the end of the test, so that the monitors print first.
   always @(posedge clk) begin
-    if (loaded && !finished) begin
+    if (run_ending) begin
+      finish_run();
+    end else if (loaded && !finished) begin
       sample_resets();
       if (cycle >= FIRST_STREAM_CHECK) begin
         check_stream();
