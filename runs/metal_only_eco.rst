.. ===========================================================================
.. metal_only_eco.rst : run record, metal-only ECO of release 1.3
.. ===========================================================================

================
Metal-only ECO
================

1. Change
=========

Release 1.4 adds a hardware interlock on ``RUN``. A ``CTRL`` write with
``RUN`` = 1 that lands while ``RUN`` is clear and the fit is busy is refused:
``RUN`` stays clear and ``STATUS[4]`` is set until a ``STATUS`` read or a
``clk_smp`` reset (Gotland-JDE Interface Specification, sections 4.3, 5 and
6). The decision is taken at the edge at which the write lands, from the
same busy flag that a ``STATUS`` read landing at that edge returns. The RTL
change is ``eco/rtl.patch``, and its review is section 5 of the design
review.

The change was made after the base layers of release 1.3 were fixed: the
routed 1.3 layout is rebuilt by ``make`` from the 1.3 sources, held to
``runs/release_1.3.sha256``, and changed only in its wires, from the spare
cells that the main flow placed.

2. Failing cases on release 1.3
===============================

The eight interlock cases of ``fit`` (testbench notes, section 8) were
written first and run in seed 1 on the 1.3 RTL with the new bench and
model. Cases 1 and 5 pass there, because both releases take those writes.
The other six fail, as the following table gives. The first failure of each
is a beat of the run that 1.3 started against the rule; the first register
failure follows from a run with the print limit lifted. Seeds 2 and 3 fail
the same six cases and nothing earlier. On the 1.4 RTL all twelve runs pass
in seeds 1 to 3 of ``fit`` and seed 1 of the others.

===== ======================================== ==================================== =======================================================
Case  Set of ``RUN``                           First failure                        First register failure
===== ======================================== ==================================== =======================================================
2     back to back with the clearing write,    beat for slot 0 not expected         ``STATUS`` expected 0x12, got 0x03; then ``CTRL`` 0x06
      NRZ window of 300 words                  (keep 0xc)                           against 0x07, ``CNT_GAP`` 5 against 3, ``RES_DDJ0`` 30
                                                                                    against -145
3     in the middle of the fit (slot 1,800),   beat for slot 0 not expected         ``STATUS`` expected 0x12, got 0x03; then pattern word 1
      PAM4                                     (empty, ``tlast``)                   of lane 0 expected 0xFF88, got 0
4     in the last busy cycle (slot 3,552)      the same                             ``STATUS`` expected 0x10, got 0x03
6     set, cleared and set again in the fit    the same                             ``STATUS`` after the first set expected 0x12, got 0x03
7     then a ``clk_smp`` reset, PAM4           the same                             ``CTRL`` expected 0x00, got 0x01
8     then a ``clk_ring`` reset                the same                             ``STATUS`` expected 0x12, got 0x03
===== ======================================== ==================================== =======================================================

The earlier ``stream`` run set ``RUN`` three times while the fit of the
previous run's last window was busy, against the rule of release 1.3, and
failed on the 1.4 RTL with 22,485 checks (first ``beat of slot 8 never
sent``), because 1.4 refuses those starts. It now reads ``STATUS`` until
``STATUS[1]`` is 0 before each of them. No check of it was removed, but it
is an earlier test that did not pass as it was.

3. Patch
========

The change is written as a netlist change on the routed layout
(``eco/run_interlock.txt``): nine gates and one flop of the spare group's
kinds, and two sink pins that they take over. Its signals are named by the
pin of a cell that carries them, or by a Boolean function of registers.
``scripts/eco_spares.py`` finds each function among the nets of the
function's fan-in cone whose registers are exactly the function's, and
proves it by enumerating every value of those registers (512 for the fit's
busy flag, 65,536 for the ``STATUS`` read). The layout held only the
complements of the busy flag, the ``STATUS`` read and the flags' clear term,
which the first drafts asked for in the other polarity; the script failed
them with the complement's net named, and the change was written on those
nets. The cfg_run data input takes ``D & (RUN | fit idle)``, the refusal flag
``~clear & (flag | D & ~RUN & busy)``, and ``STATUS[4]`` is ORed into the data
input of read-data bit 4, whose ``STATUS`` value was 0.

