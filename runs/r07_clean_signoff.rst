.. ==========================================================================
.. r07_clean_signoff.rst : sign-off of a clean checkout, hold by class
.. ==========================================================================

==================================================
R07 Sign-off of a clean checkout, hold by class
==================================================

1 Run
=====

Commit a2828e9 was cloned into an empty folder, with ``build/`` on a new
empty folder, and built with one command::

    make signoff SIGNOFF_ARGS="--record -j 8" THREADS=8

Synthesis, floorplan, placement, clock tree, routing, ECO, fill, GDS and
views were made from committed files, then the whole sign-off command and
the project's own checks ran. The run took 35.5 minutes and gave
**SIGNOFF PASS** with 27 checks passed. Lock, frozen, antenna, rebuilt,
levels, faults and record were not applicable. The lock item was not
applicable because the clone stood in a folder with no lock beside it. The
landing test ``make test`` on the same commit compared the lock and passed.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 425 s
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed, 1399 s
   SIGNOFF PASS stcd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   loop_slack: PASS, 16 state loops
   vt_mix: PASS, SLVT is 1.8% of cells (at most 28%)
   clock_report: PASS
   SCAN FLUSH PASS
   RESET XCHECK PASS

2 Comparison with R06
=====================

R06 signed off the routed layout of R05 after the ECO step had been applied
to it. R07 rebuilt the block from nothing on a later commit whose flow is the
same. The table gives the figures of both runs.

=========================  ==============  ==============
Figure                     R06             R07
=========================  ==============  ==============
Verdict                    PASS            PASS
Setup slack, SS            +77.1 ps        +77.1 ps
Hold slack, FF             +10.1 ps        +10.1 ps
Worst ACS state loop       +85.1 ps        +85.1 ps
Power                      63.93 mW        63.93 mW
IR drop VDD / VSS          1.70% / 0.69%   1.70% / 0.69%
Synthesized cells          55,053          55,053
Placed cells               66,529          66,529
Hold buffers               7,582           7,582
DRC and router markers     0 and 0         0 and 0
Lines and branches         99.8% / 99.7%   99.8% / 99.7%
Mutants caught             29/30, 17/20    29/30, 17/20
=========================  ==============  ==============

No figure moved. The flow runs at a fixed thread count and repeats exactly,
and the ECO that R06 applied by hand to the layout of R05 is the ECO stage
that R07 ran, so both reach the same database.

3 Worst paths
=============

The worst setup path at SS in ``func`` runs inside the pilot estimator, from
a register of the partial sum to bit 36 of the full sum. About 0.94 ns of its
1.30 ns arrival is a ripple of full adders (FAx1 carry outputs) and the
compare logic behind it.

