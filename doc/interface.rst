.. ===========================================================================
.. interface.rst : Gotland-JDE ports, registers and results
.. ===========================================================================

==========================================
Gotland-JDE Interface Specification
==========================================

1. Ports
========

The engine is built at two levels, ``jde`` with three lanes and ``jde4``
with four, each a macro of its own name (plan, section 1). Both have the
same ports, grouped by interface, and each interface sits on one edge of the
macro, as the following table shows. In ``jde`` slot 3 of the stream beat is
always empty. In ``jde4`` it carries lane 3.

===================== ======= ===== =========== ============ ==============================================
Port                  Width   Dir   Clock       Edge         Function
===================== ======= ===== =========== ============ ==============================================
clk_smp               1       in                southwest    sample clock, 1.125 GHz
rst_smp_n             1       in    async       west         reset of the clk_smp domain, active low
smp_data              160     in    clk_smp     south        sixteen 10-bit samples, sample 0 oldest
smp_valid             1       in    clk_smp     south        word valid
m_axis_tdata          64      out   clk_smp     east         four 16-bit TIE slots, slot k from lane k
m_axis_tkeep          8       out   clk_smp     east         two bytes per filled slot
m_axis_tvalid         1       out   clk_smp     east         beat valid
m_axis_tlast          1       out   clk_smp     east         last beat of a window
m_axis_tuser          17      out   clk_smp     east         [15:0] word stamp, [16] slot 0 from previous word
m_axis_tready         1       in    clk_smp     east         consumer ready
clk_ring              1       in                north        register ring clock, 100 MHz
rst_ring_n            1       in    async       north        reset of the clk_ring domain, active low
ring_in_valid         1       in    clk_ring    north        incoming frame valid
ring_in_write         1       in    clk_ring    north        frame is a write
ring_in_ack           1       in    clk_ring    north        frame already answered
ring_in_addr          16      in    clk_ring    north        [15:12] node, [11:0] register or bank word
ring_in_data          32      in    clk_ring    north        write data, or read data once answered
ring_out_valid        1       out   clk_ring    north        forwarded frame valid
ring_out_write        1       out   clk_ring    north        forwarded direction
ring_out_ack          1       out   clk_ring    north        forwarded acknowledge
ring_out_addr         16      out   clk_ring    north        forwarded address
ring_out_data         32      out   clk_ring    north        forwarded data
ring_node_id          4       in    clk_ring    north        static node address strap
scan_en               1       in                west         scan shift enable
scan_in               4       in                west         chain inputs, chains 0 to 2 clk_smp, 3 clk_ring
scan_out              4       out               west         chain outputs
===================== ======= ===== =========== ============ ==============================================

2. Sample input
===============

A word is taken at every rising edge of ``clk_smp`` at which ``smp_valid`` is
high. There is no back-pressure. Words with ``smp_valid`` low are lost time
(plan, section 3.1). Words are ignored during a ``clk_smp`` reset and the
clear pass after it, and while ``CTRL.RUN`` is clear.

3. Stream output
================

The stream is an AXI4-Stream master. A beat transfers at a rising edge with
``m_axis_tvalid`` and ``m_axis_tready`` both high. Beat contents are given in
the plan, section 6. The consumer must keep ``m_axis_tready`` high while
edges arrive at full rate. After a stall the FIFO does not drain at full
load, so each beat carries its word stamp, and beats that find the FIFO full
are dropped and counted in ``CNT_OVERFLOW``. A beat is never changed while
``m_axis_tvalid`` is high and ``m_axis_tready`` low.

4. Register ring
================

4.1 Frames
----------

Each node registers the incoming frame and forwards it on the next
``clk_ring`` edge. A frame for another node, or with ``ack`` already high, is
forwarded unchanged. A frame for this node (``ring_in_addr[15:12]`` equal to
``ring_node_id``) is handled by the mailbox, which holds at most one access.
The following table gives the outcome of a frame for this node in each
mailbox state. A frame matches the held access when address and direction
are equal and, for a write, the data too.

================ ============================== ==================================== ===================
Mailbox state    Frame                          Outcome                              Forwarded ack
================ ============================== ==================================== ===================
idle             any                            starts the access                    low
busy             any                            ignored                              low
done             matches                        result delivered, mailbox idle       high, with read data
done             does not match                 result discarded, frame starts       low
================ ============================== ==================================== ===================

