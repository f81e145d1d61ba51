========================================
t2: derived outline and feedthrough fix
========================================

The floorplan script now solves the tile height and width together from the synthesized area at 58% starting utilization, so that the die keeps 6 to 1.
Cells and scan growth need 5,075 um2, or 8,749 um2 of core.
The tile is 57.024 x 161.730 um and the die 1,005.384 x 167.730 um.

The feedthrough inputs are driven by the repeater of the tile to the west, of the plan's BUFx8 to BUFx12 class, so the constraints now model them with BUFx8_ASAP7_75t_R.
On the t1 placement this alone took the worst feedthroughs from -9.4 and -8.7 ps to -0.1 and -0.3 ps.
Trial routes with extracted wires compared the repeater cells (slack of the result and bus feedthroughs, ps):

.. list-table::
   :header-rows: 1

   * - repeater
     - result lane
     - operand bus
   * - BUFx6f
     - +0.7
     - -0.4
   * - BUFx8
     - -6.4
     - -6.3
   * - BUFx12f
     - +1.5
     - +2.3
   * - BUFx16f
     - -1.6
     - -0.9

BUFx12f was kept, placed 30% of the way from the input pin rather than midway, which gained about 2 ps.
The router put 89% of the feedthrough wire on M4 and M6 without a layer rule.

Placement is split into a global stage (placement, scan stitching, port buffers, timing-driven placement) and a place stage (repair and legalization).
Repair in the same session as the first placement left the worst register path at +2.4 ps; from the saved global database it reached +21.5 ps, for a cause not found.

.. list-table::
   :header-rows: 1

   * -
     - t1
     - t2
   * - tile (um)
     - 63.504 x 145.000
     - 57.024 x 161.730
   * - setup WNS / TNS (ps)
     - -15.5 / -11,440
     - +3.6 / 0
   * - worst feedthrough (ps)
     - -9.4
     - +3.6
   * - worst register path (ps)
     - -15.5
     - +21.5
   * - placed cells
     - 36,057
     - 36,099

Hold at the fast corner with ideal clocks was +0.7 ps, measured by a scratch script that is not part of the flow.

Open after this run: a trial clock tree (latency about 210 ps) made every feedthrough fail by about 33 ps.
The port budgets count from the mean clock arrival, and the 5% derates take that arrival late at the input and early at the output with no common path to credit.
No repeater recovers that, so the reference of the feedthrough budgets has to be settled before the clock tree stage.
