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

The block is built in ASAP7 for a core clock of 1.2 GHz at SS, 0.63 V,
100 C, and it has two levels:

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 22 28

   * - Level
     - Module
     - Placed
     - Cells, planned and built
     - Contents
   * - top
     - ``bsp_top``
     - once
     - 18,000 planned, 39,920 built (own logic)
     - bank, DFT, register port, captures, NLMS engine, tap library, lane
       port registers, nine SRAMs
   * - lane partition
     - ``bsp_lane``
     - 8 times (``u_lane0`` to ``u_lane7``)
     - 27,000 planned, 27,652 built
     - one hardened layout, no parameter override

The built counts are those of synthesis at commit 7ea79d5 (run 000). The
lane's tap count ``TAPS`` (``bsp_lane_pkg::TAPS``, range 3 to 6) is 5. The
first synthesis gave 20,243, 24,131, 28,137 and 31,290 lane cells for 3 to 6
taps, and 5 is nearest the planned 27,000. ``TAPS`` is set once in the lane's
own package.

The top's own logic came out at more than twice the plan's 18,000 cells. The
bank (12,833 cells) and the DFT (7,819) alone exceed it, because every
pipeline register of the 18-bit branch sums is a flop, and the engine adds
13,974. We kept the function and grew the floorplan instead (see
"Floorplan and power grid"). The size check allows the top's synthesized
netlist 1.5 times the specification's 36,000 cells, so 39,920 are within it.

The three modes are ``wide`` (the main mode), ``narrow`` and ``shift``, all
on one routed database with one set of clock trees. The ports and registers
are specified in *Dronero-BSP interface*, and the review findings and their
tests are in *Dronero-BSP design review*.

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
     - Register stages
     - Clock
   * - composite input register
     - top, west
     - 4 x (12 I + 12 Q) = 96, valid
     - 1
     - core
   * - polyphase bank, 8 branches
     - top
     - 18-bit I and Q per branch
     - 2
     - core
   * - 8-point DFT and odd-bin sign
     - top
     - 16 I + 16 Q per bin
     - 5
     - core
   * - subband bus register
     - top
     - 8 x 32, valid
     - 1
     - core
   * - lane input register
     - lane
     - 32, valid, tap bus, controls
     - 1
     - core
   * - complex FIR, ``TAPS`` taps
     - lane
     - 16 + 16, saturated
     - 6
     - core
   * - complex gain trim
     - lane
     - 16 + 16, saturated
     - 5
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

The stage counts are those of the RTL, each about 12 to 14 gate levels at SS.
A frame taken at ``in_valid`` reaches the lanes' ``sub_valid`` pins 9 core
cycles later. Every complex multiplier in the lane takes three stages, because
two missed the clock at the slow corner. The testbench compares each lane as a
stream of valid samples, so the total latency is not part of the bit-exact
behaviour.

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
component, 296 in all. At about 24 bits each in carry-save form we expected
roughly 7,000 adder cells. The first synthesis gave the bank 12,833 cells,
because each branch's carry-save tree ends in three registered vectors of
full width (run 000). A 40-tap design from the same recipe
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
16b + 15) g is updated in two steps. The magnitude step is m = 2 while
b < 64 and m = 4 after that, and the phase step is k = 4 while b < 64 and
k = 8 after that. lead(x) is the position of the leading one of x, that is
floor(log2 x), and 0 for x = 0.

1. Magnitude. With the level error ``E = A_r - A_z``, if E is not 0 then::

      s = m + max(lead(A_r) - lead(|E|), 0)
      g = g + sign(E) * (g >>> s)

   Both components move together, and each is saturated to 24 bits. The
   step is the relative level error rounded down to a power of two and
   scaled by 2^-m, and it is never larger than 2^-m. For example, with
   ``A_r`` = 20,000 and ``A_z`` = 20,600 in a slow block, lead(20,000) = 14
   and lead(600) = 9, so s = 4 + 5 = 9 and g falls by g/512.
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

The magnitude step follows the size of the error, and not only its sign,
because the error of one block is noisy. Over 16 samples the level error of a
set that shapes the spectrum (lane 6 of the testbench, with a side tap of a
quarter of the main one) varies by about 6% from block to block. A fixed step
of 2^-8 on the sign of the error, as the trim had before, settles where the
error is as often positive as negative and lets g wander by about 1%. The
level over 2,400 samples was then off by up to 0.29 dB over 24 seeds of the
model. With a step in proportion to the error the loop averages the error
itself, and the model's lane with that set stays within 0.06 dB over the same
window for every seed tried.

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
  direction. Each side clears its synchronized copies of the other side's
  pointer and of the underflow toggle with its own reset. A side can leave
  reset before the other side's cleared value has crossed (the read side
  does so after a lane reset shorter than a core period in narrow mode), so
  it must never act on a copy from before the reset.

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
``out_valid`` is the registered valid ANDed at the port with ``lane_rst_n``
and with ``port_enable``. The latter comes from ``u_port_reset_sync``, a
reset synchronizer on the output clock whose input is the output side's
reset. It is cleared with that reset, lets go two output clocks after it,
when the valid register is already 0, and drives nothing else. The AND at the
pin therefore never waits for the output side's reset tree.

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
and at TAPS = 6 the trim starts at 1.0. With TAPS = 5, words 0 to 4 hold the
taps and word 5 the trim start, so no word is unused. A trained set's library
write puts 0 in the words above the trim start. Training settings come
from registers, never from the library. Note that the library has no reset.
The host must write every set that it will reload, because a reload of an
unwritten set loads unknown taps.

The loader (``u_tap_library``) runs one job at a time and picks the next one
by fixed priority: a trained set (lane load, then the library write if asked),
then a reload of all lanes, then a host ``LIB_DATA`` access. A job that has
started always completes. A lane load writes words 0 to TAPS - 1 to tap
addresses 0 to TAPS - 1, then the trim start to address 6, one word per cycle,
and commits in the next cycle. A reload takes lanes 0 to 7 in turn at TAPS + 4
core cycles a lane (9 at TAPS = 5), so it takes 8 (TAPS + 4) cycles and a few
to start (about 75 at TAPS = 5), and a trained set takes TAPS + 4 cycles up to
its library write. Host writes are read-modify-write, because a 32-bit word is half an
SRAM word.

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
5. The engine hands the trained set to the tap library, with taps T and
   above set to 0, and goes idle. ``RESULT_TAP`` is updated in the same
   cycle. The loader commits the set to lane L with a trim start of 1.0 and,
   with the library-write bit set, writes it at the latched index. It does
   so ahead of any reload or host access, so the commit reaches lane L
   11 core cycles after the hand-off, or after a reload that is already
   running.

