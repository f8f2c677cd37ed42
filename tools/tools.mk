# ============================================================================
# tools.mk : tool invocations for synthesis, layout, simulation and proofs
# ============================================================================

THREADS ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(SYNTH) LEVEL FOLDER [NAME=VALUE ..] writes FOLDER/synth.v and its reports.
SYNTH = gatesyn tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(PNR) SCRIPT runs an OpenROAD Tcl script in batch.
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(SIM) -f LIST --top BENCH compiles and runs in four states.
SIM = poppy sim

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(EQUIV) JOB proves the netlist of a job file against its reference, and
# $(EQUIV_REF) writes that reference from the RTL.
EQUIV     = eqcheck --config
EQUIV_REF = gatesyn ref
