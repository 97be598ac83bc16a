.. ==========================================================================
.. r33_release16.rst : R33 to R35, release 1.6, the grade of release 1.5
.. ==========================================================================

==================================================================
R33 to R35: release 1.6, the 950 MHz grade of release 1.5
==================================================================

1 Runs
======

R33 is the report at placement that decides whether release 1.6 needs an
RTL change, and the trial layouts that chose its settings. R34 and R35 are
release 1.6's sign-off from clean clones.

====  =============  ==================================================  ==========
Run   Commit         Result                                              Time
====  =============  ==================================================  ==========
R33   work tree on   report at placement on release 1.2's density: no    --
      37066c4 and    failing endpoint, every state loop and enable
      before 42313ad positive, so no RTL change; eight trial layouts
                     judged at placement, the tree and the final layout
R34   9b51d2c,       **SIGNOFF PASS**, 28 checks passed, the frozen      65 min
      clean clone    check and the three goals among them; the own
                     checks of section 4
R35   2515e4c,       **SIGNOFF PASS**, 29 checks passed, the frozen      68 min
      clean clone    check, the three goals and the record of R34's
                     figures among them; every own check passed, the
                     enable check's bad input among them; R34's layout
                     by MD5
====  =============  ==================================================  ==========

R34 ran ``make r16-signoff SIGNOFF_ARGS="--record -j 8" THREADS=8`` from a
clean clone with an empty build folder. It rebuilt release 1.0's final
layout (the frozen check's start) and release 1.6 from the committed files,
and its final DEF equals that of R33's trial D58M10 by MD5
(``09e7608d...``), which ran with four threads: the figures of that trial
hold for the release. In the working folder at 37066c4 and after, ``make
g950-finish`` and ``make r15-finish`` rebuilt releases 1.3 and 1.5 with the
final DEFs of R23 (``1a3c1dbd...``) and R32 (``77980a9a...``), and the
sign-off's power check alone (``--only power``, in a folder of its own) read
R23's layout at 70.938 mW, as recorded, for the tables of section 5.

In R34's clone, after its sign-off, ``make handoff RELEASE=1.6`` wrote
release 1.6's set with its manifest (22 files, 1,520 spares in its map):
the SDC check read functional setup at SS 0.02 ps, functional hold at FF
0.04 ps, shift setup 0.09 ps and shift hold 0.04 ps from the layout's own
figures, with 4.81 ps of the router's delay for inputs that switch
together on functional setup. ``make handoff-check-bad RELEASE=1.6``
first stopped: its period edit named release 1.0's 1,176 ps and changed
nothing at 1.052 ns. With the edit extended to the grade's period
(1,083.56 ps), all five bad inputs were found (the slower clock 31.54 ps
from the layout's setup). In the working folder, ``make eco1-finish``,
``make r12-finish`` and ``make r14-finish`` rebuilt releases 1.1, 1.2 and
1.4 with the final DEFs of R15 (``ff8ecc11...``), R20 (``271f8213...``)
and R28 (``dcd85b61...``), and R34 rebuilt release 1.0 with R09's DEF by
MD5 (``b4ec3c4b...``): releases 1.0 to 1.5 build as recorded.

2 R33: the report at placement
==============================

Release 1.5's patched RTL (release 1.6's copy holds it unchanged,
``make r16-rtl-same``) was synthesized at the grade's constraints
(1.052 ns): 61,706 cells, 230 clock gates. It was placed on release 1.2's
floorplan at release 1.2's density of 0.62, under release 1.4's and 1.5's
settings, and ``make r16-place-report`` timed the placed database at SS
with wires estimated from placement and an ideal clock.

- Failing endpoints: none. The placement stage's worst setup is +37.0 ps,
  from the best state's ``best_stored[0]`` into the delay tracker's
  ``snap_tau[0]``; the pilot estimator's accumulation (``full_q[8]`` to
  ``full_q[36]``) follows at +41.4 ps.
- State loops, each state's 109 registers among themselves (worst path):

  .. code-block:: text

     state   slack ps      state   slack ps      state   slack ps      state   slack ps
     0       149.9         4        86.2         8        58.2         12       83.6
     1        90.0         5       139.7         9       131.4         13      126.1
     2        66.4         6       133.3         10       78.7         14      130.0
     3       132.1         7       117.5         11      136.9         15      142.9

  State 8's worst runs from ``g_state[5].path_metric_q[2]`` into its
  ``stored_q[8]``.

