=============================
t7: the tile signed off
=============================

The routed tile of t5, with the constant Q lanes, the unread top lane of ``res_in`` and ``test_mode`` listed in ``signoff/attn_tile.toml``, went through the full sign-off once more with ``--record``.
The RTL, the testbench with the corner cases of m1 and the flow were those of this commit.
The run took 58 minutes beside other work on the machine.

.. code-block:: text

   PASS  structure    7 of 7 items passed
           note: constant outputs that are listed: 16
           note: unread inputs that are listed: 49
   PASS  slack        30 of 30 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS attn_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals,
   faults, record

The lock check was not applicable in this run, because the folder it was run from had no copy of the specification's lock; the limits themselves were read from ``signoff/attn_tile.limits.toml``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, SS, worst (feedthrough ``res_in[280]`` to ``res_out[328]``)
     - +2.1 ps
     - 0
   * - setup slack, SS, register to register
     - +17.2 ps
     - 0
   * - hold slack, FF (``bus_in_kv[374]`` to ``entry_kv[374]``)
     - +7.7 ps
     - 0
   * - clock latency, skew, port skew at SS
     - 246 ps, 23 ps, 12 ps
     - port skew 44 ps
   * - clock slew at TT
     - 27.4 ps
     - 60 ps
   * - power, sustained run at TT
     - 15.28 mW (clock 3.07 mW, leakage 0.12 mW)
     -
   * - static IR drop, VDD and VSS
     - 0.29% and 0.37%
     - 1%
   * - lines and branches covered
     - 100% (188) and 100% (63)
     - 90%
   * - mutants caught, all and control
     - 100% and 85%
     - 85% and 70%
   * - placed cells, utilization, wire
     - 37,956, 67.0%, 288,147 um
     - 56,000 cells
   * - DRC
     - 0 (16,056 markers in the rules that stock blocks break too)
     -

The setup margin on the feedthroughs is thin: +2.1 ps at SS on a result lane.
The flat timing of the routed tile inside the top has not been run yet.
