=====================
Dronero-BSP interface
=====================

The block takes the composite stream from the modulator core on its west
edge and drives the eight upconverters on its east edge, lanes 0 to 7 from
north to south, each with its own clock and reset. The observation receiver
and the host's register port come in on the north edge, and the mode and test
pins on the south edge. Every synchronous port is sampled or launched on the
rising edge of its clock. The arithmetic behind the data ports is in
*Dronero-BSP specification*, section "Arithmetic".

Top ports
=========

.. list-table:: ``bsp_top``
   :header-rows: 1
   :widths: 16 7 7 17 8 45

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk_a``
     - 1
     - in
     - 
     - west
     - Wide-mode core clock, 1,200 MHz.
   * - ``clk_b``
     - 1
     - in
     - 
     - west
     - Narrow-mode core clock, 960 MHz.
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - west
     - Core reset, active low.
   * - ``in_data``
     - 96
     - in
     - core
     - west
     - One frame of four samples. Sample x[4m + j] is at bits [24j+23:24j] as
       {I12, Q12}, and j = 0 is the earliest.
   * - ``in_valid``
     - 1
     - in
     - core
     - west
     - The frame on ``in_data`` is to be taken.
   * - ``lane_data``
     - 256
     - out
     - lane k output clock
     - east
     - Lane k's sample at bits [32k+31:32k] as {I16, Q16}.
   * - ``lane_valid``
     - 8
     - out
     - lane k output clock
     - east
     - Lane k's sample is valid. Gated by ``lane_rst_n[k]`` at the port.
   * - ``lane_clk``
     - 8
     - in
     - 
     - east
     - Lane k's upconverter clock, 1,200 MHz, used in wide mode only.
   * - ``lane_rst_n``
     - 8
     - in
     - asynchronous
     - east
     - Reset of lane k's output domain, active low.
   * - ``obs_clk``
     - 1
     - in
     - 
     - north
     - Observation clock, 600 MHz in wide and 480 MHz in narrow mode.
   * - ``obs_rst_n``
     - 1
     - in
     - asynchronous
     - north
     - Observation reset, active low.
   * - ``obs_data``
     - 56
     - in
     - obs_clk
     - north
     - Two observation samples, {I14, Q14} each. Bits [27:0] hold the
       earlier one (sample 2j) and bits [55:28] the later one.
   * - ``obs_valid``
     - 1
     - in
     - obs_clk
     - north
     - ``obs_data`` holds two samples.
   * - ``reg_req``
     - 1
     - in
     - asynchronous
     - north
     - Register access request (4-phase).
   * - ``reg_write``
     - 1
     - in
     - held with req
     - north
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - 10
     - in
     - held with req
     - north
     - Word address.
   * - ``reg_wdata``
     - 32
     - in
     - held with req
     - north
     - Write data.
   * - ``reg_rdata``
     - 32
     - out
     - held with ack
     - north
     - Read data, valid while ``reg_ack`` is high.
   * - ``reg_ack``
     - 1
     - out
     - asynchronous
     - north
     - Register access acknowledge (4-phase).
   * - ``mode_narrow``
     - 1
     - in
     - asynchronous
     - south
     - 1 selects narrow mode, 0 wide mode. While the core reset is asserted
       the top mux follows this pin directly.
   * - ``scan_clk``
     - 1
     - in
     - 
     - south
     - Scan shift clock, 100 MHz, shift mode only.
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - south
     - Scan shift enable.
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     - 1 in shift mode. Forces every clock mux to ``scan_clk``.
   * - ``scan_in``
     - 58
     - in
     - scan_clk
     - south
     - Chain inputs. Bits [9:0] are the top's own chains, bits
       [10+6k+5:10+6k] lane k's.
   * - ``scan_out``
     - 58
     - out
     - scan_clk
     - south
     - Chain outputs, numbered as ``scan_in``. Low in the RTL, whose chains
       are stitched in the layout flow.

