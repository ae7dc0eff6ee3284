Interface
=========

The engine has three interfaces: a token stream in, a result stream out and a register port on its own clock. This page gives what you can see at the ports of ``ssm_engine`` and what each access does, fully enough to verify the block from the pins. The arithmetic that turns tokens into results is in the specification, under Arithmetic.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     -
     - compute reset, active low, asynchronous assertion
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, 10 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - configuration reset, active low, asynchronous assertion
   * - ``tok_valid``
     - in
     - 1
     - clk
     - a token beat is presented
   * - ``tok_ready``
     - out
     - 1
     - clk
     - the engine accepts a beat at this edge
   * - ``tok_data``
     - in
     - 960
     - clk
     - one chunk of four tokens for each of the eight lanes
   * - ``res_valid``
     - out
     - 1
     - clk
     - a result beat is presented
   * - ``res_ready``
     - in
     - 1
     - clk
     - the receiver takes the beat at this edge
   * - ``res_data``
     - out
     - 64
     - clk
     - four BF16 results
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - register request level
   * - ``cfg_write``
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 4
     - cfg_clk
     - register address
   * - ``cfg_wdata``
     - in
     - 16
     - cfg_clk
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - acknowledge level
   * - ``cfg_rdata``
     - out
     - 16
     - cfg_clk
     - read data
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan test, 0 in functional use
   * - ``scan_in``
     - in
     - 32
     - clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - clk
     - scan chain outputs

Both clocks run at their rated periods in function mode, and the register port's cycle bounds and the reset minimum are given for those. ``scan_en`` and ``test_mode`` must be 0 in functional use. The scan chains are stitched in layout, so in the RTL ``scan_out`` is tied low.

Token stream
------------

A beat is transferred at a rising edge of ``clk`` at which ``tok_valid`` and ``tok_ready`` are both high. ``tok_ready`` comes from a register and never depends on ``tok_valid`` in the same cycle. The sender can raise or drop ``tok_valid`` at any edge.

Each beat carries one chunk, that is four consecutive tokens, for each of the eight lanes. Lane ``l`` and token ``t`` occupy bits ``30(4l+t)+29`` down to ``30(4l+t)``:

.. list-table::
   :header-rows: 1

   * - Bits of the 30-bit field
     - Field
     - Format
   * - 9 to 0
     - decay ``a``
     - unsigned, value a/1024, at most 1020
   * - 21 to 10
     - input term ``u``
     - signed integer
   * - 29 to 22
     - coefficient ``c``
     - signed integer

A decay above 1020 is outside the specification. The state then wraps in two's complement, and the reference model does the same.

Blocks
~~~~~~

The beats form blocks. A block has two passes of ``L`` beats each, where ``L`` is the value of BLOCK_LEN when the block starts. In pass 1, lane ``l`` carries state ``l`` of the channel, and in pass 2 it carries state ``8 + l``. Beat ``k`` of a pass holds tokens ``4k`` to ``4k+3`` of the block. A block starts with the first beat accepted after reset or after the last beat of the previous block. At that beat the engine samples BLOCK_LEN, the channel (see Channel rotation) and a pending clear, and keeps them for the whole block.

While CONTROL.enable is 0, ``tok_ready`` stays low at a block boundary, so no new block starts. A block that has already started is accepted to its end. With CONTROL.enable 1 and both chunk buffers free, ``tok_ready`` is high, but for the first cycle after a compute reset is released.

Back-pressure
~~~~~~~~~~~~~

With ``res_ready`` held high and BLOCK_LEN of 9 or more, the engine accepts one beat every cycle without a break, across pass and block boundaries.

Four cases take longer, and all are part of the specification:

* At BLOCK_LEN 8 the final states of a pass are written back in the cycle in which the pass after next would read its own, and that read waits one cycle. ``tok_ready`` can then be low for one cycle at the first beat of each block, so a stream of such blocks gives 16 beats in 17 cycles.
* A block that takes a pending clear starts its buffer reads only after every earlier block has saved its states (see Carry states and clear). Its reads can start up to 10 cycles later than for another block, and ``tok_ready`` can be low for up to 10 cycles after that block's last beat.
* After BLOCK_LEN decreases, the first block of the new length writes its pass 2 only once the last block of the old length has been read, so ``tok_ready`` can be low once for the old BLOCK_LEN less the new cycles.
* After BLOCK_LEN increases by exactly 8, the first block of the new length would start its buffer reads in the cycle of the last carry write of the old length, and its reads wait one cycle. ``tok_ready`` can then be low once for one cycle, at the first beat of the block after it.

After a gap in the stream, with ``res_ready`` high and BLOCK_LEN of 9 or more, a beat waits at most one cycle for ``tok_ready``, where the gap moves a pass start onto a carry write.

When ``res_ready`` stays low, the result FIFO fills, the engine stops reading its buffers, and ``tok_ready`` falls once both chunk buffers are full. Nothing is lost or reordered at any point of a pass.

Result stream
-------------

A result beat is transferred at a rising edge of ``clk`` at which ``res_valid`` and ``res_ready`` are both high. Once ``res_valid`` is high, it stays high and ``res_data`` stays unchanged until the beat is transferred. ``res_data`` is undefined while ``res_valid`` is low.

Each block gives ``L`` result beats, one for each beat ``k`` of its passes, in block order and then in beat order. Token ``t`` of the beat (token ``4k+t`` of the block) is in bits ``16t+15`` down to ``16t``, as a BF16 number.

With ``res_ready`` high from the buffer read of a block's pass-2 beat ``k`` until the result is taken, result beat ``k`` is valid at most 24 cycles after that read, counted from the ``clk`` edge at which the chunk buffer takes the read to the edge after which ``res_valid`` presents the beat. A pass is read from its buffer one beat a cycle, and the read of its beat 0 comes two cycles after the edge that accepted its last beat when the engine has no earlier pass still to read, or three where the carry write of one of the two passes before it meets that read, or up to 10 cycles later for a block that takes a clear. So, with the engine otherwise idle and ``res_ready`` high, result beat ``k`` of a block is valid no later than ``26 + k`` cycles after the edge that accepted the block's last beat, counted to the edge after which ``res_valid`` presents it, or ``36 + k`` cycles for a block that takes a clear.

Results of the workload
~~~~~~~~~~~~~~~~~~~~~~~

With ``res_ready`` high and the token stream never idle, the engine accepts one beat each cycle, and a block of ``L`` beats a pass gives ``16 x 4L`` state-token updates in ``2L`` cycles, 32 updates a cycle.

Register port
-------------

The register port uses a four-phase handshake on ``cfg_clk``:

#. You drive ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raise ``cfg_req``, and then hold all four steady.
#. The engine performs the access in the ``clk`` domain and raises ``cfg_ack``. For a read, ``cfg_rdata`` holds the register's value while ``cfg_ack`` is high. For a write it holds 0.
#. You drop ``cfg_req``.
#. The engine drops ``cfg_ack``. You can raise ``cfg_req`` for the next access once you have seen ``cfg_ack`` low.

With ``clk`` running and neither reset asserted, ``cfg_ack`` rises at most 8 ``cfg_clk`` cycles after the edge that first samples ``cfg_req`` high, and falls at most 8 cycles after the edge that first samples it low. Inputs are sampled on the rising edge of ``cfg_clk``, and outputs change just after it. ``cfg_clk`` may stop between and during accesses. Traffic on ``clk`` does not depend on it, and an access completes once ``cfg_clk`` runs again.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - 0
     - CONTROL
     - RW
     - 1
     - bit 0 enable: the feeders start new blocks. Bit 1 clear: write 1 to start every channel's next block from zero, reads 0
   * - 1
     - BLOCK_LEN
     - RW
     - 64
     - beats per pass, 8 to 64
   * - 2
     - CHAN_BASE
     - RW
     - 0
     - first channel of the rotation, 0 to 127
   * - 3
     - CHAN_COUNT
     - RW
     - 128
     - channels in the rotation, 1 to 128
   * - 4
     - STATUS
     - RO, bits 1 and 2 W1C
     - 1
     - bit 0 idle, bit 1 configuration error, bit 2 decay range error (from release 1.4)
   * - 5
     - BLOCKS
     - RO
     - 0
     - blocks completed, modulo 65536

