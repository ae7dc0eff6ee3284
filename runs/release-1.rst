Release 1.0 (run R1)
====================

Run R1 is the release run of commit 378ef73. It ran on a clean clone of that commit, beside the project's documents so that sign-off's lock check could compare the locked files, with an empty ``build/`` folder, at eight threads:

1. ``make signoff NUM_THREADS=8``, from 15:50 to 17:01 UTC on 2026-12-23 (70 minutes): both levels from the RTL to GDS and their hand-off views, the whole sign-off run of each level, and every own check.
2. ``signoff run signoff/ssm_engine.toml --release -j 8 --out build/release/ssm_engine``, then the same for ``ssm_tile``, each with the release bars.

Both levels rebuilt to the same layouts as the runs before them: the synthesized netlists, the final DEF and the parasitics are byte for byte those of runs T8 (the tile, whose layout is that of T5) and E9e (the top). Every figure below is R1's.

Whole sign-off runs
-------------------

Both whole runs give SIGNOFF PASS. Their last lines:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_updates_per_cycle=32 bench_steady_start_ns=421.9 bench_steady_end_ns=2181.9 synth_cells=8942 die_area_um2=2659.4 core_area_um2=2501.9 cell_area_um2=1534.5 wire_length_um=34616 power_mw=4.7022 period_ns=1.25 setup_slack_ns=0.043598 hold_slack_ns=0.008317 timed_endpoints=8395 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ssm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 2047 s
   PASS  drc          3 of 3 items passed, 2406 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_updates_per_cycle=32 bench_steady_start_ns=421.9 bench_steady_end_ns=2181.9 synth_cells=20788 die_area_um2=63961 core_area_um2=57119 cell_area_um2=4490.4 wire_length_um=5.9624e+05 power_mw=105.54 period_ns=1.25 setup_slack_ns=0.13657 hold_slack_ns=0.010299 timed_endpoints=42008 exceptions=16 excepted_endpoints=2336 max_delays_ns=1.25
   SIGNOFF PASS ssm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check passed at both levels, and ``record`` passed against ``runs/signoff.csv`` as it stands, so those figures are R1's too.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ssm_tile``
     - ``ssm_engine``
   * - setup slack at SS
     - +43.6 ps
     - +136.6 ps
   * - hold slack at FF
     - +8.3 ps
     - +10.3 ps
   * - placed cells
     - 9,848
     - 27,494 (2,154 hold buffers, run E9e)
   * - power at TT, workload
     - 4.70 mW
     - 105.54 mW
   * - static drop
     - 0.080%
     - VDD 1.51%, VSS 1.43%
   * - port register skew at SS
     - 3.8 ps
     - 51.9 ps (sign-off's bar 62.5 ps)
   * - line and branch coverage, mutants caught
     - 100%, 100%, 100%
     - 100%, 99.4%, 100%
   * - DRC markers judged
     - 0
     - 0

Own checks
----------

``make signoff`` exited 2, because of one own check, and of only that one, the listed miss:

.. code-block:: text

   FAIL utilization 35.4% (cells 4265 um2 over rows 12037 less keep-outs 0 um2), target at least 52.0%
   FLOORPLAN CHECK FAIL: 1 failed
   make[1]: *** [Makefile:161: engine-floorplan-check] Error 1

Every other check passed:

* the tile's floorplan check, the SLVT share (tile 7.76%, top 1.69%) and the tile's equivalence on the routed netlist (5.0 s);
* the scan shift through the tile's eight chains (1,613 flops) and the top's 32 (19,817 flops with the tiles'), each with a capture cycle;
* the four-state reset simulation, on the RTL and the tile's netlist;
* flat timing of the top with the tiles' netlists and parasitics, in both modes at every corner (below);
* the clock at the port registers, every group within 50 ps at every corner (token inputs 8.8 ps at SS, tile edge on the top's side 37.2 ps);
* ``bench-own``, 43 of 43 runs, and ``bench-cases``, each of the four mutant patches failing as it must;
* ``handoff-check``, all ten view checks of both levels, and ``view-cases``, each view check failing on its bad input;
* ``check-cases``, ``check-cases-layout`` and the floorplan and scan shift cases, each check failing on its bad input.

.. code-block:: text

   mode   corner    setup     hold  tile setup   tile hold  carry setup   carry hold  loop setup  result
   func   SS         43.4     26.7        43.4        26.7         53.4         38.6        62.2  PASS
   func   TT        262.3     17.6       315.6        17.6        423.3         24.9       440.1  PASS
   func   FF        320.9     10.9       387.0        11.3        611.7         14.4       641.7  PASS
   shift  SS        256.9     26.7       527.6        26.7       4110.7         38.6      8812.2  PASS
   shift  TT        364.9     17.6       749.2        17.6       4381.3         24.9      9190.1  PASS
   shift  FF        424.6     10.9       868.5        11.3       4528.8         14.4      9391.7  PASS

The view timing check now applies sign-off's on-chip variation derate to the models' arcs, as the level above does. With it, the tile's models lie within 6 ps of sign-off at every corner, and the engine's within 9.3 ps above and 20.3 ps below; the integration notes give the figures.

Release bars
------------

Both ``--release`` runs give SIGNOFF PASS, the engine's in 40 minutes and the tile's in 11, and their reports hold ``release: true`` and nothing left unrun. The top's utilization row in ``signoff/pending`` is the project's own key, which sign-off does not judge, so nothing of sign-off's is open at either level:

.. code-block:: text

   signoff 1.6d: ssm_engine (block, asap7); logs in build/release/ssm_engine
   PASS  goals        2 of 2 items passed, 0 s
         note: the design's goal.claimed (32) is not judged; this run gives 32
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ssm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff 1.6d: ssm_tile (block, asap7); logs in build/release/ssm_tile
   SIGNOFF PASS ssm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The engine's goals are its die area (63,961 of at most 63,962 um2) and 32 updates a cycle.

Open
----

* The top's utilization, 35.4% placed and 37.3% routed against 52%, after three attempts (E6, E10, E11), listed in ``signoff/pending``.
* Review row C7 concerns only the trial outline of run E11 and does not apply to this layout.
