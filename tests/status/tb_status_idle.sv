// STATUS.IDLE testbench of eremurus_txc
`timescale 1ns / 1ps
module tb_status_idle;
  import tb_txc_pkg::*;

  localparam int WORDS_MAX = 1 << 14;
  localparam real RESET_MIN_NS = 80.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam logic [31:0] HOLD_INPUT = 32'h1;
  localparam logic [31:0] SELECT = 32'h1;

  // STATUS values: IDLE is bit 0, input held is bit 1
  localparam logic [31:0] BUSY_OPEN = 32'h0;
  localparam logic [31:0] IDLE_OPEN = 32'h1;
  localparam logic [31:0] IDLE_HELD = 32'h3;

  // clocks and resets
  real    clk_period = 1.176;
  logic   clk = 0;
  logic   ring_clk = 0;
  longint cycle = 0;
  logic   rst_n;
  logic   ring_rst_n;

  // design ports
  logic [63:0]  in_tdata;
  logic         in_tvalid;
  logic         in_tlast;
  logic [23:0]  in_tuser;
  logic         in_tready;
  logic [63:0]  out_tdata;
  logic         out_tvalid;
  logic         out_tlast;
  logic         out_tdest;
  logic         out_tready;
  logic         ring_in_valid;
  logic         ring_in_write;
  logic         ring_in_resp;
  logic [15:0]  ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_resp;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [511:0] cap_in_data;
  logic         cap_in_valid;
  logic [511:0] cap_out_data;
  logic         cap_out_valid;
  logic [15:0]  scan_out;

  eremurus_txc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .in_tdata      (in_tdata),
    .in_tvalid     (in_tvalid),
    .in_tlast      (in_tlast),
    .in_tuser      (in_tuser),
    .in_tready     (in_tready),
    .out_tdata     (out_tdata),
    .out_tvalid    (out_tvalid),
    .out_tlast     (out_tlast),
    .out_tdest     (out_tdest),
    .out_tready    (out_tready),
    .ring_in_valid (ring_in_valid),
    .ring_in_write (ring_in_write),
    .ring_in_resp  (ring_in_resp),
    .ring_in_addr  (ring_in_addr),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_resp (ring_out_resp),
    .ring_out_addr (ring_out_addr),
    .ring_out_data (ring_out_data),
    .cap_in_data   (cap_in_data),
    .cap_in_valid  (cap_in_valid),
    .cap_out_data  (cap_out_data),
    .cap_out_valid (cap_out_valid),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  tb_record_sink u_sink (
    .clk       (clk),
    .rst_n     (rst_n),
    .cycle     (cycle),
    .out_tdata (out_tdata),
    .out_tvalid(out_tvalid),
    .out_tlast (out_tlast),
    .out_tdest (out_tdest),
    .out_tready(out_tready)
  );

  tb_ring_master u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_write (ring_in_write),
    .ring_in_resp  (ring_in_resp),
    .ring_in_addr  (ring_in_addr),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_resp (ring_out_resp),
    .ring_out_addr (ring_out_addr),
    .ring_out_data (ring_out_data)
  );

  tb_capture_bus u_capture (
    .clk          (clk),
    .cap_in_data  (cap_in_data),
    .cap_in_valid (cap_in_valid),
    .cap_out_data (cap_out_data),
    .cap_out_valid(cap_out_valid)
  );

  // core clock
  initial begin
    forever begin
      #(clk_period / 2.0) clk = 1;
      #(clk_period / 2.0) clk = 0;
    end
  end

  always @(posedge clk) cycle++;

  // ring clock, its phase not a multiple of the core period
  initial begin
    #3.37;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  txc_case       tc;
  txc_scoreboard sb;
  string         test_name;

  // no control output may be unknown after reset
  bit unknown_checks = 0;

  always @(negedge clk) begin
    if (unknown_checks && rst_n === 1'b1 && $isunknown({in_tready, out_tvalid}))
      tb_error($sformatf("unknown control output: in_tready %b, out_tvalid %b", in_tready, out_tvalid));
  end

  // ---------------------------------------------------------------- results

  int step_errors = 0;

  // one PASS or FAIL line for each step of a run
  function automatic void step_result(string what);
    if (error_count == step_errors) $display("[%0t] PASS %s", $realtime, what);
    else $display("[%0t] FAIL %s (%0d errors)", $realtime, what, error_count - step_errors);
    step_errors = error_count;
  endfunction

  task automatic finish_run();
    if (sb != null && sb.outstanding() > 0) sb.report_missing();
    u_ring.final_check();
    tb_info($sformatf("through-bus words checked: %0d", u_capture.words_checked));
    if (error_count == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $fatal(1, "BENCH FAIL: run %s, %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------- vectors

  logic [63:0] file_words[WORDS_MAX];

  // words of a vector file up to its end marker, with the beats that each descriptor announces
  task automatic read_words(string path, bit blocks, output logic [63:0] words[$]);
    int fd;
    int p;
    words.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      tb_error($sformatf("vector file %s missing", path));
      finish_run();
    end
    $fclose(fd);
    foreach (file_words[i]) file_words[i] = '1;
    $readmemh(path, file_words);
    p = 0;
    while (p < WORDS_MAX) begin
      logic [63:0] d;
      int n;
      d = file_words[p];
      words.push_back(d);
      if (d === 64'hFFFF_FFFF_FFFF_FFFF || $isunknown(d)) break;
      n = blocks ? int'(d[39:32]) + (d[40] ? int'(d[55:48]) : 0) : int'(d[39:32]);
      for (int j = 1; j <= n && p + j < WORDS_MAX; j++) words.push_back(file_words[p + j]);
      p += 1 + n;
    end
  endtask

  task automatic use_case(string name);
    logic [63:0] words[$];
    tc = new(name);
    read_words({"tests/cases/", name, ".in.hex"}, 1, tc.in_words);
    read_words({"tests/cases/", name, ".out.hex"}, 0, tc.out_words);
    foreach (file_words[i]) file_words[i] = '1;
    $readmemh({"tests/cases/", name, ".count.hex"}, file_words);
    for (int i = 0; i < NUM_COUNTERS; i++) tc.counts[i] = file_words[i][31:0];
    if (!tc.parse()) finish_run();
    sb = new(tc);
    u_sink.attach(sb);
    tb_info($sformatf("case %s: %0d blocks, %0d records", name, tc.num_blocks(), tc.num_records()));
  endtask

  // ---------------------------------------------------------------- stimulus

  task automatic wait_clk(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_ready(int max_cycles, string what);
    for (int i = 0; i < max_cycles; i++) begin
      @(negedge clk);
      if (in_tready === 1'b1) return;
    end
    tb_error($sformatf("in_tready not high %s", what));
  endtask

  initial begin
    in_tdata = '0;
    in_tvalid = 0;
    in_tlast = 0;
    in_tuser = '0;
  end

  // send beats first to last-1 of block b back to back, then leave in_tvalid low
  // A block without in_tlast on beat 127 is complete at that beat, ahead of the beats that are dropped.
  task automatic send_beats(int b, int first, int last);
    int i;
    int waited;
    int done_beats;
    done_beats = tc.blk_no_last(b) ? tc.blk_beats(b) : tc.blk_sent_beats(b);
    i = first;
    waited = 0;
    while (i < last) begin
      @(negedge clk);
      in_tvalid = 1;
      in_tdata = tc.blk_beat(b, i);
      in_tlast = tc.blk_last(b, i);
      in_tuser = (i == 0) ? tc.blk_xy(b) : 24'(tc.blk_beat(b, i));
      if (in_tready !== 1'b1) begin
        waited++;
        if (waited > 5000) begin
          tb_error($sformatf("block %0d: beat %0d not taken after 5000 cycles", b, i));
          break;
        end
        continue;
      end
      if (i == 0) sb.block_started(b, cycle + 1);
      i++;
      if (i == done_beats) sb.block_done(b, cycle + 1);
    end
    @(negedge clk);
    in_tvalid = 0;
    in_tlast = 0;
  endtask

  task automatic send_block(int b);
    send_beats(b, 0, tc.blk_sent_beats(b));
  endtask

  // wait until every awaited record has left
  task automatic wait_records(int max_cycles, string what);
    int n;
    n = 0;
    while (sb.outstanding() > 0) begin
      @(negedge clk);
      n++;
      if (n >= max_cycles) begin
        tb_error($sformatf("%s: %0d records still missing after %0d cycles", what, sb.outstanding(), max_cycles));
        sb.report_missing();
        return;
      end
    end

    // let any stray record show
    wait_clk(200);
  endtask

  // STATUS while the input rests, read twice to span the pause
  task automatic expect_status(logic [31:0] expected, string what);
    wait_clk(16);
    u_ring.read_expect(REG_STATUS, expected, 32'h3, $sformatf("%s: STATUS", what));
    wait_clk(40);
    u_ring.read_expect(REG_STATUS, expected, 32'h3, $sformatf("%s: STATUS read again", what));
  endtask

  // counters against the blocks sent and the records seen, STALL_CYCLES aside
  task automatic check_counters(string what);
    logic [31:0] value;
    for (int i = 0; i < NUM_COUNTERS - 1; i++) begin
      u_ring.read(REG_BLOCKS_IN + 8'(i), value);
      if (value !== sb.counts[i])
        tb_error($sformatf("%s: %s reads %0d, expected %0d", what, counter_name(i), value, sb.counts[i]));
    end
  endtask

  // first block of the case that a check needs
  function automatic int find_block(bit no_last, int min_extra);
    for (int b = 0; b < tc.num_blocks(); b++) begin
      if (!no_last && !tc.blk_no_last(b) && tc.blk_beats(b) == 128 && tc.block_record(b) >= 0) return b;
      if (no_last && tc.blk_no_last(b) && tc.blk_beats(b) == 128 && tc.blk_extra(b) >= min_extra
          && tc.block_record(b) >= 0)
        return b;
    end
    return -1;
  endfunction

  // power-up with both resets low for longer than the minimum
  task automatic power_up();
    rst_n = 0;
    ring_rst_n = 0;
    #5;
    u_capture.restart();
    u_capture.enable = 1;
    #45;
    u_ring.enable = 1;
    #(RESET_MIN_NS + 20.3);
    rst_n = 1;
    #7.1;
    ring_rst_n = 1;
    wait_ready(20, "after power-up");
    unknown_checks = 1;
    u_sink.enable = 1;
  endtask

  // ---------------------------------------------------------------- runs

  // a block that rests after its first beat, in its middle and before its last beat
  task automatic run_partial();
    int b;
    use_case("workload");
    b = find_block(0, 0);
    if (b < 0) begin
      tb_error("case workload has no complete block of 128 beats");
      return;
    end
    expect_status(IDLE_OPEN, "before the first block");
    step_result("partial: STATUS idle before any beat");

    send_beats(b, 0, 1);
    expect_status(BUSY_OPEN, $sformatf("block %0d after beat 0", b));
    send_beats(b, 1, 64);
    expect_status(BUSY_OPEN, $sformatf("block %0d after beat 63", b));
    send_beats(b, 64, 127);
    expect_status(BUSY_OPEN, $sformatf("block %0d after beat 126", b));
    step_result($sformatf("partial: STATUS not idle while block %0d rests after 1, 64 and 127 beats", b));

    send_beats(b, 127, 128);
    wait_records(20000, "partial");
    expect_status(IDLE_OPEN, $sformatf("after the record of block %0d", b));
    send_block(b + 1);
    wait_records(20000, "partial, next block");
    check_counters("partial");
    expect_status(IDLE_OPEN, "at the end");
    step_result("partial: records, counters and STATUS idle after the last beat");
  endtask

  // beats after a missing in_tlast, dropped while the block's record has already left
  task automatic run_dropping();
    int b;
    int beats;
    int extra;
    use_case("framing");
    b = find_block(1, 2);
    if (b < 0) begin
      tb_error("case framing has no block of 128 beats without in_tlast and with two extra beats or more");
      return;
    end
    beats = tc.blk_beats(b);
    extra = tc.blk_extra(b);
    tb_info($sformatf("block %0d: %0d beats without in_tlast on beat 127, then %0d beats to drop", b, beats, extra));

    send_beats(b, 0, beats + 1);
    wait_records(20000, "dropping");
    expect_status(BUSY_OPEN, $sformatf("block %0d after its record, with %0d beats still to drop", b, extra - 1));
    step_result($sformatf("dropping: STATUS not idle while block %0d's extra beats are dropped", b));

    send_beats(b, beats + 1, beats + extra);
    wait_clk(40);
    expect_status(IDLE_OPEN, "after the last dropped beat");
    b = find_block(0, 0);
    send_block(b);
    wait_records(20000, "dropping, next block");
    check_counters("dropping");
    expect_status(IDLE_OPEN, "at the end");
    step_result("dropping: STATUS idle after the dropped beats, then a block, its record and the counters");
  endtask

  // a BIST select with HOLD_INPUT written while a block is partly received
  task automatic run_bist_select();
    int b;
    int polls;
    logic [31:0] value;
    use_case("workload");
    b = find_block(0, 0);
    send_beats(b, 0, 64);
    u_ring.write(REG_CTRL, HOLD_INPUT);
    expect_status(BUSY_OPEN, $sformatf("HOLD_INPUT written while block %0d rests after 64 beats", b));
    u_ring.expect_status(1, REG_BIST_CTRL, SELECT, STATUS_BUSY, "BIST select in a partly received block");
    u_ring.read_expect(REG_BIST_CTRL, 32'h0, '1, "BIST_CTRL after the refused select");
    u_ring.read_expect(REG_BIST_STATUS, 32'h0, '1, "BIST_STATUS after the refused select");
    step_result("bist_select: a select with HOLD_INPUT in a partly received block is refused with status 2");

    // the block is received whole, and the input is held behind it
    send_beats(b, 64, 128);
    wait_records(20000, "bist_select");
    expect_status(IDLE_HELD, "after the held block's record");
    for (int i = 0; i < 100; i++) begin
      @(negedge clk);
      if (in_tready !== 1'b0) begin
        tb_error("in_tready high while HOLD_INPUT holds the input");
        break;
      end
    end

    // the select is taken now, and the test passes
    u_ring.write(REG_BIST_CTRL, SELECT);
    polls = 0;
    do begin
      u_ring.read(REG_BIST_STATUS, value);
      polls++;
    end while (!value[1] && polls < 2000);
    if (!value[1] || value[0] || value[25:16] != 0)
      tb_error($sformatf("BIST_STATUS %h after the select, expected done and no fail flag", value));
    u_ring.write(REG_BIST_CTRL, 32'h0);
    u_ring.write(REG_CTRL, 32'h0);
    wait_ready(100, "after HOLD_INPUT is cleared");
    step_result("bist_select: the select after the block's record starts a test that passes");

    send_block(b + 1);
    send_block(b + 2);
    wait_records(20000, "bist_select, after the test");
    check_counters("bist_select");
    expect_status(IDLE_OPEN, "at the end");
    step_result("bist_select: blocks after the test, their records and the counters");
  endtask

  // ---------------------------------------------------------------- control

  real watchdog_ns = 200_000;

  initial begin
    real period;
    $timeformat(-9, 3, " ns", 0);
    void'($urandom(20261226));
    if (!$value$plusargs("test=%s", test_name)) test_name = "partial";
    if ($value$plusargs("period_ns=%f", period)) begin
      if (period < 0.5 || period > 20.0) tb_error($sformatf("+period_ns=%f out of range", period));
      else clk_period = period;
    end
    tb_info($sformatf("run %s, clk period %.3f ns, ring_clk period %.1f ns", test_name, clk_period, RING_PERIOD_NS));
    fork
      begin
        #(watchdog_ns);
        tb_error($sformatf("watchdog: run %s still going after %.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    power_up();
    step_result("power-up");
    case (test_name)
      "partial": run_partial();
      "dropping": run_dropping();
      "bist_select": run_bist_select();
      default: tb_error($sformatf("unknown run +test=%s", test_name));
    endcase
    finish_run();
  end

endmodule
