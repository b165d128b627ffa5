# HAND-OFF VIEWS
# Included by the Makefile after the top's rules. Both levels are handed off
# from the databases of one stage, the ECO stage unless HANDOFF_STAGE names
# another.
.PHONY: handoff handoff-selftest clean-handoff

HANDOFF ?= build/handoff
HANDOFF_STAGE ?= eco
# A metal change of the top hands off the top of its own stage beside the
# slice's ECO.
HANDOFF_SLICE_STAGE ?= $(HANDOFF_STAGE)
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift capture mbist
HANDOFF_TIMER := openroad
HANDOFF_SESSION_LIMIT_S := 1800

handoff_source = build/$(1)/$(if $(filter ise_slice,$(1)),$(HANDOFF_SLICE_STAGE),$(HANDOFF_STAGE))/$(1).$(2)
HANDOFF_SLICE_DB := $(call handoff_source,ise_slice,odb)
HANDOFF_SLICE_SPEF := $(call handoff_source,ise_slice,spef)
HANDOFF_TOP_DB := $(call handoff_source,ise_top,odb)
HANDOFF_TOP_SPEF := $(call handoff_source,ise_top,spef)

# One layout session: its name, its environment and its script.
handoff_layout = FLOW_THREADS=$(THREADS) $(2) timeout $(HANDOFF_SESSION_LIMIT_S) \
    /usr/bin/time -f '%e %M' -o $(HANDOFF_LOGS)/$(1).time \
    $(call layout_command,$(HANDOFF_LOGS),$(1),$(3)) > /dev/null \
    || { tail -30 $(HANDOFF_LOGS)/$(1).log; exit 1; }

# COPIES
# The netlist, parasitics and GDS of the stage as they are. At the top the
# GDS already holds every slice's layout.
define handoff_copy
$(HANDOFF)/$(1)/$(1).$(2): $(call handoff_source,$(1),$(2))
	@mkdir -p $$(@D)
	@cp $$< $$@.part
	@mv $$@.part $$@

endef
$(foreach level,ise_slice ise_top,$(foreach kind,v spef gds,$(eval $(call handoff_copy,$(level),$(kind)))))

# SPARE CELLS
# Each level's spare clusters, with their places and cells, from the
# stage's DEF. A level without its clusters fails.
define handoff_spares
$(HANDOFF)/$(1)/$(1)_spares.csv: $(call handoff_source,$(1),def) scripts/spare_list.py
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@$(PYTHON) scripts/spare_list.py --def $$< --out $$@.part > $(HANDOFF_LOGS)/spares_$(1).log \
	    || { cat $(HANDOFF_LOGS)/spares_$(1).log; rm -f $$@.part; exit 1; }
	@mv $$@.part $$@
	@cat $(HANDOFF_LOGS)/spares_$(1).log

endef
$(foreach level,ise_slice ise_top,$(eval $(call handoff_spares,$(level))))

# SLICE VIEWS
# Written as the slice flow writes them, one corner a session, but from the
# hand-off stage's database.
HANDOFF_SLICE_LEF := $(HANDOFF)/ise_slice/ise_slice.lef
HANDOFF_SLICE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ise_slice/ise_slice_$(corner).lib)

define handoff_slice_view
	@$(call handoff_layout,views_ise_slice_$(1),FLOW_OUT=$(HANDOFF)/ise_slice FLOW_CORNER=$(1) \
	    FLOW_VIEWS_SDC=$(SLICE_VIEWS_SDC) FLOW_PLACED_DB=$(HANDOFF_SLICE_DB) FLOW_ROUTED_SPEF=$(HANDOFF_SLICE_SPEF),\
	    flow/ise_slice/views.tcl)

endef

$(HANDOFF_SLICE_LEF) $(HANDOFF_SLICE_LIBS) &: $(HANDOFF_SLICE_DB) $(HANDOFF_SLICE_SPEF) $(SLICE_SDC_FILES) \
        $(SLICE_SETUP) tools/layout.tcl flow/ise_slice/views.tcl
	@echo "handoff views: ise_slice ($(HANDOFF_STAGE))"
	@rm -f $(HANDOFF_SLICE_LEF) $(HANDOFF_SLICE_LIBS)
	@mkdir -p $(HANDOFF)/ise_slice $(HANDOFF_LOGS)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_slice_view,$(corner)))

# TOP VIEWS
# The top as a block for the SoC, timed through the hand-off slice views. Each
# corner's Liberty has a file of budget references and port slacks beside it.
HANDOFF_TOP_LEF := $(HANDOFF)/ise_top/ise_top.lef
HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ise_top/ise_top_$(corner).lib)
HANDOFF_TOP_PORTS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ise_top/ise_top_$(corner)_ports.json)
handoff_slice_views = SLICE_LEF=$(HANDOFF_SLICE_LEF) SLICE_LIB_SS=$(HANDOFF)/ise_slice/ise_slice_ss.lib \
    SLICE_LIB_TT=$(HANDOFF)/ise_slice/ise_slice_tt.lib SLICE_LIB_FF=$(HANDOFF)/ise_slice/ise_slice_ff.lib

define handoff_top_view
	@$(call handoff_layout,views_ise_top_$(1),FLOW_OUT=$(HANDOFF)/ise_top FLOW_CORNER=$(1) \
	    FLOW_MODE_SDC=constraints/ise_top/func.sdc FLOW_ROUTED_DB=$(HANDOFF_TOP_DB) \
	    FLOW_ROUTED_SPEF=$(HANDOFF_TOP_SPEF) $(handoff_slice_views),flow/ise_top/views.tcl)

endef

$(HANDOFF_TOP_LEF) $(HANDOFF_TOP_LIBS) $(HANDOFF_TOP_PORTS) &: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) \
        $(HANDOFF_SLICE_LEF) $(HANDOFF_SLICE_LIBS) $(TOP_SDC_FILES) $(TOP_SETUP) flow/lib/clock.tcl tools/layout.tcl \
        flow/ise_top/views.tcl
	@echo "handoff views: ise_top ($(HANDOFF_STAGE))"
	@rm -f $(HANDOFF_TOP_LEF) $(HANDOFF_TOP_LIBS) $(HANDOFF_TOP_PORTS)
	@mkdir -p $(HANDOFF)/ise_top $(HANDOFF_LOGS)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_view,$(corner)))

# CONSTRAINTS
# Each mode as plain SDC, written from the timer's own copy of the committed
# mode on the stage's database, so that every value, budget reference and
# object is resolved. Sign-off picks the reference pins at each corner, so
# each corner has a copy. The session fails unless the timer takes the same
# constraints from the copy as from the committed files, and the copy fails
# on any command, option or query beyond plain SDC.
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(call handoff_source,$(1),odb) $(call handoff_source,$(1),spef) \
        $(wildcard constraints/$(1)/*.sdc) flow/$(1)/setup.tcl $(FLOW_LIB) tools/layout.tcl scripts/handoff_sdc.tcl \
        scripts/handoff_sdc_lint.py $(if $(filter ise_top,$(1)),$(HANDOFF_SLICE_LEF) $(HANDOFF_SLICE_LIBS))
	@echo "handoff constraints: $(1) $(2) $(3)"
	@rm -f $$@
	@mkdir -p $(HANDOFF_LOGS)
	@$(call handoff_layout,sdc_$(1)_$(2)_$(3),HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	    HANDOFF_SDC_DIR=constraints/$(1) HANDOFF_WORK=$(HANDOFF)/work/sdc FLOW_OUT=$(HANDOFF)/$(1) \
	    FLOW_ROUTED_DB=$(call handoff_source,$(1),odb) FLOW_ROUTED_SPEF=$(call handoff_source,$(1),spef) \
	    $(if $(filter ise_top,$(1)),$(handoff_slice_views)),scripts/handoff_sdc.tcl)
	@grep -h "^sdc:" $(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).log
	@$(PYTHON) scripts/handoff_sdc_lint.py $$@ > $(HANDOFF_LOGS)/sdc_lint_$(1)_$(2)_$(3).log \
	    || { cat $(HANDOFF_LOGS)/sdc_lint_$(1)_$(2)_$(3).log; rm -f $$@; exit 1; }

endef
$(foreach level,ise_slice ise_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# VIEW LIST
# Level, kind, file and what it was written from.
handoff_level_views = $(1):gds:$(HANDOFF)/$(1)/$(1).gds:$(call handoff_source,$(1),gds) \
    $(1):lef:$(HANDOFF)/$(1)/$(1).lef:$(call handoff_source,$(1),odb) \
    $(foreach corner,$(HANDOFF_CORNERS),$(1):liberty_$(corner):$(HANDOFF)/$(1)/$(1)_$(corner).lib:$(call handoff_source,$(1),odb)) \
    $(1):netlist:$(HANDOFF)/$(1)/$(1).v:$(call handoff_source,$(1),v) \
    $(1):spef:$(HANDOFF)/$(1)/$(1).spef:$(call handoff_source,$(1),spef) \
    $(1):spares:$(HANDOFF)/$(1)/$(1)_spares.csv:$(call handoff_source,$(1),def) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
        $(1):sdc_$(mode)_$(corner):$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc:constraints/$(1)/$(mode).sdc))
HANDOFF_VIEW_LIST := $(call handoff_level_views,ise_slice) $(call handoff_level_views,ise_top) \
    $(foreach corner,$(HANDOFF_CORNERS),ise_top:ports_$(corner):$(HANDOFF)/ise_top/ise_top_$(corner)_ports.json:$(HANDOFF_TOP_DB))
HANDOFF_VIEWS := $(foreach view,$(HANDOFF_VIEW_LIST),$(word 3,$(subst :, ,$(view))))

# READ-BACK
# The top as a block in a shell at every corner, the GDS of both levels in
# KLayout, then each level's netlist linked against the kit, at the top also
# against the slice's views, with its SPEF and one mode's constraints, timed
# at one corner. Every corner of the kit and of the slice's Liberty, and
# every copy of the constraints, is read once.
HANDOFF_NETLIST_SESSIONS := func:ss shift:tt capture:ff mbist:ss
HANDOFF_ARC_PORTS := re0_data[0] re0_valid re7_last re3_ready rpt_tready rpt_tvalid rpt_tdata[127]

# The budgets, uncertainty and derates are the specification's, and the
# output load is the top's constraints' own. The model's tables are read
# between their slew points, which moved a slack by up to 4.5 ps (RE input
# setup at FF).
HANDOFF_BUDGETS_PS := re 270 rpt 340 axil 680 tap 10000
HANDOFF_UNCERTAINTY_PS := 20 8
HANDOFF_DERATES := 0.95 1.05
HANDOFF_OUTPUT_LOAD_FF := 5
HANDOFF_MODEL_TOLERANCE_PS := 5

# Interface checks (interface:check:corner) that hold in the top but are
# short through the model, as found on the ECO stage's databases. The
# AXI4-Lite hold meets its budget in the top only with the credit for the
# clock path from core_clk through the divider that axil_clk shares with the
# register file's tree, and the setup of re{k}_ready at SS only with the
# credit for the core_clk path that its register shares with the reference
# register. No Liberty model carries such credit. A listed check that is not
# short fails too, so the list follows the stage.
HANDOFF_MODEL_SHORT := re_out:setup:ss axil_out:hold:tt axil_out:hold:ff

# One timer session: the hand-off folder, the session's name and its
# environment.
handoff_timer = HANDOFF_DIR=$(1) HANDOFF_THREADS=$(THREADS) HANDOFF_RESULT=$(1)/readback/$(2).json $(3) \
    timeout $(HANDOFF_SESSION_LIMIT_S) /usr/bin/time -f '%e %M' -o $(1)/readback/$(2).time \
    $(HANDOFF_TIMER) -threads $(THREADS) -no_splash -exit scripts/handoff_readback.tcl > $(1)/readback/$(2).log 2>&1 \
    || { echo "handoff readback: $(2) failed"; grep -h "rror\|readback:" $(1)/readback/$(2).log | tail -5; exit 1; }

handoff_model_session = { $(call handoff_timer,$(1),model_$(2),HANDOFF_CHECK=model HANDOFF_LEVEL=ise_top \
    HANDOFF_CORNER=$(2) HANDOFF_WORK=$(1)/readback HANDOFF_BUDGETS_PS='$(HANDOFF_BUDGETS_PS)' \
    HANDOFF_UNCERTAINTY_PS='$(HANDOFF_UNCERTAINTY_PS)' HANDOFF_DERATES='$(HANDOFF_DERATES)' \
    HANDOFF_OUTPUT_LOAD_FF=$(HANDOFF_OUTPUT_LOAD_FF) HANDOFF_MODEL_TOLERANCE_PS=$(HANDOFF_MODEL_TOLERANCE_PS) \
    HANDOFF_MODEL_SHORT='$(HANDOFF_MODEL_SHORT)' HANDOFF_ARC_PORTS='$(HANDOFF_ARC_PORTS)'); grep -h "^readback:" $(1)/readback/model_$(2).log; }

# A warning while the stand-alone constraints are read, such as a name that
# matches nothing, fails the session.
handoff_netlist_session = { $(call handoff_timer,$(1),$(2)_$(3)_$(4),HANDOFF_CHECK=netlist HANDOFF_LEVEL=$(2) \
    HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_OTHER_CORNERS='$(filter-out $(4),$(HANDOFF_CORNERS))'); \
    awk '/^readback: sdc begin/ {on = 1} /^readback: sdc end/ {on = 0} on' $(1)/readback/$(2)_$(3)_$(4).log \
        | grep -E "^\[WARNING|^Warning" && { echo "handoff readback: warnings while the $(3) constraints of $(2) were read"; exit 1; }; \
    grep -h "^readback: $(2)" $(1)/readback/$(2)_$(3)_$(4).log; }

handoff_gds_readback = { /usr/bin/time -f '%e %M' -o $(1)/readback/gds.time $(PYTHON) scripts/handoff_gds.py \
    --gds ise_slice=$(1)/ise_slice/ise_slice.gds --gds ise_top=$(1)/ise_top/ise_top.gds --block ise_slice \
    --copies 8 --allow-empty 'fakeram_.*' --json $(1)/readback/gds.json > $(1)/readback/gds.log 2>&1 \
    || { echo "handoff readback: gds failed"; cat $(1)/readback/gds.log; exit 1; }; cat $(1)/readback/gds.log; }

# Every copy of the constraints, held to plain SDC before any timer reads it.
handoff_sdc_files = $(foreach level,ise_slice ise_top,$(foreach mode,$(HANDOFF_MODES),\
    $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(level)/$(level)_$(mode)_$(corner).sdc)))

handoff_sdc_lint = { $(PYTHON) scripts/handoff_sdc_lint.py --json $(1)/readback/sdc_lint.json \
    $(call handoff_sdc_files,$(1)) > $(1)/readback/sdc_lint.log 2>&1 \
    || { echo "handoff readback: sdc lint failed"; grep -v ": [0-9]* commands, " $(1)/readback/sdc_lint.log; exit 1; }; \
    tail -1 $(1)/readback/sdc_lint.log; }

handoff_readback = rm -rf $(1)/readback && mkdir -p $(1)/readback \
    && $(call handoff_sdc_lint,$(1)) \
    $(foreach corner,$(HANDOFF_CORNERS),&& $(call handoff_model_session,$(1),$(corner))) \
    && $(call handoff_gds_readback,$(1)) \
    $(foreach level,ise_slice ise_top,$(foreach session,$(HANDOFF_NETLIST_SESSIONS),\
        && $(call handoff_netlist_session,$(1),$(level),$(word 1,$(subst :, ,$(session))),$(word 2,$(subst :, ,$(session))))))

handoff_readback_results = $(1)/readback/sdc_lint.json \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)/readback/model_$(corner).json) $(1)/readback/gds.json \
    $(foreach level,ise_slice ise_top,$(foreach session,$(HANDOFF_NETLIST_SESSIONS),\
        $(1)/readback/$(level)_$(subst :,_,$(session)).json))

$(HANDOFF)/readback/passed.txt: $(HANDOFF_VIEWS) scripts/handoff_readback.tcl scripts/handoff_gds.py \
        scripts/handoff_sdc_lint.py
	@echo "handoff readback"
	@$(call handoff_readback,$(HANDOFF))
	@echo "read back: $(words $(call handoff_readback_results,$(HANDOFF))) checks" > $@

# MANIFEST
$(HANDOFF)/manifest.json $(HANDOFF)/manifest.txt &: $(HANDOFF)/readback/passed.txt scripts/handoff_manifest.py
	@$(PYTHON) scripts/handoff_manifest.py --root . --stage $(HANDOFF_STAGE) \
	    $(foreach view,$(HANDOFF_VIEW_LIST),--view $(subst :, ,$(view))) --copied gds --copied netlist --copied spef \
	    $(foreach result,$(call handoff_readback_results,$(HANDOFF)),--readback $(result)) \
	    --times $(HANDOFF_LOGS) --times $(HANDOFF)/readback --json $(HANDOFF)/manifest.json --text $(HANDOFF)/manifest.txt

handoff: $(HANDOFF)/manifest.json

# SELF-TEST
# The read-back runs on a copy of the hand-off with one view removed, once
# with the top's abstract cut short, once with a port name in one copy of
# the constraints that matches nothing and once with a Tcl loop in another,
# and must fail on each for that view. The copy links the views, so the
# hand-off itself stays whole, and a view that a case changes is written
# anew in the copy.
HANDOFF_SELFTEST := $(HANDOFF)/selftest
HANDOFF_SELFTEST_REMOVED := ise_top/ise_top_tt.lib
HANDOFF_SELFTEST_CUT := ise_top/ise_top.lef
HANDOFF_SELFTEST_SDC := ise_slice/ise_slice_func_ss.sdc
HANDOFF_SELFTEST_TCL := ise_top/ise_top_mbist_tt.sdc

define handoff_selftest_case
	@rm -rf $(HANDOFF_SELFTEST)/$(1)
	@mkdir -p $(HANDOFF_SELFTEST)/$(1)
	@cp -al $(HANDOFF)/ise_slice $(HANDOFF)/ise_top $(HANDOFF_SELFTEST)/$(1)/
	@$(2)
	@if ( $(call handoff_readback,$(HANDOFF_SELFTEST)/$(1)) ) > $(HANDOFF_SELFTEST)/$(1).txt 2>&1; then \
	    echo "handoff selftest: read-back passed with $(1)"; exit 1; fi
	@grep -h "$(strip $(3))" $(HANDOFF_SELFTEST)/$(1).txt > $(HANDOFF_SELFTEST)/$(1).result \
	    || { echo "handoff selftest: read-back failed with $(1) for another cause"; tail -5 $(HANDOFF_SELFTEST)/$(1).txt; exit 1; }
	@echo "handoff selftest: read-back failed as it must with $(1): $$(head -1 $(HANDOFF_SELFTEST)/$(1).result)"

endef

handoff-selftest: $(HANDOFF)/manifest.json
	$(call handoff_selftest_case,removed,rm $(HANDOFF_SELFTEST)/removed/$(HANDOFF_SELFTEST_REMOVED),\
	    missing view .*$(HANDOFF_SELFTEST_REMOVED))
	$(call handoff_selftest_case,cut,rm $(HANDOFF_SELFTEST)/cut/$(HANDOFF_SELFTEST_CUT) \
	    && head -c 4096 $(HANDOFF)/$(HANDOFF_SELFTEST_CUT) > $(HANDOFF_SELFTEST)/cut/$(HANDOFF_SELFTEST_CUT),\
	    handoff readback: model_ss failed)
	$(call handoff_selftest_case,unmatched,rm $(HANDOFF_SELFTEST)/unmatched/$(HANDOFF_SELFTEST_SDC) \
	    && { cat $(HANDOFF)/$(HANDOFF_SELFTEST_SDC); echo 'set_false_path -to [get_ports no_such_port]'; } \
	    > $(HANDOFF_SELFTEST)/unmatched/$(HANDOFF_SELFTEST_SDC),warnings while the func constraints of ise_slice were read)
	$(call handoff_selftest_case,tcl,rm $(HANDOFF_SELFTEST)/tcl/$(HANDOFF_SELFTEST_TCL) \
	    && { cat $(HANDOFF)/$(HANDOFF_SELFTEST_TCL); echo 'foreach port {rpt_tready} { set_false_path -from [get_ports $$port] }'; } \
	    > $(HANDOFF_SELFTEST)/tcl/$(HANDOFF_SELFTEST_TCL),handoff sdc lint: .*$(HANDOFF_SELFTEST_TCL): line [0-9]*: not plain SDC)

clean-handoff:
	rm -rf $(HANDOFF)
