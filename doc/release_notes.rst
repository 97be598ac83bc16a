.. ==========================================================================
.. release_notes.rst : STCD releases, their runs and figures
.. ==========================================================================

=======================
STCD release notes
=======================

The STCD is a flat hard macro on ASAP7 that detects space-time-coded SOQPSK
for four receiver channels, one trellis step per cycle. Release 1.0 fixed
its die, core, pins, pin order and RAM places, and every later release is
laid out under that boundary, so the ports, pins and outline that the
integrator sees do not change.
Releases 1.0, 1.1, 1.2, 1.4, 1.5, 1.7 and 1.9 run at 850 MHz and decode
425 Mb/s. Releases 1.3, 1.6, 1.8 and 1.10 are the 950 MHz grade, which
decodes 475 Mb/s. Every
figure below names the run that measured it, and the runs are recorded in
``runs/``.

1 Release 1.0
=============

Release 1.0 is commit c4b42bb. One ``make signoff`` from a clean checkout
of it rebuilt the block to GDS and gave **SIGNOFF PASS** in both modes at
the slow, typical and fast corners, and every own check passed (run R09).
The same command on a clean checkout of the later commit ecb260b, which
carries release 1.1's make files, rebuilt the same layout and passed again
with R09's figures (run R16).
``make handoff`` then built the hand-off set from the same layout. Flat
timing across a hierarchy does not apply, because the block is one level.

The targets are listed below against the measured results of R09. The
sign-off command's figures are in ``runs/signoff.csv`` and the runs in
``runs/runs.rst``.

==========================  ===================  ===================  ===========================
Target                      Limit                Measured             Source
==========================  ===================  ===================  ===========================
Setup at SS, 5% OCV         1.176 ns             +86.7 ps             sign-off
Hold at SS and FF           0                    +10.2 ps (FF)        sign-off
Worst ACS state loop        positive per state   +100.9 ps (state 3)  ``check-loops``
Trellis steps per cycle     at least 1.0         1.0004               ``workload`` run
Capacity                    at least 425 Mb/s    425.34 Mb/s          ``workload`` run
Static IR drop VDD / VSS    3% each              1.70% / 0.69%        sign-off (estimate)
Power at the workload       none                 63.9 mW              sign-off (estimate)
SLVT share                  at most 28%          2.4%                 ``check-vt``
Clock skew, all registers   none                 37.8 ps              ``check-clocks``
Cells                       about 50,000         55,053               synthesis
Die area                    at most 29,915 um2   29,914 um2           sign-off
Utilization (first plan)    53%                  52.8%                ``check-floorplan``
DRC and router violations   none                 0 and 0              sign-off
Lines and branches covered  90%                  99.8% and 99.7%      sign-off
Mutants caught              26 of 30, 14 of 20   29 of 30, 17 of 20   sign-off
==========================  ===================  ===================  ===========================

2 Release 1.1
=============

Release 1.1's RTL and model decode every noiseless frame of the study and
of the testbench exactly as sent, on channels whose two gains lie 60 to 120
degrees apart (specification, section 2.3). Release 1.0's
LMS update rang at step size 6, because the gains are four steps old, and
was biased at 7 by its arithmetic shift, so about 0.03% of noiseless frames
lost bits (model study R10). Release 1.1 limits the update's levels to 16 in
size and shifts the size of its product, which truncates towards zero. The
B levels are registered a cycle ahead. Nothing else changes: ports,
registers, readback, the pilot estimate and the pin order are those of
release 1.0. The specification gives the change in section 11.

It is made as an ECO: release 1.0's RTL, testbench and scripts stay frozen,
the change is the patch ``eco/stcd_eco1.patch``, and ``make eco1`` brings it
into release 1.0's routed layout as make rebuilds it (at release 1.1's
commit; from release 1.7 on its rules are outside the build). ``make eco1-signoff``
then runs the sign-off command on ``signoff/stcd_eco1.toml`` and the own
checks on the ECO's layout.

Release 1.1 is commit d7c2a81. One ``make eco1-signoff`` from a clean
checkout of it rebuilt release 1.0 exactly as R09 had, applied the ECO, and
gave **SIGNOFF PASS** on the ECO's configuration, with the frozen check
passing, and every own check passed on the ECO's layout and patched RTL
(run R15). The run before it (R14, commit 8e75c87) failed only the
gate-level runs of the patched synthesized netlist, because the simulator
of that check left gates behind the ring input ports at their old value
after the bench wrote them from its class. The patched testbench now drives
those ports through copies of its top (R14 and R15 record). ``make handoff
RELEASE=1.1`` then built the hand-off set from R15's layout. R17 repeated
the whole target from a clean clone of 7f9ad43 on a machine with no earlier
results, with the same verdict and figures, in 55 minutes. The following
table compares release 1.1 with release 1.0.

===============================  ===================  ===================  ======================
Figure                           Release 1.0          Release 1.1          Source
===============================  ===================  ===================  ======================
Noiseless frames with wrong      43 of 140,000        none of 280,000      model study (R10)
bits, step sizes 6 and 7
Same, step sizes 8 to 10         one in 9 or more     none of 63,000       model study (R10)
Bit error rate at noise 10       0.227                0.095                model study (R10)
Exact run, 240 frames            30 wrong             none                 ``exact``
Exact run, 4,096 frames          2 wrong              none                 ``make exact-long``
Cells (synthesis)                55,053               59,340               synthesis
Cells added, removed, moved      --                   11,512, 7,066, 74    sign-off, R15
Nets routed again                --                   41,460               sign-off, R15
Setup at SS, hold at FF          +86.7 / +10.2 ps     +16.1 / +4.4 ps      sign-off, R09 and R15
Worst ACS state loop             +100.9 ps            +37.8 ps             ``check-loops``
Power at the workload            63.9 mW              64.1 mW              sign-off (estimate)
Static IR drop VDD / VSS         1.70% / 0.69%        1.70% / 0.69%        sign-off (estimate)
SLVT share                       2.4%                 3.9%                 ``check-vt``
DRC and router violations        0 and 0              0 and 0              sign-off
Lines and branches covered       99.8% and 99.7%      99.8% and 99.7%      sign-off
Mutants caught                   29 of 30, 17 of 20   29 of 30, 17 of 20   sign-off
Sign-off                         PASS (R09)           PASS (R15)           sign-off
===============================  ===================  ===================  ======================

3 Release 1.2
=============

Release 1.2 carries release 1.1's function on a new base layer with spare
cells, so that a later fix can be made in the metal layers alone. Its RTL,
model and testbench are release 1.1's: the patch applied to a copy of the
sources and synthesized with the frozen settings. Release 1.1's netlist is
laid out afresh under release 1.0's die, core, pins, pin order and RAM
places, so the integrator's abstract does not change. A spare stage between
placement and the clock tree puts 81 groups of 18 spares and a tie cell on
a 20 um grid, twice as dense over the state array and none in a RAM
channel (integration notes, section 7). The release's own settings raise
the repair margins to 70 ps for setup and 12 ps for hold
(``flow/r12_settings.tcl``). The targets carry "r12" for release 1.2 in
their names; run R12 is an older run of ECO 1.

``make r12-signoff`` rebuilds release 1.0's layout, the frozen check's
start, and release 1.2, runs the sign-off command on
``signoff/stcd_r12.toml`` and every own check on the new layout, the spare
check among them. Release 1.2 is commit f429587. One ``make r12-signoff``
from a clean checkout of it, with an empty ``build/``, gave **SIGNOFF PASS**
on release 1.2's configuration, 29 checks with the frozen check among them,
and every own check passed on the new layout (run R20, 74 minutes).
``make handoff RELEASE=1.2`` then built the hand-off set from the same
layout, and its SDC check passed. The following table compares the three
releases (run record R18 to R20).

===============================  ==================  ==================  ==================
Figure                           Release 1.0 (R09)   Release 1.1 (R15)   Release 1.2 (R20)
===============================  ==================  ==================  ==================
Setup at SS                      +86.7 ps            +16.1 ps            +105.2 ps
Hold at FF                       +10.2 ps            +4.4 ps             +11.4 ps
Worst ACS state loop             +100.9 ps           +37.8 ps            +135.7 ps
Power at the workload            63.9 mW             64.1 mW             64.0 mW
Static IR drop VDD / VSS         1.70% / 0.69%       1.70% / 0.69%       1.70% / 0.69%
Placed cells                     61,130              65,576              66,585
Spare cells                      none                none                1,539
Hold buffers                     1,996               2,015               1,956
SLVT share                       2.4%                3.9%                3.4%
DRC and router violations        0 and 0             0 and 0             0 and 0
Lines and branches covered       99.8% and 99.7%     99.8% and 99.7%     99.8% and 99.7%
Mutants caught                   29/30, 17/20        29/30, 17/20        29/30, 17/20
===============================  ==================  ==================  ==================

