=========================
Dronero-BSP design review
=========================

The architecture plan was reviewed against the requirements before any
design work, by reviewers who had no part in it. Each finding below came
with a case that fails on the plan as it then stood. The plan was fixed for
every one of them, and no requirement was eased. Findings R1 to R14 are from
that review. S1 to S5 are the cases of a second reading of the plan, each of
which held and has been adopted.

The covering runs are named as the testbench names them (``test=NAME``), or
as a script or run record of the flow.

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
     - Model and ``test=trim_shift``: sets shifted by 0.5, 1 and 2 samples
       on a wideband subband, output level within 0.1 dB of the input.
   * - R2
     - The observation capture starts after a synchronizer on obs_clk, so
       its first sample moves by two samples between runs with the same
       offset, and at 4 taps the fitted response can fall off the span.
     - serious
     - The engine finds the lag over plus and minus four samples around the
       offset before NLMS. The offset is free within that window.
     - ``test=cases`` (r2_a and r2_b, observation two samples apart, same
       taps as the model) and ``test=train``.
   * - R3
     - With a 14-bit observation against a 16-bit reference the trained main
       tap carries the loop gain, and a -12 dBFS sample overflows the FIR
       before the trim can scale it.
     - serious
     - Taps are scaled by a power of two so that their sum lies between 0.5
       and 1 in magnitude before any commit. The trim reaches 2.0, and FIR
       and trim outputs saturate.
     - ``test=cases`` (r3, full-scale carrier with the observation 6 dB
       low, no clipping, model match) and ``test=train``.
   * - R4
     - A mode switch 8 us into a 15 us NLMS pass reloads the lanes, and the
       engine then commits a wide-mode set into a narrow-mode lane and
       writes it into the library under the new mode.
     - serious
     - {lane, mode, band} is latched at the START. A mode change, core
       reset or observation reset aborts with a flag, no commit and no
       library write. A START during a pending switch is refused.
     - ``test=mode_switch`` (switch in mid-training: abort flag, lane taps
       and library contents).
   * - R5
     - A lane reset stops the lane branch of the lane mux, so the
       synchronously reset output registers keep a valid sample that the
       upconverter takes on every cycle of the reset.
     - serious
     - ``lane_valid[k]`` is gated at the port by the lane reset, which acts
       without a clock.
     - ``test=rst_lane`` and the routed switching simulation (valid falls
       within one lane clock, first access after release).
   * - R6
     - A ``lane_clk`` that stops high leaves the clock gate's latch open and
       the mux output at one, and no synchronizer reset reaches the latch.
     - serious
     - Each mux branch has an AND after its gate with an asynchronously
       cleared enable, and the lane reset clears the lane branch.
     - Routed switching simulation (``lane_clk`` stopped high in a switch,
       lane reset, mux output follows the core clock).
   * - R7
     - With ``scan_en`` on the test enable of the clock muxes' gates, shift
       opens every input of every mux, and ``test_mode`` cannot hold
       ``clk_a``, ``clk_b`` or ``lane_clk`` off.
     - serious
     - The muxes' gates have their test enable tied low, and ``test_mode``
       forces the branches through the AND cells.
     - Scan shift simulation with every functional clock toggling, each mux
       output equal to ``scan_clk``.
   * - R8
     - About 4,300 flops at 0.36 um2 leave too little area for 18,000 cells
       at 0.11 um2, and with nine macros and halos a 45 um strip runs at
       about 69%.
     - serious
     - The top's area is derived from its flop count, the strip is 55 um
       with 2 um macro halos, and the die about 275 x 235 um.
     - Run record of the first placement (top utilization by region, die
       aspect ratio).
   * - R9
     - The lane's M6 pins are fed only where the top's M7 straps cross them.
       At 20 um between straps the pin drops 1.4 mV, which neither the lane
       run with ideal pins nor the top run with the abstract sees, so both
       pass with the rail at 2.1%.
     - serious
     - M7 straps at 10.8 um pitch over the lanes, and the lane's drop is
       analyzed with its sources only at the crossings.
     - Lane sign-off IR run with those sources and the top's, with the sum
       per rail reported.
   * - R10
     - A 110 ps lane core tree cannot meet the narrow-mode match, because
       the output domain is 100 um from ``core_clk`` and crossing, mux and
       one tree level take about 141 ps.
     - minor
     - Lane core tree 140 ps, lane flops at 320 to 360 ps, top flops at 290
       to 340 ps, LVT clock cells, clock and reset pins beside the mux.
     - Clock note (insertion and skew per mode).
   * - R11
     - The 10% derate on the typical-only SRAM views is far below the kit's
       33% to 45% slowdown from TT to SS, which hides about 70 ps of setup
       slack.
     - minor
     - Every SRAM output is registered before any logic, and SRAM paths
       keep 100 ps of setup slack at SS. Their figures are marked as
       estimates.
     - SRAM path timing report at SS in each mode.
   * - R12
     - At ``TAPS`` = 6 the six taps fill the 192-bit library set, leaving no
       room for the trim's start value.
     - minor
     - The word after the taps holds the start value when ``TAPS`` < 6. At
       6 the trim starts at 1.0. Training settings come from registers.
     - Library format in the specification, and ``test=mode_switch``
       (reload after a switch).
   * - R13
     - A trim of 1.25 on a sample at 0.9 of full scale wraps before the FIFO
       if saturation waits until after it.
     - minor
     - FIR and trim outputs saturate.
     - ``test=full_scale``.
   * - R14
     - A window power of one LSB squared with a large error gives an update
       that wraps a 16-bit tap.
     - minor
     - The window power has a floor (2^20) and the tap accumulators
       saturate.
     - ``test=cases`` (r14, silent observation window) and ``test=train``.
   * - S1
     - The odd bins need the sign (-1)^(k m) with m counting frames taken.
       Flipping it every cycle inverts lanes 1, 3, 5 and 7 after any idle
       cycle, and a mode switch always has one, so the odd lanes match the
       model by chance and two blocks can differ in sign.
     - serious
     - History and odd-bin sign advance only on accepted frames, and both
       are cleared by core reset and by the flush of a mode switch, in the
       RTL and the model alike.
     - ``test=cases`` (input with ``in_valid`` gaps) and
       ``test=mode_switch``.
   * - S2
     - A lane reset in the middle of that lane's captures leaves both
       captures running. The engine fits taps to a record with a gap and
       perhaps two alignments, commits them and can store them, with no
       flag.
     - serious
     - A reset of lane L's output side, or an overflow or underflow of its
       FIFO, between the arm and the end of both captures aborts the
       training (causes 4 and 5).
     - ``test=train_lane_reset``.
   * - S3
     - Taps were loaded only on a mode change, so a new temperature band or
       a core reset left the lanes on the wrong sets with no flag.
     - serious
     - A ``RELOAD`` command reloads all lanes for the current mode and band.
       After a core reset the lanes hold the pass-through set and ``READY``
       stays low until a ``RELOAD`` completes.
     - ``test=rst_core`` (``READY`` low until ``RELOAD``) and
       ``test=mode_switch`` (band change and ``RELOAD``).
   * - S4
     - With only ``in_valid`` low as the condition, a switch one cycle after
       the last frame lets a run-dependent number of old frames meet the new
       taps and update the new trim, so outputs after the switch differ from
       the model.
     - serious
     - After the pin changes, ``in_valid`` is ignored and the block waits 64
       core cycles for the pipeline and FIFOs to drain, then flushes,
       switches and reloads.
     - ``test=mode_switch`` (frames up to the pin change, outputs against
       the model after each switch).
   * - S5
     - The phase loop correlated against a fixed bulk delay. With the main
       tap two samples away the mean correlation is zero and the phase
       wanders, and at three samples it settles 180 degrees off.
     - serious
     - The comparison delay is the position of the committed set's largest
       tap, and the phase holds while the correlation is below the stated
       threshold.
     - ``test=trim_shift`` (main tap at index 3).
