=======================
Surdo-CDM specification
=======================

Design
======

Surdo-CDM is the despreading subsystem of a 77 GHz radar transceiver with four
transmitters and four receivers. The transmitters share the chirp and are told
apart by fast-time BPSK codes. For every tracked target the subsystem removes the
target's Doppler slope from each receiver's range spectrum, strips each
transmitter's code and keeps four bins around the target. The slope is corrected
in a closed loop that combines all four receivers.

We build it in IHP SG13G2 at 130 MHz as two levels:

- ``cdm_rx``, the receiver partition, hardened once and placed four times
  (``u_rx0`` to ``u_rx3``). It stores the range spectra and runs the lanes.
- ``cdm_top``, which holds the four instances, the correction loop, the target
  table, the registers and the output stream.

The number of lanes per partition is ``LANES`` in package ``cdm_pkg``. We build
and verify LANES = 2. Every figure below is for LANES = 2 unless it says
otherwise. The ports, registers, bus words and reset behaviour are specified in
the Surdo-CDM interface document.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top level
     - ``cdm_top``
   * - Receiver partition
     - ``cdm_rx``
   * - Partition instances
     - ``u_rx0`` top arm end, ``u_rx1`` top arm beside the elbow, ``u_rx2``
       right arm below the elbow, ``u_rx3`` right arm end
   * - Core clock
     - ``clk``, 7.692 ns (130 MHz)
   * - Fabric clock
     - ``hclk``, 20 ns (50 MHz), asynchronous to ``clk``
   * - Timing modes
     - ``func``, and ``shift`` with ``clk`` and ``hclk`` at 40 ns (25 MHz)
   * - Resets
     - ``rst_n`` (core) and ``hresetn`` (fabric), both active low
   * - Sizing parameter
     - ``LANES``, planned 2, accepted 1 to 3
   * - Wrappers
     - ``cdm_sram_512x64``, ``cdm_sram_256x32``, ``cdm_clkgate``,
       ``cdm_sync2``, ``cdm_rst_sync``

Package constants: BINS = 256, CHIRP_SLOTS = 8, WINDOW = 32, TX = 4, KEEP = 4,
SLOT_CYCLES = 288, LANE_OFFSET = SLOT_CYCLES / LANES (144) and
TARGETS = 8 × LANES (16).

Data flow
=========

Receiver partition
------------------

- ``rx_ingest`` registers the spectra port, pairs two bins into a 64-bit word and
  writes the cube. The range-FFT block cannot be stalled, so a bin that arrives
  without a chirp to belong to is dropped and counted. A completion bit per chirp
  slot tells the lanes whether a chirp was written whole.
- ``rx_cube`` holds the last eight chirps in two ``cdm_sram_512x64`` banks. Chirp
  slot c is in bank c mod 2 at word 128 (c div 2) + bin div 2, with the even bin
  in bits [31:0].
- ``rx_lane``, one per lane, takes one target per 288-cycle slot. It fetches a
  32-bin window around the target's range bin, runs an inverse FFT, and then runs
  two passes over the 32 time samples. Each pass rotates the samples by the
  target's slope, strips one transmitter's code, runs a forward FFT and keeps
  window bins 15 to 18, once per transmitter. A ``cdm_sram_256x32`` keeps the
  time samples of eight targets for the second pass.
- ``rx_fft`` is a streaming radix-2² single-delay-feedback engine taking one
  sample per cycle. The inverse transform conjugates input and output.
- ``rx_rotator`` multiplies sample n by exp(-j 2π slope n / 2^16).
- ``rx_despread`` negates a sample whose code chip is 1.
- ``rx_port`` registers the command bus and drives the response bus. First-pass
  peaks go out at once. Results wait in a queue of two words per lane.
- ``rx_config`` keeps two configuration sets of four code words. Each descriptor
  names the set, so both passes of a target use one set.

Top
---

- ``top_ahb`` is an AHB-Lite slave on ``hclk``. It holds no configuration.
- ``top_cdc`` carries every register access between ``hclk`` and ``clk`` with a
  four-phase handshake. It is the only place in the design where signals cross
  between clocks. The partitions run on ``clk`` alone.
- ``top_regs`` keeps the configuration on ``clk`` as a shadow set, which the host
  writes, and an active set, which a commit loads at ``seq_frame``.
- ``top_seq`` counts chirps and dispatches one target descriptor per lane and
  slot.
- ``top_targets`` is the target table, TARGETS entries of valid bit, range bin,
  slope and loop-filter state.
- ``top_estimator`` turns the four receivers' first-pass peaks into a corrected
  slope and sends it back to all four partitions.
- ``top_packer`` packs the results of all four receivers into blocks, one per
  chirp, in a 1,024-word FIFO of two ``cdm_sram_512x64`` banks, and drives the
  64-bit output stream.
- ``top_reset`` holds the reset synchronizers.

All four partitions receive the same command, strobe and reset nets, so they run
in lockstep and present the same tag in the same cycle.

Slot schedule
=============

The engine takes one sample in every cycle. A lane's slot of 288 cycles
interleaves three targets.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Slot cycles
     - Engine input
     - Memory traffic
   * - 0 to 127
     - first pass of target n+1, transmitters 0 to 3, 32 cycles each
     - reads the reorder buffer. During transmitter 0 each time sample is also
       written to the window SRAM
   * - 112
     - (control) the lane takes its held descriptor as target n+2
     - starts the window fetch, 16 or 17 cube words
   * - 128 to 159
     - inverse FFT of target n+2
     - the engine output refills the reorder buffer
   * - 160 to 287
     - second pass of target n
     - reads the window SRAM

The 288 cycles are the engine's 128 + 32 + 128 input cycles with no idle cycle.

- After a core reset, the global cycle count g is 0 at the first ``clk`` edge at
  which the partitions see their ``rst_n`` high. Lane L's slot cycle is
  (g - L × LANE_OFFSET) mod 288, and its first slot starts at g = L × 144. The
  top keeps a copy of this count and sends lane L's descriptor at lane L's slot
  cycle 0, so it is held in the partition long before cycle 112.
- A slot without a held descriptor runs a bubble that produces no output.
- The window SRAM sees 32 writes (slot cycles 0 to 31) and 128 reads (160 to
  287), never both in one cycle. Target n+1 writes its own 32 words, chosen by
  its target index, so it never overwrites the window that target n is reading.
- Lanes are offset by 144 cycles, so their cube fetches at cycles 112 to about
  150 never overlap.

Latency windows
---------------

Let P be the engine path latency, from a sample entering the rotator to the
transform output that it produces. The schedule holds for any P in a window that
we derive here, and the lane parameters must keep P inside it.

- The inverse FFT of target n+2 leaves the engine at slot cycles 128 + P to
  159 + P. It must finish before the reorder buffer is read again at cycle 288,
  so P ≤ 128.
- The last first-pass peak of target n+1 is presented at about 131 + P. Its
  corrected slope reaches the pending register 14 cycles later (see Correction
  loop). The pending register is reloaded at cycle 160, so the corrected slope
  must arrive after it: 131 + P + 14 > 160, which needs P ≥ 16.

At LANES = 2 the peak and result bursts of the two lanes never meet. Each
transform yields four kept bins in four consecutive cycles, every 32 cycles, and
lane 1 is offset by 144 cycles, which is 16 cycles off the 32-cycle grid. Lane
0's results and lane 1's peaks therefore alternate on the response bus.

Rounds and throughput
---------------------

A round serves one chirp. The ``seq_chirp`` strobe m (counted from 0 after a core
reset) requests the round for chirp m-1 when CTRL.run is 1. Its members are the
entries that are valid at the strobe. The round starts at lane 0's next slot
start and dispatches entry 8 L + k to lane L at that lane's k-th slot, or idles
the slot when the entry is not a member. A request waits from its strobe until
its round starts. A second request in that time replaces it and counts as an
overrun. A newer request replaces the waiting one if its strobe is sampled at
least three edges before the waiting round's start; at two edges the waiting
round starts and the newer request waits.

Strobe m writes chirp m into slot m mod 8, over chirp m-8. With chirps faster
than about 370 cycles it comes while the round for chirp m-8 still fetches,
since that round's last window fetch can come about 2,600 cycles after its
request. ``top_seq`` then marks as stale every target of that round that is not
yet dispatched, and the target in each lane's current dispatch slot, whose fetch
can run until about slot cycle 160. The response input registers flag every
peak and result of a stale target, so its peaks leave the loop. Its block's
header has already gone with the first result's mask, so the packer cuts the
block at the first stale result and counts it as dropped (interface document,
section Output stream). Holding every header until its block's last result
would also cover the mask, but it would delay every block by about a round in
normal operation.

Derived figures at the nominal chirp of 2,662 cycles:

- Eight targets per lane take 8 × 288 = 2,304 cycles, 86.6% of the chirp. The
  partition finishes 16 targets per chirp.
- A strobe sampled at ``clk`` edge E starts its round at the first lane-0 slot
  start at E+2 or later, at most 289 cycles after E, and lane 1's last dispatch
  is 7 × 288 + 144 = 2,160 cycles after the start. Dispatching therefore ends at
  most 2,449 cycles after E, 213 cycles before the next strobe, so rounds never
  overrun at this period.
- The last window fetch of the round for chirp m-1 ends at most about 2,610
  cycles after strobe m. Chirp m+1, which is written into the same bank, starts
  only at strobe m+1, 2,662 cycles after strobe m, so the writer and the fetches
  never meet on a bank in normal operation.
- A target's second pass ends 2 × 288 + 287 = 863 cycles after its dispatch.

Numerics
========

Samples are 32 bits with I in [31:16] and Q in [15:0], 16-bit two's complement.
sat16(v) clamps to -32768 to 32767, and ``>>>`` is an arithmetic shift that
rounds toward minus infinity. Tables are Q14 with T(v) = 16384 v rounded half
away from zero. The reference model implements these rules bit exactly, and
every result word is compared with it.

Forward FFT
-----------

The 32-point transform is radix-2² decimation in frequency. Its input is in
natural order and its output in bit-reversed order: output position i holds bin
bitrev5(i). The output is X[k] = (1/32) Σ x[n] W32^(nk), up to rounding.

- W_N^k = (T(cos(2πk/N)), T(-sin(2πk/N))).
- cmul(a, w) = (sat16((a.re w.re - a.im w.im) >>> 14),
  sat16((a.re w.im + a.im w.re) >>> 14)).
- mj(a) = (a.im, -a.re), computed at 17 bits and used only inside a sum.
- half(u) = u >>> 1, with u computed at full width.

Stage pair 1 (span 32), for n = 0 to 7::

   a0 = half(x[n]   + x[n+16])     a1 = half(x[n]   - x[n+16])
   a2 = half(x[n+8] + x[n+24])     a3 = half(x[n+8] - x[n+24])
   y[n]    = half(a0 + a2)         y[n+8]  = half(a0 - a2)
   y[n+16] = half(a1 + mj(a3))     y[n+24] = half(a1 - mj(a3))
   y[n+8m] = cmul(y[n+8m], W32^(n r[m])),  r = (0, 2, 1, 3)

Stage pair 2 (span 8) applies the same butterflies to each block of eight (base
8b, b = 0 to 3, n = 0 and 1) on y[base+n], y[base+n+2], y[base+n+4] and
y[base+n+6], then multiplies y[base+n+2m] by W8^(n r[m]) = W32^(4 n r[m]).

The last radix-2 stage gives, for i = 0 to 15, z[2i] = half(y[2i] + y[2i+1]) and
z[2i+1] = half(y[2i] - y[2i+1]).

Every butterfly output passes through cmul, including exponent 0, where
W^0 = (16384, 0) is exact.

Inverse FFT, rotation and despreading
-------------------------------------

- The inverse FFT conjugates each input, runs the forward transform and
  conjugates each output, with conj(v) = (v.re, sat16(-v.im)). The lane then
  puts the time samples t[0..31] into natural order.
- Rotation of sample n uses phase(n) = (slope × n) mod 2^16 and table index
  i = phase[15:8], with c = T(cos(2πi/256)) and s = T(sin(2πi/256)). The result
  is (sat16((x.re c + x.im s) >>> 14), sat16((x.im c - x.re s) >>> 14)).
- Despreading for transmitter k at sample n returns v when CODEk bit n is 0, and
  (sat16(-v.re), sat16(-v.im)) otherwise.

Lane arithmetic
---------------

- The window is bins (range_bin - 16 + j) mod 256, j = 0 to 31, of the chirp slot
  that the descriptor names, so window bin 16 is the target's range bin. A window
  that starts on an odd bin takes 17 cube words. Windows wrap inside their chirp.
- For each pass and transmitter k, s[n] = despread_k(rotate(t[n], slope, n)) and
  X = FFT(s). Window bins 15, 16, 17 and 18 are kept as kept bins 0 to 3 and are
  sent in that order, transmitter 0 first. Bin 15 is at output position 30, so the
  bin selector presents the four kept bins in four consecutive cycles after the
  transform's last output.
- The first pass uses the descriptor's slope. The second pass uses the
  second-pass slope (see Correction loop).

Estimator and loop filter
-------------------------

The estimator measures how far a target's peak lies from the window centre,
kept bin 1, with an early-late ratio. The kept bins are complex, and two
neighbouring bins of a tone are in antiphase when the tone lies between them,
so X2 - X1 and X1 - X0 act as filters centred half a bin above and below the
centre. With P(x) = I² + Q² as an unsigned value, for every receiver r and
transmitter k, with kept bins X0, X1 and X2:

- step(x, p) = min(32767, (x - p + 1) >>> 1), applied to I and to Q. This is
  the difference halved and rounded up. Only x - p = 65,535 needs the clip.
- B = P(step(X1, X0)) and A = P(step(X2, X1)).
- Dsum is the sum of the 16 values of A - B (signed, 38 bits) and Psum the sum
  of the 16 values of 2(A + B) (unsigned, 37 bits).
- If Psum = 0, e = 0. Otherwise m is the position of the leading one of Psum
  and mant the five bits below it, filled with zeros when m < 5. With
  RECIP[mant] = min(65535, round(65536 × 32 / (32 + mant))),
  e = clamp16((Dsum × RECIP[mant]) >>> (m + 4)).

This approximates 4096 Dsum / Psum, and because of the factor of two in Psum,
e ≈ 2048 R with the early-late ratio R = (A - B) / (A + B) over the sums. The
factor of two is one more right shift of e than the plain sum would give, which
the loop's gains need (section Loop gains). ENTRY_STATE holds e.

For a tone δ bins above the window centre, the model's numerics check
(``check_numerics.py``) gives R as follows:

.. list-table::
   :header-rows: 1

   * - δ (bins)
     - 0.02
     - 0.05
     - 0.15
     - 0.3
     - 0.5
     - 0.9
   * - R
     - 0.040
     - 0.099
     - 0.293
     - 0.549
     - 0.799
     - 0.994

R is linear in δ near zero, bounded by ±1, and keeps the sign of δ over the
whole window, checked every 0.027 bin from 0.027 to 15.9 bins. One bin is
2,048 slope units, and the lane removes the slope it is given, so a slope error
E leaves the tone E / 2048 bins below the centre, and near lock e ≈ -2E. The
denominator is about twice the centre power there, so it does not vanish where
the loop settles.

The filter is an incremental proportional and integral filter on 17-bit signed
values. It reads the entry's state e_prev and slope s from the target table when
it finishes:

- delta = ((e - e_prev) >>> kp_shift) + (e >>> ki_shift)
- s_new = (s + delta) mod 2^16, and the state becomes e.

kp_shift and ki_shift come from the active LOOP register at the cycle of the
update (reset values 2 and 3).

Widths
------

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Value
     - Range
     - Bits
   * - Step, I or Q
     - -32,767 to 32,767 (in operation the kept bins stay within about ±8,200)
     - 16, signed
   * - Square of one step part
     - below 2^30
     - 30
   * - Power of one word, four receivers, I and Q
     - below 2^33
     - 34
   * - Psum, 2(A + B) over 16 pairs
     - below 2^37
     - 37
   * - Dsum
     - at most Psum / 2 in magnitude
     - 38, signed
   * - Dsum shifted left by 36 - m
     - below 2^36 in magnitude
     - 42, signed

Loop gains
----------

With e ≈ -2E, the filter's increment gives E(n+1) = (1 - a - b) E(n) + a E(n-1),
with a = 2^(1 - kp_shift) and b = 2^(1 - ki_shift). The loop is stable when
a < 1 and 2a + b < 2. The roots are 0.84 and -0.59 with the reset gains
(kp_shift 2, ki_shift 3) and 0.53 and -0.06 with the gains that the cases
program (kp_shift 6, ki_shift 2). Without the extra shift of e the reset gains
would give a root at -1.28 and the loop would ring, so the shift is in the
estimator and LOOP and its reset value stay as release 1.0 had them.

