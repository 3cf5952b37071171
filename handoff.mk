# HAND-OFF VIEWS
# Each level's views for its users, from the routed layout in build/: GDS,
# abstract, timing views at SS, TT and FF, netlist, parasitics, the
# constraints of every mode of its sign-off configuration, the scan chains,
# and a manifest with the hash of each file, the commit and the run. The
# top's folder also holds the slice's netlist and parasitics. SLICE_RUN and
# TOP_RUN name each level's layout run in its manifest (RUN names both).
RUN ?= unnamed
SLICE_RUN ?= $(RUN)
TOP_RUN ?= $(RUN)
swq_slice_RUN = $(SLICE_RUN)
swq_top_RUN = $(TOP_RUN)
HANDOFF := $(BUILD)/handoff
HANDOFF_SCRIPT := scripts/handoff.py
HANDOFF_SDC_SCRIPT := flow/common/handoff_sdc.tcl
swq_slice_HANDOFF_PARTS :=
swq_top_HANDOFF_PARTS := swq_slice

# The kit has one set of extraction rules, at the nominal RC, so the
# parasitics are those of the typical corner alone. Sign-off and the timing
# views read them at every corner. The manifest lists the other two as
# missing, with the reason.
HANDOFF_MISSING = --missing '$(1)_SS.spef=not extracted: the kit has no max-RC extraction rules, only the nominal set' \
    --missing '$(1)_FF.spef=not extracted: the kit has no min-RC extraction rules, only the nominal set'

# Tool stamps on the first line of the views are left out. The manifest
# names the generator, and tools/README.rst the tools.
handoff-copy = sed '1{/generated-by/d}' $(1) > $(2)

# Each run's name as a file, rewritten only when it changes, so that naming
# the run remakes the manifest.
$(HANDOFF)/%.run: FORCE
	@mkdir -p $(@D)
	@echo '$($*_RUN)' | cmp -s - $@ || echo '$($*_RUN)' > $@

define handoff-rules
$(HANDOFF)/$(1)/manifest.tsv: $(HANDOFF)/$(1).run $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).spef $(BUILD)/$(1)/final/$(1).gds \
    $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) \
    $(BUILD)/$(1)/reports/scan_chains.tsv $$($(1)_MACRO_LIBS) $$($(1)_FAST_MACRO_LIBS) $$($(1)_TYPICAL_MACRO_LIBS) \
    $(foreach part,$($(1)_HANDOFF_PARTS),$(BUILD)/$(part)/final/$(part).def $(BUILD)/$(part)/final/$(part).spef) \
    $$($(1)_SDC) signoff/$(1).toml $(HANDOFF_SCRIPT) $(HANDOFF_SDC_SCRIPT) flow/common/kit.tcl
	rm -rf $(HANDOFF)/$(1) $(BUILD)/$(1)/handoff
	mkdir -p $(HANDOFF)/$(1) $(BUILD)/$(1)/handoff $(BUILD)/$(1)/logs
	python3 $(HANDOFF_SCRIPT) modes signoff/$(1).toml > $(BUILD)/$(1)/logs/handoff_modes.tsv

	@while IFS='	' read -r name mode sdcs; do \
	    start=$$$$(date +%s); \
	    $$(call layout-env,$(1)) SS_LIBS='$$(call SS_VIEW_LIBS,$(1))' TT_LIBS='$$(call TT_VIEW_LIBS,$(1))' \
	        FF_LIBS='$$(call FF_VIEW_LIBS,$(1))' HANDOFF_MODE=$$$$mode HANDOFF_SDCS="$$$$sdcs" \
	        HANDOFF_SDC_OUT=$(BUILD)/$(1)/handoff/$(1).$$$$name.sdc \
	        $$(call run-pnr,$(1),$(HANDOFF_SDC_SCRIPT),13_handoff_$$$$name) \
	        || { echo "$(1) constraints of mode $$$$name failed, see $(BUILD)/$(1)/logs/13_handoff_$$$$name.log"; exit 1; }; \
	    test -s $(BUILD)/$(1)/handoff/$(1).$$$$name.sdc || { echo "$(1): no constraints written for mode $$$$name"; exit 1; }; \
	    $$(call handoff-copy,$(BUILD)/$(1)/handoff/$(1).$$$$name.sdc,$(HANDOFF)/$(1)/$(1).$$$$name.sdc); \
	    echo "13_handoff_$$$$name $$$$(( $$$$(date +%s) - start )) s"; \
	done < $(BUILD)/$(1)/logs/handoff_modes.tsv

	$$(call handoff-copy,$(BUILD)/$(1)/views/$(1).lef,$(HANDOFF)/$(1)/$(1).lef)
	$(foreach corner,$(VIEW_CORNERS),$$(call handoff-copy,$(BUILD)/$(1)/views/$(1)_$(corner).lib,$(HANDOFF)/$(1)/$(1)_$(corner).lib)
	)cp $(BUILD)/$(1)/final/$(1).gds $(HANDOFF)/$(1)/$(1).gds
	cat $(foreach part,$($(1)_HANDOFF_PARTS) $(1),$(BUILD)/$(part)/final/$(part).v) > $(HANDOFF)/$(1)/$(1).v
	$(foreach part,$($(1)_HANDOFF_PARTS) $(1),cp $(BUILD)/$(part)/final/$(part).spef $(HANDOFF)/$(1)/$(part)_TT.spef
	)cp $(BUILD)/$(1)/reports/scan_chains.tsv $(HANDOFF)/$(1)/$(1).scan_chains.tsv

	python3 $(HANDOFF_SCRIPT) manifest $(HANDOFF)/$(1) --level $(1) --run '$$($(1)_RUN)' \
	    $(foreach part,$($(1)_HANDOFF_PARTS) $(1),$$(call HANDOFF_MISSING,$(part)))
