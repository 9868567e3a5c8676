// Ingest keeps the slice's beats and serves its tile and displacement stores.
module mcf_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [3:0]   beat_frame,
  input  logic [7:0]   beat_pos,
  input  logic [2:0]   beat_row,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [1:0]   beat_mode,
  output logic         row_end,
  output logic         row_end_side,
  output logic [2:0]   row_end_row,
  output logic [1:0]   row_end_mode,
  output logic         row_end_first,
  output logic [2:0]   store_phase,
  input  logic         p1_en,
  input  logic         p1_write,
  input  logic         p1_side,
  input  logic [6:0]   p1_addr,
  input  logic [511:0] p1_wdata,
  output logic [511:0] p1_rdata,
  input  logic         p2_en,
  input  logic         p2_side,
  input  logic [2:0]   p2_bank,
  input  logic [6:0]   p2_addr,
  output logic [63:0]  p2_rdata,
  output logic         feed_valid,
  output logic [1:0]   feed_line,
  output logic [2:0]   feed_axial,
  output logic [3:0]   feed_frame,
  output logic [2:0]   feed_row,
  output logic [5:0]   feed_reference,
  output logic [31:0]  feed_envelope,
  input  logic [2:0]   word_row,
  input  logic         return_valid,
  input  logic [31:0]  return_word,
  input  logic [4:0]   return_tag,
  input  logic         rs_disp_req,
  input  logic [7:0]   rs_disp_addr,
  output logic         rs_disp_ack,
  output logic [31:0]  rs_disp_rdata,
  input  logic         cfg_req,
  input  logic [7:0]   cfg_addr,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  function automatic logic [7:0] envelope(logic [31:0] sample);
    logic [15:0] magnitude_i;
    logic [15:0] magnitude_q;
    logic [8:0]  scaled;
    magnitude_i = sample[15] ? -sample[15:0] : sample[15:0];
    magnitude_q = sample[31] ? -sample[31:16] : sample[31:16];
    scaled = 9'(({1'b0, magnitude_i} + {1'b0, magnitude_q}) >> 8);
    return scaled[8] ? 8'd255 : scaled[7:0];
  endfunction

  // BEAT SELECTION

  logic [2:0] source;
  logic [1:0] line;
  logic       own;
  logic       left_halo;
  logic       right_halo;
  logic [5:0] reference;

  assign source = beat_pos[2:0];
  assign line = beat_pos[4:3];
  assign own = beat_valid && source == slice_id;

  // The edge slices repeat their own outer line as the missing neighbour.
  assign left_halo = slice_id == 3'd0 ? own && line == 2'd0 : beat_valid && source == slice_id - 3'd1 && line == 2'd3;
  assign right_halo = slice_id == 3'd7 ? own && line == 2'd3 : beat_valid && source == slice_id + 3'd1 && line == 2'd0;

  always_comb begin
    reference = '0;
    if (beat_frame == 4'd0) begin
      reference[0] = left_halo;
      reference[5] = right_halo;
      reference[3'(line) + 3'd1] = own;
    end
  end

  // ENVELOPE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      feed_reference <= '0;
    end else begin
      feed_valid <= own;
      feed_reference <= reference;
    end
  end

  always_ff @(posedge clk) begin
    feed_line <= line;
    feed_axial <= beat_pos[7:5];
    feed_frame <= beat_frame;
    feed_row <= beat_row;
    for (int sample = 0; sample < 4; sample++) begin
      feed_envelope[8 * sample +: 8] <= envelope(beat_data[32 * sample +: 32]);
    end
  end

  // ROW END

  logic row_side;

  assign row_end = beat_valid && beat_last;
  assign row_end_side = row_side;
  assign row_end_row = beat_row;
  assign row_end_mode = beat_mode;
  assign row_end_first = beat_first;

  // Sides alternate with tile rows counted since the core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_side <= 1'b0;
    end else if (row_end) begin
      row_side <= ~row_side;
    end
  end

  // FILL

  // The input register and one held beat make the two-beat buffer. Own beats
  // are at least eight cycles apart and both words of a beat are written within
  // the next eight cycles, so the held beat is free when the next one arrives.
  logic         fill_pending;
  logic         fill_high;
  logic [127:0] fill_data;
  logic [3:0]   fill_frame;
  logic [1:0]   fill_line;
  logic [2:0]   fill_axial;
  logic         fill_row_side;
  logic         fill_en;

  assign fill_en = fill_pending && store_phase[1:0] == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending <= 1'b0;
    end else if (own) begin
      fill_pending <= 1'b1;
    end else if (fill_en && fill_high) begin
      fill_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (own) begin
      fill_high <= 1'b0;
      fill_data <= beat_data;
      fill_frame <= beat_frame;
      fill_line <= line;
      fill_axial <= beat_pos[7:5];
      fill_row_side <= row_side;
    end else if (fill_en) begin
      fill_high <= 1'b1;
    end
  end

  mcf_tile_store u_tile_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .phase      (store_phase),
    .fill_en    (fill_en),
    .fill_side  (fill_row_side),
    .fill_bank  (fill_frame[3:1]),
    .fill_addr  ({fill_frame[0], fill_line, fill_axial, fill_high}),
    .fill_wdata (fill_high ? fill_data[127:64] : fill_data[63:0]),
    .p1_en      (p1_en),
    .p1_write   (p1_write),
    .p1_side    (p1_side),
    .p1_addr    (p1_addr),
    .p1_wdata   (p1_wdata),
    .p1_rdata   (p1_rdata),
    .p2_en      (p2_en),
    .p2_side    (p2_side),
    .p2_bank    (p2_bank),
    .p2_addr    (p2_addr),
    .p2_rdata   (p2_rdata)
  );

  // DISPLACEMENT STORE

  // A filtered word returns before this slice emits its next raw word, so
  // word_row still names the row it belongs to even after the next row began.
  logic        resample_grant;
  logic        resample_read;
  logic        request_grant;
  logic        request_read;
  logic        request_data;
  logic        store_ce;
  logic        store_we;
  logic [7:0]  store_addr;
  logic [31:0] store_wdata;
  logic [31:0] store_rdata;

  assign resample_grant = rs_disp_req && !resample_read && !rs_disp_ack && !return_valid;
  assign request_grant = cfg_req && !cfg_ack && !request_read && !request_data && !return_valid && !resample_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_ce <= 1'b0;
      resample_read <= 1'b0;
      rs_disp_ack <= 1'b0;
      request_read <= 1'b0;
      request_data <= 1'b0;
    end else begin
      store_ce <= return_valid || resample_grant || request_grant;
      resample_read <= resample_grant;
      rs_disp_ack <= resample_read;
      request_read <= request_grant;
      request_data <= request_read;
    end
  end

  always_ff @(posedge clk) begin
    store_we <= return_valid;
    store_wdata <= return_word;
    if (return_valid) begin
      store_addr <= {word_row, return_tag};
    end else if (resample_grant) begin
      store_addr <= rs_disp_addr;
    end else begin
      store_addr <= cfg_addr;
    end
  end

  mcf_sram_256x32 u_disp_store (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wdata),
    .rdata (store_rdata)
  );

  assign rs_disp_rdata = store_rdata;

  // REGISTER READ

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else if (!cfg_req) begin
      cfg_ack <= 1'b0;
    end else if (request_data) begin
      cfg_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_data) begin
      cfg_rdata <= store_rdata;
    end
  end

  // CHECKS

  assert property (@(posedge clk) disable iff (!rst_n) own |-> !fill_pending || (fill_en && fill_high))
    else $error("own beat arrived before the previous one was written");

endmodule
