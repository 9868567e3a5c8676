`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_NS = 1.0;
  localparam real REG_CLK_NS = 10.0;
  localparam int  WINDOW = 500;              // clk cycles checked after the last release

  // Each reset is held for the depth of its own pipeline. The core reset reaches a slice's main flops
  // on the fifth clk edge after rst_n falls (rst_root_n, rst_slice_n, reset_q, the main gate's enable,
  // then the main branch). The register reset reaches reg_ack on the second reg_clk edge
  // (reg_rst_root_n, then the register side).
  int core_reset_cycles = 5;
  int reg_reset_cycles = 2;

  // PORTS

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;
  logic scan_en = 1'b0;

`ifdef RESET_SLICE
  localparam int CONTROLS = 8;
  localparam string LEVEL = "mcf_slice";

  logic       merge_valid;
  logic       merge_first;
  logic       disp_out_valid;
  logic       cfg_ack;
  logic [3:0] scan_out;

  mcf_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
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
    .merge_valid    (merge_valid),
    .merge_data     (),
    .merge_first    (merge_first),
    .disp_out_valid (disp_out_valid),
    .disp_out_word  (),
    .disp_out_tag   (),
    .disp_in_valid  (1'b0),
    .disp_in_word   (32'd0),
    .disp_in_tag    (5'd0),
    .cfg_req        (1'b0),
    .cfg_addr       (8'd0),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      ()
  );

  wire [CONTROLS-1:0] controls = {merge_valid, merge_first, disp_out_valid, cfg_ack, scan_out};
  localparam string NAMES [CONTROLS] = '{"merge_valid", "merge_first", "disp_out_valid", "cfg_ack",
                                         "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};
  wire in_ready = 1'b0;
  wire out_valid = 1'b0;
`else
  localparam int CONTROLS = 4;
  localparam string LEVEL = "mcf";

  logic in_ready;
  logic out_valid;
  logic out_first;
  logic reg_ack;

  mcf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_data   (128'd0),
    .in_first  (1'b0),
    .out_valid (out_valid),
    .out_ready (1'b1),
    .out_data  (),
    .out_first (out_first),
    .reg_req   (1'b0),
    .reg_ack   (reg_ack),
    .reg_write (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_rdata (),
    .scan_en   (scan_en),
    .scan_in   (34'd0),
    .scan_out  ()
  );

  wire [CONTROLS-1:0] controls = {in_ready, out_valid, out_first, reg_ack};
  localparam string NAMES [CONTROLS] = '{"in_ready", "out_valid", "out_first", "reg_ack"};
`endif

`ifdef RESET_KEPT_ZERO
  localparam string START = "from X with the kept gate registers at 0";
`else
  localparam string START = "from X";
`endif

  // CLOCKS
  // reg_clk starts at an unrelated phase of clk.

  initial forever #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #3.217;
    forever #(REG_CLK_NS / 2.0) reg_clk = ~reg_clk;
  end

  // RESETS
  // Both resets fall at time 0 from X, and each is released a fifth of a period after an edge of its clock.

  bit core_released = 1'b0;
  bit reg_released = 1'b0;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("reg_reset_cycles=%d", reg_reset_cycles));
    rst_n = 1'b0;
    repeat (core_reset_cycles) @(posedge clk);
    #(0.2 * CLK_NS) rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    reg_rst_n = 1'b0;
    repeat (reg_reset_cycles) @(posedge reg_clk);
    #(0.2 * REG_CLK_NS) reg_rst_n = 1'b1;
    reg_released = 1'b1;
  end

  // KEPT GATE REGISTERS AT 0
  // A four-state start gives the always-on gates an X enable, and so an edge. Forcing the kept
  // registers to 0 leaves the reset as the only way to open them. In RTL they are variables, which
  // keep the forced 0 once released, so the force lasts an instant. In a netlist they are the nets
  // after the flops, and the force lasts through the core reset, after which the flops show what
  // the reset's own edges left in them.
`ifdef RESET_KEPT_ZERO
  initial begin
`ifdef RESET_SLICE
    force dut.on_hold = 1'b0;
`else
    force dut.root_hold = 1'b0;
    force dut.u_slice0.on_hold = 1'b0;
    force dut.u_slice1.on_hold = 1'b0;
    force dut.u_slice2.on_hold = 1'b0;
    force dut.u_slice3.on_hold = 1'b0;
    force dut.u_slice4.on_hold = 1'b0;
    force dut.u_slice5.on_hold = 1'b0;
    force dut.u_slice6.on_hold = 1'b0;
    force dut.u_slice7.on_hold = 1'b0;
`endif
`ifdef RESET_NETLIST
    wait (core_released);
`else
    #0.1;
`endif
`ifdef RESET_SLICE
    release dut.on_hold;
`else
    release dut.root_hold;
    release dut.u_slice0.on_hold;
    release dut.u_slice1.on_hold;
    release dut.u_slice2.on_hold;
    release dut.u_slice3.on_hold;
    release dut.u_slice4.on_hold;
    release dut.u_slice5.on_hold;
    release dut.u_slice6.on_hold;
    release dut.u_slice7.on_hold;
`endif
  end
`endif

  // Once the core reset is over, the kept registers must read 1, which shows that its edges reached them.
`ifdef RESET_KEPT_ZERO
`ifdef RESET_SLICE
  wire [0:0] kept = dut.on_hold;
`else
  wire [8:0] kept = {dut.root_hold, dut.u_slice7.on_hold, dut.u_slice6.on_hold, dut.u_slice5.on_hold, dut.u_slice4.on_hold,
                     dut.u_slice3.on_hold, dut.u_slice2.on_hold, dut.u_slice1.on_hold, dut.u_slice0.on_hold};
`endif
`else
  wire [0:0] kept = 1'b1;
`endif

  // CHECKS
  // Outputs are sampled at every falling edge of clk.

  int   in_reset_errors = 0;
  real  first_in_reset = 0.0;
  int   unknown [CONTROLS];
  real  first_unknown [CONTROLS];
  int   kept_errors = 0;
  real  first_kept = 0.0;
  int   checked = 0;

  initial begin
    @(negedge clk);
    while (!(core_released && reg_released)) begin
      if (!rst_n && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
        if (in_reset_errors == 0) first_in_reset = $realtime;
        in_reset_errors++;
      end
      @(negedge clk);
    end
    repeat (WINDOW) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[CONTROLS - 1 - index])) begin
          if (unknown[index] == 0) first_unknown[index] = $realtime;
          unknown[index]++;
        end
      end
      if (kept !== '1) begin
        if (kept_errors == 0) first_kept = $realtime;
        kept_errors++;
      end
      checked++;
      @(negedge clk);
    end
    verdict();
  end

  function automatic string resets();
`ifdef RESET_SLICE
    return $sformatf("reset %0d cycles", core_reset_cycles);
`else
    return $sformatf("core reset %0d cycles, register reset %0d", core_reset_cycles, reg_reset_cycles);
`endif
  endfunction

  task automatic verdict();
    int failed = 0;
    if (in_reset_errors > 0) begin
      failed++;
      $display("reset x: in_ready or out_valid not 0 while rst_n is low, %0d samples from %0.1f ns",
               in_reset_errors, first_in_reset);
    end
    if (kept_errors > 0) begin
      failed++;
      $display("reset x: kept gate registers %b in %0d cycles after reset, first at %0.1f ns", kept, kept_errors, first_kept);
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] > 0) begin
        failed++;
        $display("reset x: %s unknown in %0d of %0d cycles after reset, first at %0.1f ns",
                 NAMES[index], unknown[index], checked, first_unknown[index]);
      end
    end
    if (failed == 0) begin
      $display("RESET X PASS %s %s: %s, %0d controls known for %0d cycles", LEVEL, START, resets(), CONTROLS, checked);
    end else begin
      $display("RESET X FAIL %s %s: %0d of %0d checks", LEVEL, START, failed, CONTROLS + 2);
      $error("reset x failed");
    end
    $finish;
  endtask

  initial begin
    #(CLK_NS * 2000 + REG_CLK_NS * 100);
    $display("RESET X FAIL %s: watchdog", LEVEL);
    $error("reset x watchdog");
    $finish;
  end

endmodule
