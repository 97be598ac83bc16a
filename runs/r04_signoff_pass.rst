.. ==========================================================================
.. r04_signoff_pass.rst : scan and outline fixes, first sign-off pass
.. ==========================================================================

==========================================
R04 Scan and outline fixes, sign-off pass
==========================================

The flow was rebuilt from the floorplan to the GDS with the fixes below, and
the whole sign-off command was run once on the result, with ``--record``. It
gave SIGNOFF PASS with 28 checks passed and 6 not applicable (frozen,
antenna, rebuilt, levels, faults, record). The run started at commit
a23c93e. The working tree then held the flow changes of this record, not yet
committed, and testbench files equal to those of commit 9265ce6, which was
made during the run.

1 Causes and fixes
==================

The table below lists the failures of R03 with their cause and the change
that followed.

========================  ===========================================  ==========================================
Check and item            Cause                                        Fix
========================  ===========================================  ==========================================
structure/drivers         The RTL ties each ``scan_out`` bit low       ``scan_stitch.tcl`` removes the cells
                          through a tie cell and a BUFx2. Stitching    behind the old net, back through buffers
                          moved the port to the chain end and left     and inverters to the tie cell (16 cells).
                          both cells on a net of the port's name.
crossings/synchroniser    The core part of the last chain ended on     Every chain segment, the core part ahead
                          ``u_ring_link.u_ring_clearing_sync``         of the lockup latch included, ends on a
                          ``.stage1_q``, which then fed the lockup     flop that is no synchroniser's first
                          latch. Only whole chains were checked.       stage.
crossings/reset           The reset bypass was a multiplexer, and      RTL change 5890007 (bypass ORed onto the
                          ``ring_rst_n`` reached clock-gate enables    retimed reset). Confirmed: the raw resets
                          and about 900 registers in ``func``.         now reach only the four ``release_q``.
electrical/slew           The ``scan_en`` port drove the 11 buffers    Three levels of BUFx16f at the top of the
                          of the tree's first level across the die.    tree (pin, centre, four groups), now built
                                                                       in ``place.tcl`` with the port buffers.
bench and dependents      Testbench files read in mid-edit.            None needed in the flow.
record                    No row in ``runs/signoff.csv``.              Recorded in this run.
========================  ===========================================  ==========================================

The ``scan_en`` buffering and ``buffer_ports`` had been added to the clock
tree step after R03. There the new buffers took the names of their own
output nets, and the netlist reader of sign-off stopped on the first of
them (``Cannot add cell `\scan_enable_centre' because a signal with the
same name was already created``), so structure and crossings could not run
on that database. The buffers now drive nets named ``scan_enable_from_*``.
Because the placed netlist now carries the port buffers, the equivalence
check opens the outputs of the ``scan_out`` buffers in its copy of the
netlist (``tools/equiv.mk``).

The outline is now fixed in ``flow/settings.tcl`` as a die of 211.842 x
141.210 um and a core of 207.522 x 136.890 um, derived from 7,974.7 um2 of
synthesized cells and 7,022.4 um2 of RAMs at 53%. It is the outline that
the flow computed before, so the layout did not move.

2 Reports
=========

The flow and sign-off reported these lines:

.. code-block:: text

   Floorplan: cells 7974.7 um2, macros 7022.4 um2, utilization 52.79 %
   Scan: 8 chains of 1359 to 1360 flops, 111 ring flops behind a lockup latch, 24 synchronizer first stages kept off the segment ends, 16 cells of the old scan output ties removed
   Place: scan_en drives 11 first-level buffers through a root, a centre and 4 group buffers
   Timing final: func_slow setup 72.4 ps, TNS 0.0 ps, hold 26.8 ps; func_fast setup 379.5 ps, TNS 0.0 ps, hold 10.0 ps
   PASS  structure    7 of 7 items passed, 62 s
   PASS  crossings    7 of 7 items passed, 340 s
   PASS  electrical   13 of 13 items passed, 324 s
   slew/func/SS 0 pins over; worst scan_enable_buffer_0_91/A 0.2191 ns (at most 0.32)
   reset/rst_n 4 crossings
   ir drop/VDD 1.6959 % (at most 3), 11.9 mV at u_survivor_memory.u_survivor_ram_3.u_macro
   SIGNOFF PASS stcd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3 Before and after
==================

The table below compares R03 with this run. Slack is the worst over modes
and corners.

=========================  ===========================  ===========================
Figure                     R03                          R04
=========================  ===========================  ===========================
Verdict                    FAIL                         PASS
Setup slack                +108.1 ps                    +88.9 ps
Hold slack                 +10.0 ps (FF)                +9.6 ps (FF)
Multi-driver scan_out      8                            0
Reset crossings in func    ``ring_rst_n`` to 2 clock    4, all into ``release_q``
                           gates and 906 more
Slew over 320 ps           12 pins, worst 593 ps        0, worst 219 ps
Power                      not measured                 64.08 mW (51.36 mW RAMs)
IR drop VDD / VSS          not measured                 1.70% / 0.69%
Router / DRC violations    0 / 0                        0 / 0
Placed cells               67,940                       66,994
Cell area                  9,876 um2                    9,860 um2
Die                        211.84 x 141.21 um           211.84 x 141.21 um
Steps per cycle            not measured                 1.0004
=========================  ===========================  ===========================

Setup fell by 19 ps with the new placement. The worst path now ends in the
ACS array, from ``tau_delay_q[3][1]`` to the pending update of state 4.

4 Own checks and what was not checked
=====================================

``make views own-checks`` passed the floorplan check, the scan flush of all
eight chains and the four-state reset check. Its targets ``check-loops``,
``check-vt`` and ``check-clocks`` ran nothing at first, because they called a
make function under an old name. The three scripts were run by hand on the
final layout and passed: the worst state loop had +119.0 ps (state 8), SLVT
was 2.2% of cells, and the skew of ``clk`` at its registers was 27.3 ps at a
mean insertion of 283.8 ps. The targets were then mended and gave the same
results.

Crossings in ``shift`` were not searched, and the reset entry of that mode
is taken on its reason. The rtl check rests 2,772 of 33,420 compare points
on random runs. DRC ran on 66 of the die's 330 windows. Power, IR drop and
every path through a RAM are estimates, since the RAMs have typical views
only.
