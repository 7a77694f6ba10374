// Window select

module window_select (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [255:0] rd_lo,
  input  logic [255:0] rd_hi,

  input  logic         tok_valid,
  input  logic [1:0]   tok_chan,
  input  logic [13:0]  tok_group,
  input  logic [3:0]   tok_seg,
  input  logic [3:0]   tok_ok,
  input  logic [1:0]   tok_offset,

  output logic         win_valid,
  output logic [1:0]   win_chan,
  output logic [13:0]  win_group,
  output logic [3:0]   win_seg,
  output logic [3:0]   win_ok,
  output logic [303:0] win_samples
);

  // Select 19 samples from lane 1, 5, 9 or 13 of the lower word on
  logic [511:0] lanes;
  logic [303:0] window;

  assign lanes = {rd_hi, rd_lo};

  always_comb begin
    for (int j = 0; j < 19; j++) begin
      case (tok_offset)
        2'd0:    window[16*j +: 16] = lanes[16*(j+1) +: 16];
        2'd1:    window[16*j +: 16] = lanes[16*(j+5) +: 16];
        2'd2:    window[16*j +: 16] = lanes[16*(j+9) +: 16];
        default: window[16*j +: 16] = lanes[16*(j+13) +: 16];
      endcase
    end
  end

  // Register the window and its token
  logic window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (tok_valid),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= tok_valid;
    end
  end

  always_ff @(posedge window_clk) begin
    win_chan <= tok_chan;
    win_group <= tok_group;
    win_seg <= tok_seg;
    win_ok <= tok_ok;
    win_samples <= window;
  end

endmodule
