{
  "top": "rnc_chip",
  "files": [
    "build/rnc_chip_rev2/src/rtl/clock_gate.sv",
    "build/rnc_chip_rev2/src/rtl/clock_mux.sv",
    "build/rnc_chip_rev2/src/rtl/sync_2ff.sv",
    "build/rnc_chip_rev2/src/rtl/reset_sync.sv",
    "build/rnc_chip_rev2/src/rtl/mbist_collar.sv",
    "build/rnc_chip_rev2/src/rtl/sram_sp_512x32.sv",
    "build/rnc_chip_rev2/src/rtl/sram_tp_512x32.sv",
    "build/rnc_chip_rev2/src/rtl/mbist.sv",
    "build/rnc_chip_rev2/src/rtl/tdm_port.sv",
    "build/rnc_chip_rev2/src/rtl/spi_target.sv",
    "build/rnc_chip_rev2/src/rtl/csr.sv",
    "build/rnc_chip_rev2/src/rtl/sequencer.sv",
    "build/rnc_chip_rev2/src/rtl/reciprocal.sv",
    "build/rnc_chip_rev2/src/rtl/lattice_engine.sv",
    "build/rnc_chip_rev2/src/rtl/mac_lane.sv",
    "build/rnc_chip_rev2/src/rtl/output_combine.sv",
    "build/rnc_chip_rev2/src/rtl/rnc_core.sv",
    "build/rnc_chip_rev2/src/rtl/rnc_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "tdm_bclk",
      "period_ns": 488.28,
      "target_ns": 488.28
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rnc_tb",
    "files": [
      "build/rnc_chip_rev2/src/tb/rnc_tb_fault.sv",
      "build/rnc_chip_rev2/src/tb/rnc_tb.sv"
    ],
    "inc": [
      "build/rnc_chip_rev2/src/tb"
    ],
    "data": [
      "tests/cases/rev2"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spi",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=bist",
      "+test=bist_fault",
      "+test=numerics",
      "+test=errors",
      "+test=divergence",
      "+test=ctrl_edge"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/rnc_chip_rev2/src/model/rnc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "build/rnc_chip_rev2/src/flow/settings.tcl",
    "sdc": [
      "constraints/rnc_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
