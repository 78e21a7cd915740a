# Settings shared by the slice and the top

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW_SCRIPTS)/../..)

export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# The constraints take the period and port budgets of the speed grade from
# this file. A grade's own configuration names its file instead.
export GRADE_BUDGETS = $(ROOT)/constraints/budgets_base.tcl

COMMON_RTL = \
  $(ROOT)/rtl/tiler_pkg.sv \
  $(ROOT)/rtl/clock_gate.sv \
  $(ROOT)/rtl/sync_2ff.sv \
  $(ROOT)/rtl/reset_sync.sv \
  $(ROOT)/rtl/skid_register.sv \
  $(ROOT)/rtl/cdc_handshake.sv \
  $(ROOT)/rtl/ring_node.sv

# Repair works on the slow and the fast corner at once. The SRAM views are
# typical only, so the same Liberty stands in at both, while a hardened block
# has a view for each corner.
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(WC_BLOCK_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BC_BLOCK_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(WC_BLOCK_LIBS)

# floorplan
export FLOORPLAN_SCRIPTS = $(FLOW_SCRIPTS)
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl

# Every macro is placed by the level's own script. The stock placer still
# checks that each fits with its halo, and the top's 84 um buffers with the
# stock 10 um halo would not.
export MACRO_PLACE_HALO = 2 2
export TNS_END_PERCENT = 100

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_done.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 0
