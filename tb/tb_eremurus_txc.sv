// Top-level testbench of eremurus_txc
`timescale 1ns / 1ps

module tb_eremurus_txc;
  import tb_txc_pkg::*;

  localparam int WORDS_MAX = 1 << 17;
  localparam real RESET_MIN_NS = 80.0;
  localparam int RESET_OUTPUTS_LOW = 5;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real SHIFT_PERIOD_NS = 1.25;
  localparam real CAPTURE_PERIOD_NS = 5.0;
  localparam int SHIFT_EDGES = 64;

  // clocks and resets
  real    clk_period = 1.176;
  real    func_period = 1.176;
  bit     clk_run = 1;
  logic   clk = 0;
  logic   ring_clk = 0;
  longint cycle = 0;
  logic   rst_n;
  logic   ring_rst_n;
  logic   scan_en = 0;
  logic   test_mode = 0;
  logic [15:0] scan_in = '0;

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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  tb_stream_source u_source (
    .clk      (clk),
    .cycle    (cycle),
    .in_tdata (in_tdata),
    .in_tvalid(in_tvalid),
    .in_tlast (in_tlast),
    .in_tuser (in_tuser),
    .in_tready(in_tready)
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

  // core clock, stoppable low
  initial begin
    forever begin
      if (!clk_run) wait (clk_run);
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

  // core reset watch: outputs low within 5 cycles, in_tready back within 8
  bit     reset_checks = 0;
  bit     unknown_checks = 0;
  longint ready_rise_cycle = -1;

  initial begin
    forever begin
      @(negedge rst_n);
      if (reset_checks) begin
        bit reported;
        int edges_low;
        reported = 0;
        edges_low = -1;
        for (int m = 1; rst_n === 1'b0; m++) begin
          @(posedge clk);
          @(negedge clk);
          if (rst_n !== 1'b0) break;
          if (in_tready === 1'b0 && out_tvalid === 1'b0) begin
            if (edges_low < 0) edges_low = m;
          end else begin
            // From an unknown state the outputs may still move until the reset has reached them
            if (m > RESET_OUTPUTS_LOW && !reported) begin
              tb_error($sformatf("core reset: in_tready %b, out_tvalid %b high again in the reset", in_tready, out_tvalid));
              reported = 1;
            end
          end
        end
        if (edges_low < 0) tb_error("core reset: in_tready or out_tvalid high through the whole reset");
        else if (edges_low > RESET_OUTPUTS_LOW)
          tb_error($sformatf("core reset: in_tready and out_tvalid low only after clk edge %0d of the reset, not within %0d",
                             edges_low, RESET_OUTPUTS_LOW));
        ready_rise_cycle = -1;
        for (int m = 1; m <= 8 && ready_rise_cycle < 0; m++) begin
          @(posedge clk);
          @(negedge clk);
          if (in_tready === 1'b1) ready_rise_cycle = cycle + 1;
        end
        if (ready_rise_cycle < 0) tb_error("core reset: in_tready not high within 8 clk cycles of the release");
      end
    end
  end

  // no unknown control output once out of reset
  always @(negedge clk) begin
    if (unknown_checks && rst_n === 1'b1) begin
      if ($isunknown({in_tready, out_tvalid}))
        tb_error($sformatf("unknown control output: in_tready %b, out_tvalid %b", in_tready, out_tvalid));
    end
  end

  // vector files
  logic [63:0] file_words[WORDS_MAX];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic read_file(string path);
    foreach (file_words[i]) file_words[i] = '1;
    $readmemh(path, file_words);
  endtask

  task automatic load_case(string name, output txc_case c);
    string base;
    int p;
    base = {"tests/cases/", name};
    c = new(name);
    if (!file_exists({base, ".in.hex"}) || !file_exists({base, ".out.hex"}) || !file_exists({base, ".count.hex"})) begin
      tb_error($sformatf("case %s: vector files %s.in.hex, .out.hex or .count.hex missing", name, base));
      finish_run();
    end

    // input blocks up to the end marker
    read_file({base, ".in.hex"});
    p = 0;
    while (p < WORDS_MAX) begin
      logic [63:0] d;
      int n;
      d = file_words[p];
      c.in_words.push_back(d);
      if (d === 64'hFFFF_FFFF_FFFF_FFFF || $isunknown(d)) break;
      n = int'(d[39:32]) + (d[40] ? int'(d[55:48]) : 0);
      for (int j = 1; j <= n && p + j < WORDS_MAX; j++) c.in_words.push_back(file_words[p + j]);
      p += 1 + n;
    end

    // expected records up to the end marker
    read_file({base, ".out.hex"});
    p = 0;
    while (p < WORDS_MAX) begin
      logic [63:0] d;
      int n;
      d = file_words[p];
      c.out_words.push_back(d);
      if (d === 64'hFFFF_FFFF_FFFF_FFFF || $isunknown(d)) break;
      n = int'(d[39:32]);
      for (int j = 1; j <= n && p + j < WORDS_MAX; j++) c.out_words.push_back(file_words[p + j]);
      p += 1 + n;
    end

    // counters
    read_file({base, ".count.hex"});
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if ($isunknown(file_words[i]) || file_words[i][63:32] != 0) begin
        tb_error($sformatf("case %s: counter file has no valid line %0d", name, i + 1));
        finish_run();
      end
      c.counts[i] = file_words[i][31:0];
    end

    if (!c.parse()) finish_run();
    tb_info($sformatf("case %s: %0d blocks, %0d records", name, c.num_blocks(), c.num_records()));
  endtask

  // fresh scoreboard on a case
  task automatic use_case(string name);
    load_case(name, tc);
    sb = new(tc);
    u_sink.attach(sb);
  endtask

  function automatic int blocks_to_send(int max_blocks);
    if (max_blocks > 0 && max_blocks < tc.num_blocks()) return max_blocks;
    return tc.num_blocks();
  endfunction

  task automatic finish_run();
    if (sb != null && sb.outstanding() > 0) sb.report_missing();
    u_ring.final_check();
    tb_info($sformatf("through-bus words checked: %0d", u_capture.words_checked));
    if (error_count == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // power-up with both resets low for longer than the minimum
  task automatic power_up();
    rst_n = 0;
    ring_rst_n = 0;
    u_capture.enable = 0;
    #5;
    u_capture.restart();
    u_capture.enable = 1;
    #45;
    u_ring.enable = 1;
    #(RESET_MIN_NS + 20.3);
    rst_n = 1;
    #7.1;
    ring_rst_n = 1;
    reset_checks = 1;
    wait_ready(20, "after power-up");
    unknown_checks = 1;
    u_sink.enable = 1;
  endtask

  task automatic wait_ready(int max_cycles, string what);
    for (int i = 0; i < max_cycles; i++) begin
      @(negedge clk);
      if (in_tready === 1'b1) return;
    end
    tb_error($sformatf("in_tready not high %s", what));
  endtask

  task automatic wait_clk(int n);
    repeat (n) @(negedge clk);
  endtask

  // wait until every awaited record has left
  task automatic wait_records(int max_cycles, string what);
    int n;
    n = 0;
    while (u_source.busy || sb.outstanding() > 0) begin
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

  // read and compare the counters, STALL_CYCLES only where asked
  task automatic check_counters(logic [31:0] expected[NUM_COUNTERS], bit with_stall, string what);
    logic [31:0] value;
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      u_ring.read(REG_BLOCKS_IN + 8'(i), value);
      if (i == NUM_COUNTERS - 1) begin
        if (with_stall && value !== 32'(u_source.stall_cycles))
          tb_error($sformatf("%s: STALL_CYCLES %0d, the input saw %0d", what, value, u_source.stall_cycles));
      end else if (value !== expected[i]) begin
        tb_error($sformatf("%s: %s reads %0d, expected %0d", what, counter_name(i), value, expected[i]));
      end
    end
    tb_info($sformatf("%s: counters checked", what));
  endtask

  // counters of a case sent whole, against the case's own file
  task automatic check_case_counters(bit with_stall);
    logic [31:0] own[NUM_COUNTERS];
    tc.own_counts(own);
    for (int i = 0; i < NUM_COUNTERS - 1; i++)
      if (own[i] != tc.counts[i])
        tb_info($sformatf("note: case %s gives %s %0d, its blocks give %0d", tc.name, counter_name(i), tc.counts[i],
                          own[i]));
    check_counters(tc.counts, with_stall, $sformatf("case %s", tc.name));
  endtask

  task automatic check_idle(string what);
    u_ring.read_expect(REG_STATUS, 32'h1, 32'h3, $sformatf("%s: STATUS idle, input not held", what));
  endtask

  task automatic send_all(int max_blocks = 0);
    u_source.send_blocks(tc, sb, 0, blocks_to_send(max_blocks));
  endtask

  // start blocks in the background
  task automatic start_blocks(int first, int last);
    fork
      u_source.send_blocks(tc, sb, first, last);
    join_none
    wait_clk(1);
  endtask

  function automatic bit traffic_on();
    return u_source.busy || sb.outstanding() > 0;
  endfunction

  // ring cycles of a core access, from the edge that takes it to its answer
  int crossing_edges = 6;

  task automatic measure_crossing();
    int tag;
    for (int tries = 0; tries < 10; tries++) begin
      u_ring.send(u_ring.request(0, REG_CTRL, 0), tag);
      u_ring.wait_done(tag);
      if (u_ring.tag_outcome[tag] != FRAME_FORWARDED) break;
    end
    if (u_ring.tag_outcome[tag] == FRAME_DELAYED_ANSWER) begin
      crossing_edges = int'(u_ring.tag_answer_edge[tag] - u_ring.tag_edge[tag]);
      tb_info($sformatf("a core register access takes %0d ring cycles from request to answer", crossing_edges));
    end else begin
      tb_error($sformatf("core register read was not answered later (%s)", u_ring.tag_outcome[tag].name()));
    end
  endtask

  // wait until the edge that samples a frame has passed
  task automatic wait_sampled(int tag);
    while (!u_ring.tag_edge.exists(tag)) @(posedge ring_clk);
    #0.01;
  endtask

  // core reset of the minimum length, with the stream dropped and restarted inside it
  task automatic core_reset(real low_ns, int resume_last);
    rst_n = 0;
    fork
      begin
        #(low_ns);
        rst_n = 1;
      end
      begin
        repeat (4) @(posedge clk);
        u_source.abort();
        sb.flush();
        u_sink.clear();
        if (resume_last > u_source.next_block) start_blocks(u_source.next_block, resume_last);
      end
    join
  endtask

  // the block started during the reset takes the first beat in the first in_tready cycle
  task automatic check_first_beat(string what);
    wait_clk(12);
    if (ready_rise_cycle < 0) return;
    if (u_source.last_first_beat_cycle != ready_rise_cycle)
      tb_error($sformatf("%s: first beat taken in cycle %0d, in_tready first high in cycle %0d", what,
                         u_source.last_first_beat_cycle, ready_rise_cycle));
    else tb_info($sformatf("%s: beat offered in the first in_tready cycle was taken", what));
  endtask

  task automatic ring_reset(real low_ns);
    ring_rst_n = 0;
    #(low_ns);
    ring_rst_n = 1;
  endtask

  // ---------------------------------------------------------------- runs

  task automatic run_workload();
    int n;
    real mean;
    int figure;
    use_case("workload");
    send_all();
    wait_records(40000, "workload");
    n = sb.out_end.size();
    if (n < 10) begin
      tb_error($sformatf("workload: only %0d records, too few to measure", n));
      return;
    end

    // mean cycles a block between the 8th and the last record
    mean = real'(sb.out_end[n - 1] - sb.out_end[7]) / real'(n - 8);
    figure = $rtoi(mean + 0.5);
    $display("FIGURE block_cycles %0d", figure);
    tb_info($sformatf("workload: %0d records, %.2f cycles a block in steady state", n, mean));
    if (figure > 192) tb_error($sformatf("workload: %0d cycles a block, more than 192", figure));
    check_case_counters(1);
    check_idle("workload");
  endtask

  task automatic run_mix();
    use_case("mix");
    u_source.gap_percent = 25;
    u_sink.ready_percent = 60;
    send_all();
    wait_records(200000, "mix");
    check_case_counters(1);
    check_idle("mix");
  endtask

  task automatic run_framing();
    logic [31:0] expected[NUM_COUNTERS];
    use_case("framing");
    u_source.gap_percent = 10;
    u_sink.ready_percent = 80;
    send_all();
    wait_records(100000, "framing");
    check_case_counters(1);

    // hold the input at boundaries that framing errors make
    expected = tc.counts;
    use_case("framing");
    hold_after_framing_errors();
    foreach (expected[i]) expected[i] += sb.counts[i];
    use_case("framing");
    held_missing_last();
    foreach (expected[i]) expected[i] += sb.counts[i];
    check_counters(expected, 1, "case framing with holds");
  endtask

  // wait for a new first beat after the given cycle, or for a block to end after it
  task automatic wait_first_beat_after(longint after, string what);
    for (int n = 0; u_source.last_first_beat_cycle <= after; n++) begin
      if (n >= 5000) begin
        tb_error($sformatf("%s: no block started", what));
        return;
      end
      wait_clk(1);
    end
  endtask

  task automatic wait_block_done_after(int b, longint after, string what);
    for (int n = 0; !sb.blk_done_cycle.exists(b) || sb.blk_done_cycle[b] <= after; n++) begin
      if (n >= 5000) begin
        tb_error($sformatf("%s: block %0d not received", what, b));
        return;
      end
      wait_clk(1);
    end
  endtask

  // HOLD_INPUT set while a block with a framing error arrives: the block behind it must wait
  task automatic hold_after_framing_errors();
    int cases;
    cases = 0;
    for (int f = 0; f + 1 < tc.num_blocks(); f++) begin
      longint started;
      longint answered;
      string what;
      if (!tc.blk_framing_error(f) || tc.blk_beats(f) < 32) continue;
      what = tc.blk_no_last(f) ? $sformatf("framing holds: block %0d without in_tlast on beat 127, %0d beats dropped", f,
                                           tc.blk_extra(f))
                               : $sformatf("framing holds: block %0d with in_tlast on beat %0d", f, tc.blk_beats(f) - 1);

      // send the faulty block slowly and the next one behind it
      u_sink.ready_percent = 100;
      u_source.gap_percent = 75;
      started = u_source.last_first_beat_cycle;
      start_blocks(f, f + 2);
      wait_first_beat_after(started, what);
      started = u_source.last_first_beat_cycle;
      wait_clk(4);

      // set HOLD_INPUT while the faulty block is still arriving, then send the rest back to back
      u_ring.write(REG_CTRL, 32'h1);
      answered = cycle;
      u_source.gap_percent = 0;
      if (sb.blk_done_cycle.exists(f) && sb.blk_done_cycle[f] > started)
        tb_error($sformatf("%s: the block ended before the HOLD_INPUT write was answered", what));

      // no block may start once the hold has taken effect
      wait_block_done_after(f, started, what);
      wait_clk(300);
      if (u_source.last_first_beat_cycle > answered)
        tb_error($sformatf("%s: block %0d taken from cycle %0d, after HOLD_INPUT was answered in cycle %0d", what,
                           f + 1, u_source.last_first_beat_cycle, answered));
      u_ring.read_expect(REG_STATUS, 32'h2, 32'h2, $sformatf("%s: STATUS input held", what));

      // release the input
      u_ring.write(REG_CTRL, 32'h0);
      wait_records(50000, what);
      cases++;
    end
    tb_info($sformatf("framing holds: HOLD_INPUT set inside %0d blocks with framing errors", cases));
    u_source.gap_percent = 0;
  endtask

  // a block held for equal coordinates whose beat 127 lacks in_tlast: the input stays held after its
  // dropped beats until the older record has left
  task automatic held_missing_last();
    int cases;
    cases = 0;
    for (int m = 0; m + 1 < tc.num_blocks(); m++) begin
      longint first_done;
      longint second_done;
      string what;
      if (!tc.blk_no_last(m) || tc.blk_extra(m) == 0) continue;
      what = $sformatf("framing holds: block %0d %s sent twice", m, xy_text(tc.blk_xy(m)));

      // keep the first copy's record in flight
      u_sink.ready_percent = 0;
      u_source.gap_percent = 0;
      u_source.send_blocks(tc, sb, m, m + 1);
      first_done = sb.blk_done_cycle[m];

      // send it again with the same coordinates, and the next block behind it
      start_blocks(m, m + 2);
      wait_block_done_after(m, first_done, what);
      second_done = sb.blk_done_cycle[m];
      wait_clk(600);
      if (u_source.last_first_beat_cycle > second_done)
        tb_error($sformatf("%s: block %0d taken from cycle %0d while the second copy waited for the older record",
                           what, m + 1, u_source.last_first_beat_cycle));

      // release the output
      u_sink.ready_percent = 100;
      wait_records(50000, what);
      cases++;
    end
    tb_info($sformatf("framing holds: %0d blocks without in_tlast on beat 127 held for equal coordinates", cases));
  endtask

  task automatic run_same_xy();
    int holds;
    use_case("same_xy");
    u_sink.ready_percent = 50;
    send_all();
    wait_records(100000, "same_xy");

    // a block behind an older one of its coordinates holds the input until that record has left
    holds = 0;
    for (int b = 1; b < tc.num_blocks(); b++) begin
      int p;
      p = b - 1;
      if (tc.block_record(p) < 0 || !sb.blk_first_cycle.exists(b)) continue;
      for (int q = 0; q < p; q++) begin
        if (tc.block_record(q) < 0 || tc.blk_xy(q) != tc.blk_xy(p) || !sb.rec_end_cycle.exists(q)) continue;
        if (sb.rec_end_cycle[q] > sb.blk_done_cycle[p]) holds++;
        if (sb.rec_end_cycle[q] > sb.blk_first_cycle[b])
          tb_error($sformatf("same_xy: block %0d taken in cycle %0d while the record of block %0d %s left in cycle %0d",
                             b, sb.blk_first_cycle[b], q, xy_text(tc.blk_xy(q)), sb.rec_end_cycle[q]));
      end
    end
    tb_info($sformatf("same_xy: %0d blocks met an older record of their coordinates still in flight", holds));
    if (holds == 0) tb_error("same_xy: no block met an older record of its coordinates, the hold was not exercised");
    check_case_counters(1);
    order_depths();
  endtask

  // the order rule with 0 to 15 other blocks in flight, so that the older block's coordinates
  // take every place of the coordinate table, the last one filling it
  task automatic order_depths();
    logic [31:0] expected[NUM_COUNTERS];
    int fillers;
    expected = tc.counts;
    use_case("order");
    fillers = tc.num_blocks() - 2;
    for (int depth = 0; depth <= fillers; depth++) begin

      // stall the output so that no record leaves while the blocks enter
      u_sink.ready_percent = 0;
      if (depth > 0) u_source.send_blocks(tc, sb, 0, depth);
      u_source.send_blocks(tc, sb, fillers, fillers + 2);
      wait_clk(200);
      u_sink.ready_percent = 100;
      wait_records(50000, $sformatf("order with %0d blocks ahead", depth));
    end
    tb_info($sformatf("same_xy: order rule held with 0 to %0d blocks in flight", fillers));
    foreach (expected[i]) expected[i] += sb.counts[i];
    check_counters(expected, 1, "cases same_xy and order");
  endtask

  // output order and rates of rejected blocks
  task automatic run_rejects();
    int kind[$];
    int best_first, best_length;
    int alt_first, alt_length;
    int waits;
    use_case("rejects");
    send_all();
    wait_records(100000, "rejects");

    // block kinds: 2 rejected, 1 eight-color, 0 other
    for (int b = 0; b < tc.num_blocks(); b++) begin
      int r;
      r = tc.block_record(b);
      if (r < 0) kind.push_back(0);
      else if (tc.rec_dest(r)) kind.push_back(2);
      else kind.push_back(levels_of(tc.rec_colors(r)) == 3 ? 1 : 0);
    end

    // longest run of rejected blocks
    best_length = 0;
    for (int b = 0; b < tc.num_blocks(); b++) begin
      int e;
      if (kind[b] != 2 || (b > 0 && kind[b - 1] == 2)) continue;
      e = b;
      while (e + 1 < tc.num_blocks() && kind[e + 1] == 2) e++;
      if (e - b + 1 > best_length) begin
        best_first = b;
        best_length = e - b + 1;
      end
    end
    if (best_length < 4) tb_error("rejects: the case has no run of four or more rejected blocks");
    else rejected_run_rates(best_first, best_length);

    // longest stretch alternating rejected and eight-color blocks
    alt_length = 0;
    for (int b = 0; b < tc.num_blocks(); b++) begin
      int e;
      if (kind[b] == 0) continue;
      e = b;
      while (e + 1 < tc.num_blocks() && kind[e + 1] != 0 && kind[e + 1] != kind[e]) e++;
      if (e - b + 1 > alt_length) begin
        alt_first = b;
        alt_length = e - b + 1;
      end
    end
    if (alt_length < 6) tb_error("rejects: the case has no six blocks alternating rejected and eight-color");
    else begin
      real rate;
      int s;
      s = alt_first + 2;
      rate = real'(sb.blk_first_cycle[alt_first + alt_length - 1] - sb.blk_first_cycle[s]) /
             real'(alt_first + alt_length - 1 - s);
      tb_info($sformatf("rejects: blocks %0d to %0d alternate rejected and eight-color, input takes %.2f cycles a block",
                        alt_first, alt_first + alt_length - 1, rate));
      if (rate > 128.5)
        tb_error($sformatf("rejects: alternating blocks enter at %.2f cycles a block, the input should take one in 128",
                           rate));
    end

    waits = merge_rule_check();
    if (waits == 0) tb_error("rejects: no lane record left between two rejected records, the merge rule was not exercised");
    check_case_counters(1);
  endtask

  task automatic rejected_run_rates(int first, int length);
    int best_first, best_length;
    real out_rate, in_rate;
    int last;

    // input of the run, from its second block
    last = first + length - 1;
    in_rate = real'(sb.blk_first_cycle[last] - sb.blk_first_cycle[first + 1]) / real'(length - 2);

    // longest stretch of rejected records that left back to back
    best_length = 0;
    for (int i = 0; i < sb.out_block.size(); i++) begin
      int e;
      if (!sb.out_dest[i] || (i > 0 && sb.out_dest[i - 1])) continue;
      e = i;
      while (e + 1 < sb.out_block.size() && sb.out_dest[e + 1]) e++;
      if (e - i + 1 > best_length) begin
        best_first = i;
        best_length = e - i + 1;
      end
    end
    if (best_length < 4) begin
      tb_error($sformatf("rejects: no four rejected records left one after another (longest %0d)", best_length));
      return;
    end
    out_rate = real'(sb.out_end[best_first + best_length - 1] - sb.out_end[best_first]) / real'(best_length - 1);
    tb_info($sformatf("rejects: %0d rejected records in a row leave at %.2f cycles a record", best_length, out_rate));
    tb_info($sformatf("rejects: %0d rejected blocks in a row enter at %.2f cycles a block", length, in_rate));
    if (out_rate > 129.01) begin
      tb_error($sformatf("rejects: rejected records leave at %.2f cycles a record, more than 129", out_rate));
      for (int i = best_first; i < best_first + best_length; i++)
        tb_info($sformatf("  record of block %0d, %0d words, cycles %0d to %0d", sb.out_block[i], sb.out_length[i],
                          sb.out_first[i], sb.out_end[i]));
    end
    if (in_rate > 129.5)
      tb_error($sformatf("rejects: input held off to %.2f cycles a block, the output needs 129", in_rate));
  endtask

  // after a rejected record a waiting lane record goes before the next rejected record
  function automatic int merge_rule_check();
    int between;
    between = 0;
    for (int i = 0; i + 1 < sb.out_block.size(); i++) begin
      if (!sb.out_dest[i]) begin
        if (i > 0 && sb.out_dest[i - 1] && sb.out_dest[i + 1]) between++;
        continue;
      end
      if (!sb.out_dest[i + 1]) continue;

      // two rejected records in a row: no lane record may have been waiting
      for (int j = i + 2; j < sb.out_block.size(); j++) begin
        int b;
        longint ready;
        b = sb.out_block[j];
        if (sb.out_dest[j]) continue;
        ready = lane_record_ready_bound(b);
        if (ready >= 0 && ready <= sb.out_end[i])
          tb_error($sformatf("rejects: rejected record of block %0d followed rejected block %0d while the record of block %0d %s had waited since cycle %0d",
                             sb.out_block[i + 1], sb.out_block[i], b, xy_text(tc.blk_xy(b)), ready));
        break;
      end
    end
    tb_info($sformatf("rejects: %0d lane records left between two rejected records", between));
    return between;
  endfunction

  // latest cycle by which a kept block's record is complete when a lane was free for it, else -1
  function automatic longint lane_record_ready_bound(int b);
    int busy;
    int r;
    r = tc.block_record(b);
    if (r < 0 || tc.rec_dest(r) || !sb.blk_done_cycle.exists(b)) return -1;
    busy = 0;
    for (int q = 0; q < b; q++) begin
      int rq;
      rq = tc.block_record(q);
      if (rq < 0 || tc.rec_dest(rq) || !sb.rec_end_cycle.exists(q)) continue;
      if (sb.rec_end_cycle[q] > sb.blk_done_cycle[b]) busy++;
    end
    if (busy >= LANES) return -1;
    return sb.blk_done_cycle[b] + 128 + 256 * levels_of(tc.rec_colors(r)) + 200;
  endfunction

  task automatic run_lane_r1();
    logic [31:0] expected[NUM_COUNTERS];
    use_case("lane_r1");
    send_all();
    wait_records(100000, "lane_r1");
    check_case_counters(1);
    expected = tc.counts;

    // payload edge cases in every lane, counted on top of the first case
    use_case("payload");
    send_all();
    wait_records(100000, "payload");
    foreach (expected[i]) expected[i] += tc.counts[i];
    check_counters(expected, 1, "cases lane_r1 and payload");
  endtask

  int probes_in_reset = 0;

  // one core access met by a reset d ns after it was taken
  task automatic reset_in_crossing(bit core, bit ring, real delay_ns, bit write_ctrl, int resume_last);
    int tag;
    int probe;
    bit probe_sent;
    ring_frame_t f;
    logic [31:0] value;
    bit error_flag;
    f = write_ctrl ? u_ring.request(1, REG_CTRL, 32'h1) : u_ring.request(0, REG_BLOCKS_IN, 0);
    u_ring.send(f, tag);
    wait_sampled(tag);
    if (delay_ns > 0.0) #(delay_ns);
    probe_sent = 0;
    if (core) rst_n = 0;
    if (ring) ring_rst_n = 0;
    fork
      begin
        #(RESET_MIN_NS);
        if (core) rst_n = 1;
        if (ring) ring_rst_n = 1;
      end
      begin
        if (core) begin
          repeat (4) @(posedge clk);
          u_source.abort();
          sb.flush();
          u_sink.clear();
          if (resume_last > u_source.next_block) start_blocks(u_source.next_block, resume_last);
        end
      end
      begin
        // core read in the core reset: status 1 unless the first access still holds the crossing
        if (core && !ring) begin
          #45;
          u_ring.send(u_ring.request(0, REG_STATUS, 0), probe);
          probe_sent = 1;
        end
      end
    join

    u_ring.wait_done(tag, 100 + 4 * crossing_edges);
    case (u_ring.tag_outcome[tag])
      FRAME_DELAYED_ANSWER, FRAME_ANSWERED: begin
        if (u_ring.tag_error_flag[tag] && (!core || u_ring.tag_data[tag] != STATUS_CORE_RESET))
          tb_error($sformatf("reset %.2f ns into a core access: answered with status %0d", delay_ns,
                             u_ring.tag_data[tag]));
      end
      FRAME_DROPPED: if (!ring) tb_error($sformatf("reset %.2f ns into a core access: access lost", delay_ns));
      default: tb_error($sformatf("reset %.2f ns into a core access: %s", delay_ns, u_ring.tag_outcome[tag].name()));
    endcase
    if (probe_sent) begin
      u_ring.wait_done(probe);
      if (u_ring.tag_outcome[probe] == FRAME_ANSWERED && u_ring.tag_error_flag[probe] &&
          u_ring.tag_data[probe] == STATUS_CORE_RESET)
        probes_in_reset++;
      else if (u_ring.tag_outcome[probe] != FRAME_FORWARDED)
        tb_error($sformatf("core register read in the core reset: %s, status flag %b data %h",
                           u_ring.tag_outcome[probe].name(), u_ring.tag_error_flag[probe], u_ring.tag_data[probe]));
    end

    // the crossing is idle again and a write met by the reset did not act after it
    if (core) wait_ready(20, "after the core reset");
    core_read_after_reset(REG_CTRL, error_flag, value);
    if (error_flag) tb_error($sformatf("core read after a reset %.2f ns into an access: status %0d", delay_ns, value));
    else if (core && value[0]) begin
      tb_error($sformatf("CTRL write met by a core reset %.2f ns after it was taken acted after the reset", delay_ns));
      u_ring.write(REG_CTRL, 0);
    end else if (!core && write_ctrl) u_ring.write(REG_CTRL, 0);
  endtask

  task automatic core_expect_after_reset(logic [7:0] register, logic [31:0] expected, logic [31:0] mask, string what);
    bit error_flag;
    logic [31:0] value;
    core_read_after_reset(register, error_flag, value);
    if (error_flag) tb_error($sformatf("%s: read answered with status %0d", what, value));
    else if ((value & mask) !== (expected & mask))
      tb_error($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, register, value, expected, mask));
  endtask

  // status 1 may still answer while the end of a core reset crosses into the ring domain
  task automatic core_read_after_reset(logic [7:0] register, output bit error_flag, output logic [31:0] value);
    realtime start;
    start = $realtime;
    do begin
      u_ring.access(0, register, 0, error_flag, value);
    end while (error_flag && value == STATUS_CORE_RESET && $realtime - start < 200.0);
  endtask

  // reset at every clk cycle of a core access
  task automatic sweep_resets(bit core, bit ring, string what);
    real step;
    real span;
    int n;
    step = clk_period;
    span = real'(crossing_edges + 2) * RING_PERIOD_NS;
    n = 0;
    for (real d = 0.0; d <= span; d += step) begin
      reset_in_crossing(core, ring, d, n % 2 == 0, 0);
      n++;
    end
    tb_info($sformatf("%s: %0d resets swept across a core access of %0d ring cycles", what, n, crossing_edges));
  endtask

  // frames in every ring cycle around a ring reset release
  task automatic frames_around_ring_release(real low_ns, logic [31:0] scratch_before);
    int tags[$];
    int tag;
    int frames;
    frames = int'(low_ns / RING_PERIOD_NS) + 9;
    for (int i = 0; i < frames; i++) begin
      ring_frame_t f;
      case (i % 4)
        0: f = u_ring.request(0, REG_ID, 0);
        1: f = u_ring.request(0, REG_SCRATCH, 0);
        2: f = u_ring.request(0, REG_NODE_STATUS, 0);
        default: f = '{valid: 1, write: 0, resp: 1, addr: 16'h4011, data: 32'(i)};
      endcase
      u_ring.send(f, tag);
      tags.push_back(tag);
    end
    @(negedge ring_clk);
    #1.3;
    ring_reset(low_ns);
    foreach (tags[i]) u_ring.wait_done(tags[i]);

    // SCRATCH reads once the reset has acted return the reset value
    foreach (tags[i]) begin
      int t;
      t = tags[i];
      if (u_ring.tag_frame[t].addr[7:0] == REG_SCRATCH && u_ring.tag_outcome[t] == FRAME_ANSWERED) begin
        if (u_ring.tag_phase[t] > 0 && u_ring.tag_data[t] !== 0)
          tb_error($sformatf("ring reset: SCRATCH reads %h at edge %0d after the release", u_ring.tag_data[t],
                             u_ring.tag_phase[t]));
        if (u_ring.tag_phase[t] < 0 && u_ring.tag_data[t] !== 0 && u_ring.tag_data[t] !== scratch_before)
          tb_error($sformatf("ring reset: SCRATCH reads %h in the reset", u_ring.tag_data[t]));
      end
    end
  endtask

  task automatic run_reset_core();
    int total, first_part, second_part;
    int tag;
    bit done;
    use_case("reset");
    total = blocks_to_send(36);
    first_part = total / 2;
    second_part = (3 * total) / 4;
    u_sink.ready_percent = 90;
    measure_crossing();

    // core reset alone, a core register read in it answers with status 1
    begin
      int probe;
      rst_n = 0;
      #30;
      u_ring.send(u_ring.request(0, REG_CTRL, 0), probe);
      u_ring.wait_done(probe);
      if (!(u_ring.tag_outcome[probe] == FRAME_ANSWERED && u_ring.tag_error_flag[probe] &&
            u_ring.tag_data[probe] == STATUS_CORE_RESET))
        tb_error($sformatf("core register read in the core reset: %s, status flag %b data %h",
                           u_ring.tag_outcome[probe].name(), u_ring.tag_error_flag[probe], u_ring.tag_data[probe]));
      u_ring.read_expect(REG_NODE_STATUS, 32'h1, 32'h1, "NODE_STATUS in the core reset");
      rst_n = 1;
      wait_ready(20, "after the core reset");
    end

    // reset in mid-traffic with records leaving and a core access in the crossing
    start_blocks(0, first_part);
    done = 0;
    for (int attempt = 0; attempt < 400 && !done && traffic_on(); attempt++) begin

      // send the access as a record starts to leave, longest records first
      while (traffic_on() && !(out_tvalid === 1'b1 && sb.words.size() == 1 && (attempt > 40 || sb.words_dest)))
        @(negedge clk);
      if (!traffic_on()) break;
      u_ring.send(u_ring.request(1, REG_CTRL, 32'h1), tag);
      while (u_ring.tag_outcome[tag] == FRAME_WAITING) @(negedge ring_clk);
      if (u_ring.tag_outcome[tag] != FRAME_TAKEN || out_tvalid !== 1'b1 || sb.words.size() == 0) begin
        u_ring.wait_done(tag);
        u_ring.write(REG_CTRL, 0);
        continue;
      end
      tb_info("core reset with a record leaving and a CTRL write in the crossing");
      done = 1;
      fork
        core_reset(RESET_MIN_NS, second_part);
        begin
          // ring registers answer during the core reset
          #20;
          u_ring.write(REG_SCRATCH, 32'hC0DE_0001);
          u_ring.read_expect(REG_SCRATCH, 32'hC0DE_0001, '1, "SCRATCH in the core reset");
          u_ring.read_expect(REG_ID, ID_VALUE, '1, "ID in the core reset");
        end
      join
      u_ring.wait_done(tag);
      if (u_ring.tag_outcome[tag] != FRAME_DELAYED_ANSWER ||
          (u_ring.tag_error_flag[tag] && u_ring.tag_data[tag] != STATUS_CORE_RESET))
        tb_error($sformatf("core access met by the core reset: %s, status flag %b data %h",
                           u_ring.tag_outcome[tag].name(), u_ring.tag_error_flag[tag], u_ring.tag_data[tag]));
      check_first_beat("core reset in mid-traffic");
      core_expect_after_reset(REG_CTRL, 32'h0, 32'h1, "CTRL after the core reset");
    end
    if (!done) tb_error("reset_core: found no moment with a record leaving and a core access in the crossing");
    wait_records(100000, "traffic after the core reset");

    // reset at each cycle of a core access, no traffic
    sweep_resets(1, 0, "reset_core");
    if (probes_in_reset == 0) tb_error("reset_core: no core read in a core reset was answered with status 1");

    // traffic after the sweep, counted from the last reset
    start_blocks(second_part, total);
    wait_records(100000, "traffic after the reset sweep");
    check_counters(sb.counts, 0, "reset_core");
    check_idle("reset_core");
  endtask

  task automatic run_reset_ring();
    int tag;
    use_case("reset");
    u_source.gap_percent = 10;
    u_sink.ready_percent = 80;
    measure_crossing();
    start_blocks(0, tc.num_blocks());

    // ring reset while a core access is in the crossing, frames in each cycle around its release
    u_ring.write(REG_SCRATCH, 32'h5A5A_0F0F);
    u_ring.send(u_ring.request(0, REG_BLOCKS_IN, 0), tag);
    while (u_ring.tag_outcome[tag] == FRAME_WAITING) @(negedge ring_clk);
    ring_reset(RESET_MIN_NS);
    u_ring.wait_done(tag, 200);
    tb_info($sformatf("core access met by the ring reset: %s", u_ring.tag_outcome[tag].name()));
    u_ring.read_expect(REG_SCRATCH, 32'h0, '1, "SCRATCH after the ring reset");
    u_ring.read_expect(REG_ID, ID_VALUE, '1, "ID after the ring reset");
    u_ring.write(REG_SCRATCH, 32'h1234_5678);
    frames_around_ring_release(RESET_MIN_NS, 32'h1234_5678);

    // ring reset at each clk cycle of a core access
    sweep_resets(0, 1, "reset_ring");
    for (int i = 0; i < 6; i++) begin
      u_ring.write(REG_SCRATCH, 32'(i));
      frames_around_ring_release(RESET_MIN_NS + 0.37 * i, 32'(i));
    end

    wait_records(200000, "traffic under ring resets");
    check_case_counters(1);
  endtask

  task automatic run_reset_both();
    int total, first_part, second_part;
    int tag;
    use_case("reset");
    total = blocks_to_send(36);
    first_part = total / 2;
    second_part = (3 * total) / 4;
    u_sink.ready_percent = 90;

    // both resets from the start state the simulator gives
    u_sink.enable = 0;
    rst_n = 1;
    ring_rst_n = 1;
    #150;
    reset_checks = 1;
    rst_n = 0;
    ring_rst_n = 0;
    #30;
    u_capture.restart();
    u_capture.enable = 1;
    u_ring.enable = 1;
    #(RESET_MIN_NS - 30.0);
    rst_n = 1;
    ring_rst_n = 1;
    wait_ready(20, "after both resets from power-up");
    unknown_checks = 1;
    u_sink.enable = 1;
    u_ring.read_expect(REG_ID, ID_VALUE, '1, "ID after power-up");
    u_ring.read_expect(REG_SCRATCH, 32'h0, '1, "SCRATCH after power-up");
    core_expect_after_reset(REG_CTRL, 32'h0, '1, "CTRL after power-up");
    measure_crossing();

    // both resets in mid-traffic during a core access
    start_blocks(0, first_part);
    wait_clk(1500);
    u_ring.send(u_ring.request(0, REG_BLOCKS_IN, 0), tag);
    while (u_ring.tag_outcome[tag] == FRAME_WAITING) @(negedge ring_clk);
    ring_rst_n = 0;
    fork
      core_reset(RESET_MIN_NS, second_part);
      begin
        #(RESET_MIN_NS);
        ring_rst_n = 1;
      end
    join
    u_ring.wait_done(tag, 200);
    check_first_beat("both resets in mid-traffic");
    wait_records(100000, "traffic after both resets");

    // both resets at each clk cycle of a core access
    sweep_resets(1, 1, "reset_both");

    start_blocks(second_part, total);
    wait_records(100000, "traffic after the reset sweep");
    check_counters(sb.counts, 0, "reset_both");
    u_ring.read_expect(REG_SCRATCH, 32'h0, '1, "SCRATCH after the last ring reset");
  endtask

  task automatic run_ring();
    int tags[$];
    int tag;
    int core_tag, second_tag, status_tag;
    logic [31:0] value;
    bit error_flag;
    logic [31:0] patterns[6] = '{32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'hFFFF_FFFF, 32'h0000_0001, 32'h8000_0000, 32'h0};
    logic [7:0] unmapped[7] = '{8'h03, 8'h0F, 8'h1E, 8'h1F, 8'h27, 8'h80, 8'hFF};
    logic [15:0] foreign[7] = '{16'h0000, 16'h3FFF, 16'h4100, 16'hC040, 16'h40FF, 16'h4010, 16'h4000};
    use_case("mix");

    // ring registers
    u_ring.read_expect(REG_ID, ID_VALUE, '1, "ID");
    u_ring.write(REG_ID, 32'h1234_5678);
    u_ring.read_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    u_ring.read_expect(REG_SCRATCH, 32'h0, '1, "SCRATCH reset value");
    foreach (patterns[i]) begin
      u_ring.write(REG_SCRATCH, patterns[i]);
      u_ring.read_expect(REG_SCRATCH, patterns[i], '1, "SCRATCH");
    end
    u_ring.read_expect(REG_NODE_STATUS, 32'h0, 32'h3, "NODE_STATUS, core running and crossing idle");
    u_ring.write(REG_NODE_STATUS, 32'h3);
    u_ring.read_expect(REG_NODE_STATUS, 32'h0, 32'h3, "NODE_STATUS after a write");

    // core registers and their reset values
    measure_crossing();
    u_ring.read_expect(REG_CTRL, 32'h0, '1, "CTRL reset value");
    u_ring.write(REG_CTRL, 32'h1);
    u_ring.read_expect(REG_CTRL, 32'h1, 32'h1, "CTRL.HOLD_INPUT");
    u_ring.read_expect(REG_STATUS, 32'h3, 32'h3, "STATUS idle and held");
    u_ring.write(REG_CTRL, 32'h0);
    u_ring.read_expect(REG_CTRL, 32'h0, 32'h1, "CTRL cleared");
    u_ring.read_expect(REG_STATUS, 32'h1, 32'h3, "STATUS idle");
    u_ring.write(REG_STATUS, 32'h0);
    u_ring.read_expect(REG_STATUS, 32'h1, 32'h3, "STATUS after a write");
    u_ring.read_expect(REG_BIST_CTRL, 32'h0, '1, "BIST_CTRL reset value");
    u_ring.read_expect(REG_BIST_STATUS, 32'h0, '1, "BIST_STATUS reset value");
    u_ring.write(REG_BIST_STATUS, 32'hFFFF_FFFF);
    u_ring.read_expect(REG_BIST_STATUS, 32'h0, '1, "BIST_STATUS after a write");
    for (int i = 0; i < 10; i++)
      u_ring.read_expect(REG_BIST_FAIL_ADDR0 + 8'(i), 32'h0, '1, $sformatf("BIST_FAIL_ADDR%0d reset value", i));
    u_ring.write(REG_BIST_FAIL_ADDR0, 32'hFFFF_FFFF);
    u_ring.read_expect(REG_BIST_FAIL_ADDR0, 32'h0, '1, "BIST_FAIL_ADDR0 after a write");
    u_ring.expect_status(1, REG_BIST_CTRL, 32'h1, STATUS_BUSY, "BIST select without HOLD_INPUT");
    u_ring.read_expect(REG_BIST_CTRL, 32'h0, '1, "BIST_CTRL after a refused select");
    for (int i = 0; i < NUM_COUNTERS; i++)
      u_ring.read_expect(REG_BLOCKS_IN + 8'(i), 32'h0, '1, $sformatf("%s reset value", counter_name(i)));
    u_ring.write(REG_BLOCKS_IN, 32'h55);
    u_ring.write(REG_STALL_CYCLES, 32'h55);
    u_ring.read_expect(REG_BLOCKS_IN, 32'h0, '1, "BLOCKS_IN after a write");
    u_ring.read_expect(REG_STALL_CYCLES, 32'h0, '1, "STALL_CYCLES after a write");

    // addresses with no register
    foreach (unmapped[i]) begin
      u_ring.expect_status(0, unmapped[i], 0, STATUS_UNMAPPED, "unmapped address");
      u_ring.expect_status(1, unmapped[i], 32'h77, STATUS_UNMAPPED, "unmapped address");
    end

    // frames for other nodes and responses pass unchanged, back to back
    foreach (foreign[i]) begin
      ring_frame_t f;
      f.valid = 1;
      f.addr = foreign[i];
      f.resp = f.addr[15:8] == NODE_PAGE;
      f.write = i % 2;
      f.data = $urandom;
      u_ring.send(f, tag);
      tags.push_back(tag);
    end
    foreach (tags[i]) u_ring.wait_done(tags[i]);
    foreach (tags[i])
      if (u_ring.tag_outcome[tags[i]] != FRAME_FORWARDED)
        tb_error($sformatf("ring: frame %0d for another node not passed on", i));
    tags.delete();

    // back-to-back requests to ring registers
    u_ring.send(u_ring.request(1, REG_SCRATCH, 32'h0BAD_F00D), tag);
    tags.push_back(tag);
    u_ring.send(u_ring.request(0, REG_ID, 0), tag);
    tags.push_back(tag);
    u_ring.send(u_ring.request(0, REG_SCRATCH, 0), tag);
    tags.push_back(tag);
    u_ring.send(u_ring.request(1, REG_SCRATCH, 32'h600D_CAFE), tag);
    tags.push_back(tag);
    u_ring.send(u_ring.request(0, REG_SCRATCH, 0), tag);
    tags.push_back(tag);
    u_ring.send(u_ring.request(0, REG_NODE_STATUS, 0), tag);
    tags.push_back(tag);
    foreach (tags[i]) u_ring.wait_done(tags[i]);
    foreach (tags[i])
      if (u_ring.tag_outcome[tags[i]] != FRAME_ANSWERED) tb_error($sformatf("ring: back-to-back request %0d not answered", i));
    if (u_ring.tag_data[tags[2]] !== 32'h0BAD_F00D || u_ring.tag_data[tags[4]] !== 32'h600D_CAFE)
      tb_error($sformatf("ring: back-to-back SCRATCH reads %h and %h", u_ring.tag_data[tags[2]], u_ring.tag_data[tags[4]]));
    tags.delete();

    // a second core request while one is in the crossing passes unchanged
    u_ring.send(u_ring.request(0, REG_CTRL, 0), core_tag);
    u_ring.send(u_ring.request(0, REG_STATUS, 0), second_tag);
    u_ring.send(u_ring.request(0, REG_NODE_STATUS, 0), status_tag);
    u_ring.wait_done(core_tag);
    u_ring.wait_done(second_tag);
    u_ring.wait_done(status_tag);
    if (u_ring.tag_outcome[core_tag] != FRAME_DELAYED_ANSWER)
      tb_error($sformatf("ring: core read %s instead of a later answer", u_ring.tag_outcome[core_tag].name()));
    if (u_ring.tag_outcome[second_tag] != FRAME_FORWARDED)
      tb_error($sformatf("ring: second core request %s, not passed unchanged", u_ring.tag_outcome[second_tag].name()));
    if (u_ring.tag_outcome[status_tag] == FRAME_ANSWERED && u_ring.tag_data[status_tag][1] !== 1'b1)
      tb_error($sformatf("ring: NODE_STATUS %h while a core access is in the crossing", u_ring.tag_data[status_tag]));

    // a delayed answer behind a long run of passing frames leaves in the first free cycle
    for (int run = 0; run < 2; run++) begin
      longint last_edge;
      u_ring.send(u_ring.request(1, REG_CTRL, 32'h0), core_tag);
      tags.delete();
      for (int i = 0; i < 4 * crossing_edges + 10; i++) begin
        ring_frame_t f;
        if (run == 1 && i % 3 == 0) f = u_ring.request(0, REG_ID, 0);
        else f = '{valid: 1, write: i % 2, resp: i % 5 == 0, addr: 16'h2000 + 16'(i), data: $urandom};
        u_ring.send(f, tag);
        tags.push_back(tag);
      end
      u_ring.wait_done(core_tag, 400);
      foreach (tags[i]) u_ring.wait_done(tags[i]);
      last_edge = u_ring.tag_edge[tags[$]];
      if (u_ring.tag_outcome[core_tag] != FRAME_DELAYED_ANSWER)
        tb_error($sformatf("ring: core write behind passing frames %s", u_ring.tag_outcome[core_tag].name()));
      else if (u_ring.tag_answer_edge[core_tag] != last_edge + 3)
        tb_error($sformatf("ring: delayed answer at edge %0d, the first free cycle was edge %0d",
                           u_ring.tag_answer_edge[core_tag], last_edge + 3));
      else tb_info($sformatf("ring: delayed answer left in the first free cycle after %0d passing frames", tags.size()));
    end

    // core write answers carry the data, and read back
    u_ring.access(1, REG_CTRL, 32'h1, error_flag, value);
    if (error_flag || value !== 32'h1) tb_error($sformatf("ring: CTRL write answered %b %h", error_flag, value));
    u_ring.write(REG_CTRL, 0);

    // STATUS is not idle while a lane codes a block
    begin
      int lane_block;
      logic [31:0] status;
      lane_block = -1;
      for (int b = 6; b < tc.num_blocks() && lane_block < 0; b++) begin
        int r;
        r = tc.block_record(b);
        if (r >= 0 && !tc.rec_dest(r) && levels_of(tc.rec_colors(r)) == 3) lane_block = b;
      end
      if (lane_block < 0) tb_error("ring: the case has no eight-color block after block 5");
      else begin
        u_source.send_blocks(tc, sb, lane_block, lane_block + 1);

        // mapping ends about 140 cycles after the last beat, coding 768 cycles later
        wait_clk(200);
        u_ring.read(REG_STATUS, status);
        if (sb.outstanding() == 0) tb_error("ring: the record left before the STATUS answer, the lane was not caught busy");
        else if (status[0] !== 1'b0) tb_error($sformatf("ring: STATUS %h reads idle while a lane codes a block", status));
        else tb_info("ring: STATUS not idle while only a lane holds a block");
        wait_records(50000, "ring, one block");
        check_idle("ring, one block");
      end
    end

    // a few blocks still pass with the ring busy
    start_blocks(0, blocks_to_send(6));
    for (int i = 0; i < 20; i++) u_ring.read_expect(REG_SCRATCH, 32'h600D_CAFE, '1, "SCRATCH during traffic");
    wait_records(50000, "ring");
    check_counters(sb.counts, 1, "ring");
  endtask

  task automatic bist_pass(bit hold_released_first);
    logic [31:0] value;
    logic [31:0] status_before;
    bit running_seen;
    int outstanding_before;
    int polls;

    // refused while blocks are in flight, and nothing changes
    u_ring.read(REG_BIST_STATUS, status_before);
    u_ring.expect_status(1, REG_BIST_CTRL, 32'h1, STATUS_BUSY, "BIST select in mid-traffic");
    u_ring.read_expect(REG_BIST_CTRL, 32'h0, '1, "BIST_CTRL after a refused select");
    u_ring.read_expect(REG_BIST_STATUS, status_before, '1, "BIST_STATUS after a refused select");
    u_ring.write(REG_CTRL, 32'h1);
    outstanding_before = sb.outstanding();
    if (outstanding_before > 0) begin
      bit error_flag;
      u_ring.access(1, REG_BIST_CTRL, 32'h1, error_flag, value);
      if (sb.outstanding() > 0 && !(error_flag && value == STATUS_BUSY))
        tb_error($sformatf("BIST select with blocks in flight answered %b %h, expected status 2", error_flag, value));
      if (!error_flag) begin
        tb_error("BIST started with blocks in flight");
        return;
      end
    end

    // wait until held and idle
    polls = 0;
    do begin
      u_ring.read(REG_STATUS, value);
      polls++;
    end while (value[1:0] != 2'b11 && polls < 2000);
    if (value[1:0] != 2'b11) tb_error($sformatf("STATUS never idle and held (%h)", value));
    if (sb.outstanding() > 0) tb_error($sformatf("STATUS idle with %0d records still to leave", sb.outstanding()));

    // start, then wait for done
    u_ring.write(REG_BIST_CTRL, 32'h1);
    running_seen = 0;
    polls = 0;
    do begin
      u_ring.read(REG_BIST_STATUS, value);
      if (value[0]) running_seen = 1;
      if (polls == 2) u_ring.expect_status(1, REG_BIST_CTRL, 32'h1, STATUS_BUSY, "BIST_CTRL write while BIST runs");
      polls++;
    end while (!value[1] && polls < 2000);
    if (!value[1]) tb_error($sformatf("BIST never done (BIST_STATUS %h)", value));
    if (!running_seen) tb_error("BIST_STATUS never showed running");
    if (value[25:16] != 0 || value[0]) tb_error($sformatf("BIST_STATUS %h after the test, expected done and no fail flag", value));
    for (int i = 0; i < 10; i++)
      u_ring.read_expect(REG_BIST_FAIL_ADDR0 + 8'(i), 32'h0, '1, $sformatf("BIST_FAIL_ADDR%0d after a passing test", i));
    tb_info("BIST passed on all ten macros");

    // give the macros back, in either order
    if (hold_released_first) begin
      u_ring.write(REG_CTRL, 32'h0);
      for (int i = 0; i < 300; i++) begin
        @(negedge clk);
        if (in_tready !== 1'b0) begin
          tb_error("in_tready high while BIST_CTRL.SELECT is 1");
          break;
        end
      end
      u_ring.write(REG_BIST_CTRL, 32'h0);
    end else begin
      u_ring.write(REG_BIST_CTRL, 32'h0);
      u_ring.read_expect(REG_STATUS, 32'h3, 32'h3, "STATUS after BIST");
      u_ring.write(REG_CTRL, 32'h0);
    end
  endtask

  task automatic run_bist();
    use_case("bist");
    u_sink.ready_percent = 90;
    start_blocks(0, tc.num_blocks());
    while (sb.out_end.size() < tc.num_blocks() / 4 && u_source.busy) wait_clk(20);
    bist_pass(0);
    while (sb.out_end.size() < tc.num_blocks() / 2 && u_source.busy) wait_clk(20);
    if (!u_source.busy) tb_error("bist: the input ran dry before the second BIST");
    bist_pass(1);
    wait_records(200000, "blocks after BIST");
    check_case_counters(1);
    bist_core_reset();
    bist_faults();
  endtask

  // clk edges from the ring edge that raises the crossing request until the reset falls
  // The count puts the reset on the first read of the second read-write March element, so that
  // each collar sees a read that never reached its macro. The next test must still pass.
  localparam int BIST_RESET_EDGES = 378;

  // core reset in the middle of a BIST, then a full BIST and traffic
  task automatic bist_core_reset();
    int tag;
    int polls;
    logic [31:0] value;
    u_ring.write(REG_CTRL, 32'h1);
    polls = 0;
    do begin
      u_ring.read(REG_STATUS, value);
      polls++;
    end while (value[1:0] != 2'b11 && polls < 2000);
    if (value[1:0] != 2'b11) tb_error($sformatf("bist reset: STATUS never idle and held (%h)", value));

    // start with the crossing idle, so that the request is taken
    u_ring.wait_idle();
    repeat (4) @(negedge ring_clk);
    u_ring.send(u_ring.request(1, REG_BIST_CTRL, 32'h1), tag);
    wait_sampled(tag);
    @(posedge ring_clk);
    fork
      begin
        repeat (BIST_RESET_EDGES) @(posedge clk);
        #(clk_period / 4.0);
        rst_n = 0;
        #(RESET_MIN_NS);
        rst_n = 1;
      end
      begin
        u_ring.wait_done(tag);
        if (u_ring.tag_outcome[tag] != FRAME_DELAYED_ANSWER || u_ring.tag_error_flag[tag])
          tb_error($sformatf("bist reset: BIST start %s with status flag %b data %h", u_ring.tag_outcome[tag].name(),
                             u_ring.tag_error_flag[tag], u_ring.tag_data[tag]));
      end
    join
    sb.flush();
    u_sink.clear();
    wait_ready(20, "after the core reset in BIST");
    tb_info("bist reset: core reset in the middle of a BIST");

    // the reset values show, and the next test reports no stale failure
    core_expect_after_reset(REG_BIST_STATUS, 32'h0, '1, "BIST_STATUS after a core reset in BIST");
    core_expect_after_reset(REG_BIST_CTRL, 32'h0, '1, "BIST_CTRL after a core reset in BIST");
    bist_pass(1);
    start_blocks(0, blocks_to_send(4));
    wait_records(50000, "blocks after the core reset in BIST");
    check_counters(sb.counts, 0, "after the core reset in BIST");
  endtask

  // planted faults: macro, word address, data bit, stuck value
  // Macros 3 and 8 get a bit stuck at 0 at a lower address than one stuck at 1, so that the first
  // failing read in test order is not the lowest failing address.
  localparam int FAULTS = 12;
  localparam int FAULT_PLAN[FAULTS][4] = '{
    '{0, 0, 0, 1},   '{1, 127, 63, 0}, '{2, 64, 31, 1}, '{3, 20, 5, 0},
    '{3, 90, 40, 1}, '{4, 127, 12, 0}, '{5, 1, 50, 1},  '{6, 63, 7, 1},
    '{7, 0, 62, 0},  '{8, 10, 3, 0},   '{8, 45, 33, 1}, '{9, 32, 21, 0}
  };

  // instance path part of a macro, numbered as BIST numbers them; the netlists keep these names
  function automatic string macro_part(int macro);
    if (macro < 2) return $sformatf("g_buffer[%0d].u_ram", macro);
    if (macro < 2 + LANES) return $sformatf("g_lane[%0d].u_lane.u_ctx_ram", macro - 2);
    return $sformatf("g_lane[%0d].u_lane.u_obuf_ram", macro - 2 - LANES);
  endfunction

  // first failing address of a macro's planted faults in March C- order
  // A bit stuck at 1 fails the ascending read of zeros, which comes before the ascending read of ones
  // where a bit stuck at 0 fails.
  function automatic int first_failing(int macro);
    int stuck_one;
    int stuck_zero;
    stuck_one = -1;
    stuck_zero = -1;
    for (int i = 0; i < FAULTS; i++) begin
      if (FAULT_PLAN[i][0] != macro) continue;
      if (FAULT_PLAN[i][3] == 1 && (stuck_one < 0 || FAULT_PLAN[i][1] < stuck_one)) stuck_one = FAULT_PLAN[i][1];
      if (FAULT_PLAN[i][3] == 0 && (stuck_zero < 0 || FAULT_PLAN[i][1] < stuck_zero)) stuck_zero = FAULT_PLAN[i][1];
    end
    return (stuck_one >= 0) ? stuck_one : stuck_zero;
  endfunction

  task automatic wait_idle_and_held(string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      u_ring.read(REG_STATUS, value);
      polls++;
    end while (value[1:0] != 2'b11 && polls < 2000);
    if (value[1:0] != 2'b11) tb_error($sformatf("%s: STATUS never idle and held (%h)", what, value));
  endtask

  function automatic int first_set(logic [9:0] flags);
    for (int i = 0; i < 10; i++)
      if (flags[i]) return i;
    return 0;
  endfunction

  // start one test and compare every macro's fail flag and first failing address
  task automatic bist_expect(logic [9:0] fail_expected, int first_expected[10], string what);
    logic [31:0] value;
    logic [31:0] address_expected;
    logic [31:0] address_running;
    int polls;
    bit running_checked;
    u_ring.write(REG_BIST_CTRL, 32'h1);
    polls = 0;
    running_checked = 0;
    do begin
      u_ring.read(REG_BIST_STATUS, value);
      if (value[0] && value[25:16] != 0)
        tb_error($sformatf("%s: BIST_STATUS %h shows a fail flag while the test runs", what, value));

      // the result registers read 0 until done; judged only if the test still runs after the read
      if (value[0] && !running_checked) begin
        u_ring.read(REG_BIST_FAIL_ADDR0 + 8'(first_set(fail_expected)), address_running);
        u_ring.read(REG_BIST_STATUS, value);
        if (value[0]) begin
          running_checked = 1;
          if (address_running !== 32'h0)
            tb_error($sformatf("%s: BIST_FAIL_ADDR%0d reads %h while the test runs", what, first_set(fail_expected),
                               address_running));
        end
      end
      polls++;
    end while (!value[1] && polls < 2000);
    if (!running_checked) tb_error($sformatf("%s: no read of BIST_FAIL_ADDR met the test running", what));
    if (!value[1]) tb_error($sformatf("%s: BIST never done (BIST_STATUS %h)", what, value));
    if (value[0] || value[25:16] !== fail_expected)
      tb_error($sformatf("%s: BIST_STATUS %h, expected done with fail flags %b", what, value, fail_expected));
    for (int i = 0; i < 10; i++) begin
      address_expected = fail_expected[i] ? (32'h8000_0000 | 32'(first_expected[i])) : 32'h0;
      u_ring.read_expect(REG_BIST_FAIL_ADDR0 + 8'(i), address_expected, '1, $sformatf("%s: BIST_FAIL_ADDR%0d", what, i));
    end
  endtask

  // a planted fault in each macro in turn, then a test with every fault removed, then traffic
  task automatic bist_faults();
`ifdef SRAM_FAULTS
    logic [9:0] fail_expected;
    int first_expected[10];
    int last;
    u_ring.write(REG_CTRL, 32'h1);
    wait_idle_and_held("bist faults");
    for (int macro = 0; macro < 10; macro++) begin
      sram_fault::remove_all();
      for (int i = 0; i < FAULTS; i++)
        if (FAULT_PLAN[i][0] == macro)
          sram_fault::plant(macro_part(macro), FAULT_PLAN[i][1], FAULT_PLAN[i][2], FAULT_PLAN[i][3] != 0);
      first_expected[macro] = first_failing(macro);
      fail_expected = 10'(1 << macro);
      bist_expect(fail_expected, first_expected, $sformatf("fault in macro %0d", macro));
      tb_info($sformatf("bist faults: macro %0d (%s) checked, first failing address %0d expected", macro,
                        macro_part(macro), first_expected[macro]));
    end
    sram_fault::remove_all();

    // the result stays after the macros are returned, and the next test clears it
    last = 9;
    u_ring.write(REG_BIST_CTRL, 32'h0);
    u_ring.read_expect(REG_BIST_STATUS, 32'h2 | (32'h1 << (16 + last)), '1, "BIST_STATUS after the macros are returned");
    u_ring.read_expect(REG_BIST_FAIL_ADDR0 + 8'(last), 32'h8000_0000 | 32'(first_expected[last]), '1,
                       $sformatf("BIST_FAIL_ADDR%0d after the macros are returned", last));
    wait_idle_and_held("bist faults, after the macros are returned");
    bist_expect('0, first_expected, "every fault removed");
    tb_info("bist faults: test with every fault removed checked");

    // blocks after the fault passes
    u_ring.write(REG_BIST_CTRL, 32'h0);
    u_ring.write(REG_CTRL, 32'h0);
    start_blocks(blocks_to_send(4), blocks_to_send(8));
    wait_records(50000, "blocks after the fault passes");
    check_counters(sb.counts, 0, "after the fault passes");
`else
    tb_error("bist: the bench was built without SRAM_FAULTS, so the macro models take no planted faults");
`endif
  endtask

  // shift: each through-bus bit moves only on the edges of one group, at every fourth clk edge
  task automatic shift_session(output int groups[513], output int edges);
    logic [3:0] moved[513];
    int count[4];
    int still;
    int bad;
    int follow;
    u_capture.shift_begin();
    clk_period = SHIFT_PERIOD_NS;
    clk_run = 1;
    repeat (SHIFT_EDGES) @(posedge clk);
    clk_run = 0;
    @(negedge clk);
    #0.1;
    u_capture.shift_end();
    edges = u_capture.shift_out.size();
    u_capture.shift_moves(moved, follow);
    count = '{0, 0, 0, 0};
    still = 0;
    bad = 0;
    for (int i = 0; i < 513; i++) begin
      groups[i] = -1;
      case (moved[i])
        4'b0000: still++;
        4'b0001: groups[i] = 0;
        4'b0010: groups[i] = 1;
        4'b0100: groups[i] = 2;
        4'b1000: groups[i] = 3;
        default: begin
          bad++;
          if (bad <= 4)
            tb_error($sformatf("shift: cap_out bit %0d moves at edges of more than one stagger group (edges mod 4: %b)",
                               i, moved[i]));
        end
      endcase
      if (groups[i] >= 0) count[groups[i]]++;
    end
    tb_info($sformatf("shift: %0d edges, cap_out bits moving with group 0 to 3: %0d %0d %0d %0d, still %0d, in more than one group %0d",
                      edges, count[0], count[1], count[2], count[3], still, bad));
    tb_info($sformatf("shift: %0d of 513 bits carry cap_in through two stages of one group", follow));
  endtask

  task automatic stop_clock();
    @(posedge clk);
    clk_run = 0;
    @(negedge clk);
    #0.5;
  endtask

  task automatic run_test_modes();
    int groups_first[513];
    int groups_second[513];
    int edges;
    int differ;
    use_case("reset");
    start_blocks(0, blocks_to_send(4));
    wait_records(50000, "before test mode");

    // enter shift with clk stopped
    u_sink.enable = 0;
    u_ring.enable = 0;
    reset_checks = 0;
    unknown_checks = 0;
    u_capture.enable = 0;
    stop_clock();
    test_mode = 1;
    scan_en = 1;
    #10.5;
    shift_session(groups_first, edges);

    // capture: all groups on every edge
    // Thirteen edges, not a multiple of four, so a phase counter that kept counting here shows in the next shift.
    scan_en = 0;
    #10.5;
    clk_period = CAPTURE_PERIOD_NS;
    u_capture.restart();
    u_capture.enable = 1;
    clk_run = 1;
    repeat (13) @(posedge clk);
    clk_run = 0;
    @(negedge clk);
    u_capture.enable = 0;
    tb_info("capture: through-bus checked at two cycles");

    // shift again: the phase counter starts with group 0 once more
    scan_en = 1;
    #10.5;
    shift_session(groups_second, edges);
    differ = 0;
    for (int i = 0; i < 513; i++)
      if (groups_first[i] >= 0 && groups_second[i] >= 0 && groups_first[i] != groups_second[i]) differ++;
    if (differ > 0) tb_error($sformatf("shift: %0d through-bus bits change group between two shift sessions", differ));

    // back to functional operation through both resets
    scan_en = 0;
    #10.5;
    test_mode = 0;
    #10.5;
    clk_period = func_period;
    u_capture.restart();
    clk_run = 1;
    wait_clk(2);
    u_capture.enable = 1;
    reset_checks = 1;
    rst_n = 0;
    ring_rst_n = 0;
    #(RESET_MIN_NS);
    rst_n = 1;
    ring_rst_n = 1;
    sb.flush();
    u_sink.clear();
    wait_ready(20, "after leaving test mode");
    unknown_checks = 1;
    u_sink.enable = 1;
    u_ring.enable = 1;
    u_ring.read_expect(REG_ID, ID_VALUE, '1, "ID after test mode");
    u_ring.read_expect(REG_SCRATCH, 32'h0, '1, "SCRATCH after test mode");
    core_expect_after_reset(REG_CTRL, 32'h0, '1, "CTRL after test mode");
    start_blocks(blocks_to_send(4), blocks_to_send(12));
    wait_records(50000, "after test mode");
    check_counters(sb.counts, 0, "after test mode");
  endtask

  // ---------------------------------------------------------------- control

  real watchdog_ns;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($urandom(20240613));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("period_ns=%f", func_period)) begin
      if (func_period < 0.5 || func_period > 20.0) begin
        tb_error($sformatf("+period_ns=%f out of range", func_period));
        func_period = 1.176;
      end
    end
    clk_period = func_period;
    tb_info($sformatf("run %s, clk period %.3f ns, ring_clk period %.1f ns", test_name, clk_period, RING_PERIOD_NS));

    tc = new("none");
    sb = new(tc);
    u_sink.attach(sb);

    case (test_name)
      "workload": watchdog_ns = 80_000;
      "mix", "bist", "reset_ring": watchdog_ns = 200_000;
      default: watchdog_ns = 150_000;
    endcase
    fork
      begin
        #(watchdog_ns);
        tb_error($sformatf("watchdog: run %s still going after %.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    if (test_name != "reset_both") power_up();
    case (test_name)
      "workload": run_workload();
      "mix": run_mix();
      "framing": run_framing();
      "same_xy": run_same_xy();
      "rejects": run_rejects();
      "lane_r1": run_lane_r1();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "ring": run_ring();
      "bist": run_bist();
      "test_modes": run_test_modes();
      default: tb_error($sformatf("unknown run +test=%s", test_name));
    endcase
    finish_run();
  end

endmodule
