# ROUTED PICTURES
# Included by the Makefile after the top's rules. OpenROAD paints the routed
# DEF of each level, since the layout tool draws no picture. A picture draws
# whatever DEF is there and never starts the flow, so a missing DEF stops it.
# The DEF paths may be pointed at an ECO's output.
.PHONY: image-route-slice image-route-top

IMAGE_SLICE_DEF ?= $(SLICE)/route/ise_slice.def
IMAGE_TOP_DEF ?= $(TOP)/route/ise_top.def
IMAGE_SLICE_PNG ?= $(SLICE)/route/ise_slice_route.png
IMAGE_TOP_PNG ?= $(TOP)/route/ise_top_route.png
IMAGE_SLICE_WIDTH := 800
IMAGE_TOP_WIDTH := 960
# Signal layers that each picture must show. M1 is left out, since at this
# scale it shows little but the cells' own pins.
IMAGE_SLICE_LAYERS := M2 M3 M4 M5 M6
IMAGE_TOP_LAYERS := M2 M3 M4 M5 M6 M7
IMAGE_MAX_KB := 300
IMAGE_SCRIPTS := flow/lib/routed_image.tcl flow/lib/image.tcl flow/lib/platform.tcl
IMAGE_TIMEOUT_S := 600

# The renderer runs on one thread whatever the flow's count.
routed_image = @rm -f $(1) $(1:.png=.*.ppm) && QT_QPA_PLATFORM=offscreen FLOW_DEF=$(2) FLOW_BLOCK_LEFS="$(3)" FLOW_IMAGE=$(1) \
    FLOW_IMAGE_WIDTH=$(4) FLOW_IMAGE_LAYERS="$(5)" FLOW_IMAGE_MAX_KB=$(IMAGE_MAX_KB) \
    timeout $(IMAGE_TIMEOUT_S) openroad -gui -no_settings -no_splash -threads 1 -exit flow/lib/routed_image.tcl \
    > $(1:.png=.log) 2>&1 || { status=$$?; tail -20 $(1:.png=.log); \
    if [ $$status = 124 ]; then echo "image: no picture after $(IMAGE_TIMEOUT_S) s"; fi; exit 1; }

define image_stamp
	@test -s $(1) || { echo "image: no routed DEF at $(1)"; exit 1; }
	$(call stamp,$(1) $(PLATFORM_LEFS) $(2) $(IMAGE_SCRIPTS) flow/images.mk,$(shell openroad -version))
endef

$(IMAGE_SLICE_PNG:.png=.sha): FORCE
	$(call image_stamp,$(IMAGE_SLICE_DEF))

$(IMAGE_SLICE_PNG): $(IMAGE_SLICE_PNG:.png=.sha)
	@echo "image: routed ise_slice"
	$(call routed_image,$@,$(IMAGE_SLICE_DEF),,$(IMAGE_SLICE_WIDTH),$(IMAGE_SLICE_LAYERS))
	@grep -h "^image:" $(@:.png=.log)
	@test -s $@

image-route-slice: $(IMAGE_SLICE_PNG)

$(IMAGE_TOP_PNG:.png=.sha): FORCE
	$(call image_stamp,$(IMAGE_TOP_DEF),$(SLICE_LEF_VIEW))

$(IMAGE_TOP_PNG): $(IMAGE_TOP_PNG:.png=.sha)
	@echo "image: routed ise_top"
	$(call routed_image,$@,$(IMAGE_TOP_DEF),$(SLICE_LEF_VIEW),$(IMAGE_TOP_WIDTH),$(IMAGE_TOP_LAYERS))
	@grep -h "^image:" $(@:.png=.log)
	@test -s $@

image-route-top: $(IMAGE_TOP_PNG)
