{
  "top": "tcu",
  "files": [
    "rtl/tcu_pkg.sv",
    "rtl/tcu_clock_gate.sv",
    "rtl/tcu_sync.sv",
    "rtl/tcu_reset_sync.sv",
    "rtl/tcu_skid.sv",
    "rtl/tcu_rf2p_128x64.sv",
    "rtl/tcu_rf2p_32x46.sv",
    "rtl/tcu_rf2p_64x64.sv",
    "rtl/tcu_tags.sv",
    "rtl/tcu_store_pipe.sv",
    "rtl/tcu_load_pipe.sv",
    "rtl/tcu_bank_arbiter.sv",
    "rtl/tcu_drain.sv",
    "rtl/tcu_snapshot.sv",
    "rtl/tcu_abort_ctl.sv",
    "rtl/tcu_apb_bridge.sv",
    "rtl/tcu_regs.sv",
    "rtl/tcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcu_tb",
    "files": [
      "tb/tcu_tb_pkg.sv",
      "tb/tcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=store_lookup",
      "+test=merge",
      "+test=conflicts",
      "+test=snoop",
      "+test=aborts",
      "+test=commit",
      "+test=retry",
      "+test=snapshot",
      "+test=parity",
      "+test=reset_clk",
      "+test=reset_pclk"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tcu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tcu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Exploring Hardware Transaction Processing for Reliable Computing in Chip-Multiprocessors Against Soft Errors, sections III.B, III.C and IV.A"
    ]
  }
}
