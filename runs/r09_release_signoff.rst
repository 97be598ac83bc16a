.. ==========================================================================
.. r09_release_signoff.rst : clean sign-off of release 1.0
.. ==========================================================================

=====================================
R09 Clean sign-off of release 1.0
=====================================

1 Run
=====

Commit c4b42bb, which holds the testbench fix of R08, was cloned into an
empty folder beside the lock, with ``build/`` on a new empty folder, and
built with::

    make signoff SIGNOFF_ARGS="--record -j 8" THREADS=8
    make handoff
    make handoff-check-bad

The sign-off took 36.2 minutes and gave **SIGNOFF PASS** with 28 checks
passed. Frozen, antenna, rebuilt, levels, faults and record were not
applicable. Every own check passed, the hand-off set was built with its SDC
check, and the altered SDCs failed as they must.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 351 s
   PASS  gatesim      24 of 24 items passed, 1626 s
   PASS  mutants      2 of 2 items passed, 1838 s
   SIGNOFF PASS stcd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   CHECK PASS
   loop_slack: PASS, 16 state loops
   vt_mix: PASS, SLVT is 2.4% of cells (at most 28%)
   clock_report: PASS
   SCAN FLUSH PASS
   RESET XCHECK PASS
   handoff_sta: PASS, func setup at SS: worst slack 77.51 ps, layout 76.78 ps, difference 0.73 ps, at most 5 ps
   handoff_sta: PASS, func hold at FF: worst slack 10.56 ps, layout 10.49 ps, difference 0.07 ps, at most 5 ps
   handoff_sta: PASS, shift setup at SS: worst slack 4269.52 ps, layout 4266.44 ps, difference 3.08 ps, at most 5 ps
   handoff_sta: PASS, shift hold at FF: worst slack 10.56 ps, layout 10.57 ps, difference 0.01 ps, at most 5 ps

The layout is the one of R08, figure for figure, because only the testbench
changed between the two commits and the flow repeats exactly.

2 Comparison with R06
=====================

The table compares release 1.0 with R06, the last pass before the hold
analysis. R07 gave the figures of R06 on a clean checkout.

=========================  ==============  ==============
Figure                     R06             R09
=========================  ==============  ==============
Verdict                    PASS            PASS
Setup slack, SS            +77.1 ps        +86.7 ps
Hold slack, FF             +10.1 ps        +10.2 ps
Worst ACS state loop       +85.1 ps        +100.9 ps
Power                      63.93 mW        63.87 mW
IR drop VDD / VSS          1.70% / 0.69%   1.70% / 0.69%
Synthesized cells          55,053          55,053
Placed cells               66,529          61,130
Hold buffers               7,582           1,996
Cell area (sign-off)       9,800 um2       9,377 um2
DRC and router markers     0 and 0         0 and 0
Lines and branches         99.8% / 99.7%   99.8% / 99.7%
Mutants caught             29/30, 17/20    29/30, 17/20
=========================  ==============  ==============

