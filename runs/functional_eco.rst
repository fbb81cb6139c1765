.. ===========================================================================
.. functional_eco.rst : run record, functional ECO of release 1.1
.. ===========================================================================

================
Functional ECO
================

1. Change
=========

Release 1.2 changes the register block so that every configuration field
is held for the run that uses it (Gotland-JDE Interface Specification,
section 4.3). A ring write lands in a staging register, a register read
returns the staged value, and the ``cfg_*`` registers that the units read
take the staged values only while acquisition is stopped. The fit therefore
uses the mode and settings of the window that it fits. The change adds 141
flops and keeps every existing register's name, so the units that read the
settings are unchanged. Its review is section 3 of the design review.

Each fault of release 1.1 was first shown as a failing bench run on the 1.1
RTL with the 1.2 bench and model, and the same runs pass on 1.2. The
following table gives them.

=================================== ========== ===================================================
Fault of 1.1                        Run        First failure on the 1.1 RTL
=================================== ========== ===================================================
Fit takes ``PAM4`` at fit start     ``fit``    ``RES_DDJ0: expected 0xfffffff1 (-15), got
                                               0x000000b7 (183)``, every lag of 0 to 4 cycles
Settings read with work in flight   ``fit``    ``slot 437 lane 0: expected keep 11 TIE 134, got
                                               keep 11 TIE 1045`` (``UPS`` written in a window)
Run set again within three cycles   ``ring``,  passes on 1.1: the mailbox lands two writes at
of the clearing write               ``fit``    least 69 ``clk_smp`` cycles apart, so no port
                                               sequence reaches the fault; the specification
                                               now states the spacing
=================================== ========== ===================================================

2. ECO flow
===========

The 1.1 sources and layout scripts are as released, so ``make`` rebuilds
the routed 1.1 database. The RTL and bench changes are the patches in
``eco/``, which make applies to a copy. The 1.1 database was built again
from its commit rather than archived, because the flow repeats exactly at
8 threads: two builds gave the same DEF, and the ECO stage refuses a start
whose DEF differs from the checksum in ``runs/release_1.1.sha256``.

The netlist patch comes from the synthesized netlists of 1.1 and 1.2
(``scripts/eco_netlist.py``). Registers, clock gates and macros are paired
by name, synthesis' numbered gates by the registers they gate. Each input
pin of those cells is a sink. A sink is unchanged where its cone has the
same structure, or reads the same registers and ports and agrees on 2,048
random patterns. The cone of a changed sink is rebuilt from the 1.2 netlist
on top of the routed cells: a net is taken from the layout where the 1.1
netlist holds the same structure, or where the same function is proved by
a SAT solver, and only the rest is added. Without the proofs, 16 matches by
patterns alone were wrong and the equivalence check failed 114 registers.
Synthesis of 1.2 reshaped logic in units that the change does not touch,
so structure alone marked 3,895 sinks as changed.

The ECO script (``flow/eco_patch.tcl``) applies the patch to
``6_final.odb`` of 1.1, sweeps the logic left without loads, stitches each
new flop into the chain after the nearest flop of its clock net, places
the spare cells, and places only the new cells with every start cell
locked. It repairs slew and setup on estimated wires, then routes the
changed nets incrementally. The hold and setup rounds of 1.1
(``flow/eco.tcl``) and the final report follow as the flow variant ``eco``.

The following table gives the patch and the ECO stage's reports
(``eco_netlist.rpt``, ``5_0_eco_patch.rpt``, ``5_4_eco.rpt``) of the release
build, ``make signoff`` in a clean checkout of commit d1ccaa1.

=================================== ==========
Figure                              Value
=================================== ==========
Sinks changed                       549
Sinks same by patterns              3,769
Registers added                     141
Clock gates added                   12
Registers and gates removed         11
Logic cells added by the patch      702
Nets taken by a proof               129 (145 solver calls, 16 refused)
Cells swept                         533
Delay cells on scan links           25
Nets routed again                   2,125
Gcell edges over adjusted capacity  129, all with free tracks
Router violations at the end        0
Hold round: ends mended             80, by 82 cells; 1 setup end mended
=================================== ==========

The registers removed are ``cfg_phase_init[31:24]``, whose only reader in
1.1 was the register read, and three numbered gates of the register block
whose registers moved to other gates.

3. What failed on the way
=========================

Each of these runs reached sign-off's partial checks on this layout.

* The first patch placed 1,405 copied cells, most of the register read mux,
  which left 63 gcell edges over capacity. Matches by function cut it to
  581 cells.
* Copied logic without synthesis' buffers missed setup by 342 ps (a NAND4
  with fanout 16). The ECO script now repairs slew and setup on estimated
  wires before routing.
* An input port fed a new cell directly, which the electrical check failed
  (``ring_in_ack``). New loads of a port now go on its input buffer's
  output.
* Matches by patterns alone gave wrong enables to 114 new registers (equiv
  failed); each match is now proved.
* New scan links between clock gates missed hold at sign-off's fast corner
  (-3.8 ps) where the hold rounds read them 17 ps better. Each link between
  two clock nets now has a delay cell (``HB3xp67``). A try that spread the
  new gates over more leaf nets raised the skew between them to 50 ps, and
  a try with a 16 ps higher hold aim padded 8,199 ends and left hold at
  6.1 ps; both were taken back.

The first full ``make signoff`` of the ECO (commit f8a6df4) then failed on
checks that the partial runs had left out, and its layout was not used:

* New clock gates kept synthesis' low tie on SE, so their flops did not
  shift, and the scan shift check found chain 2 broken. New gates now take
  ``scan_en`` from the nearest old gate.
* The incremental global route, opened before the repair on estimated
  wires, gave no guides to 214 changed nets, which the detailed router then
  left unrouted, so ``parasitics``, ``power`` and ``ir`` failed. The window
  is now opened after the changes, each changed net is marked, and the
  stage fails on any unrouted net. Routed in full, the change leaves 105
  gcell edges over the adjusted capacity, all with free tracks, which the
  detailed router cleared.
* New cells were named with bare brackets where the database escapes them,
  so sign-off's extraction could not place their nets either.
* Clock slew at TT went over 60 ps on three new flops on one leaf net, and
  on the flops of new gates at synthesis' size (66.4 ps). A new register now
  takes the least loaded leaf net near it, and new gates take ``ICGx4DC``.
* The own clock and clock-gating checks counted the spare cells' tied clock
  pins; they now leave them out by name.

4. Sign-off
===========

The release build, ``make signoff`` from an empty build folder in a clean
checkout of commit d1ccaa1, rebuilt the 1.1 layout (its DEF matched the
recorded checksum), ran the ECO and gave, from the sign-off command:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   FAIL  rebuilt      1 of 3 items passed
   FAIL  record       22 of 26 items passed
   SIGNOFF FAIL jde (not signed off): 28 passed; failed: rebuilt, record

``rebuilt`` and ``record`` compare the committed Liberty views and
``runs/signoff.csv`` with the new layout. Both were written again from that
build (``make views-update`` and ``--record``), and the run with
``--record`` gave:

.. code-block:: text

   SIGNOFF PASS jde: 29 passed; not applicable: lock, antenna, levels, faults, record

The run with ``--release`` on the same build gave:

.. code-block:: text

   SIGNOFF PASS jde: 30 passed; not applicable: lock, antenna, levels, faults

The own checks of the same build gave:

.. code-block:: text

   clock_gating: PASS 8015 of 8127 flops gated, 98.62% against at least 90%
   slvt_share: PASS 7753 of 64270 cells SLVT, 12.06% against at most 25%
   scan_shift: PASS 4 chains, 8127 of 8127 scan flops
   reset_x: PASS every output known for 400 clk_smp cycles after reset
   PASS insertion_SS: latest arrival 314.5 ps at u_regs.stage_dist[1]$_SDFFE_PP1P_/CLK
   PASS skew_SS: 77.4 ps between sinks, late 237.1 to 314.5 (limit 80)
   power_ratio: pattern     idle    / full    5.6% against at most 15%
   power_ratio: pattern     quarter / full   43.3% against at most 45%
   power_ratio: random      quarter / full   48.2% against at most 45%, missed
   power_ratio: random_pam4 quarter / full   46.0% against at most 45%, missed
   power_ratio: FAIL ratios of standard-cell power

