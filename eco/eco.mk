# Second revision: the functional ECO on each grade's routed databases. The
# base grade copies the changed cones in as new cells; the 1066.7 MHz grade
# makes the change on its spare cells, metal only (eco/grade_1067).

ECO := build/eco$(GRADE_SUFFIX)
ECO_CONFIG := $(if $(GRADE_SUFFIX),eco/grade$(GRADE_SUFFIX)/tiler_slice.mk,eco/tiler_slice.mk)
ECO_SCRIPTS := $(if $(GRADE_SUFFIX),$(wildcard eco/grade$(GRADE_SUFFIX)/*.tcl eco/grade$(GRADE_SUFFIX)/slice.mk) eco/eco_procs.tcl,$(wildcard eco/*.tcl))
ECO_SLICE_RESULTS := $(ECO)/tiler_slice/results/asap7/tiler_slice/base
ECO_TOP_RESULTS := $(ECO)/jimma_tiler/results/asap7/jimma_tiler/base
ECO_SYNTH_RESULTS := $(ECO)/synth/results/asap7/tiler_slice/base
ECO_MAKE := $(MAKE) -f $(firstword $(MAKEFILE_LIST))

# an ORFS call for one ECO work folder and configuration
eco_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(2) \
  WORK_HOME=$(CURDIR)/$(ECO)/$(1) \
  ECO_SOURCE=$(ECO_SOURCE) \
  NUM_CORES=$(NUM_CORES) \
  "DONT_USE_CELLS=$(DONT_USE)"

ECO_SYNTH_HASH := $(call stage_hash,$(ECO_CONFIG) $(wildcard eco/*.patch eco/source.mk),$(SLICE_SYNTH_HASH))
ECO_SLICE_HASH := $(call stage_hash,$(ECO_SCRIPTS),$(ECO_SYNTH_HASH)$(SLICE_FINAL_HASH))
ECO_VIEWS_HASH := $(call stage_hash,flow/scripts/write_views.tcl,$(ECO_SLICE_HASH))
ECO_TOP_HASH := $(call stage_hash,,$(ECO_VIEWS_HASH)$(TOP_FINAL_HASH))

ECO_SYNTH := $(ECO)/stamps/synth-$(ECO_SYNTH_HASH)
ECO_SLICE_FINAL := $(ECO)/stamps/slice-$(ECO_SLICE_HASH)
ECO_SLICE_VIEWS := $(ECO)/stamps/views-$(ECO_VIEWS_HASH)
ECO_TOP_FINAL := $(ECO)/stamps/top-$(ECO_TOP_HASH)

.PHONY: eco eco-synth eco-slice eco-top signoff-eco signoff-eco-slice signoff-eco-top own-checks-eco \
  clock-wires clock-wires-case
eco: eco-slice eco-top
eco-synth: $(ECO_SYNTH)
eco-slice: $(ECO_SLICE_FINAL) $(ECO_SLICE_VIEWS)
eco-top: $(ECO_TOP_FINAL)

# patched RTL, synthesised with the grade's settings
$(ECO_SYNTH):
	rm -f $(addprefix $(ECO)/stamps/,synth-* slice-* views-* top-*)
	$(ECO_MAKE) eco-source
	$(call eco_orfs,synth,$(ECO_CONFIG)) clean_synth
	$(call eco_orfs,synth,$(ECO_CONFIG)) synth
	mkdir -p $(@D) && touch $@

ifeq ($(GRADE),base)

# eco/eco.tcl copies the changed cones into the base's final slice database
# and writes its global route as 5_1_grt.odb. The route stage's detailed
# router and fill follow, as in the base, then eco/eco_check.tcl reports
# the figures, and the stock final report and GDS steps end it.
$(ECO_SLICE_FINAL): $(ECO_SYNTH) $(SLICE_FINAL)
	rm -f $(ECO)/stamps/slice-* $(ECO)/stamps/views-* $(ECO)/stamps/top-*
	rm -rf $(ECO)/tiler_slice
	mkdir -p $(ECO_SLICE_RESULTS)
	cp $(ECO_SYNTH_RESULTS)/1_synth.odb $(ECO_SYNTH_RESULTS)/1_2_yosys.v $(ECO_SLICE_RESULTS)/
	ECO_BASE=$(CURDIR)/$(SLICE_RESULTS) ECO_NETLIST=$(CURDIR)/$(ECO_SYNTH_RESULTS)/1_synth.odb \
	  $(call eco_orfs,tiler_slice,eco/tiler_slice.mk) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(call eco_orfs,tiler_slice,eco/tiler_slice.mk) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ECO_BASE=$(CURDIR)/$(SLICE_RESULTS) \
	  $(call eco_orfs,tiler_slice,eco/tiler_slice.mk) run RUN_SCRIPT=$(CURDIR)/eco/eco_check.tcl RUN_LOG_NAME_STEM=6_0_eco_check
	$(call eco_orfs,tiler_slice,eco/tiler_slice.mk) do-finish
	$(call eco_orfs,tiler_slice,eco/tiler_slice.mk) do-gds
	touch $@
else
include eco/grade$(GRADE_SUFFIX)/slice.mk
endif

# timing views for the top, one session for each corner
$(ECO_SLICE_VIEWS): $(ECO_SLICE_FINAL)
	rm -f $(ECO)/stamps/views-* $(ECO)/stamps/top-*
	for corner in WC BC TC; do \
	  VIEW_SOURCE=6_final VIEW_CORNER=$$corner $(call eco_orfs,tiler_slice,$(ECO_CONFIG)) \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_6_final_$$corner || exit 1; \
	done
	touch $@

# The top keeps the base's databases, netlists, constraints and parasitics.
# Its chain file takes the slice's new chain lengths, and its GDS the new
# slice.
$(ECO_TOP_FINAL): $(ECO_SLICE_VIEWS) $(TOP_FINAL)
	rm -f $(ECO)/stamps/top-*
	rm -rf $(ECO)/jimma_tiler
	mkdir -p $(ECO_TOP_RESULTS) $(ECO)/jimma_tiler/logs/asap7/jimma_tiler/base
	cp $(addprefix $(TOP_RESULTS)/,1_synth.odb 1_2_yosys.v 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef) \
	  $(ECO_TOP_RESULTS)/
	awk 'FNR == NR { if ($$3 == "flop") stages[$$1]++; next } $$3 == "block" { $$4 = stages[$$1] } { print }' \
	  $(ECO_SLICE_RESULTS)/scan_chains.txt $(TOP_RESULTS)/scan_chains.txt > $(ECO_TOP_RESULTS)/scan_chains.txt
	$(call eco_orfs,jimma_tiler,flow/jimma_tiler$(GRADE_SUFFIX)/config.mk) \
	  SLICE_RESULTS=$(CURDIR)/$(ECO_SLICE_RESULTS) SLICE_VIEW_SOURCE=6_final do-gds
	touch $@

# Sign-off of both ECO configurations, the slice first, since the top's
# levels check reads the slice's run. Each compares with the base results
# that this Makefile names.
# The ECO top's levels check reads the ECO slice's run, so they never overlap.
signoff-eco: signoff-eco-slice signoff-eco-top

signoff-eco-slice: eco-slice
	signoff run signoff/tiler_slice$(GRADE_SUFFIX)_eco.toml $(SIGNOFF_FLAGS) -D base=$(SLICE_RESULTS) -j $(SIGNOFF_JOBS) \
	  --out build/signoff/tiler_slice$(GRADE_SUFFIX)_eco

signoff-eco-top: eco-top signoff-eco-slice
	signoff run signoff/jimma_tiler$(GRADE_SUFFIX)_eco.toml $(SIGNOFF_FLAGS) -D base=$(TOP_RESULTS) -j $(SIGNOFF_JOBS) \
	  --out build/signoff/jimma_tiler$(GRADE_SUFFIX)_eco

# Clock wires of the ECO slice against the base slice's
CLOCK_WIRES := $(ECO)/checks/clock_wires
clock_wires = CLOCK_WIRES_BASE=$(SLICE_RESULTS)/6_final.odb CLOCK_WIRES_ECO=$(1) \
  openroad -no_init -exit tests/clock_wires/clock_wires.tcl

clock-wires: eco-slice
	$(call clock_wires,$(ECO_SLICE_RESULTS)/6_final.odb)

# A copy of the base database with one clock leaf's wire a track higher must
# fail the comparison, with the moved wire named.
clock-wires-case: $(SLICE_FINAL)
	mkdir -p $(CLOCK_WIRES)
	CLOCK_WIRES_SOURCE=$(SLICE_RESULTS)/6_final.odb CLOCK_WIRES_MOVED=$(CLOCK_WIRES)/moved.odb \
	  openroad -no_init -exit tests/cases/clock_wires/move_clock_wire.tcl
	! $(call clock_wires,$(CLOCK_WIRES)/moved.odb) > $(CLOCK_WIRES)/moved.log 2>&1
	cat $(CLOCK_WIRES)/moved.log
	grep -q "base shapes moved or gone" $(CLOCK_WIRES)/moved.log
	grep -q "clock_wires: FAIL (1 of" $(CLOCK_WIRES)/moved.log

# The project's own scripts on the ECO revision: the same rules, pointed at
# the ECO's results
own-checks-eco: eco
	$(ECO_MAKE) -k BUILD=$(ECO) CHECKS=$(ECO)/checks \
	  SLICE_RESULTS=$(ECO_SLICE_RESULTS) TOP_RESULTS=$(ECO_TOP_RESULTS) \
	  SLICE_NETLIST=$(ECO_SLICE_RESULTS)/6_final.v TOP_NETLIST=$(ECO_TOP_RESULTS)/6_final.v \
	  SLICE_SPEF=$(ECO_SLICE_RESULTS)/6_final.spef TOP_SPEF=$(ECO_TOP_RESULTS)/6_final.spef \
	  scan-shift four-state targets flat-timing