The bit-accurate model confirms the stable range on a noise-free tone. The
table gives the chirps after which the slope error stays within 60 units, from
+1,200 and from -4,000, over 60 chirps (``python3 -B model/check_numerics.py
--gains``, release 2.0's model).

.. list-table::
   :header-rows: 1

   * - kp_shift
     - ki_shift 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 to 15
   * - 0
     - never
     - never
     - never
     - never
     - never
     - never
     - never
   * - 1
     - never
     - never
     - never
     - never
     - never, 60
     - never
     - never
   * - 2
     - never
     - never
     - 7, 14
     - 15, 28
     - 29, 56
     - 58, never
     - never
   * - 3
     - never
     - 3, 6
     - 6, 13
     - 13, 26
     - 27, 53
     - 52, never
     - never
   * - 6
     - never
     - 2, 5
     - 5, 12
     - 12, 24
     - 24, 49
     - 47, never
     - never
   * - 7 to 15
     - never
     - 2, 5
     - 5, 12
     - 11, 24
     - 24, 49
     - 47, never
     - never

- kp_shift 0 or 1, every ki_shift 0, and kp_shift 2 with ki_shift 1 ring
  without settling.
- The loop is stable and settles for kp_shift 2 to 15 with ki_shift 2 to 5,
  and for kp_shift 3 to 15 with ki_shift 1. Within 60 chirps it settles from
  both starts up to ki_shift 4, and at ki_shift 5 from +1,200 only. kp_shift 4
  and 5 lie between the rows for 3 and 6.
- From ki_shift 6 on the loop stays stable but is slow, and neither start
  settles within the table's 60 chirps. From ki_shift 11 on, e >>> ki_shift is
  0 or -1 for any error below half a bin, so the integral no longer removes the
  error.

Loop targets
------------

The model holds the loop to the targets below. The figures come from
``python3 -B model/check_numerics.py`` on release 2.0's model, on a single
target of the cases' amplitude (500) at a true slope of 400 units. "Cases'
noise" is the cases' 150 LSB rms per bin.

.. list-table::
   :header-rows: 1
   :widths: 44 24 32

   * - Figure
     - Target
     - Model
   * - Cases' gains, from ±300, ±600 and ±1,200, cases' noise
     - within 60 after 6 chirps
     - within 60 from chirp 3 to 6
   * - Cases' gains, from ±1,900, ±2,500 and ±4,000, cases' noise
     - within 60 after 20 chirps
     - within 60 from chirp 7 to 12
   * - Reset gains, every start above, cases' noise
     - within 60 within 40 chirps
     - within 60 from chirp 7 to 28
   * - Any start, cases' noise, up to 60 chirps
     - never past 60 again
     - never past 60 again
   * - Spread at twice the cases' noise, chirps 41 to 60
     - reported
     - rms 4.3 and largest 13 (cases' gains), rms 7.4 and largest 18 (reset
       gains)
   * - Noise free, cases' gains, after 6 chirps from 1,200
     - reported
     - 29 (32 in floating point)
   * - Noise free, cases' gains, after 6 chirps from 4,000
     - reported
     - 1,103 (1,131 in floating point)
   * - Noise free, reset gains, after 40 chirps from 4,000
     - reported
     - 2 (6 in floating point)
   * - e against floating point, from the model's kept bins
     - within \|e\|/32 + 2
     - within \|e\|/32 + 1.04
   * - e against a floating-point lane, 100 targets
     - within \|e\|/32 + 4
     - within \|e\|/32 + 2.85

Release 1.0's discriminator
---------------------------

Release 1.0's estimator used d = P(kept bin 2) - P(kept bin 0), with Dsum the
sum of d, Psum the sum of P(kept bin 1) and the same normalization, so that
e ≈ 4096 d / P(kept bin 1). d grows with the cube of the peak's offset near
zero, so the correction fades as the loop converges. The model keeps it only as
the numerics check's baseline. At the cases' gains its slope error from ±300,
±600 and ±1,200 units is still 235 to 315 units (0.11 to 0.15 bin) after six
chirps (``check_numerics.py``, the power loop).

The estimator's RTL changed after the RTL freeze because of that result of the
model's numerics check and because of design review E1 (design review record,
section Review of ECO 1). The first replacement, Re(conj(X1) (X0 - X2)),
changes sign beyond one bin and lets the loop run away, so the early-late ratio
was taken. Release 1.x carried it as ECO 1 (section ECO 1), and release 2.0
puts it into the top's RTL.

Correction loop
===============

The loop is counted from the cycle in which a lane's bin selector presents a
target's last first-pass bin to the cycle in which the corrected slope is in that
lane's pending-slope register in all four partitions. The limit is 16 cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - Bin selector to partition output register
     - 2
   * - Partition output register to top input register
     - 1 + s
   * - Estimator, top input register of the last peak to top command register
     - 9
   * - Top command register to partition command register
     - 1 + s
   * - Partition command register to pending-slope register
     - 1
   * - Total
     - 14 + 2s

s is the number of repeater stations between the top and each partition. We
plan s = 0, which gives 14 cycles and 2 cycles of margin. If flat timing needs
stations, s = 1 gives 16 cycles, exactly the limit, with no cycle to spare. s
must be equal on all four arms, because the estimator needs the four receivers'
peaks in one cycle. LOOP_MAX reports the longest loop seen, as the interface
document, section Registers, defines it. In every run of ``make sim`` on
release 2.0's RTL it reads 14. Release 1.0's estimator took 8 cycles (loop 13),
and release 1.x's ECO 1 took 10 (loop 15).

Estimator pipeline
------------------

The kept bins of one transmitter arrive in four consecutive cycles, bin 0
first, one word from each partition in each cycle. The estimator's input stage
registers the halved step between the word in the top's input register and the
word of the cycle before, which a 128-bit previous-word register holds, for each
of the eight 16-bit parts (``top_estimator_step``). It registers the words'
valid bits and tags with them, and the rest of the estimator works on this
stage. The power unit's eight squarers and three register stages square the
step, and each word's take code follows it down the stages:

.. list-table::
   :header-rows: 1

   * - Kept bin
     - Square of the step from
     - Dsum
     - Psum
   * - 0
     - the word before the group
     - unchanged
     - unchanged
   * - 1
     - kept bin 0 (B)
     - minus B
     - plus 2B
   * - 2
     - kept bin 1 (A)
     - plus A
     - plus 2A
   * - 3
     - not squared
     - unchanged
     - unchanged

A step is taken only from two words of one lane and transmitter in adjacent
cycles with consecutive bins. A word of kept bin 1 or 2 that does not follow,
in the cycle before, the aligned word of the bin before makes its target
unclean, so the target is skipped and counted in CNT_SKIPPED, as a marked or
misaligned one is. The partitions never present kept bins in any other order,
so this happens only after a fault. The model's numerics check drives a marked
word, two swapped bins on one receiver and a gap before bin 1 through these
rules. No testbench run drives them, because the partitions cannot present such
a group.

Cycles below count from the target's last peak (kept bin 3 of transmitter 3) in
the top's input register. A of transmitter 3 is the last term of both sums and
is one cycle ahead of it.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Cycle
     - Control stage
     - Estimator
   * - 0
     -
     - last peak in the input register, the step into kept bin 2 of
       transmitter 3 (its A) in the input stage
   * - 1
     -
     - last peak in the input stage, where the target's finish is accepted.
       A in the power unit's first register stage (the partial squares)
   * - 2
     - 1
     - A in the second stage (one sum per receiver)
   * - 3
     - 2
     - A in the third stage (the sum of the four receivers), added to Dsum
       and Psum, which are written at the cycle's end. The scale's
       leading-one search takes Psum's next value
   * - 4
     - 3
     - Dsum shifted left by 36 - m, RECIP[mant] looked up
   * - 5
     - 4
     - product halves, the entry's slope read from the table
   * - 6
     - 5
     - product summed and clamped to e
   * - 7
     - 6
     - loop filter, s_new
   * - 8
     -
     - corrected slope and table write
   * - 9
     -
     - corrected slope in the top's command register

The scale needs Psum one cycle ahead of Dsum. In release 1.0 Psum's last term
(kept bin 1) came a cycle before Dsum's (kept bin 2). With the early-late ratio
both last terms come with A of transmitter 3, so the scale takes Psum's next
value, the accumulator's input, in the cycle in which the lane's sum is
written, and the update stays at control stage 6. The estimator takes one cycle
more than release 1.0's, for the input stage. This puts Psum's adder in front of
the leading-one search. ECO 1 tried the same on its own placement, where the
path through the adder into the scale's first stage missed by 5.6 ns (run R18),
so it waited a cycle instead (section ECO 1). Release 2.0's timing of the path
has not been measured on a layout yet.

Each lane holds three slopes:

- the first-pass slope, from the descriptor
- the pending slope, which the loop writes
- the second-pass slope, constant through a second pass

At slot cycle 160 the second-pass slope is loaded from the pending slope, and in
the same cycle the pending slope is loaded with the first-pass slope of the
target whose first pass just ended (target n+1). A corrected slope for that
target replaces it 14 cycles after the target's last first-pass peak (section
Latency windows). A target whose update is skipped
runs its second pass with its own first-pass slope. A corrected slope whose
target index does not match target n+1 is ignored and reported on
``st_error[2]``.

