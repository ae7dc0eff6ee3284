E12 to E18: the fourth outline, from its cut budget
====================================================

Release 1.0 missed the top's utilization target (35.4% at placement against 52%), and three outlines that took rows out of the spine had failed global routing (records engine-05 and engine-07). The last of them, run E11, came within one gcell edge at its first global route and failed after the repair on the global routes, in the first pair channel under the notch. This record takes that outline to a routed layout that does not yet pass sign-off, so the main flow stays at release 1.0's outline. The scripts of the last run, E18, are kept as ``engine-08-outline-4.patch`` beside this record, against commit 463b2b0 (``git apply --3way`` it, then ``make handoff``). Every run here uses the tile of run T6 (37.80 x 70.20 um, signals on M2 to M5, M6 left to the top), rebuilt as run T9, whose whole sign-off gives SIGNOFF PASS (setup +34.8 ps, hold +8.8 ps, drop 0.077% on VDD and 0.068% on VSS), and eight threads unless it says otherwise.

Cut budget of E11
-----------------

``make engine-cut-budget`` counts, for each cut of the top, the signals that must cross it (nets followed through their buffers and inverters, grouped by the cells and pins at their ends) and the free tracks of the layers that cross it. E11's outline was placed again at four threads for this (52.6% at placement, as in E11). No closed cut of E11 exceeded 76% of its tracks. The first macro column carried 1,044 signals against 1,389 tracks, and the pair channels' own signals used 55 to 61%. What failed was where the signals met the cut:

.. code-block:: text

   budget: notch margin, vertical line at 225.75 um from 95.81 to 96.93 um
   budget:   160 signals against 70 free tracks, 55 after the router's reserve (290%)

The placer had put the 960 chunk-data registers that feed the tiles beside the capture registers in the pair channels (468 of them in the first channel, 372 in the second), because a chain of two-pin nets has the same length wherever its middle register stands. Every chunk bit therefore left from the first channel's upper end, at the spine's height, and 160 signals took the 1.1 um between the upper macros and the notch. The first channel held 64% of its rows in cells, 1,360 of them buffers.

E12: the feed registers in the spine
------------------------------------

The placement step now fixes each feed register, and the inverter behind its scan flip-flop's inverted output, beside the tile pin it drives for global placement, and frees it for legalization (1,920 cells). The spine's cells rose from 41% to 58% of its rows and the first channel's fell to 57%. The utilization stayed at 52.3% at placement, since no row moved. The notch margin fell to 52 signals and the channels' own signals to 41 to 56% of their tracks.

Global routing had no gcell edge short after the clock tree and none after the repair on the global routes:

.. code-block:: text

   [WARNING GRT-9012] 12% of the die asks for more than detailed routing can fill, up to 140% near (168.7, 68.4) um.
     With 2152 tracks over 115% and 0 gcell edges short of free tracks

Setup was -39.1 ps at the first global route and -17.2 ps after the repair, on a path to ``u_carry_lo``'s address. Detailed routing ended with 49 faults after 12 rounds, shorts and spacing faults on M6 along ``u_chunk_a0``'s east edge, where the token wires of lanes 0 and 1 came down from pins over the macro's corner and jogged into the channel across the pins of every chunk bit that leaves westward. A second call from those wires left 30. Its map:

.. image:: ssm_engine_E12_congestion.png
   :alt: E12 global route, crowding only over the east tiles' pin rows and the spine's east end, none short

E13: a plain pin strip in the first channel
-------------------------------------------

The first channel was widened by a plain strip of 4.32 um beside the a macros' pin edge, so that the token pins of lanes 0 to 3 (20 um) stand over the channel alone. The die grew by 4.32 um. A first try let the gaps between the tile columns absorb the notch's move, which lengthened the spine's rows and placed at 51.8%, and was stopped. The floorplan now widens the carry macro's plain channel first, up to 12 um, and the spine's plain strip went from 2.16 to 2.70 um, so that the spine's rows hold its logic at about the tile's utilization. The die came to 378.864 x 161.190 um and the utilization to 52.6% at placement.

The first global route had no edge short, but setup was -75.7 ps, on paths from ``test_mode`` to the register port's read data (a path that only the layout flow times, since sign-off holds ``test_mode`` constant), in the lane sums (-42.7 ps) and from the capture to the feed registers (-21.3 ps). The repair added buffers and moved cells into the first channel's upper end, and the incremental route failed there:

.. code-block:: text

   [WARNING GRT-1285] 1777 nets must cross the edge of the area from (237.7, 70.7) to (259.4, 106.6) um,
     but at these settings the router counts 1660 tracks across it, so the route can't finish.

.. image:: ssm_engine_E13_congestion.png
   :alt: E13 after the repair, the overflow at the first channel's upper end and the spine's east end

E14: the token pins within the channel's rows
---------------------------------------------

From E12, with the token pins squeezed to 15.2 um over each channel on M3, M5 and M7 and no pin strip. The channel's upper end then carried every token wire in its own width, and the first global route failed with 4 gcell edges short (1,670 nets against 1,488 tracks). The change was dropped.

E15 to E18: the repair, the supply vias and the clock window
------------------------------------------------------------

