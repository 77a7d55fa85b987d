# ----------------------------------------------------------------------------
# tools.mk  tool executables and their options
# ----------------------------------------------------------------------------

# ============================================================================
# Executables
# ============================================================================
# Full paths, since the stock layout flow runs only an executable file.
SYNTH_EXE      ?= $(shell command -v gatesyn)
PNR_EXE        ?= $(shell command -v laypnr)
SIM_EXE        ?= $(shell command -v poppy)
EQUIV_EXE      ?= $(shell command -v eqcheck)
TOOL_EXES       = $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE)

# ============================================================================
# Synthesis
# ============================================================================
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_THREADS  ?= 4

# The run record makes a failed SDC command end the run with a non-zero exit.
# $(1) level, $(2) output folder, $(3) stub files for modules not yet written
synth_command   = $(SYNTH_EXE) --run-record $(2)/run.json $(SYNTH_SCRIPT) $(1) $(2) $(SYNTH_THREADS) $(3)

# ============================================================================
# Simulation
# ============================================================================
SIM_THREADS     ?= 4

# $(1) file list, $(2) top module
sim_rtl_command  = $(SIM_EXE) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -f $(1) --top $(2)
sim_gate_command = $(SIM_EXE) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify -f $(1) --top $(2)

# ============================================================================
# Equivalence
# ============================================================================
ifneq ($(wildcard tools/equiv.mk),)
include tools/equiv.mk
endif
