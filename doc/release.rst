==========================
Dronero-BSP release 1.5
==========================

Release 1.5 is the design at commit 7c3aa33, built and signed off by run 035:
``make signoff THREADS=8 LANE_SIGNOFF_JOBS=6 TOP_SIGNOFF_JOBS=10
CHECK_THREADS=4`` in a fresh clone with an empty build folder, which ran every
step of the sign-off, our own checks and the switching simulation without
delays and with SS and FF delays. Run 036 ran the sign-off command of both
levels again on the same layout at 7f56399, whose bench makes every lane's
FIFO overflow and underflow, and its bench, coverage and mutant figures are
given below.

Against release 1.4 it changes the RTL of the top and lays the top out again:

* The registers of each lane's ``sts_overflow``, ``sts_underflow`` and
  ``sts_dropped`` at the top clear with the core reset. At the first core
  edge of a core reset the lane's output side is already in reset and its
  core side not yet, so the lane can flag a drop for the sample in its FIFO's
  input register. A core reset pulse that held no rising core clock edge left
  ``LANE_DROP`` at 1 on every lane, and now leaves it at 0.

``test=rst_core`` gives core reset pulses shorter than a core period at five
offsets in each mode, in full traffic, and reads every ``LANE_COUNT`` and
``LANE_DROP``. It fails on the RTL of release 1.4 and on that release's routed
netlists (every ``LANE_DROP`` at 1 after each pulse) and passes on the mended
RTL and on both final netlists. ``make signoff`` runs it on the routed
netlists as the step ``bench-gate``. The lane's layout is that of release
1.4, bit for bit.

Sign-off
========

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Verdict
     - Checks
   * - ``bsp_lane``
     - SIGNOFF PASS (runs 035 and 036)
     - 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
       faults
   * - ``bsp_top``
     - SIGNOFF PASS (runs 035 and 036)
     - 30 passed, ``record``, ``levels`` and ``electrical`` (``port_buffers``)
       included; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Timing at SS (setup) and FF (hold), ps, run 035
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Wide
     - Narrow
     - Shift
   * - lane, setup
     - +20.6
     - +139.3
     - +236.7
   * - lane, hold
     - +10.8
     - +10.8
     - +10.8
   * - top, setup
     - +12.4
     - +56.2
     - +262.9
   * - top, hold
     - +8.9
     - +10.0
     - +7.4
   * - flat, setup
     - +13.5
     - +55.3
     - +235.1
   * - flat, hold
     - +10.3
     - +10.3
     - +10.3

Both levels pass DRC beyond the stock rules and LVS, crossings, equivalence
with the RTL, the bench and the gate-level runs of the bench on the final
netlists, coverage (top 99.2% of lines, 98.2% of branches, lane 100% and
99.2%), mutants (run 036: top 29 of 30 and 17 of 20, lane 28 of 30 and 19 of 20), IR drop (1.29% VDD and 1.62% VSS over both
levels against 2%), routing layers and the outline goals (8,397.5 and
103,986.7 um2). Power on the workload is 270.8 mW, an estimate that counts
4 mW for each active SRAM. The top's worst setup in wide mode is a west lane's
output data through the top's port buffer (+12.4 ps), in narrow mode
``lane_rst_n[1]`` to ``lane_valid[1]`` through lane 1's output gate
(+56.2 ps), and in shift mode ``reg_rdata`` against its 600 ps bound
(+262.9 ps).

Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result in run 035
   * - flat timing, all modes at SS and FF
     - pass
   * - IR sum
     - pass, 1.29% VDD and 1.62% VSS
   * - clock insertion and skew (``clocks-top``)
     - pass: top flops and SRAMs up to 346.3 ps wide and 349.5 ps narrow
       (350), core skew 85.7 ps at SS and 81.4 ps at FF (100), lane flops up
       to 413.8 ps (595), lane domains within 18.6 ps (80); targets met for
       the lane pins' match (4.5 ps) and slews (8.0 ps) and the output
       domain's skew
   * - area, channels, SLVT (``area-report``)
     - pass: lane utilization 61.4%, channels 7.81 to 7.99 um and plain,
       SLVT 13.8% and 18.6%, 480 spare cells and ties (39.4 um2) counted apart
   * - uncut DRC
     - pass
   * - floorplan and scan targets, both levels
     - pass
   * - scan shift, both levels
     - pass, 58 chains
   * - four-state reset, wide and narrow
     - pass
   * - ``test=rst_core`` on both routed netlists (``bench-gate``)
     - pass, and again with the bench of 7f56399 (run 036)
   * - mode switching without delays
     - pass
   * - mode switching with SS and FF delays
     - fail, on duty-cycle distortion alone (no model or port error):
       shortest steady-state pulses at SS 416.2 ps at the core mux, 830.7 ps
       at the observation mux, 408.0 to 409.1 ps at the lane muxes, and
       400.3 ps at lane 6 while its reset passes the core clock, against
       416.7 and 833.3 ps (at FF 416.1, 831.1, 414.9 to 415.1 and 407.5 ps)
   * - planted faults of the bench's checks (``bench-faults``)
     - 16 of 16 caught, at e413cc0
   * - hand-off views and their read-back
     - pass, 25 views (812.7 MB) read back, 5.6 minutes