E15 kept E13's outline. The layout flow's constraints drop setup from ``test_mode`` to the ``cfg_clk`` registers, which sign-off never times, and the setup repair on the global routes only sizes and swaps thresholds, adding and moving no cell. Global routing had no edge short before or after the repair, setup was +90.0 ps and hold +9.0 ps on the global routes, and detailed routing reached no signal fault in its third round. It left 40 V6 cut-spacing faults in the supply grid along ``u_chunk_a2``'s east edge, where an M7 strap crosses the macro's edge and the macro grid and the core grid each dropped an M6 to M7 via at the same crossing.

E16 moved each macro column until no M7 strap pair crossed its side edges. That moved the third column 1.7 um east, and the clock step then failed: with one delay buffer at the register tree's root the SRAMs led by 29.0 ps and the earliest token register by 42.9 ps, and one more buffer would have put the token register past the 55 ps bound. Trim buffers of six sizes did not fit the window either (at best 42.7 and 56.5 ps). E17 kept E15's floorplan and removed every supply via that lies inside a larger one of the same net and layers (10 vias, at five crossings). Its clock step failed the same way (29.0 and 42.0 ps). The far SRAMs reach 13 to 14 ps after the earliest token register on these placements, against 4 ps in E15, so the window of 15 ps between the two bounds holds no step. E18 raised the flow's bound on the token lead to 58 ps, which keeps 4.5 ps under sign-off's 62.5 ps.

E18 kept the clock step's window (2 delay buffers, the SRAMs leading by 42.4 ps and the earliest token register by 55.3 ps at the slow corner, 23.0 ps of SRAM lead at the fast corner). Global routing had no edge short before or after the repair, and detailed routing ended with no fault. The flow's timer gave +142.3 ps of setup and +10.5 ps of hold after extraction, and the floorplan check passed at 53.4% at placement (56.3% after the tree, 61.0% routed). The repair on the global routes added 4,135 hold buffers, because the hold estimate there was 30 ps worse than after extraction, and the top has 31,831 cells against R1's 27,494. Every closed cut of the budget lies within 78% of its tracks:

.. code-block:: text

   budget: macro column 0         1079 signals, 1389 tracks after the reserve (78%)
   budget: spine entrance         1181 signals, 1856 tracks (64%)
   budget: notch margin             67 signals,   55 tracks (121%, not a closed cut)

.. image:: ssm_engine_E18_congestion.png
   :alt: E18 after the repair on the global routes, crowding at the east tiles' pin rows, none short

Sign-off's timing, parasitics, power and drop groups were run on E18 (``--only``), and four groups fail:

.. code-block:: text

   clocks      port_skew/func/SS/clk 0.067984 ns (at most 0.0625), u_token_feeder.write_data[359]$_DFF_P_/CLK at 0.2248, mean 0.2928; 250 of 1113 port registers over
   electrical  slew/func/SS 170 pins over; worst u_chunk_reader.chunk_data[575]$_DFF_P_/D 0.5007 ns (at most 0.32)
   ir          drop/VDD power.sources: ['M9', 231.93, 125.0] lies on no wire of VDD
   goals       (figures that a partial run does not measure)

The token registers lead the registers' mean by 68.0 ps in sign-off's extracted tree, 12.7 ps more than the flow's estimate of 55.3 ps, so the flow's bound must keep more margin than 4.5 ps, or the SRAM branch must be balanced so that the far SRAMs and the token registers arrive together. The slew faults are on the long wires from the capture registers to the feed registers in the spine, which the setup repair on the global routes no longer buffers, since it only sizes: those wires need buffers from the slew repair ahead of it. A feed point of the bump grid falls in the moved notch, where no strap runs. Setup (+156.2 ps) and hold (+10.2 ps) pass at sign-off.

Comparison
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - R1 (release 1.0)
     - E11
     - E18
   * - tile
     - 43.20 x 61.56 um
     - 37.80 x 70.20 um
     - 37.80 x 70.20 um (T9)
   * - top die (bounding box)
     - 396.144 x 161.460 um, 63,961 um2
     - 374.544 x 161.190 um, 60,373 um2
     - 378.864 x 161.190 um, 61,069 um2
   * - top utilization at placement, routed
     - 35.4%, 37.3%
     - 52.6%, not routed
     - 53.4%, 61.0%
   * - global route
     - routed
     - failed after the repair
     - no edge short
   * - setup, SS (sign-off)
     - tile +43.6 ps, top +136.6 ps
     - not run
     - tile +34.8 ps, top +156.2 ps
   * - hold, FF (sign-off)
     - tile +8.3 ps, top +10.3 ps
     - not run
     - tile +8.8 ps, top +10.2 ps
   * - top cells
     - 27,494
     - not routed
     - 31,831
   * - power at the workload, TT
     - 105.5 mW
     - not run
     - 108.4 mW
   * - static drop
     - tile 0.08%, top VDD 1.51%, VSS 1.43%
     - not run
     - tile 0.077%, top not measured (a feed point off the grid)
   * - port register skew, sign-off
     - within 62.5 ps
     - not run
     - 68.0 ps, failed

Not run in these trials: detailed routing of E13, E14, E16 and E17, any sign-off run of E12 to E17, the whole sign-off run of E18 (its bench, coverage, mutants, equivalence, gatesim, DRC and LVS among them), flat timing of E18 and the project's own checks on it other than the floorplan checks and the scan shift simulation of both levels, which passed (17 of 17).

Record engine-09 fixes the three failures of E18 and takes this outline to release 1.1.
