// Two-flop synchronizer for one level
module mctf_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic meta_q;

  always_ff @(posedge clk) begin
    meta_q <= data_in;
    data_out <= meta_q;
  end

endmodule
