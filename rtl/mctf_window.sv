// Reference window: four 128 x 64 SRAMs holding four column groups (slots) of 32 rows.
// Fetch beats wait in a two-entry skid buffer and are written, one row of one group a cycle,
// once every block that can still read the replaced group's row has read it. Blocks are
// counted by position, so a block whose descriptor is late keeps its groups. Each slot tags
// the group being filled (rows below the fill pointer) and the group it replaces, and every
// read checks the tags for its own row, so a read never overtakes the fill.
module mctf_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [255:0] fetch_data,
  input  logic         fetch_last,

  input  logic         read_request,
  input  logic         read_first,
  input  logic [4:0]   read_row,
  input  logic [6:0]   read_lo,
  input  logic [6:0]   read_hi,
  input  logic [3:0]   read_word_enable,
  input  logic [3:0]   read_word_hi,
  output logic         read_issued,
  output logic [255:0] read_data,

  input  logic         reader_seq,
  input  logic [7:0]   reader_block,
  input  logic         reader_active,
  input  logic         reader_last,
  input  logic         row_end,

  input  logic         row_admit,
  input  logic         row_admit_seq,
  input  logic [8:0]   row_admit_units,
  output logic         fetch_error_set
);

  // Skid buffer
  logic       ready_q;
  logic [1:0] skid_count_q;
  logic       skid_write_q;
  logic       skid_read_q;
  logic       skid_push;
  logic       fill_write;
  logic [1:0] skid_count_next;
  logic       skid_write_next;
  logic       ready_next;
  logic       row_open_q;
  logic       row_open_next;

  assign skid_push = fetch_valid & ready_q;
  assign skid_count_next = skid_count_q + 2'(skid_push) - 2'(fill_write);
  assign skid_write_next = skid_write_q ^ skid_push;
  assign row_open_next = skid_push ? ~fetch_last : row_open_q;
  assign ready_next = (skid_count_next != 2'd2) & (fetch_valid | row_open_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      row_open_q <= 1'b0;
      skid_count_q <= 2'd0;
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      row_open_q <= row_open_next;
      skid_count_q <= skid_count_next;
      skid_write_q <= skid_write_next;
      skid_read_q <= skid_read_q ^ fill_write;
    end
  end

  assign fetch_ready = ready_q;

  // Between block rows ready rises only in the cycle after fetch_valid, so an idle port
  // clocks no entry. That costs one cycle at the start of a row and none inside it.
  logic [256:0] skid_entries [2];

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic         enable_q;
    logic         skid_clk;
    logic [256:0] skid_q;

    always_ff @(posedge clk) begin
      enable_q <= ready_next & (skid_write_next == 1'(e));
    end

    mctf_clock_gate u_gate_skid (
      .clk(clk),
      .enable(enable_q),
      .test_enable(scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_q <= {fetch_last, fetch_data};
    end

    assign skid_entries[e] = skid_q;
  end

  logic         head_valid;
  logic         head_last;
  logic [255:0] head_data;

  assign head_valid = skid_count_q != 2'd0;
  assign {head_last, head_data} = skid_entries[skid_read_q];

  // Fill position
  // fill_lead_q is the fill's block row minus the reader's, and at 2 the fill waits for the
  // reader to leave its row. It never goes negative, because a row's last block starts only
  // once the fill has left the row.
  logic [1:0] fill_slot_q;
  logic [4:0] fill_row_q;
  logic [7:0] fill_group_q;
  logic       fill_seq_q;
  logic [1:0] fill_lead_q;
  logic       group_done;
  logic       row_done;
  logic       fill_start;
  logic [1:0] fill_slot_next;
  logic [4:0] fill_row_next;

  assign group_done = fill_write & (fill_row_q == 5'd31);
  assign row_done = group_done & head_last;
  assign fill_start = fill_write & (fill_row_q == 5'd0);
  assign fill_slot_next = fill_slot_q + 2'(group_done);
  assign fill_row_next = fill_row_q + 5'(fill_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_slot_q <= 2'd0;
      fill_row_q <= 5'd0;
      fill_group_q <= 8'd0;
      fill_seq_q <= 1'b0;
      fill_lead_q <= 2'd0;
    end else begin
      fill_slot_q <= fill_slot_next;
      fill_row_q <= fill_row_next;
      if (group_done) begin
        fill_group_q <= head_last ? 8'd0 : fill_group_q + 8'd1;
      end
      fill_seq_q <= fill_seq_q ^ row_done;
      fill_lead_q <= fill_lead_q + 2'(row_done) - 2'(row_end);
    end
  end

  // Slot tags: {block-row parity, group}
  logic       new_valid_q [4];
  logic       old_valid_q [4];
  logic [7:0] new_tags [4];
  logic [7:0] old_tags [4];
  logic [5:0] pointer_q [4];
  logic [1:0] base_q [2];

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic       start;
    logic       new_valid_next;
    logic       old_valid_next;
    logic       new_seq_next;
    logic       old_seq_next;
    logic       enable_q;
    logic       tag_clk;
    logic [7:0] new_tag_q;
    logic [7:0] old_tag_q;

    assign start = fill_start & (fill_slot_q == 2'(s));
    assign new_valid_next = start | new_valid_q[s];
    assign old_valid_next = start ? new_valid_q[s] : old_valid_q[s];
    assign new_seq_next = start ? fill_seq_q : new_tag_q[7];
    assign old_seq_next = start ? new_tag_q[7] : old_tag_q[7];

    // Tags of a row that the reader has left are dropped.
    always_ff @(posedge clk) begin
      if (rst) begin
        new_valid_q[s] <= 1'b0;
        old_valid_q[s] <= 1'b0;
        pointer_q[s] <= 6'd0;
      end else begin
        new_valid_q[s] <= new_valid_next & ~(row_end & (new_seq_next == reader_seq));
        old_valid_q[s] <= old_valid_next & ~(row_end & (old_seq_next == reader_seq));
        if (fill_write & (fill_slot_q == 2'(s))) begin
          pointer_q[s] <= {1'b0, fill_row_q} + 6'd1;
        end
      end
    end

    // The gate stays open while a beat waits for row 0 of this slot.
    always_ff @(posedge clk) begin
      enable_q <= (fill_row_next == 5'd0) & (fill_slot_next == 2'(s)) & (skid_count_next != 2'd0);
    end

    mctf_clock_gate u_gate_tag (
      .clk(clk),
      .enable(enable_q),
      .test_enable(scan_en),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (start) begin
        old_tag_q <= new_tag_q;
        new_tag_q <= {fill_seq_q, fill_group_q[6:0]};
      end
    end

    assign new_tags[s] = new_tag_q;
    assign old_tags[s] = old_tag_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      base_q[0] <= 2'd0;
      base_q[1] <= 2'd0;
    end else if (fill_start & (fill_group_q == 8'd0)) begin
      base_q[fill_seq_q] <= fill_slot_q;
    end
  end

  // Group being replaced
  // It is the fill slot's current group until row 0 is written and its old group after
  // that, so it stays the same through the whole group. A copy is taken when the fill
  // moves to the next slot, which keeps the slot multiplexers out of the fill rule.
  logic       replaced_valid_q;
  logic [7:0] replaced_tag_q;
  logic       replaced_enable_q;
  logic       replaced_clk;
  logic       replaced_valid_next;

  logic       replaced_seq_next;

  assign replaced_valid_next = group_done ? new_valid_q[fill_slot_next] : replaced_valid_q;
  assign replaced_seq_next = group_done ? new_tags[fill_slot_next][7] : replaced_tag_q[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      replaced_valid_q <= 1'b0;
    end else begin
      replaced_valid_q <= replaced_valid_next & ~(row_end & (replaced_seq_next == reader_seq));
    end
  end

  always_ff @(posedge clk) begin
    replaced_enable_q <= fill_row_next == 5'd31;
  end

  mctf_clock_gate u_gate_replaced (
    .clk(clk),
    .enable(replaced_enable_q),
    .test_enable(scan_en),
    .gated_clk(replaced_clk)
  );

  always_ff @(posedge replaced_clk) begin
    if (group_done) begin
      replaced_tag_q <= new_tags[fill_slot_next];
    end
  end

  // Fill rule
  // Group g is read by blocks 2g - 2 to 2g + 3 of its row only.
  logic [6:0] replaced_group;
  logic [8:0] last_reader;
  logic [8:0] reader_position;
  logic       reader_on_last;
  logic       row_passed;
  logic       readers_done;
  logic       fill_allowed;

  assign replaced_group = replaced_tag_q[6:0];
  assign last_reader = {1'b0, replaced_group, 1'b1} + 9'd2;
  assign reader_position = {1'b0, reader_block};
  assign reader_on_last = reader_active & ((reader_position == last_reader) | reader_last);
  assign row_passed = (read_row > fill_row_q) | ((read_lo != replaced_group) & (read_hi != replaced_group));
  assign readers_done = (reader_position > last_reader) | (reader_on_last & row_passed);
  assign fill_allowed = ~replaced_valid_q | ((replaced_tag_q[7] == reader_seq) & readers_done);
  assign fill_write = head_valid & (fill_lead_q != 2'd2) & fill_allowed;

  // Read rule
  logic [1:0] slot_lo;
  logic [1:0] slot_hi;
  logic       lo_ready;
  logic       hi_ready;
  logic [7:0] paced_group;
  logic       paced;

  assign slot_lo = base_q[reader_seq] + read_lo[1:0];
  assign slot_hi = slot_lo + 2'd1;
  assign lo_ready = (new_valid_q[slot_lo] & (new_tags[slot_lo] == {reader_seq, read_lo})
                     & ({1'b0, read_row} < pointer_q[slot_lo]))
                  | (old_valid_q[slot_lo] & (old_tags[slot_lo] == {reader_seq, read_lo})
                     & ({1'b0, read_row} >= pointer_q[slot_lo]));
  assign hi_ready = (new_valid_q[slot_hi] & (new_tags[slot_hi] == {reader_seq, read_hi})
                     & ({1'b0, read_row} < pointer_q[slot_hi]))
                  | (old_valid_q[slot_hi] & (old_tags[slot_hi] == {reader_seq, read_hi})
                     & ({1'b0, read_row} >= pointer_q[slot_hi]));

  // Block bx starts only once group (bx >> 1) + 1 of its row is complete, whichever groups
  // it reads. In steady state that group is complete long before, but at the start of a
  // stream it keeps blocks from starting early and then waiting for the fill one by one.
  assign paced_group = {1'b0, reader_block[7:1]} + 8'd1;
  assign paced = ~read_first | (fill_lead_q != 2'd0) | (fill_group_q > paced_group);
  assign read_issued = read_request & paced & lo_ready & (hi_ready | (read_word_hi == 4'd0));

  // Storage
  for (genvar k = 0; k < 4; k++) begin : g_sram
    mctf_sram_window u_sram (
      .clk(clk),
      .write_enable(fill_write),
      .write_address({fill_slot_q, fill_row_q}),
      .write_data(head_data[64*k +: 64]),
      .read_enable(read_issued & read_word_enable[k]),
      .read_address({read_word_hi[k] ? slot_hi : slot_lo, read_row}),
      .read_data(read_data[64*k +: 64])
    );
  end

  // Framing check
  // A block row's group count comes from the width kept at its first admission. The row is
  // judged when its fetch_last is written, when its fill completes group NG - 1 without
  // fetch_last, or a cycle after its admission if the fill has already passed that group.
  logic [7:0] groups_admitted;
  logic [7:0] groups_fetched;
  logic       fetch_last_early;
  logic [1:0] mismatch;
  logic [1:0] overrun;

  assign groups_admitted = row_admit_units[8:1] + 8'(row_admit_units[0]);
  assign groups_fetched = fill_group_q + 8'd1;
  assign fetch_last_early = fill_write & head_last & (fill_row_q != 5'd31);

  for (genvar q = 0; q < 2; q++) begin : g_frame
    logic       fetched_q;
    logic       admitted_q;
    logic       admit_check_q;
    logic [7:0] expected_q;
    logic [7:0] fetched_count_q;
    logic       filling;
    logic       fetched_now;
    logic       admitted_now;
    logic       fetched;
    logic [7:0] count;

    assign filling = fill_seq_q == 1'(q);
    assign fetched_now = row_done & filling;
    assign admitted_now = row_admit & (row_admit_seq == 1'(q));
    assign fetched = fetched_q | fetched_now;
    assign count = fetched_q ? fetched_count_q : groups_fetched;
    assign mismatch[q] = fetched & admitted_q & (count != expected_q);
    assign overrun[q] = filling & ~fetched_q
                      & ((admitted_q & group_done & ~head_last & (groups_fetched == expected_q))
                         | (admit_check_q & (fill_group_q >= expected_q)));

    always_ff @(posedge clk) begin
      if (rst) begin
        fetched_q <= 1'b0;
        admitted_q <= 1'b0;
        admit_check_q <= 1'b0;
      end else begin
        fetched_q <= fetched & ~admitted_q;
        admitted_q <= admitted_now | (admitted_q & ~fetched);
        admit_check_q <= admitted_now;
      end
    end

    always_ff @(posedge clk) begin
      if (fetched_now) begin
        fetched_count_q <= groups_fetched;
      end
      if (admitted_now) begin
        expected_q <= groups_admitted;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_error_set <= 1'b0;
    end else begin
      fetch_error_set <= fetch_last_early | (mismatch != 2'b00) | (overrun != 2'b00);
    end
  end

endmodule
