# ECO STAGE
# Included by the Makefile after the top's rules. The stage takes a level's
# routed database and its extraction and hands on a database, DEF, netlist,
# SPEF and GDS of its own. A sweep times every mode at every corner in a
# session of its own. Where the sweep misses a target, a repair sweep runs
# the same sessions in the same order, each mending what its own mode and
# corner still miss, and a further sweep times the result. A level that
# meets every target in the first sweep is handed on unchanged.
.PHONY: eco-slice eco-top

ECO_MODES := func shift capture mbist
ECO_CORNERS := ss ff tt
ECO_SCENES := $(foreach corner,$(ECO_CORNERS),$(foreach mode,$(ECO_MODES),$(mode)_$(corner)))
ECO_REPAIR_SWEEPS := 2
ECO_SESSION_LIMIT_S := 1800
# The stage's timing reads up to 1.0 ps of setup better than sign-off's on
# the same extraction. Hold at the top's RE inputs read 2.4 ps better,
# because the two timers took the input budgets from different reference
# registers (run SP5), so the hold target keeps 3 ps.
ECO_SETUP_TARGET_PS ?= 2
ECO_HOLD_TARGET_PS ?= 3
ECO_LIB := flow/lib/eco.tcl flow/lib/clock.tcl flow/lib/vt.tcl tools/layout.tcl $(EXTRACT_SCRIPTS)
ECO_SETTINGS = $(TOOL_VERSIONS) $(FLOW_DONT_USE) targets $(ECO_SETUP_TARGET_PS) $(ECO_HOLD_TARGET_PS) \
    sweeps $(ECO_REPAIR_SWEEPS)
SLICE_ECO ?= $(SLICE)/eco
TOP_ECO ?= $(TOP)/eco

