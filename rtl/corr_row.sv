// Correlator row

module corr_row #(
  parameter int EXTRA = 0
) (
  input  logic                           clk,
  input  logic                           scan_en,

  input  logic [2:0]                     stage_valid,
  input  logic [EXTRA:0]                 in_ok,
  input  logic [16*(16+EXTRA)-1:0]       in_samples,
  input  logic [127:0]                   in_taps,

  output logic [(EXTRA>0?EXTRA:1)-1:0]   fwd_ok,
  output logic [16*(15+EXTRA)-1:0]       fwd_samples,
  output logic [127:0]                   fwd_taps,

  output logic                           sum_ok,
  output logic [55:0]                    sum_data
);

  // Add four operands by 4:2 carry-save compression and one carry-propagate add
  function automatic logic [13:0] add4(input logic [13:0] a, input logic [13:0] b,
                                       input logic [13:0] c, input logic [13:0] d);
    logic [13:0] sum1;
    logic [13:0] carry1;
    logic [13:0] sum2;
    logic [13:0] carry2;
    sum1 = a ^ b ^ c;
    carry1 = {(a[12:0] & b[12:0]) | (a[12:0] & c[12:0]) | (b[12:0] & c[12:0]), 1'b0};
    sum2 = sum1 ^ carry1 ^ d;
    carry2 = {(sum1[12:0] & carry1[12:0]) | (sum1[12:0] & d[12:0]) | (carry1[12:0] & d[12:0]), 1'b0};
    return sum2 + carry2;
  endfunction

  // Gate each stage by the valid of its input
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gclk        (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gclk        (stage2_clk)
  );

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gclk        (stage3_clk)
  );

  // Negate the in-phase samples
  // The negation starts from the window register, so in row 0 it runs in parallel with
  // the template read and stays off the path from the template macro.
  logic [8:0] neg_i [16];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      neg_i[k] = -{in_samples[16*k+15], in_samples[16*k+8 +: 8]};
    end
  end

  // Form the tap products
  // A negated quadrature term is taken as its complement plus the carry in, so each
  // product is one sign select and one add. Products are ordered by pilot, part and tap.
  logic [639:0] product;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 16; k++) begin
        logic [3:0] tap;
        logic [8:0] sample_i;
        logic [8:0] sample_q;
        logic real_pos;
        logic real_neg;
        logic imag_pos;
        logic imag_neg;
        logic [8:0] term_i;
        logic [8:0] term_q;

        tap = in_taps[64*p+4*k +: 4];
        sample_i = {in_samples[16*k+15], in_samples[16*k+8 +: 8]};
        sample_q = {in_samples[16*k+7], in_samples[16*k +: 8]};
        real_pos = (tap[1:0] == 2'b01);
        real_neg = (tap[1:0] == 2'b11);
        imag_pos = (tap[3:2] == 2'b01);
        imag_neg = (tap[3:2] == 2'b11);

        // Add a I and b Q for the real part
        term_i = ({9{real_pos}} & sample_i) | ({9{real_neg}} & neg_i[k]);
        term_q = ({9{imag_pos}} & sample_q) | ({9{imag_neg}} & ~sample_q);
        product[10*(32*p+k) +: 10] = {term_i[8], term_i} + {term_q[8], term_q} + {9'd0, imag_neg};

        // Add a Q and -b I for the imaginary part
        term_q = ({9{real_pos}} & sample_q) | ({9{real_neg}} & ~sample_q);
        term_i = ({9{imag_pos}} & neg_i[k]) | ({9{imag_neg}} & sample_i);
        product[10*(32*p+16+k) +: 10] = {term_q[8], term_q} + {term_i[8], term_i} + {9'd0, real_neg};
      end
    end
  end

  // Register the products
  logic [639:0] stage1_product;
  logic         stage1_ok;

  always_ff @(posedge stage1_clk) begin
    stage1_product <= product;
    stage1_ok <= in_ok[0];
  end

  // Pass the window and template on to the next row
  if (EXTRA > 0) begin : g_forward
    always_ff @(posedge stage1_clk) begin
      fwd_ok <= in_ok[EXTRA:1];
      fwd_samples <= in_samples[16*(16+EXTRA)-1:16];
      fwd_taps <= in_taps;
    end
  end else begin : g_last
    assign fwd_ok = '0;
    assign fwd_samples = '0;
    assign fwd_taps = '0;
  end

  // Add groups of four taps
  logic [191:0] quad;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [13:0] a;
      logic [13:0] b;
      logic [13:0] c;
      logic [13:0] d;
      a = {{4{stage1_product[40*j+9]}},  stage1_product[40*j +: 10]};
      b = {{4{stage1_product[40*j+19]}}, stage1_product[40*j+10 +: 10]};
      c = {{4{stage1_product[40*j+29]}}, stage1_product[40*j+20 +: 10]};
      d = {{4{stage1_product[40*j+39]}}, stage1_product[40*j+30 +: 10]};
      quad[12*j +: 12] = 12'(add4(a, b, c, d));
    end
  end

  // Register the group sums
  logic [191:0] stage2_quad;
  logic         stage2_ok;

  always_ff @(posedge stage2_clk) begin
    stage2_quad <= quad;
    stage2_ok <= stage1_ok;
  end

  // Add the groups into segment sums, A re first and B im last
  logic [55:0] segment;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [13:0] a;
      logic [13:0] b;
      logic [13:0] c;
      logic [13:0] d;
      a = {{2{stage2_quad[48*j+11]}}, stage2_quad[48*j +: 12]};
      b = {{2{stage2_quad[48*j+23]}}, stage2_quad[48*j+12 +: 12]};
      c = {{2{stage2_quad[48*j+35]}}, stage2_quad[48*j+24 +: 12]};
      d = {{2{stage2_quad[48*j+47]}}, stage2_quad[48*j+36 +: 12]};
      segment[14*j +: 14] = add4(a, b, c, d);
    end
  end

  // Register the segment sums
  always_ff @(posedge stage3_clk) begin
    sum_data <= segment;
    sum_ok <= stage2_ok;
  end

endmodule
