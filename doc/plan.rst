=====================
Bastia-ATTN plan
=====================

Bastia-ATTN is the packed sparse-attention array of the transformer inference accelerator.
It takes one attention block of 32 queries by 64 keys at head dimension 64, predicts which keys matter for each query from the upper nibbles of Q and K, packs the marked keys of each query pair onto two rows of 16 processing elements (PEs), computes exact scores and weights for the marked keys only, and streams out the weighted sums of V and the weight sums.
The vector unit behind it adds the passes and normalizes.

The array is hardened on ASAP7 at 1.125 GHz as one top level, ``bastia_attn``, that places 16 copies of one hardened tile, ``attn_tile``, in a row from west to east.
The accelerator carries eight such arrays.
The ports, the registers and their protocols are in ``interface.rst``.
The findings of the design review and their fixes are in ``design_review.rst``.

Block function
==============

This section is bit-exact.
The reference model (``model/attn_model.py``) and the testbench's own checker are written from it.

Operands
--------

A block holds ``Q[q][d]``, ``K[k][d]`` and ``V[k][d]`` for queries q = 0..31, keys k = 0..63 and dimensions d = 0..63, all signed 8-bit.
Two registers set the block parameters: ``margin`` (13 bits, unsigned) and ``shift`` (5 bits, unsigned).
Both are sampled when the block's first predict beat is accepted and hold for all passes of that block.
A register write made while a block runs applies from the next block.

Predict
-------

With ``hi(x) = x >>> 4`` (arithmetic shift, -8 to 7), the predicted score is

.. code-block:: text

   P[q][k] = sum over d of hi(Q[q][d]) * hi(K[k][d])

P lies in -3584 to 4096 and is held in 14-bit signed accumulators, so it never wraps.
The row maximum is ``M[q] = max over k of P[q][k]``.
Key k is marked for query q when ``P[q][k] >= M[q] - margin``, computed without overflow.
The key at the maximum is always marked, so every query has at least one mark.

Sub-rows and packing
--------------------

Query pair t (queries 2t and 2t+1) belongs to tile t.
Each query's 64 mask bits are split into four sub-rows of 16 keys, sub-row s holding keys 16s to 16s+15, and column j of sub-row s is key 16s+j.
The pair's eight sub-rows are numbered ``n = 4r + s``, where r = 0 for query 2t and 1 for query 2t+1.

The sub-rows are placed into bins b = 0..7, where bin b is row ``b mod 2`` of pass ``b div 2``.
In the order n = 0..7, an empty sub-row (no mark) is given bin 0 and takes no room.
A non-empty sub-row goes to the lowest bin that holds fewer than four sub-rows and has no marked column in common with it.
Eight bins always suffice.
The tile needs ``max(b) div 2 + 1`` passes, and the block needs as many passes as its fullest tile, one to four.

Because the sub-rows of one bin share no marked column, each PE column j of a bin serves at most one marked key.
PE (r, j) of tile t serves in pass p the sub-row n of bin ``2p + r`` whose bit j is marked, if there is one.
Its query is ``2t + (n div 4)`` and its key is ``16 (n mod 4) + j``.
A PE that serves no key in a pass is idle in it.

Exact score and weight
----------------------

For each marked key k of query q:

.. code-block:: text

   S = sum over d of Q[q][d] * K[k][d]          (24-bit signed; |S| <= 2^20)
   R = 256 * M[q]
   x = max(R - S, 0)
   u = x >> shift
   w = 0                                        if u >= 256
   w = TABLE[u mod 16] >> (u div 16)            otherwise

``TABLE[i] = round(255 * 2^(-i/16))``:

.. code-block:: text

   255 244 234 224 214 205 197 188 180 173 165 158 152 145 139 133

w is an unsigned 8-bit weight, and an unmarked key has no weight.
Because ``S - 256 P`` can reach -3,615 per dimension, a shift of 10 or less can give every key of a row a weight of 0.
Such a query then sends a weight sum of 0 and sums of 0, unchanged.
The vector unit must treat a zero weight sum as its own case.

Value pass and results
----------------------

For pass p and query q, over the marked keys k that pass p serves for q:

.. code-block:: text

   O[p][q][d] = sum of w[q][k] * V[k][d]        (24-bit two's complement; |O| < 2^23)
   W[p][q]    = sum of w[q][k]                  (16-bit unsigned; at most 16,320)

A query with no sub-row in pass p has O = 0 and W = 0 in that pass.
Each pass sends 64 sum beats in the order d = 0..63, lane q carrying ``O[p][q][d]``, and then one weight-sum beat, lane q carrying ``W[p][q]`` zero-extended to 24 bits.
The sums of all passes of a query add up to the full unnormalized sum over its marked keys, and the weight sums to the full weight sum.

Partition and data flow
=======================

Each tile holds two rows of 16 PEs, the operand selects, one row unit per row (row maximum, marks and the exponent conversion of the weights), the mask store and assignment decode, the merge, and the buffered feedthroughs of the operand bus and the result lanes.
The top holds the ingress, the sequencer, the mask collection and the packer, the config injection, the mid-array stage, the result deskew and egress, the stall stages, the register file with its crossing, and the reset synchronizers.

PE (r, j) of tile t serves query 2t+r in the predict pass, and column j of its bin's sub-rows in the exact and value passes.
In predict it forms four nibble products per beat, ``hi(Q[2t+r][d]) * hi(K[j+16i][d])`` for i = 0..3, and accumulates four predicted scores.
In an exact pass the same four nibble multipliers form the 8 by 8 product of Q and K from its nibble products, and the score accumulates in a one-cycle loop.
In a value pass they form the product of the weight and V.
An idle PE holds its multiplier inputs and its clocks stay off.

Operand bus
-----------

The top turns the operand stream into beats on a 772-bit bus that crosses every tile.
A beat has a kind, a valid bit and a look-ahead valid that runs one cycle ahead of valid, so every gate enable in a tile comes from a local flop.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``valid``
     - 1
     - a beat is on the bus in this cycle
   * - ``ahead``
     - 1
     - a beat will be on the bus in the next cycle (the next cycle's ``valid``)
   * - ``kind``
     - 2
     - 0 predict, 1 config, 2 exact, 3 value
   * - ``q``
     - 256
     - Q lanes, byte q at bits 8q+7:8q (query pair t at bits 16t+15:16t)
   * - ``kv``
     - 512
     - K or V lanes, byte k at bits 8k+7:8k

Tile t takes its own Q pair from ``bus_in_q[15:0]`` and passes ``bus_in_q[255:16]`` on as ``bus_out_q[239:0]``, with ``bus_out_q[255:240]`` zero, so every copy is the same.
``valid``, ``ahead``, ``kind`` and ``kv`` pass through unchanged.
The tile captures only its Q pair, the 512 K/V bits, ``valid`` and ``kind`` in its entry register.

Q lanes hold their last value during value beats, and the bus registers load only for valid beats, to keep the bus quiet.

Config beats carry each pair's bin numbers on the Q lanes.
For tile t, the 24-bit assignment ``a`` holds the bin of sub-row n at ``a[3n+2:3n]``.
Config beat 0 carries ``a[15:0]`` and config beat 1 carries ``{8'b0, a[23:16]}``, both at the pair's ``q[16t+15:16t]``.

Result lanes
------------

The result lanes run from east to west through the tiles.
Tile t drives lane 0 (48 bits) of ``res_out`` from a register, bits 23:0 for query 2t and 47:24 for query 2t+1, and passes ``res_in[719:0]`` on as ``res_out[767:48]``.
At the west end, lane t of the 768 bits is tile t's, so query q sits at bits 24q+23:24q, as on ``res_data``.
The lanes carry no valid bit: the sequencer knows when each tile drives a mask, sum or weight-sum beat.

After each predict segment, a tile sends its 128 mask bits ``m = {mask[2t+1][63:0], mask[2t][63:0]}`` on lane 0 in three consecutive beats, beat i carrying ``m[48i+47:48i]``, zero-filled.

Tile contract
-------------

Counting only cycles without stall, in the tile's own time (a beat is at ``bus_in`` in the cycle before the entry register captures it):

.. list-table::
   :header-rows: 1

   * - event
     - rule
   * - mask beats
     - lane 0 carries mask beat i in cycle ``c63 + TILE_MASK_LATENCY + i``, where c63 is the cycle of predict beat 63
   * - config beats
     - two config beats follow the last mask beat, in any cycles
   * - exact beats
     - the first exact beat of a pass comes at least ``TILE_EXACT_AFTER_CONFIG`` cycles after config beat 1
   * - value beats
     - the first value beat of a pass comes at least ``TILE_VALUE_AFTER_EXACT`` cycles after exact beat 63
   * - sum beats
     - lane 0 carries sum beat d in cycle ``v_d + TILE_SUM_LATENCY``
   * - weight-sum beat
     - lane 0 carries it one cycle after sum beat 63
   * - next segment
     - an exact beat of the next pass, or a predict beat of the next block, may follow value beat 63 in the next cycle

Beats of one segment may have gaps between them.
The constants stand in ``rtl/attn_pkg.sv``, which both levels read.
``TILE_VALUE_AFTER_EXACT`` is at most 8 to keep the block budget.
As built, ``TILE_MASK_LATENCY`` is 12, ``TILE_EXACT_AFTER_CONFIG`` 1, ``TILE_VALUE_AFTER_EXACT`` 8 and ``TILE_SUM_LATENCY`` 6.

Tile pipeline
-------------

A beat is taken into the entry register in the cycle after it stands at ``bus_in``, and the entry register is clocked only when the registered look-ahead is set.
In the next cycle the operand selects load each PE's input register: in predict hi(Q) of the PE's own query and hi(K) of its four keys, in the exact and value passes the Q byte of its query (2:1) and the K or V byte of its sub-row (4:1).
The four 5 by 5 multipliers fill the product register a cycle later.
Each factor carries its own sign bit, so the same multipliers give the signed predict products and the mixed-sign nibble products of Q K and w V.

In predict the accumulate stage adds the products into the four 14-bit accumulators.
In an exact pass accumulators 0 and 1 hold the 24-bit score.
It starts from -256 M - 1 and adds the three shifted partial products in a one-cycle loop, so the register ends at S - R - 1 and the converter reads R - S as its complement.
In a value pass the same adder forms w V for the merge.

After predict beat 63 each row unit reads one accumulator of all 16 PEs per cycle.
Four reads give the row maximum through two all-pairs stages.
Four more compare one sub-row per cycle against max(M - margin, -4096) and fill the 128-bit mask store, so mask beat 0 leaves 12 cycles after predict beat 63.

After exact beat 63 four converters per row take four PEs each over four cycles.
They write each weight into the PE's Q operand field, which holds it through the value pass.
One internal beat with V = 1 then runs through the serving PEs, so the merge forms the weight sums with the value-sum adders.
The merge gates each product with the query selects of the pass, adds eight PEs of four adjacent columns per query, and adds the four group sums into the lane register six cycles after the value beat.

The decode registers, per row, which sub-rows fall into bin 2p + r, and ANDs this with the mask store to give each PE its serve bit, query and sub-row.
The match is taken from the next pass index, so an exact beat may follow value beat 63 at once.

A tile-wide gate clocks all flops except the look-ahead and stall flops.
It is opened by the look-ahead flop, any stage flag or the reset, and closed by the stall flop, so the stall holds the whole tile by closing one gate.
Below it each register group has its own gate and each PE has five, opened only for the PE's own beats.
Of the tile's 5,106 flops, 5,104 sit behind a gate.

Mid-array stage
---------------

Each single-cycle span covers eight tiles at most, about 472 um at the derived tile pitch.
The operand bus is registered at the ingress and again in the mid-array stage between tiles 7 and 8, so tiles 8 to 15 work one cycle behind tiles 0 to 7.
The mid-array stage also registers the result lanes of tiles 8 to 15, so they reach the west end two cycles after those of tiles 0 to 7.
The egress delays the lanes of tiles 0 to 7 by two cycles so that every beat leaves aligned.

A span of eight tiles closes at SS only with repeaters of the BUFx8 to BUFx12 class on M4 and M6.
Each tile's feedthrough is budgeted at 45 ps from pin to pin, in the tile's constraints and in the top's.

Tile port budgets
-----------------

The tile's port budgets come from the floorplan, counted from the mean clock arrival at the tile's registers.
A beat leaves the ingress or mid-array register (60 ps from clock to output, 30 ps of wire) and crosses up to seven tiles at 45 ps each before it reaches the last tile of its span.

.. list-table::
   :header-rows: 1

   * - ports
     - budget (ps)
     - derivation
   * - ``bus_in_*``
     - input 405
     - 60 + 30 + 7 x 45
   * - ``bus_out_*``
     - output 411.9
     - 888.9 - 27 - 405 - 45, leaving 45 ps through the tile
   * - ``res_in``
     - input 360
     - 60 + 30 + 6 x 45
   * - ``res_out[767:48]``
     - output 456.9
     - 888.9 - 27 - 360 - 45, leaving 45 ps through the tile
   * - ``res_out[47:0]``
     - output 375
     - 7 x 45 + 30 ps of wire + 30 ps setup of the deskew or mid-array register
   * - ``reset``, ``stall``, ``margin``, ``shift``
     - input 425
     - 60 + eight tile pitches of repeated wire in the south channel
   * - ``scan_in``, ``scan_out``
     - 355.6
     - 40% of the period
   * - every port in ``shift``
     - 4,000
     - 40% of 10 ns

The feedthrough inputs are driven by the neighbouring tile's repeater, so the tile's constraints model them with a BUFx8 driver.
Each feedthrough has one BUFx12f repeater placed 30% of the way from the input pin.

Block schedule
==============

.. list-table::
   :header-rows: 1

   * - step of a block
     - one pass (cycles)
     - two passes (cycles)
   * - predict segment
     - 64
     - 64
   * - predict drain, row maximum, marks, masks to the packer, packing, two config beats
     - 30 at most
     - 30 at most
   * - exact segments
     - 64
     - 128
   * - score drain and weight conversion
     - 8 at most
     - 16 at most
   * - value segments
     - 64
     - 128
   * - segment changes
     - 4 at most
     - 6 at most
   * - cycles per block in steady state
     - 234 (240 allowed)
     - 372 (400 allowed)

The segments of a block come in the order predict, then exact and value for each pass.
The result beats of a value segment leave while the next segment streams in.

Stall
=====

The array stalls only on ``res_ready``.
The vector unit's skid buffer holds five beats, so at most five beats may follow the first edge at which ``res_ready`` is low.
We plan four.

``res_ready`` is captured in a port flop.
That flop feeds two equal stall stages, one in the top region for tiles 0 to 7 and the top logic, and one in the mid-array stage for tiles 8 to 15.
Each stage drives a stall flop in every unit, at the same depth everywhere, so no stall wire spans more than half the array and the whole array freezes at one edge.
With ``res_ready`` first low at edge e, the port flop, the stage and the unit flops take it at e, e+1 and e+2, and every register on the operand and result paths holds at e+3.
The sink thus sees beats at edges e to e+3, four beats.

Every ``clk`` register on the operand and result paths holds at that edge: the ingress bus and look-ahead registers, the read side of the ingress skid, the sequencer and its counters, mask capture, config injection, the tiles, the mid-array stage, the deskew and the result-valid delay line.
``op_ready`` comes from the same stall flop.
Only the egress output stage keeps running: under stall it loads an empty beat, so no beat is sent twice, and the held beat behind it leaves first at the resume.
The ingress keeps a two-entry skid because ``op_ready`` is registered.
Input bubbles travel as invalid beats and need no stall.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - 888.888 ps (1.125 GHz)
     - 10 ns
     - array, sequencer, packer, register file
   * - ``cfg_clk``
     - 4 ns (250 MHz), asynchronous to ``clk``
     - 10 ns
     - register port

Only the register port crosses between the two clocks, by a four-phase handshake of levels through two-flop synchronizers.
Its address, write data and read data stand in holding registers without reset, qualified by the levels.

Each domain's reset (``rst_n`` for ``clk``, ``cfg_rst_n`` for ``cfg_clk``) enters a reset synchronizer that asserts asynchronously and releases on the second edge.
Its output then passes two plain flops.
That registered reset is the only reset the domain's logic sees: it drives every synchronous reset and gates ``op_ready``, ``res_valid`` and ``csr_ack``.
The core's acknowledge of the register port is the exception: the core reset leaves it alone, and it falls when the core sees the request low, in reset too.
A request that the core carried out before a core reset is therefore not carried out again after it, and the read data stays as the register side samples it.
A handshake output therefore changes only at an edge of its own clock, and the port and the logic behind it enter and leave reset at the same edge.
The reset is further registered in the top region and in the mid-array stage on its way to the tiles, like the stall.

Flops behind clock gates must see the reset.
The registered reset is part of the functional enable of every clock gate that drives a flop with a reset, at both levels, and it lasts at least two cycles, which clocks every such flop.

Every flop but the synchronizers has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous one.
Data registers that are qualified by a valid bit have no reset.

Hold budget
===========

This section sets the hold padding of both levels from the arrivals that the sign-off times, before the layout repairs it.
Its figures come from ``make report-hold-budget`` (``checks/hold_budget.tcl``) on the final layouts of release 1.1 (build c5, made again from the same flow; it holds t16's 9,007 hold buffers in the same cones), timed as the sign-off times them: the sign-off's extraction, one corner in a session, the functional mode, propagated clocks.

Where the need comes from
-------------------------

An input's hold check compares the data's earliest arrival with the capture register's latest clock.
At the top, the port budgets count from the reference register's arrival (``at_mean_arrival``), taken early, while the capture register's clock is taken late, and the 5% early and late derates of the two tree paths get no common-path credit, because the launch is outside.
In the tile the budgets are numbers, the mean arrival at the tile's registers, so only the capture register's late derate counts.

Medians at FF of the paths of each group, in ps; need is the path's hold slack with its padding taken out, and buffers is the count of hold buffers that the group needs at the level's margin (3 ps at the top, 8 ps in the tile), one chain per pin for an input, for a buffer of 12.8 ps (``BUFx2``) or of 16.2 ps (``BUFx4``), the two cells' median delays at FF in release 1.1's top:

.. list-table::
   :header-rows: 1

   * - level, group
     - paths
     - capture less launch
     - of it derate / skew
     - hold time
     - logic
     - need, median / worst
     - buffers
   * - top, ``op_data`` to the entry registers
     - 1,536
     - 56.1
     - 40.0 / 16.1
     - 5.5
     - 14.4
     - -54.9 / -66.2
     - 3,797 / 3,024
   * - top, register port inputs (``cfg_clk``)
     - 31
     - 11.4
     - 7.3 / 4.1
     - 3.3
     - 9.1
     - -13.5 / -15.1
     - 56 / 48
   * - top, ``res_ready``, ``op_valid``, ``scan_in``
     - 42
     - 55.1, 61.2, -99.4
     -
     -
     -
     - -52.8, +3.8, +3.0 / -63.7
     - 34 / 30
   * - top, scan hops (register to scan input)
     - 10,328
     - 53.9, of it 52.0 credited on the common path
     - 40.0 / 14.1
     - 6.4
     - 39.3
     - +22.0 / -22.8
     - 433 / 396
   * - top, register to data input
     - 8,696
     - 54.6, of it 36.0 credited
     - 39.8 / 14.7
     - 1.5
     - 66.9
     - +47.2 / -6.6
     - 12 / 12
   * - tile, ``bus_in`` to the entry registers
     - 532
     - 10.9
     - 7.4 / 3.5
     - 7.9
     - 13.5
     - -12.8 / -18.0
     - 1,065 / 974
   * - tile, south edge and ``scan_in``
     - 161
     - 14.0, 13.4
     - 7.5 / 6.5
     - 5.3, 7.8
     - 80.6, 14.0
     - +54.4, -15.2 / -25.3
     - 56 / 48
   * - tile, scan hops
     - 5,138
     - 24.5, of it 23.4 credited
     - 14.4 / 10.1
     - 3.8
     - 46.4
     - +32.2 / -9.0
     - 61 / 60

The feedthroughs of the tile and the outputs of both levels need no padding: a feedthrough's input and output budgets are the same mean, and an output's launch register has its clock-to-output delay against the reference.
Each uncertainty is the SDC's 8 ps.

So the padding is the operand inputs' at the top and the operand capture's in the tile, set by the derate: 40 of the top's 56 ps.
A scan hop between registers on different clock-gate branches needs a buffer only where its launch register's branch is early; most hops need none.

Skew toward the reference
-------------------------

The top's entry registers stand 16.1 ps (FF) and 25.4 ps (SS) after the reference register on the underated tree; the skew part of a tile's capture is 3.5 ps.
The sign-off's clock check holds every register on a port path within the ASAP7 bound of the mean arrival at every corner (5% of the period or 30 ps; ``signoff help timing``, clocks), and the top's tree is 1.46 times as long at SS as at FF, so the bound at SS gives about 20 ps at FF.
Skew toward the reference thus gives at most 16.1 ps to the mean and about 20 ps past it, 36 ps of the 55 ps per bit at FF, and never the derate's 40 ps.
What it gives, the registers behind take: the entry registers launch into the skid's read side as early as they capture, and those 1,536 paths have +16.1 ps of hold at FF at their worst, so past the mean they need padding of their own.
It also moves the entry registers' setup: the ``op_data`` paths have +90.7 ps at SS with release 1.1's padding, so 37 ps earlier capture at SS (25 ps at FF) would fit within their 355 ps budget, and the skid's read side has +496 ps.
A shorter tree to the port registers alone is the same skew, and a shorter tree to the whole top level is held by the tiles, whose insertion delay the top's tree balances.
The tree therefore stays as it is; the 16.1 ps to the mean (one ``BUFx2`` per bit, about 770 cells) is the largest gain left open, and taking it needs a sink target in the tree builder that is held at every corner.

Buffers needed
--------------

From the budget, at the margins below and with one chain per pin:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.1
     - needed with ``BUFx2`` / ``BUFx4``
   * - top
     - 9,007
     - 4,332 / 3,510
   * - tile
     - 1,339
     - 1,182 / 1,082

The top's figure of 4,332 is the reference for its hold buffers: the repair mixes both cells, and a count above it is explained cone by cone in the record (``make report-hold-cone``).
The kit's delay cells (``HB1xp67`` to ``HB4xp67``) would need fewer, but they are among the smallest drives that the design keeps out for pin access.

Where hold is repaired
----------------------

- The clock tree stage has no hold repair of its own. On the placement's estimates its hold repair padded the operand inputs and the scan hops for a worst hold of -70 ps at FF, and the routed entry registers then kept a median of +44 ps (run c4). The setup repair there still pads the ends that miss hold, with no margin.
- The global route stage repairs hold first, on the global routes, in the session that also times SS so that hold repair sees setup, with 3 ps at the top and 8 ps in the tile on top of the SDC's 8 ps of uncertainty. Only ends that miss the margin are padded, and the net where an operand or handshake input first fans out is kept whole during the repair, so that its padding goes on the pin's own chain, once for both entry registers.
- The ECO stage reads the sign-off's extraction of the routed level (``flow/extract_rc.tcl``), in the functional mode at SS and FF and in the shift mode at FF. It takes out each hold buffer whose removal leaves every scene at the margin and 2 ps more for the joined net's wire, one at a time, and then pads the ends under the margin.
- A hold stage after the ECO reads the sign-off's extraction of the ECO's result and pads what the ECO's reroute left under the margin.

The top's margin is 3 ps because its repair works on the sign-off's own extraction.
The tile's setup repair on global routes aims 12 ps past zero, where it aimed 5: flat timing reads a path inside a tile as the tile alone reads it, so once the top's ``op_ready`` path is freed, the tile's own paths bound the macro's flat setup, and at 5 ps the merge's lane adder ended at +5.7 ps.
The tile keeps 8 ps, because flat timing at the top reads hold inside a tile 4 to 6 ps worse than the tile alone, and the tile's views come from the router's extraction, whose input hold tables differ from the sign-off's by -6.8 to +3.4 ps (run h3).
The sign-off judges the fast library's default XOR and XNOR groups, which layout sessions with both corners drop, and so does the one-corner flat timing.
No constraint, derate, uncertainty or budget changes.

What it gives and costs
-----------------------

The top should fall from 9,007 hold buffers to about the reference of 4,332, some 4,700 cells or 12% of its own cells, and each tile by about 150 cells.
The cells go mostly from the operand inputs, which toggle with the operand data, so the top's combinational power at sustained load falls, and its idle power little; a lower sustained power moves the half-load ratio up, toward its 60% bound, and the idle ratio too.
The flat setup path into ``op_ready`` gives back the 66 ps of its two tree-stage buffers.
The stream inputs keep a few ps of hold at FF in place of about 40, which the hand-off timing models carry to the integrator.
The ECO and hold stages reroute more nets than before.

Clock gating and power
======================

Clock gating has three levels:

- a tile-wide gate, closed while the tile has no beat in flight and no reset;
- gates on each PE's input, product and accumulator registers, open only for a valid beat of a PE that serves a key (every PE in predict);
- gates on the bus, mid-array, deskew and egress registers.

Every clock gate is the ASAP7 ICG cell behind the wrapper ``attn_clock_gate``, with its test enable on ``scan_en``.
At least 90% of the flops sit behind a gate.

Power is judged on three runs of the testbench at the sustained block rate (one block every 400 cycles):

- sustained: two-pass blocks whose masks fill both PE rows of every tile in both passes (four row-passes per tile);
- half load: one-pass blocks whose masks fill both PE rows of every tile in one pass (two row-passes per tile), offered at the sustained block rate;
- idle: the clock running with no traffic after configuration.

Idle standard-cell power must stay at or under 15% of sustained, and half load at or under 60%.
The predict pass runs on every PE whatever the masks, and the operand bus moves the same Q and K in both loaded runs, so both ratios depend on their share.
We keep that share small: Q lanes hold during value beats, bus and entry registers clock only for valid beats, and predict uses the nibble multipliers alone.
The sustained testbench runs its blocks back to back, at 359 cycles a block, while the half-load run offers one every 400.
The estimate therefore spreads the sustained run's energy per block over 400 cycles, with the tile idle for the remaining 41.

Phase budget
------------

The budget is an estimate of tile 0 on the first placed tile (run p1, ``runs/p1_power_estimate.rst``).
Wires are estimated from placement, clocks are ideal with no tree, and the cells are taken at the typical corner (TT, 0.7 V, 25 C).
Activity comes from the testbench runs ``sustained``, ``halfload`` and ``idle``, each over its steady-state window, and from three windows of 52 beats inside one predict, one exact and one value segment of the sustained run.
The dump gives the activity of every flop output, clock gate pin and port of the tile, which are 6% of the netlist's pins.
All other pins take activity propagated from these, so glitches in the multipliers and adders are not counted.
The top's own logic is not in the estimate.

The energy of a beat's work is the energy of one cycle of its phase window, less the idle tile and less the feedthrough repeaters above their idle power.
The operand bus and the result lanes are the repeaters of the 756 bus and 720 lane feedthroughs, with the wire that each drives.

.. list-table:: Energy per beat of tile 0 (pJ)
   :header-rows: 1

   * - phase
     - work
     - operand bus
     - result lanes
     - whole tile
   * - predict
     - 8.2
     - 1.3
     - 0
     - 9.6
   * - exact
     - 15.6
     - 1.3
     - 0
     - 17.0
   * - value
     - 29.8
     - 1.6
     - 2.4
     - 33.9
   * - idle cycle
     -
     -
     -
     - 0.15

A value beat of work costs about twice an exact beat, and a predict beat about half.

.. list-table:: Energy of tile 0 per block at one block every 400 cycles (pJ)
   :header-rows: 1

   * - part
     - sustained
     - half load
   * - predict work
     - 501
     - 526
   * - exact work
     - 1,998
     - 1,000
   * - value work
     - 3,817
     - 1,911
   * - operand bus
     - 446
     - 266
   * - result lanes
     - 301
     - 151
   * - idle tile
     - 61
     - 61
   * - between segments
     - 443
     - 391
   * - block
     - 7,568
     - 4,306

"Between segments" is the rest of the measured energy: the predict drain, row maximum and marks, the mask and config beats, the weight conversion, and the first beats of each segment, whose work overlaps the segment before.

.. list-table:: Power of tile 0 and ratios to sustained
   :header-rows: 1

   * - run
     - cycles a block
     - power (mW)
     - ratio
     - limit
     - margin
   * - sustained, back to back
     - 359
     - 23.70
     -
     -
     -
   * - sustained
     - 400
     - 21.28
     - 1
     -
     -
   * - half load
     - 400
     - 12.11
     - 0.569
     - 0.60
     - 0.031
   * - idle
     - no blocks
     - 0.172
     - 0.008
     - 0.15
     - 0.142

Both ratios are met on this estimate, the half-load one by 0.031, or 0.66 mW of half-load power.
Against sustained blocks back to back, half load would be 0.511.
A block's fixed energy (predict, its bus, the work between segments and the idle tile) is 1,045 pJ, and a pass adds 3,262 pJ.
Half load stays at or under 60% of sustained while the fixed energy is at most half the energy of a pass, and it is 32% now.
The idle tile is almost all leakage, because the tile-wide gate stops every clock but those of the look-ahead and stall flops.
At the slow corner (SS, 0.63 V, 100 C) the same activity gives 0.065 for idle and 0.582 for half load.
Leakage is seven times that at TT there and dynamic power is lower, so the fixed share of every run grows and the half-load margin narrows to 0.018.

The estimate leaves out:

- the clock tree, which is not built yet;
- the top's own logic and its clock tree;
- routed wires, glitch power and the input wire of each feedthrough, which the tile to the west drives;
- leakage of fast silicon at high temperature, for which the kit has no library;
- the other tiles, which pass fewer result lanes than tile 0 (tile 0 passes 15, the average tile 7.5).

The routed tile with its clock tree and extracted wires, at TT with activity replayed into its own netlist, gives 0.016 for idle and 0.566 for half load (runs p2 and t11).
Idle rose mostly by the clock-tree buffers ahead of the clock gates, and the half-load margin is 0.034.
The whole routed macro, the top's own logic and all 16 tiles simulated together by the testbench and analysed flat with both levels' extracted wires, gives 0.023 for idle and 0.571 for half load at TT (runs p3 and t12), a half-load margin of 0.029.

Scan
====

Scan is added after synthesis: the flops are swapped for scan flops after the floorplan and stitched by location after global placement.
The ``clk`` domain has 16 chains that run through every tile, about 350 flops of each tile each, entering the tile on its west edge and leaving on its east edge, and returning to the west edge through the south channel.
Four chains cover the top's own ``clk`` flops, and one the ``cfg_clk`` domain.
No chain mixes clocks or ends on a synchronizer's first stage.
``scan_en`` holds every clock gate open through its test enable, and ``test_mode`` is held at 1 in shift.

Floorplan
=========

The die is about 1,005 x 168 um (6.0 to 1), squeezed between the activation buffer to the north and the vector unit to the south.
From west to east it holds the top logic region, tiles 0 to 7, a 10 um gap with the mid-array stage, and tiles 8 to 15.
The other gaps between tiles are 2 um.
A 5 um channel runs along the south edge under the tiles, and the tiles sit 1 um inside the north edge.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - contents
   * - top logic
     - 55 x 168, west end
     - ingress, sequencer, packer, result deskew and egress, stall, register file and crossing, reset synchronizers, scan ends
   * - tile
     - 57.0 x 161.7, 16 copies, all R0
     - PEs, selects, row units, merge, tile control
   * - mid-array stage
     - 10 x 161.7, between tiles 7 and 8
     - operand register and stall and reset stage for tiles 8 to 15, result register for their lanes
   * - south channel
     - 5 high, full length
     - clock spine, stall, reset, block parameters, scan enable and scan returns

The outline is derived from the first synthesis of the tile rather than from the planned 28,000 cells.
The tile synthesizes to 32,712 cells of 4,702 um2, and the scan flops add 372 um2, so 5,075 um2 at 58% starting utilization needs 8,749 um2 of core per tile.
With the die 55 + 16 W + 14 x 2 + 10 um wide and H + 6 um high for a tile of W x H, the 6:1 outline gives H = 161.6 um and W = 57.0 um.
Rounded to whole rows and to the 0.432 um width step, the tile is 57.024 x 161.730 um and the die 1,005.384 x 167.730 um (5.99 to 1).
The floorplan script repeats this derivation from the netlist at every run, and the outline is fixed at RTL freeze.

Inside the tile, PE j of both rows sits in the height band of its K slice (keys j, 16+j, 32+j, 48+j), so each PE takes its operands from the wires that pass it.
A tile takes ``bus_in_*``, ``res_out`` and ``scan_in`` on its west edge and ``bus_out_*``, ``res_in`` and ``scan_out`` on its east edge, each pair at the same height, so copies abut with straight 2 um wires.
The clock, stall, reset, block parameters, ``scan_en`` and ``test_mode`` enter on the south edge.

The top routes over the tiles only on M7, which runs north to south, so every east-west signal of the top passes through the tiles or the south channel.
Tiles route on M1 to M6 with their supply pins on M6; the top routes signals up to M7, and M8 and M9 carry only the power mesh, which joins the tiles' M6 straps through M7 straps.

The static IR limit of 3% per rail is split into 1% inside a tile and 2% at the top, because the drops of the two levels add.
The top's drop is judged from feed points on M9 under each bump of a 50 um pitch per rail.

Spare cells and revision
========================

From release 1.1 both levels carry spare cells in clusters, and the revision field of ``ID`` is set by tie cells, so that a late fix of the logic can be a change of metal alone.
Spares are added by the flow after the first global placement, so they are in neither the RTL nor the synthesized netlist.

Every cluster holds the same mix, chosen for a fix of the size this design's logic needs: a state bit or a short counter with its next-state logic, or an extra term in an enable or a select.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
     - why
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 6
     - the design's flop kind, so a new register scans like the rest
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 6 each
     - the most general gates
   * - AND2, OR2, XOR2
     - ``AND2x2``, ``OR2x2``, ``XOR2x1``
     - 3 each
     - enables, selects, compares and parity
   * - inverter
     - ``INVx1``
     - 6
     - polarity, as the flops give only ``QN``
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1``
     - 3 each
     - a set or clear term in one cell
   * - 2:1 mux
     - ``AO22x1``
     - 3
     - ASAP7 has no mux cell, so a mux is an AO22 with a spare inverter on its select
   * - buffers
     - ``BUFx2``, ``BUFx4``
     - 3 and 2
     - fanout and repeaters on a long fix
   * - clock gate
     - ``ICGx1_ASAP7_75t_R``
     - 1
     - a new enable on spare flops
   * - ties
     - ``TIELOx1_ASAP7_75t_L``
     - 8
     - each drives at most 12 spare inputs

All logic spares are RVT cells of the drives that the design uses, because the kit's smallest drives are kept out of the design for pin access.
A cluster has 56 cells of 6.68 um2.
At the top, the register port's cluster also holds two ``DFFASRHQNx1`` flops, one on each clock, for a fix of a reset synchronizer, with their set and reset on a ``TIEHIx1`` cell.

Places
------

A fix reaches its cluster and comes back, so its detour is twice the distance from the registers it joins to the cluster.
We hold that distance to 50 um from every register of a level to the centre of its nearest cluster.
The detour of 100 um then loads a ``NAND2x1`` at SS with about 18 fF of wire at the placement estimate (32 ohm and 0.17 fF per um), which takes about 150 ps, a sixth of the 888.9 ps period.
A fix that needs more uses a spare buffer as a repeater.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - centres (um from the die's south-west corner)
   * - tile
     - 8
     - x = 8 and 49, y = 20, 60, 100 and 140: over both PE rows, the row units, the merge and the control
   * - top, top logic region
     - 6
     - x = 14 and 41, y = 28, 84 and 140: the register port (``port``, with the ``cfg_clk`` side), ingress, packer and sequencer, and the egress
   * - top, mid-array stage
     - 3
     - the gap's centre, y = 28, 84 and 140
   * - top, south channel
     - 6, of half the mix
     - evenly from the west edge of tile 0 to the mid-array gap, 79 um apart, on the channel's centre: the stall and parameter stages of tiles 0 to 7

The channel's few registers land anywhere under tiles 0 to 7 once placement has timed them, so its clusters cover the whole channel with half the mix each.
In the tile the clusters stand 8 um inside the west and east edges, clear of the two columns of feedthrough repeaters at about 16 and 38 um, because the feedthroughs have the tile's smallest setup margin.
Spare flops of the tile are clocked by the tile-wide gate, like almost every flop of the tile, so they count toward the gated-flop share and draw no clock power while the tile is idle.
At the top they are on ``clk``, or on ``cfg_clk`` for three of the register port's six, and do not count toward the share.

The flow places each cluster's cells at its centre, lets legalization spread them, and then fixes them in place.
Spare gates and ties are also set ``dont_touch``, so that repair, the clock tree, routing and the ECO stages neither use, move nor remove them.
Spare flops are left free of ``dont_touch``, because the clock tree builder must connect them, but they are fixed in place.

Spare flops are scan flops and are stitched into the chains of their clock with ``D`` tied, because the scan checks count every scan flop and the kit's scan flops have no reset.
The ``DFFASRHQNx1`` spares stand off the chains, and the scan check names them as spares.
The spare clock gate has its test enable on ``scan_en``, so that flops it gates after a fix still shift, and its clock and enable tied.
Other inputs are tied low, and outputs are left open.

The outline stays as frozen: the tile's width is derived from the design's cells before spares are added, and spares only raise the utilization.
The spares add 448 cells of 53.4 um2 to each tile (1.2% of its cells, 0.6 points of utilization) and 705 cells of 84.4 um2 to the top (2.0% of its own cells), and the revision 32 ties of 1.4 um2.
Their measured cost in leakage and in the shares is kept in ``runs/``.

Revision
--------

``ID`` is read only in the top's register core, so the revision is at the top only.
``REVISION`` names the function that the register port sees and its metal-only fixes: a fix in metal, in a tile or at the top, also changes the revision, and a new implementation of the same function keeps it.
Release 1.2 is such an implementation of release 1.1's function (new hold padding, the same RTL), so it reads the same ``ID``, 0x4154_0002.
Release 1.3 adds ``STATUS.HELD`` in metal and reads 0x4154_0003.
Release 1.4 mends the register port's handshake around a core reset in metal and reads 0x4154_0004.
A release is told apart in its views and in the GDS itself: each level's GDS carries a text label on the cells' text layer at the die's south-west corner (``bastia_attn release 1.4``), which draws no shape, and the timing models and the abstract name the release in their header comments (integration notes, Revision and spare cells).
The base layouts that an ECO changes keep their own label: the tile's GDS in release 1.4 reads ``attn_tile release 1.2``.
The wrapper ``attn_revision`` gives each of the 16 bits of ``REVISION`` a ``TIEHIx1`` and a ``TIELOx1`` cell, the bit reading the one of its value.
Synthesis keeps both, the flow places the unread tie beside the read one and fixes both, and the ties of the top's other constants are rebuilt by the tie repair, which takes another cell.
A new revision is then a change of one short wire per bit.
Coverage judges the wrapper on toggles, which a constant never passes, so the sign-off excludes it with that reason, and the bench reads ``ID`` in every run of the ``registers`` case.

Metal change of release 1.3
---------------------------

Release 1.3 adds ``STATUS.HELD`` (interface, Registers) as a change of metal alone on release 1.2's final top.
The RTL, testbench and layout scripts of 1.2 stay as they are and rebuild its databases.
The change is a patch of the register core and of ``attn_revision`` in ``eco/``, which make applies to a copy, and a script on 1.2's final top (``flow/bastia_attn/held_flag.tcl``).
The tile does not change, and its final DEF is 1.2's byte for byte.

The patched RTL adds one register, ``held``, set at every edge at which ``stopped`` is high, cleared by a write of STATUS with data bit 2 set, and reset by the core reset.
Its next state is ``!reset & (stopped | (held & !clear))``, and the read path ORs ``held`` into bit 2 of the read data at index 4, where bit 2 read 0 before.
The layout has the other signals as nets of 1.2's netlist: the inverted outputs of ``request_address[2:0]``, ``request_data[2]`` and ``stall_q``, the control gate's enable (``write_access | reset``, whose reset term the next state masks), a leaf of the core reset, and the AO221 term of bit 2 that joins the registers at indices 2 and 5, which is 0 at index 4.

The register port's cluster holds all of it, since every register the change joins is in the register core or near it.
The flop is the cluster's first spare on ``clk``, which keeps its name, its clock and its place on the chain.

.. list-table:: Cells of the change, all in cluster ``port`` (site at 14, 140 um)
   :header-rows: 1

   * - cell
     - function
     - inputs
   * - ``spare_port_nand2_0``
     - ``a1 | a0``
     - ``request_address[1]``, ``[0]`` (inverted outputs)
   * - ``spare_port_or2_0``
     - index is not 4
     - ``request_address[2]`` (inverted), ``spare_port_nand2_0``
   * - ``spare_port_nor2_5``
     - index 4 and data bit 2
     - ``spare_port_or2_0``, ``request_data[2]`` (inverted)
   * - ``spare_port_and2_0``
     - clear
     - ``spare_port_nor2_5``, the control gate's enable
   * - ``spare_port_or2_2``
     - ``!held | clear``
     - ``spare_port_sdfh_0`` (QN), ``spare_port_and2_0``
   * - ``spare_port_and2_1``
     - ``!(stopped | (held & !clear))``
     - ``stall_q`` (QN), ``spare_port_or2_2``
   * - ``spare_port_nor2_0``
     - next state
     - ``spare_port_and2_1``, core reset leaf ``net3659``
   * - ``spare_port_sdfh_0``
     - ``held``
     - ``D`` from ``spare_port_nor2_0``; clock, scan input and scan enable as before
   * - ``spare_port_nor2_4``
     - ``held`` at index 4
     - ``spare_port_or2_0``, ``spare_port_sdfh_0`` (QN)
   * - ``spare_port_or2_1``
     - read term of bit 2
     - the AO221's old term, ``spare_port_nor2_4``; drives the AO221's ``C``

``REVISION`` bit 0 moves from its low tie to the high tie beside it, 0.4 um away, which gives 0x0003.
The registers that the change joins stand 15.5 um (``read_data[2]``) to 31.5 um (``stall_q``) from the cluster's site, within the plan's 50 um.
The change adds 33 um of wire on its new nets and 9.6 to 15.8 um on each of the nine design nets that gain a pin.
After the change the cluster keeps 5 scan flops, 5 NAND2, 3 NOR2, one AND2, no OR2 and the rest of its mix; the other 14 clusters keep all their spares.

Every new path was timed after the route on the router's extraction, setup at SS and hold at FF (``reports/held_paths.tsv`` of the ECO, run e4).
The worst setup is +306.3 ps into ``read_data[2]`` from ``request_address[0]`` (a crossing, held to one core period), and +356.1 ps into ``held`` from ``request_address[6]`` through the control gate's enable.
Within ``clk`` the worst setup is +487.2 ps (reset leaf to ``held``), and the worst hold +71.2 ps (``stall_q`` to ``held``), +74.9 ps on the flop's own loop and +77.8 ps from ``held`` to ``read_data[2]``.
Hold needs no spare buffer, so none is used.
The paths from the register side's ``cfg_clk`` registers are crossings with a maximum delay and no hold check.

The router takes the change in one incremental session: it keeps every wire of the design, routes only what the new pins lack, and trims the stubs that a removed pin leaves.
Each net whose pins change is held to M2 and M3, or to M2 up to the highest layer that its own wire already reaches, because a range below a net's wire has the router route the whole net anew.
The trial routes (run e4) settled the layers that the change holds: without the ranges one new branch went up to M5, and with them the change draws on M2, M3 and M4 and the vias V1 to V3 (with their enclosures on M1).
Four of the touched nets already reach M4 next to the register core, and their branches run on M4.
The change holds V4 to V8 and M5 to M9, which the ECO's sign-off names under ``[frozen]`` ``layers``, with the base layers, pins, pin order, outline and clock tree.
One neighbour net (``_41572_``) was moved by the router on M2 and M3, and no wire of another net moved onto a held layer.

The used spares keep their names, as ``frozen`` counts cells and clock-tree sinks by name, and the sign-off's ``equiv`` and ``rtl`` pair ``spare_port_sdfh_0`` with the RTL's ``u_csr_core.held`` by function (run e4).
The spare check (``make check-spares``) takes the ECO's list of used spares: a used spare must keep its name, cell, place and fixed status, its inputs must have left their ties for the design's nets, its outputs must drive the design, and the used flop must keep its clock, scan enable, scan input and one chain load on ``QN``.
Every other spare is still judged as tied and open, and the check reads the revision from the patched RTL.

Metal change of release 1.4
---------------------------

In releases up to 1.3 the core reset cleared the core's acknowledge.
A read that the core had carried out before a core reset, and whose acknowledge the register side had already begun to take, then ran a second time after the reset and reloaded ``read_data`` while the register side loaded ``csr_rdata`` from it, with only the maximum delay between the clocks on that path.
Released silicon could then return a read value that neither run held.
Release 1.4 keeps the acknowledge through the core reset, so that an access runs exactly once, and is a change of metal alone on release 1.3's final top.
The patch ``eco/ack_rtl.patch`` follows 1.3's patches on the copy that make builds, and the script ``flow/bastia_attn/ack_keep.tcl`` runs on 1.3's final top, which make rebuilds from 1.2's and checks by its DEF's SHA-256.

The acknowledge's next state was ``request_seen & !reset``, one NOR2 of the synchronizer's inverted output and the reset, whose output also feeds the access term (``AND2`` with the inverted acknowledge).
It becomes ``request_seen & (acknowledge | !reset)``, which is ``AOI21(!acknowledge & reset, !request_seen)`` on the flop's and the synchronizer's ``QN``.
The access keeps its NOR2, which the flop no longer loads.
The reset comes from the leaf ``net3659`` that 1.3's ``HELD`` logic reads beside the cluster, which runs no higher than M4. The NOR2's own leaf carries the same reset but runs on M5, where the first trial route drew a new branch (run t20).

.. list-table:: Cell of the change, in cluster ``port``
   :header-rows: 1

   * - cell
     - function
     - inputs
   * - ``spare_port_aoi21_1``
     - acknowledge's next state, to the flop's ``D``
     - ``A1`` acknowledge (``QN``), ``A2`` core reset leaf ``net3659``, ``B`` request synchronizer (``QN``)

``REVISION`` bits 0 and 1 move to their low ties and bit 2 to its high tie, which gives 0x0004.
The spare stands 16.2 um from the acknowledge flop and 17.5 um from the synchronizer, within the plan's 50 um.
The change adds 15.8 um of wire on the new net and 12.2 um and 15.4 um on the flop's and the synchronizer's outputs, and the spare's tie net loses 4.4 um.
After the change the register port's cluster keeps 48 spares, two of them AOI21.

Every path through the spare was timed after the route on the router's extraction (``reports/ack_paths.tsv``, run t20): setup at SS is +482.3 ps at the worst (reset leaf), hold at FF +53.8 ps (synchronizer), +59.5 ps on the flop's own loop and +125.1 ps from the reset.
No spare buffer is needed.
The router takes the change as it took 1.3's, in one incremental session that keeps every wire and holds each touched net to M2 and M3 or to its own highest layer.
Three touched nets already reach M4 (the acknowledge's output, the reset leaf and the spare's tie net), so the change draws on M2 to M4 and V1 to V3 and holds V4 to V8 and M5 to M9, which the sign-off of ``bastia_attn_ack`` names under ``[frozen]`` against 1.3's top.
The spare check takes ``spare_port_aoi21_1`` into the list of used spares.

Sizing
======

The first synthesis of ``attn_tile`` gave 32,712 cells and the first placed tile 36,099 cells as sign-off counts them (no fill, decap or tap), against the 28,000 estimated.
The PEs take about 26,700 of the synthesized cells: each has 120 flops, which the flow maps to flops with inverted outputs, and four 5 by 5 multipliers with their adders.
The rule of the plan takes the even ``ARRAY_ROWS`` from 24 to 32 whose placed tiles plus the top come nearest 465,000 cells.
At 36,099 placed cells a tile, 12 tiles (24 rows) come nearest, with about 450,000 cells.

We keep ``ARRAY_ROWS`` at 32.
With 24 rows a block's 32 queries would run in two query groups, each with its own predict and exact passes, so a two-pass block would take about 740 cycles against the 400 of the throughput target, and a one-pass block about 470 against 240.
The throughput targets are fixed, and the design is not shrunk to meet a size estimate.
The cell count is therefore about 27% over the estimate, and the die grows to keep the 6:1 outline at 58% starting utilization.
The counts and this decision are kept in ``runs/``.

Verification
============

The testbench ``tb/bastia_attn_tb.sv`` is self-checking and written from this plan and ``interface.rst``, with its own checker; its cases are cross-checked with the reference model.
The tile is tested where it stands.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - sustained
     - two-pass blocks back to back; prints ``FIGURE sustained_cycles_per_block`` (400 at most); activity for power
   * - onepass
     - one-pass blocks back to back; prints ``FIGURE onepass_cycles_per_block`` (240 at most)
   * - idle
     - clock running after configuration, no traffic
   * - halfload
     - one-pass blocks filling both PE rows of every tile, at the sustained block rate
   * - backpressure
     - ``res_ready`` pulses in every segment kind and in the mask and config window, held 1 to 20 cycles; at most five beats per fall, no gap or duplicate
   * - random
     - random masks of one to four passes with random stalls and source bubbles
   * - extremes
     - extreme operands at shift 8 and 11, including all weights 0
   * - core reset
     - ``rst_n`` alone in mid-traffic over widths and phases, with an access in the first cycle after it ends
   * - register reset
     - ``cfg_rst_n`` alone in mid-traffic over widths and phases, with an access in the first cycle after it ends
   * - registers
     - every register, reset values, read-only and unmapped addresses, writes during a block

A strict source model asserts that ``op_valid`` and ``op_data`` stay stable while ``op_ready`` is low, and a sink model counts beats after each fall of ``res_ready``.
