==========================================================
Dronero-BSP band splitter and precompensator specification
==========================================================

The design
==========

Dronero-BSP sits between the modulator core and the eight upconverters of one
feeder polarization of the Ka-band gateway, and the modulator carries two of
them. The composite complex stream arrives four samples per core cycle
(4.8 GSps at 1.2 GHz in wide mode, 3.84 GSps at 960 MHz in narrow mode). A
2x-oversampled eight-channel polyphase bank with an 8-point DFT splits it into
eight subbands, and each subband goes to its own lane. A lane precompensates
the group delay of its upconverter path with a short complex FIR, trims its
complex gain, crosses into the upconverter's clock and drives the upconverter
with one sample per lane clock.

The taps of each lane are trained in place. One NLMS engine at the top
captures a lane's subband input (the reference) together with the loopback of
the same carrier from the observation receiver, fits the taps, and loads them
into the lane. A tap library in SRAM keeps a trained set for every lane, mode
and temperature band, and the host reloads the lanes from it.

The block is built in ASAP7 and signed off at SS, 0.63 V, 100 C with the core
at 1.2 GHz. It has two levels:

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 20 30

   * - Level
     - Module
     - Placed
     - Planned cells
     - Notes
   * - top
     - ``bsp_top``
     - once
     - 18,000 of its own
     - bank, DFT, register port, captures, NLMS engine, tap library, nine SRAMs
   * - lane partition
     - ``bsp_lane``
     - 8 times (``u_lane0`` to ``u_lane7``)
     - 27,000 each at 4 taps
     - one hardened layout, no parameter override

The lane's tap count ``TAPS`` (``bsp_lane_pkg::TAPS``, range 3 to 6) is 4.
It is set once in the lane's own package. The three modes are ``wide``
(the main mode), ``narrow`` and ``shift``, all on one routed database with
one set of clock trees. The ports and registers are specified in the
interface document (*Dronero-BSP interface*), and the review findings and
their tests are in *Dronero-BSP design review*.

Data path
=========

A frame is the four samples that arrive together on ``in_data`` with
``in_valid`` high. Every accepted frame makes one subband sample for every
lane, so a lane carries one sample per core cycle at most. The bank
decimates by 4 while the channel spacing is one eighth of the input rate,
which is the 2x oversampling.

.. list-table::
   :header-rows: 1
   :widths: 30 12 28 14 16

   * - Stage
     - Where
     - Width
     - Stages (planned)
     - Clock
   * - composite input register
     - top, west
     - 4 x (12 I + 12 Q) = 96, valid
     - 1
     - core
   * - polyphase bank, 8 branches
     - top
     - 18-bit I and Q per branch
     - 4
     - core
   * - 8-point DFT and odd-bin sign
     - top
     - 16 I + 16 Q per bin
     - 4
     - core
   * - subband bus to lane k
     - top to lane
     - 32, valid
     - 1 each side
     - core
   * - complex FIR, ``TAPS`` taps
     - lane
     - 16 + 16, saturated
     - 5
     - core
   * - complex gain trim
     - lane
     - 16 + 16, saturated
     - 4
     - core
   * - crossing FIFO, 16 x 33 bits
     - lane
     - {mute, I16, Q16}
     - 
     - core to lane output clock
   * - output stage (mute ramp, register)
     - lane
     - 32, valid
     - 2
     - lane output clock

The stage counts are the plan's, about 12 to 14 gate levels each at SS. The
latency from ``in_data`` to ``lane_data`` is to be measured. The testbench
compares each lane as a stream of valid samples, so the latency is not part of
the bit-exact behaviour.

In wide mode the lane output clock is ``lane_clk[k]``, which is frequency
locked to the core clock but of unknown phase. In narrow mode the lane's own
clock mux selects the core clock and the crossing becomes a timed synchronous
path. With ``in_valid`` high on every cycle, every lane gives a valid sample
on every lane clock once the FIFO has started (1,000 samples per 1,000 lane
clocks in wide mode).

Arithmetic
==========

The reference model (``model/bsp_model.py``) and the RTL must agree bit for
bit. The rules below are the model's.

Conventions
-----------

Every value is a signed two's complement integer. A complex sample word holds
I in its upper half and Q in its lower half, written {I, Q}. Two operators
are used throughout:

* ``rnd_s(v) = (v + 2^(s-1)) >>> s``, an arithmetic shift that rounds half up
  (towards plus infinity). For s = 0 it returns v.
* ``satN(v)`` clamps v to the range -2^(N-1) to 2^(N-1)-1.

Where a rule names a complex operation, the rounding and saturation apply to
each component separately. A "1.0" in Q2.14 is 16384 and in Q2.22 it is 2^22.

Polyphase bank
--------------

Input sample x[4m + j] is ``in_data[24j+23:24j]`` of accepted frame m, {I12,
Q12}, with j = 0 the earliest. Frame numbers m count accepted frames only. The
sample history and the odd-bin sign advance only on an accepted frame, and a
core reset or the flush of a mode switch clears both, so the next accepted
frame is frame 0 again and all earlier samples count as 0.

