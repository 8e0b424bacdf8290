.. ============================================================================
.. spec.rst    Ebro-ACQ block specification
.. ============================================================================

==============================
Ebro-ACQ specification
==============================

1 Design
========

Ebro-ACQ is the blind QAM acquisition engine of an eight-channel J.83
downstream demodulator. For one channel at a time it captures 2,048 complex
samples, finds the symbol rate and timing phase, converges a 24-tap T/2
equalizer with a carrier loop, classifies the QAM order from a radius
histogram, confirms transport sync (Annex A and C) or equalizer lock
(Annex B), stores the results and sends the converged taps to the demodulator
lane of that channel. It is one flat block, ``ebro_acq``, in IHP SG13G2 at
120 MHz, with nine SRAM macros and two equalizer lanes (LANES = 2).

Data flows west to east. Samples enter on the west edge and are written into
four capture banks on the sample clock. Timing recovery reads them on the
core clock, sweeps the candidate symbol rates and then interpolates two
samples per symbol for the equalizer. The equalizer feeds the classifier and
the sync detector. The sequencer runs the phases of an acquisition, and the
configuration unit serves the packet port. Ports, packets, registers and
reset behaviour are given in the interface document (Ebro-ACQ interface).

2 Units
=======

The RTL's top-level units are listed below, with the clock region of each.

=================  ==================  ==========================================================
Unit               Clock region        Function
=================  ==================  ==========================================================
capture_write      clk_smp             Sample port register, capture control, bank writes
capture_read       capture read gate   Reads four consecutive samples, one from each bank
timing_recovery    timing gate         Rate sweep, timing phase, Farrow interpolator
equalizer          equalizer gate      MAC lanes, working taps, error unit, carrier loop, carrier
                                       start, tap banks
seed_port          equalizer gate      Seed packets from the tap banks
classifier         classifier gate     Radius histogram with merge, template match
sync_detect        sync gate           Differential decoding, byte packing, 204 phase counters
sequencer          ungated             Phases, attempts, time-outs, gate enables, results memory
config             ungated             Packet parser and responder, registers
=================  ==================  ==========================================================

3 Number formats
================

All datapath values are two's complement integers. A right shift ``>>>`` is
arithmetic and rounds toward minus infinity. ``sat_n(v)`` clips v to the
range of an n-bit signed number. Every other operation is exact: each
register is wide enough for its full range, and the widths below are chosen
so that no other overflow occurs. Each line of a code block uses the values
of the lines above it.

==========================  ======  ==========  =====================================
Quantity                    Bits    Unit        Notes
==========================  ======  ==========  =====================================
Sample I, Q                 12      2^-11       smp_data 23:12 and 11:0
Interpolated sample I, Q    12      2^-11       Saturated
Working tap W24             24      2^-22       In flops, per tap and part
Filter tap W16              16      2^-14       W24 >>> 8
Equalizer output y          16      2^-13       Saturated
Squared radius r2           19      2^-13       Unsigned
Errors, decisions, z        16      2^-13       Saturated
Sine and cosine             12      2^-11       Table, section 4.3
Carrier phase accumulator   24      2^-24 turn  Unsigned, wraps
Carrier frequency           24      2^-24 turn  Signed, per symbol
Squared output pI, pQ       17      2^-10       y^2 >>> 16, per part
Fourth-power sums SI, SQ    43      2^-20       Cleared at the start of a CMA pass
==========================  ======  ==========  =====================================

4 Processing
============

4.1 Capture
-----------

A capture stores the next 2,048 samples that arrive with smp_valid high
after the sample side accepts a request. Sample n (0 to 2047) is written to
bank n mod 4 at row n div 4, as bits 23:0 of the word; bits 31:24 are not
written. The four banks are the kit's two-port 512x32 macros, written on
clk_smp by port A and read on clk_core by port B.

The request and acknowledge cross between the domains as levels through
two-flop synchronizers. The core side raises ``capture_request`` with a
one-bit ``capture_tag`` that toggles for every attempt; the tag changes at
least one core cycle before the request rises and is steady while the request
is high. The sample side reports ``capture_armed`` once it has seen the
request low since its own reset or since its last acknowledge fell. On a
rising request seen while armed, it clears armed, takes the tag and writes
2,048 samples, then raises ``capture_ack`` with ``capture_ack_tag`` equal to
the tag. The core side accepts the acknowledge only with a matching tag,
then drops the request; the sample side drops the acknowledge when it sees
the request low, and becomes armed again. The core side raises a new request
only when the acknowledge it sees is low and the sample side is armed. If the
request falls before the acknowledge (a time-out), the sample side abandons
the capture and becomes armed again.

Each domain's reset state is synchronized into the other domain. The sample
side aborts a capture and drops its acknowledge while the core domain is in
reset. The core side fails the capture attempt as soon as it sees the sample
domain in reset while its request is high. Before that, a sample reset only
prolongs the wait for armed, which CAPTURE_TIMEOUT bounds. The attempt also
fails when CAPTURE_TIMEOUT core cycles pass without a matching acknowledge,
and the core side then drops its request and waits for armed. The time-out
counts from the start of the capture phase, including the wait for armed, so a
CAPTURE_TIMEOUT of 0 fails at once.

4.2 Rate sweep
--------------

The candidates are taken in this order, each only if enabled: 0 is RATE_B0
and 1 is RATE_B1 (ANNEX_B_EN), 2 is RATE_C (ANNEX_C_EN), and 3 + j is
RATE_A_START + j x RATE_A_STEP (mod 2^24) for j from 0 to ANNEX_A_COUNT - 1.
A candidate increment ``inc`` is the symbol rate over 27 MHz in units of
2^-24.

For each candidate, samples n = 0 to 2047 are read in order, and

.. code-block:: text

   p[n]     = (I[n]^2 + Q[n]^2) >>> 8                  16 bits, unsigned
   phase[n] = (n * inc) mod 2^24
   C        = sum over n of p[n] * COS[phase[n] >> 14]  40 bits
   S        = sum over n of p[n] * SIN[phase[n] >> 14]  40 bits
   P        = (C >>> 16)^2 + (S >>> 16)^2               48 bits, unsigned

The candidate with the largest P is the best; on equal P the earlier one
stays. ANNEX follows the best candidate: B for 0 and 1, C for 2, A from 3
on. A signal is found when ``P >> 16`` is at least POWER_MIN. With no
candidate enabled the formulas run on zeros: candidate 0, P = 0, annex A,
theta = 18181 and the step limit, and no signal is found. With ANNEX_A_COUNT
above 61 the candidate index passes 63; every candidate is swept, ANNEX comes
from the full index, and CANDIDATE reports the index modulo 64.

The timing phase is ``theta = atan2(S >>> 16, C >>> 16)`` as a 16-bit angle
(65536 is one turn), computed by this CORDIC in vectoring mode on 27-bit
signed values X and Y, with angle table A[i] = 8192, 4836, 2555, 1297, 651,
326, 163, 81, 41, 20, 10, 5, 3, 1 for i = 0 to 13:

.. code-block:: text

   X, Y, z = C >>> 16, S >>> 16, 0
   if X < 0:  X, Y, z = -X, -Y, 32768
   for i in 0 .. 13:
       if Y >= 0:  X, Y, z = X + (Y >>> i), Y - (X >>> i), z + A[i]
       else:       X, Y, z = X - (Y >>> i), Y + (X >>> i), z - A[i]
   theta = z mod 65536

The interpolator step, half a symbol in samples with 16 fraction bits, is
``step = floor(2^39 / inc)``, limited to 2^19 - 1 (also for inc = 0).

4.3 Sine table
--------------

COS[k] = round(2047 cos(2 pi k / 1024)) and SIN[k] = round(2047 sin(2 pi k
/ 1024)) for k = 0 to 1023, rounding halves away from zero. The rate sweep
and the carrier loop use the same table, which may be built from a quarter
wave.

4.4 Interpolator
----------------

Each equalizer pass walks a 28-bit position ``pos`` over the captured block,
with the sample index m = pos >> 16 and the fraction mu = (pos >> 4) mod
4096. A pass starts at ``pos = ((theta * step) >> 15) + 65536`` and adds
step for every interpolated sample. It ends before the first position with
m > 2045. For each position the samples m - 1, m, m + 1 and m + 2, one from
each bank, give for I and for Q:

.. code-block:: text

   v2 = (x[m+2] - x[m+1] - x[m] + x[m-1]) >>> 1
   v1 = (3 * x[m+1] - x[m+2] - x[m] - x[m-1]) >>> 1
   t  = (v2 * mu) >>> 12
   u  = ((t + v1) * mu) >>> 12
   out = sat_12(u + x[m])

This is the parabolic Farrow interpolator with alpha = 1/2. Interpolated
samples are taken in pairs, the earlier one first; an unpaired last sample is
dropped.

4.5 Equalizer
-------------

The delay line holds 24 complex samples X[0] to X[23], X[0] the newest. At
the start of a pass it is not cleared, because the fill symbols below
overwrite all of it before the first output. Each symbol shifts in one pair:
X[k] takes X[k-2] for k >= 2, X[1] the earlier and X[0] the later sample of
the pair. The first 12 symbols of a pass only fill the line: they give no
output, no update and no decision, and take about two cycles each. Every
later symbol is an output symbol.

At the start of an acquisition the taps are a center spike, W24[12] = 2^22
and every other part 0, or with WARM_START the stored taps of the channel
(W24 = word << 8). Taps carry over from pass to pass within an attempt, and
are set again at each new attempt. For an output symbol:

.. code-block:: text

   W16[k] = W24[k] >>> 8
   yf     = sum over k of W16[k] * X[k]            complex, exact
   y      = sat_16(yf >>> 12)                      per part
   r2     = (yI^2 + yQ^2) >>> 13
   dcma   = 3277 - r2                              R2 = 0.4
   ecma   = sat_16((y * dcma) >>> 13)              per part

In decision-directed mode the carrier phase phi = acc >> 14 (10 bits) gives
c = COS[phi] and s = SIN[phi], and

.. code-block:: text

   zI  = sat_16((yI * c + yQ * s) >>> 11)          z = y rotated by -phase
   zQ  = sat_16((yQ * c - yI * s) >>> 11)
   d   = slice(z)                                   section 4.6
   edI = sat_16(dI - zI),  edQ = sat_16(dQ - zQ)
   eI  = sat_16((edI * c - edQ * s) >>> 11)        ed rotated back
   eQ  = sat_16((edQ * c + edI * s) >>> 11)

In CMA mode e = ecma. The update, for every k, is

.. code-block:: text

   gI = eI * XI[k] + eQ * XQ[k]                     e times conj(X[k])
   gQ = eQ * XI[k] - eI * XQ[k]
   W24I[k] = sat_24(W24I[k] + (gI >>> shift))
   W24Q[k] = sat_24(W24Q[k] + (gQ >>> shift))

with shift the CMA or DD step shift of EQ_GAINS. ORDER codes 5 to 7 are
sliced as 16-QAM. The update of one symbol is
complete before the filter of the next.

In the CMA passes numbered 0 to CENTRE_PASSES - 1 of an attempt, only the
taps k from ``max(0, 12 - CENTRE_HALF)`` to ``min(23, 12 + CENTRE_HALF)`` are
updated. The other taps keep their values, and the filter always uses all 24
taps. From CMA pass CENTRE_PASSES on, and in every decision-directed pass,
all taps are updated. A CENTRE_PASSES of 0 turns the window off, and a
CENTRE_HALF of 12 or more covers all taps. The window acts on the write
enable of the taps, so a windowed pass keeps 32 cycles per output symbol.

The window is needed because CMA over one captured block fits the taps to
that block. With all 24 taps free, the last CMA pass stays at 17 to 19 dB of
signal to error at 64-QAM for any step shift from 4 to 9 and any pass count
from 3 to 15, and taps that decision-directed passes had brought to 31.7 dB
drift back to 18.7 dB within six CMA passes. The seven taps of
CENTRE_HALF = 3 reach 21 to 22 dB after eight passes, against 19.3 dB at a
half-width of 2 and 19.8 dB at 4. These are model figures, measured on
frozen taps from the decisions at the start phase below.

4.5.1 Carrier start phase
~~~~~~~~~~~~~~~~~~~~~~~~~

In the last CMA pass of an attempt every output symbol adds its fourth power
to two sums, which are cleared at the start of every CMA pass. The sums only
read y and lie beside the error path, which they do not lengthen.

.. code-block:: text

   pI = ((yI + yQ) * (yI - yQ)) >>> 16              yI^2 - yQ^2
   pQ = (yI * yQ) >>> 15                            2 yI yQ
   SI = SI + (pI + pQ) * (pI - pQ)                  pI^2 - pQ^2
   SQ = SQ + 2 * pI * pQ

pI lies within plus and minus 2^14, pQ within plus and minus 2^15 and each
term within plus and minus 2^30, so the 2,050 output symbols of the longest
pass cannot overflow the 43-bit sums. The four products of a symbol share
one 17 x 17 multiplier and are summed within nine cycles, against the 32
cycles of a symbol (24 at three lanes).

At the start of the first decision-directed pass of an attempt, ahead of
its first symbol, the start phase is computed once:

.. code-block:: text

   xS    = clip(SI >>> 8)                           clip to plus and minus (2^24 - 1)
   yS    = clip(SQ >>> 8)
   a4    = cordic_angle(xS, yS)                     16 bits, 2^-16 turn
   START = ((a4 + 32768) mod 65536) << 6            24 bits, below 2^22

cordic_angle is the algorithm of section 4.2 with X = xS and Y = yS. It runs
in a second instance inside the equalizer. After the CMA passes the
magnitudes of xS and yS lie near 2^16 to 2^17, and the clip acts only when
the rms output of the whole pass exceeds about twice the CMA radius. With
both sums at 0 the angle is 18181. The computation holds the pass for 44
cycles, once per attempt, while the equalizer's gate is open for the pass.

The mean fourth power of every square and cross QAM order is a negative
real number, so the angle of the sums is four times the carrier phase plus
half a turn. START is therefore the carrier phase modulo a quarter turn, and
the differential quadrant bits (section 4.6) remove the quarter-turn
ambiguity. Note that START is the mean phase over the block. With a carrier
offset the phase at the first symbol differs from it by half the rotation
over the block. For 32 and 128-QAM the mean fourth power is about a third as
large, and its scatter grows by the same factor.

The carrier loop starts the first decision-directed pass of an attempt with
``acc = START`` and ``freq = 0``. The decision-directed loop false-locks when
it starts more than about 25 degrees from a lattice orientation, and the
phase after CMA is arbitrary. In the case with the carrier 45 degrees off the
lattice (reset_a64_phase45) the model gives an error energy of 33 to 36 per
output symbol and no LOCK in either attempt from acc = 0, and sync at the
first attempt from START.

4.5.2 Carrier loop
~~~~~~~~~~~~~~~~~~

The carrier loop runs only in decision-directed mode. After each output
symbol:

.. code-block:: text

   pe   = (zQ * dI - zI * dQ) >>> 13                Im(z conj(d))
   freq = sat_24(freq + ((pe << 8) >>> integral_shift))
   acc  = (acc + freq + ((pe << 8) >>> proportional_shift)) mod 2^24

and after each fill symbol ``acc = (acc + freq) mod 2^24``. The new phase
applies from the next symbol. acc is START and freq is 0 at the first
decision-directed pass of an attempt. At the start of every later
decision-directed pass the phase is wound back to the first symbol of the
block, keeping the frequency:

.. code-block:: text

   acc = (acc - J * freq) mod 2^24

where J is the number of symbols (fill and output) of the pass that ended.

