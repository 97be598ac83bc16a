.. ==========================================================================
.. r10_model_study.rst : R10, why noiseless frames lose bits
.. ==========================================================================

=====================================
R10 Noiseless decode study (ECO 1)
=====================================

1 Question
==========

Release 1.0's verification summary recorded that a few noiseless frames
decode with wrong bits at step sizes 6 and 7, and that the seed delay is one
eighth off in about half of the frames. R10 measures this on the reference
model alone, separates the causes and chooses the change of release 1.1. The
table below is the output of ``make model-study`` at commit a548330 (about
25 minutes on six cores, outside CI).

2 Method
========

The study program (``eco/study/``) draws frames as the testbench draws them,
with the testbench's own transmitter, channel, pilot tables and
normalisations (release 1.0's ``tb/stcd_tb_pkg.sv``). Every group of eight
frames has a new channel (gains of 70 to 105 at 60 to 120 degrees, a delay
from -4 to 3) and two new pilot pairs with a leak of at most 0.1. Every frame
has its own N (128 to 1,024), P (64 to N - 64), step size (6 or 7) and bank,
with KA and KB from the testbench's ``pilot_norm``, and no noise. Fourteen
seeds of 10,000 frames give 140,000 frames (about 47 million data bits) for
each variant, and the shorter runs below take 1,500 frames a seed.

The release 1.0 model runs as it is. Each variant runs a copy of its decode
in which one rule is replaced, either by the channel's own value (an oracle
that no receiver has) or by a candidate change. The release 1.1 model is the
patched model of the ECO, and the script requires it to give exactly the
frames of its study form ("update levels at 16, shift towards zero").

3 Results
===============================================  =======  =====  =====  =====  ==========  =======  ========  =========  =============
Variant                                          Frames   Wrong  mu 6   mu 7   Bits        First 8  Seed off  Final off  Seed gain err
===============================================  =======  =====  =====  =====  ==========  =======  ========  =========  =============
release 1.0 model                                140,000  43     31     12     671         4        47.8 %    20.7 %     2.88
channel's delay as seed                          140,000  30     26     4      343         2        0.0 %     20.0 %     3.02
channel's delay and gains as seeds               140,000  30     28     2      299         1        0.0 %     20.0 %     0.00
channel's delay, tracker held                    140,000  20     20     0      141         0        0.0 %     0.0 %      3.02
delay by P / EB                                  140,000  32     28     4      370         2        2.0 %     20.0 %     3.01
delay by P / EB, residual 5 bits, tracker at 64  140,000  7      7      0      37          0        2.0 %     8.7 %      3.01
update shift rounding                            140,000  40     40     0      418         0        47.8 %    15.1 %     2.88
update shift towards zero                        140,000  22     22     0      212         0        47.8 %    15.5 %     2.88
update levels at 16                              140,000  1006   6      1000   BER 0.0016  707      47.8 %    29.5 %     2.88
update levels at 24                              140,000  110    3      107    2616        72       47.8 %    24.4 %     2.88
update levels at 16, rounding                    140,000  0      0      0      0           0        47.8 %    16.6 %     2.88
update levels at 16, shift towards zero          140,000  0      0      0      0           0        47.8 %    18.3 %     2.88
release 1.1 model                                140,000  0      0      0      0           0        47.8 %    18.3 %     2.88
release 1.1 model, seeds 15 to 28                140,000  0      0      0      0           0        47.7 %    18.7 %     2.86
release 1.0 model, noise 10                      21,000   20654  10361  10293  BER 0.2274  13445    51.7 %    75.0 %     5.04
release 1.1 model, noise 10                      21,000   20286  10203  10083  BER 0.0953  9832     51.7 %    72.5 %     5.04
release 1.0 model, noise 20                      21,000   20999  10540  10459  BER 0.4348  20156    59.6 %    82.1 %     8.54
release 1.1 model, noise 20                      21,000   21000  10540  10460  BER 0.3386  19696    59.6 %    83.3 %     8.54
release 1.0 model, step size 4                   21,000   20963  0      0      BER 0.4857  19822    47.6 %    67.6 %     2.87
release 1.1 model, step size 4                   21,000   17222  0      0      BER 0.2793  12494    47.6 %    49.5 %     2.87
release 1.0 model, step size 5                   21,000   7098   0      0      BER 0.0752  3707     47.6 %    29.0 %     2.87
release 1.1 model, step size 5                   21,000   7      0      0      49          0        47.6 %    13.2 %     2.87
release 1.0 model, step size 8                   21,000   2400   0      0      BER 0.0294  1590     47.6 %    47.7 %     2.87
release 1.1 model, step size 8                   21,000   0      0      0      0           0        47.6 %    21.7 %     2.87
release 1.0 model, step size 9                   21,000   12141  0      0      BER 0.1882  7123     47.6 %    66.6 %     2.87
release 1.1 model, step size 9                   21,000   0      0      0      0           0        47.6 %    21.8 %     2.87
release 1.0 model, step size 10                  21,000   14525  0      0      BER 0.2585  8571     47.6 %    68.4 %     2.87
release 1.1 model, step size 10                  21,000   0      0      0      0           0        47.6 %    21.7 %     2.87
===============================================  =======  =====  =====  =====  ==========  =======  ========  =========  =============

