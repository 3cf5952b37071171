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

# SCAN CHAIN LIST
# The chain list of both levels and the summary tables of the test document,
# from the chain reports of a layout run. LAYOUT_RUN names that run, since
# the files carry it, and SLICE_LAYOUT_RUN the slice's where it is another.
CHAIN_SLICE_REPORT ?= $(BUILD)/swq_slice/reports/scan_chains.tsv
CHAIN_TOP_REPORT ?= $(BUILD)/swq_top/reports/scan_chains.tsv
CHAIN_CASES := $(BUILD)/chain_list_cases

chain-list:
	@test -n "$(LAYOUT_RUN)" || { echo "chain-list: give LAYOUT_RUN, the run that wrote the reports"; exit 1; }
	python3 scripts/chain_list.py --slice $(CHAIN_SLICE_REPORT) --top $(CHAIN_TOP_REPORT) --run $(LAYOUT_RUN) \
	    $(if $(SLICE_LAYOUT_RUN),--slice-run $(SLICE_LAYOUT_RUN)) --list doc/scan_chains.tsv --summary doc/scan_chains.inc

# A top report without chain 15, and a slice report with a line cut short.
# Each must be refused with its own message.
# $(call chain-list-case,NAME,SLICE REPORT,TOP REPORT,MESSAGE)
chain-list-case = if python3 scripts/chain_list.py --slice $(2) --top $(3) --run case --list $(CHAIN_CASES)/$(1).list \
        --summary $(CHAIN_CASES)/$(1).inc > $(CHAIN_CASES)/$(1).log 2>&1; then \
        echo "$(1): passed, but must fail"; exit 1; \
    elif grep -q '$(4)' $(CHAIN_CASES)/$(1).log; then \
        echo "$(1): refused with '$(4)', as it must be"; \
    else \
        echo "$(1): refused, but without '$(4)'"; cat $(CHAIN_CASES)/$(1).log; exit 1; \
    fi

chain-list-cases:
	@mkdir -p $(CHAIN_CASES)
	@awk -F'\t' -f tests/cases/chain_list/missing_chain.awk $(CHAIN_TOP_REPORT) > $(CHAIN_CASES)/missing_chain.tsv
	@sed -f tests/cases/chain_list/cut_line.sed $(CHAIN_SLICE_REPORT) > $(CHAIN_CASES)/cut_line.tsv
	@$(call chain-list-case,missing_chain,$(CHAIN_SLICE_REPORT),$(CHAIN_CASES)/missing_chain.tsv,15 chains)
	@$(call chain-list-case,cut_line,$(CHAIN_CASES)/cut_line.tsv,$(CHAIN_TOP_REPORT),5 fields)

.PHONY: chain-list chain-list-cases

# PIN MAP
# The top's pin table of the integration notes, from the top's LEF.
PIN_MAP_LEF ?= $(BUILD)/swq_top/views/swq_top.lef

pin-map:
	@test -n "$(LAYOUT_RUN)" || { echo "pin-map: give LAYOUT_RUN, the run that wrote the LEF"; exit 1; }
	python3 scripts/pin_map.py $(PIN_MAP_LEF) --run $(LAYOUT_RUN) --out doc/pin_map.inc

# A pin moved off its edge must be refused.
pin-map-case:
	@mkdir -p $(BUILD)/pin_map_case
	@awk -f tests/cases/pin_map/pin_inside.awk $(PIN_MAP_LEF) > $(BUILD)/pin_map_case/pin_inside.lef
	@if python3 scripts/pin_map.py $(BUILD)/pin_map_case/pin_inside.lef --run case \
	        --out $(BUILD)/pin_map_case/pin_inside.inc > $(BUILD)/pin_map_case/pin_inside.log 2>&1; then \
	    echo "pin_inside: passed, but must fail"; exit 1; \
	elif grep -q 'scan_out\[3\] .* is on no edge' $(BUILD)/pin_map_case/pin_inside.log; then \
	    echo "pin_inside: refused, as it must be"; \
	else \
	    echo "pin_inside: refused, but not for scan_out[3]"; cat $(BUILD)/pin_map_case/pin_inside.log; exit 1; \
	fi

.PHONY: pin-map pin-map-case

# IR MAP
# A picture of the top's static IR drop from a sign-off run's IR check, with
# the bumps, at the supply of that check and full scale at the top's share.
# The outline comes from the routed top's DEF.
IR_MAP_DIR ?= $(BUILD)/signoff/swq_top/ir
IR_MAP_DEF ?= $(BUILD)/swq_top/final/swq_top.def

ir-map:
	@outline=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' $(IR_MAP_DEF)); \
	test -n "$$outline" || { echo "ir-map: no outline in $(IR_MAP_DEF)"; exit 1; }; \
	set -- $$outline; \
	python3 scripts/ir_map.py --vdd $(IR_MAP_DIR)/VDD.voltage.csv --vss $(IR_MAP_DIR)/VSS.voltage.csv \
	    --width $$1 --height $$2 --supply 0.7 --limit-pct 1.8 --out runs/swq_top_ir.png

.PHONY: ir-map

include model/model.mk
include ci.mk
include tools/gls.mk
include tools/targets.mk
include tools/flat.mk
include tools/xor_hold.mk
include handoff.mk
include signoff.mk
include tests/proofs/proofs.mk
include tools/mutant_proofs.mk
include tools/bench_probe.mk

# TESTBENCH
# Lock, design, bench and mutant checks of both levels.
bench: bench-top bench-slice

clean:
	rm -rf $(BUILD)/*
