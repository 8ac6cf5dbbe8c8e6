# Top back end: clock tree, routing, GDS and sign-off
# Included after the Makefile, whose variables and stamps it uses. The top is built on the lane's routed
# views and GDS, which the lane's own back end writes.

TOP_BACKEND         := $(TOP)/backend
TOP_BACKEND_RESULTS := $(TOP_BACKEND)/orfs/results/asap7/bsp_top/base
TOP_BACKEND_LOGS    := $(TOP_BACKEND)/orfs/logs/asap7/bsp_top/base
TOP_FINAL           := $(TOP)/final
LANE_GDS            := $(LANE)/final/bsp_lane.gds

# The lane's views are copied when the tree is built, so that a later run of the lane leaves this one alone.
TOP_LANE_VIEWS      := $(TOP_BACKEND)/lane_views
ORFS_TOP_BACKEND     = $(ORFS_TOP) WORK_HOME=$(CURDIR)/$(TOP_BACKEND)/orfs LANE_VIEWS=$(CURDIR)/$(TOP_LANE_VIEWS) \
  LANE_GDS=$(CURDIR)/$(LANE_GDS)

# The back end starts from a copy of the placed database. Set TOP_BACKEND_PLACE empty to take the placement
# as it stands, without checking that it is current.
TOP_BACKEND_PLACE ?= $(TOP)/place/bsp_top.def
TOP_BACKEND_SETTINGS := flow/bsp_top/config.mk flow/bsp_top/backend.mk flow/bsp_top/parasitics.tcl \
  flow/bsp_top/modes.tcl flow/bsp_top/clock_report.tcl flow/slack.tcl $(TOP_SDC)

# A global route goes on to detailed routing only if its setup slack is at least this, in ps. The outputs of
# the west-column lanes miss their budget at the pin by up to 80 ps, which the top's layout cannot mend.
TOP_ROUTE_WNS_FLOOR ?= -100

# Clock tree
$(TOP_BACKEND)/cts.stamp: $(TOP_BACKEND_PLACE) FORCE
	$(call stamp,$@,$(TOP_RESULTS)/3_place.odb $(LANE)/views/bsp_lane_slow.lib $(TOP_BACKEND_SETTINGS) \
	  flow/bsp_top/cts_tree.tcl flow/bsp_top/cts.tcl flow/bsp_top/sram_clocks.tcl flow/bsp_top/lane_clock.tcl flow/bsp_top/channel_nets.tcl \
	  flow/bsp_top/mesh_rc.tcl,$(LAYOUT_DONT_USE))

# The lane's clock report only adds to the tree's report, so it is needed, not an input.
$(TOP_BACKEND_RESULTS)/4_cts.odb: $(TOP_BACKEND)/cts.stamp | $(LANE_FINAL)/clocks.txt
	@echo "clock tree of bsp_top"
	@rm -rf $(TOP_BACKEND)/orfs $(TOP_LANE_VIEWS)
	@mkdir -p $(TOP_BACKEND_RESULTS) $(TOP_LANE_VIEWS)
	@cp $(LANE)/views/bsp_lane.lef $(LANE)/views/bsp_lane_*.lib $(LANE)/final/clocks.txt $(TOP_LANE_VIEWS)/
	@cp $(TOP_RESULTS)/1_2_yosys.* $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/2_floorplan.* \
	  $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_BACKEND_RESULTS)/
	@$(ORFS_TOP_BACKEND) do-cts > $(TOP_BACKEND)/cts.log 2>&1 || { tail -30 $(TOP_BACKEND)/cts.log; false; }
	@grep -E '^(clock tree|after repair|clocks)' $(TOP_BACKEND_LOGS)/4_1_cts.log || true

# Global route
$(TOP_BACKEND)/grt.stamp: $(TOP_BACKEND)/cts.stamp FORCE
	$(call stamp,$@,$(TOP_BACKEND)/cts.stamp flow/bsp_top/route.tcl flow/bsp_top/route_check.tcl,$(TOP_ROUTE_WNS_FLOOR))

$(TOP_BACKEND_RESULTS)/5_1_grt.odb: $(TOP_BACKEND)/grt.stamp $(TOP_BACKEND_RESULTS)/4_cts.odb
	@echo "global route of bsp_top"
	@$(ORFS_TOP_BACKEND) do-grt > $(TOP_BACKEND)/grt.log 2>&1 || { tail -30 $(TOP_BACKEND)/grt.log; false; }
	@grep -E '^(global route|clocks)' $(TOP_BACKEND_LOGS)/5_1_grt.log

# Detailed route, the core mux ECO and fill, only behind a global route that nearly meets timing in the main
# mode. Global routing itself stops on overflow.
$(TOP_BACKEND)/route.stamp: $(TOP_BACKEND)/grt.stamp FORCE
	$(call stamp,$@,$(TOP_BACKEND)/grt.stamp flow/bsp_top/route_eco.tcl flow/bsp_top/mux_eco.tcl \
	  flow/bsp_top/root_delay_eco.tcl flow/bsp_top/hold_pad_eco.tcl flow/bsp_top/slew_pad_eco.tcl,)

$(TOP_BACKEND_RESULTS)/5_route.odb: $(TOP_BACKEND)/route.stamp $(TOP_BACKEND_RESULTS)/5_1_grt.odb
	@awk -v floor=$(TOP_ROUTE_WNS_FLOOR) '/^global route (slow|fast):/ { found = 1; if ($$5 + 0 < floor) bad = 1 } \
	  END { if (!found || bad) { print "global route misses timing by more than " floor " ps: no detailed route"; exit 1 } }' \
	  $(TOP_BACKEND_LOGS)/5_1_grt.log
	@echo "detailed route of bsp_top"
	@$(ORFS_TOP_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(TOP_BACKEND)/route.log 2>&1 \
	  || { tail -30 $(TOP_BACKEND)/route.log; false; }
	@grep -E '^(mux|root delay|hold pad) ECO' $(TOP_BACKEND)/route.log

# Final database, DEF, netlist, extraction and GDS with the lanes' layout merged in
$(TOP_FINAL)/bsp_top.def: $(TOP_BACKEND_RESULTS)/5_route.odb $(LANE_GDS)
	@echo "GDS of bsp_top"
	@$(ORFS_TOP_BACKEND) do-finish do-gds > $(TOP_BACKEND)/final.log 2>&1 || { tail -30 $(TOP_BACKEND)/final.log; false; }
	@mkdir -p $(TOP_FINAL)
	@cp $(TOP_BACKEND_RESULTS)/6_final.gds $(TOP_FINAL)/bsp_top.gds
	@cp $(TOP_BACKEND_RESULTS)/6_final.v $(TOP_FINAL)/bsp_top.v
	@cp $(TOP_BACKEND_RESULTS)/6_final.spef $(TOP_FINAL)/bsp_top.spef
	@cp $(TOP_BACKEND_RESULTS)/6_final.def $@

# Core clock insertion and skew on the extracted layout, in both functional modes at SS and FF
$(TOP_FINAL)/clocks.txt: $(TOP_FINAL)/bsp_top.def flow/bsp_top/report_clocks.tcl flow/bsp_top/clock_report.tcl $(TOP_SDC)
	@ODB=$(TOP_BACKEND_RESULTS)/6_final.odb SPEF=$(TOP_FINAL)/bsp_top.spef TOP_CONSTRAINTS=$(TOP_SDC) \
	  LANE_CLOCKS=$(TOP_LANE_VIEWS)/clocks.txt \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNERS='slow fast' \
	  SLOW_LIB_FILES='$(SYNTH_LIBS) $(MACRO_LIBS) $(TOP_LANE_VIEWS)/bsp_lane_slow.lib' \
	  FAST_LIB_FILES='$(FAST_LIBS) $(MACRO_LIBS) $(TOP_LANE_VIEWS)/bsp_lane_fast.lib' \
	  $(call pnr_script,flow/bsp_top/report_clocks.tcl,$(TOP_BACKEND)/clocks.log)
	@grep -E '^(clocks|final)' $(TOP_BACKEND)/clocks.log | tee $@
	@grep -q 'clocks final PASS' $@ && ! grep -q 'clocks final FAIL' $@

# Picture of the routed top
$(TOP_FINAL)/bsp_top.png: $(TOP_FINAL)/bsp_top.def scripts/picture.tcl
	@DEF=$< PICTURE=$@ LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TOP_LANE_VIEWS)/bsp_lane.lef' QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $(TOP_BACKEND)/picture.log 2>&1

.PHONY: cts-top grt-top route-top final-top clocks-top signoff-top
cts-top: $(TOP_BACKEND_RESULTS)/4_cts.odb
grt-top: $(TOP_BACKEND_RESULTS)/5_1_grt.odb
route-top: $(TOP_BACKEND_RESULTS)/5_route.odb
final-top: $(TOP_FINAL)/bsp_top.def $(TOP_FINAL)/bsp_top.png
clocks-top: $(TOP_FINAL)/clocks.txt

# Whole sign-off of the top; it takes 30 minutes or more and much memory, so nothing heavy should run beside it.
TOP_SIGNOFF_JOBS ?= 8
signoff-top: final-top
	signoff run signoff/bsp_top.toml -j $(TOP_SIGNOFF_JOBS) --out $(BUILD)/signoff/bsp_top_full
