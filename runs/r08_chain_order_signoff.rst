.. ==========================================================================
.. r08_chain_order_signoff.rst : chains by clock gate, gate-level failure
.. ==========================================================================

=====================================================
R08 Chains by clock gate, failed on gate-level runs
=====================================================

1 Run
=====

Commit bad6007 holds the two fixes of R07 (scan chains that follow the
clock gates, an ECO hold repair that pads no endpoint that meets its
margin), the COMMIT cases of the testbench, the hand-off target, and a final
report that reads its constraints again after the parasitics. It was cloned
into an empty folder beside the lock and built with::

    make signoff SIGNOFF_ARGS="--record -j 8" THREADS=8

The run took 35.7 minutes. The sign-off command gave **SIGNOFF FAIL** with
27 checks passed and one failed, and every own check passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 337 s
   FAIL  gatesim      12 of 24 items passed, 1546 s
           fail final/test=ring: fails from seed1, seed3: %Error: stcd_bench_pkg.sv:88:
             Assertion failed in stcd_bench_pkg.stcd_bench.finish_run: 1 errors
   SIGNOFF FAIL stcd (not signed off): 27 passed; failed: gatesim; not applicable: frozen,
     antenna, rebuilt, levels, faults, record

2 Cause and fix
===============

Every run on the final netlist failed from the random starts 1 and 3 with
one error at the second clock edge::

   1.764 ns  ERROR  word 8e054984 of channel 2 arrived with no frame of that channel complete

The design's reset takes effect at the outputs right after the second edge
of a reset, and the interface specification lets a transfer at the first
or second edge complete. At power-up the gate-level runs start every
register and every uninitialised testbench variable at random. From starts
1 and 3, ``bit_valid`` was high at the second edge and the bit monitor
judged the random word. Commit d58e1da, which removed the initial value of
the testbench's copies of ``rst_n`` and ``ring_rst_n`` so that the
four-state simulator would see a falling edge, changed which variables are
drawn at random and so the start state of those two seeds. R07's random
starts gave no such word.

The bit and ring monitors now judge transfers only once the first reset of
their domain has acted, and the copies start at 1 and take the pins' value
0.1 ns later, before the first clock edge, which gives a falling edge in
every simulator without a random start. The twelve runs pass in the
four-state simulator, and the sign-off's bench and gate-level checks, run
alone on the netlists of this run with the fixed testbench, passed 16 of 16
and 24 of 24 (the copies alone still failed the same runs). The layout does
not depend on the testbench, so R09 builds the same database.

3 Figures
=========

The table compares R08 with R07. The layout figures of R08 hold for R09.

=========================  ==============  ==============
Figure                     R07             R08
=========================  ==============  ==============
Verdict                    PASS            FAIL (gatesim)
Setup slack, SS            +77.1 ps        +86.7 ps
Hold slack, FF             +10.1 ps        +10.2 ps
Worst ACS state loop       +85.1 ps        +100.9 ps
Power                      63.93 mW        63.87 mW
Cell area (sign-off)       9,800 um2       9,377 um2
Wire length                416,001 um      409,039 um
Placed cells               66,529          61,130
Hold buffers               7,582           1,996
Clock buffers (tree)       1,225           1,441
Clock skew, registers      38.8 ps         37.8 ps
Mean clock insertion, SS   274.9 ps        302.1 ps
SLVT share                 1.8%            2.4%
=========================  ==============  ==============

The hold buffers fell by 5,586, and with them 423 um2 of cell area and
1.7% of the wire. The scan hops now lie within one clock gate, and only
185 buffers serve scan inputs (5,408 in R07). The ECO added no buffer.
Setup gained 9.6 ps. The worst path at SS now runs from the best state's
stored selection (``u_best_state.best_stored``) through the delay tracker's
update to ``u_delay_tracker.tau_q[0]``, a chain of full adders and compare
logic like the pilot estimator's path of R07. The clock tree took 216 more buffers
and 27 ps more insertion on the new placement, where the flops of a clock
gate now stand together; skew stayed at 38 ps. The buffers that remain are
in the classes of R07 that need them: the sample bus inputs (548 on the
sample buffer), short functional paths under the 10 ps margin (ACS 370,
branch metrics 174), and the ring link and ring outputs in ``shift``
(261 and 88).

.. code-block:: text

   Hold buffers in the layout: 1996
   Class of the endpoint reached           cts   groute    total
   data u_sample_buffer                    210      338      548
   data u_state_array.u_acs                141      229      370
   data u_ring_link                        203       58      261
   scan shift                              118       68      185
   data u_state_array.u_branch_metrics      30      144      174
   output port                              88        0       88
   total                                   964     1032     1996

4 Not run or not checked
========================

The hand-off set was built after the sign-off in the same clone; its
checks are recorded with R09. The global-route stage still adds about
eight buffers for each endpoint that it repairs (1,032 for 126 endpoints),
which was not traced further.
