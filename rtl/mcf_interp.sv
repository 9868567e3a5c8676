// Four-tap cubic interpolator for one sample component, four pipeline stages deep.
module mcf_interp (
  input  logic               clk,
  input  logic signed [15:0] tap0,
  input  logic signed [15:0] tap1,
  input  logic signed [15:0] tap2,
  input  logic signed [15:0] tap3,
  input  logic [3:0]         phase,
  output logic signed [15:0] result
);

  // The taps of each row sum to 256, so the centre tap is applied as 256 x1
  // and the other three as weights on differences to x1. Outer weights are
  // never positive and are kept as magnitudes.

  // DIFFERENCES

  logic signed [16:0] left;        // x1 - x0
  logic signed [16:0] right;       // x2 - x1
  logic signed [16:0] outer;       // x1 - x3
  logic signed [15:0] centre;

  always_ff @(posedge clk) begin
    left <= 17'(tap1) - 17'(tap0);
    right <= 17'(tap2) - 17'(tap1);
    outer <= 17'(tap1) - 17'(tap3);
    centre <= tap1;
  end

  // WEIGHTS

  logic [4:0] weight_left;
  logic [7:0] weight_right;
  logic [4:0] weight_outer;
  logic [4:0] table_left;
  logic [7:0] table_right;
  logic [4:0] table_outer;

  always_ff @(posedge clk) begin
    weight_left <= table_left;
    weight_right <= table_right;
    weight_outer <= table_outer;
  end

  always_comb begin
    case (phase)
      4'd0:    {table_left, table_right, table_outer} = {5'd0,  8'd0,   5'd0};
      4'd1:    {table_left, table_right, table_outer} = {5'd5,  8'd16,  5'd3};
      4'd2:    {table_left, table_right, table_outer} = {5'd9,  8'd34,  5'd5};
      4'd3:    {table_left, table_right, table_outer} = {5'd12, 8'd52,  5'd8};
      4'd4:    {table_left, table_right, table_outer} = {5'd14, 8'd70,  5'd10};
      4'd5:    {table_left, table_right, table_outer} = {5'd15, 8'd89,  5'd12};
      4'd6:    {table_left, table_right, table_outer} = {5'd16, 8'd107, 5'd14};
      4'd7:    {table_left, table_right, table_outer} = {5'd16, 8'd126, 5'd15};
      4'd8:    {table_left, table_right, table_outer} = {5'd16, 8'd144, 5'd16};
      4'd9:    {table_left, table_right, table_outer} = {5'd15, 8'd162, 5'd16};
      4'd10:   {table_left, table_right, table_outer} = {5'd14, 8'd179, 5'd16};
      4'd11:   {table_left, table_right, table_outer} = {5'd12, 8'd195, 5'd15};
      4'd12:   {table_left, table_right, table_outer} = {5'd10, 8'd210, 5'd14};
      4'd13:   {table_left, table_right, table_outer} = {5'd8,  8'd224, 5'd12};
      4'd14:   {table_left, table_right, table_outer} = {5'd5,  8'd236, 5'd9};
      default: {table_left, table_right, table_outer} = {5'd3,  8'd247, 5'd5};
    endcase
  end

  // PRODUCTS

  logic signed [21:0] product_left;
  logic signed [24:0] product_right;     // with 256 x1 folded in
  logic signed [21:0] product_outer;

  always_ff @(posedge clk) begin
    product_left <= 22'(left) * $signed({1'b0, weight_left});
    product_right <= 25'(right) * $signed({1'b0, weight_right}) + 25'($signed({centre, 8'd0}));
    product_outer <= 22'(outer) * $signed({1'b0, weight_outer});
  end

  // SUM WITH ROUNDING

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0] sum;         // the low byte falls away in the shift by 8
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] scaled;

  assign sum = product_right + 25'(product_left) + 25'(product_outer) + 25'sd128;

  always_ff @(posedge clk) begin
    scaled <= sum[24:8];
  end

  // SATURATION

  always_ff @(posedge clk) begin
    if (scaled > 17'sd32767) begin
      result <= 16'sh7fff;
    end else if (scaled < -17'sd32768) begin
      result <= 16'sh8000;
    end else begin
      result <= scaled[15:0];
    end
  end

endmodule
