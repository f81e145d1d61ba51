===========================
r2: release 1.0
===========================

Both levels ran ``signoff run signoff/NAME.toml --release`` on the build of run t12, in its clone of commit 0e7125c with the figures that t12 recorded in ``runs/signoff.csv``.
A release runs every check, allows nothing open, and compares the main figures with the record.
The two ran side by side, the tile on 3 jobs and the top on 10, beside CI.

.. code-block:: text

   SIGNOFF PASS attn_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bastia_attn: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - level
     - wall time
     - peak memory
     - record
   * - ``attn_tile``
     - 4,288 s (started 41 minutes before the top's, beside it)
     - 6.9 GB
     - 25 of 25 figures within the record's bounds
   * - ``bastia_attn``
     - 3,555 s (DRC 3,546 s)
     - 9.6 GB
     - 26 of 26 figures within the record's bounds

The figures equal those of t12.
``lock`` was not applicable, because the clone stood outside the project's home, where the lock files are; CI compares the project's copies of the limits with them on every landing, and the copies were brought up to date with the outline goals before t12.
As in t12, DRC judged the windows that the command samples (347 of 1,734 at the top, 36 of 102 in the tile), and LVS traced the metal to the cells' pins.
The mutant survivors are those of t12 (tile 92, 98, 99; top 29, 93, 94, 97, 98); the release allows them, since both levels are above their bars.
