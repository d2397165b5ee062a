{
  "top": "wsb_top",
  "files": ["rtl/*.v"],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "wsb_tb",
    "files": ["tb/tsdm_env.sv", "model/wsb_model.sv", "tb/wsb_tb.sv"],
    "inc": ["tb", "model"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload",
                 "+test=latency",
                 "+test=masks +seed=3 +bubbles",
                 "+test=errors +seed=4",
                 "+test=same_bank +seed=5",
                 "+test=done_stalls +seed=6",
                 "+test=capacity +seed=7",
                 "+test=core_reset +seed=8",
                 "+test=reg_reset,reg_reset_abort +seed=9",
                 "+test=registers +seed=10",
                 "+test=credits +seed=11",
                 "+test=sensor +seed=12"]
  },
  "spec": "doc/specification.rst",
  "model": "model/wsb_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "tsdm", "wsb_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/wsb_top/config.mk", "sdc": ["flow/wsb_top/func.sdc"]},
  "goal": {"figure": "drain_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