For branch p = 0 to 7, on I and Q separately::

   S_p[m] = sum over l = 0..5 of  h[p + 8l] * x[4m + 3 - p - 8l]
   u_p[m] = rnd_8(S_p[m])                       (fits 18 bits)

The prototype h[0..47] is fixed (Q1.15, symmetric, sum 32768)::

     -2,    -6,   -12,   -16,   -12,     6,    42,    91,   137,   155,   116,     0,
   -192,  -425,  -631,  -717,  -583,  -156,   583,  1584,  2723,  3824,  4696,  5179,
   5179,  4696,  3824,  2723,  1584,   583,  -156,  -583,  -717,  -631,  -425,  -192,
      0,   116,   155,   137,    91,    42,     6,   -12,   -16,   -12,    -6,    -2

Prototype filter
----------------

The prototype is a Kaiser-windowed sinc with its cutoff at 0.08 of the input
rate and beta 7, 48 taps, scaled to a sum of 32768 and rounded
(``model/prototype.py`` makes it). Its response, computed from the rounded
coefficients by that script, is:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Frequency (input rate = 1)
     - Meaning
     - Response
   * - up to 0.05
     - 80% of the half channel
     - -0.37 dB worst
   * - 0.0625
     - channel edge (1/16)
     - -1.57 dB
   * - 0.08
     - cutoff
     - -6.0 dB
   * - 0.125 and above
     - centre of the next channel
     - -58.4 dB worst
   * - 0.1875 and above
     - where aliases land
     - -78.0 dB worst

The stopband that matters starts at 3/16. After decimation by 4, a component
at frequency f folds onto f - 1/4, so the first alias that reaches a channel's
passband (within 1/16 of its centre) comes from 1/4 - 1/16 = 3/16 away.
Components between 1/16 and 3/16 fold only into the subband's own edges,
outside the carrier, which is what the 2x oversampling buys. The coefficients are
16 bits, which puts the floor of any rounded design of this kind near
-76 to -78 dB, so more taps would buy flatness, not stopband.

The bank costs 96 constant multiplications per core cycle, because each of
the eight branches applies six coefficients to I and to Q. Folding the symmetric pairs does not
help, because h[i] and h[47-i] sit in branches p and 7-p and act on different
samples. Each multiplication is built as shift-and-add from the coefficient's
canonical signed-digit form. The 48 coefficients have 46 nonzero values and
156 nonzero digits, so a branch sums as many shifted terms as its six
coefficients have digits, and the bank needs 156 - 8 = 148 additions per
component, 296 in all. At about 24 bits each in carry-save form that is
roughly 7,000 adder cells, about 40% of the top's planned 18,000 (an
estimate until the first synthesis). A 40-tap design from the same recipe
would need 118 additions per component but droops 0.71 dB at 0.05 and 2.05 dB
at the channel edge, and a 56-tap one needs 160 with no better stopband. The
length may change only with a new derivation of this kind here.

8-point DFT
-----------

Bin k of the DFT is ``X_k = sum_p u_p * exp(+j*2*pi*k*p/8)``, and bin k goes
to lane k. It is computed in exactly this order::

   A_k = sum over q = 0..3 of  u_(2q)   * j^(kq)       (exact)
   B_k = sum over q = 0..3 of  u_(2q+1) * j^(kq)       (exact)

   even k:  T_0 = B,  T_2 = j*B,  T_4 = -B,  T_6 = -j*B          (exact)

   odd k, with a = Re B_k, b = Im B_k, c = 23170, rnd15 = rnd_15:
     k = 1:  T = ( rnd15(c*(a-b)),   rnd15(c*(a+b))  )
     k = 3:  T = ( rnd15(c*(-a-b)),  rnd15(c*(a-b))  )
     k = 5:  T = ( rnd15(c*(b-a)),   rnd15(c*(-a-b)) )
     k = 7:  T = ( rnd15(c*(a+b)),   rnd15(c*(b-a))  )

   X_k = A_k + T_k
   odd k and odd m:  X_k = -X_k
   sub_k = sat16(rnd_4(X_k))

The sign of the odd bins removes the half-frame shift that decimation by 4
leaves in an eight-channel bank. It must follow the accepted-frame count m,
never the cycle count, because a single idle cycle would otherwise invert
lanes 1, 3, 5 and 7 for the rest of the run.

Here are two worked examples, with every sample equal from frame 0 on. A
constant input x = (1000, 0) gives lane 0 the value (8000, 0) from frame 11
on, once the 48-sample history is full. Lanes 1 and 7 then carry (-9, 4) and
(-9, -4) on odd frames and the negated values on even frames, which is the
DC leak through the neighbour's band at about -58 dB. A tone
x[n] = round(1000 * exp(j*2*pi*n/8)) at the centre of bin 1 gives lane 1 the
constant (-5656, 5656).

Lane FIR
--------

