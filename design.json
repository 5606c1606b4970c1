{
  "top": "rnc_chip",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_sp_512x32.sv",
    "rtl/sram_tp_512x32.sv",
    "rtl/mbist.sv",
    "rtl/tdm_port.sv",
    "rtl/spi_target.sv",
    "rtl/csr.sv",
    "rtl/sequencer.sv",
    "rtl/reciprocal.sv",
    "rtl/lattice_engine.sv",
    "rtl/mac_lane.sv",
    "rtl/output_combine.sv",
    "rtl/rnc_core.sv",
    "rtl/rnc_chip.sv"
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
      "tb/rnc_tb_fault.sv",
      "tb/rnc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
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
      "+test=ctrl_edge"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rnc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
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
