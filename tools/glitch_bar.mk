# Glitch bar from the kit's cells

BUILD ?= build
GLITCH_BAR_BUILD := $(BUILD)/flat/glitch_bar

.PHONY: glitch-bar case-glitch-bar

glitch-bar:
	python3 checks/glitch_bar.py --work $(GLITCH_BAR_BUILD)

# Model cards without the RVT pair, so the first deck names a model that does not exist
case-glitch-bar:
	@mkdir -p $(CASES_BUILD)
	$(call expect_failure,glitch_bar,1,glitch_bar: FAIL ngspice: Unable to find definition of model nmos_rvt,python3 checks/glitch_bar.py \
	  --work $(GLITCH_BAR_BUILD)/case --models tests/cases/glitch_bar/no_rvt.pm)
