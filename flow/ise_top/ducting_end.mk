# DUCTING END ECO
# Included by the Makefile after the top's rules and the ECO stage. Release
# 1.2 adds the ducting end word to the collector as a metal-only change of
# release 1.1's routed top. The RTL, bench, model and case files of 1.1 stay
# as they are. The patches in eco/ducting_end/ are applied to a copy of them,
# and the copy is synthesized as the change's reference netlist.
.PHONY: ducting-end-src synth-ducting-end

DUCT := build/ise_top_ducting_end
DUCT_SRC := $(DUCT)/src
DUCT_PATCHES := $(sort $(wildcard eco/ducting_end/*.patch))
DUCT_COPIED := $(sort $(wildcard rtl/* tb/* model/*.py) $(shell find tests/cases -type f 2>/dev/null))
DUCT_RTL_FILES := $(patsubst rtl/%,$(DUCT_SRC)/rtl/%,$(RTL_FILES))

# PATCHED COPY
$(DUCT_SRC)/inputs.sha: FORCE
	$(call stamp,$(DUCT_COPIED) $(DUCT_PATCHES),copy)

$(DUCT_SRC)/patched.txt: $(DUCT_SRC)/inputs.sha
	@echo "patch: ducting end"
	@rm -rf $(DUCT_SRC)/rtl $(DUCT_SRC)/tb $(DUCT_SRC)/model $(DUCT_SRC)/tests $@
	@mkdir -p $(DUCT_SRC)/tests
	@cp -r rtl tb model $(DUCT_SRC)/
	@cp -r tests/cases $(DUCT_SRC)/tests/
	@for patch in $(DUCT_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -s -d $(DUCT_SRC) < $$patch || { echo "patch: $$patch does not apply"; exit 1; }; \
	    echo "$$patch $$(sha256sum < $$patch | cut -c1-16)" >> $@.new; \
	done
	@mv $@.new $@
	@cat $@

ducting-end-src: $(DUCT_SRC)/patched.txt

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the top's own synthesis.
DUCT_NETLIST := $(DUCT)/synth/ise_top.v

$(DUCT)/synth/inputs.sha: $(DUCT_SRC)/patched.txt $(SLICE_VIEWS) FORCE
	$(call stamp,$(DUCT_RTL_FILES) $(TOP_SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(PLATFORM_LIBS_SS) \
	    $(PLATFORM_MACRO_LIBS) $(SLICE_LEF_VIEW) $(SLICE_LIB_VIEW_SS),$(TOOL_VERSIONS) $(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(DUCT_NETLIST) $(DUCT)/synth/counts.txt &: $(DUCT)/synth/inputs.sha
	@echo "synth: ise_top with the ducting end"
	@rm -rf $(DUCT)/synth/stages $(DUCT_NETLIST) $(DUCT)/synth/counts.txt
	@SYNTH_TOP=ise_top SYNTH_OUT=$(DUCT)/synth SYNTH_THREADS=$(THREADS) \
	    SYNTH_LIBS="$(PLATFORM_LIBS_SS) $(PLATFORM_MACRO_LIBS) $(SLICE_LIB_VIEW_SS)" \
	    SYNTH_LEFS="$(PLATFORM_LEFS) $(SLICE_LEF_VIEW)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	    SYNTH_RTL="$(DUCT_RTL_FILES)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	    $(call synth_command,$(DUCT)/synth) > $(DUCT)/synth/synth.log 2>&1 \
	    || { tail -20 $(DUCT)/synth/synth.log; exit 1; }
	@$(call synth_summary,$(DUCT)/synth/synth.log)
	@cat $(DUCT)/synth/counts.txt

synth-ducting-end: $(DUCT_NETLIST)

# METAL CHANGE
# The stage wires spare cells into release 1.1's routed top after its
# timing ECO, routes the changed nets again and leaves every cell where it
# was. Its extraction then gives the timing sweep its parasitics.
DUCT_EDIT := $(DUCT)/edit
DUCT_EDIT_OUT := $(foreach kind,odb def v,$(DUCT_EDIT)/ise_top.$(kind))

$(DUCT_EDIT)/inputs.sha: $(TOP_ECO)/ise_top.odb FORCE
	$(call stamp,$(TOP_ECO)/ise_top.odb $(TOP_SETUP) flow/ise_top/ducting_end.tcl,$(TOOL_VERSIONS))

$(DUCT_EDIT_OUT) $(DUCT_EDIT)/ducting_end.json $(DUCT_EDIT)/nets_rerouted.txt $(DUCT_EDIT)/spares_used.csv \
        $(DUCT_EDIT)/registers.txt &: \
        $(DUCT_EDIT)/inputs.sha
	@echo "metal change: ise_top ducting end"
	@rm -rf $(DUCT_EDIT)/ise_top.* $(DUCT_EDIT)/ducting_end.json $(DUCT_EDIT)/nets_rerouted.txt $(DUCT_EDIT)/spares_used.csv \
	    $(DUCT_EDIT)/registers.txt
	@mkdir -p $(DUCT_EDIT)
	@FLOW_THREADS=$(THREADS) FLOW_OUT=$(DUCT_EDIT) FLOW_BASE_DB=$(TOP_ECO)/ise_top.odb \
	    $(call layout_command,$(DUCT_EDIT),ducting_end,flow/ise_top/ducting_end.tcl) > /dev/null \
	    || { tail -30 $(DUCT_EDIT)/ducting_end.log; exit 1; }
	@grep -h "^ducting end:" $(DUCT_EDIT)/ducting_end.log | tail -1

metal-ducting-end: $(DUCT_EDIT_OUT)
.PHONY: metal-ducting-end

$(DUCT_EDIT)/ise_top.spef: $(DUCT_EDIT)/ise_top.def $(SLICE_LEF_VIEW) $(EXTRACT_SCRIPTS)
	@echo "extract: ise_top ducting end"
	$(call extract_command,$<,$@,FLOW_BLOCK_LEFS=$(SLICE_LEF_VIEW))

# TIMING OF THE CHANGE
# The ECO stage's sweep times the changed top in every mode and corner. It
# may not repair, since a repair would add or move cells: a miss stops the
# build. The timed top is the top's stage ducting_end, beside its eco stage,
# so that the own checks take it by its stage name.
DUCT_METAL := $(TOP)/ducting_end
DUCT_METAL_OUT := $(foreach kind,odb def v spef,$(DUCT_METAL)/ise_top.$(kind))

$(DUCT_METAL)/inputs.sha: $(DUCT_EDIT_OUT) $(DUCT_EDIT)/ise_top.spef $(TOP_SLICE_VIEWS) $(SLICE_LIB_VIEW_TT) FORCE
	$(call stamp,$(DUCT_EDIT_OUT) $(DUCT_EDIT)/ise_top.spef $(TOP_SDC_FILES) $(TOP_SETUP) $(ECO_LIB) \
	    $(TOP_SLICE_VIEWS) $(SLICE_LIB_VIEW_TT) flow/ise_top/eco.tcl flow/eco.mk,$(ECO_SETTINGS) no repair sweep)

$(DUCT_METAL_OUT) $(DUCT_METAL)/eco.json &: $(DUCT_METAL)/inputs.sha
	@echo "eco timing: ise_top ducting end"
	$(call eco_run,ise_top,$(DUCT_METAL),$(DUCT_EDIT)/ise_top,$(DUCT_EDIT)/ise_top.spef,flow/ise_top/eco.tcl,\
	    $(top_eco_views),FLOW_BLOCK_LEFS=$(SLICE_LEF_VIEW),0)

$(DUCT_METAL)/ise_top.gds: $(DUCT_METAL)/ise_top.def $(SLICE_ECO)/ise_slice.gds $(SLICE_LEF_VIEW) scripts/merge_gds.py
	@echo "gds: ise_top ducting end"
	@rm -f $@
	@$(call merge_gds,$<,ise_top,$@) --lef $(SLICE_LEF_VIEW) --block ise_slice=$(SLICE_ECO)/ise_slice.gds \
	    > $(DUCT_METAL)/gds.log 2>&1 || { cat $(DUCT_METAL)/gds.log; exit 1; }
	@grep -h "^merge_gds:" $(DUCT_METAL)/gds.log

gds-ducting-end: $(DUCT_METAL_OUT) $(DUCT_METAL)/ise_top.gds
.PHONY: gds-ducting-end

# OWN CHECKS OF THE CHANGED TOP
# The top's own checks run on the changed top when make is given these
# settings: its stage, its patched RTL and bench, and folders of its own.
# The slice enters from its ECO stage. The chains, clock trees and slices
# are those of release 1.1, so every check keeps its limits and spoilt
# runs.
DUCT_TB_FILES := $(patsubst tb/%,$(DUCT_SRC)/tb/%,$(wildcard tb/ise_top*))
DUCT_CHECK_SETTINGS = OWN=$(DUCT)/owncheck SCAN_SLICE_STAGE=eco SCAN_TOP_STAGE=ducting_end \
    BIST_SLICE_STAGE=eco BIST_TOP_STAGE=ducting_end VT_SLICE_STAGE=eco VT_TOP_STAGE=ducting_end \
    BENCH_XSIM_SLICE_STAGE=eco BENCH_XSIM_TOP_STAGE=ducting_end \
    BENCH_XSIM_DESIGN=designs/ise_top_ducting_end.json BENCH_XSIM_FILES="$(DUCT_TB_FILES) $(DUCT_RTL_FILES)" \
    XSIM_RTL="$(DUCT_RTL_FILES)" FLAT=$(DUCT)/flat FLAT_TOP=$(DUCT_METAL) \
    TOP_CLOCK_DB=$(DUCT_METAL)/ise_top.odb TOP_CLOCK_OUT=$(DUCT)/clock \
    TOP_PROOF_OUT=$(DUCT) TOP_PROOF_ROUTED=$(DUCT_METAL)/ise_top.v TOP_PROOF_RTL="$(DUCT_RTL_FILES)" \
    TOP_PROOF_SYNTH=$(DUCT)/synth TOP_PROOF_NAMES=$(DUCT_EDIT)/registers.txt \
    HANDOFF_STAGE=ducting_end HANDOFF_SLICE_STAGE=eco

# The own checks on the changed top, by hand: make ducting-end-check-TARGET
# runs TARGET with these settings, and ducting-end-checks runs them all.
ducting-end-check-%:
	@$(MAKE) --no-print-directory THREADS=$(THREADS) $(DUCT_CHECK_SETTINGS) $*

.PHONY: ducting-end-checks
ducting-end-checks:
	@$(MAKE) --no-print-directory THREADS=$(THREADS) $(DUCT_CHECK_SETTINGS) check-scan-top \
	    selftest-scan-shift-top selftest-bist-netlist own-checks check-bench-xsim-netlist \
	    clock-report-top equivalence-route-top flat-timing-top check-formal-ducting-end

# FLAG PROOF
# The ducting end flag is loaded in every cycle. The proof shows that a word
# reads the value of its own look-up. The harness names the collector's
# state codes, so their order is compared with the patched RTL first.
DUCT_FORMAL := $(DUCT)/formal
DUCT_FORMAL_INPUTS := tests/formal/ducting_end.sby tests/formal/ducting_end.sv $(DUCT_SRC)/patched.txt
DUCT_STATE_ORDER := IDLE LOOKUP UPDATE SEARCH AGEING

$(DUCT_FORMAL)/ducting_end.txt: $(DUCT_FORMAL_INPUTS)
	@echo "formal: ducting end flag"
	@mkdir -p $(@D)
	@sed -n '/typedef enum/,/} state_t;/p' $(DUCT_SRC)/rtl/ise_collector.sv | grep -o '[A-Z][A-Z]*' | grep -v '^A$$' \
	    | tr '\n' ' ' | sed 's/ $$//' > $(@D)/state_order.txt
	@test "$$(cat $(@D)/state_order.txt)" = "$(DUCT_STATE_ORDER)" \
	    || { echo "formal: collector states are '$$(cat $(@D)/state_order.txt)', the harness takes '$(DUCT_STATE_ORDER)'"; exit 1; }
	$(call formal_tasks,ducting_end,$(DUCT_FORMAL),a_flag_read)

check-formal-ducting-end: $(DUCT_FORMAL)/ducting_end.txt
.PHONY: check-formal-ducting-end

# PICTURE OF THE CHANGE
# The region around every changed net, with those nets highlighted.
DUCT_IMAGE := $(DUCT)/ducting_end.png

$(DUCT_IMAGE): $(DUCT_METAL)/ise_top.def $(DUCT_EDIT)/nets_rerouted.txt flow/ise_top/ducting_end_image.tcl
	@echo "image: ise_top ducting end"
	@rm -f $@
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_BLOCK_LEFS=$(SLICE_LEF_VIEW) FLOW_NETS=$(DUCT_EDIT)/nets_rerouted.txt \
	    FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=560 timeout $(IMAGE_TIMEOUT_S) openroad -gui -no_settings -no_splash -threads 1 \
	    -exit flow/ise_top/ducting_end_image.tcl > $(DUCT)/image.log 2>&1 || { tail -20 $(DUCT)/image.log; exit 1; }
	@grep -h "^image:" $(DUCT)/image.log
	@test -s $@
	@size=$$(($$(stat -c %s $@) / 1024)); [ $$size -le $(IMAGE_MAX_KB) ] \
	    || { echo "image: $@ is $$size KB, over $(IMAGE_MAX_KB) KB"; exit 1; }

image-ducting-end: $(DUCT_IMAGE)
.PHONY: image-ducting-end

# DRC WINDOWS OF THE CHANGE
# The windows that hold the rerouted wires, and which of the changed top's
# drc draws checked each: sign-off's own and those of DUCT_DRC_SEEDS, each
# run in a folder of its own. It fails while any window is left unchecked.
DUCT_DRC_SEEDS ?=
DUCT_DRC := $(DUCT)/drc
.PHONY: ducting-end-drc-windows

ducting-end-drc-windows: $(DUCT_METAL)/ise_top.def $(TOP_ECO)/ise_top.def $(DUCT_EDIT)/nets_rerouted.txt scripts/eco_drc_windows.py
	@mkdir -p $(DUCT_DRC)
	@$(foreach seed,$(DUCT_DRC_SEEDS),\
	    echo "drc draw: ise_top ducting end seed $(seed)"; \
	    signoff run signoff/ise_top_ducting_end.toml --only drc --seed $(seed) -j $(THREADS) \
	        --out $(DUCT_DRC)/seed_$(seed) > $(DUCT_DRC)/seed_$(seed).log 2>&1; tail -n 1 $(DUCT_DRC)/seed_$(seed).log;)
	@$(PYTHON) scripts/eco_drc_windows.py --def $(DUCT_METAL)/ise_top.def --start $(TOP_ECO)/ise_top.def \
	    --nets $(DUCT_EDIT)/nets_rerouted.txt \
	    --draw default:build/signoff/ise_top $(foreach seed,$(DUCT_DRC_SEEDS),--draw $(seed):$(DUCT_DRC)/seed_$(seed)) \
	    --csv $(DUCT_DRC)/windows.csv