A frame that is ignored or starts an access is forwarded with its data
unchanged. The host therefore repeats a frame until it returns with ``ack``
high. Only one host may have accesses to the engine outstanding. A read
returns its data in ``ring_out_data``. A write returns its own data. The
mailbox is busy from the start of an access until the ``clk_smp`` side has
answered and the handshake has returned to zero. An access that is never
collected stays in the done state until another frame for this node arrives.
A frame passes a node in one ``clk_ring`` cycle. Address matching uses
``addr[11:0]``. The done state is entered only after the request has fallen
and the synchronized acknowledge has fallen with it.

4.2 Register map
----------------

Registers are 32 bits wide at word addresses ``addr[11:0]``, as the following
table shows. Unused bits read 0. Addresses not listed read 0 and ignore
writes, and are acknowledged.

======= ================ ===== ======================================================================= =============
Address Name             Type  Fields                                                                  Reset
======= ================ ===== ======================================================================= =============
0x000   ID               RO    [31:8] 0x4A4445, [3:0] LANES                                            see below
0x001   CTRL             RW    [0] RUN, [1] PAM4, [2] LOOP_EN                                          0
0x002   STATUS           RO    [0] running (from slot 0 until RUN is cleared), [1] fit busy,           0
                               [2] clear pass busy, [3] bank access denied, [4] RUN refused
0x003   THRESH_LOW       RW    [9:0] T0, [25:16] T1 (signed)                                           0
0x004   THRESH_HIGH      RW    [9:0] T2 (signed), [19:16] DIST                                         0x0002_0000
0x005   UPS              RW    [23:0] UI per sample, Q0.24                                             0x0040_0000
0x006   SPU              RW    [15:0] samples per UI, Q5.11, [19:16] LOOP_GAIN, [26:24] HIST_SHIFT     0x0000_2000
0x007   PHASE_INIT       RW    [31:0] reference phase at slot 0, Q8.24                                 0
0x008   WINDOW           RW    [15:0] WINDOW valid words, [24:16] TAIL_MIN                             0
0x009   CNT_GAP          RO    [15:0] crossings lost to invalid words, saturating                      0
0x00A   CNT_DROP         RO    [15:0] crossings dropped by the compaction, saturating                  0
0x00B   CNT_OVERFLOW     RO    [15:0] beats dropped at the stream FIFO, saturating                     0
0x00C   CNT_DISAGREE     RO    [15:0] records whose symbols disagree, saturating                       0
0x010   RES_SEQ          RO    [15:0] window sequence, [16] left tail valid, [17] right tail valid     0
0x011   RES_DDJ0..7      RO    DDJ of bit position 0 to 7 at 0x011 to 0x018, Q4.12 sign-extended       0
0x019   RES_MU_LEFT      RO    left tail mean, Q4.12 sign-extended                                     0
0x01A   RES_SIGMA_LEFT   RO    left tail sigma                                                         0
0x01B   RES_MU_RIGHT     RO    right tail mean                                                         0
0x01C   RES_SIGMA_RIGHT  RO    right tail sigma                                                        0
0x01D   RES_DJ           RO    dual-Dirac DJ                                                           0
0x01E   RES_RJ           RO    dual-Dirac RJ                                                           0
0x01F   RES_EDGES        RO    [24:0] records accumulated in the window                                0
0x020   RES_DISAGREE     RO    [24:0] of those, records with disagreeing symbols (closes a read)       0
======= ================ ===== ======================================================================= =============

``ID`` reads 0x4A444503 in ``jde`` and 0x4A444504 in ``jde4``.
``STATUS[3]`` is set when a bank access is refused, and ``STATUS[4]`` when a
write that sets ``RUN`` is refused (section 4.3). A read of ``STATUS`` returns
both and then clears them. The counters clear at slot 0 of each run, and
take that cycle's own increments. ``STATUS[1]`` also reads 1 during the
clear pass. ``RES_SEQ`` reads 0 before the first fit,
and the first window after a reset is number 1. Every 16-bit result is
sign-extended to 32 bits, sigma and RJ included. A read of ``RES_DISAGREE``
returns the set that was open and copies a waiting set at the same edge.

4.3 Settings
------------

Every configuration field is written into a staging register, and a read
returns the value written. The units read working copies, which take the
staged values only while acquisition is stopped. Acquisition is stopped from
the 33rd cycle of ``clk_smp`` in which ``CTRL.RUN`` has been clear, and the
engine marks this with ``stopped``. A run therefore uses the settings that
hold when the write that sets ``RUN`` lands, the ``PAM4`` and ``LOOP_EN`` of
that write included, and keeps them until its last record and the fit of its
last window are complete. A write that lands while ``RUN`` is set, in the
write that clears it or in the 32 cycles after that, takes effect from the
next run. A write while acquisition is stopped takes effect one edge after it
lands, and the ``PAM4`` and ``LOOP_EN`` of a ``CTRL`` write at the edge at
which it lands. ``RUN`` itself is not staged, and the words taken up to and
including the edge at which the clearing write lands belong to the run (plan,
section 3.1). A ``CTRL`` write with ``RUN`` = 1 while ``RUN`` is set does not
restart the run.

Release 1.1 took the thresholds and ``DIST`` at slot 0 and ``PHASE_INIT`` in
cycle 10 of slot 0, so a write that landed after the write that set ``RUN``
but before the first valid word still applied to that run. From release 1.2
such a write applies from the next run, like every other write while ``RUN``
is set.

The following table gives every configuration field, each unit that reads it
and the cycle in which the unit reads it. Cycles count from the ``clk_smp``
edge that takes the word into the port register. A carried crossing is read
one cycle later in every lane stage.

================ ============================= =========================================== ====================
Field            Unit                          Read in cycle                               Write while running
================ ============================= =========================================== ====================
``RUN``          port control                  every cycle, before the port register       next edge
``PAM4``         detector                      0 to 3                                      next run
``PAM4``         TIE unit, symbols             13                                          next run
``PAM4``         fit                           4 of the window's last word                 next run
``LOOP_EN``      tracking loop                 9 of every slot                             next run
``T0`` to ``T2`` detector                      0 to 3                                      next run
``DIST``         detector                      0 to 3                                      next run
``UPS``          reference phase               9 of every slot                             next run
``UPS``          TIE unit, edge phase          10                                          next run
``SPU``          TIE unit, TIE and centres     10, 12 and 13                               next run
``LOOP_GAIN``    tracking loop                 9 of every slot                             next run
``HIST_SHIFT``   pattern banks, bin            17 of every accumulated record              next run
``HIST_SHIFT``   fit                           4 of the window's last word                 next run
``PHASE_INIT``   reference phase               10 of slot 0                                next run
``WINDOW``       detector, window count        3 of every slot                             next run
``TAIL_MIN``     fit                           4 of the window's last word                 next run
================ ============================= =========================================== ====================

The last reader of a run is the bin of a crossing carried out of its last
slot, 18 cycles after the clearing write lands, and the working copies change
33 cycles after it at the earliest. The fit copies its settings at the end of
its window and keeps them while it runs, so a write during a fit never
changes its result.

The fit of a window that ends shortly before the clearing write runs on for
up to 3,568 cycles after the window's last slot and owns the banks meanwhile
(plan, sections 8 and 13.2). A ``CTRL`` write with ``RUN`` = 1 that lands while ``RUN``
is clear and the fit is busy is therefore refused. The decision is made at
the ``clk_smp`` edge at which the write lands, from the fit's busy flag in the
cycle before that edge, which is the ``STATUS[1]`` that a read landing at the
same edge would return. A refused write leaves ``RUN`` clear and sets
``STATUS[4]``. Its frame is acknowledged as usual, and its ``PAM4`` and
``LOOP_EN`` are staged and loaded as for any write while acquisition is
stopped, so a ``CTRL`` read then returns them with ``RUN`` = 0. An
acknowledge therefore does not show that a run has started. A write with
``RUN`` = 0, and a write that lands while ``RUN`` is set, are never refused. A
write that lands at the first edge at which a ``STATUS`` read would return
``STATUS[1]`` = 0 is accepted. A refused start leaves the fit, its results and
the banks as they were, and software sets ``RUN`` again once ``STATUS[1]``
reads 0. A fit that the run's last window starts is busy by the time any
later access lands, so the first ``STATUS`` read after the clearing write
already shows it.

