// Station time stamps of recent samples

module stamp_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         snap_new,
  input  logic [63:0]  snap_value,
  input  logic         snap_ok,
  input  logic         beat_valid,
  input  logic [1:0]   beat_chan,
  input  logic [5:0]   beat_index,
  input  logic         rec_valid,
  input  logic [1:0]   rec_chan,
  input  logic [5:0]   rec_index,
  output logic [255:0] stamp_value,
  output logic [3:0]   stamp_ok
);

  logic [63:0] snapshot_table [32];
  logic [4:0]  newest_tag;
  logic [5:0]  sample_entry [256];
  logic        accepted_ok;

  logic        lookup_valid;
  logic [1:0]  lookup_chan;
  logic [4:0]  lookup_tag;
  logic        lookup_ok;

  // Keep the last 32 snapshots
  logic [4:0] write_tag;
  assign write_tag = newest_tag + 5'd1;
  for (genvar e = 0; e < 32; e++) begin : g_table
    logic gclk;
    clock_gate u_gate (
      .clk         (clk),
      .enable      (snap_new && write_tag == 5'(e)),
      .test_enable (scan_en),
      .gclk        (gclk)
    );
    logic [63:0] stored;
    always_ff @(posedge gclk) begin
      stored <= snap_value;
    end
    assign snapshot_table[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      newest_tag <= '0;
    end else if (snap_new) begin
      newest_tag <= newest_tag + 5'd1;
    end
  end

  // Tag each accepted sample with the newest snapshot

  // A beat arrives two edges after the port took it. The tag then names the
  // newest snapshot held at that edge, and validity is delayed one cycle to
  // match it.
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_ok <= 1'b0;
    end else begin
      accepted_ok <= snap_ok;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_chan
    for (genvar e = 0; e < 64; e++) begin : g_entry
      logic gclk;
      clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_valid && beat_chan == 2'(c) && beat_index == 6'(e)),
        .test_enable (scan_en),
        .gclk        (gclk)
      );
      logic [5:0] stored;
      always_ff @(posedge gclk) begin
        stored <= {newest_tag, accepted_ok};
      end
      assign sample_entry[64*c+e] = stored;
    end
  end

  // Look up the tag of the recorded sample
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_chan <= rec_chan;
    {lookup_tag, lookup_ok} <= sample_entry[{rec_chan, rec_index}];
  end

  // Latch the stamp of the channel
  always_ff @(posedge clk) begin
    if (rst) begin
      stamp_value <= '0;
      stamp_ok <= '0;
    end else if (lookup_valid) begin
      for (int c = 0; c < 4; c++) begin
        if (lookup_chan == 2'(c)) begin
          stamp_value[64*c +: 64] <= snapshot_table[lookup_tag];
          stamp_ok[c] <= lookup_ok;
        end
      end
    end
  end

endmodule
