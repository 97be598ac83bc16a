.. ==========================================================================
.. verification.rst : testbench runs, coverage, mutants and own checks
.. ==========================================================================

===========================
STCD verification
===========================

1 Testbench
===========

The top-level testbench is written from the specification. Release 1.1's
testbench is the copy of ``tb/`` that the ECO patch (``eco/stcd_eco1.patch``)
changes, and ``tb/`` itself stays as release 1.0's. The testbench has
its own transmitter and channel model for four channels, drives the sample
bus, the bit bus and the register ring, and compares every output word and
every ring readback with the reference model (``model/stcd_model_pkg.sv``),
frame by frame. Checks that hold in every run are the handshake and reset
assertions (no transfer from the third edge after a reset pin falls until
the reset ends, handshake outputs change only just after their clock edge,
a waiting bit word holds), the rule for ``smp_ready``, the round-robin order
of frames that become ready together, and the absence of stray ring bytes.

Every frame sent with no noise, as tagged, with distinct pilot tables, KA and
KB from the tables' normalisation and a step size of 6 to 9 must decode
exactly as sent. The testbench also computes each frame's seed delay from the
received samples by the rule of section 3.7 of the specification, with its
own code, and the model's seed delay must equal it.

Release 1.1's testbench drives ``ring_in_valid`` and ``ring_in_data``
through copies that its top makes 1 ps after each falling edge of
``ring_clk``, because the simulator of the sign-off's gate-level check left
gates behind those ports at their old value when the bench wrote them from
its class (run record R14). Release 1.0's testbench drives them directly.

The twelve runs are listed below. Together they take about 36 s in the
sign-off's build. They also pass in the simulator in four states, which
exits with status 1 when a run fails. Transfers at the first two edges of
the power-up reset are not judged, because the reset has not yet acted
there and the gate-level runs start every register at random.

================================  ===========================================================
Run                               Content
================================  ===========================================================
``workload``                      saturated four-channel workload, N = 1,024, P = 64, prints
                                  ``steps_per_cycle`` and ``capacity_mbps``; activity for power
``saturated``                     the same at N = 128, then at N = 256, figures checked in
                                  the bench
``paced``                         every lane at 80 Mb/s, N = 128, smp_ready never falls
``snr``                           noiseless and noisy channels, delay drift
``config``                        STEP, N, P, bank, pilot and KA/KB writes and COMMIT at random
                                  phases during traffic, continuous readback
``ring``                          every register, refusals, forwarding, a packet meeting a
                                  response, a cut packet, overrun, a pilot bank in use
``ring_reset``                    ring reset after a request and after an odd number of writes,
                                  a packet that begins as the reset ends, access right after
``core_reset``                    long and 10 ns core resets after an odd number of requests,
                                  accesses during and right after, reset with words in the
                                  FIFO, a test-mode reset step, resets 5 to 110 cycles into
                                  a pilot estimate
``backpressure``                  bit_ready low across frame ends at several FIFO levels
``pilot``                         P = 960, N = 128 with P = 64, P = 448
``frames``                        early markers, samples after N, lanes ready out of order,
                                  COMMIT while frames are buffered, COMMIT one core cycle
                                  before, in and after a marker beat on every lane, COMMIT 0
                                  to 130 cycles into a pilot estimate
``exact``                         240 noiseless frames on four saturated lanes, new gains (60
                                  to 120 degrees apart) and delay for every frame, 15 sets
                                  covering every N and step sizes 6 to 9, new pilot tables in
                                  the free bank
================================  ===========================================================

The COMMIT cases at the end of ``frames`` also run alone as
``+test=commit_marker``, and the cases in a pilot estimate as
``+test=estimate``. The ring clock is locked to 17 core periods for
them, and they are repeated with its rising edge at 0.05, 0.5 and 0.95 of a
core period after a core edge. The old and new sets differ in N, P, the step
size, the pilot bank and KA and KB (N = 128 and 192). Every frame is compared
with the model for the set that the interface specification names, and its
LENGTHS and STEP_BANK readback must show that set.