endef
$(eval $(call handoff-rules,swq_slice))
$(eval $(call handoff-rules,swq_top))

handoff: $(HANDOFF)/swq_slice/manifest.tsv $(HANDOFF)/swq_top/manifest.tsv

# MANIFEST CHECK
# Every file in each built and each committed folder against its manifest.
handoff-check: handoff
	@failed=0; \
	for level in swq_slice swq_top; do \
	    python3 $(HANDOFF_SCRIPT) check $(HANDOFF)/$$level || failed=1; \
	    python3 $(HANDOFF_SCRIPT) check --committed handoff/$$level || failed=1; \
	done; \
	exit $$failed

# A view that changed after its manifest was written must be refused.
HANDOFF_CASE := $(HANDOFF)/cases/changed_view
handoff-check-case: $(HANDOFF)/swq_slice/manifest.tsv
	@rm -rf $(HANDOFF_CASE)
	@mkdir -p $(HANDOFF_CASE)
	@for file in $(HANDOFF)/swq_slice/*; do ln -s ../../swq_slice/$$(basename $$file) $(HANDOFF_CASE)/; done
	@rm $(HANDOFF_CASE)/swq_slice.func.sdc
	@sed -f tests/cases/handoff/changed_view.sed $(HANDOFF)/swq_slice/swq_slice.func.sdc > $(HANDOFF_CASE)/swq_slice.func.sdc
	@if python3 $(HANDOFF_SCRIPT) check $(HANDOFF_CASE) > $(HANDOFF_CASE).log 2>&1; then \
	    cat $(HANDOFF_CASE).log; echo "changed_view: passed, but must fail"; exit 1; \
	elif grep -q '^FAULT .*swq_slice.func.sdc: changed after the manifest was written' $(HANDOFF_CASE).log; then \
	    grep '^FAULT' $(HANDOFF_CASE).log; echo "changed_view: refused, as it must be"; \
	else cat $(HANDOFF_CASE).log; echo "changed_view: failed, but not on the changed file"; exit 1; fi

# COMMITTED VIEWS
# The small text views and the manifests go into handoff/, to be committed
# with the layout run that made them. A run must be named.
handoff-update: handoff-check-built
	@if grep -q '^run	unnamed$$' $(HANDOFF)/swq_slice/manifest.tsv $(HANDOFF)/swq_top/manifest.tsv; then \
	    echo "handoff-update: name the layout runs, make handoff SLICE_RUN=N TOP_RUN=M"; exit 1; fi
	@for level in swq_slice swq_top; do \
	    rm -rf handoff/$$level; mkdir -p handoff/$$level; \
	    awk -F'\t' '$$1 == "file" && $$5 == "committed" { print $$2 }' $(HANDOFF)/$$level/manifest.tsv | \
	        while read -r name; do cp $(HANDOFF)/$$level/$$name handoff/$$level/; done; \
	    cp $(HANDOFF)/$$level/manifest.tsv handoff/$$level/; \
	    python3 $(HANDOFF_SCRIPT) check --committed handoff/$$level || exit 1; \
	done

handoff-check-built: handoff
	@for level in swq_slice swq_top; do python3 $(HANDOFF_SCRIPT) check $(HANDOFF)/$$level || exit 1; done

.PHONY: handoff handoff-check handoff-check-case handoff-update handoff-check-built
