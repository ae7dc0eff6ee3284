Release 1.2 (run R4)
====================

Run R4 is the release run of commit 1eb693b. It ran on a clean clone of that commit, beside the project's documents so that sign-off's lock check could compare the locked files, with an empty ``build/`` folder and an empty environment but for ``PATH`` and an empty ``HOME``, at eight threads, from 20:14 to 21:07 UTC on 2026-12-24 (53 minutes):

.. code-block:: text

   make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release

That builds both levels from the RTL to GDS, runs sign-off's extraction of each level's final layout and writes the hand-off views from it, runs the whole sign-off of each level under the release bars, and runs every own check. ``make`` exited 0. Both levels rebuilt to the same layouts as the runs before them: the final DEF of each level, the top's extraction at SS and FF, its three timing models, its LEF and its hand-off netlist are byte for byte those of runs T10 (the tile) and E41 (the top), so every figure of those runs is R4's too. The only change to the flow's files between E41's build and commit 1eb693b is a log line of the routed ECO, which now prints the detoured net's wire length before the new buffer is inserted (``eco: net net32318, 232.7 um of wire, buffered at (226.2, 48.6) um``).

Sign-off
--------

Both runs give SIGNOFF PASS under the release bars, their reports hold ``release: true`` and nothing left unrun, and ``record`` passed against ``runs/signoff.csv`` as committed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 366 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  slack        42 of 42 items passed, 130 s
   PASS  clocks       16 of 16 items passed, 612 s
   PASS  ir           2 of 2 items passed, 680 s
   PASS  drc          3 of 3 items passed, 1210 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=61069 core_area_um2=54274 cell_area_um2=4410.8 wire_length_um=6.5724e+05 power_mw=106.46 period_ns=1.25 setup_slack_ns=0.1229 hold_slack_ns=0.00707
   SIGNOFF PASS ssm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ssm_tile``
     - ``ssm_engine``
   * - setup slack at SS
     - +34.8 ps
     - +122.9 ps
   * - hold slack at FF
     - +8.8 ps
     - +7.1 ps
   * - placed cells
     - 9,799
     - 26,597 (135 hold buffers)
   * - power at TT, workload
     - 4.72 mW
     - 106.5 mW
   * - static drop, VDD and VSS
     - 0.077%, 0.068%
     - 1.43%, 1.46%
   * - port register skew at SS
     - 2.9 ps
     - 43.0 ps (sign-off's bar 62.5 ps)
   * - die area (goal)
     - 2,653.6 um2 (at most 2,660)
     - 61,069 um2 bounding box (at most 63,962)

Own checks
----------

Every own check passed:

* both floorplan checks, the top at 52.6% of its rows at placement against 52% and the tile at 60.0% against 58%, with plain channels at most 12 um;
* the SLVT share (tile 6.35%, top 4.58%) and the tile's equivalence on the routed netlist;
* the scan shift through the tile's eight chains (1,613 flops) and the top's 32 (19,817 flops with the tiles'), each with a capture cycle;
* the four-state reset simulation, on the RTL and the tile's netlist;
* flat timing of the top with the tiles' netlists and parasitics, in both modes at every corner (below);
* the clock at the port registers, every group within 50 ps at every corner (the tile edge on the top's side 26.0 ps at SS, the token inputs 9.0 ps);
* ``bench-own``, 43 of 43 runs, and ``bench-cases``, each of the four mutant patches failing as it must;
* the ten view checks of both levels (``10 passed, 0 failed``), the engine's models within 11.8 ps below and 4.6 ps above sign-off's port slacks, and ``view-cases``, each view check failing on its bad input;
* ``check-cases``, ``check-cases-layout`` and the floorplan and scan shift cases, each check failing on its bad input.

.. code-block:: text

   mode   corner    setup     hold  tile setup   tile hold  carry setup   carry hold  loop setup  result
   func   SS         28.5     22.4        28.5        27.3         68.1         27.3        86.1  PASS
   func   TT        259.4     12.9       266.0        18.2        422.3         18.2       444.3  PASS
   func   FF        325.1      5.7       325.1        10.2        611.4         10.2       641.7  PASS
   shift  SS        242.5     22.4       602.0        27.3       4127.2         27.3      8836.1  PASS
   shift  TT        366.8     12.9       787.8        18.2       4337.9         18.2      9194.3  PASS
   shift  FF        413.2      5.7       890.2        10.2       4456.6         10.2      9391.7  PASS

Against release 1.1
-------------------

The targets of this release, against E27, the layout of release 1.1 (record engine-12 gives the whole table):

.. list-table::
   :header-rows: 1

   * - Target
     - E27 (release 1.1)
     - E41 (release 1.2)
   * - hold buffers in the top, by name (at most release 1.0's 2,154)
     - 5,859
     - 135
   * - power at TT on the workload (below E27's)
     - 108.3 mW
     - 106.5 mW
   * - routed utilization (below E27's), placed utilization (at least 52%)
     - 60.1%, 52.7%
     - 54.2%, 52.6%
   * - hold in sign-off at FF and SS, both modes, and flat at every corner (at least 0)
     - +11.1 ps, flat +8.0 ps
     - +7.1 ps, flat +5.7 ps

Open
----

* How many of E41's 135 hold buffers sign-off would not need was not measured.
* The top's routed ECO stage takes about 15 minutes, against about 10 in release 1.1.
* Review rows C7 and P9 are not covered by any run, and the SRAM layouts in both streams are the platform's empty stubs.
