// Self-checking top-level testbench of mctf. Each run, chosen by +test=, drives a
// case from tests/cases through the ports with its own stalls and resets, and
// compares every filtered row and record with the expected files in order. The
// first fault, including a protocol, reset or progress check, ends it with BENCH FAIL.
module mctf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // case memory sizes
  localparam int MAX_REGS = 1024;
  localparam int MAX_BLOCKS = 2048;
  localparam int MAX_ROWS = 16 * MAX_BLOCKS;
  localparam int MAX_BEATS = 32768;

  // limits of the checks
  localparam int STALL_LIMIT = 5000;
  localparam int REG_TIMEOUT = 200;
  localparam int SETTLE_CYCLES = 200;
  localparam int HANG_LIMIT = 2000;

  // reset state of a clock domain as seen at the ports
  localparam int UNKNOWN = 0;
  localparam int LIVE = 1;
  localparam int IN_RESET = 2;

  // random streams
  localparam int RNG_DESC = 0;
  localparam int RNG_CUR = 1;
  localparam int RNG_FETCH = 2;
  localparam int RNG_FILT = 3;
  localparam int RNG_STAT = 4;
  localparam int RNG_TEST = 5;
  localparam int RNG_PHASE = 6;
  localparam int RNG_REG = 7;

  // register numbers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_LANES = 8'h02;
  localparam logic [7:0] REG_BLOCKS = 8'h03;
  localparam logic [7:0] REG_WIDTH0 = 8'h08;
  localparam logic [7:0] REG_WEIGHT0 = 8'h40;
  localparam logic [31:0] ID_VALUE = 32'h4D435446;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic cfg_clk = 0;
  logic cfg_rst_n = 0;
  logic cur_valid = 0;
  logic cur_ready;
  logic [127:0] cur_data = 0;
  logic desc_valid = 0;
  logic desc_ready;
  logic [63:0] desc_data = 0;
  logic fetch_valid = 0;
  logic fetch_ready;
  logic [255:0] fetch_data = 0;
  logic fetch_last = 0;
  logic filt_valid;
  logic filt_ready = 0;
  logic [127:0] filt_data;
  logic stat_valid;
  logic stat_ready = 0;
  logic [31:0] stat_data;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [7:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  mctf dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cur_valid(cur_valid),
    .cur_ready(cur_ready),
    .cur_data(cur_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_data(fetch_data),
    .fetch_last(fetch_last),
    .filt_valid(filt_valid),
    .filt_ready(filt_ready),
    .filt_data(filt_data),
    .stat_valid(stat_valid),
    .stat_ready(stat_ready),
    .stat_data(stat_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  string case_dir = "tests/cases";
  int seed = 1;
  real clk_period = 0.941;
  real cfg_period = 5.0;
  bit failed = 0;
  int cycle = 0;

  function automatic void fail(string message);
    if (!failed) $display("BENCH FAIL: %s (test %s, clk cycle %0d, %0t ps)", message, test_name, cycle, $realtime);
    failed = 1;
    $finish;
  endfunction

  // random numbers
  logic [31:0] rng_state [8];

  function automatic logic [31:0] random_next(int stream);
    logic [31:0] x;
    x = rng_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_next(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    if (percent >= 100) return 1;
    return int'(random_next(stream) % 100) < percent;
  endfunction

  // clocks
  initial begin
    int period_ps;
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      if (clk_period <= 0.0) fail("bad +period_ns");
    end
    void'($value$plusargs("seed=%d", seed));
    period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    clk = 0;
    forever begin
      #((period_ps / 2) * 0.001);
      clk = 1;
      #((period_ps - period_ps / 2) * 0.001);
      clk = 0;
    end
  end

  // cfg_clk starts at a phase that follows the seed
  initial begin
    int phase_ps;
    string name;
    int run_seed;
    cfg_clk = 0;
    name = "workload";
    run_seed = 1;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", run_seed));
    phase_ps = 137 + ((run_seed * 7919 + name.len() * 613) % 4700);
    #(phase_ps * 0.001);
    forever begin
      cfg_clk = 1;
      #(cfg_period / 2.0);
      cfg_clk = 0;
      #(cfg_period / 2.0);
    end
  end

  // case data
  logic [39:0] case_regs [MAX_REGS];
  logic [63:0] case_desc [MAX_BLOCKS];
  logic [127:0] case_cur [MAX_ROWS];
  logic [256:0] case_fetch [MAX_BEATS];
  logic [127:0] case_filt [MAX_ROWS];
  logic [31:0] case_stat [MAX_BLOCKS];
  int case_counts [6];
  string case_name = "";
  logic [259:0] scratch [$];

  // Every line must hold exactly the stated number of hex digits, so a
  // truncated or reformatted file stops the run instead of passing short.
  task automatic read_hex(input string path, input int digits, input int expected);
    int fd;
    int line_number;
    string line;
    logic [259:0] value;
    int nibble;
    byte character;
    scratch.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      if (expected == 0) return;
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r" || line[line.len() - 1] == " "))
        line = line.substr(0, line.len() - 2);
      if (line.len() != digits) begin
        fail($sformatf("%s line %0d: %0d digits, expected %0d", path, line_number, line.len(), digits));
        return;
      end
      value = 0;
      for (int i = 0; i < digits; i++) begin
        character = line[i];
        if (character >= "0" && character <= "9") nibble = character - "0";
        else if (character >= "a" && character <= "f") nibble = character - "a" + 10;
        else if (character >= "A" && character <= "F") nibble = character - "A" + 10;
        else begin
          fail($sformatf("%s line %0d: not a hex digit", path, line_number));
          return;
        end
        value = (value << 4) | 260'(nibble);
      end
      scratch.push_back(value);
    end
    $fclose(fd);
    if (scratch.size() != expected)
      fail($sformatf("%s holds %0d lines, counts.hex says %0d", path, scratch.size(), expected));
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {case_dir, "/", name};
    read_hex({folder, "/counts.hex"}, 8, 6);
    foreach (case_counts[i]) case_counts[i] = int'(scratch[i]);
    if (case_counts[0] > MAX_REGS || case_counts[1] > MAX_BLOCKS || case_counts[2] > MAX_ROWS ||
        case_counts[3] > MAX_BEATS || case_counts[4] > MAX_ROWS || case_counts[5] > MAX_BLOCKS)
      fail($sformatf("case %s is larger than the bench memories", name));
    if (case_counts[2] != 16 * case_counts[1] || case_counts[4] != case_counts[2] || case_counts[5] != case_counts[1])
      fail($sformatf("case %s: counts do not agree (%0d blocks, %0d rows, %0d filtered, %0d records)",
                     name, case_counts[1], case_counts[2], case_counts[4], case_counts[5]));
    read_hex({folder, "/regs.hex"}, 10, case_counts[0]);
    foreach (scratch[i]) case_regs[i] = scratch[i][39:0];
    read_hex({folder, "/desc.hex"}, 16, case_counts[1]);
    foreach (scratch[i]) case_desc[i] = scratch[i][63:0];
    read_hex({folder, "/cur.hex"}, 32, case_counts[2]);
    foreach (scratch[i]) case_cur[i] = scratch[i][127:0];
    read_hex({folder, "/fetch.hex"}, 65, case_counts[3]);
    foreach (scratch[i]) case_fetch[i] = scratch[i][256:0];
    read_hex({folder, "/filt.hex"}, 32, case_counts[4]);
    foreach (scratch[i]) case_filt[i] = scratch[i][127:0];
    read_hex({folder, "/stat.hex"}, 8, case_counts[5]);
    foreach (scratch[i]) case_stat[i] = scratch[i][31:0];
    scratch.delete();
    case_name = name;
    $display("case %s: %0d register writes, %0d blocks, %0d fetch beats", name, case_counts[0], case_counts[1], case_counts[3]);
  endtask

  function automatic int class_of(logic [31:0] record);
    int mean;
    mean = int'(record[31:16]);
    if (mean < 2) return 0;
    for (int c = 7; c >= 1; c--) if (mean >= (1 << c)) return c;
    return 1;
  endfunction

  // reset state of each domain, from the pins as the clock edges see them
  int core_state = UNKNOWN;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int cfg_cycle = 0;
  int cfg_state = UNKNOWN;
  int cfg_low_edges = 0;
  int cfg_high_edges = 0;

  // the core domain is out of reset after this edge
  wire core_live_next = rst_n && core_high_edges >= 2;
  wire cfg_live_next = cfg_rst_n && cfg_high_edges >= 2;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_high_edges <= 0;
      core_low_edges <= core_low_edges + 1;
      if (core_low_edges == 2) core_state <= IN_RESET;
    end else begin
      core_low_edges <= 0;
      if (core_high_edges < 1000) core_high_edges <= core_high_edges + 1;
      if (core_high_edges == 2 && core_state == IN_RESET) core_state <= LIVE;
    end
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
    if (!cfg_rst_n) begin
      cfg_high_edges <= 0;
      cfg_low_edges <= cfg_low_edges + 1;
      if (cfg_low_edges == 2) cfg_state <= IN_RESET;
    end else begin
      cfg_low_edges <= 0;
      if (cfg_high_edges < 1000) cfg_high_edges <= cfg_high_edges + 1;
      if (cfg_high_edges == 2 && cfg_state == IN_RESET) cfg_state <= LIVE;
    end
  end

  // traffic control, written by the test sequence
  int epoch = 0;
  bit traffic_on = 0;
  bit check_outputs = 1;
  bit pass_through = 0;
  int desc_limit = 0;
  int cur_limit = 0;
  int fetch_limit = 0;
  int desc_release = 0;
  int cur_release = 0;
  int filt_expected = 0;
  int stat_expected = 0;
  int desc_duty = 100;
  int cur_duty = 100;
  int fetch_duty = 100;
  int filt_duty = 100;
  int stat_duty = 100;
  bit cur_alternate = 0;
  bit cur_pauses = 0;
  bit fetch_drops = 0;
  bit filt_holds = 0;
  bit stat_hold = 0;
  int cycle_limit = 400000;

  // traffic state, written by the ports below
  int desc_epoch = 0;
  int desc_sent = 0;
  int cur_epoch = 0;
  int cur_sent = 0;
  int cur_gap = 0;
  int cur_pause_row = 8;
  int fetch_epoch = 0;
  int fetch_sent = 0;
  int fetch_gap = 0;
  int fetch_drop_beat = -1;
  int filt_epoch = 0;
  int filt_got = 0;
  int filt_hold = 0;
  int filt_hold_row = 8;
  int first_valid_blocks = 0;
  int stat_epoch = 0;
  int stat_got = 0;
  int cur_last_cycle [MAX_BLOCKS];
  int first_valid_cycle [MAX_BLOCKS];
  int first_row_cycle [MAX_BLOCKS];

  // descriptor source
  always @(posedge clk) begin
    bit moved;
    int next;
    moved = desc_valid && desc_ready && core_state == LIVE;
    next = desc_sent + int'(moved);
    if (epoch != desc_epoch) begin
      desc_epoch <= epoch;
      desc_sent <= 0;
      desc_valid <= 0;
    end else begin
      desc_sent <= next;
      if (core_state == IN_RESET && !core_live_next) desc_valid <= 0;
      else if (desc_valid && !moved) desc_valid <= 1;
      else if (traffic_on && core_live_next && next < desc_limit && next < desc_release && chance(RNG_DESC, desc_duty)) begin
        desc_valid <= 1;
        desc_data <= case_desc[next];
      end else desc_valid <= 0;
    end
  end

  // current rows
  always @(posedge clk) begin
    bit moved;
    int next;
    int gap;
    moved = cur_valid && cur_ready && core_state == LIVE;
    next = cur_sent + int'(moved);
    gap = cur_gap > 0 ? cur_gap - 1 : 0;
    if (epoch != cur_epoch) begin
      cur_epoch <= epoch;
      cur_sent <= 0;
      cur_valid <= 0;
      gap = 0;
    end else begin
      cur_sent <= next;
      if (moved) begin
        if (next % 16 == 0) cur_last_cycle[next / 16 - 1] <= cycle;
        if (next % 16 == 1) cur_pause_row <= random_range(RNG_CUR, 2, 14);
        if (cur_alternate) gap = 1;
        if (cur_pauses && next % 16 == cur_pause_row) gap = random_range(RNG_CUR, 10, 30);
      end
      if (core_state == IN_RESET && !core_live_next) cur_valid <= 0;
      else if (cur_valid && !moved) cur_valid <= 1;
      else if (traffic_on && core_live_next && gap == 0 && next < cur_limit && next / 16 < cur_release && chance(RNG_CUR, cur_duty)) begin
        cur_valid <= 1;
        cur_data <= case_cur[next];
      end else cur_valid <= 0;
    end
    cur_gap <= gap;
  end

  // window fetch
  always @(posedge clk) begin
    bit moved;
    int next;
    int gap;
    moved = fetch_valid && fetch_ready && core_state == LIVE;
    next = fetch_sent + int'(moved);
    gap = fetch_gap > 0 ? fetch_gap - 1 : 0;
    if (epoch != fetch_epoch) begin
      fetch_epoch <= epoch;
      fetch_sent <= 0;
      fetch_valid <= 0;
      fetch_drop_beat <= -1;
      gap = 0;
    end else begin
      fetch_sent <= next;
      // a drop of 10 to 20 cycles in the middle of every third group
      if (moved && fetch_drops && next % 32 == 1 && (next / 32) % 3 == 1)
        fetch_drop_beat <= next - 1 + random_range(RNG_FETCH, 4, 27);
      if (moved && fetch_drops && next == fetch_drop_beat) gap = random_range(RNG_FETCH, 10, 20);
      if (core_state == IN_RESET && !core_live_next) fetch_valid <= 0;
      else if (fetch_valid && !moved) fetch_valid <= 1;
      else if (traffic_on && core_live_next && gap == 0 && next < fetch_limit && chance(RNG_FETCH, fetch_duty)) begin
        fetch_valid <= 1;
        fetch_data <= case_fetch[next][255:0];
        fetch_last <= case_fetch[next][256];
      end else fetch_valid <= 0;
    end
    fetch_gap <= gap;
  end

  // filtered rows
  always @(posedge clk) begin
    bit moved;
    int block;
    int row;
    int hold;
    logic [127:0] expected;
    moved = filt_valid && filt_ready && core_state == LIVE;
    hold = filt_hold > 0 ? filt_hold - 1 : 0;
    if (epoch != filt_epoch) begin
      filt_epoch <= epoch;
      filt_got <= 0;
      first_valid_blocks <= 0;
      hold = 0;
    end else begin
      if (filt_valid && core_state == LIVE && filt_got == 16 * first_valid_blocks && first_valid_blocks < MAX_BLOCKS) begin
        first_valid_cycle[first_valid_blocks] <= cycle;
        first_valid_blocks <= first_valid_blocks + 1;
      end
      if (moved) begin
        block = filt_got / 16;
        row = filt_got % 16;
        if (check_outputs) begin
          if (filt_got >= filt_expected)
            fail($sformatf("unexpected filtered row after the %0d expected ones, data %h", filt_expected, filt_data));
          expected = pass_through ? case_cur[filt_got] : case_filt[filt_got];
          if (filt_data !== expected) begin
            for (int i = 0; i < 16; i++)
              if (filt_data[8 * i +: 8] !== expected[8 * i +: 8]) begin
                fail($sformatf("case %s block %0d row %0d sample %0d: filtered %h, expected %h (row %h, expected %h)",
                               case_name, block, row, i, filt_data[8 * i +: 8], expected[8 * i +: 8], filt_data, expected));
                break;
              end
          end
          if (cur_sent < 16 * (block + 1))
            fail($sformatf("block %0d row %0d left before the last current row of its block was accepted", block, row));
        end
        if (row == 0 && block < MAX_BLOCKS) first_row_cycle[block] <= cycle;
        if (filt_holds && row + 1 == filt_hold_row) hold = random_range(RNG_FILT, 20, 40);
        if (row == 15) filt_hold_row <= random_range(RNG_FILT, 2, 13);
        filt_got <= filt_got + 1;
      end
    end
    filt_ready <= hold == 0 && chance(RNG_FILT, filt_duty);
    filt_hold <= hold;
  end

  // statistics records
  always @(posedge clk) begin
    bit moved;
    logic [31:0] expected;
    moved = stat_valid && stat_ready && core_state == LIVE;
    if (epoch != stat_epoch) begin
      stat_epoch <= epoch;
      stat_got <= 0;
    end else if (moved) begin
      if (check_outputs) begin
        if (stat_got >= stat_expected)
          fail($sformatf("unexpected statistics record %h after the %0d expected ones", stat_data, stat_expected));
        expected = case_stat[stat_got];
        if (pass_through) expected[15:7] = 9'd256;
        if (stat_data !== expected)
          fail($sformatf("case %s record of block %0d: %h (mean %0d, w %0d, qp %0d), expected %h (mean %0d, w %0d, qp %0d)",
                         case_name, stat_got, stat_data, stat_data[31:16], stat_data[15:7], stat_data[6:1],
                         expected, expected[31:16], expected[15:7], expected[6:1]));
      end
      stat_got <= stat_got + 1;
    end
    stat_ready <= !stat_hold && chance(RNG_STAT, stat_duty);
  end

  // Ready, valid and acknowledge outputs may change only on their own clock's edges, also when a
  // reset pin falls between edges, so a neighbour that is not reset never sees them move mid-cycle.
  realtime clk_edge_time = 0;
  realtime cfg_clk_edge_time = 0;
  always @(posedge clk) clk_edge_time = $realtime;
  always @(posedge cfg_clk) cfg_clk_edge_time = $realtime;

  always @(cur_ready or desc_ready or fetch_ready or filt_valid or stat_valid) begin
    if ($realtime > 0 && $realtime != clk_edge_time)
      fail($sformatf("a ready or valid output changed between clk edges (cur_ready %b desc_ready %b fetch_ready %b filt_valid %b stat_valid %b)",
                     cur_ready, desc_ready, fetch_ready, filt_valid, stat_valid));
  end

  always @(reg_ack) begin
    if ($realtime > 0 && $realtime != cfg_clk_edge_time)
      fail("reg_ack changed between cfg_clk edges");
  end

  // core port checks
  logic previous_filt_valid = 0;
  logic previous_filt_ready = 0;
  logic [127:0] previous_filt_data = 0;
  logic previous_stat_valid = 0;
  logic previous_stat_ready = 0;
  logic [31:0] previous_stat_data = 0;
  int idle_cycles = 0;

  always @(posedge clk) begin
    bit progress;
    bit outstanding;
    if (core_state == IN_RESET) begin
      if (cur_ready !== 1'b0 || desc_ready !== 1'b0 || fetch_ready !== 1'b0 || filt_valid !== 1'b0 || stat_valid !== 1'b0)
        fail($sformatf("core in reset but cur_ready %b desc_ready %b fetch_ready %b filt_valid %b stat_valid %b",
                       cur_ready, desc_ready, fetch_ready, filt_valid, stat_valid));
    end
    if (core_state == LIVE) begin
      if ($isunknown({cur_ready, desc_ready, fetch_ready, filt_valid, stat_valid}))
        fail("unknown ready or valid output after reset");
      if (filt_valid && $isunknown(filt_data)) fail("unknown filt_data while filt_valid");
      if (stat_valid && $isunknown(stat_data)) fail("unknown stat_data while stat_valid");
      if (previous_filt_valid && !previous_filt_ready && (filt_valid !== 1'b1 || filt_data !== previous_filt_data))
        fail($sformatf("filt_valid fell or filt_data changed before the transfer (row %0d)", filt_got));
      if (previous_stat_valid && !previous_stat_ready && (stat_valid !== 1'b1 || stat_data !== previous_stat_data))
        fail($sformatf("stat_valid fell or stat_data changed before the transfer (record %0d)", stat_got));
    end
    previous_filt_valid <= filt_valid && core_state == LIVE;
    previous_filt_ready <= filt_ready;
    previous_filt_data <= filt_data;
    previous_stat_valid <= stat_valid && core_state == LIVE;
    previous_stat_ready <= stat_ready;
    previous_stat_data <= stat_data;

    // watchdog
    progress = (cur_valid && cur_ready) || (desc_valid && desc_ready) || (fetch_valid && fetch_ready) ||
               (filt_valid && filt_ready) || (stat_valid && stat_ready);
    outstanding = traffic_on && ((check_outputs && (filt_got < filt_expected || stat_got < stat_expected)) ||
                                 desc_valid || cur_valid || fetch_valid);
    idle_cycles <= (progress || !outstanding) ? 0 : idle_cycles + 1;
    if (idle_cycles >= STALL_LIMIT)
      fail($sformatf("no transfer for %0d cycles: %0d of %0d descriptors, %0d of %0d rows, %0d of %0d beats sent, %0d of %0d rows and %0d of %0d records received",
                     STALL_LIMIT, desc_sent, desc_limit, cur_sent, cur_limit, fetch_sent, fetch_limit,
                     filt_got, filt_expected, stat_got, stat_expected));
    if (cycle >= cycle_limit) fail($sformatf("run longer than %0d cycles", cycle_limit));
  end

  // register port checks
  logic previous_ack = 0;
  logic previous_req = 0;
  logic [31:0] previous_rdata = 0;

  always @(posedge cfg_clk) begin
    if (cfg_state == IN_RESET && reg_ack !== 1'b0) fail("reg_ack high while the register port is in reset");
    if (cfg_state == LIVE) begin
      if ($isunknown(reg_ack)) fail("unknown reg_ack after reset");
      if (reg_ack && $isunknown(reg_rdata)) fail("unknown reg_rdata while reg_ack");
      // the requester only drops reg_req early when it is reset itself
      if (cfg_rst_n && reg_ack && !previous_ack && !reg_req) fail("reg_ack rose with no request");
      if (cfg_rst_n && previous_ack && previous_req && reg_req && !reg_ack) fail("reg_ack fell while reg_req was high");
      if (cfg_rst_n && previous_ack && previous_req && reg_ack && reg_rdata !== previous_rdata)
        fail("reg_rdata changed while reg_ack was high");
    end
    previous_ack <= reg_ack && cfg_state == LIVE;
    previous_req <= reg_req;
    previous_rdata <= reg_rdata;
  end

  // register access
  bit reg_abort = 0;
  int reg_access_cycles = 0;

  // A flop can see a nonblocking write that a suspended process makes at the
  // same edge in this simulator, so the register port is driven a little later.
  task automatic cfg_skew();
    #(cfg_period * 0.1);
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit aborted, input bit at_edge = 0);
    int waited;
    int start;
    aborted = 0;
    read_data = 0;
    if (!at_edge) @(posedge cfg_clk);
    cfg_skew();
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    start = cfg_cycle;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (reg_abort) begin
        aborted = 1;
        break;
      end
      if (reg_ack) break;
      waited++;
      if (waited > REG_TIMEOUT) fail($sformatf("no reg_ack for register %02h within %0d cfg_clk cycles", address, REG_TIMEOUT));
    end
    if (!aborted) begin
      read_data = reg_rdata;
      if (write && reg_rdata !== 32'd0) fail($sformatf("reg_rdata %h after a write to register %02h", reg_rdata, address));
      // hold the request a little longer now and then
      repeat (random_range(RNG_REG, 0, 3) == 0 ? random_range(RNG_REG, 1, 2) : 0) begin
        @(posedge cfg_clk);
        if (reg_abort) begin
          aborted = 1;
          break;
        end
      end
    end
    // the address and data need only be valid with the request, so scramble them
    cfg_skew();
    reg_req = 0;
    reg_write = random_range(RNG_REG, 0, 1) == 1;
    reg_addr = 8'(random_next(RNG_REG));
    reg_wdata = random_next(RNG_REG);
    if (aborted) return;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (reg_abort) begin
        aborted = 1;
        return;
      end
      if (!reg_ack) break;
      waited++;
      if (waited > REG_TIMEOUT) fail($sformatf("reg_ack for register %02h did not fall within %0d cfg_clk cycles", address, REG_TIMEOUT));
    end
    reg_access_cycles = cfg_cycle - start;
  endtask

  task automatic reg_write_value(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit aborted;
    reg_access(1, address, data, ignored, aborted);
    if (aborted) fail("register write aborted");
  endtask

  task automatic reg_read_value(input logic [7:0] address, output logic [31:0] data);
    bit aborted;
    reg_access(0, address, 0, data, aborted);
    if (aborted) fail("register read aborted");
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read_value(address, value);
    if (value !== expected) fail($sformatf("register %02h (%s) reads %h, expected %h", address, what, value, expected));
  endtask

  task automatic program_case();
    for (int i = 0; i < case_counts[0]; i++) reg_write_value(case_regs[i][39:32], case_regs[i][31:0]);
  endtask

  // the entries of the weight table that the case's blocks read
  bit weight_used [64];

  task automatic find_used_weights();
    foreach (weight_used[i]) weight_used[i] = 0;
    for (int k = 0; k < case_counts[1]; k++)
      weight_used[8 * class_of(case_stat[k]) + int'(case_stat[k][6:4])] = 1;
  endtask

  function automatic logic [31:0] programmed_value(logic [7:0] address, logic [31:0] reset_value, logic [31:0] mask);
    logic [31:0] value;
    value = reset_value;
    for (int i = 0; i < case_counts[0]; i++) if (case_regs[i][39:32] == address) value = case_regs[i][31:0] & mask;
    return value;
  endfunction

  // traffic
  task automatic start_traffic(input int blocks, input bit hold_back = 0);
    int rows;
    int row_blocks;
    int beats;
    int lasts;
    rows = 0;
    row_blocks = 0;
    for (int k = 0; k < blocks; k++)
      if (case_desc[k][38]) begin
        rows++;
        row_blocks = k + 1;
      end
    // a block row cut short still gets all of its beats
    lasts = row_blocks == blocks ? rows : rows + 1;
    beats = 0;
    for (int i = 0; i < case_counts[3] && lasts > 0; i++) begin
      beats = i + 1;
      if (case_fetch[i][256]) lasts--;
    end
    if (blocks == 0) beats = 0;
    epoch <= epoch + 1;
    traffic_on <= 1;
    desc_limit <= blocks;
    cur_limit <= 16 * blocks;
    fetch_limit <= beats;
    desc_release <= hold_back ? 0 : MAX_BLOCKS;
    cur_release <= hold_back ? 0 : MAX_BLOCKS;
    filt_expected <= 16 * blocks;
    stat_expected <= row_blocks;
    wait (desc_epoch == epoch && cur_epoch == epoch && fetch_epoch == epoch && filt_epoch == epoch && stat_epoch == epoch);
  endtask

  task automatic wait_traffic_done(input bit whole_case = 1);
    wait (filt_got >= filt_expected && stat_got >= stat_expected && epoch == filt_epoch && epoch == stat_epoch);
    repeat (SETTLE_CYCLES) @(posedge clk);
    if (whole_case && (desc_sent != desc_limit || cur_sent != cur_limit || fetch_sent != fetch_limit))
      fail($sformatf("outputs complete but only %0d of %0d descriptors, %0d of %0d rows and %0d of %0d beats were taken",
                     desc_sent, desc_limit, cur_sent, cur_limit, fetch_sent, fetch_limit));
    $display("case %s: %0d filtered rows and %0d records checked by cycle %0d", case_name, filt_got, stat_got, cycle);
  endtask

  task automatic stop_traffic();
    @(posedge clk);
    traffic_on <= 0;
    @(posedge clk);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    program_case();
    @(posedge clk);
    start_traffic(case_counts[1]);
    wait_traffic_done();
    stop_traffic();
    reg_expect(REG_STATUS, 0, "STATUS after a clean case");
  endtask

  // resets at a random phase of their own clock
  task automatic core_reset_pulse(input int cycles = 8, input bit after_cfg = 0);
    @(posedge clk);
    #(clk_period * (0.05 + 0.9 * real'(random_range(RNG_PHASE, 0, 1000)) / 1000.0));
    rst_n = 0;
    #(clk_period * cycles);

    // with both pins low, rst_n rises one clk cycle or a little more after cfg_rst_n
    if (after_cfg) begin
      wait (cfg_rst_n === 1'b0);
      wait (cfg_rst_n === 1'b1);
      #(clk_period * (1.0 + 0.1 * real'(random_range(RNG_PHASE, 0, 1000)) / 1000.0));
    end
    rst_n = 1;
  endtask

  // A requester that is reset with the block drops its request at once and may drive anything on
  // the other lines: the sweep makes them a write of 0x1FF to a decoy register, which the block
  // must never perform.
  bit requester_scrambles = 0;
  logic [7:0] requester_decoy = 0;

  task automatic cfg_reset_pulse(input int cycles = 4, input bit at_edge = 0, input real phase = -1.0);
    if (!at_edge) @(posedge cfg_clk);
    #(cfg_period * (phase >= 0.0 ? phase : 0.05 + 0.8 * real'(random_range(RNG_PHASE, 0, 1000)) / 1000.0));
    cfg_rst_n = 0;
    reg_abort = 1;
    if (requester_scrambles) begin
      reg_req = 0;
      reg_write = 1;
      reg_addr = requester_decoy;
      reg_wdata = 32'h1FF;
    end
    #(cfg_period * cycles);
    cfg_rst_n = 1;
  endtask

  task automatic wait_core_in_reset();
    wait (core_state == IN_RESET);
  endtask

  // returns on the edge at which the core leaves reset
  task automatic wait_core_release_edge();
    do @(posedge clk); while (!(rst_n && core_high_edges == 2));
  endtask

  task automatic wait_cfg_release_edge();
    do @(posedge cfg_clk); while (!(cfg_rst_n && cfg_high_edges == 2));
  endtask

  int lanes = 16;
  int block_time = 17;

  task automatic read_lanes();
    logic [31:0] value;
    reg_read_value(REG_LANES, value);
    if (value != 8 && value != 16) fail($sformatf("LANES reads %0d", value));
    lanes = int'(value);
    block_time = 17 * 16 / lanes;
  endtask

  task automatic finish_pass();
    if (failed) return;
    $display("BENCH PASS");
    $finish;
  endtask

  // runs

  task automatic test_workload();
    real block_cycles;
    int latency;
    int worst_block;
    int blocks;
    load_case("workload");
    program_case();
    @(posedge clk);
    start_traffic(case_counts[1]);
    $display("FIGURE traffic_from_ns %0.1f", $realtime);
    wait (filt_got >= filt_expected && stat_got >= stat_expected && epoch == filt_epoch);
    $display("FIGURE traffic_to_ns %0.1f", $realtime);
    wait_traffic_done();
    blocks = case_counts[1];
    if (blocks < 2) fail("workload needs at least two blocks");
    block_cycles = real'(first_row_cycle[blocks - 1] - first_row_cycle[0]) / real'(blocks - 1);
    latency = 0;
    worst_block = 0;
    for (int k = 0; k < blocks; k++)
      if (first_valid_cycle[k] - cur_last_cycle[k] > latency) begin
        latency = first_valid_cycle[k] - cur_last_cycle[k];
        worst_block = k;
      end
    $display("FIGURE block_cycles %0.2f", block_cycles);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE latency_cycles %0d", latency);
    $display("largest latency at block %0d", worst_block);
    if (block_cycles > 17.0 * 16.0 / real'(lanes) + 0.5)
      fail($sformatf("block_cycles %0.2f above %0.2f", block_cycles, 17.0 * 16.0 / real'(lanes) + 0.5));
    if (latency > 15) fail($sformatf("latency %0d cycles at block %0d, above 15", latency, worst_block));
  endtask

  task automatic test_idle();
    logic [31:0] value;
    int end_cycle;
    load_case("workload");
    program_case();
    @(posedge clk);
    start_traffic(0);
    end_cycle = cycle + 5000;
    $display("FIGURE traffic_from_ns %0.1f", $realtime);
    while (cycle < end_cycle) begin
      reg_read_value(REG_STATUS, value);
      if (value !== 32'd0) fail($sformatf("STATUS reads %h with no traffic", value));
    end
    $display("FIGURE traffic_to_ns %0.1f", $realtime);
    reg_expect(REG_BLOCKS, 0, "BLOCKS after idle");
    if (filt_got != 0 || stat_got != 0) fail("output with no traffic");
  endtask

  task automatic test_one_in_eight();
    load_case("small");
    program_case();
    @(posedge clk);
    start_traffic(case_counts[1], 1);
    $display("FIGURE traffic_from_ns %0.1f", $realtime);
    for (int k = 0; k < case_counts[1]; k++) begin
      desc_release <= k + 1;
      cur_release <= k + 1;
      repeat (8 * block_time) @(posedge clk);
    end
    wait (filt_got >= filt_expected && stat_got >= stat_expected);
    $display("FIGURE traffic_to_ns %0.1f", $realtime);
    wait_traffic_done();
  endtask

  // new duty cycles for every port every few hundred cycles
  bit vary_duties = 0;
  int duty_choices [5] = '{100, 85, 60, 35, 12};

  always @(posedge clk) begin
    int countdown;
    if (!vary_duties) countdown = 0;
    else if (countdown > 0) countdown--;
    else begin
      countdown = random_range(RNG_TEST, 100, 400);
      desc_duty <= duty_choices[random_range(RNG_TEST, 0, 4)];
      cur_duty <= duty_choices[random_range(RNG_TEST, 0, 4)];
      fetch_duty <= duty_choices[random_range(RNG_TEST, 0, 4)];
      filt_duty <= duty_choices[random_range(RNG_TEST, 0, 4)];
      stat_duty <= duty_choices[random_range(RNG_TEST, 0, 4)];
    end
  end

  // odd seeds run small and even seeds edges
  task automatic test_stalls();
    int third_row;
    int rows;
    load_case(seed % 2 == 0 ? "edges" : "small");
    program_case();
    @(posedge clk);
    vary_duties <= 1;
    start_traffic(case_counts[1]);

    // Hold the first row's records until the row after next is due. Its
    // blocks must then wait for their statistics bank and take no current row.
    third_row = 0;
    rows = 0;
    while (rows < 2) begin
      if (case_desc[third_row][38]) rows++;
      third_row++;
    end
    wait (stat_valid && core_state == LIVE);
    stat_hold <= 1;
    wait (cur_sent >= 16 * third_row);
    repeat (20 * block_time) @(posedge clk);
    if (stat_got > 1) fail($sformatf("%0d records left while stat_ready was low", stat_got));
    if (cur_sent != 16 * third_row)
      fail($sformatf("block %0d took current rows while the statistics bank of its row was full", third_row));
    stat_hold <= 0;
    wait_traffic_done();
  endtask

  task automatic test_late_cur();
    load_case("small");
    program_case();
    @(posedge clk);
    cur_alternate <= 1;
    start_traffic(case_counts[1]);
    wait (cur_sent >= case_counts[2] / 3);
    @(posedge clk);
    cur_alternate <= 0;
    cur_pauses <= 1;
    wait_traffic_done();
  endtask

  task automatic test_filt_hold();
    load_case("classes");
    program_case();
    @(posedge clk);
    filt_holds <= 1;
    start_traffic(case_counts[1]);
    wait_traffic_done();
  endtask

  task automatic test_edges();
    run_case("edges");
  endtask

  task automatic test_fetch();
    int held;
    int early;
    load_case("small");
    program_case();
    @(posedge clk);
    start_traffic(case_counts[1], 1);
    repeat (600) @(posedge clk);
    early = fetch_sent;
    $display("%0d fetch beats taken before the first descriptor", early);
    // hold the descriptor of block 3 of the second row, the last reader of group 0 (its
    // vector reads it), then the one that opens the third row
    held = 16 + 3;
    desc_release <= held;
    cur_release <= MAX_BLOCKS;
    wait (desc_sent == held);
    repeat (random_range(RNG_TEST, 100, 160)) @(posedge clk);
    if (case_counts[1] > 32) begin
      held = 32;
      desc_release <= held;
      @(posedge clk);
      wait (desc_sent == held);
      repeat (random_range(RNG_TEST, 100, 160)) @(posedge clk);
    end
    fetch_drops <= 1;
    desc_release <= MAX_BLOCKS;
    wait_traffic_done();
  endtask

  // cfg_rst_n in each cfg_clk cycle of a register write in turn
  task automatic cfg_reset_sweep();
    logic [31:0] value;
    logic [31:0] new_value;
    logic [7:0] target;
    logic [7:0] decoy;
    bit aborted;
    int span;
    int kept;
    reg_write_value(REG_WEIGHT0 + 8'd63, 256);
    kept = 0;
    span = reg_access_cycles + 4;
    if (span > 24) span = 24;
    $display("register write takes %0d cfg_clk cycles; resetting in cycles 0 to %0d", reg_access_cycles, span);
    for (int step = 0; step <= 4 * span + 3; step++) begin
      int k;
      k = step / 4;
      target = REG_WEIGHT0 + 8'(k);
      decoy = REG_WEIGHT0 + 8'(63 - k);
      new_value = 32'((step * 37 + 5) % 256);
      reg_abort = 0;
      requester_scrambles = 1;
      requester_decoy = decoy;
      fork
        reg_access(1, target, new_value, value, aborted);
        begin
          wait (reg_req);
          repeat (k) @(posedge cfg_clk);
          cfg_reset_pulse(4, 1, 0.1 + 0.2 * real'(step % 4));
        end
      join
      requester_scrambles = 0;
      // the write of the target may or may not have been performed
      reg_addr = decoy;
      reg_write = 1;
      reg_wdata = 32'h1FF;
      wait_cfg_release_edge();
      reg_abort = 0;
      reg_access(0, target, 0, value, aborted, 1);
      if (aborted) fail("read after cfg_rst_n aborted");
      if (value !== 32'd256 && value !== new_value)
        fail($sformatf("cfg_rst_n in cycle %0d of a write: register %02h reads %h, neither old 256 nor new %h", step / 4, target, value, new_value));
      if (value === 32'd256) kept++;
      reg_expect(decoy, 256, "untouched weight");
      reg_write_value(target, 256);
      reg_expect(target, 256, "weight restored");
    end
    $display("cfg_rst_n during a write: %0d of %0d writes lost, the rest performed", kept, 4 * span + 4);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int rows;
    bit aborted;

    cfg_reset_sweep();

    // core reset alone in mid-traffic, then the table must be back at 256
    load_case("small");
    program_case();
    @(posedge clk);
    desc_duty <= 80;
    filt_duty <= 80;
    start_traffic(case_counts[1]);
    rows = random_range(RNG_TEST, 100, 400);
    wait (filt_got >= rows);
    fork
      core_reset_pulse(8);
      begin
        wait_core_in_reset();
        @(posedge clk);
        traffic_on <= 0;
        @(posedge clk);
      end
    join
    load_case("small_default");
    desc_duty <= 100;
    filt_duty <= 100;
    start_traffic(case_counts[1], 1);
    cur_release <= MAX_BLOCKS;
    // the width write is pending when the core leaves reset
    program_case();
    @(posedge clk);
    desc_release <= MAX_BLOCKS;
    wait_traffic_done();
    stop_traffic();

    // cfg_rst_n alone in mid-traffic, with register reads running
    load_case("small");
    program_case();
    @(posedge clk);
    start_traffic(case_counts[1]);
    reg_abort = 0;
    fork
      begin
        while (!reg_abort) begin
          reg_access(0, REG_ID, 0, value, aborted);
          if (!aborted && value !== ID_VALUE) fail($sformatf("ID reads %h during traffic", value));
        end
      end
      begin
        wait (filt_got >= 200);
        cfg_reset_pulse(4);
      end
    join
    wait_cfg_release_edge();
    reg_abort = 0;
    reg_access(0, REG_ID, 0, value, aborted, 1);
    if (aborted || value !== ID_VALUE) fail($sformatf("ID reads %h in the first cycle after cfg_rst_n", value));
    reg_expect(REG_WIDTH0 + 8'd1, programmed_value(REG_WIDTH0 + 8'd1, 3840, 32'h1FF0), "WIDTH1 kept over cfg_rst_n");
    wait_traffic_done();
    stop_traffic();

    // both resets together in mid-traffic, with a width write in flight, then the block is as
    // after power-up
    @(posedge clk);
    start_traffic(case_counts[1]);
    wait (filt_got >= 300);
    reg_abort = 0;
    fork
      reg_access(1, REG_WIDTH0 + 8'd1, 1680, value, aborted);
      cfg_reset_pulse(4);
      core_reset_pulse(8, 1);
      begin
        wait_core_in_reset();
        @(posedge clk);
        traffic_on <= 0;
        @(posedge clk);
        // plane 0 at its reset width, so the first block row of the workload needs no register write
        load_case("workload");
        pass_through <= 1;
        rows = 0;
        while (!case_desc[rows][38]) rows++;
        start_traffic(rows + 1);
      end
    join
    fork
      begin
        wait_cfg_release_edge();
        reg_abort = 0;
        reg_access(0, REG_ID, 0, value, aborted, 1);
        if (aborted || value !== ID_VALUE) fail($sformatf("ID reads %h in the first cycle after both resets", value));
        reg_read_value(REG_STATUS, value);
        if (value[1]) fail("fetch_error set after both resets");
        for (int p = 0; p < 4; p++) reg_expect(REG_WIDTH0 + 8'(p), 3840, "width after reset");
        for (int n = 0; n < 64; n++) reg_expect(REG_WEIGHT0 + 8'(n), 256, "weight after reset");
      end
      wait_traffic_done(0);
    join
    reg_expect(REG_STATUS, 0, "STATUS after traffic");
    reg_expect(REG_BLOCKS, rows + 1, "BLOCKS after reset and one block row");
    pass_through <= 0;
    stop_traffic();
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] expected;
    bit busy_seen;
    bit traffic_done;
    int desc_before;
    int done_after;
    int lower;
    int spare;
    int bad_beat;
    int row_end;

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_STATUS, 0, "STATUS");
    reg_expect(REG_BLOCKS, 0, "BLOCKS");
    for (int p = 0; p < 4; p++) reg_expect(REG_WIDTH0 + 8'(p), 3840, "width reset value");
    for (int n = 0; n < 64; n++) reg_expect(REG_WEIGHT0 + 8'(n), 256, "weight reset value");

    // stored bits only
    for (int p = 0; p < 4; p++) begin
      reg_write_value(REG_WIDTH0 + 8'(p), 32'hFFFFFFFF);
      reg_expect(REG_WIDTH0 + 8'(p), 32'h1FF0, "width with every bit written");
    end
    for (int p = 0; p < 4; p++) reg_write_value(REG_WIDTH0 + 8'(p), 32'hFFFF0000 | 32'(16 * (p * 67 + 3)) | 32'(p + 5));
    for (int n = 0; n < 64; n++) reg_write_value(REG_WEIGHT0 + 8'(n), 32'hFFFFFE00 | 32'((n * 83 + 42) % 512));
    for (int p = 0; p < 4; p++) reg_expect(REG_WIDTH0 + 8'(p), 32'(16 * (p * 67 + 3)), "width pattern");
    for (int n = 0; n < 64; n++) reg_expect(REG_WEIGHT0 + 8'(n), 32'((n * 83 + 42) % 512), "weight pattern");
    for (int n = 0; n < 64; n++) reg_write_value(REG_WEIGHT0 + 8'(n), 32'(~((n * 83 + 42) % 512)));
    for (int n = 0; n < 64; n++) reg_expect(REG_WEIGHT0 + 8'(n), 32'(~((n * 83 + 42) % 512)) & 32'h1FF, "inverted weight pattern");

    // unmapped numbers and read-only registers
    for (int a = 0; a < 256; a++) begin
      if (a <= 3 || (a >= 8 && a <= 11) || (a >= 64 && a <= 127)) continue;
      reg_write_value(8'(a), 32'hFFFFFFFF);
      reg_expect(8'(a), 0, "unmapped register");
    end
    reg_write_value(REG_ID, 32'h0);
    reg_write_value(REG_LANES, 32'hFFFFFFFF);
    reg_write_value(REG_BLOCKS, 32'hFFFFFFFF);
    reg_write_value(REG_STATUS, 32'hFFFFFFFD);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_LANES, lanes, "LANES after a write");
    reg_expect(REG_BLOCKS, 0, "BLOCKS after a write");
    reg_expect(REG_STATUS, 0, "STATUS after a write");
    for (int p = 0; p < 4; p++) reg_expect(REG_WIDTH0 + 8'(p), 32'(16 * (p * 67 + 3)), "width after unmapped writes");
    for (int n = 0; n < 64; n++) reg_expect(REG_WEIGHT0 + 8'(n), 32'(~((n * 83 + 42) % 512)) & 32'h1FF, "weight after unmapped writes");

    // busy, BLOCKS and a weight write to an entry the traffic does not read
    load_case("classes");
    find_used_weights();
    spare = -1;
    for (int n = 63; n >= 0; n--) if (!weight_used[n]) spare = n;
    if (spare < 0) fail("classes reads every weight entry, so no spare entry is left");
    for (int n = 0; n < 64; n++) reg_write_value(REG_WEIGHT0 + 8'(n), 256);
    program_case();
    @(posedge clk);
    cur_duty <= 30;
    start_traffic(case_counts[1]);
    busy_seen = 0;
    traffic_done = 0;
    fork
      begin
        wait_traffic_done();
        traffic_done = 1;
      end
      begin
        int reads;
        reads = 0;
        while (!traffic_done) begin
          desc_before = desc_sent;
          lower = filt_got / 16 < stat_got ? filt_got / 16 : stat_got;
          reg_read_value(reads % 2 == 0 ? REG_STATUS : REG_BLOCKS, value);
          done_after = filt_got / 16;
          if (reads % 2 == 0) begin
            if (desc_before > done_after && !value[0]) fail("STATUS.busy low while a block was in flight");
            if (desc_before > done_after) busy_seen = 1;
            if (value[1]) fail("STATUS.fetch_error set during clean traffic");
          end else if (int'(value) < lower || int'(value) > done_after)
            fail($sformatf("BLOCKS reads %0d with %0d to %0d blocks finished", value, lower, done_after));
          if (reads == 4) begin
            if (filt_got >= filt_expected) fail("traffic ended before the spare weight write");
            reg_write_value(REG_WEIGHT0 + 8'(spare), 32'd17);
          end
          reads++;
        end
      end
    join
    if (!busy_seen) fail("no STATUS read fell inside the traffic");
    reg_expect(REG_STATUS, 0, "STATUS after traffic");
    reg_expect(REG_BLOCKS, case_counts[1], "BLOCKS after traffic");
    reg_expect(REG_WEIGHT0 + 8'(spare), 17, "spare weight");
    for (int n = 0; n < 64; n++)
      if (weight_used[n]) reg_expect(REG_WEIGHT0 + 8'(n), programmed_value(REG_WEIGHT0 + 8'(n), 256, 32'h1FF), "used weight");
    stop_traffic();
    cur_duty <= 100;

    // fetch_last on a wrong beat
    bad_beat = 32 + 7;
    case_fetch[bad_beat][256] = 1;
    @(posedge clk);
    check_outputs <= 0;
    start_traffic(case_counts[1]);
    fetch_limit <= bad_beat + 1;
    wait (fetch_sent > bad_beat);
    repeat (20) @(posedge clk);
    reg_read_value(REG_STATUS, value);
    if (!value[1]) fail("STATUS.fetch_error not set after fetch_last on a wrong beat");
    reg_write_value(REG_STATUS, 32'h1);
    reg_read_value(REG_STATUS, value);
    if (!value[1]) fail("STATUS.fetch_error cleared by writing 0 to it");
    reg_write_value(REG_STATUS, 32'h2);
    reg_read_value(REG_STATUS, value);
    if (value[1]) fail("STATUS.fetch_error not cleared by writing 1");

    // a core reset, then a clean case
    core_reset_pulse(8);
    wait_core_in_reset();
    @(posedge clk);
    traffic_on <= 0;
    check_outputs <= 1;
    wait_core_release_edge();
    reg_expect(REG_BLOCKS, 0, "BLOCKS after a core reset");
    run_case("classes");
    reg_expect(REG_BLOCKS, case_counts[1], "BLOCKS after the clean case");
    reg_expect(REG_STATUS, 0, "STATUS after the clean case");

    // a second block row one group short, so the group count check of an odd row must fire
    core_reset_pulse(8);
    wait_core_in_reset();
    @(posedge clk);
    traffic_on <= 0;
    wait_core_release_edge();
    load_case("classes");
    program_case();
    bad_beat = -1;
    row_end = -1;
    for (int i = 0; i < case_counts[3] && bad_beat < 0; i++)
      if (case_fetch[i][256]) begin
        if (row_end >= 0) bad_beat = i - 32;
        row_end = i;
      end
    case_fetch[bad_beat][256] = 1;
    @(posedge clk);
    check_outputs <= 0;
    start_traffic(case_counts[1]);
    fetch_limit <= bad_beat + 1;
    wait (fetch_sent > bad_beat);
    repeat (1000) @(posedge clk);
    reg_read_value(REG_STATUS, value);
    if (!value[1]) fail("STATUS.fetch_error not set for a block row one group short");
    core_reset_pulse(8);
    wait_core_in_reset();
    @(posedge clk);
    traffic_on <= 0;
    check_outputs <= 1;
    wait_core_release_edge();
    reg_expect(REG_STATUS, 0, "STATUS after a core reset");
  endtask

  // framing cases

  // A block row of plane 0 made up here, with zero vectors and random samples, and
  // fetch_last on the given beat only. Its outputs are not compared.
  task automatic make_row(input string name, input int width, input int last_beat);
    int blocks;
    blocks = width / 16;
    for (int k = 0; k < blocks; k++) begin
      case_desc[k] = 64'(k) << 16;
      case_desc[k][38] = k == blocks - 1;
    end
    for (int i = 0; i < 16 * blocks; i++) case_cur[i] = {random_next(RNG_TEST), random_next(RNG_TEST), random_next(RNG_TEST), random_next(RNG_TEST)};
    for (int i = 0; i <= last_beat; i++) begin
      for (int w = 0; w < 8; w++) case_fetch[i][32 * w +: 32] = random_next(RNG_TEST);
      case_fetch[i][256] = i == last_beat;
    end
    case_counts = '{0, blocks, 16 * blocks, last_beat + 1, 16 * blocks, blocks};
    case_name = name;
    $display("case %s: width %0d, %0d blocks, fetch_last on beat %0d where group NG - 1 ends on beat %0d",
             name, width, blocks, last_beat, 32 * ((width + 31) / 32) - 1);
  endtask

  task automatic program_registers(input bit widths);
    for (int i = 0; i < case_counts[0]; i++)
      if ((case_regs[i][39:32] >= REG_WIDTH0 && case_regs[i][39:32] < REG_WIDTH0 + 8'd4) == widths)
        reg_write_value(case_regs[i][39:32], case_regs[i][31:0]);
  endtask

  // The fetch stream runs ahead of the held descriptors. Taking fewer beats is legal, so
  // the count is only reported.
  task automatic wait_beats_ahead(input int beats);
    int deadline;
    deadline = cycle + HANG_LIMIT;
    while (fetch_sent < beats && cycle < deadline) @(posedge clk);
    $display("case %s: %0d of %0d fetch beats taken ahead of the descriptors", case_name, fetch_sent, beats);
  endtask

  function automatic string traffic_counts();
    return $sformatf("%0d of %0d descriptors, %0d of %0d rows and %0d of %0d beats taken, %0d filtered rows and %0d records received",
                     desc_sent, desc_limit, cur_sent, cur_limit, fetch_sent, fetch_limit, filt_got, stat_got);
  endfunction

  task automatic wait_case_outputs(input int rows);
    while (filt_got < rows || (rows == filt_expected && stat_got < stat_expected)) begin
      @(posedge clk);
      if (idle_cycles >= HANG_LIMIT)
        fail($sformatf("case %s: no transfer for %0d cycles (%s)", case_name, HANG_LIMIT, traffic_counts()));
    end
  endtask

  task automatic expect_fetch_error(input int cycles);
    logic [31:0] value;
    int deadline;
    deadline = cycle + cycles;
    forever begin
      reg_read_value(REG_STATUS, value);
      if (value[1]) break;
      if (idle_cycles >= HANG_LIMIT)
        fail($sformatf("case %s: STATUS reads %h without fetch_error, and no transfer for %0d cycles (%s)",
                       case_name, value, HANG_LIMIT, traffic_counts()));
      if (cycle >= deadline)
        fail($sformatf("case %s: STATUS reads %h without fetch_error after %0d cycles (%s)",
                       case_name, value, cycles, traffic_counts()));
    end
    $display("case %s: STATUS reads %h at cycle %0d (%s)", case_name, value, cycle, traffic_counts());
  endtask

  task automatic reset_core();
    core_reset_pulse(8);
    wait_core_in_reset();
    @(posedge clk);
    traffic_on <= 0;
    check_outputs <= 1;
    cur_duty <= 100;
    wait_core_release_edge();
  endtask

  // beats of a 64-wide row taken while WIDTH0 is 3840
  task automatic framing_fetch_ahead();
    load_case("fetch_ahead");
    program_registers(0);
    @(posedge clk);
    start_traffic(case_counts[1], 1);
    wait_beats_ahead(case_counts[3]);
    program_registers(1);
    reg_expect(REG_STATUS, 0, "case fetch_ahead: STATUS after the width write");
    desc_release <= MAX_BLOCKS;
    cur_release <= MAX_BLOCKS;
    wait_case_outputs(case_counts[2]);
    wait_traffic_done();
    reg_expect(REG_STATUS, 0, "case fetch_ahead: STATUS after the block row");
  endtask

  // two groups of a 128-wide row taken while WIDTH0 is 64
  task automatic framing_short_ahead();
    load_case("classes");
    case_name = "short_ahead";
    case_fetch[63][256] = 1;
    check_outputs <= 0;
    reg_write_value(REG_WIDTH0, 64);
    @(posedge clk);
    start_traffic(8, 1);
    fetch_limit <= 64;
    wait_beats_ahead(64);
    reg_write_value(REG_WIDTH0, 128);
    desc_release <= MAX_BLOCKS;
    cur_release <= MAX_BLOCKS;
    expect_fetch_error(4000);
  endtask

  // WIDTH3 rewritten while busy is low in the middle of a block row
  task automatic framing_width_change();
    logic [31:0] value;
    int reads;
    load_case("width_change");
    program_case();
    @(posedge clk);
    start_traffic(case_counts[1], 1);
    desc_release <= 5;
    cur_release <= 5;
    wait_case_outputs(16 * 5);
    reads = 0;
    do begin
      reg_read_value(REG_STATUS, value);
      reads++;
    end while (value !== 0 && reads < 20);
    if (value !== 0) fail($sformatf("case width_change: STATUS reads %h after block 4 has left (%s)", value, traffic_counts()));
    reg_write_value(REG_WIDTH0 + 8'd3, 2064);
    desc_release <= MAX_BLOCKS;
    cur_release <= MAX_BLOCKS;
    wait_case_outputs(case_counts[2]);
    wait_traffic_done();
    reg_expect(REG_STATUS, 0, "case width_change: STATUS after the block row");
  endtask

  // fetch_last a number of beats after the last beat of group NG - 1
  task automatic framing_late_last(input string name, input int width, input int late, input int cur_percent);
    make_row(name, width, 32 * ((width + 31) / 32) - 1 + late);
    check_outputs <= 0;
    reg_write_value(REG_WIDTH0, width);
    @(posedge clk);
    cur_duty <= cur_percent;
    start_traffic(case_counts[1]);
    expect_fetch_error(2 * case_counts[2] * 100 / cur_percent + 4000);
  endtask

  // +part= runs one case alone
  task automatic test_framing();
    string parts [$] = '{"fetch_ahead", "short_ahead", "width_change", "wide_late_1", "wide_late_7", "wide_late_25", "narrow_late_284"};
    string only;
    int runs;
    only = "";
    void'($value$plusargs("part=%s", only));
    runs = 0;
    foreach (parts[i]) begin
      if (only != "" && only != parts[i]) continue;
      case (parts[i])
        "fetch_ahead": framing_fetch_ahead();
        "short_ahead": framing_short_ahead();
        "width_change": framing_width_change();
        "wide_late_1": framing_late_last(parts[i], 4096, 1, 30);
        "wide_late_7": framing_late_last(parts[i], 4096, 7, 30);
        "wide_late_25": framing_late_last(parts[i], 4096, 25, 30);
        "narrow_late_284": framing_late_last(parts[i], 160, 284, 100);
      endcase
      if (!failed) $display("case %s passed", parts[i]);
      reset_core();
      runs++;
    end
    if (runs == 0) fail($sformatf("unknown framing case %s", only));
  endtask

  // current-row spacing at 8 lanes
  bit pace_check = 0;
  bit cur_moved_before = 0;
  int pace_adjacent = 0;
  int pace_first_row = -1;
  int pace_first_cycle = 0;

  always @(posedge clk) begin
    bit moved;
    moved = cur_valid && cur_ready && core_state == LIVE;
    if (pace_check && moved && cur_moved_before) begin
      if (pace_adjacent == 0) begin
        pace_first_row <= cur_sent;
        pace_first_cycle <= cycle;
      end
      pace_adjacent <= pace_adjacent + 1;
    end
    cur_moved_before <= moved;
  end

  // The spacing rule only binds at 8 lanes, so a 16-lane build fails here rather than pass
  // without checking it.
  task automatic test_pacing();
    int blocks;
    int latency;
    int worst;
    int worst_block;
    int over;
    string spacing;
    if (lanes != 8) begin
      fail($sformatf("pacing needs the 8-lane build, LANES reads %0d", lanes));
      return;
    end
    load_case("small");
    program_case();
    @(posedge clk);
    pace_check <= 1;
    start_traffic(case_counts[1]);

    // last current row of block 0 held back
    cur_limit <= 15;
    wait (cur_sent == 15);
    repeat (100) @(posedge clk);
    cur_limit <= case_counts[2];
    wait_traffic_done();
    pace_check <= 0;

    // latency of every block
    blocks = case_counts[1];
    worst = 0;
    worst_block = 0;
    over = 0;
    for (int k = 0; k < blocks; k++) begin
      latency = first_valid_cycle[k] - cur_last_cycle[k];
      if (latency > 15) begin
        if (over < 4) $display("block %0d: latency %0d cycles", k, latency);
        over++;
      end
      if (latency > worst) begin
        worst = latency;
        worst_block = k;
      end
    end
    $display("largest latency %0d cycles at block %0d; %0d current rows taken on the edge after the previous one",
             worst, worst_block, pace_adjacent);
    if (pace_adjacent > 0)
      spacing = $sformatf("%0d current rows taken on the edge after the previous one, the first row %0d of block %0d at cycle %0d",
                          pace_adjacent, pace_first_row, pace_first_row / 16, pace_first_cycle);
    else spacing = "current rows at least two cycles apart";
    if (pace_adjacent > 0 || over > 0)
      fail($sformatf("case small at 8 lanes: %s; %0d blocks with latency above 15 cycles, largest %0d at block %0d",
                     spacing, over, worst, worst_block));
  endtask

  // sequence
  initial begin
    rst_n = 0;
    cfg_rst_n = 0;
    reg_req = 0;
    cur_valid = 0;
    desc_valid = 0;
    fetch_valid = 0;
    filt_ready = 0;
    stat_ready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_dir=%s", case_dir));
    foreach (rng_state[i]) rng_state[i] = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B) ^ (32'(i + 1) * 32'hC2B2AE35) ^ 32'(test_name.len());
    foreach (rng_state[i]) repeat (4) void'(random_next(i));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    // power-up: both resets, longer than their minimum; rst_n rises at least one clk cycle
    // after cfg_rst_n, as the interface asks whenever both pins are low
    #(clk_period * 20.5);
    #(cfg_period * (1.05 + 0.9 * real'(random_range(RNG_PHASE, 0, 1000)) / 1000.0));
    cfg_rst_n = 1;
    #(clk_period * (1.05 + 0.9 * real'(random_range(RNG_PHASE, 0, 1000)) / 1000.0));
    rst_n = 1;
    wait (core_state == LIVE && cfg_state == LIVE);
    read_lanes();
    $display("LANES %0d", lanes);

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "one_in_eight": test_one_in_eight();
      "stalls": test_stalls();
      "late_cur": test_late_cur();
      "filt_hold": test_filt_hold();
      "edges": test_edges();
      "fetch": test_fetch();
      "resets": test_resets();
      "regs": test_regs();
      "framing": test_framing();
      "pacing": test_pacing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_pass();
  end

endmodule
