E39 to E41: the hold recovery routed clean
==========================================

Record engine-11 accounted for the 5,859 hold buffers of release 1.1's top (run E27), measured what its layout needs without them, and tried the changes that those tables justify in runs E28 to E38. The last of them, E37 and E38, reached about 141 hold buffers, but the detailed routing of their ECO rounds on the routed database left 126 and 128 faults, which the extraction refused. This record gives the three runs that finished that work. Every run uses eight threads; the tile is T10, unchanged, and the RTL, testbench, outline, constraints, derates, corners, exceptions and bars are those of release 1.1. The flow of E41 is commit 298caba (with the tools' hook of d99e102), which takes in the changes that engine-11 kept as patches.

Cause of the routing faults
---------------------------

Each ECO round edits the routed database (slew upsizing, slew buffers, delay cells at the token ports, hold buffers), legalises, removes the wires of every net on a new, moved or resized cell and routes those nets again. Two things made that fail:

* The legaliser moved the neighbours of new and resized cells too. E38's first round added 225 cells and resized about 820, and then routed 2,862 nets again; its second round added 90 and routed 477 again.
* Those nets had to find tracks between the wires kept in place. Over the first macro column (x 220 to 240 um) M6 carries the chunk data west, and in E38 99 of the 128 faults lay there. A second routing pass from the same wires did not clear them (E37, E38).

Changes
-------

Each change went into the next run with the reason that the run before it showed.

.. list-table::
   :header-rows: 1

   * - Run
     - Changes
     - Result
   * - E39
     - E37's flow (record engine-11), and in each ECO round: every cell that the edits left with its master is set ``LOCKED`` around the legalisation and ``PLACED`` after it, so that only new and resized cells move; where the routing of the changed nets leaves markers, the round removes every signal wire and routes the whole layout again from its global routes, as the routing stage does without a fault, with a second pass where markers remain.
     - Round 1 added 143 cells and routed 1,722 nets again (E38: 225 and 2,862). Rounds 0 and 2 left faults on their changed nets and routed everything again, clean; every other round routed clean at once. After eight rounds the worst hold on the flow's extraction was +7.1 ps and one pin remained over the slew limit. Sign-off's slack check passed (setup +122.9 ps, hold +7.07 ps) and its electrical check failed on that pin: ``load_slew32373/A``, 0.350 ns at SS against 0.32. Its driver, a BUFx24 that the rounds had upsized, stands 47 um east of it across the first macro column, and the router led the net through 233 um of wire round the column's lower end.
   * - E40
     - E39 with ten rounds, and a net over the slew limit whose driver is already the largest of its kind gets a BUFx4 at the midpoint of its driver and farthest load.
     - The first eight rounds repeated E39's exactly. Round 9 buffered that net, but the midpoint lay over the macro column and the new buffer was legalised 22.5 um away. Round 10's slew repair buffered the net again on its placement length, and the new driver's wire to ``load_slew32373`` ran 233 um once more: one pin over the limit after ten rounds.
   * - E41
     - E40 with twelve rounds, and the new buffer placed at the point of the routed wire farthest from both the driver and the farthest load, which lies halfway along a detour as well as on a straight wire.
     - Round 9 buffered the net at (226.2, 48.6) um, below the column. Round 10 found no pin over the slew limit and the worst hold at +7.1 ps, so the rounds stopped. The whole sign-off, flat timing and every own check pass (below).

Run E41
-------

The clock step took three delay buffers at the register tree's root and two at the token branch's. The SRAMs led the registers' mean by 51.2 ps and the token branch by 37.1 ps, and the earliest token register led the mean by 37.1 ps, all at the slow corner on the placement's wires (bounds: at least 40, at least 25, and 20 to 42 ps). Nine chains pass from the register tree into the token registers, each once, and none the other way.

The ECO stage ran ten rounds and ended with no pin over the slew limit and a worst hold of +7.1 ps on the flow's extraction. 510 of the 960 token data port buffers became delay cells (293 HB1xp67, 165 HB2xp67 and 52 HB3xp67), which adds no cell. ``make engine-hold-account`` groups the cells named as hold buffers (``hold`` and a number), as for E27:

.. list-table::
   :header-rows: 1

   * - Group
     - Clock step
     - Global route
     - Routed ECO
     - Total
     - E27
   * - chunk SRAM inputs from the token branch
     - 0
     - 80
     - 2
     - 82
     - 3,498
   * - chunk SRAM inputs from the register tree
     - 0
     - 0
     - 0
     - 0
     - 4
   * - data across branches
     - 0
     - 0
     - 9
     - 9
     - 70
   * - data within the register tree
     - 0
     - 0
     - 0
     - 0
     - 53
   * - other ports
     - 0
     - 0
     - 0
     - 0
     - 57
   * - register port
     - 0
     - 0
     - 1
     - 1
     - 1
   * - scan link across branches
     - 0
     - 0
     - 0
     - 0
     - 412
   * - scan link within the register tree
     - 0
     - 0
     - 7
     - 7
     - 260
   * - scan link within the token branch
     - 0
     - 0
     - 0
     - 0
     - 10
   * - scan output port
     - 0
     - 0
     - 0
     - 0
     - 17
   * - tile edge, out of the tiles
     - 0
     - 0
     - 0
     - 0
     - 387
   * - token inputs, lanes 0 to 7
     - 0
     - 20
     - 16
     - 36
     - 1,090
   * - total
     - 0
     - 100
     - 35
     - 135
     - 5,859