The FIR works on the lane's subband input s[n], one sample per valid
``sub_valid``. Samples before the first one after a core reset or a flush
count as 0. With taps w_t in Q2.14, 16 bits per component::

   Y[n] = sum over t = 0..TAPS-1 of  w_t * s[n - t]        (complex products)
   y[n] = sat16(rnd_14(Y[n]))

The pass-through set is w_1 = 1.0 and all other taps 0, which gives
y[n] = s[n-1] exactly. A lane holds a shadow set and an active set. Tap-bus
writes fill the shadow, and a commit copies it to the active set and restarts
the trim. A commit does not clear the delay line.

While ``ctl_bypass`` is high the lane uses the pass-through set whatever its
active set holds, and the trim gain is exactly 1.0 with no adaptation.

Gain trim
---------

The trim scales the FIR output by one complex gain g and steers g with two
loops. The magnitude loop compares the level of the lane's input, delayed by
the set's main tap, with the level of the trimmed output. The phase loop
follows the phase of their correlation. The trim therefore holds the carrier's
level and mean phase equal to the lane's input for any tap set, while the taps
shape the group delay. A least-squares gain would not do, because it lowers
the level whenever a set moves the delay (0.9 dB at half a sample, no output
at two samples). The trim's steps are much larger than those of the tap
training, so it settles in a few hundred samples after each load, as the gain
factors do in *Parallel Digital Architectures for High-Speed Adaptive DSSS
Receivers*, section 3.

The gain is kept in g_acc, 24 bits per component in Q2.22, and the multiplier
uses g16 = g_acc >>> 8 (Q2.14)::

   z[n] = sat16(rnd_14(g16 * y[n]))            (complex product)

The comparison delay d is the index of the committed set's largest tap by
``|w_re| + |w_im|``, the lowest index on a tie, and d = 1 for the pass-through
set. The reference for the loops is r[n] = s[n - d], the lane input d samples
back. With r8 = r >>> 8 and z8 = z >>> 8 per component, every sample adds::

   A_r  += |r_re| + |r_im|
   A_z  += |z_re| + |z_im|
   C_re += r8_re*z8_re + r8_im*z8_im
   C_im += r8_im*z8_re - r8_re*z8_im

Samples are counted from the last restart, the first one after it being
sample 0, and form blocks of 16. At the end of block b (after sample
16b + 15) the step is k = 4 while b < 64 and k = 8 after that, and g is
updated in two steps:

1. Magnitude. If ``A_r > A_z + (A_z >>> 7)`` then ``g = g + (g >>> k)``. Else
   if ``A_z > A_r + (A_r >>> 7)`` then ``g = g - (g >>> k)``. Both components
   move together, and each is saturated to 24 bits.
2. Phase, on the g after step 1. If ``|C_re| + |C_im| >= 64`` and
   ``|C_im| > (|C_re| >>> 5)``, then with sigma = sign(C_im)::

      g_re' = g_re - sigma * (g_im >>> k)
      g_im' = g_im + sigma * (g_re >>> k)

   and each component is saturated to 24 bits. Otherwise the phase holds.
   The threshold keeps the phase still when the correlation is too weak to
   give a direction.

The accumulators are then cleared for the next block. The new g reaches the
multiplier 12 samples after its block ends, at sample 16(b + 1) + 12. For
example, the update from block 0 (samples 0 to 15) is first used on sample
28, and samples 16 to 27 still use the gain from the restart. The model keeps
this delay exactly.

A restart sets g_acc to the set's trim start value shifted left by 8, clears
the block count and the accumulators, and takes d from the active set. It is
caused by a commit, by the falling edge of ``ctl_bypass``, by the flush of a
mode switch and by a core reset. After a core reset the start value is 1.0
(16384 + j0). The pass-through set with g = 1.0 gives z = y exactly and
leaves g at 1.0, so a lane fresh out of reset passes its input through
delayed by one sample.

A restart, a commit or a change of ``ctl_bypass`` takes effect at a sample
boundary. Every output sample is computed wholly with the old state or wholly
with the new one, and the first sample with the new state is the first one to
enter the lane after the change. When no sample is inside the lane at the
time, the model and the RTL agree without any alignment.

Crossing FIFO
-------------

