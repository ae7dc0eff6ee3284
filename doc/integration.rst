Integration notes
=================

This page is for the chip team that places the engine. The engine is delivered as one hardened block, ``ssm_engine``, which contains eight copies of the hardened tile ``ssm_tile`` and 11 SRAMs. The port behaviour is given in the interface document and the design in the specification.

Release 1.5
-----------

Release 1.5 repairs two faults of the engine's top level and lays the engine out again from its RTL, which also holds release 1.4's STATUS bit 2. For you it changes the following:

* A CONTROL write reaches a block whole: a block that starts at the edge after the write's access edge sees every field, so a write of enable 0 with clear 1 no longer lets one more block start and take the clear (interface, When a write takes effect).
* At a compute reset the register port no longer keeps an access that your master had not seen acknowledged: a request whose ``cfg_req`` is still high at the fourth rising edge of ``cfg_clk`` after ``rst_n`` falls is carried out after the reset (interface, Resets). Drop ``cfg_req`` at the first edge at which you see ``cfg_ack`` high.
* The engine's views are new: the layout is run E53, from the same floorplan, outline and pin places as releases 1.2 to 1.4. The GDS, netlists, timing models, SPEF and constraints are new, and every scan chain is stitched anew (Scan).
* The tile and its views are release 1.3's, unchanged.

Views
-----

``make handoff`` collects the views of each level in ``build/handoff/LEVEL/``, where LEVEL is ``ssm_tile`` or ``ssm_engine``. Every view is written from the routed database of the level, so the two levels' views describe the same layout that sign-off judged. The timing models, the parasitics and the constraints take their wires from sign-off's extraction of that layout, which the build runs as a step of its own, so that they time the ports as sign-off does.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout with every cell merged, the engine's with the tile's layout inside
   * - ``LEVEL.lef``
     - abstract with pins and obstructions
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing models, each written in a session with only its own corner loaded
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - routed netlist with scan stitched, without and with the supply connections
   * - ``LEVEL.spef``
     - parasitics of the routed layout, sign-off's extraction (the kit has one set of extraction rules, so one file serves every corner)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as sign-off reads them, with the port budgets resolved against a register clock pin near the mean clock arrival

The engine is an L, which LEF cannot draw as a macro's outline. Its LEF gives the enclosing rectangle of 378.864 x 161.19 um as ``SIZE`` and obstructs the notch on every routing layer, M1 to M9 and Pad, so your router keeps its wires out of it. Note that a block that you place in the notch overlaps the engine's rectangle and obstruction, so your placer must allow that overlap. The GDS holds the L itself as the outline polygon on layer 235/0.

The merge that builds each level's stream reads the platform's cells and then the tile's stream, which holds them again, and the reader adds the second copy to the first. The hand-off stream drops every repeated shape (18,611 in the engine, 370 in the tile, some of them in the platform's own cells), and the check below shows that each of its cells holds the same distinct shapes and instances as the stream that sign-off judged. The three SRAM cells are empty in both levels' streams, because the platform ships them as stubs, so you must merge their layouts yourself.

Checks
------

``make handoff-check`` checks the views as the level above uses them, and ``make view-cases`` runs each check on a bad input from ``tests/cases/views``. The timing check needs a sign-off run of the same layout with at least its slack group, named by ``ssm_tile_SIGNOFF`` and ``ssm_engine_SIGNOFF``.

.. list-table::
   :header-rows: 1

   * - Target
     - Compares
     - Tile
     - Engine
     - Bad input
   * - ``LEVEL-view-lef``
     - LEF against the routed DEF: size and origin, the notch on every routing layer, every pin's name, direction, use, layer and shapes, obstructions over every wire, via, pin and cell layer of the layout, and none outside the notch on a routing or cut layer that holds supply pins alone or nothing
     - pass, 323 pins
     - pass, 1,139 pins, notch closed on 10 layers, M9 and Pad open outside it
     - notch open on M8, or Pad closed over the rectangle: fails
   * - ``LEVEL-view-gds``
     - GDS: one top cell of the level's name, its box against the LEF outline, the outline polygon against the die, nothing in the notch, every placed master present, each shape once, the same geometry as the routed stream, and the tile inside the engine against the tile's own stream
     - pass, 152 masters
     - pass, 199 masters, 3 empty SRAM stubs
     - tile cell cleared: fails
   * - ``LEVEL-view-read``
     - the LEF read by the router beside the technology LEF and one instance placed in a scratch design, and each model read alone by the timer with its cell, pins and arcs reported, failing on any warning
     - pass
     - pass
     - a pin on M10: fails
   * - ``LEVEL-view-timing``
     - each corner's model in a scratch design with sign-off's port constraints and on-chip variation derate, against sign-off's worst port slacks of each group: the model's slack may lie at most 10 ps above sign-off's and 25 ps below it
     - pass, within 10 ps above and 25 ps below
     - pass, within 11.8 ps below and 4.6 ps above
     - fast model as slow: fails
   * - ``LEVEL-view-equiv``
     - the hand-off netlist against the RTL with ``scan_en`` and ``test_mode`` held at 0 and the scan outputs removed, the engine with the tiles and SRAMs compared at their pins
     - pass, 2.9 s
     - pass, 10.6 s
     - one AND made an OR: fails

