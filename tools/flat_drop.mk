# Static supply drop of the flat layout

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build
NUM_THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow

ifndef PNR_TOOL
include tools/tools.mk
endif

# laypnr's analyze_power_grid does the solve, from the top's bump feed points.
# It reports no voltage inside the grid, so ngspice solves the network that
# write_pg_spice gives once more for the nodes on each copy's M6 straps, and
# must agree with laypnr at every cell. Where the kit's LEF gives a layer no
# resistance, laypnr guesses one from its size (LPN-0085) where OpenROAD stops
# (PSM-0021), so the check sets every layer in use from the kit's files and
# fails on a layer that they leave out.
FLAT_DROP_BUILD := $(BUILD)/flat/drop
FLAT_DROP_DB ?= $(BUILD)/flat/ssm_engine_flat.odb
# The top's DEF and the tile's LEF are read too, but not named here, since
# their rules would run the flow; the check fails where one is missing.
FLAT_DROP_INPUTS := signoff/ssm_engine.toml signoff/ssm_engine.limits.toml \
  $(foreach level,ssm_engine ssm_tile,$(BUILD)/signoff/$(level)/power/instances.tsv $(BUILD)/signoff/$(level)/report.json)
FLAT_DROP_SCRIPTS := checks/flat_drop.tcl checks/flat_drop.py checks/flat_load.tcl
FLAT_DROP_TIMEOUT ?= 1800
FLAT_DROP_LIMIT_PCT ?= 3
FLAT_DROP_SHARE_LIMIT_PCT ?= 1

.PHONY: flat-drop flat-drop-top case-flat-drop

# $(1) layout (flat or top), $(2) output folder, $(3) more settings
flat_drop = timeout $(FLAT_DROP_TIMEOUT) env FLAT_DROP_LAYOUT=$(1) FLAT_DROP_OUT=$(2) FLAT_DB=$(FLAT_DROP_DB) \
  FLAT_DROP_ENGINE_DIR=$(BUILD)/signoff/ssm_engine FLAT_DROP_TILE_DIR=$(BUILD)/signoff/ssm_tile \
  FLAT_DROP_TOP_DEF=$(BUILD)/ssm_engine/6_final.def \
  FLAT_DROP_LIMIT_PCT=$(FLAT_DROP_LIMIT_PCT) FLAT_DROP_SHARE_LIMIT_PCT=$(FLAT_DROP_SHARE_LIMIT_PCT) $(3) \
  $(PNR) checks/flat_drop.tcl

# $(1) output folder, $(2) command
define flat_drop_session
	@mkdir -p $(1)
	@/usr/bin/time -f 'flat_drop: session %e s, largest process %M kB' $(2) > $(1)/session.log 2>&1; code=$$?; \
	  grep -E '^flat_drop: ' $(1)/session.log | grep -v -E '^flat_drop: (SRAM|resistance) '; \
	  test -f $(1)/summary.txt && cat $(1)/summary.txt; \
	  if [ $$code -ne 0 ]; then \
	    grep -q '^flat_drop: FAIL' $(1)/session.log || { tail -n 5 $(1)/session.log; \
	      echo "flat_drop: FAIL the session ended with exit $$code, see $(1)/session.log"; }; \
	    exit 1; \
	  fi
endef

# Both rails over the flat layout
flat-drop: $(FLAT_DROP_DB) $(FLAT_DROP_INPUTS) $(FLAT_DROP_SCRIPTS)
	$(call flat_drop_session,$(FLAT_DROP_BUILD),$(call flat_drop,flat,$(FLAT_DROP_BUILD)))

# The top alone, with the tiles as abstracts, to size the solve; it judges no copy's share
flat-drop-top: $(FLAT_DROP_INPUTS) $(FLAT_DROP_SCRIPTS)
	$(call flat_drop_session,$(FLAT_DROP_BUILD)/top,$(call flat_drop,top,$(FLAT_DROP_BUILD)/top))

# The flat layout without the top's vias onto u_tile3's straps
case-flat-drop: $(FLAT_DROP_DB) $(FLAT_DROP_INPUTS) $(FLAT_DROP_SCRIPTS) tests/cases/flat_drop/u_tile3_no_vias.tcl
	@mkdir -p $(CASES_BUILD) $(FLAT_DROP_BUILD)/cases/u_tile3_no_vias
	$(call expect_failure,flat_drop,1,flat_drop: FAIL u_tile3: no VDD via of the top,\
	  $(call flat_drop,flat,$(FLAT_DROP_BUILD)/cases/u_tile3_no_vias,FLAT_DROP_EDIT=tests/cases/flat_drop/u_tile3_no_vias.tcl))
