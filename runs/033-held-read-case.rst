033: the held CAP_DATA read case, make signoff from a clean checkout
=====================================================================

Run 033 is ``make signoff THREADS=8 LANE_SIGNOFF_JOBS=6 TOP_SIGNOFF_JOBS=10 CHECK_THREADS=4`` in a fresh
clone of e6bfd93 with an empty build folder, on the machine of run 032, followed by ``make handoff`` and
``make clock-note`` on its build. Against release 1.4 (run 031) e6bfd93 adds one check to ``test=rst_obs``
(a ``CAP_DATA`` read whose request is held through a core reset shorter than a core period must return
reference sample 0, with the reset at nine offsets), the planted fault that it catches, the
``start_busy`` fault planted on the current line again, and the testbench notes' reasons for the lane's
surviving mutants. No RTL, constraint or layout script changed, and
the final DEFs are bit for bit those of run 032 (``bsp_top.def`` eadd6afd..., ``bsp_lane.def``
25c8b0ac...). The whole run took 1 hour 15 minutes.

.. code-block:: text

   sign-off step lane-build passed in 2.2 min
   sign-off step top-build passed in 7.9 min
   sign-off step lane-signoff passed in 16.0 min   SIGNOFF PASS bsp_lane: 28 passed
   sign-off step top-signoff passed in 29.6 min    SIGNOFF PASS bsp_top: 30 passed
   sign-off step clocks-lane, clocks-top, check-floorplan-lane, check-floorplan-top, scan-sim-lane,
     scan-sim-top, reset-x, checks passed
   sign-off step switching-sim FAILED in 25.0 min, as in runs 031 and 032
     SS: 0 model or port errors; core mux 416.3 ps, observation mux 828.1 ps, lane muxes 408.0 to
         409.2 ps in steady state, lane 6 400.4 ps
     FF: core mux 416.0 ps, observation mux 830.0 ps, lane muxes 414.9 to 415.1 ps, lane 6 407.6 ps
   handoff: PASS in 5.0 min   manifest: 25 files, 811.7 MB

Every figure of run 032 is repeated: setup at SS +20.6 / +139.3 / +236.7 ps in the lane and +9.9 / +62.2 /
+241.8 ps at the top, hold at FF +10.8 ps and +6.6 ps, flat timing +11.3 / +61.0 / +235.1 ps and hold
+9.9 ps, IR sums 1.289% and 1.678%, power 270.8 mW, coverage and mutants as below. The clock note's tables
were written again from this run's reports with the same figures. The bench's twelve runs took 21.2 s in
sign-off's RTL simulation (24.9 s in run 032, on a busier machine).

.. list-table:: Bench figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 032 (b18eac8)
     - Run 033 (e6bfd93)
   * - top coverage, lines / branches
     - 99.2% / 98.2%
     - 99.2% / 98.2%
   * - top mutants, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - lane mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - planted faults caught
     - 11 of 12, then 12 of 12 at 3fbdd95
     - 13 of 13

The new check does not change the mutation figures: the top's survivor 7 sets the observation read valid
in every cycle out of reset, which the new read does not show, and the check catches the different fault
of a valid set during the reset (``capture_valid_reset``). Each survivor of both levels stands in the
testbench notes with its reason.

Not run: the shift mode with routed delays, the gate-level runs at TT and with on-chip variation in the
SDF, and runs from a random start state. The hand-off manifest names e6bfd93 as dirty, since ``make
clock-note`` had rewritten the clock tables in that checkout before the manifest was written.
