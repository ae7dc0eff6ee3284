Verification
============

The engine is verified against a bit-exact reference model (``tb/ssm_model_pkg.sv``), written from the specification before the RTL, by a self-checking testbench (``tb/ssm_engine_tb.sv``) that compares every result and checks every handshake rule of the interface in every cycle. The tile is tested where it stands, as the eight ``u_tile`` instances inside the engine's bench. The sign-off command runs the bench on the RTL and on both netlists, measures coverage and draws mutants.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - sustained traffic at BLOCK_LEN 64 with ``res_ready`` high, several channels; prints ``FIGURE updates_per_cycle`` (32.000) and gives the activity for power
   * - ``test=stalls +seed=1``, ``+seed=2``
     - random gaps on both streams
   * - ``test=backpressure``
     - ``res_ready`` low at each beat position of a pass, and the FIFO fill from an empty engine
   * - ``test=gaps``
     - every gap from 0 to 30 cycles between passes and between blocks at BLOCK_LEN 8, 9 and 12 (review row R8), single-cycle pass-start waits at BLOCK_LEN 8 (N6)
   * - ``test=registers``
     - every register, reset values, out-of-range whole words, unmapped addresses, STATUS write-one-to-clear, BLOCKS after every block, the acknowledge bound
   * - ``test=sequence``
     - mid-block writes, CHAN_BASE and CHAN_COUNT in mid-sequence and a single-channel rotation (R7), a pause then a new CHAN_BASE and a clear in a pause (N1), a clear during a block with saved state (N2), a block started in every other ``clk`` cycle of a CHAN_BASE write, on channels without state, where either order gives the same results, and a block started in every ``clk`` cycle of a write of BLOCK_LEN (8 to 12), of CHAN_COUNT (3 to 2) and of a clear, on channels with saved states, where the bench follows both outcomes until the results show which one occurred
   * - ``test=extremes``
     - every decay at 1020 with inputs at -2048 and +2047 for several blocks, coefficients at -128 and +127, BF16 ties and rounding carries, coefficients at 0, where every result is exactly zero, and decay 1023, where the state wraps as specified
   * - ``test=resets +seed=1``
     - each reset alone in mid-traffic, a block started in the first cycle after reset (R3, R5)
   * - ``test=random_start +seed=2``
     - both resets together at their minimum of 40 ns from the start state, every register and two blocks after them, then the traffic and resets of ``test=resets``
   * - ``test=reset_sweep``
     - reset just before token and result transfers at six points of the cycle (R4)
   * - ``test=handshake_sweep``
     - a read and a write first seen at each ``cfg_clk`` edge from 1 to 4 after a configuration reset, each reset alone and both together in every ``cfg_clk`` cycle of a register handshake (R4)

Every run also checks that ``cfg_ack`` rises no sooner than three ``cfg_clk`` edges after the edge that first samples ``cfg_req``, and prints the least count it saw (3 in every run). In ``test=handshake_sweep`` the port acknowledges requests first seen at edges 1, 2 and 3 after the configuration reset at edge 6, and one first seen at edge 4 at edge 7, so it first samples ``cfg_req`` at the third edge, as the interface now states.

All twelve take about 1.1 s of run time in Verilator. The sign-off command's design, bench, coverage and mutants checks pass at both levels. ``test=random_start`` starts from zero in Verilator's RTL runs, and from random values in the gate simulations. The gate simulations of the present list passed on the synthesized and the routed netlists of both levels, each from three random starts and from all ones, in the whole sign-off runs of release run R1 (24 items at each level), and so did the design, bench, coverage and mutants checks.

Runs outside the sign-off list
------------------------------

``make bench-own`` runs the bench in the simulator in 43 runs that the sign-off list can't hold, and prints each verdict as it goes:

* The twelve tests of the list with ``RTL_CHECKS`` defined. This adds two checks that name signals inside the RTL, which sign-off's bench may not do and which the netlists do not have. Each tile's gated clock (``tile_clk``) is compared in every cycle with the gate of the specification, rebuilt from the tile's pins: an edge while a chunk arrives or is in one of the ten stages, while the tile's reset input is low and in the cycle after it rises, and no edge otherwise. ``scan_out`` must be 0 in every cycle, as the interface gives it for the RTL with ``scan_en`` and ``test_mode`` low. In the netlists ``scan_out`` follows the last flop of each chain, and the interface gives it no value there.
* ``test=random_start`` from random values in every register of the engine and its tiles (the simulator's two-state option on ``ssm_engine``), for seeds 1 to 6, 65, 70, 1014 and 1419, each with both resets together, ``rst_n`` alone and ``cfg_rst_n`` alone (``+start=both``, ``compute`` or ``config``), held for 40 ns. A side that no reset has reached is not judged, and the design's assertions stay off, until that side's own reset, which the run then applies alone. After the resets the run reads every register and checks two blocks from zero states, then runs the traffic and resets of ``test=resets``. Seeds 65 and 70 start with a request in the register port, and seeds 1014 and 1419 with an idle tile whose reset register and ``carry_valid`` are 1.
* ``test=blocks_wrap``, 65,538 blocks at BLOCK_LEN 8 on four channels with background reads, and BLOCKS read after each of the last four (65,535, then 0, 1 and 2). It takes 1.1 million cycles, 18 s in the simulator and 23 s in Verilator, too long for the list, whose runs the mutants check repeats.

All 43 pass. Each tile's gated clock had no edge in its idle cycles, among them the gaps between passes and blocks:

.. list-table::
   :header-rows: 1

   * - Run
     - Idle cycles of each tile
     - Gated edges in them
   * - ``test=gaps``
     - 1,956
     - 0 in every tile
   * - ``test=workload``
     - 482
     - 0 in every tile

``make bench-cases`` applies each patch in ``tests/cases/bench``, a mutant that survives the sign-off list, to a copy of ``rtl/`` under ``build/bench/cases``. It runs the test that must catch it on the design, which must pass, and on the copy, which must fail with exit 1 and the line below. All four fail as they must.

.. list-table::
   :header-rows: 1

   * - Patch
     - Run
     - Line of the failure
   * - ``cfg_sync_stage1_unreset``
     - ``test=handshake_sweep``
     - ``cfg_ack rose at edge 5, outside 6 to 11``
   * - ``tile_clock_always``
     - ``test=gaps`` with ``RTL_CHECKS``
     - ``idle_clock: tile 0 clocked while it holds no chunk and its reset is neither asserted nor pending``
   * - ``tile_reset_inverted``
     - ``test=gaps`` with ``RTL_CHECKS``
     - as ``tile_clock_always``
   * - ``tile_reset_stuck``
     - ``test=resets +seed=1`` with ``RTL_CHECKS``
     - ``idle_clock: tile 0 not clocked while it holds a chunk or its reset is asserted or pending``

Own simulations
---------------

``make reset-x`` runs a four-state simulation from an unknown start, holds both resets for their minimum of 40 ns and checks that ``tok_ready``, ``res_valid`` and ``cfg_ack`` (and the tile's ``prod_valid`` and ``carry_valid``) are never unknown after the synchronizers release, on the RTL and on the tile's synthesized netlist. ``make tile-scan-shift`` shifts a walking one and a pseudo-random load through each of the tile's eight chains of the routed netlist and checks length, polarity and one capture cycle. ``make engine-scan-shift`` does the same through the top's 32 chains, with the routed top and tile netlists together. For it the SRAMs are modelled as starting from zero and keeping their last read data (``tests/scan_shift/scan_srams.sv``), because a memory's read data is unknown after shift and a tester masks the registers that capture it. The check then demands known bits from every register after capture.

Flat timing (``make flat-timing``) times the top with both levels' routed netlists and sign-off's parasitics for each corner, each tile copy annotated by its path, in both modes at every corner. It fails on negative setup or hold slack, on a net without parasitics and on any exception that names a pin or cell inside a tile, and it reports the tiles' paths and the carry loop apart. ``make port-clocks`` reports the clock insertion and skew at the token, result and register port registers and at the registers on both sides of the tile edges, against the 50 ps bound of the specification. Both read the output of a whole sign-off run, so they run under ``make signoff`` and not in CI. The port budgets count from the mean clock arrival at the registers, and in flat timing that mean takes in the tiles' registers too. It lies about 8 ps earlier than the top's own mean, so the flat port paths are judged against budgets 8 ps earlier than in sign-off. Paths between registers are not affected. Each check fails on its bad input in ``tests/cases`` (``make check-cases``, ``make check-cases-layout``, ``make case-scan-shift``, ``make case-floorplan-check``, ``make case-floorplan-channel``). The top's own placement fails the floorplan check on its utilization, and the channel case moves one SRAM so that a channel is too narrow for rows and too wide to be plain.

The flat analyses (``make flat-analyses``) build a flat layout of both levels' final layouts and check it against both, extract it with coupling, time it with cross-level coupling counted twice for setup and not at all for hold, bound every cross-level glitch against the bar that ``make glitch-bar`` derives from the kit's cells, and solve the flat supply drop with each tile copy's share (specification, Flat analyses). They read the output of both whole sign-off runs and run under ``make signoff``. ``make check-cases-flat`` runs their 16 bad inputs: a tile copy moved by one track, a DEF with an unknown cell, a tile net whose wire differs from its level's, a view whose names the database lacks, a carry-loop false path and the carry loop's coupling raised twentyfold, a model file without the RVT cards, eight glitch inputs (a net over the bar, a net over it only by the coupling beyond the tile's own, no bar, a missing, truncated or unparsable SPEF, a coupling to an unknown node, a load pin without Liberty capacitance), and a tile copy without the top's vias onto its straps. Each fails as it must (run F1).

Release 1.4's bench
-------------------

Release 1.4 kept release 1.3's bench, which is locked, and patched a copy of it (``eco/tb.patch``), written from the interface's section on the decay range error by a writer who did not write the flag's RTL. The model gains the flag's rules once: a transferred beat with a decay above 1020 sets it, a write to STATUS with bit 2 set clears it, a compute reset clears it and a configuration reset does not. The bench feeds every transferred beat to the model and judges every STATUS read against it: set if the model had it set when ``cfg_req`` rose, either value if only beats between the rise of ``cfg_req`` and the rise of ``cfg_ack`` set it, and not yet set by beats after ``cfg_ack``. The list keeps its twelve runs, and three of them gain the flag's tests:

.. list-table::
   :header-rows: 1

   * - Run
     - Tests of STATUS bit 2
   * - ``test=registers``
     - each of the 32 decay fields alone at 1021, 1022 or 1023, cleared and read; a clear with the last bad beat still on ``tok_data``; every register read with the flag set; writes that must leave it set (STATUS with bit 2 clear, bit 2 written to every other address, a read with ``cfg_wdata`` of 4); bits 1 and 2 each cleared alone and both together; a compute reset
   * - ``test=extremes``
     - decays of 1020 and below never set it (1020 with its neighbours, 1023 with one of bits 9 to 2 clear, 0); 1021, 1022 and 1023 alone among 1020s and two bad fields in one beat set it; a bad beat offered but not taken, and left on ``tok_data`` with ``tok_valid`` low, leaves it clear; random traffic with a bad decay in 3% of beats and stalls on both streams, with reads and clears alongside and results bit-exact with the model
   * - ``test=handshake_sweep``
     - a STATUS read in the first ``cfg_clk`` cycle after each reset (compute reset in mid-traffic reads 0, configuration reset alone still reads set, both read 0); a clearing write swept over one bad beat at each ``clk`` edge from 6 before the request to 34 after it, cleared for beats before ``cfg_req`` and set again for beats after ``cfg_ack``; and a sweep at the access edge A, which the bench takes as the interface gives it for simulation (the third ``clk`` edge after the ``cfg_clk`` edge that first samples ``cfg_req``): a read shows a beat at edge n exactly when n is at most A-3, and a clearing write leaves bit 2 set exactly when n is at least A-2, for n from A-6 to A+2

Every other run checks bit 2 as 0 on its STATUS reads, and ``test=workload`` still prints ``FIGURE updates_per_cycle 32.000``. Under ``RTL_CHECKS`` (``make bench-own``) the bench also checks the flag's edges inside the RTL: set at n+2 after a beat at edge n, set winning over a clear at the same edge, zero in reset, and cleared only inside a clearing write. The twelve runs take about 0.75 s in Verilator against 0.6 s before. On release 1.3's RTL the patched bench fails ``test=registers``, ``test=extremes`` and ``test=handshake_sweep``.

``make bench-cases`` adds seven mutants of the flag's logic (``tests/cases/bench/decay_*.patch``), each of which its run must fail:

.. list-table::
   :header-rows: 1

   * - Patch
     - Run
     - Line of the failure
   * - ``decay_limit_1021``
     - ``test=extremes``
     - ``STATUS bit 2 read 0, the model gives 1 after one decay of 1021 among decays of 1020``
   * - ``decay_any_beat`` (no ``write_valid``)
     - ``test=extremes``
     - ``STATUS bit 2 read 1, the model gives 0 after beats whose decays are all 1020 or below``
   * - ``decay_error_unreset``
     - ``test=registers``
     - ``cfg_rdata unknown while cfg_ack is high``
   * - ``decay_clear_stuck``
     - ``test=registers``
     - ``STATUS bit 2 read 1, the model gives 0 after a clear, with the last beat above the range still on tok_data``
   * - ``decay_clear_bit1`` (cleared by bit 1)
     - ``test=registers``
     - as ``decay_clear_stuck``
   * - ``decay_clear_wins``
     - ``test=handshake_sweep``
     - ``STATUS bit 2 read 0 after a clearing write met by a beat above the range taken at clk edge A-2``
   * - ``decay_late_stage`` (set at n+3)
     - ``test=handshake_sweep``
     - ``STATUS bit 2 read 0 with a beat above the range taken at clk edge A-3``

The last two passed every run of the first patched bench, because at the ports their beats fall between the rise of ``cfg_req`` and the rise of ``cfg_ack``, where the port-level rule accepts either outcome, and only the check under ``RTL_CHECKS`` caught them. The interface now gives the access edge, and the sweep at it catches both in the sign-off list. With timing, the synchronizer may take the fourth edge, so the sweep holds for simulation without timing only, which is how the sign-off command runs the bench on RTL and netlists. The sign-off draw of run E42 took no mutant in the flag's logic, and caught 30 of 30 and 20 of 20.

Release 1.5's bench
-------------------

From release 1.5 the RTL holds the flag, and the bench that design.json names is the locked bench with ``bench/tb.patch`` applied to a copy in ``build/bench_src``, which make builds before any run. The patch holds release 1.4's flag tests and the tests of release 1.5's two repairs, written from the interface by a writer who did not write the RTL, and it takes none of the locked bench's checks away. The sign-off list keeps its twelve runs, and two of them gain the new tests, which also run alone:

.. list-table::
   :header-rows: 1

   * - Run
     - Added test
   * - ``test=handshake_sweep`` (alone: ``test=reset_ack``)
     - a register master whose ``cfg_clk`` arrives 60 ps after the engine's and which sees the engine's outputs 200 ps after their edge and 30 ps after ``rst_n``; a write of BLOCK_LEN = 9, a read of it and a write whose ``cfg_req`` is held through the reset, each with ``rst_n`` falling at offsets swept over the ``cfg_clk`` edges around the acknowledge and held 50 ns. The value read after the reset must agree with what the master saw: 64 after a write it saw acknowledged, 9 after one it did not see or still held, and the acknowledge of a request carried out after the reset comes at the fourth edge after the first that samples ``rst_n`` high
   * - ``test=sequence`` (alone: ``test=stop_clear``)
     - BLOCK_LEN 8 and one channel with nonzero states, a CONTROL write of 0x0002 at access edge A, and a block first offered at every edge from A-3 to A+3; then CONTROL = 1 and more blocks. ``tok_ready`` must be low at a block boundary from A+1 until enable returns, no block may start on an enable of 0, and the results must equal the model in which the clear stays pending for the first block after the restart

On release 1.4's RTL ``test=handshake_sweep`` fails with ``the master never saw cfg_ack high before the reset, then BLOCK_LEN read 64, expected 9`` (at rst_n 15 ps after the edge after which the acknowledge rose), and ``test=sequence`` with ``tok_ready high at a block boundary at clk edge A+1, A the access edge of a write of CONTROL.enable 0``. Two bad designs in ``tests/cases/bench`` (``ack_from_reset_level``, which puts back release 1.4's register port, and ``enable_before_write``, which puts back its block start) are caught with the same lines by ``make bench-cases``. ``make bench-locked`` runs the locked bench unchanged with the twelve runs on the RTL. Eleven pass. ``test=extremes`` reads STATUS bits above 1 as 0 and sends decays above 1020, so release 1.4's bit 2 fails it there; that run passes only if every error it prints is such a read.

