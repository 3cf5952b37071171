include tools/checks.mk
include tools/equiv.mk

# CONTINUOUS INTEGRATION
# Every step runs whatever the steps before it gave, each under a time limit
# and with its own log in build/ci, and `make ci` fails at the end if any
# step failed. build/ci/steps.txt keeps one line for each step.
CI_LOGS := $(BUILD)/ci
CI_STEP_LIMIT ?= 3600
SIGNOFF_JOBS ?= $(THREADS)

define ci-step
@start=$$(date +%s); \
    if timeout $(CI_STEP_LIMIT) $(MAKE) --no-print-directory $(2) > $(CI_LOGS)/$(1).log 2>&1 < /dev/null; \
    then result=PASS; else result=FAIL; fi; \
    echo "$$result $(1) $$(( $$(date +%s) - start )) s" | tee -a $(CI_LOGS)/steps.txt
endef

ci:
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_LOGS)/steps.txt
	$(call ci-step,bench_top,bench-top)
	$(call ci-step,bench_slice,bench-slice)
	$(call ci-step,slice_gplace,slice-gplace)
	$(call ci-step,gplace_checks,check-gplace)
	$(call ci-step,gplace_cases,check-gplace-cases)
	$(call ci-step,equiv_slice,equiv-slice)
	$(call ci-step,equiv_case,equiv-slice-case)
	$(call ci-step,early_slice,early-slice)
	$(call ci-step,early_top,early-top)
	$(call ci-step,floorplan_check,slice-place check-floorplan)
	$(call ci-step,xprop_check,xprop-check xprop-check-case)
	$(call ci-step,bench_probe,bench-probe bench-probe-case)
	@! grep -q '^FAIL' $(CI_LOGS)/steps.txt

# TESTBENCH
# Lock, design and bench of each level, and mutants, which fail for as long
# as the bench does.
bench-top bench-slice: bench-%: $(MACRO_POWER_VIEWS)
	signoff run signoff/swq_$*.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/swq_$*.bench -j $(SIGNOFF_JOBS)

# GLOBAL PLACEMENT CHECKS
# The placed slice in every mode of its constraints, then bad inputs that
# the check must refuse. Each case must raise the count of the check named
# after its colon above that of the clean slice.
GPLACE_CHECK_MODES := flow func bist shift capture
GPLACE_CHECK_SCRIPT := flow/common/gplace_checks.tcl
GPLACE_CASES := missing_port.sdc:sdc_warnings unconstrained_output.sdc:check_setup \
    macro_off_grid.tcl:macros_off_grid macro_overlap.tcl:macros_overlapping \
    macro_outside_core.tcl:macros_outside_core floating_supply.tcl:supply_pins_off_rail

check-gplace: $(SLICE)/4_gplace.odb
	@status=0; for mode in $(GPLACE_CHECK_MODES); do \
	    log=$(SLICE)/logs/gplace_checks_$$mode.log; \
	    CHECK_MODE=$$mode $(call run-checks,swq_slice,$(GPLACE_CHECK_SCRIPT),$$log) || status=1; \
	    grep -E '^[a-z_]+ +[0-9]+ |^    |^GPLACE' $$log || tail -n 5 $$log; \
	done; exit $$status

check-gplace-cases: $(SLICE)/4_gplace.odb
	@clean=$(SLICE)/logs/gplace_case_clean.log; \
	    $(call run-checks,swq_slice,$(GPLACE_CHECK_SCRIPT),$$clean); \
	    status=0; for entry in $(GPLACE_CASES); do \
	    case=$${entry%%:*}; check=$${entry##*:}; log=$(SLICE)/logs/gplace_case_$${case%.*}.log; \
	    if CHECK_CASE=tests/cases/gplace_checks/$$case $(call run-checks,swq_slice,$(GPLACE_CHECK_SCRIPT),$$log); then \
	        echo "$$case: passed, but must fail on $$check"; status=1; continue; \
	    fi; \
	    before=$$(awk -v name=$$check '$$1 == name {print $$2}' $$clean); \
	    after=$$(awk -v name=$$check '$$1 == name {print $$2}' $$log); \
	    if [ -n "$$before" ] && [ -n "$$after" ] && [ "$$after" -gt "$$before" ]; then \
	        echo "$$case: refused on $$check ($$before before, $$after with the case), as it must be"; \
	    else \
	        echo "$$case: failed, but not on $$check"; tail -n 5 $$log; status=1; \
	    fi; \
	done; exit $$status

# EQUIVALENCE
# The netlist of global placement against the RTL, then the same netlist
# with one gate inverted, which must be found unequal (exit 1).
equiv-slice: $(SLICE)/4_gplace.odb
	$(call run-equiv,swq_slice,4_gplace,$(SLICE)/equiv/4_gplace)

equiv-slice-case: $(SLICE)/4_gplace.odb
	$(call run-equiv,swq_slice,4_gplace,$(SLICE)/equiv/case_xor_to_xnor,tests/cases/equiv/xor_to_xnor.sed,1)

# EARLY SIGN-OFF
# The placed slice from its DEF, and the top from its netlist, since CI
# does not place the top. PARTIAL is the best verdict that --early gives.
early-slice: $(SLICE)/4_gplace.odb $(MACRO_POWER_VIEWS)
	$(call run-early,swq_slice,$(SLICE)/4_gplace.def)

early-top: $(TOP)/1_synth.v $(MACRO_POWER_VIEWS)
	$(call run-early,swq_top,$(TOP)/1_synth.v)

define run-early
@mkdir -p $(BUILD)/signoff
@signoff run signoff/$(1).toml --early $(2) --out $(BUILD)/signoff/$(1).early -j $(SIGNOFF_JOBS) \
    > $(BUILD)/signoff/$(1).early.txt 2>&1; status=$$?; \
    cat $(BUILD)/signoff/$(1).early.txt; \
    test $$status -eq 0 && tail -n 1 $(BUILD)/signoff/$(1).early.txt | grep -q '^SIGNOFF PARTIAL'
endef

.PHONY: bench-top bench-slice check-gplace check-gplace-cases equiv-slice equiv-slice-case early-slice early-top
