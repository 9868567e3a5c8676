// One slice processes four image lines of the stream.
module mcf_slice #(
  parameter int LANES = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,        // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic [2:0]   cfg_slice_id,
  input  logic         dist_valid,
  input  logic [127:0] dist_data,
  input  logic [3:0]   dist_frame,
  input  logic [7:0]   dist_pos,
  input  logic [2:0]   dist_row,
  input  logic         dist_first,
  input  logic         dist_last,
  input  logic [1:0]   dist_mode,
  input  logic         dist_tick,
  input  logic         dist_active,
  output logic         merge_valid,
  output logic [127:0] merge_data,
  output logic         merge_first,
  output logic         disp_out_valid,
  output logic [31:0]  disp_out_word,
  output logic [4:0]   disp_out_tag,
  input  logic         disp_in_valid,
  input  logic [31:0]  disp_in_word,
  input  logic [4:0]   disp_in_tag,
  input  logic         cfg_req,
  input  logic [7:0]   cfg_addr,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  // CLOCK ROOT

  logic        clk_on;
  logic        clk_main;
  (* keep = "true" *)
  logic        on_hold;
  logic        reset_q;
  logic        active_on;
  logic        request_on;
  logic [4:0]  wake_count;
  logic        main_enable;

  // The always-on branch also opens on the raw reset input, so a slice whose
  // hold register powered up at 0 still gets edges while reset is applied.
  mcf_clock_gate u_gate_on (
    .clk     (clk),
    .en      (on_hold | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_on)
  );

  always_ff @(posedge clk_on) begin
    if (!rst_n) begin
      on_hold <= 1'b1;
    end
  end

  // Every other flop of the slice resets from reset_q.
  always_ff @(posedge clk_on) begin
    reset_q <= rst_n;
    active_on <= dist_active;
    request_on <= cfg_req;
  end

  always_ff @(posedge clk_on) begin
    if (!reset_q) begin
      wake_count <= 5'd16;
    end else if (wake_count != 5'd0) begin
      wake_count <= wake_count - 5'd1;
    end
  end

  // cfg_ack keeps the branch running until the handshake has returned to idle.
  always_ff @(posedge clk_on) begin
    main_enable <= ~reset_q | (wake_count != 5'd0) | active_on | request_on | cfg_ack;
  end

  mcf_clock_gate u_gate_main (
    .clk     (clk),
    .en      (main_enable),
    .test_en (scan_en),
    .gclk    (clk_main)
  );

  assign scan_out = 4'd0;

  // INPUT REGISTERS

  logic [2:0]   slice_id;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [3:0]   beat_frame;
  logic [7:0]   beat_pos;
  logic [2:0]   beat_row;
  logic         beat_first;
  logic         beat_last;
  logic [1:0]   beat_mode;
  logic         tick;
  logic         return_valid;
  logic [31:0]  return_word;
  logic [4:0]   return_tag;
  logic         request;
  logic [7:0]   request_addr;

  always_ff @(posedge clk_main) begin
    if (!reset_q) begin
      beat_valid <= 1'b0;
      tick <= 1'b0;
      return_valid <= 1'b0;
      request <= 1'b0;
    end else begin
      beat_valid <= dist_valid;
      tick <= dist_tick;
      return_valid <= disp_in_valid;
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk_main) begin
    slice_id <= cfg_slice_id;
    beat_data <= dist_data;
    beat_frame <= dist_frame;
    beat_pos <= dist_pos;
    beat_row <= dist_row;
    beat_first <= dist_first;
    beat_last <= dist_last;
    beat_mode <= dist_mode;
    return_word <= disp_in_word;
    return_tag <= disp_in_tag;
    request_addr <= cfg_addr;
  end

  // INGEST AND STORES

  logic         row_end;
  logic         row_end_side;
  logic [2:0]   row_end_row;
  logic [1:0]   row_end_mode;
  logic         row_end_first;
  logic [2:0]   store_phase;
  logic         p1_en;
  logic         p1_write;
  logic         p1_side;
  logic [6:0]   p1_addr;
  logic [511:0] p1_wdata;
  logic [511:0] p1_rdata;
  logic         p2_en;
  logic         p2_side;
  logic [2:0]   p2_bank;
  logic [6:0]   p2_addr;
  logic [63:0]  p2_rdata;
  logic         rs_disp_req;
  logic [7:0]   rs_disp_addr;
  logic         rs_disp_ack;
  logic [31:0]  rs_disp_rdata;
  logic         feed_valid;
  logic [1:0]   feed_line;
  logic [2:0]   feed_axial;
  logic [3:0]   feed_frame;
  logic [2:0]   feed_row;
  logic [5:0]   feed_reference;
  logic [31:0]  feed_envelope;
  logic [2:0]   word_row;

  mcf_ingest u_ingest (
    .clk            (clk_main),
    .rst_n          (reset_q),
    .slice_id       (slice_id),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_frame     (beat_frame),
    .beat_pos       (beat_pos),
    .beat_row       (beat_row),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_mode      (beat_mode),
    .row_end        (row_end),
    .row_end_side   (row_end_side),
    .row_end_row    (row_end_row),
    .row_end_mode   (row_end_mode),
    .row_end_first  (row_end_first),
    .store_phase    (store_phase),
    .p1_en          (p1_en),
    .p1_write       (p1_write),
    .p1_side        (p1_side),
    .p1_addr        (p1_addr),
    .p1_wdata       (p1_wdata),
    .p1_rdata       (p1_rdata),
    .p2_en          (p2_en),
    .p2_side        (p2_side),
    .p2_bank        (p2_bank),
    .p2_addr        (p2_addr),
    .p2_rdata       (p2_rdata),
    .feed_valid     (feed_valid),
    .feed_line      (feed_line),
    .feed_axial     (feed_axial),
    .feed_frame     (feed_frame),
    .feed_row       (feed_row),
    .feed_reference (feed_reference),
    .feed_envelope  (feed_envelope),
    .word_row       (word_row),
    .return_valid   (return_valid),
    .return_word    (return_word),
    .return_tag     (return_tag),
    .rs_disp_req    (rs_disp_req),
    .rs_disp_addr   (rs_disp_addr),
    .rs_disp_ack    (rs_disp_ack),
    .rs_disp_rdata  (rs_disp_rdata),
    .cfg_req        (request),
    .cfg_addr       (request_addr),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata)
  );

  // BLOCK MATCHING

  logic         sums_valid;
  logic [293:0] sums;
  logic [3:0]   sums_frame;
  logic         sums_block;
  logic [2:0]   sums_row;

  mcf_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk            (clk_main),
    .rst_n          (reset_q),
    .feed_valid     (feed_valid),
    .feed_line      (feed_line),
    .feed_axial     (feed_axial),
    .feed_frame     (feed_frame),
    .feed_row       (feed_row),
    .feed_reference (feed_reference),
    .feed_envelope  (feed_envelope),
    .sums_valid     (sums_valid),
    .sums           (sums),
    .sums_frame     (sums_frame),
    .sums_block     (sums_block),
    .sums_row       (sums_row)
  );

  mcf_peak u_peak (
    .clk            (clk_main),
    .rst_n          (reset_q),
    .sums_valid     (sums_valid),
    .sums           (sums),
    .sums_frame     (sums_frame),
    .sums_block     (sums_block),
    .sums_row       (sums_row),
    .disp_out_valid (disp_out_valid),
    .disp_out_word  (disp_out_word),
    .disp_out_tag   (disp_out_tag),
    .word_row       (word_row)
  );

  // RESAMPLER

  mcf_resampler u_resampler (
    .clk            (clk_main),
    .rst_n          (reset_q),
    .slice_id       (slice_id),
    .row_end        (row_end),
    .row_end_side   (row_end_side),
    .row_end_row    (row_end_row),
    .row_end_mode   (row_end_mode),
    .row_end_first  (row_end_first),
    .store_phase    (store_phase),
    .p1_en          (p1_en),
    .p1_write       (p1_write),
    .p1_side        (p1_side),
    .p1_addr        (p1_addr),
    .p1_wdata       (p1_wdata),
    .p1_rdata       (p1_rdata),
    .p2_en          (p2_en),
    .p2_side        (p2_side),
    .p2_bank        (p2_bank),
    .p2_addr        (p2_addr),
    .p2_rdata       (p2_rdata),
    .rs_disp_req    (rs_disp_req),
    .rs_disp_addr   (rs_disp_addr),
    .rs_disp_ack    (rs_disp_ack),
    .rs_disp_rdata  (rs_disp_rdata),
    .tick           (tick),
    .merge_valid    (merge_valid),
    .merge_data     (merge_data),
    .merge_first    (merge_first)
  );

endmodule
