# Dronero-BSP band splitter: synthesis, layout and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place-lane
.DELETE_ON_ERROR:

FLOW_HOME    ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
THREADS      ?= 4
SYNTH_EFFORT ?= high
EQUIV_BUDGET ?= 1200

# Synthesis's logic optimizer can hang where TMPDIR is long, so keep it short.
export TMPDIR := /tmp

# build/ is a link to a cache on the team's machines and a plain folder elsewhere.
BUILD := build
$(shell if [ -L $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; else mkdir -p $(BUILD); fi)

include tools/tools.mk

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SYNTH_LIBS   := $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
FAST_LIBS    := $(subst _SS_,_FF_,$(SYNTH_LIBS))
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SYNTH_LIBS))
MACRO_LIBS   := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
MACRO_LEFS   := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Scan flops come from the swap after the floorplan, and DFFHQx4 has no scan twin.
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Sources
PACKAGES     := $(wildcard rtl/lane/*_pkg.sv) $(wildcard rtl/top/*_pkg.sv)
COMMON_RTL   := $(sort $(wildcard rtl/common/*.sv))
LANE_RTL     := $(filter-out %_pkg.sv,$(sort $(wildcard rtl/lane/*.sv)))
TOP_RTL      := $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))
LANE_SOURCES := $(PACKAGES) $(COMMON_RTL) $(LANE_RTL)
TOP_SOURCES  := $(PACKAGES) $(COMMON_RTL) $(TOP_RTL)
LANE_SDC     := constraints/bsp_lane.sdc
TOP_SDC      := constraints/bsp_top.sdc

# Content stamps
# A stage reruns when the hash of its inputs changes. The stamp keeps its date otherwise, so a fresh checkout
# or a touched file redoes nothing.
.PHONY: FORCE
FORCE:
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Per level
LANE := $(BUILD)/bsp_lane
TOP  := $(BUILD)/bsp_top
LANE_NETLIST := $(LANE)/synth/bsp_lane.v
TOP_NETLIST  := $(TOP)/synth/bsp_top.v

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOL_VARS) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' SKIP_REPORT_METRICS=1

ORFS_LANE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/bsp_lane/config.mk WORK_HOME=$(CURDIR)/$(LANE)/orfs \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(LANE_NETLIST) SDC_FILE=$(CURDIR)/$(LANE_SDC)
LANE_RESULTS = $(LANE)/orfs/results/asap7/bsp_lane/base

ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/bsp_top/config.mk WORK_HOME=$(CURDIR)/$(TOP)/orfs \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP_NETLIST) SDC_FILE=$(CURDIR)/$(TOP_SDC) \
  LANE_VIEWS=$(CURDIR)/$(LANE)/views
TOP_RESULTS = $(TOP)/orfs/results/asap7/bsp_top/base

# ---------------------------------------------------------------------------------------------------------
# Synthesis

$(LANE)/synth.stamp: FORCE
	$(call stamp,$@,$(LANE_SOURCES) $(LANE_SDC) tools/synth.tcl,$(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(LANE_NETLIST): $(LANE)/synth.stamp
	@mkdir -p $(@D)
	@echo "synthesis of bsp_lane"
	@$(call synthesize,bsp_lane,$(@D),$(LANE_SOURCES),$(LANE_SDC),,,)
	@tail -4 $(@D)/synth.log | grep -E 'FLOW-04[0-4]' || true

$(TOP)/synth.stamp: FORCE
	$(call stamp,$@,$(TOP_SOURCES) $(LANE_SOURCES) $(TOP_SDC) tools/synth.tcl,$(SYNTH_DONT_USE) $(SYNTH_EFFORT))

# The lane is a black box here. Its layout and timing views come from its own placement.
$(TOP_NETLIST): $(TOP)/synth.stamp
	@mkdir -p $(@D)
	@echo "synthesis of bsp_top"
	@$(call synthesize,bsp_top,$(@D),$(TOP_SOURCES) $(LANE_RTL),$(TOP_SDC),bsp_lane,$(MACRO_LIBS),$(MACRO_LEFS))
	@tail -4 $(@D)/synth.log | grep -E 'FLOW-04[0-4]' || true

.PHONY: synth-lane synth-top
synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)

# ---------------------------------------------------------------------------------------------------------
# Floorplan and placement of the lane

# Each level's config.mk includes its back end's settings, which the flow's every stage reads.
LANE_FLOORPLAN_FILES := flow/bsp_lane/config.mk flow/bsp_lane/backend.mk flow/bsp_lane/outline.mk \
  flow/bsp_lane/pins.tcl flow/bsp_lane/pdn.tcl flow/bsp_lane/floorplan.tcl flow/scan_swap.tcl $(LANE_SDC)
LANE_PLACE_FILES := flow/scan_stitch.tcl flow/export.tcl flow/views.tcl

$(LANE)/floorplan.stamp: $(LANE_NETLIST) FORCE
	$(call stamp,$@,$(LANE_NETLIST) $(LANE_FLOORPLAN_FILES),$(LAYOUT_DONT_USE))

$(LANE_RESULTS)/2_floorplan.odb: $(LANE)/floorplan.stamp
	@echo "floorplan of bsp_lane"
	@rm -rf $(LANE)/orfs
	@mkdir -p $(LANE_RESULTS)
	@cp $(LANE_NETLIST) $(LANE_RESULTS)/1_2_yosys.v
	@cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	@$(ORFS_LANE) do-1_synth do-floorplan > $(LANE)/floorplan.log 2>&1 || { tail -30 $(LANE)/floorplan.log; false; }

$(LANE)/place.stamp: $(LANE)/floorplan.stamp FORCE
	$(call stamp,$@,$(LANE)/floorplan.stamp $(LANE_PLACE_FILES),)

# The placed views stand in until the lane is routed. They are written ahead of the DEF, so that the routed
# views, which depend on it, are made again after any new placement.
$(LANE)/place/bsp_lane.def: $(LANE)/place.stamp $(LANE_RESULTS)/2_floorplan.odb
	@echo "placement of bsp_lane"
	@$(ORFS_LANE) do-place > $(LANE)/place.log 2>&1 || { tail -30 $(LANE)/place.log; false; }
	@mkdir -p $(LANE)/place $(LANE)/views
	@for corner in slow typical fast; do \
	  CORNER=$$corner RESULTS=$(LANE_RESULTS) OUT=$(LANE) SDC=$(LANE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	    LIBS="$$(case $$corner in slow) echo '$(SYNTH_LIBS)';; typical) echo '$(TYPICAL_LIBS)';; fast) echo '$(FAST_LIBS)';; esac)" \
	    $(call pnr_script,flow/views.tcl,$(LANE)/views_$$corner.log); \
	done
	@DESIGN=bsp_lane RESULTS=$(LANE_RESULTS) OUT=$(LANE) $(call pnr_script,flow/export.tcl,$(LANE)/export.log)

.PHONY: place-lane
place-lane: $(LANE)/place/bsp_lane.def

# ---------------------------------------------------------------------------------------------------------
# Floorplan and placement of the top

TOP_FLOORPLAN_FILES := flow/bsp_top/config.mk flow/bsp_top/backend.mk flow/bsp_lane/outline.mk flow/bsp_top/floorplan.tcl \
  flow/bsp_top/pins.tcl flow/bsp_top/macros.tcl flow/bsp_top/port_rows.tcl flow/bsp_top/pdn.tcl flow/scan_swap.tcl \
  $(TOP_SDC)
TOP_PLACE_FILES := flow/scan_stitch.tcl flow/export.tcl flow/bsp_top/port_buffers.tcl flow/bsp_top/spares.tcl

$(TOP)/floorplan.stamp: $(TOP_NETLIST) $(LANE)/place/bsp_lane.def FORCE
	$(call stamp,$@,$(TOP_NETLIST) $(LANE)/views/bsp_lane.lef $(TOP_FLOORPLAN_FILES),$(LAYOUT_DONT_USE))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/floorplan.stamp
	@echo "floorplan of bsp_top"
	@rm -rf $(TOP)/orfs
	@mkdir -p $(TOP_RESULTS)
	@cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	@cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	@$(ORFS_TOP) do-1_synth do-floorplan > $(TOP)/floorplan.log 2>&1 || { tail -30 $(TOP)/floorplan.log; false; }

$(TOP)/place.stamp: $(TOP)/floorplan.stamp FORCE
	$(call stamp,$@,$(TOP)/floorplan.stamp $(TOP_PLACE_FILES),)

$(TOP)/place/bsp_top.def: $(TOP)/place.stamp $(TOP_RESULTS)/2_floorplan.odb
	@echo "placement of bsp_top"
	@$(ORFS_TOP) do-place > $(TOP)/place.log 2>&1 || { tail -30 $(TOP)/place.log; false; }
	@mkdir -p $(TOP)/place
	@DESIGN=bsp_top RESULTS=$(TOP_RESULTS) OUT=$(TOP) $(call pnr_script,flow/export.tcl,$(TOP)/export.log)

.PHONY: place-top
place-top: $(TOP)/place/bsp_top.def

# ---------------------------------------------------------------------------------------------------------
# Checks

# Placed timing by mode, utilization and a picture
$(LANE)/place_report.txt: $(LANE)/place/bsp_lane.def scripts/report_place.tcl scripts/picture.tcl
	@for mode in wide narrow; do \
	  SIGNOFF_MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=bsp_lane RESULTS=$(LANE_RESULTS) LIBS='$(SYNTH_LIBS)' SDC=$(LANE_SDC) \
	    $(call pnr_script,scripts/report_place.tcl,$(LANE)/report_$$mode.log); \
	  grep '^placed' $(LANE)/report_$$mode.log; \
	done | tee $@
	@DEF=$(LANE)/place/bsp_lane.def PICTURE=$(LANE)/place/bsp_lane.png \
	  LEFS='$(TECH_LEF) $(CELL_LEFS)' QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $(LANE)/picture.log 2>&1

$(TOP)/place_report.txt: $(TOP)/place/bsp_top.def scripts/report_place.tcl scripts/picture.tcl
	@for mode in wide narrow; do \
	  SIGNOFF_MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=bsp_top RESULTS=$(TOP_RESULTS) SDC=$(TOP_SDC) \
	    LIBS='$(SYNTH_LIBS) $(MACRO_LIBS) $(LANE)/views/bsp_lane_slow.lib' \
	    $(call pnr_script,scripts/report_place.tcl,$(TOP)/report_$$mode.log); \
	  grep '^placed' $(TOP)/report_$$mode.log; \
	done | tee $@
	@DEF=$(TOP)/place/bsp_top.def PICTURE=$(TOP)/place/bsp_top.png \
	  LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE)/views/bsp_lane.lef' QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $(TOP)/picture.log 2>&1

.PHONY: report-lane report-top
report-lane: $(LANE)/place_report.txt
report-top: $(TOP)/place_report.txt

# Floorplan and scan targets of the placed levels
.PHONY: check-floorplan check-floorplan-lane check-floorplan-top
check-floorplan: check-floorplan-lane $(if $(wildcard $(TOP)/place/bsp_top.def),check-floorplan-top)
check-floorplan-lane: $(LANE)/place/bsp_lane.def
	@DESIGN=bsp_lane RESULTS=$(LANE_RESULTS) CONFIG=flow/bsp_lane/config.mk \
	  $(call pnr_script,scripts/check_floorplan.tcl,$(LANE)/check_floorplan.log)
	@grep -E "^(FAIL|PASS|PENDING|check)" $(LANE)/check_floorplan.log
check-floorplan-top: $(TOP)/place/bsp_top.def
	@DESIGN=bsp_top RESULTS=$(TOP_RESULTS) CONFIG=flow/bsp_top/config.mk \
	  $(call pnr_script,scripts/check_floorplan.tcl,$(TOP)/check_floorplan.log)
	@grep -E "^(FAIL|PASS|PENDING|check)" $(TOP)/check_floorplan.log

# Equivalence of the placed lane with its RTL
$(LANE)/equivalence.stamp: $(LANE)/place/bsp_lane.def FORCE
	$(call stamp,$@,$(LANE)/place/bsp_lane.v $(LANE_SOURCES) tools/equivalence.sh,$(EQUIV_BUDGET))

# A difference and a proof that ends with no answer both fail.
$(LANE)/equivalence.pass: $(LANE)/equivalence.stamp
	@echo "equivalence of the placed bsp_lane"
	@$(call equivalence,bsp_lane,$(LANE)/equivalence,$(LANE)/place/bsp_lane.v,$(LANE_SOURCES),,,core_clk lane_clk,scan_out)
	@touch $@

.PHONY: equivalence-lane
equivalence-lane: $(LANE)/equivalence.pass

# Equivalence of the top with its RTL, unit by unit
# Synthesis for the proof keeps the units apart, with the ports of the RTL, so that each can be proved against
# its own module. The top's glue is then proved with the units and the lanes as black boxes, and last the flat
# netlist that goes to layout against the one with the units apart.
TOP_UNITS := bsp_input bsp_polyphase bsp_dft8 bsp_reg_port bsp_regs bsp_event_counters bsp_mode_ctrl \
  bsp_tap_library bsp_lane_port bsp_trainer bsp_capture_ref bsp_capture_obs bsp_lag_search bsp_nlms \
  bsp_tap_normalize bsp_window_power bsp_cmul
TOP_PROOF := $(TOP)/proof

# Each unit is proved with the parameters of its one instance.
LANE_TAPS := $(shell sed -n 's/^ *localparam int TAPS = \([0-9]*\);.*/\1/p' rtl/lane/bsp_lane_pkg.sv)
UNIT_PARAMETERS := bsp_nlms:TAPS=$(LANE_TAPS) bsp_window_power:TAPS=$(LANE_TAPS) \
  bsp_tap_normalize:TAPS=$(LANE_TAPS) bsp_capture_obs:TAG_W=1
TOP_PROOF_NETLIST := $(TOP_PROOF)/synth/bsp_top.v

$(TOP_PROOF)/synth.stamp: FORCE
	$(call stamp,$@,$(TOP_SOURCES) $(LANE_SOURCES) $(TOP_SDC) tools/synth.tcl,$(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(TOP_UNITS))

$(TOP_PROOF_NETLIST): $(TOP_PROOF)/synth.stamp
	@mkdir -p $(@D)
	@echo "synthesis of bsp_top with its units apart"
	@SYNTH_KEEP_UNITS='$(TOP_UNITS)' $(call synthesize,bsp_top,$(@D),$(TOP_SOURCES) $(LANE_RTL),$(TOP_SDC),bsp_lane,$(MACRO_LIBS),$(MACRO_LEFS))

.PHONY: synth-top-proof
synth-top-proof: $(TOP_PROOF_NETLIST)

# Every unit, the glue and the flat netlist must end in a proof. A difference or no answer fails. PROOF_NETLIST
# and FLAT_NETLIST can name other netlists of the same synthesis, such as a copy with a gate changed.
PROOF_UNITS ?= $(TOP_UNITS)
PROOF_NETLIST ?= $(TOP_PROOF_NETLIST)
FLAT_NETLIST ?= $(TOP_NETLIST)

.PHONY: equivalence-top
equivalence-top: $(TOP_PROOF_NETLIST) $(TOP_NETLIST)
	@echo "equivalence of bsp_top by units"
	@$(call equivalence_units,bsp_top,$(TOP_PROOF)/equivalence,$(PROOF_NETLIST),$(TOP_SOURCES) $(LANE_RTL),bsp_lane,$(TOP_UNITS),$(PROOF_UNITS),$(UNIT_PARAMETERS),$(MACRO_LIBS),$(FLAT_NETLIST))

# Constraints and taps before routing
# Each sign-off run has a folder of its own, because a run empties its folder and the landing steps run side by side.
.PHONY: early early-lane early-top
early: early-lane early-top
early-lane: $(LANE)/place/bsp_lane.def
	signoff run signoff/bsp_lane.toml --early $(LANE)/place/bsp_lane.def -j $(THREADS) --out $(BUILD)/signoff/early_lane
early-top: $(if $(wildcard $(TOP)/place/bsp_top.def),$(TOP)/place/bsp_top.def,$(TOP_NETLIST))
	signoff run signoff/bsp_top.toml --early $< -j $(THREADS) --out $(BUILD)/signoff/early_top

# Function checks of the top: lock, design, testbench and mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: function
function:
	signoff run signoff/bsp_top.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/function

# Landing checks
# The steps run side by side in three columns of 5, 7 and 3 threads, so that no more than 15 are busy:
#   function
#   place-lane, then equivalence-lane (4) beside early-lane (3), then check-floorplan-lane (3)
#   synth-top, then equivalence-top, then early-top, which also reads the lane's placed views
# Each step is a make of its own with its own log in build/test. A step takes the files of the steps that it
# needs as built (make -o), so that no two makes update the same stamp at once.
TEST_STEPS := function place-lane synth-top equivalence-lane early-lane check-floorplan-lane \
  equivalence-top early-top
TEST_LOGS := $(BUILD)/test

threads.function := 5
threads.place-lane := 7
threads.equivalence-lane := 4
threads.early-lane := 3
threads.check-floorplan-lane := 3
threads.synth-top := 3
threads.equivalence-top := 3
threads.early-top := 3

needs.equivalence-lane := place-lane
needs.early-lane := place-lane
needs.check-floorplan-lane := place-lane
needs.equivalence-top := synth-top
needs.early-top := synth-top place-lane

after.check-floorplan-lane := early-lane
after.early-top := equivalence-top

built.place-lane := $(LANE_NETLIST) $(LANE)/place/bsp_lane.def
built.synth-top := $(TOP_NETLIST)

$(foreach step,$(TEST_STEPS),$(eval landing-$(step): $(addprefix landing-,$(needs.$(step)) $(after.$(step)))))

# A step that passes with an item of signoff/pending, such as a proof with no answer, is open. It does not fail
# the landing, but is not counted as passed either. A step whose needs failed is not run, and fails. The inner
# make gets no job server, so that it keeps to its own threads.
.PHONY: $(addprefix landing-,$(TEST_STEPS))
$(addprefix landing-,$(TEST_STEPS)): landing-%:
	@started=$$(date +%s); \
	unmet=""; \
	for need in $(needs.$*); do grep -qsE ' (passed|open)$$' $(TEST_LOGS)/$$need.result || unmet="$$unmet $$need"; done; \
	if [ -n "$$unmet" ]; then \
	  echo "not run, since it needs$$unmet" > $(TEST_LOGS)/$*.log; \
	  verdict="not run"; \
	elif MAKEFLAGS='$(filter-out -j% --jobserver-auth=%,$(MAKEFLAGS))' $(MAKE) --no-print-directory \
	    THREADS=$(threads.$*) $(addprefix -o ,$(foreach need,$(needs.$*),$(built.$(need)))) $* \
	    > $(TEST_LOGS)/$*.log 2>&1; then \
	  verdict=passed; \
	  if grep -q '^PENDING' $(TEST_LOGS)/$*.log; then verdict=open; fi; \
	else \
	  verdict=FAILED; \
	fi; \
	minutes=$$(awk -v seconds=$$(( $$(date +%s) - started )) 'BEGIN { printf "%.1f", seconds / 60 }'); \
	echo "$$minutes $$verdict" > $(TEST_LOGS)/$*.result; \
	echo "step $* $$verdict in $$minutes min on $(threads.$*) threads, log $(TEST_LOGS)/$*.log"; \
	if [ "$$verdict" = open ]; then grep '^PENDING' $(TEST_LOGS)/$*.log | sed 's/^/    /'; fi; \
	if [ "$$verdict" = FAILED ] || [ "$$verdict" = "not run" ]; then tail -15 $(TEST_LOGS)/$*.log | sed 's/^/    /'; fi

# Summary
# A step without a result counts as failed, as does a fault of the scheduling make.
.PHONY: test
test:
	@rm -rf $(TEST_LOGS)
	@mkdir -p $(TEST_LOGS)
	@started=$$(date +%s); \
	status=0; \
	$(MAKE) --no-print-directory -j $(words $(TEST_STEPS)) $(addprefix landing-,$(TEST_STEPS)) || status=$$?; \
	passed=0; \
	open=0; \
	{ printf '%-22s %7s %-8s %7s\n' step threads verdict minutes; \
	  for entry in $(foreach step,$(TEST_STEPS),$(step):$(threads.$(step))); do \
	    step=$${entry%:*}; \
	    if [ -f $(TEST_LOGS)/$$step.result ]; then read minutes verdict < $(TEST_LOGS)/$$step.result; \
	    else minutes=-; verdict="no result"; fi; \
	    [ "$$verdict" != passed ] || passed=$$((passed + 1)); \
	    [ "$$verdict" != open ] || open=$$((open + 1)); \
	    printf '%-22s %7s %-8s %7s\n' $$step $${entry#*:} "$$verdict" $$minutes; \
	  done; \
	  minutes=$$(awk -v seconds=$$(( $$(date +%s) - started )) 'BEGIN { printf "%.1f", seconds / 60 }'); \
	  failed=$$(( $(words $(TEST_STEPS)) - passed - open )); \
	  echo "landing steps: $$passed passed, $$open open, $$failed failed, in $$minutes min"; \
	} > $(TEST_LOGS)/summary.txt; \
	tail -1 $(TEST_LOGS)/summary.txt; \
	[ $$status -eq 0 ] && [ $$(( passed + open )) -eq $(words $(TEST_STEPS)) ]

# Back end of both levels, own checks on gate level and across the hierarchy, hand-off views
include flow/backend.mk
include flow/top_backend.mk
include tests/tests.mk
include scripts/checks.mk
include flow/handoff.mk

# Whole sign-off from a clean checkout
# Both levels are built to GDS and signed off, then the own checks run on the routed netlists. Steps that do
# not depend on each other overlap, in four phases, with no more than 15 threads busy:
#   A  the lane's back end to its final views (THREADS)
#   B  the lane's sign-off run (LANE_SIGNOFF_JOBS) beside the top's back end (THREADS)
#   C  the top's sign-off run (TOP_SIGNOFF_JOBS) beside the own checks on the routed layouts, one after another
#      (CHECK_THREADS)
#   D  the checks that read both sign-off runs: flat timing, IR sum, area, uncut DRC, then the
#      three mode-switching simulations side by side (without delays, with the routed delays at SS and at FF,
#      whose SDF takes each level's sign-off extraction), on SWITCHING_THREADS threads each
# Only one make runs at a time, so that no two update the same stamp; the sign-off runs read files and build
# nothing. Every step runs even when an earlier one has failed, unless it needs what failed, and the target
# fails if any step did. A sign-off run that ends in SIGNOFF OPEN counts as open, not passed. Each step has
# its log and verdict in build/signoff_steps.
LANE_SIGNOFF_JOBS ?= 6
CHECK_THREADS     ?= 4
SIGNOFF_STEPS_LOG := $(BUILD)/signoff_steps
ROUTED_NETLISTS := VERIFY_LANE_NETLIST=$(LANE)/final/bsp_lane.v VERIFY_TOP_NETLIST=$(TOP)/final/bsp_top.v
GATE_CHECKS := clocks-lane clocks-top check-floorplan-lane check-floorplan-top scan-sim-lane scan-sim-top \
  reset-x bench-gate

# step NAME COMMAND: runs COMMAND with its output in the step's log and writes the verdict and minutes.
define signoff_step
started=$$(date +%s); \
if $(2) > $(SIGNOFF_STEPS_LOG)/$(1).log 2>&1; then verdict=passed; else verdict=FAILED; fi; \
if [ $$verdict = passed ] && grep -q '^SIGNOFF ' $(SIGNOFF_STEPS_LOG)/$(1).log && \
   ! grep -q '^SIGNOFF PASS' $(SIGNOFF_STEPS_LOG)/$(1).log; then verdict=open; fi; \
minutes=$$(awk -v seconds=$$(( $$(date +%s) - started )) 'BEGIN { printf "%.1f", seconds / 60 }'); \
echo "$$minutes $$verdict" > $(SIGNOFF_STEPS_LOG)/$(1).result; \
echo "sign-off step $(1) $$verdict in $$minutes min, log $(SIGNOFF_STEPS_LOG)/$(1).log"
endef
SUBMAKE = MAKEFLAGS='$(filter-out -j% --jobserver-auth=%,$(MAKEFLAGS))' $(MAKE) --no-print-directory

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_STEPS_LOG)
	@mkdir -p $(SIGNOFF_STEPS_LOG)
	@$(call signoff_step,lane-build,$(SUBMAKE) THREADS=$(THREADS) final-lane views-lane)
	@{ grep -qs passed $(SIGNOFF_STEPS_LOG)/lane-build.result && \
	     { $(call signoff_step,lane-signoff,signoff run signoff/bsp_lane.toml -j $(LANE_SIGNOFF_JOBS) \
	         --out $(BUILD)/signoff/bsp_lane_full); } & \
	   grep -qs passed $(SIGNOFF_STEPS_LOG)/lane-build.result && \
	     { $(call signoff_step,top-build,$(SUBMAKE) THREADS=$(THREADS) final-top); } & \
	   wait; } || true
	@{ grep -qs passed $(SIGNOFF_STEPS_LOG)/top-build.result && \
	     { $(call signoff_step,top-signoff,signoff run signoff/bsp_top.toml -j $(TOP_SIGNOFF_JOBS) \
	         --out $(BUILD)/signoff/bsp_top_full); } & \
	   grep -qs passed $(SIGNOFF_STEPS_LOG)/top-build.result && \
	     for step in $(GATE_CHECKS); do \
	       $(call signoff_step,$$step,$(SUBMAKE) THREADS=$(CHECK_THREADS) $(ROUTED_NETLISTS) $$step); \
	     done & \
	   wait; } || true
	@{ grep -qs passed $(SIGNOFF_STEPS_LOG)/top-build.result && \
	     { $(call signoff_step,checks,$(SUBMAKE) -k THREADS=$(CHECK_THREADS) $(ROUTED_NETLISTS) checks); \
	       $(call signoff_step,switching-sim,$(SUBMAKE) THREADS=$(CHECK_THREADS) $(ROUTED_NETLISTS) switching-sim); }; } || true
	@failed=""; \
	for step in lane-build lane-signoff top-build top-signoff $(GATE_CHECKS) checks switching-sim; do \
	  grep -qs passed $(SIGNOFF_STEPS_LOG)/$$step.result || failed="$$failed $$step"; \
	done; \
	for step in lane-signoff top-signoff; do \
	  echo "$$step: $$(grep -h '^SIGNOFF ' $(SIGNOFF_STEPS_LOG)/$$step.log 2>/dev/null || echo 'no verdict')"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off steps open, failed or not run:$$failed"; exit 1; fi; \
	echo "every sign-off step passed"

# Tables of the clock note, from the clock reports of the last build of both levels
# The top's report is read from its log, since make removes clocks.txt when a target is missed.
CLOCK_NOTE_RUN ?= the last build
.PHONY: clock-note
clock-note:
	python3 scripts/clock_note.py --top $(TOP_BACKEND)/clocks.log --lane $(LANE_FINAL)/clocks.txt \
	  --run '$(CLOCK_NOTE_RUN)' --out doc/clock_figures.rst

.PHONY: clean-lane clean-top
clean-lane:
	rm -rf $(LANE)
clean-top:
	rm -rf $(TOP)
