# ==================================================================
# r16_settings.tcl : release 1.6 settings over release 1.5's
# ==================================================================

# Read after release 1.5's settings by every layout stage of release
# 1.6, the 950 MHz grade of release 1.5.  Each value names the report
# that called for it; the trials are those of run R33, each a full
# layout with four threads, judged at placement, after the tree and on
# the final layout by the project's own checks.

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# At release 1.2's density of 0.62 the placer put the pilot estimator
# in the south row between the sample RAMs and the state array (91 % of
# the cell area of the 20 um tile east of the fourth sample RAM's
# clearance, 7 % state array).  The spare plan puts that tile's group at
# its centre, where a tile the state array holds gets two groups on its
# diagonal, the first 10 um nearer the RAM channels.  The output buffer
# of smp_ready sits in the channel between sample RAMs 0 and 1, where the
# plan puts no group, and its nearest group moved from 92.8 um (release
# 1.3, R23) to 102.3 um, over the spare check's 100 um.  At 0.58 the
# pilot estimator sits north-west beside the register file, as in
# release 1.3, the state array holds the south row, and the farthest
# cell is 93.3 um from a spare of each kind.  0.59, 0.60 and 0.66 put
# the pilot estimator south again (100.8 to 101.3 um): the place is the
# placer's outcome on this netlist, not a property of the density.
set PLACE_DENSITY      0.58

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# Release 1.5 repaired setup to 30 ps at 1.176 ns.  At the grade's
# 1.052 ns the same margin sized data paths up past what sign-off needs
# (+65.3 ps at SS after the finish stage) and every cell sized up
# shortens the hold side of its paths: the hold repair then added 1,031
# buffers, over the goal of 1,000.  At 15 ps the final layout kept
# +34.7 ps with 730 hold buffers.  At the density of 0.58 the longer
# wires took the cell area to 10,135.3 um2 at 15 ps, over the goal of
# 10,131.7 um2, in the datapath cells that setup repair sizes and
# clones; 10 ps took it to 10,073.5 um2 with setup at +38.7 ps and 790
# hold buffers.
set SETUP_MARGIN       10

# Hold before detailed routing is repaired on wires estimated from
# placement and global route, where release 1.4's 10 ps padded paths
# that the routed extraction finds already held; the ECO stage repairs
# to release 1.4's 10 ps (ECO_HOLD_MARGIN, unchanged) on the routed
# layout's own extraction.  With the setup margin at 15 ps, a hold
# margin of 5 ps at the tree and global-route stages took the hold
# buffers from 1,000 to 730 (tree 399, global route 145, ECO 186), hold
# at FF after the ECO staying +10.1 ps.
set HOLD_MARGIN        5
