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
     - two root delay buffers (BUFx5, BUFx6f), then the tree that the flow
       builds over the strip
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
eight lanes. The lane flops are the lane's pin arrival plus the insertion
that the lane's own report gives. The derated figures are the earliest early
and latest late arrival. Targets and limits come from the specification,
section "Clock tree budget". They hold in the functional modes, and the
shift figures are given for information, since the 100 MHz shift clock has no
budget and its hold is checked by sign-off. In shift the top's flops include
the observation domain, whose tree was not balanced against the core's.

.. include:: clock_figures.rst

The figures come from ``make clocks-lane clocks-top`` in run 021, the
release run (``make signoff`` at e39bdf5), and ``make clock-note`` writes the
tables from those reports. Every limit holds in both functional modes at both
corners, and so does the target for the lane pins' match (6.1 ps at SS, 6.4 ps
at FF). Three targets are missed. The lane pins' slews spread over 15.9 ps at
SS and 17.0 ps at FF against 10 ps, and the core skew is 94.1 ps at SS against
90 ps (82.5 ps at FF). Both come from the lane path. The mux, two BUFx24 and
about 280 um of wire bring the clock to the lane pins at about 228 ps at SS,
and the lane's tree adds about 180 ps, against the plan's 200 and 140 ps, so
the top's tree is delayed toward the lanes and the skew is what remains
between its earliest flops and the latest lane flops. The router keeps the
trunk's wires at the default width, so the slews at the lane pins follow each
wire's turns and vias: the west lanes' wires, which take their extra length
as turns, end at 103 to 109 ps, and the east lanes' at 94 to 101 ps (wide,
SS). The top's flops and SRAM pins reach 341.4 ps in wide mode and 344.6 ps in
narrow mode at SS, against a target of 340 ps and a limit of 350 ps: the
mux's NOR3 and inverter, which replaced the OR3x4 in this run to mend the
duty cycle, take 5.9 ps more than the OR on the rising edge, and 3.2 ps more
again from ``clk_b``'s input of the NOR3. Run 020, with the OR3x4, reached
339.3 ps with a core skew of 93.2 ps.
