===========================
r3: release 1.1
===========================

Both levels ran ``signoff run signoff/NAME.toml --release`` on the build of run t16, in a clone of commit ebcc961 that stood beside the lock files, so that ``lock`` applied.
ebcc961 differs from t16's commit cf9fdab only in the rehearsal's script and in records; no input of the layout or the sign-off changed.
Each run wrote to its own output folder (``--out build/release/NAME``), so the top's ``levels`` check read the tile's whole run of t16, which passed on the same GDS and RTL.
The two ran side by side, the tile on 4 jobs and the top on 10.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS bastia_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - level
     - wall time
     - peak memory
     - record
   * - ``attn_tile``
     - 4,148 s
     - 7.2 GB
     - 25 of 25 figures within the record's bounds
   * - ``bastia_attn``
     - 4,419 s (DRC 4,406 s)
     - 10.0 GB
     - 26 of 26 figures within the record's bounds

The figures equal those of t16: tile setup +4.3 ps and hold +7.1 ps, top +15.0 ps and +9.0 ps, IR 0.31% and 1.35% on the worst rail.
At a release only the design's own testbench counts for mutants: the tile caught 100% of all and 85% of the control mutants (survivors 92, 98, 99), the top 96.7% and 80% (survivors 29, 93, 94, 97, 98), against bars of 85% and 70%.
As in t16, DRC judged the windows that the command samples (347 of 1,734 at the top) and LVS traced the metal to the cells' pins.

A first start of the top's run was stopped by the machine after 10 minutes, out of memory, while the tile's run, a rehearsal's sign-off and two timing sessions of c4 ran beside it; it gave no verdict, and the run above was started again from the beginning with nothing else beside it but the tile's run.

``make handoff`` in the same clone rebuilt nothing, since every view's inputs were those of t16, and ``make check-views`` read the views back there again in 316 s: ``views: PASS`` (1,675 port bits in the LEF and in the Liberty at SS, TT and FF, the budgets and reference pins of the hand-off constraints) and ``compare: PASS`` (all 3,254 port figures within 5 ps of the sign-off's), as in t16.
