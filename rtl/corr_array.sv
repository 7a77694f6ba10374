// Correlator array

module corr_array #(
  parameter int ROWS = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    win_valid,
  input  logic [1:0]              win_chan,
  input  logic [13:0]             win_group,
  input  logic [3:0]              win_seg,
  input  logic [ROWS-1:0]         win_ok,
  input  logic [16*(ROWS+15)-1:0] win_samples,
  input  logic [127:0]            tmpl_rd_data,

  output logic [ROWS-1:0]         sum_valid,
  output logic [2*ROWS-1:0]       sum_chan,
  output logic [14*ROWS-1:0]      sum_group,
  output logic [4*ROWS-1:0]       sum_seg,
  output logic [ROWS-1:0]         sum_ok,
  output logic [56*ROWS-1:0]      sum_data
);

  localparam int DEPTH = ROWS + 3;

  // Delay the token
  // Stage k holds the token k cycles after the window register. Row r starts with
  // stage r and leaves its sums with stage r+3, so all rows share one chain.
  logic [DEPTH-1:0] token_valid;
  logic [19:0]      token [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_token
    logic        valid;
    logic [19:0] data;

    if (k == 0) begin : g_window
      assign valid = win_valid;
      assign data = {win_chan, win_group, win_seg};
    end else begin : g_delay
      logic token_clk;

      clock_gate u_token_gate (
        .clk         (clk),
        .enable      (g_token[k-1].valid),
        .test_enable (scan_en),
        .gclk        (token_clk)
      );

      always_ff @(posedge clk) begin
        if (rst) begin
          valid <= 1'b0;
        end else begin
          valid <= g_token[k-1].valid;
        end
      end

      always_ff @(posedge token_clk) begin
        data <= g_token[k-1].data;
      end
    end

    assign token_valid[k] = valid;
    assign token[k] = data;
  end

  // Chain the rows
  // Row r takes its window and template from registers in row r-1, one cycle later,
  // so no window or template net drives more than one row.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    localparam int EXTRA = ROWS - 1 - r;

    logic [EXTRA:0]               in_ok;
    logic [16*(16+EXTRA)-1:0]     in_samples;
    logic [127:0]                 in_taps;
    logic [(EXTRA>0?EXTRA:1)-1:0] fwd_ok;
    logic [16*(15+EXTRA)-1:0]     fwd_samples;
    logic [127:0]                 fwd_taps;

    if (r == 0) begin : g_first
      assign in_ok = win_ok;
      assign in_samples = win_samples;
      assign in_taps = tmpl_rd_data;
    end else begin : g_next
      assign in_ok = g_row[r-1].fwd_ok;
      assign in_samples = g_row[r-1].fwd_samples;
      assign in_taps = g_row[r-1].fwd_taps;
    end

    corr_row #(
      .EXTRA (EXTRA)
    ) u_row (
      .clk         (clk),
      .scan_en     (scan_en),
      .stage_valid (token_valid[r +: 3]),
      .in_ok       (in_ok),
      .in_samples  (in_samples),
      .in_taps     (in_taps),
      .fwd_ok      (fwd_ok),
      .fwd_samples (fwd_samples),
      .fwd_taps    (fwd_taps),
      .sum_ok      (sum_ok[r]),
      .sum_data    (sum_data[56*r +: 56])
    );

    assign sum_valid[r] = token_valid[r+3];
    assign sum_chan[2*r +: 2] = token[r+3][19:18];
    assign sum_group[14*r +: 14] = token[r+3][17:4];
    assign sum_seg[4*r +: 4] = token[r+3][3:0];
  end

endmodule
