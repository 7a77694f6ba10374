// Test mode recovery testbench
`timescale 1ns/1ps

module test_mode_tb;

  localparam real CORE_HIGH = 0.455;
  localparam real CORE_LOW = 0.454;
  localparam real RING_PERIOD = 8.0;
  localparam real TIME_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 5.0;
  localparam real SCAN_DRIVE = 1.0;
  localparam real CLOCK_SETTLE = 20.0;
  localparam real RESET_NS = 200.0;
  localparam real TIME_LIMIT_NS = 200000.0;
  localparam int DELAY = 4096;
  localparam int FUNCTION_CYCLES = 9000;
  localparam int TEST_RUNS = 2;
  localparam int SCAN_CYCLES_MIN = 1500;
  localparam int SCAN_CYCLES_MAX = 4000;
  localparam int SHIFT_BLOCK = 300;
  localparam int RESTART_SHORT = 4;
  localparam int RESTART_LONG = 500;
  localparam int REPORT_EVERY = 4096;
  localparam int SHOWN_ERRORS = 5;

  // Ring operations and registers
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_TEMPLATE = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] THR_SEARCH = 12'h002;
  localparam logic [11:0] THR_LOCK = 12'h003;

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
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic [63:0] time_in_value = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  wire         smp_out_valid;
  wire  [1:0]  smp_out_chan;
  wire  [7:0]  smp_out_i;
  wire  [7:0]  smp_out_q;
  wire         est_valid;
  wire  [47:0] est_data;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  wire  [15:0] scan_out;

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

  // Random streams
  // Each clock domain draws from its own xorshift32 state, so that the
  // stimulus of one domain does not depend on the order in which the
  // simulator wakes the others. The default seed is one of the few that
  // also give a stamp lookup in a capture cycle, which most seeds miss
  // because only one cycle in 200 captures.
  int unsigned seed = 32'd13;
  int unsigned core_random;
  int unsigned ring_random;
  int unsigned scan_random;

  function automatic int unsigned xorshift(int unsigned x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic int unsigned seeded(int unsigned salt);
    int unsigned x;
    x = xorshift(seed ^ salt);
    return x == 0 ? 32'd1 : x;
  endfunction

  // Clocks
  // Each functional clock finishes its period once clocks_on falls, so it
  // stops low. scan_clk is driven by the test mode task alone.
  bit clocks_on = 1'b1;

  always begin
    wait (clocks_on);
    #(CORE_LOW) core_clk = 1'b1;
    #(CORE_HIGH) core_clk = 1'b0;
  end

  always begin
    wait (clocks_on);
    #(RING_PERIOD / 2) ring_clk = 1'b1;
    #(RING_PERIOD / 2) ring_clk = 1'b0;
  end

  always begin
    wait (clocks_on);
    #(TIME_PERIOD / 2) time_clk = 1'b1;
    #(TIME_PERIOD / 2) time_clk = 1'b0;
  end

  // Edges and reset pins of each domain
  // A domain's outputs are judged low from the fifth edge that samples its
  // pin low, which is edge k + 4 of the interface plus one cycle for a pin
  // that changes close to an edge.
  int core_edge = 0;
  int ring_edge = 0;
  int core_low_edges = 0;
  int ring_low_edges = 0;

  always @(posedge core_clk) begin
    core_edge++;
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
  end

  always @(posedge ring_clk) begin
    ring_edge++;
    ring_low_edges = ring_rst_n ? 0 : ring_low_edges + 1;
  end

  // Station time
  logic [63:0] station_time = '0;

  always @(negedge time_clk) begin
    station_time++;
    time_in_value = station_time;
  end

  // Errors
  int errors = 0;
  string first_error = "";

  function automatic void error(string text);
    errors++;
    if (first_error == "") first_error = text;
    if (errors <= SHOWN_ERRORS) $display("TEST_MODE ERROR %s (%0.3f ns)", text, $realtime);
  endfunction

  // Sample beats and their delayed copies
  typedef struct {
    int         due;
    logic [1:0] chan;
    logic [7:0] i;
    logic [7:0] q;
  } beat_t;

  beat_t beats_due [$];
  bit beats_on = 1'b0;
  bit core_judged = 1'b0;
  int beats_from = 0;
  int last_beat = -100;
  int last_chan_beat [4] = '{default: -100};
  int beats_sent = 0;
  int beats_checked = 0;
  int beats_checked_epoch = 0;
  int estimates = 0;

  // Judge the core ports and drive the next beat
  // Ports are read at the falling edge, where they hold what the neighbour
  // samples at the next rising edge, and inputs change there as well.
  always @(negedge core_clk) begin
    int next_edge;
    next_edge = core_edge + 1;

    if (!core_judged && core_low_edges >= 5) core_judged = 1'b1;
    if (core_judged) begin
      if (est_valid === 1'b1) estimates++;
      if ($isunknown({smp_out_valid, smp_out_chan, smp_out_i, smp_out_q, est_valid, est_data, scan_out}))
        error($sformatf("core output unknown at edge %0d: smp_out %b %b %h %h, est %b %h, scan_out %h",
                        next_edge, smp_out_valid, smp_out_chan, smp_out_i, smp_out_q,
                        est_valid, est_data, scan_out));
      if (beats_due.size() != 0 && beats_due[0].due == next_edge) begin
        beat_t expected;
        expected = beats_due.pop_front();
        if (smp_out_valid !== 1'b1)
          error($sformatf("beat due at edge %0d is missing (channel %0d, I %h, Q %h)",
                          next_edge, expected.chan, expected.i, expected.q));
        else if ({smp_out_chan, smp_out_i, smp_out_q} !== {expected.chan, expected.i, expected.q})
          error($sformatf("beat at edge %0d is channel %0d, I %h, Q %h, expected channel %0d, I %h, Q %h",
                          next_edge, smp_out_chan, smp_out_i, smp_out_q, expected.chan, expected.i, expected.q));
        beats_checked++;
        beats_checked_epoch++;
      end else if (smp_out_valid !== 1'b0) begin
        error($sformatf("smp_out_valid is %b at edge %0d with no beat due", smp_out_valid, next_edge));
      end
    end

    // Keep both input rules
    smp_in_valid = 1'b0;
    core_random = xorshift(core_random);
    smp_in_chan = core_random[1:0];
    smp_in_i = core_random[15:8];
    smp_in_q = core_random[23:16];
    if (beats_on && next_edge >= beats_from && next_edge - last_beat >= 4 && core_random[31:28] < 4'd13) begin
      for (int k = 0; k < 4; k++) begin
        logic [1:0] chan;
        chan = core_random[3:2] + 2'(k);
        if (next_edge - last_chan_beat[chan] >= 16) begin
          smp_in_valid = 1'b1;
          smp_in_chan = chan;
          last_beat = next_edge;
          last_chan_beat[chan] = next_edge;
          beats_due.push_back('{next_edge + DELAY, chan, smp_in_i, smp_in_q});
          beats_sent++;
          break;
        end
      end
    end

    if (next_edge % REPORT_EVERY == 0)
      $display("TEST_MODE core edge %0d: %0d beats sent, %0d checked, %0d estimates, %0d errors",
               next_edge, beats_sent, beats_checked, estimates, errors);
  end

  // Ring beats
  // Only packets that the node forwards leave the ring port, so every
  // output beat is known: two edges after it arrived, with the hop count
  // one lower, or unchanged for a read response.
  typedef struct {
    int          due;
    logic [15:0] data;
  } ring_beat_t;

  ring_beat_t ring_due [$];
  bit ring_judged = 1'b0;
  bit ring_traffic_on = 1'b0;
  int ring_checked = 0;

  always @(negedge ring_clk) begin
    int next_edge;
    next_edge = ring_edge + 1;
    if (!ring_judged && ring_low_edges >= 5) ring_judged = 1'b1;
    if (ring_judged) begin
      if ($isunknown({ring_out_valid, ring_out_data}))
        error($sformatf("ring output unknown at ring edge %0d: %b %h", next_edge, ring_out_valid, ring_out_data));
      if (ring_due.size() != 0 && ring_due[0].due == next_edge) begin
        ring_beat_t expected;
        expected = ring_due.pop_front();
        if (ring_out_valid !== 1'b1 || ring_out_data !== expected.data)
          error($sformatf("ring beat at ring edge %0d is %b %h, expected 1 %h",
                          next_edge, ring_out_valid, ring_out_data, expected.data));
        ring_checked++;
      end else if (ring_out_valid !== 1'b0) begin
        error($sformatf("ring_out_valid is %b at ring edge %0d with no beat due", ring_out_valid, next_edge));
      end
    end
  end

  // Send one ring beat, and expect it back when the node forwards it
  task automatic ring_send(logic [15:0] data, bit forwarded, logic [15:0] forwarded_data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = data;
    if (forwarded) ring_due.push_back('{ring_edge + 3, forwarded_data});
  endtask

  task automatic ring_gap(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_random = xorshift(ring_random);
      ring_in_valid = 1'b0;
      ring_in_data = ring_random[15:0];
    end
  endtask

  task automatic ring_write(logic [11:0] address, logic [15:0] value);
    ring_send({OP_WRITE, 2'd0, address}, 1'b0, '0);
    ring_send(value, 1'b0, '0);
    ring_gap(2);
  endtask

  // Load pair 0, which PILOT_SEL selects after a reset, and start the core
  // The first header waits until the ring takes beats again after its
  // reset, because a lost header would turn the data beats into headers.
  // Noise-level thresholds let pairs form on the random samples.
  task automatic configure();
    ring_gap(8);
    for (int segment = 0; segment < 16; segment++) begin
      ring_send({OP_TEMPLATE, 2'd0, 4'd0, 8'(segment)}, 1'b0, '0);
      repeat (8) begin
        ring_random = xorshift(ring_random);
        ring_send(ring_random[15:0], 1'b0, '0);
      end
      ring_gap(1);
    end
    ring_write(THR_SEARCH, 16'd1);
    ring_write(THR_LOCK, 16'd1);
    ring_write(CTRL, 16'd1);
  endtask

  // Send packets for other nodes until ring_traffic_on falls
  task automatic ring_traffic();
    int packets;
    packets = 0;
    while (ring_traffic_on) begin
      logic [1:0] op;
      logic [1:0] hop;
      logic [15:0] header;
      ring_random = xorshift(ring_random);
      op = ring_random[1:0];
      hop = op == OP_RESPONSE ? ring_random[3:2] : 2'd1 + 2'(ring_random[3:2] % 3);
      header = {op, hop, ring_random[15:4]};
      ring_send(header, 1'b1, op == OP_RESPONSE ? header : {op, hop - 2'd1, header[11:0]});
      repeat (op == OP_TEMPLATE ? 8 : 1) begin
        ring_random = xorshift(ring_random);
        ring_send(ring_random[15:0], 1'b1, ring_random[15:0]);
      end
      ring_gap(1 + ring_random[18:16]);
      packets++;
    end
    $display("TEST_MODE ring: %0d packets forwarded, %0d ring beats checked so far", packets, ring_checked);
  endtask

  // Run the block in function
  // The ring loads the templates and starts the core, then sends packets for
  // other nodes while the sample beats run.
  task automatic function_phase(string name, int cycles);
    int start_edge;
    start_edge = core_edge;
    $display("TEST_MODE %s: %0d core cycles of beats and ring traffic from edge %0d (%0.3f ns)",
             name, cycles, start_edge, $realtime);
    ring_traffic_on = 1'b1;
    fork
      begin
        configure();
        ring_traffic();
      end
      begin
        wait (core_edge >= start_edge + cycles);
        ring_traffic_on = 1'b0;
      end
    join
    ring_gap(4);
  endtask

  // Pull the three reset pins low between edges, hold them and release them
  // Beats start well after the first edge that accepts them.
  task automatic reset_all(string name);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    time_rst_n = 1'b0;
    $display("TEST_MODE %s: reset pins low at %0.3f ns, core edge %0d", name, $realtime, core_edge + 1);
    #(RESET_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    time_rst_n = 1'b1;
    $display("TEST_MODE %s: reset pins high at %0.3f ns, core edge %0d", name, $realtime, core_edge + 1);
    beats_from = core_edge + 20;
    last_beat = -100;
    last_chan_beat = '{default: -100};
    beats_checked_epoch = 0;
    beats_on = 1'b1;
  endtask

  // Stop the functional clocks low and run scan_clk in test mode
  // scan_en is high for blocks of SHIFT_BLOCK cycles with one or two
  // capture cycles between them. Every input changes SCAN_DRIVE after a
  // rising scan_clk edge, inside the budget of the shift mode.
  task automatic test_mode_run(int run, int cycles, int restart_cycles);
    int block;
    int left_in_block;
    int capture_from;
    real capture_time;

    beats_on = 1'b0;
    clocks_on = 1'b0;
    #(CLOCK_SETTLE);
    core_judged = 1'b0;
    ring_judged = 1'b0;
    beats_due.delete();
    ring_due.delete();

    test_mode = 1'b1;
    scan_en = 1'b1;
    $display("TEST_MODE run %0d: clocks stopped low, test_mode high at %0.3f ns, %0d scan cycles",
             run, $realtime, cycles);
    #(SCAN_PERIOD);

    block = 1;
    left_in_block = SHIFT_BLOCK;
    capture_from = 0;
    $display("TEST_MODE run %0d shift block %0d from scan cycle 1 at %0.3f ns", run, block, $realtime);
    for (int n = 1; n <= cycles; n++) begin
      scan_clk = 1'b1;
      if (!scan_en && capture_from == 0) begin
        capture_from = n;
        capture_time = $realtime;
      end
      #(SCAN_DRIVE);

      // Choose scan_en for the next edge
      if (scan_en) begin
        left_in_block--;
        if (left_in_block == 0) begin
          scan_random = xorshift(scan_random);
          scan_en = 1'b0;
          left_in_block = 1 + scan_random[0];
        end
      end else begin
        left_in_block--;
        if (left_in_block == 0) begin
          $display("TEST_MODE run %0d capture cycles %0d to %0d from %0.3f to %0.3f ns",
                   run, capture_from, n, capture_time, $realtime - SCAN_DRIVE);
          capture_from = 0;
          block++;
          scan_en = 1'b1;
          left_in_block = SHIFT_BLOCK;
          $display("TEST_MODE run %0d shift block %0d from scan cycle %0d at %0.3f ns",
                   run, block, n + 1, $realtime - SCAN_DRIVE + SCAN_PERIOD);
        end
      end

      // Drive random data into the chains and every functional input
      scan_random = xorshift(scan_random);
      scan_in = scan_random[15:0];
      smp_in_valid = scan_random[16];
      smp_in_chan = scan_random[18:17];
      smp_in_i = scan_random[26:19];
      scan_random = xorshift(scan_random);
      smp_in_q = scan_random[7:0];
      ring_in_valid = scan_random[8];
      ring_in_data = scan_random[24:9];
      scan_random = xorshift(scan_random);
      time_in_value[31:0] = scan_random;
      scan_random = xorshift(scan_random);
      time_in_value[63:32] = scan_random;

      #(SCAN_PERIOD / 2 - SCAN_DRIVE) scan_clk = 1'b0;
      #(SCAN_PERIOD / 2);
    end
    if (capture_from != 0)
      $display("TEST_MODE run %0d capture cycles %0d to %0d from %0.3f to %0.3f ns",
               run, capture_from, cycles, capture_time, $realtime - SCAN_PERIOD);
    $display("TEST_MODE run %0d: last scan edge at %0.3f ns", run, $realtime - SCAN_PERIOD);

    // Leave test mode with every clock low
    scan_en = 1'b0;
    scan_in = '0;
    smp_in_valid = 1'b0;
    ring_in_valid = 1'b0;
    time_in_value = station_time;
    #(SCAN_PERIOD);
    test_mode = 1'b0;
    $display("TEST_MODE run %0d: test_mode low at %0.3f ns", run, $realtime);
    #(CLOCK_SETTLE);
    clocks_on = 1'b1;
    $display("TEST_MODE run %0d: clocks running at %0.3f ns, reset pins low %0d core cycles later",
             run, $realtime, restart_cycles);
    repeat (restart_cycles) @(negedge core_clk);
  endtask

  // Stop at the time limit
  initial begin
    #(TIME_LIMIT_NS);
    $display("TEST_MODE FAIL: no verdict within %0.0f ns of simulated time", TIME_LIMIT_NS);
    $fatal(1, "test mode check timed out");
  end

  // Sequence of the run
  initial begin
    int scan_cycles [TEST_RUNS];
    int span;
    int epoch_checks [TEST_RUNS + 1];

    void'($value$plusargs("seed=%d", seed));
    core_random = seeded(32'h1234_5678);
    ring_random = seeded(32'h9abc_def0);
    scan_random = seeded(32'h0f1e_2d3c);

    // Draw a different scan length for every run
    span = (SCAN_CYCLES_MAX - SCAN_CYCLES_MIN) / TEST_RUNS;
    for (int run = 0; run < TEST_RUNS; run++) begin
      scan_random = xorshift(scan_random);
      scan_cycles[run] = SCAN_CYCLES_MIN + run * span + int'(scan_random % span);
    end
    $display("TEST_MODE seed %0d, %0d test mode runs", seed, TEST_RUNS);

    // Power-up reset and the first functional run
    #(RESET_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    time_rst_n = 1'b1;
    $display("TEST_MODE power-up: reset pins high at %0.3f ns, core edge %0d", $realtime, core_edge + 1);
    beats_from = core_edge + 20;
    beats_on = 1'b1;
    function_phase("function before run 1", FUNCTION_CYCLES);

    // Test mode runs, each followed by the resets and a checked functional run
    // The clocks run RESTART_SHORT or RESTART_LONG core cycles before the
    // reset pins fall. The long wait keeps the design in function on the
    // shifted state for a while, which the integration guide allows.
    for (int run = 1; run <= TEST_RUNS; run++) begin
      test_mode_run(run, scan_cycles[run - 1], run % 2 == 1 ? RESTART_SHORT : RESTART_LONG);
      reset_all($sformatf("run %0d", run));
      function_phase($sformatf("function after run %0d", run), FUNCTION_CYCLES);
      epoch_checks[run] = beats_checked_epoch;
      $display("TEST_MODE run %0d: %0d beats checked after the resets", run, beats_checked_epoch);
    end

    // Let every beat in flight leave
    beats_on = 1'b0;
    wait (beats_due.size() == 0);
    repeat (32) @(negedge core_clk);
    epoch_checks[TEST_RUNS] = beats_checked_epoch;

    $display("TEST_MODE %0d beats sent, %0d checked, %0d ring beats checked, %0d estimates, %0d errors",
             beats_sent, beats_checked, ring_checked, estimates, errors);
    for (int run = 1; run <= TEST_RUNS; run++) begin
      if (epoch_checks[run] < 1000)
        error($sformatf("only %0d beats were checked after run %0d", epoch_checks[run], run));
    end
    if (ring_checked == 0) error("no ring beat was checked");

    if (errors == 0) begin
      $display("TEST_MODE PASS");
      $finish;
    end else begin
      $display("TEST_MODE FAIL: %0d errors, first: %s", errors, first_error);
      $fatal(1, "test mode check failed");
    end
  end

endmodule
