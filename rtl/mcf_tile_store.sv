// Ping-pong tile store of sixteen SRAM banks in eight pairs with the slot discipline.
module mcf_tile_store (
  input  logic         clk,
  input  logic         rst_n,
  output logic [2:0]   phase,
  input  logic         fill_en,
  input  logic         fill_side,
  input  logic [2:0]   fill_bank,
  input  logic [6:0]   fill_addr,
  input  logic [63:0]  fill_wdata,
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
  output logic [63:0]  p2_rdata
);

  // SLOT PHASE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // Fill owns phases 0 and 4, pass 1 phases 2 and 6, pass 2 the odd phases.
  logic fill_slot;
  logic pass1_slot;
  logic pass2_slot;

  assign fill_slot = (phase[1:0] == 2'd0);
  assign pass1_slot = (phase[1:0] == 2'd2);
  assign pass2_slot = phase[0];

  // REQUEST SELECT

  logic [7:0]       select_en;
  logic             select_side;
  logic             select_write;
  logic [6:0]       select_addr;
  logic [7:0][63:0] select_wdata;

  always_comb begin
    select_side = fill_side;
    select_write = 1'b1;
    select_addr = fill_addr;
    for (int b = 0; b < 8; b++) begin
      select_en[b] = fill_en && (fill_bank == 3'(b));
      select_wdata[b] = fill_wdata;
    end
    if (pass2_slot) begin
      select_side = p2_side;
      select_write = 1'b0;
      select_addr = p2_addr;
      for (int b = 0; b < 8; b++) begin
        select_en[b] = p2_en && (p2_bank == 3'(b));
      end
    end else if (pass1_slot) begin
      select_side = p1_side;
      select_write = p1_write;
      select_addr = p1_addr;
      for (int b = 0; b < 8; b++) begin
        select_en[b] = p1_en;
        select_wdata[b] = p1_wdata[64 * b +: 64];
      end
    end
  end

  // PAIR REGISTERS

  logic [7:0]       ce_a;
  logic [7:0]       ce_b;
  logic [7:0]       read_b;                 // side of the read now at the macro outputs
  logic [7:0]       write_en;
  logic [7:0][6:0]  addr;
  logic [7:0][63:0] wdata;
  logic [7:0][63:0] rdata_a;
  logic [7:0][63:0] rdata_b;
  logic [7:0][63:0] data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_a <= '0;
      ce_b <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        ce_a[b] <= select_en[b] && !select_side;
        ce_b[b] <= select_en[b] && select_side;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      write_en[b] <= select_write;
      addr[b] <= select_addr;
      wdata[b] <= select_wdata[b];
      read_b[b] <= ce_b[b];
      data[b] <= read_b[b] ? rdata_b[b] : rdata_a[b];
    end
  end

  // READ DATA

  logic [2:0] p2_bank_q1;
  logic [2:0] p2_bank_q2;
  logic [2:0] p2_bank_q3;

  always_ff @(posedge clk) begin
    p2_bank_q1 <= p2_bank;
    p2_bank_q2 <= p2_bank_q1;
    p2_bank_q3 <= p2_bank_q2;
  end

  assign p1_rdata = data;
  assign p2_rdata = data[p2_bank_q3];

  // BANKS


  mcf_sram_128x64 u_pair0_a (
    .clk   (clk),
    .ce    (ce_a[0]),
    .we    (write_en[0]),
    .addr  (addr[0]),
    .wdata (wdata[0]),
    .rdata (rdata_a[0])
  );

  mcf_sram_128x64 u_pair0_b (
    .clk   (clk),
    .ce    (ce_b[0]),
    .we    (write_en[0]),
    .addr  (addr[0]),
    .wdata (wdata[0]),
    .rdata (rdata_b[0])
  );

  mcf_sram_128x64 u_pair1_a (
    .clk   (clk),
    .ce    (ce_a[1]),
    .we    (write_en[1]),
    .addr  (addr[1]),
    .wdata (wdata[1]),
    .rdata (rdata_a[1])
  );

  mcf_sram_128x64 u_pair1_b (
    .clk   (clk),
    .ce    (ce_b[1]),
    .we    (write_en[1]),
    .addr  (addr[1]),
    .wdata (wdata[1]),
    .rdata (rdata_b[1])
  );

  mcf_sram_128x64 u_pair2_a (
    .clk   (clk),
    .ce    (ce_a[2]),
    .we    (write_en[2]),
    .addr  (addr[2]),
    .wdata (wdata[2]),
    .rdata (rdata_a[2])
  );

  mcf_sram_128x64 u_pair2_b (
    .clk   (clk),
    .ce    (ce_b[2]),
    .we    (write_en[2]),
    .addr  (addr[2]),
    .wdata (wdata[2]),
    .rdata (rdata_b[2])
  );

  mcf_sram_128x64 u_pair3_a (
    .clk   (clk),
    .ce    (ce_a[3]),
    .we    (write_en[3]),
    .addr  (addr[3]),
    .wdata (wdata[3]),
    .rdata (rdata_a[3])
  );

  mcf_sram_128x64 u_pair3_b (
    .clk   (clk),
    .ce    (ce_b[3]),
    .we    (write_en[3]),
    .addr  (addr[3]),
    .wdata (wdata[3]),
    .rdata (rdata_b[3])
  );

  mcf_sram_128x64 u_pair4_a (
    .clk   (clk),
    .ce    (ce_a[4]),
    .we    (write_en[4]),
    .addr  (addr[4]),
    .wdata (wdata[4]),
    .rdata (rdata_a[4])
  );

  mcf_sram_128x64 u_pair4_b (
    .clk   (clk),
    .ce    (ce_b[4]),
    .we    (write_en[4]),
    .addr  (addr[4]),
    .wdata (wdata[4]),
    .rdata (rdata_b[4])
  );

  mcf_sram_128x64 u_pair5_a (
    .clk   (clk),
    .ce    (ce_a[5]),
    .we    (write_en[5]),
    .addr  (addr[5]),
    .wdata (wdata[5]),
    .rdata (rdata_a[5])
  );

  mcf_sram_128x64 u_pair5_b (
    .clk   (clk),
    .ce    (ce_b[5]),
    .we    (write_en[5]),
    .addr  (addr[5]),
    .wdata (wdata[5]),
    .rdata (rdata_b[5])
  );

  mcf_sram_128x64 u_pair6_a (
    .clk   (clk),
    .ce    (ce_a[6]),
    .we    (write_en[6]),
    .addr  (addr[6]),
    .wdata (wdata[6]),
    .rdata (rdata_a[6])
  );

  mcf_sram_128x64 u_pair6_b (
    .clk   (clk),
    .ce    (ce_b[6]),
    .we    (write_en[6]),
    .addr  (addr[6]),
    .wdata (wdata[6]),
    .rdata (rdata_b[6])
  );

  mcf_sram_128x64 u_pair7_a (
    .clk   (clk),
    .ce    (ce_a[7]),
    .we    (write_en[7]),
    .addr  (addr[7]),
    .wdata (wdata[7]),
    .rdata (rdata_a[7])
  );

  mcf_sram_128x64 u_pair7_b (
    .clk   (clk),
    .ce    (ce_b[7]),
    .we    (write_en[7]),
    .addr  (addr[7]),
    .wdata (wdata[7]),
    .rdata (rdata_b[7])
  );

  // SLOT CHECKS

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!fill_en || fill_slot)
        else $error("tile store: fill request in phase %0d", phase);
      assert (!p1_en || pass1_slot)
        else $error("tile store: pass 1 request in phase %0d", phase);
      assert (!p2_en || pass2_slot)
        else $error("tile store: pass 2 request in phase %0d", phase);
    end
  end

endmodule
