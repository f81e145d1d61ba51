==============================================
e4: trial routes of the HELD change in metal
==============================================

Before the sign-off of release 1.3 we ran the ECO (``make eco-top``, ``flow/bastia_attn/held_flag.tcl``) on release 1.2's final top, in a build whose base layouts equal those of t17 DEF for DEF, to settle the layers that the change holds and to see whether the sign-off pairs the used spare flop with the RTL's register.
The patched RTL was synthesized for ``equiv`` (``make synth-eco``, 21,701 cells).

What the router does with an edit
---------------------------------

A first probe rewired one spare input onto ``stall_q``'s output net (``_09183_``) and routed it in several ways:

- Rewired before the incremental session of the global router, the router left the net's 20 old segments in place and added a branch of 25 on M4 to M6, off any guide.
- Rewired inside the session, the global routes covered the branch, and the branch ran on M3 and M4.
- ``detailed_route -top_routing_layer M3`` routes anew every net with wire above M3: 39,650 nets, which ended in pin access errors.
- ``set_net_routing -layers M2-M3`` on that net, whose wire reaches M4, had the router route the whole net anew on M2 and M3, so its M4 wire went.
- Guides of the net rewritten to M2 and M3 after the global route changed nothing in the detailed route.

So the router keeps every sound wire, routes only what a new pin lacks and trims what a removed pin leaves, and the layers of a branch can be bounded per net only down to the highest layer of the net's own wire.

Trial routes of the whole change
--------------------------------

.. list-table:: Shapes of the NETS section added and removed, by layer (``checks/eco_layers.py``)
   :header-rows: 1

   * - trial
     - M2
     - M3
     - M4
     - M5
     - VIA12
     - VIA23
     - VIA34
     - VIA45
   * - 1: no layer range
     - 46 / 63
     - 13 / 45
     - 1 / 15
     - 0 / 1
     - 36 / 45
     - 16 / 48
     - 0 / 24
     - 0 / 2
   * - 2: each net to M2-M3 or its own top layer
     - 50 / 87
     - 12 / 58
     - 1 / 6
     - 0 / 0
     - 36 / 44
     - 14 / 89
     - 0 / 8
     - 0 / 0
   * - 3: as 2, global routes on M2-M3, no inverter
     - 34 / 72
     - 12 / 54
     - 0 / 4
     - 0 / 0
     - 25 / 34
     - 14 / 81
     - 0 / 8
     - 0 / 0

Each cell gives shapes removed / added.
In trial 1 one branch (``_04444_``) went up to M5 through VIA45.
In trial 2 the stub of the spare inverter's tie (``spare_port_low_4``) was trimmed on M4, since that tie reached its loads on M4; trial 3 makes the next state from an OR2 and an AND2 instead of an OAI21 and an inverter, and the M4 shapes left are the branches of the four touched nets whose own wires reach M4 beside the register core (``request_address[0]`` and ``[2]``, ``stall_q`` and the reset leaf ``net3659``).
Trial 3 is the ECO as committed: 24 nets change pins, 25 change wires, and the router moved one neighbour, ``_41572_``, on M2 and M3 only.
No wire of another net moved onto V4 or above, so no special wire was needed to hold one.

The change therefore holds V4 to V8 and M5 to M9, with the base layers.
M1 gains only the lower enclosures of the new V1 cuts; no M1 wire or patch was added.

Sign-off of the trial
---------------------

The ECO's configuration (``signoff/bastia_attn_eco.toml``) ran ``--only logic`` and then ``--only timing,layout,decks`` on trial 3:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 34 s
   PASS  crossings    7 of 7 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 73 s
   PASS  rtl          6 of 6 items passed, 78 s
   PASS  frozen       15 of 15 items passed, 87 s
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 25
   PASS  slack        42 of 42 items passed, 209 s
   PASS  routing      6 of 6 items passed, 234 s
   PASS  lvs          7 of 7 items passed, 438 s

``equiv`` and ``rtl`` paired ``spare_port_sdfh_0``, which kept its name, with ``u_csr_core.held`` by function, so the rename that design review J2 warns of was not needed.
``frozen`` held the base layers, pins, pin order, outline, clock tree and the layers V4 to V8 and M5 to M9.

Every path through the change's cells met setup at SS and hold at FF on the router's extraction, the worst setup +306.3 ps (a crossing into ``read_data[2]``) and the worst hold +71.2 ps (``stall_q`` into ``held``), so no spare buffer was used.
The top's setup and hold at both corners were the same as 1.2's (+38.4 ps and +1.2 ps on the router's extraction).

Checks of the project on the trial:

- ``make check-spares`` with the ECO's ten used spares passed, and failed as it should on the base top with the same list (inputs still on their ties, outputs open) and on the ECO's top with no list (``make check-spares-used-damaged``).
- ``make check-base-layouts`` passed on the base and failed on the ECO's DEF in place of the base top's (``make check-base-layouts-damaged``).
- ``make handoff`` from the ECO and ``make check-views`` against the trial's timing: 3,254 port figures within 5 ps of the sign-off. The abstract equalled 1.2's (t17) but for its release line, and the tile's netlist and SPEF equalled 1.2's byte for byte and its GDS shape for shape.

Not run on the trial: the bench, coverage, mutants and faults of the patched testbench, which came later, and the rest of the project's checks; those are in t19.
