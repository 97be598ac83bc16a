.. ==========================================================================
.. spec.rst : STCD detector specification
.. ==========================================================================

=============================================
STCD space-time-coded SOQPSK detector
=============================================

1 Design
========

The STCD detects space-time-coded SOQPSK with per-survivor channel tracking.
Two antennas on the aircraft transmit at once, and every receiver channel
carries the sum of both signals. One STCD serves four receiver channels, one
frame at a time, at one trellis step per cycle of an 850 MHz core clock. Two
trellis steps carry one data bit, so a block decodes 425 Mb/s, shared by four
channels of up to 80 Mb/s each when they use one frame length (section 4).
The chip carries two STCD blocks.

The block is one flat hard macro on ASAP7 with about 50,000 cells and eight
single-port SRAMs. Its ports, register ring and resets are given in the
interface specification (STCD interface specification). This document defines
the function bit-exactly, then the units, the pipeline, the floorplan and the
clocking. The reference model (``stcd_model_pkg``) implements sections 2 to 5
and is the arbiter wherever the RTL and this text could be read two ways.

The size parameter ``STATES`` is the number of joint trellis states. It is 16
or 8. The symbols below are derived from it.

The following table lists the derived sizes.

========  ===========  ===========  =================================
Symbol    STATES = 16  STATES = 8   Meaning
========  ===========  ===========  =================================
SB        4            2            states of antenna B
BB        2            1            state bits of antenna B
SW        4            3            state index width
BT        3            2            pulse taps of antenna B
DW        32           16           decision vector width (2 STATES)
========  ===========  ===========  =================================

2 Signal model
==============

2.1 Symbols and trellis
-----------------------

Each antenna stream carries one binary input per trellis step. Antenna A sends
``a(t)`` and antenna B sends ``b(t)``, with sign value ``sg(u) = 2u - 1``. The
PAM-approximated SOQPSK signal of each antenna has three pulse taps, so each
antenna's trellis has four states made of its last two inputs. The detector
keeps all four states of antenna A. It keeps four states of antenna B when
``STATES`` is 16 and two (the last input only) when ``STATES`` is 8, which is
the reduced-state form.

The joint state after step ``t`` is a ``SW``-bit index.

============  ==============================  ===========================
Bit           STATES = 16                     STATES = 8
============  ==============================  ===========================
s[SW-1]       a(t)                            a(t)
s[SW-2]       a(t-1)                          a(t-1)
s[1]          b(t)                            (not present)
s[0]          b(t-1)                          b(t)
============  ==============================  ===========================

Each state has four predecessors. The 2-bit decision ``d = 2 xi + eta`` names
the predecessor by the bits that the transition drops, where ``xi`` is
``a(t-2)`` and ``eta`` is ``b(t-2)`` (16 states) or ``b(t-1)`` (8 states).

.. code-block:: text

   16 states:  pred(s, d) = { s[2], xi, s[0], eta }
               succ(p, x, y) = { x, p[3], y, p[1] }
    8 states:  pred(s, d) = { s[1], xi, eta }
               succ(p, x, y) = { x, p[2], y }

The input bits of the transition into state ``s`` with decision ``d`` are
listed below, newest first.

=========  ==========================  ===========================
Antenna    STATES = 16                 STATES = 8
=========  ==========================  ===========================
A          s[3], s[2], xi              s[2], s[1], xi
B          s[1], s[0], eta             s[0], eta
=========  ==========================  ===========================

Seen from a predecessor ``p`` with new inputs ``x`` and ``y``, the same bits
are ``x, p[SW-1], p[SW-2]`` for antenna A and ``y`` followed by the B bits of
``p`` (newest first) for antenna B.

2.2 Pulse table
---------------

The pulse is ``h(x) = 16 sin(pi x / 3)`` for ``0 <= x <= 3`` samples and zero
elsewhere. It is kept in eighth-sample steps as ``H[k] = round(h(k / 8))``:

.. code-block:: text

   k     0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24
   H[k]  0  2  4  6  8 10 11 13 14 15 15 16 16 16 15 15 14 13 11 10  8  6  4  2  0

