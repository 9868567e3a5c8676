`timescale 1ns/1ps

module scan_shift_tb;

  // The chain lengths and owners are written from the stitch report of the level.
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int  MAX_LENGTH = max_length();
  localparam int  GAP = 8;                          // quiet cycles before the walking one
  localparam int  PAIRS_END = MAX_LENGTH + GAP;     // the 0011 pattern is longer than every chain
  localparam int  ONE_AT = PAIRS_END + GAP;
  localparam int  STREAM = ONE_AT + MAX_LENGTH + GAP;
  localparam int  EDGES = STREAM + MAX_LENGTH;

  function automatic int max_length();
    int longest = 0;
    foreach (LENGTH[chain]) longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    return longest;
  endfunction

  // Bit t of the stream that enters every chain: 0011 repeated, a quiet gap, then a single one.
  function automatic logic stream_bit(int t);
    if (t < PAIRS_END) return t % 4 >= 2;
    return t == ONE_AT;
  endfunction

  // PORTS

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;

  mcf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .in_valid  (1'b0),
    .in_ready  (),
    .in_data   (128'd0),
    .in_first  (1'b0),
    .out_valid (),
    .out_ready (1'b0),
    .out_data  (),
    .out_first (),
    .reg_req   (1'b0),
    .reg_ack   (),
    .reg_write (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_rdata (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always @(clk) reg_clk = clk;
  always @(rst_n) reg_rst_n = rst_n;
`else
  mcf_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cfg_slice_id   (3'd0),
    .dist_valid     (1'b0),
    .dist_data      (128'd0),
    .dist_frame     (4'd0),
    .dist_pos       (8'd0),
    .dist_row       (3'd0),
    .dist_first     (1'b0),
    .dist_last      (1'b0),
    .dist_mode      (2'd0),
    .dist_tick      (1'b0),
    .dist_active    (1'b0),
    .merge_valid    (),
    .merge_data     (),
    .merge_first    (),
    .disp_out_valid (),
    .disp_out_word  (),
    .disp_out_tag   (),
    .disp_in_valid  (1'b0),
    .disp_in_word   (32'd0),
    .disp_in_tag    (5'd0),
    .cfg_req        (1'b0),
    .cfg_addr       (8'd0),
    .cfg_ack        (),
    .cfg_rdata      ()
  );
`endif

  // CLOCKS
  // In shift mode every clock runs at 10 ns, so reg_clk follows clk edge for edge.

  initial begin
    forever begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end
  end

  // SHIFT AND RECORD
  // The reset synchronizers are on no chain, so both resets are pulsed first to leave them known,
  // and then stay released as in shift mode. scan_out is taken and scan_in driven at each falling
  // edge, half a period clear of the capture.

  logic [CHAINS-1:0] seen [EDGES + 1];

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int edge_count = 0; edge_count <= EDGES; edge_count++) begin
      if (edge_count > 0) @(negedge clk);
      seen[edge_count] = scan_out;
      scan_in = {CHAINS{edge_count < STREAM ? stream_bit(edge_count) : 1'b0}};
    end
    check();
  end

  // CHECK
  // After k capture edges the last flop of a chain of length L holds stream bit k - L, and each
  // SDFH stage inverts, so scan_out carries that bit inverted when L is odd.

  function automatic int walking_one(int chain);
    for (int k = ONE_AT + 1; k < EDGES; k++) begin
      logic quiet;
      quiet = 1'b1;
      for (int back = 1; back <= GAP; back++) begin
        if ($isunknown(seen[k - back][chain]) || seen[k - back][chain] !== seen[k - 1][chain]) quiet = 1'b0;
      end
      if (quiet && seen[k][chain] === ~seen[k - 1][chain] && seen[k + 1][chain] === seen[k - 1][chain])
        return k - ONE_AT;
    end
    return -1;
  endfunction

  // Lengths as runs of equal chains, such as "2895 (chains 0-31), 4534 (chain 32)".
  function automatic string runs(int found [CHAINS]);
    string text = "";
    int first = 0;
    for (int chain = 1; chain <= CHAINS; chain++) begin
      if (chain == CHAINS || found[chain] != found[first]) begin
        if (text != "") text = {text, ", "};
        if (chain - 1 == first) text = {text, $sformatf("%0d (chain %0d)", found[first], first)};
        else text = {text, $sformatf("%0d (chains %0d-%0d)", found[first], first, chain - 1)};
        first = chain;
      end
    end
    return text;
  endfunction

  task automatic check();
    int failed = 0;
    int found [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = LENGTH[chain];
      int errors = 0;
      int first = -1;
      found[chain] = walking_one(chain);
      for (int k = length; k < length + STREAM && k <= EDGES; k++) begin
        logic expected = stream_bit(k - length) ^ length[0];
        if (seen[k][chain] !== expected) begin
          if (errors == 0) first = k;
          errors++;
        end
      end
      if (errors > 0 || found[chain] != length) begin
        failed++;
        $display("scan shift: chain %0d (%s) expected %0d flops, walking one after %0d, %0d wrong bits, first at edge %0d (saw %b, wanted %b)",
                 chain, OWNER[chain], length, found[chain], errors, first,
                 first >= 0 ? seen[first][chain] : 1'bx,
                 first >= 0 ? stream_bit(first - length) ^ length[0] : 1'bx);
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains over %0d edges, flops found %s", CHAINS, EDGES, runs(found));
    end else begin
      $display("scan shift: lengths found %s (-1: no walking one)", runs(found));
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  endtask

  // WATCHDOG

  initial begin
    #(PERIOD_NS * (EDGES + 100));
    $display("SCAN SHIFT FAIL: watchdog");
    $error("scan shift watchdog");
    $finish;
  end

endmodule
