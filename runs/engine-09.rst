E19 to E23: the token branch and the routed ECO
===============================================

Run E18 (record engine-08) routed the fourth outline with no overflow and no router fault at 53.4% placed, and failed three sign-off checks: the token port registers led the registers' mean by 68.0 ps against 62.5, 170 pins were over the slew limit on the wires to the feed registers, and a bump feed point lay in the moved notch. This record takes that outline to release 1.1. Every run uses the tile of run T10 (run T9's scripts rebuilt on this machine: 37.80 x 70.20 um, whole sign-off SIGNOFF PASS, setup +34.8 ps, hold +8.8 ps) and eight threads.

Causes
------

The token registers rode on the SRAMs' branch, where the far SRAMs arrive 13 to 14 ps after the earliest token register. The clock step delays the register tree until the SRAMs lead its mean by 40 ps, so the token registers led it by 55.3 ps in the flow's estimate, and by 68.0 ps in sign-off's extracted tree.

The slew faults lay on nets that the first repair on the global routes had buffered for their placement lengths. The incremental route after the hold repair led them round the crowded spine's east end, over the upper tiles on M6 and M7 and back. A chunk-data net from a repair buffer at (244.7, 69.7) um to its feed register at (129.1, 85.9) um was 291.7 um long after detailed routing, 2.2 times its placement length, and its BUFx12f gave 0.52 ns of slew.

The feed point at (231.93, 125.0) um was written for release 1.0's notch. The floorplan writes the feed points of each outline, and the sign-off settings now carry those of the fourth outline (59 on VDD, 83 on VSS).

Fixes
-----

E19 hung the token registers on a branch of their own from the root, delayed at its root until the earliest of them leads the mean by at most 42 ps at the slow corner, and repeated the slew repair on the global routes three times. The clock step gave a token lead of 35.8 ps with no delay buffer, and the SRAMs led by 40.8 ps or more with none at the register tree's root. On the global routes, one first-level buffer of the token branch (a BUFx4) took 96.6 ps at the fast corner against 43.6 ps on the placement, the token registers lagged the input budget's reference pin by 26 ps, and the hold repair added 5,815 buffers on the token inputs. The second round of slew repair then failed global routing:

.. code-block:: text

   [WARNING GRT-9012] 13% of the die asks for more than detailed routing can fill, up to 151% near (180.1, 90.1) um.
   [ERROR GRT-0232] Routing congestion too high.

E20 builds the token branch from BUFx12f and BUFx16f only, with a BUFx24 at its root, repeats the slew repair on the global routes once, and adds a stage after detailed routing that repairs slew on the extracted wires (``flow/ssm_engine/route_eco.tcl``). The clock step gave a token lead of 29.2 ps. The global route step bounded the token lead at 50 ps and added no delay, since its estimate was 18.2 ps, but the same estimate read 66.9 ps after the repair there. The hold repair on the global routes added 5,148 buffers. Detailed routing ended with no fault, and one round of repair on the routed database took the flow's slew faults from 49 to 12. Sign-off's timing, parasitics, power and drop groups (``--only``) then gave:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 7 pins over; worst load_slew43173/A 0.3782 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       port_skew/func/SS/clk 0.040549 ns (at most 0.0625)
   figures: period_ns=1.25 setup_slack_ns=0.13158 hold_slack_ns=0.001139

Hold at the fast corner was 1.1 ps, on a scan path in the lane sums, against the 10 ps that the earlier steps keep for flat timing with the tiles.

E21 repeats the routed repair up to three rounds, each of which routes the changed nets and extracts again, and repairs hold too when it is under 5 ps. The flow's slew faults fell from 49 to 7, 3 and 2, and hold rose to 10.2 ps with 419 hold buffers. Sign-off found 2 pins over, on one net: a BUFx2 that the second round had placed 30 um from its load drove 246 um of wire, again round the spine's east end.

E22 upsizes, at the start of each round, the buffer or inverter that drives a net still over the limit on its extracted wire, and allows eight rounds. The flow's slew faults went 49, 13, 7, 5, 2 and none after the fifth round (42, 11, 6, 3 and 1 drivers upsized, 496 cells added in all). Sign-off's four groups passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       port_skew/func/SS/clk 0.040386 ns (at most 0.0625)
   figures: period_ns=1.25 setup_slack_ns=0.13152 hold_slack_ns=0.009285

