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
     - Same gate depth for every sink. No padding step after the tree was built: the tree builder balances the branches, and the bank clock buffers hang one level above the leaf buffers (specification, section 12)
     - own clock check, late spread 26.7 ps (``jde``) and 37.8 ps (``jde4``) at SS on the layouts of commit 133a7e8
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

2. Review of the power change
=============================

The change that brought quarter-load power within its limit (specification,
section 14) was reviewed before its RTL was written, against the
requirements and the plan, by working concrete cases through it: edges at
word boundaries, 16 samples per UI with TIE near either half-UI end,
carried crossings, gaps, a reset in mid-run, and a stop with words in
flight. The following table keeps each finding that held, numbered on from
section 1. Rows 26 and 27 came later, from the bench trials written for
row 22 and from a mutant that survived them.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 20
     - With the TIE record fields held after a record, a lane without a record in the next slot added its last TIE to the tracking loop's sum again (61 of the nrz16 run's checks failed on such a copy)
     - high
     - The TIE output is masked by rec_valid, so a lane without a record presents zero to the loop
     - nrz16, gaps, loop-sum checker
   * - 21
     - No run read a clamped history index, so faults in the new clamp-word selection passed every run; the upper clamp needs a crossing of the lane's own word at about 32 samples per UI and TIE of -2048
     - medium
     - No change to the design; the bench gains clamp trials
     - rounding
   * - 22
     - A write that cleared RUN and changed PAM4 or LOOP_EN altered the records still in flight, because the detector, the TIE units and the loop read the settings directly
     - medium
     - Words accepted before the write that clears RUN finish with the run's settings: the detector's copies load only while not running, and the timing unit holds PAM4 for the TIE units and LOOP_EN for the loop per run
     - pam4
   * - 23
     - The new history pointer register of T3 was not on the operand isolation list, and the carried flag, if read only with its flag, still changed in a slot without an edge
     - low
     - The pointer is listed, and the carried flag loads only when lane 0 loads
     - operand isolation check
   * - 24
     - PAM4 at 16 samples per UI with TIE near -0.5 UI, the case of finding 2, was not in any run
     - low
     - No change to the design; the bench gains two 16 samples per UI phases
     - pam4
   * - 25
     - The estimate of 43% at quarter load left 0.6 mW of margin, and half the saving of the per-sample enables would have missed 45%
     - medium
     - The ratio is measured on the routed design before sign-off
     - power check
   * - 26
     - No run wrote a detector setting while RUN was set, so a settings copy that loads in every cycle passed every run
     - low
     - The specification lets T0 to T2 and DIST be written while RUN is set, taking effect from the next run, and the model holds them for the run
     - pam4
   * - 27
     - With DIST and T2 written while RUN was set and the last word taken at the edge of the clearing write, the detector's copies reloaded while the run's last two words were in its flag and rank stages, which timed their crossings at the new level
     - medium
     - The copies load only while no word of a run is in the port, flag and rank stages or the carry
     - pam4

3. Review of the settings change
================================

The change that holds every setting for the run that uses it (interface
specification, section 4.3) was reviewed before its RTL was written, by
working concrete cases through the RTL of release 1.1 and the draft of the
specification: a clearing write in the last cycles of a window, writes with
records in flight and during a fit, a run set again at the fastest spacing
that the mailbox allows, and either reset in each cycle of a register write.
The review read the RTL and simulated nothing. The following table keeps each
finding that held, numbered on from section 2.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 28
     - A run set while the fit of the previous run's last window was still running (set 77 cycles after a clearing write that landed just after the window's end) sent its records into banks that the fit owned. They took the bank read port and won every write that met a merge write-back, so the old window's results and the new window's sums were wrong, and a new window that ended before the fit got no fit. Release 1.1 has the same fault
     - high
     - Release 1.3: no design change, a software rule. Release 1.4: a write that would set ``RUN`` while the fit is busy is refused and marked in ``STATUS[4]`` (section 5)
     - fit, interlock cases 2 to 8
   * - 29
     - Thresholds, ``DIST`` and ``PHASE_INIT`` written after the write that sets ``RUN`` but before the first valid word applied to that run in release 1.1, and apply to the next run with the settings held from the write that sets ``RUN``, which changes the run's TIE values
     - medium
     - The commit point stays at the write that sets ``RUN``, because a commit at slot 0 would need the detector's slot timing in the register block and a load edge that cannot split the detector's copies from the timing unit. The change against release 1.1 is stated in the specification
     - pam4
   * - 30
     - The change put the two staged ``CTRL`` fields on a clock gate of ``CTRL`` writes that does not exist. ``cfg_run``, ``cfg_pam4`` and ``cfg_loop_en`` are on the always-on control gate, because three flops are below the smallest group that synthesis gates
     - low
     - No design change. ``stage_pam4``, ``stage_loop_en`` and ``settings_pending`` stay on the always-on gate and ``cfg_pam4`` and ``cfg_loop_en`` join the gated load group, so one more flop is ungated (4 against 3), as the synthesis of the change shows
     - clock-gating check
   * - 31
     - The specification gave 77 cycles between two register writes whenever no ``clk_ring`` reset came between them, but a write left unanswered by a ``clk_smp`` reset is served after the clear pass at any phase of ``clk_ring``, and the next write can land 71 cycles after it
     - low
     - No design change. The specification gives at least 69 cycles in every case and 77 with no reset between the writes. The settings need 33
     - resets
   * - 32
     - ``stopped`` had two definitions: ``RUN`` clear for 32 cycles in the settings section, and with no fit and no clear pass as well in the bank section. A ``THRESH_HIGH`` write that landed while the last fit ran took effect at once under the first and after the fit under the second
     - low
     - No design change. ``stopped`` is defined once, as ``RUN`` clear for 32 cycles, which is what the RTL builds, and the conditions for a bank access are listed apart from it
     - ring
   * - 33
     - The specification said that a register write already started on the ``clk_smp`` side is made whole under a ``clk_ring`` reset, but a write whose last cycle meets the synchronized ring reset is dropped. Only a bank write runs to its end
     - low
     - No design change. The specification now says that a register write is made or dropped, never partly made, and that a bank write is made whole
     - resets

4. Review of the power recovery
===============================

