{
  "top": "jura_dsp",
  "files": [
    "build/eco2/src/rtl/jura_pkg.sv",
    "build/eco2/src/rtl/jura_clock_gate.sv",
    "build/eco2/src/rtl/jura_sync.sv",
    "build/eco2/src/rtl/jura_sram_512x32.sv",
    "build/eco2/src/rtl/jura_sram_256x32.sv",
    "build/eco2/src/rtl/jura_reset_sync.sv",
    "build/eco2/src/rtl/jura_regbank.sv",
    "build/eco2/src/rtl/jura_ring.sv",
    "build/eco2/src/rtl/jura_port.sv",
    "build/eco2/src/rtl/jura_decode.sv",
    "build/eco2/src/rtl/jura_ls_unit.sv",
    "build/eco2/src/rtl/jura_mac_unit.sv",
    "build/eco2/src/rtl/jura_dmem.sv",
    "build/eco2/src/rtl/jura_cmem.sv",
    "build/eco2/src/rtl/jura_stream_in.sv",
    "build/eco2/src/rtl/jura_stream_out.sv",
    "build/eco2/src/rtl/jura_version_field.sv",
    "build/eco2/src/rtl/jura_ahb.sv",
    "build/eco2/src/rtl/jura_dsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.48,
      "target_ns": 7.5
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jura_tb",
    "files": [
      "build/eco2/src/tb/jura_ahb_check.sv",
      "build/eco2/src/tb/jura_stream_check.sv",
      "build/eco2/src/tb/jura_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=random +seed=1",
      "+test=reserved +seed=2",
      "+test=conflicts",
      "+test=addressing",
      "+test=arith",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=stress"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/jura_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/grade_133mhz/func.sdc"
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