The error energy of a decision-directed pass is the sum over its output
symbols of ``(edI^2 + edQ^2) >>> 13``, saturated to 32 bits. LOCK is set when
the energy of the last decision-directed pass is at most LOCK_MSE times its
number of output symbols (so a pass without output symbols gives LOCK). A CMA
pass has energy 0 and LOCK 0. acc and freq are cleared at the start of every
attempt, and START is computed again in every attempt.

4.6 Slicer and symbol labels
----------------------------

The decision grid of each order has the unit g below, the CMA scale for
R2 = 0.4 in units of 2^-13. Points lie at odd multiples of g.

=========  ======  ===========  ===============================
ORDER      QAM     g            Levels per axis (L)
=========  ======  ===========  ===============================
0          16      1426         4
1          32      1012         6, cross
2          64      680          8
3          128     494          12, cross
4          256     336          16
=========  ======  ===========  ===============================

Per axis, with a = abs(z) and index i the number of j in 1 to L/2 - 1 with
a >= 2 j g, the decision is sign(z) (2 i + 1) g, where sign(z) is + for
z >= 0. For the cross orders, the points with both indices at least c (c = 2
for 32-QAM, 4 for 128-QAM) do not exist; such a decision moves the axis with
the smaller a (Q on a tie) to index c - 1.

The quadrant q of a decision is 0 for (+, +), 1 for (-, +), 2 for (-, -) and
3 for (+, -). Rotating the decision by -q quarter turns, (I, Q) to (Q, -I)
once per quarter turn, brings it into quadrant 0 with indices (iu, iv). The
label is ``iu * L/2 + iv`` for square orders. For 32-QAM it is ``3 iu + iv``.
For 128-QAM it is ``6 iu + iv`` for iu < 4, ``24 + iv`` for iu = 4 and
``28 + iv`` for iu = 5. A symbol carries b = 4, 5, 6, 7 or 8 bits: first the
two differential bits ``(q - q_prev) mod 4`` (high bit first), then the
b - 2 label bits, high bit first. q_prev is the quadrant of the previous
output symbol of the pass, and 0 before the first. A decision rotated by a
quarter turn gives the same bits, except at the first symbol of a pass.

The label table is the specification's own. It follows the rotation rule of
J.83 Annex A and C, in which the two high bits are coded differentially and
the low bits depend only on the position within the quadrant.

4.7 Classifier
--------------

In the last CMA pass every output symbol gives the bin
``min(255, isqrt(8 * r2))``, which is 256 times the radius. The histogram
memory, the kit's two-port 256x16 macro, holds a 16-bit count per bin,
saturating at 65535, and is cleared before that pass.

Updates enter at up to one per cycle. A holding register keeps the last bin
and its pending count. An update to the same bin adds one to the count; an
update to another bin, or the end of the pass, writes the held count into the
memory by read-modify-write and starts a new one. Because a hit on the held bin is merged, the memory is read only when an
entry is retired. A read-modify-write of a bin whose earlier write is still in
flight takes the value from the write pipeline, as in the dual-port storage
of the reference document on hardware histograms (Hardware support for
histogram-based performance analysis, section VI A). A pass has at most about
2,050 output symbols, so the saturation of a count is never reached in
operation and is kept only as a guard.

After the pass, bins 0 to 255 are read in order, and for each order o the
score is ``sum over b of WEIGHT[o][b] * count[b]`` in 32 bits. WEIGHT is a
table of 4-bit signed weights. The weights are the log radius densities of
each order less their mean over the five orders, floored at 1% of the peak
and scaled to 4 bits, fitted to histograms of the last CMA pass on the
centre window (model/weights.py). A change of the window calls for new
weights. The order with the highest score is chosen, the lower order on a
tie. For Annex B only 64 and 256-QAM compete.

The table below is the contents of the classifier's weight ROM (package
``classifier_weights_pkg``). The row of ORDER code o holds WEIGHT[o][b] as
one two's complement hex digit per bin (8 is -8, F is -1), bin 0 first, in
four lines of 64 bins.

.. code-block:: text

   ORDER      Bins     WEIGHT[o][b]

   0 16-QAM   0-63     000000000FFEEDDCCCCBBBBBAAAAAA99988888888889ACDEF011234456677777
              64-127   77777665443210FEDCA8888888888888888888888888888888888889ABCDEF00
              128-191  1223344455555555554432110FECBA98888888888889ABCDDEFF001122333334
              192-255  4444333322210FEDCAAAABBBCCCDDDDDEEEEFF00000000000000000000000000

   1 32-QAM   0-63     000000000FFEEDDCCCCBBBBBAAAACDE01234456667766655443210FEDBA98888
              64-127   888888888888888888ACDF01234556677777777665543210FEDCBBBBBCCDEEFF
              128-191  F00000FFFEEDDCCBBBBBCDEFF012234445555544322111112222333333332221
              192-255  10FFEDCBA88888899AAAABBBCCCDDDDDEEEEFF00000000000000000000000000

   2 64-QAM   0-63     000000000FFFF00122333444555555544433321100FEEDDCCCCDDDEFF0011233
              64-127   3333333333333333433333322222222222222233333344445556665544322110
              128-191  0FFEEEEEEEEEFFF000111111112222222233333222111000FFFFFEEEEEEEEEEE
              192-255  EEEEFFF001223344556666666666554433211000000000000000000000000000

   3 128-QAM  0-63     0000000000122333444444444333221000FFF0001111111111100000FFFFF000
              64-127   0000111122233444555555443332221111111122223334444555554432211000
              128-191  FFFFFFFFFF000000000000000F0000011122333333333332221110000FFFFFFF
              192-255  F0001122233333333332110FEDCDDDDDEEEEFF00000000000000000000000000

   4 256-QAM  0-63     0000000003333333333222223333333332222222221110000000000000001111
              64-127   1111222223333444444444444333333333332222223333344455555443322211
              128-191  1000000FFFF0000000000000000111122233333322211100FFFEEEEDDDDDDEEE
              192-255  EEFFF00112223333444444445555444444333300000000000000000000000000

4.8 Sync detector
-----------------

For Annex A and C, after the settling passes, the sequencer runs one
decision-directed pass for each bit offset index k from 0 to N - 1, where
N = 8 / gcd(b, 8) (1 at 256-QAM, 2 at 16-QAM, 4 at 64-QAM, 8 at 32 and
128-QAM), until sync is confirmed. Before each of these passes the 204
counters are cleared. In the pass, the bits of the output symbols are taken
in order, the first k x gcd(b, 8) of them are dropped, and every following
eight bits form a byte, high bit first. Byte i has the phase i mod 204. A
byte equal to 0x47 or 0xB8 adds one to the counter of its phase. When a
counter reaches SYNC_HITS, sync is confirmed with that phase and offset. The
detector then stops counting, and the pass runs to its end. The counters are held in the kit's
single-port 256x16 macro, one read-modify-write per sync byte.

For Annex B the frame sync lies behind the trellis decoder, so the engine
reports equalizer lock instead. CONFIRMED is then LOCK.

4.9 Detection performance
-------------------------

The detection rates below were measured with the reference model, which is
bit-exact to the RTL, over 100 random channels per row. Every register holds
its reset value, so the sweep runs B0, B1, C and 16 Annex A candidates, and
an unconfirmed attempt is retaken once with a fresh capture (ATTEMPTS = 2).
Each capture has random timing, carrier phase and payload. The pulses are
root raised cosine with a roll-off of 0.15 for Annex A, 0.13 for Annex C,
0.18 for Annex B 64-QAM and 0.12 for Annex B 256-QAM. One echo of gain 0.15
and phase 40 degrees follows at one symbol. The SNR of 30 dB is the ratio of
signal to noise power at the sample rate, and the capture is scaled to an
rms level of 0.3 of full scale. The run is ``python3 model/detection.py
--captures 100 --seed 1 --workers 6`` (2 min 05 s). Confirmed is sync for
Annex A and C and lock for Annex B. False counts confirmations at a wrong
order, offset or byte phase, and every confirmation of noise. Ready counts
attempts that ended with the right order and LOCK, and Ready sync those of
them that confirmed.

==========  =======  =====  =====  =====  =========  =====  =====  ==========
Signal      Msym/s   Found  Annex  Order  Confirmed  False  Ready  Ready sync
==========  =======  =====  =====  =====  =========  =====  =====  ==========
A 16-QAM    6.952    100    99     99     44         1      166    44
A 32-QAM    6.952    100    100    99     82         5      134    82
A 64-QAM    6.952    100    99     94     94         5      105    93
A 128-QAM   6.952    100    100    100    100        3      98     98
A 256-QAM   6.952    100    97     97     87         0      73     73
C 64-QAM    5.274    100    100    87     62         0      134    62
C 256-QAM   5.274    100    100    98     67         3      55     45
A 16-QAM    5.274    100    0      99     0          0      199    0
B 64-QAM    5.057    100    100    98     98         0      98     98
B 256-QAM   5.361    100    100    96     60         0      60     60
Noise 0.08  .        0      .      .      0          0      .      .
Noise 0.3   .        100    .      .      2          2      .      .
==========  =======  =====  =====  =====  =========  =====  =====  ==========

The block must find the right order in at least 90% of the channels, and
confirm at least 90% of them correctly within ATTEMPTS = 2, for the six
signals below at the conditions above. The measured figures and the bounds
found in the model are listed with them. A bound is the best rate that the
cause named after the table allows.

==========  =======  ===========  ==================  ========================
Signal      Msym/s   Right order  Confirmed correct   Bound on confirmation
==========  =======  ===========  ==================  ========================
A 64-QAM    6.952    94%          89%                 Sync bytes, 98%
A 256-QAM   6.952    97%          87%                 Convergence, 92%
C 64-QAM    5.274    87%          62%                 Sync bytes, 66%
C 256-QAM   5.274    98%          64%                 Convergence, 74%
B 64-QAM    5.057    98%          98%                 .
B 256-QAM   5.361    96%          60%                 Convergence, 67%
==========  =======  ===========  ==================  ========================

Only B 64-QAM meets both rates. The order is found in 94 to 98% of the
channels of every listed row except C 64-QAM, because the centre window
lifts the last CMA pass from about 18 dB to 21 to 22 dB and the classifier
templates are fitted to that output. The earlier templates gave 0 of 30 at
128 and 256-QAM on the same output. The C 64-QAM order rate of 87% comes
from its second attempt, which runs in most channels and picks the right
order in 84% of the captures at 387 output symbols.

Two sync bytes at one phase need 205 bytes in a pass. A pass gives
(output symbols x bits per symbol) / 8 bytes, which is 385 at 64-QAM and
6.952 Msym/s and 290 at 64-QAM and 5.274 Msym/s. A pass therefore confirms
in about (bytes - 204) / 204 of the attempts, 89% for A 64-QAM and 42% for
C 64-QAM, and two attempts reach at most 98% and 66%. The Ready sync column
agrees, with 93 of 105 ready A 64-QAM attempts confirmed and 62 of 134 ready
C 64-QAM attempts. Every attempt with the right order at 64-QAM reached
LOCK, so C 64-QAM is held at this bound whatever the equalizer does. A
16-QAM gives 257 bytes at 6.952 Msym/s and 193 at 5.274 Msym/s, which is
never enough.

At 256-QAM the decision-directed loop must converge from the 21 to 22 dB
left by CMA, and it does not always do so. Of the attempts with the right
order, 72% confirmed at 6.952 Msym/s, 49% at 5.274 Msym/s and 43% at 5.361
Msym/s (LOCK, Annex B). A failed attempt ends with an error energy of 8 to 9
per output symbol, the level of random decisions on the 256-QAM grid. Two
attempts at these rates bound the confirmed share at 92%, 74% and 67%. Step
shifts of 5, 7 and 8, a first decision-directed pass with the taps held, a
window on the first decision-directed passes and more settling passes left
the 5.274 Msym/s figure at or below this level.

The false confirmations were not traced one by one. Random payload gives two
bytes of 0x47 or 0xB8 at one phase of a pass with a probability of about
(bytes - 204) x (2 / 256)^2, about 1% per pass at 64-QAM and 6.952 Msym/s,
and 64-QAM tries up to three wrong bit offsets before the right one. The
noise row at 0.3 of full scale gives a signal in every channel, because
POWER_MIN cannot tell a signal from noise at the same level.

The reset values of the equalizer's registers were chosen on the model
figures below, each from 40 captures per setting.

================  ======  ==================================================================
Field             Reset   Reason
================  ======  ==================================================================
CMA passes        10      C 256-QAM confirmed 16, 27, 28 and 24 of 40 with 8, 10, 12 and 15
                          passes, A 256-QAM 35, 37, 34 and 35
Settling passes   3       B 256-QAM locked 16 of 40 with 1 pass and 22 of 40 with 3
CENTRE_PASSES     15      Every CMA pass on the window, since freeing all taps after 4 of 8
                          passes lowers the output from 21.0 to 18.2 dB
CENTRE_HALF       3       19.3 dB at 2, 21.0 dB at 3, 19.8 dB at 4
CMA step shift    6       5 and 7 give no better output
DD step shift     6       5, 7 and 8 give no better LOCK rate at 256-QAM
Proportional      3       Shift 2 locks 7 of 24 first attempts at A 256-QAM, 3 locks 10
Integral          10      Shifts of 11 to 13 give no better LOCK rate
LOCK_MSE          4       Converged passes give 1.1 to 2.0 per output symbol and random
                          256-QAM decisions 8 to 9, so a limit of 8 reported LOCK without
                          convergence
================  ======  ==================================================================

5 Acquisition sequence
======================

A START runs the phases below for CHANNEL. The registers that steer it are
read at the points listed below.

- CHANNEL and WARM_START at START.
- CAPTURE_TIMEOUT at the start of every capture.
- SWEEP_CONTROL and the rate registers throughout the sweep.
- POWER_MIN at the end of the sweep, with the CMA pass count and the window
  fields (CENTRE_PASSES and CENTRE_HALF).
- The settling and Annex B pass counts at the end of classification.
- EQ_GAINS and LOCK_MSE at the start of every equalizer pass.
- SYNC_HITS at every sync byte.
- ATTEMPTS and NOTIFY_EN when they are used.

A CMA or Annex B pass count of 0 acts as 1, and a settling count of 0 runs
no settling pass. Each phase opens its region's clock gates one cycle before
it starts and closes them when the region is idle and holds no pending
handshake.

=====  =====================  ====================================================================
Step   Phase                  Action
=====  =====================  ====================================================================
1      Capture                Request a capture; on failure, retake while attempts remain
2      Rate sweep             Sweep, timing phase, step; no signal ends the attempt
3      CMA passes             EQ_PASSES CMA passes, the first CENTRE_PASSES on the window;
                              the last also fills the histogram and the fourth-power sums
4      Classification         Template match; ORDER
5      DD passes              Carrier start phase, then the settling passes, then the sync
                              passes (A, C) or the Annex B passes
6      Attempt outcome        Not CONFIRMED and attempts remain: back to step 1
7      Results                Rows 0 to 7 of the channel; taps to the banks if CONFIRMED
8      Seed                   Seed packet if CONFIRMED
9      Notification           If NOTIFY_EN
=====  =====================  ====================================================================

Each result field holds the value of the latest attempt that reached its
phase. SIGNAL and LOCK are cleared at START, CONFIRMED belongs to the last
attempt, and SYNC_OFFSET and SYNC_PHASE are 0 unless Annex A or C sync was
confirmed. Fields of a phase that no attempt reached are not defined.

The gates used in each phase are listed below.

=======================  =======  ======  =========  ==========  ====
Phase                    Capture  Timing  Equalizer  Classifier  Sync
=======================  =======  ======  =========  ==========  ====
Capture                  .        .       .          .           .
Rate sweep               open     open    .          .           .
CMA passes               open     open    open       last pass   .
Classification           .        .       .          open        .
Counter clear            .        .       .          .           open
DD passes                open     open    open       .           sync passes
Results, seed            .        .       open       .           .
=======================  =======  ======  =========  ==========  ====

