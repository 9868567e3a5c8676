--- a/rtl/mcf.sv
+++ b/rtl/mcf.sv
@@ -100,6 +100,7 @@
   logic [15:0]       rows_out;
   logic [15:0]       frame_errors;
   logic              frame_error;
+  logic              frame_clear;
   logic [3:0]        col_valid;
   logic [3:0][127:0] col_data;
   logic [3:0][3:0]   col_frame;
@@ -136,7 +137,8 @@
     .credits_full  (credits_full),
     .rows_in       (rows_in),
     .frame_errors  (frame_errors),
-    .frame_error   (frame_error)
+    .frame_error   (frame_error),
+    .frame_clear   (frame_clear)
   );
 
   // SLICES
@@ -464,6 +466,7 @@
     .rows_out        (rows_out),
     .frame_errors    (frame_errors),
     .frame_error     (frame_error),
+    .frame_clear     (frame_clear),
     .mode            (mode),
     .tile_rows       (tile_rows),
     .slice_cfg_req   (cfg_req),
--- a/rtl/mcf_distributor.sv
+++ b/rtl/mcf_distributor.sv
@@ -24,7 +24,8 @@
   output logic                credits_full,    // every output credit is back
   output logic [15:0]         rows_in,
   output logic [15:0]         frame_errors,
-  output logic                frame_error
+  output logic                frame_error,
+  input  logic                frame_clear      // from the register port, one cycle
 );
 
   // CONTROL COPY
@@ -264,11 +265,16 @@
       rows_in <= 16'd0;
       frame_errors <= 16'd0;
       frame_error <= 1'b0;
-    end else if (bc_valid) begin
-      if (bc_last) begin
+    end else begin
+      if (bc_valid && bc_last) begin
         rows_in <= rows_in + 16'd1;
       end
-      if (bc_error) begin
+      // The clear acts on the values before this cycle, so an error in the
+      // cycle of the clear is the first of the new count.
+      if (frame_clear) begin
+        frame_error <= bc_valid && bc_error;
+        frame_errors <= {15'd0, bc_valid && bc_error};
+      end else if (bc_valid && bc_error) begin
         frame_error <= 1'b1;
         if (frame_errors != 16'hffff) begin
           frame_errors <= frame_errors + 16'd1;
--- a/rtl/mcf_regs.sv
+++ b/rtl/mcf_regs.sv
@@ -19,6 +19,7 @@
   input  logic [15:0]         rows_out,
   input  logic [15:0]         frame_errors,
   input  logic                frame_error,
+  output logic                frame_clear,     // STATUS write with FRAME_ERROR set
   output logic [1:0]          mode,
   output logic [7:0]          tile_rows,
   output logic [7:0]          slice_cfg_req,
@@ -139,7 +140,7 @@
 
   always_comb begin
     case (hold_addr)
-      8'h00: read_value = 32'h4d434601;
+      8'h00: read_value = 32'h4d434603;
       8'h01: read_value = {16'd0, tile_rows, 6'd0, mode};
       8'h02: read_value = {29'd0, drained_q, frame_error_q, idle_q};
       8'h03: read_value = {16'd0, rows_in_q};
@@ -174,6 +175,11 @@
   assign slice_start = access == ACCESS_WAIT && rst_n && disp_access && !hold_write && slice_ready;
   assign write_strobe = rst_n && ((access == ACCESS_WAIT && hold_write) || (access == ACCESS_DONE && rewrite));
 
+  // A STATUS write with a 1 in FRAME_ERROR clears FRAME_ERROR and
+  // FRAME_ERRORS in the distributor, in the cycle of the write strobe. A write
+  // that a core reset caught is applied again after it, like any other.
+  assign frame_clear = write_strobe && hold_addr == 8'h02 && hold_lower[1];
+
   always_ff @(posedge clk) begin
     if (!port_rst_n) begin
       access <= ACCESS_IDLE;
