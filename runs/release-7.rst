R7: release 1.5
===============

Run R7 is the release run of commit 9828cca. It ran on a clean clone of that commit, beside the project's documents so that sign-off's lock check could compare the locked files, with an empty ``build/`` folder and an empty environment but for ``PATH`` and an empty ``HOME``, at eight threads, from 19:15 to 20:21 UTC on 2026-12-25 (66 minutes):

.. code-block:: text

   make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release

That builds both levels from the RTL to GDS, builds the project's testbench from the locked one and ``bench/tb.patch``, runs the whole sign-off of the tile and the top under the release bars, and then every own check of both levels, the hand-off views and the flat analyses among them. ``make`` exited 0.

The final DEF of the tile is byte for byte that of run T10, and that of the top byte for byte that of run E54 (SHA-256 cd208ccd), so every figure of E54 is R7's too.

Sign-off
--------

Both runs give SIGNOFF PASS under the release bars, their reports hold ``release: true``, and ``record`` passed against ``runs/signoff.csv`` as committed:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 965 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=20903 cell_area_um2=4373.5 wire_length_um=6.4502e+05 power_mw=106.32 period_ns=1.25 setup_slack_ns=0.092306 hold_slack_ns=0.005643 ...
   SIGNOFF PASS ssm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

Every own check passed, and every bad input failed as it must:

.. code-block:: text

   FLOORPLAN CHECK PASS: 0 failed
   slvt_share: PASS SLVT share 3.71% is within 25%
   scan_shift: PASS chains hold all 19820 scan flops
   func   SS         28.5     22.3        28.5        27.3         68.2         27.3        86.1  PASS
   func   FF        343.2      8.3       356.3        10.2        611.4         10.2       641.7  PASS
   port_clocks: PASS SS tile edge, top side    insertion  306.3  319.3  330.3 ps, skew  23.9 ps
   bench-own: 43 passed, 0 failed
   bench-cases: 13 passed, 0 failed
   bench-locked: 12 passed, 0 failed
   view-cases: every check failed on its bad input
   func   SS        23.7    18.9    23.7    24.0    60.9    24.0    79.0    40.8   -24.1   -19.1    3.33    3.66  44.18    4.4  PASS
   func   FF       342.9     6.9   358.7     7.8   608.5     7.8   639.0    14.9   -11.6   -10.3    2.38    2.56  44.94    4.3  PASS
   flat_glitch: PASS worst bound 7.03 % of VDD on scan_in[12] with u_tile1/clknet_leaf_18__01614_, under the bar of 24 %
   VDD      106.00    11.246    1.607     3.00  PHY_EDGE_ROW_318_4_Left_1371 (328.158, 87.210) um
   VSS      106.00    11.195    1.599     3.00  clkbuf_1_1__f_clk (183.870, 72.900) um
   Worst copy: u_tile0 on VDD, 2.330 mV (0.333%)
   flat cases: 17 passed, 0 failed

Flat timing reads +28.5 ps of setup at SS (a tile's own path) and +8.3 ps of hold at FF. With cross-level coupling, counted twice for setup and not at all for hold, it reads +23.7 ps and +6.9 ps, and the carry loop +79.0 ps. ``bench-locked`` passes ``test=extremes`` on its one STATUS bit 2 read. The clone's CI, ``.ci/run`` on a clean clone of the same commit with an empty ``HOME``, passed in 16 minutes 35 seconds ("ci: all steps passed").

Not run: a timed simulation of either netlist, and the top's hold buffer account by group.
