--- a/tb/purslane_snr_tb.sv
+++ b/tb/purslane_snr_tb.sv
@@ -14,6 +14,8 @@
   localparam int MAX_POLLS = 1000;
   localparam logic [31:0] OVERRUN_WORD = 32'h07FF_FFFF;
   localparam logic [11:0] STATUS_ADDRESS = 12'h008;
+  localparam int MAX_CLOSES = 4096;
+  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
 
   // STIMULUS OPCODES
   localparam logic [7:0] OP_SYM = 8'h01;
@@ -25,11 +27,14 @@
   localparam logic [7:0] OP_TREADY = 8'h07;
   localparam logic [7:0] OP_WAIT_INIT = 8'h08;
   localparam logic [7:0] OP_MARK = 8'h09;
+  localparam logic [7:0] OP_ALIGN = 8'h0A;
+  localparam logic [7:0] OP_POLL = 8'h0B;
   localparam logic [7:0] OP_END = 8'hFF;
 
   // EXPECTED RECORD KINDS
   localparam logic [3:0] KIND_PACKET = 4'h1;
   localparam logic [3:0] KIND_BEAT = 4'h2;
+  localparam logic [3:0] KIND_CLOSE = 4'h3;
   localparam logic [3:0] KIND_END = 4'hF;
 
   // PACKET STATES
@@ -136,6 +141,16 @@
   int next_packet [4];
   longint close_cycle [int unsigned];
 
+  // every window close in tone order, with its clk edge C once driven
+  int close_count = 0;
+  logic [31:0] close_tone [MAX_CLOSES];
+  int close_line [MAX_CLOSES];
+  bit close_optional [MAX_CLOSES];
+  longint close_edge [MAX_CLOSES];
+  int close_number [int unsigned];
+  // clk edge E of the last beat of each received packet, by closing tone
+  longint close_last_beat [int unsigned];
+
   // CLOCKS
   real period_ns;
   real high_ns;
@@ -296,6 +311,8 @@
         OP_TREADY: estimate += 0;
         OP_WAIT_INIT: estimate += 4000;
         OP_MARK: estimate += 0;
+        OP_ALIGN: estimate += longint'(word[119:104]);
+        OP_POLL: estimate += 100;
         OP_END: stim_ended = 1'b1;
         default: begin
           fail_fatal($sformatf("stimulus word %0d has unknown opcode %02h", index, word[127:120]));
@@ -324,6 +341,22 @@
       end
       if (record[39:36] == KIND_END) begin
         expect_ended = 1'b1;
+      end else if (record[39:36] == KIND_CLOSE) begin
+        if (close_count >= MAX_CLOSES) begin
+          fail_fatal("too many expected closes");
+          return;
+        end
+        if (close_count != 0 && record[31:0] <= close_tone[close_count - 1]) begin
+          fail_fatal($sformatf("expected close at record %0d is out of tone order", index));
+          return;
+        end
+        close_tone[close_count] = record[31:0];
+        close_line[close_count] = int'(record[34:33]);
+        close_optional[close_count] = record[32];
+        close_edge[close_count] = -1;
+        close_number[record[31:0]] = close_count;
+        close_count++;
+        index++;
       end else if (record[39:36] == KIND_PACKET) begin
         if (packet_count >= MAX_PACKETS) begin
           fail_fatal("too many expected packets");
@@ -350,6 +383,14 @@
         return;
       end
     end
+    // STATUS [2] is judged from the closes, so every packet's close must be listed
+    for (int packet = 0; packet < packet_count; packet++) begin
+      if (!close_number.exists(expected[packet_record[packet]][31:0])) begin
+        fail_fatal($sformatf("expected packet %0d has no close record for its closing tone %0d", packet,
+                             expected[packet_record[packet]][31:0]));
+        return;
+      end
+    end
     for (int line = 0; line < 4; line++) begin
       next_packet[line] = 0;
     end
@@ -370,16 +411,30 @@
   bit axil_known = 1'b0;
   longint last_progress = 0;
 
