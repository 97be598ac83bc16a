.. ==========================================================================
.. runs.rst : table of layout and sign-off runs
.. ==========================================================================

==========
STCD runs
==========

Every run that decided something is listed below, with the stage it reached
and its main figures. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% OCV unless a record says otherwise. A record of each run stands beside
this table.

=====  =========  ===============  ========  =========  ========  =========  =====  ============  =====================================
Run    Commit     Stage reached    WNS (ps)  TNS (ps)   Hold (ps) Overflow   DRC    Cell area     Record
=====  =========  ===============  ========  =========  ========  =========  =====  ============  =====================================
R01    aa52164    synthesis        --        --         --        --         --     7,965 um2     ``r01_first_synthesis.rst``
R02    aa52164    placement        +86.5     0          --        --         --     16,107 um2    ``r02_first_placement.rst``
R03    work tree  sign-off         +108.1    0          +10.0     0          0      17,030 um2    ``r03_first_route_and_signoff.rst``
R04    a23c93e+   sign-off PASS    +88.9     0          +9.6      0          0      17,005 um2    ``r04_signoff_pass.rst``
=====  =========  ===============  ========  =========  ========  =========  =====  ============  =====================================

R04 ran on commit a23c93e with the flow changes of its record in the work
tree, committed right after it as the next commit. Its figures are in
``signoff.csv``, written by the sign-off command's ``--record``.

The cell area of R02 includes the macros, taps and scan buffers, as the
placer reports it.
