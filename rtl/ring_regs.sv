// Ring register file

module ring_regs (
  input  logic         clk,
  input  logic         rst,

  input  logic         reg_rd,
  input  logic         reg_wr,
  input  logic [11:0]  reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic [15:0]  reg_rdata,
  input  logic         tmpl_valid,
  input  logic [7:0]   tmpl_addr,
  input  logic [127:0] tmpl_data,

  output logic         cfg_req,
  output logic [136:0] cfg_payload,
  input  logic         cfg_ack,
  input  logic         cfg_result,

  input  logic         sts_req,
  input  logic [270:0] sts_payload,
  output logic         sts_ack
);

  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_FRAME_LEN   = 12'h001;
  localparam logic [11:0] ADDR_THR_SEARCH  = 12'h002;
  localparam logic [11:0] ADDR_THR_LOCK    = 12'h003;
  localparam logic [11:0] ADDR_SCLF        = 12'h004;
  localparam logic [11:0] ADDR_PILOT_SEL   = 12'h005;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_STAMP_VALID = 12'h020;

  typedef enum logic [1:0] {
    FREE,
    ARM,
    WAIT_ACK
  } transfer_t;

  // Configuration registers
  logic        ctrl_run;
  logic [15:0] frame_len;
  logic [15:0] thr_search;
  logic [15:0] thr_lock;
  logic [2:0]  check_count;
  logic [2:0]  flywheel_count;
  logic [3:0]  slip;
  logic [15:0] pilot_sel;
  logic [15:0] sclf;
  logic        config_write;

  // Status from the core and sticky flags
  logic        core_run;
  logic        core_loaded;
  logic        time_valid;
  logic [7:0]  states;
  logic [3:0]  stamp_valid;
  logic [63:0] stamp [4];
  logic [47:0] stamp_copy [4];
  logic        tmpl_refused;
  logic        tmpl_lost;
  logic [15:0] status;
  logic        stamp_low_read;
  logic [1:0]  stamp_chan;
  logic        sts_req_sync;
  logic        sts_take;

  // Transfers to the core
  logic         cfg_ack_sync;
  logic         cfg_result_sync;
  transfer_t    transfer;
  logic         transfer_template;
  logic         config_pending;
  logic         template_pending;
  logic [7:0]   staged_addr;
  logic [127:0] staged_data;
  logic         start;
  logic         template_done;

  // Pack SCLF for reads and transfers
  assign sclf = {4'd0, slip, 1'b0, flywheel_count, 1'b0, check_count};

  // Write the configuration
  assign config_write = reg_wr && reg_addr <= ADDR_PILOT_SEL;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_run <= 1'b0;
      frame_len <= 16'h0400;
      thr_search <= 16'h0800;
      thr_lock <= 16'h0400;
      check_count <= 3'd2;
      flywheel_count <= 3'd2;
      slip <= 4'd2;
      pilot_sel <= 16'h0000;
    end else if (reg_wr) begin
      case (reg_addr)
        ADDR_CTRL: ctrl_run <= reg_wdata[0];
        ADDR_FRAME_LEN: frame_len <= reg_wdata;
        ADDR_THR_SEARCH: thr_search <= reg_wdata;
        ADDR_THR_LOCK: thr_lock <= reg_wdata;
        ADDR_SCLF: {slip, flywheel_count, check_count} <= {reg_wdata[11:8], reg_wdata[6:4], reg_wdata[2:0]};
        ADDR_PILOT_SEL: pilot_sel <= reg_wdata;
        default: ;
      endcase
    end
  end

  // Read a register
  assign status = {states, 3'd0, time_valid, tmpl_lost, tmpl_refused, core_loaded, core_run};
  assign stamp_chan = reg_addr[3:2];

  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      ADDR_CTRL: reg_rdata = {15'd0, ctrl_run};
      ADDR_FRAME_LEN: reg_rdata = frame_len;
      ADDR_THR_SEARCH: reg_rdata = thr_search;
      ADDR_THR_LOCK: reg_rdata = thr_lock;
      ADDR_SCLF: reg_rdata = sclf;
      ADDR_PILOT_SEL: reg_rdata = pilot_sel;
      ADDR_STATUS: reg_rdata = status;
      ADDR_STAMP_VALID: reg_rdata = {12'd0, stamp_valid};
      default: begin
        if (reg_addr[11:4] == 8'h01) begin
          case (reg_addr[1:0])
            2'd0: reg_rdata = stamp[stamp_chan][15:0];
            2'd1: reg_rdata = stamp_copy[stamp_chan][15:0];
            2'd2: reg_rdata = stamp_copy[stamp_chan][31:16];
            default: reg_rdata = stamp_copy[stamp_chan][47:32];
          endcase
        end
      end
    endcase
  end

  // Copy the stamp when its low word is read
  assign stamp_low_read = reg_rd && reg_addr[11:4] == 8'h01 && reg_addr[1:0] == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int chan = 0; chan < 4; chan++) begin
        stamp_copy[chan] <= '0;
      end
    end else if (stamp_low_read) begin
      stamp_copy[stamp_chan] <= stamp[stamp_chan][63:16];
    end
  end

  // Take status snapshots from the core
  sync_cell #(.WIDTH(1)) u_sts_req_sync (
    .clk (clk),
    .d   (sts_req),
    .q   (sts_req_sync)
  );

  assign sts_take = sts_req_sync && !sts_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_ack <= 1'b0;
    end else if (sts_take) begin
      sts_ack <= 1'b1;
    end else if (!sts_req_sync) begin
      sts_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_run <= 1'b0;
      core_loaded <= 1'b0;
      time_valid <= 1'b0;
      states <= '0;
      stamp_valid <= '0;
      for (int chan = 0; chan < 4; chan++) begin
        stamp[chan] <= '0;
      end
    end else if (sts_take) begin
      core_run <= sts_payload[0];
      core_loaded <= sts_payload[1];
      time_valid <= sts_payload[2];
      states <= sts_payload[10:3];
      stamp_valid <= sts_payload[14:11];
      for (int chan = 0; chan < 4; chan++) begin
        stamp[chan] <= sts_payload[15 + 64*chan +: 64];
      end
    end
  end

  // Synchronise the core's answer
  sync_cell #(.WIDTH(1)) u_cfg_ack_sync (
    .clk (clk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  sync_cell #(.WIDTH(1)) u_cfg_result_sync (
    .clk (clk),
    .d   (cfg_result),
    .q   (cfg_result_sync)
  );

  // Run the four-phase transfer, a pending template first
  // The core sets its result a cycle before its acknowledge, so the result is
  // settled by the time the synchronised acknowledge is seen.
  assign start = transfer == FREE && !cfg_ack_sync && (template_pending || config_pending);
  assign template_done = transfer == WAIT_ACK && cfg_ack_sync && transfer_template;

  always_ff @(posedge clk) begin
    if (rst) begin
      transfer <= FREE;
      cfg_req <= 1'b0;
      transfer_template <= 1'b0;
    end else begin
      case (transfer)
        FREE: begin
          if (start) begin
            transfer <= ARM;
            transfer_template <= template_pending;
          end
        end
        ARM: begin
          transfer <= WAIT_ACK;
          cfg_req <= 1'b1;
        end
        default: begin
          if (cfg_ack_sync) begin
            transfer <= FREE;
            cfg_req <= 1'b0;
          end
        end
      endcase
    end
  end

  // Load the payload one cycle before the request rises
  // The payload is not reset, so that a ring reset never changes a payload
  // that the core may be taking.
  always_ff @(posedge clk) begin
    if (start) begin
      if (template_pending) begin
        cfg_payload <= {1'b1, staged_addr, staged_data};
      end else begin
        cfg_payload <= {1'b0, 8'd0, 32'd0, pilot_sel, sclf, thr_lock, thr_search, frame_len, 15'd0, ctrl_run};
      end
    end
  end

  // Send the configuration after every write and whenever the core lacks it
  always_ff @(posedge clk) begin
    if (rst) begin
      config_pending <= 1'b0;
    end else if (config_write || (sts_take && !sts_payload[1])) begin
      config_pending <= 1'b1;
    end else if (start && !template_pending) begin
      config_pending <= 1'b0;
    end
  end

  // Stage one template word
  always_ff @(posedge clk) begin
    if (rst) begin
      template_pending <= 1'b0;
    end else if (tmpl_valid && (!template_pending || template_done)) begin
      template_pending <= 1'b1;
    end else if (template_done) begin
      template_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tmpl_valid && (!template_pending || template_done)) begin
      staged_addr <= tmpl_addr;
      staged_data <= tmpl_data;
    end
  end

  // Keep the sticky flags
  always_ff @(posedge clk) begin
    if (rst) begin
      tmpl_refused <= 1'b0;
      tmpl_lost <= 1'b0;
    end else begin
      if (template_done && !cfg_result_sync) begin
        tmpl_refused <= 1'b1;
      end else if (reg_wr && reg_addr == ADDR_STATUS && reg_wdata[2]) begin
        tmpl_refused <= 1'b0;
      end
      if (tmpl_valid && template_pending && !template_done) begin
        tmpl_lost <= 1'b1;
      end else if (reg_wr && reg_addr == ADDR_STATUS && reg_wdata[3]) begin
        tmpl_lost <= 1'b0;
      end
    end
  end

  // Hold the request until the acknowledge
  request_held: assert property (@(posedge clk)
    $fell(cfg_req) |-> $past(cfg_ack_sync || rst));

  // Keep the payload while the request is high
  payload_stable: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    cfg_req |-> $stable(cfg_payload));

  // Load the payload only while request and acknowledge are low
  payload_loaded_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $changed(cfg_payload) |-> $past(!cfg_req && !cfg_ack_sync));

  // Drop the acknowledge only after the request
  status_ack_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $fell(sts_ack) |-> $past(!sts_req_sync || rst));

endmodule