``H[k]`` is 0 for ``k < 0`` and ``k > 24``. Antenna A is the timing reference.
Antenna B arrives ``tau`` eighths of a sample later, with ``tau`` a 3-bit two's
complement value from -4 to 3. Tap ``i`` of antenna B uses ``H[8i + 4 + tau]``,
and tap ``i`` of antenna A uses ``H[8i + 4]`` (8, 16 and 8).

The real reconstructed values of a transition are:

.. code-block:: text

   A(t)      = 8 sg(a(t)) + 16 sg(a(t-1)) + 8 sg(a(t-2))              (-32 .. 32)
   B(t, tau) = sum over i < BT of H[8i + 4 + tau] sg(b(t-i))          (-48 .. 48)

The transmitted complex value is ``j^t`` times each antenna's real value, so
the samples alternate between the I and Q axes as in offset QPSK. A channel
with complex gains ``gA`` and ``gB`` in the units of section 2.4 gives

.. code-block:: text

   r(t) = j^t ( gA A(t) + gB B(t, tau) ) / 64 + noise

2.3 Space-time code and frame
-----------------------------

A frame has ``N`` samples, ``r(0)`` to ``r(N-1)``. Its first ``P`` steps carry
the pilot and the rest carry ``(N - P) / 2`` data bits. ``N`` and ``P`` are
multiples of 64, ``P >= 64`` and ``N - P >= 64``, so ``N`` is 128 to 1,024.

In the pilot, ``a(t) = qA[t mod 64]`` and ``b(t) = qB[t mod 64]``, where
``qA`` and ``qB`` are the 64-bit pilot tables of the frame's bank.

Data bit ``k`` (``k = 0 .. (N - P)/2 - 1``) is carried by steps ``P + 2k`` and
``P + 2k + 1``. The code is the binary form of the Alamouti code on the pair
``(d(k), c(k))`` with ``c(k) = d(k-1)`` and ``c(0) = 0``:

.. code-block:: text

   a(P + 2k) = d(k)        b(P + 2k) = not c(k)
   a(P + 2k + 1) = c(k)    b(P + 2k + 1) = d(k)

The detector decides all inputs freely and takes the decoded bit as
``d(k) = a(P + 2k)`` of the traced path (section 3.6). Each bit is sent by
both antennas in different steps, which gives the diversity. When the two
gains are equal at delay 0, the antennas' pulses are equal, and paths with
``a`` and ``b`` swapped have equal metrics. Noiseless frames whose two gains
lie within about 45 degrees of the same or of opposite phase can therefore
lose bits at every step size, and at equal gains and delay 0 about a quarter
of their data bits are lost (16 states, ``N = 1,024``, ``P = 64``, gains of
64 and 64 or -64).

The rotation restarts at every frame: ``t`` is the step index within the
frame.

2.4 Formats
-----------

The formats of the recursion are listed in the following table. ``>>>`` is an
arithmetic right shift, which truncates towards minus infinity. ``x >>0 mu``
shifts the size of ``x`` and keeps its sign, ``sign(x) (|x| >> mu)``, which
truncates towards zero. ``sat8`` and ``sat10`` clamp to the signed range of 8
and 10 bits, and ``lim16`` clamps to -16 .. 16.

=====================  ============================================
Quantity               Format
=====================  ============================================
sample r               8-bit two's complement I and Q (Q in the lower byte)
gain gA, gB            10-bit two's complement I and Q
path metric PM         10-bit modulo 1,024
branch metric BM       unsigned, saturated at 127
stored residual eS     8-bit two's complement I and Q (sat8)
LMS step mu            shift count 0 to 15, step size 2^-mu
delay tau              3-bit two's complement, eighths of a sample
=====================  ============================================

3 Recursion
===========

3.1 Derotated sample
--------------------

The sample is turned back by ``(-j)^t`` before use, giving 9-bit ``r'``:

==========  ============  ============
t mod 4     r'_I          r'_Q
==========  ============  ============
0           r_I           r_Q
1           r_Q           -r_I
2           -r_I          -r_Q
3           -r_Q          r_I
==========  ============  ============

