=====================
Bastia-ATTN interface
=====================

``bastia_attn`` takes attention blocks on the operand stream, sends their weighted sums and weight sums on the result stream, and is set up through a register port on a clock of its own.
This note specifies what is seen at its ports and registers, fully enough to verify the block from it.
The function behind the ports is in the Bastia-ATTN plan, section Block function.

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
     - a presented beat is taken at the next edge
   * - ``op_seg``
     - out
     - 2
     - ``clk``
     - north
     - segment of the next beat the block takes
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
     - with ``res_last`` the weight-sum beat of the block's last pass, without it the abort beat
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
     - 0 in functional mode, 1 in shift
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
     - chains 0 to 15 through the tiles, 16 to 19 the top's ``clk`` flops, 20 the ``cfg_clk`` flops
   * - ``scan_out``
     - out
     - 21
     - ``clk``, ``cfg_clk``
     - west
     - chain outputs, undefined while ``scan_en`` is 0

Both clocks run continuously at their rated frequencies; this note does not cover other rates or a stopped clock.
Inputs are sampled and beats are transferred at rising edges of the port's clock.
Every output changes only at a rising edge of its own clock.
In the rest of this note an edge is a rising edge of the port's own clock.

Operand stream
==============

A block arrives in segments of 64 beats, one beat per dimension in the order d = 0..63.
``op_data[8q+7:8q]`` is ``Q[q][d]`` and ``op_data[256+8k+7:256+8k]`` is ``K[k][d]`` or ``V[k][d]``.
A block runs a predict segment, then an exact and a value segment for each of its one to four passes.
The block finds its number of passes itself and schedules the stream.
``op_seg`` names the segment of the next beat it takes:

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
     - V, with the Q lanes unused
   * - 3
     - restart after a core reset
     - none, ``op_ready`` is low

``op_seg`` changes only at the edges below, and every change alters its value.

.. list-table::
   :header-rows: 1

   * - ``op_seg`` before
     - edge
     - ``op_seg`` after
   * - 0
     - the 64th predict beat is transferred
     - 1
   * - 1
     - the 64th exact beat is transferred
     - 2
   * - 2
     - the 64th value beat of a pass other than the block's last is transferred
     - 1
   * - 2
     - the 64th value beat of the block's last pass is transferred
     - 0
   * - 0, 1 or 2
     - the core enters reset
     - 3
   * - 3
     - the abort beat is transferred on the result stream
     - 0

Cycle by cycle, the block and the source keep these rules:

- A beat is transferred at an edge at which ``op_valid`` and ``op_ready`` are both high. ``op_data`` is ignored at every other edge.
- ``op_ready`` may rise or fall at any edge, also while ``op_valid`` is low or a beat waits. It is low whenever ``op_seg`` shows 3.
- For the first predict beat of a block, ``op_ready`` is high only while ``CTRL.ENABLE`` is 1. Once that beat is taken, the block takes the rest of its segments whatever ``ENABLE`` does.
- The source presents a beat only of the segment that ``op_seg`` shows. The first beat of a segment may therefore be presented in the cycle after the 64th beat of the one before, and not earlier.
- Once presented, a beat keeps ``op_valid`` high and ``op_data`` unchanged until it is taken. While it waits, ``op_seg`` can change only to 3.
- A presented beat is taken within 32 edges at which the array does not hold, except a first predict beat while ``ENABLE`` is 0.
- When ``op_seg`` shows 3, the source drops the block it was sending, including a presented beat and a beat taken at the edge at which ``op_seg`` turned 3. It starts a new block when ``op_seg`` shows 0.
- The source may leave any number of cycles with ``op_valid`` low between two beats.

Result stream
=============

Result beats carry 32 lanes of 24 bits, lane q at ``res_data[24q+23:24q]``.
Each pass sends 64 sum beats (d = 0..63) and then one weight-sum beat, with each weight sum zero-extended in its lane.
A block sends as many passes as it ran exact segments on the operand stream.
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
     - weight-sum beat of a pass that is not the block's last
   * - 1
     - 1
     - 1
     - weight-sum beat of the block's last pass
   * - 1
     - 0
     - 1
     - abort beat after a core reset, data 0
   * - 0
     - 0
     - 0
     - no beat, ``res_data`` undefined

