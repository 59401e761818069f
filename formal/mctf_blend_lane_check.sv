// Blend lane against its reference. Both lane stages are clocked on every edge of the core
// clock, so from the second edge on the result must equal the plain formula applied to the
// sample pair of two edges back and the weight of one edge back.
module mctf_blend_lane_check (
  input logic       clk,
  input logic [7:0] cur,
  input logic [7:0] mc,
  input logic [8:0] weight
);

  // Lane under proof
  logic [7:0] result;

  mctf_blend_lane u_lane (
    .difference_clk(clk),
    .product_clk(clk),
    .cur(cur),
    .mc(mc),
    .weight(weight),
    .result(result)
  );

  // Operands of the result, delayed as the lane takes them
  logic [7:0] cur_q [2];
  logic [7:0] mc_q [2];
  logic [8:0] weight_q;

  always_ff @(posedge clk) begin
    cur_q[0] <= cur;
    cur_q[1] <= cur_q[0];
    mc_q[0] <= mc;
    mc_q[1] <= mc_q[0];
    weight_q <= weight;
  end

  // Reference
  logic [7:0] expected;

  mctf_blend_lane_reference u_reference (
    .cur(cur_q[1]),
    .mc(mc_q[1]),
    .weight(weight_q),
    .result(expected)
  );

  // Both stages filled
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges == 2'd2) begin
      assert (result == expected);
    end
  end

endmodule
