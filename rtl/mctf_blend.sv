// Blend unit: reads each block back from the blend buffer and filters it toward its prediction.
// A block starts in the cycle of its weight lookup, or once the previous block's last row
// has been read, and every row read needs an output credit. At fewer than 16 lanes a row
// is held for BEATS cycles and blended LANES samples at a time. The lanes load the block's
// weight from its slot on the edge that registers row 0's differences, so the previous
// block's last row still meets its own weight in the multiplier.
module mctf_blend
  import mctf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         class_valid,
  output logic         read_enable,
  output logic [1:0]   read_slot,
  output logic [3:0]   read_row,
  input  logic [127:0] read_cur,
  input  logic [127:0] read_mc,
  input  logic [8:0]   read_weight,
  output logic         slot_release,
  output logic         filt_valid,
  input  logic         filt_ready,
  output logic [127:0] filt_data,
  output logic         block_done
);

  localparam int BEAT_BITS = (BEATS > 1) ? $clog2(BEATS) : 1;
  localparam int GROUP_LANES = (LANES < 4) ? LANES : 4;
  localparam int GROUPS = LANES / GROUP_LANES;
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS - 1);

  // Read issue
  // Blocks are counted when their weight is looked up, so a block whose lookup happens in
  // this cycle can start at once.
  logic [2:0] ready_blocks_q;
  logic [1:0] read_slot_q;
  logic [3:0] read_row_q;
  logic difference_load_q;
  logic [BEAT_BITS-1:0] difference_beat_q;
  logic row_credit;
  logic read_free;
  logic block_waiting;
  logic issue;
  logic issue_first;
  logic issue_last;

  assign read_free = ~difference_load_q | (difference_beat_q == LAST_BEAT);
  assign block_waiting = (ready_blocks_q != 3'd0) | class_valid;
  assign issue = row_credit & read_free & ((read_row_q != 4'd0) | block_waiting);
  assign issue_first = issue & (read_row_q == 4'd0);
  assign issue_last = issue & (read_row_q == 4'd15);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_blocks_q <= 3'd0;
      read_slot_q <= 2'd0;
      read_row_q <= 4'd0;
    end else begin
      ready_blocks_q <= ready_blocks_q + 3'(class_valid) - 3'(issue_first);
      if (issue) begin
        read_row_q <= read_row_q + 4'd1;
      end
      if (issue_last) begin
        read_slot_q <= read_slot_q + 2'd1;
      end
    end
  end

  assign read_enable = issue;
  assign read_slot = read_slot_q;
  assign read_row = read_row_q;

  // Stage control
  logic weight_load_q;
  logic product_load_q;
  logic [BEAT_BITS-1:0] product_beat_q;
  logic [BEATS-1:0] result_load_q;
  logic slot_release_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      difference_load_q <= 1'b0;
      difference_beat_q <= '0;
      weight_load_q <= 1'b0;
      product_load_q <= 1'b0;
      product_beat_q <= '0;
      result_load_q <= '0;
      slot_release_q <= 1'b0;
    end else begin
      if (issue) begin
        difference_load_q <= 1'b1;
        difference_beat_q <= '0;
      end else if (difference_load_q & (difference_beat_q != LAST_BEAT)) begin
        difference_beat_q <= difference_beat_q + 1'b1;
      end else begin
        difference_load_q <= 1'b0;
      end
      weight_load_q <= issue_first;
      product_load_q <= difference_load_q;
      product_beat_q <= difference_beat_q;
      for (int beat = 0; beat < BEATS; beat++) begin
        result_load_q[beat] <= product_load_q & (product_beat_q == BEAT_BITS'(beat));
      end
      slot_release_q <= issue_last;
    end
  end

  assign slot_release = slot_release_q;

  // Lane inputs of the current beat
  logic [BEATS-1:0][LANES-1:0][7:0] read_cur_beats;
  logic [BEATS-1:0][LANES-1:0][7:0] read_mc_beats;
  logic [LANES-1:0][7:0] lane_cur;
  logic [LANES-1:0][7:0] lane_mc;
  logic [LANES-1:0][7:0] lane_result;

  assign read_cur_beats = read_cur;
  assign read_mc_beats = read_mc;
  assign lane_cur = read_cur_beats[difference_beat_q];
  assign lane_mc = read_mc_beats[difference_beat_q];

  // Lane groups
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic weight_clk;
    logic difference_clk;
    logic product_clk;
    logic [8:0] weight_q;

    mctf_clock_gate u_gate_weight (
      .clk(clk),
      .enable(weight_load_q),
      .test_enable(scan_en),
      .gated_clk(weight_clk)
    );

    mctf_clock_gate u_gate_difference (
      .clk(clk),
      .enable(difference_load_q),
      .test_enable(scan_en),
      .gated_clk(difference_clk)
    );

    mctf_clock_gate u_gate_product (
      .clk(clk),
      .enable(product_load_q),
      .test_enable(scan_en),
      .gated_clk(product_clk)
    );

    always_ff @(posedge weight_clk) begin
      weight_q <= read_weight;
    end

    for (genvar lane = group * GROUP_LANES; lane < (group + 1) * GROUP_LANES; lane++) begin : g_lane
      mctf_blend_lane u_lane (
        .difference_clk(difference_clk),
        .product_clk(product_clk),
        .cur(lane_cur[lane]),
        .mc(lane_mc[lane]),
        .weight(weight_q),
        .result(lane_result[lane])
      );
    end
  end

  // Result row, filled a beat at a time
  logic [BEATS-1:0][LANES-1:0][7:0] result_row;

  for (genvar beat = 0; beat < BEATS; beat++) begin : g_result
    logic result_clk;
    logic [LANES-1:0][7:0] result_q;

    mctf_clock_gate u_gate_result (
      .clk(clk),
      .enable(result_load_q[beat]),
      .test_enable(scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_q <= lane_result;
    end

    assign result_row[beat] = result_q;
  end

  // Output FIFO and filt port
  mctf_output_fifo u_output_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .row_issue(issue),
    .row_credit(row_credit),
    .result_valid_next(result_load_q[BEATS-1]),
    .result_row(result_row),
    .filt_valid(filt_valid),
    .filt_ready(filt_ready),
    .filt_data(filt_data),
    .block_done(block_done)
  );

endmodule