4 Causes
========

**Seed delay and gains.** The largest ``|CB_I| + |CB_Q|`` picks a delay one
eighth off in 48% of the frames, because the coarse pulse table makes the
correlation at an even delay as large one eighth beside it. Seeding with the
channel's delay leaves 30 wrong frames of 43, and seeding with the channel's
gains as well still 30. A least-squares delay (the largest
``P / EB = ((CB_I >>> 4)^2 + (CB_Q >>> 4)^2) / sum bP^2``) finds the
channel's delay in 98% of the frames and leaves 32. The seeds and the
normalisation by KA and KB are therefore not the cause: a seed gain is within
about 3 units of the channel's.

**Tracker.** Its votes follow the quantization residue, so its accumulator
walks at random. Held at the channel's delay for the whole frame, the wrong
frames fall to 20, all at step size 6.

**LMS update.** The wrong frames that remain lie far from the pilot (4 of 43
in the first eight bits), and a survivor's gains are seen to swing by tens of
units within a few dozen steps before the path is lost. Two faults of the
update cause them:

- The branch metrics use gains four steps old that hold updates of residuals
  up to six steps back. For a run of steps at a level of 32 the loop gain at
  step size 6 is ``32 * 32 / 2^12 = 0.25``, above the bound
  ``2 sin(pi / 26) = 0.24`` of a loop with a delay of six, so runs of equal
  data bits make the gains ring. Limiting the update's levels to 16 halves
  the loop gain and removes the failures at step size 6 (6 left), but the
  wrong frames at 7 rise to 1,000.
- The arithmetic shift biases every update by half an LSB towards minus
  infinity, and with the smaller levels the gains settle far enough below
  their true values at step size 7 to lose bits. Rounding removes the bias
  (no wrong frame with levels at 16), but the requirements ask that every
  shift truncates. A shift of the product's size, which truncates towards
  zero, has no bias either.

5 Change
========

Release 1.1 limits the update's levels to 16 in size and shifts the size of
its product (specification, section 11). No noiseless frame of the 140,000
lost a bit, nor of the 140,000 drawn from seeds 15 to 28, nor at step sizes 8, 9
and 10, where release 1.0 lost one frame in nine or more. With noise of
amplitude 10 the bit error rate falls from 0.227 to 0.095. The change keeps
every format of the requirements: samples, gains, path metrics and branch
metrics keep their widths, every shift truncates and the recursion runs one
step a cycle.

Three earlier candidates were measured and dropped (rows above): the
least-squares seed delay alone (32 wrong frames), the same with the stored
residual held to 5 bits and a tracker limit of 64 (7 wrong frames, and about
4,700 more cells in the estimator), and the levels at 16 or 24 with the
arithmetic shift. The first of these was also reviewed before it was
dropped (design review, section 2).

6 Not measured
==============

The study draws channels as the testbench does. It does not cover delay
drift within a frame, gains outside 70 to 105 or pilot tables with a leak
above 0.1. The 8-state form was not studied. Step size 5 still loses a
frame now and then (7 of 21,000) and step size 4 most frames, because the
loop gain is again above the bound. The seed delay and the tracker's final
delay are left as they were, so they still differ from the channel's in the
readback.