The timing check counts every port delay from the reference pin's late clock arrival in max paths and its early arrival in min paths, as sign-off's timer does. It applies sign-off's derate of every cell and net (0.95 early, 1.05 late) to the model's arcs too, as your own timing will: the models carry no derate of their own. Timed without that derate, the models' clock-to-output arcs looked up to 14 ps (tile) and 35 ps (engine) optimistic on the views of run E25, so derate the engine's cell as you derate every other cell. With it, the figures below are the worst of each group at SS, from the views of run E41, the layout of release 1.2. A model's slack lies up to 11.8 ps below sign-off's (``tok_ready``'s clock-to-output at SS), which only costs you margin, and its output hold slack lies at most 4.6 ps above sign-off's (the scan outputs at TT). The views of release 1.1's first layout, run E25, were written from the layout flow's own extraction, and their model of ``tok_ready`` gave a hold slack 11.8 ps above sign-off's at SS; written from sign-off's extraction, the same layout's models lie within 3.8 ps above sign-off's (record engine-10).

.. list-table::
   :header-rows: 1

   * - Engine ports at SS
     - Sign-off slack (ps)
     - Model slack (ps)
   * - token inputs, setup
     - 201.7
     - 205.5
   * - token inputs, hold
     - 33.2
     - 27.4
   * - ``tok_ready``, clock to output
     - 316.4
     - 304.5
   * - ``tok_ready``, hold
     - 121.7
     - 125.9
   * - result outputs, clock to output
     - 234.2
     - 228.2
   * - result outputs, hold
     - 140.3
     - 144.6
   * - register port outputs, hold
     - 145.4
     - 146.5
   * - scan outputs, clock to output
     - 217.3
     - 211.2

Not checked
-----------

* the shift-mode timing of the models, and the reset inputs, which have no clocked budget
* the SDC files of each mode, which are written from the constraints that sign-off reads but were not read back
* the SPEF, the netlist with supply connections, and the routability of the abstract beyond one placed instance
* DRC and LVS of the hand-off streams, which hold the geometry of the streams that sign-off judged
* the SRAMs' layouts, which the streams lack
* glitches and crossings in the engine's equivalence proof, which runs with two clocks, and every x of the RTL, such as a read past the end of the result FIFO, which the proof takes as any value that serves

Outline and pins
----------------

The engine is an L: the die rectangle less its north-east corner, 40% of the width and 39.9% of the height, where the discretization block abuts. The die is 378.864 x 161.190 um with its origin at the south-west corner, and the notch is the rectangle from (227.340, 96.930) to the north-east corner (151.524 x 64.260 um). Check that your discretization block fits it. The token stream's 962 pins lie along the notch's lower edge (y = 96.93 um) in lane order, lane 0 at the west end, so that the discretization block's lanes meet them without crossing: lanes 0 to 3 from x = 238.7 to 258.7 um and lanes 4 to 7 from x = 325.1 to 345.1 um, each lane's data bits half on M5 and half on M7, with ``tok_valid`` on M5 and ``tok_ready`` on M7 at the west end. The result pins are on M4 on the west edge from y = 87.2 to 111.2 um. The register port, ``clk``, ``cfg_clk``, both resets, ``test_mode``, ``scan_en`` and the 64 scan pins are on M7 on the south edge from x = 2.3 to 192.6 um. The supply pins are the M9 straps of both rails. The exact pin shapes are in the LEF.

The tile is 37.80 x 70.20 um with every signal pin on M5 along its north edge. Its signals stay on M2 to M5, and its supply pins are M6 straps, between which the engine routes its own signals over the tile. In the engine the upper row of tiles is mirrored about the x axis, so that every tile faces the spine between the rows.

Keep-outs and blockages
-----------------------

The engine's LEF obstructs its whole rectangle on M1 to M8 and on the well, gate, active and threshold implant layers, which its cells draw, and the notch on every layer, so you cannot route over the engine below M9: take your wires around it, or into the notch from its north and east sides. M9 holds nothing but the supply pins, the straps of both rails, so the LEF obstructs M9 and Pad in the notch only and gives the straps shape by shape. Your bumps can therefore sit on Pad above the straps (see Power), and the engine needs no ring of yours. Note that a bump that overhangs the notch still meets the notch's Pad obstruction. Inside the engine every macro and tile keeps a halo of 1.08 um free of cells, and rows narrower than 14 um are removed, so the engine's own placement needs nothing from you at its edges. Abut the discretization block against the notch's two inner edges; the token pins lie on the lower one.

Inside the engine the top level routes its own signals over the tiles on M6 and M7, between the tiles' M6 supply straps and above their M5 wires. Neither level's sign-off sees the coupling between those wires, so the engine's flat analyses time it and bound its glitches on the flat layout (run R7, release 1.5): with that coupling counted twice for setup and not at all for hold, flat setup is +23.7 ps at SS and flat hold +6.9 ps at FF, and the largest glitch bound is 7.0% of VDD against a bar of 24%. Your own wires cannot reach the tiles, since the engine's LEF closes M1 to M8 over its whole rectangle, and M9 above it holds only the supply straps. A wire of yours on Pad above the engine couples only to those straps.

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

The clock reaches the engine's registers at a mean of 308 ps at SS, 229 ps at TT and 187 ps at FF from ``clk`` (``cfg_clk``: 95, 67 and 53 ps), in sign-off's run of E53, the layout of release 1.5. The SRAMs hang on an early branch from the root that leads that mean by at least 40 ps at SS (46.4 ps in E53) and 34.7 ps at FF in the layout flow's estimate, and leads the token port's branch by at least 25 ps at SS (41.9 ps). The token port's registers hang on a branch of their own, whose earliest register leads the mean by 29.2 ps at SS in the layout flow's estimate, and the engine holds the token inputs' hold within itself, so their least input delay is 0 from the mean arrival, as for every other port. Both resets are synchronized inside the engine, so you can drive them from any source. ``rst_n`` drops ``tok_ready`` and ``res_valid`` at any instant of the ``clk`` cycle, so reset the discretization block and the result receiver together with the engine. At a compute reset ``cfg_ack`` falls at once, and a request whose ``cfg_req`` is still high at the fourth rising edge of ``cfg_clk`` after ``rst_n`` falls is carried out after the reset (interface, Resets), so your master must drop ``cfg_req`` at the first edge at which it sees ``cfg_ack`` high. ``cfg_rst_n`` drops ``cfg_ack`` at once too, so reset the register master together with it. The register port first samples ``cfg_req`` at the third rising edge of ``cfg_clk`` after ``cfg_rst_n`` rises, and ``tok_ready`` cannot rise before the second rising edge of ``clk`` after ``rst_n`` rises, because each reset passes a two-flop synchronizer. The crossings between the two clocks are inside the engine and are bounded there, so the chip-level constraints need only to declare the two clocks asynchronous to each other at the engine's boundary.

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

Each tile has eight chains of 201 or 202 flip-flops, so the chains are 43 flip-flops on port 16, 631 to 634 on the others and 808 on port 31. The scan shift simulations (``make tile-scan-shift``, ``make engine-scan-shift``) list the length and polarity of every chain. In run E53, the layout of release 1.5, the chains on ports 5, 15, 26 and 31 do not invert and every other chain does. The chains are stitched again with every layout, so test patterns of release 1.4 must be generated again for every port.

Power
-----

Supply hook-up
~~~~~~~~~~~~~~

The engine's grid has rails on M1 and M2, straps on M5, M6 (off the tiles) and M7, and a mesh on M8 and M9: straps of 1.6 um at a pitch of 5.4 um for each rail, VDD and VSS alternating, M8 horizontal and M9 vertical. The M9 straps are the engine's supply pins. Each tile brings its own grid up to M6, which the engine's M7 straps join. The SRAMs' M4 supply stripes are joined by M5 and M6 straps of the engine.

Feed the mesh from bumps above the M9 straps. The drop analysis assumed bumps of 16 um on a 50 um grid for each rail, VSS at the engine's origin and VDD offset by (25, 25) um, including the bumps that overhang the south edge and the notch, which land on the strap ends under them. That gives 21 VDD bumps and 29 VSS bumps over the engine, and each bump feeds every M9 strap under its pad: 59 VDD feed points and 83 VSS feed points in all. If your bump map differs, analyse the drop again with your map.

The specification shares the 3% static drop of each rail between the levels: 1% inside each tile, 2% inside the engine including its tiles, and the rest for your grid and package. Run E53 measured 1.48% on VDD and 1.56% on VSS inside the engine, and run T10 0.077% on VDD and 0.068% on VSS inside a tile. Every SRAM counts 2 mW in that analysis.

The engine's own drop includes its tiles. On the flat layout of release 1.5, with each tile's grid joined to the engine's at the engine's vias onto the tile's M6 straps, the drop is 1.607% on VDD and 1.599% on VSS from the same feed points (run R7), within the engine's 2%. A tile's share from those vias down to its cells is at most 0.333%, about four times the tile's own figure, because the tile's own analysis feeds its straps along their whole length. Both figures assume the feed points above. A bump map that feeds fewer M9 straps raises the engine's part, not the tiles'.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

At TT and the workload's activity (the testbench's workload, 2,600 ns), run E53 gives 106.3 mW for the engine, 276 nJ for the workload. Of that, 85.2 mW is in its macros, the eight tiles and the 11 SRAMs, each SRAM counted at 2 mW as the specification sets. The other 21.1 mW is in the engine's own cells: 2.9 mW in its clock tree, 9.3 mW in its registers and 8.9 mW in its logic. Sign-off takes leakage at TT (1.4 mW of the total), and leakage at SS is about seven times as much.

Estimates
---------

These figures are estimates, and you should treat them as such:

* The SRAMs have a typical view only. Their timing at SS and FF is the typical view with a derate of 10% each way, and their power is the specification's 2 mW each.
* The drop figures assume the bump map above, which is not the chip's.
* The SRAM layouts are platform stubs, so the SRAMs' own drop, DRC and LVS are not part of any figure here.
