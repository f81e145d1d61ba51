=================================================
t10: a tie cell for each held output, and ECOs
=================================================

The top's LVS had found 16 shorts through the tile's ``bus_out_q[255:240]``, which shared one tie cell (t6).
This record covers the three layouts that the fix took at both levels, all with the RTL and constraints of the same commits.

First attempt: ties at placement
================================

Placement gave each held output its own tie cell beside its pin (``tie_outputs`` in ``flow/lib/pins.tcl``).
That moved the whole tile, and three faults followed:

- The tile's sign-off failed ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power``, ``ir`` and ``parasitics`` on one cause. Each new net had the name of its tie cell, which a netlist reader cannot take:

  .. code-block:: text

     error run: yosys exited with 1: .../layout/final.v:193420: ERROR: Failed to detect width for identifier \tie_bus_out_q_241!
     fail SS: 15 of 44210 loaded nets have no or partial parasitics (unrouted or open?): tie_bus_out_q_241, ...

- ``electrical`` failed on 17 pins of the scan enable's tree at 331 ps against the 320 ps limit (``rebuffer180/A``, ``g_row[1].g_column[8].u_pe.operand_a[2]$_DFF_P_/SE``). The flow's own report had not shown them, because the scan enable is constant in both of its scenes.
- With the moved tile's views, the top missed setup by 5.6 ps at SS on the longest feedthrough span, from ``u_ingress.bus_kv[385]`` through tiles 0 to 6 into tile 7. The tile view's setup at that pin had moved from -216.1 to -239.3 ps, and repair could not recover it (-20.3 ps after the clock tree, -5.6 ps routed).

The top's own repair of its test controls on routed wires, added at the same time, first used a slew margin of 10%. It buffered 902 to 1,055 nets besides the test controls and took the same span to -33.8 ps at global route, so the margin was dropped.

The fix
=======

- The tile's flow is again that of its signed-off layout up to detailed routing. Its ``route.def`` is identical to that of t7 (same MD5), so none of its timing moved.
- A new stage, ``eco`` (``flow/attn_tile/eco.tcl``), adds the 15 tie cells to the routed tile with every other cell locked, removes the wires of the old shared net, and routes the 16 nets again (0 router violations). The new nets are named ``bus_out_q_241_tied`` and so on, apart from their cells.
- The top repairs the slew of ``scan_en`` and ``test_mode`` on the global-route wires (``repair_design -case_ports``) ahead of timing repair, and has its own ``eco`` stage that repairs setup on extracted wires, with unchanged cells locked and only touched nets routed again. On this layout it found nothing to repair and routed no net.

.. list-table::
   :header-rows: 1

   * - figure (flow's own extraction)
     - t6 / t7
     - first attempt
     - this layout
   * - tile setup SS / hold FF
     - +0.9 / +8.0 ps
     - +4.8 / +6.5 ps
     - +0.9 / +8.0 ps
   * - top setup SS / hold FF
     - +22.4 / +8.0 ps
     - -5.6 / +8.2 ps
     - +17.6 / +7.3 ps
   * - tile nets on one tie cell
     - 16
     - 1 each
     - 1 each

Still open after this layout
============================

- The top's flow report, with the test controls' case analysis lifted, still read 357 ps of slew against 320 ps on the scan enable's branch to ``u_packer.g_pair[11]`` (``load_slew13266/A`` and its flops' SE pins). The sign-off failed on it, and the top's ECO stage took the fix (t11).
- The whole sign-off of both levels on this layout is recorded in t11.
