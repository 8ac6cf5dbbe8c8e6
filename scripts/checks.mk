# Checks of our own beside the sign-off command: flat timing, IR drop over both levels, area
# Included by the Makefile, whose variables it uses.

CHECKS := $(BUILD)/checks
SIGNOFF_OUT := $(BUILD)/signoff
newest = $(firstword $(shell ls -t $(1) 2>/dev/null))

.PHONY: checks flat-timing ir-sum area-report drc-unclipped
checks: flat-timing ir-sum area-report drc-unclipped

# ---------------------------------------------------------------------------------------------------------
# Flat timing

# Each level's netlist and extraction: the newer of its last extracted sign-off run and the back end's final
# files. Until the top has final files, its newest unrouted database is read with estimated wires, and
# before its tree is built the clocks stay ideal.
FLAT_LANE_FINAL := $(call newest,$(SIGNOFF_OUT)/bsp_lane*/parasitics/SS.spef $(LANE)/final/bsp_lane.spef)
FLAT_TOP_FINAL  := $(call newest,$(SIGNOFF_OUT)/bsp_top*/parasitics/SS.spef $(TOP)/final/bsp_top.spef)

ifeq ($(FLAT_LANE_FINAL),$(LANE)/final/bsp_lane.spef)
FLAT_LANE_NETLIST   ?= $(LANE)/final/bsp_lane.v
FLAT_LANE_SPEF_slow ?= $(FLAT_LANE_FINAL)
FLAT_LANE_SPEF_fast ?= $(FLAT_LANE_FINAL)
else
FLAT_LANE_NETLIST   ?= $(patsubst %/parasitics/SS.spef,%/layout/final.v,$(FLAT_LANE_FINAL))
FLAT_LANE_SPEF_slow ?= $(FLAT_LANE_FINAL)
FLAT_LANE_SPEF_fast ?= $(patsubst %/SS.spef,%/FF.spef,$(FLAT_LANE_FINAL))
endif

FLAT_TOP_ODB :=
ifeq ($(FLAT_TOP_FINAL),$(TOP)/final/bsp_top.spef)
FLAT_TOP_NETLIST   ?= $(TOP)/final/bsp_top.v
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_FINAL)
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_FINAL)
else ifneq ($(FLAT_TOP_FINAL),)
FLAT_TOP_NETLIST   ?= $(patsubst %/parasitics/SS.spef,%/layout/final.v,$(FLAT_TOP_FINAL))
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_FINAL)
FLAT_TOP_SPEF_fast ?= $(patsubst %/SS.spef,%/FF.spef,$(FLAT_TOP_FINAL))
else
FLAT_TOP_ODB := $(call newest,$(foreach stage,5_route 5_1_grt 4_cts,$(TOP)/backend/orfs/results/asap7/bsp_top/base/$(stage).odb))
FLAT_TOP_TREE := propagated
ifeq ($(FLAT_TOP_ODB),)
FLAT_TOP_ODB := $(TOP_RESULTS)/3_place.odb
FLAT_TOP_TREE := ideal
endif
FLAT_TOP_NETLIST   ?= $(CHECKS)/flat/bsp_top.v
FLAT_TOP_SPEF_slow ?= $(CHECKS)/flat/bsp_top.spef
FLAT_TOP_SPEF_fast ?= $(CHECKS)/flat/bsp_top.spef
endif
FLAT_TOP_TREE ?= propagated

FLAT_MODES   ?= wide narrow shift
FLAT_CORNERS ?= slow fast
FLAT_LIBS_slow := $(SYNTH_LIBS) $(MACRO_LIBS)
FLAT_LIBS_fast := $(FAST_LIBS) $(MACRO_LIBS)

# Bad input: FLAT_PERIOD_SCALE=0.8 shortens every clock of the SDC to 80%.
FLAT_PERIOD_SCALE ?=

