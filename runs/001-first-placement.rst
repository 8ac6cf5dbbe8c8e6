001: first placement of both levels
===================================

Commit e810c54. The lane's outline was sized from its netlist (core = synthesized area, scan twins and 12%
for tree and repair, over 0.62, at 2:1). The top used a 70 um west strip with the nine memories and eight
lanes in two columns east of it, 8 um plain channels, and rows only in the strip.

The lane came out at -35.2 ps (wide), within the 5% target of -42 ps. The top missed badly:

::

   Startpoint: u_tap_library.tap_data[10]$_DFFE_PP_
   Endpoint: u_lane6 (rising edge-triggered flip-flop clocked by clk_a)
        4  109.89   31.71  100.22  187.29 v rebuffer3308/Y (BUFx24_ASAP7_75t_SL)
                  1958.72  650.03  837.31 v u_lane6/tap_data[10] (bsp_lane)
                          -346.89  461.41   library setup time
                                   -375.91   slack (VIOLATED)

One tap bus from the tap library fed all eight lanes. No repeater can stand in the channels, so the net
carried 110 fF and 650 ps of wire with a 1.96 ns slew at the far lane, and the lane's view stretched its
setup table to that slew. ``core_rst_n`` into the lanes missed by about 65 ps for the same reason and because
the lane's view charged its own reset tree at the pin. A west-column lane's ``lane_valid`` missed by 28 ps
through the lane's output reset tree and a weak port buffer.

.. image:: 001-top-placed.png

The fix is run 002.
