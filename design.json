{
  "top": "fsync",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_history.sv",
    "rtl/sram_template.sv",
    "rtl/sram_accum.sv",
    "rtl/sram_delay.sv",
    "rtl/smp_ingress.sv",
    "rtl/history_tile.sv",
    "rtl/history.sv",
    "rtl/slot_control.sv",
    "rtl/window_select.sv",
    "rtl/corr_row.sv",
    "rtl/corr_array.sv",
    "rtl/seg_accum.sv",
    "rtl/freq_search.sv",
    "rtl/peak_list.sv",
    "rtl/estimator.sv",
    "rtl/stamp_store.sv",
    "rtl/time_sync.sv",
    "rtl/delay_line.sv",
    "rtl/ring_node.sv",
    "rtl/ring_regs.sv",
    "rtl/core_config.sv",
    "rtl/fsync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "time_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "time_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsync_tb",
    "files": [
      "tb/fsync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=delays",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=time_reset",
      "+test=templates",
      "+test=adjacent",
      "+test=expiry",
      "+test=lists",
      "+test=lost",
      "+test=drift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fsync_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Parallel Integrated Frame Synchronizer (search, check, lock and flywheel strategy)",
      "PARABASE parallel baseband systolic array (systolic correlation)"
    ]
  }
}
