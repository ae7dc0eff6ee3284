Release 1.1 (run R2)
====================

Run R2 is the release run of commit 98301a3. It ran on a clean clone of that commit, beside the project's documents so that sign-off's lock check could compare the locked files, with an empty ``build/`` folder and an empty environment but for ``PATH``, at eight threads, from 06:22 to 06:59 UTC on 2026-12-24 (37 minutes):

.. code-block:: text

   make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release

That builds both levels from the RTL to GDS and their hand-off views, runs the whole sign-off of each level under the release bars, and runs every own check. Both levels rebuilt to the same layouts as the runs before them: the final DEF and parasitics are byte for byte those of runs T10 (the tile) and E25 (the top), so every figure of those runs is R2's too.

Sign-off
--------

Both runs give SIGNOFF PASS under the release bars, their reports hold ``release: true`` and nothing left unrun, and ``record`` passed against ``runs/signoff.csv`` as committed:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 1217 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=61069 core_area_um2=54274 cell_area_um2=5231.3 wire_length_um=6.8104e+05 power_mw=109.1 period_ns=1.25 setup_slack_ns=0.13175 hold_slack_ns=0.009142
   SIGNOFF PASS ssm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ssm_tile``
     - ``ssm_engine``
   * - setup slack at SS
     - +34.8 ps
     - +131.8 ps
   * - hold slack at FF
     - +8.8 ps
     - +9.1 ps
   * - placed cells
     - 9,799
     - 35,282 (9,606 hold buffers)
   * - power at TT, workload
     - 4.72 mW
     - 109.1 mW
   * - static drop, VDD and VSS
     - 0.077%, 0.068%
     - 1.60%, 1.80%
   * - port register skew at SS
     - 2.9 ps
     - 40.5 ps (sign-off's bar 62.5 ps)
   * - die area (goal)
     - 2,653.6 um2 (at most 2,660)
     - 61,069 um2 bounding box (at most 63,962)

Own checks
----------

``make signoff`` exited 2, because of one own check, and of only that one, the listed miss (``signoff/pending``):

.. code-block:: text

   liberty_timing: FAIL SS token output hold: model 152.4 ps against sign-off 140.6 ps
   handoff-check: ssm_engine-view-timing fail, log build/checks/views/ssm_engine-view-timing.log
   9 passed, 1 failed

Every other check passed:

* both floorplan checks, the top at 53.4% of its rows at placement against 52% and the tile at 60.0% against 58%, with plain channels at most 12 um;
* the SLVT share (tile 6.35%, top 3.33%) and the tile's equivalence on the routed netlist;
* the scan shift through the tile's eight chains (1,613 flops) and the top's 32 (19,817 flops with the tiles'), each with a capture cycle;
* the four-state reset simulation, on the RTL and the tile's netlist;
* flat timing of the top with the tiles' netlists and parasitics, in both modes at every corner (below);
* the clock at the port registers, every group within 50 ps at every corner (token inputs 10.9 ps at SS, the tile edge on the top's side 34.5 ps);
* ``bench-own``, 43 of 43 runs, and ``bench-cases``, each of the four mutant patches failing as it must;
* nine of the ten view checks of both levels, and ``view-cases``, each view check failing on its bad input;
* ``check-cases``, ``check-cases-layout`` and the floorplan and scan shift cases, each check failing on its bad input.

.. code-block:: text

   mode   corner    setup     hold  tile setup   tile hold  carry setup   carry hold  loop setup  result
   func   SS         28.5     20.9        28.5        27.3         68.2         27.3        86.1  PASS
   func   TT        242.6     18.1       286.3        18.2        422.3         18.2       444.3  PASS
   func   FF        302.6      9.2       364.7        10.2        611.4         10.2       641.7  PASS
   shift  SS        283.0     20.9       705.0        27.3       4115.0         27.3      8836.1  PASS
   shift  TT        438.1     18.1       862.7        18.2       4363.3         18.2      9194.3  PASS
   shift  FF        471.9      9.2       950.8        10.2       4492.6         10.2      9391.7  PASS

Open
----

* The engine's model of ``tok_ready`` gives a hold slack 11.8 ps above sign-off's at SS, against 10 ps allowed (record engine-09). The integration notes ask for 12 ps of hold margin at the engine's outputs when you time with the models.
* The top holds 9,606 hold buffers, against R1's 2,154, most of them on the token inputs; how many of them sign-off would not need was not measured.
* Review rows C7 and P9 are not covered by any run, and the SRAM layouts in both streams are the platform's empty stubs.
