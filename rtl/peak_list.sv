// Peak lists

module peak_list (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,

  // Candidates of the four rows, row r at [r*W +: W]
  input  logic [3:0]  cand_valid,
  input  logic [7:0]  cand_chan,
  input  logic [63:0] cand_index,
  input  logic [3:0]  cand_ok,
  input  logic [71:0] cand_a_mag,
  input  logic [11:0] cand_a_bin,
  input  logic [71:0] cand_b_mag,
  input  logic [11:0] cand_b_bin,

  // Hold-off of each channel
  input  logic [3:0]  hold_active,
  input  logic [63:0] hold_index,

  // List update after an evaluation
  input  logic        update_valid,
  input  logic [1:0]  update_chan,
  input  logic [3:0]  update_keep_a,
  input  logic [3:0]  update_keep_b,

  // Completed group
  output logic        group_valid,
  output logic [1:0]  group_chan,
  output logic [15:0] group_last,

  // Lists of the last completed group's channel, entry i at [i*W +: W]
  output logic [3:0]  view_a_valid,
  output logic [71:0] view_a_mag,
  output logic [11:0] view_a_bin,
  output logic [63:0] view_a_index,
  output logic [3:0]  view_b_valid,
  output logic [71:0] view_b_mag,
  output logic [63:0] view_b_index
);

  // Merge the rows
  // Rows arrive one cycle apart, so at most one row is valid in a cycle.
  logic        arrive_valid;
  logic [1:0]  arrive_chan;
  logic [15:0] arrive_index;
  logic        arrive_ok;
  logic [17:0] arrive_a_mag;
  logic [2:0]  arrive_a_bin;
  logic [17:0] arrive_b_mag;
  logic [2:0]  arrive_b_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= |cand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|cand_valid) begin
      logic [1:0]  chan;
      logic [15:0] index;
      logic        ok;
      logic [17:0] a_mag;
      logic [2:0]  a_bin;
      logic [17:0] b_mag;
      logic [2:0]  b_bin;
      chan = '0;
      index = '0;
      ok = 1'b0;
      a_mag = '0;
      a_bin = '0;
      b_mag = '0;
      b_bin = '0;
      for (int r = 0; r < 4; r++) begin
        chan = chan | ({2{cand_valid[r]}} & cand_chan[2*r +: 2]);
        index = index | ({16{cand_valid[r]}} & cand_index[16*r +: 16]);
        ok = ok | (cand_valid[r] & cand_ok[r]);
        a_mag = a_mag | ({18{cand_valid[r]}} & cand_a_mag[18*r +: 18]);
        a_bin = a_bin | ({3{cand_valid[r]}} & cand_a_bin[3*r +: 3]);
        b_mag = b_mag | ({18{cand_valid[r]}} & cand_b_mag[18*r +: 18]);
        b_bin = b_bin | ({3{cand_valid[r]}} & cand_b_bin[3*r +: 3]);
      end
      arrive_chan <= chan;
      arrive_index <= index;
      arrive_ok <= ok;
      arrive_a_mag <= a_mag;
      arrive_a_bin <= a_bin;
      arrive_b_mag <= b_mag;
      arrive_b_bin <= b_bin;
    end
  end

  // Hold-off test
  // A candidate is kept when it is a real one and lies more than 40 samples past
  // the channel's last declared pair.
  logic [15:0] hold_distance;
  logic        arrive_keep;

  assign hold_distance = arrive_index - hold_index[16*arrive_chan +: 16];
  assign arrive_keep = arrive_ok && !(hold_active[arrive_chan] && (hold_distance <= 16'd40));

  // Delay pilot B by four places
  // Pilot A of rows 0 to 3 goes first, then pilot B of rows 0 to 3.
  logic        delay_valid [4];
  logic [1:0]  delay_chan [4];
  logic [15:0] delay_index [4];
  logic        delay_keep [4];
  logic [17:0] delay_mag [4];
  logic [2:0]  delay_bin [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        delay_valid[s] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= arrive_valid;
      for (int s = 1; s < 4; s++) begin
        delay_valid[s] <= delay_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_chan[0] <= arrive_chan;
    delay_index[0] <= arrive_index;
    delay_keep[0] <= arrive_keep;
    delay_mag[0] <= arrive_b_mag;
    delay_bin[0] <= arrive_b_bin;
    for (int s = 1; s < 4; s++) begin
      delay_chan[s] <= delay_chan[s-1];
      delay_index[s] <= delay_index[s-1];
      delay_keep[s] <= delay_keep[s-1];
      delay_mag[s] <= delay_mag[s-1];
      delay_bin[s] <= delay_bin[s-1];
    end
  end

  // Candidate to insert
  // List number is {channel, pilot}. The one-hot target is zero for a dropped candidate.
  logic        insert_valid;
  logic        insert_pilot_b;
  logic [7:0]  insert_target;
  logic [1:0]  insert_chan;
  logic [15:0] insert_index;
  logic [17:0] insert_mag;
  logic [2:0]  insert_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
      insert_pilot_b <= 1'b0;
      insert_target <= '0;
    end else if (arrive_valid) begin
      insert_valid <= 1'b1;
      insert_pilot_b <= 1'b0;
      insert_target <= arrive_keep ? (8'd1 << {arrive_chan, 1'b0}) : 8'd0;
    end else begin
      insert_valid <= delay_valid[3];
      insert_pilot_b <= delay_valid[3];
      insert_target <= (delay_valid[3] && delay_keep[3]) ? (8'd1 << {delay_chan[3], 1'b1}) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      insert_chan <= arrive_chan;
      insert_index <= arrive_index;
      insert_mag <= arrive_a_mag;
      insert_bin <= arrive_a_bin;
    end else if (delay_valid[3]) begin
      insert_chan <= delay_chan[3];
      insert_index <= delay_index[3];
      insert_mag <= delay_mag[3];
      insert_bin <= delay_bin[3];
    end
  end

  // List entries, sorted by decreasing magnitude, valid entries first
  logic        entry_valid [8][4];
  logic [17:0] entry_mag [8][4];
  logic [2:0]  entry_bin [8][4];
  logic [15:0] entry_index [8][4];

  // Compare with every list
  // This compare, the place select and the shift close a loop in one cycle: the next
  // candidate of the same list can follow at once. Each list compares on its own, so
  // no list select stands in the loop and each compare drives one list.
  logic [3:0] stays [8];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      for (int i = 0; i < 4; i++) begin
        stays[l][i] = entry_valid[l][i] && (entry_mag[l][i] >= insert_mag);
      end
    end
  end

  // Holes left by an update
  // An update only clears entries. Each list then closes its holes by moving the
  // entries behind a hole up one place a cycle, which takes at most three cycles and
  // ends long before the channel's next candidate.
  logic [3:0] hole_above [8];
  logic       squeeze [8];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      hole_above[l][0] = !entry_valid[l][0];
      for (int i = 1; i < 4; i++) begin
        hole_above[l][i] = hole_above[l][i-1] || !entry_valid[l][i];
      end
      squeeze[l] = (hole_above[l][0] && entry_valid[l][1]) ||
                   (hole_above[l][1] && entry_valid[l][2]) ||
                   (hole_above[l][2] && entry_valid[l][3]);
    end
  end

  // Next list contents
  // Clearing comes first, then an evaluation's update, then an insertion, then
  // closing holes. An update and an insertion never meet on one list.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (rst || !run) begin
        for (int i = 0; i < 4; i++) begin
          entry_valid[l][i] <= 1'b0;
        end
      end else if (update_valid && (update_chan == 2'(l >> 1))) begin
        for (int i = 0; i < 4; i++) begin
          entry_valid[l][i] <= entry_valid[l][i] && (l[0] ? update_keep_b[i] : update_keep_a[i]);
        end
      end else if (insert_target[l]) begin
        if (!stays[l][0]) begin
          entry_valid[l][0] <= 1'b1;
          entry_mag[l][0] <= insert_mag;
          entry_bin[l][0] <= insert_bin;
          entry_index[l][0] <= insert_index;
        end
        for (int i = 1; i < 4; i++) begin
          if (stays[l][i-1] && !stays[l][i]) begin
            entry_valid[l][i] <= 1'b1;
            entry_mag[l][i] <= insert_mag;
            entry_bin[l][i] <= insert_bin;
            entry_index[l][i] <= insert_index;
          end else if (!stays[l][i-1]) begin
            entry_valid[l][i] <= entry_valid[l][i-1];
            entry_mag[l][i] <= entry_mag[l][i-1];
            entry_bin[l][i] <= entry_bin[l][i-1];
            entry_index[l][i] <= entry_index[l][i-1];
          end
        end
      end else if (squeeze[l]) begin
        for (int i = 0; i < 3; i++) begin
          if (hole_above[l][i]) begin
            entry_valid[l][i] <= entry_valid[l][i+1];
            entry_mag[l][i] <= entry_mag[l][i+1];
            entry_bin[l][i] <= entry_bin[l][i+1];
            entry_index[l][i] <= entry_index[l][i+1];
          end
        end
        entry_valid[l][3] <= 1'b0;
      end
    end
  end

  // Group completion
  // Pilot B of row 3 is the last of a group's eight candidates.
  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= insert_valid && insert_pilot_b && (insert_index[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid && insert_pilot_b && (insert_index[1:0] == 2'd3)) begin
      group_chan <= insert_chan;
      group_last <= insert_index;
    end
  end

  // Lists of the group's channel
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      view_a_valid[i] = entry_valid[2*group_chan][i];
      view_a_mag[18*i +: 18] = entry_mag[2*group_chan][i];
      view_a_bin[3*i +: 3] = entry_bin[2*group_chan][i];
      view_a_index[16*i +: 16] = entry_index[2*group_chan][i];
      view_b_valid[i] = entry_valid[2*group_chan+1][i];
      view_b_mag[18*i +: 18] = entry_mag[2*group_chan+1][i];
      view_b_index[16*i +: 16] = entry_index[2*group_chan+1][i];
    end
  end

  // Arrival rules
  a_one_row: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(cand_valid));

  a_one_candidate: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(arrive_valid && delay_valid[3]));

  a_insert_closed: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(|(insert_target & {squeeze[7], squeeze[6], squeeze[5], squeeze[4],
                         squeeze[3], squeeze[2], squeeze[1], squeeze[0]})));

  a_update_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(update_valid && (insert_target[{update_chan, 1'b0}] || insert_target[{update_chan, 1'b1}])));

endmodule
