Barnaul-FBC specification
=========================

Barnaul-FBC removes the repeater's own transmit signal from the receive stream of three T-DMB Mode I
ensembles. The repeater retransmits on the frequency it receives, so a delayed and filtered copy of its
output leaks back into the receive antenna. The block estimates that leakage with a 60-tap complex FIR
per ensemble, driven by the transmit path's reference signal, and subtracts it. A refresh engine
measures the residual leakage in the phase reference symbol of each ensemble in turn and steps the
taps toward the loop's response. A monitor measures the output power at the start of each null symbol,
where only the repeater's own delayed signal arrives, and raises an alarm to the gain controller.

The block is one flat level in IHP SG13G2 with one 120 MHz clock (``clk``, 8.333 ns). The ports,
registers, control words and status words are in the Barnaul-FBC interface description. This document
gives the function, the arithmetic and every rule that verification needs.

Streams and indices
-------------------

The three links carry words of the same format: ``valid``, ``tag[1:0]``, ``type[1:0]``, ``i[11:0]``,
``q[11:0]``, with one word per cycle at most.

.. list-table::
   :header-rows: 1

   * - type
     - meaning
   * - 0
     - sample
   * - 1
     - frame mark: the first sample of a frame, which is the first sample of the null symbol
   * - 2
     - control word (configuration on the receive link, status on the output link)
   * - 3
     - reserved; such words are dropped

Tags 0 to 2 name the ensemble. Each ensemble runs at 2.048 Msps, so the three together give one receive
word every 19.53 cycles on average and one sample of one ensemble every 58.6 cycles.

Receive and output samples of ensemble e share one index n, counted from 0 at the first receive sample
of e after the ensemble is enabled. Samples of a disabled ensemble leave uncancelled and are not counted.
A reference sample takes the index of the output sample that it carries. When a frame mark of e returns
on ``ref_*``, its index is set to the index of the latest frame mark of e that has left on ``out_*``
since the ensemble was enabled. Before that first alignment, every reference sample of e is dropped and
the reference is taken as 0. A frame mark of e on ``ref_*`` that arrives before any frame mark of e has
left on the output since the enable is ignored, so that a mark that was in flight at the enable cannot
align the count to a stale index. After the alignment each reference sample of e increments the index.
A later reference mark whose index differs from the latest output mark's realigns the count and sends a
realignment status word. A realignment restarts the history as the first alignment does: the reference
of e is taken as 0 below the realigning mark's index, and the outputs of e that need a reference sample
below that index are not defined at sample level.

The reference sample of index m is written to word ``170 e + (m mod 170)`` of the history. The
reference of ensemble e is taken as 0 for every index below the index of its first aligned sample, so
indices below zero, and indices that were never written since the latest alignment or realignment,
read as 0.

With this indexing the loop delay D_e is the whole repeater loop, counted from a receive sample to the
output sample whose reference copy the FIR weights with its first tap. The same D_e places the FIR and the
refresh window.

Reference lead limit
~~~~~~~~~~~~~~~~~~~~

Each history region holds 170 samples, and a group of ensemble e needs D_e + 59 + L samples behind its
newest one (L is the lane count). The reference of e may therefore lead its receive link by at most
``170 - (D_e + 59 + L)`` samples, which is 11 samples at D_e = 96 with four lanes. A reference sample
that would overwrite a sample that a pending group still needs increments the ensemble's overrun counter,
and the outputs of that ensemble are then not defined until its reference falls back inside the limit.
The transmit path returns its output after a latency T_e of zero or more samples, so in normal
operation the reference lags and this limit is never reached.

Cancellation
------------

Estimate and output
~~~~~~~~~~~~~~~~~~~

For output sample n of ensemble e, with taps h_e and reference x_e,

``y[n] = sum over k = 0..59 of h_e[k] * x_e[n - D_e - k]``

in complex arithmetic: ``y_i = sum(h_i x_i - h_q x_q)`` and ``y_q = sum(h_i x_q + h_q x_i)``, exact, with
12-bit signed reference parts and 16-bit signed tap parts. The output is

``out = sat12(round_half_up((rx * 2^E - y) / 2^E))``

