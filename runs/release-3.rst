Release 1.1 (run R3)
====================

Run R3 is the release run of commit 14025ab. It ran on a clean clone of that commit, beside the project's documents so that sign-off's lock check could compare the locked files, with an empty ``build/`` folder and an empty environment but for ``PATH``, at eight threads, from 08:46 to 09:32 UTC on 2026-12-24 (46 minutes):

.. code-block:: text

   make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release

That builds both levels from the RTL to GDS, runs sign-off's extraction of each level's final layout and writes the hand-off views from it, runs the whole sign-off of each level under the release bars, and runs every own check. ``make`` exited 0. Both levels rebuilt to the same layouts as the runs before them: the final DEF of each level, the top's extraction and its three timing models are byte for byte those of runs T10 (the tile) and E27 (the top), so every figure of those runs is R3's too.

It replaces run R2 (record release-2), the release run of commit 98301a3, whose layout was run E25: there the engine's model of ``tok_ready`` failed its check, and ``make signoff`` exited 2. The views are now written from sign-off's extraction, and the top was rebuilt on the tile's new views (record engine-10).

Sign-off
--------

Both runs give SIGNOFF PASS under the release bars, their reports hold ``release: true`` and nothing left unrun, and ``record`` passed against ``runs/signoff.csv`` as committed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 327 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 1074 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=61069 core_area_um2=54274 cell_area_um2=4892.3 wire_length_um=6.7889e+05 power_mw=108.28 period_ns=1.25 setup_slack_ns=0.042487 hold_slack_ns=0.011096
   SIGNOFF PASS ssm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ssm_tile``
     - ``ssm_engine``
   * - setup slack at SS
     - +34.8 ps
     - +42.5 ps
   * - hold slack at FF
     - +8.8 ps
     - +11.1 ps
   * - placed cells
     - 9,799
     - 32,286 (5,859 hold buffers)
   * - power at TT, workload
     - 4.72 mW
     - 108.3 mW
   * - static drop, VDD and VSS
     - 0.077%, 0.068%
     - 1.57%, 1.62%
   * - port register skew at SS
     - 2.9 ps
     - 47.1 ps (sign-off's bar 62.5 ps)
   * - die area (goal)
     - 2,653.6 um2 (at most 2,660)
     - 61,069 um2 bounding box (at most 63,962)

Own checks
----------

Every own check passed:

* both floorplan checks, the top at 52.7% of its rows at placement against 52% and the tile at 60.0% against 58%, with plain channels at most 12 um;
* the SLVT share (tile 6.35%, top 3.92%) and the tile's equivalence on the routed netlist;
* the scan shift through the tile's eight chains (1,613 flops) and the top's 32 (19,817 flops with the tiles'), each with a capture cycle;
* the four-state reset simulation, on the RTL and the tile's netlist;
* flat timing of the top with the tiles' netlists and parasitics, in both modes at every corner (below);
* the clock at the port registers, every group within 50 ps at every corner (token inputs 16.5 ps at SS, the tile edge on the top's side 15.2 ps);
* ``bench-own``, 43 of 43 runs, and ``bench-cases``, each of the four mutant patches failing as it must;
* the ten view checks of both levels (``10 passed, 0 failed``), the engine's model within 12.1 ps below and 3.4 ps above sign-off's port slacks, and ``view-cases``, each view check failing on its bad input;
* ``check-cases``, ``check-cases-layout`` and the floorplan and scan shift cases, each check failing on its bad input.

.. code-block:: text

   mode   corner    setup     hold  tile setup   tile hold  carry setup   carry hold  loop setup  result
   func   SS         28.5     27.3        28.5        27.3         68.1         27.3        86.1  PASS
   func   TT        210.9     18.2       210.9        18.2        422.3         18.2       444.3  PASS
   func   FF        299.6      8.0       299.6        10.2        611.4         10.2       641.7  PASS
   shift  SS        156.0     27.3       447.1        27.3       4008.7         27.3      8836.1  PASS
   shift  TT        361.5     18.2       685.6        18.2       4303.8         18.2      9194.3  PASS
   shift  FF        410.0      8.0       814.3        10.2       4452.6         10.2      9391.7  PASS

Open
----

* Setup at SS in the top is +42.5 ps, against E25's +131.8 ps: the worst path is now ``scan_in[27]`` into ``u_tile7``, timed in function mode, through small repair buffers (record engine-10). It was not repaired further.
* The top holds 5,859 hold buffers, against R1's 2,154; how many of them sign-off would not need was not measured.
* Review rows C7 and P9 are not covered by any run, and the SRAM layouts in both streams are the platform's empty stubs.
