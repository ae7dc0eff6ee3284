T3 and E6: a taller tile for the top's utilization
==================================================

The top's utilization stood at 35 to 42% against the specification's 52%, because the L's height is set by the two rows of chunk SRAMs under the notch (161.46 um), and the west block fills that height with two tile rows and a 36 um spine. A tile that is narrower and taller would take rows out of the spine and bring the figure up. This trial tested that on a branch of its own: the tile's core width went from 42.12 to 36.72 um (die 37.80 x 70.47 um, the same area), and the top's least spine height from 36 to 12 um, so that the floorplan could lower the spine until the notch just clears the SRAMs.

.. list-table::
   :header-rows: 1

   * - Figure
     - E5 (tile 43.20 x 61.56)
     - E6 (tile 37.80 x 70.47)
   * - top outline
     - 396.144 x 161.460 um
     - 374.544 x 161.190 um
   * - spine
     - 36.18 um
     - 17.94 um
   * - rows beside tiles and macros
     - 12,037 um2
     - 8,450 um2
   * - top utilization at placement
     - 35.4%
     - 51.4%
   * - tile setup, flow's timer after routing
     - +36.0 ps
     - +19.2 ps
   * - top global route
     - no overflow
     - failed (GRT-0116)

The taller tile closed timing with 17 ps less margin. At the top, the utilization target was met at placement, but global routing failed in the spine:

.. code-block:: text

   [WARNING GRT-1285] 1350 nets must cross the edge of the area from (0.0, 0.0) to (192.7, 161.2) um,
     but at these settings the router counts 794 tracks across it, so the route can't finish.
   [WARNING GRT-9012] 15% of the die asks for more than detailed routing can fill, up to 315% near (94.6, 110.6) um.

The 1,350 nets are the chunk data and the lane products that run along the spine past the east tile column. At about 44 horizontal tracks a micron, and with room for the spine's own registers, they need a spine of about 36 um. That is the spine the floorplan already had, so the rows in the spine are set by routing and not by the logic's area. The trial was stopped after global routing and the main flow keeps the 43.20 x 61.56 um tile. The top's utilization stays open with its figure and this cause.

Not run on this trial: detailed routing, sign-off, and any mix between the two spines, which would fall short of the target and of the routing need alike.
