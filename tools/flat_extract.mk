# Extraction of the flat layout with coupling

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build
NUM_THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow

ifndef PNR_TOOL
include tools/tools.mk
endif

# laypnr's own extract_parasitics gave the top's 6_final.def a median 11 %
# more capacitance than sign-off's extraction with the same rules (99th
# percentile 71 %, and 12 to 18 % on the flat layout), while OpenROAD's
# OpenRCX gave sign-off's SPEF again to the last digit. OpenROAD therefore runs the extraction, on the flat DEF, since
# it can't read laypnr's .odb. The views are checked in laypnr, which times them.
FLAT_EXTRACT_TOOL ?= openroad -threads $(NUM_THREADS) -no_splash -exit
FLAT_EXTRACT_BUILD := $(BUILD)/flat/extraction
FLAT_EXTRACT_DB ?= $(BUILD)/flat/ssm_engine_flat.odb
FLAT_EXTRACT_DEF ?= $(BUILD)/flat/ssm_engine_flat.def
FLAT_EXTRACT_TILE_SPEF ?= $(BUILD)/signoff/ssm_tile/parasitics/SS.spef
FLAT_EXTRACT_TOP_SPEF ?= $(BUILD)/signoff/ssm_engine/parasitics/SS.spef
FLAT_EXTRACT_TIMEOUT ?= 1800

# Two extractions of the flat DEF. flat.spef is at OpenRCX's default coupling
# threshold of 0.1 fF, as sign-off's extractions are, and serves only the
# comparison with them, so that the differences come from the other level's
# geometry alone. flat_full.spef is at threshold 0 and gives the timing views
# and the glitch bound, because couplings under the threshold are left out of
# the SPEF, not grounded.
FLAT_COUPLING_THRESHOLD ?= 0.1

# Median difference of capacitance allowed on nets that lie wholly inside
# one level and have no cross-level coupling. The top's supply over the tiles
# moves a copy's nets by a median -0.1 to 2.3 %, which the tile's own
# extraction can't see.
FLAT_AGREE_PCT ?= 3
FLAT_RESISTANCE_PCT ?= 0.1

FLAT_SPEF := $(FLAT_EXTRACT_BUILD)/flat.spef
FLAT_FULL_SPEF := $(FLAT_EXTRACT_BUILD)/flat_full.spef
FLAT_VIEWS := $(foreach view,setup hold nominal,$(FLAT_EXTRACT_BUILD)/flat_$(view).spef)
FLAT_SPEF_SCRIPTS := checks/spef_file.py checks/flat_coupling.py
FLAT_FF_LIBERTY = $(shell echo 'source flow/common/platform.tcl; source flow/ssm_engine/setup.tcl; \
  puts [liberty_files FF $$flavours]' | tclsh)
FLAT_MACRO_LIBERTY = $(shell echo 'source flow/common/platform.tcl; source flow/ssm_engine/setup.tcl; \
  puts [macro_liberty_files $$macros]' | tclsh)

.PHONY: flat-extract flat-glitch case-flat-glitch case-flat-coupling case-flat-extract case-flat-views

# $(1) check, $(2) log, $(3) command, $(4) files to remove on failure
define flat_extract_step
	@mkdir -p $(dir $(2))
	@timeout $(FLAT_EXTRACT_TIMEOUT) $(3) > $(2) 2>&1; code=$$?; \
	  grep -E '^$(1): ' $(2); \
	  if [ $$code -ne 0 ]; then \
	    grep -q '^$(1): FAIL' $(2) || { tail -n 5 $(2); echo "$(1): FAIL ended with exit $$code, see $(2)"; }; \
	    $(if $(4),rm -f $(4);) exit 1; \
	  fi
endef

# $(1) DEF, $(2) SPEF, $(3) coupling threshold in fF
flat_extract = env FLAT_EXTRACT_DEF=$(1) FLAT_EXTRACT_SPEF=$(2) FLAT_EXTRACT_THRESHOLD=$(3) \
  $(FLAT_EXTRACT_TOOL) checks/flat_extract.tcl

# $(1) flat SPEF for the comparison, $(2) tile SPEF, $(3) top SPEF, $(4) output folder, $(5) more options
flat_coupling = python3 checks/flat_coupling.py --flat $(1) --flat-threshold $(FLAT_COUPLING_THRESHOLD) \
  --tile-spef $(2) --top-spef $(3) --out $(4) --agree-pct $(FLAT_AGREE_PCT) --resistance-pct $(FLAT_RESISTANCE_PCT) $(5)

