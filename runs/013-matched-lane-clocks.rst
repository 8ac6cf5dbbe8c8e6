013: matched lane clock wires
=============================

Run 010 showed that the router keeps every clock net at the default width, so a wide rule cannot make the
east lanes' long wires as fast as the west lanes' short ones. This run gives each lane a driver and a wire
of its own instead (7cc3c71). Beside the core mux, one BUFx24 for each row drives the row's two lane
drivers (BUFx16f) at the strip's east edge, level with the channel below the row, and each lane driver
feeds one lane pin. The four row nets are routed as long as the longest, and so are the eight lane nets
(``set_net_routing -match_length 2``), all on M6 and M7. The lane was rebuilt on the RTL of run 009 (trim
and lag search), and the top on eb811e0.

Lengths came out as asked, all on M6 and M7::

   lane_clock_lane0  M6 160.8  M7 4.4   total 165.6 um
   lane_clock_lane4  M6 150.8  M7 12.4  total 163.6 um
   lane_clock_row0   M6 8.4    M7 110.1 total 118.6 um
   lane_clock_row2   M6 78.5   M7 37.7  total 116.8 um

Both lanes of a row now reach their pins within 2.3 ps, with slews within 13 ps of each other. Rows 1 and
2 came 25 to 30 ps later than rows 0 and 3, because the tree builder took the row buffers' inputs for
sinks and put two of them behind a BUFx4 of its own::

   u_core_clock_mux.u_or/Y (OR3x4_ASAP7_75t_L)         108.6
   clkbuf_leaf_1__09779_/Y (BUFx4_ASAP7_75t_L)         147.4
   lane_clock_row23724/Y (BUFx24_ASAP7_75t_L)          176.1
   lane_clock_lane43718/Y (BUFx16f_ASAP7_75t_L)        228.4
   u_lane4/core_clk (bsp_lane)                         262.6

The tree builder also balanced the top's registers toward the lanes' flops and took them past the
specification's 350 ps:

.. list-table::
   :header-rows: 1

   * - Wide, SS, nominal
     - Run 010
     - Run 013
     - Target
   * - lane pins (ps)
     - 186.2 to 228.5
     - 211.8 to 243.9
     - within 15
   * - lane pin slews (ps)
     - 31.2 to 150.0
     - 101.7 to 114.9
     - within 10
   * - top flops and SRAMs (ps)
     - 300.4 to 341.8
     - 322.1 to 367.5
     - 290 to 340
   * - core skew (ps)
     - 103.5
     - 104.8
     - 90

The test controls now meet the lane view's slew limit of 319 ps with room: ``test_mode`` reaches the east
lanes at 84 to 112 ps and ``scan_en`` at 87 to 125 ps (shift, SS), against 365 ps in run 008.

The next run (014) builds the trunk once the top's tree stands, so that the tree builder neither buffers
it nor pads the top's tree for it. Not run: sign-off of the top, our own gate-level checks.
