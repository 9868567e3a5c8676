// Map-back engine of pass 2 with its four-beat output buffer and the slice's merge registers.
module mcf_mapback (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            slice_id,
  input  logic [2:0]            phase,
  input  logic                  row_load,
  input  logic                  row_side,
  input  logic                  row_bypass,
  input  logic                  row_first,
  input  logic [1:0][15:1][6:0] row_disp,
  output logic                  row_busy,
  output logic                  p2_en,
  output logic                  p2_side,
  output logic [2:0]            p2_bank,
  output logic [6:0]            p2_addr,
  input  logic [63:0]           p2_rdata,
  input  logic                  tick,
  output logic                  merge_valid,
  output logic [127:0]          merge_data,
  output logic                  merge_first
);

  // ROW

  logic                  row_active;
  logic                  row_settled;
  logic                  side;
  logic                  bypass;
  logic                  first;
  logic [1:0][15:1][6:0] disp;
  logic [8:0]            beat;     // {frame, axial beat, line} of the slice's beats
  logic                  start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      row_settled <= 1'b0;
    end else begin
      row_settled <= row_active && !row_load;
      if (row_load) begin
        row_active <= 1'b1;
      end else if (start && beat == 9'd511) begin
        row_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      side <= row_side;
      bypass <= row_bypass;
      first <= row_first;
      disp <= row_disp;
      beat <= 9'd0;
    end else if (start) begin
      beat <= beat + 9'd1;
    end
  end

  assign row_busy = row_active;

  // The beat's displacement is registered a cycle ahead of the start
  // decision to keep the selection out of the address path.
  logic [3:0]        beat_frame;
  logic signed [6:0] shift;        // d of the beat's frame and block

  assign beat_frame = beat[8:5];

  logic [1:0][15:0][6:0] disp_all;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      disp_all[b] = {disp[b], 7'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (bypass) begin
      shift <= 7'sd0;
    end else begin
      shift <= $signed(disp_all[beat[4]][beat_frame]);
    end
  end

  // READ STAGE

  logic signed [5:0]    low;       // first of the seven taps, before clamping
  logic signed [4:0]    first_word;
  logic [6:0][4:0]      tap_index;

  assign low = 6'({beat[4:2], 2'd0}) + 6'(shift >>> 4) - 6'sd1;
  assign first_word = 5'(low >>> 1);

  always_comb begin
    for (int m = 0; m < 7; m++) begin
      logic signed [6:0] position;
      position = 7'(low) + 7'(m);
      if (position < 7'sd0) begin
        tap_index[m] = 5'd0;
      end else if (position > 7'sd31) begin
        tap_index[m] = 5'd31;
      end else begin
        tap_index[m] = position[4:0];
      end
    end
  end

  logic               fill_buffer;
  logic [1:0]         busy;
  logic               reading;
  logic               read_side;
  logic [2:0]         read_bank;
  logic [2:0]         read_line;   // {frame LSB, line}
  logic signed [4:0]  read_word;
  logic signed [5:0]  slot_word;

  assign start = (phase == 3'd0) && row_active && row_settled && !busy[fill_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      fill_buffer <= 1'b0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        fill_buffer <= !fill_buffer;
      end else if (phase == 3'd7) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_side <= side;
      read_bank <= beat_frame[3:1];
      read_line <= {beat_frame[0], beat[1:0]};
      read_word <= first_word;
    end
  end

  // Reads go out in phases 1, 3, 5 and 7, words first_word to first_word + 3
  // clamped to the frame-line.
  assign slot_word = 6'(read_word) + 6'(phase[2:1]);
  assign p2_en = reading && phase[0];
  assign p2_side = read_side;
  assign p2_bank = read_bank;

  always_comb begin
    p2_addr = {read_line, slot_word[3:0]};
    if (slot_word < 6'sd0) begin
      p2_addr[3:0] = 4'd0;
    end else if (slot_word > 6'sd15) begin
      p2_addr[3:0] = 4'd15;
    end
  end

  // TAP BUFFERS

  // Each buffer holds the seven clamped taps of one beat in order, so output
  // sample e takes taps e to e + 3. Tap m comes from the read slot that
  // holds its word.
  logic [1:0][6:0][31:0] taps;
  logic [1:0][6:0][1:0]  tap_slot;
  logic [1:0][6:0]       tap_upper;
  logic [1:0][3:0]       buffer_phase;
  logic [1:0]            buffer_first;
  logic [2:0]            arrive_valid;
  logic [2:0][1:0]       arrive_slot;
  logic [2:0]            arrive_buffer;
  logic [1:0]            ready;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int m = 0; m < 7; m++) begin
        tap_slot[fill_buffer][m] <= 2'(5'(tap_index[m] >> 1) - first_word);
        tap_upper[fill_buffer][m] <= tap_index[m][0];
      end
      buffer_phase[fill_buffer] <= shift[3:0];
      buffer_first[fill_buffer] <= first && beat == 9'd0 && slice_id == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= '0;
    end else begin
      arrive_valid <= {arrive_valid[1:0], p2_en};
    end
  end

  always_ff @(posedge clk) begin
    arrive_slot <= {arrive_slot[1:0], phase[2:1]};
    arrive_buffer <= {arrive_buffer[1:0], !fill_buffer};
  end

  always_ff @(posedge clk) begin
    if (arrive_valid[2]) begin
      for (int m = 0; m < 7; m++) begin
        if (tap_slot[arrive_buffer[2]][m] == arrive_slot[2]) begin
          taps[arrive_buffer[2]][m] <= tap_upper[arrive_buffer[2]][m] ? p2_rdata[63:32] : p2_rdata[31:0];
        end
      end
    end
  end

  // ISSUE STAGE

  logic       issuing;
  logic       issue_buffer;
  logic [3:0] issue_phase;         // kept apart, as the buffer's own may be refilled mid-issue
  logic [2:0] issue_slot;          // {output sample, component}
  logic       next_buffer;
  logic       issue_start;
  logic [2:0] allocated;
  logic [1:0] write_entry;
  logic [1:0] read_entry;
  logic       pop;

  assign next_buffer = issuing ? !issue_buffer : issue_buffer;
  assign issue_start = (!issuing || issue_slot == 3'd7) && ready[next_buffer] && allocated != 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_buffer <= 1'b0;
      issue_slot <= 3'd0;
    end else begin
      if (issue_start) begin
        issuing <= 1'b1;
        issue_buffer <= next_buffer;
        issue_slot <= 3'd0;
      end else if (issuing && issue_slot == 3'd7) begin
        issuing <= 1'b0;
        issue_buffer <= next_buffer;
      end else if (issuing) begin
        issue_slot <= issue_slot + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_start) begin
      issue_phase <= buffer_phase[next_buffer];
    end
  end

  // A buffer may be refilled once its issue has passed slot 2, because the
  // first word of the next beat lands after the last tap is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      ready <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (start && fill_buffer == 1'(b)) begin
          busy[b] <= 1'b1;
        end else if (issuing && issue_buffer == 1'(b) && issue_slot == 3'd2) begin
          busy[b] <= 1'b0;
        end
        if (arrive_valid[2] && arrive_slot[2] == 2'd3 && arrive_buffer[2] == 1'(b)) begin
          ready[b] <= 1'b1;
        end else if (issue_start && next_buffer == 1'(b)) begin
          ready[b] <= 1'b0;
        end
      end
    end
  end

  logic [15:0] tap0;
  logic [15:0] tap1;
  logic [15:0] tap2;
  logic [15:0] tap3;
  logic [15:0] result;

  // Output sample e takes taps e to e + 3 of the buffer.
  logic [6:0][15:0] lane;

  always_comb begin
    for (int m = 0; m < 7; m++) begin
      lane[m] = taps[issue_buffer][m][16 * issue_slot[0] +: 16];
    end
    case (issue_slot[2:1])
      2'd0:    {tap3, tap2, tap1, tap0} = {lane[3], lane[2], lane[1], lane[0]};
      2'd1:    {tap3, tap2, tap1, tap0} = {lane[4], lane[3], lane[2], lane[1]};
      2'd2:    {tap3, tap2, tap1, tap0} = {lane[5], lane[4], lane[3], lane[2]};
      default: {tap3, tap2, tap1, tap0} = {lane[6], lane[5], lane[4], lane[3]};
    endcase
  end

  mcf_interp u_interp (
    .clk    (clk),
    .tap0   (tap0),
    .tap1   (tap1),
    .tap2   (tap2),
    .tap3   (tap3),
    .phase  (issue_phase),
    .result (result)
  );

  // OUTPUT BUFFER

  logic [3:0]             land_valid;
  logic [3:0][2:0]        land_slot;
  logic [3:0][1:0]        land_entry;
  logic [3:0][127:0]      entry_data;
  logic [3:0]             entry_valid;
  logic [3:0]             entry_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= '0;
    end else begin
      land_valid <= {land_valid[2:0], issuing};
    end
  end

  always_ff @(posedge clk) begin
    land_slot <= {land_slot[2:0], issue_slot};
    land_entry <= {land_entry[2:0], write_entry - 2'd1};
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (land_valid[3] && land_entry[3] == 2'(entry) && land_slot[3] == 3'(slot)) begin
          entry_data[entry][16 * slot +: 16] <= result;
        end
      end
    end
    if (issue_start) begin
      entry_first[write_entry] <= buffer_first[next_buffer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= 3'd0;
      write_entry <= 2'd0;
      read_entry <= 2'd0;
      entry_valid <= '0;
    end else begin
      allocated <= allocated + 3'(issue_start) - 3'(pop);
      write_entry <= write_entry + 2'(issue_start);
      read_entry <= read_entry + 2'(pop);
      for (int k = 0; k < 4; k++) begin
        if (land_valid[3] && land_slot[3] == 3'd7 && land_entry[3] == 2'(k)) begin
          entry_valid[k] <= 1'b1;
        end else if (pop && read_entry == 2'(k)) begin
          entry_valid[k] <= 1'b0;
        end
      end
    end
  end

  // TICKS AND MERGE REGISTERS

  logic [2:0] tick_count;          // output beat index modulo 8

  assign pop = tick && tick_count == slice_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= 3'd0;
      merge_valid <= 1'b0;
      merge_data <= '0;
      merge_first <= 1'b0;
    end else begin
      tick_count <= tick_count + 3'(tick);
      merge_valid <= pop;
      merge_data <= pop ? entry_data[read_entry] : '0;
      merge_first <= pop && entry_first[read_entry];
    end
  end

  // CHECKS

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pop || entry_valid[read_entry])
        else $error("map-back: output buffer empty at the slice's tick");
      assert (!row_load || !row_active)
        else $error("map-back: row handed over while the last one is still read");
    end
  end

endmodule
