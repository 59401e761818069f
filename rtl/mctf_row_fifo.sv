// Compensated-row FIFO of eight rows and the current-row port. A window read that will
// produce a row takes a credit first, so the FIFO never overflows and motion compensation
// never stalls. cur_ready is raised only when an unclaimed row will be at the head in the next
// cycle, so every accepted current row leaves with its prediction one cycle later.
module mctf_row_fifo
  import mctf_pkg::*;
#(
  localparam int BEAT_BITS = BEATS > 1 ? $clog2(BEATS) : 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  write_valid,
  input  logic [BEAT_BITS-1:0]  write_beat,
  input  logic [8*LANES-1:0]    write_data,
  input  logic                  write_next_valid,
  input  logic [BEAT_BITS-1:0]  write_next_beat,

  input  logic                  reserve,
  output logic                  credit,

  input  logic                  cur_valid,
  output logic                  cur_ready,
  input  logic [127:0]          cur_data,

  output logic                  row_valid,
  output logic [3:0]            row_index,
  output logic [127:0]          row_cur,
  output logic [127:0]          row_mc
);

  // At 8 lanes a row takes two cycles downstream, so ready stays low in the cycle after a
  // transfer.
  localparam bit PACED = BEATS > 1;

  // Counters
  logic [2:0] write_pointer_q;
  logic [2:0] read_pointer_q;
  logic [3:0] rows_q;
  logic [3:0] reserved_q;
  logic       ready_q;
  logic       row_valid_q;
  logic [3:0] row_index_q;
  logic       row_written;
  logic       row_written_next;
  logic       transfer;
  logic [2:0] write_pointer_next;
  logic [3:0] rows_next;

  assign row_written = write_valid & (write_beat == BEAT_BITS'(BEATS - 1));
  assign row_written_next = write_next_valid & (write_next_beat == BEAT_BITS'(BEATS - 1));
  assign transfer = cur_valid & ready_q;
  assign write_pointer_next = write_pointer_q + 3'(row_written);
  assign rows_next = rows_q + 4'(row_written) - 4'(row_valid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= 3'd0;
      read_pointer_q <= 3'd0;
      rows_q <= 4'd0;
      reserved_q <= 4'd0;
      ready_q <= 1'b0;
      row_valid_q <= 1'b0;
      row_index_q <= 4'd0;
    end else begin
      write_pointer_q <= write_pointer_next;
      read_pointer_q <= read_pointer_q + 3'(row_valid_q);
      rows_q <= rows_next;
      reserved_q <= reserved_q + 4'(reserve) - 4'(row_valid_q);
      ready_q <= (rows_next + 4'(row_written_next) > 4'(transfer)) & ~(PACED & transfer);
      row_valid_q <= transfer;
      row_index_q <= row_index_q + 4'(row_valid_q);
    end
  end

  assign credit = reserved_q != 4'd8;
  assign cur_ready = ready_q;
  assign row_valid = row_valid_q;
  assign row_index = row_index_q;

  // Entries, one gate per row and beat
  logic [8*LANES-1:0] entries [8][BEATS];

  for (genvar e = 0; e < 8; e++) begin : g_entry
    for (genvar b = 0; b < BEATS; b++) begin : g_beat
      logic               enable_q;
      logic               entry_clk;
      logic [8*LANES-1:0] entry_q;

      always_ff @(posedge clk) begin
        enable_q <= write_next_valid & (write_next_beat == BEAT_BITS'(b)) & (write_pointer_next == 3'(e));
      end

      mctf_clock_gate u_gate_entry (
        .clk(clk),
        .enable(enable_q),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= write_data;
      end

      assign entries[e][b] = entry_q;
    end
  end

  for (genvar b = 0; b < BEATS; b++) begin : g_head
    assign row_mc[8*LANES*b +: 8*LANES] = entries[read_pointer_q][b];
  end

  // Current row register
  // It loads whenever cur_ready is high; without cur_valid the load is never used.
  logic cur_clk;

  mctf_clock_gate u_gate_cur (
    .clk(clk),
    .enable(ready_q),
    .test_enable(scan_en),
    .gated_clk(cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    row_cur <= cur_data;
  end

endmodule
