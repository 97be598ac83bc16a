.. ==========================================================================
.. r25_release14.rst : R25 to R28, power and hold recovery (release 1.4)
.. ==========================================================================

=================================================================
R25 to R28: power and hold recovery of release 1.2 (release 1.4)
=================================================================

1 Runs
======

Release 1.4 is a base-layer respin of release 1.2 (R20): the same RTL,
netlist, placement, spare cells, scan chains, RAM places, die, pins and
abstract, with a new clock tree, repair and routing. Release 1.2 and the
950 MHz grade stay as released and build as before.

====  =============  ==================================================  ==========
Run   Commit         Result                                              Time
====  =============  ==================================================  ==========
R25   c3e1e49 and    reports on R20's final layout (no new layout), and  --
      work tree      fourteen trials of settings from release 1.2's
                     spare stage, judged at the tree and global route
                     stages (section 4)
R26   work tree      first full layout of the chosen settings, ECO       8 min
      before         hold margin 5 ps: hold at FF +4.2 ps after the
      d8922c7        finish stage, under the goal; 799 hold buffers
R27   d8922c7, in    sign-off FAIL on ``record`` alone (run without      60 min
      place          ``--record``), goals OPEN on ``power_mw`` (63.17
                     mW, listed); 28 checks passed; every own check
                     passed
R28   d8922c7,       **SIGNOFF OPEN**, 28 checks passed, goals open on   74 min
      clean clone    ``power_mw`` alone (listed in the pending list),
                     ``record`` not applicable (17 figures written);
                     R27's layout by MD5; every own check passed
====  =============  ==================================================  ==========

R25's trials ran the flow's stage script with each trial's settings in a
scratch folder, each from release 1.2's spare stage database. R26 ran
``make r14-finish THREADS=8`` and R27 ``make r14`` and ``make r14-signoff
SIGNOFF_ARGS="-j 8" THREADS=8`` in the working build folder, R28 ``make r14-signoff SIGNOFF_ARGS="--record -j 8"
THREADS=8`` from a clean clone with an empty build folder, at the same
time as R27's own checks and the landing checks. R28 rebuilt release 1.0's
final layout with R09's DEF by MD5 (``b4ec3c4b...``, the frozen check's
start), release 1.2's spare stage with the same DEF as the working folder's
(``d12c5ab7...``), and release 1.4's final layout with R27's DEF by MD5
(``dcd85b61...``), so every layout figure below holds for both. After
it, in the same clone, ``make eco1-finish``, ``make r12-finish`` and ``make
g950-finish`` rebuilt releases 1.1, 1.2 and 1.3 with the DEFs of R15
(``ff8ecc11...``), R20 (``271f8213...``) and R23 (``1a3c1dbd...``).

2 Reports on release 1.2's final layout
========================================

Power comes from the sign-off's own files of R20: its per-instance power
table at the workload and the activity it was computed with
(``scripts/power_groups.py --run build/signoff-runs/r12``). Hold paths come
from ``scripts/hold_paths.tcl`` on R20's final database (``make
r12-reports``): every hold buffer taken out, wires estimated from
placement, hold at FF in each mode. The clock spread comes from the
sign-off's timing files of R20.

2.1 Power by group and by unit
------------------------------

R20's 64.02 mW at the workload hold 51.37 mW in the RAMs (their Liberty
power plus the limits' assumption) and 12.65 mW outside them. The
sign-off's groups are clock 3.17 mW (tree buffers and clock gates),
sequential 4.74 mW (registers) and combinational 4.74 mW (the rest); its
leakage of 1.136 mW holds 1.031 mW of the RAMs.

.. code-block:: text

   group              cells  internal switching  leakage  total mW
   register           11012     4.123     0.587    0.035     4.745
   logic              47433     1.591     2.094    0.055     3.741
   clock tree          1163     1.363     1.656    0.004     3.023
   repair buffer       2858     0.098     0.685    0.005     0.787
   hold buffer         1956     0.127     0.027    0.002     0.156
   clock gate           212     0.105     0.038    0.001     0.144
   port buffer          134     0.013     0.045    0.000     0.058
   spare               1458     0.000     0.000    0.002     0.002
   scan_en tree         359     0.000     0.000    0.001     0.001

   Clock tree by level and cell
     leaf   BUFx12f        57    0.551 mW
     leaf   BUFx4         381    0.562 mW
     leaf   BUFx8         488    1.061 mW
     other  BUFx12f        27    0.243 mW
     other  BUFx16f         1    0.022 mW
     other  BUFx4           2    0.008 mW
     other  BUFx8          21    0.181 mW
     root   BUFx16f       186    0.395 mW

The clock network splits into tree buffers (3.02 mW), clock gates
(0.14 mW) and the registers' clock pins, which the table does not give
apart: it has one figure an instance. A least-squares fit of each x1 scan
flip-flop's power to its clock and output toggle rates gives 0.597 fJ a
clock transition, 2.344 fJ an output transition and 12 nW standing, so
clock transitions make about 2.82 mW of those registers' 4.24 mW (an
estimate by fit, not a per-pin figure). The tree's 186 roots are one
BUFx16f under each clock gate's output; its 968 leaves drive 11 clock
pins each on average, bounded by the tree builder's slew aim at the
registers (32.6 ps), not by the cluster size of 24.

Registers by unit (count, power, mean clock rate in G transitions/s,
output changes per clock edge):

.. code-block:: text

   u_state_array.u_branch_metrics         3290    2.389  0.769  0.141
   u_state_array.u_acs                    1744    1.262  0.778  0.108
   u_sample_buffer                        1494    0.274  0.187  0.145
   u_state_array.u_best_state              337    0.218  0.769  0.084
   u_survivor_memory                       905    0.186  0.218  0.095
   u_state_array                           207    0.114  0.733  0.001
   spares                                   81    0.087  1.701  0.000
   u_frame_sequencer                       277    0.085  0.392  0.066
   u_pilot_estimator                       846    0.068  0.116  0.017
   (seven more units, 0.06 mW together)

10,537 of the 11,011 flip-flops already sit behind the RTL's 212 clock
gates; the state array's are open whenever the detector steps, about
45 % of the workload. 284 register groups change their output at under
5 % of their clock edges, with about 1.11 mW of clock-pin power by the
fit; the largest are the ACS's ``gains_q`` (640 flip-flops, 0.29 mW), the
branch metrics' ``tb_i_q``, ``tb_q_q``, ``ga_i_q`` and ``ga_q_q`` (776,
0.36 mW) and the best-state ``group_gains_q`` (160, 0.07 mW). These are the
survivors' channel gains and their products, loaded at every step with a
value that seldom differs: no enable of the RTL marks the steps where it
does, so only a data-driven gate (a compare of each register with its
next value) could stop their clocks. Ungated registers that never change
in the workload are few: ``update_level_q`` (48, 0.05 mW), ``tau_delay_q``
and the ACS's ``first_q``.

Logic outside the registers and the tree is the ACS (1.63 mW) and the
branch metrics (1.62 mW); every other unit takes under 0.12 mW.

2.2 Hold buffers by class and the paths that called for them
-------------------------------------------------------------

R20's 1,956 hold buffers by the class of the endpoint they reach (``make
r12-hold-classes``), 1,098 added at the tree stage and 858 at global route:

.. code-block:: text

   Class of the endpoint reached           cts   groute    total
   data u_state_array.u_acs                231      276      507
   scan shift                              241       74      315
   data u_sample_buffer                    129      107      236
   data u_ring_link                        175       47      222
   data u_state_array                      107       92      199
   data u_state_array.u_branch_metrics      22      118      140
   output port                              67       55      122
   data u_pilot_estimator                   24       31       55
   (fourteen more classes)                  302       58      160

Without them, on placement wires at FF (``hold_paths``), the worst path of
each large class and why it is short (arrivals with the 5 % derates, skew
net of the reconvergence credit):

.. code-block:: text

   class                         buffers ends  slack  launch capture  skew  data
   data u_state_array.u_acs          508  333   -4.8   153.7   183.4  29.7  37.9
   scan shift                        316  292  -15.5   154.1   185.6  31.5  29.6
   data u_sample_buffer              294  316  -24.1    port   192.5     -  20.4
   data u_ring_link (shift)          222   21  -91.6    73.4   188.2 114.9  36.1
   data u_state_array                200  114   -0.7   150.2   175.1  24.9  37.5
   data u_state_array.u_branch_m.    144  125   +7.0   156.7   174.4  17.7  38.6
   output port (shift)               122   35  -71.9    73.3   188.4 115.0  51.1

