Release 1.4's functional ECO
============================

Release 1.4 added STATUS bit 2 as a functional ECO on release 1.3's routed top level (run E42, record ``runs/eco-01.rst``). From release 1.5 on, the RTL and testbench hold that change, and the top level is laid out again from the RTL, so nothing in the build or in CI uses these files any more:

* ``rtl.patch`` and ``tb.patch``, the change to release 1.3's RTL and testbench,
* ``design.json`` and ``ssm_engine_eco.toml``, the design and sign-off configuration of the ECO layout,
* ``eco.mk``, its make rules, and ``flow/ssm_engine/eco_cones.tcl``, ``eco_function.tcl`` and ``eco_settings.tcl``, the ECO stage.

They run at release 1.4's commit, 9070a2c, where ``make signoff`` builds release 1.3's top, applies the ECO and signs off all three configurations (the sign-off configuration then lies at ``signoff/ssm_engine_eco.toml``).
