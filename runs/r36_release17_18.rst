.. ==========================================================================
.. r36_release17_18.rst : R36 to R40, releases 1.7 and 1.8
.. ==========================================================================

==============================================================
R36 to R40: releases 1.7 and 1.8, the ring link's guard mended
==============================================================

1 Runs
======

R36 ran the ring reset check and a ring timing probe on the handshake
modules, and the first layouts and trials of releases 1.7 and 1.8. R37
signed off release 1.7. R38 was release 1.8's first sign-off, which failed
two goals, R39 the trials that followed it, and R40 release 1.8's
sign-off.

====  =============  ==================================================  ==========
Run   Commit         Result                                              Time
====  =============  ==================================================  ==========
R36   work tree on   ring reset check: release 1.5's copy fails at a     --
      7b1bc6a to     toggle lag of two core cycles, the patched copies
      0792382        pass; first layouts; release 1.7 over its power
                     goal at release 1.5's settings; six trials
R37   0792382,       **SIGNOFF PASS**, 28 checks passed, the frozen      68 min
      clean clone    check and the six goals among them; every own
                     check passed, the ring reset check and its bad
                     input among them
R38   4b7f1ff,       SIGNOFF FAIL on goals: cell area 10,133 um2         70 min
      clean clone    (10,131.7), hold at FF +3.6 ps (+4.4); 27 checks
                     passed, every own check passed
R39   work tree on   four trials of release 1.8, judged by the spare     --
      0a87acd        check's area and the sign-off's timing and power
                     checks alone
R40   0a87acd,       **SIGNOFF PASS**, 28 checks passed, the frozen      71 min
      clean clone    check and the six goals among them; every own
                     check passed
====  =============  ==================================================  ==========

R37, R38 and R40 ran ``make r17-signoff`` or ``make r18-signoff`` with
``SIGNOFF_ARGS="-j 8 --record"`` from a clean clone with an empty build
folder and an empty HOME. Each rebuilt release 1.0's final layout (the
frozen check's start) and its release from the committed files, ran the
sign-off command on its configuration and then every own check, the ring
reset check with release 1.5's copy as its bad input among them. R37 and
R38 ran side by side on the machine's 15 cores. R37's rows
``stcd_r17`` and R40's rows ``stcd_r18`` stand in ``runs/signoff.csv``;
R38's rows were not kept.

2 R36: the fault and the ring reset check
=========================================

After an answered write, a ring reset of a few nanoseconds between two
ring_clk edges makes the station raise its clearing flag, which the core
echoes. When the echo comes back the ring reset has ended, so at one edge
the station lowers the flag and clears its request toggle. Each net
crosses through its own synchroniser. The functional constraints bound
each to one core period (``set_max_delay`` of 1,176 ps, 1,052 ps in the
grade, with ``-ignore_clock_latency``) and do not bound their skew, and
either first stage can resolve a change a cycle late, so the toggle can
leave its synchroniser two core cycles after the flag. Releases 1.0 to
1.6 armed the request detector two cycles after its hold, so it took the
toggle's fall for a request and made the last access again.

``eco/stcd_r17.patch`` adds one hold flip-flop ahead of ``armed_q``: the
detector loads its toggle for three cycles after its hold and is armed
from the fourth. The station's acknowledge detector keeps its two cycles,
because the toggle and the flag that ends its hold arrive within one core
period of each other, far inside a ring cycle. In the core-reset
direction the core's hold ends one cycle after the flag that comes with
the toggle, so it had a cycle in hand before the patch and has two now.

``make ring-check`` (``eco/stcd_ring_reset_tb.sv``) runs the ring station
and the ring link of a source copy with both reset synchronisers and a
register file stub that answers one core cycle after ``acc_valid``, at
850 MHz and 50 MHz. After one answered write (``00 01 03 a7``) it applies
ring resets of 3, 20 and 35 ns and core resets of 3 and 35 ns, each
followed by 2 us of watch and one read that must be answered once. A
shift register on ``clk`` delays the request toggle into the link by LAG
cycles. Results (``RING RESET CHECK`` line of each run):

.. code-block:: text

   copy          LAG  ring 3 ns  ring 20 ns  ring 35 ns  core 3 ns  core 35 ns
   release 1.5    0   pass       pass        pass        pass       pass
   release 1.5    1   pass       pass        pass        pass       pass
   release 1.5    2   FAIL       FAIL        FAIL        pass       pass
   release 1.7    0   pass       pass        pass        pass       pass
   release 1.7    1   pass       pass        pass        pass       pass
   release 1.7    2   pass       pass        pass        pass       pass

   release 1.5, LAG 2: access without a request at 1723.428 ns: write 1 addr 03 data a7

