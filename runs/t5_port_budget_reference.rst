==============================================
t5: port budgets against the mean clock arrival
==============================================

The first clock tree on the t2 placement made every feedthrough fail.
The port budgets were set with ``at_mean_arrival``, which names a reference pin, the register clock pin nearest the mean arrival.
Behind a propagated tree the timer takes that pin's arrival late at the launch (input delay) and early at the capture (output delay), and gives no common-path credit between two port delays.
A feedthrough passes no register of the tile, yet it paid the 5% derates of the whole tree, about a tenth of the latency.

.. code-block:: text

   bus_in_ahead -> bus_out_ahead, SS, tree of this run, old constraints
     276.0   clock network delay (propagated)     launch, late
     405.0   input external delay
     228.5   clock network delay (propagated)     capture, early
    -411.9   output external delay
     -43.5   slack (VIOLATED)

No repeater recovers 48 ps out of a 45 ps budget.
The budgets are now set on the clock's edge and moved by ``mean_clock_arrival``, the same mean that sign-off restates port delays against, so the figures of the plan stand unchanged.
The feedthrough window is then exactly its 45 ps at every corner, and a register path on a port still sees its own clock pin with its derate.
Before the tree the mean is 0, so synthesis and placement are unchanged.

The mean differs by corner (252 ps at SS, 154 ps at FF on this tree), and the port delays of one mode cannot.
The layout stages after placement therefore time SS and FF in two scenes, each with its own mode, and read the constraints once for each with ``timing_scene`` naming the scene.
The shift mode is set the same way.

Both figures are from one session on the same tree (``cts.odb``, SS, placement estimates, clock wires on M5):

.. list-table::
   :header-rows: 1

   * -
     - reference pin
     - mean as a number
   * - setup WNS / TNS (ps)
     - -43.5 / -61,928
     - +4.0 / 0
   * - worst feedthrough, operand bus (ps)
     - -43.5
     - +4.0
   * - worst feedthrough, result lane (ps)
     - -43.3
     - +4.1
   * - ``res_out[0]``, own lane (ps)
     - +223.9
     - +226.7
   * - ``bus_in_q[0]`` to ``entry_q[0]`` (ps)
     - +285.1
     - +308.9
   * - hold, SS (ps)
     - -24.0
     - +22.6

The earlier trial tree (RVT buffers, mean 354 ps) failed the same paths by 49.7 ps.
Sign-off restates the new port delays against its own mean and holds them to the plan's budgets within 1% of the mean; its port check passed in the full run of ``t5_routed_tile.rst``.