- ACS: ``a_residual[0][3]`` in the branch metrics into ``stored_q[3]`` of
  state 0 through one OAI21 (37.9 ps from the launch clock). The two
  registers' clocks part at the tree's first level (``clkbuf_1_0_0_clk``)
  and reach two clock gates on different second-level branches: the
  capture clock arrives 37.3 ps after the launch clock, of which the
  reconvergence credit takes back 7.6 ps; 8 ps of uncertainty and 5.1 ps
  of hold time then outweigh the data path. The ACS leaf ahead of the
  capture register took 32.0 ps.
- Scan shift: ``step_count[2]`` into the first bit of a pointer-exchange
  slot, a direct hop of 29.6 ps under two clock gates 38 ps apart at
  their leaves.
- Sample buffer: ``smp_data[1]`` into ``in_data_q[1]``: the port's minimum
  delay of 0 counts from a reference register at 160.7 ps, and the
  sample register's clock comes 31.8 ps later through three leaf levels
  at the die's edge; the port's path is 20 ps.
- Ring link and output ports in the shift mode: the tester drives one
  clock into both clock ports, and the ring clock's tree (113 registers)
  reached its registers at 73 ps at FF, the core tree at 165 to 188 ps.
  Every shift path from a ring register into a core register, and every
  ring output against the shift clock's mean arrival, had 115 ps to fill.
- State array and branch metrics: the same skew between clock-gate
  branches as in the ACS, 18 to 25 ps.

858 of the 1,956 came at global route, where the stage's hold repair had
found few endpoints under its margin: the router's repair also pads
endpoints that meet the margin (section 3.3).

2.3 The sign-off's clock skew figure
------------------------------------

R20's ``clock_skew_ns`` of 162.9 ps is the spread of clock arrivals over
every register in the shift mode at SS: from ``u_ring_station.send_index_q[1]``
at 129.4 ps (the ring tree) to ``u_state_array.update_level_q[38]`` at
292.3 ps (the core tree). In the functional mode the core clock's
registers spread over 41.4 ps at SS (250.9 to 292.3 ps) and 25.7 ps at FF,
and the ring clock's over 4.1 ps; the own clock check reads the
functional mode. Timed paths cross the 162.9 ps only in the shift mode,
where the two trees are one clock: the ring-to-core paths of the ring
link (the crossing's captures and synchronisers' first stages) and the
ring outputs, which is where the 222 and most of the 122 buffers stood.
In the functional mode the two clocks are asynchronous, with hold cut
both ways and setup bounded by a max delay without clock latency, so no
timed path crosses between the trees.

3 Changes and their causes
==========================

3.1 The two trees balanced in the shift mode
--------------------------------------------

After the tree builder, ``flow/r14_steps.tcl`` puts a chain of BUFx2 cells
at the ring clock's root, one at a time, until the ring tree's mean
arrival at SS lies within half a buffer of the core tree's: 11 cells took
it from 107.6 ps to 311.2 ps against the core tree's 318.9 ps in T2 to
T12a, and 12 cells from 107.6 ps to 329.8 ps against 321.9 ps in the
release's layout (T12c's tree and later). Its functional timing does not change (asynchronous clocks, port
budgets from each clock's own mean arrival).

3.2 Clock tree cells and clusters
---------------------------------

``flow/r14_settings.tcl``: BUFx8 at each root in place of BUFx16f, no
BUFx12f, leaf clusters of up to 32 pins over 30 um (release 1.2: 24 pins,
20 um). Judged at the tree stage with ``scripts/power_estimate.tcl``
(section 4).

3.3 Hold repair kept to endpoints under the margin
--------------------------------------------------

The router's hold repair pads endpoints that already meet the margin,
for coupling and variation that sign-off does not time. In trial T9 the
global route stage's hold repair found 7 endpoints under a margin of 3 ps
and added 1,170 buffers, ending at +7.6 ps. Release 1.4's tree and global route
stages repair only the endpoints under the margin (the router's option,
set in ``tools/r14_hooks.tcl``, added by ``flow/r14_steps.tcl``), as
release 1.0 did in its ECO stage.

3.4 Hold cells, flip-flop sizes, margins
----------------------------------------

- The kit's hold cells HB1xp67 to HB4xp67 are freed from the ``*xp*``
  pattern that barred them with the weak gates.
- SDFHx2, x3 and x4 are barred from repair: R20's repair had sized 522
  flip-flops up, which took 0.50 mW against about 0.22 mW at x1; in the
  trials barring them took 0.06 mW off (T13 to T14), with setup at global
  route +74.3 ps against +69.5 ps.
- Setup margin 40 ps (release 1.2: 70 ps): +105.2 ps at sign-off was five
  times the +20 ps that release 1.4 needs.
- Hold margin 10 ps at the tree and global route stages, and 10 ps in the
  ECO stage on the routed layout's extraction (R26: with release 1.2's
  ECO margin of 5 ps, hold fell from +10.0 ps at global route to +3.6 ps
  after detailed routing and +4.2 ps after the finish stage).

