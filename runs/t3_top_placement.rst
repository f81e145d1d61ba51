=============================
t3: first placement of the top
=============================

The top went through synthesis, floorplan, power grid, scan and placement with repair, with the 16 tiles as macros timed by the placed tile's slow view (estimated wires, ideal clocks, from t2).
Synthesis gave 21,662 cells of the top's own (4,098 um2), 10,265 of them flops, against the plan's 17,000 and the limit of 34,000.
Placement ended at 26,661 cells.

Timing at the slow corner with ideal clocks and estimated wires:

.. code-block:: text

   setup WNS 47.4 ps, TNS 0.0 ps
   g_tile[7].u_tile/bus_in_kv[5]      required 473.8   arrival 426.4   slack 47.4
   g_tile[7].u_tile/bus_in_ahead      required 504.7   arrival 443.1   slack 61.6

The worst paths are the operand bus from the ingress through the feedthroughs of tiles 0 to 6 into tile 7, as the plan expected.
They end at the tile's port budget of the view, so they show the top's share only; the flat timing of the whole span is a separate script.

The first try false-pathed ``scan_in`` and ``scan_out`` in functional mode.
The layout check then failed on 42 unconstrained endpoints: the 21 ``scan_out`` ports and the first scan input of each chain behind ``scan_in``.
The scan inputs now carry the tile's scan budget of 40% of the period (chain 20 on the register clock), and so do the outputs, whose chain returns cross 1,000 um of channel.
Timed in this mode, those returns missed by up to 515 ps (arrival 1,021 ps at ``scan_out[8]``), so only the outputs keep a false path, with the reason in the constraints: they carry no data in functional mode and are timed in shift.
Sign-off's constraint checks then asked for the scan budgets in ``signoff/bastia_attn.toml``, which now lists them.

.. list-table::
   :header-rows: 1

   * -
     - scan ports false-pathed
     - scan budgets, outputs false-pathed
   * - unconstrained endpoints
     - 42
     - 0
   * - setup WNS / TNS (ps)
     - +46.1 / 0
     - +47.4 / 0
   * - placed cells
     - 26,576
     - 26,661
   * - early sign-off
     - sdc failed (no budget for the scan ports)
     - PARTIAL, every run check passed

Global routing of the placed top, for its congestion table only, used 8.1% of the routing resource with no overflow.
Its tightest area is 116% of what detailed routing can fill, over 0.3% of the die, in the top logic region at the west end.
One input pin is 19 ps over its slew limit after placement repair; the clock tree and routing stages will repair it again.
The floorplan check passed every item: 16 tiles all R0, widest channel 9.936 um, outline 1,016.064 x 167.860 um (6.05 to 1).

Not run yet: hold, the clock tree, routing, and flat timing through the tiles.
