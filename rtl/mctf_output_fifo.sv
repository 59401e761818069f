// Output FIFO of filtered rows, the filt_* port and the blend unit's row credits.
// A finished row goes straight to the output register when the FIFO is empty and the
// register is free, and into the FIFO otherwise. The blend unit reads a row only with a
// credit, and the credits cover every row from its read to its transfer, so the FIFO
// never overflows and filt_ready reaches nothing outside this module.
module mctf_output_fifo #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         row_issue,
  output logic         row_credit,
  input  logic         result_valid_next,
  input  logic [127:0] result_row,
  output logic         filt_valid,
  input  logic         filt_ready,
  output logic [127:0] filt_data,
  output logic         block_done
);

  // The output register holds one row besides the FIFO entries.
  localparam int CREDITS = DEPTH + 1;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  // Port handshake
  logic filt_valid_q;
  logic result_valid_q;
  logic transfer;
  logic output_free;

  assign transfer = filt_valid_q & filt_ready;
  assign output_free = ~filt_valid_q | filt_ready;

  // FIFO control
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [COUNT_BITS-1:0] fifo_count_q;
  logic [COUNT_BITS-1:0] fifo_count_next;
  logic fifo_empty;
  logic push;
  logic pop;

  assign fifo_empty = fifo_count_q == '0;
  assign pop = output_free & ~fifo_empty;
  assign push = result_valid_q & ~(output_free & fifo_empty);

  always_comb begin
    write_pointer_next = write_pointer_q;
    if (push) begin
      write_pointer_next = (write_pointer_q == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
    end
    read_pointer_next = read_pointer_q;
    if (pop) begin
      read_pointer_next = (read_pointer_q == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
    end
    fifo_count_next = fifo_count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid_q <= 1'b0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      fifo_count_q <= '0;
    end else begin
      result_valid_q <= result_valid_next;
      write_pointer_q <= write_pointer_next;
      read_pointer_q <= read_pointer_next;
      fifo_count_q <= fifo_count_next;
    end
  end

  // FIFO entries
  // A finished row is written into the entry at the write pointer even when it goes
  // straight to the output. That entry is free, and the write enable must be known a cycle
  // ahead, before filt_ready decides between the two paths.
  logic [DEPTH-1:0][127:0] entry_row;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic enable_q;
    logic entry_clk;
    logic [127:0] row_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= result_valid_next & (write_pointer_next == POINTER_BITS'(entry));
      end
    end

    mctf_clock_gate u_gate_entry (
      .clk(clk),
      .enable(enable_q),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row_q <= result_row;
    end

    assign entry_row[entry] = row_q;
  end

  // Output register
  // Its gate opens whenever a row could move in, and filt_ready then decides on the edge.
  logic output_enable_q;
  logic output_clk;
  logic [127:0] filt_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      filt_valid_q <= 1'b0;
      output_enable_q <= 1'b0;
    end else begin
      if (output_free) begin
        filt_valid_q <= ~fifo_empty | result_valid_q;
      end
      output_enable_q <= (fifo_count_next != '0) | result_valid_next;
    end
  end

  mctf_clock_gate u_gate_output (
    .clk(clk),
    .enable(output_enable_q),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_free) begin
      filt_data_q <= fifo_empty ? result_row : entry_row[read_pointer_q];
    end
  end

  assign filt_valid = filt_valid_q;
  assign filt_data = filt_data_q;

  // Row credits
  logic [COUNT_BITS-1:0] credits_q;
  logic [COUNT_BITS-1:0] credits_next;
  logic row_credit_q;

  assign credits_next = credits_q + COUNT_BITS'(row_issue) - COUNT_BITS'(transfer);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_q <= '0;
      row_credit_q <= 1'b0;
    end else begin
      credits_q <= credits_next;
      row_credit_q <= credits_next < COUNT_BITS'(CREDITS);
    end
  end

  assign row_credit = row_credit_q;

  // Block end
  logic [3:0] output_row_q;
  logic block_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_row_q <= 4'd0;
      block_done_q <= 1'b0;
    end else begin
      if (transfer) begin
        output_row_q <= output_row_q + 4'd1;
      end
      block_done_q <= transfer & (output_row_q == 4'd15);
    end
  end

  assign block_done = block_done_q;

endmodule
