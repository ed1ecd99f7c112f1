{
  "top": "concentrator",
  "files": [
    "build/metal/src/rtl/concentrator_pkg.sv",
    "build/metal/src/rtl/sync_2ff.sv",
    "build/metal/src/rtl/reset_sync.sv",
    "build/metal/src/rtl/clock_gate.sv",
    "build/metal/src/rtl/sram_bank.sv",
    "build/metal/src/rtl/apb_bridge.sv",
    "build/metal/src/rtl/config_regs.sv",
    "build/metal/src/rtl/crossing_counter.sv",
    "build/metal/src/rtl/slot_compare.sv",
    "build/metal/src/rtl/compaction_crossbar.sv",
    "build/metal/src/rtl/admission_control.sv",
    "build/metal/src/rtl/bank_lane.sv",
    "build/metal/src/rtl/link_formatter.sv",
    "build/metal/src/rtl/concentrator.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "pclk", "period_ns": 100, "target_ns": 100}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "concentrator_tb",
    "files": [
      "build/metal/src/model/concentrator_model.sv",
      "build/metal/src/tb/apb_master.sv",
      "build/metal/src/tb/link_monitor.sv",
      "build/metal/src/tb/concentrator_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=full +seed=2",
      "+test=lanes +seed=3",
      "+test=watermark +seed=4",
      "+test=reset +seed=5",
      "+test=reset +seed=6",
      "+test=settings +seed=7",
      "+test=halves +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=armed +seed=11",
      "+test=races +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/metal/src/model/concentrator_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_link_busy_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
