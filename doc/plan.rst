.. ===========================================================================
.. plan.rst : Gotland-JDE specification, floorplan and clocking
.. ===========================================================================

==========================================
Gotland-JDE Jitter Decomposition Engine
==========================================

1. Design
=========

Gotland-JDE is the jitter decomposition engine of one oscilloscope input
channel. It finds threshold crossings in the ADC sample stream, times each
crossing to 1/4096 sample, converts it to a time-interval error (TIE) against
a tracked reference clock and streams the TIE records out. It also
accumulates the records by data pattern and, at the end of each window,
separates data-dependent jitter (DDJ) per bit position and fits dual-Dirac
tails to the residual histogram.

The engine is one flat ASAP7 macro, clocked by ``clk_smp`` at 1.125 GHz
(888.889 ps), or at 1.25 GHz (800 ps) in the fast grade. Its size is set by the parameter ``LANES``, the number of edge
lanes. Each lane times one crossing per cycle and owns one pattern bank and
one histogram bank, each a ``fakeregfile_128x64`` macro. Configuration and
results are reached over the chip's register ring on ``clk_ring`` (100 MHz,
asynchronous).

The same RTL is built at three levels. ``jde`` and ``jde4`` are macros of
their own names, so that one chip can hold both. ``jde4f`` is ``jde4`` closed
at 1.25 GHz, a speed grade of the same macro, and a chip takes one grade of
``jde4``. The following table gives them.

========= ================ ========= ======= ========== ================================================
Level     Top and macro    LANES     Banks   clk_smp    Releases
========= ================ ========= ======= ========== ================================================
``jde``   ``jde``          3         6       1.125 GHz  signed off in 1.4, laid out again in 2.0, kept in
                                                        2.1
``jde4``  ``jde4``         4         8       1.125 GHz  new in 2.0, the four-lane derivative (section
                                                        15), kept in 2.1
``jde4f`` ``jde4``         4         8       1.25 GHz   new in 2.1, the fast grade (section 16)
========= ================ ========= ======= ========== ================================================

The first synthesis at full size gave 66,147 cells for four lanes and 52,191
for three (run record "Outline for three lanes"), and three lanes came
nearest the planned 50,000, so release 1.4 has three. Both levels have the
same ports, clocks, resets and modes. Where a figure of this document is
measured, it belongs to ``jde`` unless section 15 gives it for ``jde4``.

Interface details (ports, registers, results and the outcome of every
conflict) are given in the interface specification. This document gives the
function, bit-exact, and the implementation plan.

2. Notation and arithmetic
==========================

Samples are 10-bit two's-complement integers. Word *w* holds samples
``x[16w]`` to ``x[16w+15]``, sample 0 of the word in ``smp_data[9:0]`` and
sample *i* in ``smp_data[10i+9:10i]``. Inside a word, ``s[n]`` is sample *n*
of the word being processed, and indices below 0 or above 15 reach into the
previous or next word.

Every rounding step in the design rounds to nearest with ties away from zero.
For an integer *a* and a positive integer *b* it is written ``rnd(a / b)``:

.. code-block:: text

   rnd(a / b) = sign(a) * floor((2*|a| + b) / (2*b))

``sat16(v)`` clamps *v* to -32768..32767. Sums and accumulators are sized by
the bit-growth rule of the high-speed CIC decimation filter paper (section on
filter structure): a sum of *K* terms of *B* bits needs ``B + ceil(log2 K)``
bits, so no sum in the design wraps or rounds.

3. Acquisition
==============

3.1 Word slots
--------------

The pipeline advances every cycle, and every cycle carries one word slot,
valid or not. An invalid word (``smp_valid`` low) is lost time: no crossing is
looked for in it, and no crossing is timed whose filter taps, qualification
samples or symbol history reach into it. Such crossings are counted in
``CNT_GAP``. Every word is processed a fixed number of cycles after it arrives.

Acquisition starts when ``CTRL.RUN`` is set. Slot 0 is the first cycle after
that in which ``smp_valid`` is high at the port, and slots then count every
cycle. The slot number modulo 65,536 is the word stamp. At slot 0 the phase
accumulator loads ``PHASE_INIT``, the counters ``CNT_*`` clear, and all word
history is taken as invalid, so the words before slot 0 are never used.
Clearing ``RUN`` stops acquisition at once: no crossing is looked for in later
words, and they count as invalid words for the crossings and symbols of the
run's last words, and a window in progress is abandoned without a fit. The
words taken before the clock edge at which the clearing write lands, and the
word taken at that edge, belong to the run, and their crossings, their
records and the fit of a window that ended before the stop complete with the
settings of the run.
Settings written in the clearing ``CTRL`` write itself (``PAM4``, ``LOOP_EN``)
or after it apply from the next run. A window abandoned this way leaves its
partial sums in the banks, and the next run's first window adds to them, so
software clears the banks (or resets the ``clk_smp`` domain) before a new run
when that matters.
Cycles before slot 0 are not slots.

A run uses the settings that hold when the write that sets ``RUN`` lands,
the ``PAM4`` and ``LOOP_EN`` of that write included. Every configuration
register may be written while ``RUN`` is set. The write is held and takes
effect from the next run, and a read returns the value written. The interface
specification, section 4.3, gives the units that read each field and when a
write takes effect. Release 1.1 took ``T0`` to ``T2`` and ``DIST`` at slot 0
and ``PHASE_INIT`` when slot 0 reached the timing unit, so a write that landed
between the write that set ``RUN`` and the first valid word applied to that
run. It now applies to the next run. A write that would set ``RUN`` while
``STATUS[1]`` reads 1 is refused and marked in ``STATUS[4]``, because the fit
of the previous run's last window owns the banks (section 8). The decision
is taken at the ``clk_smp`` edge at which the write lands, from the fit's busy
flag in the cycle before it, the value that a ``STATUS`` read landing at the
same edge returns (interface specification, section 4.3). Refusing was chosen
over holding the start until the fit ends, because it needs only one flag and
a few gates in the register block, which the spare cells beside it could
build in metal, and because a held start would move slot 0 away from the
write that sets ``RUN``, which the port control and the settings rule take as
their reference.

3.2 Level codes
---------------

Thresholds ``T0``, ``T1`` and ``T2`` are 10-bit signed registers. The level
code of a sample is

.. code-block:: text

   NRZ:   L(s) = (s >= T1) ? 3 : 0
   PAM4:  L(s) = (s >= T0) + (s >= T1) + (s >= T2)

In NRZ mode only ``T1`` is used, and the bit of a sample is ``L[1]``.

3.3 Crossings
-------------

Threshold *j* is crossed in pair *n* (samples ``s[n]`` and ``s[n+1]``,
*n* = 0 to 15, ``s[16]`` being sample 0 of the next word) when
``(s[n] >= Tj) != (s[n+1] >= Tj)``. The crossing is rising when
``s[n+1] >= Tj``. NRZ mode looks only at ``T1``. PAM4 mode looks at all three.

A crossing is a candidate when the level codes ``A = L(s[n-D])`` and
``B = L(s[n+1+D])`` qualify it. ``D`` is the register ``DIST`` (1 to 8,
normally half the samples per UI; 0 is taken as 1 and values above 8 as 8).

.. code-block:: text

   |B - A| = 1  and  j = min(A, B)       adjacent-level transition
   |B - A| = 3  and  j = 1               outer-level transition (the only case in NRZ)
   and the crossing is rising exactly when B > A

For any pair at most one threshold can qualify, because *A* and *B* decide
*j*. A pair therefore holds at most one candidate, with its threshold index.

A candidate of threshold *j* in pair *n* is timed unless a candidate of
threshold *j* lies in one of the ``D`` pairs *n*-D to *n*-1 (the hold-off).
These pairs can lie in the previous word, so the candidates of pairs 8 to 15
of every word are carried to the next with their thresholds. A candidate
holds off the next ``D`` pairs whether it is timed or not, and whether the
compaction then drops it (section 3.4) or the timing unit finds one of its
symbols in an invalid word (section 5.3). The first candidate of a noisy
edge is thus timed and the rest are not, as long as they follow each other
within ``D`` pairs, and two timed crossings of one threshold lie at least
``D`` + 1 pairs apart.

For example, with ``D`` = 2 in NRZ and ``T1`` = 0, samples ``s[n-2]`` to
``s[n+5]`` of -100, -50, -5, 3, -2, 8, 60 and 100 cross ``T1`` in pairs *n*,
*n*\ +1 and *n*\ +2. Pairs *n* and *n*\ +2 are rising candidates (A = 0,
B = 3), and the falling crossing of pair *n*\ +1 is no candidate, because
B > A. Pair *n* is timed and its candidate holds off pair *n*\ +2, so the
edge gives one record. Release 1.4 held a candidate off only by a candidate in pairs
*n*-D+1 to *n*-1, and timed this edge twice.

The hold-off never removes an edge without noise that qualifies. Such an
edge qualifies in pair *n* only when ``s[n-D]`` lies after the last crossing
of its threshold, so every candidate of the edge before lies at least
``D`` + 1 pairs earlier. Crossings ``D`` + 1 samples or more apart always lie
that many pairs apart. At 4 samples per UI and ``D`` = 2, edges without noise
are therefore all candidates and all timed while neighbouring edges stay at
least 3 samples (0.75 UI) apart.

A crossing needs samples ``s[n-D]`` to ``s[n+1+D]`` (taps ``s[n-1]`` to
``s[n+2]`` lie inside that span). If the pair's own samples are valid but the
span reaches an invalid word, the crossing is not timed, is not a candidate
and is counted once in ``CNT_GAP``, whichever thresholds it crosses. If
``s[n]`` or ``s[n+1]`` is in an invalid word, there is no crossing.

3.4 Compaction and carry
------------------------

The timed crossings of word *w* are given to lanes in order of pair index. If
a crossing was carried from word *w-1*, it takes lane 0 and the crossings of
word *w* start at lane 1. When more crossings remain than lanes, the first
one left over is carried into lane 0 of slot *w+1*, with its samples and a
flag (``prev``) that marks it as belonging to the previous word. A carry is
allowed in every slot, whether or not the next word is valid. Any crossings
beyond the carried one are dropped and counted in ``CNT_DROP``.

With *L* lanes and the carry, every edge is timed as long as *n* words hold at
most *Ln*\ +1 crossings. Three lanes therefore time every edge up to three
crossings a word on average: an NRZ rate of 3.375 GBd, or 5.33 samples per UI
and more. At 4.5 GBd (4 samples per UI, four crossings a word) three lanes
time three edges a slot, and the rest are carried and then dropped and
counted in ``CNT_DROP``.

Four lanes (``jde4``) time every edge at 4.5 GBd, and ``CNT_DROP`` stays 0
while *n* words hold at most 4\ *n*\ +1 crossings. Take edges at pairs 0, 4,
8 and 12 of every word, and slow jitter that moves them 0.2 sample earlier
from word *w*\ +1 on. Word *w* then holds five crossings, the fifth being the
edge of pair 0 of word *w*\ +1, which now lies in pair 15 of word *w*. Lanes 0
to 3 take four and the fifth is carried. Every later word holds four again,
and with the carried one in lane 0 each slot again has five to place, so a
crossing is carried in every slot while the shift holds and none is dropped.
A second carry in a row is therefore never a drop. Only a word whose own
crossings and the carried one exceed five drops, and it drops those beyond
the fifth.

