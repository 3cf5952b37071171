# Build, test and sign-off entry points. The tool command lines live in
# tools/tools.mk and the layout stages in flow/flow.mk.

BUILD ?= build
THREADS ?= 8
LEVELS := swq_slice swq_top

.PHONY: all ci bench early model signoff clean macro-views bump-sources bump-sources-case

all: ci

include tools/tools.mk
include flow/flow.mk

# SRAM VIEWS FOR POWER
# The SRAMs' timing views without power of their own, since the sign-off
# power adds the specification's figure to each macro.
MACRO_POWER_VIEWS := $(BUILD)/macro_views/fakeram7_64x256.lib $(BUILD)/macro_views/fakeram7_64x28.lib
$(BUILD)/macro_views/%.lib: $(KIT_LIB)/%.lib scripts/macro_power_view.py
	@mkdir -p $(@D)
	python3 scripts/macro_power_view.py $< $@
macro-views: $(MACRO_POWER_VIEWS)

# BUMP FEED POINTS
# The top's [power] sources follow its M9 straps. This writes them afresh and
# fails when the lines in the sign-off configuration differ.
bump-sources: $(BUILD)/swq_top/3_pdn.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< > $(BUILD)/swq_top/bump_sources.toml
	grep '^sources\.' signoff/swq_top.toml > $(BUILD)/swq_top/bump_sources.committed
	grep -v '^#' $(BUILD)/swq_top/bump_sources.toml | diff -q - $(BUILD)/swq_top/bump_sources.committed

# A grid without VDD straps on M9 must be refused.
bump-sources-case: $(BUILD)/swq_top/3_pdn.def scripts/bump_sources.py
	awk -f tests/cases/bump_sources/no_vdd_m9.awk $< > $(BUILD)/swq_top/bump_case.def
	if python3 scripts/bump_sources.py $(BUILD)/swq_top/bump_case.def > /dev/null; then \
	    echo "no_vdd_m9: passed, but must fail"; exit 1; \
	else echo "no_vdd_m9: refused, as it must be"; fi

include model/model.mk
include ci.mk
include tools/gls.mk
include tools/targets.mk
include tools/flat.mk
include signoff.mk
include tests/proofs/proofs.mk
include tools/mutant_proofs.mk

# TESTBENCH
# Lock, design, bench and mutant checks of both levels.
bench: bench-top bench-slice

clean:
	rm -rf $(BUILD)/*
