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

The block is one flat ASAP7 macro named ``jde``, clocked by ``clk_smp`` at
1.125 GHz (888.889 ps). Its size is set by the parameter ``LANES``, the
number of edge lanes. Each lane times one crossing per cycle and owns one
pattern bank and one histogram bank, each a ``fakeregfile_128x64`` macro.
``LANES`` is 3, with six bank macros. The first synthesis at full size gave
66,147 cells for four lanes and 52,191 for three (run record "Outline for
three lanes"), and three lanes come nearest the planned 50,000. Four lanes remain a supported build. Configuration and results are reached over the
chip's register ring on ``clk_ring`` (100 MHz, asynchronous).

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
words, and a window in progress is abandoned without a fit. The words taken
before the clock edge at which the clearing write lands, and the word taken at
that edge, belong to the run, and their crossings, their records and the fit
of a window that ended before the stop complete with the settings of the run.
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

A candidate in pair *n* is timed unless a candidate of the same threshold lies
in one of the pairs *n*-D+1 to *n*-1, which may be in the previous word (the
hold-off). This state is carried across words. The first crossing of a noisy
edge is thus timed and the rest are not, and two timed crossings of one
threshold are always at least ``D`` pairs apart.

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
counted in ``CNT_DROP``. Four lanes time every edge at 4.5 GBd.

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
samples per UI (1.125 to 4.5 GBd).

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
empty slot has zero data and zero keep. ``m_axis_tuser[15:0]`` is the slot's
word stamp, and ``m_axis_tuser[16]`` is set when lane 0 holds a crossing
carried from the previous word, whose stamp is one less. ``m_axis_tlast``
marks the beat of the last slot of a window. That beat is made even when it
holds no record. A crossing carried out of a window's last slot is sent in the
next beat, and still belongs to the window by its stamp.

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
slot *e* is accumulated in the window. ``WINDOW`` = 0 disables windows: no
record is accumulated and no beat has ``tlast``.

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
Within a window of at most 65,535 valid words each lane sees at most one
record a slot, so saturation needs a window of that length with a carry in
almost every slot. The sum of up to 65,535 TIE values of 12 bits and sign
needs 29 bits, and 32 are kept.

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
has been written, and ends within the 8,192-slot gap (at most 3,563 cycles
after the window's last slot). It copies the run's ``PAM4``, ``HIST_SHIFT``
and ``TAIL_MIN`` at the window's last slot and keeps them while it runs. It
owns the banks while it runs, and ``STATUS[1]`` reads 1 until it ends.
``STATUS[1]`` rises 6 cycles after the window's last slot, at the start of
the 32-slot wait, and falls when the results are out (3,552 cycles after the
last slot for the one-word windows of the testbench's interlock cases). Its
steps are the following.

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

The following table budgets the path from the sample word at the port to its
beat at the port, with ``m_axis_tready`` high. The total must stay at or
below 24 cycles.

====================================================== =======
Stage                                                  Cycles
====================================================== =======
port register, look-ahead word                         2
level codes, qualification, compaction, lane select    3
polyphase filter, sub-interval, refinement             6
edge phase, TIE, symbols                               4
record, FIFO bypass, output register                   2
total (one more for a carried crossing)                17
====================================================== =======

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
``clk_ring``, with no lockup latches. Release 1.4 adds one functional flop on
no chain, the ``STATUS[4]`` flag of the ``RUN`` interlock, which a metal-only
change built from a spare flop without scan (section 12).

Each domain has its own active-low reset, synchronized by two flops in every
domain that uses it and applied synchronously, because ASAP7 scan flops have
no asynchronous reset.

12. Floorplan
=============

The outline is a 1.5:1 rectangle at 54% utilization, placed along the data
flow from south to north. The following table gives the regions.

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

``clk_smp`` enters at the southwest corner. A trunk runs to a hub near the
centre, where the first-level clock gates sit: one for the front end, one for
each lane with its banks, one for the fit sequencer, one for the register
block, and an always-enabled gate for control, so that every sink passes
through the same number of gate levels. The insertion delay cap is 350 ps and the skew cap 80 ps.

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
Merged sum S                    32            3 lanes      34         34
Merged count C, bin Hm          16            3 lanes      18         18
EDGES, DISAGREE                 18            128          25         25
DDJ product sum                 31            64           37         38
Tail sums Sxq, Sqq              20, 22        254          28, 30     64
Loop sum S[w]                   13            4 records    15         16
=============================== ============= ============ ========== ==========

13.2 Latency and fit
--------------------

A record leaves 17 cycles after its word arrives, and 18 for a carried
crossing, against the limit of 24 (section 10). The fit takes at most 3,563
cycles from the window's last slot, 43% of the 8,192-slot gap.

13.3 Size and outline
---------------------

The first full-size synthesis gave 66,147 cells with four lanes and 52,191
with three, of which 8,117 are registers (run record "Outline for three
lanes"). The outline is a 1.5:1 rectangle sized from the placed cell area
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
at the slow corner: a trunk to the hub (about 100 um on M6 and M7), the
first-level gate (46 to 75 ps at the slow corner), the gated tree below it
and the second-level gates that synthesis inferred. Every sink passes the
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
of the history and the valid and slot flags advance in every valid slot.

The detector keeps local copies of the thresholds, ``DIST`` and ``PAM4``,
which follow the settings of section 3.1 only while no word of a run is in its
port, flag and rank stages or the carry. The write that sets ``RUN`` sets
``PAM4`` at the edge at which it lands, and the first word of the run is taken
one edge later at the earliest, so the copies hold the run's settings from
slot 0. The words taken before the write that clears ``RUN`` are detected with
the settings of their run.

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
slot flags of the detector. The slot after the last running slot reads the last stamp
plus one, which a crossing carried out of the last slot needs.

14.3 Clock gates and holding registers
--------------------------------------

Second-level gates are inferred by synthesis for each group of at least four
register bits that share an enable, as four-drive gates (``ICGx4``) of up
to 256 bits each, about 210 in all. The tree of a first-level branch then
reaches few gates, and the clock tree behind each gate runs only in the
cycles in which that gate is enabled. At a quarter of the edge rate lane 1
takes a record in one cycle of eight, but its first-level gate is open for
nearly every cycle, because a record keeps it open through all sixteen
stages of the lane.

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
the routed design of commit e1c21c9.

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

The six bank macros are left out of the ratios. Their power view is typical
only, so their figures are estimates.