A configuration access to a tap bank opens the equalizer gate in any phase.
The capture write side runs on clk_smp and has no gate.

6 Memories
==========

The nine macros are listed below. Each sits behind a wrapper of its type, and
every output is registered in a flop at the macro's pins with no logic ahead
of it, so a read returns its data two cycles after the address.

================  =================================  ==================  ======================
Instance          Kit macro                          Clocks              Users
================  =================================  ==================  ======================
capture bank 0-3  RM_IHPSG13_2P_512x32_c2_bm_bist    A clk_smp, B core   capture
tap bank 0, 1     RM_IHPSG13_1P_256x32_c2_bm_bist    equalizer gate      equalizer, seed, config
histogram         RM_IHPSG13_2P_256x16_c2_bm_bist    classifier gate     classifier
sync counters     RM_IHPSG13_1P_256x16_c2_bm_bist    sync gate           sync_detect
results           RM_IHPSG13_1P_64x64_c2_bm_bist     ungated             sequencer, config
================  =================================  ==================  ======================

There is one tap bank for each lane, so the block holds LANES of them (two
at LANES = 2, section 7).

The bypass, BIST and delay pins are tied as the kit's datasheets state, with
A_DLY and B_DLY at 1.

7 Size and lanes
================

The first synthesis of the complete RTL at LANES = 2 gave the cell counts
below (flat synthesis with Booth multipliers at the slow corner, without
buffers, run ``make synth`` at the commit that added the configuration
unit). Unit figures come from each unit synthesized alone with the same
script, so they do not add up to the total exactly.

================  ==========  ======  =================================================
Unit              Cells       Flops   Main content
================  ==========  ======  =================================================
equalizer         31,767      3,483   Two lanes of 9,725 cells, error unit 6,986,
                                      carrier loop 2,460, control 2,871
timing_recovery   12,979      1,134   Four shared multipliers, CORDIC, divider, Farrow
classifier        2,993       513     Histogram update, template match, weight table
config_unit       2,368       534     Register map, parser, responses
sequencer         1,834       379     Phases, counters, results port
capture_read      1,024       142     Bank addressing and sample rotation
sync_detect       532         76      Byte packer, phase counter, read-modify-write
seed_port         274         97      Seed packet
capture_write     211         85      Port register, handshake, bank writes
Total             53,826      6,496   Whole design
================  ==========  ======  =================================================

The total is 1.7 times the first estimate of about 32,000 instances. The
excess lies in the multipliers (about 1,000 to 1,400 cells each here, since
the kit has no full adder) and in the 24 working taps and the delay line,
whose flops and multiplexers do not depend on the number of lanes. One lane
costs about 5,500 cells of multipliers and accumulators. LANES = 1 would
therefore give about 48,000 cells, still 1.5 times the estimate, at the cost
of the ninth macro and 56 cycles per output. LANES stays at 2, which keeps
the nine macros of the plan and 32 cycles per output, and the total stays
within the planned size of 64,000 cells that the sign-off limits hold.

The carrier start unit and the centre-tap window (section 4.5) raise the
synthesized total to 59,538 cells and 6,748 flops, and the synthesis that
keeps equal flops apart to 59,778 and 6,826 (section 8.1). The unit
alone synthesizes to about 4,600 cells, of which the 17 x 17 multiplier
takes about 1,900 and the second CORDIC about 1,550. Its 275 flops sit
behind the equalizer gate.

8 Implementation
================

The block is built by the project's own Tcl flow under make, from the RTL to
the GDS and the hand-off views. Each stage reads the database of the stage before it and
writes its own under ``build/ebro_acq/``. A stage runs again only when the
checksum of its inputs changes, so an edit restarts the flow at the first
stage that reads the edited file. The stages are listed below.

=============  ============================  ====================================================
Target         Database                      Work
=============  ============================  ====================================================
synth          ``1_synth.v``                 Flat synthesis at the slow corner, Booth
                                             multipliers, one delay-driven mapping to the
                                             kit's cells
floorplan      ``2_floorplan.odb``           Buffer removal, scan flop replacement, outline,
                                             macro sites, halos, pins, clock root sites
grid           ``3_grid.odb``                Metal1 rails, TopMetal1 straps, Metal5 straps over
                                             the macros
global         ``4_global.odb``              Pin placement, timing-driven global placement,
                                             gate sites, electrical repair, legalization
place          ``5_place.odb``               Shared tie cells, port buffers, setup repair,
                                             legalization, placed timing
cts            ``6_cts.odb``                 Clock trunk, scan clock branches, leaf trees,
                                             padding, setup repair (section 10)
groute         ``7_shift.odb``,              Global routes, hold repair in shift mode, then
               ``7_groute.odb``              electrical, setup and hold repair in the
                                             functional mode, antenna diodes
route          ``8_route.odb``               Filler cells, detailed routing, antenna rounds
final          ``9_final.odb``, ``.def``     Extraction, closing ECO where timing misses,
                                             final database, DEF and netlist
fill           ``10_fill.odb``, ``.def``     Metal fill on Metal1 to TopMetal1, clear of the
                                             clock and the slowest setup paths (section 11.6)
gds            ``10_fill.gds``               DEF merged with the kit's cell and SRAM layouts,
                                             Activ and GatPoly fill
views          ``views/``                    Netlists, abstract LEF, Liberty and SPEF for each
                                             corner, SDC for each mode
=============  ============================  ====================================================

``make ci-flow`` builds up to ``4_global.odb`` and then fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply pin, in both modes, and on any departure from the
floorplan below. ``make early`` runs the sign-off command's early checks on
the same database.

8.1 Outline
-----------

The outline was derived from the synthesized cell area. Scan flops are
swapped in before the outline is computed, so their area counts. The core
holds the standard cells and the nine macros at a utilization of 53%, in a
rectangle of 1.6:1 with the long side east-west. The core width is rounded
to the 0.48 um site and the height to the 3.78 um row. The die adds 10.08 um
(21 sites) on the east and west sides and 11.34 um (3 rows) on the north and
south sides, so the core stays on the cells' track grid.

The RTL was first frozen at commit 73faab0, and the outline that 53% gave
on that RTL (run route-1) is fixed in the flow's block settings, so that a
later synthesis no longer moves it. The die area is also a locked limit of
sign-off. The RTL is frozen again at commit 26414d8, which adds the carrier
start unit and the centre-tap window (section 4.5). On the fixed outline the
frozen RTL starts at the utilization below, with the synthesis that keeps
equal flops apart (section 11.3), from run close-2 (runs/README.rst).

=======================================  ===================  ===================
Figure                                   First freeze         Second freeze
=======================================  ===================  ===================
Cells after synthesis, without buffers   55,640               59,778
Flops                                    6,476                6,826
Cells at the floorplan                   61,511               65,798
Cell area at the floorplan, scan flops   0.928 mm2            0.986 mm2
Macro area                               0.838 mm2            0.838 mm2
Core                                     2,310.72 x 1,443.96  2,310.72 x 1,443.96
Die                                      2,330.88 x 1,466.64  2,330.88 x 1,466.64
Die area                                 3,418,562 um2        3,418,562 um2
Starting utilization                     52.9%                54.7%
=======================================  ===================  ===================

The cells at the floorplan include 5,882 tie cells, one for each constant
input, mostly the reset pins of flops that have no reset. The outline
counts all of them, although placement later merges 4,302 of them into
shared cells (section 8.7). The synthesized netlist of the second freeze holds 1.9 times the
32,000 cells of the first estimate, within the 1.5 times the
specification's planned size of 64,000 that sign-off allows, and the core
is 1.24 times the 2.7 mm2 of the plan.

8.2 Macro sites
---------------

Macros are found by their kit master, and instances of one master are
ordered by the last number in their names. Every macro has a 20 um halo, in
which the rows are cut and a placement blockage keeps global placement out.
The sites of the run above are listed below, as the lower-left corner from
the die origin.

==================  ==================================  =====================  ======
Macro               Kit master                          Lower left (um)        Orient
==================  ==================================  =====================  ======
capture bank 0      RM_IHPSG13_2P_512x32_c2_bm_bist     10.08, 1,199.31        R0
capture bank 1      RM_IHPSG13_2P_512x32_c2_bm_bist     10.08, 859.54          MX
capture bank 2      RM_IHPSG13_2P_512x32_c2_bm_bist     10.08, 351.11          R0
capture bank 3      RM_IHPSG13_2P_512x32_c2_bm_bist     10.08, 11.34           MX
results             RM_IHPSG13_1P_64x64_c2_bm_bist      735.84, 1,394.72       R0
tap bank 0          RM_IHPSG13_1P_256x32_c2_bm_bist     1,907.04, 1,340.30     R0
tap bank 1          RM_IHPSG13_1P_256x32_c2_bm_bist     1,907.04, 1,141.52     MX
histogram           RM_IHPSG13_2P_256x16_c2_bm_bist     735.84, 11.34          MX
sync counters       RM_IHPSG13_1P_256x16_c2_bm_bist     1,195.68, 11.34        MX
==================  ==================================  =====================  ======

The capture column leaves a 40 um row strip at the north edge for the trunk
root and 120 um channels between the banks of each facing pair. The tap
banks face each other across an 80 um channel. The results memory, the
histogram and the sync counters start 40 um east of the capture column.
After placement the cells fill the capture channels to 5% and 8% of their
area and the tap channel to 22%, so the channels need no soft blockages.

8.3 Pins
--------

Signal pins are on Metal2 on the north and south edges and on Metal3 on the
east and west edges. Their sides are listed below.

=========================================  ======  ==========================================
Ports                                      Edge    Span
=========================================  ======  ==========================================
clk_core                                   north   20 um from the northwest corner of the core
clk_smp, rst_smp_n, smp_data, smp_valid    west    Between capture banks 1 and 2
cfg_*, scan_*, clk_scan, rst_core_n        south   East of the sync counters' halo
seed_data, seed_valid, seed_ready          east    Within the tap channel
=========================================  ======  ==========================================

Within its span, each pin is placed next to the logic that it reaches.

8.4 Power grid
--------------

The grid is built before placement from three layers of straps. Metal1
rails run along every row boundary and carry the cells' supply pins. Vertical
TopMetal1 straps, VDD and VSS alternating, are the block's supply pins and
drop to the rails through a via stack at every crossing with a rail of their
own net. Over the macros, horizontal Metal5 straps cross the macros' Metal4
pins and rise to the TopMetal1 straps above them. VDD!, VDDARRAY! and VSS!
of the macros join VDD and VSS. The layers are listed below, with the pitch
of one net.

==========  ===========================  ========  ========  ==============================
Layer       Use                          Width     Pitch     Connection
==========  ===========================  ========  ========  ==============================
Metal1      Rails on every row boundary  0.44 um   7.56 um   Cell supply pins
TopMetal1   Vertical straps, block pins  2.2 um    75.6 um   Via stack to every Metal1 rail
Metal5      Horizontal, over macros      2.0 um    16 um     Macro Metal4 pins, TopMetal1
==========  ===========================  ========  ========  ==============================

The rails of the two nets alternate every row (3.78 um), and the straps of
the two nets alternate every 37.8 um. The first VSS strap is centred 2 um
east of the core's west edge, which gives 31 VSS and 31 VDD straps, each
running the full core height of 1,444 um, with the last VDD strap 2 um
inside the east edge. A rail therefore runs at most 41 um beyond the last
stack of its net at either edge, about the 37.8 um that an inner rail runs
from a stack, so the rail ends drop no more than the inner spans below.
Release 1.1 started the straps 13.6 um inside the core, with 61 straps,
which left the VDD rails 51 um (west) and 67 um (east) beyond their last
stack (section 8.4.2). Over each macro the Metal5 straps start
4 um above its lower edge, so that the VDD! pins (the 39 to 47 um next to
the signal pins) and the VDDARRAY! pins beyond them are each crossed by at
least one VDD strap. TopMetal2 carries nothing.

Each via stack holds five cuts of Via1 to Via4 in a row along the rail
(0.41 um pitch) and two TopVia1 cuts, and its landing pads are 1.84 to
1.93 um long along the rail. The grid database of release 1.1 held 4,001
stacks on VDD and 4,047 on VSS, with 61 straps.

8.4.1 Supply current
~~~~~~~~~~~~~~~~~~~~

The workload figure is the power that sign-off measured over the
testbench's sustained workload on release 1.1 (run close-6) at the typical
corner. The peak is an activity bound and an estimate: every net of the
placed database toggling in half of the cycles with every regional gate
open and every macro accessed, which OpenROAD's report_power gives as
177 mW at the typical corner, plus the 30.5 mW that sign-off measured in
the clock network, which the placed database does not yet contain. No phase
of the block reaches this bound, because the capture, rate sweep,
equalizer and sync phases run one after the other. The currents are listed
below.

================  ========  ===============  ================  ==================================
Case              Power     Current, 1.2 V   Current, 1.08 V   Source
================  ========  ===============  ================  ==================================
Workload          66.5 mW   55.4 mA          49.9 mA           Sign-off power check, close-6
Peak (estimate)   208 mW    173 mA           156 mA            Activity bound, see above
================  ========  ===============  ================  ==================================

At 1.08 V the same switched charge per cycle gives 0.9 times the current.
report_power at the slow corner (1.08 V, 125 C) gives 0.77 to 0.94 times
the typical corner's current for the same activity, and its leakage is
0.07 mW, so the slow corner never draws more than the figures above.

8.4.2 Drop budget
~~~~~~~~~~~~~~~~~

The specification's limit of 3% (36 mV) per rail covers the block and the
chip together, because their drops add. The block takes 9 mV (0.75%) and
leaves 27 mV (2.25%) to the chip, from the supply pads to the block's
TopMetal1 pins. The block's share includes the drop along its own straps
between the chip's feed points, because sign-off's ir check feeds each
strap over its whole length and so does not see it. The parts of the
block's drop are listed below at the worst corner resistance (kit maximum
sheet and via resistance, metal at 125 C). Each estimate assumes a locally
raised current. The workload column uses three times the mean current of a
rail, and the peak column seven times, which is the 99.9th percentile of
the via-stack currents in the check on the placed database below.

=====================================  ============  ===============  =========================
Part                                   Workload      Peak (estimate)  Formula
=====================================  ============  ===============  =========================
Metal1 rail, midway between straps     0.16 mV       1.19 mV          i r L^2 / 8, L = 75.6 um
Via stack, Metal1 to TopMetal1         0.76 mV       5.50 mV          18 ohm x i L
TopMetal1 strap between chip feeds     0.19 mV       1.19 mV          i r S^2 / 8, S = 302.4 um
Total (estimate)                       1.1 mV        7.9 mV           .
Sign-off ir, close-6                   1.6 mV        .                Strap fed over its length
=====================================  ============  ===============  =========================

Here i is the current per um of a rail or strap, r the resistance per um,
0.411 ohm/um for a rail and 0.0131 ohm/um for a strap. The Metal1 rail
current per um comes from the 300 mm of VDD rail in the grid database, and
a strap carries the current of its 75.6 um column, 1.85 mA at the workload
and 11.5 mA at twice the mean column current at the peak. The stack's
18 ohm is four levels of five Via1 to Via4 cuts at 20 ohm and two TopVia1
cuts at 4 ohm. The resistances come from the SG13G2 Process Specification
(Rev. 1.2), section 2.13 for the sheet resistance and its temperature
coefficient and section 2.14 for the via resistance, taking the maximum of
each. Sign-off's 1.6 mV scaled to the peak gives 5.0 mV, so both ways the
block stays within its 9 mV. With the grid of this release, sign-off
measured 1.98 mV (0.165%) in run close-8 and 2.00 mV (0.166%) in run
rel-12, at 67.2 mW (56 mA), which scales to 6.2 mV at the peak.