Pending
=======

At release, ``signoff/pending`` listed the switching simulation with SS and
FF delays (``switching-sim-SS``, ``switching-sim-FF``), with the figures
above. Every clock path shortens one phase of its pulses by the difference
of its rise and fall delays, and no static timing check bounds that. The
requirement's figure is not met at any mux output, and the miss is open.

The clock note gives insertion and skew for every mode and corner, and the
integration notes what an integrator needs. No tag is made, since this
repository has no remote to push it to; this note names the commit.

Release 1.4
===========
Release 1.4 is the design at commit a5e5f8e, built and signed off by run 031:
``make signoff THREADS=8 LANE_SIGNOFF_JOBS=6 TOP_SIGNOFF_JOBS=10
CHECK_THREADS=4`` in a fresh clone with an empty build folder, which ran every
step of the sign-off, our own checks and the switching simulation without
delays and with SS and FF delays. The figures that ``record`` reads were
taken beforehand from a build of the same scripts (run 030). On a new
machine of the same kind, run 032 made the same command from a clean
checkout of b18eac8, whose commits since a5e5f8e change only documents, and
run 033 from one of e6bfd93, which adds a bench case (a ``CAP_DATA`` read
held through a short core reset) and the planted fault that it catches. Both
gave the same verdicts, the top's database bit for bit and every recorded
figure of the lane unchanged, and the figures below are read from run 033.

Against release 1.3 it changes the RTL and adds one step to the top's layout:

* The lane FIFO's copies of the other side's pointer, and of the underflow
  toggle, are cleared by their own side's reset, so a lane reset shorter than
  a core period no longer restarts the lane on stale words.
* STATUS shows TRAIN_DONE and TRAIN_ABORTED in the read that first shows
  TRAIN_BUSY low, READY in the read that first shows RELOAD_BUSY low at the
  end of a reload, and RELOAD_BUSY without a gap between a reload or a switch
  and the RELOAD that it held.
* ``reg_ack`` rises a core cycle after ``reg_rdata`` is loaded, and the SDC
  bounds ``reg_rdata`` to 600 ps at the pins, so the data settles before the
  acknowledge rises.
* Once the top is routed, a lane input whose slew exceeds 80% of the lane's
  limit gets a buffer beside the lane's edge (one, ``ctl_bypass`` of lane 4).

Each RTL change has a bench case that fails on the RTL of release 1.3 and
passes on the mended RTL and on both final netlists. The clock check and the
root delay chooser read the lane's nominal earliest and latest flop instead
of a mean and a spread, and the switching simulation judges every mux output
against half the faster input's period with no allowance.

