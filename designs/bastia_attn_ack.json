{
  "top": "bastia_attn",
  "files": [
    "build/eco/source/rtl/attn_pkg.sv",
    "build/eco/source/rtl/attn_clock_gate.sv",
    "build/eco/source/rtl/attn_revision.sv",
    "build/eco/source/rtl/attn_sync.sv",
    "build/eco/source/rtl/attn_reset_sync.sv",
    "build/eco/source/rtl/attn_pe.sv",
    "build/eco/source/rtl/attn_row_unit.sv",
    "build/eco/source/rtl/attn_tile_assign.sv",
    "build/eco/source/rtl/attn_tile_control.sv",
    "build/eco/source/rtl/attn_merge.sv",
    "build/eco/source/rtl/attn_tile.sv",
    "build/eco/source/rtl/attn_top_stage.sv",
    "build/eco/source/rtl/attn_ingress.sv",
    "build/eco/source/rtl/attn_sequencer.sv",
    "build/eco/source/rtl/attn_pair_packer.sv",
    "build/eco/source/rtl/attn_packer.sv",
    "build/eco/source/rtl/attn_mid_stage.sv",
    "build/eco/source/rtl/attn_egress.sv",
    "build/eco/source/rtl/attn_csr_cfg.sv",
    "build/eco/source/rtl/attn_csr_core.sv",
    "build/eco/source/rtl/bastia_attn.sv"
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
      "build/eco/source/tb/attn_tb_pkg.sv",
      "build/eco/source/tb/bastia_attn_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases/blocks.memh",
      "build/eco/source/tests/cases/corners.memh"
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
      "+test=cases",
      "+test=read_reset +ports_only"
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
