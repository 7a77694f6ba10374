# ECO 2: stamps and the ring-to-core handshake under resets

ECO2_SRC     := $(ROOT)/eco/2_resets_and_stamps
ECO2_BUILD   := $(ROOT)/build/eco2
ECO2_FLOW    := $(ECO2_BUILD)/flow
ECO1_SRC     := $(ROOT)/eco/1_flywheel_magnitude
ECO2_PATCHES := $(ECO1_SRC)/rtl.patch $(ECO1_SRC)/model.patch $(ECO1_SRC)/bench.patch $(ECO1_SRC)/cases.patch \
                $(ECO2_SRC)/rtl.patch $(ECO2_SRC)/bench.patch $(ECO2_SRC)/constraints.patch
ECO2_COPIED  := rtl model tb tests doc constraints design.json
ECO2_DESIGN  := $(ECO2_BUILD)/design.json
ECO2_RTL      = $(addprefix $(ECO2_BUILD)/,$(RTL_FILES))
ECO2_SDC     := $(ECO2_BUILD)/constraints/func.sdc

# The outline of the RTL freeze and the pins of release 1.1
# The new netlist is larger, so its utilisation rises and the core stays.
# The pins keep the places that release 1.1 gave them and release 1.2 kept.
ECO2_CORE_UM := 303.264 189.540
ECO2_PINS    := $(ROOT)/flow/pin_table.csv

