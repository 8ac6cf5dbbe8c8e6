021: release 1.1, the core mux's OR rebuilt for the duty cycle
================================================================

Run 021 is ``make signoff THREADS=8 LANE_SIGNOFF_JOBS=6 TOP_SIGNOFF_JOBS=10
CHECK_THREADS=4`` in a fresh clone of e39bdf5 with an empty build folder. It
mends the fault that failed the switching simulation with SS delays in run
020: lane 6's mux output, which carries the core clock while its lane reset is
held in wide mode, had low phases of 359.5 ps against a floor of 375.0 ps,
and 32.8 ps of the 57.3 ps of distortion came from the top mux's OR3x4, which
falls much slower than it rises at SS. The run took 3 hours 44 minutes: 2 hours
2 minutes to the checks, then 1 hour 42 minutes for the switching runs.

Cause and fix
-------------

The kit's OR3 is a NOR3 with three p-type transistors in series and an
inverter behind it, so its output falls late, and the OR3x4's slow falling
edge also slows the next buffer's fall. Static timing at the mux's load
(11.5 fF, four BUFx24 and a BUFx5) from the Liberty tables gives these
differences between fall and rise, at the next buffer's output:

.. list-table::
   :header-rows: 1

   * - Output stage
     - SS (ps)
     - FF (ps)
     - Rise delay at SS (ps)
   * - OR3x4 (run 020)
     - 40.3
     - 18.3
     - 57.1
   * - OR3x2
     - 23.0
     - 12.5
     - 67.9
   * - NOR3x2 and INVx5
     - 1.2
     - 0.3
     - 64.8
   * - NAND2xp67 and NAND3x2 (the branches' AND cells as NAND2)
     - -0.5
     - 0.8
     - 69.9

The NOR3x2 and INVx5 take the least, and need no change to the branches.
The first try put them in the RTL (c07ca0e). The changed netlist gave the
top's tree and its matched lane-clock wires another draw: the lane 1 wire
missed its length (DRT-9860), the lane pins matched within 30.0 ps against
6.3 ps, and the core skew came to 104.9 ps at SS, over the 100 ps limit. That
build was stopped before sign-off and the change taken back (f161ccb). The
pair is now made after detailed routing, on the routed database, by a hook of
the route step (``flow/bsp_top/mux_eco.tcl``, e39bdf5): the OR3x4 goes, an
INVx5 takes its name and place and drives the root net, a NOR3x2 takes its
inputs and is legalized beside it (0.49 um), and the five nets at their pins
are routed again incrementally. Everything before it is built as in run 020,
and the tree's reports and the wire length before the hook are those of run
020 to the digit; the routed wire length is 411,133 um against 411,131.

Static timing on the new layout with the flow's extraction gives lane 6's
``core_clk`` pin 9.3 ps of duty-cycle distortion at SS, against 51.4 ps on
run 020's layout with sign-off's extraction (9.8 ps on the hook's result with
run 020's extraction). The rising edge reaches every core sink 5.9 ps later.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Verdict
   * - lane, RTL to views
     - 6.8
     - passed
   * - lane sign-off, beside the top's back end
     - 41.2
     - SIGNOFF PASS, 28 checks
   * - top, RTL to GDS
     - 23.5
     - passed
   * - top sign-off, beside the gate-level checks
     - 68.5
     - SIGNOFF OPEN: 29 passed, open: ``electrical`` (``port_buffers``)
   * - clocks, floorplan, scan shift, reset
     - 6.7
     - passed but ``clocks-top`` (three targets)
   * - flat timing, IR sum, area report, port buffers, uncut DRC
     - 5.1
     - passed but the lane's utilization (62.4%)
   * - switching without delays, with SS delays, with FF delays
     - 102.3
     - passed

The top's ``electrical`` is open only on its ``port_buffers`` item, the fault
of the check listed in ``signoff/pending``, which is still so with version
1.6d::

   OPEN  electrical   18 of 19 items passed, 642 s
         fail port_buffers: 368 ports meet logic with no buffer or pad between: lane_data[0], ... and 363 more
   SIGNOFF OPEN bsp_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

``record`` passes with run 020's wire length. The lane's DEF, extraction, LEF
and Liberty are those of run 020 byte for byte; its GDS differs only in the
date that the writer stamps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup, wide / narrow / shift, SS (ps)
     - +20.2 / +139.3 / +236.4
     - +33.7 / +127.8 / +301.2
   * - hold, FF (ps)
     - +11.2
     - +1.6 (run 020: +4.1)
   * - flat across the hierarchy, setup wide / narrow / shift SS, hold FF
     - 
     - +23.1 / +126.4 / +229.6, +3.8
   * - IR drop, VDD / VSS
     - 0.244% / 0.233%
     - 1.040% / 1.365%, sums 1.28% / 1.60%
   * - power on the workload
     - 19.96 mW
     - 268.6 mW (estimate, 4 mW an SRAM)
   * - coverage, lines / branches
     - 100% / 99.2%
     - 99.2% / 98.2%
   * - mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 28 of 30 / 17 of 20
   * - die
     - 128.52 x 65.34 um, 8,397.5 um2
     - 347.06 x 297.54 um, 103,264 um2
   * - cells
     - 28,167 synthesized, 31,540 placed
     - 40,472 synthesized, 49,879 placed, 265,395 over all levels
   * - wire length
     - 141,662 um
     - 411,133 um
   * - DRC beyond the stock rules, LVS
     - clean
     - clean

The top's hold at FF fell from +4.1 to +1.6 ps (shift mode; +2.5 ps in wide
and narrow). The worst path is now an input data pin into
``u_input.frame_data[44]``, whose input delay is referred to a flop's clock
pin, so no reconvergence credit applies: the reference's early arrival and
the capture clock's late one both pass the mux, where the NOR3 and inverter
take 17.9 ps early and 24.3 ps late, against 17.5 and 21.0 ps for the OR3x4.
The path had +5.7 ps in run 020. Setup is as in run 020 to the tenth of a
picosecond.

Clocks (``make clocks-top``, nominal): the lane pins within 6.1 ps at SS
(target 15), their slews within 15.9 ps (target 10), the top's flops and SRAM
pins at 323.0 to 341.4 ps in wide and 326.2 to 344.6 ps in narrow mode
(target 290 to 340, limit 350), the lane flops at 400.8 to 417.2 ps (limit
595), and the core skew 94.1 ps at SS (target 90, limit 100) and 82.5 ps at
FF. Against run 020 every core sink is 5.9 ps later and the skew 0.9 ps
wider; in narrow mode ``clk_b`` enters the NOR3 on a slower input than
``clk_a`` and comes 3.2 ps later still. The top's flops, which met their
target in run 020 (339.3 ps), now miss it by 1.4 ps in wide and 4.6 ps in
narrow mode. Faster root buffers of the top's tree would win that back only
by raising the core skew toward its limit, so they stay.

Switching
---------

Each run passes, with every lane matching the model after each of the four
switches:

.. list-table::
   :header-rows: 1

   * - Run
     - Core mux distortion
     - Lane muxes, steady state
     - Lane 6's shortest low phase
     - Timing checks judged
   * - without delays
     - none allowed, none
     - none
     - 416.7 ps
     - 
   * - SS delays (3,255 s)
     - 0.7 ps
     - 1.7 to 6.4 ps
     - 402.0 ps (run 020: 359.5)
     - 0 (522 on synchronizer first stages, 661 on the input data register in
       the switch windows)
   * - FF delays (2,815 s)
     - 0.5 ps
     - 0.8 to 1.5 ps
     - 407.8 ps (run 020: 390.1)
     - 0 (170 on the input data register in the switch windows)

The floor is 375.0 ps: half the 1.2 GHz period less 10% for distortion with
routed delays. Lane 6's shortest low phase falls in its lane reset, when the
lane mux passes the core clock. A second FF run, made by hand on the same
build beside ``make signoff``'s own SS run (``make switching-sim-FF`` with a
folder of its own, 3,370 s), printed the same checks line for line.

``make signoff`` ended with exit status 1 after 3 hours 44 minutes, because
the top's sign-off is open and ``clocks-top`` and the area report miss
targets; every other step passed.

Hand-off
--------

``make handoff THREADS=4`` on the build of run 021, beside the switching
simulations, copied the views, read each back and wrote the manifest (commit
e39bdf5, clean; both sign-off runs named with their verdicts): 25 views,
804.0 MB, PASS in 12.4 minutes.

.. image:: 021-top-route.png
   :width: 560

The routed top of run 021.
