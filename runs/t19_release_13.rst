==========================================================
t19: make signoff whole for release 1.3, with the HELD ECO
==========================================================

``make signoff`` ran whole from a clean checkout of commit 01d5bfc with an empty build folder, standing where the lock files are.
It built release 1.2's two levels from their frozen scripts, checked that their final DEFs are 1.2's byte for byte (``make check-base-layouts``), ran the ECO on the base top (``flow/bastia_attn/held_flag.tcl``), signed off the tile, the base top and the ECO's top, and ran the project's checks on the tile's and the ECO's databases.

An earlier run of the same flow, t18 on commit 2ac0bf2, was stopped: the kernel killed the ECO top's sign-off for memory after 11 minutes, while a release run of the tile shared the machine with both top sign-offs.
Nothing else in t18 had failed, and its layouts, ECO and checks gave the figures of t19 below; t19 ran alone.

.. code-block:: text

   SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bastia_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bastia_attn_eco: 31 passed; not applicable: antenna, rebuilt, record
   PASS  frozen   base_layers, pins, pin_order, outline, clock_tree and V4 to M9: 0 changes each
   figures: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 25
   PASS  faults       5 of 5 items passed, 458 s
   PASS  mutants      30 of 30 caught; control 19 of 20
   signoff: every level and check passed                     (83 min, 15 cores)

What the change moved
---------------------

.. list-table:: Release 1.2 (t17) against release 1.3 (t19)
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - tile: setup at SS / hold at FF (sign-off)
     - +5.2 / +8.0 ps
     - +5.2 / +8.0 ps
   * - top: setup at SS / hold at FF (sign-off)
     - +44.8 / +3.1 ps
     - +44.8 / +2.7 ps
   * - top in shift mode: setup at SS / hold at FF (sign-off)
     - +264.1 / +3.1 ps
     - +247.3 / +2.7 ps
   * - flat, functional: setup / hold (router's extraction; sign-off's)
     - +17.8 / +1.2 ps; +23.8 / +3.1 ps
     - +17.8 / +1.2 ps; +23.8 / +3.1 ps
   * - flat, shift: setup / hold
     - +249.0 / +1.2 ps
     - +229.8 / +1.2 ps
   * - scan shift of all chains on the routed netlists
     - 16 tile chains, 21 top chains pass
     - 16 tile chains, 21 top chains pass (20,886 shift cycles at the top)
   * - static IR drop, VDD / VSS: tile; top; together
     - 0.30 / 0.30%; 1.11 / 1.20%; 1.41 / 1.50%
     - 0.30 / 0.30%; 1.11 / 1.17%; 1.41 / 1.47%
   * - power of the macro at TT, sustained (``make power-macro``)
     - 275.3 mW
     - 275.3 mW
   * - idle / sustained; half load / sustained
     - 0.024; 0.5714
     - 0.024; 0.571
   * - flops behind clock gates; SLVT share
     - 99.7% of 92,803; 12.5% of 640,837
     - 99.7% of 92,803; 12.5% of 640,837
   * - top wire length; vias
     - 389,884 um; 339,542
     - 390,015 um; 339,626
   * - spares left, register port's cluster / all clusters of the top
     - 59 / 705
     - 49 / 695
   * - coverage of the top: lines, branches
     - 557 of 557, 186 of 186
     - 564 of 564, 190 of 190
   * - hand-off views read back against the top's sign-off
     - 3,254 port figures within 5 ps
     - 3,254 port figures within 5 ps

Notes on the figures:

- The tile is release 1.2's: its final DEF has 1.2's SHA-256, and its sign-off figures are 1.2's to the last digit.
- The ECO adds no cell, so the cell counts, the SLVT share, the gated-flop share and the hold buffers (4,554 at the top, 1,004 a tile) are 1.2's. The used flop is on ``clk`` with no gate, as the RTL's register is, and the top's spare flops do not count toward the share, so it stays 99.7% of 92,803.
- The flat setup in shift mode fell from +249.0 to +229.8 ps: its worst path is the crossing from ``request_address[6]`` into ``u_ingress.op_ready``, held to one core period, and it runs through the control gate's enable (``_46356_``), whose net the ECO loads with one more pin and 9.6 um of wire (82.2 ps through that AO32 against 67.6 ps).
- The top's hold at FF fell from +3.1 to +2.7 ps, at ``op_data[556]`` into ``u_ingress.entry0[556]`` (+3.6 ps in 1.2). The sign-off times the ``clk`` port budgets from the register nearest the mean arrival of the port registers, and that register moved from ``u_ingress.entry1[649]`` to ``u_packer.g_pair[10].u_pair.assignment[9]``, which arrives about 0.9 ps later at FF; which arrivals the new wires moved was not traced. No cell can be added, so the margin stays as it is; the limit is 0 ps.
- The macro's power and its ratios are 1.2's to 0.1 mW: the new logic switches only on holds and register accesses. The sign-off's own power of the top on the patched testbench's sustained run reads 255.2 mW against 255.6 mW.
- The ECO's DEF is the same byte for byte as the trial's of e4, and the base DEFs are 1.2's.
- The hand-off of t19 against 1.2's (t17), ``make check-views-against VIEWS_BASE=...``: the abstract differs only in the line that names the release, the tile's netlist and SPEF are the same byte for byte and its GDS shape for shape, and about 4% of the lines of each timing model differ.

Not run here: the rehearsals e1 to e3 on these layouts, a GDS-level DRC beyond the windows that the sign-off samples, and an LVS with a device deck, as for every release.
