# jimma_tiler clock tree

export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_before.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_after.tcl
export LEVEL_CTS_TCL = $(LEVEL_DIR)/cts.tcl

# The trunk and branches are built by script, so the builder makes only the
# leaves below the branch nets.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -clk_nets {core_clk_input core_clk_west core_clk_east ring_clk_input ring_clk_west ring_clk_east}

# The feeds take each slice's insertion delay from its timing views.
export SLICE_WC_VIEW = $(WC_BLOCK_LIBS)
export SLICE_BC_VIEW = $(BC_BLOCK_LIBS)

# Timing is repaired in POST_CTS_TCL, after the constraints are read again.
# The flow clears SDC_FILE by then, so it goes under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC_FILE = $(SDC_FILE)

# Repair buffers on nets over the slices can only go to the corridor or the
# west region, as in placement.
export TREE_PLACEMENT_ARGS = -max_displacement {1000 400}

# Hold is repaired 5 ps beyond the constraints, because flat timing reads hold
# inside a block 4 to 6 ps worse than the block alone. A larger margin would
# put a buffer on nearly every one of the 4,000 scan inputs.
export HOLD_SLACK_MARGIN = 5

# Setup is repaired to 10 ps of slack. Routing took 1.5 ps from the walker's
# row-start paths in run T9 and left them 0.3 ps short.
export SETUP_SLACK_MARGIN = 10
