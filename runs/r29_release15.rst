.. ==========================================================================
.. r29_release15.rst : R29 to R32, hand-off of 1.4 and release 1.5
.. ==========================================================================

==============================================================
R29 to R32: release 1.4's hand-off, and release 1.5's gates
==============================================================

1 Runs
======

R29 finds why release 1.4's hand-off stopped at its SDC check, on R28's
layout with no new layout. R30 is release 1.5's RTL change, judged in
synthesis, in simulation and on trial layouts. R31 and R32 are release
1.5's sign-off from clean clones.

====  =============  ==================================================  ==========
Run   Commit         Result                                              Time
====  =============  ==================================================  ==========
R29   76bfaaf work   cause of the 5.71 ps: the router's delay for        6 min
      tree, then     inputs that switch together; ``make handoff
      7567cd6        RELEASE=1.4`` on a copy of R28's build folder
                     writes its manifest (clean tree, 7567cd6)
R30   work tree      four synthesis variants, the gate check, a review,  --
      before         the netlist X check, and seven trial layouts
      1d8cead        judged at the tree, global route and final stages
R31   9be69a9,       **SIGNOFF PASS**, 29 checks passed, the frozen      63 min
      clean clone    check and the three goals among them; every own
                     check passed but the equivalence check's bad input
                     of that commit (one gains gate held closed), which
                     ended undecided at 420 s (section 3.4)
R32   6aa7a14,       **SIGNOFF PASS**, 30 checks passed, the frozen      58 min
      clean clone    check, the three goals and the record of R31's
                     figures among them; every own check of that commit
                     passed; R31's layout by MD5; the gate proof, added
                     later, passed in the same clone (section 3.4)
====  =============  ==================================================  ==========

R31 ran ``make r15-signoff SIGNOFF_ARGS="--record -j 8" THREADS=8`` from a
clean clone with an empty build folder. It rebuilt release 1.0's final
layout with R09's DEF by MD5 (``b4ec3c4b...``, the frozen check's start)
and release 1.5's final layout with the DEF of R30's last trial by MD5
(``77980a9a...``), so the trial's figures below hold for the release.
In its clone, at 3407cee (after the spare map's rule was extended to
release 1.5), ``make handoff RELEASE=1.5`` wrote release 1.5's set with
its manifest: 1,501 spares, and the SDC check 0.07, 0.01, 0.03 and
0.01 ps apart, with 4.11 ps of the router's delay for inputs that switch
together on functional setup. ``make handoff-check-bad RELEASE=1.5`` found
all five bad inputs. R32 ran ``make r15-signoff SIGNOFF_ARGS="-j 8"
THREADS=8`` from a clean clone of 6aa7a14, which holds R31's figures as
rows ``stcd_r15`` and the equivalence check's bad input of the release's
known fault. In R32's clone, at 537139f, ``make eco1-finish``, ``make
r12-finish``, ``make g950-finish`` and ``make r14-finish`` then rebuilt
releases 1.1 to 1.4 with the DEFs of R15 (``ff8ecc11...``), R20
(``271f8213...``), R23 (``1a3c1dbd...``) and R28 (``dcd85b61...``), in 4 to
5 minutes each.

2 R29: release 1.4's hand-off check
===================================

R28's final layout and its own SPEF were timed in the plain timer and in
the router, four threads each. The plain session of the hand-off check
read +93.73 ps of functional setup at SS, with the OA332x1
``u_state_array.u_acs._24456_`` at 54.66 ps. The router, reading the
layout as its final stage does, read +88.02 ps and 59.70 ps, the final
report's figures. Both sessions give the arc the same table lookup (B1
fall to Y fall, input slew 28.5 ps, Pi model C1 1.955 fF, Ceff 1.958 fF,
P 1.0, V 0.63 V, T 100 C, table value 52.07 ps). The router adds one term
that the plain timer lacks:

.. code-block:: text

   Inputs that switch together: delay 4.786, slew 0.839

With the 5 % late derate this is 59.70 against 54.67 ps. The router times
a gate's inputs that carry the same signal as switching together. B1, A1
and C2 of the OA332x1, and the inputs of the full adders behind it, all
come from ``g_state[3].decision_q[0]``, and the full adders take 5.1 to
7.2 ps each of the same delay. The table gives each setting changed alone,
from each session's start.

