008: the top's whole sign-off run
=================================

Layout of commit 68ba3c8, on the lane of run 007. The whole run, every check in all three modes at every
corner, ended

::

  SIGNOFF FAIL bsp_top (not signed off): 18 passed; failed: crossings, ir, drc, slack, clocks, sdc,
  constrained, exceptions, levels, record; open: rtl, electrical

Every check under ``failed`` failed only on its row of signoff/pending, written for run 005, under which
nothing failed any more. Those rows are gone. What stays open is ``electrical`` and ``rtl``.

.. image:: 008-top-route.png

Since run 005 the top's layout changed in these ways, each judged at the tree or at global route before the
next routed layout.

- Scan. The top's chains start and end on the core mux output like the lane's, so none ends in the
  observation domain (crossings had found a chain end on ``u_trainer.u_capture_obs.count[7]``). The lanes'
  views now time every scan pin against ``core_clk``, and outside shift the scan ports keep 10% of the
  period, so the scan inputs into the lanes meet setup and hold.
- Clock. The core mux stands at the strip's east edge level with the middle of the lane rows and drives
  one trunk buffer, which drives one buffer a lane. SRAM clock pins hang one level above their nearest
  register leaf. The tree's skew is bounded to 40 ps. Lane pins arrive at 176 to 240 ps, against 209 to
  275 ps in run 005, and the top's flops at 276 to 363 ps, against 329 to 449 ps.
- Channels. The clocks, ``scan_en`` and ``test_mode`` that cross the channels run three times the minimum
  width on M4 to M7 and eight times on M2 and M3, and the west lanes' outputs twice on M2 and M3. Even
  multiples of the minimum width on M4 to M7 break the deck's W.3 rules, and 0.12 to 0.216 um wires
  shorted to their neighbours at the east edge's pins (extraction stopped on twelve nets).
- Power grid. M7 straps at 5.4 um a rail, M8 and M9 straps of 2 um at 10.8 um a rail, a grid of M5 straps
  every 1.08 um over each SRAM, and a bump column every 21.6 um for each rail over the strip.
- Floorplan. The lane pitch is snapped as a whole, so the channels are 7.81 to 7.97 um.

::

  slack        setup +31.4 ps wide, +124.0 narrow, +313.0 shift at SS; hold +13.6 ps at FF
  OPEN  electrical   slew/wide/SS: u_lane4/test_mode 0.3652 ns (at most 0.319), u_lane0/test_mode 0.3194 ns
                     port_buffers: 368 ports meet logic with no buffer or pad between
  ir           drop/VDD 1.1287 % (at most 1.6), 7.9 mV at load_slew6828 (59.319, 157.41)
               drop/VSS 1.332 % (at most 1.6), 9.32 mV at lane_clock_lane13581 (58.779, 231.66)
  drc          deck: ran 258 rules on 224 of the die's 1116 windows, no marker beyond the stock rules
  OPEN  rtl          registers: 104 of 9295 registers' next states differ from the RTL: u_dft.a_im[3][0] ...
  PASS  lvs, crossings, equiv, gatesim, power, routing, grid, macros, bench, coverage, mutants, levels

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - run 005
     - run 008
   * - setup wide, worst (ps)
     - -40.6
     - +31.4
   * - hold, worst at FF (ps)
     - -50.9
     - +13.6
   * - DRC beyond the stock rules
     - GCUT.AUX.1, M2.A.1, M4.W.5 in the windows that ran
     - none in 224 windows
   * - IR drop VDD / VSS
     - 3.71% / 6.52%
     - 1.13% / 1.33%
   * - slew over the limit (pins)
     - 5
     - 2 (365 and 319.4 ps against 319)
   * - top flops and SRAMs, clock insertion (ps)
     - 329 to 449
     - 276 to 363
   * - core skew with 5% derates / between the middles (ps)
     - 121 / 62
     - 161 / 106
   * - channels (um)
     - 7.85 to 8.09
     - 7.81 to 7.97

The earlier windowed runs put GCUT.AUX.1, M2.A.1 and M4.W.5 markers only on window edges, where a window
cuts a gate from its gate cut or leaves a short piece of wire. On an earlier layout of this session, 40
windows ran and every marker of the three rules lay on a window edge, and a flat check of the uncut strip
found no gate cut without its gate among 804,824 shapes. We keep ``make drc-unclipped``, which holds those rules on the whole
GDS of each level, beside the deck.

Our own checks on the routed netlists of runs 007 and 008: the scan shift through all 58 chains with every
clock running, the four-state reset in both modes and the switching simulation (four switches, 1,100
frames, a lane clock stopped high and a lane reset in mid-traffic) pass. The IR sum is 1.47% on VDD and
1.68% on VSS against 2%. The ports that join a lane pin each meet one buffer inside the lane, and
GCUT.AUX.1, M2.A.1, M3.A.1 and M4.W.5 hold on the uncut GDS of both levels. Flat timing meets setup in every
mode (+28.0 ps wide at SS) and misses hold by 12.5 ps at FF at the top's ``scan_out[5]``.

The sign-off ``rtl`` check reports 104 registers of ``u_dft`` (``a_re[3]``, ``a_im[3]``) whose next state
differs from the RTL, while ``equiv`` proves the final netlist equal to the synthesized one and the bench
passes on the final netlist. Our equivalence job on the top ended without an answer after 1,035 s, so
nothing is listed as retimed and the item stays open.
