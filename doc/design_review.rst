.. ==========================================================================
.. design_review.rst : plan review findings and their cover
.. ==========================================================================

=======================
STCD design review
=======================

1 Findings
==========

The plan was read against the requirements by reviewers outside the design,
who worked concrete cases through it. Every finding below held for the plan.
Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Test names are the
testbench runs (``+test=NAME``) listed in the STCD verification document,
section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - About 150 idle cycles between frames left every N up to 448 short of
       four 80 Mb/s channels (268 Mb/s at N = 256). A steps-per-cycle figure
       taken only while a recursion runs would have hidden it.
     - serious
     - No gap. The next frame's estimate runs during the current frame into
       shadow seeds, and the ACS loads them at the boundary. N is 128 to
       1,024. Throughput is measured at the ports.
     - ``workload`` (N = 1,024), ``saturated`` (N = 128 and 256),
       ``paced`` (4 x 80 Mb/s at N = 128, smp_ready never falls)
   * - DR-2
     - A core reset alone after an odd number of ring transfers replayed the
       held request after release. A ring reset alone cleared the request
       toggle, which the core took as a new request with cleared contents.
     - serious
     - Each reset reaches the other domain through its own synchroniser. Both
       handshake ends stay clear until each has seen the other clear, edge
       detectors reload from the synchronised toggle, and the station answers
       accesses during a core reset with status 1.
     - ``ring_reset``, ``core_reset``
   * - DR-3
     - A step-size write reached the recursion at one of two steps depending
       on clock phase. An N write in mid-frame left a frame with no valid end,
       and a multi-byte readback could mix two frames.
     - serious
     - Staging registers, a committed set taken by each lane at its marker,
       double-buffered pilot tables and a per-channel readback snapshot with a
       frame count and a holding register.
     - ``config``
   * - DR-4
     - A clock gate enabled only by its group's enable passed no edge, so a
       synchronous reset never reached the FIFO pointers or the slot flags.
     - serious
     - Every gate's enable is the group's enable ORed with the domain's reset.
     - ``core_reset`` (core reset with words in the FIFO), four-state reset
       check
   * - DR-5
     - At N = 1,024 and P = 64 a frame gives 15 words, two of them after the
       next frame starts. A 15-word room check overflowed by two under
       back-pressure.
     - serious
     - Credit count of 20 words. W words are reserved at frame start and one
       is released at each pop.
     - ``backpressure``
   * - DR-6
     - A registered handshake output with a synchronous reset completed one
       transfer at the edge where the reset was asserted.
     - serious
     - Superseded by DR-13. The internal reset is asserted synchronously, and
       the handshake outputs are gated by it, so no transfer completes from
       the third edge after the pin falls.
     - bench assertions in every run
   * - DR-7
     - With no gap between frames the tail trace and the new frame's decision
       writes meet on single-port survivor banks.
     - minor
     - The decision write wins and the tail trace waits. Survivor addresses
       come from a step count modulo 1,024.
     - RAM wrapper assertion, ``saturated`` at N = 128, ``workload``
   * - DR-8
     - Pilot reads back to back against a streaming lane filled both packing
       registers and lost 8 samples.
     - minor
     - Recursion read first, lane write second, estimator reads only in free
       cycles.
     - ``pilot`` (largest P, four lanes streaming)
   * - DR-9
     - P = 32 leaves 15.5 words a frame with no rule for the last 16 bits.
     - minor
     - N and P are multiples of 64.
     - ``pilot`` (smallest and largest P)
   * - DR-10
     - The 16-state unit estimates undercount the branch-metric multipliers.
     - minor
     - The first synthesis is run at STATES = 16 and 8 and the value nearest
       50,000 cells is kept.
     - first synthesis run record
   * - DR-11
     - A frame could start with another channel's seeds: the estimator filled
       the shadow seeds for the first ready frame, while the sequencer later
       chose another channel in round-robin order.
     - serious
     - The next frame is chosen once, when its estimate starts, and its
       choice, buffer half and tag are stored with the seeds. Only that frame
       starts next.
     - ``frames`` (lanes ready out of order)
   * - DR-12
     - A buffered frame took N from its marker but P and the pilot tables at
       its start, so a legal change of N and P gave a negative word count or
       sent pilot bits as data.
     - serious
     - Each frame is tagged at its marker with N, P, step size, KA, KB and
       pilot bank from one committed set. A write to a pilot bank in use is
       refused.
     - ``frames`` (COMMIT while frames are buffered, COMMIT one cycle
       before, in and after a marker beat), ``config``
   * - DR-13
     - The asynchronous assertion of the reset drove smp_ready and bit_valid
       low at any time, inside the setup window of a running neighbour.
     - serious
     - The reset is captured asynchronously and passed through two more
       flip-flops, and that synchronously asserted signal resets the logic and
       gates the outputs.
     - bench assertions (outputs change only after a clock edge)
   * - DR-14
     - A 10 ns core reset after an odd number of ring requests left the core
       running while the ring's toggle was still clearing, so it executed a
       request that was never sent.
     - serious
     - Both ends stay clear after either reset until each has seen through a
       synchroniser that the other has cleared. Edge detectors reload for one
       more cycle before release.
     - ``core_reset`` (10 ns core reset after an odd number of requests)
   * - DR-15
     - A frame marker before sample N had no defined result and could leave a
       buffer half that never became ready, which stopped all four lanes.
     - serious
     - A marker before sample N drops the partial frame and restarts in the
       same half. Samples after N, or after a core reset, are dropped until a
       marker.
     - ``frames`` (early markers, samples after N)

2 Release 1.1
=============

