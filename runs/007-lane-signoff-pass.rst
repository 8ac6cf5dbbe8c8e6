007: the lane signs off
=======================

Layout of commit e0b3343, sign-off configuration of 3bbc019. The whole run gave

::

  SIGNOFF PASS bsp_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. image:: 007-lane-route.png

Four changes since run 006 brought the lane there.

Scan chains. Chain 5 used to start in the output domain, so the lane's views timed ``scan_in[5]`` against
``lane_clk`` and the top's scan inputs crossed into ``lane_clk``. Every chain now starts and ends among the
5,055 core flops, with the 127 output-domain flops cut into six pieces in the middle of the chains (865 to
857 flops a chain). The scan inputs also keep 100 ps of hold margin inside the lane, because at the top they
come straight from the south pins, launched ahead of the lane's flops. Hold repair put about ten buffers on
each scan input.

Outputs. A west-column lane's clock and outputs each cross about 150 um of channel at the top, where the
outputs missed their 50% budget by up to 47 ps at global route. The lane's constraints now load the outputs
with 35 fF and keep 60% of the lane clock period outside the lane, and every output has a BUFx12f. The lane's
clock-to-output with 150 ps of clock slew fell from 327 to 275 ps.

Port buffers. ``ctl_narrow`` met the lane mux's two synchronizers with no buffer (sign-off ``port_buffers``).
It now has a buffer at its pin, like ``lane_rst_n`` and ``out_valid``.

IR drop. The lane is now fed only where the top's M7 straps cross its M6 pins, at the places of a
west-column lane (R9 of the design review). With straps 10.8 um apart the drop was 0.47% on VDD and 0.64%
on VSS, and with 5.4 um still 0.55% and 0.56%. Both peaks sat at the output drivers in the lane's south-east
corner, east of the last M5 strap pair, where only the M2 rails fed them. With the M5 straps centred across
the core the drop is 0.34% and 0.35%.

::

  PASS  ir           2 of 2 items passed
        drop/VDD 0.33671 % (at most 0.4), 2.36 mV at clkbuf_0_core_clk (50.22, 9.99)
        drop/VSS 0.35357 % (at most 0.4), 2.48 mV at output46 (129.222, 14.58)
        static, with ideal supplies: VDD at the 288 points of power.sources; VSS at the 288 points of power.sources
  PASS  electrical   19 of 19 items passed
  PASS  slack        75 of 75 items passed
  PASS  record       17 of 17 items passed

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - run 006
     - run 007
   * - setup, wide / narrow / shift (ps)
     - +29.4 / +184.5 / -
     - +22.1 / +141.5 / +239.0
   * - hold, FF (ps)
     - +11.5
     - +12.8
   * - core clock latency, skew (ps)
     - 170, 13
     - 174, 13
   * - IR drop VDD / VSS
     - 0.34% / 0.35%, pins fed whole
     - 0.34% / 0.35%, fed at the M7 crossings
   * - power on the workload (mW)
     - 19.6
     - 20.1
   * - synthesized cells
     - 27,745
     - 28,342
   * - utilization
     - 59.3%
     - 59.9%

The record of runs/signoff.csv was updated before this run for the new cell count, the excepted endpoints
(160, since scan hops now cross from the core flops into the output domain inside the chains) and the power.
The lane's own scan shift simulation passes on this netlist, with each chain's length traced through the hold
buffers. Not run on this layout: the lane's equivalence job of the landing checks, which ends without an
answer (listed as equivalence-bsp_lane).
