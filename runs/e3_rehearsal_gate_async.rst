=========================================================================
e3: rehearsals with the spare clock gate and an asynchronous spare flop
=========================================================================

e1 and e2 left the spare clock gate and the asynchronous spare flops unused.
The rehearsal scripts now use both, and ``make rehearsal-tile``, ``make rehearsal-top`` and ``make rehearsal-macro`` ran again on the spare-cell build whose layouts equal t16's DEF for DEF; as before they are outside ``make signoff`` and the release.

What changed in the fixes:

- tile, cluster ``e2``: the new register of e1 (``spare_e2_nand2_0``, ``spare_e2_inv_0``, ``spare_e2_sdfh_0``) now stands behind the cluster's spare clock gate. ``spare_e2_icg_0`` takes its clock from its tie to the flop's clock leaf (``clknet_leaf_56__05108_``), its enable from the third register of the design nearest it (``accumulator_low[0][5]`` of PE (1, 9)), and the flop takes the gated clock. The gate's test enable stays on ``scan_en``, so the flop still shifts on its chain.
- top, register port: ``spare_port_asrff_1``, the asynchronous spare on ``cfg_clk``, registers ``u_csr_cfg.ack_q`` (the nearest register of the design on that clock, synchronizer stages left out), and its reset leaves the high tie for the net that resets the port's reset synchronizer (``cfg_rst_n`` after its buffer). The packer's register and revision bit 0 are as in e1.
- The scripts pick the registers that a fix reads by distance and leave synchronizer stages out; a first try at the top had picked the first stage of the acknowledge synchronizer, and was stopped before its sign-off.

.. code-block:: text

   SIGNOFF PARTIAL attn_tile-rehearsal (not signed off): 3 passed         frozen 264 s, slack 360 s, routing 370 s
   SIGNOFF PARTIAL bastia_attn-rehearsal (not signed off): 3 passed       frozen 228 s, slack 262 s, routing 398 s
   SIGNOFF PARTIAL bastia_attn-rehearsal-macro (not signed off): 3 passed frozen 162 s, slack 186 s, routing 322 s

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
     - top holding the rehearsed tile
   * - nets routed again (the sign-off's ``nets_rerouted``)
     - 10 (6 in e1)
     - 12 (8 in e1)
     - 12
   * - cells added, removed, resized or moved
     - 0
     - 0
     - 0
   * - setup at SS / hold at FF (sign-off)
     - +4.3 / +7.1 ps
     - +15.0 / +9.0 ps
     - +15.0 / +9.0 ps
   * - the new gated register's own paths: setup at SS / hold at FF
     - +670.2 / +31.2 ps
     - not reported separately
     -

The rehearsed tile's abstract again equalled the signed-off one byte for byte.
Its views did not, in one place: the slow view's latest clock tree path (``max_clock_tree_path`` at ``clk``) is 8.49 ps longer, since the gated flop is now the tile's latest clock sink, and the clock pin's capacitance rose by 0.073 fF with the gate's clock input on the leaf; every other table of the 14,600 at SS and FF stayed within 0.5 ps (``checks/lib_compare.py``).
The top's setup and hold did not move with it.

What it showed:

- A fix behind the spare clock gate, and a new asynchronous register with its reset, are changes of metal alone that pass ``frozen``, ``routing`` and ``slack``; the router's passes each took a few seconds in the logs.
- A gated spare on a tile's clock leaf lengthens the tile's clock tree path in its view, which the top's tree was not balanced to. The three checks passed with it, but a real fix of this kind should be judged by the whole sign-off of both levels (``clocks`` included) on its own RTL, as any release is.
- Not run, as in e1 and e2: the whole sign-off of a rehearsed database (it fails ``rtl`` and ``equiv`` by design), a GDS-level DRC of the changes, and the scan shift of the rehearsed netlists.
