// Scan shift bench: both clocks at 100 MHz, scan_en and test_mode high
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int MAX_CYCLES = 8192;

  logic clk = 0;
  logic cfg_clk = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;
  logic [7:0] pattern [MAX_CYCLES];
  int cycles;
  string pattern_file;

  mctf dut (
    .clk(clk),
    .rst_n(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .cur_valid(1'b0),
    .cur_ready(),
    .cur_data(128'd0),
    .desc_valid(1'b0),
    .desc_ready(),
    .desc_data(64'd0),
    .fetch_valid(1'b0),
    .fetch_ready(),
    .fetch_data(256'd0),
    .fetch_last(1'b0),
    .filt_valid(),
    .filt_ready(1'b0),
    .filt_data(),
    .stat_valid(),
    .stat_ready(1'b0),
    .stat_data(),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks rise at 10k + 5 ns. cfg_clk may lag by up to 4 ns, which the lockup latch must absorb.
  function automatic real cfg_lag_ns();
    real lag = 0.0;
    void'($value$plusargs("cfg_lag_ns=%f", lag));
    return lag;
  endfunction

  initial begin
    #5;
    forever begin
      clk = 1;
      if (cfg_lag_ns() == 0.0) cfg_clk = 1;
      #5;
      clk = 0;
      if (cfg_lag_ns() == 0.0) cfg_clk = 0;
      #5;
    end
  end

  initial begin
    if (cfg_lag_ns() > 0.0) begin
      #(5.0 + cfg_lag_ns());
      forever begin
        cfg_clk = 1;
        #5;
        cfg_clk = 0;
        #5;
      end
    end
  end

  // Scan inputs change on the falling edge of clk, and scan outputs are sampled 1 ns before its rising edge.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR: +pattern and +cycles are required");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES || cfg_lag_ns() < 0.0 || cfg_lag_ns() > 4.0) begin
      $display("SCAN ERROR: +cycles=%0d or +cfg_lag_ns=%0.3f is out of range", cycles, cfg_lag_ns());
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      $display("SCAN %0d %b", cycle, scan_out);
      #6;
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
