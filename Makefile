# Jimma-Tiler implementation flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# Speed grade: base (937.5 MHz) or 1067 (1066.7 MHz). A grade other than the
# base has its own flow configurations (flow/LEVEL_GRADE), sign-off
# configurations and build folders, and the constraints take its period and
# budgets from constraints/budgets_GRADE.tcl.
GRADE ?= base
GRADE_SUFFIX := $(if $(filter base,$(GRADE)),,_$(GRADE))
GRADE_BUDGETS := constraints/budgets_$(GRADE).tcl
ifeq ($(wildcard $(GRADE_BUDGETS)),)
  $(error no speed grade $(GRADE): $(GRADE_BUDGETS) is missing)
endif

BUILD := build/flow$(GRADE_SUFFIX)
SLICE := $(BUILD)/tiler_slice
TOP := $(BUILD)/jimma_tiler
SLICE_RESULTS := $(SLICE)/results/asap7/tiler_slice/base
TOP_RESULTS := $(TOP)/results/asap7/jimma_tiler/base

# The platform sets DONT_USE_CELLS itself, so it is given here. DFFHQx4 has
# no scan twin, and leaving it out makes every flop a DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# The 1066.7 MHz grade loads SLVT as well, which only its setup repair may
# use (SETUP_REPAIR_CELLS).
ifeq ($(GRADE),1067)
  DONT_USE += *_ASAP7_75t_SL
endif

# The top reads the slice's views of one stage: the final ones in the full
# flow, and the placed ones where the slice is only placed, as in CI.
SLICE_VIEW_SOURCE ?= 6_final

# The flow's targets go one at a time: a stage names several of them in one
# call, and they have no order between them, so make -j would run them at once.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)$(GRADE_SUFFIX)/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
  NUM_CORES=$(NUM_CORES) \
  SLICE_VIEW_SOURCE=$(SLICE_VIEW_SOURCE) \
  SLICE_RESULTS=$(CURDIR)/$(SLICE_RESULTS) \
  "DONT_USE_CELLS=$(DONT_USE)"

# one of our own scripts in a level's flow environment
orfs_run = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)

# A stage is marked done by a stamp named after the hash of its input files
# and of the stage before it, so a change of content reruns that stage and
# everything after it, whatever the file dates say.
stage_hash = $(shell (echo $(2); cat $(sort $(1))) | sha256sum | cut -c1-16)

# a stage's recipe first drops its own stamp and those of the stages after it
STAGES := synth floorplan place cts route repair final views-3_place views-6_final
clear_stamps = rm -f $(foreach stage,$(wordlist $(2),99,$(STAGES)),$(1)/stamps/$(stage)-*)

# inputs by level and stage
SLICE_RTL := rtl/tiler_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
  rtl/skid_register.sv rtl/cdc_handshake.sv rtl/ring_node.sv rtl/sram_256x32.sv \
  rtl/sram_128x64_1r1w.sv rtl/tiler_slice.sv $(wildcard rtl/slice_*.sv)
TOP_RTL := rtl/tiler_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
  rtl/skid_register.sv rtl/cdc_handshake.sv rtl/ring_node.sv rtl/sram_256x128.sv \
  rtl/jimma_tiler.sv $(wildcard rtl/top_*.sv)
COMMON_FLOORPLAN := flow/scripts/pins.tcl flow/scripts/scan_replace.tcl
COMMON_PLACE := flow/scripts/global_place_done.tcl flow/scripts/connect_supplies.tcl \
  flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl flow/scripts/setup_repair.tcl \
  flow/scripts/report_place.tcl
COMMON_CTS := $(wildcard flow/scripts/cts_*.tcl)
COMMON_ROUTE := $(wildcard flow/scripts/route_*.tcl)
COMMON_REPAIR := flow/scripts/repair_routed.tcl

# the grade's spare cells, which the base does not read
GRADE_PLACE := $(if $(GRADE_SUFFIX),flow/scripts/spare_cells.tcl)

# A grade's own files of a level and stage, which its configuration reads
# after the base's
grade_files = $(if $(GRADE_SUFFIX),$(wildcard $(addprefix flow/$(1)$(GRADE_SUFFIX)/,$(2))))