The lane output clock is ``lane_clk[k]`` in wide mode and the core clock in
narrow mode. The core clock is ``clk_a`` in wide mode and ``clk_b`` in narrow
mode, through the top's glitch-free mux.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Ports
     - Modes
     - Budget
   * - ``in_data``, ``in_valid``
     - wide, narrow
     - Input delay 45% of the core period, against the mean clock arrival at
       their registers.
   * - ``obs_data``, ``obs_valid``
     - wide, narrow
     - Input delay 40% of the obs_clk period, at the pin.
   * - ``lane_data``, ``lane_valid``
     - wide
     - Output delay 50% of the ``lane_clk`` period, at the pin. The
       upconverter captures on its own clock.
   * - ``lane_data``, ``lane_valid``
     - narrow
     - Output delay 50% of the core period, against the mean clock arrival.
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``
     - all
     - 2 ns maximum delay, from the stable window of the handshake.
   * - ``scan_in``, ``scan_out``
     - shift
     - 40% of the ``scan_clk`` period each way, against the mean clock
       arrival.
   * - ``scan_in``, ``scan_out``
     - wide, narrow
     - 10% of the core period each way. The tester holds them outside shift.

Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs load 5 fF.

Lane ports
==========

``bsp_lane`` is placed as ``u_lane0`` to ``u_lane7`` with no parameter
override. The pins for the top sit at the south end of its west edge, those
for the upconverter at the south end of its east edge, and the test pins on
its south edge. ``core_clk``, ``test_mode`` and ``scan_en`` stand at the west
end of the south edge (x = 4.524, 5.484 and 6.444 um), where the top's wires
along the channel below the row meet them.

The subband, tap bus and control inputs except ``ctl_narrow`` go straight
into registers without reset, and every output leaves from a register,
``out_valid`` through one AND gate. ``ctl_narrow``, ``lane_rst_n`` and
``out_valid`` have a buffer at the pin, and ``out_data`` a ``BUFx12f`` a bit, sized
for 35 fF of the top's channel wire. The lane's scan inputs carry 100 ps of
hold delay inside the lane, and its outputs keep 10% of the ``lane_clk``
period for the channel, so the lane's own budget at ``out_*`` is 60%. At the top, each lane's tap bus,
controls, ``sub_valid`` and core reset come from its own port registers
(``u_lane_port0`` to ``u_lane_port7``) at the strip's east edge, and its
status outputs are registered there before any logic. The lane's output side
enters a core reset at once and its core side one core edge later, so at the
first edge the lane can still raise ``sts_dropped`` for the sample in its
FIFO's input register. The port registers of ``sts_overflow``,
``sts_underflow`` and ``sts_dropped`` therefore clear with the core reset, and
no event from that edge reaches ``LANE_COUNT`` or ``LANE_DROP``. ``sub_data``
comes from the top's subband register and ``ctl_narrow`` from the top mux's
select.

.. list-table:: ``bsp_lane``
   :header-rows: 1
   :widths: 16 7 7 14 8 48

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - 1
     - in
     - 
     - west
     - Core clock from the top mux, taken to the lane mux before the lane's
       core tree.
   * - ``core_rst_n``
     - 1
     - in
     - core
     - west
     - Core reset from the lane's own copy at the top
       (``u_lane_port<k>.u_reset_sync``). It asserts asynchronously and
       clears the lane mux's core branch and the output side's reset at
       once. The core side takes its synchronous reset from a register at the
       pin (``core_reset_n``), one cycle later.
   * - ``sub_data``
     - 32
     - in
     - core
     - west
     - Subband sample {I16, Q16}.
   * - ``sub_valid``
     - 1
     - in
     - core
     - west
     - ``sub_data`` is valid, at most once per core cycle.
   * - ``tap_valid``
     - 1
     - in
     - core
     - west
     - Write ``tap_data`` to shadow register ``tap_addr``.
   * - ``tap_addr``
     - 3
     - in
     - core
     - west
     - 0 to 5 for tap t ({I16, Q16}, Q2.14), 6 for the trim start value
       (Q2.14), 7 ignored. Taps at ``TAPS`` (5) and above are ignored.
   * - ``tap_data``
     - 32
     - in
     - core
     - west
     - Shadow register data.
   * - ``tap_commit``
     - 1
     - in
     - core
     - west
     - One-cycle pulse. Copies the shadow taps and trim start into the
       active set and restarts the trim.
   * - ``ctl_bypass``
     - 1
     - in
     - core
     - west
     - Level. Pass-through set with a trim gain of exactly 1.0 and no
       adaptation. Its falling edge restarts the trim.
   * - ``ctl_mute``
     - 1
     - in
     - core
     - west
     - Level. Samples written to the FIFO carry mute = 1.
   * - ``ctl_narrow``
     - 1
     - in
     - core
     - west
     - Level. The lane mux selects the core clock when high and
       ``lane_clk`` when low. It comes straight from the top mux's select,
       without a register, because it ends in the lane mux's synchronizers.
   * - ``ctl_flush``
     - 1
     - in
     - core
     - west
     - One-cycle pulse. Clears the FIR delay line and restarts the trim.
   * - ``sts_overflow``
     - 1
     - out
     - core
     - west
     - One-cycle pulse per sample dropped on a full FIFO.
   * - ``sts_underflow``
     - 1
     - out
     - core
     - west
     - One-cycle pulse per underflow event, crossed from the read side.
   * - ``sts_dropped``
     - 1
     - out
     - core
     - west
     - One-cycle pulse per sample dropped while either FIFO side is in reset.
   * - ``sts_lane_reset``
     - 1
     - out
     - core
     - west
     - Level, from a register. The output side is in reset (``lane_rst_n``
       or ``core_rst_n``, synchronized back into the core clock).
   * - ``lane_clk``
     - 1
     - in
     - 
     - east
     - Upconverter clock.
   * - ``lane_rst_n``
     - 1
     - in
     - asynchronous
     - east
     - Output domain reset. Also clears the lane mux's lane branch.
   * - ``out_data``
     - 32
     - out
     - lane output clock
     - east
     - Output sample {I16, Q16}.
   * - ``out_valid``
     - 1
     - out
     - lane output clock
     - east
     - Registered valid, ANDed at the pin with ``lane_rst_n`` and with
       ``u_port_reset_sync``, a copy of the output side's reset that drives
       nothing else. It is low while the output domain is in reset, with or
       without a clock.
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - south
     - Scan shift enable.
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     - Forces the lane mux's core branch.
   * - ``scan_in``
     - 6
     - in
     - scan_clk
     - south
     - The lane's six chain inputs.
   * - ``scan_out``
     - 6
     - out
     - scan_clk
     - south
     - The lane's six chain outputs.