# Content stamps of the copy's inputs
ECO2_STAMPS  := $(ECO2_BUILD)/stamps
eco2_stamps   = $(patsubst $(ROOT)/%,$(ECO2_STAMPS)/%.sum,$(abspath $(1)))
$(ECO2_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sum=$$(sha1sum < $(ROOT)/$*); if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; fi

.PHONY: eco2 eco2-copy handoff test-function test-early signoff own-checks

# Copy and patch the released sources
# ECO 1's patches go first, then ECO 2's. The copy is synchronised by content,
# so an unchanged file keeps its date and the stages after it stay built.
ECO2_STAMP   := $(ECO2_BUILD)/copy.ok
$(ECO2_STAMP): $(call eco2_stamps,$(ECO2_SRC)/eco2.mk $(ECO2_PATCHES) $(ECO1_SRC)/design_copy.py $(DESIGN_JSON) $(RTL_FILES) \
                 $(ROOT)/model/fsync_model.py $(ROOT)/tb/fsync_tb.sv $(FUNC_SDC) $(ROOT)/doc/specification.rst \
                 $(wildcard $(ROOT)/tests/cases/*/*.hex) $(ROOT)/tests/cases/gen_cases.py)
	rm -rf $(ECO2_BUILD)/scratch && mkdir -p $(ECO2_BUILD)/scratch
	cd $(ROOT) && cp -r $(ECO2_COPIED) $(ECO2_BUILD)/scratch/
	for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $${patch#$(ROOT)/}"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO2_BUILD)/scratch < $$patch || exit 1; \
	done
	@if find $(ECO2_BUILD)/scratch -name '*.rej' | grep -q .; then echo "eco2: a patch left rejects"; exit 1; fi
	python3 $(ECO1_SRC)/design_copy.py $(ECO2_BUILD)/scratch/design.json build/eco2 > $(ECO2_BUILD)/scratch/design.json.new
	mv $(ECO2_BUILD)/scratch/design.json.new $(ECO2_BUILD)/scratch/design.json
	rsync -rc --delete $(addprefix $(ECO2_BUILD)/scratch/,$(ECO2_COPIED)) $(ECO2_BUILD)/
	rm -rf $(ECO2_BUILD)/scratch
	touch $@

eco2-copy: $(ECO2_STAMP)

# Lay out the copy
# The release's flow and checks run on the copy's sources in a build folder
# of their own. The copied RTL keeps its date while its content stays.
ECO2_MAKE     = FLOW_CORE_UM="$(ECO2_CORE_UM)" FLOW_PIN_TABLE=$(ECO2_PINS) $(MAKE) --no-print-directory -f $(ROOT)/Makefile \
                BUILD=$(ECO2_FLOW) DESIGN_JSON=$(ECO2_DESIGN) RTL_FILES="$(addprefix build/eco2/,$(RTL_FILES))" \
                FUNC_SDC=$(ECO2_SDC) \
                BENCH_TB=$(ECO2_BUILD)/tb/fsync_tb.sv LONG_DIR=$(ECO2_BUILD)/long_run \
                HANDOFF_DIR=$(ROOT)/build/handoff/1.3 SIGNOFF_RUN=$(ROOT)/build/signoff/fsync_eco2

eco2: $(ECO2_STAMP)
	$(ECO2_MAKE) collect-handoff
	@echo "eco2: built in $(ECO2_FLOW)"

# Any target of the release flow on the copy's build, for example
# make r13-picture, r13-unit-cells or r13-schedule-table
r13-%: $(ECO2_STAMP)
	$(ECO2_MAKE) $*

handoff: eco2

# Tests of continuous integration
# The function of release 1.3 on its copy, then its flow through placement,
# the floorplan, equivalence, scan and reset checks and the early sign-off.
ECO2_EARLY   := $(ECO2_FLOW)/place/placed.def
test-function: $(ECO2_STAMP)
	signoff run signoff/fsync_eco2.toml --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/function -j $(THREADS)

eco2-place: $(ECO2_STAMP)
	$(ECO2_MAKE) place check-floorplan check-floorplan-broken equivalence check-scan check-reset-x early-def

test-early: eco2-place
	signoff run signoff/fsync_eco2.toml --early $(ECO2_EARLY) --out $(SIGNOFF_OUT)/early -j $(THREADS)

# Sign-off of release 1.3
# The sign-off command judges the final layout first. The release's own
# checks follow on the copy's layout, every one of them even when one fails,
# and each is run once on a bad input as well. The reports of power by
# group, port margins, hold correlation and the scan hops come last.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: eco2
	@status=0; \
	 signoff run signoff/fsync_eco2.toml --out $(ROOT)/build/signoff/fsync_eco2 -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	 $(ECO2_MAKE) -k own-checks || status=1; \
	 $(MAKE) --no-print-directory eco2-cases eco2-cases-1.2 check-pins check-pins-broken || status=1; \
	 $(ECO2_MAKE) -k power-groups port-margins hold-correlation shift-hops || status=1; \
	 if [ $$status -ne 0 ]; then echo "signoff: release 1.3 is not signed off, see the lines above"; fi; \
	 exit $$status

# Runs of ECO 2's mends
# The four cases stand apart from the bench's twelve runs. They are built
# with Verilator, with assertions on, and each must pass on release 1.3's
# RTL and fail on release 1.2's (ECO 1's copy alone), which they were
# written to break. A build takes about 25 s and the runs about 5 s.
.PHONY: eco2-cases eco2-cases-1.2
ECO2_CASES   := late_stamp reset_template reset_status reset_both
ECO2_CELLS    = $(SRAM_MODELS) $(ROOT)/tests/cells/ICGx2_ASAP7_75t_L.sv
ECO2_RTL12   := $(ECO2_BUILD)/rtl12

# Usage: $(call eco2_bench,FOLDER,RTL FILES,VERDICT) builds the bench in
# FOLDER and runs each case, expecting VERDICT (PASS or FAIL) from each.
eco2_bench = ( rm -rf $(1) && mkdir -p $(1) && cd $(ROOT) && printf '%s\n' $(ECO2_CELLS) $(2) $(ECO2_BUILD)/tb/fsync_tb.sv > $(1)/files.f && \
  { verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -j $(LONG_JOBS) -CFLAGS -O1 --top-module fsync_tb -Mdir $(1)/obj -o fsync_tb \
      -f $(1)/files.f > $(1)/build.log 2>&1 || { echo "eco2 cases: FAIL, the bench does not build, see $(1)/build.log"; exit 2; }; } && \
  wrong=0; for name in $(ECO2_CASES); do \
    $(1)/obj/fsync_tb +test=$$name +period_ns=0.909 > $(1)/$$name.log 2>&1; \
    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/$$name.log | tail -1 | cut -d' ' -f2); \
    errors=$$(grep -c '^BENCH ERROR\|Assertion failed in fsync_tb\.dut' $(1)/$$name.log); \
    echo "eco2 cases: $$name: $${verdict:-no verdict}, $$errors errors (expected $(3))"; \
    [ "$$verdict" = "$(3)" ] || wrong=1; \
  done; \
  if [ $$wrong -ne 0 ]; then echo "eco2 cases: FAIL, a run did not end $(3), see $(1)"; exit 1; fi; \
  echo "eco2 cases: every run ended $(3)" )

# The copy is made when it is missing but not renewed, so that a fault
# planted in the copied RTL stays: run make eco2-copy after a change.
eco2-cases: | $(ECO2_STAMP)
	@$(call eco2_bench,$(ECO2_BUILD)/cases/1.3,$(ECO2_RTL),PASS)

# Release 1.2's RTL under the same bench and cases
eco2-cases-1.2: | $(ECO2_STAMP)
	rm -rf $(ECO2_RTL12) && mkdir -p $(ECO2_RTL12)
	cp -r $(ROOT)/rtl $(ECO2_RTL12)/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO2_RTL12) < $(ECO1_SRC)/rtl.patch
	@$(call eco2_bench,$(ECO2_BUILD)/cases/1.2,$(addprefix $(ECO2_RTL12)/,$(RTL_FILES)),FAIL)

# The pins of release 1.1
# The final layout keeps every signal pin of the table that the pins stage
# reads. The check must fail on a copy of the table with one pin moved.
.PHONY: check-pins check-pins-broken
ECO2_FINAL_DEF := $(ECO2_FLOW)/final/$(TOP).def
check-pins: | $(ECO2_STAMP)
	@mkdir -p $(ECO2_BUILD)/checks
	python3 $(ROOT)/scripts/pin_table.py $(ECO2_FINAL_DEF) | tail -n +2 > $(ECO2_BUILD)/checks/pins_final.csv
	@if tail -n +2 $(ECO2_PINS) | diff -q - $(ECO2_BUILD)/checks/pins_final.csv > /dev/null; then \
	  echo "check-pins: PASS, $$(tail -n +3 $(ECO2_PINS) | wc -l) pins where release 1.1 has them"; \
	else tail -n +2 $(ECO2_PINS) | diff - $(ECO2_BUILD)/checks/pins_final.csv | head -6; \
	  echo "check-pins: FAIL, pins differ from $(ECO2_PINS)"; exit 1; fi

check-pins-broken: | $(ECO2_STAMP)
	@mkdir -p $(ECO2_BUILD)/broken
	sed -E '0,/^est_valid,M4,([0-9.]+),([0-9.]+),/s//est_valid,M4,\1,1\2,/' $(ECO2_PINS) > $(ECO2_BUILD)/broken/pin_table.csv
	@if cmp -s $(ECO2_PINS) $(ECO2_BUILD)/broken/pin_table.csv; then echo "check-pins-broken: FAIL, no est_valid row to move"; exit 1; fi
	@status=0; $(MAKE) --no-print-directory check-pins ECO2_PINS=$(ECO2_BUILD)/broken/pin_table.csv > $(ECO2_BUILD)/broken/check_pins.log 2>&1 || status=$$?; \
	 tail -1 $(ECO2_BUILD)/broken/check_pins.log; \
	 if [ $$status -eq 0 ]; then echo "check-pins-broken: FAIL, the check passed a moved pin"; exit 1; fi; \
	 echo "check-pins-broken: PASS, the check rejects the moved pin"