The spare check measured on the final layout 81 spares of each kind (162
inverters, NAND2 and NOR2), every input tied, no spare in a chain and none
moved, resized or removed since its stage. Every logic cell outside the
RAMs' 8 um clearance lies within 20.2 um of a spare of each kind (bound
24 um), and every logic cell within 92.3 um (bound 100 um), the farthest
being the sample buffer's and frame sequencer's cells at the south end of
the RAM channels.

4 Release 1.3, the 950 MHz grade
================================

Release 1.3 is release 1.2's design at a core clock of 1.052 ns
(950.6 MHz), a speed grade for sites whose channels need more than
425 Mb/s a block: at one trellis step per cycle and two steps per bit it
decodes 475 Mb/s. Release 1.2 stays the 850 MHz product, and both build.
The grade's limits (``signoff/stcd_g950.limits.toml``) are the 850 MHz
limits with the core period, the capacity and the RAMs' assumed power per
macro changed, the sample and bit buses keeping their absolute budgets.
Its functional constraints (``constraints/stcd_g950_func.sdc``) are the
release's with the core period alone changed, generated by ``make
g950-sdc`` and compared with a fresh copy in every landing.

Timed at the grade's constraints, release 1.2's layout failed 41 endpoints
(worst -23.1 ps): the pilot estimator's two ripple adders and the LMS
update, with every state loop positive (run R21). The grade needed no RTL
change and has no patch of its own: its sources are release 1.1's patched
copy file by file (``make g950-rtl-same``), and its design description
applies release 1.1's bench list in full, so its sign-off runs the
240-frame ``exact`` run too. Synthesis at 1.052 ns rebuilt both adders
(``full_q[36]`` now has +119.3 ps), and release 1.2's stages, spare stage
and repair margins closed the first layout, judged at global route
(+78.9 ps, no overflow) before detailed routing. Die, core, pins, pin
order and RAM places are release 1.0's, and the grade's abstract is byte
for byte release 1.2's.

``make g950-signoff`` rebuilds release 1.0's layout, the frozen check's
start, and the grade, runs the sign-off command on
``signoff/stcd_g950.toml`` and every own check on the grade's layout.
Release 1.3 is commit 428a641. One ``make g950-signoff`` from a clean
checkout of it, with an empty ``build/``, gave **SIGNOFF PASS** on the
grade's configuration, 29 checks with the frozen check among them, and
every own check passed on the grade's layout, the state-loop check at
1.052 ns among them (run R23, 84 minutes); it rebuilt release 1.0's layout
with R09's DEF. R24 repeated it from a clean checkout of 063d745, with the
same layout and figures. ``make handoff RELEASE=1.3`` then built its hand-off set
from the same build, and its SDC check passed. In the same clone ``make
eco1-finish`` and ``make r12-finish`` rebuilt releases 1.1 and 1.2 with the
DEFs of R15 and R20. The table compares the grade with release 1.2 (run
record R21 to R23).

===============================  ======================  ======================
Figure                           Release 1.2 (R20)       Release 1.3 (R22, R23)
===============================  ======================  ======================
Core clock                       1.176 ns                1.052 ns
Capacity at the workload         425.34 Mb/s             475.48 Mb/s
Setup at SS                      +105.2 ps               +92.3 ps
Hold at FF                       +11.4 ps                +10.5 ps
Worst ACS state loop             +135.7 ps               +128.6 ps
SLVT share                       3.4%                    16.2%
Power at the workload            64.0 mW                 70.9 mW
Leakage                          1.136 mW                1.217 mW
Static IR drop VDD / VSS         1.70% / 0.69%           1.90% / 0.78%
Placed cells                     66,585                  68,003
Spare cells                      1,539                   1,463
Hold buffers                     1,956                   2,482
Utilization (sign-off)           60.3%                   60.8%
DRC and router violations        0 and 0                 0 and 0
Lines and branches covered       99.8% and 99.7%         99.8% and 99.7%
Mutants caught                   29/30, 17/20            29/30, 17/20
===============================  ======================  ======================

The grade's worst setup path, the LMS update into ``pending_q``, would close
at 0.960 ns (1,042 MHz) by the sign-off's timing. Its hold at FF meets the
goal of +4.4 ps and lies 0.9 ps under release 1.2's +11.4 ps.

5 Release 1.4, power and hold recovery
=======================================

Release 1.4 is a base-layer respin of release 1.2: the same RTL, netlist,
placement, spare cells, scan chains, RAM places, die, pins and abstract,
with a new clock tree, repair and routing. It finds where release 1.2's
layout spent power and buffers and changes each at its cause (run record
R25 to R28):

- In the shift mode the tester drives one clock into both clock ports,
  and the ring clock's small tree reached its registers 140 ps before the
  core tree. That spread was the sign-off's clock skew figure (162.9 ps),
  and the ring link's crossings and the ring outputs took it in hold
  buffers. A chain of 12 buffers at the ring clock's root now balances
  the two trees after the tree builder (``flow/r14_steps.tcl``).
- The router's hold repair at the tree and global route stages padded
  endpoints that already met the margin; it is now kept to the endpoints
  under it (``tools/r14_hooks.tcl``), and the ECO stage repairs to 10 ps on
  the routed layout's own extraction.
- The tree had a BUFx16f at each of its 186 gated roots and 84 BUFx12f;
  BUFx8 roots, no BUFx12f and leaf clusters of 32 pins over 30 um took its
  estimated power from 3.13 to 2.46 mW at the tree stage.
- The kit's hold cells are freed, flip-flop upsizing is barred, and the
  setup margin is 40 ps (``flow/r14_settings.tcl``).

No RTL change was made: release 1.4's sources are release 1.1's patched
copy file by file (``make r14-rtl-same``), and its design description
applies release 1.1's bench list, so its sign-off runs ``exact`` too.

``make r14-signoff`` rebuilds release 1.0's layout, the frozen check's
start, release 1.2's placement and spare stage, and release 1.4, runs the
sign-off command on ``signoff/stcd_r14.toml`` and every own check on the
new layout. Release 1.4 is commit d8922c7. One ``make r14-signoff`` from a
clean checkout of it, with an empty ``build/``, gave **SIGNOFF OPEN** on
release 1.4's configuration: 28 checks passed, the frozen check among them,
and the power goal open as listed in ``signoff/pending``; every own check
passed on the new layout (run R28, 74 minutes). R27, the same target in
place without ``--record``, failed ``record`` alone with the same layout
(DEF MD5 ``dcd85b61...``) and figures. R28 rebuilt release 1.0's layout
with R09's DEF, and in its clone ``make eco1-finish``, ``make r12-finish``
and ``make g950-finish`` then rebuilt releases 1.1, 1.2 and 1.3 with the
DEFs of R15 (``ff8ecc11...``), R20 (``271f8213...``) and R23
(``1a3c1dbd...``). The table compares release 1.4 with release 1.2 (run
record R25 to R28).

===============================  ======================  ======================  ===========
Figure                           Release 1.2 (R20)       Release 1.4 (R27, R28)  Goal
===============================  ======================  ======================  ===========
Power at the workload            64.02 mW                63.17 mW                62.75 mW
Power outside the RAMs           12.66 mW                11.81 mW (-6.7%)        11.38 mW
Clock (tree and clock gates)     3.17 mW                 2.48 mW
Registers                        4.74 mW                 4.69 mW
Other logic                      4.74 mW                 4.63 mW
Leakage                          1.136 mW                1.125 mW
Cell area                        9,990.6 um2             9,813.6 um2             9,990.6 um2
Hold at FF                       +11.4 ps                +9.4 ps                 +4.4 ps
Setup at SS                      +105.2 ps               +101.3 ps               +20 ps (own)
Worst ACS state loop             +135.7 ps               +123.3 ps               positive
Hold buffers                     1,956                   840                     1,000
Clock-tree buffers               1,163                   1,092
Clock gates                      212                     212
Sign-off clock skew figure       162.9 ps                51.2 ps
Own clock check, clk             40.9 ps                 53.0 ps
SLVT share                       3.4%                    2.2%                    28%
Static IR drop VDD / VSS         1.70% / 0.69%           1.70% / 0.69%
Placed cells                     66,585                  65,483
Utilization (sign-off)           60.3%                   59.7%
Signal wire                      445,988 um              444,410 um
DRC and router violations        0 and 0                 0 and 0
Lines and branches covered       99.8% and 99.7%         99.8% and 99.7%
Mutants caught                   29/30, 17/20            29/30, 17/20
===============================  ======================  ======================  ===========

