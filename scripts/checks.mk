# OWN CHECKS
# Checks of the targets that sign-off does not measure. Each runs once more
# on a spoilt input and must fail there: an output held unknown, a design
# with too many SLVT or hold cells. The netlist simulations have self-test
# targets of their own, below.
.PHONY: check-reset-xsim check-bist-netlist check-vt-share-slice check-vt-share-top check-vt-share own-checks

OWN := build/owncheck
OWN_SIM_THREADS := 2
OWN_MODELS := tests/bist/fakeram_model.sv tests/bist/clock_gate_model.sv

# CELL MODELS
# Function is the same at every corner, so the typical views serve.
$(OWN)/cell_models.v: $(PLATFORM_LIBS_TT) tools/tools.mk
	$(if $(value cell_models_command),,$(error tools/tools.mk gives no cell_models_command))
	@mkdir -p $(@D)
	@$(call cell_models_command,$(PLATFORM_LIBS_TT),$@) > $(OWN)/cell_models.log 2>&1 \
	    || { tail -20 $(OWN)/cell_models.log; exit 1; }

# RESET SIMULATION
# The top RTL from an unknown state, with the resets released in every
# order.
XSIM_ORDERS := core,axil,tap core,tap,axil axil,core,tap axil,tap,core tap,core,axil tap,axil,core
XSIM_FORCED := rpt_tvalid
XSIM_BENCH := tests/xsim/ise_top_xsim_tb.sv

# XSIM_RTL names the RTL; a functional change of the top sets its own.
XSIM_RTL ?= $(RTL_FILES)
reset_xsim = $(PYTHON) scripts/reset_xsim.py $(foreach file,$(XSIM_RTL),--rtl $(file)) --design-top ise_top \
    --testbench $(XSIM_BENCH) --bench-top ise_top_xsim_tb $(foreach model,$(OWN_MODELS),--model $(model)) \
    --cell-models $(OWN)/cell_models.v --simulator '$(XSIM_COMMAND)'

