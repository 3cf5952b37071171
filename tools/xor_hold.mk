# HOLD THROUGH XOR AND XNOR CELLS
# Every XOR and XNOR instance of the routed slice and top, in every mode at
# FF and SS: how many have a timed hold path through an input, the worst
# hold slack through them, and the cause of each untimed input. A level is
# timed as sign-off times it, the top with the slice's timing views. A
# session fails on an untimed input that no constant holds off.
XOR_BUILD ?= $(BUILD)/xor_hold
XOR_THREADS ?= 4
XOR_swq_top_NETLIST ?= $(BUILD)/swq_top/final/swq_top.v
XOR_swq_top_SPEF ?= $(BUILD)/swq_top/final/swq_top.spef
XOR_swq_top_SDC ?= constraints/swq_top.sdc
XOR_swq_slice_NETLIST ?= $(BUILD)/swq_slice/final/swq_slice.v
XOR_swq_slice_SPEF ?= $(BUILD)/swq_slice/final/swq_slice.spef
XOR_swq_slice_SDC ?= constraints/swq_slice.sdc
XOR_SLICE_VIEWS ?= $(BUILD)/swq_slice/views
XOR_LEVELS := swq_slice swq_top
XOR_MODES := func bist shift capture
XOR_CORNERS := FF SS
XOR_SCRIPT := scripts/xor_hold.tcl

XOR_SS_LIBS = $(STD_LIBS) $(SRAM_LIBS)
XOR_FF_LIBS = $(FAST_STD_LIBS) $(SRAM_LIBS)

# $(call xor-session,LEVEL,MODE,CORNER,FOLDER,LIBRARIES): one session, its
# reports and log in FOLDER/MODE_CORNER, and a line with its verdict and time
xor-session = mkdir -p $(4)/$(2)_$(3); start=$$(date +%s); \
    XOR_LEVEL=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_REPORTS=$(4)/$(2)_$(3) \
    NETLIST=$(XOR_$(1)_NETLIST) SPEF=$(XOR_$(1)_SPEF) SDC=$(XOR_$(1)_SDC) \
    SLICE_VIEW=$(XOR_SLICE_VIEWS)/swq_slice_$(3).lib CORNER_LIBS='$(5)' \
    laypnr -no_init -no_splash -threads $(XOR_THREADS) -exit $(XOR_SCRIPT) > $(4)/$(2)_$(3)/$(1).log 2>&1; status=$$?; \
    verdict=$$(grep -E '^(PASS|FAIL) $(1) ' $(4)/$(2)_$(3)/$(1).log | tail -n 1); \
    test -n "$$verdict" || verdict="FAIL $(1) $(2) $(3): no verdict, see $(4)/$(2)_$(3)/$(1).log"; \
    test $$status -eq 0 || case "$$verdict" in FAIL*) ;; *) verdict="FAIL $(1) $(2) $(3): exit $$status";; esac; \
    echo "$$verdict ($$(( $$(date +%s) - start )) s)"

XOR_SESSIONS := $(foreach corner,$(XOR_CORNERS),$(foreach mode,$(XOR_MODES),$(mode)_$(corner)))

