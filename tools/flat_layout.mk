# Flat layout of the engine

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build
NUM_THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow

ifndef PNR_TOOL
include tools/tools.mk
endif

FLAT_LAYOUT_BUILD := $(BUILD)/flat
FLAT_LAYOUT_DEF := $(FLAT_LAYOUT_BUILD)/ssm_engine_flat.def
FLAT_LAYOUT_DB := $(FLAT_LAYOUT_BUILD)/ssm_engine_flat.odb
FLAT_LAYOUT_TOP_DEF ?= $(BUILD)/ssm_engine/6_final.def
FLAT_LAYOUT_TILE_DEF ?= $(BUILD)/ssm_tile/6_final.def
FLAT_LAYOUT_SCRIPTS := checks/flat_layout.py checks/flat_layout_write.tcl
FLAT_LAYOUT_TIMEOUT ?= 1800
FLAT_LAYOUT_LEFS = $(shell echo 'source flow/common/platform.tcl; source flow/ssm_engine/setup.tcl; \
  puts [lef_files $$flavours $$macros]' | tclsh)

.PHONY: flat-layout case-flat-layout

# $(1) step, $(2) log, $(3) command
define flat_layout_step
	@mkdir -p $(dir $(2))
	@$(3) > $(2) 2>&1; code=$$?; \
	  grep -E '^flat_layout: ' $(2) | grep -v -E '^flat_layout: read /' ; \
	  if [ $$code -ne 0 ]; then \
	    grep -q '^flat_layout: FAIL' $(2) || { tail -n 5 $(2); echo "flat_layout: FAIL $(1) ended with exit $$code, see $(2)"; }; \
	    exit 1; \
	  fi
endef

# $(1) top DEF, $(2) flat DEF
flat_layout_merge = timeout $(FLAT_LAYOUT_TIMEOUT) python3 checks/flat_layout.py merge --top $(1) --tile $(FLAT_LAYOUT_TILE_DEF) \
  --lef $(FLAT_LAYOUT_LEFS) --out $(2)

# $(1) flat DEF, $(2) database
flat_layout_write = timeout $(FLAT_LAYOUT_TIMEOUT) env FLAT_DEF=$(1) FLAT_DB=$(2) $(PNR) checks/flat_layout_write.tcl

# $(1) top DEF, $(2) flat DEF, $(3) database, $(4) folder for the expectations
flat_layout_text = timeout $(FLAT_LAYOUT_TIMEOUT) python3 checks/flat_layout.py check --top $(1) --tile $(FLAT_LAYOUT_TILE_DEF) \
  --lef $(FLAT_LAYOUT_LEFS) --flat $(2) --expect $(4)
flat_layout_database = timeout $(FLAT_LAYOUT_TIMEOUT) env FLAT_DB=$(3) FLAT_EXPECT=$(4) $(PNR) checks/flat_layout.tcl

$(FLAT_LAYOUT_DEF): $(FLAT_LAYOUT_TOP_DEF) $(FLAT_LAYOUT_TILE_DEF) checks/flat_layout.py
	$(call flat_layout_step,merge,$(FLAT_LAYOUT_BUILD)/logs/merge.log,$(call flat_layout_merge,$(FLAT_LAYOUT_TOP_DEF),$@))

$(FLAT_LAYOUT_DB): $(FLAT_LAYOUT_DEF) $(FLAT_LAYOUT_TOP_DEF) $(FLAT_LAYOUT_TILE_DEF) $(FLAT_LAYOUT_SCRIPTS)
	$(call flat_layout_step,write,$(FLAT_LAYOUT_BUILD)/logs/write.log,$(call flat_layout_write,$<,$@))

flat-layout: $(FLAT_LAYOUT_DB)
	$(call flat_layout_step,text check,$(FLAT_LAYOUT_BUILD)/logs/text_check.log,$(call flat_layout_text,$(FLAT_LAYOUT_TOP_DEF),$(FLAT_LAYOUT_DEF),$(FLAT_LAYOUT_DB),$(FLAT_LAYOUT_BUILD)/check))
	$(call flat_layout_step,database check,$(FLAT_LAYOUT_BUILD)/logs/database_check.log,$(call flat_layout_database,$(FLAT_LAYOUT_TOP_DEF),$(FLAT_LAYOUT_DEF),$(FLAT_LAYOUT_DB),$(FLAT_LAYOUT_BUILD)/check))

# The top's DEF with u_tile3 one track east, built and checked as the release is
FLAT_LAYOUT_CASE := $(FLAT_LAYOUT_BUILD)/cases/tile3_one_track

case-flat-layout: $(FLAT_LAYOUT_TOP_DEF) $(FLAT_LAYOUT_TILE_DEF) $(FLAT_LAYOUT_SCRIPTS) checks/flat_layout.tcl checks/flat_load.tcl
	@mkdir -p $(FLAT_LAYOUT_CASE) $(CASES_BUILD)
	sed -f tests/cases/flat_layout/tile3_one_track.sed $(FLAT_LAYOUT_TOP_DEF) > $(FLAT_LAYOUT_CASE)/top.def
	! cmp -s $(FLAT_LAYOUT_TOP_DEF) $(FLAT_LAYOUT_CASE)/top.def
	$(call expect_failure,flat_layout,1,flat_layout: problem: u_tile3: pin,\
	  $(call flat_layout_merge,$(FLAT_LAYOUT_CASE)/top.def,$(FLAT_LAYOUT_CASE)/flat.def) && \
	  $(call flat_layout_write,$(FLAT_LAYOUT_CASE)/flat.def,$(FLAT_LAYOUT_CASE)/flat.odb) && \
	  $(call flat_layout_text,$(FLAT_LAYOUT_CASE)/top.def,$(FLAT_LAYOUT_CASE)/flat.def,,$(FLAT_LAYOUT_CASE)/check) && \
	  $(call flat_layout_database,,,$(FLAT_LAYOUT_CASE)/flat.odb,$(FLAT_LAYOUT_CASE)/check))
