# -----------------------------------------------------------------------------
# config.mk
# Partition settings that route signals on TopMetal1
# -----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../../../flow/hist_quad/config.mk

# TopMetal1 belongs to the partition's supply pins, so the floorplan check
# must refuse this setting.
export MAX_ROUTING_LAYER = TopMetal1
