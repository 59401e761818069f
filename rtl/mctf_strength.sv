// Weight table of 64 entries, indexed by energy class and quantizer, and the block's record.
// Each entry has its own clock gate, whose enable flop is loaded with a write to that entry
// or with rst_gate, so every entry sees its reset edge and returns to 256. A write lands
// one edge after weight_write, from the register unit's held data, and the record goes out
// in the cycle after the lookup.
module mctf_strength (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_gate,
  input  logic        scan_en,
  input  logic        weight_write,
  input  logic [5:0]  weight_index,
  input  logic [8:0]  weight_data,
  input  logic [5:0]  weight_read_index,
  output logic [8:0]  weight_read_data,
  input  logic        class_valid,
  input  logic [2:0]  energy_class,
  input  logic [15:0] energy_mean,
  input  logic [5:0]  info_qp,
  output logic [8:0]  lookup_weight,
  output logic        info_pop,
  output logic        record_valid,
  output logic [31:0] record_data
);

  localparam logic [8:0] WEIGHT_RESET = 9'd256;

  // Weight table
  logic [63:0][8:0] weight_table;

  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    logic enable_q;
    logic entry_clk;
    logic [8:0] weight_q;

    always_ff @(posedge clk) begin
      enable_q <= (weight_write & (weight_index == 6'(entry))) | rst_gate;
    end

    mctf_clock_gate u_gate_entry (
      .clk(clk),
      .enable(enable_q),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        weight_q <= WEIGHT_RESET;
      end else begin
        weight_q <= weight_data;
      end
    end

    assign weight_table[entry] = weight_q;
  end

  assign weight_read_data = weight_table[weight_read_index];

  // Lookup
  assign lookup_weight = weight_table[{energy_class, info_qp[5:3]}];

  // Block weight and record
  logic weight_clk;
  logic [8:0] block_weight_q;
  logic record_valid_q;

  mctf_clock_gate u_gate_weight (
    .clk(clk),
    .enable(class_valid),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    block_weight_q <= lookup_weight;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid_q <= 1'b0;
    end else begin
      record_valid_q <= class_valid;
    end
  end

  assign info_pop = record_valid_q;
  assign record_valid = record_valid_q;
  assign record_data = {energy_mean, block_weight_q, info_qp, 1'b0};

endmodule
