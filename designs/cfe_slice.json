{
  "top": "cfe_slice",
  "files": [
    "rtl/common/cfe_sram_256x128.sv",
    "rtl/common/cfe_clock_gate.sv",
    "rtl/slice/cfe_ev_ingress.sv",
    "rtl/slice/cfe_flow_tracker.sv",
    "rtl/slice/cfe_state_ram.sv",
    "rtl/slice/cfe_accum.sv",
    "rtl/slice/cfe_notify.sv",
    "rtl/slice/cfe_slice_regs.sv",
    "rtl/slice/cfe_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cfe_slice_tb",
    "files": [
      "tb/cfe_tb_pkg.sv",
      "tb/cfe_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phase",
      "+test=link_blip",
      "+test=link_stall",
      "+test=config",
      "+test=idle_wrap",
      "+test=reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/cfe_ref.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/settings.tcl",
    "sdc": [
      "constraints/cfe_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}