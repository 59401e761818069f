// Reset synchronizer: two plain flops and one delay flop, bypassed in test mode
module mctf_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst_gate,
  output logic rst
);

  logic meta_q;
  logic release_q;
  logic rst_q;

  // No asynchronous clear, so the pin acts on clock edges both ways
  always_ff @(posedge clk) begin
    meta_q <= reset_n;
    release_q <= meta_q;
    rst_q <= ~release_q;
  end

  assign rst_gate = test_mode ? ~reset_n : ~release_q;
  assign rst = test_mode ? ~reset_n : rst_q;

endmodule
