R6: release 1.4
===============

Run R6 is the release run of commit 9070a2c. It ran on a clean clone of that commit, beside the project's documents so that sign-off's lock check could compare the locked files, with an empty ``build/`` folder and an empty environment but for ``PATH`` and an empty ``HOME``, at eight threads, from 06:33 to 07:45 UTC on 2026-12-25 (73 minutes):

.. code-block:: text

   make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release

That builds both levels of release 1.3 from the RTL to GDS, applies the patches of ``eco/`` to copies of the RTL and bench, synthesizes the patched RTL, runs the functional ECO on release 1.3's final top, and runs the whole sign-off of the tile, of release 1.3's top and of the ECO under the release bars. It then runs the tile's own checks on its layout and every own check of the top on the ECO layout, the hand-off views and the flat analyses among them. ``make`` exited 0.

The final DEF of the tile is byte for byte that of run T10, that of release 1.3's top that of run E41 (SHA-256 5ecbcfb4, which the ECO stage checks), and that of the ECO layout that of run E42, so every figure of E42 and of run F2 is R6's too.

Sign-off
--------

The three runs give SIGNOFF PASS under the release bars, their reports hold ``release: true``, and ``record`` passed against ``runs/signoff.csv`` as committed:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ssm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   PASS  frozen       7 of 7 items passed, 99 s
   PASS  mutants      2 of 2 items passed, 938 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=20944 cell_area_um2=4423.6 wire_length_um=6.6034e+05 power_mw=106.52 period_ns=1.25 setup_slack_ns=0.12557 hold_slack_ns=0.00707
   SIGNOFF PASS ssm_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's run counts 123 cells added, 2 removed, none moved or resized, and 1,838 nets rerouted. Its mutant draw caught 30 of 30 and 20 of 20, and took none in the flag's logic.

Own checks
----------

The tile's checks passed on T10 as in release 1.3: the floorplan check, SLVT 6.35%, the equivalence proof of its final netlist, the scan shift through its eight chains, and the bad inputs of ``check-cases`` (3 of 3) and of the floorplan and scan shift checks. On the ECO layout:

.. code-block:: text

   FLOORPLAN CHECK PASS: 0 failed
   slvt_share: PASS SLVT share 4.56% is within 25%
   scan_shift: PASS chains hold all 19819 scan flops
   func   SS         28.5     22.3        28.5        27.3         68.1         27.3        86.1  PASS
   func   FF        323.0      3.5       323.0        10.2        611.4         10.2       641.7  PASS
   bench-own: 43 passed, 0 failed
   bench-cases: 11 passed, 0 failed
   handoff-check: 5 passed, 0 failed
   view-cases: every check failed on its bad input
   func   SS        24.1    22.2    24.1    24.9    61.3    24.9    79.4    41.8   -23.1   -17.7    2.47    2.64  49.69    4.4  PASS
   func   FF       321.4     2.0   321.4     9.0   608.9     9.0   639.5    16.0   -10.5    -8.6    1.39    1.46  47.08    4.3  PASS
   flat_glitch: PASS worst bound 7.44 % of VDD on u_tile1/_03996_ with net29447, under the bar of 24 %
   VDD      107.00    10.982    1.569     3.00  PHY_EDGE_ROW_320_4_Left_1373 (328.158, 87.750) um
   VSS      107.00    10.448    1.493     3.00  PHY_EDGE_ROW_321_4_Left_1374 (328.158, 88.020) um
   Worst copy: u_tile0 on VDD, 2.331 mV (0.333%)
   flat cases: 17 passed, 0 failed

The reset simulations, the port clocks and the bad inputs of the layout checks passed as well. The hand-off views of the top are in ``build/eco/handoff/ssm_engine``, and its LEF is release 1.3's byte for byte.

Not run or not checked
----------------------

* CI ran separately, on a clean clone of commit 9070a2c: ``.ci/run`` with an empty HOME passed in 12 minutes 43 seconds ("ci: all steps passed"), the ECO configuration's lock, design and bench among its steps.
* The open points of the README's status section stand, among them that the bench's sweep at the access edge holds for simulation without timing only, and that the SRAM layouts in both streams are the platform's empty stubs.
