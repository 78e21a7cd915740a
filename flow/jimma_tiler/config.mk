# jimma_tiler, the top level, with the four slices as one hardened block

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../scripts/common.mk

export DESIGN_NAME = jimma_tiler
export DESIGN_NICKNAME = jimma_tiler

# synthesis
export VERILOG_FILES = \
  $(COMMON_RTL) \
  $(ROOT)/rtl/sram_256x128.sv \
  $(wildcard $(ROOT)/rtl/top_*.sv) \
  $(ROOT)/rtl/jimma_tiler.sv
export SDC_FILE = $(ROOT)/constraints/jimma_tiler.sdc

# The east column has reset synchronisers of its own, which gate tile_valid
# there. They have the same inputs as the top's, so synthesis would merge the
# pairs and send one reset across the die. Kept as modules, they stay apart.
export SYNTH_KEEP_MODULES = \
  reset_sync$$jimma_tiler.u_core_reset_sync \
  reset_sync$$jimma_tiler.u_ring_reset_sync \
  reset_sync$$jimma_tiler.u_east_column.u_core_reset_sync \
  reset_sync$$jimma_tiler.u_east_column.u_ring_reset_sync

# The slice comes as an abstract and a timing view for each corner, written
# from its final database (or from its placed one, where only that exists).
# Synthesis takes its ports from that view, so its RTL is not read here.
SLICE_RESULTS ?= $(ROOT)/build/flow/tiler_slice/results/asap7/tiler_slice/base
SLICE_VIEW_SOURCE ?= 6_final
SLICE_VIEWS = $(SLICE_RESULTS)/views/$(SLICE_VIEW_SOURCE)
export ADDITIONAL_LEFS = \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(SLICE_VIEWS)/tiler_slice.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
WC_BLOCK_LIBS = $(SLICE_VIEWS)/tiler_slice_WC.lib
BC_BLOCK_LIBS = $(SLICE_VIEWS)/tiler_slice_BC.lib

# the slice's chain lengths, for the top's scan stitching
export SLICE_SCAN_CHAINS = $(SLICE_RESULTS)/scan_chains.txt
export ADDITIONAL_GDS = $(SLICE_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

include $(LEVEL_DIR)/floorplan.mk
include $(LEVEL_DIR)/place.mk
include $(LEVEL_DIR)/cts.mk