Tap bus
-------

The tap library drives one tap bus, and each lane's port registers at the top
copy ``tap_valid``, ``tap_addr``, ``tap_data`` and ``tap_commit`` for that
lane alone, so a lane sees the bus one core cycle after the library. The
controls ``ctl_bypass``, ``ctl_mute`` and ``ctl_flush`` pass the same
registers. ``sub_valid`` is registered there in step with the top's subband
register, so the subband bus has no extra latency, and the lane's status
reaches the top's logic one core cycle after the lane's pins.

A load of one lane writes its ``TAPS`` taps and the trim start (address 6),
one word per cycle, and then pulses ``tap_commit``. With ``TAPS`` = 5 that is
addresses 0 to 4, then 6, then the commit. At ``TAPS`` = 6 the trim start
written would be 1.0. A commit copies the shadow as it stands after the
writes of earlier cycles, so ``tap_commit`` may follow the last
``tap_valid`` in the next cycle but not in the same one. The shadow keeps
its contents between loads, and a core reset sets both the shadow and the
active set to the pass-through set with a trim start of 1.0.

Every control acts on the sample that reaches ``sub_data`` in the same core
cycle. After a commit or a flush, that sample is the first one with the new
state and sample 0 of the restarted trim. ``ctl_bypass`` and ``ctl_mute``
apply to the samples that arrive while they are high, and after
``ctl_bypass`` falls the first sample of the cycle in which it is low is
sample 0 of the restarted trim.

Register port
=============

The register port is an asynchronous 4-phase handshake, served on the core
clock:

1. The host sets ``reg_addr``, ``reg_write`` and, for a write,
   ``reg_wdata``, and holds them stable from at least 2 ns before it raises
   ``reg_req`` until it sees ``reg_ack`` high.
2. The block synchronizes ``reg_req`` through two flops, performs the
   access, and raises ``reg_ack``. For a read, ``reg_rdata`` is loaded one
   core cycle before ``reg_ack`` rises and has settled at the pins when it
   rises, and it is valid while ``reg_ack`` is high.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack`` within three core cycles after ``reg_req``
   falls (two synchronizer flops and the ack flop). The host may raise the
   next request only after ``reg_ack`` is low.

::

   reg_addr  ==X=========== held ==========X=========
   reg_req   ____/~~~~~~~~~~~~~~~~~~\________________
   reg_ack   ___________/~~~~~~~~~~~~~~~~~~\_________
   reg_rdata -----------<===== valid ======>---------

An access is acknowledged within 16 core cycles after ``reg_req`` rises,
except where it waits for the library as described below.
No access waits more than 4,096 core cycles while the core is out of reset.
A write takes effect before its ack rises, so any access made after the ack
sees it.

