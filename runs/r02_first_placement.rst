.. ==========================================================================
.. r02_first_placement.rst : first placement of the full design
.. ==========================================================================

===============================
R02 First placement
===============================

The 16-state netlist of R01 was placed by the committed flow (``make
ci-flow``): floorplan at 53% utilization on a 3:2 outline, the sample RAMs in
two facing pairs at the south-west edge, the survivor RAMs in two facing
pairs east of the state array, scan flip-flops swapped in after the
floorplan and eight chains stitched by location after the first global
placement.

The placer and the project's floorplan check reported these lines:

.. code-block:: text

   Scan: 8 chains of 1359 to 1360 flops, 111 ring flops behind a lockup latch, 24 synchronizer first stages kept off the chain ends
   Place: scan_en buffered by 351 BUFx4_ASAP7_75t_L in 2 levels
   Design area 16107 um^2 57% utilization.
   worst slack max 86.54
   tns max 0.00
   PASS  vt_mix                 785 SLVT of 57458 cells, 1.4 % (at most 28 %)
   PASS  scan_lengths           lengths 1359 to 1360

The equivalence check proved the placed netlist equal to the RTL from reset
in 88 s, and the early sign-off run passed its sdc, constrained and
exceptions checks on the placed DEF.

The slack is with ideal clocks and wires estimated from placement, so it is
only a first sign that the one-cycle ACS loop fits. The clock tree, the
routed wires of the trellis shuffle and the hold repair are not in it.
