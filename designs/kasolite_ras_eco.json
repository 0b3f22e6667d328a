{
  "top": "kasolite_ras",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/coverage_unit.sv",
    "build/eco/src/rtl/trap_input.sv",
    "build/eco/src/rtl/edge_walker.sv",
    "build/eco/src/rtl/accumulator.sv",
    "build/eco/src/rtl/segment_buffer.sv",
    "build/eco/src/rtl/pass_sequencer.sv",
    "build/eco/src/rtl/pass_reader.sv",
    "build/eco/src/rtl/beam_lane.sv",
    "build/eco/src/rtl/gain_store.sv",
    "build/eco/src/rtl/axi_regs.sv",
    "build/eco/src/rtl/kasolite_ras.sv"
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
      "build/eco/src/tb/kasolite_ras_tb_pkg.sv",
      "build/eco/src/tb/kasolite_ras_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/kasolite_model.py",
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
