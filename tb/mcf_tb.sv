`timescale 1ns/1ps

// Every delay here comes from +period_ns or a fixed value, never zero.
/* verilator lint_off ZERODLY */

module mcf_tb;

  // LIMITS AND REGISTER MAP

  localparam int MAX_BEATS   = 65536;
  localparam int ROW_BEATS   = 4096;
  localparam int FRAME_BEATS = 256;
  localparam int DISP_WORDS  = 2048;

  localparam int REG_TIMEOUT       = 400;   // reg_clk cycles for one handshake phase
  localparam int CORE_RESET_CYCLES = 24;
  localparam int DISP_SETTLE       = 600;   // cycles after a row's last beat before its words are final
  localparam int WAKE_MIN          = 8;
  localparam int WAKE_MAX          = 16;
  localparam real REG_SKEW         = 1.0;   // ns after a reg_clk edge at which the master drives
  localparam real ACK_CROSSING     = 9.0;   // ns before reg_ack rises by which the core side has answered

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CONTROL      = 8'h01;
  localparam logic [7:0] ADDR_STATUS       = 8'h02;
  localparam logic [7:0] ADDR_ROWS_IN      = 8'h03;
  localparam logic [7:0] ADDR_ROWS_OUT     = 8'h04;
  localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h05;
  localparam logic [7:0] ADDR_DISP_SELECT  = 8'h06;
  localparam logic [7:0] ADDR_DISP_DATA    = 8'h20;

  localparam logic [31:0] ID_VALUE      = 32'h4D43_4601;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0800;
  localparam logic [31:0] STATUS_RESET  = 32'h0000_0001;

  localparam int ACCESS_DONE      = 0;
  localparam int ACCESS_ABANDONED = 1;
  localparam int ACCESS_TIMEOUT   = 2;

  // PORTS

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic         in_first = 1'b0;

  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic         out_first;

  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;

  logic         scan_en = 1'b0;
  logic [33:0]  scan_in = '0;
  logic [33:0]  scan_out;

  mcf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_first  (in_first),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_first (out_first),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS

  real    period_ns = 1.0;
  real    reg_edge_time = -1.0;
  longint cycle = 0;

  // Inputs change a fifth of a period after the edge and outputs are sampled at the edge, so no simulator
  // can order a bench assignment ahead of the design's sampling.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // The register clock runs at 10.003 ns from an unrelated start, so its edges walk across every phase of clk.
  initial begin
    #3.217;
    forever begin
      reg_edge_time = $realtime;
      reg_clk = 1'b1;
      #5.001;
      reg_clk = 1'b0;
      #5.002;
    end
  end

  task automatic drive_point();
    @(posedge clk);
    #(0.2 * period_ns);
  endtask

  // RUN STATE

  string  test = "workload";
  int     seed = 1;
  int     errors = 0;
  int     max_errors = 8;
  bit     finished = 1'b0;
  bit     reset_seen = 1'b0;
  longint cycle_limit = 64'd2_000_000;

  logic [131:0] in_mem  [MAX_BEATS];
  logic [131:0] out_mem [MAX_BEATS];
  logic [31:0]  cfg [8];
  logic [31:0]  disp_mem  [DISP_WORDS];
  logic [31:0]  disp_mask [DISP_WORDS];

  int in_beats;
  int out_beats;
  int latency_expected;
  int tile_rows;
  int masked_words;

  int     accepted = 0;                   // beats of the current stream taken by the block
  longint accept_cycle [MAX_BEATS];
  longint row_in_cycle [16];
  longint row_out_cycle [16];
  bit     stream_abort = 1'b0;
  longint stall_cycles = 0;
  int     wake_cycles = -1;

  int     out_count = 0;
  bit     latency_check = 1'b0;
  bit     identity_check = 1'b0;
  int     identity_row = 3;
  longint latency_min = 64'h7FFF_FFFF;
  longint latency_max = 0;
  bit     quiet_check = 1'b0;             // no output and in_ready low

  bit          ready_random = 1'b0;
  int unsigned ready_state = 32'h1;
  int unsigned gap_state = 32'h1;
  int          ready_hold = 0;
  bit          ready_level = 1'b1;
  byte         gap_len [MAX_BEATS];

  longint access_req_cycle = 0;
  longint access_ack_cycle = 0;
  real    ack_rise_ns = -1.0;
  real    core_reset_ns = -1.0;
  int     select_shadow = 0;

  // REPORTING

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  task automatic fail(string message);
    if (finished) return;
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= max_errors) finish_run();
  endtask

  task automatic note(string message);
    $display("INFO at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endtask

  function automatic string beat_text(logic first, logic [127:0] data);
    return $sformatf("first=%0d data=%032h", first, data);
  endfunction

  // RANDOM SOURCES

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Stalls of one to eight cycles, single random cycles and long mostly-high stretches.
  function automatic bit next_ready();
    int unsigned draw;
    if (ready_hold == 0) begin
      draw = next_random(ready_state);
      case (draw % 4)
        0: begin ready_level = 1'b1; ready_hold = 1 + int'((draw >> 4) % 8); end
        1: begin ready_level = 1'b0; ready_hold = 1 + int'((draw >> 4) % 8); end
        2: begin ready_level = draw[8]; ready_hold = 1; end
        default: begin ready_level = ((draw >> 8) % 4) != 0; ready_hold = 16 + int'((draw >> 4) % 48); end
      endcase
    end
    ready_hold--;
    return ready_level;
  endfunction

  always @(posedge clk) begin
    #(0.2 * period_ns);
    out_ready = ready_random ? next_ready() : 1'b1;
  end

  // VECTORS

  task automatic load_vectors();
    string folder = {"tests/cases/", test, "/"};
    for (int index = 0; index < 8; index++) cfg[index] = 32'hFFFF_FFFF;
    for (int index = 0; index < DISP_WORDS; index++) begin
      disp_mem[index] = '0;
      disp_mask[index] = '0;
    end
    $readmemh({folder, "cfg.hex"}, cfg);
    if (cfg[0] === 32'hFFFF_FFFF || $isunknown(cfg[0])) begin
      fail({"cannot read ", folder, "cfg.hex"});
      finish_run();
    end
    in_beats = int'(cfg[0]);
    out_beats = int'(cfg[1]);
    latency_expected = int'(cfg[4]);
    tile_rows = (cfg[2][7:0] == 8'd0) ? 256 : int'(cfg[2][7:0]);
    if (in_beats > MAX_BEATS || out_beats > MAX_BEATS || in_beats > 16 * ROW_BEATS) begin
      fail($sformatf("case too long for the bench: %0d input and %0d output beats", in_beats, out_beats));
      finish_run();
    end
    if (in_beats > 0) $readmemh({folder, "in.hex"}, in_mem);
    if (out_beats > 0) $readmemh({folder, "out.hex"}, out_mem);
    $readmemh({folder, "disp.hex"}, disp_mem);
    $readmemh({folder, "dispmask.hex"}, disp_mask);
    masked_words = 0;
    for (int index = 0; index < DISP_WORDS; index++) begin
      if (disp_mask[index] != 0) masked_words++;
    end
    for (int index = 0; index < MAX_BEATS; index++) gap_len[index] = 0;
    for (int row = 0; row < 16; row++) begin
      row_in_cycle[row] = -1;
      row_out_cycle[row] = -1;
    end
    note($sformatf("case %s: %0d input beats, %0d output beats, D %0d, TILE_ROWS %0d, %0d rows, %0d displacement words",
                   test, in_beats, out_beats, latency_expected, tile_rows, cfg[7], masked_words));
  endtask

  // A case that is whole ensembles with no framing error or mode change can be sent twice, and then expects its
  // output twice, because no tile row uses another's samples.
  task automatic repeat_stream();
    if (in_beats == 0 || in_beats != out_beats || in_beats % (tile_rows * ROW_BEATS) != 0 || 2 * in_beats > 16 * ROW_BEATS
        || cfg[5] != 0 || cfg[6] != 0) begin
      note("the case is not whole ensembles and is sent once");
      return;
    end
    for (int index = 0; index < in_beats; index++) begin
      in_mem[in_beats + index] = in_mem[index];
      out_mem[out_beats + index] = out_mem[index];
    end
    in_beats = 2 * in_beats;
    out_beats = 2 * out_beats;
    note($sformatf("the stream is sent twice, %0d beats", in_beats));
  endtask

  // RESET AND PROTOCOL MONITORS

  bit     reset_between = 1'b0;
  logic   stalled_before = 1'b0;
  logic   held_first = 1'b0;
  logic [127:0] held_data = '0;

  always @(negedge rst_n) begin
    reset_between = 1'b1;
    #0.001;
    if (reset_seen && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail("in_ready or out_valid did not fall with rst_n");
  end

  always @(posedge clk) begin
    if (reset_seen && !finished) begin
      if (!rst_n) begin
        if (in_valid && in_ready === 1'b1) fail("input beat taken while the core is in reset");
        if (out_ready && out_valid === 1'b1) fail("output beat sent while the core is in reset");
        if (in_ready !== 1'b0 || out_valid !== 1'b0) fail("in_ready or out_valid high during the core reset");
      end else begin
        if ($isunknown({in_ready, out_valid})) fail("in_ready or out_valid unknown after reset");
        if (stalled_before && !reset_between) begin
          if (out_valid !== 1'b1) fail("out_valid withdrawn before the transfer");
          else if (out_first !== held_first || out_data !== held_data) fail("output beat changed while stalled");
        end
        if (quiet_check && out_valid === 1'b1) fail("output beat while the block should be idle");
        if (quiet_check && in_ready !== 1'b0) fail("in_ready high while the block is idle");
      end
      stalled_before = rst_n && out_valid === 1'b1 && !out_ready;
      held_first = out_first;
      held_data = out_data;
      reset_between = 1'b0;
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: %0d cycles, %0d of %0d input and %0d of %0d output beats",
                       cycle, accepted, in_beats, out_count, out_beats));
        finish_run();
      end
    end
  end

  // OUTPUT CHECKER

  always @(posedge clk) begin
    if (reset_seen && !finished && rst_n && out_ready && out_valid === 1'b1) begin
      if (out_count >= out_beats) begin
        fail($sformatf("beat %0d: no beat expected, got %s", out_count, beat_text(out_first, out_data)));
      end else begin
        if (out_first !== out_mem[out_count][128] || out_data !== out_mem[out_count][127:0]) begin
          fail($sformatf("beat %0d: expected %s, got %s", out_count,
                         beat_text(out_mem[out_count][128], out_mem[out_count][127:0]), beat_text(out_first, out_data)));
        end
        if (identity_check && out_count / ROW_BEATS == identity_row && out_data !== in_mem[out_count][127:0]) begin
          fail($sformatf("beat %0d: row %0d has both bypasses and must leave as it came, input %032h, got %032h",
                         out_count, identity_row, in_mem[out_count][127:0], out_data));
        end
        if (latency_check) begin
          if (out_count >= accepted) begin
            fail($sformatf("beat %0d left before its input beat was taken", out_count));
          end else begin
            longint latency;
            latency = cycle - accept_cycle[out_count];
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (latency != longint'(latency_expected))
              fail($sformatf("beat %0d: latency %0d cycles, expected %0d", out_count, latency, latency_expected));
          end
        end
        if (out_count % ROW_BEATS == ROW_BEATS - 1 && out_count / ROW_BEATS < 16) row_out_cycle[out_count / ROW_BEATS] = cycle;
      end
      out_count++;
    end
  end

  // REGISTER PORT MONITOR

  always @(posedge reg_ack) ack_rise_ns = $realtime;
  always @(negedge rst_n) core_reset_ns = $realtime;

  logic        ack_before = 1'b0;
  logic        req_before = 1'b0;
  int          acks_in_request = 0;
  int          reg_reset_edges = 0;
  logic [31:0] rdata_held = '0;

  always @(posedge reg_clk) begin
    if (reset_seen && !finished) begin
      if (!reg_rst_n) begin
        reg_reset_edges++;
        acks_in_request = 0;
        if (reg_reset_edges > 3 && reg_ack !== 1'b0) fail("reg_ack high during the register reset");
      end else begin
        reg_reset_edges = 0;
        if ($isunknown(reg_ack)) fail("reg_ack unknown after reset");
        if (reg_req && !req_before) acks_in_request = 0;
        if (reg_ack === 1'b1 && ack_before !== 1'b1) begin
          if (!reg_req) fail("reg_ack rose with no request");
          acks_in_request++;
          if (acks_in_request > 1) fail("second acknowledge for one request");
          rdata_held = reg_rdata;
        end else if (reg_ack === 1'b1 && !reg_write && reg_rdata !== rdata_held) begin
          fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", rdata_held, reg_rdata));
        end
      end
    end
    ack_before = reg_ack;
    req_before = reg_req;
  end

  // REGISTER MASTER

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value, output int result);
    int waited = 0;
    value = '0;
    result = ACCESS_DONE;
    if ($realtime != reg_edge_time) @(posedge reg_clk);
    while (!reg_rst_n || reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      if (++waited > REG_TIMEOUT) begin
        fail("register port never became idle");
        result = ACCESS_TIMEOUT;
        return;
      end
    end

    #(REG_SKEW);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write ? data : 32'h0;
    reg_req   = 1'b1;
    access_req_cycle = cycle;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        result = ACCESS_ABANDONED;
        return;
      end
      if (reg_ack === 1'b1) break;
      if (++waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for the %s of address %02h", write ? "write" : "read", address));
        reg_req = 1'b0;
        result = ACCESS_TIMEOUT;
        return;
      end
    end

    value = reg_rdata;
    access_ack_cycle = cycle;
    #(REG_SKEW);
    if (reg_rst_n) reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n || reg_ack === 1'b0) break;
      if (++waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stayed high after the %s of address %02h", write ? "write" : "read", address));
        result = ACCESS_TIMEOUT;
        return;
      end
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    int result;
    reg_access(1'b0, address, 32'h0, value, result);
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    int result;
    reg_access(1'b1, address, data, value, result);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s (address %02h): read %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic configure(input logic [31:0] control);
    reg_write_word(ADDR_CONTROL, control);
    expect_reg(ADDR_CONTROL, control, "CONTROL read-back");
  endtask

  // DISPLACEMENT FIELD

  function automatic int disp_index(int slice, int slot, int word);
    return slice * 256 + slot * 32 + word;
  endfunction

  task automatic check_disp_word(int slice, int slot, int word);
    logic [31:0] value;
    int index = disp_index(slice, slot, word);
    if (disp_mask[index] == 0) return;
    if (select_shadow != slot * 8 + slice) begin
      reg_write_word(ADDR_DISP_SELECT, 32'(slot * 8 + slice));
      select_shadow = slot * 8 + slice;
    end
    reg_read(ADDR_DISP_DATA + 8'(word), value);
    if (value !== disp_mem[index]) begin
      fail($sformatf("DISP_DATA slice %0d row %0d block %0d frame %0d: read %08h, expected %08h",
                     slice, slot, word / 16, word % 16, value, disp_mem[index]));
    end
    if (word % 16 == 0 && value !== 32'h0) begin
      fail($sformatf("DISP_DATA slice %0d row %0d block %0d frame 0: read %08h, frame 0 must be zero",
                     slice, slot, word / 16, value));
    end
  endtask

  // Row slot s holds the words of the last stream row whose index within its ensemble is s modulo 8.
  function automatic int slot_last_beat(int slot);
    int last = -1;
    int rows = (in_beats + ROW_BEATS - 1) / ROW_BEATS;
    for (int row = 0; row < rows; row++) begin
      if ((row % tile_rows) % 8 == slot) last = (row + 1) * ROW_BEATS - 1;
    end
    if (last >= in_beats) last = in_beats - 1;
    return last;
  endfunction

  function automatic bit slot_final(int slot);
    int last = slot_last_beat(slot);
    if (last < 0) return 1'b1;
    return accepted > last && cycle - accept_cycle[last] >= longint'(DISP_SETTLE);
  endfunction

  // STREAM DRIVER

  task automatic send_stream(int first, int last, bit from_idle);
    longint raised = -1;
    drive_point();
    for (int index = first; index <= last; index++) begin
      if (stream_abort) break;
      if (gap_len[index] != 0) begin
        in_valid = 1'b0;
        repeat (int'(gap_len[index])) @(posedge clk);
        #(0.2 * period_ns);
      end
      in_valid = 1'b1;
      in_data  = in_mem[index][127:0];
      in_first = in_mem[index][128];
      forever begin
        @(posedge clk);
        if (stream_abort) break;
        if (raised < 0) raised = cycle;
        if (in_ready === 1'b1) break;
        if (index != first || !from_idle) stall_cycles++;
      end
      if (stream_abort) break;
      accept_cycle[index] = cycle;
      accepted = index + 1;
      if (index % ROW_BEATS == ROW_BEATS - 1) row_in_cycle[index / ROW_BEATS] = cycle;
      if (index == first && from_idle) begin
        wake_cycles = int'(cycle - raised);
        note($sformatf("first beat taken %0d cycles after in_valid rose", wake_cycles));
        if (wake_cycles < WAKE_MIN || wake_cycles > WAKE_MAX)
          fail($sformatf("first beat taken %0d cycles after in_valid rose, expected %0d to %0d", wake_cycles, WAKE_MIN, WAKE_MAX));
      end
      #(0.2 * period_ns);
    end
    if (!stream_abort) in_valid = 1'b0;
  endtask

  task automatic wait_output(longint limit_cycles);
    longint start = cycle;
    while (out_count < out_beats && !finished) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("output stopped at beat %0d of %0d", out_count, out_beats));
        finish_run();
      end
    end
    repeat (64) @(posedge clk);
  endtask

  task automatic restart_counts();
    accepted = 0;
    out_count = 0;
    stall_cycles = 0;
    latency_min = 64'h7FFF_FFFF;
    latency_max = 0;
    for (int row = 0; row < 16; row++) begin
      row_in_cycle[row] = -1;
      row_out_cycle[row] = -1;
    end
  endtask

  // CORE AND REGISTER RESETS

  // The design's assertions stay off until the power-on reset has reached
  // every register, because from a random start they judge state that the
  // reset has not yet cleared.
  task automatic power_on_reset();
    $assertoff;
    #0.25;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_seen = 1'b1;
    fork
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      repeat (4) @(posedge reg_clk);
    join
    #(0.37 * period_ns);
    rst_n = 1'b1;
    @(posedge reg_clk);
    #3.1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    $asserton;
  endtask

  task automatic pulse_core_reset(real release_phase);
    rst_n = 1'b0;
    select_shadow = 0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(release_phase * period_ns);
    rst_n = 1'b1;
  endtask

  // The master is reset with the port, so it drops its request at once.
  task automatic pulse_reg_reset();
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    select_shadow = -1;
    repeat (4) @(posedge reg_clk);
    #4.4;
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
  endtask

  // COUNTERS AND STATUS

  function automatic int rows_done_by(bit output_side, longint when);
    int count = 0;
    for (int row = 0; row < 16; row++) begin
      longint done = output_side ? row_out_cycle[row] : row_in_cycle[row];
      if (done >= 0 && done <= when) count++;
    end
    return count;
  endfunction

  // The block may count a row some cycles before or after the bench sees its last beat, so the read value is bounded.
  task automatic check_row_counter(bit output_side);
    logic [31:0] value;
    int low;
    int high;
    reg_read(output_side ? ADDR_ROWS_OUT : ADDR_ROWS_IN, value);
    low = rows_done_by(output_side, access_req_cycle - 20);
    high = rows_done_by(output_side, access_ack_cycle + 20);
    if (value < low || value > high)
      fail($sformatf("%s read %0d, expected %0d to %0d", output_side ? "ROWS_OUT" : "ROWS_IN", value, low, high));
  endtask

  task automatic check_final_state();
    logic [31:0] status;
    int errors_expected = (cfg[5] > 32'hFFFF) ? 32'hFFFF : int'(cfg[5]);
    repeat (200) @(posedge clk);
    expect_reg(ADDR_FRAME_ERRORS, 32'(errors_expected), "FRAME_ERRORS");
    expect_reg(ADDR_ROWS_IN, 32'((in_beats / ROW_BEATS) % 65536), "ROWS_IN");
    expect_reg(ADDR_ROWS_OUT, 32'((out_beats / ROW_BEATS) % 65536), "ROWS_OUT");
    reg_read(ADDR_STATUS, status);
    if (status[31:2] !== '0 || status[1] !== (errors_expected != 0))
      fail($sformatf("STATUS read %08h, FRAME_ERROR must be %0d", status, errors_expected != 0));
    if (in_beats % ROW_BEATS == 0) begin
      if (status[0] !== 1'b1) fail($sformatf("STATUS read %08h after the stream drained, IDLE must be 1", status));
      else if (in_ready !== 1'b0) fail("in_ready high while the block is idle");
    end
  endtask

  task automatic check_output_complete();
    if (out_count != out_beats) fail($sformatf("%0d output beats seen, %0d expected", out_count, out_beats));
  endtask

  task automatic report_latency();
    if (latency_check && out_beats > 0) begin
      if (latency_min != latency_max) fail($sformatf("latency ranged from %0d to %0d cycles", latency_min, latency_max));
      $display("FIGURE latency_cycles %0d", latency_max);
    end
  endtask

  // RUNS

  task automatic run_workload();
    int first_row = 2;
    int last_row = 5;
    int rows = in_beats / ROW_BEATS;
    latency_check = 1'b1;
    configure(cfg[3]);
    fork
      send_stream(0, in_beats - 1, 1'b1);
      begin
        wait (accepted == in_beats);
        repeat (DISP_SETTLE) @(posedge clk);
        for (int slice = 0; slice < 8; slice++) begin
          int slot = slice % ((rows < 8) ? ((rows > 0) ? rows : 1) : 8);
          check_disp_word(slice, slot, 0);
          check_disp_word(slice, slot, 16 + (3 * slice + 1) % 15 + 1);
          check_disp_word(slice, slot, (5 * slice + 2) % 15 + 1);
        end
      end
    join
    wait_output(4 * longint'(latency_expected) + 4 * longint'(out_beats));
    check_output_complete();
    report_latency();

    if (rows < 6) begin
      first_row = 0;
      last_row = rows - 1;
      note("fewer than six rows: throughput taken over the whole stream");
    end
    if (last_row >= first_row && rows > 0) begin
      longint start = accept_cycle[first_row * ROW_BEATS];
      longint stop = accept_cycle[(last_row + 1) * ROW_BEATS - 1];
      real samples = 4.0 * (last_row - first_row + 1) * ROW_BEATS;
      $display("FIGURE in_samples_per_kcycle %0.1f", samples * 1000.0 / real'(stop - start + 1));
      $display("FIGURE steady_from_ns %0.1f", (real'(start) - 0.5) * period_ns);
      $display("FIGURE steady_to_ns %0.1f", (real'(stop) - 0.5) * period_ns);
    end
    if (stall_cycles != 0) fail($sformatf("in_ready fell for %0d cycles during a continuous stream", stall_cycles));
    check_final_state();
  endtask

  task automatic run_idle();
    logic [31:0] status;
    configure(cfg[3]);
    repeat (100) @(posedge clk);
    quiet_check = 1'b1;
    $display("FIGURE idle_from_ns %0.1f", $realtime);
    repeat (3000) @(posedge clk);
    $display("FIGURE idle_to_ns %0.1f", $realtime);
    reg_read(ADDR_STATUS, status);
    if (status !== STATUS_RESET) fail($sformatf("STATUS read %08h while idle, expected %08h", status, STATUS_RESET));
    expect_reg(ADDR_ROWS_IN, 32'h0, "ROWS_IN while idle");
    expect_reg(ADDR_ROWS_OUT, 32'h0, "ROWS_OUT while idle");
    repeat (200) @(posedge clk);
    quiet_check = 1'b0;
    if (in_beats > 0) begin
      latency_check = 1'b1;
      send_stream(0, in_beats - 1, 1'b1);
      wait_output(4 * longint'(latency_expected) + 4 * longint'(out_beats));
      check_output_complete();
      report_latency();
      if (stall_cycles != 0) fail($sformatf("in_ready fell for %0d cycles during a continuous stream", stall_cycles));
    end
    check_final_state();
  endtask

  task automatic run_backpressure();
    repeat_stream();
    ready_random = 1'b1;
    configure(cfg[3]);
    send_stream(0, in_beats - 1, 1'b1);
    wait_output(40 * longint'(latency_expected) + 40 * longint'(out_beats));
    ready_random = 1'b0;
    check_output_complete();
    note($sformatf("input held for %0d cycles by the output", stall_cycles));
    if (in_beats >= 3 * ROW_BEATS && stall_cycles == 0) fail("output back-pressure never reached the input");
    check_final_state();
  endtask

  task automatic run_gaps();
    int rows;
    if ($test$plusargs("stall")) begin
      repeat_stream();
      ready_random = 1'b1;
    end
    rows = (in_beats + ROW_BEATS - 1) / ROW_BEATS;
    for (int index = 1; index < in_beats; index++) begin
      int unsigned draw = next_random(gap_state);
      if (draw % 32 == 0) gap_len[index] = byte'(1 + (draw >> 8) % 16);
    end
    // Gaps just before a slice's last beat of a frame, for every slice position.
    for (int row = 0; row < rows && row < 2; row++) begin
      for (int slice = 0; slice < 8; slice++) begin
        int frame = row * 8 + slice;
        int index = row * ROW_BEATS + frame * FRAME_BEATS + 248 + slice;
        if (index < in_beats) gap_len[index] = byte'(1 + (slice + 3 * row) % 8);
      end
    end
    for (int slice = 0; slice < 8; slice++) begin
      int index = ROW_BEATS - 8 + slice;
      if (index < in_beats) gap_len[index] = byte'(8 - slice);
    end
    for (int frame = 0; frame < 16; frame++) begin
      int index = frame * FRAME_BEATS + 255;
      if (index < in_beats && gap_len[index] == 0) gap_len[index] = byte'(1 + frame % 4);
    end
    configure(cfg[3]);
    send_stream(0, in_beats - 1, 1'b1);
    wait_output(40 * longint'(latency_expected) + 40 * longint'(out_beats));
    ready_random = 1'b0;
    check_output_complete();
    note($sformatf("input held for %0d cycles", stall_cycles));
    check_final_state();
  endtask

  // A stream of whole ensembles is given a longer ensemble, so that it stops in mid-ensemble. The output does not
  // change, since TILE_ROWS only numbers the rows.
  task automatic run_drain();
    logic [31:0] status;
    logic [31:0] control = cfg[3];
    int rows = in_beats / ROW_BEATS;
    int pause_end = (in_beats < 2 * FRAME_BEATS) ? in_beats : 2 * FRAME_BEATS;
    if (rows > 0 && rows < 255 && rows % tile_rows == 0) begin
      tile_rows = rows + 1;
      control[15:8] = 8'(tile_rows);
      note($sformatf("TILE_ROWS raised to %0d so that the stream stops in mid-ensemble", tile_rows));
    end
    configure(control);
    send_stream(0, pause_end - 1, 1'b1);
    fork
      repeat (4000) @(posedge clk);
      begin
        repeat (1500) @(posedge clk);
        reg_read(ADDR_STATUS, status);
        if (status[0] !== 1'b0) fail($sformatf("STATUS read %08h with a row partly received, IDLE must be 0", status));
      end
    join
    if (out_count != 0) fail("output appeared before the first row was complete");
    send_stream(pause_end, in_beats - 1, 1'b0);
    wait_output(4 * longint'(latency_expected) + 4 * longint'(out_beats));
    check_output_complete();
    check_final_state();
  endtask

  task automatic check_register_map();
    logic [7:0] unmapped [8] = '{8'h07, 8'h08, 8'h10, 8'h1F, 8'h40, 8'h7F, 8'h80, 8'hFF};
    logic [31:0] control_patterns [4] = '{32'h0000_FF03, 32'h0000_0000, 32'h0000_5A02, 32'h0000_A501};

    // reset values
    expect_reg(ADDR_ID, ID_VALUE, "ID reset value");
    expect_reg(ADDR_CONTROL, CONTROL_RESET, "CONTROL reset value");
    expect_reg(ADDR_STATUS, STATUS_RESET, "STATUS reset value");
    expect_reg(ADDR_ROWS_IN, 32'h0, "ROWS_IN reset value");
    expect_reg(ADDR_ROWS_OUT, 32'h0, "ROWS_OUT reset value");
    expect_reg(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS reset value");
    expect_reg(ADDR_DISP_SELECT, 32'h0, "DISP_SELECT reset value");

    // read-only registers ignore writes
    reg_write_word(ADDR_ID, 32'hFFFF_FFFF);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFE);
    reg_write_word(ADDR_ROWS_IN, 32'h0000_5555);
    reg_write_word(ADDR_ROWS_OUT, 32'h0000_AAAA);
    reg_write_word(ADDR_FRAME_ERRORS, 32'h0000_FFFF);
    expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
    expect_reg(ADDR_STATUS, STATUS_RESET, "STATUS after a write");
    expect_reg(ADDR_ROWS_IN, 32'h0, "ROWS_IN after a write");
    expect_reg(ADDR_ROWS_OUT, 32'h0, "ROWS_OUT after a write");
    expect_reg(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after a write");

    // read-write registers
    foreach (control_patterns[index]) begin
      reg_write_word(ADDR_CONTROL, control_patterns[index]);
      expect_reg(ADDR_CONTROL, control_patterns[index], "CONTROL read-back");
    end
    for (int pattern = 0; pattern < 64; pattern += 21) begin
      reg_write_word(ADDR_DISP_SELECT, 32'(pattern));
      expect_reg(ADDR_DISP_SELECT, 32'(pattern), "DISP_SELECT read-back");
    end
    reg_write_word(ADDR_DISP_SELECT, 32'h0000_003F);
    expect_reg(ADDR_DISP_SELECT, 32'h0000_003F, "DISP_SELECT read-back");

    // unmapped addresses
    foreach (unmapped[index]) begin
      reg_write_word(unmapped[index], 32'hFFFF_FFFF);
      expect_reg(unmapped[index], 32'h0, $sformatf("unmapped address %02h", unmapped[index]));
    end
    expect_reg(ADDR_CONTROL, control_patterns[3], "CONTROL after unmapped writes");
    expect_reg(ADDR_DISP_SELECT, 32'h0000_003F, "DISP_SELECT after unmapped writes");
    expect_reg(ADDR_ID, ID_VALUE, "ID after unmapped writes");
    reg_write_word(ADDR_DISP_SELECT, 32'h0);
    select_shadow = 0;
  endtask

  int disp_next = 0;

  // Words are checked in the order in which their row slots become final.
  task automatic check_disp_words(bit only_final, int batch);
    int done = 0;
    while (disp_next < DISP_WORDS && done < batch) begin
      int slot = disp_next / 256;
      int slice = (disp_next / 32) % 8;
      int word = disp_next % 32;
      if (only_final && !slot_final(slot)) return;
      if (disp_mask[disp_index(slice, slot, word)] != 0) done++;
      check_disp_word(slice, slot, word);
      disp_next++;
    end
  endtask

  task automatic run_regs();
    logic [7:0] unmapped [4] = '{8'h09, 8'h1E, 8'h41, 8'hC3};
    logic [31:0] status;
    logic [31:0] value;
    int round = 0;
    check_register_map();
    configure(cfg[3]);
    latency_check = 1'b1;
    fork
      send_stream(0, in_beats - 1, 1'b1);
      while (out_count < out_beats && !finished) begin
        expect_reg(ADDR_ID, ID_VALUE, "ID while streaming");
        reg_read(ADDR_STATUS, status);
        if (accepted > 0 && accepted < in_beats && status[0] !== 1'b0)
          fail($sformatf("STATUS read %08h while streaming, IDLE must be 0", status));
        expect_reg(ADDR_CONTROL, cfg[3], "CONTROL while streaming");
        check_row_counter(1'b0);
        check_row_counter(1'b1);
        reg_read(ADDR_FRAME_ERRORS, value);
        if (value > cfg[5]) fail($sformatf("FRAME_ERRORS read %0d while streaming, at most %0d", value, cfg[5]));
        reg_write_word(unmapped[round % 4], 32'hA5A5_0000 | 32'(round));
        expect_reg(unmapped[(round + 1) % 4], 32'h0, "unmapped address while streaming");
        reg_write_word(ADDR_ROWS_IN, 32'hFFFF_FFFF);
        check_disp_words(1'b1, 6);
        round++;
      end
    join
    wait_output(4 * longint'(latency_expected) + 4 * longint'(out_beats));
    check_output_complete();
    report_latency();
    check_disp_words(1'b0, DISP_WORDS);
    note($sformatf("%0d rounds of register traffic while streaming", round));
    check_final_state();
  endtask

  // A core reset at a chosen point of an access. A write always takes effect. A read is judged by where the reset
  // fell as the register side sees it: before the request, after the acknowledge, or between the two. The
  // acknowledge crosses two reg_clk flops, so a reset that falls less than a reg_clk period before reg_ack rises
  // comes after the core side has read, and that read must return the value from before the reset.
  localparam int KIND_READ  = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_DISP  = 2;

  task automatic access_under_core_reset(int kind, int anchor, real delay_ns, int number);
    logic [31:0] before_value = 32'h0000_0000 | (32'(8'h10 + number) << 8) | 32'(number % 4);
    logic [31:0] write_value = 32'h0000_0000 | (32'(8'h90 + number) << 8) | 32'((number + 1) % 4);
    logic [31:0] value;
    logic [31:0] after_value;
    int result;
    int where = 0;                // 0 before the request, 1 between, 2 after the acknowledge, 3 after the core read
    int word = 16 + 5;
    int disp_word_index = disp_index(0, 0, word);
    string what;

    if (kind == KIND_READ) configure(before_value);
    if (kind == KIND_WRITE) expect_reg(ADDR_CONTROL, CONTROL_RESET, "CONTROL before the write under reset");
    if (kind == KIND_DISP) begin
      reg_write_word(ADDR_DISP_SELECT, 32'h0);
      select_shadow = 0;
    end
    @(posedge reg_clk);

    fork
      begin
        if (anchor == 0) begin
          #2.0;
          @(posedge reg_clk);
        end
        case (kind)
          KIND_READ: reg_access(1'b0, ADDR_CONTROL, 32'h0, value, result);
          KIND_WRITE: reg_access(1'b1, ADDR_CONTROL, write_value, value, result);
          default: reg_access(1'b0, ADDR_DISP_DATA + 8'(word), 32'h0, value, result);
        endcase
      end
      begin
        if (anchor == 0) begin
          #0.7;
          where = 0;
        end else if (anchor == 1) begin
          wait (reg_req === 1'b1);
          #(delay_ns);
          where = (reg_ack === 1'b1) ? 2 : 1;
        end else begin
          wait (reg_ack === 1'b1);
          #0.3;
          where = 2;
        end
        pulse_core_reset(0.43);
      end
    join
    if (result != ACCESS_DONE) return;
    if (where == 1 && ack_rise_ns - core_reset_ns < ACK_CROSSING) where = 3;

    case (kind)
      KIND_READ: what = "CONTROL read";
      KIND_WRITE: what = "CONTROL write";
      default: what = "DISP_DATA read";
    endcase
    if (where == 0) what = {what, " with a core reset before the request"};
    else if (where == 2) what = {what, " with a core reset after the acknowledge"};
    else what = {what, $sformatf(" with a core reset %0.1f ns into the access, %0.1f ns before reg_ack",
                                 delay_ns, ack_rise_ns - core_reset_ns)};
    case (kind)
      KIND_READ: begin
        if (where == 0 && value !== CONTROL_RESET) fail($sformatf("%s returned %08h, expected %08h", what, value, CONTROL_RESET));
        if (where >= 2 && value !== before_value) fail($sformatf("%s returned %08h, expected %08h", what, value, before_value));
        if (where == 1 && value !== CONTROL_RESET && value !== before_value)
          fail($sformatf("%s returned %08h, expected %08h or %08h", what, value, before_value, CONTROL_RESET));
        repeat (40) @(posedge clk);
        expect_reg(ADDR_CONTROL, CONTROL_RESET, {"CONTROL after a ", what});
      end
      KIND_WRITE: begin
        repeat (40) @(posedge clk);
        reg_read(ADDR_CONTROL, after_value);
        if (after_value !== write_value)
          fail($sformatf("%s left CONTROL at %08h, expected %08h", what, after_value, write_value));
        reg_write_word(ADDR_CONTROL, CONTROL_RESET);
      end
      default: begin
        if (disp_mask[disp_word_index] != 0 && value !== disp_mem[disp_word_index])
          fail($sformatf("%s returned %08h, expected %08h", what, value, disp_mem[disp_word_index]));
        repeat (40) @(posedge clk);
      end
    endcase
  endtask

  // A register reset abandons a DISP_DATA read that waits at the core side for a core reset to end. Both sides of
  // the handshake return to idle, so the read raised at once after the register reset returns its own register,
  // wherever the core reset ends.
  task automatic abandon_waiting_read(real release_ns);
    logic [31:0] value;
    int result;
    string what = $sformatf("after a DISP_DATA read abandoned in a core reset that ended %0.1f ns into the register reset",
                            release_ns);
    reg_write_word(ADDR_DISP_SELECT, 32'h0000_0005);
    fork
      reg_access(1'b0, ADDR_DISP_DATA + 8'd21, 32'h0, value, result);
      begin
        wait (reg_req === 1'b1);
        #2.0;
        rst_n = 1'b0;
        repeat (3) @(posedge reg_clk);
        #3.3;
        fork
          begin
            #(release_ns);
            rst_n = 1'b1;
          end
          begin
            pulse_reg_reset();
            expect_reg(ADDR_ID, ID_VALUE, {"ID ", what});
          end
        join
      end
    join
    if (result == ACCESS_DONE) fail("DISP_DATA read acknowledged while the core was in reset");
    expect_reg(ADDR_CONTROL, CONTROL_RESET, {"CONTROL ", what});
    select_shadow = -1;
  endtask

  // Time from raising reg_req to seeing reg_ack, for a clean access.
  task automatic measure_access(input bit disp, output real span_ns);
    logic [31:0] value;
    int result;
    real start;
    fork
      reg_access(1'b0, disp ? ADDR_DISP_DATA : ADDR_CONTROL, 32'h0, value, result);
      begin
        wait (reg_req === 1'b1);
        start = $realtime;
        wait (reg_ack === 1'b1);
        span_ns = $realtime - start;
      end
    join
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    real span_ns;
    real disp_span_ns;
    int number = 0;

    // reset while idle, then an access in the first register cycle after it
    configure(cfg[3]);
    repeat (100) @(posedge clk);
    pulse_core_reset(0.61);
    @(posedge reg_clk);
    reg_write_word(ADDR_CONTROL, cfg[3]);
    expect_reg(ADDR_CONTROL, cfg[3], "CONTROL written in the first cycle after a core reset");
    quiet_check = 1'b1;
    repeat (200) @(posedge clk);
    quiet_check = 1'b0;

    // reset in mid-traffic, input held valid through it
    fork
      send_stream(0, in_beats - 1, 1'b1);
      begin
        wait (out_count >= 300 || accepted == in_beats);
        if (out_count < 300) wait (out_count >= 300 || out_count == out_beats);
        @(posedge clk);
        #(0.4 * period_ns);
        note($sformatf("core reset with %0d input and %0d output beats done", accepted, out_count));
        stream_abort = 1'b1;
        rst_n = 1'b0;
        if (in_valid == 1'b0) begin
          in_valid = 1'b1;
          in_data = in_mem[0][127:0];
          in_first = in_mem[0][128];
        end
      end
    join
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(0.7 * period_ns);
    rst_n = 1'b1;
    in_valid = 1'b0;
    select_shadow = 0;
    stream_abort = 1'b0;
    restart_counts();
    quiet_check = 1'b1;
    repeat (40) @(posedge clk);
    quiet_check = 1'b0;

    // the whole stream again
    configure(cfg[3]);
    latency_check = 1'b1;
    send_stream(0, in_beats - 1, 1'b1);
    wait_output(4 * longint'(latency_expected) + 4 * longint'(out_beats));
    check_output_complete();
    report_latency();
    if (stall_cycles != 0) fail($sformatf("in_ready fell for %0d cycles during a continuous stream", stall_cycles));
    check_final_state();
    latency_check = 1'b0;

    // Core resets at several points of register accesses. Most land in the stretch where the core side has
    // answered and the register side has not yet seen reg_ack, which is where a lost or doubled access shows.
    measure_access(1'b0, span_ns);
    measure_access(1'b1, disp_span_ns);
    note($sformatf("clean accesses take %0.1f ns (CONTROL) and %0.1f ns (DISP_DATA) to reg_ack", span_ns, disp_span_ns));
    access_under_core_reset(KIND_READ, 0, 0.0, number++);
    access_under_core_reset(KIND_WRITE, 0, 0.0, number++);
    access_under_core_reset(KIND_DISP, 0, 0.0, number++);
    for (real delay = 0.3; delay < span_ns; delay += (delay < span_ns - 26.0) ? 4.9 : 1.3) begin
      access_under_core_reset(KIND_READ, 1, delay, number);
      access_under_core_reset(KIND_WRITE, 1, delay, number);
      number = (number + 1) % 64;
    end
    for (real delay = 0.9; delay < disp_span_ns; delay += (delay < disp_span_ns - 26.0) ? 6.1 : 2.7)
      access_under_core_reset(KIND_DISP, 1, delay, number);
    access_under_core_reset(KIND_READ, 2, 0.0, number++);
    access_under_core_reset(KIND_WRITE, 2, 0.0, number++);

    // reads with the reset just before reg_ack, after the core side has read
    for (real lead = 8.6; lead > 3.0; lead -= 0.7) begin
      access_under_core_reset(KIND_READ, 1, span_ns - lead, number);
      number = (number + 1) % 64;
    end

    // register resets while a read waits for the core reset
    for (real release_ns = 50.0; release_ns < 100.0; release_ns += 1.7) abandon_waiting_read(release_ns);

    // a read and a write in the first register cycle after a core reset
    pulse_core_reset(0.52);
    @(posedge reg_clk);
    expect_reg(ADDR_CONTROL, CONTROL_RESET, "CONTROL read in the first cycle after a core reset");
    expect_reg(ADDR_ID, ID_VALUE, "ID after a core reset");
    pulse_core_reset(0.18);
    @(posedge reg_clk);
    reg_write_word(ADDR_CONTROL, 32'h0000_1302);
    expect_reg(ADDR_CONTROL, 32'h0000_1302, "CONTROL written in the first cycle after a core reset");
    expect_reg(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after a core reset");
    expect_reg(ADDR_ROWS_IN, 32'h0, "ROWS_IN after a core reset");
    reg_read(ADDR_STATUS, value);
    if (value !== STATUS_RESET) fail($sformatf("STATUS read %08h after a core reset, expected %08h", value, STATUS_RESET));
  endtask

  task automatic run_reg_reset();
    logic [31:0] value;
    int result;
    real delays [3] = '{2.5, 17.0, 33.0};
    configure(cfg[3]);
    latency_check = 1'b1;
    fork
      send_stream(0, in_beats - 1, 1'b1);
      begin
        // register reset with the port idle
        wait (accepted >= 1200 || accepted == in_beats);
        @(posedge reg_clk);
        #3.7;
        pulse_reg_reset();
        expect_reg(ADDR_CONTROL, cfg[3], "CONTROL in the first cycle after a register reset");
        expect_reg(ADDR_ID, ID_VALUE, "ID after a register reset");

        // register reset during a write
        foreach (delays[index]) begin
          logic [31:0] old_select = 32'(index * 9);
          logic [31:0] new_select = 32'h0000_002D - 32'(index);
          reg_write_word(ADDR_DISP_SELECT, old_select);
          fork
            reg_access(1'b1, ADDR_DISP_SELECT, new_select, value, result);
            begin
              wait (reg_req === 1'b1);
              #(delays[index]);
              pulse_reg_reset();
            end
          join
          reg_read(ADDR_DISP_SELECT, value);
          if (value !== old_select && value !== new_select)
            fail($sformatf("DISP_SELECT read %08h after a write cut by a register reset, expected %08h or %08h",
                           value, old_select, new_select));
        end

        // register reset during reads
        fork
          reg_access(1'b0, ADDR_ID, 32'h0, value, result);
          begin
            wait (reg_req === 1'b1);
            #14.0;
            pulse_reg_reset();
          end
        join
        expect_reg(ADDR_ID, ID_VALUE, "ID in the first cycle after a register reset");
        reg_write_word(ADDR_DISP_SELECT, 32'h0);
        select_shadow = 0;
        fork
          reg_access(1'b0, ADDR_DISP_DATA + 8'd3, 32'h0, value, result);
          begin
            wait (reg_req === 1'b1);
            #9.0;
            pulse_reg_reset();
          end
        join
        expect_reg(ADDR_CONTROL, cfg[3], "CONTROL after a register reset");
        reg_read(ADDR_STATUS, value);
        if (accepted < in_beats && value[0] !== 1'b0) fail($sformatf("STATUS read %08h while streaming, IDLE must be 0", value));
        expect_reg(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after register resets");
      end
    join
    wait_output(4 * longint'(latency_expected) + 4 * longint'(out_beats));
    check_output_complete();
    report_latency();
    if (stall_cycles != 0) fail($sformatf("in_ready fell for %0d cycles during a continuous stream", stall_cycles));
    check_final_state();
  endtask

  task automatic run_framing();
    logic [31:0] value;
    latency_check = 1'b1;
    configure(cfg[3]);
    fork
      send_stream(0, in_beats - 1, 1'b1);
      begin
        wait (accepted >= in_beats / 2);
        reg_read(ADDR_FRAME_ERRORS, value);
        if (value > cfg[5]) fail($sformatf("FRAME_ERRORS read %0d halfway, at most %0d", value, cfg[5]));
      end
    join
    wait_output(4 * longint'(latency_expected) + 4 * longint'(out_beats));
    check_output_complete();
    report_latency();
    if (cfg[5] == 0) note("the case has no framing error");
    check_final_state();
  endtask

  task automatic run_bypass();
    int rows = (in_beats + ROW_BEATS - 1) / ROW_BEATS;
    logic [1:0] modes [16];
    for (int row = 0; row < 16; row++) modes[row] = cfg[6][2 * row +: 2];
    identity_check = rows > identity_row && modes[identity_row] == 2'b11;
    if (rows > identity_row && modes[identity_row] != 2'b11) fail("the bypass case must give row 3 both bypasses");
    configure({cfg[3][31:2], modes[0]});
    for (int row = 0; row < rows; row++) begin
      int first = row * ROW_BEATS;
      int last = (first + ROW_BEATS < in_beats) ? first + ROW_BEATS - 1 : in_beats - 1;
      // A write in mid-row must not change the row, which keeps the modes sampled at its beat 0.
      fork
        send_stream(first, last, row == 0);
        if (last - first >= ROW_BEATS / 2) begin
          wait (accepted >= first + ROW_BEATS / 2);
          reg_write_word(ADDR_CONTROL, {cfg[3][31:2], ~modes[row]});
        end
      join
      if (row + 1 < rows) configure({cfg[3][31:2], modes[row + 1]});
    end
    wait_output(4 * longint'(latency_expected) + 4 * longint'(out_beats));
    check_output_complete();
    check_final_state();
  endtask

  // Every word of every row, read as soon as its row slot is final, so each lag of the lag rows is seen winning in
  // every slice.
  task automatic run_edges();
    latency_check = 1'b1;
    configure(cfg[3]);
    fork
      send_stream(0, in_beats - 1, 1'b1);
      while (disp_next < DISP_WORDS && !finished) begin
        int checked = disp_next;
        check_disp_words(1'b1, 32);
        if (disp_next == checked) repeat (200) @(posedge clk);
      end
    join
    wait_output(4 * longint'(latency_expected) + 4 * longint'(out_beats));
    check_output_complete();
    report_latency();
    if (stall_cycles != 0) fail($sformatf("in_ready fell for %0d cycles during a continuous stream", stall_cycles));
    check_final_state();
  endtask

  // MAIN

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("period_ns=%f", period_ns));
    ready_state = 32'h9E37_79B9 ^ (32'(seed) * 32'd2654435761);
    gap_state = 32'h85EB_CA6B ^ (32'(seed) * 32'd40503);
    if (ready_state == 0) ready_state = 1;
    if (gap_state == 0) gap_state = 1;
    load_vectors();
    cycle_limit = 3 * (longint'(in_beats) + longint'(out_beats)) + 3 * longint'(latency_expected)
                + longint'(real'(120 * masked_words + 60000) / period_ns) + 100000;
    if (test == "backpressure" || $test$plusargs("stall")) cycle_limit += 40 * longint'(out_beats);
    fork
      begin
        #(real'(cycle_limit) * period_ns * 1.5 + 100000.0);
        fail("watchdog: simulated time ran out");
        finish_run();
      end
    join_none

    power_on_reset();
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    case (test)
      "workload":     run_workload();
      "idle":         run_idle();
      "backpressure": run_backpressure();
      "gaps":         run_gaps();
      "drain":        run_drain();
      "regs":         run_regs();
      "core_reset":   run_core_reset();
      "reg_reset":    run_reg_reset();
      "framing":      run_framing();
      "bypass":       run_bypass();
      "edges":        run_edges();
      default:        fail({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
