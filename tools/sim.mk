# ============================================================================
# sim.mk  --  simulator commands of the netlist checks
# ============================================================================

# Netlist simulation: Poppy in four states, zero delay, 4 threads.
# FUNCTIONAL selects the function-only view of the kit's SRAM models.
SIMULATOR        := poppy sim --threads 4 --build-threads 4 --seed 1
NETLIST_SIM_ARGS := -nospecify +define+FUNCTIONAL --timescale 1ns/1ps

# $(call simulate,TOP,LOG,FILES): the run must end without an error
define simulate
$(SIMULATOR) $(NETLIST_SIM_ARGS) --top $(1) $(3) > $(2) 2>&1 || (tail -20 $(2); false)
endef

# $(call simulate_failing,TOP,LOG,FILES): the run must end with an error
define simulate_failing
! $(SIMULATOR) $(NETLIST_SIM_ARGS) --top $(1) $(3) > $(2) 2>&1
endef

# Testbench on the RTL from a random start: the chip's registers take values
# drawn from the seed
BENCH_SIM_ARGS := -nospecify +define+FUNCTIONAL --timescale 1ns/1ps

# $(call simulate_random,SEED,LOG,FILES): the run must end without an error
define simulate_random
poppy sim --threads 4 --build-threads 4 --seed $(1) --two-state=random:$(1) --two-state-module admiral $(BENCH_SIM_ARGS) --top admiral_tb $(3) > $(2) 2>&1 || (tail -20 $(2); false)
endef