Each gate takes a free spare of its kind from the group nearest to the
centre of the cells it joins. Group 64 holds one NOR2 too few and one AO22
too few, so two cells come from group 63. The flop's clock pin joins the
leaf net of ``cfg_run``, a leaf of the register block's first-level gate,
whose enable covers every load condition of the flag. The following table
gives the cells used, from ``eco_spares.rpt`` of the build.

============== ============== ====== ====================== =============== ===============================================
Signal         Spare          Group  Cell                   Place (um)      Inputs
============== ============== ====== ====================== =============== ===============================================
run_state      spare_64_8     64     INVx2_ASAP7_75t_L      99.04, 80.19    ``cfg_run`` QN
blocked        spare_64_6     64     NOR2xp33_ASAP7_75t_L   99.58, 80.19    run_state, fit idle
run_next       spare_64_10    64     AO22x1_ASAP7_75t_L     99.41, 81.27    old D and run_state, old D and fit idle
refused_n      spare_64_4     64     NAND2xp5_ASAP7_75t_L   98.98, 80.73    old D, blocked
hold_n         spare_64_11    64     AO22x1_ASAP7_75t_L     99.25, 81.00    flag QN, refused_n (both terms)
flag_next      spare_64_7     64     NOR2xp33_ASAP7_75t_L   99.20, 80.73    clear, hold_n
flag_n         spare_64_1     64     DFFHQNx1_ASAP7_75t_L   99.74, 81.00    flag_next, clock leaf of ``cfg_run``
flag_read      spare_63_6     63     NOR2xp33_ASAP7_75t_L   104.38, 72.36   ``STATUS`` read (inverted), flag QN
rdata4_next    spare_63_10    63     AO22x1_ASAP7_75t_L     104.81, 72.36   old D of read-data bit 4, flag_read
============== ============== ====== ====================== =============== ===============================================

``flow/eco_spares.tcl`` applies the patch to ``6_final.odb`` of 1.3. It
refuses a start whose DEF differs from the recorded checksum, a used cell
that is not a listed spare, a used spare whose input is still on its tie
net, and any cell added, removed, moved, flipped or resized. It destroys the
wires of the nets whose pins changed, marks them in an incremental global
route and routes them in detail, then lists the 957 spares left for the next
change, each proved still a spare. ``make eco-patch-faults`` runs the stage
on a patch with one input left tied, on one that flips a cell and on a
start with another checksum, and each failed with its own message. The
stage report reads:

.. code-block:: text

   spare cells used         9
   spare cells left         957
   start cells changed      0
   nets routed again        18
   gcell edges over         0 after the incremental global route

The 18 nets are the nine new ones (``eco_*``), the six nets of the start
that gained a load (``_2029_``, ``_3170_``, ``_3513_``, ``u_regs._1241_``,
``u_regs._1447_``, ``u_regs._1799_``), the clock leaf
``clknet_leaf_16__2172_``, and the tie nets of groups 63 and 64. The router
left no violation and no unrouted net, and ``check_antennas`` found none.
No repair follows, since no cell may be added. The picture
``runs/eco_change.png`` shows the change's area with the used cells and new
nets highlighted.

.. image:: eco_change.png
   :width: 400
   :alt: register block area with the nine used spare cells and their nets

4. Sign-off
===========

