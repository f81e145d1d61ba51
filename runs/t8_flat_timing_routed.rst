=====================================
t8: flat timing of the routed array
=====================================

The routed tile (t7) and the routed top (t6) were timed as one netlist by ``checks/flat_timing.tcl``, with the final netlists of both levels, each level's extracted SPEF (the tile's read once for each of the 16 instances) and propagated clocks.
The run was ``make flat-timing`` with ``FLAT_CLOCKS=propagated`` and the finish-stage netlists and SPEF of both levels, as ``make signoff`` gives them.
Fill and tap cells in the netlists have no timing view and were read as black boxes.

``func`` passed: every group met setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS (ps)
     - hold at FF (ps)
   * - whole design, WNS / TNS
     - +11.1 / 0
     - +7.5 / 0
   * - ingress to tile 7
     - +172.8
     - +168.2
   * - ingress to mid-array stage
     - +207.4
     - +131.5
   * - mid-array stage to tile 15
     - +232.3
     - +139.5
   * - stall to tiles 0 to 7
     - +237.5
     - +120.4
   * - stall into mid-array stage
     - +344.2
     - +227.2
   * - stall from mid-array stage to tiles 8 to 15
     - +255.4
     - +80.5
   * - lanes of tile 15 to mid-array stage
     - +200.3
     - +189.1
   * - lanes from mid-array stage to west end
     - +128.5
     - +178.6

The whole design's setup slack in flat timing, +11.1 ps, is below the top's +22.6 ps against the tiles' views and the tile's own +17.2 ps register to register, because flat timing sees both levels' clock trees and wires at once.
Hold is +7.5 ps, against +7.7 ps in the tile alone.

The session of ``func`` took about 25 minutes at four threads and 13 GB.
The ``shift`` mode had not finished when this record was written, so it has no verdict here.