level_hashes = \
  $(eval $(1)_FLOORPLAN_HASH := $(call stage_hash,flow/$(2)/floorplan.mk flow/$(2)/pins.tcl flow/$(2)/macros.tcl flow/$(2)/pdn.tcl $(COMMON_FLOORPLAN) $(call grade_files,$(2),floorplan.mk),$($(1)_SYNTH_HASH))) \
  $(eval $(1)_PLACE_HASH := $(call stage_hash,flow/$(2)/place.mk $(wildcard flow/$(2)/place_*.tcl) $(COMMON_PLACE) $(GRADE_PLACE) $(call grade_files,$(2),place.mk place_*.tcl),$($(1)_FLOORPLAN_HASH))) \
  $(eval $(1)_CTS_HASH := $(call stage_hash,$(wildcard flow/$(2)/cts.*) $(COMMON_CTS) $(call grade_files,$(2),cts.*),$($(1)_PLACE_HASH))) \
  $(eval $(1)_ROUTE_HASH := $(call stage_hash,$(wildcard flow/$(2)/route.*) $(COMMON_ROUTE) $(call grade_files,$(2),route.*),$($(1)_CTS_HASH))) \
  $(eval $(1)_REPAIR_HASH := $(call stage_hash,$(wildcard flow/$(2)/repair.*) $(COMMON_REPAIR) $(call grade_files,$(2),repair.*),$($(1)_ROUTE_HASH))) \
  $(eval $(1)_FINAL_HASH := $(call stage_hash,,$($(1)_REPAIR_HASH)))

GRADE_COMMON := $(if $(GRADE_SUFFIX),$(wildcard flow/scripts/grade$(GRADE_SUFFIX).mk))
SLICE_SYNTH_HASH := $(call stage_hash,$(SLICE_RTL) constraints/tiler_slice.sdc $(GRADE_BUDGETS) flow/tiler_slice/config.mk flow/scripts/common.mk $(GRADE_COMMON) $(call grade_files,tiler_slice,config.mk),)
$(call level_hashes,SLICE,tiler_slice)
SLICE_VIEWS_3_place_HASH := $(call stage_hash,flow/scripts/write_views.tcl,$(SLICE_PLACE_HASH))
SLICE_VIEWS_6_final_HASH := $(call stage_hash,flow/scripts/write_views.tcl,$(SLICE_FINAL_HASH))

TOP_SYNTH_HASH := $(call stage_hash,$(TOP_RTL) constraints/jimma_tiler.sdc $(GRADE_BUDGETS) flow/jimma_tiler/config.mk flow/scripts/common.mk $(GRADE_COMMON) $(call grade_files,jimma_tiler,config.mk),$(SLICE_VIEWS_$(SLICE_VIEW_SOURCE)_HASH))
$(call level_hashes,TOP,jimma_tiler)
TOP_HOLD_SWAP := flow/jimma_tiler/final_hold.tcl
TOP_FINAL_HASH := $(call stage_hash,$(TOP_HOLD_SWAP),$(TOP_REPAIR_HASH))

SLICE_SYNTH := $(SLICE)/stamps/synth-$(SLICE_SYNTH_HASH)
SLICE_FLOORPLAN := $(SLICE)/stamps/floorplan-$(SLICE_FLOORPLAN_HASH)
SLICE_PLACE := $(SLICE)/stamps/place-$(SLICE_PLACE_HASH)
SLICE_CTS := $(SLICE)/stamps/cts-$(SLICE_CTS_HASH)
SLICE_ROUTE := $(SLICE)/stamps/route-$(SLICE_ROUTE_HASH)
SLICE_REPAIR := $(SLICE)/stamps/repair-$(SLICE_REPAIR_HASH)
SLICE_FINAL := $(SLICE)/stamps/final-$(SLICE_FINAL_HASH)
SLICE_VIEWS_3_place := $(SLICE)/stamps/views-3_place-$(SLICE_VIEWS_3_place_HASH)
SLICE_VIEWS_6_final := $(SLICE)/stamps/views-6_final-$(SLICE_VIEWS_6_final_HASH)
TOP_SYNTH := $(TOP)/stamps/synth-$(TOP_SYNTH_HASH)
TOP_FLOORPLAN := $(TOP)/stamps/floorplan-$(TOP_FLOORPLAN_HASH)
TOP_PLACE := $(TOP)/stamps/place-$(TOP_PLACE_HASH)
TOP_CTS := $(TOP)/stamps/cts-$(TOP_CTS_HASH)
TOP_ROUTE := $(TOP)/stamps/route-$(TOP_ROUTE_HASH)
TOP_REPAIR := $(TOP)/stamps/repair-$(TOP_REPAIR_HASH)
TOP_FINAL := $(TOP)/stamps/final-$(TOP_FINAL_HASH)

