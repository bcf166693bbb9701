# Commands of the synthesis, layout, simulation and equivalence tools

ifndef TOOLS_MK
TOOLS_MK := 1

THREADS ?= 4

# synthesis: tools/synth.tcl reads its settings from SYNTH_* variables
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# layout: one OpenROAD script a stage
# The layout tool repeats a run exactly only at one thread count, so every
# stage runs with the same count, whatever THREADS the rest of the build uses.
LAYOUT_THREADS := 8
LAYOUT = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# $(call layout,SCRIPT,LOG[,VARIABLES]): runs a layout script, shows the log's end if it fails
define layout
@mkdir -p $(dir $(2))
@echo "layout $(1) $(3)"
@$(3) $(LAYOUT) -log $(2) $(1) > $(2).out 2>&1 || { grep -v '^read \|INFO ODB' $(2) | tail -25; exit 1; }
endef

# equivalence: tools/equiv.sh reads its settings from EQUIV_* variables
EQUIVALENCE = tools/equiv.sh
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# simulation, four-state; $(call SIMULATE_RANDOM_START,SEED,MODULE) starts MODULE's registers at random
SIMULATE = poppy sim
# $(call simulate,TIMESCALE,FILE_LIST,TOP,SEED)
simulate = $(SIMULATE) --timescale $(1) -f $(2) --top $(3) --seed $(4)
SIMULATE_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)

endif
