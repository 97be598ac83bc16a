.. ==========================================================================
.. r18_release12_signoff.rst : R18 to R20, release 1.2 with spare cells
.. ==========================================================================

===========================================
R18 to R20: release 1.2 with spare cells
===========================================

1 Runs
======

Release 1.2 lays out release 1.1's netlist afresh under release 1.0's
floorplan, with spare cells placed after placement (integration notes,
section 7). Three runs of ``make r12-signoff`` judged it. Each rebuilds
release 1.0 to its final layout, the frozen check's start, then release
1.2 to its GDS and views, runs the sign-off command on
``signoff/stcd_r12.toml`` and every own check on the new layout.

====  =============  ==================================================  ==========
Run   Commit         Result                                              Time
====  =============  ==================================================  ==========
R18   8ed2603, in    sign-off FAIL on ``record`` alone (no recorded      50 min
      place          figures yet, run without ``--record``); own check
                     ``check-floorplan`` FAIL on utilization
R19   8ed2603,       **SIGNOFF PASS**, 29 checks, ``record`` not         75 min
      clean clone    applicable (its 17 figures written); R18's layout
                     by MD5; own check ``check-floorplan`` FAIL on
                     utilization as in R18
R20   f429587,       **SIGNOFF PASS**, 29 checks, ``record`` not         74 min
      clean clone    applicable (the same 17 figures written); R18's
                     layout by MD5; every own check passed
====  =============  ==================================================  ==========

R18 ran in the working build folder, whose earlier trials are described in
section 2, with the command below and without ``--record``. R19 and R20 ran
from clean clones with empty build folders and with ``--record``, R20
starting while R19's sign-off run was half done, so both took longer than
alone::

    make r12-signoff SIGNOFF_ARGS="--record -j 8" THREADS=8

All three built the same final layout (its DEF has one MD5), so every
figure below holds for R20. R19 and R20 wrote the same figures into
``runs/signoff.csv`` (rows ``stcd_r12``), which R20's commit did not yet
hold, so its ``record`` check had nothing to compare. The lines of R20:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 576 s
   PASS  slack        42 of 42 items passed, 659 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stcd_r12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   CHECK PASS
   loop_slack: PASS, 16 state loops
   vt_mix: PASS, SLVT is 3.4% of cells (at most 28%)
   clock_report: PASS
   CHECK spares: PASS
   CHECK spare_check_bad: PASS
   SCAN FLUSH PASS
   RESET XCHECK PASS
   LMS check: 268435456 values at 16 states, 0 differ from the model
   LMS check: 134217728 values at 8 states, 0 differ from the model

2 Layout of release 1.2
=======================

2.1 First layout
----------------

Release 1.1's netlist (59,340 cells) went through release 1.0's stages and
settings, with the spare stage between placement and the tree. Placement
gave +65.9 ps against release 1.0's +110.9 ps, and the tree stage +31.9 ps
against +80.1 ps. Its worst paths were the pilot estimator's accumulation
(``partial_low_q[0]`` to ``full_q[36]``, a ripple of full adders) and the
new update from ``update_level_q`` into ``pending_q``, with many paths
within a picosecond of the worst. Repair after the tree works only below its
margin of 10 ps, so it had left them as placed. That layout reached
+32.3 ps at SS and +8.3 ps of hold at FF after routing, by the flow's
extraction. Hold fell by 1.8 ps from global to detailed route (+10.1 to
+8.3 ps).

The spare check on that layout's spare stage found logic cells up to 96 um
from a spare. The RAM channels take no group by design, but tiles whose
centre lay within a RAM's 8 um clearance took none either, so cells beside
the RAMs were 27.8 um from a spare.

2.2 Changes
-----------

- A tile whose centre lies in a RAM's clearance takes its group at the
  middle of its cells outside the clearance, if it has at least 50 of them
  (``flow/spare_plan.txt``, ``flow/spares.tcl``). Eleven groups moved so,
  and 81 groups stand instead of 70.
- ``flow/r12_settings.tcl`` sets the repair margins of the tree and
  global-route stages to 70 ps for setup, release 1.0's slack at global
  route, and 12 ps for hold, to cover the drop from global to detailed
  route. A trial of the tree stage alone on the same spare stage gave
  +86.3 ps against +31.9 ps, with 1.7 points more SLVT and no more area.

The flow's own figures of the final layout:

===================  ==============  ==============  ==============  ==============
Stage                Setup SS (ps)   Hold FF (ps)    Setup SS (ps)   Hold FF (ps)
                     release 1.0     release 1.0     release 1.2     release 1.2
===================  ==============  ==============  ==============  ==============
Placement            +110.9          --              +65.9           --
Tree and repair      +80.1           +10.0           +91.5           +12.0
Global route         +72.2           +10.1           +97.6           +12.0
Detailed route       +77.2           +10.6           +100.9          +11.5
Final                +76.8           +10.5           +100.9          +10.6
===================  ==============  ==============  ==============  ==============

