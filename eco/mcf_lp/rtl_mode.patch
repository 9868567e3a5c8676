--- a/rtl/mcf_distributor.sv
+++ b/rtl/mcf_distributor.sv
@@ -47,20 +47,25 @@
   logic         head_valid;
   logic [127:0] head_data;
   logic         head_first;
+  logic [1:0]   head_mode;
   logic         skid_valid;
   logic [127:0] skid_data;
   logic         skid_first;
+  logic [1:0]   skid_mode;
 
   assign in_ready = ready_q & rst_sync_n;
   assign accept = in_valid & in_ready;
   assign head_free = !head_valid | pop;
 
   // The data registers take the pins whenever they are free, so in_valid
-  // drives only the valid flags and not the wide enables.
+  // drives only the valid flags and not the wide enables. Each beat carries
+  // the mode bits that stand at its transfer, since the hand-over rule can
+  // hold beat 0 of a row here for thousands of cycles while CONTROL changes.
   always_ff @(posedge clk) begin
     if (head_free) begin
       head_data <= skid_valid ? skid_data : in_data;
       head_first <= skid_valid ? skid_first : in_first;
+      head_mode <= skid_valid ? skid_mode : mode_q;
     end
   end
 
@@ -68,6 +73,7 @@
     if (!head_free && !skid_valid) begin
       skid_data <= in_data;
       skid_first <= in_first;
+      skid_mode <= mode_q;
     end
   end
 
@@ -254,7 +260,7 @@
       bc_error <= head_first != expect_first;
     end
     if (pop && at_row_start) begin
-      bc_mode <= mode_q;
+      bc_mode <= head_mode;
     end
   end
 
