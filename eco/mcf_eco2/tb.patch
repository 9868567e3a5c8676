--- a/tb/mcf_tb.sv
+++ b/tb/mcf_tb.sv
@@ -24,6 +24,10 @@
   localparam real EDGE_GUARD       = 0.02;  // ns around a clk rise where the bench judges no order
   localparam int  DRAIN_CYCLES     = 8;     // after the last output beat, by which STATUS.DRAINED is 1
   localparam int  EDGE_TRIALS      = 16;
+  localparam int  CARRY_RISES      = 3;     // clk rises from the first after the request crosses to the core access
+  localparam int  COUNT_RISES      = 2;     // clk rises from an input transfer to the count of its framing error
+  localparam int  CLEAR_TRIALS     = 12;
+  localparam int  SAME_CYCLE_MIN   = 3;     // clears that must meet a framing error in their own clk cycle
 
   localparam logic [7:0] ADDR_ID           = 8'h00;
   localparam logic [7:0] ADDR_CONTROL      = 8'h01;
@@ -34,9 +38,10 @@
   localparam logic [7:0] ADDR_DISP_SELECT  = 8'h06;
   localparam logic [7:0] ADDR_DISP_DATA    = 8'h20;
 
-  localparam logic [31:0] ID_VALUE      = 32'h4D43_4601;
+  localparam logic [31:0] ID_VALUE      = 32'h4D43_4603;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0800;
   localparam logic [31:0] STATUS_RESET  = 32'h0000_0005;
+  localparam logic [31:0] STATUS_CLEAR  = 32'h0000_0002;
 
   localparam int ACCESS_DONE      = 0;
   localparam int ACCESS_ABANDONED = 1;
@@ -670,6 +675,95 @@
     @(posedge reg_clk);
   endtask
 
