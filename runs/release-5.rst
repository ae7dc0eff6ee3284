Release 1.3 (run R5)
====================

Run R5 is the release run of commit 21052c0. It ran on a clean clone of that commit, beside the project's documents so that sign-off's lock check could compare the locked files, with an empty ``build/`` folder and an empty environment but for ``PATH`` and an empty ``HOME``, at eight threads, from 00:10 to 01:13 UTC on 2026-12-25 (61 minutes):

.. code-block:: text

   make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release

That builds both levels from the RTL to GDS, writes the hand-off views from sign-off's extraction, runs the whole sign-off of each level under the release bars, and runs every own check, the flat analyses and their bad inputs among them. ``make`` exited 0. The final DEF of each level is byte for byte that of runs T10 (the tile) and E41 (the top), so every figure of those runs and of run F1 is R5's too. The eight minutes more than R4 are the flat analyses and their 16 bad inputs.

Sign-off
--------

Both runs give SIGNOFF PASS under the release bars, their reports hold ``release: true`` and nothing left unrun, and ``record`` passed against ``runs/signoff.csv`` as committed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 446 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  slack        42 of 42 items passed, 132 s
   PASS  drc          3 of 3 items passed, 1161 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=4410.8 wire_length_um=6.5724e+05 power_mw=106.46 period_ns=1.25 setup_slack_ns=0.1229 hold_slack_ns=0.00707
   SIGNOFF PASS ssm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

Every own check of release 1.2 passed again with the same figures (``runs/release-4.rst``): the floorplan, SLVT, equivalence, scan shift, reset and view checks, flat timing (setup +28.5 ps at SS, hold +5.7 ps at FF, the carry loop +86.1 ps), the port clocks, ``bench-own`` (43 of 43) and ``bench-cases`` (4 of 4), and every bad input of ``check-cases``, ``check-cases-layout``, ``view-cases`` and the floorplan and scan shift cases.

The flat analyses passed with run F1's figures (record flat-01):

.. code-block:: text

   flat_layout: PASS 8 copies in build/flat/ssm_engine_flat.odb, checked in 1.89 s
   flat_coupling: PASS nets without cross-level coupling agree with sign-off within a median 3.0 % of capacitance, and every compared net within 0.1 % of resistance
   mode   corner   setup    hold    tile    tile   carry   carry    loop    loop   taken   taken
   func   SS        25.9    22.8    25.9    27.2    63.1    27.2    81.2    43.7   -21.3   -17.1  PASS
   func   FF       319.7     3.8   319.7    10.1   609.9    10.1   640.5    17.0    -9.4    -8.2  PASS
   glitch_bar: BAR 24 percent of VDD, from NML 185.4 mV of SDFHx1, SDFHx2, SDFHx3, SDFHx4 SLVT D to MH, SI=1 (24.08% of 0.77 V)
   flat_glitch: PASS worst bound 7.44 % of VDD on u_tile1/_03996_ with net29447, under the bar of 24 %
   VDD      106.00    10.994    1.571     3.00  PHY_EDGE_ROW_320_4_Left_1373 (328.158, 87.750) um
   VSS      106.00    10.447    1.492     3.00  PHY_EDGE_ROW_321_4_Left_1374 (328.158, 88.020) um
   Worst copy: u_tile0 on VDD, 2.331 mV (0.333%)
   flat cases: 16 passed, 0 failed

Not run or not checked
----------------------

* CI ran separately, on a clean clone of the README's commit.
* The open points of the README's status section stand: each tile copy draws the tile's own workload in the flat drop, the glitch bar is a DC margin, glitches from coupling within one level are not analysed, and the SRAM layouts in both streams are the platform's empty stubs.
