===============================
Dronero-BSP integration notes
===============================

Dronero-BSP is one hard block, ``bsp_top``, that splits the composite
transmit stream into eight carriers and precompensates each upconverter's
group delay. The modulator carries two of them, one for each feeder
polarization, placed side by side and fed from the same modulator core, host
and reference clocks. These notes give what a chip integration team needs to
place, supply, clock, reset and run the two copies. The ports and registers
are specified in *Dronero-BSP interface*, and the design in *Dronero-BSP
specification*.

The block is delivered as a routed database with the eight lanes merged in
its GDS. The lane (``bsp_lane``) is hardened once and placed eight times
inside it, so an integrator never places a lane alone. ``make handoff``
builds every view listed under "Hand-off views" below.

Outline and pins
================

The die is 349.49 x 297.54 um (103,986.7 um2). The core sits 1.08 um inside
it. The top's own logic and the nine SRAMs fill a 70 um strip along the west
edge, and the eight lanes stand in two columns of four rows to the east.
Short rows along the east edge and under the southern lanes hold the
buffers of the ports that join a lane pin.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Edge
     - Pins
     - Place
   * - west
     - ``in_data[95:0]``, ``in_valid``, ``clk_a``, ``clk_b``, ``rst_n``
     - within 20 um of y = 171.8 um, in the gap of the SRAM column
   * - east
     - ``lane_data``, ``lane_valid``, ``lane_clk``, ``lane_rst_n`` of lanes
       0 to 7, north to south
     - one group per lane, at the south end of an east-column lane's row or
       beside the channel below a west-column lane's row
   * - north
     - ``obs_data[55:0]``, ``obs_valid``, ``obs_clk``, ``obs_rst_n``
     - x = 22 to 69 um, over the observation capture
   * - north
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_rdata``, ``reg_ack``
     - x = 1 to 21 um
   * - south
     - ``mode_narrow``, ``scan_clk``, ``scan_en``, ``test_mode``, the top's
       ten scan chains
     - under the strip
   * - south
     - the lanes' 48 scan chains
     - under the lanes

Pins on the north and south edges are on M5, and pins on the west and east
edges on M4. The block routes signals up to M7, and M8 and M9 carry only
its power mesh, so the modulator's routing over the block must stay on M8
and above and leave the block's M9 straps free. The channels between lanes
hold no cells, so no spare cell or filler of the modulator may be placed in
them.

