--- /dev/null
+++ b/tb/lp_checks.sv
@@ -0,0 +1,313 @@
+`timescale 1ns/1ps
+
+// TALLIES
+
+package lp_checks_pkg;
+
+  string  sram_name [$];
+  longint sram_pulses [$];                  // clock rises in judged cycles
+  longint sram_requests [$];                // judged cycles with ce_in high
+  longint sram_window [$];                  // sram_pulses at the start of the steady window
+  longint sram_window_end [$];
+  longint clock_errors = 0;
+
+  int     pairs = 0;
+  longint pair_loads = 0;                   // words taken by a pair's data register and then compared
+  longint pair_compares = 0;
+  longint data_errors = 0;
+
+  int     distributors = 0;
+  longint row_ends = 0;                     // last beats of a row timed from transfer to pop
+  longint longest_wait = 0;
+
+  function automatic int add_sram(string name);
+    sram_name.push_back(name);
+    sram_pulses.push_back(0);
+    sram_requests.push_back(0);
+    sram_window.push_back(0);
+    sram_window_end.push_back(0);
+    return sram_name.size() - 1;
+  endfunction
+
+  function automatic void add_pairs(int count);
+    pairs += count;
+  endfunction
+
+  function automatic void add_distributor();
+    distributors++;
+  endfunction
+
+  // The instance that holds a checker, named from below the bench's dut.
+  function automatic string owner_name(string path);
+    int first = 0;
+    int last = path.len();
+    for (int index = 0; index + 4 <= path.len(); index++) begin
+      if (path.substr(index, index + 3) == "dut.") begin
+        first = index + 4;
+        break;
+      end
+    end
+    for (int index = path.len() - 1; index > first; index--) begin
+      if (path[index] == ".") begin
+        last = index;
+        break;
+      end
+    end
+    return path.substr(first, last - 1);
+  endfunction
+
+  function automatic void mark_window(bit window_end);
+    foreach (sram_pulses[index]) begin
+      if (window_end) sram_window_end[index] = sram_pulses[index];
+      else sram_window[index] = sram_pulses[index];
+    end
+  endfunction
+
+  function automatic longint total_pulses();
+    longint total = 0;
+    foreach (sram_pulses[index]) total += sram_pulses[index];
+    return total;
+  endfunction
+
+  function automatic longint total_requests();
+    longint total = 0;
+    foreach (sram_requests[index]) total += sram_requests[index];
+    return total;
+  endfunction
+
+endpackage
+
+// SRAM CLOCK PIN
+
+// A cycle runs from one fall of the bench's clk to the next, so the rise that ends it lies inside, whatever order
+// the simulator gives the gated edges. The request judged is the ce_in that stood at the first fall.
+module lp_sram_clock_check (
+  input logic clk,
+  input logic ce_in
+);
+
+  int     index;
+  int     rises = 0;
+  logic   standing = 1'b0;
+  bit     armed = 1'b0;
+  string  name;
+
+  initial begin
+    name = lp_checks_pkg::owner_name($sformatf("%m"));
+    index = lp_checks_pkg::add_sram(name);
+  end
+
+  always @(posedge clk) rises++;
+
+  always @(negedge mcf_tb.clk) begin
+    if (armed) begin
+      if (rises != 0) lp_checks_pkg::sram_pulses[index] += rises;
+      if (standing === 1'b1) lp_checks_pkg::sram_requests[index]++;
+      if (standing !== 1'b1 && rises != 0) begin
+        lp_checks_pkg::clock_errors++;
+        mcf_tb.fail($sformatf("SRAM clock rose with ce_in low at %s", name));
+      end else if (standing === 1'b1 && rises == 0) begin
+        lp_checks_pkg::clock_errors++;
+        mcf_tb.fail($sformatf("SRAM request with no clock edge at %s", name));
+      end else if (rises > 1) begin
+        lp_checks_pkg::clock_errors++;
+        mcf_tb.fail($sformatf("SRAM clock rose %0d times in one cycle at %s", rises, name));
+      end
+    end
+
+    // Random starts leave the request registers unknown until the first core reset.
+    armed = armed || (mcf_tb.reset_seen && mcf_tb.rst_n === 1'b1);
+    standing = ce_in;
+    rises = 0;
+  end
+
+endmodule
+
+// PAIR DATA REGISTERS
+
+// A read that stands at pair b in cycle k has its word at the macro outputs in cycle k+1, and the data register
+// must hold exactly that word from cycle k+2 until the next read. The core reset drops a read in flight.
+module lp_pair_data_check (
+  input logic             clk,
+  input logic             rst_n,
+  input logic [7:0]       ce_a,
+  input logic [7:0]       ce_b,
+  input logic [7:0]       write_en,
+  input logic [7:0][63:0] rdata_a,
+  input logic [7:0][63:0] rdata_b,
+  input logic [7:0][63:0] data
+);
+
+  logic [7:0]       read_stood = '0;
+  logic [7:0]       read_side = '0;
+  logic [7:0]       known = '0;
+  logic [7:0]       loaded = '0;
+  logic [7:0][63:0] expected;
+  bit               armed = 1'b0;
+  string            name;
+
+  initial begin
+    name = lp_checks_pkg::owner_name($sformatf("%m"));
+    lp_checks_pkg::add_pairs(8);
+  end
+
+  always @(posedge clk) begin
+    armed = armed || (mcf_tb.reset_seen && mcf_tb.rst_n === 1'b1);
+    for (int b = 0; b < 8; b++) begin
+      if (known[b]) begin
+        lp_checks_pkg::pair_compares++;
+        if (loaded[b]) lp_checks_pkg::pair_loads++;
+        if (data[b] !== expected[b]) begin
+          lp_checks_pkg::data_errors++;
+          mcf_tb.fail($sformatf("pair data register took a word that was not read at %s pair %0d: %016h, expected %016h",
+                                name, b, data[b], expected[b]));
+          expected[b] = data[b];
+        end
+      end
+
+      loaded[b] = read_stood[b];
+      if (read_stood[b]) begin
+        expected[b] = read_side[b] ? rdata_b[b] : rdata_a[b];
+        known[b] = armed;
+      end
+      read_stood[b] = rst_n && (ce_a[b] || ce_b[b]) && !write_en[b];
+      read_side[b] = ce_b[b];
+    end
+  end
+
+endmodule
+
+// LAST BEAT OF A ROW
+
+// TILE_ROWS is compared when a row's last beat leaves the input register. The hand-over rule closes the fill only at
+// a frame's first beat, and the last frame of a row stays open once it has opened, so that beat must leave within two
+// cycles of its transfer. The queue holds the transfer edges of the beats in the input register and the skid buffer,
+// oldest first, and the core reset empties both.
+module lp_last_beat_check (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        accept,
+  input logic        pop,
+  input logic        at_row_end,
+  input logic [15:0] rows_in
+);
+
+  localparam int LONGEST_WAIT = 2;
+
+  longint edges = 0;
+  longint taken [$];
+  longint held;
+  bit     armed = 1'b0;
+  string  message;
+
+  initial lp_checks_pkg::add_distributor();
+
+  always @(posedge clk) begin
+    edges++;
+    armed = armed || (mcf_tb.reset_seen && mcf_tb.rst_n === 1'b1);
+    if (!armed || rst_n !== 1'b1) begin
+      taken.delete();
+    end else begin
+      if (pop === 1'b1) begin
+        if (taken.size() == 0) begin
+          mcf_tb.fail("a beat left the input register with no transfer left to match it");
+        end else begin
+          held = edges - taken.pop_front();
+          if (at_row_end === 1'b1) begin
+            lp_checks_pkg::row_ends++;
+            if (held > lp_checks_pkg::longest_wait) lp_checks_pkg::longest_wait = held;
+            // Reported twice on purpose: fail() gives the bench's verdict, $error the simulator's exit status.
+            if (held > LONGEST_WAIT) begin
+              message = $sformatf("last beat of row %0d left the input register %0d cycles after its transfer, at most %0d allowed",
+                                  rows_in, held, LONGEST_WAIT);
+              $error("%s", message);
+              mcf_tb.fail(message);
+            end
+          end
+        end
+      end
+      if (accept === 1'b1) taken.push_back(edges);
+    end
+  end
+
+endmodule
+
+// RUN REPORT
+
+// Counts are printed when the run ends, after the bench's verdict. A check that judged nothing in a run that took
+// beats prints an error and a failing verdict of its own.
+module lp_run_report;
+
+  localparam int ROW_BEATS = 4096;
+
+  int  misses = 0;
+  bit  window_open = 1'b0;
+
+  function automatic void miss(string message);
+    misses++;
+    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, mcf_tb.cycle, message);
+  endfunction
+
+  // The steady window opens and closes with the beats that the workload run times.
+  always @(mcf_tb.accepted) begin
+    if (mcf_tb.test == "workload" && mcf_tb.accepted == first_beat() + 1) lp_checks_pkg::mark_window(1'b0);
+    if (mcf_tb.test == "workload" && mcf_tb.accepted == last_beat() + 1) begin
+      lp_checks_pkg::mark_window(1'b1);
+      window_open = 1'b1;
+    end
+  end
+
+  function automatic int first_beat();
+    return (mcf_tb.in_beats < 6 * ROW_BEATS) ? 0 : 2 * ROW_BEATS;
+  endfunction
+
+  function automatic int last_beat();
+    return ((mcf_tb.in_beats < 6 * ROW_BEATS) ? mcf_tb.in_beats : 6 * ROW_BEATS) - 1;
+  endfunction
+
+  final begin
+    $display("LP SRAM clock check: %0d SRAMs, %0d clock rises in %0d cycles with a request, %0d errors",
+             lp_checks_pkg::sram_name.size(), lp_checks_pkg::total_pulses(), lp_checks_pkg::total_requests(),
+             lp_checks_pkg::clock_errors);
+    if (lp_checks_pkg::sram_name.size() == 0) miss("SRAM clock check found no SRAM");
+    else if (mcf_tb.accepted > 0 && lp_checks_pkg::total_pulses() == 0) miss("SRAM clock check judged no clock rise");
+
+    if (lp_checks_pkg::pairs == 0) begin
+      $display("LP pair data check: not run, the build has no mcf_tile_store (a flattened slice netlist)");
+    end else begin
+      $display("LP pair data check: %0d pairs, %0d words read and then compared, %0d register cycles compared, %0d errors",
+               lp_checks_pkg::pairs, lp_checks_pkg::pair_loads, lp_checks_pkg::pair_compares, lp_checks_pkg::data_errors);
+      if (mcf_tb.accepted >= ROW_BEATS && lp_checks_pkg::pair_loads == 0) miss("pair data check compared no word read");
+    end
+
+    if (lp_checks_pkg::distributors == 0) begin
+      $display("LP last-beat check: not run, the build has no mcf_distributor");
+    end else begin
+      $display("LP last-beat check: %0d rows, longest wait %0d cycles", lp_checks_pkg::row_ends,
+               lp_checks_pkg::longest_wait);
+      if (mcf_tb.accepted >= ROW_BEATS && lp_checks_pkg::row_ends == 0) miss("last-beat check judged no row");
+    end
+
+    if (window_open) begin
+      automatic longint cycles = mcf_tb.accept_cycle[last_beat()] - mcf_tb.accept_cycle[first_beat()] + 1;
+      foreach (lp_checks_pkg::sram_name[index]) begin
+        automatic longint pulses = lp_checks_pkg::sram_window_end[index] - lp_checks_pkg::sram_window[index];
+        $display("LP SRAM clock rises in the steady window: %s %0d in %0d cycles, %0.1f per kcycle",
+                 lp_checks_pkg::sram_name[index], pulses, cycles, real'(pulses) * 1000.0 / real'(cycles));
+      end
+    end
+
+    if (misses != 0) $display("BENCH FAIL (%0d low-power checks judged nothing)", misses);
+  end
+
+endmodule
+
+// The macro models are the same in the RTL and in every netlist, so the clock check follows each SRAM everywhere.
+// A flattened slice has no mcf_tile_store, so the data register check runs only where the slice is RTL.
+bind fakeram7_128x64 lp_sram_clock_check u_lp_clock_check (.clk(clk), .ce_in(ce_in));
+bind fakeram7_256x32 lp_sram_clock_check u_lp_clock_check (.clk(clk), .ce_in(ce_in));
+bind mcf_tile_store lp_pair_data_check u_lp_data_check (.clk(clk), .rst_n(rst_n), .ce_a(ce_a), .ce_b(ce_b),
+  .write_en(write_en), .rdata_a(rdata_a), .rdata_b(rdata_b), .data(data));
+bind mcf_distributor lp_last_beat_check u_lp_last_beat_check (.clk(clk), .rst_n(rst_n), .accept(accept), .pop(pop),
+  .at_row_end(at_row_end), .rows_in(rows_in));
+bind mcf_tb lp_run_report u_lp_report ();
