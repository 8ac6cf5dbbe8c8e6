012: the placed lane's equivalence proof
=========================================

Placed lane of commit 147d221 (RTL of fdecbed, 5,219 flops), proved against its RTL on 4 threads within the
landing budget of 1,200 s. Since 29118c3 the proof had ended with no answer, and the landing step let it
pass through a row of the pending list.

Cause
-----

We rebuilt the placed lane at the parent of f278d18, at f278d18 and at 29118c3, and ran the present job on
each. The first two proved in 29 and 31 s, and 29118c3 ended with no answer after 521 s of a 600 s budget.
So neither the boundary registers of f278d18 nor the x that fdecbed took out of the FIR was the cause.

29118c3 ties the clear of the lane mux's core branch inactive (``core_rst_n`` of ``u_lane_clock_mux`` is
1). The reference that the check builds from the RTL keeps the branch's three flops (``meta`` and
``data_out`` of its request synchronizer, and the falling-edge ``enable``) as flops with a constant clear,
while synthesis maps them to plain flops. The check pairs no such flops, so it related none of the clock
mux's registers, none behind the output clock, and in the end no register of the two designs at all.

These did not help, each on the netlist of 147d221's RTL:

* naming ``core_rst_n`` and ``lane_rst_n`` as the reset for 8 cycles, with ``test_mode`` held at 0 (no
  answer after 922 s),
* dropping the synthesis stages that guide the search (494 s of a 600 s budget),
* taking x as don't-care (510 s of a 600 s budget).

With the three flops written as plain flops in a copy of the reference, the proof ended in 31 s.

Fix
---

The equivalence script now writes every flop of the reference whose clear is a constant at its inactive
level as a plain flop, which has the same function, and prints the flops that it changed. The other
settings of the job stay as they were: registers free, no reset named, ``scan_en`` held at 0 and
``test_mode`` free, so the proof covers both values of ``test_mode``. The landing step fails again on a
proof with no answer, and the pending row and the README's open item are gone.

.. list-table::
   :header-rows: 1

   * - Netlist, budget
     - Before (3171d7b's parent)
     - After (147d221)
   * - placed lane, 1,200 s
     - no answer after 712 s, step passed as pending
     - proved in 24 s and in 34 s
   * - placed lane with one AND2 before ``u_output.out_data[5]`` turned into an OR2, 1,200 s
     - not run
     - difference at ``out_data[5]`` after 195 s, step fails
   * - placed lane, 5 s
     - not run
     - no answer, step fails

Not checked here, as before: glitches on clocks and clears and the crossings between ``core_clk`` and
``lane_clk``, which the job leaves to sign-off, and the scan path, since ``scan_en`` is held at 0. The
placed lane was not timed in this run.
