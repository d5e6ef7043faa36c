{
  "top": "arborg_pair",
  "files": [
    "build/eco/src/rtl/qpe_core_pkg.sv",
    "build/eco/src/rtl/qpe_clock_gate.sv",
    "build/eco/src/rtl/qpe_sync.sv",
    "build/eco/src/rtl/qpe_sram_256x64.sv",
    "build/eco/src/rtl/qpe_fma_lane.sv",
    "build/eco/src/rtl/qpe_divsqrt.sv",
    "build/eco/src/rtl/qpe_clip.sv",
    "build/eco/src/rtl/qpe_operand_net.sv",
    "build/eco/src/rtl/qpe_address_gen.sv",
    "build/eco/src/rtl/qpe_sequencer.sv",
    "build/eco/src/rtl/qpe_core.sv",
    "build/eco/src/rtl/qpe_axi_slave.sv",
    "build/eco/src/rtl/qpe_regs.sv",
    "build/eco/src/rtl/qpe_load_chain.sv",
    "build/eco/src/rtl/qpe_result_chain.sv",
    "build/eco/src/rtl/arborg_qpe.sv",
    "build/eco/src/rtl/arborg_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "aclk",
      "period_ns": 14.284,
      "target_ns": 14.284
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
    "top": "arborg_pair_tb",
    "files": [
      "build/eco/src/tb/arborg_tb_pkg.sv",
      "build/eco/src/tb/arborg_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=dual",
      "+test=swap",
      "+test=registers",
      "+test=resets",
      "+test=abort",
      "+test=cases",
      "+test=alone",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qpe_model.c",
  "macros": [
    "arborg_qpe",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/arborg_pair.func.sdc"
    ]
  },
  "goal": {
    "figure": "all_levels_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