While the core reset is asserted, ``reg_ack`` stays low and ``reg_req`` is
ignored. If the reset is asserted during an access, ``reg_ack`` falls at
once. A write interrupted in this way may or may not have
been performed, which matters only for ``LIB_DATA`` because the SRAMs keep
their contents. The host must then drop ``reg_req``. A request that is still
high, or is raised, when the reset ends is served as a new access from the
third rising core clock edge after ``rst_n`` rises.

Register map
============

Addresses are word addresses. Bits that a field does not name read 0 and
ignore writes. An address that is not listed reads 0, ignores writes and is
acknowledged normally. A write to a read-only register is ignored, except
that any write to ``LANE_COUNT`` or ``LANE_DROP`` clears it.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x42535031
     - Block identifier.
   * - 0x001
     - ``CONTROL``
     - WO
     - 
     - Commands, see below. Reads 0.
   * - 0x002
     - ``TRAIN_CFG``
     - RW
     - 0
     - Training settings, see below.
   * - 0x003
     - ``BAND``
     - RW
     - 0
     - [3:0] temperature band used by reloads.
   * - 0x004
     - ``STATUS``
     - RO
     - see below
     - State, flags and training results.
   * - 0x005
     - ``NLMS_CYCLES``
     - RO
     - 0
     - [7:0] longest NLMS iteration of the last training that ended
       normally, in core cycles.
   * - 0x006
     - ``LIB_INDEX``
     - RW
     - 0
     - [7:0] set index {lane, mode, band}, [10:8] word 0 to 5.
   * - 0x007
     - ``LIB_DATA``
     - RW
     - 
     - The library word at ``LIB_INDEX``. Words 0 to 4 are the taps and
       word 5 the trim start. Words 6 and 7 read 0 and ignore writes.
   * - 0x008
     - ``CAP_INDEX``
     - RW
     - 0
     - [9:0] sample 0 to 1023, [16] 1 for the observation capture, 0 for
       the reference capture.
   * - 0x009
     - ``CAP_DATA``
     - RO
     - 
     - The captured sample at ``CAP_INDEX``. Reference samples read as
       {I16, Q16}, observation samples as {I14, Q14} with each half sign
       extended to 16 bits.
   * - 0x00A
     - ``MUTE``
     - RW
     - 0
     - [7:0] bit k mutes lane k.
   * - 0x010 to 0x015
     - ``RESULT_TAP``
     - RO
     - 0
     - Tap t of the last trained set, {I16, Q16} in Q2.14. Taps at T and
       above are 0, and 0x015 (at ``TAPS``) reads 0.
   * - 0x020 + k
     - ``LANE_COUNT``
     - RO, write clears
     - 0
     - Lane k's counts, [31:16] overflows and [15:0] underflows, each
       saturating at 0xFFFF.
   * - 0x028 + k
     - ``LANE_DROP``
     - RO, write clears
     - 0
     - [15:0] samples of lane k dropped while a side of its FIFO was in
       reset, saturating at 0xFFFF.

CONTROL
-------

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Command
     - Effect
   * - 0
     - ``START``
     - Starts a training with the settings in ``TRAIN_CFG``. Refused, with
       ``START_REFUSED`` set and nothing else done, while ``SWITCH_PENDING``
       or ``TRAIN_BUSY`` is high.
   * - 1
     - ``RELOAD``
     - Reloads all eight lanes from the library for the current mode and
       ``BAND``.
   * - 2
     - ``CLEAR_FLAGS``
     - Clears the sticky flags. The abort cause is kept.
   * - 3
     - ``ABORT``
     - Aborts a busy training (cause 3). No effect when none is busy.

TRAIN_CFG
---------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - [2:0]
     - lane
     - Lane L to train.
   * - [6:4]
     - tap count
     - Active taps T. 0, or a value above ``TAPS``, means ``TAPS``.
   * - [11:8]
     - step exponent
     - The NLMS step is 2^-step.
   * - [23:16]
     - offset
     - Signed alignment offset in samples, the centre of the lag search.
   * - [24]
     - library write
     - 1 writes the trained set into the library at the latched index.

The register reads back as written. A training uses the values that it
latched at its START.

STATUS
------

