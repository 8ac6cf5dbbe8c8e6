# Hand-off views of the signed-off layouts
# Included after scripts/checks.mk, whose choice of sign-off run it shares. The target builds no stage of the
# flow: it copies what is there and writes the constraints, and a missing file stops it with its name.

HANDOFF         := $(BUILD)/handoff
HANDOFF_LOGS    := $(BUILD)/handoff_logs
HANDOFF_THREADS ?= 2
HANDOFF_TIMEOUT ?= 1800
HANDOFF_MODES   := wide narrow shift
HANDOFF_LEVELS  := bsp_lane bsp_top

# Sign-off run of each level: the newest with extracted parasitics, as flat timing takes it. A run named on the
# command line is held to the same layout check.
HANDOFF_LANE_RUN ?= $(patsubst %/parasitics/SS.spef,%,$(call newest,$(SIGNOFF_OUT)/bsp_lane*/parasitics/SS.spef))
HANDOFF_TOP_RUN  ?= $(patsubst %/parasitics/SS.spef,%,$(call newest,$(SIGNOFF_OUT)/bsp_top*/parasitics/SS.spef))
run.bsp_lane = $(HANDOFF_LANE_RUN)
run.bsp_top  = $(HANDOFF_TOP_RUN)

HANDOFF_OPENROAD = timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# Corners
# Extraction corners pair with the library corners. TT is handed off where the run wrote it.
corner.SS := slow
corner.FF := fast
corner.TT := typical
libs.slow    := $(SYNTH_LIBS)
libs.fast    := $(FAST_LIBS)
libs.typical := $(TYPICAL_LIBS)
spef_corners = SS FF $(if $(wildcard $(run.$(1))/parasitics/TT.spef),TT)

# Views of each level besides the kit's
lefs.bsp_lane :=
lefs.bsp_top  := $(MACRO_LEFS) $(HANDOFF)/bsp_lane/bsp_lane.lef
level_libs = $(libs.$(2)) $(if $(filter bsp_top,$(1)),$(MACRO_LIBS) $(HANDOFF)/bsp_lane/bsp_lane_$(2).lib)

# Files copied as they are, as NAME:SOURCE
handoff_copies = \
  bsp_lane/bsp_lane.odb:$(BACKEND_RESULTS)/6_final.odb \
  bsp_lane/bsp_lane_openroad.odb:$(HANDOFF_LANE_RUN)/layout/final.odb \
  bsp_lane/bsp_lane.gds:$(LANE)/final/bsp_lane.gds \
  bsp_lane/bsp_lane.v:$(LANE)/final/bsp_lane.v \
  bsp_lane/bsp_lane.lef:$(LANE)/views/bsp_lane.lef \
  $(foreach corner,slow typical fast,bsp_lane/bsp_lane_$(corner).lib:$(LANE)/views/bsp_lane_$(corner).lib) \
  bsp_top/bsp_top.odb:$(TOP_BACKEND_RESULTS)/6_final.odb \
  bsp_top/bsp_top_openroad.odb:$(HANDOFF_TOP_RUN)/layout/final.odb \
  bsp_top/bsp_top.gds:$(TOP)/final/bsp_top.gds \
  bsp_top/bsp_top.v:$(TOP)/final/bsp_top.v \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach spef,$(call spef_corners,$(level)),\
    $(level)/$(level)_$(spef).spef:$(run.$(level))/parasitics/$(spef).spef))

# SDC of one level and mode, written on the routed netlist at SS
# $(call handoff_sdc,LEVEL,MODE)
define handoff_sdc
	@echo "handoff: SDC of $(1), $(2) mode"
	@LEFS='$(TECH_LEF) $(CELL_LEFS) $(lefs.$(1))' LIBS='$(call level_libs,$(1),slow)' DESIGN=$(1) \
	  NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1)_SS.spef SDC=constraints/$(1).sdc MODE=$(2) \
	  OUT=$(HANDOFF)/$(1)/$(1)_$(2).sdc $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/sdc_$(1)_$(2).log; false; }
	@printf '%s\t%s\n' '$(1)/$(1)_$(2).sdc' 'written from constraints/$(1).sdc, mode $(2), SS' >> $(HANDOFF_LOGS)/sources.tsv

endef

.PHONY: handoff
handoff:
	@rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	@mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS)) $(HANDOFF_LOGS)
	@date +%s > $(HANDOFF_LOGS)/started

# Sources present and signed off
	@status=0; \
	for pair in $(handoff_copies); do \
	  [ -s "$${pair#*:}" ] || { echo "handoff: missing $${pair#*:} for $${pair%%:*}"; status=1; }; \
	done; \
	python3 scripts/handoff_manifest.py runs --level bsp_lane --run '$(HANDOFF_LANE_RUN)' \
	  --layout $(LANE)/final/bsp_lane.def --gds $(LANE)/final/bsp_lane.gds \
	  --out $(HANDOFF_LOGS)/runs.txt || status=1; \
	python3 scripts/handoff_manifest.py runs --level bsp_top --run '$(HANDOFF_TOP_RUN)' \
	  --layout $(TOP)/final/bsp_top.def --gds $(TOP)/final/bsp_top.gds \
	  --views $(LANE)/views/bsp_lane.lef $(foreach corner,slow typical fast,$(LANE)/views/bsp_lane_$(corner).lib) \
	  --out $(HANDOFF_LOGS)/runs.txt || status=1; \
	if [ $$status != 0 ]; then echo "handoff: FAIL, nothing handed off"; fi; \
	exit $$status

# Copies
	@for pair in $(handoff_copies); do \
	  cp "$${pair#*:}" $(HANDOFF)/$${pair%%:*}; \
	  printf '%s\t%s\n' $${pair%%:*} $${pair#*:} >> $(HANDOFF_LOGS)/sources.tsv; \
	done
	@echo "handoff: $(words $(handoff_copies)) files copied"

# Constraints by mode
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(level),$(mode))))

# Manifest
	@python3 scripts/handoff_manifest.py manifest --root $(HANDOFF) --sources $(HANDOFF_LOGS)/sources.tsv \
	  --runs $(HANDOFF_LOGS)/runs.txt --out $(HANDOFF)/MANIFEST.txt
	@echo "handoff: PASS in $$(awk -v seconds=$$(( $$(date +%s) - $$(cat $(HANDOFF_LOGS)/started) )) \
	  'BEGIN { printf "%.1f", seconds / 60 }') min"
