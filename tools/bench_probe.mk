# BENCH PROBE
# The clock and reset wrappers hold kit cells, so the kit's RVT models are
# read too, at zero delay (-nospecify).
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

BENCH_PROBE_BUILD ?= $(BUILD)/bench_probe
BENCH_PROBE_THREADS ?= 1
BENCH_PROBE_TIME_LIMIT ?= 600
BENCH_PROBE_SEED ?= 1
BENCH_PROBE_TEST ?= beat_path
BENCH_PROBE_SCRIPTS ?= tests/probes
BENCH_PROBE_EDIT ?= rtl/swq_disp_arb.sv
BENCH_PROBE_MUTANTS ?= $(foreach bit,0 1 2 3 4 5 6 7,beat_onehot_$(bit))
BENCH_PROBE_CASE ?= beat_onehot_or_zero
BENCH_PROBE_CASE_SCRIPTS ?= tests/cases/bench_probe

# DESIGN AND BENCH
bench-probe-design = $(shell python3 -c 'import json; design = json.load(open("designs/swq_top.json")); print($(1))')

BENCH_PROBE_TOP = $(call bench-probe-design,design["bench"]["top"])
BENCH_PROBE_TIMESCALE = $(call bench-probe-design,design["bench"]["timescale"])
BENCH_PROBE_TB = $(call bench-probe-design," ".join(design["bench"]["files"]))
BENCH_PROBE_RTL = $(call bench-probe-design," ".join(design["files"]))
BENCH_PROBE_PERIOD = $(call bench-probe-design,[clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"][0])
BENCH_PROBE_CELLS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))

# The SRAM models come from tb/models by module name (-y), as the design
# file lists the bench and the RTL but not the macros' models.
BENCH_PROBE_SIM = poppy sim --threads $(BENCH_PROBE_THREADS) --build-threads $(BENCH_PROBE_THREADS) \
    --seed $(BENCH_PROBE_SEED) -nospecify --timescale $(BENCH_PROBE_TIMESCALE) \
    +incdir+tb +incdir+tb/models -y tb/models +libext+.sv $(addprefix -v ,$(BENCH_PROBE_CELLS)) \
    --top $(BENCH_PROBE_TOP) $(BENCH_PROBE_TB)

