# TOOLS
GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck
POPPY := poppy

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1); \
                 $(shell $(LAYPNR) --version 2>&1 | head -1); \
                 $(shell $(EQCHECK) --version 2>&1 | head -1); \
                 $(shell $(POPPY) --version 2>&1 | head -1)

# SYNTHESIS
# At medium effort the slice meets its clock by gatesyn's estimate (FLOW-040)
# and by the placed timing, so no higher effort is spent.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT := medium
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
SYNTH_SDC_DIR := /opt/signoff
synth_command = $(GATESYN) --run-record $(1)/run.json $(SYNTH_SCRIPT)
synth_summary = grep -h "FLOW-040" $(1)

# LAYOUT
LAYPNR_FLAGS = -threads $(THREADS) -no_splash -exit
layout_command = $(LAYPNR) $(LAYPNR_FLAGS) -log $(1)/$(2).log $(3)

# Layout may resize the scan flops that the flow puts in, so SDF* stays
# free here.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

# EQUIVALENCE
# eqcheck proves a netlist against gatesyn's word-level reference of the RTL,
# with the synthesis stages as hints. It refuses inputs reached through a
# link or lying in its working folder, so a job runs in the real folder and
# reads its inputs from in/ below it. The reference names x values (reads
# past the end of an array), hence golden_x: dont_care. Scan is held off,
# and the scan outputs, which the RTL ties low, are removed (the fifth
# argument of the reference). The job lists every clock of the design (its
# third argument) and holds the active-low resets that its fourth names for
# the ticks in its fifth. With several clocks the control rule is off, since
# the derived and crossing clocks of the top left it without a relation
# between the registers. Glitches and crossings are then unchecked.
reference_command = $(GATESYN) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) \
    $(foreach port,$(5),--remove-port $(port)) -o $(3) --findings $(3).findings $(4)
define equivalence_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files:$(foreach lib,$(2),$(newline)  - '$(lib)')
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$(call equivalence_list,$(3))]
constants: {scan_en: 0}
$(if $(word 2,$(3)),control_rule: off$(newline))$(if $(4),reset: {$(call equivalence_low,$(4))}$(newline)reset_cycles: $(5)$(newline))hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1200
threads: $(THREADS)
endef
define newline


endef
equivalence_empty :=
equivalence_space := $(equivalence_empty) $(equivalence_empty)
equivalence_comma := ,
equivalence_list = $(subst $(equivalence_space),$(equivalence_comma) ,$(foreach name,$(1),'$(name)'))
equivalence_low = $(subst |, ,$(subst $(equivalence_space),$(equivalence_comma)|,$(foreach name,$(1),$(name):|0)))
equivalence_command = cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
    || { tail -5 run.log; exit 1; }; grep -h "Verdict:" run.log | sed 's/.*Verdict:/Verdict:/' > $(2)

# SIMULATION
# Outside tools/ the simulator is named only by SIM_VERILATE and the
# command templates below.
POPPY_SIM := $(POPPY) sim
SIM_VERILATE := $(POPPY) verilate

# Delay-free Verilog models of the kit's cells, for netlist simulation.
# Clock gates get none.
cell_models_command = $(GATESYN) models $(foreach lib,$(1),--lib $(lib)) -o $(2)

# OWN SIMULATIONS
# Command templates for scripts/reset_xsim.py, scripts/bist_netlist_sim.py and
# tests/xsim/bench_xsim.py, which fill in the fields in braces. The reset simulation runs in four
# states. The netlist simulation is two-state, from a random start or from
# all ones, and gives each x of the macro model a random value.
XSIM_COMMAND := $(POPPY_SIM) -f {filelist} -v {cell_models} --top {top} --seed {seed}
BENCH_XSIM_COMMAND := $(POPPY_SIM) --threads 1 --build-threads 1 -f {filelist} -v {cell_models} --top {top} --seed {seed}
NETLIST_SIM_BUILD := $(SIM_VERILATE) --binary --timing -j {threads} --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module {top} -f {filelist} --Mdir {objects} -o {binary}
netlist_sim_random_start = +verilator+rand+reset+2 +verilator+seed+$(1)
NETLIST_SIM_ONES_START := +verilator+rand+reset+1

# INSTALLED TOOLS
REQUIRED_TOOLS := $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY) signoff verilator openroad yosys sby yices-smt2
.PHONY: check-tools
check-tools:
	@for tool in $(REQUIRED_TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools: $(TOOL_VERSIONS)"
