# jimma_tiler floorplan and power grid

# From west to east (um): input strip 21.6, three buffer macros of 16.72
# with a 25.92 channel for the walker between the second and the third, a
# 30.672 strip for the flit register that includes the channel to u_slice0,
# four slices of 95.04 with 5.616 channels, and the east column of 10.8.
# The west region is 128.7 um wide, so that the top's cell area (4,700 um2
# after the clock tree in run T7) fills about half of it.
# The slices stand on a 6.48 um corridor and reach the north edge of the core
# at 103.95 um. As in the slice, one row above and below the core stays free.
# That makes a strip of 536.544 x 104.22 um, 5.15:1 and 55,919 um2.
export DIE_AREA = 0 0 536.544 104.22
export CORE_AREA = 0 0.27 536.544 103.95
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export CORRIDOR_HEIGHT = 6.48
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# The slices own M1 to M6 below them, and the top runs over them on M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