.. code-block:: text

   session, one setting changed                     func setup SS   OA332x1 B1 to Y
   plain timer, hand-off check as it stood          +93.73 ps       54.66 ps
     kit's SEQ Liberty for the hand-off copies      +93.73          54.66
     SS and FF Liberty in two scenes                +93.73          54.66
     committed SDC with the helper                  +93.73          54.66
     SPEF read once, before the SDC                 +93.73          54.66
     delay calculator arnoldi                       +90.05          54.46
     delay calculator lumped_cap                    +99.69          54.33
     sign-off's own SPEF                           +101.30          54.42
   router, as the final stage read it               +88.02          59.70
     hand-off netlist, SPEF, plain SDC, SS Liberty  +88.02          59.70
     joint switching off                            +93.58          54.67

Derates, the reconvergence credit (17.90 against 17.95 ps), operating
conditions and the SPEF are the same in both sessions. The sign-off's
+101.3 ps comes from its own extraction, with no such model.

The hand-off now times the final layout once more in the router, with and
without that delay (``scripts/handoff_layout.tcl``; the router's command
is in ``tools/handoff_hooks.tcl``), and writes ``logs/layout_timing.txt``
into the set. The SDC check requires the first figure to equal the
layout's report to 0.01 ps, then compares the plain session with the
report's figure plus the delay, within the unchanged 5 ps. A new bad input
(setup uncertainty 35 to 42 ps) fails by 6.85 ps; against the report alone
it would have passed at 1.29 ps.

.. code-block:: text

   check (release 1.4)      plain      layout   joint   before   after
   func setup SS            93.73      88.02    +5.56   5.71     0.15
   func hold FF             10.14      10.15    +0.00   0.01     0.01
   shift setup SS         4392.26    4392.38    +0.00   0.12     0.12
   shift hold FF            10.14       7.71    +0.00   2.43     2.43

``make handoff RELEASE=1.4`` at 7567cd6 wrote the set and its manifest on
a copy of R28's build folder (DEF ``dcd85b61...``), and ``make
handoff-check-bad RELEASE=1.4`` found all five bad inputs. For releases 1.0
to 1.3 the router reproduced all sixteen final-report figures. The delay is
+0.67, +0.51, +0.42 and +1.26 ps of functional setup, and +4.32 ps of shift
setup in releases 1.0 and 1.1, on one AO32x1 of the ring station, most
likely R06's 4.3 ps, whose layout is not kept. Their SDC checks pass with
the new script (1.2 and 1.3 by their make targets, 1.0 and 1.1 by the
targets' command lines, on the copy of the build folder):

.. code-block:: text

   release 1.0: 0.06, 0.07, 1.25, 0.01 ps
   release 1.1: 0.11, 0.08, 1.72, 0.08 ps
   release 1.2: 0.06, 0.29, 0.06, 0.90 ps
   release 1.3: 0.07, 0.00, 4.32, 0.73 ps

Their full sets were not built again, since the copy had no GDS or views
of them. Left open: the hand-off SDC takes the port budgets' reference
register at SS alone and the layout over both corners, 4.32 ps of release
1.3's shift setup and 2.43 ps of release 1.4's shift hold. The joint-input
delay was not checked against a circuit simulation.

3 R30: the RTL change
=====================

3.1 Quiet registers of release 1.4
----------------------------------

From R28's sign-off (``scripts/power_groups.py`` on its per-instance power
and activity), the register groups whose output changes at under 5 % of
their clock edges, with the fit's clock-pin power (0.596 fJ a clock
transition) and the source of their next value:

.. code-block:: text

   group                              flops  clock pins  rate G/s  changes  next value from
   u_acs g_state[].gains_q              640   0.293 mW     0.77     0.036   winner's gains plus its pending update
   u_branch_metrics tb_q_q, tb_i_q      480   0.220 mW     0.77     0.020   predecessor's gb or seed, times the B level at the delay
   u_best_state group_gains_q           160   0.073 mW     0.77     0.017   gains of the group's best survivor
   u_branch_metrics ga_q_q, ga_i_q      296   0.136 mW     0.77     0.036   predecessor's ga or seed
   u_state_array update_level_q          48   0.049 mW     1.70     0.000   LMS levels of tau_delay_q[2]
   u_best_state best_gains               40   0.018 mW     0.77     0.002   gains of the best group
   u_state_array tau_delay_q             18   0.018 mW     1.70     0.001   delay of B1, a pipeline
   u_acs g_state[].first_q               16   0.016 mW     1.70     0.000   first-step flag at B3
   (268 more groups, 0.27 mW together, none over 0.009 mW)

