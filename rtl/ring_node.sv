// Register ring node

module ring_node (
  input  logic         clk,
  input  logic         rst,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  output logic         reg_rd,
  output logic         reg_wr,
  output logic [11:0]  reg_addr,
  output logic [15:0]  reg_wdata,
  input  logic [15:0]  reg_rdata,
  output logic         tmpl_valid,
  output logic [7:0]   tmpl_addr,
  output logic [127:0] tmpl_data
);

  localparam logic [1:0] OP_READ     = 2'd0;
  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_TEMPLATE = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  typedef enum logic [1:0] {
    PASS,
    READ,
    WRITE,
    TEMPLATE
  } role_t;

  logic        in_valid;
  logic [15:0] in_data;
  logic [3:0]  remaining;
  role_t       role;
  logic [11:0] address;

  logic        header;
  logic        body;
  logic [1:0]  op;
  logic [1:0]  hop;
  logic        addressee;
  role_t       header_role;
  logic        next_valid;
  logic [15:0] next_data;

  // Register the input beat
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // Decode the header
  assign header = in_valid && remaining == '0;
  assign body = in_valid && remaining != '0;
  assign op = in_data[15:14];
  assign hop = in_data[13:12];
  assign addressee = hop == 2'd0 && op != OP_RESPONSE;

  always_comb begin
    if (!addressee) begin
      header_role = PASS;
    end else begin
      case (op)
        OP_READ: header_role = READ;
        OP_WRITE: header_role = WRITE;
        default: header_role = TEMPLATE;
      endcase
    end
  end

  // Track the packet
  always_ff @(posedge clk) begin
    if (rst || !in_valid) begin
      remaining <= '0;
    end else if (header) begin
      remaining <= op == OP_TEMPLATE ? 4'd8 : 4'd1;
    end else begin
      remaining <= remaining - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      role <= PASS;
    end else if (header) begin
      role <= header_role;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      address <= in_data[11:0];
    end
  end

  // Access a register with the data beat
  assign reg_rd = body && role == READ;
  assign reg_wr = body && role == WRITE;
  assign reg_addr = address;
  assign reg_wdata = in_data;

  // Collect a template word, low beat first
  always_ff @(posedge clk) begin
    if (body && role == TEMPLATE) begin
      tmpl_data <= {in_data, tmpl_data[127:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tmpl_valid <= 1'b0;
    end else begin
      tmpl_valid <= body && role == TEMPLATE && remaining == 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (body && role == TEMPLATE && remaining == 4'd1) begin
      tmpl_addr <= address[7:0];
    end
  end

  // Choose the outgoing beat
  // A read addressed here sends its response header only if the data beat
  // follows at the port, because an incomplete read is discarded.
  always_comb begin
    next_valid = 1'b0;
    next_data = in_data;
    if (header) begin
      if (op == OP_RESPONSE) begin
        next_valid = 1'b1;
      end else if (!addressee) begin
        next_valid = 1'b1;
        next_data = {op, hop - 2'd1, in_data[11:0]};
      end else if (op == OP_READ) begin
        next_valid = ring_in_valid;
        next_data = {OP_RESPONSE, 2'd0, in_data[11:0]};
      end
    end else if (body) begin
      if (role == PASS) begin
        next_valid = 1'b1;
      end else if (role == READ) begin
        next_valid = 1'b1;
        next_data = reg_rdata;
      end
    end
  end

  // Send the beat two cycles after it arrived, low when idle
  always_ff @(posedge clk) begin
    if (rst || !next_valid) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= 1'b1;
      ring_out_data <= next_data;
    end
  end

endmodule