The estimator makes no update, and sends nothing, when the loop is disabled. It
counts a skipped update when any peak is marked (its descriptor named an
incomplete chirp, or its target is stale), when the four partitions' peaks are
not aligned (every peak word present from all four partitions in one cycle with
equal tags), or when a
step is not taken from the word of the bin before. Tags are compared on bits 8
to 0. When only the entry's
host-written flag blocks the update, the corrected slope is still sent to the
partitions, because the target in flight uses it, but the table is not written.

Configuration sets and commit
=============================

The host writes the shadow LOOP and CODE0 to CODE3 registers and arms a commit.
The commit is taken at a registered ``seq_frame`` when three conditions hold:

- It was armed before that cycle. A COMMIT write in the same cycle as the
  registered ``seq_frame`` waits for the next one.
- The inactive configuration set is free.
- The configuration words of the previous commit have all been sent.

Taking it copies the shadow registers to the active ones, toggles the active set,
and writes the four code words of the new active set into that set in all four
partitions (four configuration words on the command bus). Shadow writes made
after the COMMIT write and before the commit is taken are part of it. A commit
that cannot be taken waits, still armed, for a later ``seq_frame``.

Each chirp records the active set at its ``seq_chirp`` strobe. When ``seq_frame``
and ``seq_chirp`` are registered in the same cycle and a commit is taken there,
the chirp records the new set, since it is the first chirp of the new frame. A
descriptor names the set recorded for the chirp that it reads, so a chirp is
always despread with the codes it was transmitted with.

A set is free when no waiting or dispatching round names it, the last chirp
recorded does not name it (its round is not requested yet), and 3 × 288 + 64 =
928 cycles have passed since the last descriptor that named it. The 928 cycles
cover the 863 cycles to the end of that target's second pass and the engine
latency. At the nominal chirp period a set is therefore free at strobe n when the
last round that named it started at strobe n-2 or earlier. With a new commit
every frame of one chirp, a commit is taken at every second frame.

Clocks, resets and test
=======================

- ``clk`` and ``hclk`` are asynchronous. ``top_cdc`` synchronizes its request
  and acknowledge, and STATUS bits 1 to 6 for the interrupt, with
  ``cdm_sync2``. Every other ``hclk`` signal stays in the AHB slave, which also
  holds IRQ_EN.
- ``rst_n`` is synchronized once, in ``top_reset``, and the synchronized reset
  is one timed net to the four partitions' ``rst_n`` and every top ``clk``
  register, with the same number of register stages on every path. All ``clk``
  logic therefore leaves reset on one edge, and the partitions do not
  synchronize it again.
- ``hresetn`` is synchronized on ``hclk`` for the AHB slave and the ``hclk``
  side of ``top_cdc``. The ``hclk`` side's view of the core reset is a
  ``cdm_sync2`` of ``rst_n`` as data, reset to ready by the fabric reset, so it
  asserts and releases only at ``hclk`` edges.
- Every register has an asynchronous reset, except the data registers of the
  crossing (address, write data and write flag on the ``hclk`` side, read data
  on the ``clk`` side). Those load only while the handshake is idle in both
  domains, so a reset of either domain in the middle of a transfer cannot change
  what they hold: a register write completes intact or not at all.
- Every clock gate is a ``cdm_clkgate`` with its test enable on ``scan_en``. The
  target table and the configuration registers are gated.
- Full scan uses sg13g2_sdfrbpq cells. Chains never mix ``clk`` and ``hclk``.
  ``test_mode`` passes every reset synchronizer's input straight through, so the
  tester controls the resets. Capture pulses one clock domain at a time, so no
  capture path crosses domains and capture is not a timing mode.

The reset lengths, the outcome of each reset alone and the first cycle in which
each port accepts a transfer are given in the interface document, section
Resets.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 15 25 38 8 14

   * - Level
     - Instances
     - Macro
     - Count
     - Area (mm²)
   * - ``cdm_rx``
     - cube banks 0 and 1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2 × 4
     - 0.150 each
   * - ``cdm_rx``
     - window SRAM, one per lane
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2 × 4
     - 0.049 each
   * - ``cdm_top``
     - packer banks 0 and 1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2
     - 0.150 each

That is 18 SRAMs. The wrappers tie A_DLY to 1 and the BIST inputs off. Reads
take one cycle.

Read budget
-----------

A 512x64 read is the longest path in the design. We derive its margin at the
slow corner (1.08 V, 125 °C).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - 512x64 (ns)
     - 256x32 (ns)
   * - Period less setup uncertainty, 7.692 - 0.25
     - 7.442
     - 7.442
   * - Read, clock to data, from the macro's timing tables
     - 6.42 to 6.73
     - 5.13 to 5.44
   * - Read with 5% late derate
     - 6.74 to 7.07
     - 5.39 to 5.71
   * - Setup of the capturing scan flip-flop
     - 0.30
     - 0.30
   * - Margin
     - 0.40 to 0.07
     - 1.75 to 1.43

At the nominal read of 6.50 ns the 512x64 margin is 0.32 ns. Every nanosecond of
clock path that the macro and its capture flip-flop do not share costs another
0.1 ns, and the read time grows with the clock slew at A_CLK. We therefore:

- drive each data output straight into one flip-flop placed at the pin, with no
  logic between
- hang the macro's clock pin and its capture flip-flops on one leaf branch
- cap the A_CLK slew in the constraints
- allow the macro to be clocked early by a measured amount, taken from the
  margin of the paths into the macro

The 256x32 leaves about 1.4 ns, enough for one small stage of logic after the
read.

Floorplan and clocking
======================

The partition does not change in release 2.0. The top's layout figures in this
section (placement, utilization, routing and clock) are release 1.x's, those of
release 1.0's top without the ECO (run R13), until release 2.0's top is laid
out.

Outline
-------

The outline is an L: a box of about 1.6:1 whose lower-left corner is notched
around the range-FFT block. The top arm holds ``u_rx0``, ``u_rx1`` and the elbow,
where the top's logic and the packer SRAMs sit. The right arm holds ``u_rx2`` and
``u_rx3``. Spectra enter on the notch's inner edges, each beside its partition.
The output stream leaves on the right edge at the elbow. The AHB-Lite port,
strobes and ``clk`` are on the top edge at the elbow. The notch carries no shapes
of ours on any layer.

The L follows from the partition's abstract. The top's floorplan reads the
partition's size from its LEF and adds the channels, the margins and the elbow
derived below. The placement as built, as the top's floorplan check measured it
in run R13 (µm, lower-left corners):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Block
     - Lower-left corner
     - Size
   * - ``u_rx0``
     - (19.68, 1,969.38)
     - 1,875.36 × 937.44
   * - ``u_rx1``
     - (1,934.88, 1,969.38)
     - 1,875.36 × 937.44
   * - elbow (top logic and packer SRAMs)
     - (3,810.24, 1,931.58)
     - 945.60 × 1,013.04
   * - ``u_rx2``
     - (2,840.64, 994.14)
     - 1,875.36 × 937.44
   * - ``u_rx3``
     - (2,840.64, 18.90)
     - 1,875.36 × 937.44
   * - Bounding box
     - (0, 0)
     - 4,755.84 × 2,944.62
   * - Notch
     - (0, 0)
     - 2,820.96 × 1,931.58

The box is 14.004 mm² at 1.615:1 and the L covers 8.555 mm², exactly as the
outline's derivation gives them. The floorplan check fails a box outside 1.55:1
to 1.65:1. The first full pass, with the partition at 1.74:1, gave a box of
4,501.44 × 3,148.74 µm (1.430:1, run R12), which the check now fails.

The top of ``u_rx2`` is level with the notch's upper edge, and the elbow starts
at the right edge of ``u_rx1``. The route from ``u_rx0``'s far edge to the elbow
is therefore 3.79 mm, and the right arm is 1.93 mm tall, against 3.54 mm and
2.07 mm in the first pass. The packer SRAMs are placed at (3,921.12, 2,388.96)
MX and (3,921.12, 2,702.70) R0, so that their pin edges face each other across
the packer's channel, where the stream leaves on the right edge.

Channels between partitions are 40 µm. Margins along the outline are 40 µm on
the top edge, the right edge and the notch's upper edge, and 20 µm on the other
edges. Both snap down to the site and row grid, and the widths as built are in
the table of the section Partition size. All four instances are placed R0.
Mirroring is allowed where it shortens the top's routes, rotation never.

Partition size
--------------

