# TOP EQUIVALENCE
# The placed and the routed netlist of the top are proved against the RTL.
# Both sides read the slice's SS Liberty view, whose cell ise_slice takes
# the place of the module, as in the top's synthesis. Each slice is then a
# box compared at its pins, and its interior is left to the slice's proofs.
.PHONY: equivalence-top equivalence-route-top

TOP_PROOF_OUT ?= $(TOP)
TOP_PROOF_PLACED ?= $(TOP)/place/ise_top.v
TOP_PROOF_ROUTED ?= $(TOP_ECO)/ise_top.v
# The RTL and the synthesis whose stages serve as hints; a functional
# change of the top sets its own.
TOP_PROOF_RTL ?= $(RTL_FILES)
TOP_PROOF_SYNTH ?= $(TOP)/synth
# A file of instance renames, one "NETLIST_NAME RTL_REGISTER" a line, for a
# register that a metal change put on a spare flop.
TOP_PROOF_NAMES ?=
# The job reads its libraries from its own folder and refuses links, so the
# slice's view is named by its real path.
TOP_PROOF_LIBS = $(PLATFORM_LIBS_SS) $(PLATFORM_MACRO_LIBS) $(shell realpath -m $(SLICE_LIB_VIEW_SS))
TOP_PROOF_SLICES := 8

# The TAP runs on tck, so both clock ports are listed. cfg_clk is divided
# from the core clock inside the design and needs no entry.
TOP_PROOF_CLOCKS := core_clk tck

# Both designs start from reset, so that their registers can be paired.
# All three resets are held together for 16 ticks, the longest minimum
# length in the interface note (core_rst_n).
TOP_PROOF_RESETS := core_rst_n axil_aresetn trst_n
TOP_PROOF_RESET_TICKS := 16

# The RTL feeds every slice's scan_in from the top's scan_in, the layout from
# the chain. With scan_en held at 0 the slice never reads scan_in, which the
# slice's own proofs show, so the copy of the netlist takes the RTL's wiring
# and these pins leave the comparison. The slice's scan_en pin is compared.
with_rtl_slice_scan_in = perl -0pe '$$count = s/\.scan_in\(\{[^{}]*\}\)/.scan_in(scan_in)/g; \
    die "$$count slice scan_in connections, not $(TOP_PROOF_SLICES)\n" if $$count != $(TOP_PROOF_SLICES)' $(1) > $(2)

# Each rename must match exactly one instance.
with_register_names = while read -r old new; do \
    count=$$(grep -c "^ *[A-Za-z0-9_]* $$old (" $(2)); \
    [ "$$count" = 1 ] || { echo "equivalence: $$count instances named $$old"; exit 1; }; \
    NEW="$$new" OLD="$$old" perl -pi -e 's/^(\s*\w+ )\Q$$ENV{OLD}\E \(/$$1\\$$ENV{NEW} (/' $(2); \
    done < $(1)

# The proof runs in the real folder, because build may be a link. The
# target keeps the folder's plain name.
define top_proof
	@echo "equivalence: $(2) ise_top"
	@test -s $(3) || { echo "equivalence: no netlist $(3)"; exit 1; }
	@rm -rf $(1)/in/* $(1)/verdict.txt
	@$(call without_scan_outputs,$(3),$(1)/in/without_scan_out.v)
	@$(call with_rtl_slice_scan_in,$(1)/in/without_scan_out.v,$(1)/in/netlist.v)
	@rm $(1)/in/without_scan_out.v
	$(if $(TOP_PROOF_NAMES),@$(call with_register_names,$(TOP_PROOF_NAMES),$(1)/in/netlist.v))
	@cp -r $(TOP_PROOF_SYNTH)/stages $(1)/in/stages
	@$(call reference_command,ise_top,$(TOP_PROOF_LIBS),$(1)/in/ref.v,$(TOP_PROOF_RTL),scan_out) \
	    > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	$(file >$(1)/job.yaml,$(call equivalence_job,ise_top,$(TOP_PROOF_LIBS),$(TOP_PROOF_CLOCKS),$(TOP_PROOF_RESETS),$(TOP_PROOF_RESET_TICKS)))
	@$(call equivalence_command,$(1),verdict.txt)
	@test -s $(1)/verdict.txt || { echo "equivalence: no verdict in $(1)/run.log"; exit 1; }
	@cat $(1)/verdict.txt
endef

TOP_PROOF := $(shell mkdir -p $(TOP_PROOF_OUT) && realpath $(TOP_PROOF_OUT))/equivalence
TOP_ROUTE_PROOF := $(TOP_PROOF)_route

$(TOP_PROOF)/in $(TOP_ROUTE_PROOF)/in:
	@mkdir -p $@

# PLACED
$(TOP_PROOF_OUT)/equivalence/verdict.txt: $(TOP_PROOF_PLACED) $(TOP)/synth/inputs.sha $(SLICE_LIB_VIEW_SS) \
        flow/ise_top/equivalence.mk | $(TOP_PROOF)/in
	$(call top_proof,$(TOP_PROOF),placed,$(TOP_PROOF_PLACED))

equivalence-top: $(TOP_PROOF_OUT)/equivalence/verdict.txt

# ROUTED
$(TOP_PROOF_OUT)/equivalence_route/verdict.txt: $(TOP_PROOF_ROUTED) $(TOP_PROOF_SYNTH)/inputs.sha $(SLICE_LIB_VIEW_SS) \
        flow/ise_top/equivalence.mk | $(TOP_ROUTE_PROOF)/in
	$(call top_proof,$(TOP_ROUTE_PROOF),routed,$(TOP_PROOF_ROUTED))

equivalence-route-top: $(TOP_PROOF_OUT)/equivalence_route/verdict.txt
