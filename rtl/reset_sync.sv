// Reset synchroniser

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_sync;
  logic rst_held;

  // Synchronise both edges of the pin
  sync_cell #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  // Retime once more so that the reset tree starts at one register
  always_ff @(posedge clk) begin
    rst_held <= ~rst_n_sync;
  end

  // Hold the reset inactive in shift mode
  assign rst = rst_held & ~test_mode;

endmodule