The views comparison (``make views-compare``) on the same build gave
2.3 ps on port slacks and 4.6 ps on clock latency, within its bounds of 3 and 5 ps (``compare_timing: PASS 1372 figures within their bounds``).

5. Frozen figures
=================

The following table gives the frozen check's figures against the 1.1 DEF.

================ ==========
Figure           Value
================ ==========
cells_added      2,240
cells_removed    532
cells_resized    1
cells_moved      0
nets_rerouted    3,235
================ ==========

Ports, pins, pin order and outline are unchanged. The clock tree is
unchanged but for the register block, the leaf buffers of its removed
gates and the spare cells, which ``[frozen]`` lists with its reason.
Placement is not kept, because the sweep removes cells; no other start
cell moved.

6. Against release 1.1
======================

The following table gives the release build against the sign-off run of
release 1.1 (commit 4508505).

=============================== ============ ============
Figure                          1.1          1.2
=============================== ============ ============
Setup slack, SS (ps)            +25.3        +2.9
Hold slack, FF (ps)             +12.9        +12.8
Insertion delay, SS (ps)        285.7        314.5
Skew, late spread, SS (ps)      47.2         77.4
Late against early, SS (ps)     81.6         111.2
Port skew (ps)                  7.8          12.1
IR drop VDD / VSS (%)           2.36 / 2.20  2.36 / 2.20
Cell area, sign-off (um2)       7,928        8,144
Utilization, sign-off (%)       49.7         50.8
Power, workload, TT (mW)        74.55        74.65
=============================== ============ ============

The setup margin fell to +2.9 ps on a path from the register block's access
address to the fit's merge counter, which the ECO's placement of the copied
read logic lengthened. The latest clock sinks are the flops of the new
gates, and the earliest a configuration register that moved to another old
gate. A first build of the ECO (commit 154f07b) hung new registers on the
nets of clock gates, high in the tree, and put the skew at 108.6 ps; the
release build puts registers on registers' nets and gates on gates' nets,
with new gates of ``ICGx6p67DC``.

7. Spare cells
==============

Each of the 76 groups holds two ``DFFHQNx1``, an ``ICGx1``, two ``NAND2xp5``,
two ``NOR2xp33``, two ``INVx2``, two ``AO22x1`` (the kit has no mux cell; an
AO22 with the group's inverter on the select serves as one), a ``BUFx2`` and
a ``BUFx4``, 1.633 um2 in all, with a tie cell that holds every input low.
The groups make 1.5% of the start's cell area, shared out by unit area and
placed at even steps through each unit's cells. They are off the scan
chains and marked do-not-touch. The following table gives the groups by
unit; the ECO report (``5_0_eco_patch.rpt``) lists each group's place.

=============== ========
Unit            Groups
=============== ========
lanes 0 to 2    15 each
detector        10
fit             10
register block  4
timing unit     4
stream          2
ring            1
=============== ========

Utilization after the spares is 50.8% at sign-off (49.7% at 1.1).

8. Not done
===========

* The netlist patch's sink classification rests on structure, support and
  random patterns. Only the equivalence check of the final netlist, which
  passed, proves it.
* The hold rounds still read the new gates' paths better than sign-off;
  the cause was not found.
* The setup margin is 2.9 ps at SS and the late spread of the clock 2.6 ps
  under its limit; neither was worked on further.
* Mutant draws 1 and 2 on 1.2 left survivors 17 and 97 of draw 1 without
  an answer (testbench notes, section 7.6).
* The quarter-load ratio on the pseudo-random workload is over 45%, with
  no design change for it (section 6).