The changes column is per flip-flop and clock edge. At the level of a
whole register the gains change far more often: in the workload a
survivor's 40 gain bits differ from the winner's on 39 to 63 % of its
steps, and each field (ga_i, ga_q, gb_i, gb_q) on 14 to 46 %, since each
LMS update moves a few low bits.

3.2 Enables
-----------

Each group got the enable its cause allows (specification, section 12).

- ``gains_q`` follows the winner's gains, which are known only after the
  decision: a data-driven enable, the selected candidate against the
  register, after the 4-to-1 select. Four compares beside the ACS compare
  would leave only a 1-bit select after the decision, for four times the
  area. One gate a state (40 flip-flops), since the 16 survivors change at
  different steps.
- The branch metrics' copies and products change only after the
  survivor's gains, the delay or the seed did, each known a cycle ahead:
  a registered reload flag a predecessor, set by that survivor's gains
  gate, by a move of the tracker's delay and by a step among a frame's
  first eight, cleared by a step. The existing gate of each predecessor
  takes it.
- ``tau_delay_q``, ``update_level_q`` and ``first_q`` never change in the
  workload outside frame starts. The delay pipeline and the levels share
  one gate that opens while a stage differs from its input, and the
  first-step copies one that opens with the flag at B3 or A.
- ``group_gains_q`` was gated in the first variant, after the best-state
  search, and dropped (section 3.3). ``best_gains`` (0.018 mW) would need a
  40-bit compare for 0.016 mW, and the 268 small groups, 0.27 mW together
  and none over 0.009 mW, were left as they are.

The review of section 3.4 added a frame-start load to the gains and delay
gates.

3.3 Cost in synthesis
---------------------

Four variants were synthesized under the locked constraints (release 1.1:
59,340 cells, 8,395.3 um2):

