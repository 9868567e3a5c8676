// Resampler of the slice: pass 1 realigns and wall-filters a tile row in place, pass 2 maps it back.
module mcf_resampler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,
  input  logic         row_end,
  input  logic         row_end_side,
  input  logic [2:0]   row_end_row,
  input  logic [1:0]   row_end_mode,
  input  logic         row_end_first,
  input  logic [2:0]   store_phase,
  output logic         p1_en,
  output logic         p1_write,
  output logic         p1_side,
  output logic [6:0]   p1_addr,
  output logic [511:0] p1_wdata,
  input  logic [511:0] p1_rdata,
  output logic         p2_en,
  output logic         p2_side,
  output logic [2:0]   p2_bank,
  output logic [6:0]   p2_addr,
  input  logic [63:0]  p2_rdata,
  output logic         rs_disp_req,
  output logic [7:0]   rs_disp_addr,
  input  logic         rs_disp_ack,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  rs_disp_rdata,  // only the axial field moves samples
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         tick,
  output logic         merge_valid,
  output logic [127:0] merge_data,
  output logic         merge_first
);

  // PASS 1 SEQUENCE

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    LOAD,
    ALIGN,
    REALIGN,
    FILTER,
    DONE
  } pass_state_t;

  pass_state_t           state;
  logic [10:0]           count;    // wait cycles, then realign cycles
  logic [6:0]            pixel;    // wall filter pixel pair window
  logic [4:0]            cycle;    // cycle within the 24-cycle window
  logic [3:0]            load_frame;
  logic                  load_block;
  logic                  side;
  logic [2:0]            row;
  logic                  bypass_motion;
  logic                  bypass_filter;
  logic                  first;
  logic [1:0][15:1][6:0] disp;     // frame 0 is zero by definition and is not loaded
  logic                  row_busy;
  logic                  handover;

  assign handover = (state == DONE) && !row_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (row_end) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (count == 11'd126) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (rs_disp_ack && load_block && load_frame == 4'd15) begin
            state <= ALIGN;
          end
        end
        ALIGN: begin
          if (store_phase == 3'd1) begin
            state <= REALIGN;
          end
        end
        REALIGN: begin
          if (count == 11'd1055) begin
            state <= FILTER;
          end
        end
        FILTER: begin
          if (pixel == 7'd65 && cycle == 5'd12) begin
            state <= DONE;
          end
        end
        default: begin
          if (handover) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT || state == REALIGN) begin
      count <= count + 11'd1;
    end else begin
      count <= 11'd0;
    end
    if (state == FILTER) begin
      if (cycle == 5'd23) begin
        cycle <= 5'd0;
        pixel <= pixel + 7'd1;
      end else begin
        cycle <= cycle + 5'd1;
      end
    end else begin
      cycle <= 5'd0;
      pixel <= 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && row_end) begin
      side <= row_end_side;
      row <= row_end_row;
      bypass_motion <= row_end_mode[0];
      bypass_filter <= row_end_mode[1];
      first <= row_end_first;
    end
  end

  // DISPLACEMENT LOAD

  assign rs_disp_req = (state == LOAD);
  assign rs_disp_addr = {row, load_block, load_frame};

  always_ff @(posedge clk) begin
    if (state != LOAD) begin
      load_frame <= 4'd1;
      load_block <= 1'b0;
    end else if (rs_disp_ack) begin
      disp[load_block][load_frame] <= rs_disp_rdata[6:0];
      if (load_frame == 4'd15) begin
        load_frame <= 4'd1;
        load_block <= 1'b1;
      end else begin
        load_frame <= load_frame + 4'd1;
      end
    end
  end

  // REALIGN SWEEP

  // Step s reads word s in phase 2 and shifts it into the window in phase 5.
  // Output word s - 3 is computed over the eight cycles of step s and written
  // in phase 6 of step s + 1, when all eight results of a unit sit in its chain.
  logic [7:0]            step;
  logic [2:0]            step_cycle;
  logic                  step_load;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]            out_word;       // the line bits play no part in the taps
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][15:0][6:0] disp_all;
  logic [7:0][6:0]       bank_disp;

  assign step = count[10:3];
  assign step_cycle = count[2:0];
  assign step_load = (state == REALIGN) && step_cycle == 3'd6;
  assign out_word = 7'(step - 8'd2);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      disp_all[b] = {disp[b], 7'd0};
    end
    for (int b = 0; b < 8; b++) begin
      bank_disp[b] = bypass_motion ? 7'd0 : 7'(-$signed(disp_all[out_word[3]][{3'(b), out_word[6]}]));
    end
  end

  // WALL FILTER SWEEP

  // Window n reads the even and odd words of pixel pair n in its cycles 0
  // and 4 and writes pixel pair n - 2 back in cycles 8 and 12. Pair n is
  // summed in cycles 8 to 23, its fit is set up in cycles 1 to 6 of window
  // n + 1 and its frames are fitted in cycles 8 to 23 of window n + 1.
  logic       filter_sweep;
  logic       filter_sum;
  logic       filter_coef;
  logic       filter_fit;
  logic [3:0] filter_frame;
  logic [1:0] filter_channel;

  assign filter_sweep = (state == FILTER) && cycle >= 5'd8;
  assign filter_sum = filter_sweep && pixel < 7'd64;
  assign filter_coef = (state == FILTER) && cycle >= 5'd1 && cycle <= 5'd4 && pixel != 7'd0 && pixel < 7'd65;
  assign filter_fit = filter_sweep && pixel != 7'd0 && pixel < 7'd65;
  assign filter_frame = 4'(cycle - 5'd8);
  assign filter_channel = 2'(cycle - 5'd1);

  logic window_shift;

  assign window_shift = (state == REALIGN && step_cycle == 3'd3) || (state == FILTER && (cycle == 5'd3 || cycle == 5'd7));

  // STORE REQUESTS

  logic [1:0] write_select;
  logic [5:0] back_pixel;

  assign p1_side = side;
  assign back_pixel = 6'(pixel - 7'd2);

  always_comb begin
    p1_en = 1'b0;
    p1_write = 1'b0;
    p1_addr = step[6:0];
    write_select = 2'd0;
    if (state == REALIGN) begin
      if (step_cycle == 3'd0 && step < 8'd128) begin
        p1_en = 1'b1;
      end
      if (step_cycle == 3'd4 && step >= 8'd4 && step <= 8'd131) begin
        p1_en = 1'b1;
        p1_write = 1'b1;
        p1_addr = 7'(step - 8'd4);
      end
    end else if (state == FILTER) begin
      case (cycle)
        5'd0: begin
          p1_en = pixel < 7'd64;
          p1_addr = {1'b0, pixel[5:0]};
        end
        5'd4: begin
          p1_en = pixel < 7'd64;
          p1_addr = {1'b1, pixel[5:0]};
        end
        5'd8: begin
          p1_en = pixel >= 7'd2;
          p1_write = 1'b1;
          p1_addr = {1'b0, back_pixel};
          write_select = 2'd1;
        end
        5'd12: begin
          p1_en = pixel >= 7'd2;
          p1_write = 1'b1;
          p1_addr = {1'b1, back_pixel};
          write_select = 2'd2;
        end
        default: begin
        end
      endcase
    end
  end

  // DATAPATHS

  logic [63:0] filter_new;
  logic [63:0] filter_old;
  logic [63:0] filtered;

  mcf_realign u_realign (
    .clk          (clk),
    .shift        (window_shift),
    .rdata        (p1_rdata),
    .step_load    (step_load),
    .out_pair     (out_word[3:0]),
    .bank_disp    (bank_disp),
    .slot         (step_cycle),
    .filter_frame (filter_frame),
    .filter_write (filter_fit && !bypass_filter),
    .filter_word  (filtered),
    .filter_new   (filter_new),
    .filter_old   (filter_old),
    .write_select (write_select),
    .wdata        (p1_wdata)
  );

  mcf_wall_filter u_wall_filter (
    .clk          (clk),
    .load         (filter_sum),
    .load_first   (cycle == 5'd8),
    .load_word    (filter_new),
    .coef         (filter_coef),
    .coef_channel (filter_channel),
    .fit          (filter_fit),
    .fit_word     (filter_old),
    .filtered     (filtered)
  );

  mcf_mapback u_mapback (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_id    (slice_id),
    .phase       (store_phase),
    .row_load    (handover),
    .row_side    (side),
    .row_bypass  (bypass_motion),
    .row_first   (first),
    .row_disp    (disp),
    .row_busy    (row_busy),
    .p2_en       (p2_en),
    .p2_side     (p2_side),
    .p2_bank     (p2_bank),
    .p2_addr     (p2_addr),
    .p2_rdata    (p2_rdata),
    .tick        (tick),
    .merge_valid (merge_valid),
    .merge_data  (merge_data),
    .merge_first (merge_first)
  );

  // CHECKS

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!row_end || state == IDLE)
        else $error("resampler: tile row ended while pass 1 of the last one is still busy");
      assert (state != REALIGN || store_phase == 3'(step_cycle + 3'd2))
        else $error("resampler: realign sweep out of step with the slot phase");
      assert (state != LOAD || !rs_disp_ack || ($signed(rs_disp_rdata[7:0]) >= -8'sd56 && $signed(rs_disp_rdata[7:0]) <= 8'sd56))
        else $error("resampler: axial displacement out of range");
    end
  end

endmodule