The core cycle of a COMMIT cannot be seen at the ports, and the testbench
never reaches inside the design because it also runs on the netlists. It is
found at each phase by moving a marker beat across a STATUS read, which
takes the same ring path and shows a frame's bank from the cycle after its
marker beat. At all three phases the access acts 21 core edges after the
ring edge that takes its last byte.

The exact check was run on both releases with the same frames (run record
R10). The following table gives the frames that decoded with any wrong bit.
The long form of ``exact`` (``make exact-long``) has 256 sets at step sizes 6
and 7 only, 4,096 frames, and runs outside the sign-off because it takes
about 100 s. The short form runs on release 1.1 by ``make exact-release11``
(240 frames, none wrong). Release 1.1's and 1.2's sign-offs did not run it:
their design description is the release's (``flow/eco1.mk`` reads the
unpatched ``design.json``), whose bench list has two ``saturated`` runs and
no ``exact``, so the patch's change to that list never reached them. The
950 MHz grade's description applies that change, and its sign-off runs
``exact`` at 1.052 ns on release 1.1's sources (R22, R23).

====================================  ===========================  ===========================
Run                                   Release 1.0                  Release 1.1
====================================  ===========================  ===========================
``exact``, 240 frames, mu 6 to 9      30 wrong, first at frame 49  none
``exact`` long, 4,096 frames, mu 6-7  2 wrong, first at frame 741  none
====================================  ===========================  ===========================

Release 1.0's own testbench in ``tb/`` keeps its weaker bound: a noiseless
frame at step size 6 or 7 may differ from the transmitted bits in up to 40%
of them, and one such frame in 20 may differ at all.

2 Coverage and mutants
======================

The sign-off command's coverage check reached 99.8% of the RTL's lines and
99.7% of its branches over the twelve runs (run R06).

On release 1.1's patched RTL and testbench (run R15) the coverage check
reached 99.8% of the lines and 99.7% of the branches. The two lines that no
run reaches are those of release 1.0 in the ring station. The mutant check
caught 29 of 30 and 17 of 20, and its survivors are the four below.

The mutant check caught 29 of 30 mutants over all modules and 17 of 20 in
control logic (run R06). Of the seven survivors of the first
draw, three got tests that catch them. The other four change no port
behaviour under any input, for the reasons below.

===========================================  ==================================================
Survivor                                     Why no port can show it
===========================================  ==================================================
request synchroniser's first stage           only the XOR of the synchronised toggle and its
inverted (``stcd_sync2``)                    previous value is used, so every edge is the same
``step_first`` set by the reset              it reaches only registers that load on a valid
(``stcd_frame_sequencer``)                   step or the reset, and the first valid step after
                                             a reset is always a frame's first step
``b2_first`` set by the reset                the pulse travels with every valid low, and every
(``stcd_state_array``)                       consumer loads only on its valid or the reset
trace job channel always loaded              the channel changes only when a new job is
(``stcd_block_trace``)                       loaded, at least 68 cycles after the last word of
                                             the previous channel
===========================================  ==================================================

On releases 1.7 and 1.8 (R37, R40) the mutant check caught 29 of 30 and 15
of 20. The survivors are the four of the table above and release 1.5's
two held-open gate enables, which the gate check finds.

3 Own checks
============

