// Sample ingress

module smp_ingress (
  input  logic        clk,
  input  logic        rst,

  input  logic        smp_in_valid,
  input  logic [1:0]  smp_in_chan,
  input  logic [7:0]  smp_in_i,
  input  logic [7:0]  smp_in_q,

  output logic        beat_valid,
  output logic [1:0]  beat_chan,
  output logic [15:0] beat_sample,
  output logic [15:0] beat_index
);

  // Register the west port
  logic       port_valid;
  logic [1:0] port_chan;
  logic [7:0] port_i;
  logic [7:0] port_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_chan <= smp_in_chan;
    port_i <= smp_in_i;
    port_q <= smp_in_q;
  end

  // Number each channel's samples
  logic [15:0] next_index [4];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        next_index[c] <= '0;
      end else if (port_valid && port_chan == 2'(c)) begin
        next_index[c] <= next_index[c] + 16'd1;
      end
    end
  end

  // Present the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_chan <= port_chan;
    beat_sample <= {port_i, port_q};
    beat_index <= next_index[port_chan];
  end

endmodule
