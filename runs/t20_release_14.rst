=========================================================
t20: make signoff whole for release 1.4, and t21 its top
=========================================================

``make signoff`` ran whole from a clean checkout of commit 024f36c with an empty build folder, standing where the lock files are.
It built release 1.2's two levels from their frozen scripts, ran release 1.3's ECO on the top (``flow/bastia_attn/held_flag.tcl``) and release 1.4's on that (``flow/bastia_attn/ack_keep.tcl``), checked that 1.2's final DEFs and 1.3's top are the released layouts (``make check-base-layouts``), signed off the tile, the base top and the final top, and ran the project's checks on the tile's and release 1.4's databases.

The final top's sign-off failed in ``mutants``: the read data check, bound at the top in the checked testbench, read wires that the sign-off's mutation netlist no longer has by name, so it saw no request and failed every run with no mutant on.

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 2074 s
           error run: with no mutant on, run test=sustained of bastia_attn_tb does not pass on the RTL as Yosys
           reads it: %Error: attn_gating_checks.sv:696: ... read data check: csr_ack rose at 83.106 ns with no
           window open, so the check has lost step with the register port

The testbench patch was mended at commit 4931af8: the check withdraws and counts as not bound where ``request_level`` is never seen high before a ``csr_ack``, ``read_reset`` runs with ``+ports_only`` in the sign-off's extra testbench, and ``make check-read-hold`` runs the checked testbench on the patched copy, where the wires keep their names, with the check required.
We stopped t20's run of the final top, pulled 4931af8 into the same clone, applied the patches again (``make eco-source``) and ran the final top's sign-off alone on the same build with ``--record`` (t21).
No layout, netlist, constraint or RTL changed between the two; the testbench patch changed only the read data check and its counts.

.. code-block:: text

   SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record   (t20)
   SIGNOFF PASS bastia_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults                         (t20)
   PASS  frozen       15 of 15 items passed        (t21: base_layers, pins, pin_order, outline, clock_tree, V4 to M9: 0 changes)
   PASS  mutants      2 of 2 items passed          (t21)
   PASS  faults       6 of 6 items passed, 885 s   (t21)
   SIGNOFF PASS bastia_attn_ack: 31 passed; not applicable: antenna, rebuilt, record   (t21, 1 h 37 min on 8 jobs)

The checks of ``make signoff`` that read the final top's sign-off reports were run again on t21's: the IR sum (1.41 / 1.47%), the views' read-back (3,254 port figures within 5 ps) and the flat timing on the sign-off's extraction (+23.8 ps setup, +3.1 ps hold).
The rest of t20's checks passed on the final databases: the reset check on both RTL copies and the final netlists, scan shift of all chains, cell mix, spares with the used-spare rules and their failing counter-test, the macro's power ratios, flat timing with the router's extraction, the hold cone and budget reports, and the base layouts' sums.

Figures
-------

.. list-table:: Release 1.3 (t19) against release 1.4 (t20, t21)
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - tile: setup at SS / hold at FF (sign-off)
     - +5.2 / +8.0 ps
     - +5.2 / +8.0 ps (t20)
   * - top: setup at SS / hold at FF (sign-off)
     - +44.8 / +2.7 ps
     - +44.3 / +2.7 ps (t21)
   * - top in shift mode: setup at SS / hold at FF (sign-off)
     - +247.3 / +2.7 ps
     - +247.2 / +2.7 ps (t21)
   * - flat, functional: setup / hold (router's extraction; sign-off's)
     - +17.8 / +1.2 ps; +23.8 / +3.1 ps
     - +17.8 / +1.2 ps (t20); +23.8 / +3.1 ps (t21's extraction)
   * - flat, shift: setup / hold
     - +229.8 / +1.2 ps
     - +229.6 / +1.2 ps (t20)
   * - static IR drop, VDD / VSS: tile; top
     - 0.30 / 0.30%; 1.11 / 1.17%
     - 0.30 / 0.30% (t20); 1.11 / 1.17% (t21)
   * - power of the macro at TT, sustained; idle and half load against it
     - 275.3 mW; 0.024; 0.571
     - 275.3 mW; 0.024; 0.571 (t20)
   * - flops behind clock gates; SLVT share
     - 99.7% of 92,803; 12.5% of 640,837
     - the same (t20)
   * - top wire length; vias
     - 390,015 um; 339,626
     - 390,052 um; 339,639
   * - spares left, register port's cluster / all clusters of the top
     - 49 / 695
     - 48 / 694
   * - coverage of the top; mutants by the design's own testbench
     - 100% / 100%; 96.7% and 80%
     - 100% / 100%; 96.7% and 80%, survivor 93 with the gate rules (t21)
   * - hand-off views read back against the top's sign-off
     - 3,254 port figures within 5 ps
     - 3,254 port figures within 5 ps (t21's timing)

Notes on the figures:

- The tile and the base top are release 1.2's (SHA-256 of their final DEFs), and release 1.3's top rebuilt to SHA-256 ``c7829bd4``, with 390,014 um of wire and 339,626 vias as in t19; ``make check-base-layouts`` now holds it to that sum. The release build of t19 was not kept, so the sum itself was not compared with it.
- The ECO of release 1.4 came out byte for byte the same as the trial in the development build (SHA-256 ``c33b8610``). Its first trial took the reset from the NOR2's own leaf, ``net3658``, whose wire reaches M5, and drew one new M5 segment and a V4 cut there; the script now takes the leaf ``net3659`` that 1.3's ``HELD`` logic reads, which reaches M4 at most.
- Layers against 1.3's top (``make report-eco-layers``): M2 18 shapes gone and 23 new, M3 10 and 16, M4 3 and 4, V1 9 and 10, V2 14 and 25, V3 4 and 5, on 12 nets.
- Paths through the spare on the router's extraction (``reports/ack_paths.tsv``): setup at SS +482.3 ps (reset leaf), +641.5 (synchronizer) and +654.1 (own loop); hold at FF +53.8, +59.5 and +125.1 ps.
- The four-state reset check on release 1.4's RTL fails with a power-up core reset of 8 ``clk`` cycles and passes with 9, as r1 found for release 1.0 (run by hand in the development build with ``+core_reset_cycles=N``); in t20 it passed on the base RTL, the patched RTL and the final netlists at the interface's shortest power-up reset.
- The checked testbench's ``read_reset`` on the patched copy (``make check-read-hold``, development build): 48 reads met by ``rst_n``, all returning the written value, ``rst_n`` inside 40 of the read data check's 150 windows and no change of ``read_data`` inside; with the fault ``ack_cleared_by_reset`` the check failed (``make check-read-hold-fault``). Neither target is part of ``make signoff``.
- The faults of the final top's configuration, the five of ``HELD`` and ``ack_cleared_by_reset``, were caught by ``bench`` (6 of 6) in a development run of ``--only faults`` on commit 024f36c and in t21.

Not run here: the rehearsals e1 to e3 on these layouts, a GDS-level DRC beyond the windows that the sign-off samples, and an LVS with a device deck, as for every release.
