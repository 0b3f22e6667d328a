{
  "top": "kasolite_ras",
  "files": [
    "build/g145/src/rtl/clock_gate.sv",
    "build/g145/src/rtl/reset_sync.sv",
    "build/g145/src/rtl/sram_256x64.sv",
    "build/g145/src/rtl/coverage_unit.sv",
    "build/g145/src/rtl/trap_input.sv",
    "build/g145/src/rtl/edge_walker.sv",
    "build/g145/src/rtl/accumulator.sv",
    "build/g145/src/rtl/segment_buffer.sv",
    "build/g145/src/rtl/pass_sequencer.sv",
    "build/g145/src/rtl/pass_reader.sv",
    "build/g145/src/rtl/beam_lane.sv",
    "build/g145/src/rtl/gain_store.sv",
    "build/g145/src/rtl/axi_regs.sv",
    "build/g145/src/rtl/kasolite_ras.sv"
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
      "build/g145/src/tb/kasolite_ras_tb_pkg.sv",
      "build/g145/src/tb/kasolite_ras_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/g145/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=geometry",
      "+test=random +seed=1",
      "+test=passes",
      "+test=throughput",
      "+test=accumulator",
      "+test=link",
      "+test=errors",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/g145/src/model/kasolite_model.py",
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