Each lane writes {mute, I16, Q16} into a 16-word FIFO on the core clock and
reads it on the lane output clock (the output of the lane's clock mux). The
pointers cross in Gray code through two-flop synchronizers.

* A valid trim output is written unless the FIFO is full, in which case it is
  dropped and counted as an overflow, or either side is in reset, in which
  case it is dropped and counted in the lane's drop counter.
* After a reset, and after running empty, the read side waits until it sees
  at least 8 words, then reads one word per cycle while the FIFO is not
  empty.
* Running empty while reading is one underflow event. The end of every burst
  of traffic is therefore counted as one underflow.
* A reset of either side resets both sides, through a synchronizer in each
  direction.

The 8-word start level absorbs the unknown phase of ``lane_clk`` in wide mode
and the synchronizer delays, and leaves 8 words of room for overflow. With
equal clock rates every idle input cycle lowers the fill by one, so a lane
underflows after 8 idle cycles in total since it started.

Output stage
------------

The output stage runs on the lane output clock. A ramp r from 0 to 16 is
cleared by every reset of the read side. For every word read::

   r   = mute ? max(r - 1, 0) : min(r + 1, 16)
   out = rnd_4(x * r)

so r = 16 passes x exactly. After a reset the first word leaves at 1/16 of
its value and the 16th at full value. A muted lane keeps its valid samples
and ramps to zero over 16 words. The output is registered, and
``out_valid`` is the registered valid ANDed with ``lane_rst_n`` at the port.

Memories
========

All nine SRAMs are at the top, behind one wrapper per type
(``bsp_sram_256x64`` and ``bsp_regfile_128x64``). The project supplies its own
simulation models of both macros with their real pins, because the kit has
no usable model of ``fakeregfile_128x64``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 24 18 28

   * - Use
     - Count
     - Macro
     - Clocks
     - Organisation
   * - reference capture
     - 2
     - ``fakeram_256x64``
     - core
     - 512 words of two 32-bit samples, 1,024 samples
   * - observation capture
     - 4
     - ``fakeregfile_128x64``
     - write obs_clk, read core
     - 512 words of two 28-bit samples, 1,024 samples
   * - tap library
     - 3
     - ``fakeram_256x64``
     - core
     - 256 sets of six 32-bit words

Reference capture word w (0 to 511) is in bank w[8] at address w[7:0]. Bits
[63:32] hold sample 2w and bits [31:0] sample 2w+1, each lane L's subband
sample {I16, Q16}.

Observation capture word w is in bank w[8:7] at address w[6:0]. It holds the
``obs_data`` word as received, with sample 2w (the earlier) in bits [27:0]
and sample 2w+1 in bits [55:28], each {I14, Q14}. Bits [63:56] are 0.

A library set is addressed by its index {lane[2:0], mode, band[3:0]}, with
mode 1 for narrow. SRAM j (0 to 2) holds words 2j in bits [63:32] and 2j+1
in bits [31:0] at the set's address. Words 0 to TAPS-1 are the taps {I16,
Q16} in Q2.14. Where TAPS < 6, word TAPS is the trim start value in Q2.14,
and at TAPS = 6 the trim starts at 1.0. Words above TAPS are unused and
written as 0 by the engine. Training settings come from registers, never
from the library. Note that the library has no reset. The host must write
every set that it will reload, because a reload of an unwritten set loads
unknown taps.

Every SRAM output is registered before any logic. The macros have typical
timing views only and are timed with a 10% derate, while the kit's cells slow
down by 33% to 45% from TT to SS, so every SRAM path keeps at least 100 ps of
setup slack at SS. Figures of SRAM paths and SRAM power rest on these views
and are estimates.

Tap training
============

The host writes ``TRAIN_CFG`` (lane L, tap count T, step exponent, offset,
library write) and then sets ``CONTROL.START``. The engine latches these
settings and {lane, mode, band} at the start, so later writes to
``TRAIN_CFG``, ``BAND`` or a mode change cannot steer a training that runs.
A tap count of 0 or above ``TAPS`` means ``TAPS``. A START is refused
(``START_REFUSED``, nothing else happens) while a mode switch is pending or a
training is busy.

Sequence
--------

1. Lane L is set to pass-through (``ctl_bypass[L]`` high), and the engine
   waits 32 core cycles for the lane pipeline to drain.
2. Both captures are armed. The reference capture records the next 1,024
   valid subband samples of lane L, ref[0..1023]. The observation capture
   starts at the first ``obs_valid`` after the arm has crossed into the
   observation domain and records 512 words, obs[0..1023]. The crossing moves
   its start by up to one obs_clk cycle (two samples) from run to run, which
   the lag search absorbs.
3. When both captures are complete, ``ctl_bypass[L]`` falls, which restarts
   lane L's trim with its current active set.
4. Lag search, NLMS and normalization run on the captures (below).
5. The trained set is committed to lane L over the tap bus with taps T and
   above set to 0 and a trim start of 1.0. ``RESULT_TAP`` is updated, and
   with the library-write bit set the set is written at the latched index.

Traffic on lane L must be continuous from the START until both captures are
complete, because an underflow of lane L in that window aborts the training
(see below). The observation capture takes 512 obs_clk cycles, which is
1,024 core cycles in either mode, and the interface document gives the
number of frames that a host must send.

Lag search
----------

For l = -4 to 4, with obs outside 0 to 1023 taken as 0::

   C(l) = sum over n = 8..263 of  ref[n] * conj(obs[n + offset + l])     (full precision)
   metric(l) = |Re C(l)| + |Im C(l)|

The lag is the first l, in the order -4 to 4, with the strictly largest
metric, and the alignment is a = offset + lag. The aligned observation is
o[n] = obs[n + a], with 0 outside 0 to 1023. The host's offset therefore has
to be right within four samples, and the rest is found here.

