--- a/tb/mcf_tb.sv
+++ b/tb/mcf_tb.sv
@@ -19,6 +19,11 @@
   localparam int WAKE_MAX          = 16;
   localparam real REG_SKEW         = 1.0;   // ns after a reg_clk edge at which the master drives
   localparam real ACK_CROSSING     = 9.0;   // ns before reg_ack rises by which the core side has answered
+  localparam real REG_PERIOD       = 10.003;
+  localparam real SELECT_WINDOW    = 3.0 * REG_PERIOD;  // after reg_req, by which DISP_SELECT has been taken
+  localparam real EDGE_GUARD       = 0.02;  // ns around a clk rise where the bench judges no order
+  localparam int  DRAIN_CYCLES     = 8;     // after the last output beat, by which STATUS.DRAINED is 1
+  localparam int  EDGE_TRIALS      = 16;
 
   localparam logic [7:0] ADDR_ID           = 8'h00;
   localparam logic [7:0] ADDR_CONTROL      = 8'h01;
@@ -31,7 +36,7 @@
 
   localparam logic [31:0] ID_VALUE      = 32'h4D43_4601;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0800;
-  localparam logic [31:0] STATUS_RESET  = 32'h0000_0001;
+  localparam logic [31:0] STATUS_RESET  = 32'h0000_0005;
 
   localparam int ACCESS_DONE      = 0;
   localparam int ACCESS_ABANDONED = 1;
@@ -92,6 +97,7 @@
   // CLOCKS
 
   real    period_ns = 1.0;
+  real    clk_rise_ns = -1.0;
   real    reg_edge_time = -1.0;
   longint cycle = 0;
 
@@ -102,6 +108,7 @@
     forever begin
       #(period_ns / 2.0);
       cycle = cycle + 1;
+      clk_rise_ns = $realtime;
       clk = 1'b1;
       #(period_ns / 2.0);
       clk = 1'b0;
@@ -116,10 +123,17 @@
       reg_clk = 1'b1;
       #5.001;
       reg_clk = 1'b0;
-      #5.002;
+      #(REG_PERIOD - 5.001);
     end
   end
 
+  // The first clk rise after now, or -1 when now is within EDGE_GUARD of a rise and the order is the simulator's.
+  function automatic real next_clk_rise();
+    real next = clk_rise_ns + period_ns;
+    if ($realtime - clk_rise_ns <= EDGE_GUARD || next - $realtime <= EDGE_GUARD) return -1.0;
+    return next;
+  endfunction
+
   task automatic drive_point();
     @(posedge clk);
     #(0.2 * period_ns);
@@ -164,6 +178,7 @@
   bit     quiet_check = 1'b0;             // no output and in_ready low
 
   bit          ready_random = 1'b0;
+  bit          output_hold = 1'b0;        // out_ready held low
   int unsigned ready_state = 32'h1;
   int unsigned gap_state = 32'h1;
   int          ready_hold = 0;
@@ -172,8 +187,13 @@
 
   longint access_req_cycle = 0;
   longint access_ack_cycle = 0;
+  real    access_req_ns = -1.0;
+  int     access_req_accepted = 0;        // input beats taken when reg_req rose
   real    ack_rise_ns = -1.0;
+  real    ack_edge_ns = -1.0;             // first clk rise after reg_ack rose
+  int     ack_out_count = 0;              // output beats sent when reg_ack rose
   real    core_reset_ns = -1.0;
+  real    core_release_ns = -1.0;
   int     select_shadow = 0;
 
   // REPORTING
@@ -232,7 +252,7 @@
 
   always @(posedge clk) begin
     #(0.2 * period_ns);
-    out_ready = ready_random ? next_ready() : 1'b1;
+    out_ready = output_hold ? 1'b0 : ready_random ? next_ready() : 1'b1;
   end
 
   // VECTORS
@@ -367,8 +387,13 @@
 
   // REGISTER PORT MONITOR
 
-  always @(posedge reg_ack) ack_rise_ns = $realtime;
+  always @(posedge reg_ack) begin
+    ack_rise_ns = $realtime;
+    ack_edge_ns = next_clk_rise();
+    ack_out_count = out_count;
+  end
   always @(negedge rst_n) core_reset_ns = $realtime;
+  always @(posedge rst_n) core_release_ns = $realtime;
 
   logic        ack_before = 1'b0;
   logic        req_before = 1'b0;
@@ -423,6 +448,8 @@
     reg_wdata = write ? data : 32'h0;
     reg_req   = 1'b1;
     access_req_cycle = cycle;
