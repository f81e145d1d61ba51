=====================================================================
h2: hand-off views with the chip's derates and the sign-off's arrivals
=====================================================================

Run h1 left 1,640 of 3,254 port figures of the hand-off views more than 5 ps from the top's sign-off, for three causes.
We traced each one to its source, changed the read-back where it modelled the integrating level wrongly and the hand-off where the views carried the wrong wires, and read back two sets of views with ``make check-views`` on 2 threads, in about 17 s each:

- the views of the t11 build, as delivered (called "t11 views" below);
- views written from t11's layout by ``make handoff`` as changed here ("new views"), on 2 threads in 1 min 45 s. This build folder linked t11's layout databases, and make was told with ``-o`` not to remake the layout files and the tile's views, so only the hand-off's own steps ran.

Both were compared with the endpoint tables of t11's functional sign-off, which is the sign-off of the same layout.

Derates in the model
====================

The sign-off derates cell and net delays by 0.95 early and 1.05 late, and the hand-off constraints carry the same two lines.
We wrote the SS model of t11 twice in the view script's session, once as delivered and once with every derate set to 1.0.
The clock-to-output arcs (early and late tables) and the clock tree path arcs came out identical, while the setup and hold arcs changed:

.. code-block:: text

   op_valid setup_rising, first row:  -123.69,-121.87,-120.04 (derated)   -169.9,-168.16,-166.42 (not derated)
   op_valid hold_rising, first row:    412.06,410.41,408.75  (derated)    372.63,370.9,369.16  (not derated)
   op_ready rising_edge, late:         787,806.62,938.11      (both)

So the model's delay arcs carry no derate at all, and its check arcs carry the derates of the paths inside.
In the wrapper, a derate of cell and net delays left the check arcs as they were and scaled the delay arcs and the clock driver:

.. code-block:: text

   op_valid, setup at SS, before:  4.3  893.2   clock network delay (propagated)   122.7  988.9   library setup time
   op_valid, setup at SS, after:   4.1  893.0   clock network delay (propagated)   122.7  988.6   library setup time

The remaining 11 ps at ``op_ready`` is the late derate of the data path, not the slew at the clock pin.
With the clock port undriven, as the view script leaves it, the routed top gives these times at SS:

.. list-table::
   :header-rows: 1

   * - ``op_ready``, late, SS
     - clock at the register
     - register to port
     - arrival
   * - not derated
     - 574.1 ps
     - 229.9 ps
     - 803.9 ps
   * - derated
     - 602.8 ps
     - 241.3 ps
     - 844.1 ps
   * - model's late arc at zero clock slew and 5 fF, interpolated
     -
     -
     - 803.9 ps

The 40 ps of h1 are therefore 29 ps of clock path and 11.4 ps of register and output buffers, both 5% late.
With the clock driven by ``BUFx4_ASAP7_75t_R`` in both the wrapper and the delivered netlist, the two agree within 0.6 ps at ``op_ready`` once the wrapper derates the arcs.

The integration notes now give the derates in a table of their own (On-chip variation), and the read-back applies them to cell and net delays in the wrapper.
The view script writes its models with the derates as before, and its comment now says which arcs hold them.
``checks/views.py`` also checks that the hand-off constraints carry the notes' derates.

Reference arrival of outputs
============================

h1 took the early SS arrival for an output's setup and credited no common path, since an outside register shares none.
The sign-off takes the late arrival instead, and credits nothing either.
Its report of ``csr_ack`` captures at the reference register with the same stage delays as the launching path:

.. code-block:: text

     1   15.3407    0.0148    0.0213    4.0268 ^ clkbuf_0_cfg_clk/Y (BUFx16f_ASAP7_75t_SL)
     ...
                    0.0231    0.0018    4.1292 ^ u_csr_cfg.csr_rdata[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0270    4.1022   clock uncertainty
                              0.0000    4.1022   clock reconvergence pessimism
                             -2.2000    1.9022   output external delay

The 129.2 ps at the reference register is its late arrival at SS (106.5 ps early).
Its input paths launch at the reference register late and capture early, and also credit no common path, although ``op_valid``'s path to ``u_ingress.op_ready`` shares the tree down to ``clkbuf_16_3__f_clk``.
The sign-off thus times the reference pin on the side of the derate of the check, whether its clock launches or captures:

- setup at SS: input max delay = late + budget, output max delay = budget - late;
- hold at FF: input min delay = early + min budget, output min delay = min budget - early.

The 59.3 ps "common path" of h1 came from the layout tool, which credits it when it times the hand-off constraints' reference pins itself.

We checked the rule on the delivered netlist with the sign-off's own parasitics and the sign-off's reference pins.
Timed early for output setup and late for output hold, without common path credit, every stream output lay -84.0 to -84.3 ps from the sign-off at setup, the spread at the SS reference register (633.8 - 549.7 ps), and -49.8 ps at hold, its late FF arrival less the early one at the sign-off's FF reference register ``u_egress.deskew_first[31]$_DFF_P_/CLK`` (417.6 - 367.9 ps).
With the rule above and the hand-off constraints' own reference registers, every output lies within 2.4 ps of the sign-off, and the rest is the SS reference register of ``clk``, whose late arrival is 2.1 ps earlier than the sign-off's.
The read-back and the integration notes now use the rule, for inputs and outputs alike.

Extraction
==========

h1 put the third cause down to vias without resistance in the flow's extraction.
That is not so: net by net, the router's SPEF of t11 has 0.976 of the sign-off's resistance (median of 59,370 nets, 10th and 90th percentile 0.963 and 0.988), while OpenROAD's extraction without the cut resistances has 0.618 of it.
The two differ in capacitance and in how they spread it:

.. list-table::
   :header-rows: 1

   * - router's SPEF against the sign-off's
     - clock nets (513)
     - signal nets (58,857)
   * - resistance, sum
     - 0.977
     - 0.984
   * - capacitance, sum
     - 1.103
     - 1.064
   * - capacitance to ground, sum (fF)
     - 2,442 against 1,777
     - 43,652 against 28,262
   * - coupling capacitance, sum (fF)
     - 265 against 676
     - 21,257 against 32,730

With more capacitance and the same resistance, the router's SPEF still gives the long trunk wires of the clock less delay (wire delay into each buffer's input on the way to ``u_ingress.op_ready``, in ps):

.. list-table::
   :header-rows: 1

   * - into
     - router's SPEF
     - sign-off's SPEF
   * - ``clkbuf_1_0_0_clk/A``
     - 11.21
     - 13.26
   * - ``clkbuf_2_0_0_clk/A``
     - 11.76
     - 13.92
   * - ``clkbuf_3_0_0_clk/A``
     - 12.04
     - 14.32
   * - ``clkbuf_6_0_0_clk/A``
     - 5.31
     - 6.95
   * - ``clkbuf_8_0__f_clk/A``
     - 12.96
     - 14.97
   * - ``clkbuf_9_0_0_clk/A``
     - 10.44
     - 12.11

The late arrival at the sign-off's reference register at SS is 615.3 ps with the router's SPEF, 617.5 ps with OpenROAD's extraction without cut resistances and 633.8 ps with the sign-off's.
Rerun on t11's final database, the router's extraction with a coupling threshold of 0.1 fF, a context of 5 layers, a coupling reach of 12 tracks or the LEF's resistances moved that arrival by 0.13 ps at most.
OpenROAD's extraction of t11's final DEF, with the platform's cut resistances set on the cut layers, gave a SPEF identical to the sign-off's SS SPEF but for its date line.

The hand-off now extracts the top that way (``flow/bastia_attn/handoff_spef.tcl``, ``flow/handoff.mk``), and the views and the hand-off constraints read that SPEF.
The tile's SPEF and views still come from the router's extraction, as the top's sign-off times the tiles by those views.

Results
=======

Port figures more than 5 ps from the sign-off, and the Liberty less the sign-off (ps), per port group:

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - h1
     - t11 views, derates and the rule
     - new views
   * - stream inputs (``op_valid``, ``op_data``, ``res_ready``)
     - setup
     - 30; -7.4 to +12.6
     - 20; -8.7 to +11.7
     - 39; -10.2 to +0.7
   * - same
     - hold
     - 28; -2.5 to +8.9
     - 20; -2.9 to +8.2
     - 6; -0.8 to +6.1
   * - stream outputs (``op_ready``, ``op_seg``, ``res_valid``, ``res_data``, ``res_last``, ``res_final``)
     - setup
     - 774; -51.4 to -39.1
     - 599; -10.5 to -0.3
     - 0; -1.5 to 0.0
   * - same
     - hold
     - 774; -27.8 to -23.3
     - 0; -1.6 to +2.8
     - 0; +0.3 to +0.8
   * - register port inputs
     - setup
     - 0; -1.6 to +0.8
     - 0; -1.8 to +0.6
     - 0; 0.0 to +0.1
   * - same
     - hold
     - 0; -0.8 to +0.2
     - 0; -1.0 to 0.0
     - 0; -0.8
   * - register port outputs (``csr_ack``, ``csr_rdata``)
     - setup
     - 32; -13.5 to -2.7
     - 1; -5.0 to +0.7
     - 0; -0.6 to -0.2
   * - same
     - hold
     - 0; -4.5 to -2.9
     - 0; +0.9 to +2.5
     - 0; +0.8
   * - chain inputs (``scan_in``)
     - setup
     - 2; -2.1 to +7.5
     - 1; -2.4 to +6.5
     - 0; -4.4 to +0.7
   * - same
     - hold
     - 0; -0.3 to +2.4
     - 0; -0.8 to +2.3
     - 0; -0.8 to +1.9
   * - all
     -
     - 1,640
     - 641
     - 45

