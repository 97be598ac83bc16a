.. ==========================================================================
.. integration.rst : notes for chip integration of the STCD macro
.. ==========================================================================

==============================
STCD integration notes
==============================

1 Views
=======

The macro is handed over as the views below. ``make signoff`` rebuilds all
of them from a clean checkout, and ``make views`` writes the timing and
abstract views of the current layout.

=====================  ==========================================  ==================================
View                   Path after the build                        Made by
=====================  ==========================================  ==================================
GDS                    ``build/final/stcd.gds``                    KLayout merge of the final DEF
LEF abstract           ``build/views/stcd.lef``                    layout tool, from the final layout
Liberty, SS and FF     ``build/views/stcd_ss.lib``, ``stcd_ff.lib`` layout tool, one corner a session
Netlist                ``build/final/stcd.v``                      final database
Parasitics             ``build/final/stcd.spef``                   extraction of the final layout
Constraints            ``constraints/stcd_func.sdc``,              committed
                       ``constraints/stcd_shift.sdc``
South pin order        ``flow/pin_order.txt``                      committed, read by the floorplan
=====================  ==========================================  ==================================

The Liberty views are written from constraints without a driving cell on the
clock port, so the top's tree is not charged twice for it. The four sample
RAMs and four survivor RAMs have a typical timing view only, so every figure
that passes through them is an estimate and carries 10% derate.

2 Outline and pins
==================

The die is a 3:2 rectangle of about 212 x 141 um with the long side south.
The south edge carries the sample bus under the sample RAMs (west) and the
bit bus under the output logic (east), in the order of ``flow/pin_order.txt``,
so that the demodulator and the frame synchroniser abut directly below. The
west edge carries the ring, its clock and reset, and scan. The north edge
carries ``clk`` and ``rst_n``. Signal pins use M1 to M7.

3 Power
=======

VDD and VSS are drawn on M8 and M9 as the block's supply pins, at a 20 um
pitch that stands for the top's mesh until the top fixes it. The block owns
its share of the 3% static drop limit on each rail, and the drop in the
top's mesh adds to it, so the top must keep its own part within what remains.
The sign-off figure of the block's drop is listed in the README.

4 Clocks and resets
===================

``clk`` runs at 850 MHz and ``ring_clk`` at 50 MHz, asynchronous to each
other. The clock tree's insertion delay at the slow corner is about 0.30 ns
for ``clk``, and the port budgets (530 ps into the sample bus and
``bit_ready``, 470 ps out of ``smp_ready`` and the bit bus) count from the
mean arrival at the registers. Every bus port is registered next to its pin.

Both resets are asynchronous at the pins and act in their own domain only,
as the interface specification, section 6, gives. ``smp_ready``,
``bit_valid`` and ``ring_out_valid`` change only just after an edge of their
clock, also when a reset is asserted.

5 Test
======

The block holds eight scan chains of about 1,360 flip-flops each from
``scan_in[7:0]`` to ``scan_out[7:0]``. Chain 7 ends with the ring-domain
flip-flops behind a lockup latch. In the ``shift`` mode both clock ports
carry the tester's 100 MHz clock with ``scan_en`` and ``scan_mode`` high.
The chains invert between stages, because the kit's scan flip-flop has only
an inverted output, so patterns must be prepared with each chain's polarity.
