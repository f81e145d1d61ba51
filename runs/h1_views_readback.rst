====================================
h1: read-back of the hand-off views
====================================

We read the top's hand-off views of the t11 build as an integrator gets them, with ``make check-views`` (``checks/views.mk``) on 2 threads, in about 15 s.
The views were copies of t11's ``build/handoff/`` (LEF, Liberty at SS, TT and FF, the top's netlist and SPEF, and the functional SDC), and the sign-off figures came from the endpoint tables of t11's top sign-off in functional mode, ``timing/func/SS/sta.tsv`` for setup and ``timing/func/FF/sta.tsv`` for hold.
The check reads nothing of the flow's databases.

How the check works
===================

It runs in three steps, each failing on a file it cannot read or a line it cannot parse:

- ``checks/views.py views`` holds the LEF, the three Liberty files and the hand-off SDC against the port table of the interface and the pin map, clock table and port timing table of the integration notes. Every port bit must be a pin of the LEF with its direction, with every shape on one of its edge's layers and touching that edge, and a pin of each Liberty file with exactly the arcs its row calls for: setup and hold to its clock for a clocked input, a clock-to-output arc for an output, a setup arc to its own clock for a reset, and none for a static or unread input. ``VDD`` and ``VSS`` must lie on M9 alone, and the obstructions must cover the outline on every layer from M1 to M7. The SDC's budgets must equal the notes', with one reference pin a clock.
- ``checks/views_netlist.tcl`` reads the delivered netlist with its SPEF at SS and FF, the tiles left as empty boxes, and the hand-off SDC without its port delays. It reports the early and late arrival of each clock at its reference pin, then times the top's own paths with the notes' budgets.
- ``checks/views.tcl`` reads the LEF and the Liberty at SS and FF in a fresh run of the timer, links a wrapper with one instance of ``bastia_attn`` whose ports carry the notes' clocks and budgets, and reports setup at SS and hold at FF at every timed port. ``checks/views.py compare`` then sets each port's figure against the sign-off's.

The Liberty's arcs count from the macro's clock pin, while the budgets count from the clock at the port registers, so each budget carries that arrival.
An outside register launches late and captures early for setup at SS, and the reverse for hold at FF, and shares no clock path inside the macro.
An input's max delay is therefore the SS late arrival plus the budget, and an output's max delay the budget less the SS early arrival.
Every input is driven by ``BUFx4_ASAP7_75t_R``, clocks included, and every output loads 5 fF, as in the sign-off.
The wrapper has no derates, since the Liberty carries them.

The sign-off's endpoint tables give the worst path of each endpoint with its start point.
An output's figure is its own row, and an input's figure is the worst of the endpoints whose worst path starts at it.
An input whose worst path were hidden at every endpoint behind another start would get no figure and fail the check; none did.

Reference arrivals
==================

.. code-block:: text

   check-views: netlist: clk at u_ingress.bus_kv[1]$_DFF_P_/CLK, SS: early 533.7786 ps, late 613.7681 ps
   check-views: netlist: clk at u_ingress.bus_kv[1]$_DFF_P_/CLK, FF: early 352.3792 ps, late 402.4888 ps
   check-views: netlist: cfg_clk at u_csr_cfg.request_data[11]$_DFF_P_/CLK, SS: early 106.4696 ps, late 129.0231 ps
   check-views: netlist: cfg_clk at u_csr_cfg.request_data[11]$_DFF_P_/CLK, FF: early 68.5399 ps, late 81.0879 ps

The hand-off SDC names other reference pins than the sign-off, because the script that wrote it read the SS corner alone.
We timed the sign-off's pins once by hand with the same inputs:

.. list-table::
   :header-rows: 1

   * - clock
     - sign-off's reference pin
     - SS early / late (ps)
     - FF early / late (ps)
     - largest gap to the hand-off pin
   * - ``clk``
     - ``u_packer.g_pair[12].u_pair.assignment[21]$_DFF_P_/CLK``
     - 532.9 / 615.3
     - 349.6 / 400.4
     - 2.8 ps (FF early)
   * - ``cfg_clk``
     - ``u_csr_cfg.csr_rdata[11]$_DFF_P_/CLK``
     - 106.5 / 129.2
     - 68.5 / 81.0
     - 0.2 ps

