diff -ruN a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -35,6 +35,7 @@
   output logic [LINES-1:0][15:0] cfg_hlog_offset,
   input  logic                   st_init_done,
   input  logic                   st_compute_reset,
+  input  logic                   st_report_busy,
   input  logic [15:0]            st_dropped,
   input  logic [15:0]            st_cut,
   input  logic [LINES-1:0][3:0]  st_sync_index,
@@ -45,6 +46,7 @@
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h50534E52;
+  localparam logic [3:0]  REVISION = 4'd1;
 
   // Global registers at 0x000
   localparam logic [2:0] ADDRESS_ID = 3'd0;
@@ -211,8 +213,8 @@
     if (read_address[11:5] == 7'd0) begin
       case (read_address[4:2])
         ADDRESS_ID: read_data = BLOCK_ID;
-        ADDRESS_PARAMS: read_data = 32'(LINES);
-        ADDRESS_STATUS: read_data = {30'd0, st_compute_reset, st_init_done};
+        ADDRESS_PARAMS: read_data = {20'd0, REVISION, 8'(LINES)};
+        ADDRESS_STATUS: read_data = {29'd0, st_report_busy, st_compute_reset, st_init_done};
         ADDRESS_DROPPED: read_data = {16'd0, st_dropped};
         ADDRESS_CUT: read_data = {16'd0, st_cut};
         default: read_data = '0;
diff -ruN a/rtl/purslane_snr.sv b/rtl/purslane_snr.sv
--- a/rtl/purslane_snr.sv
+++ b/rtl/purslane_snr.sv
@@ -138,6 +138,7 @@
   // STATUS
   logic                   st_init_done;
   logic                   st_compute_reset;
+  logic                   st_report_busy;
   logic [15:0]            st_dropped;
   logic [15:0]            st_cut;
   logic [LINES-1:0][3:0]  st_sync_index;
@@ -401,7 +402,8 @@
     .rpt_tdata         (rpt_tdata),
     .rpt_tvalid        (rpt_tvalid),
     .rpt_tready        (rpt_tready),
-    .rpt_tlast         (rpt_tlast)
+    .rpt_tlast         (rpt_tlast),
+    .report_busy       (st_report_busy)
   );
 
   // CONFIGURATION
@@ -441,6 +443,7 @@
     .cfg_hlog_offset     (cfg_hlog_offset),
     .st_init_done        (st_init_done),
     .st_compute_reset    (st_compute_reset),
+    .st_report_busy      (st_report_busy),
     .st_dropped          (st_dropped),
     .st_cut              (st_cut),
     .st_sync_index       (st_sync_index),
diff -ruN a/rtl/report_engine.sv b/rtl/report_engine.sv
--- a/rtl/report_engine.sv
+++ b/rtl/report_engine.sv
@@ -26,7 +26,8 @@
   output logic [31:0]            rpt_tdata,
   output logic                   rpt_tvalid,
   input  logic                   rpt_tready,
-  output logic                   rpt_tlast
+  output logic                   rpt_tlast,
+  output logic                   report_busy
 );
 
   localparam int FIFO_DEPTH = 16;
@@ -54,8 +55,10 @@
   logic [CREDIT_BITS-1:0] credit;
   logic                   report_clk;
   logic                   report_clock_enable;
+  logic                   report_active;
 
-  assign report_clock_enable = rst | (|close_valid) | (|waiting) | (state != IDLE) | (credit != CREDIT_BITS'(FIFO_DEPTH)) | rpt_tvalid;
+  assign report_active = (|waiting) | (state != IDLE) | (credit != CREDIT_BITS'(FIFO_DEPTH)) | rpt_tvalid;
+  assign report_clock_enable = rst | (|close_valid) | report_active;
 
   clock_gate u_cg_report (
     .clk         (clk),
@@ -64,6 +67,11 @@
     .gated_clk   (report_clk)
   );
 
+  // REPORT BUSY
+  // From the state registers and masked by the reset, so that it reads 0 while the reset
+  // holds and the registers clear; the gate's enable holds the reset and the close strobe.
+  assign report_busy = report_active & ~rst;
+
   // WAITING REPORTS
   // These flags run on the free clock because they open the gate.
   logic [LINES-1:0]     startable;
