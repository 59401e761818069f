// Descriptor queue and block admission. Descriptors wait in a four-entry queue, and the
// head is admitted once motion compensation can take it, fewer than four blocks hold
// blend-buffer slots and, for the first block of a block row, that row's statistics bank is
// idle. The decision is registered: in the next cycle motion compensation loads the head,
// the head is popped, the block's information enters the queue that the back end reads and,
// for a row's first block, the bank is claimed.
module mctf_desc (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        desc_valid,
  output logic        desc_ready,
  // The block row (by) and the reserved bits are not used inside.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] desc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        mc_ready,
  output logic        admit,
  output logic [7:0]  head_mv_x,
  output logic [5:0]  head_mv_y,
  output logic [1:0]  head_plane,
  output logic [7:0]  head_bx,
  output logic        head_last,
  output logic        head_first,

  output logic        row_admit,
  output logic        row_admit_seq,

  input  logic        slot_release,
  input  logic        info_pop,
  input  logic        block_done,
  output logic [5:0]  info_qp,
  output logic [7:0]  info_bx,
  output logic        info_last,
  output logic        info_bank,

  input  logic [1:0]  bank_idle,
  output logic        bank_claim,
  output logic        bank_claim_index,
  output logic        busy
);

  // Kept fields: last_in_row, qp, bx, plane, mv_y, mv_x
  logic [30:0] desc_fields;

  assign desc_fields = {desc_data[38:32], desc_data[23:0]};

  // Queue pointers
  logic        ready_q;
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [2:0]  count_q;
  logic        admit_q;
  logic        push;
  logic        pop;
  logic [1:0]  write_pointer_next;
  logic [2:0]  count_next;
  logic        ready_next;

  assign push = desc_valid & ready_q;
  assign pop = admit_q;
  assign write_pointer_next = write_pointer_q + 2'(push);
  assign count_next = count_q + 3'(push) - 3'(pop);
  assign ready_next = count_next != 3'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      ready_q <= ready_next;
      write_pointer_q <= write_pointer_next;
      read_pointer_q <= read_pointer_q + 2'(pop);
      count_q <= count_next;
    end
  end

  assign desc_ready = ready_q;

  // Queue entries
  // An entry is clocked in every cycle in which it is the write target and ready is high;
  // a load without desc_valid is not counted and is overwritten later.
  logic [30:0] entries [4];

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        enable_q;
    logic        entry_clk;
    logic [30:0] entry_q;

    always_ff @(posedge clk) begin
      enable_q <= ready_next & (write_pointer_next == 2'(e));
    end

    mctf_clock_gate u_gate_entry (
      .clk(clk),
      .enable(enable_q),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= desc_fields;
    end

    assign entries[e] = entry_q;
  end

  logic [30:0] head;

  assign head = entries[read_pointer_q];
  assign head_mv_x = head[7:0];
  assign head_mv_y = head[13:8];
  assign head_plane = head[15:14];
  assign head_bx = head[23:16];
  assign head_last = head[30];

  // Admission
  logic [2:0] slots_held_q;
  logic       row_seq_q;
  logic       row_first_q;
  logic       bank_ok;

  assign bank_ok = ~row_first_q | bank_idle[row_seq_q];
  assign head_first = row_first_q;
  assign admit = (count_q != 3'd0) & ~admit_q & mc_ready & (slots_held_q != 3'd4) & bank_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      admit_q <= 1'b0;
      slots_held_q <= 3'd0;
      row_seq_q <= 1'b0;
      row_first_q <= 1'b1;
      row_admit <= 1'b0;
    end else begin
      admit_q <= admit;
      slots_held_q <= slots_held_q + 3'(admit) - 3'(slot_release);
      if (admit) begin
        row_seq_q <= row_seq_q ^ head_last;
        row_first_q <= head_last;
      end
      row_admit <= admit & row_first_q;
    end
  end

  logic admit_seq_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      admit_seq_q <= 1'b0;
    end else if (admit) begin
      admit_seq_q <= row_seq_q;
    end
  end

  assign row_admit_seq = admit_seq_q;
  assign bank_claim = row_admit;
  assign bank_claim_index = admit_seq_q;

  // Block information for the back end: bank, last_in_row, bx, qp
  logic [1:0]  info_write_pointer_q;
  logic [1:0]  info_read_pointer_q;
  logic [15:0] infos [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      info_write_pointer_q <= 2'd0;
      info_read_pointer_q <= 2'd0;
    end else begin
      info_write_pointer_q <= info_write_pointer_q + 2'(admit);
      info_read_pointer_q <= info_read_pointer_q + 2'(info_pop);
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_info
    logic        enable_q;
    logic        info_clk;
    logic [15:0] info_q;

    always_ff @(posedge clk) begin
      enable_q <= admit & (info_write_pointer_q == 2'(e));
    end

    mctf_clock_gate u_gate_info (
      .clk(clk),
      .enable(enable_q),
      .test_enable(scan_en),
      .gated_clk(info_clk)
    );

    always_ff @(posedge info_clk) begin
      info_q <= {admit_seq_q, head[30], head[23:16], head[29:24]};
    end

    assign infos[e] = info_q;
  end

  assign {info_bank, info_last, info_bx, info_qp} = infos[info_read_pointer_q];

  // Blocks accepted and not yet finished
  // At most four blocks wait in the queue, four hold slots and a few more drain through the
  // blend output, so five bits never wrap.
  logic [4:0] open_blocks_q;
  logic [4:0] open_blocks_next;

  assign open_blocks_next = open_blocks_q + 5'(push) - 5'(block_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_blocks_q <= 5'd0;
      busy <= 1'b0;
    end else begin
      open_blocks_q <= open_blocks_next;
      busy <= open_blocks_next != 5'd0;
    end
  end

endmodule