Traffic on lane L must be continuous from the START until both captures are
complete, because an underflow of lane L in that window aborts the training
(see below). The observation capture takes 512 obs_clk cycles, which is
1,024 core cycles in either mode, and the interface document gives the
number of frames that a host must send.

Lag search
----------

For l = -4 to 4, with obs outside 0 to 1023 taken as 0::

   C(l) = sum over n = 8..263 of  ref[n] * conj(obs[n + offset + l])     (full precision)
   metric(l) = (Re C(l))^2 + (Im C(l))^2                                 (full precision)

The lag is the first l, in the order -4 to 4, with the strictly largest
metric, and the alignment is a = offset + lag. The aligned observation is
o[n] = obs[n + a], with 0 outside 0 to 1023. The host's offset therefore has
to be right within four samples, and the rest is found here.

The metric is the squared magnitude of C, so it does not depend on the phase
of the loopback. This matters for carriers that fill only a small part of the
subband rate, whose correlation peak over 256 samples is broad. The case
lag_narrow has a carrier a fifth of the subband rate wide, a tenth of that
rate off the centre, so that C turns by 36 degrees from one lag to the next
while its magnitude at the neighbours is about 0.93 of the peak. With C at
the true lag on the real axis, the earlier metric ``|Re C| + |Im C|``, which
reads up to 41% high at 45 degrees, picked the neighbour. Note that a pure
tone has the same magnitude of C at every lag, so its lag is set by noise and
by the channel's echoes, which the NLMS fit then absorbs within its taps.

Each component of C is below 2^37 in magnitude, so the metric fits in 76
bits. The engine squares the two components over 38 cycles after a lag's
last product, while the next lag is accumulated, so only the last lag's
metric comes later than before.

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
20 core cycles at T = 4. The engine shares one complex multiplier of three
pipeline stages for y, the update and the lag search, and runs each iteration
on a fixed schedule: T filter products, the error three cycles after the
last one, then T update products. Because every tap of an iteration needs the
same error, the next iteration starts only after the last tap is written. An
iteration takes 2T + 8 cycles from tap register to updated tap register, and
the next one starts a cycle later. With frames on every cycle a training takes
about 3,440 core cycles plus 2T + 9 for each NLMS iteration from the START to
the hand-off (18,387 for 995 iterations at T = 3). The engine
measures its longest iteration and reports it in ``NLMS_CYCLES`` when the
training ends. The testbench reads 16 after a training at four taps
(``test=workload``). A pass of about 1,020 iterations at four taps takes
about 14 us in wide mode.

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

Lane L's status pins are registered at the top before the engine sees them,
so the window closes one core cycle late. The second group covers a
record with a hole in it. A lane reset in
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
passes each mux by case analysis, on the inner AND outputs of the glitch-free
muxes and on the select inputs of the observation mux. Setup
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
changes only on the falling edge of its clock. The gated clocks are ORed in
``u_or``. The RTL's OR3x2 is sized to an OR3x4 for the tree, and once the
top is routed the flow rebuilds it as a NOR3x2, ``u_nor``, and an INVx5 that
keeps the name and place of ``u_or`` (``flow/bsp_top/mux_eco.tcl``): the
kit's OR3 cells fall much slower than they rise at SS, which shortened every
low phase of the core clock (see "Duty-cycle distortion"), and at the mux's load
the pair rises and falls within 1 ps of each other at SS and FF. The change
is made after routing so that the tree and the matched lane-clock wires stay
as they were built; the same pair in the RTL gave the tree builder another
draw, in which one lane-clock wire missed its length. The ICGs' test enable
is tied low, never to ``scan_en``, because in shift ``scan_en`` would open
every input at once. In shift mode ``test_mode``
forces the scan branch on and the others off through the AND cells, without
the synchronizers.

The top mux is not cleared by the core reset. Its clear input is tied
inactive, so the core clock keeps running through a core reset and the
synchronous resets behind it act. The handshake settles by itself from any
start state within about three cycles of ``clk_a`` and ``clk_b``, because
the request of the deselected branch is a hard 0. The cost is that the mux
has no recovery from a stopped-high input like the lane mux's (below), which
is acceptable because ``clk_a`` and ``clk_b`` come from the modulator's pins
and not from an upconverter.

While the core reset is asserted, the mux select is the raw ``mode_narrow``
pin. After the reset it is the mode register. A select synchronized on the
core clock would be unknown until the mux had settled and could hold the mux
at an unknown state at power-up, and the branches synchronize the select on
their own clocks anyway. The same select drives every lane's ``ctl_narrow``
directly, without a port register, because it ends in the lane mux's
synchronizers. During the reset the mode register loads the synchronized
pin, so no switch follows the reset.

Lane clock mux
--------------

Each lane has its own glitch-free mux, ``u_lane_clock_mux``
(``bsp_clock_mux2``), between ``lane_clk`` (``u_branch_lane``) and the core
clock (``u_branch_core``), built like the top mux. The core clock is taken
from the lane's ``core_clk`` pin before the lane's core tree. Only the lane
branch is cleared asynchronously. ``lane_rst_n`` clears the lane branch's
enable flop whatever level ``lane_clk`` stopped at, so a lane whose clock
stopped high recovers. The core branch is never cleared, and a lane reset
selects it (the select is ``ctl_narrow`` or a low ``lane_rst_n``), so the
output side is clocked through every reset and its synchronous resets act.
In wide mode the output side therefore runs on the 1.2 GHz core clock while
its lane reset is asserted. ``test_mode`` forces the core branch.
``lane_clk`` must keep running until its lane has switched to the core clock,
and must run before wide is selected. The lane muxes report no status to the top, because they switch
within three cycles of each input, long before the switch's reload ends.

The observation domain has a plain test mux, ``u_obs_clock_mux``, which
passes ``scan_clk`` when ``test_mode`` is high. The kit has no mux cell, so
its cell ``u_mux`` is an AO22 with an inverter on ``test_mode``. Every clock
cell is LVT.