The flags ``TRAIN_DONE``, ``TRAIN_ABORTED``, ``START_REFUSED`` and
``CAP_READ_REFUSED`` are sticky. They are set by their event and cleared only
by ``CONTROL.CLEAR_FLAGS`` or a core reset.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - [0]
     - ``READY``
     - The lanes hold library sets for the current mode. Low after a core
       reset until a ``RELOAD`` completes, and low from the start of a mode
       switch to its end.
   * - [1]
     - ``TRAIN_BUSY``
     - A training runs. It falls when the training aborts, or when the
       engine hands the trained set to the tap library.
   * - [2]
     - ``TRAIN_DONE``
     - A training ended normally. Set as ``TRAIN_BUSY`` falls.
   * - [3]
     - ``TRAIN_ABORTED``
     - A training was aborted.
   * - [4]
     - ``MODE``
     - The mode register, 1 for narrow.
   * - [5]
     - ``SWITCH_PENDING``
     - A mode switch is in progress.
   * - [6]
     - ``RELOAD_BUSY``
     - A reload of all lanes is in progress, by ``RELOAD`` or by a mode
       switch.
   * - [7]
     - ``START_REFUSED``
     - A ``START`` was refused.
   * - [8]
     - ``CAP_READ_REFUSED``
     - A ``CAP_DATA`` read was refused.
   * - [11:9]
     - abort cause
     - The cause of the last abort since the core reset (table below), 0
       when there was none. It is kept through ``CLEAR_FLAGS`` and through
       trainings that end normally, so it belongs to the flags only while
       ``TRAIN_ABORTED`` is set.
   * - [19:16]
     - k
     - Signed normalization shift of the last training.
   * - [27:24]
     - lag
     - Signed lag, -4 to 4, found by the last training.

After a core reset ``STATUS`` reads 0 except ``MODE``, which shows the
``mode_narrow`` pin. A ``STATUS`` read made after the ack of a ``CONTROL``
write sees the command's first effects: ``TRAIN_BUSY`` or ``START_REFUSED``
for a START, or ``TRAIN_ABORTED`` when a mode switch or an observation reset
stopped the training at once, and ``RELOAD_BUSY`` or the finished reload for
a RELOAD.

Training
========

The host trains lane L like this:

1. Write ``TRAIN_CFG``, then ``CONTROL.START``. The settings, the mode and
   ``BAND`` are latched at the START.
2. Send at least 1,200 accepted frames after the START's ack, with no gap on
   ``in_valid``, and keep the loopback from lane L's output to
   ``obs_data`` running. A gap in this window can underflow lane L and abort
   the training.
3. Poll ``STATUS`` until ``TRAIN_BUSY`` is low, then read ``TRAIN_DONE``,
   ``TRAIN_ABORTED``, the abort cause, lag, k, ``RESULT_TAP`` and
   ``NLMS_CYCLES``.

``TRAIN_BUSY`` falls, and ``TRAIN_DONE`` is set, when the engine hands the
trained set to the tap library. ``RESULT_TAP`` holds the set from then on.
The library then commits the set to lane L and, with the library-write bit,
writes it at the latched index. It takes a trained set before any reload or
host access, so the commit reaches lane L 11 core cycles after
``TRAIN_BUSY`` falls when the library is idle, and up to about 75 cycles
later when a reload is already running. A ``LIB_DATA`` access that the host
makes after it has seen ``TRAIN_DONE`` is acknowledged only after the commit
and the library write, because host accesses are served last.

From the START until the commit, lane L's output is not defined sample by
sample. It switches to pass-through and back at sample boundaries that the
host cannot see. After the commit lane L holds the trained set, its trim
restarted from 1.0, and its FIR delay line holds the last ``TAPS`` samples
that it received. If ``in_valid`` was low from before the commit, lane L
matches the model again from the next frame on. A host that needs this
boundary keeps ``in_valid`` low until the ack of a ``LIB_DATA`` read made
after ``TRAIN_DONE``. After an abort lane L keeps its previous set, with
its trim restarted at an unknown sample, and a ``RELOAD`` with ``in_valid``
low brings it back to a known state. The other lanes are not affected by a
training.

The captures stay readable through ``CAP_INDEX`` and ``CAP_DATA`` until the
next training arms them. After an abort they hold whatever the aborted
capture had written.

``NLMS_CYCLES``, lag and k are written when a training ends normally and
keep their values through an abort. Read after ``TRAIN_DONE``, they belong to
that training.

.. list-table:: Abort causes in ``STATUS[11:9]``
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Cause
   * - 1
     - Mode change. The pin changed, or a switch was pending, before the
       engine had finished normalizing the taps.
   * - 2
     - Observation reset while the training was busy.
   * - 3
     - ``CONTROL.ABORT``.
   * - 4
     - Lane L's output side was in reset between the arm and the end of both
       captures.
   * - 5
     - Lane L's FIFO overflowed or underflowed between the arm and the end
       of both captures.
   * - 6
     - Core reset. Not visible, because the register resets.

