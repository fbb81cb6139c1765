.. ===========================================================================
.. mutants_2.0.rst : run record, mutant survivors and latency of 2.0
.. ===========================================================================

=====================================
Mutants and Latency of Release 2.0
=====================================

1. Runs
=======

The draws of sections 1 to 5 are those of the RTL of commit 3a1650c, and
section 6 repeats them on the RTL of commit 76dc860, which the release
carries. The bench of these runs is that of commit 3a1650c with one more
case in ``stream`` (section 3). Sign-off's
``mutants`` check was run with ``--only mutants`` on one core for each draw
in the following table. The default draw is that of ``make signoff`` of
commit 3a1650c, whose bench lacks only that case, and none of its survivors
lies in the stream. Draw 1 of release 1.3 was drawn again from a clone of
commit 6d2de9c with the same sign-off, to name its survivors on the present
numbering. Draw 5 is the new draw on ``jde4``, which no release had drawn.

========================= ======= ================= ================ ======== ================================
Draw                      Level   All modules       Control logic    Time (s) Survivors
========================= ======= ================= ================ ======== ================================
default, 3a1650c          jde     27 of 30, 1       18 of 20, 1      1,071    5, 12, 17, 90, 95
                                  proved            proved
default, 3a1650c          jde4    27 of 30, 1       18 of 20, 1      1,007    5, 12, 17, 90, 95
                                  proved            proved
1, release 1.3 (6d2de9c)  jde     28 of 30, 1       16 of 20, 2      1,268    18, 26, 95, 98, 105, 107
                                  proved            proved
1, 2.0                    jde     29 of 30, 1       17 of 20, 2      1,149    18, 97, 104, 106
                                  proved            proved, 94 set
                                                    aside
1, 2.0                    jde4    29 of 30, 1       17 of 20, 2      1,288    18, 97, 104, 109
                                  proved            proved, 94 set
                                                    aside
5, 2.0, before the test   jde4    28 of 30          15 of 20, 2      1,444    8, 10, 92, 94, 102, 107, 111
                                                    proved
5, 2.0, with the test     jde4    29 of 30          15 of 20, 2      1,323    10, 92, 94, 102, 107, 111
                                                    proved
========================= ======= ================= ================ ======== ================================

Both levels share their RTL below the top, so the default draw holds the
same mutants at both, and each answer below holds at both unless it names a
lane that only ``jde4`` has. The numbers of draw 1 moved between release 1.3
and 2.0 because the detector and register block changed, and they differ
between the levels. The mutants that the testbench notes (section 9.5)
number 98, 105 and 110 of draw 1 on ``jde4`` at commit 6744a05 are 97, 104
and 109 on ``jde4`` here and 97, 106 and 104 on ``jde``.

``make mutant-proofs`` was run at each level on one core with the cases of
``tests/cases/``, at limits of 900 s a proof on ``jde`` and 600 s on
``jde4``, below the 1,200 s of the make rules. The proof model is that of
the testbench notes, section 7.7. The commands were these:

.. code-block:: text

   signoff run -j 1 signoff/jde4.toml --only mutants --seed 5 --out build/jde4/signoff-mutants-s5b
   make mutant-proofs LEVEL=jde MUTANT_SECONDS=900 MUTANT_PROOFS="default_5 default_17 draw1_18 \
       s1_105 default_90 draw1_98 default_12 default_95"
   make mutant-proofs LEVEL=jde4 MUTANT_SECONDS=600 MUTANT_PROOFS="default_5 default_17 draw1_18 \
       s1_105 s5_111 s5_92 s5_94 s5_107 s5_102 s5_10"

2. Survivors and answers
========================

The following table gives every survivor with its answer. A proof is
``make mutant-proofs`` on the 2.0 RTL, a test is a bench case that was seen
to fail with the mutant, and a kept survivor has its reason in section 4 or
in the testbench notes.

======== ===== ============================== ============================================== ==========================================
Draw     No.   Place                          Change                                         Answer
======== ===== ============================== ============================================== ==========================================
default  5     ``jde_timing.v``, phase sums   ``high_carry[12]`` stuck at 1                  proved at both levels, the miter is a
                                                                                             constant 0
