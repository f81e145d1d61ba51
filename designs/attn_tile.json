{
  "top": "attn_tile",
  "files": [
    "rtl/attn_pkg.sv",
    "rtl/attn_clock_gate.sv",
    "rtl/attn_pe.sv",
    "rtl/attn_row_unit.sv",
    "rtl/attn_tile_assign.sv",
    "rtl/attn_tile_control.sv",
    "rtl/attn_merge.sv",
    "rtl/attn_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "bastia_attn_tb",
    "files": [
      "tb/models/tie_model.v",
      "rtl/attn_revision.sv",
      "rtl/attn_sync.sv",
      "rtl/attn_reset_sync.sv",
      "rtl/attn_top_stage.sv",
      "rtl/attn_ingress.sv",
      "rtl/attn_sequencer.sv",
      "rtl/attn_pair_packer.sv",
      "rtl/attn_packer.sv",
      "rtl/attn_mid_stage.sv",
      "rtl/attn_egress.sv",
      "rtl/attn_csr_cfg.sv",
      "rtl/attn_csr_core.sv",
      "rtl/bastia_attn.sv",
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
    "instance": "dut.g_tile[0].u_tile",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/attn_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
