# fsync implementation flow

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Settings
ROOT         := $(abspath .)
TOP          ?= fsync
THREADS      ?= 8
BUILD        ?= $(ROOT)/build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_HELPER_DIR ?= $(shell dirname "$$(dirname "$$(readlink -f "$$(command -v signoff)")")")
DESIGN_JSON  ?= $(ROOT)/design.json

# Read the design description
# Set RTL_FILES on the command line to run a stand-in.
RTL_FILES    ?= $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(DESIGN_JSON) 2>/dev/null)
RTL_INC      ?= $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d.get("inc") or []))' $(DESIGN_JSON) 2>/dev/null)
CLOCK_PORTS  ?= $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(c["port"] for c in d["clocks"]))' $(DESIGN_JSON) 2>/dev/null)
MACROS       ?= $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["macros"]))' $(DESIGN_JSON) 2>/dev/null)

# Expand the queries once. As exported recursive variables they would run
# again for every command, and each run exports the others in turn.
SDC_HELPER_DIR := $(SDC_HELPER_DIR)
RTL_FILES    := $(RTL_FILES)
RTL_INC      := $(RTL_INC)
CLOCK_PORTS  := $(CLOCK_PORTS)
MACROS       := $(MACROS)

# Functional mode for the equivalence check; the scan outputs are not compared.
FUNC_HOLD    := scan_en=0 test_mode=0
SCAN_OUTPUTS := scan_out

