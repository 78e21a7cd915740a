# tiler_slice at 1066.7 MHz: the base configuration with the grade's settings

GRADE_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_LEVEL_DIR)/../tiler_slice/config.mk
include $(FLOW_SCRIPTS)/grade_1067.mk
include $(GRADE_LEVEL_DIR)/place.mk
include $(GRADE_LEVEL_DIR)/cts.mk
