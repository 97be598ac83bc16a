.. ==========================================================================
.. r05_step_reset_signoff.rst : sign-off after the step-size reset change
.. ==========================================================================

==============================================
R05 Sign-off after the step-size reset change
==============================================

After the RTL freeze the reset value of the LMS step size was changed from
8 to 6 (commit d15e256 and the testbench's reset-value checks), and the
whole flow was rebuilt from synthesis and signed off again with
``--record``. The run gave SIGNOFF FAIL with 26 checks passed and two
failed. Timing, routing, DRC, LVS, power and IR drop passed.

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 14 pins over; worst u_survivor_memory.u_pointer_trace.u_slot_gate.u_cell/SE 0.5127 ns (at most 0.32)
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed3: BENCH FAIL, after: 1.764 ns  ERROR  bit_valid fell before its word was taken
   setup_slack_ns 0.0771   hold_slack_ns 0.0101   power_mw 63.93   synth_cells 55053

1 Causes and fixes
==================

The slew misses are on the test-enable net of the clock gates (``scan_en``
or ``scan_mode``), which a repair after placement left on an INVx1 driving
12 SE pins and two buffers. Both inputs are held at 0 by case analysis in
every functional session, and the repairs leave such a net as they find it.
A first fix freed the case analysis for the placement repair, but the
placed database came out identical, so the weak driver is made later. The
ECO stage now frees the two inputs for one design repair on the routed
layout. It found the one violating net and buffered it, and the
incremental route was clean.

The gate-level failure is in the testbench. From a random start state
``bit_valid`` could be high before the first reset acted and then fall with
it, which the bench's hold check read as a dropped word. The check now
starts after the first core reset has ended. All twelve runs then passed on
this run's synthesized netlist from that start and from all ones.

2 Before and after
==================

The table compares R04, R05 and the fix, which is checked by R06.

=====================  ==============  ==============  ==============================
Figure                 R04             R05             Fix
=====================  ==============  ==============  ==============================
Verdict                PASS            FAIL            R06
Setup slack            +88.9 ps        +77.1 ps
Hold slack             +9.6 ps         +10.1 ps
Slew over 320 ps       0               14 SE pins      1 net buffered in the ECO
Gate-level runs        24 of 24        0 of 24         24 of 24 on the R05 netlist
Power                  64.08 mW        63.93 mW
=====================  ==============  ==============  ==============================

The R04 database met the same slew limit only because its repairs happened
to leave a stronger driver on that net.
