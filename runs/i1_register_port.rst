=========================================
i1: register port timing on the RTL bench
=========================================

The interface gives the register port's access time in ``cfg_clk`` edges, derived from the depth of the handshake's synchronizers.
To confirm it, we ran the testbench's ``registers`` test once on the RTL of commit d8fec66, in the four-state simulator on one thread with ``+test=registers`` and seed 1.
The run took 2.3 s of wall time.

.. code-block:: text

   registers: 6 blocks started, 6 completed, 0 dropped by core resets, 1 abort beats, 455 result beats checked
   registers: 79 register accesses, 0 dropped by a register port reset, longest 6 cfg_clk cycles
   BENCH PASS

The bench counts an access from the falling edge at which it presents the request to the falling edge at which it sees ``csr_ack``.
Its longest access is one presented in the cycle after the previous ``csr_ack``.
The derivation puts the take of that request at the third edge after ``csr_ack`` and its own ``csr_ack`` at the fourth edge after the take, which the bench counts as 6 cycles, as measured.
An access presented while the handshake is at rest then counts 4.

The simulator resolves no synchronizer late, so the fifth edge to ``csr_ack`` and the fourth edge to the next take were not seen.
The other tests, the netlists and the access time during a core reset were not run here.
