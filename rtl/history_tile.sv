// History tile of one channel

module history_tile (
  input  logic         clk,
  input  logic         rst,

  input  logic         beat_valid,
  input  logic [15:0]  beat_sample,
  input  logic [15:0]  beat_index,

  input  logic         rd_valid,
  input  logic [6:0]   rd_word,
  output logic [255:0] rd_lo,
  output logic [255:0] rd_hi,

  output logic [15:0]  written_next,
  output logic         wrapped
);

  // Schedule the bank writes
  // Both banks are read in every cycle of the channel's slot, so a beat that arrives
  // then is held and written from the word image once the reads stop. A beat that
  // meets the held write is held in turn and written one cycle later, because the
  // held word must be written before the image takes the new sample.
  logic        held_valid;
  logic [15:0] held_index;
  logic        held_write;
  logic        direct_write;
  logic        hold_beat;

  assign held_write = held_valid & ~rd_valid;
  assign direct_write = beat_valid & ~rd_valid & ~held_valid;
  assign hold_beat = beat_valid & (rd_valid | held_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      held_index <= '0;
    end else begin
      if (hold_beat) begin
        held_valid <= 1'b1;
        held_index <= beat_index;
      end else if (held_write) begin
        held_valid <= 1'b0;
      end
    end
  end

  // Update the word image
  logic [255:0] image;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 16; l++) begin
      if (beat_valid && beat_index[3:0] == 4'(l)) begin
        image[16*l +: 16] <= beat_sample;
      end
    end
  end

  // Write the image with the new sample in its lane
  // A held write takes priority, so the address and data are chosen by held_valid
  // alone and stay off the path through the read decode.
  logic         bank_write;
  logic [15:0]  write_index;
  logic [255:0] write_data;
  logic         even_wr_en;
  logic         odd_wr_en;

  assign bank_write = direct_write | held_write;
  assign write_index = held_valid ? held_index : beat_index;

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      if (!held_valid && beat_index[3:0] == 4'(l)) begin
        write_data[16*l +: 16] = beat_sample;
      end else begin
        write_data[16*l +: 16] = image[16*l +: 16];
      end
    end
  end

  assign even_wr_en = bank_write & ~write_index[4];
  assign odd_wr_en = bank_write & write_index[4];

  // Count the written samples
  logic [15:0] write_next;

  assign write_next = write_index + 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_next <= '0;
      wrapped <= 1'b0;
    end else if (bank_write) begin
      written_next <= write_next;
      if (write_next == 16'd0) begin
        wrapped <= 1'b1;
      end
    end
  end

  // Address the pair of words
  // Word w is in bank w[0] at address w[6:1], so after an odd lower word the upper
  // word is at the next address of the even bank.
  logic [5:0] even_rd_addr;
  logic [5:0] odd_rd_addr;

  assign even_rd_addr = rd_word[0] ? rd_word[6:1] + 6'd1 : rd_word[6:1];
  assign odd_rd_addr = rd_word[6:1];

  // Instantiate the banks
  logic [255:0] even_rd_data;
  logic [255:0] odd_rd_data;

  sram_history u_even (
    .clk     (clk),
    .rd_en   (rd_valid),
    .rd_addr (even_rd_addr),
    .rd_data (even_rd_data),
    .wr_en   (even_wr_en),
    .wr_addr (write_index[10:5]),
    .wr_data (write_data)
  );

  sram_history u_odd (
    .clk     (clk),
    .rd_en   (rd_valid),
    .rd_addr (odd_rd_addr),
    .rd_data (odd_rd_data),
    .wr_en   (odd_wr_en),
    .wr_addr (write_index[10:5]),
    .wr_data (write_data)
  );

  // Note which bank holds the lower word
  logic read_lo_even;
  logic read_lo_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_lo_even <= 1'b0;
      read_lo_odd <= 1'b0;
    end else begin
      read_lo_even <= rd_valid & ~rd_word[0];
      read_lo_odd <= rd_valid & rd_word[0];
    end
  end

  // Order the words, and drive zero when not read so that the tiles merge by OR
  assign rd_lo = ({256{read_lo_even}} & even_rd_data) | ({256{read_lo_odd}} & odd_rd_data);
  assign rd_hi = ({256{read_lo_even}} & odd_rd_data) | ({256{read_lo_odd}} & even_rd_data);

endmodule
