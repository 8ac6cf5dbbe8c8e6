015 and 016: the lane signs off, and the top's tree is set between the lanes and 350 ps
===========================================================================================

The lane was routed again with its M5 pairs every 2.7 um (b2a6e22). At 5.4 um the output drivers at the
south end of the east edge dropped 3.25 mV on VDD, 0.46% against the specification's 0.4%, most of it along
the M2 rails between the pairs::

   fail drop/VDD: 0.46371 % (at most 0.4), 3.25 mV at output60 (123.606, 13.77)   (pairs every 5.4 um)
   drop/VDD: 0.245 % (at most 0.4), 1.71 mV at output60 (124.902, 13.77)            (pairs every 2.7 um)

Its whole sign-off run then gives SIGNOFF PASS with 27 checks passed (``--record``): setup +20.2 ps and
hold +11.2 ps, IR 0.245% on VDD and 0.232% on VSS, 4,951.5 um2 of cells on a die of 8,397.5 um2, 19.95 mW,
28,167 synthesized cells. The lane's own tree takes 182.1 ps on average at SS with 10.2 ps of spread, and
in narrow mode the output domain follows the core tree within 1.4 ps. Our scan shift passes through its
six chains (853 to 858 flops) and the floorplan check passes.

The top was routed twice on this lane with the trunk of run 014, every SRAM clock pin behind a buffer of
its own and the observation regfiles 12 um in from the strip's edge. Only the first of the two root buffers
of the top's tree changed. Its size moves every register of the top together, and the two runs straddle
both of the specification's limits:

.. list-table::
   :header-rows: 1

   * - Wide, nominal (ps)
     - Run 015, BUFx6f first
     - Run 016, BUFx4 first
     - Target
     - Limit
   * - lane pins, SS
     - 221.5 to 226.2
     - 6.1 apart
     - within 15
     -
   * - lane pin slews, SS
     - 14.4 apart
     - 13.5 apart
     - within 10
     -
   * - top flops and SRAMs, SS
     - 312.6 to 340.3
     - 323.8 to 351.4
     - 290 to 340
     - 350
   * - lane flops, SS
     - 398.5 to 413.4
     - 396.5 to 412.8
     -
     - 595
   * - core skew, SS / FF
     - 100.8 / 89.8
     - 89.0 / 83.9
     - 90
     - 100

Run 015 went through the whole sign-off of the top: 27 checks pass (setup +38.9 ps wide and +131.1 ps
narrow at SS, hold +1.2 ps at FF, DRC clean on 210 windows), ``electrical`` stays open on
``u_lane0/ctl_mute`` (283.0 ps against 279.2 ps) and on the ports that join a lane pin, and ``ir`` stopped
on a bump point beyond the redrawn die (see run 017). Our flat timing on it missed hold at the
top's own scan outputs by up to 35.4 ps at FF (``u_polyphase.g_branch[1].g_part[1].saved[0][3]`` to
``scan_out[1]``): their budget counts from the mean arrival at the registers, and flat that mean takes in
the lanes' 40,000 flops, some 80 ps after the top's. Run 017 takes a BUFx5 as the first root buffer and
puts six BUFx2 behind each of the top's ten chain ends.
