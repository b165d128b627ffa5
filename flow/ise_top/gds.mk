# TOP GDS
# Included by the Makefile after the top's rules. Every slice gets the
# slice's own GDS in place of its LEF view, and the standard cells and vias
# that it shares with the top are written once. The merge fails where a
# placed slice does not hold as many V1 and V5 shapes as the slice's GDS.
.PHONY: gds-top

SLICE_GDS := $(SLICE)/route/ise_slice.gds

$(TOP)/route/ise_top.gds: $(TOP)/route/ise_top.def $(SLICE_GDS) $(SLICE_LEF_VIEW) scripts/merge_gds.py
	@echo "gds: ise_top"
	@rm -f $@
	@$(call merge_gds,$<,ise_top,$@) --lef $(SLICE_LEF_VIEW) --block ise_slice=$(SLICE_GDS) \
	    > $(TOP)/route/gds.log 2>&1 || { cat $(TOP)/route/gds.log; exit 1; }
	@grep -h "^merge_gds:" $(TOP)/route/gds.log

gds-top: $(TOP_ECO)/ise_top.gds

ci-flow-top: gds-top
