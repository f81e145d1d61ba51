===================================================
i2: register requests that meet a block or a reset
===================================================

Two cases of the Bastia-ATTN interface, section Requests that meet, were not reached by the testbench.
The bench held a parameter lock over every ``MARGIN`` and ``SHIFT`` write, so no first predict beat was ever transferred while such a write was in flight, and no core reset fell inside a register access.
Both cases are now reached in every run of their test, at both levels, and nothing under ``rtl/`` was changed.

What the bench does
===================

The port takes a request at the first ``cfg_clk`` edge after it is presented once the access before it has come to rest, and ``csr_ack`` is high at the fourth or fifth edge after the take.
The bench therefore waits six ``cfg_clk`` cycles after the previous ``csr_ack``, takes the edge after the presenting one as the take, and places its event a chosen time after it.
The edge at which ``csr_ack`` is high is the one after the edge at which the bench sees it rise, and the window of an access lies between the take and that edge.

- ``registers``, at its end: a one-pass block is presented 0.5 to 2 ns (early) or 4.5 to 10 ns (late) after the take of a write that the bench sends without the lock, twice for ``SHIFT`` and twice for ``MARGIN``.
  Each block is evaluated with the old and with the new value, and the bench draws blocks until both give the same number of passes and different results.
  Every result beat must match a value that is still allowed for the block, and a block that matched one value keeps to it.
  A first beat transferred before the take allows only the old value, and one after ``csr_ack`` only the new, so a start that op_ready holds out of the window is still checked and is tried again, up to four times.
- ``core_reset``, at its end: with the stream drained, ``rst_n`` falls at the first falling ``clk`` edge 0.5 to 2.5 ns (early) or 5 to 10 ns (late) after the take of a ``MARGIN`` or ``SHIFT`` access, for 1 to 6 cycles, twice for a write and twice for a read.
  The bench checks that the fall lies inside the access, that exactly one ``csr_ack`` comes until the handshake is at rest again, and that one abort beat follows.
  A read must return the value from before the reset or the reset value, and the register then reads its reset value.
  After a write the register must read the written or the reset value.

What was reached
================

The sign-off's runs of both levels (seed 1) printed the same lines:

.. code-block:: text

   registers: a MARGIN or SHIFT write met a first predict beat 4 times; block 6 SHIFT 13 to 9 took the old; block 7 SHIFT 9 to 10 took the new; block 8 MARGIN 34 to 1 took the old; block 9 MARGIN 1 to 8 took the new
   core_reset: rst_n met a register access 4 times; write of MARGIN 19 at 2.2 ns reads 19; write of MARGIN 25 at 9.6 ns reads 256; read of MARGIN 27 at 0.8 ns returned 256; read of MARGIN 34 at 9.7 ns returned 34

Both outcomes of each access were seen at the ports: the early write held after the reset and the late one did not, and the early read returned the reset value and the late one the value from before the reset.
A run of an access both before and after the reset cannot be told apart from one after it at the ports.
Every access was seen in the window on its first try.

In that version the register of each ``core_reset`` access was drawn at random, and all four drew ``MARGIN``.
The early write and the late read now take ``MARGIN`` and the late write and the early read ``SHIFT`` (commit c1f12df), and the run on the RTL with the gate checks (``make check-gating``, commit 1ce2ab1) printed:

.. code-block:: text

   core_reset: rst_n met a register access 4 times; write of MARGIN 14 at 2.2 ns reads 14; write of SHIFT 8 at 8.0 ns reads 12; read of SHIFT 10 at 2.1 ns returned 12; read of MARGIN 31 at 9.6 ns returned 31

so both registers met the reset, with both outcomes for the write and for the read.

Run time
========

The sign-off was run with ``--only design,bench -j 4`` at both levels, at a load average of 12 to 14 on the 15 cores: design 14 of 14 and bench all items passed at each (15 at the top, 14 at the tile), with the figures of before (359 cycles a block sustained, 224 one-pass, 400 at half load).
``rtl_simulation_s`` came to 22.1 s at the top and 23.5 s at the tile.
The gate check build (``tests/gating/bench.sh``) passed ``registers``, ``core_reset`` and ``cases``.

.. list-table::
   :header-rows: 1

   * - run
     - cycles, before
     - after
     - wall (s), before
     - after
   * - ``registers``
     - 4,081
     - 5,044
     - 2.47
     - 2.81
   * - ``core_reset``
     - 5,466
     - 5,934
     - 3.35
     - 3.68
   * - ``cases``
     - 5,080
     - 5,080
     - 4.36
     - 4.10

Wall times are the mean of two rounds of the gate check builds of before (commit a70c210) and after, run in turn one at a time with seed 1 at a load average of about 13.
Each of the three runs passed in every round, and the runs of one round differed by up to 1.5 s, so the cycles are the firmer figure.
The 1,431 added cycles are about 0.8 s at the bench's rate of about 0.55 ms a cycle.
``cases`` was not changed and runs the same cycles as before.

Fail once
=========

A copy of the testbench outside the repository was built with three wrong expectations and run through the gate check build on the RTL (``tests/gating/bench.sh``), and both runs ended in ``BENCH FAIL``:

.. list-table::
   :header-rows: 1

   * - change in the copy
     - message
   * - one bit of the first result beat flipped in both the old and the new expectation of each block
     - ``block 6 (passes_1, SHIFT written) pass 0 beat 0 matches neither margin 34 shift 13 nor margin 34 shift 9: ...``, once for each of the four blocks
   * - the read-back after a write allows the written and the reset value plus one
     - ``read of MARGIN (0008) returned 00000013, expected 00000014 or 00000101``
   * - two ``csr_ack`` pulses expected for an access met by ``rst_n``
     - ``core_reset: 1 csr_ack pulses for one write met by rst_n``

The check that the fall lies inside the access and the check that a block was presented before the write's ``csr_ack`` were seen to fail in the same way afterwards, each on a copy of the testbench of commit 1ce2ab1 with the late offset set to 40 ns, after ``csr_ack``:

.. list-table::
   :header-rows: 1

   * - change in the copy
     - message
   * - ``rst_n`` falls 40 ns after the take of the late accesses (``core_reset``)
     - ``core_reset: rst_n fell at 4875.110 ns, outside the write access taken at 4834.226 ns with csr_ack at 4850.226 ns``, and the same for the read
   * - the late blocks are presented 40 ns after the take of the write (``registers``)
     - ``registers: a block waited for op_seg 0 until the SHIFT write was acknowledged``, twice

The gate checks' port monitor
=============================

A first version reset the core while a block streamed, and the clock gate load rule then failed in ``core_reset``:

.. code-block:: text

   clock gate bastia_attn_tb.dut.u_ingress.u_kv_gate.u_icg loaded its registers 2378 times, more than the 2377 taken beats that the ports have taken

The rule's port monitor counted no beat while the ``rst_n`` pin was low, but the core goes on taking beats until it enters reset two to three edges later, as the interface allows.
That was a fault of the monitor, not of the design: it now counts every taken beat and restarts its segment count while ``op_seg`` shows 3 (commit 1ce2ab1, m3).
The new case still drains the stream before its reset, because it is about the register port.
Why the resets of the older ``core_reset`` steps did not trip the old monitor was not looked into.
