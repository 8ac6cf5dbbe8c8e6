026: release 1.3, make signoff from a clean checkout
====================================================

Run 026 is ``make signoff THREADS=8 LANE_SIGNOFF_JOBS=6 TOP_SIGNOFF_JOBS=10 CHECK_THREADS=4`` in a fresh
clone of 0885714 with an empty build folder, started at 20:40 with the figures of run 025 recorded
beforehand. It is the first whole run with the port buffer rows, the spare gates, the hold pads after the
root delay and the clock check that fails on limits alone.

.. image:: 026-top-route.png
   :alt: Routed top of run 026

Verdicts
--------

.. code-block:: text

   sign-off step lane-build passed in 4.3 min
   sign-off step top-build passed in 13.8 min
   sign-off step lane-signoff passed in 23.6 min      SIGNOFF PASS bsp_lane: 28 passed
   sign-off step top-signoff FAILED in 52.8 min       SIGNOFF FAIL bsp_top: 29 passed; failed: slack
     fail hold/shift/FF: -0.000724 ns (at least 0), scan_in[0] to
       u_polyphase.g_branch[4].g_part[1].saved[1][4]$_DFF_P_/SI; 1 of 19287 endpoints miss
   PASS  record       17 of 17 items passed

The lane's layout is that of runs 022 and 023 bit for bit. The top fails one item of one check: hold at FF
in shift mode, by 0.7 ps, on the path from ``scan_in[0]`` through its port buffer to the first flop of a
chain. Every other check passes, ``port_buffers`` included, and so does ``record``, on the figures taken
from run 025, although run 025's build had kept a placement made before ``SLEW_MARGIN`` reached the
placement repair through ``config.mk`` (its floorplan stamp did not list ``backend.mk``). The clean build
therefore placed the top anew and chose BUFx4 and BUFx6f at the root; the figures moved by less than
``record``'s 2%.

.. list-table:: Sign-off timing of the top, ps
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - wide
     - +12.6
     - +0.5
   * - narrow
     - +82.0
     - +2.1
   * - shift
     - +304.9
     - -0.7

The flow's own extraction had given hold +3.0 ps at FF after the pads, so sign-off's derates take about
4 ps more on these short paths. Fix (c3e295f, 4321da3): the hold pads aim at 8 ps in up to six rounds.
Run 027 shows what that does on this layout.

Other figures of the top: 269.8 mW (an estimate, with 4 mW for each active SRAM and the lanes' 19.89 mW
each), wire 434,598 um, 49,998 placed cells, 0 router violations, IR drop 1.46% (10.2 mV), coverage 99.2%
of lines and 98.2% of branches, mutants 28 of 30 and 17 of 20 in control logic, DRC clean beyond the stock
markers, LVS clean. The root delay pair gave core skew 98.3 ps and the top's sinks up to 348.6 ps in narrow
mode on the flow's extraction, inside the limits by 1.7 and 1.4 ps.

Own checks
----------

.. code-block:: text

   sign-off step clocks-top passed        top 345.0 / 349.1 ps (350), skew 97.9 ps SS, 87.8 ps FF (100)
   sign-off step check-floorplan-top passed   0 cells between the lanes
   sign-off step scan-sim-top passed      58 chains of 853 to 915 flops
   sign-off step reset-x passed
   sign-off step checks passed            flat timing +13.4 / +81.3 / +230.2 ps setup SS, +6.0 ps hold FF
                                          IR sum 1.275% VDD, 1.709% VSS; area: top SLVT 16.7%,
                                          480 spare cells and ties, 39.4 um2; uncut DRC clean
   sign-off step switching-sim passed in 39.5 min
     SS: core mux distortion 0.1 ps, lane muxes 7.5 to 8.5 ps, lane 6 shortest low 401.1 ps (floor 375.0)
     FF: core mux 0.7 ps, lane muxes 1.6 to 1.7 ps, lane 6 shortest low 407.4 ps

The clock check passes every limit and reports the targets and aims as missed but for the pins' match and
the output domain's skew. The timing checks of the switching runs, which are reported only, counted 4,594
at SS and 2,733 at FF (6,060 and 2,569 in run 023); they were not sorted by cause in this run. The whole
run took 2 hours 5 minutes. Not run: the hand-off views (``make handoff``), which were last read back on
run 023's layouts.
