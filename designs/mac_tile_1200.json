{
  "top": "mac_tile",
  "files": [
    "rtl/mac_pkg.sv",
    "rtl/mac_clock_gate.sv",
    "rtl/mac_prefix_adder.sv",
    "rtl/mac_lane.sv",
    "rtl/mac_drain.sv",
    "rtl/mac_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "mac_engine_tb",
    "files": [
      "rtl/mac_sync.sv",
      "rtl/mac_sram_256x128.sv",
      "rtl/mac_sram_256x32.sv",
      "rtl/mac_load.sv",
      "rtl/mac_cmd.sv",
      "rtl/mac_feeder.sv",
      "rtl/mac_result.sv",
      "rtl/mac_regs.sv",
      "rtl/mac_engine.sv",
      "tb/mac_tb_pkg.sv",
      "tb/mac_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_0",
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
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mac_tile/config.mk",
    "sdc": [
      "constraints/mac_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
