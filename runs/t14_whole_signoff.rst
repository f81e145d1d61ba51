=========================================================
t13 and t14: make signoff whole with the gate rules in the sign-off
=========================================================

The clock gate rules (m3) became an extra testbench of both sign-off configurations, and two interface cases were added to the testbench (i2), so ``make signoff`` was run whole again, each time in a fresh clone with an empty build folder.
No design, constraint or flow file changed after t12, and both runs rebuilt the layouts of t12 DEF for DEF (``attn_tile/finish.def`` and ``bastia_attn/finish.def`` have the same SHA-256 as in t12).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it adds to t12
     - wall time
     - verdict
   * - t13
     - 0ad3c9d
     - the gate rules as each level's extra testbench
     - 1 h 10 min (06:27 to 07:37)
     - SIGNOFF PASS at both levels, every project check passed
   * - t14
     - 1ce2ab1
     - also the two register cases of i2 and the port monitor that counts beats taken after ``rst_n`` falls
     - 1 h 28 min (07:38 to 09:06)
     - SIGNOFF PASS at both levels, every project check passed

.. code-block:: text

   SIGNOFF PASS attn_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bastia_attn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: every level and check passed

``lock`` is not applicable in a clone outside the project's home, which holds no lock files to compare with; CI compares them on every landing.
``--record`` wrote ``runs/signoff.csv`` again in both runs, with the same figures as t12.

Steps of t14
============

.. list-table::
   :header-rows: 1

   * - step
     - start
     - wall
     - threads
     - peak memory
   * - tile synthesis, layout and views
     - 07:38:22
     - 166 s
     - 8
     - 1.4 GB
   * - top synthesis and layout
     - 07:41:08
     - 369 s
     - 8
     - 2.3 GB
   * - hand-off views
     - 07:47:16
     - 63 s
     - 8
     - 0.8 GB
   * - reset check, RTL
     - 07:48:20
     - 0.6 s
     - 4
     - 0.1 GB
   * - reset check, routed netlists
     - 07:48:20
     - 4.6 s
     - 4
     - 1.7 GB
   * - scan shift of both routed netlists
     - 07:48:25
     - 23 s
     - 4
     - 1.1 GB
   * - cell mix
     - 07:48:48
     - 13 s
     - 1
     - 0.5 GB
   * - power of the macro
     - 07:49:00
     - 582 s
     - 6
     - 6.6 GB
   * - flat timing, both modes
     - 07:58:42
     - 142 s
     - 4
     - 5.6 GB
   * - tile sign-off, beside the steps above
     - 07:41:08
     - 1,893 s
     - 8 jobs
     - 7.0 GB
   * - top sign-off, after the tile's
     - 08:12:41
     - 3,183 s
     - 12 jobs
     - 9.4 GB
   * - IR drop of both levels
     - 09:05:44
     - 0.2 s
     - 1
     - -
   * - read-back of the hand-off views
     - 09:05:44
     - 12 s
     - 2
     - 0.9 GB

The top's DRC took 3,174 s of its sign-off, on the 347 of 1,734 windows that the command samples.

Figures that changed
====================

Every layout figure of t12 stands: setup, hold, IR drop, DRC, LVS, the outline, the cell counts, the macro's power and the read-back of the views came out the same.
What the testbench changes moved:

.. list-table::
   :header-rows: 1

   * - figure
     - t12
     - t14
   * - mutants caught, tile, all / control
     - 100% / 85%
     - 100% / 100% (the design's own testbench alone 100% / 85%)
   * - mutants caught, top, all / control
     - 96.7% / 80%
     - 100% / 95%, survivor 93 (the design's own testbench alone 96.7% / 80%)
   * - coverage, lines and branches, both levels
     - 100% / 100%
     - 100% / 100%
   * - the testbench's 11 runs (the sign-off's ``rtl_simulation_s``), tile / top
     - 27.3 s / 26.0 s
     - 23.3 s / 26.9 s
   * - tile sign-off, wall time
     - 1,933 s
     - 1,893 s
   * - top sign-off, wall time
     - 3,022 s
     - 3,183 s

The extra testbench counts for coverage and mutants but not at a release, so a release on this build would judge the mutants by the design's own testbench, as in r2; no release run was made on t14.