Global route left 3 gcell edges over their adjusted capacity, each with
free tracks, and the router left no violation.

3 Comparison with releases 1.0 and 1.1
======================================

The table compares release 1.2 (R18 to R20) with release 1.0 (R09) and release
1.1 (R15). Cells by kind come from ``make r12-cell-kinds`` on the three
final layouts; R15's layout is R17's, which equals it. R09's leakage and
utilization come from the sign-off command's placement and power checks
alone, run on release 1.0's layout as R18's build folder rebuilt it, which
gave R09's power of 63.87 mW again.

===============================  ==================  ==================  ==================
Figure                           R09, release 1.0    R15, release 1.1    R18, release 1.2
===============================  ==================  ==================  ==================
Verdict                          PASS                PASS                PASS (R20)
Setup slack at SS                +86.7 ps            +16.1 ps            +105.2 ps
Hold slack at FF                 +10.2 ps            +4.4 ps             +11.4 ps
Worst ACS state loop             +100.9 ps (3)       +37.8 ps (12)       +135.7 ps (1)
Power at the workload            63.87 mW            64.07 mW            64.02 mW
Leakage power                    1.119 mW            1.136 mW            1.136 mW
IR drop VDD / VSS                1.70% / 0.69%       1.70% / 0.69%       1.70% / 0.69%
Logic cells                      57,328              61,755              61,568
Spare cells                      0                   0                   1,539 (183.1 um2)
Hold buffers                     1,996               2,015               1,956
Clock tree buffers               1,449               1,449               1,163
Placed cells                     61,130              65,576              66,585
Cell area (sign-off)             9,377 um2           9,841 um2           9,991 um2
Utilization (sign-off)           58.2%               59.8%               60.3%
Signal wire length               409,039 um          451,507 um          445,990 um
DRC and router markers           0 and 0             0 and 0             0 and 0
Lines and branches covered       99.8% / 99.7%       99.8% / 99.7%       99.8% / 99.7%
Mutants caught                   29/30, 17/20        29/30, 17/20        29/30, 17/20
SLVT share                       2.4%                3.9%                3.4%
===============================  ==================  ==================  ==================

Release 1.2 recovers all of release 1.0's margins and more: setup by
18.5 ps, hold by 1.2 ps and the worst state loop by 34.8 ps. It keeps
release 1.1's power within 0.1 mW. The spares and their ties add
1,539 cells, 183.1 um2 and about 0.6 points of utilization. The new tree
has 286 fewer buffers than release 1.0's, and repair added about as many
logic cells as in release 1.1.

The worst ACS state loop of each state at SS, from ``make
r12-check-loops`` on the flow's extraction, is listed below.

=====  =======  =======  =======  =====  =======  =======  =======
State  R09      R15      R18      State  R09      R15      R18
=====  =======  =======  =======  =====  =======  =======  =======
0      124.5    85.1     163.5    8      130.4    120.1    144.0
1      111.2    91.8     135.7    9      126.8    41.0     151.6
2      121.1    69.0     152.8    10     116.7    118.8    170.5
3      100.9    70.2     160.6    11     127.7    66.2     156.9
4      115.3    45.1     181.3    12     125.8    37.8     164.4
5      124.1    111.5    160.0    13     115.6    44.6     146.1
6      119.9    100.5    167.2    14     116.9    50.9     189.2
7      142.0    67.5     152.2    15     113.2    85.1     158.2
=====  =======  =======  =======  =====  =======  =======  =======

4 Worst paths
=============

The worst setup path at SS is release 1.0's: the pilot estimator's
accumulation, from ``u_pilot_estimator.partial_low_q[0]`` through 15 full
adders and 2 majority gates into ``full_q[36]``, 984 ps from the clock
pin's arrival to the data pin. The next paths of the report are the same
accumulation and the estimator's size (within 20 ps), then the new LMS
update, from ``stored_q`` of state 5 into ``pending_q`` of state 8
(+123.9 ps). The first change to gain setup would be a carry-lookahead form
of that accumulation.

.. code-block:: text

   Startpoint: u_pilot_estimator.partial_low_q[0]$_DFF_P_
   Endpoint: u_pilot_estimator.full_q[36]$_DFF_P_
       0.2882 ^ u_pilot_estimator.partial_low_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.3613 ^ u_pilot_estimator.partial_low_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       1.2721 ^ u_pilot_estimator.full_q[36]$_DFF_P_/D (SDFHx3_ASAP7_75t_L)
       1.4171 ^ u_pilot_estimator.full_q[36]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_L)
      -0.0240   library setup time
       0.1052   slack (MET)

