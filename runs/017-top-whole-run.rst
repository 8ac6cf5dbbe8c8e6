017: the top on the redrawn lane, whole sign-off run
====================================================

Commit 7d16122 with the lane of run 015: a BUFx5 as the first root buffer of the top's tree, between the
two layouts of runs 015 and 016, and six BUFx2 behind each of the top's ten chain ends. The layout was
built and signed off from a second checkout of the same commit, with the lane's build and sign-off run
copied in. Die 347.06 x 297.54 um (103,264 um2, against the specification's 104,000).

Clock
-----

.. list-table::
   :header-rows: 1

   * - Nominal (ps)
     - Wide, SS
     - Wide, FF
     - Target
     - Limit
   * - lane pins
     - 4.7 apart
     - 5.0 apart
     - within 15
     -
   * - lane pin slews
     - 11.2 apart
     - 12.5 apart
     - within 10
     -
   * - top flops and SRAMs
     - 318.1 to 346.5
     - 179.2 to 202.2
     - 290 to 340 at SS
     - 350
   * - lane flops
     - 397.4 to 412.3
     - 249.3 to 265.4
     -
     - 595
   * - core skew (derated spread)
     - 94.2 (155.7)
     - 86.1 (120.4)
     - 90
     - 100

Narrow mode comes within a picosecond of these figures. Every limit of the specification holds. Three of
the targets don't: the slews at the lane pins, the skew at SS and the top's latest flops. The lane path is
the long one. The mux's output comes at about 100 ps, the two trunk buffers and 280 um of wire at the
default width add about 124 ps, and the lane's own tree 182 ps, against 70, 130 and 140 ps in the plan.

Sign-off
--------

The whole run (``--record``, -j 7) passes 27 checks: setup +38.0 ps wide, +130.3 ps narrow and
+300.2 ps shift at SS, hold +5.9 ps at FF (+23.5 ps at SS), DRC clean beyond the stock rules on 210 of the
die's 1,050 windows, LVS, crossings, equiv, rtl (with ``u_dft`` listed as retimed), clocks, constraints and
exceptions, the bench and the gate-level runs on the final netlist, mutants (28 of 30, 17 of 20), power
(268.1 mW on the workload), routing, the grid, the lane's level (run 015) and the outline goal
(103,264 um2). Two checks did not pass::

   OPEN  electrical   9 of 19 items passed
         fail slew/wide/SS: 2 pins over; worst u_lane4/ctl_mute 0.3103 ns (at most 0.2792), u_lane0/ctl_mute 0.2846 ns
         fail port_buffers: 368 ports meet logic with no buffer or pad between
   ERROR ir           1 of 2 items passed
         error drop/VSS: power.sources: ['M9', 17.28, 298.08] lies on no wire of VSS

The bump points in the configuration were still those of the old die, 302.94 um high, and one row of VSS
points lay beyond the new one. With the points written for 297.54 um (eefc6c6), ``--only ir`` on the same
layout passes: 1.093% on VDD at ``load_slew3579`` and 1.368% on VSS at an observation regfile, against
1.6%. The IR sum over both levels is then 1.34% on VDD and 1.60% on VSS against 2%. No whole run has been
made since.

``ctl_mute`` of the two east lanes of rows 0 and 2 comes from a port register at the strip's east edge
over about 150 um of plain channel. Repair worked from an estimate of that wire and left the slew 5 to
31 ps over the lane view's limit. ``port_buffers`` does not look inside the lane's view, where each of the
368 ports meets one buffer (``make port-buffers``). Both stand in the pending list. In run 008 the slew
misses were at ``test_mode`` (365 ps); it now reaches the east lanes at 84 to 112 ps.

Our own checks on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, three modes at SS and FF
     - PASS: setup +23.1 ps wide, +128.9 ps narrow at SS; hold +7.1 ps at FF (run 015: hold -35.4 ps at
       ``scan_out[1]``)
   * - scan shift, 58 chains, every clock running
     - PASS, 853 to 915 flops a chain
   * - four-state reset, wide and narrow
     - PASS
   * - switching simulation, wide, narrow, wide
     - PASS, 4 switches, 1,100 frames, no short pulse
   * - buffers behind the ports that join a lane pin
     - PASS, 368 ports
   * - floorplan and scan targets
     - PASS
   * - GCUT.AUX.1, M2.A.1, M3.A.1, M4.W.5 on the uncut GDS
     - PASS, both levels
   * - SLVT share, channels
     - PASS: 8.5% top, 11.2% lane; channels 7.81 to 7.99 um, no cells
   * - lane utilization
     - FAIL: 62.4% with taps counted, against 62%
   * - clock targets
     - FAIL: see above
