# LAYOUT TARGETS
# The floorplan, scan and clock targets that the sign-off command does not
# measure, read from the routed database of each level, and the accept
# latency from the top's bench in a sign-off report. Each level gets a table
# in TARGETS_BUILD, and the run fails on a missed target or a figure that
# could not be read.
TARGETS_BUILD ?= $(BUILD)/targets
TARGETS_SLICE_DB ?= $(BUILD)/swq_slice/final/swq_slice.odb
TARGETS_SLICE_SPEF ?= $(BUILD)/swq_slice/final/swq_slice.spef
TARGETS_SLICE_CHAINS ?= $(BUILD)/swq_slice/reports/scan_chains.tsv
TARGETS_SLICE_VIEWS ?= $(BUILD)/swq_slice/views
TARGETS_TOP_DB ?= $(BUILD)/swq_top/final/swq_top.odb
TARGETS_TOP_SPEF ?= $(BUILD)/swq_top/final/swq_top.spef
TARGETS_TOP_CHAINS ?= $(BUILD)/swq_top/reports/scan_chains.tsv
TARGETS_BENCH_REPORT ?= $(BUILD)/signoff/swq_top/report.json

# The top is timed with the slice's views that its database was made with.
TARGETS_TOP_VIEWS = MACRO_LIBS='$(TARGETS_SLICE_VIEWS)/swq_slice_SS.lib' \
    FAST_MACRO_LIBS='$(TARGETS_SLICE_VIEWS)/swq_slice_FF.lib'

# $(call measure-targets,DESIGN,DATABASE,PARASITICS,CHAINS,FIGURES,MORE ENVIRONMENT): the
# script's log goes beside the figures. Gives the shell status.
measure-targets = rm -f $(5); $(call layout-env,$(1)) $(6) TARGETS_DB=$(2) TARGETS_SPEF=$(3) TARGETS_CHAINS=$(4) \
    TARGETS_FIGURES=$(5) laypnr -no_init -no_splash -threads $(THREADS) -exit scripts/layout_targets.tcl \
    > $(basename $(5)).log 2>&1; measured=$$?; grep '^TARGETS' $(basename $(5)).log; test $$measured -eq 0

judge-targets = python3 scripts/layout_targets.py --design $(1) --database $(2) --figures $(3) --out $(4) $(5)

layout-targets:
	@mkdir -p $(TARGETS_BUILD)
	@status=0; \
	    $(call measure-targets,swq_slice,$(TARGETS_SLICE_DB),$(TARGETS_SLICE_SPEF),$(TARGETS_SLICE_CHAINS),$(TARGETS_BUILD)/swq_slice.figures.tsv) || status=1; \
	    $(call judge-targets,swq_slice,$(TARGETS_SLICE_DB),$(TARGETS_BUILD)/swq_slice.figures.tsv,$(TARGETS_BUILD)/swq_slice.txt) || status=1; \
	    $(call measure-targets,swq_top,$(TARGETS_TOP_DB),$(TARGETS_TOP_SPEF),$(TARGETS_TOP_CHAINS),$(TARGETS_BUILD)/swq_top.figures.tsv,$(TARGETS_TOP_VIEWS)) || status=1; \
	    $(call judge-targets,swq_top,$(TARGETS_TOP_DB),$(TARGETS_BUILD)/swq_top.figures.tsv,$(TARGETS_BUILD)/swq_top.txt,\
	        --slice-figures $(TARGETS_BUILD)/swq_slice.figures.tsv --bench-report $(TARGETS_BENCH_REPORT)) || status=1; \
	    exit $$status

# BAD INPUT
# One register in the middle of the slice's chain 1 moved 40 um along the
# slice, which must fail the hop target on that chain.
TARGETS_CASE := tests/cases/layout_targets/far_scan_flop.tcl
TARGETS_CASE_FIGURES := $(TARGETS_BUILD)/cases/far_scan_flop.figures.tsv
TARGETS_CASE_TABLE := $(TARGETS_BUILD)/cases/far_scan_flop.txt
TARGETS_CASE_MISS := ^longest scan hop .*\(chain 1\) .*MISS$$

layout-targets-case:
	@mkdir -p $(dir $(TARGETS_CASE_FIGURES))
	@$(call measure-targets,swq_slice,$(TARGETS_SLICE_DB),$(TARGETS_SLICE_SPEF),$(TARGETS_SLICE_CHAINS),$(TARGETS_CASE_FIGURES),TARGETS_CASE=$(TARGETS_CASE)); \
	if $(call judge-targets,swq_slice,$(TARGETS_SLICE_DB),$(TARGETS_CASE_FIGURES),$(TARGETS_CASE_TABLE)) > /dev/null; then \
	    echo "far_scan_flop: passed, but must fail"; exit 1; \
	elif grep -E '$(TARGETS_CASE_MISS)' $(TARGETS_CASE_TABLE); then \
	    echo "far_scan_flop: failed on the hop of chain 1, as it must"; \
	else \
	    echo "far_scan_flop: failed, but not on the hop of chain 1"; cat $(TARGETS_CASE_TABLE); exit 1; \
	fi

.PHONY: layout-targets layout-targets-case
