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

E7 left the chain on port 31 at 1,030 flip-flops, because it carries two tile pairs as well as its share of the top's flops. The stitching now shares the top's flops so that the chains come out about equally long, which leaves port 31 with its four tile chains alone (808) and the others at 631 to 634. The bench also gained two checks (see the verification notes), so the tile's whole run was repeated once more (T5, PASS) and the top was rebuilt from placement and signed off again (run E8):

.. code-block:: text

   figures: setup_slack_ns=0.16729 hold_slack_ns=0.008121 power_mw=106.49 cell_area_um2=4749.9
   SIGNOFF PASS ssm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - E7
     - E8
   * - setup slack, SS (sign-off)
     - +158.3 ps
     - +167.3 ps
   * - hold slack, FF (sign-off)
     - +10.6 ps
     - +8.1 ps
   * - flat setup, SS, and hold, FF
     - +43.4 ps, +10.6 ps
     - +43.4 ps, +8.1 ps
   * - worst static drop
     - VDD 1.52%
     - VDD 1.50%, VSS 1.26%
   * - longest scan chain
     - 1,030
     - 808
   * - widest port register skew, flat
     - 19.3 ps
     - 30.0 ps (top's registers at the tile edge, FF)
   * - cells of the top, hold buffers
     - 30,055, 4,639
     - 30,284, 4,853

On E8, flat timing, port clocks, both scan shift simulations (65 of 65 checks at the top), the reset simulation, the SLVT shares (tile 7.8%, top 2.6%), the tile's equivalence and every bad input passed. The floorplan check fails only the top's utilization (35.4% against 52%, see E6), which stays open. Not run: the flow's own ECO stage, which had nothing to repair. About one cell in six of the top is a hold buffer, most of them on the token inputs, whose least delay is 0 against the registers' mean clock arrival. They cost area and power but no check.

Run S1 then ran ``make signoff`` on a clean checkout of the same sources, with an empty build folder, in 31 minutes at eight threads. It rebuilt both levels from the RTL, gave the same figures as T5 and E8, and ended as expected with the floorplan check's one failure:

.. code-block:: text

   SIGNOFF PASS ssm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ssm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL utilization 35.4% (cells 4265 um2 over rows 12037 less keep-outs 0 um2), target 52.0% +- 4.0
   make: *** [Makefile:188: signoff] Error 2
