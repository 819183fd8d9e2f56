..
   ----------------------------------------------------------------------
   r16_release.rst
   Release 1.1 run from a clean clone
   ----------------------------------------------------------------------

==============================================
R16 Release 1.1 run from a clean clone
==============================================

1 Run
=====

A fresh clone of the release commit af09074, with an empty build folder, ran the three steps below
one after another, with four layout threads.

====================================================  ============  ====================================
Step                                                  Time          Result
====================================================  ============  ====================================
``make signoff SIGNOFF_FLAGS=--record``               70 min 51 s   three revisions built from
                                                                    synthesis to GDS, nine
                                                                    configurations and the own checks
                                                                    run, ``runs/signoff.csv``
                                                                    unchanged
``signoff run signoff/NAME.toml --release``, each of  56 min 40 s   three SIGNOFF PASS, six FAIL
the nine configurations, in its own ``--out``
``make views``                                        25 s          99 files, check passed
Total                                                 127 min 56 s
====================================================  ============  ====================================

The clone had no uncommitted change after the run. The routed DEF and GDS of every level of the
base and 1.06 GHz revisions came out byte-identical to those of R12 (SHA-256 of the twelve files),
and the 1.10 GHz DEFs equal those of R14.

=============================  ===================  ==================================
File                           SHA-256, first 16    Same as
=============================  ===================  ==================================
``nbms_slice/6_final.def``     a101a485f4b211ea     R12
``nbms_xbar/6_final.def``      63452450ba3475d0     R12
``nbms_top/6_final.def``       e5fd6ec1d79e10b7     R12, and every ECO DEF of the top
``nbms_slice/6_final.gds``     9582c77b8e59664f     R12
``nbms_xbar/6_final.gds``      4d6675a470d7162b     R12
``nbms_top/6_final.gds``       8ec6f8fa471bd147     R12
``nbms_slice/eco110`` DEF      b26349cf437d5930     R14
``nbms_xbar/eco110`` DEF       f504e86d7a95bbe0     R14, round 3
=============================  ===================  ==================================

The 1.06 GHz DEF and GDS of each level equal its base files, as in R12.

2 Release verdicts
==================

At a release only each configuration's design bench counts, and nothing may be open. The base
configurations pass. The 1.06 GHz configurations fail, as in R12, at the frozen rows. The 1.10 GHz
configurations fail at the rows that stand open in ``signoff/pending``: the locked testbench's
``command_reset`` run at every level, the crossbar's setup at three queue gate enables, and the
top's frozen and levels checks.

=================  ===================================  ==========  =========  ======  ==========  ============
Configuration      Release verdict                      Setup (ps)  Hold (ps)  Drop    Power (mW)  Mutants
=================  ===================================  ==========  =========  ======  ==========  ============
nbms_slice         SIGNOFF PASS                         +69.9       +9.4       0.31%   21.33       30/30, 19/20
nbms_xbar          SIGNOFF PASS                         +57.0       +5.7       0.20%   6.09        28/30, 20/20
nbms_top           SIGNOFF PASS                         +57.9       +8.2       1.73%   94.66       29/30, 18/20
nbms_slice_eco     FAIL: frozen                         +32.9       +9.4       0.32%   22.09       30/30, 19/20
nbms_xbar_eco      FAIL: frozen                         +20.0       +5.7       0.21%   6.32        28/30, 20/20
nbms_top_eco       FAIL: frozen, levels                 +35.9       +8.2       1.79%   98.03       30/30, 18/20
nbms_slice_eco110  FAIL: bench, coverage, mutants,      +7.5        +7.3       0.33%   22.91       not run
                   gatesim
nbms_xbar_eco110   FAIL: slack, goals, bench,           -2.5        +5.5       0.21%   6.57        not run
                   coverage, mutants, gatesim
nbms_top_eco110    FAIL: frozen, levels, bench,         +27.1       +8.2       1.86%   101.67      not run
=================  ===================================  ==========  =========  ======  ==========  ============