The table holds for an inner span. At a core edge the rail runs beyond the
last stack of its net and is fed from one end, which drops i r a^2 / 2 over
an overhang of length a, and its stack carries the overhang's current as
well. With the 41 um overhang of this grid the edge gives 1.40 mV on the
rail, 5.73 mV in the stack (318 uA) and 1.24 mV in the strap at the peak,
8.4 mV in all. The 67 um overhang of release 1.1's grid gave 13.0 mV, over
the block's share, which is why the straps were moved (Ebro-ACQ design
review, section 6, finding G1). The strap term assumes that the chip lands
a TopVia2 on every strap at most 302.4 um apart and within 151.2 um of
each end. A single feed at one end would drop 17.5 mV at the workload, so
the integration notes make that pitch a condition of the chip grid, and
the read-back's test top checks it.

OpenROAD's analyze_power_grid was run on a copy of the placed database
with every net at activity 0.5 (177 mW at the typical corner, fed from the
TopMetal1 pins). Half of the cells' supply pins see less than 0.87 mV of
drop and 99% less than 2.2 mV. The worst point, 42 mV at the clk_core root
multiplexer, is an effect of the placed database, in which that cell drives
the whole clock net before the tree is built. The via stacks carry 31 uA
in the median, 94 uA at the 99th and 213 uA at the 99.9th percentile.

8.4.3 Electromigration
~~~~~~~~~~~~~~~~~~~~~~

The current density limits of the SG13G2 Process Specification (Rev. 1.2),
section 2.15, hold for a lifetime of 11 years at 105 C, and are the same as
the technology LEF's DCCURRENTDENSITY values. The kit gives no limit at
125 C. The limits below are therefore halved, which keeps the same
lifetime at 125 C under Black's equation with a current exponent of 2 and
an activation energy of 0.9 eV (an estimate). The worst currents are
compared with them below.

===========================  ================  ===========  ==================  ===============
Element                      Limit at 105 C    At 125 C     Peak (estimate)     Workload
===========================  ================  ===========  ==================  ===============
Metal1 rail, 0.44 um         1 mA/um, 0.44 mA  0.22 mA      0.153 mA (69%)      0.021 mA (10%)
Via1 to Via4, 5 cuts         0.4 mA per cut    1.0 mA       0.305 mA (31%)      0.042 mA (4%)
TopVia1, 2 cuts              1.4 mA per cut    1.4 mA       0.305 mA (22%)      0.042 mA (3%)
TopMetal1 strap, 2.2 um      15 mA/um          16.5 mA      11.5 mA (70%)       1.85 mA (11%)
===========================  ================  ===========  ==================  ===============

The peak column uses the same raised currents as the drop budget, and the
strap carries its whole column's current only when the chip feeds it from
one end. Electromigration follows the average current, which is the
workload's, so the peak column is a bound.

8.4.4 Routing tracks
~~~~~~~~~~~~~~~~~~~~

Every via stack leaves a landing pad on Metal2 to Metal5 at the rail's
height. A signal wire of minimum width must keep 0.21 um from a pad, and
0.24 um from the 0.62 um Metal5 pad, so each stack blocks the tracks below
(routing pitch 0.48 um across and 0.42 um up, rails on a Metal3 and Metal5
track). The tracks were counted on the straps of the grid database.

=======  ==========  ======================================  ==========================
Layer    Direction   Tracks blocked at each strap            Share of the core
=======  ==========  ======================================  ==========================
Metal2   vertical    5, over the strap's length in the rows  305 of 4,814 tracks, 6.3%
Metal3   horizontal  1, the rail's, for 2.6 um               0.26% of track length
Metal4   vertical    5, over the strap's length in the rows  305 of 4,814 tracks, 6.3%
Metal5   horizontal  3, for 2.6 um                           0.79% of track length
=======  ==========  ======================================  ==========================

A vertical wire cannot pass between the pads of one strap, which lie
7.56 um apart, so the Metal2 and Metal4 tracks under a strap are lost
wherever there are rows. The horizontal tracks are only broken at each
strap of their net. Over the macros each Metal5 strap takes 6 tracks, 12 of
the 38 tracks in 16 um (32%). Every routed run of the block had no global
routing overflow with this grid.

8.4.5 Layers
~~~~~~~~~~~~

The straps of the grid lie on Metal5 and TopMetal1 only. Metal1 carries the
rails that the cell rows need, and Metal2 to Metal4 carry only the landing
pads of the stacks, so no signal layer below Metal5 holds a strap.
TopMetal2 is left to the chip, and sign-off's routing check holds the
supply to TopMetal1 and the signals to Metal5.

The TopMetal1 straps are the block's supply pins and are open to the chip
along their whole length. The abstract obstructs Metal1 to Metal5 over the
whole outline, and TopMetal1 only where it lies at the kit's TopMetal1
spacing (1.64 um) or more from a strap, so that a TopVia2 can land anywhere
on a strap.

8.4.6 Choice of pitch
~~~~~~~~~~~~~~~~~~~~~

The strap pitch sets both the drop and the tracks lost under the stacks.
Doubling it to 151.2 um per net would halve the lost Metal2 and Metal4
tracks (3.2%), but it doubles the current of each stack and the length of
each rail span. The peak drop would rise to about 18.1 mV against the
block's 9 mV, and the peak rail current to 0.305 mA against 0.22 mA. A
narrower strap frees no signal track, because no signal uses TopMetal1, and
the routed runs were never short of tracks. The widths and pitches above
therefore stand.

8.5 Clock roots and gate sites
------------------------------

Each root multiplexer is found through the net of its clock port and placed
next to the pin: the clk_core multiplexer in the north row strip, the
clk_smp multiplexer at the west edge between the capture pairs. The five
regional gates are placed after global placement. The equalizer's gate takes
the free site nearest the centroid of the cells that it clocks, within
1.9 mm (Manhattan) of the clk_core pin. Each other gate takes a free site at
the same distance from the pin, inside its region's bounding box where the
box reaches that distance and otherwise nearest to it. The sites of the run
above are listed below.

=================  ====================  ========================  ====================
Gate               Site (um)             Distance from clk_core    Region centroid (um)
=================  ====================  ========================  ====================
equalizer          1,485.1, 1,026.3      1,899 um                  1,542, 973
capture read       715.1, 256.3          1,899 um                  286, 760
timing             935.1, 476.3          1,899 um                  886, 531
classifier         1,035.1, 576.3        1,899 um                  1,272, 342
sync               1,165.1, 706.3        1,899 um                  1,593, 274
=================  ====================  ========================  ====================

Note that the equalizer's centroid lies 2.01 mm from the pin, so its gate is
pulled 0.11 mm towards the pin. The classifier and sync centroids lie
farther still (2.37 and 2.76 mm), so their leaf trees must cover up to
0.86 mm from the gate. The capture read region lies nearer, so its gate
stands at the south end of the capture column, and its leaf tree reaches
back up the column.

8.6 Constraints
---------------

The constraints are arranged by clock and interface in
``constraints/ebro_acq.func.sdc`` and ``constraints/ebro_acq.shift.sdc``,
with the port drivers, loads and derates of both modes in
``constraints/ebro_acq.common.sdc``. Port delays count from the mean clock
arrival at the registers. The budgets are listed below.

=================================  =========  =========  ==================  ==================
Ports                              Mode       Clock      Input min / max     Output min / max
=================================  =========  =========  ==================  ==================
smp_data, smp_valid                func       clk_smp    0.5 / 8.3 ns        .
cfg_*                              func       clk_core   0.0 / 3.3 ns        0.0 / 3.3 ns
seed_*                             func       clk_core   0.0 / 4.2 ns        0.0 / 4.2 ns
scan_* of chains 0 to 6            func       clk_core   0.0 / 3.3 ns        0.0 / 3.3 ns
scan_in[7], scan_out[7]            func       clk_smp    0.0 / 3.3 ns        0.0 / 3.3 ns
every port but clk_scan            shift      clk_scan   0.0 / 10.0 ns       0.0 / 10.0 ns
=================================  =========  =========  ==================  ==================

Every input is driven by sg13g2_buf_4 and every output is loaded with 20 fF.
Cell and net delays are derated by 5% early and late. In the functional mode
scan_mode and scan_en are held at 0, and clk_scan is declared but stopped
at the root multiplexers. In shift mode both are held at 1, so clk_scan
drives both trees and every gate is open.

Each path between clk_core and clk_smp in the functional mode is bounded by
a set_max_delay of 8.333 ns, ignoring clock latency, with its hold check
dropped. Each reset pin's assertion is bounded to one period of its own
clock (8.333 ns and 18.518 ns) in the same way. In shift mode the resets are
timed against clk_scan like any other input, because scan_mode bypasses the
reset synchronizers.

8.7 Placement settings
----------------------

The settings below set the placed timing. Each acts on a cause that the
placed paths showed, and the figures in section 8.8 follow from all of them
together.

Synthesis maps to the kit's cells in one ABC run. The generic ABC pass
inside ``synth`` is skipped (``-noabc``), because its area recovery works
against the deepest cone of the whole block and rebuilt the Brent-Kung
carries of every shallower adder as a ripple chain of one gate per bit. With
the pass skipped, the deepest cone in the mapper's own delay model falls
from 15.3 to 10.8 units, and the netlist has 4% more cells and area.

Electrical repair and setup repair never use sg13g2_buf_1 or the delay
cells. Repair picks the smallest buffer that meets the slew and
capacitance limits, and a level of sg13g2_buf_1 in a fanout tree cost from
0.45 ns to 1.6 ns. The delay cells are left to hold repair.

Global placement is timing-driven. Its repair of the design is kept, and
the nets of the worst paths are weighted, so that the stages of one path
are placed together.

At placement, the tie cells that lie within one 30 um square share a cell,
up to 8 loads each, which is the kit's fanout limit. This is done before
the first timing update of the session, because the resizer keeps stale
pins of deleted nets.

Setup repair runs over every violating endpoint, with sizing, pin swaps
and cloning but no new buffers. With buffering, it strung chains of 40 to
60 buffers along side paths and then failed on them.

8.8 Placement results
---------------------

The placed figures of run place-2 (see runs/) at the slow corner (1.08 V,
125 C), with ideal clocks, 5% derates and the specification's uncertainty,
are listed below.

==================================  ===============  ===============  ==============
Figure                              4_global         5_place          Target
==================================  ===============  ===============  ==============
clk_core WNS                        -0.24 ns         +0.02 ns         -0.42 ns
clk_core TNS                        -0.53 ns         0 ns             .
clk_core failing endpoints          4                0                0
clk_smp WNS                         met              met              met
Recovery at rst_core_n_sync loads   +3.89 ns         +3.90 ns         met
==================================  ===============  ===============  ==============

The placed database holds 62,837 standard cells of 0.957 mm2, of which
1,629 are tie cells and 5,426 buffers, and cells and macros fill 54% of the
core. The nearest endpoints are the error unit's general multiplier and
decision registers, behind the pass order of the equalizer (+0.02 ns), and
the lane products and the operands that follow them (+0.04 to +0.06 ns).
Their paths are 25 to 38 cells deep, with 0.2 ns to 0.8 ns of fanout
buffers, so logic depth sets them.

The clock root multiplexer of clk_core shows a slew of 2.62 ns at its
select pin, against a limit of 2.51 ns. The pin is driven from the
scan_mode port, which both modes hold constant, so electrical repair does
not buffer it.

These figures were taken before the scan chains were stitched. Section 9.6
gives the placed timing with the chains. The clock tree, routing and the
later stages are not built yet.

On this machine, shared with other jobs, synthesis took 89 s, the
floorplan 9 s, the grid 4 s, global placement with repair 200 s and setup
repair with legalization 22 s, 5 min 25 s in all. ``make ci-flow`` takes
about 5 min 30 s with every stage run again, of which the checks take 28 s.

8.9 Spare cells
---------------

Spare cells let a fault found after tape-out be mended by a change of the
metal and via masks alone. They are placed in clusters on a regular grid
over the core at the floorplan, before any placement, and stand FIRM, so
that global placement, legalization and the clock tree work round them.

The grid divides the core into 11 columns and 7 rows of 210.07 x 206.28 um,
so that each grid cell is nearly square and holds about 900 of the block's
placed cells. One cluster is placed with its centre on the centre of each
grid cell, so that a spare's output wire to any cell of its grid cell is at
most about 210 um long (Manhattan). A
cluster whose footprint would fall on a macro or its 20 um halo, within
10 um of a clock root multiplexer, or off the rows moves in steps of five
sites and one row to the nearest free footprint within 50 um. A cluster
that finds none within 50 um is left out. Of the 77 grid points, 57 take a
cluster in place, 5 take one moved by 34 to 42 um, and 15 lie on the
capture banks, the histogram or the sync counters and take none. Every
capture channel still holds three clusters. On the placed database of run
spare-1 (5_place), the mean distance (Manhattan) from a placed cell to the
nearest cluster centre is 104 um, and only six cells lie beyond 250 um, the
farthest being the clk_core root multiplexer at 386 um in the northwest
corner.

The mix is set by the fixes that a block of this kind takes. A changed
reset value of a register needs a flop with an inverter on each side,
because every spare flop resets to 0. An inverted or gated control bit
needs an inverter, a NAND2 or NOR2, or a one-level AND-OR. A delayed enable
needs one flop. A cluster covers about two such fixes. Its members are
listed below.

==============  ===============  =======  ==========================================
Member          Kit cell         Count    Inputs tied
==============  ===============  =======  ==========================================
inv             sg13g2_inv_2     2        low
nand2           sg13g2_nand2_2   2        high
nor2            sg13g2_nor2_2    2        low
aoi21           sg13g2_a21oi_2   1        high
oai21           sg13g2_o21ai_1   1        low
mux2            sg13g2_mux2_2    1        low
buf             sg13g2_buf_4     1        low
dff             sg13g2_dfrbpq_1  2        low (D, CLK and RESET_B)
tielo           sg13g2_tielo     3        .
tiehi           sg13g2_tiehi     1        .
==============  ===============  =======  ==========================================

The 62 clusters hold 744 spare gates and 248 tie cells. The gates are 1.2%
of the 59,778 cells of the synthesized netlist without buffers, and gates
and ties together are 1.6% of the placed block by count. The cluster is 32.16 um
wide and two rows (7.56 um) high.

Each input of a spare gate is tied. One tielo holds the six inputs of the
two flops, so that each flop is held in reset with its clock low and its
output at 0. One tiehi holds the NAND2 and AOI inputs, and two tielo cells
hold the rest. No tie drives more than 8 inputs, the kit's fanout limit.
Outputs are left open. A spare flop has no clock, so the tree builder never
takes it as a sink, and it is not a scan flop, so scan stitching never
takes it. Scan replacement runs earlier in the floorplan stage than the
spares are added. The starting cell area of section 8.1 is taken before
the spares are added, so it does not count them.

Every spare gate, every tie cell other than the flops' own, and every tie
net other than the flops' own carry dont_touch, so that no repair resizes,
removes or buffers them. The spare flops and their tie carry none, because
the tree builder stops on a dont_touch flop. A dont_touch cell takes no new
connection, so the spares' supply pins are joined to VDD and VSS as the
spares are placed, ahead of the grid's own global connection. The shared tie
step of section 8.7 leaves the spare ties alone, and the regional gate sites
keep 10 um clear of every cluster.

The spare flops' clock pins are tied low, so the timer lists them as
unclocked register pins. The flow's constraint check counts them apart from
the unconstrained endpoints and fails if any other register pin is
unclocked.

Instances are named spare_COLUMN_ROW_MEMBER, counted from 0 at the
southwest, for example spare_3_5_nand2_0 or spare_3_5_tiehi_0. Tie nets
are named spare_COLUMN_ROW_lo_N and spare_COLUMN_ROW_hi_N. A frozen table
of a later ECO can therefore except ``spare*``.

