005: first clock tree, route and sign-off of the top
===================================================

Commits 4401660, 54af227, 8f044fe and 3b9ddf5, on the RTL and constraints of f409589, with the lane's
routed views and GDS of run 004.

The top was placed again on the routed lane views, then taken through the clock tree, global and
detailed routing, fill and GDS with the lanes merged in. Sign-off ran whole once, on the first routed
layout, and then by groups on the layouts that followed.

Clock tree
----------

Three faults decided the shape of the tree.

- The first tree was built on lane views written from the placed lane. Their ``core_clk`` pin carried
  the lane's 5,000 clock pins (1.9 pF) and no insertion, so the tree builder chained 203 levels and the
  lanes saw 15 ns of slew. The lane's routed views (6.6 fF, 150 to 192 ps of insertion) cured that.
- On routed views, the tree builder balanced every register to the latest lane flop. It reached the far
  lanes through up to 19 levels, the lane pins arrived 229 to 305 ps after ``clk_a`` and the top's
  registers were padded to 430 to 500 ps. We now build a trunk by hand from the mux output to the eight
  ``core_clk`` pins (a centre buffer, one a half, one a lane at the strip's east edge) and hold it, so
  that the builder balances the rest against it. The lane pins now arrive at 209 to 275 ps.
- The builder also balanced the mux's own flops, which sit on the clock pins, against the core tree:
  the ``clk_a`` branch enable reached ``u_branch_a.u_and`` 187 ps late for its gating check. The pin
  nets are now held behind one LVT buffer each.

::

  clocks clock tree wide clk_a registers: 8875 pins, 430.1 to 500.2 ps   (tree builder alone)
  clocks final wide clk_a registers: 8867 pins, 333.2 to 459.4 ps, mean 371.4 ps
  clocks final wide clk_a lane flops: 8 pins, 360.1 to 467.1 ps, mean 409.3 ps
  clocks final wide clk_a core: 333.2 to 467.1 ps, skew 133.9 ps, skew of the middles 73.6 ps

SRAM clock pins are taken off the root before the tree and hung on the nearest register leaf of their
own root after it. The observation regfiles' write clocks got a buffer of their own, because the
nearest leaf of the observation tree was up to 94 um away and its slew went to 390 ps.

Sign-off
--------

The first whole run, on the first routed layout, found these faults of the layout:

::

  fail slew/wide/SS: 12 pins over; worst u_lane6/scan_en 0.6238 ns (at most 0.282)
  fail port_buffers: 372 ports meet logic with no buffer or pad between: clk_a, clk_b, lane_data[0] ...
  fail hold/wide/FF: -0.053725 ns (at least 0), scan_in[46] to u_lane6/scan_in[0]; 29 of 18832 endpoints miss
  fail output_setup/wide/SS: -0.039627 ns (at least 0), u_lane3/out_valid to lane_valid[3]; 80 of 355 endpoints miss
  fail drop/VDD: 3.9714 % (at most 1.6), 27.8 mV at u_trainer.u_capture_obs.g_bank[2].u_regfile.u_regfile
  fail drop/VSS: 11.204 % (at most 1.6), 78.4 mV at u_tap_library.g_ram[0].u_ram.u_ram

and 110 markers of GCUT.AUX.1, 15 of M2.A.1 and 14 of M4.W.5 in the DRC windows it reached before
we stopped it. The gate-cut markers lie in the strip's fill, in columns at x = 18.9, 28.7, 29.9, 38.4
and 48.2 um, and the M2 and M4 markers at the pin side of the reference capture's SRAMs
(x = 28.7 um).

What followed:

- ``scan_en`` and ``test_mode`` are constant in every mode, so repair never looked at their slew into
  the lanes. Each lane pin now has a BUFx12f of its own at the strip's east edge, and the east lanes'
  wires get twice the width.
- The clock pins and one scan input (``scan_in[6]``, left on an SI pin by the stitching) got buffers at
  the pin. The other 336 ports join a lane pin directly across a channel where no cell may stand; each
  is driven or received by the lane's own port buffer, which the check does not see inside the abstract.
- The second layout was filled with filler cells only, to see whether the decaps caused the gate-cut
  markers. They stayed (84 in the first 18 windows, beside plain fillers at the same places), so the
  stock fill is back and the markers stay open.
- The bumps of VSS were moved so that each rail has two columns over the strip, and each bump feeds its
  strap at three points under its pad (VSS 11.2% to 6.5% on the same layout).
- We released the scan inputs' nets to the lanes for hold repair once. Repair then buffered them for
  slew through the strip, the wide-mode bound on ``scan_in[15]`` to ``u_lane0/scan_in[5]`` went from
  -22 to -526 ps, and hold did not improve. Those nets stay held.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - first layout
     - last layout
   * - setup wide, inside the top (ps)
     - +8.2
     - -31.2 (18 ends)
   * - setup wide, lane outputs at the pin (ps)
     - -39.6 (80 ends)
     - -40.6 (13 ends)
   * - setup wide, scan inputs into the lanes (ps)
     - -21.9
     - -35.8
   * - hold, worst (FF, ps)
     - -53.7 (29 ends)
     - -50.9 (23 ends)
   * - hold, worst without the scan inputs (FF, ps)
     - +10.5
     - +10.6
   * - slew over the limit (pins)
     - 12
     - 5
   * - ports without a buffer
     - 372
     - 368
   * - IR drop VDD / VSS
     - 3.97% / 11.20%
     - 3.71% / 6.52%
   * - top registers, SS (ps)
     - 333 to 459, mean 371
     - 329 to 449, mean 367
   * - lane flops, SS (ps)
     - 360 to 467
     - 354 to 450
   * - core skew, SS: with derates / middles (ps)
     - 134 / 74
     - 121 / 62
   * - global route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0

.. image:: 005-top-route.png

The last layout is routed from the same placement with the scan inputs held again and stock fill. On
its extraction, 18 endpoints inside the top miss setup in the wide mode by up to 31 ps (``u_dft.diff``
and ``u_trainer.u_cmul``), which the global route's estimate had passed with the 5 ps margin. LVS,
routing and placement pass there. Narrow meets setup inside the top, and every mode meets hold apart
from the scan inputs of the lanes.

Open: setup inside the top on the last layout (a larger setup margin at global route, or a repair after
detailed routing), the top-flop insertion (367 ps mean against 350), the core skew with derates (121 ps
against 100; 62 ps between the middles), the west lanes' outputs, hold at the lanes' scan inputs, the
lanes' ``scan_en`` slew (up to 571 ps, where the wide wires did not take), the static drop, and the DRC
rules above. DRC ran on 28 of its 224 windows on the second layout (134 GCUT.AUX.1, 11 M2.A.1, 10
M4.W.5, 1 M3.A.1) and not at all on the last one. Not run on the routed top: equivalence, the gate-level
runs, the bench and the mutants.
