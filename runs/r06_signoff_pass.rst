.. ==========================================================================
.. r06_signoff_pass.rst : sign-off pass of the frozen RTL
.. ==========================================================================

=======================================
R06 Sign-off pass of the frozen RTL
=======================================

The layout of R05 was repaired by the new ECO step (one design repair with
the test controls freed from case analysis), then finished, merged to GDS,
and signed off with ``--record`` on commit e23d43a, which holds the step-size
reset change and the testbench fix of R05. The run gave SIGNOFF PASS with
28 checks passed and six not applicable (frozen, antenna, rebuilt, levels,
faults, record), and ``make own-checks`` passed after it.

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   PASS  electrical   13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed        (29 of 30, 17 of 20 in control)
   ir drop 1.698 % (11.9 mV), power 63.93 mW of which the RAMs 51.36 mW
   SIGNOFF PASS stcd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   loop_slack: PASS, 16 state loops          (worst +85.1 ps, state 15)
   vt_mix: PASS, SLVT is 1.8% of cells (at most 28%)
   clk        all          10769    257.3    274.9    296.1     38.8
   SCAN FLUSH PASS
   RESET XCHECK PASS

The table compares the three last runs.

=====================  ==============  ==============  ==============
Figure                 R04             R05             R06
=====================  ==============  ==============  ==============
Verdict                PASS            FAIL            PASS
Setup slack            +88.9 ps        +77.1 ps        +77.1 ps
Hold slack             +9.6 ps         +10.1 ps        +10.1 ps
Slew over 320 ps       0               14 pins         0
Gate-level runs        24 of 24        0 of 24         24 of 24
Worst ACS state loop   +119.0 ps       not run         +85.1 ps
Power                  64.08 mW        63.93 mW        63.93 mW
IR drop VDD            1.70%           1.70%           1.70%
Placed cells           66,994          not kept        66,529
=====================  ==============  ==============  ==============

Setup at the slow corner is 77 ps, 6.6% of the period. Its worst path runs
through the pilot estimator's accumulation adder, not through the ACS array,
as the sign-off report of the identical rebuild R07 shows. The worst ACS
state loop from the project's own script (+85.1 ps, state 15) is therefore
8 ps above the block's worst setup slack (+77.1 ps), not below it. The
script times the loops on the flow's extraction, and the sign-off extracts
again. Power, IR drop and all paths through the RAMs
are estimates, because the RAMs have typical views only. Crossings in the
shift mode were not searched by the sign-off command, and its shift reset
entry is taken on its written reason.
