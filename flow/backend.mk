# Lane back end: clock tree, routing, GDS, views and sign-off
# Included after the Makefile, whose variables and stamps it uses.

BACKEND         := $(LANE)/backend
BACKEND_RESULTS := $(BACKEND)/orfs/results/asap7/bsp_lane/base
BACKEND_LOGS    := $(BACKEND)/orfs/logs/asap7/bsp_lane/base
ORFS_BACKEND     = $(ORFS_LANE) WORK_HOME=$(CURDIR)/$(BACKEND)/orfs
LANE_FINAL      := $(LANE)/final

# The back end starts from a copy of the placed database. Set BACKEND_PLACE empty to take the placement
# as it stands, without checking that it is current.
BACKEND_PLACE ?= $(LANE)/place/bsp_lane.def
BACKEND_SETTINGS := flow/bsp_lane/config.mk flow/bsp_lane/backend.mk flow/bsp_lane/parasitics.tcl $(LANE_SDC)

# A global route goes on to detailed routing only if its setup slack is at least this, in ps.
ROUTE_WNS_FLOOR ?= -20

# Clock tree
$(BACKEND)/cts.stamp: $(BACKEND_PLACE) FORCE
	$(call stamp,$@,$(LANE_RESULTS)/3_place.odb $(BACKEND_SETTINGS) flow/cts_tree.tcl flow/clock_network.tcl flow/cts.tcl flow/modes.tcl flow/slack.tcl,$(LAYOUT_DONT_USE))

$(BACKEND_RESULTS)/4_cts.odb: $(BACKEND)/cts.stamp
	@echo "clock tree of bsp_lane"
	@rm -rf $(BACKEND)/orfs
	@mkdir -p $(BACKEND_RESULTS)
	@cp $(LANE_RESULTS)/1_2_yosys.* $(LANE_RESULTS)/1_synth.* $(LANE_RESULTS)/2_floorplan.* \
	  $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc $(BACKEND_RESULTS)/
	@$(ORFS_BACKEND) do-cts > $(BACKEND)/cts.log 2>&1 || { tail -30 $(BACKEND)/cts.log; false; }
	@grep -E '^(clock tree|after repair)' $(BACKEND_LOGS)/4_1_cts.log || true

# Global route
$(BACKEND)/grt.stamp: $(BACKEND)/cts.stamp FORCE
	$(call stamp,$@,$(BACKEND)/cts.stamp flow/route.tcl flow/route_check.tcl,$(ROUTE_WNS_FLOOR))

$(BACKEND_RESULTS)/5_1_grt.odb: $(BACKEND)/grt.stamp $(BACKEND_RESULTS)/4_cts.odb
	@echo "global route of bsp_lane"
	@$(ORFS_BACKEND) do-grt > $(BACKEND)/grt.log 2>&1 || { tail -30 $(BACKEND)/grt.log; false; }
	@grep '^global route' $(BACKEND_LOGS)/5_1_grt.log

# Detailed route and fill, only behind a global route without overflow that nearly meets timing in the
# main mode. Global routing itself stops on overflow.
$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_RESULTS)/5_1_grt.odb
	@awk -v floor=$(ROUTE_WNS_FLOOR) '/^global route (slow|fast):/ { found = 1; if ($$5 + 0 < floor) bad = 1 } \
	  END { if (!found || bad) { print "global route misses timing by more than " floor " ps: no detailed route"; exit 1 } }' \
	  $(BACKEND_LOGS)/5_1_grt.log
	@echo "detailed route of bsp_lane"
	@$(ORFS_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BACKEND)/route.log 2>&1 \
	  || { tail -30 $(BACKEND)/route.log; false; }

# Final database, DEF, netlist, extraction and GDS
$(LANE_FINAL)/bsp_lane.def: $(BACKEND_RESULTS)/5_route.odb
	@echo "GDS of bsp_lane"
	@$(ORFS_BACKEND) do-finish do-gds > $(BACKEND)/final.log 2>&1 || { tail -30 $(BACKEND)/final.log; false; }
	@mkdir -p $(LANE_FINAL)
	@cp $(BACKEND_RESULTS)/6_final.gds $(LANE_FINAL)/bsp_lane.gds
	@cp $(BACKEND_RESULTS)/6_final.v $(LANE_FINAL)/bsp_lane.v
	@cp $(BACKEND_RESULTS)/6_final.spef $(LANE_FINAL)/bsp_lane.spef
	@cp $(BACKEND_RESULTS)/6_final.def $@

# Abstract and timing views of the routed lane, one corner a session
$(LANE)/views/bsp_lane.lef: $(LANE_FINAL)/bsp_lane.def $(LANE)/place/bsp_lane.def flow/abstract.tcl $(LANE_SDC)
	@mkdir -p $(LANE)/views
	@for corner in slow typical fast; do \
	  CORNER=$$corner RESULTS=$(BACKEND_RESULTS) OUT=$(LANE) SDC=$(LANE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	    LIBS="$$(case $$corner in slow) echo '$(SYNTH_LIBS)';; typical) echo '$(TYPICAL_LIBS)';; fast) echo '$(FAST_LIBS)';; esac)" \
	    $(call pnr_script,flow/abstract.tcl,$(BACKEND)/views_$$corner.log); \
	done

# Clock insertion and spread by mode and corner, on the extracted layout. In narrow mode the output domain
# must follow the core tree within 20 ps, and no domain may spread over 80 ps.
$(LANE_FINAL)/clocks.txt: $(LANE_FINAL)/bsp_lane.def flow/report_clocks.tcl flow/clock_network.tcl $(LANE_SDC)
	@for mode in wide narrow shift; do for corner in slow fast; do \
	  ODB=$(BACKEND_RESULTS)/6_final.odb SPEF=$(LANE_FINAL)/bsp_lane.spef SDC=$(LANE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	    SIGNOFF_MODE=$$mode CORNER=$$corner LIBS="$$(if [ $$corner = slow ]; then echo '$(SYNTH_LIBS)'; else echo '$(FAST_LIBS)'; fi)" \
	    $(call pnr_script,flow/report_clocks.tcl,$(BACKEND)/clocks_$${mode}_$$corner.log); \
	  grep '^clocks' $(BACKEND)/clocks_$${mode}_$$corner.log; \
	done; done > $@.new
	@awk '/ core_clk (core|output):/ && $$2 == "narrow" { mean[$$3, $$5] = $$(NF - 4) + 0 } \
	  / (core|output): / { if ($$(NF - 1) + 0 > 80) { print "spread over 80 ps: " $$0; bad = 1 } } \
	  END { split("slow fast", corners, " "); \
	    for (i in corners) { c = corners[i]; gap = mean[c, "output:"] - mean[c, "core:"]; \
	      printf "narrow %s: output domain %.1f ps after the core tree\n", c, gap; \
	      if (gap > 20 || gap < -20) bad = 1 } \
	    exit bad }' $@.new | tee -a $@.new
	@mv $@.new $@

# Picture of the routed lane
$(LANE_FINAL)/bsp_lane.png: $(LANE_FINAL)/bsp_lane.def scripts/picture.tcl
	@DEF=$< PICTURE=$@ LEFS='$(TECH_LEF) $(CELL_LEFS)' QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $(BACKEND)/picture.log 2>&1

.PHONY: cts-lane grt-lane route-lane final-lane views-lane clocks-lane signoff-lane
cts-lane: $(BACKEND_RESULTS)/4_cts.odb
grt-lane: $(BACKEND_RESULTS)/5_1_grt.odb
route-lane: $(BACKEND_RESULTS)/5_route.odb
final-lane: $(LANE_FINAL)/bsp_lane.def $(LANE_FINAL)/bsp_lane.png
views-lane: $(LANE)/views/bsp_lane.lef
clocks-lane: $(LANE_FINAL)/clocks.txt

# Whole sign-off of the lane; it takes 20 to 40 minutes and much memory, so nothing heavy should run beside it.
SIGNOFF_JOBS ?= 8
signoff-lane: final-lane views-lane
	signoff run signoff/bsp_lane.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bsp_lane_full