Each failure is the same access with no response on the ring. At a lag of
three cycles, beyond what the constraints allow, release 1.7 fails the
ring resets and passes the core resets, and release 1.5 fails all five.
Pulses of 40 to 80 ns that start 2.5 ns after an edge cover two ring
edges; the toggle then clears a ring cycle before the flag falls, and
release 1.5 passes. The check holds the start at 2.5 ns. The acknowledge
toggle delayed by 0 to 3 ring cycles changed no result; at three cycles a
trace showed the station take the toggle's clearing as the answer to a
read issued just after a core reset, which the core had answered a few
core cycles before, so the response was still right.

2.1 Ring timing
---------------

The same two modules, with a probe testbench outside the project, were
run over 40 phases of ring_clk against clk (7.001 to 8.171 ns in 30 ps
steps, drifting 8 ps a ring cycle) for the interface specification's
response time and core reset windows. Edge k takes the request's last
byte; C is the edge after which the station sees the core reset, F the
one after which it sees its end.

.. code-block:: text

   case                                    first byte out after   next station takes it
   idle ring, read or write                 k + 5                  k + 6
   packet passed on from edge k+1 to k+3    k + 6 to k + 8         k + 7 to k + 9
   request taken at F or F + 1              up to k + 10           up to k + 11

   request taken at edge      outcome                        access
   k <= C - 4                 status 0                       made
   k = C - 3                  status 2                       made in 76 %
   k = C - 2, C - 1           status 2, read data 0          never
   C <= k <= F - 1            status 1, read data 0          never

C came 1.12 to 2.17 ring cycles after ``rst_n`` fell. The last request
answered with status 1 was taken up to 1.06 ring cycles after the core
reset ended for pulses of 200 ns and 1 us, and up to 4.02 ring cycles
after ``rst_n`` rose for a 3 ns pulse, whose handshake keeps the station's
flag high for 3 ring cycles. Packets held four cycles late never delayed a
response in 104,000 accepted requests with the delay line in use: a
request's own four bytes are not passed on and empty the line. A read of
STATUS answered with status 2 clears the overrun flag whether or not the
access was made, so that overrun is lost (listed in the interface
specification, section 5).

3 R36: layouts and trials
=========================

