# Sussexite-FSYNC sign-off limits, from the implementation specification
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR analysis, an estimate on abstract models
[power.macro_mw]
fakeram7_64x256 = 2.5
fakeram_256x128 = 2.5
fakeregfile_128x64 = 2.5
fakeram7_256x32 = 0.5

# clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.24]

[[timing.clock]]
name = "time_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.30]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# ports: drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# west: samples valid 360 ps after core_clk
[[timing.port]]
name = "smp_in_*"
modes = ["func"]
input_ns = [0.0, 0.36]

# east: both outputs 410 ps before the neighbour's edge
[[timing.port]]
name = "smp_out_*"
modes = ["func"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "est_*"
modes = ["func"]
output_ns = [0.0, 0.41]

# north: register ring 3.6 ns each way, station time 4 ns
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "time_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

# throughput: four channels at 68.75 MS/s each, from the workload run
[[goal]]
figure = "bench_sample_rate_msps"
min = 275.0

# estimates leave within 400 cycles of the later pilot's last sample
[[goal]]
figure = "bench_est_latency_cycles"
max = 400

# outline fixed at RTL freeze: 54% utilisation of the scan netlist at 1.6:1,
# die 307.584 x 193.860 um
[[goal]]
figure = "die_area_um2"
max = 59629
