# Metal-only ECO slice of the 1066.7 MHz grade, which eco/eco.mk includes

ECO_SLICE_REPORTS := $(ECO)/tiler_slice/reports/asap7/tiler_slice/base
ECO_SLICE_LOGS := $(ECO)/tiler_slice/logs/asap7/tiler_slice/base

# How the ECO is routed: full (every signal net is routed again over its
# guides) or held (untouched nets keep their wires). The held route was
# tried first and left 66 corner-spacing violations against held wires in
# sign-off's routing check (run GE1), which its router does not see, so the
# ECO routes every signal net again. Every cell stays in its place either way.
ECO_ROUTE ?= full

# Route stage on a database whose held nets are special (held_nets.tcl). The
# detailed router runs for at most five iterations. Where violations remain,
# the held nets that they name are routed again (held_free.tcl), at most
# twice. Violations left after that go to one whole route in the route
# stage's own settings, and the held nets then get their wires back. $(1) is
# the flow call.
define held_route
for pass in 0 1 2; do \
  if [ $$pass != 0 ]; then \
    grep -q "violation type" $(ECO_SLICE_REPORTS)/5_route_drc.rpt || break; \
    $(1) run RUN_SCRIPT=$(CURDIR)/eco/grade_1067/held_free.tcl RUN_LOG_NAME_STEM=5_2_free_$$pass || exit 1; \
  fi; \
  $(1) DETAILED_ROUTE_END_ITERATION=5 do-5_2_route || exit 1; \
  cp $(ECO_SLICE_LOGS)/5_2_route.log $(ECO_SLICE_LOGS)/5_2_route_$$pass.log; \
done
if grep -q "violation type" $(ECO_SLICE_REPORTS)/5_route_drc.rpt; then $(1) do-5_2_route; fi
$(1) run RUN_SCRIPT=$(CURDIR)/eco/grade_1067/held_release.tcl RUN_LOG_NAME_STEM=5_2_release
endef

# eco/grade_1067/metal_only.tcl makes the change on the grade's final slice
# database with its spare cells and writes the global route as 5_1_grt.odb.
# The route stage's detailed router routes it with every cell and fill cell
# in its place. The check compares the cells and wires with the grade's
# slice, and the stock final report and GDS steps end it. The spare flops
# were stitched with the grade, so the chains keep their file.
$(ECO_SLICE_FINAL): $(ECO_SYNTH) $(SLICE_FINAL)
	rm -f $(ECO)/stamps/slice-* $(ECO)/stamps/views-* $(ECO)/stamps/top-*
	rm -rf $(ECO)/tiler_slice
	mkdir -p $(ECO_SLICE_RESULTS)
	cp $(ECO_SYNTH_RESULTS)/1_synth.odb $(ECO_SYNTH_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/scan_chains.txt \
	  $(ECO_SLICE_RESULTS)/
	ECO_BASE=$(CURDIR)/$(SLICE_RESULTS) ECO_ROUTE=$(ECO_ROUTE) \
	  $(call eco_orfs,tiler_slice,$(ECO_CONFIG)) run RUN_SCRIPT=$(CURDIR)/eco/grade_1067/metal_only.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(if $(filter held,$(ECO_ROUTE)),$(call held_route,$(call eco_orfs,tiler_slice,$(ECO_CONFIG))),$(call eco_orfs,tiler_slice,$(ECO_CONFIG)) do-5_2_route)
	$(call eco_orfs,tiler_slice,$(ECO_CONFIG)) do-5_3_fillcell do-5_route do-5_route.sdc
	ECO_BASE=$(CURDIR)/$(SLICE_RESULTS) \
	  $(call eco_orfs,tiler_slice,$(ECO_CONFIG)) run RUN_SCRIPT=$(CURDIR)/eco/grade_1067/metal_only_check.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_check
	$(call eco_orfs,tiler_slice,$(ECO_CONFIG)) do-finish
	$(call eco_orfs,tiler_slice,$(ECO_CONFIG)) do-gds
	touch $@

# Bad inputs for the ECO's own checks. The ECO script on a copy of the
# grade's slice whose spare AOI22 cells carry OAI22 masters must stop on its
# check of each new net's function, and the cell check must fail on a copy of
# the routed ECO slice with one spare moved a site.
ECO_CASES = $(CASES)/eco
eco_case_run = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(ECO_CONFIG) \
  WORK_HOME=$(CURDIR)/$(ECO_CASES)/$(1) ECO_SOURCE=$(ECO_SOURCE) NUM_CORES=$(NUM_CORES) "DONT_USE_CELLS=$(DONT_USE)" \
  run RUN_SCRIPT=$(CURDIR)/eco/grade_1067/$(2) RUN_LOG_NAME_STEM=$(1)

.PHONY: check-cases-eco case-metal-only case-metal-only-check
check-cases-eco: case-metal-only case-metal-only-check

case-metal-only: $(SLICE_FINAL) $(ECO_SYNTH)
	rm -rf $(ECO_CASES)/metal_only
	mkdir -p $(ECO_CASES)/metal_only/base $(ECO_CASES)/metal_only/results/asap7/tiler_slice/base
	CASE_DB=$(SLICE_RESULTS)/6_final.odb CASE_OUT=$(ECO_CASES)/metal_only/base/6_final.odb \
	  openroad -no_init -no_splash -exit tests/cases/eco/swap_spare_function.tcl > $(ECO_CASES)/metal_only/plant.log 2>&1
	ECO_BASE=$(CURDIR)/$(ECO_CASES)/metal_only/base ECO_ROUTE=$(ECO_ROUTE) \
	  $(call expect_failure,eco/metal_only) 'metal_only: final_bound_low\[0\] next state does not have the function' \
	  $(call eco_case_run,metal_only,metal_only.tcl)

case-metal-only-check: $(ECO_SLICE_FINAL)
	rm -rf $(ECO_CASES)/metal_only_check
	mkdir -p $(ECO_CASES)/metal_only_check/results/asap7/tiler_slice/base
	cp $(ECO_SLICE_RESULTS)/eco_touched_nets.txt $(ECO_CASES)/metal_only_check/results/asap7/tiler_slice/base/
	CASE_DB=$(ECO_SLICE_RESULTS)/5_route.odb CASE_OUT=$(ECO_CASES)/metal_only_check/results/asap7/tiler_slice/base/5_route.odb \
	  openroad -no_init -no_splash -exit tests/cases/eco/move_spare.tcl > $(ECO_CASES)/metal_only_check/plant.log 2>&1
	ECO_BASE=$(CURDIR)/$(SLICE_RESULTS) \
	  $(call expect_failure,eco/metal_only_check) 'metal_only_check: cells changed \(0 added, 0 removed, 0 resized, 1 moved\)' \
	  $(call eco_case_run,metal_only_check,metal_only_check.tcl)
