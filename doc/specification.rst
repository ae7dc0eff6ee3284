Specification
=============

The selective-scan engine computes the state-space recurrence of one SSM channel at a time for the prefill accelerator. Each of its eight tiles holds one state lane. A channel's 16 states run as two passes of eight lanes over a block of up to 256 tokens, four tokens per lane per cycle. The top level buffers the token stream, sums the eight lanes, adds the first pass to the second, rounds to BF16 and keeps every channel's running state between blocks. The inference die carries 32 such engines.

The engine is hardened on ASAP7 at 800 MHz in two levels. ``ssm_tile`` is hardened once and placed eight times as ``u_tile0`` to ``u_tile7``. ``ssm_engine`` is the top level and holds the 11 SRAMs. What you can see at the ports is specified in the interface document, which this page does not repeat.

Arithmetic
----------

Every format is fixed point, and the reference model defines every bit.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - decay ``a``
     - 10-bit unsigned, value a/1024, at most 1020 (capped upstream at 1 - 2^-8)
   * - input term ``u``
     - 12-bit signed integer, entering the state as U = 16u
   * - coefficient ``c``
     - 8-bit signed integer
   * - state ``H``
     - 24-bit signed, 4 fraction bits (the input format plus 8 integer guard bits)
   * - lane product ``y = c*H``
     - 32-bit signed, 4 fraction bits
   * - lane sum, one pass
     - 35-bit signed
   * - result before rounding
     - 36-bit signed, 4 fraction bits

Combination
~~~~~~~~~~~

Each token gives a pair e = (a, 16u). Two pairs combine, the earlier one first, as

   (A1, B1) then (A2, B2) = (floor(A1 A2 / 1024), floor(A2 B1 / 1024) + B2)

Every product truncates toward minus infinity, which is an arithmetic shift of the exact product. Truncation makes the order of combination visible, so the scan tree is fixed. For a chunk of four tokens e0 to e3 it is the two-level work-efficient tree:

.. list-table::
   :header-rows: 1

   * - Prefix
     - Level
     - Combination
   * - P0
     - 
     - e0
   * - P1
     - 1
     - e0 then e1
   * - Q
     - 1
     - e2 then e3
   * - P3
     - 2
     - P1 then Q
   * - P2
     - 2
     - P1 then e2

With H the lane's state before the chunk, the per-token states are H_i = floor(A_Pi H / 1024) + B_Pi for i = 0 to 3, each kept to 24 bits in two's complement. H_3 is the new state, which the carry unit keeps. Each state is multiplied by its coefficient, y_i = c_i H_i, exactly.

The top level sums the eight lanes for each token. On pass 1 (states 0 to 7) the four sums of a chunk are stored. On pass 2 (states 8 to 15) they are added to the stored ones, which gives the 36-bit result R, whose value is R/16. R is rounded to BF16 to nearest, ties to even. The exponent is the position of the leading one of the magnitude of R less 4, plus 127, and the 7 bits below the leading one form the mantissa. A carry out of the rounded mantissa raises the exponent. R = 0 gives +0 (0x0000).

Bounds
~~~~~~

With every decay at 1020, P1 and Q have A = floor(1020 x 1020 / 1024) = 1016, and P3 has A = floor(1016 x 1016 / 1024) = 1008. A decay below 1020 gives a smaller A, so A_P3 is at most 1008. At full-scale inputs (u = -2048 on every token) B_P3 is -130,305, and the state settles at -8,339,520 with per-token states down to -8,339,776. At u = +2047 the extremes are +8,335,361 and +8,335,616. Both lie within the 24-bit range of ±8,388,608, so the state cannot overflow. The product is at most 128 x 8,339,776 in magnitude, under 2^30, the sum of eight lanes under 2^33 and the sum of 16 under 2^34, so the 32, 35 and 36-bit widths hold with a bit to spare. The magnitude of R is below 2^35, so no BF16 result overflows, and the smallest nonzero value 2^-4 is normal.

A decay above 1020 is outside the specification. The state then wraps in two's complement, and the model does the same.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - token feeder
     - top
     - registers the 960-bit stream under its pins and writes one bank of chunk buffers, one chunk for every lane each cycle
   * - scan sequencer
     - top
     - bank states, pass and block counters, channel rotation, carry reads and writes, written flags, output credits
   * - chunk reader
     - top
     - reads a full bank, one chunk a cycle, and pipelines 120 bits to each tile along the spine
   * - scan tree
     - tile
     - two levels of combination
   * - carry unit
     - tile
     - decay recoding, then the single-cycle multiply-add loop
   * - state expansion
     - tile
     - three more multiply-adds for tokens 0 to 2, then four coefficient multiplies
   * - lane sum
     - top
     - sums tile pairs in each column, then across columns
   * - partial store
     - top
     - first-pass store and second-pass add, at one pipeline stage for both
   * - rounding
     - top
     - 36-bit fixed point to BF16
   * - result FIFO
     - top
     - FIFO with credits, 64-bit valid/ready stream
   * - register port
     - top
     - configuration-clock side, request/acknowledge crossing, registers

The carry loop
~~~~~~~~~~~~~~

The carry unit folds a chunk into the lane's state every cycle, H' = floor(A_P3 H / 1024) + B_P3. This is a 10 by 24 multiply-add that closes on its own register, and it must fit one cycle in all eight tiles under the SLVT cap. It stays single-cycle because a lane takes a channel's chunks back to back, and interleaving channels to hide a longer loop would multiply the buffers.

The decay A_P3 is recoded to radix-4 signed digits one stage earlier (modified Booth, as in "Non Redundant Radix-4 Signed Digit encoding DSP Accelerator", section II, or the non-redundant form of its section IV), so the loop holds only partial-product selection, a carry-save tree and one carry-propagate adder. The addend enters the tree as B x 1024, so no second adder follows. The register is clocked through its own clock gate rather than held by a feedback multiplexer. A pass's starting state is loaded through a two-input select at the register's input, which is the only multiplexer in the loop. The register loads the starting state in the cycle before the first chunk of a pass reaches it. ``carry_out`` is taken from the multiply-add result ahead of that select, so the last chunk's state is saved even when the next pass loads at once. The loop has no timing exception.

