E42: the decay range flag as a functional ECO on release 1.3's top
==================================================================

Release 1.4 adds STATUS bit 2, the decay range error (interface, Decay range error), to the top level as a functional ECO on release 1.3's routed database, run E41 (specification, Functional ECO). Run E42 is ``make engine-eco-function`` on E41 as make rebuilds it (the start's DEF is checked against E41's SHA-256), at commit 0e749a5 and eight threads, followed by the whole sign-off run of ``signoff/ssm_engine_eco.toml`` and the project's own checks on the ECO layout, among them the flat analyses (run F2). The tile is not touched: its layout is T10's.

Patch
-----

The patched RTL adds ``decay_high`` to the token feeder (any of the 32 decay fields of the registered beat above 1020, with ``write_valid``) and ``decay_error`` to the register file (set by ``decay_high``, cleared by a write to STATUS with bit 2 set, set winning), and gives STATUS bit 2 to the read multiplexer. Its synthesis has 20,944 cells against release 1.3's 20,790. The fan-in cones of the two new registers and of the one changed register, ``read_hold[2]``, hold 138 gates, so the estimate of cells added is 154 (138 gates and 2 registers, and one in ten for repair), which the ECO configuration takes as its goal before the stage runs.

::

   eco: 117 gates added, 21 taken from the start database
   eco: 2 gates removed without loads: _38241_, _38238_
   eco: u_token_feeder.decay_high$_SDFF_PP0_ clocked by clknet_leaf_20_token_clock and scanned ahead of u_token_feeder.write_data\[480\]$_DFF_P_, 0.8 um away
   eco: u_register_file.decay_error$_DFFE_PP_ clocked by clknet_leaf_99_clk and scanned ahead of u_register_file.chan_base\[0\]$_DFFE_PP_, 0.3 um away
   eco: round 1, 120 cells added in all, 480 nets to route again
   eco: round 2, 3 nets over the slew limit on the extracted wires
   eco: round 3, 0 nets over the slew limit on the extracted wires

21 gates of the cones already existed in the start database with the same function and input signals, among them the compute reset's multiplexer and the register port's address decode, and were taken from it. The 32 comparisons take an OR5, an OR4 and an AO21 each, beside the token registers of their field, and nine AND gates join them. ``decay_high`` lies among the token registers on a token branch leaf, ``decay_error`` beside the register file on a register tree leaf, each stitched into the chain just ahead of its nearest scan neighbour of the same branch. Two gates of ``read_hold[2]``'s old multiplexer lost their loads and were removed.

Routing
-------

The first round routed the 480 nets with a new, moved or removed pin again, among them the 320 decay bits of ``write_data`` and the two clock leaves. The router also moved wires of neighbouring nets, and it led three nets of start cells far round the feed zone's macros, 197 to 270 um, which then missed the slew limit on their extracted wires. Their drivers are start cells, which the ECO may not change, so the second round buffered each with a new BUFx4 at the point of its wire farthest from both ends, and routed the six nets again. In the whole stage sign-off counts 1,838 nets rerouted.

::

   eco: net net27829, 269.9 um of wire, buffered at (233.3, 40.4) um
   eco: net net29072, 197.3 um of wire, buffered at (231.0, 42.3) um
   eco: net net27888, 258.9 um of wire, buffered at (265.0, 96.3) um

An earlier version of the stage had routed the 29369 net, which feeds ``u_chunk_reader.capture_data[14]``, from 168 to 252 um and left it at 0.379 ns of slew against 0.32 at sign-off's slow corner. The buffering round was added for it. The stage takes about a minute on eight threads.

Sign-off
--------

The whole run of ``signoff/ssm_engine_eco.toml`` gives SIGNOFF PASS with ``frozen`` passing: ports, pins, pin order, outline, placement and clock tree as in E41, but for the two new registers and the two removed gates that the frozen table names.

::

   PASS  frozen       7 of 7 items passed
   PASS  goals        4 of 4 items passed
   figures: cells_added=123 cells_removed=2 cells_moved=0 cells_resized=0 nets_rerouted=1838

.. list-table::
   :header-rows: 1

   * - Figure
     - E41 (release 1.3)
     - E42 (release 1.4)
   * - setup at SS, function mode (sign-off)
     - +122.9 ps
     - +125.6 ps
   * - hold at FF (sign-off)
     - +7.07 ps
     - +7.07 ps
   * - placed cells of the top
     - 26,597
     - 26,718
   * - cell area
     - 4,410.8 um2
     - 4,423.6 um2
   * - wire length
     - 657,236 um
     - 660,345 um
   * - power at TT, workload
     - 106.46 mW
     - 106.52 mW
   * - static drop, worse rail
     - 1.461%
     - 1.462%
   * - port register skew at SS
     - 43.0 ps
     - 43.0 ps

