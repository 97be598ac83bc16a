.. ==========================================================================
.. r17_repeat_and_drc_windows.rst : R17, release 1.1 repeated, more DRC windows
.. ==========================================================================

=====================================================
R17: release 1.1 repeated and more DRC windows drawn
=====================================================

1 Run
=====

R17 repeated ``make eco1-signoff`` from a clean clone of commit 7f9ad43
with an empty ``build/``, on a machine that held no earlier results (15
cores, 47 GB). The commits since release 1.1 (d7c2a81) change documents,
run records, the hand-off manifest and the compare script only. The command
line was the one of R15::

    make eco1-signoff SIGNOFF_ARGS="--record -j 8" THREADS=8

It gave SIGNOFF PASS with 29 checks on the ECO's configuration, the frozen
check among them, and every own check passed. ``--record`` rewrote
``runs/signoff.csv`` with no change, so every recorded figure of release
1.1 equals R15's (setup +16.1 ps at SS, hold +4.4 ps at FF). The whole
target took 54.7 minutes: synthesis to release 1.0's GDS and views 7
minutes, the ECO to its GDS 6 minutes, the sign-off run 40 minutes and the
own checks 1 minute.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 772 s
         note: placement: frozen.except allows 7140 changes
         note: clock_tree: frozen.except allows 48 changes
   PASS  gatesim      24 of 24 items passed, 2178 s
   PASS  drc          3 of 3 items passed, 2254 s
         note: the deck ran on 66 of the die's 330 windows; --seed draws others
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS stcd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ECO exceptions: PASS, the 7188 names of signoff/stcd_eco1.toml are those that the ECO wrote
   CHECK PASS
   loop_slack: PASS, 16 state loops
   SCAN FLUSH PASS
   RESET XCHECK PASS

``make handoff RELEASE=1.1`` then built the hand-off set from R17's layout,
and its SDC check gave the figures of R15 (func setup 1.44 ps against the
layout's 1.04 ps, hold 6.26 ps against 6.18 ps).

2 DRC on other windows
======================

The sign-off runs the DRC deck on 66 of the die's 330 windows, drawn by
its seed. To check more of the layout, the drc check alone was run again
on R17's layouts with seeds 2 to 5, each in its own output folder::

    signoff run signoff/stcd_eco1.toml --only drc --seed N -j 4 --out build/signoff-runs/drc-eco1-seedN
    signoff run signoff/stcd.toml --only drc --seed N -j 3 --out build/signoff-runs/drc-rel10-seedN

The table gives the result of each draw.

=========  ============  ==========  ==========  ============================  ========
Release    Seed          Windows     Violations  Markers of stock-block rules  Time
=========  ============  ==========  ==========  ============================  ========
1.1        sign-off run  66 of 330   0           49,084 in 14 rules            (in run)
1.1        2             66 of 330   0           49,398 in 13 rules            1,540 s
1.1        3             66 of 330   0           49,352 in 13 rules            1,532 s
1.1        4             66 of 330   0           47,371 in 13 rules            1,577 s
1.1        5             66 of 330   0           46,961 in 13 rules            1,574 s
1.0        2             66 of 330   0           42,245 in 13 rules            2,108 s
1.0        3             66 of 330   0           41,137 in 12 rules            1,996 s
1.0        4             66 of 330   0           41,382 in 13 rules            2,112 s
1.0        5             66 of 330   0           40,398 in 14 rules            2,064 s
=========  ============  ==========  ==========  ============================  ========

Each run passed its three items (no wire, via, pin or cell of the database
missing from the GDS, and no marker of a judged rule). The markers of the
rules that stock blocks break too are not judged by the sign-off.

The sign-off does not say which windows a seed draws, so the share of the
die that the five draws cover together is not known. It lies between 66
and all 330 windows.

3 Not run or not checked
========================

- Release 1.0's layout was rebuilt on the way to the ECO, but its own
  sign-off run was not repeated in R17, and its files were not compared
  with R09's, whose build is not on this machine. The ECO's figures, which
  follow from that layout, equal R15's.
- Windows that none of the five draws reached were not checked by the DRC
  deck.
