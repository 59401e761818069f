// Behavioural model of the kit macro fakeram7_256x32 (pins as in its LEF)
module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [31:0] wd_in,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire        ce_in,
  input  wire        clk
);

  reg [31:0] memory [0:255];

  // Read data holds on a write and while idle
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
