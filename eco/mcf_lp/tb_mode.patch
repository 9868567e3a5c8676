--- a/tb/mcf_tb.sv
+++ b/tb/mcf_tb.sv
@@ -1767,28 +1767,130 @@
     check_final_state();
   endtask
 
+  // ROW MODES
+
+  // The first beat of a row unlike out.hex names the row and its mode. A beat equal to its input beat is what both
+  // bypasses give, so the message can name mode 3.
+  bit         mode_check = 1'b0;
+  int         mode_beat = 0;
+  bit         row_judged [16];
+  logic [1:0] row_mode [16];
+
+  always @(posedge clk) begin
+    if (mode_check && reset_seen && !finished && rst_n && out_ready && out_valid === 1'b1 && mode_beat < out_beats) begin
+      if (out_data !== out_mem[mode_beat][127:0] && !row_judged[mode_beat / ROW_BEATS]) begin
+        row_judged[mode_beat / ROW_BEATS] = 1'b1;
+        if (out_data === in_mem[mode_beat][127:0])
+          fail($sformatf("row %0d left in mode 3 (its input unchanged) at beat %0d, frame %0d of the row, expected mode %0d",
+                         mode_beat / ROW_BEATS, mode_beat, (mode_beat % ROW_BEATS) / FRAME_BEATS,
+                         row_mode[mode_beat / ROW_BEATS]));
+        else
+          fail($sformatf("row %0d left unlike mode %0d at beat %0d, frame %0d of the row", mode_beat / ROW_BEATS,
+                         row_mode[mode_beat / ROW_BEATS], mode_beat, (mode_beat % ROW_BEATS) / FRAME_BEATS));
+      end
+      mode_beat++;
+    end
+  end
+
+  // With out_ready low since output beat 0, the hand-over rule holds beat 0 of ROW in the input register. CONTROL
+  // takes the next row's modes while it is held, and out_ready rises once the write is acknowledged.
+  task automatic hold_row_start(int row, logic [31:0] control);
+    int first = row * ROW_BEATS;
+    longint transfer_cycle;
+    real transfer_ns;
+    int taken_at_ack = -1;
+    logic ready_at_ack = 1'bx;
+    longint release_cycle;
+    int released_after;
+
+    // beat 0 transferred and held
+    wait (accepted > first || finished);
+    if (finished) return;
+    transfer_cycle = accept_cycle[first];
+    transfer_ns = $realtime;
+    note($sformatf("beat 0 of row %0d (beat %0d) transferred at cycle %0d, %0.3f ns, in mode %0d", row, first,
+                   transfer_cycle, transfer_ns, row_mode[row]));
+    if (!output_hold) fail($sformatf("out_ready was still high at the transfer of beat 0 of row %0d", row));
+    repeat (4) @(posedge clk);
+    if (accepted != first + 2 || in_ready !== 1'b0) begin
+      fail($sformatf("beat 0 of row %0d was not held: %0d beats taken and in_ready %b, 4 cycles after its transfer",
+                     row, accepted, in_ready));
+      output_hold = 1'b0;
+      return;
+    end
+    note($sformatf("beat %0d taken at cycle %0d and none after it, in_ready low", first + 1, accept_cycle[first + 1]));
+
+    // CONTROL write while the beat is held
+    fork
+      reg_write_word(ADDR_CONTROL, control);
+      begin
+        wait (reg_ack === 1'b1 || finished);
+        taken_at_ack = accepted;
+        ready_at_ack = in_ready;
+      end
+    join
+    note($sformatf("CONTROL write of %08h raised at %0.3f ns, %0.3f ns after the transfer, reg_ack at %0.3f ns, %0.3f ns later",
+                   control, access_req_ns, access_req_ns - transfer_ns, ack_rise_ns, ack_rise_ns - access_req_ns));
+    if (access_req_ns <= transfer_ns) fail("the CONTROL write was raised before the transfer of beat 0");
+    if (taken_at_ack != first + 2 || ready_at_ack !== 1'b0)
+      fail($sformatf("beat 0 of row %0d was not held at reg_ack: %0d beats taken and in_ready %b", row, taken_at_ack,
+                     ready_at_ack));
+    else
+      note($sformatf("beat 0 of row %0d still held at reg_ack: %0d beats taken, in_ready low", row, taken_at_ack));
+
+    // out_ready high again
+    release_cycle = cycle;
+    released_after = out_count;
+    output_hold = 1'b0;
+    wait (accepted > first + 2 || finished);
+    if (finished) return;
+    note($sformatf("out_ready raised at cycle %0d with %0d output beats sent, beat %0d taken at cycle %0d: beat 0 of row %0d held %0d cycles",
+                   release_cycle, released_after, first + 2, accept_cycle[first + 2], row,
+                   accept_cycle[first + 2] - transfer_cycle));
+  endtask
+
+  // out_ready falls after output beat 0 and rises again once CONTROL has taken row 3's modes with beat 0 of row 2
+  // held, and row 2 must keep the modes that stood at that beat's transfer.
   task automatic run_bypass();
     int rows = (in_beats + ROW_BEATS - 1) / ROW_BEATS;
+    int held_row = 2;
     logic [1:0] modes [16];
     for (int row = 0; row < 16; row++) modes[row] = cfg[6][2 * row +: 2];
+    row_mode = modes;
     identity_check = rows > identity_row && modes[identity_row] == 2'b11;
     if (rows > identity_row && modes[identity_row] != 2'b11) fail("the bypass case must give row 3 both bypasses");
+    if (rows <= held_row + 1 || modes[held_row] == modes[held_row + 1])
+      fail($sformatf("the bypass case must give rows %0d and %0d different modes", held_row, held_row + 1));
+    mode_check = 1'b1;
     configure({cfg[3][31:2], modes[0]});
-    for (int row = 0; row < rows; row++) begin
-      int first = row * ROW_BEATS;
-      int last = (first + ROW_BEATS < in_beats) ? first + ROW_BEATS - 1 : in_beats - 1;
-      // A write in mid-row must not change the row, which keeps the modes sampled at its beat 0.
-      fork
-        send_stream(first, last, row == 0);
-        if (last - first >= ROW_BEATS / 2) begin
-          wait (accepted >= first + ROW_BEATS / 2);
-          reg_write_word(ADDR_CONTROL, {cfg[3][31:2], ~modes[row]});
+    fork
+      begin
+        wait (out_count >= 1 || finished);
+        output_hold = 1'b1;
+        note($sformatf("out_ready held low from cycle %0d, after output beat 0", cycle));
+      end
+      begin
+        for (int row = 0; row < rows; row++) begin
+          int first = row * ROW_BEATS;
+          int last = (first + ROW_BEATS < in_beats) ? first + ROW_BEATS - 1 : in_beats - 1;
+          // A write in mid-row must not change the row, which keeps the modes sampled at its beat 0.
+          fork
+            send_stream(first, last, row == 0);
+            if (last - first >= ROW_BEATS / 2) begin
+              wait (accepted >= first + ROW_BEATS / 2);
+              reg_write_word(ADDR_CONTROL, {cfg[3][31:2], ~modes[row]});
+            end
+            if (row == held_row && row + 1 < rows) hold_row_start(row, {cfg[3][31:2], modes[row + 1]});
+          join
+          if (row + 1 < rows) configure({cfg[3][31:2], modes[row + 1]});
         end
-      join
-      if (row + 1 < rows) configure({cfg[3][31:2], modes[row + 1]});
-    end
+      end
+    join
     wait_output(4 * longint'(latency_expected) + 4 * longint'(out_beats));
     check_output_complete();
+    note($sformatf("%0d output beats compared with out.hex, rows 0 to 3 in modes %0d, %0d, %0d and %0d", mode_beat,
+                   modes[0], modes[1], modes[2], modes[3]));
+    mode_check = 1'b0;
     check_final_state();
   endtask
 
