# tiler_slice at 1066.7 MHz, second revision: the grade's settings on the patched RTL copy

GRADE_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../flow/tiler_slice_1067)
include $(GRADE_LEVEL_DIR)/../../eco/tiler_slice.mk
include $(FLOW_SCRIPTS)/grade_1067.mk
include $(GRADE_LEVEL_DIR)/place.mk
include $(GRADE_LEVEL_DIR)/cts.mk
export GRADE_BUDGETS = $(ECO_SOURCE)/constraints/budgets_1067.tcl