3.2 State variables
-------------------

Every state ``s`` holds, after step ``t``:

===========  ========================================================
Variable     Content
===========  ========================================================
PM_s(t)      path metric
G_s(t)       gains gA and gB (four 10-bit values)
D_s(t)       pending update of gA and gB (four 10-bit values)
E_s(t)       stored residual eS (sat8, I and Q) and decision dec (2 bits)
===========  ========================================================

Before step 0 of every frame (``t = -1``) every state holds ``PM = 0``, the
seed gains, ``D = 0`` and ``E = 0``. The tracker holds the seed delay and a
zero accumulator.

3.3 Branch metrics
------------------

For step ``t``, predecessor ``p`` and new inputs ``x`` and ``y``:

.. code-block:: text

   g        = G_p(t - 4)                 (the seed gains while t < 4)
   a        = A for bits (x, p[SW-1], p[SW-2])
   b        = B for bits (y, B bits of p), at tau(t)
   TA       = ( (gA_I a) >>> 6 , (gA_Q a) >>> 6 )
   TB       = ( (gB_I b) >>> 6 , (gB_Q b) >>> 6 )
   e        = r'(t) - TA - TB            (exact, 11-bit)
   BM       = min(127, (e_I^2 + e_Q^2) >> 4)

The gains used for step ``t`` are therefore four steps behind the recursion,
and they include every update from residuals of steps up to ``t - 6``.

3.4 Add-compare-select and per-survivor update
----------------------------------------------

For each state ``s`` and decision ``d``, with ``p_d = pred(s, d)``:

.. code-block:: text

   M_d = (PM_p_d(t-1) + BM(p_d -> s)) mod 1024

``M_i`` is smaller than ``M_j`` when ``(M_i - M_j) mod 1024 >= 512``. The
winner ``w`` is the lowest ``d`` whose ``M_d`` is smallest. Path metrics of
one step lie within 254 of each other, because every state is reached from
every state in two steps and a branch metric is at most 127, so this compare is
exact. The state then takes, with ``p = p_w``:

.. code-block:: text

   PM_s(t) = M_w
   E_s(t)  = { sat8(e of p -> s), w }
   D_s(t)  = U(p, t - 1)
   G_s(t)  = sat10(G_p(t-1) + D_p(t-1))        (each of the four values)
   dec_s(t) = w

The update ``U(q, t-1)`` is formed from state ``q``'s stored residual of step
``t - 1``. With ``E_q(t-1) = {eS, dec}``, ``xi = dec[1]`` and ``eta = dec[0]``:

.. code-block:: text

   a   = lim16(A for bits (q[SW-1], q[SW-2], xi))
   b   = lim16(B for the B bits of the transition into q (section 2.1,
         with eta), at tau(t-1))
   U   = ( sat10((eS_I a) >>0 mu), sat10((eS_Q a) >>0 mu),
           sat10((eS_I b) >>0 mu), sat10((eS_Q b) >>0 mu) )

``mu`` is the frame's step size. ``tau(-1)`` is the seed delay.

The update's levels are limited to 16 in size, and the size of its product is
shifted. Both keep the LMS loop of a survivor stable and unbiased:

- The gains of a branch metric are four steps old and hold the updates of
  residuals up to six steps back, so a gain error follows
  ``x(k) = x(k-1) - g x(k-6)``, which rings without decay from
  ``g = 2 sin(pi / 22) = 0.28``. With A and B levels of 32 together, as in
  the pilot at delays -1 to 1, the loop gain at ``mu = 6`` was
  ``(32 * 32 + 32 * 32) / 2^12 = 0.5``. With levels of 16 it is at most
  0.25.
- A shift of the signed product biases every update by half an LSB towards
  minus infinity, and a gain then settles below its true value by an amount
  that doubles with each step of ``mu``. The shift of the size has no bias,
  and an update is zero only while ``|eS a| < 2^mu``.