Passes are sent in order, and blocks in the order in which their first predict beats were taken.
Beats of a pass may have gaps between them.
Not counting the edges at which the array holds, sum beat d of a pass is sent within 24 edges after value beat d is transferred, and the weight-sum beat within 24 edges after value beat 63.
On an abort beat the vector unit discards the beats it holds of any block whose final weight-sum beat has not come.

The stream has no handshake.
A beat is transferred at every edge at which ``res_valid`` is high, and the vector unit takes it whatever ``res_ready`` is.
``res_ready`` low asks the block to stop.
The vector unit's skid buffer holds five beats, and the block sends at most four after a fall.
With ``res_ready`` low at edges e to f-1 and high again at edge f:

.. list-table::
   :header-rows: 1

   * - edges
     - beats
   * - e to e+3
     - at most four, as the stream has them
   * - e+4 to f+3
     - none
   * - from f+4
     - the stream goes on with the next beat, with none lost or sent twice

The abort beat obeys the same rule.

Register port
=============

The register port runs on ``cfg_clk``, and the registers live in the ``clk`` domain.
The register side passes each request to the core side by a four-phase handshake of levels through two-flop synchronizers.
An access therefore takes several cycles of both clocks:

.. list-table::
   :header-rows: 1

   * - step
     - ``cfg_clk`` edge
   * - the port takes a request
     - the first edge with ``csr_req`` high at which the port is out of reset and the previous access has come to rest, at the third or fourth edge after its ``csr_ack``
   * - the core carries out the access
     - one ``clk`` edge between the edge that takes the request and ``csr_ack``
   * - ``csr_ack`` is high
     - the fourth or fifth edge after the one that took the request
   * - the port can take the next request
     - the third or fourth edge after ``csr_ack``

These counts hold while both clocks run at their rates and the core is out of reset.
The fifth and the fourth edge arise where a synchronizer resolves a cycle late, and the RTL bench saw the shorter counts (run i1).
Reads and writes take the same path: for the same phase of ``clk`` against the ``cfg_clk`` edge that takes the request, the core carries out a write at the same ``clk`` edge after that take as a read.

The requester keeps these rules:

- It holds ``csr_req``, ``csr_write``, ``csr_addr`` and ``csr_wdata`` unchanged from presenting a request up to the edge at which ``csr_ack`` is high. While ``csr_req`` is low the other three are ignored.
- It may keep ``csr_req`` high after ``csr_ack``, and the port then takes the lines as a new request.

``csr_ack`` is high for exactly one cycle.
``csr_rdata`` carries the read data in that cycle, or 0 for a write, and is undefined at other times.
Every request is acknowledged, also at an unmapped address.

Registers
=========

Addresses are byte addresses of 32-bit registers at 0x0000 to 0x001C.
``csr_addr[1:0]`` is ignored, and every address from 0x0020 up is unmapped.
An unmapped address reads 0 and ignores writes.
Bits not listed read 0 and ignore writes, and writes to read-only fields are ignored.
No access has an effect beyond writing its field.
A register port reset can have the core carry out a request twice (see the table below), and the second run leaves the same state as the first, except for a write that clears ``HELD``, whose second run also clears a hold that came between the two runs.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - field
     - access
     - reset
     - a write applies
     - meaning
   * - 0x0000
     - ``ID``
     - 31:16
     - read-only
     - 0x4154
     -
     - block identifier
   * - 0x0000
     - ``ID``
     - 15:0 ``REVISION``
     - read-only
     - 0x0004
     -
     - revision of the register-visible function
   * - 0x0004
     - ``CTRL``
     - 0 ``ENABLE``
     - read/write
     - 0
     - from the next cycle
     - 1 lets new blocks start
   * - 0x0008
     - ``MARGIN``
     - 12:0
     - read/write
     - 0x0100
     - from the next block to start
     - predict margin, unsigned
   * - 0x000C
     - ``SHIFT``
     - 4:0
     - read/write
     - 12
     - from the next block to start
     - weight shift
   * - 0x0010
     - ``STATUS``
     - 0 ``BUSY``
     - read-only
     - 0
     -
     - a block has started and its final weight-sum beat is not yet sent
   * - 0x0010
     - ``STATUS``
     - 1 ``STOPPED``
     - read-only
     - not reset
     -
     - the array holds because ``res_ready`` is low
   * - 0x0010
     - ``STATUS``
     - 2 ``HELD``
     - read, write 1 to clear
     - 0
     - at the edge at which the write is carried out
     - the array has held at an edge since the core reset or the last clear
   * - 0x0014
     - ``LAST_PASSES``
     - 2:0
     - read-only
     - 0
     -
     - passes of the last block whose final weight-sum beat was sent
   * - 0x0018
     - ``BLOCKS``
     - 31:0
     - read-only
     - 0
     -
     - blocks whose final weight-sum beat was sent, wrapping
   * - 0x001C
     - ``PASSES``
     - 31:0
     - read-only
     - 0
     -
     - passes of those blocks, wrapping

