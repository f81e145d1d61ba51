=====================================================
e2: the top holding the rehearsed tile, one database
=====================================================

In e1 the tile's fix and the top's fix with its revision change were judged in two databases.
Here they are judged together, as a metal-only release would ship them: the top's rehearsed layout (the packer's new register and ``REVISION`` bit 0 on its high tie), with the rehearsed tile's layout and views in place of the signed-off tile's in all 16 places.
``make rehearsal-macro`` ran on the spare-cell build whose layouts equal t16's DEF for DEF, after ``make rehearsal-tile`` and ``make rehearsal-top``; it is outside ``make signoff`` and the release, like e1.

It ran again with the extended fixes of e3, with the same verdict.

What the stage does:

- writes the rehearsed tile's timing views and abstract from its routed, extracted database, one corner a session, as the tile's own views are written (``flow/rehearsal/tile_views.tcl``);
- compares that abstract with the signed-off one and stops if they differ;
- merges the top's rehearsed DEF with the rehearsed tile's GDS;
- writes a configuration from ``signoff/bastia_attn.toml`` whose ``[[macro]]`` names the rehearsed tile's LEF, GDS and three Liberty views, and whose ``[frozen]`` names the top's unchanged final DEF with ``keep = ["base_layers", "pins", "pin_order", "outline"]`` (``flow/rehearsal/config.py --macro-file``);
- runs ``signoff run --only frozen,routing,slack`` on it with its own output folder.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 286 s
   PASS  slack        42 of 42 items passed, 345 s
   PASS  routing      6 of 6 items passed, 520 s
   figures: wire_length_um=4.034e+05 period_ns=0.8889 setup_slack_ns=0.01499 hold_slack_ns=0.009021
   SIGNOFF PARTIAL bastia_attn-rehearsal-macro (not signed off): 3 passed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - the rehearsed tile's abstract against the signed-off one
     - equal byte for byte
   * - the rehearsed tile's views against the signed-off ones (``checks/lib_compare.py`` at SS and FF)
     - 14,600 tables each, largest difference 0.01 ps, pin capacitance at most 0.0066 fF
   * - top: nets routed again, cells added, removed, resized or moved (the sign-off's figures)
     - 8, and 0 of each
   * - top setup at SS / hold at FF, t16 / this run
     - +15.0 / +9.0 ps, and +15.0 / +9.0 ps
   * - wall time of the stage after the two rehearsals
     - about 10 minutes, 9 of them the sign-off

What it showed:

- A fix in metal alone inside a tile leaves the tile's abstract as it is, so the top needs no new layout for it: the top's own change (here the packer's register and the revision bit) is the only change in the top's database, and the tile reaches the top only through its GDS and views.
- The tile's fix (a spare NAND2, inverter and flop beside the two registers that it reads) moves the tile's views by at most 0.01 ps: only six short nets were routed again.
- The comparison of the abstracts was seen to fail: with one rectangle of the rehearsed abstract moved by 0.048 um, ``make build/rehearsal/macro/abstract.txt`` stopped with ``rehearsal-macro: FAIL, the rehearsed tile's abstract differs``; with the file restored it passed.
- Not run, as in e1: the whole sign-off of the rehearsed macro (it fails ``rtl`` and ``equiv`` by design, since the fixes are in no RTL), a GDS-level DRC of the changes, and fixes in the spare clock gate or the asynchronous spare flops.
