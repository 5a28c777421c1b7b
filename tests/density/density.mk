# ==============================================================================
#  density.mk                        Layer density of the final GDS
# ==============================================================================

.PHONY: layer-density

# ------------------------------------------------------------------------------
#  Global density per layer against the kit's rules
# ------------------------------------------------------------------------------
# Sign-off leaves density unchecked, because the kit's TopMetal2 rule belongs
# to the chip. This measures every layer for the chip's fill plan, and fails
# only on an unreadable GDS or a layer that the block must draw.
DENSITY_GDS     ?= $(BUILD)/final.gds
DENSITY_OUT     ?= build/checks/density/layer_density.rst
DENSITY_KLAYOUT ?= klayout

layer-density:
	@mkdir -p $(dir $(DENSITY_OUT))
	$(DENSITY_KLAYOUT) -zz -r tests/density/layer_density.py -rd gds=$(DENSITY_GDS) -rd out=$(DENSITY_OUT)