.PHONY: synth floorplan place cts route repair final \
  slice-synth slice-floorplan slice-place slice-cts slice-route slice-repair slice-final slice-views \
  top-synth top-floorplan top-place top-cts top-route top-repair top-final \
  ci-place flow-check flow-check-slice flow-check-top clean-flow

synth: slice-synth top-synth
floorplan: slice-floorplan top-floorplan
place: slice-place top-place
cts: slice-cts top-cts
route: slice-route top-route
repair: slice-repair top-repair
final: slice-final top-final

slice-synth: $(SLICE_SYNTH)
slice-floorplan: $(SLICE_FLOORPLAN)
slice-place: $(SLICE_PLACE)
slice-cts: $(SLICE_CTS)
slice-route: $(SLICE_ROUTE)
slice-repair: $(SLICE_REPAIR)
slice-final: $(SLICE_FINAL)
slice-views: $(SLICE_VIEWS_$(SLICE_VIEW_SOURCE))
top-synth: $(TOP_SYNTH)
top-floorplan: $(TOP_FLOORPLAN)
top-place: $(TOP_PLACE)
top-cts: $(TOP_CTS)
top-route: $(TOP_ROUTE)
top-repair: $(TOP_REPAIR)
top-final: $(TOP_FINAL)

# slice
$(SLICE_SYNTH):
	rm -rf $(SLICE)/stamps
	$(call orfs,tiler_slice) clean_synth
	$(call orfs,tiler_slice) synth
	mkdir -p $(@D) && touch $@

$(SLICE_FLOORPLAN): $(SLICE_SYNTH)
	$(call clear_stamps,$(SLICE),2)
	$(call orfs,tiler_slice) clean_floorplan
	$(call orfs,tiler_slice) do-floorplan
	touch $@

$(SLICE_PLACE): $(SLICE_FLOORPLAN)
	$(call clear_stamps,$(SLICE),3)
	$(call orfs,tiler_slice) clean_place
	$(call orfs,tiler_slice) do-place
	$(call orfs_run,tiler_slice,flow/scripts/report_place.tcl,3_report_place)
	touch $@

$(SLICE_CTS): $(SLICE_PLACE)
	$(call clear_stamps,$(SLICE),4)
	$(call orfs,tiler_slice) clean_cts
	$(call orfs,tiler_slice) do-cts
	touch $@

$(SLICE_ROUTE): $(SLICE_CTS)
	$(call clear_stamps,$(SLICE),5)
	$(call orfs,tiler_slice) clean_route
	$(call orfs,tiler_slice) do-route
	cp $(SLICE_RESULTS)/5_3_fillcell.odb $(SLICE_RESULTS)/5_3_routed.odb
	touch $@

# A level's own repair step, the grade's where it has one
level_repair = $(firstword $(wildcard $(CURDIR)/flow/$(1)$(GRADE_SUFFIX)/repair.tcl $(CURDIR)/flow/$(1)/repair.tcl))

# Repair on the routed database, from the router's own result each time.
# The repaired design goes back to the route stage's detailed router as its
# global route.
$(SLICE_REPAIR): $(SLICE_ROUTE)
	$(call clear_stamps,$(SLICE),6)
	LEVEL_REPAIR_TCL=$(call level_repair,tiler_slice) $(call orfs_run,tiler_slice,flow/scripts/repair_routed.tcl,5_4_repair_routed)
	$(call orfs,tiler_slice) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(SLICE_FINAL): $(SLICE_REPAIR)
	$(call clear_stamps,$(SLICE),7)
	$(call orfs,tiler_slice) clean_finish
	$(call orfs,tiler_slice) do-finish
	$(call orfs,tiler_slice) do-gds
	touch $@