The register port's first repair, whose ``cfg_ack`` came from a ``cfg_clk`` register that fell at the third edge after ``rst_n`` fell, failed the locked bench's ``test=handshake_sweep`` ("cfg_ack rose while a reset is asserted", "cfg_ack not low while a reset is asserted"), as the requirements ask that no port accept a transfer while the logic behind it is in reset. The second form keeps the locked rule and passes both benches. The skewed master's sweep is a simulation without timing with the delays written in the bench; no timed simulation of the netlist was run.

The four-state reset simulation now also fails on an SRAM enable that is unknown once the compute reset has been released (``tests/cases/reset_x/sram_enable_unreset.patch``, run by ``make check-cases``), which release 1.4's wrappers let through.

Surviving mutants and known weaknesses
--------------------------------------

The mutant bars pass at both levels. The engine's draw catches 30 of 30 mutants and 20 of 20 in control logic, and the tile's 30 of 30 and 16 of 20. The configuration reset synchronizer's first stage without its reset (``u_cfg_reset_sync.stage1``), which survived earlier draws, is now caught by ``test=handshake_sweep``. That variant leaves reset one ``cfg_clk`` edge sooner, so it takes a request at the second edge after ``cfg_rst_n`` rises and raises ``cfg_ack`` at edge 5, before the sixth edge that the first sampling edge and the least latency of the interface give. A write that the register port performs twice (``rtl/engine/register_port.sv``, the request level) is caught by the CHAN_BASE write in ``test=sequence``, because a block that starts between the two performances sends the next block to its own channel. A zero result that rounds to a non-zero word (``rtl/engine/bf16_round.sv``) is caught by the zero coefficients in ``test=extremes``.

