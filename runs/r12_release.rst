..
   ----------------------------------------------------------------------
   r12_release.rst
   Release 1.0 run from a clean clone
   ----------------------------------------------------------------------

==============================================
R12 Release 1.0 run from a clean clone
==============================================

1 Run
=====

A fresh clone of the release commit 9777f88, with an empty build folder, ran the three steps
below one after another, with four layout threads. The routed DEF of every level came out
byte-identical to those of R09 to R11, so the layout pictures in ``runs/img`` are of this layout.

====================================================  ===========  ====================================
Step                                                  Time         Result
====================================================  ===========  ====================================
``make signoff SIGNOFF_FLAGS=--record``               52 min 41 s  both revisions built from synthesis
                                                                   to GDS, six configurations and the
                                                                   own checks run, ``runs/signoff.csv``
                                                                   unchanged
``signoff run signoff/NAME.toml --release``, each of  32 min 13 s  three SIGNOFF PASS, three FAIL at
the six configurations, in its own ``--out``                       the frozen ``tool:`` rows
``make views``                                        15 s         66 files, check passed
Total                                                 85 min 9 s
====================================================  ===========  ====================================

``make views`` took 15 s because ``make signoff`` had already built every LEF and Liberty view and
GDS that the views copy. The same clone has no uncommitted change after the run.

2 Release verdicts
==================

At a release only each configuration's design bench counts, and nothing may be open. The base
configurations pass. The ECO configurations fail, as expected, at the frozen rows that stand open
in ``signoff/pending``, and the top's ECO configuration fails its levels check because its
partitions' ECO runs did.

=================  =========================  ===========  ===========  ==========  ==========  ============
Configuration      Release verdict            Setup (ps)   Hold (ps)    Drop        Power (mW)  Mutants
=================  =========================  ===========  ===========  ==========  ==========  ============
nbms_slice         SIGNOFF PASS               +69.9        +9.4         0.31%       21.33       30/30, 19/20
nbms_xbar          SIGNOFF PASS               +57.0        +5.7         0.20%       6.09        28/30, 20/20
nbms_top           SIGNOFF PASS               +57.9        +8.2         1.73%       94.66       29/30, 18/20
nbms_slice_eco     FAIL: frozen               +32.9        +9.4         0.32%       22.09       30/30, 19/20
nbms_xbar_eco      FAIL: frozen               +20.0        +5.7         0.21%       6.32        28/30, 20/20
nbms_top_eco       FAIL: frozen, levels       +35.9        +8.2         1.79%       98.03       30/30, 18/20
=================  =========================  ===========  ===========  ==========  ==========  ============

The lines that decide the verdicts are below.

.. code-block:: text

   SIGNOFF PASS nbms_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nbms_xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS nbms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ERROR frozen       0 of 1 items passed, 1 s
           error run: frozen.start is the final layout itself [open: tool: the slice meets the 1.06 GHz
           revision as routed, so its ECO changes no instance, its DEF equals the start, ...]
   SIGNOFF FAIL nbms_slice_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL nbms_xbar_eco (not signed off): 28 passed; failed: frozen; not applicable: macros, antenna, rebuilt, levels, faults
   FAIL  levels       0 of 2 items passed, 0 s
           fail nbms_slice: .../release/nbms_slice_eco/report.json says FAIL
           fail nbms_xbar: .../release/nbms_xbar_eco/report.json says FAIL
   SIGNOFF FAIL nbms_top_eco (not signed off): 29 passed; failed: frozen, levels; not applicable: antenna, rebuilt, faults

The release runs passed their record check against ``runs/signoff.csv`` (20 of 20 items in the
slice's run), and the crossbar's and top's mutant counts are the design bench's alone, as in R10.
The top's margin mutant was proved equivalent in the top's ECO run and not in the base run, which
is why their counts differ.

3 Own checks
============

``make signoff`` ran the project's own checks after the six configurations, and every one passed.

.. code-block:: text

   PASS scan chains: nbms_top 6_final: 24 chains of 93 to 1060 flops, 7483 scan flops in 3 netlists
   PASS reset states: 8 control outputs over 1332 samples in 3 runs ..., each known after every reset
   PASS flat timing: 6_final, 4 sessions, worst setup 62.7 ps (func slow), worst hold 3.2 ps (shift fast)
   PASS flat timing: eco/6_final, 4 sessions, worst setup 40.7 ps (func slow), worst hold 3.2 ps (shift fast)
   PASS port clocks: slow 5069 registers at mean 411.2 ps, worst 30.2 ps off (limit 49.0), fast ... 17.8 ps off
   PASS utilization: nbms_slice 6_final 52.7% ..., target 54%
   PASS utilization: nbms_xbar 6_final 51.8% ..., target 52%
   PASS channels: nbms_top 6_final widest 12.000 um (u_slice_2 to u_slice_0) of 7 channels, limit 12 um
   PASS sram power: 6 SRAMs, least counted 3.001 mW against 3.0
   PASS eco changes: nbms_slice: 0 of 8954 / nbms_xbar: 0 of 23856 / nbms_top: 0 of 11784 instances changed

4 Views
=======

``make views`` wrote eleven files for each revision and level into ``build/views/REVISION/LEVEL``,
348 MB for each revision, and its check passed: each Liberty file holds its corner's conditions,
every output is slower at the slow corner than at the fast one, and each functional SDC gives
``core_clk`` its revision's period (980.39 and 943.40 ps). The three SPEF files of a level are one
extraction. Of the 33 files of the ECO revision, 26 are byte-identical to the base revision's. The
six SDC files differ by their revision, and the crossbar's slow Liberty by the last digits of its
minimum period.

5 Against the previous run
==========================

Every figure of this run equals that of R11 and of R09: the same setup and hold slack, drop,
power, utilization and cell counts, and ``runs/signoff.csv`` did not change. The base
configurations now pass at the release bars as well, which R09 and R11 did not run.

6 Not run
=========

The DRC deck ran on windows that sign-off sampled, not on the whole of each die. The SRAM timing
and power rest on the typical-only fakeram views and are estimates, and so does the top's drop.
The frozen check did not judge any ECO configuration, and ``make eco-changes`` stands in for it.
CI (``make ci``) ran separately on a fresh clone of the release commit with an empty HOME and
passed in 5 min 42 s.
