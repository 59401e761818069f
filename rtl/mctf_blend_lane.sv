// One blend lane: difference, weighted product, then rounding, shift and clamp
module mctf_blend_lane (
  input  logic       difference_clk,
  input  logic       product_clk,
  input  logic [7:0] cur,
  input  logic [7:0] mc,
  input  logic [8:0] weight,
  output logic [7:0] result
);

  // Difference
  logic signed [8:0] difference_q;
  logic [7:0] difference_mc_q;

  always_ff @(posedge difference_clk) begin
    difference_q <= $signed({1'b0, cur}) - $signed({1'b0, mc});
    difference_mc_q <= mc;
  end

  // Product
  // |w x d| is at most 511 x 255 = 130,305, so the product fits 18 bits signed. Only bits
  // [17:7] are kept, because (p + 128) >>> 8 equals p[17:8] + p[7].
  logic signed [10:0] product_q;
  logic [7:0] product_mc_q;

  always_ff @(posedge product_clk) begin
    product_q <= 11'(18'($signed({1'b0, weight}) * difference_q) >>> 7);
    product_mc_q <= difference_mc_q;
  end

  // Round, floor shift, add and clamp
  logic signed [10:0] offset;
  logic signed [10:0] sum;

  assign offset = $signed({product_q[10], product_q[10:1]}) + $signed({10'd0, product_q[0]});
  assign sum = $signed({3'b000, product_mc_q}) + offset;

  always_comb begin
    if (sum < 0) begin
      result = 8'd0;
    end else if (sum > 11'sd255) begin
      result = 8'd255;
    end else begin
      result = sum[7:0];
    end
  end

endmodule
