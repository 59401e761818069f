// Register port on cfg_clk and the core's control and status registers.
// The cfg side captures a request while idle, holds it, raises a request level toward the
// core and answers with reg_ack once the core's acknowledge level comes back. The core
// synchronizes the request, performs the access in one cycle against the held address and
// data, and keeps its read data and acknowledge until the request falls. Each side is
// reset by its own domain only.
module mctf_regs
  import mctf_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [12:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst,
  input  logic        rst_gate,
  input  logic        scan_en,
  input  logic        busy,
  input  logic        fetch_error_set,
  input  logic        block_done,
  output logic [12:0] plane_width_0,
  output logic [12:0] plane_width_1,
  output logic [12:0] plane_width_2,
  output logic [12:0] plane_width_3,
  output logic        weight_write,
  output logic [5:0]  weight_index,
  output logic [8:0]  weight_data,
  output logic [5:0]  weight_read_index,
  input  logic [8:0]  weight_read_data
);

  localparam logic [31:0] IDENTIFIER = 32'h4D43_5446;
  localparam logic [8:0] WIDTH_RESET = 9'd240;

  // Request and acknowledge levels
  logic request_q;
  logic request_next;
  logic request_synced;
  logic acknowledge_q;
  logic acknowledge_synced;

  mctf_sync u_request_sync (
    .clk(clk),
    .data_in(request_q),
    .data_out(request_synced)
  );

  mctf_sync u_acknowledge_sync (
    .clk(cfg_clk),
    .data_in(acknowledge_q),
    .data_out(acknowledge_synced)
  );

  // cfg side handshake
  logic take;
  logic ack_next;
  logic capture_enable_q;

  assign take = reg_req & capture_enable_q;
  assign request_next = take | (request_q & ~acknowledge_synced);
  assign ack_next = (request_q & acknowledge_synced) | (reg_ack & reg_req);

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request_q <= 1'b0;
      reg_ack <= 1'b0;
      capture_enable_q <= 1'b0;
    end else begin
      request_q <= request_next;
      reg_ack <= ack_next;
      capture_enable_q <= ~request_next & ~ack_next & ~acknowledge_synced;
    end
  end

  // Request capture
  // These follow the inputs while the port is idle and freeze on the edge that takes a
  // request. They have no reset, so an access that the core has already seen keeps its
  // address and data through a cfg reset.
  logic capture_clk;
  logic capture_write_q;
  logic [7:0] capture_address_q;
  logic [12:0] capture_data_q;

  mctf_clock_gate u_gate_capture (
    .clk(cfg_clk),
    .enable(capture_enable_q),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_write_q <= reg_write;
    capture_address_q <= reg_addr;
    capture_data_q <= reg_wdata;
  end

  // Response data
  logic response_clk;
  logic [31:0] read_data_q;

  mctf_clock_gate u_gate_response (
    .clk(cfg_clk),
    .enable(acknowledge_synced),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    reg_rdata <= read_data_q;
  end

  // Core access
  logic access_start;
  logic access_q;

  assign access_start = request_synced & ~acknowledge_q & ~access_q & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      access_q <= access_start;
      acknowledge_q <= access_q | (acknowledge_q & request_synced);
    end
  end

  // Address decode
  logic write_start;
  logic status_clear;
  logic weight_select;

  assign write_start = access_start & capture_write_q;
  assign status_clear = access_q & capture_write_q & (capture_address_q == 8'h01) & capture_data_q[1];
  assign weight_select = capture_address_q[7:6] == 2'b01;

  // Weight table port
  // The pulse comes one cycle ahead of the access because the table registers it into its
  // entry gates, so the entry still changes at the end of the access cycle.
  assign weight_write = write_start & weight_select;

  assign weight_index = capture_address_q[5:0];
  assign weight_data = capture_data_q[8:0];
  assign weight_read_index = capture_address_q[5:0];

  // Plane widths
  logic [12:0] plane_width [4];

  for (genvar plane = 0; plane < 4; plane++) begin : g_width
    logic enable_q;
    logic width_clk;
    logic [8:0] width_q;

    always_ff @(posedge clk) begin
      enable_q <= (write_start & (capture_address_q == 8'h08 + 8'(plane))) | rst_gate;
    end

    mctf_clock_gate u_gate_width (
      .clk(clk),
      .enable(enable_q),
      .test_enable(scan_en),
      .gated_clk(width_clk)
    );

    always_ff @(posedge width_clk) begin
      if (rst) begin
        width_q <= WIDTH_RESET;
      end else begin
        width_q <= capture_data_q[12:4];
      end
    end

    assign plane_width[plane] = {width_q, 4'b0000};
  end

  assign plane_width_0 = plane_width[0];
  assign plane_width_1 = plane_width[1];
  assign plane_width_2 = plane_width[2];
  assign plane_width_3 = plane_width[3];

  // Framing error flag
  logic fetch_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_error_q <= 1'b0;
    end else if (fetch_error_set) begin
      fetch_error_q <= 1'b1;
    end else if (status_clear) begin
      fetch_error_q <= 1'b0;
    end
  end

  // Finished blocks
  logic blocks_enable_q;
  logic blocks_clk;
  logic [31:0] blocks_q;

  always_ff @(posedge clk) begin
    blocks_enable_q <= block_done | rst_gate;
  end

  mctf_clock_gate u_gate_blocks (
    .clk(clk),
    .enable(blocks_enable_q),
    .test_enable(scan_en),
    .gated_clk(blocks_clk)
  );

  always_ff @(posedge blocks_clk) begin
    if (rst) begin
      blocks_q <= '0;
    end else begin
      blocks_q <= blocks_q + 32'd1;
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (!capture_write_q) begin
      case (capture_address_q)
        8'h00: read_value = IDENTIFIER;
        8'h01: read_value = {30'd0, fetch_error_q, busy};
        8'h02: read_value = 32'(LANES);
        8'h03: read_value = blocks_q;
        8'h08: read_value = {19'd0, plane_width[0]};
        8'h09: read_value = {19'd0, plane_width[1]};
        8'h0A: read_value = {19'd0, plane_width[2]};
        8'h0B: read_value = {19'd0, plane_width[3]};
        default: begin
          if (weight_select) begin
            read_value = {23'd0, weight_read_data};
          end
        end
      endcase
    end
  end

  logic read_clk;

  mctf_clock_gate u_gate_read (
    .clk(clk),
    .enable(access_q),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= read_value;
  end

endmodule
