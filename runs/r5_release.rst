===========================
r5: release 1.3
===========================

The tile and the ECO's top ran ``signoff run signoff/NAME.toml --release`` on the build of run t19, in the clone of t19 that stood beside the lock files, so that ``lock`` applied.
The clone was first brought to commit db40b93, which differs from t19's commit 01d5bfc only in comments of the ECO's configuration; no input of the layout or the sign-off changed.
Each run wrote to its own output folder, so the top's ``levels`` check read the tile's whole run of t19, which passed on the same GDS and RTL.
The tile ran on 6 jobs from 07:34 and the top on 8 from 07:45, side by side for most of the tile's run.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS bastia_attn_eco: 32 passed; not applicable: antenna, rebuilt

The tile took 23 min 30 s and the top 44 min.
The figures equal those of t19: tile setup +5.2 ps and hold +8.0 ps, top +44.8 ps and +2.7 ps, ``frozen`` with 0 changes on every kept item and layer, 0 cells added, removed, moved or resized and 25 nets rerouted.
At a release only the design's own testbench counts for mutants: the tile caught 100% of all and 85% of the control mutants, the top 96.7% and 80%, against bars of 85% and 70%.
As in t19, DRC judged the windows that the command samples and LVS traced the metal to the cells' pins.
The base top, release 1.2's layout, was not run with ``--release`` again; it passed its whole run in t19.
