002: boundary registers and per-lane port registers
===================================================

Commits f278d18, 31a1ccb, 7ea79d5 and b83c7b2, from the paths of run 001.

In the lane, every input from the top now goes straight into a flop and every output leaves from one. The
core side takes its synchronous reset from a flop at ``core_rst_n``, and ``out_valid`` is gated by a copy of
the output-side reset that drives nothing else, so the gate at the pin no longer waits for the reset tree.
The top's pins sit at the south end of the lane's west edge, where the top's wires arrive through the
channel below each row, and the outputs get a BUFx4f.

At the top, each lane has its own port registers (``u_lane_port0`` to ``u_lane_port7``): a copy of the tap
bus, the controls, ``sub_valid``, a reset synchronizer copying the core reset, and the lane's status. Each
pair of lanes has an inclusive region at the strip's east edge, level with its row, that holds those
registers, so every net between the strip and a lane joins one register to one pin. The tap bus and
controls reach the lanes one cycle later and the status returns one cycle later, which the loader, the mode
switch and the training allow. Long nets are estimated on M4 and M5, where the router takes them.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - WNS before (ps)
     - WNS after (ps)
     - TNS before to after (ps)
   * - lane, wide
     - -35.2
     - +6.0
     - -1,730 to 0
   * - lane, narrow
     - +41.4
     - +58.2
     - 0 to 0
   * - top, wide
     - -375.9
     - +14.4
     - -6,332 to 0
   * - top, narrow
     - -173.9
     - +32.5
     - -1,324 to 0

An intermediate top run without the status registers read -113 ps, with 477 endpoints failing from
``u_lane6/sts_lane_reset`` through the training's abort logic. With the platform's mean wire estimate in place
of the upper-layer one, the same database reads +15.4 ps wide and -22.0 ps narrow. The narrow miss is the
asynchronous path from ``lane_rst_n[1]`` to ``lane_valid[1]``, bounded at one period against a 520.8 ps output
delay, through two reset-synchronizer clears and 140 um of channel wire.

.. image:: 002-top-placed.png

.. image:: 002-lane-placed.png

Not checked in this run: hold (no clock tree yet), the shift mode, and equivalence of the new lane netlist.