Pipeline and latency
--------------------

A chunk's results must leave the engine at most 24 cycles after its buffer read. The planned stages are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - buffer read
     - 1
   * - spine register
     - 1
   * - tile: input, two scan levels, recode, carry, two expansion, two coefficient multiply, output
     - 10
   * - lane sum
     - 3
   * - partial store or add
     - 2
   * - rounding
     - 2
   * - back west along the spine
     - 2
   * - FIFO
     - 1
   * - total
     - 22

The two spare cycles are the only slack, so a further top-level stage must come out of the tile. Every multiply may take two stages except the carry loop. The measured figures are in the integration notes.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - ``u_chunk_a0`` to ``u_chunk_a3``, ``u_chunk_b0`` to ``u_chunk_b3``
     - fakeram7_64x256
     - chunk buffers. Bank A holds pass 1 and bank B pass 2. Macro k holds lanes 2k (bits 119 to 0) and 2k+1 (bits 239 to 120), and the word is the beat's index in its pass
   * - ``u_partial``
     - fakeram7_64x256
     - pass-1 sums, four 35-bit values per beat at bits 35t+34 to 35t
   * - ``u_carry_lo``, ``u_carry_hi``
     - fakeram_256x128, fakeram_256x64
     - carry states. The word is {channel[6:0], pass}, lane l is at bits 24l+23 to 24l of the 192-bit word, ``u_carry_lo`` holds bits 127 to 0

Every macro sits behind a wrapper (``sram_64x256``, ``sram_256x128``, ``sram_256x64``), and the project has its own behavioural model of each macro, because fakeram7_64x256 ships only an empty stub. Every macro is single-port, and the wrapper fails in simulation on a read and a write in one cycle. Unused write-data bits are tied low. The Liberty views of the macros are typical only, so their paths carry a 10% derate, and figures that rest on them are estimates.

Access schedule
~~~~~~~~~~~~~~~

A bank is written by the feeder or read by the chunk reader, never both in one cycle. Beat j of a pass is accepted at edge j into the feeder's register and written at edge j+1. The reader reads beat 0 at the edge after the bank's last write and one beat a cycle after that. The feeder can accept beat 0 of the next pass for a bank at the edge at which the bank's last read is issued, because its write lands one edge later. Reads of bank A and bank B then follow each other without a gap, and the engine takes one beat every cycle, which gives the 32 updates a cycle that the workload measures.

Pass-2 reads are issued only against free entries of the result FIFO (credits), so the tiles never stall and have no stall input. The FIFO covers the whole credit loop, from the read through the FIFO write and the pop to the credit seen again at the issue logic, 26 cycles once ``res_ready`` is registered at the west edge. It has 26 entries of 64 bits (``TILE_LATENCY + 16``), one for each cycle of that loop. A deeper FIFO would leave its extra entries filled for good after a stall, and every later result would then wait in them beyond the 24-cycle limit. When ``res_ready`` falls, issue stops, the full bank waits, and ``tok_ready`` falls once the other bank is full.

The partial store and the pass-2 read of the same word happen at the same pipeline stage, so one access a cycle suffices and the pass-1 write of word k always comes before the pass-2 read of word k.

Carry states
~~~~~~~~~~~~

Each pass reads its carry word in the same cycle as its beat-0 chunk read. The block's channel is known by then, because the feeder recorded it when the block started. A carry write always wins a cycle over a read, and the pass start then moves one cycle later. A pass does not read its word while the carry write of the pass two before it is still outstanding, and waits. This can only happen at small BLOCK_LEN, and it removes any need to forward a write to a read.

Each carry word has a written flag, 256 flip-flops in all. A compute reset and a taken clear zero every flag, and a word whose flag is 0 reads as zero, so the first block of every channel after reset starts from zero. A block that took a pending clear waits, before its pass-1 carry read, until every earlier carry write has completed, and then zeroes all flags in one cycle.

Sequencing
----------

Blocks arrive as pass 1 (states 0 to 7) followed by pass 2 (states 8 to 15), each BLOCK_LEN beats. At its first beat a block samples BLOCK_LEN, its channel and a pending clear. The register map, the rotation rule and when a write takes effect are given in the interface document.

Decay range flag
~~~~~~~~~~~~~~~~