The change of release 1.1 (specification, section 11) was given with the
requirements and the specification to a reviewer outside it, who worked
cases through the RTL, the model and the text and reported the faults
below. A first candidate (a least-squares seed delay, a 5-bit stored
residual and a tracker limit of 64) had been reviewed the same way before
the model study dropped it. Its findings lay in text that was replaced,
except DR-16.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-16
     - The estimate of a frame was said to take about 80 cycles. Measured
       from its start to its seeds it takes 92 with every read granted, so
       at N = 128 the margin before the next frame is smaller than the text
       implied.
     - low
     - The text gives about 90 cycles, within the shortest frame.
     - ``saturated`` (N = 128 back to back, one step per cycle)
   * - DR-17
     - eS = -1, a = 16, mu = 5: the product -16 shifted as the requirements'
       "every shift truncates" was read in release 1.0 gives -1, and the
       shift of the size gives 0. The specification called both a
       truncation without saying that the reading changed.
     - medium
     - Section 11 states the change of reading. No shift rounds. With the
       arithmetic shift and the limited levels, 1,000 of 140,000 noiseless
       frames lose bits (R10). The reading stays open for the customer.
     - ``make lms-check``, ``exact``, R10
   * - DR-18
     - The stability argument used the bound of a seven-step loop,
       2 sin(pi / 26), for a loop whose delay is six steps, and counted the
       A level alone. With both levels at 32 the loop gain at mu = 6 was 0.5.
     - medium
     - Section 3.4 gives x(k) = x(k-1) - g x(k-6), the bound 0.28 and the
       joint gains 0.5 (release 1.0) and at most 0.25 (release 1.1).
     - R10
   * - DR-19
     - The study record cited by the specification still described the
       first candidate, with placeholders for its table and commit.
     - medium
     - R10 was rewritten for the change, with its table, step sizes 4 to 10
       and noise.
     - R10
   * - DR-20
     - No testbench run reaches step sizes 0, 4 or 11 to 15, so the
       update's saturation at mu = 0 to 2 is never seen at the ports.
     - medium
     - A check of the update against the model over every stored residual,
       decision, delay and step size at 16 and 8 states.
     - ``make lms-check`` (268 million values at 16 states), and
       ``make lms-check-bad``

3 Release 1.5
=============

The clock gates of release 1.5 (``eco/stcd_r15.patch``, specification
section 12) were given with the requirements, the specification and release
1.1's RTL to a reviewer outside the change, before the release's layout.
The reviewer ran both releases side by side in the testbench and in a
harness of the state array alone, at 16 and 8 states, compared every port
and every gated register at every edge, and found no difference. The
findings below were reported, and the rows give what was done with each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-21
     - Four-state netlist run from power-up: gains_q, tau_delay_q and
       count_q have no reset, so the gains and delay gates compared an
       unknown value with itself, their enables stayed unknown, and the
       cell models kept the registers unknown for good. Every bit word of
       ``frames`` came out unknown; release 1.1 decodes 96 of 96 frames.
       A two-state run and the RTL hide it.
     - medium
     - The gains gate also opens at a frame's first step (a_first), and the
       delay gate during a frame's first eight steps, so that each frame
       loads both groups as release 1.1 did.
     - ``make r15-netlist-xcheck`` (96 of 96 frames, every output known)
       and ``make r15-netlist-xcheck-bad``
   * - DR-22
     - The gains gate's enable follows the ACS decision through the 40-bit
       select and a 40-bit compare into a clock gate, whose clock arrives
       85 to 135 ps before the registers'. It was the block's worst setup
       path at the tree stage (-9.9 ps before repair).
     - medium
     - Kept after the decision, where one compare a state costs a quarter
       of the area of four compares beside the ACS compare. The enable
       paths are reported against their gates' clocks on every layout.
     - ``make r15-enable-paths``; setup at SS at least +20 ps
       (``make r15-check-setup``)
   * - DR-23
     - The gains and branch-metric gates open on about half the steps of
       the workload (48.9%, 72.3% in ``snr``), not seldom as first stated;
       the gains gate gives the thinnest return for its cells.
     - low
     - Comments and the run record give the measured shares. The power of
       each gate was judged on the layout with the workload's activity.
     - ``make r15-check-gates`` (counts of each gate), run record R29 to
       R32
   * - DR-24
     - The first equivalence run of release 1.5 against release 1.1 had not
       finished when the review was written.
     - low
     - That run ended undecided. The change is proved by the gate proof
       and the netlist by its own equivalence check.
     - ``make r15-gate-proof``, ``make r15-equivalence``
   * - DR-25
     - After an answered write, a ring reset of 3 to 35 ns made the station
       lower its clearing flag and clear its request toggle at one ring_clk
       edge. With the toggle leaving its synchroniser two core cycles after
       the flag, which the constraints allow, the core's request detector was
       armed again and repeated the write with no request on the ring
       (releases 1.0 to 1.6).
     - serious
     - The request detector is armed three core cycles after its hold, and
       the interface specification, section 6, gives each detector's cycles
       and the lag it covers (releases 1.7 and 1.8).
     - ``make ring-check`` (lags of 0 to 2 core cycles, ring and core
       resets) and ``make ring-check-bad`` (release 1.5's copy fails)
   * - DR-26
     - The station cleared the overrun flag when it took a read of
       ``STATUS`` and put it back only for the status 1 answer. A read that
       a core reset cut was answered with status 2 and data 0 and still
       took the flag, whether or not the core made the access, so that
       overrun was never reported (releases 1.0 to 1.8).
     - medium
     - Both answers without data, status 1 and 2, put the flag back, and an
       overrun that comes meanwhile stays set (releases 1.9 and 1.10).
     - ``make ring-check`` (case C: the cut read swept over 81 offsets
       around its last byte) and ``make ring-check-bad`` (release 1.7's
       copy loses the flag)
