=====================================
c3: clock latency spread of the tile
=====================================

The routed tile's clock report gives latencies of 219 to 307 ps at SS (``finish_clock.rpt`` of t11, fall to fall), a spread of 88 ps in a tile of 57 x 162 um.
We measured every register's arrival on the same database (the tile of t11) with ``make report-clock-sinks``, which walks each register's clock pin back to the port and lists the cells on the way:

.. code-block:: text

   registers 5106
   SS arrival 237.7 to 258.8 ps, mean 247.5, deviation 2.8
   FF arrival 145.5 to 167.8 ps, mean 152.0, deviation 1.9
   gates  cells  registers  SS min  SS max  SS mean
       0     11          2   258.7   258.7    258.7
       1      8        124   237.7   247.4    241.2
       2      8       4980   240.5   258.8    247.7

Each arrival is the midpoint of the early and the late arrival, as the sign-off takes it for port skew.

Where the 88 ps comes from
==========================

- The register arrivals spread over 21 ps at SS (19 ps at FF), with a deviation of 2.8 ps. The sign-off's skew figure for the tile is 23 ps and its port skew 16 ps against a limit of 44 ps (t11).
- The clock report takes the early arrival of the earliest register and the late arrival of the latest, so both 5% derates widen it, with no reconvergence credit. The rising-edge figure is 217 to 283 ps, of which about 44 ps is derate.
- The 307 ps is the falling edge at ``ahead_q`` and ``stall_q``, the two registers of the tile that no clock gate drives. The tree builder balanced them against the gated registers with a chain of eight BUFx4 after a BUFx8, and those buffers are slower on a falling edge. Every register of the tile captures on the rising edge, so no check reads that figure.

The tree has the same depth almost everywhere: root buffer, tile gate, a buffer, the group or PE gate and three buffers to 4,980 registers. The 124 registers behind the tile gate alone (control, assignment and the PE rows' pass registers) arrive 6 ps earlier on average, and placement adds no trend along the tile: in bands of 20 um of height the mean arrival lies between 245.7 and 248.8 ps, and each band spreads over 13 to 21 ps by itself. The earliest registers (bin match, 38 um up) and the latest (mask assignment, 122 um up) both belong to the assignment logic, so the spread comes from the leaf buffers' loads and not from the tile's length.

Why it stands
=============

The worst setup paths of the tile are the result feedthroughs (``res_in[280]`` to ``res_out[328]``, +2.1 ps at sign-off), which have no register and no clock.
The register-to-port paths that follow (``scan_out[6]`` +2.9 ps, ``bus_out_q[17]`` +3.7 ps in the flow's extraction) launch within 11 ps of the mean arrival that the port budgets count from, and a tighter tree would give them at most that.
The two balancing chains are 16 BUFx4 in a tree that serves 5,106 registers, and the clock network takes 3.07 mW of the tile's 15.28 mW in the sustained run.
We leave the clock tree script as it is, because a rebuilt tree would move every register path of a tile that meets timing, for a gain that the worst paths do not see.

Not done: the clock tree was not rebuilt with another buffer list or skew bound to measure the gain directly.
