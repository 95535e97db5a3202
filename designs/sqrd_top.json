{
  "top": "sqrd_top",
  "files": [
    "rtl/sqrd_sync.sv",
    "rtl/sqrd_reset_sync.sv",
    "rtl/sqrd_sram.sv",
    "rtl/sqrd_cdc_cfg.sv",
    "rtl/sqrd_cdc_status.sv",
    "rtl/sqrd_regs.sv",
    "rtl/sqrd_feed.sv",
    "rtl/sqrd_merge.sv",
    "rtl/sqrd_icg.sv",
    "rtl/sqrd_gain.sv",
    "rtl/sqrd_round.sv",
    "rtl/sqrd_square.sv",
    "rtl/sqrd_cordic_rot.sv",
    "rtl/sqrd_cordic_vec.sv",
    "rtl/sqrd_rot.sv",
    "rtl/sqrd_bnd.sv",
    "rtl/sqrd_npv.sv",
    "rtl/sqrd_ofmt.sv",
    "rtl/sqrd_slot.sv",
    "rtl/sqrd_seq.sv",
    "rtl/sqrd_wrf.sv",
    "rtl/sqrd_tile.sv",
    "rtl/sqrd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "HCLK",
      "period_ns": 4.06901,
      "target_ns": 4.06901
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "HRESETn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sqrd_top_tb",
    "files": [
      "tb/sqrd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=small_batches +seed=2",
      "+test=arithmetic",
      "+test=reset_compute +seed=3",
      "+test=reset_fabric +seed=4",
      "+test=first_cycle +seed=5",
      "+test=reset_sweep +seed=6",
      "+test=framing +seed=7",
      "+test=mask +seed=8",
      "+test=config_boundary +seed=9",
      "+test=reset_edges +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sqrd_model.py",
  "macros": [
    "fakeram_256x128",
    "sqrd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sqrd_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tone",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
