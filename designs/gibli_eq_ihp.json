{
  "top": "gibli_eq",
  "files": [
    "rtl/gibli_pkg.sv",
    "rtl/kit/ihp/gibli_sram_sp.sv",
    "rtl/kit/ihp/gibli_sram_dp.sv",
    "rtl/kit/ihp/gibli_clock_gate.sv",
    "rtl/kit/ihp/gibli_reset_mux.sv",
    "rtl/gibli_sync.sv",
    "rtl/gibli_reset_sync.sv",
    "rtl/gibli_axi_regs.sv",
    "rtl/gibli_soft_mapper.sv",
    "rtl/gibli_reciprocal.sv",
    "rtl/gibli_mmse.sv",
    "rtl/gibli_ici_canceller.sv",
    "rtl/gibli_mbist_compare.sv",
    "rtl/gibli_loader.sv",
    "rtl/gibli_bank_store.sv",
    "rtl/gibli_prior_store.sv",
    "rtl/gibli_out_fifo.sv",
    "rtl/gibli_mbist.sv",
    "rtl/gibli_sequencer.sv",
    "rtl/gibli_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "axi_clk",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gibli_eq_tb",
    "files": [
      "model/gibli_model_pkg.sv",
      "tb/gibli_eq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=stalls +seed=1",
      "+test=modulations",
      "+test=small",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_offsets",
      "+test=axi_races +loaded",
      "+test=pilots",
      "+test=back_to_back",
      "+test=prior_edges"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/gibli_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gibli_eq_ihp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