3.5 Tried and not kept
----------------------

- Power recovery on T10's global route (all spare setup slack given to
  power): -0.03 mW, setup -40 ps.
- Spending setup slack on area and power in setup repair: +0.10 mW.
- A leaf slew aim of 45 ps (T8): 1,149 leaves where 968 stood, tree power
  -0.04 mW.
- SLVT clock buffers (T6): latency 271 to 296 ps against 286 to 321 ps,
  for SLVT in the tree; not pursued.
- BUFx4 at each root (T12a, T12e): latency 318 to 351 ps and 387 to
  413 ps at SS; BUFx4 alone in the tree (T12b): 1,530 leaves, 378 to
  409 ps.
- Leaf clusters of 40 pins over 40 um (T12d): tree 2.44 mW against
  2.46 mW, 80 more hold buffers at the tree stage.
- No hold repair at the tree stage (T3): 1,713 buffers, and with a margin
  of 6 ps at global route (T4) 1,756.
- No RTL change: the quiet registers of section 2.1 have no enable to
  gate them by; a data-driven gate on each survivor's gains would need a
  compare of every such register with its next value, an equivalence
  proof and a review, which this release did not attempt.

4 Trials
========

Every trial starts from release 1.2's spare stage database (R20's
placement and spares) and runs the release's tree stage, and where a
global route column has a figure its global route stage, with the
settings given over release 1.2's. Power is ``scripts/power_estimate.tcl``
at TT under R20's activity, outside the RAMs, at the last stage run (on
R20's final layout with its own parasitics it reads 12.81 mW where the
sign-off reads 12.65 mW; R20's tree stage reads 12.78 mW). Hold buffers
are counted after the tree stage and after global route; setup at SS and
hold at FF are the stage's own figures at the end of the last stage run.

.. code-block:: text

   trial  settings over release 1.2's                 hold buffers   last   setup  hold   power  tree
                                                      tree   groute  stage  ps     FF ps  mW     mW
   R20    release 1.2                                 1098   1956    groute +97.6  +12.0  12.78  3.13 (tree stage)
   T1     ring tree balanced                           949   1874    groute +89.2  +12.0  12.87  3.13
   T2     T1, BUFx8 roots, no BUFx12f, margins 40/10   738   1772    groute +71.5  +10.0  12.42  2.69
   T3     T2, no hold repair at the tree stage          38   1713    groute +76.4  +10.1  12.40  2.69
   T4     T3, hold margin 6 ps at global route          38   1756    groute +76.4   +7.1    --    --
   T5     T3, hold cells freed                          25   1624    groute +59.2  +10.1    --    --
   T6     T5, SLVT tree buffers                         --     --    tree    latency 271-296 ps (T5: 286-321)
   T7     T1, hold cells freed, margins 40/10          632   1731    groute +68.4  +10.0  12.70  3.12
   T8     T7, leaf slew aim 45 ps                      957     --    tree   +40.0  +10.0  12.69  3.09
   T9     T7, hold margin 3 ps                         561   1737    groute +50.2   +7.6    --    --
   T10    T7, repair only under the margin             565    751    groute +56.8  +10.0  12.66  3.12
   T11    T10, power recovery at global route           --    751    groute +14.8  +10.1  12.63  3.12
   T12a   T7, BUFx4 roots                              579     --    tree   +63.7  +10.0  12.24  2.68
   T12b   T7, BUFx4 alone in the tree                   --     --    tree    1,530 leaves, latency 378-409 ps
   T12c   T7, BUFx8 roots, no BUFx12f, 32 pins/30 um   757     --    tree   +60.6  +10.1  12.02  2.46
   T12d   T14, 40 pins over 40 um                      756     --    tree   +77.1  +10.0  12.00  2.44
   T12e   T14, BUFx4 roots                              --     --    tree    latency 387-413 ps
   T13    T10 with T12c's tree                         652    789    groute +69.5  +10.0  12.10  2.46
   T14    T13, SDFHx2 to x4 barred (chosen)            656    798    groute +74.3  +10.0  12.04  2.46

