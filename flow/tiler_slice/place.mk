# tiler_slice placement

export PLACE_DENSITY = 0.58

# Repair aims 20% below the 320 ps slew limit. Routed wires came out up to 9%
# slower than the placement estimate on long scan hops in run S6.
export SLEW_MARGIN = 20

# Output registers start next to their pins.
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place_before.tcl
