=====================
s1: array size rule
=====================

The plan sets ``ARRAY_ROWS`` to the even value from 24 to 32 whose placed tiles plus the top come nearest 465,000 placed cells, counted as sign-off counts them (no fill, decap or tap).
The counts come from the first synthesis and the first placements of both levels at ``ARRAY_ROWS`` = 32.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells
     - run
   * - ``attn_tile``
     - 32,712
     - 36,099
     - t2
   * - ``bastia_attn``, own cells
     - 21,600
     - 26,576
     - t3

.. list-table::
   :header-rows: 1

   * - ``ARRAY_ROWS``
     - tiles
     - placed cells, tiles and top
     - against 465,000
   * - 24
     - 12
     - about 460,000
     - -1%
   * - 28
     - 14
     - about 532,000
     - +14%
   * - 32
     - 16
     - 604,160
     - +30%

The rule alone gives 24 rows.
We keep 32.
At 24 rows the 32 queries of a block run in two query groups, each with its own predict, exact and value passes, so a two-pass block takes about 740 cycles and a one-pass block about 470.
The specification's throughput limits (400 and 240 cycles a block) are fixed, and 24 rows would miss both, so the design is not shrunk to meet the size estimate.
Both levels stay inside their own cell limits (56,000 a tile and 34,000 for the top's own logic).

The tile is over its 28,000-cell estimate mainly in the PEs: about 26,700 of the synthesized cells, each PE holding 120 flops and four 5 by 5 multipliers with their adders.
The die grows to keep the 6:1 outline at 58% starting utilization (``t2``).