Every port has a buffer of the block at its pin. For the ports that join a
lane pin, these stand in the rows along the east edge (``lane_data``,
``lane_valid``, ``lane_rst_n``, ``lane_clk``) and under the southern lanes
(the lanes' scan ports), within a few um of the pin. The modulator therefore
sees an SLVT BUFx6f driving each ``lane_data`` and ``lane_valid``, an LVT
BUFx4 behind each other input and scan port, and an LVT BUFx12f at each
``lane_clk``, whatever lane the port belongs to. The lane's own drivers sit
behind them, up to about 140 um away for a west-column lane.

The block carries 400 spare gates (inverters, buffers, NAND2, NOR2, AND2,
OR2, AO21, OA21, XOR2 and AO22, all LVT) in 20 clusters in the strip, near
the register port, the polyphase bank, the DFT and the NLMS engine, for
metal-only fixes. Their inputs are tied low through TIELO cells and their
outputs are open. They are named ``spare_c<cluster>_<function>_<index>``
and the ties ``spare_c<cluster>_tie_<index>``. The lanes have no spares.

Power
=====

The block has one supply, VDD and VSS, with its supply pins on M9 as a mesh
of 2 um straps at 10.8 um pitch for each rail. The static IR figures assume
flip-chip bumps on M9 on a 43.2 um grid for each rail, four strap pitches,
with the VSS bumps 16.2 um east and 21.6 um north of the VDD bumps. Over the
strip each rail has a column of bumps every 21.6 um, because the SRAMs and
the strip's logic draw about 2.4 W/mm2 there. Each 16 um pad feeds its strap
at three points 5.4 um apart. A modulator floorplan that gives the block a
coarser bump pattern must run the drop again.

The 2% of each rail is shared between the levels: 1.6% for the top and 0.4%
inside a lane, because the drops add.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Level
     - VDD
     - VSS
     - Run
   * - lane (fed at the top's M7 crossings)
     - 0.251%
     - 0.251%
     - run 035
   * - top (bumps as above)
     - 1.038%
     - 1.369%
     - run 035
   * - sum
     - 1.29%
     - 1.62%
     - ``make ir-sum``, run 035

Power on the sustained workload (``test=workload``, every lane running,
activity from the testbench) is 270.8 mW for the block at the sign-off's
power corner, of which each lane takes 20.01 mW (run 035). Both
figures count each active SRAM at 4 mW, an estimate from an abstract model,
so they are estimates.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Pin
     - Frequency
     - Required behaviour
   * - ``clk_a``
     - 1,200 MHz
     - Wide-mode core clock. Must run whenever the block is out of reset or
       changes mode, because the top mux has no recovery from an input that
       stops.
   * - ``clk_b``
     - 960 MHz
     - Narrow-mode core clock, with the same rule as ``clk_a``.
   * - ``lane_clk[k]``
     - 1,200 MHz
     - From upconverter k, frequency locked to ``clk_a`` with any phase.
       Must run before wide mode is selected and until lane k has switched
       to the core clock (three cycles of each input after the change
       reaches the lane). A lane clock that stops high is recovered by
       ``lane_rst_n[k]``.
   * - ``obs_clk``
     - 600 MHz wide, 480 MHz narrow
     - From the observation receiver, asynchronous. Needed only while a
       training captures.
   * - ``scan_clk``
     - 100 MHz
     - Shift mode only, with ``test_mode`` and ``scan_en`` high.

All clocks are asynchronous to each other. The insertion delays from each
clock pin and the skews by mode and corner are in the clock note
(*Dronero-BSP clock note*). The modulator must budget the block's core clock
insertion (about 332 ps at SS to the top's flops on average, run 035) where it times its own
launch of ``in_data``.

Every clock path shortens one phase of its pulses by the difference of its
rise and fall delays. In the switching simulation with the routed delays of
run 035, a 50% input clock leaves the core mux with its shortest pulse at
416.2 ps at SS (416.1 ps at FF) and the lane muxes with 408.0 to 409.1 ps
(414.9 to 415.1 ps), against the 416.7 ps of half the period, and lane 6's
core clock has low phases of 400.3 ps at SS while its lane reset passes the
core clock. The block therefore misses the requirement that no mux output
pulse be shorter than half the faster input's period, and the miss is open.
A source's own duty-cycle error adds to these figures.

Resets
======

The three resets are active low and asserted asynchronously. Each is
released through a synchronizer on its own clock, so the clocks must run for
three cycles after a release before the first transfer. A reset of one
domain acts alone, as given in *Dronero-BSP interface*, section "Resets".

At power-up we recommend this order:

1. Hold ``rst_n``, ``obs_rst_n`` and every ``lane_rst_n`` low, set
   ``mode_narrow``, and start ``clk_a``, ``clk_b``, ``obs_clk`` and, for wide
   mode, every ``lane_clk``.
2. Release ``rst_n``, then ``obs_rst_n`` and the lane resets, in any order.
3. Load the tap library through ``LIB_INDEX`` and ``LIB_DATA`` if it does not
   hold the sets yet (the SRAMs keep their contents through every reset but
   not through a power cycle).
4. Write ``BAND`` and issue ``RELOAD``. ``READY`` rises when the reload has
   completed, and the host sends frames from then on.

After a core reset the lanes pass their input through with ``READY`` low
until a ``RELOAD`` has completed.

Mode change
===========

The host changes mode on ``mode_narrow`` with ``in_valid`` low, then waits
until ``STATUS.READY`` is high (``SWITCH_PENDING`` low) before it sends
frames again. The block drains for 64 core cycles, flushes, switches its
clock muxes and reloads every lane for the new mode, which takes about 150
core cycles: 64 to drain, TAPS + 4 a lane to reload (9 at ``TAPS`` = 5), and the muxes' handshakes. For a change to wide mode every ``lane_clk`` must be
running before the pin changes, and for a change to narrow it must run until
the lanes have switched, which is well before ``READY`` rises. A change
during a training aborts it unless the engine has already normalized the
taps.

Taps, bands and training
========================

The tap library holds 256 sets, indexed by lane, mode and temperature band.
The host fills it with ``LIB_INDEX`` and ``LIB_DATA`` writes, selects the band
in ``BAND``, and loads all eight lanes with ``RELOAD``. A band change takes
effect only at the next ``RELOAD``, and a reload while traffic runs changes
each lane at a sample boundary that is not defined, so a host that needs an
exact boundary issues it with ``in_valid`` low.

A training of lane L captures 1,024 samples of its subband input and of the
observation stream, finds the loop lag, runs the NLMS pass and commits the
new set to lane L, and writes it to the library if asked. The sequence and
every case where a training meets a reload, a register write, a capture read
or a mode change are in *Dronero-BSP interface*, sections "Training" and
"Where requests meet".

Port timing
===========

The constraints assume a ``BUFx4_ASAP7_75t_L`` driving every input and
5 fF on every output. The budgets below are the share of the period that the
block leaves to the modulator outside it.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Ports
     - Clock
     - Budget
   * - ``in_data``, ``in_valid``
     - core
     - input delay up to 45% of the period
   * - ``obs_data``, ``obs_valid``
     - ``obs_clk``
     - input delay up to 40%
   * - ``lane_data``, ``lane_valid`` of lane k
     - ``lane_clk[k]`` (wide), core (narrow)
     - output delay up to 50%
   * - ``reg_addr``, ``reg_write``, ``reg_wdata``
     - none
     - stable from 2 ns before ``reg_req`` until ``reg_ack``
   * - ``reg_rdata``, ``reg_ack``
     - none
     - ``reg_rdata`` settles at the pins at most 600 ps after its flops'
       clock, a core cycle before the ack flop sets, so it has settled when
       ``reg_ack`` rises. ``reg_ack`` is bounded to 2 ns.
   * - ``reg_req``, ``mode_narrow``, resets
     - none
     - asynchronous, synchronized inside
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 40% each way in shift

Two blocks in one modulator
===========================

The two polarization blocks must give the same carrier samples with the same
latency. Three things make them agree:

* Odd-lane sign. The bank's odd bins change sign on every other accepted
  frame, counted from the last core reset or mode change. Both blocks must
  therefore see the same ``in_valid`` pattern from the same starting frame.
  Release ``rst_n`` of both blocks on the same core clock edge, or, after a
  mode change, wait for ``READY`` on both and start ``in_valid`` on the same
  edge for both.
* Mode change. The drain, the mux handshakes and the reload take a number of
  core cycles that differs by a few between the two blocks, because the
  handshakes cross asynchronous clocks. The host must therefore wait for
  ``READY`` on both before it sends frames, as above, after which both
  restart from frame 0.
* Taps and trims. Each block has its own library and trains its own lanes,
  so the sets differ between polarizations. Both must be loaded with the
  same ``BAND`` and reloaded together after a band change.

In narrow mode the latency from ``in_valid`` to ``lane_valid`` is fixed in
core cycles. In wide mode each lane's crossing FIFO starts once it holds 8
words, as seen through two-flop synchronizers on ``lane_clk[k]``, so a lane's
first output word can come one lane clock earlier or later in one block than
in the other. The upconverters must align the two polarizations on
``lane_valid``, not on a fixed count of clocks.

Using the lane abstract
=======================

The lane is delivered as an abstract (LEF) and Liberty views at the slow,
typical and fast corners. Each view was written in a session with only its
own corner loaded, from constraints without a driving cell on the clock pins,
and carries the lane's clock insertion in its arcs. The top's tree is
balanced against that insertion, so the abstract is for timing the block
and for reading it in a modulator-level timing run. The block is signed off
flat with the lane netlists and their extraction, and flat timing across the
hierarchy (``make flat-timing``) passes with the figures in the README.

Estimates
=========

The SRAMs have typical-only Liberty views, which the constraints derate by
10% each way at every corner, and their power is taken as 4 mW each from an
abstract model. Every timing path into or out of an SRAM, the power figure
and every IR figure are therefore estimates.

Hand-off views
==============

``make handoff`` collects the views of the layouts that ``make signoff``
last signed off into ``build/handoff`` and builds no stage of the flow. A
missing file stops it with its name, before anything is copied.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - From
   * - ``LEVEL.odb``
     - the flow's final database, in the layout tool's schema
   * - ``LEVEL_openroad.odb``
     - the sign-off run's database of the same layout, which OpenROAD reads
   * - ``LEVEL.gds``
     - the final GDS; the top's has the eight lanes merged in
   * - ``LEVEL.v``
     - the final netlist
   * - ``LEVEL_SS.spef``, ``_FF``, ``_TT``
     - the sign-off run's extraction
   * - ``LEVEL_wide.sdc``, ``_narrow``, ``_shift``
     - the level's constraints written out as plain SDC for each mode
   * - ``bsp_lane.lef``, ``bsp_lane_slow.lib``, ``_typical``, ``_fast``
     - the lane's abstract and timing views

The SPEF comes from the newest sign-off run of each level that holds an
extraction (``HANDOFF_LANE_RUN`` and ``HANDOFF_TOP_RUN`` can name another).
Every sign-off run records the SHA-256 of the files that it judged, and the
target stops when the run was made on another final DEF or GDS than the one
it hands off, or, for the top, on other lane views. The three SPEF files of a
level are equal, because ASAP7 has one set of RC rules. The SDC is written on
the routed netlist with the SS Liberty and SPEF, with ``clock_tree_built``
set and every clock propagated, so that each port delay counts from a
register's clock pin as it does after the tree. The lane's ``views`` mode,
which only serves to write its timing views, is not handed off.

Each view is read back once, one reader at a time:

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - View
     - Reader
     - Passes when
   * - lane LEF
     - OpenROAD ``read_lef``, after the kit's LEF
     - ``bsp_lane`` is a block, every pin has shapes, no warning
   * - lane Liberty, each corner
     - OpenROAD ``read_liberty``
     - it has timing arcs and exactly the LEF's signal pins
   * - netlists
     - OpenROAD ``link_design`` with the kit's LEF and SS Liberty, the top
       with the lane's abstract
     - it links, and the top has eight lanes
   * - SPEF, each corner
     - OpenROAD ``read_spef`` on the netlist linked with that corner's
       Liberty
     - no warning, and every driver with a load is annotated
   * - SDC, each mode
     - OpenROAD ``read_sdc`` on the linked netlist
     - no warning or error (an unmatched pin or port is one)
   * - ``LEVEL_openroad.odb``
     - OpenROAD ``read_db``
     - the block has the level's name and routed nets
   * - ``LEVEL.odb``
     - the layout tool's ``read_db``
     - as above
   * - GDS
     - KLayout
     - one top cell with shapes; in the top's, ``bsp_lane`` placed eight
       times with the lane GDS's own shapes

The table goes to ``build/handoff/readback.txt``, and the target fails when
any view fails or has no result. The manifest, ``build/handoff/MANIFEST.txt``,
is written only after a clean read-back, and gives the commit, each sign-off
run's verdict line, and the size, SHA-256 and source of every file.
``HANDOFF_FAULT=truncate`` cuts the handed-off copy of the lane LEF to half
its size before the read-back, and the target then fails.

OpenROAD cannot read the flow's databases (a newer schema), which is why the
sign-off run's database goes along. The top's GDS carries each standard cell
and via that it shares with the lane twice, as two identical sets of shapes,
because the merge keeps the lane's copy beside the top's. Sign-off's DRC and
LVS read it as it is.