- Clock-gate enables, each against its own gate's clock pin:

  .. code-block:: text

     enable pins                               pins  slack ps  worst path
     u_acs g_state[*] u_gains_gate ENA           16      89.0  g_state[8].path_metric_q[0] -> g_state[6] gains gate
     u_acs u_first_gate ENA                       1     570.9  core reset -> first gate
     u_branch_metrics g_pred[*] u_gate ENA       16     489.5  frame sequencer step_valid -> g_pred[14] gate
     u_tau_gate ENA                               1     444.1  frame sequencer step_valid -> tau gate

  and the other 196 gates of release 1.2 at +283.9 ps and more (the pilot
  estimator's ``u_best_gate``).

The estimate from the period alone (release 1.5's +63.1 ps at 1.176 ns
less 124 ps) gave the gains enables -61 ps. At placement they keep
+89.0 ps, because synthesis at 1.052 ns maps the gains sum, the select
after the decision and the 40-bit compare for the shorter period. The
clock tree is where the gains gates' clock pin comes earlier than their
registers': on the tree before repair, setup at SS read -32.5 ps (TNS
-249.9 ps, 22 endpoints for the repair), all five worst into gains gate
enables (``g_state[4]`` -32.5 ps, ``g_state[10]`` -30.0 ps, ``g_state[0]``
-29.8 ps). The repair at the tree stage closed them by sizing (10,901
cells resized in its first pass) to +35.7 ps, and the final layout of that
placement kept +34.7 ps at SS and every enable and loop positive. The
report therefore calls for no RTL change: release 1.6's source is
release 1.5's, ``eco/stcd_r16.patch`` does not exist, and the run record
shows the enables' slack at each stage (below and section 6).

3 R33: trials
=============

Every trial ran release 1.6's stages in a scratch folder with four threads,
except T-HB, which ran in the working folder with eight; a four-thread
trial of T-HB's settings in the previous session recorded the same
figures (730 hold buffers, +34.7 ps). Hold buffers are the
own hold-budget count, setup the flow's worst at SS after the finish stage,
area the cell area of the final layout (cells and spares, no taps), power
the sign-off's power check alone where given.

.. code-block:: text

   trial    density  setup  hold   hold bufs     setup   area      spare      power
                     margin margin (cts/gr/eco)  ps      um2       distance   mW
   BASE     0.62     30     10     1,031         +65.3   10,112.2     --      --
   M15      0.62     15     10     1,000         +38.5      --        --      --
                                   (714/271/15)
   T-HB     0.62     15      5       730         +34.7   10,066.4  102.28     69.262
                                   (399/145/186)
   D58      0.58     15      5       793         +49.7   10,135.3   93.34     --
   D59      0.59     15      5       618         +43.8   10,133.8  100.84     --
   D60      0.60     15      5       616         +47.3   10,088.9  101.25     --
   D66      0.66     15      5       602         +34.6   10,072.2  100.87     --
   D58M10   0.58     10      5       790         +38.7   10,073.5   93.34     69.361
                                   (438/102/250)

BASE and M15 share T-HB's placement, which the margins do not touch, and
their spare distance was not read. Global route ended with no overflow on
D58M10 and with 2 to 75 tracks of overflow on the other trials (T-HB 18,
D58 2, D66 75); detailed routing left 0 violations on every trial.

Hold buffers. At release 1.5's margins the grade's final layout had 1,031
hold buffers, over the budget of 1,000. The setup repair to 30 ps sizes
data paths up well past the +20 ps goal (+65.3 ps after the finish stage),
and a cell sized up shortens the hold side of the paths through it. A
setup margin of 15 ps (M15) left +38.5 ps and 1,000 buffers, 714 of them
from the tree stage's repair on wires estimated from placement. With the
hold margin at 5 ps before detailed routing (T-HB), the tree and global
route stages added 544 buffers and the ECO stage, which repairs to 10 ps
on the routed layout's own extraction, 186: 730 in all, with hold at FF
after the ECO at +10.1 ps. The rest of the hold margin was judged where it
is spent: on extracted wires.