The changes that recover quarter-load power on the pseudo-random workload
(specification, section 14.3) were reviewed in three rounds, each before its
RTL or synthesis setting was written, by working concrete cases through the
RTL of release 1.2, the flow scripts and the power breakdown of the
pseudo-random workload (run record "Power Breakdown of the Pseudo-Random
Workload"). The reviews read the RTL and the layout reports and simulated
nothing. The following table keeps each finding that held, numbered on from
section 3.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 34
     - First-level gates for every lane stage at the hub were predicted to save 1.3 mW at random quarter load, but the saving counted the clock pins and the gated nets of the second-level gates, which already run only when their stage loads. Only the branch tree above those gates scales, at most 0.79 mW, which leaves the random NRZ ratio over 45%
     - high
     - The change was laid out as a trial before it was taken. It saved 0.5 mW in the lane trees but cost 0.2 mW at the root and raised full load by 1.1 to 1.4 mW, so it was not taken (run record "Power Recovery", attempt 1)
     - power check
   * - 35
     - A stage gate fed from the free clock for the histogram bank's last stage, enabled by ``b4_valid``, which is not in the lane's busy term, opens in every cycle after a record while the lane is stopped
     - low
     - Every stage gate of the trial was enabled by the lane enable and its stage's load condition, so that each register loaded exactly as in release 1.2
     - bench
   * - 36
     - The settings-derived registers of the timing unit and the TIE units were to load only while stopped, but ``gain_select``, ``phase_step``, ``run_delay``, ``first_delay``, ``last_delay`` and the TIE's ``SPU`` copies follow the run, and would freeze a stale ``LOOP_EN``, stop the slot flags or leave the copies unclocked
     - high
     - Only ``gain_zero``, ``gain_mask`` and ``constant_part`` load while stopped
     - bench, loop-sum check
   * - 37
     - The register block's first-level gate, enabled by the OR of every load condition in the block, would be enabled in every cycle, because the stop counter, ``settings_pending`` and ``mbox_ack`` load in every cycle of a run or of a stop
     - high
     - These three load only where their value changes, which keeps every value of release 1.2; the request synchronizer stages and ``pending_seq_valid`` stay on the control gate. The gate is enabled in 0% of the pattern and quarter-load cycles and 25% of the random full-load cycles (drop counter)
     - bench, power activity
   * - 38
     - The enable ``|next | |present`` of the detector's flag, select and rank registers has no reset term, so from an unknown start the registers stay unknown through reset
     - medium
     - The enable is ``reset | |next | |present``; ``rank_index`` keeps its ``flag_valid`` term
     - reset check
   * - 39
     - The clock tree script accepts only the first-level gates of release 1.2 and their count, so the flow stops at the tree with any new first-level gate
     - low
     - The script finds the gates by name, with the count taken from ``LANES``
     - flow
   * - 40
     - With second-level gates of up to 256 flops, the gate of the 160 input-register flops, enabled by ``smp_valid``, clocks 76 ps before the mean arrival at SS, and the stream's gates enabled by ``m_axis_tready`` 43 ps before it, against a port-register window of 44 ps, if a gate that a port enables counts as a port register
     - medium
     - No design change. Sign-off's port-skew check counts the port registers, not their gates: 7.2 ps at SS, 0 of 448 registers over, on the layout of the combined change
     - sign-off ``clocks``
   * - 41
     - The same change leaves 3.9 ps of the 65 ps skew aim on the trial layout (61.1 ps late spread at SS), less than layouts move the figure
     - low
     - No design change. The aim is read on the release layout, and the input register's gate is the lever if it is missed
     - own clock check
   * - 42
     - The held phase of the TIE adder is a new register that the operand-isolation list did not name, and the specification still said that the reference phase reaches T2 forced to zero
     - low
     - ``phase_held`` joins the list of stage T2, and the specification describes the held phase
     - operand-isolation check

5. Review of the RUN interlock
==============================

The interlock of release 1.4 (interface specification, sections 4.3, 5 and
6) was reviewed by working concrete cases through the RTL change, the RTL of
release 1.3 and the draft of the specification, cycle by cycle: the window's
end and the fit's wait, every term of the fit's busy flag, a set in the cycle
in which the fit starts or ends, a set shortly after a clearing write, the
staged settings, the register block's clock gate, and resets of both
domains. The review read the RTL and the spare-cell change and simulated
nothing. It found no path by which a new run's records reach the banks while
the fit owns them, and found that the RTL decides in the cycle that the
specification states. The following table keeps each finding that held,
numbered on from section 4. The interlock cases are those of the testbench
notes, section 8.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 43
     - No sequence set ``RUN`` during a fit, so the interlock tied off, ``STATUS[4]`` tied to 0, or a refusal without the ``RUN``-clear term (which would stop a run at a ``CTRL`` write during an in-run fit) all passed the testbench
     - medium
     - Eight interlock cases in ``fit``: a write that keeps ``RUN`` set at the fit's first busy cycle, starts back to back with the clearing write, in the middle, in the last busy cycle and in the first cycle after, set-clear-set, and each reset with ``STATUS[4]`` unread, in NRZ and PAM4. Each checks ``STATUS``, ``CTRL``, the old window's results and bank words and the next run against the model. Six fail on release 1.3
     - fit, interlock cases 1 to 8
   * - 44
     - The specification said that a write during a fit with ``RUN`` clear sets ``STATUS[4]``, without requiring ``RUN`` = 1 in the write: a ``CTRL`` write of 0x2 during the fit would then set it, which the RTL does not
     - low
     - The specification refuses only a write with ``RUN`` = 1 that lands while ``RUN`` is clear, and says that a write with ``RUN`` = 0, or one that lands while ``RUN`` is set, is never refused
     - fit, interlock cases 1 and 6
   * - 45
     - A refused write is acknowledged with its own data, and a later ``CTRL`` read shows the write's ``PAM4`` and ``LOOP_EN`` with ``RUN`` = 0, which the specification did not say; an acknowledge does not show that a run started
     - low
     - Stated in section 4.3, in the table of section 5, and in the integration notes
     - fit, interlock cases 2 to 4
   * - 46
     - "The first cycle after the fit ends" could be read as the edge at which the busy flag falls or the next one
     - low
     - The specification names the first edge at which a ``STATUS`` read would return ``STATUS[1]`` = 0
     - fit, interlock cases 4 and 5
   * - 47
     - The reset rules of ``STATUS[4]`` stood in the reasons for the choice, and a ``STATUS`` read whose result a ``clk_ring`` reset drops clears both flags without reporting them
     - low
     - Reset rules moved to section 6, and the lost read is a row of section 5. No design change
     - fit, interlock cases 7 and 8
   * - 48
     - The plan, the integration notes, the README and finding 28 still gave the software rule of release 1.3
     - low
     - Updated with the interlock
     - none (documents)
   * - 49
     - The used spare flop is a functional flop on no scan chain, which the scan check fails unless listed, and it is a new sink of the register block's clock leaf
     - low
     - The scan check takes a list of unscanned functional flops, each with its reason, and fails on an unlisted one. The clock check and sign-off's ``clocks`` were run on the ECO's layout
     - own scan and clock checks

Holding the start until the fit ends was also worked through and rejected: it
needs a start without a write, when the register block's clock may be
stopped, writes between the held write and the start would change the held
run's settings, a clearing write and either reset must cancel it, and
software cannot see when the run starts. It would also need more spare cells
than the two groups beside the register block hold.


6. Review of the four-lane derivative
=====================================

The plan of the four-lane level ``jde4`` (specification, section 15) was
reviewed against the requirements in one round before its layout, by
working concrete cases through it: the workloads of the power ratios at
four lanes, the outline from placed and routed area, carries at 4.5 GBd and
the rebuild of the signed-off release beside the new limits. The following
table keeps each finding that held, numbered on from section 5. Row 54 came
later, when the fit's cycles were worked through the RTL for four lanes.

The specification of the derivative was then reviewed in one round by one
reviewer who had no part in it and was given only the requirements and the
specification (the plan and the interface specification as they stood after
row 54). The review worked concrete cases through the documents and
simulated nothing. Rows 55 to 61 keep its findings. It recomputed the pin
counts and pitches, the bank row and the core, the estimated outline at
53.4%, the 27 bump sites, the latency, the fit's cycles, the bank addresses,
the bit growth and the stability of the tracking loop, and found them
consistent. It did not check
whether the northeast corner holds the fit sequencer, nor the drop at the
front end, whose lowest bump row lies about 30 um above the south edge
against 20 um in ``jde``. Both were left open as risks. Row 62 answers the
first from the routed layout.

A cover marked planned has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 50
     - Pseudo-random NRZ at 4 samples per UI carries four crossings a word only with a transition in every UI, which is the clock pattern, so its full-load phase cannot run at four edges a cycle. At quarter load two crossings fall in one word about a quarter of the time, so lane 1 takes records and "every edge goes to lane 0" was false. With full load taken at the lower random rate and lane 1 awake, quarter over full load was estimated at about 46.5%
     - high
     - Every workload's full-load phase runs at the densest rate its signal carries, 3.0 crossings a word for pseudo-random NRZ and 4.0 for the PAM4 walk, and quarter load at a quarter of it, each phase within 2% of its rate. Every workload's ratio is estimated for four lanes before the first layout (specification, section 15.7)
     - estimate in the run record "Four-Lane Power Estimate" (39.0%, 41.9% and 40.0%). Power check on the routed ``jde4``, all three workloads, with each phase's edge rate: 44.9%, 43.1% and 41.4% (run record "Four-Lane Derivative: First Full Pass")
   * - 51
     - The cells of ``jde`` grew 9.1% from placement (8,252 um2) to the hold repair (9,000 um2), and the spares add 1.5%. An outline at 54% of the placed area of ``jde4`` (about 9,130 um2 of cells and 2,247 um2 of banks) routes at about 58.6%, over the bar of 54.5%, and that area would then be locked
     - high
     - The first full layout runs on the estimated outline of about 190 x 127 um. The outline is derived from its routed area at 54%, and the die area is locked only after a layout on it shows 54.5% or less (specification, section 15.3)
     - utilization check on the routed ``jde4``, 53.3% on the derived outline and 54.1% at the release build (run record "Four-Lane Derivative: First Full Pass")
   * - 52
     - Edges at pairs 0, 4, 8 and 12, and slow jitter that moves every edge 0.2 sample earlier. Word *w* then holds five crossings and carries one, and word *w* + 1 holds four and the carried one. The plan's rule that a second carry in a row is dropped would drop one edge a word while the shift holds, where the specification and the RTL carry in every slot. The plan also gave ``m_axis_tuser`` 16 bits against the port's 17
     - low
     - No design change. The specification already allows a carry in every slot and drops nothing while *n* words hold at most 4\ *n* + 1 crossings (section 3.4), and the plan of the derivative now states that rule and 17 bits
     - testbench run of ``jde4`` at 4.5 GBd with slow jitter that forces carries in consecutive slots, ``CNT_DROP`` at 0 (passes, ``tb/README.rst``, section 9)
   * - 53
     - Sign-off's lock check needs a copy in the project of every locked file. The commit of release 1.4 holds no limits of ``jde4``, so its rebuild beside the new lock gives SIGNOFF FAIL on ``lock``
     - low
     - Release 1.4, and any earlier release, is rebuilt from its commit in a clean clone with no lock folder beside it, and its DEF and GDS are held to its checksums in ``runs/`` (specification, section 15)
     - rebuild of release 1.4 in such a clone, held to ``runs/release_1.4.sha256``: equal, SIGNOFF PASS (run record "Rebuild of Release 1.4")
   * - 54
     - The specification gave the fit at most 3,563 cycles after the window's last slot. Its four divisions each take ``HIST_SHIFT`` steps more, so the fit ends 3,540 + 4 ``HIST_SHIFT`` cycles after the last slot, 3,568 at ``HIST_SHIFT`` = 7. Software that sets ``RUN`` 3,564 cycles after a window's end at ``HIST_SHIFT`` = 7 is refused, against the stated bound. The schedule does not depend on ``LANES``
     - low
     - No design change. The specification gives the budget by step and at most 3,568 cycles, 44% of the gap, at both levels (specification, section 13.2), and the interface specification and integration notes follow it
     - fit run at ``HIST_SHIFT`` = 7 that reads ``STATUS[1]`` at the bound, on both levels (passes: busy at 3,568, ended at 3,569)
   * - 55
     - Nine bump columns at 21.6 um put the outer pad centres 172.8 um apart, so the 16 um pads stay inside the die only on a width of 188.8 um or more. The outline derived at 54% is about 188.9 um wide from 9,978 um2 of routed cells, and any routed area below 9,966 um2 puts the outer pads over both side edges (9,850 um2 gives 187.9 um, 0.44 um over each edge)
     - medium
     - The bump sites are the chip's, at the pitch of ``jde``, and an outer column's pad may overhang the edge. The block is fed only on its own M9 straps that lie wholly under a pad and inside the die. The outline keeps 54% with no floor on the width (specification, section 15.6, and Power Grid and Bumps, sections 2 and 4)
     - static drop of sign-off at the workload's carry series in its record run on the layout of commit 133a7e8 at eight threads: 2.28% on ``VDD`` and 2.30% on ``VSS`` of ``jde4``, with the outer pads feeding only the straps inside the die
   * - 56
     - Pseudo-random NRZ runs its quarter load at 0.75 crossings a word, 3/16 of the full edge rate of ``jde4`` (four edges a cycle), and its full load of 3.0 comes from the transition density chosen for the workload (a plain PRBS at 4 samples per UI gives 2.0), so "3.0 is its densest rate" did not follow. At 1.0 crossings a word the specification's own estimate is about 48.8%
     - medium
     - No change of the rule. The specification's quarter load is a quarter of the full edge rate on the pattern workload, four edges a cycle and one, which meets the requirement as written. The pseudo-random workloads are the design's own further aims, each at its densest rate as row 50 set them, NRZ at 3.0 and 0.75 crossings a word, and section 15.7 now gives this reason. Known weakness, not measured: NRZ at 1.0 crossings a word against 3.0 is estimated at 48.8% (run record "Four-Lane Power Estimate")
     - power check on the routed ``jde4``, three workloads at their set rates (passes). NRZ at 1.0 crossings a word: none
   * - 57
     - ``DIST`` = 2, NRZ, ``T1`` = 0, samples ``s[n-2]`` to ``s[n+5]`` of -100, -50, -5, 3, -2, 8, 60, 100. Pairs *n* and *n*\ +2 are rising candidates, and pair *n*\ +1 falls without qualifying. The hold-off covered only pair *n*\ +1, so the edge gave two records 0.4 UI apart. The second, an outlier of about +1,640 LSB, entered the pattern mean and the histogram tail, and at 4.5 GBd counted against the 4\ *n*\ +1 bound
     - medium
     - Design change at both levels, planned for release 2.0 before the RTL freeze: a candidate in pair *n* holds off its threshold's candidates in pairs *n*\ +1 to *n*\ +D, across words, so the case gives one record (specification, section 3.3). An edge without noise that qualifies lies at least D + 1 pairs after the edge before, so none is held off, and at 4 samples per UI and ``DIST`` = 2 none is lost while neighbouring edges stay 3 samples apart. The hold-off counts candidates, as in release 1.4, so that no pair's decision waits on the pairs before it
     - ``noise`` run with these samples at ``DIST`` = 2, one record (passes; fails on the 1.4 rule and on a rule of timed crossings alone)
   * - 58
     - Zero drops at 4.5 GBd hold only while the edges advance by at most 1 UI against a grid of exactly 4 samples per UI over any span, and the slow-jitter run of the derivative had no such bound. A clock pattern 100 ppm fast starts to carry near word 63, first drops near word 2,563, and then drops one every 2,500 words, about 26 in a window of 65,535 words
     - low
     - No design change. The bound is stated, with a run of 4.2 samples of advance, just over 1 UI, that drops exactly one crossing (specification, sections 3.4 and 15.8)
     - testbench run of ``jde4`` at 4.5 GBd with slow jitter within the bound, ``CNT_DROP`` at 0, and the run of 4.2 samples, ``CNT_DROP`` at 1 (both pass)
   * - 59
     - The specification said that saturation needs a window of 65,535 words with a carry in almost every slot. The clock pattern at 4 samples per UI with ``WINDOW`` = 65,535 and no carry gives lane 0 the rising edge of pair 0 (address 0x55) in every slot, so its count reaches 65,535 and the merged count C[0x55] is 131,070
     - low
     - No design change, since the widths and the saturation hold. The remark is reworded with this case (specification, section 7.3)
     - testbench case of ``jde4`` with this window, lane 0 count 65,535 and merged count 131,070 (passes from the second window on)
   * - 60
     - At NRZ quarter load the specification gave lane 1 a record in one cycle of eight (section 14.3) and two crossings in one word in 17% of the words (section 15.7), and the NRZ estimates rest on lane 1's share
     - low
     - One figure, the 0.128 records a cycle measured on ``jde`` (run record "Power Breakdown of the Pseudo-Random Workload"), which the estimate takes for ``jde4`` as well. The share on ``jde4`` is to come from its testbench power run (specification, sections 14.3 and 15.7)
     - testbench power run of ``jde4``, records by lane: lane 1 takes 0.128 records a cycle
   * - 61
     - Scaling only the wire part of the 287.3 ps of ``jde`` to 310 ps puts about 265 ps of it in wire and 22 ps in gates, yet the first-level gate alone takes 46 to 75 ps at SS. The reach was taken to the northeast corner, while the latest sink of ``jde`` is the lane 1 pattern bank
     - low
     - Planned at 312 ps, the whole insertion of ``jde`` scaled by the reach (317 against 292 um), because no layout of ``jde`` measured its insertion by branch (specification, section 15.5)
     - project's clock check and sign-off ``clocks`` on the routed ``jde4``: 324.8 ps on the build of 3a1650c, 12.8 ps over the plan, and 293.0 ps on the layout of commit 133a7e8 at eight threads, with the root buffer at the pin, both within the cap
   * - 62
     - The plan puts the fit sequencer, the registers and the ring node in the northeast corner east of the bank row, and the review did not check that they fit. On ``jde4`` that corner is 62.9 x 33.6 um (2,114 um2). The fit sequencer takes 1,069 um2 of cells and the registers and ring node 499 um2, together 74% of the corner, over the placement density of 60%
     - low
     - No design change. The corner holds the fit sequencer alone (51%), not with the registers and ring node. The routed layout puts two thirds of the fit sequencer there (720 um2) and fills the corner to 46%. The rest of the fit sequencer stands west of it around the banks of lanes 2 and 3, and the registers and ring node spread south and west from the ring pins. The region table of the specification states this (section 15.4)
     - placement by unit of the build of 3a1650c of ``jde4``, with the corner's cell area by unit (run record "Four-Lane Floorplan"); setup +24.5 ps and no edge over capacity on that layout. The release layout of commit 0fde93c places none of the fit sequencer in the corner, which holds lane cells (33% of it), the registers and ring node (4%) and the timing unit (3%), with setup +15.1 ps (run record "Release 2.0")

7. Review of the fast grade
===========================

The plan of the fast grade ``jde4f`` (specification, section 16) was
reviewed against the requirements, the plan and the released tree in one
round before its layout. The review worked the loop ring, the stream's
accept and drop rule, the bank update, the fit's cycle counts and the CI
time through the plan at 800 ps, and took the locked testbench at 800 ps
for sound. The following table keeps each finding that held, numbered on
from section 6. The first layout at 800 ps then showed that none of the
planned registers was needed, so the fast grade adds none, and the rows
give that outcome.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 63
     - ``phase_current``, T2, T3, T4 and the loop adder form a ring of four registers, which gives C[w] = S[w-3]. A register at the timing unit's input, on the TIE-to-loop path, makes C[w] = S[w-4], and the locked model fails the workload run from the first corrected slot
     - high
     - No register inside the ring. Its paths were to close by placing each lane's T4 beside the loop adder and recoding T2 and T3. At 800 ps the ring closes by sizing and placement alone, and the fast grade adds no register anywhere (specification, section 16.1)
     - workload run with the loop on at 800 ps in sign-off's runs of ``jde4f`` (passes); loop ring at +18.9 ps at SS on the final layout (``make hop-paths``)
   * - 64
     - With ``m_axis_tready`` low in cycles 10 to 13 at full load, the interface's rule drops beat 13 alone. A two-entry skid buffer on a registered ready sees ready low in cycle 14 as well and drops beat 14, so ``CNT_OVERFLOW`` reads 2 and the locked testbench fails
     - high
     - No skid buffer and no deferred drop. The rule stays on the cycle's own ready, as in release 2.0, and its path meets 800 ps: +15.5 ps on the project's timer and sign-off's worst path of the final layout, into the stream's clock gate, at +17.6 ps. No directed test of the cycle in which ready rises was added, since the deferred drop was not built
     - stream run of the locked testbench at 800 ps (passes); sign-off's setup check of ``jde4f``
   * - 65
     - "Not among the 100 worst" meant only above +39.7 ps on the project's timer. B2 was +31.7 ps at sign-off on ``jde`` at 1.125 GHz, about -57 ps if scaled to 800 ps, and the requirements fix it at one cycle. The interpolator into the TIE unit, lane 2's interpolator and the stream ports had no planned change, and a register between interpolator and TIE unit makes a carried record 21 cycles
     - medium
     - Every path was judged on the placed timing at 800 ps instead of by scaling. The first placement missed by 21.8 ps before repair and met by 36.1 ps after it, within the 40 ps at which RTL work stops, so B2 keeps its structure and no stage is added. The latency stays 17 cycles, seven under the bound (specification, section 16.1)
     - placed and routed timing at SS (run record "Fast Grade: First Full Pass"): pattern bank B2 +22.1 ps, interpolator into TIE unit +22.3 ps; ``stream_latency_cycles`` 17 at 800 ps
   * - 66
     - The locked testbench checks that a write lands at the fourth ``clk_smp`` edge and counts the fit's busy span and end in cycles. A register in the fit's 17-cycle divider step makes each step 18 cycles and adds 128 cycles, so the ``fit`` run fails for good
     - medium
     - The fit sequencer, the register block, the mailbox and the slot and window flags keep their cycle counts. No register was added to them or elsewhere
     - ``fit`` and ``ring`` runs of the locked testbench at 800 ps in sign-off's runs of ``jde4f`` (pass)
   * - 67
     - The project's equivalence proves the placed netlist, so CI at three levels places all three. Two levels took 992 s at release 2.0, so three in turn would take about 1,490 s, over the 20-minute aim
     - medium
     - ``make test`` runs the three levels side by side at four threads each, each into its own log, and fails if any fails
     - ``.ci/run`` in a clean clone with an empty ``HOME``, the three levels side by side: 1,162 s on commit 19d2ccb with other jobs on the machine, 841 s on commit bfd5d8f without them, and 845 s on the release commit 199d107 of 2.1 beside its release build (tools README)
