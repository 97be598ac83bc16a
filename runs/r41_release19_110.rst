.. ==========================================================================
.. r41_release19_110.rst : R41 to R44, releases 1.9 and 1.10
.. ==========================================================================

======================================================================
R41 to R44: releases 1.9 and 1.10, the overrun flag kept on a cut read
======================================================================

1 Runs
======

R41 laid out release 1.9's netlist as a new run at release 1.7's
settings. R42 ran the overrun case of the ring reset check, the functional
ECO on release 1.7's and 1.8's layouts in the working folder and the first
checks on them. R43 signed off release 1.9 and R44 release 1.10.

====  =============  ==================================================  ==========
Run   Commit         Result                                              Time
====  =============  ==================================================  ==========
R41   work tree on   new layout of release 1.9's netlist at release      --
      83aba11        1.7's settings: power 62.952 mW (goal 62.75), 57
                     um2 more design area than release 1.7; not taken
R42   work tree on   overrun case fails on release 1.7's copy and        --
      83aba11 to     passes on release 1.9's; functional ECO of 10 and
      ce0dfdf        7 cells on release 1.7's and 1.8's layouts; final
                     netlist equivalent to the RTL
R43   ce0dfdf,       **SIGNOFF PASS** stcd_r19, 28 checks passed, the    85 min
      clean clone    frozen check and the six goals among them; every
                     own check passed
R44   ce0dfdf,       **SIGNOFF PASS** stcd_r110, 28 checks passed, the   86 min
      clean clone    frozen check and the six goals among them; every
                     own check passed
====  =============  ==================================================  ==========

R43 and R44 ran ``make r19-signoff`` and ``make r110-signoff`` with
``SIGNOFF_ARGS="-j 6 --record"`` and ``THREADS=8``, each from a clean
clone of ce0dfdf with an empty build folder, side by side on the
machine's 15 cores (R44 started 7 minutes after R43). Each rebuilt
release 1.0's final layout (the frozen check's start), its predecessor's
netlist and layout, its own netlist and the ECO from the committed
files, ran the sign-off command on its configuration and then every own
check, the ring reset check with its two bad copies among them. R43's
rows ``stcd_r19`` and R44's rows ``stcd_r110`` stand in
``runs/signoff.csv``.

2 R42: the fault and the overrun case
=====================================

The ring station clears ``overrun_q`` when it accepts a read of
``STATUS`` (``accept & status_read``), and ``overrun_restore`` put it back
only in ``SLOT_ISSUE`` with ``core_clearing_sync``, where the station
answers status 1. The status 2 answer is loaded in ``SLOT_WAIT`` with
``core_clearing_sync`` and did not put it back, whether or not the core
had made the access. ``eco/stcd_r19.patch`` makes the restore
``answer_load & core_clearing_sync & ...``, which holds in both slots.

