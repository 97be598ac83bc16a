.. ==========================================================================
.. interface.rst : STCD ports, register ring and resets
.. ==========================================================================

===============================
STCD interface specification
===============================

1 Ports
=======

The STCD has the ports below. Bus ports are registered next to their pins.

==================  =====  =====  ======  ========  =====================================================
Port                Dir    Width  Edge    Clock     Function
==================  =====  =====  ======  ========  =====================================================
clk                 in     1      north             core clock, 850 MHz
rst_n               in     1      north   async     core reset, active low
smp_valid           in     1      south   clk       sample beat valid
smp_ready           out    1      south   clk       sample beat accepted
smp_data            in     64     south   clk       lane c in bits 16c+15 .. 16c, I in the upper byte
smp_frame           in     4      south   clk       lane c carries the first sample of a frame
bit_valid           out    1      south   clk       bit word valid
bit_ready           in     1      south   clk       bit word accepted
bit_data            out    32     south   clk       32 decoded bits of one channel, oldest in bit 0
bit_chan            out    2      south   clk       channel of bit_data
ring_clk            in     1      west              register ring clock, 50 MHz
ring_rst_n          in     1      west    async     ring reset, active low
ring_in_valid       in     1      west    ring_clk  ring byte from the previous station
ring_in_data        in     8      west    ring_clk
ring_out_valid      out    1      west    ring_clk  ring byte to the next station
ring_out_data       out    8      west    ring_clk
scan_en             in     1      west              scan shift enable
scan_mode           in     1      west              test mode
scan_in             in     8      west              scan chain inputs
scan_out            out    8      west              scan chain outputs
==================  =====  =====  ======  ========  =====================================================

2 Sample bus
============

A beat is transferred at a rising edge of ``clk`` with ``smp_valid`` and
``smp_ready`` both high. A beat carries one sample for each of the four lanes.
Lane ``c`` is channel ``c``. A lane whose ``smp_frame`` bit is set starts a new
frame with that sample, and several lanes may start frames in one beat, each
independently.

A lane that has received ``N`` samples of its frame drops further samples
until its next marker. A marker before sample ``N`` drops the partial frame,
and the new frame takes its place in the same buffer half. ``smp_ready`` is
low only in these cases:

- while a lane has finished its frame, or lacks only the last sample of it, and the other half of its buffer still holds a frame that has not been processed,
- during a core reset, as section 6 gives.

``smp_ready`` does not depend on ``smp_valid`` or ``smp_frame`` in the same
cycle. Because it is registered, it falls after each cycle in which it was
high while one more sample could finish the lane's frame. A lane that pauses
one sample short of the end therefore lets a beat through every other cycle
until its last sample is taken.

3 Bit bus
=========

A word is transferred at a rising edge of ``clk`` with ``bit_valid`` and
``bit_ready`` both high. ``bit_data`` holds 32 decoded bits of one frame of
channel ``bit_chan``, the oldest in bit 0. A frame gives ``(N - P) / 64``
words. Frames leave in the order in which they were processed, and all words
of a frame leave before any word of the next. ``bit_valid`` stays high and
the word stays unchanged until it is taken.

Frames are processed in round-robin order of channels over the frames that are
ready, as the STCD detector specification, section 4, gives.

4 Register ring
===============

4.1 Packets
-----------

The ring carries bytes, one per ``ring_clk`` cycle with ``ring_in_valid``
high. A packet is four bytes on consecutive cycles. A cycle without
``ring_in_valid`` inside a packet ends it. Bytes already passed on leave as
a shorter packet, which the next station drops. None of the bytes of a
request for this station leave once its command byte has been seen.

==========  =============================================================
Byte        Content
==========  =============================================================
0           hop count
1           command: bit 7 response, bits 6:4 status, bit 0 write
2           register address
3           data (write data, or 0 in a read request)
==========  =============================================================

A request (bit 7 of byte 1 clear) with a hop count other than 0 is forwarded
with the hop count less one. A response is forwarded unchanged. A request with
hop count 0 is for this station. The station takes it off the ring, makes the
access, and sends a response of four bytes: hop count 0, command
``0x80 | status << 4 | write``, the address, and the read data (for a read,
and 0 with status 1 or 2) or the written data (for a write).

=======  ========================================================================
Status   Meaning
=======  ========================================================================
0        done
1        core in reset, no access made
2        cut by a reset, the access may or may not have been made
3        refused (address not mapped, value out of range, pilot bank in use)
=======  ========================================================================

A byte taken at one ``ring_clk`` edge leaves after the next one, so the next
station takes it two edges later. The extra cycle lets the station read the
command byte before it passes on the hop count. A request
for this station never appears on ``ring_out``. A response is
sent only between packets. A packet that arrives while a response is being
sent is held and sent after it, delayed by at most four cycles, and is never
dropped or reordered. Held packets stay four cycles late until the input
has four idle cycles.