When two causes meet in one cycle the lower code is reported. A mode change
after the engine has normalized the taps does not abort. The commit and library
write are completed (the library write goes to the index latched at the
START), and the switch then reloads every lane for the new mode.

Resets
======

Each reset pin asserts at once and is released through a two-flop
synchronizer on its own clock. "The reset ends" below means that release.
A pulse of any width resets its domain fully.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - ``in_valid`` and ``reg_req`` are ignored and ``reg_ack`` is low. Every
       ``lane_valid`` falls within two lane output clock periods after
       ``rst_n`` falls, in both modes, and stays low. A training aborts
       (cause 6, not visible). The core clock keeps running on the mode
       that the ``mode_narrow`` pin selects. The SRAMs keep their
       contents.
     - The frame presented at the third rising core clock edge after
       ``rst_n`` rises is accepted, and frames at earlier edges are ignored.
       The registers hold their reset values, the mode register holds the
       pin's mode, and the lanes hold the pass-through set. Each lane's
       FIFO starts once it holds 8 words, and its output ramps up over 16
       words.
   * - ``obs_rst_n``
     - ``obs_valid`` is ignored. A busy training aborts (cause 2).
     - ``obs_valid`` is taken from the third rising obs_clk edge after
       ``obs_rst_n`` rises.
   * - ``lane_rst_n[k]``
     - ``lane_valid[k]`` is low at once. Lane k's FIFO is emptied, and
       samples written meanwhile are dropped and counted in
       ``LANE_DROP[k]``. A training of lane k aborts (cause 4) if its
       captures are running. Other lanes run on.
     - Samples are written again at most 8 core cycles after
       ``lane_rst_n[k]`` rises. The output restarts once the FIFO holds 8
       words, at 1/16 of the first word's value and at full value from the
       16th word.

The samples that lane k loses to a lane reset are those in its FIFO when the
reset asserts and those counted in ``LANE_DROP[k]``. The words after the
restart are the lane's model stream from the first sample not dropped,
ramped as stated.

Mode change
===========

A mode change is made on ``mode_narrow`` with ``in_valid`` low. A frame
offered at the first three rising core clock edges after the change may be
taken and leaves in the old mode. From then until ``READY`` rises
``in_valid`` is ignored. The sequence
(drain 64 core cycles, flush, switch the muxes, reload all lanes for the new
mode and ``BAND``) is given in the specification, section "Mode changes".
``SWITCH_PENDING`` is high and ``READY`` low throughout. After ``READY``
rises, every lane restarts its FIR delay line and trim with its library
set, and the output ramp carries on. The
next accepted frame is frame 0 of the bank. If the pin changes again before
a sequence ends, another sequence follows at once, so the block always ends
in the pin's mode.

While the core reset is asserted the mux follows the pin directly, and the
mode register takes the pin's value through the pin's synchronizer until the
reset ends. A pin change made at least two core cycles before ``rst_n`` rises
therefore starts no sequence, and the block leaves the reset in the pin's
mode with ``SWITCH_PENDING`` low. A later change starts a sequence once the
reset has ended. A core reset that meets a running sequence ends it, with the
same result.

Where requests meet
===================

The tap library serves one job at a time, and a job that has started always
completes. A job is a trained set (lane load, then library write if asked), a
reload of all lanes, or a host ``LIB_DATA`` access. When the library is free
and several jobs wait, it takes them by fixed priority in that order: the
trained set first, then the reload, then the host access. The register port
serves one access at a time, so two host requests never meet. The host's
requests meet the engine, the loader, the mode switch and the resets, which
run on their own. The tables below give the outcome wherever two requests can
meet on one address or resource, or say that the order is free.

The last column names the testbench run that makes the case and checks its
outcome (*Top-level testbench*, section "Runs"). A dash means that no run
makes the case, mostly because the ports cannot place the two requests in
the same few cycles.

