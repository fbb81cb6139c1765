.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

==========================================
Gotland-JDE Integration Notes
==========================================

Gotland-JDE is delivered as three flat ASAP7 macros of the same RTL. ``jde``
has three edge lanes and six bank macros, and ``jde4`` has four lanes and
eight banks, which time every edge at 4.5 GBd, both at 1.125 GHz. ``jde4f``
is the four-lane engine's fast grade at 1.25 GHz, which times every edge at
5.0 GBd (section 12). The chip carries one engine for each input channel.
Their ports, clocks, resets, modes and port budgets are the same. ``jde``
has a module name of its own, so a chip can hold it beside either four-lane
grade, but ``jde4`` and ``jde4f`` share the module name ``jde4``, so a chip
holds one of the two grades, not both.

These notes describe release 2.1. Its ``jde`` and ``jde4`` are the layouts of
release 2.0, which the release build rebuilds byte for byte, so their
figures are those of release 2.0: sign-off's whole run with ``--record`` on
the layouts of commit 133a7e8 at eight threads, the project's clock check
and ``make views-compare`` of the same layouts. Figures that these runs do
not give come from ``make signoff`` of commit 3a1650c in a clean clone (run
record "Four-Lane Derivative: First Full Pass") or from the run that each
table names. Section 12 gives the figures of ``jde4f`` and names their run.
The bank macros (``fakeregfile_128x64``) have a typical timing and power view
only, so every figure that involves them is an estimate.

1. Hand-off views
=================

``make views LEVEL=jde``, ``LEVEL=jde4`` and ``LEVEL=jde4f`` build every view
of a level from the repository into ``build/views/LEVEL/``. The following
table lists the views, with ``LEVEL`` standing for ``jde``, ``jde4`` or
``jde4f``. This section and sections 2 to 11 give ``jde`` and ``jde4``, and
section 12 what differs at ``jde4f``.

=================== ===================================== ========================================= ==============
View                File in ``build/views/LEVEL/``        Built from                                Corner
=================== ===================================== ========================================= ==============
Layout              ``LEVEL.gds``                         final GDS of the routed layout            all
Abstract            ``LEVEL.lef``                         routed layout                             all
Timing, slow        ``LEVEL_SS.lib``                      routed layout, SS libraries and SPEF      SS
                                                          alone
Timing, fast        ``LEVEL_FF.lib``                      routed layout, FF libraries and SPEF      FF
                                                          alone
Netlist             ``LEVEL.v``                           routed netlist without supply pins, taps, all
                                                          fill and decap cells
Netlist, supplies   ``LEVEL_supply.v``                    routed netlist with ``VDD`` and ``VSS``   all
                                                          and every cell
Parasitics          ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, OpenROAD extraction of the routed layout  SS, TT, FF
                    ``LEVEL_FF.spef``
Constraints         ``LEVEL_func.sdc``,                   both modes, written from the routed       all
                    ``LEVEL_shift.sdc``                   session
=================== ===================================== ========================================= ==============

The LEF macro and the Liberty cell carry the level's name (``jde`` or
``jde4``), and the Liberty libraries are named after the level and corner
(``jde4_SS``, for example). The corners are SS (0.63 V, 100 C), TT (0.70 V,
25 C) and FF (0.77 V, 0 C). Each Liberty model is written in a session of its
own with only its corner loaded, because with both loaded the fast model
takes the slow clock-to-output. Both are written from the functional
constraints without their ``set_driving_cell`` lines, since a timing model
otherwise counts the clock port's driving cell into every arc. The chip's
own drivers take its place. The shift mode and the TT corner have no model.

The delay arcs of a model (clock-to-output and the clock tree arcs) carry no
derate, while its setup and hold checks already hold the constraints' 5%
derates. The chip must therefore derate the model as it derates any cell.
The three SPEF files are the same extraction, because the kit's rules hold
one RC model. On the build of commit 3a1650c the SS file of ``jde4`` and the
FF file of ``jde`` were compared with sign-off's parasitics and differ only
in the ``*DATE`` line.

The LEF and the two Liberty files of each level are also committed in
``views/`` (``jde4.lef``, ``jde4_SS.lib`` and ``jde4_FF.lib`` beside those of
``jde``), and sign-off checks that they equal the ones just built. The bank
macros have no layout in the PDK, so their cells are empty in the GDS.

``make views-compare`` times a test top with one flop on every data pin of
the macro, once through the models and once through the routed netlist with
its parasitics, and ``make signoff`` runs it at both levels. It fails when
the setup or hold slack at any port differs by more than 3 ps, or a clock
latency by more than 5 ps. On the build of commit 3a1650c it failed at both
levels, because the ``clk_smp`` pin fed an unbuffered trunk of 17 to 18 fF
and about 2 kOhm to the root buffer at the hub, which a Liberty pin holds as
one load (run record "Hand-off Views against Flat Timing", section 7). The
root buffer now stands beside the pin and drives the trunk (specification,
section 12).

