029: the mended RTL laid out, make signoff from a clean checkout
===============================================================

Run 029 is ``make signoff THREADS=8 LANE_SIGNOFF_JOBS=6 TOP_SIGNOFF_JOBS=10 CHECK_THREADS=4`` in a fresh
clone of 4cc3164 with an empty build folder. It is the first layout of the RTL with the lane FIFO's
synchronizers cleared by their own side's reset, the three STATUS bits in step, and reg_ack a cycle behind
reg_rdata (7220f09), of the SDC's 600 ps bound on reg_rdata, of the clock check and root delay chooser that
read the lane's nominal earliest and latest flop (f46190b), and of the switching runs judged against half
the faster input's period with no allowance (4cc3164). The whole run took 1 hour 21 minutes.

.. image:: 029-top-route.png
   :alt: Routed top of run 029

Verdicts
--------

.. code-block:: text

   sign-off step lane-build passed in 3.1 min
   sign-off step top-build passed in 10.1 min
   sign-off step lane-signoff passed in 19.0 min   SIGNOFF PASS bsp_lane: 28 passed
   sign-off step top-signoff FAILED in 32.3 min    SIGNOFF FAIL bsp_top: 28 passed; failed: electrical, record
     fail slew/wide/SS: 1 pins over; worst u_lane4/ctl_bypass 0.3557 ns (at most 0.3091)
     fail exceptions: 24, recorded as 23 (within 0.02)
     fail max_delays_ns: 6.1415, recorded as 5.5415 (within 0.111)
   sign-off step check-floorplan-lane FAILED       chain 2 has 440 flops from scan_in[2] to out_data[31]
   sign-off step switching-sim FAILED in 24.9 min  10 mux outputs with short pulses, at SS and at FF

Three causes, each mended in the scripts for the next run:

* ``electrical``: lane 4's ``ctl_bypass`` ran 234 um from a BUFx5 of the repair at the strip's south end
  to the lane's west pin. The flow's own extraction gave it 306.3 ps after the detailed route, past the 20%
  of the 309.1 ps limit that the repair on the global route keeps in hand, and sign-off 355.7 ps. The route
  step now ends with slew pads (``flow/bsp_top/slew_pad_eco.tcl``, 4fad834), run 030.
* ``record``: the new ``set_max_delay`` on ``reg_rdata`` adds an exception and 600 ps of maximum delay.
  Expected, and recorded from run 030.
* ``check-floorplan-lane``: the stitch put two ``out_data`` flops in mid-chain, whose QN drives the port
  and, through a buffer, the next flop's SI. Our chain tracer returned the port before it looked behind the
  buffer. The scan shift simulation passed on the same netlist. The tracer now ends a chain at a port only
  where no scan input follows (6fd4da3), and the same placement then gives six chains of 851 to 858 flops.

Timing and clocks
-----------------

.. list-table:: Sign-off timing, ps
   :header-rows: 1

   * - Level
     - Setup at SS, wide / narrow / shift
     - Hold at FF, wide / narrow / shift
   * - bsp_lane
     - +20.6 / +139.3 / +236.7
     - +10.8 / +10.8 / +10.8
   * - bsp_top
     - +9.9 / +62.2 / +241.8
     - +6.8 / +6.8 / +6.7

The top's worst setup in wide mode is the west lanes' output port (``u_lane1/out_data[12]`` to
``lane_data[44]``, +9.9 ps, +12.6 ps in run 026). In shift mode the worst output is ``reg_rdata[9]``
against its new 600 ps bound (+241.8 ps), so the read data settles about 360 ps after its flops' clock at
SS, a core cycle before ``reg_ack`` rises. Flat timing across the hierarchy gives setup +11.3, +61.0 and
+235.1 ps at SS and hold +9.9 ps at FF.

With the lane's own nominal latest flop in place of the mean plus half the spread, the root delay chooser
found no pair inside its 2 ps spare on both limits and took BUFx6f and BUFx6f, 0.7 ps over that spare.
``make clocks-top`` passes every limit: the top's sinks reach 345.2 ps in wide and 348.9 ps in narrow mode
at SS (350), the core skew is 96.4 ps at SS and 85.3 ps at FF (100), the lane flops end at 407.6 ps (595).
The lane's layout moved with its RTL: its flops now lie 389.3 to 407.6 ps behind the top's pin (399.4 to
420.0 ps in run 026), its core domain spreads over 15.9 ps, and the lane pins' slews now match within
6.3 ps, inside the 10 ps target for the first time. The hold pads took 8 cells in two rounds.

Switching
---------

Without delays every mux output passes. With delays no model or port error and no timing-check violation
off the synchronizers' first stages was found (514 on first stages at SS, 726 on the input data register
inside the switch windows at FF), but every mux output now fails on its steady-state duty-cycle
distortion, since no allowance is left:

.. list-table:: Shortest pulse, ps
   :header-rows: 1

   * - Mux output
     - Limit
     - SS, steady state
     - FF, steady state
   * - core mux
     - 416.7
     - 416.3
     - 416.0
   * - observation mux
     - 833.3
     - 828.1
     - 830.0
   * - lane muxes
     - 416.7
     - 408.0 to 409.2
     - 414.9 to 415.1
   * - lane 6 while its reset passes the core clock
     - 416.7
     - 400.4
     - 407.6

These stand in ``signoff/pending`` as ``switching-sim-SS`` and ``switching-sim-FF``.

Own checks that passed: clocks-lane, clocks-top, check-floorplan-top, scan-sim-lane, scan-sim-top (58
chains), reset-x, flat timing, IR sum (1.289% VDD, 1.678% VSS), the area report (lane 61.4%, SLVT 13.8%
lane and 16.3% top, channels 7.81 to 7.99 um plain) and the uncut DRC rules. The bench runs were those of
4cc3164, without the new cases of the mended faults.
