==========
RTL freeze
==========

The RTL of both levels is frozen as of commit 268044c, the last commit that changed ``rtl/``.
The files under ``rtl/`` hash to ``980258f80a94bc5a`` (the first 16 digits of the SHA-256 of ``sha256sum rtl/*.sv``).

The runs of the full layout (t10, t11) called for no RTL change.
Their faults lay in the layout: the shared tie cell of the tile's constant outputs, the slew of the test controls, and names that netlist readers could not take.

Outline
=======

The outline follows from 58% starting utilization in the tiles at about 6:1, as the tile's floorplan script derives it (``flow/attn_tile/floorplan.tcl``) and the top's floorplan report gives it:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - tile
     - 57.024 x 161.730 um, core 54.864 x 159.570 um, 591 rows, 58.0% of the core at the floorplan
   * - die
     - 1,016.064 x 167.860 um, 6.05:1
   * - top logic at the west end
     - 54.864 um wide
   * - gaps between tiles
     - 2.160 um
   * - mid-array gap, between tiles 7 and 8
     - 9.936 um, the widest channel
   * - east strip
     - 8.640 um
   * - south channel
     - 5.130 um
   * - north margin
     - 1.000 um

After the freeze, an RTL change needs a reason from a report, a review or a failing test, and is recorded in ``runs/`` with that reason.
