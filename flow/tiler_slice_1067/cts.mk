# tiler_slice clock tree at 1066.7 MHz

export LEVEL_CTS_TCL = $(GRADE_LEVEL_DIR)/cts.tcl

# Setup is repaired 20 ps beyond the constraints after the tree, towards the
# reserve that the routed repair sets (repair.tcl).
export SETUP_SLACK_MARGIN = 20
