# tiler_slice, second revision: the base configuration on the patched RTL copy

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../flow/tiler_slice/config.mk)

ECO_SOURCE ?= $(ROOT)/build/eco/src

export VERILOG_FILES = \
  $(patsubst $(ROOT)/rtl/%,$(ECO_SOURCE)/rtl/%,$(COMMON_RTL)) \
  $(ECO_SOURCE)/rtl/sram_256x32.sv \
  $(ECO_SOURCE)/rtl/sram_128x64_1r1w.sv \
  $(wildcard $(ECO_SOURCE)/rtl/slice_*.sv) \
  $(ECO_SOURCE)/rtl/tiler_slice.sv
export SDC_FILE = $(ECO_SOURCE)/constraints/tiler_slice.sdc
export GRADE_BUDGETS = $(ECO_SOURCE)/constraints/budgets_base.tcl
