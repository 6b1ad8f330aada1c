# Team tools and their options

SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

# synthesis script: OUT_DIR, then the RTL files
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# one layout stage: a script of OpenROAD commands, its log beside it
PNR_RUN = $(PNR) -no_init -no_splash -threads 8 -exit

# the project's own checks of a layout, on four threads
CHECK_RUN = $(PNR) -no_init -no_splash -threads 4 -exit

# gate-level simulation: TOP, a file list, then plusargs
GATESIM = tools/gatesim.sh

# testbench builds for the power check: rtl or gate, the build folder, the top, then the files
POWER_SIM = tools/power_sim.sh

# setup and hold repair on a routed layout, which reroutes and extracts in rounds
export ROUTED_REPAIR = tools/routed_repair.tcl

# equivalence check of the flow's netlists
include tools/equiv.mk