The same holds for the wire behind an input pin. On the layouts of commit
c1c65d0 the buffer of ``smp_data[1]`` of ``jde4`` stood away from its pin, and
its setup and hold at FF differed from flat timing by 3.66 ps and 3.24 ps,
over the bound. Every input buffer now stands next to its pin as well.

On the layouts of release 2.2 (``make signoff`` of commit 968f051) the
comparison passes at both levels, within 0.5 ps at every port and within
0.2 ps on every clock latency. The chip's tree can therefore be balanced to
the models' clock tree arcs, which section 3 gives.

2. Outline and pins
===================

Both macros are built in orientation N (R0) and are placed in the chip in
that orientation, with the sample word facing south towards the ADC
deinterleaver, the stream east and the ring north. The following table gives
the outlines.

========== ====================== ============ ============== ===================================
Level      Outline (um)           Area (um2)   Utilization    Origin of the outline
========== ====================== ============ ============== ===================================
``jde``    174.96 x 116.64        20,407       50.6%          fixed at the RTL freeze (commit
                                                              8326978)
``jde4``   188.784 x 125.856      23,760       54.1%          derived from the first routed
                                                              layout of ``jde4`` at 54%
========== ====================== ============ ============== ===================================

Every pin keeps its edge and layer at both levels. The following table gives
the pins, with positions of their centres along the edge in um from the
south-west corner.

======================================= ======= ======= ======================== ========================
Pins                                    Edge    Layer   ``jde``                  ``jde4``
======================================= ======= ======= ======================== ========================
``smp_data[159:0]``                     south   M5      x 3.8 to 171.1           x 3.9 to 184.9
``smp_valid``                           south   M5      x 87.5                   x 94.4
``clk_smp``                             west    M4      y 2.0                    y 2.0
``rst_smp_n``                           west    M4      y 9.0                    y 9.5
``scan_en``                             west    M4      y 16.4                   y 17.7
``scan_in[3:0]``, ``scan_out[3:0]``     west    M4      y 23.7 to 75.2           y 25.9 to 83.4
``m_axis_*``                            east    M4      y 39.1 to 77.5           y 42.2 to 83.7
``clk_ring``                            north   M5      x 96.1                   x 126.8
``rst_ring_n``                          north   M5      x 96.8                   x 127.4
``ring_node_id[3:0]``                   north   M5      x 97.5 to 99.6           x 127.9 to 129.6
``ring_in_*``, ``ring_out_*``           north   M5      x 100.3 to 171.3         x 130.1 to 185.2
``VDD``                                 core    M9      27 straps at             29 straps at
                                                        x 6.496 + 6.4 k          x 6.496 + 6.4 k
``VSS``                                 core    M9      27 straps at             29 straps at
                                                        x 3.296 + 6.4 k          x 3.296 + 6.4 k
======================================= ======= ======= ======================== ========================

The sample word takes ten pins a sample, sample 0 at the west. The scan pins
stand in pairs by chain, and each ring input stands beside its forwarded
output. Signals are routed on M2 to M7 inside the macros. M8 and M9 carry the
supply grid. The supply pins are its vertical M9 straps, 2 um wide, running
from y 1.341 to 114.489 um on ``jde`` and to 123.129 um on ``jde4``, and the
chip grid joins them from above.

3. Clocks
=========

``clk_smp`` runs at 1.125 GHz (888.889 ps) and enters at the south-west
corner. ``clk_ring`` runs at 100 MHz, asynchronous to it. In the shift mode
both run at 10 ns.

The following table gives the arrivals from each clock pin to the register
and bank clock pins. The latest and earliest arrivals are those of the
project's clock check on the routed layouts, with the 5% late and early
derates. The mean arrivals are those of sign-off's port register check.

======== ======== ============ ============ ============ ============
Level    Corner   ``clk_smp``  ``clk_smp``  ``clk_smp``  ``clk_ring``
                  latest (ps)  earliest     mean (ps)    mean (ps)
                               (ps)
======== ======== ============ ============ ============ ============
``jde``  SS       291.3        215.4        242.9        89.3
``jde``  TT       224.1        165.5        187.8        68.3
``jde``  FF       186.9        137.9        157.5        56.6
``jde4`` SS       306.9        223.7        256.1        94.5
``jde4`` TT       238.1        175.1        200.3        71.6
``jde4`` FF       200.5        147.8        169.9        58.7
======== ======== ============ ============ ============ ============