A response's first byte leaves after the fifth ``ring_clk`` edge after the
edge that takes the request's last byte (after the second with status 1,
and after the third to fifth with status 2), and a packet being passed on
at that time delays it to the packet's end, by up to three cycles. The next
station therefore takes it at most nine edges after the request's last
byte, and at most eleven for a request taken in the two cycles after the
station has seen a core reset end (section 5, run record R36). Held packets
never delay a response, because the request's own bytes, which are not
passed on, empty the delay line. The station takes one request at a time. A request for
this station whose last byte is taken before the ``ring_clk`` edge after
which the last byte of the previous response leaves is dropped without a
response, and sets the overrun flag of ``STATUS``.

4.2 Registers
-------------

Each register keeps all 8 bits, and only the listed bits act. Staging
registers take writes at once and do not act until ``COMMIT`` copies them
into the committed set. A core reset also loads the reset values into the
committed set. A lane takes the
committed set at each frame marker and keeps it with that frame for its pilot
estimate, its recursion and its output. A ``COMMIT`` that is done in the same
cycle as a marker beat is taken applies to that frame.

==========  ==========  ======  =======  ==============================================
Address     Name        Access  Reset    Content
==========  ==========  ======  =======  ==============================================
0x00        STEP        rw      0x06     [3:0] LMS step shift mu
0x01        NLEN        rw      0x0F     [3:0] frame length, N = 64 (NLEN + 1), 1 .. 15
0x02        PLEN        rw      0x00     [3:0] pilot length, P = 64 (PLEN + 1), 0 .. 14
0x03        PBANK       rw      0x00     [0] pilot table bank
0x04        KA_LO       rw      0x00     KA [7:0]
0x05        KA_HI       rw      0x0B     KA [15:8]
0x06        KB_LO       rw      0x00     KB [7:0]
0x07        KB_HI       rw      0x0B     KB [15:8]
0x08        COMMIT      w       -        any write copies 0x00 to 0x07 into the committed set
0x09        STATUS      r       0x00     [1:0] pilot bank in use, [7] overrun, kept by the ring
                                         station: cleared when read and by a ring reset,
                                         not by a core reset
0x10-0x17   PILOT0_A    rw      0x00     bank 0, qA: byte m holds qA[8m+7 .. 8m]
0x18-0x1F   PILOT0_B    rw      0x00     bank 0, qB
0x20-0x27   PILOT1_A    rw      0x00     bank 1, qA
0x28-0x2F   PILOT1_B    rw      0x00     bank 1, qB
0x40-0x7F   READBACK    r       0x00     channel c at 0x40 + 16 c, section 4.3
==========  ==========  ======  =======  ==============================================

A write of ``NLEN`` with bits 3:0 at 0 is refused. A ``COMMIT`` is refused when
``PLEN`` is not below ``NLEN`` (``P`` would exceed ``N - 64``), and the
committed set is then unchanged. A write to a pilot bank is refused while a
frame tagged with that bank is being received, buffered, estimated or
running, from its marker on. A write to a read-only register is refused. ``STATUS`` bits 1:0 show
which banks are in use. Reads of ``COMMIT`` return 0. An address that is not
listed is refused, and a read of it returns 0.

4.3 Readback
------------

Every channel has a snapshot that is captured at the end of each of its
frames. A read of offset 0 (the frame count) copies the channel's snapshot into
its holding register and returns the count. Offsets 1 to 12 read the holding
register, so a read of offsets 0 to 12 in order never mixes two frames.
Offsets 13 to 15 are not mapped.

=======  ==============  =====================================================
Offset   Name            Content
=======  ==============  =====================================================
0        COUNT           frames finished on the channel since core reset, modulo 256
1, 2     GA_I            final gain A, I, [7:0] then [9:8] sign-extended to 8 bits
3, 4     GA_Q            final gain A, Q
5, 6     GB_I            final gain B, I
7, 8     GB_Q            final gain B, Q
9        TAU             final delay, sign-extended
10       TAU_SEED        seed delay, sign-extended
11       LENGTHS         [7:4] PLEN, [3:0] NLEN of the frame
12       STEP_BANK       [7:4] mu, [0] pilot bank of the frame
=======  ==============  =====================================================

The final gains are those of the best state after the last step of the frame.

5 Ordering where requests meet
==============================

The outcomes where two requests can meet on one resource are given below.

==========================================  =========================================================
Case                                        Outcome
==========================================  =========================================================
Sample RAM: recursion read, lane write and  The recursion's read wins, a lane write comes second and the
estimator read in one cycle                 estimator reads only in free cycles. A waiting write is held
                                            in a second packing register, so no lane stalls and no
                                            sample is lost. Not visible at the ports.