default  12    ``jde_top.vh``, lane 0 clock   enable stuck at 1                              kept, power only (testbench notes,
               gate                                                                          section 7.5); proof undecided at 900 s
default  17    ``jde_regs.v``, event counters load condition of ``count_disagree`` stuck     proved, 0.38 s on ``jde`` and 0.47 s on
                                              at 1                                           ``jde4``
default  90    ``jde_tie.v``, lane 0, T3      ``stage2_valid`` inverted as the load          kept, no port (section 7.7); refuted at
                                              condition of ``stage3_spu5``                   frame 2 as a next-state proof
default  95    ``jde_detect.v``, local        load condition of the ``DIST > d`` copies      kept, no port (section 7.7); proof
               settings                       stuck at 1                                     undecided at 900 s
1, 1.3   26    ``jde_detect.v``, hold-off     ``g_before[4].option_8[0]`` inverted in the    caught on 2.0 by ``noise`` (26 of draw 1):
                                              ``DIST`` = 8 select                            the hold-off words reach d = 8 since 2.0
1, 1.3   95    ``jde_fit.v``, tail program    ``finish_local == 24`` stuck at 1 in           set aside by sign-off on 2.0 (94 of draw
                                              ``finish_wait``                                1); its reason is the tail program wait
                                                                                             of section 7.5
1, 1.3   105   ``jde_pattern_bank.v``, lane 2 ``b2_valid`` stuck at 1 in ``busy``            kept, power only, as survivor 103 of
                                                                                             draw 1 (section 7.5); 104 and 109 of
                                                                                             draw 1 on 2.0
1, 1.3   107   ``jde_regs.v``, event counters ``drop_event`` stuck at 1                      proved, 0.59 s on ``jde`` and 0.86 s on
                                                                                             ``jde4`` (``mutant_s1_105.patch``); 106
                                                                                             of draw 1 on ``jde``, 104 on ``jde4``
1        18    ``jde_tie.v``, lane 1, T4      bit 4 of the word step of ``g_centre[2]``      proved, 3.76 s on ``jde`` and 3.30 s on
                                              stuck at 0                                     ``jde4``
1        97    ``jde_detect.v``, flag stage   ``sample_need[14]`` stuck at 1 (98 on ``jde4`` kept, no port (section 7.7); refuted at
                                              at 6744a05)                                    frame 2 as a next-state proof
1        104,  ``jde_pattern_bank.v``, lane 2 ``b2_valid`` stuck at 1 in ``busy`` (104 on    kept, power only, as 105 of 1.3 above
         109                                  ``jde``, 109 on ``jde4``, 110 on ``jde4`` at
                                              6744a05)
5        8     ``jde_stream.v``, marker       ``marker_stamp[3]`` stuck at 1                 ``stream``, second overflowed marker
                                                                                             (section 3)
5        10    ``jde_top.vh``, lane 3 clock   enable stuck at 1                              kept, power only, as default 12;
               gate                                                                          proof undecided at 600 s
5        92    ``jde_regs.v``, result set     load condition of ``res_seq`` stuck at 1       kept, no port (section 4); proof
                                                                                             undecided at 600 s
5        94    ``jde_regs.v``, staged         ``THRESH_HIGH`` term of ``config_write``       kept, no port (section 4); proof
               settings                       inverted                                       undecided at 600 s
5        102   ``jde_ring.v``, ring node      load condition of ``result`` inverted          kept, no port (section 4); refuted at
                                                                                             frame 0, a ``clk_ring`` flop that the
                                                                                             model cuts
5        107   ``jde_fit.v``, divider         ``divide_last`` inverted as the load           kept, no port (section 4); proof
                                              condition of ``quotient_kind``                 undecided at 600 s
5        111   ``jde_regs.v``, event counters load condition of ``count_drop`` stuck at 1    proved, 0.51 s on ``jde4``
======== ===== ============================== ============================================== ==========================================

The make rules summed up the proofs of ``jde4`` as follows (the ``jde``
run gave the same lines for its first four, with 0.60 s, 3.88 s and 0.73 s).