flat-timing:
	@mkdir -p $(CHECKS)/flat
	@rm -f $(CHECKS)/flat/*.result
	@echo "flat timing: top $(if $(FLAT_TOP_ODB),$(FLAT_TOP_ODB) with estimated wires and $(FLAT_TOP_TREE) clocks,$(FLAT_TOP_NETLIST)) ($$(date -r $(or $(FLAT_TOP_ODB),$(FLAT_TOP_NETLIST)) '+%Y-%m-%d %H:%M' 2>/dev/null || echo missing))"
	@echo "flat timing: lane $(FLAT_LANE_NETLIST) ($$(date -r $(FLAT_LANE_NETLIST) '+%Y-%m-%d %H:%M' 2>/dev/null || echo missing))"
	@$(if $(FLAT_TOP_ODB),ODB=$(FLAT_TOP_ODB) OUT=$(CHECKS)/flat FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIBS='$(SYNTH_LIBS) $(MACRO_LIBS) $(LANE)/views/bsp_lane_slow.lib' \
	  $(call pnr_script,scripts/top_estimate.tcl,$(CHECKS)/flat/estimate.log) || true)
	@for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    MODE=$$mode CORNER=$$corner RESULT=$(CHECKS)/flat/$$mode.$$corner.result SDC=$(TOP_SDC) \
	      LIBS="$$(case $$corner in slow) echo '$(FLAT_LIBS_slow)';; fast) echo '$(FLAT_LIBS_fast)';; esac)" \
	      LANE_NETLIST=$(FLAT_LANE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_TREE=$(FLAT_TOP_TREE) \
	      LANE_SPEF="$$(case $$corner in slow) echo '$(FLAT_LANE_SPEF_slow)';; fast) echo '$(FLAT_LANE_SPEF_fast)';; esac)" \
	      TOP_SPEF="$$(case $$corner in slow) echo '$(FLAT_TOP_SPEF_slow)';; fast) echo '$(FLAT_TOP_SPEF_fast)';; esac)" \
	      PERIOD_SCALE=$(FLAT_PERIOD_SCALE) \
	      $(call pnr_script,scripts/flat_timing.tcl,$(CHECKS)/flat/$$mode.$$corner.log) > /dev/null || true; \
	  done; \
	done
	@printf '%-7s %-5s %9s %9s %9s %9s %6s %s\n' mode corner setup hold "b.setup" "b.hold" "unann." verdict
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    result=$(CHECKS)/flat/$$mode.$$corner.result; \
	    if [ -s $$result ]; then cat $$result; else printf '%-7s %-5s %s\n' $$mode $$corner "did not run, see $(CHECKS)/flat/$$mode.$$corner.log"; failed=1; fi; \
	    grep -q ' PASS' $$result 2>/dev/null || failed=1; \
	  done; \
	done; \
	if [ $$failed = 0 ]; then echo "flat timing: PASS (slack in ps; b. = paths through a lane's pins)"; \
	else echo "flat timing: FAIL (slack in ps; b. = paths through a lane's pins)"; exit 1; fi

# ---------------------------------------------------------------------------------------------------------
# IR drop of both levels per rail

# Bad input: IR_SUM_OPTIONS='--top-run DIR' points a level at a run without the figure.
IR_SUM_OPTIONS ?=

ir-sum:
	@python3 scripts/ir_sum.py --signoff $(SIGNOFF_OUT) $(IR_SUM_OPTIONS)

# ---------------------------------------------------------------------------------------------------------
# Utilization, channels and SLVT share

AREA_LANE_DEF ?= $(or $(call newest,$(SIGNOFF_OUT)/bsp_lane*/layout/final.def $(LANE)/final/bsp_lane.def),$(LANE)/place/bsp_lane.def)
AREA_TOP_DEF  ?= $(or $(call newest,$(SIGNOFF_OUT)/bsp_top*/layout/final.def $(TOP)/final/bsp_top.def),$(TOP)/place/bsp_top.def)
AREA_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE)/views/bsp_lane.lef
AREA_CHANNEL_WIDTH ?= $(shell sed -n 's/^export CHANNEL_WIDTH *= *//p' flow/bsp_top/config.mk)

area-report:
	@mkdir -p $(CHECKS)/area
	@rm -f $(CHECKS)/area/*.result
	@for level in lane top; do \
	  def=$$(case $$level in lane) echo '$(AREA_LANE_DEF)';; top) echo '$(AREA_TOP_DEF)';; esac); \
	  echo "area: $$level $$def ($$(date -r $$def '+%Y-%m-%d %H:%M' 2>/dev/null || echo missing))"; \
	  LEVEL=$$level DEF=$$def RESULT=$(CHECKS)/area/$$level.result LEFS='$(AREA_LEFS)' CHANNEL_WIDTH=$(AREA_CHANNEL_WIDTH) \
	    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/area_report.tcl > $(CHECKS)/area/$$level.log 2>&1 || true; \
	done
	@printf '%-6s %-34s %18s %16s  %s\n' level item measured target verdict
	@failed=0; \
	for level in lane top; do \
	  result=$(CHECKS)/area/$$level.result; \
	  if [ -s $$result ]; then cat $$result; else echo "$$level did not run, see $(CHECKS)/area/$$level.log"; failed=1; fi; \
	  if grep -q ' FAIL$$' $$result 2>/dev/null; then failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "area report: PASS"; else echo "area report: FAIL"; exit 1; fi

# ---------------------------------------------------------------------------------------------------------
# The lane's supply points under the top's M7 straps, as TOML for the [power] table of signoff/bsp_lane.toml

LANE_SOURCES_INSTANCE ?= u_lane1

.PHONY: lane-sources
lane-sources:
	@TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb LANE_INSTANCE=$(LANE_SOURCES_INSTANCE) \
	  $(call pnr_script,scripts/lane_sources.tcl,$(CHECKS)/lane_sources.log)
	@sed -n '/^\[power\]/,$$p' $(CHECKS)/lane_sources.log

# ---------------------------------------------------------------------------------------------------------
# The four DRC rules that the sign-off deck breaks only at its window edges, on the whole GDS of each level

PYTHON_EXE ?= python3

.PHONY: drc-unclipped
drc-unclipped:
	@mkdir -p $(CHECKS)
	@for level in bsp_lane bsp_top; do \
	  $(PYTHON_EXE) scripts/drc_unclipped.py $(BUILD)/$$level/final/$$level.gds --threads $(THREADS) \
	    | tee $(CHECKS)/drc_unclipped_$$level.txt || exit 1; \
	done
