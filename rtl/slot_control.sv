// Slot control

module slot_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic [15:0] pilot_sel,
  input  logic [63:0] written_next,
  input  logic [3:0]  wrapped,

  output logic        rd_valid,
  output logic [1:0]  rd_chan,
  output logic [6:0]  rd_word,

  output logic        tmpl_rd_valid,
  output logic [7:0]  tmpl_rd_addr,

  output logic        tok_valid,
  output logic [1:0]  tok_chan,
  output logic [13:0] tok_group,
  output logic [3:0]  tok_seg,
  output logic [3:0]  tok_ok,
  output logic [1:0]  tok_offset
);

  // Count the slots
  logic [5:0] slot;
  logic [1:0] slot_chan;
  logic       slot_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end else begin
      slot <= slot + 6'd1;
    end
  end

  assign slot_chan = slot[5:4];
  assign slot_start = (slot[3:0] == 4'd0);

  // Check each channel's next group
  // Group m is complete once sample 4m+3 is written. The written count never leads
  // 4m by more than seven, so comparing written_next[15:2] with m is enough.
  logic [13:0] next_group [4];
  logic [3:0]  ready;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      ready[c] = (written_next[16*c+2 +: 14] != next_group[c]);
    end
  end

  // Decide at the start of the slot
  logic        start_active;
  logic [13:0] start_group;
  logic        start_wrapped;
  logic [3:0]  start_ok;

  assign start_active = slot_start & run & ready[slot_chan];
  assign start_group = next_group[slot_chan];
  assign start_wrapped = wrapped[slot_chan];

  // Mark the rows whose hypothesis 4m+r lies at 255 or later, or after a wrap
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      start_ok[r] = start_wrapped | (|start_group[13:6]) | ((start_group[5:0] == 6'd63) & (r == 3));
    end
  end

  // Advance the group counters
  // While run is low each counter follows the written samples, so groups completed
  // in the meantime are skipped.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        next_group[c] <= '0;
      end else if (!run) begin
        next_group[c] <= written_next[16*c+2 +: 14];
      end else if (start_active && slot_chan == 2'(c)) begin
        next_group[c] <= next_group[c] + 14'd1;
      end
    end
  end

  // Read two history words a segment
  logic [3:0]  rd_seg;
  logic [13:0] rd_group;
  logic [3:0]  rd_ok;
  logic [3:0]  rd_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      rd_chan <= '0;
      rd_word <= '0;
      rd_seg <= '0;
      rd_group <= '0;
      rd_ok <= '0;
      rd_pair <= '0;
    end else if (slot_start) begin
      rd_valid <= start_active;
      rd_chan <= slot_chan;
      rd_word <= start_group[8:2] - 7'd16;
      rd_seg <= '0;
      rd_group <= start_group;
      rd_ok <= start_ok;
      rd_pair <= pilot_sel[4*slot_chan +: 4];
    end else begin
      rd_word <= rd_word + 7'd1;
      rd_seg <= rd_seg + 4'd1;
    end
  end

  // Read the template and issue the token one cycle later
  logic [3:0] tok_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      tok_valid <= 1'b0;
      tok_chan <= '0;
      tok_group <= '0;
      tok_seg <= '0;
      tok_ok <= '0;
      tok_pair <= '0;
    end else begin
      tok_valid <= rd_valid;
      tok_chan <= rd_chan;
      tok_group <= rd_group;
      tok_seg <= rd_seg;
      tok_ok <= rd_ok;
      tok_pair <= rd_pair;
    end
  end

  assign tmpl_rd_valid = tok_valid;
  assign tmpl_rd_addr = {tok_pair, tok_seg};
  assign tok_offset = tok_group[1:0];

endmodule
