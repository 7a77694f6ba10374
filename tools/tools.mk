# Tool commands

# Takes THREADS, TOP, ROOT and SYNTH_DIR from the Makefile.
SYNTH_TOOL     ?= gatesyn
PNR_TOOL       ?= laypnr
SIM_TOOL       ?= poppy
EQUIV_TOOL     ?= eqcheck

# Synthesis
# The script takes its settings from the environment and writes the netlist,
# the reports, the cell census and the stages into SYNTH_DIR.
SYNTH_SCRIPT   := $(ROOT)/tools/synth.tcl
SYNTH_RUN       = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Layout stages
# One stage script a call. The tool exits after the script. Every stage
# sources the hooks, so they count among its inputs.
PNR_RUN         = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit
export FLOW_HOOKS := $(ROOT)/tools/pnr_hooks.tcl
FLOW_COMMON    += $(FLOW_HOOKS)

# Checks that read DEF
# OpenROAD cannot read laypnr's database, so these run in OpenROAD on the DEF.
OPENROAD_RUN    = openroad -no_init -no_splash -threads $(THREADS) -exit

# Equivalence check
# Each call proves one netlist against the RTL: EQUIV_RUN NETLIST OUT_DIR.
EQUIV_RUN       = SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) SYNTH_STAGES=$(SYNTH_DIR)/stages \
                  $(ROOT)/tools/equivalence.sh

# Simulation
# Each call runs one testbench in four states: SIM_RUN TOP FILE_LIST LOG WORD.
# SIM_NETLIST_RUN does the same for a gate-level netlist with cell models.
SIM_TIMEOUT_S  ?= 600
SIM_RUN         = SIM_TOOL=$(SIM_TOOL) THREADS=$(THREADS) SIM_TIMEOUT_S=$(SIM_TIMEOUT_S) \
                  $(ROOT)/tools/simulate.sh
SIM_NETLIST_RUN = $(SIM_RUN) --netlist

# Clock tree
# The tree builder's own bound on skew; without it the tool spends skew on
# the data paths (350 ps across the core_clk registers).
export CTS_ARGS ?= -max_skew 50

# Confinement check of an ECO
# CONFINED_RUN [--differ REGISTERS]... [--new REGISTERS]... GOLDEN CANDIDATE OUT_DIR
CONFINED_RUN    = EQUIV_TOOL=$(EQUIV_TOOL) $(ROOT)/tools/confined.sh
