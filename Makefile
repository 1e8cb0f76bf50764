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
# Procs that stand for the layout tool's own commands in the flow's scripts
export LAYOUT_HOOKS := tools/layout_hooks.tcl
-include scripts/checks.mk

RTL_FILES  := rtl/wme_pkg.sv $(filter-out rtl/wme_pkg.sv rtl/cobalt_wme.sv,$(sort $(wildcard rtl/*.sv))) rtl/cobalt_wme.sv
FLOW_TCL   := flow/settings.tcl flow/libraries.tcl flow/reports.tcl
LATE_TCL   := flow/settings.tcl flow/scenes.tcl flow/reports.tcl constraints/func.sdc constraints/shift.sdc
SYNTH_DIR  := $(BUILD)/synth
FLOOR_DIR  := $(BUILD)/floorplan
PLACE_DIR  := $(BUILD)/place
CTS_DIR    := $(BUILD)/cts
GRT_DIR    := $(BUILD)/global_route
ROUTE_DIR  := $(BUILD)/route
ECO_DIR    := $(BUILD)/eco
FINAL_DIR  := $(BUILD)/final
CHECK_DIR  := $(BUILD)/checks
EQUIV_DIR  := $(BUILD)/equiv
EARLY_DIR  := $(BUILD)/early

.PHONY: synth floorplan place picture final-picture units-picture cts global_route route eco final equiv early ci-flow floorplan-case FORCE

synth:        $(SYNTH_DIR)/cobalt_wme.v
floorplan:    $(FLOOR_DIR)/floorplan.odb
place:        $(PLACE_DIR)/place.def
picture:      $(PLACE_DIR)/place.png
final-picture: $(FINAL_DIR)/layout.png
units-picture: $(FINAL_DIR)/units.png
cts:          $(CTS_DIR)/cts.odb
global_route: $(GRT_DIR)/global_route.odb
route:        $(ROUTE_DIR)/route.odb
eco:          $(ECO_DIR)/eco.odb
final:        $(FINAL_DIR)/cobalt_wme.gds
equiv:        $(EQUIV_DIR)/passed
early:        $(EARLY_DIR)/passed

# $(call picture,DEF,PNG): layout picture drawn by OpenROAD
picture = QT_QPA_PLATFORM=offscreen DEF=$(1) PICTURE=$(2) openroad -no_init -no_splash -exit flow/picture.tcl \
          > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# $(call stream,DEF,GDS): KLayout stream-out with the platform's layer map
stream = DEF=$(1) GDS=$(2) klayout -zz -r flow/stream_gds.py > $(2).log 2>&1 \
         || { tail -20 $(2).log; exit 1; }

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

# Synthesis reads a copy of the RTL, which the equivalence check reads too,
# so that both see the same source while the work tree moves on
$(SYNTH_DIR)/cobalt_wme.v: $(SYNTH_DIR)/inputs.sha
	@rm -rf $(SYNTH_DIR)/rtl
	@mkdir -p $(SYNTH_DIR)/rtl
	@cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	@printf '%s\n' $(abspath $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))) > $(SYNTH_DIR)/rtl.f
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
               flow/place.tcl flow/scan.tcl flow/bumps.tcl $(LAYOUT_HOOKS)

$(PLACE_DIR)/inputs.sha: $(FLOOR_DIR)/floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS),)

$(PLACE_DIR)/place.def: $(PLACE_DIR)/inputs.sha
	FLOORPLAN_DB=$(FLOOR_DIR)/floorplan.odb SDC=constraints/func.sdc OUT_DIR=$(PLACE_DIR) \
	  $(call layout,flow/place.tcl,$(PLACE_DIR)/place.log)

$(PLACE_DIR)/place.png: $(PLACE_DIR)/place.def flow/picture.tcl
	$(call picture,$(PLACE_DIR)/place.def,$@)

# The routed picture, runs/layout.png, is a copy of this one
$(FINAL_DIR)/layout.png: $(FINAL_DIR)/cobalt_wme.def flow/picture.tcl
	RESOLUTION=0.45 $(call picture,$(FINAL_DIR)/cobalt_wme.def,$@)

# Placed cells coloured by unit, without wires. The README's picture,
# runs/floorplan_units.png, is a copy of this one.
$(FINAL_DIR)/units.png: $(FINAL_DIR)/cobalt_wme.def scripts/unit_picture.py
	python3 scripts/unit_picture.py $(FINAL_DIR)/cobalt_wme.def $@ \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef > $@.log

# ----------------------------------------------------------------------------
# Clock trees of both modes, repair at SS and FF
# ----------------------------------------------------------------------------
CTS_INPUTS = $(PLACE_DIR)/place.odb $(LATE_TCL) flow/cts.tcl

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/place.def FORCE
	$(call stamp,$(CTS_INPUTS),)

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha
	PLACE_DB=$(PLACE_DIR)/place.odb OUT_DIR=$(CTS_DIR) \
	  $(call layout,flow/cts.tcl,$(CTS_DIR)/cts.log)

# ----------------------------------------------------------------------------
# Global route and repair on its wires
# ----------------------------------------------------------------------------
GRT_INPUTS = $(CTS_DIR)/cts.odb $(LATE_TCL) flow/global_route.tcl

$(GRT_DIR)/inputs.sha: $(CTS_DIR)/cts.odb FORCE
	$(call stamp,$(GRT_INPUTS),)

$(GRT_DIR)/global_route.odb: $(GRT_DIR)/inputs.sha
	CTS_DB=$(CTS_DIR)/cts.odb OUT_DIR=$(GRT_DIR) \
	  $(call layout,flow/global_route.tcl,$(GRT_DIR)/global_route.log)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
ROUTE_INPUTS = $(GRT_DIR)/global_route.odb $(LATE_TCL) flow/detailed_route.tcl

$(ROUTE_DIR)/inputs.sha: $(GRT_DIR)/global_route.odb FORCE
	$(call stamp,$(ROUTE_INPUTS),)

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.sha
	GLOBAL_ROUTE_DB=$(GRT_DIR)/global_route.odb OUT_DIR=$(ROUTE_DIR) \
	  $(call layout,flow/detailed_route.tcl,$(ROUTE_DIR)/route.log)

# ----------------------------------------------------------------------------
# ECO on the routed database, for what violations are left
# ----------------------------------------------------------------------------
ECO_INPUTS = $(ROUTE_DIR)/route.odb $(ROUTE_DIR)/route_drc.rpt $(LATE_TCL) flow/eco.tcl $(LAYOUT_HOOKS)

$(ECO_DIR)/inputs.sha: $(ROUTE_DIR)/route.odb FORCE
	$(call stamp,$(ECO_INPUTS),)

$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.sha
	ROUTE_DB=$(ROUTE_DIR)/route.odb ROUTE_DRC=$(ROUTE_DIR)/route_drc.rpt OUT_DIR=$(ECO_DIR) \
	  $(call layout,flow/eco.tcl,$(ECO_DIR)/eco.log)

# ----------------------------------------------------------------------------
# Filler, final database, DEF and GDS
# ----------------------------------------------------------------------------
FINAL_INPUTS = $(ECO_DIR)/eco.odb $(LATE_TCL) flow/final.tcl flow/bumps.tcl \
               flow/write_def.tcl flow/stream_gds.py

$(FINAL_DIR)/inputs.sha: $(ECO_DIR)/eco.odb FORCE
	$(call stamp,$(FINAL_INPUTS),)

$(FINAL_DIR)/final.odb: $(FINAL_DIR)/inputs.sha
	ECO_DB=$(ECO_DIR)/eco.odb OUT_DIR=$(FINAL_DIR) \
	  $(call layout,flow/final.tcl,$(FINAL_DIR)/final.log)

$(FINAL_DIR)/cobalt_wme.def: $(FINAL_DIR)/final.odb
	DB=$< DEF=$@ $(call layout,flow/write_def.tcl,$(FINAL_DIR)/write_def.log)

$(FINAL_DIR)/cobalt_wme.gds: $(FINAL_DIR)/cobalt_wme.def
	$(call stream,$<,$@)

# ----------------------------------------------------------------------------
# Hand-off views from the final database
# ----------------------------------------------------------------------------
# One session writes the abstract, the netlist, the parasitics, the chain
# definitions and the SDC of each mode. Each corner's timing models come
# from a session of their own, with that corner's Liberty alone loaded.
VIEWS_DIR    := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_LAYOUT  := $(addprefix $(VIEWS_DIR)/cobalt_wme,.lef .v .spef _chains.json _func.sdc _shift.sdc)
VIEW_MODELS  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/cobalt_wme_func_$(corner).lib $(VIEWS_DIR)/cobalt_wme_shift_$(corner).lib)
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/cobalt_wme_$(corner).spef)
VIEW_LIBS    := $(foreach vt,L R,$(foreach group,SEQ_$(vt)VT_SS_nldm_220123.lib INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                  SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz, \
                  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
                $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram7_128x64.lib fakeram_256x64.lib)

.PHONY: views views-cases signoff

views: $(VIEWS_DIR)/checked

$(VIEW_LAYOUT) &: $(FINAL_DIR)/final.odb flow/views_layout.tcl $(FLOW_TCL) constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(VIEWS_DIR)
	FINAL_DB=$(FINAL_DIR)/final.odb OUT_DIR=$(VIEWS_DIR) \
	  $(call layout,flow/views_layout.tcl,$(VIEWS_DIR)/layout.log)

# The models are written without the port drivers, which would otherwise
# be counted into every arc
$(VIEWS_DIR)/model_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@ || { echo "$@ still sets a driving cell"; exit 1; }

$(VIEWS_DIR)/cobalt_wme_func_%.lib $(VIEWS_DIR)/cobalt_wme_shift_%.lib: $(FINAL_DIR)/final.odb $(VIEWS_DIR)/cobalt_wme.spef \
    $(VIEWS_DIR)/model_sdc/func.sdc $(VIEWS_DIR)/model_sdc/shift.sdc flow/views_timing.tcl flow/settings.tcl
	CORNER=$* FINAL_DB=$(FINAL_DIR)/final.odb SPEF=$(VIEWS_DIR)/cobalt_wme.spef SDC_DIR=$(VIEWS_DIR)/model_sdc OUT_DIR=$(VIEWS_DIR) \
	  $(call layout,flow/views_timing.tcl,$(VIEWS_DIR)/timing_$*.log)

$(VIEWS_DIR)/cobalt_wme.gds: $(FINAL_DIR)/cobalt_wme.gds
	cp $< $@

# The platform's rules hold one RC model, so each corner's SPEF is a link to
# the one extraction
$(VIEWS_DIR)/cobalt_wme_%.spef: $(VIEWS_DIR)/cobalt_wme.spef
	ln -f $< $@

# ----------------------------------------------------------------------------
# Timing reports of both modes on the extracted wires
# ----------------------------------------------------------------------------
VIEW_REPORTS := $(VIEWS_DIR)/timing_func.rpt $(VIEWS_DIR)/timing_shift.rpt

$(VIEW_REPORTS) &: $(FINAL_DIR)/final.odb $(VIEWS_DIR)/cobalt_wme.spef flow/views_reports.tcl $(LATE_TCL)
	FINAL_DB=$(FINAL_DIR)/final.odb SPEF=$(VIEWS_DIR)/cobalt_wme.spef OUT_DIR=$(VIEWS_DIR) \
	  $(call layout,flow/views_reports.tcl,$(VIEWS_DIR)/reports.log)

# ----------------------------------------------------------------------------
# Views read back
# ----------------------------------------------------------------------------
# LEF in OpenROAD, GDS in KLayout, Liberty, netlist, parasitics and reports
# in OpenSTA, the netlist in Yosys, and the SDC views and the models' port
# timing in the layout tool, which times the shift mode's gated flops.
# $(call view_check,TOOL,VIEW,LOG,SETTINGS) runs one part of flow/views_check.tcl
view_check = $(4) VIEW=$(2) OUT_DIR=$(VIEWS_DIR) $(1) -no_init -no_splash -exit flow/views_check.tcl > $(3) 2>&1; \
             status=$$?; grep -E '^(views|PASS|FAIL)' $(3); [ $$status = 0 ] && grep -q '^PASS' $(3)

# $(call gds_check,GDS,LOG)
gds_check = GDS=$(1) DEF=$(FINAL_DIR)/cobalt_wme.def klayout -zz -r flow/views_gds.py > $(2) 2>&1; \
            status=$$?; grep -E '^(views|PASS|FAIL)' $(2); [ $$status = 0 ] && grep -q '^PASS' $(2)

# $(call netlist_read,NETLIST,LOG): Yosys links the netlist against the cells' Liberty
netlist_read = yosys -q -l $(2) -p 'read_liberty -lib $(VIEW_LIBS); read_verilog $(1); hierarchy -check -top cobalt_wme; stat' \
               > /dev/null 2>&1 && echo "PASS views netlist read by Yosys" \
               || { grep -iE 'error' $(2) | head -5; echo "FAIL views netlist read by Yosys"; false; }

VIEW_CHECK_LEF     = LEF=$(VIEWS_DIR)/cobalt_wme.lef DEF=$(FINAL_DIR)/cobalt_wme.def NETLIST=$(VIEWS_DIR)/cobalt_wme.v
VIEW_CHECK_LIB     = SLOW_LIB=$(VIEWS_DIR)/cobalt_wme_func_ss.lib TYPICAL_LIB=$(VIEWS_DIR)/cobalt_wme_func_tt.lib \
                     FAST_LIB=$(VIEWS_DIR)/cobalt_wme_func_ff.lib NETLIST=$(VIEWS_DIR)/cobalt_wme.v
VIEW_CHECK_NETLIST = NETLIST=$(VIEWS_DIR)/cobalt_wme.v SPEF=$(VIEWS_DIR)/cobalt_wme.spef CORNER_SPEFS="$(VIEW_SPEFS)" \
                     CHAINS=$(VIEWS_DIR)/cobalt_wme_chains.json SCAN_REPORT=$(PLACE_DIR)/scan.rpt
VIEW_CHECK_SDC     = NETLIST=$(VIEWS_DIR)/cobalt_wme.v FINAL_DB=$(FINAL_DIR)/final.odb SPEF=$(VIEWS_DIR)/cobalt_wme.spef \
                     CHAINS=$(VIEWS_DIR)/cobalt_wme_chains.json
VIEW_CHECK_REPORTS = NETLIST=$(VIEWS_DIR)/cobalt_wme.v
# $(call view_ports,MODE,CORNER,MODEL): settings of one model's port comparison
view_ports = NETLIST=$(VIEWS_DIR)/cobalt_wme.v FINAL_DB=$(FINAL_DIR)/final.odb SPEF=$(VIEWS_DIR)/cobalt_wme_$(2).spef \
             LEF=$(VIEWS_DIR)/cobalt_wme.lef SDC=$(VIEWS_DIR)/cobalt_wme_$(1).sdc MODE=$(1) CORNER=$(2) MODEL=$(3)

# Each model's port timing against the block's own, one mode and corner each
VIEW_PORTS := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/ports/$(mode)_$(corner).passed))

$(VIEWS_DIR)/ports/%.passed: $(VIEW_LAYOUT) $(VIEW_MODELS) $(VIEW_SPEFS) flow/views_check.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	 $(call view_check,$(layout_tool),ports_flat,$(VIEWS_DIR)/ports/$*_flat.log,$(call view_ports,$$mode,$$corner,)) && \
	 $(call view_check,$(layout_tool),ports,$(VIEWS_DIR)/ports/$*.log,$(call view_ports,$$mode,$$corner,$(VIEWS_DIR)/cobalt_wme_$${mode}_$${corner}.lib))
	@touch $@

$(VIEWS_DIR)/checked: $(VIEW_LAYOUT) $(VIEW_MODELS) $(VIEW_SPEFS) $(VIEW_REPORTS) $(VIEW_PORTS) $(VIEWS_DIR)/cobalt_wme.gds \
    flow/views_check.tcl flow/views_gds.py
	@rm -f $@
	@$(call view_check,openroad,lef,$(VIEWS_DIR)/check_lef.log,$(VIEW_CHECK_LEF))
	@$(call gds_check,$(VIEWS_DIR)/cobalt_wme.gds,$(VIEWS_DIR)/check_gds.log)
	@$(call view_check,sta,liberty,$(VIEWS_DIR)/check_liberty.log,$(VIEW_CHECK_LIB))
	@$(call view_check,sta,netlist,$(VIEWS_DIR)/check_netlist.log,$(VIEW_CHECK_NETLIST))
	@$(call netlist_read,$(VIEWS_DIR)/cobalt_wme.v,$(VIEWS_DIR)/check_yosys.log)
	@for mode in func shift; do \
	   $(call view_check,$(layout_tool),sdc,$(VIEWS_DIR)/check_sdc_$$mode.log,$(VIEW_CHECK_SDC) MODE=$$mode SDC=$(VIEWS_DIR)/cobalt_wme_$$mode.sdc) || exit 1; \
	   $(call view_check,sta,reports,$(VIEWS_DIR)/check_reports_$$mode.log,$(VIEW_CHECK_REPORTS) MODE=$$mode REPORT=$(VIEWS_DIR)/timing_$$mode.rpt) || exit 1; \
	 done
	@grep -h -E '^(views|PASS)' $(VIEW_PORTS:.passed=.log)
	@touch $@

# Each read-back must fail on a wrong input: an SRAM's LEF for the block and
# the abstract with one pin moved to M6, a GDS of the platform's cells, the
# slow and fast models swapped, the placed netlist (no tree or repair
# buffers, taps still in), a chain file with two flops swapped, the
# functional SDC as the shift one, the fast model compared against the slow
# block, the shift report as the functional one, and drop maps with a line
# that cannot be read and a file missing
views-cases: $(VIEW_LAYOUT) $(VIEW_MODELS) $(VIEW_REPORTS) $(VIEW_PORTS)
	@mkdir -p $(VIEWS_DIR)/cases
	@sed '0,/LAYER M5 ;/s//LAYER M6 ;/' $(VIEWS_DIR)/cobalt_wme.lef > $(VIEWS_DIR)/cases/pin_moved.lef
	@python3 -c 'import json, sys; data = json.load(open(sys.argv[1])); flops = data["chains"][0]["flops"]; \
	   flops[10], flops[11] = flops[11], flops[10]; json.dump(data, open(sys.argv[2], "w"))' \
	   $(VIEWS_DIR)/cobalt_wme_chains.json $(VIEWS_DIR)/cases/chains_swapped.json
	@passed=""; \
	 if $(call view_check,openroad,lef,$(VIEWS_DIR)/cases/lef.log,$(VIEW_CHECK_LEF) \
	      LEF=$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef); then passed="$$passed lef"; fi; \
	 if $(call view_check,openroad,lef,$(VIEWS_DIR)/cases/lef_pin.log,$(VIEW_CHECK_LEF) \
	      LEF=$(VIEWS_DIR)/cases/pin_moved.lef); then passed="$$passed lef_pin"; fi; \
	 if $(call gds_check,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds,$(VIEWS_DIR)/cases/gds.log); then passed="$$passed gds"; fi; \
	 if $(call view_check,sta,liberty,$(VIEWS_DIR)/cases/liberty.log,$(VIEW_CHECK_LIB) \
	      SLOW_LIB=$(VIEWS_DIR)/cobalt_wme_func_ff.lib FAST_LIB=$(VIEWS_DIR)/cobalt_wme_func_ss.lib); then passed="$$passed liberty"; fi; \
	 if $(call view_check,sta,netlist,$(VIEWS_DIR)/cases/netlist.log,$(VIEW_CHECK_NETLIST) \
	      NETLIST=$(PLACE_DIR)/place.v); then passed="$$passed netlist"; fi; \
	 if $(call view_check,sta,netlist,$(VIEWS_DIR)/cases/chains.log,$(VIEW_CHECK_NETLIST) \
	      CHAINS=$(VIEWS_DIR)/cases/chains_swapped.json); then passed="$$passed chains"; fi; \
	 if $(call netlist_read,$(PLACE_DIR)/place.v,$(VIEWS_DIR)/cases/yosys.log); then passed="$$passed yosys"; fi; \
	 if $(call view_check,$(layout_tool),sdc,$(VIEWS_DIR)/cases/sdc.log,$(VIEW_CHECK_SDC) \
	      MODE=shift SDC=$(VIEWS_DIR)/cobalt_wme_func.sdc); then passed="$$passed sdc"; fi; \
	 if $(call view_check,$(layout_tool),ports,$(VIEWS_DIR)/cases/ports.log,$(call view_ports,func,ss,$(VIEWS_DIR)/cobalt_wme_func_ff.lib)); \
	   then passed="$$passed ports"; fi; \
	 if $(call view_check,sta,reports,$(VIEWS_DIR)/cases/reports.log,$(VIEW_CHECK_REPORTS) \
	      MODE=func REPORT=$(VIEWS_DIR)/timing_shift.rpt); then passed="$$passed reports"; fi; \
	 if python3 scripts/ir_views.py --signoff tests/cases/ir_views_bad/signoff --shift tests/cases/ir_views_bad/shift \
	      --out $(VIEWS_DIR)/cases > $(VIEWS_DIR)/cases/ir.log 2>&1; then passed="$$passed ir"; fi; \
	 grep -h -E '^(MISS|FAIL)' $(VIEWS_DIR)/cases/ir.log; \
	 if [ -n "$$passed" ]; then echo "FAIL bad inputs passed:$$passed"; exit 1; fi; \
	 echo "PASS every view check fails on its bad input"

# ----------------------------------------------------------------------------
# Hold as the flow reads it against the sign-off run's, at FF
# ----------------------------------------------------------------------------
# Chooses the ECO's hold margin (flow/settings.tcl eco_hold_margin). Needs a
# sign-off run on the final stage's layout in SIGNOFF_DIR.
HOLD_WINDOW ?= 40
.PHONY: hold-spread
hold-spread: $(FINAL_DIR)/final.odb
	@mkdir -p $(BUILD)/hold_spread
	FINAL_DB=$(FINAL_DIR)/final.odb HOLD_WINDOW=$(HOLD_WINDOW) OUT_DIR=$(BUILD)/hold_spread \
	  $(call layout,flow/hold_spread.tcl,$(BUILD)/hold_spread/hold_spread.log)
	python3 scripts/hold_spread.py --flow $(BUILD)/hold_spread --signoff $(SIGNOFF_DIR)/timing

# ----------------------------------------------------------------------------
# Sign-off power sources from the final stage's feed points
# ----------------------------------------------------------------------------
.PHONY: power-sources
power-sources: $(FINAL_DIR)/final.odb
	python3 scripts/power_sources.py write --config signoff/cobalt_wme.toml --layout $(FINAL_DIR)/bumps.toml

# ----------------------------------------------------------------------------
# Pin list of doc/integration.rst, from the final DEF
# ----------------------------------------------------------------------------
.PHONY: pin-table
pin-table: $(FINAL_DIR)/cobalt_wme.def
	python3 scripts/pin_table.py $< --out doc/pins.rst

# ----------------------------------------------------------------------------
# Drop reports of both modes, after the sign-off run and the own checks
# ----------------------------------------------------------------------------
# Only collects: the functional map is the sign-off run's, the shift map
# that of check-ir-shift. Fails if either is missing or cannot be read.
SIGNOFF_DIR ?= $(BUILD)/signoff/cobalt_wme

.PHONY: views-ir
views-ir:
	@mkdir -p $(VIEWS_DIR)
	python3 scripts/ir_views.py --signoff $(SIGNOFF_DIR) --shift $(CHECKS_DIR)/ir_shift --out $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Sign-off: the level rebuilt to GDS, the sign-off command and own checks
# ----------------------------------------------------------------------------
# The sign-off configuration names build/, so the target refuses another
# BUILD before anything is built. The checks run after the command whatever
# its verdict, and either one's miss fails. The command has a line of its
# own, so that make -n only prints it. It writes its figures to
# runs/signoff.csv (--record), which is committed with the run's record.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(abspath $(BUILD)),$(abspath build))
$(error signoff reads build/, not $(BUILD))
endif
endif

# At about 120,000 cells the command needs some 32 GB with four workers, so
# it runs with four and nothing else should run beside it
SIGNOFF_JOBS ?= 4

signoff: $(FINAL_DIR)/cobalt_wme.gds $(VIEWS_DIR)/checked
	@rm -f $(BUILD)/make_signoff.status
	$(MAKE) --no-print-directory check-sources SOURCES_LAYOUT=$(FINAL_DIR)/bumps.toml
	signoff run signoff/cobalt_wme.toml -j $(SIGNOFF_JOBS) --record > $(BUILD)/make_signoff.log 2>&1; echo $$? > $(BUILD)/make_signoff.status
	@tail -1 $(BUILD)/make_signoff.log
	$(MAKE) --no-print-directory checks CHECK_NETLIST=$(VIEWS_DIR)/cobalt_wme.v
	@test "$$(cat $(BUILD)/make_signoff.status)" = 0 || { echo "the sign-off command failed, see $(BUILD)/make_signoff.log"; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence of the placed, scan-inserted netlist with the RTL
# ----------------------------------------------------------------------------
$(EQUIV_DIR)/passed: $(PLACE_DIR)/place.def tools/equiv.sh
	@rm -f $@
	$(call equivalence,$(SYNTH_DIR)/rtl.f,$(PLACE_DIR)/place.v,$(SYNTH_DIR)/stages,$(EQUIV_DIR)/run)
	@touch $@

# ----------------------------------------------------------------------------
# Early sign-off on the placed DEF
# ----------------------------------------------------------------------------
$(EARLY_DIR)/cobalt_wme.def: $(PLACE_DIR)/place.def
	@mkdir -p $(@D)
	DB=$(PLACE_DIR)/place.odb DEF=$@ $(call layout,flow/write_def.tcl,$(EARLY_DIR)/write_def.log)

$(EARLY_DIR)/passed: $(EARLY_DIR)/cobalt_wme.def signoff/cobalt_wme.toml constraints/func.sdc constraints/shift.sdc
	@rm -f $@
	signoff run signoff/cobalt_wme.toml --early $< > $(EARLY_DIR)/early.log 2>&1 \
	  || { tail -30 $(EARLY_DIR)/early.log; exit 1; }
	@tail -1 $(EARLY_DIR)/early.log
	@touch $@

# ----------------------------------------------------------------------------
# CI: synthesis and the flow through placement, with its checks
# ----------------------------------------------------------------------------
# Fails on an unconstrained endpoint or port in either mode, a constraint
# that matches nothing, an illegal macro, an unconnected supply (in the
# placement stage) or a miss of the floorplan and scan targets.
CHECK_INPUTS = $(PLACE_DIR)/place.def constraints/func.sdc constraints/shift.sdc \
               $(FLOW_TCL) flow/check_constraints.tcl scripts/check_floorplan.py $(PLACE_DIR)/bumps.csv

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
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/place.def --settings flow/settings.tcl \
	  --bumps $(PLACE_DIR)/bumps.csv
	@touch $@

# The floorplan check must fail on a layout that misses every target, and
# on the placed layout with bumps closer than the package's pitch
floorplan-case: $(PLACE_DIR)/place.def
	@mkdir -p $(CHECK_DIR)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/cobalt_wme.def \
	    --settings flow/settings.tcl --bumps tests/cases/floorplan_bad/bumps.csv > $(CHECK_DIR)/floorplan_bad.rpt; then \
	  echo "check_floorplan.py passed the bad case"; exit 1; \
	else \
	  echo "check_floorplan.py fails the bad case as it must"; \
	fi
	@python3 scripts/check_floorplan.py --def $(PLACE_DIR)/place.def --settings flow/settings.tcl \
	    --bumps tests/cases/bumps_close/bumps.csv > $(CHECK_DIR)/bumps_close.rpt; \
	 if grep -q '^FAIL  bump pitch' $(CHECK_DIR)/bumps_close.rpt; then \
	   echo "check_floorplan.py fails bumps closer than the pitch as it must"; \
	 else \
	   echo "check_floorplan.py passed bumps closer than the pitch"; exit 1; \
	 fi

ci-flow: floorplan-case $(CHECK_DIR)/passed

FORCE:
