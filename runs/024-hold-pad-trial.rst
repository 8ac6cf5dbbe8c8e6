024: a trial of hold pads at the ports into the lanes
======================================================

In run 023 hold at the top's port registers into the lanes' input pins set the root delay (BUFx5, BUFx4),
and the top's latest sinks came to 346.5 ps in wide and 349.7 ps in narrow mode against the 340 ps target.
This trial asks whether padding those ports lets the root delay follow the targets instead. ``make
hold-eco-trial`` (64efa4e, ``scripts/hold_eco_trial.tcl``) ran on run 023's routed database before fill,
in the checkout of run 023, and wrote only into its own folder:

* the second root delay buffer set to BUFx5, the pair that best met the targets on run 022's database;
* every endpoint under 2 ps of hold at any scene, on the layout's own extraction, given a BUFx2 beside its
  driver: 20 endpoints, all input pins of lanes 3, 5 and 7 (``tap_data``, ``tap_addr``, ``tap_valid``),
  from -2.35 ps up;
* the 21 cells legalized alone, their nets routed again incrementally, and the layout extracted anew.

.. list-table:: Flow's extraction, ps
   :header-rows: 1

   * - Figure
     - Run 023 (BUFx5, BUFx4)
     - Trial (BUFx5, BUFx5, 20 pads)
   * - core skew at SS, wide / narrow
     - 85.0 / 85.0
     - 92.9 / 92.9 (target 90)
   * - core skew at FF, wide / narrow
     - 78.3 / 78.2
     - 82.3 / 82.2
   * - top flops and SRAMs at SS, wide
     - 325.2 to 346.5
     - 317.3 to 338.0 (target 290 to 340)
   * - top flops and SRAMs at SS, narrow
     - 328.3 to 349.7
     - 320.4 to 341.2
   * - worst hold at FF, wide / narrow / shift
     - +1.3
     - +1.98 / +2.01 / +2.04
   * - worst setup at SS, wide
     - +35.8
     - +35.8

The router left the two markers that the top's layout already had (M6 spacing at lanes 4 and 5). The trial
moves the worst target excess from 9.7 ps (the top's narrow sinks) to 2.9 ps (the core skew) and 1.2 ps
(the top's narrow sinks), with hold kept. It is not part of the flow: a root delay judged on the targets
with hold left to pads, and the pads placed by the same hook, would need another whole run. Not run on
this layout: sign-off, our own gate-level checks and the switching simulations.