Tap library and lane load bus
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Case
     - Outcome
     - Run
   * - Host ``LIB_DATA`` access while the library loads a trained set into
       lane L or writes it
     - The access waits (ack delayed) until that job is complete, then is
       performed. A host write to a word that the trained set wrote
       therefore leaves the host's value, and a read returns the trained
       set's.
     - ``train_lag``
   * - Host ``LIB_DATA`` access during a reload
     - The access waits until the reload is complete. The lanes get the
       contents from before a host write.
     - ``mode_switch``
   * - Host ``LIB_DATA`` access, trained set and reload all waiting
     - Served in the order trained set, reload, host access. The host's ack
       can then wait for both, about 85 core cycles.
     - \-
   * - Host ``LIB_DATA`` write, while a training with the library-write bit
       runs, to the set that it will write
     - Performed at once. The trained set's library write then replaces the
       whole set, unless the host's access reaches the library after the
       hand-off, in which case it waits and the host's word stays. A host
       that has not yet seen ``TRAIN_DONE`` cannot tell which, so it leaves
       that set alone while ``TRAIN_BUSY`` is high.
     - ``workload``
   * - ``RELOAD`` held while a trained set waits behind a running reload
     - The trained set is committed and written first, then the held reload
       runs. Lane L ends with the library's set for the current mode and
       ``BAND``.
     - \-
   * - ``RELOAD`` from the START until both captures are complete
     - Performed at once. Lane L, being in pass-through, takes the set into
       its active set without using it. At the end of the training the
       trained set is committed and replaces it. After an abort lane L keeps
       the reloaded set.
     - ``workload``
   * - ``RELOAD`` after the captures, while the engine runs
     - Performed at once. Lane L has left pass-through, so it changes to the
       reloaded set at a sample boundary like the other lanes and uses it
       until the trained set is committed.
     - ``workload``
   * - ``RELOAD`` that arrives while the loader commits a trained set
     - Performed after the commit and library write. Lane L then ends with
       the library's set, which is the trained set only when the library
       write bit was set.
     - \-
   * - ``RELOAD`` while a reload or a mode switch is in progress
     - Held and performed after it ends. At most one ``RELOAD`` is held, and
       further ones merge with it.
     - ``mode_switch`` (reload)
   * - Write to ``BAND`` during a reload
     - The register takes the value. The running reload uses the band
       latched at its start, so the lanes hold the old band's sets until the
       next ``RELOAD``. A held ``RELOAD`` takes ``BAND`` as it is when it
       starts.
     - ``mode_switch``
   * - ``RELOAD`` or ``tap_commit`` with frames in flight
     - Each lane changes at a sample boundary, lane 0 first. Which sample is
       the first with the new set is not defined. A host that needs an
       exact boundary issues the ``RELOAD`` with ``in_valid`` low.
     - ``workload``, ``mode_switch``
   * - Core reset during a library write
     - A trained set is written to its three SRAMs in one cycle, so the set
       holds either its old words or the whole trained set. A host write
       may or may not have been performed (section "Register port").
     - \-

Training
--------

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Case
     - Outcome
     - Run
   * - ``START`` while a training is busy
     - Refused (``START_REFUSED``). The running training is not affected and
       does not take the settings written since its START.
     - ``workload``, ``train_lag``
   * - ``START`` during a reload
     - Accepted. The training's commit queues behind the reload.
     - ``lag_narrow``
   * - ``START`` after ``TRAIN_DONE`` while the trained set still waits for
       the library
     - Accepted, because ``TRAIN_BUSY`` is low. The waiting set is still
       committed and written. If the new training is of the same lane, the
       commit lands while that lane is in pass-through, and the new
       training's set replaces it at its end.
     - \-
   * - ``START`` while the observation reset is asserted
     - Accepted, and the training aborts at once with cause 2. Lane L passes
       through for a cycle and restarts its trim. A ``START`` up to two
       ``obs_clk`` cycles and three core cycles after ``obs_rst_n`` rises may
       still be aborted with cause 2.
     - ``rst_obs``
   * - ``ABORT`` that meets the end of a training
     - The order is free. Either the training aborts (cause 3, no commit) or
       the ``ABORT`` finds no busy training and the training ends normally.
       ``STATUS`` tells which.
     - \-
   * - Write to ``TRAIN_CFG`` during a training
     - The register takes the value. The running training keeps the
       settings latched at its START, and the next START uses the new ones.
     - ``workload``
   * - Write to ``BAND`` during a training
     - No effect on the training, which latched its index at the START.
     - ``workload``
   * - Write to ``LIB_INDEX``, ``CAP_INDEX`` or ``MUTE``, or
       ``CLEAR_FLAGS``, during a training
     - Each acts as it does at any other time. None of them steers the
       training. A mute of lane L also mutes the loopback, and the training
       fits whatever the captures then hold.
     - ``workload``, every training
   * - Read of ``RESULT_TAP``, ``NLMS_CYCLES``, lag or k during a training
     - Returns the last training that ended normally, until the hand-off of
       the running one.
     - ``train_lag``
   * - Several commands in one ``CONTROL`` write
     - Applied in the order ``CLEAR_FLAGS``, ``ABORT``, ``RELOAD``,
       ``START``. A ``START`` is judged against ``TRAIN_BUSY`` as it was
       before the write, so ``ABORT`` with ``START`` stops a running
       training and refuses the ``START``, and ``START`` with ``ABORT`` and
       no training running starts one that the ``ABORT`` does not touch.
       Flags raised by the later commands survive the ``CLEAR_FLAGS``.
     - ``train_lag``, ``workload``, ``lag_narrow``
   * - ``CLEAR_FLAGS`` in the cycle that sets a flag
     - The flag is set.
     - \-

