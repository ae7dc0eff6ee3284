# Flat timing of the flat layout with cross-level coupling

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build
NUM_THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow

ifndef PNR_TOOL
include tools/tools.mk
endif

FLAT_TILE_DIR ?= $(BUILD)/signoff/ssm_tile
FLAT_ENGINE_DIR ?= $(BUILD)/signoff/ssm_engine
FLAT_CROSSTALK_BUILD := $(BUILD)/flat/crosstalk
FLAT_CROSSTALK_DB := $(BUILD)/flat/ssm_engine_flat.odb
FLAT_CROSSTALK_SPEF_DIR := $(BUILD)/flat/extraction
FLAT_CROSSTALK_SPEFS := $(foreach scene,setup hold nominal,$(FLAT_CROSSTALK_SPEF_DIR)/flat_$(scene).spef)
FLAT_CROSSTALK_INPUTS = $(FLAT_CROSSTALK_DB) $(FLAT_CROSSTALK_SPEFS) $(FLAT_TILE_DIR)/layout/final.v $(FLAT_ENGINE_DIR)/layout/final.v
FLAT_CROSSTALK_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS TT FF,flat-crosstalk-$(mode)-$(corner)))
FLAT_CROSSTALK_TIMEOUT ?= 3600

# Flat timing's port references are found in a session loaded as flat timing
# loads the design, from both levels' sign-off netlists and extractions
FLAT_CROSSTALK_REFERENCE := $(FLAT_CROSSTALK_BUILD)/reference
FLAT_CROSSTALK_REFERENCE_INPUTS = $(foreach dir,$(FLAT_TILE_DIR) $(FLAT_ENGINE_DIR),$(dir)/layout/final.v \
  $(foreach corner,SS TT FF,$(dir)/parasitics/$(corner).spef)) $(wildcard constraints/ssm_engine_*.sdc) \
  checks/flat_timing.tcl checks/flat_crosstalk.tcl

# Sessions run side by side on one thread each, as many as NUM_THREADS. Each
# takes about 4.5 GB.
FLAT_CROSSTALK_PARALLEL ?= $(NUM_THREADS)
FLAT_CROSSTALK_THREADS ?= 1

.PHONY: flat-crosstalk case-flat-crosstalk $(FLAT_CROSSTALK_SESSIONS)

# $(1) mode, $(2) corner, $(3) output folder, $(4) constraints read after the mode's, $(5) setup SPEF
flat_crosstalk = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_EXTRA_SDC='$(4)' \
  FLAT_DB=$(FLAT_CROSSTALK_DB) FLAT_SPEF_DIR=$(FLAT_CROSSTALK_SPEF_DIR) $(if $(5),FLAT_SETUP_SPEF=$(5)) \
  FLAT_PORT_REFERENCE=$(FLAT_CROSSTALK_REFERENCE)/$(1)-$(2)/ports.txt \
  FLAT_TILE_DIR=$(FLAT_TILE_DIR) FLAT_ENGINE_DIR=$(FLAT_ENGINE_DIR) \
  timeout $(FLAT_CROSSTALK_TIMEOUT) $(PNR) checks/flat_crosstalk.tcl

# Flat timing's reference register of each clock's port budgets, and its
# arrival, for one mode and corner (the stem, such as func-SS)
$(FLAT_CROSSTALK_REFERENCE)/%/ports.txt: $(FLAT_CROSSTALK_REFERENCE_INPUTS)
	@mkdir -p $(@D) && rm -f $@
	@env FLAT_STAGE=reference FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_PORT_REFERENCE=$@ FLAT_TILE_DIR=$(FLAT_TILE_DIR) FLAT_ENGINE_DIR=$(FLAT_ENGINE_DIR) \
	  timeout $(FLAT_CROSSTALK_TIMEOUT) $(PNR) checks/flat_crosstalk.tcl > $(@D)/reference.log 2>&1; code=$$?; \
	  grep -h -E '^flat_crosstalk: (FAIL|references written)' $(@D)/reference.log || tail -n 5 $(@D)/reference.log; \
	  if [ $$code -ne 0 ] || [ ! -s $@ ]; then \
	    rm -f $@; echo "flat_crosstalk: FAIL $* references ended with exit $$code"; exit 1; \
	  fi

# $(1) output folder, $(2) command. A session passes on exit 0 with its PASS line.
define flat_crosstalk_session
	@mkdir -p $(1)
	@/usr/bin/time -f 'flat_crosstalk: session took %e s, peak memory %M kB' -o $(1)/resources.txt \
	  $(2) > $(1)/session.log 2>&1; code=$$?; \
	  grep -h '^flat_crosstalk: session took' $(1)/resources.txt; \
	  if [ $$code -eq 0 ] && ! grep -q '^flat_crosstalk: PASS' $(1)/session.log; then code=1; fi; \
	  grep -E '^flat_crosstalk: (PASS|FAIL)' $(1)/session.log || \
	    { tail -n 5 $(1)/session.log; echo "flat_crosstalk: FAIL $(1) ended with exit $$code and no verdict"; }; \
	  exit $$code
endef

$(FLAT_CROSSTALK_SESSIONS): flat-crosstalk-%: $(FLAT_CROSSTALK_INPUTS) $(FLAT_CROSSTALK_REFERENCE)/%/ports.txt
	$(call flat_crosstalk_session,$(FLAT_CROSSTALK_BUILD)/$(subst -,_,$*),$(call flat_crosstalk,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_CROSSTALK_BUILD)/$(subst -,_,$*)))

# Run the six sessions, then gather their summary lines into one table
flat-crosstalk: $(FLAT_CROSSTALK_INPUTS)
	@mkdir -p $(FLAT_CROSSTALK_BUILD) && rm -f $(FLAT_CROSSTALK_BUILD)/*/summary.txt $(FLAT_CROSSTALK_BUILD)/*/resources.txt
	@$(MAKE) --no-print-directory -k -j $(FLAT_CROSSTALK_PARALLEL) -f $(firstword $(MAKEFILE_LIST)) \
	  NUM_THREADS=$(FLAT_CROSSTALK_THREADS) $(FLAT_CROSSTALK_SESSIONS); code=$$?; \
	  for mode in func shift; do for corner in SS TT FF; do \
	    dir=$(FLAT_CROSSTALK_BUILD)/$${mode}_$$corner; \
	    line=$$(cat $$dir/summary.txt 2>/dev/null || echo "$$mode $$corner - - - - - - - - - - - - FAIL"); \
	    usage=$$(sed -n 's/^flat_crosstalk: session took \([0-9.]*\) s, peak memory \([0-9]*\) kB$$/\1 \2/p' $$dir/resources.txt 2>/dev/null); \
	    echo "$$line $${usage:-- -}"; \
	  done; done | awk 'BEGIN { print "Worst slack in ps of the flat layout with cross-level coupling, the most slack that it takes," \
	      " and the largest capture clock bound (checks/flat_crosstalk.tcl)"; \
	    printf "%-6s %-6s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %6s %6s  %s\n", "mode", "corner", "setup", "hold", \
	      "tile", "tile", "carry", "carry", "loop", "loop", "taken", "taken", "bound", "bound", "time", "memory", "result"; \
	    printf "%-6s %-6s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %6s %6s\n", "", "", "", "", \
	      "setup", "hold", "setup", "hold", "setup", "hold", "setup", "hold", "setup", "hold", "s", "GB" } \
	    { memory = ($$17 == "-") ? "-" : sprintf("%.1f", $$17 / 1048576); \
	      printf "%-6s %-6s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %6s %6s  %s\n", \
	        $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9, $$10, $$11, $$12, $$13, $$14, $$16, memory, $$15 }' \
	  > $(FLAT_CROSSTALK_BUILD)/summary.txt; \
	  cat $(FLAT_CROSSTALK_BUILD)/summary.txt; \
	  test $$code -eq 0 && ! grep -q FAIL $(FLAT_CROSSTALK_BUILD)/summary.txt

# An exception on one copy's carry loop, then a setup extraction in which
# the cross-level coupling of u_tile3's carry loop is multiplied. The loop
# holds about 1.9 fF of it. Ten times that still met setup at SS by 8 ps on
# the first flat extraction, and twenty-five times missed by 131 ps.
FLAT_CROSSTALK_CASE := $(CASES_BUILD)/flat_crosstalk_coupling
FLAT_CROSSTALK_CASE_FACTOR ?= 20

# Last, a setup extraction in which the cross-level coupling of the clock path
# of one register of u_tile3 is multiplied, 1.44 fF over ten nets from the
# clk port. Its hold path from the carry state has 9.0 ps at FF with a capture
# bound of 1.2 ps. The hold scene never reads the setup extraction, so only the
# capture bound can fail it: twenty times the coupling raised the bound to
# 24.7 ps and missed hold by 14.0 ps.
FLAT_CROSSTALK_CLOCK_CASE := $(CASES_BUILD)/flat_crosstalk_clock
FLAT_CROSSTALK_CLOCK_REGISTER := u_tile3/coefficient_delay[116]$$_DFF_P_
FLAT_CROSSTALK_CLOCK_FACTOR ?= 20

case-flat-crosstalk: $(FLAT_CROSSTALK_INPUTS) $(FLAT_CROSSTALK_REFERENCE)/func-SS/ports.txt $(FLAT_CROSSTALK_REFERENCE)/func-FF/ports.txt
	@mkdir -p $(CASES_BUILD) $(FLAT_CROSSTALK_CASE) $(FLAT_CROSSTALK_CLOCK_CASE)
	$(call expect_failure,flat_crosstalk_exception,1,flat_crosstalk: FAIL func SS exception,\
	  $(call flat_crosstalk,func,SS,$(CASES_BUILD)/flat_crosstalk_exception,tests/cases/flat_crosstalk/carry_false_path.sdc))
	python3 tests/cases/flat_crosstalk/carry_coupling.py --setup $(FLAT_CROSSTALK_SPEF_DIR)/flat_setup.spef \
	  --nominal $(FLAT_CROSSTALK_SPEF_DIR)/flat_nominal.spef --tile u_tile3 --factor $(FLAT_CROSSTALK_CASE_FACTOR) \
	  --out $(FLAT_CROSSTALK_CASE)/flat_setup.spef
	$(call expect_failure,flat_crosstalk_coupling,1,flat_crosstalk: FAIL func SS carry loop setup,\
	  $(call flat_crosstalk,func,SS,$(FLAT_CROSSTALK_CASE),,$(FLAT_CROSSTALK_CASE)/flat_setup.spef))
	python3 tests/cases/flat_crosstalk/clock_coupling.py --setup $(FLAT_CROSSTALK_SPEF_DIR)/flat_setup.spef \
	  --nominal $(FLAT_CROSSTALK_SPEF_DIR)/flat_nominal.spef --register '$(FLAT_CROSSTALK_CLOCK_REGISTER)' \
	  --factor $(FLAT_CROSSTALK_CLOCK_FACTOR) --out $(FLAT_CROSSTALK_CLOCK_CASE)/flat_setup.spef
	$(call expect_failure,flat_crosstalk_clock,1,flat_crosstalk: FAIL func FF hold,\
	  $(call flat_crosstalk,func,FF,$(FLAT_CROSSTALK_CLOCK_CASE),,$(FLAT_CROSSTALK_CLOCK_CASE)/flat_setup.spef))
