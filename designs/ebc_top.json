{
  "top": "ebc_top",
  "files": ["rtl/*.v"],
  "inc": ["rtl"],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "cfg_clk", "period_ns": 17.36, "target_ns": 17.36},
    {"port": "tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ebc_tb",
    "files": ["tb/ebc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency,bist_restart,contexts +limit_us=3000", "+test=bist,scan_capture,bist_static", "+test=load,null_record",
                 "+test=load_change", "+test=capacity,fold,long_list,spread_list",
                 "+test=marks", "+test=axi,w1c_race", "+test=reset_core", "+test=reset_cfg,reset_cross,load_reset", "+test=reset_all",
                 "+test=shift"]
  },
  "spec": "doc/interface.rst",
  "model": "model/ebc_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "ebc_partition"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/top/config.mk", "sdc": ["flow/top/ebc_top.func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
