.. ==========================================================================
.. runs.rst : table of layout and sign-off runs
.. ==========================================================================

==========
STCD runs
==========

Every run that decided something is listed below, with the stage it reached
and its main figures. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% OCV unless a record says otherwise. A record of each run stands beside
this table.

===  =========  =============  ========  ========  =========  ========  ===  ==========  ===================================
Run  Commit     Stage reached  WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area        Record
===  =========  =============  ========  ========  =========  ========  ===  ==========  ===================================
R01  aa52164    synthesis      --        --        --         --        --   7,965 um2   ``r01_first_synthesis.rst``
R02  aa52164    placement      +86.5     0         --         --        --   16,107 um2  ``r02_first_placement.rst``
R03  work tree  sign-off       +108.1    0         +10.0      0         0    16,898 um2  ``r03_first_route_and_signoff.rst``
R04  a23c93e+   sign-off PASS  +88.9     0         +9.6       0         0    16,882 um2  ``r04_signoff_pass.rst``
R05  45da9ab    sign-off FAIL  +77.1     0         +10.1      0         0    16,822 um2  ``r05_step_reset_signoff.rst``
R06  e23d43a    sign-off PASS  +77.1     0         +10.1      0         0    16,823 um2  ``r06_signoff_pass.rst``
R07  a2828e9    sign-off PASS  +77.1     0         +10.1      0         0    16,823 um2  ``r07_clean_signoff.rst``
R08  bad6007    sign-off FAIL  +86.7     0         +10.2      0         0    16,400 um2  ``r08_chain_order_signoff.rst``
R09  c4b42bb    sign-off PASS  +86.7     0         +10.2      0         0    16,400 um2  ``r09_release_signoff.rst``
R10  a548330    model study    --        --        --         --        --   --          ``r10_model_study.rst``
R11  a548330    sign-off FAIL  --        --        -17.2      0         --   --          ``r11_eco1_signoff.rst``
R12  c915d6c    part, FAIL     --        --        -28.8      0         0    --          ``r11_eco1_signoff.rst``
R13  390e5c1    part, PASS     +16.1     0         +4.4       0         0    --          ``r11_eco1_signoff.rst``
R14  8e75c87    sign-off FAIL  +16.1     0         +4.4       0         0    16,863 um2  ``r14_release11_signoff.rst``
R15  d7c2a81    sign-off PASS  +16.1     0         +4.4       0         0    16,863 um2  ``r14_release11_signoff.rst``
R16  ecb260b    sign-off PASS  +86.7     0         +10.2      0         0    16,400 um2  ``r14_release11_signoff.rst``
R17  7f9ad43    sign-off PASS  +16.1     0         +4.4       0         0    16,863 um2  ``r17_repeat_and_drc_windows.rst``
R18  8ed2603+   sign-off FAIL  +105.2    0         +11.4      0         0    17,013 um2  ``r18_release12_signoff.rst``
R19  8ed2603    sign-off PASS  +105.2    0         +11.4      0         0    17,013 um2  ``r18_release12_signoff.rst``
R20  f429587    sign-off PASS  +105.2    0         +11.4      0         0    17,013 um2  ``r18_release12_signoff.rst``
R21  fd512b5    timing only    -23.1     -244.2    --         --        --   --          ``r21_g950_signoff.rst``
R22  428a641+   sign-off FAIL  +92.3     0         +10.5      0         0    17,154 um2  ``r21_g950_signoff.rst``
R23  428a641    sign-off PASS  +92.3     0         +10.5      0         0    17,154 um2  ``r21_g950_signoff.rst``
R24  063d745    sign-off PASS  +92.3     0         +10.5      0         0    17,154 um2  ``r21_g950_signoff.rst``
R25  c3e1e49+   trials         +74.3     0         +10.0      0         --   --          ``r25_release14.rst``
R26  work tree  layout         +88.0     0         +4.2       0         --   --          ``r25_release14.rst``
R27  d8922c7    sign-off FAIL  +101.3    0         +9.4       0         0    16,836 um2  ``r25_release14.rst``
R28  d8922c7    sign-off OPEN  +101.3    0         +9.4       0         0    16,836 um2  ``r25_release14.rst``
R29  7567cd6    hand-off 1.4   --        --        --         --        --   --          ``r29_release15.rst``
R30  work tree  trials         +42.8     0         +10.1      0         --   16,982 um2  ``r29_release15.rst``
R31  9be69a9    sign-off PASS  +51.8     0         +8.9       0         0    16,982 um2  ``r29_release15.rst``
R32  6aa7a14    sign-off PASS  +51.8     0         +8.9       0         0    16,982 um2  ``r29_release15.rst``
R33  work tree  trials         +38.7     0         +10.0      0         --   17,096 um2  ``r33_release16.rst``
R34  9b51d2c    sign-off PASS  +52.7     0         +7.6       0         0    17,096 um2  ``r33_release16.rst``
R35  2515e4c    sign-off PASS  +52.7     0         +7.6       0         0    17,096 um2  ``r33_release16.rst``
R36  work tree  trials         +45.2     0         +10.1      5         --   16,989 um2  ``r36_release17_18.rst``
R37  0792382    sign-off PASS  +49.4     0         +9.3       5         0    16,989 um2  ``r36_release17_18.rst``
R38  4b7f1ff    sign-off FAIL  +31.6     0         +3.6       2         0    17,156 um2  ``r36_release17_18.rst``
R39  work tree  trials         +40.0     0         +7.5       2         --   17,151 um2  ``r36_release17_18.rst``
R40  0a87acd    sign-off PASS  +40.0     0         +7.5       2         0    17,151 um2  ``r36_release17_18.rst``
R41  work tree  layout         +55.8     0         +10.1      18        0    --          ``r41_release19_110.rst``
R42  work tree  ECO            +45.4     0         +10.1      5         0    --          ``r41_release19_110.rst``
R43  ce0dfdf    sign-off PASS  +49.4     0         +9.3       5         0    16,989 um2  ``r41_release19_110.rst``
R44  ce0dfdf    sign-off PASS  +40.0     0         +7.5       2         0    17,151 um2  ``r41_release19_110.rst``
===  =========  =============  ========  ========  =========  ========  ===  ==========  ===================================

