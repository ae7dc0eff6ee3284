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
     - mid-block writes, CHAN_BASE and CHAN_COUNT in mid-sequence and a single-channel rotation (R7), a pause then a new CHAN_BASE and a clear in a pause (N1), a clear during a block with saved state (N2), a block started in every other ``clk`` cycle of a CHAN_BASE write, on channels without state, where either order gives the same results
   * - ``test=extremes``
     - every decay at 1020 with inputs at -2048 and +2047 for several blocks, coefficients at -128 and +127, BF16 ties and rounding carries, coefficients at 0, where every result is exactly zero, and decay 1023, where the state wraps as specified
   * - ``test=resets +seed=1``, ``+seed=2``
     - each reset alone in mid-traffic, a block started in the first cycle after reset (R3, R5)
   * - ``test=reset_sweep``
     - reset just before token and result transfers at six points of the cycle (R4)
   * - ``test=handshake_sweep``
     - each reset alone and both together in every ``cfg_clk`` cycle of a register handshake (R4)

All twelve take about 0.5 s of run time in Verilator. The sign-off command's bench, coverage and mutants checks pass at both levels. The gate simulations pass on the synthesized and the routed tile from three random starts and from all ones (run T2).

Own simulations
---------------

``make reset-x`` runs a four-state simulation from an unknown start, holds both resets for their minimum of 40 ns and checks that ``tok_ready``, ``res_valid`` and ``cfg_ack`` (and the tile's ``prod_valid`` and ``carry_valid``) are never unknown after the synchronizers release, on the RTL and on the tile's synthesized netlist. ``make tile-scan-shift`` shifts a walking one and a pseudo-random load through each of the tile's eight chains of the routed netlist and checks length, polarity and one capture cycle. ``make engine-scan-shift`` does the same through the top's 32 chains, with the routed top and tile netlists together. For it the SRAMs are modelled as starting from zero and keeping their last read data (``tests/scan_shift/scan_srams.sv``), because a memory's read data is unknown after shift and a tester masks the registers that capture it. The check then demands known bits from every register after capture.

Flat timing (``make flat-timing``) times the top with both levels' routed netlists and sign-off's parasitics for each corner, each tile copy annotated by its path, in both modes at every corner. It fails on negative setup or hold slack, on a net without parasitics and on any exception that names a pin or cell inside a tile, and it reports the tiles' paths and the carry loop apart. ``make port-clocks`` reports the clock insertion and skew at the token, result and register port registers and at the registers on both sides of the tile edges, against the 50 ps bound of the specification. Both read the output of a whole sign-off run, so they run under ``make signoff`` and not in CI. The port budgets count from the mean clock arrival at the registers, and in flat timing that mean takes in the tiles' registers too. It lies about 8 ps earlier than the top's own mean, so the flat port paths are judged against budgets 8 ps earlier than in sign-off. Paths between registers are not affected. Each check fails on its bad input in ``tests/cases`` (``make check-cases``, ``make check-cases-layout``, ``make case-scan-shift``, ``make case-floorplan-check``, ``make case-floorplan-channel``). The top's own placement fails the floorplan check on its utilization, and the channel case moves one SRAM so that a channel is too narrow for rows and too wide to be plain.

Surviving mutants and known weaknesses
--------------------------------------

The mutant bars pass at both levels. The engine's draw catches 29 of 30 mutants and 20 of 20 in control logic, and the tile's 30 of 30 and 16 of 20. A write that the register port performs twice (``rtl/engine/register_port.sv``, the request level) is caught by the CHAN_BASE write in ``test=sequence``, because a block that starts between the two performances sends the next block to its own channel. A zero result that rounds to a non-zero word (``rtl/engine/bf16_round.sv``) is caught by the zero coefficients in ``test=extremes``. No behaviour of the interface tells the remaining survivors apart from the design.

* The configuration reset synchronizer's first stage without its reset (``u_cfg_reset_sync.stage1``). While ``cfg_rst_n`` is low, the second stage is cleared asynchronously as in the design, and the port is held in its reset state. The only change is that the port leaves reset at the first ``cfg_clk`` edge after ``cfg_rst_n`` rises instead of the second. The acknowledge synchronizer, which the configuration reset does not clear, is low again by the third edge of the reset, because the first edge drops the request level, and the reset lasts at least four edges. So the port starts from the same state with the same inputs, one cycle sooner. A request raised during the reset or in the first cycle after it completes on the same registers, and only its acknowledge comes one cycle earlier. The interface bounds the acknowledge from above (8 ``cfg_clk`` cycles) and names no edge at which the port leaves reset, so no test can fail on it.
* Four in the tile's idle clock gate enable (``rtl/tile/ssm_tile.sv``, ``tile_enable``). Every variant keeps the enable high while ``chunk_valid`` or any ``stage_valid`` bit is high, so each chunk passes the tile on the same edges as in the design. Two variants clock the tile in every cycle, and ``~rst_n`` inverted does so outside reset, which only loads pipeline registers that hold no chunk. ``~rst_n`` stuck at 0, and the inverted term during reset, leave an empty tile unclocked through a compute reset, so the tile never sees it. In every state that a reset leads to, an empty tile already holds what that reset would give it (``stage_valid`` and ``carry_valid`` at 0, ``reset_q`` at 1). The carry register takes the pass's start state before a chunk uses it, and after a compute reset that state is zero from the engine's written flags, so a block on a channel that held state before the reset starts from zero as specified. ``prod_data`` and ``carry_out`` differ only in cycles where the engine's sequencer does not sample them, and the tile's valid outputs reach only the engine's assertions. In simulation, each variant gives the same port values as the design in every cycle of all twelve runs, among them resets in mid-block followed by a block on the same channel and resets of an idle engine with saved states. A power-up state with ``reset_q`` at 1 and an empty pipeline would keep a stale ``carry_valid`` past the first reset, but the bench cannot choose that state and the ports would not show it.

Not covered by a test: BLOCKS wrapping at 65536, a block start inside a write of a clear, BLOCK_LEN or CHAN_COUNT (only CHAN_BASE is tested there), and ``scan_out`` in function mode.