Survivor RAM: decision write and tail       The decision write wins and the tail trace waits a cycle.
trace read                                  Not visible at the ports.
Markers on several lanes in one beat        Each lane starts its frame. The frames become ready in
                                            the order in which they complete, and the sequencer takes
                                            them in round-robin order.
Frames of several channels ready in one     Round-robin order, starting after the channel chosen last.
cycle
COMMIT in the cycle of a marker beat        The frame takes the new committed set.
Ring access during a core reset             Answered with status 1 and no access, from the ring_clk
                                            edge at which the station sees the reset, 1.1 to 2.2 ring
                                            cycles after ``rst_n`` falls, until the one at which it
                                            sees the end: up to 1.1 ring cycles after the core reset
                                            ends, and up to 4 after ``rst_n`` rises for a pulse
                                            shorter than the handshake (about 3 ring cycles).
Ring access cut by a reset                  Status 2 if the core reset cut it. A request whose last
                                            byte is taken in the two ring_clk cycles before the
                                            station sees a core reset (within about one ring cycle
                                            of the fall of ``rst_n``) gets status 2 with no access,
                                            and one taken in the cycle before those may get status 2
                                            after its access. A ring reset drops the request without
                                            a response.
Pilot write to a bank in use                Refused, status 3, table unchanged.
Second request before a response            Dropped, overrun flag set.
==========================================  =========================================================

The windows of the core reset rows were measured on the ring station and
ring link alone over 40 clock phases (run record R36).

6 Resets
========

Each reset is asserted asynchronously at its pin and seen by the logic through
its domain's synchroniser. A pulse shorter than a clock period resets the
domain in the same way.

A **core reset** (``rst_n`` low) empties the sample buffer, drops the frame in
progress and every buffered and chosen frame, clears the output FIFO and the
readback snapshots and counts, and returns the registers of section 4.2 to
their reset values, except the overrun flag of ``STATUS``, which the ring
station keeps. ``smp_ready`` and ``bit_valid`` fall right after the second
rising edge of ``clk`` after ``rst_n`` falls, and no transfer completes from
the third edge on until the reset ends. A transfer at the first or second edge
completes normally. Both outputs change only just after an edge of ``clk``.
After ``rst_n`` rises, the reset ends at the fourth rising edge, and a beat
can be accepted in the first cycle after that. The ring keeps forwarding bytes
throughout, and answers accesses for this station with status 1.

A **ring reset** (``ring_rst_n`` low) clears the ring station with its
overrun flag. ``ring_out_valid``
falls right after the second rising edge of ``ring_clk`` after ``ring_rst_n``
falls, and the station forwards and answers nothing until the reset ends, four
edges after ``ring_rst_n`` rises. A request without a response is dropped. The
core, its registers and its traffic are not affected. The station counts packet bytes from
the cycle in which ``ring_in_valid`` rises, also during a ring reset, so a
packet that begins after the reset has ended is taken even when
``ring_in_valid`` has stayed high since before it.

The request and acknowledge toggles between the domains never create a
request or an acknowledge when either domain leaves reset. After either reset
both ends of the handshake stay clear until each has seen, through a
synchroniser, that the other has cleared. A toggle that changes with the
clearing flag that ends a hold can leave its synchroniser later than the
flag, so each edge detector only loads its synchronised toggle for the
cycles below, counted from the first cycle in which its hold is low, and is
armed after them.

========================  ============  =============  ==================================
Detector                  Clock         Cycles loaded  Largest lag of toggle behind flag
========================  ============  =============  ==================================
request (core side)       ``clk``       3              2 cycles
acknowledge (ring side)   ``ring_clk``  2              1 cycle
========================  ============  =============  ==================================

The functional constraints bound each crossing net to one core period but
not the skew between two nets, and either first stage can resolve a change
a cycle late. A toggle can therefore leave its synchroniser up to two core
cycles after the flag in the core. In the ring station, where one core
period is far inside a ring cycle, it is at most one cycle.

7 Scan
======

``scan_mode`` high holds every clock gate open through its test enable and
makes the reset synchronisers transparent, so ``rst_n`` and ``ring_rst_n``
reset the logic directly. ``smp_ready``, ``bit_valid`` and ``ring_out_valid``
then fall as soon as their reset pin falls, and the rule of section 6 that
they change only just after a clock edge holds with ``scan_mode`` low. With ``scan_en`` high the eight chains shift from
``scan_in`` to ``scan_out`` on the rising edge. In the ``shift`` mode both
clock ports carry the tester's 100 MHz clock. The ring-domain flip-flops form
the tail of chain 7 behind a lockup latch. The RTL ties ``scan_out`` low,
and the layout connects it to the chain ends when the chains are stitched.
