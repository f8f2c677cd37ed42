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
# $(PNR) SCRIPT runs an OpenROAD Tcl script in batch. Each stage sources
# LAYOUT_HOOK, and an empty LAYOUT_HOOK leaves the tool's own options out.
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)
export LAYOUT_HOOK ?= tools/layout_hook.tcl

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(SIM) -f LIST --top BENCH compiles and runs in four states.
SIM = poppy sim

# $(SIM_NETLIST) -f LIST --top BENCH runs a netlist with the kit's cell
# models and without their timing.
SIM_NETLIST = poppy sim -nospecify

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(EQUIV) JOB proves the netlist of a job file against its reference, and
# $(EQUIV_REF) writes that reference from the RTL.
EQUIV     = eqcheck --config
EQUIV_REF = gatesyn ref
