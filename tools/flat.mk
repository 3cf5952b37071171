# FLAT TIMING
# The routed top with its eight slice copies as routed netlists, each with
# its own parasitics, in every mode at SS and FF. Each mode and corner has
# sessions of its own, as in sign-off, because the constraints count the
# port budgets from the mean clock arrival over every scene that is loaded.
# The top alone with the slice's timing views and the slice alone run first,
# for the comparison. The flat sessions also give core_clk's insertion delay
# and skew at every register and SRAM clock pin of both levels.
BUILD ?= build

FLAT_BUILD ?= $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_TOP_NETLIST ?= $(BUILD)/swq_top/final/swq_top.v
FLAT_TOP_SPEF ?= $(BUILD)/swq_top/final/swq_top.spef
FLAT_SLICE_NETLIST ?= $(BUILD)/swq_slice/final/swq_slice.v
FLAT_SLICE_SPEF ?= $(BUILD)/swq_slice/final/swq_slice.spef
FLAT_SLICE_VIEWS ?= $(BUILD)/swq_slice/views
FLAT_TOP_SDC ?= constraints/swq_top.sdc
FLAT_SLICE_SDC ?= constraints/swq_slice.sdc
FLAT_MODES := func bist shift capture
FLAT_CORNERS := SS FF
FLAT_SCRIPT := scripts/flat_timing.tcl

# The SRAMs have one view for every corner.
FLAT_SS_LIBS = $(STD_LIBS) $(SRAM_LIBS)
FLAT_FF_LIBS = $(FAST_STD_LIBS) $(SRAM_LIBS)

# $(call flat-session,VIEW,MODE,CORNER,SLICE SPEF,FOLDER[,SLICE NETLIST]): one
# session, its reports and log in FOLDER/MODE_CORNER, and a line with its
# verdict and time
flat-session = mkdir -p $(5)/$(2)_$(3); start=$$(date +%s); \
    TIMING_VIEW=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_REPORTS=$(5)/$(2)_$(3) \
    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) SLICE_NETLIST=$(or $(6),$(FLAT_SLICE_NETLIST)) \
    SLICE_SPEF=$(4) SLICE_VIEW=$(FLAT_SLICE_VIEWS)/swq_slice_$(3).lib TOP_SDC=$(FLAT_TOP_SDC) SLICE_SDC=$(FLAT_SLICE_SDC) \
    CORNER_LIBS='$(FLAT_$(3)_LIBS)' \
    laypnr -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPT) \
    > $(5)/$(2)_$(3)/$(1).log 2>&1; status=$$?; \
    verdict=$$(grep -E '^(PASS|DONE|FAIL) $(1) ' $(5)/$(2)_$(3)/$(1).log | tail -n 1); \
    test -n "$$verdict" || verdict="FAIL $(1) $(2) $(3): no verdict, see $(5)/$(2)_$(3)/$(1).log"; \
    test $$status -eq 0 || case "$$verdict" in FAIL*) ;; *) verdict="FAIL $(1) $(2) $(3): exit $$status";; esac; \
    echo "$$verdict ($$(( $$(date +%s) - start )) s)"

FLAT_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(mode)_$(corner)))

flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(FLAT_BUILD)/sessions.txt $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(session)/*.rows)
	@$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES), \
	    $(call flat-session,top,$(mode),$(corner),$(FLAT_SLICE_SPEF),$(FLAT_BUILD)) | tee -a $(FLAT_BUILD)/sessions.txt; \
	    $(call flat-session,slice,$(mode),$(corner),$(FLAT_SLICE_SPEF),$(FLAT_BUILD)) | tee -a $(FLAT_BUILD)/sessions.txt; \
	    $(call flat-session,flat,$(mode),$(corner),$(FLAT_SLICE_SPEF),$(FLAT_BUILD)) | tee -a $(FLAT_BUILD)/sessions.txt;)) true
	@tab=$$(printf '\t'); summary=$(FLAT_BUILD)/summary.txt; \
	{ echo "Flat timing of $(FLAT_TOP_NETLIST) with eight copies of $(FLAT_SLICE_NETLIST)."; \
	  echo "Alone is the top with the slice's views from $(FLAT_SLICE_VIEWS), and for paths in a slice"; \
	  echo "the slice with its own constraints. Slack in ps. The port budgets count from the mean clock"; \
	  echo "arrival at the registers, which in the flat design takes in the slices' registers."; echo; \
	  { printf 'mode\tcorner\tcheck\tflat\tfailing\talone\tfailing\tworst flat path\n'; \
	    for session in $(FLAT_SESSIONS); do cat $(FLAT_BUILD)/$$session/design.rows 2>/dev/null; done; \
	  } | column -t -s "$$tab"; echo; \
	  echo "Slice boundary: the worst slack through a slice pin, flat and with the views, the views' slack at"; \
	  echo "the flat design's worst pin, and views minus flat over all pins, with the pin where it is widest."; echo; \
	  { printf 'mode\tcorner\tcheck\tdirection\tflat\tviews\tviews at pin\tviews - flat\twidest at\tworst flat path\n'; \
	    for session in $(FLAT_SESSIONS); do cat $(FLAT_BUILD)/$$session/boundary.rows 2>/dev/null; done; \
	  } | column -t -s "$$tab"; echo; \
	  echo "core_clk insertion in ps at every register and SRAM clock pin of the flat design, at its active"; \
	  echo "edge and midway between early and late arrival, as the layout targets count it. Skew is the"; \
	  echo "largest less the smallest in each group. Registers are the top's and the slices' together,"; \
	  echo "without lockup latches and clock gates. The SRAM clock pins are fed early by design."; echo; \
	  { printf 'mode\tcorner\tgroup\tsinks\tmin\tmax\tmean\tskew\tmin at\tmax at\n'; \
	    for session in $(FLAT_SESSIONS); do cat $(FLAT_BUILD)/$$session/clock.rows 2>/dev/null; done; \
	  } | column -t -s "$$tab"; echo; \
	  echo "The figures of each slice copy are in MODE_CORNER/clock_slices.rows, and those of each sink"; \
	  echo "in MODE_CORNER/flat.clock.tsv."; echo; \
	  cat $(FLAT_SESSIONS:%=$(FLAT_BUILD)/%/clock.rows) 2>/dev/null | awk -F "$$tab" -f scripts/flat_clock_row.awk; echo; \
	  cat $(FLAT_BUILD)/sessions.txt; \
	} > $$summary; \
	if grep -q '^FAIL' $(FLAT_BUILD)/sessions.txt || \
	    test $$(grep -c '^PASS flat' $(FLAT_BUILD)/sessions.txt) -ne $(words $(FLAT_SESSIONS)); \
	then echo "FLAT TIMING FAIL" >> $$summary; else echo "FLAT TIMING PASS" >> $$summary; fi; \
	cat $$summary; tail -n 1 $$summary | grep -q 'PASS$$'

# BAD INPUT
# The slice's parasitics cut short after 1,000 nets, as a write that stopped
# early leaves them: the session must refuse them on their annotation.
FLAT_CASE := tests/cases/flat_timing/slice_spef_cut_short.awk
flat-timing-case:
	@mkdir -p $(FLAT_BUILD)/case; \
	awk -f $(FLAT_CASE) $(FLAT_SLICE_SPEF) > $(FLAT_BUILD)/case/swq_slice.spef || exit 1; \
	verdict=$$($(call flat-session,flat,func,SS,$(FLAT_BUILD)/case/swq_slice.spef,$(FLAT_BUILD)/case)); echo "$$verdict"; \
	case "$$verdict" in \
	    "FAIL flat func SS: parasitics missing"*) echo "flat timing refused the slice parasitics cut short, as it must";; \
	    *) echo "flat timing did not refuse the slice parasitics cut short on their annotation"; exit 1;; \
	esac

# The slice netlist with one register's clock pin cut off the tree, which
# leaves that register unclocked in all eight copies: the session must
# refuse it on the missing clock arrivals.
FLAT_CLOCK_CASE := tests/cases/flat_timing/slice_clock_pin_cut.awk
flat-clock-case:
	@mkdir -p $(FLAT_BUILD)/clock_case; \
	awk -f $(FLAT_CLOCK_CASE) $(FLAT_SLICE_NETLIST) > $(FLAT_BUILD)/clock_case/swq_slice.v || exit 1; \
	verdict=$$($(call flat-session,flat,func,SS,$(FLAT_SLICE_SPEF),$(FLAT_BUILD)/clock_case,$(FLAT_BUILD)/clock_case/swq_slice.v)); \
	echo "$$verdict"; \
	case "$$verdict" in \
	    "FAIL flat func SS: 8 register clock pins without a clock arrival"*) \
	        echo "flat timing refused the slice with a register's clock pin cut, as it must";; \
	    *) echo "flat timing did not refuse the slice with a register's clock pin cut"; exit 1;; \
	esac

.PHONY: flat-timing flat-timing-case flat-clock-case