The power goal is missed by 0.42 mW and stays open (``signoff/pending``):
the three attempts of the run record (clock tree cells and clusters;
repair margins and power recovery; hold repair, hold cells and flip-flop
sizes) took 6.7% off the power outside the RAMs, and what remains is the
registers' clock pins (about 3.0 mW by a fit) and the ACS and branch-metric
datapath (3.7 mW). In release 1.2, 1.1 mW of clock-pin power sat on
registers that change at under 5% of their clock edges, the survivors'
gains and their products, with no enable in the RTL to gate them by; only
an RTL change could reach it, and release 1.4 makes none. Hold at FF meets the goal of +4.4 ps and
lies 2.0 ps under release 1.2's +11.4 ps that the job aims at: a margin of
12 ps in the ECO stage took 329 buffers more. The own clock check reads
more skew inside the core tree (53.0 ps against 40.9 ps) with the larger
leaf clusters; the sign-off's skew figure fell to 51.2 ps because the two
trees now meet in the shift mode.

``make handoff RELEASE=1.4`` on R28's layout writes every file of the set,
the spare map and the manifest (R29). Its functional setup at SS reads
+93.73 ps in the plain timer against +88.02 ps in the layout's own report.
The router's timer adds a delay on a gate's arc when other inputs of the
gate carry the same signal, and on the LMS update path that delay takes
5.0 ps at one OA332x1 and 5.6 to 8.1 ps at the three full adders behind
it. Timed again without it, the layout reads +93.58 ps. The plain timer
and the sign-off (+101.3 ps on its own extraction) have no such model.
The SDC check now takes that delay out of the layout's figure before it
compares, with its tolerance of 5 ps unchanged: functional setup 0.15 ps
apart, functional hold 0.01 ps, shift setup 0.12 ps, shift hold 2.43 ps.

6 Release 1.5, clock gates on quiet registers
=============================================

Release 1.5 keeps release 1.1's function and cycle behaviour at every port
and gates the clocks of registers that release 1.1 loads at every step
while their value often stays the same (specification, section 12; run
record R29 to R32). In release 1.4 the survivors' gains and their copies
and products in the branch metrics took 0.65 mW of clock-pin power while
each flip-flop changed at under 4% of its edges, and no enable of the RTL
marked the steps where they did:

- Each survivor's gains (40 flip-flops) take a gate of their own whose
  enable compares the winner's gains with the register after the ACS
  select. It opens on about half the steps.
- Each predecessor's gain copies and products in the branch metrics keep
  their gate, whose enable is now a registered reload flag, set when that
  survivor's gains or the tracker's delay moved, and a frame's first eight
  steps.
- The delay pipeline with the LMS levels, and the 16 first-step flags of
  the ACS, which change only around frame starts, take one gate each.

The change is ``eco/stcd_r15.patch`` on release 1.1's patched copy. It was
reviewed outside the change before the layout (design review, section 3),
which found that a four-state netlist run kept the gated registers
without reset unknown; the gains and delay gates now also open at a
frame's first steps. The best-state group gains were gated in a first
variant and dropped, because their compare after the best-state search took
105 um2 in synthesis for about 0.07 mW.

Its checks, beside the locked testbench (``make r15-test``, 16 of 16), the
LMS update check and the long exact run (4,096 frames): ``make
r15-check-gates`` counts each of the 34 gates' closed edges in two runs and
fails on a change dropped or a gate that never closes, and fails on a copy
with one gate held open; ``make r15-netlist-xcheck`` runs the testbench on
the synthesized netlist in four states (96 of 96 frames decoded, every
output known), and fails on the netlist with the delay gate tied closed;
``make r15-equivalence`` proves the placed netlist equal to release 1.5's
RTL. ``make r15-gate-proof`` proves on the state array, for each new
gate, that it closes only where release 1.1 loads the value its registers
already hold, and fails on a copy whose reload flag misses a move of the
delay.

The layout is release 1.2's floorplan, pins, RAM places, power grid, scan
ports and spare plan with a new synthesis, placement and spare stage,
under release 1.4's tree, repair and router settings and release 1.5's own
(``flow/r15_settings.tcl``): the kit's hold cells stay barred until the
tree, because a hold cell that placement repair put on a scan input broke
the chains' trace, and the setup margin is 30 ps (release 1.4: 40 ps).
The abstract is byte-identical to release 1.2's (LEF MD5
``64d77b95...``).

``make r15-signoff`` rebuilds release 1.0's layout, the frozen check's
start, and release 1.5, runs the sign-off command on
``signoff/stcd_r15.toml`` and every own check on the new layout. Release
1.5 is commit 6aa7a14. One ``make r15-signoff`` from a clean checkout of
it, with an empty ``build/``, gave **SIGNOFF PASS** on release 1.5's
configuration: 30 checks passed, the frozen check, the three goals and the
record of R31's figures among them, and every own check of that commit
passed on the new layout (run R32, 58 minutes, DEF MD5 ``77980a9a...``);
the gate proof, added after it, passed in R32's clone. R31, the same
target from a clean checkout of 9be69a9 with ``--record``, gave the same
verdict, layout and figures; its own checks failed on the equivalence
check's bad input of that commit alone, one gains gate held closed, which
the search left undecided (section 10). ``make handoff RELEASE=1.5`` in
R31's clone wrote the set with its spare map and manifest. In R32's clone
``make eco1-finish``, ``make r12-finish``, ``make g950-finish`` and ``make
r14-finish`` rebuilt releases 1.1 to 1.4 with the DEFs of R15
(``ff8ecc11...``), R20 (``271f8213...``), R23 (``1a3c1dbd...``) and R28
(``dcd85b61...``). The table compares release 1.5 with releases 1.2 and
1.4.

===============================  ==================  ==================  ==================  ============
Figure                           Release 1.2 (R20)   Release 1.4 (R28)   Release 1.5 (R32)   Goal
===============================  ==================  ==================  ==================  ============
Power at the workload            64.02 mW            63.17 mW            62.67 mW            62.75 mW
Power outside the RAMs           12.66 mW            11.81 mW            11.30 mW (-10.7%)   11.39 mW
Clock (tree and clock gates)     3.17 mW             2.48 mW             2.36 mW
Registers                        4.74 mW             4.69 mW             4.33 mW
Other logic                      4.74 mW             4.63 mW             4.61 mW
Leakage                          1.136 mW            1.125 mW            1.131 mW
Gated groups' clock pins (fit)   --                  0.73 mW             0.34 mW
Cell area                        9,990.6 um2         9,813.6 um2         9,959.8 um2         9,990.6 um2
Hold at FF                       +11.4 ps            +9.4 ps             +8.9 ps             +4.4 ps
Setup at SS                      +105.2 ps           +101.3 ps           +51.8 ps            +20 ps (own)
Setup at SS, own check           --                  +88.0 ps            +42.8 ps            +20 ps
Worst ACS state loop             +135.7 ps           +123.3 ps           +127.5 ps           positive
Worst gate enable                --                  --                  +63.1 ps            positive
Hold buffers                     1,956               840                 617                 1,000
Clock-tree buffers               1,163               1,092               1,189
Clock gates                      212                 212                 230
Sign-off clock skew figure       162.9 ps            51.2 ps             39.9 ps
Own clock check, clk             40.9 ps             53.0 ps             42.9 ps
SLVT share                       3.4%                2.2%                3.4%                28%
Static IR drop VDD / VSS         1.70% / 0.69%       1.70% / 0.69%       1.71% / 0.70%
Synthesized cells                59,340              59,340              60,801
Placed cells                     66,585              65,483              66,911
Utilization (sign-off)           60.3%               59.7%               60.2%
Signal wire                      445,988 um          444,410 um          449,030 um
DRC and router violations        0 and 0             0 and 0             0 and 0
Lines and branches covered       99.8% and 99.7%     99.8% and 99.7%     99.8% and 99.7%
Mutants caught                   29/30, 17/20        29/30, 17/20        29/30, 15/20
===============================  ==================  ==================  ==================  ============