``make ci-flow`` fails on any departure listed below.

===============  ====================================================================
Check            Departure
===============  ====================================================================
spare_count      Other than 62 clusters, a missing member, a member of another
                 kit cell, or a cell named spare outside the pattern
spare_ties       A spare input open or not on a spare tie net, a tie with more than
                 8 loads or with a load outside the spares, a spare output in use
spare_scan       A spare that is a scan flop, drives an SCD or SCE pin, or is tied
                 to a scan net or a port
spare_sites      A spare cell not FIRM, a cluster wider than 40 um or taller than two
                 rows, or a cluster centre more than 52.1 um from its grid point
===============  ====================================================================

The 52.1 um are the 50 um move with half a row and half a site of snapping
to the rows.

9 Scan
======

9.1 Scan chains
---------------

Every flop of the block is a scan flop (sg13g2_sdfrbpq_1), swapped in at the
floorplan. After global placement the flops are stitched into eight chains,
from scan_in[i] through chain i to scan_out[i]. The clock of each flop is
traced back through the regional gates and the functional input of the root
multiplexer to its clock port. Chains 0 to 6 hold the clk_core flops, gated
or not, and chain 7 holds the clk_smp flops, so no chain crosses between the
two trees. The SCE pin of every scan flop is driven from scan_en.

The clk_core chains pass through gated and ungated flops alike and carry no
lockup latches. In shift mode every regional gate is open, so the branches
differ only by the skew of one tree (0.46 ns on run route-3, extracted),
against a shift period of 40 ns. A hop from a late branch to an early one
is then an ordinary hold path of that tree, and the hold repair in shift
mode (section 10.8) meets it at the slow and fast corners. The hand-off
reports of run route-3 give +0.106 ns of shift-mode hold slack at the slow
corner and +0.039 ns at the fast corner. A lockup latch is needed only where
a chain changes tree, and no chain does.

The scan ports are declared in the RTL, which ties scan_out low until the
chains are stitched. They are listed below.

==========  =====  ===  ==================================================================
Port        Width  Dir  Function in shift mode
==========  =====  ===  ==================================================================
scan_mode   1      in   Selects clk_scan at both root multiplexers and drives the core
                        and sample resets straight from their pins
scan_en     1      in   Selects SCD at every scan flop and opens every regional gate
scan_in     8      in   Chain inputs, bit i feeds chain i
scan_out    8      out  Chain outputs, bit i from chain i
clk_scan    1      in   Shift clock, 25 MHz
==========  =====  ===  ==================================================================

The chain report of run fx-1 gives the chains below. The block holds
6,875 scan flops, of which 6,788 are clocked from clk_core and are shared
out over chains 0 to 6 to within one flop.

======  ========  ===========
Chains  Tree      Flops each
======  ========  ===========
0 to 6  clk_core  969 or 970
7       clk_smp   87
======  ========  ===========

A full load takes 970 clk_scan cycles, or 38.8 us at 25 MHz.

9.2 Chain order
---------------

The clk_core flops are sorted by x and cut into seven strips of equal count.
The scan pins are placed before the chains exist, all on the south edge at
about x = 1,530 um, and the strips are given from west to east to the chains
in the order of their scan_in pins from west to east. Within a strip, and
for the clk_smp flops, the flops are cut into columns of equal count and
visited north along the first column, south along the next and so on. The
column count balances the run along the columns against the zigzag across
them, and is rounded to an even number, so that both ends of each chain lie
at the south edge near the pins.

The last flop of a chain must not be the first stage of a synchronizer or
reset synchronizer (instances named ``*.stage1*``), and must have a reset,
so that scan_out is known from reset in the functional mode. Where the last
flop of the order breaks either rule, the nearest flop before it that meets
both is moved to the end. The tie-low cell of each scan_out is removed, and
an sg13g2_buf_2 placed beside the last flop drives the port, which keeps the
wire to the south edge off the flop's functional net.

After stitching, each chain is followed back from scan_out through the SCD
pins to scan_in, through any buffers. The stage stops if a chain breaks,
holds a flop of the other tree or differs from the order. The chain report,
``build/ebro_acq/reports/scan_chains.txt``, gives the tree, flop count, wire
and last flop of each chain, with the wire estimated as the Manhattan
distance between the flops in chain order, including the hops to and from
the pins.

The floorplan check (``make check-floorplan``, part of ``make ci-flow``)
traces the chains again on the database it is given, independently of
the stitching step. Each chain is followed back from scan_out
through the SCD pins to its own scan_in, through any buffers, inverters
and delay cells, and the clock and SCE pins of every scan flop are traced
to their ports as in section 9.1. The check fails unless:

- every chain reaches its own scan_in, with no open pin, loop or other cell
  on the way,
- every scan flop lies on exactly one chain and its SCE follows scan_en
  without inversion,
- chains 0 to 6 hold only clk_core flops, gated or not, in lengths within
  one flop of each other, and chain 7 holds every clk_smp flop,
- no chain ends on the first stage of a synchronizer or reset
  synchronizer, and the last flop of every chain has a reset,
- the mean x of the clk_core chains rises in the order of their scan_in
  pins from west to east.

A chain that breaks counts against every item, and a database from before
stitching fails on every chain. Each chain's length, tree, number of cells
between its flops and its first and last flops are printed.

On the ``4_global.odb`` and ``5_place.odb`` of run fx-13 the eight chains
are whole, in the lengths of section 9.1, each on one tree, in pin order and
ending on a flop with a reset, and the check passes on both. Chain 7 starts
on u_reset_smp.stage1, which is allowed, since the scan_in pin reaches only
its SCD input, which is unused in the functional mode. The check takes
about 6 s on 4 threads.

``make check-floorplan-bad`` also puts five faults into a copy of the
database (tests/cases/broken_chain.tcl): an open SCD pin in chain 2, a
clk_smp flop moved from chain 7 into chain 6, the scan_out buffer of the
chain holding a synchronizer's first stage moved to that stage's output, an
open SCE pin in chain 4 and the scan_in pins of chains 0 and 6 swapped. The
check must fail. In run fx-14, on the final database, it printed, among
other lines:

.. code-block:: text

   FAIL   scan_enable            1 scan flops without scan_en on SCE
   FAIL   chains                 1 of 8 chains broken between scan_in and scan_out
          chain 2 breaks at the open SCD pin of score_16\[19\]$_DFF_PN0_, 301 flops before scan_out[2]
   FAIL   chain_flops            1132 of 6875 scan flops not on exactly one chain
   FAIL   chain_lengths          4 departures from 7 chains of 969 or 970 clk_core flops and one of 87 clk_smp flops
   FAIL   chain_trees            2 departures from one clock tree per chain
   FAIL   chain_ends             2 departures at the chain ends, with 9 synchronizer first stages in the block
   FAIL   chain_order            3 departures from the scan_in pin order of the clk_core strips
   check_floorplan: FAIL (7)

Both modes hold scan_en by case analysis, and electrical repair leaves such
a net alone. The case analysis is therefore lifted during the repair that
follows stitching, which builds scan_en into a tree of 1,237 buffers instead
of leaving its 6,969 loads, the SCE pins of 6,875 scan flops and 94 clock
gates, on the port (run fx-13, ``4_global.odb``).

9.3 Files
---------

The scan work is spread over the files below.

======================================  ========================================================
File                                    Content
======================================  ========================================================
flow/ebro_acq/scan.tcl                  Chain order, stitching, trace and chain report
flow/ebro_acq/check_floorplan.tcl       Chain trace and rules in the floorplan check
flow/lib/global_place.tcl               Runs the stitching after the gate sites, before repair
tests/scan/scan_sim.sh                  Shift simulation driver
tests/scan/scan_shift_tb.sv             Shift testbench
tests/scan/sg13g2_slgcp_1.v             Clock gate model for the shift simulation
tests/scan/netlist.tcl                  Writes the netlist of a database
tests/fourstate/fourstate.sh            Four-state simulation driver
tests/fourstate/fourstate_tb.sv         Four-state testbench
tests/cases/scan_open_scd.tcl           Bad input of the shift simulation
tests/cases/broken_chain.tcl            Bad input of the chain trace in the floorplan check
tests/cases/fourstate_open_reset.tcl    Bad input of the four-state simulation
======================================  ========================================================

9.4 Shift simulation
--------------------

``make scan-sim`` writes the netlist of the stitched database (CHECK_DB,
``4_global.odb`` by default) with write_verilog and simulates a shift of
every chain in Verilator. The cells are modelled from the functions of the
kit's slow-corner Liberty, read by Yosys. That Liberty describes
sg13g2_slgcp_1 by a state table, which Yosys leaves out, so the clock gate
has its own model in ``tests/scan``. The macros lie outside every chain and
stand as empty shells. Icarus was not used here, because the kit's flop
models in Icarus lose bits behind a clock gate unless Q has a delay.

The testbench holds scan_mode and scan_en at 1, both resets released and
both functional clocks stopped. In each clk_scan cycle a new pseudo-random
bit enters each chain, and scan_out is sampled just before the rising edge,
for 256 cycles more than the longest chain. For each chain the testbench
finds the smallest delay at which scan_out repeats scan_in over the rest of
the run, and this delay must equal the chain's length from the chain report.
The script also requires the scan flops of the netlist to number exactly the
sum of the chain lengths, so that every flop lies in a chain.

On the stitched database of run place-3 (section 9.6) the run printed:

.. code-block:: text

   chain 0: 912 flops, data out after 912 cycles
   ...
   chain 6: 913 flops, data out after 913 cycles
   chain 7: 87 flops, data out after 87 cycles
   PASS   scan_shift  8 chains, 1169 cycles

``make scan-sim-bad`` leaves open the SCD pin of the flop 400 places before
scan_out[3] (tests/cases/scan_open_scd.tcl) and runs the same simulation,
which must fail. It printed:

.. code-block:: text

   chain 3: 912 flops, scan_out never follows scan_in
   FAIL   scan_shift  1 of 8 chains

The simulation itself takes 0.2 s. Building the testbench with the 64,000
cells of the netlist took 145 s on 8 threads and up to 4 minutes on 4.

9.5 Four-state simulation
-------------------------

``make fourstate`` runs a short reset sequence in Icarus 13, which keeps X
and Z, on the placed netlist of CHECK_DB and then on the RTL. Assertions are
left out (``-gno-assertions``). Kit cells and SRAM macros use the kit's
Verilog models. Every input is known from time zero, and the functional mode
holds scan_mode and scan_en at 0. The sequence is:

1. Both resets from power-up, released, then 200 core cycles and a read of
   the ID register.
2. The core reset alone, released, then 200 core cycles.
3. The sample reset alone, released, then 200 core cycles and a read of
   the ID register.

At every falling edge of clk_core, cfg_in_ready, cfg_out_valid, seed_valid
and scan_out must be 0 or 1, and cfg_out_data and seed_data must be known
while their valid is high. After each core reset, cfg_in_ready must be high
within four core cycles, and each read must return 0x8050_0001 and
0xEB0A_0102.

The results are listed below.

===============================  ================  =========================================
Design                           Result            Notes
===============================  ================  =========================================
Placed netlist (4_global.odb)    PASS, 631 checks  About 20 s, of which 9 s simulation
RTL                              PASS, 631 checks  2 s
===============================  ================  =========================================

Icarus 13 rejects a conditional operator whose result is assigned to an
enumeration (``This assignment requires an explicit cast``), so those
assignments in rtl/sequencer.sv carry a cast. The classifier's template
table is generated as a single packed vector for the same reason, because
Icarus takes no array parameter.

``make fourstate-bad`` leaves open the reset pin of the flop behind
cfg_in_ready in the placed database (tests/cases/fourstate_open_reset.tcl)
and runs the netlist simulation, which must fail. It printed, among others:

.. code-block:: text

   66672 in reset: cfg_in_ready x cfg_out_valid 0 seed_valid 0 scan_out 00000000
   FAIL   fourstate  715 findings in 707 checks

9.6 Placed timing with the chains
---------------------------------

The figures below come from two runs of global placement and placement on
the same grid database, one without the stitching step and one with it. The
global placement before stitching is the same in both. Slack is clk_core's
at the slow corner with ideal clocks, 5% derates and the specification's
uncertainty. clk_smp is met in every run.

====================================  =================  =================
Figure                                Without chains     With chains
====================================  =================  =================
4_global WNS                          -0.044 ns          -0.134 ns
4_global TNS, failing endpoints       -0.049 ns, 2       -0.230 ns, 2
5_place WNS                           -0.011 ns          -0.100 ns
5_place TNS, failing endpoints        -0.011 ns, 1       -0.149 ns, 2
Standard cells at 5_place             62,819             64,081
Cell area at 5_place                  0.958 mm2          0.969 mm2
====================================  =================  =================

The worst endpoint is u_timing_recovery.u_rate_sweep.u_cordic_atan.y[26] in
both runs. With the chains, the SCD pin of the next flop and its wire add
6 fF to the output of the start flop (0.011 to 0.017 pF), which costs 33 ps
at that flop and about 90 ps over the path. Setup repair at placement may
not add buffers, so it cannot take the load off. The 5_place WNS of
-0.100 ns lies inside the placed-timing bar of -0.42 ns, and is left to
repair after the clock tree.

The first stitched run connected each scan_out straight to the output of the
last flop. Chain 6 ends on u_equalizer.pass_order[1], which starts the error
unit's slowest paths. Its output then drove 0.284 pF to the south edge,
with a delay of 1.42 ns:

.. code-block:: text

   Fanout      Cap    Delay     Time   Description
        4    0.284    1.416    1.416 ^ u_equalizer.pass_order[1]$_DFFE_PN0P_/Q
   ...
                             -0.938   slack (VIOLATED)

That run gave -0.938 ns at 4_global with 42 failing endpoints, and
-0.112 ns at 5_place. The buffer beside the last flop of each chain removed
the loss. In the same run scan_en was left with 6,481 loads on the port,
because repair does not touch a net under case analysis. The case analysis
is now lifted for that repair, as section 9.2 describes.

On this machine, shared with other jobs, the flow from synthesis to
placement took 436 s (synthesis 139 s, floorplan 12 s, grid 5 s, global
placement with stitching and repair 243 s, placement 35 s). The stitching
itself takes about 1 s. ``make ci-flow`` passed on the stitched database in
31 s, with the chains counted as stitched, and ``make early`` passed its
lock, sdc, constrained and exceptions checks in 94 s.

9.7 Not checked
---------------

The following is not covered by the scripts above.

- No capture cycle is simulated and no test pattern is generated, so fault
  coverage is unknown.
- Shift timing with a real clock tree is not judged yet. The chains mix
  gated and ungated branches of the clk_core tree without lockup latches,
  and their hold margin is left to the clock tree and to sign-off in shift
  mode.
- The shift simulation has zero delays and runs on the placed database,
  before the clock tree. It must be run again on later stages (CHECK_DB).
- The floorplan check holds each clk_core chain to its strip by mean x
  only. The column order within a strip, the chain wire and the site of
  each scan_out buffer are not checked. It has run on ``4_global.odb`` and
  ``5_place.odb``, not yet on a database with a clock tree or hold repair.
- Icarus treats an unknown condition in the RTL as false, so the RTL run
  can hide an unknown that the netlist run shows. The sequence covers the
  resets and two register reads, not an acquisition.

10 Clock structure
==================

10.1 Structure
--------------

clk_core enters at the northwest pin and passes the root multiplexer
(``u_root_mux_core``), which selects clk_scan in shift mode. From the
multiplexer a trunk of sg13g2_buf_16 repeaters runs to the five regional
gates (``u_gate_*``, sg13g2_slgcp_1) and to one ungated tap, which clocks the
sequencer, configuration, seed port control and results memory. The trunk is
built by ``flow/ebro_acq/clock.tcl`` from the placed gate sites. Its nets
carry a non-default rule of twice the minimum width and spacing on Metal4
and Metal5, and global routing keeps every clock net that drives no register
on those two layers.

