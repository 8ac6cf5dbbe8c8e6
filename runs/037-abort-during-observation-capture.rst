037: make signoff with an ABORT in the middle of the observation capture in the bench
=====================================================================================

The observation capture's writer clears its word count when it is idle, so that a capture armed after an
abort starts again at word 0. No test showed it: with that clear taken out (``rtl/top/bsp_capture_obs.sv``,
the ``count <= '0;`` of the ``IDLE`` state), the sign-off command's twelve bench runs at 56fc569 still
passed (``bench``, 26 of 26 items, on a copy of the RTL with the line removed). Every training in the bench
either ran its captures to the end, after which the 9-bit count has wrapped to 0, or was stopped by an
observation reset, which clears the count anyway.

``test=train_lag`` now stops a training of lane 1 by a host ``ABORT`` once 256 words have been sent on
``obs_data`` since its ``START`` (262 by the ``ABORT``'s ack), about halfway through the observation
capture, and checks that observation sample 0 is one of those words. The next training reads both
captures, and the observation capture must be 512 consecutive words sent after that training's own
``START`` (3a971b4). With the clear taken out, the next capture starts at the word where the aborted one
stopped, fills only the top of the memory and ends early:

.. code-block:: text

   planted at 3a971b4, sign-off bench (Verilator):
   FAIL  bench        25 of 26 items passed, 41 s
         fail run/test=train_lag: BENCH FAIL: 2 errors in test=train_lag, after: ERROR 22911827 ns: training:
         observation capture is not 512 consecutive obs_data words (sample 0 reads (-1544, -1767))
   the same line at 56fc569 (bench before the case):
   PASS  bench        26 of 26 items passed, 36 s
   make bench-faults at 3a971b4 (four-state simulator): 17 of 17 caught, obs_count_restart among them
   the ABORT after 4 words instead of 256, before the capture begins (four-state simulator):
   ERROR 3453438 ns: ABORT during the observation capture: observation sample 0 reads (-1280, -1962),
   no word sent since the START

Run 037 is ``make signoff THREADS=8 LANE_SIGNOFF_JOBS=6 TOP_SIGNOFF_JOBS=10 CHECK_THREADS=4`` in a fresh
clone of 3a971b4 with an empty build folder, on a new machine. It changes no RTL, constraint or layout
script against run 035, and both final DEFs are bit for bit those of run 035 (lane MD5 25c8b0ac..., top
d23b704c...), so the routed picture is that of run record 035. The whole run took 1 hour 10 minutes.

.. code-block:: text

   sign-off step lane-build passed in 2.1 min
   sign-off step top-build passed in 7.5 min
   sign-off step lane-signoff passed in 14.1 min   SIGNOFF PASS bsp_lane: 28 passed
   sign-off step top-signoff passed in 29.4 min    SIGNOFF PASS bsp_top: 30 passed
     PASS  bench        26 of 26 items passed, 349 s
     PASS  gatesim      24 of 24 items passed, 758 s
     PASS  mutants      2 of 2 items passed, 1756 s
     PASS  record       17 of 17 items passed
   sign-off step clocks-lane, clocks-top, check-floorplan-lane, check-floorplan-top, scan-sim-lane,
     scan-sim-top, reset-x, bench-gate (0.7 min), checks (flat timing, IR sum, area) passed
   sign-off step switching-sim FAILED in 22.6 min
     SS: core mux 416.2 ps, observation mux 830.7 ps, lane muxes 408.0 to 409.0 ps in steady state,
         lane 6 400.3 ps
     FF: core mux 416.1 ps, observation mux 831.1 ps, lane muxes 414.9 to 415.0 ps, lane 6 407.5 ps

Figures
-------

Every figure of run 035 that reads the layout came out the same: setup at SS top +12.4 / +56.2 / +262.9 ps,
lane +20.6 / +139.3 / +236.7 ps, flat +13.5 / +55.3 / +235.1 ps; hold at FF top +7.4 ps, lane +10.8 ps,
flat +10.3 ps; IR sums 1.290% VDD and 1.621% VSS; power 270.76 mW (an estimate); SLVT 13.8% and 18.6%.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Run 036 (7f56399)
     - Run 037 (3a971b4)
   * - top mutants, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - lane mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - top coverage, lines / branches
     - 99.2% / 98.2%
     - 99.2% / 98.2%

The mutant draw is that of runs 035 and 036, since the RTL is the same. Survivors 7, 92, 99 and 101
remain, each listed with its reason in the testbench notes.

Not run: ``make handoff`` and ``make clock-note``, whose inputs are the layout, bit for bit that of run 035.
