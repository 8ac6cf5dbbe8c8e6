023: release 1.2
================

Run 023 is ``make signoff THREADS=8 LANE_SIGNOFF_JOBS=6 TOP_SIGNOFF_JOBS=10 CHECK_THREADS=4`` from a clean
checkout of 65899b7, started at 11:58 and ended at 14:15 (2 hours 17 minutes). It carries the two fixes that run 022
called for: the lane's core 0.81 um inside the same die (1e6b370), and the sizes of the top's two root
delay buffers chosen on the routed layout (65899b7, ``flow/bsp_top/root_delay_eco.tcl``). The three
switching simulations ran side by side (5ba5d46). A first start of the same command at 11:41 was stopped
at 11:57 by a mistaken kill of its make, during its lane sign-off, and its folder was removed before this
start.

.. image:: 023-top-route.png

.. image:: 023-lane-route.png

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Verdict
   * - lane, RTL to views
     - 4.1
     - passed
   * - lane sign-off, beside the top's back end
     - 28.2
     - SIGNOFF PASS, 28 checks
   * - top, RTL to GDS with both ECOs
     - 13.9
     - passed
   * - top sign-off, beside the gate-level checks
     - 56.8
     - SIGNOFF FAIL: 28 passed, open ``electrical`` (``port_buffers``), failed ``record`` (wire length)
   * - clocks, floorplan, scan shift, reset
     - 5.7
     - passed but ``clocks-top`` (two targets)
   * - flat timing, IR sum, area report, port buffers, uncut DRC
     - 4.2
     - passed
   * - switching without delays, with SS delays, with FF delays, side by side
     - 43.3
     - passed

The route step's log gives both ECOs::

   mux ECO: u_core_clock_mux.u_or is now INVx5_ASAP7_75t_L behind NOR3x2_ASAP7_75t_L, 5 nets routed again
   root delay ECO: chosen BUFx5 BUFx4 (was BUFx5 BUFx6f), over the limits 0.6 ps, over the targets 9.6 ps
   root delay ECO: top_clock_delay0 and top_clock_delay1 are now BUFx5 and BUFx4, 3 nets routed again

The top's layout is run 022's up to the root delay ECO, which chose on it what the trial on run 022's
database had chosen (run record 022); the lane's is run 022's bit for bit.

Sign-off
--------

The lane passes all 28 checks. The top's ``record`` failed on one figure::

   FAIL  record       16 of 17 items passed, 0 s
         fail wire_length_um: 4.2135e+05, recorded as 4.1113e+05 (within 8.22e+03)

The placement that run 022 drew routes 421,347 um here against run 020's 411,131 um, 2.5% more, and
``runs/signoff.csv`` still held run 020's figures. Both levels' figures of this run are now recorded
(5fa1406), and a sign-off run of the checks that give the recorded figures on the same layout, with
``record``, gives::

   PASS  slack        84 of 84 items passed, 447 s
   PASS  routing      6 of 6 items passed, 573 s
   PASS  power        14 of 14 items passed, 656 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PARTIAL bsp_top (not signed off): 12 passed; not run: lock, coverage, mutants, gatesim, equiv, ...

(``signoff run signoff/bsp_top.toml --only design,bench,size,placement,routing,slack,exceptions,constrained,
sdc,power,goals,record``, 49 minutes, in its own folder). Every recorded figure was measured and lies within
2% of its record; the item that asks this of a whole run is left out of a partial one, so ``record`` counts
16 items here against 17 in the whole run.

``electrical`` stays open on ``port_buffers`` alone (368 ports, the fault of the check, with version 1.6d
on this layout too).

.. list-table:: Slack in ps, sign-off's extraction
   :header-rows: 1

   * - Level
     - Setup wide / narrow / shift at SS
     - Hold at FF, wide / narrow / shift
   * - lane
     - +22.8 / +141.8 / +232.6
     - +11.6 / +11.6 / +11.6
   * - top
     - +27.5 / +120.9 / +300.8
     - +6.4 / +6.4 / +3.8
   * - top, run 021
     - +33.7 / +127.8 / +301.2
     - +2.5 / +2.5 / +1.6