Below each gate a sg13g2_buf_16 takes all the gate's sinks, and the tree
builder makes a leaf tree from that net alone. The equalizer's sinks span
most of the core, so its gate drives two such buffers, one for the western
and one for the eastern half of its sinks, split at the median x. The
ungated tap has its own strong buffer and tree in the same way. clk_smp gets
one tree rooted at its multiplexer on the west edge.

The tree builder can hang a register on an upper tree net, beside the
buffers of the next level; every register or macro that lies more than
200 um from the driver of such a net first gets a pad of its own
(sg13g2_buf_4) beside it, which keeps its clock slew short. A net counts
as upper only where one of its buffers drives a net: the tree builder's
dummy loads (an inverter with no output net) also sit on leaf nets, and in
run close-5 one of them made a classifier leaf net count as upper, so that
a register 294 um from its leaf buffer took a pad and became the latest
sink of the block (section 10.10). Early leaves
are then padded into a window of 0.35 ns below the deepest leaf, and the
deepest leaf is never moved. A region whose earliest leaf lies below
the window is padded as a whole, with sg13g2_buf_8 cells between the gate
and its strong buffers (never ahead of the gate, so the gate arrivals stay
matched), as long as the pad keeps its latest leaf inside the window. Then
each leaf net whose earliest register or macro still lies below the window
gets a pad of its own (sg13g2_buf_4 at the centre of its sinks, which takes
over its registers and macros but not the tree buffers on the same net),
one a round until none is left. The trees are measured on a global route
inside the tree stage, because leaf wires detour round the macros and the
placed estimate does not see that. Up to run close-2 each region was padded
until its latest leaf met the deepest one; the capture region's leaves
beside its banks read 0.38 ns later on global routes than once extracted,
so that the other regions were padded too far and the capture region's
early leaves, near its gate, stayed early (section 10.10).

10.2 Trunk
----------

The gates stand at 1,899 um (Manhattan) from the clk_core pin, on a line of
constant x - y (section 8.5). Every point
north-west of all five gates lies at the same Manhattan distance from each
of them. The
trunk therefore runs east along the north row strip to the x of the
westmost gate, where it splits into six branches of equal length that run
south and then east. The sites are listed below, as placed by run 8 of
section 10.5.

=================  ====================  ====================  ==============
Branch end         Site (um)             Branch length (um)    Repeaters
=================  ====================  ====================  ==============
split point        715.2, 1,447.7        685 from the root     2
capture gate       715.2, 257.0          1,191                 2
timing gate        935.0, 472.5          1,195                 2
equalizer gate     1,483.2, 1,028.2      1,188                 2
classifier gate    1,034.9, 574.6        1,193                 2
sync gate          1,165.0, 706.9        1,191                 2
ungated tap        1,365.2, 910.2        1,188                 2
=================  ====================  ====================  ==============

The ungated tap takes the free site on the gates' line with the least
summed Manhattan distance to the registers and memory that it clocks. The
repeaters of a branch stand at equal fractions of its length, at most
600 um apart, so every branch has the same number of stages and nearly the
same wire. The branch lengths differ by at most 7 um.

The gate sites of the floorplan were kept. The trunk reaches them 0.6 ns
inside its limit. The binding figures are the leaf trees of the capture
and equalizer regions, and moving the gates would not shorten them. The
sync region's centroid lies 2.76 mm from the pin, but its leaf tree is
among the shallowest and is padded by about 0.35 ns.

10.3 Budget against the measured figures
----------------------------------------

The figures below are latest arrivals at the slow corner (1.08 V, 125 C)
with 5% derates, from ``make clock-report`` on run 8 of section 10.5.
Skew is the latest minus the earliest of these arrivals over every clk_core
flop and SRAM clock pin, and the port registers are the registers behind
the cfg and seed ports, against the mean of all those arrivals. The placed
figures (``6_cts.odb``) use estimated wires, in which clock nets that drive
no register lie on Metal4 and Metal5. The global route figures
(``7_groute.odb``) use the parasitics that the router wrote.

=====================================  ========  ===========  ============  ========
Figure                                 Plan      Placed       Global route  Limit
=====================================  ========  ===========  ============  ========
Trunk arrival, latest gate             1.35 ns   0.899 ns     0.909 ns      1.5 ns
Spread of the five gate arrivals       0.10 ns   0.029 ns     0.039 ns      0.15 ns
Insertion, flops and SRAM clock pins   2.60 ns   2.402 ns     2.493 ns      2.7 ns
Skew, flops and SRAM clock pins        0.45 ns   0.479 ns     0.487 ns      0.6 ns
Port registers from the mean           0.25 ns   -0.066 ns    +0.076 ns     0.3 ns
clk_core flops behind a gate           90%       85.7%        85.7%         85%
Least gating setup slack               5 ns      4.95 ns      5.25 ns       0 ns
=====================================  ========  ===========  ============  ========

The trunk takes 0.45 ns less than planned. Four sg13g2_buf_16 stages at
about 0.16 ns each and the multiplexer cover the 1.9 mm, where the plan
allowed 0.45 ns/mm of wire. The gate, its strong buffer and the leaf tree
take 1.5 to 1.6 ns on route parasitics against the 1.25 ns planned, so the
insertion delay keeps 0.2 ns of margin. The share of gated flops (5,474 of
6,389) is set by the RTL and stays 0.7 points above the limit.

10.4 Regions
------------

The arrivals of each region after padding are listed below. They are
measured on the global routes made inside the tree stage, before setup
repair.

===========  ==========  ============  ============  ======
Region       Gate (ns)   Earliest      Latest        Pads
===========  ==========  ============  ============  ======
capture      0.917       2.025         2.451         0
timing       0.914       2.429         2.487         4
equalizer    0.878       2.114         2.427         0
classifier   0.896       2.377         2.508         4
sync         0.896       2.426         2.481         5
ungated      0.871       2.133         2.450         2
===========  ==========  ============  ============  ======

10.5 Runs
---------

Each run starts from the placed database of the flow (``5_place.odb``)
before the scan chains were stitched, and builds ``6_cts.odb`` and
``7_groute.odb`` under ``build/clock``. Each run
below changed one cause that the previous one showed, and the figures are
in ns.

====  ============================================  =======  =======  =======  =======  =======  =======
Run   Change                                        Trunk    Insert.  Skew     WNS      GR ins.  GR skew
====  ============================================  =======  =======  =======  =======  =======  =======
1     Repeaters 300 um apart, tree buffers 100 um   1.374    3.878    .        .        .        .
2     Strong buffers fixed, repeaters 400 um        1.235    3.114    .        .        .        .
3     Repeaters 600 um, tree buffers 300 um         1.163    2.926    0.968    -0.034   .        .
4     A clock on each tree root during the build    1.190    2.922    0.415    -0.034   .        .
5     Equalizer split into two trees                1.163    2.826    0.446    -0.059   .        .
6     Clock RC of Metal4 and Metal5 in estimates    0.903    2.298    0.444    -0.065   2.569    0.650
7     Padding rounded to the nearest step           0.903    2.360    0.406    -0.065   2.677    0.656
8     Padding measured on global routes             0.899    2.402    0.479    -0.065   2.493    0.487
====  ============================================  =======  =======  =======  =======  =======  =======

Trunk is the latest gate arrival, Insert. the latest sink and WNS the
clk_core setup slack after repair, all at the placed stage. GR ins. and GR
skew are read on route parasitics. Runs 1 and 2 stopped once the trees
were measured, and run 4 had its repeaters 700 um apart, which was slower
than 600 um. Runs 3 to 5 were not read at global route.

In run 1 the tree builder moved each strong buffer to the middle of its
sinks, so the gate cell drove up to 0.9 mm of wire and arrived 0.6 to
0.8 ns late. From run 2 on, the trunk and the strong buffers are legalized
and fixed before the trees are built.

Up to run 3 the tree builder reported ``CTS-0179 No paths found for pin``
for every sink and inserted no delay buffers. It balances the macro and
register parts of a tree only where the clock's path starts on the net that
it was given, and these paths started at the clk_core port. Each tree root
now gets a clock of its own during the build. The spread inside the
equalizer region fell from 0.79 ns to 0.32 ns and the skew from 0.97 ns to
0.42 ns.

Up to run 5 the placed estimate took one resistance for every clock wire,
the average of all layers (2.5 ohm/um). Global routing keeps the trunk and
the upper tree levels on Metal4 and Metal5, so the estimate now takes their
values. The trunk arrival fell from 1.16 ns to 0.90 ns. Global routing
gave 0.91 ns at the gates, which confirms the estimate for the trunk, but
the leaf trees came out 0.27 ns slower than estimated and unevenly. The capture region's leaves
grew most, because they sit in the
channels of the capture column and its wires detour round the banks. Runs 6
and 7 therefore met skew at the placed stage and missed it at global route
(0.650 and 0.656 ns). In run 8 the tree stage routes globally after the
trees are built and pads on route parasitics, which gave 0.487 ns.

The first reading of run 6 on route parasitics failed. The trunk cells and
their output nets had the same names, so the SPEF reader took the nets'
nodes for pins of the cells, left those nets without wires and printed
1,001 warnings. The nets now take the suffix ``_out``, and the clock report
fails on any warning of the SPEF reader.

10.6 Global route
-----------------

Signals route on Metal2 to Metal5. The routing resources are reduced by
65% on Metal2, 50% on Metal3 and 15% on Metal4 and Metal5, and the tracks
lie at 0.48 um and 0.42 um. The congestion of the last run is listed below.

==========  ============  ==========  ==========  ==========
Layer       Resource      Demand      Usage       Overflow
==========  ============  ==========  ==========  ==========
Metal2      231,086       98,317      42.6%       0
Metal3      402,658       176,190     43.8%       0
Metal4      569,323       72,819      12.8%       0
Metal5      696,891       77,941      11.2%       0
==========  ============  ==========  ==========  ==========

On this machine, shared with other jobs, the tree stage of run 8 took
4 min 35 s on 8 threads, of which the global routes for the padding took
about 2 minutes, and the global route stage 3 min 7 s. Setup reads worse on
route parasitics than at the placed stage. The clk_core WNS is -0.779 ns,
with -51.6 ns of TNS over 339 endpoints, against -0.065 ns after the tree
(-0.116 ns before repair). The worst path runs between two bits of the
equalizer output counter (``eq_outputs``) in the ungated region. No repair
runs at global route yet.

At that run, hold was not repaired, and detailed routing, extraction and
the shift mode were not run. Every figure of this section is for the
functional mode at the slow corner only.

10.7 Run on the flow's database
-------------------------------

The runs of section 10.5 started from the placed database before the scan
chains were stitched. The same scripts were then run in the flow's own
folder on the stitched database, with ``make cts groute`` and ``make
clock-report`` at commit 92667ed (run cts-1 in runs/). The report gave the
figures below, in ns at the slow corner with 5% derates.

=====================================  ===========  ============  ========
Figure                                 6_cts        7_groute      Limit
=====================================  ===========  ============  ========
Trunk arrival, latest gate             0.899        0.903         1.5
Spread of the five gate arrivals       0.029        0.038         0.15
Insertion, flops and SRAM clock pins   2.491        2.477         2.7
Skew, flops and SRAM clock pins        0.542        0.424         0.6
Port registers from the mean           -0.105       +0.137        0.3
clk_core flops behind a gate           85.7%        85.7%         85%
Least gating setup slack               4.65         5.02          0
clk_core setup WNS                     -0.194       -0.729        0
clk_core setup TNS                     -0.36        -137.2        0
=====================================  ===========  ============  ========

Global routing left no overflow, with Metal2 and Metal3 at 46% of their
reduced resources and Metal4 and Metal5 at 15% and 13%. Setup at global
route misses by 0.73 ns over 750 endpoints, because no repair runs at that
stage yet. Hold is not repaired, and shift mode, the fast corner and the
delay-matched clk_scan branches to the root multiplexers are not built.

10.8 Repair after global routing
--------------------------------

The global-route stage reads the slow and the fast Liberty in one session,
since the block has no generated clock whose latency the corners could mix.
After routing it repairs setup at the slow corner, with buffers capped at 1%
of the cells so that no chain of buffers is strung along a side path, and
then hold at both corners with a margin of 0.05 ns, with the delay cells
allowed for that step alone. The cells are legalized again and the
incremental route is finished. The figures of run gr-2 (commit d48f1fb) on
the route parasitics of the session are listed below.

====================================  ====================  ====================
Figure                                Before repair         After repair
====================================  ====================  ====================
Setup WNS, TNS, failing endpoints     -0.729, -137.2, 750   -0.654, -1.93, 10
Hold at the slow corner               -0.636, -44.6, 179    met
Hold at the fast corner               -0.241, -19.1, 198    met
Cells added                           .                     68 buffers, 298
                                                            delay cells
Design area, cells and macros         1,868,528 um2         1,874,201 um2
Overflow                              0                     0
====================================  ====================  ====================

Every remaining setup miss lies on one carry chain of the CORDIC in the rate
sweep (``u_cordic_atan.y[23]`` to ``y[26]``), 26 bits of nor2 and inv pairs
launched 2.43 ns into the timing region's tree. Sizing cannot close it; the
adder needs a faster structure or a pipeline stage. The database read back
with the written parasitics gives -0.452 ns over 4 endpoints, about 0.2 ns
better than the session's own estimate, for a reason not found yet. The
clock report on this database gives the figures of section 10.7 unchanged.
The stage takes about 8 minutes, most of it in hold repair.

The adder of the CORDIC was then split into three carry-select segments of
nine bits, through which the negation of Y also runs, so no carry runs
through more than nine bits and two multiplexers (commit 73faab0, the last
RTL change). In run route-1 the stage gave the figures below, and the worst
path moved to the equalizer's error loop, from ``u_error.z_hold_q`` to a
lane's ``operand_a_q``.

====================================  ====================  ====================
Figure                                Before repair         After repair
====================================  ====================  ====================
Setup WNS, TNS, failing endpoints     -0.794, -40.3, 179    -0.105, -0.22, 6
Hold at the slow corner               -0.590, -39.4, 185    met
Hold at the fast corner               -0.234, -18.9, 219    met
Cells added                           .                     81 buffers, 33
                                                            hold buffers
Antenna diodes, jumpers               .                     99, 70
Overflow                              0                     0
====================================  ====================  ====================

The stage now also repairs antennas on the global routes, with a ratio
margin of 30%, and took 6.5 minutes on 8 threads.

10.9 Scan clock branches
------------------------

In shift mode clk_scan drives both trees through the second input of each
root multiplexer. The pin lies on the south edge, 2.3 mm from the clk_smp
multiplexer and 3.0 mm from the clk_core multiplexer. Each branch is a chain
of sg13g2_buf_16 at most 500 um apart along its path, built before the leaf
trees so that the tree builder does not buffer the net again. The clk_core
tree is much deeper than the clk_smp tree, so the clk_smp branch is then
padded with delay cells (sg13g2_dlygate4sd3_1) after its last buffer until
the mean clk_scan arrival at the clk_smp leaves lies within half a step of
the mean over the clk_core leaves. Shift mode is taken by case analysis on
scan_mode and scan_en for the measurement alone. Run route-1 gave the
figures below, on global routes at the slow corner.

=================================  ==========  ==========
Figure                             Unpadded    Padded
=================================  ==========  ==========
Mean clk_core leaf arrival         3.495 ns    3.495 ns
Mean clk_smp leaf arrival          1.903 ns    3.746 ns
clk_smp leaves minus clk_core      -1.592 ns   +0.251 ns
Delay cells                        0           3
=================================  ==========  ==========

