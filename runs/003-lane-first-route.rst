003: first clock tree, route and sign-off of the lane
======================================================

Commits 7d89be1 and 66b2559, on the placement of run 002.

The lane was taken from its placed database through the clock tree, global and detailed routing, fill and
GDS, and its timing views were written from the routed database. The whole sign-off then ran on it.

Clock tree and modes
--------------------

The first tree was built and repaired as the flow does it, with the constraints of the wide mode alone. It
met setup by 20.6 ps and hold by 14.9 ps there, but two faults showed once the other modes were timed on
the same database:

- In narrow and shift, the output domain is clocked from ``core_clk`` through the lane mux, about 45 ps
  after the core flops. The scan chains start in the output domain, so the hop from ``scan_in`` into the
  first flop of a chain missed hold. The wide mode never sees it, because there the two sides are
  different clocks with no hold check between them.
- Repair had swapped the mux's own gates to SLVT (``u_branch_core.u_and`` to AND2x4_SL, ``u_or`` to
  OR2x6_SL), because their gating checks look like data ends to it.

::

  scan_in[5] -> u_fifo.read_pointer[0]$_DFFE_PP_/SI   narrow SS   required 222.26  arrival 162.45  -59.81
  scan_in[5] -> u_fifo.read_pointer[0]$_DFFE_PP_/SI   shift SS    required 222.00  arrival   7.82 -214.18

We now build the tree with the core branch of the mux live, so that it balances the output domain
against the core flops for narrow mode, and every repair from the tree on sees all three modes at both
corners (six scenes). The clock cells from synthesis (mux gates, clock gates and two inverters of
falling-edge flops) are set to LVT and held. Clock trunks are estimated and routed on M4 and M5.

.. list-table::
   :header-rows: 1

   * - Hold after the tree's repair (ps)
     - wide SS / FF
     - narrow SS / FF
     - shift SS / FF
   * - repaired in wide alone
     - +32.6 / +12.8
     - -60.5 / -47.3
     - -214.2 / -136.5
   * - repaired in all modes
     - +25.0 / +15.0
     - +25.0 / +15.0
     - +25.0 / +15.0

Sign-off
--------

Global routing ended without overflow (2 tracks after the first extra round, none after the third), and
detailed routing without a violation. Sign-off found no layout fault beyond the two ports below. Its
figures at SS: setup +27.8 ps wide, hold +11.5 ps at worst (FF), clock latency 166.6 ps, skew 16.6 ps,
clock slew 26 ps, port skew 5.4 ps, IR drop 0.30% against the lane's 0.4%, no DRC marker beyond the stock
ones, utilization 59.3%.

::

  fail setup/narrow/SS: -0.078549 ns, ctl_narrow to u_lane_clock_mux.u_branch_lane.u_request_sync.meta$_DFF_PN0_/D
  fail recovery/shift/SS: -3.4009 ns, core_rst_n to u_lane_clock_mux.u_branch_core.enable$_DFF_NN0_/RESETN
  fail port_buffers: 2 ports meet logic with no buffer or pad between: lane_rst_n, out_valid

The first two are in the constraints. The input delay of ``ctl_narrow`` counts from the tree's mean
arrival, which its -ignore_clock_latency bound to the lane mux synchronizer does not take out, and the
shift mode bounded ``core_rst_n`` by one lane clock period against a 4 ns input delay. Both were changed
with the RTL before run 004. The port fault is the layout's: ``lane_rst_n`` and ``out_valid`` now get a
BUFx4f at the pin before the tree (commit 0ca7dcc), and the electrical check passed on a partial run.

Every other check failed only on its row in the pending list, which no longer matches a fault.

.. image:: 003-lane-route.png

Not checked here: flat timing with the top, and the record of signed-off figures.