The port budgets of section 4 count from the mean arrival. The chip's tree
should therefore bring the ``clk_smp`` edge to the chip registers that
exchange data with a macro at that macro's mean arrival after the pin, which
lies 13.2 ps later on ``jde4`` than on ``jde`` at SS. The ``clk_smp`` port
registers lie within 11.9 ps of the mean on ``jde`` and 9.1 ps on ``jde4``
at every corner, against sign-off's limit of 44 ps. In the project's clock
check the late arrivals at every ``clk_smp`` sink spread 43.3 ps on ``jde``
and 44.3 ps on ``jde4`` at SS (specification, section 13.5). The latest sink
at SS is a register of lane 1's histogram bank logic on ``jde`` and of lane
2's pattern bank logic on ``jde4``.

The timing models carry the latency of each clock as the arcs
``min_clock_tree_path`` and ``max_clock_tree_path`` of its pin, without
derate. The following table gives them as ``make views-compare`` reads
them, from the test top's clock port through the ``BUFx8`` that drives the
macro's pin, beside the mean of flat timing over the same sinks. At both
levels and corners the models' arcs lie within 0.2 ps of flat timing, so
these are the latencies to use at integration.

======== ======== ============ ============ ============ ============ ============
Level    Corner   ``clk_smp``  ``clk_smp``  ``clk_smp``  ``clk_ring`` ``clk_ring``
                  min (ps)     max (ps)     flat mean    min (ps)     max (ps)
                                            (ps)
======== ======== ============ ============ ============ ============ ============
``jde``  SS       225.6        276.8        243.7        87.4         94.2
``jde``  FF       144.6        177.7        158.0        55.3         60.6
``jde4`` SS       234.9        291.5        256.9        86.0         101.3
``jde4`` FF       155.9        192.7        170.3        54.8         63.8
======== ======== ============ ============ ============ ============ ============

4. Port budgets
===============

Each budget is the time spent outside the macro, counted from the clock edge
at the macro's registers, taken at their mean arrival at each corner. An
input must reach its pin no later than its maximum delay after that edge, and
must not change before it. An output leaves its pin in time for its maximum
delay outside, and changes no earlier than that edge. Both levels share the
constraints. The following table gives the budgets of the functional mode.

=========================================== ===== =========== =========== =========== ===============================
Ports                                       Dir   Clock       Max (ps)    Min (ps)    Outside
=========================================== ===== =========== =========== =========== ===============================
``smp_data``, ``smp_valid``                 in    clk_smp     360         0           deinterleaver, abutted
``m_axis_tready``                           in    clk_smp     450         0           memory controller
``m_axis_tdata``, ``_tkeep``, ``_tvalid``,  out   clk_smp     450         0           memory controller, across the
``_tlast``, ``_tuser``                                                                die
``ring_in_*``                               in    clk_ring    4,500       0           previous ring node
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

The specification asks for at least +10 ps of hold at every corner and mode,
to leave room for flat timing in the chip and for its tree at the
``clk_smp`` pin (specification, section 13.6). The following table gives the
worst slack of each macro alone in sign-off's record run, the same in both
modes for hold.

========== ============== ============== ============== ==============
Level      Setup, SS      Hold, SS       Hold, TT       Hold, FF
========== ============== ============== ============== ==============
``jde``    +20.7 ps       +32.6 ps       +19.7 ps       +13.0 ps
``jde4``   +20.4 ps       +34.9 ps       +20.5 ps       +12.7 ps
========== ============== ============== ============== ==============

The hold margin is made by the hold ECO stage of the layout flow (run record
"Hold Margin ECO").

5. Resets
=========

Both resets are active low and can be asserted and released at any time
against their clocks. Inside the macro they act synchronously, because the
ASAP7 scan flops have no asynchronous reset, so the clocks must run while a
reset is held and its minimum length counts running cycles. The following
table gives the two resets, which are the same at both levels.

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

Each macro has four scan chains of mux-D flops (ASAP7 ``SDFH``), stitched by
location after placement, the flops of each clock gate in one run.
Stitching sets the lengths anew in every layout run. The following table
gives them as stitched in the layouts of the release build of 2.1 (commit
199d107), whose ``jde`` and ``jde4`` are the layouts of release 2.0.

====== ================================= ============ ========= ========= ========= ===============================
Chain  Ports                             Clock        ``jde``   ``jde4``  ``jde4f`` Flops taken
                                                      flops     flops     flops
====== ================================= ============ ========= ========= ========= ===============================
0      ``scan_in[0]``, ``scan_out[0]``   clk_smp      2,787     3,238     3,246     gates of the southern third of
                                                                                    the clk_smp flops
