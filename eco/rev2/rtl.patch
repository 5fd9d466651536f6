diff -ruN a/rtl/bank_pair.sv b/rtl/bank_pair.sv
--- a/rtl/bank_pair.sv
+++ b/rtl/bank_pair.sv
@@ -25,6 +25,7 @@
   localparam int WRITE_DISTANCE = 5;
 
   logic                        bank_clk;
+  logic [1:0]                  macro_clk;
   logic                        init_active;
   logic [7:0]                  init_address;
   logic [READ_LATENCY-2:0]     busy;
@@ -121,6 +122,8 @@
   );
 
   // PIN REGISTERS
+  // The bank clock runs in the cycle in which a request is set up and in the two after it, so the
+  // chip-enable and write-enable registers clear in the cycle after their access.
   always_ff @(posedge bank_clk) begin
     if (rst) begin
       ce_pin <= '0;
@@ -135,9 +138,27 @@
     end
   end
 
+  // MACRO CLOCKS
+  // Each macro's gate opens on its own chip-enable pin register, so that the macro sees an edge
+  // only in a cycle in which its chip enable stands at its pins. The enable holds no reset term:
+  // the pin registers clear in reset and the macros hold nothing that the reset clears.
+  clock_gate u_cg_macro_a (
+    .clk         (clk),
+    .enable      (ce_pin[0]),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk[0])
+  );
+
+  clock_gate u_cg_macro_b (
+    .clk         (clk),
+    .enable      (ce_pin[1]),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk[1])
+  );
+
   // MACROS
   sram_256x128 u_bank_a (
-    .clk   (bank_clk),
+    .clk   (macro_clk[0]),
     .ce    (ce_pin[0]),
     .we    (we_pin[0]),
     .addr  (address_pin[0]),
@@ -146,7 +167,7 @@
   );
 
   sram_256x128 u_bank_b (
-    .clk   (bank_clk),
+    .clk   (macro_clk[1]),
     .ce    (ce_pin[1]),
     .we    (we_pin[1]),
     .addr  (address_pin[1]),
diff -ruN a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -46,7 +46,7 @@
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h50534E52;
-  localparam logic [3:0]  REVISION = 4'd1;
+  localparam logic [3:0]  REVISION = 4'd2;
 
   // Global registers at 0x000
   localparam logic [2:0] ADDRESS_ID = 3'd0;
diff -ruN a/rtl/line_control.sv b/rtl/line_control.sv
--- a/rtl/line_control.sv
+++ b/rtl/line_control.sv
@@ -74,13 +74,15 @@
   // A strobe that rises while this line is in reset waits, and makes its event in the first cycle
   // after release, so that a write accepted during a reset of this domain alone is not lost. The
   // configuration domain's reset clears a waiting load together with the index that it would take.
+  // The waiting flag runs on the pipeline clock, which the reset and the event keep open whenever
+  // the flag can change, so it costs no edge in idle.
   always_ff @(posedge clk) begin
     load_previous <= cfg_sync_load;
   end
 
   assign load_strobe = cfg_sync_load && !load_previous;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge pipe_clk) begin
     if (axil_rst) begin
       load_waiting <= 1'b0;
     end else begin
