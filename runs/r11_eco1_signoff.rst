.. ==========================================================================
.. r11_eco1_signoff.rst : R11, ECO 1 on release 1.0 and its sign-off
.. ==========================================================================

=========================================
R11 ECO 1 on release 1.0 and sign-off
=========================================

1 Change and its size
=====================

ECO 1 brings the LMS update of release 1.1 (specification, section 11;
model study R10) into the routed layout of release 1.0. The patch
(``eco/stcd_eco1.patch``) changes ``stcd_lms`` and ``stcd_state_array`` in
the RTL, the model's update, and the testbench. Synthesis of the patched
copy with the release's script gave 59,340 cells against 55,053.

The point compare of the two netlists (``scripts/eco_cones.py``) found
5,311 points built differently, of which the SAT sweep proved all but 640
equal: the D pins of the 640 pending-update registers (16 states of four
10-bit values). The patch also adds 48 registers, the B levels registered a
cycle ahead. Behind the changed points lie 15,078 cells of the new netlist,
of which 10,941 are copied and the rest taken from nets of the layout
that the sweep proved equal. The release's update behind the old D pins,
7,045 cells with its repair buffers, is left dead and removed. The
ECO's targets were set from these counts before the layout ran (sign-off
configuration, targets of the ECO).

The 1.0 block has no spare cells, so this is an all-layer ECO: every added
cell is a new instance, and every signal net is routed again.

2 Attempts
==========

The following table lists the layout attempts in order. Each ran
``make eco1`` on release 1.0's routed layout (R09) at eight threads.

====  =================================================  ===========================  =========
Try   Change                                             Result                       Setup
====  =================================================  ===========================  =========
1     changed nets routed alone, new cells at the mean   164,348 router violations    -564 ps
      of their connections, start cells locked
2     every signal wire destroyed and routed again       global route at 161% of the  not timed
      along its guides                                   tracks near the state array
                                                         centre, 105,046 violations
                                                         after 12 iterations
3     new cells spread by the placer around the locked   0 violations                 -39.0 ps
      start cells (density 0.62), full reroute
4     repair at a cheaper exchange of area for slack,    0 violations                 -31.5 ps
      5 rounds
5     shift towards zero as a carry into the shifted     0 violations                 -43.6 ps
      value (fewer cells)
6     B levels registered a cycle ahead, so the delay's  0 violations                 +0.4 ps
      fan-out and the pulse sums leave the update's
      path
====  =================================================  ===========================  =========

The first two failed on room: about 9,700 cells had to go where the
release's update had stood in the middle of the ACS loop, and the
legalizer moved 4,379 of them by up to 12 rows. Spreading them with the
placer, with every start cell locked, left the global route at the overflow
of the release's own flow. The remaining misses were paths from
``tau_delay_q[3]`` through the pulse sums and the update into the pending
registers, 60 to 100 ps longer once the new cells stood apart. Registering
the eight B levels a cycle earlier takes that part off the path, and the
patch's function is unchanged (the exhaustive update check and the
testbench compare with the same model).

The cone script chose among equal nets of the layout in the order of
Python's sets, so a run in a fresh checkout copied 10,951 cells where the
working copy had copied 10,979, and the committed frozen exceptions no
longer matched. The make rule now fixes the hash seed, and two runs give
the same patch.

3 ECO figures
=============

The final ECO (try 6) ran in a fresh clone of commit a548330 beside the
lock, whose ``build/`` held R09's release stages (clean-checkout results of
the same release inputs, current by their content stamps) and no ECO
results. It repeated the working copy's ECO cell for cell. The following
table gives its figures.

============================  ============
Figure                        R11
============================  ============
cells copied from the cones   10,941
registers added               48
cells added                   11,489
cells removed                 7,045
start cells resized           237
start cells moved             78
nets created                  12,037
nets routed again             70,116
router violations             0
setup, flow, SS               +3.9 ps
hold, flow, FF                +7.2 ps
scan chain 7                  1,407 flops
============================  ============

The 48 new registers joined chain 7 by a re-stitch of that chain alone,
each next to the nearest flop of the same clock. ``doc/eco1_cells.png``
shows the added cells (green) on the final layout of R13 (section 5).

4 Sign-off
==========

The run was ``make eco1-signoff SIGNOFF_ARGS="--record -j 8" THREADS=8``.
The sign-off command failed three checks before the session ended; the
report lines are below. The checks that had not ended by then (gate-level
simulation, mutants, the RTL compare, routing, power, IR drop, DRC, clocks
and the constraint checks) are not reported here, and the own checks did
not run.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 86 s
   PASS  structure    7 of 7 items passed, 117 s
   PASS  design       14 of 14 items passed, 266 s
   PASS  crossings    7 of 7 items passed, 375 s
   FAIL  parasitics   0 of 3 items passed, 451 s
         fail SS: 115 of 71725 loaded nets have no or partial parasitics
         (unrouted or open?): clknet_leaf_135_clk, clknet_leaf_136_clk, ...
   FAIL  slack        36 of 42 items passed, 470 s
         fail hold/func/FF: -0.017193 ns, u_state_array.update_level_q[40]$_DFF_P_/QN
         to u_survivor_memory.dec_vector_q[6]$_DFF_P_/SI; 2 of 22713 endpoints miss
   PASS  coverage     3 of 3 items passed, 632 s
   PASS  lvs          7 of 7 items passed, 733 s
   PASS  frozen       7 of 7 items passed, 890 s
         note: placement: frozen.except allows 7123 changes
   FAIL  equiv        5 of 6 items passed, 913 s
         fail registers: 560 of 10931 registers' next states differ from the
         synthesised netlist: u_state_array.u_acs.g_state[0].pending_q[0], ...