The sign-off's own extraction gives the clock tree about 18 ps more at SS (its late arrival at its reference pin is 633.8 ps against 615.3 ps here).

Results
=======

The views agree with the interface and the notes:

.. code-block:: text

   check-views: LEF: bastia_attn 1016.064 x 167.86 um, 1675 signal pins, obstructions also on M8, M9, LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
   check-views: ss Liberty: 2470 arcs of the interface found in build/handoff/bastia_attn_ss.lib
   check-views: tt Liberty: 2470 arcs of the interface found in build/handoff/bastia_attn_tt.lib
   check-views: ff Liberty: 2470 arcs of the interface found in build/handoff/bastia_attn_ff.lib
   check-views: views: PASS, 1675 port bits in the LEF and in the Liberty at SS, TT, FF, budgets and reference pins of the hand-off constraints

The 21 unread inputs (``csr_addr[1:0]``, ``csr_wdata[31:13]``) have no arcs, as the notes expect.
The abstract obstructs M8 and M9 over the whole outline too, so nothing of the integrating level can cross the macro.

Every port meets its budget in the wrapper, but 1,640 of the 3,254 port figures (1,627 timed ports at setup and hold) differ from the sign-off's by more than 5 ps, and the check fails:

.. code-block:: text

   check-views: compare: FAIL, op_ready: setup 226.1 ps in the wrapper, 271.1 ps at sign-off
   check-views: compare: FAIL, op_seg[0]: setup 220.5 ps in the wrapper, 265.5 ps at sign-off
   check-views: compare: FAIL, and 1600 more

Per port group, in ps (differences as wrapper less sign-off, and wrapper less delivered netlist under the same budgets):

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - count
     - worst, wrapper
     - worst, sign-off
     - less sign-off
     - over 5 ps
     - less netlist
   * - ``op_valid``
     - setup
     - 1
     - +18.5
     - +11.9
     - +6.6
     - 1
     - +0.4
   * - ``op_valid``
     - hold
     - 1
     - +42.4
     - +42.6
     - -0.1
     - 0
     - +0.1
   * - ``op_data``
     - setup
     - 768
     - +105.6
     - +104.1
     - -7.4 to +12.6
     - 29
     - -6.7 to +0.7
   * - ``op_data``
     - hold
     - 768
     - +27.2
     - +23.6
     - -2.5 to +8.9
     - 28
     - +0.1 to +6.1
   * - ``res_ready``
     - setup / hold
     - 1
     - +187.1 / +32.3
     - +185.0 / +29.5
     - +2.1 / +2.8
     - 0
     - +0.3 / +0.1
   * - ``op_ready``, ``op_seg``, ``res_valid``, ``res_last``, ``res_final``
     - setup
     - 6
     - +212.7
     - +258.0
     - -49.6 to -44.4
     - 6
     - +38.7 to +41.2
   * - same
     - hold
     - 6
     - +48.5
     - +74.8
     - -26.3 to -24.3
     - 6
     - +22.5 to +23.9
   * - ``res_data``
     - setup
     - 768
     - +181.8
     - +225.1
     - -51.4 to -39.1
     - 768
     - +36.7 to +42.9
   * - ``res_data``
     - hold
     - 768
     - +34.2
     - +61.8
     - -27.8 to -23.3
     - 768
     - +21.9 to +24.5
   * - ``csr_req``, ``csr_write``, ``csr_addr[15:2]``, ``csr_wdata[12:0]``
     - setup
     - 29
     - +1,531.5
     - +1,533.0
     - -1.6 to +0.8
     - 0
     - +0.3
   * - same
     - hold
     - 29
     - +11.0
     - +11.8
     - -0.8 to +0.2
     - 0
     - +0.1
   * - ``csr_ack``, ``csr_rdata``
     - setup
     - 33
     - +1,497.5
     - +1,500.2
     - -13.5 to -2.7
     - 32
     - +13.6 to +18.6
   * - same
     - hold
     - 33
     - +51.0
     - +55.3
     - -4.5 to -2.9
     - 0
     - +7.1 to +7.4
   * - ``scan_in``
     - setup
     - 21
     - +125.9
     - +121.8
     - -2.1 to +7.5
     - 2
     - -2.6 to +0.7
   * - ``scan_in``
     - hold
     - 21
     - +16.7
     - +15.0
     - -0.3 to +2.4
     - 0
     - +0.1 to +3.1

