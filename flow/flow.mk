BUILD ?= build
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR ?= /opt/signoff

ifndef run-pnr
include tools/tools.mk
endif

# ASAP7 AT THE SLOW CORNER
# RVT, LVT and SLVT are all offered. SDF cells come in by the scan swap, ICG
# cells only where the RTL places them, and the lockup latches by the stitch.
# DFFHQx4 has no scan twin, and the platform's narrow x1p and xp cells are
# barred as in its own flow. The flop with asynchronous set and reset stays
# free for the TAP controller alone, which has no scan twin.
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef
TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
STD_LEFS := $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STD_LIBS := $(foreach vt,RVT LVT SLVT,\
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
# The fast and typical corners of the same cells, for the clock tree on and
# for the slice's timing views.
FAST_STD_LIBS := $(subst _SS_,_FF_,$(STD_LIBS))
TYPICAL_STD_LIBS := $(subst _SS_,_TT_,$(STD_LIBS))
SRAM_LEFS := $(KIT_LEF)/fakeram7_64x256.lef $(KIT_LEF)/fakeram7_64x28.lef
SRAM_LIBS := $(KIT_LIB)/fakeram7_64x256.lib $(KIT_LIB)/fakeram7_64x28.lib
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*

# DESIGNS
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SLICE := $(BUILD)/swq_slice
TOP := $(BUILD)/swq_top
SLICE_SDC ?= constraints/swq_slice.sdc
TOP_SDC ?= constraints/swq_top.sdc
SLICE_VIEWS := $(SLICE)/views
SLICE_LEF := $(SLICE_VIEWS)/swq_slice.lef
SLICE_LIB := $(SLICE_VIEWS)/swq_slice_SS.lib
SLICE_FAST_LIB := $(SLICE_VIEWS)/swq_slice_FF.lib
SLICE_GDS := $(SLICE)/final/swq_slice.gds

swq_slice_MAX_LAYER := M6
swq_slice_MACRO_LEFS := $(SRAM_LEFS)
swq_slice_MACRO_LIBS := $(SRAM_LIBS)
swq_slice_FAST_MACRO_LIBS := $(SRAM_LIBS)
swq_slice_SDC = $(SLICE_SDC)
swq_slice_BLACKBOXES :=
swq_top_MAX_LAYER := M7
swq_top_MACRO_LEFS := $(SLICE_LEF)
swq_top_MACRO_LIBS := $(SLICE_LIB)
swq_top_FAST_MACRO_LIBS := $(SLICE_FAST_LIB)
swq_top_SDC = $(TOP_SDC)
swq_top_BLACKBOXES := swq_slice

# The top is synthesized against the slice's ports from its RTL. Set
# TOP_SYNTH_SLICE_LIB=1 to synthesize against the routed slice's slow view.
TOP_SYNTH_SLICE_LIB ?=
swq_top_SYNTH_LIBS = $(if $(TOP_SYNTH_SLICE_LIB),$(SLICE_LIB))
swq_top_SYNTH_LEFS = $(if $(TOP_SYNTH_SLICE_LIB),$(SLICE_LEF))
swq_slice_SYNTH_LIBS = $(SRAM_LIBS)
swq_slice_SYNTH_LEFS = $(SRAM_LEFS)

# Modules that keep their borders in synthesis. Each dispatch column's lane
# gates and each read column's registers stay apart from the other columns',
# so they can be placed at it.
swq_slice_SYNTH_KEEP :=
swq_top_SYNTH_KEEP := swq_disp_column swq_read_column

kit-env = DONT_USE='$(DONT_USE)' TECH_LEF='$(TECH_LEF)' STD_LEFS='$(STD_LEFS)' STD_LIBS='$(STD_LIBS)' \
    FAST_STD_LIBS='$(FAST_STD_LIBS)' PLATFORM_DIR='$(PLATFORM_DIR)' THREADS=$(THREADS)

synth-env = $(kit-env) DESIGN=$(1) SYNTH_DIR=$(BUILD)/$(1)/synth \
    MACRO_LEFS='$($(1)_SYNTH_LEFS)' MACRO_LIBS='$($(1)_SYNTH_LIBS)' \
    DONT_USE='$(DONT_USE)' BLACKBOXES='$($(1)_BLACKBOXES)' RTL_INCLUDE=rtl \
    RTL_FILES='$(RTL_FILES)' SDC_FILE=$($(1)_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
    SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_KEEP_MODULES='$($(1)_SYNTH_KEEP)'

layout-env = $(kit-env) DESIGN=$(1) RESULTS=$(BUILD)/$(1) FLOW_DIR=flow \
    MACRO_LEFS='$($(1)_MACRO_LEFS)' MACRO_LIBS='$($(1)_MACRO_LIBS)' FAST_MACRO_LIBS='$($(1)_FAST_MACRO_LIBS)' \
    SDC_FILE=$($(1)_SDC) MIN_ROUTING_LAYER=M2 MIN_CLOCK_LAYER=M4 \
    MAX_ROUTING_LAYER=$($(1)_MAX_LAYER) SLICE_VIEWS=$(SLICE_VIEWS) NET_LAYERS_HOOK=$(NET_LAYERS_HOOK) \
    EXTRACTION_HOOK=$(EXTRACTION_HOOK)

# HASH STAMPS
# A stage runs again only when the content of its inputs changes. Each stamp
# holds one hash over its input files and settings, and is rewritten only when
# that hash differs, so make sees a new date only then. A stage whose rerun
# gives the same bytes leaves the next stage alone.
define update-stamp
@mkdir -p $(@D)
@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) inputs changed"; fi
endef

define timed
@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
@start=$$(date +%s); $(2) || { echo "$(1) $(3) failed, see $(BUILD)/$(1)/logs/$(3).log"; exit 1; }; \
    echo "$(3) $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$(1)/reports/$(3).seconds
endef

# SYNTHESIS
define synth-rules
$(BUILD)/$(1)/stamps/1_synth: FORCE $(2)
	$$(call update-stamp,$$(RTL_FILES) $$($(1)_SDC) $$(TOOL_SCRIPTS) $(2),$$(SYNTH_VERSION) $$(DONT_USE) $$(STD_LIBS) $$($(1)_SYNTH_LIBS) $$(SYNTH_EFFORT) $$($(1)_SYNTH_KEEP))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/1_synth
	$$(call timed,$(1),$$(call synth-env,$(1)) $$(call run-synth,$(1)),1_synth)
	cp $(BUILD)/$(1)/synth/$(1).v $$@
endef
$(eval $(call synth-rules,swq_slice,))
$(eval $(call synth-rules,swq_top,$(if $(TOP_SYNTH_SLICE_LIB),$(SLICE_LIB))))

# LAYOUT STAGES
# $(1) design, $(2) stage, $(3) its input, $(4) script, $(5) scripts that it
# sources, $(6) further inputs
define layout-stage
$(BUILD)/$(1)/stamps/$(2): $(3) $(6) FORCE
	$$(call update-stamp,$(3) $(4) $(5) $(6) flow/common/kit.tcl flow/$(1)/settings.tcl $$($(1)_SDC) $$(PNR_HOOKS),$$(PNR_VERSION) $$(STD_LIBS) $$(FAST_STD_LIBS) $$(DONT_USE))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2)
	$$(call timed,$(1),$$(call layout-env,$(1)) $$(call run-pnr,$(1),$(4),$(2)),$(2))
