// Realign window of the eight banks with four shared interpolators, also holding the wall filter's pixel pairs.
module mcf_realign (
  input  logic            clk,
  input  logic            shift,
  input  logic [511:0]    rdata,
  input  logic            step_load,
  input  logic [3:0]      out_pair,
  input  logic [7:0][6:0] bank_disp,
  input  logic [2:0]      slot,
  input  logic [3:0]      filter_frame,
  input  logic            filter_write,
  input  logic [63:0]     filter_word,
  output logic [63:0]     filter_new,
  output logic [63:0]     filter_old,
  input  logic [1:0]      write_select,
  output logic [511:0]    wdata
);

  // WINDOW

  // Position 6 holds the word read last. In the wall filter sweep positions
  // 5 and 6 hold the even and odd words of the pixel pair being summed, 3
  // and 4 the pair being fitted and 1 and 2 the pair being written back.
  logic [7:0][6:1][63:0] window;

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int b = 0; b < 8; b++) begin
        for (int k = 1; k < 6; k++) begin
          window[b][k] <= window[b][k + 1];
        end
        window[b][6] <= rdata[64 * b +: 64];
      end
    end else if (filter_write) begin
      window[filter_frame[3:1]][3 + 32'(filter_frame[0])] <= filter_word;
    end
  end

  assign filter_new = window[filter_frame[3:1]][5 + 32'(filter_frame[0])];
  assign filter_old = window[filter_frame[3:1]][3 + 32'(filter_frame[0])];

  // Sample k is axial 2p - 6 + k of output pair p after the shift of its
  // step and 2p - 8 + k before it.
  logic [7:0][13:2][31:0] sample;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int k = 1; k < 7; k++) begin
        sample[b][2 * k] = window[b][k][31:0];
        sample[b][2 * k + 1] = window[b][k][63:32];
      end
    end
  end

  // OUTPUT PAIR CONTROL

  logic [7:0][3:0] step_base;      // index of tap 0 of the lower output sample, 1 for axial 2p - 5
  logic [7:0][3:0] step_phase;
  logic [3:0]      step_low;
  logic [3:0]      step_high;

  always_ff @(posedge clk) begin
    if (step_load) begin
      for (int b = 0; b < 8; b++) begin
        step_base[b] <= 4'($signed(bank_disp[b]) >>> 4) + 4'd5;
        step_phase[b] <= bank_disp[b][3:0];
      end
      case (out_pair)
        4'd0:    step_low <= 4'd6;
        4'd1:    step_low <= 4'd4;
        4'd2:    step_low <= 4'd2;
        default: step_low <= 4'd1;
      endcase
      case (out_pair)
        4'd15:   step_high <= 4'd7;
        4'd14:   step_high <= 4'd9;
        4'd13:   step_high <= 4'd11;
        default: step_high <= 4'd12;
      endcase
    end
  end

  // INTERPOLATORS

  // Unit u serves banks 2u and 2u + 1. Slot bit 0 picks the bank, bit 1 the
  // component and bit 2 the output sample. The lower output sample is
  // computed in slots 0 to 3, before the word of the step is shifted in, and
  // the upper one in slots 4 to 7, after it. Neither needs the sample that
  // the shift drops, so the window keeps six words and not seven.
  logic [3:0][15:0]      result;
  logic [3:0][8:1][15:0] chain;

  // The tap indices and the phase of a slot are set up in the slot before,
  // so the control of a step is loaded in slot 6 of the step ahead.
  logic next_odd;                  // bank bit of the next slot
  logic next_upper;                // output sample of the next slot

  assign next_odd = !slot[0];
  assign next_upper = slot[2] ^ (slot[1] && slot[0]);

  for (genvar unit = 0; unit < 4; unit++) begin : g_unit
    logic [2:0]        next_bank;
    logic [3:0][3:0]   next_index;
    logic [3:0][3:0]   index;
    logic [3:0]        phase;
    logic [2:0]        bank;
    logic [15:0][15:0] lane;       // samples 2 to 13 of one component of the bank
    logic [3:0][15:0]  tap;

    assign next_bank = 3'(2 * unit) + {2'd0, next_odd};

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        next_index[k] = step_base[next_bank] + {3'd0, next_upper} + 4'(k);
        if (next_index[k] < step_low) begin
          next_index[k] = step_low;
        end else if (next_index[k] > step_high) begin
          next_index[k] = step_high;
        end
        if (!next_upper) begin
          next_index[k] = next_index[k] + 4'd2;
        end
      end
    end

    always_ff @(posedge clk) begin
      index <= next_index;
      phase <= step_phase[next_bank];
    end

    assign bank = 3'(2 * unit) + {2'd0, slot[0]};

    always_comb begin
      lane = '0;
      for (int k = 2; k < 14; k++) begin
        lane[k] = sample[bank][k][16 * slot[1] +: 16];
      end
      for (int k = 0; k < 4; k++) begin
        tap[k] = lane[index[k]];
      end
    end

    mcf_interp u_interp (
      .clk    (clk),
      .tap0   (tap[0]),
      .tap1   (tap[1]),
      .tap2   (tap[2]),
      .tap3   (tap[3]),
      .phase  (phase),
      .result (result[unit])
    );

    // The eight results of a pair are all in the chain at the write slot.
    always_ff @(posedge clk) begin
      chain[unit][1] <= result[unit];
      for (int k = 2; k < 9; k++) begin
        chain[unit][k] <= chain[unit][k - 1];
      end
    end
  end

  // WRITE DATA

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      case (write_select)
        2'd1:    wdata[64 * b +: 64] = window[b][1];
        2'd2:    wdata[64 * b +: 64] = window[b][2];
        default: begin
          for (int part = 0; part < 4; part++) begin
            wdata[64 * b + 16 * part +: 16] = chain[b / 2][8 - 2 * part - b % 2];
          end
        end
      endcase
    end
  end

endmodule
