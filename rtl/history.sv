// Sample history

module history (
  input  logic         clk,
  input  logic         rst,

  input  logic         beat_valid,
  input  logic [1:0]   beat_chan,
  input  logic [15:0]  beat_sample,
  input  logic [15:0]  beat_index,

  input  logic         rd_valid,
  input  logic [1:0]   rd_chan,
  input  logic [6:0]   rd_word,
  output logic [255:0] rd_lo,
  output logic [255:0] rd_hi,

  output logic [63:0]  written_next,
  output logic [3:0]   wrapped
);

  // Place one tile a channel
  logic [255:0] tile_lo [4];
  logic [255:0] tile_hi [4];

  for (genvar c = 0; c < 4; c++) begin : g_tile
    history_tile u_tile (
      .clk          (clk),
      .rst          (rst),
      .beat_valid   (beat_valid && beat_chan == 2'(c)),
      .beat_sample  (beat_sample),
      .beat_index   (beat_index),
      .rd_valid     (rd_valid && rd_chan == 2'(c)),
      .rd_word      (rd_word),
      .rd_lo        (tile_lo[c]),
      .rd_hi        (tile_hi[c]),
      .written_next (written_next[16*c +: 16]),
      .wrapped      (wrapped[c])
    );
  end

  // Merge the tiles, of which only the one read is nonzero
  assign rd_lo = tile_lo[0] | tile_lo[1] | tile_lo[2] | tile_lo[3];
  assign rd_hi = tile_hi[0] | tile_hi[1] | tile_hi[2] | tile_hi[3];

endmodule
