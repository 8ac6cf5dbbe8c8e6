025: buffers at the ports into the lanes, spare gates and hold pads
===================================================================

Run 023 left the top one sign-off item short: ``electrical`` counted the 368 ports that meet a lane pin
as unbuffered, and rightly, since the top had no cell at them. This run gives each of those ports a buffer
of the top beside its pin, adds a spare gate set to the strip, and moves the hold at the ports into the lanes
from the root delay to pads placed after routing. It was built on the lane of run 023 (unchanged, copied
into the build) with ``make final-top THREADS=8`` from the commits 4b68fe3, b377bc7 and e1d0a90 and the
root delay and hold pad changes that follow them, and judged at the tree, at global route and on the routed
layout, in several passes of the top's back end. The last pass is the layout that the sign-off figures of
release 1.3 were recorded from (``runs/signoff.csv``).

Port buffers
------------

The buffers stand in short rows outside the lanes' 2 um halo: one block along the east edge for each row
of lanes (x 345.06 to 348.408 um) and one under each southern lane (y 1.08 to 6.48 um). The east margin
grew from 4 to 6.4 um, so that an M5 pair of the grid crosses the east blocks, and the die from 347.06 to
349.49 um (103,986.7 um2, under the 104,000 um2 limit). The grid reaches every new row (all shapes of VDD
and VSS connected on the placed top).

The first placement put 1,080 of the strip's cells into the empty south rows, and the fences kept them out
only once each had a group. The buffers of the west lanes' outputs sit at the end of 140 um of channel,
where the slew is 65 to 120 ps, and that decides their cost:

.. list-table:: Worst wide-mode setup at SS, lanes' output ports, ps
   :header-rows: 1

   * - Stage
     - Run 023 (no buffer)
     - LVT BUFx4
     - SLVT BUFx6f, BUFx12f at lane_clk
   * - tree (placement's estimate)
     - -16.0
     - -67.6
     - -35.2
   * - global route
     - +14.0 (worst of the top)
     - -30.9
     - -10.1
   * - routed, flow's extraction
     - +52.0
     -
     - +23.7
   * - sign-off
     - +27.5
     -
     - +7.3

The SLVT BUFx6f was the fastest of nine buffers tried at the tree. The BUFx12f at each ``lane_clk`` port
gives the lane's output clock a sharper edge at the far end of the channel (74.6 ps against 109.6 ps) and
took 10.5 ps off the lane's own clock-to-output. Sign-off's ``port_buffers`` item passes.

Spares and repair
-----------------

The 400 spares and 80 ties legalized without a placement error. At global route the top's own worst
paths came out 12.6 ps short (the trainer's complex multiplier), where run 023 had +14.0 ps: the repair
stops at its worst end, which was now a west lane's output whose nets are held. A pass without spares was
worse (-23.4 ps), so the spares are not the cause. Sign-off on that layout failed ``slack`` by 4.7 ps on the
multiplier and ``electrical`` on one slew, ``u_lane4/ctl_mute`` at 322.7 ps against the lane view's
278.4 ps (266.4 ps on the flow's extraction). ``SLEW_MARGIN = 20`` on the global route's repair took that
net to a stronger driver, and the next pass met both: sign-off ``slack`` +7.3 ps setup (``lane_data[123]``)
and +5.1 ps hold, ``electrical`` 19 of 19. A threshold swap stage after the hold pads changed no cell on
any pass, because the repair stopped at the same held output, and was dropped.

Root delay and hold pads
------------------------

With one pad per endpoint the first pass left 15 endpoints under 0 ps at FF (-3.84 ps): a BUFx2 makes up
about 4 ps there. The hold pad ECO now runs up to four rounds, and the passes after it ended with hold
+3.0 to +3.1 ps at FF on the flow's extraction after two rounds of 63 to 83 and 28 to 44 pads.

On this layout the core skew and the top's latest narrow-mode sink add up to about 443.7 ps whatever the
pair (the lane flops end at 416 to 421 ps and the top's tree spreads over 22.8 ps), so the aims of 90 ps and
340 ps, which add up to 430 ps, can't both be met. The chooser now holds the limits with 2 ps to spare and
leaves hold down to -15 ps to the pads, and it took BUFx2 and BUFx4f: core skew 96.2 ps at SS, top 320.4 to
343.2 ps wide and 324.7 to 347.5 ps narrow (``make clocks-top``: every limit passes, the aims are missed by
6.2 and 7.5 ps). A tree bound of 20 ps in place of 40 ps moved every top sink 22 ps later and left the spread
at 21.9 ps, so it was not kept.

Not run on these passes: DRC, LVS, antenna, grid, IR, the gate-level checks and the switching simulations.
They run in release 1.3.

Sign-off in parts on the last pass
----------------------------------

Sign-off ran on the last pass's layout in three partial runs, with the lane's views and sign-off of run 023:

.. code-block:: text

   PASS  placement    4 of 4      PASS  constrained  26 of 26    PASS  crossings   12 of 12
   PASS  size         2 of 2      PASS  exceptions    3 of 3     PASS  equiv        6 of 6
   PASS  design      14 of 14     PASS  sdc          43 of 43    PASS  macros      15 of 15
   PASS  bench       26 of 26     PASS  goals         3 of 3     PASS  gatesim     24 of 24
   PASS  electrical  19 of 19     PASS  structure     6 of 6     PASS  parasitics   3 of 3
   PASS  slack       84 of 84     PASS  grid          7 of 7     PASS  corners     14 of 14
   PASS  routing      6 of 6      PASS  rtl           7 of 7     PASS  ir           2 of 2
   PASS  power       14 of 14     N/A   antenna (no rules in the kit)
   figures: die_area_um2=1.0399e+05 cell_area_um2=7818 wire_length_um=4.3325e+05 power_mw=269.24
            setup_slack_ns=0.007283 hold_slack_ns=0.005114 timed_endpoints=59020

Setup is +7.3 ps in wide, +77.1 ps in narrow and +304.9 ps in shift at SS, and hold +5.1 ps at FF in every
mode. The top's figures of this layout are recorded in ``runs/signoff.csv`` (power with the lanes' 19.89 mW
each, from a run of ``power`` alone once the lane's sign-off run was in place; without it the lanes count
nothing and the figure was 110.09 mW). ``record`` failed in the first partial run on the figures of run 023,
as it must on a new layout. Not run here: ``drc``, ``lvs``, ``clocks``, coverage and mutants, and our own
gate-level checks but ``make clocks-top``.