R04 ran on commit a23c93e with the flow changes of its record in the work
tree, committed right after it as the next commit. ``signoff.csv`` holds
the figures that the sign-off command's ``--record`` wrote for R09, which
signed off release 1.0 (rows ``stcd``), and for R15, which signed off
release 1.1 (rows ``stcd_eco1``). R11 is ECO 1 on R09's
layout, whose sign-off failed equivalence, parasitics and hold before the
run was stopped, so its setup slack and the later checks have no figure.
R12 and R13 ran six checks on the ECO after the fixes of its cones and of
its new registers' names (R11 record, section 5). R13 passed the five that
were asked for. R14 and R15 ran ``make eco1-signoff`` from clean checkouts.
R14 failed only the gate-level runs of the patched synthesized netlist,
through a simulator fault that the testbench of R15 works round, and R15
signed off release 1.1. R16 signed off release 1.0 again from a clean checkout of
the later make files, with R09's figures. R17 repeated release 1.1's target on a
machine with no earlier results, with R15's figures, and drew four more
sets of DRC windows on each release's layout. R18 to R20 ran ``make
r12-signoff`` on release 1.2, the new base layer with spare cells: R18 in
the working folder, which failed ``record`` for want of recorded figures and
the floorplan check on the starting utilization, R19 from a clean checkout
of the same commit, which signed off with the same floorplan check failing,
and R20 from a clean checkout after that check's change, which signed off
release 1.2 with every own check passing. ``signoff.csv`` holds R20's
figures as rows ``stcd_r12``. R21 to R23 are the 950 MHz grade (release
1.3): R21 timed release 1.2's final layout at the grade's 1.052 ns with no
new layout, R22 ran ``make g950-signoff`` in the working folder without
``--record`` and failed ``record`` alone, and R23 ran it from a clean
checkout with ``--record``, whose figures are the rows ``stcd_g950``; R24
repeated R23 on a later commit with the same layout and figures. The
WNS of R21 is at 1.052 ns; every later grade figure is too.
R25 to R28 are release 1.4, power and hold recovery of release 1.2: R25
reports on R20's layout and the trials of settings, judged at the tree and
global route stages (its row gives the chosen trial's figures at global
route), R26 the first full layout of the chosen settings with release
1.2's ECO hold margin, whose hold after the finish stage fell under the
goal (the flow's own timing, no sign-off), R27 ``make r14-signoff`` in the
working folder without ``--record``, which failed ``record`` alone with
the power goal open, and R28 the same target from a clean checkout with
``--record``, whose figures are the rows ``stcd_r14``. R26 ran on d8922c7's
flow but the ECO hold margin, in the working tree before that commit.
R29 to R32 are release 1.4's hand-off and release 1.5: R29 found why
release 1.4's hand-off SDC check stopped (the router's delay for inputs
that switch together) and wrote release 1.4's set with its manifest on a
copy of R28's build folder, R30 judged release 1.5's RTL change and its
layout in trials (its row gives the last trial's own figures after the
finish stage), R31 ran ``make r15-signoff`` from a clean checkout with
``--record``, whose figures are the rows ``stcd_r15`` and whose own checks
failed on the equivalence check's bad input of that commit alone, and R32
ran it from a clean checkout of the commit that holds those rows, with the
same layout and figures.
R33 to R35 are release 1.6, the 950 MHz grade of release 1.5: R33 reported
release 1.5's design placed at the grade's constraints and judged eight
trial layouts (its row gives the chosen trial's own figures after the
finish stage: the own setup check, the flow's hold at FF, global route's
overflow), R34 ran ``make r16-signoff`` from a clean checkout with
``--record``, whose figures are the rows ``stcd_r16``, and R35 ran it from
a clean checkout of the commit that holds those rows, with the same layout
and figures.

