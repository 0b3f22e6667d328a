{
  "top": "kasolite_ras",
  "files": [
    "build/metal/src/rtl/clock_gate.sv",
    "build/metal/src/rtl/reset_sync.sv",
    "build/metal/src/rtl/sram_256x64.sv",
    "build/metal/src/rtl/coverage_unit.sv",
    "build/metal/src/rtl/trap_input.sv",
    "build/metal/src/rtl/edge_walker.sv",
    "build/metal/src/rtl/accumulator.sv",
    "build/metal/src/rtl/segment_buffer.sv",
    "build/metal/src/rtl/pass_sequencer.sv",
    "build/metal/src/rtl/pass_reader.sv",
    "build/metal/src/rtl/beam_lane.sv",
    "build/metal/src/rtl/gain_store.sv",
    "build/metal/src/rtl/axi_regs.sv",
    "build/metal/src/rtl/kasolite_ras.sv"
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
      "build/metal/src/tb/kasolite_ras_tb_pkg.sv",
      "build/metal/src/tb/kasolite_ras_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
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
  "model": "build/metal/src/model/kasolite_model.py",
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