The two control mutants that survive in release 1.5 and not before hold a
new gate open (the reload flag of predecessor 13 at one, and the gains
enable at one). They change power alone, so no run of the testbench can
see them; the gate check catches both kinds (``make r15-check-gates-bad``
and the same target on the reload flag, run record R29 to R32, section
5). The
setup margin at SS fell to +51.8 ps with the repair margin of 30 ps; the
worst path is the delay tracker's, and the gains enables meet their gates'
clocks at +63.1 ps. Hold at FF is +8.9 ps, 2.5 ps under release 1.2's.

7 Release 1.6, the 950 MHz grade of release 1.5
===============================================

Release 1.6 carries release 1.5's clock gates and release 1.4's tree and
hold settings to the 950 MHz grade: release 1.5's RTL, synthesized and laid
out again at the grade's 1.052 ns on release 1.2's floorplan under release
1.0's boundary (run record R33 to R35). It replaces release 1.3 for sites
that buy the fast grade; release 1.5 stays the 850 MHz product.

Before any change, release 1.5's RTL was synthesized at the grade's
constraints and placed with release 1.4's and 1.5's settings (R33). No
endpoint failed at placement; the state loops kept +58.2 ps and more and
the survivors' gains enables +89.0 ps, where the period alone gave them
about -61 ps, because synthesis at 1.052 ns maps the gains sum, the select
and the 40-bit compare for the shorter period. On the clock tree the gains
gates' clock pin comes earlier than their registers', and setup before the
tree stage's repair read -32.5 ps, all on gains enables; the repair closed
them by sizing. The report called for no RTL change, so release 1.6's
source is release 1.5's, byte for byte (``make r16-rtl-same``, and its
altered copy fails), and ``eco/stcd_r16.patch`` does not exist.

The layout keeps release 1.2's die, pins and pin order, RAM places, power
grid, eight scan chains with their ports and lockup latch, and release
1.2's spare plan, spare stage and check. The abstract is byte-identical to
release 1.2's. Release 1.4's and 1.5's settings are read first, then
release 1.6's own (``flow/r16_settings.tcl``), each with its reason:

- Setup repair to 10 ps (release 1.5: 30 ps). At 30 ps the grade's layout
  kept +65.3 ps after the finish stage and had 1,031 hold buffers, over
  the budget of 1,000, because every cell sized up shortens the hold side
  of its paths; 15 ps gave 1,000, and 10 ps brought the cell area under its
  goal at the density below.
- Hold repair to 5 ps at the tree and global-route stages (release 1.4:
  10 ps), where wires are estimated; the ECO stage repairs to 10 ps on the
  routed layout's extraction. With 15 ps of setup margin this took the hold
  buffers from 1,000 to 730.
- Placement density 0.58 (release 1.2: 0.62). At 0.62 the placer put the
  pilot estimator in the tile just east of the sample RAMs, and the spare
  plan then puts that tile's group at its centre, not on its diagonal, so
  the ``smp_ready`` output buffer in the RAM channel between sample RAMs 0
  and 1 was 102.28 um from its nearest spare flop, over the spare check's
  100 um. At 0.58 the pilot estimator sits north-west as in release 1.3,
  and the farthest cell is 93.34 um from a spare of each kind. 0.59, 0.60
  and 0.66 failed the check as well (R33, section 3).

``make r16-signoff`` rebuilds release 1.0's layout, the frozen check's
start, and release 1.6, runs the sign-off command on
``signoff/stcd_r16.toml`` (the grade's locked limits, release 1.5's
``[frozen]`` table, and the goals below) and every own check on the new
layout. Release 1.6 is commit 2515e4c. One ``make r16-signoff`` from a
clean checkout of it, with an empty ``build/``, gave **SIGNOFF PASS** on
release 1.6's configuration: 29 checks passed, the frozen check, the three
goals and the record of R34's figures among them, and every own check
passed on the new layout (run R35, 68 minutes, DEF MD5 ``09e7608d...``).
R34, the same target from a clean checkout of 9b51d2c with ``--record``,
gave the same verdict, layout and figures. ``make handoff RELEASE=1.6`` in
R34's clone wrote the set with its spare map and manifest. Releases 1.0 to
1.5 were rebuilt with the DEFs of R09, R15, R20, R23, R28 and R32 by MD5. The table compares release 1.6 with release 1.3, the
grade it replaces, and release 1.5, its design at 850 MHz.

===============================  ==================  ==================  ==================  ============
Figure                           Release 1.3 (R23)   Release 1.5 (R32)   Release 1.6 (R34)   Goal
===============================  ==================  ==================  ==================  ============
Core clock                       1.052 ns            1.176 ns            1.052 ns
Power at the workload            70.94 mW            62.67 mW            69.36 mW            69.57 mW
Power outside the RAMs           13.62 mW            11.30 mW            12.04 mW (-11.6%)   12.26 mW
Clock tree                       3.60 mW             2.22 mW             2.44 mW
Registers                        4.83 mW             4.33 mW             4.45 mW
Other logic                      3.86 mW             3.83 mW             4.01 mW
Hold buffers' power              0.16 mW             0.02 mW             0.02 mW
Leakage                          1.217 mW            1.131 mW            1.222 mW
Gated groups' clock pins (fit)   0.75 mW             0.34 mW             0.34 mW
Cell area                        10,131.7 um2        9,959.8 um2         10,073.5 um2        10,131.7 um2
Hold at FF                       +10.5 ps            +8.9 ps             +7.6 ps             +4.4 ps
Setup at SS                      +92.3 ps            +51.8 ps            +52.7 ps
Setup at SS, own check           --                  +42.8 ps            +38.7 ps            +20 ps
Worst ACS state loop             +128.6 ps           +127.5 ps           +74.3 ps            positive
Worst gate enable                --                  +63.1 ps            +38.7 ps            positive
Hold buffers                     2,482               617                 790                 1,000
Clock-tree buffers               1,323               1,189               1,222
Clock gates                      212                 230                 230
Sign-off clock skew figure       199.6 ps            39.9 ps             45.1 ps
SLVT share                       16.2%               3.4%                17.0%               28%
Static IR drop VDD / VSS         1.90% / 0.78%       1.71% / 0.70%       1.90% / 0.77%
Spare check, farthest cell       92.77 um            passes              93.34 um            100 um
Synthesized cells                59,609              60,801              61,698
Placed cells                     68,003              66,911              68,241
Utilization (sign-off)           60.8%               60.2%               60.6%
Signal wire                      444,920 um          449,030 um          469,364 um
DRC and router violations        0 and 0             0 and 0             0 and 0
Lines and branches covered       99.8% and 99.7%     99.8% and 99.7%     99.8% and 99.7%
Mutants caught                   29/30, 17/20        29/30, 15/20        29/30, 15/20
Steps per cycle, Mb/s            1.0004, 475.48      1.0004, 425.34      1.0004, 475.48      1.0, 475
===============================  ==================  ==================  ==================  ============

Against release 1.3, release 1.6 takes 1.58 mW off outside the RAMs: the
clock tree 1.16 mW, the gated registers' clock pins 0.40 mW, the hold
buffers 0.14 mW, against 0.15 mW more in the gains enables' logic. The
worst state loop keeps +74.3 ps (state 13), 54 ps under release 1.3's,
since release 1.3 repaired setup to 70 ps and release 1.6 to 10 ps, and
the worst setup path of the layout is a gains enable, +52.7 ps at the
sign-off and +38.7 ps on the layout's own extraction. Hold at FF is
+7.6 ps. The power goal is met by 0.21 mW.

8 Releases 1.7 and 1.8, the ring link's guard mended
====================================================

Releases 1.7 and 1.8 are releases 1.5 and 1.6 with one RTL change in the
ring link, laid out again under release 1.0's boundary (run record R36 to
R40). Release 1.7 replaces release 1.5 as the 850 MHz product and release
1.8 replaces release 1.6 as the 950 MHz product.

After an answered write, a ring reset of a few nanoseconds made the ring
station lower its clearing flag and clear its request toggle at one ring
clock edge. The two cross to the core through their own synchronisers,
and the functional constraints bound each net to one core period without
bounding their skew, so the toggle can leave its synchroniser two core
cycles after the flag. The core's request detector was armed two cycles
after its hold and took the toggle's fall for a new request: the core
repeated the write with no request on the ring and no response (design
review DR-25). Releases 1.0 to 1.6 carry the fault. ``eco/stcd_r17.patch``
adds one hold flip-flop ahead of the detector's ``armed_q``, so that it
loads its toggle for three cycles after its hold; the interface
specification, section 6, gives each detector's cycles. The station's
acknowledge detector keeps its two cycles, because its toggle and flag
arrive within one core period, far inside a ring cycle. Release 1.8's
source is release 1.7's, byte for byte (``make r18-rtl-same``).