# One sweep or repair sweep after another, until a sweep meets every target
# or the repair sweeps run out. Each database that a repair writes is
# extracted before the next session reads it, and the last one is copied
# out with its extraction. The arguments: the design, the folder, the routed
# files without their extension, their extraction, the script, what the
# level adds to the settings of the layout sessions and of the extraction,
# and the number of repair sweeps where it is not ECO_REPAIR_SWEEPS.
define eco_run
	@rm -rf $(2)/work $(2)/eco.json $(foreach kind,odb def v spef,$(2)/$(1).$(kind))
	@mkdir -p $(2)/work
	@session() { \
	    FLOW_THREADS=$(THREADS) FLOW_DONT_USE="$(FLOW_DONT_USE)" FLOW_OUT=$$1 FLOW_ECO_STEP=$$2 \
	    FLOW_MODE=$${3%_*} FLOW_CORNER=$${3##*_} FLOW_ECO_REPORT=$$4 FLOW_ECO_REPAIR=$$5 FLOW_ECO_NEXT=$$6 \
	    FLOW_ECO_DB=$$database FLOW_ECO_SPEF=$$parasitics FLOW_ECO_SCENES="$(ECO_SCENES)" \
	    FLOW_ECO_SWEEPS="$$sweeps" FLOW_ECO_REPAIRS="$$repairs" FLOW_ECO_VERDICT=$(2)/work/verdict.txt \
	    FLOW_SETUP_TARGET_PS=$(ECO_SETUP_TARGET_PS) FLOW_HOLD_TARGET_PS=$(ECO_HOLD_TARGET_PS) \
	    FLOW_MAX_HOLD_AREA_PCT=$(VT_MAX_HOLD_AREA_PCT) FLOW_MAX_SLVT_PCT=$(VT_MAX_SLVT_PCT) $(6) \
	    timeout $(ECO_SESSION_LIMIT_S) $(call layout_command,$$1,$$3,$(5)) > /dev/null \
	    || { tail -30 $$1/$$3.log; echo "eco: $(1): session $$3 failed or ran out of time"; exit 1; }; \
	}; \
	extract() { \
	    FLOW_ROUTED_DEF=$$1.def FLOW_SPEF=$$1.spef PLATFORM_DIR=$(PLATFORM_DIR) $(7) \
	    timeout $(ECO_SESSION_LIMIT_S) openroad -threads $(THREADS) -no_splash -exit flow/lib/extract.tcl \
	    > $$1.extract.log 2>&1 || { tail -20 $$1.extract.log; echo "eco: $(1): extraction of $$1.def failed"; exit 1; }; \
	}; \
	database=$(3); parasitics=$(4); sweeps=""; repairs=""; round=0; \
	while :; do \
	    folder=$(2)/work/sweep$$round; \
	    mkdir -p $$folder; \
	    for scene in $(ECO_SCENES); do session $$folder scene $$scene $$folder/$$scene.json 0 none; done; \
	    sweeps="$$sweeps $$folder"; \
	    rm -f $(2)/work/verdict.txt; \
	    session $(2)/work summary summary_$$round $(2)/eco.json 0 none; \
	    grep -h "^eco: $(1)" $(2)/work/summary_$$round.log; \
	    case "$$(cat $(2)/work/verdict.txt)" in \
	        met) break ;; \
	        missed) ;; \
	        *) echo "eco: $(1): the summary gave no verdict"; exit 1 ;; \
	    esac; \
	    round=$$((round + 1)); \
	    if [ $$round -gt $(or $(8),$(ECO_REPAIR_SWEEPS)) ]; then \
	        echo "eco: $(1): targets missed after $(or $(8),$(ECO_REPAIR_SWEEPS)) repair sweeps"; exit 1; \
	    fi; \
	    folder=$(2)/work/repair$$round; \
	    mkdir -p $$folder; \
	    for scene in $(ECO_SCENES); do \
	        session $$folder scene $$scene $$folder/$$scene.json 1 $$folder/$$scene; \
	        if [ -f $$folder/$$scene.odb ]; then \
	            extract $$folder/$$scene; \
	            database=$$folder/$$scene; parasitics=$$folder/$$scene.spef; repairs="$$repairs $$folder/$$scene.json"; \
	        fi; \
	    done; \
	done; \
	for kind in odb def v; do cp $$database.$$kind $(2)/$(1).$$kind || exit 1; done; \
	cp $$parasitics $(2)/$(1).spef || exit 1; \
	rm -f $(foreach kind,odb def v spef,$(2)/work/repair*/*.$(kind))
endef

# SLICE
SLICE_ECO_OUT ?= $(foreach kind,odb def v spef,$(SLICE_ECO)/ise_slice.$(kind))

$(SLICE_ECO)/inputs.sha: $(SLICE_ROUTED) $(SLICE_SPEF) FORCE
	$(call stamp,$(SLICE_ROUTED) $(SLICE_SPEF) $(SLICE_SDC_FILES) $(SLICE_SETUP) $(ECO_LIB) flow/ise_slice/eco.tcl \
	    flow/eco.mk,$(ECO_SETTINGS))

$(SLICE_ECO_OUT) $(SLICE_ECO)/eco.json &: $(SLICE_ECO)/inputs.sha
	@echo "eco: ise_slice"
	$(call eco_run,ise_slice,$(SLICE_ECO),$(SLICE)/route/ise_slice,$(SLICE_SPEF),flow/ise_slice/eco.tcl,,)

$(SLICE_ECO)/ise_slice.gds: $(SLICE_ECO)/ise_slice.def scripts/merge_gds.py
	@echo "gds: ise_slice after the ECO"
	@$(call merge_gds,$<,ise_slice,$@) > $(SLICE_ECO)/gds.log 2>&1 || { cat $(SLICE_ECO)/gds.log; exit 1; }
	@grep -h "^merge_gds:" $(SLICE_ECO)/gds.log

eco-slice: $(SLICE_ECO_OUT) $(SLICE_ECO)/ise_slice.gds

# TOP
# The top reads the slice through its views, and its GDS takes the slice's
# GDS from the slice's ECO.
TOP_ECO_OUT ?= $(foreach kind,odb def v spef,$(TOP_ECO)/ise_top.$(kind))
top_eco_views = SLICE_LEF=$(SLICE_LEF_VIEW) SLICE_LIB_SS=$(SLICE_LIB_VIEW_SS) SLICE_LIB_FF=$(SLICE_LIB_VIEW_FF) \
    SLICE_LIB_TT=$(SLICE_LIB_VIEW_TT)

$(TOP_ECO)/inputs.sha: $(TOP_ROUTED) $(TOP_SPEF) $(TOP_SLICE_VIEWS) $(SLICE_LIB_VIEW_TT) FORCE
	$(call stamp,$(TOP_ROUTED) $(TOP_SPEF) $(TOP_SDC_FILES) $(TOP_SETUP) $(ECO_LIB) $(TOP_SLICE_VIEWS) \
	    $(SLICE_LIB_VIEW_TT) flow/ise_top/eco.tcl flow/eco.mk,$(ECO_SETTINGS))

$(TOP_ECO_OUT) $(TOP_ECO)/eco.json &: $(TOP_ECO)/inputs.sha
	@echo "eco: ise_top"
	$(call eco_run,ise_top,$(TOP_ECO),$(TOP)/route/ise_top,$(TOP_SPEF),flow/ise_top/eco.tcl,$(top_eco_views),\
	    FLOW_BLOCK_LEFS=$(SLICE_LEF_VIEW))

$(TOP_ECO)/ise_top.gds: $(TOP_ECO)/ise_top.def $(SLICE_ECO)/ise_slice.gds $(SLICE_LEF_VIEW) scripts/merge_gds.py
	@echo "gds: ise_top after the ECO"
	@rm -f $@
	@$(call merge_gds,$<,ise_top,$@) --lef $(SLICE_LEF_VIEW) --block ise_slice=$(SLICE_ECO)/ise_slice.gds \
	    > $(TOP_ECO)/gds.log 2>&1 || { cat $(TOP_ECO)/gds.log; exit 1; }
	@grep -h "^merge_gds:" $(TOP_ECO)/gds.log

eco-top: $(TOP_ECO_OUT) $(TOP_ECO)/ise_top.gds
