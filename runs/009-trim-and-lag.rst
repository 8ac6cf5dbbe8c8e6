009: trim level and lag search on a narrow carrier
===================================================

Two functional misses were open against the RTL of fdecbed: the trim's level over the workload's check
window and the lag search on narrow carriers. Both were first made into failing tests (a647b0f), then fixed
in the model (feca886), the lane (a0e9477) and the top (eb811e0). The function checks of the sign-off
command ran on eb811e0 with four threads. No layout was run.

Trim level
----------

The workload with seed 4 failed on lane 6, whose set turns the phase and has a side tap of a quarter of
the main one::

   level: lane 6, main tap 3, output 0.118 dB against its input, phase -0.12 deg
   ERROR 5309671 ns: level: lane 6 output is 0.118 dB from its input, limit 0.1 dB

Seed 3 passed in the sign-off simulator (-0.056 dB on lane 6) and in the four-state simulator (0.089 dB),
so we run both seeds. The model showed the same spread on the same kind of set: -0.147 dB at seed 4 and
0.29 dB at worst over 24 seeds.

The magnitude loop stepped g by a fixed 2^-8 in the slow blocks on the sign of ``A_r - A_z``, with a dead
band of 1/128. Over one block of 16 samples the level error of such a set varies by about 6%, which is 15
times the step. The loop then settles where the error is as often positive as negative and g wanders by
about 1%, which is 0.1 dB, with a correlation time of about 20 blocks. A window of 2,400 samples averages
only a few of those swings. The fast blocks could also hand over a gain 10% to 15% off, which the slow
steps took 40 blocks to remove.

The fix steps g by the level error itself, rounded down to a power of two: ``g >>> s`` with
``s = m + max(lead(A_r) - lead(|E|), 0)``, m = 2 in the fast blocks and 4 in the slow ones. The loop then
averages the error, so the level error over a window is bounded by the gain's change across it. The RTL
forms s in the decision stage and shifts in the level stage, so the pipeline and the 12-sample delay stay
as they were.

Level of every lane against its input, in dB, over samples 1,200 to 3,599 of ``test=workload`` in the
sign-off simulator:

.. list-table::
   :header-rows: 1

   * - Seed
     - RTL
     - Lane 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 1
     - before
     - -0.007
     - 0.014
     - 0.052
     - 0.006
     - -0.007
     - 0.005
     - -0.023
     - -0.025
   * - 1
     - after
     - -0.010
     - 0.027
     - 0.011
     - 0.003
     - -0.020
     - -0.003
     - -0.015
     - 0.012
   * - 2
     - before
     - -0.010
     - -0.032
     - 0.005
     - 0.030
     - -0.000
     - 0.006
     - 0.031
     - 0.009
   * - 2
     - after
     - -0.002
     - -0.035
     - -0.010
     - -0.003
     - 0.015
     - 0.013
     - 0.007
     - 0.008
   * - 3
     - before
     - -0.008
     - 0.020
     - -0.008
     - 0.030
     - 0.038
     - 0.025
     - -0.056
     - -0.018
   * - 3
     - after
     - -0.003
     - 0.024
     - -0.002
     - 0.003
     - -0.003
     - 0.020
     - -0.003
     - -0.012
   * - 4
     - before
     - 0.009
     - 0.047
     - -0.003
     - 0.011
     - 0.053
     - -0.003
     - **0.118**
     - 0.009
   * - 4
     - after
     - 0.014
     - 0.020
     - 0.004
     - 0.002
     - 0.032
     - 0.007
     - 0.004
     - -0.001
   * - 5
     - before
     - 0.060
     - 0.035
     - 0.072
     - 0.003
     - -0.028
     - 0.005
     - 0.013
     - 0.002
   * - 5
     - after
     - 0.017
     - 0.023
     - 0.014
     - -0.007
     - -0.004
     - -0.001
     - -0.003
     - -0.009

Over seeds 1 to 12 the worst lane after the fix is 0.035 dB (seed 2, lane 1). In the model the lane-6-like
set of ``trim_level_over_seeds`` is within 0.055 dB over 24 seeds.

Lag search
----------

The new case lag_narrow puts a carrier a fifth of the subband rate wide, a tenth of that rate off the
centre, on lane 4, so that the correlation turns by 36 degrees from lag to lag while its magnitude at the
neighbours stays near 0.93 of the peak. With the true lag's correlation on the real axis, ``|Re| + |Im|``
reads the neighbour 1.3 times higher. The metric is now ``Re^2 + Im^2``, formed by a shift-and-add squarer
over 38 cycles while the next lag accumulates.

.. list-table::
   :header-rows: 1

   * - Test
     - True lag
     - Picked before
     - Picked after
   * - model, case lag_narrow (``lag_narrow_carrier``)
     - 2
     - 3
     - 2
   * - bench ``test=lag_narrow``
     - 0
     - 1
     - 0
   * - bench ``test=workload``, seeds 1, 3 and 4
     - 1
     - 1
     - 1
   * - bench ``test=train_lag``, a tone, first and second training
     - 1 and -1
     - 2 and 0
     - 1 and -1

The bench knows the true lag from the lane outputs that it loops back. It checks it in the workload and
in ``test=lag_narrow``, not in ``test=train_lag``, whose tone has the same correlation magnitude at every
lag. The case r14 (a silent observation) moved from lag 1 to 2, which its noise decides.

Function checks
---------------

Lock, design, bench (eleven runs, 37.7 s one after another), coverage and mutants, on eb811e0, in
14 minutes with four threads (``make function``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        25 of 25 items passed, 181 s
   PASS  coverage     3 of 3 items passed, 199 s
   PASS  mutants      2 of 2 items passed, 854 s

Coverage is 99.1% of lines and 98.0% of branches (97.9% before). Mutants: 28 of 30 caught and 17 of 20 in
control logic (26 and 17 before). The survivors are those listed in *Top-level testbench*, section
"Mutants that the ports cannot show". The earlier survivor on bit 39 of ``abs_im`` is gone with the
38-bit magnitudes. All model checks pass, and each fails on its broken input.

The runs ``test=lag_narrow`` and ``test=workload +seed=4`` also pass in the four-state simulator (true lag
2 picked there, 0.015 dB on lane 6).

Synthesis
---------

Both levels were synthesized at the slow corner, before and after, with the project's script. The
synthesis figures estimate the layout's wires and buffers.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Cells
     - Registers
     - Area (um2)
     - Estimated core clock slack (ps)
   * - bsp_lane
     - 112950b
     - 28,342
     - 5,194
     - 4,301.5
     - -86 (the FIR)
   * - bsp_lane
     - eb811e0
     - 28,167
     - 5,155
     - 4,270.1
     - -17
   * - bsp_top
     - 112950b
     - 39,547
     - 8,944
     - 10,559.7
     - +4 (the shared multiplier)
   * - bsp_top
     - eb811e0
     - 40,447
     - 9,170
     - 10,692.4
     - 0 (the shared multiplier)

The trim lost its two margin adders, and the lag search gained about 900 cells for the squarer and the
wider metric. The lane's run 007 met timing from an estimate of -86 ps, so the new trim is not expected to
limit it.

Not run: the gate-level runs from random starts, and layout of either level. The lane's RTL changed, so
its layout and the top's routed database (runs 007 and 008) are out of date.
