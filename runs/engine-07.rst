E10, T6 and E11: two more outlines for the top's utilization, and T7: the tile's M6 pitch
========================================================================================

The top's utilization among the macros stood at 35 to 37% against the specification's 52%. Run E6 had met 51.4% at placement with a taller tile and a 17.94 um spine, but global routing failed at the east tile column, where 1,350 nets run west and only the spine's horizontal tracks were free, because the tiles block M1 to M6 (794 tracks). Its congestion map showed the overflow along the whole spine east of the second tile column and nowhere else. Two attempts followed, each pairing more capacity across that cut with fewer rows, and each was stopped at global route.

.. image:: ssm_engine_E6_congestion.png
   :alt: E6 congestion, overflow along the spine between the tile rows

Trial A (run E10): outer plain channels
---------------------------------------

The frozen tile stayed, and the tile rows moved 11.88 um in from the die's north and south edges, leaving plain channels without rows along the rows' outer edges. Their wires were meant to reach the tiles' spine-side pins on M7 across the tiles, so that the spine keeps only the rows its logic fills (14.31 um). The die was 396.144 x 161.190 um, and the top reached 57.4% at placement with setup at +107.7 ps after the tree. Global routing failed in the spine:

.. code-block:: text

   [WARNING GRT-1285] 2061 nets must cross the edge of the area from (172.1, 12.0) to (214.3, 87.8) um,
     but at these settings the router counts 1827 tracks across it, so the route can't finish.
   [WARNING GRT-9012] 23% of the die asks for more than detailed routing can fill, up to 341%

with 18,097 gcell edges short. The map shows the outer channels nearly empty. The spine's own pipeline registers, which the placer keeps next to the tile pins, anchor the nets in the spine, so the router overflowed over tiles 6 and 7 instead of using the channels. A reading of the change found two more faults (design review rows C3 and C4): the spine's logic needs 108% of the rows left in a 14 um spine, and the outer channels have no row for a repeater. The trial's scripts were not kept when its machine was replaced. Only the figures above, the router's lines and the picture remain.

.. image:: ssm_engine_E10_congestion.png
   :alt: E10 congestion, overflow over the east tiles and in the spine, outer channels unused

Trial B (runs T6 and E11): a taller tile, with the top over the tiles on M6
-------------------------------------------------------------------------------

The tile's core became 36.72 um wide with 252 rows (the row count now rounded down, design review row C8), so the tile is 37.80 x 70.20 um (2,653.6 um2, goal at most 2,660). Its signals and clock were held to M2 to M5, its M6 straps stayed as its supply pins, and its abstract kept obstructions only on M1 to M5. The top's own M6 stripes were kept off the tiles during the grid's construction, so the top can route east to west over the tiles on M6 between the tile's straps. The spine's least height went to 12 um (18.48 um once the feed zone fits below the notch), and a plain strip of 2.16 um along the spine's middle took out rows that no logic fills (row C6). Its first two top runs used the clock step of run E9d and the last that of E9e. The trial's changes against commit 5830d01 are kept as ``engine-07-trial-b.patch`` beside this record (``git apply`` it, then ``make engine-cts``).

The tile (run T6) routed with setup at +19.0 ps and hold at +9.9 ps from the flow's timer, no router DRC and no wire on M6. At the top (run E11) the die came to 374.544 x 161.190 um (50,747 um2 inside the L) and the top's utilization to 52.6% at placement and 54.8% after the tree, with setup at +71.5 ps and hold at +9.3 ps. The first global route after the tree failed in the first pair channel, between ``u_chunk_a0`` and ``u_chunk_b0`` (431 gcell edges short, 2,195 nets against 1,780 tracks). That map showed that a setup repair after the tree, with every path already met, had moved about 350 cells from the spine into the channel's upper half. With that repair run only when setup fails, the first global route came within one gcell edge:

.. code-block:: text

   [WARNING GRT-9014] 1 gcell edges have more wires than free tracks. Detailed routing has to find their way.
   [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill, up to 144% near (168.7, 68.4) um.

The repair on the global routes then added slew and hold buffers, and the incremental route failed in the same channel:

.. code-block:: text

   [WARNING GRT-1285] 2012 nets must cross the edge of the area from (237.7, 59.9) to (255.4, 161.2) um,
     but at these settings the router counts 1780 tracks across it, so the route can't finish.
   [ERROR GRT-0232] Routing congestion too high.

The map below is of the first global route. The spine and the tiles are nearly clean, so freeing M6 over the tiles did give the smaller spine the capacity it lacked in E6. The cut that binds instead is the first pair channel, 16.4 um wide, through which the token data enters the feed zone from the notch and the chunk data leaves it westward. Its 1,780 tracks are what the two SRAMs' spacing leaves, and about 2,000 nets need them. Widening that channel moves the feed zone east and widens the die, which takes back the rows that the tile saved. The trial was stopped there.

.. image:: ssm_engine_E11_congestion.png
   :alt: E11 congestion, the spine clean and the overflow in the first pair channel under the notch

Comparison
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - E6
     - E8, E9e (main flow)
     - E10 (trial A)
     - E11 (trial B)
   * - tile
     - 37.80 x 70.47 um
     - 43.20 x 61.56 um
     - 43.20 x 61.56 um
     - 37.80 x 70.20 um
   * - top die (bounding box)
     - 374.544 x 161.190 um
     - 396.144 x 161.460 um
     - 396.144 x 161.190 um
     - 374.544 x 161.190 um
   * - spine
     - 17.94 um
     - 36.18 um
     - 14.31 um
     - 18.48 um
   * - top utilization at placement
     - 51.4%
     - 35.4% (E8), 36.9% after the tree (E9e)
     - 57.4%
     - 52.6%
   * - setup after the tree, SS, flow's timer
     - not recorded
     - +111.4 ps (E9e)
     - +107.7 ps
     - +71.5 ps
   * - global route
     - failed in the spine, 794 tracks for 1,350 nets
     - routed
     - failed in the spine, 1,827 tracks for 2,061 nets
     - failed in the first pair channel after repair, 1,780 tracks for 2,012 nets

Neither attempt routed, so the main flow keeps E8's outline, and the top's utilization stays open in the pending list with its figure and cause after three attempts (E6, E10, E11).

T7: the tile's M6 pitch
-----------------------

The specification had set the tile's M6 straps at 1.35 um because the drop at the stock 5.4 um pitch was estimated at 3.7%. The tile was rebuilt with its M6 straps at 5.4 um and otherwise unchanged (run T7), and sign-off's IR check ran on it alone (``--only ir``):

.. list-table::
   :header-rows: 1

   * - Figure
     - T5 (main flow), M6 at 1.35 um
     - T7, M6 at 5.4 um
   * - static drop, VDD
     - 0.069%
     - 0.069%
   * - static drop, VSS
     - 0.080%
     - 0.071%
   * - setup, SS, flow's timer
     - +36.0 ps
     - +35.1 ps
   * - hold, FF, flow's timer
     - +10.9 ps
     - +6.5 ps

The tile's own drop does not need the close pitch, and the estimate of 3.7% was wrong. The main flow keeps 1.35 um, because the tile's signals hardly use M6 and the routed, signed-off tile has it. The top's drop with a 5.4 um pitch in the tile was not measured. T7's worktree was lost with its machine, so only these figures remain.

Not run in these trials: detailed routing of E10 and E11, sign-off of any trial layout beyond T7's IR check, and flat timing.