The reset value of the step size is 6. Step sizes 6 to 9 decode every
noiseless frame of the model study (run record R10), whose channels have
gains 60 to 120 degrees apart, while at 4 the loop is unstable and at 5 it
rings.

3.5 Best state and delay tracker
--------------------------------

The best state ``best(t)`` is the lowest index among the states with the
smallest ``PM_s(t)``, by the compare of section 3.4.

The tracker runs on the best state's survivor. With ``s = best(t)``,
``E_s(t) = {eS, dec}``, ``gB`` from ``G_s(t)`` and the B bits
``u_0, u_1, ...`` of the transition into ``s``:

.. code-block:: text

   c   = eS_I gB_I + eS_Q gB_Q
   v   = sum over i < BT of (H[8i + 5 + tau(t)] - H[8i + 3 + tau(t)]) sg(u_i)
   z   = sign(c) sign(v)                         (-1, 0 or 1)
   acc = acc + z
   if acc = 16:   acc = 0, tau = min(tau + 1, 3)
   if acc = -16:  acc = 0, tau = max(tau - 1, -4)

``tau(t)``, the delay used for the branch metrics of step ``t``, is the seed
delay for ``t < 8`` and otherwise the tracker's delay after the updates of
steps 0 to ``t - 8``. The frame's final delay is the value after the update of
step ``N - 1``.

3.6 Decoding
------------

The decisions are traced in blocks of eight steps. Block ``j`` holds steps
``8j`` to ``8j + 7``. With ``T = min(8j + 71, N - 1)``, the trace starts at
``S(T) = best(T)`` and follows ``S(t - 1) = pred(S(t), dec_S(t)(t))`` down to
step ``8j``. The decoded inputs of block ``j`` are ``a(t) = S(t)[SW-1]``.

Blocks of the first 64 steps after a block end are therefore traced from the
best state 64 steps later, and the last eight blocks of a frame from its best
final state. The data bits are ``d(k) = a(P + 2k)``. The block packs them into
32-bit words, oldest bit in bit 0, ``(N - P) / 64`` words a frame.

3.7 Pilot estimate
------------------

The seeds of a frame come from its last 62 pilot samples, ``t = P - 62`` to
``P - 1``. For these steps ``i = t mod 64`` runs from 2 to 63, so every tap
input is a pilot bit of the same table.

.. code-block:: text

   aP(t)       = 8 sg(qA[i]) + 16 sg(qA[i-1]) + 8 sg(qA[i-2])
   bP(t, tau)  = sum over k < BT of H[8k + 4 + tau] sg(qB[i-k])
   CA          = sum over the window of r'(t) aP(t)           (I and Q)
   CB(tau)     = sum over the window of r'(t) bP(t, tau)      (I and Q), tau = -4 .. 3
   seed tau    = the lowest tau with the largest |CB_I(tau)| + |CB_Q(tau)|
   seed gA     = ( sat10((CA_I KA) >>> 20), sat10((CA_Q KA) >>> 20) )
   seed gB     = ( sat10((CB_I KB) >>> 20), sat10((CB_Q KB) >>> 20) ) at the seed tau

``KA`` and ``KB`` are unsigned 16-bit normalisations from the register ring.
For a pilot pair with little cross-correlation, ``KA = floor(2^26 / sum aP^2)``
and ``KB = floor(2^26 / sum bP(0)^2)`` over the window give unbiased seeds.

3.8 Readback
------------

At the end of every frame the block captures, for that frame's channel, the
frame count (frames finished on the channel since the core reset, modulo 256),
the gains ``G_s(N-1)`` of ``s = best(N-1)``, the final delay, the seed delay and
the frame's parameters. The interface specification gives the register layout.

4 Frame sequencing
==================

Each channel has a lane of the sample bus and a sample RAM that holds two
frames (two halves of 128 words of eight samples). A lane starts a frame at a
sample with its ``smp_frame`` bit set, which becomes ``r(0)``. The lane tags
the frame with the committed parameter set at that sample (``N``, ``P``,
``mu``, ``KA``, ``KB`` and the pilot bank). The frame is ready when its ``N``
samples are in the RAM.