``make ring-check`` runs the two handshake modules of releases 1.7's and
1.8's copies with both reset synchronisers, after one answered write,
through ring resets of 3, 20 and 35 ns and core resets of 3 and 35 ns with
the request toggle 0, 1 and 2 core cycles late, and fails on any access
or response without a request. Release 1.5's copy fails it at two cycles
(``make ring-check-bad``). Both run in CI and in each release's sign-off.

The layouts keep release 1.2's floorplan, pins, RAM places, power grid,
chains and spare plan, and read release 1.5's or 1.6's settings, then
their own:

- Release 1.7: placement density 0.64 (release 1.5: 0.62) and setup repair
  a few cells at a time (``flow/r17_settings.tcl``, ``flow/r17_steps.tcl``
  and the router's option in its hooks). At release 1.5's settings the
  patched netlist drew 62.973 mW, over the goal: the placer spread each
  gated clock's registers 12 % further, so the tree took 1,381 buffers
  against 1,147, and the tree stage's repair swapped 8,600 cells to
  another threshold voltage to close 17 gate enables.
- Release 1.8: placement density 0.60 (release 1.6: 0.58) and the same
  repair (``flow/r18_settings.tcl``). At release 1.6's settings its first
  sign-off, R38, failed two goals: cell area 10,133 um2 against
  10,131.7 um2 and hold at FF +3.6 ps against +4.4 ps, on ``scan_in[0]``.

``make r17-signoff`` and ``make r18-signoff`` rebuild release 1.0's layout
and the release, run the sign-off command on ``signoff/stcd_r17.toml`` or
``signoff/stcd_r18.toml`` (release 1.5's or 1.6's limits, ``[frozen]``
table and goals) and every own check, with the ring reset check. Release
1.7 is commit 0792382: one ``make r17-signoff`` from a clean checkout of
it gave **SIGNOFF PASS**, 28 checks passed with the frozen check and the
six goals, and every own check passed (run R37, 68 minutes, DEF MD5
``149b2a6e...``). Release 1.8 is commit 0a87acd: one ``make r18-signoff`` from a clean checkout of it gave **SIGNOFF PASS**, 28 checks passed with the frozen check and the six goals, and every own check passed (run R40, 71 minutes, DEF MD5 ``2842651f...``). The table
compares releases 1.7 and 1.8 with releases 1.5 and 1.6.

===============================  ==================  ==================  ==================  ==================
Figure                           Release 1.5 (R32)   Release 1.7 (R37)   Release 1.6 (R34)   Release 1.8 (R40)
===============================  ==================  ==================  ==================  ==================
Core clock                       1.176 ns            1.176 ns            1.052 ns            1.052 ns
Power at the workload            62.67 mW            62.69 mW            69.36 mW            69.24 mW
Goal                             62.75 mW            62.75 mW            69.57 mW            69.57 mW
Cell area                        9,959.8 um2         9,966.4 um2         10,073.5 um2        10,128.5 um2
Goal                             9,990.6 um2         9,990.6 um2         10,131.7 um2        10,131.7 um2
Hold at FF                       +8.9 ps             +9.3 ps             +7.6 ps             +7.5 ps
Setup at SS                      +51.8 ps            +49.4 ps            +52.7 ps            +40.0 ps
Setup at SS, own check           +42.8 ps            +45.2 ps            +38.7 ps            +29.1 ps
Worst ACS state loop             +127.5 ps           +79.5 ps            +74.3 ps            +86.3 ps
Worst gate enable                +63.1 ps            +51.4 ps            +38.7 ps            +29.1 ps
Hold buffers                     617                 761                 790                 675
SLVT share                       3.4%                3.7%                17.0%               8.1%
Leakage                          1.131 mW            1.132 mW            1.222 mW            1.167 mW
Static IR drop VDD / VSS         1.71% / 0.70%       1.70% / 0.69%       1.90% / 0.77%       1.91% / 0.78%
Synthesized cells                60,801              60,729              61,698              61,694
Placed cells                     66,911              67,030              68,241              68,305
Signal wire                      449,030 um          443,530 um          469,364 um          464,074 um
Mutants caught                   29/30, 15/20        29/30, 15/20        29/30, 15/20        29/30, 15/20
===============================  ==================  ==================  ==================  ==================

Releases 1.7 and 1.8 keep the abstract (LEF byte-identical to release
1.2's), the ports, pins and pin order. The request detector adds one
flip-flop, so chain 7 holds 1,367 flip-flops and the other chains 1,368.
The worst state loop of release 1.7 is 48 ps below release 1.5's, and the
power and area margins of both rest on their placements.

9 Releases 1.9 and 1.10, the overrun flag kept on a cut read
=============================================================

Releases 1.9 and 1.10 are releases 1.7 and 1.8 with one RTL change in the
ring station, brought into their routed layouts by a functional ECO (run
record R41 to R44). Release 1.9 replaces release 1.7 as the 850 MHz
product and release 1.10 replaces release 1.8 as the 950 MHz product.

The station takes the overrun flag of ``STATUS`` with a read of
``STATUS`` and puts it back when the read is answered without data.
``eco/stcd_r19.patch`` puts it back with both such answers, status 1 and
status 2, where releases 1.0 to 1.8 lost it with a status 2 answer to a
read that a core reset cut (design review DR-26). An overrun that comes
meanwhile stays set, and a read answered with status 0 still clears the
flag. Release 1.10's source is release 1.9's, byte for byte (``make
r110-rtl-same``).

``make ring-check`` now adds an overrun case to the ring reset check on
releases 1.9's and 1.10's copies. Two reads sent back to back set the
flag, since the second is dropped, and a read of ``STATUS`` is then cut by
a core reset of 8 ring cycles whose fall is swept over 81 offsets, from
3.5 ring cycles before to 6.5 after the edge that takes the read's last
byte. The next read of ``STATUS`` must return 0x80 unless the cut read's
own answer carried the flag, and the sweep must see answers of status 0,
1 and 2. Both copies pass at every lag, with 38, 19 and 24 answers of
status 0, 1 and 2. Release 1.7's copy fails after each of its 24 status 2
answers (``make ring-check-bad``: "cut read answered 00a00900, next read
of STATUS 00800900, expected 00800980").

Each release takes its predecessor's routed layout as it is, since a new
layout of release 1.9's netlist at release 1.7's settings missed the power
and area goals (R41). ``make r19`` rebuilds release 1.7's layout in ``build/r19`` from release
1.7's netlist and settings, which gives R37's DEF up to the routed ECO
stage, and a functional ECO stage then runs before the finish
(``flow/func_eco.mk``). It compares release 1.7's and release 1.9's
netlists point by point (``scripts/eco_cones.py``, as for ECO 1), finds
the one point that changed, the next value of the station's
``overrun_q``, copies its cone into the layout, places the new cells
beside their connections without moving a cell, routes the changed nets
and repairs where a margin is missed (``flow/func_eco.tcl``, ECO 1's
script with hold cells traced through in the scan chains, and
``flow/r19_eco_settings.tcl``). Release 1.10 takes release 1.8's layout
the same way (``make r110``).

=============================  ==================  ==================
ECO                            Release 1.9         Release 1.10
=============================  ==================  ==================
Layout it starts from          release 1.7 (R37)   release 1.8 (R40)
Points changed                 1                   1
Cells added                    10                  7
Cells removed                  6                   6
Cells moved or resized         0                   0
Nets routed again              32                  27
Router violations              0                   0
Worst setup before and after   +45.4 / +45.4 ps    +29.3 / +29.3 ps
Worst hold before and after    +10.1 / +10.1 ps    +10.1 / +10.1 ps
=============================  ==================  ==================

The ECO adds cells in free sites of the core, so it changes the base
layers; no spare cell is used, and the spare map is the predecessor's.
The equivalence check reads the final netlist, which holds the ECO, and
proved it equal to the release's RTL.

``make r19-signoff`` and ``make r110-signoff`` rebuild release 1.0's
layout, the predecessor's netlist and layout, the release's netlist and
its ECO, run the sign-off command on ``signoff/stcd_r19.toml`` or
``signoff/stcd_r110.toml`` (release 1.7's or 1.8's limits, ``[frozen]``
table and goals) and every own check, with the ring reset check and its
overrun case. Releases 1.9 and 1.10 are commit ce0dfdf. One ``make
r19-signoff`` from a clean checkout of it gave **SIGNOFF PASS**, 28 checks
passed with the frozen check and the six goals, and every own check passed
(run R43, 85 minutes beside R44, DEF MD5 ``008289df...``). One ``make
r110-signoff`` from another clean checkout of it gave **SIGNOFF PASS**, 28
checks passed with the frozen check and the six goals, and every own check
passed (run R44, DEF MD5 ``d1bfeac0...``). The sign-off's equivalence
check proved each final layout's netlist equal to the release's own
synthesized netlist, register by register. The table compares releases
1.9 and 1.10 with releases 1.7 and 1.8.

===============================  ==================  ==================  ==================  ==================
Figure                           Release 1.7 (R37)   Release 1.9 (R43)   Release 1.8 (R40)   Release 1.10 (R44)
===============================  ==================  ==================  ==================  ==================
Core clock                       1.176 ns            1.176 ns            1.052 ns            1.052 ns
Power at the workload            62.69 mW            62.69 mW            69.24 mW            69.24 mW
Goal                             62.75 mW            62.75 mW            69.57 mW            69.57 mW
Cell area                        9,966.4 um2         9,966.7 um2         10,128.5 um2        10,128.5 um2
Goal                             9,990.6 um2         9,990.6 um2         10,131.7 um2        10,131.7 um2
Hold at FF                       +9.3 ps             +9.3 ps             +7.5 ps             +7.5 ps
Setup at SS                      +49.4 ps            +49.4 ps            +40.0 ps            +40.0 ps
Setup at SS, own check           +45.2 ps            +45.2 ps            +29.1 ps            +29.1 ps
Worst ACS state loop             +79.5 ps            +79.5 ps            +86.3 ps            +86.3 ps
Worst gate enable                +51.4 ps            +51.4 ps            +29.1 ps            +29.1 ps
Hold buffers                     761                 761                 675                 675
SLVT share                       3.7%                3.7%                8.1%                8.1%
Leakage                          1.132 mW            1.132 mW            1.167 mW            1.167 mW
Static IR drop VDD / VSS         1.70% / 0.69%       1.70% / 0.69%       1.91% / 0.78%       1.91% / 0.78%
Synthesized cells                60,729              60,932              61,694              61,653
Signal wire                      443,530 um          443,550 um          464,074 um          464,087 um
Mutants caught                   29/30, 15/20        29/30, 15/20        29/30, 15/20        29/30, 15/20
===============================  ==================  ==================  ==================  ==================

The synthesized cells of releases 1.9 and 1.10 are those of their own
synthesis, which the sign-off reads; their layouts hold release 1.7's and
1.8's synthesis with the ECO's cones. Power, cell area and timing stay
within 0.001 mW, 0.3 um2 and 0.1 ps of the predecessor's, the signal wire
grows by 20 and 13 um, and the margins stay those of releases 1.7 and
1.8: 0.065 mW of power for release 1.9 and 3.2 um2 of cell area for
release 1.10.

10 Closed and open
==================

Closed in release 1.0:

- The whole sign-off command passes on a clean checkout, and so do the
  project's own checks (floorplan and scan targets, loop slack, Vt mix,
  clock skew, scan flush of every chain, four-state reset check).
- The RTL was frozen with the first pass (R04). The one change after it
  sets the LMS step size's reset value to 6, because at 8 the truncated
  updates cost bits on frames of 1,024 samples.
- The outline is fixed at a die of 211.842 x 141.210 um and a core of
  207.522 x 136.890 um, from 7,975 um2 of synthesized cells and 7,022 um2
  of RAMs at 53% utilization on a 3:2 rectangle with the long side south.
- The scan chains follow the clock gates, and the hold buffers fell from
  7,582 to 1,996 (R07 and R08 records). The buffers that remain serve the
  sample bus inputs, short functional paths and the ring crossings in the
  shift mode, each for the reason given in the R07 record.
- The testbench runs a COMMIT one core cycle before, in and after a marker
  beat on every lane.

Closed for release 1.1, in the RTL and the model:

- Every noiseless frame of the model study (280,000 at step sizes 6 and 7,
  21,000 at each of 8 to 10) and of the testbench's exact runs (240 in
  ``make exact-release11``, 4,096 in ``make exact-long``) decodes exactly
  as sent. Release 1.1's and 1.2's sign-offs (R15, R20) did not run
  ``exact``, though the README said so until release 1.3: their design
  description is the release's, whose bench list the patch's hunk does not
  reach (see the open items below). The grade's sign-off (R22, R23) runs
  it, on release 1.1's sources at 1.052 ns. The exact run fails on release 1.0 (``make exact-release10``).
- The change was reviewed against the requirements and the specification
  (design review, section 2), and its update equals the model for every
  input (``make lms-check``).
- The testbench has cases with a core reset and a COMMIT in the middle of a
  pilot estimate.
- Release 1.1 is signed off (R15): the ECO passed the frozen check, the
  equivalence with the patched netlist, the RTL compare, the gate-level
  runs of both netlists, coverage, mutants, timing, power, IR drop, DRC and
  LVS, and every own check on its layout.

Closed for release 1.2:

- A new base layer with release 1.1's function and 1,539 spare cells, signed
  off with the frozen check on release 1.0's boundary (ports, pins, pin
  order, outline), with setup, hold and every state loop better than
  release 1.0's and release 1.1's.
