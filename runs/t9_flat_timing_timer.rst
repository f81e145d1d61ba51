===============================================
t9: flat timing of the routed array, both modes
===============================================

The routed array was timed again as one netlist by ``checks/flat_timing.tcl``, now with the layout tool as the timer (``FLAT_TIMER`` in ``tools/checks.mk``) at four threads.
The layout is that of runs t6 and t7, the routed top and tile before the tile's change to one tie cell for each held output port, so the 644,056 cells and the inputs are the same as in t8.
We read the finish-stage netlists and SPEF of both levels from an earlier build, in place, with ``FLAT_CLOCKS=propagated``, as ``make signoff`` sets them.
The tile's SPEF was read once for each of the 16 instances with ``read_spef -path``.

Both modes passed: every group met setup at SS and hold at FF.

Results
=======

.. list-table::
   :header-rows: 1

   * - mode
     - group
     - setup at SS (ps)
     - hold at FF (ps)
     - hold at FF in t8 (ps)
   * - ``func``
     - whole design, WNS / TNS
     - +11.1 / 0
     - +8.0 / 0
     - +7.5 / 0
   * - ``func``
     - ingress to tile 7
     - +171.9
     - +177.7
     - +168.2
   * - ``func``
     - ingress to mid-array stage
     - +207.2
     - +141.5
     - +131.5
   * - ``func``
     - mid-array stage to tile 15
     - +232.1
     - +144.0
     - +139.5
   * - ``func``
     - stall to tiles 0 to 7
     - +237.5
     - +122.0
     - +120.4
   * - ``func``
     - stall into mid-array stage
     - +343.9
     - +233.9
     - +227.2
   * - ``func``
     - stall from mid-array stage to tiles 8 to 15
     - +255.2
     - +81.7
     - +80.5
   * - ``func``
     - lanes of tile 15 to mid-array stage
     - +200.0
     - +199.5
     - +189.1
   * - ``func``
     - lanes from mid-array stage to west end
     - +128.1
     - +186.0
     - +178.6
   * - ``shift``
     - whole design, WNS / TNS
     - +275.1 / 0
     - +8.0 / 0
     - not run
   * - ``shift``
     - scan chains between tiles
     - +9,260.6
     - +47.4
     - not run
   * - ``shift``
     - scan returns from tile 15
     - +4,491.3
     - +356.9
     - not run

Setup in ``func`` is within 0.9 ps of t8 on the same paths, from delays that differ by about 0.1 ps a stage.
The worst setup path is the same register pair inside a tile as in t8 (``u_merge.group_sum`` to ``u_merge.lane[23]``), reported in tile 0 where t8 named tile 11, because several tiles tie at +11.1 ps.
In ``shift`` the whole design's worst setup is the 888.9 ps limit between the two clocks (``u_ingress.op_ready``), and its worst hold is the same scan hop in ``u_ingress`` as in ``func`` (``bus_kv[414]`` to ``bus_kv[432]``).

Hold at FF differs from t8
==========================

Hold slack at FF came out 0.5 to 10.4 ps higher than in t8, on the same start and end points.
The reports show larger loads at FF, for example on the ingress to tile 7 path:

.. code-block:: text

   t8   2   11.8    9.6   16.2  438.8 v g_tile[1].u_tile/feedthrough_bus_in_kv_379/Y (BUFx12f_ASAP7_75t_SL)
   t9   2   12.8   10.1   17.1  455.6 v g_tile[1].u_tile/feedthrough_bus_in_kv_379/Y (BUFx12f_ASAP7_75t_SL)
   t8   1    0.6    6.5   19.9  555.1 v g_tile[7].u_tile/hold4207/Y (BUFx4_ASAP7_75t_R)
   t9   1    0.7    6.6   20.2  577.8 v g_tile[7].u_tile/hold4207/Y (BUFx4_ASAP7_75t_R)

The net behind ``hold4207`` has 0.137 fF of wire in the tile's SPEF and drives one flop D pin of 0.43 fF at SS and 0.54 fF at FF (falling), so the 0.6 fF of t8 is the SS pin plus the wire.
Where both corners share one SPEF, the script read it once without ``-corner``, and sta then loads the FF corner with the pin capacitances of the SS libraries.
We checked this on a netlist of three cells with a SPEF written by hand: sta gave 0.565 fF at FF after one ``read_spef`` and 0.678 fF after one read for each corner, and the layout tool gave 0.678 fF both ways.
The SS figures were right in both timers, which is why setup agrees.
The script now reads every SPEF once for each corner with ``-corner``, and the figures above are from that version (the run before the change gave the same figures to 0.1 ps).
The t8 hold figures are therefore low by up to 10 ps, and the whole design's hold is +8.0 ps, not +7.5 ps.

Run time
========

.. list-table::
   :header-rows: 1

   * - mode
     - timer
     - wall time
     - peak memory
   * - ``func``
     - layout tool (t9)
     - 66 s
     - 5.7 GB
   * - ``shift``
     - layout tool (t9)
     - 65 s
     - 5.7 GB
   * - ``func``
     - sta (t8)
     - about 25 min
     - 13 GB
   * - ``shift``
     - sta (t8)
     - not finished
     - not measured

Wall time and peak memory are from ``/usr/bin/time`` around ``make flat-timing`` with one mode each, at four threads on a shared machine.

Level parasitics
================

``FLAT_LEVEL`` runs the layout tool too.
On the placed DEFs of the same two levels it wrote each level's netlist and estimated SPEF in under 2 s, against 17 and 21 s for OpenROAD on the same inputs.
The netlists match OpenROAD's except for the order of the tile instances' pin connections, and the wire capacitance of every common net agrees within 0.001%.
The layout tool leaves out the nets of tie cells (1 in the tile, 1,286 in the top), which the check takes as constant.
Flat timing of these placed levels in ``func`` with ideal clocks passed with +21.5 ps setup and +0.6 ps hold.
These two steps were run by hand with the recipe's settings, not through ``make``, because the target would first have rebuilt the levels of this build.

Bad inputs
==========

The check failed as it should with the new timer on two bad inputs, each in ``func``:

- a top SPEF at FF that does not exist (``FLAT_TOP_SPEF_FF=.../missing.spef``) gave ``flat-timing: func: FAIL, top parasitics at FF .../missing.spef does not exist``;
- the top's placed netlist with the routed SPEF (``FLAT_TOP_NETLIST`` set to the level netlist above) gave ``flat-timing: func: FAIL, 64 drivers lack parasitics, such as _46689_/Y _47508_/Y ...``.

``make flat-timing`` ended with exit code 2 both times.

Not run
=======

- sta was not run again on the routed levels with the read for each corner, because it needs 13 GB. The cause of the hold difference was shown on the small netlist only.
- ``shift`` has no figure from sta to compare with.
- The layout after the tile's tie-cell change was not timed.