Of the 63.87 mW, 51.36 mW are the RAMs': 19.36 mW of their Liberty power
(2.42 mW each, mostly the clock pin's internal power, 0.13 mW leakage) and
32 mW that the sign-off adds from the specification's assumption of 6 mW
for each sample RAM and 2 mW for each survivor RAM. The logic, clock tree
and registers take the other 12.5 mW. All these figures come from the
typical corner and the RAMs' typical views, so they are estimates.

The figures that moved are explained in the record of R08: the scan chains
follow the clock gates, and the ECO pads no endpoint that meets its margin.
Synthesis, coverage and mutants did not change. The survivors are the three
of ``doc/verification.rst``, section 2.

3 Worst paths
=============

The worst setup path at SS in ``func`` runs from the best state's stored
selection through the delay tracker's update, about 0.92 ns of full adders
and compare logic between the two registers.

.. code-block:: text

   Startpoint: u_state_array.u_best_state.best_stored[2]$_DFF_P_ (clk)
   Endpoint: u_state_array.u_delay_tracker.tau_q[0]$_DFF_P_ (clk)
      0.3275 ^ u_state_array.u_best_state.best_stored[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.4017 ^ u_state_array.u_best_state.best_stored[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      ...      (AO32, 8 FAx1, compare and select stages)
      1.3190 ^ u_state_array.u_delay_tracker.tau_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      1.4473 ^ u_state_array.u_delay_tracker.tau_q[0]$_DFF_P_/CLK
     -0.0350    clock uncertainty
     -0.0264    library setup time
                                        0.0867   slack (MET)

The delay tracker forms the new delay from the best state's selection in
one cycle, through a ripple of full adders. If the period had to shrink, the
first change would be a faster adder structure on this path and on the
pilot estimator's accumulation, the next path (+77 ps in R06), and then a
second cycle for each, where the specification's recursion allows the
extra latency. The ACS loops, which can take no stage, follow at +101 ps.

The worst hold paths at FF, in ``func`` and ``shift`` alike, are one scan
hop inside the pointer exchange, between two flops of one clock gate.

.. code-block:: text

   Startpoint: u_survivor_memory.u_pointer_exchange.table_slot[4].ancestor[7][2]$_DFF_P_
   Endpoint: u_survivor_memory.u_pointer_exchange.table_slot[4].ancestor[6][2]$_DFF_P_
      0.1673 ^ ...ancestor[7][2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.1960 v ...ancestor[7][2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.1961 v ...ancestor[6][2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
      0.1977 ^ ...ancestor[6][2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    clock uncertainty
     -0.0256    clock reconvergence pessimism
      0.0058    library hold time
                                        0.0102   slack (MET)

The table gives the worst setup slack of each ACS state loop at SS, from
``make check-loops`` on the flow's extraction.

=====  ========  =====  ========  =====  ========  =====  ========
State  Slack ps  State  Slack ps  State  Slack ps  State  Slack ps
=====  ========  =====  ========  =====  ========  =====  ========
0      124.5     4      115.3     8      130.4     12     125.8
1      111.2     5      124.1     9      126.8     13     115.6
2      121.1     6      119.9     10     116.7     14     116.9
3      100.9     7      142.0     11     127.7     15     113.2
=====  ========  =====  ========  =====  ========  =====  ========

4 Hold buffers
==============

The 1,996 hold buffers are those of R08. By the class of the endpoint that
they reach: 548 on the sample bus inputs' registers and the sample buffer,
370 in the ACS, 174 in the branch metrics, 261 on the ring link and 88 on
the ring outputs for the ``shift`` mode, 185 on scan inputs, and 370 on
other short paths. Each class needs its buffers for the reason given in the
record of R07, section 4. The tree stage added 964 and global route 1,032.
The ECO added none.

5 Hand-off set
==============

``make handoff`` took 7.3 minutes and wrote the files below into
``build/handoff``. The manifest gives each with its SHA-256 and names commit
c4b42bb, with one changed file in the work tree (``runs/signoff.csv``,
which ``--record`` rewrote), and this run's SIGNOFF PASS.

=========================  ============  ==================================================
File                       Bytes         Content
=========================  ============  ==================================================
``stcd.gds``               91,767,558    layout, the RAMs as empty cells
``stcd.lef``               24,248        abstract
``stcd_ss.lib``            388,934       timing view at SS
``stcd_ff.lib``            386,448       timing view at FF
``stcd.v``                 15,745,777    final netlist
``stcd_nominal.spef``      71,377,604    parasitics, nominal RC (the kit's one set)
``stcd_func.sdc``          65,743        plain constraints, functional mode
``stcd_shift.sdc``         72,949        plain constraints, scan shift
``stcd_pin_order.txt``     1,595         south pin order
``stcd_manifest.txt``      3,251         manifest
``logs/``                  1,822         SDC check and session logs (9 files)
=========================  ============  ==================================================

``make handoff-check-bad`` then ran the plain session on four altered copies
of the functional SDC (clock period 3% longer, the helper sourced, the
reference pins removed, an unknown port), and each failed as it must.

6 Not run or not checked
========================

The hand-off SDC check is of the project's own, with the weaknesses listed
in ``doc/verification.rst``. Area recovery of the remaining hold buffers by
other means (delay cells, which the flow keeps out) was not tried.
