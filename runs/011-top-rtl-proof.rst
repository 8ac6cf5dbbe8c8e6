011: the top's rtl check and its proof by units
===============================================

Run 008 left the sign-off check ``rtl`` open on the routed top:

::

  registers: 104 of 9295 registers' next states differ from the RTL: u_dft.a_im[3][0], u_dft.a_im[3][10] ...
  note: 38 registers of the final netlist have no partner: u_dft.a_im_4[3][10], u_dft.a_im_4[3][11] ...

The 104 are ``u_dft.a_re[3]`` and ``u_dft.a_im[3]`` (40 bits that differ) and the outputs of bins 3 and 7
(64 bits without a partner), which read ``a_re_4[3]`` and ``a_im_4[3]``. The 38 are bits 1 to 19 of those two
delayed words. Bit 0 of each is paired.

Cause
-----

We first looked for the usual cause, registers that synthesis drops or joins because they are constant,
equal or complementary from reset. The synthesis script already keeps registers by name, and the
synthesized and routed netlists hold every register of ``u_dft`` that the RTL has, ``a_re_4[3]`` and
``a_im_4[3]`` among them. We then evaluated the data logic of the flagged registers cell by cell from the
library functions, on random values of the registers that feed them. ``a_re[3]`` loads
``diff02_re[0] + diff13_im[0]``, the delayed words copy it, and bins 3 and 7 give the RTL's rounded and
saturated sums for both values of the odd-frame flag. No register stores a complement. So synthesis does
nothing here that the check can't follow, and there is no synthesis fix.

The one thing that sets these words apart is that bit 0 of ``a_re[1]`` and ``a_re[3]`` is the same function
(the LSB of a sum and of a difference of the same operands), and synthesis drives both flip-flops from one
net. The same holds for the other index pairs, which the check pairs correctly, so this is only our best
guess at why it pairs these words with the wrong partners.

Proof
-----

``make equivalence-top`` proves the top in parts. A second synthesis keeps the 17 units of the top apart with
the ports of their RTL modules. Each unit is proved against its own RTL, with the units below it and the lanes
as black boxes, then the glue of ``bsp_top`` with every unit boxed, and last the flat netlist that goes to
layout against the build with the units apart. The sign-off check ``equiv`` already proves the routed netlist
against the flat synthesized one.

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
     - Time (s, 4 threads)
   * - ``bsp_dft8`` (``u_dft``)
     - equivalent
     - 2
   * - the other 16 units
     - equivalent (``bsp_cmul`` slowest)
     - 1 to 8 each
   * - glue of ``bsp_top``, 25 boxes
     - equivalent
     - 1
   * - flat synthesized top against the units build
     - equivalent
     - 6
   * - whole target
     - pass
     - 67

A gate changed in ``bsp_dft8`` of a copy of the units build fails at ``bin_data`` (exit 1), and a gate
changed before ``u_dft.a_re[3][0]`` in a copy of the flat netlist fails at that register (exit 1).

Seven units hold an x of the RTL, such as a constant with x bits or a read past the end of an array, and are
proved with those values as don't-care, as the lane's proof is.

With this proof the configuration lists ``u_dft.*`` under ``[[retimed]]``.

Check after the listing
-----------------------

We ran ``signoff run signoff/bsp_top.toml --only rtl`` on the routed top of run 008 (its DEF and
synthesized netlist copied into this build) with the listing in place. Every item of the check passes. It
took 834 s, against 2,010 s in run 008.

::

  FAIL  rtl          7 of 8 items passed, 834 s
          fail pending/*: nothing fails under the pending row bsp_top:rtl: remove the row
          note: not a full proof: 170 of 28575 compare points rest on 20000 random cycles
                (u_trainer.u_cmul.ii_high_2[10] ... and 167 more)

The only failure was the stale row of signoff/pending, which is gone. The 170 points left to random cycles
are the partial products of ``u_trainer.u_cmul``, which ``make equivalence-top`` proves with ``bsp_cmul``.

.. list-table::
   :header-rows: 1

   * - Item of rtl
     - run 008
     - this run
   * - registers
     - 104 of 9295 differ or unpaired
     - pass
   * - registers of the final netlist with no partner
     - 38
     - none
   * - points left to random cycles
     - 310 undecided
     - 170
   * - ports, outputs, clocks, resets, macros
     - pass
     - pass

Not checked
-----------

The proofs hold ``scan_en`` at 0 and run with ``control_rule: off``, so glitches and crossings are left to
sign-off, as in the lane's proof. The rtl check was run on the routed top of run 008 alone, not on a new
layout.