T12a to T12c ran on T7's settings, before T10's hold repair option, which
changes only the repair after the tree; T12c's tree is T13's and T14's.
T11 ran the power recovery in a session of its own on T10's global route
database, without a new global route.

5 Release 1.4 against release 1.2
=================================

Sign-off figures of R27 (R28 rebuilt the same DEF from a clean clone and
recorded them in ``runs/signoff.csv`` as rows ``stcd_r14``), against R20:

.. code-block:: text

   figure                           R20 (release 1.2)   R27/R28 (release 1.4)   goal
   power at the workload            64.02 mW            63.17 mW                at most 62.75 (open)
     outside the RAMs               12.66 mW            11.81 mW
     clock (tree, clock gates)       3.17 mW             2.48 mW
     sequential (registers)          4.74 mW             4.69 mW
     combinational                   4.74 mW             4.63 mW
     RAMs (Liberty and assumed)     51.37 mW            51.37 mW
     leakage                         1.136 mW            1.125 mW
   cell area                        9,990.6 um2         9,813.6 um2             at most 9,990.6
   setup at SS                      +105.2 ps           +101.3 ps               own check +20 (+88.0)
   hold at FF (func, shift)         +11.4, +11.4 ps     +9.5, +9.4 ps           at least +4.4
   clock skew figure                162.9 ps            51.2 ps
   clock slew at registers (TT)     23.2 ps             28.7 ps
   static IR drop VDD / VSS         1.70 / 0.69 %       1.70 / 0.69 %
   utilization                      60.3 %              59.7 %
   signal wire                      445,988 um          444,410 um
   DRC, router markers              0, 0                0, 0
   lines, branches covered          99.8, 99.7 %        99.8, 99.7 %
   mutants                          29/30, 17/20        29/30, 17/20

Own checks on R27's layout (R28: the same lines):

.. code-block:: text

   hold_budget: PASS, 840 hold buffers, at most 1000
   setup_margin: PASS, worst setup slack 88.0 ps under stcd_func, at least 20 ps
   setup_margin: PASS, worst setup slack 4392.4 ps under stcd_shift, at least 20 ps
   ram_places: PASS, 8 RAMs where build/final/stcd.def has them
   vt_mix: PASS, SLVT is 2.2% of cells (at most 28%)
   loop_slack: PASS, 16 state loops (worst state 1, +123.3 ps; R20 +135.7 ps)
   clock_report: clk all 10898 pins, 261.4 to 314.4 ps, skew 53.0 ps (R20 40.9 ps);
                 ring_clk 113 pins, 299.3 to 314.9 ps (R20 129.3 to 133.5 ps)
   spare check: PASS, 81 groups, 1539 cells, none moved, resized or removed;
                every logic cell within 92.34 um of a spare, 19.95 um outside the
                RAMs' clearance; six altered layouts each fail
   scan flush of every chain, four-state reset, LMS update (16 and 8 states): PASS
   bad inputs: release 1.2's hold report fails the budget (1,956); the layout at
   1.052 ns fails the setup margin (-36.0 ps); a moved and a flipped RAM fail

Cells by kind (``make r14-cell-kinds``) and hold buffers by stage and class
(``make r14-hold-classes``):

.. code-block:: text

   Kind                               1.2                   1.4
   logic               61,568   9392.1 um2    61,653   9397.9 um2
   spares               1,539    183.1 um2     1,539    183.1 um2
   hold buffers         1,956    167.3 um2       840     53.3 um2
   clock tree           1,163    210.2 um2     1,092    141.4 um2
   scan_en tree           359     38.0 um2       359     38.0 um2
   placed, no taps     66,585   9990.6 um2    65,483   9813.6 um2

   Class of the endpoint reached           cts   groute      eco    total
   data u_state_array.u_acs                201       46       24      271
   scan shift                              114       24        6      144
   data u_sample_buffer                     81       27        1      109
   data u_state_array                       79       15        0       94
   data u_pilot_estimator                   69        1        0       70
   data u_state_array.u_branch_metrics      19       15        0       34
   data u_ring_link                         21        1        0       22
   logic top                                16        5        0       21
   data u_ring_station                      19        1        1       21
   (nine more classes, shares rounded)      36        7       10       53
   total                                   656      142       42      840

The ring link's class fell from 222 to 22 and the output ports' from 122
to none. The ring station's grew from 8 to 21: its inputs' hold counts
from the ring tree's mean arrival, which now lies 300 ps deep, where the
5 % derates part the port's reference and the capture register by about
10 % of it. The pilot estimator's grew from 55 to 70.

