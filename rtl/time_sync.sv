// Station time snapshots

module time_sync (
  input  logic        time_clk,
  input  logic        time_rst,
  input  logic [63:0] time_in_value,
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        snap_new,
  output logic [63:0] snap_value,
  output logic        snap_ok
);

  logic [1:0]  phase;
  logic [63:0] snapshot_value;
  logic        snapshot_valid;
  logic        snapshot_toggle;

  logic        toggle_sync;
  logic        toggle_seen;
  logic        take;
  logic        latest_valid;
  logic [6:0]  age;

  // Hold the station time every fourth cycle
  // The value is loaded straight from the port, because a port register would
  // add a cycle to the age of every stamp.
  // The reset clears the snapshot and flips the toggle at its first edge if the
  // snapshot was valid, so that the core takes the invalid snapshot at once and
  // not only after its 64-cycle timeout. Later reset edges clear the toggle.
  always_ff @(posedge time_clk) begin
    if (time_rst) begin
      phase <= '0;
      snapshot_value <= '0;
      snapshot_valid <= 1'b0;
      snapshot_toggle <= snapshot_valid & ~snapshot_toggle;
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        snapshot_value <= time_in_value;
        snapshot_valid <= 1'b1;
        snapshot_toggle <= ~snapshot_toggle;
      end
    end
  end

  // Synchronise the toggle
  sync_cell #(.WIDTH(1)) u_toggle_sync (
    .clk (core_clk),
    .d   (snapshot_toggle),
    .q   (toggle_sync)
  );

  // Follow the toggle, also in reset, so that no change is taken late
  always_ff @(posedge core_clk) begin
    toggle_seen <= toggle_sync;
  end

  // Take the snapshot three cycles after the first stage caught the change
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      take <= 1'b0;
    end else begin
      take <= toggle_sync ^ toggle_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      snap_value <= snapshot_value;
    end
  end

  // Track validity and age
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      snap_new <= 1'b0;
      latest_valid <= 1'b0;
      age <= 7'd64;
    end else begin
      snap_new <= take;
      if (take) begin
        latest_valid <= snapshot_valid;
        age <= '0;
      end else if (!age[6]) begin
        age <= age + 7'd1;
      end
    end
  end

  assign snap_ok = latest_valid & ~age[6];

  // Change the held snapshot only together with the toggle
  snapshot_with_toggle: assert property (@(posedge time_clk) disable iff (time_rst !== 1'b0)
    $past(time_rst) === 1'b0 && $changed({snapshot_valid, snapshot_value}) |-> $changed(snapshot_toggle));

endmodule