.. code-block:: text

   mutant default_5: proved, the miter is a constant 0
   mutant default_17: proved (wall 0.75 s)
   mutant draw1_18: proved (wall 3.49 s)
   mutant s1_105: proved (wall 1.21 s)
   mutant s5_111: proved (wall 0.81 s)
   mutant s5_92: NOT proved, see .../jde4/mutant_proofs/s5_92/proof.log

The proofs of the default draw and of draw 1 read the cases that earlier
releases wrote, which still apply to the 2.0 RTL. The new cases
``tests/cases/mutant_s5_*.patch`` hold each survivor of draw 5 but 8, in the
same form.

3. Test for survivor 8
======================

The resent window marker takes its stamp from ``marker_stamp``, which is
loaded when a beat with ``tlast`` is dropped. The one overflowed window end of
``stream`` had stamp 399 (0x18F), whose bit 3 is 1, so a stamp bit stuck at 1
there was not seen. ``stream`` now repeats that case at a window of 625
words, so that the marker carries stamp 624 (0x270). Between the two markers
each of the low ten stamp bits is sent as 0 and as 1. With survivor 8
applied to a copy of the RTL, ``stream`` on ``jde4`` in seed 1 fails with 9
checks, the first of them ``slot 632 lane 0: expected keep 11 TIE 30, got
keep 00 TIE 0`` at 18,350.520 ns, where the marker of slot 624 is read as one
of slot 632. The clean RTL passes. The case adds about 1,000 slots and a fit
wait to ``stream``.

4. Kept survivors of draw 5
===========================

**Lane 3 clock gate (10).** It keeps the clock of lane 3 on, as default 12
keeps that of lane 0. The reason of the testbench notes (section 7.5) does
not depend on the lane: every flop behind the gate loads under a valid flag
of its own stage, so an extra edge loads nothing but the B4 flag and B5 word
of the histogram bank, which no B1 compare reads before later enabled edges.

**Result sequence (92).** ``res_seq`` loads ``next_seq`` in every enabled
cycle of the register block instead of only at a copy. After each copy
``res_seq`` equals ``pending_seq``, and ``next_seq`` is ``pending_seq``
unless a result waits, so the two registers differ only while a result
waits. ``res_seq`` is read only through ``RES_SEQ``, and a read of
``RES_SEQ`` while a result waits is itself a copy, which returns
``next_seq`` in both. No other output reads ``res_seq``.

**THRESH_HIGH write (94).** A write of ``THRESH_HIGH`` no longer marks the
staged settings as pending, and a write of any other register does. The
pending flag only lets the ``cfg_*`` registers take the staged values while
acquisition is stopped, and the write that sets ``RUN`` loads every one of
them from the staged values in both. ``THRESH_HIGH`` holds ``T2`` and
``DIST``, which the detector and timing unit use only in a run, and a read
returns the staged value. The mutant therefore changes only when those
``cfg_*`` registers load while stopped, and the register block's clock
enable.

**Ring read result (102).** The ring node's ``result`` takes ``mbox_rdata``
in every ``clk_ring`` cycle except those with the request and the
synchronized acknowledge high. ``mbox_rdata`` changes only when a read
completes and at a ``clk_ring`` reset. ``result`` is sent only with a frame
that is delivered, which needs ``done``, set after the acknowledge has
fallen, and a new access clears ``done`` until its own acknowledge. By then the mutant
has taken the read data in the release phase, the same word that the clean
node took under the acknowledge. A ``clk_ring`` reset clears ``done``.
In silicon the mutant would also sample ``mbox_rdata`` while it changes in
the other clock domain, a hazard that no simulation at the ports shows.

**Quotient kind (107).** ``quotient_kind`` takes ``divide_kind`` in every
cycle but the last of a division, and is read only while ``quotient_valid``
is high, the cycle after that last one. ``divide_kind`` loads only with a
new division, and a division lasts at least 17 cycles (``divide_limit`` is
16, or 46 and 54 plus ``HIST_SHIFT``), so the value taken one cycle before
the last equals the one that the clean register takes at it.

5. Latency
==========

The bench counts a record's latency from the ``clk_smp`` edge at which the
port register takes its word to the edge at which the consumer takes its
beat with ``m_axis_tready`` high. That count was already the bench's, 16
cycles for a record and 17 for a carried one, and the bench now states it
in its code. A probe copy of the bench printed the edges of ``workload`` on
``jde``, which confirm it:

.. code-block:: text

   STAGE dut.u_detect.input_valid loaded at edge 1061, 0 after slot 0
   STAGE dut.u_detect.lane_valid[0] loaded at edge 1065, 4 after slot 0
   STAGE dut.g_lane[0].u_interp.edge_valid loaded at edge 1071, 10 after slot 0
   STAGE dut.g_lane[0].u_tie.stage3_valid loaded at edge 1074, 13 after slot 0
   PROBE beat stamp 1 carried 0 launched at edge 1077 (launch latency 15), taken at edge 1078 (latency 16) ready 1

Sixteen registers lie between the port and the output port: two in the
port and look-ahead stages, three in the detector, six in the
interpolator, four in the TIE unit with the record register and the output
register. The specification's table counted the record register a second
time in its last row, beside the output register, and gave 17 and 18. It
now gives one cycle for each register and counts the same edges as the
bench.

============================== ============================ ============================
Count                          Before                       After
============================== ============================ ============================
specification, a record        17 (stages)                  16
specification, carried         18                           17
bench, a record                16                           16
bench, carried                 17                           17
``stream_latency_cycles``,     17 at both levels            17 at both levels
worst of the runs
============================== ============================ ============================

With the new case the bench passes at both levels under sign-off's
``design`` and ``bench`` checks (``make bench``, one thread), 16 of 16 items
each, with ``bench_max_stream_latency_cycles`` 17 and
``bench_min_stream_latency_cycles`` 16 against the goal of 24. Ten runs of
``jde`` and four of ``jde4`` print 17, and ``workload`` prints 17 at both
levels. ``stream`` prints no latency, since its consumer stalls. The
following table gives the time of each run in seed 1, one after another on
one core, from the commands that the check wrote.

=========== ========== ==========
Run         jde (s)    jde4 (s)
=========== ========== ==========
workload    0.40       0.31
nrz16       0.25       0.15
pam4        0.85       0.76
gaps        0.16       0.11
noise       0.12       0.08
banks       2.47       2.51
fit         1.91       1.87
stream      0.53       0.73
ring        0.10       0.08
rounding    0.27       0.50
resets      0.71       0.81
power       0.91       1.47
total       8.69       9.38
=========== ========== ==========

The twelve runs stay well under the 40 s that the sign-off allows them
together. ``workload`` and ``power`` are unchanged.

6. Draws on the RTL of Commit 76dc860
=====================================

The power changes of the specification, section 14 (commits 17188a8,
f6fb80f and 76dc860), came after the draws above. They touch the TIE units'
settings copies, the level stages and window gap count of the detector, and
the slot flag chains and loop step of the timing unit. The RTL of the
release is that of commit 76dc860, and the draws change with it, because
they are taken from the RTL. The default draw, draw 1 at both levels and
draw 5 on ``jde4`` were therefore run again on it at commit dc7bc94, whose
bench is that of section 3 with four more figure lines in ``workload``.
The commands were those of section 1, one core each and four at a time:

.. code-block:: text

   signoff run -j 1 signoff/jde.toml --only mutants --out build/jde/signoff-mutants-def
   signoff run -j 1 signoff/jde.toml --only mutants --seed 1 --out build/jde/signoff-mutants-s1
   signoff run -j 1 signoff/jde4.toml --only mutants --seed 5 --out build/jde4/signoff-mutants-s5

The default draw and draw 1 of ``jde4`` ran with ``signoff/jde4.toml`` and
their own output folders.

The following table gives the runs. With no mutant applied every run
passed, and each check passed its bars.

========= ======= ================== ================== ======== ================================
Draw      Level   All modules        Control logic      Time (s) Survivors
========= ======= ================== ================== ======== ================================
default   jde     27 of 30, 1 proved 17 of 20, 1 proved 1,261    5, 12, 17, 90, 95, 110
default   jde4    27 of 30, 1 proved 17 of 20, 1 proved 1,459    5, 12, 17, 90, 95, 110
1         jde     29 of 30, 1 proved 16 of 20, 2 proved 1,193    19, 94, 97, 105, 107
1         jde4    29 of 30, 1 proved 16 of 20, 2 proved 1,443    19, 94, 97, 105, 110
5         jde4    29 of 30           15 of 20, 2 proved 1,425    10, 92, 94, 102, 107, 111
========= ======= ================== ================== ======== ================================

Every survivor but one is a mutant of the draws on commit 3a1650c, with the
same place and change, so its answer carries over. The new one is 110 of
the default draw. Survivor 94 of draw 1 is the tail program wait, which
sign-off set aside on commit 3a1650c. Sign-off's own analysis of it now
ends at its limit of 20 s of CPU time without an answer
(``mutants/proofs/spread94.log``), where on commit 3a1650c it proved it in
1.84 s, so the mutant stays a survivor.

``make mutant-proofs`` was run again on the RTL of commit 76dc860 for every
survivor with a case, at both levels, at the 1,200 s limit of the make
rules and one core a proof. Four new cases hold the mutants whose case was
missing or no longer fits: ``mutant_default_110.patch``,
``mutant_s1_94.patch``, ``mutant_s1_97.patch``, because the case of
``sample_need[14]`` no longer applies to the detector, and
``mutant_s1_19.patch``. The last clears bit 4 of the word step ahead of
the borrow, exactly as sign-off does, where the earlier case of survivor 18
clears the bit after it. Both were proved.

The following table gives each survivor with its mutant on commit 3a1650c
and its answer. Proof times are the wall times that the make rules print,
on ``jde`` and then on ``jde4``.

======== ============ ============== ============================================ ==========================================
Draw     No.          On 3a1650c     Change                                       Answer
======== ============ ============== ============================================ ==========================================
default  5            default 5      ``high_carry[12]`` stuck at 1                proved at both levels, the miter is a
                                                                                  constant 0
default  12           default 12     lane 0 clock gate enable stuck at 1          kept, power only (testbench notes,
                                                                                  section 7.5); proof undecided at 1,200 s
default  17           default 17     load condition of ``count_disagree`` stuck   proved, 0.41 s and 0.40 s
                                     at 1
default  90           default 90     ``stage2_valid`` inverted as the load        kept, no port (testbench notes, section
                                     condition of ``stage3_spu5``                 7.7); refuted at frame 2 as a next-state
                                                                                  proof
default  95           default 95     load condition of the ``DIST > d`` copies    kept, no port (testbench notes, section
                                     stuck at 1                                   7.7); proof undecided at 1,200 s
default  110          new            ``step_next != phase_step`` stuck at 0 in    proved, 3.84 s and 7.20 s
                                     the loop step load condition
1        19           1, 18          bit 4 of the word step of ``g_centre[2]``    proved, 20.59 s and 12.68 s
                                     stuck at 0 in lane 1
1        94           1, 94, set     ``finish_local == 24`` stuck at 1 in         proved, 0.87 s and 0.59 s
                      aside          ``finish_wait``
1        97           1, 97          ``sample_need[14]`` stuck at 1               kept, no port (below); refuted at frame
                                                                                  2 as a next-state proof
1        105 (jde),   1, 104 and 109 ``b2_valid`` stuck at 1 in ``busy`` of the   kept, power only (testbench notes,
         110 (jde4)                  lane 2 pattern bank                          section 7.5)
1        107 (jde),   1, 106 and 104 ``drop_event`` stuck at 1                    proved, 0.80 s and 1.27 s
         105 (jde4)                                                               (``mutant_s1_105.patch``)
5        10           5, 10          lane 3 clock gate enable stuck at 1          kept, power only (section 4); proof
                                                                                  undecided at 1,200 s
5        92           5, 92          load condition of ``res_seq`` stuck at 1     kept, no port (section 4); proof
                                                                                  undecided at 1,200 s
5        94           5, 94          ``THRESH_HIGH`` term of ``config_write``     kept, no port (section 4); proof
                                     inverted                                     undecided at 1,200 s