+  // FRAMING ERRORS AND THEIR CLEAR
+
+  // The bench counts framing errors as the block must. A transferred beat whose in_first differs from that of beat 0
+  // of tile row 0 of an ensemble is counted COUNT_RISES clk rises later, and a core reset restarts the position and
+  // drops the count. A clear keeps the errors counted from its own clk rise on.
+  bit     error_model = 1'b0;           // FRAME_ERRORS at the end from the model rather than the case
+  int     ensemble_beats = 8 * ROW_BEATS;
+  int     frame_position = 0;
+  longint error_edges [$];
+  longint clear_edge = 0;
+
+  always @(posedge clk) begin
+    if (reset_seen && !rst_n) begin
+      frame_position = 0;
+      error_edges.delete();
+    end else if (reset_seen && in_valid && in_ready === 1'b1) begin
+      if (in_first !== (frame_position == 0)) error_edges.push_back(cycle + COUNT_RISES);
+      frame_position = (frame_position + 1) % ensemble_beats;
+    end
+  end
+
+  function automatic int errors_since_clear(longint last);
+    int count = 0;
+    foreach (error_edges[index]) begin
+      if (error_edges[index] >= clear_edge && error_edges[index] <= last) count++;
+    end
+    return (count > 'hFFFF) ? 'hFFFF : count;
+  endfunction
+
+  // The first clk rise after time AT, as a value of cycle, or -1 when AT is within EDGE_GUARD of a rise.
+  function automatic longint clk_rise_after(real at);
+    real ahead = (at - clk_rise_ns) / period_ns;
+    real whole = $floor(ahead);
+    if ((ahead - whole) * period_ns <= EDGE_GUARD || (whole + 1.0 - ahead) * period_ns <= EDGE_GUARD) return -1;
+    return cycle + longint'(whole) + 1;
+  endfunction
+
+  // The clk rise at which the core side carries out a request raised from the reg_clk edge at RAISE_EDGE, or -1. With
+  // the port idle, reg_req crosses at the second reg_clk edge after that one and reaches the state machine through
+  // two clk flops. These depths are the RTL's, and the clear trials on both sides of this rise confirm them.
+  function automatic longint carry_edge(real raise_edge);
+    longint first = clk_rise_after(raise_edge + 2.0 * REG_PERIOD);
+    return (first < 0) ? -1 : first + CARRY_RISES;
+  endfunction
+
+  function automatic real edge_time(longint edge_cycle);
+    return clk_rise_ns + real'(edge_cycle - cycle) * period_ns;
+  endfunction
+
+  // Waits, with the port idle and its last acknowledge through the synchronizer, for a reg_clk edge AHEAD edges before
+  // one from which the carry edge can be told, and returns that edge's time and the carry edge.
+  task automatic plan_access(int ahead, output real raise_edge, output longint carry);
+    repeat (2) @(posedge reg_clk);
+    forever begin
+      raise_edge = $realtime + real'(ahead) * REG_PERIOD;
+      carry = carry_edge(raise_edge);
+      if (carry >= 0) break;
+      @(posedge reg_clk);
+    end
+  endtask
+
+  // The stream from beat 0 expects in_first on the first beat of each ensemble alone.
+  function automatic bit error_free(int first, int last);
+    for (int index = (first < 0) ? 0 : first; index <= last && index < in_beats; index++) begin
+      if (in_mem[index][128] !== (index % ensemble_beats == 0)) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Inverts in_first on NUMBER beats from FIRST on, SPACING apart, that the stream has not yet driven and that carry
+  // no error. Returns the last beat changed, or -1.
+  function automatic int add_errors(int first, int number, int spacing);
+    int last = -1;
+    for (int index = first; number > 0 && index < in_beats; index += spacing) begin
+      if (index > accepted && error_free(index, index)) begin
+        in_mem[index][128] = ~in_mem[index][128];
+        last = index;
+        number--;
+      end
+    end
+    return last;
+  endfunction
+
+  task automatic wait_errors(int last);
+    if (last < 0) return;
+    wait (accepted > last || finished);
+    repeat (COUNT_RISES + 2) @(posedge clk);
+  endtask
+
   // COUNTERS AND STATUS
 
   function automatic int rows_done_by(bit output_side, longint when);
@@ -709,6 +803,7 @@
     logic [31:0] status;
     int errors_expected = (cfg[5] > 32'hFFFF) ? 32'hFFFF : int'(cfg[5]);
     repeat (200) @(posedge clk);
+    if (error_model) errors_expected = errors_since_clear(cycle);
     expect_reg(ADDR_FRAME_ERRORS, 32'(errors_expected), "FRAME_ERRORS");
     expect_reg(ADDR_ROWS_IN, 32'((in_beats / ROW_BEATS) % 65536), "ROWS_IN");
     expect_reg(ADDR_ROWS_OUT, 32'((out_beats / ROW_BEATS) % 65536), "ROWS_OUT");
@@ -722,6 +817,31 @@
     end
   endtask
 
+  function automatic string either_text(int low, int high);
+    return (low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
+  endfunction
+
+  // FRAME_ERRORS and then STATUS.FRAME_ERROR against the model. An error counted while a read is under way may or may
+  // not be in its value.
+  task automatic check_frame_errors(string what);
+    logic [31:0] count;
+    logic [31:0] status;
+    int low;
+    int high;
+    int flag_low;
+    int flag_high;
+    reg_read(ADDR_FRAME_ERRORS, count);
+    low = errors_since_clear(access_req_cycle);
+    high = errors_since_clear(access_ack_cycle);
+    read_status(status);
+    flag_low = errors_since_clear(access_req_cycle) != 0;
+    flag_high = errors_since_clear(access_ack_cycle) != 0;
+    if ($isunknown({count, status[1]}) || count < 32'(low) || count > 32'(high)
+        || (int'(status[1]) != flag_low && int'(status[1]) != flag_high))
+      fail($sformatf("%s: FRAME_ERRORS read %0d and FRAME_ERROR %0d, expected %s and %s", what, count, status[1],
+                     either_text(low, high), either_text(flag_low, flag_high)));
+  endtask
+
   task automatic check_output_complete();
     if (out_count != out_beats) fail($sformatf("%0d output beats seen, %0d expected", out_count, out_beats));
   endtask
@@ -1229,6 +1349,55 @@
     join
   endtask
 
+  // A clear under a core reset that falls FALL_NS from reg_req, before it when negative. The input is held valid
+  // through the reset and the first beats after it carry framing errors. A clear that the core side carries out after
+  // the stream has restarted keeps the errors from its own clk rise on. One carried out before the reset is applied
+  // again at its end, ahead of every beat, and keeps them all.
+  localparam int BURST_BEATS  = 40;
+  localparam int BURST_ERRORS = 24;
+
+  int late_clears = 0;                  // the clear came after errors of the restarted stream
+  int reapplied_clears = 0;             // the reset fell after the clear was carried out and before reg_ack
+
+  task automatic send_error_burst();
+    wait (rst_n === 1'b0);
+    drive_point();
+    for (int index = 0; index < BURST_BEATS; index++) begin
+      in_valid = 1'b1;
+      in_data = in_mem[index][127:0];
+      in_first = index <= BURST_ERRORS;
+      do @(posedge clk); while (in_ready !== 1'b1);
+      #(0.2 * period_ns);
+    end
+    in_valid = 1'b0;
+  endtask
+
+  task automatic clear_under_core_reset(real fall_ns);
+    logic [31:0] value;
+    int result;
+    real raise_edge;
+    longint carry;
+    real carry_ns;
+    plan_access(3, raise_edge, carry);
+    carry_ns = edge_time(carry);
+    fork
+      begin
+        repeat (3) @(posedge reg_clk);
+        reg_access(1'b1, ADDR_STATUS, STATUS_CLEAR, value, result);
+      end
+      begin
+        #(raise_edge + REG_SKEW + fall_ns - $realtime);
+        pulse_core_reset(0.43);
+      end
+      send_error_burst();
+    join
+    clear_edge = carry;
+    repeat (COUNT_RISES + 4) @(posedge clk);
+    if (error_edges.size() > 0 && error_edges[0] < carry) late_clears++;
+    if (core_reset_ns > carry_ns && core_reset_ns < ack_rise_ns) reapplied_clears++;
+    check_frame_errors($sformatf("clear under a core reset falling %0.1f ns from reg_req", fall_ns));
+  endtask
+
   task automatic run_core_reset();
     logic [31:0] value;
     real span_ns;
@@ -1371,12 +1540,61 @@
     expect_reg(ADDR_ROWS_IN, 32'h0, "ROWS_IN after a core reset");
     read_status(value);
     if (value !== STATUS_RESET) fail($sformatf("STATUS read %08h after a core reset, expected %08h", value, STATUS_RESET));
+
+    // clears raised late in a core reset or cut by one, finest where the request reaches the core side after it
+    for (real fall_ns = -24.0; fall_ns < 60.0; fall_ns += (fall_ns < -12.0) ? 1.1 : 4.3) clear_under_core_reset(fall_ns);
+    note($sformatf("%0d clears under a core reset came after errors of the restarted stream, %0d were applied again",
+                   late_clears, reapplied_clears));
+    if (late_clears < 2 || reapplied_clears < 2)
+      fail($sformatf("only %0d clears under a core reset came after errors and %0d were applied again, at least 2 each needed",
+                     late_clears, reapplied_clears));
+  endtask
+
+  // A clear cut by a register reset that falls FALL_NS after reg_req. A request that no reg_clk edge has seen is never
+  // carried out, and one that the core side has carried out has cleared. In between either may hold.
+  int kept_clears = 0;
+  int carried_clears = 0;
+
+  task automatic clear_under_reg_reset(real fall_ns);
+    logic [31:0] value;
+    int result;
+    real raise_edge;
+    real fall_at;
+    longint carry;
+    longint kept_edge = clear_edge;
+    string what = $sformatf("clear under a register reset %0.1f ns after reg_req", fall_ns);
+
+    wait_errors(add_errors(accepted + 4, 2, 3));
+    plan_access(0, raise_edge, carry);
+    fall_at = raise_edge + REG_SKEW + fall_ns;
+    fork
+      reg_access(1'b1, ADDR_STATUS, STATUS_CLEAR, value, result);
+      begin
+        #(fall_at - $realtime);
+        pulse_reg_reset();
+      end
+    join
+    repeat (4) @(posedge clk);
+
+    if (fall_at < raise_edge + REG_PERIOD) begin
+      kept_clears++;
+    end else if (fall_at > edge_time(carry)) begin
+      clear_edge = carry;
+      carried_clears++;
+    end else begin
+      reg_read(ADDR_FRAME_ERRORS, value);
+      clear_edge = carry;
+      if (value !== 32'(errors_since_clear(access_req_cycle))) clear_edge = kept_edge;
+      what = {what, ", either outcome"};
+    end
+    check_frame_errors(what);
   endtask
 
   task automatic run_reg_reset();
     logic [31:0] value;
     int result;
     real delays [3] = '{2.5, 17.0, 33.0};
+    real clear_falls [10] = '{2.0, 6.5, 12.0, 17.5, 21.0, 24.5, 29.0, 33.5, 38.0, 43.0};
     configure(cfg[3]);
     latency_check = 1'b1;
     fork
@@ -1434,6 +1652,17 @@
         if (accepted < in_beats && (value[0] !== 1'b0 || value[2] !== 1'b0))
           fail($sformatf("STATUS read %08h while streaming, IDLE and DRAINED must be 0", value));
         expect_reg(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after register resets");
+
+        // clears cut by a register reset, with errors counted before each
+        error_model = 1'b1;
+        foreach (clear_falls[index]) begin
+          if (accepted < in_beats - 400) clear_under_reg_reset(clear_falls[index]);
+        end
+        note($sformatf("%0d clears met a register reset before any reg_clk edge saw them, %0d after they were carried out",
+                       kept_clears, carried_clears));
+        if (kept_clears < 1 || carried_clears < 2)
+          fail($sformatf("only %0d clears met a register reset before reaching the block and %0d after it carried them out",
+                         kept_clears, carried_clears));
       end
     join
     wait_output(4 * longint'(latency_expected) + 4 * longint'(out_beats));
@@ -1443,22 +1672,98 @@
     check_final_state();
   endtask
 
+  // A clear with a framing error placed OFFSET clk rises from the clear's own. The trial is judged on the rise at which
+  // the error was transferred, so a beat that missed its place only moves it to another class.
+  int same_cycle_clears = 0;
+  int clears_after_error = 0;           // the error one clk rise before the clear, so it is cleared
+  int clears_before_error = 0;          // the error one clk rise after the clear, so it counts
+
+  task automatic clear_meeting_error(int offset);
+    logic [31:0] value;
+    int result;
+    int target = -1;
+    real raise_edge;
+    longint carry;
+    longint error_rise;
+    string what = "clear with errors arriving";
+
+    plan_access(0, raise_edge, carry);
+    if (accepted > 0 && accepted < in_beats) begin
+      target = (accepted - 1) + int'(carry - COUNT_RISES + offset - accept_cycle[accepted - 1]);
+      if (target <= accepted + 1 || target >= in_beats || !error_free(target - 4, target + 4)) target = -1;
+      else void'(add_errors(target, 1, 1));
+    end
+    reg_access(1'b1, ADDR_STATUS, STATUS_CLEAR, value, result);
+    clear_edge = carry;
+    repeat (4) @(posedge clk);
+
+    if (target >= 0 && accepted > target) begin
+      error_rise = accept_cycle[target] + COUNT_RISES;
+      if (error_rise == carry) begin
+        what = "clear in the clk cycle of a framing error";
+        same_cycle_clears++;
+      end
+      if (error_rise == carry - 1) clears_after_error++;
+      if (error_rise == carry + 1) clears_before_error++;
+      what = {what, $sformatf(" (error %0d clk rises from the clear)", error_rise - carry)};
+    end
+    check_frame_errors(what);
+  endtask
+
   task automatic run_framing();
+    logic [31:0] kept_writes [3] = '{32'hFFFF_FFFD, 32'h0000_0005, 32'h0000_0000};
+    int offsets [8] = '{0, -1, 0, 1, 0, -2, 0, 2};
     logic [31:0] value;
+    int result;
+    int last;
+    real raise_edge;
+    longint carry;
     latency_check = 1'b1;
+    error_model = 1'b1;
     configure(cfg[3]);
     fork
       send_stream(0, in_beats - 1, 1'b1);
       begin
-        wait (accepted >= in_beats / 2);
-        reg_read(ADDR_FRAME_ERRORS, value);
-        if (value > cfg[5]) fail($sformatf("FRAME_ERRORS read %0d halfway, at most %0d", value, cfg[5]));
+        // errors before the first clear, after the case's first one
+        wait (accepted >= 1300 || accepted == in_beats);
+        last = add_errors(accepted + 8, 10, 5);
+        wait_errors(last);
+        check_frame_errors("FRAME_ERRORS before a clear");
+
+        // writes with FRAME_ERROR at 0 leave both
+        foreach (kept_writes[index]) begin
+          reg_write_word(ADDR_STATUS, kept_writes[index]);
+          check_frame_errors($sformatf("STATUS write of %08h with FRAME_ERROR at 0", kept_writes[index]));
+        end
+
+        // a clear with no error near it, the other bits set
+        plan_access(0, raise_edge, carry);
+        if (!error_free(accepted, accepted + 200)) fail("the framing case has an error where the bench clears");
+        reg_access(1'b1, ADDR_STATUS, 32'h0000_0007, value, result);
+        clear_edge = carry;
+        check_frame_errors("clear with no error arriving");
+        expect_reg(ADDR_CONTROL, cfg[3], "CONTROL after a clear");
+
+        // clears meeting errors, each followed by errors that count from the cleared value
+        for (int trial = 0; trial < CLEAR_TRIALS && accepted < in_beats - 400; trial++) begin
+          clear_meeting_error(offsets[trial % 8]);
+          last = add_errors(accepted + 4, 3, 5);
+          wait_errors(last);
+          check_frame_errors("clear with errors arriving, three errors after it");
+        end
       end
     join
     wait_output(4 * longint'(latency_expected) + 4 * longint'(out_beats));
     check_output_complete();
     report_latency();
-    if (cfg[5] == 0) note("the case has no framing error");
+    if (stall_cycles != 0) fail($sformatf("in_ready fell for %0d cycles during a continuous stream", stall_cycles));
+    note($sformatf("%0d clears met a framing error in their clk cycle, %0d one rise after it and %0d one rise before it",
+                   same_cycle_clears, clears_after_error, clears_before_error));
+    if (same_cycle_clears < SAME_CYCLE_MIN)
+      fail($sformatf("only %0d clears met a framing error in their clk cycle, at least %0d needed", same_cycle_clears,
+                     SAME_CYCLE_MIN));
+    if (clears_after_error == 0 || clears_before_error == 0)
+      fail("no clear had a framing error in the clk cycle just before it, or none in the one just after it");
     check_final_state();
   endtask
 
@@ -1509,6 +1814,8 @@
 
   // MAIN
 
+  logic [31:0] id_value;
+
   initial begin
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
@@ -1530,8 +1837,11 @@
       end
     join_none
 
+    ensemble_beats = tile_rows * ROW_BEATS;
     power_on_reset();
-    expect_reg(ADDR_ID, ID_VALUE, "ID");
+    reg_read(ADDR_ID, id_value);
+    if (id_value !== ID_VALUE)
+      fail($sformatf("ID read %08h, expected %08h of release 1.4", id_value, ID_VALUE));
     case (test)
       "workload":     run_workload();
       "idle":         run_idle();