endef

FLOORPLAN_COMMON := flow/common/pins.tcl flow/common/scan.tcl

$(eval $(call layout-stage,swq_slice,2_floorplan,$(SLICE)/1_synth.v,flow/swq_slice/floorplan.tcl,$(FLOORPLAN_COMMON)))
$(eval $(call layout-stage,swq_slice,3_pdn,$(SLICE)/2_floorplan.odb,flow/swq_slice/pdn.tcl))
$(eval $(call layout-stage,swq_slice,4_gplace,$(SLICE)/3_pdn.odb,flow/common/gplace.tcl,flow/common/scan.tcl flow/swq_slice/chains.tcl))
$(eval $(call layout-stage,swq_slice,5_place,$(SLICE)/4_gplace.odb,flow/common/dplace.tcl))
$(eval $(call layout-stage,swq_slice,6_cts,$(SLICE)/5_place.odb,flow/swq_slice/cts.tcl,flow/swq_slice/macro_clocks.tcl))

$(eval $(call layout-stage,swq_top,2_floorplan,$(TOP)/1_synth.v,flow/swq_top/floorplan.tcl,$(FLOORPLAN_COMMON),$(SLICE_LEF)))
$(eval $(call layout-stage,swq_top,3_pdn,$(TOP)/2_floorplan.odb,flow/swq_top/pdn.tcl))
$(eval $(call layout-stage,swq_top,4_gplace,$(TOP)/3_pdn.odb,flow/common/gplace.tcl,flow/common/scan.tcl flow/swq_top/chains.tcl flow/swq_top/spine.tcl,$(SLICE_LIB)))
$(eval $(call layout-stage,swq_top,5_place,$(TOP)/4_gplace.odb,flow/common/dplace.tcl,,$(SLICE_LIB)))
$(eval $(call layout-stage,swq_top,6_cts,$(TOP)/5_place.odb,flow/swq_top/cts.tcl,flow/swq_top/slice_clocks.tcl,$(SLICE_LIB) $(SLICE_FAST_LIB)))