+    access_req_ns = $realtime;
+    access_req_accepted = accepted;
     waited = 0;
     forever begin
       @(posedge reg_clk);
@@ -613,6 +640,25 @@
     rst_n = 1'b1;
   endtask
 
+  // The reset is released just before the master raises reg_req, so the access starts in the first clk cycle after it.
+  task automatic access_after_core_reset(input bit write, input logic [7:0] address, input logic [31:0] data,
+                                         output logic [31:0] value);
+    int result;
+    real lead = (period_ns < REG_SKEW) ? 0.5 * period_ns : 0.5 * REG_SKEW;
+    rst_n = 1'b0;
+    select_shadow = 0;
+    repeat (CORE_RESET_CYCLES) @(posedge clk);
+    @(posedge reg_clk);
+    fork
+      begin
+        #(REG_SKEW - lead);
+        rst_n = 1'b1;
+      end
+      reg_access(write, address, data, value, result);
+    join
+    if (result != ACCESS_DONE) fail($sformatf("access of address %02h after a core reset did not complete", address));
+  endtask
+
   // The master is reset with the port, so it drops its request at once.
   task automatic pulse_reg_reset();
     reg_rst_n = 1'b0;
@@ -647,6 +693,18 @@
       fail($sformatf("%s read %0d, expected %0d to %0d", output_side ? "ROWS_OUT" : "ROWS_IN", value, low, high));
   endtask
 