``REVISION`` names the function that the register port sees, together with its fixes in metal alone.
A change of that function, or a fix in metal at either level, gives the next revision, and a new implementation of the same function keeps it.
Releases with the same ``ID`` are told apart by the text label in each level's GDS and by the header comments of the timing models and the abstract.

.. list-table::
   :header-rows: 1

   * - release
     - ``ID``
     - change
   * - 1.0
     - 0x4154_0001
     - first release
   * - 1.1
     - 0x4154_0002
     - spare cells and the revision on tie cells
   * - 1.2
     - 0x4154_0002
     - new hold padding, the same function
   * - 1.3
     - 0x4154_0003
     - ``STATUS.HELD``, in metal alone
   * - 1.4
     - 0x4154_0004
     - a register access met by ``rst_n`` runs once, in metal alone

From release 1.1 each bit of ``REVISION`` is set by a tie cell.

A write applies at the ``clk`` edge at which the core carries it out, before its ``csr_ack``.
A read returns the value before that edge, so a field that changes at the same edge reads its old value.
A block takes ``MARGIN`` and ``SHIFT`` at the edge at which its first predict beat is transferred and keeps them for all its passes.
A write of 1 to ``ENABLE`` lets ``op_ready`` rise for a first predict beat from the cycle after it applies.

``BUSY`` rises at the edge at which a block's first predict beat is transferred and falls at the edge at which the final weight-sum beat of the last started block is transferred.
``BLOCKS``, ``PASSES`` and ``LAST_PASSES`` change at the edge at which a block's final weight-sum beat is transferred.
``STOPPED`` read at an edge is ``res_ready`` low three edges earlier, whether or not a block runs.
It is 1 exactly at the edges at which the array holds.

``HELD`` is set at every edge at which the array holds, that is at every edge at which ``STOPPED`` would read 1.
A write to ``STATUS`` with data bit 2 set clears it at the edge at which the write is carried out, and a write with bit 2 clear leaves it.
A hold at the edge of a clear wins, and ``HELD`` stays 1.
A read returns ``HELD`` as it was before its edge, so a hold that begins at the read's edge shows in the next read.
``rst_n`` clears ``HELD``, and ``cfg_rst_n`` alone leaves it.
Because ``STOPPED`` is not reset, ``HELD`` can be set at the first edge after the core leaves reset, when ``res_ready`` was low three edges before.
A driver that polls ``STATUS`` reads ``HELD`` and then writes 0x4 to clear it, and a hold after the read and before the clear's edge is then lost; reading again after the clear shows any hold at or after the clear's edge.

