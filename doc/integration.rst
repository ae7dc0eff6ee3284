Integration notes
=================

This page is for the chip team that places the engine. The engine is delivered as one hardened block, ``ssm_engine``, which contains eight copies of the hardened tile ``ssm_tile`` and 11 SRAMs. The port behaviour is given in the interface document and the design in the specification.

Views
-----

``make handoff`` builds every level from this checkout and collects its views in ``build/handoff/LEVEL/``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``6_final.gds``
     - layout, cells merged, pins on their layers
   * - ``LEVEL.lef``
     - abstract with pins and obstructions, metal up to the level's top layer
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views, one corner each, written in a session of its own
   * - ``6_final.v``
     - routed netlist with scan stitched, fill and tap cells included
   * - ``6_final.spef``
     - extracted parasitics
   * - ``6_final.sdc``
     - the function-mode constraints as the layout was timed

The timing views are written from constraints without a driving cell on the clock port, so that the view does not count a driver that your own tree replaces. Figures that rest on the SRAMs' Liberty views are estimates, because those views are typical only.

Outline and pins
----------------

The engine is an L: the die rectangle less its north-east corner, 40% of the width and 40% of the height, where the discretization block abuts. The token stream's 962 pins lie along the notch's lower edge in lane order, lane 0 at the west end, so that the discretization block's lanes meet them without crossing. The result stream is on the west edge beside the spine. The register port, clocks, resets and scan pins are on the south edge. The exact outline and pin places are in the LEF.

The tile is 43.20 x 61.56 um with every signal pin on M5 along its north edge. In the engine the upper row of tiles is mirrored about the x axis, so that every tile faces the spine between the rows.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``clk``
     - compute clock, 1.25 ns in function mode and 10 ns in scan shift
   * - ``cfg_clk``
     - register port clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - compute reset, asynchronous assertion, at least 40 ns low
   * - ``cfg_rst_n``
     - register port reset, asynchronous assertion, at least 40 ns low

Both resets are synchronized inside the engine, so you can drive them from any source. The crossings between the two clocks are inside the engine and are bounded there, so the chip-level constraints need only to declare the two clocks asynchronous to each other at the engine's boundary.

Port budgets
------------

The budgets count from the mean clock arrival at the engine's registers, so the engine's own insertion delay is already allowed for. Drive every input with the equivalent of a BUFx4 and expect a load of 4 fF on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the engine
   * - ``tok_valid``, ``tok_data``, ``tok_ready``
     - clk
     - 440 ps
   * - ``res_valid``, ``res_data``, ``res_ready``
     - clk
     - 625 ps
   * - ``cfg_*``
     - cfg_clk
     - 4.5 ns
   * - ``scan_*``
     - clk, shift mode
     - 5 ns

Scan
----

The engine has full scan with 32 chains between ``scan_in[k]`` and ``scan_out[k]``. Hold ``test_mode`` high for the whole test and ``scan_en`` high to shift at 100 MHz on both clocks. ``test_mode`` also takes the reset synchronizers out of the path, so that the resets act directly from their pins. ASAP7's scan flip-flop has an inverting output, so a chain inverts once for each of its flip-flops.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chain
   * - ``scan_in[16]``, ``scan_out[16]``
     - the 42 ``cfg_clk`` flip-flops of the register port, shifted on ``cfg_clk``
   * - every other port ``p``
     - chain ``k`` of the lower tile in column ``c``, then chain ``k`` of the upper tile, where ``8c + k`` is ``p`` below 16 and ``p - 1`` above it, then about 229 of the top's own flip-flops
   * - ``scan_in[31]``, ``scan_out[31]``
     - column 3's chains 6 and 7 in both tiles, and none of the top's flip-flops

Each tile has eight chains of 201 or 202 flip-flops, so the chains are 42 flip-flops on port 16, 633 or so on the others and 808 on port 31. The scan shift simulations (``make tile-scan-shift``, ``make engine-scan-shift``) list the length and polarity of every chain.

Power
-----

The engine's supply mesh is on M8 and M9. Feed it from the bumps above the M9 straps. The drop figures assume bumps of 16 um on a 50 um grid for each rail, VSS at the engine's origin and VDD half a pitch away in both axes, including the bumps that overhang the south edge and the notch. A different bump map needs the drop to be analysed again. The static drop inside the engine is held to 2% of the supply, and inside each tile to 1%, so your own grid may take up to the rest of the 3% for each rail. Every SRAM counts 2 mW for that analysis.