+  // A beat taken before reg_req rose and not yet sent when reg_ack rose was inside the block when the core side
+  // read, so DRAINED must be 0. DRAINED is never 1 without IDLE.
+  task automatic read_status(output logic [31:0] value);
+    int result;
+    reg_access(1'b0, ADDR_STATUS, 32'h0, value, result);
+    if (result != ACCESS_DONE) return;
+    if (value[2] === 1'b1 && value[0] !== 1'b1) fail($sformatf("STATUS read %08h, DRAINED without IDLE", value));
+    if (access_req_accepted > ack_out_count && value[2] !== 1'b0)
+      fail($sformatf("STATUS read %08h with beats inside the block (%0d taken, %0d sent), DRAINED must be 0", value,
+                     access_req_accepted, ack_out_count));
+  endtask
+
   task automatic check_final_state();
     logic [31:0] status;
     int errors_expected = (cfg[5] > 32'hFFFF) ? 32'hFFFF : int'(cfg[5]);
@@ -654,11 +712,12 @@
     expect_reg(ADDR_FRAME_ERRORS, 32'(errors_expected), "FRAME_ERRORS");
     expect_reg(ADDR_ROWS_IN, 32'((in_beats / ROW_BEATS) % 65536), "ROWS_IN");
     expect_reg(ADDR_ROWS_OUT, 32'((out_beats / ROW_BEATS) % 65536), "ROWS_OUT");
-    reg_read(ADDR_STATUS, status);
-    if (status[31:2] !== '0 || status[1] !== (errors_expected != 0))
+    read_status(status);
+    if (status[31:3] !== '0 || status[1] !== (errors_expected != 0))
       fail($sformatf("STATUS read %08h, FRAME_ERROR must be %0d", status, errors_expected != 0));
     if (in_beats % ROW_BEATS == 0) begin
-      if (status[0] !== 1'b1) fail($sformatf("STATUS read %08h after the stream drained, IDLE must be 1", status));
+      if (status[0] !== 1'b1 || status[2] !== 1'b1)
+        fail($sformatf("STATUS read %08h after the stream drained, IDLE and DRAINED must be 1", status));
       else if (in_ready !== 1'b0) fail("in_ready high while the block is idle");
     end
   endtask
@@ -724,7 +783,7 @@
     $display("FIGURE idle_from_ns %0.1f", $realtime);
     repeat (3000) @(posedge clk);
     $display("FIGURE idle_to_ns %0.1f", $realtime);
-    reg_read(ADDR_STATUS, status);
+    read_status(status);
     if (status !== STATUS_RESET) fail($sformatf("STATUS read %08h while idle, expected %08h", status, STATUS_RESET));
     expect_reg(ADDR_ROWS_IN, 32'h0, "ROWS_IN while idle");
     expect_reg(ADDR_ROWS_OUT, 32'h0, "ROWS_OUT while idle");
@@ -790,6 +849,51 @@
     check_final_state();
   endtask
 
+  // The output is stopped with the last HELD beats still to leave. Their ticks have credits, so the block goes
+  // idle with them waiting, and DRAINED must stay 0 until the last one has left.
+  task automatic hold_stream_tail(int held);
+    logic [31:0] status;
+    logic [31:0] waiting = {29'd0, 1'b0, cfg[5] != 0, 1'b1};
+    logic [31:0] drained = {29'd0, 1'b1, cfg[5] != 0, 1'b1};
+    int reads = 0;
+    longint stopped;
+    if (held > out_beats) held = out_beats;
+    wait (out_count >= out_beats - held || finished);
+    output_hold = 1'b1;
+    stopped = cycle;
+
+    // idle with the beats waiting
+    do begin
+      read_status(status);
+      reads++;
+    end while (status[0] !== 1'b1 && reads < 100 && !finished);
+    if (status[0] !== 1'b1) begin
+      fail($sformatf("STATUS read %08h with %0d beats held for %0d cycles, IDLE must rise", status, held, cycle - stopped));
+    end else begin
+      note($sformatf("IDLE read 1 with %0d beats held, %0d cycles after out_ready fell", held, access_ack_cycle - stopped));
+      if (status !== waiting) fail($sformatf("STATUS read %08h with %0d beats held, expected %08h", status, held, waiting));
+      if (in_ready !== 1'b0) fail("in_ready high while the block is idle");
+    end
+    repeat (200) @(posedge clk);
+    read_status(status);
+    if (status !== waiting) fail($sformatf("STATUS read %08h with %0d beats held, expected %08h", status, held, waiting));
+
+    // one beat left
+    output_hold = 1'b0;
+    wait (out_count >= out_beats - 1 || finished);
+    output_hold = 1'b1;
+    read_status(status);
+    if (status !== waiting) fail($sformatf("STATUS read %08h with the last beat held, expected %08h", status, waiting));
+
+    // every beat gone
+    output_hold = 1'b0;
+    wait (out_count >= out_beats || finished);
+    repeat (DRAIN_CYCLES) @(posedge clk);
+    read_status(status);
+    if (status !== drained)
+      fail($sformatf("STATUS read %08h %0d cycles after the last beat left, expected %08h", status, DRAIN_CYCLES, drained));
+  endtask
+
   // A stream of whole ensembles is given a longer ensemble, so that it stops in mid-ensemble. The output does not
   // change, since TILE_ROWS only numbers the rows.
   task automatic run_drain();
@@ -808,12 +912,16 @@
       repeat (4000) @(posedge clk);
       begin
         repeat (1500) @(posedge clk);
-        reg_read(ADDR_STATUS, status);
-        if (status[0] !== 1'b0) fail($sformatf("STATUS read %08h with a row partly received, IDLE must be 0", status));
+        read_status(status);
+        if (status[0] !== 1'b0 || status[2] !== 1'b0)
+          fail($sformatf("STATUS read %08h with a row partly received, IDLE and DRAINED must be 0", status));
       end
     join
     if (out_count != 0) fail("output appeared before the first row was complete");
-    send_stream(pause_end, in_beats - 1, 1'b0);
+    fork
+      send_stream(pause_end, in_beats - 1, 1'b0);
+      hold_stream_tail(16);
+    join
     wait_output(4 * longint'(latency_expected) + 4 * longint'(out_beats));
     check_output_complete();
     check_final_state();
@@ -896,9 +1004,9 @@
       send_stream(0, in_beats - 1, 1'b1);
       while (out_count < out_beats && !finished) begin
         expect_reg(ADDR_ID, ID_VALUE, "ID while streaming");
-        reg_read(ADDR_STATUS, status);
-        if (accepted > 0 && accepted < in_beats && status[0] !== 1'b0)
-          fail($sformatf("STATUS read %08h while streaming, IDLE must be 0", status));
+        read_status(status);
+        if (accepted > 0 && accepted < in_beats && (status[0] !== 1'b0 || status[2] !== 1'b0))
+          fail($sformatf("STATUS read %08h while streaming, IDLE and DRAINED must be 0", status));
         expect_reg(ADDR_CONTROL, cfg[3], "CONTROL while streaming");
         check_row_counter(1'b0);
         check_row_counter(1'b1);
@@ -919,30 +1027,41 @@
     check_final_state();
   endtask
 
-  // A core reset at a chosen point of an access. A write always takes effect. A read is judged by where the reset
-  // fell as the register side sees it: before the request, after the acknowledge, or between the two. The
-  // acknowledge crosses two reg_clk flops, so a reset that falls less than a reg_clk period before reg_ack rises
-  // comes after the core side has read, and that read must return the value from before the reset.
+  // A core reset at a chosen point of an access. A read is judged by where the reset fell as the register side sees
+  // it: before the request, after the acknowledge, or between the two. The acknowledge crosses two reg_clk flops, so
+  // a reset that falls less than a reg_clk period before reg_ack rises comes after the core side has read, and that
+  // read must return the value from before the reset. A write takes effect, except that a reset after reg_ack clears
+  // it when it falls at or after the first clk rise that follows reg_ack. A DISP_DATA read uses the select named
+  // before it, unless the reset came before the request, or within SELECT_WINDOW of it, where the select may be lost.
   localparam int KIND_READ  = 0;
   localparam int KIND_WRITE = 1;
   localparam int KIND_DISP  = 2;
+  localparam int CUT_WORD   = 16 + 5;   // DISP_DATA word read under a core reset
+
+  int edge_resets [2];            // writes reset before and after the decisive clk rise
+  int reissued_reads = 0;         // named DISP_DATA reads cut after SELECT_WINDOW and answered after the reset
 
-  task automatic access_under_core_reset(int kind, int anchor, real delay_ns, int number);
+  task automatic access_under_core_reset(int kind, int anchor, real delay_ns, int number, int select = 0);
     logic [31:0] before_value = 32'h0000_0000 | (32'(8'h10 + number) << 8) | 32'(number % 4);
     logic [31:0] write_value = 32'h0000_0000 | (32'(8'h90 + number) << 8) | 32'((number + 1) % 4);
     logic [31:0] value;
     logic [31:0] after_value;
+    logic [31:0] expected;
     int result;
     int where = 0;                // 0 before the request, 1 between, 2 after the acknowledge, 3 after the core read
-    int word = 16 + 5;
-    int disp_word_index = disp_index(0, 0, word);
+    int word = CUT_WORD;
+    int named_index = disp_index(select % 8, select / 8, word);
+    int reset_index = disp_index(0, 0, word);
+    bit placed = 1'b1;
+    bit either = 1'b0;
+    real edge_ns = -1.0;
     string what;
 
     if (kind == KIND_READ) configure(before_value);
     if (kind == KIND_WRITE) expect_reg(ADDR_CONTROL, CONTROL_RESET, "CONTROL before the write under reset");
     if (kind == KIND_DISP) begin
-      reg_write_word(ADDR_DISP_SELECT, 32'h0);
-      select_shadow = 0;
+      reg_write_word(ADDR_DISP_SELECT, 32'(select));
+      select_shadow = select;
     end
     @(posedge reg_clk);
 
@@ -966,12 +1085,19 @@
           wait (reg_req === 1'b1);
           #(delay_ns);
           where = (reg_ack === 1'b1) ? 2 : 1;
-        end else begin
+        end else if (anchor == 2) begin
           wait (reg_ack === 1'b1);
           #0.3;
           where = 2;
+        end else begin
+          // delay_ns from the first clk rise after reg_ack
+          wait (reg_ack === 1'b1);
+          edge_ns = next_clk_rise();
+          placed = edge_ns > 0.0 && edge_ns + delay_ns > $realtime + EDGE_GUARD;
+          if (placed) #(edge_ns + delay_ns - $realtime);
+          where = 2;
         end
-        pulse_core_reset(0.43);
+        if (placed) pulse_core_reset(0.43);
       end
     join
     if (result != ACCESS_DONE) return;
@@ -980,10 +1106,18 @@
     case (kind)
       KIND_READ: what = "CONTROL read";
       KIND_WRITE: what = "CONTROL write";
-      default: what = "DISP_DATA read";
+      default: what = $sformatf("DISP_DATA read of slice %0d row %0d", select % 8, select / 8);
     endcase
+    if (!placed) begin
+      note({what, ": reg_ack rose too close to a clk rise to place the reset, so none was made"});
+      repeat (40) @(posedge clk);
+      expect_reg(ADDR_CONTROL, write_value, {what, " with no core reset"});
+      reg_write_word(ADDR_CONTROL, CONTROL_RESET);
+      return;
+    end
     if (where == 0) what = {what, " with a core reset before the request"};
-    else if (where == 2) what = {what, " with a core reset after the acknowledge"};
+    else if (where == 2) what = {what, $sformatf(" with a core reset %0.3f ns after reg_ack, %0.3f ns from the next clk rise",
+                                                 core_reset_ns - ack_rise_ns, core_reset_ns - ack_edge_ns)};
     else what = {what, $sformatf(" with a core reset %0.1f ns into the access, %0.1f ns before reg_ack",
                                  delay_ns, ack_rise_ns - core_reset_ns)};
     case (kind)
@@ -996,20 +1130,55 @@
         expect_reg(ADDR_CONTROL, CONTROL_RESET, {"CONTROL after a ", what});
       end
       KIND_WRITE: begin
+        // The bench sees reg_ack at the reg_clk edge at which it rose, so ack_edge_ns is the decisive clk rise.
+        expected = write_value;
+        if (where == 2) begin
+          if (ack_edge_ns < 0.0 || (core_reset_ns > ack_edge_ns - EDGE_GUARD && core_reset_ns < ack_edge_ns + EDGE_GUARD))
+            either = 1'b1;
+          else if (core_reset_ns >= ack_edge_ns)
+            expected = CONTROL_RESET;
+          if (anchor == 3 && !either) edge_resets[expected == CONTROL_RESET]++;
+        end
         repeat (40) @(posedge clk);
         reg_read(ADDR_CONTROL, after_value);
-        if (after_value !== write_value)
-          fail($sformatf("%s left CONTROL at %08h, expected %08h", what, after_value, write_value));
+        if (anchor == 3) note($sformatf("%s: CONTROL read %08h", what, after_value));
+        if (either && after_value !== write_value && after_value !== CONTROL_RESET)
+          fail($sformatf("%s left CONTROL at %08h, expected %08h or %08h", what, after_value, write_value, CONTROL_RESET));
+        else if (!either && after_value !== expected)
+          fail($sformatf("%s left CONTROL at %08h, expected %08h", what, after_value, expected));
         reg_write_word(ADDR_CONTROL, CONTROL_RESET);
       end
       default: begin
-        if (disp_mask[disp_word_index] != 0 && value !== disp_mem[disp_word_index])
-          fail($sformatf("%s returned %08h, expected %08h", what, value, disp_mem[disp_word_index]));
+        if (where == 0) begin
+          if (disp_mask[reset_index] != 0 && value !== disp_mem[reset_index])
+            fail($sformatf("%s returned %08h, expected %08h, the word of slice 0 row 0", what, value, disp_mem[reset_index]));
+        end else if (where == 1 && core_reset_ns - access_req_ns < SELECT_WINDOW) begin
+          if (disp_mask[named_index] != 0 && disp_mask[reset_index] != 0
+              && value !== disp_mem[named_index] && value !== disp_mem[reset_index])
+            fail($sformatf("%s returned %08h, expected %08h or %08h", what, value, disp_mem[named_index], disp_mem[reset_index]));
+        end else if (disp_mask[named_index] != 0 && value !== disp_mem[named_index]) begin
+          fail($sformatf("%s returned %08h, expected %08h", what, value, disp_mem[named_index]));
+        end
+        if (select != 0 && where == 1 && core_reset_ns - access_req_ns >= SELECT_WINDOW
+            && ack_rise_ns - core_release_ns > ACK_CROSSING) reissued_reads++;
         repeat (40) @(posedge clk);
+        if (select != 0) check_disp_word(select % 8, select / 8, word);
       end
     endcase
   endtask
 
+  // The next select after AFTER whose word differs from that of slice 0 row 0, or -1.
+  function automatic int next_named_select(int after, int word);
+    int reset_index = disp_index(0, 0, word);
+    for (int step = 1; step < 64; step++) begin
+      int select = (after + step) % 64;
+      int index = disp_index(select % 8, select / 8, word);
+      if (select != 0 && disp_mask[index] != 0 && disp_mask[reset_index] != 0 && disp_mem[index] !== disp_mem[reset_index])
+        return select;
+    end
+    return -1;
+  endfunction
+
   // A register reset abandons a DISP_DATA read that waits at the core side for a core reset to end. Both sides of
   // the handshake return to idle, so the read raised at once after the register reset returns its own register,
   // wherever the core reset ends.
@@ -1065,6 +1234,8 @@
     real span_ns;
     real disp_span_ns;
     int number = 0;
+    int select;
+    real cut_ns;
 
     // reset while idle, then an access in the first register cycle after it
     configure(cfg[3]);
@@ -1135,6 +1306,49 @@
     access_under_core_reset(KIND_READ, 2, 0.0, number++);
     access_under_core_reset(KIND_WRITE, 2, 0.0, number++);
 
+    // DISP_DATA reads cut by a core reset, each naming a slice and row of its own
+    select = next_named_select(0, CUT_WORD);
+    if (select < 0) begin
+      fail("no DISP_DATA word of the case differs from that of slice 0 row 0");
+    end else begin
+      access_under_core_reset(KIND_DISP, 0, 0.0, number, select);
+      cut_ns = 0.9;
+      while (cut_ns < disp_span_ns) begin
+        select = next_named_select(select, CUT_WORD);
+        access_under_core_reset(KIND_DISP, 1, cut_ns, number, select);
+        // finest just past SELECT_WINDOW, from where the read must keep its select through the reset
+        if (cut_ns < SELECT_WINDOW - 12.0) cut_ns += 6.1;
+        else if (cut_ns > SELECT_WINDOW - 2.0 && cut_ns < SELECT_WINDOW + 6.0) cut_ns += 0.4;
+        else cut_ns += 1.3;
+      end
+      access_under_core_reset(KIND_DISP, 2, 0.0, number, select);
+      note($sformatf("%0d DISP_DATA reads cut after taking their select were issued again after the reset", reissued_reads));
+      if (reissued_reads < 2) fail("fewer than two DISP_DATA reads were cut after taking their select and issued again");
+
+      // accesses raised in the first clk cycle after a core reset
+      reg_write_word(ADDR_DISP_SELECT, 32'(select));
+      access_after_core_reset(1'b0, ADDR_DISP_DATA + 8'(CUT_WORD), 32'h0, value);
+      if (value !== disp_mem[disp_index(0, 0, CUT_WORD)])
+        fail($sformatf("DISP_DATA read in the first clk cycle after a core reset returned %08h, expected %08h of slice 0 row 0",
+                       value, disp_mem[disp_index(0, 0, CUT_WORD)]));
+      access_after_core_reset(1'b1, ADDR_DISP_SELECT, 32'(select), value);
+      select_shadow = select;
+      check_disp_word(select % 8, select / 8, CUT_WORD);
+      expect_reg(ADDR_DISP_SELECT, 32'(select), "DISP_SELECT written in the first clk cycle after a core reset");
+    end
+
+    // writes with the core reset just before and just after the first clk rise after reg_ack
+    edge_resets = '{0, 0};
+    for (int trial = 0; trial < EDGE_TRIALS; trial++) begin
+      access_under_core_reset(KIND_WRITE, 3, ((trial % 2 == 0) ? -0.05 : 0.05) * period_ns, number);
+      number = (number + 1) % 64;
+    end
+    note($sformatf("%0d writes reset just before the first clk rise after reg_ack, %0d just after it",
+                   edge_resets[0], edge_resets[1]));
+    if (edge_resets[0] < EDGE_TRIALS / 4 || edge_resets[1] < EDGE_TRIALS / 4)
+      fail($sformatf("only %0d and %0d of %0d writes had their core reset placed around the clk rise after reg_ack",
+                     edge_resets[0], edge_resets[1], EDGE_TRIALS));
+
     // reads with the reset just before reg_ack, after the core side has read
     for (real lead = 8.6; lead > 3.0; lead -= 0.7) begin
       access_under_core_reset(KIND_READ, 1, span_ns - lead, number);
@@ -1155,7 +1369,7 @@
     expect_reg(ADDR_CONTROL, 32'h0000_1302, "CONTROL written in the first cycle after a core reset");
     expect_reg(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after a core reset");
     expect_reg(ADDR_ROWS_IN, 32'h0, "ROWS_IN after a core reset");
-    reg_read(ADDR_STATUS, value);
+    read_status(value);
     if (value !== STATUS_RESET) fail($sformatf("STATUS read %08h after a core reset, expected %08h", value, STATUS_RESET));
   endtask
 
@@ -1216,8 +1430,9 @@
           end
         join
         expect_reg(ADDR_CONTROL, cfg[3], "CONTROL after a register reset");
-        reg_read(ADDR_STATUS, value);
-        if (accepted < in_beats && value[0] !== 1'b0) fail($sformatf("STATUS read %08h while streaming, IDLE must be 0", value));
+        read_status(value);
+        if (accepted < in_beats && (value[0] !== 1'b0 || value[2] !== 1'b0))
+          fail($sformatf("STATUS read %08h while streaming, IDLE and DRAINED must be 0", value));
         expect_reg(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after register resets");
       end
     join