Unused bits of CONTROL and STATUS read as 0 and are ignored on writes. BLOCK_LEN, CHAN_BASE and CHAN_COUNT take the whole 16-bit word, so a value is in range only if the whole word is (a write of 200 or 0x0108 to CHAN_BASE is out of range). BLOCKS counts in all 16 bits. Addresses 6 to 15 read as 0.

A write to BLOCK_LEN, CHAN_BASE or CHAN_COUNT with a value out of its range, and a write to BLOCKS or to addresses 6 to 15, is ignored and sets STATUS bit 1. A write to STATUS clears each of bits 1 and 2 that is set in its data and is otherwise ignored without error. A write to CONTROL is never out of range.

STATUS bit 0 is 1 when no beat of an unfinished block has been accepted and no result is in the engine or its FIFO. BLOCKS counts up by one at the edge that transfers the last result beat of a block.

Decay range error
~~~~~~~~~~~~~~~~~

STATUS bit 2 reports a breach of the decay's range, from release 1.4 on. It is set by every token beat transferred with any of its 32 decay fields (eight lanes, four tokens) above 1020, that is 1021, 1022 or 1023, and it stays set until a write to STATUS with bit 2 set clears it. A compute reset clears it. A configuration reset alone leaves it as it is. Setting it changes nothing else: the state still wraps as described under Token stream, and the results are those of the reference model.

Each register access is performed at one rising edge of ``clk``, its access edge. It is the third rising edge of ``clk`` after the rising edge of ``cfg_clk`` that takes the request (the first that samples ``cfg_req`` high), or the fourth when the first stage of the request's synchronizer settles late. Simulation without timing always gives the third. A beat transferred at edge ``n`` sets bit 2 at edge ``n+2``, so a read whose access edge is ``n+3`` or later returns it set. When a clearing write's access edge is ``n+2``, the edge at which the beat sets the bit, the setting beat wins and the bit stays set. So a beat transferred at the write's access edge less 2 or later leaves bit 2 set after the write, and one transferred at the access edge less 3 or earlier is cleared by it.

Seen from the ports, a read returns bit 2 set for every beat transferred before ``cfg_req`` rises, and a clearing write clears it for every such beat. For a beat transferred after ``cfg_ack`` rises, a read does not yet show it and the bit is set again after the write. For a beat transferred between the rise of ``cfg_req`` and the rise of ``cfg_ack``, the order is free, and either outcome is correct.

When a write takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~

A register keeps a written value from the moment the write is performed, and reads return it at once. A block uses the values that it sampled when its first beat was accepted. So a write takes effect at the next block that starts, and a block sees every field of one write or none of them. A block whose first beat is accepted after ``cfg_ack`` rises sees the write. A block whose first beat is accepted before ``cfg_req`` rises does not. Between the two, the order is free, and either outcome is correct.

A read of STATUS or BLOCKS returns the value at one instant between the rise of ``cfg_req`` and the rise of ``cfg_ack``.

Channel rotation
~~~~~~~~~~~~~~~~

Each block belongs to one of 128 channels. The engine keeps a channel counter:

* The first block after a compute reset takes channel CHAN_BASE.
* The first block after any write of CHAN_BASE or CHAN_COUNT that is not ignored takes channel CHAN_BASE.
* Otherwise a block takes the previous block's channel plus one, modulo 128, except that after channel (CHAN_BASE + CHAN_COUNT - 1) modulo 128 it takes CHAN_BASE.