1      ``scan_in[1]``, ``scan_out[1]``   clk_smp      2,792     3,296     3,228     gates of the middle third
2      ``scan_in[2]``, ``scan_out[2]``   clk_smp      2,719     3,175     3,235     gates of the northern third
3      ``scan_in[3]``, ``scan_out[3]``   clk_ring     135       135       135       every clk_ring flop
====== ================================= ============ ========= ========= ========= ===============================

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
tester's period (800 ps at ``jde4f``). The project's shift simulation of
the routed netlists of the release build passed every bit through every
chain, 8,433 of 8,433 scan flops on ``jde`` and 9,844 of 9,844 on ``jde4``
and on ``jde4f``.

7. Supply, bumps and power
==========================

7.1 Grid and bumps
------------------

Each macro has one supply pair, ``VDD`` and ``VSS``, on the M9 straps of
section 2. The grid below them is described in the power grid document
(Gotland-JDE Power Grid and Bumps). At both levels the M8 and M9 straps
stand on a 6.4 um pitch and M5 to M7 on 5.4 um. The M9 pins of ``jde``
therefore lie at other places than in release 1.4, whose straps stood on
7.2 um. The static drop was computed with the chip feeding the M9 straps at
assumed bump sites, 16 um square pads centred on the sites, with five feed
points 3.5 um apart on every strap of the pad's rail that lies wholly under
the pad and inside the die. The bump sites stand for the chip's bumps, so
both levels keep one pitch, 21.6 um by 38 um.

On ``jde`` twelve bumps feed each rail, through 25 straps (125 feed points)
on ``VDD`` and 26 straps (130 points) on ``VSS``. The following table gives
the bumps, in um from the south-west corner of the macro.

========== ================================= =================================
Row y (um) ``VDD`` bumps, x (um)             ``VSS`` bumps, x (um)
========== ================================= =================================
20         10.5, 53.7, 96.9, 140.1           32.1, 75.3, 118.5, 161.7
58         32.1, 75.3, 118.5, 161.7          10.5, 53.7, 96.9, 140.1
96         10.5, 53.7, 96.9, 140.1           32.1, 75.3, 118.5, 161.7
========== ================================= =================================

On ``jde4`` nine columns are centred on the width, and the last of three rows
stands 20.64 um from the north edge, as on ``jde``, so that the bank row
keeps its bumps (specification, section 15.6). ``VDD`` has 14 bumps and
``VSS`` 13. The following table gives them.

========== ============================================ ============================================
Row y (um) ``VDD`` bumps, x (um)                        ``VSS`` bumps, x (um)
========== ============================================ ============================================
29.216     7.992, 51.192, 94.392, 137.592, 180.792      29.592, 72.792, 115.992, 159.192
67.216     29.592, 72.792, 115.992, 159.192             7.992, 51.192, 94.392, 137.592, 180.792
105.216    7.992, 51.192, 94.392, 137.592, 180.792      29.592, 72.792, 115.992, 159.192
========== ============================================ ============================================

The pads of the outer columns of ``jde4`` reach 0.008 um beyond the side
edges and feed only the straps inside the die. Its lowest row stands about
29 um from the south edge, against 20 um on ``jde``, above the input
registers. The chip's bump map must give each rail of each macro at least
this cover, with every M9 strap of the rail that lies under a pad joined to
it.

7.2 Static drop
---------------

The specification limits the static drop to 2.5% a rail, and the drops of
the chip and the macro add. The drop is taken at full load, at sign-off's
power over the workload's carry series, the full-load phase with the most
standard-cell power (section 7.3). Each bank macro draws its Liberty power
there and the 3 mW that the specification sets. The following table gives
the drop of each rail, its worst place (x, y in um) and the share left to
the chip, from its bumps to the macro's pins.

========== ======= ==================== ===================================== ============================
Level      Rail    Drop in the macro    Worst place                           Left to the chip
========== ======= ==================== ===================================== ============================
``jde``    VDD     2.45% (17.1 mV)      lane 0 histogram bank (27.9, 97.8)    0.05 points (about 0.4 mV)
``jde``    VSS     2.24% (15.7 mV)      lane 2 pattern bank (67.1, 97.4)      0.26 points (about 1.8 mV)
``jde4``   VDD     2.28% (16.0 mV)      lane 0 histogram bank (27.9, 106.5)   0.22 points (about 1.5 mV)
``jde4``   VSS     2.30% (16.1 mV)      lane 3 pattern bank (97.9, 106.1)     0.20 points (about 1.4 mV)
========== ======= ==================== ===================================== ============================