The checks below are the project's own, for targets that the sign-off
command does not measure. Each was seen to fail on the bad input kept under
``tests/cases/``, or on release 1.0 where the table says so. On release
1.1, ``make eco1-signoff`` runs the floorplan, loop, Vt, clock, scan flush
and reset checks on the ECO's layout and patched RTL, at release 1.1's
commit d7c2a81. On release 1.2,
``make r12-signoff`` runs them on the new layout, with the LMS update check
and the spare check. On the 950 MHz grade, ``make g950-signoff`` runs the
same checks on the grade's layout and copy, the state-loop, Vt and clock
checks with the grade's constraints, so that the loop check reads its
period of 1.052 ns. On release 1.4, ``make r14-signoff`` runs release 1.2's
checks on the new layout and three of its own: the hold-buffer budget,
the setup margin at SS and the RAM places. On release 1.6, ``make
r16-signoff`` runs release 1.5's checks on its copy and layout at the
grade's constraints: the state-loop, enable, Vt, clock, spare, hold-budget,
setup-margin and RAM checks on the final layout, the setup margin at
1.052 ns, and the scan flush, four-state reset, LMS update, gate check,
netlist X check, equivalence and gate proof on its copy and netlist.
Releases 1.7 and 1.8 run release 1.5's and 1.6's checks on their own copies
and layouts (``make r17-signoff``, ``make r18-signoff``), and the ring reset
check on both copies without its overrun case. Releases 1.9 and 1.10 run
the same checks on their copies and on layouts that hold their functional
ECO (``make r19-signoff``, ``make r110-signoff``): the equivalence check
reads the final netlist, which holds the ECO, and the ring reset check runs
with its overrun case.

==============================  ==================================================  ======================
Check                           Content                                             Target
==============================  ==================================================  ======================
``check-floorplan``             settings, outline, utilization, macro orientation,  ``make ci-flow``,
                                keep-outs, pin sides and order, layers, Vt mix,     ``make signoff``
                                chains and their lengths
``check-loops``                 worst setup slack of each ACS state's loop          ``make signoff``
``check-vt``                    SLVT share of cells                                 ``make signoff``
``check-clocks``                skew and insertion over all registers and at the    ``make signoff``
                                port registers
``scan-flush``                  a pattern with a marker through every chain         ``make ci-flow``,
                                                                                    ``make signoff``
``reset-xcheck``                four-state run from power-up, no handshake output   ``make ci-flow``,
                                unknown after the reset                             ``make signoff``
``equivalence``                 placed netlist proved equal to the RTL from reset   ``make ci-flow``
``lms-check``                   release 1.1's LMS update against the model for      ``make r12-signoff``,
                                every stored residual, decision, delay and step     ``make lms-check-bad``
                                size, at 16 and 8 states
``r12-check-spares``            release 1.2's spares against their plan: count of   ``make r12-signoff``,
                                each kind, largest distance from a logic cell to    ``make ci-spares``
                                a spare of each kind, inputs tied, outputs open,
                                no spare in a chain, none moved, resized or
                                removed since the spare stage; six altered
                                layouts must each fail on their own item
``g950-sdc-check``              the grade's functional constraints equal a fresh    ``make g950-sdc-check``,
                                copy generated from the release's, which differs    ``make g950-sdc-check-bad``
                                in the core period alone; four altered copies
                                must each fail
``g950-rtl-same``               the grade's sources equal release 1.1's patched     ``.ci/run``,
                                copy file by file (the grade has no patch)          ``make g950-rtl-same-bad``
``r14-check-hold-buffers``      at most 1,000 hold buffers in release 1.4's final   ``make r14-signoff``,
                                layout, counted by class by the hold-class report;  ``make r14-check-hold-``
                                fails on release 1.2's report (1,956) and on a      ``buffers-bad`` (CI)
                                report it cannot read in full
``r14-check-setup``             worst setup slack at SS of release 1.4's final      ``make r14-signoff``,
                                layout at least +20 ps in each mode, on the flow's  ``make r14-check-setup-``
                                extraction; fails on the same layout timed at the   ``bad``
                                grade's 1.052 ns
``r14-check-rams``              every RAM at release 1.0's origin, orientation and  ``make r14-signoff``,
                                status; fails on a copy with one RAM moved by one   ``make r14-check-rams-bad``
                                track and on one with a RAM flipped
``r14-rtl-same``                release 1.4's sources equal release 1.1's patched   ``.ci/run``,
                                copy file by file (release 1.4 has no patch)        ``make r14-rtl-same-bad``
``exact-release11``             the exact run, 240 frames, on release 1.1's copy    ``make exact-release11``
                                at 1.176 ns
``eco1-except``                 the frozen exceptions of the ECO's configuration    ``make eco1-signoff``
                                equal those that the ECO wrote (at d7c2a81)
