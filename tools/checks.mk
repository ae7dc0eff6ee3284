# Project checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build
NUM_THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow

ifndef EQUIV_TOOL
include tools/tools.mk
endif
ifndef ssm_tile_RTL
include flow/ssm_tile/block.mk
endif
ifndef ssm_engine_RTL
include flow/ssm_engine/block.mk
endif

CHECKS_BUILD := $(BUILD)/checks

.PHONY: checks tile-slvt tile-slvt-final engine-slvt-final tile-equiv tile-equiv-final tile-equiv-place engine-equiv-final reset-x reset-x-rtl tile-reset-x-netlist
.PHONY: ssm_tile-view-equiv ssm_engine-view-equiv case-view-equiv
.PHONY: check-cases case-slvt case-equiv case-reset-x case-reset-x-sram checks-clean
.PHONY: flat-timing port-clocks check-cases-layout case-flat-timing case-port-clocks

checks: tile-slvt tile-equiv reset-x

# Threshold flavour share

SLVT_LIMIT ?= 25

tile-slvt: $(BUILD)/ssm_tile/1_synth.v
	python3 checks/slvt_share.py $< --limit $(SLVT_LIMIT)

tile-slvt-final: $(BUILD)/ssm_tile/6_final.odb
	python3 checks/slvt_share.py $(BUILD)/ssm_tile/6_final.def --limit $(SLVT_LIMIT)

# The top's own cells; the tiles and SRAMs count at their own level
engine-slvt-final: $(BUILD)/ssm_engine/6_final.odb
	python3 checks/slvt_share.py $(BUILD)/ssm_engine/6_final.def --limit $(SLVT_LIMIT)

# Equivalence of the tile netlist with its RTL

TILE_EQ_NETLIST ?= $(BUILD)/ssm_tile/1_synth.v
TILE_EQ_SCAN ?= none
ifneq ($(filter-out none stitched,$(TILE_EQ_SCAN)),)
$(error TILE_EQ_SCAN is none or stitched, not $(TILE_EQ_SCAN))
endif
TILE_EQ_BUDGET ?= 1800
TILE_LIBERTY = $(shell echo 'source flow/common/platform.tcl; source flow/ssm_tile/setup.tcl; puts [liberty_files SS $$flavours]' | tclsh)

# $(1) netlist, $(2) work folder, $(3) none or stitched
define tile_eqcheck
	python3 tools/eqcheck_run.py --top ssm_tile --netlist $(1) --rtl $(ssm_tile_RTL) \
	  --liberty $(TILE_LIBERTY) --stages $(BUILD)/ssm_tile/synth_stages \
	  --clock clk --hold scan_en=0 $(if $(filter stitched,$(3)),--scan-outputs scan_out) \
	  --budget $(TILE_EQ_BUDGET) --threads $(NUM_THREADS) --work $(2)
endef

tile-equiv: $(TILE_EQ_NETLIST)
	$(call tile_eqcheck,$(TILE_EQ_NETLIST),$(BUILD)/ssm_tile/eqcheck,$(TILE_EQ_SCAN))

tile-equiv-place: $(BUILD)/ssm_tile/3_place.odb
	$(call tile_eqcheck,$(BUILD)/ssm_tile/3_place.v,$(BUILD)/ssm_tile/eqcheck_place,stitched)

tile-equiv-final: $(BUILD)/ssm_tile/6_final.odb
	$(call tile_eqcheck,$(BUILD)/ssm_tile/6_final.v,$(BUILD)/ssm_tile/eqcheck_final,stitched)

# Equivalence of the engine netlist with its RTL. The tiles and SRAMs are
# compared at their pins. Scan holds scan_en and test_mode at 0, and the
# scan outputs are taken off both designs.

ENGINE_EQ_BUDGET ?= 1800
ENGINE_LIBERTY = $(shell echo 'source flow/common/platform.tcl; source flow/ssm_engine/setup.tcl; \
  puts [concat [liberty_files SS $$flavours] [macro_liberty_files $$macros]]' | tclsh)