+  // clk edges R at which rst_n is first low and F at which it is first high again
+  longint reset_fall [$];
+  longint reset_rise [$];
+  bit axil_reset_seen = 1'b0;
+
   task automatic sample_resets();
     rst_history = {rst_history[6:0], rst_n};
     if (cycle > RESET_CYCLES && rst_history[4:0] == 5'b11111) begin
       stream_known = 1'b1;
     end
+    if (rst_history[1:0] == 2'b10) begin
+      reset_fall.push_back(cycle);
+    end
+    if (rst_history[1:0] == 2'b01) begin
+      reset_rise.push_back(cycle);
+    end
     if (axil_edge) begin
       axil_history = {axil_history[6:0], axil_rst_n};
       if (cycle > RESET_CYCLES && axil_history[4:0] == 5'b11111) begin
         axil_known = 1'b1;
       end
+      if (!axil_history[2]) begin
+        axil_reset_seen = 1'b1;
+      end
     end
   endtask
 
@@ -464,6 +519,7 @@
       fail($sformatf("%s received but its closing tone was never driven", describe(current_packet)));
       return;
     end
+    close_last_beat[closing_tone] = cycle;
     drain = cycle - close_cycle[closing_tone];
     // A stall lets reports of several lines queue up; after DRAIN_SETTLE cycles of rpt_tready high
     // the queue has drained, since windows close at most once every 4,096 cycles.
@@ -580,6 +636,259 @@
     end
   endtask
 
+  // REPORT BUSY
+  // Every read of STATUS is kept with the clk edge that accepted its address and judged at END,
+  // once the run's closes, last beats and resets are known. A report holds bit 2 from C + 4 to
+  // the edge E of its last beat, a report replaced while waiting holds it until the close that
+  // replaces it, and rst_n drops every report at R + 2; from R + 2 to F + 1 bit 1 reads 1 and
+  // bit 2 reads 0. A close listed as optional whose packet never came may not have happened, so
+  // a read that only such a close could hold at 1 is not judged.
+  localparam int EDGE_KINDS = 11;
+  localparam int EDGE_RISE_BEFORE = 0;
+  localparam int EDGE_RISE_AT = 1;
+  localparam int EDGE_FALL_AT = 2;
+  localparam int EDGE_FALL_AFTER = 3;
+  localparam int EDGE_RESET_BEFORE = 4;
+  localparam int EDGE_RESET_AT = 5;
+  localparam int EDGE_RELEASE_BEFORE = 6;
+  localparam int EDGE_RELEASE_AT = 7;
+  localparam int EDGE_AXIL_RELEASE = 8;
+  localparam int EDGE_MEET_HELD = 9;
+  localparam int EDGE_MEET_GAP = 10;
+
+  longint status_edge [$];
+  logic [2:1] status_bits [$];
+  bit status_after_axil [$];
+  logic [EDGE_KINDS-1:0] edges_required = '0;
+  longint hold_end [MAX_CLOSES];
+  bit hold_certain [MAX_CLOSES];
+
+  task automatic record_status(input longint accepted, input bit after_axil, input logic [31:0] data);
+    if ($isunknown(data[2:1])) begin
+      fail($sformatf("STATUS read accepted at clk edge %0d returned unknown bits [2:1] (%08h)", accepted, data));
+    end else if (data[2] && data[1]) begin
+      fail($sformatf("STATUS read accepted at clk edge %0d returned %08h: REPORT_BUSY with the compute domain in reset",
+                     accepted, data));
+    end
+    if (data[31:3] !== '0) begin
+      fail($sformatf("STATUS read accepted at clk edge %0d returned %08h, with bits above 2 set", accepted, data));
+    end
+    status_edge.push_back(accepted);
+    status_bits.push_back(data[2:1]);
+    status_after_axil.push_back(after_axil);
+  endtask
+
+  function automatic bit in_reset_window(input longint edge_number);
+    for (int r = 0; r < reset_fall.size(); r++) begin
+      if (edge_number >= reset_fall[r] + 2 && (r >= reset_rise.size() || edge_number <= reset_rise[r] + 1)) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // The last edge at which each close holds bit 2
+  task automatic resolve_holds();
+    bit found;
+    for (int n = 0; n < close_count; n++) begin
+      hold_certain[n] = !close_optional[n] || close_last_beat.exists(close_tone[n]);
+      if (close_edge[n] < 0) begin
+        fail_fatal($sformatf("the closing tone %0d of an expected close was never driven", close_tone[n]));
+        return;
+      end
+    end
+    for (int n = 0; n < close_count; n++) begin
+      hold_end[n] = NEVER;
+      if (close_last_beat.exists(close_tone[n])) begin
+        hold_end[n] = close_last_beat[close_tone[n]];
+      end else begin
+        // replaced while waiting: held until the next close of its line
+        found = 1'b0;
+        for (int later = n + 1; later < close_count && !found; later++) begin
+          if (close_line[later] == close_line[n] && hold_certain[later]) begin
+            hold_end[n] = close_edge[later] + 3;
+            found = 1'b1;
+          end
+        end
+      end
+      found = 1'b0;
+      for (int r = 0; r < reset_fall.size() && !found; r++) begin
+        if (reset_fall[r] + 2 > close_edge[n]) begin
+          if (reset_fall[r] + 1 < hold_end[n]) begin
+            hold_end[n] = reset_fall[r] + 1;
+          end
+          found = 1'b1;
+        end
+      end
+    end
+  endtask
+
+  // Bit 2 expected at an edge: 0, 1, or 2 where only an optional close could hold it
+  function automatic int busy_at(input longint edge_number);
+    bit certain;
+    bit maybe;
+    if (in_reset_window(edge_number)) begin
+      return 0;
+    end
+    certain = 1'b0;
+    maybe = 1'b0;
+    for (int n = 0; n < close_count; n++) begin
+      if (edge_number >= close_edge[n] + 4 && edge_number <= hold_end[n]) begin
+        if (hold_certain[n]) begin
+          certain = 1'b1;
+        end else begin
+          maybe = 1'b1;
+        end
+      end
+    end
+    if (certain) begin
+      return 1;
+    end
+    return maybe ? 2 : 0;
+  endfunction
+
+  function automatic bit last_beat_between(input longint first, input longint last);
+    for (int n = 0; n < close_count; n++) begin
+      if (close_last_beat.exists(close_tone[n]) && close_last_beat[close_tone[n]] >= first
+          && close_last_beat[close_tone[n]] <= last) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic bit hold_starts_between(input longint first, input longint last);
+    for (int n = 0; n < close_count; n++) begin
+      if (hold_certain[n] && close_edge[n] + 4 >= first && close_edge[n] + 4 <= last) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic string near_events(input longint edge_number);
+    longint close_before;
+    longint last_beat_before;
+    close_before = -1;
+    last_beat_before = -1;
+    for (int n = 0; n < close_count; n++) begin
+      if (close_edge[n] <= edge_number && close_edge[n] > close_before) begin
+        close_before = close_edge[n];
+      end
+      if (close_last_beat.exists(close_tone[n]) && close_last_beat[close_tone[n]] <= edge_number
+          && close_last_beat[close_tone[n]] > last_beat_before) begin
+        last_beat_before = close_last_beat[close_tone[n]];
+      end
+    end
+    return $sformatf("last close C at %0d, last E at %0d", close_before, last_beat_before);
+  endfunction
+
+  function automatic string edge_name(input int kind);
+    case (kind)
+      EDGE_RISE_BEFORE: return "rise, read at C+3";
+      EDGE_RISE_AT: return "rise, read at C+4";
+      EDGE_FALL_AT: return "fall, read at E";
+      EDGE_FALL_AFTER: return "fall, read at E+1";
+      EDGE_RESET_BEFORE: return "rst_n, read at R+1";
+      EDGE_RESET_AT: return "rst_n, read at R+2";
+      EDGE_RELEASE_BEFORE: return "rst_n release, read at F+1";
+      EDGE_RELEASE_AT: return "rst_n release, read at F+2";
+      EDGE_AXIL_RELEASE: return "first read after axil_rst_n";
+      EDGE_MEET_HELD: return "last beat and close meeting, held";
+      default: return "last beat and close meeting, gap";
+    endcase
+  endfunction
+
+  task automatic check_report_busy();
+    int sampled [EDGE_KINDS];
+    int judged;
+    int open_reads;
+    int expected_busy;
+    int busy_before;
+    int busy_after;
+    bit reset_now;
+    longint edge_number;
+    string requirement;
+    for (int kind = 0; kind < EDGE_KINDS; kind++) begin
+      sampled[kind] = 0;
+    end
+    judged = 0;
+    open_reads = 0;
+    resolve_holds();
+    if (finished) begin
+      return;
+    end
+    for (int read = 0; read < status_edge.size() && !finished; read++) begin
+      edge_number = status_edge[read];
+      reset_now = in_reset_window(edge_number);
+      expected_busy = busy_at(edge_number);
+      if (status_bits[read][1] !== reset_now) begin
+        fail($sformatf("STATUS read accepted at clk edge %0d returned bit 1 = %b, expected %b", edge_number,
+                       status_bits[read][1], reset_now));
+      end
+      if (expected_busy == 2) begin
+        open_reads++;
+      end else begin
+        judged++;
+        if (status_bits[read][2] !== expected_busy[0]) begin
+          fail($sformatf("STATUS read accepted at clk edge %0d returned REPORT_BUSY = %b, expected %0d (%s)",
+                         edge_number, status_bits[read][2], expected_busy, near_events(edge_number)));
+        end
+
+        // boundaries sampled at their exact edges
+        busy_before = busy_at(edge_number - 1);
+        busy_after = busy_at(edge_number + 1);
+        if (expected_busy == 0 && busy_after == 1 && !reset_now) begin
+          sampled[EDGE_RISE_BEFORE]++;
+        end
+        if (expected_busy == 1 && busy_before == 0 && !in_reset_window(edge_number - 1)) begin
+          sampled[EDGE_RISE_AT]++;
+        end
+        if (expected_busy == 1 && busy_after == 0 && !in_reset_window(edge_number + 1)) begin
+          sampled[EDGE_FALL_AT]++;
+        end
+        if (expected_busy == 0 && busy_before == 1 && !reset_now) begin
+          sampled[EDGE_FALL_AFTER]++;
+        end
+        for (int r = 0; r < reset_fall.size(); r++) begin
+          if (edge_number == reset_fall[r] + 1 && expected_busy == 1) begin
+            sampled[EDGE_RESET_BEFORE]++;
+          end
+          if (edge_number == reset_fall[r] + 2 && busy_before == 1) begin
+            sampled[EDGE_RESET_AT]++;
+          end
+          if (r < reset_rise.size() && edge_number == reset_rise[r] + 1) begin
+            sampled[EDGE_RELEASE_BEFORE]++;
+          end
+          if (r < reset_rise.size() && edge_number == reset_rise[r] + 2) begin
+            sampled[EDGE_RELEASE_AT]++;
+          end
+        end
+        if (status_after_axil[read] && expected_busy == 1) begin
+          sampled[EDGE_AXIL_RELEASE]++;
+        end
+        if (expected_busy == 1 && last_beat_between(edge_number - 1, edge_number - 1)
+            && hold_starts_between(edge_number - 3, edge_number)) begin
+          sampled[EDGE_MEET_HELD]++;
+        end
+        if (expected_busy == 0 && !reset_now && last_beat_between(edge_number - 3, edge_number - 1)
+            && hold_starts_between(edge_number + 1, edge_number + 3)) begin
+          sampled[EDGE_MEET_GAP]++;
+        end
+      end
+    end
+
+    $display("NOTE run %s: %0d reads of STATUS, REPORT_BUSY judged at %0d, %0d not judged", test_name,
+             status_edge.size(), judged, open_reads);
+    for (int kind = 0; kind < EDGE_KINDS; kind++) begin
+      requirement = edges_required[kind] ? ", required" : "";
+      $display("NOTE REPORT_BUSY %s sampled %0d times%s", edge_name(kind), sampled[kind], requirement);
+      if (edges_required[kind] && sampled[kind] == 0) begin
+        fail($sformatf("REPORT_BUSY %s never sampled by a read of STATUS at its exact edge", edge_name(kind)));
+      end
+    end
+  endtask
+
   // AXI4-LITE MASTER
   localparam int WRITE_IDLE = 0;
   localparam int WRITE_ADDRESS = 1;
@@ -608,6 +917,18 @@
   logic [1:0] last_bresp = '0;
   bit last_rvalid = 1'b0;
   bit last_rready = 1'b0;
+  bit status_waiting = 1'b0;
+  longint status_accepted = 0;
+  bit status_after_reset = 1'b0;
+
+  // STATUS read back to back: arvalid stays high, and each accepted read waits for its data
+  bit poll_enabled = 1'b0;
+  bit poll_running = 1'b0;
+  longint poll_accepted [$];
+  bit poll_after_reset [$];
+  int poll_reads = 0;
+  longint poll_last_edge = -1;
+  logic [31:0] poll_last_data = '0;
   logic [31:0] last_rdata = '0;
   logic [1:0] last_rresp = '0;
 
@@ -660,7 +981,7 @@
     if (axil_bvalid === 1'b1 && write_state != WRITE_RESPONSE) begin
       fail("axil_bvalid high with no write awaiting its response");
     end
-    if (axil_rvalid === 1'b1 && read_state != READ_DATA) begin
+    if (axil_rvalid === 1'b1 && read_state != READ_DATA && poll_accepted.size() == 0) begin
       fail("axil_rvalid high with no read awaiting its data");
     end
     if (axil_bvalid === 1'b1 && axil_bready === 1'b1 && axil_bresp !== 2'b00) begin
@@ -732,14 +1053,63 @@
     axil_bready <= write_state != WRITE_IDLE && axil_random[1:0] != 2'b00;
   endtask
 
+  task automatic step_axil_poll();
+    bit slave_reset;
+    bit accepted;
+    bit arvalid_next;
+    slave_reset = !axil_history[2];
+
+    if (axil_rvalid === 1'b1 && axil_rready) begin
+      if (poll_accepted.size() == 0) begin
+        fail("STATUS data with no poll read outstanding");
+      end else begin
+        poll_last_edge = poll_accepted.pop_front();
+        poll_last_data = axil_rdata;
+        record_status(poll_last_edge, poll_after_reset.pop_front(), axil_rdata);
+        poll_reads++;
+      end
+      last_progress = cycle;
+    end
+    accepted = axil_arvalid && axil_arready === 1'b1;
+    if (accepted) begin
+      poll_accepted.push_back(cycle);
+      poll_after_reset.push_back(axil_reset_seen);
+      axil_reset_seen = 1'b0;
+    end
+    if (slave_reset && poll_accepted.size() != 0) begin
+      $display("NOTE %0d reads of STATUS dropped by axil_rst_n (cycle %0d)", poll_accepted.size(), cycle);
+      poll_accepted.delete();
+      poll_after_reset.delete();
+    end
+
+    // a request not yet taken is held, also across axil_rst_n
+    arvalid_next = poll_enabled || (axil_arvalid && !accepted);
+    axil_araddr <= STATUS_ADDRESS;
+    axil_arvalid <= arvalid_next;
+    axil_rready <= 1'b1;
+    if (!poll_enabled && !arvalid_next && poll_accepted.size() == 0) begin
+      poll_running = 1'b0;
+    end
+  endtask
+
   task automatic step_axil_read();
     bit slave_reset;
     slave_reset = !axil_history[2];
 
+    if (poll_running) begin
+      step_axil_poll();
+      return;
+    end
     if (read_state == READ_ADDRESS) begin
       if (axil_arvalid && axil_arready === 1'b1) begin
         axil_arvalid <= 1'b0;
         read_state = READ_DATA;
+        if (read_address[11:2] == STATUS_ADDRESS[11:2]) begin
+          status_waiting = 1'b1;
+          status_accepted = cycle;
+          status_after_reset = axil_reset_seen;
+        end
+        axil_reset_seen = 1'b0;
       end
     end else if (read_state == READ_DATA) begin
       if (axil_rvalid === 1'b1 && axil_rready) begin
@@ -748,6 +1118,10 @@
         read_dropped = 1'b0;
         last_progress = cycle;
         read_state = READ_IDLE;
+        if (status_waiting) begin
+          record_status(status_accepted, status_after_reset, axil_rdata);
+        end
+        status_waiting = 1'b0;
       end
     end
 
@@ -756,6 +1130,7 @@
       read_done = 1'b1;
       read_dropped = 1'b1;
       read_state = READ_IDLE;
+      status_waiting = 1'b0;
     end
 
     if (read_state == READ_IDLE && read_requested) begin
@@ -820,6 +1195,8 @@
         tready_random = xorshift(tready_random);
         rpt_tready <= tready_random[7:0] < tready_probability;
       end
+      // high, but once a packet's second-to-last beat is taken, low until the mode changes
+      3: rpt_tready <= receive_count != PACKET_BEATS - 1;
       default: rpt_tready <= 1'b0;
     endcase
   endtask
@@ -842,6 +1219,7 @@
   int write_ticket = 0;
   bit read_issued = 1'b0;
   int polls = 0;
+  longint wait_start = 0;
   bit reset_started = 1'b0;
 
   task automatic drive_tone(input logic [1:0] line, input logic [1:0] kind, input logic [11:0] index,
@@ -858,6 +1236,9 @@
     if (close_cycle.exists(tone_sequence)) begin
       close_cycle[tone_sequence] = cycle + 1;
     end
+    if (close_number.exists(tone_sequence)) begin
+      close_edge[close_number[tone_sequence]] = cycle + 1;
+    end
     tone_sequence++;
     last_progress = cycle;
   endtask
@@ -964,6 +1345,7 @@
     if (drain_stalled_max >= 0) begin
       $display("NOTE longest drain of a packet that met back-pressure: %0d cycles", drain_stalled_max);
     end
+    check_report_busy();
     finish_run();
   endtask
 
@@ -1024,14 +1406,31 @@
         tready_mode = int'(command[119:118]);
         tready_probability = command[117:110];
         tready_random = command[109:78] == 0 ? 32'h1 : command[109:78];
-        if (tready_mode == 3) begin
-          fail_fatal($sformatf("TREADY command %0d has unknown mode 3", program_counter - 1));
-        end
         command_active = 1'b0;
       end
       OP_WAIT_INIT: begin
         read_issued = 1'b0;
         polls = 0;
+        wait_start = cycle;
+      end
+      OP_ALIGN: begin
+        if (command[119:104] == 0 || command[103:88] >= command[119:104]) begin
+          fail_fatal($sformatf("ALIGN command %0d has residue %0d modulo %0d", program_counter - 1,
+                               command[103:88], command[119:104]));
+        end
+      end
+      OP_POLL: begin
+        edges_required |= command[110:100];
+        if (command[119]) begin
+          if (read_state != READ_IDLE || read_requested) begin
+            fail_fatal($sformatf("POLL command %0d with a register read outstanding", program_counter - 1));
+          end
+          poll_enabled = 1'b1;
+          poll_running = 1'b1;
+          command_active = 1'b0;
+        end else begin
+          poll_enabled = 1'b0;
+        end
       end
       OP_MARK: begin
         mark = command[87:80];
@@ -1099,6 +1498,10 @@
         return;
       end
       OP_AXI_READ: begin
+        if (poll_running) begin
+          fail_fatal($sformatf("AXI_READ command %0d while STATUS is polled", program_counter - 1));
+          return;
+        end
         if (!read_issued) begin
           read_address = command[119:108];
           read_requested = 1'b1;
@@ -1144,6 +1547,22 @@
         return;
       end
       OP_WAIT_INIT: begin
+        // while STATUS is polled, a poll read accepted after the command started decides
+        if (poll_running) begin
+          if (poll_last_edge >= wait_start && poll_last_data[0] === 1'b1) begin
+            command_active = 1'b0;
+            used = 1'b0;
+            return;
+          end
+          if (!read_issued) begin
+            read_issued = 1'b1;
+            polls = poll_reads;
+          end
+          if (poll_reads - polls > MAX_POLLS) begin
+            fail_fatal($sformatf("initialisation not done after %0d reads of STATUS", MAX_POLLS));
+          end
+          return;
+        end
         if (read_issued && read_done && !read_dropped && read_data[0] === 1'b1) begin
           command_active = 1'b0;
           used = 1'b0;
@@ -1162,7 +1581,28 @@
         end
         return;
       end
+      OP_ALIGN: begin
+        if (cycle % longint'(command[119:104]) == longint'(command[103:88])) begin
+          command_active = 1'b0;
+          used = 1'b0;
+          return;
+        end
+        last_progress = cycle;
+        return;
+      end
+      OP_POLL: begin
+        if (!poll_running) begin
+          command_active = 1'b0;
+          used = 1'b0;
+          return;
+        end
+        return;
+      end
       OP_END: begin
+        if (poll_enabled) begin
+          fail_fatal("END while STATUS is polled");
+          return;
+        end
         if (required_packets_done() && receive_count == 0 && cycle - last_busy >= END_QUIET_CYCLES
             && write_state == WRITE_IDLE && write_queue.size() == 0 && read_state == READ_IDLE
             && !reset_active) begin
