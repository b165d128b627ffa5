# SCAN CHECKS
# The chains are traced in the netlist of one layout stage, placement unless
# SCAN_SLICE_STAGE names a later one, and then every chain is shifted end to
# end in simulation. Each check runs once more on a spoilt copy of its input
# and must fail there.
.PHONY: scan-chains-slice scan-shift-slice check-scan-slice check-scan

SCAN := build/scan
SCAN_CHAINS := 8
SCAN_SIM_THREADS := 2
SCAN_SLICE_STAGE ?= place
SCAN_SLICE = $(SCAN)/ise_slice/$(SCAN_SLICE_STAGE)
SCAN_SLICE_NETLIST = $(SLICE)/$(SCAN_SLICE_STAGE)/ise_slice.v
SCAN_SLICE_DEF = $(SLICE)/$(SCAN_SLICE_STAGE)/ise_slice.def

# The placement stage sources the stitch script, so its sum joins the inputs
# of the layout stages.
SLICE_SETUP += flow/scan/stitch.tcl

# CHAIN TRACE
scan_chains_slice = $(PYTHON) scripts/scan_chains.py --netlist $(SCAN_SLICE_NETLIST) --def $(SCAN_SLICE_DEF) \
    $(foreach lef,$(PLATFORM_LEFS),--lef $(lef)) --chains $(SCAN_CHAINS)

$(SCAN_SLICE)/chains.json: $(SCAN_SLICE_DEF) $(SCAN_SLICE_NETLIST) scripts/scan_chains.py
	@echo "scan chains: ise_slice, $(SCAN_SLICE_STAGE)"
	@mkdir -p $(@D)
	@$(scan_chains_slice) --json $@ > $(@D)/chains.txt || { cat $(@D)/chains.txt; exit 1; }
	@$(scan_chains_slice) --break-link 3 > $(@D)/chains_broken.txt || { cat $(@D)/chains_broken.txt; exit 1; }
	@$(scan_chains_slice) --lengthen 2 > $(@D)/chains_unbalanced.txt || { cat $(@D)/chains_unbalanced.txt; exit 1; }
	@cat $(@D)/chains.txt
	@tail -1 $(@D)/chains_broken.txt
	@tail -1 $(@D)/chains_unbalanced.txt

scan-chains-slice: $(SCAN_SLICE)/chains.json

# CELL MODELS
# Function is the same at every corner, so the typical views serve.
$(SCAN)/cell_models.v: $(PLATFORM_LIBS_TT) tools/tools.mk
	$(if $(value cell_models_command),,$(error tools/tools.mk gives no cell_models_command))
	@mkdir -p $(@D)
	@$(call cell_models_command,$(PLATFORM_LIBS_TT),$@) > $(SCAN)/cell_models.log 2>&1 \
	    || { tail -20 $(SCAN)/cell_models.log; exit 1; }

# SHIFT SIMULATION
SCAN_BENCH := tests/scan/ise_slice_scan_tb.sv tests/scan/clock_gate_model.sv
scan_shift_slice = $(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_SLICE_NETLIST) \
    --chains $(SCAN_SLICE)/chains.json --cell-models $(SCAN)/cell_models.v \
    $(foreach macro,$(PLATFORM_MACROS),--model $(PLATFORM_DIR)/verilog/$(macro).v) \
    --model tests/scan/clock_gate_model.sv --testbench tests/scan/ise_slice_scan_tb.sv \
    --bench-top ise_slice_scan_tb --simulator "$(SIM_VERILATE)" --threads $(SCAN_SIM_THREADS)

$(SCAN_SLICE)/shift.txt: $(SCAN_SLICE)/chains.json $(SCAN)/cell_models.v scripts/scan_shift_sim.py $(SCAN_BENCH)
	@echo "scan shift: ise_slice, $(SCAN_SLICE_STAGE)"
	@$(scan_shift_slice) --work $(SCAN_SLICE)/shift > $@ || { cat $@; exit 1; }
	@$(scan_shift_slice) --work $(SCAN_SLICE)/shift_broken --break-link 3 > $(@D)/shift_broken.txt \
	    || { cat $(@D)/shift_broken.txt; exit 1; }
	@cat $@
	@tail -1 $(@D)/shift_broken.txt

scan-shift-slice: $(SCAN_SLICE)/shift.txt

check-scan-slice: scan-chains-slice scan-shift-slice

check-scan: check-scan-slice

