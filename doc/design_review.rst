=========================
Dronero-BSP design review
=========================

The architecture plan was checked against the requirements before any
design work. Each finding below came
with a case that fails on the plan as it then stood. The plan was fixed for
every one of them, and no requirement was eased. Findings R1 to R14 are from
that review. S1 to S5 are the cases of a second reading of the plan, each of
which held and has been adopted. D1 to D9 are faults that later work found
in the design, and each changed it. F1 to F11 are from a review of the port
buffer rows, the hold pads after the root delay, the clock check's limits
and targets and the spare gates, made on the requirements, the
specification's clocking and floorplan sections and the changes alone,
before the changes were judged at global route.

The covering runs are named as the testbench names them (``test=NAME``), as
the gate-level checks of *Dronero-BSP specification*, section "Gate-level
checks", or as a run record of the flow. A row whose cover has not run says
so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A least-squares gain trim settles at the correlation of delayed input
       and FIR output. A tap set that moves the delay by 0.5, 1 or 2 samples
       loses 0.9 dB, 3.9 dB or the whole carrier, and a symmetric 4-tap set
       is always half a sample off.
     - serious
     - The trim's magnitude follows the level difference and its phase the
       correlation phase, so level and mean phase follow the input for any
       set.
     - Model check R1, and ``test=workload`` (sets that shift the delay by
       0.5, 1 and 2 samples, level within 0.1 dB of the input).
   * - R2
     - The observation capture starts after a synchronizer on obs_clk, so
       its first sample moves by two samples between runs with the same
       offset, and at 4 taps the fitted response can fall off the span.
     - serious
     - The engine finds the lag over plus and minus four samples around the
       offset before NLMS. The offset is free within that window.
     - ``test=train_lag`` (lane 1 trained twice with the observation two
       samples apart) and ``test=cases`` (r2_a and r2_b against the model).
   * - R3
     - With a 14-bit observation against a 16-bit reference the trained main
       tap carries the loop gain, and a -12 dBFS sample overflows the FIR
       before the trim can scale it.
     - serious
     - Taps are scaled by a power of two so that their sum lies between 0.5
       and 1 in magnitude before any commit. The trim reaches 2.0, and FIR
       and trim outputs saturate.
     - ``test=train_lag`` (full-scale carrier that comes back 6 dB low, no
       clipping after the commit) and ``test=cases`` (r3, gain_low and
       gain_high).
   * - R4
     - A mode switch 8 us into a 15 us NLMS pass reloads the lanes, and the
       engine then commits a wide-mode set into a narrow-mode lane and
       writes it into the library under the new mode.
     - serious
     - {lane, mode, band} is latched at the START. A mode change, core
       reset or observation reset aborts with a flag, no commit and no
       library write. A START during a pending switch is refused.
     - ``test=mode_switch`` (a switch in mid-training aborts with cause 1
       and keeps the library).
   * - R5
     - A lane reset stops the lane branch of the lane mux, so the
       synchronously reset output registers keep a valid sample that the
       upconverter takes on every cycle of the reset.
     - serious
     - ``lane_valid[k]`` is gated at the port by the lane reset, which acts
       without a clock.
     - ``test=rst_lane`` and the switching check (``lane_valid[6]`` fell
       0.0 ps after its reset, on the placed netlist of run 002). Not yet
       run on the routed netlist.
   * - R6
     - A ``lane_clk`` that stops high leaves the clock gate's latch open and
       the mux output at one, and no synchronizer reset reaches the latch.
     - serious
     - Each mux branch has an AND after its gate with an asynchronously
       cleared enable, and the lane reset clears the lane branch.
     - Switching check (``lane_clk[3]`` stopped high in a switch, then 200
       of 200 core clock edges after its lane reset), on the placed netlist
       of run 002. Not yet run on the routed netlist.
   * - R7
     - With ``scan_en`` on the test enable of the clock muxes' gates, shift
       opens every input of every mux, and ``test_mode`` cannot hold
       ``clk_a``, ``clk_b`` or ``lane_clk`` off.
     - serious
     - The muxes' gates have their test enable tied low, and ``test_mode``
       forces the branches through the AND cells.
     - Scan shift check with every functional clock toggling, all ten mux
       outputs equal to ``scan_clk`` (placed netlist of run 002).
   * - R8
     - About 4,300 flops at 0.36 um2 leave too little area for 18,000 cells
       at 0.11 um2, and with nine macros and halos a 45 um strip runs at
       about 69%.
     - serious
     - The top's area is derived from its synthesized netlist, with 2 um
       macro halos. The first synthesis found twice the planned cells, so
       the strip is 70 um and the die 351.81 x 302.94 um.
     - Runs 000 and 001, and the floorplan check (47.7% of the strip's rows
       in run 002).
   * - R9
     - The lane's M6 pins are fed only where the top's M7 straps cross them.
       At 20 um between straps the pin drops 1.4 mV, which neither the lane
       run with ideal pins nor the top run with the abstract sees, so both
       pass with the rail at 2.1%.
     - serious
     - M7 straps over the lanes, now at 5.4 um pitch for each rail, and the
       lane's drop is analyzed with its sources only at the crossings.
     - The lane's sign-off IR run with those sources (run 007) and the
       top's (run 008), with the sum per rail (``make ir-sum``).
   * - R10
     - A 110 ps lane core tree cannot meet the narrow-mode match, because
       the output domain is 100 um from ``core_clk`` and crossing, mux and
       one tree level take about 141 ps.
     - minor
     - Lane core tree 140 ps, lane flops at 320 to 360 ps, top flops at 290
       to 340 ps, LVT clock cells, clock and reset pins beside the mux.
     - Lane tree at commit 7d89be1: 180 ps, narrow mode within 5 ps of the
       core tree. The clock note waits for the top's tree.
   * - R11
     - The 10% derate on the typical-only SRAM views is far below the kit's
       33% to 45% slowdown from TT to SS, which hides about 70 ps of setup
       slack.
     - minor
     - Every SRAM output is registered before any logic, and SRAM paths
       keep 100 ps of setup slack at SS. Their figures are marked as
       estimates.
     - SRAM path timing at SS in each mode. Placed only (run 002), as an
       estimate.
   * - R12
     - At ``TAPS`` = 6 the six taps fill the 192-bit library set, leaving no
       room for the trim's start value.
     - minor
     - The word after the taps holds the start value when ``TAPS`` < 6. At
       6 the trim starts at 1.0. Training settings come from registers.
     - ``test=mode_switch`` (trim start values after a switch) and
       ``test=cases`` (library stream).
   * - R13
     - A trim of 1.25 on a sample at 0.9 of full scale wraps before the FIFO
       if saturation waits until after it.
     - minor
     - FIR and trim outputs saturate.
     - ``test=narrow`` (full-scale carrier into a set with gain) and
       ``test=cases`` (full-scale stream).
   * - R14
     - A window power of one LSB squared with a large error gives an update
       that wraps a 16-bit tap.
     - minor
     - The window power has a floor (2^20) and the tap accumulators
       saturate.
     - ``test=train_lag`` (silent stretch of 200 samples in the capture)
       and ``test=cases`` (r14).
   * - S1
     - The odd bins need the sign (-1)^(k m) with m counting frames taken.
       Flipping it every cycle inverts lanes 1, 3, 5 and 7 after any idle
       cycle, and a mode switch always has one, so the odd lanes match the
       model by chance and two blocks can differ in sign.
     - serious
     - History and odd-bin sign advance only on accepted frames, and both
       are cleared by core reset and by the flush of a mode switch, in the
       RTL and the model alike.
     - ``test=narrow`` and ``test=cases`` (input with ``in_valid`` gaps),
       and ``test=mode_switch``.
   * - S2
     - A lane reset in the middle of that lane's captures leaves both
       captures running. The engine fits taps to a record with a gap and
       perhaps two alignments, commits them and can store them, with no
       flag.
     - serious
     - A reset of lane L's output side, or an overflow or underflow of its
       FIFO, between the arm and the end of both captures aborts the
       training (causes 4 and 5).
     - ``test=rst_lane`` (lane reset during the captures, cause 4, and an
       underflow, cause 5).
   * - S3
     - Taps were loaded only on a mode change, so a new temperature band or
       a core reset left the lanes on the wrong sets with no flag.
     - serious
     - A ``RELOAD`` command reloads all lanes for the current mode and band.
       After a core reset the lanes hold the pass-through set and ``READY``
       stays low until a ``RELOAD`` completes.
     - ``test=rst_core`` (pass-through until ``RELOAD``), ``test=workload``
       and ``test=mode_switch`` (band change and ``RELOAD``).
   * - S4
     - With only ``in_valid`` low as the condition, a switch one cycle after
       the last frame lets a run-dependent number of old frames meet the new
       taps and update the new trim, so outputs after the switch differ from
       the model.
     - serious
     - After the pin changes, ``in_valid`` is ignored and the block waits 64
       core cycles for the pipeline and FIFOs to drain, then flushes,
       switches and reloads.
     - ``test=mode_switch`` (``in_valid`` falls one cycle before the pin,
       outputs against the model after each switch) and the switching
       check.
   * - S5
     - The phase loop correlated against a fixed bulk delay. With the main
       tap two samples away the mean correlation is zero and the phase
       wanders, and at three samples it settles 180 degrees off.
     - serious
     - The comparison delay is the position of the committed set's largest
       tap, and the phase holds while the correlation is below the stated
       threshold.
     - Model check of case 5 (main tap at 3 of 4 and 4 of 6), and
       ``test=workload`` (sets that shift the delay or turn the phase, phase
       steady).
   * - D1
     - At five taps a lane holds about 5,200 flops and the top about 8,900
       (run 000), so with the plan's four lane chains and eight top chains
       every chain passes 1,000 flops.
     - serious
     - Six chains a lane and ten at the top, so the scan ports grow to 58.
     - Floorplan check and scan shift check on run 002: lane chains of 862
       to 864 flops, top chains of 72 to 982.
   * - D2
     - A core mux that the core reset clears stops the core clock for the
       whole reset, so the synchronous resets behind it never act. A select
       synchronized on the core clock is unknown until the mux runs, so in
       four-state simulation the mux never starts.
     - serious
     - The core reset leaves the top mux alone, and its handshake settles by
       itself. During the reset the select is the raw ``mode_narrow`` pin.
       The mux then has no recovery from a stopped-high ``clk_a`` or
       ``clk_b``, which come from the modulator's pins.
     - Four-state reset check in both modes, on the RTL and the placed
       netlists of run 002, and the switching check.
   * - D3
     - The observation capture's armed and done flags are decoded from its
       state in front of their synchronizer, so a state change can pass a
       glitch into the core domain, found by the crossing check on a trial
       netlist.
     - serious
     - The flags are registered on ``obs_clk`` before they cross (commit
       91c31c6).
     - Sign-off's crossing check. Not run since the fix, because it needs
       the routed top.
   * - D4
     - One tap bus from the tap library feeds all eight lanes, and no
       repeater can stand in the channels. At placement (run 001) the net to
       ``u_lane6`` carries 110 fF and 650 ps of wire with a 1.96 ns slew, and
       the top misses by 375.9 ps in wide mode and 173.9 ps in narrow.
       ``core_rst_n`` into the lanes misses by about 65 ps and a west lane's
       ``lane_valid`` by 28 ps.
     - serious
     - Each lane gets its own port registers at the strip's east edge, level
       with its row, for the tap bus, the controls, ``sub_valid``, a copy of
       the core reset and its status. The lane takes every input into a
       register and drives every output from one, with ``out_valid`` gated
       by a reset copy of its own. The tap bus and controls reach a lane one
       cycle later and its status returns one cycle later.
     - Run 002 (top +14.4 ps wide and +32.5 ps narrow, lane +6.0 and
       +58.2 ps) and the eight testbench runs at 3843389.
   * - D5
     - From a random power-up state, as the gate-level sign-off starts, a
       lane's output side had no clock during a reset, because the resets
       cleared both branches of its clock mux. Its synchronous resets never
       acted, so ``lane_valid`` rose for two lane clocks as the resets let
       go (every run, starts 2 to 6), and in narrow mode lanes read words
       that no input wrote (``test=narrow``, start 1).
     - serious
     - The core reset no longer clears the lane mux's core branch, and a
       lane reset selects that branch while the lane branch is held off, so
       the output side is clocked through every reset (commit 29118c3).
     - All eight testbench runs from random starts 1 to 20 and from all
       ones, and the lane's gate-level runs in its sign-off (run 006).
   * - D6
     - Lane scan chain 5 starts in the lane's output domain, so the routed
       lane's views time ``scan_in[5]`` against ``lane_clk``. At the top the
       scan inputs then cross from ``clk_a``, ``clk_b`` and ``scan_clk``
       into ``lane_clk`` with no bound that can hold (-3,736 ps in shift).
     - serious
     - Every lane chain now starts and ends among the core flops, with the
       127 output-domain flops in the middle of the six chains (flow
       setting ``SCAN_EDGE_CLOCK``). The top's chains do the same on the
       core mux output, so none ends in the observation domain.
     - Runs 007 and 008 (the lane's views time every scan pin against
       ``core_clk``; crossings and slack at the top), and the scan shift
       simulation of both levels.
   * - D7
     - The lane's scan inputs come straight from the top's south pins,
       launched from the top's mean arrival, while the lane's flops are
       clocked up to 60 ps later at FF, so hold at the lane scan pins
       missed by 50.9 ps (run 005). No cell can stand in the channels to
       pad them.
     - serious
     - The lane's constraints give its scan inputs a hold margin of 100 ps
       inside the lane, and outside shift the top holds its scan ports to
       10% of the core period, because the tester holds them there.
     - Run 008 (hold at FF at the lane scan pins).
   * - D8
     - At SS the core mux's OR3x4 falls 32.8 ps later than it rises, and the
       clock path to a lane's mux takes 57.3 ps off each low phase of the
       core clock in all. A lane reset in wide mode passes the core clock
       through the lane mux, and lane 6's output then had low phases of
       359.5 ps against the 416.7 ps that the requirement gives (run 020).
       Static timing has no check of the duty cycle.
     - serious
     - After detailed routing the flow rebuilds the OR as a NOR3x2 and an
       INVx5, which rise and fall within 1 ps of each other at the mux's
       load (``flow/bsp_top/mux_eco.tcl``, e39bdf5); the tree and the
       routing stay those of run 020.
     - The switching simulation with SS and FF delays: lane 6's shortest
       low phase 400.4 ps at SS in run 029 (359.5 ps in run 020), still
       16.3 ps under the requirement's figure, which stays open with the
       other muxes' distortion.
   * - D9
     - The two buffers that delay the top's tree toward the lanes were
       sized once, for the placement of runs 015 to 017, but the top's tree
       lands up to 15 ps earlier or later from one placement to the next,
       and the arrivals before routing are 5 to 20 ps off their final
       values. In run 022 the top's sinks came 14.5 ps earlier than in run
       021: the core skew reached 101.8 ps against the 100 ps limit, and
       port registers of the top missed hold into the lanes' input pins by
       2.5 ps at FF.
     - serious
     - After detailed routing the flow extracts the layout, tries 24 pairs
       of sizes in place against the limits and then the targets, and
       routes the two buffers' nets again
       (``flow/bsp_top/root_delay_eco.tcl``, 65899b7).
     - Run 023 (clock report and sign-off ``slack`` on the chosen sizes).
   * - F1
     - A buffer at each lane output port is judged in wide mode only, but in
       narrow mode the same ports launch on the core clock about 228 ps
       later behind the lane's ``core_clk`` pin, with 98 ps more window.
     - minor
     - Both modes were timed at the tree and at global route. Narrow keeps
       over 50 ps at global route (run 025), wide is the binding mode.
     - Run 025 (global route, every scene); sign-off ``slack`` in run 026.
   * - F2
     - If the root delay still has to hold hold at 0 ps with 1 ps to spare,
       the pads add nothing: the pair best for the aims leaves 2.4 ps of
       hold at FF and is refused, and the top stays 0.3 ps under its
       350 ps limit in narrow mode.
     - serious
     - The root delay is judged on hold only down to -15 ps, and the pads
       follow it on the chosen sizes, in rounds on a new extraction each,
       until every endpoint has 8 ps (``flow/bsp_top/hold_pad_eco.tcl``).
     - Runs 025 to 027 (route log, ``root delay ECO`` and ``hold pad ECO``
       lines); sign-off ``slack`` in run 027.
   * - F3
     - The top's sinks spread over 21 to 24 ps while the lane flops end at
       410 ps, so the 90 ps skew aim and the 340 ps insertion aim leave
       room for a spread of at most 20 ps, 17 ps in narrow mode.
     - serious
     - Not fixed. A tree bound of 20 ps in place of 40 ps moved every top
       sink 22 ps later and left the spread at 21.9 ps (run 025, at the
       tree), so the bound was kept. The aims are reported, not held, and
       the README lists the miss.
     - ``make clocks-top`` (aim lines) in runs 026, 033 and 035: skew and
       the top's latest narrow sink add up to about 447, 445 and 435 ps.
   * - F4
     - The check's target list gave the core skew target as 90 ps, but the
       specification's table sets 70 ps, and left out the table's segment
       and lane flop targets.
     - minor
     - The check prints every row of the table with its figure and margin
       (70 ps skew, the 70 and 130 ps segments, 140 ps inside the lane,
       320 to 360 ps to lane flops, 40 ps in the output domain), and 90 ps
       and 340 ps as the flow's aims.
     - ``make clocks-top`` on run 023's layout (all limits pass) and on two
       bad inputs (a lane domain at 85 ps and a missing lane report, both
       fail).
   * - F5
     - MUX2 in the spare mix, but the kit has no 2:1 mux cell.
     - minor
     - AO22x1 with a spare inverter on its select stands in.
     - Run 025 (placement log, ``spare cells``).
   * - F6
     - The requirements ask that every cell serve the function, and 400
       spares serve none until an ECO takes them.
     - minor
     - Kept, as a block handed to chip integration carries spares for metal
       fixes. They are named ``spare_*`` and counted apart from the
       function's cells in the area report and the README.
     - ``make area-report`` in run 026.
   * - F7
     - Over the east margin only the top's M7 straps run, and an east
       column narrower than one 5.4 um pitch is not sure to hold an M5
       pair, so its rails may not reach the grid.
     - serious
     - The east margin is 6.4 um, so the port rows span x 345.06 to
       348.408 um and the M5 pair at x 346.98 um crosses them.
     - Grid connectivity of the placed top (every shape of VDD and VSS
       connected, run 025) and sign-off ``grid`` and ``ir`` in run 026.
   * - F8
     - The IR sum of 2% a rail was taken from run 005 (4.05% and 6.87%), so
       the new rows could not be judged by it.
     - minor
     - No fault on the current grid: runs 020 to 023 hold the sum at
       1.27% and 1.60%. The sum is measured again with the new rows.
     - ``make ir-sum`` in run 026.
   * - F9
     - The south rows lie below the last row of lanes, where the
       specification said every row has a plain channel below it, the last
       one included.
     - minor
     - The specification and the floorplan check now keep plain the
       channels between lanes. The margins along the east and south sides
       hold the port rows, fenced for the port buffers alone.
     - Floorplan check (``0 cells between the lanes``, and it fails on a
       cell moved into a channel).
   * - F10
     - The west lanes' outputs were said to run on M7, which is vertical
       and carries the top's straps.
     - minor
     - They run mostly on M6 through the channel (run 023's routing), as
       the specification now says.
     - Run 023's DEF.
   * - F11
     - The lanes were said to have no room for spares, but 61.4% leaves
       48.5 um2 under 62%, about 270 small gates.
     - minor
     - The reason is the lanes' hardening: a metal fix inside a lane
       changes the lane's views and all eight placements together, and the
       top's own spares reach the lanes' ports.
     - None.
