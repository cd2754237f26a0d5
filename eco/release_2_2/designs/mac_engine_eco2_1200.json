{
  "top": "mac_engine",
  "files": [
    "build/eco2/src/rtl/mac_pkg.sv",
    "build/eco2/src/rtl/mac_sync.sv",
    "build/eco2/src/rtl/mac_clock_gate.sv",
    "build/eco2/src/rtl/mac_prefix_adder.sv",
    "build/eco2/src/rtl/mac_lane.sv",
    "build/eco2/src/rtl/mac_drain.sv",
    "build/eco2/src/rtl/mac_tile.sv",
    "build/eco2/src/rtl/mac_sram_256x128.sv",
    "build/eco2/src/rtl/mac_sram_256x32.sv",
    "build/eco2/src/rtl/mac_load.sv",
    "build/eco2/src/rtl/mac_cmd.sv",
    "build/eco2/src/rtl/mac_feeder.sv",
    "build/eco2/src/rtl/mac_result.sv",
    "build/eco2/src/rtl/mac_regs.sv",
    "build/eco2/src/rtl/mac_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "mac_engine_tb",
    "files": [
      "build/eco2/src/tb/mac_tb_pkg.sv",
      "build/eco2/src/tb/mac_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.8333",
      "+test=fp16 +period_ns=0.8333",
      "+test=int16 +period_ns=0.8333",
      "+test=short_passes +period_ns=0.8333",
      "+test=chaining +period_ns=0.8333",
      "+test=buffers +period_ns=0.8333",
      "+test=reset_engine +period_ns=0.8333",
      "+test=reset_apb,pass_done +period_ns=0.8333",
      "+test=apb +period_ns=0.8333",
      "+test=errors +period_ns=0.8333",
      "+test=random +seed=1 +period_ns=0.8333",
      "+test=vectors +period_ns=0.8333"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/mac_model.py",
  "macros": [
    "mac_tile",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mac_engine/config.mk",
    "sdc": [
      "build/eco2/src/constraints/mac_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
