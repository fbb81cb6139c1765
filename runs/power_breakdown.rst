.. ===========================================================================
.. power_breakdown.rst : run record, standard-cell power by unit and kind
.. ===========================================================================

======================================
Standard-Cell Power by Unit and Kind
======================================

1. Run
======

The power check puts quarter-load standard-cell power at 51.3% of full load
against the specification's 45%. This run splits the power of each phase by
unit and by kind to show where it goes. It reads the routed design of commit
973cd72 (``6_final.odb`` of the sign-off run in ``build/flow``), the
typical-corner Liberty, the typical parasitics of the sign-off extraction
(``build/signoff/parasitics/TT.spef``) and the three activity files of the
testbench's power run on the routed netlist (``full.saif``, ``quarter.saif``
and ``idle.saif`` in ``build/checks/power``, 10,000 cycles each, scope
``jde_tb/dut``). The hold ECO stage that later commits add to the flow is
not in this database. The command was the following.

.. code-block:: text

   make power-breakdown POWER_SPEF=build/signoff/parasitics/TT.spef CHECK_THREADS=2

It writes ``breakdown.csv`` and ``breakdown.txt`` beside the activity files,
and its totals equal those of the power check to the microwatt.

.. code-block:: text

   power_breakdown: full      41.060 mW standard cells, units   41.060 mW, kinds   41.060 mW
   power_breakdown: quarter   21.054 mW standard cells, units   21.054 mW, kinds   21.054 mW
   power_breakdown: idle       2.120 mW standard cells, units    2.120 mW, kinds    2.120 mW

The power check's recorded figures were made with the sign-off parasitics
given on its command line. Its make file names the layout flow's extraction
(``6_final.spef``) instead, and with that file the same run gives 41.620,
21.361 and 2.130 mW, with ratios of 51.3% and 5.1%.

2. Method
=========

2.1 Units
---------

Synthesis is flat but keeps the module path in each cell name (for example
``g_lane[0].u_hist_bank.b2_read[5]$_DFFE_PP_``). Cells that the layout
inserted carry names of their own at the top (``hold``, ``rebuffer``,
``remap``, ``input``, ``output``, ``clkbuf``). The following table gives the
rule for each unit.

======================== ====================================================
Unit                     Cells
======================== ====================================================
detector                 ``u_detect.*``
lane n interpolator      ``g_lane[n].u_interp.*``
lane n TIE               ``g_lane[n].u_tie.*``
lane n pattern bank      ``g_lane[n].u_pattern_bank.*``, bank macro left out
lane n histogram bank    ``g_lane[n].u_hist_bank.*``, bank macro left out
timing unit              ``u_timing.*``
stream                   ``u_stream.*``
fit                      ``u_fit.*``
registers                ``u_regs.*``
ring                     ``u_ring.*``
clock tree               top-level cells in the clock network, and the
                         wrappers ``u_gate_ctrl``, ``u_gate_front``,
                         ``u_gate_fit`` and ``g_gate[n]`` with their enable
                         logic
top level                every other top-level cell, and the reset
                         synchronizers ``u_sync_*``
======================== ====================================================

The clock tree row therefore holds the tree builder's buffers, the bank
clock buffers and the six hand-instantiated gates. The 599 clock gates that
synthesis inferred stay in their own units, where they count as clock
network. A cell with a module path that matches no unit fails the run, and
so does a unit without cells. Taps, fillers and edge cells draw no power and
are counted apart, and the six bank macros are left out, as in the power
check.

2.2 Kinds
---------

The tool gives internal, switching and leakage power for each cell, with the
switching of a net charged to the cell that drives it. A cell is in the
clock network when every output pin is a clock pin, which is the rule of
the tool's clock group. The four kinds are formed as follows.

======================== ====================================================
Kind                     Content
======================== ====================================================
clock network            internal and switching power of clock-network cells
                         (buffers and gates, with the gated nets they drive),
                         and the internal power of every register's clock pin
register internal        the rest of the registers' internal power, from
                         their D, SI, SE and output pins
combinational switching  switching of every net that a non-clock cell drives,
                         register outputs included, and the internal power
                         of combinational cells
leakage                  leakage of every standard cell
======================== ====================================================

