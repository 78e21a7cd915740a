# Hand-off views for chip integration, one folder for each revision. The
# Makefile includes this after its stamps, which the rules below depend on.

HANDOFF := build/handoff$(GRADE_SUFFIX)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Folders and final stamps of the physical ECO, and its copy of the
# constraints. eco/eco.mk sets its own, ahead of this file or after it.
ECO_SLICE_RESULTS ?= build/eco/tiler_slice
ECO_TOP_RESULTS ?= build/eco/jimma_tiler
ECO_SLICE_FINAL ?= $(ECO_SLICE_RESULTS)/stamps/final
ECO_TOP_FINAL ?= $(ECO_TOP_RESULTS)/stamps/final
ECO_CONSTRAINTS ?= build/eco/src/constraints

# results, final stamps and constraints of each revision
HANDOFF_base_tiler_slice_RESULTS = $(SLICE_RESULTS)
HANDOFF_base_tiler_slice_FINAL = $(SLICE_FINAL)
HANDOFF_base_jimma_tiler_RESULTS = $(TOP_RESULTS)
HANDOFF_base_jimma_tiler_FINAL = $(TOP_FINAL) $(SLICE_VIEWS_6_final)
HANDOFF_base_CONSTRAINTS = constraints
HANDOFF_eco_tiler_slice_RESULTS = $(ECO_SLICE_RESULTS)
HANDOFF_eco_tiler_slice_FINAL = $(ECO_SLICE_FINAL)
HANDOFF_eco_jimma_tiler_RESULTS = $(ECO_TOP_RESULTS)
HANDOFF_eco_jimma_tiler_FINAL = $(ECO_TOP_FINAL)
HANDOFF_eco_CONSTRAINTS = $(ECO_CONSTRAINTS)

# A hand-off script in a level's flow environment, on the revision's
# constraints. It gets a work folder of its own, so that nothing is written
# beside the flow's results, and the top is given the slice's views of the
# same revision.
handoff_run = $(call orfs,$(1)) run \
  WORK_HOME=$(CURDIR)/$(HANDOFF)/work/$(2)/$(1) \
  SDC_FILE=$(abspath $(HANDOFF_$(2)_CONSTRAINTS)/$(1).sdc) \
  SLICE_VIEWS=$(CURDIR)/$(HANDOFF)/$(2)/tiler_slice \
  WC_BLOCK_LIBS= BC_BLOCK_LIBS= \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/$(3) RUN_LOG_NAME_STEM=$(4)

# Views of one level in one revision: revision, level, and at the top the
# path and name stem of the slice's views. The final stamps already change
# with the constraints. Each view is written under a temporary name and
# renamed once complete, so a failed run leaves nothing that looks finished.
define handoff_level
$(HANDOFF)/$(1)/$(2)/$(2).gds $(HANDOFF)/$(1)/$(2)/$(2).v $(HANDOFF)/$(1)/$(2)/$(2).spef: \
    $(HANDOFF)/$(1)/$(2)/$(2).%: $$$$(HANDOFF_$(1)_$(2)_FINAL)
	mkdir -p $$(@D)
	cp $$(abspath $$(HANDOFF_$(1)_$(2)_RESULTS))/6_final.$$* $$@.part
	mv $$@.part $$@