# Timing views of the slice for the top, one session for each corner,
# because a session with several corners gives every view the slow
# clock-to-output.
$(SLICE)/stamps/views-%: 
	rm -f $(SLICE)/stamps/views-$(VIEW_SOURCE)-*
	VIEW_SOURCE=$(VIEW_SOURCE) VIEW_CORNER=WC $(call orfs_run,tiler_slice,flow/scripts/write_views.tcl,views_$(VIEW_SOURCE)_WC)
	VIEW_SOURCE=$(VIEW_SOURCE) VIEW_CORNER=BC $(call orfs_run,tiler_slice,flow/scripts/write_views.tcl,views_$(VIEW_SOURCE)_BC)
	VIEW_SOURCE=$(VIEW_SOURCE) VIEW_CORNER=TC $(call orfs_run,tiler_slice,flow/scripts/write_views.tcl,views_$(VIEW_SOURCE)_TC)
	touch $@

$(SLICE_VIEWS_3_place): VIEW_SOURCE := 3_place
$(SLICE_VIEWS_3_place): $(SLICE_PLACE)
$(SLICE_VIEWS_6_final): VIEW_SOURCE := 6_final
$(SLICE_VIEWS_6_final): $(SLICE_FINAL)

# top, which reads the slice's views from synthesis on
$(TOP_SYNTH): $(SLICE_VIEWS_$(SLICE_VIEW_SOURCE))
	rm -rf $(TOP)/stamps
	$(call orfs,jimma_tiler) clean_synth
	$(call orfs,jimma_tiler) synth
	mkdir -p $(@D) && touch $@

$(TOP_FLOORPLAN): $(TOP_SYNTH)
	$(call clear_stamps,$(TOP),2)
	$(call orfs,jimma_tiler) clean_floorplan
	$(call orfs,jimma_tiler) do-floorplan
	touch $@

$(TOP_PLACE): $(TOP_FLOORPLAN)
	$(call clear_stamps,$(TOP),3)
	$(call orfs,jimma_tiler) clean_place
	$(call orfs,jimma_tiler) do-place
	$(call orfs_run,jimma_tiler,flow/scripts/report_place.tcl,3_report_place)
	touch $@

$(TOP_CTS): $(TOP_PLACE)
	$(call clear_stamps,$(TOP),4)
	$(call orfs,jimma_tiler) clean_cts
	$(call orfs,jimma_tiler) do-cts
	touch $@

$(TOP_ROUTE): $(TOP_CTS)
	$(call clear_stamps,$(TOP),5)
	$(call orfs,jimma_tiler) clean_route
	$(call orfs,jimma_tiler) do-route
	cp $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_3_routed.odb
	touch $@

# Repair on the routed database, as for the slice
$(TOP_REPAIR): $(TOP_ROUTE)
	$(call clear_stamps,$(TOP),6)
	LEVEL_REPAIR_TCL=$(call level_repair,jimma_tiler) $(call orfs_run,jimma_tiler,flow/scripts/repair_routed.tcl,5_4_repair_routed)
	$(call orfs,jimma_tiler) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The top's final stage mends its last hold misses on the final extraction
# by threshold swaps that keep every wire, so the DEF and the GDS are written
# after them.
$(TOP_FINAL): $(TOP_REPAIR)
	$(call clear_stamps,$(TOP),7)
	$(call orfs,jimma_tiler) clean_finish
	$(call orfs,jimma_tiler) do-finish
	$(call orfs_run,jimma_tiler,$(TOP_HOLD_SWAP),6_final_hold)
	$(call orfs,jimma_tiler) do-gds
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
	FLOW_CHECK_DB=3_3_place_gp.odb FLOW_CHECK_GLOBAL=1 $(call orfs_run,tiler_slice,tests/flow_check/flow_check.tcl,ci_flow_check)

# floorplan and scan checks on the placed databases
flow-check: flow-check-slice flow-check-top

flow-check-slice: $(SLICE_PLACE)
	$(call orfs_run,tiler_slice,tests/flow_check/flow_check.tcl,flow_check)

flow-check-top: $(TOP_PLACE)
	$(call orfs_run,jimma_tiler,tests/flow_check/flow_check.tcl,flow_check)

clean-flow:
	rm -rf $(BUILD)

# Continuous integration, the README's test command: the function checks at
# both levels, the slice placed and held to its floorplan, the early
# constraint checks of both levels (the top on its synthesised netlist, with
# the slice's placed views) and the own checks' cases that need no built
# database
SIGNOFF_JOBS ?= 6

