// Template bank, 256x128

module sram_template (
  input  logic         clk,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (rd_en | wr_en),
    .we_in   (wr_en),
    .addr_in (wr_en ? wr_addr : rd_addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

  // A single port serves one access a cycle
  no_read_with_write: assert property (@(posedge clk) !(rd_en === 1'b1 && wr_en === 1'b1));

endmodule