# TOP CHAINS
# Each top chain runs through the top's own segment and the same chain of
# every slice. The top's trace reads each slice by the slice's own trace of
# the stage that the top's views come from, and its shift simulation runs
# the slices from that stage's netlist. Each check runs once more on each
# spoilt copy of its input and must fail there.
#
# The TAP stays off the chains, so the trace fails where a chain cell reaches
# any input of a plain flop on the TCK port's own tree, and the simulation
# shifts once more with trst_n low and once with the TAP out of reset.
.PHONY: scan-chains-top scan-shift-top check-scan-top

SCAN_TOP_STAGE ?= place
SCAN_TOP = $(SCAN)/ise_top/$(SCAN_TOP_STAGE)
SCAN_TOP_NETLIST = $(TOP)/$(SCAN_TOP_STAGE)/ise_top.v
SCAN_TOP_DEF = $(TOP)/$(SCAN_TOP_STAGE)/ise_top.def
SCAN_TOP_UNSCANNED := u_tap.* u_cfg_div.*

# The placement stage sources the stitch scripts, so their sums join the
# inputs of the top's layout stages.
TOP_SETUP += flow/scan/stitch.tcl flow/scan/stitch_top.tcl

$(TOP)/%/ise_top.v: $(TOP)/%/ise_top.odb
	@test -s $@ || { echo "scan: $(TOP)/$* wrote no netlist"; exit 1; }

# CHAIN TRACE
scan_chains_top = $(PYTHON) scripts/scan_chains.py --netlist $(SCAN_TOP_NETLIST) --def $(SCAN_TOP_DEF) \
    $(foreach lef,$(PLATFORM_LEFS) $(SLICE_LEF_VIEW),--lef $(lef)) --chains $(SCAN_CHAINS) \
    --block ise_slice=$(SCAN_SLICE)/chains.json $(foreach pattern,$(SCAN_TOP_UNSCANNED),--unscanned '$(pattern)') \
    --tap-clock tck

SCAN_TOP_SPOILS := break-link:3 lengthen:2 bypass-lockup:5 latch-end:6 feed-tap:4

$(SCAN_TOP)/chains.json: $(SCAN_TOP_DEF) $(SCAN_TOP_NETLIST) $(SCAN_SLICE)/chains.json scripts/scan_chains.py
	@echo "scan chains: ise_top, $(SCAN_TOP_STAGE)"
	@mkdir -p $(@D)
	@$(scan_chains_top) --json $@ > $(@D)/chains.txt || { cat $(@D)/chains.txt; exit 1; }
	@$(foreach spoil,$(SCAN_TOP_SPOILS),$(scan_chains_top) --$(subst :, ,$(spoil)) \
	    > $(@D)/chains_$(firstword $(subst :, ,$(spoil))).txt \
	    || { cat $(@D)/chains_$(firstword $(subst :, ,$(spoil))).txt; exit 1; };)
	@cat $(@D)/chains.txt
	@$(foreach spoil,$(SCAN_TOP_SPOILS),tail -1 $(@D)/chains_$(firstword $(subst :, ,$(spoil))).txt;)

scan-chains-top: $(SCAN_TOP)/chains.json

# SHIFT SIMULATION
SCAN_TOP_BENCH := tests/scan/ise_top_scan_tb.sv tests/scan/clock_gate_model.sv
scan_shift_top = $(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_TOP_NETLIST) \
    --block-netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_TOP)/chains.json --cell-models $(SCAN)/cell_models.v \
    $(foreach macro,$(PLATFORM_MACROS),--model $(PLATFORM_DIR)/verilog/$(macro).v) \
    --model tests/scan/clock_gate_model.sv --testbench tests/scan/ise_top_scan_tb.sv \
    --bench-top ise_top_scan_tb --simulator "$(SIM_VERILATE)" --threads $(SCAN_SIM_THREADS) --tap

$(SCAN_TOP)/shift.txt: $(SCAN_TOP)/chains.json $(SCAN_SLICE_NETLIST) $(SCAN)/cell_models.v scripts/scan_shift_sim.py \
        $(SCAN_TOP_BENCH)
	@echo "scan shift: ise_top, $(SCAN_TOP_STAGE)"
	@$(scan_shift_top) --work $(SCAN_TOP)/shift > $@ || { cat $@; exit 1; }
	@$(scan_shift_top) --work $(SCAN_TOP)/shift_broken --break-link 3 > $(@D)/shift_broken.txt \
	    || { cat $(@D)/shift_broken.txt; exit 1; }
	@cat $@
	@tail -1 $(@D)/shift_broken.txt

scan-shift-top: $(SCAN_TOP)/shift.txt

check-scan-top: scan-chains-top scan-shift-top

check-scan: check-scan-top
