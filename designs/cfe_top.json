{
  "top": "cfe_top",
  "files": [
    "rtl/common/cfe_sram_256x128.sv",
    "rtl/common/cfe_sram_256x64.sv",
    "rtl/common/cfe_sram_2048x39.sv",
    "rtl/common/cfe_clock_gate.sv",
    "rtl/common/cfe_iso_clamp.sv",
    "rtl/common/cfe_sync.sv",
    "rtl/common/cfe_reset_sync.sv",
    "rtl/slice/cfe_ev_ingress.sv",
    "rtl/slice/cfe_flow_tracker.sv",
    "rtl/slice/cfe_state_ram.sv",
    "rtl/slice/cfe_accum.sv",
    "rtl/slice/cfe_notify.sv",
    "rtl/slice/cfe_slice_regs.sv",
    "rtl/slice/cfe_slice.sv",
    "rtl/top/cfe_counter.sv",
    "rtl/top/cfe_ahb_slave.sv",
    "rtl/top/cfe_reg_bridge.sv",
    "rtl/top/cfe_reg_fabric.sv",
    "rtl/top/cfe_p23_ctrl.sv",
    "rtl/top/cfe_record_queue.sv",
    "rtl/top/cfe_fb_ingress.sv",
    "rtl/top/cfe_lookup.sv",
    "rtl/top/cfe_axis_out.sv",
    "rtl/top/cfe_pkt_build.sv",
    "rtl/top/cfe_icrc.sv",
    "rtl/top/cfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    },
    {
      "port": "hclk",
      "period_ns": 1.333,
      "target_ns": 1.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfe_top_tb",
    "files": [
      "tb/cfe_tb_pkg.sv",
      "tb/cfe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=tables",
      "+test=ahb_errors",
      "+test=power",
      "+test=power_reset",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/cfe_ref.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram_256x64",
    "cfe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/cfe_top.sdc"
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