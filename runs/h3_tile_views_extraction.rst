=======================================================
h3: the tile's view and flat timing on the sign-off's extraction
=======================================================

The top's layout and sign-off time the 16 tiles by the tile's timing views, and ``make flat-timing`` times both levels, all from the router's extraction of each level.
The sign-off extracts each routed level again, with the kit's cut resistances (``parasitics/SS.spef`` of each level's sign-off folder), and at the top that extraction gave the clock trunk 15 to 25% more wire delay than the router's (h2).
This run asks the same of the tile and of the whole macro, on the build of t12 (layout of commit 0e7125c), and changes no design or flow file.

What was run
============

- ``make report-tile-views-extraction``: ``checks/tile_views_extraction.tcl`` writes the tile's slow view again, in a session of its own, with the view's own constraints and propagated clock but the sign-off's SPEF of the tile, and ``checks/lib_compare.py`` compares it with the view that the top uses, table by table (the other model's tables read at the reference's index points, bilinear).
- ``make flat-timing-signoff-rc``: the flat timing of both routed netlists, in the functional mode, with the sign-off's SPEF of each level at SS and FF in place of the router's.

Both read only the sign-off's folders and rebuild nothing.

Tile view
=========

14,600 tables of 3,135 pins compared, none missing on either side; 5,453 tables have a point more than 5 ps away.
The differences below are the largest of each table over all its points (so they include the tables' far corners of slew and load), summarised by arc; positive means the sign-off's extraction gives more.

.. list-table::
   :header-rows: 1

   * - arcs
     - tables
     - largest difference, range (ps)
     - mean (ps)
   * - feedthroughs ``bus_in_* -> bus_out_*`` and ``res_in -> res_out``, delay
     - 5,904
     - +0.4 to +6.3
     - +0.9 to +2.3
   * - the same, output transition
     - 5,904
     - +2.0 to +20.3
     - +4.6 to +8.4
   * - ``clk -> res_out`` (the lane register), delay
     - 192
     - -12.5 to -1.7
     - -7.3 and -6.9
   * - ``clk -> res_out``, output transition
     - 192
     - +0.2 to +14.6
     - +4.3 and +5.3
   * - ``clk -> scan_out``, delay
     - 64
     - -6.9 to -1.8
     - -3.4 and -3.3
   * - setup of the bus, parameter and scan inputs
     - 1,134
     - -4.0 to +7.3
     - +0.3 to +3.6
   * - hold of the same inputs
     - 1,134
     - -6.8 to +3.4
     - -3.2 to -0.4
   * - ``reset`` setup / hold
     - 4
     - -10.3 / +3.1
     -
   * - clock tree path (insertion), max / min
     - 4
     - -2.2 to -0.2
     -
   * - pin capacitance
     - 3,135 pins
     - down to -1.57 fF
     -

So the sign-off's extraction makes every feedthrough about 2 ps slower per tile and its output edge slower, and the lane and scan outputs a few ps earlier.
A bus input crosses up to seven tiles before the one that takes it, so the views hide about 14 ps on the longest bus span at SS.

Flat timing
===========

.. code-block:: text

   flat-timing: func, whole design, setup at SS: WNS 16.8 ps, TNS 0.0 ps
   flat-timing: func, whole design, hold at FF: WNS 8.2 ps, TNS 0.0 ps
   flat-timing: func: PASS, 8 groups and the whole design met setup at SS and hold at FF

With the router's extraction of both levels (t12) the same check gave +11.1 ps and +8.4 ps.
The macro therefore meets setup and hold on the sign-off's extraction of both levels too, with 5.7 ps more setup margin and 0.2 ps less hold margin; the bus and lane spans that the views flatter have 133 ps and more of setup slack in every group of the check.

Checks of the comparison
========================

``checks/lib_compare.py`` compared the view with itself at a tolerance of 0.001 ps (14,600 tables, none off, PASS), and failed on a copy of the sign-off-extracted view with one timing arc of ``bus_out_valid`` renamed (``pin bus_out_valid arc ... only in the reference``, FAIL).
With ``--report-only`` it counts the tables beyond its tolerance without failing, and fails only on a missing pin, arc or table or a line that it cannot read.

Not run or left out
===================

- Only the slow view was written again; the typical and fast views, and the shift mode of the flat check, were not.
- The top's sign-off still times the tiles by the views from the router's extraction, and the hand-off's tile SPEF is the router's; the differences above are reported by ``make report-tile-views-extraction`` and not judged.
- Neither target is part of ``make signoff``.