The partition is sized from its synthesis, with every flip-flop counted as its
scan twin. Utilization is the standard-cell area over the core less the SRAMs
and their 8 µm keep-outs, as the layout checks count it, and it starts at 62%.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (µm²)
   * - 8,110 flip-flops as scan cells (8,059 sg13g2_sdfrbpq_1 at 63.50 µm² and
       51 sg13g2_sdfrbpq_2 at 72.58 µm²)
     - 515,480
   * - 29,119 other standard cells, 9.67 µm² on average
     - 281,555
   * - Standard cells
     - 797,035
   * - Standard cells at 62%
     - 1,285,540
   * - Two 512x64 and two 256x32 SRAMs (399,182 µm²) with their keep-outs
     - 448,565
   * - Core needed
     - 1,734,106
   * - Core as built, 1,865.76 × 929.88 µm
     - 1,734,933
   * - Partition as built, 1,875.36 × 937.44 µm (1.758 mm²)
     - 1,758,037

The standard cells fill 61.96% of the free core, and cells and SRAMs together
take 68.9% of the whole core. The die adds 4.80 µm at each side and 3.78 µm at
the top and bottom. The partition is drawn at 2.0:1, 3,907 sites by 248 rows.
The first full pass drew it at 1,748.64 × 1,005.48 µm (1.74:1) with about the
same area, which made the L's box only 1.43:1, so it was redrawn wider.

The requirements estimate a partition of about 1.3 mm². The difference is mostly
in the flip-flops. The reorder buffers and the FFT delay lines hold 4,442 of them,
and the other 3,668 (pipeline, control, configuration and queues) are scan cells
too. At 63.5 µm² a flip-flop is more than six times an average cell, so all
8,110 take 0.515 mm², against 0.282 mm² for the 29,119 other cells. The
section Sizing gives the cells of each unit.

The L follows from the partition's abstract. Channels and margins snap down to
the site and row grid. The elbow holds the top's standard cells with scan
flip-flops (about 0.43 mm²) at 70% beside the two packer SRAMs and their 10 µm
halos.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Size (µm)
     - Area (mm²)
   * - Partition
     - 1,875.36 × 937.44
     - 1.758
   * - Channels between partitions
     - 39.84 (x), 37.80 (y)
     -
   * - Margins, wide and narrow
     - 39.84 and 19.68 (x), 37.80 and 18.90 (y)
     -
   * - Elbow
     - 945.60 × 1,013.04
     - 0.958
   * - Bounding box
     - 4,755.84 × 2,944.62 (1.615:1)
     - 14.004
   * - Notch
     - 2,820.96 × 1,931.58
     - 5.449
   * - L
     -
     - 8.555

The L is about 8.56 mm², against the 7 mm² reserved and the 6.3 mm² that the
requirements estimate, so the block needs about 1.56 mm² more than the
reservation. The box, notch and L figures come from the outline's derivation for
the redrawn partition, and the top's floorplan check measured the same on the
routed top (run R13).

Elbow
-----

The elbow is as tall as the top arm, 937.44 + 2 × 37.80 = 1,013.04 µm. Its
width is the larger of a width by area and a width by fit, rounded up to the
site grid.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Figure
   * - Top standard cells with scan flip-flops, from the first synthesis
     - 432,500 µm²
   * - The same at 70% utilization
     - 617,857 µm²
   * - Two packer SRAMs with their 10 µm halos, 2 × 804.48 × 211.34 µm
     - 340,038 µm²
   * - Width by area, 957,895 µm² over 1,013.04 µm
     - 945.56 µm
   * - Width by fit: 100 µm of logic beside ``u_rx1``, an SRAM with its halos
       (804.48 µm) and the right margin (39.84 µm)
     - 944.32 µm
   * - Elbow as built
     - 945.60 × 1,013.04 µm (0.958 mm²)

The strip of logic beside ``u_rx1`` keeps the elbow's logic above and below the
SRAMs joined. In the first pass the taller top arm (1,081.08 µm) made the fit
decide, at 944.64 µm. Now the area decides, and the elbow is 6% smaller.

The derivation puts the top's cells at 70.0% of the area beside the SRAMs
(76.5% of the elbow with them). The floorplan check of run R13 measured 71.6%
(449,539 of 627,626 µm² of free rows in the elbow) against its limit of 75%,
since repair adds buffers to the synthesized cells.

Top placement
-------------

The top's logic belongs in the elbow, near the top's pins, the packer SRAMs and
the ends of the partitions' buses. Two measures keep it there:

- Soft placement blockages cover both arms, the top arm left of the elbow and
  the right arm below it. Global placement then stays in the elbow, while
  repeaters and legalization may still use the rows of the margins and
  channels.
- After global placement, every top cell still left in an arm is moved to the
  nearest point of the elbow before the scan chains are stitched. Port buffers
  stay beside their ports. In run R13 this moved 22 cells, most of them
  response registers drawn toward the partitions' pins. Their clock leaves had
  run along the top margin and reached them up to 0.4 ns after the rest of the
  top.

Without them, the first layout of the redrawn top (run R13) spread about 1,000
of the top's cells along the margins, up to 3.7 mm from the elbow. The nets back
to them took the tracks of the partitions' buses, and global routing overflowed
by 7,787 tracks. The placement density of 0.80 serves the same end.

Channels and margins
--------------------

Each partition has 147 ports. About 112 nets run between a far instance and the
elbow, counting the eight scan links that some instances route to a neighbour
instead:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Group
     - Nets
   * - Response (``rsp_valid``, ``rsp_kind``, ``rsp_tag``, ``rsp_data``)
     - 44
   * - Command (``cmd_*``)
     - 43
   * - Scan in and out
     - 16
   * - Status (``st_error``)
     - 4
   * - Strobes, ``scan_en``, ``test_mode``, ``rst_n``
     - 5
   * - Total
     - 112

The 34 spectra nets run only along the notch side. The redraw changed neither
the ports nor their sides, so these counts are those of the first pass.

Metal3 and Metal5 carry horizontal routes at a 0.42 µm pitch, Metal2 and Metal4
vertical ones at 0.48 µm, and TopMetal1 vertical ones at 2.28 µm (the kit's
technology LEF). Inside a partition's outline the top has only TopMetal1,
between the straps. We count the tracks of the two layers that run along a cut,
over the margin's width as built and before global routing's layer adjustments.
The top's own straps in the margins are on TopMetal1 and TopMetal2, so they take
none of these tracks. A 37.80 µm margin or channel therefore has 180 horizontal
tracks, the 39.84 µm right margin 166 vertical ones, and the narrow margins 82
vertical ones (19.68 µm) or 90 horizontal ones (18.90 µm).

The cut that decides the top arm is the top margin at the right edge of
``u_rx1``. Every one of ``u_rx1``'s nets leaves its top edge and passes that cut
horizontally on its way to the elbow, together with the part of ``u_rx0``'s nets
that runs above ``u_rx1``. An even split of ``u_rx0`` puts 56 + 112 = 168 nets
on its 180 tracks, or 157 after global routing's adjustments of Metal3 and
Metal5, so the cut is nearly full. With at most 40 of ``u_rx0``'s nets above
``u_rx1`` and at least 72 below it, the cut carries 152. No script imposes that
split, and the router chooses it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Cut
     - Nets
     - Tracks
   * - Top margin at the right edge of ``u_rx1`` (``u_rx0`` above and all of
       ``u_rx1``)
     - 168 at an even split, 152 with 40 of ``u_rx0``'s
     - 180
   * - Notch upper margin below ``u_rx1``, and the channel between the top arm
       and ``u_rx2`` (``u_rx0`` below)
     - up to 112
     - 180
   * - Right margin beside ``u_rx2`` (``u_rx3``)
     - 112
     - 166, plus TopMetal1 over ``u_rx2``
   * - Notch-side margin of the right arm (spectra)
     - 34 per instance
     - 82

``u_rx2``'s pins face the elbow's lower edge, so its own nets go straight up
into the elbow and do not add to the horizontal count of the channel. The
partition's abstract leaves TopMetal1 open between its supply straps, so the top
can route part of ``u_rx3``'s nets over ``u_rx2``. The first cut is the one that
the top's global routing must show without overflow. In run R13 the global
route ended 515 tracks over the adjusted capacity on 435 gcell edges, every one
of which still had free tracks, and the detailed router finished with no
violation. Its tightest spot lay on ``u_rx1``'s top edge between its pins and
the elbow, on the first cut, at 148% of what detailed routing can fill, and
one earlier build of R13 overflowed there by 599 tracks. This cut stays the
weak point of the top arm.

The track counts above are derived from the widths as built (section Partition
size) and the pitches. The plan's 40 µm margin would give 190 horizontal or 166
vertical tracks.

Inside the partition
--------------------

