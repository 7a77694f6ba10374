# Sign-off configuration of release 1.4: ECO 3's copy, laid out anew
include = "signoff/fsync_eco3.limits.toml"
name = "fsync_eco3"
design = "build/eco3/design.json"

[files]
synth = "build/eco3/flow/synth/fsync.v"
def = "build/eco3/flow/final/fsync.def"
gds = "build/eco3/flow/final/fsync.gds"

# Wrong versions of the mends of ECO 2 and ECO 3, which the tests must
# catch; the release's twelve runs catch two, and the runs and the test
# mode check of ECO 2 and ECO 3 the others
[[fault]]
patch = "eco/3_resets_and_test_mode/faults/shallow_store.patch"
fails = "bench"

[[fault]]
patch = "eco/3_resets_and_test_mode/faults/status_kept.patch"
command = "make eco3-cases"
says = "eco3 cases: FAIL"

[[fault]]
patch = "eco/3_resets_and_test_mode/faults/status_in_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/3_resets_and_test_mode/faults/config_first.patch"
command = "make eco3-cases"
says = "eco3 cases: FAIL"

[[fault]]
patch = "eco/3_resets_and_test_mode/faults/template_dropped.patch"
command = "make eco3-cases"
says = "eco3 cases: FAIL"

[[fault]]
patch = "eco/3_resets_and_test_mode/faults/staged_dropped.patch"
command = "make eco3-cases"
says = "eco3 cases: FAIL"

[[fault]]
patch = "eco/3_resets_and_test_mode/faults/staged_released.patch"
command = "make eco3-cases"
says = "eco3 cases: FAIL"

[[fault]]
patch = "eco/3_resets_and_test_mode/faults/copy_cleared.patch"
command = "make eco3-cases"
says = "eco3 cases: FAIL"

[[fault]]
patch = "eco/3_resets_and_test_mode/faults/store_checks_in_test_mode.patch"
command = "make check-test-mode"
says = "test mode: FAIL"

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
sdc = ["build/eco3/constraints/func.sdc"]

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
from = ["u_ring_regs.cfg_req", "u_core_config.cfg_ack", "u_core_config.cfg_result", "u_core_config.sts_req", "u_ring_regs.sts_ack", "u_time_sync.snapshot_toggle", "u_core_config.core_in_reset"]
reason = "four-phase request and acknowledge levels, the transfer result held while the acknowledge is high, the snapshot toggle and the core's reset level, each through a two-stage sync_cell"

# Held payloads, taken only after their synchronised request or toggle
[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.cfg_payload"]
reason = "held from one ring cycle before cfg_req rises until the acknowledge returns; the core takes it on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_core_config.sts_payload"]
reason = "held from one core cycle before sts_req rises until the acknowledge returns, and for 64 core cycles after a core reset drops sts_req, longer than the three ring cycles that the ring takes to see it fall; the ring takes it on its synchronised request"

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
files = ["build/eco3/tb/fsync_tb.sv"]
plusargs = ["+test=long_run"]

# The runs of ECO 2's and ECO 3's mends: a stamp declared long after its
# acceptance, status, template writes and the stamp copy across core and
# ring resets. The sign-off bench takes twelve runs at most and the
# released cases fill them, so these stand apart as well; make eco3-cases
# runs them alone.
[[extra_bench]]
top = "fsync_tb"
files = ["build/eco3/tb/fsync_tb.sv"]
plusargs = ["+test=late_stamp", "+test=reset_template", "+test=reset_status", "+test=reset_both",
            "+test=staged_template", "+test=copy_reset"]