$(HANDOFF)/$(1)/$(2)/$(2).lef: $$$$(HANDOFF_$(1)_$(2)_FINAL) $(HANDOFF)/$(1)/$(2)/$(2).spef \
    flow/scripts/handoff_views.tcl $(if $(3),$(3)_SS.lib)
	HANDOFF_CORNER=SS HANDOFF_RESULTS=$$(abspath $$(HANDOFF_$(1)_$(2)_RESULTS)) \
	  HANDOFF_SPEF=$(CURDIR)/$(HANDOFF)/$(1)/$(2)/$(2).spef HANDOFF_BLOCK=$(if $(3),$(CURDIR)/$(3)) \
	  SIGNOFF_MODE= HANDOFF_LIBERTY= HANDOFF_LEF=$(CURDIR)/$$@.part \
	  $$(call handoff_run,$(2),$(1),handoff_views.tcl,lef)
	mv $$@.part $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib): $(HANDOFF)/$(1)/$(2)/$(2)_%.lib: \
    $$$$(HANDOFF_$(1)_$(2)_FINAL) $(HANDOFF)/$(1)/$(2)/$(2).spef \
    flow/scripts/handoff_views.tcl $(if $(3),$(3)_%.lib)
	HANDOFF_CORNER=$$* HANDOFF_RESULTS=$$(abspath $$(HANDOFF_$(1)_$(2)_RESULTS)) \
	  HANDOFF_SPEF=$(CURDIR)/$(HANDOFF)/$(1)/$(2)/$(2).spef HANDOFF_BLOCK=$(if $(3),$(CURDIR)/$(3)) \
	  SIGNOFF_MODE= HANDOFF_LIBERTY=$(CURDIR)/$$@.part HANDOFF_LEF= \
	  $$(call handoff_run,$(2),$(1),handoff_views.tcl,liberty_$$*)
	mv $$@.part $$@

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(2)/$(2)_$(mode).sdc): $(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: \
    $$$$(HANDOFF_$(1)_$(2)_FINAL) $(HANDOFF)/$(1)/$(2)/$(2).spef \
    flow/scripts/handoff_sdc.tcl \
    $(if $(3),$(foreach corner,$(HANDOFF_CORNERS),$(3)_$(corner).lib))
	SIGNOFF_MODE=$$* HANDOFF_RESULTS=$$(abspath $$(HANDOFF_$(1)_$(2)_RESULTS)) \
	  HANDOFF_SPEF=$(CURDIR)/$(HANDOFF)/$(1)/$(2)/$(2).spef HANDOFF_BLOCK=$(if $(3),$(CURDIR)/$(3)) \
	  HANDOFF_SDC=$(CURDIR)/$$@.part \
	  $$(call handoff_run,$(2),$(1),handoff_sdc.tcl,sdc_$$*)
	mv $$@.part $$@

HANDOFF_$(1)_$(2) := $(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.gds .lef .v .spef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# every view read back, once for each mode
$(HANDOFF)/work/$(1)/$(2)/checked: $$(HANDOFF_$(1)_$(2)) flow/scripts/handoff_check.tcl \
    $(if $(3),$(3).lef $(3)_SS.lib $(3)_FF.lib)
	HANDOFF_MODE=func HANDOFF_VIEWS=$(CURDIR)/$(HANDOFF)/$(1)/$(2) HANDOFF_BLOCK=$(if $(3),$(CURDIR)/$(3)) \
	  $$(call handoff_run,$(2),$(1),handoff_check.tcl,check_func)
	HANDOFF_MODE=shift HANDOFF_VIEWS=$(CURDIR)/$(HANDOFF)/$(1)/$(2) HANDOFF_BLOCK=$(if $(3),$(CURDIR)/$(3)) \
	  $$(call handoff_run,$(2),$(1),handoff_check.tcl,check_shift)
	touch $$@
endef

# The revision's folders, stamps and constraints are looked up in the second
# expansion, once every makefile is read, so eco/eco.mk may set them anywhere.
.SECONDEXPANSION:
$(eval $(call handoff_level,base,tiler_slice))
$(eval $(call handoff_level,base,jimma_tiler,$(HANDOFF)/base/tiler_slice/tiler_slice))
$(eval $(call handoff_level,eco,tiler_slice))
$(eval $(call handoff_level,eco,jimma_tiler,$(HANDOFF)/eco/tiler_slice/tiler_slice))

.PHONY: handoff handoff-eco
handoff: $(HANDOFF)/work/base/tiler_slice/checked $(HANDOFF)/work/base/jimma_tiler/checked
handoff-eco: $(HANDOFF)/work/eco/tiler_slice/checked $(HANDOFF)/work/eco/jimma_tiler/checked
