// Pilot acquisition and frame sync

module fsync (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        time_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        time_rst_n,

  input  logic        smp_in_valid,
  input  logic [1:0]  smp_in_chan,
  input  logic [7:0]  smp_in_i,
  input  logic [7:0]  smp_in_q,

  output logic        smp_out_valid,
  output logic [1:0]  smp_out_chan,
  output logic [7:0]  smp_out_i,
  output logic [7:0]  smp_out_q,

  output logic        est_valid,
  output logic [47:0] est_data,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic [63:0] time_in_value,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int ROWS = 4;

  // Clocks
  logic core_clock;
  logic ring_clock;
  logic time_clock;

  clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (core_clock)
  );

  clock_mux u_ring_clock_mux (
    .func_clk  (ring_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (ring_clock)
  );

  clock_mux u_time_clock_mux (
    .func_clk  (time_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (time_clock)
  );

  // Resets
  logic core_rst;
  logic ring_rst;
  logic time_rst;

  reset_sync u_core_reset (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  reset_sync u_time_reset (
    .clk       (time_clock),
    .rst_n_in  (time_rst_n),
    .test_mode (test_mode),
    .rst       (time_rst)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Core configuration
  logic         run;
  logic [15:0]  frame_len;
  logic [15:0]  thr_search;
  logic [15:0]  thr_lock;
  logic [2:0]   check_count;
  logic [2:0]   flywheel_count;
  logic [3:0]   slip;
  logic [15:0]  pilot_sel;
  logic         tmpl_wr_valid;
  logic [7:0]   tmpl_wr_addr;
  logic [127:0] tmpl_wr_data;

  logic         cfg_req;
  logic [136:0] cfg_payload;
  logic         cfg_ack;
  logic         cfg_result;
  logic         sts_req;
  logic [270:0] sts_payload;
  logic         sts_ack;

  logic [7:0]   states;
  logic [255:0] stamp_value;
  logic [3:0]   stamp_ok;
  logic         snap_new;
  logic [63:0]  snap_value;
  logic         snap_ok;

  core_config u_core_config (
    .clk            (core_clock),
    .rst            (core_rst),
    .cfg_req        (cfg_req),
    .cfg_payload    (cfg_payload),
    .cfg_ack        (cfg_ack),
    .cfg_result     (cfg_result),
    .sts_req        (sts_req),
    .sts_payload    (sts_payload),
    .sts_ack        (sts_ack),
    .states         (states),
    .stamp_value    (stamp_value),
    .stamp_ok       (stamp_ok),
    .snap_ok        (snap_ok),
    .run            (run),
    .frame_len      (frame_len),
    .thr_search     (thr_search),
    .thr_lock       (thr_lock),
    .check_count    (check_count),
    .flywheel_count (flywheel_count),
    .slip           (slip),
    .pilot_sel      (pilot_sel),
    .tmpl_wr_valid  (tmpl_wr_valid),
    .tmpl_wr_addr   (tmpl_wr_addr),
    .tmpl_wr_data   (tmpl_wr_data)
  );

  // Register ring
  logic         reg_rd;
  logic         reg_wr;
  logic [11:0]  reg_addr;
  logic [15:0]  reg_wdata;
  logic [15:0]  reg_rdata;
  logic         tmpl_valid;
  logic [7:0]   tmpl_addr;
  logic [127:0] tmpl_data;

  ring_node u_ring_node (
    .clk            (ring_clock),
    .rst            (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_rd         (reg_rd),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .tmpl_valid     (tmpl_valid),
    .tmpl_addr      (tmpl_addr),
    .tmpl_data      (tmpl_data)
  );

  ring_regs u_ring_regs (
    .clk         (ring_clock),
    .rst         (ring_rst),
    .reg_rd      (reg_rd),
    .reg_wr      (reg_wr),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .tmpl_valid  (tmpl_valid),
    .tmpl_addr   (tmpl_addr),
    .tmpl_data   (tmpl_data),
    .cfg_req     (cfg_req),
    .cfg_payload (cfg_payload),
    .cfg_ack     (cfg_ack),
    .cfg_result  (cfg_result),
    .sts_req     (sts_req),
    .sts_payload (sts_payload),
    .sts_ack     (sts_ack)
  );

  // Station time
  time_sync u_time_sync (
    .time_clk      (time_clock),
    .time_rst      (time_rst),
    .time_in_value (time_in_value),
    .core_clk      (core_clock),
    .core_rst      (core_rst),
    .snap_new      (snap_new),
    .snap_value    (snap_value),
    .snap_ok       (snap_ok)
  );

  // Ingress
  logic        beat_valid;
  logic [1:0]  beat_chan;
  logic [15:0] beat_sample;
  logic [15:0] beat_index;

  smp_ingress u_ingress (
    .clk          (core_clock),
    .rst          (core_rst),
    .smp_in_valid (smp_in_valid),
    .smp_in_chan  (smp_in_chan),
    .smp_in_i     (smp_in_i),
    .smp_in_q     (smp_in_q),
    .beat_valid   (beat_valid),
    .beat_chan    (beat_chan),
    .beat_sample  (beat_sample),
    .beat_index   (beat_index)
  );

  // Delay line
  delay_line u_delay_line (
    .clk           (core_clock),
    .rst           (core_rst),
    .beat_valid    (beat_valid),
    .beat_chan     (beat_chan),
    .beat_sample   (beat_sample),
    .smp_out_valid (smp_out_valid),
    .smp_out_chan  (smp_out_chan),
    .smp_out_i     (smp_out_i),
    .smp_out_q     (smp_out_q)
  );

  // Stamp store
  logic       rec_valid;
  logic [1:0] rec_chan;
  logic [5:0] rec_index;

  stamp_store u_stamp_store (
    .clk         (core_clock),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .snap_new    (snap_new),
    .snap_value  (snap_value),
    .snap_ok     (snap_ok),
    .beat_valid  (beat_valid),
    .beat_chan   (beat_chan),
    .beat_index  (beat_index[5:0]),
    .rec_valid   (rec_valid),
    .rec_chan    (rec_chan),
    .rec_index   (rec_index),
    .stamp_value (stamp_value),
    .stamp_ok    (stamp_ok)
  );

  // History
  logic         hist_rd_valid;
  logic [1:0]   hist_rd_chan;
  logic [6:0]   hist_rd_word;
  logic [255:0] hist_rd_lo;
  logic [255:0] hist_rd_hi;
  logic [63:0]  written_next;
  logic [3:0]   wrapped;

  history u_history (
    .clk          (core_clock),
    .rst          (core_rst),
    .beat_valid   (beat_valid),
    .beat_chan    (beat_chan),
    .beat_sample  (beat_sample),
    .beat_index   (beat_index),
    .rd_valid     (hist_rd_valid),
    .rd_chan      (hist_rd_chan),
    .rd_word      (hist_rd_word),
    .rd_lo        (hist_rd_lo),
    .rd_hi        (hist_rd_hi),
    .written_next (written_next),
    .wrapped      (wrapped)
  );

  // Slot control
  logic         tmpl_rd_valid;
  logic [7:0]   tmpl_rd_addr;
  logic [127:0] tmpl_rd_data;
  logic         tok_valid;
  logic [1:0]   tok_chan;
  logic [13:0]  tok_group;
  logic [3:0]   tok_seg;
  logic [3:0]   tok_ok;
  logic [1:0]   tok_offset;

  slot_control u_slot_control (
    .clk           (core_clock),
    .rst           (core_rst),
    .run           (run),
    .pilot_sel     (pilot_sel),
    .written_next  (written_next),
    .wrapped       (wrapped),
    .rd_valid      (hist_rd_valid),
    .rd_chan       (hist_rd_chan),
    .rd_word       (hist_rd_word),
    .tmpl_rd_valid (tmpl_rd_valid),
    .tmpl_rd_addr  (tmpl_rd_addr),
    .tok_valid     (tok_valid),
    .tok_chan      (tok_chan),
    .tok_group     (tok_group),
    .tok_seg       (tok_seg),
    .tok_ok        (tok_ok),
    .tok_offset    (tok_offset)
  );

  // Template memory
  sram_template u_template (
    .clk     (core_clock),
    .rd_en   (tmpl_rd_valid),
    .rd_addr (tmpl_rd_addr),
    .rd_data (tmpl_rd_data),
    .wr_en   (tmpl_wr_valid),
    .wr_addr (tmpl_wr_addr),
    .wr_data (tmpl_wr_data)
  );

  // Window
  logic         win_valid;
  logic [1:0]   win_chan;
  logic [13:0]  win_group;
  logic [3:0]   win_seg;
  logic [3:0]   win_ok;
  logic [303:0] win_samples;

  window_select u_window (
    .clk         (core_clock),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .rd_lo       (hist_rd_lo),
    .rd_hi       (hist_rd_hi),
    .tok_valid   (tok_valid),
    .tok_chan    (tok_chan),
    .tok_group   (tok_group),
    .tok_seg     (tok_seg),
    .tok_ok      (tok_ok),
    .tok_offset  (tok_offset),
    .win_valid   (win_valid),
    .win_chan    (win_chan),
    .win_group   (win_group),
    .win_seg     (win_seg),
    .win_ok      (win_ok),
    .win_samples (win_samples)
  );

  // Correlator
  logic [ROWS-1:0]    sum_valid;
  logic [2*ROWS-1:0]  sum_chan;
  logic [14*ROWS-1:0] sum_group;
  logic [4*ROWS-1:0]  sum_seg;
  logic [ROWS-1:0]    sum_ok;
  logic [56*ROWS-1:0] sum_data;

  corr_array #(
    .ROWS (ROWS)
  ) u_corr (
    .clk          (core_clock),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .win_valid    (win_valid),
    .win_chan     (win_chan),
    .win_group    (win_group),
    .win_seg      (win_seg),
    .win_ok       (win_ok),
    .win_samples  (win_samples),
    .tmpl_rd_data (tmpl_rd_data),
    .sum_valid    (sum_valid),
    .sum_chan     (sum_chan),
    .sum_group    (sum_group),
    .sum_seg      (sum_seg),
    .sum_ok       (sum_ok),
    .sum_data     (sum_data)
  );

  // Segment accumulators and frequency search, one of each a row
  logic [ROWS-1:0]    cand_valid;
  logic [2*ROWS-1:0]  cand_chan;
  logic [16*ROWS-1:0] cand_index;
  logic [ROWS-1:0]    cand_ok;
  logic [18*ROWS-1:0] cand_a_mag;
  logic [3*ROWS-1:0]  cand_a_bin;
  logic [18*ROWS-1:0] cand_b_mag;
  logic [3*ROWS-1:0]  cand_b_bin;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic        part_valid;
    logic [2:0]  part_k;
    logic [63:0] part_data;
    logic [1:0]  part_chan;
    logic [15:0] part_index;
    logic        part_ok;

    seg_accum #(
      .ROW (row)
    ) u_accum (
      .clk        (core_clock),
      .rst        (core_rst),
      .sum_valid  (sum_valid[row]),
      .sum_chan   (sum_chan[2*row +: 2]),
      .sum_group  (sum_group[14*row +: 14]),
      .sum_seg    (sum_seg[4*row +: 4]),
      .sum_ok     (sum_ok[row]),
      .sum_data   (sum_data[56*row +: 56]),
      .part_valid (part_valid),
      .part_k     (part_k),
      .part_data  (part_data),
      .part_chan  (part_chan),
      .part_index (part_index),
      .part_ok    (part_ok)
    );

    freq_search u_search (
      .clk        (core_clock),
      .rst        (core_rst),
      .scan_en    (scan_en),
      .part_valid (part_valid),
      .part_k     (part_k),
      .part_data  (part_data),
      .part_chan  (part_chan),
      .part_index (part_index),
      .part_ok    (part_ok),
      .cand_valid (cand_valid[row]),
      .cand_chan  (cand_chan[2*row +: 2]),
      .cand_index (cand_index[16*row +: 16]),
      .cand_ok    (cand_ok[row]),
      .cand_a_mag (cand_a_mag[18*row +: 18]),
      .cand_a_bin (cand_a_bin[3*row +: 3]),
      .cand_b_mag (cand_b_mag[18*row +: 18]),
      .cand_b_bin (cand_b_bin[3*row +: 3])
    );
  end

  // Peak lists and estimator
  logic        update_valid;
  logic [1:0]  update_chan;
  logic [3:0]  update_keep_a;
  logic [3:0]  update_keep_b;
  logic [3:0]  hold_active;
  logic [63:0] hold_index;
  logic        group_valid;
  logic [1:0]  group_chan;
  logic [15:0] group_last;
  logic [3:0]  view_a_valid;
  logic [71:0] view_a_mag;
  logic [11:0] view_a_bin;
  logic [63:0] view_a_index;
  logic [3:0]  view_b_valid;
  logic [71:0] view_b_mag;
  logic [63:0] view_b_index;

  peak_list u_peaks (
    .clk           (core_clock),
    .rst           (core_rst),
    .run           (run),
    .cand_valid    (cand_valid),
    .cand_chan     (cand_chan),
    .cand_index    (cand_index),
    .cand_ok       (cand_ok),
    .cand_a_mag    (cand_a_mag),
    .cand_a_bin    (cand_a_bin),
    .cand_b_mag    (cand_b_mag),
    .cand_b_bin    (cand_b_bin),
    .hold_active   (hold_active),
    .hold_index    (hold_index),
    .update_valid  (update_valid),
    .update_chan   (update_chan),
    .update_keep_a (update_keep_a),
    .update_keep_b (update_keep_b),
    .group_valid   (group_valid),
    .group_chan    (group_chan),
    .group_last    (group_last),
    .view_a_valid  (view_a_valid),
    .view_a_mag    (view_a_mag),
    .view_a_bin    (view_a_bin),
    .view_a_index  (view_a_index),
    .view_b_valid  (view_b_valid),
    .view_b_mag    (view_b_mag),
    .view_b_index  (view_b_index)
  );

  estimator u_estimator (
    .clk            (core_clock),
    .rst            (core_rst),
    .run            (run),
    .frame_len      (frame_len),
    .thr_search     (thr_search),
    .thr_lock       (thr_lock),
    .check_count    (check_count),
    .flywheel_count (flywheel_count),
    .slip           (slip),
    .group_valid    (group_valid),
    .group_chan     (group_chan),
    .group_last     (group_last),
    .view_a_valid   (view_a_valid),
    .view_a_mag     (view_a_mag),
    .view_a_bin     (view_a_bin),
    .view_a_index   (view_a_index),
    .view_b_valid   (view_b_valid),
    .view_b_mag     (view_b_mag),
    .view_b_index   (view_b_index),
    .update_valid   (update_valid),
    .update_chan    (update_chan),
    .update_keep_a  (update_keep_a),
    .update_keep_b  (update_keep_b),
    .hold_active    (hold_active),
    .hold_index     (hold_index),
    .est_valid      (est_valid),
    .est_data       (est_data),
    .states         (states),
    .rec_valid      (rec_valid),
    .rec_chan       (rec_chan),
    .rec_index      (rec_index)
  );

endmodule
