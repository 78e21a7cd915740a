# Bad inputs for the project's own checks
#
# Each case runs one check on a bad input from tests/cases and passes only
# when the check fails and prints its expected line.

CASES := build/cases$(GRADE_SUFFIX)
expect_failure = tests/cases/expect_failure.sh $@ $(CASES)/$(1).log

.PHONY: check-cases check-cases-ci case-scan-shift case-four-state case-setup-slots case-scan-shift-routed \
  case-targets case-flow-check case-flat-timing case-clock-wires
check-cases: case-scan-shift case-four-state case-setup-slots case-scan-shift-routed case-targets case-flow-check \
  case-flat-timing
check-cases-ci: case-scan-shift case-four-state case-setup-slots

# scan shift with the link into chain 5's second stage open
case-scan-shift:
	rm -rf $(CASES)/scan_shift
	mkdir -p $(CASES)/scan_shift/db
	FLOW_HOME=$(FLOW_HOME) CASE_NETLIST=tests/cases/scan_shift/open_link.v CASE_TOP=scan_open_link \
	  CASE_DB=$(CASES)/scan_shift/db/open_link.odb \
	  openroad -no_init -no_splash -exit tests/cases/netlist_db.tcl > $(CASES)/scan_shift/db.log 2>&1
	cp tests/cases/scan_shift/open_link_chains.txt $(CASES)/scan_shift/db/scan_chains.txt
	FLOW_HOME=$(FLOW_HOME) $(call expect_failure,scan_shift/check) 'chain  5  FAIL: scan_out\[5\] is X' \
	  tests/scan_shift/scan_shift.sh $(CASES)/scan_shift/work $(CASES)/scan_shift/db/open_link.odb

# four-state reset of a slice netlist whose lane 0 valid register has no reset
case-four-state:
	rm -rf $(CASES)/four_state
	FLOW_HOME=$(FLOW_HOME) FOUR_STATE_DIR=$(CURDIR)/$(CASES)/four_state/work \
	  $(call expect_failure,four_state/check) '^four_state: lane_out_valid unknown' \
	  tests/four_state/run.sh tiler_slice tests/cases/four_state/tiler_slice_unreset.v

# Setup slots held for the whole chain latency (design review, DR-2), at
# three slots. We chose a real fault that the bench passes functionally, since
# only the throughput bound can catch it, and neither a planted figure nor a
# slot count outside 3 to 5 would show that the script judges a real run.
case-setup-slots:
	rm -rf $(CASES)/setup_slots
	mkdir -p $(CASES)/setup_slots/source/tests
	cp -R rtl tb models design.json $(CASES)/setup_slots/source/
	cp -R tests/setup_slots $(CASES)/setup_slots/source/tests/
	patch -d $(CASES)/setup_slots/source -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
	  < tests/cases/setup_slots/chain_latency_hold.patch
	SETUP_SLOTS_BUILD=$(CURDIR)/$(CASES)/setup_slots/work \
	  $(call expect_failure,setup_slots/check) 'setup_slots: FAIL: appends_per_cycle [0-9.]+ at 3 setup slots, below 3.9' \
	  $(CASES)/setup_slots/source/tests/setup_slots/setup_slots.sh 3

# The cases below plant their fault in a copy of a built database or netlist,
# so they need the routed build. The sign-off configurations plant the same
# faults in their copy of the build as [[fault]] entries.

# scan shift of the routed slice with one flop's scan input on chain 5 open
case-scan-shift-routed:
	rm -rf $(CASES)/scan_shift_routed
	mkdir -p $(CASES)/scan_shift_routed/db
	cp $(SLICE_RESULTS)/scan_chains.txt $(CASES)/scan_shift_routed/db/
	CASE_DB=$(SLICE_RESULTS)/6_final.odb CASE_OUT=$(CASES)/scan_shift_routed/db/6_final.odb \
	  openroad -no_init -no_splash -exit tests/cases/scan_shift/open_link.tcl > $(CASES)/scan_shift_routed/plant.log 2>&1
	$(call expect_failure,scan_shift_routed/check) 'chain  5  FAIL: scan_out\[5\] is X' \
	  tests/scan_shift/scan_shift.sh $(CASES)/scan_shift_routed/work $(CASES)/scan_shift_routed/db/6_final.odb

# targets with three in ten of the routed slice's logic cells swapped to SLVT
case-targets:
	rm -rf $(CASES)/targets
	mkdir -p $(CASES)/targets
	FLOW_HOME=$(FLOW_HOME) CASE_DB=$(SLICE_RESULTS)/6_final.odb CASE_OUT=$(CASES)/targets/6_final.odb \
	  openroad -no_init -no_splash -exit tests/cases/targets/slvt_share.tcl > $(CASES)/targets/plant.log 2>&1
	TARGETS_DB=$(CURDIR)/$(CASES)/targets/6_final.odb \
	  $(call expect_failure,targets/check) 'SLVT [0-9.]+ % .*limit 28 %: FAIL' \
	  $(call orfs_run,tiler_slice,tests/targets/targets.tcl,case_targets)

# flow check with entry bank 0 of the placed slice flipped from R180 to MX
case-flow-check:
	rm -rf $(CASES)/flow_check
	mkdir -p $(CASES)/flow_check
	CASE_DB=$(SLICE_RESULTS)/3_place.odb CASE_OUT=$(CASES)/flow_check/3_place.odb \
	  openroad -no_init -no_splash -exit tests/cases/flow_check/flip_macro.tcl > $(CASES)/flow_check/plant.log 2>&1
	FLOW_CHECK_DB=$(CURDIR)/$(CASES)/flow_check/3_place.odb \
	  $(call expect_failure,flow_check/check) '^FAIL macro u_entries.g_bank\[0\].u_sram.u_macro is MX, planned R180' \
	  $(call orfs_run,tiler_slice,tests/flow_check/flow_check.tcl,case_flow_check)

# Flat timing with slice 2's last core_clk feed buffer downsized, which makes
# its mean flop arrival about 45 ps later at SS
case-flat-timing:
	rm -rf $(CASES)/flat_timing
	mkdir -p $(CASES)/flat_timing
	tests/cases/flat_timing/slow_slice_clock.sh $(TOP_NETLIST) $(CASES)/flat_timing/6_final.v
	$(call expect_failure,flat_timing/check) 'core_clk arrival within [0-9.]+ ps of the mean [0-9.]+ ps, window 30.0 ps: FAIL' \
	  $(MAKE) --no-print-directory flat-timing-wc-func TOP_NETLIST=$(CASES)/flat_timing/6_final.v

# The clock-wire comparison needs the ECO slice, so its case runs with the
# ECO's own checks (eco/eco.mk).
case-clock-wires: clock-wires-case
