===========================================
e1: rehearsal of a fix in spares, both levels
===========================================

Before release 1.1 we rehearsed a late fix as a change of metal alone, once in the tile and once at the top, on copies of the final databases of the spare-cell build.
That build's layouts equal those of t16 DEF for DEF (``attn_tile/finish.def`` and ``bastia_attn/finish.def`` have the same SHA-256), so the rehearsal started from the layouts that t16 signs off.
The fixes were extended later with the spare clock gate and an asynchronous spare (e3); the figures here are of the fixes as described below.
Each rehearsal is a stage of its own (``make rehearsal-tile``, ``make rehearsal-top``), outside ``make signoff`` and the release, because its new function is in neither the RTL nor the synthesized netlist (design review E3).

What each one changes:

- tile: cluster ``e2`` (x = 49 um, y = 100 um) gets a new register. ``spare_e2_nand2_0`` reads the two registers of the design nearest to it (``accumulator_low[0][8]`` and ``[9]`` of PE (1, 9)), ``spare_e2_inv_0`` inverts the result, and ``spare_e2_sdfh_0`` takes it on ``D`` instead of its tie. The flop keeps its clock and its place on chain.
- top: the same in the packer's cluster (its inputs are ``u_packer.g_pair[12].u_pair.g_bin[2].occupied_q[10]`` and ``u_egress.res_data[565]``), and bit 0 of ``REVISION`` moves from its low tie to the high tie beside it, so ``ID`` would read 0x4154_0003.
  The tile's rehearsal has its revision change in this one, since the revision is at the top only (E4). Run e2 later judged the two together, in one database of a top that holds the rehearsed tile.

Each script rewires the pins in the database, lifts the ``dont_touch`` of the spares and their tie nets for the change, takes the wires off every touched net, and routes those nets again with an incremental global route and the detailed router.
Cells, fill and all other wires stay.
The sign-off then ran ``--only frozen,routing,slack`` with a configuration written from the level's own (``flow/rehearsal/config.py``), whose ``[frozen]`` names the unchanged final DEF with ``keep = ["base_layers", "pins", "pin_order", "outline"]``.

.. code-block:: text

   SIGNOFF PARTIAL attn_tile-rehearsal (not signed off): 3 passed
   PASS  frozen       4 of 4 items passed, 193 s
   PASS  slack        30 of 30 items passed, 252 s
   PASS  routing      6 of 6 items passed, 285 s
   SIGNOFF PARTIAL bastia_attn-rehearsal (not signed off): 3 passed
   PASS  frozen       4 of 4 items passed, 276 s
   PASS  slack        42 of 42 items passed, 337 s
   PASS  routing      6 of 6 items passed, 515 s

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - nets routed again (the sign-off's ``nets_rerouted``)
     - 6
     - 8
   * - cells added, removed, resized or moved
     - 0
     - 0
   * - router's own time: incremental global route and detailed route
     - 4 s
     - 6 s
   * - sign-off of the three checks, wall time
     - 5 min
     - 9 min
   * - setup slack at SS, final layout (t16) / rehearsal
     - +4.3 ps / +4.3 ps
     - +15.0 ps / +15.0 ps
   * - hold slack at FF, final layout (t16) / rehearsal
     - +7.1 ps / +7.1 ps
     - +9.0 ps / +9.0 ps
   * - the new register's own path at SS, setup
     - +650 ps
     - not reported separately

What it showed:

- Both fixes found their gates, flop and tie within 5 um of each other, and their inputs within a few um, so the reach of 50 um was not needed here. The fix's path at SS is a flop, a NAND2 and an inverter, 155 ps with the two rerouted source nets.
- Only pins and wires moved, and the router took seconds. A real fix that drives logic of the design (not only a new spare flop) will reroute more nets, and the old loads of a rewired net keep their buffering, which we did not exercise.
- The spares' ``dont_touch`` is held by the database against any change of pin, so an ECO script must lift it for the change; the rehearsal library (``flow/rehearsal/fix.tcl``) does that and sets it again.
- Not run: the whole sign-off of a rehearsed database (it fails ``rtl`` and ``equiv`` by design), a GDS-level DRC of the change, and a rehearsal of a fix in the spare clock gate or the asynchronous spare flops.
