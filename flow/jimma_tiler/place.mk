# jimma_tiler placement

export PLACE_DENSITY = 0.60

# Repair buffers on nets that run over the slices land on top of them. Only
# the west region, the east column and the corridor under the channels can
# take them, up to 95 um away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 400}

# Placement times the slices with their insertion delay taken off.
export PLACE_CLOCKS_TCL = $(LEVEL_DIR)/place_clocks.tcl
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place_before.tcl
export PRE_RESIZE_TCL = $(PLACE_CLOCKS_TCL)

# Repair aims 20% below the 320 ps slew limit, as in the slice.
export SLEW_MARGIN = 20