# $(1) netlist, $(2) work folder
define engine_eqcheck
	python3 tools/eqcheck_run.py --top ssm_engine --netlist $(1) --rtl $(ssm_engine_RTL) \
	  --liberty $(ENGINE_LIBERTY) --stages $(BUILD)/ssm_engine/synth_stages --blackbox ssm_tile \
	  --clock clk --clock cfg_clk --hold scan_en=0 --hold test_mode=0 --scan-outputs scan_out \
	  --budget $(ENGINE_EQ_BUDGET) --threads $(NUM_THREADS) --work $(2)
endef

engine-equiv-final: $(BUILD)/ssm_engine/6_final.odb
	$(call engine_eqcheck,$(BUILD)/ssm_engine/6_final.v,$(BUILD)/ssm_engine/eqcheck_final)

# The hand-off netlists, as make handoff collects them
ssm_tile-view-equiv: ssm_tile-handoff
	$(call tile_eqcheck,$(BUILD)/handoff/ssm_tile/ssm_tile.v,$(BUILD)/checks/views/ssm_tile_equiv,stitched)

ssm_engine-view-equiv: ssm_engine-handoff
	$(call engine_eqcheck,$(BUILD)/handoff/ssm_engine/ssm_engine.v,$(BUILD)/checks/views/ssm_engine_equiv)

# The engine's hand-off netlist with one gate changed
case-view-equiv: ssm_engine-handoff
	@mkdir -p $(BUILD)/checks/views/cases
	sed -f tests/cases/views/and_to_or.sed $(BUILD)/handoff/ssm_engine/ssm_engine.v > $(BUILD)/checks/views/cases/ssm_engine.v
	! cmp -s $(BUILD)/handoff/ssm_engine/ssm_engine.v $(BUILD)/checks/views/cases/ssm_engine.v
	@mkdir -p $(CASES_BUILD)
	$(call expect_failure,view_equiv,1,FAIL ssm_engine not equivalent,$(call engine_eqcheck,$(BUILD)/checks/views/cases/ssm_engine.v,$(BUILD)/checks/views/cases/ssm_engine_equiv))

# Reset X simulation