.. code-block:: text

   variant                                     cells    area um2   SLVT
   A  every gate, best-state gains included    62,051   8,711.8    7.1 %
   B  A without the gains gates                60,301   8,522.6    4.5 %
   C  A without the best-state gains gates     60,863   8,560.4    4.2 %
   D  neither                                  59,338   8,417.0    2.9 %
   release 1.5 (C with the review's fix)       60,801   8,555.6    4.2 %

The gains gates cost 143 um2 and the best-state gates 105 um2, more than
their compares and gates alone, because their enables became the block's
longest paths in synthesis and the cells around them were sized up. Release
1.4's layout left 177 um2 under the area goal, so the best-state gates
(0.07 mW by the fit) were dropped. Release 1.5's netlist against release
1.1's, by kind (``make r15-synth-cells``):

.. code-block:: text

   kind            1.1              1.5           cells   area um2
   XOR2          660   105.9     877   140.7      +217      +34.8
   XNOR2         259    41.5     390    62.6      +131      +21.0
   OAI21         792    92.4     612    71.4      -180      -21.0
   OA332        2050   328.8    2169   347.9      +119      +19.1
   AOI21         254    29.6     407    47.5      +153      +17.8
   AND4          184    18.8     347    35.4      +163      +16.6
   DFFHQN      10926  3186.6   10942  3191.3       +16       +4.7
   ICG           212    55.6     230    60.4       +18       +4.7
   total       59348 15275.0   60809 15435.3     +1461     +160.2

(The totals count the RAMs' area.)

3.4 Review, checks and proof
----------------------------

One review of the change by a reviewer outside it, before the release's
layout, ran both releases side by side in the testbench (every run at 16
states, six at 8) and in a harness of the state array with random frames,
gaps and resets, comparing every port and every gated register at every
edge: no difference. Its findings are DR-21 to DR-24 of the design review.
DR-21 was a fault: in a four-state netlist run from power-up, the gains
and delay gates compared an unknown register with itself and kept it
unknown, so every bit word of ``frames`` came out unknown. Both gates now
also open at a frame's first steps, and ``make r15-netlist-xcheck`` runs
the testbench on the synthesized netlist in four states (96 of 96 frames
decoded, every output known; the same run with the delay gate tied closed
fails).

``make r15-check-gates`` counts, for each of the 34 gates in the
``workload`` and ``core_reset`` runs, the edges at which release 1.1
clocked the group, those at which the group held its value, and those at
which the gate closed, and fails on a dropped change or a gate that never
closes on a hold edge. Every gate passed with no dropped change. A few
rows of the workload's table:

.. code-block:: text

   gate                                 flops  old edges   hold   closed   opened
   u_acs.g_state[0].u_gains_gate           40    16480    10000     9904     6576
   u_acs.g_state[7].u_gains_gate           40    16480     6142     6046    10434
   u_acs.u_first_gate                      16    36440    36408    36312      128
   u_branch_metrics.g_pred[0].u_gate       60    16480     9994     9799     6681
   u_branch_metrics.g_pred[7].u_gate       60    16480     6232     5962    10518
   u_tau_gate                              66    36440    35635    35552      888

The copy with state 5's gains gate held open fails on that gate alone
(``make r15-check-gates-bad``).

The placed netlist is equal to release 1.5's RTL (``make
r15-equivalence``, 86 s), and the check finds the release's known fault
(``make r15-equivalence-bad``, 245 s). The netlist against release 1.1's
RTL, with clock gates read as enables, ended undecided twice, at 420 s and
at 2,400 s, with no relation between the registers found (``make
r15-equivalence-r11``): the registered enables hold only under an
invariant. The same search on the netlist with one gains gate held closed
also ended undecided at 420 s (``make r15-equivalence-closed-gate``).
The change itself is proved gate by gate (``make r15-gate-proof``,
SymbiYosys with k-induction at depth 4 on release 1.5's state array, 118 s
on four cores). For each of the 34 gates it proves that the new enable is
high only where release 1.1's is, and that wherever release 1.1's enable
is high and the new one low, the group's next value equals its present
value. The auxiliary invariants are the ones the hand argument of section
3.2 uses: the first-step copies equal ``a_first``; a predecessor whose
reload flag is low past a frame's first steps holds the copies and
products of its survivor's present gains and of ``tau_history_q``; the
LMS levels are those of ``tau_delay_q[3]``. The assumptions are the
functional mode (``scan_en`` low), a reset in the first cycles, and resets
of two edges or more, which a second proof shows of the reset
synchronizer with ``scan_mode`` low. The best state and the delay tracker
are left free, and each product is an entry of a free table of its two
inputs, both of which can only widen what is proved. The branch-metric
copies are proved two predecessors a task, since all sixteen in one task
stalled the base case for over half an hour. The proof fails on a copy
whose reload flag misses a move of the delay and on a synchronizer that
releases with one flop (``make r15-gate-proof-bad``). With the netlist's
equivalence with release 1.5's RTL, every gated register of the netlist
holds release 1.1's value at every cycle.

Every run of the locked testbench passes on release 1.5's copy (``make
r15-test``, 16 of 16), as do ``make r15-lms-check`` (268,435,456 values at
16 states and 134,217,728 at 8, none differing from the model), ``make
r15-exact-long`` (4,096 frames at step sizes 6 and 7, none in error) and the four-state reset run.

4 Trials
========

Every trial ran release 1.5's stages in a scratch folder. Power is the
sign-off's own where a column says so, otherwise ``scripts/power_estimate.tcl``
at TT under the activity of T1's power run, outside the RAMs (on T1's final
layout it reads 11.807 mW where the sign-off read 11.651 mW, 1.3 % high).

.. code-block:: text

   trial  settings and RTL                       stage   power mW   area um2  tree  hold  setup ps
   T1     variant C, release 1.4's settings      final   11.651 *   9,976.0   1505   676   +60.5
   T2     T1, hold cells barred before the tree  final   11.621     9,987.7   1160   677   +87.2
   C1     T2, leaf clusters 32 pins over 45 um   tree    11.757        --     1110    --   +64.1
   C2     T2, 48 pins over 45 um                 tree    11.791        --     1021    --   +50.2
   C3     T2, 40 pins over 60 um                 tree    12.141        --     1397    --   +63.7
   S20    T2, setup margin 20 ps                 groute  11.660     9,988.7   1160   633   +51.5
   S30    T2, setup margin 30 ps                 groute  11.624     9,958.2   1160   621   +41.5
          the same, routed                       final   11.552     9,961.5   1160   670   +52.7
   R4     S30, BUFx4 under each gate             groute  11.902    10,002.3   1266  1227   +43.9
   F3     S30 settings, review's fix (release)   final   11.300 *   9,959.8   1189   617   +42.8

   * the sign-off's own power run (T2's estimate at groute: 11.694 mW)