# ROUTING
# Global route with the repairs on its wires, fill, detailed route, and the
# final files with their parasitics, for both levels alike. $(3) is the
# routed stage that the final files come from.
define route-stages
$(eval $(call layout-stage,$(1),7_grt,$(BUILD)/$(1)/6_cts.odb,flow/common/groute.tcl,,$(2)))
$(eval $(call layout-stage,$(1),8_fill,$(BUILD)/$(1)/7_grt.odb,flow/common/fill.tcl,,$(2)))
$(eval $(call layout-stage,$(1),9_route,$(BUILD)/$(1)/8_fill.odb,flow/common/droute.tcl,,$(2)))

$(BUILD)/$(1)/stamps/10_final: $(BUILD)/$(1)/$(3).odb $(2) FORCE
	$$(call update-stamp,$(BUILD)/$(1)/$(3).odb $(2) flow/common/final.tcl flow/common/kit.tcl flow/$(1)/settings.tcl $$(wildcard flow/$(1)/final_reports.tcl flow/$(1)/macro_clocks.tcl flow/$(1)/slice_clocks.tcl) $$($(1)_SDC) $$(PNR_HOOKS),$$(PNR_VERSION) $$(STD_LIBS) $$(FAST_STD_LIBS))

$(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).spef &: $(BUILD)/$(1)/stamps/10_final
	$$(call timed,$(1),ROUTED_STAGE=$(3) $$(call layout-env,$(1)) $$(call run-pnr,$(1),flow/common/final.tcl,10_final),10_final)
endef
$(eval $(call route-stages,swq_slice,,9_route))
$(eval $(call route-stages,swq_top,$(SLICE_LIB) $(SLICE_FAST_LIB),9_eco))

# ECO
# The top's last slew misses are mended on the routed database.
$(eval $(call layout-stage,swq_top,9_eco,$(TOP)/9_route.odb,flow/swq_top/eco.tcl,,$(SLICE_LIB) $(SLICE_FAST_LIB)))

# GDS
# Streamed by KLayout with the kit's layer map, the cells kept as instances.
# The top takes the slice's layout with its cells. The SRAMs have no layout
# in the kit and stay empty, as black boxes.
PYTHON_EXE ?= python3
GDS_LEFS = $(TECH_LEF) $(STD_LEFS) $($(1)_MACRO_LEFS)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
swq_slice_GDS_BLOCKS :=
swq_top_GDS_BLOCKS = $(SLICE_GDS)

define gds-rules
$(BUILD)/$(1)/stamps/gds: $(BUILD)/$(1)/final/$(1).def $$($(1)_GDS_BLOCKS) FORCE
	$$(call update-stamp,$(BUILD)/$(1)/final/$(1).def $$($(1)_GDS_BLOCKS) scripts/stream_gds.py,$$(KIT_GDS) $$(call GDS_LEFS,$(1)))

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/stamps/gds
	$$(call timed,$(1),$(PYTHON_EXE) scripts/stream_gds.py --def $(BUILD)/$(1)/final/$(1).def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $$(call GDS_LEFS,$(1)) \
	    --gds $$($(1)_GDS_BLOCKS) $$(KIT_GDS) --empty 'fakeram*' --out $$@ > $(BUILD)/$(1)/logs/11_gds.log 2>&1,11_gds)
endef
$(eval $(call gds-rules,swq_slice))
$(eval $(call gds-rules,swq_top))

# Without the slice's LEF the reader makes an empty macro, and the mirrored
# south row lands below the die, which the stream must refuse.
gds-case: $(TOP)/final/swq_top.def $(SLICE_GDS)
	@if $(PYTHON_EXE) scripts/stream_gds.py --def $(TOP)/final/swq_top.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(STD_LEFS) \
	    --gds $(SLICE_GDS) $(KIT_GDS) --empty 'fakeram*' --out $(TOP)/logs/gds_case.gds > $(TOP)/logs/gds_case.log 2>&1; then \
	    echo "gds-case: streamed without the slice's LEF, but must be refused"; exit 1; \
	else tail -n 1 $(TOP)/logs/gds_case.log; echo "gds-case: refused, as it must be"; fi

# VIEWS
# An abstract and timing views at the slow, typical and fast corners of the
# routed level, each corner in a session of its own, from a copy of the
# constraints without the driving cells, which would otherwise enter every
# arc. The netlist and parasitics are the final ones.
VIEW_CORNERS := SS TT FF
SS_VIEW_LIBS = $(STD_LIBS) $($(1)_MACRO_LIBS)
TT_VIEW_LIBS = $(TYPICAL_STD_LIBS) $($(1)_TYPICAL_MACRO_LIBS)
FF_VIEW_LIBS = $(FAST_STD_LIBS) $($(1)_FAST_MACRO_LIBS)
swq_slice_TYPICAL_MACRO_LIBS := $(SRAM_LIBS)
swq_top_TYPICAL_MACRO_LIBS := $(SLICE_VIEWS)/swq_slice_TT.lib

