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
# A run passes only with exit 0 and its bench's PASS line, so a crash or a time-out fails. The top-level
# testbench ends with BENCH PASS or BENCH FAIL.
define verify_run
	@echo "simulation of $(1) in $(2)"
	@start=$$(date +%s); status=0; \
	timeout $(VERIFY_TIMEOUT) tools/simulate.sh $(1) $(2)/files.f $(3) > $(2)/sim.log 2>&1 || status=$$?; \
	grep -E '^(check|note|ERROR|PASS|FAIL|BENCH)' $(2)/sim.log || true; \
	echo "run time $$(( $$(date +%s) - start )) s, log $(2)/sim.log"; \
	if [ $$status -eq 124 ]; then echo "FAIL: $(1) timed out after $(VERIFY_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -qE '^(BENCH )?PASS' $(2)/sim.log; then \
	  grep -qE '^(BENCH )?FAIL' $(2)/sim.log || { tail -5 $(2)/sim.log; echo "FAIL: $(1) ended without a result (exit $$status)"; }; \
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
# SWITCHING_DELAYS names the runs: SS annotates the routed delays of both levels at SS (the SDF's maximum values),
# FF at FF (its minimum values), each run in its own folder; none runs the netlists without delays, in
# $(SWITCHING)/none, with the kit models' 20 ps clock-to-output.
SWITCHING           := $(VERIFY)/switching
SWITCHING_DELAYS    ?= none SS FF
SWITCHING_THREADS   ?= 2
# A run with delays took 3,438 s at SS on 2 threads of a loaded machine, against about 2 minutes without.
SWITCHING_TIMEOUT   ?= 7200
SWITCHING_MACROS    := fakeram_256x64,fakeregfile_128x64
SWITCHING_BENCH     := sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv $(VERIFY_LANE_NETLIST) $(VERIFY_TOP_NETLIST) \
  rtl/lane/bsp_lane_pkg.sv tb/bsp_tb_pkg.sv tests/scan/clock_match.sv tests/switching/pulse_watch.sv \
  tests/switching/switch_tb.sv
SWITCHING_LANES     := 0 1 2 3 4 5 6 7
# Extra plusargs for a shorter run, such as +stop_ns=2800 +vcd=FILE (see the bench)
SWITCHING_PLUSARGS  ?=

# With SDF the flop outputs keep no 20 ps of their own: the annotated clock-to-output and the clock tree's
# delays stand in for it, and 20 ps more would move every launch late, which at FF hides hold races.
VERIFY_CELLS_SDF := $(VERIFY)/cells/kit_cells_sdf.v
$(VERIFY_CELLS_SDF): $(VERIFY_CELLS)
	@sed -E 's/^(\s*)buf #\(0\.02\) /\1buf /' $< > $@