- T1 placed with the kit's hold cells free, as release 1.4's settings
  have them from the tree on. Placement repair put an HB1xp67 on
  ``scan_in[2]``, and the floorplan check, which traces each chain through
  buffers and inverters, found five chains open. The leaf count also rose
  to 990 BUFx4. T2 bars the hold cells until the tree
  (``flow/r15_settings.tcl``), and its tree took 1,160 cells and 2.28 mW
  against T1's 1,505 and 2.61 mW.
- Larger leaf clusters (C1 to C3) gave fewer leaves at C2 but more power
  in each, so release 1.4's 32 pins over 30 um stay.
- A setup margin of 30 ps took 26 um2 and 0.07 mW off at global route,
  with the ECO stage at +52.7 ps where +20 ps is needed; at 20 ps repair
  sized up more. BUFx4 at each gated root (R4) lengthened the tree and
  doubled the hold buffers.

5 Release 1.5 against R28 and R20
=================================

Sign-off figures of R31 (recorded in ``runs/signoff.csv`` as rows
``stcd_r15``), against R28 (release 1.4) and R20 (release 1.2):

.. code-block:: text

   figure                         R20 (1.2)      R28 (1.4)      R31 (1.5)
   power at the workload          64.02 mW       63.17 mW       62.67 mW   goal 62.75
   outside the RAMs               12.66 mW       11.81 mW       11.30 mW
   clock (tree, clock gates)       3.17 mW        2.48 mW        2.36 mW
   registers                       4.74 mW        4.69 mW        4.33 mW
   other logic                     4.74 mW        4.63 mW        4.61 mW
   leakage                         1.136 mW       1.125 mW       1.131 mW
   cell area                       9,990.6 um2    9,813.6 um2    9,959.8 um2  goal 9,990.6
   setup at SS                    +105.2 ps      +101.3 ps      +51.8 ps
   setup at SS, own check            --          +88.0 ps       +42.8 ps    at least +20
   hold at FF                     +11.4 ps       +9.4 ps        +8.9 ps     goal +4.4
   worst ACS state loop           +135.7 ps      +123.3 ps      +127.5 ps   (state 11)
   worst gate enable                 --             --          +63.1 ps    (a gains gate)
   hold buffers                    1,956          840            617        at most 1,000
   clock-tree buffers              1,163          1,092          1,189
   clock gates                     212            212            230
   sign-off clock skew figure      162.9 ps       51.2 ps        39.9 ps
   own clock check, clk            40.9 ps        53.0 ps        42.9 ps
   SLVT share                      3.4 %          2.2 %          3.4 %      at most 28 %
   static IR drop VDD / VSS        1.70 / 0.69 %  1.70 / 0.69 %  1.71 / 0.70 %
   synthesized cells               59,340         59,340         60,801
   placed cells                    66,585         65,483         66,911
   utilization                     60.3 %         59.7 %         60.2 %
   signal wire                     445,988 um     444,410 um     449,030 um
   DRC and router markers          0 and 0        0 and 0        0 and 0
   lines and branches covered      99.8, 99.7 %   99.8, 99.7 %   99.8, 99.7 %
   mutants caught                  29/30, 17/20   29/30, 17/20   29/30, 15/20

Power by group outside the RAMs (``scripts/power_groups.py`` on R31's
files; R28's in the record R25 to R28, section 2.1):

.. code-block:: text

   group              cells  internal switching  leakage  total mW   R28 total
   register           11026     3.685     0.607    0.034     4.326      4.693
   logic              48765     1.639     2.133    0.055     3.827      3.730
   clock tree          1189     0.794     1.428    0.003     2.224      2.352
   repair buffer       3168     0.097     0.627    0.005     0.729      0.818
   clock gate           230     0.117     0.019    0.001     0.137      0.129
   port buffer          135     0.007     0.028    0.000     0.035      0.053
   hold buffer          617     0.012     0.008    0.000     0.020      0.030

The gated groups' clock pins, by the fit (0.595 fJ a clock transition):

.. code-block:: text

   group                          flops   R28 mW   R31 mW   clock rate R31
   u_acs gains_q                    640    0.293    0.144    0.38 G/s
   u_branch_metrics tb_q_q, tb_i_q  480    0.220    0.110    0.38 G/s
   u_branch_metrics ga_q_q, ga_i_q  296    0.136    0.068    0.38 G/s
   update_level_q                    48    0.049    0.001    0.04 G/s
   tau_delay_q                       18    0.018    0.000    0.04 G/s
   u_acs first_q                     16    0.016    0.000    0.01 G/s
   u_branch_metrics reload_q (new)   16      --     0.016    1.70 G/s
   in all                          1514    0.732    0.339

Logic by unit, outside registers, clock and buffers: the ACS with the LMS
update and the state array's own logic 1.832 mW (R28: 1.736 mW, the
compares of the gains gates), the branch metrics 1.620 mW (1.614), every
other unit under 0.11 mW. Registers by unit: branch metrics 2.243 mW
(2.388), ACS 1.083 mW (1.236), the state array's own 0.028 mW (0.098).

Each change was judged where it first showed (section 4): the gates at
synthesis for area (section 3.3) and on T1's layout for power (63.01 mW
at the sign-off against 63.17 mW), hold cells barred before the tree at
the tree stage (2.33 against 2.67 mW of tree, placement's chain trace
whole), the setup margin at global route (0.07 mW and 26 um2).

6 Paths and picture
===================

The worst setup path at SS in the sign-off is release 1.0's, the pilot
estimator's full-adder accumulation (``partial_low_q[0]`` to
``full_q[36]``), +51.8 ps. The layout's own worst, on its extraction, is
+42.8 ps from the best state's ``best_stored[15]`` into the delay
tracker's ``tau_q[1]``. The worst hold at FF, +8.9 ps, is a B3 residual
into an ACS survivor's stored residual (``g_state[11].a_residual[0][10]``
to ``g_state[11].stored_q[10]``), a short path that repair brought to its
margin.

The worst enable path (``make r15-enable-paths``), each against its gate's
clock pin at SS:

.. code-block:: text

   enable pins                           pins  slack ps  worst path
   u_acs g_state[*] u_gains_gate ENA       16      63.1  g_state[6].pending_q[30] -> g_state[1] gains gate
   u_acs u_first_gate ENA                   1     354.4  core reset -> first gate
   u_branch_metrics g_pred[*] u_gate ENA   16     374.7  core reset -> g_pred[8] gate
   u_tau_gate ENA                           1     370.2  core reset -> tau gate

The gains path runs from a predecessor's pending update through the gains
sum, the 4-to-1 select after the decision and the 40-bit compare. Every
state loop is positive, the worst +127.5 ps (state 11), and the loop check
counts the gains registers among each state's 109 registers.

The layout picture (``doc/layout_r15.png``) shows the state array in the
middle of the core between the sample RAMs on the west and the survivor
RAMs on the east, as in releases 1.2 and 1.4, with the ACS at its centre
(``doc/floorplan_r15.png``) and the branch metrics around it. The densest
routing lies over the ACS and the branch metrics; no region is empty or
crowded against a RAM's pins.

7 Not done, and weaknesses
==========================

- The netlist against release 1.1's RTL, with clock gates read as
  enables, ended undecided (section 3.4); the change is
  proved gate by gate instead, on the state array with the best state and
  the delay tracker left free and with resets of two edges or more assumed
  (proved of the synchronizer separately).
- The sign-off's mutant check keeps two more survivors than release 1.4:
  the reload flag of predecessor 13 held at one in the gate's enable, and
  the gains enable held at one. Both only keep a gate open, which no port
  shows. The gate check catches the first (the target's bad input with
  the reload flag of predecessor 13 forced, run in R30) and the second
  kind (its committed bad input).
- Two trial placements of the same netlist, with and without hold cells
  barred at placement (T1 and T2), differed by 345 clock-tree buffers and
  0.33 mW of tree power at the tree stage, and the release meets its power
  goal by 0.085 mW.
- The best-state group gains (0.07 mW) and ``best_gains`` (0.02 mW) stay
  ungated, for area.
- Spare groups follow the placement: 79 where release 1.2 has 81.
- Hold at FF is +8.9 ps, 2.5 ps under release 1.2's +11.4 ps.
- The four-state netlist run takes a copy of the testbench whose edge
  checks accept 10.5 ps after the edge, and runs one test on the
  synthesized netlist without the clock tree.
