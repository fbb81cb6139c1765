.. ===========================================================================
.. power_change.rst : run record, quarter-load power at its cause
.. ===========================================================================

====================================
Quarter-Load Power at Its Cause
====================================

1. Cause
========

The routed design of the RTL freeze drew 51.3% of its full-load
standard-cell power at quarter load, against the specification's 45% (run
record "Standard-Cell Power by Unit and Kind"). The units that follow the
word rate rather than the edge rate kept most of their power: the timing
unit's level history, a 512-flop shift register on the ungated control
clock (87.5% of its full-load power at quarter load), the detector's port,
flag and rank copies of the sample word (77.8%), and the distribution of the
history to the stopped lanes' TIE units. Lanes 1 and 2 already stopped at
quarter load, so gating the lane clocks by the lane's own edge would have
saved nothing.

2. Fixes
========

The change that followed was reviewed before its RTL was written (design
review, section 2), and is specified in section 14 of the specification.
The following table lists its parts.

===== ================================================== ==============================
Part  Change                                             Unit
===== ================================================== ==============================
A     level history as a 16-word store written in turn,  timing unit, TIE units
      read through a registered pointer
B     slot stamp delay line replaced by a counter        timing unit
C     a sample of the word copies loads only when a      detector
      pair that takes it as a tap has a crossing
D     settings copies load only while not running        detector
E     TIE record fields and the carried flag hold        TIE units, detector, stream
      between edges (operand isolation)
===== ================================================== ==============================

3. Runs
=======

Each run below is the whole flow to the routed, ECO'd layout, then the
power check: the testbench's power run on the routed netlist, with the TT
Liberty and the hand-off views' TT parasitics (extracted as sign-off does),
10,000 cycles a phase. The stimulus and phases are those of the freeze. The
following table gives the standard-cell power and the ratios.

==================================== ========== ========= ========= ========== ==========
Run                                  Full (mW)  Quarter   Idle      Quarter /  Idle /
                                                (mW)      (mW)      full       full
==================================== ========== ========= ========= ========== ==========
RTL freeze, commit 8326978           41.060     21.054    2.120     51.3%      5.2%
E only, commit 4a4d761               41.141     20.940    2.186     50.9%      5.3%
A to E, commit 2ebfa8c               36.582     15.909    1.728     43.5%      4.7%
A to E with the run's settings held  37.101     16.097    1.762     43.4%      4.7%
and the outline refitted
As above with the detector's         36.695     15.875    1.778     43.3%      4.8%
settings fix, commit b519a5d
==================================== ========== ========= ========= ========== ==========

E alone moved little, as expected: it serves operand isolation, and the
record fields were a small load. A to E took 5.0 mW off quarter load and
4.5 mW off full load, so full-load power fell as well. The last row is the
layout of the sign-off run. The outline of the last two rows is refitted to the
larger area of the change (run record "Outline after the power change").

4. Power by Unit after the Change
=================================

The following table compares the units that changed most, from
``make power-breakdown`` on the layout of the last row above and on that of
the freeze (quarter-load share of each unit's own full-load power in
parentheses).

==================== ========================= =========================
Unit                 Freeze, full / quarter    After, full / quarter
                     (mW)                      (mW)
==================== ========================= =========================
detector             6.782 / 5.275 (77.8%)     6.081 / 3.679 (60.5%)
timing unit          3.747 / 3.280 (87.5%)     1.093 / 0.950 (86.9%)
lane 1 TIE           1.785 / 0.292 (16.3%)     1.612 / 0.026 (1.6%)
lane 2 TIE           1.767 / 0.258 (14.6%)     1.619 / 0.024 (1.5%)
top level            4.135 / 2.626 (63.5%)     3.673 / 1.929 (52.5%)
clock tree           3.866 / 2.423 (62.7%)     3.761 / 2.409 (64.0%)
standard cells       41.060 / 21.054 (51.3%)   36.695 / 15.875 (43.3%)
==================== ========================= =========================

The stopped lanes' TIE units no longer switch with the history, and the
timing unit draws a quarter of its former power. Lane 0, which takes every
record at quarter load, and the clock tree now hold most of what is left:
quarter load has 0.6 mW of margin to the limit.

5. Not Checked
==============

The margin rests on the power run's two patterns, which repeat every 256
samples, the store's depth. Each write at full and quarter load then stores
the word that it overwrites, so that the store's data pins toggle less than
with random data. A workload with other patterns was not run.