The last pad step is 0.60 ns, so the branches stay 0.25 ns apart, inside
the 0.5 ns of the plan. The port registers' window in shift mode is judged
by the sign-off run (section 11).

10.10 Trunk plan
----------------

This section gives the clk_core trunk of the closing run of release 1.2
(run rel-12, commit 2d7f1e3, ``flow/lib/clock_report.tcl`` on its final
database, slow corner with the extracted capacitance scaled by 1.12, and
with ``CLOCK_CORNER=fast``). The root multiplexer and the trunk repeaters
are listed below. Every net that they drive carries the rule clock_trunk,
which routes Metal4 and Metal5 at twice the minimum width and spacing
(0.40 um wide, 0.42 um apart). Sites are the lower-left corners from the
die origin.

=========================  ==============  ====================  ================
Cell                       Master          Site (um)             Output rule
=========================  ==============  ====================  ================
u_root_mux_core.u_cell     sg13g2_mux2_2   30.24, 1,443.96       clock_trunk
clock_trunk_spine_0        sg13g2_buf_16   30.24, 1,440.18       clock_trunk
clock_trunk_spine_1        sg13g2_buf_16   372.96, 1,443.96      clock_trunk
clock_trunk_capture_0      sg13g2_buf_16   703.68, 1,440.18      clock_trunk
clock_trunk_capture_1      sg13g2_buf_16   715.68, 850.50        clock_trunk
clock_trunk_timing_0       sg13g2_buf_16   691.68, 1,443.96      clock_trunk
clock_trunk_timing_1       sg13g2_buf_16   727.68, 858.06        clock_trunk
clock_trunk_equalizer_0    sg13g2_buf_16   703.68, 1,436.40      clock_trunk
clock_trunk_equalizer_1    sg13g2_buf_16   884.16, 1,016.82      clock_trunk
clock_trunk_classifier_0   sg13g2_buf_16   703.68, 1,447.74      clock_trunk
clock_trunk_classifier_1   sg13g2_buf_16   715.68, 858.06        clock_trunk
clock_trunk_sync_0         sg13g2_buf_16   703.68, 1,451.52      clock_trunk
clock_trunk_sync_1         sg13g2_buf_16   715.68, 839.16        clock_trunk
clock_trunk_ungated_0      sg13g2_buf_16   691.68, 1,440.18      clock_trunk
clock_trunk_ungated_1      sg13g2_buf_16   782.40, 918.54        clock_trunk
=========================  ==============  ====================  ================

The five regional gates and the ungated tap are listed below with the trunk
arrival at each, in ns. The distance is the Manhattan distance of the site
from the clk_core pin.

=================  ==============  ==================  ========  ======  ======
Gate               Master          Site (um)           Distance  Slow    Fast
=================  ==============  ==================  ========  ======  ======
capture read       sg13g2_slgcp_1  715.20, 257.04      1,894 um  0.895   0.428
timing             sg13g2_slgcp_1  911.52, 457.38      1,890 um  0.862   0.407
equalizer          sg13g2_slgcp_1  1,474.08, 1,016.82  1,893 um  0.854   0.407
classifier         sg13g2_slgcp_1  984.96, 525.42      1,896 um  0.875   0.418
sync               sg13g2_slgcp_1  1,195.20, 733.32    1,898 um  0.867   0.413
ungated tap        sg13g2_buf_16   782.40, 918.54      1,300 um  0.844   0.393
=================  ==============  ==================  ========  ======  ======

The spread over the five gates is 0.040 ns at the slow corner and
0.020 ns at the fast corner, against 0.15 ns, and the latest arrival is
0.895 ns against 1.5 ns. Each region's arrivals at its flops and SRAM clock
pins are listed below, in ns.

====================  =====  ==============  ==============  ==============
Region                Sinks  Slow, earliest  Slow, latest    Fast, earliest
                             to latest       less earliest   to latest
====================  =====  ==============  ==============  ==============
capture read          246    2.259 to 2.465  0.206           1.055 to 1.198
timing                1,106  2.249 to 2.357  0.108           1.023 to 1.100
equalizer             3,870  2.227 to 2.565  0.338           1.014 to 1.218
classifier            525    2.302 to 2.427  0.125           1.049 to 1.131
sync                  77     2.267 to 2.326  0.059           1.035 to 1.076
ungated               925    2.232 to 2.486  0.254           1.034 to 1.165
All                   6,749  2.227 to 2.565  0.338           1.014 to 1.218
====================  =====  ==============  ==============  ==============

The insertion delay is 2.565 ns at the slow corner, 0.035 ns within the
design target of 2.6 ns and within the specification's 2.7 ns, and the
skew of 0.338 ns meets the target of 0.5 ns and the specification's
0.6 ns (1.218 ns and 0.203 ns at the fast corner). The earliest and the
latest sink both lie in the equalizer region, whose two trees span most
of the core: its latest leaves are the tap-bank read registers at the east
end, about 1,000 um from the gate. The tree stage of run rel-12 padded the
early leaves into the window of section 10.1 on its global routes: the
classifier, sync, timing and ungated regions took 3, 4, 3 and 3 pads after
their gates, 2 registers far out on upper tree nets took a pad each, and
then 24 leaf nets took a pad of their own (run close-6, release 1.1: 4, 4,
4 and 2, then 4 and 65). In run close-5 a fifth far pad, on a classifier leaf
net that a dummy load of the tree builder made look like an upper net,
put u_classifier.read_data[1] at 2.631 ns, 0.031 ns over the target; no
pad goes on a leaf net now (section 10.1). In run close-2, where every
region was padded to the capture region's latest leaf, the capture read
region's flops near its gate took the clock at 1.967 ns and the sync
region's at up to 2.631 ns, which gave 0.665 ns of skew. Runs close-3 and
close-4 read 0.370 ns of skew and 2.521 ns of insertion, but on
extractions in which four trunk nets were open (runs/closure.rst,
section 7.4), so their figures do not stand.

The gating setup slack of each gate's enable, against that gate's own
arrival, is 5.561 ns (capture read), 5.202 ns (timing), 5.208 ns
(equalizer), 5.153 ns (classifier) and 5.291 ns (sync) at the slow corner,
and 6.90 to 6.99 ns at the fast corner. The registers on port paths lie
0.237 ns from the mean sink at the slow corner and 0.144 ns at the fast
corner, against 0.3 ns. 5,815 of the 6,739 clk_core flops
(86.3%) sit behind a regional gate, the carrier start unit included.

10.11 Leaf clock gates
----------------------

Release 2.0 stops the clock of the register groups that load rarely. The
workload draws 67.155 mW in release 1.4 (run rel-16, sign-off's power check
at the typical corner), 31.21 mW of it in the clock network and 27.23 mW in
the flops, mostly at their clock pins, while the largest groups of the
equalizer load in about one cycle of 32. Release 2.0 targets at most
54.0 mW at the same workload, 19.6% below release 1.4, with function,
throughput, outline, pins, trunk, regional gates and clock targets
unchanged.

Each group below gets a leaf gate (``leaf_clock_gate``, an sg13g2_slgcp_1
with SCE on scan_en, so that every leaf gate is open in shift). A leaf gate
sits below its regional gate, or on the ungated tree, so it never opens a
region that the sequencer has shut, and it is not a regional gate for the
85% count of section 10.3. Its enable is the group's load condition, and
the group's flops keep only their data choices, so a gate stuck open or
shut changes function. The delay line and the pair buffer share one gate
(see below), whose enable is the union of their load conditions, so in an
open cycle the line keeps its old value unless it shifts and each pair
register keeps its old value unless it takes the sample. A register is a group of its own when it has one
clock and one load condition (Yosys opt_dff on the RTL), and every group of
at least 16 flops whose load share is under a quarter of its region's open
cycles is a candidate. The load shares below come from the testbench's
workload run on release 1.4's RTL (runs/power_groups_rel-16.rst).

A gate drives one root buffer, and that buffer one level of leaf buffers
under the fanout limit of 8, so a gate serves at most 8 x 8 = 64 flops. A
larger group gets several gates that share its one enable, each with at
most 64 of its flops, except the delay line and pair buffer (see below).
The gated groups are listed in the following table. Share is the group's
load share of its region's open cycles, and the gates of one row have the
same enable form.

==============================================  ============  =====  =====  ===========  ==================================================
Group                                           Region        Gates  Flops  Share        Enable
==============================================  ============  =====  =====  ===========  ==================================================
Tap registers, one gate per tap and lane        equalizer     24     1,152  1.2 to 3.1%  tap load select, or update write of an enabled tap
Delay line and pair buffer                      equalizer     1      624    6.4%         shift or sample_accept
Carrier start sums SI and SQ, low and high      equalizer     4      85     1.9%         clear, or the sum's accumulation step
Carrier start CORDIC x, y, shift, angle         equalizer     4      97     under 0.1%   clear, load or iteration step
Configuration registers                         ungated       14     241    0.01%        write select of the register's address
Sequencer results and memory write data         ungated       4      152    0 to 2.7%    sweep end, drain end, output seen, row write
Configuration request queue entries             ungated       2      64     6.9%         entry write
Capture read samples and bank read address      capture read  3      132    12.6%        read request, delayed read request
Classifier scores and histogram hold count      classifier    4      156    9.2%         score step, histogram update
Timing datapath stages 1 to 4 and phase         timing        9      420    12.6%        stage valid, phase load
Interpolator entries and look-ahead position    timing        5      125    6.0%         entry write, phase load, priming or issue
Rate sweep correlator, best candidate, Annex A  timing        6      202    0 to 6.6%    correlator step, candidate update, sweep start
Serial multiplier, step divider, start offset   timing        5      147    under 0.1%   multiplier run, divider run, offset step
Rate sweep CORDIC x, y, shift, angle            timing        4      97     under 0.1%   clear, load or iteration step
Total                                                         89     3,694
==============================================  ============  =====  =====  ===========  ==================================================

The groups of at least 16 flops under a quarter that stay ungated in this
version are the equalizer's other pass registers (decisions and radius,
error unit operands, CMA error, carrier loop operands and products, output,
energy and pass counters, the start accumulator), the configuration read
word and the packet parser's length fields (5.74 mW of estimated saving in
all), the response sender's output register, whose load needs the port's
ready of the same cycle, the template match's best score, whose load rests
on a 28-bit comparison, and the capture write groups on clk_smp.

Enables. Each enable is formed in at most two gate levels from clk_core
flops of the gate's region, or of a region whose gate the sequencer holds
open for that handshake (``sample_accept`` takes the interpolator's valid
from the timing region, whose gate is open through every equalizer pass).
Where the load condition of release 1.4 was deeper, its terms are
registered one cycle earlier: the tap load and configuration write selects
are one-hot flops beside the slot and address registers, and the
sequencer's idle, sweeping and drain flags are registered from its next
state, and so is the equalizer's start phase request, which loads the
carrier start's CORDIC through its gates. The centre window's tap mask is kept in 13 flops, one for each
distance from the centre tap, loaded at the pass start with the window's
settings. Each such flop resets to the decode of its sources' reset state,
and has an assertion that it equals the decode it replaces. A gate on the ungated tree also opens during reset, so that its
flops take their reset value at a clock edge as in release 1.4. Every
enable meets clock-gating setup at its gate's own arrival, with no
exception. The timing recovery's CORDIC takes its angle register's enable
in three levels of simple gates, or two where an and-or cell counts as one
level; it is left so in this version.

Clock tree. The gate stands at the centroid of its flops and drives one
clock buffer, the root buffer that the tree builder puts in front of the
gate's subtree, because sg13g2_slgcp_1 cannot drive 48 clock pins within the
slew limit. A group of 48 flops needs 48 / 8 = 6 leaf buffers under that
root, so the gate, its buffer and the leaf level take three cells, against
the two to three levels of the regional tree that they replace. Each
regional gate drives a single sg13g2_buf_16 beside it, which takes all of
the region's loads, because the gate cell is weak. After the regional trees
are built, each gate is hung from the tree net of its region whose arrival,
plus 0.15 ns a millimetre for the gate's own wire and 0.08 ns for a feeder
beyond 300 um, comes nearest to the region's latest ungated leaf less the
gate's delay to its flops, among the nets with room under the fanout limit
of 8. One gate a region may also hang from the net of the buffer beside the
regional gate, which is how the delay line's gate is fed. On the tree
step's global routes each gate that ends after its region's last regional
leaf is hung again from an earlier net, and a gate more than 300 um from
its net's driver takes its clock through an sg13g2_buf_8 beside that
driver, which keeps the gate's wire off the tree net. A region of more
than 1,000 sinks is cut into parts of at most that many, each with a leaf
root of its own. The sinks in a channel between two stacked macros (the tap
channel and the two capture channels) get a leaf root at the channel's open
end, fed from the region's buffer through sg13g2_buf_16 stages at most
300 um apart, because the clock layers cannot cross a macro and a tree
buffer outside the channel reaches it only round a bank. The padding of section 10.1 then treats the gated
subtrees as part of their region, measured on Metal4 and Metal5 figures
correlated against release 1.4's extraction, and stops a region's pads
0.05 ns short of the deepest leaf. The leaf budget of 1.00 ns covers the gate, its buffer and its subtree. The
delay line and the pair buffer stay under one gate with one subtree, since
the line shifts through paths without logic, and hold at the fast corner is
repaired with delay cells where the tree leaves it short.

Estimate. The saving of each gate was estimated net by net on release 1.4's
routed database (runs/gating_estimate_rel-16.rst): the power of the
group's clock pins and of the two tree levels that move below the gate,
times one less the duty, less the gate cell, its buffer, the load of its
clock pin on the tree above and three cells of enable logic. The named
groups (taps, delay line and pair buffer, carrier start sums and
configuration registers) save 15.80 mW, which leaves 51.36 mW, 2.64 mW
under the target. The further groups of the table save about 11.6 mW by the
same estimate (the sum of their rows, which were estimated one gate at a
time), which leaves about 39.8 mW, 14 mW under the target.

Size. The gated flops lose their hold multiplexers, so synthesis gives
56,593 logic cells without buffers (0.815 mm2) against 59,778 (0.843 mm2)
in release 1.4, with 6,874 flops in all. On the fixed outline the placed
database starts at 53.9% utilization, against 54.7% in release 1.4
(flow through global placement of the integrated RTL).

11 Routing and sign-off
=======================

11.1 Routing
------------

Filler cells (sg13g2_fill_1 to _8, no decap cells) are placed before
detailed routing. Signals route on Metal2 to Metal5 with pin access on
Metal1, and the trunk keeps its non-default rule on Metal4 and Metal5.
Antenna diodes (sg13g2_antennanp) go in on the global routes with a 30%
ratio margin, and after detailed routing each round of check_antennas that
finds a violation removes the fillers, adds diodes, puts the fillers back
and routes again, up to six rounds. The final stage extracts the routed
database with the IHP rules of the installed flow scripts, in a session of
its own, because extraction leaves patches in the wires that the router
cannot read again. Where setup, hold, slew, load or fanout then misses, the closing ECO in
``flow/ebro_acq/eco.tcl`` repairs it on the routed database: fillers out,
unchanged cells locked, slew, load and fanout repair with buffers of
sg13g2_buf_4 and larger, setup and hold repair, slew and load repair again,
legalization, the wires of every net on a new, resized or moved cell
removed, incremental global and detailed routing with the trunk's rule in
place, up to six rounds of antenna diodes and routing, and fillers back.
The result is extracted and judged again; a driver of a net that still
breaks a slew, load or fanout limit at either corner takes the strongest
master of its family, the fanout is repaired, and the database is routed,
written and extracted once more. Before the first extraction two further
edits follow the closing ECO, each with the same legalization and
routing: a clock feeder whose subtree ends within 0.03 ns of the latest
clk_core sink takes sg13g2_buf_16, and each signal input net of three
cells that the stricter antenna reading of ``make antenna-strict`` put
just over its limit on this route gets an antenna diode (the stage fails
if one of the cells is missing). After the first extraction a net whose
slew at an SRAM input reaches 80% of the SRAM's slow-corner limit of
0.5952 ns is cut by an sg13g2_buf_8 at the point of its routed wire
farthest from both its driver and that pin, which takes the loads nearer
the pin, and the database is routed, written and extracted again before
the electrical round: the fill adds about 15% to such a slew and the final
extraction leaves it out, and on a long wire a stronger driver does not
lower it. The stage counts antenna diodes as
fanout, which sign-off sets aside, so it can run a round that sign-off
would not need. Runs route-1 and route-2 took the trunk's rule off for the
ECO route and left trunk nets open or at default width; the rule now stays,
and the trunk's widths are read back from the final DEF (section 11.4).