The worst drop of every rail lies at the supply node of a bank, in the bank
row by the top bump row, and the chip's grid over the bank row takes what is
left. The input registers on the south edge see at most 0.43% (``jde``) and
0.44% (``jde4``), as ``scripts/drop_map.py`` reads the same run. Averaged
over the whole workload run, whose stopped spans between its phases take
most of its time, the drop of ``jde`` on the build of 3a1650c was only 1.58%
on ``VDD`` and understated the load (run record "Sign-Off Power Window and
Static Drop").

7.3 Power
---------

The following table gives the power of each macro, on the layouts of
release 2.2 as ``make signoff`` of commit 968f051 built them (run record
"Release 2.2"). The standard-cell and bank figures of the workloads come
from the project's power check on those layouts, with the TT Liberty and
the TT parasitics of the hand-off views, 10,000 cycles a phase, and the
last rows from sign-off's power over the carry series in the same run. The
bank figures come from the typical-only bank view and are estimates.

============================================ =============== =============== ====================================
Figure                                       ``jde`` (mW)    ``jde4`` (mW)   Run
============================================ =============== =============== ====================================
Standard cells, pattern, full load           28.510          30.686          own power check, 968f051
Standard cells, pattern, quarter load        11.440          12.954          own power check, 968f051
Standard cells, pseudo-random NRZ, full      25.997          27.775          own power check, 968f051
Standard cells, pseudo-random NRZ, quarter   11.278          11.515          own power check, 968f051
Standard cells, pseudo-random PAM4, full     28.299          34.257          own power check, 968f051
Standard cells, pseudo-random PAM4, quarter  11.966          13.907          own power check, 968f051
Standard cells, idle (valid low, ring on)    0.828           0.918           own power check, 968f051
Bank macros, pattern, full load              37.186          49.543          own power check, 968f051, estimate
Carry series, in all                         83.127          102.719         sign-off, 968f051
Carry series, standard cells                 27.937          29.163          sign-off, 968f051
Carry series, bank macros                    55.189          73.557          sign-off, 968f051, estimate
============================================ =============== =============== ====================================

Full load is one edge per lane and cycle on the pattern and PAM4 workloads
(three edges a cycle on ``jde``, four on ``jde4``), and 3.0 crossings a word
on pseudo-random NRZ at both levels. Quarter load is a quarter of each
workload's full load. In the same check idle is 2.9% (``jde``) and 3.0%
(``jde4``) of full load on the pattern workload, and quarter load at most
43.4% (``jde``, pseudo-random NRZ) and 42.2% (``jde4``, pattern). The carry
series is sign-off's window of the workload run (``carry_start_ns`` to
``carry_end_ns``), in which every bank accumulates in every slot. The bank
rows hold each bank's Liberty power and the 3 mW that the specification
sets.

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
carried into the next slot. Every edge is timed as long as *n* words hold at
most *Ln* + 1 crossings, *L* being the number of lanes (specification,
section 3.4). ``jde`` therefore times every edge of an NRZ signal with an
edge in every UI up to 3.375 GBd (5.33 samples per UI). At 4.5 GBd (4 samples
per UI) such a signal brings four edges a word, and ``jde`` drops about one
a word and counts it in ``CNT_DROP``. ``jde4`` times every edge at 4.5 GBd
while jitter advances the edges by at most 1 UI over any span, with
``CNT_DROP`` at 0. A chip that must time every edge at 4.5 GBd takes
``jde4``.

10. Differences between the levels and from release 1.4
=======================================================

The three macros have the same ports and registers. The following table
gives what differs between them at the ports, at the registers and in the
layout.

=================================== ======================= ======================= =======================
Item                                ``jde``                 ``jde4``                ``jde4f``
=================================== ======================= ======================= =======================
Macro and Liberty cell              ``jde``                 ``jde4``                ``jde4``
View files and Liberty libraries    ``jde*``                ``jde4*``               ``jde4f*``
``clk_smp``                         1.125 GHz               1.125 GHz               1.25 GHz
Edge lanes and bank macros          3 and 6                 4 and 8                 4 and 8
``ID`` reset value                  0x4A444503              0x4A444504              0x4A444504
Stream slot 3 (data bits 63 to 48,  always empty, tied to 0 lane 3                  lane 3
keep bits 7 and 6)
Bank words at 0xB00 to 0xBFF and    not built, access       pattern and histogram   pattern and histogram
0xF00 to 0xFFF                      refused and             bank of lane 3          bank of lane 3
                                    ``STATUS[3]`` set
Outline (um)                        174.96 x 116.64         188.784 x 125.856       190.944 x 127.296
Pin positions                       section 2               section 2, same edges   section 12.4, same
                                                            and layers              edges and layers
``clk_smp`` insertion, SS           271.5 ps                293.0 ps                298.1 ps
M9 supply straps a rail             27 on 6.4 um            29 on 6.4 um            31 and 32 on 6.0 um
Bumps, ``VDD`` and ``VSS``          12 and 12               14 and 13               14 and 13
Scan flops                          8,433                   9,844                   9,844
=================================== ======================= ======================= =======================

