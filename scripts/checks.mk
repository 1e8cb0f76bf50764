# ============================================================================
# checks.mk : the project's own netlist and layout checks
# ============================================================================
# Each check prints FIGURE lines and PASS or FAIL, and its target fails on a
# miss or when an input is missing. The inputs default to the final netlist
# and DEF, and can be pointed at any other stage on the command line.

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

# The including Makefile keeps its own default goal
checks_default_goal := $(.DEFAULT_GOAL)

include tools/sim.mk

# The scripts import each other, and no byte code may land in the tree
export PYTHONDONTWRITEBYTECODE = 1

CHECK_NETLIST ?= $(BUILD)/views/cobalt_wme.v
CHECK_DEF     ?= $(BUILD)/final/cobalt_wme.def
CHECKS_DIR    ?= $(BUILD)/script_checks
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads $(SIM_THREADS)
SRAM_MODELS   := tb/models/fakeram_256x128.v tb/models/fakeram7_128x64.v tb/models/fakeram_256x64.v

.PHONY: bench-checkers checker-faults mutant-equiv checks check-scan check-mbist check-xprop check-vt check-hold-buffers \
        check-ir-shift check-clocks check-sources check-cases splicer-rate power-groups sram-duty

checks: check-scan check-mbist check-xprop check-vt check-hold-buffers check-ir-shift check-clocks

# ----------------------------------------------------------------------------
# Unit checkers on the RTL
# ----------------------------------------------------------------------------
# The runs of the top bench with every checker bound, and each checker
# against its hand-made faults (tests/cases/checker_faults)
bench-checkers:
	scripts/bench_checkers.sh $(BUILD)/bench_checkers

checker-faults:
	scripts/checker_faults.sh $(BUILD)/checker_faults

# ----------------------------------------------------------------------------
# Equivalence of mutants that the sign-off's mutant check leaves unproved
# ----------------------------------------------------------------------------
# Each change of tests/cases/mutant_equiv/changes.tsv must end with the
# verdict listed: pass for a survivor proved equivalent, fail for the bad
# input that shows the proof can fail
MUTANT_CHANGES := tests/cases/mutant_equiv/changes.tsv

mutant-equiv:
	@met=0; missed=0; \
	 tab=$$(printf '\t'); while IFS="$$tab" read -r name verdict file line old new; do \
	   case "$$name" in ''|'#'*) continue;; esac; \
	   if scripts/mutant_equiv.sh $(BUILD)/mutant_equiv/$$name "$$file" "$$line" "$$old" "$$new" \
	        > $(BUILD)/mutant_equiv.$$name.log 2>&1; then got=pass; else got=fail; fi; \
	   tail -n 1 $(BUILD)/mutant_equiv.$$name.log; \
	   if [ "$$got" = "$$verdict" ]; then echo "$$name: $$got as it must"; met=$$((met + 1)); \
	   else echo "$$name: $$got, must $$verdict"; missed=$$((missed + 1)); fi; \
	 done < $(MUTANT_CHANGES); \
	 echo "$$met changes met their verdict, $$missed missed it"; \
	 [ $$met -gt 0 ] && [ $$missed -eq 0 ]

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
SCAN_NETLIST ?= $(CHECK_NETLIST)
SCAN_REPORT  ?= $(BUILD)/place/scan.rpt
SCAN_DIR     := $(CHECKS_DIR)/scan

$(SCAN_DIR)/sim.log: $(SCAN_NETLIST) $(SCAN_REPORT) tb/scan/scan_shift_tb.sv scripts/scan_shift.py \
                     scripts/cell_models.py scripts/netlist.py $(SRAM_MODELS)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py trace --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	  --out $(SCAN_DIR)/chains.json --plusargs $(SCAN_DIR)/plusargs.txt
	python3 scripts/cell_models.py --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)/cells.v
	@printf '%s\n' $(SCAN_DIR)/cells.v $(SRAM_MODELS) $(SCAN_NETLIST) tb/scan/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	$(call shift_build,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/obj)
	-$(call shift_run,$(SCAN_DIR)/obj,scan_shift_tb,$(SCAN_DIR)/plusargs.txt,$(SCAN_DIR)/shift.saif,$@)