With an edge in every UI, that bound holds while the edges advance (move
earlier) by at most 1 UI (4 samples) over any span against a grid of exactly
4 samples per UI, and each further UI of advance drops one crossing. Take the
clock pattern with its crossings 0.1 sample after samples 0, 4, 8 and 12 of
every word. An advance past 0.1 sample starts the carry, and the first drop
comes only past 4.1 samples, so a run whose edges advance 4.2 samples, just
over 1 UI, drops exactly one crossing, and a run that advances 4.0 samples
drops none.

4. Interpolation
================

4.1 Polyphase filter
--------------------

Phase *p* (0 to 8) of the filter estimates the signal at ``n + p/8`` from the
four samples ``s[n-1]`` to ``s[n+2]``. The 32-tap prototype is the cubic
convolution kernel (a = -1/2) sampled every 1/8 sample. It is split into
eight 4-tap polyphase components, ``H(z) = sum over k of z^-k P_k(z^8)``, as
in the multi-stage hybrid CIC-polyphase decimation paper (section on
polyphase decomposition). The coefficients of phase *p*, scaled by 1024, are
exact integers, so the filter output is exact.

.. code-block:: text

   c[-1](p) = -p^3 + 16 p^2 - 64 p
   c[0](p)  = 3 p^3 - 40 p^2 + 1024
   c[1](p)  = -3 p^3 + 32 p^2 + 64 p
   c[2](p)  = p^3 - 8 p^2
   y[p]     = c[-1] s[n-1] + c[0] s[n] + c[1] s[n+1] + c[2] s[n+2]

The following table gives the coefficients. Each row sums to 1024, phase 0
gives ``1024 s[n]`` and phase 8 gives ``1024 s[n+1]``.

===== ====== ====== ====== ======
p     c[-1]  c[0]   c[1]   c[2]
===== ====== ====== ====== ======
0     0      1024   0      0
1     -49    987    93     -7
2     -72    888    232    -24
3     -75    745    399    -45
4     -64    576    576    -64
5     -45    399    745    -75
6     -24    232    888    -72
7     -7     93     987    -49
8     0      0      1024   0
===== ====== ====== ====== ======

The outputs ``y[p]`` need 21 bits signed (10-bit samples, coefficient
magnitudes summing to at most 1,280).

4.2 Sub-interval and refinement
-------------------------------

With ``T = 1024 * Tj``, the sub-interval is the first *p* (0 to 7) for which
``(y[p] >= T) != (y[p+1] >= T)``. One always exists, because phases 0 and 8
are the pair's samples. The fraction is

.. code-block:: text

   rising:   f = rnd(512 * (T - y[p]) / (y[p+1] - y[p]))      0 <= f <= 512
   falling:  f = rnd(512 * (y[p] - T) / (y[p] - y[p+1]))      0 <= f <= 512

and the edge time, in units of 1/4096 sample from sample 0 of the edge's own
word, is

.. code-block:: text

   t = 4096 n + 512 p + f          0 <= t <= 65536 (17 bits)

A refinement that rounds up at the end of pair 15 gives 65,536, which is why
*t* is carried as 17 bits. The first bracketing sub-interval always runs in
the direction of the crossing.

5. Timing
=========

5.1 Reference clock
-------------------

The reference phase is a 32-bit accumulator ``P`` in UI, unsigned Q8.24,
which wraps modulo 256 UI. ``P[w]`` is the reference phase at sample 0 of
slot *w*. ``UPS`` (UI per sample, Q0.24) and ``SPU`` (samples per UI, Q5.11)
are registers that software sets to agree. The supported range is 4 to 16
samples per UI (1.125 to 4.5 GBd, and 1.25 to 5.0 GBd on the fast grade of
section 16).

.. code-block:: text

   P[0]   = PHASE_INIT
   P[w+1] = P[w] + 16 * UPS - C[w]          modulo 2^32
   C[w]   = LOOP_EN ? rnd(S[w-3] / 2^G) * 4096 : 0
   S[w]   = sum of the TIE values of the records produced in slot w

``G`` is ``LOOP_GAIN`` (0 to 15), and ``S[w]`` is 0 for *w* < 0. ``UPS``,
``SPU``, ``LOOP_EN``, ``LOOP_GAIN`` and ``PHASE_INIT`` are the run's values,
those that held when the write that set ``RUN`` landed (section 3.1). The
records produced in slot *w* are the crossings of word *w* and the crossing
carried from word *w-1*. The correction is subtracted, so a reference that
lags the edges (positive TIE) is advanced towards them and the mean TIE
settles at zero. The three-slot delay of the loop is fixed. Records produced
in the three slots after slot 0 that belong to an earlier run do not count in
*S*.

The loop is stable when ``2^G`` exceeds about 2.3 times the mean number of
records per slot. At four records a slot ``G`` = 3 diverges, ``G`` = 4 leaves
a limit cycle of about 2 LSB, and ``G`` = 5 settles. The rounding of the
correction leaves a dead zone, so the mean TIE settles within
``2^(G-1) / records per slot`` LSB of zero.

5.2 Time-interval error
-----------------------

