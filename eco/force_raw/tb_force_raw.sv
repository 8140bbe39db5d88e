// FORCE_RAW testbench of eremurus_txc
`timescale 1ns / 1ps

package tb_force_raw_pkg;
  import tb_txc_pkg::*;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // record check that knows when FORCE_RAW may have changed
  class format_checker;

    txc_case       coded_case;
    txc_case       raw_case;
    txc_scoreboard sb;

    // FORCE_RAW before the first write, and each write's value, request and answer cycles
    bit     start_value = 0;
    bit     write_value[$];
    longint write_request[$];
    longint write_answer[$];

    // record being received
    logic [63:0] words[$];
    bit          words_dest;
    longint      words_start;

    // records since the last core reset
    int     records_out = 0;
    int     coded_out = 0;
    longint out_end[$];

    // records that differ between the formats, by the formats allowed and the format taken
    int forced_coded = 0;
    int forced_raw = 0;
    int either_coded = 0;
    int either_raw = 0;

    function new(txc_case coded, txc_case raw, txc_scoreboard s);
      use_case(coded, raw, s);
    endfunction

    function void use_case(txc_case coded, txc_case raw, txc_scoreboard s);
      coded_case = coded;
      raw_case = raw;
      sb = s;
    endfunction

    // a CTRL write seen at the node; its answer is not known yet
    function int write_begin(bit value, longint request);
      write_value.push_back(value);
      write_request.push_back(request);
      write_answer.push_back(NEVER);
      return write_value.size() - 1;
    endfunction

    function void write_end(int k, longint answer);
      write_answer[k] = answer;
    endfunction

    // a write that was passed on untaken changes nothing
    function void write_cancel(int k);
      write_value[k] = (k == 0) ? start_value : write_value[k - 1];
      write_answer[k] = write_request[k];
    endfunction

    // a core reset clears the bit and drops every record in flight
    function void core_reset();
      start_value = 0;
      write_value.delete();
      write_request.delete();
      write_answer.delete();
      words.delete();
      records_out = 0;
      coded_out = 0;
      out_end.delete();
    endfunction

    function bit value_now();
      return write_value.size() > 0 ? write_value[$] : start_value;
    endfunction

    // formats that FORCE_RAW allows between a block's last beat and its record's header, as [raw, coded]
    function bit [1:0] allowed(longint done, longint header);
      bit [1:0] mask;
      bit value;
      longint from;
      mask = 0;
      value = start_value;
      from = -1;
      for (int k = 0; k < write_value.size(); k++) begin
        if (done <= write_request[k] && header >= from) mask[value] = 1;
        if (done <= write_answer[k] && header >= write_request[k]) begin
          mask[value] = 1;
          mask[write_value[k]] = 1;
        end
        value = write_value[k];
        from = write_answer[k];
      end
      if (header >= from) mask[value] = 1;
      return mask;
    endfunction

    function bit same(txc_case c, int r);
      if (c.rec_words(r) != words.size() || c.rec_dest(r) != words_dest) return 0;
      foreach (words[i]) if (words[i] !== c.rec_word(r, i)) return 0;
      return 1;
    endfunction

    function bit distinct(int r);
      if (coded_case.rec_words(r) != raw_case.rec_words(r)) return 1;
      for (int i = 0; i < coded_case.rec_words(r); i++)
        if (coded_case.rec_word(r, i) !== raw_case.rec_word(r, i)) return 1;
      return 0;
    endfunction

    function void word(logic [63:0] data, bit last, bit dest, longint cycle);
      if (words.size() == 0) begin
        words_dest = dest;
        words_start = cycle;
      end else if (dest != words_dest) begin
        tb_error($sformatf("out_tdest changes inside a record at word %0d (header %h)", words.size(), words[0]));
      end
      words.push_back(data);
      if (last) begin
        record_done(cycle);
        words.delete();
      end else if (words.size() > 140) begin
        tb_error($sformatf("record with header %h runs past 140 words without out_tlast", words[0]));
        words.delete();
      end
    endfunction

    function void record_done(longint cycle);
      int key;
      int pos;
      int b;
      int r;
      bit [1:0] mask;
      bit coded_match;
      bit raw_match;
      key = int'(words[0][23:0]);
      if (!sb.expected.exists(key) || sb.expected[key].size() == 0) begin
        tb_error($sformatf("unexpected record %s dest %0d, %0d words, header %h", xy_text(words[0][23:0]), words_dest,
                           words.size(), words[0]));
        return;
      end

      // the oldest block of these coordinates must be the one that left
      pos = -1;
      for (int i = 0; i < sb.expected[key].size() && pos < 0; i++) begin
        int q;
        q = coded_case.block_record(sb.expected[key][i]);
        if (same(coded_case, q) || same(raw_case, q)) pos = i;
      end
      if (pos > 0)
        tb_error($sformatf("record of block %0d %s left before the record of older block %0d with the same coordinates",
                           sb.expected[key][pos], xy_text(words[0][23:0]), sb.expected[key][0]));
      if (pos < 0) pos = 0;
      b = sb.expected[key][pos];
      r = coded_case.block_record(b);
      mask = allowed(sb.blk_done_cycle[b], words_start);
      coded_match = same(coded_case, r);
      raw_match = same(raw_case, r);

      if (!coded_match && !raw_match) report_difference(b, mask);
      else if (distinct(r)) begin
        if (raw_match && !mask[1])
          tb_error($sformatf("block %0d %s left raw, but FORCE_RAW was 0 from its last beat (cycle %0d) to its header (cycle %0d)",
                             b, xy_text(coded_case.blk_xy(b)), sb.blk_done_cycle[b], words_start));
        if (coded_match && !mask[0])
          tb_error($sformatf("block %0d %s left coded, but FORCE_RAW was 1 from its last beat (cycle %0d) to its header (cycle %0d)",
                             b, xy_text(coded_case.blk_xy(b)), sb.blk_done_cycle[b], words_start));
        if (mask == 2'b11) begin
          if (raw_match) either_raw++;
          else either_coded++;
        end else if (mask[1]) forced_raw++;
        else forced_coded++;
      end

      sb.expected[key].delete(pos);
      sb.outstanding_count--;
      records_out++;
      if (!words_dest && words[0][28]) coded_out++;
      out_end.push_back(cycle);
    endfunction

    // first differing word against the record of the format that FORCE_RAW asks for
    function void report_difference(int b, bit [1:0] mask);
      txc_case c;
      txc_case other;
      int r;
      int n;
      c = (mask == 2'b10) ? raw_case : coded_case;
      other = (mask == 2'b10) ? coded_case : raw_case;
      r = c.block_record(b);
      if (c.rec_dest(r) != words_dest)
        tb_error($sformatf("block %0d %s: out_tdest %0d, expected %0d", b, xy_text(c.blk_xy(b)), words_dest, c.rec_dest(r)));
      n = (words.size() < c.rec_words(r)) ? words.size() : c.rec_words(r);
      for (int i = 0; i < n; i++) begin
        if (words[i] !== c.rec_word(r, i)) begin
          tb_error($sformatf("block %0d %s (record %0d of case %s, FORCE_RAW %s): word %0d is %h, expected %h (%h with the bit %s)",
                             b, xy_text(c.blk_xy(b)), r, c.name, mask == 2'b10 ? "1" : (mask == 2'b01 ? "0" : "either"), i,
                             words[i], c.rec_word(r, i), i < other.rec_words(r) ? other.rec_word(r, i) : 64'h0,
                             mask == 2'b10 ? "at 0" : "at 1"));
          return;
        end
      end
      tb_error($sformatf("block %0d %s: record has %0d words, expected %0d", b, xy_text(c.blk_xy(b)), words.size(),
                         c.rec_words(r)));
    endfunction

  endclass

endpackage

module tb_force_raw;
  import tb_txc_pkg::*;
  import tb_force_raw_pkg::*;

  localparam int WORDS_MAX = 1 << 14;
  localparam real RESET_MIN_NS = 80.0;
  localparam int RESET_OUTPUTS_LOW = 5;
  localparam real RING_PERIOD_NS = 10.0;
  localparam logic [31:0] HOLD_INPUT = 32'h1;
  localparam logic [31:0] FORCE_RAW = 32'h2;
  localparam string CASE_FOLDER = "eco/force_raw/cases/";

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

  tb_stream_source u_source (
    .clk      (clk),
    .cycle    (cycle),
    .in_tdata (in_tdata),
    .in_tvalid(in_tvalid),
    .in_tlast (in_tlast),
    .in_tuser (in_tuser),
    .in_tready(in_tready)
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

  txc_case       coded_case;
  txc_case       raw_case;
  txc_scoreboard sb;
  format_checker formats;
  string         test_name;

  // output receiver with back-pressure
  int          ready_percent = 100;
  bit          receive = 0;
  logic [63:0] held_data;
  logic        held_last;
  logic        held_dest;
  bit          held = 0;

  initial out_tready = 1;

  always @(negedge clk) begin
    out_tready = (ready_percent >= 100) ? 1'b1 : ($urandom_range(99) < ready_percent);
    if (receive && formats != null) begin

      // a word once offered stays until it is taken, unless a reset drops it
      if (rst_n !== 1'b1) held = 0;
      if (held) begin
        if (out_tvalid !== 1'b1)
          tb_error($sformatf("out_tvalid dropped before the word %h was taken", held_data));
        else if (out_tdata !== held_data || out_tlast !== held_last || out_tdest !== held_dest)
          tb_error($sformatf("output word changed from %h to %h before it was taken", held_data, out_tdata));
      end
      held = 0;

      if (out_tvalid === 1'b1) begin
        if ($isunknown({out_tdata, out_tlast, out_tdest}))
          tb_error($sformatf("unknown bits on the output stream while out_tvalid is high: %h", out_tdata));
        else if (out_tready) formats.word(out_tdata, out_tlast, out_tdest, cycle + 1);
        else begin
          held = 1;
          held_data = out_tdata;
          held_last = out_tlast;
          held_dest = out_tdest;
        end
      end
    end
  end

  // core reset watch: outputs low within 5 cycles, in_tready back within 8
  bit reset_checks = 0;
  bit unknown_checks = 0;

  initial begin
    forever begin
      @(negedge rst_n);
      if (reset_checks) begin
        bit reported;
        bit ready_seen;
        reported = 0;
        for (int m = 1; rst_n === 1'b0; m++) begin
          @(posedge clk);
          @(negedge clk);
          if (rst_n !== 1'b0) break;
          if ((in_tready !== 1'b0 || out_tvalid !== 1'b0) && m > RESET_OUTPUTS_LOW && !reported) begin
            tb_error($sformatf("core reset: in_tready %b, out_tvalid %b at clk edge %0d of the reset", in_tready,
                               out_tvalid, m));
            reported = 1;
          end
        end
        ready_seen = 0;
        for (int m = 1; m <= 8 && !ready_seen; m++) begin
          @(posedge clk);
          @(negedge clk);
          ready_seen = in_tready === 1'b1;
        end
        if (!ready_seen) tb_error("core reset: in_tready not high within 8 clk cycles of the release");
      end
    end
  end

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

  task automatic read_words(string path, output logic [63:0] words[$]);
    int fd;
    words.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      tb_error($sformatf("vector file %s missing", path));
      finish_run();
    end
    $fclose(fd);
    foreach (file_words[i]) file_words[i] = '1;
    $readmemh(path, file_words);
    foreach (file_words[i]) begin
      words.push_back(file_words[i]);
      if (file_words[i] === 64'hFFFF_FFFF_FFFF_FFFF || $isunknown(file_words[i])) break;
    end
  endtask

  // one case with the records and counters of FORCE_RAW at 0 (suffix "") or at 1 (suffix ".raw")
  task automatic load_case(string name, string suffix, output txc_case c);
    logic [63:0] words[$];
    c = new({name, suffix});
    read_words({CASE_FOLDER, name, ".in.hex"}, c.in_words);
    read_words({CASE_FOLDER, name, suffix, ".out.hex"}, c.out_words);
    read_words({CASE_FOLDER, name, suffix, ".count.hex"}, words);
    for (int i = 0; i < NUM_COUNTERS; i++) c.counts[i] = words[i][31:0];
    if (!c.parse()) finish_run();
  endtask

  // counters carried over from earlier cases since the last core reset
  logic [31:0] carried[NUM_COUNTERS];

  task automatic use_case(string name);
    if (sb != null) for (int i = 0; i < 4; i++) carried[i] += sb.counts[i];
    load_case(name, "", coded_case);
    load_case(name, ".raw", raw_case);
    if (coded_case.num_records() != raw_case.num_records()) begin
      tb_error($sformatf("case %s: %0d records with FORCE_RAW at 0, %0d at 1", name, coded_case.num_records(),
                         raw_case.num_records()));
      finish_run();
    end
    sb = new(coded_case);
    if (formats == null) formats = new(coded_case, raw_case, sb);
    else formats.use_case(coded_case, raw_case, sb);
    tb_info($sformatf("case %s: %0d blocks, %0d records, %0d of them differ with FORCE_RAW set", name,
                      coded_case.num_blocks(), coded_case.num_records(), differing(0, coded_case.num_blocks())));
  endtask

  // records of blocks first to last-1 that differ between the formats
  function automatic int differing(int first, int last);
    int n;
    n = 0;
    for (int b = first; b < last; b++)
      if (coded_case.block_record(b) >= 0 && formats.distinct(coded_case.block_record(b))) n++;
    return n;
  endfunction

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
    reset_checks = 1;
    wait_ready(20, "after power-up");
    unknown_checks = 1;
    receive = 1;
  endtask

  function automatic bit traffic_on();
    return u_source.busy || sb.outstanding() > 0;
  endfunction

  task automatic send_blocks(int first, int last);
    u_source.send_blocks(coded_case, sb, first, last);
  endtask

  task automatic start_blocks(int first, int last);
    fork
      u_source.send_blocks(coded_case, sb, first, last);
    join_none
    wait_clk(1);
  endtask

  // wait until every awaited record has left
  task automatic wait_records(int max_cycles, string what);
    int n;
    n = 0;
    while (traffic_on()) begin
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

  task automatic wait_records_out(int count, string what);
    int n;
    n = 0;
    while (formats.records_out < count && n < 200000) begin
      @(negedge clk);
      n++;
    end
    if (formats.records_out < count) tb_error($sformatf("%s: only %0d records out", what, formats.records_out));
  endtask

  // wait until the edge that samples a frame has passed
  task automatic wait_sampled(int tag);
    while (!u_ring.tag_edge.exists(tag)) @(posedge ring_clk);
    #0.01;
  endtask

  // CTRL write, with the cycles in which its request reached the node and its answer had left
  task automatic write_ctrl(logic [31:0] value);
    int tag;
    int k;
    for (int tries = 0; tries < 40; tries++) begin
      u_ring.send(u_ring.request(1, REG_CTRL, value), tag);
      wait_sampled(tag);
      k = formats.write_begin(value[1], cycle);
      u_ring.wait_done(tag);
      if (u_ring.tag_outcome[tag] == FRAME_FORWARDED) begin
        formats.write_cancel(k);
        repeat (2) @(negedge ring_clk);
        continue;
      end
      formats.write_end(k, cycle);
      if (u_ring.tag_outcome[tag] != FRAME_DELAYED_ANSWER && u_ring.tag_outcome[tag] != FRAME_ANSWERED)
        tb_error($sformatf("CTRL write of %h: %s", value, u_ring.tag_outcome[tag].name()));
      else if (u_ring.tag_error_flag[tag] || u_ring.tag_data[tag] !== value)
        tb_error($sformatf("CTRL write of %h answered with error flag %b and data %h", value, u_ring.tag_error_flag[tag],
                           u_ring.tag_data[tag]));
      tb_info($sformatf("CTRL written with %h: request at cycle %0d, answer by cycle %0d", value, formats.write_request[k],
                        formats.write_answer[k]));
      return;
    end
    tb_error($sformatf("CTRL write of %h never taken", value));
  endtask

  task automatic expect_ctrl(logic [31:0] expected, logic [31:0] mask, string what);
    u_ring.read_expect(REG_CTRL, expected, mask, what);
  endtask

  // status 1 may still answer while the end of a core reset crosses into the ring domain
  task automatic read_after_reset(logic [7:0] register, output bit error_flag, output logic [31:0] value);
    realtime start;
    start = $realtime;
    do begin
      u_ring.access(0, register, 0, error_flag, value);
    end while (error_flag && value == STATUS_CORE_RESET && $realtime - start < 200.0);
  endtask

  task automatic ctrl_after_reset(string what);
    bit error_flag;
    logic [31:0] value;
    read_after_reset(REG_CTRL, error_flag, value);
    if (error_flag) tb_error($sformatf("%s: CTRL read answered with status %0d", what, value));
    else if (value !== 32'h0) tb_error($sformatf("%s: CTRL reads %h, expected 0", what, value));
  endtask

  // counters since the last core reset, against the blocks sent and the records seen
  task automatic check_counters(bit with_stall, string what);
    logic [31:0] expected[NUM_COUNTERS];
    logic [31:0] value;
    for (int i = 0; i < 4; i++) expected[i] = carried[i] + sb.counts[i];
    expected[4] = formats.records_out;
    expected[5] = formats.coded_out;
    expected[6] = 32'(u_source.stall_cycles);
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (i == NUM_COUNTERS - 1 && !with_stall) continue;
      u_ring.read(REG_BLOCKS_IN + 8'(i), value);
      if (value !== expected[i]) tb_error($sformatf("%s: %s reads %0d, expected %0d", what, counter_name(i), value,
                                                    expected[i]));
    end
    tb_info($sformatf("%s: counters read, %0d records out, %0d of them coded", what, formats.records_out,
                      formats.coded_out));
  endtask

  // counters of a case sent whole, against its file
  task automatic check_file_counters(txc_case c, string what);
    logic [31:0] value;
    for (int i = 0; i < NUM_COUNTERS - 1; i++) begin
      u_ring.read(REG_BLOCKS_IN + 8'(i), value);
      if (value !== c.counts[i])
        tb_error($sformatf("%s: %s reads %0d, case %s gives %0d", what, counter_name(i), value, c.name, c.counts[i]));
    end
  endtask

  // every record that differs between the formats was checked in the format asked for
  task automatic expect_formats(int coded, int raw, string what);
    if (formats.forced_coded != coded || formats.forced_raw != raw)
      tb_error($sformatf("%s: %0d differing records held to coded and %0d to raw, expected %0d and %0d", what,
                         formats.forced_coded, formats.forced_raw, coded, raw));
    formats.forced_coded = 0;
    formats.forced_raw = 0;
  endtask

  // core reset of the minimum length, with the stream dropped and restarted inside it
  task automatic core_reset(int resume_last);
    rst_n = 0;
    fork
      begin
        #(RESET_MIN_NS);
        rst_n = 1;
      end
      begin
        repeat (4) @(posedge clk);
        u_source.abort();
        sb.flush();
        formats.core_reset();
        held = 0;
        carried = '{default: 0};
        if (resume_last > u_source.next_block) start_blocks(u_source.next_block, resume_last);
      end
    join
  endtask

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
    end else tb_error($sformatf("core register read was not answered later (%s)", u_ring.tag_outcome[tag].name()));
  endtask

  // ---------------------------------------------------------------- runs

  // FORCE_RAW set before traffic: every kept record raw, then the throughput of eight-color blocks
  task automatic run_force_raw();
    int n;
    int figure;
    real mean;
    use_case("raw_mix");
    expect_ctrl(32'h0, '1, "CTRL reset value");
    write_ctrl(FORCE_RAW);
    expect_ctrl(FORCE_RAW, 32'h3, "CTRL with FORCE_RAW");
    u_ring.read_expect(REG_STATUS, 32'h1, 32'h3, "STATUS idle and not held with FORCE_RAW alone");
    step_result("force_raw: CTRL reads FORCE_RAW back, and the input is not held");

    u_source.gap_percent = 20;
    ready_percent = 70;
    send_blocks(0, coded_case.num_blocks());
    wait_records(100000, "raw_mix with FORCE_RAW");
    expect_formats(0, differing(0, coded_case.num_blocks()), "raw_mix with FORCE_RAW");
    check_counters(1, "raw_mix with FORCE_RAW");
    check_file_counters(raw_case, "raw_mix with FORCE_RAW");
    step_result($sformatf("force_raw: %0d records of raw_mix equal the model's records with FORCE_RAW at 1, CODED_RECORDS 0",
                          formats.records_out));

    // eight-color blocks back to back still leave one every 192 cycles
    use_case("raw_text");
    u_source.gap_percent = 0;
    ready_percent = 100;
    n = formats.out_end.size();
    send_blocks(0, 24);
    wait_records(40000, "raw_text with FORCE_RAW");
    expect_formats(0, 24, "raw_text with FORCE_RAW");
    mean = real'(formats.out_end[$] - formats.out_end[n + 7]) / real'(formats.out_end.size() - n - 8);
    figure = $rtoi(mean + 0.5);
    tb_info($sformatf("force_raw: 24 eight-color blocks, %.2f cycles a record in steady state", mean));
    if (figure > 192) tb_error($sformatf("force_raw: %0d cycles a record with FORCE_RAW set, more than 192", figure));
    check_counters(1, "raw_text with FORCE_RAW");
    u_ring.read_expect(REG_STATUS, 32'h1, 32'h3, "STATUS idle at the end");
    step_result($sformatf("force_raw: 24 eight-color blocks raw at %.2f cycles a record", mean));
  endtask

  // the bit cleared again: records coded as before
  task automatic run_clear();
    int half;
    use_case("raw_mix");
    half = coded_case.num_blocks() / 2;
    if (differing(0, half) == 0 || differing(half, coded_case.num_blocks()) == 0)
      tb_error("clear: a half of raw_mix has no record that differs between the formats");
    u_source.gap_percent = 10;
    ready_percent = 80;

    write_ctrl(FORCE_RAW);
    send_blocks(0, half);
    wait_records(50000, "first half with FORCE_RAW");
    expect_formats(0, differing(0, half), "first half with FORCE_RAW");
    step_result($sformatf("clear: blocks 0 to %0d raw with FORCE_RAW set", half - 1));

    write_ctrl(32'h0);
    expect_ctrl(32'h0, 32'h3, "CTRL cleared");
    send_blocks(half, coded_case.num_blocks());
    wait_records(50000, "second half with FORCE_RAW cleared");
    expect_formats(differing(half, coded_case.num_blocks()), 0, "second half with FORCE_RAW cleared");
    check_counters(1, "clear");
    step_result($sformatf("clear: blocks %0d to %0d coded as the model says once FORCE_RAW is cleared", half,
                          coded_case.num_blocks() - 1));

    // and set once more between two blocks of the same stream
    use_case("raw_text");
    write_ctrl(FORCE_RAW);
    send_blocks(0, 4);
    wait_records(20000, "raw_text with FORCE_RAW");
    write_ctrl(32'h0);
    send_blocks(4, 8);
    wait_records(20000, "raw_text with FORCE_RAW cleared");
    expect_formats(4, 4, "raw_text, set and cleared");
    check_counters(1, "clear, second pass");
    step_result("clear: set and cleared again, four records raw and four coded");
  endtask

  // the bit written during traffic, twice
  task automatic run_in_traffic();
    int either;
    use_case("raw_text");
    ready_percent = 85;
    start_blocks(0, coded_case.num_blocks());

    wait_records_out(8, "before the first write");
    write_ctrl(FORCE_RAW);
    expect_ctrl(FORCE_RAW, 32'h3, "CTRL after the write in traffic");
    wait_records_out(26, "before the second write");
    write_ctrl(32'h0);
    expect_ctrl(32'h0, 32'h3, "CTRL after the second write in traffic");
    wait_records(100000, "raw_text with FORCE_RAW written in traffic");

    either = formats.either_coded + formats.either_raw;
    tb_info($sformatf("in_traffic: %0d records held to coded, %0d held to raw, %0d free to take either (%0d raw, %0d coded)",
                      formats.forced_coded, formats.forced_raw, either, formats.either_raw, formats.either_coded));
    if (formats.forced_raw < 4) tb_error("in_traffic: fewer than four records had to leave raw between the writes");
    if (formats.forced_coded < 8) tb_error("in_traffic: fewer than eight records had to leave coded around the writes");
    if (formats.records_out != coded_case.num_records())
      tb_error($sformatf("in_traffic: %0d records out of %0d", formats.records_out, coded_case.num_records()));
    check_counters(1, "in_traffic");
    step_result("in_traffic: every record whole in one format, old before each write and new after its answer");
  endtask

  // a core reset with the bit set clears it
  task automatic run_core_reset();
    real span;
    int n;
    use_case("raw_mix");
    measure_crossing();
    ready_percent = 90;
    write_ctrl(FORCE_RAW);
    expect_ctrl(FORCE_RAW, 32'h3, "CTRL with FORCE_RAW");
    start_blocks(0, 12);
    wait_records_out(5, "before the core reset");
    if (!traffic_on()) tb_error("core_reset: the traffic ended before the reset");
    if (formats.forced_raw == 0) tb_error("core_reset: no record left raw before the reset");
    formats.forced_raw = 0;
    core_reset(20);
    ctrl_after_reset("after the core reset in traffic");
    wait_records(50000, "traffic after the core reset");
    if (formats.forced_coded == 0) tb_error("core_reset: no record after the reset had to leave coded");
    formats.forced_coded = 0;
    check_counters(0, "after the core reset");
    step_result("core_reset: FORCE_RAW reads 0 after a core reset in traffic, and the next records are coded");

    // reset at every clk cycle of a CTRL write that sets the bit
    span = real'(crossing_edges + 2) * RING_PERIOD_NS;
    n = 0;
    for (real delay = 0.0; delay <= span; delay += clk_period) begin
      int tag;
      u_ring.send(u_ring.request(1, REG_CTRL, FORCE_RAW), tag);
      wait_sampled(tag);
      #(delay);
      rst_n = 0;
      #(RESET_MIN_NS);
      rst_n = 1;
      u_ring.wait_done(tag, 100 + 4 * crossing_edges);
      if (u_ring.tag_outcome[tag] == FRAME_DELAYED_ANSWER && u_ring.tag_error_flag[tag] &&
          u_ring.tag_data[tag] != STATUS_CORE_RESET)
        tb_error($sformatf("CTRL write met by a core reset %.2f ns after it was taken: status %0d", delay,
                           u_ring.tag_data[tag]));
      wait_ready(20, "after the core reset");
      ctrl_after_reset($sformatf("core reset %.2f ns into a CTRL write of FORCE_RAW", delay));
      n++;
    end
    sb.flush();
    formats.core_reset();
    carried = '{default: 0};
    tb_info($sformatf("core_reset: %0d resets swept across a CTRL write of %0d ring cycles", n, crossing_edges));

    // blocks after the sweep are coded
    send_blocks(12, coded_case.num_blocks());
    wait_records(50000, "traffic after the reset sweep");
    expect_formats(differing(12, coded_case.num_blocks()), 0, "traffic after the reset sweep");
    check_counters(0, "after the reset sweep");
    step_result($sformatf("core_reset: CTRL reads 0 after each of %0d resets met a write of FORCE_RAW, records coded", n));
  endtask

  // a ring reset alone leaves both bits
  task automatic run_ring_reset();
    int tag;
    use_case("raw_mix");
    u_source.gap_percent = 10;
    ready_percent = 80;
    write_ctrl(FORCE_RAW);
    start_blocks(0, coded_case.num_blocks());
    wait_records_out(4, "before the ring reset");

    // ring reset with no access in the crossing
    u_ring.write(REG_SCRATCH, 32'h5A5A_0F0F);
    @(negedge ring_clk);
    ring_rst_n = 0;
    #(RESET_MIN_NS);
    ring_rst_n = 1;
    u_ring.read_expect(REG_SCRATCH, 32'h0, '1, "SCRATCH after the ring reset");
    expect_ctrl(FORCE_RAW, 32'h3, "CTRL after a ring reset");

    // ring resets while a read and then a write of CTRL are in the crossing
    for (int write = 0; write < 2; write++) begin
      u_ring.send(u_ring.request(write, REG_CTRL, FORCE_RAW), tag);
      while (u_ring.tag_outcome[tag] == FRAME_WAITING) @(negedge ring_clk);
      ring_rst_n = 0;
      #(RESET_MIN_NS);
      ring_rst_n = 1;
      u_ring.wait_done(tag, 200);
      tb_info($sformatf("CTRL %s met by a ring reset: %s", write ? "write" : "read", u_ring.tag_outcome[tag].name()));
      expect_ctrl(FORCE_RAW, 32'h3, "CTRL after a ring reset during a core access");
    end
    wait_records(100000, "raw_mix under ring resets");
    expect_formats(0, differing(0, coded_case.num_blocks()), "raw_mix under ring resets");
    check_counters(1, "ring_reset");
    check_file_counters(raw_case, "ring_reset");
    step_result("ring_reset: FORCE_RAW unchanged by ring resets, every kept record raw");

    // both bits, with the input held
    write_ctrl(HOLD_INPUT | FORCE_RAW);
    u_ring.read_expect(REG_STATUS, 32'h3, 32'h3, "STATUS idle and held");
    ring_rst_n = 0;
    #(RESET_MIN_NS);
    ring_rst_n = 1;
    expect_ctrl(HOLD_INPUT | FORCE_RAW, 32'h3, "CTRL after a ring reset");
    u_ring.read_expect(REG_STATUS, 32'h3, 32'h3, "STATUS idle and held after a ring reset");
    write_ctrl(32'h0);
    step_result("ring_reset: HOLD_INPUT and FORCE_RAW both unchanged by a ring reset");
  endtask

  // a write of HOLD_INPUT alone clears FORCE_RAW
  task automatic run_hold_input();
    int half;
    use_case("raw_mix");
    half = coded_case.num_blocks() / 2;
    write_ctrl(HOLD_INPUT | FORCE_RAW);
    expect_ctrl(HOLD_INPUT | FORCE_RAW, 32'h3, "CTRL with both bits");
    u_ring.read_expect(REG_STATUS, 32'h3, 32'h3, "STATUS idle and held");

    // held: no beat is taken
    start_blocks(0, half);
    wait_clk(300);
    if (sb.blk_first_cycle.size() > 0) tb_error("hold_input: a block was taken with HOLD_INPUT set");
    write_ctrl(FORCE_RAW);
    expect_ctrl(FORCE_RAW, 32'h3, "CTRL with FORCE_RAW alone");
    wait_records(50000, "first half");
    expect_formats(0, differing(0, half), "first half with FORCE_RAW");
    step_result("hold_input: held with both bits, then raw records with FORCE_RAW alone");

    // HOLD_INPUT alone writes FORCE_RAW to 0
    write_ctrl(HOLD_INPUT);
    expect_ctrl(HOLD_INPUT, 32'h3, "CTRL after a write of HOLD_INPUT alone");
    u_ring.read_expect(REG_STATUS, 32'h3, 32'h3, "STATUS idle and held");
    start_blocks(half, coded_case.num_blocks());
    wait_clk(300);
    if (sb.blk_first_cycle.size() > half) tb_error("hold_input: a block was taken with HOLD_INPUT set");
    write_ctrl(32'h0);
    wait_records(50000, "second half");
    expect_formats(differing(half, coded_case.num_blocks()), 0, "second half after HOLD_INPUT alone");
    check_counters(1, "hold_input");
    step_result("hold_input: a CTRL write of HOLD_INPUT alone clears FORCE_RAW, and the next records are coded");
  endtask

  // CTRL read-back, and FORCE_RAW apart from HOLD_INPUT
  task automatic run_readback();
    logic [31:0] values[8] = '{32'h2, 32'h0, 32'h1, 32'h3, 32'h2, 32'hFFFF_FFFE, 32'hFFFF_FFFD, 32'h0};
    use_case("raw_mix");
    expect_ctrl(32'h0, '1, "CTRL reset value");
    foreach (values[i]) begin
      write_ctrl(values[i]);
      expect_ctrl(values[i], 32'h3, $sformatf("CTRL after a write of %h", values[i]));
      u_ring.read_expect(REG_STATUS, 32'h1 | {30'h0, values[i][0], 1'b0}, 32'h3,
                         $sformatf("STATUS after a CTRL write of %h", values[i]));
    end
    step_result("readback: CTRL bits 1 and 0 read back as written, and STATUS follows HOLD_INPUT alone");

    // FORCE_RAW is not HOLD_INPUT: a BIST select is refused
    write_ctrl(FORCE_RAW);
    u_ring.expect_status(1, REG_BIST_CTRL, 32'h1, STATUS_BUSY, "BIST select with FORCE_RAW alone");
    u_ring.read_expect(REG_BIST_CTRL, 32'h0, '1, "BIST_CTRL after a refused select");
    write_ctrl(32'h0);
    expect_ctrl(32'h0, '1, "CTRL at the end");
    step_result("readback: a BIST select with FORCE_RAW alone is refused with status 2");
  endtask

  // ---------------------------------------------------------------- control

  real watchdog_ns = 150_000;

  initial begin
    real period;
    $timeformat(-9, 3, " ns", 0);
    void'($urandom(20261223));
    if (!$value$plusargs("test=%s", test_name)) test_name = "force_raw";
    if ($value$plusargs("period_ns=%f", period)) begin
      if (period < 0.5 || period > 20.0) tb_error($sformatf("+period_ns=%f out of range", period));
      else clk_period = period;
    end
    tb_info($sformatf("run %s, clk period %.3f ns, ring_clk period %.1f ns", test_name, clk_period, RING_PERIOD_NS));
    carried = '{default: 0};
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
      "force_raw": run_force_raw();
      "clear": run_clear();
      "in_traffic": run_in_traffic();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "hold_input": run_hold_input();
      "readback": run_readback();
      default: tb_error($sformatf("unknown run +test=%s", test_name));
    endcase
    finish_run();
  end

endmodule
