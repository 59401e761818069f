// Row energy as a plain sum of squared differences, with each lane's square
module mctf_energy_reference (
  input  logic [127:0]      cur,
  input  logic [127:0]      mc,
  output logic [15:0][17:0] square,
  output logic [19:0]       row_sum
);

  always_comb begin
    row_sum = 20'd0;
    for (int i = 0; i < 16; i++) begin
      logic signed [8:0] difference;
      logic signed [17:0] product;
      difference = $signed({1'b0, cur[8*i +: 8]}) - $signed({1'b0, mc[8*i +: 8]});
      product = difference * difference;
      square[i] = product;
      row_sum = row_sum + 20'(square[i]);
    end
  end

endmodule
