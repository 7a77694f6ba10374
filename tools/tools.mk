# Tool commands for the Makefile at the root. Every name of a tool, and every
# option that only one tool takes, lives here, so that the rest of the
# repository speaks of synthesis and of place and route alone.
#
# Needs from the Makefile: THREADS, TOP, ROOT.

# ---- versions this flow was written against (tools/README.rst) ----
SYNTH_TOOL     ?= gatesyn
PNR_TOOL       ?= laypnr
SIM_TOOL       ?= poppy
EQUIV_TOOL     ?= eqcheck

# ---- synthesis ----
# Runs the script with the settings in the environment; the script writes the
# netlist, its reports and the cell counts into SYNTH_DIR.
SYNTH_SCRIPT   := $(ROOT)/tools/synth.tcl
SYNTH_RUN       = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ---- place and route ----
# One stage script a call; the tool ends after the script and pins the thread
# count (the scripts pin it again with set_thread_count).
PNR_RUN         = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# ---- timing and geometry checks that read DEF (OpenROAD itself) ----
OPENROAD_RUN    = openroad -no_init -no_splash -threads $(THREADS) -exit

# ---- equivalence ----
# One call proves one netlist against the RTL: tools/equivalence.sh NETLIST OUT_DIR.
EQUIV_RUN       = SYNTH_STAGES=$(SYNTH_DIR)/stages $(ROOT)/tools/equivalence.sh
