.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

==========================================
Gotland-JDE Integration Notes
==========================================

Gotland-JDE is delivered as one flat ASAP7 macro, ``jde``, with three edge
lanes and six bank macros inside it. The chip carries one for each input
channel. These notes describe release 1.1. Its figures are those of the
sign-off run of commit 4508505 and of the project's checks on the routed
layout of that run. A figure kept from the RTL freeze, for comparison, says
that it is from commit 8326978.

1. Hand-off views
=================

``make views`` builds every view from the repository into ``build/views/``.
The following table lists the views.

=================== ================================= ========================================= ==============
View                File in ``build/views/``          Built from                                Corner
=================== ================================= ========================================= ==============
Layout              ``jde.gds``                       final GDS of the routed layout            all
Abstract            ``jde.lef``                       routed layout                             all
Timing, slow        ``jde_SS.lib``                    routed layout, SS libraries and SPEF      SS
                                                      alone
Timing, fast        ``jde_FF.lib``                    routed layout, FF libraries and SPEF      FF
                                                      alone
Netlist             ``jde.v``                         routed netlist without supply pins, taps, all
                                                      fill and decap cells
Netlist, supplies   ``jde_supply.v``                  routed netlist with ``VDD`` and ``VSS``   all
                                                      and every cell
Parasitics          ``jde_SS.spef``, ``jde_TT.spef``, OpenROAD extraction of the routed layout  SS, TT, FF
                    ``jde_FF.spef``
Constraints         ``jde_func.sdc``,                 both modes, written from the routed       all
                    ``jde_shift.sdc``                 session
=================== ================================= ========================================= ==============

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
Each Liberty model is written in a session of its own with only its corner
loaded, because with both loaded the fast model takes the slow
clock-to-output. Both are written from the functional constraints without
their ``set_driving_cell`` lines, since a timing model otherwise counts the
clock port's driving cell into every arc. The chip's own drivers take its
place. The shift mode and the TT corner have no model.

The delay arcs of a model (clock-to-output and the clock tree arcs) carry no
derate, while its setup and hold checks already hold the constraints' 5%
derates. The chip must therefore derate the model as it derates any cell.
The three SPEF files are the same extraction, because the kit's rules hold
one RC model, and they equal the parasitics of sign-off.