The overrun case (case C of ``eco/stcd_ring_reset_tb.sv``) runs after
cases A and B. For each of 81 offsets it resets both domains, sends
``00 00 00 00`` and ``00 00 01 00`` back to back (the second is dropped
and sets the flag), waits for the first read's response, sends
``00 00 09 00`` with ``rst_n`` falling at the offset from the ring_clk
edge that takes its last byte and low for 8 ring cycles, watches 2 us
after the reset, and reads ``STATUS`` again. The register file stub
returns ``{acc_overrun, 7'b0}`` for address 0x09, as the register file
builds it. Answers of the cut read over the offsets (-3.5 to +6.5 ring
cycles, step 0.125), the same at lags 0, 1 and 2:

.. code-block:: text

   offset (ring cycles)   cut read answered     next read of STATUS
   -3.500 to -1.250       status 1, data 00     80 (19 offsets)
   -1.125 to +1.750       status 2, data 00     80 on release 1.9, 00 on release 1.7 (24)
   +1.875 to +6.500       status 0, data 80     00 (38)

   release 1.7, LAG 0: overrun flag: case C, rst_n falls -1.125 ring cycles from the
   last byte, cut read answered 00a00900, next read of STATUS 00800900, expected 00800980

Release 1.7's copy fails at each of the 24 status 2 offsets and passes
the other 57; releases 1.9's and 1.10's copies pass all 81 at every lag.
The whole check, three lags on two copies and the two bad copies, takes
about 10 s.

3 R41: a new layout of release 1.9
==================================

Release 1.9's netlist (60,932 cells, 8,561.4 um2) was laid out with
release 1.7's stages and settings, eight threads, in a scratch folder.
Its synthesis differs from release 1.7's (60,729 cells, 8,558.4 um2) by
203 cells across the design, although the ring station gained one. The
placement again spread the gated registers: the tree took 1,433 buffers
against 1,146, and the finish stage's design area was 17,169 um2 against
release 1.7's 17,112 um2, 57 um2 more, which puts the cell area near
10,023 um2 against the goal of 9,990.6 um2. The sign-off's power check
alone on that layout read 62.952 mW against the goal of 62.75 mW. The
timing met its targets (setup at SS +55.8 ps after the finish, hold at FF
+10.1 ps). Release 1.10's counterpart was stopped after detailed routing
once the ECO was chosen.

4 R42: the functional ECO
=========================

``make r19`` rebuilt release 1.7's layout in ``build/r19`` from release
1.7's netlist: its routed ECO stage's DEF equals that of ``build/r17``
(``e1d50521...``). The ECO stage wrote that layout's netlist
(``flow/write_netlist.tcl``) and compared release 1.7's and 1.9's
netlists:

.. code-block:: text

   Cones: 60737 cells in build/r17/synth/stcd.v, 60940 in build/r19/synth/stcd.v
   Cones: 12188 points in both designs, 5108 built differently
   Cones: functional compare of 5108 points over 100727 nets, 1 not proved equal
   Cones: registers and gates changed              1
   Cones: cells to copy                            10
   changed  pin   u_ring_station.overrun_q D

The first try stopped in ECO 1's script at the scan chain trace: "chain 0
splits or stops after 0 elements". Releases 1.5 on let the repair put
the kit's hold cells (HB1xp67 to HB4xp67) on scan paths after the tree,
and ECO 1's trace passes through buffers and inverters alone. The lock
keeps ``flow/eco1.tcl`` as release 1.1 ran it, so ``flow/func_eco.tcl`` is
a copy that traces through hold cells as well. With it:

.. code-block:: text

   ECO: 0 registers and gates added, 0 removed, 1 points rewired, 10 cells added, 20 nets of the layout reused
   ECO: 6 dead cells removed
   ECO: scan chains  stitched again for new flops, 0 registers left theirs, lengths 1368, ..., 1367
   Route: 0 violations left by the router
   ECO: cells added 10, removed 6, resized 0, moved 0
   ECO: nets created 10, nets rerouted 32
   ECO: worst setup 45.4 ps, worst hold 10.1 ps

Timing before and after the ECO was the same in every scene to 0.2 ps,
so the repair rounds made no change. Release 1.10 on release 1.8's
layout: 1 point, 7 cells added, 6 removed, none moved, 27 nets routed
again, 0 violations, setup +29.3 ps and hold +10.1 ps before and after.
The working folder's final DEFs (``008289df...``, ``d1bfeac0...``) are
R43's and R44's.

In the working folder, ``make r19-equivalence`` proved release 1.9's final
netlist equal to its RTL, and its bad input (``smp_ready`` inverted) was
found; the spare check, the floorplan and scan check and the scan flush
passed. Release 1.7's final netlist against release 1.9's RTL, with the
same job, ended undecided at the budget of 420 s ("INCONCLUSIVE (exit 2):
budget-exhausted"): the difference takes a dropped request, a read of
``STATUS`` and a core reset in the right cycles, and the search did not
reach it.

5 R43 and R44: sign-off
=======================

The sign-off reports' last lines:

.. code-block:: text

   figures: ... synth_cells=60932 ... cell_area_um2=9966.7 wire_length_um=4.4355e+05
            power_mw=62.685 period_ns=1.176 setup_slack_ns=0.049367 hold_slack_ns=0.009297
   SIGNOFF PASS stcd_r19: 28 passed; not applicable: lock, antenna, rebuilt, levels,
            faults, record

   figures: ... synth_cells=61653 ... cell_area_um2=10129 wire_length_um=4.6409e+05
            power_mw=69.236 period_ns=1.052 setup_slack_ns=0.040032 hold_slack_ns=0.007466
   SIGNOFF PASS stcd_r110: 28 passed; not applicable: lock, antenna, rebuilt, levels,
            faults, record

The sign-off's equivalence check proved each layout's netlist equal to
the release's synthesized netlist (10,948 of 10,948 registers' next
states, 45 of 45 outputs), and its RTL check compared that netlist with
the RTL. The mutant check caught 29 of 30 and 15 of 20, with release
1.7's survivors. The own checks passed on both: floorplan and scan, state
loops (worst +79.5 ps and +86.3 ps), gate enables (+51.4 ps and +29.1 ps),
Vt (SLVT 3.7 % and 8.1 %), clocks, spares (80 groups, 91.21 um and
93.07 um, 0 moved, resized, removed or added) and their altered layouts,
hold budget (761 and 675), setup at SS (+45.2 ps and +29.1 ps) with its
bad input, RAM places, scan flush, four-state reset, LMS update, gate
check, netlist X check, equivalence of the final netlist and gate proof
with their bad inputs, and the ring reset check with its overrun case and
its two bad copies. ``make r110-rtl-same`` and its bad copy passed in the
working folder.

Figures of R43 and R44 against those of releases 1.7 (R37) and 1.8 (R40),
from the rows of ``runs/signoff.csv`` and the sign-off reports; loops,
enables, hold buffers and SLVT from the own checks:

.. code-block:: text

   figure                    R37 (1.7)     R43 (1.9)     R40 (1.8)     R44 (1.10)
   power at the workload     62.685 mW     62.685 mW     69.236 mW     69.236 mW   goals 62.75, 69.57
   cell area                 9,966.4 um2   9,966.7 um2   10,128.5 um2  10,128.5 um2  goals 9,990.6, 10,131.7
   hold at FF                +9.3 ps       +9.3 ps       +7.5 ps       +7.5 ps
   setup at SS               +49.4 ps      +49.4 ps      +40.0 ps      +40.0 ps
   setup at SS, own check    +45.2 ps      +45.2 ps      +29.1 ps      +29.1 ps    at least +20
   worst state loop          +79.5 ps      +79.5 ps      +86.3 ps      +86.3 ps
   worst gate enable         +51.4 ps      +51.4 ps      +29.1 ps      +29.1 ps
   hold buffers              761           761           675           675         at most 1,000
   SLVT share                3.7 %         3.7 %         8.1 %         8.1 %
   leakage                   1.132 mW      1.132 mW      1.167 mW      1.167 mW
   static IR drop VDD        1.70 %        1.70 %        1.91 %        1.91 %
   synthesized cells         60,729        60,932        61,694        61,653
   signal wire               443,530 um    443,550 um    464,074 um    464,087 um

The synthesized cells of R43 and R44 are those of the release's own
synthesis, which the sign-off reads; the layouts hold release 1.7's and
1.8's synthesis with the ECO's cones.

6 Not checked, and open
=======================

- No gate-level run of the overrun case: it runs on the RTL of the two
  handshake modules, and the final netlists are tied to that RTL by the
  equivalence proofs above.
- The equivalence check was not seen to tell release 1.7's layout from
  release 1.9's RTL (section 4).
- The ECO's cells sit in free sites; the spare cells were not used, so
  the change is not a metal-only fix.
- The power margin of release 1.9 (0.065 mW) and the area margin of
  release 1.10 (3.2 um2) are release 1.7's and 1.8's.
- ``make handoff RELEASE=1.9`` in R43's clone wrote release 1.9's set
  (22 files and the manifest, 1,520 spares in its map), with the SDC check
  within 0.06 to 1.24 ps of the layout's own figures. ``make handoff
  RELEASE=1.10`` in R44's clone wrote release 1.10's set (22 files and the
  manifest, 1,520 spares), with the SDC check within 0.02 to 2.79 ps, 2.88
  and 4.26 ps of the router's delay for inputs that switch together taken
  out of the functional and shift setup figures. ``make handoff-check-bad``
  was not run for either.
