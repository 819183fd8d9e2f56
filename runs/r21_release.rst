..
   ----------------------------------------------------------------------
   r21_release.rst
   Release 2.0 run from a clean clone
   ----------------------------------------------------------------------

==============================================
R21 Release 2.0 run from a clean clone
==============================================

1 Run
=====

A fresh clone of the release commit bb52d86, with an empty build folder, ran the three steps below
one after another, with four layout threads, and then the base revision's three release runs once
more in the same clone (section 2).

====================================================  ============  ====================================
Step                                                  Time          Result
====================================================  ============  ====================================
``make signoff SIGNOFF_FLAGS=--record``               99 min 16 s   four revisions built from synthesis
                                                                    to GDS, twelve configurations and
                                                                    the own checks run, all own checks
                                                                    passing
``signoff run signoff/NAME.toml --release``, each of  66 min 2 s    six SIGNOFF PASS, six FAIL; the
the twelve configurations in its own ``--out``, by                  base top failed at ``levels`` and
level                                                               ``record`` (section 2)
``make views``                                        27 s          132 files in 12 sets, check passed
Total of the three steps                              165 min 45 s
The base revision's release runs again, slice,        17 min 30 s   three SIGNOFF PASS
crossbar and top, each into the same ``--out``
====================================================  ============  ====================================

An earlier release run of the same commit stopped when the build machine was replaced; it was
last seen in the own checks of its ``make signoff`` step, and its build folder and logs are lost. The run above is the
release run of record.

``make signoff`` took 32 minutes longer than in R18 (67 min 16 s). Beyond R18's steps it built the
recovered layout of the three levels and ran their three sign-off configurations and the recovered
layout's own checks; the time of each step was not taken apart.

The released revisions' routed DEF and GDS came out byte-identical to those of R18, and the
recovered revision's to those of R20 (SHA-256, first 16 hex digits).

=============================  ===================  ==================================
File                           SHA-256, first 16    Same as
=============================  ===================  ==================================
``nbms_slice/6_final.def``     a101a485f4b211ea     R18, and the 1.06 GHz DEF
``nbms_xbar/6_final.def``      63452450ba3475d0     R18, and the 1.06 GHz DEF
``nbms_top/6_final.def``       e5fd6ec1d79e10b7     R18, and every ECO DEF of the top
``nbms_slice/6_final.gds``     9582c77b8e59664f     R18, and the 1.06 GHz GDS
``nbms_xbar/6_final.gds``      4d6675a470d7162b     R18, and the 1.06 GHz GDS
``nbms_top/6_final.gds``       8ec6f8fa471bd147     R18, and the 1.06 GHz GDS
``nbms_slice/eco110`` DEF      b26349cf437d5930     R18
``nbms_slice/eco110`` GDS      29e4987adf35f4b1     R18
``nbms_xbar/eco110`` DEF       f504e86d7a95bbe0     R18
``nbms_xbar/eco110`` GDS       ba8cbbe66848a694     R18
``nbms_top/eco110`` GDS        9dee014f32db7f60     R18
``nbms_slice/recovered`` DEF   091d5b3ce4081022     R20
``nbms_slice/recovered`` GDS   be79d0d238ede5c6     R20
``nbms_xbar/recovered`` DEF    68168a62bb4b766e     R20
``nbms_xbar/recovered`` GDS    4cc483a53eb6df74     R20
``nbms_top/recovered`` DEF     71bc6f62b4b55c72     R20
``nbms_top/recovered`` GDS     eabac41f58ecb6ec     R20
=============================  ===================  ==================================

R20's record does not print hashes. Those of its layouts were taken in the checkout's build folder
after run 8, before the release commit, and equal the recovered rows above; that build folder is
gone, so they cannot be taken again. The layouts equal those of R18 and R20, so the pictures in
``runs/img`` stand for this run.

2 Release verdicts
==================

At a release only each configuration's design bench counts, and nothing may be open.

