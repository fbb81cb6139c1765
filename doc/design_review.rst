.. ===========================================================================
.. design_review.rst : review findings and their cover
.. ===========================================================================

==========================================
Gotland-JDE Design Review
==========================================

1. Findings
===========

The plan was reviewed against the requirements before design work by working
concrete cases through it. The following table keeps each finding that held,
with its severity, the fix now in the specification, and the testbench run
(``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - At 4 samples per UI a late edge moves into the next word, which then holds five crossings, and the fifth was dropped
     - high
     - One crossing is carried into lane 0 of the next slot, with its samples and a previous-word flag
     - workload
   * - 2
     - At 16 samples per UI with TIE near -0.5 UI at the end of a word, the symbol after the edge lies in word k+2
     - high
     - The timing unit keeps ten words of level codes, up to word k+2
     - nrz16
   * - 3
     - Bank entry hit in cycles 0, 1, 2 lost the count of cycle 0 with one forwarding stage
     - high
     - Forwarding from B3, B4 and B5, newest first, with B4 and B5 shifting every cycle
     - banks
   * - 4
     - Words A, invalid, B joined A[15] to B[0] and timed a false crossing
     - high
     - Invalid words are lost time, crossings reaching them are counted
     - gaps
   * - 5
     - Noise near a threshold gave three qualified crossings for one edge
     - high
     - Direction must match, and a candidate blocks the same threshold for D pairs, across words
     - noise
   * - 6
     - Gated clock branches built by the tree tool were 84 ps out of balance
     - high
     - Same gate depth for every sink, and a padding step after the tree
     - clock balance run
   * - 7
     - Pair 15, phase 7 and a rounding up gave an edge time of 65,536, which wrapped to 0 in 16 bits
     - medium
     - Edge time carried as 17 bits
     - noise
   * - 8
     - After a stall at full load the FIFO never drains
     - medium
     - Word stamp in every beat, sticky overflow count, tready high required
     - stream
   * - 9
     - A result read straddling the end of a fit mixed two windows
     - medium
     - Second result set, copied only while no read is open
     - fit
   * - 10
     - A clk_smp reset cleared read data that the ring had already sampled
     - medium
     - The clk_smp half of the mailbox is reset only by the ring reset
     - resets
   * - 11
     - Unit estimates summed to 57,000 cells, not 50,000, and the outline gave 58%
     - medium
     - LANES set from the first synthesis, outline fixed at RTL freeze
     - first synthesis count
   * - 12
     - The latency goal bound only the workload run
     - medium
     - Every run with tready high prints its worst latency
     - every run
   * - 13
     - Cell count and clock goals proposed for the lock
     - none
     - The lock keeps a ceiling of twice the estimate; own clock script
     - none
   * - 14
     - The tracking loop added the TIE sum, which drives the reference half a UI away from the edges
     - high
     - The correction is subtracted, with a fixed three-slot delay
     - nrz16
   * - 15
     - Polling RES_SEQ opened a read that never closed, so results never updated
     - high
     - A RES_SEQ read closes any open read and takes the newest set, and the ring reset closes the read
     - fit
   * - 16
     - A second carry in a row was dropped, losing early edges at 4.5 GBd
     - high
     - A carry is allowed in every slot, only the crossings beyond it drop
     - workload
   * - 17
     - A write whose data changed after the first frame was acknowledged without being made, and an uncollected result could block the mailbox
     - medium
     - Writes match on data as well, and a frame that does not match a done access discards it and starts anew
     - ring
   * - 18
     - A beat with a carried crossing had one stamp for records of two words
     - medium
     - m_axis_tuser[16] marks a carried record in lane 0
     - workload
   * - 19
     - A window whose last slots hold no edge, or whose last beat overflows, had no tlast
     - medium
     - Every window ends with a tlast beat, empty if need be, and a dropped marker is kept pending
     - stream