The sequencer chooses the next frame when the pilot estimator is free and a
ready frame exists that has not been chosen. It takes the channels in
round-robin order, starting after the channel chosen last, and within a
channel the older frame. After a core reset the order starts at channel 0. The choice, the buffer half and the tag are stored
with the seeds, and only that frame starts next. It starts at the step after
the running frame's last step, or at once if none runs, when its estimate is
done and the output FIFO has room for all its words. Room is a credit count:
a start reserves ``W = (N - P) / 64`` of the 20 words and every pop releases
one, and a frame starts only when ``20 - reserved >= W``. The recursion never
stalls inside a frame.

A frame's buffer half is free again once the recursion has read its last word.
A marker that comes before sample ``N`` of the frame in progress drops that
partial frame and restarts in the same half. Samples after ``N``, and samples
after a core reset, are dropped until the next marker. ``smp_ready`` falls
only while a lane has finished a frame, or lacks only its last sample, and its
other half still holds a frame that is not yet processed. While the lane
lacks only its last sample, it is low every other cycle (interface
specification, section 2).

With four lanes at 80 Mb/s a lane brings a frame every 5.3125 N cycles and the
four frames take 4 N steps, so the block is idle a quarter of the time. The
estimate of a frame takes 8 word reads and about 90 cycles, well within the
shortest frame of 128 steps, so frames follow each other with no gap.

Four lanes at 80 Mb/s are sustained when they use one frame length. Each
channel holds two frames and one recursion runs at a time, so a lane of short
frames cannot wait through three long ones. With ``N = 128`` on one lane beside
1,024 on the other three, each offered at 80 Mb/s, ``smp_ready`` was low about
a fifth of the time and beats came every 6.75 cycles instead of 5.31, about
63 Mb/s a lane.

5 Survivor memory
=================

The survivor memory follows the pre-compiled pointer scheme of "High speed low
power architecture for memory management in a Viterbi decoder" (Boutillon and
Demassieux), section IV, with an exchange register ER(4, 8) for 16 states
(ER(3, 8) for 8 states) and a trace over 64 steps.

Every step writes the decision vector (bits ``2s+1 .. 2s`` hold ``dec_s``) into
one of four 256 x 32 RAMs. The bank is ``(n / 8) mod 4`` and the address is
``8 (n / 32) + n mod 8``, modulo 256, where ``n`` is a running step count
modulo 1,024 that does not restart at frames. A new frame therefore never
overwrites decisions of the frame before it while they can still be read.

The exchange register gives, at the end of every block, each state's ancestor
at the end of the block before. Eight such tables in registers carry the trace
back 64 steps, one table a cycle, so the trace keeps pace with the writes. The
eight decisions of the converged block are then read from a bank that is not
being written, traced and reversed. The last 72 steps of a frame are traced
from the best final state while the next frame runs. A decision write always
wins a bank, and the tail trace waits that cycle.

6 Units and pipeline
====================

The units are listed below in data-flow order.

==================================  ======================================================
Unit (module)                       Function
==================================  ======================================================
stcd_sample_buffer                  input register, lane packers, four sample RAMs, arbitration
stcd_pilot_estimator                window correlations, seed gains and delay
stcd_frame_sequencer                frame choice, credits, step feed, frame start and end
stcd_state_array                    branch metrics, ACS, LMS update, best state, delay tracker
stcd_survivor_memory                exchange register, pointer tables, trace-back, four RAMs
stcd_output_fifo                    bit packer, 20-word FIFO, bit port
stcd_ring_station                   ring bytes, packets, request toggle (ring_clk)
stcd_register_file                  staging and committed sets, pilot tables, readback (clk)
==================================  ======================================================

The recursion for step ``t`` runs through the stages below, one cycle each.

======  ===================================================================
Stage   Work
======  ===================================================================
R0, R1  sample word read one word ahead, sample selected and derotated
B1      gains times reconstructed values (TA, TB) of the four outgoing transitions
B2      residual e
B3      squared magnitude, shifted and saturated
A       add, compare four, select, decision written (the one-cycle loop)
======  ===================================================================

