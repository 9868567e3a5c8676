`timescale 1ns/1ps

module distributor_saturation_tb;

  localparam real CLK_NS = 1.0;
  localparam int  ROW_BEATS = 4096;
  localparam int  FULL = 65535;
  localparam int  HOLD_ERRORS = 1000;         // errors counted with the count saturated
  localparam int  RESUME_ERRORS = 1000;       // errors counted after each clear of a saturated count
  localparam int  CLEAR_TRIES = 64;
  localparam int  CYCLE_LIMIT = 300000;

  int max_errors = 8;

  // PORTS

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              rst_sync_n = 1'b0;
  logic              in_valid = 1'b0;
  logic              in_ready;
  logic [127:0]      in_data = '0;
  logic              in_first = 1'b0;
  logic              credit_return = 1'b0;
  logic              frame_clear = 1'b0;
  logic [3:0]        col_valid;
  logic [3:0]        col_tick;
  logic [15:0]       frame_errors;
  logic              frame_error;

  // TILE_ROWS at 1 makes every row row 0, so beat 0 of every row expects in_first.
  mcf_distributor dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_sync_n    (rst_sync_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_first      (in_first),
    .cfg_mode      (2'd0),
    .cfg_tile_rows (8'd1),
    .credit_return (credit_return),
    .col_valid     (col_valid),
    .col_data      (),
    .col_frame     (),
    .col_pos       (),
    .col_row       (),
    .col_first     (),
    .col_last      (),
    .col_mode      (),
    .col_tick      (col_tick),
    .col_active    (),
    .active        (),
    .credits_full  (),
    .rows_in       (),
    .frame_errors  (frame_errors),
    .frame_error   (frame_error),
    .frame_clear   (frame_clear)
  );

  initial forever #(CLK_NS / 2.0) clk = ~clk;

  // REPORTING

  int cycle = 0;
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors >= max_errors) finish_run();
  endtask

  // STIMULUS PLAN

  typedef enum {CLEAR_NONE, CLEAR_ON_ERROR, CLEAR_ON_CORRECT, CLEAR_ON_GAP} clear_kind_t;

  typedef struct {
    bit     error;
    int     taken;                            // cycle of the transfer
  } beat_t;

  bit          stream_on = 1'b0;
  bit          correct_next = 1'b0;           // the next beat offered carries the right flag
  clear_kind_t clear_plan = CLEAR_NONE;

  // STREAM AND REFERENCE STATE

  beat_t  waiting[$];                         // transferred, not yet counted
  int     sent = 0;
  bit     offered = 1'b0;
  bit     offered_error;
  bit     ready_seen = 1'b0;
  bit     last_counted_error = 1'b0;
  int     expect_count = 0;
  bit     expect_flag = 1'b0;
  int     errors_counted = 0;

  // CHECK COUNTS

  int     cycles_checked = 0;
  int     to_saturation = 0;
  int     held_errors = 0;
  int     resumed_errors = 0;
  int     clears_saturated_error = 0;
  int     clears_saturated_quiet = 0;
  int     clears_error = 0;
  int     clears_gap = 0;
  int     clears_correct = 0;
  int     stale_gap_clears = 0;
  bit     resuming = 1'b0;

  function automatic bit expected_first(int index);
    return index % ROW_BEATS == 0;
  endfunction

  // ONE CYCLE
  // Inputs change a fifth of a period after the edge, and the outputs are read there too, so the
  // values seen are those that the edge produced.

  task automatic step();
    bit     transferred;
    bit     counted;
    bit     counted_error;
    bit     cleared;
    bit     saturated_before;
    beat_t  beat;

    transferred = in_valid && ready_seen;
    cleared = frame_clear;
    @(posedge clk);
    #(0.2 * CLK_NS);
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: %0d cycles, %0d beats sent, %0d errors counted", cycle, sent,
                     errors_counted));
      finish_run();
    end

    if (transferred) begin
      waiting.push_back('{error: offered_error, taken: cycle});
      sent++;
      offered = 1'b0;
    end

    // A beat is counted in the cycle that it spends in the broadcast register, and it reaches
    // column 0 of the spine at the edge that ends that cycle.
    counted = col_valid[0] === 1'b1;
    counted_error = 1'b0;
    if (counted) begin
      if (waiting.size() == 0) begin
        fail("a beat reached the spine that was never transferred");
      end else begin
        beat = waiting.pop_front();
        counted_error = beat.error;
        last_counted_error = beat.error;
      end
    end
    errors_counted += 32'(counted_error);

    // REFERENCE
    saturated_before = expect_count == FULL;
    if (cleared) begin
      expect_count = 32'(counted_error);
      expect_flag = counted_error;
    end else if (counted_error) begin
      expect_flag = 1'b1;
      if (expect_count != FULL) expect_count++;
    end

    // CHECKS
    cycles_checked++;
    if (cleared) begin
      check_clear(counted, counted_error, saturated_before);
    end else begin
      if (frame_errors !== expect_count[15:0]) begin
        if (saturated_before) begin
          fail($sformatf("saturated FRAME_ERRORS moved: read %0d, expected %0d, %0d errors counted",
                         frame_errors, FULL, errors_counted));
        end else begin
          fail($sformatf("FRAME_ERRORS read %0d, expected %0d, %0d errors counted", frame_errors,
                         expect_count, errors_counted));
        end
      end
      if (frame_error !== expect_flag) begin
        fail($sformatf("FRAME_ERROR read %0b, expected %0b%s", frame_error, expect_flag,
                       saturated_before ? " with FRAME_ERRORS saturated" : ""));
      end
      if (counted_error && saturated_before && frame_errors === 16'hffff && frame_error === 1'b1) begin
        held_errors++;
      end
      if (counted_error && resuming && frame_errors === expect_count[15:0]) resumed_errors++;
      if (counted_error && to_saturation == 0 && expect_count == FULL) to_saturation = errors_counted;
    end

    // DRIVE
    frame_clear = 1'b0;
    if (clear_plan != CLEAR_NONE && clear_due()) begin
      frame_clear = 1'b1;
      clear_plan = CLEAR_NONE;
    end

    // A beat once offered stays offered until it is taken.
    in_valid = stream_on || offered;
    if (stream_on && !offered) begin
      offered = 1'b1;
      offered_error = !correct_next;
      correct_next = 1'b0;
      in_first = expected_first(sent) ^ offered_error;
      in_data = {64'(sent), 64'(cycle)};
    end

    // Credits come back as each tick leaves the last column, far sooner than the merge would
    // return them, so the ticks do not wait and the fill is not held.
    credit_return = col_tick[3] === 1'b1;
    ready_seen = in_ready === 1'b1;
  endtask

  // The beat at the head of the waiting queue is counted at the next edge if it was transferred
  // before this cycle's edge and the fill runs.
  function automatic bit clear_due();
    case (clear_plan)
      CLEAR_ON_ERROR:
        return waiting.size() != 0 && waiting[0].taken < cycle && waiting[0].error;
      CLEAR_ON_CORRECT:
        return waiting.size() != 0 && waiting[0].taken < cycle && !waiting[0].error;
      CLEAR_ON_GAP:
        return waiting.size() == 0 && !stream_on && !offered && last_counted_error;
      default:
        return 1'b0;
    endcase
  endfunction

  task automatic check_clear(bit counted, bit counted_error, bit saturated_before);
    string kind;

    if (counted_error) begin
      kind = "clear in the clk cycle of a framing error";
    end else if (counted) begin
      kind = "clear in the clk cycle of a correct beat";
    end else begin
      kind = "clear with no beat counted in its clk cycle";
    end
    if (saturated_before) kind = {kind, " on a saturated count"};

    if (frame_errors !== expect_count[15:0] || frame_error !== expect_flag) begin
      fail($sformatf("%s: FRAME_ERRORS %0d and FRAME_ERROR %0b, expected %0d and %0b", kind,
                     frame_errors, frame_error, expect_count, expect_flag));
      return;
    end

    if (counted_error) begin
      clears_error++;
      if (saturated_before) clears_saturated_error++;
    end else if (counted) begin
      clears_correct++;
    end else begin
      clears_gap++;
      if (last_counted_error) stale_gap_clears++;
    end
    if (saturated_before && !counted_error) clears_saturated_quiet++;
  endtask

  // PHASES

  task automatic run_to_saturation(string what);
    int start = cycle;

    while (expect_count != FULL) begin
      step();
      if (cycle - start > 2 * FULL) begin
        fail($sformatf("%s: FRAME_ERRORS still at %0d after %0d cycles", what, expect_count, cycle - start));
        finish_run();
      end
    end
  endtask

  task automatic hold_saturated(int number);
    int target = held_errors + number;
    int start = cycle;

    while (held_errors < target) begin
      step();
      if (cycle - start > 4 * number) begin
        fail($sformatf("%0d errors counted at saturation in %0d cycles", number - (target - held_errors),
                       cycle - start));
        finish_run();
      end
    end
  endtask

  // Each try waits for its clear to land, so a try that misses its kind is classified and checked
  // like any other clear before the next one.
  task automatic clear(clear_kind_t kind, ref int count, input string what);
    int start_count = count;

    for (int tries = 0; tries < CLEAR_TRIES && count == start_count; tries++) begin
      if (kind == CLEAR_ON_CORRECT) correct_next = 1'b1;
      if (kind == CLEAR_ON_GAP) stream_on = 1'b0;
      clear_plan = kind;
      for (int wait_cycles = 0; wait_cycles < 64 && clear_plan != CLEAR_NONE; wait_cycles++) step();
      clear_plan = CLEAR_NONE;
      step();
      stream_on = 1'b1;
      repeat (4) step();
    end
    if (count == start_count) fail($sformatf("no %s in %0d tries", what, CLEAR_TRIES));
  endtask

  task automatic resume(int number);
    int target = resumed_errors + number;
    int start = cycle;

    resuming = 1'b1;
    while (resumed_errors < target) begin
      step();
      if (cycle - start > 4 * number) begin
        fail($sformatf("%0d errors counted after the clear in %0d cycles", number - (target - resumed_errors),
                       cycle - start));
        finish_run();
      end
    end
    resuming = 1'b0;
  endtask

  // FINISH

  task automatic finish_run();
    int missing = 0;

    if (to_saturation != FULL) missing++;
    if (held_errors < 2 * HOLD_ERRORS) missing++;
    if (clears_saturated_error < 1) missing++;
    if (clears_saturated_quiet < 1) missing++;
    if (clears_error < 3) missing++;
    if (clears_gap < 2 || stale_gap_clears < 2) missing++;
    if (clears_correct < 1) missing++;
    if (resumed_errors < 2 * RESUME_ERRORS) missing++;

    if (errors == 0 && missing == 0) begin
      $display("DISTRIBUTOR SATURATION PASS: %0d cycles, saturated at error %0d, %0d errors held at %0d with FRAME_ERROR set, %0d clears with an error in their cycle to 1 (%0d saturated) and %0d errors counted after them, %0d clears without to 0 (%0d with no beat after an error, %0d on a correct beat, %0d saturated)",
               cycles_checked, to_saturation, held_errors, FULL, clears_error, clears_saturated_error,
               resumed_errors, clears_gap + clears_correct, stale_gap_clears, clears_correct,
               clears_saturated_quiet);
    end else begin
      $display("counts: %0d cycles, saturated at error %0d, %0d held, %0d clears to 1 (%0d saturated), %0d errors after them, %0d clears with no beat (%0d after an error), %0d on a correct beat, %0d saturated without an error",
               cycles_checked, to_saturation, held_errors, clears_error, clears_saturated_error, resumed_errors,
               clears_gap, stale_gap_clears, clears_correct, clears_saturated_quiet);
      if (errors == 0) begin
        $error("%0d checks never ran", missing);
        $display("DISTRIBUTOR SATURATION FAIL: %0d checks never ran", missing);
      end else begin
        $display("DISTRIBUTOR SATURATION FAIL: %0d errors", errors);
      end
    end
    $finish;
  endtask

  // SEQUENCE

  initial begin
    void'($value$plusargs("max_errors=%d", max_errors));

    // Reset
    repeat (4) step();
    rst_sync_n = 1'b1;
    repeat (2) step();
    rst_n = 1'b1;
    step();
    if (frame_errors !== 16'd0 || frame_error !== 1'b0) begin
      fail($sformatf("after reset FRAME_ERRORS %0d and FRAME_ERROR %0b, expected 0 and 0", frame_errors,
                     frame_error));
    end

    // Every beat a framing error, up to and past saturation
    stream_on = 1'b1;
    run_to_saturation("first run");
    hold_saturated(HOLD_ERRORS);

    // Clear of the saturated count with an error in its cycle, then the new count
    clear(CLEAR_ON_ERROR, clears_saturated_error, "clear of a saturated count in the cycle of an error");
    resume(RESUME_ERRORS);

    // Clears of a running count
    clear(CLEAR_ON_ERROR, clears_error, "clear in the cycle of an error");
    repeat (100) step();
    clear(CLEAR_ON_GAP, clears_gap, "clear with no beat counted");
    repeat (100) step();
    clear(CLEAR_ON_CORRECT, clears_correct, "clear in the cycle of a correct beat");
    repeat (100) step();
    clear(CLEAR_ON_ERROR, clears_error, "clear in the cycle of an error");

    // Second saturation, cleared with no beat counted
    run_to_saturation("second run");
    hold_saturated(HOLD_ERRORS);
    clear(CLEAR_ON_GAP, clears_saturated_quiet, "clear of a saturated count with no beat counted");
    resume(RESUME_ERRORS);

    finish_run();
  end

endmodule