# $(1) database, $(2) folder of the views
flat_views = env FLAT_VIEWS_DB=$(1) FLAT_VIEWS_DIR=$(2) $(PNR) checks/flat_views.tcl

# The bar is the last line of the glitch bar's report, read when the recipe runs
GLITCH_BAR_REPORT := $(BUILD)/flat/glitch_bar/report.txt
FLAT_GLITCH_BAR = $(shell tail -n 1 $(GLITCH_BAR_REPORT) 2>/dev/null | \
  sed -n 's/^glitch_bar: BAR \([0-9][0-9.]*\) percent of VDD.*/\1/p')

# $(1) flat SPEF, $(2) tile SPEF, $(3) bar in percent of VDD, $(4) table, $(5) where the bar came from
flat_glitch = python3 checks/flat_glitch.py --spef $(1) --tile-spef $(2) --liberty $(FLAT_FF_LIBERTY) \
  --macro-liberty $(FLAT_MACRO_LIBERTY) --bar-pct '$(3)' --bar-source '$(or $(5),the make target)' --out $(4)

# The database is made from the DEF, so it stands for both
$(FLAT_SPEF): $(FLAT_EXTRACT_DB) checks/flat_extract.tcl
	$(call flat_extract_step,flat_extract,$(FLAT_EXTRACT_BUILD)/logs/extract.log,\
	  $(call flat_extract,$(FLAT_EXTRACT_DEF),$@,$(FLAT_COUPLING_THRESHOLD)),$@)

# One extraction at a time, so that make -j keeps to NUM_THREADS
$(FLAT_FULL_SPEF): $(FLAT_EXTRACT_DB) checks/flat_extract.tcl | $(FLAT_SPEF)
	$(call flat_extract_step,flat_extract,$(FLAT_EXTRACT_BUILD)/logs/extract_full.log,\
	  $(call flat_extract,$(FLAT_EXTRACT_DEF),$@,0),$@)

# The views are taken away again when the comparison fails
$(FLAT_VIEWS) &: $(FLAT_SPEF) $(FLAT_FULL_SPEF) $(FLAT_SPEF_SCRIPTS) $(FLAT_EXTRACT_TILE_SPEF) $(FLAT_EXTRACT_TOP_SPEF)
	$(call flat_extract_step,flat_coupling,$(FLAT_EXTRACT_BUILD)/logs/coupling.log,\
	  $(call flat_coupling,$(FLAT_SPEF),$(FLAT_EXTRACT_TILE_SPEF),$(FLAT_EXTRACT_TOP_SPEF),$(FLAT_EXTRACT_BUILD),\
	  --full $(FLAT_FULL_SPEF)),$(FLAT_VIEWS))

flat-extract: $(FLAT_VIEWS) checks/flat_views.tcl
	$(call flat_extract_step,flat_views,$(FLAT_EXTRACT_BUILD)/logs/views.log,$(call flat_views,$(FLAT_EXTRACT_DB),$(FLAT_EXTRACT_BUILD)))
	@ls -l $(FLAT_SPEF) $(FLAT_FULL_SPEF) $(FLAT_VIEWS) | awk '{ printf "flat_extract: %-45s %7.1f MB\n", $$NF, $$5 / 1e6 }'
	@cat $(FLAT_EXTRACT_BUILD)/comparison.txt

# The glitch bar's own target writes the report
$(GLITCH_BAR_REPORT): checks/glitch_bar.py
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) glitch-bar

flat-glitch: $(FLAT_FULL_SPEF) $(FLAT_EXTRACT_TILE_SPEF) $(GLITCH_BAR_REPORT) checks/spef_file.py checks/flat_glitch.py
	$(call flat_extract_step,flat_glitch,$(FLAT_EXTRACT_BUILD)/logs/glitch.log,$(call flat_glitch,$<,\
	  $(FLAT_EXTRACT_TILE_SPEF),$(FLAT_GLITCH_BAR),$(FLAT_EXTRACT_BUILD)/glitch.tsv,$(GLITCH_BAR_REPORT)))

# Bad inputs. The SPEF cases are small hand-written files. A truncated one
# and one with a load of an unknown cell are derived from them at run time.
FLAT_CASES_BUILD := $(FLAT_EXTRACT_BUILD)/cases
FLAT_CASES := tests/cases/flat_glitch
FLAT_CASE_BAR := 24

# $(1) flat SPEF, $(2) table, $(3) tile SPEF
flat_glitch_case = $(call flat_glitch,$(1),$(or $(3),$(FLAT_CASES)/tile.spef),$(FLAT_CASE_BAR),$(2),the case target)

