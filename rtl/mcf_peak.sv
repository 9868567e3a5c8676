// The peak finder turns the 21 sums of a block into its raw displacement word.
module mcf_peak (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sums_valid,
  input  logic [293:0] sums,
  input  logic [3:0]   sums_frame,
  input  logic         sums_block,
  input  logic [2:0]   sums_row,
  output logic         disp_out_valid,
  output logic [31:0]  disp_out_word,
  output logic [4:0]   disp_out_tag,
  output logic [2:0]   word_row        // row of the latest word, for its median return
);

  // Lag (da, dl) is held at 7 * (dl + 1) + da + 3.
  function automatic logic [4:0] rank_lag(logic [4:0] rank);
    case (rank)
      5'd0:    return 5'd10;
      5'd1:    return 5'd9;
      5'd2:    return 5'd11;
      5'd3:    return 5'd3;
      5'd4:    return 5'd17;
      5'd5:    return 5'd8;
      5'd6:    return 5'd12;
      5'd7:    return 5'd2;
      5'd8:    return 5'd4;
      5'd9:    return 5'd16;
      5'd10:   return 5'd18;
      5'd11:   return 5'd7;
      5'd12:   return 5'd13;
      5'd13:   return 5'd1;
      5'd14:   return 5'd5;
      5'd15:   return 5'd15;
      5'd16:   return 5'd19;
      5'd17:   return 5'd0;
      5'd18:   return 5'd6;
      5'd19:   return 5'd14;
      default: return 5'd20;
    endcase
  endfunction

  // STEP PLAN
  localparam logic [5:0] SCAN_LAST    = 6'd20;
  localparam logic [5:0] AXIAL_MINUS  = 6'd21;
  localparam logic [5:0] AXIAL_PLUS   = 6'd22;
  localparam logic [5:0] AXIAL_START  = 6'd23;   // also fetches the lateral minus
  localparam logic [5:0] LATERAL_PLUS = 6'd24;
  localparam logic [5:0] AXIAL_DONE   = 6'd28;
  localparam logic [5:0] WORD_DONE    = 6'd33;

  // HAND-OVER

  logic [13:0] held [21];
  logic        held_zero;
  logic [4:0]  held_tag;
  logic [2:0]  held_row;
  logic        running;
  logic [5:0]  step;

  always_ff @(posedge clk) begin
    if (sums_valid) begin
      for (int lag = 0; lag < 21; lag++) begin
        held[lag] <= sums[14 * lag +: 14];
      end
      held_zero <= sums_frame == 4'd0;
      held_tag <= {sums_block, sums_frame};
      held_row <= sums_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (sums_valid) begin
      running <= 1'b1;
    end else if (step == WORD_DONE) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sums_valid) begin
      step <= 6'd0;
    end else if (running) begin
      step <= step + 6'd1;
    end
  end

  // MINIMUM SCAN

  logic [4:0]  read_lag;
  logic [13:0] read_sum;
  logic [13:0] best_sum;
  logic [4:0]  best_lag;
  logic [2:0]  best_offset;    // da + 3
  logic [1:0]  best_line;      // dl + 1
  logic        axial_fit;
  logic        lateral_fit;

  assign best_offset = best_lag > 5'd13 ? 3'(best_lag - 5'd14) : best_lag > 5'd6 ? 3'(best_lag - 5'd7) : 3'(best_lag);
  assign best_line = best_lag > 5'd13 ? 2'd2 : best_lag > 5'd6 ? 2'd1 : 2'd0;
  assign axial_fit = best_offset != 3'd0 && best_offset != 3'd6;
  assign lateral_fit = best_line == 2'd1;

  always_comb begin
    case (step)
      AXIAL_MINUS:  read_lag = axial_fit ? best_lag - 5'd1 : best_lag;
      AXIAL_PLUS:   read_lag = axial_fit ? best_lag + 5'd1 : best_lag;
      AXIAL_START:  read_lag = lateral_fit ? best_lag - 5'd7 : best_lag;
      LATERAL_PLUS: read_lag = lateral_fit ? best_lag + 5'd7 : best_lag;
      default:      read_lag = rank_lag(step[4:0]);
    endcase
  end

  // Codes above 20 never occur, and reading them as lag 20 keeps the mux in range.
  logic [13:0] readable [32];

  for (genvar code = 0; code < 32; code++) begin : g_read
    assign readable[code] = held[code < 21 ? code : 20];
  end

  assign read_sum = readable[read_lag];

  // Strict less-than keeps the first lag in rank order among equal sums.
  always_ff @(posedge clk) begin
    if (running && step <= SCAN_LAST) begin
      if (step == 6'd0 || read_sum < best_sum) begin
        best_sum <= read_sum;
        best_lag <= read_lag;
      end
    end
  end

  // SUBPIXEL FITS

  logic [13:0]        minus;
  logic [13:0]        plus;
  logic signed [16:0] curvature;
  logic               falling;
  logic [13:0]        magnitude;
  logic               divide;
  logic [3:0]         quotient;
  logic               fit_on;
  logic               fit_negative;
  logic signed [4:0]  fraction;
  logic signed [4:0]  axial_fraction;

  always_ff @(posedge clk) begin
    if (step == AXIAL_MINUS || step == AXIAL_START) begin
      minus <= read_sum;
    end
    if (step == AXIAL_PLUS || step == LATERAL_PLUS) begin
      plus <= read_sum;
    end
  end

  assign curvature = $signed({3'd0, minus}) + $signed({3'd0, plus}) - $signed({2'd0, best_sum, 1'b0});
  assign falling = plus > minus;
  assign magnitude = falling ? plus - minus : minus - plus;
  assign divide = step == AXIAL_START || step == AXIAL_DONE;

  mcf_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divide),
    .numerator   (magnitude),
    .denominator (curvature[15:0]),
    .quotient    (quotient)
  );

  always_ff @(posedge clk) begin
    if (divide) begin
      fit_on <= (step == AXIAL_START ? axial_fit : lateral_fit) && curvature > 17'sd0;
      fit_negative <= falling;
    end
  end

  // The quotient cannot exceed 8 while S0 is the minimum, and the clamp is kept anyway.
  always_comb begin
    fraction = 5'sd0;
    if (fit_on) begin
      fraction = quotient > 4'd8 ? 5'sd8 : $signed({1'b0, quotient});
      if (fit_negative) begin
        fraction = -fraction;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == AXIAL_DONE) begin
      axial_fraction <= fraction;
    end
  end

  // DISPLACEMENT WORD

  logic [2:0] axial_lag;
  logic [1:0] lateral_lag;
  logic [7:0] axial_field;
  logic [7:0] lateral_field;

  assign axial_lag = best_offset - 3'd3;
  assign lateral_lag = best_line - 2'd1;
  assign axial_field = {axial_lag[2], axial_lag, 4'd0} + {{3{axial_fraction[4]}}, axial_fraction};
  assign lateral_field = {{2{lateral_lag[1]}}, lateral_lag, 4'd0} + {{3{fraction[4]}}, fraction};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_out_valid <= 1'b0;
    end else begin
      disp_out_valid <= running && step == WORD_DONE;
    end
  end

  always_ff @(posedge clk) begin
    if (running && step == WORD_DONE) begin
      disp_out_word <= held_zero ? 32'd0 : {2'd0, best_sum, lateral_field, axial_field};
      disp_out_tag <= held_tag;
      word_row <= held_row;
    end
  end

  // CHECKS

  assert property (@(posedge clk) disable iff (!rst_n) sums_valid |-> !running)
    else $error("block sums arrived while the peak was busy");

endmodule
