# Earwig-SSE implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

NUM_THREADS ?= 4
BUILD := build
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include tools/checks.mk
include tools/scan_shift.mk
include $(sort $(wildcard flow/*/block.mk))

BLOCKS := $(patsubst flow/%/block.mk,%,$(sort $(wildcard flow/*/block.mk)))
# Scripts that every stage sources; the ECO stage script is keyed by its own stage alone
COMMON_TCL := $(filter-out flow/common/eco.tcl,$(sort $(wildcard flow/common/*.tcl)))

.PHONY: all FORCE
all: $(foreach block,$(BLOCKS),$(block)-final)
FORCE:

# Stage keys. A key holds the content hashes of everything that a stage
# reads; it is rewritten only when that content changes, so a stage is redone
# when an input changes and not when a file is merely touched or rebuilt alike.
# $(1) files, $(2) words that count as well
define write_key
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key: $@ changed"; fi
endef

# The block's own script for a step, else the common one
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/common/$(2).tcl)

# A block's block.mk may also set NAME_DEPENDS, targets to make before any of
# its stages, NAME_INPUTS, files whose content counts in each of its keys,
# such as the views of a hardened block that it holds, and NAME_SCRIPT_INPUTS,
# files that count in the key of the stage that runs SCRIPT alone, such as
# scripts that the stage script sources, and NAME_GDS_FILES, the GDS of the
# hardened blocks that the stream-out merges in.

# Layout stage: $(1) block, $(2) stage file, $(3) script name, $(4) input stage file
define pnr_stage
$(BUILD)/$(1)/$(2).key: $(BUILD)/$(1)/$(4) $$($(1)_DEPENDS) FORCE
	$$(call write_key,$(BUILD)/$(1)/$(4) $(call stage_script,$(1),$(3)) $(COMMON_TCL) flow/$(1)/setup.tcl $$($(1)_SDC) $(PNR_HOOKS) $$($(1)_INPUTS) $$($(1)_$(3)_INPUTS),$(PNR_VERSION))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key
	@mkdir -p $(BUILD)/$(1)/logs
	$$($(1)_ENV) $(PNR) $(call stage_script,$(1),$(3)) 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log > /dev/null
	@grep -hE '^(report|check):' $(BUILD)/$(1)/logs/$(2).log || true
endef

define block_rules
$(1)_ENV := BLOCK=$(1) BLOCK_DIR=$(BUILD)/$(1) NUM_THREADS=$(NUM_THREADS) FLOW_SDC=$$($(1)_FLOW_SDC) PNR_HOOKS=$(PNR_HOOKS)

$(BUILD)/$(1)/1_synth.key: $$($(1)_DEPENDS) FORCE
	$$(call write_key,$$($(1)_RTL) $$($(1)_FLOW_SDC) $(SYNTH_SCRIPTS) flow/common/platform.tcl flow/$(1)/setup.tcl $$($(1)_INPUTS),$(SYNTH_VERSION) $$($(1)_RTL))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.key
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$$($(1)_ENV) SDC_SCAN_FREE=1 RTL_FILES="$$($(1)_RTL)" $(SYNTH) 2>&1 | tee $(BUILD)/$(1)/logs/1_synth.log | (grep -E 'FLOW-040|ERROR' || true)

$(call pnr_stage,$(1),2_floorplan,floorplan,1_synth.v)
$(call pnr_stage,$(1),3_place,place,2_floorplan.odb)
$(call pnr_stage,$(1),4_cts,clock,3_place.odb)
$(call pnr_stage,$(1),5_route,route,4_cts.odb)
$(call pnr_stage,$(1),6_final,final,5_route.odb)

# Timing ECO on the routed database, run when sign-off still finds violations
$(call pnr_stage,$(1),7_eco,eco,6_final.odb)

# Views for the level above, one session a corner
$(BUILD)/$(1)/views.key: $(BUILD)/$(1)/6_final.odb FORCE
	$$(call write_key,$(BUILD)/$(1)/6_final.odb flow/common/views.tcl $(COMMON_TCL) flow/$(1)/setup.tcl $$($(1)_SDC) $(PNR_HOOKS) $$($(1)_INPUTS),$(PNR_VERSION))

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views.key
	@mkdir -p $(BUILD)/$(1)/views
	for corner in SS TT FF; do \
	  $$($(1)_ENV) VIEW_CORNER=$$$$corner $(PNR) flow/common/views.tcl 2>&1 | tee $(BUILD)/$(1)/logs/7_views_$$$$corner.log | grep '^flow:' || exit 1; \
	done

# Stream out, merging the cells' GDS into the routed DEF
$(BUILD)/$(1)/gds.key: $(BUILD)/$(1)/6_final.odb FORCE
	$$(call write_key,$(BUILD)/$(1)/6_final.def flow/common/files.tcl flow/common/platform.tcl flow/$(1)/setup.tcl $$($(1)_GDS_FILES),$(FLOW_HOME))

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/gds.key
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(BUILD)/$(1)/klayout.lyt --reference-dir $(BUILD)/$(1) \
	  --lef-files $$(shell BLOCK=$(1) tclsh flow/common/files.tcl lef)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/6_final.def \
	  -rd in_files="$$(shell BLOCK=$(1) tclsh flow/common/files.tcl gds) $$($(1)_GDS_FILES)" -rd seal_file= \
	  -rd out_file=$$@ -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/$(1)/logs/6_gds.log > /dev/null

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-eco $(1)-views $(1)-picture $(1)-clean
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-place: $(BUILD)/$(1)/3_place.odb
$(1)-cts: $(BUILD)/$(1)/4_cts.odb
$(1)-route: $(BUILD)/$(1)/5_route.odb
$(1)-final: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.gds
$(1)-eco: $(BUILD)/$(1)/7_eco.odb
$(1)-views: $(BUILD)/$(1)/views/$(1).lef
$(1)-picture: $(BUILD)/$(1)/3_place.png
$(1)-clean:
	rm -rf $(BUILD)/$(1)

# Short names, such as tile-place
$(foreach stage,synth floorplan place cts route final eco views picture clean,$(eval .PHONY: $$($(1)_ALIAS)-$(stage))$(eval $$($(1)_ALIAS)-$(stage): $(1)-$(stage)))
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# Pictures of a stage's DEF
$(BUILD)/%.png: $(BUILD)/%.def
	BLOCK=$(notdir $(*D)) PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/common/picture.tcl > $(@:.png=.picture.log) 2>&1
	@test -s $@

# Small pictures for the run records
runs/%_routed.png: $(BUILD)/%/6_final.png flow/common/scale_picture.py
	klayout -zz -rd source=$< -rd target=$@ -rd width=800 -r flow/common/scale_picture.py

# Floorplan and scan targets of a placed block, and the same check on a bad input
.PHONY: tile-floorplan-check engine-floorplan-check case-floorplan-check case-floorplan-utilization case-floorplan-channel
tile-floorplan-check: $(BUILD)/ssm_tile/3_place.odb
	python3 checks/floorplan_check.py --block ssm_tile --def $(BUILD)/ssm_tile/3_place.def --setup flow/ssm_tile/setup.tcl

engine-floorplan-check: $(BUILD)/ssm_engine/3_place.odb
	python3 checks/floorplan_check.py --block ssm_engine --def $(BUILD)/ssm_engine/3_place.def \
	  --setup flow/ssm_engine/setup.tcl --lef $(BUILD)/ssm_tile/views/ssm_tile.lef

case-floorplan-check: $(BUILD)/ssm_tile/3_place.odb
	@mkdir -p $(BUILD)/cases/floorplan
	sed -f tests/cases/floorplan/clock_pin_south.sed $(BUILD)/ssm_tile/3_place.def > $(BUILD)/cases/floorplan/3_place.def
	@if python3 checks/floorplan_check.py --block ssm_tile --def $(BUILD)/cases/floorplan/3_place.def \
	    --setup flow/ssm_tile/setup.tcl > $(BUILD)/cases/floorplan/check.log; then \
	  echo "case-floorplan-check: FAIL, the check passed a clock pin on the south edge"; exit 1; \
	elif grep -q "clk on south" $(BUILD)/cases/floorplan/check.log; then \
	  echo "case-floorplan-check: PASS, the check failed as it should"; \
	else \
	  cat $(BUILD)/cases/floorplan/check.log; echo "case-floorplan-check: FAIL, the check failed for another reason"; exit 1; fi

# The tile's placement with rows added, 0.9 points under its floor, which
# must fail the utilization rule
case-floorplan-utilization: $(BUILD)/ssm_tile/3_place.odb
	@mkdir -p $(BUILD)/cases/floorplan
	sed -f tests/cases/floorplan/extra_rows.sed $(BUILD)/ssm_tile/3_place.def > $(BUILD)/cases/floorplan/rows_3_place.def
	@if python3 checks/floorplan_check.py --block ssm_tile --def $(BUILD)/cases/floorplan/rows_3_place.def \
	    --setup flow/ssm_tile/setup.tcl > $(BUILD)/cases/floorplan/utilization.log; then \
	  echo "case-floorplan-utilization: FAIL, the check passed a tile under its utilization target"; exit 1; \
	elif grep -q "FAIL utilization 57\.[0-9]%" $(BUILD)/cases/floorplan/utilization.log; then \
	  echo "case-floorplan-utilization: PASS, the check failed as it should"; \
	else \
	  cat $(BUILD)/cases/floorplan/utilization.log; echo "case-floorplan-utilization: FAIL, the check failed for another reason"; exit 1; fi

# The top's placement with one SRAM moved, which must fail the channel rule
case-floorplan-channel: $(BUILD)/ssm_engine/3_place.odb
	@mkdir -p $(BUILD)/cases/floorplan
	sed -f tests/cases/floorplan/wide_channel.sed $(BUILD)/ssm_engine/3_place.def > $(BUILD)/cases/floorplan/engine_3_place.def
	! cmp -s $(BUILD)/ssm_engine/3_place.def $(BUILD)/cases/floorplan/engine_3_place.def
	@if python3 checks/floorplan_check.py --block ssm_engine --def $(BUILD)/cases/floorplan/engine_3_place.def \
	    --setup flow/ssm_engine/setup.tcl --lef $(BUILD)/ssm_tile/views/ssm_tile.lef > $(BUILD)/cases/floorplan/channel.log; then \
	  echo "case-floorplan-channel: FAIL, the check passed a 13.55 um channel"; exit 1; \
	elif grep -q "plain channels wider than 12.0 um: u_chunk_a0.u_macro/u_chunk_b0.u_macro" $(BUILD)/cases/floorplan/channel.log; then \
	  echo "case-floorplan-channel: PASS, the check failed as it should"; \
	else \
	  cat $(BUILD)/cases/floorplan/channel.log; echo "case-floorplan-channel: FAIL, the check failed for another reason"; exit 1; fi

# Continuous integration: function at both levels, the tile through
# placement with equivalence, early sign-off of both levels, own checks
SIGNOFF := signoff
CI_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-tile ci-early ci-checks
ci: ci-function ci-tile ci-early ci-checks
	@echo "ci: all steps passed"

ci-function:
	$(SIGNOFF) run signoff/ssm_engine.toml --only $(CI_FUNCTION) -j $(NUM_THREADS) --out $(BUILD)/ci/engine_function
	$(SIGNOFF) run signoff/ssm_tile.toml --only $(CI_FUNCTION) -j $(NUM_THREADS) --out $(BUILD)/ci/tile_function

ci-tile: tile-place tile-equiv-place tile-floorplan-check case-floorplan-check case-floorplan-utilization

ci-early: tile-place engine-synth
	$(SIGNOFF) run signoff/ssm_tile.toml --early $(BUILD)/ssm_tile/3_place.def -j $(NUM_THREADS)
	$(SIGNOFF) run signoff/ssm_engine.toml --early $(BUILD)/ssm_engine/1_synth.v -j $(NUM_THREADS)

ci-checks: tile-slvt reset-x-rtl check-cases bench-cases bench-own

# Hand-off views for chip integration: GDS, LEF, Liberty per corner,
# netlist, parasitics and constraints of each level
HANDOFF_BLOCKS ?= $(BLOCKS)

.PHONY: handoff
handoff: $(foreach block,$(HANDOFF_BLOCKS),$(block)-final $(block)-views)
	@for block in $(HANDOFF_BLOCKS); do \
	  mkdir -p $(BUILD)/handoff/$$block; \
	  cp $(BUILD)/$$block/6_final.gds $(BUILD)/$$block/6_final.v $(BUILD)/$$block/6_final.spef \
	     $(BUILD)/$$block/6_final.sdc $(BUILD)/$$block/views/* $(BUILD)/handoff/$$block/; \
	  echo "handoff: $$block in $(BUILD)/handoff/$$block"; \
	done

# Every level from this checkout to GDS, its whole sign-off run, then the
# project's own checks, flat timing among them, on sign-off's layouts;
# outside CI
.PHONY: signoff
signoff: handoff
	$(SIGNOFF) run signoff/ssm_tile.toml -j $(NUM_THREADS)
	$(SIGNOFF) run signoff/ssm_engine.toml -j $(NUM_THREADS)
	$(MAKE) -k tile-floorplan-check engine-floorplan-check tile-slvt-final engine-slvt-final tile-equiv-final tile-scan-shift engine-scan-shift \
	  reset-x flat-timing port-clocks check-cases check-cases-layout case-floorplan-check case-floorplan-utilization case-floorplan-channel case-scan-shift \
	  bench-own bench-cases