Worst setup path at SS (sign-off, func): the LMS update,
``u_state_array.u_acs.g_state[3].decision_q[0]`` (clock 324.9 ps) through
the pending-update adders into ``g_state[9].pending_q[12]`` (clock
277.7 ps after the edge), arrival 1,311.9 ps against 1,413.2 ps required:
+101.3 ps. Worst hold at FF (shift): ``ring_in_valid`` into
``u_ring_station.stage_valid_q``, launched at the shift clock's reference
register (152.5 ps) through the port buffer, one HB1xp67 and an AND5 to
198.6 ps, against the ring register's clock at 175.2 ps after the twelve
balance buffers, 8 ps of uncertainty and 6.0 ps of hold time: +9.4 ps.
In the functional mode the worst hold is a scan hop into the branch
metrics (+9.5 ps).

The layout picture (``doc/layout_r14.png``) shows the same floorplan as
release 1.2: the four sample RAMs along the south edge of the west half,
the four survivor RAMs on the east, the output FIFO in the south-east
corner and the state array's dense routing in the middle. Nothing in it
differs from release 1.2's picture at this scale; the tree and repair
changes are in the cells, not the floorplan.

5.1 Hand-off
------------

``make handoff RELEASE=1.4`` in R28's clone wrote the GDS, abstract,
Liberty views, netlist, SPEF, plain SDC of both modes, pin order and
spare map (1,539 spares), and stopped at the SDC check of the functional
mode: setup at SS reads +93.73 ps in the plain timer against +88.02 ps in
the layout's own report, 5.71 ps apart where the check allows 5 ps. The
layout's worst path (through ``_22473_``, ``_24351_``, the OA332x1
``_24456_`` and the full adders ``_27361_``, ``_27362_``, ``_33174_``)
times 25.5 ps faster in the plain session on the same SPEF, the
difference coming from the OA332x1 (59.92 against 54.88 ps) and the three
adders behind it (5.6, 8.1 and 5.6 ps). With the same input slew
(28.5 ps) and load (1.97 fF) at the OA332x1, the layout's timer gives it
59.70 ps and the plain one 54.66 ps, so the two take different delays
from the same cell's tables; the plain timer's worst path is
the sign-off's (through ``_22465_``), at +93.73 ps against the sign-off's
+101.3 ps on its own extraction. The other three checks, run by hand with
the target's command lines, pass: functional hold at FF 10.14 against
10.15 ps, shift setup at SS 4,392.26 against 4,392.38 ps, shift hold at
FF 10.14 against 7.71 ps. The tolerance (R06: 4.3 ps on one arc) was not
changed; the manifest is not written.

6 Open
======

- ``make handoff RELEASE=1.4`` stops at its functional setup check, 0.71 ps
  over the 5 ps tolerance between the two timers (section 5.1). Which
  timer is nearer the sign-off's on the OA332x1's net was not traced.

- Power at the workload, 63.17 mW against the goal of 62.75 mW, stays
  open (``signoff/pending``). The attempts and what limits them are in
  sections 2.1, 3 and 4; the lever left is a data-driven clock gate on the
  survivors' gains and their products (section 2.1), an RTL change that
  this release did not make.
- Hold at FF is +9.4 ps, under release 1.2's +11.4 ps that the job aims
  at; an ECO margin of 12 ps would have taken 329 buffers more.
- The core tree's skew by the own check rose from 40.9 to 53.0 ps with
  the larger leaf clusters.
- The ring clock's latency grew by about 170 ps at SS, which changes the
  ring ports' timing at the pins (integration notes, section 6.4). The
  ring tree is balanced to the core tree at SS; at FF it arrives 5.6 ps
  after it on the mean.
- No trial changed the placement, and no RTL change was made, so the
  input ports' hold class (109 buffers on the sample bus) and the scan
  hops between clock-gate branches (144) remain as in release 1.2 in
  kind; scan reordering after the tree was not tried.
- The power estimate of the trials is the project's own
  (``scripts/power_estimate.tcl``) and read 1.2 % over the sign-off on
  R20's layout; only R27's and R28's figures are the sign-off's.
- Carried over from release 1.2: no spare in the RAM channels, spare
  flip-flops clocked without a gate, DRC windows that no draw reached,
  DR-17, the seed delay readback, and the estimates of power, IR drop and
  RAM paths (release notes, section 8).
