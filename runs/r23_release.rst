..
   ----------------------------------------------------------------------
   r23_release.rst
   Release 2.1 run from a clean clone
   ----------------------------------------------------------------------

==============================================
R23 Release 2.1 run from a clean clone
==============================================

1 Run
=====

A fresh clone of the release commit 1cb170e, with an empty build folder, ran the four steps below
one after another, with four layout threads. The first step built every layout target that
``make signoff`` needs, two at a time (``make -j2``), so that ``make signoff`` then found every
database up to date and ran the sign-off configurations one at a time, as it does; it rebuilt no
stage.

====================================================  =============  ====================================
Step                                                  Time           Result
====================================================  =============  ====================================
``make -j2`` of every layout and view target that     5 min 22 s     five revisions built from synthesis
``make signoff`` needs                                               to GDS and views
``make signoff SIGNOFF_FLAGS=--record``               113 min 58 s   fifteen configurations and the own
                                                                     checks run, all own checks passing
``make release``                                      80 min 53 s    ten SIGNOFF PASS, five FAIL at
                                                                     their pending rows (section 3)
``make views``                                        0 min 37 s     165 files in 15 sets, check
                                                                     passed
====================================================  =============  ====================================

``make signoff`` renewed ``runs/signoff.csv`` with 55 rows for the grade's three configurations and
left every other row as it was.

An earlier start of the same run, on commit 6feae18, was stopped in its first sign-off run when
flat timing of the checkout's own build showed the grade's top at +0.2 ps of hold (R22 run 5); its
folders were removed and the run above started from a fresh clone.

The released revisions' routed DEF and GDS came out byte-identical to those of R21 (SHA-256, first
16 hex digits), and the grade's to those of the checkout's build of R22.

=================================  ===================  ==================================
File                               SHA-256, first 16    Same as
=================================  ===================  ==================================
``nbms_slice/6_final.def``         a101a485f4b211ea     R21, and the 1.06 GHz DEF
``nbms_xbar/6_final.def``          63452450ba3475d0     R21, and the 1.06 GHz DEF
``nbms_top/6_final.def``           e5fd6ec1d79e10b7     R21, and every ECO DEF of the top
``nbms_slice/6_final.gds``         9582c77b8e59664f     R21, and the 1.06 GHz GDS
``nbms_xbar/6_final.gds``          4d6675a470d7162b     R21, and the 1.06 GHz GDS
``nbms_top/6_final.gds``           8ec6f8fa471bd147     R21, and the 1.06 GHz GDS
``nbms_slice/eco110`` DEF          b26349cf437d5930     R21
``nbms_slice/eco110`` GDS          29e4987adf35f4b1     R21
``nbms_xbar/eco110`` DEF           f504e86d7a95bbe0     R21
``nbms_xbar/eco110`` GDS           ba8cbbe66848a694     R21
``nbms_top/eco110`` GDS            9dee014f32db7f60     R21
``nbms_slice/recovered`` DEF       091d5b3ce4081022     R21
``nbms_slice/recovered`` GDS       be79d0d238ede5c6     R21
``nbms_xbar/recovered`` DEF        68168a62bb4b766e     R21
``nbms_xbar/recovered`` GDS        4cc483a53eb6df74     R21
``nbms_top/recovered`` DEF         71bc6f62b4b55c72     R21
``nbms_top/recovered`` GDS         eabac41f58ecb6ec     R21
``nbms_slice/grade110`` DEF        f4106b3345246a31     R22 (run 5)
``nbms_slice/grade110`` GDS        6280e068a996109e     R22 (run 5)
``nbms_xbar/grade110`` DEF         d91011e3ea361113     R22 (run 5)
``nbms_xbar/grade110`` GDS         395aa76d10524412     R22 (run 5)
``nbms_top/grade110`` DEF          c5a81ea1e5b330b7     R22 (run 6)
``nbms_top/grade110`` GDS          530d46d72e5c9712     R22 (run 6)
=================================  ===================  ==================================

2 Sign-off, make signoff
========================

The verdict lines of ``make signoff SIGNOFF_FLAGS=--record``, at the bars of a normal run with the
pending list:

.. code-block:: text

   SIGNOFF PASS nbms_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nbms_xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nbms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN nbms_slice_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN nbms_xbar_eco (not signed off): 27 passed; open: frozen; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN nbms_top_eco (not signed off): 28 passed; open: frozen, levels; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS nbms_slice_eco110: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN nbms_xbar_eco110 (not signed off): 26 passed; open: slack, goals; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN nbms_top_eco110 (not signed off): 28 passed; open: frozen, levels; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS nbms_slice_recovered: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nbms_xbar_recovered: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nbms_top_recovered: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS nbms_slice_grade110: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nbms_xbar_grade110: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nbms_top_grade110: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The open rows are those of ``signoff/pending``. The frozen check of the three 1.06 GHz levels and
the 1.10 GHz top still stops with ``frozen.start is the final layout itself`` in signoff 1.6d, and
the crossbar's 1.10 GHz ECO still reads ``-0.00251 ns (at least 0), dec_wr_valid[1] to
u_queue.g_entry[1].u_gate.u_icg/ENA``.

The own checks that ``make signoff`` ran on the grade:

.. code-block:: text

   PASS scan chains: nbms_top 6_final: 24 chains of 93 to 1060 flops, 7483 scan flops in 3 netlists
   PASS flat timing: grade110/6_final, 4 sessions, worst setup 63.0 ps (func slow), worst hold 8.1 ps (func fast)
   PASS port clocks: slow 5069 registers at mean 403.5 ps, worst 34.6 ps off (limit 45.5), fast 5069 registers at mean 218.6 ps, worst 14.2 ps off (limit 45.5)
   PASS utilization: nbms_slice grade110/6_final 50.7% (1344 um2 of cells over 8268 um2 of core less 5618 um2 of SRAM), target 54%
   PASS utilization: nbms_xbar grade110/6_final 50.3% (3362 um2 of cells over 6680 um2 of core less 0 um2 of SRAM), target 52%
   PASS channels: nbms_top grade110/6_final widest 12.000 um (u_slice_2 to u_slice_0) of 7 channels, limit 12 um
   PASS slvt share: nbms_top grade110/6_final 13.3% (1387 of 10436 cells), limit 35%
   PASS sram power: 6 SRAMs, least counted 3.095 mW against 3.0, shortfall to cover fakeram_256x128 0.000 mW, fakeram_256x64 0.000 mW

Every other own check of the released revisions passed with the figures of R21 (base flat timing
+62.7 ps setup, +3.2 ps hold; 1.06 GHz +40.7 and +3.2 ps; 1.10 GHz +24.1 and +3.9 ps; recovered
+53.2 and +8.0 ps; ECO changes 0, 2.86% and 0.60% as before).

3 Release runs, make release
============================

``make release`` ran ``signoff run --release`` on the fifteen configurations, each into its own
folder under ``build/release``, revision by revision with each revision's partitions right before
its top:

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
   release: SIGNOFF PASS nbms_slice_grade110: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: SIGNOFF PASS nbms_xbar_grade110: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   release: SIGNOFF PASS nbms_top_grade110: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release: not every configuration is signed off at the release bars

The grade's three configurations, the base and recovered revisions and the 1.10 GHz slice pass at
the release bars, where nothing may be open. The five others fail only at their rows of
``signoff/pending``, so the target exits 2, as it must while any configuration is open. Each top
read its own revision's partition runs, which ran right before it.



4 Grade figures
===============

The grade's figures in this run, against the 1.10 GHz ECO's of R21:

==============================  ===========================  ===========================
Figure                          ``eco110`` (R21)             ``grade110`` (R23)
==============================  ===========================  ===========================
Sign-off, slice                 SIGNOFF PASS                 SIGNOFF PASS
Sign-off, crossbar              OPEN: slack, goals           SIGNOFF PASS
Sign-off, top                   OPEN: frozen, levels         SIGNOFF PASS
Setup / hold, slice             +7.5 / +7.3 ps               +50.0 / +10.1 ps
Setup / hold, crossbar          -2.5 / +5.5 ps               +55.0 / +8.1 ps
Setup / hold, top               +27.1 / +8.2 ps              +59.8 / +12.4 ps
Cell area, slice / crossbar /   1,398.3 / 3,458.6 /          1,344.2 / 3,362.4 /
top (um2)                       1,416.3                      1,283.7
Static drop, slice / crossbar   0.33% / 0.21% / 1.86%        0.37% / 0.26% / 1.81%
/ top
Power, slice / crossbar / top   22.93 / 6.57 / 101.78 mW     22.32 / 7.13 / 99.78 mW
==============================  ===========================  ===========================

The top's power counts each slice and the crossbar with its own run's power. At the 1.10 GHz ECO's
SRAM adders (0.122 and 0.091 mW) the grade's slice takes 22.92 mW (R22), and the top 102.19 mW by the
same count, against the ECO's 101.78 mW: the grade's top logic takes 3.37 mW against 3.48 mW, and its
crossbar 0.55 mW more, with 82 clock gates and more SLVT cells.

``scripts/slack_classes.py`` gives the worst slack of each class of path in the two revisions'
sign-off runs of this build, setup at the slow corner and hold at the fast one, in the functional
mode. A sign-off table keeps one path for each endpoint, its worst start, so a class whose paths end
where a worse class starts reads better than it is (the slices' SRAM outputs at 1.10 GHz ECO).

==============  =====  ======================  ==========  ============
Level           Check  Class                   ``eco110``  ``grade110``
==============  =====  ======================  ==========  ============
``nbms_slice``  setup  input port              +7.5        +50.0
``nbms_slice``  setup  macro or partition pin  +522.7      +143.1
``nbms_slice``  setup  output port             +23.7       +82.8
``nbms_slice``  setup  register to register    +24.1       +130.3
``nbms_slice``  hold   input port              +17.5       +14.4
``nbms_slice``  hold   macro or partition pin  n/a         +147.0
``nbms_slice``  hold   output port             +32.1       +35.5
``nbms_slice``  hold   register to register    +7.3        +10.1
``nbms_xbar``   setup  input port              -2.5        +55.0
``nbms_xbar``   setup  output port             +11.0       +64.5
``nbms_xbar``   setup  register to register    +35.9       +90.4
``nbms_xbar``   hold   input port              +5.8        +10.6
``nbms_xbar``   hold   output port             +39.0       +40.1
``nbms_xbar``   hold   register to register    +5.6        +8.1
``nbms_top``    setup  input port              +27.1       +59.8
``nbms_top``    setup  macro or partition pin  +92.9       +151.5
``nbms_top``    setup  output port             +77.9       +124.0
``nbms_top``    setup  register to register    +37.4       +87.2
``nbms_top``    hold   input port              +8.2        +12.4
``nbms_top``    hold   macro or partition pin  +55.6       +30.1
``nbms_top``    hold   output port             +47.9       +48.1
``nbms_top``    hold   register to register    +9.9        +12.4
==============  =====  ======================  ==========  ============

Utilization in the frozen outline is 50.7% in the slice (52.8% at the 1.10 GHz ECO), 50.3% in the
crossbar (51.8%) and 11.9% at the top (13.1%), and the SLVT share 10.1%, 12.1% and 13.3% (3.0%,
9.5% and 9.0%). The hold census by class is R22's, section 8, on the same files.

5 Views
=======

``make views`` wrote the views of the five revisions and checked them:

.. code-block:: text

   SDC func  core_clk 909.09 ps, fabric_clk 4000.00 ps; sources /opt/signoff/sdc.tcl
   SDC shift core_clk 10000.00 ps, fabric_clk 10000.00 ps; sources /opt/signoff/sdc.tcl
   PASS views: 15 sets of views, 165 files

The lines above are the grade's top; every set shows the slow clock-to-output above the typical and
the typical above the fast at every output pin.

6 Not run
=========

The hold census, losses, allowance, reference and gate runs of the grade were made in the
checkout's build (R22), whose grade databases are the same files, and not again in this clone. CI
ran on a fresh clone of 1cb170e with an empty HOME, outside this run (5 min 26 s, passed).
