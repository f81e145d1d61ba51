===========================
r4: release 1.2
===========================

Both levels ran ``signoff run signoff/NAME.toml --release`` on the build of run t17, in a clone of commit 64b26f0 that stood beside the lock files, so that ``lock`` applied.
64b26f0 differs from t17's commit 7698e9a only in records, documents and pictures; no input of the layout or the sign-off changed.
Each run wrote to its own output folder (``--out build/release/NAME``), so the top's ``levels`` check read the tile's whole run of t17, which passed on the same GDS and RTL.
The two ran side by side, the tile on 4 jobs and the top on 10, from 02:13.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS bastia_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - level
     - wall time
     - peak memory
     - record
   * - ``attn_tile``
     - 37 min 30 s
     - 7.2 GB
     - 25 of 25 figures within the record's bounds
   * - ``bastia_attn``
     - 31 min 19 s
     - 9.6 GB
     - 26 of 26 figures within the record's bounds

The figures equal those of t17: tile setup +5.2 ps and hold +8.0 ps, top +44.8 ps and +3.1 ps.
At a release only the design's own testbench counts for mutants: the tile caught 100% of all and 85% of the control mutants, the top 96.7% and 80%, against bars of 85% and 70%, with the survivors of r3 (tile 92, 98, 99; top 29, 93, 94, 97, 98).
As in t17, DRC judged the windows that the command samples (347 of 1,734 at the top) and LVS traced the metal to the cells' pins.

``make handoff`` in the same clone then ran the extraction, ECO and hold stages of both levels again, because their make rules went by file dates and the clone's files were newer than the build's; the stages gave the same databases, so the finish stage and every view were left as they were (the final DEFs of both levels are those of t17 byte for byte).
The rules now go by content (commit 6941f30), and a second call after touching ``flow/extract_rc.tcl`` rebuilt nothing.
``make check-views`` then read the views back in that clone: ``views: PASS`` (1,675 port bits in the LEF and in the Liberty at SS, TT and FF, the budgets and reference pins of the hand-off constraints, the release named in the Liberty and the LEF) and ``compare: PASS`` (all 3,254 port figures within 5 ps of the sign-off's).
The hand-off GDS files carry their labels, ``bastia_attn release 1.2`` and ``attn_tile release 1.2``.