Sign-off, release 1.4
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Verdict
     - Checks
   * - ``bsp_lane``
     - SIGNOFF PASS
     - 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
       faults
   * - ``bsp_top``
     - SIGNOFF PASS
     - 30 passed, ``record``, ``levels`` and ``electrical`` (``port_buffers``)
       included; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Timing at SS (setup) and FF (hold), ps
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Wide
     - Narrow
     - Shift
   * - lane, setup
     - +20.6
     - +139.3
     - +236.7
   * - lane, hold
     - +10.8
     - +10.8
     - +10.8
   * - top, setup
     - +9.9
     - +62.2
     - +241.8
   * - top, hold
     - +6.8
     - +6.8
     - +6.6
   * - flat, setup
     - +11.3
     - +61.0
     - +235.1
   * - flat, hold
     - +9.9
     - +9.9
     - +10.2

Both levels pass DRC beyond the stock rules and LVS, crossings, equivalence
with the RTL, the bench and the gate-level runs of the bench on the final
netlists, coverage (top 99.2% of lines, 98.2% of branches, lane 100% and
99.2%), mutants (top 28 of 30 and 17 of 20, lane 28 of 30 and 19 of 20), IR
drop (1.29% VDD and 1.68% VSS over both levels against 2%), routing layers and
the outline goals (8,397.5 and 103,986.7 um2). Power on the workload is
270.8 mW, an estimate that counts 4 mW for each active SRAM. The top's worst
setup in wide mode is a west lane's output data through the top's port buffer
(+9.9 ps), and in shift mode ``reg_rdata`` against its 600 ps bound
(+241.8 ps).

Own checks, release 1.4
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result in run 033
   * - flat timing, all modes at SS and FF
     - pass
   * - IR sum
     - pass, 1.29% VDD and 1.68% VSS
   * - clock insertion and skew (``clocks-top``)
     - pass: top flops and SRAMs up to 345.2 ps wide and 348.9 ps narrow
       (350), core skew 96.4 ps at SS and 85.3 ps at FF (100), lane flops up
       to 411.4 ps (595), lane domains within 18.6 ps (80); targets met for
       the lane pins' match (2.4 ps) and slews (6.3 ps) and the output
       domain's skew
   * - area, channels, SLVT (``area-report``)
     - pass: lane utilization 61.4%, channels 7.81 to 7.99 um and plain,
       SLVT 13.8% and 16.3%, 480 spare cells and ties (39.4 um2) counted apart
   * - uncut DRC
     - pass
   * - floorplan and scan targets, both levels
     - pass
   * - scan shift, both levels
     - pass, 58 chains
   * - four-state reset, wide and narrow
     - pass
   * - mode switching without delays
     - pass
   * - mode switching with SS and FF delays
     - fail, on duty-cycle distortion alone (no model or port error):
       shortest steady-state pulses at SS 416.3 ps at the core mux, 828.1 ps
       at the observation mux, 408.0 to 409.2 ps at the lane muxes, and
       400.4 ps at lane 6 while its reset passes the core clock, against
       416.7 and 833.3 ps (at FF 416.0, 830.0, 414.9 to 415.1 and 407.6 ps)
   * - planted faults of the bench's checks (``bench-faults``)
     - 13 of 13 caught, at e6bfd93
   * - hand-off views and their read-back
     - pass, 25 views (811.7 MB) read back, 5.0 minutes

Pending at release 1.4
----------------------

At release, ``signoff/pending`` listed the switching simulation with SS and
FF delays (``switching-sim-SS``, ``switching-sim-FF``), with the figures
above. Every clock path shortens one phase of its pulses by the difference
of its rise and fall delays, and no static timing check bounds that. The
requirement's figure is not met at any mux output, and the miss is open.


Release 1.3
===========

Release 1.3 is the design at commit 0885714, built and signed off by run 026:
``make signoff THREADS=8 LANE_SIGNOFF_JOBS=6 TOP_SIGNOFF_JOBS=10
CHECK_THREADS=4`` in a fresh clone with an empty build folder, which ran every
step of the sign-off, our own checks and the switching simulation without
delays and with SS and FF delays. The figures that ``record`` reads were
taken beforehand from a build of the same scripts (run 025).

Against release 1.2 it changes the top's layout, and the RTL and the lane's
layout are those of release 1.2:

* Every port that meets a lane pin has a buffer of the top beside it, in
  short rows outside the lanes' halo along the east edge and under the
  southern lanes, fenced for those buffers alone. The die is 2.43 um wider
  (349.49 x 297.54 um, 103,986.7 um2) for the east rows. Sign-off's
  ``port_buffers`` item now passes, and the pending row, our own port buffer
  check and its script are gone.
* 400 spare gates with 80 tie cells stand in 20 clusters in the strip for
  metal-only fixes.
* After detailed routing the root delay is chosen on the clock limits with
  2 ps to spare and the flow's aims, and hold pads follow it in rounds
  (``flow/bsp_top/hold_pad_eco.tcl``).
* ``make clocks-top`` fails only on the specification's limits and prints
  every target and aim with its margin.

The block is not signed off: one hold path of the top misses by 0.7 ps at FF
in shift mode. The fix (hold pads aimed at 8 ps, 4321da3) is in the scripts
and gave +2.4 ps on that mode in a partial sign-off of the same layout (run
027), but no whole run has been made with it.

Sign-off, release 1.3
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Verdict
     - Checks
   * - ``bsp_lane``
     - SIGNOFF PASS
     - 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
       faults
   * - ``bsp_top``
     - SIGNOFF FAIL, on one item of ``slack``
     - 29 passed, ``record`` and ``electrical`` (``port_buffers``) included;
       failed: ``slack``, hold/shift/FF -0.7 ps from ``scan_in[0]`` to
       ``u_polyphase.g_branch[4].g_part[1].saved[1][4]`` (1 of 19,287
       endpoints); not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Timing at SS (setup) and FF (hold), ps
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Wide
     - Narrow
     - Shift
   * - lane, setup
     - +22.8
     - +141.8
     - +232.6
   * - lane, hold
     - +11.6
     - +11.6
     - +11.6
   * - top, setup
     - +12.6
     - +82.0
     - +304.9
   * - top, hold
     - +0.5
     - +2.1
     - -0.7
   * - flat, setup
     - +13.4
     - +81.3
     - +230.2
   * - flat, hold
     - +6.0
     - +6.0
     - +6.1

Both levels pass DRC beyond the stock rules and LVS, crossings, equivalence
with the RTL, the bench and the gate-level runs of the bench on the final
netlists, coverage (top 99.2% of lines, 98.2% of branches), mutants (top 28 of
30 and 17 of 20, lane 26 of 30 and 19 of 20), IR drop (1.28% VDD and 1.71% VSS
over both levels against 2%), routing layers and the outline goals (8,397.5
and 103,986.7 um2). Power on the workload is 269.8 mW, an estimate that counts
4 mW for each active SRAM. The top's worst setup in wide mode is the output
budget of a west lane's data through the top's port buffer (+12.6 ps, against
+27.5 ps without the buffer in release 1.2).

Own checks, release 1.3
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result in run 026
   * - flat timing, all modes at SS and FF
     - pass
   * - IR sum
     - pass, 1.28% VDD and 1.71% VSS
   * - clock insertion and skew (``clocks-top``)
     - pass: top flops and SRAMs up to 345.0 ps wide and 349.1 ps narrow
       (350), core skew 97.9 ps at SS and 87.8 ps at FF (100), lane flops up
       to 420.0 ps (595), lane domains within 13.3 ps (80); targets met only
       for the lane pins' match (5.2 ps) and the output domain's skew
   * - area, channels, SLVT (``area-report``)
     - pass: lane utilization 61.4%, channels 7.81 to 7.99 um and plain,
       SLVT 10.8% and 16.7%, 480 spare cells and ties (39.4 um2) counted apart
   * - uncut DRC
     - pass
   * - floorplan and scan targets, both levels
     - pass
   * - scan shift, both levels
     - pass
   * - four-state reset, wide and narrow
     - pass
   * - mode switching without delays, with SS delays, with FF delays
     - pass: distortion at SS 0.1 ps at the core mux and 7.5 to 8.5 ps at
       the lane muxes (0.7 and 1.6 to 1.7 ps at FF); lane 6's shortest low
       phase 401.1 ps at SS (floor 375.0 ps); the timing checks, which are
       reported only, counted 4,594 at SS and 2,733 at FF (6,060 and 2,569
       in run 023) and were not sorted by cause in this run