The sign-off configuration reads the ECO's layout, the patched sources and
their synthesis, with a ``[frozen]`` table that keeps ``base_layers``,
``ports``, ``pins``, ``pin_order`` and ``outline`` against the routed 1.3
DEF. The following lines are from the full sign-off run of the release
build of commit 79dfece, which gave SIGNOFF PASS with 31 checks passed and
the lock in place; ``--record`` and ``--release`` on the same build also gave
SIGNOFF PASS. ``make signoff`` took 31.5 minutes at 8 threads.
The ECO's DEF was the same in three builds from empty build folders, and
``runs/release_1.4.sha256`` records it.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
           outputs    142 of 142 outputs proved equal to the synthesised netlist
           registers  8203 of 8203 registers' next states proved equal to the synthesised netlist
           clocks     8200 of 8200 registers' clocks and edges proved equal to the synthesised netlist
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  frozen       5 of 5 items passed
           base_layers 0 changes, ports 0 changes, pins 0 changes,
           pin_order 0 changes, outline 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=18

The used flop is a functional flop on no scan chain, because a spare
``DFFHQNx1`` has no scan input and a scan mux from spares would add a chain
link whose hold could not be padded without new cells. The scan check takes
``eco/unscanned_flops.txt``, lists the flop with that reason, and fails a
flop without scan that is on neither list (seen to fail with the list left
out). The clock-gating check counts it as a gated functional flop.

5. Before and after
===================

The following table gives the figures of release 1.3 and of the ECO, both
from ``make signoff`` from an empty build folder, with the margins that the
change had to keep.

=================================== ============== ============== ==================
Figure                              1.3            1.4            Bound
=================================== ============== ============== ==================
Setup slack, SS                     +28.1 ps       +28.1 ps       at least +15 ps
Hold slack, FF                      +12.9 ps       +13.0 ps       at least +10 ps
Hold slack, TT and SS               +20.4, +34.0   +20.4, +34.0   at least 0
Insertion delay of clk_smp, SS      287.3 ps       287.3 ps       at most 330 ps
Skew (late spread), SS, TT, FF      52.3, 42.3,    52.3, 42.3,    at most 65 ps (SS)
                                    37.0 ps        37.0 ps
Port registers to mean arrival      7.7 ps         7.7 ps         44 ps
Static drop, VDD                    2.36%          2.36%          at most 2.5%
Registers                           8,199          8,200
Logic cells (sign-off)              57,308         57,578
Wire length                         338,677 um     338,792 um
Power at the workload (sign-off)    72.40 mW       72.40 mW
=================================== ============== ============== ==================

Sign-off counts logic cells on the synthesized netlist, not on the layout,
so the 270 more of the ECO are the synthesis of the patched RTL against that
of 1.3: the new flop of ``STATUS[4]`` and 269 combinational cells that
synthesis placed otherwise. No used spare is among them, and both layouts
hold the same 64,768 placed cells. An earlier version of this record gave
nine of them as used spares and left 261 unexplained (run record "Rebuild
of Release 1.4").

The following table gives the standard-cell power of every phase of the
power run, from the own power check at TT with the hand-off views'
parasitics, against release 1.3.

======================= ========= ========= ==========
Phase                   1.3 (mW)  1.4 (mW)  Ratio 1.4
======================= ========= ========= ==========
full                    29.069    29.069
quarter                 12.074    12.074    41.5%
idle                    0.975     0.975     3.4%
random_full             26.488    26.488
random_quarter          11.730    11.730    44.3%
random_idle             0.985     0.985     3.7%
random_pam4_full        28.332    28.332
random_pam4_quarter     12.096    12.096    42.7%
======================= ========= ========= ==========

Every ratio is within the specification's 45% and 15%. The random NRZ
quarter load stays at 44.3%, over the design aim of 43%.

6. Not done or not checked
==========================

* No write that sets ``RUN`` from clear can land in the first busy cycle of
  a fit, because two writes land at least 69 cycles apart and the fit's
  flag rises 6 cycles after the window's last slot. Case 1 lands a write
  that keeps ``RUN`` set there, and case 2 the earliest start that the ports
  allow, 79 cycles after the clearing write.
* The used flop is not on a scan chain, so a stuck-at fault on it is not
  observed by scan.
* The hold of the new paths rests on sign-off's timing of the routed layout.
  No hold round was run, and none could add a cell.