The new views' reference pins (``u_packer.g_pair[8].u_pair.assignment[19]$_DFF_P_/CLK`` and ``u_csr_cfg.csr_rdata[11]$_DFF_P_/CLK``) lie within 0.7 ps of the sign-off's at SS and FF:

.. code-block:: text

   check-views: netlist: clk at u_packer.g_pair[8].u_pair.assignment[19]$_DFF_P_/CLK, SS: early 550.2344 ps, late 633.2360 ps
   check-views: netlist: clk at u_packer.g_pair[8].u_pair.assignment[19]$_DFF_P_/CLK, FF: early 367.1463 ps, late 419.1268 ps
   check-views: netlist: cfg_clk at u_csr_cfg.csr_rdata[11]$_DFF_P_/CLK, SS: early 106.4793 ps, late 129.1723 ps
   check-views: netlist: cfg_clk at u_csr_cfg.csr_rdata[11]$_DFF_P_/CLK, FF: early 68.5379 ps, late 81.1100 ps
   check-views: compare: FAIL, and 5 more

What is left
============

The check still fails on the new views, at 45 figures of 39 ``op_data`` bits, 39 at setup and 6 at hold.
Each is an input whose wire to its first cell inside the macro is long.
A Liberty pin is one lumped capacitance, and the driver is slower into it than into the real wire, so the Liberty shows less setup slack and more hold slack than the delivered netlist timed with the same SPEF:

.. list-table::
   :header-rows: 1

   * - pin capacitance
     - inputs
     - Liberty less netlist, setup
     - Liberty less netlist, hold
   * - below 5 fF
     - 544
     - down to -1.1 ps
     - up to +0.8 ps
   * - 5 to 10 fF
     - 194
     - down to -6.3 ps
     - up to +3.6 ps
   * - 10 to 20.4 fF
     - 66
     - down to -10.6 ps
     - up to +6.9 ps

All 39 bits have more than 9.7 fF, and ``op_data[72]`` (20.4 fF) is the worst, -10.2 ps at setup and +6.1 ps at hold against the sign-off.
``scan_in[18]`` (10.1 fF) stays within 4.4 ps.
In t11 views at ``op_data[86]``, the driver's delay to the pin is 19.3 ps into the wire in the netlist and 27.3 ps into the pin's 15.95 fF in the wrapper, and the wire itself adds 18.3 ps inside the arc.
No view of the kind delivered carries that, so the 45 figures stay as listed misses, and the tolerance was not widened.

Damaged views and bad notes
===========================

``checks/views_damage.py`` now also sets the late derate of the copied functional constraints to 1.0.
``make check-views-damaged`` on the new views:

.. code-block:: text

   check-views: views: FAIL, LEF: res_valid has a shape at (1.056, 1.0, 1.08, 1.084), off the south edge
   check-views: views: FAIL, ss Liberty: op_data[5] lacks its setup_rising arc from clk
   check-views: views: FAIL, hand-off constraints: late derate of cell delays 1.0, and the notes give 1.05
   check-views: views: FAIL, hand-off constraints: late derate of net delays 1.0, and the notes give 1.05
   check-views-damaged: PASS, the check failed on all three damaged views

The notes' derate table was seen to stop the check twice by hand, once with the section taken out (``has no section On-chip variation``) and once with a late derate of ``5%`` (``the late derate of cell delays, '5%', is no factor``), each with exit 1.

Not checked
===========

- No new layout and no new sign-off were run. The hand-off was rebuilt from t11's layout, whose sign-off extracted the same SPEF as the new hand-off, so its tables stand for the comparison.
- The tile's SPEF and views were not compared with the tile's sign-off.
- TT, the shift mode and the resets are checked as in h1, for pins and arcs only.
- The delivered netlist is timed with empty tiles, as in h1, so the tile chains' inputs have no netlist figure.
