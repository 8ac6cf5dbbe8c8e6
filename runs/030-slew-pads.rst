030: slew pads after routing, and the figures for the release run
=================================================================

Run 030 takes run 029's build to 4fad834 and runs the route stage again from the same global route, with
the slew pad ECO last (``make THREADS=8 final-top``, 6 minutes), then the whole sign-off of both levels
with ``--record`` (lane ``-j 5`` beside top ``-j 9``). Every ECO before it chose as in run 029: BUFx6f and
BUFx6f at the root, 8 hold pads in two rounds. The new step found one lane input over 80% of its limit:

.. code-block:: text

   slew pad ECO: 1 lane inputs over 80% of their slew limit
   slew pad ECO: u_lane4/ctl_bypass at 305.9 ps (limit 309.1 ps) gets slew_pad_010264 at (75.5, 95.0)
   slew pad ECO slow: setup 22.05 ps, hold 35.37 ps
   slew pad ECO fast: setup 161.60 ps, hold 8.76 ps
   slew pad ECO: 1 pads

Sign-off's ``electrical`` now passes (19 of 19), the worst slew in the top 261.7 ps against 320 ps on a
flop's SE. The timing of run 029 is unchanged but for hold in shift mode (+6.6 ps, was +6.7 ps):

.. code-block:: text

   SIGNOFF PASS bsp_lane: 27 passed; not applicable: ..., record
   SIGNOFF FAIL bsp_top (not signed off): 28 passed; failed: levels; not applicable: ..., record
     fail bsp_lane: no run of its own has judged this GDS

``levels`` failed because the lane's run had not ended when the top's began; ``make signoff`` runs them in
order. For the same reason the top's power counted the lanes at nothing (110.69 mW), so ``power`` was run
again alone with ``--record`` once the lane's run had ended. ``runs/signoff.csv`` now holds this layout's
figures: the exceptions (24) and maximum delays (6.1415 ns) of the new ``reg_rdata`` bound, setup
+9.9 ps, hold +6.6 ps, cell area 7,807.7 um2 and wire 436,330 um at the top, and the lane's figures of
run 029, whose layout this run did not touch.
