====
Runs
====

One row a run that decided something; each has a record beside this table.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps setup uncertainty, ideal clocks before the clock tree.
Area is the standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - t1
     - ``attn_tile``
     - detailed placement, no repair
     - -15.5
     - -11,440
     - not run
     - 8 gcell edges (trial global route)
     - not run
     - 36,057
     - 5,428
     - ``t1_first_placement.rst``
   * - t2
     - ``attn_tile``
     - detailed placement with repair
     - +3.6
     - 0
     - +0.7 (FF, scratch script)
     - not run
     - not run
     - 36,099
     - 5,658
     - ``t2_outline_and_feedthroughs.rst``
   * - t3
     - ``bastia_attn``
     - detailed placement with repair
     - +47.4
     - 0
     - not run
     - none (trial global route)
     - not run
     - 26,661 own, 16 tiles
     - 4,098 own (synthesis)
     - ``t3_top_placement.rst``

The sizing decision from the placed counts of t2 and t3 is in ``s1_sizing.rst``.
