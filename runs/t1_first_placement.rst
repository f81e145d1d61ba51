=============================
t1: first placement of a tile
=============================

The first full-size tile went through synthesis, floorplan, power grid, scan and timing-driven placement with no timing repair.
The RTL was a working copy from before the first RTL commit.

Synthesis gave 32,717 cells, 5,106 flops and 179 clock gates, 4,703 um2, against the plan's 28,000 cells and 4,300 um2.
At the planned height of 145 um and 58% starting utilization the tile came out 63.5 um wide, so the die would have been about 1,130 x 151 um, 7.5 to 1 instead of 6 to 1.

Placed timing missed by little, but on every feedthrough:

.. code-block:: text

   feedthrough outputs failing   1,476   worst -9.4 ps   total -11.24 ns
   register endpoints failing       27   worst -15.5 ps  total -0.20 ns
   worst path  g_row[1].g_column[6].u_pe.accumulator_low[0][8] -> u_merge.group_sum[1][1][18]  (22 cells)

Each feedthrough took about 54 ps from pin to pin against its 45 ps budget.
About 14 ps of that was the BUFx4 driving cell that the constraints put on the input, loading half a tile of wire.
A trial global route showed M4 at 62% and M6 at 70%, with 8 gcell edges overflowing.

Fixes taken into t2:

- the outline is derived for a 6:1 die rather than a fixed height;
- the feedthrough inputs are modelled with the driver that really feeds them, the neighbouring tile's repeater;
- the repeater cell and position are chosen from trial routes;
- timing repair is added at placement.
