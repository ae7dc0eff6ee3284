F1: flat analyses of release 1.2's layouts
==========================================

Each level of release 1.2 is signed off alone, so the coupling between the top's wires over a tile and the tile's wires under them, the glitches that it can cause, and the drop along a tile's straps between the top's vias fell in neither run (review rows C7 and P9). Run F1 is the first run of the project's flat analyses (specification, Flat analyses) on the layouts of release 1.2, T10 for the tile and E41 for the top, at commit d2da9ae. It changed no layout. The figures below come from ``make flat-analyses check-cases-flat NUM_THREADS=4``, which took 4.4 minutes on a built tree, and from the runs of each step before it.

Flat layout
-----------

The flat layout holds 222,522 instances (58,074 of the top's own and 20,556 in each copy) and 120,784 nets. 2,503 top nets took in the 2,568 tile pin nets of the copies. Three pins a copy stay open on one side, as they are in the top (``carry_valid`` and ``prod_valid`` have no load in the top, and ``test_mode`` none in the tile). Building and checking it takes 48 s.

::

   flat_layout: copy     instances    nets  segments     vias  special  joined  open straps
   flat_layout: u_tile0      20556   11366     75714    80832    23139     318     3    700
   flat_layout: u_tile2      20556   11366     75714    80832    23139     318     3    650
   flat_layout: PASS 8 copies in build/flat/ssm_engine_flat.odb, checked in 1.693 s

The layout tool's DEF reader refuses a via orientation in special nets, so the mirrored copies' supply vias are defined as mirrored vias of their own. Every signal via of the tile is symmetric.

Extraction
----------

The layout tool's own extraction, with the kit's rules and via resistances, gave the top's final layout a median 11% more capacitance than sign-off's extraction (99th percentile 71%), while OpenROAD's reproduced sign-off's SPEF exactly. The flat layout is therefore extracted by OpenROAD from the flat DEF (``tools/README.rst``). Each extraction takes about a minute and 0.75 GB.

At sign-off's coupling threshold of 0.1 fF, the nets that lie wholly inside one level compare with each level's own extraction as follows. Resistance agrees exactly on every net, so the wires are the same. The top's nets away from the tiles gain up to 18% on small nets, from the tiles' wires and supply under them. The copies' nets gain a median 1.0%, and with every supply shape taken out of the flat layout that median falls by 9 to 14%, so the top's supply straps above M5 are the cause, which the tile's own extraction cannot see.

::

   nets of  cross coupling     nets  C median %   C p99 %  C worst %  R median %  R worst %
   top      without           29515       0.000     6.675     18.344       0.000      0.000
   copies   without           81597       1.033    12.987    29.821       0.000      0.000
   copies   with               6723       1.222     9.501    15.792       0.000     -0.000

At that threshold the couplings under 0.1 fF are dropped from the file, not grounded, which takes 1.4% of the top's capacitance away. The timing views and the glitch bound therefore come from a second extraction that keeps every coupling: 17,557 nets have cross-level coupling there, 1,555 fF in all, of which 1,007 fF lies between a copy's net and a top net that took in the copy's port wire.

Crosstalk timing
----------------

With cross-level coupling counted twice for setup and not at all for hold, every mode and corner passes. Each session takes about 25 s and 3 GB.

::

   mode   corner   setup    hold    tile    tile   carry   carry    loop    loop   taken   taken
                                   setup    hold   setup    hold   setup    hold   setup    hold
   func   SS        25.9    22.8    25.9    27.2    63.1    27.2    81.2    43.7   -21.3   -17.1  PASS
   func   TT       257.7    13.5   262.8    18.1   419.0    18.1   441.8    26.4   -13.9   -11.8  PASS
   func   FF       319.7     3.8   319.7    10.1   609.9    10.1   640.5    17.0    -9.4    -8.2  PASS
   shift  SS       226.2    22.8   595.5    27.2  4120.1    27.2  8831.2    43.7   -21.3   -17.1  PASS

Against flat timing with each level's sign-off extraction, the worst setup at SS fell from +28.5 to +25.9 ps, the worst hold at FF from +5.7 to +3.8 ps and the carry loop from +86.1 to +81.2 ps. The endpoints that cross-level coupling moves most all have large slack. At SS the largest setup loss, 21.3 ps, is on ``carry_out[22]`` of each tile into the write data of the carry SRAMs (``u_carry_hi.u_macro/wd_in[14]`` from ``u_tile5``, 640.7 ps against 662.0 ps), and the tiles' ``low_product_q[2]`` of product 2 lose 20.7 to 20.9 ps with about 847 ps left. The largest hold loss, 17.1 ps, is on the same ``carry_out[22]`` paths, with 175 ps or more left.

The constraints' port budgets count from the registers' mean clock arrival. With the three views loaded as scenes in one session, the reference register of that mean is chosen over all three, so it differs from flat timing's, and the port input delays move by a few picoseconds. Paths between registers are not affected.

Glitch
------

The first bound counted a merged net's segment inside a copy with the top, and 1,071 nets lay over the bar of 24% of VDD, up to 79% on nets of 0.09 fF. Every one of them coupled across the levels only with a top net on its own copy's pins, and most of that coupling lay inside the tile, between the same wires as in the tile's own extraction. The bound now counts only the coupling beyond the tile's own between the same two tile nets, and takes in the load pins' input capacitance at FF (specification, Flat analyses). The worst net is then at 7.4% of VDD:

::

   flat_glitch: net                      partner                  partner fF  cross fF  tile fF  wire fF  load fF  ratio %  bound mV
   flat_glitch: u_tile1/_03996_          net29447                      0.096     0.096    0.000    0.692    0.602     7.44      57.3
   flat_glitch: u_tile7/_03996_          net29447                      0.085     0.090    0.000    0.686    0.602     6.98      53.8
   flat_glitch: _08504_                  u_tile1/net475                0.148     0.904    0.000   12.443    0.551     6.95      53.5
   flat_glitch: PASS worst bound 7.44 % of VDD on u_tile1/_03996_ with net29447, under the bar of 24 %

``net29447`` is a slew buffer's net of the top on M6 near the south edge of ``u_tile1``, over the victim's M4 wire. 61.3 fF lies between tile nets whose pairs the tile's extraction drops under its threshold, and it counts whole.

Drop
----

::

   rail   power mW  worst mV  worst %  limit %  place
   VDD      106.00    10.994    1.571     3.00  PHY_EDGE_ROW_320_4_Left_1373 (328.158, 87.750) um
   VSS      106.00    10.447    1.492     3.00  PHY_EDGE_ROW_321_4_Left_1374 (328.158, 88.020) um
   Sign-off's own figures, each level alone: 1.461% + 0.077% = 1.538%; flat 1.571%
   Worst copy: u_tile0 on VDD, 2.331 mV (0.333%)

The worst drop of each rail lies at the top's east edge under the notch, as in the top's own sign-off. The copies' shares are 0.22 to 0.33%, about four times the tile's own figure of 0.077%, because the tile's analysis feeds its straps along their whole length. The solver's network was solved a second time with ngspice, which agreed within 0.94 uV at every cell. The first version of the check raised each SRAM to at least 2 mW and read 1.505% on VDD with 84.5 mW in all; the limits add 2 mW to each SRAM's workload power, as sign-off does, and the check now follows them (106.0 mW). The kit's technology LEF gives M8 and M9 no resistance, so they are taken from its extraction rules (0.338 and 0.356 ohm a square). Sign-off takes M7's 0.401 for both, and with that the flat VDD drop reads 1.528% in the version at 84.5 mW.

Changes to the analyses
-----------------------

Three changes followed from the first version's output. None changed a layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - First version
     - F1
   * - extraction of the views
     - sign-off's threshold, 8,743 nets with cross-level coupling, 1,006.8 fF
     - every coupling kept, 17,557 nets, 1,555.0 fF
   * - flat setup at SS, hold at FF
     - +27.1 ps, +3.8 ps
     - +25.9 ps, +3.8 ps
   * - nets over the glitch bar
     - 1,071, worst 79.1% of VDD
     - none, worst 7.4%
   * - flat drop on VDD, power
     - 1.505%, 84.5 mW (each SRAM at least 2 mW)
     - 1.571%, 106.0 mW (each SRAM's 2 mW added)

Hold buffers that sign-off needs
--------------------------------

``make engine-hold-need`` on E41 takes out all 135 hold buffers and runs sign-off's extraction and slack check on the result. Sign-off then finds 10 endpoints that miss hold, all at FF and in both modes (worst -4.6 ps), and none at TT or SS:

.. list-table::
   :header-rows: 1

   * - Group
     - Misses without the buffers (worst, ps)
     - Hold buffers of E41
   * - data across branches
     - 4 (-2.9)
     - 9
   * - token input, lane 1
     - 1 (-2.7)
     - 12
   * - token input, lane 4
     - 1 (-1.8)
     - 3
   * - token input, lane 5
     - 4 (-4.6)
     - 10
   * - chunk SRAM inputs from the token branch, token lanes 0 and 7, register port, scan links
     - none (+1.5 ps or more)
     - 101

So sign-off needs the 34 buffers of four groups on this layout. The other 101 serve groups that meet hold without them. 90 of those were added by the setup repair on the global routes, whose estimate read the same groups 11 to 15 ps worse than sign-off does on the routed layout.

Not checked
-----------

* Each copy draws the tile's own sign-off workload in the drop analysis. No copy's own activity from the engine's workload was run.
* The glitch bar is a DC margin of INVx1 and of the scan flip-flop's data input. Other cells, the SRAMs' inputs and glitches that combine with a switching victim are not covered. A bound that counts the tile's own coupling too would put 103 nets over the bar. Neither level's sign-off judges glitches from coupling within one level, and that is not analysed here.
* The comparison with sign-off's extraction is bounded on the median only. The worst differences of 18 to 30% on small nets are reported, not judged.