- The spare plan, its reasons and the way a metal fix uses a spare flop are
  in the integration notes (section 7), the spare map is part of the
  hand-off set, and the spare check runs in CI on the spare stage's layout.

Closed for release 1.3:

- The 950 MHz grade of release 1.2, signed off under its own limits with
  the frozen check on release 1.0's boundary, the spare check, every state
  loop at +128.6 ps or more and every own check passing, with no RTL
  change and no new exception.

Closed for release 1.4:

- A base-layer respin of release 1.2 with the same function, placement,
  spares, chains and abstract, signed off with the frozen check on
  release 1.0's boundary: 840 hold buffers (budget 1,000), setup at SS
  +101.3 ps (own check +88.0 ps, at least +20), hold at FF +9.4 ps (goal
  +4.4), cell area 9,813.6 um2 (goal 9,990.6), the two clock trees
  balanced in the shift mode, every state loop at +123.3 ps or more, the
  spare check and every own check passing.
- Its hand-off set with the manifest (R29): 5.56 ps of the SDC check's
  miss of 5.71 ps was the router's delay for inputs that switch together,
  which the plain timer does not model, and the check now takes it out of
  the layout's figure.

Closed for release 1.5:

- Release 1.4's power goal, with release 1.1's function: 62.67 mW at the
  workload (goal 62.75), cell area 9,959.8 um2 (goal 9,990.6), hold at FF
  +8.9 ps (goal +4.4), signed off with the frozen check on release 1.0's
  boundary, 617 hold buffers, setup at SS +42.8 ps by the own check, every
  state loop and every gate enable positive, the spare check and every own
  check passing (section 6).

Closed for release 1.6:

- Release 1.5's design at the 950 MHz grade, signed off with the frozen
  check on release 1.0's boundary: 69.36 mW at the workload (goal 69.57,
  12.04 mW outside the RAMs against release 1.3's 13.62), cell area
  10,073.5 um2 (goal 10,131.7), hold at FF +7.6 ps (goal +4.4), 790 hold
  buffers (budget 1,000), setup at SS +38.7 ps by the own check (at least
  +20), every state loop and every gate enable positive at 1.052 ns, SLVT
  17.0% (at most 28%), the same RAM places, the spare check and every own
  check passing, 475.48 Mb/s at 1.0004 steps per cycle (section 7, R34).
  No RTL change was needed.

Closed for releases 1.7 and 1.8:

- The ring reset replay of releases 1.0 to 1.6 (DR-25): the core's request
  detector is armed three cycles after its hold, the ring reset check
  passes on both copies with the toggle up to two core cycles late and
  fails on release 1.5's (section 8).
- Both signed off under release 1.5's and 1.6's limits, goals and frozen
  boundary, with every own check: release 1.7 at 62.69 mW (goal 62.75),
  9,966.4 um2 (goal 9,990.6), hold at FF +9.3 ps (R37); release 1.8 at
  69.24 mW (goal 69.57), 10,128.5 um2 (goal 10,131.7), hold at FF +7.5 ps (R40).
- The interface specification gives the ring station's response time and
  the windows around a core reset in ring_clk cycles (R36).

Closed for releases 1.9 and 1.10:

- The overrun flag lost on a read of STATUS that a core reset cut (DR-26):
  both answers without data put the flag back, and the ring reset check's
  overrun case passes on both copies and fails on release 1.7's (section
  9).
- Both brought into their predecessors' routed layouts by a functional ECO
  and signed off under the same limits, goals and frozen boundary, with
  every own check: release 1.9 at 62.69 mW (goal 62.75), 9,966.7 um2
  (goal 9,990.6), hold at FF +9.3 ps (R43); release 1.10 at 69.24 mW (goal
  69.57), 10,128.5 um2 (goal 10,131.7), hold at FF +7.5 ps (R44).

Open, or resting on estimates:

- Releases 1.5 and 1.6 carry the ring reset replay, and releases 1.0 to 1.8
  lose the overrun flag on a cut read of STATUS; releases 1.9 and 1.10
  replace them. Release 1.9's power margin is 0.065 mW and release 1.10's
  cell area margin 3.2 um2, both resting on release 1.7's and 1.8's
  placements: release 1.7's first layout at release 1.5's settings drew
  62.973 mW, release 1.8's at release 1.6's settings came 1.3 um2 over its
  area goal (run record R36 to R40), and a new layout of release 1.9's
  netlist at release 1.7's settings drew 62.952 mW with 57 um2 more area
  (R41). Release 1.9's worst state loop is +79.5 ps (release 1.5:
  +127.5 ps).
- The functional ECO of releases 1.9 and 1.10 adds cells in free sites, so
  it changes the base layers; a fix on the metal layers alone would have
  had to use the spare cells, which stay unused.
- No check measures on a layout the skew between a handshake's toggle and
  its clearing flag; the functional constraints bound each net to one core
  period, which the mended request detector covers. The ring reset check
  models the skew with a shift register in a zero-delay run.

- Release 1.4's power at the workload is 63.17 mW against its goal of
  62.75 mW (``stcd_r14:goals:power_mw`` in ``signoff/pending``, section 5);
  release 1.5 meets that goal with an RTL change. Release 1.4's hold at FF
  (+9.4 ps) and release 1.5's (+8.9 ps) are under release 1.2's +11.4 ps.
- Release 1.5's netlist against release 1.1's RTL, with clock gates read
  as enables, ended undecided after 2,400 s (``make r15-equivalence-r11``),
  as did the same search on a netlist with one gains gate held closed
  (``make r15-equivalence-closed-gate``), since the registered enables hold
  only under an invariant. The change is proved
  gate by gate (``make r15-gate-proof``) on the state array alone, under
  the assumption of resets of two edges or more, which a second proof
  shows of the reset synchronizer.
- Release 1.5's power margin is 0.085 mW, and its power rests on the
  layout: two trial placements of the same netlist, with and without hold
  cells barred at placement, differed by 345 clock-tree buffers and
  0.33 mW of tree power (run record R29 to R32, section 4).
- Release 1.6 passes the spare check at 93.34 um against 100 um only
  because its placement at a density of 0.58 leaves the tile east of the
  sample RAMs to the state array, as release 1.3's did. At release 1.2's
  0.62, and at 0.59, 0.60 and 0.66, the pilot estimator took that tile
  and the ``smp_ready`` buffer in the RAM channel was 100.8 to 102.3 um
  from a spare; a later netlist of the grade may meet the same miss (run
  record R33 to R35, section 7). Its power margin is 0.21 mW, its worst
  state loop +74.3 ps (release 1.3: +128.6 ps) and its hold at FF +7.6 ps
  (release 1.3: +10.5 ps).
- Release 1.5's scan chains follow its own placement, so tester patterns of
  earlier releases do not apply, and its spare stage placed 79 groups where
  release 1.2 has 81, since the plan follows the placement.
- ``make r15-netlist-xcheck`` runs a copy of the testbench whose three edge
  checks accept a change up to 10.5 ps after the clock edge, because the
  kit's cell wrappers delay every flip-flop output by 10 ps. It runs one
  test (``frames``) on the synthesized netlist without the clock tree.
- Release 1.4's ring clock reaches its registers 170 ps later than
  release 1.2's at SS, so the ring inputs' hold requirement at the pins
  rose (integration notes, section 6.4). Its trees were balanced at SS;
  at FF the ring tree's mean arrival is 5.6 ps after the core tree's.

- Hold at FF is +4.4 ps in release 1.1, against +10.2 ps in release 1.0,
  on a scan hop from a new B-level register into the survivor memory. It
  meets the limit with the 8 ps uncertainty inside it, but a top that times
  the block flat may read a few picoseconds less. Release 1.2 has +11.4 ps.
- Release 1.2 puts no spare in the RAM channels, so a fix there takes a
  wire of up to about 92 um to its spare. Its netlist starts at 54.3% on
  the frozen outline, over the 53% of the first plan, which the floorplan
  check judges at the RTL freeze (52.8%). The spare flops are clocked in
  every cycle and have no clock gate.
- The requirements ask that every shift truncates. Release 1.1's update
  truncates towards zero where release 1.0's truncated towards minus
  infinity, and no shift rounds (design review DR-17). With the arithmetic
  shift, the limited levels lose frames at step size 7, so this reading
  stays open for the customer.
- The seed delay is still one eighth off the channel's in about half of the
  frames, and the tracker's final delay in about a fifth. Neither costs a
  bit, but both show in the readback (R10).
- The sign-off's DRC deck runs on 66 of the die's 330 windows a draw. Four
  more draws (seeds 2 to 5) on each release's layout found no violation
  (R17 for releases 1.0 and 1.1, run record R18 to R20 for release 1.2,
  run record R21 to R23 for release 1.3).
  Windows that no draw reached were not checked.
- ``signoff/pending`` holds one row of the project's own, ``size-limit``:
  the locked planned size of 100,000 cells is twice the requirements'
  "about 50,000 cells". Releases 1.9 and 1.10 synthesize 60,932 and
  61,653 cells (R43, R44), within 1.5 x 50,000; their layouts hold
  release 1.7's and 1.8's netlists of 60,729 and 61,694 cells with the
  ECO's changes.
