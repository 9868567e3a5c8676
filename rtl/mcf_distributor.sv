// Input stage, stream position, broadcast spine and tick sequencer of the filter.
module mcf_distributor (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_sync_n,      // core reset synchronizer output
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [127:0]        in_data,
  input  logic                in_first,
  input  logic [1:0]          cfg_mode,
  input  logic [7:0]          cfg_tile_rows,
  input  logic                credit_return,
  output logic [3:0]          col_valid,
  output logic [3:0][127:0]   col_data,
  output logic [3:0][3:0]     col_frame,
  output logic [3:0][7:0]     col_pos,
  output logic [3:0][2:0]     col_row,
  output logic [3:0]          col_first,
  output logic [3:0]          col_last,
  output logic [3:0][1:0]     col_mode,
  output logic [3:0]          col_tick,
  output logic [3:0]          col_active,
  output logic                active,
  output logic [15:0]         rows_in,
  output logic [15:0]         frame_errors,
  output logic                frame_error
);

  // CONTROL COPY

  logic [1:0] mode_q;
  logic [7:0] tile_rows_q;

  always_ff @(posedge clk) begin
    mode_q <= cfg_mode;
    tile_rows_q <= cfg_tile_rows;
  end

  // INPUT REGISTER AND SKID BUFFER

  logic         ready_q;
  logic         accept;
  logic         pop;
  logic         head_free;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_first;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_first;

  assign in_ready = ready_q & rst_sync_n;
  assign accept = in_valid & in_ready;
  assign head_free = !head_valid | pop;

  // The data registers take the pins whenever they are free, so in_valid
  // drives only the valid flags and not the wide enables.
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= skid_valid ? skid_data : in_data;
      head_first <= skid_valid ? skid_first : in_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_free && !skid_valid) begin
      skid_data <= in_data;
      skid_first <= in_first;
    end
  end

  // STREAM POSITION

  logic [7:0]  pos_n;
  logic [3:0]  pos_frame;
  logic [7:0]  row_index;
  logic [8:0]  row_following;
  logic [8:0]  row_limit;
  logic        at_row_start;
  logic        at_row_end;
  logic        expect_first;
  logic        row_done;

  assign at_row_start = pos_n == 8'd0 && pos_frame == 4'd0;
  assign at_row_end = pos_n == 8'd255 && pos_frame == 4'd15;
  assign expect_first = at_row_start && row_index == 8'd0;
  assign row_done = pop && at_row_end;
  assign row_following = {1'b0, row_index} + 9'd1;
  assign row_limit = {tile_rows_q == 8'd0, tile_rows_q};

  // TICK SEQUENCER

  logic [11:0] timer;
  logic        timer_run;
  logic        timer_done;
  logic [1:0]  rows_ready;
  logic [1:0]  rows_left;
  logic [11:0] tick_count;
  logic [4:0]  credits;
  logic [5:0]  tail;
  logic        tick;
  logic        last_tick;
  logic        fill_open;
  logic [1:0]  rows_left_next;
  logic [11:0] tick_count_next;
  logic [3:0]  frame_next;

  assign timer_done = timer_run && timer == 12'd0;
  assign tick = rows_ready != 2'd0 && credits != 5'd0;
  assign last_tick = tick && tick_count == 12'd4095;

  // A beat of frame f may overwrite the side of the row two back only once
  // that row has issued every tick of frames 0 to f. The test is made on
  // the next state and registered, to keep it off the input mux's enable.
  assign rows_left_next = rows_left + {1'b0, row_done} - {1'b0, last_tick};
  assign tick_count_next = tick_count + {11'd0, tick};
  assign frame_next = pop && pos_n == 8'd255 ? pos_frame + 4'd1 : pos_frame;
  assign pop = head_valid && fill_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_run <= 1'b0;
      timer <= 12'd0;
    end else if (row_done) begin
      timer_run <= 1'b1;
      timer <= 12'd3006;                     // first tick 3,008 cycles after the last beat
    end else if (timer_done) begin
      timer_run <= 1'b0;
    end else if (timer_run) begin
      timer <= timer - 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_ready <= 2'd0;
      rows_left <= 2'd0;
      tick_count <= 12'd0;
      fill_open <= 1'b1;
      credits <= 5'd16;
      tail <= 6'd0;
    end else begin
      rows_ready <= rows_ready + {1'b0, timer_done} - {1'b0, last_tick};
      rows_left <= rows_left_next;
      tick_count <= tick_count_next;
      fill_open <= rows_left_next != 2'd2 || tick_count_next[11:8] > frame_next;
      credits <= credits + {4'd0, credit_return} - {4'd0, tick};
      if (tick) begin
        tail <= 6'd32;
      end else if (tail != 6'd0) begin
        tail <= tail - 6'd1;
      end
    end
  end

  // ACTIVITY AND WAKE-UP

  logic       awake;
  logic       awake_next;
  logic [3:0] wake_count;
  logic [3:0] wake_next;
  logic       head_next;
  logic       skid_next;
  logic       partial_next;
  logic       rows_next;
  logic       tail_next;

  assign head_next = skid_valid || accept || (head_valid && !pop);
  assign skid_next = head_free ? 1'b0 : (skid_valid || accept);
  assign partial_next = !at_row_start || pop;
  assign rows_next = rows_left != 2'd0 || row_done;
  assign tail_next = tail > 6'd1 || tick;
  assign awake_next = in_valid || head_next || partial_next || rows_next || tail_next || wake_next != 4'd0;

  always_comb begin
    wake_next = wake_count;
    if (!awake && in_valid) begin
      wake_next = 4'd8;
    end else if (wake_count != 4'd0) begin
      wake_next = wake_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awake <= 1'b0;
      wake_count <= 4'd0;
      ready_q <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      awake <= awake_next;
      wake_count <= wake_next;
      ready_q <= awake_next && wake_next == 4'd0 && !skid_next;
      head_valid <= head_next;
      skid_valid <= skid_next;
    end
  end

  assign active = awake;

  // POSITION COUNTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos_n <= 8'd0;
      pos_frame <= 4'd0;
      row_index <= 8'd0;
    end else if (pop) begin
      pos_n <= pos_n + 8'd1;
      if (pos_n == 8'd255) begin
        pos_frame <= pos_frame + 4'd1;
      end
      if (at_row_end) begin
        row_index <= row_following >= row_limit ? 8'd0 : row_following[7:0];
      end
    end
  end

  // BROADCAST REGISTER

  logic         bc_valid;
  logic [127:0] bc_data;
  logic [3:0]   bc_frame;
  logic [7:0]   bc_pos;
  logic [2:0]   bc_row;
  logic         bc_first;
  logic         bc_last;
  logic [1:0]   bc_mode;
  logic         bc_tick;
  logic         bc_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_tick <= 1'b0;
    end else begin
      bc_valid <= pop;
      bc_tick <= tick;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      bc_data <= head_data;
      bc_frame <= pos_frame;
      bc_pos <= pos_n;
      bc_row <= row_index[2:0];
      bc_first <= row_index == 8'd0;
      bc_last <= at_row_end;
      bc_error <= head_first != expect_first;
    end
    if (pop && at_row_start) begin
      bc_mode <= mode_q;
    end
  end

  // ROW AND FRAMING COUNTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_in <= 16'd0;
      frame_errors <= 16'd0;
      frame_error <= 1'b0;
    end else if (bc_valid) begin
      if (bc_last) begin
        rows_in <= rows_in + 16'd1;
      end
      if (bc_error) begin
        frame_error <= 1'b1;
        if (frame_errors != 16'hffff) begin
          frame_errors <= frame_errors + 16'd1;
        end
      end
    end
  end

  // SPINE, ONE REGISTER PER COLUMN

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_valid <= 4'd0;
      col_tick <= 4'd0;
      col_active <= 4'd0;
    end else begin
      col_valid <= {col_valid[2:0], bc_valid};
      col_tick <= {col_tick[2:0], bc_tick};
      col_active <= {col_active[2:0], awake};
    end
  end

  always_ff @(posedge clk) begin
    col_data <= {col_data[2:0], bc_data};
    col_frame <= {col_frame[2:0], bc_frame};
    col_pos <= {col_pos[2:0], bc_pos};
    col_row <= {col_row[2:0], bc_row};
    col_first <= {col_first[2:0], bc_first};
    col_last <= {col_last[2:0], bc_last};
    col_mode <= {col_mode[2:0], bc_mode};
  end

  // ASSERTIONS

  a_skid_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(accept && skid_valid))
    else $error("beat accepted with the skid buffer full");
  a_timer_overlap: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(row_done && timer_run))
    else $error("row ended while the previous row's tick timer ran");
  a_rows_left: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(row_done && rows_left == 2'd2 && !last_tick))
    else $error("third row with output left");
  a_credits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= 5'd16)
    else $error("more than 16 credits");

endmodule
