.. ==========================================================================
.. r03_first_route_and_signoff.rst : first routed macro and sign-off run
.. ==========================================================================

==========================================
R03 First routed macro and sign-off run
==========================================

The placed design of the flow was taken through the clock tree, global and
detailed routing, the ECO stage, fill and the GDS merge, and the whole
sign-off command was run on it once. The database was built at 17:47 from
the RTL as it stood before commit 492a5d4, so the testbench files that the
run read were still being written.

1 Flow
======

Setup was met at every stage. The table below gives the slack of each
stage as the flow measured it.

===================================  ============  =====  ================  =============
Stage                                Setup (ps)    TNS    Hold SS/FF (ps)   Hold shift FF
===================================  ============  =====  ================  =============
Placement (ideal clocks)             +97.9         0      -0.4 / -14.7      -14.7
Clock tree, before repair            +55.0         0      -33.7 / -28.7     -112.0
Clock tree, after repair             +55.2         0      +19.5 / +10.0     +10.0
Global route, after repair           +75.3         0      +21.9 / +10.1     +10.1
Detailed route (extracted)           +78.5         0      +16.1 / +7.1      +7.1
ECO, final                           +78.5         0      +30.0 / +10.5     +10.5
===================================  ============  =====  ================  =============

Shift-mode hold after the tree was -112 ps at FF on ring-to-core and scan
input paths, which the functional mode alone would not have repaired, so the
flow times both modes at both corners from the tree on. Global route left six
edges one track over the 25% routing reserve, the worst in the mouth of the
east sample-RAM channel at 104%, with no edge short of real tracks. The
picture and the congestion report were read before detailed routing, which
finished with no violation. The worst path is the ACS loop from the path
metric of state 1 to the pending update of state 8.

2 Sign-off
==========

The sign-off run reported these figures:

.. code-block:: text

   setup_slack_ns 0.108   hold_slack_ns 0.010   clock_skew_ns 0.197   clock_slew_ps 22.1
   router_violations 0    drc_violations 0      drc_stock_markers 41927
   die 211.84 x 141.21 um, utilisation_pct 59.9, placed_cells 67940, synth_cells 56081

Lock, design, size, placement, macros, grid, equiv, rtl, parasitics,
corners, slack, clocks, sdc, constrained, exceptions, routing, drc and lvs
passed. The items below failed.

=====================  ==================================================  ===========================================
Check                  Failure                                             Cause and fix
=====================  ==================================================  ===========================================
bench and dependents   testbench did not build                             files read in mid-edit; passes on 492a5d4
structure              eight scan_out nets with several drivers            stitching left the RTL's tie cells; fix in
                                                                           the stitch script
crossings              a synchroniser's first stage ends the core part     stitch script keeps first stages off the
                       of the last chain, ahead of the lockup latch        end of each chain segment
crossings              ring_rst_n reaches clock-gate enables in the ring   reset bypass rebuilt as an OR term
                       station                                             (commit 5890007)
electrical             12 pins over the slew limit, worst 593 ps against   the scan_en port drove 11 buffers across
                       320 ps                                              the die; extra buffering at the root
record                 no row for the block in runs/signoff.csv            next run is recorded
=====================  ==================================================  ===========================================

Power and IR drop were not measured, because they need the workload run of
the testbench.
