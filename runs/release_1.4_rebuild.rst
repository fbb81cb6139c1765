.. ===========================================================================
.. release_1.4_rebuild.rst : run record, rebuild of release 1.4
.. ===========================================================================

========================
Rebuild of Release 1.4
========================

1. Build
========

Release 1.4 was built again from its record commit 2f16515 in a new clone
whose parent folder holds no lock. That commit has no copy of the four-lane
limits, which sign-off's ``lock`` check needs when a lock lies beside the
clone. Without one the check has nothing to compare. The build ran
from an empty build folder with the default of 8 threads:

.. code-block:: text

   git clone REPOSITORY /var/cache/jde/rebuild14/main
   cd /var/cache/jde/rebuild14/main
   git checkout 2f16515
   make signoff

It ended with exit 0 after about 33 minutes (06:09 to 06:42 by the build
folder's file times). The ECO stage accepted its start, the 1.3 layout of
the same build, against ``runs/release_1.3.sha256``.

2. Checksums
============

The following table compares the files that ``runs/release_1.4.sha256``
names with the rebuilt ones, of which the first two lie in
``build/flow/results/asap7/jde/eco``.

=================== ========================== ============ =======
File                Rebuilt file               Recorded     Result
=================== ========================== ============ =======
``6_final.def``     ``6_final.def``            2f3bb7d9...  equal
``6_final.v``       ``6_final.v``              6522b460...  equal
``eco_synth_jde.v`` ``build/eco/synth/jde.v``  319e3b40...  equal
=================== ========================== ============ =======

The three files of the 1.3 start (``base/6_final.def``, ``base/6_final.v``
and ``1_2_yosys.v``) also equal ``runs/release_1.3.sha256``. The release
records no checksum of the GDS, so the rebuilt ``eco/6_final.gds``
(e80431866bbf...) was compared with no record. Sign-off's ``drc`` check
holds the GDS to the database.

3. Sign-off
===========

The full run gave the verdict below, one check fewer than the release run,
which had the lock in place and passed 31. The ``lock`` check had no lock
to compare and was not applicable.

.. code-block:: text

   PASS  size         2 of 2 items passed, 67 s
   PASS  frozen       5 of 5 items passed, 272 s
   PASS  record       40 of 40 items passed, 0 s
   SIGNOFF PASS jde: 30 passed; not applicable: lock, antenna, levels, faults

Every figure that ``runs/signoff.csv`` holds was measured again with the
recorded value. The following table gives the main ones with the figures
that the record does not hold.

======================== ============== ======================================
Figure                   Rebuild        Note
======================== ============== ======================================
``setup_slack_ns``       0.028129       as recorded
``hold_slack_ns``        0.012977       as recorded
``power_mw``             72.405         as recorded
``wire_length_um``       338,792        as recorded
``synth_cells``          57,863         as recorded
``logic_cells``          57,578         not recorded
``placed_cells``         64,768         not recorded
``cells_added``,         0, 0, 0, 0     ``frozen`` against the 1.3 DEF
removed, resized, moved
``nets_rerouted``        18
======================== ============== ======================================

The own checks that ``make signoff`` runs after sign-off all passed, and
their fault runs failed as they must.

4. Logic cells
==============

The record of the metal-only ECO gives 57,308 logic cells for 1.3 and
57,578 for 1.4 and takes the 270 as counted on the layouts, nine of them
the used spares. They are not counted on the layouts. The ``size`` check
counts ``logic_cells`` on ``files.synth``, buffers and ties aside, which is
``build/synth/jde.v`` (synthesis of the 1.3 RTL) in the configuration of
1.3 and ``build/eco/synth/jde.v`` (synthesis of the patched RTL, the
reference of ``equiv``) in that of 1.4. A count of the two netlists with
buffers (``BUF*``, ``HB*``), ties and the six bank macros left out gives
exactly 57,308 and 57,578.

The two layouts hold the same 140,430 instances with the same names and
masters, and 64,768 placed cells each. The spares exist only in the
layout, so none of the 270 is a spare, a tie, a fill or a tap cell. The
only register that is new in the patched netlist is
``u_regs.run_refused``, the ``STATUS[4]`` flag. The other 269 are the net
change of a synthesis that re-optimizes every unit when one unit changes.
By exact master, 1,475 cells were added and 1,205 removed. The three lanes,
whose RTL is unchanged, moved by +183, +16 and -7 cells, while the register
block that holds the change kept 2,033 with the new flop among them. The
buffers fell by 112 (88 ``BUF``, 24 ``HB1xp67``), which is why
``synth_cells`` rose by 158 only.

The following table breaks the 270 down by reason and function class.

============================================ ========= ========= =========
Reason and class                             1.3       1.4       Change
============================================ ========= ========= =========
Flops, the interlock's new flag              8,199     8,200     +1
Resynthesis, inverters                       7,530     7,676     +146
Resynthesis, AOI and OAI gates               19,604    19,867    +263
Resynthesis, AO and OA gates                 1,393     1,464     +71
Resynthesis, AND and OR gates                1,267     1,331     +64
Resynthesis, NAND and NOR gates              9,299     9,235     -64
Resynthesis, majority gates                  2,583     2,521     -62
Resynthesis, XOR and XNOR gates              7,207     7,058     -149
Clock gates                                  226       226       0
Spares, fill and taps (layout only)          0         0         0
Total                                        57,308    57,578    +270
============================================ ========= ========= =========

The following table gives the cell families (both threshold voltages)
that changed by 40 or more.

================== ========= ========= =========
Family             1.3       1.4       Change
================== ========= ========= =========
INVxp33            5,284     5,478     +194
AOI221xp5          1,321     1,462     +141
NAND2xp33          2,220     2,294     +74
NAND4xp25          329       398       +69
AOI21xp33          1,592     1,641     +49
OAI21xp33          1,786     1,832     +46
OAI211xp5          193       235       +42
MAJIxp5            1,988     1,924     -64
NOR4xp25           247       183       -64
NAND2xp5           1,007     941       -66
INVxp67            642       574       -68
NOR2xp33           4,471     4,385     -86
OAI221xp5          1,514     1,419     -95
XNOR2xp5           3,936     3,809     -127
99 other families  30,778    31,003    +225
Total              57,308    57,578    +270
================== ========= ========= =========

The following table gives the change by unit, where synthesis kept the
unit's name on the cell.

============================== ========= ========= =========
Unit                           1.3       1.4       Change
============================== ========= ========= =========
``g_lane[2]``                  12,210    12,393    +183
outside every unit             1,418     1,512     +94
``u_detect``                   6,876     6,902     +26
``g_lane[1]``                  12,232    12,248    +16
``u_fit``, ``u_ring``,         7,711     7,716     +5
``u_gate_front``
``u_regs``                     2,033     2,033     0
``g_lane[0]``                  12,220    12,213    -7
``u_stream``                   622       601       -21
``u_timing``                   1,940     1,914     -26
nine other units               46        46        0
Total                          57,308    57,578    +270
============================== ========= ========= =========

5. Not checked
==============

* Sign-off was not run on 1.3 in this clone. Its 57,308 is the count above
  on ``build/synth/jde.v``, whose copy ``1_2_yosys.v`` equals the checksum
  of 1.3, and agrees with the figure of the ECO's record.
* The counting rule of ``size`` is taken from its help text and item
  ("buffers and ties aside"). The rule above reproduces both figures
  exactly, but sign-off's own code was not read.
* The interlock's own combinational cells were not separated from the
  restructuring. Synthesis numbers its generated cells afresh, so only
  registers pair by name between the two netlists.
* The GDS has no recorded checksum to be held to.
* The build of 2f16515 beside a lock, which the lock check would fail, was
  not run.
