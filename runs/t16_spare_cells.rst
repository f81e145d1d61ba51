=====================================================
t16: spare cells and the revision ties, make signoff
=====================================================

Release 1.1 puts spare cell clusters into both levels and sets the revision field of ``ID`` on tie cells (plan, Spare cells and revision; design review E1 to E5).
``make signoff`` ran whole in a fresh clone of commit cf9fdab with an empty build folder, from 15:35 to 17:30 (1 h 55 min).

.. code-block:: text

   SIGNOFF PASS attn_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bastia_attn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: every level and check passed

What was built
==============

- The tile has 8 clusters of 56 cells (448 cells, 53.4 um2), the top 9 full clusters, 6 half clusters in the south channel and the register port's two asynchronous flops with their high tie (705 cells, 84.4 um2), and the 32 revision ties (1.4 um2).
- ``make check-spares`` passed on both final databases: every cluster holds the plan's mix, no spare stands more than 4.5 um from its site, every input is on its tie, clock, chain or scan enable, outputs are open, and the worst register stands 40.6 um (tile) and 41.0 um (top) from its nearest cluster, against the reach of 50 um. At the top each revision bit reads the tie of ``REVISION`` = 0x0002, and the unread tie has no load.
- The scan chain trace counts 840 spare scan flops on the chains of the whole macro and names the two asynchronous spares off them. The scan shift of all 21 chains passed on the routed netlists.

.. code-block:: text

   check-spares: attn_tile: pass  reach, worst register g_row[0].g_column[15].u_pe.operand_b[7]$_DFF_P_ 40.6 um from w3 (reach 50 um)
   check-spares: bastia_attn: pass  reach, worst register u_packer.g_pair[11].u_pair.g_bin[1].occupied_q[13]$_DFF_P_ 41.0 um from packer (reach 50 um)
   check-spares: bastia_attn: pass  revision, REVISION 0x0002 from the default of REVISION in rtl/attn_revision.sv, 16 bits on their ties

Two faults on the way
=====================

The first build had three channel clusters at x = 120, 210 and 300 um.
With the spares in, placement put the channel's registers between 184 and 361 um, and two of them stood 51.0 and 62.4 um from their nearest cluster, which the spare check failed.
The channel now has six clusters of half the mix, 79 um apart from the west edge of tile 0 to the mid-array gap, so that any register in the channel is within about 42 um of one.

The tile's first sign-off failed ``electrical``: 42 pins of one branch of the scan enable tree read up to 343 ps of slew at SS against the limit of 320 ps, which the router's own extraction did not show.
The tile's ECO stage now gives every buffer and inverter of that tree its SLVT twin (287 cells), which has the same layout, and t16's tile passed ``electrical``.
The first sign-off also failed to read the netlist where a tie net had the name of its tie cell; the nets are now named apart.

Figures against t14
===================

.. list-table::
   :header-rows: 1

   * - figure
     - t14 (release 1.0 layouts)
     - t16
     - why it moved
   * - tile setup / hold (sign-off)
     - +2.1 / +7.7 ps
     - +4.3 / +7.1 ps
     - the clusters changed the placement around the feedthroughs; the worst path is still a feedthrough
   * - top setup / hold (sign-off)
     - +17.5 / +8.4 ps
     - +15.0 / +9.0 ps
     - the top's placement moved around its clusters; the scan shift's setup went from +342.8 to +271.1 ps, on paths we did not trace
   * - flat timing, func, setup / hold
     - +11.1 / +8.4 ps
     - +0.3 / +7.7 ps
     - the worst path is now the top's own, into ``u_ingress.op_ready``, which placement moved
   * - flat timing, shift, setup / hold
     - +324.3 / +8.4 ps
     - +253.4 / +7.7 ps
     -
   * - tile cells, SLVT, flops, gated flops (cell mix)
     - 37,971, 4,257, 5,106, 5,104
     - 38,310, 4,323, 5,154, 5,152
     - 448 spares with 48 flops behind the tile-wide gate, fewer repair cells, the scan enable tree in SLVT
   * - top cells, SLVT, flops, gated flops
     - 35,885, 3,703, 10,265, 10,134
     - 38,083, 2,699, 10,339, 10,134
     - 737 spare and revision cells with 74 flops on free clocks, and 1,726 more hold buffers in the top logic region, whose cause we have not traced
   * - SLVT share / gated-flop share
     - 11.2% / 99.8%
     - 11.0% / 99.7% of 92,803
     - spare flops of the top are not behind a gate
   * - tile utilization (sign-off's cell area / core)
     - 5,814.5 um2
     - 5,843.5 um2
     - spares less the repair they displaced
   * - outline
     - 9,222.5 / 170,556.5 um2
     - 9,222.5 / 170,556.5 um2
     - unchanged, the spares come after the width derivation (E2)
   * - macro power at TT: sustained, idle / sustained, half load / sustained
     - 277.5 mW, 0.023, 0.571
     - 277.8 mW, 0.023, 0.571
     - spare flops of the tiles are gated
   * - leakage at TT, idle, macro
     - 3.192 mW
     - 3.196 mW
     - spares add 0.018 mW in the tiles; the top has fewer SLVT cells
   * - IR drop, sum of both levels (VDD / VSS)
     - 1.41% / 1.93%
     - 1.42% / 1.67% (tile 0.30% / 0.31%, top 1.12% / 1.35%)
     -

Not run or not judged here: the tile's spare clusters were not placed by a rule that keeps them off timing-critical areas beyond the repeater columns; the 1,726 extra hold buffers of the top are not explained; the tile's flow times the fast corner beside the slow one, so its hold repair did not see the fast library's default XOR and XNOR groups (t15), which the sign-off times.

The sign-off's reference pins are not all those of the hand-off constraints.
Its setup report at SS gives ``u_mid.bus_out_kv[104]$_DFF_P_/CLK`` (``clk``) a late arrival of 627.2 ps, and its hold report at FF gives ``u_csr_cfg.csr_rdata[26]$_DFF_P_/CLK`` (``cfg_clk``) an early arrival of 67.3 ps, against 627.9 and 66.7 ps at the hand-off's pins in the read-back.

Steps of t16
============

.. list-table::
   :header-rows: 1

   * - step
     - wall
     - peak memory
   * - tile synthesis, layout and views
     - 282 s
     - 1.4 GB
   * - top synthesis and layout
     - 641 s
     - 2.4 GB
   * - power of the macro
     - 712 s
     - 6.6 GB
   * - tile sign-off, beside the steps above
     - 2,439 s
     - 7.0 GB
   * - top sign-off, after the tile's
     - 4,146 s
     - 9.8 GB

A second clean run of the test command (``.ci/run``) ran beside the top's sign-off, so the top's sign-off took longer than in t14 (3,183 s).
The testbench's 11 runs took 29.4 s (tile) and 28.3 s (top) in this sign-off, under that load, against the 40 s limit.
Mutants: tile 100% and 100% of control, top 100% and 95% with the extra testbench; by the design's own testbench alone tile 100% and 85%, top 96.7% and 80%, as in t14. Coverage of lines and branches is 100% at both levels.