.PHONY: ci ci-function ci-flow ci-grade
ci: ci-function ci-flow ci-grade check-cases-ci

ci-function:
	signoff run signoff/jimma_tiler.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_jimma_tiler
	signoff run signoff/tiler_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_tiler_slice

ci-flow:
	$(MAKE) SLICE_VIEW_SOURCE=3_place slice-views top-synth
	$(call orfs_run,tiler_slice,tests/flow_check/flow_check.tcl,ci_flow_check)
	signoff run signoff/tiler_slice.toml --early $(SLICE_RESULTS)/3_place.odb -j 4 --out build/signoff/ci_tiler_slice_early
	signoff run signoff/jimma_tiler.toml --early $(TOP_RESULTS)/1_2_yosys.v -D slice_views=3_place -j 4 --out build/signoff/ci_jimma_tiler_early

# The 1066.7 MHz grade: the lock and design checks of the top, the early
# checks of its slice on the synthesised netlist, which include the lock, and
# the configurations of its ECO revision read without a run
ci-grade:
	$(MAKE) GRADE=1067 slice-synth
	signoff run signoff/jimma_tiler_1067.toml --only lock,design -j 4 --out build/signoff/ci_jimma_tiler_1067_design
	signoff run signoff/tiler_slice_1067.toml --early build/flow_1067/tiler_slice/results/asap7/tiler_slice/base/1_2_yosys.v \
	  -j 4 --out build/signoff/ci_tiler_slice_1067_early
	signoff validate signoff/tiler_slice_1067_eco.toml
	signoff validate signoff/jimma_tiler_1067_eco.toml

# The project's own sign-off scripts, on the final results unless the
# netlists, parasitics or database (TARGETS_DB, a name in the level's results
# or a path) are named
CHECKS := build/checks$(GRADE_SUFFIX)
SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
TARGETS_DB ?= 6_final.odb

.PHONY: own-checks scan-shift scan-shift-slice scan-shift-top four-state setup-slots targets targets-slice targets-top \
  flat-timing flat-timing-wc-func flat-timing-wc-shift flat-timing-bc-func flat-timing-bc-shift
own-checks: scan-shift four-state setup-slots targets flat-timing

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	tests/scan_shift/scan_shift.sh $(CHECKS)/scan_shift/tiler_slice $(SLICE_RESULTS)/$(basename $(TARGETS_DB)).odb

scan-shift-top:
	tests/scan_shift/scan_shift.sh $(CHECKS)/scan_shift/jimma_tiler $(TOP_RESULTS)/$(basename $(TARGETS_DB)).odb \
	  $(SLICE_RESULTS)/$(basename $(TARGETS_DB)).odb

four-state:
	FOUR_STATE_DIR=$(CURDIR)/$(CHECKS)/four_state/tiler_slice tests/four_state/run.sh tiler_slice $(SLICE_NETLIST)
	FOUR_STATE_DIR=$(CURDIR)/$(CHECKS)/four_state/jimma_tiler tests/four_state/run.sh jimma_tiler $(TOP_NETLIST) $(SLICE_NETLIST)

setup-slots:
	SETUP_SLOTS_BUILD=$(CURDIR)/$(CHECKS)/setup_slots tests/setup_slots/setup_slots.sh 3

targets: targets-slice targets-top

targets-slice:
	TARGETS_DB=$(TARGETS_DB) $(call orfs_run,tiler_slice,tests/targets/targets.tcl,targets)

targets-top:
	TARGETS_DB=$(TARGETS_DB) $(call orfs_run,jimma_tiler,tests/targets/targets.tcl,targets)

# Pictures of both final levels with a red ring on each spare cluster, for
# the run records (runs/images)
.PHONY: spare-pictures
spare-pictures: $(SLICE_FINAL) $(TOP_FINAL)
	for level in tiler_slice jimma_tiler; do \
	  picture=$(CURDIR)/$(BUILD)/$${level}_spares.png; \
	  QT_QPA_PLATFORM=offscreen SPARE_PICTURE=$$picture $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/$${level}$(GRADE_SUFFIX)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$$level \
	    SLICE_RESULTS=$(CURDIR)/$(SLICE_RESULTS) "DONT_USE_CELLS=$(DONT_USE)" \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_picture.tcl RUN_LOG_NAME_STEM=spare_picture || exit 1; \
	  convert $$picture -fill none -stroke '#ff3030' -strokewidth 5 \
	    -draw "$$(awk '{printf "circle %d,%d %d,%d ", $$1, $$2, $$1 + $$3 + 6, $$2}' $$picture.marks)" \
	    -resize 1000x -colors 32 $(CURDIR)/$(BUILD)/$${level}_spares_marked.png || exit 1; \
	done

