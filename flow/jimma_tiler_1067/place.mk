# jimma_tiler placement at 1066.7 MHz: spare cell clusters after global placement

export POST_GLOBAL_PLACE_TCL = $(GRADE_LEVEL_DIR)/place_spares.tcl
