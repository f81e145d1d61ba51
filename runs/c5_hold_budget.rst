====================================================
c5: the hold budget of release 1.1's port groups
====================================================

This record measures where the hold padding of release 1.1 comes from and how much of it each group of paths needs, the figures of the plan's Hold budget section.
Nothing in the design or the flow changed for it.

Build
=====

The layouts were built again by ``make doc-pictures`` in an empty build folder from the flow of release 1.1 (main at 5a68b1f, whose design, constraints and layout scripts equal ebcc961's), on a new machine.
They repeat t16's: the routed top holds 9,007 hold buffers, with the same counts by cone as record c4 gave before the fix below (2,818 and 3,167 in the ``op_data`` cones, 2,928 elsewhere), and the tile 1,339.

How
===

``make report-hold-budget`` (``checks/hold_budget.mk``, ``checks/hold_budget.tcl``):

- extracts each level's final DEF as the sign-off extracts it (``flow/extract_rc.tcl``: OpenROAD's extraction with the platform's rules and the cuts' resistance in ohms, run h2);
- times each level at one corner in a session of its own, FF and SS, in the functional mode, with propagated clocks, the kit's libraries of that corner and, at the top, the tile's view of that corner;
- takes the worst hold path of each endpoint of every port group, and of every register's scan input and data input from a register, and splits it into the launch and capture clock arrivals, their gap, the part of the gap that the 5% derates make (0.05 times each underated arrival), the rest (skew), the hold time, the uncertainty, the common-path credit, the delay of hold buffers (cells named ``hold<N>``) and of the other cells;
- gives need, the path's slack less its padding, and counts the hold buffers that each group needs at the level's margin (3 ps at the top, 8 ps in the tile), one chain a pin for an input, for a buffer of 12.8 or 16.2 ps.

The two delays are the median delays at FF of the repair's two buffers in release 1.1's final top, measured in a session of the FF libraries with the sign-off's extraction over all 9,007 hold buffers: ``BUFx2_ASAP7_75t_R`` 12.8 ps (10th and 90th percentile 11.1 and 16.8 ps, 5,368 cells) and ``BUFx4_ASAP7_75t_R`` 16.2 ps (15.3 and 20.3 ps, 3,639 cells).
The tile holds 949 and 390 of them.

The report fails on a group that matches nothing (seen with the tile's database read as the top: ``group op_data matches nothing``), on a margin that is not a number (seen), on a missing file and on a path line that does not parse.

Results at FF
=============

Medians in ps; worst is the least need of the group.

.. code-block:: text

   bastia_attn, margin 3 ps    paths  launch capture  gap derate  skew  hold   pad logic slack   need  worst  BUFx2  BUFx4
   op_data>register             1536   372.4   428.5 56.1   40.0  16.1   5.5  97.5  14.4  42.3  -54.9  -66.2   3797   3024
   op_valid>register              20   372.4   433.6 61.2   40.2  20.9   3.6  41.6  72.2  47.8    3.8  -24.4      3      2
   res_ready>register              1   372.4   427.5 55.1   40.0  15.2   4.4 101.7  14.8  48.9  -52.8  -52.8      5      4
   csr>register                   31    67.3    78.7 11.4    7.3   4.1   3.3  28.1   9.1  18.4  -13.5  -15.1     56     48
   scan_in>register               21   372.4   273.0 -99.4  32.6 -132.0 94.1  22.9  13.4  21.4    3.0  -63.7     26     24
   scan hops                   10328   372.9   426.6 53.9   40.0  14.1   6.4   0.0  39.3  24.0   22.0  -20.4    433    396
   register to data input       8696   371.4   426.2 54.6   39.8  14.7   1.5   0.0  66.9  48.7   47.2   -2.6     12     12

   attn_tile, margin 8 ps      paths  launch capture  gap derate  skew  hold   pad logic slack   need  worst  BUFx2  BUFx4
   bus_in>register               532     0.0   154.9 10.9    7.4   3.5   7.9  28.8  13.5  14.8  -12.8  -18.0   1065    974
   south>register                145     0.0   158.0 14.0    7.5   6.5   5.3   0.0  80.6  54.5   54.4  -25.3     19     18
   scan_in>register               16     0.0   157.4 13.4    7.5   5.9   7.8  49.8  14.0  34.8  -15.2  -22.0     37     30
   scan hops                    5138   132.0   156.4 24.5   14.4  10.1   3.8   0.0  46.4  32.3   32.2   -9.0     61     60
   register to data input       4557   131.7   156.6 25.0   14.4  10.7   3.5   0.0  78.0  57.9   57.9   16.9      0      0

At the top an input's launch is the reference register's early arrival and its external delay 0; in the tile the launch clock is ideal and the external delay is the mean arrival, 144.0 ps, so the gap there is the capture arrival less that mean.
A scan hop's and a register path's gap is mostly credited back on the common path (52.0 and 36.0 ps of the top's 53.9 and 54.6 ps at the median).
The feedthroughs of the tile, every output of both levels and the register port's outputs need no padding (their least need is +8.6 ps or more, with none inserted).

Summed, the top needs 4,332 buffers of 12.8 ps or 3,510 of 16.2 ps, and holds 9,007; the tile needs 1,182 or 1,082 and holds 1,339.

At SS the top's entry registers have a gap of 83.9 ps, 58.6 ps of derate and 25.4 ps of skew, so the tree at SS is 1.46 times its length at FF (544.4 against 372.4 ps at the reference register).
In a session at SS with the same extraction, the worst ``op_data`` setup path has +90.7 ps, the entry registers' paths into the skid's read side +496.0 ps, and their worst hold at FF +16.1 ps (``u_ingress.bus_kv[36]``).

The hold cone count
===================

``checks/hold_cone.py`` of record c4 stopped a pin's own chain at the first cell that was not a hold buffer, so every buffer behind the input buffer counted as after the pin's first fan-out, also where one chain served both entry registers.
The chain now runs through every buffer of a single load, the input buffer among them, up to the first net with two loads.
On release 1.1's top it gives 3,251 hold buffers on the pins' own chains and 2,734 after their first fan-out, where c4 gave 2,818 and 3,167; the cones' total of 6,079 is the same.
t14's database was not rebuilt, so its split in c4 was not counted again.

Not run here: the budget in the shift mode (the layout's ECO and hold stages time the shift mode at FF beside the functional one), and the typical corner.
