{
  "top": "mrx_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core",  "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_lane0", "period_ns": 1.882, "target_ns": 1.882},
    {"port": "clk_lane1", "period_ns": 1.882, "target_ns": 1.882},
    {"port": "clk_lane2", "period_ns": 1.882, "target_ns": 1.882},
    {"port": "clk_lane3", "period_ns": 1.882, "target_ns": 1.882},
    {"port": "clk_fab",   "period_ns": 4.0,   "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_lane0_n", "active": "low", "sync": false},
    {"port": "rst_lane1_n", "active": "low", "sync": false},
    {"port": "rst_lane2_n", "active": "low", "sync": false},
    {"port": "rst_lane3_n", "active": "low", "sync": false},
    {"port": "rst_fab_n",   "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mrx_tb",
    "files": ["tb/mrx_tb.sv"],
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
      "+test=debug_gap +seed=11",
      "+test=core_reset_llr +seed=12",
      "+test=status_passes +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mrx_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "mrx_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/mrx_top/setup.tcl", "sdc": ["constraints/mrx_top.func.sdc"]},
  "goal": {"figure": "bench_llr_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
