# =============================================================================
# tools.mk: tool commands and their common options
# =============================================================================

# Every tool runs on a fixed number of threads, because the machine is shared
# and the netlists do not depend on it.
TOOL_THREADS := 8
export TOOL_THREADS

# =============================================================================
# Synthesis
# =============================================================================

SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN    := nice $(SYNTH) $(SYNTH_SCRIPT)

# =============================================================================
# Place and route
# =============================================================================

PNR          := laypnr
PNR_RUN      := nice $(PNR) -threads $(TOOL_THREADS) -no_splash -exit

# =============================================================================
# Simulation and equivalence
# =============================================================================

SIM          := poppy
SIM_RUN      := $(SIM) sim

EQUIV        := eqcheck
EQUIV_RUN    := $(EQUIV) --threads $(TOOL_THREADS)