Clock tree budget
-----------------

The limits hold in wide and narrow mode at SS and FF, and ``make
clocks-top`` fails on any of them. The targets inside them are what the tree
is built to: the insertion targets at SS, the matching and skew targets at
SS and FF. The check prints each target with its figure and margin, and a
missed target is listed in the README with its cause, but it does not fail
the check. The flow aims at 10 ps inside each clock limit. Skew is the
spread of the nominal propagated arrivals at the sinks of one clock, the
middle of the early and the late arrival, without the 5% derates that the
timing checks apply, and that figure is judged. ``make clocks-top`` gives
the derated spread beside it. The lane's flops count with the nominal
earliest and latest arrival that the lane's own clock report prints, and the
skew within a lane domain is that report's spread.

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
window. In narrow mode the lane's output domain runs on the core clock, so its
mux and tree delay from the ``core_clk`` pin must equal the lane's core tree
within 20 ps. ``clk_a``, ``clk_b`` and ``rst_n`` enter at the middle of the
west edge. The top mux stands at the strip's east edge, level with the middle
of the lane rows' channels.

The lanes are clocked by a trunk of their own, which is built once the top's
tree stands, so that the tree builder neither buffers it nor pads the top's
tree for it. Beside the mux, one BUFx24 for each row drives the row's two lane
drivers (BUFx24) at the strip's east edge, level with the channel below the
row, and each lane driver feeds one lane pin. The lane's ``core_clk`` pin
stands at the west end of its south edge, so the wire runs straight along the
channel. The router keeps clock nets at the default width whatever rule they
carry, so the wires are matched in length instead, on M6 and M7: the four row
nets to the longest of them (about 118 um) and the eight lane nets to theirs
(about 164 um, an east lane's). A west lane's wire and a near row's wire take
the extra length as turns. Every lane pin thus sees the same two buffers and
the same wire. Two buffers at the root of the top's tree delay it toward the
lanes, since the lane path (mux, two buffers, 280 um of wire and about 180 ps
inside the lane) is longer than the top's tree. Their sizes are chosen on the
routed layout, because the top's tree lands up to 15 ps earlier or later from
one placement to the next and the arrivals before routing are 5 to 20 ps off
their final values (runs 021 and 022): after detailed routing the flow
extracts the layout, tries 24 pairs of sizes in place, keeps the pair that
best meets first the limits (core skew 100 ps and insertion 350 ps, each
with 2 ps to spare, setup at 1 ps, and hold no worse than -15 ps) and then
the flow's aims, 10 ps inside the clock limits (core skew 90 ps, insertion
340 ps), and routes the two buffers' nets again. Hold at the top's port
registers into the lanes' input pins is no longer held by the root delay:
those paths launch on the top's clock and end at a lane pin whose view
holds the lane's insertion, so an earlier top costs them hold. Every
endpoint left under 8 ps of hold at any scene then gets a BUFx2 in front of
it, beside its driver, if its setup slack leaves 30 ps for it, in up to six
rounds, and only the touched nets are routed again (``hold_pad_eco.tcl``).
The margin covers sign-off's derates, which take about 4 ps more than the
flow's extraction on these paths (run 026). On release 1.5's layout two
rounds put 5 pads (run 035). SRAM clock pins are taken off
the tree and hung, each with a buffer of its own, one level above their
nearest register leaf. The lane's LEF and timing views carry its clock
insertion.

Measured on the routed layout of release 1.5 (run 035, wide mode, nominal),
the lane pins arrive at SS within 4.5 ps of each other, with slews within
8.0 ps. The lane's tree takes 174.5 ps on average with 15.9 ps of spread, so
the lane flops follow at 390.1 to 410.5 ps. With the root delay pair chosen
after routing (BUFx6f and BUFx6f), the top's flops and SRAM pins take 324.8
to 346.3 ps (328.0 to 349.5 ps in narrow mode), and the core skew is 85.7 ps
at SS and 81.4 ps at FF (154.5 and 120.1 ps with the derates). Every limit
holds. Of the targets the pins' match, their slews and the output domain's
skew are met, and of the aims the skew at SS and FF. The top's tree spreads
over 22 ps, so the core skew and the top's latest narrow-mode sink add up to
about 435 ps for every pair of root buffers, against the 430 ps that the two
aims allow and the 450 ps of the limits. The chooser found no pair with 2 ps
to spare on both limits and took the one 1.4 ps short of that spare, which
leaves 14.2 ps of skew and 0.5 ps of insertion on the final extraction; the
hold that this costs at the ports into the lanes is made up by the pads (5
in two rounds).
A tree bound of 20 ps in place of 40 ps moved every top sink 22 ps later and
left the spread at 21.9 ps (run 025). The lane side sets the skew: its mux,
two buffers and 280 um of default-width wire bring the clock to the pins at
about 225 ps, against the plan's 200 ps, and the lane's own tree takes about
35 ps more than the plan's 140 ps. The top's mux alone takes about 111 ps
against the plan's 70 ps for the path from the pin to the mux output. The
clock note gives every mode and corner.

In the switching simulation no pulse at a mux output may be shorter than half
the faster input's period (416.7 ps at the core and lane muxes, 833.3 ps at
the observation mux).

Crossings
---------

Every signal that changes clock domain passes one of these:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Crossing
     - How
   * - ``rst_n``, ``obs_rst_n``
     - ``u_core_reset_sync`` and ``u_obs_reset_sync``, asynchronous assertion
       and two-flop release
   * - core reset to each lane
     - ``u_lane_port<k>.u_reset_sync``, a copy of the core reset that asserts
       with it and lets go two core clocks later
   * - lane reset and output side
     - ``u_out_reset_sync`` on the lane output clock from ``lane_rst_n`` AND
       ``core_rst_n``, back to the core clock through ``u_lane_reset_sync``,
       and ``u_port_reset_sync`` for ``out_valid``
   * - ``mode_narrow``
     - ``u_mode_ctrl.u_mode_sync`` into the core clock, and the branch
       synchronizers of the top mux
   * - mux handshakes
     - each branch's ``u_request_sync`` on its own clock, and the active
       flags back on the mux output
   * - register port
     - ``reg_req`` through ``u_reg_port.u_request_sync``. Address, write
       flag and data are held by the host from 2 ns before the request until
       the ack, so they are taken without a synchronizer.
   * - capture arm and observation reset
     - ``u_arm_sync`` into the observation clock, ``u_obs_reset_status_sync``
       back into the core clock
   * - observation capture flags
     - registered on ``obs_clk`` (armed, done), then ``u_status_sync``
   * - lane FIFO
     - Gray pointers through ``u_read_pointer_sync`` and
       ``u_write_pointer_sync``, the underflow toggle through
       ``u_underflow_sync``, each cleared by the reset of the side that it
       feeds. The words are read only behind a write pointer that has
       crossed since the read side's last reset.

