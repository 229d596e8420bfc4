# ----------------------------------------------------------------------
# floorplan_bad_slice_settings.mk
# Partition routing setting above M5
# ----------------------------------------------------------------------

export MAX_ROUTING_LAYER = M6
