.. ==========================================================================
.. r14_release11_signoff.rst : R14 to R16, clean sign-offs of both releases
.. ==========================================================================

=================================================
R14 to R16 Clean sign-offs of release 1.1 and 1.0
=================================================

1 Runs
======

Both runs cloned a commit into an empty folder beside the lock, with
``build/`` on a new empty folder, and ran::

    make eco1-signoff SIGNOFF_ARGS="--record -j 8" THREADS=8

The target rebuilds release 1.0 to GDS and views, applies ECO 1 to its
routed database, runs the sign-off command on ``signoff/stcd_eco1.toml``,
compares the frozen exceptions with those that the ECO wrote, and runs the
own checks on the ECO's layout and patched RTL.

In both runs the rebuilt release 1.0 layout was identical to R09's: the
DEF, the final netlist and the SPEF have the same MD5 sums, and the GDS
differs from R09's only in its time stamps (1,360 bytes, same length). The
ECO's DEF was identical in R13, R14 and R15, so ``doc/eco1_cells.png``,
made from R13's layout, shows release 1.1.

====  =========  ==================================================  ==========
Run   Commit     Result                                              Time
====  =========  ==================================================  ==========
R14   8e75c87    sign-off FAIL on gate-level simulation of the       47.4 min
                 patched synthesized netlist; 28 other checks and
                 every own check passed
R15   d7c2a81    **SIGNOFF PASS**, 29 checks, and every own check    45.3 min
                 passed
====  =========  ==================================================  ==========

2 R14: gate-level runs of the synthesized netlist
=================================================

The sign-off's gate-level simulation of the patched synthesized netlist
(``build/eco1/synth/stcd.v``) failed all twelve runs from every start state,
while the same runs on the ECO's final netlist passed. Equivalence between
the two netlists and the RTL compare had passed.

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed, 2063 s
         fail synth/test=ring: fails from seed1, seed2, seed3, ones: %Error:
         stcd_bench_pkg.sv:86: Assertion failed in stcd_bench_pkg.stcd_bench.finish_run: 177 errors
   SIGNOFF FAIL stcd_eco1 (not signed off): 28 passed; failed: gatesim

Every run began with ``ring passed packet 00010007 that no station sent``:
the ring station forwarded the requests addressed to it. A rebuild of the
same simulation with value prints at each ring clock edge showed the cause.
At the edge that takes the command byte, the ring station's OR5 gate
``u_ring_station._331_`` still held 1 although its five inputs (port
``ring_in_valid`` at 1, the index at 1, a zero hop count, bit 7 at 0, no
lost packet) gave 0. The bench writes ``ring_in_valid`` and
``ring_in_data`` from its class through the interface, and the simulator
of the gate-level check did not re-evaluate every gate behind those ports
after such a write.
Registers whose next state reads the port directly saw the new value, so
the byte index counted while the request decode did not. In a first trial,
copies made by a process of the testbench top that waits on the interface
member (the form that the resets use) were not woken by those writes
either. Release 1.0's synthesized netlist and both final netlists did not
show the fault, and why the simulator treats them differently was not
traced.

The fix is in the testbench of the patch (commit efeda8d). A process of the
testbench top copies the two ring inputs 1 ps after each falling edge of
``ring_clk``, which is when the bench writes them, half a ring cycle before
the design samples them, and the design reads the copies. The 48 gate-level
runs of R14's synthesized netlist then passed, the RTL bench passed
(``make eco1-test``), and the exact run on release 1.0 still failed 30 of
240 frames (``make exact-release10``). Release 1.0's frozen testbench drives
the ring in the same way, and its gate-level runs passed in R09. That
weakness is listed in the verification summary, section 4.

3 R15 sign-off
==============

R15 gave SIGNOFF PASS. The lines below are from its report.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 698 s
         note: placement: frozen.except allows 7140 changes
         note: clock_tree: frozen.except allows 48 changes
   PASS  slack        42 of 42 items passed, 416 s
         setup/func/SS: 0.016111 ns, u_state_array.update_level_q[20]$_DFF_P_/QN
           to u_state_array.u_acs.g_state[15].pending_q[14]$_DFF_P_/D
         hold/func/FF: 0.004391 ns, u_state_array.update_level_q[46]$_DFF_P_/QN
           to u_survivor_memory.dec_vector_q[20]$_DFF_P_/SI
   PASS  gatesim      24 of 24 items passed, 1836 s
   PASS  rtl          7 of 7 items passed, 1930 s
   PASS  drc          3 of 3 items passed, 1966 s
         note: the deck ran on 66 of the die's 330 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2174 s
   PASS  goals        7 of 7 items passed, 0 s
         cells_added 11512 (at most 12100), cells_removed 7066 (at most 7800),
         cells_moved 74 (at most 300), nets_rerouted 41460 (at most 73000)
   SIGNOFF PASS stcd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ECO exceptions: PASS, the 7188 names of signoff/stcd_eco1.toml are those that the ECO wrote
   CHECK PASS
   loop_slack: PASS, 16 state loops
   vt_mix: PASS, SLVT is 3.9% of cells (at most 28%)
   clock_report: PASS
   SCAN FLUSH PASS
   RESET XCHECK PASS
   LMS check: 268435456 values at 16 states, 0 differ from the model
   LMS check: 134217728 values at 8 states, 0 differ from the model

The 48 new registers hang on the existing leaf nets of the clock tree
(``clock_tree`` exceptions), and chain 7 holds 1,407 flops after its
re-stitch. The mutants that survive are the four of release 1.0, listed in
the verification summary. The two lines of the ring station that no run
reaches are those of release 1.0.

4 Before and after
==================

The table compares R15 with R09. It was written by
``scripts/eco_compare.py`` of commit 886d6e1, as ``make eco1-compare``
runs it, from R15's sign-off report and loop log and from those of R09's
build (``ECO1_BEFORE_REPORT`` and ``ECO1_BEFORE_LOOPS``). Power, IR drop and every path
through a RAM are estimates, because the RAMs have a typical view only.

.. include:: r15_eco1_compare.rst

Setup at SS fell from +86.7 to +16.1 ps, and the worst state loop from
+100.9 ps (state 3) to +37.8 ps (state 12). The worst setup path after the
ECO starts at the new level register ``update_level_q[20]`` and passes
through 25 cells that the ECO added (``eco1_cell_*``, the LMS update of
release 1.1) into
``pending_q[14]`` of state 15, so it lies wholly in the changed logic. Its
clock arrives 342 ps after the port and its capture clock through the state
gate 285 ps after, and the data takes 1,071 ps. Hold at FF fell from +10.2
to +4.4 ps, on a scan hop from a new level register into the survivor
memory. Both modes meet the limits, with 8 ps of hold uncertainty already
in the figure.

5 Release 1.0 after release 1.1 (R16)
=====================================

To show that ``make signoff`` still builds and signs off release 1.0 with
the make files of release 1.1, a clean clone of commit ecb260b ran
``make signoff SIGNOFF_ARGS="--record -j 8" THREADS=8`` with an empty
``build/`` (run R16). It took 38.0 minutes and gave SIGNOFF PASS with 28
checks, and every own check passed. The final DEF has R09's MD5 sum, and
``--record`` left ``runs/signoff.csv`` unchanged, so every recorded figure
equals R09's (setup +86.7 ps at SS, hold +10.2 ps at FF).

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1617 s
   PASS  mutants      2 of 2 items passed, 1992 s
   SIGNOFF PASS stcd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   loop_slack: PASS, 16 state loops
   SCAN FLUSH PASS
   RESET XCHECK PASS

6 Not run or not checked
========================

- The DRC deck ran on 66 of the die's 330 windows, as in R09; other windows
  were not checked.
- The hand-off set of release 1.1 (``make handoff RELEASE=1.1``) was built
  from R15's layout after the run, outside ``make eco1-signoff``.
- The simulator fault of section 2 was located in one gate and worked round
  in the testbench. Its cause inside the simulator was not traced. The
  resets and ``scan_mode``, which the bench also writes from its class,
  pass through copies that wait on the interface member. Those copies
  worked in every run (the reset tests pass at gate level), although the
  same form did not wake for the ring inputs in the trial.