The observation capture's flags used to be decoded from its state in front
of the synchronizer, which could pass a glitch into the core domain. They
are now registered in the observation domain first (commit 91c31c6). Sign-off
checks the crossings on the routed netlists, which do not exist yet.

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
       the reset itself. The lane mux's lane branch is cleared, and the output
       side runs on the core clock until the reset ends. The FIFO is
       emptied on both sides, and samples that arrive meanwhile are dropped
       and counted in ``LANE_DROP``. The ramp restarts from 0. Lane k's core
       side (FIR and trim) and the other lanes run on.

The core reset reaches each lane through a copy of its own,
``u_lane_port<k>.u_reset_sync`` at the top, which asserts with the core reset
and lets go two core clocks after the top's synchronizer. In the lane, the
``core_rst_n`` pin clears ``u_out_reset_sync`` asynchronously. The core side
takes its synchronous reset from a register at the pin (``core_reset_n``), one
cycle behind it, so that the reset tree gets a whole cycle. The lane's boundary registers have no reset, because the top's
port registers hold the valid and control pins low during a core reset and
everything behind the boundary is reset. At the first core edge of a reset the
output side is already in reset and the core side is not, so the lane can flag
the sample in its FIFO's input register as dropped. The top's registers of the
lane's three event flags clear with the core reset for that reason, which keeps
a pulse that holds no core edge from leaving ``LANE_DROP`` at 1.

During a core reset ``lane_valid[k]`` is held low at the port by
``u_port_reset_sync``, which asserts without a clock and releases only two
edges of the output clock after the output side's reset, so no stale valid
shows while the output side comes out of reset.

The exact release timing at the ports is given in the interface document.

Mode changes
============

The host changes mode on the ``mode_narrow`` pin, with ``in_valid`` low. The
pin is synchronized into the core domain, and the change starts this
sequence:

1. ``SWITCH_PENDING`` rises, ``READY`` falls, a busy training aborts (cause
   1), and ``in_valid`` is ignored until ``READY``.
2. The block waits 64 core cycles, so the bank, DFT, lanes and FIFOs drain
   (the core pipeline is 22 cycles deep to the FIFOs and a FIFO 16 words).
3. The datapath is flushed. The bank history and odd-bin sign are cleared,
   and every lane gets ``ctl_flush``, which clears its FIR delay line and
   restarts its trim.
4. The mode register takes the pin's value. It drives the top mux select and
   every lane's ``ctl_narrow``. The lane muxes follow within three cycles.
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
writes its taps and trim start over the tap bus, and commits. The tap bus
and the controls pass each lane's port registers, so they reach a lane one
core cycle after the loader or the mode controller drives them. The
interactions of reloads, switches and trainings are listed in the interface
document.

Scan
====

The design has full scan with clock gating and 58 chains of at most 1,000
flops, each inside one level. Chains 0 to 9 (``scan_in[9:0]``) are the top's
own, and lane k's six chains are ``scan_in[10+6k+5:10+6k]``, with the same
bits of ``scan_out``. The first synthesis put about 5,200 flops in a lane and
8,900 at the top, so a lane needs six chains and the top ten. Every chain
starts and ends on its level's core clock (the lane's ``core_clk`` pin, the
top's core mux output), and the flops of the other domain are cut into one
piece a chain, stitched into its middle. The views of the lane then time
every scan pin against ``core_clk``, and no scan port of the top is timed
from the observation clock. The chains as stitched on the placements of runs
007 and 008 are:

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Level
     - Chains
     - Flops a chain
     - Domains
   * - ``bsp_lane``
     - 6
     - 857 to 865
     - 5,182 flops, 5,055 on ``core_clk`` and 127 behind the lane mux, about
       21 of those in the middle of each chain.
   * - ``bsp_top``
     - 10
     - 884 to 892
     - 8,912 flops, 8,840 of the core domain and 72 of the observation
       domain, about seven in the middle of each chain.

The lane's scan inputs come straight from the top's south pins, with no cell
in the channels, and are launched from the top's mean clock arrival, which
runs ahead of the lane's flops. The lane's constraints give them 100 ps of
hold margin inside the lane. Every functional clock gate is the kit's ICG
with its test enable on ``scan_en``. In shift mode every mux passes
``scan_clk``.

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

The block is a rectangle of 349.49 x 297.54 um. The top's logic and all nine
SRAMs sit in a 70 um strip along the west edge, where the composite input
arrives, and the eight lanes form two columns of four rows east of it, with
plain channels of 8 um between them. The sizes below are derived from the
synthesized netlists of run 000, and the placements of run 002 are checked
against them by the floorplan check.

Lane outline
------------

The outline is part of the specification's limits: at most 8,450 um2 of die.
It is sized from the routed lane of run 007, whose cells (scan flops, clock
tree and repair included) take 4,948.6 um2, and the numbers live in
``flow/bsp_lane/outline.mk``, which both levels read:

* core at 62%: 4,948.6 / 0.62 = 7,982 um2, which at 2:1 is about
  126.3 x 63.2 um
* on the placement grid: 234 rows of 0.27 um and 2,340 sites of 0.054 um
  give a core of 126.36 x 63.18 um (7,983 um2)
* die: 1.08 um on each side, so 128.52 x 65.34 um (8,397.5 um2)

That sum left out the well taps, about 32 um2, and the routed lanes of runs
020 and 021 filled 62.4% of that core with cells and taps. A core sized for
both at 62% with the same 1.08 um ring would need about 8,450 um2 of die, the
specification's whole limit, whose derivation assumed that ring. The ring
holds no cells and no straps but the ends of M6, so since run 022 the core
sits 0.81 um (three rows, fifteen sites) inside the same die:

* core: 236 rows and 2,350 sites, 126.90 x 63.72 um (8,086 um2)
* die: 128.52 x 65.34 um (8,397.5 um2), unchanged, so the top's floorplan
  and the lane's pins stay as they were
* the M5 pairs and M6 straps stand where they stood over the earlier core

Cells and taps take 61.4% of the core (run 022) and 59.1% of the die
(59.3% in run 021). A die sized for them at 62% inside the narrower ring
would be about 8,320 um2; it was not drawn, since the top's floorplan, its
lane clock wires and its bump points would follow.

The first outline (runs 002 to 008) was sized before layout, from 4,220 um2
of synthesized cells plus the scan flops and 12% for tree and repair, and
came to 130.896 x 66.69 um, where the routed lane filled 59.9%. The
floorplan check holds the placed lane between 54% and 62% of its rows
before tree and repair. The plan's lane of about 100 x 50 um assumed 2,500
flops, half of what the lane holds.

Top strip
---------

The strip's width is derived from the top's own netlist at commit 7ea79d5,
with 39,920 cells and 8,936 registers:

* cells: 10,584 um2 as synthesized less 4,635 um2 of SRAMs leaves
  5,950 um2, plus 652 um2 for scan flops and 12% for tree and repair, make
  7,394 um2
* rows at 62%: 7,394 / 0.62 = 11,926 um2
* strip: from the core edge at 1.08 um to 70 um over the core height of
  295.38 um is 20,357 um2, and the nine SRAMs with 2 um halos take about
  6,600 um2 of it, which leaves about 13,750 um2 of rows
* utilization: 7,394 / 13,750 = 54%

The plan's 55 um strip would leave about 9,600 um2 of rows, 77% full, which
is why the strip grew after the first synthesis (runs 000 and 001). The
placed top of run 002 uses 47.7% of the strip's rows. The spare room also
serves the 96-bit input fanning out into the bank and the eight subband
buses.

Die
---

Rows of lanes are numbered from the north. Row r holds lane 2r in the east
column and lane 2r+1 in the west column. A west lane's outputs, clock and
reset leave its east edge and run through the channel below its row to the
die's east edge, so the east edge carries lanes 0 to 7 from north to south.
Below the last row the same wires run through the south margin. The
channels between lanes are plain (no rows, so no cells):

* width: 70 (strip) + 2 x (8 + 128.52) + 6.4 (east margin) = 349.44 um,
  which is 349.488 um on the site grid
* height: 4 (north margin) + 4 x (65.34 + 8) = 297.36 um, which is
  297.54 um on the row grid
* area: 103,986.7 um2, against the specification's limit of 104,000 um2,
  which one more site of width would pass
* aspect: 1.17 to 1

The west column of lanes starts at x = 78 um and the east column at
x = 214.512 um. The core sits 1.08 um inside the die. Until run 023 the east
margin was 4 um and the die 347.06 um wide (103,264 um2). It grew by 2.43 um
for the port buffer rows below.

An 8 um channel has about 166 tracks on M4 (48 nm pitch), where the top's
long nets run. A horizontal channel carries the west lane's 35 output, clock
and reset signals and the east lane's 80 inputs and status outputs, which
reach the south end of its west edge.

Port buffers
------------

Every port of the top has a buffer of the top at its pin, so the modulator
sees the same drive and load at each one, whatever the lane's abstract says.
For the 376 ports that meet a lane pin (``lane_data``, ``lane_valid``,
``lane_rst_n``, ``lane_clk`` and the lanes' 48 ``scan_in`` and 48
``scan_out``) the buffers stand in short rows of the top outside the lanes'
2 um halo, placed and fixed before global placement beside their pins:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Rows
     - Place
     - Contents
   * - east, one block for each row of lanes
     - x 345.06 to 348.408 um (62 sites), from the top of the channel
       below the row to 17 um above the row's south edge, 90 to 92 rows
     - the buffers of the row's two pin groups
   * - south, one block under each lane of the last row
     - y 1.08 to 6.48 um (20 rows), x from the lane's west to its east edge
     - the buffers of the lanes' scan ports

Each block is a fence with a group of its own, which only its buffers may
enter, since the placer otherwise spread the strip's cells into the empty
rows. Both nets of a buffer are held from repair, because a repair buffer
could only stand in the strip and would drag the lane's side of the net
across the die. The well taps of the new rows stand at both ends of each
row. One M5 strap pair of the grid (x 346.98 um) crosses the east blocks,
and the M5 pairs every 5.4 um cross the south blocks, so the rails of every
new row reach the grid.

A west lane's outputs reach their buffers through about 140 um of the
channel, mostly on M6, and arrive with a slew of about 75 ps at SS, so the
buffer's delay there counts against the lane's wide-mode output budget at
the pin. An LVT BUFx4 took 52 ps of it at the placement's estimate and an
SLVT BUFx6f 26 ps, so the outputs get the SLVT BUFx6f. Inputs and scan
ports get an LVT BUFx4. Each ``lane_clk`` port gets an LVT BUFx12f, which
gives the lane's output clock a sharper edge through the same 140 um and
took 7 ps off the west lanes' output paths.

Spare gates
-----------