The release runs went level by level: the slice's four configurations (base, 1.06 GHz, 1.10 GHz,
recovered), then the crossbar's four, then the top's four. Sign-off's ``levels`` check at a top
takes, for each partition, a run on the same GDS and RTL from the runs beside its own ``--out``.
The base and 1.06 GHz partitions have byte-identical GDS, so when the base top ran, the 1.06 GHz
partitions' release runs stood beside the base ones, and ``levels`` read those. They fail at their
frozen ``tool:`` rows, so the base top failed ``levels``, and its power, which counts each
partition with the power of that run, came out 97.99 mW against the recorded 94.642, which failed
``record``:

.. code-block:: text

   FAIL  levels       0 of 2 items passed, 0 s
           fail nbms_slice: .../release/nbms_slice_eco/report.json says FAIL
           fail nbms_xbar: .../release/nbms_xbar_eco/report.json says FAIL
   FAIL  record       20 of 21 items passed, 0 s
           fail power_mw: 97.99, recorded as 94.642 (within 1.89)
   SIGNOFF FAIL nbms_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

No file of the clone changed after that. The base slice, crossbar and top were then run again with
``--release``, in that order and into the same folders, so that each top ran right after its own
partitions; the top then read the base partitions' runs and passed with the recorded power. The
table gives that second run for the three base configurations. The 1.06 GHz top ran after the
1.06 GHz partitions and read their runs, as the failing ``levels`` lines below show. The 1.10 GHz
and recovered partitions have GDS of their own, so their tops read no other revision's run. A
release run must therefore run each revision's partitions right before its top; the order is not
held by any file of the project (README, limits of what was checked).

The base configurations pass, as do the 1.10 GHz slice and the three recovered configurations. The
1.06 GHz configurations fail, as in R18, at the frozen ``tool:`` rows, and the top's also at
levels. The 1.10 GHz crossbar fails at its setup row, and the 1.10 GHz top at its frozen ``tool:``
row and at levels, since the crossbar does not pass.

====================  ===================  ==========  =========  ======  ==========  ============
Configuration         Release verdict      Setup (ps)  Hold (ps)  Drop    Power (mW)  Mutants
====================  ===================  ==========  =========  ======  ==========  ============
nbms_slice            SIGNOFF PASS         +69.9       +9.4       0.31%   21.329      30/30, 19/20
nbms_xbar             SIGNOFF PASS         +57.0       +5.7       0.20%   6.092       28/30, 20/20
nbms_top              SIGNOFF PASS         +57.9       +8.2       1.73%   94.642      29/30, 18/20
nbms_slice_eco        FAIL: frozen         +32.9       +9.4       0.32%   22.108      30/30, 19/20
nbms_xbar_eco         FAIL: frozen         +20.0       +5.7       0.21%   6.326       28/30, 20/20
nbms_top_eco          FAIL: frozen,        +35.9       +8.2       1.80%   98.111      30/30, 18/20
                      levels
nbms_slice_eco110     SIGNOFF PASS         +7.5        +7.3       0.33%   22.934      30/30, 19/20
nbms_xbar_eco110      FAIL: slack, goals   -2.5        +5.5       0.21%   6.572       28/30, 20/20
nbms_top_eco110       FAIL: frozen,        +27.1       +8.2       1.86%   101.784     30/30, 18/20
                      levels
nbms_slice_recovered  SIGNOFF PASS         +70.9       +9.9       0.32%   21.343      30/30, 19/20
nbms_xbar_recovered   SIGNOFF PASS         +64.0       +6.1       0.23%   6.066       28/30, 20/20
nbms_top_recovered    SIGNOFF PASS         +53.1       +8.0       1.73%   94.478      30/30, 18/20
====================  ===================  ==========  =========  ======  ==========  ============

The lines that decide the verdicts:

.. code-block:: text

   SIGNOFF PASS nbms_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nbms_xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
           pass nbms_slice: .../release/nbms_slice/report.json says PASS
           pass nbms_xbar: .../release/nbms_xbar/report.json says PASS
   SIGNOFF PASS nbms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
           error run: frozen.start is the final layout itself [open: tool: ...]
   SIGNOFF FAIL nbms_slice_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL nbms_xbar_eco (not signed off): 28 passed; failed: frozen; not applicable: macros, antenna, rebuilt, levels, faults
           fail nbms_slice: .../release/nbms_slice_eco/report.json says FAIL
   SIGNOFF FAIL nbms_top_eco (not signed off): 29 passed; failed: frozen, levels; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS nbms_slice_eco110: 30 passed; not applicable: antenna, rebuilt, levels, faults
           fail setup/func/SS: -0.00251 ns (at least 0), dec_wr_valid[1] to u_queue.g_entry[1].u_gate.u_icg/ENA; 3 of 8474 endpoints miss, by 0.006396 ns in all [open: ...]
   SIGNOFF FAIL nbms_xbar_eco110 (not signed off): 27 passed; failed: slack, goals; not applicable: macros, antenna, rebuilt, levels, faults
           fail nbms_xbar: .../release/nbms_xbar_eco110/report.json says FAIL [open: ...]
   SIGNOFF FAIL nbms_top_eco110 (not signed off): 29 passed; failed: frozen, levels; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS nbms_slice_recovered: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nbms_xbar_recovered: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS nbms_top_recovered: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The frozen check still stops the same way with signoff 1.6d, so its four ``tool:`` rows stand.

Every figure of the released configurations equals R18's, and every figure of the recovered ones
equals R20's. Mutants at the release bars count the design bench alone. The slice now catches 30 of
30 at every revision, where R18 had 29: the ``command_status`` test of commit 03bb739 catches
mutant 27, as R18's section 6 found outside a clean-clone run. The base top's count, 29 in the
second run and 30 in the first, is its margin mutant 1, which is proved equivalent in some runs and
not in others. Every other count equals R18's.

3 Own checks
============

``make signoff`` ran every own check after the sign-off runs, and all passed. The released
revisions' checks print the same lines as in R18. The recovered layout's checks print:

.. code-block:: text

   PASS scan chains: nbms_slice 6_final: 4 chains of 492 to 493 flops, 1970 scan flops in 1 netlist
   PASS scan chains: nbms_xbar 6_final: 4 chains of 1059 to 1060 flops, 4237 scan flops in 1 netlist
   PASS scan chains: nbms_top 6_final: 24 chains of 93 to 1060 flops, 7483 scan flops in 3 netlists
   PASS flat timing: recovered/6_final, 4 sessions, worst setup 53.2 ps (func slow), worst hold 8.0 ps (func fast)
   PASS port clocks: slow 5069 registers at mean 434.3 ps, worst 33.8 ps off (limit 49.0), fast 5069 registers at mean 231.5 ps, worst 20.2 ps off (limit 49.0)
   PASS utilization: nbms_slice recovered/6_final 50.5% (1337 um2 of cells over 8268 um2 of core less 5618 um2 of SRAM), target 54%, before the clock tree and routing
   PASS utilization: nbms_xbar recovered/6_final 49.2% (3290 um2 of cells over 6680 um2 of core less 0 um2 of SRAM), target 52%, before the clock tree and routing
   PASS channels: nbms_top recovered/6_final widest 12.000 um (u_slice_2 to u_slice_0) of 7 channels, limit 12 um
   PASS sram power: 6 SRAMs, least counted 3.009 mW against 3.0, shortfall to cover fakeram_256x128 0.121 mW, fakeram_256x64 0.090 mW
   PASS macro places: nbms_top: 5 macros keep master, status, origin and orientation

The lines left out above are the recovered layout's SLVT shares (0.6%, 10.1%, 9.8%) and the macro
places of the slice and the crossbar, all PASS. The scan chain lines of the recovered layout equal
the base's, since the chain count and lengths are kept (plan section 6).

The two utilization lines end with "before the clock tree and routing", which is wrong for the
recovered layout: the figures are those of its routed databases. The check took only the stage
named ``6_final`` as routed, and the recovered stage is ``recovered/6_final``. Commit e0fd7d5,
after the release, corrects the wording. With that script, the same check in the clone, on the
same DEFs, printed the same figures without those words:

.. code-block:: text

   PASS utilization: nbms_slice recovered/6_final 50.5% (1337 um2 of cells over 8268 um2 of core less 5618 um2 of SRAM), target 54%
   PASS utilization: nbms_xbar recovered/6_final 49.2% (3290 um2 of cells over 6680 um2 of core less 0 um2 of SRAM), target 52%

