{
  "top": "kasolite_ras",
  "files": [
    "build/exact/src/rtl/clock_gate.sv",
    "build/exact/src/rtl/reset_sync.sv",
    "build/exact/src/rtl/sram_256x64.sv",
    "build/exact/src/rtl/coverage_unit.sv",
    "build/exact/src/rtl/trap_input.sv",
    "build/exact/src/rtl/edge_walker.sv",
    "build/exact/src/rtl/accumulator.sv",
    "build/exact/src/rtl/segment_buffer.sv",
    "build/exact/src/rtl/pass_sequencer.sv",
    "build/exact/src/rtl/pass_reader.sv",
    "build/exact/src/rtl/beam_lane.sv",
    "build/exact/src/rtl/gain_store.sv",
    "build/exact/src/rtl/axi_regs.sv",
    "build/exact/src/rtl/kasolite_ras.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.52,
      "target_ns": 7.52
    },
    {
      "port": "clk_axi",
      "period_ns": 15.04,
      "target_ns": 15.04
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
      "build/exact/src/tb/kasolite_ras_tb_pkg.sv",
      "build/exact/src/tb/kasolite_ras_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/exact/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/exact/src/tests/cases",
      "+test=geometry +cases=build/exact/src/tests/cases",
      "+test=random +seed=1 +cases=build/exact/src/tests/cases",
      "+test=passes +cases=build/exact/src/tests/cases",
      "+test=throughput +cases=build/exact/src/tests/cases",
      "+test=accumulator +cases=build/exact/src/tests/cases",
      "+test=link +cases=build/exact/src/tests/cases",
      "+test=errors +cases=build/exact/src/tests/cases",
      "+test=axi +cases=build/exact/src/tests/cases",
      "+test=reset_core +cases=build/exact/src/tests/cases",
      "+test=reset_axi +cases=build/exact/src/tests/cases",
      "+test=reset_both +cases=build/exact/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/exact/src/model/kasolite_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
