004: the lane on its new RTL and constraints, with port buffers
================================================================

Commit 2f2841a, with the lane RTL and constraints of fdecbed and 5090864.

The lane RTL changed under run 003 (the FIR line's tap select, and
``ctl_narrow`` from a port register at the top), and the constraints followed: ``ctl_narrow`` gets 30% of
the core period, and the bounds on the core branch's reset clear are gone. The old placement timed against
the new constraints showed the removed reset path again, as half-cycle recovery and removal misses of up to
26 ps on ``u_lane_clock_mux.u_branch_core``. We synthesized and placed the lane again and ran the back end
from its copy. ``lane_rst_n`` and ``out_valid`` now get a BUFx4f at the pin before the tree.

The global route met setup by 13.4 ps in the wide mode at SS, 161.7 ps in narrow and 233.3 ps in shift,
and hold by 15.0 ps at FF in every mode, with no overflow after the first extra round. The tree puts
1,398 hold buffers in and global routing 177 more, mostly on the scan hops at FF.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 003
     - Run 004
   * - setup, wide SS / TT / FF (ps)
     - +27.8 / +126.3 / +166.5
     - +29.4 / +174.0 / +209.1
   * - setup, narrow SS / TT / FF (ps)
     - -78.5 / +1.6 / +41.4
     - +184.5 / +240.9 / +258.9
   * - setup and recovery, shift SS (ps)
     - -3,400.9
     - +237.7
   * - hold, worst of all modes (ps)
     - +11.5 (FF)
     - +11.5 (FF)
   * - clock latency, core_clk SS (ps)
     - 166.6
     - 169.8
   * - clock skew / port skew (ps)
     - 16.6 / 5.4
     - 13.4 / 6.9
   * - ports without a buffer
     - lane_rst_n, out_valid
     - none
   * - IR drop
     - 0.30%
     - 0.35%
   * - DRC and router markers
     - 0
     - 0

Our own clock report on the extracted layout (``clocks-lane``) gives, at SS, the core tree from 150.7 to
192.0 ps (mean 171.6 ps, spread 11.7 ps), the output domain on ``lane_clk`` at a mean of 122.7 ps (spread
13.0 ps), and in narrow mode the output domain 1.1 ps after the core tree (0.1 ps before it at FF). Every
clock cell is LVT.

Every layout and timing check passes. The run stays open on three items that are not the layout's:

::

  fail unlisted/narrow: 1 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to core_reset_n (core_clk)
  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  error run: runs/signoff.csv has no row for bsp_lane: run once with --record, and commit it

and the remaining checks fail only on their rows in the pending list, which no longer match a fault.

Not checked here: flat timing with the top, and the lane's insertion (170 ps) against the plan's 140 ps
target, which the top's tree must allow for.
