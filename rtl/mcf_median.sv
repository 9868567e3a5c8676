// Lateral three-point median of the slices' displacement words.
module mcf_median (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0]          raw_valid,
  input  logic [7:0][31:0]    raw_word,
  input  logic [7:0][4:0]     raw_tag,
  output logic [7:0]          filt_valid,
  output logic [7:0][31:0]    filt_word,
  output logic [7:0][4:0]     filt_tag
);

  function automatic logic [7:0] median3(input logic signed [7:0] a, input logic signed [7:0] b, input logic signed [7:0] c);
    if (a < b) begin
      median3 = b < c ? b : (a < c ? c : a);
    end else begin
      median3 = a < c ? a : (b < c ? c : b);
    end
  endfunction

  // LAST WORD OF EVERY SLICE

  logic [7:0]       present;
  logic [7:0]       arrived;
  logic [7:0][31:0] word;
  logic [7:0][4:0]  tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= 8'd0;
      arrived <= 8'd0;
    end else begin
      present <= present | raw_valid;
      arrived <= raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (raw_valid[s]) begin
        word[s] <= raw_word[s];
        tag[s] <= raw_tag[s];
      end
    end
  end

  // NEIGHBOURS

  // Slice 0 stands in for its missing left neighbour and slice 7 for its
  // missing right one.
  logic [7:0]       arrived_left;
  logic [7:0]       arrived_right;
  logic [7:0]       present_left;
  logic [7:0]       present_right;
  logic [7:0]       valid_left;
  logic [7:0]       valid_right;
  logic [7:0][31:0] word_left;
  logic [7:0][31:0] word_right;
  logic [7:0][4:0]  tag_left;
  logic [7:0][4:0]  tag_right;

  assign arrived_left = {arrived[6:0], arrived[0]};
  assign arrived_right = {arrived[7], arrived[7:1]};
  assign present_left = {present[6:0], present[0]};
  assign present_right = {present[7], present[7:1]};
  assign valid_left = {raw_valid[6:0], raw_valid[0]};
  assign valid_right = {raw_valid[7], raw_valid[7:1]};
  assign word_left = {word[6:0], word[0]};
  assign word_right = {word[7], word[7:1]};
  assign tag_left = {tag[6:0], tag[0]};
  assign tag_right = {tag[7], tag[7:1]};

  // MATCH

  logic [7:0] fire;
  logic [7:0] fire_1;
  logic [7:0] fire_2;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      fire[s] = (arrived_left[s] | arrived[s] | arrived_right[s])
              & present_left[s] & present[s] & present_right[s]
              & tag_left[s] == tag[s] & tag_right[s] == tag[s];
    end
  end

  // The words hold for at least 120 cycles, so the median is taken from
  // them directly at the last stage and only the match travels.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire_1 <= 8'd0;
      fire_2 <= 8'd0;
      filt_valid <= 8'd0;
    end else begin
      fire_1 <= fire;
      fire_2 <= fire_1;
      filt_valid <= fire_2;
    end
  end

  // FILTERED WORDS

  // S0 and the tag come straight from slice s's own kept word, which holds
  // until well after the slice has taken the filtered word.
  logic [7:0][7:0] axial;
  logic [7:0][7:0] lateral;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (fire_2[s]) begin
        axial[s] <= median3(word_left[s][7:0], word[s][7:0], word_right[s][7:0]);
        lateral[s] <= median3(word_left[s][15:8], word[s][15:8], word_right[s][15:8]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      filt_word[s] = {2'b00, word[s][29:16], lateral[s], axial[s]};
      filt_tag[s] = tag[s];
    end
  end

  // ASSERTIONS

  // A word must not change between its match and the median stage.
  a_overwrite: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ((fire | fire_1) & (valid_left | raw_valid | valid_right)) == 8'd0)
    else $error("displacement word replaced before its median was taken");

endmodule
