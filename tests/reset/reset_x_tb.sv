// Reset X testbench
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.909;
  localparam real RING_PERIOD = 8.0;
  localparam real TIME_PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int RESET_DELAY = 3;
  localparam int RUN_CYCLES = 5000;
  localparam int REPORT_EVERY = 1000;
  localparam int SHOWN_ERRORS = 3;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        time_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        time_rst_n = 1'b0;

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
    .smp_in_valid   (1'b0),
    .smp_in_chan    (2'd0),
    .smp_in_i       (8'd0),
    .smp_in_q       (8'd0),
    .smp_out_valid  (smp_out_valid),
    .smp_out_chan   (smp_out_chan),
    .smp_out_i      (smp_out_i),
    .smp_out_q      (smp_out_q),
    .est_valid      (est_valid),
    .est_data       (est_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .time_in_value  (64'd0),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #(TIME_PERIOD / 2) time_clk = ~time_clk;

  // Resets
  // Each pin is low from the start and rises between edges of its own clock.
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge time_clk);
    @(negedge time_clk) time_rst_n = 1'b1;
  end

  // Output ports
  typedef enum int {
    SMP_OUT_VALID, SMP_OUT_CHAN, SMP_OUT_I, SMP_OUT_Q, EST_VALID, EST_DATA,
    RING_OUT_VALID, RING_OUT_DATA, SCAN_OUT, PORTS
  } port_t;

  string port_name [PORTS] = '{
    "smp_out_valid", "smp_out_chan", "smp_out_i", "smp_out_q", "est_valid", "est_data",
    "ring_out_valid", "ring_out_data", "scan_out"
  };

  int samples [PORTS] = '{default: 0};
  int unknowns [PORTS] = '{default: 0};
  int first_unknown [PORTS] = '{default: -1};
  int high_in_reset [PORTS] = '{default: 0};
  int unknown_at_start = 0;
  bit core_done = 1'b0;

  // Record one sample of a port
  function automatic void sample(port_t port, logic [63:0] value, bit unknown, bit in_reset,
                                 int edge_count, string domain);
    samples[port]++;
    if (unknown) begin
      unknowns[port]++;
      if (first_unknown[port] < 0) first_unknown[port] = edge_count;
    end else if (in_reset && value != 0) begin
      high_in_reset[port]++;
    end
    if ((unknown || (in_reset && value != 0)) && unknowns[port] + high_in_reset[port] <= SHOWN_ERRORS)
      $display("RESET ERROR %s is %0b after %s edge %0d%s (%0.3f ns)", port_name[port], value,
               domain, edge_count, in_reset ? ", in reset" : "", $realtime);
  endfunction

  // Sample the core ports
  // Ports are read at the falling edge, half a cycle after they change. The
  // first edge samples the pin low, so the reset takes effect at edge
  // RESET_DELAY + 1 and ends at RESET_CYCLES + RESET_DELAY.
  initial begin : core_watch
    int last_edge;
    last_edge = RESET_CYCLES + RESET_DELAY + RUN_CYCLES;
    $display("RESET core in reset from edge %0d to %0d, sampled to edge %0d",
             RESET_DELAY + 1, RESET_CYCLES + RESET_DELAY, last_edge);
    for (int edge_count = 1; edge_count <= last_edge; edge_count++) begin
      bit in_reset;
      @(posedge core_clk);
      @(negedge core_clk);
      if (edge_count == 1) begin
        unknown_at_start = $isunknown(smp_out_valid) + $isunknown(smp_out_chan) + $isunknown(smp_out_i)
                         + $isunknown(smp_out_q) + $isunknown(est_valid) + $isunknown(est_data);
        $display("RESET %0d of 6 core ports unknown before the reset takes effect", unknown_at_start);
      end
      if (edge_count <= RESET_DELAY) continue;
      in_reset = edge_count <= RESET_CYCLES + RESET_DELAY;
      sample(SMP_OUT_VALID, 64'(smp_out_valid), $isunknown(smp_out_valid), in_reset, edge_count, "core");
      sample(SMP_OUT_CHAN, 64'(smp_out_chan), $isunknown(smp_out_chan), in_reset, edge_count, "core");
      sample(SMP_OUT_I, 64'(smp_out_i), $isunknown(smp_out_i), in_reset, edge_count, "core");
      sample(SMP_OUT_Q, 64'(smp_out_q), $isunknown(smp_out_q), in_reset, edge_count, "core");
      sample(EST_VALID, 64'(est_valid), $isunknown(est_valid), in_reset, edge_count, "core");
      sample(EST_DATA, 64'(est_data), $isunknown(est_data), in_reset, edge_count, "core");
      sample(SCAN_OUT, 64'(scan_out), $isunknown(scan_out), in_reset, edge_count, "core");
      if (edge_count % REPORT_EVERY == 0)
        $display("RESET core edge %0d of %0d, %0d unknown samples so far",
                 edge_count, last_edge, unknowns.sum());
    end
    core_done = 1'b1;
  end

  // Sample the ring ports until the core is done
  initial begin : ring_watch
    $display("RESET ring in reset from edge %0d to %0d", RESET_DELAY + 1, RESET_CYCLES + RESET_DELAY);
    for (int edge_count = 1; !core_done; edge_count++) begin
      bit in_reset;
      @(posedge ring_clk);
      @(negedge ring_clk);
      if (edge_count <= RESET_DELAY) continue;
      in_reset = edge_count <= RESET_CYCLES + RESET_DELAY;
      sample(RING_OUT_VALID, 64'(ring_out_valid), $isunknown(ring_out_valid), in_reset, edge_count, "ring");
      sample(RING_OUT_DATA, 64'(ring_out_data), $isunknown(ring_out_data), in_reset, edge_count, "ring");
    end
  end

  // Judge every port
  initial begin
    int failed;
    wait (core_done);
    @(negedge ring_clk);
    failed = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (unknowns[port] == 0 && high_in_reset[port] == 0)
        $display("RESET %s: %0d samples, all known and low in reset", port_name[port], samples[port]);
      else
        $display("RESET %s: %0d samples, %0d unknown from edge %0d, %0d high in reset", port_name[port],
                 samples[port], unknowns[port], first_unknown[port], high_in_reset[port]);
      if (unknowns[port] != 0 || high_in_reset[port] != 0 || samples[port] == 0) failed++;
    end

    // A run that starts from known values proves nothing
    if (unknown_at_start == 0) begin
      $display("RESET ERROR no core port was unknown before the reset, so the run did not start from X");
      failed++;
    end

    if (failed == 0) begin
      $display("RESET PASS: every output port is low in reset and 0 or 1 from then on");
    end else begin
      $display("RESET FAIL: %0d of %0d checks failed", failed, PORTS + 1);
      $fatal(1, "reset check failed");
    end
    $finish;
  end

endmodule
