.. ===========================================================================
.. eco_hold_reading.rst : run record, ECO hold rounds against sign-off
.. ===========================================================================

==================================
ECO Hold Rounds against Sign-Off
==================================

1. Question
===========

In the functional ECO of release 1.2, the hold rounds of the ECO stage read
the paths at the new clock gates' scan links 10 to 17 ps better than
sign-off did at the fast corner, and the cause was not found (run record
"Functional ECO"). This record compares the stage's timing with sign-off's
path by path and finds the difference.

2. Runs
=======

Sign-off's FF timing was rebuilt in an OpenROAD session with its own
inputs: its Liberty, one corner, its ``FF.spef``, ``scan_en`` held at 0 and
propagated clocks. It matched sign-off's results on all 17,769 hold ends to
within 0.5 fs. The stage's view was built as ``flow/eco.tcl`` builds it:
three corners in one session, its own extraction read around the SDC, and
``scan_en`` free. Both read the routed layout of commit efca0a5 (the 1.2 RTL
through the main flow) and a rebuild of release 1.2 from commit d1ccaa1,
whose 1.1 start matched ``runs/release_1.1.sha256``. A second build of the
1.2 ECO ran without the delay cells on the scan links.

The following table gives the worst FF hold slack in ps of some ends both
ways.

=============================================== ========== =========== ============
End                                             Sign-off   ECO stage   Wires
=============================================== ========== =========== ============
``u_detect.clockgate$_32/ENA`` (efca0a5)        53.61      53.63       routed
``u_fit.clockgate$_89/ENA`` (efca0a5)           56.83      56.86       routed
``g_lane[1].u_pattern_bank.b2_from_read/SI``    13.07      13.06       routed
``u_detect.flag_data[154]/D`` (efca0a5)         13.22      13.25       routed
12 new gates ``u_regs.clockgate$_eco_*/ENA``    70.44 to   within      routed
(1.2, no delay cells)                           109.40     0.05
``u_regs.stage_tail_min[0]/SI`` (1.2)           0.38       15.67       link unrouted
``u_regs.stage_thresh0[2]/SI`` (1.2)            1.06       13.68       link unrouted
``u_regs.stage_thresh2[3]/SI`` (1.2)            12.00      31.36       link unrouted
the same three ends                             15.78,     15.74,      routed
                                                13.68,     13.71,
                                                31.38      31.37
=============================================== ========== =========== ============

3. Cause
========

On routed layouts the stage reads every gate enable, scan input and data
end within 0.3 ps of sign-off. Changing one thing at a time (one corner in
place of three, ``scan_en`` held at 0, sign-off's Liberty, gated-clock
checks) moved nothing at the gates. The difference appears only when a round
leaves nets without wires. The extraction then writes no parasitics for
them, and ``read_spef`` leaves such a net with those of the previous
reading, so the stage times it on wires that are gone, while sign-off times
it on its pins alone. With the 138 scan links of the new gates stripped of
their wires, the stage read them 6 to 20 ps better than sign-off, most of
them 10 to 17 ps, and the stale figures equal the routed ones exactly. The
early ECO builds of release 1.2 left 214 changed nets unrouted (run record
"Functional ECO"), and the stage checked the router's DRC and antennas, but
not for missing wires.

4. Fix
======

The stage's extraction now stops the stage when a signal or clock net of two
or more pins has no wires (``flow/eco.tcl``), so that no net is timed on
stale parasitics. No margin changed. On the routed input the stage gives
the same report and a byte-identical ``6_final.def``; on the input with the
links unrouted it stops with "126 nets have no wires" and writes no
database. It finds no such net on the layouts of commit efca0a5 and of the
combined power change.

5. Not Checked
==============

The router was not made to leave nets unrouted inside a real round, so the
check has failed only on a layout stripped by hand. That the early 1.2
builds read their links this way is inferred from their record, since those
layouts no longer exist. TT, SS and the shift mode were not compared.
