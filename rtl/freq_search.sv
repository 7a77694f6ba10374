// Frequency search of one row

module freq_search (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        part_valid,
  input  logic [2:0]  part_k,
  input  logic [63:0] part_data,
  input  logic [1:0]  part_chan,
  input  logic [15:0] part_index,
  input  logic        part_ok,

  output logic        cand_valid,
  output logic [1:0]  cand_chan,
  output logic [15:0] cand_index,
  output logic        cand_ok,
  output logic [17:0] cand_a_mag,
  output logic [2:0]  cand_a_bin,
  output logic [17:0] cand_b_mag,
  output logic [2:0]  cand_b_bin
);

  // Valid pipeline
  // Rotation stages: 1 sum and difference, 2 times five, 3 times 181. Partials come
  // at most every other cycle, so a stage's registers hold for two cycles and stage 3
  // takes x, y and the sum from stage 1 directly.
  logic       rot1_valid;
  logic       rot2_valid;
  logic       rot3_valid;
  logic       rot3_second;
  logic [2:0] rot1_k;
  logic [2:0] rot2_k;
  logic [2:0] rot3_k;
  logic       acc_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      rot1_valid <= 1'b0;
      rot2_valid <= 1'b0;
      rot3_valid <= 1'b0;
      rot3_second <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      rot1_valid <= part_valid;
      rot2_valid <= rot1_valid;
      rot3_valid <= rot2_valid;
      rot3_second <= rot3_valid;
      acc_done <= rot3_valid && (rot3_k == 3'd7);
    end
  end

  // Bin scan sequence
  // Partial 0 is kept apart, so the bins hold still for four cycles after partial 7
  // until partial 1 of the next hypothesis. The scan takes two bins of each pilot a
  // cycle in that time: magnitude parts, magnitude, better of two, best so far.
  logic [1:0] scan_step;
  logic       scan_enable;
  logic [1:0] scan_quarter;
  logic       parts_valid;
  logic [1:0] parts_quarter;
  logic       mag_valid;
  logic [1:0] mag_quarter;
  logic       pair_valid;
  logic [1:0] pair_quarter;

  assign scan_enable = acc_done || (scan_step != 2'd0);
  assign scan_quarter = acc_done ? 2'd0 : scan_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_step <= 2'd0;
      parts_valid <= 1'b0;
      mag_valid <= 1'b0;
      pair_valid <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      scan_step <= scan_enable ? scan_quarter + 2'd1 : 2'd0;
      parts_valid <= scan_enable;
      mag_valid <= parts_valid;
      pair_valid <= mag_valid;
      cand_valid <= pair_valid && (pair_quarter == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    parts_quarter <= scan_quarter;
    mag_quarter <= parts_quarter;
    pair_quarter <= mag_quarter;
  end

  // Stage clocks
  logic rot1_clk;
  logic rot2_clk;
  logic rot3_clk;
  logic first_clk;
  logic acc_low_clk;
  logic acc_high_clk;
  logic parts_clk;
  logic mag_clk;
  logic pair_clk;
  logic best_clk;

  clock_gate u_rot1_gate  (.clk(clk), .enable(part_valid),  .test_enable(scan_en), .gclk(rot1_clk));
  clock_gate u_rot2_gate  (.clk(clk), .enable(rot1_valid),  .test_enable(scan_en), .gclk(rot2_clk));
  clock_gate u_rot3_gate  (.clk(clk), .enable(rot2_valid),  .test_enable(scan_en), .gclk(rot3_clk));
  clock_gate u_first_gate (.clk(clk), .enable(rot3_valid && (rot3_k == 3'd0)), .test_enable(scan_en), .gclk(first_clk));
  clock_gate u_acc_low_gate  (.clk(clk), .enable(rot3_valid && (rot3_k != 3'd0)),  .test_enable(scan_en), .gclk(acc_low_clk));
  clock_gate u_acc_high_gate (.clk(clk), .enable(rot3_second && (rot3_k != 3'd0)), .test_enable(scan_en), .gclk(acc_high_clk));
  clock_gate u_parts_gate (.clk(clk), .enable(scan_enable), .test_enable(scan_en), .gclk(parts_clk));
  clock_gate u_mag_gate   (.clk(clk), .enable(parts_valid), .test_enable(scan_en), .gclk(mag_clk));
  clock_gate u_pair_gate  (.clk(clk), .enable(mag_valid),   .test_enable(scan_en), .gclk(pair_clk));
  clock_gate u_best_gate  (.clk(clk), .enable(pair_valid),  .test_enable(scan_en), .gclk(best_clk));

  // Sum and difference of each pilot's partial
  logic signed [15:0] rot1_x [2];
  logic signed [15:0] rot1_y [2];
  logic signed [16:0] rot1_sum [2];
  logic signed [16:0] rot1_diff [2];

  always_ff @(posedge rot1_clk) begin
    rot1_k <= part_k;
    for (int p = 0; p < 2; p++) begin
      logic signed [15:0] x;
      logic signed [15:0] y;
      x = part_data[32*p +: 16];
      y = part_data[32*p+16 +: 16];
      rot1_x[p] <= x;
      rot1_y[p] <= y;
      rot1_sum[p] <= 17'(x) + 17'(y);
      rot1_diff[p] <= 17'(x) - 17'(y);
    end
  end

  // Five times the sum and the difference
  logic signed [19:0] rot2_sum5 [2];
  logic signed [19:0] rot2_diff5 [2];

  always_ff @(posedge rot2_clk) begin
    rot2_k <= rot1_k;
    for (int p = 0; p < 2; p++) begin
      rot2_sum5[p] <= (20'(rot1_sum[p]) <<< 2) + 20'(rot1_sum[p]);
      rot2_diff5[p] <= (20'(rot1_diff[p]) <<< 2) + 20'(rot1_diff[p]);
    end
  end

  // Scale by 181/256 with floor: 181 s = 32 (5 s) + 5 s + 16 s
  logic signed [15:0] rot3_x [2];
  logic signed [15:0] rot3_y [2];
  logic signed [16:0] rot3_u [2];
  logic signed [16:0] rot3_v [2];

  always_ff @(posedge rot3_clk) begin
    rot3_k <= rot2_k;
    for (int p = 0; p < 2; p++) begin
      logic signed [24:0] scaled_sum;
      logic signed [24:0] scaled_diff;
      scaled_sum = (25'(rot2_sum5[p]) <<< 5) + 25'(rot2_sum5[p]) + (25'(rot1_sum[p]) <<< 4);
      scaled_diff = (25'(rot2_diff5[p]) <<< 5) + 25'(rot2_diff5[p]) + (25'(rot1_diff[p]) <<< 4);
      rot3_x[p] <= rot1_x[p];
      rot3_y[p] <= rot1_y[p];
      rot3_u[p] <= 17'(scaled_sum >>> 8);
      rot3_v[p] <= 17'(scaled_diff >>> 8);
    end
  end

  // Partial 0 adds to every bin unturned
  logic signed [15:0] first_x [2];
  logic signed [15:0] first_y [2];

  always_ff @(posedge first_clk) begin
    for (int p = 0; p < 2; p++) begin
      first_x[p] <= rot3_x[p];
      first_y[p] <= rot3_y[p];
    end
  end

  // Accumulate the bins
  // Bin b adds the partial turned by (b k) mod 8 eighths. Rotation m and m + 4 differ
  // only in sign, so each term is one of x, y, u, v, negated by complement and carry in.
  // One adder serves bins b and b + 4: the low bins in the first cycle of a partial, the
  // high bins in the second, where the sign flips for odd k.
  logic [19:0] low_re [2][4];
  logic [19:0] low_im [2][4];
  logic [19:0] high_re [2][4];
  logic [19:0] high_im [2][4];
  logic [19:0] next_re [2][4];
  logic [19:0] next_im [2][4];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 4; b++) begin
        logic [2:0]  m;
        logic [19:0] re_term;
        logic [19:0] im_term;
        logic        re_neg;
        logic        im_neg;
        logic [19:0] re_base;
        logic [19:0] im_base;
        m = 3'(b * rot3_k);
        case (m[1:0])
          2'd0: begin
            re_term = 20'(rot3_x[p]);
            im_term = 20'(rot3_y[p]);
          end
          2'd1: begin
            re_term = 20'(rot3_u[p]);
            im_term = 20'(rot3_v[p]);
          end
          2'd2: begin
            re_term = 20'(rot3_y[p]);
            im_term = 20'(rot3_x[p]);
          end
          default: begin
            re_term = 20'(rot3_v[p]);
            im_term = 20'(rot3_u[p]);
          end
        endcase
        re_neg = m[2] ^ (m[1:0] == 2'd3) ^ (rot3_second & rot3_k[0]);
        im_neg = m[2] ^ (m[1:0] != 2'd0) ^ (rot3_second & rot3_k[0]);
        if (rot3_k == 3'd1) begin
          re_base = 20'(first_x[p]);
          im_base = 20'(first_y[p]);
        end else if (rot3_second) begin
          re_base = high_re[p][b];
          im_base = high_im[p][b];
        end else begin
          re_base = low_re[p][b];
          im_base = low_im[p][b];
        end
        next_re[p][b] = re_base + (re_term ^ {20{re_neg}}) + 20'(re_neg);
        next_im[p][b] = im_base + (im_term ^ {20{im_neg}}) + 20'(im_neg);
      end
    end
  end

  always_ff @(posedge acc_low_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 4; b++) begin
        low_re[p][b] <= next_re[p][b];
        low_im[p][b] <= next_im[p][b];
      end
    end
  end

  always_ff @(posedge acc_high_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 4; b++) begin
        high_re[p][b] <= next_re[p][b];
        high_im[p][b] <= next_im[p][b];
      end
    end
  end

  // Magnitude parts, pilot p and bin j of the pair at 2p + j
  // Complementing a negative component gives |c| - 1 without a carry chain. The compare
  // and the final add take the missing ones back as carry inputs.
  logic [19:0] parts_max [4];
  logic        parts_max_low [4];
  logic [18:0] parts_half [4];
  logic        parts_half_low [4];

  always_ff @(posedge parts_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 2; j++) begin
        logic [19:0] re;
        logic [19:0] im;
        logic [19:0] re_ones;
        logic [19:0] im_ones;
        logic        re_neg;
        logic        im_neg;
        logic        re_larger;
        logic [19:0] difference;
        re = scan_quarter[1] ? high_re[p][{scan_quarter[0], 1'(j)}] : low_re[p][{scan_quarter[0], 1'(j)}];
        im = scan_quarter[1] ? high_im[p][{scan_quarter[0], 1'(j)}] : low_im[p][{scan_quarter[0], 1'(j)}];
        re_neg = re[19];
        im_neg = im[19];
        re_ones = re ^ {20{re_neg}};
        im_ones = im ^ {20{im_neg}};
        {re_larger, difference} = {1'b0, re_ones} + {1'b0, ~im_ones} + 21'(re_neg) + 21'(!im_neg);
        if (re_larger) begin
          parts_max[2*p+j] <= re_ones;
          parts_max_low[2*p+j] <= re_neg;
          parts_half[2*p+j] <= im_ones[19:1];
          parts_half_low[2*p+j] <= im_ones[0] & im_neg;
        end else begin
          parts_max[2*p+j] <= im_ones;
          parts_max_low[2*p+j] <= im_neg;
          parts_half[2*p+j] <= re_ones[19:1];
          parts_half_low[2*p+j] <= re_ones[0] & re_neg;
        end
      end
    end
  end

  // Magnitude estimate
  logic [17:0] mag [4];

  always_ff @(posedge mag_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 2; j++) begin
        mag[2*p+j] <= 18'(parts_max[2*p+j] + 20'(parts_half[2*p+j]) + 20'(parts_max_low[2*p+j]) +
                         20'(parts_half_low[2*p+j]));
      end
    end
  end

  // Better bin of two
  // The upper bin wins only when strictly larger, so the lowest bin wins a tie.
  logic [17:0] pair_mag [2];
  logic [2:0]  pair_bin [2];

  always_ff @(posedge pair_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (mag[2*p+1] > mag[2*p]) begin
        pair_mag[p] <= mag[2*p+1];
        pair_bin[p] <= {mag_quarter, 1'b1};
      end else begin
        pair_mag[p] <= mag[2*p];
        pair_bin[p] <= {mag_quarter, 1'b0};
      end
    end
  end

  // Hypothesis of the last partial
  logic [1:0]  hyp_chan;
  logic [15:0] hyp_index;
  logic        hyp_ok;

  always_ff @(posedge clk) begin
    if (part_valid && (part_k == 3'd7)) begin
      hyp_chan <= part_chan;
      hyp_index <= part_index;
      hyp_ok <= part_ok;
    end
  end

  // Best bin so far
  // Bins arrive in increasing order, so a later pair replaces the best only when
  // strictly larger.
  always_ff @(posedge best_clk) begin
    cand_chan <= hyp_chan;
    cand_index <= hyp_index;
    cand_ok <= hyp_ok;
    if ((pair_quarter == 2'd0) || (pair_mag[0] > cand_a_mag)) begin
      cand_a_mag <= pair_mag[0];
      cand_a_bin <= pair_bin[0];
    end
    if ((pair_quarter == 2'd0) || (pair_mag[1] > cand_b_mag)) begin
      cand_b_mag <= pair_mag[1];
      cand_b_bin <= pair_bin[1];
    end
  end

  // Partials come at most every other cycle
  a_partial_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    part_valid |=> !part_valid);

endmodule