The tool reports register internal power as one figure. The script
therefore runs each phase twice. The second pass sets every register pin
but the clock to zero toggle density at its own duty, so that the
state-dependent tables weigh the same, and what a register then draws is the
internal power of its clock pin. The tool reports duties to three places
only, so 11 registers at full load and 8 at quarter load came out within
rounding above their first figure and were held to it. Power that a clock
edge causes at a register's output when the output changes stays in register
internal, because the tables give it per output transition.

The script fails when a unit's kinds or the units and kinds together differ
from the tool's standard-cell total (total less macros and pads) by more than
0.5%, when its clock, register and logic classes differ from the tool's
clock, sequential and combinational groups by as much, when under 99% of
the pins are annotated, or when an input is missing.

3. Results
==========

The following table gives standard-cell power by unit, with the share of
the full-load total and the power each unit keeps at quarter load against
its own full-load power.

======================== ======= ====== ======= ====== ======= ====== =========
Unit                     Full    Share  Quarter Share  Idle    Share  Quarter
                         (mW)    (%)    (mW)    (%)    (mW)    (%)    / full
======================== ======= ====== ======= ====== ======= ====== =========
detector                 6.782   16.5   5.275   12.8   0.118   0.3    77.8%
lane 0 interpolator      3.513   8.6    2.668   6.5    0.022   0.1    76.0%
lane 0 TIE               1.753   4.3    1.818   4.4    0.014   0.0    103.7%
lane 0 pattern bank      1.151   2.8    1.130   2.8    0.003   0.0    98.1%
lane 0 histogram bank    0.908   2.2    0.779   1.9    0.002   0.0    85.8%
lane 1 interpolator      3.494   8.5    0.022   0.1    0.022   0.1    0.6%
lane 1 TIE               1.785   4.3    0.292   0.7    0.014   0.0    16.3%
lane 1 pattern bank      1.167   2.8    0.003   0.0    0.003   0.0    0.3%
lane 1 histogram bank    0.934   2.3    0.002   0.0    0.002   0.0    0.2%
lane 2 interpolator      3.472   8.5    0.021   0.1    0.021   0.1    0.6%
lane 2 TIE               1.767   4.3    0.258   0.6    0.016   0.0    14.6%
lane 2 pattern bank      1.105   2.7    0.003   0.0    0.003   0.0    0.3%
lane 2 histogram bank    0.919   2.2    0.002   0.0    0.002   0.0    0.2%
timing unit              3.747   9.1    3.280   8.0    0.710   1.7    87.5%
stream                   0.297   0.7    0.246   0.6    0.038   0.1    82.9%
fit                      0.182   0.4    0.124   0.3    0.017   0.0    68.0%
registers                0.065   0.2    0.065   0.2    0.065   0.2    100.5%
ring                     0.018   0.0    0.018   0.0    0.018   0.0    101.0%
top level                4.135   10.1   2.626   6.4    0.059   0.1    63.5%
clock tree               3.866   9.4    2.423   5.9    0.973   2.4    62.7%
standard cells           41.060  100.0  21.054  51.3   2.120   5.2    51.3%
======================== ======= ====== ======= ====== ======= ====== =========

The following table gives the same power by kind.

======================== ======= ====== ======= ====== ======= ======
Kind                     Full    Share  Quarter Share  Idle    Share
                         (mW)    (%)    (mW)    (%)    (mW)    (%)
======================== ======= ====== ======= ====== ======= ======
clock network            15.607  38.0   8.456   20.6   1.816   4.4
register internal        4.231   10.3   2.426   5.9    0.046   0.1
combinational switching  21.075  51.3   9.990   24.3   0.050   0.1
leakage                  0.147   0.4    0.182   0.4    0.208   0.5
======================== ======= ====== ======= ====== ======= ======

Of the clock network at quarter load, 4.346 mW are clock-network cells and
4.110 mW register clock pins. ``breakdown.txt`` also gives every unit by
kind in each phase, the top-level cells by origin, and the largest cells,
nets and register groups at quarter load.

4. Quarter Load
===============

At quarter load the testbench sends one transition every fourth UI, and the
compaction gives all 7,500 records to lane 0, which is busy in three cycles
of four. Lanes 1 and 2 stop at their gates as planned. The front end
(detector, timing unit, top level and clock tree) draws 13.60 mW, or 33.1%
of full-load power, and lane 0 draws 6.40 mW (15.6%). To meet 45%, quarter
load must lose 2.58 mW if full load stays as it is, or 4.69 mW of any cost
that full load shares.

