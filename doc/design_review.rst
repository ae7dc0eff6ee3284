Design review
=============

The plan was reviewed by reading before any design work, against the requirements alone, and again later by cases worked through it. Rows C1 to C8 come from a third reading, of the closure changes: the token port registers' clock and the two floorplan attempts for the top's utilization. Rows O1 to O5 come from a fourth reading, of the specification with the floorplan section of the fourth outline (record engine-08). Rows P1 to P10 come from a fifth reading, of the specification alone, after its clock tree, floorplan and targets sections were written for release 1.1 (record engine-09). Rows Q1 to Q6 come from a sixth reading, of the specification alone with the clock tree and scan sections as changed for the hold recovery (record engine-11). That change is in the flow since release 1.2 (record engine-12). Rows D1 to D10 come from a seventh reading, of the specification and the interface document with release 1.4's change alone: the decay range flag, its pipeline and place, and the plan of its functional ECO (record eco-01). Rows F1 to F4 come from an eighth reading, of release 1.4's RTL and sign-off configuration against the interface, whose four faults release 1.5 repairs (record engine-13). Each row below gives a failing case that the reading showed, its severity, the fix, and the test or run that covers it. Bench runs are named by their plusargs (for example ``test=workload``). The specification and the interface document carry the fixed rules.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The 64x256 macro is 33.25 x 46.8 um with its 521 signal pins on M4 along its west edge. Two columns of four need 187 um of height in a feed zone 156 um tall, and the partial and carry macros do not fit a 34 um spine.
     - high
     - First cut redone from the LEF sizes: nine upright 64x256 macros as three columns of three in the feed zone, pin edges on shared channels.
     - floorplan check in CI (orientation, overlaps, pin edge facing a channel), first placement
   * - R2
     - 67,028 um2 of die less tiles and macros leaves about 11,000 um2 free, while 14,000 top cells at 52% need about 3,200 um2.
     - high
     - The utilization figure is defined (top cells over the core less tiles, macros and plain channels), and the outline is derived from the first placement after trying tile aspect, macro arrangement and spine height.
     - utilization script on every placed top, figure in the run table
   * - R3
     - With ``rst_n`` low and no chunk arriving, the tile's idle clock gate stays closed, no synchronous-reset flip-flop sees an edge and ``prod_valid`` stays unknown. In mid-traffic a stale reset register clears the first chunk of the next pass in every tile.
     - high
     - The gate is also enabled while the tile's reset input is asserted or its reset register differs from its input.
     - four-state simulation after reset, gate simulation from all ones, bench run with a compute reset in mid-traffic followed by a block
   * - R4
     - ``rst_n`` falls just after an edge with ``tok_valid`` and ``tok_ready`` high. The synchronous reset acts only at the next edge, where the sender still sees ``tok_ready`` high and a beat is lost. ``res_valid`` likewise, and ``cfg_ack`` can rise one or two ``cfg_clk`` cycles into a compute reset for a write that the reset undid.
     - high
     - ``tok_ready`` and ``res_valid`` are gated by the asynchronously asserted reset. The compute reset is synchronized into ``cfg_clk`` and holds ``cfg_ack`` low, so the request waits and completes after the reset.
     - bench run with reset asserted in every cycle of a token transfer, a result transfer and a register handshake, with assertions that no transfer completes in reset
   * - R5
     - Right after reset the first block of channel 0 reads carry words that were never written, and a clear written over the register port comes too late for that block.
     - high
     - A written flag for every carry word, zeroed by reset and by a taken clear. A word whose flag is 0 reads as zero.
     - bench run with a block started in the first cycle after reset, compared with the model, in RTL and in gate simulation from random memory contents
   * - R6
     - With a FIFO sized to the chunks in flight (20 entries), the second pass issues 20 chunks in 21 cycles and the workload reaches 31.2 updates a cycle.
     - medium
     - The FIFO covers the whole credit loop, 26 entries. It is no deeper, because entries beyond the loop stay filled after a stall and push every later result past the 24-cycle limit.
     - ``test=workload`` with ``res_ready`` high, printing ``FIGURE updates_per_cycle`` against 32
   * - R7
     - Five blocks run on channels 0 to 4, then CHAN_BASE is set to 10. The register table gives channel 10 for the next block, and a formula of block count modulo CHAN_COUNT gives 15.
     - medium
     - A channel counter loaded with CHAN_BASE at the first block after reset and after any write of CHAN_BASE or CHAN_COUNT.
     - bench run that writes CHAN_BASE and CHAN_COUNT in mid-sequence and rotates a single channel
   * - R8
     - With ``res_ready`` low at the end of pass 1, the next pass's read moves so that its carry read meets the previous pass's carry write in one cycle on a single-port macro.
     - medium
     - A carry write always wins a cycle and the read moves one cycle later. A pass also waits while the write of the pass two before it is outstanding, so no read passes a write to the same word.
     - bench run over every gap length at the pass boundary at BLOCK_LEN 8, with SRAM wrappers that fail on a read and a write in one cycle
   * - R9
     - A chunk length of 2 needs 128 words a pass in a 64-word macro without a write mask.
     - medium
     - The specification states the mapping for 2 and that it would be reviewed again. The design is built at 4 and the RTL accepts only 4.
     - trial synthesis count recorded with the chunk length chosen
   * - R10
     - The SRAMs need 50 ps of hold on every input. Five delay cells on each of about 2,600 inputs would be some 13,000 cells, nearly the top's whole estimate.
     - medium
     - Unused write bits are tied low, the SRAM clock branch is tuned after the tree (see N4), and the remaining hold cells are counted in the top's cells.
     - hold at the fast corner after the top's clock tree, top cell count in the run table
   * - N1
     - With CHAN_COUNT 1, a block on channel 0 ends, and a carry word read in a fixed slot right after its last chunk read is held for the next pass. Software then writes CHAN_BASE = 5 and sends a block, which starts from channel 0's state. A clear written in the same pause fails likewise.
     - high
     - A pass reads its carry word in the cycle of its beat-0 chunk read, after its bank is full, with the channel recorded when its block started.
     - bench run: one block on channel 0, pause, CHAN_BASE = 5, one block from zero, and the same with a clear in the pause
   * - N2
     - Clear is written while chunk 30 of pass 1 of a block on channel 3 is read. Zeroing every flag at once makes pass 2 read zero, so the block mixes continued and restarted states, and both passes then save states, so channel 3's next block does not start from zero.
     - high
     - Clear is taken by the next block that starts. Before that block's first carry read, every earlier carry write completes and then every flag is zeroed.
     - bench run with clear written during a block on a channel with saved state. The wait for earlier carry writes delays that block's reads by up to 10 cycles, which the interface states.
   * - N3
     - The plan turns the carry macros 90 degrees. ASAP7 is a FinFET process whose gates and fins run one way on the whole die, so a turned macro could not be built, although its abstract passes placement, DRC and LVS.
     - high
     - Every macro is placed R0, MY, MX or R180. The carry macros stand upright outside the spine, and the outline is derived again.
     - floorplan check in CI (macro orientation)
   * - N4
     - The plan delays the SRAM clock by 50 ps for hold. A register and the SRAM both clocked at 250 ps with data changing at 285 ps miss the 50 ps hold by 23 ps, and with the SRAM clock at 300 ps by 73 ps, so the delay makes hold worse.
     - medium
     - The SRAM clock branch is tapped nearer the root, so that the SRAMs are clocked slightly before the registers that drive them, and the read paths pay for it.
     - the top's clock step hangs the SRAMs on a branch of their own from the root and delays the register tree until they lead it (25 ps at the fast corner in run E3). Hold at the fast corner in sign-off run E8: +8.1 ps, and +10.3 ps in release run R1, whose token port registers ride on the SRAM branch too (row C1)
   * - N5
     - With a registered feeder, a two-bank buffer that starts a pass's reads only after its bank is full and frees the bank only after its last read loses one or two cycles at every pass boundary, 30.5 to 31 updates a cycle.
     - high
     - The feeder accepts the next pass's beat 0 for a bank at the edge of that bank's last read, since its write lands one edge later, and the reader starts at the edge after the bank's last write.
     - ``test=workload``, ``FIGURE updates_per_cycle``
   * - N6
     - At BLOCK_LEN 8 a pass's carry write lands in the cycle in which the pass after next reads its own carry word, and a single-port macro cannot do both.
     - low
     - The read waits one cycle, so ``tok_ready`` falls for one cycle at each pass start and the stream runs at 16 beats in 17 cycles. The interface states it. Blocks of 9 or more beats a pass, and the workload's 64, run without a break.
     - ``test=gaps`` and ``test=sequence`` (BLOCK_LEN 8), ``test=workload`` (BLOCK_LEN 64)
   * - C1
     - The token port registers get a clock branch of their own that leads the register tree's mean by enough to remove their hold buffers. At the slow corner that lead reaches about 80 ps, and sign-off holds every port register within 5% of the period (62.5 ps) of the mean, so the port skew check fails.
     - high
     - The token port registers ride on the SRAMs' branch, and the delay at the register tree's root stops before the earliest of them would lead the mean by more than 55 ps at the slow corner. The clock step stops with an error when it cannot keep both that bound and the SRAMs' least lead.
     - sign-off run E9d failed the port skew check at 66.7 ps with four delay buffers; run E9e, whose clock step printed 50.9 ps, passed it (record engine-06)
   * - C2
     - The delay loop at the register tree's root ends after four buffers whether or not the SRAMs reached their lead, and nothing reports the shortfall, so a layout with too little lead goes on to routing.
     - medium
     - The clock step prints both leads after each buffer and stops with an error when either bound is missed.
     - the clock step's log in every top run
   * - C3
     - Plain channels of 12 um along the tile rows' outer edges take the spine's rows away. The spine's own logic then needs 108% of the rows left there.
     - high
     - None within that floorplan. The attempt was stopped at global route and recorded.
     - run E10 (record engine-07)
   * - C4
     - Wires in the outer plain channels run up to 200 um with no row for a repeater, and M2 wires of that length break the slew limit from the cells that can drive them.
     - medium
     - As C3.
     - run E10
   * - C5
     - The tile's M6 straps of 0.288 um at 1.35 um pitch leave gaps of 7 or 8 M6 tracks, not 9 or 10, once the straps' spacing to signal wires is counted, so the top has fewer tracks over the tiles than planned.
     - medium
     - The capacity is taken from the router's own track count, not from the pitch.
     - run E11, whose router counts the tracks across the cut
   * - C6
     - The taller tile and the lower spine leave the top's utilization at about 49%, short of 52%, because rows remain in the spine's middle where no logic is placed.
     - medium
     - A plain strip of 2.16 um along the spine's middle takes those rows out.
     - utilization of run E11 at placement
   * - C7
     - The top's M6 wires run over the tile's logic, and sign-off times the tile by its Liberty view, so crosstalk between those wires and the tile's M5 wires is not timed at either level.
     - medium
     - The flat layout of the release is extracted with coupling and timed flat, with coupling between the levels counted twice for setup and not at all for hold, and every net with such coupling is held to the glitch bar (specification, Flat analyses). On release 1.2's layouts the worst flat setup is +25.9 ps and hold +3.8 ps, 2.6 ps and 1.9 ps below flat timing without it, and the worst glitch bound is 7.4% of VDD against 24%, so no layout change was needed.
     - run F1 (record flat-01), ``make flat-crosstalk flat-glitch``
   * - C8
     - The tile's rows rounded up give 70.47 um, a die of 2,663.8 um2, over the tile's outline goal of 2,660 um2.
     - low
     - The row count is rounded down, so the tile is 37.80 x 70.20 um (2,653.6 um2) and its utilization stays at or above 58%.
     - tile run T6, floorplan check
   * - O1
     - The drop figures given for the new tile were those of the release 1.0 tile (T5, T7), and the reason kept for the 1.35 um M6 pitch referred to that tile, so neither level's drop share was shown for the new outline.
     - medium
     - The new tile's drop is measured at its own sign-off (VDD 0.077%, VSS 0.068%, run T9) and the top's in its whole run. The pitch stays, because the top routed over it and the tile's drop does not ask for a wider one.
     - run T9 (``ir``, pass); the top's drop on that outline, 1.60% on VDD and 1.80% on VSS in run E25 and release run R2, 1.57% and 1.62% in run E27 and release run R3, and 1.43% and 1.46% in run E41 and release run R4 (``ir``, pass)
   * - O2
     - Three bounds on the port registers' clock (50 ps, 55 ps and 62.5 ps) read as one rule, so that a token lead of 50.9 ps seemed to pass one and fail another.
     - medium
     - In the fourth outline's text, the specification names each bound with its figure: sign-off's 5% of the period against the registers' mean, the flow's token lead bound (58 ps in the fourth outline's scripts, under it), and the project's 50 ps of skew within each port group and across the tile edge.
     - sign-off ``clocks`` on run E18, which failed at 68.0 ps (record engine-08), and on E25 and release run R2 with the token branch of its own, which pass at 40.5 ps (record engine-09), and on E27 and release run R3 at 47.1 ps (record engine-10), and on E41 and release run R4 at 43.0 ps (record engine-12)
   * - O3
     - The freeze section's outline table was that of release 1.0, and the notch of 64.26 um is 39.9% of the die's height, not 40%.
     - medium
     - In the fourth outline's text, the freeze section names both outlines and the die area goals that both meet. The notch's height is set by the rows above the SRAM stack and is stated as 39.9%.
     - floorplan check of run E18 (pass)
   * - O4
     - ``u_partial`` (R180) and ``u_carry_lo`` (MY) turn their read bands away from the spine, so their read data travel 33 um further than with MY and R180.
     - low
     - None in this release. The result and carry paths meet setup with margin, and turning the macros moves the result FIFO's rows and the result pins' neighbours.
     - sign-off setup slack of run E18 (+156.2 ps)
   * - O5
     - Figures and wording in the changed section were wrong: the west block narrows by 21.6 um, E11's first macro column uses 75.2%, only 160 chunk signals took the notch margin, and the line across the feed zone is open at the tiles.
     - low
     - Text corrected in the fourth outline's section, which the cut budget subsection of the specification now follows.
     - ``make engine-cut-budget``
   * - P1
     - The flow bounded the token lead on the global routes at 50 ps, which left 12.5 ps under sign-off's 62.5 ps against a measured difference of 12.7 ps, and that estimate moved from 18.2 to 66.9 ps across the repair there while sign-off read 40.5 ps.
     - high
     - The global route step only reports the token lead. The clock step's window of 20 to 42 ps on the placement is the flow's bound, and sign-off's port skew check judges the extracted tree.
     - sign-off ``clocks`` of runs E20 (40.5 ps) and E23
   * - P2
     - The registers' mean was not defined, so the token lead, sign-off's port register skew and the project's 50 ps flat bound read as one rule, although a layout can meet one and miss another.
     - high
     - The specification defines the mean as sign-off takes it and states that the three bounds are checked on their own and must all pass.
     - sign-off ``clocks``, ``make port-clocks`` and ``make flat-timing`` on the release run
   * - P3
     - Only the earliest token register is bounded, so with the branch's spread the latest can lead the mean by less than the 20 ps that keeps the token inputs clear of hold buffers.
     - medium
     - None in the flow. The hold repair buffers the token inputs that miss hold, and the specification states it.
     - sign-off hold at FF (E22: +9.3 ps)
   * - P4
     - The chunk macros' write data, addresses and enables are driven by registers on the token branch, not the register tree, so the SRAMs' lead over their drivers is no longer the 40 ps that the SRAM branch sets, and neither hold nor setup across the two branches was stated.
     - medium
     - The specification states that the hold repair buffers the write inputs that miss the SRAMs' 50 ps hold need and that their setup keeps more than 100 ps. No rule bounds the difference between the two branches.
     - sign-off slack of run E22 (setup +131.5 ps, hold +9.3 ps at FF)
   * - P5
     - Chains stitched by location pass between the token branch and the register tree, so shift-mode hold sees the branch's lead on those links.
     - medium
     - None in the stitching. The flow's hold repair covers the links in the function mode's timing, where scan paths are timed too.
     - sign-off hold in the shift mode, and the scan shift simulation of both levels
   * - P6
     - The token pins' layers and spans were not given, and 480 pins cannot lie on one layer over the second pair channel (16.4 um).
     - medium
     - The specification gives the spans: about 5 um a lane with half the bits on M5 and half on M7, lanes 4 to 7 overhanging the second channel's macros by up to 1.9 um.
     - floorplan check (pin sides), and detailed routing with no fault
   * - P7
     - The Targets metal row allowed tile signals on M6, which would close the layer on which the top routes over the tiles.
     - medium
     - The row now says the tile's signals stay on M2 to M5, and the tile's floorplan targets hold its top routing layer at M5.
     - tile floorplan check
   * - P8
     - The freeze section's outline table gave only release 1.0's outlines, so a reader could not tell whether the limits bound each dimension or the area, or whether the new tile (70.2 um high) breaks them.
     - medium
     - The section names both outlines and states that the limits bound die area alone (2,660 um2 for the tile, 63,962 um2 for the top's bounding box).
     - sign-off ``goals`` at both levels
   * - P9
     - The top's drop is analysed with the tiles' supply fed at every M6 strap, and the tile's with every strap ideal, so the drop along a tile's straps between the top's vias onto them falls in neither share.
     - medium
     - A flat drop analysis joins each copy's grid to the top's at the top's vias onto its straps (specification, Flat analyses). On release 1.2's layouts the flat drop is 1.571% on VDD and 1.492% on VSS against 3%, and the worst copy's share is 0.333% against 1%, four times the tile's own figure but well inside its share.
     - run F1 (record flat-01), ``make flat-drop``
   * - P10
     - The cut budget gave M6's 1,419 free tracks of the first macro column as after the reserve, and the top level text placed E11's overflow in the first pair channel rather than in the notch margin at its upper end.
     - low
     - Text corrected.
     - ``make engine-cut-budget``
   * - Q1
     - The routed hold repair's 8 ps margin is the sum of the flow's largest optimism at an endpoint (about 5 ps) and the gap between flat and sign-off worst hold (3.1 ps). An edge register that lags its tile's insertion delay by half the tile's spread (about 4.5 ps at the fast corner) could then read about -1.4 ps in flat timing.
     - medium
     - Flat hold is run at every corner after the routed repair, and the tile edge is to be given a larger margin should it miss.
     - flat timing of E41: hold +5.7 ps at FF in both modes, tile hold +10.2 ps (record engine-12)
   * - Q2
     - The changed clock step bounds the SRAMs' lead against the registers' mean and the token branch, but not against the tiles, which drive the carry and partial macros' write inputs.
     - medium
     - No change proposed. The tiles hang on the register tree, whose root delay moves them with the mean.
     - hold need tables of E27 and E28: the write inputs from the tiles keep 50.2 ps and 63.8 ps at the fast corner without hold buffers
   * - Q3
     - The registers' mean counts the token branch's 1,009 registers, so the register tree sits a few picoseconds after it, and flat timing's groups do not use that mean.
     - low
     - The clock tree section now says which mean each bound uses.
     - sign-off clocks check, port clocks check in flat timing
   * - Q4
     - The Targets section said the 50 ps port register bound keeps the budgets within 50 ps of every register, while the token branch may lead the mean by up to 55 ps in sign-off.
     - low
     - Text corrected: the 50 ps bound applies within each port group in flat timing, and sign-off's 62.5 ps bound to each register against the mean.
     - sign-off clocks check (port register skew 47.1 ps in E27), port clocks check
   * - Q5
     - With the token registers last in each chain, a chain that holds them ends on the token branch, whose lead makes its scan output change early, and the text gave the scan outputs no least delay.
     - low
     - The scan section gives the least delay of 0 from the mean in function mode, which sign-off times.
     - sign-off hold (scan output group in the hold need tables: 58.8 ps in E27 and 58.3 ps in E28 at the fast corner; E41's whole sign-off passes hold with no hold buffer on a scan output)
   * - Q6
     - The delay buffers' count and place were not recorded, so the headroom under the four-buffer cap of the changed step could not be checked.
     - low
     - The clock step logs each delay buffer and the leads after it. Three stood at the register tree's root and one or two at the token branch's (E28 to E35, E41), beside the tree's root, under the cap of four.
     - clock step logs of E28 to E35 (record engine-11) and E41 (record engine-12)
   * - D1
     - The routed top has no free site: every site holds a start cell or fill. With every start cell locked, legalization of the new cells fails, and the plan neither takes the fill out nor puts it back.
     - high
     - The stage takes the fill out first and puts it back after routing. Sign-off's frozen placement and its cell counts leave fill out.
     - run E42: 123 cells legalized with every start cell locked, frozen placement passes with cells_moved 0, and sign-off's DRC and LVS pass on the refilled layout
   * - D2
     - A new pin on a net removes and routes the whole net again: the two clock leaves and the 320 decay nets of ``write_data``, whose hold at the SRAMs and at the token registers the plan claimed could only improve.
     - high
     - The specification now says that those nets are routed again and that sign-off judges their hold on the ECO layout. The run record compares the SRAM write and token input hold before and after.
     - sign-off slack of ``ssm_engine_eco`` at FF (+7.07 ps, as E41), the token registers' and SRAM inputs' hold on both layouts (+6.71 to +6.63 ps and +8.99 to +9.17 ps), flat timing and flat crosstalk timing on the ECO layout (run F2)
   * - D3
     - The cells_added goal was the cones' synthesized cells alone, so one repair buffer, and perhaps the two new registers, would fail it.
     - high
     - The estimate is the cones' gates and new registers before matching, plus one in ten for repair (154), which make checks against the goal before the stage runs.
     - ``make engine-eco-cones``, sign-off goals of ``ssm_engine_eco`` (123 cells added in E42)
   * - D4
     - The hold need of the path from ``decay_high`` to ``decay_error`` was given as the clock step's 20 to 42 ps window on the placement, while sign-off reads the token lead up to 13 ps higher, and the path named the comparisons, which lie before ``decay_high``.
     - medium
     - The path and its need are stated as the token lead up to sign-off's 62.5 ps bound plus the register tree's lag.
     - sign-off hold of ``ssm_engine_eco``: the path has +43.0 ps at FF (record eco-01)
   * - D5
     - The flag's section said the token branch leads the SRAMs, where the clock tree section has the SRAMs leading the token branch.
     - medium
     - Corrected.
     - reading of the two sections
   * - D6
     - Placing each cell at the mean of its neighbours is undefined for the OR tree's inner gates and pulls ``decay_high`` out of the feed strip toward ``decay_error``.
     - medium
     - Each new register is placed first at the mean of the start cells that its own cone reads, and the gates follow over rounds that start from the registers.
     - run E42: ``decay_high`` on a token leaf, stitched ahead of a token register 0.8 um away, and ``decay_error`` 0.3 um from its scan neighbour in the register file
   * - D7
     - A testbench at the ports cannot find the access edge, so a mutant where a clear beats a set, or where the flag takes one more stage, survives every run.
     - medium
     - The interface now gives the access edge as the third ``clk`` edge after the ``cfg_clk`` edge that takes the request (the fourth if the synchronizer settles late), so the bench can time a beat against it.
     - ``test=handshake_sweep`` of the patched bench, whose sweep at the access edge fails the two mutants (``make bench-cases`` on the ECO's build)
   * - D8
     - The start is release 1.3's top as make rebuilds it, which need not be the database that went to chip integration, and the frozen check compares with that same rebuild.
     - medium
     - The stage stops unless the start's DEF has the SHA-256 recorded by run E41 and release run R5.
     - ``make engine-eco-function``, which checks it before the stage
   * - D9
     - No step updates the chain list that the integration notes give, so the chains that gain a flip-flop are one bit longer than the notes say.
     - medium
     - The integration notes give release 1.4's chain lengths from the scan shift simulation of the ECO layout.
     - ``engine-scan-shift`` on the ECO layout (chains 23 and 27 of 634 and 632 flip-flops), integration notes
   * - D10
     - The nearest flip-flop of a clock branch can be a synchronizer stage, which is on no chain.
     - low
     - The stage takes the nearest scan flip-flop that is not a synchronizer stage.
     - run E42 log
   * - F1
     - A CONTROL write of enable 0 with clear 1 performed at edge a lets a block whose first beat is offered at a+1 start and take the clear, because the token feeder decided ``tok_ready`` from the enable before the write. The channel then continues from that block's states after the restart.
     - high
     - The feeder decides from the enable that the write leaves, so a block sees every field of one write or none.
     - ``test=sequence`` (``test=stop_clear``) of the project's bench; bad design ``enable_before_write``
   * - F2
     - ``rst_n`` falling between the port's sample of ``cfg_ack`` and a skewed master's lets the port keep an access as done that the master never saw acknowledged; a write of BLOCK_LEN = 9 then reads 64 after the reset.
     - high
     - The handshake reads the compute reset only through a plain two-flop synchronizer, clears its acknowledge state once it sees the reset, and carries out after the reset every request that ``cfg_req`` still holds. ``cfg_ack`` still drops at once, as the locked bench and the requirements ask.
     - ``test=handshake_sweep`` (``test=reset_ack``) with the skewed master; bad design ``ack_from_reset_level``; run E53's sign-off crossings check with the narrowed entries
   * - F3
     - The function-mode crossing entry of scheme other from both resets had no ``to`` list, so it also waived the path behind F2.
     - medium
     - The entry names its destinations, split by reset, and the block settings and the SRAM enables have entries of their own.
     - sign-off crossings on E53 (15 items); the same configuration fails on release 1.3's netlist at ``u_register_port.done``
   * - F4
     - The SRAM wrappers' one-access assertion ignored unknown enables in every cycle, so the four-state reset simulation passed an enable left unknown after reset.
     - medium
     - The assertion fails on two accesses in one cycle and on an unknown enable once the compute reset has been released.
     - ``make check-cases`` with ``sram_enable_unreset``

The same reading raised points that are not faults. The tile origins (39.072, 78.000, 116.880 and 155.808 um) lie exactly on the M5 grid, which the rounded figures in the region table hide. The spine of 18.63 um follows from the notch's lower edge, which the macro stack sets, and the die height, so the notch's height is an outcome and not an input. The discretization block's size is not given in the requirements, so the specification cannot show that the smaller notch (151.524 x 64.260 um against 158.436 x 64.530 um) still holds it, and an integrator must check it. The crosstalk of the top's M6 wires over the tile is row C7. The pipeline's two spine stages and the FIFO depth belong to the frozen RTL and were not changed by the outline.
