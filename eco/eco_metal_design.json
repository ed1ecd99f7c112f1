{
  "top": "concentrator",
  "files": [
    "build/eco_metal/src/rtl/concentrator_pkg.sv",
    "build/eco_metal/src/rtl/sync_2ff.sv",
    "build/eco_metal/src/rtl/reset_sync.sv",
    "build/eco_metal/src/rtl/clock_gate.sv",
    "build/eco_metal/src/rtl/sram_bank.sv",
    "build/eco_metal/src/rtl/apb_bridge.sv",
    "build/eco_metal/src/rtl/config_regs.sv",
    "build/eco_metal/src/rtl/crossing_counter.sv",
    "build/eco_metal/src/rtl/slot_compare.sv",
    "build/eco_metal/src/rtl/compaction_crossbar.sv",
    "build/eco_metal/src/rtl/admission_control.sv",
    "build/eco_metal/src/rtl/bank_lane.sv",
    "build/eco_metal/src/rtl/link_formatter.sv",
    "build/eco_metal/src/rtl/concentrator.sv"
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
      "build/eco_metal/src/model/concentrator_model.sv",
      "build/eco_metal/src/tb/apb_master.sv",
      "build/eco_metal/src/tb/link_monitor.sv",
      "build/eco_metal/src/tb/concentrator_tb.sv"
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
      "+test=random +seed=10 +hysteresis",
      "+test=armed +seed=11",
      "+test=races +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco_metal/src/model/concentrator_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_link_busy_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
