{
  "top": "kasolite_ras",
  "files": [
    "build/g145exact/src/rtl/clock_gate.sv",
    "build/g145exact/src/rtl/reset_sync.sv",
    "build/g145exact/src/rtl/sram_256x64.sv",
    "build/g145exact/src/rtl/coverage_unit.sv",
    "build/g145exact/src/rtl/trap_input.sv",
    "build/g145exact/src/rtl/edge_walker.sv",
    "build/g145exact/src/rtl/accumulator.sv",
    "build/g145exact/src/rtl/segment_buffer.sv",
    "build/g145exact/src/rtl/pass_sequencer.sv",
    "build/g145exact/src/rtl/pass_reader.sv",
    "build/g145exact/src/rtl/beam_lane.sv",
    "build/g145exact/src/rtl/gain_store.sv",
    "build/g145exact/src/rtl/axi_regs.sv",
    "build/g145exact/src/rtl/kasolite_ras.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.9,
      "target_ns": 6.9
    },
    {
      "port": "clk_axi",
      "period_ns": 13.8,
      "target_ns": 13.8
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kasolite_ras_tb",
    "files": [
      "build/g145exact/src/tb/kasolite_ras_tb_pkg.sv",
      "build/g145exact/src/tb/kasolite_ras_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/g145exact/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/g145exact/src/tests/cases",
      "+test=geometry +cases=build/g145exact/src/tests/cases",
      "+test=random +seed=1 +cases=build/g145exact/src/tests/cases",
      "+test=passes +cases=build/g145exact/src/tests/cases",
      "+test=throughput +cases=build/g145exact/src/tests/cases",
      "+test=accumulator +cases=build/g145exact/src/tests/cases",
      "+test=link +cases=build/g145exact/src/tests/cases",
      "+test=errors +cases=build/g145exact/src/tests/cases",
      "+test=axi +cases=build/g145exact/src/tests/cases",
      "+test=reset_core +cases=build/g145exact/src/tests/cases",
      "+test=reset_axi +cases=build/g145exact/src/tests/cases",
      "+test=reset_both +cases=build/g145exact/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/g145exact/src/model/kasolite_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_145.sdc"
    ]
  },
  "goal": {
    "figure": "bench_render_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
