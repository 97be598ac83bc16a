.. ==========================================================================
.. r01_first_synthesis.rst : STATES 16 against 8
.. ==========================================================================

=====================================
R01 First synthesis at both sizes
=====================================

The first synthesis of the full RTL was run at ``STATES`` = 16 and 8, as the
review asked (DR-10), to choose the size nearest the plan's 50,000 cells. Both
runs used the committed synthesis script on the RTL of commit aa52164, LVT and
SLVT at the slow corner, registers kept by name.

The table below compares the two sizes.

=========================  ============  ============
Figure                     STATES = 16   STATES = 8
=========================  ============  ============
Cells                      54,939        35,203
Cell area (um2)            7,965         5,264
Registers                  10,882        7,813
State array cells          40,982        22,758
Branch metrics cells       20,711        11,614
ACS and LMS cells          17,076        9,105
SLVT share                 1.9 %         2.0 %
=========================  ============  ============

The 16-state detector is 4,939 cells over the plan and the 8-state one
14,797 under it, so ``STATES`` stays at 16. The branch metrics are the
largest unit, as the review expected, at 38% of the block.

Per unit at 16 states the other units are the pilot estimator (4,008), the
sample buffer (2,999), the survivor memory (2,123), the register file
(1,943), the output FIFO (1,245) and the frame sequencer (1,013). The
estimator is about the plan's 4,000. The FIFO and sequencer together are
2,258 against the 1,500 planned, because the FIFO holds 20 words of 34 bits
in flip-flops.