case-flat-glitch:
	@mkdir -p $(CASES_BUILD) $(FLAT_CASES_BUILD)
	$(call expect_failure,flat_glitch_over_bar,1,flat_glitch: FAIL 1 nets over the bar,\
	  $(call flat_glitch_case,$(FLAT_CASES)/over_bar.spef,$(FLAT_CASES_BUILD)/over_bar.tsv))
	$(call expect_failure,flat_glitch_beyond_tile,1,flat_glitch: FAIL 1 nets over the bar,\
	  $(call flat_glitch_case,$(FLAT_CASES)/refine_flat.spef,$(FLAT_CASES_BUILD)/beyond_tile.tsv,$(FLAT_CASES)/refine_tile.spef))
	$(call expect_failure,flat_glitch_no_bar,1,flat_glitch: FAIL no glitch bar given,\
	  $(call flat_glitch,$(FLAT_CASES)/under_bar.spef,$(FLAT_CASES)/tile.spef,,$(FLAT_CASES_BUILD)/no_bar.tsv))
	rm -f $(FLAT_CASES_BUILD)/missing.spef
	$(call expect_failure,flat_glitch_missing,1,flat_glitch: FAIL cannot read $(FLAT_CASES_BUILD)/missing.spef,\
	  $(call flat_glitch_case,$(FLAT_CASES_BUILD)/missing.spef,$(FLAT_CASES_BUILD)/missing.tsv))
	awk '{ print } /^\*D_NET/ { nets++ } nets == 3 && /^\*CAP/ { exit }' $(FLAT_CASES)/under_bar.spef > $(FLAT_CASES_BUILD)/truncated.spef
	$(call expect_failure,flat_glitch_truncated,1,so the file is cut short,\
	  $(call flat_glitch_case,$(FLAT_CASES_BUILD)/truncated.spef,$(FLAT_CASES_BUILD)/truncated.tsv))
	$(call expect_failure,flat_glitch_unparsed,1,flat_glitch: FAIL $(FLAT_CASES)/unparsed_line.spef:,\
	  $(call flat_glitch_case,$(FLAT_CASES)/unparsed_line.spef,$(FLAT_CASES_BUILD)/unparsed.tsv))
	$(call expect_failure,flat_glitch_unknown_node,1,which is on no net of the file,\
	  $(call flat_glitch_case,$(FLAT_CASES)/unknown_node.spef,$(FLAT_CASES_BUILD)/unknown_node.tsv))
	sed 's/^\*I \*31:A I \*D INVx1_ASAP7_75t_R$$/*I *31:A I *D NOCAPx1_ASAP7_75t_R/' $(FLAT_CASES)/under_bar.spef \
	  > $(FLAT_CASES_BUILD)/unknown_load.spef
	$(call expect_failure,flat_glitch_unknown_load,1,flat_glitch: FAIL no Liberty capacitance for pin u_tile0/_6_:A,\
	  $(call flat_glitch_case,$(FLAT_CASES_BUILD)/unknown_load.spef,$(FLAT_CASES_BUILD)/unknown_load.tsv))

# A tile net whose wire is longer than in the tile's own extraction
case-flat-coupling:
	@mkdir -p $(CASES_BUILD) $(FLAT_CASES_BUILD)/coupling
	$(call expect_failure,flat_coupling,1,so its wires are not those of its level,\
	  $(call flat_coupling,$(FLAT_CASES)/under_bar.spef,tests/cases/flat_coupling/tile.spef,tests/cases/flat_coupling/top.spef,$(FLAT_CASES_BUILD)/coupling,--no-views))

# A flat DEF that names a cell that no LEF holds
case-flat-extract:
	@mkdir -p $(CASES_BUILD) $(FLAT_CASES_BUILD)
	$(call expect_failure,flat_extract,1,flat_extract: FAIL,\
	  $(call flat_extract,tests/cases/flat_extract/unknown_cell.def,$(FLAT_CASES_BUILD)/unknown_cell.spef,0))

# A view that names a net that the flat database lacks
case-flat-views: $(FLAT_EXTRACT_DB)
	@mkdir -p $(CASES_BUILD) $(FLAT_CASES_BUILD)/views
	cp tests/cases/flat_views/flat_full.spef $(FLAT_CASES_BUILD)/views/flat_full.spef
	$(call expect_failure,flat_views,1,flat_views: FAIL reading,\
	  $(call flat_views,$(FLAT_EXTRACT_DB),$(FLAT_CASES_BUILD)/views))
