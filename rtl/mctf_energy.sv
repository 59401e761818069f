// Energy of a block: the sum of squared differences between current and predicted samples.
// Each row's 16 differences are squared in two stages (magnitude, then square) and added
// in a two-stage tree, and the row totals accumulate into the block sum from row 0 on.
// After row 15 the mean and the class are registered, and class_valid marks the cycle in
// which the strength unit looks up the block's weight.
module mctf_energy (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         row_valid,
  input  logic [3:0]   row_index,
  input  logic [127:0] row_cur,
  input  logic [127:0] row_mc,
  output logic         block_sum_valid,
  output logic         class_valid,
  output logic [2:0]   energy_class,
  output logic [15:0]  energy_mean
);

  // Stage valids
  logic difference_valid_q;
  logic magnitude_valid_q;
  logic square_valid_q;
  logic group_valid_q;
  logic tree_valid_q;
  logic block_sum_valid_q;
  logic class_valid_q;

  // Differences
  // row_valid comes straight from the front end's row flop, so it can enable the gate.
  logic difference_clk;
  logic signed [8:0] difference_q [16];
  logic difference_first_q;
  logic difference_last_q;

  mctf_clock_gate u_gate_difference (
    .clk(clk),
    .enable(row_valid),
    .test_enable(scan_en),
    .gated_clk(difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    for (int i = 0; i < 16; i++) begin
      difference_q[i] <= $signed({1'b0, row_cur[8*i +: 8]}) - $signed({1'b0, row_mc[8*i +: 8]});
    end
    difference_first_q <= row_index == 4'd0;
    difference_last_q <= row_index == 4'd15;
  end

  // Magnitudes
  logic magnitude_clk;
  logic [7:0] magnitude_q [16];
  logic magnitude_first_q;
  logic magnitude_last_q;

  mctf_clock_gate u_gate_magnitude (
    .clk(clk),
    .enable(difference_valid_q),
    .test_enable(scan_en),
    .gated_clk(magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    for (int i = 0; i < 16; i++) begin
      magnitude_q[i] <= difference_q[i][8] ? 8'(-difference_q[i]) : difference_q[i][7:0];
    end
    magnitude_first_q <= difference_first_q;
    magnitude_last_q <= difference_last_q;
  end

  // Squares
  logic square_clk;
  logic [15:0] square_q [16];
  logic square_first_q;
  logic square_last_q;

  mctf_clock_gate u_gate_square (
    .clk(clk),
    .enable(magnitude_valid_q),
    .test_enable(scan_en),
    .gated_clk(square_clk)
  );

  always_ff @(posedge square_clk) begin
    for (int i = 0; i < 16; i++) begin
      square_q[i] <= magnitude_q[i] * magnitude_q[i];
    end
    square_first_q <= magnitude_first_q;
    square_last_q <= magnitude_last_q;
  end

  // Adder tree, first level: four sums of four squares
  logic group_clk;
  logic [17:0] group_sum_q [4];
  logic group_first_q;
  logic group_last_q;

  mctf_clock_gate u_gate_group (
    .clk(clk),
    .enable(square_valid_q),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int g = 0; g < 4; g++) begin
      group_sum_q[g] <= {2'b00, square_q[4*g]} + {2'b00, square_q[4*g + 1]}
                      + {2'b00, square_q[4*g + 2]} + {2'b00, square_q[4*g + 3]};
    end
    group_first_q <= square_first_q;
    group_last_q <= square_last_q;
  end

  // Adder tree, second level: row total
  logic tree_clk;
  logic [19:0] tree_sum_q;
  logic tree_first_q;
  logic tree_last_q;

  mctf_clock_gate u_gate_tree (
    .clk(clk),
    .enable(group_valid_q),
    .test_enable(scan_en),
    .gated_clk(tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    tree_sum_q <= {2'b00, group_sum_q[0]} + {2'b00, group_sum_q[1]}
                + {2'b00, group_sum_q[2]} + {2'b00, group_sum_q[3]};
    tree_first_q <= group_first_q;
    tree_last_q <= group_last_q;
  end

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      difference_valid_q <= 1'b0;
      magnitude_valid_q <= 1'b0;
      square_valid_q <= 1'b0;
      group_valid_q <= 1'b0;
      tree_valid_q <= 1'b0;
      block_sum_valid_q <= 1'b0;
      class_valid_q <= 1'b0;
    end else begin
      difference_valid_q <= row_valid;
      magnitude_valid_q <= difference_valid_q;
      square_valid_q <= magnitude_valid_q;
      group_valid_q <= square_valid_q;
      tree_valid_q <= group_valid_q;
      block_sum_valid_q <= tree_valid_q & tree_last_q;
      class_valid_q <= block_sum_valid_q;
    end
  end

  // Block sum
  // The largest block sum is 256 x 255^2 = 16,646,400, which fits 24 bits.
  logic block_sum_clk;
  logic [23:0] block_sum_q;

  mctf_clock_gate u_gate_block_sum (
    .clk(clk),
    .enable(tree_valid_q),
    .test_enable(scan_en),
    .gated_clk(block_sum_clk)
  );

  always_ff @(posedge block_sum_clk) begin
    block_sum_q <= (tree_first_q ? 24'd0 : block_sum_q) + {4'b0000, tree_sum_q};
  end

  // Energy class
  logic [15:0] block_mean;
  logic [2:0] class_next;

  assign block_mean = block_sum_q[23:8];

  always_comb begin
    class_next = 3'd0;
    for (int b = 1; b < 7; b++) begin
      if (block_mean[b]) begin
        class_next = 3'(b);
      end
    end
    if (block_mean[15:7] != 9'd0) begin
      class_next = 3'd7;
    end
  end

  logic class_clk;
  logic [2:0] class_q;
  logic [15:0] mean_q;

  mctf_clock_gate u_gate_class (
    .clk(clk),
    .enable(block_sum_valid_q),
    .test_enable(scan_en),
    .gated_clk(class_clk)
  );

  always_ff @(posedge class_clk) begin
    class_q <= class_next;
    mean_q <= block_mean;
  end

  assign block_sum_valid = block_sum_valid_q;
  assign class_valid = class_valid_q;
  assign energy_class = class_q;
  assign energy_mean = mean_q;

endmodule
