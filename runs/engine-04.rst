E5 and E7: the tiles' chains joined in the RTL, and the first SIGNOFF PASS of the top
====================================================================================

Run E4 left four items open at the top: crossings, equiv, rtl and the VSS drop. Three changes followed, and the engine was rebuilt from synthesis through GDS (run E5) in about seven minutes at eight threads.

* The RTL now joins the tiles' scan chains to the scan ports (chain ``k`` of each lower tile on a port, chain ``k`` of the upper tile behind it), and layout stitches the top's flops after them and checks that each tile input is on the port that the RTL names. The tiles' 64 scan inputs then agree between RTL and layout.
* ``signoff/ssm_engine.toml`` lists every crossing: the request and acknowledge synchronizers, the held access and read data as qualified, the three reset synchronizers, and the resets' assertion through the synchronizers' clear and their test bypass as listed with a reason.
* Bumps that overhang the die's south edge or the notch feed the M9 strap ends under them, which gives VSS 83 feed points instead of 51. Before the change, the feed zone's east corner was 45 um from the nearest VSS feed point.

The whole run on E5 passed every check but ``levels``, because the tile's own run was older than the changed package file. The tile's netlist came out unchanged, and its whole run was repeated on the same layout (run T4, SIGNOFF PASS). The top's whole run was then repeated on the E5 layout (run E7):

.. code-block:: text

   PASS  slack        42 of 42 items      PASS  crossings    11 of 11 items
   PASS  equiv         6 of 6 items       PASS  rtl           6 of 6 items
   PASS  ir            2 of 2 items       PASS  drc           3 of 3 items
   PASS  levels        1 of 1 items       PASS  mutants       2 of 2 items
   figures: setup_slack_ns=0.15827 hold_slack_ns=0.01062 power_mw=106.47 cell_area_um2=4727.2
   SIGNOFF PASS ssm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - E4
     - E7
   * - setup slack, SS
     - +179.7 ps
     - +158.3 ps
   * - hold slack, FF
     - +6.1 ps
     - +10.6 ps
   * - worst static drop
     - VSS 2.24%, VDD within 2%
     - VDD 1.52% at (345.6, 1.4) um, VSS 1.30% at (359.3, 95.6) um
   * - open items
     - crossings, equiv, rtl, ir, record
     - none
   * - placed cells of the top
     - 30,733
     - 30,055, of which 4,639 hold buffers

Flat timing with both levels' netlists and sign-off's parasitics passed in both modes at every corner: setup +43.4 ps at SS, inside tiles 4, 6 and 7 (the tile alone gives +43.6 ps), hold +10.6 ps at FF, carry loop +62.2 ps. The clock at the port registers passed at every corner, the widest skew being 19.3 ps among the top's registers at the tile edge at SS. The scan shift simulation of the routed top passed through all 32 chains with capture.

Still open: the top's utilization (35.4% at placement against 52%, see E6), and the chain on port 31, which carries two tile pairs and 222 of the top's flops, 1,030 in all. Not run on E7: the flow's own ECO stage, which had nothing to repair.
