# Release 1.4: the decay range flag as a functional ECO on release 1.3's top

ECO_BUILD := $(BUILD)/eco
ECO_DIR := $(ECO_BUILD)/ssm_engine
ECO_START := $(BUILD)/ssm_engine/6_final
# Release 1.3's final top DEF (run E41, release run R5)
ECO_START_SHA256 := 5ecbcfb4cc531870e0e7e90b8bc51c44415ffe902a700702471cb7a7fde409d4
ECO_CONFIG := signoff/ssm_engine_eco.toml
ECO_SIGNOFF := $(BUILD)/signoff/ssm_engine_eco

# The patched engine RTL and bench; the tile and common files are release 1.3's
ECO_RTL := $(foreach file,$(ssm_engine_RTL),$(if $(filter rtl/engine/%,$(file)),$(ECO_BUILD)/$(file),$(file)))
ECO_BENCH := $(ECO_BUILD)/tb/ssm_model_pkg.sv $(ECO_BUILD)/tb/ssm_engine_tb.sv
ECO_ENV := BLOCK=ssm_engine BLOCK_DIR=$(ECO_DIR) NUM_THREADS=$(NUM_THREADS) FLOW_SDC=$(ssm_engine_FLOW_SDC) \
  PNR_HOOKS=$(PNR_HOOKS) PNR_ECO_HOOKS=$(PNR_ECO_HOOKS)

.PHONY: eco-sources engine-eco-synth engine-eco-cones engine-eco-function engine-eco-final engine-eco-signoff \
  engine-eco-checks engine-eco-handoff

# Copy release 1.3's RTL and bench and apply the patches
$(ECO_BUILD)/patched.stamp: eco/rtl.patch eco/tb.patch $(ssm_engine_RTL) tb/ssm_model_pkg.sv tb/ssm_engine_tb.sv
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb && mkdir -p $(ECO_BUILD)
	cp -r rtl tb $(ECO_BUILD)/
	patch -s -p1 -d $(ECO_BUILD) < eco/rtl.patch
	patch -s -p1 -d $(ECO_BUILD) < eco/tb.patch
	@touch $@

eco-sources: $(ECO_BUILD)/patched.stamp

# The tile's views and the level's other folders, where the layout scripts
# and checks find them beside the ECO's own
$(ECO_BUILD)/links.stamp:
	@mkdir -p $(ECO_BUILD)/signoff $(ECO_BUILD)/handoff
	ln -sfn ../ssm_tile $(ECO_BUILD)/ssm_tile
	ln -sfn ../../signoff/ssm_tile $(ECO_BUILD)/signoff/ssm_tile
	ln -sfn ../../signoff/ssm_engine_eco $(ECO_BUILD)/signoff/ssm_engine
	ln -sfn ../../handoff/ssm_tile $(ECO_BUILD)/handoff/ssm_tile
	@touch $@

# Synthesis of the patched RTL, the ECO's reference for equivalence
$(ECO_DIR)/1_synth.key: $(ECO_BUILD)/patched.stamp $(ECO_BUILD)/links.stamp $(ssm_engine_DEPENDS) FORCE
	$(call write_key,$(ECO_RTL) $(ssm_engine_FLOW_SDC) $(SYNTH_SCRIPTS) flow/common/platform.tcl flow/ssm_engine/setup.tcl $(ssm_engine_INPUTS),$(SYNTH_VERSION) $(ECO_RTL))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.key
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(ECO_ENV) SDC_SCAN_FREE=1 RTL_FILES="$(ECO_RTL)" $(SYNTH) 2>&1 | tee $(ECO_DIR)/logs/1_synth.log | (grep -E 'FLOW-040|ERROR' || true)

engine-eco-synth: $(ECO_DIR)/1_synth.v

# The fan-in cones of the new and changed registers, and the estimate of
# cells added that the ECO's goal holds
ECO_CELLS_GOAL = $(shell sed -n '/figure = "cells_added"/{n;s/^max = //p}' $(ECO_CONFIG))

$(ECO_DIR)/cones.key: $(ECO_DIR)/1_synth.v FORCE
	$(call write_key,$(ECO_DIR)/1_synth.v flow/ssm_engine/eco_cones.tcl flow/ssm_engine/eco_settings.tcl $(COMMON_TCL) flow/ssm_engine/setup.tcl,$(PNR_VERSION))

$(ECO_DIR)/eco_cones.data: $(ECO_DIR)/cones.key
	$(ECO_ENV) ECO_NETLIST=$(ECO_DIR)/1_synth.v ECO_CONES=$@ $(PNR) flow/ssm_engine/eco_cones.tcl 2>&1 \
	  | tee $(ECO_DIR)/logs/eco_cones.log | grep '^eco:'
	@test -s $@

$(ECO_DIR)/estimate.txt: $(ECO_DIR)/eco_cones.data $(ECO_CONFIG)
	@cells=$$(sed -n 's/^eco: [0-9]* registers and \([0-9]*\) gates.*/\1/p' $(ECO_DIR)/logs/eco_cones.log); \
	new=$$(grep -c '^eco: register .* (new)' $(ECO_DIR)/logs/eco_cones.log); \
	test -n "$$cells" || { echo "eco: cannot read the cones' gate count"; exit 1; }; \
	estimate=$$(( (($$cells + $$new) * 11 + 9) / 10 )); \
	echo "eco: estimate $$estimate cells added ($$cells gates and $$new new registers, and one in ten for repair), goal $(ECO_CELLS_GOAL)"; \
	test "$$estimate" -eq "$(ECO_CELLS_GOAL)" || { echo "eco: the goal in $(ECO_CONFIG) is not the estimate"; exit 1; }; \
	echo $$estimate > $@