define view-rules
$(BUILD)/$(1)/stamps/views: $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).spef FORCE
	$$(call update-stamp,$(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).spef flow/common/views.tcl $$($(1)_SDC),$$(PNR_VERSION) $$(STD_LIBS))

$(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) &: $(BUILD)/$(1)/stamps/views
	@mkdir -p $(BUILD)/$(1)/views
	sed '/set_driving_cell/d' $$($(1)_SDC) > $(BUILD)/$(1)/views/views.sdc
	$$(call view-session,$(1),SS)
	$$(call view-session,$(1),TT)
	$$(call view-session,$(1),FF)
endef
view-session = $(call timed,$(1),$(call layout-env,$(1)) VIEW_CORNER=$(2) VIEW_LIBS='$(call $(2)_VIEW_LIBS,$(1))' \
    VIEWS_SDC=$(BUILD)/$(1)/views/views.sdc $(call run-pnr,$(1),flow/common/views.tcl,12_views_$(2)),12_views_$(2))
$(eval $(call view-rules,swq_slice))
$(eval $(call view-rules,swq_top))

# PICTURES
# Drawn at about a fifth of a micron a pixel and shrunk four times.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
swq_slice_PICTURE_RESOLUTION := 0.05
swq_top_PICTURE_RESOLUTION := 0.18
%/layout.png: %/5_place.odb
	@$(call layout-env,$(notdir $*)) PICTURE_RESOLUTION=$($(notdir $*)_PICTURE_RESOLUTION) PICTURE_STAGE=5_place \
	    $(PICTURE) flow/common/picture.tcl > $*/logs/picture.log 2>&1
	python3 scripts/shrink_png.py $*/5_place_full.png $@ 4

%/route.png: %/9_route.odb
	@$(call layout-env,$(notdir $*)) PICTURE_RESOLUTION=$($(notdir $*)_PICTURE_RESOLUTION) PICTURE_STAGE=9_route \
	    $(PICTURE) flow/common/picture.tcl > $*/logs/picture_route.log 2>&1
	python3 scripts/shrink_png.py $*/9_route_full.png $@ 4

%/eco.png: %/9_eco.odb
	@$(call layout-env,$(notdir $*)) PICTURE_RESOLUTION=$($(notdir $*)_PICTURE_RESOLUTION) PICTURE_STAGE=9_eco \
	    $(PICTURE) flow/common/picture.tcl > $*/logs/picture_eco.log 2>&1
	python3 scripts/shrink_png.py $*/9_eco_full.png $@ 4

# FLOOR PLAN CHECK
# The placed slice and its settings against the floorplan and scan targets,
# then a bad input that the check must refuse.
CHECK_FLOORPLAN = $(call layout-env,swq_slice) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
check-floorplan: $(SLICE)/5_place.odb
	@$(CHECK_FLOORPLAN) > $(SLICE)/logs/check_floorplan.log 2>&1; status=$$?; \
	    grep -E '^[a-z0-9_]+ |^  |^CHECK' $(SLICE)/logs/check_floorplan.log; exit $$status
	@if CHECK_CASE=tests/cases/check_floorplan/pin_off_spine_edge.tcl $(CHECK_FLOORPLAN) > $(SLICE)/logs/check_floorplan_case.log 2>&1; \
	then echo "check_floorplan passed a pin off the spine edge"; exit 1; \
	else echo "check_floorplan refused a pin off the spine edge, as it must"; fi

# TARGETS
slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn: $(SLICE)/3_pdn.odb
slice-gplace: $(SLICE)/4_gplace.odb
slice-place: $(SLICE)/5_place.odb $(SLICE)/layout.png
slice-cts: $(SLICE)/6_cts.odb
slice-route: $(SLICE)/final/swq_slice.def $(SLICE)/route.png
slice-gds: $(SLICE_GDS)
slice-views: $(SLICE_LEF) $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/swq_slice_$(corner).lib)
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-gplace: $(TOP)/4_gplace.odb
top-place: $(TOP)/5_place.odb $(TOP)/layout.png
top-cts: $(TOP)/6_cts.odb
top-route: $(TOP)/final/swq_top.def $(TOP)/route.png $(TOP)/eco.png
top-gds: $(TOP)/final/swq_top.gds
top-views: $(TOP)/views/swq_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP)/views/swq_top_$(corner).lib)
flow-place: slice-place top-place
layout: slice-route slice-gds slice-views top-route top-gds top-views

.PHONY: FORCE slice-synth slice-floorplan slice-pdn slice-gplace slice-place slice-cts slice-route slice-gds \
    slice-views top-synth top-floorplan top-pdn top-gplace top-place top-cts top-route top-gds top-views \
    flow-place layout check-floorplan
FORCE:
