..
   ----------------------------------------------------------------------
   r11_frozen_signoff.rst
   Whole sign-off on the frozen outlines
   ----------------------------------------------------------------------

==================================================
R11 Sign-off of both revisions on frozen outlines
==================================================

1 Run
=====

At commit 1efe974 the main checkout ran ``make signoff SIGNOFF_FLAGS=--record`` in 49 minutes. Its
build held the layouts of R10, which the frozen outlines rebuilt byte for byte. The top's
synthesis and layout ran again because comments in its functional SDC changed, and gave the same
netlist and routed DEF. The run signed off the six configurations one after another, the
partitions first, with the locked limits that now include each level's die area, and then ran the
project's own checks. The figures equal those of R09, so ``runs/signoff.csv`` did not change.

2 Verdicts
==========

The table gives each configuration's verdict and main figures.

=================  =================  ===========  ===========  ==========  ============
Configuration      Verdict            Setup (ps)   Hold (ps)    Drop        Die (um2)
=================  =================  ===========  ===========  ==========  ============
nbms_slice         SIGNOFF PASS       +69.9        +9.4         0.31%       8,465.26
nbms_xbar          SIGNOFF PASS       +57.0        +5.7         0.20%       6,858.43
nbms_top           SIGNOFF PASS       +57.9        +8.2         1.73%       59,500.40
nbms_slice_eco     OPEN: frozen       +32.9        +9.4         0.32%       8,465.26
nbms_xbar_eco      OPEN: frozen       +20.0        +5.7         0.21%       6,858.43
nbms_top_eco       OPEN: frozen,      +35.9        +8.2         1.79%       59,500.40
                   levels
=================  =================  ===========  ===========  ==========  ============

.. code-block:: text

   SIGNOFF PASS nbms_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nbms_xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nbms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN nbms_slice_eco (not signed off): 28 passed; open: frozen; ...
   SIGNOFF OPEN nbms_xbar_eco (not signed off): 27 passed; open: frozen; ...
   SIGNOFF OPEN nbms_top_eco (not signed off): 28 passed; open: frozen, levels; ...
   nbms_slice goals pass 8465.3 (at least 8465.2)     nbms_slice goals pass 8465.3 (at most 8465.4)
   nbms_xbar  goals pass 6858.4 (at least 6858.3)     nbms_xbar  goals pass 6858.4 (at most 6858.5)
   nbms_top   goals pass 59500 (at least 59500)       nbms_top   goals pass 59500 (at most 59500)
   nbms_slice_eco frozen error frozen.start is the final layout itself
   PASS flat timing: 6_final, 4 sessions, worst setup 62.7 ps (func slow), worst hold 3.2 ps (shift fast)
   PASS flat timing: eco/6_final, 4 sessions, worst setup 40.7 ps (func slow), worst hold 3.2 ps (shift fast)
   PASS eco changes: nbms_slice: 0 of 8954 instances changed (0.00%) ...; limit 3.0%
   PASS eco changes: nbms_xbar: 0 of 23856 instances changed (0.00%) ...; limit 3.0%
   PASS eco changes: nbms_top: 0 of 11784 instances changed (0.00%) ...; limit 3.0%

The slice and the crossbar now pass their die-area goals, which is one more check passed than in
R09. Every own check passed: scan chains, four-state reset, flat timing of both revisions, port
clocks (30.2 ps slow, 17.8 ps fast), utilization (52.7% and 51.8%), channels (12.0 um), SLVT share
(0.8%, 9.1%, 9.0%) and SRAM power (3.001 mW least). The frozen check was tried again on the
slice's ECO configuration and still stops as in R09.

The full runs count the extra benches. With them, the mutant check caught 30 of 30 in the slice
(19 of 20 in control logic), 30 of 30 in the crossbar (20 of 20) and 30 of 30 at the top (18 of
20). The crossbar's ECO configuration has no extra bench and caught 28 of 30. R10 gives the design
bench alone.

3 Not checked
=============

The DRC deck ran on windows that sign-off sampled. The SRAM timing and power rest on the
typical-only fakeram views and are estimates, and so does the top's drop. This run was on the main
checkout's build, not on a clean clone; the release run is.
