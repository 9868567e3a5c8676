// This divider gives floor(8n/d) for n <= d at one quotient bit per cycle.
module mcf_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [13:0] numerator,
  input  logic [15:0] denominator,
  output logic [3:0]  quotient
);

  logic [2:0]  remaining;
  logic [15:0] remainder;
  logic [15:0] divisor;
  logic        fits;

  assign fits = remainder >= divisor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 3'd0;
    end else if (start) begin
      remaining <= 3'd4;
    end else if (remaining != 3'd0) begin
      remaining <= remaining - 3'd1;
    end
  end

  // With n <= d the remainder stays below twice the divisor, so doubling it
  // never overflows.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {2'd0, numerator};
      divisor <= denominator;
    end else if (remaining != 3'd0) begin
      remainder <= fits ? (remainder - divisor) << 1 : remainder << 1;
      quotient <= {quotient[2:0], fits};
    end
  end

endmodule
