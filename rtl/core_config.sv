// Core configuration and status

module core_config (
  input  logic         clk,
  input  logic         rst,

  input  logic         cfg_req,
  input  logic [136:0] cfg_payload,
  output logic         cfg_ack,
  output logic         cfg_result,

  output logic         sts_req,
  output logic [270:0] sts_payload,
  input  logic         sts_ack,

  input  logic [7:0]   states,
  input  logic [255:0] stamp_value,
  input  logic [3:0]   stamp_ok,
  input  logic         snap_ok,

  output logic         run,
  output logic [15:0]  frame_len,
  output logic [15:0]  thr_search,
  output logic [15:0]  thr_lock,
  output logic [2:0]   check_count,
  output logic [2:0]   flywheel_count,
  output logic [3:0]   slip,
  output logic [15:0]  pilot_sel,
  output logic         tmpl_wr_valid,
  output logic [7:0]   tmpl_wr_addr,
  output logic [127:0] tmpl_wr_data
);

  typedef enum logic [1:0] {
    FREE,
    ARM,
    WAIT_ACK
  } transfer_t;

  logic      cfg_req_sync;
  logic      taken;
  logic      take;
  logic      is_template;
  logic      loaded;

  logic      sts_ack_sync;
  transfer_t transfer;
  logic      start;

  // Take a transfer from the ring
  sync_cell #(.WIDTH(1)) u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  assign take = cfg_req_sync && !taken;
  assign is_template = cfg_payload[136];

  // Raise the acknowledge a cycle after the result, drop it after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_result <= 1'b0;
    end else if (take) begin
      taken <= 1'b1;
      cfg_result <= !(is_template && run);
    end else if (taken && !cfg_ack) begin
      cfg_ack <= 1'b1;
    end else if (cfg_ack && !cfg_req_sync) begin
      taken <= 1'b0;
      cfg_ack <= 1'b0;
    end
  end

  // Apply a configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      frame_len <= 16'h0400;
      thr_search <= 16'h0800;
      thr_lock <= 16'h0400;
      check_count <= 3'd2;
      flywheel_count <= 3'd2;
      slip <= 4'd2;
      pilot_sel <= 16'h0000;
      loaded <= 1'b0;
    end else if (take && !is_template) begin
      run <= cfg_payload[0];
      frame_len <= cfg_payload[31:16];
      thr_search <= cfg_payload[47:32];
      thr_lock <= cfg_payload[63:48];
      check_count <= cfg_payload[66:64];
      flywheel_count <= cfg_payload[70:68];
      slip <= cfg_payload[75:72];
      pilot_sel <= cfg_payload[95:80];
      loaded <= 1'b1;
    end
  end

  // Write a template word only while stopped
  always_ff @(posedge clk) begin
    if (rst) begin
      tmpl_wr_valid <= 1'b0;
    end else begin
      tmpl_wr_valid <= take && is_template && !run;
    end
  end

  always_ff @(posedge clk) begin
    if (take && is_template) begin
      tmpl_wr_addr <= cfg_payload[135:128];
      tmpl_wr_data <= cfg_payload[127:0];
    end
  end

  // Send status snapshots one after another
  sync_cell #(.WIDTH(1)) u_sts_ack_sync (
    .clk (clk),
    .d   (sts_ack),
    .q   (sts_ack_sync)
  );

  assign start = transfer == FREE && !sts_ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      transfer <= FREE;
      sts_req <= 1'b0;
    end else begin
      case (transfer)
        FREE: begin
          if (start) begin
            transfer <= ARM;
          end
        end
        ARM: begin
          transfer <= WAIT_ACK;
          sts_req <= 1'b1;
        end
        default: begin
          if (sts_ack_sync) begin
            transfer <= FREE;
            sts_req <= 1'b0;
          end
        end
      endcase
    end
  end

  // Load the snapshot one cycle before the request rises
  // The payload is not reset, so that a core reset never changes a payload
  // that the ring may be taking.
  always_ff @(posedge clk) begin
    if (start) begin
      sts_payload <= {stamp_value, stamp_ok, states, snap_ok, loaded, run};
    end
  end

  // Hold the request until the acknowledge
  request_held: assert property (@(posedge clk)
    $fell(sts_req) |-> $past(sts_ack_sync || rst));

  // Keep the payload while the request is high
  payload_stable: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    sts_req |-> $stable(sts_payload));

  // Load the payload only while request and acknowledge are low
  payload_loaded_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $changed(sts_payload) |-> $past(!sts_req && !sts_ack_sync));

  // Keep the result while the acknowledge is high
  result_stable: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    cfg_ack |-> $stable(cfg_result));

  // Drop the acknowledge only after the request
  config_ack_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $fell(cfg_ack) |-> $past(!cfg_req_sync || rst));

endmodule