The values of CHAN_BASE and CHAN_COUNT are those at the start of the block.

Carry states and clear
~~~~~~~~~~~~~~~~~~~~~~

The engine keeps 16 states, 24 bits each, for every channel. After a compute reset every state is zero. Pass ``p`` of a block on channel ``ch`` starts from states ``8(p-1)`` to ``8(p-1)+7`` of that channel and leaves its final states there. Blocks act on the states in the order in which they start, whatever the gaps and stalls between them.

A write of 1 to CONTROL bit 1 marks a clear as pending. The next block that starts takes the pending clear. Before that block reads any state, every state of every channel is set to zero, after all earlier blocks have saved theirs. That block and every later block therefore start from zero until their channel has been written again. Two writes of clear before the next block starts act as one.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through two-flop synchronizers of their own clocks. Each must stay low for at least 40 ns and at least four ``cfg_clk`` cycles with both clocks running, alone or together.

A compute reset (``rst_n``) returns everything on ``clk`` to its reset state: registers, the channel counter, the carry states (all read as zero), the chunk buffers (empty), the pipeline and the result FIFO (empty). ``tok_ready`` and ``res_valid`` fall as soon as ``rst_n`` falls, before the next edge, so no token or result beat is transferred at or after the edge where reset begins. Both stay low until the reset has been released through the synchronizer. A token beat can then be accepted in the first cycle in which ``tok_ready`` is high.

A compute reset also drops ``cfg_ack`` at once and holds it low until the reset has been released through the synchronizer, so no access is acknowledged while the registers are in reset. An access is complete once your master has sampled ``cfg_ack`` high at a rising edge of its ``cfg_clk``: the reset then sets the register to its reset value, and a read has returned the value from before the reset. The handshake sees the reset through a two-flop synchronizer on ``cfg_clk``. A request whose ``cfg_req`` is still high at the fourth rising edge of ``cfg_clk`` after ``rst_n`` falls, or the fifth when the synchronizer's first stage settles late (simulation without timing always gives the fourth), waits and is carried out after the reset, on the registers' reset values, even if you had already seen ``cfg_ack`` high. ``cfg_ack`` then rises just after the fourth rising edge of ``cfg_clk`` that follows the first edge at which ``rst_n`` is high, or the fifth when a synchronizer's first stage settles late (simulation without timing always gives the fourth). Drop ``cfg_req`` at the first edge at which you see ``cfg_ack`` high, and an access that you have seen acknowledged is not repeated. With ``clk`` stopped, a request waits until ``clk`` runs, and ``cfg_ack`` then rises at most nine ``cfg_clk`` cycles after the first rising edge of ``clk`` (six and a quarter in simulation without timing), since the previous access's request and acknowledge may first have to fall across both clocks.

A configuration reset (``cfg_rst_n``) alone leaves the registers, the carry states and all traffic on ``clk`` as they are. It drops ``cfg_ack`` at once and holds it low, and abandons any request in progress. A write abandoned so is either done or not done, and reads of that register show which. After the reset ends, the next request completes normally, even if it is raised in the first ``cfg_clk`` cycle after the reset ends. The register port first samples ``cfg_req`` at the third rising edge of ``cfg_clk`` after ``cfg_rst_n`` rises, and a request raised before that edge is taken there. ``cfg_ack`` rises three ``cfg_clk`` cycles after the edge that takes a request at the earliest.

Scan
----

With ``test_mode`` high, the reset synchronizers pass ``rst_n`` and ``cfg_rst_n`` straight through, so that the scan test controls every reset from the pins. With ``scan_en`` high, every clock gate is open and every flip-flop but the synchronizers' shifts from ``scan_in`` toward ``scan_out``. The chains, their lengths and their order are listed in the integration notes.
