// Segment accumulator

module seg_accum #(
  parameter int ROW = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        sum_valid,
  input  logic [1:0]  sum_chan,
  input  logic [13:0] sum_group,
  input  logic [3:0]  sum_seg,
  input  logic        sum_ok,
  input  logic [55:0] sum_data,

  output logic        part_valid,
  output logic [2:0]  part_k,
  output logic [63:0] part_data,
  output logic [1:0]  part_chan,
  output logic [15:0] part_index,
  output logic        part_ok
);

  localparam logic [1:0] ROW_BITS = ROW[1:0];

  // Bank ports
  logic        bank_rd_en;
  logic [6:0]  bank_rd_addr;
  logic [63:0] bank_rd_data;
  logic        bank_wr_en;
  logic [6:0]  bank_wr_addr;
  logic [63:0] bank_wr_data;

  sram_accum u_bank (
    .rclk    (clk),
    .rd_en   (bank_rd_en),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data),
    .wclk    (clk),
    .wr_en   (bank_wr_en),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data)
  );

  // Widen a segment sum to a partial word
  function automatic logic [63:0] widen(input logic [55:0] sum);
    logic [63:0] word;
    for (int c = 0; c < 4; c++) begin
      word[16*c +: 16] = {{2{sum[14*c+13]}}, sum[14*c +: 14]};
    end
    return word;
  endfunction

  // Fill half
  // The half flips when a slot's last segment arrives, so the next slot fills the
  // other half while the search reads this one.
  logic fill_half;
  logic slot_end;

  assign slot_end = sum_valid && (sum_seg == 4'd15);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_half <= 1'b0;
    end else if (slot_end) begin
      fill_half <= ~fill_half;
    end
  end

  // Raw write of even segments
  logic raw_write;

  assign raw_write = sum_valid && !sum_seg[0];

  // Hold odd segments for the fold
  logic [55:0] odd_sum;

  always_ff @(posedge clk) begin
    if (sum_valid && sum_seg[0]) begin
      odd_sum <= sum_data;
    end
  end

  // Search of a filled half
  // A half is busy from the end of the slot that filled it until the search has
  // read all eight partials. Only a completed slot sets it.
  logic [1:0] busy;
  logic [3:0] search_step;
  logic       search_half;
  logic       search_last;

  assign search_half = busy[1];
  assign search_last = (busy != 2'b00) && (search_step == 4'd15);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 2'b00;
      search_step <= 4'd0;
    end else if (slot_end) begin
      busy <= fill_half ? 2'b10 : 2'b01;
      search_step <= 4'd0;
    end else if (search_last) begin
      busy <= 2'b00;
      search_step <= 4'd0;
    end else if (busy != 2'b00) begin
      search_step <= search_step + 4'd1;
    end
  end

  // Read requests for the next cycle
  // Fold reads follow each raw write. Search reads take the other cycles, starting
  // the cycle after the slot's last segment.
  logic       search_next;
  logic       read_fold;
  logic       read_search;
  logic [2:0] read_k;
  logic       read_half;

  assign search_next = slot_end || ((busy != 2'b00) && search_step[0] && (search_step != 4'd15));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_fold <= 1'b0;
      read_search <= 1'b0;
    end else begin
      read_fold <= raw_write;
      read_search <= search_next;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_write) begin
      read_k <= sum_seg[3:1];
      read_half <= fill_half;
    end else if (slot_end) begin
      read_k <= 3'd0;
      read_half <= fill_half;
    end else if (search_next) begin
      read_k <= search_step[3:1] + 3'd1;
      read_half <= search_half;
    end
  end

  assign bank_rd_en = read_fold || read_search;
  assign bank_rd_addr = {3'b000, read_half, read_k};

  // Read data stage
  logic       data_fold;
  logic       data_search;
  logic [2:0] data_k;
  logic       data_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_fold <= 1'b0;
      data_search <= 1'b0;
    end else begin
      data_fold <= read_fold;
      data_search <= read_search;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_rd_en) begin
      data_k <= read_k;
      data_half <= read_half;
    end
  end

  // Fold add
  // The bank's read data goes straight into the adders. Its read clock is scheduled
  // early to leave room for the carry.
  logic        back_valid;
  logic [3:0]  back_addr;
  logic [63:0] back_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= data_fold;
    end
  end

  always_ff @(posedge clk) begin
    if (data_fold) begin
      back_addr <= {data_half, data_k};
      for (int c = 0; c < 4; c++) begin
        back_sum[16*c +: 16] <= bank_rd_data[16*c +: 16] + {{2{odd_sum[14*c+13]}}, odd_sum[14*c +: 14]};
      end
    end
  end

  // Write port: raw writes and write-backs alternate
  assign bank_wr_en = raw_write || back_valid;
  assign bank_wr_addr = back_valid ? {3'b000, back_addr} : {3'b000, fill_half, sum_seg[3:1]};
  assign bank_wr_data = back_valid ? back_sum : widen(sum_data);

  // Hypothesis of the search
  logic [1:0]  search_chan;
  logic [13:0] search_group;
  logic        search_ok;

  always_ff @(posedge clk) begin
    if (slot_end) begin
      search_chan <= sum_chan;
      search_group <= sum_group;
      search_ok <= sum_ok;
    end
  end

  // Partial output
  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= data_search;
    end
  end

  always_ff @(posedge clk) begin
    if (data_search) begin
      part_k <= data_k;
      part_data <= bank_rd_data;
      part_chan <= search_chan;
      part_index <= {search_group, ROW_BITS};
      part_ok <= search_ok;
    end
  end

  // Bank access rules
  a_read_write_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(bank_rd_en && bank_wr_en && (bank_rd_addr == bank_wr_addr)));

  a_one_write: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(raw_write && back_valid));

  a_one_read: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(raw_write && search_next));

endmodule
