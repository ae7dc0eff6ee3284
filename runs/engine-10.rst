E27: the views from sign-off's extraction
=========================================

Release 1.1's layout (run E25, record engine-09) gave SIGNOFF PASS at both levels, and one own check failed: the engine's model of ``tok_ready`` gave a hold slack 11.8 ps above sign-off's at SS, against the 10 ps that ``make ssm_engine-view-timing`` allows. This record finds the cause, changes how both levels' views are written, and rebuilds the top on the tile's new views (run E27). The tile is the layout of run T10, unchanged; every run uses eight threads.

Cause
-----

The views were written from the layout flow's own extraction of the final layout (``6_final.spef``), while sign-off extracts the same layout afresh with the kit's rules and via resistances, and times the ports on that. The two extractions of E25's top were compared net by net (all 40,679 nets): the flow's total resistance of a net lies up to 129.7 ohm from sign-off's (6.8 ohm lower on average) and its capacitance up to 6.6 fF from it. Giving the flow's extractor the kit's via resistances before extraction, in a scratch session, left every one of those differences as it was, so the flow's extraction cannot be brought to sign-off's by its settings.

Written in scratch sessions from sign-off's extraction of each corner instead, with nothing else changed, the models of the same layouts gave:

.. list-table::
   :header-rows: 1

   * - Views
     - From the flow's extraction
     - From sign-off's extraction
   * - tile (T10), every group and corner
     - 5.6 ps below to 2.3 ps above sign-off
     - 0.7 ps below to 0.2 ps above sign-off
   * - top (E25), ``tok_ready`` hold at SS
     - 11.8 ps above sign-off (fails)
     - 3.2 ps above sign-off
   * - top (E25), every group and corner
     - 18.4 ps below to 11.8 ps above sign-off
     - 7.9 ps below to 3.8 ps above sign-off

Fix
---

Each level's extraction is now a step of the flow of its own: sign-off's ``parasitics`` check alone, run into ``build/LEVEL/extraction_run`` and keyed on the final DEF, the sign-off settings and sign-off's version, whose SPEF of each corner is kept without its date line in ``build/LEVEL/extraction``. The timing views of each corner, the hand-off constraints and the hand-off ``LEVEL.spef`` are written from it. The tile's views are inputs of every stage of the top, so the top was rebuilt from synthesis on them (E27), with the scripts of E25.

Run E27
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - E25
     - E27
   * - token lead, clock step (bound 20 to 42 ps)
     - 29.2 ps
     - 36.9 ps, one delay buffer at the branch's root
   * - hold buffers, clock step
     - not in the record
     - 3,076
   * - hold buffers, global route
     - 5,148
     - 2,382
   * - slew faults on the routed wires (flow), first round to last
     - 47, then none
     - 70, then none after eight rounds
   * - placed cells; hold buffers among them (by name)
     - 35,282; 9,606
     - 32,286; 5,859
   * - utilization placed, routed (the floorplan check's measure)
     - 53.4%, 64.2%
     - 52.7%, 60.1%

The whole sign-off run of E27 (``signoff run --record``) gives SIGNOFF PASS, and its figures are recorded in ``runs/signoff.csv``:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 417 s
   PASS  clocks       16 of 16 items passed, 633 s
   PASS  drc          3 of 3 items passed, 994 s
   figures: ... die_area_um2=61069 core_area_um2=54274 cell_area_um2=4892.3 wire_length_um=6.7889e+05 power_mw=108.28 period_ns=1.25 setup_slack_ns=0.042487 hold_slack_ns=0.011096 timed_endpoints=42008 exceptions=16 excepted_endpoints=2336 max_delays_ns=1.25
   SIGNOFF PASS ssm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack at SS is +42.5 ps, against E25's +131.8 ps. The worst path now runs from ``scan_in[27]`` into ``u_tile7``'s scan input, whose input delay is half the period; a chain of BUFx2 repair buffers drives 34 fF of wire on it, with 0.19 ns of slew. It is positive, and the path is a scan path timed in function mode; it was not repaired further. Hold slack at FF is +11.1 ps, port register skew 47.1 ps at SS (sign-off's bar 62.5 ps), static drop 1.57% on VDD and 1.62% on VSS, power at TT 108.3 mW.

The project's checks on E27, run in the working tree before the release run:

.. code-block:: text

   liberty_timing: PASS ssm_engine: 48 group figures within 10 ps above and 25 ps below sign-off
   liberty_timing: PASS ssm_tile: 24 group figures within 10 ps above and 25 ps below sign-off
   ok   utilization 52.7% (cells 4291 um2 over rows 8143 less keep-outs 0 um2), target at least 52.0%
   port_clocks: PASS SS token inputs           insertion  219.4  227.0  235.8 ps, skew  16.5 ps
   port_clocks: PASS SS tile edge, top side    insertion  266.1  275.6  281.3 ps, skew  15.2 ps

Every model figure of the top lies within 12.1 ps below and 3.4 ps above sign-off's, ``tok_ready``'s hold 2.5 ps above at SS, 3.4 ps at TT and 3.2 ps at FF. Flat timing passes in both modes at every corner (setup +28.5 ps at SS, inside the tiles; hold +8.0 ps at FF; the carry loop +86.1 ps at SS), and every port clock group lies within 16.5 ps. The view checks, their bad inputs, the floorplan check, the SLVT share (3.92%) and the scan shift through the top's 32 chains passed as well. The remaining own checks, and both levels' whole runs at the release bars, are those of the release run (record release-3).

Not measured: how many of E27's 5,859 hold buffers sign-off would not need.