The detector keeps 77.8% of its full-load power (5.28 mW). Its port,
compare, flag and rank stages load in every valid cycle, and the sample word
changes in every cycle at either load, so their cost follows the word rate
and not the edge rate. The bits of these stages toggle 0.66 times a cycle at
quarter load against 0.73 at full load.

The timing unit keeps 87.5% (3.28 mW), because it is clocked on the ungated
control branch and its level history shifts a word in every valid cycle. The
512 flops of ``history_word`` draw 2.03 mW (0.67 mW at their clock pins), and
their bits toggle 0.75 times a cycle against 0.98 at full load. The ten
stages of ``stamp_delay`` (160 flops) draw 0.25 mW in every phase, 0.21 mW
of it at their clock pins, while their bits toggle 0.125 times a cycle. The
history also fans out to the symbol selection of every TIE unit. Logic and
buffers at the top between the timing unit and the three TIE units draw
0.89 mW. The TIE units of the stopped lanes 1 and 2 draw 0.52 mW of
combinational switching with their clocks off, and their inputs that move
are the history bits (directly or through that top-level logic) and four
bits of the timing unit's phase. Only lane 0 uses the history at quarter
load.

The rest of the top level (2.63 mW in all) is made of the sample word's hold
and input buffers between the ports and the detector (645 and 160 cells,
0.56 mW), layout buffers and gates inside one unit (0.57 mW) and other
cells between units (0.59 mW). The clock tree keeps 62.7% (2.42 mW): its
ungated control branch draws 0.87 mW, the front-end branch 0.73 mW, the
lane 0 branch 0.61 mW and the root 0.07 mW. Lane 0 keeps 76% to 104% of its
full-load power in each of its units, because it times 0.75 edges a cycle
against 1.0 at full load. Its TIE unit draws 4% more than at full load,
which this run does not explain further.

The following table gives the largest register groups at quarter load. An
edge rate of 1.0 means a clock edge in every cycle.

=================================== ====== ======= ======== ======= ========
Register group                      Flops  Power   Clock    Clock   Output
                                           (uW)    pins     edges   toggles
                                                   (uW)     / cycle / cycle
=================================== ====== ======= ======== ======= ========
``u_timing.history_word``           512    2030    668      1.00    0.75
``u_detect.rank_window``            190    804     248      1.00    0.66
``u_detect.input_data``             160    605     209      1.00    0.66
``u_detect.word_data``              160    436     209      1.00    0.66
``u_detect.flag_data``              160    435     209      1.00    0.66
``u_timing.stamp_delay``            160    252     210      1.00    0.13
``u_detect.word_above``             48     205     63       1.00    0.75
``u_detect.lane_samples``           120    151     54       0.25    0.17
=================================== ====== ======= ======== ======= ========

Register groups whose outputs change on fewer than one clock edge in ten
number 105, with 560 flops, and draw 0.76 mW at quarter load, 0.73 mW of it
at their clock pins. The largest are in the detector
(``g_rank[*].select``, ``flag_candidate``, ``rank_index``) and in the timing
unit (``phase_previous``, ``phase_step``, ``gain_select``, ``gain_mask``,
``constant_part``, ``history_word_valid``).

At idle the clock tree (0.97 mW, 0.87 mW of it the control branch) and the
timing unit (0.71 mW, mostly ``stamp_delay`` and registers that hold
constants) make up most of the 2.12 mW, and the ratio of 5.2% passes.

5. Checks and Limits
====================

The script was seen to fail on four spoiled inputs, each run in a separate
build folder, with no table written.

.. code-block:: text

   power_breakdown: FAIL idle activity placed_idle.saif cannot be read at scope jde_tb/dut (STA-0169)
   power_breakdown: FAIL idle activity placed_idle_rescoped.saif covers 94.5% of the pins, under 99%
   power_breakdown: FAIL cannot read build/power_breakdown/missing/quarter.saif
   power_breakdown: FAIL cannot read build/power_breakdown/missing_odb/6_final.odb

The first is the reset testbench's activity of the placed netlist at its own
scope, the second a copy of it with the scope renamed to the power run's,
which covers only the nets that the placed and routed netlists share. The checks for a
cell outside every unit and for sums off the total were not seen to fail,
since no input at hand breaks them.

The script does not check the activity files' length or unknown share,
which the power check does. Switching of the nets that ports drive, such as
the sample word's wires up to its first buffers, is in no group of the
tool's report and so in no row here. The bank macros' clock pins load the
bank clock buffers and count with the clock tree, while the macros' own
power is left out.