Refusing the write was chosen over holding the start until the fit ends.
Refusal needs one flag and a few gates in the register block, which the
spare cells near it can build without a change to the base layers. A held
start would need a pending flag that sets ``RUN`` at the fit's last cycle,
with no write to open the register block's clock, and would move slot 0 away
from the write that sets ``RUN``, which the detector's port control and the
settings rule of this section both take as their reference. Writes between
the held write and the start would also change the settings of the held run.
Release 1.3 had no interlock, and a start during a fit corrupted both
windows.

Two register writes land at least 69 cycles of ``clk_smp`` apart in every
case, and at least 77 when no reset comes between them. A write lands at the
fourth ``clk_smp`` edge after the ``clk_ring`` edge that starts it. The next
access can start no sooner than seven ``clk_ring`` cycles (70 ns, 78.75
cycles) after the first, because the request and the acknowledge each rise
and fall through a two-flop synchronizer before the mailbox is done. The two
writes then land 78 or 79 cycles apart, and 77 when the first request's
synchronizer resolves a cycle late. A write left unanswered by a ``clk_smp``
reset is served after the clear pass at any phase of ``clk_ring``, and the
next write can land 71 cycles after it. A ``clk_ring`` reset lasts at least
40 ns and the first frame after it is taken at the third edge (section 6.3),
which leaves 69 cycles. A run set again by the write that follows the
clearing write therefore always starts after the staged values have been
taken, which needs 33 cycles.

A ``clk_smp`` reset sets the staged values and the working copies to the reset
values of section 4.2. A ``clk_ring`` reset changes neither.

4.4 Bank words
--------------

Bank words are at ``0x800`` to ``0xFFF``: ``addr[10:8]`` selects the bank,
``addr[7:1]`` the word and ``addr[0]`` the half (0 for bits 31..0, 1 for bits
63..32). Word *w*, half *h*, of a bank is therefore at its base plus
2\ *w* + *h*. The following table gives the eight banks.

====== =================== ================ =========== ===========
Bank   Kind and lane       Addresses        ``jde``     ``jde4``
====== =================== ================ =========== ===========
0      pattern, lane 0     0x800 to 0x8FF   built       built
1      pattern, lane 1     0x900 to 0x9FF   built       built
2      pattern, lane 2     0xA00 to 0xAFF   built       built
3      pattern, lane 3     0xB00 to 0xBFF   not built   built
4      histogram, lane 0   0xC00 to 0xCFF   built       built
5      histogram, lane 1   0xD00 to 0xDFF   built       built
6      histogram, lane 2   0xE00 to 0xEFF   built       built
7      histogram, lane 3   0xF00 to 0xFFF   not built   built
====== =================== ================ =========== ===========

The pseudo-inverse is written into histogram words 64 to 127 of lanes 0 and
1 (plan, section 8.2), at 0xC80 to 0xCFF and 0xD80 to 0xDFF at both levels.
A write changes only its half. A bank access is served only when every one
of the following holds as it starts:

* acquisition is stopped (section 4.3),
* no fit is running, from the end of a window until its results are out,
* no clear pass is running,
* the bank belongs to a lane that is built (banks 3 and 7 are not built in
  ``jde``).

Otherwise the access is acknowledged, a write is ignored, a read returns 0,
and ``STATUS[3]`` is set.

5. Requests that meet
=====================

The following table gives the outcome wherever requests can meet on one
address or resource.

=========================================================== ===========================================================================
Case                                                        Outcome
=========================================================== ===========================================================================
one bank entry hit by records in consecutive cycles         every update is applied in order, by forwarding (plan, section 7.3)
one bank entry hit every second or third cycle               the same
a bank entry hit by a record and by the fit                 cannot happen in a run: the fit starts 32 slots after the window's last record
RUN set while STATUS[1] reads 1 (section 4.3)               refused: the frame is acknowledged, RUN stays clear, STATUS[4] is set, and
                                                            the fit, its results and the banks are unchanged. Release 1.3 let the new
                                                            run's records take the bank ports from the fit