The frozen check passed with the committed exceptions, so the release's
ports, pins, pin order, outline, placement and clock tree stand as listed.
The ECO's layout is nevertheless wrong:

- **Equivalence.** 560 of the 640 pending-update registers take a next
  state other than the patched netlist's. All 16 states miss in the bits
  of ``gb_q``, ``gb_i`` and ``ga_i``, and 8 states in those of ``ga_q``. The
  pattern points at the cones' leaves or at nets of the layout taken as
  equal or inverted, rather than at the new B-level registers alone, since
  ``ga_i`` does not use them. The toy patch of the flow's development had
  passed this check. The cause was not found in this session.
- **Parasitics.** 115 leaf nets of the clock tree are partly open. The full
  reroute destroyed every signal wire but kept the clock nets', to which
  the new registers and moved cells were then connected. The ECO now
  destroys and routes the clock wires too (``flow/eco1.tcl``); that change
  was not signed off.
- **Hold.** One scan hop from a new level register into the survivor memory
  misses hold by 17 ps at FF in both modes, where the flow's own timing
  read at least +7.2 ps. Its clock net is one of the partly open ones.

Release 1.1 is therefore not signed off.

5 After R11
===========

The cause of the equivalence failure was found by simulating the ECO's
final netlist against the patched netlist, net by net, from one failing
register. The cones took the output of the layout's inverter ``_1814_``,
which in the synthesized netlist is the complement of a decision register,
as a net of the same function. In the layout the release's repair had
moved an inversion across that gate (its input is now ``net2646``, itself
an inverter of the register), so the net there is the register itself.
The cones now take a gate of the layout only where its output keeps the
synthesized function, which random simulation of the layout's own netlist
(the release's ``build/final/stcd.v``) shows, and each proved match is
checked again on fresh random leaves (none was refuted). The ECO also
destroys and routes the clock nets' wires.

The ECO was run again in the working copy (commit c915d6c) and judged with
``signoff run signoff/stcd_eco1.toml --only
equiv,parasitics,slack,electrical,frozen,goals`` (run R12, below). Its 688
changed and new registers equal the patched netlist's on 512 random
patterns, and the sign-off's equivalence passed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 237 s
   PASS  frozen       7 of 7 items passed, 357 s
   PASS  electrical   13 of 13 items passed, 422 s
   FAIL  parasitics   0 of 3 items passed, 429 s
         fail SS: 119 of 71724 loaded nets have no or partial parasitics
         (unrouted or open?): clknet_leaf_116_clk, clknet_leaf_135_clk, ...
   FAIL  slack        36 of 42 items passed, 430 s
         fail hold/func/FF: -0.02884 ns, u_state_array.update_level_q[46]$_DFF_P_/QN
         to u_survivor_memory.dec_vector_q[20]$_DFF_P_/SI; 2 of 22713 endpoints miss

The goals item failed only on figures that the partial run did not
measure. The clock nets stay partly open although their wires were routed
again, so the cause lies elsewhere (the new registers' clock pins on the
tree's leaf nets are the first suspect), and the hold misses are again on
scan hops from new registers, whose clock arrival rests on those nets. The
flow's own timing read +6.4 ps of hold for the same layout. These two are
the next work, then the whole sign-off of ``make eco1-signoff``.

The ECO of R12 added 11,509 cells and removed 7,066, resized 203 and moved
66 start cells, and routed 71,724 nets again, with 0 router violations and
+5.7 ps of setup and +6.4 ps of hold in the flow's timing.

The partly open nets were those of the 48 new registers (their clock, D,
QN and scan nets). The ECO had created them with bare brackets in their
names, where every register that the layout read from the netlist has
escaped ones, so the DEF's readers took ``update_level_q[18]$_DFF_P_`` for
a bus index and left its pins off their nets; the hold misses were timed
on those open nets. With the brackets escaped, the ECO was run again
(commit 390e5c1, run R13) and the same six checks passed, but for
goals, which were not asked for:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 249 s
   PASS  frozen       7 of 7 items passed, 370 s
   PASS  electrical   13 of 13 items passed, 432 s
   PASS  parasitics   3 of 3 items passed, 439 s
   PASS  slack        42 of 42 items passed, 441 s
   SIGNOFF PARTIAL stcd_eco1 (not signed off): 5 passed

R13 measured +16.1 ps of setup slack at SS and +4.4 ps of hold at FF, and
the ECO's targets: 11,512 cells added (at most 12,100), 7,066 removed (at
most 7,800), 74 moved (at most 300), 195 resized and 41,460 nets routed
again (at most 73,000). The whole ``make eco1-signoff`` on a clean
checkout, with gate-level simulation, mutants, the RTL compare, power, IR
drop, DRC and the own checks, is the next run.

6 Not run or not checked
========================

The sign-off run was stopped by the end of the session, so its later checks
and the own checks on the ECO's layout (floorplan and scan, loops, Vt mix,
clocks, scan flush, reset) have no result for R11. The hand-off set of
release 1.1 was built with ``make handoff RELEASE=1.1`` from the working
copy's identical ECO, and its SDC check passed (func setup 4.93 ps against
the layout's 3.91 ps, hold 7.37 against 7.22 ps), but it is a set of an
unsigned layout.
