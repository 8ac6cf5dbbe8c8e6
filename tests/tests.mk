# Gate-level checks: scan shift, four-state reset and mode switching, included by the Makefile

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

VERIFY              := $(BUILD)/verify
VERIFY_LANE_NETLIST ?= $(BUILD)/bsp_lane/place/bsp_lane.v
VERIFY_TOP_NETLIST  ?= $(BUILD)/bsp_top/place/bsp_top.v
VERIFY_LANE_STITCH  ?= $(BUILD)/bsp_lane/place.log
VERIFY_TOP_STITCH   ?= $(BUILD)/bsp_top/place.log
VERIFY_TIMEOUT      ?= 3600
RESET_X_SOURCE      ?= netlist
FAULT               ?=

# Kit cell models
# The kit models only the RVT names, so renamed copies stand in for LVT and SLVT. Flop and latch outputs get
# 20 ps, because zero-delay clock paths of different depth (muxes, clock gates) would otherwise race the data.
KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS    := $(addprefix $(KIT_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
VERIFY_CELLS  := $(VERIFY)/cells/kit_cells.v

$(VERIFY_CELLS): tests/tests.mk
	@mkdir -p $(@D)
	@for vt in R L SL; do \
	  for model in $(KIT_MODELS); do \
	    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^(\s*)buf \((Q|QN), /\1buf #(0.02) (\2, /' $$model; \
	  done; \
	done > $@

# $(call verify_need,FILES)
verify_need = @for file in $(1); do test -f $$file || { echo "FAIL: $$file is missing"; exit 1; }; done

# $(call verify_run,BENCH,DIR,PLUSARGS)
# A run passes only with exit 0 and its bench's PASS line, so a crash or a time-out fails.
define verify_run
	@echo "simulation of $(1) in $(2)"
	@start=$$(date +%s); status=0; \
	timeout $(VERIFY_TIMEOUT) tools/simulate.sh $(1) $(2)/files.f $(3) > $(2)/sim.log 2>&1 || status=$$?; \
	grep -E '^(check|note|ERROR|PASS|FAIL)' $(2)/sim.log || true; \
	echo "run time $$(( $$(date +%s) - start )) s, log $(2)/sim.log"; \
	if [ $$status -eq 124 ]; then echo "FAIL: $(1) timed out after $(VERIFY_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(2)/sim.log; then \
	  grep -q '^FAIL' $(2)/sim.log || { tail -5 $(2)/sim.log; echo "FAIL: $(1) ended without a result (exit $$status)"; }; \
	  exit 1; \
	fi
endef

# Scan shift
# FAULT=swap exchanges the scan inputs of a flop of chain 0 and one of chain 1 in a copy of the netlist.
# FAULT=mux opens a lane mux's lane_clk branch in shift.
SCAN_LANE := $(VERIFY)/scan_lane
SCAN_TOP  := $(VERIFY)/scan_top

.PHONY: scan-sim-lane scan-sim-top
scan-sim-lane: $(VERIFY_CELLS)
	$(call verify_need,$(VERIFY_LANE_NETLIST))
	@mkdir -p $(SCAN_LANE)
	@python3 tests/scan/chains.py $(VERIFY_LANE_NETLIST) --chains 6 \
	  $(if $(wildcard $(VERIFY_LANE_STITCH)),--log $(VERIFY_LANE_STITCH)) \
	  --include $(SCAN_LANE)/chains.svh $(if $(filter swap,$(FAULT)),--swap $(SCAN_LANE)/swapped.v) > $(SCAN_LANE)/chains.txt
	@grep swapped $(SCAN_LANE)/chains.txt || true
	@printf '%s\n' $(VERIFY_CELLS) $(if $(filter swap,$(FAULT)),$(SCAN_LANE)/swapped.v,$(VERIFY_LANE_NETLIST)) \
	  tests/scan/clock_match.sv tests/scan/scan_dut_lane.sv tests/scan/scan_tb.sv > $(SCAN_LANE)/files.f
	$(call verify_run,scan_tb,$(SCAN_LANE),+incdir+$(SCAN_LANE) +level=bsp_lane $(if $(filter mux,$(FAULT)),+fault_mux))

scan-sim-top: $(VERIFY_CELLS)
	$(call verify_need,$(VERIFY_LANE_NETLIST) $(VERIFY_TOP_NETLIST))
	@mkdir -p $(SCAN_TOP)
	@python3 tests/scan/chains.py $(VERIFY_TOP_NETLIST) --chains 58 --own-chains 10 \
	  --lane-netlist $(VERIFY_LANE_NETLIST) $(if $(wildcard $(VERIFY_LANE_STITCH)),--lane-log $(VERIFY_LANE_STITCH)) \
	  $(if $(wildcard $(VERIFY_TOP_STITCH)),--log $(VERIFY_TOP_STITCH)) \
	  --include $(SCAN_TOP)/chains.svh $(if $(filter swap,$(FAULT)),--swap $(SCAN_TOP)/swapped.v) > $(SCAN_TOP)/chains.txt
	@grep swapped $(SCAN_TOP)/chains.txt || true
	@printf '%s\n' $(VERIFY_CELLS) sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv $(VERIFY_LANE_NETLIST) \
	  $(if $(filter swap,$(FAULT)),$(SCAN_TOP)/swapped.v,$(VERIFY_TOP_NETLIST)) \
	  tests/scan/clock_match.sv tests/scan/scan_dut_top.sv tests/scan/scan_tb.sv > $(SCAN_TOP)/files.f
	$(call verify_run,scan_tb,$(SCAN_TOP),+incdir+$(SCAN_TOP) +level=bsp_top $(if $(filter mux,$(FAULT)),+fault_mux))

# Four-state reset, in both modes
# RESET_X_SOURCE=rtl runs the RTL instead of the netlists. FAULT=no_core_reset leaves rst_n high from the start.
RESET_X := $(VERIFY)/reset_x
RESET_X_DESIGN = $(if $(filter rtl,$(RESET_X_SOURCE)),$(PACKAGES) $(COMMON_RTL) $(LANE_RTL) $(TOP_RTL),\
  $(VERIFY_LANE_NETLIST) $(VERIFY_TOP_NETLIST))

.PHONY: reset-x
reset-x: $(VERIFY_CELLS)
	$(call verify_need,$(RESET_X_DESIGN))
	@mkdir -p $(RESET_X)/wide $(RESET_X)/narrow
	@echo "four-state reset of the $(RESET_X_SOURCE)"
	@for mode in wide narrow; do \
	  printf '%s\n' $(VERIFY_CELLS) sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv $(RESET_X_DESIGN) \
	    tests/reset_x/reset_x_tb.sv > $(RESET_X)/$$mode/files.f; \
	done
	$(call verify_run,reset_x_tb,$(RESET_X)/wide,$(if $(FAULT),+fault=$(FAULT)))
	$(call verify_run,reset_x_tb,$(RESET_X)/narrow,+narrow $(if $(FAULT),+fault=$(FAULT)))

# Mode switching
# FAULT=mux opens the clk_b branch of the top mux for 30 ns in wide mode.
SWITCHING := $(VERIFY)/switching

.PHONY: switching-sim
switching-sim: $(VERIFY_CELLS)
	$(call verify_need,$(VERIFY_LANE_NETLIST) $(VERIFY_TOP_NETLIST))
	@mkdir -p $(SWITCHING)
	@printf '%s\n' $(VERIFY_CELLS) sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv $(VERIFY_LANE_NETLIST) \
	  $(VERIFY_TOP_NETLIST) rtl/lane/bsp_lane_pkg.sv tb/bsp_tb_pkg.sv tests/scan/clock_match.sv \
	  tests/switching/pulse_watch.sv tests/switching/switch_tb.sv > $(SWITCHING)/files.f
	$(call verify_run,switch_tb,$(SWITCHING),+cases=tests/cases $(if $(FAULT),+fault=$(FAULT)))

# Planted faults of the testbench's checks where requests meet
# Each fault is planted in a copy of the RTL, and the bench must fail on it with that check's message.
# FAULT=NAME plants one of them, else all seven run in turn.
BENCH_FAULT       := $(BUILD)/bench_fault
BENCH_FAULT_NAMES := abort_cause start_busy abort_start reload_band reset_mode obs_start library_write
SIMULATE_THREADS  ?= 2

.PHONY: bench-faults
bench-faults: $(VERIFY_CELLS)
	@status=0; \
	for fault in $(or $(FAULT),$(BENCH_FAULT_NAMES)); do \
	  SIMULATE_THREADS=$(SIMULATE_THREADS) python3 tests/bench_fault/plant.py $$fault --cells $(VERIFY_CELLS) \
	    --out $(BENCH_FAULT)/$$fault --timeout $(VERIFY_TIMEOUT) || status=1; \
	done; \
	exit $$status