- Power, IR drop and every path through a RAM are estimates, because the
  ASAP7 fakeram macros have a typical view only. The RAM power is their
  Liberty power (2.4 mW each) plus the 6 mW and 2 mW per macro that the
  specification assumes (6.71 and 2.24 mW in the grade's limits), which the
  sign-off adds.
- Release 1.1's and 1.2's design descriptions are the release's with
  paths moved (``flow/eco1.mk``), so the patch's change to the bench list
  (one ``saturated`` run and ``exact``) never reached their sign-offs,
  which ran the release's twelve runs. ``make exact-release11`` and ``make
  exact-long`` run ``exact`` on release 1.1; the grade's description
  applies the change. Releases 1.1 and 1.2 are left as signed off.
- The grade's hold at FF is +10.5 ps, under release 1.2's +11.4 ps, and its
  spare stage placed 77 groups where release 1.2 has 81, since the plan
  follows the placement.
- The M8 and M9 supply pitch of 20 um stands for the top's mesh until the
  top fixes it.
- The known weaknesses of the testbench, the equivalence check and the
  own checks are listed in the STCD verification document, section 4.

11 Hand-off
===========

An integrator builds the hand-off set of release 1.0, 1.2, 1.3, 1.4, 1.5,
1.6, 1.7, 1.8, 1.9 or 1.10 from a clean checkout with the commands below,
and release
1.1's at its commit d7c2a81 with ``make eco1-signoff`` and ``make handoff
RELEASE=1.1``::

    make signoff
    make handoff

    make r12-signoff
    make handoff RELEASE=1.2

    make g950-signoff
    make handoff RELEASE=1.3

    make r14-signoff
    make handoff RELEASE=1.4

    make r15-signoff
    make handoff RELEASE=1.5

    make r16-signoff
    make handoff RELEASE=1.6

    make r17-signoff
    make handoff RELEASE=1.7

    make r18-signoff
    make handoff RELEASE=1.8

    make r19-signoff
    make handoff RELEASE=1.9

    make r110-signoff
    make handoff RELEASE=1.10

``build/handoff`` (``build/handoff-1.2`` to ``build/handoff-1.10``) then
holds the GDS, the LEF abstract, the Liberty views at SS and FF, the
netlist, the SPEF (nominal extraction, the kit's one set), the plain SDC of
each mode, the south pin order and a manifest with each file's SHA-256, the
commit and the sign-off run. ``make handoff`` fails unless each plain SDC
reads into a plain timing session with no warning and gives the layout's
worst setup and hold slack of its mode within 5 ps, once the router's delay
for inputs that switch together is taken out of the layout's figure. The
set's ``logs/layout_timing.txt`` gives each figure with and without that
delay, which a plain timer does not model. Release 1.2's to 1.10's sets
also hold ``stcd_spares.txt``, every spare's name, kind, cell, group and
place; release 1.3's, 1.6's, 1.8's and 1.10's ``stcd_func.sdc`` is the
grade's, at 1.052 ns. The STCD
integration notes give the boundary timing, the abstract, the supply straps,
the scan chains and the spares.

12 Make targets and pictures
============================

The make targets of releases 1.0 to 1.10 are listed below. The landing
test, ``make test``, is given in the README. ECO 1's layout targets
(``make eco1``, ``make eco1-signoff``, ``make eco1-compare``) are in
``flow/eco1_layout.mk`` outside the build and run at release 1.1's commit
d7c2a81.

============================  ==============================================================
Target                        Result
============================  ==============================================================
``make synth``                netlist and per-unit cell count in ``build/synth``
``make place``                placed design in ``build/place``
``make gds``                  routed, filled layout and its GDS in ``build/final``
``make views``                LEF and SS/FF Liberty views in ``build/views``
``make picture``              ``doc/floorplan.png`` and ``doc/layout.png``
``make hold-classes``         hold buffers by stage and endpoint class
``make signoff``              everything rebuilt to GDS and views, the whole sign-off
                              run, then the project's own checks (``make own-checks``)
``make handoff``              the hand-off set in ``build/handoff``
``make eco1-test``            the patched copy's design description and testbench (CI)
``make lms-check``            release 1.1's update against the model for every input
``make model-study``          the noiseless decode study of R10 (about 25 minutes)
``make exact-long``           the exact run at 4,096 frames on release 1.1
``make exact-release10``      the exact run on release 1.0, which must fail
``make r12``                  release 1.2's layout, GDS and views in ``build/r12``
``make r12-signoff``          release 1.0's layout and release 1.2 rebuilt, the sign-off
                              run on ``signoff/stcd_r12.toml``, then the own checks on
                              release 1.2 (``make r12-own-checks``)
``make r12-picture``          release 1.2's pictures in ``doc/``
``make r12-cell-kinds``       cells by kind of the final layouts of the three releases
``make ci-spares``            release 1.2 through its spare stage and the spare check (CI)
``make g950-r12-report``      release 1.2's layout timed at the grade's constraints (R21)
``make g950``                 the grade's layout, GDS and views in ``build/g950``
``make g950-signoff``         release 1.0's layout and the grade rebuilt, the sign-off run
                              on ``signoff/stcd_g950.toml``, then the own checks on the
                              grade (``make g950-own-checks``)
``make g950-test``            the grade's design description and testbench (CI)
``make g950-sdc``             the grade's functional constraints written again
``make g950-picture``         the grade's pictures in ``doc/``
``make g950-exact-long``      the exact run at 4,096 frames on the grade at 1.052 ns
``make exact-release11``      the exact run at 240 frames on release 1.1 at 1.176 ns
``make r14``                  release 1.4's layout, GDS and views in ``build/r14``
``make r14-signoff``          release 1.0's layout, release 1.2's placement and spares and
                              release 1.4 rebuilt, the sign-off run on
                              ``signoff/stcd_r14.toml``, then the own checks on release 1.4
                              (``make r14-own-checks``)
``make r14-test``             release 1.4's design description and testbench (CI)
``make r14-picture``          release 1.4's pictures in ``doc/``
``make r14-cell-kinds``       cells by kind of release 1.2's and 1.4's final layouts
``make r12-reports``          release 1.2's layout: power estimate and the paths behind
                              its hold buffers (R25)
``make r14-reports``          the same on release 1.4's layout
``make r15``                  release 1.5's layout, GDS and views in ``build/r15``
``make r15-signoff``          release 1.0's layout and release 1.5 rebuilt, the sign-off run
                              on ``signoff/stcd_r15.toml``, then the own checks on release
                              1.5 (``make r15-own-checks``)
``make r15-test``             release 1.5's design description and testbench (CI)
``make r15-check-gates``      the new gates' counts in two testbench runs (CI)
``make r15-netlist-xcheck``   the testbench on release 1.5's netlist in four states
``make r15-equivalence``      release 1.5's placed netlist against its RTL
``make r15-synth-cells``      release 1.5's netlist against release 1.1's, by kind
``make r15-enable-paths``     the worst path into each new gate's enable
``make r15-exact-long``       the exact run at 4,096 frames on release 1.5
``make r15-picture``          release 1.5's pictures in ``doc/``
``make r16``                  release 1.6's layout, GDS and views in ``build/r16``
``make r16-signoff``          release 1.0's layout and release 1.6 rebuilt, the sign-off run
                              on ``signoff/stcd_r16.toml``, then the own checks on release
                              1.6 (``make r16-own-checks``)
``make r16-test``             release 1.6's design description and testbench (CI)
``make r16-rtl-same``         release 1.6's source against release 1.5's (CI, with its
                              altered copy, ``make r16-rtl-same-bad``)
``make r16-place-report``     the placed layout at SS: failing endpoints by class, the state
                              loops and every gate enable (also ``make r16-cts-report``)
``make r16-enable-paths``     every gate enable against its gate's clock on the final layout,
                              and at 0.952 ns, where it must fail (``make r16-enable-paths-bad``)
``make r16-cell-kinds``       cells by kind of releases 1.3, 1.5 and 1.6's final layouts
``make r16-exact-long``       the exact run at 4,096 frames on release 1.6
``make r16-picture``          release 1.6's pictures in ``doc/``
``make r17-TARGET``           release 1.5's ``r15-TARGET`` for release 1.7 in ``build/r17``
                              (``make r17``, ``make r17-signoff``, ``make r17-picture``)
``make r18-TARGET``           release 1.6's ``r16-TARGET`` for release 1.8 in ``build/r18``
                              (``make r18``, ``make r18-signoff``, ``make r18-picture``)
``make r19-TARGET``           release 1.5's ``r15-TARGET`` for release 1.9 in ``build/r19``
                              (``make r19``, ``make r19-signoff``, ``make r19-picture``),
                              on release 1.7's layout with the functional ECO
``make r110-TARGET``          release 1.6's ``r16-TARGET`` for release 1.10 in
                              ``build/r110``, on release 1.8's layout with the functional ECO
``make r19-eco-picture``      the cells that release 1.9's ECO added (also
                              ``make r110-eco-picture``)
``make ring-check``           the ring reset check with its overrun case on releases 1.9's
                              and 1.10's copies (CI, with release 1.5's and 1.7's copies
                              failing it, ``make ring-check-bad``)
``make ring-check-r17``       the ring reset check without the overrun case on releases
                              1.7's and 1.8's copies, as they were signed off
============================  ==============================================================

The pictures of each release are listed below. Release 1.0's floorplan
shows the RAMs and the units in colour.

=======  ======================================================  ======================
Release  Pictures                                                Target
=======  ======================================================  ======================
1.0      ``doc/floorplan.png``, ``doc/layout.png``               ``make picture``
1.1      ``doc/eco1_cells.png``, the cells that ECO 1 added      --
1.2      ``doc/floorplan_r12.png``, ``doc/layout_r12.png``,      ``make r12-picture``
         ``doc/spares_r12.png``
1.3      ``doc/floorplan_g950.png``, ``doc/layout_g950.png``     ``make g950-picture``
1.4      ``doc/floorplan_r14.png``, ``doc/layout_r14.png``       ``make r14-picture``
1.5      ``doc/floorplan_r15.png``, ``doc/layout_r15.png``       ``make r15-picture``
1.6      ``doc/floorplan_r16.png``, ``doc/layout_r16.png``       ``make r16-picture``
1.7      ``doc/floorplan_r17.png``, ``doc/layout_r17.png``       ``make r17-picture``
1.8      ``doc/floorplan_r18.png``, ``doc/layout_r18.png``       ``make r18-picture``
1.9      ``doc/floorplan_r19.png``, ``doc/layout_r19.png``,      ``make r19-picture``,
         ``doc/eco_cells_r19.png``, the cells that the ECO       ``make r19-eco-picture``
         added
1.10     ``doc/floorplan_r110.png``, ``doc/layout_r110.png``,    ``make r110-picture``,
         ``doc/eco_cells_r110.png``                              ``make r110-eco-picture``
=======  ======================================================  ======================
