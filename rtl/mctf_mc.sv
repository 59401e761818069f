// Motion compensation. An admitted block's start column, groups, words, clamps and fractions
// are computed once into one of two parameter sets, so the next block loads while the current
// one is read and its 17 row reads follow with no gap. A cycle after each read the aligner
// picks LANES + 1 samples, the horizontal lanes weigh neighbours by fx, and the vertical
// lanes combine the row with the one above by fy into the compensated-row FIFO. The first
// read of a block only primes the vertical lanes, and at 8 lanes each row is worked in two
// halves over two cycles.
module mctf_mc
  import mctf_pkg::*;
#(
  localparam int BEAT_BITS = BEATS > 1 ? $clog2(BEATS) : 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_gate,
  input  logic         scan_en,

  // Widths are multiples of 16, so their low four bits are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]  plane_width_0,
  input  logic [12:0]  plane_width_1,
  input  logic [12:0]  plane_width_2,
  input  logic [12:0]  plane_width_3,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         mc_ready,
  input  logic         admit,
  input  logic [7:0]   head_mv_x,
  input  logic [5:0]   head_mv_y,
  input  logic [1:0]   head_plane,
  input  logic [7:0]   head_bx,
  input  logic         head_last,
  input  logic         head_first,
  output logic [8:0]   row_units,

  output logic         read_request,
  output logic         read_first,
  output logic [4:0]   read_row,
  output logic [6:0]   read_lo,
  output logic [6:0]   read_hi,
  output logic [3:0]   read_word_enable,
  output logic [3:0]   read_word_hi,
  input  logic         read_issued,
  input  logic [255:0] read_data,

  output logic         reader_seq,
  output logic [7:0]   reader_block,
  output logic         reader_active,
  output logic         reader_last,
  output logic         row_end,

  input  logic         cur_valid,
  output logic         cur_ready,
  input  logic [127:0] cur_data,

  output logic         row_valid,
  output logic [3:0]   row_index,
  output logic [127:0] row_cur,
  output logic [127:0] row_mc
);

  // Parameters of the queue head
  logic [8:0]        width_units;
  logic signed [9:0] column_unit;
  logic signed [9:0] last_unit;
  logic              left_out;
  logic              right_out;
  logic              end_left_out;
  logic              end_right_out;
  logic [8:0]        first_word;
  logic [8:0]        end_word;
  logic [1:0]        word_span;
  logic [1:0]        rotation;
  logic [3:0]        word_enable;
  logic [3:0]        word_hi;
  logic signed [5:0] select_start;
  logic [4:0]        select_limit;
  logic [3:0]        first_row;

  // Row width
  // A block row keeps the width that its plane had when its first block was admitted, so a
  // width written while the row is under way applies from the next row. It is registered in
  // the admission cycle, ahead of the block's parameters.
  logic [8:0] plane_units;
  logic [8:0] row_units_q;

  assign plane_units = head_plane == 2'd0 ? plane_width_0[12:4]
                     : head_plane == 2'd1 ? plane_width_1[12:4]
                     : head_plane == 2'd2 ? plane_width_2[12:4]
                     : plane_width_3[12:4];

  always_ff @(posedge clk) begin
    if (admit & head_first) begin
      row_units_q <= plane_units;
    end
  end

  assign width_units = row_units_q;
  assign row_units = row_units_q;

  // Columns in units of 16: the block starts at 16 column_unit + ix[3:0].
  assign column_unit = $signed({2'b00, head_bx}) + 10'($signed(head_mv_x[7:6]));
  assign last_unit = $signed({1'b0, width_units}) - 10'sd1;

  // Words (8 columns) of the clamped first column and of the column 16 to its right
  assign left_out = column_unit < 10'sd0;
  assign right_out = column_unit > last_unit;
  assign end_left_out = column_unit < -10'sd1;
  assign end_right_out = column_unit >= last_unit;
  assign first_word = left_out ? 9'd0
                    : right_out ? {last_unit[7:0], 1'b1}
                    : {column_unit[7:0], head_mv_x[5]};
  assign end_word = end_left_out ? 9'd0
                  : end_right_out ? {last_unit[7:0], 1'b1}
                  : {8'(column_unit + 10'sd1), head_mv_x[5]};

  // Words wb to wb + word_span are read, word wb + i from SRAM (wb + i) mod 4. A word
  // past SRAM 3 belongs to the next group.
  assign rotation = first_word[1:0];
  assign word_span = end_word[1:0] - first_word[1:0];

  for (genvar k = 0; k < 4; k++) begin : g_word
    logic [1:0] offset;

    assign offset = 2'(k) - rotation;
    assign word_enable[k] = offset <= word_span;
    assign word_hi[k] = word_enable[k] & (3'(rotation) + 3'(offset) > 3'd3);
  end

  // Sample n sits at clamp(select_start + n, 0, select_limit) within the words.
  // The limit only bites when the block reaches into the last 16 columns.
  assign select_start = left_out ? $signed({column_unit[1:0], head_mv_x[5:2]})
                      : right_out ? 6'sd7
                      : $signed({3'b000, head_mv_x[4:2]});
  assign select_limit = left_out ? 5'd31
                      : right_out ? 5'd7
                      : column_unit != last_unit ? 5'd31
                      : head_mv_x[5] ? 5'd7
                      : 5'd15;

  assign first_row = {~head_mv_y[5], head_mv_y[4:2]};

  // Parameter sets
  typedef struct packed {
    logic       last;
    logic [3:0] word_hi;
    logic [3:0] word_enable;
    logic [6:0] hi;
    logic [6:0] lo;
  } read_params_t;

  typedef struct packed {
    logic [1:0]        fy;
    logic [1:0]        fx;
    logic [4:0]        limit;
    logic signed [5:0] start;
    logic [1:0]        rotation;
  } align_params_t;

  read_params_t  head_read;
  align_params_t head_align;
  read_params_t  set_read [2];
  align_params_t set_align [2];
  logic [3:0]    set_first_row [2];
  logic          set_load_q [2];
  logic          set_valid_q [2];
  logic          load_set_q;

  assign head_read = {head_last, word_hi, word_enable, end_word[8:2], first_word[8:2]};
  assign head_align = {head_mv_y[1:0], head_mv_x[1:0], select_limit, select_start, rotation};

  for (genvar k = 0; k < 2; k++) begin : g_set
    logic          set_clk;
    read_params_t  read_q;
    align_params_t align_q;
    logic [3:0]    first_row_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        set_load_q[k] <= 1'b0;
      end else begin
        set_load_q[k] <= admit & (load_set_q == 1'(k));
      end
    end

    mctf_clock_gate u_gate_set (
      .clk(clk),
      .enable(set_load_q[k]),
      .test_enable(scan_en),
      .gated_clk(set_clk)
    );

    always_ff @(posedge set_clk) begin
      read_q <= head_read;
      align_q <= head_align;
      first_row_q <= first_row;
    end

    assign set_read[k] = read_q;
    assign set_align[k] = align_q;
    assign set_first_row[k] = first_row_q;
  end

  // Read sequencer
  logic                read_set_q;
  logic [4:0]          read_count_q;
  logic [4:0]          row_q;
  logic                active;
  logic                block_end;
  logic                next_loading;
  logic [3:0]          next_first_row;
  logic [4:0]          read_count_next;
  read_params_t        read_params;
  logic                aligner_free;
  logic                row_credit;
  logic                word_valid_q;
  logic [BEAT_BITS-1:0] word_beat_q;

  assign read_params = set_read[read_set_q];
  assign active = set_valid_q[read_set_q];
  assign block_end = read_issued & (read_count_q == 5'd16);
  assign next_loading = set_load_q[~read_set_q];
  assign next_first_row = next_loading ? first_row : set_first_row[~read_set_q];
  assign read_count_next = (block_end | ~active) ? 5'd0 : read_count_q + 5'(read_issued);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_set_q <= 1'b0;
      load_set_q <= 1'b0;
      set_valid_q[0] <= 1'b0;
      set_valid_q[1] <= 1'b0;
      read_count_q <= 5'd0;
    end else begin
      read_set_q <= read_set_q ^ block_end;
      load_set_q <= load_set_q ^ admit;
      for (int k = 0; k < 2; k++) begin
        if (set_load_q[k]) begin
          set_valid_q[k] <= 1'b1;
        end else if (block_end & (read_set_q == 1'(k))) begin
          set_valid_q[k] <= 1'b0;
        end
      end
      read_count_q <= read_count_next;
    end
  end

  // An idle sequencer takes the first row of whatever block loads next.
  always_ff @(posedge clk) begin
    if (~active) begin
      row_q <= {1'b0, first_row};
    end else if (block_end) begin
      row_q <= {1'b0, next_first_row};
    end else begin
      row_q <= row_q + 5'(read_issued);
    end
  end

  // Admission is registered, so a new block is asked for two reads before the current one ends.
  assign mc_ready = ~set_load_q[0] & ~set_load_q[1] & ~set_valid_q[~read_set_q]
                  & (~active | (read_count_q >= 5'd15));

  assign aligner_free = ~word_valid_q | (word_beat_q == BEAT_BITS'(BEATS - 1));
  assign read_request = active & ((read_count_q == 5'd0) | row_credit) & aligner_free;
  assign read_first = read_count_q == 5'd0;
  assign read_row = row_q;
  assign read_lo = read_params.lo;
  assign read_hi = read_params.hi;
  assign read_word_enable = read_params.word_enable;
  assign read_word_hi = read_params.word_hi;

  // Reader position in the block row
  logic       reader_seq_q;
  logic [7:0] reader_block_q;
  logic       block_enable_q;
  logic       block_clk;

  assign row_end = block_end & read_params.last;

  always_ff @(posedge clk) begin
    if (rst) begin
      reader_seq_q <= 1'b0;
    end else begin
      reader_seq_q <= reader_seq_q ^ row_end;
    end
  end

  // The block counter's gate opens whenever a block is at its last read.
  always_ff @(posedge clk) begin
    block_enable_q <= (read_count_next == 5'd16) | rst_gate;
  end

  mctf_clock_gate u_gate_block (
    .clk(clk),
    .enable(block_enable_q),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (rst | row_end) begin
      reader_block_q <= 8'd0;
    end else if (block_end) begin
      reader_block_q <= reader_block_q + 8'd1;
    end
  end

  assign reader_seq = reader_seq_q;
  assign reader_block = reader_block_q;
  assign reader_active = active;
  assign reader_last = read_params.last;

  // Read words, one cycle per beat
  logic                 word_first_q;
  logic                 word_set_q;
  align_params_t        word_fields;
  logic [8*(LANES+1)-1:0] aligned;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= read_issued | ~aligner_free;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      word_beat_q <= '0;
      word_first_q <= read_count_q == 5'd0;
      word_set_q <= read_set_q;
    end else if (~aligner_free) begin
      word_beat_q <= word_beat_q + BEAT_BITS'(1);
    end
  end

  assign word_fields = set_align[word_set_q];

  mctf_mc_aligner u_aligner (
    .read_data(read_data),
    .rotation(word_fields.rotation),
    .start(word_fields.start),
    .limit(word_fields.limit),
    .beat(word_beat_q),
    .samples(aligned)
  );

  // Aligned samples, with the fractions carried along
  logic                   align_valid_q;
  logic                   align_first_q;
  logic [BEAT_BITS-1:0]   align_beat_q;
  logic [8*(LANES+1)-1:0] align_samples_q;
  logic [1:0]             align_fx_q;
  logic [1:0]             align_fy_q;
  logic                   align_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      align_valid_q <= 1'b0;
    end else begin
      align_valid_q <= word_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    align_first_q <= word_first_q;
    align_beat_q <= word_beat_q;
  end

  mctf_clock_gate u_gate_align (
    .clk(clk),
    .enable(word_valid_q),
    .test_enable(scan_en),
    .gated_clk(align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_samples_q <= aligned;
    align_fx_q <= word_fields.fx;
    align_fy_q <= word_fields.fy;
  end

  // Horizontal lanes
  logic [10*LANES-1:0] horizontal;
  logic [2:0] left_weight;

  assign left_weight = 3'd4 - {1'b0, align_fx_q};

  for (genvar j = 0; j < LANES; j++) begin : g_horizontal
    assign horizontal[10*j +: 10] = 10'(left_weight) * 10'(align_samples_q[8*j +: 8])
                         + 10'(align_fx_q) * 10'(align_samples_q[8*j + 8 +: 8]);
  end

  // Horizontal results of this row and of the BEATS beats before it
  logic                 h_valid_q;
  logic                 h_first_q;
  logic [BEAT_BITS-1:0] h_beat_q;
  logic [10*LANES-1:0]  h_now_q;
  logic [10*LANES-1:0]  h_history_q [BEATS];
  logic [1:0]           h_fy_q;
  logic                 h_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      h_valid_q <= 1'b0;
    end else begin
      h_valid_q <= align_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    h_first_q <= align_first_q;
    h_beat_q <= align_beat_q;
  end

  mctf_clock_gate u_gate_h (
    .clk(clk),
    .enable(align_valid_q),
    .test_enable(scan_en),
    .gated_clk(h_clk)
  );

  always_ff @(posedge h_clk) begin
    h_now_q <= horizontal;
    h_history_q[0] <= h_now_q;
    for (int b = 1; b < BEATS; b++) begin
      h_history_q[b] <= h_history_q[b-1];
    end
    h_fy_q <= align_fy_q;
  end

  // Vertical lanes
  logic [8*LANES-1:0] compensated;
  logic [2:0]         upper_weight;

  assign upper_weight = 3'd4 - {1'b0, h_fy_q};

  for (genvar j = 0; j < LANES; j++) begin : g_vertical
    assign compensated[8*j +: 8] = 8'((12'(upper_weight) * 12'(h_history_q[BEATS-1][10*j +: 10])
                                      + 12'(h_fy_q) * 12'(h_now_q[10*j +: 10]) + 12'd8) >> 4);
  end

  // Compensated rows and current rows
  mctf_row_fifo u_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .write_valid(h_valid_q & ~h_first_q),
    .write_beat(h_beat_q),
    .write_data(compensated),
    .write_next_valid(align_valid_q & ~align_first_q),
    .write_next_beat(align_beat_q),
    .reserve(read_issued & (read_count_q != 5'd0)),
    .credit(row_credit),
    .cur_valid(cur_valid),
    .cur_ready(cur_ready),
    .cur_data(cur_data),
    .row_valid(row_valid),
    .row_index(row_index),
    .row_cur(row_cur),
    .row_mc(row_mc)
  );

endmodule
