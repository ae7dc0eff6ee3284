E43 to E53: the top laid out again from the RTL of release 1.5
==============================================================

Release 1.5 repairs two faults of the top's RTL and two checks that were weaker than their reasons, and lays the top out once from the repaired RTL, which now also holds release 1.4's decay range flag. The tile is T10, unchanged (its final DEF is byte for byte the one that release 1.3's commit builds). Every run below uses the flow of release 1.4's commit with the changes named in its row, at eight threads unless the row says four; runs at four threads only show a tendency, since the layout follows the thread count.

Cause
-----

With the new RTL, release 1.4's flow failed at global routing (E43). The first global route was fine (1,851 tracks over 115% and no gcell edge short), but its repair buffered 469 slew faults with 676 buffers, the incremental route of the repaired netlist failed, the router routed every net again and overflowed (GRT-0232) at the spine's east end and at the mouth of the first pair channel, where the token pins enter. E41, the layout of releases 1.2 and 1.3, has no overflow there. The pictures (``ssm_engine_E43_congestion.png`` and ``ssm_engine_E52_congestion.png``) mark every gcell edge over its capacity after the repair.

A placement-by-placement comparison with E41 rebuilt here showed the cause. The carry words' 256 written flags and their 256-to-1 read multiplexer, about 470 gates, went from the first pair channel (E41: mean of the flags at x 250, y 83 um) into the corner beside the notch by the upper carry macro (x 234, y 123 um, 153 flags within x 190 to 240 um and y over 120 um against E41's 37). Their neighbours cross the spine's east end and the channel's mouth to reach them, and the slew repair then buffered more nets there. Neither the decay range flag's comparisons (E44) nor the placement density, the capture registers' places or the global route's slew margin (E45 to E48) was the cause.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - E43
     - release 1.4's flow on the new RTL
     - global routing failed after its repair: 469 slew faults, 676 buffers, incremental route abandoned, full route overflowed (GRT-0232)
   * - E44
     - E43 without the decay comparisons (a diagnosis, four threads)
     - failed the same way: 604 slew faults, 786 buffers
   * - E45
     - placement density 0.55 in place of 0.60 (four threads)
     - failed: 786 slew faults after the repair, 979 buffers
   * - E46
     - capture registers held between the SRAM read pins for global placement (four threads)
     - failed: 747 slew faults, 933 buffers
   * - E47
     - slew repaired at placement with the routes' 10% margin (four threads)
     - the first repair's incremental route held; the second slew round on the global routes added 518 buffers, and its route overflowed
   * - E48
     - E43's placement, global route repair without a slew margin (four threads)
     - failed: 1,084 buffers
   * - E49
     - E47 without the second slew round (four threads)
     - global routing passed at -74.7 ps setup (``carry_read_valid`` into the carry-in registers, with the written flags by the upper carry macro); detailed routing clean; the routed ECO's first round left faults and routed everything again, and the run was stopped
   * - E50
     - E49 with setup sizing once more after the repair's routes are estimated (four threads)
     - failed: the sizing's incremental route overflowed
   * - E51
     - E49's changes at eight threads
     - failed: 629 slew faults, 764 buffers
   * - E52
     - E51 with the written flags held in the first pair channel's upper half (x 244 to 254 um, y 60 to 94 um) for global placement
     - first global route 1,081 tracks over 115% (E41: 1,343), setup +0.5 ps; repair of 417 slew faults with 499 buffers, incremental route held (2,083 over, no edge short, setup -3.3 ps); routed clean, routed ECO in five rounds (no slew pin, hold +8.2 ps); sign-off setup +52.1 ps, hold +7.76 ps (slack and electrical only)
   * - E53
     - E52's flow on the register port's second form (below)
     - global route 1,878 tracks over 115% at first, setup -135.6 ps, after the repair +34.3 ps (2,128 over, no edge short); routed clean, routed ECO in nine rounds (no slew pin, hold +7.4 ps); whole sign-off passes every layout, timing and deck check at setup +4.3 ps and hold +5.6 ps; flat timing +4.0 ps, and flat timing with cross-level coupling -5.2 ps at SS on one chunk-data path
   * - E54
     - E53 with the final stage's swap of the cells of every path under 50 ps of setup on the flow's extraction to a faster flavour of the same footprint
     - 4 cells swapped, no cell or wire moved; sign-off setup +92.3 ps, hold +5.6 ps; the layout of release 1.5

The flow keeps E52's three changes and E54's swap: the written flags' start box for global placement, the slew repair at placement with the routes' margin, and no second slew round on the global routes, since the routed ECO's rounds repair slew on the extracted wires. E53's worst path, ``u_chunk_reader.capture_data[733]`` to ``chunk_data[733]``, runs from the bottom of the first pair channel to a feed register beside tile 6 through 22 slew buffers that the routed ECO's rounds had split along a detour, and took 1.0 ns. The next path had +168 ps in sign-off. The final stage's swap took four of those buffers to a faster flavour.

The register port's two forms
-----------------------------

E52 carries the first repair of the register port, in which ``cfg_ack`` came from a ``cfg_clk`` register that fell at the third edge after ``rst_n`` fell. The locked testbench fails it in ``test=handshake_sweep`` ("cfg_ack rose while a reset is asserted", "cfg_ack not low while a reset is asserted"), and the requirements ask that no port accept a transfer while the logic behind it is in reset. The second form, in E53, drops ``cfg_ack`` at once with ``rst_n`` as release 1.4 did, and mends the fault in the handshake instead: it sees the reset only through a plain two-flop synchronizer, clears its acknowledge state whatever the master saw, and carries out after the reset any request that ``cfg_req`` still holds. The locked testbench passes every run of the design's list on it.

Sign-off and own checks
-----------------------

E53's whole sign-off run passed every check of the layout, timing, decks, crossings and function but three, which came from the working tree and not the layout: ``lock`` (the bench files in ``tb/`` then held release 1.4's patch, which the lock forbids, and were restored), ``levels`` (the tile's run had failed on that lock), and ``mutants`` (its bench copy was rebuilt during the run). The function checks were run again on the final bench (bench 16 of 16, coverage, gatesim 24 of 24, mutants 30 of 30 and 20 of 20, with mutants in the new logic caught by ``test=handshake_sweep``, ``test=registers`` and ``test=workload``), and the tile's whole run gave SIGNOFF PASS. After E54's swap, ``slack`` and ``electrical`` were run again and recorded.

.. code-block:: text

   PASS  crossings    15 of 15 items passed, 109 s
   PASS  slack        42 of 42 items passed, 194 s
   PASS  drc          3 of 3 items passed, 1409 s
   figures: ... cell_area_um2=4373.5 wire_length_um=6.4502e+05 power_mw=106.32 period_ns=1.25 setup_slack_ns=0.004271 ...
   PASS  mutants      2 of 2 items passed, 515 s
   PASS  slack        42 of 42 items passed, 113 s   (E54)
   figures: period_ns=1.25 setup_slack_ns=0.092306 hold_slack_ns=0.005643

On E53 every own check passed but the flat timing with cross-level coupling: the floorplan check, SLVT 3.71%, scan shift through 32 chains of 19,820 flip-flops, the reset simulation, the bad inputs (4 of 4, 3 of 3, 17 of 17), bench-own 43 of 43, bench-cases 13 of 13, bench-locked 12 of 12 (``test=extremes`` with its one STATUS bit 2 read), the hand-off view checks and their bad inputs, flat timing (+4.0 ps setup at SS, +8.3 ps hold at FF) and the port clocks (every group within 26 ps). The release run gives E54's figures of all of them.
