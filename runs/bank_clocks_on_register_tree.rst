.. ===========================================================================
.. bank_clocks_on_register_tree.rst : run record, bank clocks and tree buffers
.. ===========================================================================

=========================================
Bank Clocks on the Register Tree
=========================================

1. Runs
=======

The four-lane design was taken through the clock tree three times from one
placement, with the first-level gates at the hub and the bank clock pins
taken off before the tree was built. The clock check measured every sink of
``clk_smp`` at the slow corner on wires estimated from the placement.

2. Bank pins on a leaf net
==========================

In the first run each bank clock pin went on the leaf net of its own branch
whose driver stood nearest the pin. That driver was 43 to 60 um away, and four
bank clock pins of 25 fF each came on top of its registers.

.. code-block:: text

   8  113.5  382.8   86.0  356.1 ^ clkbuf_leaf_34__2256_/Y (BUFx4_ASAP7_75t_L)
            445.6  173.3  529.4 ^ g_lane[3].u_pattern_bank.u_ram.u_macro/rclk (fakeregfile_128x64)
   FAIL insertion_SS: latest arrival 529.4 ps at g_lane[3].u_pattern_bank.u_ram.u_macro/rclk (limit 350)
   FAIL skew_SS: 234.0 ps between sinks, late 295.4 to 529.4

The late bank clock also made hold repair string up to twenty buffers on a
bank address input. Each bank now gets a ``BUFx12`` beside its clock pins,
fed from the net that drives the leaf buffers of its branch, so that it
stands level with them.

3. Buffer flavour
=================

With the bank buffers in place the banks were still the latest sinks, and the
LVT tree missed the insertion limit. The tree was then built from SLVT
buffers, which are a few hundred cells against an SLVT budget of a quarter
of all cells.

.. code-block:: text

   FAIL insertion_SS: latest arrival 358.6 ps at g_lane[1].u_pattern_bank.u_ram.u_macro/wclk (limit 350)
   PASS insertion_SS: latest arrival 303.5 ps at g_lane[0].u_pattern_bank.u_ram.u_macro/wclk (limit 350)

4. Figures
==========

The following table gives the slow-corner figures of the three runs, with
the flow's setup and hold slack after the repair that follows the tree.

============================ ================ ================ ================
Figure                       Leaf net         Own buffer, LVT  Own buffer, SLVT
============================ ================ ================ ================
Insertion delay (ps)         529.4            358.6            303.5
Skew between sinks (ps)      234.0            63.3             44.5
Setup WNS after repair (ps)  +17.8            +17.8            +18.6
Hold WNS after repair (ps)   +5.0             +5.7             +5.1
============================ ================ ================ ================

5. Not done
===========

These figures rest on estimated wires, and the four-lane design was not
routed. The three-lane design was routed with this tree (run record "Static
drop at the bank row" gives its sign-off figures).
