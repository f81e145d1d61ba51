{
  "top": "attn_tile",
  "files": ["rtl/attn_pkg.sv", "rtl/attn_clock_gate.sv", "rtl/attn_pe.sv", "rtl/attn_row_unit.sv",
            "rtl/attn_tile_assign.sv", "rtl/attn_tile_control.sv", "rtl/attn_merge.sv", "rtl/attn_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889}],
  "reset": {"port": "reset", "active": "high", "sync": true},
  "bench": null,
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/attn_tile/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