.. list-table:: Register reads around the resets
   :header-rows: 1

   * - reset
     - a request presented during the reset
     - registers after the reset
   * - ``rst_n``
     - waits without ``csr_ack`` and is carried out after the reset
     - the reset column, with ``STOPPED`` following ``res_ready`` and ``HELD`` set from the first edge after the reset at which the array holds. A request that the core carried out before the reset is not carried out again after it.
   * - ``cfg_rst_n``
     - is taken once the register port is out of reset
     - unchanged, ``HELD`` included. A clear whose request the requester still holds when the port leaves reset runs a second time, and that run also clears a hold since the first.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``MARGIN`` or ``SHIFT`` written while a block runs
     - the block keeps the values it took at its first predict beat, and the new value applies from the next block
   * - a block's first predict beat transferred while a ``MARGIN`` or ``SHIFT`` write is between the edge that took it and its ``csr_ack``
     - the order is free, and the block takes the old or the new value. A beat transferred after ``csr_ack`` takes the new value, and one transferred before the port took the request the old one.
   * - ``CTRL.ENABLE`` cleared while a block runs
     - the block runs to its end, and no further block starts
   * - a first predict beat presented while a write of 0 to ``ENABLE`` is between the edge that took it and its ``csr_ack``
     - the order is free, and the block may start at the ``clk`` edge at which the write applies or earlier. After ``csr_ack`` no block starts.
   * - a write, then a read of the same address
     - the read returns the written value of a read/write field, because the write applied before its ``csr_ack``
   * - a read of ``STATUS``, ``BLOCKS``, ``PASSES`` or ``LAST_PASSES`` while they change
     - the read returns a value that the register held at one ``clk`` edge between the edge that took the request and ``csr_ack``
   * - a clear of ``HELD`` at an edge at which the array holds
     - ``HELD`` stays 1
   * - a read of ``STATUS`` at an edge at which the array holds, with ``HELD`` 0 before it
     - the read returns ``HELD`` 0 and ``STOPPED`` 1, and the next read returns ``HELD`` 1
   * - a clear of ``HELD`` presented while ``rst_n`` holds the core in reset
     - it waits, and clears ``HELD`` at the edge at which it runs after the reset, unless the array holds at that edge
   * - two register requests
     - cannot meet, because the port takes one at a time
   * - a register request presented while ``rst_n`` holds the core in reset
     - it waits without ``csr_ack`` and is carried out on the reset values once the core is out of reset
   * - ``rst_n`` after the port took a request and before its ``csr_ack``
     - the order is free, and the access runs exactly once, before the reset or after it, with one ``csr_ack``. A write holds after the reset only if it ran after it, and a read returns the value that its run read. ``csr_ack`` comes at the fourth or fifth ``cfg_clk`` edge after the ``clk`` edge of that run, as in the table of steps.
   * - ``cfg_rst_n`` after the port took a request and before its ``csr_ack``
     - the request gets no ``csr_ack``, and whether the core carried it out is left open. A requester that still holds ``csr_req`` when the port leaves reset has it taken as a new request.
   * - a request presented while the register port is in reset or in the first cycle after ``cfg_rst_n`` rises
     - it is taken once the port is out of reset and the core side's acknowledge has fallen, and acknowledged as usual
   * - ``rst_n`` while a block streams, also while ``res_ready`` is low
     - the reset acts whatever ``res_ready`` does, and the block is dropped as in Resets below
   * - ``res_ready`` low during the restart after a core reset
     - the abort beat waits like any beat, and ``op_seg`` stays at 3 until it is transferred
   * - ``cfg_rst_n`` while a block streams
     - the block, the core's registers and both streams go on unchanged
   * - ``rst_n`` and ``cfg_rst_n`` together
     - each domain behaves as under its own reset, and the resets may end in either order. At power-up the rule in Resets applies.

Resets
======

Each reset is asserted asynchronously and released through a synchronizer and two more flops in its own domain.
The domain's logic and its ports enter and leave reset together, at an edge of their clock, two to three edges after the reset pin falls and four to five after it rises.
At the edge of entry the domain still acts, and a transfer can still happen there; it acts again from the edge after the edge of leaving.
A reset low for one cycle of its clock or longer resets its whole domain.
No port takes a transfer at an edge while its domain is in reset.

At power-up both resets must be low together, with both clocks running, for at least four ``cfg_clk`` cycles (16 ns), and they may then rise in either order.
The core's register decode reads the register side's request level through a synchronizer, and that level is known only once ``cfg_rst_n`` has taken effect.
The core's acknowledge, which ``rst_n`` leaves alone, takes its reset level from that request too.
A core that leaves reset earlier can see an unknown request, a possible spurious access.
The four-state reset check fails with a power-up core reset of 8 ``clk`` cycles and passes from 9 (runs r1 and t20).

``rst_n`` alone:

- From the edge at which the core enters reset, ``op_ready`` and ``res_valid`` are low and ``op_seg`` shows 3.
- The block in progress is dropped with any of its results not yet sent, and the registers take their reset values, which clears ``ENABLE``.
- After the reset ends, ``op_seg`` stays at 3 with ``op_ready`` low for at least 8 cycles while the tiles leave reset. The block then sends one abort beat, within 32 edges after ``rst_n`` rises, not counting the edges at which the array holds, and no other result beat in between, and ``op_seg`` shows 0 from the edge at which the abort beat is transferred.
- A core reset during this restart begins it again.
- No new block starts until ``ENABLE`` is written 1.

The power-up reset ends in the same way, with one abort beat.

``cfg_rst_n`` alone:

- From the edge at which the register port enters reset, ``csr_ack`` is low and a request in progress gets no ``csr_ack``.
- The core, its registers and the streams go on unchanged.
