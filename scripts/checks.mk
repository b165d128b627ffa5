# OWN CHECKS
# Checks of the targets that sign-off does not measure. Each runs once more
# on a spoilt input and must fail there: an output held unknown, a macro
# with a stuck bit, a design with too many SLVT or hold cells.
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

reset_xsim = $(PYTHON) scripts/reset_xsim.py $(foreach file,$(RTL_FILES),--rtl $(file)) --design-top ise_top \
    --testbench $(XSIM_BENCH) --bench-top ise_top_xsim_tb $(foreach model,$(OWN_MODELS),--model $(model)) \
    --cell-models $(OWN)/cell_models.v --simulator '$(XSIM_COMMAND)'

$(OWN)/xsim/result.txt: $(RTL_FILES) $(XSIM_BENCH) $(OWN_MODELS) $(OWN)/cell_models.v scripts/reset_xsim.py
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
# random starts and from all ones. By default the slice comes from routing
# and the top from placement, where its flow ends for now.
BIST_SLICE_STAGE ?= route
BIST_TOP_STAGE ?= place
BIST_STUCK := u_slice5.u_bank2.u_ram128.u_macro:77
BIST_SEEDS := 1 2 3
BIST_BENCH := tests/bist/ise_top_bist_tb.sv
BIST = $(OWN)/bist/$(BIST_TOP_STAGE)_$(BIST_SLICE_STAGE)
BIST_TOP_NETLIST = $(TOP)/$(BIST_TOP_STAGE)/ise_top.v
BIST_SLICE_NETLIST = $(SLICE)/$(BIST_SLICE_STAGE)/ise_slice.v

bist_netlist = $(PYTHON) scripts/bist_netlist_sim.py --netlist $(BIST_TOP_NETLIST) \
    --block-netlist $(BIST_SLICE_NETLIST) --cell-models $(OWN)/cell_models.v \
    $(foreach model,$(OWN_MODELS),--model $(model)) --testbench $(BIST_BENCH) --bench-top ise_top_bist_tb \
    --build-command '$(NETLIST_SIM_BUILD)' --threads $(OWN_SIM_THREADS) \
    $(foreach seed,$(BIST_SEEDS),--start 'random$(seed)=$(call netlist_sim_random_start,$(seed))') \
    --start 'ones=$(NETLIST_SIM_ONES_START)'

$(BIST)/result.txt: $(BIST_TOP_NETLIST) $(BIST_SLICE_NETLIST) $(BIST_BENCH) $(OWN_MODELS) $(OWN)/cell_models.v \
        scripts/bist_netlist_sim.py
	@echo "bist netlist: ise_top $(BIST_TOP_STAGE), ise_slice $(BIST_SLICE_STAGE)"
	@mkdir -p $(@D)
	@$(bist_netlist) --work $(@D)/run > $@ || { cat $@; exit 1; }
	@$(bist_netlist) --stuck $(BIST_STUCK) --work $(@D)/stuck > $(@D)/stuck.txt || { cat $(@D)/stuck.txt; exit 1; }
	@cat $@
	@tail -1 $(@D)/stuck.txt

check-bist-netlist: $(BIST)/result.txt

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

own-checks: check-reset-xsim check-bist-netlist check-vt-share
