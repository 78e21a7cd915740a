# Jimma-Tiler implementation flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD := build/flow
SLICE := $(BUILD)/tiler_slice
TOP := $(BUILD)/jimma_tiler

# The platform sets DONT_USE_CELLS itself, so it is given here. DFFHQx4 has
# no scan twin, and leaving it out makes every flop a DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
  NUM_CORES=$(NUM_CORES) \
  "DONT_USE_CELLS=$(DONT_USE)"

# one of our own scripts in a level's flow environment
orfs_run = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)

# A stage is marked done by a stamp named after the hash of its input files
# and of the stage before it, so a change of content reruns that stage and
# everything after it, whatever the file dates say.
stage_hash = $(shell (echo $(2); cat $(sort $(1))) | sha256sum | cut -c1-16)

COMMON_FLOW := flow/scripts/common.mk flow/scripts/pins.tcl flow/scripts/scan_replace.tcl \
  flow/scripts/connect_supplies.tcl

# inputs by level and stage
SLICE_RTL := rtl/tiler_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
  rtl/skid_register.sv rtl/cdc_handshake.sv rtl/ring_node.sv rtl/sram_256x32.sv \
  rtl/sram_128x64_1r1w.sv rtl/tiler_slice.sv $(wildcard rtl/slice_*.sv)
TOP_RTL := rtl/tiler_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
  rtl/skid_register.sv rtl/cdc_handshake.sv rtl/ring_node.sv rtl/sram_256x128.sv \
  rtl/jimma_tiler.sv $(wildcard rtl/top_*.sv)

