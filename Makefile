# ============================================================================
# Makefile : synthesis and layout of cobalt_wme
# ============================================================================
# Each stage runs again when the content of its inputs changes. A stage's
# inputs are hashed into a stamp, and the stamp is rewritten only when the
# hash differs, so its date moves only then.

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

RTL_FILES  := rtl/wme_pkg.sv $(filter-out rtl/wme_pkg.sv rtl/cobalt_wme.sv,$(sort $(wildcard rtl/*.sv))) rtl/cobalt_wme.sv
FLOW_TCL   := flow/settings.tcl flow/libraries.tcl
SYNTH_DIR  := $(BUILD)/synth
FLOOR_DIR  := $(BUILD)/floorplan
PLACE_DIR  := $(BUILD)/place
CHECK_DIR  := $(BUILD)/checks

.PHONY: synth floorplan place picture ci-flow floorplan-case FORCE

synth:     $(SYNTH_DIR)/cobalt_wme.v
floorplan: $(FLOOR_DIR)/floorplan.odb
place:     $(PLACE_DIR)/place.def
picture:   $(PLACE_DIR)/place.png

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# $(call stamp,FILES,WORDS) writes the hashes of FILES and the WORDS to $@
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(RTL_FILES))

$(SYNTH_DIR)/cobalt_wme.v: $(SYNTH_DIR)/inputs.sha
	@printf '%s\n' $(abspath $(RTL_FILES)) > $(SYNTH_DIR)/rtl.f
	$(call synthesize,$(SYNTH_DIR)/rtl.f,constraints/func.sdc,$(SYNTH_DIR))

# ----------------------------------------------------------------------------
# Floorplan: outline, keep-out, macros, pins, taps and power grid
# ----------------------------------------------------------------------------
FLOOR_INPUTS = $(SYNTH_DIR)/cobalt_wme.v constraints/func.sdc $(FLOW_TCL) \
               flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl

$(FLOOR_DIR)/inputs.sha: $(SYNTH_DIR)/cobalt_wme.v FORCE
	$(call stamp,$(FLOOR_INPUTS),)

$(FLOOR_DIR)/floorplan.odb: $(FLOOR_DIR)/inputs.sha
	NETLIST=$(SYNTH_DIR)/cobalt_wme.v SDC=constraints/func.sdc OUT_DIR=$(FLOOR_DIR) \
	  $(call layout,flow/floorplan.tcl,$(FLOOR_DIR)/floorplan.log)

# ----------------------------------------------------------------------------
# Placement: scan, placement with timing at SS, congestion
# ----------------------------------------------------------------------------
PLACE_INPUTS = $(FLOOR_DIR)/floorplan.odb constraints/func.sdc $(FLOW_TCL) \
               flow/place.tcl flow/scan.tcl

$(PLACE_DIR)/inputs.sha: $(FLOOR_DIR)/floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS),)

$(PLACE_DIR)/place.def: $(PLACE_DIR)/inputs.sha
	FLOORPLAN_DB=$(FLOOR_DIR)/floorplan.odb SDC=constraints/func.sdc OUT_DIR=$(PLACE_DIR) \
	  $(call layout,flow/place.tcl,$(PLACE_DIR)/place.log)

$(PLACE_DIR)/place.png: $(PLACE_DIR)/place.def flow/picture.tcl
	$(call picture,$(PLACE_DIR)/place.def,$@)

# ----------------------------------------------------------------------------
# CI: synthesis and the flow through placement, with its checks
# ----------------------------------------------------------------------------
# Fails on an unconstrained endpoint or port in either mode, a constraint
# that matches nothing, an illegal macro, an unconnected supply (in the
# placement stage) or a miss of the floorplan and scan targets.
CHECK_INPUTS = $(PLACE_DIR)/place.def constraints/func.sdc constraints/shift.sdc \
               $(FLOW_TCL) flow/check_constraints.tcl scripts/check_floorplan.py

$(CHECK_DIR)/inputs.sha: $(PLACE_DIR)/place.def FORCE
	$(call stamp,$(CHECK_INPUTS),)

$(CHECK_DIR)/passed: $(CHECK_DIR)/inputs.sha
	@rm -f $@
	PLACE_DB=$(PLACE_DIR)/place.odb SDC=constraints/func.sdc REPORT=$(CHECK_DIR)/func_check_setup.rpt \
	  $(call layout,flow/check_constraints.tcl,$(CHECK_DIR)/func.log)
	PLACE_DB=$(PLACE_DIR)/place.odb SDC=constraints/shift.sdc REPORT=$(CHECK_DIR)/shift_check_setup.rpt \
	  $(call layout,flow/check_constraints.tcl,$(CHECK_DIR)/shift.log)
	$(call check_logs,$(SYNTH_DIR)/synth.log $(FLOOR_DIR)/floorplan.log $(PLACE_DIR)/place.log \
	  $(CHECK_DIR)/func.log $(CHECK_DIR)/shift.log)
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/place.def --settings flow/settings.tcl
	@touch $@

# The floorplan check must fail on a layout that misses every target
floorplan-case:
	@mkdir -p $(CHECK_DIR)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/cobalt_wme.def \
	    --settings flow/settings.tcl > $(CHECK_DIR)/floorplan_bad.rpt; then \
	  echo "check_floorplan.py passed the bad case"; exit 1; \
	else \
	  echo "check_floorplan.py fails the bad case as it must"; \
	fi

ci-flow: floorplan-case $(CHECK_DIR)/passed

FORCE:
