# tiler_slice clock tree at 1066.7 MHz

export LEVEL_CTS_TCL = $(GRADE_LEVEL_DIR)/cts.tcl
