..
   ----------------------------------------------------------------------
   r18_release.rst
   Release 1.2 run from a clean clone
   ----------------------------------------------------------------------

==============================================
R18 Release 1.2 run from a clean clone
==============================================

1 Run
=====

A fresh clone of the release commit fdbc192, with an empty build folder, ran the three steps below
one after another, with four layout threads.

====================================================  ============  ====================================
Step                                                  Time          Result
====================================================  ============  ====================================
``make signoff SIGNOFF_FLAGS=--record``               67 min 16 s   three revisions built from
                                                                    synthesis to GDS, nine
                                                                    configurations and the own checks
                                                                    run, all own checks passing
``signoff run signoff/NAME.toml --release``, each of  51 min 38 s   four SIGNOFF PASS, five FAIL
the nine configurations, in its own ``--out``
``make views``                                        19 s          99 files, check passed
Total                                                 119 min 13 s
====================================================  ============  ====================================

A first run, of commit 832aad0, built the same layouts but stopped at the own SRAM power check: the
least E SRAM counted 2.9098 + 0.090 mW, 0.1 uW short of the 3.0 mW floor, since the bench's clock
now runs at exactly 980.39 ps where it ran at 980 ps, and the SRAMs' own power fell by 0.04%. Commit
fdbc192 raised the slice configurations' adders to 0.122 and 0.091 mW, and that run was stopped
during its release runs. The run above is the release run of record.

The layouts equal R16's, so the pictures in ``runs/img`` stand for this run too. The routed DEF
and GDS of every level and revision came out byte-identical to those of R16
(SHA-256 of the eighteen files, also equal in the first run).

=============================  ===================  ==================================
File                           SHA-256, first 16    Same as
=============================  ===================  ==================================
``nbms_slice/6_final.def``     a101a485f4b211ea     R16, R12, and the 1.06 GHz DEF
``nbms_xbar/6_final.def``      63452450ba3475d0     R16, R12, and the 1.06 GHz DEF
``nbms_top/6_final.def``       e5fd6ec1d79e10b7     R16, R12, and every ECO DEF of the top
``nbms_slice/6_final.gds``     9582c77b8e59664f     R16, R12, and the 1.06 GHz GDS
``nbms_xbar/6_final.gds``      4d6675a470d7162b     R16, R12, and the 1.06 GHz GDS
``nbms_top/6_final.gds``       8ec6f8fa471bd147     R16, R12, and the 1.06 GHz GDS
``nbms_slice/eco110`` DEF      b26349cf437d5930     R16
``nbms_slice/eco110`` GDS      29e4987adf35f4b1     R16
``nbms_xbar/eco110`` DEF       f504e86d7a95bbe0     R16
``nbms_xbar/eco110`` GDS       ba8cbbe66848a694     R16
``nbms_top/eco110`` GDS        9dee014f32db7f60     R16
=============================  ===================  ==================================

2 Release verdicts
==================

At a release only each configuration's design bench counts, and nothing may be open.

The base configurations pass, and so does the 1.10 GHz slice, whose ``command_reset`` rows are
gone and whose frozen check judges its real change. The 1.06 GHz configurations fail, as in R16, at
the frozen ``tool:`` rows, and the top's also at levels. The 1.10 GHz crossbar fails at its setup
row, and the 1.10 GHz top at its frozen ``tool:`` row and at levels, since the crossbar does not
pass.

=================  ===================================  ==========  =========  ======  ==========  ============
Configuration      Release verdict                      Setup (ps)  Hold (ps)  Drop    Power (mW)  Mutants
=================  ===================================  ==========  =========  ======  ==========  ============
nbms_slice         SIGNOFF PASS                         +69.9       +9.4       0.31%   21.33       29/30, 19/20
nbms_xbar          SIGNOFF PASS                         +57.0       +5.7       0.20%   6.09        28/30, 20/20
nbms_top           SIGNOFF PASS                         +57.9       +8.2       1.73%   94.64       30/30, 18/20
nbms_slice_eco     FAIL: frozen                         +32.9       +9.4       0.32%   22.11       30/30, 19/20
nbms_xbar_eco      FAIL: frozen                         +20.0       +5.7       0.21%   6.33        28/30, 20/20
nbms_top_eco       FAIL: frozen, levels                 +35.9       +8.2       1.80%   98.11       30/30, 18/20
nbms_slice_eco110  SIGNOFF PASS                         +7.5        +7.3       0.33%   22.93       29/30, 19/20
nbms_xbar_eco110   FAIL: slack, goals                   -2.5        +5.5       0.21%   6.57        28/30, 20/20
nbms_top_eco110    FAIL: frozen, levels                 +27.1       +8.2       1.86%   101.78      29/30, 18/20
=================  ===================================  ==========  =========  ======  ==========  ============

The lines that decide the verdicts:

.. code-block:: text

   SIGNOFF PASS nbms_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nbms_xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS nbms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL nbms_slice_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
           error run: frozen.start is the final layout itself [open: tool: ...]
   SIGNOFF FAIL nbms_top_eco (not signed off): 29 passed; failed: frozen, levels; not applicable: antenna, rebuilt, faults
           fail nbms_slice: .../release/nbms_slice_eco/report.json says FAIL
   SIGNOFF PASS nbms_slice_eco110: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL  slack        29 of 30 items passed, 81 s
           fail setup/func/SS: -0.00251 ns (at least 0), dec_wr_valid[1] to u_queue.g_entry[1].u_gate.u_icg/ENA; 3 of 8474 endpoints miss, by 0.006396 ns in all [open: ...]
   SIGNOFF FAIL nbms_xbar_eco110 (not signed off): 27 passed; failed: slack, goals; not applicable: macros, antenna, rebuilt, levels, faults
           fail nbms_xbar: .../release/nbms_xbar_eco110/report.json says FAIL [open: the crossbar's 1.10 GHz configuration is not signed off: its setup row above]
   SIGNOFF FAIL nbms_top_eco110 (not signed off): 29 passed; failed: frozen, levels; not applicable: antenna, rebuilt, faults

The frozen check still stops the same way with signoff 1.6d, so its four ``tool:`` rows stand.

Mutants at the release bars count the design bench alone. Against R16's release run the slice's
count fell from 30 to 29 at 1.02 GHz, and the 1.10 GHz slice, not run in R16, also gives 29: slice
mutant 27 (``nbms_slice.sv`` line 260, position 0 of the upper group lost from the flush of a
partial D word) survived, where R16 caught it with ``test=random,seed=3``. That run's codeword
length is drawn at random, and after the clock and stimulus changes of R17 it no longer ends on such
a word at those two periods; at 943.40 ps it still does, and the slice's own bench catches the
mutant in every whole run. The top's 1.10 GHz count, 29, is its margin mutant 1, which is proved
equivalent in some runs and not in others. Every other count equals or exceeds R16's. Section 6
gives the test added after the release for mutant 27.

3 Own checks
============

``make signoff`` ran every own check after the sign-off runs, and all passed:

.. code-block:: text

   PASS scan chains: nbms_top 6_final: 24 chains of 93 to 1060 flops, 7483 scan flops in 3 netlists
   PASS reset states: 8 control outputs over 1332 samples in 3 runs (release together, core_first, bus_first), each known after every reset
   PASS flat timing: 6_final, 4 sessions, worst setup 62.7 ps (func slow), worst hold 3.2 ps (shift fast)
   PASS port clocks: slow 5069 registers at mean 411.2 ps, worst 30.2 ps off (limit 49.0), fast 5069 registers at mean 224.0 ps, worst 17.8 ps off (limit 49.0)
   PASS utilization: nbms_slice 6_final 52.7% (1396 um2 of cells over 8268 um2 of core less 5618 um2 of SRAM), target 54%
   PASS utilization: nbms_xbar 6_final 51.8% (3458 um2 of cells over 6680 um2 of core less 0 um2 of SRAM), target 52%
   PASS channels: nbms_top 6_final widest 12.000 um (u_slice_2 to u_slice_0) of 7 channels, limit 12 um
   PASS sram power: 6 SRAMs, least counted 3.001 mW against 3.0, shortfall to cover fakeram_256x128 0.121 mW, fakeram_256x64 0.090 mW
   PASS eco changes: nbms_slice: 256 of 8954 instances changed (2.86%), 0 added, 0 removed, 251 resized, 5 moved; limit 3.0%
   PASS eco changes: nbms_xbar: 143 of 23856 instances changed (0.60%), 7 added, 0 removed, 136 resized, 0 moved; limit 3.0%
   PASS flat timing: eco/6_final, 4 sessions, worst setup 40.7 ps (func slow), worst hold 3.2 ps (shift fast)
   PASS flat timing: eco110/6_final, 4 sessions, worst setup 24.1 ps (func slow), worst hold 3.9 ps (shift fast)
   PASS macro places: nbms_top: 5 macros keep master, status, origin and orientation

The lines left out above are the other levels' scan chains, SLVT shares (0.8%, 9.1%, 9.0%), the
1.06 GHz change counts (0 at every level) and the macro places of each revision, all PASS.

4 Record
========

``--record`` renewed six power figures in ``runs/signoff.csv``, which the clone then held as its
only change: the three slice figures by +0.03% with the raised adders (21.329 mW at 1.02 GHz), and
the three top figures against R16's by -0.01%, +0.08% and +0.11% (94.642, 98.111 and 101.784 mW).
The crossbar's equal those recorded before the release commit, which moved by under 0.1% with the
bench's exact clock periods. The renewed file is committed after the release commit. Every other
figure equals R16's.

CI (``.ci/run`` with an empty HOME, on a fresh clone) passed at 832aad0 in 6 min 13 s, while the
first release run was building, and at fdbc192 in 5 min 10 s.

5 Not run
=========

* The release runs judge only each configuration's design bench, as a release does; the extra
  benches of the partitions ran in the ``make signoff`` step.
* ``make layout-targets`` at the 1.10 GHz stage is not part of ``make signoff`` and did not run.
* The DRC deck runs on the windows that sign-off samples, as in every run.

6 After the release
===================

Commit 03bb739 adds to the ``command_status`` run a detector pass of 44 symbols, whose last D word
in the upper memory group of every slice holds only its first position, and reads the codeword back
through the decoder ports. A copy of the RTL with mutant 27 made by hand fails it at 980.39 and
909.09 ps (``read of symbol 36 ... expected 6a12c011, got b4b98224``). All 72 RTL runs pass in both
simulators and print the same lines. Whole release runs of the slice at that commit, in the
checkout's build folder and not from a clean clone, gave:

.. code-block:: text

   nbms_slice         SIGNOFF PASS nbms_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                      mutants 30 of 30 caught (1 others proved equivalent, 2 set aside), control 19 of 20; 27 caught by test=command_status
   nbms_slice_eco110  SIGNOFF PASS nbms_slice_eco110: 30 passed; not applicable: antenna, rebuilt, levels, faults
                      mutants 30 of 30 caught (1 others proved equivalent, 2 set aside), control 19 of 20

The release run of this record does not include that commit.

