019: make signoff from a clean checkout
========================================

We ran ``make signoff`` in a fresh clone with an empty build folder, with the
threads pinned (``THREADS=8 LANE_SIGNOFF_JOBS=6 TOP_SIGNOFF_JOBS=10
CHECK_THREADS=4``), first at 7023a58 and then at f9b26a0.

The first attempt stopped at the top's clock tree::

   cp: cannot stat 'build/bsp_lane/final/clocks.txt': No such file or directory

The tree step copies the lane's clock report beside the lane's views, and only
``clocks-lane`` wrote that report, which ``make signoff`` ran after the top.
Every earlier build had found the file from a hand-made run. The tree step now
makes the report first, as an order-only prerequisite, because the report only
adds to the tree's log (f9b26a0).

The second attempt built both levels and signed off the lane. The rebuilt
layouts are bit for bit those of the runs they came from:

.. list-table::
   :header-rows: 1

   * - File
     - MD5 of the DEF, first 8 digits
     - Same as
   * - ``bsp_lane.def``
     - d84fdb46
     - run 015 (b2a6e22, 6 threads in the back end)
   * - ``bsp_top.def``
     - d3981aab
     - run 018 (8188176)

The lane's whole sign-off run gave SIGNOFF PASS with 28 checks, ``record``
within 2% of run 015 included, in 33.0 minutes beside the top's back end
(12.8 minutes). The lane took 4.6 minutes from RTL to its views.

We stopped the run during the top's sign-off, when the bench run
``test=start_switch`` showed that the RTL lost a START written in the first
cycle of a mode switch (run 020 carries the fix). The gate-level checks that
had ended by then passed: scan shift of both levels, the four-state reset
and the switching simulation, and both floorplan checks. ``clocks-top`` failed
on the three clock targets of run 018, with every limit met.
