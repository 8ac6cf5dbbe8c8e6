018: the east lanes' controls on M6 and M7
==========================================

Run 017 left ``ctl_mute`` of ``u_lane4`` and ``u_lane0`` at 310.3 and 284.6 ps against the lane view's
279.2 ps. Each comes from a single port register at the strip's east edge over about 150 um of plain
channel, on the layers that the router chose. The east lanes' ``ctl_*`` nets now join the nets held to M6
and M7 (``flow/bsp_top/channel_nets.tcl``), as ``test_mode`` and ``scan_en`` did in run 013. The top was
built again from its placement on the same lane, in the second checkout of run 017.

``signoff run --only electrical,slack`` on that layout::

   FAIL  electrical   18 of 20 items passed
         fail pending/slew/*: nothing fails under the pending row bsp_top:electrical:slew/*: remove the row
         fail port_buffers: 368 ports meet logic with no buffer or pad between (open, a fault of the check)
   PASS  slack        84 of 84 items passed
   figures: setup_slack_ns=0.036469 hold_slack_ns=0.00453

No slew is over its limit any more, so the row is gone from the pending list. The clock figures barely
move (wide, SS, nominal: lane pins within 5.3 ps, slews within 14.1 ps, top flops and SRAMs 319.3 to
347.2 ps, core skew 92.5 ps; 85.0 ps at FF).

Not run on this layout: the whole sign-off and our own gate-level checks. The whole run of run 017 and the
``ir`` run after it stand for the rest of the top until one is made.