# Besides the chains, every SRAM clock pin must stay still in the shift
check-scan: $(SCAN_DIR)/sim.log
	python3 scripts/scan_shift.py judge --chains $(SCAN_DIR)/chains.json --log $(SCAN_DIR)/sim.log \
	  --saif $(SCAN_DIR)/shift.saif

# ----------------------------------------------------------------------------
# Four-state netlist simulations: reset from X, memory BIST
# ----------------------------------------------------------------------------
XPROP_NETLIST ?= $(CHECK_NETLIST)
MBIST_NETLIST ?= $(CHECK_NETLIST)
XPROP_DIR     := $(CHECKS_DIR)/xprop
MBIST_DIR     := $(CHECKS_DIR)/mbist
KIT_MODELS    := $(CHECKS_DIR)/kit_models

# The pattern memory is memory 10 in the BIST's numbering
MBIST_GOOD_ARGS  ?=
MBIST_FAULT_ARGS ?= +sram_stuck_bit=5 +expect_fail_mem=10

$(KIT_MODELS)/empty.v:
	$(call kit_cell_models,$(KIT_MODELS))

check-xprop: $(KIT_MODELS)/empty.v
	@mkdir -p $(XPROP_DIR)
	@test -f $(XPROP_NETLIST) || { echo "MISS cannot read $(XPROP_NETLIST)"; echo "FAIL reset from X"; exit 1; }
	@printf '%s\n' $(KIT_MODELS)/*.v $(SRAM_MODELS) $(XPROP_NETLIST) tb/scan/xprop_tb.sv > $(XPROP_DIR)/files.f
	-$(call four_state_sim,$(XPROP_DIR)/files.f,xprop_tb,,$(XPROP_DIR)/sim.log)
	@grep '^XPROP' $(XPROP_DIR)/sim.log || true
	@core=$$(sed -n 's/^XPROP core edges with an unknown control output: //p' $(XPROP_DIR)/sim.log); \
	 ahb=$$(sed -n 's/^XPROP AHB edges with an unknown control output: //p' $(XPROP_DIR)/sim.log); \
	 echo "FIGURE xprop_core_unknown_edges $${core:-none}"; \
	 echo "FIGURE xprop_ahb_unknown_edges $${ahb:-none}"; \
	 if ! grep -q '^XPROP done' $(XPROP_DIR)/sim.log; then \
	   tail -5 $(XPROP_DIR)/sim.log; echo "MISS the simulation did not finish"; echo "FAIL reset from X"; exit 1; \
	 elif [ "$$core" != 0 ] || [ "$$ahb" != 0 ]; then \
	   echo "FAIL reset from X"; exit 1; \
	 else \
	   echo "PASS reset from X"; \
	 fi

check-mbist: $(KIT_MODELS)/empty.v
	@mkdir -p $(MBIST_DIR)
	@test -f $(MBIST_NETLIST) || { echo "MISS cannot read $(MBIST_NETLIST)"; echo "FAIL memory BIST"; exit 1; }
	@printf '%s\n' $(KIT_MODELS)/*.v $(filter-out tb/models/fakeram_256x64.v,$(SRAM_MODELS)) \
	  tb/scan/fakeram_256x64.v $(MBIST_NETLIST) tb/scan/mbist_netlist_tb.sv > $(MBIST_DIR)/files.f
	-$(call four_state_sim,$(MBIST_DIR)/files.f,mbist_netlist_tb,$(MBIST_GOOD_ARGS),$(MBIST_DIR)/good.log)
	-$(call four_state_sim,$(MBIST_DIR)/files.f,mbist_netlist_tb,$(MBIST_FAULT_ARGS),$(MBIST_DIR)/fault.log)
	@grep '^MBIST' $(MBIST_DIR)/good.log $(MBIST_DIR)/fault.log || true
	@good=0; fault=0; \
	 tail -n 20 $(MBIST_DIR)/good.log | grep -q '^MBIST PASS' && good=1; \
	 tail -n 20 $(MBIST_DIR)/fault.log | grep -q '^MBIST PASS (fault' && fault=1; \
	 echo "FIGURE mbist_clean_run_pass $$good"; \
	 echo "FIGURE mbist_faulty_sram_found $$fault"; \
	 if [ $$good = 1 ] && [ $$fault = 1 ]; then echo "PASS memory BIST"; else echo "FAIL memory BIST"; exit 1; fi

# ----------------------------------------------------------------------------
# Cell counts: SLVT share and hold buffer area
# ----------------------------------------------------------------------------
VT_DESIGN   ?= $(CHECK_DEF)
HOLD_DESIGN ?= $(CHECK_DEF)

check-vt:
	python3 scripts/vt_share.py $(VT_DESIGN)

check-hold-buffers:
	python3 scripts/hold_buffers.py $(HOLD_DESIGN)

# ----------------------------------------------------------------------------
# Static IR drop in shift
# ----------------------------------------------------------------------------
IR_DEF      ?= $(CHECK_DEF)
IR_SOURCES  ?= signoff/cobalt_wme.toml
IR_ACTIVITY ?= $(CHECKS_DIR)/ir_shift/activity.txt
IR_DIR      := $(CHECKS_DIR)/ir_shift

$(CHECKS_DIR)/ir_shift/activity.txt: $(SCAN_DIR)/sim.log scripts/saif_activity.py
	@mkdir -p $(IR_DIR)
	python3 scripts/saif_activity.py --saif $(SCAN_DIR)/shift.saif --scope scan_shift_tb/dut \
	  --netlist $(SCAN_NETLIST) --out $@

check-ir-shift: $(IR_ACTIVITY)
	@mkdir -p $(IR_DIR)
	python3 scripts/bumps.py --def $(IR_DEF) --sources $(IR_SOURCES) --voltage 0.70 --out $(IR_DIR)/
	DEF=$(IR_DEF) SDC=constraints/shift.sdc ACTIVITY=$(IR_ACTIVITY) SOURCES=$(IR_DIR)/ REPORT_DIR=$(IR_DIR) \
	  $(CHECK_OPENROAD) scripts/ir_shift.tcl > $(IR_DIR)/ir.log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|MISS|NOTE|PASS|FAIL)' $(IR_DIR)/ir.log; \
	  grep -q '^PASS' $(IR_DIR)/ir.log && [ $$status = 0 ] || { grep -q '^FAIL' $(IR_DIR)/ir.log || tail -3 $(IR_DIR)/ir.log; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off power sources against the layout's feed points
# ----------------------------------------------------------------------------
# The configuration's [power] sources are written by make power-sources from
# the bumps.toml of the final stage, and must still equal it when the
# sign-off runs
SOURCES_CONFIG ?= signoff/cobalt_wme.toml
SOURCES_LAYOUT ?= $(dir $(CHECK_DEF))bumps.toml

check-sources:
	python3 scripts/power_sources.py compare --config $(SOURCES_CONFIG) --layout $(SOURCES_LAYOUT)

# ----------------------------------------------------------------------------
# Clock skew and insertion delay
# ----------------------------------------------------------------------------
CLOCK_DEF     ?= $(CHECK_DEF)
CLOCK_SDC_DIR ?= constraints
CLOCK_MODES   ?= func shift
REQUIRE_TREE  ?= 1
CLOCK_DIR     := $(CHECKS_DIR)/clocks

check-clocks:
	@mkdir -p $(CLOCK_DIR)
	@failed=0; for mode in $(CLOCK_MODES); do \
	   DEF=$(CLOCK_DEF) SDC=$(CLOCK_SDC_DIR)/$$mode.sdc MODE=$$mode REQUIRE_TREE=$(REQUIRE_TREE) \
	     REPORT=$(CLOCK_DIR)/clocks_$$mode.rpt $(CHECK_OPENROAD) scripts/clock_report.tcl \
	     > $(CLOCK_DIR)/$$mode.log 2>&1; status=$$?; \
	   grep -E '^(FIGURE|MISS|NOTE|PASS|FAIL)' $(CLOCK_DIR)/$$mode.log; \
	   grep -q '^PASS' $(CLOCK_DIR)/$$mode.log && [ $$status = 0 ] || { grep -q '^FAIL' $(CLOCK_DIR)/$$mode.log || tail -3 $(CLOCK_DIR)/$$mode.log; failed=1; }; \
	 done; exit $$failed

# ----------------------------------------------------------------------------
# Splicer rate on the RTL
# ----------------------------------------------------------------------------
# Builds both benches with the probes and runs workload and back_to_back.
# RATE_LOGS may name the two logs to read instead (--workload-log, --unit-log).
RATE_DIR  ?= $(BUILD)/rate
RATE_LOGS ?=

splicer-rate:
	SIM_THREADS=4 python3 scripts/splicer_rate.py --out $(RATE_DIR) $(RATE_LOGS)

# ----------------------------------------------------------------------------
# SRAM chip enable duty on the RTL
# ----------------------------------------------------------------------------
# Builds the top-level bench with the SRAM probe and runs workload.
# DUTY_LOG may name a log to read instead.
DUTY_DIR ?= $(BUILD)/duty
DUTY_LOG ?=

sram-duty:
	SIM_THREADS=4 python3 scripts/sram_duty.py --out $(DUTY_DIR) $(if $(DUTY_LOG),--log $(DUTY_LOG))

# ----------------------------------------------------------------------------
# Workload power by group from a sign-off run's instance table
POWER_TSV ?= $(BUILD)/signoff/cobalt_wme/power/instances.tsv
POWER_ADDED ?=

power-groups:
	python3 scripts/power_groups.py $(POWER_TSV) $(foreach item,$(POWER_ADDED),--macro-mw $(item))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Every check must fail on its own bad input, so a check that passes one
# fails this target. The cases of the scan with open SRAM gates, the memory
# BIST, the clock report and the shift drop run on the build's netlist or
# DEF, and each must also print the line of its own fault. A case whose
# build input is missing cannot run, and that fails this target too, as
# does a netlist without SRAM gates, which cannot give the scan case. CI
# points the inputs at the placed stage, which has no clock tree.
CASES := tests/cases
CASE_DIR = $(CHECKS_DIR)/cases
SRAM_OPEN_DIR = $(CASE_DIR)/scan_sram_open

check-cases:
	@passed=""; broken=""; unrun=""; \
	 expect_fail() { name=$$1; shift; \
	   if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) "$$@" CHECKS_DIR=$(CASE_DIR)/$$name > $(CASE_DIR)/$$name.log 2>&1; then \
	     echo "$$name: the bad input passed"; passed="$$passed $$name"; return 1; \
	   else echo "$$name: fails on its bad input as it must"; fi; }; \
	 expect_line() { grep -Eq "$$2" $(CASE_DIR)/$$1.log || { \
	   echo "$$1: no line matching '$$2' in $(CASE_DIR)/$$1.log, so it failed for another reason"; broken="$$broken $$1"; }; }; \
	 needs() { name=$$1; shift; for file in "$$@"; do \
	   if [ ! -e "$$file" ]; then echo "$$name: cannot run, $$file does not exist"; unrun="$$unrun $$name"; return 1; fi; \
	 done; }; \
	 mkdir -p $(CASE_DIR); \
	 background() { bg=$$1; shift; \
	   ( passed=""; broken=""; unrun=""; "$$@" > $(CASE_DIR)/$$bg.lines; \
	     printf '%s\n%s\n%s\n' "$$passed" "$$broken" "$$unrun" > $(CASE_DIR)/$$bg.lists ) & }; \
	 collect() { bg=$$1; cat $(CASE_DIR)/$$bg.lines; \
	   { read -r p; read -r b; read -r u; } < $(CASE_DIR)/$$bg.lists || { \
	     echo "$$bg: the case ended without its result"; broken="$$broken $$bg"; return; }; \
	   [ -z "$$p" ] || passed="$$passed $$p"; [ -z "$$b" ] || broken="$$broken $$b"; \
	   [ -z "$$u" ] || unrun="$$unrun $$u"; }; \
	 case_clocks() { if needs clocks $(CLOCK_DEF); then \
	   expect_fail clocks check-clocks CLOCK_SDC_DIR=$(CASES)/clocks_bad CLOCK_MODES=func && \
	     expect_line clocks '^MISS [0-9]+ register clock pins have no clock in mode func'; \
	 fi; }; \
	 rm -f $(CASE_DIR)/clocks.lines $(CASE_DIR)/clocks.lists; \
	 background clocks case_clocks; \
	 expect_fail scan check-scan SCAN_NETLIST=$(CASES)/scan_bad/cobalt_wme.v SCAN_REPORT=$(CASES)/scan_bad/scan.rpt; \
	 mkdir -p $(SRAM_OPEN_DIR); \
	 if needs scan_sram_open $(SCAN_NETLIST) $(SCAN_REPORT); then \
	   if python3 $(CASES)/scan_sram_open/make_netlist.py --netlist $(SCAN_NETLIST) \
	        --out $(SRAM_OPEN_DIR)/cobalt_wme.v > $(SRAM_OPEN_DIR)/make_netlist.log 2>&1; then \
	     expect_fail scan_sram_open check-scan SCAN_NETLIST=$(SRAM_OPEN_DIR)/cobalt_wme.v SCAN_REPORT=$(SCAN_REPORT) && \
	       expect_line scan_sram_open '^MISS SRAM .* clock pin toggles'; \
	   else \
	     tail -3 $(SRAM_OPEN_DIR)/make_netlist.log; \
	     echo "scan_sram_open: the bad input cannot be derived from $(SCAN_NETLIST)"; broken="$$broken scan_sram_open"; \
	   fi; \
	 fi; \
	 expect_fail xprop check-xprop XPROP_NETLIST=$(CASES)/xprop_bad/cobalt_wme.v; \
	 if needs mbist $(MBIST_NETLIST); then \
	   expect_fail mbist check-mbist MBIST_GOOD_ARGS="$$(cat $(CASES)/mbist_bad/plusargs.txt)" && \
	     expect_line mbist 'good.log:MBIST status .* pass 0 fail_mem 10$$'; \
	 fi; \
	 expect_fail vt check-vt VT_DESIGN=$(CASES)/vt_bad/cobalt_wme.v; \
	 expect_fail hold_buffers check-hold-buffers HOLD_DESIGN=$(CASES)/hold_buffers_bad/cobalt_wme.def; \
	 if needs ir_shift $(IR_DEF); then \
	   expect_fail ir_shift check-ir-shift IR_ACTIVITY=$(CASES)/ir_shift_bad/activity.txt && \
	     expect_line ir_shift '^MISS (no activity in|[0-9]+ activity names are not in)'; \
	 fi; \
	 expect_fail sources check-sources SOURCES_LAYOUT=$(CASES)/sources_stale/bumps.toml; \
	 expect_fail splicer_rate splicer-rate \
	   RATE_LOGS="--workload-log $(CASES)/splicer_rate_bad/workload.log --unit-log $(CASES)/splicer_rate_bad/back_to_back.log"; \
	 expect_fail sram_duty sram-duty DUTY_LOG=$(CASES)/sram_duty_bad/workload.log DUTY_DIR=$(CASE_DIR)/sram_duty; \
	 expect_fail power_groups power-groups POWER_TSV=$(CASES)/power_groups_bad/instances.tsv; \
	 wait; collect clocks; \
	 if [ -n "$$passed" ]; then echo "FAIL bad inputs passed:$$passed"; fi; \
	 if [ -n "$$broken" ]; then echo "FAIL bad inputs missing or failing for another reason:$$broken"; fi; \
	 if [ -n "$$unrun" ]; then echo "FAIL cases that cannot run for want of a build input:$$unrun"; fi; \
	 if [ -n "$$passed$$broken$$unrun" ]; then exit 1; fi; \
	 echo "PASS every check fails on its bad input"

.DEFAULT_GOAL := $(checks_default_goal)
