// FSYNC top-level testbench
`timescale 1ns/1ps

module fsync_tb;

  localparam int DELAY = 4096;
  localparam int LATENCY_LIMIT = 400;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_OPS = 1024;
  localparam int MAX_WORDS = 1024;
  localparam int MAX_EXPECT = 1024;
  localparam int MAX_WINDOWS = 128;
  localparam int MAX_RESETS = 64;
  localparam int SB_SIZE = 2048;
  localparam int RX_SIZE = 256;
  localparam int MAX_ERRORS = 40;

  localparam real RING_HALF = 4.0;
  localparam real RING_FIRST = 5.3;
  localparam real TIME_HALF = 5.0;
  localparam real TIME_FIRST = 7.9;

  localparam int KIND_PACKET = 0;
  localparam int KIND_READ = 1;
  localparam int KIND_POLL = 2;
  localparam int KIND_STAMP = 3;
  localparam int KIND_RING_RESET = 4;

  localparam logic [11:0] ADDR_STAMP = 12'h010;
  localparam logic [11:0] ADDR_STAMP_VALID = 12'h020;

  // ports
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        time_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        time_rst_n = 1'b0;
  logic        smp_in_valid = 1'b0;
  logic [1:0]  smp_in_chan = '0;
  logic [7:0]  smp_in_i = '0;
  logic [7:0]  smp_in_q = '0;
  logic        smp_out_valid;
  logic [1:0]  smp_out_chan;
  logic [7:0]  smp_out_i;
  logic [7:0]  smp_out_q;
  logic        est_valid;
  logic [47:0] est_data;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [63:0] time_in_value = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  fsync dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .time_clk       (time_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .time_rst_n     (time_rst_n),
    .smp_in_valid   (smp_in_valid),
    .smp_in_chan    (smp_in_chan),
    .smp_in_i       (smp_in_i),
    .smp_in_q       (smp_in_q),
    .smp_out_valid  (smp_out_valid),
    .smp_out_chan   (smp_out_chan),
    .smp_out_i      (smp_out_i),
    .smp_out_q      (smp_out_q),
    .est_valid      (est_valid),
    .est_data       (est_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .time_in_value  (time_in_value),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // case files
  string test_name;
  string case_dir;
  real   period_ns = 0.909;
  logic [31:0]  meta      [0:15];
  logic [47:0]  beats     [0:MAX_BEATS-1];
  logic [159:0] ops       [0:MAX_OPS-1];
  logic [127:0] words     [0:MAX_WORDS-1];
  logic [67:0]  resets    [0:MAX_RESETS-1];
  logic [119:0] expect_mem[0:MAX_EXPECT-1];
  logic [71:0]  windows   [0:MAX_WINDOWS-1];

  int n_beats, n_ops, n_resets, n_expect, n_windows, end_edge;
  int time_stop_first[0:MAX_RESETS-1];
  int time_stop_last [0:MAX_RESETS-1];
  int n_time_stops = 0;
  int core_release, ring_release, time_release;
  int n_prefix, prefix_first;
  logic [31:0] prefix_state, prefix_sum;
  bit figures;
  int sustained_first, sustained_last;
  bit loaded = 1'b0;

  // progress and errors
  int errors = 0;
  bit finished = 1'b0;

  task automatic fail(input string msg);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH ERROR %0.1f ns: %s", $realtime, msg);
    else if (errors == MAX_ERRORS + 1)
      $display("BENCH ERROR further errors not shown");
  endtask

  function automatic string est_text(input logic [47:0] w);
    int delay;
    delay = w[40] ? int'(w[40:34]) - 128 : int'(w[40:34]);
    return $sformatf("%012h (ch %0d state %0d bin %0d delay %0d start %0d mag %0d)", w,
                     w[47:46], w[45:44], w[43:41], delay, w[33:18], w[17:0]);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    case_dir = {"tests/cases/", test_name, "/"};
    for (int k = 0; k < 16; k++) meta[k] = '0;
    $readmemh({case_dir, "meta.hex"}, meta);
    if (meta[5] == 0 || $isunknown(meta[5])) begin
      $display("BENCH FAIL cannot read %smeta.hex", case_dir);
      $finish;
    end
    $readmemh({case_dir, "beats.hex"}, beats);
    $readmemh({case_dir, "ring.hex"}, ops);
    $readmemh({case_dir, "templates.hex"}, words);
    $readmemh({case_dir, "resets.hex"}, resets);
    $readmemh({case_dir, "expect.hex"}, expect_mem);
    $readmemh({case_dir, "windows.hex"}, windows);
    n_beats = meta[0];
    n_ops = meta[1];
    n_resets = meta[2];
    n_expect = meta[3];
    n_windows = meta[4];
    end_edge = meta[5];
    figures = meta[6][0];
    sustained_first = meta[7];
    sustained_last = meta[8];
    core_release = meta[9];
    ring_release = meta[10];
    time_release = meta[11];

    // A long case has beats that the bench makes itself before those of the file.
    n_prefix = meta[12];
    prefix_first = meta[13];
    prefix_state = meta[14];
    prefix_sum = meta[15];
    if (n_beats > MAX_BEATS || n_ops > MAX_OPS || n_resets > MAX_RESETS ||
        n_expect > MAX_EXPECT || n_windows > MAX_WINDOWS) begin
      $display("BENCH FAIL case %s exceeds the bench's tables", test_name);
      $finish;
    end
    $display("BENCH case %s: %0d beats, %0d ring operations, %0d resets, %0d estimates, end at edge %0d, core period %0.3f ns",
             test_name, n_beats, n_ops, n_resets, n_expect, end_edge, period_ns);
    if (n_prefix > 0)
      $display("BENCH %0d beats made by the bench come first, from edge %0d at the full rate",
               n_prefix, prefix_first);

    // time_clk stops, as the first and last edge left out
    for (int k = 0; k < n_resets; k++) begin
      if (resets[k][67:64] != 4'h3) continue;
      time_stop_first[n_time_stops] = time_slot_after(resets[k][63:32]);
      time_stop_last[n_time_stops] = time_stop_first[n_time_stops] + int'(resets[k][31:0]) - 1;
      $display("BENCH time_clk held still from time edge %0d to %0d",
               time_stop_first[n_time_stops], time_stop_last[n_time_stops]);
      n_time_stops++;
    end
    loaded = 1'b1;
  end

  // clocks
  // The core edges sit on an absolute grid, so rounding to the time precision never adds up.
  int unsigned core_edge = 0;
  int unsigned ring_edge = 0;
  int unsigned time_edge = 0;

  initial begin
    longint half_count;
    half_count = 0;
    wait (loaded);
    forever begin
      half_count++;
      #(half_count * period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(RING_FIRST);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF);
      ring_clk = 1'b0;
      #(RING_HALF);
    end
  end

  function automatic bit time_stopped(input int j);
    for (int k = 0; k < n_time_stops; k++)
      if (j >= time_stop_first[k] && j <= time_stop_last[k]) return 1'b1;
    return 1'b0;
  endfunction

  // The station time grid runs on while time_clk is held still, so edge numbers and
  // values keep their times.
  event time_fall;

  initial begin
    #(TIME_FIRST);
    forever begin
      time_edge++;
      if (!time_stopped(time_edge)) time_clk = 1'b1;
      #(TIME_HALF);
      time_clk = 1'b0;
      time_in_value <= station_value(time_edge + 1);
      -> time_fall;
      #(TIME_HALF);
    end
  end

  initial forever #2.5 scan_clk = ~scan_clk;

  always @(posedge core_clk) core_edge++;
  always @(posedge ring_clk) ring_edge++;

  function automatic real time_edge_time(input longint j);
    return TIME_FIRST + 2.0 * TIME_HALF * real'(j - 1);
  endfunction

  function automatic real core_edge_time(input longint e);
    return (real'(e) - 0.5) * period_ns;
  endfunction

  // watchdog
  initial begin
    wait (loaded);
    #((real'(end_edge) + 40000.0) * period_ns);
    fail($sformatf("watchdog: edge %0d reached without the end of the run", core_edge));
    $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  // station time

  function automatic logic [63:0] station_value(input int unsigned j);
    return {j ^ 32'hC3A5_96E1, j + 32'h1000_0000};
  endfunction

  int time_low [0:MAX_RESETS-1];
  int time_high[0:MAX_RESETS-1];
  int n_time_resets = 0;
  int time_release_edge = 0;

  initial time_in_value = station_value(1);

  task automatic time_at(input int j);
    while (!(time_clk == 1'b0 && time_edge + 1 == j)) @(time_fall);
  endtask

  // first time slot after a core edge
  function automatic int time_slot_after(input int e);
    return int'($floor((core_edge_time(e) + TIME_HALF - TIME_FIRST) / (2.0 * TIME_HALF))) + 2;
  endfunction

  initial begin : time_driver
    int slot;
    wait (loaded);
    wait (core_edge >= time_release);
    slot = time_slot_after(time_release);
    time_at(slot);
    time_rst_n = 1'b1;
    time_release_edge = slot;
    for (int k = 0; k < n_resets; k++) begin
      if (resets[k][67:64] != 4'h2) continue;
      wait (core_edge >= resets[k][63:32]);
      slot = time_slot_after(resets[k][63:32]);
      time_at(slot);
      time_rst_n = 1'b0;
      time_low[n_time_resets] = slot;
      time_high[n_time_resets] = slot + int'(resets[k][31:0]);
      n_time_resets++;
      $display("BENCH %0.1f ns: station time reset, pin low at time edge %0d for %0d cycles",
               $realtime, slot, resets[k][31:0]);
      time_at(slot + int'(resets[k][31:0]));
      time_rst_n = 1'b1;
    end
  end

  // sample stream, delayed samples and estimates

  int core_low [0:MAX_RESETS-1];
  int core_high[0:MAX_RESETS-1];
  int n_core_resets = 0;

  initial begin
    wait (loaded);
    for (int k = 0; k < n_resets; k++) begin
      if (resets[k][67:64] == 4'h0) begin
        core_low[n_core_resets] = resets[k][63:32];
        core_high[n_core_resets] = resets[k][31:0];
        n_core_resets++;
      end
    end
  end

  function automatic bit accepting(input int e);
    if (e < core_release + 3) return 1'b0;
    for (int k = 0; k < n_core_resets; k++)
      if (e >= core_low[k] + 3 && e <= core_high[k] + 2) return 1'b0;
    return 1'b1;
  endfunction

  // Beats accepted on the edges after the pin falls are still lost with the delay line.
  function automatic bit lost_in_reset(input int e);
    for (int k = 0; k < n_core_resets; k++)
      if (e >= core_low[k] && e <= core_low[k] + 2) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit in_core_reset(input int e);
    if (e < core_release + 5) return 1'b1;
    for (int k = 0; k < n_core_resets; k++)
      if (e >= core_low[k] + 5 && e <= core_high[k] + 3) return 1'b1;
    return 1'b0;
  endfunction

  // accepted beats in flight
  int        sb_exit [0:SB_SIZE-1];
  logic [17:0] sb_data[0:SB_SIZE-1];
  bit        sb_optional[0:SB_SIZE-1];
  int        sb_beat [0:SB_SIZE-1];
  int        sb_head = 0;
  int        sb_tail = 0;

  int  accept_edge[0:MAX_BEATS-1];
  real accept_time[0:MAX_BEATS-1];
  int  beats_accepted = 0;
  int  beats_out = 0;

  // expected estimates by channel
  logic [47:0] exp_word [0:3][0:MAX_EXPECT-1];
  logic [7:0]  exp_flags[0:3][0:MAX_EXPECT-1];
  int          exp_later[0:3][0:MAX_EXPECT-1];
  int          exp_a    [0:3][0:MAX_EXPECT-1];
  int          exp_count[0:3];
  int          exp_next [0:3];
  int          est_seen = 0;
  int          est_ignored = 0;
  int          max_latency = 0;
  int          last_pair_beat_a[0:3];

  initial begin
    wait (loaded);
    for (int c = 0; c < 4; c++) begin
      exp_count[c] = 0;
      exp_next[c] = 0;
    end
    for (int k = 0; k < n_expect; k++) begin
      automatic int c = expect_mem[k][119:118];
      exp_word[c][exp_count[c]] = expect_mem[k][119:72];
      exp_flags[c][exp_count[c]] = expect_mem[k][71:64];
      exp_later[c][exp_count[c]] = expect_mem[k][63:32];
      exp_a[c][exp_count[c]] = expect_mem[k][31:0];
      exp_count[c]++;
    end
  end

  function automatic bit in_window(input int c, input int e);
    for (int k = 0; k < n_windows; k++)
      if (windows[k][71:64] == c && e >= int'(windows[k][63:32]) && e <= int'(windows[k][31:0]))
        return 1'b1;
    return 1'b0;
  endfunction

  int beat_ptr = 0;
  int next_beat_edge = 0;
  int reset_ptr = 0;
  bit stream_started = 1'b0;

  initial begin
    wait (loaded);
    next_beat_edge = n_prefix > 0 ? prefix_first : int'(beats[0][47:32]);
    stream_started = 1'b1;
  end

  task automatic check_outputs(input int now);
    bit judged;
    judged = now >= core_release + 8;

    // delayed samples
    while (sb_head != sb_tail && sb_exit[sb_head] < now) begin
      if (!sb_optional[sb_head])
        fail($sformatf("edge %0d: beat %0d (ch %0d, entered edge %0d) did not leave at edge %0d",
                       now, sb_beat[sb_head], sb_data[sb_head][17:16],
                       sb_exit[sb_head] - DELAY, sb_exit[sb_head]));
      sb_head = (sb_head + 1) % SB_SIZE;
    end
    if (judged && $isunknown(smp_out_valid)) begin
      fail($sformatf("edge %0d: smp_out_valid is unknown", now));
    end else if (smp_out_valid === 1'b1) begin
      if (sb_head != sb_tail && sb_exit[sb_head] == now) begin
        if ({smp_out_chan, smp_out_i, smp_out_q} !== sb_data[sb_head])
          fail($sformatf("edge %0d: beat %0d left as ch %0d I %0d Q %0d, expected ch %0d I %0d Q %0d",
                         now, sb_beat[sb_head], smp_out_chan, $signed(smp_out_i), $signed(smp_out_q),
                         sb_data[sb_head][17:16], $signed(sb_data[sb_head][15:8]),
                         $signed(sb_data[sb_head][7:0])));
        beats_out++;
        sb_head = (sb_head + 1) % SB_SIZE;
      end else if (judged) begin
        fail($sformatf("edge %0d: smp_out_valid with ch %0d I %0d Q %0d but no beat is due",
                       now, smp_out_chan, $signed(smp_out_i), $signed(smp_out_q)));
      end
    end else if (sb_head != sb_tail && sb_exit[sb_head] == now) begin
      if (!sb_optional[sb_head])
        fail($sformatf("edge %0d: beat %0d (ch %0d, entered edge %0d) missing at the output",
                       now, sb_beat[sb_head], sb_data[sb_head][17:16], now - DELAY));
      sb_head = (sb_head + 1) % SB_SIZE;
    end

    // estimates
    if (judged && $isunknown(est_valid)) begin
      fail($sformatf("edge %0d: est_valid is unknown", now));
    end else if (est_valid === 1'b1) begin
      check_estimate(now);
    end
  endtask

  task automatic check_estimate(input int now);
    int c;
    int k;
    int latency;
    if ($isunknown(est_data)) begin
      fail($sformatf("edge %0d: est_data is unknown while est_valid is high", now));
      return;
    end
    est_seen++;
    c = est_data[47:46];
    if (in_core_reset(now)) begin
      fail($sformatf("edge %0d: estimate %s during a core reset", now, est_text(est_data)));
      return;
    end
    if (in_window(c, now)) begin
      est_ignored++;
      $display("BENCH %0.1f ns: edge %0d estimate %s in a window left open, not judged",
               $realtime, now, est_text(est_data));
      return;
    end
    k = exp_next[c];
    if (k >= exp_count[c]) begin
      fail($sformatf("edge %0d: unexpected estimate %s", now, est_text(est_data)));
      return;
    end
    exp_next[c]++;
    if (est_data !== exp_word[c][k]) begin
      fail($sformatf("edge %0d: channel %0d estimate %0d is %s, expected %s",
                     now, c, k, est_text(est_data), est_text(exp_word[c][k])));
      return;
    end
    if (!exp_flags[c][k][1]) last_pair_beat_a[c] = exp_a[c][k];
    if (exp_flags[c][k][0]) begin
      latency = now - accept_edge[exp_later[c][k]];
      if (latency > max_latency) max_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("edge %0d: estimate %s took %0d cycles after the later pilot's last sample",
                       now, est_text(est_data), latency));
    end
  endtask

  task automatic core_reset_edge(input int now);
    int p;
    if (reset_ptr < n_core_resets && now == core_low[reset_ptr]) begin
      core_rst_n = 1'b0;
      $display("BENCH %0.1f ns: core reset, pin low for edge %0d, high for edge %0d",
               $realtime, core_low[reset_ptr], core_high[reset_ptr]);

      // Beats due three or four edges on may still leave. Later ones are lost.
      p = sb_head;
      while (p != sb_tail) begin
        if (sb_exit[p] >= now + 5) begin
          sb_tail = p;
          break;
        end
        if (sb_exit[p] >= now + 3) sb_optional[p] = 1'b1;
        p = (p + 1) % SB_SIZE;
      end
    end
    if (reset_ptr < n_core_resets && now == core_high[reset_ptr]) begin
      core_rst_n = 1'b1;
      reset_ptr++;
    end
  endtask

  // Beats of the prefix, numbered from -n_prefix so that the file's beats keep their
  // numbers: one every four edges, channels in turn from 0, and I and Q from bits 11:8
  // and 19:16 of a xorshift32 sequence, as the case generator makes them.
  // Their checksum, h = 31 h + {I, Q}, must end at the generator's, which meta.hex gives.
  int prefix_ptr = 0;
  logic [31:0] prefix_hash = '0;

  task automatic drive_prefix_beat(input int now);
    logic [31:0] x;
    bit take;
    x = prefix_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    prefix_state = x;
    smp_in_valid = 1'b1;
    smp_in_chan = 2'(prefix_ptr);
    smp_in_i = {{4{x[11]}}, x[11:8]};
    smp_in_q = {{4{x[19]}}, x[19:16]};
    take = accepting(now);
    if (!take) fail($sformatf("edge %0d: beat %0d of the prefix is not accepted",
                              now, prefix_ptr - n_prefix));
    if (take) beats_accepted++;
    if (take && !lost_in_reset(now)) begin
      sb_exit[sb_tail] = now + DELAY;
      sb_data[sb_tail] = {smp_in_chan, smp_in_i, smp_in_q};
      sb_optional[sb_tail] = 1'b0;
      sb_beat[sb_tail] = prefix_ptr - n_prefix;
      sb_tail = (sb_tail + 1) % SB_SIZE;
      if (sb_tail == sb_head) fail("scoreboard overflow");
    end
    prefix_hash = 32'(31 * prefix_hash) + 32'({smp_in_i, smp_in_q});
    prefix_ptr++;
    next_beat_edge = prefix_ptr < n_prefix ? now + 4 : now + int'(beats[0][47:32]);
    if (prefix_ptr == n_prefix && prefix_hash !== prefix_sum)
      fail($sformatf("the prefix beats sum to %08h, the case generator's to %08h",
                     prefix_hash, prefix_sum));
  endtask

  task automatic drive_beat(input int now);
    logic [47:0] b;
    bit take;
    smp_in_valid = 1'b0;
    if (prefix_ptr < n_prefix) begin
      if (now == next_beat_edge) drive_prefix_beat(now);
      return;
    end
    if (beat_ptr >= n_beats || now != next_beat_edge) return;
    b = beats[beat_ptr];
    smp_in_valid = 1'b1;
    smp_in_chan = b[17:16];
    smp_in_i = b[15:8];
    smp_in_q = b[7:0];
    take = accepting(now);
    if (take != b[24]) fail($sformatf("edge %0d: beat %0d acceptance differs from the case file",
                                      now, beat_ptr));
    if (take) begin
      accept_edge[beat_ptr] = now;
      accept_time[beat_ptr] = core_edge_time(now);
      beats_accepted++;
    end
    if (take && !lost_in_reset(now)) begin
      sb_exit[sb_tail] = now + DELAY;
      sb_data[sb_tail] = b[17:0];
      sb_optional[sb_tail] = 1'b0;
      sb_beat[sb_tail] = beat_ptr;
      sb_tail = (sb_tail + 1) % SB_SIZE;
      if (sb_tail == sb_head) fail("scoreboard overflow");
    end
    beat_ptr++;
    if (beat_ptr < n_beats) next_beat_edge = now + int'(beats[beat_ptr][47:32]);
  endtask

  // The falling edge before edge now drives its inputs and reads what the neighbour samples there.
  always @(negedge core_clk) begin
    int now;
    if (stream_started && !finished) begin
      now = core_edge + 1;
      if (now == core_release) core_rst_n = 1'b1;
      check_outputs(now);
      core_reset_edge(now);
      drive_beat(now);
      if (now >= end_edge) finish_run();
    end
  end

  // register ring

  int ring_low [0:MAX_RESETS-1];
  int ring_high[0:MAX_RESETS-1];
  int n_ring_resets = 0;
  int ring_release_slot = 0;
  bit ring_judged = 1'b0;

  // expected ring output beats by ring edge
  bit          rx_valid   [0:RX_SIZE-1];
  bit          rx_optional[0:RX_SIZE-1];
  logic [15:0] rx_data    [0:RX_SIZE-1];
  logic [15:0] rx_mask    [0:RX_SIZE-1];
  int          rx_edge    [0:RX_SIZE-1];
  int          ring_beats_out = 0;
  int          ops_done = 0;
  bit          ring_idle = 1'b0;

  initial for (int k = 0; k < RX_SIZE; k++) rx_valid[k] = 1'b0;

  function automatic bit ring_ignored(input int r);
    for (int k = 0; k < n_ring_resets; k++)
      if (r >= ring_low[k] + 3 && r <= ring_high[k] + 2) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit ring_near_reset(input int r);
    for (int k = 0; k < n_ring_resets; k++)
      if (r >= ring_low[k] - 3 && r <= ring_high[k] + 4) return 1'b1;
    return 1'b0;
  endfunction

  task automatic expect_out(input int r, input logic [15:0] d, input logic [15:0] m,
                            input bit optional);
    int slot;
    slot = r % RX_SIZE;
    if (rx_valid[slot] && rx_edge[slot] != r)
      fail($sformatf("ring edge %0d: expectation table overrun", r));
    rx_valid[slot] = 1'b1;
    rx_edge[slot] = r;
    rx_data[slot] = d;
    rx_mask[slot] = m;
    rx_optional[slot] = optional || ring_near_reset(r);
  endtask

  // The monitor samples half a nanosecond after the falling edge, so the driver has acted first.
  always @(negedge ring_clk) begin
    int r;
    int slot;
    #0.5;
    r = ring_edge + 1;
    slot = r % RX_SIZE;
    if (ring_judged && r > ring_release_slot + 4) begin
      if ($isunknown(ring_out_valid)) begin
        fail($sformatf("ring edge %0d: ring_out_valid is unknown", r));
      end else if (ring_out_valid === 1'b1) begin
        ring_beats_out++;
        if (rx_valid[slot] && rx_edge[slot] == r) begin
          if ((ring_out_data & rx_mask[slot]) !== (rx_data[slot] & rx_mask[slot]))
            fail($sformatf("ring edge %0d: ring_out_data %04h, expected %04h (mask %04h)",
                           r, ring_out_data, rx_data[slot], rx_mask[slot]));
        end else begin
          fail($sformatf("ring edge %0d: unexpected ring_out beat %04h", r, ring_out_data));
        end
      end else if (rx_valid[slot] && rx_edge[slot] == r && !rx_optional[slot]) begin
        fail($sformatf("ring edge %0d: expected ring_out beat %04h is missing", r, rx_data[slot]));
      end
      if (rx_edge[slot] == r) rx_valid[slot] = 1'b0;
    end
  end

  task automatic ring_at(input int r);
    if (ring_edge + 1 > r)
      fail($sformatf("ring slot %0d already passed", r));
    while (!(ring_clk == 1'b0 && ring_edge + 1 == r)) @(negedge ring_clk);
  endtask

  // first ring slot after a core edge
  function automatic int ring_slot_after(input int e);
    return int'($floor((core_edge_time(e) + RING_HALF - RING_FIRST) / (2.0 * RING_HALF))) + 2;
  endfunction

  int ring_next = 0;

  // one beat in, and what should leave
  task automatic ring_beat(input int r, input logic [15:0] d, input logic [15:0] head,
                           input bit is_header, input bit complete_read);
    logic [1:0] op;
    logic [1:0] hop;
    ring_at(r);
    ring_in_valid = 1'b1;
    ring_in_data = d;
    if (ring_ignored(r)) return;
    op = head[15:14];
    hop = head[13:12];
    if (op == 2'd3) begin
      expect_out(r + 2, d, 16'hFFFF, 1'b0);
    end else if (hop != 0) begin
      if (is_header) expect_out(r + 2, {d[15:14], hop - 2'd1, d[11:0]}, 16'hFFFF, 1'b0);
      else expect_out(r + 2, d, 16'hFFFF, 1'b0);
    end else if (op == 2'd0 && complete_read) begin
      expect_out(r + 1, {2'b11, 2'b00, head[11:0]}, 16'hCFFF, 1'b0);
      expect_out(r + 2, 16'h0000, 16'h0000, 1'b0);
    end
  endtask

  task automatic ring_idle_at(input int r);
    ring_at(r);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // read and its response
  task automatic ring_read(input logic [11:0] addr, input logic [15:0] filler,
                           output logic [15:0] value, output bit ok);
    int r;
    logic [15:0] head;
    r = ring_next;
    head = {2'b00, 2'b00, addr};
    ring_beat(r, head, head, 1'b1, 1'b0);
    ring_beat(r + 1, filler, head, 1'b0, 1'b1);
    ring_idle_at(r + 2);
    ring_at(r + 3);
    ok = ring_out_valid === 1'b1;
    value = ring_out_data;
    ring_next = r + 4;
  endtask

  task automatic ring_packet(input logic [127:0] op_word);
    int r;
    int lead;
    int n;
    logic [15:0] head;
    logic [127:0] word;
    r = ring_next;
    lead = op_word[39:32];
    n = op_word[87:80];
    head = op_word[79:64];
    word = words[op_word[31:0]];
    if (n == 1 && head[15:14] != 2'd2) word[15:0] = op_word[63:48];
    for (int k = 0; k < lead; k++) ring_idle_at(r + k);
    ring_beat(r + lead, head, head, 1'b1, 1'b0);
    for (int k = 0; k < n; k++)
      ring_beat(r + lead + 1 + k, word[16 * k +: 16], head, 1'b0, n == 1);
    ring_idle_at(r + lead + 1 + n);

    // A cut packet keeps one idle cycle after it, or the next header would read as its data.
    ring_next = r + lead + 1 + n + (n < (head[15:14] == 2'd2 ? 8 : 1) ? 1 : 0);
  endtask

  task automatic ring_reset_op(input logic [127:0] op_word, input int first);
    int low;
    int cycles;
    int slot;
    low = first + int'(op_word[87:80]);
    cycles = op_word[15:0];
    ring_low[n_ring_resets] = low;
    ring_high[n_ring_resets] = low + cycles;
    n_ring_resets++;

    // Expectations that meet the reset may or may not appear.
    for (int r = low - 1; r <= low + cycles + 4; r++) begin
      slot = r % RX_SIZE;
      if (rx_valid[slot] && rx_edge[slot] == r) rx_optional[slot] = 1'b1;
    end
    $display("BENCH %0.1f ns: ring reset, pin low at ring edge %0d for %0d cycles",
             $realtime, low, cycles);
    if (op_word[16]) begin
      fork
        begin
          ring_at(low);
          ring_rst_n = 1'b0;
          ring_at(low + cycles);
          ring_rst_n = 1'b1;
        end
      join_none
      ring_next = first;
    end else begin
      ring_at(low);
      ring_rst_n = 1'b0;
      ring_at(low + cycles);
      ring_rst_n = 1'b1;
      ring_next = low + cycles + 3;
    end
  endtask

  // stamp check
  real stamp_tolerance_ns;
  real stamp_lag_max = 0.0;

  task automatic ring_stamp(input int c, input int beat);
    logic [15:0] v;
    logic [15:0] w[0:3];
    logic [63:0] stamp;
    bit ok;
    bit ok_all;
    real t_a;
    int must;
    ok_all = 1'b1;
    ring_read(ADDR_STAMP_VALID, 16'h0, v, ok);
    ok_all &= ok;
    for (int k = 0; k < 4; k++) begin
      ring_read(ADDR_STAMP + 12'(4 * c + k), 16'h0, w[k], ok);
      ok_all &= ok;
    end
    if (!ok_all) begin
      fail($sformatf("stamp of channel %0d: a read response is missing", c));
      return;
    end
    stamp = {w[3], w[2], w[1], w[0]};
    t_a = accept_time[beat];
    must = stamp_expectation(t_a);
    if (must == 1 && v[c] !== 1'b1)
      fail($sformatf("stamp of channel %0d (beat %0d at %0.1f ns) is not valid", c, beat, t_a));
    if (must == 0 && v[c] !== 1'b0)
      fail($sformatf("stamp of channel %0d (beat %0d at %0.1f ns) is valid while the station time must be invalid",
                     c, beat, t_a));
    if (v[c] === 1'b1) check_stamp_value(c, beat, t_a, stamp);
    $display("BENCH %0.1f ns: stamp of channel %0d for beat %0d: valid %0d, %016h (%s)",
             $realtime, c, beat, v[c], stamp, must == 1 ? "must be valid" :
             must == 0 ? "must be invalid" : "either");
  endtask

  // stamp validity: 1 valid, 0 invalid, 2 either
  function automatic int stamp_expectation(input real t_a);
    int must;
    must = t_a >= time_edge_time(time_release_edge + 7) + 7.0 * period_ns ? 1 : 2;
    for (int k = 0; k < n_time_resets; k++) begin
      if (t_a > time_edge_time(time_low[k] + 2) &&
          t_a < time_edge_time(time_high[k] + 7) + 7.0 * period_ns)
        must = 2;
      if (t_a >= time_edge_time(time_low[k] + 3) + 10.0 * period_ns &&
          t_a <= time_edge_time(time_high[k] + 3))
        must = 0;
    end

    // The core drops a snapshot 64 cycles after it came, and the last one before a stop
    // is at one of its last four edges.
    for (int k = 0; k < n_time_stops; k++) begin
      if (t_a > time_edge_time(time_stop_first[k] - 4) + 60.0 * period_ns &&
          t_a < time_edge_time(time_stop_last[k] + 4) + 7.0 * period_ns)
        must = 2;
      if (t_a >= time_edge_time(time_stop_first[k] - 1) + 74.0 * period_ns &&
          t_a <= time_edge_time(time_stop_last[k] + 1))
        must = 0;
    end
    return must;
  endfunction

  // During a stop the newest snapshot is older than the acceptance, so the lag counts
  // from the last edge before the stop.
  function automatic real stamp_reference(input real t_a);
    for (int k = 0; k < n_time_stops; k++)
      if (t_a > time_edge_time(time_stop_first[k] - 1) && t_a < time_edge_time(time_stop_last[k] + 1))
        return time_edge_time(time_stop_first[k] - 1);
    return t_a;
  endfunction

  task automatic check_stamp_value(input int c, input int beat, input real t_a,
                                   input logic [63:0] stamp);
    int unsigned j;
    real t_j;
    real t_ref;
    j = stamp[31:0] - 32'h1000_0000;
    if (stamp[63:32] !== (j ^ 32'hC3A5_96E1)) begin
      fail($sformatf("stamp of channel %0d is %016h, not a station time value", c, stamp));
      return;
    end
    t_j = time_edge_time(j);
    t_ref = stamp_reference(t_a);
    if (t_ref - t_j > stamp_lag_max) stamp_lag_max = t_ref - t_j;
    if (t_j > t_a || t_j < t_ref - stamp_tolerance_ns)
      fail($sformatf("stamp of channel %0d is the value of %0.1f ns, beat %0d entered at %0.1f ns (allowed %0.1f ns before %0.1f ns)",
                     c, t_j, beat, t_a, stamp_tolerance_ns, t_ref));
  endtask

  task automatic ring_check_read(input logic [127:0] op_word);
    logic [15:0] value;
    logic [15:0] expect_value;
    logic [15:0] mask;
    bit ok;
    expect_value = op_word[63:48];
    mask = op_word[47:32];
    ring_read(op_word[75:64], op_word[15:0], value, ok);
    if (!ok) begin
      if (!ring_near_reset(ring_next - 1))
        fail($sformatf("read of %03h: no response", op_word[75:64]));
      return;
    end
    if ((value & mask) !== (expect_value & mask))
      fail($sformatf("read of %03h gave %04h, expected %04h under mask %04h",
                     op_word[75:64], value, expect_value, mask));
  endtask

  task automatic ring_poll(input logic [127:0] op_word);
    logic [15:0] value;
    bit ok;
    int limit;
    limit = core_edge + int'(op_word[31:0]);
    forever begin
      ring_read(op_word[75:64], 16'h0, value, ok);
      if (ok && (value & op_word[47:32]) === (op_word[63:48] & op_word[47:32])) break;
      if (core_edge > limit) begin
        fail($sformatf("register %03h did not reach %04h under mask %04h (last %04h)",
                       op_word[75:64], op_word[63:48], op_word[47:32], value));
        break;
      end
      ring_idle_at(ring_next + 4);
      ring_next = ring_next + 5;
    end
  endtask

  initial begin : ring_bfm
    int first;
    logic [159:0] op_word;
    wait (loaded);
    stamp_tolerance_ns = 40.0 + 7.0 * period_ns;
    wait (core_edge >= ring_release);
    first = ring_slot_after(ring_release);
    ring_at(first);
    ring_rst_n = 1'b1;
    ring_release_slot = first;
    ring_judged = 1'b1;
    ring_next = first + 3;
    for (int k = 0; k < n_ops; k++) begin
      op_word = ops[k];
      wait (core_edge >= op_word[127:96]);
      first = ring_slot_after(op_word[127:96]);
      if (first < ring_next) first = ring_next;
      if (first != int'(op_word[159:128]))
        fail($sformatf("ring operation %0d starts at ring edge %0d, planned for %0d",
                       k, first, op_word[159:128]));
      ring_next = first;
      case (int'(op_word[95:88]))
        KIND_PACKET: ring_packet(op_word[127:0]);
        KIND_READ: ring_check_read(op_word[127:0]);
        KIND_POLL: ring_poll(op_word[127:0]);
        KIND_STAMP: ring_stamp(op_word[81:80], op_word[31:0]);
        KIND_RING_RESET: ring_reset_op(op_word[127:0], first);
        default: fail($sformatf("ring operation %0d has an unknown kind", k));
      endcase
      ops_done++;
    end
    ring_idle = 1'b1;
  end

  // end of the run

  task automatic finish_run();
    real rate;
    finished = 1'b1;
    if (!ring_idle)
      fail($sformatf("only %0d of %0d ring operations were done", ops_done, n_ops));
    for (int c = 0; c < 4; c++) begin
      if (exp_next[c] < exp_count[c])
        fail($sformatf("channel %0d: %0d expected estimates never came, the first %s",
                       c, exp_count[c] - exp_next[c], est_text(exp_word[c][exp_next[c]])));
    end
    if (sb_head != sb_tail)
      fail($sformatf("%0d accepted beats never left", (sb_tail - sb_head + SB_SIZE) % SB_SIZE));
    $display("BENCH %s: %0d beats accepted, %0d left, %0d estimates (%0d not judged), %0d ring beats out, %0d ring operations",
             test_name, beats_accepted, beats_out, est_seen, est_ignored, ring_beats_out, ops_done);
    if (figures) begin
      rate = real'(sustained_last - sustained_first) /
             ((accept_time[sustained_last] - accept_time[sustained_first]) / 1000.0);
      $display("FIGURE sample_rate_msps %0.2f", rate);
      $display("FIGURE est_latency_cycles %0d", max_latency);
    end else begin
      $display("BENCH largest estimate latency %0d cycles", max_latency);
    end
    $display("BENCH largest stamp lag %0.1f ns of %0.1f ns allowed", stamp_lag_max, stamp_tolerance_ns);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

endmodule