The mutant runs of the 1.10 GHz configurations stop before the first mutant, because the bench run
``test=command_reset`` does not pass on the unmutated RTL at that period. The lines that decide the
verdicts are below.

.. code-block:: text

   SIGNOFF PASS nbms_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nbms_xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS nbms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL nbms_slice_eco (not signed off): 29 passed; failed: frozen; ...
   SIGNOFF FAIL nbms_xbar_eco (not signed off): 28 passed; failed: frozen; ...
   SIGNOFF FAIL nbms_top_eco (not signed off): 29 passed; failed: frozen, levels; ...
   SIGNOFF FAIL nbms_slice_eco110 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; ...
   SIGNOFF FAIL nbms_xbar_eco110 (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, slack, goals; ...
   SIGNOFF FAIL nbms_top_eco110 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, frozen, levels; ...
   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.00251 ns (at least 0), dec_wr_valid[1] to u_queue.g_entry[1].u_gate.u_icg/ENA; 3 of 8474 endpoints miss, by 0.006396 ns in all
   FAIL  bench        13 of 14 items passed
           fail run/test=command_reset: BENCH FAIL, after: ERROR 1783.357 ns, cycle 1960: command 3 dropped by a reset 1 cycles after its write, CMD_DROPPED clear

In the ``make signoff`` step, with the pending list, the six ECO configurations gave SIGNOFF OPEN
and the three base ones SIGNOFF PASS.

3 Own checks
============

Every own check passed in the ``make signoff`` step. The lines of the checks that this release
added or widened are below.

.. code-block:: text

   PASS eco changes: nbms_slice: 256 of 8954 instances changed (2.86%), 0 added, 0 removed, 251 resized, 5 moved; limit 3.0%
   PASS eco changes: nbms_xbar: 143 of 23856 instances changed (0.60%), 7 added, 0 removed, 136 resized, 0 moved; limit 3.0%
   PASS eco changes: nbms_top: 0 of 11784 instances changed (0.00%), 0 added, 0 removed, 0 resized, 0 moved; limit 3.0%
   PASS flat timing: eco/6_final, 4 sessions, worst setup 40.7 ps (func slow), worst hold 3.2 ps (shift fast)
   PASS flat timing: eco110/6_final, 4 sessions, worst setup 24.1 ps (func slow), worst hold 3.9 ps (shift fast)
   PASS macro places: nbms_slice: 6 macros keep master, status, origin and orientation
   PASS macro places: nbms_top: 5 macros keep master, status, origin and orientation

The base checks gave the figures of R12: flat timing +62.7 ps setup and +3.2 ps hold, port-register
skew 30.2 ps (slow) and 17.8 ps (fast) against 49 ps, utilization 52.7% and 51.8%, channels
12.0 um, SLVT 0.8%, 9.1% and 9.0%, and the least SRAM at 3.001 mW.

After the run, ``make layout-targets CHECK_STAGE=eco110/6_final`` in the checkout held the 1.10 GHz
layouts to the same targets: SLVT 3.0% (slice), 9.5% (crossbar) and 9.0% (top) against 35%,
utilization 52.8% and 51.8%, and channels of 12.0 um. ``make signoff`` runs these targets on the
base layouts only. Its utilization line calls the stage "before the clock tree and routing" because
it knows only the base stage names, although these layouts are routed.

After the release commit, ``make check-cases`` in the checkout found every case failing as it must,
but the tight layout-targets case failed on a missing placed abstract rather than on its limits.
Commit c9ce0c6 makes the case build those abstracts, and it then fails on its 10 um channel and
0.1% SLVT limits. This changes no layout or sign-off input.

4 CI
====

``.ci/run`` (``make ci``) passed on a fresh clone of af09074 with an empty HOME in 5 min 33 s.

5 Not run
=========

``make views`` was not timed alone from a clean checkout. The 1.10 GHz mutant runs did not reach a
mutant (section 2). Rounds 1, 2 and 4 of the crossbar, which the release does not use, were not
rebuilt in the clone.