With four records a slot, the tracking loop of ``jde4`` settles only with
``LOOP_GAIN`` of 5 or more (specification, section 5.1).

In the layout, release 2.0 moves the ``clk_smp`` root buffer and the input
buffers of ``jde`` to their pins and its M9 supply pins to a 6.4 um pitch
(sections 1 and 7.1).

Release 2.0 changes one function at both levels, the detector's hold-off
(specification, section 3.3). A candidate crossing of a threshold is now
timed only if no candidate of the same threshold lies in the ``DIST`` pairs
before it, and every candidate holds off the next ``DIST`` pairs whether it
is timed or not. Release 1.4 looked only at the ``DIST`` - 1 pairs before a
candidate, and with ``DIST`` = 2 it timed a noisy edge whose candidates lay
two pairs apart twice. A noisy edge now gives one record, and two timed
crossings of one threshold lie at least ``DIST`` + 1 pairs apart. The
hold-off never removes an edge without noise that qualifies. Software that
counted records per edge, or set ``DIST`` for release 1.4, must allow for
this.

11. Software sequence
=====================

A measurement is set up while ``CTRL.RUN`` is clear: thresholds, ``DIST``,
``UPS`` and ``SPU``, the loop gain, ``HIST_SHIFT``, ``WINDOW`` and
``TAIL_MIN``, and the pseudo-inverse in histogram words 64 to 127 of lanes 0
and 1. Setting ``RUN`` starts acquisition at the next valid word, with the
settings that hold when that write lands. Results are read from ``RES_SEQ`` to
``RES_DISAGREE`` in order, and polling ``RES_SEQ`` shows each new window.
Reading ``ID`` tells the two levels apart.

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

12. Fast grade ``jde4f``
========================

``jde4f`` is the four-lane engine closed at 1.25 GHz. It is the RTL of
release 2.0 under the top module ``jde4``, on its own outline and supply
grid, and behaves at its ports as ``jde4`` does (specification, section 16).
The figures of this section come from the release build of ``jde4f`` at
commit 199d107: sign-off's whole run (``make signoff``), the project's clock
and power checks and ``make views-compare`` of the same layout. The bank
macros have a typical view only, so every figure that involves them is an
estimate.

12.1 Macro name
---------------

``jde4`` and ``jde4f`` share the module name ``jde4``. The LEF macro, the
Liberty cell and the netlist module of the fast grade are all named
``jde4``, and only the file names (``jde4f.lef``, ``jde4f_SS.lib`` and so
on) and the Liberty library names (``jde4f_SS``, ``jde4f_FF``) carry the
grade. A chip therefore holds one grade of the four-lane engine or the
other, not both. ``ID`` reads 0x4A444504 at both grades. ``jde`` has a name
of its own and may stand beside either grade.

12.2 Clock, rates and latency
-----------------------------

``clk_smp`` runs at 1.25 GHz (800 ps) from an ADC of 20 GS/s, sixteen
samples a cycle. ``clk_ring`` stays at 100 MHz, and in the shift mode both
clocks run at 10 ns, as at the other levels. At one timed edge per lane and
cycle and 4 to 16 samples per UI the fast grade covers 1.25 to 5.0 GBd, and
it times every edge of an NRZ signal with an edge in every UI at 5.0 GBd
(four samples per UI) under the same jitter condition as ``jde4`` at
4.5 GBd (section 9).

The pipeline and every cycle count are those of ``jde4``. A record leaves
16 cycles after the word that holds its edge, and a carried one 17 (13.6 ns
at 800 ps, against 15.1 ns at ``jde4``), within the bound of 24 cycles. The
software sequence of section 11 holds unchanged. Cycle counts that software
waits out (the 128-cycle clear pass, the 32 cycles after ``RUN`` is cleared,
up to 3,568 cycles of a fit) are shorter in time by the ratio of the
periods, 0.9. The scan chains are given in section 6.

12.3 Hand-off views
-------------------

``make views LEVEL=jde4f`` builds the views of section 1 from the routed
layout into ``build/views/jde4f/``: ``jde4f.gds``, ``jde4f.lef``,
``jde4f_SS.lib`` and ``jde4f_FF.lib``, ``jde4f.v`` and ``jde4f_supply.v``,
``jde4f_SS.spef``, ``jde4f_TT.spef`` and ``jde4f_FF.spef``, and
``jde4f_func.sdc`` and ``jde4f_shift.sdc``, which hold the 800 ps period as
a number. The LEF and the two Liberty files are committed in ``views/`` as
well, and sign-off checks that they equal the built ones. Each model is
written in a session of its own with one corner loaded, from the functional
constraints without their driving cells, as at the other levels.

