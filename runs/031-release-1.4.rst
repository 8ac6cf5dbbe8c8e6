031: release 1.4, make signoff from a clean checkout
====================================================

Run 031 is ``make signoff THREADS=8 LANE_SIGNOFF_JOBS=6 TOP_SIGNOFF_JOBS=10 CHECK_THREADS=4`` in a fresh
clone of a5e5f8e with an empty build folder, with the figures of run 030 recorded beforehand. The lane's
and the top's final DEF are bit for bit those of run 030 (MD5 of ``bsp_top.def`` eadd6afd...).

.. code-block:: text

   sign-off step lane-build passed in 2.0 min
   sign-off step top-build passed in 6.5 min
   sign-off step lane-signoff passed in 13.6 min   SIGNOFF PASS bsp_lane: 28 passed
   sign-off step top-signoff passed in 29.7 min    SIGNOFF PASS bsp_top: 30 passed
   sign-off step clocks-lane, clocks-top, check-floorplan-lane, check-floorplan-top, scan-sim-lane,
     scan-sim-top, reset-x, checks passed
   sign-off step switching-sim FAILED in 23.5 min
     SS: 0 model or port errors, 10 mux outputs with short pulses; core mux 416.3 ps, observation mux
         828.1 ps, lane muxes 408.0 to 409.2 ps in steady state, lane 6 400.4 ps
     FF: core mux 416.0 ps, observation mux 830.0 ps, lane muxes 414.9 to 415.1 ps, lane 6 407.6 ps

Timing is that of run 030: setup +9.9 / +62.2 / +241.8 ps at the top and +20.6 / +139.3 / +236.7 ps in
the lane at SS, hold +6.6 ps (top) and +10.8 ps (lane) at FF. Power 270.75 mW (an estimate). Coverage,
mutants, DRC, LVS, IR, gate-level bench runs on both final netlists, with the new cases of the mended
faults, all pass. The switching miss stands in ``signoff/pending``. ``.ci/run`` on a clean clone of
acb3853 passed 8 of 8 steps in 8.8 minutes. Not run: ``make handoff``.