.. code-block:: text

   Startpoint: u_pilot_estimator.partial_low_q[0]$_DFF_P_ (clk)
   Endpoint: u_pilot_estimator.full_q[36]$_DFF_P_ (clk)
      0.2901 ^ u_pilot_estimator.partial_low_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.3623 v u_pilot_estimator.partial_low_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.4235 ^ u_pilot_estimator._5233_/CON (FAx1_ASAP7_75t_L)
      ...      (11 more FAx1 and MAJx2 stages)
      1.2978 ^ u_pilot_estimator.full_q[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                        0.0771   slack (MET)

The sum is formed in one cycle from the two halves of the partial sum. If the
period had to shrink, the first change would be to add that sum over two
cycles, which the estimator can take because it is outside the one-cycle ACS
loop, or to map it to a faster adder. The ACS loops come next, at +85 ps.

The worst hold paths at FF, in ``func`` and in ``shift`` alike, are one scan
hop inside the sample buffer, from a flop on one leaf of a gated clock to a
flop on a leaf that the tree reaches 27 ps later.

.. code-block:: text

   Startpoint: u_sample_buffer.g_lane[3].hold_q[98]$_DFF_P_ (clk / scan_clk)
   Endpoint: u_sample_buffer.g_lane[3].hold_q[99]$_DFF_P_ (clk / scan_clk)
      0.1521 ^ u_sample_buffer.g_lane[3].hold_q[98]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.1816 v u_sample_buffer.g_lane[3].hold_q[98]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.1816 v u_sample_buffer.g_lane[3].hold_q[99]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
      0.1793 ^ u_sample_buffer.g_lane[3].hold_q[99]$_DFF_P_/CLK
      0.0080    clock uncertainty
     -0.0210    clock reconvergence pessimism
      0.0051    library hold time
                                        0.0101   slack (MET)

The table gives the worst setup slack of each ACS state loop at SS, from
``make check-loops`` on the flow's extraction.

=====  ========  =====  ========  =====  ========  =====  ========
State  Slack ps  State  Slack ps  State  Slack ps  State  Slack ps
=====  ========  =====  ========  =====  ========  =====  ========
0      139.8     4      116.7     8      136.8     12     128.5
1      127.5     5      104.2     9      101.0     13     101.8
2      136.1     6      105.6     10     97.5      14     115.4
3      92.9      7      95.9      11     147.5     15     85.1
=====  ========  =====  ========  =====  ========  =====  ========

4 Hold buffers by class
=======================

The routed block carries 7,582 hold buffers (``hold*``), 11.4% of its
66,529 placed cells. ``make hold-classes`` counts them by the stage whose
DEF first holds them and by the class of the endpoint that each reaches,
and then removes them all and times every endpoint again, with wires
estimated from placement. The table gives the buffers of each class.

==================================  =====  ======  =====  =====
Class of the endpoint reached       Tree   Global  ECO    Total
==================================  =====  ======  =====  =====
Scan input (SI) of a scan flop      3,902  785     720    5,408
Data, sample buffer                 359    175     95     629
Data, branch metrics                139    116     34     289
Data, ACS                           95     121     58     274
Data, ring link                     208    36      0      244
Data, register file                 98     21      77     196
Output ports                        87     6       0      93
Other data and logic inputs         211    157     82     449
Total                               5,099  1,417   1,066  7,582
==================================  =====  ======  =====  =====

Without the buffers, the endpoints under the repair margin of 10 ps at FF
fall into the classes below. Skew is the capture clock's arrival less the
launch clock's, with the 5% derates and the reconvergence credit, and data
is the delay from the launch clock to the endpoint. Both are medians.

=======================================  =====  ========  =======  ======  ======
Class (mode, FF)                         Miss   Under 10  Worst    Skew    Data
=======================================  =====  ========  =======  ======  ======
Scan hop between two gated clocks        550    3,574     -17.9    11.6    30.4
Scan hop within one gated clock          2      26        -3.9     10.2    30.4
Input ports (sample bus), both modes     82     88        -30.7    --      --
Data, ACS                                12     97        -3.0     19.3    39.5
Data, register file                      0      117       +6.1     19.2    40.2
Data, sample buffer                      0      152       +1.2     19.1    38.0
Data, ring link (``shift`` only)         21     21        -111.3   134.5   42.1
Output ports, ring (``shift`` only)      10     10        -88.5    --      --
=======================================  =====  ========  =======  ======  ======

The classes have these causes:

- **Scan hops.** The chains were stitched by location only. Almost every
  hop (3,574 against 26) therefore joined flops of two different clock
  gates, whose branches of the tree differ by about 12 ps at FF after the
  credit, against a direct QN-to-SI wire of 30 ps. With the 8 ps hold
  uncertainty and the repair margin of 10 ps, most hops needed one or two
  buffers. This is a flow error: the order of the chains ignored the tree.
- **ECO padding.** The ECO's hold repair added 1,066 buffers although the
  routed block met hold by 9.7 ps against the ECO's margin of 5 ps. The
  router's repair pads endpoints that meet the margin narrowly, for
  coupling and variation that sign-off does not time. This is a flow error
  too. The log lines are kept in ``tools/logs/eco_hold_repair.txt``.
- **Input ports.** The sample bus inputs have a hold budget of 0 at the mean
  clock arrival, and their first registers stand at the pins, clocked at
  about the mean. Uncertainty, derate and the library's hold time then need
  about 30 ps of delay on each of the 84 inputs. These buffers are required
  by the port budget.
- **Functional data.** Short register-to-register paths (shift registers,
  pipeline copies) with 40 ps of data delay meet hold by a few ps, and the
  10 ps margin of the tree and global-route repair pads them. They need
  their buffers at that margin.
- **Ring link and ring outputs in ``shift``.** The one shift clock reaches
  the ring flops through the ring clock's short tree, about 130 ps before
  the core flops at FF. The core flops that capture the ring station's held
  request, and the ring outputs, whose budget counts from the mean arrival
  of the shift clock at the core flops, then miss hold by up to 111 ps in
  ``shift``. In ``func`` these are crossings with a false hold path. The
  D inputs are deselected by ``scan_en`` during shift, but sign-off times
  them, so the buffers stay. The 10 ps of delay that each crossing path
  then carries is far inside its one-period bound.

The two flow errors were fixed and the block was rebuilt in R08: the chains
now follow the clock gates, and the ECO's hold repair keeps to endpoints
under its margin.

5 Not run or not checked
========================

The lock was not compared in this run (section 1). The hold classes are
timed on placement estimates after the buffers are taken out, so their
slacks differ from the routed ones by a few ps. The resizes that hold repair
made are not undone by the count.
