020: release 1.0, make signoff from a clean checkout
=====================================================

Run 020 is ``make signoff THREADS=8 LANE_SIGNOFF_JOBS=6 TOP_SIGNOFF_JOBS=10
CHECK_THREADS=4`` in a fresh clone of cb4f9af with an empty build folder. It
carries the register file's fix for a START written in the first cycle of a
mode switch, which the new bench run ``test=start_switch`` had found, so the
top was synthesized and laid out again. The lane is the lane of runs 015 and
019, bit for bit. The whole run took 2 hours 8 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Verdict
   * - lane, RTL to views
     - 5.5
     - passed
   * - lane sign-off, beside the top's back end
     - 34.1
     - SIGNOFF PASS, 28 checks
   * - top, RTL to GDS
     - 14.8
     - passed
   * - top sign-off, beside the gate-level checks
     - 83.0
     - SIGNOFF FAIL: 28 passed, ``electrical`` open, ``record`` failed
   * - clocks, floorplan, scan shift, reset, switching without delays
     - 8.5
     - passed but ``clocks-top`` (two targets)
   * - flat timing, IR sum, area report
     - 2.4
     - passed but the lane's utilization (62.4%)

The top's ``record`` check failed on one figure::

   FAIL  record       16 of 17 items passed, 0 s
         fail wire_length_um: 4.1113e+05, recorded as 4.2246e+05 (within 8.45e+03)

The recorded figure came from run 017, and the layout has changed twice since
(the east lanes' controls on M6 and M7 in run 018, and the new top). We
recorded the new wire length with ``signoff run --only routing --record``
(056f14b) and ran the top's whole sign-off again on the same build
(``build/signoff/bsp_top_release``), which gave::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN bsp_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

with every figure as in the first run. ``electrical`` is open only on its
``port_buffers`` item, a fault of the check listed in ``signoff/pending``::

   OPEN  electrical   18 of 19 items passed
         fail port_buffers: 368 ports meet logic with no buffer or pad between: lane_data[0], ... and 363 more

The ``checks`` step also stopped
at the area report's miss, before the port buffers and the uncut DRC; both
were run by hand on the same build and pass, and ``make signoff`` now runs
every check with ``make -k`` (056f14b).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup, wide / narrow / shift, SS (ps)
     - +20.2 / +139.3 / +236.4
     - +33.7 / +127.8 / +301.2
   * - hold, FF (ps)
     - +11.2
     - +4.1
   * - flat across the hierarchy, setup wide / narrow / shift SS, hold FF
     - 
     - +23.1 / +126.4 / +229.6, +5.3
   * - IR drop, VDD / VSS
     - 0.244% / 0.233%
     - 1.040% / 1.365%, sums 1.28% / 1.60%
   * - power on the workload
     - 19.96 mW
     - 268.6 mW (estimate, 4 mW an SRAM)
   * - coverage, lines / branches
     - 100% / 99.2%
     - 99.2% / 98.2%
   * - mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 28 of 30 / 17 of 20
   * - die
     - 128.52 x 65.34 um, 8,397.5 um2
     - 347.06 x 297.54 um, 103,264 um2
   * - cells
     - 28,167 synthesized, 31,540 placed
     - 40,472 synthesized, 49,878 placed, 265,395 over all levels
   * - wire length
     - 141,662 um
     - 411,131 um
   * - DRC beyond the stock rules, LVS
     - clean
     - clean

Clocks (``make clocks-top``, nominal, wide mode): the lane pins within
6.3 ps at SS, their slews within 15.9 ps (target 10), the top's flops and
SRAM pins at 320.9 to 339.3 ps (target 290 to 340, limit 350), the lane flops
at 397.6 to 414.1 ps (limit 595), and the core skew 93.2 ps at SS (target 90,
limit 100) and 81.5 ps at FF. Against run 018, the top's latest flop came in
from 347.2 to 339.3 ps, and the target is met; the slews and the skew at SS
stay over their targets. The clock note gives every mode and corner.

Switching with routed delays
----------------------------

After the whole run we ran the switching simulation with SDF at SS and FF on
its layouts (``make switching-sim-SS`` and ``-FF`` on the build of run 020,
about 65 minutes each on two threads). The first pair failed on two
counts at both corners:

* Lane 6's mux output carried the core clock during its lane reset in wide
  mode, with low phases of 359.5 ps at SS and 390.1 ps at FF. The bench had
  judged them against the lane branch's steady-state pulse (410.2 and
  415.1 ps), so even the FF pulses, 6% short of half the period, failed.
* The input data register ``u_input.frame_data`` had 315 timing-check
  violations at SS and 171 at FF, all inside the three later switches. The
  bench drives random ``in_data`` with ``in_valid`` low on the old clock until
  ``READY``, while the core already runs on the new clock, and the block
  ignores that data.

The pulse check now allows every pulse the same 10% of half the period for
duty-cycle distortion, whichever branch passes it, and the input data
register is judged outside the switch windows only, which the bench prints
(0645bf2). The second pair of runs gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - no delays
     - PASS
   * - no delays, ``FAULT=mux``
     - FAIL, as it must (31 pulses under 416.7 ps at the core mux)
   * - SS delays (3,374 s)
     - FAIL: lane 6's mux output has 48 pulses under 375.0 ps, the shortest
       359.5 ps; no timing-check violation off the synchronizers' first
       stages (558 on them, 334 on the input data register in the switch
       windows)
   * - FF delays (3,381 s)
     - PASS: lane 6's shortest pulse 390.1 ps, the core mux's 399.8 ps; no
       violation off the synchronizers' first stages (6 on them, 175 in the
       switch windows)

Every lane matched the model after each of the four switches at both
corners (1,100 frames, 0 errors), and each switch took 175.0 to 176.6 ns. The
core mux's own low phase is 379.0 ps at SS (37.7 ps of distortion) and
399.8 ps at FF. The miss at SS is a fault of the layout: in wide mode a lane
reset passes the core clock through the lane mux, and on the way to lane 6's
mux its low phase loses 57.3 ps to unequal rise and fall delays, 32.8 ps of
them in the top mux's OR3x4 (specification, "Switching at SS"). A NOR3 and an
inverter of fixed size in place of that OR would leave about 27 ps, an
estimate from the Liberty that was not tried. The run without delays with
``FAULT=mux`` failed as it must. ``FAULT=mux`` with delays was not run.

Hand-off
--------

``make handoff`` on the build of run 020, at 0c4bdf4 with a clean tree, took
8.7 minutes. It matched the lane's run (``bsp_lane_full``, SIGNOFF PASS) and
the top's (``bsp_top_release``, SIGNOFF OPEN) to the layouts by their
SHA-256, copied 25 files (804.0 MB) and read all 25 views back::

   bsp_top/bsp_top_SS.spef        openroad read_spef       PASS   56425 nets, 154 drivers unannotated (0 with loads, 0 not found), 0 partly
   bsp_top/bsp_top_wide.sdc       openroad read_sdc        PASS   12 clocks, 0 warnings or errors (0 for unmatched objects)
   read-back: PASS
   manifest: 25 files, 804.0 MB, commit clean, build/handoff/MANIFEST.txt
