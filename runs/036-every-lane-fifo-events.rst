036: sign-off of release 1.5's layout with every lane's FIFO events in the bench
================================================================================

Run 035's top mutation check left survivor 95: the overflow flag register at lane 0's pins held at 0. It
survived because ``test=rst_lane`` stopped only lane 5's clock, so no other lane ever overflowed. The bench
now stops every lane's clock for 40 core cycles in full traffic and checks each lane's overflow count
against the samples that it lost, then runs every lane's clock at twice its rate for 32 cycles and checks
one or two underflows on each lane (d91a50c). ``make bench-faults`` plants both flags held at 0
(``lane_overflow_lost``, ``lane_underflow_lost``), and each is caught.

Run 036 is the sign-off command of both levels, ``signoff run signoff/bsp_lane.toml -j 5`` and
``signoff run signoff/bsp_top.toml -j 10`` side by side, on run 035's build at 7f56399, whose commits since
7c3aa33 change only the bench, the planted faults, the testbench notes and ``runs/signoff.csv``. No stage
of the flow was rebuilt, so the layout is release 1.5's.

.. code-block:: text

   SIGNOFF PASS bsp_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bsp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  bench        26 of 26 items passed, 1045 s      (top; 26.3 s of RTL simulation)
   PASS  gatesim      24 of 24 items passed, 1163 s
   PASS  mutants      2 of 2 items passed, 2256 s
   make bench-gate on run 035's routed netlists: BENCH PASS, 66 s
   make bench-faults: 16 of 16 caught

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Run 035 (7c3aa33)
     - Run 036 (7f56399)
   * - top mutants, all / control
     - 29 of 30 / 16 of 20
     - 29 of 30 / 17 of 20
   * - lane mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - top coverage, lines / branches
     - 99.2% / 98.2%
     - 99.2% / 98.2%
   * - timing, power, area
     - as in run record 035
     - the same, read from the same layout

The mutant draw is that of run 035, since the RTL is the same. Survivor 95 is now caught by
``test=rst_lane``. Survivors 7, 92, 99 and 101 remain, each listed with its reason in the testbench notes,
and mutant 109 hung in ``test=rst_lane``, which counts as caught.

Not run again: the layout, our own checks other than ``bench-gate``, the switching simulation and the
hand-off views, which read the layout and do not use the bench. Two checks of the new case have not been
seen to fail on a planted fault (no underflow during the clock stop, no overflow during the fast run).
