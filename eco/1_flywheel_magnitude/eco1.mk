# ECO 1: the flywheel estimate's magnitude

ECO1_SRC     := $(ROOT)/eco/1_flywheel_magnitude
ECO1_BUILD   := $(ROOT)/build/eco1
ECO1_FLOW    := $(ECO1_BUILD)/flow
ECO1_PATCHES := $(ECO1_SRC)/rtl.patch $(ECO1_SRC)/model.patch $(ECO1_SRC)/bench.patch $(ECO1_SRC)/cases.patch
ECO1_COPIED  := rtl model tb tests doc design.json
ECO1_DESIGN  := $(ECO1_BUILD)/design.json
ECO1_RTL      = $(addprefix $(ECO1_BUILD)/,$(RTL_FILES))
RELEASE_FLOW := $(ROOT)/build/flow

# Content stamps of the ECO's inputs
# They live apart from the flow's, so the release targets that run on the
# ECO's build folder below see the ECO's steps as built.
ECO1_STAMPS  := $(ECO1_BUILD)/stamps
eco1_stamps   = $(patsubst $(ROOT)/%,$(ECO1_STAMPS)/%.sum,$(abspath $(1)))
$(ECO1_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sum=$$(sha1sum < $(ROOT)/$*); if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; fi

.PHONY: eco1 eco1-copy eco1-synth handoff

# Copy and patch the released sources
# The copy is made afresh in a scratch folder and synchronised by content, so
# that an unchanged file keeps its date and the steps after it stay built.
ECO1_STAMP   := $(ECO1_BUILD)/copy.ok
$(ECO1_STAMP): $(call eco1_stamps,$(ECO1_PATCHES) $(ECO1_SRC)/design_copy.py $(DESIGN_JSON) $(RTL_FILES) \
                 $(ROOT)/model/fsync_model.py $(ROOT)/tb/fsync_tb.sv $(ROOT)/tests/cases/gen_cases.py \
                 $(ROOT)/doc/specification.rst)
	rm -rf $(ECO1_BUILD)/scratch && mkdir -p $(ECO1_BUILD)/scratch
	cd $(ROOT) && cp -r $(ECO1_COPIED) $(ECO1_BUILD)/scratch/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $${patch#$(ROOT)/}"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO1_BUILD)/scratch < $$patch || exit 1; \
	done
	@if find $(ECO1_BUILD)/scratch -name '*.rej' | grep -q .; then echo "eco1: a patch left rejects"; exit 1; fi
	python3 $(ECO1_SRC)/design_copy.py $(ECO1_BUILD)/scratch/design.json build/eco1 > $(ECO1_BUILD)/scratch/design.json.new
	mv $(ECO1_BUILD)/scratch/design.json.new $(ECO1_BUILD)/scratch/design.json
	rsync -rc --delete $(addprefix $(ECO1_BUILD)/scratch/,$(ECO1_COPIED)) $(ECO1_BUILD)/
	rm -rf $(ECO1_BUILD)/scratch
	touch $@

eco1-copy: $(ECO1_STAMP)

# The copied RTL keeps its date while its content stays, so a new bench or
# case patch does not synthesise the copy again.
$(ECO1_RTL): $(ECO1_STAMP)
	@:

# Synthesise the copy
# The release's script and settings, on the patched sources
ECO1_SYNTH_DIR := $(ECO1_BUILD)/synth
ECO1_SYNTH   := $(ECO1_SYNTH_DIR)/$(TOP).v
$(ECO1_SYNTH): $(ECO1_RTL) $(call eco1_stamps,$(FUNC_SDC) $(SYNTH_SCRIPT))
	@mkdir -p $(ECO1_SYNTH_DIR)
	SYNTH_DIR=$(ECO1_SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) RTL_FILES="$(ECO1_RTL)" $(SYNTH_RUN) 2>&1 | tee $(ECO1_SYNTH_DIR)/synth.log

eco1-synth: $(ECO1_SYNTH)

# Cones of the patched registers
# The registers whose next state the patch changes, and the new ones
ECO1_CONES   := $(ECO1_FLOW)/patch/cones.tcl
ECO1_LEFS    := $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(wildcard $(PLATFORM_DIR)/lef/fake*.lef)
$(ECO1_CONES): $(ECO1_SYNTH) $(call eco1_stamps,$(ECO1_SRC)/cones.py)
	@mkdir -p $(@D)
	python3 $(ECO1_SRC)/cones.py $(ECO1_SYNTH) $@ --lef $(ECO1_LEFS) \
	  --patched 'u_estimator\.est_data\[([0-9]|1[0-7])\]\$$.*' --new 'u_estimator\.last_mag\[.*' \
	  2>&1 | tee $(ECO1_FLOW)/patch/cones.log

# Patch release 1.1's final database
# The script starts from the final stage of the release build, which make
# keeps up to date from the frozen scripts.
ECO1_ENV      = FLOW_BUILD=$(ECO1_FLOW) ECO_START=$(RELEASE_FLOW)/final ECO_CONES=$(ECO1_CONES) \
                ECO_CHAINS=$(RELEASE_FLOW)/cts/scan_chains.txt
ECO1_PATCHED := $(ECO1_FLOW)/patch/$(TOP).odb
$(ECO1_PATCHED): $(ECO1_CONES) $(RELEASE_FLOW)/final/$(TOP).odb $(RELEASE_FLOW)/cts/scan_chains.txt \
                 $(call eco1_stamps,$(ECO1_SRC)/patch.tcl $(ECO1_SRC)/legalize.tcl $(FLOW_COMMON) $(SHIFT_SDC) \
                   $(ROOT)/flow/stitch.tcl $(ROOT)/flow/schedule.tcl)
	@mkdir -p $(@D)
	$(ECO1_ENV) $(PNR_RUN) $(ECO1_SRC)/patch.tcl 2>&1 | tee $(ECO1_FLOW)/patch/patch.log

# Prove the patched netlist equal to the patched RTL
# The check runs on the placed patch, before any wire is drawn, with the
# stages of the copy's synthesis as its guide.
ECO1_EQUIV   := $(ECO1_FLOW)/patch/equivalence.ok
$(ECO1_EQUIV): $(ECO1_PATCHED)
	rm -f $@
	RTL_FILES="$(addprefix build/eco1/,$(RTL_FILES))" $(subst $(SYNTH_DIR)/,$(ECO1_SYNTH_DIR)/,$(EQUIV_RUN)) \
	  $(ECO1_FLOW)/patch/$(TOP).v $(ECO1_FLOW)/equiv 2>&1 | tee $(ECO1_FLOW)/patch/equivalence.log
	touch $@

# Route the touched nets
ECO1_ROUTED  := $(ECO1_FLOW)/reroute/$(TOP).odb
$(ECO1_ROUTED): $(ECO1_EQUIV) $(call eco1_stamps,$(ECO1_SRC)/route.tcl $(FLOW_COMMON))
	@mkdir -p $(@D)
	FLOW_BUILD=$(ECO1_FLOW) $(PNR_RUN) $(ECO1_SRC)/route.tcl 2>&1 | tee $(ECO1_FLOW)/reroute/reroute.log

# Extract the routed patch and recover setup
ECO1_SPEF    := $(ECO1_FLOW)/eco/reroute.spef
$(ECO1_SPEF): $(ECO1_ROUTED) $(call eco1_stamps,$(ROOT)/flow/extract.tcl $(FLOW_COMMON))
	@mkdir -p $(@D)
	FLOW_BUILD=$(ECO1_FLOW) EXTRACT_FROM=reroute $(PNR_RUN) $(ROOT)/flow/extract.tcl 2>&1 | tee $(ECO1_FLOW)/eco/extract.log
ECO1_RECOVERED := $(ECO1_FLOW)/recover/$(TOP).odb
$(ECO1_RECOVERED): $(ECO1_SPEF) $(call eco1_stamps,$(ECO1_SRC)/recover.tcl $(FLOW_COMMON))
	@mkdir -p $(@D)
	FLOW_BUILD=$(ECO1_FLOW) $(PNR_RUN) $(ECO1_SRC)/recover.tcl 2>&1 | tee $(ECO1_FLOW)/recover/recover.log

# Chain list of the patched layout
ECO1_CHAINS  := $(ECO1_FLOW)/cts/scan_chains.txt
$(ECO1_CHAINS): $(ECO1_PATCHED)
	@mkdir -p $(@D)
	cp $(ECO1_FLOW)/patch/scan_chains.txt $@

# Build the ECO's final layout and hand-off views
# The release's own targets run on the ECO's build folder; the final stage
# starts from the recovered database.
ECO1_MAKE     = $(MAKE) --no-print-directory BUILD=$(ECO1_FLOW) FINAL_FROM=recover \
                HANDOFF_DIR=$(ROOT)/build/handoff/1.2 SIGNOFF_RUN=$(ROOT)/build/signoff/fsync_eco1
eco1: $(ECO1_RECOVERED) $(ECO1_CHAINS)
	$(ECO1_MAKE) collect-handoff
	python3 $(ECO1_SRC)/frozen_except.py $(ECO1_FLOW)/patch > $(ECO1_BUILD)/fsync_eco1_frozen.toml
	@echo "eco1: built in $(ECO1_BUILD)"

handoff: eco1

# Design and bench of the patched copy
# A patch that no longer applies to the released sources fails here.
.PHONY: test-eco1
test-eco1: $(ECO1_STAMP)
	signoff run signoff/fsync_eco1.toml --only lock,design,bench --out $(ROOT)/build/signoff/eco1_function -j $(THREADS)

# Sign-off of ECO 1
# The sign-off command on the ECO's configuration, then the release's own
# checks on the ECO's layout, the floorplan check on its final DEF, the
# confinement check against release 1.1's final netlist, and the reports.
.PHONY: eco1-signoff eco1-own-checks check-confined check-confined-broken
ECO1_OWN     := check-scan-final check-clock check-schedule check-cells \
                check-clock-broken check-schedule-broken check-cells-broken
eco1-signoff: eco1
	@status=0; \
	 signoff run signoff/fsync_eco1.toml --out $(ROOT)/build/signoff/fsync_eco1 -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	 $(MAKE) --no-print-directory -k eco1-own-checks || status=1; \
	 $(ECO1_MAKE) -k power-groups port-margins shift-hops || status=1; \
	 if [ $$status -ne 0 ]; then echo "eco1-signoff: ECO 1 is not signed off, see the lines above"; fi; \
	 exit $$status

# Six core chains take twelve new flops each, as the design review's E3
# plans, so the floorplan check holds the ECO's chains within twelve flops
# of each other, not one.
ECO1_CHAIN_SPREAD := 12
eco1-own-checks: eco1
	@status=0; \
	 $(ECO1_MAKE) -k $(ECO1_OWN) || status=1; \
	 $(MAKE) --no-print-directory BUILD=$(ECO1_FLOW) RTL_FILES="$(ECO1_RTL)" check-reset-x || status=1; \
	 PLACED_DEF=$(ECO1_FLOW)/final/$(TOP).def CHAIN_SPREAD=$(ECO1_CHAIN_SPREAD) $(OPENROAD_RUN) $(ROOT)/scripts/check_floorplan.tcl \
	   2>&1 | tee $(ECO1_FLOW)/final/check_floorplan.log || status=1; \
	 $(MAKE) --no-print-directory check-confined check-confined-broken || status=1; \
	 if [ $$status -ne 0 ]; then echo "eco1 own checks: FAIL"; exit 1; fi; \
	 echo "eco1 own checks: $(words $(ECO1_OWN)) release checks, the reset check on the patched RTL, the floorplan check and the confinement check passed"

# The change is confined
# Against release 1.1's final netlist, only the magnitude bits of the
# estimate word and the new registers may differ in next state. The check
# must fail on a copy of the ECO's netlist with one more register changed,
# and name that register.
ECO1_DIFFER  := --differ 'u_estimator.est_data[0..17]' --new 'u_estimator.last_mag[0..3][0..17]'
ECO1_FINAL_NET := $(ECO1_FLOW)/final/$(TOP).v
check-confined: eco1
	$(CONFINED_RUN) $(ECO1_DIFFER) $(RELEASE_FLOW)/final/$(TOP).v $(ECO1_FINAL_NET) $(ECO1_BUILD)/confined

check-confined-broken: eco1
	@mkdir -p $(ECO1_BUILD)/broken
	@name=$$(python3 $(ROOT)/scripts/break_register.py --skip 'u_estimator.est_data[0..17]' \
	   --skip 'u_estimator.last_mag[0..3][0..17]' $(ECO1_FINAL_NET) $(ECO1_BUILD)/broken/$(TOP).v) || exit 1; \
	 echo "check-confined-broken: one more changed register, $$name"; \
	 status=0; $(CONFINED_RUN) $(ECO1_DIFFER) $(RELEASE_FLOW)/final/$(TOP).v $(ECO1_BUILD)/broken/$(TOP).v \
	   $(ECO1_BUILD)/broken/confined > $(ECO1_BUILD)/broken/confined.log 2>&1 || status=$$?; \
	 tail -3 $(ECO1_BUILD)/broken/confined.log; \
	 if [ $$status -ne 1 ]; then echo "check-confined-broken: FAIL, the check did not reject the copy (exit $$status)"; exit 1; fi; \
	 if ! grep -F 'points outside the allowed set differ' $(ECO1_BUILD)/broken/confined/verdict.txt | grep -qF "$$name:"; then \
	   echo "check-confined-broken: FAIL, the check did not name $$name"; exit 1; fi; \
	 echo "check-confined-broken: PASS, the check rejects the copy and names $$name"

# Timing of release 1.1 and ECO 1 on their extracted wires
# The flow's own timer in both modes at SS and FF, for the record.
.PHONY: eco1-timing
eco1-timing: eco1
	FLOW_BUILD=$(ECO1_BUILD)/timing/1.1 ECO_FINAL=$(RELEASE_FLOW)/final $(PNR_RUN) $(ECO1_SRC)/timing.tcl \
	  2>&1 | grep '^flow:' | tee $(ECO1_BUILD)/timing_1.1.log
	FLOW_BUILD=$(ECO1_BUILD)/timing/1.2 ECO_FINAL=$(ECO1_FLOW)/final $(PNR_RUN) $(ECO1_SRC)/timing.tcl \
	  2>&1 | grep '^flow:' | tee $(ECO1_BUILD)/timing_1.2.log