Pending at release 1.3
----------------------

At release, ``signoff/pending`` listed the one miss of run 026:

* ``bsp_top:slack:hold/shift/FF``, -0.7 ps. The flow's own extraction gave
  that path +3.0 ps, and sign-off's derates take about 4 ps more. The hold
  pads now aim at 8 ps (4321da3). On the layout that this commit and every
  later one build (run 027, which repeated run 026 bit for bit up to the
  route stage), sign-off ``slack`` passes (+3.6, +5.1 and +2.4 ps at FF), and
  the top's whole sign-off (run 028) passed 27 checks, DRC and LVS among
  them, and failed ``slack`` only on the pending row, which then stood over
  nothing and was removed (fd95fbb), and ``levels`` and ``record`` only
  because the lane's sign-off run was copied into that build. The block is recorded as
  signed off only after a whole ``make signoff`` at a commit from fd95fbb on.

The clock note gives insertion and skew for every mode and corner, and the
integration notes what an integrator needs. No tag is made, since this
repository has no remote to push it to; this note names the commit.

Release 1.2
===========

Release 1.2 is the design at commit 65899b7, built and signed off by run 023:
``make signoff THREADS=8 LANE_SIGNOFF_JOBS=6 TOP_SIGNOFF_JOBS=10
CHECK_THREADS=4`` in a fresh clone with an empty build folder, on a new
machine of the same kind, which ran every step of the sign-off, our own
checks and the switching simulation without delays and with SS and FF delays.
The commits after it change no RTL, constraint or layout script, only
documents, run records, the recorded sign-off figures (``runs/signoff.csv``)
and ``signoff/pending``.

Against release 1.1 it changes two things in the layout, and the RTL is that
of release 1.0:

* The lane's core sits 0.81 um inside the same 128.52 x 65.34 um die, in
  place of 1.08 um, so that its cells and well taps take 61.4% of it (62.4% in
  release 1.1, against the specification's 62%). The lane's pins and the top's
  floorplan are unchanged.
* The two buffers that delay the top's clock tree toward the lanes get their
  sizes once the top is routed, on the layout's own extraction
  (``flow/bsp_top/root_delay_eco.tcl``). With the lane's new views the top
  was placed anew, and the sizes of release 1.1 put its sinks 14.5 ps
  earlier: the core skew reached 101.8 ps against the 100 ps limit and ports
  into the lanes missed hold by 2.5 ps at FF (run 022). The chosen pair
  (BUFx5, BUFx4) gives 85.0 ps of skew and holds every port.

The block is not signed off: the top's sign-off stays open on one item that
is a fault of the check, and two targets of our own are missed, as listed
below.

Sign-off, release 1.2
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Verdict
     - Checks
   * - ``bsp_lane``
     - SIGNOFF PASS
     - 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
       faults
   * - ``bsp_top``
     - SIGNOFF FAIL in run 023, on ``record`` alone
     - 28 passed; open: ``electrical`` (``port_buffers``, a fault of the
       check); failed: ``record``, on the wire length of the new placement
       (421,347 um against run 020's 411,131 um, 2% allowed); not
       applicable: frozen, antenna, rebuilt, faults. With run 023's figures
       recorded, ``record`` passes, 16 of 16 items, in a partial run of the
       checks that give those figures on the same layout

.. list-table:: Timing at SS (setup) and FF (hold), ps
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Wide
     - Narrow
     - Shift
   * - lane, setup
     - +22.8
     - +141.8
     - +232.6
   * - lane, hold
     - +11.6
     - +11.6
     - +11.6
   * - top, setup
     - +27.5
     - +120.9
     - +300.8
   * - top, hold
     - +6.4
     - +6.4
     - +3.8
   * - flat, setup
     - +24.9
     - +120.3
     - +226.3
   * - flat, hold
     - +6.6
     - +6.7
     - +6.7

Both levels pass DRC beyond the stock rules and LVS, crossings, equivalence
with the RTL, the bench and the gate-level runs of the bench on the final
netlists, coverage (top 99.2% of lines, 98.2% of branches), mutants (top 28 of
30, lane 26 of 30), IR drop (1.27% VDD and 1.60% VSS over both levels against
2%), routing layers and the outline goals (8,397.5 and 103,264 um2). Power on
the workload is 268.5 mW, an estimate that counts 4 mW for each active SRAM.
The top's worst setup in wide mode is the output budget of a lane's data
through the top to its port (+27.5 ps, against +33.7 ps in release 1.1).

Own checks, release 1.2
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result in run 023
   * - flat timing, all modes at SS and FF
     - pass
   * - IR sum
     - pass, 1.27% VDD and 1.60% VSS
   * - clock insertion and skew (``clocks-top``)
     - limits met, and the targets for the lane pins' match (3.6 ps) and the
       core skew (85.0 ps at SS, 78.3 ps at FF); targets missed: lane pin
       slews within 11.8 ps at SS and 13.0 ps at FF (10), top flops and
       SRAMs up to 346.5 ps wide and 349.7 ps narrow (340)
   * - area, channels, SLVT (``area-report``)
     - pass: lane utilization 61.4%, channels 7.81 to 7.99 um, SLVT 10.8% and
       15.3%
   * - port buffers, uncut DRC
     - pass
   * - floorplan and scan targets, both levels
     - pass
   * - scan shift, both levels
     - pass
   * - four-state reset, wide and narrow
     - pass
   * - mode switching without delays
     - pass
   * - mode switching with SS delays
     - pass: distortion 0.6 ps at the core mux and 1.9 to 6.4 ps at the
       lane muxes; lane 6's shortest low phase 401.5 ps (floor 375.0 ps)
   * - mode switching with FF delays
     - pass: distortion 0.4 ps at the core mux and at most 1.5 ps at the
       lane muxes; lane 6's shortest low phase 407.6 ps
   * - hand-off views and their read-back
     - pass, 25 views (804.9 MB) read back, 8.5 minutes

Pending at release 1.2
----------------------

Every item of ``signoff/pending`` at release, with its figure:

* ``bsp_top:electrical:port_buffers``, a fault of the check: it counts the
  368 ports that join a lane pin as unbuffered, because it does not look
  inside the lane's view. Each meets one buffer at the lane's pin
  (``make port-buffers``). Still so with the command's version 1.6d, on the
  layouts of runs 020 to 023.
* ``clocks-top``: lane pin slews within 11.8 ps at SS and 13.0 ps at FF
  against 10 ps, and the top's flops and SRAM pins up to 346.5 ps in wide and
  349.7 ps in narrow mode at SS against 340 ps. The limits of 350 ps, 595 ps
  and 100 ps hold. Hold at the top's ports into the lanes sets how late the
  top's tree must be, and the tree spreads over 21 ps.

The clock note gives insertion and skew for every mode and corner, and the
integration notes what an integrator needs. No tag is made, since this
repository has no remote to push it to; this note names the commit.

Release 1.1
===========

Release 1.1 is the design at commit e39bdf5, built and signed off by run 021:
``make signoff THREADS=8 LANE_SIGNOFF_JOBS=6 TOP_SIGNOFF_JOBS=10
CHECK_THREADS=4`` in a fresh clone with an empty build folder, which ran every
step of the sign-off, our own checks and the switching simulation without
delays and with SS and FF delays. The commits after it change no RTL,
constraint or layout script, only documents, run records and
``signoff/pending``.

Against release 1.0 it mends one fault of the layout. The top mux's OR3x4
fell much slower than it rose at SS, and a lane reset in wide mode passed the
core clock to lane 6 with low phases of 359.5 ps against a floor of
375.0 ps. Once the top is routed, the flow now rebuilds that OR as a NOR3x2
and an INVx5 whose rise and fall match (``flow/bsp_top/mux_eco.tcl``), and
the switching simulation passes at SS. The RTL is that of release 1.0, and
the tree and routing are those of run 020 up to the change. The block is not
signed off: the top's sign-off stays open on one item that is a fault of the
check, and targets of our own are missed, as listed below.

Sign-off, release 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Verdict
     - Checks
   * - ``bsp_lane``
     - SIGNOFF PASS
     - 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
       faults
   * - ``bsp_top``
     - SIGNOFF OPEN
     - 29 passed; open: ``electrical`` (``port_buffers``, a fault of the
       check); not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Timing at SS (setup) and FF (hold), ps
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Wide
     - Narrow
     - Shift
   * - lane, setup
     - +20.2
     - +139.3
     - +236.4
   * - lane, hold
     - +11.2
     - +11.2
     - +11.2
   * - top, setup
     - +33.7
     - +127.8
     - +301.2
   * - top, hold
     - +2.5
     - +2.5
     - +1.6
   * - flat, setup
     - +23.1
     - +126.4
     - +229.6
   * - flat, hold
     - +3.8
     - +3.9
     - +3.9

Both levels pass DRC beyond the stock rules and LVS, crossings, equivalence
with the RTL, the bench and the gate-level runs of the bench on the final
netlists, coverage (top 99.2% of lines, 98.2% of branches), mutants (top 28 of
30, lane 26 of 30), IR drop (1.28% VDD and 1.60% VSS over both levels against
2%), routing layers and the outline goals (8,397.5 and 103,264 um2). Power on
the workload is 268.6 mW, an estimate that counts 4 mW for each active SRAM.
The top's hold at FF is 2.5 ps less than in release 1.0, on input data pins
whose delay is referred to a flop's clock pin (run record 021).

Own checks, release 1.1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result in run 021
   * - flat timing, all modes at SS and FF
     - pass
   * - IR sum
     - pass, 1.28% VDD and 1.60% VSS
   * - clock insertion and skew (``clocks-top``)
     - limits met; targets missed: lane pin slews within 15.9 ps (10), core
       skew 94.1 ps at SS (90), top flops and SRAMs up to 341.4 ps wide and
       344.6 ps narrow (340)
   * - area, channels, SLVT (``area-report``)
     - lane utilization 62.4% against 62%; channels and SLVT pass
   * - port buffers, uncut DRC
     - pass
   * - floorplan and scan targets, both levels
     - pass
   * - scan shift, both levels
     - pass
   * - four-state reset, wide and narrow
     - pass
   * - mode switching without delays
     - pass
   * - mode switching with SS delays
     - pass: distortion 0.7 ps at the core mux and at most 6.4 ps at the
       lane muxes; lane 6's shortest low phase 402.0 ps (floor 375.0 ps)
   * - mode switching with FF delays
     - pass: distortion 0.5 ps at the core mux and at most 1.5 ps at the
       lane muxes; lane 6's shortest low phase 407.8 ps
   * - hand-off views and their read-back
     - pass, 25 views (804.0 MB) read back, 12.4 minutes

Pending at release 1.1
----------------------

Every item of ``signoff/pending`` at release, with its figure:

* ``bsp_top:electrical:port_buffers``, a fault of the check: it counts the
  368 ports that join a lane pin as unbuffered, because it does not look
  inside the lane's view. Each meets one buffer at the lane's pin
  (``make port-buffers``). Still so with the command's version 1.6d.
* ``clocks-top``: lane pin slews within 15.9 ps at SS and 17.0 ps at FF
  against 10 ps, core skew 94.1 ps at SS against 90 ps, and the top's flops
  and SRAM pins up to 341.4 ps in wide and 344.6 ps in narrow mode at SS
  against 340 ps. The limits of 350 ps, 595 ps and 100 ps hold.
* ``area-report``: lane utilization 62.4% of the core against 62%.

The clock note gives insertion and skew for every mode and corner, and the
integration notes what an integrator needs. No tag is made, since this
repository has no remote to push it to; this note names the commit.

Release 1.0
===========

Release 1.0 is the design at commit cb4f9af, built and signed off by run 020:
``make signoff THREADS=8 LANE_SIGNOFF_JOBS=6 TOP_SIGNOFF_JOBS=10
CHECK_THREADS=4`` in a fresh clone with an empty build folder. The commits
after it change no RTL, constraint or layout script. They add the record of
the top's wire length, the way ``make signoff`` runs its checks, the
switching simulation with routed delays and its judging, the hand-off
target's documentation, and documents. The block is not signed off: the top's
sign-off stays open on one item that is a fault of the check, and three of
our own targets are missed, as listed below.

Sign-off, release 1.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Verdict
     - Checks
   * - ``bsp_lane``
     - SIGNOFF PASS
     - 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
       faults
   * - ``bsp_top``
     - SIGNOFF OPEN
     - 29 passed; open: ``electrical`` (``port_buffers``, a fault of the
       check); not applicable: frozen, antenna, rebuilt, faults. This is the
       top's whole run again on the build of run 020: the first failed
       ``record`` on the wire length recorded in run 017 (411,131 against
       422,455 um), which was then recorded (056f14b)

.. list-table:: Timing at SS (setup) and FF (hold), ps
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Wide
     - Narrow
     - Shift
   * - lane, setup
     - +20.2
     - +139.3
     - +236.4
   * - lane, hold
     - +11.2
     - +11.2
     - +11.2
   * - top, setup
     - +33.7
     - +127.8
     - +301.2
   * - top, hold
     - +4.1
     - +4.1
     - +4.1
   * - flat, setup
     - +23.1
     - +126.4
     - +229.6
   * - flat, hold
     - +5.3
     - +5.3
     - +5.3

Both levels pass DRC beyond the stock rules and LVS, crossings, equivalence
with the RTL, the bench and the gate-level runs of the bench on the final
netlists, coverage (top 99.2% of lines, 98.2% of branches), mutants (top 28 of
30, lane 26 of 30), IR drop (1.28% VDD and 1.60% VSS over both levels against
2%), routing layers and the outline goals (8,397.5 and 103,264 um2). Power on
the workload is 268.6 mW, an estimate that counts 4 mW for each active SRAM.

Own checks, release 1.0
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result in run 020
   * - flat timing, all modes at SS and FF
     - pass
   * - IR sum
     - pass, 1.28% VDD and 1.60% VSS
   * - clock insertion and skew (``clocks-top``)
     - limits met; targets missed: lane pin slews within 15.9 ps (10), core
       skew 93.2 ps at SS (90)
   * - area, channels, SLVT (``area-report``)
     - lane utilization 62.4% against 62%; channels and SLVT pass
   * - port buffers, uncut DRC
     - pass (run by hand on the build of run 020, see the run record)
   * - floorplan and scan targets, both levels
     - pass
   * - scan shift, both levels
     - pass
   * - four-state reset, wide and narrow
     - pass
   * - mode switching without delays
     - pass
   * - mode switching with SS delays
     - FAIL: lane 6's mux output has 48 low phases under 375.0 ps while a
       lane reset passes the core clock, the shortest 359.5 ps; every lane
       matches the model after each switch
   * - mode switching with FF delays
     - pass, lane 6's shortest pulse 390.1 ps
   * - hand-off views and their read-back
     - pass, 25 views (804.0 MB) read back, 8.7 minutes

Pending at release 1.0
----------------------

Every item of ``signoff/pending`` at release, with its figure:

* ``bsp_top:electrical:port_buffers``, a fault of the check: it counts the
  368 ports that join a lane pin as unbuffered, because it does not look
  inside the lane's view. Each meets one buffer at the lane's pin
  (``make port-buffers``).
* ``clocks-top``: lane pin slews within 15.9 ps at SS and 17.0 ps at FF
  against 10 ps, and core skew 93.2 ps at SS against 90 ps. The limits of
  350 ps, 595 ps and 100 ps hold.
* ``area-report``: lane utilization 62.4% of the core against 62%.
* ``switching-sim-SS``: at SS a lane reset in wide mode passes the core
  clock to lane 6's mux output with low phases of 359.5 ps against a floor of
  375.0 ps, from 57.3 ps of duty-cycle distortion along the clock path, 32.8 ps
  of it in the top mux's OR3x4.

The clock note gives insertion and skew for every mode and corner, and the
integration notes what an integrator needs. The tag v1.0 is not made, since
this repository has no remote to push it to; this note names the commit.
