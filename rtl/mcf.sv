// Top level of the motion-compensated clutter filter: eight slices and their spine.
module mcf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_first,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_first,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [9:2]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0]  scan_in,        // top chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [33:0]  scan_out
);

  // RESET SYNCHRONIZERS

  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  mcf_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  mcf_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .rst_async_n (reg_rst_n),
    .rst_sync_n  (reg_rst_sync_n)
  );

  // CLOCK ROOT

  // The root gate opens on the synchronizer output as well as on its kept
  // enable register, so the top gets edges during reset even if that
  // register powered up at 0.
  logic top_clk;
  logic rst_root_n;
  (* keep = "true" *)
  logic root_hold;

  mcf_clock_gate u_root_gate (
    .clk     (clk),
    .en      (root_hold | ~core_rst_sync_n),
    .test_en (scan_en),
    .gclk    (top_clk)
  );

  always_ff @(posedge top_clk) begin
    if (!rst_root_n) begin
      root_hold <= 1'b1;
    end
  end

  // RESET PIPELINE

  // Every slice and every top block takes its reset from a register of its
  // own, which placement puts next to it, because the reset crosses the die.
  logic [7:0] rst_slice_n;
  logic       rst_dist_n;
  logic       rst_merge_n;
  logic       rst_median_n;
  logic       rst_regs_n;
  logic       reg_rst_root_n;

  always_ff @(posedge top_clk) begin
    rst_root_n <= core_rst_sync_n;
    rst_slice_n <= {8{rst_root_n}};
    rst_dist_n <= rst_root_n;
    rst_merge_n <= rst_root_n;
    rst_median_n <= rst_root_n;
    rst_regs_n <= rst_root_n;
  end

  always_ff @(posedge reg_clk) begin
    reg_rst_root_n <= reg_rst_sync_n;
  end

  // DISTRIBUTOR AND SPINE

  logic [1:0]        mode;
  logic [7:0]        tile_rows;
  logic              credit_return;
  logic              active;
  logic [15:0]       rows_in;
  logic [15:0]       rows_out;
  logic [15:0]       frame_errors;
  logic              frame_error;
  logic [3:0]        col_valid;
  logic [3:0][127:0] col_data;
  logic [3:0][3:0]   col_frame;
  logic [3:0][7:0]   col_pos;
  logic [3:0][2:0]   col_row;
  logic [3:0]        col_first;
  logic [3:0]        col_last;
  logic [3:0][1:0]   col_mode;
  logic [3:0]        col_tick;
  logic [3:0]        col_active;

  mcf_distributor u_distributor (
    .clk           (top_clk),
    .rst_n         (rst_dist_n),
    .rst_sync_n    (core_rst_sync_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_first      (in_first),
    .cfg_mode      (mode),
    .cfg_tile_rows (tile_rows),
    .credit_return (credit_return),
    .col_valid     (col_valid),
    .col_data      (col_data),
    .col_frame     (col_frame),
    .col_pos       (col_pos),
    .col_row       (col_row),
    .col_first     (col_first),
    .col_last      (col_last),
    .col_mode      (col_mode),
    .col_tick      (col_tick),
    .col_active    (col_active),
    .active        (active),
    .rows_in       (rows_in),
    .frame_errors  (frame_errors),
    .frame_error   (frame_error)
  );

  // SLICES

  logic [7:0]        merge_valid;
  logic [7:0][127:0] merge_data;
  logic [7:0]        merge_first;
  logic [7:0]        disp_out_valid;
  logic [7:0][31:0]  disp_out_word;
  logic [7:0][4:0]   disp_out_tag;
  logic [7:0]        disp_in_valid;
  logic [7:0][31:0]  disp_in_word;
  logic [7:0][4:0]   disp_in_tag;
  logic [7:0]        cfg_req;
  logic [7:0][7:0]   cfg_addr;
  logic [7:0]        cfg_ack;
  logic [7:0][31:0]  cfg_rdata;

  // Column c holds slice c in the south row and slice 7-c in the north row.
  mcf_slice u_slice0 (
    .clk            (clk),
    .rst_n          (rst_slice_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .cfg_slice_id   (3'd0),
    .dist_valid     (col_valid[0]),
    .dist_data      (col_data[0]),
    .dist_frame     (col_frame[0]),
    .dist_pos       (col_pos[0]),
    .dist_row       (col_row[0]),
    .dist_first     (col_first[0]),
    .dist_last      (col_last[0]),
    .dist_mode      (col_mode[0]),
    .dist_tick      (col_tick[0]),
    .dist_active    (col_active[0]),
    .merge_valid    (merge_valid[0]),
    .merge_data     (merge_data[0]),
    .merge_first    (merge_first[0]),
    .disp_out_valid (disp_out_valid[0]),
    .disp_out_word  (disp_out_word[0]),
    .disp_out_tag   (disp_out_tag[0]),
    .disp_in_valid  (disp_in_valid[0]),
    .disp_in_word   (disp_in_word[0]),
    .disp_in_tag    (disp_in_tag[0]),
    .cfg_req        (cfg_req[0]),
    .cfg_addr       (cfg_addr[0]),
    .cfg_ack        (cfg_ack[0]),
    .cfg_rdata      (cfg_rdata[0])
  );

  mcf_slice u_slice1 (
    .clk            (clk),
    .rst_n          (rst_slice_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .cfg_slice_id   (3'd1),
    .dist_valid     (col_valid[1]),
    .dist_data      (col_data[1]),
    .dist_frame     (col_frame[1]),
    .dist_pos       (col_pos[1]),
    .dist_row       (col_row[1]),
    .dist_first     (col_first[1]),
    .dist_last      (col_last[1]),
    .dist_mode      (col_mode[1]),
    .dist_tick      (col_tick[1]),
    .dist_active    (col_active[1]),
    .merge_valid    (merge_valid[1]),
    .merge_data     (merge_data[1]),
    .merge_first    (merge_first[1]),
    .disp_out_valid (disp_out_valid[1]),
    .disp_out_word  (disp_out_word[1]),
    .disp_out_tag   (disp_out_tag[1]),
    .disp_in_valid  (disp_in_valid[1]),
    .disp_in_word   (disp_in_word[1]),
    .disp_in_tag    (disp_in_tag[1]),
    .cfg_req        (cfg_req[1]),
    .cfg_addr       (cfg_addr[1]),
    .cfg_ack        (cfg_ack[1]),
    .cfg_rdata      (cfg_rdata[1])
  );

  mcf_slice u_slice2 (
    .clk            (clk),
    .rst_n          (rst_slice_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .cfg_slice_id   (3'd2),
    .dist_valid     (col_valid[2]),
    .dist_data      (col_data[2]),
    .dist_frame     (col_frame[2]),
    .dist_pos       (col_pos[2]),
    .dist_row       (col_row[2]),
    .dist_first     (col_first[2]),
    .dist_last      (col_last[2]),
    .dist_mode      (col_mode[2]),
    .dist_tick      (col_tick[2]),
    .dist_active    (col_active[2]),
    .merge_valid    (merge_valid[2]),
    .merge_data     (merge_data[2]),
    .merge_first    (merge_first[2]),
    .disp_out_valid (disp_out_valid[2]),
    .disp_out_word  (disp_out_word[2]),
    .disp_out_tag   (disp_out_tag[2]),
    .disp_in_valid  (disp_in_valid[2]),
    .disp_in_word   (disp_in_word[2]),
    .disp_in_tag    (disp_in_tag[2]),
    .cfg_req        (cfg_req[2]),
    .cfg_addr       (cfg_addr[2]),
    .cfg_ack        (cfg_ack[2]),
    .cfg_rdata      (cfg_rdata[2])
  );

  mcf_slice u_slice3 (
    .clk            (clk),
    .rst_n          (rst_slice_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .cfg_slice_id   (3'd3),
    .dist_valid     (col_valid[3]),
    .dist_data      (col_data[3]),
    .dist_frame     (col_frame[3]),
    .dist_pos       (col_pos[3]),
    .dist_row       (col_row[3]),
    .dist_first     (col_first[3]),
    .dist_last      (col_last[3]),
    .dist_mode      (col_mode[3]),
    .dist_tick      (col_tick[3]),
    .dist_active    (col_active[3]),
    .merge_valid    (merge_valid[3]),
    .merge_data     (merge_data[3]),
    .merge_first    (merge_first[3]),
    .disp_out_valid (disp_out_valid[3]),
    .disp_out_word  (disp_out_word[3]),
    .disp_out_tag   (disp_out_tag[3]),
    .disp_in_valid  (disp_in_valid[3]),
    .disp_in_word   (disp_in_word[3]),
    .disp_in_tag    (disp_in_tag[3]),
    .cfg_req        (cfg_req[3]),
    .cfg_addr       (cfg_addr[3]),
    .cfg_ack        (cfg_ack[3]),
    .cfg_rdata      (cfg_rdata[3])
  );

  mcf_slice u_slice4 (
    .clk            (clk),
    .rst_n          (rst_slice_n[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .cfg_slice_id   (3'd4),
    .dist_valid     (col_valid[3]),
    .dist_data      (col_data[3]),
    .dist_frame     (col_frame[3]),
    .dist_pos       (col_pos[3]),
    .dist_row       (col_row[3]),
    .dist_first     (col_first[3]),
    .dist_last      (col_last[3]),
    .dist_mode      (col_mode[3]),
    .dist_tick      (col_tick[3]),
    .dist_active    (col_active[3]),
    .merge_valid    (merge_valid[4]),
    .merge_data     (merge_data[4]),
    .merge_first    (merge_first[4]),
    .disp_out_valid (disp_out_valid[4]),
    .disp_out_word  (disp_out_word[4]),
    .disp_out_tag   (disp_out_tag[4]),
    .disp_in_valid  (disp_in_valid[4]),
    .disp_in_word   (disp_in_word[4]),
    .disp_in_tag    (disp_in_tag[4]),
    .cfg_req        (cfg_req[4]),
    .cfg_addr       (cfg_addr[4]),
    .cfg_ack        (cfg_ack[4]),
    .cfg_rdata      (cfg_rdata[4])
  );

  mcf_slice u_slice5 (
    .clk            (clk),
    .rst_n          (rst_slice_n[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .cfg_slice_id   (3'd5),
    .dist_valid     (col_valid[2]),
    .dist_data      (col_data[2]),
    .dist_frame     (col_frame[2]),
    .dist_pos       (col_pos[2]),
    .dist_row       (col_row[2]),
    .dist_first     (col_first[2]),
    .dist_last      (col_last[2]),
    .dist_mode      (col_mode[2]),
    .dist_tick      (col_tick[2]),
    .dist_active    (col_active[2]),
    .merge_valid    (merge_valid[5]),
    .merge_data     (merge_data[5]),
    .merge_first    (merge_first[5]),
    .disp_out_valid (disp_out_valid[5]),
    .disp_out_word  (disp_out_word[5]),
    .disp_out_tag   (disp_out_tag[5]),
    .disp_in_valid  (disp_in_valid[5]),
    .disp_in_word   (disp_in_word[5]),
    .disp_in_tag    (disp_in_tag[5]),
    .cfg_req        (cfg_req[5]),
    .cfg_addr       (cfg_addr[5]),
    .cfg_ack        (cfg_ack[5]),
    .cfg_rdata      (cfg_rdata[5])
  );

  mcf_slice u_slice6 (
    .clk            (clk),
    .rst_n          (rst_slice_n[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .cfg_slice_id   (3'd6),
    .dist_valid     (col_valid[1]),
    .dist_data      (col_data[1]),
    .dist_frame     (col_frame[1]),
    .dist_pos       (col_pos[1]),
    .dist_row       (col_row[1]),
    .dist_first     (col_first[1]),
    .dist_last      (col_last[1]),
    .dist_mode      (col_mode[1]),
    .dist_tick      (col_tick[1]),
    .dist_active    (col_active[1]),
    .merge_valid    (merge_valid[6]),
    .merge_data     (merge_data[6]),
    .merge_first    (merge_first[6]),
    .disp_out_valid (disp_out_valid[6]),
    .disp_out_word  (disp_out_word[6]),
    .disp_out_tag   (disp_out_tag[6]),
    .disp_in_valid  (disp_in_valid[6]),
    .disp_in_word   (disp_in_word[6]),
    .disp_in_tag    (disp_in_tag[6]),
    .cfg_req        (cfg_req[6]),
    .cfg_addr       (cfg_addr[6]),
    .cfg_ack        (cfg_ack[6]),
    .cfg_rdata      (cfg_rdata[6])
  );

  mcf_slice u_slice7 (
    .clk            (clk),
    .rst_n          (rst_slice_n[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .cfg_slice_id   (3'd7),
    .dist_valid     (col_valid[0]),
    .dist_data      (col_data[0]),
    .dist_frame     (col_frame[0]),
    .dist_pos       (col_pos[0]),
    .dist_row       (col_row[0]),
    .dist_first     (col_first[0]),
    .dist_last      (col_last[0]),
    .dist_mode      (col_mode[0]),
    .dist_tick      (col_tick[0]),
    .dist_active    (col_active[0]),
    .merge_valid    (merge_valid[7]),
    .merge_data     (merge_data[7]),
    .merge_first    (merge_first[7]),
    .disp_out_valid (disp_out_valid[7]),
    .disp_out_word  (disp_out_word[7]),
    .disp_out_tag   (disp_out_tag[7]),
    .disp_in_valid  (disp_in_valid[7]),
    .disp_in_word   (disp_in_word[7]),
    .disp_in_tag    (disp_in_tag[7]),
    .cfg_req        (cfg_req[7]),
    .cfg_addr       (cfg_addr[7]),
    .cfg_ack        (cfg_ack[7]),
    .cfg_rdata      (cfg_rdata[7])
  );

  assign scan_out[33:32] = 2'b00;

  // MERGE AND OUTPUT

  mcf_merge u_merge (
    .clk           (top_clk),
    .rst_n         (rst_merge_n),
    .rst_sync_n    (core_rst_sync_n),
    .slice_valid   (merge_valid),
    .slice_data    (merge_data),
    .slice_first   (merge_first),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_first     (out_first),
    .credit_return (credit_return),
    .rows_out      (rows_out)
  );

  // LATERAL MEDIAN

  mcf_median u_median (
    .clk        (top_clk),
    .rst_n      (rst_median_n),
    .raw_valid  (disp_out_valid),
    .raw_word   (disp_out_word),
    .raw_tag    (disp_out_tag),
    .filt_valid (disp_in_valid),
    .filt_word  (disp_in_word),
    .filt_tag   (disp_in_tag)
  );

  // REGISTERS

  mcf_regs u_regs (
    .clk             (top_clk),
    .rst_n           (rst_regs_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_root_n),
    .reg_rst_sync_n  (reg_rst_sync_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .active          (active),
    .rows_in         (rows_in),
    .rows_out        (rows_out),
    .frame_errors    (frame_errors),
    .frame_error     (frame_error),
    .mode            (mode),
    .tile_rows       (tile_rows),
    .slice_cfg_req   (cfg_req),
    .slice_cfg_addr  (cfg_addr),
    .slice_cfg_ack   (cfg_ack),
    .slice_cfg_rdata (cfg_rdata)
  );

endmodule
