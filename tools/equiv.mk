# Equivalence check

# four threads, so that runs repeat beside the other jobs of the machine
EQUIV_THREADS = 4
# budget of each proof, ten times the longest seen
EQUIV_WALL_S = 600

# synthesized netlist of those RTL files, and its stages, which guide the search
EQUIV_SYNTH ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(SYNTH_DIR)/stages

# netlist, work folder, then the RTL files of synthesis
EQUIV_RUN = EQUIV=$(EQUIV) SYNTH=$(SYNTH) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
  tools/equiv.sh --synth $(EQUIV_SYNTH) --hints $(EQUIV_HINTS) $(if $(EQUIV_GATES_AS_ENABLES),--gates-as-enables) \
  $(if $(EQUIV_EXTRA_LAYOUT_GATES),--extra-layout-gates $(EQUIV_EXTRA_LAYOUT_GATES))

# the same on a copy with one AND gate before a register turned into an OR gate
EQUIV_BAD_RUN = $(EQUIV_RUN) --bad