The top carries 400 spare gates for metal-only fixes, in 20 clusters of 20
placed after global placement near the register port (2 clusters), the
polyphase bank (6), the DFT (4) and the NLMS engine (8). Each cluster holds
four INVx2, two BUFx4, three NAND2x1, three NOR2x1, two AND2x2, two OR2x2,
one AO21x1, one OA21x2, one XOR2x2 and one AO22x1, all LVT, with their
inputs tied low by four TIELOx1 cells (at most 10 pins each) and their
outputs open. Every spare and tie is dont_touch and named ``spare_*``. LVT
matches the clock tree and hold buffers, leaves the SLVT share alone and
keeps pace with the 1.2 GHz paths that a fix will join, and a fix can still
change a spare's flavor without new wires. The kit has no 2:1 mux cell, so
AO22x1 with a spare inverter on its select stands in for one. There are no
spare flops, because a dont_touch flop stops the clock tree builder. The
480 cells (39.4 um2, 1.1% of the top's own cells) are counted apart from
the function's cells by ``make area-report``. The lanes get none, because
their rows are sized for the function at 62% and a metal fix inside a lane
would need the lane's views and every placement of it to change together.

Macros and pins
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Macros
     - Orientation
     - Place
   * - tap library, three ``fakeram_256x64`` (16.72 x 42.0 um)
     - MY
     - west column of the strip, from the core's south edge up, 4 um
       apart (y 1.08 to 135.08)
   * - reference capture, two ``fakeram_256x64``
     - MY
     - west column, from the core's north edge down, 4 um apart
       (y 208.46 to 296.46)
   * - observation capture, four ``fakeregfile_128x64``
       (8.36 x 33.6 um)
     - R0
     - east side of the strip at its north end, 12 um in from the strip's
       edge (x 49.64 to 58), from the core's north edge down, 4 um apart
       (y 150.06 to 296.46)

The mirrored SRAMs turn their pins east, towards the logic. The gap of
73.4 um in the west column at mid-height lets in ``in_data``, ``in_valid``,
``clk_a``, ``clk_b`` and ``rst_n``, whose pins lie within 20 um of
y = 171.8 um, beside the top mux. The observation pins lie on the north edge
over the observation capture (x 22 to 69 um) and the register port over the
west column (x 1 to 21 um). The mode and test pins and the top's own chains
are on the south edge under the strip, and each lane's chains under the
lanes.

Each row of lanes has an inclusive region, 10 um deep and 26 um high from
the row's south edge, at the strip's east edge. It holds the port registers
of the row's two lanes (``u_lane_port<k>``), so every tap bus, control and
status net between the strip and a lane joins one register to one pin. Where a memory with its halo meets
that band, the region moves west of it. The observation regfiles stand 12 um
in from the strip's edge, so no region has to move. An
east-column lane's output pins sit at the south end of its row on the east
edge, and a west-column lane's in the channel below its row.

Layers and grid
---------------

Lanes route to M6 and the top to M7, and M8 and M9 carry only power. A lane
has M1 and M2 rails and M5 and M6 straps at 5.4 um pitch, with its supply
pins on M6 across its full width. Its M5 straps are centred across its core,
so that the output drivers at its east edge lie between two pairs. The strip
has the same rails and straps. Each SRAM has a grid of its own, M5 straps
every 1.08 um that join its M4 supply pins, the rails beside it and the
strip's M6, because an SRAM draws 4 mW through an array 8.4 um wide, about
six times the strip's density. The top joins the lanes with M7 straps at
5.4 um pitch for each rail over the whole die, and an M8/M9 mesh of 2 um
straps, the widest M8 allows, at 10.8 um pitch for each rail. M8 and M9 carry
nothing else, and their sheet resistance is no lower than that of the layers
below. The top's supply pins are on M9.

The static drop is limited to 2% of each rail in total, and the hierarchy
shares it out because the drops add: 1.6% for the top and 0.4% inside a
lane. At 0.7 V (the typical corner, where the drop is analyzed) that is
11.2 mV and 2.8 mV. A lane's M6 pins are fed only where the top's M7 straps
cross them, and a pin fed from both ends drops in proportion to the square
of the distance between feeds. At 20 um between straps the pin alone drops
about 1.4 mV, which neither a lane run with ideal pins nor a top run with the
lane abstract sees. At 5.4 um it is 1.4 x (5.4 / 20)^2 = 0.10 mV.

The top is fed at flip-chip bumps on M9, on a 43.2 um grid for each rail,
four M9 strap pitches, so every bump lands on a strap of its own rail. The
VSS bumps sit 16.2 um east and 21.6 um north of the VDD bumps. Over the
strip, whose SRAMs and logic draw about 2.4 W/mm2, each rail has a column of
bumps every 21.6 um, which leaves 5.6 um between 16 um pads. With one VSS
column there, VSS dropped 2.5%. Each bump feeds its strap at three points
under its pad. The top's sign-off configuration lists these points, which
``scripts/bumps.py`` writes.

The lane's sign-off configuration feeds the lane only at the crossings of
the top's M7 straps with its M6 pins, at the places of a west-column lane.
The points are written from the top's floorplan (``make lane-sources``).

Every SRAM is counted at 4 mW. This figure is an estimate from an abstract
model, so every IR figure that includes the SRAMs is an estimate too. On the
routed layouts the lane drops 0.34% on VDD and 0.35% on VSS (run 004, fed
over its pins) and the top 3.71% and 6.52% (run 005), so the top misses its
1.6% share on both rails, mostly at the SRAMs, where the strip's M5 and M6
straps are too thin.

SLVT cells stay below 32% of each level's cells, and every clock cell is
LVT. The placements of run 002 have 11.6% SLVT in the lane and 5.2% at the
top.

Verification plan
=================

The reference model and this specification came before the RTL. The
self-checking top-level testbench, ``bsp_tb``, was written from this
specification and *Dronero-BSP interface* against a bit-exact model of its
own, independently of the RTL and of the Python model. It runs on the RTL and
on the netlists. Test inputs that the project writes itself are in
``tests/cases/``, with their generator. The training cases are r2_a and r2_b
(the same channel with the observation two samples apart), r3 (a full-scale
carrier with the observation 6 dB low), r14 (a silent observation window), t3
(three taps with a negative lag), gain_low and gain_high (loopback gains
of 0.6 and 2.5), and lag_narrow (a narrow carrier whose true lag is known).

Testbench runs
--------------

Every run checks all eight lanes throughout and ends with ``BENCH PASS`` or
``BENCH FAIL``. The bench's own limits, where this specification gives no
number, are in *Top-level testbench*, section "Limits of the bench's own".

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it covers
   * - ``test=workload``
     - Sustained wide-mode traffic on all lanes against the model, and the
       throughput over 1,000 lane clocks. Level and phase of every lane after
       its trim settles, with sets that shift the delay by 0.5, 1 and 2
       samples, advance it or turn the phase. A mute and unmute, a band change
       with a reload in mid-traffic, a training of lane 2 at four taps with a
       library write, ``CAP_DATA`` refused during the captures, and a reload
       and a ``TRAIN_CFG`` write during the captures. Prints
       ``FIGURE lane_samples_per_kcycle`` (the smallest count of valid outputs
       of any lane in 1,000 of its clocks once the FIFOs have started, at
       least 1,000) and ``FIGURE nlms_cycles`` (``NLMS_CYCLES`` after the
       training, at most 20), and gives the activity for power. The lag of
       the training must be the true one.
   * - ``test=workload +seed=3``, ``+seed=4``
     - The workload with other clock phases and traffic, since the level
       check depends on the stream.
   * - ``test=narrow``
     - Narrow mode from reset, with gaps on ``in_valid``, a mute, and a
       full-scale carrier into a set with gain that saturates the FIR and the
       trim. Underflow counts against the idle cycles.
   * - ``test=cases``
     - The bench's model against the case files (subbands, pass-through and
       library streams, the full-scale stream, eight trainings with their
       accumulators), then the RTL against the library stream with gaps of
       its own and against the full-scale stream.
   * - ``test=rst_core``
     - Core reset alone in mid-traffic in both modes. The ack falls when the
       reset hits an access, no ack comes while a request is held in reset,
       every ``lane_valid`` is low within two lane clocks, frames are taken
       from the third core edge after release and an access is raised in the
       first cycle after it. Reset values, unnamed bits and unlisted
       addresses, and pass-through until ``RELOAD``.
   * - ``test=rst_obs``
     - Observation reset alone, idle (nothing changes) and during the
       captures (abort with cause 2, no library write), and ``obs_valid``
       from the first ``obs_clk`` after release.
   * - ``test=rst_lane``
     - Lane reset alone in mid-traffic. ``lane_valid`` falls at once, the
       drop count fits the reset and the samples lost, the output resumes
       with the ramp and the other lanes run on. A lane clock that stops for
       40 cycles, whose lost samples must equal the overflow count. A lane
       reset during that lane's captures (cause 4) and an underflow during
       them (cause 5).
   * - ``test=mode_switch``
     - Wide to narrow to wide with every clock running and ``in_valid``
       falling one cycle before the pin. Every sample before the switch comes
       out, frames during the drain are ignored, ``START`` is refused while
       the switch is pending, and the lanes restart with the new mode's sets
       and trim start values. A switch in mid-training (cause 1, library
       kept), a band change and reload, and a ``LIB_DATA`` write that waits
       for a reload. Switches that meet the captures, a running reload and a
       ``BAND`` write.
   * - ``test=start_switch``
     - A ``START`` written from three core cycles before the mode pin
       changes to two after it, which must be refused or leave the training
       busy or aborted.
   * - ``test=train_lag``
     - A full-scale carrier that comes back 6 dB low, ``ABORT`` with
       ``START`` during the fit, and an ``ABORT`` about halfway through the
       observation capture. Then lane 1 trained twice with the observation
       two samples apart; the first of these must capture 512 consecutive
       words from its own start. The first capture holds a silent stretch
       of 200 samples, and the lane must not clip after the second commit.
   * - ``test=lag_narrow``
     - The narrow carrier of the case lag_narrow on lane 4, looped back with
       its correlation at the true lag at 0 degrees. The lag picked must be
       the true one, which the bench knows from the samples it looped back.

