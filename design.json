{
  "top": "bastia_attn",
  "files": [
    "rtl/attn_pkg.sv",
    "rtl/attn_clock_gate.sv",
    "rtl/attn_revision.sv",
    "rtl/attn_sync.sv",
    "rtl/attn_reset_sync.sv",
    "rtl/attn_pe.sv",
    "rtl/attn_row_unit.sv",
    "rtl/attn_tile_assign.sv",
    "rtl/attn_tile_control.sv",
    "rtl/attn_merge.sv",
    "rtl/attn_tile.sv",
    "rtl/attn_top_stage.sv",
    "rtl/attn_ingress.sv",
    "rtl/attn_sequencer.sv",
    "rtl/attn_pair_packer.sv",
    "rtl/attn_packer.sv",
    "rtl/attn_mid_stage.sv",
    "rtl/attn_egress.sv",
    "rtl/attn_csr_cfg.sv",
    "rtl/attn_csr_core.sv",
    "rtl/bastia_attn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bastia_attn_tb",
    "files": [
      "tb/attn_tb_pkg.sv",
      "tb/bastia_attn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/blocks.memh",
      "tests/cases/corners.memh"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=onepass",
      "+test=halfload",
      "+test=idle",
      "+test=backpressure",
      "+test=random",
      "+test=extremes",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/attn_model.py",
  "macros": [
    "attn_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bastia_attn/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
