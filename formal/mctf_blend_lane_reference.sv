// Blend of one sample as a plain formula: clamp(mc + ((w (cur - mc) + 128) >>> 8), 0, 255)
module mctf_blend_lane_reference (
  input  logic [7:0] cur,
  input  logic [7:0] mc,
  input  logic [8:0] weight,
  output logic [7:0] result
);

  // Widths are exact: |w (cur - mc)| is at most 511 x 255 = 130,305.
  logic signed [8:0] difference;
  logic signed [17:0] product;
  logic signed [9:0] offset;
  logic signed [10:0] sum;

  assign difference = $signed({1'b0, cur}) - $signed({1'b0, mc});
  assign product = $signed({1'b0, weight}) * difference;
  assign offset = 10'((product + 18'sd128) >>> 8);
  assign sum = $signed({3'b000, mc}) + offset;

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