``make signoff`` compares the models with flat timing of the routed netlist
(section 1). On the release build the comparison passed within 0.5 ps at
every port and 0.1 ps on every clock latency.

12.4 Outline and pins
---------------------

The outline is 190.944 x 127.296 um (24,306 um2), a 1.5:1 rectangle derived
once at 54% of its routed area and the banks, and routed at 52.6%. It is held
by the die-area goal of the locked limits. Every pin keeps the edge, layer
and order of ``jde4``, spread over the larger outline. The following table
gives the pins, in um from the south-west corner.

======================================= ======= ======= ==============================
Pins                                    Edge    Layer   ``jde4f``
======================================= ======= ======= ==============================
``smp_data[159:0]``                     south   M5      x 3.9 to 187.1
``smp_valid``                           south   M5      x 95.5
``clk_smp``                             west    M4      y 2.0
``rst_smp_n``                           west    M4      y 9.6
``scan_en``                             west    M4      y 18.0
``scan_in[3:0]``, ``scan_out[3:0]``     west    M4      y 26.4 to 85.5
``m_axis_*``                            east    M4      y 42.7 to 84.6
``clk_ring``                            north   M5      x 126.8
``rst_ring_n``                          north   M5      x 127.4
``ring_node_id[3:0]``                   north   M5      x 128.0 to 129.7
``ring_in_*``, ``ring_out_*``           north   M5      x 130.2 to 187.4
``VDD``                                 core    M9      31 straps at x 6.296 + 6.0 k
``VSS``                                 core    M9      32 straps at x 3.296 + 6.0 k
======================================= ======= ======= ==============================

The M9 straps are 2 um wide and run from y 1.341 to 125.289 um. They stand
on a 6.0 um pitch, against 6.4 um at ``jde`` and ``jde4``, so a chip grid
that joins them from above must follow that pitch.

12.5 Clocks
-----------

The following table gives the arrivals from each clock pin at SS, TT and
FF, as in section 3: latest and earliest from the project's clock check with
the 5% derates, means from sign-off's port register check.

======== ============ ============ ============ ============
Corner   ``clk_smp``  ``clk_smp``  ``clk_smp``  ``clk_ring``
         latest (ps)  earliest     mean (ps)    mean (ps)
                      (ps)
======== ============ ============ ============ ============
SS       291.2        215.3        250.3        94.1
TT       222.1        164.3        192.5        71.4
FF       185.9        136.1        160.6        58.8
======== ============ ============ ============ ============

The late arrivals at every ``clk_smp`` sink spread 38.3 ps at SS, and the
port registers lie within 11.9 ps of the mean at every corner, against
sign-off's limit of 40 ps at this period. The mean at SS lies 5.8 ps earlier
than at ``jde4``. The timing models carry the latencies below, read as in
section 3 through the ``BUFx8`` that drives the pin.

======== ============ ============ ============ ============ ============
Corner   ``clk_smp``  ``clk_smp``  ``clk_smp``  ``clk_ring`` ``clk_ring``
         min (ps)     max (ps)     flat mean    min (ps)     max (ps)
                                   (ps)
======== ============ ============ ============ ============ ============
SS       228.7        276.1        251.1        90.5         99.4
FF       144.5        177.7        161.0        56.2         62.5
======== ============ ============ ============ ============ ============

12.6 Port budgets
-----------------

The budgets keep their meaning and their values in time: the time outside
the macro, from the clock edge at the macro's mean arrival (section 4). At
800 ps the macro's side of the sample and stream ports is 89 ps shorter than
at 1.125 GHz. The following table gives them in ns for the functional mode.

=========================================== ===== =========== =========== =========== ================
Ports                                       Dir   Clock       Max (ns)    Min (ns)    Left inside the
                                                                                      cycle (ns)
=========================================== ===== =========== =========== =========== ================
``smp_data``, ``smp_valid``                 in    clk_smp     0.36        0           0.44
``m_axis_tready``                           in    clk_smp     0.45        0           0.35
``m_axis_tdata``, ``_tkeep``, ``_tvalid``,  out   clk_smp     0.45        0           0.35
``_tlast``, ``_tuser``
``ring_in_*``, ``ring_node_id``             in    clk_ring    4.5         0           5.5
``ring_out_*``                              out   clk_ring    4.5         0           5.5
``scan_en``, ``scan_in[2:0]``,              both  clk_smp     4.5         0           shift mode, 10 ns
``scan_out[2:0]``
``scan_in[3]``, ``scan_out[3]``             both  clk_ring    4.5         0           shift mode, 10 ns
``rst_smp_n``, ``rst_ring_n``               in    own clock   0           0           one ``clk_smp``
                                                                                      period inside
