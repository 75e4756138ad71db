{
  "top": "mrx_lane",
  "files": [
    "rtl/common/mrx_sync.sv",
    "rtl/common/mrx_reset_sync.sv",
    "rtl/common/mrx_clock_gate.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_lane", "period_ns": 1.882, "target_ns": 1.882}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_lane_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mrx_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/common/mrx_sram_*.sv",
      "rtl/top/*.sv",
      "tb/mrx_tb.sv"
    ],
    "inc": ["tb"],
    "timescale": "1ns/1ps",
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=modulations +seed=2",
      "+test=twobytwo +seed=3",
      "+test=lane_fabric_reset +seed=4",
      "+test=core_reset +seed=5",
      "+test=overflow +seed=6",
      "+test=phase_loop +seed=7",
      "+test=link_header +seed=9",
      "+test=lane_reset_gate +seed=10",
      "+test=core_reset_lanes_stopped +seed=14"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mrx_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/mrx_lane/setup.tcl", "sdc": ["constraints/mrx_lane.func.sdc"]},
  "goal": {"figure": "bench_llr_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
