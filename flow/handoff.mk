# Hand-off views of the signed-off layouts
# Included after scripts/checks.mk, whose choice of sign-off run it shares. The target builds no stage of the
# flow: it copies and reads what is there, and a missing file stops it with its name.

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

# Bad input: HANDOFF_FAULT=truncate cuts the copy of HANDOFF_FAULT_FILE to half its size before the read-back.
HANDOFF_FAULT      ?=
HANDOFF_FAULT_FILE ?= bsp_lane/bsp_lane.lef

HANDOFF_OPENROAD = timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_PNR      = timeout $(HANDOFF_TIMEOUT) $(PNR_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_GDS      = timeout $(HANDOFF_TIMEOUT) $(PYTHON_EXE) scripts/handoff_gds.py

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

# Read-back
# Each session appends its rows to readback.tsv. One that crashes or times out leaves its views without a
# row, and the table fails them.
handoff_reader = HANDOFF=$(HANDOFF) RESULT=$(HANDOFF_LOGS)/readback.tsv KIT_LEFS='$(TECH_LEF) $(CELL_LEFS)'

# $(call handoff_netlist,LEVEL,SPEF_CORNER)
define handoff_netlist
	@echo "handoff: read-back of $(1).v with $(2) parasitics"
	@$(handoff_reader) CHECK=netlist READER=openroad DESIGN=$(1) LEFS='$(lefs.$(1))' \
	  LIBS='$(call level_libs,$(1),$(corner.$(2)))' NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef NETLIST_ROW=$(if $(filter SS,$(2)),1,0) \
	  $(HANDOFF_OPENROAD) scripts/handoff_check.tcl > $(HANDOFF_LOGS)/netlist_$(1)_$(2).log 2>&1 || true

endef

# $(call handoff_sdc_read,LEVEL,MODE)
define handoff_sdc_read
	@echo "handoff: read-back of $(1)_$(2).sdc"
	@$(handoff_reader) CHECK=sdc READER=openroad DESIGN=$(1) LEFS='$(lefs.$(1))' LIBS='$(call level_libs,$(1),slow)' \
	  NETLIST=$(HANDOFF)/$(1)/$(1).v SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc \
	  $(HANDOFF_OPENROAD) scripts/handoff_check.tcl > $(HANDOFF_LOGS)/sdc_read_$(1)_$(2).log 2>&1 || true

endef

# $(call handoff_odb,LEVEL)
# The flow's database is in the layout tool's own schema, which openroad refuses, so the layout tool reads it.
# The sign-off run's copy of the same layout is in openroad's schema.
define handoff_odb
	@echo "handoff: read-back of the databases of $(1)"
	@$(handoff_reader) CHECK=odb READER=$(notdir $(PNR_EXE)) DESIGN=$(1) ODB=$(HANDOFF)/$(1)/$(1).odb \
	  $(HANDOFF_PNR) scripts/handoff_check.tcl > $(HANDOFF_LOGS)/odb_$(1).log 2>&1 || true
	@$(handoff_reader) CHECK=odb READER=openroad DESIGN=$(1) ODB=$(HANDOFF)/$(1)/$(1)_openroad.odb \
	  $(HANDOFF_OPENROAD) scripts/handoff_check.tcl > $(HANDOFF_LOGS)/odb_$(1)_openroad.log 2>&1 || true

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

# Planted fault
	@case '$(HANDOFF_FAULT)' in \
	  '') ;; \
	  truncate) file=$(HANDOFF)/$(HANDOFF_FAULT_FILE); \
	    truncate -s $$(( $$(stat -c %s $$file) / 2 )) $$file; \
	    echo "handoff: $(HANDOFF_FAULT_FILE) cut to $$(stat -c %s $$file) bytes, so its read-back must fail";; \
	  *) echo "handoff: HANDOFF_FAULT is truncate or empty, not '$(HANDOFF_FAULT)'"; exit 1;; \
	esac

# Read-back, one reader at a time
	@echo "handoff: read-back of the lane's abstract"
	@$(handoff_reader) CHECK=abstract READER=openroad LANE_LEF=$(HANDOFF)/bsp_lane/bsp_lane.lef \
	  LANE_LIBS='$(foreach corner,slow typical fast,$(HANDOFF)/bsp_lane/bsp_lane_$(corner).lib)' \
	  $(HANDOFF_OPENROAD) scripts/handoff_check.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 || true
	$(foreach level,$(HANDOFF_LEVELS),$(foreach spef,$(call spef_corners,$(level)),$(call handoff_netlist,$(level),$(spef))))
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_read,$(level),$(mode))))
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_odb,$(level)))
	@echo "handoff: read-back of the GDS"
	@$(HANDOFF_GDS) $(HANDOFF)/bsp_lane/bsp_lane.gds --top bsp_lane --view bsp_lane/bsp_lane.gds --reader klayout \
	  --result $(HANDOFF_LOGS)/readback.tsv > $(HANDOFF_LOGS)/gds_bsp_lane.log 2>&1 || true
	@$(HANDOFF_GDS) $(HANDOFF)/bsp_top/bsp_top.gds --top bsp_top --view bsp_top/bsp_top.gds --reader klayout \
	  --partition $(HANDOFF)/bsp_lane/bsp_lane.gds --partition-cell bsp_lane --instances 8 \
	  --result $(HANDOFF_LOGS)/readback.tsv > $(HANDOFF_LOGS)/gds_bsp_top.log 2>&1 || true

# Table: every handed-off file needs a row, and every row must pass
	@touch $(HANDOFF_LOGS)/readback.tsv
	@awk -F'\t' 'FILENAME == ARGV[1] { rows[$$1] = rows[$$1] sprintf("%-30s %-24s %-6s %s\n", $$1, $$2, $$3, $$4); \
	    if ($$3 != "PASS") bad = 1; next } \
	  { if ($$1 in rows) printf "%s", rows[$$1]; else { printf "%-30s %-24s %-6s %s\n", $$1, "-", "FAIL", "no read-back result"; bad = 1 } } \
	  END { exit bad }' $(HANDOFF_LOGS)/readback.tsv $(HANDOFF_LOGS)/sources.tsv > $(HANDOFF_LOGS)/table.txt \
	  && verdict=PASS || verdict=FAIL; \
	{ printf '%-30s %-24s %-6s %s\n' view reader result detail; cat $(HANDOFF_LOGS)/table.txt; \
	  echo "read-back: $$verdict"; } > $(HANDOFF)/readback.txt; \
	cat $(HANDOFF)/readback.txt; \
	printf '%s\t%s\n' readback.txt 'read-back table of this run' >> $(HANDOFF_LOGS)/sources.tsv; \
	[ $$verdict = PASS ]

# Manifest, only for a hand-off that reads back
	@python3 scripts/handoff_manifest.py manifest --root $(HANDOFF) --sources $(HANDOFF_LOGS)/sources.tsv \
	  --runs $(HANDOFF_LOGS)/runs.txt --out $(HANDOFF)/MANIFEST.txt
	@echo "handoff: PASS in $$(awk -v seconds=$$(( $$(date +%s) - $$(cat $(HANDOFF_LOGS)/started) )) \
	  'BEGIN { printf "%.1f", seconds / 60 }') min"