=========================================== ===== =========== =========== =========== ================

The macro's side is timed with the same 27 ps of setup and 8 ps of hold
uncertainty, 5% derates, input drivers and output loads as at the other
levels. The following table gives the worst slack of the macro alone in
sign-off's run, the same in both modes for hold.

========== ============== ============== ============== ==============
Level      Setup, SS      Hold, SS       Hold, TT       Hold, FF
========== ============== ============== ============== ==============
``jde4f``  +16.3 ps       +34.7 ps       +20.4 ps       +13.0 ps
========== ============== ============== ============== ==============

The worst setup path runs from ``m_axis_tready`` into the stream's
``buffer_count[0]``, so the consumer's ``tready`` is the port with the least
room.

12.7 Supply, bumps and drop
---------------------------

The grid is that of ``jde4`` with two changes (specification, section
16.5): the M8 and M9 straps stand on 6.0 um, and each bank macro gets four
M5 straps of each rail on a 1.8 um pitch over its inside, clear of its pin
edge and tied to M6, because a bank fed only by the one or two M5 straps of
the core pitch that cross it dropped 2.68% of ``VDD`` at 3.35 mW. The chip
feeds the M9 straps at assumed bump sites of the same pitch as at the other
levels, nine columns centred on the width and the last of three rows
20.64 um from the north edge. ``VDD`` has 14 bumps and 165 feed points,
``VSS`` 13 bumps and 160 points, five 3.5 um apart on every strap of the
pad's rail that lies wholly under its 16 um pad. No pad overhangs the die.

========== ================================================ ================================================
Row y (um) ``VDD`` bumps, x (um)                            ``VSS`` bumps, x (um)
========== ================================================ ================================================
30.656     9.072, 52.272, 95.472, 138.672, 181.872          30.672, 73.872, 117.072, 160.272
68.656     30.672, 73.872, 117.072, 160.272                 9.072, 52.272, 95.472, 138.672, 181.872
106.656    9.072, 52.272, 95.472, 138.672, 181.872          30.672, 73.872, 117.072, 160.272
========== ================================================ ================================================

The drop is taken at full load, at sign-off's power over the workload's
carry series, with each bank at its Liberty power and the 3.35 mW that the
specification sets at this clock (the 3 mW of the other levels scaled to
the clock). The following table gives the drop of each rail in the macro
and the share of the 2.5% that it leaves to the chip's grid, from its bumps
to the macro's pins.

========== ==================== ===================================== ============================
Rail       Drop in the macro    Worst place                           Left to the chip
========== ==================== ===================================== ============================
VDD        1.52% (10.6 mV)      clock buffer of lane 1's pattern      0.98 points (about 6.9 mV)
                                bank (41.1, 123.7)
VSS        1.61% (11.3 mV)      clock buffer of lane 1's histogram    0.89 points (about 6.2 mV)
                                bank (53.9, 123.4)
========== ==================== ===================================== ============================

The worst drop of both rails lies in the bank row, by the top bump row. The
fast grade leaves the chip more of the 2.5% than ``jde4`` (0.22 and 0.20
points), because of the bank straps.

12.8 Power
----------

The following table gives the power of the fast grade at 1.25 GHz, on its
layout of release 2.2 (``make signoff`` of commit 968f051). The
standard-cell rows come from the project's power check on the routed
netlist with the TT Liberty and the hand-off views' TT parasitics, 10,000
cycles a phase, and the last rows from sign-off's power over the carry
series. The bank figures come from the typical-only bank view and are
estimates.

============================================ =============== ====================================
Figure                                       ``jde4f`` (mW)  Run
============================================ =============== ====================================
Standard cells, pattern, full load           34.809          own power check
Standard cells, pattern, quarter load        14.969          own power check
Standard cells, pseudo-random NRZ, full      31.482          own power check
Standard cells, pseudo-random NRZ, quarter   13.138          own power check
Standard cells, pseudo-random PAM4, full     38.848          own power check
Standard cells, pseudo-random PAM4, quarter  15.792          own power check
Standard cells, idle (valid low, ring on)    1.025           own power check
Bank macros, pattern, full load              54.882          own power check, estimate
Carry series, in all                         114.672         sign-off
Carry series, standard cells                 32.971          sign-off
Carry series, bank macros                    81.701          sign-off, estimate
============================================ =============== ====================================

Quarter load is at most 43.0% of full load and idle at most 3.3%, on all
three workloads. Standard-cell power at full load on the pattern workload
is 13.4% over the 30.686 mW of ``jde4`` in section 7.3, against 11.1% from
the clock alone.
