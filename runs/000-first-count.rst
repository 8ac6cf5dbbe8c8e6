000: first synthesis and the choice of TAPS
===========================================

The lane was synthesized alone at the slow corner with LVT, RVT and SLVT cells, registers kept, at each
allowed tap count. The top was synthesized with the lane as a black box. Commit 0bec807 for the lane, bab4769
for the top, high effort.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Lane cells
     - Lane area (um2)
   * - 3
     - 20,243
     - 3,094
   * - 4
     - 24,131
     - 3,668
   * - 5
     - 28,137
     - 4,250
   * - 6
     - 31,290
     - 4,763

The plan asks for the count nearest 27,000 cells a lane, so ``TAPS`` is 5 (commit 19bbb5e). With that
setting and the boundary registers added later, the lane synthesizes to 27,652 cells with 5,194 registers
(commit 7ea79d5).

The top's own logic came out at 26,777 cells without the engine and 41,222 with it, against the plan's
18,000. The analysis bank (12,833) and the DFT (7,819) alone exceed the plan, because the bank does 96
constant multiplies a cycle and every pipeline register of the 18-bit branch sums is a flop. The engine
adds 13,974. We report the corrected size rather than cut function: the top's own logic is about 40,000
cells (39,920 at commit 7ea79d5, 8,936 registers). The specification's ``cells = 36000`` for the top
allows 1.5 times that in the synthesized netlist, so the size check is not at risk, but the floorplan's top
strip had to grow from 55 um to 70 um (run 001).

The scan plan had to follow. A lane holds about 5,200 flops and the top about 8,900, so at most 1,000 flops
a chain needs six chains a lane and ten at the top. The scan ports are ``scan_in[5:0]`` on the lane and
``scan_in[57:0]`` on the top, where bits 9 to 0 are the top's own chains.
