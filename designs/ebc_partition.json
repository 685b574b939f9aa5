{
  "top": "ebc_partition",
  "files": [
    "rtl/ebc_partition.v",
    "rtl/ebc_part_*.v",
    "rtl/ebc_sram_512x64.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ebc_tb",
    "files": [
      "rtl/ebc_top*.v",
      "rtl/ebc_clock_gate.v",
      "rtl/ebc_clock_mux.v",
      "rtl/ebc_reset_sync.v",
      "rtl/ebc_sync.v",
      "tb/ebc_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "instance": "dut.u_part0",
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency,contexts",
      "+test=bist",
      "+test=load",
      "+test=load_change",
      "+test=capacity",
      "+test=marks",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_all",
      "+test=shift"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ebc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/partition/config.mk",
    "sdc": [
      "flow/partition/ebc_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