Gate-level checks
-----------------

The project's own scripts cover what the sign-off command does not measure.
Each runs from the Makefile on the netlists of the last placement, or on
others named on the command line, and each has a planted fault that must make
it fail.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - What it checks
   * - ``tests/scan`` (``make scan-sim-lane``, ``make scan-sim-top``)
     - Shifts a pattern through every chain of the netlist in shift mode
       with every functional clock toggling. Each chain must return its
       input after as many cycles as the netlist and the stitch log give
       flops, and every clock mux output must equal ``scan_clk``.
   * - ``tests/reset_x`` (``make reset-x``)
     - A four-state simulation of the top, in wide and in narrow mode, with
       every clock running. No control output (``reg_ack``,
       ``lane_valid``) may be unknown after reset, and ``ID``, ``STATUS`` and
       a counter must read their reset values. It can also run on the RTL.
   * - ``tests/switching`` (``make switching-sim``)
     - The top switches wide, narrow, wide, narrow and wide with every clock
       running, and every lane's output is compared with the model after
       each switch. Lane 6 is reset in traffic and ``lane_clk[3]`` stops high
       during a switch and is recovered by its lane reset. No pulse at any
       mux output may be shorter than the half period stated under
       "Clock tree budget". It runs twice on the routed netlists, with
       routed delays at SS and at FF (below), and ``SWITCHING_DELAYS=none``
       runs it without delays.
   * - ``scripts/check_floorplan.tcl`` (``make check-floorplan``)
     - Holds a placed level and its flow settings to the floorplan and scan
       targets: routing layers, pin sides, utilization, macro orientation,
       halos and legality, supply connections and chain lengths. It runs in
       the landing checks.

Flat timing across the hierarchy (``make flat-timing``) and the clock
insertion and skew by mode (``make clocks-lane clocks-top``, and the clock
note's tables by ``make clock-note``) run in ``make signoff`` too.

The switching simulation with routed delays annotates SDF that
``scripts/write_sdf.tcl`` writes from each level's final database, the
corner's Liberty (SS or FF, with the SRAMs' views and, at the top, the lane's
view of the corner), the newest sign-off extraction of that level and the
level's constraints in wide mode with propagated clocks, with the mode's case
analysis taken back so that both branches of every mux are timed. The SS run
takes the SDF's maximum values, the FF run its minimum values. Cell delays
include the set and reset arcs, and wires are the extracted interconnect. The
top's SDF leaves out the lane cells, whose view would time each lane a second
time; each lane instance gets the lane's SDF, and the top's wires to its pins
are added to its ports. A scan flop's SI checks are kept only under SE high
(below). The kit models' 20 ps clock-to-output is dropped in
these runs. Timing checks run without notifiers and are reported: a violation
on a synchronizer's first stage (``*_sync.meta``) is expected, any other
from the release of the resets on fails the run. Every pulse at every mux
output, from either branch and at every moment, must last at least half the
faster input's period (416.7 ps at the core and lane muxes, 833.3 ps at the
observation mux), with delays as without. With delays, unequal rise and fall
delays on the way to a mux output shorten one phase of every pulse that it
passes (duty-cycle distortion), so each run also prints the shortest pulse of
each mux output in steady state. The input
data register is judged outside the switch windows only: from the pin's
change until ``READY`` the bench drives ``in_data`` on the old clock with
``in_valid`` low while the core already runs on the new one, and the block
ignores that data. Left unchecked: other corners and the
typical one, on-chip variation (no derates in the SDF), crosstalk, the lane
view's load in place of the top's wire at the lane's outputs, the power-up
before the resets (checks count from their release), the outcome of a
synchronizer's first stage going metastable (the model samples a value), and
shift mode. ``SWITCHING_PLUSARGS`` passes ``+stop_ns=T``, which ends the run
at T and fails it as incomplete, and ``+vcd=FILE``, which dumps every mux's
branches and output, the lanes' ``core_clk`` pins and the ports.