The partition keeps the plan's arrangement, placed for the 2:1 shape. Cube
banks and spectra pins are at the left, the window SRAMs along the top edge, and
the ports to the top on the top edge at the right end. Coordinates are from the
partition's lower-left corner, in µm.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - SRAM
     - Lower-left corner
     - Orientation
     - Pin edge faces
   * - cube bank 0 (512x64, 784.48 × 191.34)
     - (124.80, 3.78)
     - MX
     - the ingest channel above it
   * - cube bank 1 (512x64)
     - (124.80, 343.98)
     - R0
     - the ingest channel below it
   * - window SRAM of lane 0 (256x32, 416.64 × 118.78)
     - (4.80, 812.70)
     - R0
     - the logic band below it
   * - window SRAM of lane 1 (256x32)
     - (481.44, 812.70)
     - R0
     - the logic band below it

- The cube banks face each other across the ingest channel, 148.86 µm apart
  (150 µm asked, snapped to the row grid) and 132.86 µm between their 8 µm
  keep-outs.
- A gap of 120 µm at the left of the banks, 112 µm up to bank 0's keep-out,
  holds the ``sp_*`` pins and their registers beside the channel.
- The window SRAMs sit along the top edge from the left, 60 µm apart, with their
  tops 2.18 µm below the core's top edge.
- The logic band between cube bank 1 (top at 535.32) and the window SRAMs
  (bottom at 812.70) is 277.38 µm tall, 261.38 µm between the keep-outs. Right of
  the banks' keep-outs, from x = 917.28 to the core's edge at 1,870.56, the core
  is logic over its whole height.
- Every SRAM has its pins on one long edge, and that edge faces logic.
- Spectra pins are on the bottom edge at the left end (x = 46.08 to 109.44).
  Clock, command, response, status and strobes are on the top edge within 390 µm
  of the right end (x = 1,486.08 to 1,666.56), and the scan and test pins are
  just left of them (x = 1,305.60 to 1,338.24). These regions are set from the
  right edge, so the redraw moved the pins 126.72 µm to the right with it.
- The routed cells fill 66.9% of the free core, against the 62% it was sized
  at (run R13, stage check after the timing ECO).
- The partition routes on Metal1 to Metal5, with its grid on Metal5 and
  TopMetal1 and its supply pins on TopMetal1. Metal5 straps cross the SRAMs'
  Metal4 supply pins.

The band and channel figures are derived from the SRAM sizes, the 8 µm
keep-outs and the placement above, which the partition's macro script computes
from the core and snaps to the site and row grid.

Clock tree
----------

``clk`` enters on the top edge at the elbow. Insertion delay is at most 5.1 ns
and skew at most 0.7 ns over every register of all four partitions and the top,
measured from the flat timing.

The structure is a designed trunk ahead of the tree builder, as the plan's
section Top clock describes:

- From the clock port at the elbow a branch runs along each arm, with a tap
  beside each partition's clock pin, a tap for the elbow's registers, one for
  the clock gates and one for the packer banks. Near taps are delayed by delay
  cells to match far ones (``flow/cdm_top/clock_trunk.tcl``).
- The tree builder then builds the elbow's, the gates' and ``hclk``'s trees,
  bounded to 0.2 ns of skew, and the trees behind each clock gate.
- Each partition's tap is balanced against the partition's own tree latency
  from its timing view (a mean arrival of 1.933 ns at the slow corner and
  0.792 ns at the fast corner).
- The taps are trimmed after the tree on estimates and again in the timing ECO
  on extracted parasitics (``flow/cdm_top/clock_trim.tcl``). Delay cells ahead
  of each clock gate first bring its registers to the latest gate's, because
  the gated trees differ by up to 0.8 ns. Every tap then meets the latest
  group's mean within the trim's tolerance of 0.1 ns, about its shortest delay
  step.
- Each packer bank's clock is trimmed to lead the bank's capture flip-flops
  by 0.5 ns, because the 512x64 read leaves only about 0.3 ns. In run R29 the
  banks lead by 0.486 and 0.517 ns in flat timing with OCV, where the reads
  keep +0.509 ns of setup slack.

``CLOCK_TRUNK = 0`` in ``flow/cdm_top/config.mk`` leaves the whole tree to the
builder, bounded to 0.2 ns of skew, which release 1.x used (flat skew 0.657 ns
in run R13). Balanced on placement estimates alone, the trunk's taps came out
up to 0.7 ns apart after routing (run R10), which is why the trim exists.

Flat timing of run R29 (ns):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Part
     - Slow, range
     - Slow, mean
     - Fast, range
     - Fast, mean
   * - the top
     - 3.663 to 3.806
     - 3.720
     - 1.461 to 1.569
     - 1.528
   * - ``u_rx0``
     - 3.693 to 4.011
     - 3.822
     - 1.549 to 1.651
     - 1.591
   * - ``u_rx1``
     - 3.698 to 4.016
     - 3.828
     - 1.533 to 1.635
     - 1.575
   * - ``u_rx2``
     - 3.705 to 4.023
     - 3.835
     - 1.536 to 1.638
     - 1.578
   * - ``u_rx3``
     - 3.713 to 4.031
     - 3.842
     - 1.548 to 1.650
     - 1.590
   * - Insertion delay, skew
     - 4.031, 0.368
     -
     - 1.651, 0.190
     -

The skew at the slow corner is mostly the partitions' own trees, 0.318 ns from
the first to the last register of each. The partitions' means lie within
0.020 ns, and the top's registers are 0.102 to 0.122 ns earlier on average.

Power
-----

The partition's grid is on Metal5 and TopMetal1. The top owns a TopMetal2 grid
that joins every partition's TopMetal1 supply pins, fed at the ends of its
straps on the outline's left and right edges. Static IR drop adds across the
levels, so the 2.5% limit per rail is shared as 1.0% inside a partition and
1.5% in the top. The redrawn layout's figures come from its sign-off (section
Results).

Port budgets
============

Every partition port is registered at the pin on both sides, so every path
between a partition and the top is one cycle. The spectra and the strobes are
the exceptions: they pass from the top's pins to the partitions' registers
without a register in the top. One budget set serves all four placed contexts.
Its maximum delays come from the far instances (``u_rx0``, whose pins are 2.1
to 2.3 mm from the elbow, and ``u_rx3``, 1.0 mm below it) and its minimum
delays from the near ones (``u_rx1``, whose pins are 0.2 to 0.4 mm from the
elbow, and ``u_rx2``, whose pins face it). Budgets count from the mean clock
arrival.

We split each cycle of 7.442 ns (7.692 ns less 0.25 ns uncertainty) between the
levels. The plan's set gave the top 4.0 ns before an input pin and after an
output pin on every port, with minimum delays of 0.1 ns on inputs and 0.0 ns on
outputs, and kept 3.44 ns for the path inside the partition, which needs about
1.1 ns from a pin to the register beside it. The estimates behind it were a
clock-to-output of 0.45 ns, about 1.0 ns for 1.5 mm of buffered route and a
skew allowance of 0.7 ns.

Flat timing of the routed levels (run R06) showed that set to be too tight
for the far instances and for the strobes, which reach every instance from the
top's pin with its 3.5 ns input delay. It also showed that the top's own
registers are clocked about 0.1 ns before the partitions', so the spectra,
which come straight from the top's pins beside the notch, can arrive at a near
instance before its mean clock. We rebudgeted once, per port group:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Group
     - Maximum (ns)
     - Minimum (ns)
     - Reason
   * - ``cmd_*``, ``seq_*``
     - 6.0
     - 0.0
     - registered at the pin, so the partition keeps 1.4 ns
   * - ``sp_*``
     - 4.5
     - -0.4
     - from the top's pins, up to 0.17 ns ahead of the mean clock
   * - ``rst_n``
     - 4.9
     - 0.1
     - the partition's reset tree takes about 2.6 ns
   * - ``scan_in``
     - 5.5
     - 0.0
     - from the previous partition or the top's pins
   * - ``rsp_*``, ``st_error``, ``scan_out``
     - 5.5
     - -0.1
     - registered at the pin
   * - other inputs (``scan_en``, ``test_mode``)
     - 4.5
     - 0.1
     - held or unread
   * - every input in ``shift``
     - 13.0
     - 0.0 (``sp_*`` -0.4)
     - 10 ns at the top's pins plus the route to the far instances
   * - every output in ``shift``
     - 10.0
     - -0.1
     -

A larger maximum or a smaller minimum asks more of the partition, which
closes against the whole set.

The top's layout is held to the set by constraint. Its placement, tree and
repairs time each partition through a budget model, the partition's timing view
with every port check and clock-to-output arc replaced by the func budget of
its group. The model counts the budgets from the mean clock arrival at the
partition's registers, 1.933 ns at the slow corner and 0.792 ns at the fast
corner in run R13. A top route into a partition that takes more than its budget
is then a violation in the top's own repair, whatever the partition's real
paths would allow. The real timing views and flat timing judge the result, and
flat timing holds every group at every instance to the set.