Release 1.7's first layout ran release 1.5's stages and settings on the
patched netlist (60,737 cells against release 1.5's 60,801), and release
1.8's ran release 1.6's on its own netlist, each with eight threads in the
working folder. Release 1.5 rebuilt in the same folder gave R32's final
DEF by MD5 (``77980a9a...``). Power is the sign-off's power check alone,
in a folder of its own.

Release 1.8 met every target at once: power 69.417 mW (goal 69.57), 613
hold buffers, own setup at SS +34.0 ps, every loop and enable positive,
spare check passing at 92.91 um, SLVT 14.6 %. It keeps release 1.6's
settings.

Release 1.7 drew 62.973 mW against its goal of 62.75 mW. Outside the RAMs
it took 11.615 mW against R32's 11.300 mW: the clock tree 0.131 mW more
(1,381 buffers against 1,147), repair buffers 0.105 mW, logic 0.057 mW.
The tree's leaves are bounded by their slew at the registers, and the
placer had spread the registers of each gated clock 12 % further apart
(summed bounding boxes 8,775 um against 7,860 um), so the leaves drove 9.4
pins on average against 11.4. At the tree stage the gains gates' enables
missed by 49.4 ps at 17 endpoints, and the repair sized or swapped 11,297
cells (8,600 to another threshold voltage), which took SLVT from 3.5 % to
10.9 % and setup to +78.5 ps, four times the +20 ps that the release
needs.

The trials ran with four threads in scratch folders from the same
netlist. Area is the cells' and spares' area from the spare check, power
the sign-off's power check:

.. code-block:: text

   trial    density  setup repair   tree bufs  SLVT   hold bufs  setup   spare     area     power
   first    0.62     30 ps          1,381      10.9%  769        +79.3   91.77 um  9,991.1  62.973
   D64      0.64     30 ps          1,146       6.3%  775        +55.5   91.29 um  9,948.0  62.723
   D66      0.66     30 ps          1,201       4.6%  944        +58.3   93.99 um  9,952.0  62.741
   M15D66   0.66     15 ps          1,201       5.7%  929        +55.0   93.99 um  9,952.3  62.788
   F62      0.62     30 ps, few     1,381       3.7%  770        +48.6   91.77 um  9,999.7  62.810
   F64      0.64     30 ps, few     1,146       3.7%  761        +45.2   91.21 um  9,966.4  62.685
   F66      0.66     30 ps, few     1,201       3.8%  935        +52.2   93.99 um  9,972.4  62.748

"few" is setup repair a few cells at a time (``tools/r17_hooks.tcl``).
Setup is the flow's worst at SS after the finish stage, which the own
setup check reads. At 0.66 the spare plan placed 77 groups, not 80, and
the hold buffers neared the budget of 1,000. A setup margin of 15 ps at
0.66 gave more power than 30 ps. F64 is release 1.7's setting
(``flow/r17_settings.tcl``): density 0.64, which gave the smallest tree,
and setup repair a few cells at a time, which left SLVT at 3.7 %. Against
D64 it saves 0.04 mW outside the RAMs (registers 0.013, logic 0.028, most
of it leakage and input load of the SLVT cells).

4 R37: release 1.7's sign-off
=============================

R37 built release 1.7 with eight threads; its final DEF equals that of
trial F64, which ran with four (MD5 ``149b2a6e...``), and the working
folder rebuilt it again after the settings were split into
``flow/r17_steps.tcl`` and ``flow/r17_settings.tcl`` at 0a87acd. The
sign-off report's last lines:

.. code-block:: text

   PASS  goals        6 of 6 items passed
   figures: ... synth_cells=60729 ... cell_area_um2=9966.4 wire_length_um=4.4353e+05
            power_mw=62.685 period_ns=1.176 setup_slack_ns=0.049367 hold_slack_ns=0.009297
   SIGNOFF PASS stcd_r17: 28 passed; not applicable: lock, antenna, rebuilt, levels,
            faults, record

The mutant check caught 29 of 30 and 15 of 20, with release 1.5's
survivors: the request synchroniser's first stage inverted, which no
port can show (verification, section 2), and the five control mutants of
release 1.5. The own checks passed: floorplan and scan, state loops
(worst +79.5 ps, state 11), new gates' enables (+51.4 ps, a gains gate),
Vt (SLVT 3.7 %), clocks, spares (80 groups, 91.21 um) and their altered
layouts, hold budget (761), setup at SS +45.2 ps and its 1.052 ns bad
input, RAM places and their bad inputs, scan flush, four-state reset, LMS
update, gate check and its bad copy, netlist X check and its bad netlist,
equivalence of the placed netlist and its bad input, gate proof and its
two bad inputs, and the ring reset check with release 1.5's copy failing
it.

5 R38 and R39: release 1.8
==========================

R38 signed off release 1.8 at release 1.6's settings from a clean clone
of 4b7f1ff, with the final DEF of R36's first layout (``2f3e3ca9...``).
Two goals failed and every other check and own check passed:

.. code-block:: text

   FAIL  goals        4 of 6 items passed
           fail cell_area_um2: 10133 (at most 10132)
           fail hold_slack_ns: 0.003617 (at least 0.0044)
   SIGNOFF FAIL stcd_r18 (not signed off): 27 passed; failed: goals

The worst hold path at FF runs in the shift mode from ``scan_in[0]``
through a repair buffer and a hold cell into chain 0's first flip-flop,
whose clock arrives 26 ps after the port budget's reference register; the
flow's own timing of the finish stage had read +6.4 ps there. The area
stood 1.3 um2 over release 1.3's.

R39's trials ran release 1.8's stages with four threads on the same
netlist. Area is the cells' and spares' area from the spare check, hold
and setup the sign-off's timing check alone, power its power check alone:

.. code-block:: text

   trial   density  setup repair  own setup  area      hold (FF)  setup (SS)  hold bufs  power
   R38     0.58     10 ps         +34.0      10,133.1  +3.6       +31.6       613        69.417
   H58F    0.58     10 ps, few    +12.0      10,132.3  --         --          610        --
   M5      0.58      5 ps         +23.4      10,105.0  +3.5       --          626        --
   M5D60   0.60      5 ps         +41.8      10,127.3  --         --          669        --
   H60F    0.60     10 ps, few    +29.1      10,128.5  +7.5       +40.0       675        69.236

H58F missed the +20 ps of the own setup check, and M5 kept the hold miss
on the same scan input. H60F met every target and is release 1.8's
setting (``flow/r18_settings.tcl`` with ``flow/r17_steps.tcl``); at eight
threads the working folder gave its final DEF by MD5 (``2842651f...``).
Its cell area margin is 3.2 um2.

6 R40: release 1.8's sign-off
=============================

R40 built release 1.8 with eight threads; its final DEF equals that of
trial H60F, which ran with four (MD5 ``2842651f...``). The sign-off
report's last lines:

.. code-block:: text

   PASS  goals        6 of 6 items passed
   figures: ... synth_cells=61694 ... cell_area_um2=10128 wire_length_um=4.6407e+05
            power_mw=69.236 period_ns=1.052 setup_slack_ns=0.040032 hold_slack_ns=0.007466
   SIGNOFF PASS stcd_r18: 28 passed; not applicable: lock, antenna, rebuilt, levels,
            faults, record

The mutant check caught 29 of 30 and 15 of 20, with release 1.7's
survivors. The own checks passed: floorplan and scan, state loops (worst
+86.3 ps, state 15), all 230 gates' enables (+29.1 ps, a gains gate) and
their 0.952 ns bad input (16 gains enables short), Vt (SLVT 8.1 %),
clocks, spares (80 groups, 93.07 um) and their altered layouts, hold
budget (675), setup at SS +29.1 ps and its 0.952 ns bad input, RAM places,
scan flush, four-state reset, LMS update, gate check, netlist X check,
equivalence and gate proof with their bad inputs, the source comparison
with release 1.7's, and the ring reset check with release 1.5's copy
failing it.

7 Figures
=========

Sign-off figures of R37 and R40 against those of releases 1.5 (R32) and
1.6 (R34), from the rows of ``runs/signoff.csv`` and the sign-off reports;
loops, enables, hold buffers and SLVT from the own checks:

.. code-block:: text

   figure                    R32 (1.5)     R37 (1.7)     R34 (1.6)     R40 (1.8)
   core clock                1.176 ns      1.176 ns      1.052 ns      1.052 ns
   power at the workload     62.67 mW      62.69 mW      69.36 mW      69.24 mW     goals 62.75, 69.57
   outside the RAMs          11.30 mW      11.33 mW      12.04 mW      11.91 mW
   cell area                 9,959.8 um2   9,966.4 um2   10,073.5 um2  10,128.5 um2  goals 9,990.6, 10,131.7
   hold at FF                +8.9 ps       +9.3 ps       +7.6 ps       +7.5 ps
   setup at SS               +51.8 ps      +49.4 ps      +52.7 ps      +40.0 ps
   setup at SS, own check    +42.8 ps      +45.2 ps      +38.7 ps      +29.1 ps   at least +20
   worst state loop          +127.5 ps     +79.5 ps      +74.3 ps      +86.3 ps
   worst gate enable         +63.1 ps      +51.4 ps      +38.7 ps      +29.1 ps
   hold buffers              617           761           790           675        at most 1,000
   clock-tree buffers        1,189         1,174         1,222         1,194
   SLVT share                3.4 %         3.7 %         17.0 %        8.1 %
   spare distance            --            91.21 um      93.34 um      93.07 um   at most 100
   synthesized cells         60,801        60,729        61,698        61,694
   placed cells              66,911        67,030        68,241        68,305
   signal wire               449,030 um    443,530 um    469,364 um    464,074 um

The worst gate enable of release 1.7 is that of release 1.5's 34 new gates
(``make r17-enable-paths``), of release 1.8 that of all 230 gates.

8 Not checked, and open
=======================

- The skew between a handshake's toggle and its clearing flag on the
  layouts was not measured; the mend covers any skew up to one core
  period, which the functional constraints bound each net to.
- The ring timing probe is a zero-delay run of the two handshake modules;
  its testbench stays outside the project.
- Release 1.7's power margin is 0.065 mW and release 1.8's area margin
  3.2 um2; other placements of the same netlists missed (sections 3 and 5).
- ``make handoff RELEASE=1.7`` in R37's clone wrote release 1.7's set
  (22 files, 1,520 spares in its map), with the SDC check within 0.06 to
  1.23 ps of the layout's own figures. ``make handoff RELEASE=1.8`` in
  R40's clone wrote release 1.8's set (22 files, 1,520 spares), with the
  SDC check within 0.02 to 2.79 ps of the layout's own figures.
- The lock was not compared in the clones (none beside them); ``make
  test`` compares it in the working folder.