* The tile's four survivors are in its idle clock gate enable (``rtl/tile/ssm_tile.sv``, ``tile_enable``). Every variant keeps the enable high while ``chunk_valid`` or any ``stage_valid`` bit is high, so each chunk passes the tile on the same edges as in the design. The clock check of ``make bench-own`` catches all four, but it names the tile's gated clock, so it can't run in sign-off. At the ports they differ as follows.

  * The two that clock the tile in every cycle only load pipeline registers of an empty tile, whose valid bits stay 0.
  * ``~rst_n`` stuck at 0 leaves an empty tile whose reset register is 1 unclocked through a compute reset and until its next chunk, so the tile keeps what it held. From every state that a reset leads to, that is already its reset state. From a power-up state it can be a stale ``carry_valid`` of 1, which the engine's assertion (``tile carry out of step``) catches from the second edge after the reset. Seeds 1014 and 1419 draw that state. In a sweep of this variant over 2,118 seeds with both resets together they were the only failures, and in both the bench's own checks still passed. The ports can't show the variant, because the engine takes ``prod_data`` and ``carry_out`` only when its own sequencer expects them, and the carry register takes the pass's start state before a chunk uses it.
  * ``~rst_n`` inverted gates the tile as stuck at 0 during a reset, but keeps it clocked outside reset. The edge after the tile's reset input rises clears ``stage_valid``, which shifts in the 0 that ``chunk_valid`` holds in reset, and loads ``carry_valid`` with 0. This happens before the engine's assertions first look at the tile and long before a chunk can reach it, so from any start state the variant gives the same port values and assertions as the design. It passes from seeds 1014 and 1419 with all three resets.

* From a random start with ``rst_n`` alone, the register port, which only ``cfg_rst_n`` resets, can hold a request, and the registers carry it out after the compute reset. Seed 65 draws an ignored write, which sets STATUS bit 1, and seed 70 a CONTROL write of 0, which stops new blocks. The interface does not require ``cfg_rst_n`` with ``rst_n`` at power-up, so the bench takes such an access as a request that met the compute reset, and reads every register back after the configuration reset.

Not covered by a test: the tiles' gated clocks and ``scan_out`` in the netlists, and the random starts of ``test=random_start`` in Verilator's RTL runs. BLOCKS wrapping at 65536 is tested only outside the sign-off list.