``exact-release10``             the exact run on release 1.0's RTL and model must   ``make exact-release10``
                                fail the exact check
``handoff``                     plain SDC of each mode read into a plain timing     ``make handoff``,
                                session with no warning, worst setup (SS) and hold  ``make handoff-check-bad``
                                (FF) within 5 ps of the final layout's report
``r15-check-gates``             each of release 1.5's 34 new gates closes on at     ``.ci/run``,
                                least one edge at which its registers hold their    ``make r15-check-gates-``
                                value, and never on one at which they change, in    ``bad`` (CI)
                                the workload and core_reset runs; fails on a copy
                                with one gains gate held open
``r15-netlist-xcheck``          the testbench on release 1.5's synthesized netlist  ``make r15-signoff``,
                                in four states from power-up: every frame decoded   ``make r15-netlist-``
                                and every output known; fails on the netlist with   ``xcheck-bad``
                                the delay gate tied closed
``r15-equivalence``             release 1.5's placed netlist equal to its RTL;      ``make r15-signoff``,
                                fails on the known fault (smp_ready inverted)       ``make r15-equivalence-``
                                                                                    ``bad``
``r15-enable-paths``            every new gate's enable meets its gate's clock at   ``make r15-signoff``
                                SS; fails on a pattern that matches no pin
``r15-gate-proof``              each new gate of release 1.5 closes only where      ``make r15-signoff``,
                                release 1.1 loads the value its registers hold, by  ``make r15-gate-proof-``
                                k-induction on the state array; resets last two     ``bad``
                                edges; fails on a reload flag that misses a delay
                                move and on a one-flop release
``r16-rtl-same``                release 1.6's sources equal release 1.5's patched   ``.ci/run``,
                                copy file by file (release 1.6 has no patch), and   ``make r18-rtl-same-bad``
                                release 1.8's equal release 1.7's
                                (``make r18-rtl-same``); fails on a copy with one
                                line added to the ACS
``r16-check-setup``             release 1.6's final layout at least +20 ps at SS    ``make r16-signoff``,
                                in each mode at 1.052 ns; fails on the same layout  ``make r16-check-setup-``
                                timed at 0.952 ns                                   ``bad``
``r16-enable-paths``            every one of the 230 gates' enables meets its       ``make r16-signoff``,
                                gate's clock at SS on the final layout, with the    ``make r16-enable-paths-``
                                new gates' groups summed up; fails on the same      ``bad``
                                layout timed at 0.952 ns (16 gains enables short)
``ring-check``                  the ring station and ring link of releases 1.9's    ``.ci/run``,
                                and 1.10's copies, with both reset synchronisers,   ``make r19-signoff``,
                                after one answered write: ring resets of 3, 20 and  ``make r110-signoff``,
                                35 ns and core resets of 3 and 35 ns, with the      ``make ring-check-bad``
                                request toggle 0, 1 or 2 core cycles behind the
                                clearing flag; no access or response without a
                                request, and one read answered after each reset;
                                then the overrun case: a dropped request sets the
                                flag, and a read of STATUS is cut by a core reset
                                falling at 81 offsets from -3.5 to +6.5 ring
                                cycles of its last byte; the next read of STATUS
                                returns 0x80 unless the cut read's answer carried
                                it, and status 0, 1 and 2 answers must all occur;
                                fails on release 1.5's copy at 2 cycles (a
                                replayed access) and on release 1.7's copy (the
                                flag lost after each status 2 answer).
                                ``make ring-check-r17`` runs the first part on
                                releases 1.7's and 1.8's copies
==============================  ==================================================  ======================

``make hold-classes`` is a report, not a check. It counts the hold buffers
of each stage by the class of the endpoint that they reach and times every
endpoint again without them (run record R07).

4 Known weaknesses
==================

- The exact check rests on a finite draw, whose channels have gains 60 to
  120 degrees apart. Release 1.1 decoded every one of 280,000 noiseless
  frames of the model study at step sizes 6 and 7 and 21,000 at each of 8
  and 9 (run record R10), and the testbench's runs send 4,336 such frames
  through the design. Frames with gains nearer the same or opposite phase
  can lose bits (specification, section 2.3). Noiseless frames at step size 5
  still lose bits now and then, and at 4 often, so the check covers 6 to 9.