Spare distance. T-HB failed the spare check's distance item: the output
buffer of ``smp_ready`` (``output7433``, at 21.0, 2.16 um) lies in the RAM
channel between sample RAMs 0 and 1, where the plan puts no group, and its
nearest group, g0 at (111.8, 11.8), was 99 to 102.3 um from it by kind
(the flop 102.28 um), over the bound of 100 um. In R23 the same cell was
92.8 um from a spare of each kind. The cause lies in the spare plan's rule
for the 20 um tile at x 102 to 122 um, y 2 to 22 um, just east of the
fourth sample RAM's 8 um clearance: a tile that the state array holds gets
two groups on its diagonal, the first at its quarter point (107, 7 um),
10 um nearer the channels, and any other tile one group at its centre
(112, 12 um). The tile's cell area by unit, from the placed DEFs:

.. code-block:: text

   layout         pilot estimator  state array  pilot estimator's centre
   R23 (1.3)            0 %            98 %       (27.6, 92.3) um, north-west
   T-HB, 0.62          91 %             7 %       (90.6, 31.6) um, south row
   D58,  0.58           --          state array   (21.9, 100.8) um, north-west
   D59,  0.59           --              --        (93.0, 31.4) um, south row
   D60,  0.60           --              --        (104.3, 17.9) um, south row
   D66,  0.66           --              --        (86.8, 34.8) um, south row

At 0.62 the placer put the pilot estimator in the south row between the
sample RAMs and the state array. The three attempts on the distance:

1. Release 1.4's and 1.5's settings with the hold and setup margins of
   T-HB: 102.28 um.
2. The placement density, the setting by which the placer spreads the
   units over the core: 0.58 put the pilot estimator
   north-west beside the register file, as in release 1.3, and passed at
   93.34 um, but its longer wires took the cell area to 10,135.3 um2, over
   the goal of 10,131.7 um2, in the datapath cells that setup repair sizes
   and clones (XOR2 +14.6 um2, OAI +11.2, MAJ +10.6, OR +9.2, full adders
   -12.9 against T-HB). 0.59, 0.60 and 0.66 put the pilot estimator south
   again, 100.84 to 101.25 um: the place is the placer's outcome on this
   netlist, not a property of the density.
3. D58 with the setup repair at 10 ps (D58M10): the same placement, the
   farthest cell 93.34 um from a spare of each kind, cell area
   10,073.5 um2, setup +38.7 ps, 790 hold buffers and 69.361 mW. These are
   release 1.6's settings (``flow/r16_settings.tcl``).

The density of 0.58 does not cure the cause; it gives a placement in
which the state array holds the tile again. A later netlist can put the
pilot estimator south again, and the margin is then about 2 um (section
7).

Each change was judged where it first showed: the setup margin on the
final layout's setup and hold-buffer count (M15 against BASE), the hold
margin on the tree, global route and ECO stages' hold-buffer counts (T-HB
against M15), the density at placement by the tile's units and on the
final layout by the spare check (D58 to D66), and the last setup margin on
the final layout's cell area (D58M10 against D58). Setup was positive at
global route in every trial.

The chosen placement at the tree stage: before repair, setup at SS read
-76.9 ps (TNS -263.4 ps, 18 endpoints for the repair), the worst five into
gains gate enables (``g_state[0]`` -76.9 ps from ``g_state[4]``'s
``path_metric_q[0]``, ``g_state[8]`` -44.5 ps, ``g_state[2]`` -28.9 ps);
the repair left +29.1 ps, and ``make r16-cts-report`` on the repaired tree
read the gains enables at +29.2 ps, the other gates at +321.8 ps and more,
and the worst state loop +66.6 ps (state 13).

4 R34: sign-off and own checks
==============================

R35 ran ``make r16-signoff SIGNOFF_ARGS="-j 8" THREADS=8`` from a clean
clone of 2515e4c, which holds R34's figures as rows ``stcd_r16``: the same
DEF by MD5 (``09e7608d...``), the same figures, **SIGNOFF PASS** with 29
checks passed, ``record`` among them, and every own check passing. In the
working folder, ``make r16-exact-long`` decoded 4,096 frames with 0 errors
(548 readbacks checked).

The lines of R34's sign-off:

.. code-block:: text

   figures: bench_traffic_start_ns=6455.2 bench_traffic_end_ns=24952 bench_steps_per_cycle=1.0004
     bench_capacity_mbps=475.48 synth_cells=61698 die_area_um2=29914 core_area_um2=28408 cell_area_um2=10073
     wire_length_um=4.6936e+05 power_mw=69.361 period_ns=1.052 setup_slack_ns=0.052653 hold_slack_ns=0.007617
     timed_endpoints=45692 exceptions=15 excepted_endpoints=3082 max_delays_ns=31.052
   SIGNOFF PASS stcd_r16: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS  goals  power_mw 69.361 (at most 69.57), cell_area_um2 10073 (at most 10132),
                hold_slack_ns 0.007617 (at least 0.0044), bench_steps_per_cycle 1.0004 (at least 1),
                bench_capacity_mbps 475.48 (at least 475)
   PASS  frozen ports, pins, pin_order, outline: 0 changes