E23 drops the global route step's bound on the token lead, which now only reports it, since that estimate moved by 48.7 ps across the repair while sign-off read 40.5 ps. No delay buffer had been added there, and E23's final layout is byte for byte E22's. Its whole sign-off run gave SIGNOFF PASS. The floorplan channel case still moved a macro of release 1.0's outline, and now moves ``u_chunk_b0`` of this one. Every own check then passed but one, the timing check of the engine's hand-off models:

.. code-block:: text

   liberty_timing: SS     token      output out hold          1     140.5     152.9      12.4  FAIL
   liberty_timing: TT     token      output out hold          1      98.2     108.4      10.2  FAIL

The model of ``tok_ready`` gives a hold slack 12.4 ps above sign-off's at the slow corner, against the 10 ps that the check allows. Timed with the flow's parasitics in place of sign-off's, the same path gains 6.9 ps (147.4 ps against 140.5), most of it along the token branch's long first-level wire and at the BUFx2 that drives 16 fF of wire to the pin, and the model adds 5.5 ps more. Every output group's model lies 4 to 10 ps above sign-off's hold slack in the same way, which release 1.0 also showed (9.3 ps at most).

E24 moved every output port's buffer beside its pin in a first round of the routed repair (106 buffers). The wire then lay ahead of the buffer, behind weaker gates, and the check got worse (token 16.5 ps, register port 11.6 ps, scan 11.6 ps above sign-off at the slow corner). E25 instead upsizes to BUFx6f the buffer of every output port whose net is longer than 20 um (78 buffers). The register port's outputs fell from 10.0 to 6.9 ps above sign-off and the scan outputs to 5.9 ps, and ``tok_ready`` to 11.8 ps, still over. E26 upsized all 115 output buffers, and ``tok_ready`` stayed at 12.1 ps, since its error lies in the token branch and the model rather than at its buffer. E25's scripts are those of release 1.1, and the check stays a listed miss (``signoff/pending``).

The flow's figures
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Token lead, clock step
     - Hold buffers, global route
     - Slew faults after routing (flow)
     - Routed cells
     - Sign-off
   * - E18
     - 55.3 ps (SRAM branch)
     - 4,135
     - not counted
     - 31,831
     - port skew 68.0 ps, 170 slew pins, feed point off the grid
   * - E19
     - 35.8 ps
     - 5,815
     - global route failed
     - not reached
     - not run
   * - E20
     - 29.2 ps
     - 5,148
     - 49, then 12
     - 34,874
     - port skew 40.5 ps, 7 slew pins, hold +1.1 ps
   * - E21
     - 29.2 ps
     - 5,148
     - 49, then 2
     - 35,314
     - 2 slew pins
   * - E22, E23
     - 29.2 ps
     - 5,148
     - 49, then none
     - 35,287
     - four groups pass (E22), whole run SIGNOFF PASS (E23)
   * - E24
     - 29.2 ps
     - 5,148
     - 85, then none
     - 35,289
     - four groups pass; model check worse
   * - E25
     - 29.2 ps
     - 5,148
     - 47, then none
     - 35,282
     - whole run below

Whole sign-off of E25
---------------------

E25's whole sign-off run (``signoff run --record``) gives SIGNOFF PASS, and its figures are recorded in ``runs/signoff.csv``:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 798 s
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: ... die_area_um2=61069 core_area_um2=54274 cell_area_um2=5231.3 wire_length_um=6.8104e+05 power_mw=109.1 period_ns=1.25 setup_slack_ns=0.13175 hold_slack_ns=0.009142
   SIGNOFF PASS ssm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Port register skew is 40.5 ps at SS, static drop 1.60% on VDD and 1.80% on VSS, power at TT 109.1 mW. Flat timing with the tiles passes in both modes at every corner (setup +28.5 ps at SS, hold +9.2 ps at FF, the carry loop +86.1 ps at SS), every port clock group lies within 50 ps (the tile edge on the top's side 34.5 ps at SS), and of the hand-off checks only the engine's model timing fails, as above.

Not run in these trials: detailed routing of E19, sign-off of E19, and sign-off of E21, E24 and E26 beyond the timing and electrical groups or the slack group. The whole runs, flat timing and the project's own checks on this layout are those of the release run R2 (record release-2).
