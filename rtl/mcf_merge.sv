// Merge chain, output buffer and output register of the filter.
module mcf_merge (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_sync_n,      // core reset synchronizer output
  input  logic [7:0]          slice_valid,
  input  logic [7:0][127:0]   slice_data,
  input  logic [7:0]          slice_first,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [127:0]        out_data,
  output logic                out_first,
  output logic                credit_return,
  output logic [15:0]         rows_out
);

  // MERGE STAGES, WEST TO EAST

  logic [3:0]          stage_valid;
  logic [3:0][127:0]   stage_data;
  logic [3:0]          stage_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid[0] <= slice_valid[0] | slice_valid[7];
      stage_valid[1] <= slice_valid[1] | slice_valid[6] | stage_valid[0];
      stage_valid[2] <= slice_valid[2] | slice_valid[5] | stage_valid[1];
      stage_valid[3] <= slice_valid[3] | slice_valid[4] | stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    stage_data[0] <= slice_data[0] | slice_data[7];
    stage_data[1] <= slice_data[1] | slice_data[6] | stage_data[0];
    stage_data[2] <= slice_data[2] | slice_data[5] | stage_data[1];
    stage_data[3] <= slice_data[3] | slice_data[4] | stage_data[2];
    stage_first[0] <= slice_first[0] | slice_first[7];
    stage_first[1] <= slice_first[1] | slice_first[6] | stage_first[0];
    stage_first[2] <= slice_first[2] | slice_first[5] | stage_first[1];
    stage_first[3] <= slice_first[3] | slice_first[4] | stage_first[2];
  end

  // OUTPUT BUFFER

  // Fifteen entries here and the output register make the 16 beats that the
  // credits count.
  logic [14:0][128:0] entry;
  logic [14:0]        write_slot;
  logic [14:0]        read_slot;
  logic [128:0]       head;
  logic [3:0]         count;
  logic               out_valid_q;
  logic               transfer;
  logic               load;

  assign out_valid = out_valid_q & rst_sync_n;
  assign transfer = out_valid & out_ready;
  assign load = count != 4'd0 && (!out_valid_q || transfer);

  // Both counts are ready before out_ready arrives, which only selects.
  logic [3:0] count_up;
  logic [3:0] count_down;

  assign count_up = count + {3'd0, stage_valid[3]};
  assign count_down = count_up - 4'd1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 15; i++) begin
      if (stage_valid[3] && write_slot[i]) begin
        entry[i] <= {stage_first[3], stage_data[3]};
      end
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < 15; i++) begin
      head = head | (entry[i] & {129{read_slot[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 15'd1;
      read_slot <= 15'd1;
      count <= 4'd0;
    end else begin
      if (stage_valid[3]) begin
        write_slot <= {write_slot[13:0], write_slot[14]};
      end
      if (load) begin
        read_slot <= {read_slot[13:0], read_slot[14]};
      end
      count <= load ? count_down : count_up;
    end
  end

  // OUTPUT REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (load) begin
      out_valid_q <= 1'b1;
    end else if (transfer) begin
      out_valid_q <= 1'b0;
    end
  end

  // The data register follows the buffer head whenever it may change, so
  // out_ready selects it without waiting for the count.
  always_ff @(posedge clk) begin
    if (!out_valid_q || out_ready) begin
      out_data <= head[127:0];
    end
  end

  // The flag is qualified by the load, so it reads 0 from reset on and never
  // carries a stale or unknown buffer entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_first <= 1'b0;
    end else if (!out_valid_q || out_ready) begin
      out_first <= load & head[128];
    end
  end

  // CREDIT RETURN

  // The distributor counts a credit five cycles after its transfer: four
  // registers here and its own counter.
  logic [3:0] returning;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returning <= 4'd0;
      credit_return <= 1'b0;
    end else begin
      returning <= {returning[2:0], transfer};
      credit_return <= returning[3];
    end
  end

  // ROWS SENT

  logic [11:0] beats_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_out <= 12'd0;
      rows_out <= 16'd0;
    end else if (returning[0]) begin
      beats_out <= beats_out + 12'd1;
      if (beats_out == 12'd4095) begin
        rows_out <= rows_out + 16'd1;
      end
    end
  end

  // ASSERTIONS

  a_buffer_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(stage_valid[3] && count == 4'd15 && !load))
    else $error("beat reached a full output buffer");
  a_meet_0: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(slice_valid[0] && slice_valid[7]))
    else $error("two beats met in merge stage 0");
  a_meet_1: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0({slice_valid[1], slice_valid[6], stage_valid[0]}))
    else $error("two beats met in merge stage 1");
  a_meet_2: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0({slice_valid[2], slice_valid[5], stage_valid[1]}))
    else $error("two beats met in merge stage 2");
  a_meet_3: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0({slice_valid[3], slice_valid[4], stage_valid[2]}))
    else $error("two beats met in merge stage 3");

endmodule
