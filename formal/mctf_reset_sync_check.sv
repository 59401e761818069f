// Reset synchronizer with an uncertain first stage. The pin is asynchronous, so on an edge where it
// has just changed the first flop may take the old level or the new one, or go metastable and settle
// to either before the next edge. Copy u_nominal always takes the new level, and copy u_late takes
// the old one whenever the free input late is high, on any edge. The properties hold for every
// pin waveform and every choice of late, from any start state.
module mctf_reset_sync_check (
  input logic clk,
  input logic reset_n,
  input logic late,
  input logic test_mode
);

  // Pin at the last four edges, newest in bit 0
  logic [3:0] pin_q;

  always_ff @(posedge clk) begin
    pin_q <= {pin_q[2:0], reset_n};
  end

  // Nominal copy
  logic rst;
  logic rst_gate;

  mctf_reset_sync u_nominal (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(1'b0),
    .rst_gate(rst_gate),
    .rst(rst)
  );

  // Late copy. Where the pin has not changed, both mux inputs are equal, so late only acts on
  // the edge just after a change.
  logic late_rst;
  logic late_rst_gate;

  mctf_reset_sync u_late (
    .clk(clk),
    .reset_n(late ? pin_q[0] : reset_n),
    .test_mode(1'b0),
    .rst_gate(late_rst_gate),
    .rst(late_rst)
  );

  // Bypassed copy
  logic test_rst;
  logic test_rst_gate;

  mctf_reset_sync u_test (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .rst_gate(test_rst_gate),
    .rst(test_rst)
  );

  // Nominal outputs one edge back
  logic previous_rst;
  logic previous_rst_gate;

  always_ff @(posedge clk) begin
    previous_rst <= rst;
    previous_rst_gate <= rst_gate;
  end

  // Pin run lengths in edges, saturating at 15
  function automatic logic [3:0] count_up(input logic [3:0] count);
    count_up = (count == 4'd15) ? count : count + 4'd1;
  endfunction

  logic [3:0] low_edges = 4'd0;
  logic [3:0] high_edges = 4'd0;
  logic [3:0] low_run = 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      low_edges <= count_up(low_edges);
      low_run <= count_up(low_edges);
      high_edges <= 4'd0;
    end else begin
      low_edges <= 4'd0;
      high_edges <= count_up(high_edges);
    end
  end

  // Output run lengths in cycles, the current cycle included
  logic [3:0] rst_cycles_q = 4'd0;
  logic [3:0] rst_gate_cycles_q = 4'd0;
  logic [3:0] late_rst_cycles_q = 4'd0;
  logic [3:0] late_rst_gate_cycles_q = 4'd0;
  logic [3:0] rst_cycles;
  logic [3:0] rst_gate_cycles;
  logic [3:0] late_rst_cycles;
  logic [3:0] late_rst_gate_cycles;

  assign rst_cycles = rst ? count_up(rst_cycles_q) : 4'd0;
  assign rst_gate_cycles = rst_gate ? count_up(rst_gate_cycles_q) : 4'd0;
  assign late_rst_cycles = late_rst ? count_up(late_rst_cycles_q) : 4'd0;
  assign late_rst_gate_cycles = late_rst_gate ? count_up(late_rst_gate_cycles_q) : 4'd0;

  always_ff @(posedge clk) begin
    rst_cycles_q <= rst_cycles;
    rst_gate_cycles_q <= rst_gate_cycles;
    late_rst_cycles_q <= late_rst_cycles;
    late_rst_gate_cycles_q <= late_rst_gate_cycles;
  end

  // Start state
  // The three flops of each copy and the pin history start at any value. From the fourth edge
  // on they hold only what the pin of the last four edges made of them, so every cycle of every
  // run is covered, power-up included. The counters start at zero and count only the edges seen.
  logic [2:0] edges = 3'd0;
  logic settled;

  always_ff @(posedge clk) begin
    if (edges != 3'd4) begin
      edges <= edges + 3'd1;
    end
  end

  assign settled = edges == 3'd4;

  // Properties
  always_comb begin
    if (test_mode) begin
      assert (test_rst == !reset_n && test_rst_gate == !reset_n);
    end

    if (settled) begin
      // Nominal latency: rst_gate two edges and rst three edges after the pin
      assert (rst_gate == !pin_q[1]);
      assert (rst == !pin_q[2]);

      // The late copy is the nominal one or the nominal one an edge later
      assert (late_rst_gate == rst_gate || late_rst_gate == previous_rst_gate);
      assert (late_rst == rst || late_rst == previous_rst);

      // Assertion and release by the third and fourth edge of a steady pin
      if (low_edges >= 4'd3) begin
        assert (rst_gate && late_rst_gate);
      end
      if (low_edges >= 4'd4) begin
        assert (rst && late_rst);
      end
      if (high_edges >= 4'd3) begin
        assert (!rst_gate && !late_rst_gate);
      end
      if (high_edges >= 4'd4) begin
        assert (!rst && !late_rst);
      end

      // A pin low on n edges holds each output high for at least n - 1 cycles. The run is
      // measured on the last edge on which the output must still be high.
      if (high_edges == 4'd1) begin
        assert (5'(rst_gate_cycles) + 5'd1 >= 5'(low_run));
        assert (5'(late_rst_gate_cycles) + 5'd1 >= 5'(low_run));
      end
      if (high_edges == 4'd2) begin
        assert (5'(rst_cycles) + 5'd1 >= 5'(low_run));
        assert (5'(late_rst_cycles) + 5'd1 >= 5'(low_run));
      end

      // With test_mode low the bypassed copy is the nominal one
      if (!test_mode) begin
        assert (test_rst == rst && test_rst_gate == rst_gate);
      end
    end
  end

endmodule