The least SRAM power counted in the recovered configurations is 3.009 mW, 9 uW above the floor,
with adders of 0.130 and 0.100 mW on each D and E SRAM (R20, section 3).

The flow writes each corner's timing view in a layout session of its own, since with several
corners loaded the fast view would take the slow clock-to-output and hide hold misses at the top.
``make views`` checks the result: at every output pin of every view the slow corner's
clock-to-output exceeds the typical one's, which exceeds the fast one's. It passed for all twelve
sets. The lines of the recovered revision:

.. code-block:: text

   clock to output, 103 pins: slow above fast at 103, slow > typical > fast at 103; conv_e_rsp_valid at least load 349.9, 245.9, 186.7 ps
   clock to output, 647 pins: slow above fast at 647, slow > typical > fast at 647; dec_rd_ready[0] at least load 440.4, 305.5, 229.5 ps
   clock to output, 355 pins: slow above fast at 355, slow > typical > fast at 355; dec_rd_ready[0] at least load 713.2, 518.1, 408.8 ps
   PASS views: 12 sets of views, 132 files

4 Record
========

``--record`` added the three recovered configurations' figures to ``runs/signoff.csv`` (18 or 19
rows each), which the clone then held as its only change. Every figure of the nine released
configurations equals R18's. The renewed file is committed after the release commit.

CI (``.ci/run`` with an empty HOME, on a fresh clone of bb52d86) passed in 5 min 5 s, after the
release runs.

5 Not run
=========

* The release runs judge only each configuration's design bench, as a release does; the extra
  benches of the partitions ran in the ``make signoff`` step.
* ``make layout-targets`` at the 1.10 GHz stage, and the recovered layout's census, loss,
  allowance and diagnosis targets, are not part of ``make signoff`` and did not run in the clone.
  The recovered DEFs equal R20's, whose census and losses stand.
* The DRC deck runs on the windows that sign-off samples, as in every run.

6 After the release
===================

Commit e0fd7d5 corrects the wording of the own utilization check (section 3).

Commit 60b65d1 adds ``make release``, which runs ``signoff run --release`` on all twelve
configurations, each in its own folder under ``build/release``, revision by revision with each
revision's partitions right before its top, lists every verdict and fails unless all pass. It ran
in the release clone, checked out at 60b65d1 on the build of this record, in 62 min 50 s. The
commits after the release change no input of a layout; of sign-off's inputs they change only
``runs/signoff.csv``, to the rows that this record's ``--record`` wrote. Every top read its own
revision's partition runs (the 1.06 GHz top's log names ``build/release/nbms_slice_eco`` and
``nbms_xbar_eco``), and the verdicts equal those of section 2, with the base top passing in its
first run:

.. code-block:: text

   release: SIGNOFF PASS nbms_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: SIGNOFF PASS nbms_xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   release: SIGNOFF PASS nbms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release: SIGNOFF FAIL nbms_slice_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   release: SIGNOFF FAIL nbms_xbar_eco (not signed off): 28 passed; failed: frozen; not applicable: macros, antenna, rebuilt, levels, faults
   release: SIGNOFF FAIL nbms_top_eco (not signed off): 29 passed; failed: frozen, levels; not applicable: antenna, rebuilt, faults
   release: SIGNOFF PASS nbms_slice_eco110: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release: SIGNOFF FAIL nbms_xbar_eco110 (not signed off): 27 passed; failed: slack, goals; not applicable: macros, antenna, rebuilt, levels, faults
   release: SIGNOFF FAIL nbms_top_eco110 (not signed off): 29 passed; failed: frozen, levels; not applicable: antenna, rebuilt, faults
   release: SIGNOFF PASS nbms_slice_recovered: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: SIGNOFF PASS nbms_xbar_recovered: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   release: SIGNOFF PASS nbms_top_recovered: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release: not every configuration is signed off at the release bars

The base top counted 30 of 30 mutants in this run and its power was 94.642 mW, the 1.06 GHz top's
98.111 mW and the 1.10 GHz top's 101.784 mW, as in section 2. This run is not from a clean clone.
