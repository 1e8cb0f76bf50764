# ============================================================================
# sim.mk : simulator commands of the netlist checks
# ============================================================================
# poppy runs the four-state netlist simulations (reset from X, memory BIST)
# with the kit's cell models. Verilator runs the scan shift simulation with
# cell models built from Liberty, because it writes the SAIF that the shift
# drop analysis reads.

SIM_THREADS ?= 2
KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# $(call kit_cell_models,OUT_DIR): the kit's RVT models copied for every Vt
kit_cell_models = mkdir -p $(1) && \
                  for file in $(KIT_VERILOG)/asap7sc7p5t_*.v; do \
                    for vt in R L SL; do \
                      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(1)/$$(basename $$file .v)_$$vt.v || exit 1; \
                    done; \
                  done && cp $(KIT_VERILOG)/empty.v $(1)/empty.v

# $(call four_state_sim,FILE_LIST,TOP,PLUSARGS,LOG): netlist from X, no delays
four_state_sim = poppy sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) \
                 --build-threads $(SIM_THREADS) --seed 1 $(3) > $(4) 2>&1

# $(call shift_build,FILE_LIST,TOP,OBJ_DIR): two-state build with SAIF tracing
shift_build = verilator --binary --timing -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) \
              -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
              --trace-saif --trace-underscore --top-module $(2) --Mdir $(3) -o $(2) \
              -f $(1) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

# $(call shift_run,OBJ_DIR,TOP,PLUSARG_FILE,SAIF,LOG): random start state
shift_run = $(1)/$(2) $$(cat $(3)) +saif=$(4) +verilator+rand+reset+2 +verilator+seed+1 > $(5) 2>&1