``make views-compare`` times a test top with one flop on every data pin of
the macro, once through the models and once through the routed netlist with
its parasitics. It fails when the setup or hold slack at any port differs by
more than 3 ps, or a clock latency by more than 5 ps. These bounds are small
against the 44 ps within which the port registers lie around the mean
arrival and the 10 ps hold margin kept for integration (specification,
sections 13.4 and 13.6). On the layout of commit 4508505 the largest
differences were 2.3 ps at a port (setup of the sample inputs at FF) and
4.6 ps on the ``clk_smp`` latency at SS (run record "Hand-off Views against
Flat Timing", section 6).

The LEF and the two Liberty files are also committed in ``views/``, and
sign-off checks that they equal the ones just built. The bank macros
(``fakeregfile_128x64``) have no layout in the PDK, so their cells are empty
in the GDS. Their timing view is typical only and is derated by 10% in the
constraints, so every timing figure that involves them is an estimate.

2. Outline and pins
===================

The macro is 174.96 x 116.64 um (20,407 um2). It is built in orientation
N (R0) and is placed in the chip in that orientation, with the sample word
facing south towards the ADC deinterleaver, the stream east and the ring
north. The outline is the one fixed at the RTL freeze (commit 8326978), and
it meets the die area goal of 20,408 um2 (specification, section 13.3).
The following table gives the pins, with positions of their centres along
the edge in um from the south-west corner.

======================================= ======= ======= ==========================================
Pins                                    Edge    Layer   Position
======================================= ======= ======= ==========================================
``smp_data[159:0]``                     south   M5      x 3.8 to 171.1, ten bits a sample, sample 0
                                                        at the west
``smp_valid``                           south   M5      x 87.5
``clk_smp``                             west    M4      y 2.0
``rst_smp_n``                           west    M4      y 9.0
``scan_en``                             west    M4      y 16.4
``scan_in[3:0]``, ``scan_out[3:0]``     west    M4      y 23.7 to 75.2, in pairs by chain
``m_axis_*``                            east    M4      y 39.1 to 77.5
``clk_ring``                            north   M5      x 96.1
``rst_ring_n``                          north   M5      x 96.8
``ring_node_id[3:0]``                   north   M5      x 97.5 to 99.6
``ring_in_*``, ``ring_out_*``           north   M5      x 100.3 to 171.3, each input beside its
                                                        forwarded output
``VDD``                                 core    M9      24 straps at x 6.896 + 7.2 k
``VSS``                                 core    M9      24 straps at x 3.296 + 7.2 k
======================================= ======= ======= ==========================================

Signals are routed on M2 to M7 inside the macro. M8 and M9 carry the supply
grid. The supply pins are its vertical M9 straps, 2 um wide, running from
y 1.34 to 114.49 um, and the chip grid joins them from above.

3. Clocks
=========

``clk_smp`` runs at 1.125 GHz (888.889 ps) and enters at the south-west
corner. ``clk_ring`` runs at 100 MHz, asynchronous to it. In the shift mode
both run at 10 ns.

The following table gives the arrivals from each clock pin to the register
and bank clock pins, for balancing in the chip's tree. They come from the
routed layout of commit 4508505. The latest and earliest arrivals
are those of the project's clock check, with the 5% late and early derates,
and the mean arrivals are those of sign-off's port register check.

======== ================= ================= ================= =================
Corner   ``clk_smp``       ``clk_smp``       ``clk_smp``       ``clk_ring``
         latest (ps)       earliest (ps)     mean (ps)         mean (ps)
======== ================= ================= ================= =================
SS       285.7             204.0             232.0             82.4
TT       216.8             154.1             176.6             62.3
FF       180.3             126.0             146.6             51.1
======== ================= ================= ================= =================

The port budgets of section 4 count from the mean arrival. The chip's tree
should therefore bring the ``clk_smp`` edge to the chip registers that
exchange data with the macro at the mean arrival after the pin. The macro's
``clk_smp`` port registers lie within 7.8 ps of the mean at SS, 5.4 ps at TT
and 5.1 ps at FF, against sign-off's limit of 44 ps, and its ``clk_ring``
port registers within 2.1 ps. In the project's clock check the late
arrivals at every ``clk_smp`` sink spread 47.2 ps at SS (specification,
section 13.5).

4. Port budgets
===============

Each budget is the time spent outside the macro, counted from the clock edge
at the macro's registers, taken at their mean arrival at each corner. An
input must reach its pin no later than its maximum delay after that edge, and
must not change before it. An output leaves its pin in time for its maximum
delay outside, and changes no earlier than that edge. The following table
gives the budgets of the functional mode.

=========================================== ===== =========== =========== =========== ===============================
Ports                                       Dir   Clock       Max (ps)    Min (ps)    Outside
=========================================== ===== =========== =========== =========== ===============================
``smp_data``, ``smp_valid``                 in    clk_smp     360         0           deinterleaver, abutted
``m_axis_tready``                           in    clk_smp     450         0           memory controller
``m_axis_tdata``, ``_tkeep``, ``_tvalid``,  out   clk_smp     450         0           memory controller, across the
``_tlast``, ``_tuser``                                                                die
``ring_in_*``                                in    clk_ring    4,500       0           previous ring node
``ring_node_id``                            in    clk_ring    4,500       0           static strap
``ring_out_*``                              out   clk_ring    4,500       0           next ring node
``scan_en``, ``scan_in[2:0]``               in    clk_smp     4,500       0           tester
``scan_out[2:0]``                           out   clk_smp     4,500       0           tester
``scan_in[3]``, ``scan_out[3]``             both  clk_ring    4,500       0           tester
``rst_smp_n``, ``rst_ring_n``               in    own clock   0           0           reset source, asynchronous
=========================================== ===== =========== =========== =========== ===============================

The macro's side of each budget is timed with 27 ps of setup and 8 ps of
hold uncertainty and the 5% derates, with a ``BUFx2`` driving each input (a
``BUFx8`` each clock) and 10 fF on each output. In the functional mode
``scan_en`` is held low, and the scan inputs keep their hold checks alone,
since the tester shifts only in the shift mode. In the shift mode every port
has 4,500 ps at the 10 ns period. The path from each reset pin to its
synchronizers is bounded to one ``clk_smp`` period inside the macro and has
no hold check.

Hold on the macro alone is +32.0 ps at SS, +20.3 ps at TT and +12.9 ps at
FF, the same in both modes (sign-off run of commit 4508505). The
specification asks for at least +10 ps at every corner and mode, to leave
room for flat timing in the chip and for its tree at the ``clk_smp`` pin
(specification, section 13.6), and every corner meets it. The margin is
made by the hold ECO stage of the layout flow (run record "Hold Margin
ECO"). Setup on the macro alone is +25.3 ps at SS.

5. Resets
=========

Both resets are active low and can be asserted and released at any time
against their clocks. Inside the macro they act synchronously, because the
ASAP7 scan flops have no asynchronous reset, so the clocks must run while a
reset is held and its minimum length counts running cycles. The following
table gives the two resets.

================ ================================= ============================ ========================
Reset            Clears                            Synchronizers                Minimum length
================ ================================= ============================ ========================
``rst_smp_n``    the ``clk_smp`` domain            two flops on ``clk_smp``     4 cycles of ``clk_smp``
                                                                                (3.6 ns)
``rst_ring_n``   the ``clk_ring`` domain and the   two flops on ``clk_ring``,   4 cycles of ``clk_ring``
                 ``clk_smp`` half of the mailbox   two flops on ``clk_smp``     (40 ns)
================ ================================= ============================ ========================

Since ``rst_ring_n`` also reaches the ``clk_smp`` half of the mailbox,
``clk_smp`` must run during it as well. Inside the macro a reset ends at the
second rising edge of its clock after the pin rises, and the first word or
frame taken at the third edge is handled normally. After ``rst_smp_n`` that
holds only once the 128-cycle clear pass has ended, and during the pass
sample words are ignored and ring accesses to the engine are not answered.
Either reset can be given alone. What each one does alone is given in the
interface specification, section 6.

6. Scan
=======

The macro has four scan chains of mux-D flops (ASAP7 ``SDFH``), stitched by
location after placement, the flops of each clock gate in one run.
Stitching sets the lengths anew in every layout run. The following table
gives them as stitched in the layout of commit 4508505.

====== ================================= ============ ========= ===================================
Chain  Ports                             Clock        Flops     Flops taken
====== ================================= ============ ========= ===================================
0      ``scan_in[0]``, ``scan_out[0]``   clk_smp      2,633     gates of the southern third of the
                                                                clk_smp flops
1      ``scan_in[1]``, ``scan_out[1]``   clk_smp      2,618     gates of the middle third
2      ``scan_in[2]``, ``scan_out[2]``   clk_smp      2,608     gates of the northern third
3      ``scan_in[3]``, ``scan_out[3]``   clk_ring     135       every clk_ring flop
====== ================================= ============ ========= ===================================

Each chain visits the clock gates of its band in rows of alternate
direction, east first, taking each gate's flops from the one nearest the
last, so it starts and ends near the west edge beside its ports. The three
``clk_smp`` bands are cut at whole gates, so their lengths differ a little.
The scan flop has an inverting output only, so every flop inverts the data,
and a chain of odd length returns it inverted. No chain ends on a
synchronizer's first stage. The last flop passes an AND with ``scan_en`` and
a buffer, so ``scan_out`` is low outside shift. There are no lockup latches,
no chain crosses between the clocks, and the bank macros are on no chain.

In the shift mode ``scan_en`` is high and both clocks run at 10 ns. Every
clock gate takes ``scan_en`` on its test enable, so every flop is clocked
during shift. Capture has no mode of its own. With ``scan_en`` low, the
functional mode times every capture path at 888.9 ps, shorter than the
tester's period. The project's shift simulation of the routed netlist passed
every bit through every chain, 7,994 of 7,994 scan flops.

7. Supply and bumps
===================

The macro has one supply pair, ``VDD`` and ``VSS``, on the M9 straps of
section 2. Its static drop was computed with the chip feeding those straps at
the bump sites of the following table, 16 um square pads centred on the
sites, twelve for each rail (Gotland-JDE Power Grid and Bumps, section 2).

========== ================================= =================================
Row y (um) ``VDD`` bumps, x (um)             ``VSS`` bumps, x (um)
========== ================================= =================================
20         10.5, 53.7, 96.9, 140.1           32.1, 75.3, 118.5, 161.7
58         32.1, 75.3, 118.5, 161.7          10.5, 53.7, 96.9, 140.1
96         10.5, 53.7, 96.9, 140.1           32.1, 75.3, 118.5, 161.7
========== ================================= =================================

The chip's bump map must give each rail at least this cover over the macro,
with every M9 strap of the rail that lies under a pad joined to it. The
specification limits the static drop to 2.5% a rail, and the drops of the
chip and the macro add. The following table gives the macro's drop in the
sign-off run of commit 4508505 and the share left to the chip,
from its bumps to the macro's pins.

======= ======================== ==============================
Rail    Drop in the macro        Left to the chip
======= ======================== ==============================
VDD     2.358% (16.5 mV)         0.14 points (about 1.0 mV)
VSS     2.198% (15.4 mV)         0.30 points (about 2.1 mV)
======= ======================== ==============================

The drop takes each bank macro as 3 mW, as the specification sets, with the
standard cells at their power on the testbench workload. On that workload the
same run gave 74.6 mW in all at the typical corner, 23.7 mW in standard
cells and 50.8 mW in the six bank macros, whose power view is typical only,
so the bank figure is an estimate and lies well above the 3 mW a bank that
the drop assumes. The project's power check on the same layout gave
31.0 mW of standard-cell power at full load, 13.4 mW at quarter load
(43.1%) and 1.7 mW idle (5.4%), which section 14.3 of the specification
gives in full.

8. Stream consumer
==================

The consumer must hold ``m_axis_tready`` high whenever edges arrive at the
full rate, one beat a cycle. The stream passes a four-beat FIFO, output
register included, which never fills while ``m_axis_tready`` stays high.

When ``m_axis_tready`` falls at full load, beats wait until the FIFO is full,
and every later beat that finds it full is dropped and counted in
``CNT_OVERFLOW``. Beats keep arriving one a cycle, so the FIFO does not drain
after the stall, and a later stall drops beats from its first cycle. A
dropped window end is kept pending and sent as an empty beat with
``m_axis_tlast`` once there is room. Each beat carries its word stamp in
``m_axis_tuser[15:0]``, so the records that arrive can still be placed in
time. A beat is never changed while ``m_axis_tvalid`` is high and
``m_axis_tready`` low.

9. Edge rate
============

Each lane times one crossing a cycle, and one crossing of a word can be
carried into the next slot. With three lanes every edge is timed as long as
the edges average at most three a word, which an NRZ signal with an edge in
every UI meets up to 3.375 GBd (5.33 samples per UI). At 4.5 GBd (4 samples
per UI) such a signal brings four edges a word, and one edge a word is
dropped and counted in ``CNT_DROP``. Four lanes (``LANES`` = 4) time every
edge at 4.5 GBd while jitter advances the edges by at most 1 UI over any
span (specification, section 3.4). That build gave 66,147 cells at the first full-size
synthesis against 52,191 for three lanes, and was taken through the clock
tree but not routed.

10. Software sequence
=====================

A measurement is set up while ``CTRL.RUN`` is clear: thresholds, ``DIST``,
``UPS`` and ``SPU``, the loop gain, ``HIST_SHIFT``, ``WINDOW`` and
``TAIL_MIN``, and the pseudo-inverse in histogram words 64 to 127 of lanes 0
and 1. Setting ``RUN`` starts acquisition at the next valid word, with the
settings that hold when that write lands. Results are read from ``RES_SEQ`` to
``RES_DISAGREE`` in order, and polling ``RES_SEQ`` shows each new window.

Configuration registers may be written at any time. A write while ``RUN`` is
set, or in the 32 ``clk_smp`` cycles after the write that clears it, is held
and takes effect from the next run, and a read returns the value written
(interface specification, section 4.3). Unlike release 1.1, this includes
thresholds, ``DIST`` and ``PHASE_INIT`` written after the write that sets
``RUN`` but before the first valid word. After a run, software waits until
``STATUS[1]`` reads 0 before it sets ``RUN`` again, because the fit of the
run's last window may still own the banks for up to 3,568 cycles. From
release 1.4 a write that sets ``RUN`` earlier is refused: ``RUN`` stays clear
and ``STATUS[4]`` is set, although the frame is acknowledged. Software that
cannot poll first reads ``CTRL`` or ``STATUS`` after the write and sets
``RUN`` again once the fit has ended.