Note that the metric is not invariant to rotation. It reads up to 41% high
when C lies at 45 degrees, and over 256 samples the correlation peak of a
carrier that fills only a small part of the subband is broad. The lag is
therefore reliable only for carriers that fill a good part of the subband
rate, such as the 40% of the test cases, and a narrow carrier can end one
sample off.

NLMS
----

The engine makes one pass over n = T to 1023, skipping every n for which
n + a is outside 0 to 1023. The tap accumulators w_acc_t are 24 bits per
component in Q2.22 and start at the pass-through set (w_acc_1 = 2^22, the
others 0, and all 0 when T = 1). Observation samples o are 14-bit integers
(Q1.13) and reference samples 16-bit (Q1.15). For each n::

   w18_t = w_acc_t >>> 6                                   (Q2.16)
   y     = sat16(rnd_14(sum over t < T of  w18_t * o[n-t]))   (complex)
   e     = sat16(ref[n-1] - y)
   P     = sum over t < T of  (o_re[n-t]^2 + o_im[n-t]^2)
   L     = max(floor(log2 P), 20)                          (L = 20 for P < 2^21, also P = 0)
   s     = step + L - 20
   p_t   = e * conj(o[n-t])                                (exact)
   dw_t  = s > 0 ? rnd_s(p_t) : p_t
   w_acc_t = sat24(w_acc_t + dw_t)

All T updates of one n use the taps from before that n. This is exact NLMS
with a step of 2^-step, and never a delayed update. The floor on L keeps a
silent window from blowing up the step, and the saturating accumulators keep a
large error from wrapping a tap. The desired signal is ref[n-1] because the
lane's pass-through delay is one sample.

Note that the accumulators hold taps below 2.0 per component. The taps come
out near the inverse of the loopback gain, so the observation must return
the carrier at no less than half the reference's level (in full-scale units
of each) or the main tap saturates and the fit degrades.

One iteration, from tap register to updated tap register, must take at most
20 core cycles at T = 4. The engine shares one complex multiplier of at most
three pipeline stages for y, the update and the lag search. It measures its
longest iteration and reports it in ``NLMS_CYCLES`` when the training ends. At 20 cycles a pass of
about 1,020 iterations takes about 17 us in wide mode.

Normalization
-------------

Before any commit or library write the taps are scaled by a power of two so
that the magnitude of their sum lies between 0.5 and 1. The FIR then never
adds gain at the subband centre, and the trim restores at most 6 dB::

   S  = sum over t of  w_acc_t
   M2 = S_re^2 + S_im^2
   k  = the smallest k in -2..7 with M2 < 4^k * 2^44     (7 if none)
   committed tap t = sat16(rnd_(8+k)(w_acc_t))

The committed set's trim start is 1.0. For example, a fit whose main tap is
1.5 + j0 with small side taps has a tap sum between 1 and 2 in magnitude, so
k = 1 and the main tap is committed as about 0.75 (12288).

Aborts
------

A training ends with ``TRAIN_ABORTED``, a cause code in ``STATUS``, no
commit and no library write on any of these events:

* a mode change (``SWITCH_PENDING`` rises or is high), an observation reset,
  a host ``ABORT`` or a core reset, at any time until the engine has
  normalized the taps
* a reset of lane L's output side, or an overflow or underflow of lane L's
  FIFO, between the arm and the end of both captures

The second group covers a record with a hole in it. A lane reset in
mid-capture would otherwise leave both captures running, and the engine
would fit, commit and store taps from a record with a gap and perhaps two
alignments.

An abort also drops ``ctl_bypass[L]``, so lane L's trim restarts with its
current active set.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 16 28 18 18 20

   * - Clock
     - Reaches
     - Wide (ps)
     - Narrow (ps)
     - Shift (ps)
   * - ``clk_a``
     - top mux, selected in wide
     - 833.3
     - 
     - 
   * - ``clk_b``
     - top mux, selected in narrow
     - 
     - 1041.6
     - 
   * - ``lane_clk_0`` to ``lane_clk_7`` (pins ``lane_clk[7:0]``)
     - lane k's mux, selected in wide
     - 833.3
     - 
     - 
   * - ``obs_clk``
     - observation test mux
     - 1666.6
     - 2083.3
     - 
   * - ``scan_clk``
     - top mux and observation test mux
     - 
     - 
     - 10000

All clocks are asynchronous to each other, and the top mux's inputs are
exclusive after the mux. Clocks are created on these pins only, and no
generated clock is created. Each mode's constraints select the clock that
passes each mux by case analysis on the mux's inner gate outputs. Setup
uncertainty is 3% of the period (25 ps wide, 31 ps narrow, 50 ps and 62.5 ps
for obs_clk, 300 ps for scan_clk), hold uncertainty is 10 ps, and hold also
closes at FF.

Top clock mux
-------------