The netlist's figures leave out ``scan_in[15:0]``, which enter the tiles directly.

Tolerance
=========

The tolerance is 5 ps.
The hand-off SDC's reference pins lie within 2.8 ps of the sign-off's, and the Liberty's tables reproduce the delivered netlist's register port inputs within 0.3 ps, so a gap above 5 ps is a difference in what the views carry rather than in how they were read.
We did not widen it to the gaps found, which the integrating level has to know about.

Causes
======

Three causes account for the gaps:

- The sign-off times an output's required time from the reference pin's clock and credits the clock path that the output register shares with that pin (59.3 ps at ``op_ready`` at SS). An outside register shares none of it, so the wrapper is 23 to 51 ps under the sign-off at the stream outputs.
- The Liberty's clock-to-output arcs are shorter at SS and longer at FF than the delivered netlist's own paths, by 37 to 43 ps and 22 to 25 ps at the stream outputs and by 14 to 19 ps and 7 ps at the register port outputs. At ``op_ready`` the netlist's late arrival is 854.7 ps and the Liberty's 814.6 ps. With the derate of the clock paths set to 1.0 in a run like the netlist step, the netlist gives 825.5 ps, so 29 ps of the 40 ps is the 5% late derate of the launching clock path, and the remaining 11 ps was not traced.
- The views come from the flow's extraction and the sign-off times its own. The inputs follow the delivered netlist within 0.4 ps, ``op_data`` within 6.7 ps and ``scan_in`` within 3.1 ps, but lie up to 12.6 ps from the sign-off. At ``op_valid``, the tightest setup of the macro, the views show +18.5 ps against the sign-off's +11.9 ps.

The first makes the views pessimistic at the outputs, the second optimistic, and the third goes both ways.
Timed with the same budgets, the delivered netlist meets every port (worst +139.0 ps setup and +12.1 ps hold at ``res_data``), so the macro itself is not in question, but the Liberty overstates the output margins against it.
The flow's view scripts were left as they are.
Run h2 traced the three causes, changed the read-back's method and the hand-off's extraction, and its figures replace these.

Damaged views
=============

``make check-views-damaged`` copies the views with ``checks/views_damage.py``, which takes the setup arc of ``op_data[5]`` out of the SS Liberty and moves ``res_valid`` 1 um north in the LEF, runs the check on the copies, and passes only if it fails naming both:

.. code-block:: text

   check-views: ss Liberty: 2469 arcs of the interface found in build/views_damaged/views/bastia_attn_ss.lib
   check-views: views: FAIL, LEF: res_valid has a shape at (1.056, 1.0, 1.08, 1.084), off the south edge
   check-views: views: FAIL, ss Liberty: op_data[5] lacks its setup_rising arc from clk
   make[1]: *** [checks/views.mk:19: check-views] Error 1
   check-views-damaged: PASS, the check failed on both damaged views

With the TT Liberty missing from the views folder, the check stopped at once (``check-views: views: FAIL, cannot read .../bastia_attn_tt.lib``, exit 1).

Not checked
===========

- Shift mode: the Liberty models the functional mode alone, so the chain outputs and the shift budgets are not timed. ``scan_out`` is checked for its arcs only.
- TT is checked for pins and arcs only, and the resets for their arc only, since the interface gives them no budget.
- The GDS, the tile's netlist and SPEF and the shift SDC are not read, and the LEF is not compared with the GDS.
- The delivered netlist is timed with empty tiles, so it gives no figure for the tile chains' inputs, and its figures serve as a comparison only.
- The check compares with the sign-off's functional tables of t11, which ``VIEWS_SIGNOFF`` must point to where the sign-off folder is elsewhere.