The update ``U`` and the sum ``G + D`` are formed in the predecessor, ahead of
the select multiplexer, so the loop holds only the adder, the compare, the
decision fan-out and the multiplexer. B1 reads ``G`` three cycles before A,
which is why the gains are four steps old (section 3.3).

7 Clocks, resets and test
=========================

The core clock ``clk`` runs at 850 MHz (1.176 ns). The ring clock ``ring_clk``
runs at 50 MHz and is asynchronous to it. Each domain has a reset synchroniser
that captures its reset asynchronously and releases it synchronously, followed
by two more flip-flops, so the internal reset and the gated handshake outputs
change only after a clock edge. Every other flip-flop has a synchronous reset
or none.

Every flip-flop is a scan flip-flop. Every register group with an enable is
clocked through a clock gate whose enable is the group's enable ORed with the
domain's reset, so a reset always reaches it. The gate's test enable is
``scan_en`` ORed with ``scan_mode`` at the top level. ``scan_mode`` holds the
reset synchronisers transparent.

8 Floorplan
===========

The block is one flat macro. Its outline is a 3:2 rectangle with the long
side south, sized for 53% utilization of cells and macros at the first
floorplan. The regions follow the data flow from the two wide buses on the
south edge to the state array at the centre.

=====================================  ==================================================
Region                                 Place
=====================================  ==================================================
Sample RAMs                            south-west, flush with the south edge, two facing
                                       pairs (MY, R0) with a 14 um channel in each pair
Input path and lane packers            in the two channels (lanes 0 and 1 west, 2 and 3 east)
Read multiplexer, estimator            above the sample RAMs
State array                            east of centre, ACS registers in its middle
Survivor RAMs and trace-back           east of the state array, two facing pairs
Output FIFO and bit packer             south-east, above the bit bus pins
Ring station and registers             north-west, beside the ring pins
=====================================  ==================================================

The south edge carries 106 pins in the order of the committed pin-order
file, the sample bus under the sample RAMs and the bit bus under the output
logic. The west edge carries the ring, its clock and reset, and scan (38
pins). The north edge carries ``clk`` and ``rst_n``. Signals route on M1 to
M7. M1 rails, M5 and M6 straps, M5 straps over the RAMs to their M4 supply
pins and M7 straps form the block's grid, and M8 and M9 carry the supply pins
at the top's pitch.

The clock enters on the north edge. The register tree is balanced over the
whole block, and the RAM clock pins are hung on it near the registers that
they serve, about 70 to 120 ps early, instead of on a tree of their own.

9 Sizes and margins
===================

The main sizes and margins are derived below.

- **Outline.** At the first synthesis of 16 states the cells take 7,975 um2
  and the eight RAMs 7,022 um2 (4 x 16.72 x 84.0 plus 4 x 8.36 x 42.0). At
  53% the core is 28,300 um2, which a 3:2 outline gives as about
  206 x 137 um, or 212 x 141 um of die with the core margin.
- **ACS loop.** The period of 1,176 ps less 35 ps of uncertainty and the
  5% late derate on the launching and capturing paths leaves about 1,000 ps
  for clock-to-output, logic, wire and setup. The loop holds one 10-bit
  adder, six compares of four candidates, the decision fan-out to 110 bits
  and a 4:1 multiplexer, about 550 ps before wires.
- **Port budgets.** The sample bus has 1,176 - 530 - 35 = 611 ps from the pin
  to the first register, and the bit bus 1,176 - 470 - 35 = 671 ps from the
  last register to the pin, so every bus port is registered next to its pin.
- **Sample RAM ports.** A RAM is written once per 8 beats of its lane and
  read once per 8 steps while its channel runs, so at most 2 of 8 cycles are
  taken and the estimator's 8 reads a frame find free cycles within a few
  words.
- **Output FIFO.** A frame gives at most 15 words, 2 of them from the tail
  after the next frame has started. 20 words hold a frame's reservation, the
  previous frame's tail and a margin of 3, so back-to-back frames never wait
  for credits while ``bit_ready`` is high.
