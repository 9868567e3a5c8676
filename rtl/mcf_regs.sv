// Register port, its clock-domain crossing and the configuration registers.
module mcf_regs (
  input  logic                clk,
  input  logic                rst_n,           // core reset copy
  input  logic                reg_clk,
  input  logic                reg_rst_n,       // register reset copy, reg_clk domain
  input  logic                reg_rst_sync_n,  // register reset synchronizer output
  input  logic                reg_req,
  output logic                reg_ack,
  input  logic                reg_write,
  input  logic [7:0]          reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         reg_wdata,       // only writable fields are held
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]         reg_rdata,
  input  logic                active,
  input  logic [15:0]         rows_in,
  input  logic [15:0]         rows_out,
  input  logic [15:0]         frame_errors,
  input  logic                frame_error,
  output logic [1:0]          mode,
  output logic [7:0]          tile_rows,
  output logic [7:0]          slice_cfg_req,
  output logic [7:0][7:0]     slice_cfg_addr,
  input  logic [7:0]          slice_cfg_ack,
  input  logic [7:0][31:0]    slice_cfg_rdata
);

  // REGISTER PORT, REG_CLK SIDE

  logic        req_q;
  logic        cross_req;
  logic        ack_seen;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [7:0]  hold_upper;
  logic [5:0]  hold_lower;
  logic [31:0] core_rdata;
  logic        start;

  assign start = req_q && !reg_ack && !cross_req && !ack_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_q <= 1'b0;
      cross_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      req_q <= reg_req;
      if (start) begin
        cross_req <= 1'b1;
      end else if (cross_req && ack_seen) begin
        cross_req <= 1'b0;
        reg_ack <= 1'b1;
      end else if (reg_ack && !req_q) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_upper <= reg_wdata[15:8];
      hold_lower <= reg_wdata[5:0];
    end
    if (cross_req && ack_seen) begin
      reg_rdata <= core_rdata;
    end
  end

  // SYNCHRONIZERS

  logic core_req;
  logic core_ack;
  logic port_rst_n;

  mcf_sync u_req_sync (
    .clk (clk),
    .d   (cross_req),
    .q   (core_req)
  );

  mcf_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  mcf_sync u_reset_sync (
    .clk (clk),
    .d   (reg_rst_sync_n),
    .q   (port_rst_n)
  );

  // CONFIGURATION REGISTERS

  logic [5:0]  disp_select;
  logic        write_strobe;
  logic [15:0] rows_in_q;
  logic [15:0] rows_out_q;
  logic [15:0] frame_errors_q;
  logic        frame_error_q;
  logic        idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= 2'd0;
      tile_rows <= 8'd8;
      disp_select <= 6'd0;
    end else if (write_strobe) begin
      if (hold_addr == 8'h01) begin
        mode <= hold_lower[1:0];
        tile_rows <= hold_upper;
      end
      if (hold_addr == 8'h06) begin
        disp_select <= hold_lower;
      end
    end
  end

  // Status copies, so that the read path starts next to the port logic.
  always_ff @(posedge clk) begin
    rows_in_q <= rows_in;
    rows_out_q <= rows_out;
    frame_errors_q <= frame_errors;
    frame_error_q <= frame_error;
    idle_q <= !active;
  end

  logic        disp_access;
  logic [31:0] read_value;

  assign disp_access = hold_addr[7:5] == 3'b001;

  always_comb begin
    case (hold_addr)
      8'h00: read_value = 32'h4d434601;
      8'h01: read_value = {16'd0, tile_rows, 6'd0, mode};
      8'h02: read_value = {30'd0, frame_error_q, idle_q};
      8'h03: read_value = {16'd0, rows_in_q};
      8'h04: read_value = {16'd0, rows_out_q};
      8'h05: read_value = {16'd0, frame_errors_q};
      8'h06: read_value = {26'd0, disp_select};
      default: read_value = 32'd0;
    endcase
  end

  // ACCESS, CORE SIDE

  // This side is reset by the register reset alone. An access caught by a
  // core reset is carried out again once that reset has ended, and a write
  // that had already completed is written again because the reset cleared it.
  // The acknowledge is a register of its own, so that no decode of the state
  // can glitch into its synchronizer.
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_SLICE,
    ACCESS_DONE
  } access_state_t;

  access_state_t access;
  logic          rewrite;
  logic          slice_start;
  logic          slice_done;
  logic          slice_ready;
  logic [31:0]   slice_rdata;

  assign slice_start = access == ACCESS_WAIT && rst_n && disp_access && !hold_write && slice_ready;
  assign write_strobe = rst_n && ((access == ACCESS_WAIT && hold_write) || (access == ACCESS_DONE && rewrite));

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      access <= ACCESS_IDLE;
      core_ack <= 1'b0;
      rewrite <= 1'b0;
    end else begin
      case (access)
        ACCESS_IDLE: begin
          if (core_req) begin
            access <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (rst_n && (hold_write || !disp_access)) begin
            access <= ACCESS_DONE;
            core_ack <= 1'b1;
          end else if (slice_start) begin
            access <= ACCESS_SLICE;
          end
        end
        ACCESS_SLICE: begin
          if (!rst_n) begin
            access <= ACCESS_WAIT;
          end else if (slice_done) begin
            access <= ACCESS_DONE;
            core_ack <= 1'b1;
          end
        end
        default: begin
          if (!rst_n && hold_write) begin
            rewrite <= 1'b1;
          end else if (rewrite && rst_n) begin
            rewrite <= 1'b0;
          end else if (!core_req && !rewrite) begin
            access <= ACCESS_IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access == ACCESS_WAIT && !hold_write && !disp_access) begin
      core_rdata <= read_value;
    end else if (access == ACCESS_SLICE && slice_done) begin
      core_rdata <= slice_rdata;
    end
  end

  // SLICE REQUESTS

  // The core reset clears both ends of the handshake and both chains, so
  // no acknowledge from before a reset can arrive after it.
  typedef enum logic [1:0] {
    SLICE_READY,
    SLICE_REQUEST,
    SLICE_RELEASE
  } slice_state_t;

  slice_state_t slice_state;
  logic         request;
  logic [2:0]   request_slice;
  logic [7:0]   request_addr;
  logic         returned_ack;
  logic [31:0]  returned_rdata;

  assign slice_ready = slice_state == SLICE_READY;
  assign slice_done = slice_state == SLICE_REQUEST && returned_ack;
  assign slice_rdata = returned_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_state <= SLICE_READY;
      request <= 1'b0;
    end else begin
      case (slice_state)
        SLICE_READY: begin
          if (slice_start) begin
            request <= 1'b1;
            slice_state <= SLICE_REQUEST;
          end
        end
        SLICE_REQUEST: begin
          if (returned_ack) begin
            request <= 1'b0;
            slice_state <= SLICE_RELEASE;
          end
        end
        default: begin
          if (!returned_ack) begin
            slice_state <= SLICE_READY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (slice_start) begin
      request_slice <= disp_select[2:0];
      request_addr <= {disp_select[5:3], hold_addr[4:0]};
    end
  end

  // OUTBOUND CHAIN, ONE REGISTER PER COLUMN

  logic [3:0]      column_req;
  logic [3:0][2:0] column_slice;
  logic [3:0][7:0] column_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_req <= 4'd0;
    end else begin
      column_req <= {column_req[2:0], request};
    end
  end

  always_ff @(posedge clk) begin
    column_slice <= {column_slice[2:0], request_slice};
    column_addr <= {column_addr[2:0], request_addr};
  end

  assign slice_cfg_req[0] = column_req[0] && column_slice[0] == 3'd0;
  assign slice_cfg_req[1] = column_req[1] && column_slice[1] == 3'd1;
  assign slice_cfg_req[2] = column_req[2] && column_slice[2] == 3'd2;
  assign slice_cfg_req[3] = column_req[3] && column_slice[3] == 3'd3;
  assign slice_cfg_req[4] = column_req[3] && column_slice[3] == 3'd4;
  assign slice_cfg_req[5] = column_req[2] && column_slice[2] == 3'd5;
  assign slice_cfg_req[6] = column_req[1] && column_slice[1] == 3'd6;
  assign slice_cfg_req[7] = column_req[0] && column_slice[0] == 3'd7;
  assign slice_cfg_addr = {column_addr[0], column_addr[1], column_addr[2], column_addr[3],
                           column_addr[3], column_addr[2], column_addr[1], column_addr[0]};

  // RETURN CHAIN, EAST TO WEST

  // Only the addressed slice acknowledges, so its read data is masked with
  // its own acknowledge and the columns are ORed.
  logic [7:0][31:0] masked_rdata;
  logic [3:0]       column_ack;
  logic [3:0][31:0] column_rdata;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      masked_rdata[s] = slice_cfg_rdata[s] & {32{slice_cfg_ack[s]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_ack <= 4'd0;
    end else begin
      column_ack[3] <= slice_cfg_ack[3] | slice_cfg_ack[4];
      column_ack[2] <= slice_cfg_ack[2] | slice_cfg_ack[5] | column_ack[3];
      column_ack[1] <= slice_cfg_ack[1] | slice_cfg_ack[6] | column_ack[2];
      column_ack[0] <= slice_cfg_ack[0] | slice_cfg_ack[7] | column_ack[1];
    end
  end

  always_ff @(posedge clk) begin
    column_rdata[3] <= masked_rdata[3] | masked_rdata[4];
    column_rdata[2] <= masked_rdata[2] | masked_rdata[5] | column_rdata[3];
    column_rdata[1] <= masked_rdata[1] | masked_rdata[6] | column_rdata[2];
    column_rdata[0] <= masked_rdata[0] | masked_rdata[7] | column_rdata[1];
  end

  assign returned_ack = column_ack[0];
  assign returned_rdata = column_rdata[0];

  // ASSERTIONS

  a_stale_ack: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(slice_ready && returned_ack))
    else $error("slice acknowledge without a request");
  a_one_ack: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(slice_cfg_ack))
    else $error("two slices acknowledged at once");

endmodule
