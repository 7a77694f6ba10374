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

# Content stamps
# A step reruns when the content of one of its inputs changes, not its date,
# because every checkout lays the files anew. Each input has a stamp in the
# build folder that is rewritten only when the file's checksum changes.
STAMPS       := $(BUILD)/stamps
stamps        = $(patsubst $(ROOT)/%,$(STAMPS)/%.sum,$(abspath $(1)))
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sum=$$(sha1sum < $(ROOT)/$*); if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; fi
.PHONY: FORCE
FORCE:

# Scripts that every layout stage reads
FLOW_COMMON  := $(ROOT)/flow/setup.tcl $(ROOT)/flow/config.tcl $(FUNC_SDC)

include $(ROOT)/tools/tools.mk
include $(ROOT)/eco/3_resets_and_test_mode/eco3.mk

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

$(SYNTH_NET): $(call stamps,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT)) | check-rtl
	@mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) $(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log

.PHONY: check-rtl
check-rtl:
	@if [ -z "$(strip $(RTL_FILES))" ]; then \
	  echo "No RTL: $(DESIGN_JSON) is missing or lists no files (set RTL_FILES to run a stand-in)"; exit 1; fi

# Layout stages
# Each stage starts from the database of the one before and saves its own
# database and DEF in $(BUILD)/<stage>.
# Usage: $(call stage,name,earlier results,scripts beside flow/name.tcl)
define stage
$(BUILD)/$(1)/$(TOP).odb: $(2) $(call stamps,$(ROOT)/flow/$(1).tcl $(FLOW_COMMON) $(3))
	@mkdir -p $(BUILD)/$(1)
	$(PNR_RUN) $(ROOT)/flow/$(1).tcl 2>&1 | tee $(BUILD)/$(1)/$(1).log
$(1): $(BUILD)/$(1)/$(TOP).odb
endef

$(eval $(call stage,floorplan,$(SYNTH_NET)))
$(eval $(call stage,macros,$(BUILD)/floorplan/$(TOP).odb))
$(eval $(call stage,pins,$(BUILD)/macros/$(TOP).odb,$(FLOW_PIN_TABLE)))
$(eval $(call stage,pdn,$(BUILD)/pins/$(TOP).odb))
$(eval $(call stage,scan,$(BUILD)/pdn/$(TOP).odb))
$(eval $(call stage,place,$(BUILD)/scan/$(TOP).odb,$(ROOT)/flow/stitch.tcl))

# Check the placed design
# A fault stops `make place` but keeps the database for a look. Only the
# stamp is missing.
PLACE_OK     := $(BUILD)/place/checks.ok
place: $(PLACE_OK)
$(PLACE_OK): $(BUILD)/place/$(TOP).odb $(call stamps,$(SHIFT_SDC) $(FLOW_COMMON) $(ROOT)/flow/verify.tcl $(ROOT)/flow/checks.tcl)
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
.PHONY: check-scan check-scan-final check-scan-broken check-reset-x check-reset-x-broken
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
# Usage: $(call scan_files,NETLIST,DIR[,CHAIN_LIST])
define scan_files
	@mkdir -p $(2)
	python3 $(ROOT)/tests/scan/scan_chains.py $(or $(3),$(SCAN_CHAINS)) $(1) $(2)/scan_chains_pkg.sv $(2)/scan_chain_taps.sv
	@printf '%s\n' $(CELL_MODELS) $(CELL_COPIES) $(SRAM_MODELS) $(1) \
	  $(2)/scan_chains_pkg.sv $(2)/scan_chain_taps.sv $(SCAN_TB) > $(2)/files.f
endef

check-scan: $(PLACE_OK) $(CELL_COPIES)
	$(call scan_files,$(PLACED_NET),$(SCAN_DIR))
	$(SIM_NETLIST_RUN) scan_shift_tb $(SCAN_DIR)/files.f $(SCAN_DIR)/scan_shift.log SCAN
	@echo "check-scan: PASS"

# The same shift through the final netlist, with its clock tree and its
# hold buffers in the chains
SCAN_FINAL_DIR := $(BUILD)/scan_shift_final
check-scan-final: $(BUILD)/final/$(TOP).odb $(CELL_COPIES)
	$(call scan_files,$(FINAL_DIR)/$(TOP).v,$(SCAN_FINAL_DIR),$(BUILD)/cts/scan_chains.txt)
	$(SIM_NETLIST_RUN) scan_shift_tb $(SCAN_FINAL_DIR)/files.f $(SCAN_FINAL_DIR)/scan_shift.log SCAN
	@echo "check-scan-final: PASS"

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
DELAY_LINE_SV = $(filter %/delay_line.sv,$(abspath $(RTL_FILES)))
check-reset-x-broken: | check-rtl
	@mkdir -p $(RESET_BROKEN)
	sed "/^      slot_valid <= '0;$$/d" $(DELAY_LINE_SV) > $(RESET_BROKEN)/delay_line.sv
	@if cmp -s $(DELAY_LINE_SV) $(RESET_BROKEN)/delay_line.sv; then \
	  echo "check-reset-x-broken: FAIL, no reset of slot_valid to remove"; exit 1; fi
	@diff $(DELAY_LINE_SV) $(RESET_BROKEN)/delay_line.sv || true
	@printf '%s\n' $(patsubst $(DELAY_LINE_SV),$(RESET_BROKEN)/delay_line.sv,$(RESET_FILES)) > $(RESET_BROKEN)/files.f
	@status=0; $(SIM_RUN) reset_x_tb $(RESET_BROKEN)/files.f $(RESET_BROKEN)/reset_x.log RESET || status=$$?; \
	 if [ $$status -ne 1 ]; then echo "check-reset-x-broken: FAIL, the reset check did not reject the broken copy (exit $$status)"; exit 1; fi
	@echo "check-reset-x-broken: PASS, the reset check rejects the broken copy"

# Long run
# The bench's long_run case carries every channel past 65,536 samples, so that
# the history's 16-bit sample index wraps, and needs the pairs just after the
# wrap. It is the [[extra_bench]] of signoff/fsync.toml, built here with
# Verilator. A build takes about 30 s and the run about 35 s.
.PHONY: long-run long-run-broken
LONG_DIR     := $(ROOT)/build/long_run
LONG_JOBS    ?= 4
BENCH_TB     ?= $(ROOT)/tb/fsync_tb.sv
LONG_FILES   := $(SRAM_MODELS) $(ROOT)/tests/cells/ICGx2_ASAP7_75t_L.sv $(abspath $(RTL_FILES)) $(BENCH_TB)

# Usage: $(call long_run,FOLDER,FILES) builds the bench in FOLDER and runs the
# case, with exit 0 on a pass, 1 on a fail and 2 when the bench does not build.
long_run = ( mkdir -p $(1) && cd $(ROOT) && printf '%s\n' $(2) > $(1)/files.f && \
  { verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -j $(LONG_JOBS) -CFLAGS -O1 --top-module fsync_tb -Mdir $(1)/obj -o fsync_tb \
      -f $(1)/files.f > $(1)/build.log 2>&1 || { echo "long run: FAIL, the bench does not build, see $(1)/build.log"; exit 2; }; } && \
  start=$$SECONDS; status=0; \
  $(1)/obj/fsync_tb +test=long_run +period_ns=0.909 > $(1)/long_run.log 2>&1 || status=$$?; \
  grep -E '^BENCH (ERROR|FAIL|PASS|long_run:)' $(1)/long_run.log | head -12; \
  if [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $(1)/long_run.log | tail -1)" = "BENCH PASS" ]; then \
    echo "long run: PASS in $$((SECONDS - start)) s"; \
  else echo "long run: FAIL after $$((SECONDS - start)) s (exit $$status), see $(1)/long_run.log"; exit 1; fi )

long-run: | check-rtl
	@$(call long_run,$(LONG_DIR)/bench,$(LONG_FILES))

# The run must fail on a bad design: a copy of the history tile whose wrapped
# flag never rises. The pairs just after the wrap are then not found.
LONG_BROKEN  := $(LONG_DIR)/broken
HISTORY_TILE_SV = $(filter %/history_tile.sv,$(abspath $(RTL_FILES)))
long-run-broken: | check-rtl
	@mkdir -p $(LONG_BROKEN)
	sed "s/^        wrapped <= 1'b1;$$/        wrapped <= 1'b0;/" $(HISTORY_TILE_SV) > $(LONG_BROKEN)/history_tile.sv
	@if cmp -s $(HISTORY_TILE_SV) $(LONG_BROKEN)/history_tile.sv; then \
	  echo "long-run-broken: FAIL, no wrapped flag to hold at 0"; exit 1; fi
	@diff $(HISTORY_TILE_SV) $(LONG_BROKEN)/history_tile.sv || true
	@status=0; $(call long_run,$(LONG_BROKEN),$(patsubst $(HISTORY_TILE_SV),$(LONG_BROKEN)/history_tile.sv,$(LONG_FILES))) \
	  || status=$$?; \
	 if [ $$status -ne 1 ]; then echo "long-run-broken: FAIL, the long run did not reject the broken copy (exit $$status)"; exit 1; fi
	@echo "long-run-broken: PASS, the long run rejects the broken copy"

# Clock tree and routing
# flow/cts.tcl reads the checked placement and the skew schedule, and
# flow/route.tcl reads the tree.
SKEW_SCHEDULE := $(ROOT)/flow/skew_schedule.csv
$(eval $(call stage,cts,$(PLACE_OK),$(ROOT)/flow/schedule.tcl $(ROOT)/flow/stitch.tcl $(SKEW_SCHEDULE) $(SHIFT_SDC)))
$(eval $(call stage,route,$(BUILD)/cts/$(TOP).odb,$(ROOT)/flow/schedule.tcl $(SHIFT_SDC)))
.PHONY: cts route check-clock check-schedule check-cells

# Schedule trim on the routed layout
# The routed stage's parasitics come from a session of their own, and the
# eco stage gives each offset buffer the flavour that brings its sink
# nearest the plan on those wires.
ECO_SPEF     := $(BUILD)/eco/route.spef
$(ECO_SPEF): $(BUILD)/route/$(TOP).odb $(call stamps,$(ROOT)/flow/extract.tcl $(FLOW_COMMON))
	@mkdir -p $(@D)
	EXTRACT_FROM=route $(PNR_RUN) $(ROOT)/flow/extract.tcl 2>&1 | tee $(BUILD)/eco/extract.log
$(eval $(call stage,eco,$(ECO_SPEF),$(ROOT)/flow/schedule.tcl $(SKEW_SCHEDULE) $(SHIFT_SDC)))
.PHONY: eco

# Final layout and hand-off views
# The final stage writes the netlist, the SPEF and the constraints of both
# modes from the routed database. GDS, LEF and one Liberty view a corner
# follow, each from a session of its own.
FINAL_FROM   ?= eco
FINAL_DIR    := $(BUILD)/final
VIEWS_DIR    := $(BUILD)/views
export FINAL_FROM
$(eval $(call stage,final,$(BUILD)/$(FINAL_FROM)/$(TOP).odb,$(SHIFT_SDC)))

# Stream the layout
# The merge fills each cell from the kit's GDS. The memories have no layout
# in the kit, so they stay empty cells that carry their LEF name, and
# sign-off treats them as black boxes.
KLAYOUT_LYT  := $(FINAL_DIR)/klayout.lyt
STREAM_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                $(foreach macro,$(sort $(MACROS)),$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS   := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
FINAL_GDS    := $(FINAL_DIR)/$(TOP).gds
.PHONY: final gds views handoff handoff-1.1 collect-handoff

$(KLAYOUT_LYT): $(BUILD)/final/$(TOP).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(STREAM_LEFS) --reference-dir $(FINAL_DIR)

$(FINAL_GDS): $(BUILD)/final/$(TOP).odb $(KLAYOUT_LYT)
	cd $(FINAL_DIR) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(FINAL_DIR)/$(TOP).def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(KLAYOUT_LYT) \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FINAL_DIR)/stream.log
	@if grep -q '^\[ERROR\]' $(FINAL_DIR)/stream.log; then echo "the GDS merge reported errors"; rm -f $@; exit 1; fi

gds: $(FINAL_GDS)

# Write the views
# The views' SDC leaves out the driving cell of the inputs: the level above
# drives them itself.
VIEW_SDC     := $(VIEWS_DIR)/func.sdc
VIEW_CORNERS := ss tt ff
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_LEF     := $(VIEWS_DIR)/$(TOP).lef

$(VIEW_SDC): $(call stamps,$(FUNC_SDC))
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(BUILD)/final/$(TOP).odb $(VIEW_SDC) $(call stamps,$(ROOT)/flow/views.tcl $(FLOW_COMMON))
	VIEW=$* VIEW_SDC=$(VIEW_SDC) $(PNR_RUN) $(ROOT)/flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/view_$*.log

$(VIEW_LEF): $(BUILD)/final/$(TOP).odb $(VIEW_SDC) $(call stamps,$(ROOT)/flow/views.tcl $(FLOW_COMMON))
	VIEW=lef VIEW_SDC=$(VIEW_SDC) $(PNR_RUN) $(ROOT)/flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/view_lef.log

views: $(VIEW_LIBS) $(VIEW_LEF)

# Collect the hand-off
# The routed database, GDS, LEF, Liberty at each corner, netlist, SPEF, the
# constraints of both modes as written and as the timer holds them on the
# routed layout, and the skew schedule with each scheduled sink's planned
# and achieved arrival. A view that is missing or empty stops the target.
HANDOFF_DIR  := $(ROOT)/build/handoff/1.1
HANDOFF_VIEWS  = $(FINAL_DIR)/$(TOP).odb $(FINAL_GDS) $(VIEW_LEF) $(VIEW_LIBS) $(FINAL_DIR)/$(TOP).v \
                 $(FINAL_DIR)/$(TOP).spef $(FINAL_DIR)/$(TOP).func.sdc $(FINAL_DIR)/$(TOP).shift.sdc \
                 $(FUNC_SDC) $(SHIFT_SDC) $(SKEW_SCHEDULE) $(CHECK_DIR)/check_schedule.log \
                 $(CHECK_DIR)/schedule_achieved.csv
# Release 1.4 is ECO 3's copy laid out by these stages: `make handoff`
# collects its views (eco/3_resets_and_test_mode/eco3.mk), and release 1.1's
# own stay buildable.
handoff-1.1: collect-handoff
collect-handoff: $(FINAL_GDS) views check-schedule
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@missing=0; \
	 for view in $(HANDOFF_VIEWS); do \
	   if [ -s $$view ]; then cp $$view $(HANDOFF_DIR)/; \
	   else echo "handoff: missing or empty: $$view"; missing=1; fi; \
	 done; \
	 if [ $$missing -ne 0 ]; then echo "handoff: FAIL, a view is missing"; exit 1; fi
	@echo "handoff: collected in $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) && ls -l | tail -n +2 | awk '{ printf "  %12d  %s\n", $$5, $$9 }'

# Check the tree, the schedule and the cell mix
# They read the final DEF with its extracted parasitics.
CHECK_DIR    := $(BUILD)/checks
CHECK_ENV     = CHECK_DEF=$(FINAL_DIR)/$(TOP).def CHECK_SPEF=$(FINAL_DIR)/$(TOP).spef
FINAL_ODB    := $(BUILD)/final/$(TOP).odb
.PHONY: check-clock-broken check-schedule-broken check-cells-broken

check-clock: $(FINAL_ODB)
	@mkdir -p $(CHECK_DIR)
	$(CHECK_ENV) $(PNR_RUN) $(ROOT)/scripts/check_clock.tcl 2>&1 | tee $(CHECK_DIR)/check_clock.log

check-schedule: $(FINAL_ODB) $(SKEW_SCHEDULE)
	@mkdir -p $(CHECK_DIR)
	$(CHECK_ENV) SCHEDULE_TABLE=$(CHECK_DIR)/schedule_achieved.csv $(PNR_RUN) $(ROOT)/scripts/check_schedule.tcl 2>&1 | tee $(CHECK_DIR)/check_schedule.log

check-cells: $(FINAL_ODB)
	@mkdir -p $(CHECK_DIR)
	$(CHECK_ENV) $(PNR_RUN) $(ROOT)/scripts/check_cells.tcl 2>&1 | tee $(CHECK_DIR)/check_cells.log

# Each check must fail on a bad input
# check_clock: the final DEF with the root buffer of every clock tree cut to
# the smallest size. check_schedule: a schedule that plans the template bank 40 ps
# earlier than the tree was built for. check_cells: the final DEF with every
# RVT cell turned into its SLVT twin.
CHECK_BROKEN := $(BUILD)/broken/checks
# Usage: $(call must_fail,name,environment)
define must_fail
	@status=0; $(2) $(PNR_RUN) $(ROOT)/scripts/$(1).tcl > $(CHECK_BROKEN)/$(1).log 2>&1 || status=$$?; \
	 grep -E '^(PASS|FAIL)|^$(1):' $(CHECK_BROKEN)/$(1).log; \
	 if [ $$status -ne 1 ]; then echo "$(1) did not reject the bad input (exit $$status)"; exit 1; fi
	@echo "$(1) rejects the bad input, as it should"
endef

check-clock-broken: $(FINAL_ODB)
	@mkdir -p $(CHECK_BROKEN)
	sed -E 's/^(\s+- clkbuf_0_\S+ )BUFx\S+/\1BUFx2_ASAP7_75t_L/' $(FINAL_DIR)/$(TOP).def > $(CHECK_BROKEN)/clock.def
	@if cmp -s $(FINAL_DIR)/$(TOP).def $(CHECK_BROKEN)/clock.def; then echo "no clock root buffer in the DEF"; exit 1; fi
	$(call must_fail,check_clock,CHECK_DEF=$(CHECK_BROKEN)/clock.def CHECK_SPEF=$(FINAL_DIR)/$(TOP).spef)

check-schedule-broken: $(FINAL_ODB)
	@mkdir -p $(CHECK_BROKEN)
	sed -E 's/^(template,.*,early,)-?[0-9.]+,-?[0-9.]+$$/\1-110,-90/' $(SKEW_SCHEDULE) > $(CHECK_BROKEN)/skew_schedule.csv
	@if cmp -s $(SKEW_SCHEDULE) $(CHECK_BROKEN)/skew_schedule.csv; then echo "no template row in the schedule"; exit 1; fi
	$(call must_fail,check_schedule,$(CHECK_ENV) SKEW_SCHEDULE=$(CHECK_BROKEN)/skew_schedule.csv)

check-cells-broken: $(FINAL_ODB)
	@mkdir -p $(CHECK_BROKEN)
	sed -E 's/^(\s+- \S+ \S+)_ASAP7_75t_R /\1_ASAP7_75t_SL /' $(FINAL_DIR)/$(TOP).def > $(CHECK_BROKEN)/cells.def
	$(call must_fail,check_cells,CHECK_DEF=$(CHECK_BROKEN)/cells.def)

# Hand the placed DEF to the early sign-off
# signoff run signoff/fsync.toml --early build/flow/place/placed.def
EARLY_DEF    := $(BUILD)/place/placed.def
early-def: $(EARLY_DEF)
$(EARLY_DEF): $(PLACE_OK)
	cp $(PLACED_DEF) $@
	@echo "placed DEF: $@"

clean-flow:
	rm -rf $(SYNTH_DIR) $(addprefix $(BUILD)/,floorplan macros pins pdn scan place cts route final views checks \
	  broken equiv cell_models scan_shift scan_shift_final reset_x stamps) $(HANDOFF_DIR)

# Sign-off of release 1.1
# The sign-off command judges the final layout first. The project's own
# checks follow, every one of them even when one fails, and each is run once
# on a bad input as well. The reports of power by group, port margins, hold
# correlation and the scan hops come last. `make signoff` signs off release
# 1.4 instead (eco/3_resets_and_test_mode/eco3.mk).
.PHONY: signoff-1.1 own-checks
SIGNOFF_FLAGS ?=
OWN_CHECKS   := check-floorplan check-scan-final check-reset-x check-clock check-schedule check-cells \
                check-floorplan-broken check-scan-broken check-reset-x-broken \
                check-clock-broken check-schedule-broken check-cells-broken
signoff-1.1: handoff-1.1
	@status=0; \
	 signoff run signoff/fsync.toml --out $(ROOT)/build/signoff/fsync -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	 $(MAKE) --no-print-directory -k own-checks || status=1; \
	 $(MAKE) --no-print-directory -k power-groups port-margins hold-correlation shift-hops || status=1; \
	 if [ $$status -ne 0 ]; then echo "signoff-1.1: release 1.1 is not signed off, see the lines above"; fi; \
	 exit $$status

own-checks: $(OWN_CHECKS)
	@echo "own checks: $(words $(OWN_CHECKS)) passed"

# Cells by design unit
# Synthesis flattens the design, so combinational cells are counted with
# the unit of the registers they feed.
UNIT_LEFS    := $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(wildcard $(PLATFORM_DIR)/lef/fake*.lef)
.PHONY: unit-cells
unit-cells: $(SYNTH_NET) $(BUILD)/final/$(TOP).odb
	python3 $(ROOT)/scripts/unit_cells.py $(SYNTH_NET) $(UNIT_LEFS)
	python3 $(ROOT)/scripts/unit_cells.py $(FINAL_DIR)/$(TOP).v $(UNIT_LEFS)

# Schedule table for the specification
# Each SRAM clock pin's planned and achieved arrival at SS and FF, and the
# spread of each register group.
.PHONY: schedule-table
schedule-table: check-schedule
	python3 $(ROOT)/scripts/schedule_table.py $(CHECK_DIR)/schedule_achieved.csv

# Layout picture for the README
# Every cell of the final layout in the colour of its unit
UNIT_MAP     := $(FINAL_DIR)/$(TOP).units
picture: $(BUILD)/final/$(TOP).odb
	python3 $(ROOT)/scripts/unit_cells.py --map $(UNIT_MAP) $(FINAL_DIR)/$(TOP).v $(UNIT_LEFS)
	python3 $(ROOT)/scripts/layout_picture.py --units $(UNIT_MAP) $(FINAL_DIR)/$(TOP).def \
	  $(ROOT)/doc/figures/layout.png $(UNIT_LEFS)

# Hold on estimated against extracted wires
# Each endpoint near hold at FF on the routed layout, timed on the router's
# global routes and on the extracted wires of the eco stage, by path class.
# The second run times the estimates on the layer RC alone, as the flow did
# before its estimates took the extraction rules.
.PHONY: hold-correlation power-groups
hold-correlation: $(ECO_SPEF)
	@mkdir -p $(CHECK_DIR)
	ESTIMATE=rules CORRELATE_OUT=$(CHECK_DIR)/hold_correlation.csv $(PNR_RUN) $(ROOT)/scripts/hold_correlation.tcl \
	  2>&1 | tee $(CHECK_DIR)/hold_correlation.log
	ESTIMATE=layers CORRELATE_OUT=$(CHECK_DIR)/hold_correlation_layers.csv $(PNR_RUN) $(ROOT)/scripts/hold_correlation.tcl \
	  2>&1 | tee $(CHECK_DIR)/hold_correlation_layers.log

# Standard-cell power by group, and the margins at the ports
# Sign-off's power run on the workload, per instance, summed by group, and
# the worst setup and hold slack of each port group in its timing run.
SIGNOFF_RUN  := $(ROOT)/build/signoff/fsync
.PHONY: port-margins
power-groups:
	@mkdir -p $(CHECK_DIR)
	python3 $(ROOT)/scripts/power_groups.py $(SIGNOFF_RUN)/power/instances.tsv $(SIGNOFF_RUN)/report.json \
	  --csv $(CHECK_DIR)/power_groups.csv

port-margins:
	python3 $(ROOT)/scripts/port_margins.py $(SIGNOFF_RUN)/timing

# Hold of the scan chain hops
# Each hop's hold need at FF in the shift mode, split into its clock part,
# its check and its own path, on the final layout.
.PHONY: shift-hops
shift-hops: $(FINAL_ODB)
	@mkdir -p $(CHECK_DIR)
	HOPS_OUT=$(CHECK_DIR)/shift_hops.csv $(PNR_RUN) $(ROOT)/scripts/shift_hops.tcl 2>&1 | tee $(CHECK_DIR)/shift_hops.log

# Tests of continuous integration
# test-function and test-early run on release 1.4 (eco/3_resets_and_test_mode/eco3.mk).
SIGNOFF_OUT  := $(ROOT)/build/signoff
.PHONY: test test-model picture

TEST_STEPS   := test-model test-function eco3-cases check-test-mode test-early
test: $(TEST_STEPS)
	@echo "test: $(words $(TEST_STEPS)) passed, 0 failed"

test-model:
	python3 $(ROOT)/model/test_model.py
