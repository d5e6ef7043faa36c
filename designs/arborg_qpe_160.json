{
  "top": "arborg_qpe",
  "files": [
    "build/grade160/src/rtl/qpe_core_pkg.sv",
    "build/grade160/src/rtl/qpe_clock_gate.sv",
    "build/grade160/src/rtl/qpe_sync.sv",
    "build/grade160/src/rtl/qpe_sram_256x64.sv",
    "build/grade160/src/rtl/qpe_fma_lane.sv",
    "build/grade160/src/rtl/qpe_divsqrt.sv",
    "build/grade160/src/rtl/qpe_clip.sv",
    "build/grade160/src/rtl/qpe_operand_net.sv",
    "build/grade160/src/rtl/qpe_address_gen.sv",
    "build/grade160/src/rtl/qpe_sequencer.sv",
    "build/grade160/src/rtl/qpe_core.sv",
    "build/grade160/src/rtl/qpe_axi_slave.sv",
    "build/grade160/src/rtl/qpe_regs.sv",
    "build/grade160/src/rtl/qpe_load_chain.sv",
    "build/grade160/src/rtl/qpe_result_chain.sv",
    "build/grade160/src/rtl/arborg_qpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "aclk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arborg_qpe_tb",
    "files": [
      "build/grade160/src/tb/arborg_tb_pkg.sv",
      "build/grade160/src/tb/arborg_qpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=cases",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=chains",
      "+test=abort",
      "+test=irq",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qpe_model.c",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config_160.mk",
    "sdc": [
      "build/constraints/arborg_qpe_160.func.sdc"
    ]
  },
  "goal": {
    "figure": "iteration_cycle_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