The top's setup repair aims 0.6 ns past zero. That is the 90th percentile of the
error between the estimate and extraction at the top's near-critical endpoints
in run R13, where the estimate read better than extraction by 0.06 ns in the
median after the tree and 0.15 ns at global route, and by 1.07 ns at the 99th
percentile. The timing ECO mends the few endpoints beyond that, mostly long
crossings and far scan inputs. In run R13 it took the worst setup slack from
-0.112 to +0.164 ns in one round. Before the budget models the top saw the
partitions' real paths, and its repair kept 1.2 ns in hand so that its routes
could not drift past the budgets (runs R09 to R12).

The table of each group's figures before and after the rebudget, and on the
redrawn layout, is in the Surdo-CDM integration notes, section Port budgets.

Sizing
======

The requirements estimate 29,000 cells per partition and 20,000 at the top. At
LANES = 2, the only setting that gives 16 targets per chirp per partition, the
design synthesizes to 37,229 cells per partition and 26,478 at the top after the
two area recoveries of run R02 (three real products per complex multiply, and
result queues of two words per lane). The estimates are therefore corrected to
the design, and the design is neither padded nor cut to meet them.

The top's figures in this section are release 1.x's, those of release 1.0's top
without the ECO (run R13). Release 2.0 changes the estimator, and the top's size
plan is corrected once, at the first synthesis of the new estimator, with the
estimator's cells beside release 1.0's. Until then the plan and band below
stay. ECO 1's layout gives an estimate of the change: its halved steps took
1,096 cells, its new flip-flops 308 and Psum's own adder 481 (run R21, counted
in run R23). That is about 1,900 cells before repair, about 300 of them
flip-flops (256 in the previous-word register and the registered steps), and a
top of about 28,400 cells, inside the present band. The ECO's copied fan-in,
clock leaf copies and buffers do not recur in a synthesized top.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cells
     - ``cdm_rx``
     - ``cdm_top``
   * - Requirements' estimate
     - 29,000
     - 20,000
   * - Corrected plan
     - 37,200
     - 26,400
   * - Band held by the size report (±10%)
     - 33,480 to 40,920
     - 23,760 to 29,040
   * - Flat synthesis, as built (run R13)
     - 37,229 (100.1%)
     - 26,478 (100.3%)
   * - Flip-flops
     - 8,110
     - 3,444
   * - Units kept, optimized across their borders
     - 37,751
     - 26,548
   * - Units built alone
     - 39,474
     - 26,724

Cells are standard cells, without the SRAMs and partitions. The flat synthesis
is the flow's netlist, and the plan holds its count. The size report in CI
fails a level whose flat count is more than 10% above or below its corrected
plan. The locked cell limits of 58,000 and 40,000 stay as a ceiling.

The per-unit figures come from two synthesis runs that keep every RTL instance
as a unit (``make size-units``). In the first the logic is still optimized
across the unit borders and then grouped into the units, so it holds exactly
the flat netlist's cells plus cells at the borders (522 buffers in the
partition, and 70 at the top). In the second each unit is built alone, and the
optimization lost at the borders costs 6.0% in the partition and 0.9% at the
top. The top's count also depends on the partition's timing view. It was 26,415
against the view of the first partition outline and is 26,478 against the
redrawn one's views, which carry the sign-off's corner capacitance (run R13).

Partition units
---------------

Both lanes are counted together. Cells and area are those of the run optimized
across the borders, the area with every flip-flop as its scan twin.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 12 12 14

   * - Unit
     - Instances
     - Cells
     - Built alone
     - Flip-flops
     - Area (µm²)
   * - Complex multipliers (W32 twiddle and rotator)
     - 4
     - 14,741
     - 14,444
     - 504
     - 167,472
   * - FFT butterflies with their delay lines
     - 10
     - 6,259
     - 6,550
     - 2,394
     - 190,172
   * - FFT twiddle8, twiddle32 and engine control
     - 2
     - 3,124
     - 3,624
     - 430
     - 53,273
   * - Reorder buffers
     - 2
     - 2,480
     - 4,325
     - 2,048
     - 134,752
   * - Rotator phase, tables and slopes
     - 2
     - 1,782
     - 2,159
     - 370
     - 37,091
   * - Fetch, scheduler, bin selector, despreader and tag queue
     - 10
     - 3,766
     - 4,563
     - 1,320
     - 107,140
   * - Rest of each lane (window SRAM access, descriptors)
     - 2
     - 3,708
     - 1,486
     - 170
     - 45,471
   * - Ingest, cube, port and configuration
     - 4
     - 1,666
     - 2,270
     - 874
     - 63,677
   * - Partition top level
     - 1
     - 225
     - 53
     - 0
     - 1,776
   * - Total
     -
     - 37,751
     - 39,474
     - 8,110
     - 800,824

The partition is 8,229 cells over the estimate. The units that make it large
are its arithmetic and its storage in flip-flops:

- The four complex multipliers are 14,741 cells, 39% of the partition. Each
  takes three real 16 × 16 products (17 × 16 for the shared one) with Q14
  scaling, saturation and pipeline registers to fit the period, about 3,700
  cells. Run R02 had already cut them from four products each.
- The reorder buffers (32 samples of 32 bits) and the FFT's single-delay
  feedback lines (16, 8, 4, 2 and 1 samples) are held in flip-flops, 2,221 per
  lane. As scan cells they take 0.325 mm² with their logic, a quarter of the
  partition's cell and SRAM area. The butterflies and reorder buffers are 8,739
  cells.

The other units together are 14,271 cells.

Top units
---------

The top's cells and area are counted as the partition's, and the four partitions
and two packer SRAMs are left out.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 12 12 14

   * - Unit
     - Instances
     - Cells
     - Built alone
     - Flip-flops
     - Area (µm²)
   * - Estimator bin powers (eight squarers)
     - 1
     - 6,974
     - 7,101
     - 541
     - 96,050
   * - Estimator normalization
     - 1
     - 5,396
     - 4,991
     - 278
     - 65,477
   * - Estimator sums and loop filter
     - 1
     - 2,597
     - 2,606
     - 272
     - 38,653
   * - Packer with its stream stage
     - 1
     - 3,635
     - 3,667
     - 674
     - 70,134
   * - Target table
     - 1
     - 2,750
     - 4,257
     - 672
     - 60,170
   * - Registers
     - 1
     - 1,487
     - 2,053
     - 457
     - 38,588
   * - AHB-Lite slave and clock crossings
     - 2
     - 1,601
     - 480
     - 138
     - 22,717
   * - Sequencer, command, response and resets
     - 4
     - 1,353
     - 1,432
     - 412
     - 35,112
   * - Top level
     - 1
     - 755
     - 137
     - 0
     - 6,035
   * - Total
     -
     - 26,548
     - 26,724
     - 3,444
     - 432,936

In release 1.x the top is 6,478 cells over the estimate, and the estimator
alone is 14,967 cells, 57% of the top. Its bin powers square the I and Q parts
of the four receivers' bins, eight 16-bit squares per peak word, each built
from three 8 × 8 products and summed in three register stages. In release 2.0
the same squarers take the halved steps instead. Its normalization finds the
leading one of the 37-bit power sum, shifts the 38-bit discriminator sum and
multiplies it by a 16-bit reciprocal in two 8-bit halves.

Where the two cell columns differ much (the reorder buffers against the rest of
each lane, the target table, the registers and the clock crossings), logic that
the optimization merges across a border is counted on one side of it in the
first run and in both units when they are built alone. Only the totals of the
two runs compare directly.

Lanes
-----

``LANES`` sets the partition's size, planned 2 and accepted 1 to 3. At LANES = 1
the partition finishes 8 targets per chirp. At LANES = 3 the lane offset is 96
cycles, a multiple of the 32-cycle transform, so two lanes present their
first-pass peaks in the same cycles: lane L's transmitter 3 and lane L+1's
transmitter 0 meet. The response bus carries one word per cycle, and a burst of
peaks that waits its four cycles would make the loop 18 cycles, past the limit
of 16, so LANES = 3 needs a second peak path or a different offset before it
can be used.

Results
=======

The figures below come from the runs recorded in ``runs/`` and from the top-level
testbench ("bench"). Run R13 is the redrawn layout of both levels with its flat
timing. The whole sign-off of the partition (run R14) and of the top (run R15)
gives the figures that only it measures. Figures that rest on the kit's SRAM
Liberty are as good as that model.

