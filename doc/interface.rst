=====================
Bastia-ATTN interface
=====================

This note specifies what is seen at the ports and registers of ``bastia_attn``, fully enough to verify the block from it.
The block function behind the ports is in ``plan.rst`` under Block function.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1.125 GHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - west
     - register port clock, 250 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - west
     - register port reset, active low
   * - ``op_valid``
     - in
     - 1
     - ``clk``
     - north
     - an operand beat is presented
   * - ``op_ready``
     - out
     - 1
     - ``clk``
     - north
     - the block takes the beat at this edge
   * - ``op_seg``
     - out
     - 2
     - ``clk``
     - north
     - segment of the beats the block takes next
   * - ``op_data``
     - in
     - 768
     - ``clk``
     - north
     - Q column at bits 255:0, K or V column at bits 767:256
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - south
     - a result beat is sent
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - south
     - low asks the block to stop
   * - ``res_data``
     - out
     - 768
     - ``clk``
     - south
     - 32 lanes of 24 bits
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - south
     - weight-sum beat of a pass
   * - ``res_final``
     - out
     - 1
     - ``clk``
     - south
     - with ``res_last``: weight-sum beat of the block's last pass; without it: abort beat
   * - ``csr_req``
     - in
     - 1
     - ``cfg_clk``
     - west
     - register request
   * - ``csr_write``
     - in
     - 1
     - ``cfg_clk``
     - west
     - 1 write, 0 read
   * - ``csr_addr``
     - in
     - 16
     - ``cfg_clk``
     - west
     - byte address
   * - ``csr_wdata``
     - in
     - 32
     - ``cfg_clk``
     - west
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``cfg_clk``
     - west
     - one-cycle acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - ``cfg_clk``
     - west
     - read data, valid with ``csr_ack``
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - 0 in functional mode, 1 to shift
   * - ``scan_in``
     - in
     - 21
     - ``clk``, ``cfg_clk``
     - west
     - chains 0 to 15 through the tiles, 16 to 19 top ``clk`` flops, 20 the ``cfg_clk`` flops
   * - ``scan_out``
     - out
     - 21
     - ``clk``, ``cfg_clk``
     - west
     - chain outputs; undefined while ``scan_en`` is 0

A beat is transferred at a rising edge of its clock.
Every output changes only at a rising edge of its own clock.

Operand stream
==============

A segment is 64 beats in the order d = 0..63.
``op_data[8q+7:8q]`` is ``Q[q][d]`` and ``op_data[256+8k+7:256+8k]`` is ``K[k][d]`` or ``V[k][d]``.
A beat is transferred at an edge where ``op_valid`` and ``op_ready`` are both high.

The block schedules the stream.
``op_seg`` names the segment of the beats it will take next:

.. list-table::
   :header-rows: 1

   * - ``op_seg``
     - segment
     - data
   * - 0
     - predict of a new block
     - Q and K
   * - 1
     - one exact pass of the current block
     - Q and K, as in predict
   * - 2
     - value pass of the current block
     - Q (any value) and V
   * - 3
     - restart after a core reset
     - none; ``op_ready`` is low

A block runs predict, then exact and value for each of its one to four passes.
``op_seg`` changes in the cycle after the last beat of a segment is transferred, and every change alters its value.
The source:

- starts a segment only once ``op_seg`` shows it;
- after each 64th beat, holds ``op_valid`` low until ``op_seg`` changes;
- never withdraws or changes a presented beat before it is taken, except while ``op_seg`` is 3;
- when ``op_seg`` shows 3, drops the block it was sending and starts a new block when ``op_seg`` shows 0.

``op_ready`` for the first predict beat of a block is high only while ``CTRL.ENABLE`` is 1.
A block that has started runs to its end whatever ``ENABLE`` does.
The Q lanes of value beats are not used.

Result stream
=============

Result beats carry 32 lanes of 24 bits, lane q at ``res_data[24q+23:24q]``.
Each pass sends 64 sum beats (d = 0..63) and then one weight-sum beat with ``res_last`` high and each weight sum zero-extended in its lane.
``res_final`` is high with ``res_last`` on the weight-sum beat of a block's last pass.
Queries with no sub-row in a pass send zeros in it.

.. list-table::
   :header-rows: 1

   * - ``res_valid``
     - ``res_last``
     - ``res_final``
     - beat
   * - 1
     - 0
     - 0
     - sum beat
   * - 1
     - 1
     - 0
     - weight-sum beat of a pass that is not the last
   * - 1
     - 1
     - 1
     - weight-sum beat of the block's last pass
   * - 1
     - 0
     - 1
     - abort beat after a core reset (data 0); discard any partial block
   * - 0
     - 0
     - 0
     - no beat