- **IR drop.** 3% of 0.63 V is 18.9 mV on each rail, shared between the
  block and the top's mesh above its M8 and M9 pins.

10 RTL freeze
=============

The RTL is frozen with the first sign-off pass (run R04). The outline is
fixed at a die of 211.842 x 141.210 um and a core of 207.522 x 136.890 um,
from 7,975 um2 of synthesized cells and 7,022 um2 of RAMs at 53%. A later
RTL change needs a reason from a report, a review or a failing test. The one
change since sets the reset value of the step size to 6, because the
reference model's runs showed bit errors on frames of 1,024 samples at 8.
Release 1.1 changes the LMS update by an ECO on release 1.0's routed layout
(section 11).

11 Release 1.1
==============

Release 1.1 is an ECO on the routed layout of release 1.0. It changes only the
LMS update of section 3.4, which took the noiseless frames with any wrong bit
from 43 of 140,000 to none in the model study (run record R10). Ports,
registers, readback, the pilot estimate and the pin order are unchanged.

The requirements ask that every shift truncates. The update's shift of
the product's size truncates towards zero, where the arithmetic shift of
release 1.0 truncated towards minus infinity, and no shift rounds. With the
limited levels and the arithmetic shift, 1,000 of 140,000 noiseless frames
lost bits at step size 7 (run record R10).

The following table lists what release 1.0 did differently.

=====================  ============================  ============================
Part of the update     Release 1.0                   Release 1.1
=====================  ============================  ============================
levels ``a``, ``b``    A and B values as they are    limited to 16 in size
shift of the product   ``>>> mu``                    ``>>0 mu``
B levels               from ``tau(t-1)`` in the      registered a cycle ahead,
                       update's own cycle            for each pattern of B bits
=====================  ============================  ============================

In release 1.0 about 0.03% of noiseless frames at step sizes 6 and 7 lost
bits, at 6 from the ringing loop and at 7 from the bias, and at step size 8
one frame in nine did.

12 Release 1.5
==============

Release 1.5 keeps release 1.1's function and cycle behaviour at every port
and adds clock gates to register groups that release 1.1 clocks at every
step while their value often stays the same. Each gate is a
``stcd_clock_gate`` with the others' test enable (``scan_en`` ORed with
``scan_mode``), and each enable is the group's release 1.1 enable ANDed
with a condition
that holds whenever the group's next value can differ from its present one.
A gated register therefore holds exactly release 1.1's value at every cycle.

The table below lists the gates. The open share is that of the group's
release 1.1 clock edges in the workload (``make r15-check-gates``).

================================  =====  ======================================  ==========
Group                             Flops  Enable beside release 1.1's             Open share
================================  =====  ======================================  ==========
ACS ``gains_q``, each state        640   first step, or the winner's gains       about 49%
                                         differ from the register's
branch metrics' gain copies        776   a frame's first eight steps, or a       about 50%
and products, each predecessor           reload flag set when the survivor's
                                         gains or the delay moved since the
                                         last load
ACS ``first_q`` (16 copies)         16   the first-step flag at B3 or A          0.3%
delay pipeline ``tau_delay_q``      66   a stage differs from the one before     2.4%
and the LMS levels                       it, or a frame's first eight steps
================================  =====  ======================================  ==========

The reload flag of a predecessor is set by the reset, by the ACS gains gate
of that survivor, by a move of the delay tracker's output, and by a step in
a frame's first eight steps, and it is cleared by a step. The gains and
delay gates also open at a frame's first steps, so that registers without a
reset are loaded at every frame as in release 1.1 and a four-state run
does not keep an unknown value in them.

The gains gate's enable follows the ACS decision: the selected gains are
compared with the register after the 4-to-1 select. Four compares beside
the ACS compare would take the decision out of that path for four times the
area. The best-state group gains (160 flip-flops) stay ungated, because
their compare follows the best-state search and took 105 um2 in synthesis,
more than the cell area that the release has left, for about 0.07 mW.
