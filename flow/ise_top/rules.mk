# TOP LEVEL
# Included by the Makefile. The slices enter as hard macros through the views
# that the slice flow writes from its placed database.
.PHONY: synth-top floorplan-top pdn-top place-top tracks-top image-top ir-top \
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

# Power that each slice draws in the flow's own drop estimate: its eight
# macros at the statement of work's 1.5 and 2.5 mW. The slice's logic is left
# out until its own power run gives a figure, so the estimate is low.
TOP_SLICE_POWER_MW := 16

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
# The flow's own static drop on the placed top, fed at the sign-off feed
# points, with every slice at TOP_SLICE_POWER_MW. Sign-off's ir check, with
# each slice's own power, is the measure; this one is outside CI.
$(TOP)/ir/ir.json: $(TOP)/place/ise_top.odb $(TOP_POWER_SOURCES) flow/ise_top/ir.tcl $(TOP_SETUP)
	@echo "ir: ise_top"
	@rm -rf $(TOP)/ir
	@mkdir -p $(TOP)/ir/reports
	$(call top_stage,ir,ir,FLOW_PLACED_DB=$(TOP)/place/ise_top.odb FLOW_POWER_SOURCES=$(TOP_POWER_SOURCES) \
	    FLOW_SLICE_POWER_MW=$(TOP_SLICE_POWER_MW))
	@cat $@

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