The own checks of release 1.6 on its layout (``make r16-own-checks``, run
by ``make r16-signoff`` after the sign-off command):

.. code-block:: text

   CHECK PASS                 floorplan and scan (8 chains of 1,367 and 1,368, 1 lockup latch)
   loop_slack: PASS           16 state loops, worst +74.3 ps (state 13)
   vt_mix: PASS               SLVT is 17.0% of cells (at most 28%)
   clock_report: PASS
   spare_distance: PASS       largest 93.34 um against 100.0 um over 66,721 logic cells,
                              20.60 um against 24.0 um outside the RAMs' clearance
   CHECK spares: PASS         80 groups, 1,520 spares; its six altered layouts each fail
   hold_budget: PASS          790 hold buffers, at most 1000
   setup_margin: PASS         +38.7 ps under the grade's functional constraints, at least 20 ps;
                              the same layout at 0.952 ns fails (-61.3 ps)
   ram_places: PASS           8 RAMs where release 1.0's layout has them; the flipped copy fails
   enable_paths: PASS         every gate enable meets its gate's clock, worst +38.7 ps
                              (from R35 on, the same layout at 0.952 ns must fail: 16 gains
                              enables with negative slack, make r16-enable-paths-bad)
   scan flush, four-state reset, LMS update (268,435,456 values at 16 states, 134,217,728
     at 8, none differing from the model), gate check and its held-open copy, netlist X
     check and its bad copy, equivalence of the placed netlist and its bad copy,
     gate proof and its two bad inputs: PASS

5 Release 1.6 against R23 and R32
=================================

