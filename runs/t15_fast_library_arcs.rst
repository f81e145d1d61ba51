========================================================
t15: the fast library's XOR and XNOR arcs in flat timing
========================================================

The flat timing and the macro power read the slow and fast libraries in one session, each for its own corner, and the timer warned at link time about the arcs from A to Y of ``XOR2x1``, ``XOR2x2``, ``XNOR2x1`` and ``XNOR2x2_ASAP7_75t_R`` in the fast library.
The warning's code and wording are given in the tools' README, section Messages that fail the flat timing.
This run finds what the warning costs, changes the flat timing to one corner a session, and times the build of t14 again.
No design, constraint or flow file changed.

Cause
=====

The kit's RVT SIMPLE library at FF is a newer release than the other 14 fast libraries (``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``, behind a link under the old name).
In its XOR and XNOR cells (``x1``, ``x2`` and ``xp5``) and in ``HAxp5`` every input has a third timing group to the output: a default group, with no ``when``, marked ``non_unate``, beside the two conditional groups that the slow and typical libraries also have.
Its ``cell_rise`` table is the one of the negative unate group and its ``cell_fall`` table the one of the positive unate group, so the default group adds the two input edges that the conditional groups lack, with tables of the other unateness.
A comparison of the timing groups of every cell in the 15 fast and 15 slow libraries (by a scratch script, not kept) found no other difference.

When both corners share a session, the slow cells are linked and the fast cells are mapped onto them group by group.
The default groups have no slow counterpart, so they are dropped at FF, for both inputs, although the warning names only A.
The conditional groups keep the fast tables.
A one-gate netlist (an ``XOR2x2_ASAP7_75t_R`` between three flops) showed this in ``report_dcalc`` from A to Y:

.. code-block:: text

   session      arc                      library at FF                            delay (ps)
   SS and FF    positive_unate A ^ -> Y ^  asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407   16.62
   SS and FF    negative_unate A ^ -> Y v  asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407   20.10
   FF alone     the same two                                                       16.62, 20.10
   FF alone     non_unate A ^ -> Y v, A ^ -> Y ^ (absent with SS)                  20.07, 24.48

So the arcs are neither untimed nor timed on the slow corner's tables.
What is lost at FF is the default group, which in a session of FF alone can give a path a shorter or a longer delay.
The sign-off times each corner in a run of its own, so it times the default groups.

