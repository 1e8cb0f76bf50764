# ============================================================================
# tools.mk : tool commands of the synthesis and layout stages
# ============================================================================
# gatesyn runs synthesis, laypnr the layout stages (OpenROAD commands) and
# eqcheck the equivalence check. Each call below names the stage script, its
# arguments and the log it leaves.

SYNTH_THREADS  ?= 4

# The release is built on four layout threads. The count is pinned here, so
# that a plain make gives the released layout; a count given on make's
# command line still overrides it.
LAYOUT_THREADS := 4

# $(call synthesize,FILE_LIST,SDC,OUT_DIR)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(SYNTH_THREADS) > $(3)/synth.log 2>&1 \
             || { tail -20 $(3)/synth.log; exit 1; }

# $(call layout,SCRIPT,LOG)
layout = laypnr -no_init -no_splash -exit -threads $(LAYOUT_THREADS) $(1) > $(2) 2>&1 \
         || { grep -E '^(Error|\[ERROR)' $(2) | tail -20; exit 1; }

# $(call check_logs,LOGS): fails on a constraint that matches nothing
check_logs = tools/check_logs.sh $(1)

# $(call equivalence,FILE_LIST,NETLIST,STAGES,WORK_DIR): eqcheck, only exit 0 passes
EQUIV_THREADS  ?= 4
EQUIV_BUDGET_S ?= 3600
equivalence = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
              tools/equiv.sh $(1) $(2) $(3) $(4)

# $(layout_tool): the layout tool for the views' read-back scripts, which
# take OpenROAD's command line
layout_tool = laypnr -threads $(LAYOUT_THREADS)
