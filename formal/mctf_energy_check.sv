// Energy unit against its reference, with the unit's own clock gates. Each lane's registered
// square must equal the reference d * d of its row, and each valid row sum must equal the plain
// sum of the sixteen squares that entered the tree, so the row sum is the sum of d * d over the
// row. The proof is split at the square registers because a single end-to-end comparison ran
// out of time with z3 and with ABC.
module mctf_energy_check (
  input logic         rst,
  input logic         row_valid,
  input logic [3:0]   row_index,
  input logic [127:0] row_cur,
  input logic [127:0] row_mc
);

  // Core clock, one edge every two solver steps
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Unit under proof. The proof script exposes its square registers as ports square_q[0] to
  // square_q[15], and its row sum and valid.
  logic [15:0] square_q [16];
  logic [19:0] tree_sum_q;
  logic tree_valid_q;

  mctf_energy u_energy (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .row_valid(row_valid),
    .row_index(row_index),
    .row_cur(row_cur),
    .row_mc(row_mc),
    .block_sum_valid(),
    .class_valid(),
    .energy_class(),
    .energy_mean(),
    .\square_q[0] (square_q[0]),
    .\square_q[1] (square_q[1]),
    .\square_q[2] (square_q[2]),
    .\square_q[3] (square_q[3]),
    .\square_q[4] (square_q[4]),
    .\square_q[5] (square_q[5]),
    .\square_q[6] (square_q[6]),
    .\square_q[7] (square_q[7]),
    .\square_q[8] (square_q[8]),
    .\square_q[9] (square_q[9]),
    .\square_q[10] (square_q[10]),
    .\square_q[11] (square_q[11]),
    .\square_q[12] (square_q[12]),
    .\square_q[13] (square_q[13]),
    .\square_q[14] (square_q[14]),
    .\square_q[15] (square_q[15]),
    .tree_sum_q(tree_sum_q),
    .tree_valid_q(tree_valid_q)
  );

  // Reference squares, three edges from the row to the square registers
  logic [15:0][17:0] reference_square;
  logic [15:0][17:0] expected_square_q [3];
  logic [4:0] expected_valid_q;

  mctf_energy_reference u_reference (
    .cur(row_cur),
    .mc(row_mc),
    .square(reference_square)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      expected_valid_q <= 5'd0;
    end else begin
      expected_valid_q <= {expected_valid_q[3:0], row_valid};
    end
    expected_square_q[0] <= reference_square;
    expected_square_q[1] <= expected_square_q[0];
    expected_square_q[2] <= expected_square_q[1];
  end

  // Squares that entered the tree, two edges before the row sum
  logic [15:0] tree_input_q [2][16];
  logic [19:0] tree_input_sum;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      tree_input_q[0][lane] <= square_q[lane];
      tree_input_q[1][lane] <= tree_input_q[0][lane];
    end
  end

  always_comb begin
    tree_input_sum = 20'd0;
    for (int lane = 0; lane < 16; lane++) begin
      tree_input_sum = tree_input_sum + 20'(tree_input_q[1][lane]);
    end
  end

  // Start state
  // Every register of the unit and of this checker but the clock and this edge count starts at
  // any value. The properties are checked from the sixth edge on, when every valid stage holds only
  // what the inputs of the last six edges made of it, so a bounded run from an arbitrary state
  // covers every cycle of every run.
  logic [2:0] edges = 3'd0;

  always_ff @(posedge clk) begin
    if (edges != 3'd6) begin
      edges <= edges + 3'd1;
    end
  end

  // Properties
  always_comb begin
    if (edges == 3'd6) begin
      assert (tree_valid_q == expected_valid_q[4]);
      if (expected_valid_q[4]) begin
        assert (tree_sum_q == tree_input_sum);
      end
      if (expected_valid_q[2]) begin
        for (int lane = 0; lane < 16; lane++) begin
          assert (18'(square_q[lane]) == expected_square_q[2][lane]);
        end
      end
    end
  end

endmodule