with E the ensemble's exponent (0 to 15) and sat12 saturation to the signed 12-bit range
[-2048, 2047], in each of i and q. The block computes it as

``r = (y + 2^(E-1) - 1) >> E`` for E >= 1, ``r = y`` for E = 0 (arithmetic shift, that is floor),

``out = sat12(rx - clamp13(r))``

where clamp13 limits r to [-4096, 4095]. The two forms are equal for every input. The first equality is
``round_half_up((rx 2^E - y) / 2^E) = rx - round_half_down(y / 2^E)``. The clamp changes nothing because
``|rx| < 2048``, so any r outside [-4096, 4095] saturates the output in either form. Note that
``rx - round_half_up(y / 2^E)`` is a different rule and differs at exact halves, for example E = 1, rx = 3,
y = 1 gives 3, not 2.

The exponent, the loop delay and the taps of an ensemble can only change while it is disabled (see the
interface description), so every estimate of an enabled ensemble uses one set of them, except across a
bank flip.

Latency
~~~~~~~

A receive word is captured at a rising edge c and its cancelled sample is launched on ``out_*`` at edge
c + 2. The path has three register stages: the port register, from which the estimate is looked up,
the register that holds the sample with its estimate, and the output register, ahead of which the
subtraction and saturation run. The requirement is at most four cycles.

FIR engine
~~~~~~~~~~

L lanes compute one group at a time. A group of ensemble e is L consecutive outputs, group g covering
n = gL to gL + L - 1. Taps are broadcast from k = 59 down to 0, one a cycle, to every lane, and one
reference sample a cycle enters the sample chain and passes lane to lane, so lane j accumulates output
gL + j. A group reads 59 + L reference samples, oldest first, and occupies the engine for 60 + L cycles
when it does not stall. Four lanes give 16 engine cycles an output, against the 19.53 that the three
ensembles need together.

Each lane is a complex multiply-accumulate of a 12-bit reference by a 16-bit tap, with two multiply
stages and one accumulate stage. At the end of a group each lane's 35-bit result is rounded to r as
above, clamped to 13 bits, and written to the estimate buffer. The buffer holds two groups of L
estimates per ensemble.

A receive sample n of an enabled ensemble is cancelled with r[n] if the estimate of its group is in the
buffer when the sample reaches the subtract stage. Otherwise it leaves uncancelled (``sat12(rx)``) and
the underrun counter of its ensemble increments. Once the last sample of a group has passed, its buffer
slot is free for group g + 2.

Scheduler
~~~~~~~~~

A group g of ensemble e is eligible when all of these hold:

- e is enabled;
- its buffer slot is free, which means that sample (g - 1) L of e has been received;
- its first sample has not been received yet (a group whose first output has already left is skipped,
  and the scheduler moves on to the next group of e);
- the reference of e is aligned;
- sample (g - 1) L of e was taken at or after the edge that took the reference mark of the first
  alignment since the enable;
- the second-newest reference sample that it needs, ``x[gL + L - 2 - D_e]``, is present, or lies below the
  first aligned index and reads as 0.

The group that satisfies the second and third conditions is the candidate of e, and there is exactly
one. The fifth condition skips the candidate at the first alignment after an enable. That group is
already behind, because its slot was freed before the reference could be used. If it ran, the next
group of e would become eligible when its first sample arrived, with a deadline only L periods later,
and a waiting group of another ensemble could then have three groups ahead of it instead of two
(section Deadline and the smallest loop delay). The first group that e may start therefore has its
slot freed at the alignment or after it. In the RTL a flag per ensemble is held while the reference is not
aligned and cleared at the first edge at which the candidate moves on with the reference aligned. A
realignment does not set it.

Among eligible groups the scheduler starts the one with the earliest deadline, which is the one whose
first output index lies the fewest samples ahead of its ensemble's receive count. A tie goes to the
lowest ensemble. A group starts in the cycle after the previous group's last tap read, so back-to-back
groups take 60 + L cycles each.

The newest sample of a group is needed only in the group's last chain cycle, so a group can start up
to one sample period before it arrives. The advance enable is then low in each cycle in which the next
reference sample is missing, and the engine stalls. A group that has stalled for a total of 59 cycles
(one ensemble sample period) waiting for reference samples is abandoned, so that one silent reference
link cannot stop the other ensembles, and its outputs count as underruns. A group of an ensemble that is
disabled is abandoned at once.

