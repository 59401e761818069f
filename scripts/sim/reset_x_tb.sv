// Four-state power-up: every register starts unknown, both resets are held for their minimum length
`timescale 1ns/1ps
module reset_x_tb;

  localparam real CLK_PERIOD = 0.941;
  localparam real CFG_PERIOD = 5.0;
  // cfg_clk runs at its own phase, and no pin edge falls on a clock edge
  localparam real CFG_PHASE = 1.3;
  localparam int RST_CYCLES = 8;
  localparam int CFG_RST_CYCLES = 4;
  localparam int CORE_SAMPLES = 200;

  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  wire cur_ready;
  wire desc_ready;
  wire fetch_ready;
  wire filt_valid;
  wire stat_valid;
  wire reg_ack;
  wire [127:0] filt_data;
  wire [31:0] stat_data;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  // Valid and request inputs are low, ready inputs high, and every data input is unknown.
  mctf dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cur_valid(1'b0),
    .cur_ready(cur_ready),
    .cur_data({128{1'bx}}),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data({64{1'bx}}),
    .fetch_valid(1'b0),
    .fetch_ready(fetch_ready),
    .fetch_data({256{1'bx}}),
    .fetch_last(1'bx),
    .filt_valid(filt_valid),
    .filt_ready(1'b1),
    .filt_data(filt_data),
    .stat_valid(stat_valid),
    .stat_ready(1'b1),
    .stat_data(stat_data),
    .reg_req(1'b0),
    .reg_write(1'bx),
    .reg_addr({8{1'bx}}),
    .reg_wdata({32{1'bx}}),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  initial begin
    #(CLK_PERIOD / 2);
    forever begin
      clk = 1;
      #(CLK_PERIOD / 2);
      clk = 0;
      #(CLK_PERIOD / 2);
    end
  end

  initial begin
    #(CFG_PHASE);
    forever begin
      cfg_clk = 1;
      #(CFG_PERIOD / 2);
      cfg_clk = 0;
      #(CFG_PERIOD / 2);
    end
  end

  // Both pins fall at time zero and rise after their minimum lengths.
  initial begin
    #(RST_CYCLES * CLK_PERIOD);
    rst_n = 1;
  end

  initial begin
    #(CFG_RST_CYCLES * CFG_PERIOD);
    cfg_rst_n = 1;
  end

  // Each rising edge is counted with the pin level it saw, and the outputs are read half a period later.
  int core_edges = 0;
  int cfg_edges = 0;
  logic core_pin;
  logic cfg_pin;

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
    core_pin <= rst_n;
  end

  always @(negedge clk) begin
    $display("CORE %0d %b %b%b%b%b%b", core_edges, core_pin, cur_ready, desc_ready, fetch_ready, filt_valid,
             stat_valid);
    if (core_edges == CORE_SAMPLES) $finish;
  end

  always @(posedge cfg_clk) begin
    cfg_edges <= cfg_edges + 1;
    cfg_pin <= cfg_rst_n;
  end

  always @(negedge cfg_clk) begin
    $display("CFG %0d %b %b", cfg_edges, cfg_pin, reg_ack);
  end

endmodule