The core clock comes from one glitch-free mux, ``u_core_clock_mux``
(``bsp_clock_mux3``), with branches ``u_branch_a`` (``clk_a``),
``u_branch_b`` (``clk_b``) and ``u_branch_scan`` (``scan_clk``). A functional
branch turns on when its select is high and no other branch reports itself
active. Its enable passes a two-flop synchronizer on its own clock, then the
kit ICG ``u_icg``, then the AND cell ``u_and`` with an enable flop that
changes only on the falling edge of its clock and is cleared asynchronously.
The gated clocks are ORed in ``u_or``. The ICGs' test enable is tied low,
never to ``scan_en``, because in shift ``scan_en`` would open every input at
once. In shift mode ``test_mode`` forces the scan branch on and the others
off through the AND cells, without the synchronizers.

The mux select is the ``mode_narrow`` pin (synchronized) while the core reset
is asserted, and the mode register otherwise. The same select drives every
lane's ``ctl_narrow``. The mux therefore runs during and after a core reset,
and at the end of the reset the mode register takes the pin's value, so no
switch follows the reset.

Lane clock mux
--------------

Each lane has its own glitch-free mux, ``u_lane_clock_mux``
(``bsp_clock_mux2``), between ``lane_clk`` (``u_branch_lane``) and the core
clock (``u_branch_core``), built like the top mux. The core clock is taken
from the lane's ``core_clk`` pin before the lane's core tree. ``lane_rst_n``
clears the lane branch's enable flop asynchronously, whatever level
``lane_clk`` stopped at, so a lane whose clock stopped high recovers.
``test_mode`` forces the core branch. ``lane_clk`` must keep running until
its lane has switched to the core clock, and must run before wide is
selected.

The observation domain has a plain test mux, ``u_obs_clock_mux``, which
passes ``scan_clk`` when ``test_mode`` is high. The kit has no mux cell, so
its cell ``u_mux`` is an AO22 with an inverter on ``test_mode``. Every clock
cell is LVT.

Clock tree budget
-----------------

The targets hold at SS in both functional modes.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Point
     - Target
     - Limit
   * - top pin to top mux output
     - 70 ps
     - 
   * - top mux to each lane's ``core_clk`` pin
     - 130 ps, matched within 15 ps across lanes
     - 
   * - lane ``core_clk`` pin to lane core flops
     - 140 ps
     - 
   * - top pin to top flops and SRAM clock pins
     - 290 to 340 ps
     - 350 ps
   * - top pin to lane flops
     - 320 to 360 ps
     - 595 ps
   * - core skew over top flops, SRAMs and all lane flops
     - 70 ps
     - 100 ps
   * - lane output domain skew, within one lane
     - 40 ps
     - 80 ps

The lane figures add up as 70 + 130 + 140 = 340 ps, inside the 320 to 360 ps
window. The 140 ps of the lane tree come from the narrow-mode match. The
lane's output domain lies about 100 um from its ``core_clk`` pin, and the
crossing, the lane mux and one tree level take about 141 ps with LVT cells.
In narrow mode the lane's output domain runs on the core clock, so its mux
and tree delay from the ``core_clk`` pin must equal the lane's core tree
within 20 ps. ``clk_a``, ``clk_b`` and ``rst_n`` enter at the middle of the
west edge, beside the top mux. SRAM clock pins are taken off the macro tree
and hung on the register tree. The lane's LEF and timing views carry its
clock insertion, so that the top tree can balance to it. Measured insertion
and skew per mode go into the clock note.

In the switching simulation no pulse at any mux output may be shorter than
half the faster input's period (416.7 ps).

Resets
======

Each reset pin is asserted asynchronously and released through a two-flop
synchronizer in its own domain (``u_*_reset_sync``). Datapath registers use
synchronous resets, so that they map to scan flops, since no ASAP7 scan flop
has an asynchronous reset. Asynchronous clears are used only in reset
synchronizers and in clock-mux control flops.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Domain
     - What it does alone
   * - ``rst_n``
     - core clock, top and every lane's core side
     - ``in_valid`` is ignored and the register port gives no ack. A capture
       or training stops (cause 6, not visible). Bank history, odd-bin sign,
       FIR lines, trims and every register are cleared, and the lanes hold
       the pass-through set with ``READY`` low. Every lane FIFO is emptied on
       both sides and every ``lane_valid`` falls, in both modes. The output
       ramps restart from 0. The top mux keeps running on the pin's mode.
       The library and capture SRAMs keep their contents.
   * - ``obs_rst_n``
     - obs_clk
     - ``obs_valid`` is ignored and a training that is busy aborts with
       cause 2. Nothing else changes.
   * - ``lane_rst_n[k]``
     - lane k's output domain
     - ``lane_valid[k]`` falls at once, because it is gated at the port by
       the reset itself. The lane mux's lane branch is cleared. The FIFO is
       emptied on both sides, and samples that arrive meanwhile are dropped
       and counted in ``LANE_DROP``. The ramp restarts from 0. Lane k's core
       side (FIR and trim) and the other lanes run on.

Note the narrow mode here. While ``rst_n`` is low, the lane mux's core
branch is cleared and the lane's output domain gets no clock, so its
synchronous resets cannot act. ``lane_valid[k]`` must then be held low at the
port by the output domain's own reset synchronizer, which asserts without a
clock and releases only after two edges of the restarted clock. Gating with
``core_rst_n`` alone would not do, because the core branch restarts a few
cycles after ``core_rst_n`` rises and the stale valid would show in between.

