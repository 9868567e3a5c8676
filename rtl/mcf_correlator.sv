// The correlator sums envelope differences of every block over 21 lags.
module mcf_correlator #(
  parameter int LANES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         feed_valid,       // own beat to match
  input  logic [1:0]   feed_line,
  input  logic [2:0]   feed_axial,
  input  logic [3:0]   feed_frame,
  input  logic [2:0]   feed_row,
  input  logic [5:0]   feed_reference,   // reference lines -1..4 written with this beat
  input  logic [31:0]  feed_envelope,
  output logic         sums_valid,
  output logic [293:0] sums,             // lag (da, dl) at 14 * (7 * (dl + 1) + da + 3)
  output logic [3:0]   sums_frame,
  output logic         sums_block,
  output logic [2:0]   sums_row
);

  localparam int LAGS = 21;
  localparam int PASSES = (LAGS + LANES - 1) / LANES;

  // Slot s is evaluated by lane s % LANES in pass s / LANES. With 12 lanes the
  // two slots of lanes 0 to 8 sit on one line at adjacent offsets, which keeps
  // each lane's tap mux at five inputs.
  function automatic int slot_lag(int slot);
    if (slot < 9) begin
      return 7 * (slot / 3) + 2 * (slot % 3);
    end else if (slot < 12) begin
      return 7 * (slot - 9) + 6;
    end else begin
      return 7 * ((slot - 12) / 3) + 2 * ((slot - 12) % 3) + 1;
    end
  endfunction

  function automatic int clamp_axial(int axial);
    if (axial < 0) begin
      return 0;
    end else if (axial > 31) begin
      return 31;
    end else begin
      return axial;
    end
  endfunction

  // REFERENCE LINES

  logic [7:0] reference [6][32];

  always_ff @(posedge clk) begin
    for (int line = 0; line < 6; line++) begin
      if (feed_reference[line]) begin
        for (int sample = 0; sample < 4; sample++) begin
          reference[line][{feed_axial, 2'(sample)}] <= feed_envelope[8 * sample +: 8];
        end
      end
    end
  end

  // BEAT WINDOW

  // The window holds lines l-1, l and l+1 of the beat at axial 4q-3 to 4q+6.
  // Beats of one axial beat arrive in line order, so only the first loads all
  // three lines and the others shift by one line and load line l+1.
  logic [7:0] leading [32];
  logic [7:0] choices [8][3][10];
  logic [7:0] window [3][10];

  always_comb begin
    for (int axial = 0; axial < 32; axial++) begin
      leading[axial] = reference[3'(feed_line) + 3'd2][axial];
    end
    for (int beat = 0; beat < 8; beat++) begin
      for (int column = 0; column < 10; column++) begin
        choices[beat][0][column] = reference[0][clamp_axial(4 * beat - 3 + column)];
        choices[beat][1][column] = reference[1][clamp_axial(4 * beat - 3 + column)];
        choices[beat][2][column] = leading[clamp_axial(4 * beat - 3 + column)];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (feed_valid) begin
      window[2] <= choices[feed_axial][2];
      if (feed_line == 2'd0) begin
        window[0] <= choices[feed_axial][0];
        window[1] <= choices[feed_axial][1];
      end else begin
        window[0] <= window[1];
        window[1] <= window[2];
      end
    end
  end

  // BEAT SCHEDULE

  logic        busy;
  logic [1:0]  sample;
  logic [1:0]  pass;
  logic        final_step;
  logic [31:0] envelope;
  logic [3:0]  beat_frame;
  logic [2:0]  beat_row;
  logic [2:0]  beat_axial;
  logic [1:0]  beat_line;
  logic        block_first;
  logic        block_last;

  assign final_step = busy && sample == 2'd3 && pass == 2'(PASSES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (feed_valid) begin
      busy <= 1'b1;
    end else if (final_step) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (feed_valid) begin
      sample <= 2'd0;
      pass <= 2'd0;
    end else if (busy) begin
      if (pass == 2'(PASSES - 1)) begin
        sample <= sample + 2'd1;
        pass <= 2'd0;
      end else begin
        pass <= pass + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (feed_valid) begin
      envelope <= feed_envelope;
      beat_frame <= feed_frame;
      beat_row <= feed_row;
      beat_axial <= feed_axial;
      beat_line <= feed_line;
    end
  end

  assign block_first = beat_line == 2'd0 && beat_axial[1:0] == 2'd0;
  assign block_last = beat_line == 2'd3 && beat_axial[1:0] == 2'd3;

  // LANES

  logic [7:0] own;
  logic [7:0] tap [LANES];
  logic [7:0] difference [LANES];

  assign own = envelope[8 * sample +: 8];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int FIRST = slot_lag(lane);
    localparam int SECOND = LANES + lane < LAGS ? slot_lag(LANES + lane) : FIRST;
    localparam bit PAIRED = PASSES == 2 && SECOND == FIRST + 1 && FIRST % 7 != 6;

    if (PAIRED) begin : g_paired
      assign tap[lane] = window[FIRST / 7][4'(FIRST % 7) + 4'(sample) + 4'(pass[0])];
    end else begin : g_any
      logic [7:0] pass_tap [4];
      for (genvar other = 0; other < 4; other++) begin : g_pass
        localparam int SLOT = other * LANES + lane;
        localparam int LAG = other < PASSES && SLOT < LAGS ? slot_lag(SLOT) : FIRST;
        assign pass_tap[other] = window[LAG / 7][4'(LAG % 7) + 4'(sample)];
      end
      assign tap[lane] = pass_tap[pass];
    end

    always_ff @(posedge clk) begin
      difference[lane] <= own > tap[lane] ? own - tap[lane] : tap[lane] - own;
    end
  end

  // ACCUMULATORS

  logic        add_valid;
  logic [1:0]  add_pass;
  logic        add_clear;
  logic        add_last;
  logic [13:0] accumulator [LAGS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_last <= 1'b0;
      sums_valid <= 1'b0;
    end else begin
      add_valid <= busy;
      add_last <= final_step && block_last;
      sums_valid <= add_last;
    end
  end

  always_ff @(posedge clk) begin
    add_pass <= pass;
    add_clear <= block_first && sample == 2'd0;
  end

  for (genvar slot = 0; slot < LAGS; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (add_valid && add_pass == 2'(slot / LANES)) begin
        accumulator[slot_lag(slot)] <= (add_clear ? 14'd0 : accumulator[slot_lag(slot)]) + 14'(difference[slot % LANES]);
      end
    end
  end

  for (genvar lag = 0; lag < LAGS; lag++) begin : g_sum
    assign sums[14 * lag +: 14] = accumulator[lag];
  end

  always_ff @(posedge clk) begin
    if (final_step && block_last) begin
      sums_frame <= beat_frame;
      sums_block <= beat_axial[2];
      sums_row <= beat_row;
    end
  end

  // CHECKS

  // Beats must be at most one per beat time, or the window would be reloaded
  // under a beat still in the lanes. Fewer than 11 lanes cannot keep up with a
  // full-rate stream.
  assert property (@(posedge clk) disable iff (!rst_n) feed_valid |-> !busy || final_step)
    else $error("beat arrived while the lanes were busy");

  assert property (@(posedge clk) disable iff (!rst_n)
      feed_valid && feed_line != 2'd0 |-> feed_line == beat_line + 2'd1 && feed_axial == beat_axial)
    else $error("beats of an axial beat out of line order");

  // The reference is read only when a beat enters the window. The next row's
  // first writes reach axial 0..3 while the row's last beat is still in the
  // lanes, and that beat belongs to block 1, which reads axial 13 and up.
  assert property (@(posedge clk) disable iff (!rst_n)
      feed_reference != 6'd0 && busy && beat_frame != 4'd0 |-> feed_axial == 3'd0 && beat_axial == 3'd7)
    else $error("reference written under a live block");

endmodule
