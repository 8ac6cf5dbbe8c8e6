010: the lane at 62% and one clock wire for each row
====================================================

The specification's outline asks for a lane of at most 8,450 um2 and a top of at most 104,000 um2. We
redrew the lane at 62% of run 007's routed cell area (die 128.52 x 65.34 um, 8,397.5 um2) and moved its
``core_clk``, ``test_mode`` and ``scan_en`` pins to the west end of the south edge, where a wire along the
channel below the row meets them head on (edc5c46). The top follows at 347.06 x 297.54 um (103,264 um2).
The RTL was still that of fdecbed; the trim and lag search changes of run 009 came after.

Lane
----

The first placement at 62% reached global route 22.3 ps short, on ``out_valid``::

   u_lane_clock_mux.u_or/Y (OR2x2_ASAP7_75t_L)          92.4
   clkbuf_0__05195_/Y (BUFx6f_ASAP7_75t_L)             117.6
   clkbuf_2_0__f__05195_/Y (BUFx12f_ASAP7_75t_L)       154.4
   u_port_reset_sync.rst_out_n$_DFF_PN0_/CLK           191.9
   out_valid (out)                                     330.7   required 308.3   slack -22.4

The placer had drawn the lane's clock mux to x = 70 um, the middle of the lane, toward ``ctl_narrow`` and
the ``core_clk`` pin, so ``lane_clk`` crossed 58 um to the mux and 46 um back to the output flops. A region
at the south end of the east edge now holds the mux beside the ``lane_clk`` pin (``flow/bsp_lane/floorplan.tcl``).
Global route then met timing and the routed lane passes slack, electrical and placement at sign-off.

.. list-table::
   :header-rows: 1

   * - Lane (wide, SS)
     - First placement
     - Mux held at the east edge
   * - setup after tree repair (ps)
     - -14.6
     - +22.3
   * - setup at global route (ps)
     - -22.3
     - +13.2
   * - core clock insertion, mean (ps)
     - 175.0 (run 007)
     - 169.9
   * - placed utilization
     - 61.3%
     - 60.4%

Top clock
---------

The lane trunk became one buffer beside the core mux driving one BUFx24 for each row, and each row driver
fed both lanes of its row over one wire along the channel below the row, under a rule of 7 times the
minimum width on M6 and M7. The clock report misses every target but the insertion to the lanes' flops:

.. list-table::
   :header-rows: 1

   * - Wide, SS, nominal
     - Run 008
     - Run 010
     - Target
   * - lane pins (ps)
     - 190.5 to 223.7
     - 186.2 to 228.5
     - within 15
   * - lane pin slews (ps)
     - 42.8 to 131.1
     - 31.2 to 150.0
     - within 10
   * - top flops and SRAMs (ps)
     - 298.8 to 337.6
     - 300.4 to 341.8
     - 290 to 340
   * - core skew (ps)
     - 105.9
     - 103.5
     - 90

The routed DEF shows why. Every segment of the wide-rule clock nets is written ``TAPER``, at the default
width, and the row wire of row 2 runs 125 um on M2::

   - lane_clock_row23574 ( lane_clock_row23584 Y ) ( u_lane4 core_clk ) ( u_lane5 core_clk ) + USE CLOCK + NONDEFAULTRULE lane_clock
     + ROUTED M2 TAPER ( 88317 81189 ) ( 212877 * )

The router keeps clock nets at the default width whatever rule they carry, and the earlier channel rules
of runs 005 to 008 never widened a clock wire either. On one shared wire the east lane hangs behind the
west one by the wire's own delay over 137 um, about 20 ps on M6 and several times that on M2.

The next run (013) gives each lane a driver and a wire of its own, matched in length to the longest of
the eight, in two stages, and holds these nets, ``scan_en``, ``test_mode`` and the west lanes'
``lane_clk`` to M6 and M7.

Not run: the whole sign-off of either level, our own gate-level checks. The layout of this run was
replaced by run 011.