The exact release timing at the ports is given in the interface document.

Mode changes
============

The host changes mode on the ``mode_narrow`` pin, with ``in_valid`` low. The
pin is synchronized into the core domain, and the change starts this
sequence:

1. ``SWITCH_PENDING`` rises, ``READY`` falls, a busy training aborts (cause
   1), and ``in_valid`` is ignored until ``READY``.
2. The block waits 64 core cycles, so the bank, DFT, lanes and FIFOs drain
   (the core pipeline is about 20 cycles deep and a FIFO 16 words).
3. The datapath is flushed. The bank history and odd-bin sign are cleared,
   and every lane gets ``ctl_flush``, which clears its FIR delay line and
   restarts its trim.
4. The mode register takes the pin's value. It drives the top mux select and
   every lane's ``ctl_narrow``.
5. The block waits until the top mux reports the new branch active.
6. All eight lanes are reloaded from the library for the new mode and the
   current band.
7. ``SWITCH_PENDING`` falls and ``READY`` rises.

Without the drain, a run-dependent number of old frames would meet the new
taps and update the new trim, and the output could not match the model. After
the sequence, each lane starts again from zero state with its library set,
and the next accepted frame is frame 0. If the pin has changed again by the
end of the sequence, a new sequence starts at once, so the block always ends
in the pin's mode.

After a core reset the lanes hold the pass-through set and ``READY`` stays
low until a host ``RELOAD`` has completed. A band change also needs a
``RELOAD``. A reload takes lanes 0 to 7 in turn. For each it reads the set,
writes its taps and trim start over the tap bus, and commits. The
interactions of reloads, switches and trainings are listed in the interface
document.

Scan
====

The design has full scan with clock gating, 40 chains of at most 1,000
flops, each inside one level. Chains 0 to 7 (``scan_in[7:0]``) are the top's,
and chains 8 + 4k to 8 + 4k + 3 are lane k's four. With about 2,500 scan
flops per lane and 4,300 at the top, the chains hold about 625 and 540 flops.
Every functional clock gate is the kit's ICG with its test enable on
``scan_en``. In shift mode every mux passes ``scan_clk``.

The RTL drives the scan outputs low, and the layout flow swaps the flops for
scan flops after the floorplan and stitches the chains by location after a
first global placement. These registers stay out of scan:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Registers
     - Reason
   * - clock-mux control flops (branch synchronizers and falling-edge enable
       flops in ``u_core_clock_mux`` and every ``u_lane_clock_mux``)
     - They make the clock that the chains shift with. In shift mode
       ``test_mode`` bypasses them, and they have asynchronous clears, which
       no ASAP7 scan flop offers.
   * - reset synchronizers (``u_*_reset_sync``)
     - They need an asynchronous clear, which no ASAP7 scan flop offers, and
       in shift mode they must hold the logic that they drive out of reset.

Floorplan and power grid
========================

Sizes
-----

The lane's cell area is estimated at 3,000 um2 after scan, clock tree and
repair, of which 2,500 scan flops take 900 um2. At 62% that needs a core of
4,840 um2, about 98 x 49 um at the 2:1 aspect ratio. The lane is laid out at
100.44 x 50.22 um with a 1.08 um core margin, so its core is 98.28 x 48.06 um
(4,723 um2) and holds 2,930 um2 of cells at 62%. The first placement fixes
the real figure, and the outline follows it until the freeze.

The top's own area is derived from its flops. About 4,300 scan flops at
0.36 um2 and 13,700 other cells at 0.08 um2 make about 2,700 um2. The
strip along the west edge also holds the nine macros with 2 um halos:
five ``fakeram_256x64`` (16.72 x 42.0 um, 46 um apart with halos, 230 um as
one column) and four ``fakeregfile_128x64`` (8.36 x 33.6 um, 150 um as a
column at the north end under the observation pins). The macros take about
6,600 um2 of the strip with their halos. A 45 um strip over the 235 um
height would leave 3,950 um2 for the logic, close to 70%. At 55 um it leaves
6,300 um2, 43%, which also leaves room for the 96-bit input fan-out into the
bank and the eight subband buses.

The lanes form two columns of four rows east of the strip. Row r holds lane
2r in the east column and lane 2r+1 in the west column. The west lane's
outputs, clock and reset leave its east edge and run through the horizontal
channel below its row to the die's east edge, so the east edge carries lanes
0 to 7 from north to south. Every row therefore has a channel below it,
including the last. Channels are plain (no cells) and 8 um wide:

* width: 55 (strip) + 8 + 100.44 + 8 + 100.44 = 272 um, about 275 um with
  the margins
* height: 4 x 50.22 + 4 x 8 = 233 um, about 235 um with the margins
* die: about 275 x 235 um, 1.17 to 1

