032: release 1.4 repeated on a new machine, and its hand-off views
==================================================================

Run 032 is ``make signoff THREADS=8 LANE_SIGNOFF_JOBS=6 TOP_SIGNOFF_JOBS=10 CHECK_THREADS=4`` in a fresh
clone of b18eac8 with an empty build folder, on a new machine of the same kind, followed by ``make
handoff`` and ``make clock-note`` on its build. The commits since a5e5f8e (run 031, release 1.4) change
only documents, so it rebuilds release 1.4. The top's final DEF is bit for bit that of runs 030 and 031
(MD5 eadd6afd...), and the lane's (MD5 25c8b0ac...) gives every figure that ``record`` holds unchanged.
The whole run took 1 hour 22 minutes.

.. image:: 032-top-route.png
   :alt: Routed top of run 032

.. code-block:: text

   sign-off step lane-build passed in 2.4 min
   sign-off step top-build passed in 7.5 min
   sign-off step lane-signoff passed in 15.9 min   SIGNOFF PASS bsp_lane: 28 passed
   sign-off step top-signoff passed in 32.9 min    SIGNOFF PASS bsp_top: 30 passed
   sign-off step clocks-lane, clocks-top, check-floorplan-lane, check-floorplan-top, scan-sim-lane,
     scan-sim-top, reset-x, checks passed
   sign-off step switching-sim FAILED in 27.9 min
     SS: 0 model or port errors, 10 mux outputs with short pulses; core mux 416.3 ps, observation mux
         828.1 ps, lane muxes 408.0 to 409.2 ps in steady state, lane 6 400.4 ps
     FF: core mux 416.0 ps, observation mux 830.0 ps, lane muxes 414.9 to 415.1 ps, lane 6 407.6 ps
   handoff: PASS in 5.9 min   manifest: 25 files, 811.7 MB

Figures
-------

The figures are those of run 031. They are written out here because run 031's build did not outlive its
machine, and the README, the release note, the clock note and the specification's results now cite this run.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Figure
     - Run 032
   * - setup at SS, wide / narrow / shift
     - lane +20.6 / +139.3 / +236.7 ps, top +9.9 / +62.2 / +241.8 ps, flat +11.3 / +61.0 / +235.1 ps
   * - hold at FF, wide / narrow / shift
     - lane +10.8 ps in each, top +6.8 / +6.8 / +6.6 ps, flat +9.9 / +9.9 / +10.2 ps
   * - clocks at SS
     - top sinks 311.2 to 345.2 ps wide, 314.9 to 348.9 ps narrow; lane flops 389.3 to 411.4 ps; core
       skew 96.4 ps (85.3 ps at FF); lane pins within 2.4 ps, slews within 6.3 ps
   * - IR drop, lane + top
     - VDD 0.251% + 1.038% = 1.289%, VSS 0.251% + 1.427% = 1.678%
   * - coverage
     - top 99.2% of lines (1,574 of 1,586), 98.2% of branches (587 of 598); lane 100% (403 of 403) and
       99.2% (122 of 123)
   * - mutants
     - top 28 of 30, 17 of 20 in control; lane 28 of 30, 19 of 20
   * - power (estimate)
     - 270.8 mW for the block, 20.01 mW a lane
   * - cells
     - 28,085 a lane and 40,429 at the top as synthesized; 31,419 and 49,827 placed
   * - area report
     - lane utilization 61.4%, SLVT 13.8% lane and 16.3% top, channels 7.81 to 7.99 um with no cells
   * - scan
     - lane 6 chains of 851 to 858 flops; top 10 chains of 903 to 915, 58 with the lanes'

The root delay chooser took BUFx6f and BUFx6f, 0.7 ps short of its 2 ps spare on the limits, the hold pads
took 8 cells in two rounds and the slew pad ECO one (lane 4's ``ctl_bypass``), all as in run 030.

Surviving mutants
-----------------

The mutation checks left these survivors. The testbench notes give each the reason why no port sequence
shows it. The top's five were listed before, survivor 7 being the observation read valid held high out
of reset, and the lane's three are listed now. While looking for a sequence that
shows survivor 7, we found that a valid set while the core reset is low would reach the ports: a
``CAP_DATA`` read held through a core reset shorter than a core period then returns an observation word in
place of reference sample 0. ``test=rst_obs`` now makes that read with the reset at nine offsets
(40d3869), and ``make bench-faults`` plants that fault as ``capture_valid_reset``. Survivor 7 itself is
not that fault and still survives (run 033).

.. code-block:: text

   lane  survivor 13: rtl/common/bsp_sync_clear.sv:13: u_lane_clock_mux.u_branch_lane.u_request_sync.meta is never reset
   lane  survivor 18: rtl/lane/bsp_lane_taps.sv:62: bit 7 of a constant inverted in 'if (!rst_n) begin' (u_taps.g_shadow[1].word)
   lane  survivor 101 (control): rtl/common/bsp_clock_mux_branch.sv:44: '~test_mode' stuck at 1 (u_lane_clock_mux.u_branch_lane.and_enable)
   top   survivor 7: rtl/top/bsp_capture_obs.sv:222: u_trainer.u_capture_obs.request stuck at 1 in 'if (!rst_n) begin' (valid_1)
   top   survivor 25: rtl/lane/bsp_lane_fir.sv:57: bit 1 of a constant inverted in 'if (!rst_n) begin' (u_lane3.u_fir.mute_pipe)
   top   survivor 92 (control): rtl/top/bsp_nlms.sv:261: 'iterating && phase == 5'd0' stuck at 1 (shift_amount)
   top   survivor 98 (control): rtl/top/bsp_lag_search.sv:162: clear stuck at 0 in '!rst_n || clear' (best_lag)
   top   survivor 100 (control): rtl/top/bsp_lag_search.sv:66: bit 1 of a constant inverted (lag_count)

Planted faults
--------------

``make bench-faults`` stopped on ``start_busy``: since cb4f9af the register file also refuses a START in
the first cycle of a switch, so the line that the planter replaces had changed and the fault could not be
planted. The other eleven faults were caught. With the planter's text set to the current line (3fbdd95),
the bench catches ``start_busy`` too, and a whole run then caught all twelve.

Not run
-------

The shift mode with routed delays, the gate-level runs at TT and with on-chip variation in the SDF, and
runs from a random start state, as listed in the specification's results. The hand-off manifest names
b18eac8 as dirty, since ``make clock-note`` had rewritten the clock tables in that checkout before the
manifest was written.
