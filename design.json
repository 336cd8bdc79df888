{
  "top": "maunder_gemv",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/weight_unpacker.sv",
    "rtl/act_buffer.sv",
    "rtl/act_broadcast.sv",
    "rtl/row_lane.sv",
    "rtl/result_drain.sv",
    "rtl/sequencer.sv",
    "rtl/maunder_gemv.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "maunder_gemv_tb",
    "files": ["tb/fakeram_256x64.sv", "model/gemv_model.sv", "tb/maunder_gemv_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalled",
      "+test=bubble",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=swap",
      "+test=pause",
      "+test=res_hold",
      "+test=reset_mid",
      "+test=tuser",
      "+test=reset_min",
      "+test=extremes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gemv_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_nonzeros_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
