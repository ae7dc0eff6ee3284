# Earwig-SSE implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

NUM_THREADS ?= 4
BUILD := build
# The sign-off command, which also gives the extraction that views are written from
SIGNOFF := signoff
SIGNOFF_VERSION := $(shell $(SIGNOFF) --version 2>/dev/null)
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include tools/checks.mk
include tools/scan_shift.mk
include $(sort $(wildcard flow/*/block.mk))

BLOCKS := $(patsubst flow/%/block.mk,%,$(sort $(wildcard flow/*/block.mk)))
# Scripts that every stage sources; the ECO, hand-off and view scripts are
# keyed by their own steps alone
COMMON_TCL := $(filter-out flow/common/eco.tcl flow/common/handoff.tcl flow/common/views.tcl,$(sort $(wildcard flow/common/*.tcl)))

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
$(1)_ENV := BLOCK=$(1) BLOCK_DIR=$(BUILD)/$(1) NUM_THREADS=$(NUM_THREADS) FLOW_SDC=$$($(1)_FLOW_SDC) PNR_HOOKS=$(PNR_HOOKS) PNR_ECO_HOOKS=$(PNR_ECO_HOOKS) \
  ROUTED_STAGE=$(if $($(1)_ROUTE_ECO),5_2_route_eco,5_route)

# A level whose layout is given (such as a functional ECO's start, in a
# build folder of its own) has no rules for its stages, or for its views
# where those are given too, so that no make below can build them again
ifeq ($$($(1)_LAYOUT_GIVEN),)
$(BUILD)/$(1)/1_synth.key: $$($(1)_DEPENDS) FORCE
	$$(call write_key,$$($(1)_RTL) $$($(1)_FLOW_SDC) $(SYNTH_SCRIPTS) flow/common/platform.tcl flow/$(1)/setup.tcl $$($(1)_INPUTS),$(SYNTH_VERSION) $$($(1)_RTL))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.key
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$$($(1)_ENV) SDC_SCAN_FREE=1 RTL_FILES="$$($(1)_RTL)" $(SYNTH) 2>&1 | tee $(BUILD)/$(1)/logs/1_synth.log | (grep -E 'FLOW-040|ERROR' || true)

$(call pnr_stage,$(1),2_floorplan,floorplan,1_synth.v)
$(call pnr_stage,$(1),3_place,place,2_floorplan.odb)
$(call pnr_stage,$(1),4_cts,clock,3_place.odb)
$(if $($(1)_GLOBAL_ROUTE),$(call pnr_stage,$(1),5_1_global_route,global_route,4_cts.odb))
$(call pnr_stage,$(1),5_route,route,$(if $($(1)_GLOBAL_ROUTE),5_1_global_route.odb,4_cts.odb))
$(if $($(1)_ROUTE_ECO),$(call pnr_stage,$(1),5_2_route_eco,route_eco,5_route.odb))
$(call pnr_stage,$(1),6_final,final,$(if $($(1)_ROUTE_ECO),5_2_route_eco.odb,5_route.odb))

# Timing ECO on the routed database, run when sign-off still finds violations
$(call pnr_stage,$(1),7_eco,eco,6_final.odb)
endif

# Sign-off's extraction of the final layout, for each corner, from which the
# views and the hand-off parasitics are written. The layout flow's extractor
# and sign-off's differ by up to 130 ohm on a net of run E25's top, and a model
# written from the flow's extraction put tok_ready's hold slack 11.8 ps above
# sign-off's. The run's date line is left out, so that a run of the same
# layout gives the same files.
$(1)_SIGNOFF_CONFIG ?= signoff/$(1).toml

ifeq ($$($(1)_VIEWS_GIVEN),)
$(BUILD)/$(1)/extraction.key: $(BUILD)/$(1)/6_final.odb FORCE
	$$(call write_key,$(BUILD)/$(1)/6_final.def $$($(1)_SIGNOFF_CONFIG) signoff/$(1).limits.toml $$($(1)_INPUTS),$$(SIGNOFF_VERSION))

$(BUILD)/$(1)/extraction/SS.spef: $(BUILD)/$(1)/extraction.key
	@mkdir -p $(BUILD)/$(1)/logs
	rm -rf $(BUILD)/$(1)/extraction
	$$(SIGNOFF) run $$($(1)_SIGNOFF_CONFIG) --only parasitics -j $(NUM_THREADS) --out $(BUILD)/$(1)/extraction_run \
	  > $(BUILD)/$(1)/logs/7_extraction.log 2>&1 || { tail -5 $(BUILD)/$(1)/logs/7_extraction.log; exit 1; }
	@mkdir -p $(BUILD)/$(1)/extraction
	for corner in FF TT SS; do \
	  sed '/^\*DATE /d' $(BUILD)/$(1)/extraction_run/parasitics/$$$$corner.spef > $(BUILD)/$(1)/extraction/$$$$corner.spef || exit 1; \
	done

# Views for the level above, one session a corner, on sign-off's extraction
$(BUILD)/$(1)/views.key: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/extraction/SS.spef FORCE
	$$(call write_key,$(BUILD)/$(1)/6_final.odb $(foreach corner,SS TT FF,$(BUILD)/$(1)/extraction/$(corner).spef) flow/common/views.tcl $(COMMON_TCL) flow/$(1)/setup.tcl $$($(1)_SDC) $(PNR_HOOKS) $$($(1)_INPUTS),$(PNR_VERSION))

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views.key
	@mkdir -p $(BUILD)/$(1)/views
	for corner in SS TT FF; do \
	  $$($(1)_ENV) VIEW_CORNER=$$$$corner VIEW_SPEF=$(BUILD)/$(1)/extraction/$$$$corner.spef $(PNR) flow/common/views.tcl 2>&1 \
	    | tee $(BUILD)/$(1)/logs/7_views_$$$$corner.log | grep '^flow:' || exit 1; \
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

# Hand-off netlists and the constraints of each mode, one session each
$(1)_MODES := $$(patsubst constraints/$(1)_%.sdc,%,$$($(1)_SDC))

$(BUILD)/$(1)/handoff.key: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/extraction/SS.spef FORCE
	$$(call write_key,$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/extraction/SS.spef flow/common/handoff.tcl $(COMMON_TCL) flow/$(1)/setup.tcl $$($(1)_SDC) $(PNR_HOOKS) $$($(1)_INPUTS),$(PNR_VERSION))

$(BUILD)/$(1)/handoff/$(1).v: $(BUILD)/$(1)/handoff.key
	@mkdir -p $(BUILD)/$(1)/handoff $(BUILD)/$(1)/logs
	for mode in netlist $$($(1)_MODES); do \
	  $$($(1)_ENV) HANDOFF_MODE=$$$$mode HANDOFF_SDC=constraints/$(1)_$$$$mode.sdc HANDOFF_DIR=$(BUILD)/$(1)/handoff \
	    HANDOFF_SPEF=$(BUILD)/$(1)/extraction/SS.spef \
	    $(PNR) flow/common/handoff.tcl 2>&1 | tee $(BUILD)/$(1)/logs/8_handoff_$$$$mode.log | grep '^flow:' || exit 1; \
	done

# The merged stream again, with each shape once
$(BUILD)/$(1)/handoff/$(1).gds: $(BUILD)/$(1)/6_final.gds flow/common/handoff_stream.py
	@mkdir -p $$(@D)
	klayout -zz -rd source=$$< -rd target=$$@ -r flow/common/handoff_stream.py

# Every view of the level in one folder
$(BUILD)/handoff/$(1)/$(1).lef: $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/handoff/$(1).v $(BUILD)/$(1)/handoff/$(1).gds
	rm -rf $(BUILD)/handoff/$(1) && mkdir -p $(BUILD)/handoff/$(1)
	cp $(BUILD)/$(1)/handoff/* $(BUILD)/$(1)/views/* $(BUILD)/handoff/$(1)/
	cp $(BUILD)/$(1)/extraction/SS.spef $(BUILD)/handoff/$(1)/$(1).spef
	@echo "handoff: $(1) in $(BUILD)/handoff/$(1)"
endif

$(1)-handoff: $(1)-final $(BUILD)/handoff/$(1)/$(1).lef

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-global-route $(1)-route $(1)-final $(1)-eco $(1)-views $(1)-handoff $(1)-picture $(1)-clean
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-place: $(BUILD)/$(1)/3_place.odb
$(1)-cts: $(BUILD)/$(1)/4_cts.odb
$(1)-global-route: $(BUILD)/$(1)/$(if $($(1)_GLOBAL_ROUTE),5_1_global_route,5_route).odb
$(1)-route: $(BUILD)/$(1)/$(if $($(1)_ROUTE_ECO),5_2_route_eco,5_route).odb
$(1)-final: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.gds
$(1)-eco: $(BUILD)/$(1)/7_eco.odb
$(1)-views: $(BUILD)/$(1)/views/$(1).lef
$(1)-picture: $(BUILD)/$(1)/3_place.png
$(1)-clean:
	rm -rf $(BUILD)/$(1)

# Short names, such as tile-place
$(foreach stage,synth floorplan place cts global-route route final eco views handoff picture clean,$(eval .PHONY: $$($(1)_ALIAS)-$(stage))$(eval $$($(1)_ALIAS)-$(stage): $(1)-$(stage)))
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
# Signals and free tracks across the top's cuts, on its placed database
.PHONY: engine-cut-budget
engine-cut-budget: $(BUILD)/ssm_engine/3_place.odb
	$(ssm_engine_ENV) CUT_STAGE=3_place $(PNR) flow/ssm_engine/cut_budget.tcl 2>&1 | grep '^budget:'

# The top's hold buffers by group and step, and the hold that its final
# layout needs without them: the layout with every hold buffer taken out,
# timed by the flow's estimates and by sign-off's extraction and timing (run
# into a folder of its own, and failing on hold, as it should). The tables
# are printed; the rows go to hold_account.tsv and hold_need/.
HOLD_NEED := $(BUILD)/ssm_engine/hold_need
.PHONY: engine-hold-account engine-hold-need
engine-hold-account: $(BUILD)/ssm_engine/6_final.odb
	$(ssm_engine_ENV) $(PNR) flow/ssm_engine/hold_account.tcl 2>&1 | tee $(BUILD)/ssm_engine/logs/hold_account.log | grep '^account:'

engine-hold-need: $(BUILD)/ssm_engine/6_final.odb
	rm -rf $(HOLD_NEED) && mkdir -p $(HOLD_NEED)
	$(ssm_engine_ENV) STRIP_DIR=$(HOLD_NEED) $(PNR) flow/ssm_engine/hold_strip.tcl > $(HOLD_NEED)/hold_strip.log 2>&1
	sed 's|^def = .*|def = "$(HOLD_NEED)/6_final.def"|' signoff/ssm_engine.toml > $(HOLD_NEED)/ssm_engine.toml
	-$(SIGNOFF) run $(HOLD_NEED)/ssm_engine.toml --only parasitics,slack -j $(NUM_THREADS) --out $(HOLD_NEED)/signoff > $(HOLD_NEED)/signoff.log 2>&1
	$(ssm_engine_ENV) STRIP_DIR=$(HOLD_NEED) SIGNOFF_OUT=$(HOLD_NEED)/signoff $(PNR) flow/ssm_engine/hold_need.tcl 2>&1 \
	  | tee $(HOLD_NEED)/hold_need.log | grep '^need:'

.PHONY: tile-floorplan-check engine-floorplan-check case-floorplan-check case-floorplan-utilization case-floorplan-channel
tile-floorplan-check: $(BUILD)/ssm_tile/3_place.odb
	python3 checks/floorplan_check.py --block ssm_tile --def $(BUILD)/ssm_tile/3_place.def --setup flow/ssm_tile/setup.tcl

# The stage whose layout the top's check reads: the placement, or the final
# layout of an ECO, which has no placement stage of its own
ssm_engine_FLOORPLAN_STAGE ?= 3_place
engine-floorplan-check: $(BUILD)/ssm_engine/$(ssm_engine_FLOORPLAN_STAGE).odb
	python3 checks/floorplan_check.py --block ssm_engine --def $(BUILD)/ssm_engine/$(ssm_engine_FLOORPLAN_STAGE).def \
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

# The testbench in tb/ is locked at release 1.3's. The project's testbench,
# which design.json names, is that bench with bench/tb.patch applied: the
# decay range flag's tests and the register port's and block start's tests
# of release 1.5, which add runs and checks and take none away.
BENCH_SRC := $(BUILD)/bench_src
BENCH_SRC_FILES := $(BENCH_SRC)/tb/ssm_model_pkg.sv $(BENCH_SRC)/tb/ssm_engine_tb.sv

$(BENCH_SRC_FILES) &: tb/ssm_model_pkg.sv tb/ssm_engine_tb.sv bench/tb.patch
	rm -rf $(BENCH_SRC) && mkdir -p $(BENCH_SRC)
	cp -r tb $(BENCH_SRC)/
	patch -s -p1 -d $(BENCH_SRC) < bench/tb.patch

.PHONY: bench-sources
bench-sources: $(BENCH_SRC_FILES)

# Continuous integration: function at both levels, the tile through
# placement with equivalence, early sign-off of both levels, own checks
CI_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-tile ci-early ci-checks
ci: ci-function ci-tile ci-early ci-checks
	@echo "ci: all steps passed"

ci-function: bench-sources
	$(SIGNOFF) run signoff/ssm_engine.toml --only $(CI_FUNCTION) -j $(NUM_THREADS) --out $(BUILD)/ci/engine_function
	$(SIGNOFF) run signoff/ssm_tile.toml --only $(CI_FUNCTION) -j $(NUM_THREADS) --out $(BUILD)/ci/tile_function

ci-tile: tile-place tile-equiv-place tile-floorplan-check case-floorplan-check case-floorplan-utilization

ci-early: tile-place engine-synth
	$(SIGNOFF) run signoff/ssm_tile.toml --early $(BUILD)/ssm_tile/3_place.def -j $(NUM_THREADS)
	$(SIGNOFF) run signoff/ssm_engine.toml --early $(BUILD)/ssm_engine/1_synth.v -j $(NUM_THREADS)

ci-checks: tile-slvt reset-x-rtl check-cases bench-cases bench-own bench-locked

# Hand-off views for chip integration: GDS, LEF, Liberty per corner,
# netlists, parasitics and the constraints of each mode, of each level
HANDOFF_BLOCKS ?= $(BLOCKS)

.PHONY: handoff
handoff: $(foreach block,$(HANDOFF_BLOCKS),$(block)-handoff)

# Checks of each level's views as the level above uses them: the abstract
# and the stream against the routed layout, both read into the router and
# the timer, the models against sign-off's port timing, and the netlist
# against the RTL. The timing check needs a sign-off run of the same layout,
# at least its slack group.
HANDOFF := $(BUILD)/handoff
VIEW_BUILD := $(BUILD)/checks/views
# A model's slack may lie 10 ps above sign-off's (optimistic) and 25 ps below
# (pessimistic, which costs the level above margin but hides no miss)
VIEW_TOLERANCE_PS ?= 10
VIEW_PESSIMISM_PS ?= 25
ssm_tile_SIGNOFF ?= $(BUILD)/signoff/ssm_tile
ssm_engine_SIGNOFF ?= $(BUILD)/signoff/ssm_engine

# The DIEAREA layer of the platform's stream layer map
VIEW_OUTLINE_LAYER := 235/0

# $(1) block: the technology LEF, then the LEF of every master
view_lefs = $(shell BLOCK=$(1) tclsh flow/common/files.tcl lef)
# $(1) block, $(2) corner: the Liberty of every master
view_cells = $(shell echo 'source flow/common/platform.tcl; source flow/$(1)/setup.tcl; \
  puts [concat [liberty_files $(2) $$flavours] [macro_liberty_files $$macros] [block_liberty_files $$blocks $(2)]]' | tclsh)

# $(1) block, $(2) abstract, $(3) stream, $(4) model of each corner, as CORNER=FILE
lef_check = python3 checks/lef_check.py --block $(1) --lef $(2) --def $(BUILD)/$(1)/6_final.def \
  --tech-lef $(firstword $(call view_lefs,$(1))) --cell-lef $(wordlist 2,999,$(call view_lefs,$(1)))
gds_check = python3 checks/gds_check.py --block $(1) --gds $(3) --lef $(HANDOFF)/$(1)/$(1).lef \
  --def $(BUILD)/$(1)/6_final.def --outline-layer $(VIEW_OUTLINE_LAYER) --reference $(BUILD)/$(1)/6_final.gds \
  $(if $($(1)_GDS_FILES),--hardened $(foreach file,$($(1)_GDS_FILES),$(notdir $(patsubst %/,%,$(dir $(file))))=$(HANDOFF)/$(notdir $(patsubst %/,%,$(dir $(file))))/$(notdir $(patsubst %/,%,$(dir $(file)))).gds))
view_read = python3 checks/view_read.py --block $(1) --netlist $(HANDOFF)/$(1)/$(1).v \
  --tech-lef $(firstword $(call view_lefs,$(1))) --lef $(2) --liberty $(4) --router "$(PNR)" --work $(VIEW_BUILD)/$(1)_read
view_timing = python3 checks/liberty_timing.py --block $(1) --netlist $(HANDOFF)/$(1)/$(1).v --model $(4) \
  --cells $(foreach corner,SS TT FF,$(addprefix $(corner)=,$(call view_cells,$(1),$(corner)))) \
  --sdc constraints/$(1)_func.sdc --signoff $($(1)_SIGNOFF) --group $($(1)_PORT_GROUPS) \
  --tolerance-ps $(VIEW_TOLERANCE_PS) --pessimism-ps $(VIEW_PESSIMISM_PS) --router "$(PNR)" --work $(VIEW_BUILD)/$(1)_timing

view_models = $(foreach corner,SS TT FF,$(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).lib)

define view_checks
.PHONY: $(1)-view-lef $(1)-view-gds $(1)-view-read $(1)-view-timing
$(1)-view-lef: $(1)-handoff
	$$(call lef_check,$(1),$(HANDOFF)/$(1)/$(1).lef)

$(1)-view-gds: $(1)-handoff $$(foreach file,$$($(1)_GDS_FILES),$$(notdir $$(patsubst %/,%,$$(dir $$(file))))-handoff)
	$$(call gds_check,$(1),,$(HANDOFF)/$(1)/$(1).gds)

$(1)-view-read: $(1)-handoff
	$$(call view_read,$(1),$(HANDOFF)/$(1)/$(1).lef,,$$(call view_models,$(1)))

$(1)-view-timing: $(1)-handoff
	$$(call view_timing,$(1),,,$$(call view_models,$(1)))

# Short names, such as tile-view-lef
$$(foreach check,lef gds read timing equiv,$$(eval .PHONY: $$($(1)_ALIAS)-view-$$(check))$$(eval $$($(1)_ALIAS)-view-$$(check): $(1)-view-$$(check)))
endef

$(foreach block,$(BLOCKS),$(eval $(call view_checks,$(block))))

VIEW_CHECKS := $(foreach block,$(HANDOFF_BLOCKS),$(foreach check,lef gds read timing equiv,$(block)-view-$(check)))

# Run every check of the views, then count them
.PHONY: handoff-check
handoff-check: handoff
	@mkdir -p $(VIEW_BUILD) && rm -f $(VIEW_BUILD)/*.result
	-@for check in $(VIEW_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(VIEW_BUILD)/$$check.log 2>&1; then result=pass; else result=fail; fi; \
	  echo $$result > $(VIEW_BUILD)/$$check.result; \
	  grep -hE '^[a-z_]+: (PASS|FAIL) ' $(VIEW_BUILD)/$$check.log | tail -n 1 || tail -n 3 $(VIEW_BUILD)/$$check.log; \
	  echo "handoff-check: $$check $$result, log $(VIEW_BUILD)/$$check.log"; \
	done
	@passed=$$(cat $(VIEW_BUILD)/*.result | grep -c pass); failed=$$(cat $(VIEW_BUILD)/*.result | grep -c fail); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Bad inputs of the view checks, each of which its check must fail with the
# message named

# $(1) case, $(2) line that the log must hold, $(3) command
define view_case
	@mkdir -p $(VIEW_BUILD)/cases
	@echo "case: $(1), the check must fail"
	@( $(3) ) > $(VIEW_BUILD)/cases/$(1).log 2>&1; code=$$?; \
	  grep -F -m 3 '$(2)' $(VIEW_BUILD)/cases/$(1).log; \
	  if [ $$code -ne 0 ] && grep -q -F '$(2)' $(VIEW_BUILD)/cases/$(1).log; then \
	    echo "case: $(1) failed as it must"; \
	  else \
	    tail -n 20 $(VIEW_BUILD)/cases/$(1).log; echo "case: $(1) gave exit $$code, see $(VIEW_BUILD)/cases/$(1).log"; exit 1; \
	  fi
endef

.PHONY: view-cases case-view-lef case-view-pad case-view-gds case-view-read case-view-timing case-view-equiv
view-cases:
	@$(MAKE) --no-print-directory -k case-view-lef case-view-pad case-view-gds case-view-read case-view-timing case-view-equiv \
	  && echo "view-cases: every check failed on its bad input" || { echo "view-cases: FAIL, a check passed a bad input"; exit 1; }

# The top's abstract with the notch open on M8
case-view-lef: ssm_engine-handoff
	@mkdir -p $(VIEW_BUILD)/cases
	python3 tests/cases/views/notch_open.py $(HANDOFF)/ssm_engine/ssm_engine.lef $(VIEW_BUILD)/cases/ssm_engine.lef
	! cmp -s $(HANDOFF)/ssm_engine/ssm_engine.lef $(VIEW_BUILD)/cases/ssm_engine.lef
	$(call view_case,view_lef,FAIL notch open on M8,$(call lef_check,ssm_engine,$(VIEW_BUILD)/cases/ssm_engine.lef))

# The top's abstract with Pad closed over the whole rectangle, as in release 1.0
comma := ,
case-view-pad: ssm_engine-handoff
	@mkdir -p $(VIEW_BUILD)/cases
	sed -f tests/cases/views/pad_closed.sed $(HANDOFF)/ssm_engine/ssm_engine.lef > $(VIEW_BUILD)/cases/pad_ssm_engine.lef
	! cmp -s $(HANDOFF)/ssm_engine/ssm_engine.lef $(VIEW_BUILD)/cases/pad_ssm_engine.lef
	$(call view_case,view_pad,FAIL Pad obstructed outside the notch$(comma) where the layout draws only pins or nothing,$(call lef_check,ssm_engine,$(VIEW_BUILD)/cases/pad_ssm_engine.lef))

# The top's stream with the tile cell cleared
case-view-gds: ssm_engine-handoff ssm_tile-handoff
	@mkdir -p $(VIEW_BUILD)/cases
	klayout -zz -rd source=$(HANDOFF)/ssm_engine/ssm_engine.gds -rd target=$(VIEW_BUILD)/cases/ssm_engine.gds \
	  -r tests/cases/views/empty_tile.py
	$(call view_case,view_gds,FAIL hardened block ssm_tile is empty,$(call gds_check,ssm_engine,,$(VIEW_BUILD)/cases/ssm_engine.gds))

# The tile's abstract with one pin on a layer that the technology lacks
case-view-read: ssm_tile-handoff
	@mkdir -p $(VIEW_BUILD)/cases
	sed -f tests/cases/views/pin_layer.sed $(HANDOFF)/ssm_tile/ssm_tile.lef > $(VIEW_BUILD)/cases/ssm_tile.lef
	! cmp -s $(HANDOFF)/ssm_tile/ssm_tile.lef $(VIEW_BUILD)/cases/ssm_tile.lef
	$(call view_case,view_read,FAIL the router read 323 pins,$(call view_read,ssm_tile,$(VIEW_BUILD)/cases/ssm_tile.lef,,$(call view_models,ssm_tile)))

# The tile's fast model in place of the slow one
case-view-timing: ssm_tile-handoff
	@mkdir -p $(VIEW_BUILD)/cases
	sed -f tests/cases/views/fast_as_slow.sed $(HANDOFF)/ssm_tile/ssm_tile_FF.lib > $(VIEW_BUILD)/cases/ssm_tile_SS.lib
	$(call view_case,view_timing,FAIL SS feed input setup,$(call view_timing,ssm_tile,,,SS=$(VIEW_BUILD)/cases/ssm_tile_SS.lib))

# Every level from this checkout to GDS, its whole sign-off run, then the
# project's own checks, flat timing and the flat analyses among them, on
# sign-off's layouts; outside CI. SIGNOFF_FLAGS=--release runs the whole runs at the release bars.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: handoff bench-sources
	@status=0; \
	$(SIGNOFF) run signoff/ssm_tile.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/ssm_engine.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k tile-floorplan-check engine-floorplan-check tile-slvt-final engine-slvt-final tile-equiv-final tile-scan-shift engine-scan-shift \
	  reset-x flat-timing port-clocks check-cases check-cases-layout case-floorplan-check case-floorplan-utilization case-floorplan-channel case-scan-shift \
	  bench-own bench-cases bench-locked handoff-check view-cases flat-analyses check-cases-flat || status=1; \
	exit $$status
