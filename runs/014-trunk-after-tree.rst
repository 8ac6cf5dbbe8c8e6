014: the lane trunk after the top's tree
========================================

In run 013 the tree builder took the lane trunk's row buffers for sinks, put two of them behind a buffer
of its own and balanced the top's registers toward the lanes' flops, past 350 ps. Here the lanes' core_clk
pins leave the root net before the tree is built, and the trunk (``flow/bsp_top/lane_clock.tcl``) is built
after it on the core mux's output, with BUFx24 lane drivers. Three layouts were made on the lane of run 009
(the first two in a scratch build, the third from 4c52c9c with the lane of b2a6e22).

First, with the trunk alone on the mux, the lane pins met within 4.7 ps, but the OR of the mux drove seven
loads (its three tree roots and the four row buffers, 25 fF) with an 84 ps slew, and the pins came at
245 to 250 ps while the top's own tree, no longer padded, ended at 265 to 309 ps. Core skew: 167.8 ps.

Second, two BUFx6f between the OR and the tree's roots delayed the top's tree and left the OR five light
loads. Lane pins 221.1 to 226.2 ps (5.1 ps apart), top's registers 300.8 to 329.9 ps, but the SRAM clock
pins spread from 291.1 to 335.1 ps: a pin hung one level above its leaf came 10 ps early, and one 40 to
50 um from that leaf, which got a buffer of its own, 5 ps late. Core skew: 118.1 ps.

Third, every SRAM clock pin gets a buffer of its own beside it, which stands in for the leaf's buffer, the
observation regfiles stand 12 um in from the strip's edge so that rows 0 and 1 keep their lane drivers and
port registers at the edge, and the second root buffer is a BUFx4. The lane of this run has its M5 pairs
every 2.7 um, and its own tree takes 182.1 ps on average, against 177.5 ps before.

.. list-table::
   :header-rows: 1

   * - Wide, SS, nominal (ps)
     - Run 013
     - First
     - Second
     - Third
     - Target
   * - lane pins
     - 211.8 to 243.9
     - 245.4 to 250.1
     - 221.1 to 226.2
     - 221.8 to 226.9
     - within 15
   * - lane pin slews
     - 101.7 to 114.9
     - 95.1 to 107.9
     - 12.8 apart
     - 14.6 apart
     - within 10
   * - top flops and SRAMs
     - 322.1 to 367.5
     - 265.3 to 309.1
     - 291.1 to 335.1
     - 325.1 to 352.8
     - 290 to 340
   * - lane flops
     - 383.8 to 426.9
     - 417.4 to 433.1
     - 393.1 to 409.2
     - 398.8 to 414.1
     - at most 595
   * - core skew
     - 104.8
     - 167.8
     - 118.1
     - 89.0
     - 90

The third layout meets the skew target at SS (89.0 ps) and FF (83.5 ps), but its top reaches 352.8 ps,
over the specification's 350 ps. The lane side of the budget is fixed by the floorplan: the mux's output
at about 100 ps, two buffers, 118 um of row wire and 164 um of lane wire at the default width, each about
31 ps of RC, and 182 ps inside the lane. The next run (015) takes the BUFx6f back as the second root
buffer, to put the top's flops about 8 ps earlier, inside 350 ps, for a skew of about 97 ps.

Not run: sign-off of the top, our own gate-level checks.