The token inputs' 36 buffers lie in lanes 0 (10), 1 (12), 4 (3), 5 (10) and 7 (1). The 100 buffers of the global route step come from its setup repair, which mends the hold misses that its own sizing makes even with its hold buffers capped at none (record engine-11, E31); the routed repair, which pads only the ends under its 8 ps margin, added 35, of which 33 are HB1xp67 and 2 HB2xp67.

Before and after
~~~~~~~~~~~~~~~~

The tile is T10 in both. Sign-off's figures come from its whole run on each layout, flat timing and the port clocks from the project's checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - E27 (release 1.1)
     - E41
   * - hold buffers in the top (by name): clock step, global route, routed ECO
     - 5,859: 3,076, 2,382, 401
     - 135: 0, 100, 35
   * - token port buffers made delay cells (no cell added)
     - none
     - 510
   * - placed cells in the top
     - 32,286
     - 26,597
   * - utilization placed, routed (the floorplan check's measure)
     - 52.7%, 60.1%
     - 52.6%, 54.2%
   * - cell area in the top (sign-off)
     - 4,892.3 um2
     - 4,410.8 um2
   * - wire length in the top (sign-off)
     - 678,894 um
     - 657,236 um
   * - setup at SS, tile and top (sign-off)
     - +34.8 ps, +42.5 ps
     - +34.8 ps, +122.9 ps
   * - hold at FF, tile and top (sign-off)
     - +8.8 ps, +11.1 ps
     - +8.8 ps, +7.1 ps
   * - flat setup at SS, flat hold at FF, carry loop at SS
     - +28.5 ps, +8.0 ps, +86.1 ps
     - +28.5 ps, +5.7 ps, +86.1 ps
   * - port register skew at SS (sign-off, bar 62.5 ps)
     - 47.1 ps
     - 43.0 ps
   * - port clock groups, flat, worst at any corner (bar 50 ps)
     - 16.5 ps
     - 26.0 ps (tile edge, top side, at SS)
   * - power at TT, workload
     - 108.3 mW
     - 106.5 mW
   * - static drop, VDD and VSS
     - 1.57%, 1.62%
     - 1.43%, 1.46%
   * - flow time, clock step to routed, and the routed ECO stage
     - 2.0 min, 10.1 min
     - 2.6 min, 16.1 min

The flow times are taken from the stage logs of each build at eight threads. The ECO stage of E41 is 6 minutes longer: it ran ten rounds, and two of them routed the whole layout again (about 1.5 minutes each).

The worst setup path of E27 (``scan_in[27]`` into ``u_tile7/scan_in[2]``, +42.5 ps at SS) runs through no hold buffer; in E41 it reads +261.2 ps in sign-off. E41's worst setup path in sign-off runs from ``res_ready`` into ``u_result_fifo.count[4]`` (+122.9 ps at SS). Its worst hold at FF is +7.07 ps, on the scan link ``u_chunk_reader.chunk_data[453]`` into ``chunk_data[454]``, with the token inputs ``tok_data[600]`` and ``tok_data[832]`` within 0.2 ps of it. Flat hold at FF is +5.7 ps in both modes, 1.4 ps under sign-off's on the top alone, within the 3 ps that the routed repair's margin allows for it.

Sign-off
~~~~~~~~

The whole sign-off of E41 under the release bars (``make signoff SIGNOFF_FLAGS=--release`` in the working tree) passed every check of both levels but ``record``, whose committed figures were still E27's:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 113 s
   PASS  slack        42 of 42 items passed, 116 s
   PASS  clocks       16 of 16 items passed, 553 s
   PASS  drc          3 of 3 items passed, 1179 s
   FAIL  record       15 of 18 items passed, 0 s
   figures: ... cell_area_um2=4410.8 wire_length_um=6.5724e+05 power_mw=106.46 period_ns=1.25 setup_slack_ns=0.1229 hold_slack_ns=0.00707 ...
   SIGNOFF FAIL ssm_engine (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The record failed on the cell area, the wire length and the setup slack, which moved by more than 2%. The placement, routing, slack and power checks were then run again with ``--record`` into a folder of their own, which wrote E41's figures into ``runs/signoff.csv``. Every own check passed in the same run: both floorplan checks, the SLVT share (top 4.58%), the tile's equivalence, scan shift at both levels, the reset simulation, flat timing, the port clocks, ``bench-own`` (43 of 43), ``bench-cases``, the ten view checks (the engine's models within 10 ps above and 25 ps below sign-off), and every case on a bad input.

.. code-block:: text

   mode   corner    setup     hold  tile setup   tile hold  carry setup   carry hold  loop setup  result
   func   SS         28.5     22.4        28.5        27.3         68.1         27.3        86.1  PASS
   func   TT        259.4     12.9       266.0        18.2        422.3         18.2       444.3  PASS
   func   FF        325.1      5.7       325.1        10.2        611.4         10.2       641.7  PASS
   shift  SS        242.5     22.4       602.0        27.3       4127.2         27.3      8836.1  PASS
   shift  TT        366.8     12.9       787.8        18.2       4337.9         18.2      9194.3  PASS
   shift  FF        413.2      5.7       890.2        10.2       4456.6         10.2      9391.7  PASS

Not run
-------

How many of E41's 135 hold buffers sign-off would not need was not measured (``make engine-hold-need`` was run on E27 only). The routed repair's margin was not lowered below 8 ps, so the count was not pushed further, since flat hold already reads 5.7 ps.