Duty-cycle distortion
~~~~~~~~~~~~~~~~~~~~~

Every clock path shortens one phase of the pulses that it carries by the
difference of its rise and fall delays. Static timing does not check this,
since the Liberty's only pulse check is the flops' minimum pulse width (at
most 95 ps), which the simulation also checks. The largest share came from
the top mux's OR: the kit's OR3 cells fall much slower than they rise at SS
(34.4 and 67.9 ps for the OR3x4 at 11.5 fF and 20 ps input slew), which took
32.8 ps from the low phase of every core clock pulse. The flow therefore
rebuilds that OR as a NOR3x2 and an INVx5 once the top is routed (see "Top
clock mux"), whose fall and rise differ by 1.2 ps at SS.

What is left is below the requirement's figure at every mux output, by these
amounts on release 1.5's layout (run 035; steady state, lane 6 while its reset passes the core
clock through the lane mux):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mux output
     - Limit (ps)
     - Short at SS (ps)
     - Short at FF (ps)
   * - core mux
     - 416.7
     - 0.5
     - 0.6
   * - observation mux
     - 833.3
     - 2.6
     - 2.2
   * - lane muxes, from ``lane_clk``
     - 416.7
     - 7.6 to 8.7
     - 1.6 to 1.8
   * - lane 6, from the core clock
     - 416.7
     - 16.4
     - 9.2

The lane muxes' share comes from the port buffer on ``lane_clk`` and the
mux's own ICG, AND and OR cells, and lane 6's from the core clock along the
top's trunk and the lane's core branch. The switching runs with delays fail
on these pulses alone, with no model or port error, and the miss is listed
as open.

The kit's scan flop models check SI both under SE high and without a
condition, and the SDF gives both a limit, so every change of an unselected
SI near the clock would count: the bench runs the lane and observation
clocks at fixed phases against the core clock, so a steady-state crossing
between scan neighbours in different domains lands in the window cycle after
cycle. ``scripts/write_sdf.tcl`` therefore leaves out the checks without a
condition and keeps those under SE high, so SI is still checked whenever it
is sampled. Left open: the fault run with delays, and shift mode with
delays, where SE moves.

Results
-------

Release 1.5 is run 035, ``make signoff`` from a clean checkout of 7c3aa33.
Run 036 ran the sign-off of both levels again on its layout with the bench
of 7f56399, which makes every lane's FIFO overflow and underflow, and the
bench, coverage and mutant figures below are read from it. *Runs* gives every
earlier run, and the README the targets against these figures.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Check
     - Result
     - Run
   * - sign-off, lane
     - SIGNOFF PASS, 28 checks, all three modes at SS, TT and FF
     - 035 to 037
   * - sign-off, top
     - SIGNOFF PASS, 30 checks, ``electrical`` (``port_buffers``
       included), ``levels`` and ``record`` among them
     - 035 to 037
   * - testbench, twelve runs, RTL and both final netlists
     - pass
     - 037
   * - ``test=rst_core`` on both routed netlists (``bench-gate``)
     - pass
     - 035 to 037
   * - coverage, top bench
     - 99.2% of lines, 98.2% of branches
     - 036, 037
   * - mutants, top and lane
     - top 29 of 30 and 17 of 20 in control logic, lane 28 of 30 and 19 of
       20
     - 036, 037
   * - planted faults of the bench's checks where requests meet, on the
       register port, STATUS, short lane and core resets, a read held
       through a core reset, every lane's FIFO events and the observation
       capture after an abort
     - 17 of 17 caught
     - ``make bench-faults``, 3a971b4
   * - trim level, ``test=workload`` seeds 1 to 12
     - within 0.035 dB on every lane
     - 009
   * - flat timing across the hierarchy
     - setup +13.5 ps wide, +55.3 ps narrow, +235.1 ps shift at SS; hold
       +10.3 ps at FF
     - 035
   * - clock insertion and skew
     - every limit met in both functional modes at SS and FF (top 349.5 ps,
       skew 85.8 ps); targets met for the pins' match and slews and the
       output domain's skew, aims met for the skew and missed for the top's
       latest sink (clock note)
     - 035, clock note
   * - IR drop, lane plus top
     - 1.29% VDD, 1.62% VSS, against 2%
     - 035
   * - scan shift, lane and top
     - pass, 6 chains of 851 to 858 flops and 58 of 851 to 915, every clock
       mux output equal to ``scan_clk``
     - 035
   * - four-state reset, both modes
     - pass
     - 035
   * - mode switching without delays
     - pass, 4 switches and 1,100 frames, every lane as the model gives, no
       pulse under 416.7 ps (833.3 ps at the observation mux)
     - 035
   * - mode switching with SS and FF delays
     - fail on duty-cycle distortion alone; lane 6's shortest low phase
       400.3 ps at SS and 407.5 ps at FF against 416.7 ps (see "Duty-cycle
       distortion")
     - 035
   * - uncut DRC, floorplan and scan targets, channels, SLVT
     - pass
     - 035
   * - lane utilization
     - 61.4% with taps, against 62%
     - 035

Every SRAM path figure, the power and every IR figure rest on the SRAMs'
typical-only views and on 4 mW for each active SRAM from an abstract model,
and are estimates.

These were not run or remain open:

* Shift mode with routed delays, where ``scan_en`` moves.
* The gate-level runs at the typical corner and with on-chip variation in
  the SDF.
* Runs from a random start state, as sign-off's simulations use, which once
  showed lanes giving valid words after power-up with no input behind them
  (RTL of 91c31c6). ``lane_valid`` is gated by ``u_port_reset_sync`` since
  f278d18 and sign-off's gate-level runs pass, but our own runs from a random
  state have not been repeated.