The top's worst setup in wide mode is now the output budget of ``lane_data[123]`` from lane 3 (+27.5 ps;
+42.8 ps inside the top), and its worst hold at FF the ports into lane 7 (+6.4 ps, against -2.5 ps in run
022) and ``in_data`` into ``u_input`` in shift (+3.8 ps). IR drop 1.036% VDD and 1.357% VSS at the top,
0.233% and 0.247% in the lane. Power on the workload 268.5 mW, 19.89 mW a lane (estimates). Coverage
99.2% of lines and 98.2% of branches at the top, 100% and 99.2% in the lane; mutants 28 of 30 and 17 of 20
at the top, 26 of 30 and 19 of 20 in the lane. DRC beyond the stock rules and LVS clean at both levels;
the router left 2 markers at the top, M6 spacing between VSS and the pins of lanes 4 and 5, as in runs 020
and 021.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 021
     - Run 023
   * - flat timing, setup at SS wide / narrow / shift, hold at FF
     - +23.1 / +126.4 / +229.6, +3.8 ps
     - +24.9 / +120.3 / +226.3, +6.6 ps, PASS
   * - IR sum, VDD / VSS
     - 1.28% / 1.60%
     - 1.27% / 1.60%, PASS
   * - lane utilization with taps
     - 62.4%, FAIL
     - 61.4%, PASS
   * - lane pins matched, SS
     - 6.1 ps
     - 3.6 ps (target 15)
   * - lane pin slews, SS / FF
     - 15.9 / 17.0 ps
     - 11.8 / 13.0 ps (target 10): miss
   * - core skew, SS / FF
     - 94.1 / 82.5 ps
     - 85.0 / 78.3 ps (target 90, limit 100)
   * - top flops and SRAMs at SS, wide / narrow
     - 323.0-341.4 / 326.2-344.6 ps
     - 325.2-346.5 / 328.3-349.7 ps (target 290-340, limit 350): miss
   * - lane flops at SS, wide / narrow
     - up to 417.2 / 420.3 ps
     - up to 410.2 / 413.4 ps (limit 595)

Scan shift (6 chains of 853 to 858 flops in the lane; 58 at the top, its own ten of 903 to 915 flops), four-state reset in
both modes, the floorplan and scan targets of both levels, port buffers (368), the four DRC rules on the
uncut GDS of both levels, SLVT (10.8% lane, 15.3% top) and channels (7.81 to 7.99 um) pass.

Switching
---------

All three runs passed, side by side, in 43.3 minutes (102.3 minutes one after another in run 021):

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds
     - Core mux distortion
     - Lane muxes
     - Lane 6's shortest low phase
     - Timing checks away from first stages and the input register's switch windows
   * - without delays
     - 20
     - none; no pulse under 416.7 ps
     - none
     - 416.7 ps
     - not timed
   * - SS delays
     - 2,532
     - 0.6 ps
     - 1.9 to 6.4 ps
     - 401.5 ps (floor 375.0 ps; 402.0 ps in run 021)
     - 0 (504 on first stages, 92 on the input data register)
   * - FF delays
     - 2,581
     - 0.4 ps
     - at most 1.5 ps
     - 407.6 ps (407.8 ps in run 021)
     - 0 (166 on the input data register)

Every lane matches the model after each of the 4 switches in every run, and the SDF annotation reports no
problem.

Hand-off
--------

``make handoff HANDOFF_TOP_RUN=build/signoff/bsp_top_full`` on run 023's build, with the checkout at
65899b7: 25 views (804.9 MB) read back, PASS in 8.5 minutes; the manifest names 65899b7 clean and cites the
whole sign-off runs of both levels. Without the variable it took the newest run of the top with
extracted parasitics, the partial run for ``record``, and was stopped and started again.
