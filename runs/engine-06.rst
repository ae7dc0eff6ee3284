E9: hold repair at its cause, the token port registers' clock
===============================================================

In run E8, 4,853 of the top's 30,284 placed cells were hold buffers, and 4,451 of them sat on the D inputs of the token feeder's capture registers. The token inputs have a least input delay of 0 from the registers' mean clock arrival, so their hold need is whatever those registers' clock lags the mean.

Cause
-----

The worst token hold paths at the fast corner were read before and after the clock tree. With ideal clocks the token inputs held by +4.65 ps: 8 ps of uncertainty and 1.4 ps of hold time against 14 ps of data delay from the port. After the tree (E8), a capture register's late arrival was 167.5 ps against an early arrival of 143.2 ps at the register that the mean was read from. That is 24 ps of skew and OCV on top of the 8 ps of uncertainty and about 4 ps of hold time, against 14 to 20 ps of data delay. At the slow corner the token registers lagged the mean by about 23 ps.

The same registers drive the chunk SRAMs' write data. That path (41 ps clock to output, then an inverter of 24 ps) had +21 ps of slack against the SRAMs' 50 ps hold and 8 ps of uncertainty, because the SRAMs' branch led the registers' mean by 25 ps at the fast corner.

Fix
---

The token capture registers were moved onto a clock that does not lag the mean. Three runs tried a branch of their own, tapped between the SRAMs' branch and the register tree (E9a to E9c). With a lead of 16 ps (E9a) the top had 4,318 hold buffers, 2,539 of them still on the token inputs and 714 on the chunk reader, with setup at +108.9 ps. A lead of 30 ps gave 5,268 (E9b), and a balance loop at the route stage 31,615 cells and hold at -8.6 ps (E9c). The branch's trunk came out about 50 ps slower at global route than the tree builder had estimated, and the order SRAMs, then token registers, then the mean forced buffers onto the SRAMs' read captures. A reading of the change also showed that a token lead of about 80 ps at the slow corner fails sign-off's port skew bound of 5% of the period (design review row C1).

The flow now takes the 1,009 token port registers (those that ``tok_valid`` and ``tok_data`` reach, and those that drive ``tok_ready``, without the reset synchronizers) off the register tree and hangs them on the SRAMs' branch, which leads the mean. The delay at the register tree's root is added one buffer at a time until the SRAMs lead the mean by at least 40 ps at the slow corner, and stops before the earliest token register would lead it by more than 55 ps. The clock step stops with an error if either bound is missed (row C2).

With four delay buffers (E9d) the top had 1,625 hold buffers, 144 of them on the token inputs, but sign-off failed two checks:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
        fail port_skew/func/SS/clk: 0.066703 ns (at most 0.0625), u_token_feeder.write_data[496]$_DFF_P_/CLK at 0.2056, mean 0.2723; 324 of 1118 port registers over
   FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 2 pins over; worst rebuffer27002/A 0.3527 ns (at most 0.32), _37027_/Y 0.3415 ns (at most 0.32)

The bound on the token lead leaves three delay buffers (E9e), and the clock step reports:

.. code-block:: text

   clock: 3 delay buffers, the SRAMs lead by 43.5 ps and the earliest token register by 50.9 ps
   clock: at the fast corner the SRAMs lead the registers' mean of 160.8 ps by 21.8 ps

The slew misses were one net, an AO32x1 driving an inverter 45 um away, that its global route had left just under the limit. Slew is now repaired at global route with a 10% margin. Sign-off on E9e (``--only slack,electrical,clocks,power``) passed all four:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   port_skew/func/SS/clk 0.051915 ns (at most 0.0625), u_token_feeder.write_data[496]$_DFF_P_/CLK at 0.2095, mean 0.2614

Before and after
----------------

E8 was rebuilt from its commit with the same tools and gave the same cells and hold buffers. Power is sign-off's figure on ``test=workload`` at the typical corner. A whole run adds the tiles' power from their own run (4.70 mW each), which ``--only power`` leaves out. E8's whole-run figure is from its own run, the rebuilt E8 was read with ``--only power``, and E9e both ways, with the same testbench.

.. list-table::
   :header-rows: 1

   * - Figure
     - E8
     - E9e
   * - placed cells of the top
     - 30,284
     - 27,494
   * - hold buffers
     - 4,853
     - 2,154
   * - of them on the token inputs
     - 4,451
     - 681
   * - hold slack, FF (sign-off)
     - +8.1 ps
     - +10.3 ps
   * - setup slack, SS (sign-off)
     - +167.3 ps
     - +136.6 ps
   * - port register skew, SS (sign-off)
     - passed, figure not kept
     - 51.9 ps
   * - power, TT, whole sign-off run
     - 106.49 mW
     - 105.54 mW
   * - of it outside the tiles' own runs (``--only power``)
     - 68.88 mW
     - 67.93 mW

The SRAMs' hold was checked for each SRAM against its driving registers at the fast corner, from sign-off's endpoint slacks:

.. list-table::
   :header-rows: 1

   * - SRAM
     - worst hold slack
     - at
   * - ``u_chunk_a0`` to ``u_chunk_a3``
     - +19.6, +12.1, +17.4, +14.6 ps
     - write data
   * - ``u_chunk_b0`` to ``u_chunk_b3``
     - +12.8, +18.2, +18.2, +17.8 ps
     - write data
   * - ``u_carry_lo``, ``u_carry_hi``
     - +49.4, +45.6 ps
     - write data
   * - ``u_partial``
     - +42.5 ps
     - address

Of E9e's 2,154 hold buffers, 1,017 lie on the chunk SRAMs' write data (the token registers and the SRAMs now share a branch, so that path has only its own delay against the 50 ps hold), 682 on the token inputs, whose registers lead the mean by less than a budget of 0 needs at the fast corner, and 245 on scan paths into the chunk reader. The token port group stays on one branch, so the skew within it is small. Its lead costs the token inputs setup at the slow corner, where their worst path still holds by +220.6 ps (``tok_valid`` into the register file).

The whole sign-off run on E9e then passed every check but ``record``, whose recorded figures were those of E8 (setup +136.6 ps against +167.3 ps, cell area 4,490 against 4,750 um2), and ``runs/signoff.csv`` now holds E9e's. Flat timing and the own checks on E9e run with the release.