On the whole macro (t14's finish netlists and router SPEF, func mode, propagated clocks) the path through ``g_tile[0].u_tile/_38442_/A`` (``XOR2x2_ASAP7_75t_R``) gave the same hold path at FF in both sessions, and the arc's delay at SS in the shared session is about twice the one at FF:

.. code-block:: text

   FF, both sessions   0.62  6.39  19.06  427.83 ^ g_tile[0].u_tile/_38442_/Y (XOR2x2_ASAP7_75t_R)   slack 88.03
   SS                  0.51 13.33  37.28  676.71 ^ g_tile[0].u_tile/_38442_/Y (XOR2x2_ASAP7_75t_R)   slack 183.73

Then the hold slack at FF of all 187,794 endpoints was written from each session (``report_checks -format end``, by a scratch script) and compared.
2,512 endpoints in the tiles (157 a tile) have less hold slack with FF alone, by up to 7.4 ps, because the default groups are timed there.
The least slack among them is 49.6 ps (it was 53.4 ps), at ``g_tile[0].u_tile/g_row[1].g_column[14].u_pe.product_0[7]``, and the largest change is at ``u_merge.group_sum[1][1][11]`` of every tile, 99.9 to 92.5 ps.
Its last stage is an ``XNOR2x1_ASAP7_75t_R``, whose default group halves the delay at FF:

.. code-block:: text

   SS and FF   0.64  7.50  14.63  471.24 v g_tile[0].u_tile/_42324_/Y (XNOR2x1_ASAP7_75t_R)   slack 99.91
   FF alone    0.64  7.25   7.27  463.88 v g_tile[0].u_tile/_42324_/Y (XNOR2x1_ASAP7_75t_R)   slack 92.50

2,375 endpoints, nearly all in the top's input stage and register port (``u_ingress``, ``u_csr_cfg``), have 0.1 to 0.3 ps more. Their reports show the input's external delay starting 0.3 ps later, so the clock arrival that the timer takes for a port moved with the corner set. This was not traced further.
The worst hold of the whole design stays at 8.45 ps.

Fix
===

``checks/flat_timing.tcl`` now times one corner a session, as the sign-off does: ``FLAT_CORNER=ss`` reads the slow libraries and SPEF and checks setup, ``FLAT_CORNER=ff`` the fast ones and hold.
``make flat-timing`` runs both sessions for every mode, SS first, into the same ``logs/<mode>.log`` and ``<mode>.rpt`` as before, and a mode passes only with the PASS line of each session.
It also fails a mode whose log holds one of the timer messages in ``FLAT_TIMER_FAULTS`` (``tools/checks.mk``), which are the warning above, whatever the slack.
The target's name, its outputs and the level stamps are unchanged, so ``make signoff`` runs it as before.

Results
=======

Both runs read t14's ``finish.v`` and ``finish.spef`` of both levels in place, with ``FLAT_CLOCKS=propagated``, as ``make signoff`` sets them (``make flat-timing`` with the ``FINAL_FLAT`` settings and paths to the t14 build).

.. list-table::
   :header-rows: 1

   * - mode, check
     - before (SS and FF in one session)
     - after (one corner a session)
   * - ``func``, setup at SS, WNS / TNS
     - +11.1 / 0
     - +11.1 / 0
   * - ``func``, hold at FF, WNS / TNS
     - +8.4 / 0
     - +8.4 / 0
   * - ``shift``, setup at SS, WNS / TNS
     - +324.3 / 0
     - +324.3 / 0
   * - ``shift``, hold at FF, WNS / TNS
     - +8.4 / 0
     - +8.4 / 0
   * - ``shift``, scan returns from tile 15, setup / hold
     - +4,182.3 / +490.9
     - +4,186.6 / +491.0
   * - ``func``, each of the 8 groups, setup / hold
     - as in t14
     - the same to 0.1 ps
   * - wall time / peak memory, both modes
     - 3 min 7 s / 5.8 GB
     - 3 min 25 s / 3.6 GB

The scan returns moved by the clock arrival taken for the output ports (518.4 ps before, 522.8 ps after, from another register of the same clock).
The before run gave the figures of t14 again.

Bad input
=========

The fault rule was seen to fail on a real session: ``make flat-timing FLAT_MODES=func`` with the slow RVT SIMPLE library put before the fast ones in the FF list (``VIEW_LIBS_ff`` on the command line).
The FF session mapped the fast cells onto the slow ones as before, printed the warning four times and met hold, yet the mode failed:

.. code-block:: text

   flat-timing: func at FF: PASS, 8 groups and the whole design met hold at FF (...)
   flat-timing: func: FAIL, the timer's log holds the messages above, which fail the check (see .../logs/func.log)

``make`` ended with exit code 2.

Macro power
===========

The macro power reads TT, SS and FF in one session and prints the same warning.
Its figures are not affected: the typical libraries have the same timing groups as the slow ones (compared for the AO, INVBUF, OA and SIMPLE libraries of each flavour), so TT, the corner of the dynamic power, loses nothing, and the SS and FF reports serve for leakage only, which is a property of the corner's own cell.
On the one-gate netlist every figure of ``report_power`` (internal, switching, leakage) for the XOR and a flop at each corner came out the same in the three-corner session as in a session of that corner alone (FF leakage of ``XOR2x2_ASAP7_75t_R`` 1.577e-10 W both ways).
``make power-macro`` was therefore left as it is, and its log still holds the warning.

Not run
=======

- The macro power was not compared with single-corner sessions on the whole macro, only on the one-gate netlist.
- The layout stages from the clock tree on, which time FF beside SS, and the views' read-back print the same warning (t14's logs of ``cts`` to ``finish`` of both levels and ``views_check/netlist.log``). Their hold repair would then not have seen the default groups at FF. This was not looked into.
- Flat timing on the sign-off's extraction (``make flat-timing-signoff-rc``) was not run with the change.
- ``make signoff`` was not run whole with the change.