RESET_X_ENGINE ?= 1
RESET_X_NETLIST ?= $(BUILD)/ssm_tile/1_synth.v
RESET_X_TB := tests/reset_x/reset_x_tb.sv
RESET_X_COMMON := rtl/common/ssm_pkg.sv $(filter-out rtl/common/ssm_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RESET_X_ENGINE_RTL := $(sort $(wildcard rtl/engine/*.sv)) $(sort $(wildcard models/*.sv))
RESET_X_RTL := $(RESET_X_COMMON) $(sort $(wildcard rtl/tile/*.sv)) $(if $(filter 1,$(RESET_X_ENGINE)),$(RESET_X_ENGINE_RTL))
RESET_X_SIM = $(SIM_TOOL) sim --top reset_x_tb -G ENGINE=$(RESET_X_ENGINE) --timescale 1ns/1ps

# The kit models RVT cells alone, so the other flavours are copies under their own names
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(sort $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(KIT_CELL_DIR)/empty.v
CELL_MODELS := $(foreach flavour,R L SL,$(CHECKS_BUILD)/cells/asap7_$(flavour).v)

$(CHECKS_BUILD)/cells/asap7_%.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

reset-x: reset-x-rtl $(if $(wildcard $(RESET_X_NETLIST)),tile-reset-x-netlist)
	$(if $(wildcard $(RESET_X_NETLIST)),,@echo "reset_x: no tile netlist yet, so only the RTL was simulated")

reset-x-rtl:
	@mkdir -p $(CHECKS_BUILD)/reset_x
	$(RESET_X_SIM) $(RESET_X_RTL) tests/models/icg_model.sv $(RESET_X_TB) 2>&1 | tee $(CHECKS_BUILD)/reset_x/rtl.log

# The kit's clock gate model serves the netlist and the engine RTL alike
tile-reset-x-netlist: $(RESET_X_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS_BUILD)/reset_x
	$(RESET_X_SIM) -nospecify $(RESET_X_COMMON) $(if $(filter 1,$(RESET_X_ENGINE)),$(RESET_X_ENGINE_RTL)) \
	  $< $(CELL_MODELS) $(RESET_X_TB) 2>&1 | tee $(CHECKS_BUILD)/reset_x/netlist.log

# Flat timing of the engine with the tiles' netlists, from sign-off's layouts
# and parasitics of both levels

FLAT_TILE_DIR ?= $(BUILD)/signoff/ssm_tile
FLAT_ENGINE_DIR ?= $(BUILD)/signoff/ssm_engine
FLAT_INPUTS = $(foreach dir,$(FLAT_TILE_DIR) $(FLAT_ENGINE_DIR),$(dir)/layout/final.v $(foreach corner,SS TT FF,$(dir)/parasitics/$(corner).spef))
FLAT_BUILD := $(BUILD)/flat_timing
FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS TT FF,flat-timing-$(mode)-$(corner)))
FLAT_PARALLEL ?= 3

# $(1) mode, $(2) corner, $(3) output folder, $(4) constraints read after the mode's
flat_timing = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_EXTRA_SDC='$(4)' \
  FLAT_TILE_DIR=$(FLAT_TILE_DIR) FLAT_ENGINE_DIR=$(FLAT_ENGINE_DIR) $(PNR) checks/flat_timing.tcl

# $(1) check, $(2) output folder, $(3) command
define flat_session
	@mkdir -p $(2)
	@$(3) > $(2)/session.log 2>&1; code=$$?; \
	  grep -E '^$(1): (PASS|FAIL)' $(2)/session.log || tail -n 5 $(2)/session.log; exit $$code
endef

.PHONY: $(FLAT_SESSIONS)
$(FLAT_SESSIONS): flat-timing-%: $(FLAT_INPUTS)
	$(call flat_session,flat_timing,$(FLAT_BUILD)/$(subst -,_,$*),$(call flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_BUILD)/$(subst -,_,$*)))

# Run the six sessions, then gather their summary lines into one table
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BUILD) && rm -f $(FLAT_BUILD)/*/summary.txt
	@$(MAKE) --no-print-directory -k -j $(FLAT_PARALLEL) -f $(firstword $(MAKEFILE_LIST)) $(FLAT_SESSIONS); code=$$?; \
	  for mode in func shift; do for corner in SS TT FF; do \
	    cat $(FLAT_BUILD)/$${mode}_$$corner/summary.txt 2>/dev/null || echo "$$mode $$corner - - - - - - - FAIL"; \
	  done; done | awk 'BEGIN { print "Worst slack in ps of the flat engine"; \
	    printf "%-6s %-6s %8s %8s %11s %11s %12s %12s %11s  %s\n", "mode", "corner", "setup", "hold", \
	      "tile setup", "tile hold", "carry setup", "carry hold", "loop setup", "result" } \
	    { printf "%-6s %-6s %8s %8s %11s %11s %12s %12s %11s  %s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9, $$10 }' \
	  > $(FLAT_BUILD)/summary.txt; \
	  cat $(FLAT_BUILD)/summary.txt; \
	  test $$code -eq 0 && ! grep -q FAIL $(FLAT_BUILD)/summary.txt

# Clock insertion at the port registers, in function mode

PORT_CLOCKS_BUILD := $(BUILD)/port_clocks
PORT_CLOCKS_SESSIONS := $(foreach corner,SS TT FF,port-clocks-$(corner))
PORT_SKEW_LIMIT_PS ?= 50

# $(1) corner, $(2) output folder, $(3) constraints read after the mode's
port_clocks = FLAT_CORNER=$(1) FLAT_OUT=$(2) FLAT_EXTRA_SDC='$(3)' PORT_SKEW_LIMIT_PS=$(PORT_SKEW_LIMIT_PS) \
  FLAT_TILE_DIR=$(FLAT_TILE_DIR) FLAT_ENGINE_DIR=$(FLAT_ENGINE_DIR) $(PNR) checks/port_clocks.tcl

.PHONY: $(PORT_CLOCKS_SESSIONS)
$(PORT_CLOCKS_SESSIONS): port-clocks-%: $(FLAT_INPUTS)
	$(call flat_session,port_clocks,$(PORT_CLOCKS_BUILD)/$*,$(call port_clocks,$*,$(PORT_CLOCKS_BUILD)/$*))

port-clocks: $(FLAT_INPUTS)
	@mkdir -p $(PORT_CLOCKS_BUILD) && rm -f $(PORT_CLOCKS_BUILD)/*/report.txt
	@$(MAKE) --no-print-directory -k -j $(FLAT_PARALLEL) -f $(firstword $(MAKEFILE_LIST)) $(PORT_CLOCKS_SESSIONS); code=$$?; \
	  for corner in SS TT FF; do \
	    cat $(PORT_CLOCKS_BUILD)/$$corner/report.txt 2>/dev/null || echo "Corner $$corner has no report"; echo; \
	  done > $(PORT_CLOCKS_BUILD)/report.txt; \
	  echo "port_clocks: report in $(PORT_CLOCKS_BUILD)/report.txt"; exit $$code

# Bad inputs, each of which its check must fail

CASES_BUILD := $(CHECKS_BUILD)/cases

# $(1) case, $(2) exit code that the check must give, $(3) line that its log must hold, $(4) command
define expect_failure
	@echo "cases: $(1), the check must fail with exit $(2)"
	@( $(4) ) > $(CASES_BUILD)/$(1).log 2>&1; code=$$?; \
	  grep -F -m 3 '$(3)' $(CASES_BUILD)/$(1).log; \
	  if [ $$code -eq $(2) ] && grep -q -F '$(3)' $(CASES_BUILD)/$(1).log; then \
	    echo "cases: $(1) failed as it must"; echo pass > $(CASES_BUILD)/$(1).result; \
	  else \
	    tail -n 20 $(CASES_BUILD)/$(1).log; \
	    echo "cases: $(1) gave exit $$code, see $(CASES_BUILD)/$(1).log"; echo fail > $(CASES_BUILD)/$(1).result; \
	    exit 1; \
	  fi
endef

# Run every case, then count them
check-cases:
	@mkdir -p $(CASES_BUILD) && rm -f $(CASES_BUILD)/*.result
	-@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) case-slvt case-equiv case-reset-x case-reset-x-sram
	@passed=$$(cat $(CASES_BUILD)/*.result 2>/dev/null | grep -c pass); \
	  echo "$$passed passed, $$((4 - passed)) failed"; test $$passed -eq 4

case-slvt:
	@mkdir -p $(CASES_BUILD)
	$(call expect_failure,slvt,1,FAIL SLVT share,python3 checks/slvt_share.py tests/cases/slvt_share/slvt_heavy.v)

# One gate of the synthesized netlist changed
case-equiv: $(BUILD)/ssm_tile/1_synth.v
	@mkdir -p $(CASES_BUILD)
	sed -f tests/cases/equivalence/one_gate.sed $< > $(CASES_BUILD)/one_gate.v
	! cmp -s $< $(CASES_BUILD)/one_gate.v
	$(call expect_failure,eqcheck,1,not equivalent,$(call tile_eqcheck,$(CASES_BUILD)/one_gate.v,$(CASES_BUILD)/eqcheck,none))

# Engine RTL with the result head register left out of reset
case-reset-x:
	@mkdir -p $(CASES_BUILD)
	rm -rf $(CASES_BUILD)/reset_x && mkdir -p $(CASES_BUILD)/reset_x && cp -r rtl models $(CASES_BUILD)/reset_x/
	patch -s -p1 -d $(CASES_BUILD)/reset_x < tests/cases/reset_x/fifo_head_unreset.patch
	$(call expect_failure,reset_x,1,reset_x: FAIL res_valid,cd $(CASES_BUILD)/reset_x && $(SIM_TOOL) sim --top reset_x_tb -G ENGINE=1 \
	  --timescale 1ns/1ps $(RESET_X_COMMON) $(RESET_X_ENGINE_RTL) $(sort $(wildcard rtl/tile/*.sv)) \
	  $(CURDIR)/tests/models/icg_model.sv $(CURDIR)/$(RESET_X_TB))

# Engine RTL with the sequencer's reader state left out of reset, so that SRAM
# enables stay unknown after reset
case-reset-x-sram:
	@mkdir -p $(CASES_BUILD)
	rm -rf $(CASES_BUILD)/reset_x_sram && mkdir -p $(CASES_BUILD)/reset_x_sram && cp -r rtl models $(CASES_BUILD)/reset_x_sram/
	patch -s -p1 -d $(CASES_BUILD)/reset_x_sram < tests/cases/reset_x/sram_enable_unreset.patch
	$(call expect_failure,reset_x_sram,1,enable unknown after reset,cd $(CASES_BUILD)/reset_x_sram && $(SIM_TOOL) sim --top reset_x_tb -G ENGINE=1 \
	  --timescale 1ns/1ps $(RESET_X_COMMON) $(RESET_X_ENGINE_RTL) $(sort $(wildcard rtl/tile/*.sv)) \
	  $(CURDIR)/tests/models/icg_model.sv $(CURDIR)/$(RESET_X_TB))

# Bad inputs of the checks on sign-off's layouts, which CI does not have
LAYOUT_CASES := flat_timing_exception flat_timing_setup port_clocks

check-cases-layout:
	@mkdir -p $(CASES_BUILD) && rm -f $(foreach case,$(LAYOUT_CASES),$(CASES_BUILD)/$(case).result)
	-@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) case-flat-timing case-port-clocks
	@passed=$$(cat $(foreach case,$(LAYOUT_CASES),$(CASES_BUILD)/$(case).result) 2>/dev/null | grep -c pass); \
	  echo "$$passed passed, $$(($(words $(LAYOUT_CASES)) - passed)) failed"; test $$passed -eq $(words $(LAYOUT_CASES))

# Flat constraints with a false path on the carry loop of u_tile3, then with
# a setup uncertainty that the tiles can't meet
case-flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(CASES_BUILD)
	$(call expect_failure,flat_timing_exception,1,flat_timing: FAIL func SS exception,$(call flat_timing,func,SS,$(CASES_BUILD)/flat_timing_exception,tests/cases/flat_timing/carry_false_path.sdc))
	$(call expect_failure,flat_timing_setup,1,flat_timing: FAIL func SS setup,$(call flat_timing,func,SS,$(CASES_BUILD)/flat_timing_setup,tests/cases/flat_timing/setup_margin.sdc))

# A late clock at one register of the token inputs
case-port-clocks: $(FLAT_INPUTS)
	@mkdir -p $(CASES_BUILD)
	$(call expect_failure,port_clocks,1,port_clocks: FAIL SS token inputs,$(call port_clocks,SS,$(CASES_BUILD)/port_clocks,tests/cases/port_clocks/late_token_register.sdc))

# Bench runs outside the sign-off list, and the bench on bad designs

BENCH_BUILD := $(BUILD)/bench
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# Folders that hold the design's rtl/ and the bench's tb/: a patched copy for an ECO
BENCH_ROOT ?= .
BENCH_TB_ROOT ?= $(BUILD)/bench_src
BENCH_MODELS := $(sort $(wildcard models/*.sv)) tests/models/icg_model.sv
BENCH_SOURCES := $(BENCH_MODELS) $(BENCH_TB_ROOT)/tb/ssm_model_pkg.sv $(BENCH_TB_ROOT)/tb/ssm_engine_tb.sv
BENCH_RANDOM_SEEDS ?= 1 2 3 4 5 6 65 70 1014 1419

# $(1) folder that holds rtl/, $(2) options and plusargs
bench_sim = $(SIM_TOOL) sim --top ssm_engine_tb --timescale 1ns/1ps --threads $(NUM_THREADS) \
  $(addprefix $(1)/,$(BENCH_RTL)) $(BENCH_SOURCES) $(2)

# Own runs: the sign-off list's tests with the checks that reach inside the RTL, resets from random starts of
# every register, and BLOCKS across its wrap
BENCH_CHECKED_TESTS := workload-1 stalls-1 stalls-2 backpressure-1 gaps-1 registers-1 sequence-1 extremes-1 \
  resets-1 resets-2 reset_sweep-1 handshake_sweep-1
BENCH_OWN_RUNS := $(addprefix checked-,$(BENCH_CHECKED_TESTS)) \
  $(foreach seed,$(BENCH_RANDOM_SEEDS),$(foreach start,both compute config,random-$(start)-$(seed))) blocks_wrap

bench_part = $(word $(2),$(subst -, ,$(1)))
bench_own_args = $(strip \
  $(if $(filter checked-%,$(1)),-D RTL_CHECKS +test=$(call bench_part,$(1),2) +seed=$(call bench_part,$(1),3)) \
  $(if $(filter random-%,$(1)),--seed $(call bench_part,$(1),3) --two-state=random:$(call bench_part,$(1),3) \
    --two-state-module ssm_engine +test=random_start +start=$(call bench_part,$(1),2) +seed=$(call bench_part,$(1),3)) \
  $(if $(filter blocks_wrap,$(1)),+test=blocks_wrap))

.PHONY: bench-own $(addprefix bench-own-,$(BENCH_OWN_RUNS))

bench-own: bench-sources
	@mkdir -p $(BENCH_BUILD)/own && rm -f $(BENCH_BUILD)/own/*.result
	-@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(addprefix bench-own-,$(BENCH_OWN_RUNS))
	@passed=$$(cat $(BENCH_BUILD)/own/*.result 2>/dev/null | grep -c pass); \
	  echo "bench-own: $$passed passed, $$(($(words $(BENCH_OWN_RUNS)) - passed)) failed"; test $$passed -eq $(words $(BENCH_OWN_RUNS))

# A run passes on exit 0 with BENCH PASS; the idle clock line gives each tile's edges in its idle cycles
$(addprefix bench-own-,$(BENCH_OWN_RUNS)): bench-own-%:
	@mkdir -p $(BENCH_BUILD)/own
	@echo "bench-own: $*, $(call bench_own_args,$*)"
	@$(call bench_sim,$(BENCH_ROOT),$(call bench_own_args,$*)) > $(BENCH_BUILD)/own/$*.log 2>&1; code=$$?; \
	  awk '/^idle_clock: tile [0-9]+ edges/ { edges = edges " " $$7 "/" $$9 } \
	    END { if (edges != "") print "bench-own: $* idle_clock edges/idle cycles of tiles 0 to 7:" edges }' $(BENCH_BUILD)/own/$*.log; \
	  sed -n "s/^.*random start: \(the port's own request.*\)/bench-own: $* \1/p" $(BENCH_BUILD)/own/$*.log; \
	  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $(BENCH_BUILD)/own/$*.log; then \
	    echo "bench-own: $* PASS"; echo pass > $(BENCH_BUILD)/own/$*.result; \
	  else \
	    grep -m 5 -E '^ERROR' $(BENCH_BUILD)/own/$*.log; \
	    echo "bench-own: $* FAIL with exit $$code, see $(BENCH_BUILD)/own/$*.log"; echo fail > $(BENCH_BUILD)/own/$*.result; exit 1; \
	  fi

# The locked testbench unchanged, with the runs that design.json gives the
# project's testbench, each of which must pass on the RTL. Its test=extremes
# sends decays above 1020 and reads STATUS bits above 1 as 0, so STATUS bit 2
# of release 1.4 fails it there: that run passes only if every error it
# prints is such a read, and the project's testbench judges bit 2 instead.
BENCH_LOCKED_ALLOWED_8 := ^ERROR at .*: STATUS read 0000000[4-7], error bit expected 0$$
BENCH_LOCKED_ARGS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_LOCKED_RUNS := $(shell seq 1 $(words $(BENCH_LOCKED_ARGS)))
bench_locked_args = $(subst $(comma), ,$(word $(1),$(BENCH_LOCKED_ARGS)))

.PHONY: bench-locked $(addprefix bench-locked-,$(BENCH_LOCKED_RUNS))

bench-locked:
	@mkdir -p $(BENCH_BUILD)/locked && rm -f $(BENCH_BUILD)/locked/*.result
	-@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(addprefix bench-locked-,$(BENCH_LOCKED_RUNS))
	@passed=$$(cat $(BENCH_BUILD)/locked/*.result 2>/dev/null | grep -c pass); \
	  echo "bench-locked: $$passed passed, $$(($(words $(BENCH_LOCKED_RUNS)) - passed)) failed"; test $$passed -eq $(words $(BENCH_LOCKED_RUNS))

$(addprefix bench-locked-,$(BENCH_LOCKED_RUNS)): bench-locked-%:
	@mkdir -p $(BENCH_BUILD)/locked
	@echo "bench-locked: $(call bench_locked_args,$*)"
	@$(SIM_TOOL) sim --top ssm_engine_tb --timescale 1ns/1ps --threads $(NUM_THREADS) $(BENCH_RTL) $(BENCH_MODELS) \
	  tb/ssm_model_pkg.sv tb/ssm_engine_tb.sv $(call bench_locked_args,$*) > $(BENCH_BUILD)/locked/$*.log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $(BENCH_BUILD)/locked/$*.log; then \
	    echo "bench-locked: $(call bench_locked_args,$*) PASS"; echo pass > $(BENCH_BUILD)/locked/$*.result; \
	  elif [ -n '$(BENCH_LOCKED_ALLOWED_$*)' ] && grep -q '$(BENCH_LOCKED_ALLOWED_$*)' $(BENCH_BUILD)/locked/$*.log \
	      && ! grep -E '^ERROR' $(BENCH_BUILD)/locked/$*.log | grep -v 'testbench found [0-9]* errors' | grep -qv '$(BENCH_LOCKED_ALLOWED_$*)'; then \
	    echo "bench-locked: $(call bench_locked_args,$*) PASS but for $$(grep -c '$(BENCH_LOCKED_ALLOWED_$*)' $(BENCH_BUILD)/locked/$*.log) STATUS bit 2 reads"; \
	    echo pass > $(BENCH_BUILD)/locked/$*.result; \
	  else \
	    grep -m 5 -E '^ERROR' $(BENCH_BUILD)/locked/$*.log; \
	    echo "bench-locked: $(call bench_locked_args,$*) FAIL with exit $$code, see $(BENCH_BUILD)/locked/$*.log"; \
	    echo fail > $(BENCH_BUILD)/locked/$*.result; exit 1; \
	  fi

# Bad designs: each patch of tests/cases/bench, a surviving mutant, applied to a copy of rtl/, and the run that
# must catch it, which must pass on the design and fail on the copy with the given line
BENCH_CASES := cfg_sync_stage1_unreset tile_clock_always tile_reset_inverted tile_reset_stuck decay_limit_1021 decay_any_beat \
  decay_error_unreset decay_clear_stuck decay_clear_bit1 decay_clear_wins decay_late_stage ack_from_reset_level \
  enable_before_write $(BENCH_EXTRA_CASES)

bench_case_args_cfg_sync_stage1_unreset := +test=handshake_sweep
bench_case_says_cfg_sync_stage1_unreset := configuration reset: cfg_ack rose at edge 5, outside 6 to 11
bench_case_args_tile_clock_always := -D RTL_CHECKS +test=gaps
bench_case_says_tile_clock_always := idle_clock: tile 0 clocked while it holds no chunk and its reset is neither asserted nor pending
bench_case_args_tile_reset_inverted := -D RTL_CHECKS +test=gaps
bench_case_says_tile_reset_inverted := idle_clock: tile 0 clocked while it holds no chunk and its reset is neither asserted nor pending
bench_case_args_tile_reset_stuck := -D RTL_CHECKS +test=resets +seed=1
bench_case_says_tile_reset_stuck := idle_clock: tile 0 not clocked while it holds a chunk or its reset is asserted or pending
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
bench_case_args_ack_from_reset_level := +test=handshake_sweep
bench_case_says_ack_from_reset_level := the master never saw cfg_ack high before the reset, then BLOCK_LEN read 64, expected 9
bench_case_args_enable_before_write := +test=sequence
bench_case_says_enable_before_write := tok_ready high at a block boundary at clk edge A+1, A the access edge of a write of CONTROL.enable 0

.PHONY: bench-cases $(addprefix bench-case-,$(BENCH_CASES))

bench-cases: bench-sources
	@mkdir -p $(BENCH_BUILD)/cases && rm -f $(BENCH_BUILD)/cases/*.result
	-@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(addprefix bench-case-,$(BENCH_CASES))
	@passed=$$(cat $(BENCH_BUILD)/cases/*.result 2>/dev/null | grep -c pass); \
	  echo "bench-cases: $$passed passed, $$(($(words $(BENCH_CASES)) - passed)) failed"; test $$passed -eq $(words $(BENCH_CASES))

$(addprefix bench-case-,$(BENCH_CASES)): bench-case-%:
	@rm -rf $(BENCH_BUILD)/cases/$* && mkdir -p $(BENCH_BUILD)/cases/$*
	@cp -r $(BENCH_ROOT)/rtl $(BENCH_BUILD)/cases/$*/
	@patch -s -p1 -d $(BENCH_BUILD)/cases/$* < tests/cases/bench/$*.patch
	@echo "bench-cases: $*, $(bench_case_args_$*) on the design"
	@$(call bench_sim,$(BENCH_ROOT),$(bench_case_args_$*)) > $(BENCH_BUILD)/cases/$*.design.log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] || ! grep -qx 'BENCH PASS' $(BENCH_BUILD)/cases/$*.design.log; then \
	    grep -m 5 -E '^ERROR|Error' $(BENCH_BUILD)/cases/$*.design.log; \
	    echo "bench-cases: $* FAIL, the design failed with exit $$code, see $(BENCH_BUILD)/cases/$*.design.log"; \
	    echo fail > $(BENCH_BUILD)/cases/$*.result; exit 1; fi
	@echo "bench-cases: $*, the same run on the patched copy must fail with: $(bench_case_says_$*)"
	@$(call bench_sim,$(BENCH_BUILD)/cases/$*,$(bench_case_args_$*)) > $(BENCH_BUILD)/cases/$*.log 2>&1; code=$$?; \
	  grep -F -m 1 '$(bench_case_says_$*)' $(BENCH_BUILD)/cases/$*.log; \
	  if [ $$code -eq 1 ] && grep -q -F '$(bench_case_says_$*)' $(BENCH_BUILD)/cases/$*.log; then \
	    echo "bench-cases: $* failed as it must"; echo pass > $(BENCH_BUILD)/cases/$*.result; \
	  else \
	    grep -m 5 -E '^ERROR|Error' $(BENCH_BUILD)/cases/$*.log; \
	    echo "bench-cases: $* gave exit $$code, see $(BENCH_BUILD)/cases/$*.log"; echo fail > $(BENCH_BUILD)/cases/$*.result; exit 1; \
	  fi

checks-clean:
	rm -rf $(CHECKS_BUILD) $(BENCH_BUILD) $(BUILD)/ssm_tile/eqcheck $(BUILD)/ssm_tile/eqcheck_final

# Flat analyses across the hierarchy, on the final layouts of both levels and
# the output of their whole sign-off runs, so outside CI

-include tools/flat_layout.mk tools/flat_extract.mk tools/flat_crosstalk.mk tools/flat_drop.mk tools/glitch_bar.mk

FLAT_ANALYSES := flat-layout flat-extract flat-crosstalk glitch-bar flat-glitch flat-drop
FLAT_CASE_TARGETS := case-flat-layout case-flat-extract case-flat-coupling case-flat-views case-flat-crosstalk \
  case-glitch-bar case-flat-glitch case-flat-drop
FLAT_CASES_RESULTS := flat_layout flat_extract flat_coupling flat_views flat_crosstalk_exception flat_crosstalk_coupling flat_crosstalk_clock \
  glitch_bar flat_glitch_over_bar flat_glitch_beyond_tile flat_glitch_no_bar flat_glitch_missing flat_glitch_truncated \
  flat_glitch_unparsed flat_glitch_unknown_node flat_glitch_unknown_load flat_drop

.PHONY: flat-analyses check-cases-flat

# Run every analysis, each printing its table, and fail if any failed
flat-analyses:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(FLAT_ANALYSES)

# Run every bad input of the flat analyses, then count them
check-cases-flat:
	@mkdir -p $(CASES_BUILD) && rm -f $(foreach case,$(FLAT_CASES_RESULTS),$(CASES_BUILD)/$(case).result)
	-@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(FLAT_CASE_TARGETS)
	@passed=$$(cat $(foreach case,$(FLAT_CASES_RESULTS),$(CASES_BUILD)/$(case).result) 2>/dev/null | grep -c pass); \
	  echo "flat cases: $$passed passed, $$(($(words $(FLAT_CASES_RESULTS)) - passed)) failed"; \
	  test $$passed -eq $(words $(FLAT_CASES_RESULTS))
