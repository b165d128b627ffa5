# FLAT TIMING
# The routed top with the routed slice netlist in all eight copies, each
# copy with the slice's parasitics, both extracted as sign-off extracts
# them. One layout session for each mode and corner times it and measures
# the trees, and the check fails on negative slack, an unannotated net or
# an insertion or skew over the top's targets.
# It runs once more with one slice's parasitics left out and once with one
# slice's clock made late, and must fail there.
.PHONY: flat-timing-top

# FLAT_TOP names the routed top's folder; a metal change of it sets its own.
FLAT ?= $(TOP)/flat
FLAT_TOP ?= $(TOP_ECO)
FLAT_CORNERS := ss tt ff
FLAT_MODES := func shift capture mbist
FLAT_TOP_SPEF := $(FLAT_TOP)/ise_top.spef
FLAT_SLICE_SPEF := $(SLICE_ECO)/ise_slice.spef
FLAT_INPUTS := $(FLAT_TOP)/ise_top.v $(FLAT_TOP_SPEF) $(SLICE_ECO)/ise_slice.v $(FLAT_SLICE_SPEF)
FLAT_SCRIPTS := flow/ise_top/flat_timing.tcl flow/ise_top/timing.tcl flow/lib/clock.tcl $(FLOW_LIB) tools/tools.mk \
    tools/layout.tcl $(TOP_SDC_FILES) $(SLICE_SDC_FILES)
FLAT_SESSION_LIMIT_S := 1800
FLAT_SPOILT_SPEF := u_slice5
FLAT_SPOILT_LATENCY := u_slice2 200

flat_session = FLOW_THREADS=$(THREADS) FLOW_CORNER=$(1) FLOW_MODE=$(2) FLOW_OUT=$(3) \
    FLOW_TOP_NETLIST=$(FLAT_TOP)/ise_top.v FLOW_TOP_SPEF=$(FLAT_TOP_SPEF) \
    FLOW_SLICE_NETLIST=$(SLICE_ECO)/ise_slice.v FLOW_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
    FLOW_TOP_SDC_DIR=constraints/ise_top FLOW_SLICE_SDC_DIR=constraints/ise_slice $(4) \
    timeout $(FLAT_SESSION_LIMIT_S) /usr/bin/time -v -o $(3)/$(2).time $(call layout_command,$(3),$(2),flow/ise_top/flat_timing.tcl) > /dev/null \
    || { tail -20 $(3)/$(2).log; exit 1; }

flat_check = $(PYTHON) scripts/flat_timing_check.py --corner $(1) --folder $(2) $(foreach mode,$(3),--mode $(mode)) \
    --max-insertion-ps $(TOP_MAX_INSERTION_PS) --max-divided-insertion-ps $(TOP_MAX_DIVIDED_INSERTION_PS) \
    --max-skew-ps $(TOP_MAX_SKEW_PS) --json $(4)

define flat_corner_sessions
$(FLAT)/$(1)/sessions.done: $(FLAT_INPUTS) $(FLAT_SCRIPTS)
	@echo "flat timing: ise_top at $(1)"
	@rm -rf $(FLAT)/$(1)
	@mkdir -p $(FLAT)/$(1)
	@$(foreach mode,$(FLAT_MODES),$(call flat_session,$(1),$(mode),$(FLAT)/$(1));)
	@touch $$@

endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_corner_sessions,$(corner))))

# SPOILT RUNS
# Each must fail for its own cause, whatever else the design misses.
define flat_spoilt_run
$(FLAT)/spoilt_$(1)/result.txt: $(FLAT_INPUTS) $(FLAT_SCRIPTS) scripts/flat_timing_check.py
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@$(call flat_session,ss,func,$$(@D),FLOW_SPOIL="$(1) $(2)")
	@if $(call flat_check,ss,$$(@D),func,$$(@D)/flat_ss.json) > $$(@D)/check.txt; then \
	    echo "flat timing: passed with $(1) spoilt at $(2)"; exit 1; fi
	@grep -h "$(3)" $$(@D)/check.txt > $$@ \
	    || { echo "flat timing: failed with $(1) spoilt for another cause"; cat $$(@D)/check.txt; exit 1; }
	@echo "flat timing: failed as it must with $(1) spoilt at $(2)"

endef
flat_spef_miss := loaded drivers without parasitics (first $(FLAT_SPOILT_SPEF)/
flat_latency_miss := core_insertion_ps .* (latest flop in $(firstword $(FLAT_SPOILT_LATENCY)))
$(eval $(call flat_spoilt_run,spef,$(FLAT_SPOILT_SPEF),$$(flat_spef_miss)))
$(eval $(call flat_spoilt_run,latency,$(FLAT_SPOILT_LATENCY),$$(flat_latency_miss)))

FLAT_SPOILT := $(FLAT)/spoilt_spef/result.txt $(FLAT)/spoilt_latency/result.txt

# Every corner is judged before the target fails.
flat-timing-top: $(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(corner)/sessions.done) $(FLAT_SPOILT) \
        scripts/flat_timing_check.py
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(call flat_check,$(corner),$(FLAT)/$(corner),$(FLAT_MODES),$(FLAT)/flat_$(corner).json) || status=1;) \
	exit $$status
