==============================================================
c4: where the top's 1,726 added hold buffers stand, t14 to t16
==============================================================

With the spares in, the routed top of t16 holds 9,007 hold buffers against 7,281 in t14 (release 1.0 layouts), and flat setup fell from +11.1 to +0.3 ps on the path from ``op_valid`` into ``u_ingress.op_ready``.
This record traces both on the final databases of the two runs; nothing was rebuilt.

How
===

- ``make report-hold-cone`` (``checks/hold_cone.py``) counts, from the top's final DEF, the hold buffers between each input pin and the first cell that is not a buffer, split into those on the pin's own chain ahead of its first fan-out and those after it. It fails on a DEF without components, nets or input pins (seen on a DEF cut to its first 3 MB).
- The stage that inserted them is read from the repair messages of each layout stage's log.
- Hold slack at FF was read in a session with the fast corner alone, as the sign-off times it (the kit's FF libraries, the tile's FF view, the top's routed SPEF, ``constraints/bastia_attn/func.sdc``, propagated clocks), at the 1,536 ``u_ingress.entry*`` registers and at ``u_ingress.op_ready``. The same two paths in a session with both corners loaded, as the layout stages time them, gave the same slack within 0.1 ps.

Where they are
==============

.. list-table::
   :header-rows: 1

   * - hold buffers of the top
     - t14
     - t16
   * - all
     - 7,281
     - 9,007
   * - inserted at the tree stage / global route / ECO
     - 4,741 / 2,335 / 118
     - 6,123 / 2,711 / 170
   * - in the ``op_data`` cones: on each pin's own chain, shared by the bit's two entry registers
     - 3,519
     - 2,818
   * - in the ``op_data`` cones: after the input buffer, one chain for each entry register
     - 952
     - 3,167
   * - in the cones of the other inputs (``op_valid``, ``res_ready``, register port, scan)
     - 94
     - 94
   * - elsewhere (register to register)
     - 2,716
     - 2,928

Correction (record c5): the check that made the two ``op_data`` rows stopped a pin's own chain at its input buffer, so it counted every buffer behind the input buffer as after the first fan-out, also where one chain served both registers.
Counted again with the chain run through every buffer of a single load, t16's top has 3,251 on the pins' own chains and 2,734 after their first fan-out; t14's database was not rebuilt, so its split was not counted again.
The cones' totals stand.

So 1,514 of the 1,726 added buffers are on the operand inputs.
Each ``op_data`` bit loads two registers, ``entry0`` and ``entry1`` of the ingress skid, and needs hold padding at FF, since its input budget counts from the reference register's early arrival (357.1 ps in t16) and the entry registers' clock arrives late by about 54 ps more (410.9 ps at ``entry0[100]``): at that bit the need is 53.9 ps with the uncertainty and the hold time, and 62 ps with the flow's margin.
In t16 the repair put 2,734 of its buffers after the input buffer, a chain for each register, so the same need took more buffers than one chain a pin (c5).
Why the repair chose the loads more often in t16 was not traced further: the need per bit and the distance from pin to register are the same (median 22.6 and 23.5 um).

Most of the padding is more than the routed layout needs.
At FF the 1,536 entry registers keep a median hold slack of +44.2 ps in t16 (+43.1 in t14), the least +24.3 ps, against the flow's margin of 8 ps; at the tree stage, which inserted most of them on estimated wires, the worst hold at FF was -70.3 ps before repair.

The flat setup path
===================

The worst flat setup path of t16 runs from ``op_valid`` through its input buffer, a hold buffer (``hold23887``), the ready logic and two more hold buffers (``hold9168``, ``hold9169``) into ``u_ingress.op_ready``; the three take 32.7, 35.0 and 31.2 ps of it at SS.
t14 had no hold buffer ahead of ``op_ready``.
All three were inserted at the tree stage.
At FF the register's hold slack with them is +51.3 ps, and the two ahead of ``D`` take 24.5 ps of it, so the routed layout would keep about +26.8 ps of hold without those two, while they cost 66 ps of the path's setup at SS.
The top's own sign-off times the same path at +15.1 ps (``op_valid``, the worst stream input) and flat timing at +0.3 ps; the difference between the two was not traced.

What follows
============

Both are hold padding from the tree stage that the routed layout does not need.
A step that takes such buffers out again in the ECO stage where final timing allows, or a smaller hold margin at the tree stage, would give back setup and cells; either changes the layout after release 1.1's sign-off, so neither was made here.
