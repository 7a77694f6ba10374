// Sample delay line

module delay_line (
  input  logic        clk,
  input  logic        rst,
  input  logic        beat_valid,
  input  logic [1:0]  beat_chan,
  input  logic [15:0] beat_sample,
  output logic        smp_out_valid,
  output logic [1:0]  smp_out_chan,
  output logic [7:0]  smp_out_i,
  output logic [7:0]  smp_out_q
);

  // beat_valid loads one edge after the port samples the beat, so the output
  // register loads 4,094 edges after beat_valid for 4,096 from port to port.
  localparam int LATENCY = 4094;
  localparam int STAMP_BITS = 12;

  logic [11:0] cycle;

  logic        in_valid;
  logic [29:0] in_word;

  logic [10:0] write_count;
  logic [10:0] read_count;

  logic [3:0]  bank_rd_en;
  logic [3:0]  bank_wr_en;
  logic [31:0] bank_rd_data [4];

  logic        stored;
  logic        room;
  logic        bank_clash;
  logic        read_go;
  logic        read_busy;
  logic [1:0]  read_bank;
  logic [29:0] read_word;

  logic [1:0]  slot_valid;
  logic [29:0] slot_word [2];
  logic        leave;

  // Count cycles for the release stamp
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 12'd1;
    end
  end

  // Register the beat with the cycle in which it is due
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_word <= {beat_chan, beat_sample, cycle + 12'(LATENCY - 1)};
  end

  // Write beat k into bank k mod 4
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_wr_en[bank] = in_valid && write_count[1:0] == 2'(bank);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
    end else if (in_valid) begin
      write_count <= write_count + 11'd1;
    end
  end

  // Read ahead in order, giving way to the write
  // Two slots and one read in flight keep the next beat ready well before it
  // is due, with at most one cycle lost to a write in any four.
  assign stored = write_count != read_count;
  assign room = !slot_valid[1] && !(slot_valid[0] && read_busy);
  assign bank_clash = in_valid && write_count[1:0] == read_count[1:0];
  assign read_go = stored && room && !bank_clash;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_rd_en[bank] = read_go && read_count[1:0] == 2'(bank);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= '0;
      read_busy <= 1'b0;
    end else begin
      read_count <= read_count + 11'(read_go);
      read_busy <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_count[1:0];
  end

  // Store {spare, valid, channel, I, Q, release cycle}
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_delay u_sram (
      .clk     (clk),
      .rd_en   (bank_rd_en[bank]),
      .rd_addr (read_count[9:2]),
      .rd_data (bank_rd_data[bank]),
      .wr_en   (bank_wr_en[bank]),
      .wr_addr (write_count[9:2]),
      .wr_data ({2'b01, in_word})
    );
  end

  assign read_word = bank_rd_data[read_bank][29:0];

  // Release the oldest beat when due
  assign leave = slot_valid[0] && slot_word[0][STAMP_BITS-1:0] == cycle;

  // Shift the slots
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      case ({leave, read_busy})
        2'b10: slot_valid <= {1'b0, slot_valid[1]};
        2'b01: slot_valid <= {slot_valid[0], 1'b1};
        default: slot_valid <= slot_valid;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      slot_word[0] <= slot_valid[1] ? slot_word[1] : read_word;
      slot_word[1] <= read_word;
    end else if (read_busy) begin
      if (slot_valid[0]) begin
        slot_word[1] <= read_word;
      end else begin
        slot_word[0] <= read_word;
      end
    end
  end

  // Drive the east port, low when idle
  always_ff @(posedge clk) begin
    if (rst || !leave) begin
      smp_out_valid <= 1'b0;
      smp_out_chan <= '0;
      smp_out_i <= '0;
      smp_out_q <= '0;
    end else begin
      smp_out_valid <= 1'b1;
      {smp_out_chan, smp_out_i, smp_out_q} <= slot_word[0][29:STAMP_BITS];
    end
  end

  // Overflow: a write never lands on a beat that is not yet read
  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    in_valid |-> !(write_count[10] != read_count[10] && write_count[9:0] == read_count[9:0]));

  // Lateness: a beat read from its bank is still at least one cycle from due
  read_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    read_busy |-> 12'(read_word[STAMP_BITS-1:0] - cycle - 12'd1) < 12'(LATENCY - 4));

  // Lateness: the oldest beat never passes its release cycle
  leave_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    slot_valid[0] |-> slot_word[0][STAMP_BITS-1:0] != cycle - 12'd1);

  // One access a bank a cycle
  one_access: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (bank_rd_en & bank_wr_en) == '0);

endmodule