xor-hold:
	@mkdir -p $(XOR_BUILD)
	@rm -f $(XOR_BUILD)/sessions.txt $(foreach session,$(XOR_SESSIONS),$(XOR_BUILD)/$(session)/*.rows)
	@$(foreach corner,$(XOR_CORNERS),$(foreach mode,$(XOR_MODES),$(foreach level,$(XOR_LEVELS), \
	    $(call xor-session,$(level),$(mode),$(corner),$(XOR_BUILD),$(XOR_$(corner)_LIBS)) | tee -a $(XOR_BUILD)/sessions.txt;))) true
	@tab=$$(printf '\t'); summary=$(XOR_BUILD)/summary.txt; \
	{ echo "Hold through XOR and XNOR cells of $(XOR_swq_slice_NETLIST) and $(XOR_swq_top_NETLIST)."; \
	  echo "Timed: instances with a hold-timed path through at least one input (both: through each input)."; \
	  echo "Held off: untimed instances whose inputs are all stopped by a constant. Slack in ps."; echo; \
	  { printf 'level\tmode\tcorner\tmaster\tinstances\ttimed\tboth\tuntimed\theld off\tunexplained\tworst hold\tat\n'; \
	    for session in $(XOR_SESSIONS); do cat $(XOR_LEVELS:%=$(XOR_BUILD)/$$session/%.rows) 2>/dev/null; done; \
	  } | column -t -s "$$tab"; echo; \
	  echo "Each input port whose case analysis holds inputs off, with that case analysis lifted in the same session."; echo; \
	  { printf 'level\tmode\tcorner\tport\tvalue\theld-off inputs\thold-timed when lifted\n'; \
	    for session in $(XOR_SESSIONS); do cat $(XOR_LEVELS:%=$(XOR_BUILD)/$$session/%.lifted.rows) 2>/dev/null; done; \
	  } | column -t -s "$$tab"; echo; \
	  echo "The cause of each untimed input is in MODE_CORNER/LEVEL.untimed.tsv."; echo; \
	  cat $(XOR_BUILD)/sessions.txt; \
	} > $$summary; \
	if grep -q '^FAIL' $(XOR_BUILD)/sessions.txt || \
	    test $$(grep -c '^PASS' $(XOR_BUILD)/sessions.txt) -ne $(words $(foreach session,$(XOR_SESSIONS),$(XOR_LEVELS))); \
	then echo "XOR HOLD FAIL" >> $$summary; else echo "XOR HOLD PASS" >> $$summary; fi; \
	cat $$summary; tail -n 1 $$summary | grep -q 'PASS$$'

# BAD INPUT
# The fast SIMPLE library with the timing groups of XOR2x2_ASAP7_75t_R
# removed. In shift mode, where every XOR input of the slice is otherwise
# timed, the session must fail, and every XOR2x2 instance must be listed
# with an input that has no arc.
XOR_CASE := tests/cases/xor_hold/xor2x2_arcs_removed.awk
XOR_CASE_LIB := $(filter %_SIMPLE_RVT_FF_nldm_211120.lib.gz,$(FAST_STD_LIBS))
XOR_CASE_COPY := $(XOR_BUILD)/case/simple_rvt_ff_without_xor2x2_arcs.lib
XOR_CASE_REPORTS := $(XOR_BUILD)/case/shift_FF

xor-hold-case:
	@mkdir -p $(XOR_BUILD)/case; \
	test -n "$(XOR_CASE_LIB)" || { echo "no fast SIMPLE RVT library among the corner's libraries"; exit 1; }; \
	zcat $(XOR_CASE_LIB) | awk -f $(XOR_CASE) > $(XOR_CASE_COPY) || exit 1; \
	verdict=$$($(call xor-session,swq_slice,shift,FF,$(XOR_BUILD)/case,$(patsubst $(XOR_CASE_LIB),$(XOR_CASE_COPY),$(XOR_FF_LIBS)))); \
	echo "$$verdict"; \
	instances=$$(awk -F '\t' '$$4 == "XOR2x2_ASAP7_75t_R" { print $$5 }' $(XOR_CASE_REPORTS)/swq_slice.rows 2>/dev/null); \
	without_arc=$$(awk -F '\t' '$$2 == "XOR2x2_ASAP7_75t_R" && /no arc to Y in the library/ { print $$1 }' \
	    $(XOR_CASE_REPORTS)/swq_slice.untimed.tsv 2>/dev/null | sort -u | wc -l); \
	echo "XOR2x2_ASAP7_75t_R: $$without_arc of $${instances:-no} instances listed with an input that has no arc"; \
	case "$$verdict" in \
	    "FAIL swq_slice shift FF: "*" XOR or XNOR inputs without a timed hold path"*) \
	        if test -n "$$instances" && test "$$instances" -gt 0 && test "$$without_arc" -eq "$$instances"; then \
	            echo "the XOR hold check refused the library without XOR2x2 arcs, as it must"; \
	        else echo "the XOR hold check failed, but did not list every XOR2x2 instance"; exit 1; fi;; \
	    *) echo "the XOR hold check did not refuse the library without XOR2x2 arcs"; exit 1;; \
	esac

.PHONY: xor-hold xor-hold-case