Captures
--------

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Case
     - Outcome
     - Run
   * - ``CAP_DATA`` read while a capture is armed or running
     - Returns 0 and sets ``CAP_READ_REFUSED``. Between the START and the
       arm, about 32 core cycles, a read may return the previous capture's
       sample or be refused.
     - every training
   * - ``CAP_DATA`` read during the lag search or NLMS pass
     - Served at once, ahead of the engine, which waits one cycle, so the
       ack comes as for any other register. The training's results,
       ``NLMS_CYCLES`` included, do not change.
     - ``workload``
   * - ``CAP_DATA`` read after an abort
     - Returns what the aborted capture had written. The observation
       capture stops writing within three ``obs_clk`` cycles of the abort,
       which is before a host can read the abort in ``STATUS`` and then
       ``CAP_DATA``.
     - \-

Mode switch
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Case
     - Outcome
     - Run
   * - ``START`` during a mode switch
     - Refused (``START_REFUSED``).
     - ``mode_switch``, ``start_switch``
   * - ``START`` whose write meets the first cycle of a mode switch
     - Refused (``START_REFUSED``), because the change of the synchronized
       pin counts as the switch's start in that cycle. A ``START`` written
       one cycle earlier is taken and aborted at once with cause 1, so a
       ``STATUS`` read after the START's ack shows ``START_REFUSED`` or
       ``TRAIN_ABORTED``.
     - ``start_switch``
   * - Mode change during a reload
     - The running reload completes before the drain starts. The switch
       then reloads every lane for the new mode, so the lanes end with the
       new mode's sets.
     - ``mode_switch``
   * - Mode change during the captures
     - Aborts the training (cause 1). The library is not written, and lane
       L ends with the new mode's set.
     - ``mode_switch``
   * - Mode change during the lag search, NLMS or normalization
     - Aborts the training (cause 1) as above.
     - ``mode_switch``
   * - Mode change after ``TRAIN_BUSY`` has fallen, while the trained set
       waits for the library
     - The commit and the library write are completed, the write at the
       index latched at the START, and the switch's reload then replaces
       lane L's set.
     - \-
   * - Register access during a mode switch
     - Served as at any other time. An access that spans the change of the
       core clock takes longer in time, but not in core cycles. A
       ``LIB_DATA`` access waits while the switch's reload runs.
     - ``mode_switch``
   * - Write to ``BAND`` during a mode switch
     - The switch's reload uses ``BAND`` as it is when that reload starts,
       after the drain and the change of ``MODE``. A write acknowledged
       before a ``STATUS`` read that shows ``SWITCH_PENDING`` with ``MODE``
       still at the old mode selects the band that the switch loads.
     - ``mode_switch``
   * - Mode change during a core reset, or a core reset during a switch
     - No sequence follows, and the block leaves the reset in the pin's
       mode (section "Mode change").
     - ``rst_core``
   * - Lane reset during a mode switch
     - The switch completes, because it waits for the top mux alone. Lane
       k's output side restarts as after any lane reset, on the new mode's
       clock.
     - ``mode_switch``

Counters and flags
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Case
     - Outcome
     - Run
   * - Read of ``LANE_COUNT`` or ``LANE_DROP`` while it counts
     - Returns the value of one core cycle during the access. Both halves
       of ``LANE_COUNT`` come from the same cycle. An event in that cycle
       may or may not be included.
     - \-
   * - Write to ``LANE_COUNT`` or ``LANE_DROP`` in the cycle of an event
     - The event is counted after the clear, and the counter reads 1.
     - \-
   * - Write to ``MUTE`` during traffic
     - Each lane changes at a sample boundary. Which sample is the first
       muted one is not defined. The output ramps down over 16 words.
     - ``workload``, ``narrow``
