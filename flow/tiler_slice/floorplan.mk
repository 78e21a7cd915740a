# tiler_slice floorplan and power grid

# 95.04 x 97.47 um, from the routed cell area of the frozen RTL. The routed
# slice of release 1.1 (run S10) holds 3,761 um2 of standard cells, which at
# 52% need 7,233 um2 of rows beside the 1,966 um2 of macros, 9,199 um2 of
# core. 359 rows of 0.27 um and a width of 220 sites of 0.432 um (placement
# sites and M5 tracks) give 9,212 um2, or 51.9% for the same cells. The
# slice is a little taller than wide, which brings the strip to 5.15:1.
#
# The rows keep one row (0.27 um) from the north and south edges, so that the
# outer rails keep their vias to the straps, which would otherwise stick out
# of the die.
export DIE_AREA = 0 0 95.04 97.47
export CORE_AREA = 0 0.27 95.04 97.2
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# The slice owns M1 to M6, the top runs over it on M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
