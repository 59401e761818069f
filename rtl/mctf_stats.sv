// Statistics banks, each holding the records of one block row, streamed out on stat_*.
// A bank is owned from its row's first admission, takes the records at their block columns
// and streams them in block order once the last one is in, after the other bank has
// finished. Reads are issued against the free places of a two-entry output buffer, so
// stat_ready reaches only that buffer.
module mctf_stats (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_gate,
  input  logic        scan_en,
  input  logic        bank_claim,
  input  logic        bank_claim_index,
  input  logic        record_valid,
  input  logic [31:0] record_data,
  input  logic [7:0]  info_bx,
  input  logic        info_last,
  input  logic        info_bank,
  output logic [1:0]  bank_idle,
  output logic        stat_valid,
  input  logic        stat_ready,
  output logic [31:0] stat_data
);

  typedef enum logic [1:0] {
    IDLE,
    OWNED,
    FULL,
    STREAMING
  } bank_state_t;

  bank_state_t state_q [2];

  // Stream control
  logic issuing_q;
  logic stream_bank_q;
  logic [7:0] read_address_q;
  logic issue;
  logic issue_last;
  logic [7:0] stream_last;
  logic [1:0] start;

  // Output buffer
  logic pending_q;
  logic pending_bank_q;
  logic pending_last_q;
  logic head_valid_q;
  logic head_last_q;
  logic skid_valid_q;
  logic skid_last_q;
  logic pop;
  logic finish;

  assign pop = head_valid_q & stat_ready;
  assign finish = pop & head_last_q;

  // Banks
  logic [31:0] read_data [2];
  logic [7:0] last_address [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write;
    logic read;
    logic last_clk;
    logic [7:0] last_q;

    assign write = record_valid & (info_bank == 1'(bank));
    assign read = issue & (stream_bank_q == 1'(bank));

    mctf_sram_stats u_sram (
      .clk(clk),
      .enable(write | read),
      .write(write),
      .address(write ? info_bx : read_address_q),
      .write_data(record_data),
      .read_data(read_data[bank])
    );

    // Last column of the row, kept from its last record
    mctf_clock_gate u_gate_last (
      .clk(clk),
      .enable(record_valid),
      .test_enable(scan_en),
      .gated_clk(last_clk)
    );

    always_ff @(posedge last_clk) begin
      if (write && info_last) begin
        last_q <= info_bx;
      end
    end

    assign last_address[bank] = last_q;

    // A bank is written while it is owned and read while it streams, never both
    always @(posedge clk) begin
      if (!rst) begin
        assert (!(write && read));
      end
    end

    // Bank state
    always_ff @(posedge clk) begin
      if (rst) begin
        state_q[bank] <= IDLE;
      end else begin
        case (state_q[bank])
          IDLE: begin
            if (bank_claim && bank_claim_index == 1'(bank)) begin
              state_q[bank] <= OWNED;
            end
          end
          OWNED: begin
            if (write && info_last) begin
              state_q[bank] <= FULL;
            end
          end
          FULL: begin
            if (start[bank]) begin
              state_q[bank] <= STREAMING;
            end
          end
          STREAMING: begin
            if (finish && stream_bank_q == 1'(bank)) begin
              state_q[bank] <= IDLE;
            end
          end
        endcase
      end
    end

    assign bank_idle[bank] = state_q[bank] == IDLE;
  end

  // A full bank starts once the other bank has sent its last record
  assign start[0] = (state_q[0] == FULL) & (state_q[1] != STREAMING);
  assign start[1] = (state_q[1] == FULL) & (state_q[0] != STREAMING);

  // Read issue
  assign stream_last = last_address[stream_bank_q];
  assign issue_last = read_address_q == stream_last;
  assign issue = issuing_q & (2'(head_valid_q) + 2'(skid_valid_q) + 2'(pending_q) < 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing_q <= 1'b0;
      stream_bank_q <= 1'b0;
    end else if (start != 2'b00) begin
      issuing_q <= 1'b1;
      stream_bank_q <= start[1];
    end else if (issue && issue_last) begin
      issuing_q <= 1'b0;
    end
  end

  logic address_enable_q;
  logic address_clk;

  always_ff @(posedge clk) begin
    address_enable_q <= (start != 2'b00) | issuing_q | rst_gate;
  end

  mctf_clock_gate u_gate_address (
    .clk(clk),
    .enable(address_enable_q),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (rst) begin
      read_address_q <= '0;
    end else if (issue) begin
      read_address_q <= issue_last ? 8'd0 : read_address_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= issue;
    end
    pending_bank_q <= stream_bank_q;
    pending_last_q <= issue_last;
  end

  // Output buffer
  logic [31:0] arrival;
  logic head_takes_arrival;
  logic head_takes_skid;
  logic skid_takes_arrival;
  logic skid_valid_next;
  logic head_enable_q;
  logic head_clk;
  logic skid_clk;
  logic [31:0] skid_data_q;

  assign arrival = read_data[pending_bank_q];
  assign head_takes_arrival = pending_q & (~head_valid_q | (pop & ~skid_valid_q));
  assign head_takes_skid = pop & skid_valid_q;
  assign skid_takes_arrival = pending_q & head_valid_q & (~pop | skid_valid_q);
  assign skid_valid_next = skid_takes_arrival | (skid_valid_q & ~pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      head_valid_q <= pending_q | skid_valid_q | (head_valid_q & ~stat_ready);
      skid_valid_q <= skid_valid_next;
    end
    if (head_takes_skid) begin
      head_last_q <= skid_last_q;
    end else if (head_takes_arrival) begin
      head_last_q <= pending_last_q;
    end
    if (skid_takes_arrival) begin
      skid_last_q <= pending_last_q;
    end
  end

  always_ff @(posedge clk) begin
    head_enable_q <= issue | skid_valid_next;
  end

  mctf_clock_gate u_gate_head (
    .clk(clk),
    .enable(head_enable_q),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_takes_skid) begin
      stat_data <= skid_data_q;
    end else if (head_takes_arrival) begin
      stat_data <= arrival;
    end
  end

  mctf_clock_gate u_gate_skid (
    .clk(clk),
    .enable(pending_q),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (skid_takes_arrival) begin
      skid_data_q <= arrival;
    end
  end

  assign stat_valid = head_valid_q;

endmodule
