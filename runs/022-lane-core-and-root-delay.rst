022: the lane's core inside the same die, and the top's tree delay
==================================================================

Run 022 is ``make signoff THREADS=8 LANE_SIGNOFF_JOBS=6 TOP_SIGNOFF_JOBS=10 CHECK_THREADS=4`` from a clean
checkout of 5ba5d46, on a new machine of the same kind. Against run 021 it changes two things:

* 1e6b370: the lane's core sits 0.81 um inside the die in place of 1.08 um, in the same outline of
  128.52 x 65.34 um (236 rows of 2,350 sites, 126.90 x 63.72 um), with the power straps where they stood.
  The outline was sized for run 007's cells at 62% without the well taps, and the routed lanes of runs 020
  and 021 filled 62.4% of the core with them.
* 5ba5d46: the three mode-switching simulations run side by side.

The lane
--------

Built before the run from the same files, the lane came out bit for bit as in the run (DEF and Liberty).
Its whole sign-off passes, 28 checks, in 24.1 minutes::

   PASS  slack        75 of 75 items passed, 387 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bsp_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... die_area_um2=8397.5 core_area_um2=8086.1 cell_area_um2=4935.6 wire_length_um=1.4096e+05
            power_mw=19.894 period_ns=0.8333 setup_slack_ns=0.022785 hold_slack_ns=0.011578 ...

.. list-table::
   :header-rows: 1

   * - Lane
     - Run 021
     - Run 022
   * - core
     - 126.36 x 63.18 um, 7,983 um2
     - 126.90 x 63.72 um, 8,086 um2
   * - utilization with taps (area report)
     - 62.4%, FAIL against 62%
     - 61.4%, PASS
   * - setup wide at SS / hold at FF
     - +20.2 / +11.2 ps
     - +22.8 / +11.6 ps
   * - wire length
     - 141,662 um
     - 140,960 um
   * - power on the workload
     - 19.95 mW
     - 19.89 mW

The top
-------

The lane's new views and pin places gave the top another placement and tree. Its sinks came out 14.5 ps
earlier than in run 021 behind the same two root delay buffers (BUFx5, BUFx6f), while the lanes' flops
came 7 ps earlier, and two limits broke. ``make clocks-top``::

   clocks final FAIL: wide slow: core skew 101.8 ps, target 90 ps, limit 100 ps
   clocks final PASS: wide slow: top flops and SRAMs 308.5 to 328.7 ps, target 290 to 340 ps, limit 350 ps
   clocks final FAIL: narrow slow: core skew 101.7 ps, target 90 ps, limit 100 ps

and sign-off's ``slack``::

   FAIL  slack        81 of 84 items passed, 421 s
         fail hold/wide/FF: -0.00247 ns (at least 0), u_lane_port7.tap_data[4]$_DFF_P_/QN to u_lane7/tap_data[4];
              9 of 19267 endpoints miss, by 0.01131 ns in all

(the same in narrow and shift). The failing paths start at a port register of the top and end at a lane's
input pin, whose view holds the lane's own clock insertion: the top launches early against a lane that
captures late. The flow's hold repair, which keeps 15 ps, judged them on the global route's wire
estimate, where the top's sinks stood at 317.1 to 346.3 ps; the extraction after routing moved them 8 to
18 ps earlier. On the flow's own extraction of the routed layout these ports miss by up to 6.8 ps at FF
(the report listed 50 endpoints under 0 ps, its cap).

Cause and fix
-------------

The two root delay buffers were sized once (runs 015 to 017) for the draw of that time, and the top's tree
moves by up to 15 ps from one placement to the next, so fixed sizes cannot hold the top between the lanes'
flops, the skew limit and the insertion limit. Their sizes are now chosen on the routed layout
(65899b7, ``flow/bsp_top/root_delay_eco.tcl``, behind the core mux's ECO in the hook after detailed
routing): the hook extracts the layout as the final report does, tries 24 pairs of sizes in place, judges
each in wide and narrow mode at SS and FF against the limits (skew 100 ps, insertion 350 ps, setup and hold
at 0, each with 1 ps to spare) and then against the targets (skew 90 ps, insertion 340 ps), and routes the
three nets of the two buffers again. On run 022's routed database (flow's extraction, ps)::

   pair            skew SS  top SS wide    top SS narrow  hold   over limits  over targets
   BUFx5  BUFx6f   101.8    308.4-328.7    311.6-331.8    -6.8   7.8          11.8   (in place)
   BUFx5  BUFx5     92.9    317.3-338.0    320.4-341.1    -2.4   3.4           2.9
   BUFx4  BUFx5     89.2    320.9-341.6    324.1-344.8    -0.4   1.4           4.8
   BUFx5  BUFx4     85.1    325.1-346.4    328.2-349.6    +1.3   0.6           9.6   (chosen)
   BUFx4  BUFx4     81.4    328.7-350.0    331.8-353.1    +3.3   4.1          13.1

After the three nets were routed again and the layout extracted anew: core skew 85.1 ps at SS and 78.3 ps
at FF, top sinks 325.2 to 346.5 ps in wide and 328.3 to 349.6 ps in narrow mode, lane flops up to
410.2 ps, hold +1.32 ps and setup +35.8 ps. Hold on these ports binds: any pair that holds them at 0 puts
the top's latest sinks past the 340 ps target, since the top's tree spreads over 21 ps.

How far the run went
--------------------

The run was stopped while the top's sign-off ran its DRC, once the fix was written, so that run 023 could
take its place. By then the top had passed 24 checks (among them equiv, lvs, ir, rtl, gatesim, clocks,
power and mutants), ``electrical`` was open on the ``port_buffers`` item alone (368 ports, the fault of the
check, with version 1.6d on this new layout too) and ``slack`` had failed as above; drc, goals and record
were not reached. Our own gate-level checks had passed (scan shift on both levels, four-state reset,
floorplan checks of both levels, the lane's clock report). Not run on this layout: flat timing, IR sum,
area report on the top, port buffers, uncut DRC and the switching simulations.