Release 2.0's work changes the top's estimator and mends four faults of the
top; the partition is release 1.0's, so its figures stand. Its top is laid out
and signed off in run R29, whose figures the rows give beside release 1.x's
(release 1.0's top without the ECO). The bench figures are release 2.0's, from
``make sim`` on its RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Figure
     - Target
     - Measured
     - Run
   * - Cells per partition
     - 37,200 ± 10% (estimate 29,000)
     - 37,229 (8,110 flip-flops)
     - R13
   * - Cells in the top
     - 26,400 ± 10% (estimate 20,000); 28,470 ± 10% from release 2.0, the
       plan corrected once by the 2,069 cells that the new estimator added at
       its first synthesis
     - 26,478 (3,444 flip-flops); 28,916 in release 2.0's work
     - R13, R29
   * - Partition area
     - about 1.3 mm² (estimate), at most 1.77 mm² (goal)
     - 1.758 mm² (1,875.36 × 937.44 µm, 2.0:1), over the estimate, inside
       the goal
     - R15
   * - Partition utilization at the start
     - 62%
     - 61.96% from synthesis, 66.9% routed
     - R13
   * - Bounding box
     - about 1.6:1
     - 1.615:1 (4,755.84 × 2,944.62 µm, 14.004 mm²)
     - R13
   * - L outline
     - 6.3 mm², 7 mm² reserved; corrected plan about 8.56 mm²
     - 8.555 mm², over the reservation (integration notes, section Outline
       and reservation)
     - R13
   * - Elbow utilization
     - 75% or less (floorplan check); at most 80% from release 2.0
     - 71.6%; 78.8% in release 2.0's work
     - R13, R29
   * - Worst setup slack, slow corner
     - 0 ns or more
     - sign-off +0.293 ns (partition) and +0.101 ns (top); flat +0.164 ns;
       stage checks after the timing ECO +0.194 ns and +0.164 ns. Release
       2.0's work: top +0.223 ns, flat +0.141 ns
     - R15, R13, R29
   * - Worst hold slack, fast corner
     - 0 ns or more
     - sign-off +0.073 ns (partition) and +0.101 ns (top); flat +0.071 ns;
       stage checks +0.066 ns and +0.105 ns. Release 2.0's work: top
       +0.122 ns, flat +0.071 ns
     - R15, R13, R29
   * - Partition ports, flat, all four instances
     - inside the budget set
     - every group inside. Closest: ``u_rx0`` ``scan_in`` 5.123 ns against
       5.5 ns, and ``u_rx0`` strobes 5.531 ns against 6.0 ns
     - R13
   * - 512x64 read path slack, slow corner
     - 0 ns or more
     - +0.533 ns at a packer bank, +0.831 ns at a cube bank (flat)
     - R13
   * - Clock insertion delay and skew
     - 5.1 ns and 0.7 ns
     - 4.153 ns and 0.657 ns over all four instances and the top (flat, slow
       corner), 1.648 ns and 0.216 ns at the fast corner; release 2.0's work
       4.031 ns and 0.368 ns, 1.651 ns and 0.190 ns
     - R13, R29
   * - Correction loop
     - 16 cycles
     - 14 cycles in every run (13 in release 1.0, 15 with ECO 1)
     - bench, 12 of 12 runs
   * - Cycles per target per lane
     - 288
     - 288
     - bench, workload
   * - Static IR drop, partition and top
     - 1.0% and 1.5%
     - 0.220% and 0.439%, 0.66% together, the top fed at its 137 feed points;
       release 2.0's work: top 0.443%, 0.66% together
     - R15, R29

In release 1.0 both levels gave SIGNOFF PASS in one ``make signoff`` from a
clean checkout (run R15), with the locked goals on ``die_area_um2`` met (1.758 mm² against
1.77 mm², and a box of 14.004 mm² against 14.1 mm²).

We build LANES = 2. The first synthesis gave 43,200 cells per partition, cut to
37,220 in run R02 (37,229 in the final build). LANES = 1 would come nearer the
estimate of 29,000 cells but finishes only 8 targets per chirp per partition,
against the 16 that the specification requires, so we keep 2 lanes and the size
plan is corrected to the design (section Sizing). The area stays above the
estimate and the reservation.

ECO 1
=====

From release 1.1 on, release 1.x carried the early-late discriminator as ECO 1,
an ECO of release 1.0's routed top. Release 1.0's RTL, model, testbench and
scripts stayed as they were, so that make still rebuilt release 1.0. Patches in
``eco/`` changed ``top_estimator``, added ``top_estimator_step`` and changed the
model, the testbench and the cases in a copy of the sources. A scripted stage
then replaced the estimator's logic in the routed database, placed the new
cells in free rows of the elbow without moving any other cell, hung the new
flip-flops on leaf nets of the existing clock tree, routed incrementally and
repaired timing. The ECO had its own sign-off configuration, ``cdm_top_eco1``.
Release 2.0 has none of these, and release 1.x is built from its own release
commit (Surdo-CDM releases).

The ECO's arithmetic, widths, scale, gains and input stage are those of the
sections Estimator and loop filter and Estimator pipeline. One thing differed.
The ECO could not change the scale, which read Psum one cycle ahead of Dsum and
so missed A of transmitter 3, and the update waited one more cycle for it
instead. The ECO's estimator took 10 cycles and its loop 15 at s = 0, and
stations (s = 1) would have made 17, over the limit. Handing the scale Psum's
next value closes the same gap in 14 cycles, but in the ECO it put the
accumulator's adder in front of the leading-one search and made the scale's
first stage part of the ECO (run R18).

Expected figures
----------------

The first plan expected about 800 to 1,200 cells added to a top of 26,478 (the
previous-word register, eight 16-bit subtractors and the accumulators' new
selection), at most 2,000, and about 300 new flip-flops. That estimate left out
three things that the layouts of runs R18, R20 and R21 measured. The library
has no full adder, so each halved step built for area takes 137 cells. Psum
needs an adder of its own, because release 1.0's synthesis shares one adder
between Dsum and Psum, which the early-late ratio adds to in the same cycle.
The new flip-flops need their own clock, reset and scan-enable buffers. The
three layouts added 3,055, 2,869 and 2,876 cells, and the cuts weighed in run
R23 reach about 2,400 at best. Release 1.4 therefore corrected the ECO's size
plan to the measured design, as the levels' plans were in release 1.0, with
neither a cut of the function nor padding. The breakdown is that of run R21 (run t, release
1.1's layout, unchanged since), counted from its stage logs in run R23.

.. list-table:: Corrected size plan of ECO 1
   :header-rows: 1
   :widths: 62 14 24

   * - Part
     - Cells
     - Run
   * - Halved steps, eight copies of 137 cells built for area
     - 1,096
     - R21, R23
   * - New flip-flops (previous words, steps, valid bits, tags)
     - 308
     - R21, R23
   * - Copied fan-in of the changed registers, Psum's own adder
       (``power_total``) 481 of it
     - 629
     - R21, R23
   * - Copies of gates that the estimator shares with the packer
     - 191
     - R23
   * - Clock leaf buffer copies
     - 64
     - R21, R23
   * - Reset fan-out buffers of the new flip-flops
     - 81
     - R23
   * - Scan-enable buffers
     - 67
     - R21, R23
   * - Timing repair (fan-out buffers 81, hold buffers 136, rebuffering 85,
       input taps 40)
     - 342
     - R23
   * - Inverters and small cones
     - 98
     - R23
   * - Total
     - 2,876
     - R21
   * - Ceiling, the plan plus 10%
     - 3,163
     -

Layout figures
--------------

The ECO's layout (run R21, run t, the stages of commit f1ba5a7) added 2,876
cells by the sign-off's count and removed 239: the step copies 1,096, the
copied fan-in of the changed registers 629 (the ``power_total`` cone 481 of
them), the new flip-flops 308, copies of gates that the estimator shares with
other logic 189, inverters 27, copied clock leaf buffers 64 (two of them
merged into a third after routing), buffers beside release drivers for the
input stage 40, scan-enable buffers of the ECO's own 67 and repair buffers
(195 at placement, 225 at global route, a few in the rounds after routing).
107 cells changed size, release cells among them each in its own place. The
top then had about 29,100 cells (26,478 + 2,876 - 239), 0.3% over its plan of
26,400 corrected by the ECO's size plan (29,037). Against the first estimate
it was 2.5% over the plan corrected by 2,000 and 5.5% over it corrected by
1,200.

Elbow utilization was 76.0% before the ECO and 82.7% after its repair at
global route. The tightest global-route gcell was 148% in the release, 156%
after the ECO's incremental global route and 144% after its repair there. The
loop was 15 cycles. Flat timing of the ECO's top was clean in setup and hold
in all four contexts. Its clock skew at the slow corner was 0.704 ns against
the specification's 0.7 ns (design review, E4), with insertion 4.228 ns, in
release 1.1 (run R21), and 0.691 ns with insertion 4.215 ns in release 1.2,
whose clock step feeds the last copied leaf buffer on the packer's parent
from another branch (run R23).
