Runs
====

Every figure is at the SS corner (0.63 V, 100 C) unless the row says otherwise. Placed figures use the
layout estimate of the wires, with ideal clocks. Commits name the RTL and scripts that the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS wide / narrow (ps)
     - TNS wide (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - 001
     - e810c54
     - bsp_lane
     - placement
     - -35.2 / +41.4
     - -1,730
     - not timed
     - not routed
     - not routed
     - 29,314
     - 57.2%
   * - 001
     - e810c54
     - bsp_top
     - placement
     - -375.9 / -173.9
     - -6,332
     - not timed
     - not routed
     - not routed
     - 42,132
     - 50.1% of strip rows
   * - 002
     - b83c7b2
     - bsp_lane
     - placement
     - +6.0 / +58.2
     - 0
     - not timed
     - not routed
     - not routed
     - 29,166
     - 57.2%
   * - 002
     - b83c7b2
     - bsp_top
     - placement
     - +14.4 / +32.5
     - 0
     - not timed
     - not routed
     - not routed
     - 43,238
     - 47.7% of strip rows
   * - 003
     - 7d89be1
     - bsp_lane
     - GDS, sign-off
     - +27.8 / -78.5
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 31,164
     - 59.3%
   * - 004
     - 2f2841a
     - bsp_lane
     - GDS, sign-off
     - +29.4 / +184.5
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 31,066
     - 59.3%
   * - 005
     - 8f044fe
     - bsp_top
     - GDS, sign-off by groups
     - -40.6 / -118.2
     - -522
     - -50.9 (FF)
     - 0
     - 0 router; deck not finished
     - 47,512
     - 50.9% of strip rows
   * - 006
     - 75cdca5
     - bsp_lane
     - whole sign-off, 26 passed, record failed on power
     - +29.4 / +184.5
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 31,066
     - 59.3%
   * - 007
     - e0b3343
     - bsp_lane
     - whole sign-off, SIGNOFF PASS
     - +22.1 / +141.5
     - 0
     - +12.8 (FF)
     - 0
     - 0
     - 31,209
     - 59.9%
   * - 008
     - 68ba3c8
     - bsp_top
     - GDS, whole sign-off; open: electrical, rtl
     - +31.4 / +124.0
     - 0
     - +13.6 (FF)
     - 0
     - 0 router; deck clean on 224 windows
     - 47,138
     - 50.6% of strip rows
   * - 012
     - 147d221
     - bsp_lane
     - placement, equivalence proved
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 30,611
     - 58.8%
   * - 009
     - eb811e0
     - both
     - function checks only (trim and lag search fixed)
     - not laid out
     - 
     - 
     - 
     - 
     - 28,167 / 40,447 synthesized
     - 
   * - 010
     - edc5c46
     - bsp_lane, bsp_top
     - lane at 62% to routed views; top to GDS with shared row clock wires (not kept)
     - lane +13.2 at global route
     - 
     - 
     - 0
     - not run
     - 
     - 60.4% placed
   * - 011
     - e121e22
     - bsp_top
     - rtl check on run 008's layout with u_dft listed as retimed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 013
     - 7cc3c71
     - bsp_top
     - GDS, matched lane clock wires (clock report only)
     - 
     - 
     - 
     - 0
     - not run
     - 
     - 
   * - 014
     - 4c52c9c
     - bsp_top
     - GDS, trunk after the tree (clock report only)
     - 
     - 
     - 
     - 0
     - not run
     - 
     - 
   * - 015
     - b2a6e22
     - bsp_lane
     - whole sign-off, SIGNOFF PASS
     - +20.2 / +139.3
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 28,167 synthesized
     - 62.0% (sign-off), 62.4% with taps
   * - 015
     - 7862e07
     - bsp_top
     - GDS, whole sign-off; open: electrical; ir error on a stale bump point
     - +38.9 / +131.1
     - 0
     - +1.2 (FF)
     - 0
     - 0 router; deck clean on 210 windows
     - 40,430 synthesized
     - 
   * - 016
     - 7862e07 with a BUFx4 first at the top's root
     - bsp_top
     - GDS (clock report only)
     - 
     - 
     - 
     - 0
     - not run
     - 
     - 
   * - 017
     - 7d16122
     - bsp_top
     - GDS, whole sign-off; open: electrical; ir error on a stale bump point, ir alone passes (eefc6c6)
     - +38.0 / +130.3
     - 0
     - +5.9 (FF)
     - 0
     - 0 router; deck clean on 210 windows
     - 40,430 synthesized
     - 
   * - 018
     - 8188176
     - bsp_top
     - GDS; electrical and slack only: no slew over its limit
     - +36.5 / not run
     - 
     - +4.5 (FF)
     - 0
     - not run
     - 40,430 synthesized
     - 
   * - 019
     - f9b26a0, clean checkout
     - bsp_lane
     - GDS, whole sign-off: SIGNOFF PASS (layout of run 015, bit for bit)
     - +20.2 / +139.3
     - 0
     - +11.2 (FF)
     - 0
     - 0 router; deck clean
     - 28,167 synthesized
     - 62.4%
   * - 019
     - f9b26a0, clean checkout
     - bsp_top
     - GDS (layout of run 018, bit for bit); sign-off stopped for the RTL fix of run 020
     - 
     - 
     - 
     - 0
     - not run
     - 40,430 synthesized
     - 
   * - 020
     - cb4f9af, clean checkout (release 1.0)
     - bsp_lane
     - GDS, whole sign-off: SIGNOFF PASS, 28 checks
     - +20.2 / +139.3
     - 0
     - +11.2 (FF)
     - 0
     - 0 router; deck clean
     - 28,167 synthesized
     - 62.4%
   * - 020
     - cb4f9af, clean checkout (release 1.0)
     - bsp_top
     - GDS, whole sign-off: 28 passed, open: electrical (port_buffers), failed: record (wire length, recorded since)
     - +33.7 / +127.8
     - 0
     - +4.1 (FF)
     - 0
     - 2 router markers (M6 spacing); deck clean
     - 40,472 synthesized
     - 
   * - 021
     - e39bdf5, clean checkout (release 1.1)
     - bsp_lane
     - GDS, whole sign-off: SIGNOFF PASS, 28 checks (layout of run 020)
     - +20.2 / +139.3
     - 0
     - +11.2 (FF)
     - 0
     - 0 router; deck clean
     - 28,167 synthesized
     - 62.4%
   * - 021
     - e39bdf5, clean checkout (release 1.1)
     - bsp_top
     - GDS with the core mux ECO, whole sign-off: SIGNOFF OPEN, 29 passed, open: electrical (port_buffers)
     - +33.7 / +127.8
     - 0
     - +1.6 (FF)
     - 0
     - 2 router markers (M6 spacing); deck clean
     - 40,472 synthesized
     - 
   * - 022
     - 5ba5d46, clean checkout
     - bsp_lane
     - GDS, whole sign-off: SIGNOFF PASS, 28 checks (core 0.81 um inside the same die)
     - +22.8 / +141.8
     - 0
     - +11.6 (FF)
     - 0
     - 0 router; deck clean
     - 28,167 synthesized
     - 61.4%
   * - 022
     - 5ba5d46, clean checkout
     - bsp_top
     - GDS; sign-off stopped in drc: 24 passed, open: electrical (port_buffers), failed: slack (hold -2.5 ps at FF into lane pins); clocks-top: core skew 101.8 ps against the 100 ps limit
     - 
     - 
     - -2.5 (FF)
     - 0
     - not reached
     - 40,472 synthesized
     - 
   * - 023
     - 65899b7, clean checkout (release 1.2)
     - bsp_lane
     - GDS, whole sign-off: SIGNOFF PASS, 28 checks (layout of run 022, bit for bit)
     - +22.8 / +141.8
     - 0
     - +11.6 (FF)
     - 0
     - 0 router; deck clean
     - 28,167 synthesized
     - 61.4%
   * - 023
     - 65899b7, clean checkout (release 1.2)
     - bsp_top
     - GDS with the mux and root delay ECOs, whole sign-off: 28 passed, open: electrical (port_buffers), failed: record (wire length, recorded since; passes in a partial run on the same layout)
     - +27.5 / +120.9
     - 0
     - +3.8 (FF)
     - 0
     - 2 router markers (M6 spacing); deck clean
     - 40,472 synthesized
     - 
   * - 024
     - 64efa4e, on run 023's routed top
     - bsp_top
     - trial, not in the flow: root delay BUFx5/BUFx5 and 20 hold pads at the ports into lanes 3, 5 and 7, routed incrementally; core skew 92.9 ps, top sinks 317.3 to 341.2 ps; sign-off not run
     - 
     - 
     - +1.98 (FF, flow's extraction)
     - 0
     - 2 router markers (M6 spacing), as run 023
     - 
     - 
   * - 025
     - 4b68fe3 to 3685a09, on run 023's lane
     - bsp_top
     - GDS in several passes of the back end (the last on a placement made before SLEW_MARGIN reached it): port buffer rows, spares, hold pads; sign-off in parts, 23 checks pass, port_buffers among them; figures recorded
     - +7.3 / +77.1 (sign-off)
     - 0
     - +5.1 (FF)
     - 0 (global route)
     - not run
     - 40,472 synthesized, 480 spares
     - 
   * - 026
     - 0885714, clean checkout (release 1.3)
     - bsp_lane
     - GDS, whole sign-off: SIGNOFF PASS, 28 checks (layout of run 022, bit for bit)
     - +22.8 / +141.8
     - 0
     - +11.6 (FF)
     - 0
     - 0 router; deck clean
     - 28,167 synthesized
     - 61.4%
   * - 026
     - 0885714, clean checkout (release 1.3)
     - bsp_top
     - GDS with the mux, root delay and hold pad ECOs, whole sign-off: 29 passed (record and port_buffers among them), failed: slack (hold -0.7 ps at FF in shift, one path from scan_in[0])
     - +12.6 / +82.0
     - 0
     - -0.7 (FF, shift); +0.5 wide
     - 0
     - 0 router; deck clean
     - 40,472 synthesized, 49,998 placed
     - 
   * - 027
     - 2452040 (clean build), then 4321da3 (route stage)
     - bsp_top
     - clean build bit for bit that of run 026; route stage again with hold pads aimed at 8 ps (225 pads); sign-off in parts: slack, electrical and 10 more pass, record fails on power counted without the lanes; figures recorded
     - +12.6 / +82.0
     - 0
     - +2.4 (FF, shift); +3.6 wide
     - 0
     - not run
     - 40,472 synthesized
     - 
   * - 028
     - 0d31b6d, on run 027's layout
     - bsp_top
     - whole sign-off of the top alone: 27 passed, drc and lvs among them; failed: slack on the stale pending row only (hold +2.4 ps), levels and record on the lane run copied from run 026
     - +12.6 / +82.0
     - 0
     - +2.4 (FF)
     - 0
     - 0 router; deck clean
     - 40,472 synthesized
     - 
   * - 029
     - 4cc3164, clean checkout
     - bsp_lane
     - make signoff: SIGNOFF PASS, 28 checks; FIFO synchronizers cleared by their own side's reset
     - +20.6 / +139.3
     - 0
     - +10.8 (FF)
     - 0
     - 0 router; deck clean
     - 28,085 synthesized
     - 61.4%
   * - 029
     - 4cc3164, clean checkout
     - bsp_top
     - make signoff: 28 passed; failed: electrical (lane 4 ctl_bypass slew 355.7 ps), record (new reg_rdata bound); switching with delays misses on duty-cycle distortion
     - +9.9 / +62.2
     - 0
     - +6.7 (FF, shift)
     - 0
     - 0 router; deck clean
     - 40,429 synthesized
     - 
   * - 030
     - 4fad834, on run 029's global route
     - bsp_top
     - route stage again with the slew pad ECO (1 pad); sign-off of both levels with --record: top 28 passed, levels failed on the overlapping lane run; figures recorded
     - +9.9 / +62.2
     - 0
     - +6.6 (FF, shift)
     - 0
     - 0 router; deck clean
     - 40,429 synthesized
     - 
   * - 031
     - a5e5f8e, clean checkout
     - bsp_lane
     - make signoff, release 1.4: SIGNOFF PASS, 28 checks
     - +20.6 / +139.3
     - 0
     - +10.8 (FF)
     - 0
     - 0 router; deck clean
     - 28,085 synthesized
     - 61.4%
   * - 031
     - a5e5f8e, clean checkout
     - bsp_top
     - make signoff, release 1.4: SIGNOFF PASS, 30 checks; layout bit for bit that of run 030; switching with delays misses on duty-cycle distortion
     - +9.9 / +62.2
     - 0
     - +6.6 (FF, shift)
     - 0
     - 0 router; deck clean
     - 40,429 synthesized
     - 
   * - 032
     - b18eac8, clean checkout, new machine
     - bsp_lane
     - make signoff, release 1.4 repeated: SIGNOFF PASS, 28 checks; every recorded figure as in run 031
     - +20.6 / +139.3
     - 0
     - +10.8 (FF)
     - 0
     - 0 router; deck clean
     - 28,085 synthesized
     - 61.4%
   * - 032
     - b18eac8, clean checkout, new machine
     - bsp_top
     - make signoff, release 1.4 repeated: SIGNOFF PASS, 30 checks; layout bit for bit that of run 031; switching with delays misses as in run 031; hand-off views read back
     - +9.9 / +62.2
     - 0
     - +6.6 (FF, shift)
     - 0
     - 0 router; deck clean
     - 40,429 synthesized
     - 
   * - 033
     - e6bfd93, clean checkout
     - bsp_lane
     - make signoff with the held CAP_DATA read case: SIGNOFF PASS, 28 checks; DEF bit for bit that of run 032
     - +20.6 / +139.3
     - 0
     - +10.8 (FF)
     - 0
     - 0 router; deck clean
     - 28,085 synthesized
     - 61.4%
   * - 033
     - e6bfd93, clean checkout
     - bsp_top
     - make signoff with the held CAP_DATA read case: SIGNOFF PASS, 30 checks; DEF bit for bit that of runs 030 to 032; switching with delays misses as in run 031; hand-off views read back
     - +9.9 / +62.2
     - 0
     - +6.6 (FF, shift)
     - 0
     - 0 router; deck clean
     - 40,429 synthesized
     - 
   * - 034
     - 98ed5b2, build folder of run 033
     - bsp_lane
     - make signoff, lane taken as built (inputs unchanged): SIGNOFF PASS, 28 checks; DEF bit for bit that of run 033
     - +20.6 / +139.3
     - 0
     - +10.8 (FF)
     - 0
     - 0 router; deck clean
     - 28,085 synthesized
     - 61.4%
   * - 034
     - 98ed5b2, build folder of run 033
     - bsp_top
     - make signoff with the lane status registers cleared by the core reset: SIGNOFF PASS, 30 checks; top mutant 95 (lane 0's overflow flag held at 0) survives; switching with delays misses as before
     - +12.4 / +56.2
     - 0
     - +7.4 (FF, shift)
     - 0
     - 0 router; deck clean
     - 40,523 synthesized
     - 
   * - 035
     - 7c3aa33, clean checkout
     - bsp_lane
     - make signoff, release 1.5: SIGNOFF PASS, 28 checks; DEF bit for bit that of run 033
     - +20.6 / +139.3
     - 0
     - +10.8 (FF)
     - 0
     - 0 router; deck clean
     - 28,085 synthesized
     - 61.4%
   * - 035
     - 7c3aa33, clean checkout
     - bsp_top
     - make signoff, release 1.5: SIGNOFF PASS, 30 checks; DEF bit for bit that of run 034; bench-gate passes; switching with delays misses as before; hand-off views read back
     - +12.4 / +56.2
     - 0
     - +7.4 (FF, shift)
     - 0
     - 0 router; deck clean
     - 40,523 synthesized
     - 
   * - 036
     - 7f56399, build folder of run 035
     - bsp_lane
     - sign-off command alone on release 1.5's layout, with every lane's FIFO events in the bench: SIGNOFF PASS, 28 checks
     - +20.6 / +139.3
     - 0
     - +10.8 (FF)
     - 0
     - 0 router; deck clean
     - 28,085 synthesized
     - 61.4%
   * - 036
     - 7f56399, build folder of run 035
     - bsp_top
     - sign-off command alone on release 1.5's layout, with every lane's FIFO events in the bench: SIGNOFF PASS, 30 checks; mutants 29 of 30 and 17 of 20 (survivor 95 caught)
     - +12.4 / +56.2
     - 0
     - +7.4 (FF, shift)
     - 0
     - 0 router; deck clean
     - 40,523 synthesized
     - 
   * - 037
     - 3a971b4, clean checkout
     - bsp_lane
     - make signoff with the bench's ABORT in the middle of the observation capture: SIGNOFF PASS, 28 checks; DEF bit for bit that of run 035
     - +20.6 / +139.3
     - 0
     - +10.8 (FF)
     - 0
     - 0 router; deck clean
     - 28,085 synthesized
     - 61.4%
   * - 037
     - 3a971b4, clean checkout
     - bsp_top
     - make signoff with the bench's ABORT in the middle of the observation capture: SIGNOFF PASS, 30 checks; DEF bit for bit that of run 035; bench-gate passes; switching with delays misses as before
     - +12.4 / +56.2
     - 0
     - +7.4 (FF, shift)
     - 0
     - 0 router; deck clean
     - 40,523 synthesized
     - 
