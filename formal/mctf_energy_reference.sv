// Square of each of the sixteen differences of a row, written plainly
module mctf_energy_reference (
  input  logic [127:0]      cur,
  input  logic [127:0]      mc,
  output logic [15:0][17:0] square
);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic signed [8:0] difference;
      logic signed [17:0] product;
      difference = $signed({1'b0, cur[8*i +: 8]}) - $signed({1'b0, mc[8*i +: 8]});
      product = difference * difference;
      square[i] = product;
    end
  end

endmodule
