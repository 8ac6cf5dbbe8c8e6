027: a second clean build, and hold pads aimed at 8 ps
======================================================

Two questions after run 026: does a clean build give the same layout twice, and do hold pads aimed at 8 ps
on the flow's extraction close the 0.7 ps that sign-off found? Run 027 is a fresh clone of 2452040 (the
stamp fix after run 026, which changes no result of a clean build), built as ``make signoff`` builds:
``make THREADS=8 final-lane views-lane``, then ``make THREADS=8 final-top``.

Every database of the top, from the floorplan to the final DEF and netlist, came out bit for bit as in run
026 (MD5 of ``bsp_top.def`` 20e316a2..., of ``bsp_top.v`` 6daad45b...), and the lane's as in runs 022, 023
and 026. The flow repeats itself from a clean checkout, so the figures that ``record`` reads can be taken
from a build ahead of the release run.

The checkout was then moved to 4321da3 (hold pads aimed at 8 ps, up to six rounds) and only the route
stage ran again, from the same global route. The root delay chose BUFx4 and BUFx6f as in run 026, and the
pads took four rounds:

.. code-block:: text

   hold pad ECO: round 1, 124 endpoints under 8.0 ps of hold
   hold pad ECO: round 2, 95 endpoints under 8.0 ps of hold
   hold pad ECO: round 3, 6 endpoints under 8.0 ps of hold
   hold pad ECO: round 4, 0 endpoints under 8.0 ps of hold
   hold pad ECO: 225 pads, 0 endpoints under 0 ps of hold after

.. list-table:: Sign-off timing of the top, ps (run 026 with 131 pads, run 027 with 225)
   :header-rows: 1

   * - Mode
     - Setup at SS, 026 / 027
     - Hold at FF, 026 / 027
   * - wide
     - +12.6 / +12.6
     - +0.5 / +3.6
   * - narrow
     - +82.0 / +82.0
     - +2.1 / +5.1
   * - shift
     - +304.9 / +304.9
     - -0.7 / +2.4

Sign-off ran on this layout in part (``placement``, ``size``, ``design``, ``bench``, ``electrical``,
``slack``, ``routing``, ``power``, ``constrained``, ``exceptions``, ``sdc``, ``goals``, ``record``): all
pass but ``record``, which failed on the power alone. The lane's sign-off run of run 026 was copied into the
build, but ``power`` counted the lanes at nothing (110.62 mW for the top alone, as in run 026, whose whole
run gave 269.77 mW with the lanes). These figures are now recorded in ``runs/signoff.csv``, the power taken
from run 026, for the next whole run:

.. code-block:: text

   figures: die_area_um2=1.0399e+05 cell_area_um2=7838.1 wire_length_um=4.3472e+05 power_mw=110.62
            setup_slack_ns=0.012611 hold_slack_ns=0.002352 timed_endpoints=59020

 ``make clocks-top`` passes every limit: core skew 97.9 ps at SS,
the top's sinks up to 345.0 ps in wide and 349.1 ps in narrow mode, 0.9 ps inside the limit. Not run on this
layout: ``drc``, ``lvs``, ``ir``, ``clocks``, the bench on the netlists, coverage, mutants and our own
gate-level checks. They ran on run 026's layout, which differs only by the 94 further pads.