For a crossing of word *v* with edge time *t* (for a carried crossing *v* is
the previous word, and ``P[v]`` is that word's phase):

.. code-block:: text

   e    = t * UPS                                  exact, 41 bits, 36 fraction bits
   phi  = (P[v] + rnd(e / 4096)) mod 2^32          Q8.24
   k    = floor((phi + 2^23) / 2^24)               nearest whole UI, ties upward
   d    = phi - k * 2^24                           -2^23 <= d < 2^23
   TIE  = sat16(rnd(d / 4096))                     signed Q4.12, -2048 to +2048

A positive TIE means the edge is late against the reference. The saturation
never acts inside the supported range, but it is kept.

5.3 Symbols and pattern
-----------------------

The symbols around an edge are the level codes at the UI centres on either
side of the nearest reference edge. The reference edge and the centres, in
1/4096 sample from sample 0 of word *v*, are

.. code-block:: text

   r      = t - rnd(TIE * SPU / 2048)
   c[m]   = r + (2m + 1) * SPU                     m = -6 .. 0

The timing unit keeps its own history of level codes for ten words, slot
*w-7* to *w+2* when the records of slot *w* are produced, indexed 0 to 159
with sample 0 of word *w* at index 112. A centre's sample index is

.. code-block:: text

   h[m] = floor((c[m] + 2048) / 4096) + base        base = 112, or 96 for a carried crossing

clamped to 0..159. Inside the supported range the clamp never acts and all
centres lie between 6.0 UI before and 1.0 UI after the crossing. The pattern
address is

.. code-block:: text

   NRZ:   b[m] = L[1] at h[m]     addr = {b[-6], b[-5], b[-4], b[-3], b[-2], b[-1], b[0]}
   PAM4:  S[m] = L at h[m]        addr = {0, S[-2], S[-1], S[0]}

In NRZ the 64 addresses with ``b[-1] != b[0]`` are transition patterns. An
edge whose rebuilt symbols disagree (``b[-1] == b[0]`` in NRZ,
``S[-1] == S[0]`` in PAM4) is still recorded and accumulated, and is counted
in ``CNT_DISAGREE``. The fit leaves the disagreeing addresses out.

If a symbol index used by the pattern (m = -6 to 0 in NRZ, -2 to 0 in PAM4)
falls in an invalid word, the crossing is not timed, produces no record,
does not count in ``S[w]`` and is counted in ``CNT_GAP``.

6. Records and stream
=====================

Each slot in which at least one record is produced, and each slot that ends a
window, makes one stream beat. Slot *k* of the beat carries the TIE of lane
*k* in ``m_axis_tdata[16k+15:16k]``, with ``m_axis_tkeep[2k+1:2k]`` set. An
empty slot has zero data and zero keep. Slot 3 carries lane 3 in ``jde4``.
In ``jde``, which has no lane 3, it is always empty, and
``m_axis_tdata[63:48]`` and ``m_axis_tkeep[7:6]`` are tied to 0.
``m_axis_tuser[15:0]`` is the slot's word stamp, and ``m_axis_tuser[16]`` is
set when lane 0 holds a crossing carried from the previous word, whose stamp
is one less. ``m_axis_tlast`` marks the beat of the last slot of a window.
That beat is made even when it holds no record. A crossing carried out of a
window's last slot is sent in the next beat, and still belongs to the window
by its stamp.

The beats pass a four-beat FIFO. A beat that finds the FIFO full (four
entries and no beat leaving in that cycle) is dropped and counted in
``CNT_OVERFLOW``. If a dropped beat carried ``tlast``, the marker is kept
pending, every later beat is dropped and counted until the FIFO has room, and
an empty beat with ``tlast`` and the stamp of the window's last slot is then
written in the first cycle with room, whether or not a beat arrives. A beat
that arrives in that cycle is dropped and counted. A second dropped ``tlast``
beat replaces the pending stamp with its own. The four entries include the
output register, and the count pulse comes one cycle after the drop. While
``m_axis_tready`` stays high the FIFO never fills. When ``m_axis_tvalid`` is
low, every other stream output is zero.

A crossing whose symbol falls in an invalid word (section 5.3) leaves its
lane empty in the beat. ``m_axis_tuser[16]`` is set only when lane 0 holds a
carried record. A window end makes a beat only in a running slot. A crossing
carried out of the last running slot completes in the next slot, with that
slot's stamp.

The latency from a word at the port to its beat at the port is fixed. The
budget is given in section 10.

7. Pattern and histogram banks
==============================

7.1 Windows
-----------

A window is the run of slots from its first slot up to and including the
slot of its ``WINDOW`` -th valid word. The first window starts at slot 0.
After a window ends at slot *e*, a gap of 8,192 slots follows, in which the
fit runs, and the next window starts at slot *e* + 8,193. Records of slots in
the gap are timed and streamed but not accumulated. A crossing carried out of
slot *e* is accumulated in the window. A crossing carried out of the gap's
last slot belongs to the gap and is not accumulated. ``WINDOW`` = 0 disables
windows: no record is accumulated and no beat has ``tlast``.

7.2 Bank words
--------------

The following table gives the word formats of the two bank kinds.

.. list-table::
   :header-rows: 1

   * - Bank
     - Address
     - Bits 63..48
     - Bits 47..32
     - Bits 31..16
     - Bits 15..0
   * - Pattern
     - pattern
     - sum, signed 32 (63..32)
     -
     - count, unsigned 16
     - mean, signed Q4.12
   * - Histogram
     - 0 to 63
     - bin 4a+3
     - bin 4a+2
     - bin 4a+1
     - bin 4a
   * - Histogram
     - 64 to 127
     - pseudo-inverse coefficients, signed Q1.15, four per word (lanes 0 and 1)
     -
     -
     -

7.3 Accumulation
----------------

Every record of a window updates its lane's pattern bank at its pattern
address, and then its lane's histogram bank.

.. code-block:: text

   pattern:    if count != 65535:  sum = sum + TIE,  count = count + 1     (mean unchanged)
   residual:   res = TIE - mean                                            (17 bits signed)
   bin:        bin = clamp(rnd(res / 2^H) + 128, 0, 255)                   H = HIST_SHIFT, 0 to 7
   histogram:  field bin[1:0] of word bin[7:2]:  if field != 65535: field = field + 1

The count and bin saturate at 65,535 and the word is then left as it is.
A lane takes at most one record a slot, so a window of 65,535 valid words can
fill a count without any carry. In ``jde4`` the clock pattern at 4 samples
per UI with its rising edges in pairs 0 and 8 gives lane 0 the rising edge of
pair 0 (address 0x55) in every slot, so with ``WINDOW`` = 65,535 its count
ends at 65,535 and the merged count C[0x55] of lanes 0 and 2 is 131,070. This
holds from the second window of a run on. The first window loses the records
of its first words, whose symbols lie before slot 0 (section 5.3).
Only lane 0 can take more than 65,535 records in a window, from crossings
carried into invalid slots of the window or out of its last slot, and such a
record meets the saturated count. The sum of up to 65,535 TIE values of 12
bits and sign needs 29 bits, and 32 are kept.

Each bank update is a four-stage read-modify-write (B0 to B3) with the last
two written words kept (B4, B5) and forwarded newest first, so that one entry
hit in every cycle, or in every second or third cycle, is correct in every
cycle. The design never depends on the macro's behaviour when one address is
read and written at the same edge.

7.4 Clear pass
--------------

After a ``clk_smp`` reset, a 128-cycle pass writes zero to every pattern word
and to histogram words 0 to 63 of every lane. Histogram words 64 to 127 (the
pseudo-inverse) are kept across resets.

8. Fit
======

The fit starts 32 slots after a window ends, when every record of the window
has been written, and ends within the 8,192-slot gap (at most 3,568 cycles
after the window's last slot, section 13.2). It copies the run's ``PAM4``, ``HIST_SHIFT``
and ``TAIL_MIN`` at the window's last slot and keeps them while it runs. It
owns the banks while it runs, and ``STATUS[1]`` reads 1 until it ends.
A ``STATUS`` read returns ``STATUS[1]`` = 1 when it lands 6 to 3,540 + 4H
cycles after the window's last slot (3,552 at H = 3), and 0 from the next
cycle, when the results are out. Its steps are the following.

8.1 Pattern merge
-----------------

For each address *a* = 0 to 127, over the lanes *l*:

.. code-block:: text

   S[a]    = sum of sum_l[a]                         34 bits signed
   C[a]    = sum of count_l[a]                       18 bits
   mean[a] = (C[a] == 0) ? 0 : sat16(rnd(S[a] / C[a]))
   every lane's word a  =  {sum 0, count 0, mean[a]}
   EDGES    = sum of C[a] over every a               25 bits
   DISAGREE = sum of C[a] over the disagreeing addresses

The disagreeing addresses are those with ``a[1] == a[0]`` in NRZ, and in PAM4
those with ``a[3:2] == a[1:0]`` or ``a[6] == 1``.

8.2 DDJ separation
------------------

The 64 fit means ``M[i]`` are ``mean[a(i)]`` with ``a(i)`` the *i*-th
transition address in ascending order: in NRZ
``a(i) = 4*floor(i/2) + (i odd ? 2 : 1)``, in PAM4 ``a(i) = i``. Coefficient
``PINV[b][i]`` (*b* = 0 to 7) is stored in field ``k mod 4`` of histogram word
``64 + floor((k mod 256) / 4)`` of lane ``floor(k / 256)``, where
``k = 64 b + i``.

.. code-block:: text

   DDJ[b] = sat16(rnd(sum over i of PINV[b][i] * M[i] / 32768))        Q4.12

The product sum needs 38 bits. The pseudo-inverse is loaded over the ring
while acquisition is stopped. In PAM4 the 64 means include the 16
disagreeing addresses, so software sets their columns of the pseudo-inverse
to zero to leave them out of the separation.

8.3 Histogram merge
-------------------

For each bin *k* = 0 to 255, ``Hm[k]`` is the sum over the lanes of bin *k*
(18 bits). Every histogram word 0 to 63 is then cleared.

8.4 Tail fit
------------

The tails are fitted on a Q-scale. With ``N = EDGES`` from the pattern merge,

.. code-block:: text

   CL[k] = Hm[0] + ... + Hm[k]                left cumulative count
   CR[k] = N - CL[k-1]                         right cumulative count (CL[-1] = 0)
   lg(v) = 16 e + m   for v >= 1, e = floor(log2 v), m = the four bits below the leading one
                      (zero-filled on the right below 16, so lg(5) = 36), and lg(0) = 0
   dL[k] = lg(N) - lg(CL[k]),       dR[k] = lg(N) - lg(CR[k])      tail depth
   QL[k] = Q(dL[k] - 16),           QR[k] = Q(dR[k] - 16)          (Q of a negative index is 0)

``Q(d)`` is a table of 512 entries, ``Q(d) = max(0, round(256 * Qinv(2^(-d/16))))``
with ``Qinv(p)`` the standard normal quantile of ``1 - p``. It is generated,
with the RTL table, by the project's script. The index is the depth less 16
because each Dirac of the dual-Dirac model carries half of the edges, so a
tail probability *p* is read on the Q-scale as *2p*. Without that
normalization a histogram of two Gaussians 0.1 UI apart gave a DJ 20% low.
A pure Gaussian then gives a small positive DJ, which is the usual behaviour
of the dual-Dirac model.

Bin *k* (1 to 254, with ``Hm[k] > 0``) is a left-tail point when
``CL[k] >= 1``, ``dL[k] >= TAIL_MIN`` and ``QL[k] > 0``, with
``x = 2k - 255`` and ``q = QL[k]``. It is a right-tail point when
``CR[k] >= 1``, ``dR[k] >= TAIL_MIN`` and ``QR[k] > 0``, with ``x = 2k - 257``
and ``q = QR[k]``. The condition on *q* keeps the body of the histogram out of
the fit whatever ``TAIL_MIN`` is. A useful ``TAIL_MIN`` is 64 (tail
probability 1/16).
``x`` is the bin edge in half bins from the centre. For each tail the sums
``n``, ``Sq``, ``Sx``, ``Sqq`` and ``Sxq`` are taken over its points, and

.. code-block:: text

   Den   = n * Sqq - Sq * Sq
   valid = (n >= 2) and (Den > 0)
   sigma = valid ? sat16(rnd(|n * Sxq - Sq * Sx| * 2^(H+7) / Den)) : 0
   mu    = valid ? sat16(rnd((Sx * Sqq - Sq * Sxq) * 2^H / (2 * Den))) : 0
   DJ    = (both valid) ? sat16(mu_right - mu_left) : 0
   RJ    = (both valid) ? rnd((sigma_left + sigma_right) / 2) : 0

All results are in Q4.12 UI. Every product fits 64 bits signed (54 bits at
most). If a pattern count saturates while its bin keeps counting, ``N`` no
longer equals the sum of ``Hm``, and a right cumulative count below 1 gives
no point.

8.5 Results
-----------

The fit writes its results, with the window sequence number (windows
completed since the last ``clk_smp`` reset, modulo 65,536), into a second
result set. The second set is copied to the readable set whenever no read of
the results is open. Reading ``RES_SEQ`` closes any open read, copies the
newest complete set if it has not been copied, and opens a read. Reading
``RES_DISAGREE``, the last result register, closes it and copies a waiting
set. A ``clk_ring`` reset closes the read too. A read that starts at
``RES_SEQ`` and ends at ``RES_DISAGREE`` therefore never mixes two windows,
and polling ``RES_SEQ`` always sees the newest window.

9. Register ring and resets
===========================

Each ring node registers the incoming frame and forwards it on the next
``clk_ring`` edge. A frame whose ``ring_in_addr[15:12]`` equals
``ring_node_id`` and whose ``ack`` is low is for this engine. Every register
and bank word of the engine lives in the ``clk_smp`` domain and is reached
through one mailbox, a four-phase request and acknowledge pair with address,
direction and data held stable while the request is high. The frame rules,
the register map and the reset behaviour are given in the interface
specification.

10. Pipeline and latency
========================

The latency of a record is counted in ``clk_smp`` rising edges, from the
edge at which the port register takes its sample word to the edge at which
the consumer takes its beat (``m_axis_tvalid`` and ``m_axis_tready`` high).
It must stay at or below 24 cycles while ``m_axis_tready`` is high. Every
stage below is one register, so a path of *N* stages takes *N* cycles. The
following table gives the stages of a record of lane *L*, with the
registers that hold it.

====================================================== ======= ==================================================
Stage                                                  Cycles  Registers
====================================================== ======= ==================================================
port register, look-ahead word                         2       ``input_data``, ``word_data``
crossing flags, candidates and ranks, compaction and   3       flag stage, rank stage, ``lane_samples``
lane select
polyphase filter, sub-interval, refinement             6       ``filter_phase_*`` to ``edge_time``
edge phase, TIE, symbols, record                       4       TIE stages 1 to 3, the record (``rec_*``)
FIFO bypass into the output register                   1       ``output_data``
record of the word's own crossing                      16
carried crossing, one slot in the carry registers      17
====================================================== ======= ==================================================

The worst record is therefore a carried one, at 17 cycles at both levels.
The testbench prints this count as ``stream_latency_cycles`` in every run in
which ``m_axis_tready`` stays high, and its ``workload`` run, whose carries
come in consecutive slots, gives 17 at both levels (run record "Mutants and
Latency of Release 2.0").

10.1 Operand isolation
----------------------

A lane without an edge holds its datapath inputs still. These inputs are the
registers of the lane's pipeline stages other than their valid flags: the
lane's registers in the compaction, the interpolator stages, the TIE unit
stages up to the record, and stages B1 to B5 of the lane's pattern and
histogram banks. A stage of lane *L* has an edge in slot *k* when its flag in
the table below is set in slot *k*. A flag is set in slot *k* when it is 1
after the rising edge of ``clk_smp`` that starts slot *k*, which is the edge
that loads the stage with that slot's values. The registers of a stage may
take a new value only at the edge that starts a slot in which the stage has
an edge. In every other slot each of them keeps its value, whatever the other
lanes, the lane's other stages and the shared units do.

A carried crossing is an edge of lane 0 in the slot in which it is timed, and
sets ``lane_valid[0]`` in that slot like any other crossing. The carry
registers hold it from the slot that it is carried out of.

The following table gives the stages of one lane, their registers and their
flags. The compaction registers are lane *L*'s field of each port of the
detector (``lane_samples[40L+39:40L]`` and so on).

================= ============ ===================================================== ==================================
Unit              Stage        Registers                                             Edge in slot *k* when
================= ============ ===================================================== ==================================
Detector          compaction   ``lane_samples``, ``lane_level``, ``lane_pair``,      ``lane_valid[L]``
                               ``lane_rising``, ``lane_accum``, ``lane_carried``
                               (lane 0)
Detector          carry        ``carry_samples``, ``carry_pair``, ``carry_index``,   ``carry_valid``
                  (lane 0)     ``carry_rising``, ``carry_accum``
Interpolator      filter       ``filter_phase_0`` to ``filter_phase_8``,             ``filter_valid``
                               ``filter_pair``, ``filter_rising``, ``filter_prev``,
                               ``filter_accum``
Interpolator      select       ``select_numerator``, ``select_divisor``,             ``select_valid``
                               ``select_coarse``, ``select_prev``, ``select_accum``
Interpolator      upper,       ``*_remainder``, ``*_divisor``, ``*_quotient``,       ``upper_valid``, ``middle_valid``,
                  middle,      ``*_coarse``, ``*_prev``, ``*_accum``                 ``lower_valid``
                  lower
Interpolator      edge         ``edge_time``, ``edge_prev``, ``edge_accum``          ``edge_valid``
TIE unit          T1           ``stage1_offset``, ``stage1_anchor``,                 ``stage1_valid``
                               ``stage1_prev``, ``stage1_accum``
TIE unit          T2           ``stage2_whole``, ``stage2_round``,                   ``stage2_valid``
                               ``stage2_negative``, ``stage2_anchor``,
                               ``stage2_prev``, ``stage2_accum``
TIE unit          T3           ``stage3_tie``, ``stage3_weight``, ``stage3_spu3``,   ``stage3_valid``
                               ``stage3_spu5``, ``stage3_pointer``,
                               ``stage3_prev``, ``stage3_accum``
TIE unit          record       ``record_tie``, ``rec_pattern``, ``rec_prev``,        ``rec_valid`` or ``rec_gap``
                               ``rec_accum``, ``rec_disagree``
Pattern bank      B1           ``b1_address``, ``b1_tie``                            ``b1_valid``
Pattern bank      B2           ``b2_address``, ``b2_tie``, ``b2_read``,              ``b2_valid``, or ``ext_pending``
                               ``b2_from_b3`` to ``b2_from_read``                    in slot *k*-1
Pattern bank      B3           ``b3_address``, ``b3_word``, ``b3_residual``          ``b3_valid``
Pattern bank      bin          ``bin``                                               ``bin_valid``
Pattern bank      B4           ``b4_address``, ``b4_word``                           ``b3_valid`` in slot *k*-1
Pattern bank      B5           ``b5_word``                                           ``b3_valid`` in slot *k*-2
Histogram bank    B1           ``b1_address``, ``b1_field``                          ``b1_valid``
Histogram bank    B2           ``b2_address``, ``b2_field``, ``b2_read``,            ``b2_valid``, or ``ext_pending``
                               ``b2_from_b3`` to ``b2_from_read``                    in slot *k*-1
Histogram bank    B3           ``b3_address``, ``b3_word``                           ``b3_valid``
Histogram bank    B4           ``b4_address``, ``b4_word``                           ``b3_valid`` in slot *k*-1
Histogram bank    B5           ``b5_word``                                           ``b3_valid`` in slot *k*-2
================= ============ ===================================================== ==================================

B4 and B5 take the B3 flag of one and two slots before, because the lane
clock can stop with ``b4_valid`` still set. The read register ``b2_read`` also
takes the words that the fit sequencer or the ring reads from the bank, one
slot after ``ext_pending``. The record stage holds its fields after a record
like every other stage, and each reader qualifies them with ``rec_valid``.
Only the TIE output is forced to zero without a record (``record_tie`` AND
``rec_valid``), because the loop sum of the timing unit adds the TIE of every
lane.

The port register and the look-ahead, flag and rank stages of the detector
serve every lane and are no lane's inputs. Their sample copies load only as
taps of a pair that crosses (section 14.1), and their other registers
advance with every word slot. The reference phase of the timing unit changes in
every slot, and T2 adds the phase held from the lane's last edge in a slot
without an edge (``phase_held``), so that its adder stays still. The level
history reaches T4 through the lane's own pointer ``stage3_pointer``, and only
the word that a slot writes changes. Its two clamp words reach T4 forced to
zero in a slot without an edge (section 14.2).
The settings that the units read do not change while a run or its last fit
uses them (section 3.1).

11. Clocks, resets and modes
============================

``clk_smp`` runs at 888.889 ps and ``clk_ring`` at 10 ns, asynchronous to each
other. The functional mode is ``func``. In the scan shift mode ``shift``,
``scan_en`` is 1 and both clocks run at 10 ns. Scan uses mux-D flops (ASAP7
``SDFH``) in four chains, chains 0 to 2 on ``clk_smp`` and chain 3 on
``clk_ring``, with no lockup latches, at both levels. Release 1.4 adds one
functional flop on no chain, the ``STATUS[4]`` flag of the ``RUN`` interlock,
which a metal-only change built from a spare flop without scan (section 12).
The layouts of release 2.0 are built by the main flow from the sources of
release 1.4, so in both of them that flag is an ordinary scan flop.

Each domain has its own active-low reset, synchronized by two flops in every
domain that uses it and applied synchronously, because ASAP7 scan flops have
no asynchronous reset.

12. Floorplan
=============

The outline is a 1.5:1 rectangle at 54% utilization, placed along the data
flow from south to north. The following table gives the regions of ``jde``,
and section 15.4 gives those of ``jde4``.

======================================== =====================================================================
Region                                   Place
======================================== =====================================================================
Input registers, comparators             along the south edge, each sample under its own pins, sample 0 at the west
Crossing flags, compaction, lane select  a band north of them
Lanes 0 to 2                             three columns, west to east, with interpolator, TIE unit and bank logic
Shared timing unit                       between lanes 1 and 2
Banks                                    a row along the north edge, three lane pairs from the west
Fit sequencer, registers, ring node      the northeast corner, east of the bank row
Stream FIFO and output                   against the east edge, in the middle third
======================================== =====================================================================

The table gives the plan. The routed layout of ``jde`` in release 2.0 holds
the pins, the bank row and the clock pin as planned, and its units stand as
section 15.4 gives for ``jde4``, for the same reasons: the TIE units share a
band around the timing unit, the interpolators line the detector, and each
lane's bank logic stands south of its own pair. Its fit sequencer stands
west of the centre, south of the bank logic of lanes 0 and 1, and the
interpolator of lane 2 takes the northeast corner (run record "Four-Lane
Floorplan").

``clk_smp`` enters at the southwest corner. The root buffer of the tree
stands in the core row next to the pin and drives a trunk to a hub near the
centre, where the first-level clock gates sit: one for the front end, one for
each lane with its banks, one for the fit sequencer, one for the register
block, and an always-enabled gate for control, so that every sink passes
through the same number of gate levels. The insertion delay cap is 350 ps
and the skew cap 80 ps.

The tree is built with its root buffer at the hub, and the flow then moves
that buffer to the pin, so that the pin carries only a short stub. An
unbuffered trunk on the pin is a single capacitance in a timing model, which
makes a timer reading the model place every sink about 5 ps later than flat
timing does (run record "Hand-off Views against Flat Timing", section 7).
For the same reason each input port's buffer is set back next to its pin
after the tree, and fixed there. Placement pulls it up to 70 um towards its
loads, and a model that lumps that wire into the pin put ``smp_data[1]`` of
``jde4`` 3.7 ps off flat timing at FF.

The bank clock pins are taken off before the tree and hung on the register
tree after it. Each bank gets a buffer of its own beside its clock pins,
driven from the net one level above the leaf buffers of the bank's own
branch, at the point of that net nearest the pins. A bank buffer level with
the leaf buffers clocked the bank pins of ``jde4`` up to 28 ps after the
latest register, because of the two 25 fF pins and the wire out to the
histogram bank, and set a late spread of 71.1 ps at SS in the project's
clock check on the layout of commit 3441112.

Spare cells for later metal-only changes are placed after global placement
and scan stitching: groups of two flops, a clock gate, NAND, NOR, inverters,
AO22 and buffers with a tie cell, 1.5% of the placed cell area, spread over
the units in proportion to their area. Their inputs and clock pins are tied
low, their outputs are open, and none is on a scan chain. The flow lists
them in ``spare_cells.txt``, and the project's checks leave out the listed
cells and fail on a listed cell that is not such a spare.

A metal-only change takes its cells from the groups nearest to the logic it
joins, and the used cells leave the list. Release 1.4 built the ``RUN``
interlock from nine cells of the two northern groups of the register block
(run record "Metal-only ECO"). A spare flop has no scan input, so a used one
is listed by the scan check as a functional flop on no chain, with its
reason.

13. Sizes and margins
=====================

The rules of this section hold at both levels. The figures measured in
sections 13.3 to 13.6 are those of ``jde``, and section 15 gives those of
``jde4``.

13.1 Bit growth
---------------

Every accumulator is sized by the bit-growth rule of section 2, as the
following table shows, so that no sum wraps.

=============================== ============= ============ ========== ==========
Accumulator                     Term bits     Terms        Needed     Kept
=============================== ============= ============ ========== ==========
Pattern sum, one lane           13 (TIE)      65,535       29         32
Pattern count, one lane         1             65,535       16         16
Histogram bin, one lane         1             65,535       16         16
Merged sum S                    32            3 or 4 lanes 34         34
Merged count C, bin Hm          16            3 or 4 lanes 18         18
EDGES, DISAGREE                 18            128          25         25
DDJ product sum                 31            64           37         38
Tail sums Sxq, Sqq              20, 22        254          28, 30     64
Loop sum S[w]                   13            3 or 4       15         16
                                              records
=============================== ============= ============ ========== ==========

Three and four lanes both add two bits in the merge, so the merged widths
are the same at both levels, and four lanes give at most 4 x 65,535 =
262,140 in a merged count or bin, below 2^18.

13.2 Latency and fit
--------------------

A record leaves 16 cycles after its word is taken, and 17 for a carried
crossing, against the limit of 24 (section 10), at both levels.

The fit must end within the 8,192-slot gap after its window. Its schedule is
fixed and does not depend on the data or on ``LANES``. The pattern merge adds
the lanes of one address in cycles 3 to 6 of its 17-cycle step, the period of
the divider, and the histogram merge adds four bins in every step, a lane
that is not built giving zero. The following table gives the budget, in
cycles from the window's last slot, with ``H`` = ``HIST_SHIFT``.

============================== ===================================== ===============
Step                           Work                                  Cycles
============================== ===================================== ===============
wait                           last records of the window written    35
pattern merge                  128 addresses, 17 cycles each         2,185
histogram merge                64 words, 8 cycles each               522
tail fit                       48 products and four divisions of     274 + 4H
                               54 + H and 46 + H steps
DDJ separation, read-back      512 products, one a cycle             524
total                                                                3,540 + 4H
============================== ===================================== ===============

The fit therefore takes 3,552 cycles at ``H`` = 3, as the testbench's
interlock cases measure on ``jde`` (testbench notes, section 8), and at most
3,568 at ``H`` = 7, 44% of the gap. The measurement on ``jde4`` is to come
from its bench run.

13.3 Size and outline
---------------------

The first full-size synthesis gave 66,147 cells with four lanes and 52,191
with three, of which 8,117 are registers (run record "Outline for three
lanes"). The outline of ``jde`` is a 1.5:1 rectangle sized from the placed cell area
with taps, scan flops and an allowance for the clock tree and hold buffers,
plus the bank macros (each 8.36 x 33.6 um), at 54% utilization, and
``flow/config.mk`` derives it in one place. It was fixed from the routed
area at RTL freeze, 174.96 x 116.64 um. The power changes of section 14
came after the freeze and grew the routed cells by 405 um2, so release 1.0
was laid out on an outline derived again from their area (run record
"Outline after the power change"). Release 1.1 is back on the frozen
outline. Its scan chains take the flops of one clock gate in a run, hold
repair may use the delay cells, and synthesis and layout may use the small
xp cells that the platform bars against congestion (run record "Area
recovery"). Utilization at sign-off must stay at or below 54.5%. The
following table gives four layouts with the area measured by
sign-off.

=============================== ================ ================ ================ ================
Figure                          RTL freeze       Release 1.0      Release 1.1      Release 1.3
                                (commit          (commit          (commit          (commit
                                8326978)         71c3544)         4508505)         e1c21c9)
=============================== ================ ================ ================ ================
Die (um)                        174.96 x 116.64  178.416 x        174.96 x 116.64  174.96 x 116.64
                                                 118.944
Die area (um2)                  20,407           21,222           20,407           20,407
Core area (um2)                 19,500           20,271           19,500           19,500
Cells after synthesis           52,373           54,105           56,990           57,705
Standard-cell area (um2)        8,804            9,204            7,928            7,985
Utilization                     54.2%            54.1%            49.7%            50.0%
=============================== ================ ================ ================ ================

The standard-cell area leaves taps out, while utilization counts the taps
and the bank macros. The small cells raise the cell count, since logic
maps to more and smaller cells, and lower the area. Release 1.3 holds the
spare cells of section 12 (69 groups, 1.5% of the placed cell area).

13.4 Clock insertion
--------------------

The insertion budget from the ``clk_smp`` pin to the furthest sink is 350 ps
at the slow corner: the root buffer at the pin, a trunk to the hub (about
100 um on M6 and M7), the first-level gate (46 to 75 ps at the slow
corner), the gated tree below it and the second-level gates that synthesis
inferred. Every sink passes the
same number of gate levels, which keeps the skew within 80 ps. Port
registers sit within 5% of the period (44 ps) of the mean arrival.

On the routed design of commit e1c21c9 the project's clock check
gives a latest arrival of 287.3 ps at the slow corner, at the read clock pin
of the lane 1 pattern bank (Layout Runs, section 2). Sign-off puts every
``clk_smp`` port register within 7.7 ps of the mean arrival.

13.5 Clock skew
---------------

The skew limit of 80 ps is read against the spread of the clock arrivals
over every ``clk_smp`` sink (register and bank clock pins) at one corner
without derates, which is a property of the tree alone. Sign-off applies
the 5% OCV derate in every setup and hold check, with common path pessimism
removed, so counting it into skew as well would count it twice.

The project's clock check gives 52.3 ps at the slow corner on the routed
design of commit e1c21c9 (Layout Runs, section 2). It takes the
late arrivals, which all carry the same late derate, so its figure is 1.05
times the spread without derates. For information, the latest late arrival
against the earliest early arrival, each with its derate, spreads 84.1 ps at
the same corner. That is over 80 ps, but it counts the derates a second
time, and the limit is not read against it. Release 1.0 gave 43.5 ps and
77.8 ps, and release 1.1 47.2 ps and 81.6 ps.

13.6 Hold margin
----------------

The macro keeps a hold margin for chip integration. Its worst hold slack,
timed on the macro alone, must be at least +10 ps at every sign-off corner
(SS, TT and FF) and in both modes. Hold across the macro's pins can read 4 to
6 ps worse when the macro is timed flat in the chip top than on the macro
alone, and the rest of the margin covers the variation of the chip's tree at
the ``clk_smp`` pin. The layout flow mends hold to the margin on the routed
design in an ECO stage (run record "Hold Margin ECO"). The following table
gives the worst hold slack in the sign-off run of commit e1c21c9,
which meets the margin at every corner and in both modes.

====== =========== =========== ===========
Mode   SS (ps)     TT (ps)     FF (ps)
====== =========== =========== ===========
func   +34.0       +20.4       +12.9
shift  +34.0       +20.4       +12.9
====== =========== =========== ===========

The RTL freeze (commit 8326978) gave +4.0 ps at FF and did not keep the
margin.

14. Power
=========

The detector's sample copies and the timing unit's level history are built so
that a register loads only when its value is used, which lowers the power at
part load. Nothing changes at the ports.

14.1 Sample and settings copies
-------------------------------

After the port register the detector holds three copies of the sample word:
the look-ahead word ``word_data``, the flag stage ``flag_data`` and the rank
window ``rank_window``. Pair *n* reads samples *n-1* to *n+2*, so a copy of
sample *i* is needed only when pair *i-2*, *i-1*, *i* or *i+1* can be timed. A
copy is therefore loaded only when one of those pairs holds a crossing of a
threshold in use (``T1`` in NRZ, any threshold in PAM4) between two valid
samples. Every timed crossing is such a crossing. The following table gives
the condition for each copy.

============== ============== =============================================================
Copy           Samples        Loaded when
============== ============== =============================================================
look-ahead     0 to 13        the word is valid and pair *i-2* to *i+1* crosses, or for
                              samples 0 and 1, pair 14 or 15 of the word before crosses
look-ahead     14, 15         the word is valid
flag stage     0 to 15        pair *i-2* to *i+1* crosses, or for sample 15, pair 0 of the
                              next word crosses
rank window    s[-1]          pair 0 crosses
rank window    s[0] to s[15]  the flag-stage condition of the same sample held
rank window    s[16], s[17]   pair 14 or 15 crosses
============== ============== =============================================================

A copy that is not loaded keeps a sample that no lane reads. The port
register, the compares, the level codes, the hold-off state, the level words
of the history and the valid and slot flags advance in every valid slot. In
NRZ mode the low bit of each level code equals the high bit, and the TIE
units read only the high bit of each symbol, so the low bits of the level
words (``flag_levels``, ``rank_levels``, ``slot_levels`` and the history's
write bus) load only in PAM4 mode and hold in NRZ.

The detector keeps local copies of the thresholds, ``DIST`` and ``PAM4``,
which follow the settings of section 3.1 only while no word of a run is in its
port, flag and rank stages or the carry. The write that sets ``RUN`` sets
``PAM4`` at the edge at which it lands, and the first word of the run is taken
one edge later at the earliest, so the copies hold the run's settings from
slot 0. The words taken before the write that clears ``RUN`` are detected with
the settings of their run.

Each lane's TIE unit keeps its own copies of ``UPS`` and ``SPU``, and each
pattern bank one of ``HIST_SHIFT``, so that no setting crosses the die to
every lane. The TIE copies load at a ``clk_smp`` reset and when a setting
differs from its copy, and the lane clock runs for at least five cycles
before T1 reads them, so they equal the settings whenever they are read.

14.2 Level history and record stamp
-----------------------------------

The timing unit keeps the level codes of sixteen slots in sixteen words that
are written in turn, and no word moves. A pointer advances in every cycle and
names the word that the next slot writes, which is also the oldest word. A
valid slot writes its word and sets its valid bit, an invalid slot clears the
valid bit only, and slot 0 clears the other valid bits. History word *j* of
section 5.3 is stored word ``(pointer + j) mod 16``, so a centre index *h*
reads stored word ``(floor(h / 16) + pointer) mod 16`` at sample ``h mod 16``.
T3 takes the pointer of the cycle in which T4 reads (``stage3_pointer``). The
timing unit also presents history word 0 sample 0 and history word 9
sample 15 with their valid bits, which a clamped index reads.

The record stage counts the word stamp itself. The count is cleared with
slot 0 of a run and advances with each running slot, ten cycles behind the
slot flags of the detector. The slot after the last running slot reads the
last stamp plus one, which a crossing carried out of the last slot needs. For
the same crossing the timing unit's pair of reference phases, ``P[w]`` and
``P[w-1]``, advances with every running slot and once more in the slot after
the last running slot *E*, so that the carried crossing reads ``P[E]``, the
phase of its own word (section 5.2).

14.3 Clock gates and holding registers
--------------------------------------

Second-level gates are inferred by synthesis for each group of at least four
register bits that share an enable, as four-drive gates (``ICGx4``) of up
to 256 bits each, about 210 in all in ``jde``. The tree of a first-level
branch then reaches few gates, and the clock tree behind each gate runs only
in the cycles in which that gate is enabled. At a quarter of the edge rate
on pseudo-random NRZ, lane 1 of ``jde`` takes 0.128 records a cycle, about
one cycle of eight (run record "Power Breakdown of the Pseudo-Random
Workload"), but its first-level gate is open for nearly every cycle, because
a record keeps it open through all sixteen stages of the lane.

The register block has a first-level gate of its own, enabled by the OR of
the load conditions of its registers. The stop counter, the settings
pending flag and the mailbox acknowledge load only where their value
changes. The two stages of the request synchronizer and the pending
sequence flag stay on the control gate.

In NRZ mode the detector's compares of thresholds 0 and 2 hold. The
detector's crossing flags, rank selects, rank indexes and gap and drop flags
load only when their next or present value is not zero, so that they
hold zero without a clock edge in words without a crossing. The timing
unit's gain mask and constant part load only while acquisition is stopped.
Its slot flag chains load only when a flag moves, and its loop step and
gain select in the first slot of a run and then only when their value
changes. The detector's window fields (``flag_need``) and its gap count
load only when their value changes.
The TIE's edge-phase adder holds the phase of the lane's last edge in a slot
without an edge (section 10.1).

14.4 Standard-cell power
------------------------

Standard-cell power is measured on the routed design in three phases: full
load, a quarter of the full edge rate, and idle (``smp_valid`` low with
``RUN`` set and the ring running). Idle must stay at or below 15% of full
load, and quarter load at or below 45%, with every phase run for under
50,000 cycles. The power check judges the pattern workload and the
pseudo-random NRZ and PAM4 workloads (testbench notes, section 6), each with
its own full load. The following table gives the project's power check on
the routed ``jde`` of commit e1c21c9.

======================== ======================================================= ============
Figure                   Value                                                   Limit
======================== ======================================================= ============
Full load                29.069 mW (pattern), 26.488 mW (NRZ), 28.332 mW (PAM4)  \-
Quarter load             12.074 mW, 11.730 mW, 12.096 mW                         \-
Idle                     0.975 mW (pattern), 0.985 mW (pseudo-random)            \-
Quarter load / full      41.5%, 44.3%, 42.7%                                     45%
Idle / full              3.4%, 3.7%, 3.5%                                        15%
Corner                   TT                                                      \-
Parasitics               TT extraction of the hand-off views, equal to           \-
                         sign-off's
Activity                 the testbench's power run on the routed netlist,        50,000
                         10,000 cycles a phase                                   cycles
Run                      power check, commit e1c21c9                             \-
======================== ======================================================= ============

The bank macros (six in ``jde``, eight in ``jde4``) are left out of the
ratios. Their power view is typical only, so their figures are estimates.

15. Four-lane derivative
========================

Release 2.0 adds ``jde4``, the RTL of release 1.4 with ``LANES`` = 4 under
the top module ``jde4``. Both top modules include one body, so every
instance path below the top (``u_detect``, ``g_lane[k].u_interp``,
``u_regs``, ``u_ring``, ``g_gate[k].u_gate_lane`` and the rest) is the same
at both levels. No unit is reduced and nothing is added for size. ``jde4``
is signed off with ``signoff/jde4.toml`` against its own locked limits, which
hold every target of ``jde`` and take eight banks at 3 mW each.

Both levels are laid out by the main flow from the sources of release 1.4,
with the ``RUN`` interlock in the RTL. The one change of function in release
2.0 is the hold-off of section 3.3, at both levels. ``jde`` is laid out again
on its frozen outline of 174.96 x 116.64 um, and the level parameter must not
change its layout. Release 1.4, the metal-only change, keeps its signed-off figures.
Its commit holds no limits of ``jde4``, and the lock check needs a copy of
every locked file, so it is rebuilt from that commit in a clean clone with
no lock folder beside it, and its DEF and GDS are held to the release
checksums (``runs/release_1.4.sha256``).

15.1 Ports and registers
------------------------

The ports, clocks, resets, modes and port prefixes of ``jde4`` are those of
``jde``. What is seen at the ports and registers differs only as the
following table shows (interface specification, sections 1, 4.2 and 4.4).

=================================== ============================= =================================
Item                                ``jde``                       ``jde4``
=================================== ============================= =================================
``ID`` reset value                  0x4A444503                    0x4A444504
Stream slot 3 (data bits 63 to 48,  always empty, tied to 0       lane 3
keep bits 7 and 6)
Bank words at 0xB00 to 0xBFF and    not built, access refused     pattern and histogram bank of
0xF00 to 0xFFF                      and ``STATUS[3]`` set         lane 3
Records a slot, terms of *S[w]*     up to 3                       up to 4
``CNT_DROP`` at 4.5 GBd, four       about one a word              0 while *n* words hold at most
crossings a word                                                  4\ *n*\ +1 crossings
=================================== ============================= =================================

At four records a slot the tracking loop settles only with ``LOOP_GAIN`` of
5 or more (section 5.1). The carry at 4.5 GBd is given in section 3.4. The
merged sums keep 34 bits and the merged counts and bins 18, which the
bit-growth rule gives for four lanes as for three (section 13.1). The fit
takes the cycles of section 13.2 at both levels, at most 3,568 of the
8,192-slot gap.

15.2 Size
---------

The following table gives the first synthesis of ``jde4`` (commit 6744a05,
slow corner) beside that of ``jde`` at the same commit.

============================== ============ ============ ==========
Figure                         ``jde``      ``jde4``     Ratio
============================== ============ ============ ==========
Cells                          57,711       71,502       1.24
Registers                      8,199        9,552        1.17
Standard-cell area (um2)       8,310        10,394       1.25
============================== ============ ============ ==========

The requirements plan four lanes at about 50,000 cells, as an estimate. The
planned size of ``jde4`` is corrected to its synthesized count, about 71,500
cells and 10,400 um2, and is neither padded nor cut. The fourth lane, with
its share of the compaction, the stream and the fit's bank ports, adds 13,791
cells.

15.3 Outline
------------

The outline is a 1.5:1 rectangle at 54% utilization, derived in the flow
settings as for ``jde`` (section 13.3). Utilization counts cells, taps,
clock and hold buffers and spares, without fill, plus the eight banks of
280.9 um2 (2,247 um2), over the core.

The routed standard-cell area of ``jde`` was 96% of its synthesized area,
7,985 um2 on the layout of release 1.3 against 8,310 um2 at the synthesis of
commit 6744a05, whose RTL adds only the interlock to that of release 1.3.
``jde4`` is therefore estimated at about 10,000 um2 of routed cells. With the banks and taps, 54% gives a first
outline of about 190 x 127 um (about 24,100 um2 of die), on which the
routed layout is expected near 53%. The first full layout of ``jde4`` runs
on that outline.

An outline taken from placed area would be too small. In ``jde`` the cells
grew 9.1% from placement (8,252 um2) to the hold repair (9,000 um2), and the
spares add 1.5%, so 54% of the placed area of ``jde4`` would route at about
58.6%, over the sign-off bar of 54.5%. The outline is therefore derived once,
from the routed area of the first full layout at 54%, and the next layout
runs on it. Its die area joins the locked limits as a goal on
``die_area_um2`` only after a layout on it shows 54.5% or less.

The following table gives the derivation (run record "Four-Lane
Derivative: First Full Pass"). The first layout grew the synthesized
standard cells of ``jde4`` (8,193 um2 without the banks) by the factor of
1.209 that ``jde`` showed from synthesis to routing at the same commit, and
routed at 53.1%. Its routed area of 9,817 um2 with the banks at 54% gives the
fixed outline of 188.784 x 125.856 um (23,759.6 um2), set in
``flow/jde4.mk`` at commit 9785236.

=============================== ================== ================== ==================
Figure                          First layout       Second layout      Release build
=============================== ================== ================== ==================
RTL                             commit 6744a05     commit 6744a05     frozen, 3a1650c
Outline (um)                    189.216 x 126.144  188.784 x 125.856  188.784 x 125.856
Routed cells, without fill      9,817 um2          9,848 um2          9,916 um2
Utilization with the banks      53.1%              53.3%              54.1%
=============================== ================== ================== ==================

The release build gives 54.06% at sign-off, within the bar of 54.5%, so the
die area of 23,760 um2 is the goal of ``signoff/jde4.toml``.

15.4 Floorplan
--------------

The data flow runs south to north as in ``jde``. The pins, the bank row, the
lane channels, the clock pin and the hub are placed by script. The units are
placed by the flow's placer, bounded only by them, and do not stand in the
four lane columns that the plan first set. The following table gives the
regions that the routed layout of the release build holds (run record
"Four-Lane Floorplan", which shows the placement by unit).

======================================== ======================================================================
Region                                   Place
======================================== ======================================================================
Input registers                          along the south edge, under their pins
Comparators, crossing flags, compaction  the middle of the south band, about x = 90 to 134 um and up to
into four lanes, lane select             y = 40 um
Interpolators                            along the south half beside the detector, in the order 0, 3, 2, 1
                                         from the west
TIE units                                one band across the middle (y = 30 to 66 um), shared by the four
                                         lanes
Shared timing unit                       in that band, its level-code history in the west and its phase
                                         accumulator and loop east of the centre
Bank logic                               south of its own lane pair, within 19 to 25 um of its banks
Banks                                    a row along the north edge, four lane pairs from the west, each pair
                                         facing its own logic channel of 14.1 um, 123.3 um of the width
Fit sequencer                            the northeast corner, east of the bank row, about 63 um wide, with a
                                         third of its area west of it around the banks of lanes 2 and 3
Registers, ring node                     from the ring pins on the north edge south and west of the corner
Stream FIFO and output                   against the east edge, in the middle third
======================================== ======================================================================

Two shared buses set this layout. Every TIE unit reads the timing unit's
level-code history (512 bits) and both 32-bit phases, so the four TIE units
stand around the timing unit and the history stays short, where lane columns
would carry it across the width four times. Every interpolator takes its 40
samples from the detector's lane select, so the interpolators line the
detector in the order that placement finds. Only the bank logic is held to
its own pair, by its banks. The interpolators and TIE units therefore lie 56
to 186 um from their own banks, on the whole no nearer to them than to the
others', and the long hop of each lane is the record from its TIE unit to
its bank logic.

The lane columns are not set as fences. Exclusive fences as wide as the bank
pairs, each holding its lane's cells at 55%, lengthen the wiring of global
placement by 24% and put its busiest 1% at 13.9 times the routing target,
against 1.06 without them. Most of that growth is the timing unit's history
and phases crossing the columns to the TIE units. Fences whose groups hold
none of the lanes' cells stop global placement (GPL-0301), because the other
cells must then fit in the 7,623 um2 outside them.

The mixing costs neither timing nor routing. None of the 100 worst setup
paths at SS runs from one lane to another. They lie inside an interpolator
or TIE unit, or run from the detector to an interpolator or from a TIE unit
to the timing unit, over a mean of 9 to 42 um. The tightest spot of the
global route, at (86.6, 84.4) um and 115% of what detailed routing can fill,
lies beside the mouth of lane 2's histogram channel, where the eight banks'
read words meet the fit sequencer's merge and the bank-word select of the
ring reads. Global routing ends with no edge over capacity and detailed
routing with no violation.

A lane pair (two banks and their channel) is 30.816 um wide as in ``jde``,
so the bank row takes 123.264 um from the west edge of the core. Every port
keeps its edge of ``jde``. The following table gives the stretch and pitch
of each group on the estimated outline.

======================= ======= ======== ============================================= ==============
Ports                   Edge    Pins     Stretch                                       Pitch (um)
======================= ======= ======== ============================================= ==============
``smp_data``,           south   161      the core width less 2 um at each end, about   about 1.15
``smp_valid``                            183 um
``m_axis_*``            east    92       the middle third, about 42 um                 about 0.46
``ring_*``,             north   108      east of the bank row, about 60 um             about 0.56
``clk_ring``,
``rst_ring_n``
``clk_smp``             west    1        the southwest corner                          \-
``rst_smp_n``,          west    10       south of the bank row                         \-
``scan_*``
======================= ======= ======== ============================================= ==============

The ring pins, on M5, are spaced more tightly than on ``jde`` (about 0.70 um),
and still at more than ten M5 tracks each.

15.5 Clock
----------

The tree has the structure of ``jde`` (section 12): the pin at the
southwest corner with the root buffer beside it, a trunk on M6 and M7 to the
hub near the centre, and eight first-level gates there, for the front end,
each of the four lanes with its banks, the fit sequencer and the register
block, and the always-enabled gate for control. Every sink passes the same
number of gate levels, and each bank's clock buffer hangs on the net one
level above the leaf buffers of its own branch.

The insertion cap is 350 ps at the slow corner and the skew cap 80 ps. On
``jde`` the latest arrival was 287.3 ps at SS, at the read clock pin of the
lane 1 pattern bank (section 13.4), and the reach from the pin to the
northeast corner is 292 um. The reach of ``jde4`` is about 317 um. No layout
of ``jde`` measured its insertion by branch, or split it into wire and
gates, so the insertion of ``jde4`` is planned at 312 ps at SS, the whole of
``jde``'s insertion scaled by the reach, with skew within 80 ps and the port
registers within 44 ps of the mean arrival. Section 15.8 gives the
figures of the project's clock check and of sign-off's ``clocks`` on the
routed ``jde4``.

15.6 Power grid
---------------

The grid of ``jde4`` keeps the layers, widths and via rules of ``jde``
(Gotland-JDE Power Grid and Bumps, section 1), and takes each bank as 3 mW.
The bump sites stand for the chip's bumps, so they keep the pitch of ``jde``,
21.6 um by 38 um, and are not moved to suit the outline. Nine columns are
centred on the width, and the last of three rows stays 20.64 um from the
north edge, as in ``jde``, because the worst drop of ``jde`` on both rails
lies in the bank row. The following table gives the sites for a die of width
*W* and height *H* (um), with ``VDD`` where the sum of row and column index
is even, so that ``VDD`` has 14 bumps and ``VSS`` 13.

=========== ==================================================================
Rows (y)    H - 96.64, H - 58.64, H - 20.64 (about 30.1, 68.1 and 106.1)
Columns (x) (W - 172.8) / 2 + 21.6 k, for k = 0 to 8 (from about 8.6)
Pad         16 x 16 um, centred on the site, as for ``jde``
Feed        five points, 3.5 um apart, on every M9 strap of the bump's rail
            that lies wholly under the pad and inside the die
=========== ==================================================================

The pad centres of columns 0 and 8 lie 172.8 um apart, so their pads stay
inside the die only on a width of 188.8 um or more. The outline is derived
at 54% all the same, with no floor on the width. On a narrower die the outer
pads overhang the side edges, and they feed only the straps that lie wholly
under them inside the die.

The load rises more than the bump count. The cells grow with the
synthesized area (1.25 times) and the banks from 18 to 24 mW, so the load of
each rail rises by 25% to 33%, against 14 bumps for 12 on ``VDD`` and 13 for
12 on ``VSS``. Scaling the drop of release 1.1, 2.36% on ``VDD`` and 2.20% on
``VSS`` (run record "Area Recovery"), by the load per bump gives 2.5% to 2.7%
on each rail. That overstates the drop in the bank row, whose own load per
unit area does not change, but ``jde`` leaves only 0.14 points of the
specification's 2.5% on ``VDD``, no more than the rise, so the grid of
``jde`` alone is not enough.

M8 and M9 carry most of the drop at the bank row and already have the
widest straps that the rules allow (2 um). The grid of ``jde4`` therefore
sets them on a 6.4 um pitch instead of 7.2 um, which adds 12.5% to their
metal over the whole core and leaves 1.2 um between neighbouring straps,
against the rules' 1.0 um. M5 to M7 keep their pitch of 5.4 um. ``jde``
takes the same pitch in release 2.0, because on 7.2 um its drop at full
load reached 2.58% on ``VDD`` at the supply of lane 0's histogram bank (run
record "Sign-Off Power Window and Static Drop"), so both levels now share
one grid. Section 15.8 gives the drop of each rail and the share left to the
chip grid.

15.7 Power
----------

The power targets of ``jde`` hold for ``jde4`` on the same three workloads.
On the pattern workload quarter load is a quarter of the full edge rate,
four edges a cycle at full load and one at quarter load, which is the
specification's target. The two pseudo-random workloads are further aims of
the design. Each workload's full-load phase runs at the densest edge rate set
for its signal within 4 to 16 samples per UI, and its quarter-load phase at a
quarter of that rate, each within 2%. The following table gives the phases.

================== ================================== ================================== ===============
Workload           Full load, crossings a word        Quarter load, crossings a word     On ``jde``
================== ================================== ================================== ===============
pattern            4.0, the clock pattern at 4        1.0, a transition every fourth UI  3.0 and 0.75
                   samples per UI (4.5 GBd)           at the same rate, all in lane 0
pseudo-random NRZ  3.0, as on ``jde``                 0.75, as on ``jde``                3.0 and 0.75
pseudo-random PAM4 4.0, the level walk at 4 samples   1.0, two PRBS23 bits a symbol at   3.0 and 0.75
                   per UI, a timed step in every UI   8 samples per UI
================== ================================== ================================== ===============

Pseudo-random NRZ carries four crossings a word only with a transition in
every UI, which is the clock pattern. Its full load therefore keeps the
signal of ``jde``, with a transition in three UI of four, and its 3.0
crossings a word are taken as its densest rate. At its quarter load two
crossings can fall in one word, and lane 1 takes the second, 0.128 records a
cycle on ``jde`` (section 14.3). The estimate below takes the same share for
``jde4``, and the testbench's power run of ``jde4`` gives 0.128 records a
cycle as well (design review, row 60). The PAM4 walk has a timed step in
every UI, so its densest rate is four crossings a word. Its full load at 3.0, as on ``jde``, would never
reach lane 3 and would pay the fourth lane's standing costs in both phases.
Quarter load must stay at a quarter of its own full load. Pseudo-random NRZ
at 1.0 crossings a word, a quarter of four lanes' rate, against its full
load of 3.0 is estimated at about 48.8%, over 45% (run record "Four-Lane
Power Estimate"). That phase is not run, and the figure is not measured.

The following table gives the ratios measured on ``jde`` (section 14.4) and
those estimated for ``jde4`` from the unit breakdown of ``jde``, before any
layout of ``jde4`` (run record "Four-Lane Power Estimate"). The estimates rest
on the typical-only bank view.

================== ============== ============== ============== ==============
Workload           ``jde``        ``jde4``       ``jde``        ``jde4``
                   quarter/full   quarter/full   idle/full      idle/full
                                  estimated                     estimated
================== ============== ============== ============== ==============
pattern            41.5%          39.0%          3.4%           2.9%
pseudo-random NRZ  44.3%          41.9%          3.7%           3.8%
pseudo-random PAM4 42.7%          40.0%          3.5%           3.0%
================== ============== ============== ============== ==============

PAM4 at 3.0 crossings a word would instead give about 43.5%. The front end,
which does not shrink with the edge rate, draws about half of the
quarter-load power, and is where a ratio over 45% would be cut. Sections
15.8 and 15.9 give the ratios that the project's power check measured on the
routed ``jde4`` with all three workloads.

15.8 Measured figures
---------------------

The figures below belong to the layouts of commit 133a7e8 at eight threads,
which hold the root buffer and the input buffers at their pins, the bank
clock buffers of section 12, the M8 and M9 straps on 6.4 um at both levels
and the power changes of section 14. Sign-off's whole run with ``--record``
gave SIGNOFF PASS on them at both levels. The checks that were not run on
these layouts keep the figures of an earlier run, named in the last column.
The following table gives the runs.

=========== =====================================================================
Run         Made by
=========== =====================================================================
133a7e8     sign-off's whole run with ``--record`` on the layouts of commit
            133a7e8, its testbench runs included
clock       the project's clock check (``make clock-check CLOCK_STAGE=6_final``)
            on the same layouts
3a1650c     ``make signoff`` of commit 3a1650c in a clean clone at eight threads
            (run record "Four-Lane Derivative: First Full Pass")
76dc860     the project's power check on the layouts of commit 76dc860 at four
            threads, whose RTL is that of 133a7e8 (run record "Power Ratios
            with Margin")
=========== =====================================================================

The following table gives the figures of both levels against their targets.
The edges dropped are those of the two advance runs of the workload, at 4.0
and 4.2 samples on ``jde4`` and at 5.3 and 5.5 samples on ``jde``.

=================================== ========================== ============== ============== ========
Figure                              Target                     ``jde``        ``jde4``       Run
=================================== ========================== ============== ============== ========
timed edges per lane and cycle      at least 1.0               1.0            1.0            133a7e8
edges dropped, advance runs         0 within 1 UI of advance,  0 and 1        0 and 1        133a7e8
                                    exactly 1 just over it
worst stream latency                at most 24 cycles          17             17             133a7e8
setup slack, SS                     at least 0 (aim +15 ps)    +20.1 ps       +15.1 ps       133a7e8
hold slack, FF                      own margin 10 ps           +13.0 ps       +13.0 ps       133a7e8
insertion of ``clk_smp``, SS        at most 350 ps             271.5 ps       293.0 ps       clock
skew, late spread, SS               at most 80 ps              26.7 ps        37.8 ps        clock
port registers to mean arrival      44 ps                      9.6 ps         9.3 ps         133a7e8
utilization                         54% derived, 54.5% bar     50.6%          54.1%          133a7e8
power at the carry series           \-                         83.3 mW        102.9 mW       133a7e8
static drop, ``VDD``                at most 2.5%               2.45%          2.28%          133a7e8
static drop, ``VSS``                at most 2.5%               2.24%          2.30%          133a7e8
gated flops                         at least 90%               98.78%         98.95%         3a1650c
SLVT share, routed                  at most 25%                5.74%          12.04%         3a1650c
scan chains                         four, every flop shifted   8,428 flops    9,839 flops    3a1650c
idle / full, pattern                at most 15%                2.9%           2.8%           76dc860
quarter / full, pattern             at most 45%                40.6%          41.6%          76dc860
quarter / full, pseudo-random NRZ   at most 45%                43.5%          40.8%          76dc860
quarter / full, pseudo-random PAM4  at most 45%                42.5%          40.3%          76dc860
=================================== ========================== ============== ============== ========

Sign-off takes the drop at its power over the workload's carry series
(``carry_start_ns`` to ``carry_end_ns``), the full-load phase with the most
standard-cell power, in which every bank accumulates in every slot. The
power there includes the banks, each at its Liberty power and the 3 mW of
the specification. Averaged over the whole workload run, whose stopped spans
between its phases take most of its time, the power of ``jde`` was 45.4 mW
on the build of 3a1650c and its drop 1.58% on ``VDD``, which understated the
load of the grid (run record "Sign-Off Power Window and Static Drop"). The
worst drop of every rail lies at the supply node of a bank in the bank row:
lane 0's histogram bank on ``VDD`` at both levels, lane 2's pattern bank on
``VSS`` of ``jde`` and lane 3's on ``VSS`` of ``jde4``. The chip grid may
therefore take 0.05 points on ``VDD`` and 0.26 points on ``VSS`` of
``jde``, and 0.22 and 0.20 points on ``jde4``.

The insertion of ``jde4`` is 19.0 ps under the plan of 312 ps. Its late
spread fell from 71.1 ps on the layout of commit 3441112, where the bank
buffers stood level with the leaf buffers, to 37.8 ps. The latest sink at
SS is now a register of lane 2's histogram bank logic at both levels,
against a bank clock pin before. The setup slack of ``jde4`` keeps the aim
of +15 ps by 0.1 ps.

15.9 RTL freeze
---------------

The RTL of release 2.0 was frozen at commit 3a1650c after the first full
pass of both levels. Later RTL changes name their reason from a report, a
review finding or a failing test.

The changes of section 14 to the settings copies, the NRZ level words and
the registers that repeat their value (commits 17188a8 to 76dc860) came
from the unit breakdown of the release build, where two quarter-load
ratios lay within 0.1 point of 45%. Laid out at four threads, they give the
following ratios of quarter to full load (run record "Power Ratios with
Margin"), and full load falls in every workload.

================== ============ ============ ============ ============
Workload           ``jde``      ``jde``      ``jde4``     ``jde4``
                   3a1650c      76dc860      3a1650c      76dc860
================== ============ ============ ============ ============
pattern            41.6%        40.6%        44.9%        41.6%
pseudo-random NRZ  45.0%        43.5%        43.1%        40.8%
pseudo-random PAM4 43.0%        42.5%        41.4%        40.3%
================== ============ ============ ============ ============

16. Fast grade
==============

``jde4f`` is the four-lane engine closed at 1.25 GHz (800 ps), for an ADC of
20 GS/s. It is the RTL of release 2.0 with ``LANES`` = 4 under the top module
``jde4``, so the testbench and model of release 2.0 serve it unchanged. Its
function, ports, registers, cycle counts and latency are those of ``jde4``.
At one timed edge per lane per cycle and 4 to 16 samples per UI it covers
1.25 to 5.0 GBd. It is signed off with ``signoff/jde4f.toml`` against its own
locked limits, which hold every target of ``jde4`` at 800 ps and take each
bank at 3.35 mW, the 3 mW of the requirements scaled to the clock. Its
hand-off views carry the grade in their file names (``jde4f.lef``,
``jde4f_SS.lib`` and so on) and the macro name ``jde4`` inside.

The level's design description (``designs/jde4f.json``) gives the period,
which the build passes to the constraints in ``JDE_SMP_PERIOD_PS``, and its
flow settings (``flow/jde4f.mk``) give the outline and the strap pitch. No
other setting of the flow differs from ``jde4``.

16.1 Pipeline and latency
-------------------------

The fast grade adds no register. The plan expected every endpoint with less
than about 90 ps of slack at 1.125 GHz to need a change at 800 ps, and
listed a register for each stage outside the loop ring, the fit, the
register block and the mailbox. The first placement at 800 ps, with scan
flops, clock gates, 5% OCV and 27 ps of uncertainty in, missed by 21.8 ps at
SS before the placement's repair and met by 36.1 ps after it, and work on the
RTL was to stop within 40 ps (5% of the period). The first full pass then
met setup at sign-off with +20.0 ps. The following table gives the paths of
the plan on the layout of the derived outline (section 16.3), from the
project's own timer with extracted wires at SS (``make hop-paths`` and the
placement report on the routed database).

================================================ ================= ===================
Path                                             Plan at 800 ps    Routed, 800 ps
================================================ ================= ===================
detector's lane samples into the filters         register at the   +15.3 ps
                                                 receiving end
interpolator divider, refinement                 one more stage    +22.0 ps
interpolator into the TIE unit, same lane        register in T1    +22.3 ps
TIE unit internal, T2 to T4                      restructure       +18.6 ps
TIE units into the loop adder (loop ring)        no register       +18.9 ps
pattern bank B2 from registered read data        restructure       +22.1 ps
histogram bank B2                                \-                +128.2 ps
``m_axis_tready`` into the stream                final select      +15.5 ps
record hop, TIE unit to bank logic, four lanes   checked first     +175.8 to +218.7 ps
================================================ ================= ===================

Sign-off's worst setup path on the final layout of the first full pass
(commit a86d740) is ``m_axis_tready`` into the stream's clock gate, at
+17.6 ps, against the release aim of +15 ps. On the layout of release 2.2 it
is the same port into the stream's ``buffer_count[0]``, at +16.3 ps after
the ECO stage's setup repair (run record "Release 2.2").

The cycle counts of the loop ring, the bank update, the fit sequencer, the
register block and the mailbox are therefore those of sections 5.1, 7.3,
13.2 and the interface specification, and the accept and drop rule of
``m_axis_tready`` is unchanged. A record takes 16 cycles and a carried one
17, as in section 10, against the bound of 24. The testbench's
``stream_latency_cycles`` is 17 at 800 ps.

16.2 Size
---------

The first synthesis of ``jde4f`` at 800 ps gave 73,013 cells, 9,844
registers and 8,397 um2 of standard cells, against 72,472 cells at 888.9 ps
from the same RTL. The plan's estimate of about 78,000 logic cells assumed
added registers and upsizing, and is corrected to the synthesized count.
Sign-off counted 72,665 logic cells, buffers and ties aside, on that RTL
(72,568 on the RTL of release 2.2), under the locked ceiling of 100,000. The layout adds little: the routed cells of the first
layout, taps, clock and hold buffers and spares included, take 10,092 um2,
0.7% over the 10,022 um2 of the release build of ``jde4``. Timing repair at
800 ps uses more SLVT cells than at 888.9 ps, 20.1% of all cells on the routed
layout of commit a86d740 against 6.2% on ``jde4``, and 22.9% against 7.5% on
the layouts of release 2.2, within the specification's 25%.

Synthesis maps with both flavours at once and gives 30.6% SLVT at 800 ps
(23.7% at 888.9 ps). The layout's repair does not try LVT before SLVT: it
sizes every cell over both flavours together, for slack and area, and swaps
the flavour in either direction. The timing-driven global placement takes
the share to 19.7%, the repairs after placement and the tree hold it near
20%. At ``jde4``, whose period is 88.9 ps longer, the repair at global route
takes it from 11.6% to 6.2% (``make slvt-by-unit`` on each saved stage of the
layouts of commit a86d740). Half of the SLVT cells of ``jde4f`` are in the
interpolators, and 91% of those lie on paths with less than 80 ps of setup
slack; the run record "Release 2.1" gives the table by unit with the
endpoints.

16.3 Outline
------------

The outline is a 1.5:1 rectangle at 54% utilization, derived once in the
flow settings as for ``jde4`` (section 15.3). The first layout ran on
``jde4``'s routed area grown by 8% for the registers that the plan expected,
10,600 um2, which gave 194.832 x 129.888 um. The following table gives the
derivation (run record "Fast Grade: First Full Pass"). The column of the
derived outline is its final layout, with the bank straps of section 16.5.

=============================== ================== ==================
Figure                          First layout       Derived outline
=============================== ================== ==================
RTL                             release 2.0        release 2.0, frozen
Outline (um)                    194.832 x 129.888  190.944 x 127.296
Setup at placement, SS, before  -21.8 ps           -21.1 ps
repair
Setup at placement, SS, after   +36.1 ps           +38.5 ps
repair
Routed cells, without fill      10,092 um2         10,082 um2
Utilization with the banks      50.9%              52.8%
Setup, SS / hold, FF            +20.0 / +13.1 ps   +17.6 / +13.0 ps
(sign-off)
=============================== ================== ==================

The derived die area of 24,306 um2 routes at 52.8%, within the bar of 54.5%,
and the locked limits of ``jde4f`` hold it as a goal of at most 24,307 um2.

The derivation itself leaves the outline about one point under 54%, as it
left ``jde4``'s second layout at 53.3%. It sizes the core at 54% (22,850 um2,
123.42 um high), adds both core margins of 1.296 um and half of the banks'
2.16 um grid step to the height, and takes the width as 1.5 times that
height. Only the height snaps to the banks' grid, but the width carries the
margins and the half step times 1.5, so the core comes out 3.22 um wider and
0.51 um higher than the 54% core, 23,342 um2 in all. At the routed area that
the derivation used this gives 52.86%, and the following table splits the
1.14 points (``flow/config.mk``, outline formula).

======================================================= ============= ============
Cause                                                   Core area     Points of
                                                        (um2)         utilization
======================================================= ============= ============
core margin, times 1.5 in the width (1.30 um)           160.6         0.37
half grid step of the banks, times 1.5 in the width     200.8         0.46
(1.62 um)
width on the 0.432 um site grid (0.30 um)               37.3          0.09
height: rounding (0.20 um) and the grid step at the     93.8          0.22
core's top taking 0.31 um less than its allowance
======================================================= ============= ============

The formula stays as it is for ``jde4f``, because its outline is fixed at
the RTL freeze and locked.

16.4 Floorplan and clock
------------------------

The edges, pins, pin order, bank row, lane channels, clock pin, hub and
tree of ``jde4`` stand unchanged (section 15.4 and 15.5). The units stand
where placement puts them, as on ``jde4``: the four TIE units gather east of
the hub beside the shared timing unit, and each lane's bank logic stays in
its channel under its banks. From the cells of a TIE unit to its
banks' pin side the mean Manhattan distance is 81.6 to 137.6 um, against
62.3 to 151.0 um on the release build of ``jde4``. The record hop keeps at
least 175.8 ps, so no placed path at 800 ps calls for moving a unit.

The project's clock check gives the following figures on the routed layouts
at SS, against the cap of 350 ps and the aim of 330 ps for insertion, and the
cap of 80 ps and the aim of 65 ps for skew (the late spread).

=========================== ============== ============== ==============
Figure                      First layout   Derived        ``jde4``,
                                           outline        release 2.0
=========================== ============== ============== ==============
insertion, latest sink      293.9 ps       298.1 ps          293.0 ps
skew, late spread           44.5 ps        30.0 ps         37.8 ps
=========================== ============== ============== ==============

16.5 Power grid
---------------

Power rises with the clock by 11% before any upsizing, and the banks draw
3.35 mW each, so the drop of ``jde4`` (2.28% on ``VDD`` and 2.30% on
``VSS``) would reach about 2.6%. The worst drop of every rail of ``jde4``
lies at a bank supply in the bank row (section 15.8), so the grid of
``jde4f`` sets the M8 and M9 straps on a 6.0 um pitch instead of 6.4 um,
which adds 6.7% to their metal and leaves 1.0 um between neighbouring
straps, the rules' spacing. The bump sites keep the pitch of ``jde``, nine
columns centred on the width and the last row 20.64 um from the north edge.

That was enough on the first outline but not on the derived one, where the
drop of ``VDD`` reached 2.68% at lane 0's histogram bank. About 13 mV of its
18.7 mV lay between the grid and the bank. A bank feeds its M4 bars only
from the M5 straps that cross it, one or two of each rail at the core pitch
of 5.4 um, 0.12 um wide and tied to M6 every 5.4 um along the bank's
33.6 um, and how many cross a bank moves with the outline. The bank grid of
``jde4f`` therefore adds M5 straps on 1.8 um over the inside of each bank,
four of each rail, clear of its pin edge and tied to M6. M1 to M7 elsewhere
keep the grid of ``jde4``. The following table gives sign-off's static drop
at the workload's carry series.

=========================== ============== ============== ============== ==============
Figure                      First layout   Derived        Derived        ``jde4``,
                                           outline        outline, bank  release 2.0
                                                          straps
=========================== ============== ============== ============== ==============
power at the carry series   114.3 mW       114.4 mW       114.8 mW       102.9 mW
static drop, ``VDD``        2.41%          2.68%          1.53%          2.28%
static drop, ``VSS``        2.35%          2.48%          1.62%          2.30%
=========================== ============== ============== ============== ==============

With the bank straps the worst drop of both rails lies at the clock buffers
of the bank clock pins in the bank row, and the chip grid could take 0.97
points on ``VDD`` and 0.88 points on ``VSS`` of that layout; on the layout
of release 2.2 it may take 0.98 and 0.89 points (integration notes, section
12.7).

16.6 Power
----------

The workloads and their phases are those of ``jde4`` (section 15.7), run at
800 ps. The following table gives the ratios that the project's power check
measured on the routed layout of the derived outline at 1.25 GHz.

================== ============ ============ ============ ============ ============
Workload           Full load    Quarter      Idle         Quarter /    Idle /
                   (mW)         load (mW)    (mW)         full         full
================== ============ ============ ============ ============ ============
pattern            34.903       15.075       1.126        43.2%        3.2%
pseudo-random NRZ  31.534       13.148       1.127        41.7%        3.6%
pseudo-random PAM4 38.960       15.839       1.127        40.7%        2.9%
================== ============ ============ ============ ============ ============

The figures are standard-cell power at TT from the testbench's power run on
the routed netlist of commit a86d740, 10,000 cycles a phase, with the
hand-off views' TT parasitics (``make LEVEL=jde4f checks``). Full load on the
pattern workload is 1.7% over ``jde4``'s 30.9 mW of release 2.0 scaled to
the clock, and the ratios stay within 1.6 points of
``jde4``'s (section 15.9). Every phase ran at its rate, and the other own
checks passed on the same layout: 99.25% of flops gated, 20.07% SLVT, four
scan chains shifting all 9,844 flops, every output known after reset, and
no operand change without an edge in 30,400 slots of each lane.

16.7 RTL freeze
---------------

The RTL of the fast grade is frozen at commit 266965a, where its RTL is that
of release 2.0, after the first full pass called for no change. The
outline of 190.944 x 127.296 um is fixed with it.
``jde`` and ``jde4`` built from commit a86d740, which holds the level
settings and the constraints that take the period from the level, give DEF,
netlists and GDS digests equal to ``runs/release_2.0.sha256``, so they keep
their layouts and sign-off of release 2.0.
