# TOP LEVEL
# Included by the Makefile. The slices enter as hard macros through the views
# that the slice flow writes from its placed database.
.PHONY: synth-top floorplan-top pdn-top place-top tracks-top image-top ir-top ir-split-top \
        check-floorplan-top ci-flow-top clean-top

TOP := build/ise_top
TOP_SDC := constraints/ise_top/flow.sdc
TOP_SDC_FILES := $(sort $(wildcard constraints/ise_top/*.sdc))
TOP_SETUP := flow/ise_top/setup.tcl $(FLOW_LIB) tools/tools.mk
TOP_NETLIST := $(TOP)/synth/ise_top.v
TOP_POWER_SOURCES := $(TOP)/power_sources.toml
SLICE_LEF_VIEW := $(SLICE)/views/ise_slice.lef
SLICE_LIB_VIEW_SS := $(SLICE)/views/ise_slice_ss.lib
SLICE_LIB_VIEW_TT := $(SLICE)/views/ise_slice_tt.lib

# TOP SYNTHESIS
# The whole RTL is read, and the slice's Liberty view takes the place of the
# module ise_slice. The cell libraries go first, since the first Liberty file
# sets the time unit.
$(TOP)/synth/inputs.sha: $(SLICE_VIEWS) FORCE
	$(call stamp,$(RTL_FILES) $(TOP_SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(PLATFORM_LIBS_SS) \
	    $(PLATFORM_MACRO_LIBS) $(SLICE_LEF_VIEW) $(SLICE_LIB_VIEW_SS),$(TOOL_VERSIONS) $(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(TOP_NETLIST) $(TOP)/synth/counts.txt &: $(TOP)/synth/inputs.sha
	@echo "synth: ise_top"
	@rm -rf $(TOP)/synth/stages $(TOP_NETLIST) $(TOP)/synth/counts.txt
	@SYNTH_TOP=ise_top SYNTH_OUT=$(TOP)/synth SYNTH_THREADS=$(THREADS) \
	    SYNTH_LIBS="$(PLATFORM_LIBS_SS) $(PLATFORM_MACRO_LIBS) $(SLICE_LIB_VIEW_SS)" \
	    SYNTH_LEFS="$(PLATFORM_LEFS) $(SLICE_LEF_VIEW)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	    SYNTH_RTL="$(RTL_FILES)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	    $(call synth_command,$(TOP)/synth) > $(TOP)/synth/synth.log 2>&1 \
	    || { tail -20 $(TOP)/synth/synth.log; exit 1; }
	@$(call synth_summary,$(TOP)/synth/synth.log)
	@cat $(TOP)/synth/counts.txt

synth-top: $(TOP_NETLIST)

# TOP LAYOUT STAGES
# Each stage is one layout session that reads the previous stage's database
# and writes its own, with a DEF beside it.
top_stage = @FLOW_THREADS=$(THREADS) FLOW_DONT_USE="$(FLOW_DONT_USE)" FLOW_SDC=$(TOP_SDC) \
    FLOW_OUT=$(TOP)/$(1) FLOW_REPORTS=$(TOP)/$(1)/reports SLICE_LEF=$(SLICE_LEF_VIEW) \
    SLICE_LIB_SS=$(SLICE_LIB_VIEW_SS) SLICE_LIB_TT=$(SLICE_LIB_VIEW_TT) $(3) \
    $(call layout_command,$(TOP)/$(1),$(2),flow/ise_top/$(or $(4),$(1)).tcl) > /dev/null \
    || { tail -30 $(TOP)/$(1)/$(2).log; exit 1; }

TOP_FLOORPLAN_SCRIPTS := flow/ise_top/floorplan.tcl flow/ise_top/pins.tcl flow/ise_top/guides.tcl \
    $(sort $(wildcard flow/scan/*.tcl))

$(TOP)/floorplan/inputs.sha: $(TOP_NETLIST) FORCE
	$(call stamp,$(TOP_NETLIST) $(TOP_SDC_FILES) $(TOP_SETUP) $(TOP_FLOORPLAN_SCRIPTS) $(SLICE_VIEWS),\
	    $(TOOL_VERSIONS) $(FLOW_DONT_USE))

$(TOP)/floorplan/ise_top.odb $(TOP)/floorplan/ise_top.def &: $(TOP)/floorplan/inputs.sha
	@echo "floorplan: ise_top"
	@rm -rf $(TOP)/floorplan/ise_top.* $(TOP)/floorplan/reports
	@mkdir -p $(TOP)/floorplan/reports
	$(call top_stage,floorplan,floorplan,FLOW_NETLIST=$(TOP_NETLIST))
	@grep -h "^floorplan:" $(TOP)/floorplan/floorplan.log

floorplan-top: $(TOP)/floorplan/ise_top.odb

$(TOP)/pdn/inputs.sha: $(TOP)/floorplan/ise_top.odb FORCE
	$(call stamp,$(TOP)/floorplan/ise_top.odb $(TOP_SDC_FILES) $(TOP_SETUP) flow/ise_top/pdn.tcl,\
	    $(TOOL_VERSIONS) $(FLOW_DONT_USE))

$(TOP)/pdn/ise_top.odb $(TOP)/pdn/ise_top.def $(TOP_POWER_SOURCES) &: $(TOP)/pdn/inputs.sha
	@echo "pdn: ise_top"
	@rm -rf $(TOP)/pdn/ise_top.* $(TOP_POWER_SOURCES)
	@mkdir -p $(TOP)/pdn
	$(call top_stage,pdn,pdn,FLOW_FLOORPLAN_DB=$(TOP)/floorplan/ise_top.odb FLOW_POWER_SOURCES=$(TOP_POWER_SOURCES))
	@grep -h "^pdn:" $(TOP)/pdn/pdn.log

pdn-top: $(TOP)/pdn/ise_top.odb

$(TOP)/place/inputs.sha: $(TOP)/pdn/ise_top.odb FORCE
	$(call stamp,$(TOP)/pdn/ise_top.odb $(TOP_SDC_FILES) $(TOP_SETUP) flow/ise_top/place.tcl,\
	    $(TOOL_VERSIONS) $(FLOW_DONT_USE))

$(TOP)/place/ise_top.odb $(TOP)/place/ise_top.def &: $(TOP)/place/inputs.sha
	@echo "place: ise_top"
	@rm -rf $(TOP)/place/ise_top.* $(TOP)/place/reports
	@mkdir -p $(TOP)/place/reports
	$(call top_stage,place,place,FLOW_PDN_DB=$(TOP)/pdn/ise_top.odb)
	@grep -h "^place:" $(TOP)/place/place.log
	@cat $(TOP)/place/place.json

place-top: $(TOP)/place/ise_top.odb

# SPINE TRACKS
# Wires that cross the spine at each slice edge against its free M4 and M6
# tracks; the stage fails above the share that tracks.tcl allows.
$(TOP)/place/spine_tracks.txt: $(TOP)/place/ise_top.odb flow/ise_top/tracks.tcl $(TOP_SETUP)
	@echo "tracks: ise_top"
	@rm -f $@
	$(call top_stage,place,tracks,FLOW_PLACE_DB=$(TOP)/place/ise_top.odb,tracks)
	@cat $@

tracks-top: $(TOP)/place/spine_tracks.txt

# TOP PICTURE
$(TOP)/place/ise_top.png: $(TOP)/place/ise_top.odb flow/ise_top/image.tcl flow/lib/image.tcl
	@echo "image: ise_top"
	$(call top_stage,place,image,FLOW_PLACED_DB=$(TOP)/place/ise_top.odb,image)
	@test -s $@

image-top: $(TOP)/place/ise_top.png

# DROP ESTIMATE
# The flow's own static drop on the routed top, with sign-off's model: the
# platform's sheet resistances, the sign-off feed points, the top's cells at
# their vectorless power and each slice at the power of its own sign-off run
# (67.99 mW, run SO2). It runs in OpenROAD (see tools/README.rst). The split
# scales one layer's resistance by 1/1000 at a time, and the table gives how
# far the worst drop falls each time.
TOP_SLICE_POWER_MW := 68
TOP_IR_SPLIT_LAYERS := M6 V6 M7 V7 M8 V8 M9
TOP_IR_INPUTS := $(TOP)/route/ise_top.def $(TOP_POWER_SOURCES) $(TOP)/pdn/ise_top.odb flow/ise_top/ir.tcl \
    $(FLOW_LIB) $(SLICE_VIEWS)

drop_session = @mkdir -p $(1)/reports && FLOW_OUT=$(1) FLOW_REPORTS=$(1)/reports FLOW_DEF=$(TOP)/route/ise_top.def \
    FLOW_SDC=$(TOP_SDC) SLICE_LEF=$(SLICE_LEF_VIEW) SLICE_LIB_TT=$(SLICE_LIB_VIEW_TT) \
    FLOW_POWER_SOURCES=$(TOP_POWER_SOURCES) FLOW_PDN_FIGURES=$(TOP)/pdn/pdn.json \
    FLOW_SLICE_POWER_MW=$(TOP_SLICE_POWER_MW) $(2) \
    openroad -no_splash -threads 1 -exit flow/ise_top/ir.tcl > $(1)/ir.log 2>&1 \
    || { tail -20 $(1)/ir.log; exit 1; }

$(TOP)/ir/ir.json: $(TOP_IR_INPUTS)
	@echo "ir: ise_top"
	@rm -rf $(TOP)/ir/reports $@
	$(call drop_session,$(TOP)/ir)
	@cat $@

define top_ir_split
$(TOP)/ir/split_$(1)/ir.json: $(TOP_IR_INPUTS)
	@rm -rf $(TOP)/ir/split_$(1)
	$$(call drop_session,$(TOP)/ir/split_$(1),FLOW_IR_SCALE_LAYER=$(1) FLOW_IR_SCALE=0.001)

endef
$(foreach layer,$(TOP_IR_SPLIT_LAYERS),$(eval $(call top_ir_split,$(layer))))

$(TOP)/ir/split.txt: $(TOP)/ir/ir.json $(foreach layer,$(TOP_IR_SPLIT_LAYERS),$(TOP)/ir/split_$(layer)/ir.json) \
        scripts/ir_split.py
	@$(PYTHON) scripts/ir_split.py --base $(TOP)/ir/ir.json \
	    $(foreach layer,$(TOP_IR_SPLIT_LAYERS),--scaled $(TOP)/ir/split_$(layer)/ir.json) > $@
	@cat $@

ir-split-top: $(TOP)/ir/split.txt

ir-top: $(TOP)/ir/ir.json

# FLOORPLAN CHECKS
# The top's rules stand in scripts/floorplan_rules_top.py. The check runs on
# the placed top, and once more with one RE pin moved off its edge, where it
# must fail.
check_floorplan_top = $(PYTHON) scripts/floorplan_rules_top.py --level ise_top \
    --def $(TOP)/place/ise_top.def --floorplan-def $(TOP)/floorplan/ise_top.def \
    --settings $(TOP)/floorplan/floorplan.json $(foreach lef,$(PLATFORM_LEFS) $(SLICE_LEF_VIEW),--lef $(lef))

check-floorplan-top: $(TOP)/place/ise_top.def $(TOP)/floorplan/ise_top.def
	@$(check_floorplan_top)
	@$(check_floorplan_top) --move-pin 're3_data[0]' > $(TOP)/place/moved_pin.txt \
	    || { cat $(TOP)/place/moved_pin.txt; exit 1; }
	@tail -1 $(TOP)/place/moved_pin.txt

check-floorplan: check-floorplan-top

# CI
# The top runs after the slice's flow and views, on the views of this run.
ci-flow-top: ci-flow place-top tracks-top image-top check-floorplan-top

clean-top:
	rm -rf $(TOP)

# TOP CLOCK TREE AND ROUTING
# The tree and the route are a stage each. The tree stage balances the top's
# flops to the slices' flops, and so reads the slice's clock tree delay from
# its Liberty views and its own skew from the slice's clock reports. The
# clock report reads the routed top once for each corner and fails where
# insertion, skew or the hold cells' share of the cell area misses its
# target. It runs once more on the placed top, which has no tree, and must
# fail there.
.PHONY: clock-top route-top extract-top clock-report-top

SLICE_LIB_VIEW_FF := $(SLICE)/views/ise_slice_ff.lib
TOP_SLICE_VIEWS = $(SLICE_LEF_VIEW) $(SLICE_LIB_VIEW_SS) $(SLICE_LIB_VIEW_FF)
TOP_CLOCK_LIB := flow/lib/clock.tcl flow/lib/vt.tcl flow/ise_top/timing.tcl
TOP_REPORT_CORNERS := ss ff tt
top_slice_clock = SLICE_LIB_FF=$(SLICE_LIB_VIEW_FF) FLOW_SLICE_CLOCK_SS=$(SLICE)/route/clock_ss.json \
    FLOW_SLICE_CLOCK_FF=$(SLICE)/route/clock_ff.json FLOW_SLICE_CLOCK_TT=$(SLICE)/route/clock_tt.json

# The tree is built and repaired at SS and FF, so it reads the slice's
# reports of those two corners only.
SLICE_TREE_REPORTS := $(SLICE)/route/clock_ss.json $(SLICE)/route/clock_ff.json

$(TOP)/clock/inputs.sha: $(TOP)/place/ise_top.odb $(SLICE_CLOCK_REPORTS) FORCE
	$(call stamp,$(TOP)/place/ise_top.odb $(TOP_SDC_FILES) $(TOP_SETUP) $(TOP_CLOCK_LIB) $(TOP_SLICE_VIEWS) \
	    $(SLICE_TREE_REPORTS) flow/ise_top/clock.tcl,$(TOOL_VERSIONS) $(FLOW_DONT_USE))

$(TOP)/clock/ise_top.odb $(TOP)/clock/ise_top.def $(TOP)/clock/clock.json &: $(TOP)/clock/inputs.sha
	@echo "clock: ise_top"
	@rm -rf $(TOP)/clock/ise_top.* $(TOP)/clock/reports
	@mkdir -p $(TOP)/clock/reports
	$(call top_stage,clock,clock,FLOW_PLACED_DB=$(TOP)/place/ise_top.odb $(top_slice_clock))
	@grep -h "^clock:" $(TOP)/clock/clock.log | tail -1
	@cat $(TOP)/clock/clock.json

clock-top: $(TOP)/clock/ise_top.odb

$(TOP)/route/inputs.sha: $(TOP)/clock/ise_top.odb FORCE
	$(call stamp,$(TOP)/clock/ise_top.odb $(TOP_SDC_FILES) $(TOP_SETUP) $(TOP_CLOCK_LIB) $(TOP_SLICE_VIEWS) \
	    flow/ise_top/route.tcl,$(TOOL_VERSIONS) $(FLOW_DONT_USE))

TOP_ROUTED := $(foreach kind,odb def v spef,$(TOP)/route/ise_top.$(kind))
TOP_ECO := $(TOP)/eco
TOP_ECO_OUT := $(foreach kind,odb def v spef,$(TOP_ECO)/ise_top.$(kind))

$(TOP_ROUTED) $(TOP)/route/route.json &: $(TOP)/route/inputs.sha
	@echo "route: ise_top"
	@rm -rf $(TOP)/route/ise_top.* $(TOP)/route/reports
	@mkdir -p $(TOP)/route/reports
	$(call top_stage,route,route,FLOW_CLOCK_DB=$(TOP)/clock/ise_top.odb SLICE_LIB_FF=$(SLICE_LIB_VIEW_FF))
	@cat $(TOP)/route/route.json

route-top: $(TOP_ROUTED)

# TOP EXTRACTION
# As the slice's, with the slice read through its abstract.
TOP_SPEF := $(TOP)/extract/ise_top.spef

$(TOP_SPEF): $(TOP)/route/ise_top.def $(SLICE_LEF_VIEW) $(EXTRACT_SCRIPTS)
	@echo "extract: ise_top"
	$(call extract_command,$<,$@,FLOW_BLOCK_LEFS=$(SLICE_LEF_VIEW))

extract-top: $(TOP_SPEF)

# The specification's targets for the top's trees and hold cells. Insertion
# and skew of the core clock include the slices' own trees.
TOP_MAX_INSERTION_PS := 646
TOP_MAX_DIVIDED_INSERTION_PS := 765
TOP_MAX_SKEW_PS := 120
TOP_MAX_HOLD_AREA_PCT := 7
# TOP_CLOCK_DB and TOP_CLOCK_OUT name the routed top and the reports' folder;
# a metal change of the top sets its own.
TOP_CLOCK_DB ?= $(TOP_ECO)/ise_top.odb
TOP_CLOCK_OUT ?= $(TOP)/route
TOP_CLOCK_REPORTS := $(foreach corner,$(TOP_REPORT_CORNERS),$(TOP_CLOCK_OUT)/clock_$(corner).json)

top_clock_report = FLOW_THREADS=$(THREADS) FLOW_OUT=$(TOP_CLOCK_OUT) FLOW_CORNER=$(1) FLOW_ROUTED_DB=$(3) FLOW_REPORT=$(4) \
    FLOW_MODE_SDC=constraints/ise_top/func.sdc SLICE_LEF=$(SLICE_LEF_VIEW) SLICE_LIB_SS=$(SLICE_LIB_VIEW_SS) \
    SLICE_LIB_TT=$(SLICE_LIB_VIEW_TT) $(top_slice_clock) FLOW_MAX_INSERTION_PS=$(TOP_MAX_INSERTION_PS) \
    FLOW_MAX_DIVIDED_INSERTION_PS=$(TOP_MAX_DIVIDED_INSERTION_PS) FLOW_MAX_SKEW_PS=$(TOP_MAX_SKEW_PS) \
    FLOW_MAX_HOLD_AREA_PCT=$(TOP_MAX_HOLD_AREA_PCT) \
    $(call layout_command,$(TOP_CLOCK_OUT),$(2),flow/ise_top/clock_report.tcl) > /dev/null

define top_clock_report_corner
	@$(call top_clock_report,$(1),clock_report_$(1),$(TOP_CLOCK_DB),$(TOP_CLOCK_OUT)/clock_$(1).json) \
	    || { tail -30 $(TOP_CLOCK_OUT)/clock_report_$(1).log; exit 1; }
	@grep -h "^clock report:" $(TOP_CLOCK_OUT)/clock_report_$(1).log

endef

$(TOP_CLOCK_REPORTS) &: $(TOP_CLOCK_DB) $(SLICE_CLOCK_REPORTS) $(TOP_SLICE_VIEWS) $(SLICE_LIB_VIEW_TT) $(TOP_SDC_FILES) $(TOP_SETUP) \
        $(TOP_CLOCK_LIB) flow/ise_top/clock_report.tcl
	@echo "clock report: ise_top"
	@rm -f $(TOP_CLOCK_REPORTS)
	@mkdir -p $(TOP_CLOCK_OUT)
	$(foreach corner,$(TOP_REPORT_CORNERS),$(call top_clock_report_corner,$(corner)))

$(TOP_CLOCK_OUT)/clock_unbuilt.txt: $(TOP_CLOCK_REPORTS) $(TOP)/place/ise_top.odb
	@rm -f $@
	@if $(call top_clock_report,ss,clock_report_unbuilt,$(TOP)/place/ise_top.odb,$(TOP_CLOCK_OUT)/clock_unbuilt.json); then \
	    echo "clock report: passed the placed top, which has no tree"; exit 1; fi
	@grep -h "has no tree" $(TOP_CLOCK_OUT)/clock_report_unbuilt.log > $@ \
	    || { echo "clock report: failed the placed top for another cause"; tail -5 $(TOP_CLOCK_OUT)/clock_report_unbuilt.log; exit 1; }
	@cat $@

clock-report-top: $(TOP_CLOCK_OUT)/clock_unbuilt.txt

# The clock report is a check of its own, which CI runs as a step apart, so
# that a listed miss there does not stop the rest of the flow. The routed
# netlist is proved against the RTL.
ci-flow-top: route-top equivalence-route-top