# Each level's extraction at each corner: the newest sign-off run of that level that holds it, as
# scripts/checks.mk picks the newest extracted run, with the level read from the file's DESIGN line, since
# a run's folder need not be named after its level (top_elec).
switching_run = $(shell for spef in $$(ls -t $(BUILD)/signoff/*/parasitics/$(2).spef 2>/dev/null); do \
  if head -20 $$spef | grep -q '^\*DESIGN "$(1)"'; then dirname $$(dirname $$spef); break; fi; done)
SWITCHING_ODB_bsp_lane := $(LANE)/backend/orfs/results/asap7/bsp_lane/base/6_final.odb
SWITCHING_ODB_bsp_top  := $(TOP)/backend/orfs/results/asap7/bsp_top/base/6_final.odb
SWITCHING_SDC_bsp_lane := $(LANE_SDC)
SWITCHING_SDC_bsp_top  := $(TOP_SDC)
SWITCHING_LIBS_SS := $(SYNTH_LIBS) $(MACRO_LIBS)
SWITCHING_LIBS_FF := $(FAST_LIBS) $(MACRO_LIBS)
SWITCHING_VIEW_SS := $(LANE)/views/bsp_lane_slow.lib
SWITCHING_VIEW_FF := $(LANE)/views/bsp_lane_fast.lib
SWITCHING_MTM_SS  := max
SWITCHING_MTM_FF  := min

# $(call switching_sdf,LEVEL,CORNER): writes $(SWITCHING)/sdf/LEVEL_CORNER.sdf with scripts/write_sdf.tcl
define switching_sdf
	@mkdir -p $(SWITCHING)/sdf
	@run='$(call switching_run,$(1),$(2))'; \
	if [ -z "$$run" ]; then echo "FAIL: no sign-off run in $(BUILD)/signoff holds parasitics/$(2).spef of $(1)"; exit 1; fi; \
	echo "SDF of $(1) at $(2) from $(SWITCHING_ODB_$(1)) and $$run/parasitics/$(2).spef ($$(date -r $$run/parasitics/$(2).spef '+%Y-%m-%d %H:%M'))"; \
	LEVEL=$(1) CORNER=$(2) ODB=$(SWITCHING_ODB_$(1)) SDC=$(SWITCHING_SDC_$(1)) SPEF=$$run/parasitics/$(2).spef \
	  LIBS='$(SWITCHING_LIBS_$(2)) $(if $(filter bsp_top,$(1)),$(SWITCHING_VIEW_$(2)))' \
	  SDF=$(SWITCHING)/sdf/$(1)_$(2).sdf \
	  $(PNR_EXE) -no_init -no_splash -threads $(SWITCHING_THREADS) -exit scripts/write_sdf.tcl \
	  > $(SWITCHING)/sdf/$(1)_$(2).log 2>&1 || { tail -5 $(SWITCHING)/sdf/$(1)_$(2).log; echo "FAIL: SDF of $(1) at $(2)"; exit 1; }; \
	grep '^write_sdf: [^u]' $(SWITCHING)/sdf/$(1)_$(2).log
endef

# $(call switching_delay_run,CORNER): the bench on both routed levels with that corner's SDF
# A run passes with the bench's PASS line, no annotation problem and no timing-check violation off a
# synchronizer's first stage (an instance *_sync.meta*, which samples an asynchronous input by design) from the
# moment the bench starts watching the muxes after its reset. The input data register is also left out inside
# each switch window that the bench prints: in_valid is low there and the block ignores in_data, but the bench
# still drives it on the old clock while the core runs on the new one. Every violation is in checks.tsv, and
# those left out so in checks_parked.tsv. Every mux output pulse is judged against half the faster input's
# period, with no allowance for duty-cycle distortion.
define switching_delay_run
	@mkdir -p $(SWITCHING)/$(1)
	@rm -f $(SWITCHING)/$(1)/verdict.txt
	@printf '%s\n' $(VERIFY_CELLS_SDF) $(SWITCHING_BENCH) > $(SWITCHING)/$(1)/files.f
	@{ echo "switch_tb.dut $(SWITCHING)/sdf/bsp_top_$(1).sdf"; \
	   for k in $(SWITCHING_LANES); do \
	     echo "switch_tb.dut.u_lane$$k $(SWITCHING)/sdf/bsp_lane_$(1).sdf"; \
	     echo "switch_tb.dut.u_lane$$k $(SWITCHING)/sdf/bsp_top_$(1).u_lane$$k.sdf"; \
	   done; } > $(SWITCHING)/$(1)/sdf.list
	@echo "simulation of switch_tb with $(1) delays ($(SWITCHING_MTM_$(1))) in $(SWITCHING)/$(1)"
	@start=$$(date +%s); status=0; \
	SIM_THREADS=$(SWITCHING_THREADS) timeout $(SWITCHING_TIMEOUT) tools/simulate_sdf.sh switch_tb $(SWITCHING)/$(1)/files.f \
	  $(SWITCHING_MTM_$(1)) $(SWITCHING)/$(1)/sdf.list $(SWITCHING_MACROS) $(SWITCHING)/$(1)/checks.tsv \
	  +cases=tests/cases $(if $(FAULT),+fault=$(FAULT)) $(SWITCHING_PLUSARGS) \
	  > $(SWITCHING)/$(1)/sim.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(check|note|ERROR|PASS|FAIL)' $(SWITCHING)/$(1)/sim.log || true; \
	grep -E '^annotation: [0-9]+ problems|^annotation: warning|problems$$' $(SWITCHING)/$(1)/sim.log | grep -v ' 0 problems$$' || true; \
	problems=$$(sed -n 's/^annotation: \([0-9]*\) problems in all$$/\1/p' $(SWITCHING)/$(1)/sim.log); \
	from=$$(sed -n 's/^note: timing checks count from \([0-9.]*\) ns.*/\1/p' $(SWITCHING)/$(1)/sim.log); \
	if [ -f $(SWITCHING)/$(1)/checks.tsv ]; then \
	  total=$$(wc -l < $(SWITCHING)/$(1)/checks.tsv); \
	  windows=$$(sed -n 's/^note: switch window \([0-9.]*\) to \([0-9.]*\) ns$$/\1 \2/p' $(SWITCHING)/$(1)/sim.log | tr '\n' ' '); \
	  awk -F'\t' -v from="$${from:-0}" -v windows="$$windows" \
	    'BEGIN { n = split(windows, w, " ") } \
	     function parked(t,  i) { for (i = 1; i < n; i += 2) if (t >= w[i] + 0 && t <= w[i + 1] + 0) return 1; return 0 } \
	     $$1 >= from && $$2 !~ /_sync\.meta/ { if ($$2 ~ /u_input\.frame_data/ && parked($$1)) print > "/dev/stderr"; else print }' \
	    $(SWITCHING)/$(1)/checks.tsv > $(SWITCHING)/$(1)/checks_judged.tsv 2> $(SWITCHING)/$(1)/checks_parked.tsv; \
	  judged=$$(wc -l < $(SWITCHING)/$(1)/checks_judged.tsv); \
	  parked=$$(wc -l < $(SWITCHING)/$(1)/checks_parked.tsv); \
	  first=$$(awk -F'\t' -v from="$${from:-0}" '$$1 >= from && $$2 ~ /_sync\.meta/' $(SWITCHING)/$(1)/checks.tsv | wc -l); \
	  echo "timing checks: $$total violations, $$first on synchronizer first stages from $${from:-0} ns, $$((total - judged - first - parked)) before it, $$parked on the input data register in the switch windows, $$judged elsewhere"; \
	  awk -F'\t' '{ name = $$2; gsub(/\[[0-9]+\]/, "[*]", name); gsub(/u_lane[0-7]/, "u_lane*", name); \
	    key = $$4 " " name; n[key]++; if (!(key in t)) { t[key] = $$1; s[key] = $$6 } else if ($$6 > s[key]) s[key] = $$6 } \
	    END { for (k in n) printf "timing checks: %5d %s, first at %s ns, short by up to %.1f ps\n", n[k], k, t[k], s[k] }' \
	    $(SWITCHING)/$(1)/checks_judged.tsv | sort -k4 | head -40; \
	else judged=unknown; fi; \
	verdict=PASS; reasons=""; \
	if [ $$status -eq 124 ]; then verdict=FAIL; reasons="$$reasons, timed out after $(SWITCHING_TIMEOUT) s"; \
	elif [ $$status -ne 0 ] || ! grep -q '^PASS' $(SWITCHING)/$(1)/sim.log; then verdict=FAIL; reasons="$$reasons, bench did not pass (exit $$status)"; fi; \
	if [ "$$problems" != 0 ]; then verdict=FAIL; reasons="$$reasons, $${problems:-no count of} annotation problems"; fi; \
	if [ "$$judged" != 0 ]; then verdict=FAIL; reasons="$$reasons, $$judged timing-check violations off synchronizer first stages"; fi; \
	echo "$$verdict: switching with $(1) delays in $$seconds s$$reasons" | tee $(SWITCHING)/$(1)/verdict.txt; \
	echo "log $(SWITCHING)/$(1)/sim.log"; \
	[ $$verdict = PASS ]
endef

.PHONY: switching-sim $(addprefix switching-sim-,SS FF none)
# The runs go side by side, each on SWITCHING_THREADS threads, and -k keeps a failed one from stopping the others;
# each run's lines are printed together when it ends. One after another they took 1 hour 42 minutes (run 021).
switching-sim:
	@$(MAKE) --no-print-directory -k -j$(words $(SWITCHING_DELAYS)) --output-sync=target \
	  $(addprefix switching-sim-,$(SWITCHING_DELAYS)) || true
	@failed=""; \
	for run in $(SWITCHING_DELAYS); do \
	  echo "switching $$run: $$(cat $(SWITCHING)/$$run/verdict.txt 2>/dev/null || echo 'did not run')"; \
	  grep -qs '^PASS' $(SWITCHING)/$$run/verdict.txt || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: switching simulation failed or did not run:$$failed"; exit 1; fi

switching-sim-SS switching-sim-FF: switching-sim-%: $(VERIFY_CELLS_SDF)
	$(call verify_need,$(VERIFY_LANE_NETLIST) $(VERIFY_TOP_NETLIST) $(SWITCHING_ODB_bsp_lane) $(SWITCHING_ODB_bsp_top))
	@rm -f $(SWITCHING)/$*/verdict.txt
	$(call switching_sdf,bsp_lane,$*)
	$(call switching_sdf,bsp_top,$*)
	$(call switching_delay_run,$*)

switching-sim-none: $(VERIFY_CELLS)
	$(call verify_need,$(VERIFY_LANE_NETLIST) $(VERIFY_TOP_NETLIST))
	@mkdir -p $(SWITCHING)/none
	@rm -f $(SWITCHING)/none/verdict.txt
	@printf '%s\n' $(VERIFY_CELLS) $(SWITCHING_BENCH) > $(SWITCHING)/none/files.f
	$(call verify_run,switch_tb,$(SWITCHING)/none,+cases=tests/cases $(if $(FAULT),+fault=$(FAULT)) $(SWITCHING_PLUSARGS))
	@echo "PASS: switching without delays" > $(SWITCHING)/none/verdict.txt

# Planted faults of the testbench's checks where requests meet
# Each fault is planted in a copy of the RTL, and the bench must fail on it with that check's message.
# FAULT=NAME plants one of them, else all seventeen run in turn.
BENCH_FAULT       := $(BUILD)/bench_fault
BENCH_FAULT_NAMES := abort_cause start_busy abort_start reload_band reset_mode obs_start library_write \
  fifo_stale_pointer train_flags_late ready_late held_reload_gap rdata_with_ack capture_valid_reset \
  lane_status_reset lane_overflow_lost lane_underflow_lost obs_count_restart
SIMULATE_THREADS  ?= 2

.PHONY: bench-faults
bench-faults: $(VERIFY_CELLS)
	@status=0; \
	for fault in $(or $(FAULT),$(BENCH_FAULT_NAMES)); do \
	  SIMULATE_THREADS=$(SIMULATE_THREADS) python3 tests/bench_fault/plant.py $$fault --cells $(VERIFY_CELLS) \
	    --out $(BENCH_FAULT)/$$fault --timeout $(VERIFY_TIMEOUT) || status=1; \
	done; \
	exit $$status

# Testbench on the routed netlists
# test=rst_core of the top-level testbench on both levels without delays, with the kit models' 20 ps
# clock-to-output. Its core reset pulses shorter than a core period show at the ports whether the netlist
# clears all that the interface says a core reset clears. reg_ack falls through a flop at a core reset, so
# the bench allows it 30 ps here.
BENCH_GATE := $(VERIFY)/bench_gate

.PHONY: bench-gate
bench-gate: export SIMULATE_THREADS := $(SIMULATE_THREADS)
bench-gate: $(VERIFY_CELLS)
	$(call verify_need,$(VERIFY_LANE_NETLIST) $(VERIFY_TOP_NETLIST))
	@mkdir -p $(BENCH_GATE)
	@printf '%s\n' $(VERIFY_CELLS) sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv $(VERIFY_LANE_NETLIST) \
	  $(VERIFY_TOP_NETLIST) rtl/lane/bsp_lane_pkg.sv tb/bsp_tb_pkg.sv tb/bsp_tb.sv > $(BENCH_GATE)/files.f
	$(call verify_run,bsp_tb,$(BENCH_GATE),+test=rst_core +period_ns=0.8333 +output_delay_ns=0.03)