# $(call bench-probe-sim): one run on the RTL copy in $dir. Sets outcome to
# pass, fail or "not run", and detail to what the run left. Poppy's status
# file says how the run ended, and only a run that reached the bench's
# $finish gives a verdict. A refused build, a crash or the time limit is
# "not run", never a catch.
bench-probe-sim = start=$$(date +%s); \
    timeout $(BENCH_PROBE_TIME_LIMIT) $(BENCH_PROBE_SIM) +incdir+$$dir/rtl $(addprefix $$dir/,$(BENCH_PROBE_RTL)) \
        --status $$dir/status.txt --status-ended +test=$(BENCH_PROBE_TEST) +period_ns=$(BENCH_PROBE_PERIOD) \
        > $$dir/sim.log 2> $$dir/messages.log; \
    status=$$?; \
    seconds=$$(( $$(date +%s) - start )); \
    ended=$$(sed -n 2p $$dir/status.txt 2> /dev/null); \
    last=$$(grep -v '^ *$$' $$dir/sim.log | tail -n 1); \
    first_error=$$(grep -m 1 '^ERROR' $$dir/sim.log); \
    if [ $$status -eq 124 ]; then \
        outcome="not run"; detail="stopped at the time limit of $(BENCH_PROBE_TIME_LIMIT) s"; \
    elif ! grep -q '^test $(BENCH_PROBE_TEST),' $$dir/sim.log || [ "$${ended%% *}" != finish ]; then \
        outcome="not run"; detail="exit $$status, ended '$$ended', $$(grep -m 1 -i 'error' $$dir/messages.log)"; \
    elif [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q -E '^(ERROR|BENCH FAIL)' $$dir/sim.log; then \
        outcome=fail; detail="exit $$status, $${first_error:-last line $$last}"; \
    else \
        outcome=pass; detail="exit $$status, last line $$last"; \
    fi

# $(call bench-probe-all,MUTANTS,DIR,SCRIPTS): the control on an unchanged copy,
# then each mutant. Passes only when the control passes and every mutant
# is caught.
bench-probe-all = command -v poppy > /dev/null || { echo "bench probe: poppy is not on PATH"; exit 1; }; \
    test -n "$(BENCH_PROBE_CELLS)" || { echo "bench probe: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }; \
    \
    dir=$(2)/control; \
    rm -rf $$dir; \
    mkdir -p $$dir; \
    cp -r rtl $$dir/rtl; \
    $(bench-probe-sim); \
    echo "control: $$outcome in $$seconds s ($$detail), log $$dir/sim.log"; \
    if [ "$$outcome" != pass ]; then echo "bench probe: FAIL, the control did not pass, so no mutant was run"; exit 1; fi; \
    \
    caught=0; survived=0; unrun=0; \
    for name in $(1); do \
        dir=$(2)/$$name; \
        rm -rf $$dir; \
        mkdir -p $$dir; \
        cp -r rtl $$dir/rtl; \
        if ! test -s $(3)/$$name.sed; then \
            echo "$$name: not run, $(3)/$$name.sed is missing"; unrun=$$((unrun + 1)); continue; \
        fi; \
        sed -f $(3)/$$name.sed $(BENCH_PROBE_EDIT) > $$dir/$(BENCH_PROBE_EDIT); \
        if cmp -s $(BENCH_PROBE_EDIT) $$dir/$(BENCH_PROBE_EDIT); then \
            echo "$$name: not run, its sed script leaves $(BENCH_PROBE_EDIT) as it is"; unrun=$$((unrun + 1)); continue; \
        fi; \
        changed=$$(diff $(BENCH_PROBE_EDIT) $$dir/$(BENCH_PROBE_EDIT) | grep -c '^>'); \
        if [ $$changed -ne 1 ]; then \
            echo "$$name: not run, its sed script changes $$changed lines of $(BENCH_PROBE_EDIT), not one"; unrun=$$((unrun + 1)); continue; \
        fi; \
        $(bench-probe-sim); \
        case "$$outcome" in \
            fail) caught=$$((caught + 1)); echo "$$name: caught in $$seconds s ($$detail)";; \
            pass) survived=$$((survived + 1)); echo "$$name: survived in $$seconds s ($$detail)";; \
            *) unrun=$$((unrun + 1)); echo "$$name: not run ($$detail), log $$dir/sim.log";; \
        esac; \
    done; \
    \
    if [ $$caught -eq $(words $(1)) ]; then verdict=PASS; else verdict=FAIL; fi; \
    echo "bench probe: $$verdict, control passed, $$caught caught, $$survived survived, $$unrun not run, of $(words $(1)) mutants"; \
    test $$verdict = PASS

bench-probe:
	@$(call bench-probe-all,$(BENCH_PROBE_MUTANTS),$(BENCH_PROBE_BUILD),$(BENCH_PROBE_SCRIPTS))

# BAD INPUT
# A rewrite that still differs in text but not in behaviour must survive,
# and the probe must fail on it with the control passing.
BENCH_PROBE_CASE_BUILD := $(BENCH_PROBE_BUILD)/case

bench-probe-case:
	@mkdir -p $(BENCH_PROBE_BUILD)
	@if ( $(call bench-probe-all,$(BENCH_PROBE_CASE),$(BENCH_PROBE_CASE_BUILD),$(BENCH_PROBE_CASE_SCRIPTS)) ) > $(BENCH_PROBE_BUILD)/case.log 2>&1; then \
	    cat $(BENCH_PROBE_BUILD)/case.log; echo "$(BENCH_PROBE_CASE): the probe passed, but must fail"; exit 1; \
	elif grep -q '^control: pass ' $(BENCH_PROBE_BUILD)/case.log && grep -q '^$(BENCH_PROBE_CASE): survived ' $(BENCH_PROBE_BUILD)/case.log; then \
	    cat $(BENCH_PROBE_BUILD)/case.log; echo "$(BENCH_PROBE_CASE): the probe failed on the surviving mutant, as it must"; \
	else \
	    cat $(BENCH_PROBE_BUILD)/case.log; echo "$(BENCH_PROBE_CASE): the probe failed, but not on a surviving mutant"; exit 1; \
	fi

.PHONY: bench-probe bench-probe-case
