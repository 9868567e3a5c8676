// Polynomial-regression wall filter over the sixteen frames of one pixel pair.
module mcf_wall_filter (
  input  logic        clk,
  input  logic        load,
  input  logic        load_first,
  input  logic [63:0] load_word,
  input  logic        coef,
  input  logic [1:0]  coef_channel,
  input  logic        fit,
  input  logic [63:0] fit_word,
  output logic [63:0] filtered
);

  // A channel is one component of one pixel of the pair, bits 16c + 15:16c
  // of a word. The frames arrive in order, one a cycle, and three cascaded
  // sums give the moments. With m = 16 - f, T = sum y, U = sum m y and
  // V = sum m (m + 1) / 2 y, so c1 = 17 T - 2 U and c2 = 51 T - 18 U + 2 V.

  // MOMENTS

  logic [63:0]           frame_word;
  logic                  sum_valid;
  logic                  sum_first;
  logic [3:0][19:0]      sum_t;
  logic [3:0][23:0]      sum_u;
  logic [3:0][23:0]      sum_v;     // modulo 2^24, as c2 needs only 2 V modulo 2^25

  always_ff @(posedge clk) begin
    frame_word <= load_word;
    sum_valid <= load;
    sum_first <= load_first;
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      for (int c = 0; c < 4; c++) begin
        if (sum_first) begin
          sum_t[c] <= 20'($signed(frame_word[16 * c +: 16]));
          sum_u[c] <= 24'($signed(frame_word[16 * c +: 16]));
          sum_v[c] <= 24'($signed(frame_word[16 * c +: 16]));
        end else begin
          sum_t[c] <= sum_t[c] + 20'($signed(frame_word[16 * c +: 16]));
          sum_u[c] <= sum_u[c] + 24'($signed(sum_t[c])) + 24'($signed(frame_word[16 * c +: 16]));
          sum_v[c] <= sum_v[c] + sum_u[c] + 24'($signed(sum_t[c])) + 24'($signed(frame_word[16 * c +: 16]));
        end
      end
    end
  end

  // FIT COEFFICIENTS

  // One channel a cycle. All fit arithmetic is modulo 2^41, which holds
  // every fit numerator of full-scale input.
  logic signed [24:0] moment_t;
  logic signed [24:0] moment_u;
  logic signed [24:0] moment_v;

  assign moment_t = 25'($signed(sum_t[coef_channel]));
  assign moment_u = 25'($signed(sum_u[coef_channel]));
  assign moment_v = 25'(sum_v[coef_channel]);

  logic               linear_valid;
  logic [1:0]         linear_channel;
  logic signed [23:0] linear;      // c1
  logic signed [24:0] bend;        // c2

  always_ff @(posedge clk) begin
    linear_valid <= coef;
    linear_channel <= coef_channel;
    linear <= 24'((moment_t <<< 4) + moment_t - (moment_u <<< 1));
    bend <= (moment_t <<< 6) - (moment_t <<< 4) + (moment_t <<< 2) - moment_t
          - (moment_u <<< 4) - (moment_u <<< 1) + (moment_v <<< 1);
  end

  logic               gain_valid;
  logic [1:0]         gain_channel;
  logic signed [36:0] gain_linear; // 12336 c1
  logic signed [35:0] gain_bend;   // 2937 c2
  logic signed [36:0] wide_linear;
  logic signed [35:0] wide_bend;

  assign wide_linear = 37'(linear);
  assign wide_bend = 36'(bend);

  always_ff @(posedge clk) begin
    gain_valid <= linear_valid;
    gain_channel <= linear_channel;
    gain_linear <= (wide_linear <<< 13) + (wide_linear <<< 12) + (wide_linear <<< 5) + (wide_linear <<< 4);
    gain_bend <= (wide_bend <<< 11) + (wide_bend <<< 10) - (wide_bend <<< 7) - (wide_bend <<< 3) + wide_bend;
  end

  // FIT ENGINES

  // F(f) is the fit numerator of frame f, F(f + 1) = F(f) + D(f) and
  // D(f + 1) = D(f) + E, starting from F(0) = c0 2^20 + 2^23 - 15 X + 35 Y,
  // D(0) = 2 X - 14 Y and E = 2 Y with X = 12336 c1 and Y = 2937 c2. T is
  // still held in its sum when the engines are loaded.
  logic signed [40:0] scaled_linear;
  logic signed [40:0] scaled_bend;
  logic [19:0]        offset;      // c0 + 8, so that c0 2^20 + 2^23 is a plain shift
  logic [3:0][40:0]   numerator;
  logic [3:0][40:0]   step;
  logic [3:0][36:0]   curve;

  assign scaled_linear = 41'(gain_linear);
  assign scaled_bend = 41'(gain_bend);
  assign offset = sum_t[gain_channel] + 20'd8;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (gain_valid && gain_channel == 2'(c)) begin
        numerator[c] <= {offset[19], offset, 20'd0} + scaled_linear - (scaled_linear <<< 4)
                      + (scaled_bend <<< 5) + (scaled_bend <<< 1) + scaled_bend;
        step[c] <= (scaled_linear <<< 1) - (scaled_bend <<< 4) + (scaled_bend <<< 1);
        curve[c] <= 37'(gain_bend) <<< 1;
      end else if (fit) begin
        numerator[c] <= numerator[c] + step[c];
        step[c] <= step[c] + 41'($signed(curve[c]));
      end
    end
  end

  // RESIDUE

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic signed [17:0] residue;
      residue = 18'($signed(fit_word[16 * c +: 16])) - 18'($signed(numerator[c][40:24]));
      if (residue > 18'sd32767) begin
        filtered[16 * c +: 16] = 16'sh7fff;
      end else if (residue < -18'sd32768) begin
        filtered[16 * c +: 16] = 16'sh8000;
      end else begin
        filtered[16 * c +: 16] = residue[15:0];
      end
    end
  end

endmodule