SLICE_SYNTH_HASH := $(call stage_hash,$(SLICE_RTL) constraints/tiler_slice.sdc flow/tiler_slice/config.mk $(COMMON_FLOW),)
SLICE_FLOORPLAN_HASH := $(call stage_hash,$(wildcard flow/tiler_slice/floorplan.mk flow/tiler_slice/*.tcl),$(SLICE_SYNTH_HASH))
SLICE_PLACE_HASH := $(call stage_hash,flow/tiler_slice/place.mk,$(SLICE_FLOORPLAN_HASH))
SLICE_VIEWS_HASH := $(call stage_hash,flow/scripts/write_views.tcl,$(SLICE_PLACE_HASH))

TOP_SYNTH_HASH := $(call stage_hash,$(TOP_RTL) constraints/jimma_tiler.sdc flow/jimma_tiler/config.mk $(COMMON_FLOW),$(SLICE_VIEWS_HASH))
TOP_FLOORPLAN_HASH := $(call stage_hash,$(wildcard flow/jimma_tiler/floorplan.mk flow/jimma_tiler/*.tcl),$(TOP_SYNTH_HASH))
TOP_PLACE_HASH := $(call stage_hash,flow/jimma_tiler/place.mk,$(TOP_FLOORPLAN_HASH))

SLICE_SYNTH := $(SLICE)/stamps/synth-$(SLICE_SYNTH_HASH)
SLICE_FLOORPLAN := $(SLICE)/stamps/floorplan-$(SLICE_FLOORPLAN_HASH)
SLICE_PLACE := $(SLICE)/stamps/place-$(SLICE_PLACE_HASH)
SLICE_VIEWS := $(SLICE)/stamps/views-$(SLICE_VIEWS_HASH)
TOP_SYNTH := $(TOP)/stamps/synth-$(TOP_SYNTH_HASH)
TOP_FLOORPLAN := $(TOP)/stamps/floorplan-$(TOP_FLOORPLAN_HASH)
TOP_PLACE := $(TOP)/stamps/place-$(TOP_PLACE_HASH)

.PHONY: synth floorplan place slice-synth slice-floorplan slice-place slice-views \
  top-synth top-floorplan top-place ci-place flow-check clean-flow

synth: slice-synth top-synth
floorplan: slice-floorplan top-floorplan
place: slice-place top-place

slice-synth: $(SLICE_SYNTH)
slice-floorplan: $(SLICE_FLOORPLAN)
slice-place: $(SLICE_PLACE)
slice-views: $(SLICE_VIEWS)
top-synth: $(TOP_SYNTH)
top-floorplan: $(TOP_FLOORPLAN)
top-place: $(TOP_PLACE)

# slice
$(SLICE_SYNTH):
	rm -rf $(SLICE)/stamps
	$(call orfs,tiler_slice) clean_synth
	$(call orfs,tiler_slice) synth
	mkdir -p $(@D) && touch $@

$(SLICE_FLOORPLAN): $(SLICE_SYNTH)
	rm -f $(SLICE)/stamps/floorplan-* $(SLICE)/stamps/place-* $(SLICE)/stamps/views-*
	$(call orfs,tiler_slice) clean_floorplan
	$(call orfs,tiler_slice) do-floorplan
	touch $@

$(SLICE_PLACE): $(SLICE_FLOORPLAN)
	rm -f $(SLICE)/stamps/place-* $(SLICE)/stamps/views-*
	$(call orfs,tiler_slice) clean_place
	$(call orfs,tiler_slice) do-place
	$(call orfs_run,tiler_slice,flow/scripts/report_place.tcl,3_report_place)
	touch $@

# Timing views of the placed slice for the top, one session for each corner,
# because a session with several corners gives every view the slow
# clock-to-output.
$(SLICE_VIEWS): $(SLICE_PLACE)
	rm -f $(SLICE)/stamps/views-*
	VIEW_CORNER=WC $(call orfs_run,tiler_slice,flow/scripts/write_views.tcl,views_WC)
	VIEW_CORNER=BC $(call orfs_run,tiler_slice,flow/scripts/write_views.tcl,views_BC)
	VIEW_CORNER=TC $(call orfs_run,tiler_slice,flow/scripts/write_views.tcl,views_TC)
	touch $@

# top, which reads the slice's views from synthesis on
$(TOP_SYNTH): $(SLICE_VIEWS)
	rm -rf $(TOP)/stamps
	$(call orfs,jimma_tiler) clean_synth
	$(call orfs,jimma_tiler) synth
	mkdir -p $(@D) && touch $@

$(TOP_FLOORPLAN): $(TOP_SYNTH)
	rm -f $(TOP)/stamps/floorplan-* $(TOP)/stamps/place-*
	$(call orfs,jimma_tiler) clean_floorplan
	$(call orfs,jimma_tiler) do-floorplan
	touch $@

$(TOP_PLACE): $(TOP_FLOORPLAN)
	rm -f $(TOP)/stamps/place-*
	$(call orfs,jimma_tiler) clean_place
	$(call orfs,jimma_tiler) do-place
	$(call orfs_run,jimma_tiler,flow/scripts/report_place.tcl,3_report_place)
	touch $@

# Restart a level from a stage, whatever the stamps say, for example
# make redo LEVEL=top STAGE=floorplan. The later stages follow, since their
# stamps are then older.
LEVEL ?= slice
STAGE ?= place
.PHONY: redo
redo:
	rm -f $(BUILD)/$(if $(filter top,$(LEVEL)),jimma_tiler,tiler_slice)/stamps/$(STAGE)-*
	$(MAKE) $(LEVEL)-$(STAGE)

# CI: the slice through global placement, then its constraints and floorplan
# checks on that database
ci-place: $(SLICE_FLOORPLAN)
	$(call orfs,tiler_slice) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	FLOW_CHECK_DB=3_3_place_gp.odb $(call orfs_run,tiler_slice,tests/flow_check/flow_check.tcl,ci_flow_check)

# floorplan and scan checks on the placed databases
flow-check: $(SLICE_PLACE) $(TOP_PLACE)
	$(call orfs_run,tiler_slice,tests/flow_check/flow_check.tcl,flow_check)
	$(call orfs_run,jimma_tiler,tests/flow_check/flow_check.tcl,flow_check)

clean-flow:
	rm -rf $(BUILD)

# Continuous integration, the README's test command: the function checks at
# both levels, the slice placed and held to its floorplan, and the early
# constraint checks of both levels (the top on its synthesised netlist)
SIGNOFF_JOBS ?= 6
SLICE_RESULTS := $(SLICE)/results/asap7/tiler_slice/base
TOP_RESULTS := $(TOP)/results/asap7/jimma_tiler/base

.PHONY: ci ci-function ci-flow
ci: ci-function ci-flow

ci-function:
	signoff run signoff/jimma_tiler.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_jimma_tiler
	signoff run signoff/tiler_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_tiler_slice

ci-flow: $(SLICE_VIEWS) $(TOP_SYNTH)
	$(call orfs_run,tiler_slice,tests/flow_check/flow_check.tcl,ci_flow_check)
	signoff run signoff/tiler_slice.toml --early $(SLICE_RESULTS)/3_place.odb -j 4 --out build/signoff/ci_tiler_slice_early
	signoff run signoff/jimma_tiler.toml --early $(TOP_RESULTS)/1_2_yosys.v -j 4 --out build/signoff/ci_jimma_tiler_early