From release 1.4, STATUS bit 2 records a token beat with a decay above 1020 (Interface, Decay range error). It takes two register stages after the token registers, both in the top level:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Unit
     - Next value
   * - n
     - ``write_data``, ``write_valid``
     - token feeder
     - the beat transferred at this edge, and 1 for a transfer (release 1.3's registers)
   * - n+1
     - ``decay_high``
     - token feeder
     - ``write_valid`` and any of the 32 decay fields of ``write_data`` above 1020
   * - n+2
     - ``decay_error``
     - register file
     - ``decay_high``, or its own value unless a write to STATUS with bit 2 set is performed at this edge

A field is above 1020 when its bits 9 to 2 are all 1 and bit 0 or 1 is 1. Each of the 32 comparisons takes a few gates beside the token registers of its field, and a 32-input OR tree joins them ahead of ``decay_high``, whose path has the whole cycle. ``decay_error`` is read as STATUS bit 2 through the read data register, so a read performed at edge n+3 or later returns it. Setting has priority over clearing at edge n+2, so a beat is never lost to a write in the same cycle. ``decay_error`` takes the compute reset. ``decay_high`` needs none, because it follows ``write_valid``, which is cleared in the first cycle of reset.

``decay_high`` lies among the token registers and hangs on a leaf of the token branch of the clock tree. It is not a port register, since no port reaches it without a register between. ``decay_error`` lies beside the register file and hangs on a leaf of the register tree. The path between them (``decay_high``'s clock to output, the wire to the register file and the set gate) crosses from the token branch to the register tree, which lags it, so its hold need grows by the token branch's lead over the registers' mean, up to sign-off's 62.5 ps bound, and by the register tree's own lag behind that mean. The wire from the feed strip to the register file gives most of that, and the hold repair on the routed database adds a delay cell where it does not. Both are scan flip-flops in the top's chains, ``decay_high`` among the token registers of its chain and ``decay_error`` among the register tree's, so that no link runs from the token branch into the register tree (Scan).

The 320 decay bits of ``write_data`` also drive the chunk macros' write data, whose hold the SRAMs' lead over the token branch provides (Clock tree). A comparison adds one gate input to each of those nets.

Chunk length
~~~~~~~~~~~~

The chunk length is the sizing parameter (``CHUNK_LEN`` in the package), planned at 4 and accepted at 2 or 4, since 256 must divide by it. Stream width and throughput follow it. The design is built at 4. At 2 a pass of 256 tokens has 128 chunks, so two chunks share a macro word, each macro is accessed every other cycle, BLOCK_LEN runs from 16 to 128, and the throughput is 16 updates a cycle. That variant would be reviewed again before it is built, and the RTL accepts only 4.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.25 ns (10 ns in shift)
     - everything but the register port's own side
   * - ``cfg_clk``
     - 10 ns
     - register port, asynchronous to ``clk``

The compute clock runs at 800 MHz, an eighth of the die's HBM3 pin rate.

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through a two-flop synchronizer of their own domain (``reset_sync``). All other flip-flops reset synchronously, because ASAP7's scan flip-flops have no asynchronous reset. A synchronous reset acts only at the next edge, so ``tok_ready`` and ``res_valid`` are also gated by the asynchronously asserted output of the compute reset synchronizer, and no transfer completes at the edge where reset begins. A second synchronizer brings the compute reset into the ``cfg_clk`` domain with asynchronous assertion and drops ``cfg_ack`` at once, so that no access is acknowledged while the registers are in reset. The handshake itself sees the reset through a plain two-flop synchronizer (``sync_bit``, with no reset of its own, so that it follows ``rst_n`` through a configuration reset), so that none of its decisions reads a level that a reset changes at an arbitrary instant. Once that synchronizer shows the reset, the port clears its acknowledge state and holds the acknowledge synchronizer low, and a request that ``cfg_req`` still holds is raised again and carried out after the reset, on the reset values. A master that saw ``cfg_ack`` high has dropped ``cfg_req`` by then, so its access is not repeated. A reset of the configuration domain alone leaves the registers as they are, and the handshake can complete the next request. Each reset must last at least 40 ns and at least four ``cfg_clk`` cycles, so that the register port's synchronizer samples a compute reset cleanly at least once in every phase and the handshake levels on both sides are cleared.

The register port crosses by a four-phase handshake. The request and acknowledge levels pass through two-flop synchronizers (``sync_bit``), and address, write data and read data are held stable while they are qualified by the synchronized levels. Every crossing and each asynchronous reset input is bounded by ``set_max_delay -ignore_clock_latency`` of at most 1.25 ns, with ``set_false_path -hold``.

The engine has two modes, ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz, ``test_mode`` is 1 and ``scan_en`` is left free, so that shift and capture are both timed. In ``func``, ``scan_en`` and ``test_mode`` are 0 by case analysis.

Clock gating
~~~~~~~~~~~~

Each tile gates its own clock when idle, through a clock gate (``clock_gate``, an ICG cell whose test enable is ``scan_en``) at the tile's clock root. The gate is enabled while any chunk is in the tile or arriving, while the tile's reset input is asserted, and while the tile's reset register differs from its input. Without the reset terms the synchronous-reset flip-flops would never see an edge during reset, and a stale reset register would clear the first chunk after it. A second gate enables the carry register.

Clock tree
~~~~~~~~~~

The top's tree starts near the middle of the spine and reaches the eight tile clock pins, the SRAMs and the top's registers. The tiles' timing views give their own insertion delay, and the top's tree is balanced to it. The SRAMs need 50 ps of hold on every input, so their clock pins are disconnected before the tree is built and joined afterwards to a branch nearer the root, where they are clocked slightly before the registers that drive them. This moves margin from the SRAM input setup paths to their hold paths, and the read paths, which then launch earlier, gain it back. Delaying the SRAM clock instead would add its delay to every hold requirement.

The token port's registers (the 1,009 flip-flops that ``tok_valid`` and ``tok_data`` reach and those that drive ``tok_ready``, without the reset synchronizers) hang on a third branch of their own from the root, built balanced from strong buffers only. The token inputs' least delay is 0 from the registers' mean arrival, so a token register that lags the mean needs hold buffers on its input: on the register tree they lagged it by about 23 ps at the slow corner, which took 4,451 buffers. Release 1.0 hung them on the SRAMs' branch. On the fourth outline the far SRAMs arrive 13 to 14 ps after the earliest token register on that branch, so no step of the root delay gave the SRAMs their lead with the token registers inside the bound below, and sign-off read the token lead 12.7 ps above the flow's estimate, 68.0 ps (run E18). With a branch of their own the two leads are set apart. The register tree is delayed at its root, one buffer (about 14 ps) at a time, until the latest SRAM leads the registers' mean by at least 40 ps at the slow corner. The token branch is then delayed at its own root until its earliest register leads that mean by at most 42 ps, and the clock step stops with an error when the SRAMs' lead is under 40 ps or the token lead lies outside 20 to 42 ps. Both leads are taken on the placement's wires. The global route step reports the token lead but does not bound it, because its estimate moved from 18.2 ps to 66.9 ps across the repair there while sign-off read 40.5 ps on the same layout (run E20).

The registers' mean is the mean clock arrival over every register of the clock, as sign-off takes it, with the late arrival less its 5% derate. The port budgets count from it, so each token input's least delay of 0 and each token output's budget refer to that mean and not to the token branch's own. That mean counts the token branch's registers too, so the register tree's own mean lies a few picoseconds after it. Flat timing's port clock bound compares registers within each group and does not use it. Only the earliest token register is bounded. The branch spreads by a few picoseconds, so its latest register may lead the mean by less than 20 ps, and the hold repair buffers any token input that then misses hold.

The token branch's registers also drive the chunk macros' write data, addresses and enables, and the SRAMs need 50 ps of hold on each of them, so the SRAMs must lead the token branch as well as the registers' mean. After the token branch is delayed, the clock step delays the register tree by one more buffer, and the token branch after it, until the latest SRAM leads the earliest token register by at least 25 ps at the slow corner on the placement's wires, and it stops with an error where four buffers at the register tree's root do not give that. At the fast corner the leads are about half. In release 1.1 nothing bounded this lead: it was 7.9 ps at the clock step of E27, and without hold buffers sign-off read 1,107 write inputs within 8 ps of the SRAMs' hold need at the fast corner (30 of them under it). With the bound (37.7 ps in run E28) the worst of them read 13.2 ps. In release 1.2 (run E41) the clock step took three buffers at the register tree's root and two at the token branch's, and the SRAMs led the token branch by 37.1 ps. The extra delay at the register tree's root costs the SRAM input paths as much setup, which kept more than 100 ps at the slow corner in E27.

Hold is repaired once, on the routed database, against the layout flow's own extraction, with a margin of 8 ps: that extraction's largest optimism against sign-off's at an endpoint (5.0 ps on E27's layout without its hold buffers) and the 3.1 ps by which flat timing with the tiles read the worst hold below sign-off's in E27. The rounds stop once the worst hold is within 1 ps of the margin. Earlier estimates are not repaired against, because at an endpoint the placement's estimate lay from 17 ps below to 15 ps above sign-off's and the global routes' from 34 ps below to 25 ps above. The repair pads only the endpoints that miss the margin: left to pad those that met it narrowly as well, one round added 1,097 buffers where 24 endpoints lay under the margin (record engine-11). The port budgets count from the register nearest the mean when the constraints are read, so the routed repair reads them again after each extraction. Read before it, they counted from a register 14 ps after the mean at the fast corner, and the token inputs' hold read 13 ps better than sign-off's (run E28). The setup repair on the global routes may still add hold buffers where its own changes create hold misses; capped at none, it added 100 in E41.

The token branch leads the mean by only 10 to 22 ps at the fast corner, and 433 of the 960 token data inputs came within 8 ps of their hold need in E27. The routed repair therefore first makes the port buffer of each token data input within the margin the smallest of the kit's delay cells (HB1xp67 to HB4xp67) that clears it, which adds up to about 40 ps and no cell. These inputs keep about 480 ps of setup slack at the slow corner. In E41, 510 of the 960 port buffers became delay cells (293 HB1xp67, 165 HB2xp67 and 52 HB3xp67). The delay cells are otherwise barred, with the other cells under unit drive, and only the routed hold repair may use them: at the fast corner HB4xp67 gives about 34 ps for the area of a BUFx4 (18 ps), but its weak drive would serve the repairs for slew and setup worse than a buffer.

Release 1.1 repaired hold at the clock step, on the global routes and on the routed database, each with a 10 ps margin, and E27 holds 5,859 hold buffers, 3,076 from the clock step, 2,382 from the global routes and 401 from the routed repair. With every one of them taken out of its final layout, sign-off finds 333 endpoints that miss hold at the fast corner, by up to 24.7 ps, and 85 at the slow corner, by up to 39.1 ps (record engine-11). The rules above follow from four causes that the account of E27 showed:

* The estimates that the first two repairs used are far from sign-off's, as given above. On the global routes alone the repair saw 1,807 write inputs of the chunk SRAMs miss hold, against 30 in sign-off, and 8 tile outputs, against none.
* Nothing bounded the SRAMs' lead over the token branch.
* The scan chains were stitched by location across both branches. In 93 links a token register drove a register-tree flip-flop, which the token branch's lead put up to 39 ps under its hold need. A link the other way gains that lead, so each chain now takes the register tree's flip-flops of its strip first and the token registers after them (Scan).
* The token branch's small lead left the token inputs near their hold need, and the repair padded endpoints that met its margin.

Release 1.2's top (E41) holds 135 hold buffers, 100 from the setup repair on the global routes and 35 from the routed repair, and sign-off reads its hold at +7.1 ps (record engine-12).

Three bounds apply to the port registers' clock, and each is checked on its own. Sign-off holds every port register within 5% of the period (62.5 ps) of the registers' mean at each corner. The clock step's window of 20 to 42 ps on the placement lies under it, with room for the 11 to 13 ps by which sign-off's extracted tree has read the token lead above the flow's estimate (runs E18 and E22). The project's own bound, in flat timing, is 50 ps of skew among the registers of each port group and across the tile edge (Targets). A layout can meet one of these and miss another, so all three must pass.

Scan
~~~~

Scan is full. Every flip-flop except the reset synchronizers' is on a chain. Plain flip-flops are swapped for scan flip-flops after the floorplan, and chains are stitched by location after global placement. In each chain's strip the register tree's flip-flops come first, up the west half and down the east half, then the token port's registers in the same way, so that the only link between the branches runs from the register tree into the token branch, whose clock leads it (Clock tree). No chain ends on a synchronizer's first stage. The scan outputs' least delay is 0 from the registers' mean in function mode, as for the other output ports. Each tile has eight chains, and the top joins them with its own flip-flops into 32 chains at the top-level ports, each of at most about 1,000 flip-flops.

The tiles are hardened, so their scan pins must be wired the same way in the RTL and in the layout. The top's RTL therefore joins them: port ``scan_in[p]`` drives chain ``k`` of the lower tile in column ``c`` (lane ``2c+1``), whose output drives chain ``k`` of the upper tile (lane ``2c``), where ``8c + k`` is ``p`` below port 16 and ``p - 1`` above it. Port 16 carries the ``cfg_clk`` flip-flops alone, so that no chain changes clock, and the pair left over (column 3, chain 7) follows the pair of column 3, chain 6 on port 31. Layout continues each chain from its upper tile through the top's own flip-flops to ``scan_out[p]``. The top's scan outputs are tied low in the RTL and listed as inserted.

Floorplan
---------

Both outlines are derived from the synthesized netlists and the macro sizes. The plan's first cut assumed 24,000 cells a tile. The RTL gives 8,942 cells and 1,613 registers a tile, which no chunk length brings nearer, so the tile is smaller than planned and the top is laid out again around it.

Tile
~~~~

With every register as its scan twin the tile's cells take 1,449 um2, which at 58% utilization needs a core of 2,499 um2. A core width of 36.72 um keeps four tiles side by side in the top's west block, and the rows are rounded down, since the utilization is a floor: the core is 36.72 x 68.04 um in 252 rows and the die 37.80 x 70.20 um (2,653.6 um2) with 1.08 um margins north and south and 0.54 um east and west. Every signal pin is on M5 along the north edge at 0.096 um pitch: the chunk stream and carry load at the west end, clock, reset and scan in the middle, and the lane outputs at the east end, each bus in bit order from west to east. The tile routes its signals on M2 to M5. Rails on M1 and M2 follow the rows, M5 straps run north to south at 1.8 um pitch and M6 straps east to west at 1.35 um pitch. The M6 straps are the tile's supply pins, and the top routes its own signals on M6 between them. The tile drops 0.077% on VDD and 0.068% on VSS (run T9), far within its 1%; the pitch stays at 1.35 um, because the top routes over it and the tile's drop does not ask for a wider one. Release 1.0's tile was 43.20 x 61.56 um with signals up to M6.

Top level
~~~~~~~~~

The top is an L: the die rectangle less its north-east notch, where the discretization block sits. The notch takes 40% of the die's width and 64.26 um of its 161.19 um height (39.9%, set by the rows above the SRAM stack). The notch's lower edge must lie above the two rows of chunk macros that stand under it: two rows of 64x256 macros (46.8 um each, 1.1 um apart) need 96.9 um, which sets the notch's lower edge at 96.93 um. The west block holds two rows of tiles (37.80 x 70.20 um each) with the spine between them, and the spine is raised until the macro rows fit under the notch, which makes it 18.63 um and the die 161.19 um high. The width follows from the four tile columns, the macro columns and their channels: 378.864 um, with the notch from x = 227.340 um. The die is 51,332 um2 (61,069 um2 bounding box) against the plan's 67,032 and release 1.0's 53,738.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - west column
     - x 1.3 to 34.5
     - ``u_partial`` (R180) at the top and ``u_carry_lo`` (MY) below. The partial store, rounding and result FIFO sit at the spine's west end beside them and the result pins
   * - west block
     - x 39.1 to 193.6
     - four columns of tiles 1.1 um apart, lanes 2k in the upper row (MX, from y = 89.91 um) and 2k+1 in the lower row (R0, from y = 1.08 um), all facing the spine
   * - spine
     - y 71.3 to 89.9
     - chunk-data feed registers beside the tile pins they drive, lane sums, carry distribution, rounding; a plain strip of 2.70 um along its middle (y 79.38 to 82.08 um) holds no rows
   * - spine's east end
     - x 193.6 to 227.3, above the spine
     - ``u_carry_hi`` (R0) at x = 198.7 um, with a plain channel of 5.0 um beside the east tiles
   * - feed zone
     - x 193.6 to 377.8, y 1.1 to 95.8
     - a plain mouth of 11.6 um where the chunk data enters the spine, then the eight chunk macros as four columns of two (MY, R0, MY, R0 from x = 205.2, 259.2, 293.8 and 343.4 um), bank pairs facing each other across shared pin channels, the first channel with a plain pin strip of 4.32 um (x 239.53 to 243.85 um) beside its west macros' pins; the capture and feeder registers in those channels and under the token pins, and the carry words' written flags in the first channel's upper half, where global placement starts them

The lane sums therefore flow west along the spine to the partial macro, and the rounded results leave at the west edge a short way from it, while the chunk data flows west from the feed zone. Every macro stands upright (R0, MY, MX or R180). ASAP7's gates and fins run one way on the whole die, so a macro turned 90 degrees could not be built, although its abstract would pass placement, DRC and LVS. That is why the plan's carry macros along the spine were moved. Plain channels are at most 12 um wide, and rows narrower than 14 um beside a macro are dropped, because they would get no tap.

Token pins lie along the notch's lower edge in lane order, each lane's 120 data bits in about 5 um with half of them on M5 and half on M7. Lanes 0 to 3 lie over the first pair channel and its pin strip (x 238.8 to 258.7 um) and lanes 4 to 7 over the second channel (x 325.1 to 345.1 um), overhanging its macros by up to 1.9 um. The result pins are on the west edge at the spine. The register port, clocks, resets and scan pins are on the south edge. The tile routes its signals on M2 to M5 and keeps M6 for its supply straps, which are its supply pins, so the top routes over the tiles on M6 between those straps. The top routes signals on M2 to M7. Its supply runs on the M1 and M2 rails, M5 straps at 5.4 um pitch, M6 straps at 10.8 um pitch that stay off the tiles, M7 straps at 5.4 um pitch and a mesh on M8 and M9 at 5.4 um pitch, with macro grids over the SRAMs' M4 supply pins and connections to the tiles' M6 straps. The cut budget counts the tracks that these straps leave.

The top's utilization is the top's own placed cells over the rows that remain once the rows are cut around tiles and macros and every piece under 14 um is dropped, that is the core less tiles, macros, keep-outs and plain channels. The target is 52%. Release 1.0's outline (396.144 x 161.460 um, tiles of 43.20 x 61.56 um and a spine of 36 um) reached only 35.4% at placement, because the spine's height was set by the nets that run along it. Three outlines that took rows out of the spine failed global routing (records engine-05 and engine-07): a taller tile (E6, 51.4% at placement), plain channels along the tile rows' outer edges (E10, 57.4%), and the present tile with the top routing over it on M6 (E11, 52.6%), which moved the overflow to the notch margin at the first pair channel's upper end. The fourth outline, built from the cut budget below, holds the tiles' feed registers beside their pins in the spine during global placement and widens the first pair channel by the plain pin strip (record engine-08). It places at 53.4% and routes with no overflow; release 1.1 uses it, and its routed utilization is given with the release run in the README.

The bumps lie on a 50 um grid for each rail, VSS at the engine's origin and VDD half a pitch away in both axes. Every M9 strap under a bump is a feed point, and a bump that overhangs the die's edge or the notch feeds the ends of the straps under it. The floorplan writes the feed points for its outline, and the sign-off settings carry them.

Cut budget
~~~~~~~~~~

Each cut is a line across which a group of signals must pass. A signal is one net with its buffers and inverters followed through, counted by the cells and pins at its ends, and it crosses a line when its ends lie on both sides within the line's span. Tracks are those of each layer that crosses the line, less those under an obstruction, pin or supply shape of that layer with its spacing, and the router keeps 25% of each layer (10% of M6) for the detailed router. The lines over the macro columns run from the die's south edge to the notch, and those at the tile columns from the south edge to the north edge, so no signal between their sides can avoid them. Over the macros only M6 crosses a vertical line, with M2 and M4 in the 1.1 um above them. The channel lines count only the signals whose every end lies within the channel and its two macro columns, because the others can climb over the macros on M5 and M7. The line across the feed zone is open at the tiles' east edge, where a signal can also rise on M7 over the lower tiles. The figures come from ``make engine-cut-budget`` on the placed database: E11's outline placed again at four threads (52.6%, as in E11) and run E18 of the fourth outline, which holds the tiles' feed registers beside their pins in the spine and widens the first pair channel by a plain pin strip of 4.32 um (record engine-08).

.. list-table::
   :header-rows: 1

   * - Cut
     - Signals that must cross it
     - Free tracks after the reserve (E18)
     - E11 signals (use)
     - E18 signals (use)
   * - first macro column (``u_chunk_a0``, ``u_chunk_a1``)
     - all 960 chunk-data bits to the spine, bank addresses and enables, the feeders' control
     - 1,389 (M6 1,419 free before the reserve, M2 and M4 only above the macros)
     - 1,044 (75%)
     - 1,079 (78%)
   * - second and third macro columns
     - the second channel's 480 chunk-data bits, bank selection for its four macros
     - 1,389
     - 531 (38%)
     - 514 (37%)
   * - first pair channel, between the macro rows
     - lanes 2 and 3 token bits (240) to the lower write band, bank selection of the lower macros
     - 914 (M3, M5, M7, pin strip included)
     - 445 (61%)
     - 290 (32%)
   * - first pair channel, above the upper read band
     - lanes 0 to 3 token bits (480), less those of lanes 0 and 1 already at their write band
     - 912
     - 445 (61%)
     - 328 (36%)
   * - second pair channel, between the rows and above the upper read band
     - lanes 4 to 7 as above
     - 724 and 723
     - 402 and 429 (55%, 59%)
     - 279 and 371 (39%, 51%)
   * - feed zone west of the second macro column, above the upper read band
     - the chunk data rising to the spine and the tokens falling
     - 2,197 (M3 beside the macros, M5 and M7 over them)
     - 1,072 (53%)
     - 1,164 (53%)
   * - spine entrance at the east tile column
     - the chunk data, carry words and bank control entering the west block
     - 1,856 (M6 over the tiles between their straps, M2 to M6 in the spine)
     - 1,206 (65%)
     - 1,181 (64%)
   * - along the spine, at the tile columns' west edges
     - chunk data of the lanes further west, lane products and carry words going west
     - 1,856
     - 736 to 1,012 (40 to 55%)
     - 761 to 1,064 (41 to 57%)
   * - notch margin above the first macro column (part of the first macro column's cut)
     - signals between the spine's east end and the feed zone that take the 1.1 um above the macros
     - 55
     - 160 (290%)
     - 67 (121%)

Every closed cut lies within 78% of its tracks in both outlines. What E11 lacked was not a cut's total but where the signals met it: with the feed registers at the first channel's upper end, 160 signals sought the 55 tracks of the notch margin and overflowed there, while M6 over the macro column below stayed a quarter empty. The margin is no cut of its own, because a signal that the line counts there can cross the macro column lower down on M6, and the 67 that E18 counts there routed without overflow.

Each macro column leaves M6 free to the chunk data, and the SRAMs leave M5 to M7 free above them. The token pins feed the channel below them, so the first channel carries lanes 0 to 3 and the second lanes 4 to 7, each only its own macros' data. Bank addresses, enables and the capture select reach both channels and cross the first macro column (16 to 20 signals).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - corners
     - SS 0.63 V 100 C for setup, FF for hold too, TT for power
   * - uncertainty
     - setup 40 ps on ``clk`` and 300 ps on ``cfg_clk``, hold 8 ps
   * - derate
     - 5% early and late on cells and nets, 10% on the SRAMs
   * - port budgets
     - token stream 440 ps, results 625 ps, register port 4.5 ns, scan 5 ns in shift
   * - cells
     - tile 24,000, top 14,000 of its own, about 206,000 placed in all
   * - SLVT
     - at most 25% of cells in each level
   * - utilization
     - 58% in the tile, 52% for the top's logic among the macros
   * - plain channels
     - at most 12 um
   * - metal
     - tile M1 to M6, top M1 to M7 for signals with M8 and M9 for power (the tile's signals stay on M2 to M5, so that the top routes over it on M6)
   * - static IR drop
     - 3% a rail in all, shared as 1% in a tile and 2% at the top, each SRAM counted at 2 mW
   * - latency
     - a chunk's results leave at most 24 cycles after its buffer read
   * - throughput
     - 32 state-token updates a cycle after the first block's fill (``FIGURE updates_per_cycle``)
   * - flat timing
     - setup and hold slack at least 0 in both modes at every corner, with the tiles' netlists and parasitics, and no exception on a path inside a tile
   * - flat timing with cross-level coupling
     - as flat timing, on the flat layout's own extraction with cross-level coupling counted twice for setup and not at all for hold on data and launch clock paths, and each capture clock pin's shift between the two added to its uncertainty (Flat analyses)
   * - glitch across the levels
     - charge-sharing bound at FF at most 24% of VDD on every net with cross-level coupling
   * - flat static drop
     - 3% a rail over the flat layout, and each tile copy's share from the top's vias to its cells within 1%
   * - clock at port registers
     - in flat timing, at most 50 ps of skew among the registers of each port group and among the tiles' edge registers, and at most 50 ps between the mean insertion of the tiles' edge registers and of the top's registers across the tile edge

The 50 ps bound on port register skew holds the registers of each port group within 50 ps of one another in flat timing, and it is a little more than the spread of the tiles' insertion delay in one tree (18 ps) and of a leaf level of the top's tree. The bound against the mean, from which the token and result budgets count, is sign-off's 62.5 ps, which the token branch's lead must meet (Clock tree).

Flat analyses
-------------

Each level is signed off alone: the tile from its own extraction, and the top from its own with the tile as its abstract and Liberty view. Three effects therefore fall in neither run. The top's signal wires on M6 and M7 couple to the tile's wires under them, which changes the delay of both and can put a glitch on either. The top's drop analysis feeds each tile at every M6 strap, and the tile's takes every strap as ideal, so the drop along a tile's straps between the top's vias onto them is in neither share. The project analyses these three on a flat layout of the release, beside its flat timing, and ``make signoff`` runs them.

Flat layout
~~~~~~~~~~~

``make flat-layout`` places each tile copy's routed layout (the tile's final DEF) in the top's final DEF at the copy's origin and orientation, and writes the result to ``build/flat/``. The copies' cells and nets are named ``u_tileN/`` followed by the tile's own name, as in flat timing's netlist. A tile net on a tile pin joins the top's net on that pin and takes its name, and the tile's supply nets join the top's. The script then checks the result against both levels: every instance, net, wire segment, via and supply shape of each copy, every connected tile pin touched by the wires of both levels, and every top via onto a tile's M6 strap landing on the copy's strap of the same net. A copy moved by one track fails it.

Coupling across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat layout is extracted with the kit's extraction rules and via resistances, which sign-off's extraction reads too. The rules hold one process corner, so one extraction serves SS, TT and FF, as it does in sign-off. A coupling capacitor is cross-level when its two nets lie in different levels or in different tile copies. A tile net that joined a top net counts as the top's, so its coupling with the nets of its own copy counts as cross-level too, which can only make a data path slower for setup and faster for hold than it is.

Flat timing with coupling (``make flat-crosstalk``) grounds every coupling capacitor at both ends. On data paths and launch clock paths, cross-level coupling counts twice for setup, as if every aggressor switched against the victim, and not at all for hold, as if every aggressor switched with the victim. On a capture clock path those views would give slack back, so each capture clock pin's uncertainty takes in how far its clock moves between them: for setup, its early arrival with the coupling counted twice less that without it, and for hold, its late arrival with the coupling counted twice less that without it. The tiles' leaf clock nets carry up to 0.78 fF of cross-level coupling, and the largest such bound is 2.6 ps. It covers the whole capture clock path, the part shared with the launch clock too, so it errs on the safe side for hold. Port budgets count from flat timing's reference register and its arrival for the same mode and corner, in each of the session's scenes. Coupling within one level counts once, as sign-off's timing counts it. The targets are those of flat timing: setup and hold slack at least 0 in both modes at every corner, and the carry loop with no exception. The views come from an extraction that keeps every coupling capacitor. Sign-off's extraction drops the couplings under 0.1 fF, 1.4% of the top's capacitance, so a second extraction at that threshold serves only to compare the flat layout's nets with each level's own extraction.

Glitch bar
~~~~~~~~~~

A glitch on a net held by its driver peaks below the charge-sharing bound VDD x Cc / C, where Cc is the net's cross-level coupling and C its total capacitance: wire, coupling and the input capacitance of its load pins at FF (the lesser of rise and fall). Coupling between a copy's net and a top net that took in a tile port wire counts only where it exceeds the tile's own coupling between the same two tile nets, because that part is the same wires at the same spacing inside the tile.

The bar comes from the kit's cells at the fast corner (0.77 V, 0 C). DC sweeps in ngspice of INVx1 and of the data input of the SDFH scan flip-flops (clock low, scan enable low), in RVT, LVT and SLVT, give the input voltages where the gain is -1 (``make glitch-bar``). The smallest noise margin is the SLVT flip-flop's low margin, 185.4 mV, or 24.08% of VDD, so the bar is 24% of VDD. The inverters alone would give 27%. A DC margin leaves out a gate's dynamic noise immunity, which lets a short glitch exceed it without harm, so the bar errs on the safe side.

Drop shares
~~~~~~~~~~~

``make flat-drop`` solves the static drop of the flat layout's grid: the top's grid with each copy's grid joined at the top's vias onto its M6 straps, fed from the bump feed points of the top's sign-off, at each instance's power on the workload and with every SRAM's 2 mW allowance added, as sign-off adds it. Layer and via resistances are the kit's. Each copy draws the tile's own sign-off workload, since no run gives each copy's activity apart. The drop must stay within 3% of the supply on each rail, the requirement's bar for the two levels together.

A copy's share is the drop from the highest of the nodes where the top's vias meet its M6 straps down to its lowest cell (the mirror for VSS), and it must stay within the tile's 1%. This share is larger than the tile's own sign-off figure, because the tile's analysis feeds every strap along its whole length, while in the flat layout the straps are fed only at the top's vias and the via nodes themselves differ in voltage. A copy with its straps and no vias onto them fails the analysis.

RTL freeze
----------

The RTL is frozen as of the commit that adds this section. Both levels have reached GDS and a whole sign-off run at this RTL, with flat timing and the project's own checks (runs T5 and E8). After the freeze, a change to the RTL needs a reason from a report, a review or a failing test, given in its commit and in the run record that follows it.

The limits take the die area at the freeze as an upper bound for each level (2,660 um2 for the tile and 63,962 um2 for the top's bounding box), not its width or height. Release 1.0 used the freeze outlines, and release 1.1 uses the fourth outline, which meets both bounds:

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Width
     - Height
     - Die area
   * - ``ssm_tile``
     - 1.0
     - 43.200 um
     - 61.560 um
     - 2,659.4 um2
   * - ``ssm_tile``
     - 1.1
     - 37.800 um
     - 70.200 um
     - 2,653.6 um2
   * - ``ssm_engine``
     - 1.0
     - 396.144 um, less a notch of 158.436 um from x = 237.708 um
     - 161.460 um, less a notch of 64.530 um from y = 96.930 um
     - 53,737.5 um2 (63,961.4 um2 bounding box)
   * - ``ssm_engine``
     - 1.1
     - 378.864 um, less a notch of 151.524 um from x = 227.340 um
     - 161.190 um, less a notch of 64.260 um from y = 96.930 um
     - 51,332 um2 (61,069 um2 bounding box)

Both tile outlines give 58% at the core. The top's utilization target of 52% is a floor at placement, met by the fourth outline (53.4% in run E25, 52.7% in run E27, the layout of release 1.1, and 52.6% in run E41, that of release 1.2) and missed by the freeze outline (35.4%).

Functional ECO
--------------

Release 1.4 added the decay range flag as a functional ECO on release 1.3's routed top, because the tile and the top's layout were already in chip integration. From release 1.5 the RTL and testbench hold the flag, and the top is laid out again from the RTL, so the ECO stage below is outside the build and CI. Its files stay in ``eco/`` and in the flow folder, and they run at release 1.4's commit (``eco/README.rst``), where the change to the RTL, the reference model and the testbench is a set of patches that make applies to copies under ``build/eco/``.

The ECO stage (``make engine-eco-function`` at that commit) works on the top's final database of release 1.3, as make builds it:

#. Synthesize the patched RTL with the flow's synthesis script. Its netlist is the ECO's reference for equivalence, and the cells of the new and changed registers' fan-in cones give the estimate of cells added, before the ECO runs.
#. Check that the start database is release 1.3's: the SHA-256 of its DEF must be the one that the release's run recorded, or the stage stops.
#. Copy into the database the fan-in cones of the new registers (``decay_high``, ``decay_error``) and of the changed one (``read_hold[2]``, whose read multiplexer gains STATUS bit 2). Registers match by name, and a cone ends at a register, a port, a macro or a tile. A gate of the cone whose function and input signals equal those of a start gate (through buffers) is not copied, and its output is taken from that gate. New cells and nets take the prefix ``eco``. The old cone of a changed register is cut off its input, and gates left without a load are removed, repeatedly.
#. Take the fill out. Place each new register at the mean of the start cells that its own cone reads, then each new gate at the mean of the cells that it connects to, over a few rounds. Take each new input from the branch of its signal's buffer tree that lies nearest, never from a port's own net.
#. Make the new flip-flops scan flip-flops. Stitch each into a chain just ahead of its nearest scan flip-flop of the same clock branch (not a synchronizer's), and connect its clock to that flip-flop's leaf net.
#. Buffer the new nets that need it, with every start cell and net held. Legalize with every start cell locked, so that only new cells move, into sites that held only fill.
#. Remove the wires of every net with a new, moved or removed pin, clock leaves included, route them again incrementally, put the fill back and extract.

Setup, hold and the electrical limits are then judged by sign-off on the ECO layout. A miss on a path through the new logic is repaired on the new cells alone, with every start cell held, in a further round of the stage.

The stage stops on a failed step and is redone when the content of its inputs changes. Its sign-off configuration (``eco/ssm_engine_eco.toml``, at that commit ``signoff/ssm_engine_eco.toml``) includes the top's limits unchanged and adds:

.. list-table::
   :header-rows: 1

   * - Item
     - Setting
     - Reason
   * - frozen start
     - release 1.3's final top layout
     - the ECO's start, as make builds it
   * - frozen items
     - ports, pins, pin order, outline, placement, clock tree
     - a functional ECO moves no start cell and rebuilds no tree
   * - except
     - the new flip-flops
     - they are new sinks of the tree
   * - except
     - the removed gates of the old cone
     - they lost their loads to the new cone
   * - goal ``cells_added``
     - at most the estimate of step 1
     - the cones' gates and registers in the patched synthesis, before any is matched to a start gate, and one buffer in ten of them for repair
   * - goal ``cells_moved``
     - 0
     - no start cell moves

Its whole run includes the patched testbench with coverage and mutants on the patched RTL, and equivalence of the ECO layout with the patched RTL's synthesis. Every own check of the project runs on the ECO layout as on release 1.3's, and the hand-off views of the top are written from it.
