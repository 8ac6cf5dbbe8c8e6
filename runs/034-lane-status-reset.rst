034: the lane status registers cleared by the core reset, top laid out again
============================================================================

A core reset pulse that holds no rising core clock edge left ``LANE_DROP`` at 1 on every lane, where the
interface says that a pulse of any width resets its domain fully. The lane's output side goes into reset
at the pulse's fall, so ``write_ready`` falls at once, while the lane's core side takes its reset from a
register of its ``core_rst_n`` pin and still runs at the first core edge. At that edge the FIFO flags the
sample in its input register as dropped. The three event registers at each lane's pins in
``bsp_lane_port`` had no reset and passed the flag on at the second edge, when the top's reset
synchronizer lets go, and the event counters counted it at the third. A pulse that holds an edge keeps the
counters in reset until the third edge, so only pulses without an edge showed it.

98ed5b2 clears ``overflow``, ``underflow`` and ``dropped`` at the lane's pins while the core reset is
asserted. The lane's RTL is unchanged. The bench case (``test=rst_core``, five pulses shorter than a core
period in each mode, in full traffic) and the planted fault ``lane_status_reset`` came after this run
(7c3aa33).

Run 034 is ``make signoff THREADS=8 LANE_SIGNOFF_JOBS=6 TOP_SIGNOFF_JOBS=10 CHECK_THREADS=4`` in a clone of
98ed5b2 whose build folder was a copy of run 033's, so that the lane's stages, whose inputs had not
changed, were taken as built by their content stamps, and the top was synthesized and laid out again. It
was made to see the new top's layout before a release run, and run 035 repeats it from an empty folder.

.. code-block:: text

   sign-off step lane-build passed in 0.3 min
   sign-off step top-build passed in 9.2 min
   sign-off step lane-signoff passed in 16.4 min   SIGNOFF PASS bsp_lane: 28 passed
   sign-off step top-signoff passed in 31.8 min    SIGNOFF PASS bsp_top: 30 passed
   sign-off step clocks-lane, clocks-top, check-floorplan-lane, check-floorplan-top, scan-sim-lane,
     scan-sim-top, reset-x, checks passed
   sign-off step switching-sim FAILED in 28.5 min, on duty-cycle distortion alone as in run 033
   root delay ECO: chosen BUFx6f BUFx6f (was BUFx5 BUFx6f), over the limits 1.4 ps, over the aims 9.4 ps
   hold pad ECO: 5 pads, 0 endpoints under 0 ps of hold after

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Run 033 (e6bfd93)
     - Run 034 (98ed5b2)
   * - top setup at SS, wide / narrow / shift
     - +9.9 / +62.2 / +241.8 ps
     - +12.4 / +56.2 / +262.9 ps
   * - top hold at FF, wide / narrow / shift
     - +6.8 / +6.8 / +6.6 ps
     - +8.9 / +10.0 / +7.4 ps
   * - flat setup at SS, wide / narrow / shift
     - +11.3 / +61.0 / +235.1 ps
     - +13.5 / +55.3 / +235.1 ps
   * - top cells, synthesized
     - 40,429
     - 40,523
   * - core skew at SS, top's latest sink narrow
     - 96.5 ps, 348.9 ps
     - 85.8 ps, 349.5 ps
   * - IR sum, VDD / VSS
     - 1.289% / 1.678%
     - 1.290% / 1.621%

The lane's final DEF is bit for bit that of run 033. The top's worst narrow-mode setup is now
``lane_rst_n[1]`` to ``lane_valid[1]`` (+56.2 ps), a path through lane 1's output gate that the change
does not touch. The top's mutation check drew other mutants on the changed netlist, and one of them, the
overflow register at lane 0's pins held at 0, survived: the bench made only lane 5 overflow. Run 036
records the bench that shows it.

The bench's ``test=rst_core`` with the new case, run on this run's routed netlists in the four-state
simulator, passed in 99 s, and on run 033's netlists failed with every ``LANE_DROP`` at 1 after each
short pulse (96 errors).
