// Motion-compensated temporal filter, top level.
// The front end queues descriptors, fills the reference window and forms the compensated
// rows, which meet the current rows at the energy unit. The back end classes each block,
// looks up its weight, holds its rows in the blend buffer and blends them out on filt_*,
// while the block's record goes to the statistics banks. The register port runs on cfg_clk.
module mctf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         cur_valid,
  output logic         cur_ready,
  input  logic [127:0] cur_data,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [255:0] fetch_data,
  input  logic         fetch_last,

  output logic         filt_valid,
  input  logic         filt_ready,
  output logic [127:0] filt_data,

  output logic         stat_valid,
  input  logic         stat_ready,
  output logic [31:0]  stat_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  // Only bits [12:0] are stored by any register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  // The scan chains are stitched by the flow, which connects scan_in and drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Resets
  logic rst;
  logic rst_gate;
  logic cfg_rst;
  /* verilator lint_off UNUSEDSIGNAL */
  logic cfg_rst_gate;
  /* verilator lint_on UNUSEDSIGNAL */

  mctf_reset_sync u_reset_core (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .rst_gate(rst_gate),
    .rst(rst)
  );

  // The cfg domain has no gated register with a reset value, so its rst_gate is not used.
  mctf_reset_sync u_reset_cfg (
    .clk(cfg_clk),
    .reset_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_gate(cfg_rst_gate),
    .rst(cfg_rst)
  );

  // Handshake flops, held low while their domain is in reset
  logic cur_ready_q;
  logic desc_ready_q;
  logic fetch_ready_q;
  logic filt_valid_q;
  logic stat_valid_q;
  logic reg_ack_q;

  assign cur_ready = cur_ready_q & ~rst;
  assign desc_ready = desc_ready_q & ~rst;
  assign fetch_ready = fetch_ready_q & ~rst;
  assign filt_valid = filt_valid_q & ~rst;
  assign stat_valid = stat_valid_q & ~rst;
  assign reg_ack = reg_ack_q & ~cfg_rst;

  assign scan_out = '0;

  // Registers
  logic [12:0] plane_width_0;
  logic [12:0] plane_width_1;
  logic [12:0] plane_width_2;
  logic [12:0] plane_width_3;
  logic        weight_write;
  logic [5:0]  weight_index;
  logic [8:0]  weight_data;
  logic [5:0]  weight_read_index;
  logic [8:0]  weight_read_data;
  logic        fetch_error_set;
  logic        busy;

  // Admission and block information
  logic       mc_ready;
  logic       admit;
  logic [7:0] head_mv_x;
  logic [5:0] head_mv_y;
  logic [1:0] head_plane;
  logic [7:0] head_bx;
  logic       head_last;
  logic       head_first;
  logic       row_admit;
  logic       row_admit_seq;
  logic [8:0] row_units;
  logic       slot_release;
  logic       info_pop;
  logic       block_done;
  logic [5:0] info_qp;
  logic [7:0] info_bx;
  logic       info_last;
  logic       info_bank;
  logic [1:0] bank_idle;
  logic       bank_claim;
  logic       bank_claim_index;

  // Window reads and reader position
  logic         read_request;
  logic [4:0]   read_row;
  logic [6:0]   read_lo;
  logic [6:0]   read_hi;
  logic [3:0]   read_word_enable;
  logic [3:0]   read_word_hi;
  logic         read_first;
  logic         read_issued;
  logic [255:0] window_data;
  logic         reader_seq;
  logic [7:0]   reader_block;
  logic         reader_active;
  logic         reader_last;
  logic         row_end;

  // Row bus
  logic         row_valid;
  logic [3:0]   row_index;
  logic [127:0] row_cur;
  logic [127:0] row_mc;

  // Energy, weight and record
  logic         block_sum_valid;
  logic         class_valid;
  logic [2:0]   energy_class;
  logic [15:0]  energy_mean;
  logic [8:0]   lookup_weight;
  logic         record_valid;
  logic [31:0]  record_data;

  // Blend buffer reads
  logic         blend_read_enable;
  logic [1:0]   blend_read_slot;
  logic [3:0]   blend_read_row;
  logic [127:0] blend_read_cur;
  logic [127:0] blend_read_mc;
  logic [8:0]   blend_read_weight;

  // Front end
  mctf_desc u_desc (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready_q),
    .desc_data(desc_data),
    .mc_ready(mc_ready),
    .admit(admit),
    .head_mv_x(head_mv_x),
    .head_mv_y(head_mv_y),
    .head_plane(head_plane),
    .head_bx(head_bx),
    .head_last(head_last),
    .head_first(head_first),
    .row_admit(row_admit),
    .row_admit_seq(row_admit_seq),
    .slot_release(slot_release),
    .info_pop(info_pop),
    .block_done(block_done),
    .info_qp(info_qp),
    .info_bx(info_bx),
    .info_last(info_last),
    .info_bank(info_bank),
    .bank_idle(bank_idle),
    .bank_claim(bank_claim),
    .bank_claim_index(bank_claim_index),
    .busy(busy)
  );

  mctf_window u_window (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready_q),
    .fetch_data(fetch_data),
    .fetch_last(fetch_last),
    .read_request(read_request),
    .read_row(read_row),
    .read_lo(read_lo),
    .read_hi(read_hi),
    .read_word_enable(read_word_enable),
    .read_word_hi(read_word_hi),
    .read_first(read_first),
    .read_issued(read_issued),
    .read_data(window_data),
    .reader_seq(reader_seq),
    .reader_block(reader_block),
    .reader_active(reader_active),
    .reader_last(reader_last),
    .row_end(row_end),
    .row_admit(row_admit),
    .row_admit_seq(row_admit_seq),
    .row_admit_units(row_units),
    .fetch_error_set(fetch_error_set)
  );

  mctf_mc u_mc (
    .clk(clk),
    .rst(rst),
    .rst_gate(rst_gate),
    .scan_en(scan_en),
    .plane_width_0(plane_width_0),
    .plane_width_1(plane_width_1),
    .plane_width_2(plane_width_2),
    .plane_width_3(plane_width_3),
    .mc_ready(mc_ready),
    .admit(admit),
    .head_mv_x(head_mv_x),
    .head_mv_y(head_mv_y),
    .head_plane(head_plane),
    .head_bx(head_bx),
    .head_last(head_last),
    .head_first(head_first),
    .row_units(row_units),
    .read_request(read_request),
    .read_row(read_row),
    .read_lo(read_lo),
    .read_hi(read_hi),
    .read_word_enable(read_word_enable),
    .read_word_hi(read_word_hi),
    .read_first(read_first),
    .read_issued(read_issued),
    .read_data(window_data),
    .reader_seq(reader_seq),
    .reader_block(reader_block),
    .reader_active(reader_active),
    .reader_last(reader_last),
    .row_end(row_end),
    .cur_valid(cur_valid),
    .cur_ready(cur_ready_q),
    .cur_data(cur_data),
    .row_valid(row_valid),
    .row_index(row_index),
    .row_cur(row_cur),
    .row_mc(row_mc)
  );

  // Back end
  mctf_energy u_energy (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_index(row_index),
    .row_cur(row_cur),
    .row_mc(row_mc),
    .block_sum_valid(block_sum_valid),
    .class_valid(class_valid),
    .energy_class(energy_class),
    .energy_mean(energy_mean)
  );

  mctf_strength u_strength (
    .clk(clk),
    .rst(rst),
    .rst_gate(rst_gate),
    .scan_en(scan_en),
    .weight_write(weight_write),
    .weight_index(weight_index),
    .weight_data(weight_data),
    .weight_read_index(weight_read_index),
    .weight_read_data(weight_read_data),
    .class_valid(class_valid),
    .energy_class(energy_class),
    .energy_mean(energy_mean),
    .info_qp(info_qp),
    .lookup_weight(lookup_weight),
    .info_pop(info_pop),
    .record_valid(record_valid),
    .record_data(record_data)
  );

  mctf_blend_buffer u_blend_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_index(row_index),
    .row_cur(row_cur),
    .row_mc(row_mc),
    .block_sum_valid(block_sum_valid),
    .lookup_weight(lookup_weight),
    .read_enable(blend_read_enable),
    .read_slot(blend_read_slot),
    .read_row(blend_read_row),
    .read_cur(blend_read_cur),
    .read_mc(blend_read_mc),
    .read_weight(blend_read_weight)
  );

  mctf_blend u_blend (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .class_valid(class_valid),
    .read_enable(blend_read_enable),
    .read_slot(blend_read_slot),
    .read_row(blend_read_row),
    .read_cur(blend_read_cur),
    .read_mc(blend_read_mc),
    .read_weight(blend_read_weight),
    .slot_release(slot_release),
    .filt_valid(filt_valid_q),
    .filt_ready(filt_ready),
    .filt_data(filt_data),
    .block_done(block_done)
  );

  mctf_stats u_stats (
    .clk(clk),
    .rst(rst),
    .rst_gate(rst_gate),
    .scan_en(scan_en),
    .bank_claim(bank_claim),
    .bank_claim_index(bank_claim_index),
    .record_valid(record_valid),
    .record_data(record_data),
    .info_bx(info_bx),
    .info_last(info_last),
    .info_bank(info_bank),
    .bank_idle(bank_idle),
    .stat_valid(stat_valid_q),
    .stat_ready(stat_ready),
    .stat_data(stat_data)
  );

  // Register port
  mctf_regs u_regs (
    .cfg_clk(cfg_clk),
    .cfg_rst(cfg_rst),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata[12:0]),
    .reg_ack(reg_ack_q),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst(rst),
    .rst_gate(rst_gate),
    .scan_en(scan_en),
    .busy(busy),
    .fetch_error_set(fetch_error_set),
    .block_done(block_done),
    .plane_width_0(plane_width_0),
    .plane_width_1(plane_width_1),
    .plane_width_2(plane_width_2),
    .plane_width_3(plane_width_3),
    .weight_write(weight_write),
    .weight_index(weight_index),
    .weight_data(weight_data),
    .weight_read_index(weight_read_index),
    .weight_read_data(weight_read_data)
  );

endmodule
