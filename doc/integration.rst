.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

==========================================
Gotland-JDE Integration Notes
==========================================

1. Hand-off views
=================

The macro is delivered as GDS, LEF, Liberty (slow and fast corners), the
routed netlist, SPEF and the constraints of both modes. ``make`` builds every
view from the repository. The six bank macros (``fakeregfile_128x64``) are
placed inside the macro, and their typical-only timing view is derated by 10%
in the constraints.

2. Placement at the top
=======================

The following table gives the side of each interface. The macro is built for
the orientation in which the sample word faces the ADC deinterleaver.

==================== ============= ===========================================================
Interface            Edge          Neighbour
==================== ============= ===========================================================
``smp_data``         south         deinterleaver, abutted (360 ps input budget)
``clk_smp``          southwest     ADC clock spine
``m_axis_*``         east, middle  memory controller across the die (450 ps budget)
``ring_*``           north         register ring, previous and next node
``rst_ring_n``       north         ring reset
``rst_smp_n``        west          sample-domain reset
``scan_*``           west          tester scan ports
==================== ============= ===========================================================

Signals are routed on M1 to M7 inside the macro. M8 and M9 carry the chip
grid over the macro, and the supply pins are on M9.

3. Clocks and resets
====================

``clk_smp`` must reach the macro's pin with the port budgets counted from the
mean arrival at the port registers. The insertion delay inside the macro is
at most 350 ps and the skew at most 80 ps. ``clk_ring`` is asynchronous to
``clk_smp``. In scan shift both clocks run at 10 ns with ``scan_en`` high.

Both resets are asynchronous active-low pins with a two-flop synchronizer in
every domain that uses them. Their minimum lengths and effects are given in
the interface specification, section 6.

4. Stream consumer
==================

The consumer must keep ``m_axis_tready`` high while edges arrive at the full
rate, because the four-beat FIFO does not drain at full load after a stall.
Beats that find the FIFO full are dropped and counted in ``CNT_OVERFLOW``, and
each beat carries the stamp of its word in ``m_axis_tuser[15:0]``, so the
consumer can place every record in time regardless.

5. Software sequence
====================

A measurement is set up while ``CTRL.RUN`` is clear: thresholds, ``DIST``,
``UPS`` and ``SPU``, the loop gain, ``HIST_SHIFT``, ``WINDOW`` and
``TAIL_MIN``, and the pseudo-inverse in histogram words 64 to 127 of lanes 0
and 1. Setting ``RUN`` starts acquisition at the next valid word. Results are
read from ``RES_SEQ`` to ``RES_DISAGREE`` in order, and polling ``RES_SEQ``
shows each new window. Configuration registers are changed only while
acquisition is stopped.
