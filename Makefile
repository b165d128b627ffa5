THREADS ?= 4
PYTHON ?= python3

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: FORCE synth-slice floorplan-slice place-slice views-slice image-slice equivalence-slice \
        check-floorplan-slice check-floorplan ci-flow clean-slice

# PLATFORM
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
PLATFORM_VTS := LVT RVT SLVT
PLATFORM_MACROS := fakeram_256x64 fakeram_256x128
platform_libs = $(foreach vt,$(PLATFORM_VTS),$(sort $(foreach kind,AO INVBUF OA SEQ SIMPLE, \
    $(wildcard $(PLATFORM_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_*.lib*))))
PLATFORM_LIBS_SS := $(strip $(call platform_libs,SS))
# The later SIMPLE_RVT_FF file (250407) lacks the XOR and XNOR arcs, so only
# the set that matches the other corners is read.
PLATFORM_LIBS_FF := $(strip $(filter-out %_250407.lib.gz,$(call platform_libs,FF)))
PLATFORM_LIBS_TT := $(strip $(call platform_libs,TT))
PLATFORM_MACRO_LIBS := $(foreach macro,$(PLATFORM_MACROS),$(PLATFORM_LIB_DIR)/$(macro).lib)
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(PLATFORM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
ifeq ($(PLATFORM_LIBS_SS),)
$(error no ASAP7 Liberty files under $(PLATFORM_LIB_DIR); is FLOW_HOME set?)
endif
export PLATFORM_DIR PLATFORM_LEFS PLATFORM_LIBS_SS PLATFORM_LIBS_FF PLATFORM_LIBS_TT PLATFORM_MACRO_LIBS

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds the sums of its inputs and its settings, and is rewritten only
# when these differ from the last run.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SLICE INPUTS
SLICE := build/ise_slice
SLICE_ECO := $(SLICE)/eco
SLICE_ECO_OUT := $(foreach kind,odb def v spef,$(SLICE_ECO)/ise_slice.$(kind))
RTL_FILES := rtl/ise_pkg.sv $(filter-out rtl/ise_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_SDC := constraints/ise_slice/flow.sdc
SLICE_VIEWS_SDC := constraints/ise_slice/views.sdc
SLICE_SDC_FILES := $(sort $(wildcard constraints/ise_slice/*.sdc))
FLOW_LIB := flow/lib/platform.tcl flow/lib/rc.tcl flow/lib/report.tcl flow/lib/vt.tcl flow/lib/spares.tcl
SLICE_SETUP := flow/ise_slice/setup.tcl $(FLOW_LIB) tools/tools.mk
SLICE_NETLIST := $(SLICE)/synth/ise_slice.v
SLICE_SPEF := $(SLICE)/extract/ise_slice.spef

# SLICE SYNTHESIS
$(SLICE)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SLICE_SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk \
	    $(PLATFORM_LIBS_SS) $(PLATFORM_MACRO_LIBS),$(TOOL_VERSIONS) $(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(SLICE_NETLIST) $(SLICE)/synth/counts.txt &: $(SLICE)/synth/inputs.sha
	@echo "synth: ise_slice"
	@rm -rf $(SLICE)/synth/stages $(SLICE_NETLIST) $(SLICE)/synth/counts.txt
	@SYNTH_TOP=ise_slice SYNTH_OUT=$(SLICE)/synth SYNTH_THREADS=$(THREADS) \
	    SYNTH_LIBS="$(PLATFORM_LIBS_SS) $(PLATFORM_MACRO_LIBS)" SYNTH_LEFS="$(PLATFORM_LEFS)" \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL="$(RTL_FILES)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    SYNTH_SDC=$(SLICE_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	    $(call synth_command,$(SLICE)/synth) > $(SLICE)/synth/synth.log 2>&1 \
	    || { tail -20 $(SLICE)/synth/synth.log; exit 1; }
	@$(call synth_summary,$(SLICE)/synth/synth.log)
	@cat $(SLICE)/synth/counts.txt

synth-slice: $(SLICE_NETLIST)

# SLICE LAYOUT STAGES
# Each stage is one layout session that reads the previous stage's database
# and writes its own, with a DEF beside it.
slice_stage = @FLOW_THREADS=$(THREADS) FLOW_DONT_USE="$(FLOW_DONT_USE)" FLOW_SDC=$(SLICE_SDC) \
    FLOW_OUT=$(SLICE)/$(1) FLOW_REPORTS=$(SLICE)/$(1)/reports $(3) \
    $(call layout_command,$(SLICE)/$(1),$(2),flow/ise_slice/$(or $(4),$(1)).tcl) > /dev/null \
    || { tail -30 $(SLICE)/$(1)/$(2).log; exit 1; }

SLICE_FLOORPLAN_SCRIPTS := flow/ise_slice/floorplan.tcl flow/ise_slice/pdn.tcl \
    flow/ise_slice/pins.tcl $(sort $(wildcard flow/scan/*.tcl))

$(SLICE)/floorplan/inputs.sha: $(SLICE_NETLIST) FORCE
	$(call stamp,$(SLICE_NETLIST) $(SLICE_SDC_FILES) $(SLICE_SETUP) $(SLICE_FLOORPLAN_SCRIPTS),\
	    $(TOOL_VERSIONS) $(FLOW_DONT_USE))

$(SLICE)/floorplan/ise_slice.odb $(SLICE)/floorplan/ise_slice.def &: $(SLICE)/floorplan/inputs.sha
	@echo "floorplan: ise_slice"
	@rm -rf $(SLICE)/floorplan/ise_slice.* $(SLICE)/floorplan/reports
	@mkdir -p $(SLICE)/floorplan/reports
	$(call slice_stage,floorplan,floorplan,FLOW_NETLIST=$(SLICE_NETLIST))
	@grep -h "^floorplan:" $(SLICE)/floorplan/floorplan.log

floorplan-slice: $(SLICE)/floorplan/ise_slice.odb

$(SLICE)/place/inputs.sha: $(SLICE)/floorplan/ise_slice.odb FORCE
	$(call stamp,$(SLICE)/floorplan/ise_slice.odb $(SLICE_SDC_FILES) $(SLICE_SETUP) flow/ise_slice/place.tcl,\
	    $(TOOL_VERSIONS) $(FLOW_DONT_USE))

$(SLICE)/place/ise_slice.odb $(SLICE)/place/ise_slice.def &: $(SLICE)/place/inputs.sha
	@echo "place: ise_slice"
	@rm -rf $(SLICE)/place/ise_slice.* $(SLICE)/place/reports
	@mkdir -p $(SLICE)/place/reports
	$(call slice_stage,place,place,FLOW_FLOORPLAN_DB=$(SLICE)/floorplan/ise_slice.odb)
	@cat $(SLICE)/place/place.json

place-slice: $(SLICE)/place/ise_slice.odb

# SLICE VIEWS FOR THE TOP
SLICE_CORNERS := ss ff tt
SLICE_VIEWS := $(SLICE)/views/ise_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE)/views/ise_slice_$(corner).lib)

# The views come from the slice after its ECO and that layout's extracted
# parasitics, with the clock tree propagated.
$(SLICE)/views/inputs.sha: $(SLICE_ECO)/ise_slice.odb $(SLICE_ECO)/ise_slice.spef FORCE
	$(call stamp,$(SLICE_ECO)/ise_slice.odb $(SLICE_ECO)/ise_slice.spef $(SLICE_SDC_FILES) $(SLICE_SETUP) \
	    flow/ise_slice/views.tcl tools/layout.tcl,$(TOOL_VERSIONS))

define slice_view
	$(call slice_stage,views,views_$(1),FLOW_CORNER=$(1) FLOW_VIEWS_SDC=$(SLICE_VIEWS_SDC) \
	    FLOW_PLACED_DB=$(SLICE_ECO)/ise_slice.odb FLOW_ROUTED_SPEF=$(SLICE_ECO)/ise_slice.spef)

endef

$(SLICE_VIEWS) &: $(SLICE)/views/inputs.sha
	@echo "views: ise_slice"
	@rm -f $(SLICE_VIEWS)
	$(foreach corner,$(SLICE_CORNERS),$(call slice_view,$(corner)))

views-slice: $(SLICE_VIEWS)

# SLICE PICTURE
$(SLICE)/place/ise_slice.png: $(SLICE)/place/ise_slice.odb flow/ise_slice/image.tcl flow/lib/image.tcl
	@echo "image: ise_slice"
	$(call slice_stage,place,image,FLOW_PLACED_DB=$(SLICE)/place/ise_slice.odb,image)
	@test -s $@

image-slice: $(SLICE)/place/ise_slice.png

# SLICE EQUIVALENCE
# The placed netlist, the last of the flow, is proved against the RTL.
#
# The scan outputs carry the stitched chains, which the RTL ties low, so they
# are taken off the reference and off the copy of the netlist, where they
# become wires.
without_scan_outputs = perl -0pe 's/,\s*scan_out(?=\s*\);)//; \
    s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$$1wire$$2 scan_out;/m' $(1) > $(2)
SLICE_PROOF := $(shell mkdir -p $(SLICE) && realpath $(SLICE))/equivalence

$(SLICE_PROOF)/in:
	@mkdir -p $@

$(SLICE)/equivalence/verdict.txt: $(SLICE)/place/ise_slice.odb $(SLICE)/synth/inputs.sha | $(SLICE_PROOF)/in
	@echo "equivalence: ise_slice"
	@rm -rf $(SLICE_PROOF)/in/* $@
	@$(call without_scan_outputs,$(SLICE)/place/ise_slice.v,$(SLICE_PROOF)/in/netlist.v)
	@cp -r $(SLICE)/synth/stages $(SLICE_PROOF)/in/stages
	@$(call reference_command,ise_slice,$(PLATFORM_LIBS_SS) $(PLATFORM_MACRO_LIBS),$(SLICE_PROOF)/in/ref.v,\
	    $(RTL_FILES),scan_out) > $(SLICE_PROOF)/reference.log 2>&1 || { tail -20 $(SLICE_PROOF)/reference.log; exit 1; }
	$(file >$(SLICE_PROOF)/job.yaml,$(call equivalence_job,ise_slice,$(PLATFORM_LIBS_SS) $(PLATFORM_MACRO_LIBS),core_clk))
	@$(call equivalence_command,$(SLICE_PROOF),verdict.txt)
	@cat $@

equivalence-slice: $(SLICE)/equivalence/verdict.txt

# FLOORPLAN CHECKS
# The check runs on the placed slice, and once more with one pin moved off
# its edge, where it must fail.
check_floorplan_slice = $(PYTHON) scripts/check_floorplan.py --level ise_slice \
    --def $(SLICE)/place/ise_slice.def --floorplan-def $(SLICE)/floorplan/ise_slice.def \
    --settings $(SLICE)/floorplan/floorplan.json $(foreach lef,$(PLATFORM_LEFS),--lef $(lef))

check-floorplan-slice: $(SLICE)/place/ise_slice.def $(SLICE)/floorplan/ise_slice.def
	@$(check_floorplan_slice)
	@$(check_floorplan_slice) --move-pin 're_data[0]' > $(SLICE)/place/moved_pin.txt \
	    || { cat $(SLICE)/place/moved_pin.txt; exit 1; }
	@tail -1 $(SLICE)/place/moved_pin.txt

check-floorplan: check-floorplan-slice

# CI
ci-flow: place-slice views-slice image-slice equivalence-slice

clean-slice:
	rm -rf $(SLICE)

# SLICE CLOCK TREE AND ROUTING
# The tree, global route and detailed route are a stage each, like the
# stages above, and the GDS is streamed from the routed DEF. The clock
# report reads the routed slice once for each corner and fails where
# insertion, skew, the hold cells' share of the cell area or a clock path
# slew limit of the constraints is missed. It runs once more on the placed
# slice, which has no tree, and must fail there.
.PHONY: clock-slice groute-slice route-slice extract-slice gds-slice clock-report-slice equivalence-route-slice

SLICE_CLOCK_LIB := flow/lib/corners.tcl flow/lib/clock.tcl tools/layout.tcl

$(SLICE)/clock/inputs.sha: $(SLICE)/place/ise_slice.odb FORCE
	$(call stamp,$(SLICE)/place/ise_slice.odb $(SLICE_SDC_FILES) $(SLICE_SETUP) $(SLICE_CLOCK_LIB) \
	    flow/ise_slice/clock.tcl,$(TOOL_VERSIONS) $(FLOW_DONT_USE))

$(SLICE)/clock/ise_slice.odb $(SLICE)/clock/ise_slice.def $(SLICE)/clock/clock.json &: $(SLICE)/clock/inputs.sha
	@echo "clock: ise_slice"
	@rm -rf $(SLICE)/clock/ise_slice.* $(SLICE)/clock/reports
	@mkdir -p $(SLICE)/clock/reports
	$(call slice_stage,clock,clock,FLOW_PLACED_DB=$(SLICE)/place/ise_slice.odb)
	@cat $(SLICE)/clock/clock.json

clock-slice: $(SLICE)/clock/ise_slice.odb

$(SLICE)/groute/inputs.sha: $(SLICE)/clock/ise_slice.odb FORCE
	$(call stamp,$(SLICE)/clock/ise_slice.odb $(SLICE_SDC_FILES) $(SLICE_SETUP) $(SLICE_CLOCK_LIB) \
	    flow/ise_slice/groute.tcl,$(TOOL_VERSIONS) $(FLOW_DONT_USE))

$(SLICE)/groute/ise_slice.odb $(SLICE)/groute/ise_slice.guide &: $(SLICE)/groute/inputs.sha
	@echo "groute: ise_slice"
	@rm -rf $(SLICE)/groute/ise_slice.* $(SLICE)/groute/reports
	@mkdir -p $(SLICE)/groute/reports
	$(call slice_stage,groute,groute,FLOW_CLOCK_DB=$(SLICE)/clock/ise_slice.odb)
	@cat $(SLICE)/groute/groute.json

groute-slice: $(SLICE)/groute/ise_slice.odb

$(SLICE)/route/inputs.sha: $(SLICE)/groute/ise_slice.odb FORCE
	$(call stamp,$(SLICE)/groute/ise_slice.odb $(SLICE)/groute/ise_slice.guide $(SLICE_SDC_FILES) \
	    $(SLICE_SETUP) $(SLICE_CLOCK_LIB) flow/ise_slice/route.tcl,$(TOOL_VERSIONS) $(FLOW_DONT_USE))

SLICE_ROUTED := $(foreach kind,odb def v spef,$(SLICE)/route/ise_slice.$(kind))

$(SLICE_ROUTED) $(SLICE)/route/route.json &: $(SLICE)/route/inputs.sha
	@echo "route: ise_slice"
	@rm -rf $(SLICE)/route/ise_slice.* $(SLICE)/route/reports
	@mkdir -p $(SLICE)/route/reports
	$(call slice_stage,route,route,FLOW_GROUTE_DB=$(SLICE)/groute/ise_slice.odb \
	    FLOW_GROUTE_GUIDES=$(SLICE)/groute/ise_slice.guide)
	@cat $(SLICE)/route/route.json

route-slice: $(SLICE_ROUTED)

# SLICE EXTRACTION
# OpenROAD's extraction of the routed DEF, with the platform's rules and via
# resistances, gives sign-off's SPEF. The layout tool's own reads about 9%
# more capacitance (see tools/README.rst), so the views, the clock reports,
# flat timing and the ECO read this one.
EXTRACT_SCRIPTS := flow/lib/extract.tcl flow/lib/platform.tcl
extract_command = @mkdir -p $(@D) && FLOW_ROUTED_DEF=$(1) FLOW_SPEF=$(2) $(3) PLATFORM_DIR=$(PLATFORM_DIR) \
    openroad -threads $(THREADS) -no_splash -exit flow/lib/extract.tcl > $(2:.spef=.log) 2>&1 \
    || { tail -20 $(2:.spef=.log); exit 1; }

$(SLICE_SPEF): $(SLICE)/route/ise_slice.def $(EXTRACT_SCRIPTS)
	@echo "extract: ise_slice"
	$(call extract_command,$<,$@)

extract-slice: $(SLICE_SPEF)

# GDS
# The standard cells' layouts replace their LEF views. The fakeram macros
# have no layout in the kit and stay empty.
PLATFORM_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
merge_gds = $(PYTHON) scripts/merge_gds.py --def $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
    $(foreach lef,$(PLATFORM_LEFS),--lef $(lef)) $(foreach gds,$(PLATFORM_GDS),--gds $(gds)) \
    --allow-empty 'fakeram_.*' --require-layer V1=21/0 --require-layer V5=55/0 --top $(2) --out $(3)

$(SLICE)/route/ise_slice.gds: $(SLICE)/route/ise_slice.def scripts/merge_gds.py
	@echo "gds: ise_slice"
	@$(call merge_gds,$<,ise_slice,$@) > $(SLICE)/route/gds.log 2>&1 || { cat $(SLICE)/route/gds.log; exit 1; }
	@grep -h "^merge_gds:" $(SLICE)/route/gds.log

gds-slice: $(SLICE_ECO)/ise_slice.gds

# CLOCK REPORT
# The specification's targets for the slice's own tree and hold cells.
SLICE_MAX_INSERTION_PS := 380
SLICE_MAX_SKEW_PS := 60
SLICE_MAX_HOLD_AREA_PCT := 7
SLICE_REPORT_CORNERS := ss ff tt
SLICE_CLOCK_REPORTS := $(foreach corner,$(SLICE_REPORT_CORNERS),$(SLICE)/route/clock_$(corner).json)

clock_report = FLOW_THREADS=$(THREADS) FLOW_CORNER=$(1) FLOW_ROUTED_DB=$(3) FLOW_REPORT=$(4) \
    FLOW_ROUTED_SPEF=$(SLICE_ECO)/ise_slice.spef FLOW_MODE_SDC=constraints/ise_slice/func.sdc \
    FLOW_MAX_INSERTION_PS=$(SLICE_MAX_INSERTION_PS) FLOW_MAX_SKEW_PS=$(SLICE_MAX_SKEW_PS) \
    FLOW_MAX_HOLD_AREA_PCT=$(SLICE_MAX_HOLD_AREA_PCT) \
    $(call layout_command,$(SLICE)/route,$(2),flow/ise_slice/clock_report.tcl) > /dev/null

define slice_clock_report
	@$(call clock_report,$(1),clock_report_$(1),$(SLICE_ECO)/ise_slice.odb,$(SLICE)/route/clock_$(1).json) \
	    || { tail -30 $(SLICE)/route/clock_report_$(1).log; exit 1; }
	@grep -h "^clock report:" $(SLICE)/route/clock_report_$(1).log

endef

$(SLICE_CLOCK_REPORTS) &: $(SLICE_ECO_OUT) $(SLICE_SDC_FILES) $(SLICE_SETUP) $(SLICE_CLOCK_LIB) \
        flow/ise_slice/clock_report.tcl
	@echo "clock report: ise_slice"
	@rm -f $(SLICE_CLOCK_REPORTS)
	$(foreach corner,$(SLICE_REPORT_CORNERS),$(call slice_clock_report,$(corner)))

$(SLICE)/route/clock_unbuilt.txt: $(SLICE_CLOCK_REPORTS) $(SLICE)/place/ise_slice.odb
	@rm -f $@
	@if $(call clock_report,ss,clock_report_unbuilt,$(SLICE)/place/ise_slice.odb,$(SLICE)/route/clock_unbuilt.json); then \
	    echo "clock report: passed the placed slice, which has no tree"; exit 1; fi
	@grep -h "has no tree" $(SLICE)/route/clock_report_unbuilt.log > $@ \
	    || { echo "clock report: failed the placed slice for another cause"; tail -5 $(SLICE)/route/clock_report_unbuilt.log; exit 1; }
	@cat $@

clock-report-slice: $(SLICE)/route/clock_unbuilt.txt

# ROUTED EQUIVALENCE
# The routed netlist, the last of the flow, is proved against the RTL, with
# the scan outputs taken off both as for the placed one.
SLICE_ROUTE_PROOF := $(SLICE_PROOF)_route

$(SLICE_ROUTE_PROOF)/in:
	@mkdir -p $@

$(SLICE)/equivalence_route/verdict.txt: $(SLICE_ECO)/ise_slice.v $(SLICE)/synth/inputs.sha | $(SLICE_ROUTE_PROOF)/in
	@echo "equivalence: routed ise_slice"
	@rm -rf $(SLICE_ROUTE_PROOF)/in/* $@
	@$(call without_scan_outputs,$(SLICE_ECO)/ise_slice.v,$(SLICE_ROUTE_PROOF)/in/netlist.v)
	@cp -r $(SLICE)/synth/stages $(SLICE_ROUTE_PROOF)/in/stages
	@$(call reference_command,ise_slice,$(PLATFORM_LIBS_SS) $(PLATFORM_MACRO_LIBS),$(SLICE_ROUTE_PROOF)/in/ref.v,\
	    $(RTL_FILES),scan_out) > $(SLICE_ROUTE_PROOF)/reference.log 2>&1 || { tail -20 $(SLICE_ROUTE_PROOF)/reference.log; exit 1; }
	$(file >$(SLICE_ROUTE_PROOF)/job.yaml,$(call equivalence_job,ise_slice,$(PLATFORM_LIBS_SS) $(PLATFORM_MACRO_LIBS),core_clk))
	@$(call equivalence_command,$(SLICE_ROUTE_PROOF),verdict.txt)
	@cat $@

equivalence-route-slice: $(SLICE)/equivalence_route/verdict.txt

ci-flow: route-slice gds-slice clock-report-slice equivalence-route-slice

# TOP LEVEL RULES
-include flow/ise_top/rules.mk
include flow/images.mk
-include flow/ise_top/equivalence.mk
-include flow/ise_top/flat.mk
-include flow/ise_top/gds.mk

# ECO STAGE OF EVERY LEVEL
include flow/eco.mk

# HAND-OFF VIEWS
include flow/handoff.mk

# SCAN RULES
include flow/scan/scan.mk

# OWN CHECKS
include scripts/checks.mk

# SIGN-OFF OF EVERY LEVEL
include flow/signoff.mk