R36 to R40 are releases 1.7 and 1.8, releases 1.5 and 1.6 with the ring
link's guard mended: R36 ran the ring reset check and the first layouts
and trials (its row gives release 1.7's chosen trial after the finish
stage), R37 signed off release 1.7 from a clean checkout with
``--record`` (rows ``stcd_r17``), R38 release 1.8 at release 1.6's
settings, which failed its area and hold goals, R39 tried four settings
of release 1.8 (its row gives the chosen trial by the sign-off's timing
check alone), and R40 signed off release 1.8 with ``--record`` (rows
``stcd_r18``). Their overflow is the global route stage's tracks over the
adjusted capacity, every one with free tracks; detailed routing left no
violation.

R41 to R44 are releases 1.9 and 1.10, releases 1.7 and 1.8 with the
overrun flag kept on a cut read of STATUS: R41 laid out release 1.9's
netlist anew at release 1.7's settings, which missed the power and area
goals (its row gives the flow's figures after the finish stage; its area
was not measured by the sign-off), R42 ran the functional ECO on release
1.7's and 1.8's layouts in the working folder (its row gives release
1.9's ECO by the flow's own timing), and R43 and R44 signed off releases
1.9 and 1.10 from clean checkouts with ``--record`` (rows ``stcd_r19`` and
``stcd_r110``). Overflow and DRC are counted as for R36 to R40; the ECO
routed its nets with no violation.

The area is the synthesized cell area for R01, the placer's design area
(cells, RAMs, taps and scan buffers) for R02, and from R03 on the sign-off
command's cell area plus the 7,022 um2 of the eight RAMs.
