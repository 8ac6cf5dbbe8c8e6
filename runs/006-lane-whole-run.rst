006: the lane's whole sign-off run after the testbench's changes
================================================================

Commit 75cdca5, on the layout of run 004.

The testbench gained checks for the survivors of the mutation runs, and every lane's library set now
has a small fifth tap, so that the fifth tap register of the FIR carries data. The lane's own mutation
draw had left a stuck bit of that register uncaught (26 of 30 needed, 25 caught). With the fifth tap in
the sets it is caught.

::

  PASS  mutants      2 of 2 items passed
        all pass 86.667 % (at least 85), 26 of 30 caught
        control pass 95 % (at least 70), 19 of 20 caught

The whole run on the layout of run 004 then passed 26 checks and failed one:

::

  FAIL  record       16 of 17 items passed
        fail power_mw: 19.629, recorded as 18.817 (within 0.376)
  SIGNOFF FAIL bsp_lane (not signed off): 26 passed; failed: record

The workload now drives every tap of every lane, so the lane's power on it rose by 4.3%. The figure was
recorded again from a run of the power check alone. No further whole run was made, so the lane's
SIGNOFF PASS is expected but not yet seen.

The remaining survivors (the underflow synchronizer's first stage inverted, the port reset copy and the
lane mux's request synchronizer never reset, and a reset value of a shadow tap that no commit can expose)
cannot be seen at the ports; tb/README.rst gives the reasons.