Until its reference is aligned, an enabled ensemble gets no groups, and its samples leave uncancelled
without counting as underruns. Every estimate before the alignment would be 0 (r = 0 for every E), so
the output words are the same as if they had been cancelled. The samples of the skipped candidate, and
those of any earlier group whose first sample arrives after the alignment, leave uncancelled and count
as underruns. Their words are again those of a zero estimate.

With this rule the outputs are bit-exact at sample level whenever no underrun occurs. The outputs of
an ensemble whose reference stops after sample M are cancelled for every group with
``gL + L - 1 - D_e <= M``, and uncancelled, counted as underruns, for the later groups.

Advance enable and stalls
~~~~~~~~~~~~~~~~~~~~~~~~~

The advance enable for cycle c is low unless the reference sample that the history's read port reads
at edge c + 2 was written at or before edge c + 1, so a sample counts as present from the cycle after
its write and the two ports never meet on one address. Nothing else lowers it. It is registered, and
each lane, the sample window, the tap read path and the tap write arbitration have their own copy,
which synthesis keeps.

A stall travels down the engine's pipeline as a bubble. The read enables of the history and of the tap
bank are low at the stalled edge, so the macros' outputs keep the last word read. The capture
registers at the macro pins take a word at every edge, so after a stall they hold a repeated word for
one cycle, and that cycle is marked invalid. Every register behind them that keeps state (the sample
chain, the accumulators and the group counters) holds in the invalid cycle. No word read before the
stall is lost, and no multiplexer sits in front of a capture register. Because the capture register
takes the last tap word at the edge after its read, whatever the engine does in that cycle, a tap bank
can be given to another user from the cycle after the group's last tap read.

A write with the read enable low leaves the macro's output unchanged. A configuration tap word can
therefore be written in a stalled cycle of a group on its bank, or in steps 0 to L - 1 of a group,
which read no tap. A group reads its bank in at most 60 consecutive cycles, so a tap word waits at most
60 cycles for its bank.

Deadline and the smallest loop delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reference sample m of e arrives about T_e sample periods after output sample m, plus up to one
period of phase between the links. The estimate of group g must be complete when receive sample gL
arrives, which is ``D_e - T_e - L + 1`` periods after the arrival of its newest reference sample
``x[gL + L - 1 - D_e]``, less the phase. The group becomes eligible one period earlier, when its
second-newest sample arrives. Its deadline window, from eligibility to receive sample gL, is therefore
``(D_e - T_e - L + 2 - 1) * 58.6`` cycles, the last period being lost to link phase.

The worst case has one group of another ensemble just started and one more with an earlier deadline
waiting. The group then finishes ``2 (60 + L) + (60 + L) + 8`` cycles after it became eligible, with 8
cycles of pipeline and rounding. This holds because each other ensemble puts at most one group into
the window:

- Consecutive groups of one ensemble have deadlines L periods apart, and the later one becomes eligible
  only when the earlier one's first sample arrives, which is the earlier one's deadline.
- The window is at most 5 periods long and at least 4 at the smallest supported D - T below. A second
  group of the same ensemble ahead of the waiting group therefore follows one that is due at most
  ``5 - L`` periods, so at most one period, after the waiting group became eligible. In steady state
  that earlier group was eligible more than 3 periods before, so it has completed or is the group just
  started.
- After a first alignment, the candidate at the alignment is skipped (section Scheduler). The first
  group that runs is eligible no earlier than the receipt of the sample that frees its slot, L periods
  before its deadline, so it behaves as a group in steady state. Without the skip, the late candidate
  and the group after it would both fall into the window, and the need would be ``4 (60 + L) + 8``,
  which is 264, 268 and 272 cycles for four, five and six lanes.

.. list-table::
   :header-rows: 1

   * - lanes L
     - cycles needed
     - available at D - T = 8
     - smallest supported D - T
     - available at that D - T
   * - 4
     - 200
     - 293
     - 7
     - 234
   * - 5
     - 203
     - 234
     - 8
     - 234
   * - 6
     - 206
     - 176
     - 9
     - 234