- The seed delay is an unnormalised correlation peak, so it is one eighth
  off the channel's delay in about half of the frames, and the tracker's
  final delay differs from the channel's in about a fifth. Neither costs a
  bit once the LMS update is stable (run record R10), but both show in the
  readback.
- Release 1.0's testbench in ``tb/`` writes the ring inputs from its class
  straight into the ports, which the simulator of the gate-level check did
  not pass on to every gate of release 1.1's synthesized netlist (R14). Its
  gate-level runs of release 1.0 passed (R09), but a new synthesis of
  release 1.0 could meet the same fault. The copies of release 1.1's
  testbench avoid it without a cause found inside the simulator, and the
  reset and ``scan_mode`` copies, which wait on the interface member, rest
  on the simulator waking them, as it did in every run.
- Release 1.0's testbench in ``tb/`` keeps its bound on high-SNR frames
  (none by over 40%, no more than one in 20), which hid release 1.0's wrong
  frames.
- The 8-state form decodes with errors when antenna B's pulse has three taps,
  because it drops the third. It is kept in the RTL but is not the chosen
  size.
- Outside the COMMIT cases of ``frames`` the testbench holds frame markers
  while a COMMIT is in flight. Those cases find the COMMIT's core cycle
  through STATUS reads, so a fault that delays a marker's bank in STATUS and
  its tag by the same cycle would go unseen. The simulations have no delays,
  so the three ring phases give the same ring-to-core latency and the case
  in which the synchroniser takes a request one cycle late is not reached.
  Where the timing leaves the outcome open (a status within 400 ns of a core
  reset, a pilot write near a bank's release) the testbench accepts either
  answer.
- The ring reset check is a zero-delay run of the two handshake modules
  alone. A shift register on ``clk`` stands in for the skew between the
  request toggle and the clearing flag, at one pulse start (2.5 ns after a
  ring edge, so that a pulse of up to 35 ns covers one edge) and one phase
  of the two clocks. No check measures that skew on a layout; the
  functional constraints bound each net to one core period. The
  acknowledge toggle runs without lag in the check. A probe with it three
  ring cycles late, beyond the one cycle that the constraints allow, saw
  the station take the toggle's clearing for the answer to a read issued
  just after a core reset, whose response was still right because the core
  had answered within a few core cycles. Its overrun case has the same
  limits: one phase of the two clocks, one reset width of 8 ring cycles
  and a register file stub that returns the flag in bit 7 of ``STATUS``
  as the register file does. It sends no request while the cut read is
  in the slot, so an overrun that comes meanwhile is not exercised. The
  testbench in ``tb/`` passed on every release that lost the flag, since
  it accepts either answer near a core reset (above).
- The equivalence check gives no answer, which fails, rather than a witness
  for faults deep in the state array; only a fault at a port was seen to give
  a difference. Release 1.7's final netlist, which lacks the overrun mend,
  against release 1.9's RTL ended undecided at the budget of 420 s (R42), so
  the check was not seen to tell the two apart; the ring reset check's
  overrun case shows the change on the RTL, and the sign-off command's
  equivalence check proved each final layout's netlist equal to the
  release's synthesized netlist.
- The four-state reset check is X-optimistic on RTL, covers both resets
  together at one phase, and leaves single resets to the testbench.
- The scan flush is a zero-delay run. Shift-mode timing is left to the
  sign-off's timing check.
- The spare check compares release 1.2's spares with the record that the
  spare stage wrote in the same build, so it sees what later stages did to
  them but not a fault of the spare stage itself beyond the plan's counts,
  ties and spread. It reads the layout's connections and places only and
  does not simulate the spares.
- A spurious bit word or ring byte at the first two edges of the power-up
  reset would not be seen, because the monitors start judging once the
  first reset has acted.
- The hand-off SDC ties every port delay to the register nearest the mean
  clock arrival at SS, where the sign-off chooses that register at each
  corner and the layout's own timing over both corners (4.32 ps of shift
  setup at SS in release 1.3, 2.43 ps of shift hold at FF in release 1.4).
  Its check allows 5 ps between the plain session and the layout's own
  timing once the router's delay for inputs that switch together is taken
  out of the latter. OpenSTA has no such delay, and the router gives it by
  timing the layout again without it (run record R29). The shift mode is
  checked with copies of the kit's sequential libraries whose clock gate
  arc has no condition on SE, as in the sign-off, because OpenSTA leaves
  every gated register untimed in that mode otherwise.
- Release 1.1's and 1.2's design descriptions (``flow/eco1.mk``) are the
  release's with paths moved, so the patch's change to the bench list (one
  ``saturated`` run, and ``exact``) never reached their sign-offs; those ran
  the release's twelve runs. The exact run on release 1.1 stands in
  ``make exact-release11`` and ``make exact-long``. The grade's description
  applies the change.
- ``g950-rtl-same`` compares files and is no equivalence proof; it serves
  only while the grade has no patch of its own, and fails if one stands.
  It was seen to fail on a copy with one line added to the LMS update
  (``make g950-rtl-same-bad``), not on a patch.
- The global-route stage adds about eight hold buffers for each endpoint
  that it repairs (1,032 for 126 endpoints in R08). Run record R25 traced
  it: the router's hold repair also pads endpoints that meet the margin.
  Release 1.4 keeps that stage's repair, and the tree stage's, to the
  endpoints under the margin; releases 1.0 to 1.3 keep the padding.
- The hand-off check takes the router's delay for inputs that switch
  together from the router itself. A fault of that model, or a change of
  it in a new router version, would pass unseen as long as the router's
  figure with the model still equals the final report, which the check
  holds to 0.01 ps. The 4.3 ps on one AO32x1 arc that set the tolerance
  in run R06 was most likely the same delay: release 1.0's layout shows
  4.32 ps of it on the AO32x1 of the ring station's worst shift path.
  R06's own layout is not kept and was not timed again.
- ``r14-rtl-same`` compares files and is no equivalence proof, as
  ``g950-rtl-same``; release 1.4's netlist is release 1.1's, which the
  sign-off's equivalence check compares with the RTL.
- The setup-margin check times the flow's own extraction, not the
  sign-off's; on R20's layout the flow's final report read +100.9 ps of
  setup at SS where the sign-off read +105.2 ps. ``scripts/power_estimate.tcl`` and ``scripts/hold_paths.tcl``
  are reports for judging layouts, not checks.
- Release 1.5's RTL change is proved gate by gate, not by one sequential
  equivalence check with release 1.1: that check ended undecided at
  2,400 s (``make r15-equivalence-r11``), and so did the same search on a
  netlist with one gains gate held closed (``make
  r15-equivalence-closed-gate``). The gate proof
  (``make r15-gate-proof``) covers the state array alone, with the best
  state and the delay tracker left free and resets of two edges or more
  assumed; that reset length is proved of the synchronizer on its own.
  It runs at 16 states only and not in scan shift, and it compares each B
  product through a free table of its operands rather than the
  multiplier. That release 1.5's next-value expressions are release 1.1's
  rests on reading the patch, which changes enables alone; no machine
  check ties the two RTLs together, since the direct equivalence is
  undecided. Its cover task reaches a closed gate for some gains gates
  only, and the gate check in simulation counts every gate's closed
  edges.
- The gate check counts closed edges over two runs; a gate that closes
  seldom but never drops a change passes it. The testbench cannot see a
  gate held open, so two control mutants of release 1.5 survive the
  sign-off's mutant check; the gate check finds that kind.
- ``r15-netlist-xcheck`` runs a copy of the testbench whose edge checks
  accept a change up to 10.5 ps after the edge, for the 10 ps output delay
  of the cell wrappers, and one test (``frames``) on the synthesized
  netlist, without the clock tree or a reset in the middle of traffic. Its
  bench compares readback data with ``!=``, so an unknown readback byte
  is caught only by the monitor on the ports.
