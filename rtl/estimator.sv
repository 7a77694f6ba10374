// Pairing and frame tracking

module estimator (
  input  logic        clk,
  input  logic        rst,

  // Configuration
  input  logic        run,
  input  logic [15:0] frame_len,
  input  logic [15:0] thr_search,
  input  logic [15:0] thr_lock,
  input  logic [2:0]  check_count,
  input  logic [2:0]  flywheel_count,
  input  logic [3:0]  slip,

  // Completed group and the lists of its channel
  input  logic        group_valid,
  input  logic [1:0]  group_chan,
  input  logic [15:0] group_last,
  input  logic [3:0]  view_a_valid,
  input  logic [71:0] view_a_mag,
  input  logic [11:0] view_a_bin,
  input  logic [63:0] view_a_index,
  input  logic [3:0]  view_b_valid,
  input  logic [71:0] view_b_mag,
  input  logic [63:0] view_b_index,

  // List update and hold-off
  output logic        update_valid,
  output logic [1:0]  update_chan,
  output logic [3:0]  update_keep_a,
  output logic [3:0]  update_keep_b,
  output logic [3:0]  hold_active,
  output logic [63:0] hold_index,

  // Estimate port
  output logic        est_valid,
  output logic [47:0] est_data,
  output logic [7:0]  states,

  // Stamp record
  output logic        rec_valid,
  output logic [1:0]  rec_chan,
  output logic [5:0]  rec_index
);

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] CHECK = 2'd1;
  localparam logic [1:0] LOCK = 2'd2;
  localparam logic [1:0] FLYWHEEL = 2'd3;

  // Channel state
  logic [1:0]  state [4];
  logic [2:0]  hits [4];
  logic [2:0]  misses [4];
  logic [15:0] expect_start [4];
  logic [2:0]  last_bin [4];
  logic [6:0]  last_delay [4];

  // Stage valid bits
  // Stopping the correlator drops an evaluation in progress.
  logic age_valid;
  logic pair_valid;
  logic pick_valid;
  logic track_valid;

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      age_valid <= 1'b0;
      pair_valid <= 1'b0;
      pick_valid <= 1'b0;
      track_valid <= 1'b0;
    end else begin
      age_valid <= group_valid;
      pair_valid <= age_valid;
      pick_valid <= pair_valid;
      track_valid <= pick_valid;
    end
  end

  // Ages and thresholds
  // Each entry's age N - n decides expiry (over 40) and whether it may pair (2 or more).
  // A kept entry is at most 40 old, so six bits hold the age.
  logic [1:0]  age_chan;
  logic [3:0]  age_keep_a;
  logic [3:0]  age_keep_b;
  logic [3:0]  age_ready_a;
  logic [3:0]  age_ready_b;
  logic [5:0]  age_a [4];
  logic [5:0]  age_b [4];
  logic        age_hold_end;
  logic [15:0] age_miss_distance;
  logic [15:0] age_expect_end;
  logic [15:0] age_expect_next;
  logic [15:0] age_advance;

  always_ff @(posedge clk) begin
    if (group_valid) begin
      logic [17:0] threshold;
      logic [15:0] age;
      threshold = (state[group_chan] == LOCK || state[group_chan] == FLYWHEEL) ?
                  {thr_lock, 2'b00} : {thr_search, 2'b00};
      for (int i = 0; i < 4; i++) begin
        age = group_last - view_a_index[16*i +: 16];
        age_a[i] <= age[5:0];
        age_keep_a[i] <= view_a_valid[i] && (age <= 16'd40);
        age_ready_a[i] <= view_a_valid[i] && (age <= 16'd40) && (age >= 16'd2) &&
                          (view_a_mag[18*i +: 18] >= threshold);
        age = group_last - view_b_index[16*i +: 16];
        age_b[i] <= age[5:0];
        age_keep_b[i] <= view_b_valid[i] && (age <= 16'd40);
        age_ready_b[i] <= view_b_valid[i] && (age <= 16'd40) && (age >= 16'd2) &&
                          (view_b_mag[18*i +: 18] >= threshold);
      end
      age_chan <= group_chan;
      age_hold_end <= (16'(group_last - hold_index[16*group_chan +: 16]) > 16'd40);
      age_miss_distance <= group_last - expect_start[group_chan] - 16'd255;
      age_expect_end <= expect_start[group_chan] + 16'd255;
      age_expect_next <= expect_start[group_chan] + frame_len;
      age_advance <= frame_len - 16'd255;
    end
  end

  // Pair search
  // The first pair in A-major list order wins. Both ages are at most 40, so the
  // delay n_B - n_A equals age_A - age_B.
  logic [1:0]  pair_chan;
  logic [3:0]  pair_keep_a;
  logic [3:0]  pair_keep_b;
  logic        pair_found;
  logic [1:0]  pair_a;
  logic [1:0]  pair_b;
  logic [6:0]  pair_delay;
  logic        pair_miss;
  logic        pair_hold_end;
  logic [15:0] pair_expect_end;
  logic [15:0] pair_expect_next;
  logic [15:0] pair_advance;

  always_ff @(posedge clk) begin
    if (age_valid) begin
      logic       found;
      logic [1:0] first_a;
      logic [1:0] first_b;
      logic [6:0] first_delay;
      found = 1'b0;
      first_a = 2'd0;
      first_b = 2'd0;
      first_delay = 7'd0;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          logic signed [6:0] delay;
          delay = 7'(age_a[i]) - 7'(age_b[j]);
          if (!found && age_ready_a[i] && age_ready_b[j] && (delay >= -7'sd32) && (delay <= 7'sd32)) begin
            found = 1'b1;
            first_a = 2'(i);
            first_b = 2'(j);
            first_delay = delay;
          end
        end
      end
      pair_found <= found;
      pair_a <= first_a;
      pair_b <= first_b;
      pair_delay <= first_delay;
      pair_chan <= age_chan;
      pair_keep_a <= age_keep_a;
      pair_keep_b <= age_keep_b;
      pair_miss <= $signed(age_miss_distance) > $signed({12'd0, slip} + 16'd40);
      pair_hold_end <= age_hold_end;
      pair_expect_end <= age_expect_end;
      pair_expect_next <= age_expect_next;
      pair_advance <= age_advance;
    end
  end

  // Pair data
  logic [1:0]  pick_chan;
  logic [3:0]  pick_keep_a;
  logic [3:0]  pick_keep_b;
  logic        pick_found;
  logic [6:0]  pick_delay;
  logic        pick_miss;
  logic        pick_hold_end;
  logic [15:0] pick_expect_next;
  logic [5:0]  pick_index_a;
  logic [15:0] pick_later;
  logic [2:0]  pick_bin;
  logic [17:0] pick_mag;
  logic [15:0] pick_start;
  logic [15:0] pick_offset;
  logic [15:0] pick_expect_pair;

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      logic [15:0] index_a;
      logic [15:0] index_b;
      index_a = view_a_index[16*pair_a +: 16];
      index_b = view_b_index[16*pair_b +: 16];
      pick_chan <= pair_chan;
      pick_keep_a <= pair_keep_a;
      pick_keep_b <= pair_keep_b;
      pick_found <= pair_found;
      pick_delay <= pair_delay;
      pick_miss <= pair_miss;
      pick_hold_end <= pair_hold_end;
      pick_expect_next <= pair_expect_next;
      pick_index_a <= index_a[5:0];
      pick_later <= pair_delay[6] ? index_a : index_b;
      pick_bin <= view_a_bin[3*pair_a +: 3];
      pick_mag <= view_a_mag[18*pair_a +: 18];
      pick_start <= index_a - 16'd255;
      pick_offset <= index_a - pair_expect_end;
      pick_expect_pair <= index_a + pair_advance;
    end
  end

  // Window test
  logic [1:0]  track_chan;
  logic [3:0]  track_keep_a;
  logic [3:0]  track_keep_b;
  logic        track_found;
  logic        track_window;
  logic [6:0]  track_delay;
  logic        track_miss;
  logic        track_hold_end;
  logic [15:0] track_expect_next;
  logic [5:0]  track_index_a;
  logic [15:0] track_later;
  logic [2:0]  track_bin;
  logic [17:0] track_mag;
  logic [15:0] track_start;
  logic [15:0] track_expect_pair;

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      track_chan <= pick_chan;
      track_keep_a <= pick_keep_a;
      track_keep_b <= pick_keep_b;
      track_found <= pick_found;
      track_window <= ($signed(pick_offset) >= -$signed({12'd0, slip})) &&
                      ($signed(pick_offset) <= $signed({12'd0, slip}));
      track_delay <= pick_delay;
      track_miss <= pick_miss;
      track_hold_end <= pick_hold_end;
      track_expect_next <= pick_expect_next;
      track_index_a <= pick_index_a;
      track_later <= pick_later;
      track_bin <= pick_bin;
      track_mag <= pick_mag;
      track_start <= pick_start;
      track_expect_pair <= pick_expect_pair;
    end
  end

  // State table
  // A declared pair that moves the expected start cannot be followed by a miss, because
  // the new start lies a whole frame ahead. The miss test runs only when no pair moved it.
  logic [1:0] now_state;
  logic [2:0] now_hits;
  logic [2:0] now_misses;
  logic       pair_estimate;
  logic       flywheel_estimate;
  logic [1:0] next_state;
  logic [2:0] next_hits;
  logic [2:0] next_misses;
  logic [3:0] hit_count;
  logic [3:0] miss_count;

  assign now_state = state[track_chan];
  assign now_hits = hits[track_chan];
  assign now_misses = misses[track_chan];
  assign hit_count = {1'b0, now_hits} + 4'd1;
  assign miss_count = (now_state == LOCK) ? 4'd1 : {1'b0, now_misses} + 4'd1;

  always_comb begin
    next_state = now_state;
    next_hits = now_hits;
    next_misses = now_misses;
    pair_estimate = 1'b0;
    flywheel_estimate = 1'b0;

    if (track_found && (now_state == SEARCH || now_state == CHECK || track_window)) begin
      pair_estimate = 1'b1;
      if (now_state == CHECK && track_window) begin
        next_hits = hit_count[2:0];
        if (hit_count >= {1'b0, check_count}) begin
          next_state = LOCK;
          next_misses = 3'd0;
        end
      end else if (now_state == SEARCH || now_state == CHECK) begin
        if (check_count <= 3'd1) begin
          next_state = LOCK;
          next_misses = 3'd0;
        end else begin
          next_state = CHECK;
          next_hits = 3'd1;
        end
      end else begin
        next_state = LOCK;
        next_misses = 3'd0;
      end
    end else if (track_miss && now_state != SEARCH) begin
      if (now_state == CHECK || miss_count > {1'b0, flywheel_count}) begin
        next_state = SEARCH;
        next_hits = 3'd0;
        next_misses = 3'd0;
      end else begin
        next_state = FLYWHEEL;
        next_misses = miss_count[2:0];
        flywheel_estimate = 1'b1;
      end
    end
  end

  // Channel updates
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      for (int c = 0; c < 4; c++) begin
        state[c] <= SEARCH;
        hits[c] <= 3'd0;
        misses[c] <= 3'd0;
        hold_active[c] <= 1'b0;
      end
    end else if (track_valid) begin
      state[track_chan] <= next_state;
      hits[track_chan] <= next_hits;
      misses[track_chan] <= next_misses;
      if (track_found) begin
        hold_active[track_chan] <= 1'b1;
      end else if (track_hold_end) begin
        hold_active[track_chan] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (track_valid) begin
      if (pair_estimate) begin
        expect_start[track_chan] <= track_expect_pair;
        last_bin[track_chan] <= track_bin;
        last_delay[track_chan] <= track_delay;
      end else if (flywheel_estimate) begin
        expect_start[track_chan] <= track_expect_next;
      end
      for (int c = 0; c < 4; c++) begin
        if (track_found && track_chan == 2'(c)) begin
          hold_index[16*c +: 16] <= track_later;
        end
      end
    end
  end

  // List update
  // A declared pair empties both lists, ignored or not.
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= track_valid && run;
    end
  end

  always_ff @(posedge clk) begin
    if (track_valid) begin
      update_chan <= track_chan;
      update_keep_a <= track_found ? 4'd0 : track_keep_a;
      update_keep_b <= track_found ? 4'd0 : track_keep_b;
    end
  end

  // Estimate port
  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      est_valid <= track_valid && run && (pair_estimate || flywheel_estimate);
      rec_valid <= track_valid && run && pair_estimate;
    end
  end

  // The estimate word is a port of the block, so it is held low in reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      est_data <= '0;
    end else if (track_valid && pair_estimate) begin
      est_data <= {track_chan, next_state, track_bin, track_delay, track_start, track_mag};
    end else if (track_valid && flywheel_estimate) begin
      est_data <= {track_chan, FLYWHEEL, last_bin[track_chan], last_delay[track_chan],
                   expect_start[track_chan], 18'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (track_valid && pair_estimate) begin
      rec_chan <= track_chan;
      rec_index <= track_index_a;
    end
  end

  // Channel states
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      states[2*c +: 2] = state[c];
    end
  end

  // One evaluation at a time
  a_one_evaluation: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    group_valid |-> !(age_valid || pair_valid || pick_valid || track_valid));

endmodule
