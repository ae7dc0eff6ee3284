Runs
====

Each row is one layout run. Setup and hold are the worst slack at the slow and fast corner in the function mode, from the flow's own timer unless the row says sign-off. Overflow is the global router's total. DRC counts the router's markers and the sign-off deck's markers beyond a stock block's. Area is the die area, with the placed cell count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - T1
     - ssm_tile
     - 6d81103
     - GDS, views
     - +47.4 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0
     - 2,659 um2, 9,867 cells
     - tile-01.rst
   * - E1
     - ssm_engine
     - 1741f71
     - global placement, trial global route
     - +59 (ideal clocks)
     - 0
     - +4.5 (ideal clocks)
     - about 42,000
     - not run
     - 73,113 um2, about 26,400 cells
     - engine-01.rst
   * - T2
     - ssm_tile
     - 672f3e8
     - whole sign-off, PASS
     - +43.6 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 2,659 um2, 9,867 cells
     - tile-02.rst
   * - E2
     - ssm_engine
     - 41b6cb0
     - detailed placement
     - +147 (ideal clocks)
     - 0
     - -2.4 (ideal clocks)
     - not run
     - not run
     - 53,738 um2, 30,953 cells
     - engine-02.rst
   * - E3
     - ssm_engine
     - see git log
     - clock tree, detailed routing started
     - +156 (flow, propagated clocks)
     - 0
     - +10.0 (flow)
     - not recorded
     - not run
     - 53,738 um2
     - engine-02.rst (tree figures only)
   * - E4
     - ssm_engine
     - 7b51f33
     - GDS, whole sign-off, six items open
     - +179.7 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0 after routing
     - 0 beyond stock
     - 63,961 um2 bounding box, 31,053 cells
     - engine-03.rst
   * - E5
     - ssm_engine
     - 999a9e5
     - GDS, whole sign-off, levels failed (tile run older than the package file)
     - +158.3 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0 beyond stock
     - 53,738 um2, 30,055 cells
     - engine-04.rst
   * - T4
     - ssm_tile
     - 999a9e5
     - whole sign-off on the T2 layout, PASS
     - +43.6 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 2,659 um2, 9,867 cells
     - engine-04.rst
   * - T3, E6
     - both
     - trial branch
     - tile 37.80 x 70.47 um to GDS, top to global route
     - tile +19.2 (flow), top +107 after the tree (flow)
     - 0
     - top +10.8 (flow)
     - failed, 1,350 nets over 794 tracks
     - not run
     - top 50,747 um2
     - engine-05.rst
   * - E7
     - ssm_engine
     - 999a9e5
     - whole sign-off on the E5 layout, SIGNOFF PASS, flat timing passed
     - +158.3 (sign-off), +43.4 flat
     - 0
     - +10.6 (sign-off and flat)
     - 0
     - 0 beyond stock
     - 53,738 um2, 30,055 cells
     - engine-04.rst
   * - T5
     - ssm_tile
     - a8cac2b
     - whole sign-off on the T2 layout with the new bench, PASS
     - +43.6 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 2,659 um2, 9,867 cells
     - engine-04.rst
   * - E8
     - ssm_engine
     - a8cac2b
     - GDS with chains balanced, whole sign-off, SIGNOFF PASS, flat timing and own checks passed
     - +167.3 (sign-off), +43.4 flat
     - 0
     - +8.1 (sign-off and flat)
     - 0
     - 0 beyond stock
     - 53,738 um2, 30,284 cells
     - engine-04.rst
   * - S1
     - both
     - 6f865a1
     - make signoff on a clean checkout: both levels to GDS, SIGNOFF PASS at both, own checks (utilization failed)
     - tile +43.6, top +167.3 (sign-off), +43.4 flat
     - 0
     - tile +8.3, top +8.1 (sign-off and flat)
     - 0
     - 0 beyond stock
     - as T5 and E8
     - engine-04.rst