The smallest supported ``D_e - T_e`` is the smallest value for which the available time covers the
need. It is L + 3, where the window is 4 periods (234 cycles) for every lane count, against a need of
200, 203 and 206 cycles. The budget holds while every enabled ensemble's reference arrives as stated. A
group that stalls for a late or missing reference sample holds the engine for up to 59 cycles, and
groups of the other ensembles can then come late and count as underruns. Configuration tap words take
no engine cycle (section Tap banks), so the budget holds whatever the host writes to a disabled
ensemble.

The block supports D from 8 to 96. With the chosen lane count, ``D_e - T_e`` must be at least the value
in the table.

Tap banks
~~~~~~~~~

The taps of all three ensembles are stored in both tap banks, at word ``{e[1:0], k[5:0]}``, with ``h_i``
in bits 31:16 and ``h_q`` in bits 15:0. The bank select of e names its active bank (0: ``u_tap_a``, 1:
``u_tap_b``); the other is its shadow bank. A group reads its taps from the active bank that its
ensemble had when the group started.

Each bank serves one access a cycle, with this priority:

1. a tap read of the FIR engine;
2. a configuration tap word, which waits in a write register for the first cycle from the third edge
   after its second half is captured in which the FIR engine does not read its bank, and is then
   written to the shadow bank that its ensemble had when the word was taken;
3. a tap read request from the configuration registers;
4. the refresh engine.

The FIR engine holds a bank from the first to the last tap read of each group on it, stalls included,
against the last two users, so that no other read replaces the word a stall holds. A configuration tap
word may take a stalled cycle (section Advance enable and stalls). The write register holds one word.
A ``TAP_DATA_HI`` is refused when the previous taken one was captured at the edge before, or when the
word in the register cannot be written in the cycle of the decision because the FIR engine reads its
bank, so the register is always free when a taken word reaches it. The rule at the ports is in the
interface description, section Ensemble registers.

Refresh
-------

Rotation
~~~~~~~~

While rotation is on, the refresh engine serves the enabled ensembles in turn (0, 1, 2, 0, ...). After
reset the first candidate is ensemble 0. When idle, it arms the next enabled ensemble in that order
that has no bank flip pending. An idle engine arms at the edge after the first cycle in which ``ROTATION``
is 1 and an enabled ensemble has no flip pending, except in the one idle cycle after each refresh. The arm state, the frame-mark detector and the sample counter run on
the free clock; the rest of the engine runs on a gated clock that starts with the first folded sample
and stops when the engine is idle again.

When armed for e, the engine waits for the next frame mark of e on the output stream, skips 3,160
samples of e (a 2,656-sample null and a 504-sample guard interval, the mark being sample 0), and folds
the next 2,048 output samples of e into 512 complex points:

``z[i] = sum over m = 0..3 of out[3160 + i + 512 m]``, i = 0 to 511,

where out is the cancelled sample as it leaves on ``out_*`` and z has 14-bit parts. Frame marks of other
ensembles are ignored.

The refresh is missed, with a status word that gives the reason, and the engine arms the next ensemble
in rotation, when:

.. list-table::
   :header-rows: 1

   * - reason
     - case
   * - 1
     - the capture has not ended ``4096 * REFRESH_LIMIT`` cycles after the arming (23,040,000 cycles, two
       frames of 96 ms, at the reset value), whether the mark or the samples after it are missing
   * - 2
     - the ensemble is disabled while armed, capturing or computing
   * - 3
     - another frame mark of the ensemble arrives before the capture ends
   * - 4
     - rotation is switched off while armed, capturing or computing

When several reasons arise in one cycle, the lowest number is reported. A refresh whose last tap is
written in that cycle is not missed (a ``CTRL`` or ``ROTATION`` word captured at edge L + 5,466 or
later, without contention). The limit counts from the arming edge, so a ``REFRESH_LIMIT`` of 0
misses at once. Each captured sample takes up to four cycles of the folding adder, which works through a
queue of four samples, so the samples of the armed ensemble must arrive at least five cycles apart. At
2.048 Msps they arrive 58.6 cycles apart.

Transforms
~~~~~~~~~~