CTRL write with RUN = 0, or while RUN is set, during a fit  served normally, never refused
STATUS read, then rst_ring_n before the result is taken     STATUS[3] and STATUS[4] are cleared, and the result is lost
register write while RUN is set                             staged, takes effect from the next run (section 4.3)
ring access to a bank during a fit or while running          acknowledged, write ignored, read 0, STATUS[3] set
ring access to bank 3 or 7 (section 4.4)                    in jde, acknowledged, write ignored, read 0, STATUS[3] set. In jde4, served
                                                            as every bank
ring access to a register during a fit                      served normally
ring access during a clk_smp reset or clear pass            not answered until the pass ends, then served
mailbox request while one is pending                        the frame is forwarded with ack low and changes nothing
two crossings of one word for one lane                      cannot happen: the second takes the next lane, or the carry
crossings carried in consecutive slots                      every one is timed, one slot late, in lane 0 (plan, section 3.4)
more crossings in a slot than lanes, a carried one included the first left over is carried on, the rest are dropped and counted in CNT_DROP
stream back-pressure                                        beats wait in the four-beat FIFO, then are dropped and counted
fit result ready while a result read is open                held in the second set until the read closes or RES_SEQ is read
=========================================================== ===========================================================================

6. Resets
=========

6.1 clk_smp reset
-----------------

Asserting ``rst_smp_n`` alone stops acquisition and clears every register of
the ``clk_smp`` domain to its reset value, the pipeline and the stream
(``m_axis_tvalid`` falls within 3 cycles of the reset edge and stays low).
After the reset ends, a 128-cycle clear pass zeroes the pattern words and
histogram words 0 to 63. During the reset and the pass, sample words are
ignored and ring accesses to the engine are not answered (their frames return
with ``ack`` low). The ``clk_smp`` half of the mailbox (request synchronizer,
acknowledge, read data) is reset by the synchronized ``clk_ring`` reset and
not by ``rst_smp_n``, so a ``clk_smp`` reset never changes a read result that
the ring side may already have sampled. An access that the ``clk_smp`` side
has not answered when the reset arrives is dropped there and served again from
the request that the ring side still holds, after the clear pass. An
acknowledge already raised is kept. The reset clears ``STATUS[3]`` and
``STATUS[4]``. Its minimum length is 4 cycles of ``clk_smp`` (3.6 ns): two for
its synchronizer and two to clear the pipeline registers that the synchronized
reset reaches.

6.2 clk_ring reset
------------------

Asserting ``rst_ring_n`` alone holds ``ring_out_valid`` low, drops incoming
frames, aborts any mailbox transfer and closes an open result read, while
acquisition goes on with the current settings. The acknowledge and read data
of the ``clk_smp`` half are cleared, and the staged and working settings and
``STATUS[3]`` and ``STATUS[4]`` are kept. A ``STATUS`` read that completed on
the ``clk_smp`` side has already cleared both bits, even when the reset then
drops its result before the ring side takes it. A bank write already started
on the ``clk_smp`` side is made whole, but not acknowledged. A register write
is made when it completes before the synchronized reset reaches the
``clk_smp`` half, and is dropped otherwise, so it never changes part of a
register. The minimum length of the reset is 4 cycles of ``clk_ring`` (40 ns),
which covers its own synchronizer and the ``clk_smp`` synchronizer with a wide
margin.

6.3 Transfers in reset
----------------------

No port accepts a transfer while the logic behind it is in reset: sample
words are ignored during a ``clk_smp`` reset and its clear pass, the stream
holds ``m_axis_tvalid`` low, and the ring node drops frames during a
``clk_ring`` reset. Each reset pin passes a two-flop synchronizer, so inside
the block a reset ends at the second rising edge of its clock after the pin
rises. The first frame or word taken at the third edge is handled normally
(for ``clk_smp``, after the clear pass as well).

7. Bank macro model
===================

The project's model of ``fakeregfile_128x64`` reads ``rdata_out`` from
``raddr_in`` at a rising ``rclk`` edge with ``ren_in`` high (``rdata_out``
holds while ``ren_in`` is low), and writes the
bits that ``wmask_in`` selects at a rising ``wclk`` edge with ``wen_in``
high. When one address is read and written at the same edge, the whole word
read is unknown (X), whatever the mask. The bank pipeline can read an entry at the edge at which it
writes it, but it then takes the entry from its forwarding registers and never
uses that read data.