An 8 um channel has about 166 tracks on M4 (48 nm pitch) and 125 on M6
(64 nm). A horizontal channel carries the west lane's 35 output, clock and
reset signals and about 80 inputs of the east lane, well within that. The
east lane's inputs reach its west edge through the vertical channel between
the columns.

Layers and grid
---------------

Lanes route to M6 and the top to M7, and M8 and M9 carry only power. A lane
has M1 and M2 rails and M5 and M6 straps at 5.4 um pitch, with its supply
pins on M6 across its full width. The top joins them with vertical M7 straps
at 10.8 um pitch over the lanes and an M8/M9 mesh. The M9 mesh is fed at
flip-chip bump points on a 40 um grid for each net, with the VSS grid offset
by 20 um in x and y from the VDD grid, which gives each net about 42 feed
points on the die.

The static drop is limited to 2% of each rail in total, and the hierarchy
shares it out because the drops add: 1.6% for the top and 0.4% inside a
lane. At 0.7 V that is 11.2 mV and 2.8 mV. The lane's share is analyzed with
its sources only where the top's M7 straps cross its M6 pins, so the drop
along those pins is counted in the lane's share. A pin fed from both ends
drops in proportion to the square of the distance between feeds. At 20 um
between straps the pin alone drops about 1.4 mV, which neither a lane run
with ideal pins nor a top run with the lane abstract sees. At 10.8 um it is
1.4 x (10.8 / 20)^2 = 0.41 mV, about 15% of the lane's share.

Every SRAM is counted at 4 mW. This figure is an estimate from an abstract
model, so every IR figure that includes the SRAMs is an estimate too. The
measured drops are to be reported per rail for the lane and the top, and as
their sum.

SLVT cells stay below 32% of each level's cells, and every clock cell is LVT.

Verification plan
=================

The reference model and this specification come before the RTL. The
self-checking top-level testbench is written from this specification and
the interface document against the bit-exact model, by someone other than
the RTL's author. It runs on the RTL and on the netlists. Test inputs that
the project writes itself are in ``tests/cases/``, with their generator.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bench run
     - What it covers
   * - ``test=workload``
     - Sustained wide-mode traffic on all lanes, compared with the model.
       Prints ``FIGURE lane_samples_per_kcycle N`` (the smallest count of
       valid output samples of any lane in 1,000 lane clocks once the
       pipeline is full, at least 1,000) and ``FIGURE nlms_cycles N`` (the
       longest NLMS iteration at four taps, at most 20), and gives the
       activity for power.
   * - ``test=narrow``
     - The same traffic in narrow mode, with the lanes on the core clock.
   * - ``test=cases``
     - The project's case files, with wide-mode input that has gaps in
       ``in_valid``, pass-through and library sets, and the training cases.
   * - ``test=train``
     - Trainings of the RTL from the bench's loopback model with the
       training cases' channels, against the model's lag, k and taps,
       ``RESULT_TAP`` and the library contents.
   * - ``test=trim_shift``
     - Tap sets shifted by 0.5, 1 and 2 samples and sets whose main tap is
       at index 3, on a wideband subband. Output level within 0.1 dB of the
       input, phase steady.
   * - ``test=full_scale``
     - A full-scale carrier with a trim gain above 1, saturating and never
       wrapping.
   * - ``test=train_lane_reset``
     - A lane reset, and a FIFO underflow, in the middle of that lane's
       captures. Abort with causes 4 and 5, no commit, no library write.
   * - ``test=rst_core``
     - Core reset alone in mid-traffic, in both modes. No ack, inputs
       ignored, ``lane_valid`` low, pass-through and ``READY`` low after
       release, and a frame and a register access in the first cycle after
       the reset ends.
   * - ``test=rst_obs``
     - Observation reset alone, during a training (abort, cause 2) and
       idle, and an ``obs_valid`` in the first cycle after release.
   * - ``test=rst_lane``
     - Lane reset alone in mid-traffic: ``lane_valid`` falls within one lane
       clock, drops are counted, other lanes are exact, the output resumes
       with the ramp.
   * - ``test=mode_switch``
     - Wide to narrow to wide with all clocks running and frames up to the
       switch, a switch in mid-training, a RELOAD and a band change, and the
       lane outputs against the model after each switch.

The training cases are r2_a and r2_b (the same channel with the observation
two samples apart), r3 (full-scale carrier with the observation 6 dB low),
r14 (a silent observation window) and t3 (three taps with a negative lag).
The testbench's own list of runs is the final one, and this table follows
it.

The project's own scripts cover what the sign-off command does not measure:

* a scan shift simulation through every chain, with every functional clock
  toggling, checking that each mux output equals ``scan_clk``
* a short four-state simulation in which no control output is unknown after
  reset
* the gate-level simulation of the routed netlist that switches wide,
  narrow and wide with every clock running, stops a ``lane_clk`` high during
  a switch and recovers it with the lane reset, and checks the pulse width
  at every mux output
* flat timing across the hierarchy
* insertion delay and skew per mode for the clock note, utilization,
  channel widths, SLVT share and the sum of the lane and top IR drops

None of these results exist yet. Each is to be measured and goes into the
run records when it does.