A beat is transferred at every edge with ``res_valid`` high.
``res_ready`` is a stop request: the vector unit's skid buffer holds five beats.
If ``res_ready`` is low at an edge e, at most five beats follow at edges e, e+1, ... while it stays low; the block sends four.
After ``res_ready`` rises again, beats resume without gap or repeat.

Register port
=============

The register port runs on ``cfg_clk``.
A request holds ``csr_req``, ``csr_write``, ``csr_addr`` and ``csr_wdata`` until the edge at which ``csr_ack`` is high.
``csr_ack`` is high for exactly one cycle and carries ``csr_rdata`` for a read (0 for a write).
The next request may be presented in the cycle after ``csr_ack``.
Every request is acknowledged, also at an unmapped address.

The registers live in the ``clk`` domain.
The register side passes each request to the core side by a four-phase handshake of levels through two-flop synchronizers, so an access takes several cycles of both clocks.

Registers
=========

Addresses are byte addresses of 32-bit registers.
``csr_addr[1:0]`` is ignored.
An unmapped address reads 0 and ignores writes, and a write to a read-only register is ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x0000
     - ``ID``
     - RO
     - 31:0
     - 0x4154_0001
     - block identifier and revision
   * - 0x0004
     - ``CTRL``
     - RW
     - 0 ``ENABLE``
     - 0
     - 1 lets new blocks start
   * - 0x0008
     - ``MARGIN``
     - RW
     - 12:0
     - 0x0100
     - predict margin, unsigned
   * - 0x000C
     - ``SHIFT``
     - RW
     - 4:0
     - 12
     - weight shift
   * - 0x0010
     - ``STATUS``
     - RO
     - 0 ``BUSY``, 1 ``STOPPED``
     - 0
     - ``BUSY``: a block has started and its final beat is not yet sent; ``STOPPED``: the array is stalled by ``res_ready``
   * - 0x0014
     - ``LAST_PASSES``
     - RO
     - 2:0
     - 0
     - passes of the last block whose final beat was sent
   * - 0x0018
     - ``BLOCKS``
     - RO
     - 31:0
     - 0
     - blocks whose final beat was sent, wrapping
   * - 0x001C
     - ``PASSES``
     - RO
     - 31:0
     - 0
     - passes sent, wrapping

Bits not listed read 0 and ignore writes.
The counters and ``LAST_PASSES`` change in the cycle after the final weight-sum beat of a block is loaded into the egress.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``MARGIN`` or ``SHIFT`` written while a block runs
     - the block keeps the values sampled at its first predict beat; the new value applies from the next block
   * - ``CTRL.ENABLE`` cleared while a block runs
     - the block runs to its end; no new block starts
   * - a read of ``BLOCKS``, ``PASSES``, ``LAST_PASSES`` or ``STATUS`` in the cycle they change
     - the read returns the value before the change
   * - a register request while ``rst_n`` holds the core in reset
     - it waits without ``csr_ack`` and is carried out once the core is out of reset
   * - a register request meeting ``cfg_rst_n``
     - it is dropped without ``csr_ack``; whether it took effect is left open
   * - a request presented in the first cycle after ``cfg_rst_n`` ends
     - it is acknowledged once the handshake is at rest
   * - two requests
     - cannot meet: the port takes one at a time

Resets
======

Each reset is asserted asynchronously and released through a synchronizer and two more flops in its own domain.
The domain's logic and its ports enter and leave reset together, at an edge of their clock, two to three edges after the reset pin falls and four to five after it rises.
No port takes a transfer at an edge while its domain is in reset.

At power-up both resets must be low together, with both clocks running, for at least four ``cfg_clk`` cycles (16 ns); they may then rise in either order.
The core's register decode reads the register side's request level through a synchronizer, and that level is known only once ``cfg_rst_n`` has taken effect, so a core that leaves reset earlier can see an unknown request.
The four-state reset check shows ``op_ready`` unknown after a power-up reset of 8 ``clk`` cycles and every control output known after 12.

``rst_n`` alone:

- ``op_ready`` and ``res_valid`` are low, and ``op_seg`` shows 3;
- the block in progress is dropped, and the registers take their reset values (so ``ENABLE`` is 0);
- after the reset ends, ``op_seg`` stays at 3 with ``op_ready`` low for at least 8 cycles while the tiles leave reset, the block sends one abort beat, and ``op_seg`` then shows 0;
- a register request waits without ``csr_ack`` and is carried out after the reset; an access the core made before the reset is undone by it.

``cfg_rst_n`` alone:

- ``csr_ack`` is low, and a request in progress is dropped without ``csr_ack``;
- after the reset ends, the register side takes a new request once the core side's acknowledge has fallen;
- the core, its registers and the streams go on unchanged.
