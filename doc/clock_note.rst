=======================
Dronero-BSP clock note
=======================

The core clock enters at the middle of the west edge as ``clk_a`` (wide,
1,200 MHz), ``clk_b`` (narrow, 960 MHz) or ``scan_clk`` (shift, 100 MHz),
and passes the glitch-free mux ``u_core_clock_mux`` beside the pins. The
mux's gated inputs meet in a NOR3x2 and an INVx5, whose rise and fall delays
are matched so that the clock keeps its duty cycle. From the inverter the
clock takes three ways:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Branch
     - Cells from the mux
   * - top flops
     - two root delay buffers, whose sizes are chosen once the routing
       stands, then the tree that the flow builds over the strip
   * - SRAM clock pins
     - the same tree, each pin behind a BUFx6f of its own, one level above
       its nearest register leaf
   * - lanes
     - one BUFx24 for each row beside the mux, one BUFx24 for each lane at
       the strip's east edge, a wire matched in length on M6 and M7 to the
       lane's ``core_clk`` pin, then the lane's own tree

The lane path is longer than the top's tree, so the two root buffers delay
the top toward the lanes. Inside each lane the core tree starts at the pin,
and the lane's own mux selects ``lane_clk[k]`` (wide) or the core clock
(narrow, shift) for its output domain. ``obs_clk`` has a tree of its own
behind a test mux, which passes ``scan_clk`` in shift.

The figures below are nominal propagated arrivals on the extracted layout,
the middle of the early and late arrival, without the 5% derates that the
timing checks apply. Skew is the spread of these arrivals over every sink of
the core clock: the top's flops, the SRAM clock pins and the flops of all
eight lanes. The lane flops are the lane's pin arrival plus the nominal
earliest and latest flop arrival that the lane's own report gives. The derated figures are the earliest early
and latest late arrival. Targets and limits come from the specification,
section "Clock tree budget". They hold in the functional modes, and the
shift figures are given for information, since the 100 MHz shift clock has no
budget and its hold is checked by sign-off. In shift the top's flops include
the observation domain, whose tree was not balanced against the core's.

.. include:: clock_figures.rst

The figures come from ``make clocks-lane clocks-top`` in run 035, which is
release 1.5 (``make signoff`` from a clean checkout of 7c3aa33), and ``make
clock-note`` writes the tables from those reports. Every limit holds in both functional modes at both corners:
the top's flops and SRAM pins reach 346.3 ps in wide and 349.5 ps in narrow
mode at SS against 350 ps, and the core skew is 85.7 ps at SS (85.8 ps in
narrow mode) and 81.4 ps at FF against 100 ps. The targets for the lane pins'
match (4.5 ps at SS, 4.6 ps at FF, against 15 ps) and slews (8.0 ps and
9.1 ps, against 10 ps) and for the output domain's skew are met, and the
others missed. The two root delay buffers are sized after routing on the
layout's own extraction (BUFx6f and BUFx6f in this run), with hold at the
top's port registers into the lanes left to the hold pads that follow. The
top's tree spreads over 22 ps and the lane flops end at 410 to 414 ps, so the
core skew and the top's latest narrow-mode sink add up to about 435 ps for
every pair, against 430 ps for the flow's aims of 90 and 340 ps and 450 ps
for the limits. The mux, two BUFx24 and about 280 um of wire bring the clock
to the lane pins at about 225 ps at SS, and the lane's tree adds about
175 ps, against the plan's 200 and 140 ps.