The arithmetic is given stage by stage, and the block must produce exactly these words. Points are
complex with 16-bit signed parts. ``rhu(v, s) = (v + 2^(s-1)) >> s`` rounds half up (floor shift), and
sat16 saturates to [-32768, 32767]. Products are exact and rounded once.

Twiddles are ``W^k = exp(-j 2 pi k / 512)``. The pattern memory holds ``W^k`` for k = 0 to 127 in words 0
to 127, real part in bits 31:16 and imaginary part in bits 15:0, in Q1.14
(``round(16384 cos(2 pi k / 512))`` and ``round(-16384 sin(2 pi k / 512))``, rounded half away from zero).
For k = 128 to 255, ``W^k = -j W^(k-128)``, whose parts are ``(im, -re)`` of the stored word. The block
computes with whatever words are loaded.

Forward transform, decimation in frequency, natural order in, nine stages with half-span
h = 256, 128, ..., 1. For every block start b (a multiple of 2h) and j = 0 to h - 1, with
``a = x[b+j]``, ``c = x[b+j+h]``, ``d = a - c`` (exact) and ``W = W^(j 256 / h)``:

- ``x[b+j] = sat16(rhu(a + c, 1))``
- ``x[b+j+h] = sat16(rhu(d W, 15))``, where ``d W`` has parts ``d_r W_r - d_i W_i`` and ``d_r W_i + d_i W_r``

After the nine stages position i holds bin ``f = bitrev9(i)``.

Pattern multiply. Carrier c = 0 to 383 of the phase reference symbol falls on bin c + 1 for c < 192 and
on bin c + 128 otherwise (bins 1 to 192 and 320 to 511); bin 0 and bins 193 to 319 carry nothing. Its
two pattern bits are bits ``2 (c mod 16)`` (b0) and ``2 (c mod 16) + 1`` (b1) of pattern word
``128 + floor(c / 16)``. They give ``P = P_r + j P_i`` with ``P_r = 1 - 2 b0`` and ``P_i = 1 - 2 b1``. At
a position i whose bin carries carrier c:

- ``Y_r = sat16(rhu(X_r P_r + X_i P_i, 1))``
- ``Y_i = sat16(rhu(X_i P_r - X_r P_i, 1))``

and every other position is set to 0. This is ``X conj(P) / 2``.

Inverse transform, decimation in time, bit-reversed order in, nine stages with half-span
h = 1, 2, 4, ..., 256. For every block start b and j = 0 to h - 1, with ``a = x[b+j]``, ``c = x[b+j+h]``,
``V = conj(W^(j 256 / h))`` and ``t = c V`` (exact, parts ``c_r V_r - c_i V_i`` and ``c_r V_i + c_i V_r``):

- ``x[b+j] = sat16(rhu(a 2^14 + t, 15))``
- ``x[b+j+h] = sat16(rhu(a 2^14 - t, 15))``

After the nine stages position n holds the channel impulse response ``cir[n]`` in natural order. Every
radix-2 stage halves, with round half up, in both transforms.

Peak, window and tap update
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The direct-path peak p is the lowest index n of the largest ``cir_r[n]^2 + cir_i[n]^2``. Ties are resolved
by index, not by the order in which the last pass produces its points.

The main transmitter's signal reaches the antenna with a gain c whose phase nothing in the system
fixes, and the leakage left in the output is the output itself filtered by the tap error, so it
carries c too. The impulse response therefore holds c at p and c times the tap error from p + D_e on.
The window is referred to the peak's value ``q = cir[p]`` by a multiply with its conjugate, which
removes the phase of c. Let b be the smallest integer b >= 0 for which both parts of q lie in
[-2^b, 2^b - 1]. For k = 0 to 59, with ``w = cir[(p + D_e + k) mod 512]``,

- ``v_r[k] = sat16(rhu(w_r q_r + w_i q_i, b))``
- ``v_i[k] = sat16(rhu(w_i q_r - w_r q_i, b))``

with ``rhu(x, 0) = x``, and the shadow taps of e become

``shadow_e[k] = sat16(active_e[k] + rhu(v[k], S))`` for S >= 1, ``sat16(active_e[k] + v[k])`` for S = 0,

in each of the real and imaginary parts, with S the ensemble's step. Since ``|q| / 2^b`` lies between
1/2 and sqrt(2), v[k] is the window point turned back by the angle of q and scaled by that factor, so
the step keeps the size of the window value. Note that b is taken from the two's-complement range and
not from the magnitude, so that a part of -2^b gives b and not b + 1. The block forms the products on
the butterfly's multiplier, with q shifted left by 15 - b as the twiddle, and the butterfly's rounding
by 15 bits then equals ``rhu(x, b)``.

The refresh engine reads the active bank and writes the shadow bank in cycles in which the FIR engine
and the configuration leave the banks free. When the 60th tap is written, the taps are ready and a
refresh-done status word, which carries p, is sent. The new taps are ready within 8,000 cycles of the
last captured sample.

Bank flip
~~~~~~~~~

After the taps of e are ready, the next frame mark of e on the receive link, of index n_m, sets the
flip point: the bank select of e flips for the first group whose first output index is at least
``n_m + 2L``, and a bank-flip status word is sent when that group starts. The switch point depends only
on sample indices. Disabling e cancels a pending flip, so a later swap command by the host is never
undone. The new taps then stay in the shadow bank.

Schedule and latency
~~~~~~~~~~~~~~~~~~~~

Each memory pass covers two radix-2 stages (a radix-2^2 pass), except one radix-2 pass in each
transform. The two single-port spectrum banks split the points by the parity of the point's address
(the exclusive-or of its nine bits), so the four points of every radix-2^2 butterfly and the two of
every radix-2 butterfly lie two and one in each bank, and each bank reads and writes one word a cycle.
A plain radix-2 design would need 9,216 cycles and miss the limit.

Cycle N begins at edge N, and what is written in it holds from edge N + 1. A control word captured at
edge c is handled in cycle c. The refresh latency counts from cycle L, in which the last captured sample
leaves on ``out_*``, to the cycle in which the refresh-done word leaves. The engine runs a fixed schedule,
so the latency is exactly 5,469 cycles when no other user takes a tap bank during the update and the
word finds the status queue empty and the output link free:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - last cycle
   * - fold of the last sample: it enters the fold queue, and its spectrum word is read, captured,
       added to and written
     - 5
     - L + 5
   * - forward transform: four radix-2^2 passes and the radix-2 pass with the pattern multiply,
       524 cycles each
     - 2,620
     - L + 2,625
   * - inverse transform: the radix-2 pass and three radix-2^2 passes of 524 cycles, then the last
       radix-2^2 pass with the peak search, 532 cycles
     - 2,628
     - L + 5,253
   * - window and tap update, 60 taps
     - 213
     - L + 5,466
   * - taps ready, refresh-done word written to the status queue
     - 1
     - L + 5,467
   * - status queue to the output register
     - 2
     - L + 5,469
   * - total
     - 5,469
     -

A pass handles 128 butterflies of four points, one every four cycles, and needs 12 more cycles until
its last butterfly is written, which gives 524 cycles. The last inverse pass takes 8 cycles more, for
the magnitude and the compare of its last points. The peak word is read in the last cycle of that
pass, and its scaled value is ready when the first window point reaches the multiplier. The update
passes the taps through a ring of four words. A tap takes 14 cycles from the read of its window point
to the write of its new value, 5 of them in the butterfly's multiplier, and its ring word takes the
next window point in the cycle after that write. The 60 taps therefore take 14 rounds of 14 cycles and
a last round of 17. The taps are ready 5,467 cycles after cycle L, inside the limit of 8,000.

The latency does not depend on the ensemble, its loop delay or step, the peak or the captured values.
It depends on these, and on nothing else:

- The fold of the last sample starts in cycle L + 1 only if the sample before it left at least four
  cycles earlier. The five-cycle spacing that section Rotation requires ensures this.
- The update reads the active bank of its ensemble and writes the shadow bank, with the lowest
  priority on both (section Tap banks). A configuration tap word, a waiting ``TAP_READ`` or an FIR
  group of any ensemble holds one of the two banks, and each cycle in which the update needs that bank
  can then lengthen it. Because the cycle in which a group starts is not defined at the ports, the
  latency while any ensemble is enabled and aligned is defined only as at least 5,469 cycles, with the
  taps ready within the limit.