The token registers' hold at FF and the SRAM write inputs' hold, which the rerouted decay nets and the new token clock sink could move, were timed in a session of the layout tool on each layout with sign-off's extraction of it: the token registers' worst fell from +6.71 to +6.63 ps and the SRAM inputs' rose from +8.99 to +9.17 ps. The SRAM inputs' worst setup fell from +298.7 to +264.7 ps, on ``u_chunk_b2``'s chip enable. The new logic's worst paths, in the same sessions:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS
     - Hold at FF
   * - ``u_token_feeder.decay_high``
     - +357.7 ps
     - +88.3 ps
   * - ``u_register_file.decay_error``
     - +526.9 ps
     - +43.0 ps
   * - ``u_register_file.read_hold[2]``
     - +541.6 ps (E41 +548.5)
     - +100.0 ps (E41 +56.5)

The whole run took 21 minutes on eight threads. Its first pass on this layout found the tile's own sign-off run older than the tile's GDS, which a stray rebuild (below) had written again with the same content, and gave ``levels`` as failed and the tiles' power from their Liberty views alone (68.7 mW). After the tile's whole run was repeated (SIGNOFF PASS, record 17 of 17), ``--only levels,power,ir`` passed with the figures above, and ``--record`` wrote the configuration's rows into ``runs/signoff.csv``.

Own checks and flat analyses (run F2)
-------------------------------------

``make engine-eco-checks`` runs the top's own checks on the ECO layout in the ECO's build folder, on the output of the whole sign-off run above, in 13 minutes. Everything passes, the flat drop after the fix below:

::

   FLOORPLAN CHECK PASS: 0 failed                    (utilization 54.3%, target at least 52.0%)
   slvt_share: PASS SLVT share 4.56% is within 25%
   scan_shift: 65 passed, 0 failed                   (chain 23 shifts 634 flops, chain 27 632, neither inverting)
   reset_x: 5 passed, 0 failed
   bench-own: 43 passed, 0 failed
   bench-cases: 11 passed, 0 failed                  (the four of release 1.3 and seven of the flag's logic)
   handoff-check: 5 passed, 0 failed                 (views of the ECO layout; the LEF equals release 1.3's byte for byte)
   view-cases: every check failed on its bad input
   flat cases: 17 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Analysis
     - F1 (E41)
     - F2 (E42)
   * - flat timing, setup at SS and hold at FF
     - +28.5 ps, +5.7 ps
     - +28.5 ps, +3.5 ps
   * - carry loop at SS, no exception
     - +86.1 ps
     - +86.1 ps
   * - crosstalk timing, setup at SS and hold at FF (capture clocks bounded)
     - +24.1 ps, +4.1 ps
     - +24.1 ps, +2.0 ps
   * - port register skew, worst group at SS
     - 26.0 ps
     - 26.0 ps
   * - glitch bound
     - 7.44% of VDD
     - 7.44% of VDD
   * - flat drop, VDD and VSS; worst copy share
     - 1.571%, 1.492%; 0.333%
     - 1.569%, 1.493%; 0.333%

The F1 column for crosstalk timing is the corrected analysis on E41 (capture clock bounds and flat timing's port reference), which gave +24.1 ps and +4.1 ps against the first version's +25.9 ps and +3.8 ps. The worst hold in flat timing at FF is the token input ``tok_data[600]`` into ``u_token_feeder.write_data[600]``, as in F1. It fell by 2.2 ps because the port budgets count from the register nearest the registers' mean arrival, and the two new registers moved that mean: the reference register is now one on a tile's leaf, 2.0 ps earlier than E41's. The capture side of the path is the same within 0.2 ps. Sign-off's own worst hold at FF is unchanged at +7.07 ps.

What failed and was fixed
-------------------------

* The first ECO version took the token registers by the timer's names, which lack the database's escapes, so it found none with a bracket in its name and clocked ``decay_high`` from ``ready_q``'s leaf, 100.9 um away. It was stopped before routing. The names are now mapped through the database.
* The first version of the own checks in the ECO's build folder held release 1.3's stages old by make's ``-o``, which a recursive make does not inherit. The view checks' make rebuilt the tile through the build folder's link to it and a fresh top from the patched RTL in the ECO's folder. Both levels were built again from their keys afterwards. The tile's GDS and views came out byte for byte as before and the top's DEF as E41's, and the ECO stage was run again. The level rules now leave out the stages of a level whose layout is given, so no make under the ECO's can build them.
* The flat drop read release 1.3's power from its default folder and failed on the 123 new cells without power. It now takes both levels' folders from the build folder that make is given.
* An earlier placement of the new registers at the plain mean of their cones' start cells put ``decay_high`` over a macro, and the legalizer moved it 39 um. Each register now starts at the start cell of its cone nearest that mean.

Not checked: the ECO layout's timing with the access edge at the fourth ``clk`` edge of the interface, which only a timed simulation could show, and the flag's behaviour in a gate simulation with timing.
