035: release 1.5, make signoff from a clean checkout
====================================================

Run 035 is ``make signoff THREADS=8 LANE_SIGNOFF_JOBS=6 TOP_SIGNOFF_JOBS=10 CHECK_THREADS=4`` in a fresh
clone of 7c3aa33 with an empty build folder, followed by ``make handoff`` and ``make clock-note`` on its
build. Against run 033 it lays out the lane status registers that clear with the core reset (98ed5b2, see
run record 034), and it adds the short core reset case to ``test=rst_core``, the planted fault
``lane_status_reset`` and the gate-level step ``bench-gate``, which runs ``test=rst_core`` on both routed
netlists. The lane's final DEF is bit for bit that of run 033 (MD5 25c8b0ac...) and the top's that of run
034 (d23b704c...). The whole run took 1 hour 23 minutes.

.. image:: 035-top-route.png
   :alt: Routed top of run 035

.. code-block:: text

   sign-off step lane-build passed in 2.7 min
   sign-off step top-build passed in 9.3 min
   sign-off step lane-signoff passed in 16.1 min   SIGNOFF PASS bsp_lane: 28 passed
   sign-off step top-signoff passed in 32.3 min    SIGNOFF PASS bsp_top: 30 passed
   sign-off step clocks-lane, clocks-top, check-floorplan-lane, check-floorplan-top, scan-sim-lane,
     scan-sim-top, reset-x, bench-gate (0.6 min), checks passed
   sign-off step switching-sim FAILED in 29.7 min
     SS: 0 model or port errors, 10 mux outputs with short pulses; core mux 416.2 ps, observation mux
         830.7 ps, lane muxes 408.0 to 409.1 ps in steady state, lane 6 400.3 ps
     FF: core mux 416.1 ps, observation mux 831.1 ps, lane muxes 414.9 to 415.1 ps, lane 6 407.5 ps
   handoff: PASS in 5.6 min   manifest: 25 files, 812.7 MB, commit clean

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Run 033 (release 1.4 repeated)
     - Run 035
   * - setup at SS, wide / narrow / shift
     - lane +20.6 / +139.3 / +236.7 ps, top +9.9 / +62.2 / +241.8 ps, flat +11.3 / +61.0 / +235.1 ps
     - lane as before, top +12.4 / +56.2 / +262.9 ps, flat +13.5 / +55.3 / +235.1 ps
   * - hold at FF, wide / narrow / shift
     - lane +10.8 ps, top +6.8 / +6.8 / +6.6 ps, flat +9.9 / +9.9 / +10.2 ps
     - lane +10.8 ps, top +8.9 / +10.0 / +7.4 ps, flat +10.3 in each
   * - clocks at SS
     - top sinks 311.2 to 345.2 ps wide, 314.9 to 348.9 ps narrow; core skew 96.4 ps (85.3 ps at FF);
       lane pins within 2.4 ps, slews within 6.3 ps
     - top sinks 324.8 to 346.3 ps wide, 328.0 to 349.5 ps narrow; core skew 85.7 ps (81.4 ps at FF);
       lane pins within 4.5 ps, slews within 8.0 ps (9.1 ps at FF)
   * - IR drop, lane + top
     - VDD 1.289%, VSS 1.678%
     - VDD 0.251% + 1.038% = 1.290%, VSS 0.251% + 1.369% = 1.621%
   * - coverage, top bench
     - 99.2% of lines, 98.2% of branches
     - 99.2% (1,580 of 1,592), 98.2% (589 of 600); lane 100% and 99.2%
   * - mutants
     - top 28 of 30, 17 of 20; lane 28 of 30, 19 of 20
     - top 29 of 30, 16 of 20; lane 28 of 30, 19 of 20
   * - power (estimate)
     - 270.8 mW, 20.01 mW a lane
     - 270.8 mW, 20.01 mW a lane
   * - cells, top
     - 40,429 synthesized, 49,827 placed
     - 40,523 synthesized, 50,040 placed
   * - SLVT share, top
     - 16.3%
     - 18.6%
   * - scan chains
     - lane 851 to 858, top 903 to 915
     - the same

The root delay chooser took BUFx6f and BUFx6f again, 1.4 ps short of its 2 ps spare on the limits, the
hold pads took 5 cells in two rounds, and no lane input came within 80% of its slew limit, so the slew pad
step placed none. The top's worst narrow-mode setup is ``lane_rst_n[1]`` to ``lane_valid[1]``, a path
through lane 1's output gate.

Surviving mutants
-----------------

The changed netlist gave the top's mutation check another draw. Its survivors:

.. code-block:: text

   top  survivor 7: rtl/top/bsp_capture_obs.sv:222: u_trainer.u_capture_obs.request stuck at 1 in 'if (!rst_n) begin' (valid_1)
   top  survivor 92 (control): rtl/top/bsp_nlms.sv:261: 'iterating && phase == 5'd0' stuck at 1 (shift_amount)
   top  survivor 95 (control): rtl/top/bsp_lane_port.sv:91: the value after 'if (!rst_n) begin' stuck at 0 (u_lane_port0.overflow)
   top  survivor 99 (control): rtl/top/bsp_lag_search.sv:162: clear stuck at 0 in '!rst_n || clear' (best_lag)
   top  survivor 101 (control): rtl/top/bsp_lag_search.sv:66: bit 1 of a constant inverted (lag_count)

Survivors 7, 92, 99 and 101 are listed in the testbench notes. Survivor 95 holds lane 0's overflow flag at
0 at the top, and it survived because the bench made only lane 5 overflow. ``test=rst_lane`` now stops
every lane's clock and checks every lane's overflow count, and runs every lane's clock fast and checks its
underflows (d91a50c), and ``make bench-faults`` plants both faults. Run 036 signs off this layout again
with that bench.

Not run
-------

The shift mode with routed delays, the gate-level runs at TT and with on-chip variation in the SDF, and
runs from a random start state, as listed in the specification's results.