- The word leaves in the first cycle from L + 5,469 on in which no cancelled sample leaves and no
  earlier status word waits in the queue.

Monitor
-------

For each enabled ensemble e with a nonzero monitor length N, a window opens at each frame mark of e on
the output stream and covers N output samples of e, the mark included. It integrates
``out_i^2 + out_q^2`` of the cancelled samples into a 36-bit sum. When the window closes, ``alarm[e]``
becomes 1 if ``sum >> 16`` is greater than the threshold, and 0 otherwise, and keeps that value until the
next window closes. The change reaches the pin within four cycles after the last sample of the window
leaves on ``out_*``. A disabled ensemble, or a length of 0, holds its alarm at 0 and drops an open
window. Another mark of e inside an open window closes it early, gives the alarm from the partial sum,
and opens a new window.

Status on the output link
-------------------------

Status words leave on ``out_*`` with type 2, only in cycles in which no cancelled sample leaves. They wait
in a queue of eight words; a word that finds the queue full is dropped and counted. Words from one
source keep their order. The order between words of different sources follows the cycles in which they
arose, which is not defined at sample level. The words are listed in the interface description.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. A three-stage synchroniser samples it at every
rising edge, and its third stage is the internal reset, which clears every register of the block
except ``TAP_DATA_LO`` and ``MEM_DATA_LO``, which keep their values: the
configuration to its reset values, the counters, queues, estimate buffer and pipelines to empty, the
refresh engine to idle, ``out_valid`` and ``alarm`` to 0. The stages have no reset of their own, so the
internal reset asserts and releases just after a rising edge and never at the moment ``rst_n`` falls.

Let f be the first rising edge at which ``rst_n`` is low and r the first at which it is high again. A
``rst_n`` edge inside the setup window of a clock edge can be taken at that edge or the next.

.. list-table::
   :header-rows: 1

   * - edges
     - the block
   * - f and f + 1
     - works as usual. It takes words on ``rx_*`` and ``ref_*``, launches words on ``out_*`` and
       accesses the SRAMs.
   * - f + 2
     - makes no SRAM access. The registers clear just after this edge, so the words taken at f to
       f + 2 are lost, as is every word that has not left on ``out_*`` by f + 1.
   * - f + 3 to r + 2
     - is in reset. ``out_valid`` and ``alarm`` are 0, no port accepts a transfer and no SRAM is
       accessed.
   * - r + 3
     - takes its first words on ``rx_*`` and ``ref_*``.

The minimum reset length is two rising edges with ``rst_n`` low, which holds the registers in reset
for two cycles. At power-up the registers hold random values until the clear after f + 2, so
``out_*`` and ``alarm`` are undefined before edge f + 3.

The SRAM contents are not cleared and are random at power-up, so an ensemble's estimates are 0 only
once it is enabled with loaded taps. Every SRAM wrapper gates its macro enable (``A_MEN``, and
``B_MEN`` of the two-port macro) with an access enable, the AND of the second and third synchroniser
stages. It falls just after edge f + 1, one edge before the clear, and rises with the release just
after r + 2, on ordinary timed paths. The registers that drive the SRAM address, data and enable pins
therefore clear while no macro takes an access, and no macro pin moves inside the setup and hold
window of an edge at which its macro is accessed. A write whose edge is f + 1 or earlier is made
whole and its word holds the new value. A write that was still due at f + 2 or later is not made and
its word keeps the old value. Every word of every macro survives a reset.

With ``test_mode`` high the synchroniser is bypassed and the internal reset follows ``rst_n``, so that
scan shift controls it from the pin. The access enable is then held at 1, so the macros take every
access that their wrappers ask for in shift and capture. The SRAM contents are not kept in test mode.

There is one clock and one reset, so a reset always resets the whole block.

Test
----

Every flip-flop is a scan flip-flop, in eight chains stitched by placement, from ``scan_in[c]`` to
``scan_out[c]``. Shift mode has ``scan_en = 1`` and ``test_mode = 1`` at 25 MHz. The refresh engine's clock
gate takes ``scan_en`` on its test input, so its registers shift. In functional mode ``scan_en`` and
``test_mode`` are 0, and ``scan_out`` is 0 until the chains are stitched.

