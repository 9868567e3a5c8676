--- a/rtl/mcf_ingest.sv
+++ b/rtl/mcf_ingest.sv
@@ -2,6 +2,7 @@
 module mcf_ingest (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   input  logic [2:0]   slice_id,
   input  logic         beat_valid,
   input  logic [127:0] beat_data,
@@ -168,6 +169,7 @@
   mcf_tile_store u_tile_store (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .phase      (store_phase),
     .fill_en    (fill_en),
     .fill_side  (fill_row_side),
@@ -233,8 +235,17 @@
     end
   end
 
+  logic clk_store;
+
+  mcf_macro_clock_gate u_store_gate (
+    .clk     (clk),
+    .en      (store_ce),
+    .test_en (scan_en),
+    .gclk    (clk_store)
+  );
+
   mcf_sram_256x32 u_disp_store (
-    .clk   (clk),
+    .clk   (clk_store),
     .ce    (store_ce),
     .we    (store_we),
     .addr  (store_addr),
--- /dev/null
+++ b/rtl/mcf_macro_clock_gate.sv
@@ -0,0 +1,18 @@
+// Clock gate in front of one SRAM macro's clock pin.
+module mcf_macro_clock_gate (
+  input  logic clk,
+  input  logic en,
+  input  logic test_en,
+  output logic gclk
+);
+
+  // The x4 cell drives the macro's 25 fF clock pin in about the time the
+  // flops' leaf buffers take.
+  ICGx4_ASAP7_75t_L u_icg (
+    .ENA  (en),
+    .SE   (test_en),
+    .CLK  (clk),
+    .GCLK (gclk)
+  );
+
+endmodule
--- a/rtl/mcf_slice.sv
+++ b/rtl/mcf_slice.sv
@@ -172,6 +172,7 @@
   mcf_ingest u_ingest (
     .clk            (clk_main),
     .rst_n          (reset_q),
+    .scan_en        (scan_en),
     .slice_id       (slice_id),
     .beat_valid     (beat_valid),
     .beat_data      (beat_data),
--- a/rtl/mcf_tile_store.sv
+++ b/rtl/mcf_tile_store.sv
@@ -2,6 +2,7 @@
 module mcf_tile_store (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   output logic [2:0]   phase,
   input  logic         fill_en,
   input  logic         fill_side,
@@ -79,6 +80,7 @@
   logic [7:0]       ce_a;
   logic [7:0]       ce_b;
   logic [7:0]       read_b;                 // side of the read now at the macro outputs
+  logic [7:0]       read_done;              // a read is now at the macro outputs
   logic [7:0]       write_en;
   logic [7:0][6:0]  addr;
   logic [7:0][63:0] wdata;
@@ -90,10 +92,12 @@
     if (!rst_n) begin
       ce_a <= '0;
       ce_b <= '0;
+      read_done <= '0;
     end else begin
       for (int b = 0; b < 8; b++) begin
         ce_a[b] <= select_en[b] && !select_side;
         ce_b[b] <= select_en[b] && select_side;
+        read_done[b] <= (ce_a[b] || ce_b[b]) && !write_en[b];
       end
     end
   end
@@ -104,7 +108,16 @@
       addr[b] <= select_addr;
       wdata[b] <= select_wdata[b];
       read_b[b] <= ce_b[b];
-      data[b] <= read_b[b] ? rdata_b[b] : rdata_a[b];
+    end
+  end
+
+  // A gated macro holds its outputs after an idle edge, where the model
+  // leaves them unknown, so the register takes a word only after a read.
+  always_ff @(posedge clk) begin
+    for (int b = 0; b < 8; b++) begin
+      if (read_done[b]) begin
+        data[b] <= read_b[b] ? rdata_b[b] : rdata_a[b];
+      end
     end
   end
 
@@ -123,11 +136,33 @@
   assign p1_rdata = data;
   assign p2_rdata = data[p2_bank_q3];
 
-  // BANKS
+  // MACRO CLOCK GATES
 
+  // Each macro is clocked only at the end of a cycle in which its request
+  // stands at its pins. The enable is the request register itself.
+  logic [7:0] clk_a;
+  logic [7:0] clk_b;
+
+  for (genvar b = 0; b < 8; b++) begin : g_gate
+    mcf_macro_clock_gate u_gate_a (
+      .clk     (clk),
+      .en      (ce_a[b]),
+      .test_en (scan_en),
+      .gclk    (clk_a[b])
+    );
+
+    mcf_macro_clock_gate u_gate_b (
+      .clk     (clk),
+      .en      (ce_b[b]),
+      .test_en (scan_en),
+      .gclk    (clk_b[b])
+    );
+  end
+
+  // BANKS
 
   mcf_sram_128x64 u_pair0_a (
-    .clk   (clk),
+    .clk   (clk_a[0]),
     .ce    (ce_a[0]),
     .we    (write_en[0]),
     .addr  (addr[0]),
@@ -136,7 +171,7 @@
   );
 
   mcf_sram_128x64 u_pair0_b (
-    .clk   (clk),
+    .clk   (clk_b[0]),
     .ce    (ce_b[0]),
     .we    (write_en[0]),
     .addr  (addr[0]),
@@ -145,7 +180,7 @@
   );
 
   mcf_sram_128x64 u_pair1_a (
-    .clk   (clk),
+    .clk   (clk_a[1]),
     .ce    (ce_a[1]),
     .we    (write_en[1]),
     .addr  (addr[1]),
@@ -154,7 +189,7 @@
   );
 
   mcf_sram_128x64 u_pair1_b (
-    .clk   (clk),
+    .clk   (clk_b[1]),
     .ce    (ce_b[1]),
     .we    (write_en[1]),
     .addr  (addr[1]),
@@ -163,7 +198,7 @@
   );
 
   mcf_sram_128x64 u_pair2_a (
-    .clk   (clk),
+    .clk   (clk_a[2]),
     .ce    (ce_a[2]),
     .we    (write_en[2]),
     .addr  (addr[2]),
@@ -172,7 +207,7 @@
   );
 
   mcf_sram_128x64 u_pair2_b (
-    .clk   (clk),
+    .clk   (clk_b[2]),
     .ce    (ce_b[2]),
     .we    (write_en[2]),
     .addr  (addr[2]),
@@ -181,7 +216,7 @@
   );
 
   mcf_sram_128x64 u_pair3_a (
-    .clk   (clk),
+    .clk   (clk_a[3]),
     .ce    (ce_a[3]),
     .we    (write_en[3]),
     .addr  (addr[3]),
@@ -190,7 +225,7 @@
   );
 
   mcf_sram_128x64 u_pair3_b (
-    .clk   (clk),
+    .clk   (clk_b[3]),
     .ce    (ce_b[3]),
     .we    (write_en[3]),
     .addr  (addr[3]),
@@ -199,7 +234,7 @@
   );
 
   mcf_sram_128x64 u_pair4_a (
-    .clk   (clk),
+    .clk   (clk_a[4]),
     .ce    (ce_a[4]),
     .we    (write_en[4]),
     .addr  (addr[4]),
@@ -208,7 +243,7 @@
   );
 
   mcf_sram_128x64 u_pair4_b (
-    .clk   (clk),
+    .clk   (clk_b[4]),
     .ce    (ce_b[4]),
     .we    (write_en[4]),
     .addr  (addr[4]),
@@ -217,7 +252,7 @@
   );
 
   mcf_sram_128x64 u_pair5_a (
-    .clk   (clk),
+    .clk   (clk_a[5]),
     .ce    (ce_a[5]),
     .we    (write_en[5]),
     .addr  (addr[5]),
@@ -226,7 +261,7 @@
   );
 
   mcf_sram_128x64 u_pair5_b (
-    .clk   (clk),
+    .clk   (clk_b[5]),
     .ce    (ce_b[5]),
     .we    (write_en[5]),
     .addr  (addr[5]),
@@ -235,7 +270,7 @@
   );
 
   mcf_sram_128x64 u_pair6_a (
-    .clk   (clk),
+    .clk   (clk_a[6]),
     .ce    (ce_a[6]),
     .we    (write_en[6]),
     .addr  (addr[6]),
@@ -244,7 +279,7 @@
   );
 
   mcf_sram_128x64 u_pair6_b (
-    .clk   (clk),
+    .clk   (clk_b[6]),
     .ce    (ce_b[6]),
     .we    (write_en[6]),
     .addr  (addr[6]),
@@ -253,7 +288,7 @@
   );
 
   mcf_sram_128x64 u_pair7_a (
-    .clk   (clk),
+    .clk   (clk_a[7]),
     .ce    (ce_a[7]),
     .we    (write_en[7]),
     .addr  (addr[7]),
@@ -262,7 +297,7 @@
   );
 
   mcf_sram_128x64 u_pair7_b (
-    .clk   (clk),
+    .clk   (clk_b[7]),
     .ce    (ce_b[7]),
     .we    (write_en[7]),
     .addr  (addr[7]),