11.2 Views
----------

``make gds`` merges the final DEF with the kit's cell and SRAM layouts.
The script fails when a placed master has no layout or an empty one, or
when the top cell is not ebro_acq, and it was seen to fail on each. ``make
views`` writes the netlist with and without supply pins, an abstract LEF,
and a Liberty model and SPEF for each corner, each corner in an OpenROAD
session of its own, and the SDC of both modes, and reads every view back in
a fresh session. Given a sign-off run's folder (``SIGNOFF_OUT``), the views
take that run's SPEF of each corner, and otherwise they extract the final
database and scale the capacitance by 1.12 and 0.88 as sign-off does. Both
are estimates of the corners, since the extraction rules hold one nominal
model. The timing models give VDD and VSS as supply pins on a voltage map
of their corner, and are written without the SDC's driving cells, which
the model writer would count into every arc from an input. The read-back places the abstract in a test top, joins
the straps from TopMetal2 with the grid generator as a chip would, and
fails on a strap that no TopVia2 cut reaches outside an obstruction, on a
supply pin shape that an obstruction covers, and on a Liberty model that
gives VDD or VSS as a plain pin. ``make reports`` writes the hand-off
timing reports (Ebro-ACQ integration notes, section 6).

11.3 Sign-off results
---------------------

``signoff run signoff/ebro_acq.toml`` ran on the database and GDS of run
route-2 (flow of commit d7177ba) in both modes at the slow, typical and fast
corners. It passed 22 checks and failed 7. The figures below come from that
run.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup slack, func, slow         +0.154 ns
Setup slack, shift, slow        +24.19 ns
Hold slack, worst               +0.056 ns (fast corner, both modes)
Port registers, func            0.185 ns from the mean (limit 0.5 ns)
Port registers, shift           0.386 ns from the mean (limit 1.2 ns)
Clock slew at flops, typical    121 ps (limit 150 ps)
Power, workload                 62.7 mW (28.6 mW of it clock)
Static IR drop                  0.13% (1.5 mV)
Placed cells, cell area         66,478, 1.042 mm2
Wire length, vias               3.45 m, 470,241
==============================  ==========================================

The seven failed checks are listed in the table below, each with its row
in signoff/pending.

==============  =============================================================
Check           Miss
==============  =============================================================
routing         Four clock trunk nets open, seven minimum-area stubs, all
                left by the closing ECO's route (section 11.1)
lvs             The same four nets in two pieces
parasitics      The same four nets without complete parasitics
drc             M4.d 1 and M5.d 6, the stubs of the same nets
antenna         One net at a ratio of 526 after three antenna rounds
electrical      One SRAM data input at 0.706 ns of slew against 0.595 ns,
                three flop outputs at up to 329 fF against 300 fF
rtl             2,277 of 5,550 registers reported as differing or unmatched
==============  =============================================================

The rtl check pairs every register of the netlist with the RTL's and
proves their next states equal. On route-2 it failed because the flow's
synthesis had merged flops of one D input (the timing gate was driven by
the capture gate's enable flop), joined array elements into wide words
under other elements' names, and folded the sine tables' output registers
into their ROM cells (runs/closure.rst, section 1). Synthesis now keeps
them apart, and the check passed on the synthesized and placed netlists of
the first frozen RTL. The project's lockstep simulation (``make equiv-sim``) drives
the RTL and the synthesized netlist with the same random traffic from
reset, including configuration packets, acquisitions and resets of each
domain, and compares every output before each clock edge. It passed over
1,000,000 core cycles and failed on a netlist with one flop input tied low.
It does not exercise scan, and memories start at zero.

Run route-3 (flow of commit d5b4b61) took the repairs of the global-route
stage to 40% slew and capacitance margins and a 0.15 ns hold margin, and
its ECO route kept the trunk nets whole. Only part of sign-off ran on it
(routing, antenna, electrical, slack, parasitics, clocks, lvs, placement).
Routing, lvs, parasitics and antenna passed, setup and hold were met in
both modes at every corner (+0.188 ns and +0.059 ns), and two flop outputs
of ``bank_read_data`` still drive 350 fF and 311 fF against 300 fF. DRC and
the other checks were not run on route-3.

11.4 Closing run
----------------

Run close-6 took the second frozen RTL (commit 26414d8) to GDS with
``make signoff`` at commit da43f4e, in a fresh clone with an empty build
folder, in one piece, with the fixes of the closure record
(runs/closure.rst): synthesis that keeps equal flops apart, the SRAM output
registers in front of their pins, Metal5 at its extracted capacitance of
0.160 fF/um in every estimate, hold repair at global route on placement
estimates with a second pass on the routes, leaf padding into a window
with pads for far registers only on upper tree nets (section 10.1), and a
closing ECO on sign-off's parasitic corners that keeps the trunk's rule,
repairs antennas, judges its result on extraction, buffers or upsizes
drivers over a limit and routes open nets again. The sign-off command
passed all 29 checks that apply, in both modes at every corner, and its
verdict was SIGNOFF PASS. Its main figures are listed below.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup slack, func, slow         +0.418 ns
Setup slack, shift, slow        +24.17 ns
Hold slack, worst               +0.026 ns (fast corner, both modes)
Port registers                  0.267 ns from the mean (shift mode, limit
                                1.2 ns); 0.185 ns in func (limit 0.5 ns)
Clock slew at flops, typical    65 ps (limit 150 ps)
Power, workload                 66.5 mW (30.5 mW of it clock)
Static IR drop                  0.137% (1.6 mV)
DRC markers, router violations  0, 0
Placed cells, cell area         72,377, 1.123 mm2
Wire length, vias               3.78 m, 509,327
==============================  ==========================================

The clock report of section 10.10 meets every target on the extracted
final database: 2.552 ns of insertion (target 2.6 ns) and 0.354 ns of skew
(target 0.5 ns). Run close-5 (commit e09a649), the run before, had failed
sign-off's electrical check on one hold delay cell (331.5 fF against
300 fF) and missed the insertion target by 0.031 ns (runs/closure.rst,
section 7.5).

Release 1.1 is the design of commit da43f4e as run close-6 built it.
``signoff run signoff/ebro_acq.toml --release`` on its database passed 30
checks (frozen, rebuilt, levels and faults do not apply), and its verdict
was SIGNOFF PASS. Its DRC left out the kit's extra rules, which the
command runs for a release only below 10,000 cells, and density was not
checked. The open items are the project's own rows of signoff/pending:
the acquisition rates of section 4.9, 16-QAM sync at short captures and
false sync confirmations. Release 1.0 (commit e09a649, run close-5) failed
electrical on one pin and is replaced.

11.5 Release 1.2
----------------

Release 1.2 adds to the block of release 1.1 the spare cells of section
8.9, the grid of section 8.4 with a strap of each net at both core edges,
and hand-off views whose abstract leaves the supply straps and signal pins
open and whose timing models give VDD and VSS as supply pins and leave out
the SDC's driving cells (section 11.2). Its closing ECO routes the clock
trunk afresh in every round, so that no trunk net is left open. The RTL is
unchanged. Run rel-13 built it with one ``make signoff`` at commit 84cb8ca
in a fresh clone with an empty build folder, which exited 0
(runs/release_1.2.rst, section 12); its databases equal those of run
rel-12 at commit 2d7f1e3 (section 7 of that record), whose make had exited
with an error only because one mutant proof ended at its time-out. The
hand-off abstract of 84cb8ca gives every signal pin its antenna values and
the clock pins USE CLOCK. Sign-off passed every check that applies, with +0.570 ns of setup and
+0.067 ns of hold, and the clock report met every target of section 10
(2.565 ns of insertion, 0.338 ns of skew, trunk arrivals within 0.040 ns
at 0.895 ns at the latest). ``signoff run signoff/ebro_acq.toml --release`` on
rel-13's database passed 30 checks (frozen, rebuilt, levels and faults do
not apply), and its verdict was SIGNOFF PASS. The open items are the
project's own rows of signoff/pending, as for release 1.1, and the
stricter antenna reading of ``make antenna-strict``, which marks two nets
into SRAM pins over the ratio of 200 that sign-off's antenna check passes
(runs/release_1.2.rst, section 13). An earlier
build, run close-8 at commit c4dd789 on the routed stages of run close-7,
also passed sign-off and the release check, but opened four trunk nets in
its ECO that its open-net round joined again (runs/release_1.2.rst,
sections 4 to 6). Release 1.1 stays buildable at commit da43f4e.

11.6 Fill
---------

The block is delivered with its own fill on every layer below TopMetal2,
so that the kit's density rules hold on the block as delivered and the
chip's filler need not enter the outline. TopMetal2 is the chip's layer
and carries no block fill. The fill stage follows the closing ECO. Metal
fill on Metal1 to TopMetal1 is drawn into the database by OpenROAD's
density fill (``flow/lib/fill.tcl``, rules in ``flow/ebro_acq/fill.json``),
so that the streamed GDS and the layout checks see the same shapes. Activ
and GatPoly fill, which the database cannot hold, is added to the stream
(``flow/lib/fill_front.py``). Fill stays 1.5 um inside the outline
(3.0 um on TopMetal1), the margin to the chip's shapes of the release 1.3
study.

The rule values come from the SG13G2 Layout Rules, sections 5.6
(Activ:filler), 5.9 (GatPoly:filler), 5.16 to 5.18 (Metal1 to Metal5 and
Metal(n):filler) and 5.22 (TopMetal1 and TopMetal1:filler): filler at
least 1.0 um wide (5.0 um on TopMetal1), 0.42 um between fillers (3.0 um on
TopMetal1), 0.42 um from drawn metal, a global density of 35 to 60% on
Metal1 to Metal5 and 25 to 70% on TopMetal1, and at least 25% in every
800 um window. Each layer's shapes and spacings were chosen from the
density that the layer lacked before fill (the unfilled column below, from
release 1.3) and from timing. The layers that lack the most get the
kit's least spacings and shapes down to 1.0 um, and the others keep
wider spacings to lower the capacitance that the fill adds to signal
wires. Long sides follow each layer's preferred direction, so that the
shapes fit between the routed wires. Density fill places the largest
shape first and fills what is left with the smaller ones.

The table below lists the fill of each layer.

==========  ========  ========================================  ========  ========
Layer       Unfilled  Shapes, um (in order of use)              Between   To metal
==========  ========  ========================================  ========  ========
Activ       33.85%    4.0 x 4.0, then 2.0 x 2.0                 1.0       1.5 (a)
GatPoly     21.69%    0.8 x 4.0, 1.1 um beside each 4.0 Activ   5.0       1.5 (a)
Metal1      27.03%    4.0 x 2.4, 2.0 x 1.6, 1.0 x 1.0           0.42      0.6
Metal2      15.70%    2.0 x 4.0, 1.0 x 4.0, 1.5 x 2.0, 1 x 1    0.42      0.42
Metal3      19.73%    4.0 x 2.0, 4.0 x 1.0, 2.0 x 1.5, 1 x 1    0.42      0.42
Metal4      15.50%    2.0 x 4.0, 1.5 x 2.0, 1.0 x 1.0           0.42      0.6
Metal5      10.62%    4.0 x 2.0, 2.0 x 1.5, 1.0 x 1.0           0.6       0.8
TopMetal1   5.76%     5.0 x 10.0                                3.0       3.0
==========  ========  ========================================  ========  ========

(a) From every cell and SRAM outline, since no device layer may lie over a
placed cell. GatPoly already meets its 15% minimum and is filled for
balance only.

The nets that set the clock targets and the least setup slack keep fill
farther away, as the next table gives in um from their wires. The trunk's
long Metal4 and Metal5 wires set most of the insertion delay and keep fill
away on every layer. The tree keeps it from its own and the next layers
and from straight above and below. The setup nets are those of every path
with less than 0.5 ns of slack at the slow corner on the final stage's
extraction (780 nets in rel-15's database). Hold paths gain delay from fill
on their data nets, so only their clocks are kept clear.

==================  =========  ===========  =============  ===============
Nets                Own layer  Next layers  Second layers  Further layers
==================  =========  ===========  =============  ===============
Clock trunk         4.0        3.0          1.0            1.0
Clock tree          1.5        1.0          0 (footprint)  none
Setup paths         1.0        0.3          none           none
==================  =========  ===========  =============  ===============

The keep-outs were set from extractions with the fill grounded on rel-15's
database. Kept only on the clock's own layers, the fill raised the
insertion delay from 2.556 to 2.593 ns. With the trunk kept clear on every
layer and the tree from straight above and below, it rose to 2.577 ns, and
Metal2 still reached 35.8% globally. A wider keep-out of the tree took
Metal2 under 35%. The records are in the run record of release 1.4,
section 2.

Sign-off's extraction leaves out fill that the database holds, so the
timing with fill is estimated (``make fill-estimate``): the filled database
is extracted with every fill shape grounded, which gives more capacitance
than the floating fill, and timed in both modes at both corners, with the
clock report at both corners and the switching power that the fill adds at
the workload. The estimate is held to the same limits as sign-off, and
``signoff/pending`` lists the extraction's omission as a tool row.

11.7 Release 1.3
----------------

Release 1.3 is the design of commit bf8e156, as run rel-15 built it with
one ``make signoff`` from an empty folder, which exited 0: SIGNOFF PASS,
every clock target of section 10 (2.556 ns of insertion, 0.335 ns of skew,
trunk spread 0.041 ns, 86.3% of clk_core flops gated), no gate over 200 in
``make antenna-strict`` and its bad input detected, both inside that make.
``signoff run --release`` on its database passed 30 checks. Run rel-14, at
commit bef67e0, gave the same figures, but its make exited 2 because the
bad input of the strict deck could not be made on that database. The
workload draws 67.16 mW, 31.21 mW of it in the clock network, which
corrects the 30.5 mW of section 8.4.1 (from close-6). The runs are in the
run record of release 1.3, sections 3 and 7.

11.8 Release 1.4
----------------

Release 1.4 adds the fill of section 11.6 to the design of release 1.3; the
stages up to the final database are unchanged. Run fill-1 filled rel-15's
final database with commit b9ccf8a, and sign-off on the filled database and
stream gave SIGNOFF PASS with 30 checks, DRC clean with the kit's extra
rules. The density variant failed only TopMetal2's global rule, which
belongs to the chip, and every other density rule held globally and in
every 800 um window. With the fill grounded in the extraction, an estimate,
every clock target of section 10 is met (2.577 ns of insertion, 0.336 ns of
skew, trunk spread 0.035 ns) and no endpoint fails in either mode at either
corner. The workload's power rises by an estimated 0.44 mW to 67.60 mW,
0.14 mW of it in the clock network. Run rel-16, ``make signoff`` at commit
b9ccf8a from an empty folder, built a final and a filled database equal to
rel-15's and fill-1's, byte for byte, and a filled stream with the same
layout, and exited 0 with SIGNOFF PASS, every own check passed and each
bad input detected. ``signoff run --release`` on that database passed 30
checks. Release 1.4 is the design of commit b9ccf8a as rel-16 built it.
The runs are in the run record of release 1.4.
