{
  "top": "gibli_eq",
  "files": [
    "rtl/gibli_pkg.sv",
    "rtl/kit/sky130/gibli_sram_sp.sv",
    "rtl/kit/sky130/gibli_sram_dp.sv",
    "rtl/kit/sky130/gibli_clock_gate.sv",
    "rtl/kit/sky130/gibli_reset_mux.sv",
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
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "axi_clk",
      "period_ns": 26.666,
      "target_ns": 26.666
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
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gibli_eq_func.sdc"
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