FUNC_SDC     := $(ROOT)/constraints/func.sdc
SHIFT_SDC    := $(ROOT)/constraints/shift.sdc
FLOW_TCL     := $(wildcard $(ROOT)/flow/*.tcl)

include $(ROOT)/tools/tools.mk

export TOP THREADS PLATFORM_DIR SDC_HELPER_DIR RTL_FILES RTL_INC CLOCK_PORTS MACROS FUNC_HOLD SCAN_OUTPUTS
export FLOW_ROOT := $(ROOT)
export FLOW_BUILD := $(BUILD)
export FUNC_SDC SHIFT_SDC

.PHONY: all synth floorplan macros pins pdn scan place check-floorplan check-floorplan-broken \
        equivalence equivalence-broken early-def clean-flow
all: place

# Synthesis
SYNTH_DIR    := $(BUILD)/synth
SYNTH_NET    := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NET)

$(SYNTH_NET): $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) | check-rtl
	@mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) $(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log

.PHONY: check-rtl
check-rtl:
	@if [ -z "$(strip $(RTL_FILES))" ]; then \
	  echo "No RTL: $(DESIGN_JSON) is missing or lists no files (set RTL_FILES to run a stand-in)"; exit 1; fi

# Layout stages
# Each stage starts from the database of the one before and saves its own
# database and DEF in $(BUILD)/<stage>. Usage: $(call stage,name,inputs)
define stage
$(BUILD)/$(1)/$(TOP).odb: $(2) $(FLOW_TCL) $(FUNC_SDC)
	@mkdir -p $(BUILD)/$(1)
	$(PNR_RUN) $(ROOT)/flow/$(1).tcl 2>&1 | tee $(BUILD)/$(1)/$(1).log
$(1): $(BUILD)/$(1)/$(TOP).odb
endef

$(eval $(call stage,floorplan,$(SYNTH_NET)))
$(eval $(call stage,macros,$(BUILD)/floorplan/$(TOP).odb))
$(eval $(call stage,pins,$(BUILD)/macros/$(TOP).odb))
$(eval $(call stage,pdn,$(BUILD)/pins/$(TOP).odb))
$(eval $(call stage,scan,$(BUILD)/pdn/$(TOP).odb))
$(eval $(call stage,place,$(BUILD)/scan/$(TOP).odb))

# Check the placed design
# A fault stops `make place` but keeps the database for a look. Only the
# stamp is missing.
PLACE_OK     := $(BUILD)/place/checks.ok
place: $(PLACE_OK)
$(PLACE_OK): $(BUILD)/place/$(TOP).odb $(SHIFT_SDC) $(FLOW_TCL)
	rm -f $@
	CHECK_MODE=func  $(PNR_RUN) $(ROOT)/flow/verify.tcl 2>&1 | tee $(BUILD)/place/verify.func.log
	CHECK_MODE=shift $(PNR_RUN) $(ROOT)/flow/verify.tcl 2>&1 | tee $(BUILD)/place/verify.shift.log
	touch $@

# Floorplan check
PLACED_DEF   := $(BUILD)/place/$(TOP).def

check-floorplan: $(PLACE_OK)
	$(OPENROAD_RUN) $(ROOT)/scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/place/check_floorplan.log

# The check must fail on a bad layout: a copy of the placed DEF with the
# west delay column unmirrored and a history bank turned by 90 degrees.
BROKEN_DEF   := $(BUILD)/broken/$(TOP).def
check-floorplan-broken: $(PLACE_OK)
	@mkdir -p $(BUILD)/broken
	sed -E -e '0,/(fakeram7_256x32 \+ FIXED \( [0-9]+ [0-9]+ \) )FN /s//\1N /' \
	       -e '0,/(fakeram7_64x256 \+ FIXED \( [0-9]+ [0-9]+ \) )N /s//\1W /' \
	       $(PLACED_DEF) > $(BROKEN_DEF)
	@if PLACED_DEF=$(BROKEN_DEF) $(OPENROAD_RUN) $(ROOT)/scripts/check_floorplan.tcl > $(BUILD)/broken/check_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a broken layout"; exit 1; fi
	@grep -E '^FAIL|check_floorplan:' $(BUILD)/broken/check_floorplan.log
	@echo "check_floorplan rejects the broken copy, as it should"

# Equivalence check
PLACED_NET   := $(BUILD)/place/$(TOP).v

equivalence: $(PLACE_OK)
	$(EQUIV_RUN) $(PLACED_NET) $(BUILD)/equiv

# The check must fail on a bad netlist: a copy of the placed one with the
# first small inverter between two internal nets swapped for a buffer.
BROKEN_NET   := $(BUILD)/broken/$(TOP).v
equivalence-broken: $(PLACE_OK)
	@mkdir -p $(BUILD)/broken
	sed -E '0,/^ INVx1_ASAP7_75t_R( \S+ \(\.A\(_[0-9]+_\),)$$/s// BUFx2_ASAP7_75t_R\1/' $(PLACED_NET) > $(BROKEN_NET)
	@if cmp -s $(PLACED_NET) $(BROKEN_NET); then echo "no inverter to swap in $(PLACED_NET)"; exit 1; fi
	@diff $(PLACED_NET) $(BROKEN_NET) || true
	@status=0; $(EQUIV_RUN) $(BROKEN_NET) $(BUILD)/broken/equiv || status=$$?; \
	 if [ $$status -ne 1 ]; then echo "the equivalence check did not reject the broken netlist (exit $$status)"; exit 1; fi
	@echo "the equivalence check rejects the broken copy, as it should"

# Scan shift check
# The kit's Verilog models are RVT only, so the LVT and SLVT cells of the
# netlist get renamed copies of them in the build folder.
.PHONY: check-scan check-scan-broken check-reset-x check-reset-x-broken
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS  := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
CELL_COPIES  := $(BUILD)/cell_models/asap7_L.v $(BUILD)/cell_models/asap7_SL.v
SRAM_MODELS  := $(wildcard $(ROOT)/rtl/models/*.sv)
SCAN_DIR     := $(BUILD)/scan_shift
SCAN_CHAINS  := $(BUILD)/place/scan_chains.txt
SCAN_TB      := $(ROOT)/tests/scan/scan_shift_tb.sv

$(BUILD)/cell_models/asap7_%.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CELL_MODELS) > $@

# Write the chain lengths, the flop taps and the file list of one netlist
# Usage: $(call scan_files,NETLIST,DIR)
define scan_files
	@mkdir -p $(2)
	python3 $(ROOT)/tests/scan/scan_chains.py $(SCAN_CHAINS) $(1) $(2)/scan_chains_pkg.sv $(2)/scan_chain_taps.sv
	@printf '%s\n' $(CELL_MODELS) $(CELL_COPIES) $(SRAM_MODELS) $(1) \
	  $(2)/scan_chains_pkg.sv $(2)/scan_chain_taps.sv $(SCAN_TB) > $(2)/files.f
endef

check-scan: $(PLACE_OK) $(CELL_COPIES)
	$(call scan_files,$(PLACED_NET),$(SCAN_DIR))
	$(SIM_NETLIST_RUN) scan_shift_tb $(SCAN_DIR)/files.f $(SCAN_DIR)/scan_shift.log SCAN
	@echo "check-scan: PASS"

# The check must fail on bad chains: a copy of the placed netlist with two
# flops of chain 7 exchanged, which keeps its length and inversion, and chain
# 0 cut in the middle.
SCAN_BROKEN  := $(BUILD)/broken/scan_shift
check-scan-broken: $(PLACE_OK) $(CELL_COPIES)
	@mkdir -p $(SCAN_BROKEN)
	python3 $(ROOT)/tests/scan/break_chains.py $(SCAN_CHAINS) $(PLACED_NET) $(SCAN_BROKEN)/$(TOP).v \
	  --swap 7:10:40 --cut 0:700
	$(call scan_files,$(SCAN_BROKEN)/$(TOP).v,$(SCAN_BROKEN))
	@status=0; $(SIM_NETLIST_RUN) scan_shift_tb $(SCAN_BROKEN)/files.f $(SCAN_BROKEN)/scan_shift.log SCAN || status=$$?; \
	 if [ $$status -ne 1 ]; then echo "check-scan-broken: FAIL, the shift check did not reject the broken netlist (exit $$status)"; exit 1; fi
	@echo "check-scan-broken: PASS, the shift check rejects the broken copy"

# Reset check
RESET_DIR    := $(BUILD)/reset_x
RESET_TB     := $(ROOT)/tests/reset/reset_x_tb.sv
RESET_FILES  := $(SRAM_MODELS) $(ROOT)/tests/cells/ICGx2_ASAP7_75t_L.sv $(abspath $(RTL_FILES)) $(RESET_TB)

check-reset-x: | check-rtl
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' $(RESET_FILES) > $(RESET_DIR)/files.f
	$(SIM_RUN) reset_x_tb $(RESET_DIR)/files.f $(RESET_DIR)/reset_x.log RESET
	@echo "check-reset-x: PASS"

# The check must fail on a bad design: a copy of the delay line whose slot
# valid flags lose their reset. est_valid would not do, because it is
# recomputed every cycle from terms that are never unknown.
RESET_BROKEN := $(BUILD)/broken/reset_x
check-reset-x-broken: | check-rtl
	@mkdir -p $(RESET_BROKEN)
	sed "/^      slot_valid <= '0;$$/d" $(ROOT)/rtl/delay_line.sv > $(RESET_BROKEN)/delay_line.sv
	@if cmp -s $(ROOT)/rtl/delay_line.sv $(RESET_BROKEN)/delay_line.sv; then \
	  echo "check-reset-x-broken: FAIL, no reset of slot_valid to remove"; exit 1; fi
	@diff $(ROOT)/rtl/delay_line.sv $(RESET_BROKEN)/delay_line.sv || true
	@printf '%s\n' $(patsubst $(ROOT)/rtl/delay_line.sv,$(RESET_BROKEN)/delay_line.sv,$(RESET_FILES)) > $(RESET_BROKEN)/files.f
	@status=0; $(SIM_RUN) reset_x_tb $(RESET_BROKEN)/files.f $(RESET_BROKEN)/reset_x.log RESET || status=$$?; \
	 if [ $$status -ne 1 ]; then echo "check-reset-x-broken: FAIL, the reset check did not reject the broken copy (exit $$status)"; exit 1; fi
	@echo "check-reset-x-broken: PASS, the reset check rejects the broken copy"

# Clock tree and routing
# flow/cts.tcl reads the checked placement and the skew schedule, and
# flow/route.tcl reads the tree.
SKEW_SCHEDULE := $(ROOT)/flow/skew_schedule.csv
$(eval $(call stage,cts,$(PLACE_OK) $(SKEW_SCHEDULE) $(SHIFT_SDC)))
$(eval $(call stage,route,$(BUILD)/cts/$(TOP).odb))
.PHONY: cts route check-clock check-schedule check-cells

# Check the tree, the schedule and the cell mix
check-clock: $(BUILD)/cts/$(TOP).odb
	$(PNR_RUN) $(ROOT)/scripts/check_clock.tcl 2>&1 | tee $(BUILD)/cts/check_clock.log

check-schedule: $(BUILD)/cts/$(TOP).odb $(SKEW_SCHEDULE)
	$(PNR_RUN) $(ROOT)/scripts/check_schedule.tcl 2>&1 | tee $(BUILD)/cts/check_schedule.log

check-cells: $(BUILD)/cts/$(TOP).odb
	$(PNR_RUN) $(ROOT)/scripts/check_cells.tcl 2>&1 | tee $(BUILD)/cts/check_cells.log

# Hand the placed DEF to the early sign-off
# signoff run signoff/fsync.toml --early build/flow/place/placed.def
EARLY_DEF    := $(BUILD)/place/placed.def
early-def: $(EARLY_DEF)
$(EARLY_DEF): $(PLACE_OK)
	cp $(PLACED_DEF) $@
	@echo "placed DEF: $@"

clean-flow:
	rm -rf $(SYNTH_DIR) $(addprefix $(BUILD)/,floorplan macros pins pdn scan place cts route broken equiv \
	  cell_models scan_shift reset_x)

# Sign-off of the level
# Run the project's own checks first, then the whole sign-off run.
.PHONY: signoff
signoff: route check-clock check-schedule check-cells check-scan check-reset-x
	signoff run signoff/fsync.toml --out $(ROOT)/build/signoff/fsync -j $(THREADS)

# Placement picture for the README
LEF_DIR      := $(PLATFORM_DIR)/lef
picture: $(PLACE_OK)
	python3 $(ROOT)/scripts/layout_picture.py $(PLACED_DEF) $(ROOT)/doc/figures/placed.png \
	  $(wildcard $(LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) $(wildcard $(LEF_DIR)/fake*.lef)

# Tests of continuous integration
SIGNOFF_OUT  := $(ROOT)/build/signoff
.PHONY: test test-model test-function test-early picture

TEST_STEPS   := test-model test-function place check-floorplan check-floorplan-broken equivalence check-scan check-reset-x test-early
test: $(TEST_STEPS)
	@echo "test: $(words $(TEST_STEPS)) passed, 0 failed"

test-model:
	python3 $(ROOT)/model/test_model.py

test-function:
	signoff run signoff/fsync.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j $(THREADS)

test-early: $(EARLY_DEF)
	signoff run signoff/fsync.toml --early $(EARLY_DEF) --out $(SIGNOFF_OUT)/early -j $(THREADS)
