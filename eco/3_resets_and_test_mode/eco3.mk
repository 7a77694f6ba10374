# ECO 3: template writes across resets, the stamp copy and the checks in test mode

ECO3_SRC     := $(ROOT)/eco/3_resets_and_test_mode
ECO3_BUILD   := $(ROOT)/build/eco3
ECO3_FLOW    := $(ECO3_BUILD)/flow
ECO2_SRC     := $(ROOT)/eco/2_resets_and_stamps
ECO1_SRC     := $(ROOT)/eco/1_flywheel_magnitude
ECO13_RTL_PATCHES := $(ECO1_SRC)/rtl.patch $(ECO2_SRC)/rtl.patch
ECO3_PATCHES := $(ECO1_SRC)/rtl.patch $(ECO1_SRC)/model.patch $(ECO1_SRC)/bench.patch $(ECO1_SRC)/cases.patch \
                $(ECO2_SRC)/rtl.patch $(ECO2_SRC)/bench.patch $(ECO2_SRC)/constraints.patch \
                $(ECO3_SRC)/rtl.patch $(ECO3_SRC)/bench.patch
ECO3_COPIED  := rtl model tb tests doc constraints design.json
ECO3_DESIGN  := $(ECO3_BUILD)/design.json
ECO3_RTL      = $(addprefix $(ECO3_BUILD)/,$(RTL_FILES))
ECO3_SDC     := $(ECO3_BUILD)/constraints/func.sdc

# The outline of the RTL freeze and the pins of release 1.1
# The core stays at release 1.3's size. The pins keep the places that
# release 1.1 gave them, and the sample inputs' registers are placed
# beside their pins. The eco stage also trims the late leaves that the
# clock stage left without an offset buffer (FLOW_LEAF_TRIM).
ECO3_CORE_UM := 303.264 189.540
ECO3_PINS    := $(ROOT)/flow/pin_table.csv
ECO3_PORT_REGISTERS := smp_in_*