Size
----

The cell counts come from a synthesis of the RTL with every module kept as its own level
(``scripts/size_by_unit.sh``). It runs the passes and settings of the flow's synthesis, with the
slow-corner Liberty, ABC's area script and the 8.333 ns target, and differs only in that no module is
flattened. The counts leave the six SRAM macros out. Buffers and ties are counted apart from the logic
cells, because the flow removes ABC's buffers at the floorplan and sizes the netlist again.

.. list-table:: Cells by unit, RTL at commit db85e4d, every module kept (written by scripts/size_by_unit.sh)
   :header-rows: 1

   * - unit
     - logic cells
     - of which flip-flops
     - buffers and ties
     - cell area (um2)
   * - lane 0
     - 10,183
     - 299
     - 481
     - 111,396
   * - lane 1
     - 10,183
     - 299
     - 481
     - 111,396
   * - lane 2
     - 10,183
     - 299
     - 481
     - 111,396
   * - lane 3
     - 10,183
     - 299
     - 481
     - 111,396
   * - refresh engine, butterfly aside
     - 12,873
     - 1,093
     - 984
     - 168,065
   * - FFT butterfly
     - 15,578
     - 794
     - 809
     - 186,933
   * - estimate buffer
     - 7,166
     - 791
     - 699
     - 105,407
   * - scheduler
     - 5,116
     - 472
     - 296
     - 67,501
   * - status
     - 3,702
     - 468
     - 367
     - 54,339
   * - configuration
     - 1,398
     - 310
     - 165
     - 26,013
   * - receive path
     - 1,557
     - 313
     - 75
     - 26,218
   * - reference input
     - 3,019
     - 540
     - 229
     - 50,416
   * - monitor
     - 5,721
     - 261
     - 251
     - 63,209
   * - tap read path
     - 1,658
     - 382
     - 110
     - 30,964
   * - sample window
     - 1,211
     - 182
     - 59
     - 18,584
   * - the rest: reset synchroniser, SRAM wrappers, top level
     - 29
     - 3
     - 22
     - 566
   * - total
     - 99,760
     - 6,805
     - 5,990
     - 1,243,797
   * - flat synthesis, same script
     - 78,023
     - 6,777
     - 84,120
     - 1,598,120

The requirements estimate about 32,000 cells. The hierarchical synthesis gives 99,760 logic cells,
3.1 times that. The four lanes take 40,732 of them (41%), and the refresh engine with its butterfly
28,451 (29%). Nothing in the design was added or removed to move the count.

The hierarchical total differs from a flat synthesis. The same passes run flat give 78,023 logic cells
and 84,120 buffers, close to the flow's own flat synthesis of the same RTL in run route-8 (77,804 logic
cells). Run synth-1 gave 72,986 logic cells at commit 511ccb7, before the last RTL changes to the refresh
engine, the receive path and the estimate lookup. Keeping the boundaries therefore adds about 28% of
logic cells and removes nearly all of ABC's buffers. ABC's own reports in the
synthesis logs give the cause. It is ABC's timing target:

- When ABC cannot meet the 8.333 ns target in its own delay model, it holds the netlist that it maps to
  that netlist's slowest path, and maps every other path for area.
- Mapped flat, the slowest path in ABC's model is 2.77 us long (wire-load model ``200k``). Nearly every
  path then has slack, so the logic is mapped for area and the fan-out is buffered with
  ``sg13g2_buf_1``.
- Mapped alone, a lane's slowest path is 9.96 ns in ABC's model, so ABC maps the lane for delay. The
  butterfly, the estimate buffer and the monitor are in the same position.
- Across the design the hierarchical netlist has 40,141 NAND gates against 16,479 flat, 10,376 XOR and
  XNOR cells against 12,337, and 7,845 logic cells of more than the smallest drive against 487.

The boundaries also stop optimization across units. The flat netlist merges registers that hold the
same value in two units and removes those whose outputs are unused at the top, such as the done flags
of lanes 0 to 2, so it has 28 fewer flip-flops (6,777 against 6,805).

Neither count is the size of the layout, since the flow removes ABC's buffers and resizes the netlist
after synthesis. The signed layout (run route-3) holds 1.258 mm2 of standard cells.
