# Scan shift simulation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build
NUM_THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow

ifndef SIM_TOOL
include tools/tools.mk
endif

SCAN_SHIFT_BUILD := $(BUILD)/scan_shift
SCAN_SHIFT_TB := tests/scan_shift/scan_shift_tb.sv
SCAN_SHIFT_TRACE := tests/scan_shift/scan_chains.py
SCAN_SHIFT_SIM = $(SIM_TOOL) sim --top scan_shift_tb --timescale 1ns/1ps -nospecify --threads $(NUM_THREADS)

.PHONY: tile-scan-shift engine-scan-shift case-scan-shift scan-shift-clean

# Cell models, one copy for each threshold flavour. The copies give every QN
# output 20 ps of delay, because with -nospecify the clock tree has none and a
# flop on a later leaf could otherwise take the new value of the flop before it.
SCAN_SHIFT_KIT_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SHIFT_KIT_MODELS := $(sort $(wildcard $(SCAN_SHIFT_KIT_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(SCAN_SHIFT_KIT_DIR)/empty.v
SCAN_SHIFT_CELLS := $(foreach flavour,R L SL,$(SCAN_SHIFT_BUILD)/cells/asap7_$(flavour).v)

$(SCAN_SHIFT_BUILD)/cells/asap7_%.v: $(SCAN_SHIFT_KIT_MODELS)
	@mkdir -p $(@D)
	sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/^(\s*)buf \(QN, /\1buf #0.02 (QN, /' $^ > $@
	@test $$(grep -c 'buf #0.02 (QN' $@) -gt 0

# $(1) top module, $(2) netlists, $(3) work folder, $(4) other models
scan_shift_trace = python3 $(SCAN_SHIFT_TRACE) --top $(1) --output $(3)/chains.txt $(2)
scan_shift_sim = $(SCAN_SHIFT_SIM) -G 'DESIGN="$(1)"' -G CHAINS=$$(grep -c '^chain' $(3)/chains.txt) \
  $(2) $(4) $(SCAN_SHIFT_CELLS) $(SCAN_SHIFT_TB) +chains=$(3)/chains.txt

define scan_shift
	@mkdir -p $(3)
	$(call scan_shift_trace,$(1),$(2),$(3)) 2>&1 | tee $(3)/chains.log
	$(call scan_shift_sim,$(1),$(2),$(3),$(4)) 2>&1 | tee $(3)/sim.log
endef

tile-scan-shift: $(BUILD)/ssm_tile/6_final.odb $(SCAN_SHIFT_CELLS)
	$(call scan_shift,ssm_tile,$(BUILD)/ssm_tile/6_final.v,$(SCAN_SHIFT_BUILD)/ssm_tile)

# The top's chains run through the tiles, so both netlists are read
engine-scan-shift: $(BUILD)/ssm_engine/6_final.odb $(BUILD)/ssm_tile/6_final.odb $(SCAN_SHIFT_CELLS)
	$(call scan_shift,ssm_engine,$(BUILD)/ssm_engine/6_final.v $(BUILD)/ssm_tile/6_final.v,$(SCAN_SHIFT_BUILD)/ssm_engine,tests/scan_shift/scan_srams.sv)

# Tile netlist with one chain link cut, which the test must fail
SCAN_SHIFT_CASE := $(SCAN_SHIFT_BUILD)/cases/cut_link

case-scan-shift: $(BUILD)/ssm_tile/6_final.odb $(SCAN_SHIFT_CELLS)
	@mkdir -p $(SCAN_SHIFT_CASE)
	sed -f tests/cases/scan_shift/cut_link.sed $(BUILD)/ssm_tile/6_final.v > $(SCAN_SHIFT_CASE)/6_final.v
	! cmp -s $(BUILD)/ssm_tile/6_final.v $(SCAN_SHIFT_CASE)/6_final.v
	@echo "cases: scan_shift, the test must fail on a cut chain"
	@( $(call scan_shift_trace,ssm_tile,$(SCAN_SHIFT_CASE)/6_final.v,$(SCAN_SHIFT_CASE)) && \
	  $(call scan_shift_sim,ssm_tile,$(SCAN_SHIFT_CASE)/6_final.v,$(SCAN_SHIFT_CASE)) ) > $(SCAN_SHIFT_CASE)/case.log 2>&1; code=$$?; \
	  grep -F 'FAIL chain' $(SCAN_SHIFT_CASE)/case.log | head -n 3; \
	  if [ $$code -ne 0 ] && grep -q 'FAIL chain [0-9]* broken' $(SCAN_SHIFT_CASE)/case.log; then \
	    echo "cases: scan_shift failed as it must"; \
	  else \
	    tail -n 20 $(SCAN_SHIFT_CASE)/case.log; \
	    echo "cases: scan_shift gave exit $$code, see $(SCAN_SHIFT_CASE)/case.log"; \
	    exit 1; \
	  fi

scan-shift-clean:
	rm -rf $(SCAN_SHIFT_BUILD)
