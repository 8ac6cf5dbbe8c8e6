028: the top's whole sign-off on run 027's layout
================================================

Run 028 is ``signoff run signoff/bsp_top.toml -j 10`` on the layout of run 027, which is the layout that
4321da3 and every later commit build from a clean checkout (run 027 repeated run 026's databases bit for
bit up to the route stage, and only that stage changed), with the lane's sign-off of run 026 in place and
the hold row of run 026 still in ``signoff/pending``. Beside it ran our own scan shift, four-state reset and
floorplan checks on the same netlists.

.. code-block:: text

   PASS lock, placement, size, structure, grid, design, equiv, crossings, bench, coverage, macros,
        parasitics, electrical, corners, power, routing, lvs, ir, rtl, gatesim, constrained, clocks,
        exceptions, sdc, mutants, drc, goals                                              (27)
   FAIL slack   84 of 85: nothing fails under the pending row bsp_top:slack:hold/shift/FF: remove the row
   FAIL levels  bsp_lane: no run of its own has judged this GDS
   FAIL record  16 of 17: power_mw 110.62, recorded as 269.77
   figures: setup_slack_ns=0.012611 hold_slack_ns=0.002352 wire_length_um=4.3472e+05

The hold path that failed in run 026 (``scan_in[0]`` to a polyphase flop's SI, -0.7 ps) passes, the
worst hold is +2.4 ps, and ``slack`` fails only because the pending row now stands over nothing, which
sign-off counts as a fault of the list. The row was removed (fd95fbb). ``levels`` and ``record`` fail for
one cause of this run's set-up: the lane's sign-off run was copied into the build from run 026 rather than
made there, so ``levels`` finds no run of the lane's own on this GDS and ``power`` counts the lanes at
nothing (110.62 mW for the top alone, 269.77 mW with the lanes in run 026). In run 026, whose lane run was
made in the same build, both passed. Our scan shift (58 chains), four-state reset (wide and narrow) and
floorplan checks pass on these netlists. Not run on this layout: the flat timing, IR sum, area report,
uncut DRC and switching simulations of ``make signoff`` (they ran on run 026's layout, which differs by 94
hold pads), and the lane's sign-off, whose layout is run 026's bit for bit. A whole ``make signoff`` from a
clean checkout has not been made at this commit.