Sign-off figures of R34 (rows ``stcd_r16`` of ``runs/signoff.csv``) against
R23 (release 1.3, the grade of release 1.2, 1.052 ns) and R32 (release 1.5,
1.176 ns). Power is at the workload at each release's own clock; the RAMs
count with the power of each release's limits (57.32 mW at 1.052 ns,
51.37 mW at 1.176 ns). Cells by kind come from ``make r16-cell-kinds`` on
the three final layouts, hold buffers from the own hold-class report, the
groups from ``scripts/power_groups.py`` on the sign-off's power files of
R34, of R23's layout (the power check alone, this session) and of R31
(R32's layout, its record).

.. code-block:: text

   figure                         R23 (1.3)       R32 (1.5)       R34 (1.6)
   core clock                     1.052 ns        1.176 ns        1.052 ns
   power at the workload          70.94 mW        62.67 mW        69.36 mW    goal 69.57
   outside the RAMs               13.62 mW        11.30 mW        12.04 mW
   leakage                        1.217 mW        1.131 mW        1.222 mW
   cell area                      10,131.7 um2    9,959.8 um2     10,073.5 um2  goal 10,131.7
   setup at SS                    +92.3 ps        +51.8 ps        +52.7 ps
   setup at SS, own check            --           +42.8 ps        +38.7 ps    at least +20
   hold at FF                     +10.5 ps        +8.9 ps         +7.6 ps     goal +4.4
   worst ACS state loop           +128.6 ps (3)   +127.5 ps (11)  +74.3 ps (13)
   worst gate enable                 --           +63.1 ps        +38.7 ps    (a gains gate)
   hold buffers                   2,482           617             790         at most 1,000
   clock-tree buffers             1,323           1,189           1,222
   clock gates                    212             230             230
   sign-off clock skew figure     199.6 ps        39.9 ps         45.1 ps
   SLVT share                     16.2 %          3.4 %           17.0 %      at most 28 %
   static IR drop VDD / VSS       1.90 / 0.78 %   1.71 / 0.70 %   1.90 / 0.77 %
   synthesized cells              59,609          60,801          61,698
   placed cells                   68,003          66,911          68,241
   utilization                    60.8 %          60.2 %          60.6 %
   signal wire                    444,920 um      449,030 um      469,364 um
   DRC and router markers         0 and 0         0 and 0         0 and 0
   lines and branches covered     99.8, 99.7 %    99.8, 99.7 %    99.8, 99.7 %
   mutants caught                 29/30, 17/20    29/30, 15/20    29/30, 15/20
   steps per cycle, capacity      1.0004, 475.48  1.0004, 425.34  1.0004, 475.48 Mb/s

Power by group outside the RAMs (mW):

.. code-block:: text

   group              R23 cells  R23 total   R32 total   R34 cells  internal switching  leakage  R34 total
   register             11008      4.831       4.326       11027     3.825     0.565    0.055     4.445
   logic                47614      3.862       3.827       49303     1.754     2.149    0.110     4.013
   clock tree            1323      3.595       2.224        1222     0.878     1.559    0.003     2.440
   repair buffer         3482      0.965       0.729        3733     0.141     0.778    0.019     0.938
   clock gate             212      0.155       0.137         230     0.130     0.018    0.001     0.148
   port buffer            137      0.047       0.035         137     0.006     0.022    0.000     0.028
   hold buffer           2482      0.160       0.020         790     0.014     0.009    0.000     0.022
   spare, scan_en tree   1745      0.002        --          1799     0.000     0.000    0.003     0.003
   outside the RAMs                13.616      11.300                                             12.038

Against R23, release 1.6 saves 1.58 mW outside the RAMs (11.6 %): the
clock tree 1.16 mW (its leaves are release 1.4's BUFx4 and BUFx8 in
clusters of 32 pins, 974 leaves against 1,038 of BUFx4, BUFx8 and BUFx12f,
and 213 BUFx8 roots against 201 BUFx16f), the registers' clock pins behind
the new gates 0.40 mW (below), the hold buffers 0.14 mW. The logic costs
0.15 mW more, the compares and selects of the gains enables. Against R32
the same design runs 11.9 % faster: 0.74 mW more outside the RAMs, most
of it in the tree (0.22 mW), the repair buffers (0.21 mW, 565 more
cells), the logic (0.19 mW) and the registers (0.12 mW); the tree, logic
and registers grow by 3 to 10 %, less than the clock's 11.8 %.

The gated groups' clock pins, by each run's fit (R23 0.599 fJ, R34
0.602 fJ a clock transition):

.. code-block:: text

   group                          flops   R23 mW   R34 mW   clock rate R34
   u_acs gains_q                    640    0.295    0.146    0.38 G/s
   u_branch_metrics tb_q_q, tb_i_q  480    0.222    0.110    0.38 G/s
   u_branch_metrics ga_q_q, ga_i_q  296    0.136    0.068    0.38 G/s
   update_level_q                    48    0.055    0.001    0.04 G/s
   tau_delay_q                       18    0.020    0.000    0.04 G/s
   u_acs first_q                     16    0.018    0.000    0.01 G/s
   u_branch_metrics reload_q (new)   16      --     0.018    1.90 G/s
   in all                          1514    0.746    0.343

Other logic by unit (mW): the branch metrics 1.649 (R23) and 1.672 (R34);
the ACS with the LMS update and the state array's own logic 1.772 and
1.972 (the synthesized netlist names part of the ACS under the state
array in R34: 0.985 in ``u_acs``, 0.987 at the state array's level); the
best state 0.109 and 0.117; every other unit under 0.10. Registers by unit
(mW, R34): branch metrics 2.270 (R23 2.394), ACS 1.107 (1.265), sample
buffer 0.296 (0.298), best state 0.221, survivor memory 0.195.

Hold buffers by class of the endpoint reached:

.. code-block:: text

   class                                  R23    R32    R34 (cts/groute/eco)
   data u_sample_buffer                   702    211    308  (300/1/7)
   scan shift                             444    162    153  (49/10/94)
   logic u_sample_buffer                  218     --     --
   data u_ring_link                       215     32     26
   data u_state_array.u_acs               210    106    112  (18/77/17)
   data u_state_array                     130     --     49  (1/0/48)
   data u_state_array.u_branch_metrics    128      8      3
   output port                            105     --      5
   data u_register_file                    93     --      7
   data u_state_array.u_best_state         74     12     18
   data u_pilot_estimator                   7      6     36  (2/0/34)
   data u_ring_station                     --     31     27
   data u_state_array.u_delay_tracker      20     16     21
   the rest                               136     33     25
   total                                2,482    617    790

The worst ACS state loop of each state at SS (ps), the own check on each
layout's extraction:

.. code-block:: text

   state  R23    R34       state  R23    R34
   0      155.0  132.3     8      147.5  110.0
   1      142.2  100.1     9      137.7  128.5
   2      131.2  105.3     10     145.5   97.4
   3      128.6  103.8     11     133.5  103.4
   4      160.7  143.6     12     135.6  135.8
   5      140.0  109.2     13     146.2   74.3
   6      159.8  133.9     14     142.7  145.7
   7      168.4  114.9     15     164.0  151.0

Release 1.6's loops keep +74.3 ps and more, 54 ps less than release 1.3's
worst: release 1.3 repaired setup to 70 ps, release 1.6 to 10 ps, and the
gains compare that release 1.5 added now shares the ACS's paths.

6 Paths and picture
===================

The worst setup path at SS in the sign-off is the gains gate's enable of
state 8, +52.7 ps: from ``g_state[4].first_q``, behind the first gate and
so clocked late (325 ps), through the gains sum's full adders, the select
after the decision and the 40-bit compare's AND tree into
``g_state[8].u_gains_gate`` ENA, whose clock pin is reached at 182 ps
against 325 ps at the launching register. That is the path that the
estimate of section 2 named. The layout's own check reads the same path at +38.7 ps on
its extraction, its worst setup of all.

The worst hold at FF, +7.6 ps, is a sample write into the RAM's holding
register (``u_sample_buffer.in_data_q[43]`` to
``g_lane[2].hold_q[123]``); the shift mode's worst is the same path.

The enable paths on the final layout (``make r16-enable-paths``), each
against its gate's clock pin at SS:

.. code-block:: text

   enable pins                             pins  slack ps  worst path
   u_acs g_state[*] u_gains_gate ENA         16      38.7  g_state[4].first_q -> g_state[8] gains gate
   u_acs u_first_gate ENA                     1     349.0  a_first -> first gate
   u_branch_metrics g_pred[*] u_gate ENA     16     348.8  core reset -> g_pred[5] gate
   u_tau_gate ENA                             1     355.1  core reset -> tau gate

The gains enables read +89.0 ps at placement at 0.62 and +74.3 ps at 0.58,
+29.2 ps after the tree and its repair, and +38.7 ps on the final layout.

The layout picture (``doc/layout_r16.png``, and ``doc/floorplan_r16.png``
by unit, ``make r16-picture``) shows the pilot estimator in the north-west
corner beside the register file, as in release 1.3, with a strip of it and
of the frame sequencer in the channel between sample RAMs 0 and 1; the
ACS and LMS update fill the south-centre east of the fourth sample RAM,
down to the core's south edge, with the branch metrics north of them
across the top of the core; the survivor memory stands between and east
of the survivor RAMs, and the output FIFO in the south-east corner by its
pins. The densest routing lies over the ACS and the branch metrics; the
RAM channels carry the sample buffer's wires.

7 Not done, and weaknesses
==========================

- The spare check passes at 93.34 um against 100 um because the state
  array holds the tile east of the sample RAMs in this placement. At
  release 1.2's density of 0.62, and at 0.59, 0.60 and 0.66, the placer
  put the pilot estimator there and the check failed by 0.8 to 2.3 um. The
  cells in the channel between sample RAMs 0 and 1 have no group nearer,
  by the plan's rule of no group in a RAM channel; any later netlist of
  the grade may meet the same miss.
- The density of 0.58 was chosen from four trial densities for the spare
  check, and setup repair to 10 ps for the cell-area goal on that
  placement; both are settings of this netlist at four and eight threads,
  not a property of the design.
- Power meets its goal by 0.21 mW (69.361 against 69.57 mW); T-HB's
  placement at 0.62 read 69.262 mW.
- Hold at FF is +7.6 ps, 2.9 ps under release 1.3's +10.5 ps, and the
  worst state loop +74.3 ps against +128.6 ps.
- The sign-off's mutant check keeps release 1.5's two survivors (the
  reload flag of predecessor 13 held at one in the gate's enable, and the
  gains enable held at one), both in release 1.6's copy, unchanged.
- R34's sign-off command compared no lock (its clone has none beside it);
  ``make test`` in the working folder compares it.
- The equivalence of release 1.6's netlist with release 1.1's RTL is not
  run; the placed netlist is checked against release 1.6's own RTL, and
  the RTL's change against release 1.1 stands on release 1.5's gate proof,
  which release 1.6 runs again on its copy.