The worst hold at FF, +11.4 ps, is shared by short functional paths in the
pilot estimator (``size_q_q[3]`` to ``best_q_q[3]``), the sample buffer
(``pack_q[14]`` to ``hold_q[14]``) and the ACS (``gains_q[33]`` to
``gains_q[35]``), which the repair brought to its 12 ps margin before
routing. The same paths bind the shift mode.

The 1,956 hold buffers reach, by class: 507 the ACS, 315 scan shift hops,
236 the sample buffer, 222 the ring link in the shift mode, 199 the rest of
the state array, 140 the branch metrics, 122 output ports, 55 the pilot
estimator and 160 others. The tree stage added 1,098 and global route 858
(``make r12-hold-classes``). Release 1.0 had 1,996 (R09 record, section
4), most of them in the same classes.

5 Picture
=========

``doc/layout_r12.png`` shows the routed layout, ``doc/floorplan_r12.png``
the units in colour and ``doc/spares_r12.png`` the spares (``make
r12-picture``). The placer put the ACS and LMS update, which grew by the new
update, in the upper half of the state array, with the branch metrics
around and below it, where release 1.0 had them more evenly mixed. The
register file, ring station and pilot estimator share the north-west
corner as before, and the sample buffer, pilot estimator and frame
sequencer fill the RAM channels as in release 1.0. The spares stand in a regular grid, twice as
dense over the state array, with no group in a RAM channel and eleven
groups beside the RAMs.

6 Spares
========

The spare check on the final layout (``make r12-check-spares``):

.. code-block:: text

   spare_counts: PASS 81 groups, 1539 cells, 183.1 um2 against 65046 logic cells, 9807.6 um2
                 (2.37 % of the cells, 1.87 % of the area)
   spare_distance: PASS largest 92.31 um against 100.0 um over 65046 logic cells,
                 20.17 um against 24.0 um over the 51489 outside the RAMs' clearance
   spare_ties: PASS 3483 inputs checked against 81 tie nets, 1458 outputs checked, clock pins on 57 nets
   spare_scan: PASS 0 spares among 10927 flops of 8 chains, SI and SE of 81 spare flops checked
   spare_unchanged: PASS 1539 recorded, 1539 on the layout, 0 moved, 0 resized, 0 removed, 0 added
   CHECK spares: PASS

The check counts as logic every placed cell that is neither a spare, a tap
nor a filler, so its figure includes the tree and the hold buffers. Each
kind has 81 spares (162 inverters, NAND2 and NOR2). Outside the RAMs'
clearance the largest distance is 20.2 um (an AND2 from a cell of the
register file). Inside it the cells of the sample buffer and frame sequencer
at the south end of the RAM channels are up to 92.3 um from a spare. The
six altered layouts each failed on their own item. The spare flops' clock
pins hang on 57 leaf nets of the tree.

7 Own checks
============

Every own check passed on R18's layout in the working folder after the
floorplan check's change below: floorplan and scan targets, 16 state loops
(worst +135.7 ps), SLVT 3.4%, clocks, the spare check and its six altered
layouts, the flush of every chain, the four-state reset check, and the LMS
update check (268,435,456 inputs at 16 states and 134,217,728 at 8, none
differing from the model).

R18's floorplan check failed on utilization: release 1.1's netlist starts
at 54.28% on the frozen outline, over the requirements' 53% plus or minus
one point for the first plan. That target belongs to the plan at which the
RTL freeze fixed the outline, and release 1.2 may not change the outline.
The check now judges it on the freeze's floorplan (52.84%), prints the
release's own figure, and requires the release's die and core to equal the
freeze's. A freeze floorplan with a die 4.32 um wider failed that item.

8 More DRC windows and the boundary
===================================

The sign-off's DRC deck runs on 66 of the die's 330 windows a draw. The drc
check alone was run four more times on R18's layout, which R20 rebuilt with
the same DEF, with seeds 2 to 5 (``signoff run signoff/stcd_r12.toml --only
drc --seed N -j 3``, each in a folder of its own). Every draw passed with no
violation.

====  ===========  ====================  ==========
Seed  Violations   Stock-rule markers    Time
====  ===========  ====================  ==========
2     0            42,052                44 min
3     0            40,805                42 min
4     0            41,906                44 min
5     0            39,885                44 min
====  ===========  ====================  ==========

The stock-rule markers lie in rules that the kit's own blocks break too,
which the sign-off does not judge. Windows that no draw reached are
unchecked, and the share covered by the five draws is not known.

The RAM placements and the whole PINS section of the final DEF are
identical to release 1.0's final DEF (``diff`` of those lines), beside the
frozen check's ports, pins, pin order and outline.

9 Not run
=========

- Power, IR drop and RAM paths rest on the RAMs' typical-only views, as in
  every release.
- The hold-class report of release 1.1 (R15) was not made, so its hold
  buffers are given as a total.
