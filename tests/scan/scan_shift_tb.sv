// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains::*;

  localparam real SCAN_PERIOD = 5.0;
  localparam int EXTRA_CYCLES = 256;
  localparam int REPORT_EVERY = 256;
  localparam int SHOWN_ERRORS = 3;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        time_clk = 1'b0;
  logic        scan_clk = 1'b0;

  // The reset pins stay asserted. test_mode holds the resets inactive, and
  // the flops load SI alone while scan_en is high.
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        time_rst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire         smp_out_valid;
  wire  [1:0]  smp_out_chan;
  wire  [7:0]  smp_out_i;
  wire  [7:0]  smp_out_q;
  wire         est_valid;
  wire  [47:0] est_data;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;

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
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Every flop's QN in chain order
  wire [LONGEST-1:0] taps [CHAINS];
  scan_chain_taps u_taps (.taps(taps));

  // Clocks
  // The functional clocks run at their own rates, so that a clock mux that
  // does not select scan_clk breaks the shift.
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  always #0.4545 core_clk = ~core_clk;
  always #4.0 ring_clk = ~ring_clk;
  always #5.0 time_clk = ~time_clk;

  logic [CHAINS-1:0] sent [];
  int port_errors [CHAINS] = '{default: 0};
  int port_compared [CHAINS] = '{default: 0};
  int first_known [CHAINS] = '{default: 0};
  int flop_errors [CHAINS] = '{default: 0};
  int first_bad_flop [CHAINS] = '{default: 0};

  // Expected QN at a position after edge n
  // The flop at position p (1 is the head) holds the bit that entered at edge
  // n - p + 1, inverted p times, because SDFH has QN only.
  function automatic logic expected_bit(int chain, int position, int n);
    return sent[n - position + 1][chain] ^ position[0];
  endfunction

  initial begin
    int cycles;
    int failed;
    logic expected;

    cycles = LONGEST + EXTRA_CYCLES;
    sent = new[cycles + 1];
    $display("SCAN %0d chains, longest %0d flops, %0d shift cycles of %0.1f ns",
             CHAINS, LONGEST, cycles, SCAN_PERIOD);

    // Shift a random word in on every cycle
    // scan_in changes while scan_clk is low, and scan_out and the flops are
    // read at the falling edge that follows each rising edge.
    for (int n = 1; n <= cycles; n++) begin
      sent[n] = CHAINS'($urandom);
      scan_in = sent[n];
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] == 0 && !$isunknown(scan_out[chain])) first_known[chain] = n;
        if (n < LENGTH[chain]) continue;

        // Compare scan_out with the bit that entered LENGTH cycles ago
        expected = expected_bit(chain, LENGTH[chain], n);
        port_compared[chain]++;
        if (scan_out[chain] !== expected) begin
          port_errors[chain]++;
          if (port_errors[chain] <= SHOWN_ERRORS)
            $display("SCAN ERROR chain %0d cycle %0d: scan_out %b, expected %b",
                     chain, n, scan_out[chain], expected);
        end

        // Compare every flop of the full chain with its place in the list
        for (int position = 1; position <= LENGTH[chain]; position++) begin
          if (taps[chain][position - 1] !== expected_bit(chain, position, n)) begin
            flop_errors[chain]++;
            if (first_bad_flop[chain] == 0 || position < first_bad_flop[chain])
              first_bad_flop[chain] = position;
          end
        end
      end
      if (n % REPORT_EVERY == 0 || n == cycles)
        $display("SCAN cycle %0d of %0d, %0d port errors, %0d flop errors",
                 n, cycles, port_errors.sum(), flop_errors.sum());
    end

    // Judge each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %2d: %4d flops, %s, scan_out known from cycle %4d, %4d bits compared, %0d port errors, %0d flop errors%s",
               chain, LENGTH[chain], LENGTH[chain][0] ? "    inverting" : "not inverting",
               first_known[chain], port_compared[chain], port_errors[chain], flop_errors[chain],
               flop_errors[chain] ? $sformatf(" from position %0d", first_bad_flop[chain]) : "");
      if (port_errors[chain] != 0 || flop_errors[chain] != 0 || port_compared[chain] == 0) failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS: all %0d chains shift with their listed length, order and inversion", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains do not shift as listed", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