$(OWN)/xsim/result.txt: $(XSIM_RTL) $(wildcard rtl/*.svh) $(XSIM_BENCH) $(OWN_MODELS) $(OWN)/cell_models.v scripts/reset_xsim.py
	@echo "reset xsim: ise_top"
	@mkdir -p $(@D)
	@$(reset_xsim) $(foreach order,$(XSIM_ORDERS),--order $(order)) --work $(@D)/run > $@ || { cat $@; exit 1; }
	@$(reset_xsim) --order $(firstword $(XSIM_ORDERS)) --force-x $(XSIM_FORCED) --work $(@D)/forced \
	    > $(@D)/forced.txt || { cat $(@D)/forced.txt; exit 1; }
	@grep -h "^reset xsim: order" $@
	@tail -1 $@
	@tail -1 $(@D)/forced.txt

check-reset-xsim: $(OWN)/xsim/result.txt

# BIST ON THE NETLISTS
# The top's netlist with the slice's netlist in every slice, from three
# random starts and from all ones. START is raised twice through the TAP,
# and every word of all 64 macros must take March C- both times.
BIST_SLICE_STAGE ?= route
BIST_TOP_STAGE ?= route
BIST_SEEDS := 1 2 3
BIST_BENCH := tests/cases/netlist/ise_top_bist_tb.sv
BIST_MODELS := tests/cases/netlist/fakeram_march_model.sv tests/bist/clock_gate_model.sv
BIST = $(OWN)/bist/$(BIST_TOP_STAGE)_$(BIST_SLICE_STAGE)
BIST_TOP_NETLIST = $(TOP)/$(BIST_TOP_STAGE)/ise_top.v
BIST_SLICE_NETLIST = $(SLICE)/$(BIST_SLICE_STAGE)/ise_slice.v
BIST_INPUTS = $(BIST_TOP_NETLIST) $(BIST_SLICE_NETLIST) $(BIST_BENCH) $(BIST_MODELS) $(OWN)/cell_models.v \
    scripts/bist_netlist_sim.py

bist_netlist = $(PYTHON) scripts/bist_netlist_sim.py --netlist $(BIST_TOP_NETLIST) \
    --block-netlist $(BIST_SLICE_NETLIST) --cell-models $(OWN)/cell_models.v \
    $(foreach model,$(BIST_MODELS),--model $(model)) --testbench $(BIST_BENCH) --bench-top ise_top_bist_tb \
    --build-command '$(NETLIST_SIM_BUILD)' --threads $(OWN_SIM_THREADS) \
    $(foreach seed,$(BIST_SEEDS),--start 'random$(seed)=$(call netlist_sim_random_start,$(seed))') \
    --start 'ones=$(NETLIST_SIM_ONES_START)'

$(BIST)/result.txt: $(BIST_INPUTS)
	@echo "bist netlist: ise_top $(BIST_TOP_STAGE), ise_slice $(BIST_SLICE_STAGE)"
	@mkdir -p $(@D)
	@$(bist_netlist) --work $(@D)/run > $@ || { cat $@; exit 1; }
	@cat $@

check-bist-netlist: $(BIST)/result.txt

# SELF-TESTS OF THE NETLIST SIMULATIONS
# Each run simulates a spoilt copy of one input and passes only when the
# simulation then fails on exactly the chains or the macro that the spoilt
# part serves: one scan input tied low in a level's own part of a chain,
# one tied low between two slices, two swapped, and one bit of one macro
# word held. The macro is one whose cell and macro numbers differ, so that
# the status read shows the order of the FAIL bits. At the top, one more
# copy drives the reset of a TAP flop from a scan flop, where every chain
# must still shift and a TAP run must fail.
.PHONY: selftest-scan-shift-slice selftest-scan-shift-top selftest-bist-netlist selftest-netlist-sims

SELFTEST_SLICE_SPOILS := break-link:3 swap-links:5
SELFTEST_TOP_SPOILS := break-link:3 break-block-link:4 swap-links:6 feed-tap:4
BIST_STUCK := u_slice6.u_bank1.u_ram64.u_macro:173:41:0

selftest_name = $(firstword $(subst :, ,$(1)))

# Each spoilt run writes its own report, and the last lines of all of them
# make the target's file.
define selftest_scan_shift
	@$(foreach spoil,$(2),$(1) --work $(3)/selftest_$(call selftest_name,$(spoil)) --$(subst :, ,$(spoil)) \
	    > $(3)/selftest_$(call selftest_name,$(spoil)).txt \
	    || { cat $(3)/selftest_$(call selftest_name,$(spoil)).txt; exit 1; };)
	@tail -q -n 2 $(foreach spoil,$(2),$(3)/selftest_$(call selftest_name,$(spoil)).txt) > $@
	@cat $@
endef

$(SCAN_SLICE)/selftest.txt: $(SCAN_SLICE)/chains.json $(SCAN)/cell_models.v scripts/scan_shift_sim.py $(SCAN_BENCH)
	@echo "scan shift self-test: ise_slice, $(SCAN_SLICE_STAGE)"
	$(call selftest_scan_shift,$(scan_shift_slice),$(SELFTEST_SLICE_SPOILS),$(SCAN_SLICE))

$(SCAN_TOP)/selftest.txt: $(SCAN_TOP)/chains.json $(SCAN_SLICE_NETLIST) $(SCAN)/cell_models.v \
        scripts/scan_shift_sim.py $(SCAN_TOP_BENCH)
	@echo "scan shift self-test: ise_top, $(SCAN_TOP_STAGE)"
	$(call selftest_scan_shift,$(scan_shift_top),$(SELFTEST_TOP_SPOILS),$(SCAN_TOP))

$(BIST)/selftest.txt: $(BIST_INPUTS)
	@echo "bist netlist self-test: ise_top $(BIST_TOP_STAGE), ise_slice $(BIST_SLICE_STAGE)"
	@mkdir -p $(@D)
	@$(bist_netlist) --stuck $(BIST_STUCK) --work $(@D)/stuck > $(@D)/stuck.txt || { cat $(@D)/stuck.txt; exit 1; }
	@tail -n 5 $(@D)/stuck.txt > $@
	@cat $@

selftest-scan-shift-slice: $(SCAN_SLICE)/selftest.txt
selftest-scan-shift-top: $(SCAN_TOP)/selftest.txt
selftest-bist-netlist: $(BIST)/selftest.txt
selftest-netlist-sims: selftest-scan-shift-slice selftest-scan-shift-top selftest-bist-netlist

# THRESHOLD VOLTAGE AND HOLD CELLS
# The specification's caps, on the DEF of the last stage of each level.
VT_MAX_SLVT_PCT := 32
VT_MAX_HOLD_AREA_PCT := 7
VT_SLICE_STAGE ?= route
VT_TOP_STAGE ?= place
VT_SLICE_DEF = $(SLICE)/$(VT_SLICE_STAGE)/ise_slice.def
VT_TOP_DEF = $(TOP)/$(VT_TOP_STAGE)/ise_top.def

vt_share = $(PYTHON) scripts/vt_share.py --def $(1) $(foreach lef,$(2),--lef $(lef)) \
    --max-slvt-pct $(VT_MAX_SLVT_PCT) --max-hold-area-pct $(VT_MAX_HOLD_AREA_PCT)

define vt_share_check
	@mkdir -p $(@D)
	@$(call vt_share,$(1),$(2)) > $@ || { cat $@; exit 1; }
	@$(call vt_share,$(1),$(2)) --spoil slvt > $(basename $@)_slvt.txt || { cat $(basename $@)_slvt.txt; exit 1; }
	@$(call vt_share,$(1),$(2)) --spoil hold > $(basename $@)_hold.txt || { cat $(basename $@)_hold.txt; exit 1; }
	@cat $@
	@tail -1 $(basename $@)_slvt.txt
	@tail -1 $(basename $@)_hold.txt
endef

$(OWN)/vt/ise_slice_$(VT_SLICE_STAGE).txt: $(VT_SLICE_DEF) scripts/vt_share.py
	$(call vt_share_check,$(VT_SLICE_DEF),$(PLATFORM_LEFS))

$(OWN)/vt/ise_top_$(VT_TOP_STAGE).txt: $(VT_TOP_DEF) $(SLICE_LEF_VIEW) scripts/vt_share.py
	$(call vt_share_check,$(VT_TOP_DEF),$(PLATFORM_LEFS) $(SLICE_LEF_VIEW))

check-vt-share-slice: $(OWN)/vt/ise_slice_$(VT_SLICE_STAGE).txt
check-vt-share-top: $(OWN)/vt/ise_top_$(VT_TOP_STAGE).txt
check-vt-share: check-vt-share-slice check-vt-share-top

# TESTBENCH IN FOUR STATES
# Every run of the top's testbench in the four-state simulator, on the RTL and
# on the routed netlists with the slice's netlist in every slice. The RTL runs
# once more with re0_ready held unknown, where the run must fail.
.PHONY: check-bench-xsim-rtl check-bench-xsim-netlist check-bench-xsim

BENCH_XSIM := $(OWN)/bench_xsim
BENCH_XSIM_JOBS := 1
BENCH_XSIM_TOP_STAGE ?= eco
BENCH_XSIM_SLICE_STAGE ?= eco
# BENCH_XSIM_DESIGN names the design file with its RTL and bench; a
# functional change of the top sets its own.
BENCH_XSIM_DESIGN ?= designs/ise_top.json
BENCH_XSIM_FILES ?= $(wildcard tb/ise_top*) $(RTL_FILES) $(wildcard rtl/*.svh)
BENCH_XSIM_INPUTS := $(BENCH_XSIM_DESIGN) $(BENCH_XSIM_FILES) \
    $(OWN_MODELS) $(OWN)/cell_models.v tests/xsim/bench_xsim.py

bench_xsim = $(PYTHON) tests/xsim/bench_xsim.py --design $(BENCH_XSIM_DESIGN) --cell-models $(OWN)/cell_models.v \
    $(foreach model,$(OWN_MODELS),--model $(model)) --simulator '$(BENCH_XSIM_COMMAND)' --jobs $(BENCH_XSIM_JOBS)

$(BENCH_XSIM)/rtl.txt: $(BENCH_XSIM_INPUTS)
	@echo "bench xsim: ise_top RTL"
	@mkdir -p $(@D)
	@$(bench_xsim) --rtl --work $(@D)/rtl > $@ || { cat $@; exit 1; }
	@$(bench_xsim) --rtl --run test=workload --force-x re0_ready --work $(@D)/forced > $(@D)/forced.txt \
	    || { cat $(@D)/forced.txt; exit 1; }
	@cat $@
	@tail -1 $(@D)/forced.txt

BENCH_XSIM_NETLIST = $(BENCH_XSIM)/$(BENCH_XSIM_TOP_STAGE)_$(BENCH_XSIM_SLICE_STAGE).txt

$(BENCH_XSIM_NETLIST): $(BENCH_XSIM_INPUTS) $(TOP)/$(BENCH_XSIM_TOP_STAGE)/ise_top.v \
        $(SLICE)/$(BENCH_XSIM_SLICE_STAGE)/ise_slice.v
	@echo "bench xsim: ise_top $(BENCH_XSIM_TOP_STAGE), ise_slice $(BENCH_XSIM_SLICE_STAGE)"
	@mkdir -p $(@D)
	@$(bench_xsim) --netlist $(TOP)/$(BENCH_XSIM_TOP_STAGE)/ise_top.v \
	    --block-netlist $(SLICE)/$(BENCH_XSIM_SLICE_STAGE)/ise_slice.v --package rtl/ise_pkg.sv \
	    --work $(basename $@) > $@ || { cat $@; exit 1; }
	@cat $@

check-bench-xsim-rtl: $(BENCH_XSIM)/rtl.txt
check-bench-xsim-netlist: $(BENCH_XSIM_NETLIST)
check-bench-xsim: check-bench-xsim-rtl check-bench-xsim-netlist

# QUIET WINDOW PROOF
# Slice mutant 102 holds the upd_valid term of banks_idle at 1. The harness
# proves by induction that the BIST's quiet window ends in the same cycle
# with and without the term, covers the cycle where the term differs, and
# must fail once the code_valid term is dropped as well.
.PHONY: check-formal-quiet

SBY ?= sby
FORMAL := $(OWN)/formal
FORMAL_QUIET_INPUTS := tests/formal/slice_quiet.sby tests/formal/slice_quiet.sv tests/formal/kit_models.v \
    rtl/ise_pkg.sv rtl/ise_pool.sv rtl/ise_bank.sv rtl/ise_mbist.sv rtl/ise_sram_256x64.sv \
    rtl/ise_sram_256x128.sv rtl/ise_clock_gate.sv rtl/ise_select_buffer.sv rtl/ise_slice.sv

# PROOF, COVER AND SPOILT TASKS
# $(1) harness, $(2) folder, $(3) claim that the spoilt task must break. The
# proof must close by induction, every cover must be reached, and the
# spoilt task must fail on the claim.
formal_task = $(SBY) -f -d $(2)/$(1)_$(3) tests/formal/$(1).sby $(3) > $(2)/$(1)_$(3).log 2>&1

define formal_tasks
	@$(call formal_task,$(1),$(2),proof) && grep -q 'successful proof by k-induction' $(2)/$(1)_proof.log \
	    && grep -q 'DONE (PASS, rc=0)' $(2)/$(1)_proof.log \
	    || { tail -20 $(2)/$(1)_proof.log; exit 1; }
	@$(call formal_task,$(1),$(2),reach) && grep -q 'DONE (PASS, rc=0)' $(2)/$(1)_reach.log \
	    || { tail -20 $(2)/$(1)_reach.log; exit 1; }
	@$(call formal_task,$(1),$(2),spoilt); test $$? -eq 2 \
	    && grep -q 'failed assertion $(1).$(3)' $(2)/$(1)_spoilt.log \
	    && grep -q 'DONE (FAIL, rc=2)' $(2)/$(1)_spoilt.log \
	    || { echo "formal: the spoilt $(1) harness did not fail on $(3)"; tail -20 $(2)/$(1)_spoilt.log; exit 1; }
	@grep -h -e 'summary: successful proof' -e 'summary:   reached cover' -e 'summary:   failed assertion' \
	    -e 'DONE (' $(foreach task,proof reach spoilt,$(2)/$(1)_$(task).log) | sed 's/^SBY *[0-9:]* //' > $@
	@cat $@
endef

$(FORMAL)/slice_quiet.txt: $(FORMAL_QUIET_INPUTS)
	@echo "formal: slice quiet window"
	@mkdir -p $(@D)
	@grep -h '^ *assign banks_idle = ' tests/formal/slice_quiet.sv > $(@D)/banks_idle.txt
	@grep -qxFf $(@D)/banks_idle.txt rtl/ise_slice.sv \
	    || { echo "formal: banks_idle of the harness is not the one in rtl/ise_slice.sv"; exit 1; }
	$(call formal_tasks,slice_quiet,$(FORMAL),a_window_end_same)

check-formal-quiet: $(FORMAL)/slice_quiet.txt

# DUCTING END FLAG PROOF
# The ducting end flag is loaded in every cycle. The proof shows that a word
# reads the value of its own look-up. The harness names the collector's
# state codes, so their order is compared with the RTL first.
.PHONY: check-formal-ducting-end

FORMAL_DUCT_INPUTS := tests/formal/ducting_end.sby tests/formal/ducting_end.sv rtl/ise_collector.sv
FORMAL_DUCT_STATE_ORDER := IDLE LOOKUP UPDATE SEARCH AGEING

$(FORMAL)/ducting_end.txt: $(FORMAL_DUCT_INPUTS)
	@echo "formal: ducting end flag"
	@mkdir -p $(@D)
	@sed -n '/typedef enum/,/} state_t;/p' rtl/ise_collector.sv | grep -o '[A-Z][A-Z]*' | grep -v '^A$$' \
	    | tr '\n' ' ' | sed 's/ $$//' > $(@D)/state_order.txt
	@test "$$(cat $(@D)/state_order.txt)" = "$(FORMAL_DUCT_STATE_ORDER)" \
	    || { echo "formal: collector states are '$$(cat $(@D)/state_order.txt)', the harness takes '$(FORMAL_DUCT_STATE_ORDER)'"; exit 1; }
	$(call formal_tasks,ducting_end,$(FORMAL),a_flag_read)

check-formal-ducting-end: $(FORMAL)/ducting_end.txt

own-checks: check-reset-xsim check-bench-xsim-rtl check-bist-netlist check-vt-share check-formal-quiet \
    check-formal-ducting-end
