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
   * - E9a
     - ssm_engine
     - 3e9ab74 + trial
     - token registers on a branch of their own, 16 ps lead; CTS and route, flow's timer
     - +108.9
     - 0
     - not recorded
     - not recorded
     - not run
     - 4,318 hold buffers
     - engine-06.rst
   * - E9b
     - ssm_engine
     - 3e9ab74 + trial
     - as E9a with a 30 ps lead, CTS
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - 5,268 hold buffers
     - engine-06.rst
   * - E9c
     - ssm_engine
     - 3e9ab74 + trial
     - as E9a with a balance loop at the route stage
     - not recorded
     - 0
     - -8.6
     - not recorded
     - not run
     - 31,615 cells
     - engine-06.rst
   * - E9d
     - ssm_engine
     - 3e9ab74 + working tree
     - token registers on the SRAM branch, four delay buffers; GDS and whole sign-off, FAIL (port skew 66.7 ps, 2 slew pins, levels, record)
     - +179.4 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 63,961 um2, 26,897 cells
     - engine-06.rst
   * - E9e
     - ssm_engine
     - 5830d01
     - token lead bounded to 55 ps, slew margin at global route; GDS and whole sign-off, all checks pass but record (figures of E8)
     - +136.6 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 63,961 um2, 27,494 cells, 2,154 hold buffers
     - engine-06.rst
   * - E8r
     - ssm_engine
     - 3e9ab74
     - E8 rebuilt on a new machine, sign-off slack and power only
     - +167.3 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - not run
     - 30,284 cells, 4,853 hold buffers
     - engine-06.rst
   * - E10
     - ssm_engine
     - not kept
     - trial A, outer plain channels; placement, CTS, global route FAILED (18,097 gcell edges short)
     - +107.7 (after CTS)
     - 0
     - not recorded
     - GRT-1285, 2,061 nets on 1,827 tracks
     - not run
     - 396.1 x 161.2 um, 57.4% placed
     - engine-07.rst
   * - T6
     - ssm_tile
     - 5830d01 + engine-07-trial-b.patch
     - trial B tile 37.80 x 70.20 um, signals on M2 to M5; GDS and views
     - +19.0
     - 0
     - +9.9
     - 0
     - 0
     - 2,654 um2
     - engine-07.rst
   * - E11
     - ssm_engine
     - 5830d01 + engine-07-trial-b.patch
     - trial B top over T6, M6 over the tiles; global route 1 edge short, FAILED after repair
     - +71.5 (after CTS)
     - 0
     - +9.3 (after CTS)
     - GRT-1285, 2,012 nets on 1,780 tracks
     - not run
     - 374.5 x 161.2 um, 52.6% placed
     - engine-07.rst
   * - T7
     - ssm_tile
     - not kept
     - tile with M6 straps at 5.4 um; GDS, sign-off IR only, PASS (VDD 0.069%, VSS 0.071%)
     - +35.1
     - 0
     - +6.5
     - 0
     - not run
     - 2,659 um2
     - engine-07.rst
   * - T8
     - ssm_tile
     - 3e9ab74 + testbench in progress
     - whole sign-off on a new machine, same layout as T5, SIGNOFF PASS
     - +36.0 (flow), sign-off as T5
     - 0
     - +10.9 (flow)
     - 0
     - 0
     - 2,659 um2, 9,848 cells
     - none
   * - R1
     - ssm_tile
     - 378ef73
     - release 1.0: clean clone, ``make signoff``, whole sign-off and ``--release``, both SIGNOFF PASS; layout byte for byte that of T5 and T8
     - +43.6 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 2,659 um2, 9,848 cells
     - release-1.rst
   * - R1
     - ssm_engine
     - 378ef73
     - release 1.0: clean clone, ``make signoff``, whole sign-off and ``--release``, both SIGNOFF PASS; own floorplan check fails on utilization (35.4%); layout byte for byte that of E9e
     - +136.6 (sign-off), +43.4 flat
     - 0
     - +10.3 (sign-off), +10.9 flat
     - 0
     - 0
     - 63,961 um2, 27,494 cells
     - release-1.rst
   * - T9
     - ssm_tile
     - engine-08-outline-4.patch
     - whole sign-off, SIGNOFF PASS, figures recorded
     - +34.8 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 2,654 um2
     - engine-08.rst
   * - E12
     - ssm_engine
     - not kept
     - fourth outline: feed registers in the spine; global route clean after the tree and the repair; detailed route 49 faults, 30 after a second call
     - -17.2 (global route)
     - -17.2
     - +7.6 (global route)
     - 0
     - 49, then 30
     - 60,373 um2
     - engine-08.rst
   * - E13
     - ssm_engine
     - not kept
     - E12 with a plain pin strip in the first channel; global route failed after the repair
     - -75.7 (first global route)
     - -182.7
     - -15.2
     - 1,777 nets for 1,660 tracks
     - not run
     - 61,069 um2
     - engine-08.rst
   * - E14
     - ssm_engine
     - not kept
     - E12 with the token pins within the channel rows; first global route failed
     - not recorded
     - not recorded
     - not recorded
     - 4 edges short
     - not run
     - 60,373 um2
     - engine-08.rst
   * - E15
     - ssm_engine
     - not kept
     - E13 with setup repair by sizing on the global routes and test_mode dropped toward cfg_clk in the flow; routed, 40 V6 faults in the supply grid
     - +120.7 (routed, flow)
     - 0
     - +11.4 (routed, flow)
     - 0
     - 40
     - 61,069 um2
     - engine-08.rst
   * - E16
     - ssm_engine
     - not kept
     - E15 with the macro columns moved off the M7 straps; clock step failed the token and SRAM lead window
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - 61,348 um2
     - engine-08.rst
   * - E17
     - ssm_engine
     - not kept
     - E15 with nested supply vias removed; clock step failed the window
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - 61,069 um2
     - engine-08.rst
   * - E18
     - ssm_engine
     - engine-08-outline-4.patch
     - E17 with the token lead bound at 58 ps; routed with no fault; sign-off timing, power and drop groups: setup +156.2 ps, hold +10.2 ps, port skew 68.0 ps, 170 slew faults, a feed point off the grid
     - +142.3 (routed, flow)
     - 0
     - +10.5 (routed, flow)
     - 0
     - 0
     - 61,069 um2, 31,831 cells
     - engine-08.rst
   * - T10
     - ssm_tile
     - release-1.1 work
     - T9's scripts rebuilt on another machine; whole sign-off SIGNOFF PASS, figures recorded
     - +34.8 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 2,654 um2, 9,799 cells
     - engine-09.rst
   * - E19
     - ssm_engine
     - not kept
     - E18 with the token registers on a branch of their own and three slew repairs on the global routes; a BUFx4 on the branch gave 5,815 hold buffers, and global routing failed in the second slew repair
     - -136.9 (global route)
     - not reached
     - -22.7 (global route)
     - failed (151% near the spine's east end)
     - not run
     - 61,069 um2
     - engine-09.rst
   * - E20
     - ssm_engine
     - not kept
     - strong buffers on the token branch, one more slew repair on the global routes, one round of slew repair on the routed database; sign-off groups: port skew 40.5 ps, 7 slew pins, hold +1.1 ps
     - +131.6 (sign-off)
     - 0
     - +1.1 (sign-off)
     - 0
     - 0
     - 61,069 um2, 34,874 cells
     - engine-09.rst
   * - E21
     - ssm_engine
     - not kept
     - up to three routed repair rounds with hold repair below 5 ps; 2 slew pins left at sign-off on a short net routed 246 um
     - +95.5 (routed, flow)
     - 0
     - +10.2 (routed, flow)
     - 0
     - 0
     - 61,069 um2, 35,314 cells
     - engine-09.rst
   * - E22
     - ssm_engine
     - not kept
     - routed repair upsizes the drivers of nets over the slew limit, eight rounds (none left after five); sign-off timing, parasitics, power and drop groups pass
     - +131.5 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 61,069 um2, 35,287 cells
     - engine-09.rst
   * - E23
     - ssm_engine
     - not kept
     - E22 with the global route step's token bound dropped, layout byte for byte E22's; whole sign-off SIGNOFF PASS; own checks pass but the engine's model check (``tok_ready`` hold at SS 12.4 ps above sign-off)
     - +131.5 (sign-off), +28.5 flat
     - 0
     - +9.3 (sign-off), +9.3 flat
     - 0
     - 0
     - 61,069 um2, 35,287 cells
     - engine-09.rst
   * - E24
     - ssm_engine
     - not kept
     - output buffers moved beside their pins on the routed database; model check worse (``tok_ready`` 16.5 ps, register and scan outputs 11.6 ps above)
     - +131.5 (sign-off)
     - 0
     - not measured
     - 0
     - 0
     - 61,069 um2, 35,289 cells
     - engine-09.rst
   * - E25
     - ssm_engine
     - release-1.1 work
     - output buffers on nets over 20 um upsized on the routed database; whole sign-off SIGNOFF PASS, figures recorded; own checks pass but the model check (``tok_ready`` hold at SS 11.8 ps above sign-off); the layout of release 1.1
     - +131.8 (sign-off), +28.5 flat
     - 0
     - +9.1 (sign-off), +9.2 flat
     - 0
     - 0
     - 61,069 um2, 35,282 cells
     - engine-09.rst
   * - E26
     - ssm_engine
     - not kept
     - every output buffer upsized; model check still fails (``tok_ready`` 12.1 ps above at SS)
     - +131.8 (sign-off)
     - 0
     - not measured
     - 0
     - 0
     - 61,069 um2
     - engine-09.rst
   * - E27
     - ssm_engine
     - 14025ab
     - GDS, views, whole sign-off: SIGNOFF PASS; views and hand-off parasitics from sign-off's extraction, top rebuilt on the tile's new views; model check passes
     - +42.5 (sign-off), +28.5 flat
     - 0
     - +11.1 (sign-off), +8.0 flat
     - 0
     - 0
     - 61,069 um2, 32,286 cells
     - engine-10.rst
   * - E28
     - ssm_engine
     - not kept (``engine-11-hold.patch``)
     - hold repaired on the routed database only, SRAM lead over the token branch bounded, chains reordered (3 chains only); routed with 2,216 hold buffers; not signed off
     - +122.9
     - 0
     - +9.2
     - 0
     - not measured
     - 28,813 cells
     - engine-11.rst
   * - E29
     - ssm_engine
     - not kept (``engine-11-hold.patch``)
     - E28 with the chain order fixed and the constraints read again after each extraction; routed repair added 2,752 hold buffers, 107 routing faults, extraction refused
     - +30.7 (routed, before repair)
     - 0
     - -16.6 (routed, before repair)
     - 0
     - 107 router faults
     - not finished
     - engine-11.rst
   * - E30
     - ssm_engine
     - not kept (``engine-11-hold.patch``)
     - E29 with delay cells as token port buffers at placement; global routing failed after its repair (GRT-0232, 157%)
     - -92.5 (global routes)
     - -845.9
     - -25.4 (global routes)
     - failed
     - not measured
     - not finished
     - engine-11.rst
   * - E31
     - ssm_engine
     - not kept (``engine-11-hold.patch``)
     - E30 with the setup repairs' hold buffers capped and one reading of the constraints at global route; global routing failed again (153%)
     - -92.5 (global routes)
     - -928.1
     - -25.4 (global routes)
     - failed
     - not measured
     - not finished
     - engine-11.rst
   * - E32
     - ssm_engine
     - not kept (``engine-11-hold.patch``)
     - E31 without the delay cells at placement; global routing clean; routed repair added 1,894 then 840 hold buffers, stopped
     - +10.3 (routed, before repair)
     - 0
     - -13.3 (routed, before repair)
     - 0
     - not measured
     - not finished
     - engine-11.rst
   * - E33
     - ssm_engine
     - not kept (``engine-11-hold.patch``)
     - routed repair makes 493 token port buffers delay cells, then adds 997 and 946 hold buffers, stopped
     - +10.3 (routed, before repair)
     - 0
     - -13.3 (routed, before repair)
     - 0
     - not measured
     - not finished
     - engine-11.rst
   * - E34
     - ssm_engine
     - not kept (``engine-11-hold.patch``)
     - E33 with the clock tree held during the hold repair; same buffer counts, 136 routing faults, extraction refused
     - +10.3 (routed, before repair)
     - 0
     - -13.3 (routed, before repair)
     - 0
     - 136 router faults
     - not finished
     - engine-11.rst
   * - E35
     - ssm_engine
     - not kept (``engine-11-hold.patch``)
     - E34 with a second detailed routing pass where faults remain; second round added 989 more hold buffers, 161 routing faults, the second pass did not run, extraction refused
     - +10.3 (routed, before repair)
     - 0
     - -13.3 (routed, before repair)
     - 0
     - 161 router faults
     - not finished
     - engine-11.rst
   * - E36
     - ssm_engine
     - not kept (``engine-11-hold.patch``)
     - routed hold repair pads only the ends that miss the margin: 23 hold buffers in the first round; its routing left 13 faults beside the token pins, extraction refused
     - +10.3 (routed, before repair)
     - 0
     - -13.3 (routed, before repair)
     - 0
     - 13 router faults
     - not finished
     - engine-11.rst
   * - E37
     - ssm_engine
     - not kept (``engine-11-hold.patch``)
     - E36 with a second routing pass where markers remain: first round clean, second round added 18 hold buffers and left 126 faults at the notch's corner after the second pass, extraction refused; about 141 hold buffers in all
     - +10.3 (routed, before repair)
     - 0
     - -13.3 (routed, before repair)
     - 0
     - 126 router faults
     - not finished
     - engine-11.rst
   * - E38
     - ssm_engine
     - not kept
     - E37 with token port delay cells no wider than the buffer: first round 73 hold buffers, second round 21 more and 128 faults on M6 over the first macro column, extraction refused
     - +10.3 (routed, before repair)
     - 0
     - -13.3 (routed, before repair)
     - 0
     - 128 router faults
     - not finished
     - engine-11.rst
   * - E39
     - ssm_engine
     - not kept
     - E37 with unchanged cells held in place in each ECO round and the whole layout routed again where a round leaves faults: routed clean, 135 hold buffers; sign-off slack passes, electrical fails on one pin over the slew limit (0.350 ns against 0.32) on a net led 233 um round the first macro column
     - +122.9 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 61,069 um2, 26,596 cells
     - engine-12.rst
   * - E40
     - ssm_engine
     - not kept
     - E39 with ten rounds and a buffer at the pins' midpoint on a net whose largest driver misses the slew limit: the buffer was legalised 22.5 um away and the net buffered again, one pin over the limit; not signed off
     - +119.4 (routed, flow)
     - 0
     - +7.1 (routed, flow)
     - 0
     - 0
     - 61,069 um2, 26,599 cells
     - engine-12.rst
   * - E41
     - ssm_engine
     - 298caba
     - E40 with twelve rounds and the buffer at the routed wire's point farthest from both ends: routed clean in ten rounds, no slew pin; whole sign-off passes but ``record`` (figures still E27's), flat timing and every own check pass; 135 hold buffers
     - +122.9 (sign-off), +28.5 flat
     - 0
     - +7.1 (sign-off), +5.7 flat
     - 0
     - 0
     - 61,069 um2, 26,597 cells
     - engine-12.rst
   * - R2
     - ssm_tile
     - 98301a3
     - release 1.1: clean clone, ``make signoff`` with ``--release``, SIGNOFF PASS; layout byte for byte that of T10
     - +34.8 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 2,654 um2, 9,799 cells
     - release-2.rst
   * - R2
     - ssm_engine
     - 98301a3
     - release 1.1: clean clone, ``make signoff`` with ``--release``, SIGNOFF PASS; own checks pass but the engine's model check on ``tok_ready``; layout byte for byte that of E25
     - +131.8 (sign-off), +28.5 flat
     - 0
     - +9.1 (sign-off), +9.2 flat
     - 0
     - 0
     - 61,069 um2, 35,282 cells
     - release-2.rst
   * - R3
     - ssm_tile
     - 14025ab
     - release 1.1: clean clone, ``make signoff`` with ``--release``, exit 0, SIGNOFF PASS; layout byte for byte that of T10
     - +34.8 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 2,654 um2, 9,799 cells
     - release-3.rst
   * - R3
     - ssm_engine
     - 14025ab
     - release 1.1: clean clone, ``make signoff`` with ``--release``, exit 0, SIGNOFF PASS, every own check passes; layout byte for byte that of E27
     - +42.5 (sign-off), +28.5 flat
     - 0
     - +11.1 (sign-off), +8.0 flat
     - 0
     - 0
     - 61,069 um2, 32,286 cells
     - release-3.rst
   * - R4
     - ssm_tile
     - 1eb693b
     - release 1.2: clean clone, ``make signoff`` with ``--release``, exit 0, SIGNOFF PASS; layout byte for byte that of T10
     - +34.8 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 2,654 um2, 9,799 cells
     - release-4.rst
   * - R4
     - ssm_engine
     - 1eb693b
     - release 1.2: clean clone, ``make signoff`` with ``--release``, exit 0, SIGNOFF PASS, every own check passes; layout byte for byte that of E41; 135 hold buffers
     - +122.9 (sign-off), +28.5 flat
     - 0
     - +7.1 (sign-off), +5.7 flat
     - 0
     - 0
     - 61,069 um2, 26,597 cells
     - release-4.rst
   * - F1
     - flat (T10 in E41)
     - d2da9ae
     - flat analyses of release 1.2's layouts: flat layout checked, crosstalk timing passes in both modes at every corner, glitch bound 7.4% of VDD against 24%, flat drop 1.571% VDD and 1.492% VSS, copy share at most 0.333%; no layout change
     - +25.9 (flat, cross-level coupling twice)
     - 0
     - +3.8 (flat, cross-level coupling none)
     - not run
     - not run
     - 61,069 um2, 222,522 instances flat
     - flat-01.rst
   * - R5
     - ssm_tile
     - 21052c0
     - release 1.3: clean clone, ``make signoff`` with ``--release``, exit 0, SIGNOFF PASS; layout byte for byte that of T10
     - +34.8 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 2,654 um2, 9,799 cells
     - release-5.rst
   * - R5
     - ssm_engine
     - 21052c0
     - release 1.3: clean clone, ``make signoff`` with ``--release``, exit 0, SIGNOFF PASS, every own check and every flat analysis passes; layout byte for byte that of E41
     - +122.9 (sign-off), +28.5 flat, +25.9 flat with cross-level coupling
     - 0
     - +7.1 (sign-off), +5.7 flat, +3.8 flat with cross-level coupling
     - 0
     - 0
     - 61,069 um2, 26,597 cells
     - release-5.rst
   * - F1b
     - flat (T10 in E41)
     - 251fa0c
     - crosstalk timing of release 1.3's layouts again, with each capture clock's shift between the setup and hold scenes added to its uncertainty (at most 2.64 ps) and flat timing's port reference in every scene; every session passes
     - +24.1 (flat, cross-level coupling twice)
     - 0
     - +4.1 (flat, cross-level coupling none)
     - not run
     - not run
     - 61,069 um2, 222,522 instances flat
     - eco-01.rst
   * - E42
     - ssm_engine
     - 0e749a5
     - release 1.4's functional ECO on E41: STATUS bit 2, 123 cells added, 2 removed, none moved, 480 nets routed again and 3 start nets buffered; whole sign-off run of ``ssm_engine_eco`` SIGNOFF PASS with frozen and goals passing, every own check passes on the ECO layout
     - +125.6 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 61,069 um2, 26,718 cells
     - eco-01.rst
   * - F2
     - flat (T10 in E42)
     - 9070a2c
     - flat analyses of release 1.4's layouts: flat layout checked, flat timing +28.5 ps setup and +3.5 ps hold, crosstalk timing +24.1 ps and +2.0 ps, glitch bound 7.4% of VDD, flat drop 1.569% VDD and 1.493% VSS, copy share at most 0.333%
     - +24.1 (flat, cross-level coupling twice)
     - 0
     - +2.0 (flat, cross-level coupling none)
     - not run
     - not run
     - 61,069 um2, 222,651 instances flat
     - eco-01.rst
   * - R6
     - ssm_engine
     - 9070a2c
     - release 1.4: clean clone, ``make signoff`` with ``--release``, exit 0; the tile, release 1.3's top and the ECO give SIGNOFF PASS, frozen and goals passing, every own check and flat analysis passes on the ECO layout; layouts byte for byte those of T10, E41 and E42
     - +125.6 (sign-off), +28.5 flat, +24.1 flat with cross-level coupling
     - 0
     - +7.1 (sign-off), +3.5 flat, +2.0 flat with cross-level coupling
     - 0
     - 0
     - 61,069 um2, 26,718 cells
     - release-6.rst
   * - E43
     - ssm_engine
     - 16b09c3 with the new RTL uncommitted
     - global route failed after its repair: 469 slew faults, 676 buffers, incremental route abandoned and the full route overflowed (GRT-0232) at the spine's east end and the first channel's mouth
     - -82.3 (first global route)
     - -1,013
     - -23.3
     - 4,430 after the repair
     - not run
     - 61,069 um2, 25,661 cells
     - engine-13.rst
   * - E44
     - ssm_engine
     - not kept
     - E43 without the decay comparisons, four threads, a diagnosis: global route failed the same way (604 slew faults, 786 buffers)
     - not reached
     - not reached
     - not reached
     - overflowed
     - not run
     - 61,069 um2
     - engine-13.rst
   * - E45
     - ssm_engine
     - not kept
     - placement density 0.55, four threads: global route failed (786 slew faults, 979 buffers)
     - not reached
     - not reached
     - not reached
     - overflowed
     - not run
     - 61,069 um2
     - engine-13.rst
   * - E46
     - ssm_engine
     - not kept
     - capture registers held between the SRAM read pins for global placement, four threads: global route failed (747 slew faults, 933 buffers)
     - not reached
     - not reached
     - not reached
     - overflowed
     - not run
     - 61,069 um2
     - engine-13.rst
   * - E47
     - ssm_engine
     - not kept
     - slew repaired at placement with the routes' margin, four threads: the first repair's incremental route held, the second slew round's 518 buffers overflowed
     - not reached
     - not reached
     - not reached
     - overflowed
     - not run
     - 61,069 um2
     - engine-13.rst
   * - E48
     - ssm_engine
     - not kept
     - E43's placement, global route repair without a slew margin, four threads: failed (1,084 buffers)
     - not reached
     - not reached
     - not reached
     - overflowed
     - not run
     - 61,069 um2
     - engine-13.rst
   * - E49
     - ssm_engine
     - not kept
     - E47 without the second slew round, four threads: global route passed, detailed route clean, the routed ECO's first round left faults; stopped
     - -74.7 (global route)
     - -1,727
     - -29.5 (global route)
     - 0
     - not run
     - 61,069 um2
     - engine-13.rst
   * - E50
     - ssm_engine
     - not kept
     - E49 with setup sizing after the repair's routes, four threads: the sizing's incremental route overflowed
     - not reached
     - not reached
     - not reached
     - overflowed
     - not run
     - 61,069 um2
     - engine-13.rst
   * - E51
     - ssm_engine
     - not kept
     - E49's changes at eight threads: global route failed (629 slew faults, 764 buffers)
     - not reached
     - not reached
     - not reached
     - overflowed
     - not run
     - 61,069 um2
     - engine-13.rst
   * - E52
     - ssm_engine
     - 0e84411
     - written flags held in the first pair channel for global placement: global route 1,081 tracks over 115% at first, repair held; routed clean, routed ECO in five rounds; register port's first form; sign-off slack and electrical only
     - +52.1 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - not run
     - 61,069 um2, 26,977 cells
     - engine-13.rst
   * - E53
     - ssm_engine
     - e4468aa
     - register port's second form: global route 1,878 tracks over at first, repair held; routed clean, routed ECO in nine rounds; whole sign-off passes the layout, timing and deck checks; flat timing with cross-level coupling -5.2 ps on one path
     - +4.3 (sign-off), +4.0 flat, -5.2 flat with cross-level coupling
     - 0
     - +5.6 (sign-off), +8.3 flat
     - 0
     - 0
     - 61,069 um2, 26,418 cells
     - engine-13.rst
   * - E54
     - ssm_engine
     - a79afb0
     - E53 with the final stage's flavour swap on paths under 50 ps (4 cells); the layout of release 1.5
     - +92.3 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - not run
     - 61,069 um2, 26,418 cells
     - engine-13.rst
   * - R7
     - ssm_tile
     - 9828cca
     - release 1.5: clean clone, ``make signoff`` with ``--release``, exit 0, SIGNOFF PASS; layout byte for byte that of T10
     - +34.8 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 2,654 um2
     - release-7.rst
   * - R7
     - ssm_engine
     - 9828cca
     - release 1.5: clean clone, ``make signoff`` with ``--release``, exit 0, SIGNOFF PASS, every own check and flat analysis passes; layout byte for byte that of E54
     - +92.3 (sign-off), +28.5 flat, +23.7 flat with cross-level coupling
     - 0
     - +5.6 (sign-off), +8.3 flat, +6.9 flat with cross-level coupling
     - 0
     - 0
     - 61,069 um2, 26,418 cells
     - release-7.rst