engine-eco-cones: $(ECO_DIR)/estimate.txt

# The ECO on release 1.3's final database, which must be release 1.3's
$(ECO_DIR)/6_final.key: $(ECO_START).odb $(ECO_DIR)/estimate.txt FORCE
	$(call write_key,$(ECO_START).def $(ECO_START).spef $(ECO_DIR)/eco_cones.data flow/ssm_engine/eco_function.tcl \
	  flow/ssm_engine/eco_settings.tcl flow/ssm_engine/figures.tcl flow/ssm_engine/token_registers.tcl $(COMMON_TCL) \
	  flow/ssm_engine/setup.tcl $(ssm_engine_SDC) $(PNR_HOOKS) $(ssm_engine_INPUTS),$(PNR_VERSION))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.key
	echo "$(ECO_START_SHA256)  $(ECO_START).def" | sha256sum --check --quiet \
	  || { echo "eco: $(ECO_START).def is not release 1.3's final top layout"; exit 1; }
	$(ECO_ENV) ECO_START=$(ECO_START) ECO_CONES=$(ECO_DIR)/eco_cones.data $(PNR) flow/ssm_engine/eco_function.tcl 2>&1 \
	  | tee $(ECO_DIR)/logs/eco_function.log | grep -E '^(eco|report|check):'

engine-eco-function: $(ECO_DIR)/6_final.odb

# Every other target of the ECO layout is made in the ECO's build folder,
# where the level's rules find its database as the final one. There the
# top's layout and the tile's layout and views are given, so that no rule,
# in that make or any below it, builds release 1.3's stages again.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ssm_engine_RTL="$(ECO_RTL)" \
  ssm_engine_LAYOUT_GIVEN=1 ssm_tile_LAYOUT_GIVEN=1 ssm_tile_VIEWS_GIVEN=1 \
  ssm_engine_SIGNOFF_CONFIG=$(ECO_CONFIG) ssm_engine_FLOORPLAN_STAGE=6_final HANDOFF_BLOCKS=ssm_engine \
  BENCH_ROOT=$(ECO_BUILD) BENCH_TB_ROOT=$(ECO_BUILD) \
  RESET_X_ENGINE_RTL="$(filter $(ECO_BUILD)/rtl/engine/%,$(ECO_RTL)) $(sort $(wildcard models/*.sv))" \
  FLAT_TILE_DIR=$(BUILD)/signoff/ssm_tile BENCH_EXTRA_CASES="$(ECO_BENCH_CASES)"

# Mutants of the new logic, each in tests/cases/bench, and the patched
# bench's run that must catch it with the line given
ECO_BENCH_CASES := decay_limit_1021 decay_any_beat decay_error_unreset decay_clear_stuck decay_clear_bit1 \
  decay_clear_wins decay_late_stage
bench_case_args_decay_limit_1021 := +test=extremes
bench_case_says_decay_limit_1021 := STATUS bit 2 read 0, the model gives 1 after one decay of 1021 among decays of 1020
bench_case_args_decay_any_beat := +test=extremes
bench_case_says_decay_any_beat := STATUS bit 2 read 1, the model gives 0 after beats whose decays are all 1020 or below
bench_case_args_decay_error_unreset := +test=registers
bench_case_says_decay_error_unreset := cfg_rdata unknown while cfg_ack is high
bench_case_args_decay_clear_stuck := +test=registers
bench_case_says_decay_clear_stuck := STATUS bit 2 read 1, the model gives 0 after a clear, with the last beat above the range still on tok_data
bench_case_args_decay_clear_bit1 := +test=registers
bench_case_says_decay_clear_bit1 := STATUS bit 2 read 1, the model gives 0 after a clear, with the last beat above the range still on tok_data
bench_case_args_decay_clear_wins := +test=handshake_sweep
bench_case_says_decay_clear_wins := STATUS bit 2 read 0 after a clearing write met by a beat above the range taken at clk edge A-2
bench_case_args_decay_late_stage := +test=handshake_sweep
bench_case_says_decay_late_stage := STATUS bit 2 read 0 with a beat above the range taken at clk edge A-3

engine-eco-final: $(ECO_DIR)/6_final.odb $(ECO_BUILD)/links.stamp
	$(ECO_MAKE) $(ECO_DIR)/6_final.gds

# The ECO's whole sign-off run
engine-eco-signoff: engine-eco-final
	$(SIGNOFF) run $(ECO_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_FLAGS)

# Hand-off views of the ECO layout
engine-eco-handoff: engine-eco-final
	$(ECO_MAKE) handoff

# Every own check of the top, on the ECO layout and its sign-off run
ECO_CHECKS := engine-floorplan-check engine-slvt-final engine-scan-shift reset-x flat-timing port-clocks \
  check-cases-layout bench-own bench-cases handoff-check view-cases flat-analyses check-cases-flat

engine-eco-checks: engine-eco-final
	$(ECO_MAKE) -k $(ECO_CHECKS)
