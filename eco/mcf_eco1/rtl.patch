--- a/rtl/mcf.sv
+++ b/rtl/mcf.sv
@@ -95,6 +95,7 @@
   logic [7:0]        tile_rows;
   logic              credit_return;
   logic              active;
+  logic              credits_full;
   logic [15:0]       rows_in;
   logic [15:0]       rows_out;
   logic [15:0]       frame_errors;
@@ -132,6 +133,7 @@
     .col_tick      (col_tick),
     .col_active    (col_active),
     .active        (active),
+    .credits_full  (credits_full),
     .rows_in       (rows_in),
     .frame_errors  (frame_errors),
     .frame_error   (frame_error)
@@ -457,6 +459,7 @@
     .reg_wdata       (reg_wdata),
     .reg_rdata       (reg_rdata),
     .active          (active),
+    .credits_full    (credits_full),
     .rows_in         (rows_in),
     .rows_out        (rows_out),
     .frame_errors    (frame_errors),
--- a/rtl/mcf_distributor.sv
+++ b/rtl/mcf_distributor.sv
@@ -21,6 +21,7 @@
   output logic [3:0]          col_tick,
   output logic [3:0]          col_active,
   output logic                active,
+  output logic                credits_full,    // every output credit is back
   output logic [15:0]         rows_in,
   output logic [15:0]         frame_errors,
   output logic                frame_error
@@ -198,6 +199,7 @@
   end
 
   assign active = awake;
+  assign credits_full = credits == 5'd16;
 
   // POSITION COUNTERS
 
--- a/rtl/mcf_regs.sv
+++ b/rtl/mcf_regs.sv
@@ -14,6 +14,7 @@
   /* verilator lint_on UNUSEDSIGNAL */
   output logic [31:0]         reg_rdata,
   input  logic                active,
+  input  logic                credits_full,
   input  logic [15:0]         rows_in,
   input  logic [15:0]         rows_out,
   input  logic [15:0]         frame_errors,
@@ -103,6 +104,7 @@
   logic [15:0] frame_errors_q;
   logic        frame_error_q;
   logic        idle_q;
+  logic        drained_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -127,6 +129,7 @@
     frame_errors_q <= frame_errors;
     frame_error_q <= frame_error;
     idle_q <= !active;
+    drained_q <= !active && credits_full;
   end
 
   logic        disp_access;
@@ -138,7 +141,7 @@
     case (hold_addr)
       8'h00: read_value = 32'h4d434601;
       8'h01: read_value = {16'd0, tile_rows, 6'd0, mode};
-      8'h02: read_value = {30'd0, frame_error_q, idle_q};
+      8'h02: read_value = {29'd0, drained_q, frame_error_q, idle_q};
       8'h03: read_value = {16'd0, rows_in_q};
       8'h04: read_value = {16'd0, rows_out_q};
       8'h05: read_value = {16'd0, frame_errors_q};
@@ -269,10 +272,20 @@
     end
   end
 
+  // The select is taken as the request arrives and is kept through a core
+  // reset, so a read cut by the reset is issued again to the same slice and row.
+  logic [5:0] access_select;
+
+  always_ff @(posedge clk) begin
+    if (access == ACCESS_IDLE && core_req) begin
+      access_select <= disp_select;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (slice_start) begin
-      request_slice <= disp_select[2:0];
-      request_addr <= {disp_select[5:3], hold_addr[4:0]};
+      request_slice <= access_select[2:0];
+      request_addr <= {access_select[5:3], hold_addr[4:0]};
     end
   end
 