# Standard-cell leakage of both levels at TT and SS, a figure for the record
# beside the other grade's, one session for each corner
.PHONY: leakage
leakage: $(SLICE_FINAL) $(TOP_FINAL)
	LEAKAGE_CORNER=TC $(call orfs_run,tiler_slice,tests/targets/leakage.tcl,leakage_TC)
	LEAKAGE_CORNER=WC $(call orfs_run,tiler_slice,tests/targets/leakage.tcl,leakage_WC)
	LEAKAGE_CORNER=TC $(call orfs_run,jimma_tiler,tests/targets/leakage.tcl,leakage_TC)
	LEAKAGE_CORNER=WC $(call orfs_run,jimma_tiler,tests/targets/leakage.tcl,leakage_WC)

# One sta session for each corner and mode. Each corner takes the cells and
# SRAM views that the flow lists for the slice, and the top's SRAM view.
flat_liberty = $(shell $(call orfs,tiler_slice) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p') \
  $(shell $(call orfs,jimma_tiler) print-MACRO_LIBS | sed -n 's/^MACRO_LIBS: //p')
flat_timing = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBERTY="$(call flat_liberty,$(1))" GRADE_BUDGETS=$(GRADE_BUDGETS) \
  FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_SLICE_NETLIST=$(SLICE_NETLIST) \
  FLAT_TOP_SPEF=$(TOP_SPEF) FLAT_SLICE_SPEF=$(SLICE_SPEF) \
  sta -no_init -exit tests/flat_timing/flat_timing.tcl

flat-timing: flat-timing-wc-func flat-timing-wc-shift flat-timing-bc-func flat-timing-bc-shift

flat-timing-wc-func:
	$(call flat_timing,WC,func)

flat-timing-wc-shift:
	$(call flat_timing,WC,shift)

flat-timing-bc-func:
	$(call flat_timing,BC,func)

flat-timing-bc-shift:
	$(call flat_timing,BC,shift)

# Sign-off from a clean checkout: both levels of both revisions to GDS, the
# four sign-off runs, the project's own scripts and the hand-off views. The
# slice's run goes first at each revision, since the top's levels check reads
# it. It takes hours, so it stays out of CI. With make -k -j3 the top, the
# second revision's slice and the sign-off runs go side by side, and
# SIGNOFF_FLAGS=--release makes the four runs the release runs.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-slice signoff-top signoff-own
signoff: signoff-slice signoff-top signoff-own signoff-eco own-checks-eco clock-wires clock-wires-case \
  handoff handoff-eco

signoff-slice: $(SLICE_FINAL) $(SLICE_VIEWS_6_final)
	signoff run signoff/tiler_slice$(GRADE_SUFFIX).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/tiler_slice$(GRADE_SUFFIX)

signoff-top: $(TOP_FINAL) signoff-slice
	signoff run signoff/jimma_tiler$(GRADE_SUFFIX).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/jimma_tiler$(GRADE_SUFFIX)

signoff-own: $(SLICE_FINAL) $(SLICE_VIEWS_6_final) $(TOP_FINAL)
	$(MAKE) -k own-checks check-cases

# The 1066.7 MHz grade from a clean checkout: both levels to GDS with their
# spare cells, the metal-only ECO on them, the four sign-off runs, the
# project's own scripts and the hand-off views of both revisions, in build
# folders of its own
.PHONY: signoff-1067
signoff-1067:
	$(MAKE) GRADE=1067 signoff-slice signoff-top signoff-own signoff-eco own-checks-eco clock-wires check-cases-eco \
	  handoff handoff-eco leakage

# The second revision's sources and the hand-off views of both revisions
include eco/source.mk
include eco/eco.mk
include flow/handoff.mk

# bad inputs for the own checks
include tests/cases.mk
