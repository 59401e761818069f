// Blend buffer: four block slots of current and predicted rows, and one weight per slot.
// Rows are written at {slot, row} as they enter the energy unit, the slot being the block
// count modulo 4. Each block's weight is stored with its slot at the lookup edge, so a
// block that waits for the blend unit is later blended with its own weight.
module mctf_blend_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         row_valid,
  input  logic [3:0]   row_index,
  input  logic [127:0] row_cur,
  input  logic [127:0] row_mc,
  input  logic         block_sum_valid,
  input  logic [8:0]   lookup_weight,
  input  logic         read_enable,
  input  logic [1:0]   read_slot,
  input  logic [3:0]   read_row,
  output logic [127:0] read_cur,
  output logic [127:0] read_mc,
  output logic [8:0]   read_weight
);

  // Write slot
  logic [1:0] write_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot_q <= 2'd0;
    end else if (row_valid & (row_index == 4'd15)) begin
      write_slot_q <= write_slot_q + 2'd1;
    end
  end

  // Row storage
  logic [5:0] write_address;
  logic [5:0] read_address;

  assign write_address = {write_slot_q, row_index};
  assign read_address = {read_slot, read_row};

  mctf_sram_blend u_sram_cur_low (
    .clk(clk),
    .write_enable(row_valid),
    .write_address(write_address),
    .write_data(row_cur[63:0]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_cur[63:0])
  );

  mctf_sram_blend u_sram_cur_high (
    .clk(clk),
    .write_enable(row_valid),
    .write_address(write_address),
    .write_data(row_cur[127:64]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_cur[127:64])
  );

  mctf_sram_blend u_sram_mc_low (
    .clk(clk),
    .write_enable(row_valid),
    .write_address(write_address),
    .write_data(row_mc[63:0]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_mc[63:0])
  );

  mctf_sram_blend u_sram_mc_high (
    .clk(clk),
    .write_enable(row_valid),
    .write_address(write_address),
    .write_data(row_mc[127:64]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_mc[127:64])
  );

  // Weight store slot
  // Blocks reach the lookup in the order in which their rows were written.
  logic [1:0] store_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_slot_q <= 2'd0;
    end else if (block_sum_valid) begin
      store_slot_q <= store_slot_q + 2'd1;
    end
  end

  // Slot weights
  // The store enables are set from block_sum_valid, one cycle ahead of the lookup, so the
  // weight is stored on the same edge as the strength unit's own weight register.
  logic [3:0][8:0] slot_weight;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic enable_q;
    logic weight_clk;
    logic [8:0] weight_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= block_sum_valid & (store_slot_q == 2'(slot));
      end
    end

    mctf_clock_gate u_gate_weight (
      .clk(clk),
      .enable(enable_q),
      .test_enable(scan_en),
      .gated_clk(weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      weight_q <= lookup_weight;
    end

    assign slot_weight[slot] = weight_q;
  end

  assign read_weight = slot_weight[read_slot];

endmodule
