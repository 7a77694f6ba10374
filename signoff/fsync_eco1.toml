# Sign-off configuration of ECO 1 on release 1.1
include = ["signoff/fsync_eco1.limits.toml", "signoff/fsync_eco1_frozen.toml"]
name = "fsync_eco1"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/fsync.v"
def = "build/eco1/flow/final/fsync.def"
gds = "build/eco1/flow/final/fsync.gds"

# The ECO's own goals: no released cell moves, and at most about 2% of the
# block's nets are routed again, so the rest keep their extracted wires
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

# The wrong versions of the change, which the bench must catch
[[fault]]
patch = "eco/1_flywheel_magnitude/faults/shared_register.patch"
fails = "bench"

[[fault]]
patch = "eco/1_flywheel_magnitude/faults/every_pair.patch"
fails = "bench"

[[fault]]
patch = "eco/1_flywheel_magnitude/faults/pilot_b.patch"
fails = "bench"

[[fault]]
patch = "eco/1_flywheel_magnitude/faults/threshold_retest.patch"
fails = "bench"

# A wrong reading of the check rule, which the bench must catch too
[[fault]]
patch = "eco/1_flywheel_magnitude/faults/check_equal.patch"
fails = "bench"

# The exceptions of the frozen comparison stand in their own file, written
# by the patch stage; the committed copy must equal the built one
[[rebuilt]]
committed = "signoff/fsync_eco1_frozen.toml"
built = "build/eco1/fsync_eco1_frozen.toml"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after the first placement"

# Scan ports: shift data and scan enable 2 ns after scan_clk, 40% of its period each way
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]

# Functional ports in the capture cycle, on the scan ports' budget; inputs
# hold 20 ps past the mean scan_clk arrival, as the chip's registers keep them
[[timing.port]]
name = "smp_in_*"
modes = ["shift"]
input_ns = [0.02, 2.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.02, 2.0]

[[timing.port]]
name = "time_in_*"
modes = ["shift"]
input_ns = [0.02, 2.0]

[[timing.port]]
name = "smp_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "est_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Reset pins reach only their two-stage synchronisers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage"]
reason = "core_rst_n is asynchronous; reset_sync synchronises both of its edges"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.stage"]
reason = "ring_rst_n is asynchronous; reset_sync synchronises both of its edges"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["time_rst_n"]
to = ["u_time_reset.u_sync.stage"]
reason = "time_rst_n is asynchronous; reset_sync synchronises both of its edges"

# Handshake levels and the station-time toggle
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_regs.cfg_req", "u_core_config.cfg_ack", "u_core_config.cfg_result", "u_core_config.sts_req", "u_ring_regs.sts_ack", "u_time_sync.snapshot_toggle"]
reason = "four-phase request and acknowledge levels, the transfer result held while the acknowledge is high, and the snapshot toggle, each through a two-stage sync_cell"

# Held payloads, taken only after their synchronised request or toggle
[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.cfg_payload"]
reason = "held from one ring cycle before cfg_req rises until the acknowledge returns; the core takes it on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_core_config.sts_payload"]
reason = "held from one core cycle before sts_req rises until the acknowledge returns; the ring takes it on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_time_sync.snapshot_value", "u_time_sync.snapshot_valid"]
reason = "held for four time_clk cycles with the toggle; the core takes it three cycles after its synchronised toggle changes"

# The long run: every channel past 65,536 samples, so that the 16-bit sample
# index wraps and the pairs just after it count only through the wrapped flag.
# About 1.07 million core cycles, 35 s in Verilator: too long for the bench's
# 40 s, so it stands apart. make long-run builds and runs it alone.
[[extra_bench]]
top = "fsync_tb"
files = ["build/eco1/tb/fsync_tb.sv"]
plusargs = ["+test=long_run"]