5        102          5, 102         load condition of the ring node's            kept, no port (section 4); refuted at
                                     ``result`` inverted                          frame 0, a ``clk_ring`` flop that the
                                                                                  model cuts
5        107          5, 107         ``divide_last`` inverted as the load         kept, no port (section 4); proof
                                     condition of ``quotient_kind``               undecided at 1,200 s
5        111          5, 111         load condition of ``count_drop`` stuck at 1  proved, 0.76 s on ``jde4``
======== ============ ============== ============================================ ==========================================

The proofs ran in three runs of the target on ``jde`` and six on ``jde4``,
at most four at a time, with the default limit:

.. code-block:: text

   make mutant-proofs LEVEL=jde MUTANT_PROOFS="default_110"
   make mutant-proofs LEVEL=jde MUTANT_PROOFS="default_5 default_17 draw1_18 s1_105 s1_97 s1_94"
   make mutant-proofs LEVEL=jde MUTANT_PROOFS="s1_19 default_90 default_12 default_95"

``jde4`` took the same cases and ``s5_10``, ``s5_92``, ``s5_94``,
``s5_102``, ``s5_107`` and ``s5_111``. The make rules summed up the proofs
of ``jde`` as follows, and those of ``jde4`` gave the same answer for every
case that both levels ran.

.. code-block:: text

   mutant default_110: proved (wall 3.84 s)
   mutant default_5: proved, the miter is a constant 0
   mutant default_17: proved (wall 0.41 s)
   mutant draw1_18: proved (wall 40.40 s)
   mutant s1_105: proved (wall 0.80 s)
   mutant s1_97: NOT proved, see .../jde/mutant_proofs/s1_97/proof.log
   mutant s1_94: proved (wall 0.87 s)
   mutant s1_19: proved (wall 20.59 s)
   mutant default_90: NOT proved, see .../jde/mutant_proofs/default_90/proof.log
   mutant default_12: NOT proved, see .../jde/mutant_proofs/default_12/proof.log
   mutant default_95: NOT proved, see .../jde/mutant_proofs/default_95/proof.log

The earlier case of survivor 18 proved in 10.68 s on ``jde4``.

**Loop step load (110).** The timing unit loads ``gain_select`` and
``phase_step`` in the run's first slot and then only when one of them would
change. ``step_next`` is ``UPS`` plus the whole part of the loop constant
while the loop is active. ``UPS`` and ``LOOP_GAIN`` change only while the
register block is stopped, 32 cycles after ``RUN`` clears, by when the slot
flags of the run have left ``run_delay``. Within a run ``step_next``
therefore changes only with ``loop_active_next``, and ``gain_next``, whose
one-hot gain is never zero, changes in the same cycle. The step term is
redundant, and its proof (``mutant_default_110.patch``) holds at both
levels.

**Reasons that carry over.** The reasons of section 4 and of the
testbench notes (sections 7.5 and 7.7) were read again against the three
changes. The TIE copies of ``UPS`` and ``SPU`` now load at a reset and when
a setting differs from its copy, which is the one change behind a lane gate
that is not under a valid flag. With a lane gate held on (12 and 10), the
mutant's copy takes a new setting at an earlier edge, and T1 reads it only
after the gated clock has run for five cycles, so the mutant's copy and the
clean one hold the same value whenever they are read. The copies still
equal ``SPU`` at every lane edge that loads ``stage3_spu5``, which the
reason of survivor 90 needs. The ``DIST > d`` copies and the detector's run
flags (95), the register block (17, 92, 94 of draw 5, the ``drop_event``
mutant and 111), the fit (94 of draw 1, 107 of draw 5), the pattern bank and
the ring node (102) did not change.

**Flag stage sample 14 (97).** The window field of sample 14 in
``flag_need`` now loads only when it changes. With ``sample_need[14]``
stuck at 1 the field holds 1, so sample 14 of every valid word is carried
into the flag stage and the rank window. A pick reads that sample only for
a crossing of pairs 12 to 15, and such a crossing sets the field in the
clean detector as well, so every pick reads the same sample. The field and
the two sample copies differ only where no pick reads them.

7. What failed or was not done
==============================

No test of this record fails, so no miss is added. What was left
undecided or not run is listed below.

* Proofs that ended undecided at their limit: default 12 and 95 on ``jde``
  (900 s, in frames 14 and 87), and 92, 94 and 107 of draw 5 on ``jde4``
  (600 s, in frames 80, 48 and 12), and 10 of draw 5 (600 s, in frame
  10). These survivors stand on
  the reasons given, not on a proof. Survivors 90, 98 and 102 change a
  register that no output shows at once, so their next-state proofs were
  refuted, as on release 1.4, and they too stand on their reasons.
* The proofs of default 12, 90 and 95 and of survivor 98 of draw 1 were run
  on ``jde`` only. Their places (lane 0, the shared detector) are the same
  at both levels.
* The default draw and draw 1 were not run again with the new ``stream``
  case, which holds no mutant of their survivors.
* The new case was run in seed 1 only. ``stream`` also passes with it under
  the second simulator at both levels (``make check-bench-second
  CHECK_BENCH_TESTS=stream``). Survivor 8 was applied on ``jde4`` only.
* Draw 1 of release 1.3, drawn again with the present sign-off, gives 105
  to the bank's ``busy`` term and 107 to ``drop_event``. The testbench notes
  (section 9.5) took 105 for the ``drop_event`` mutant, which is 105 of draw
  1 on ``jde4`` at commit 6744a05. Their sections 7.7, 9.3 and 9.5 are not
  rewritten here.
* Survivor 102 would sample ``mbox_rdata`` across the clock domains in
  silicon (section 4). No bench run can show that.

Sign-off's ``coverage`` check was run on the bench with the new case at both
levels (``--only coverage``, one core). It passes with the places that the
testbench notes (section 9.5) give: the saturation of ``RES_DJ`` and the
Q-scale entries that the log sweep does not reach.

======== ======================= =======================
Level    Lines                   Branches
======== ======================= =======================
jde      99.56% (2,052 / 2,061)  99.10% (1,322 / 1,334)
jde4     99.95% (2,060 / 2,061)  99.70% (1,330 / 1,334)
======== ======================= =======================

On the RTL of commit 76dc860 (section 6) no survivor needed a test, so the
bench is unchanged and no miss is added. What was left undecided or not
run there is listed below.

* Proofs that ended undecided at their limit of 1,200 s: default 12
  (frame 18 at both levels), default 95 (frame 86 at both
  levels), and 10, 92, 94 and 107 of draw 5 on ``jde4`` (frames 33,
  10, 65 and 58). These survivors stand on their reasons.
* Refuted next-state proofs: default 90 (frame 2 at both levels),
  97 of draw 1 (frame 2 at both levels) and 102 of draw 5 (frame 0). They
  change a register that no output shows at once and stand on their
  reasons.
* The lane 2 bank's ``busy`` mutant of draw 1 has no case and no proof, as
  on commit 3a1650c.
* Sign-off's ``coverage`` check was not run again, since the bench differs
  from that of section 3 only in the figure lines of ``workload``.
* Draw 1 of release 1.3 belongs to the RTL of commit 6d2de9c and was not
  drawn again. The same seed on this RTL is draw 1 above.

The README's list of open items should read as follows for the two rows
that this record closes or changes.

======================= ================================================== ===========================
Item                    State at 2.0                                       Shown by
======================= ================================================== ===========================
Mutant survivors        on the RTL of commit 76dc860, the default draw     run record "Mutants and
                        27 of 30 and 17 of 20 at each level, 5, 17 and     Latency of Release 2.0"
                        110 proved, 12, 90 and 95 kept; draw 1 29 of 30
                        and 16 of 20 at each level, 19, the tail program
                        wait and the ``drop_event`` mutant proved,
                        ``sample_need[14]`` and the lane 2 bank's
                        ``busy`` kept; draw 5 on ``jde4`` 29 of 30 and 15
                        of 20 with the marker case, 111 proved, 10, 92,
                        94, 102 and 107 kept
Latency counting        closed at 2.0: the bench and the specification     specification, section 10
                        count from the edge that takes the word to the
                        edge that transfers the beat, 16 cycles a record
                        and 17 carried, worst 17 at both levels
======================= ================================================== ===========================