# Content stamps of the copy's inputs
ECO3_STAMPS  := $(ECO3_BUILD)/stamps
eco3_stamps   = $(patsubst $(ROOT)/%,$(ECO3_STAMPS)/%.sum,$(abspath $(1)))
$(ECO3_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sum=$$(sha1sum < $(ROOT)/$*); if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; fi

.PHONY: eco3 eco3-copy handoff test-function test-early signoff own-checks

# Copy and patch the released sources
# ECO 1's patches go first, then ECO 2's and ECO 3's. The copy is
# synchronised by content, so an unchanged file keeps its date and the
# stages after it stay built.
ECO3_STAMP   := $(ECO3_BUILD)/copy.ok
$(ECO3_STAMP): $(call eco3_stamps,$(ECO3_SRC)/eco3.mk $(ECO3_PATCHES) $(ECO1_SRC)/design_copy.py $(DESIGN_JSON) $(RTL_FILES) \
                 $(ROOT)/model/fsync_model.py $(ROOT)/tb/fsync_tb.sv $(FUNC_SDC) $(ROOT)/doc/specification.rst \
                 $(wildcard $(ROOT)/tests/cases/*/*.hex) $(ROOT)/tests/cases/gen_cases.py)
	rm -rf $(ECO3_BUILD)/scratch && mkdir -p $(ECO3_BUILD)/scratch
	cd $(ROOT) && cp -r $(ECO3_COPIED) $(ECO3_BUILD)/scratch/
	for patch in $(ECO3_PATCHES); do \
	  echo "eco3: applying $${patch#$(ROOT)/}"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO3_BUILD)/scratch < $$patch || exit 1; \
	done
	@if find $(ECO3_BUILD)/scratch -name '*.rej' | grep -q .; then echo "eco3: a patch left rejects"; exit 1; fi
	python3 $(ECO1_SRC)/design_copy.py $(ECO3_BUILD)/scratch/design.json build/eco3 > $(ECO3_BUILD)/scratch/design.json.new
	mv $(ECO3_BUILD)/scratch/design.json.new $(ECO3_BUILD)/scratch/design.json
	rsync -rc --delete $(addprefix $(ECO3_BUILD)/scratch/,$(ECO3_COPIED)) $(ECO3_BUILD)/
	rm -rf $(ECO3_BUILD)/scratch
	touch $@

eco3-copy: $(ECO3_STAMP)

# Lay out the copy
# The release's flow and checks run on the copy's sources in a build folder
# of their own. The copied RTL keeps its date while its content stays.
ECO3_MAKE     = FLOW_CORE_UM="$(ECO3_CORE_UM)" FLOW_PIN_TABLE=$(ECO3_PINS) FLOW_PORT_REGISTERS="$(ECO3_PORT_REGISTERS)" \
                FLOW_LEAF_TRIM=1 $(MAKE) --no-print-directory -f $(ROOT)/Makefile \
                BUILD=$(ECO3_FLOW) DESIGN_JSON=$(ECO3_DESIGN) RTL_FILES="$(addprefix build/eco3/,$(RTL_FILES))" \
                FUNC_SDC=$(ECO3_SDC) \
                BENCH_TB=$(ECO3_BUILD)/tb/fsync_tb.sv LONG_DIR=$(ECO3_BUILD)/long_run \
                HANDOFF_DIR=$(ROOT)/build/handoff/1.4 SIGNOFF_RUN=$(ROOT)/build/signoff/fsync_eco3

eco3: $(ECO3_STAMP)
	$(ECO3_MAKE) collect-handoff
	@echo "eco3: built in $(ECO3_FLOW)"

# Any target of the release flow on the copy's build, for example
# make r14-picture, r14-unit-cells or r14-schedule-table
r14-%: $(ECO3_STAMP)
	$(ECO3_MAKE) $*

handoff: eco3

# Tests of continuous integration
# The function of release 1.4 on its copy, then its flow through placement,
# the floorplan, equivalence, scan and reset checks and the early sign-off.
ECO3_EARLY   := $(ECO3_FLOW)/place/placed.def
test-function: $(ECO3_STAMP)
	signoff run signoff/fsync_eco3.toml --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/function -j $(THREADS)

eco3-place: $(ECO3_STAMP)
	$(ECO3_MAKE) place check-floorplan check-floorplan-broken equivalence check-scan check-reset-x early-def

test-early: eco3-place
	signoff run signoff/fsync_eco3.toml --early $(ECO3_EARLY) --out $(SIGNOFF_OUT)/early -j $(THREADS)

# Sign-off of release 1.4
# The sign-off command judges the final layout first. The release's own
# checks follow on the copy's layout, every one of them even when one fails,
# and each is run once on a bad input as well. The reports of power by
# group, port margins, hold correlation and the scan hops come last.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: eco3
	@status=0; \
	 signoff run signoff/fsync_eco3.toml --out $(ROOT)/build/signoff/fsync_eco3 -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	 $(ECO3_MAKE) -k own-checks || status=1; \
	 $(MAKE) --no-print-directory -k eco3-cases eco3-cases-1.3 check-test-mode check-test-mode-1.3 \
	   check-pins check-pins-broken || status=1; \
	 $(ECO3_MAKE) -k power-groups port-margins hold-correlation shift-hops || status=1; \
	 if [ $$status -ne 0 ]; then echo "signoff: release 1.4 is not signed off, see the lines above"; fi; \
	 exit $$status

# Runs of the mends of ECO 2 and ECO 3
# The cases stand apart from the bench's twelve runs. They are built with
# Verilator, with assertions on. All six must pass on release 1.4's RTL,
# and the three that ECO 3 wrote or changed must fail on release 1.3's
# (ECO 1's and ECO 2's patches alone). A build takes about 25 s and the
# runs about 10 s.
.PHONY: eco3-cases eco3-cases-1.3
ECO3_CASES   := late_stamp reset_template reset_status reset_both staged_template copy_reset
ECO3_CASES_13 := reset_status staged_template copy_reset
ECO3_CELLS    = $(SRAM_MODELS) $(ROOT)/tests/cells/ICGx2_ASAP7_75t_L.sv
ECO3_RTL13   := $(ECO3_BUILD)/rtl13

# Usage: $(call eco3_bench,FOLDER,RTL FILES,CASES,VERDICT) builds the bench
# in FOLDER and runs each case, expecting VERDICT (PASS or FAIL) from each.
eco3_bench = ( rm -rf $(1) && mkdir -p $(1) && cd $(ROOT) && printf '%s\n' $(ECO3_CELLS) $(2) $(ECO3_BUILD)/tb/fsync_tb.sv > $(1)/files.f && \
  { verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -j $(LONG_JOBS) -CFLAGS -O1 --top-module fsync_tb -Mdir $(1)/obj -o fsync_tb \
      -f $(1)/files.f > $(1)/build.log 2>&1 || { echo "eco3 cases: FAIL, the bench does not build, see $(1)/build.log"; exit 2; }; } && \
  wrong=0; for name in $(3); do \
    $(1)/obj/fsync_tb +test=$$name +period_ns=0.909 > $(1)/$$name.log 2>&1; \
    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/$$name.log | tail -1 | cut -d' ' -f2); \
    errors=$$(grep -c '^BENCH ERROR\|Assertion failed in fsync_tb\.dut' $(1)/$$name.log); \
    echo "eco3 cases: $$name: $${verdict:-no verdict}, $$errors errors (expected $(4))"; \
    [ "$$verdict" = "$(4)" ] || wrong=1; \
  done; \
  if [ $$wrong -ne 0 ]; then echo "eco3 cases: FAIL, a run did not end $(4), see $(1)"; exit 1; fi; \
  echo "eco3 cases: every run ended $(4)" )

# Release 1.3's RTL, from the released sources and the first two ECOs' patches
$(ECO3_RTL13)/ok: $(ECO3_STAMP)
	rm -rf $(ECO3_RTL13) && mkdir -p $(ECO3_RTL13)
	cp -r $(ROOT)/rtl $(ECO3_RTL13)/
	for patch in $(ECO13_RTL_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO3_RTL13) < $$patch || exit 1; done
	touch $@

# The copy is made when it is missing but not renewed, so that a fault
# planted in the copied RTL stays: run make eco3-copy after a change.
eco3-cases: | $(ECO3_STAMP)
	@$(call eco3_bench,$(ECO3_BUILD)/cases/1.4,$(ECO3_RTL),$(ECO3_CASES),PASS)

eco3-cases-1.3: $(ECO3_RTL13)/ok
	@$(call eco3_bench,$(ECO3_BUILD)/cases/1.3,$(addprefix $(ECO3_RTL13)/,$(RTL_FILES)),$(ECO3_CASES_13),FAIL)

# Test mode and the design's assertions
# A functional run, then twice test mode with scan_clk, the clocks again
# and the three resets, each followed by sample beats checked at the delay
# line's output (tests/README.rst). A failed assertion stops the run before
# its verdict, so a run passes only with exit status 0, its PASS line and
# no failed assertion of the design in its log. With assertions on, it
# must pass on release 1.4's RTL and fail on release 1.3's.
.PHONY: check-test-mode check-test-mode-1.3
TEST_MODE_SEED ?= 13
# Usage: $(call mode_bench,FOLDER,RTL FILES,VERDICT)
mode_bench = ( rm -rf $(1) && mkdir -p $(1) && cd $(ROOT) && printf '%s\n' $(ECO3_CELLS) $(2) $(ROOT)/tests/scan/test_mode_tb.sv > $(1)/files.f && \
  { verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -j $(LONG_JOBS) -CFLAGS -O1 --top-module test_mode_tb -Mdir $(1)/obj -o test_mode_tb \
      -f $(1)/files.f > $(1)/build.log 2>&1 || { echo "test mode: FAIL, the bench does not build, see $(1)/build.log"; exit 2; }; } && \
  status=0; timeout 120 $(1)/obj/test_mode_tb +seed=$(TEST_MODE_SEED) > $(1)/run.log 2>&1 || status=$$?; \
  fired=$$(grep -c 'Assertion failed in test_mode_tb\.dut' $(1)/run.log); \
  verdict=FAIL; if [ $$status -eq 0 ] && [ $$fired -eq 0 ] && grep -q '^TEST_MODE PASS' $(1)/run.log; then verdict=PASS; fi; \
  grep -m2 -E '^TEST_MODE (PASS|FAIL)|Assertion failed in test_mode_tb' $(1)/run.log; \
  echo "test mode: $$verdict, exit status $$status, $$fired assertions failed (expected $(3))"; \
  [ "$$verdict" = "$(3)" ] || { echo "test mode: FAIL, the run did not end $(3), see $(1)/run.log"; exit 1; } )

check-test-mode: | $(ECO3_STAMP)
	@$(call mode_bench,$(ECO3_BUILD)/test_mode/1.4,$(ECO3_RTL),PASS)

check-test-mode-1.3: $(ECO3_RTL13)/ok
	@$(call mode_bench,$(ECO3_BUILD)/test_mode/1.3,$(addprefix $(ECO3_RTL13)/,$(RTL_FILES)),FAIL)

# The pins of release 1.1
# The final layout keeps every signal pin of the table that the pins stage
# reads. The check must fail on a copy of the table with one pin moved.
.PHONY: check-pins check-pins-broken
ECO3_FINAL_DEF := $(ECO3_FLOW)/final/$(TOP).def
check-pins: | $(ECO3_STAMP)
	@mkdir -p $(ECO3_BUILD)/checks
	python3 $(ROOT)/scripts/pin_table.py $(ECO3_FINAL_DEF) | tail -n +2 > $(ECO3_BUILD)/checks/pins_final.csv
	@if tail -n +2 $(ECO3_PINS) | diff -q - $(ECO3_BUILD)/checks/pins_final.csv > /dev/null; then \
	  echo "check-pins: PASS, $$(tail -n +3 $(ECO3_PINS) | wc -l) pins where release 1.1 has them"; \
	else tail -n +2 $(ECO3_PINS) | diff - $(ECO3_BUILD)/checks/pins_final.csv | head -6; \
	  echo "check-pins: FAIL, pins differ from $(ECO3_PINS)"; exit 1; fi

check-pins-broken: | $(ECO3_STAMP)
	@mkdir -p $(ECO3_BUILD)/broken
	sed -E '0,/^est_valid,M4,([0-9.]+),([0-9.]+),/s//est_valid,M4,\1,1\2,/' $(ECO3_PINS) > $(ECO3_BUILD)/broken/pin_table.csv
	@if cmp -s $(ECO3_PINS) $(ECO3_BUILD)/broken/pin_table.csv; then echo "check-pins-broken: FAIL, no est_valid row to move"; exit 1; fi
	@status=0; $(MAKE) --no-print-directory check-pins ECO3_PINS=$(ECO3_BUILD)/broken/pin_table.csv > $(ECO3_BUILD)/broken/check_pins.log 2>&1 || status=$$?; \
	 tail -1 $(ECO3_BUILD)/broken/check_pins.log; \
	 if [ $$status -eq 0 ]; then echo "check-pins-broken: FAIL, the check passed a moved pin"; exit 1; fi; \
	 echo "check-pins-broken: PASS, the check rejects the moved pin"
