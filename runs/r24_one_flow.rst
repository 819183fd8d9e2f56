..
   ----------------------------------------------------------------------
   r24_one_flow.rst
   One flow for every revision, and the release 2.2 run
   ----------------------------------------------------------------------

==============================================
R24 One flow for every revision, release 2.2
==============================================

1 What was merged
=================

Release 2.1 built its five revisions with three copies of the clock-tree and global-route stages
(``flow/stages``, ``flow/recovered``, ``flow/grade110``), two make includes with stage rules of their
own (``tools/recovered.mk``, ``tools/grade110.mk``) and own checks under per-revision names. Release
2.2 builds them with one flow. The commits below made the change; each was built from the synthesis
netlists with every layout stage run again, and each gave every routed DEF and GDS of the five
revisions and the ECO change lists byte-identical to R23's (section 2).

========  ===================================================================================
Commit    Change
========  ===================================================================================
d7fdcb9   ``flow/stages/cts.tcl`` and ``grt.tcl`` read the revision's settings for the level
          (``flow/LEVEL/REVISION.tcl``) after the level's setup, with the base values in
          ``flow/lib/revision.tcl``; hold repair by class (``flow/lib/hold.tcl``), chain order
          (``flow/lib/chains.tcl``), the top's reset delay cells (``reset_delay_count``) and the
          queue gate move (``gate_depth``, step in ``flow/nbms_xbar/gates.tcl``) are settings;
          the Makefile gains the table of revisions. Built with the release 2.1 include.
d6771fd   ``tools/layout.mk`` makes the stage, GDS, picture and view rules of every revision from
          the table; ``tools/eco.mk`` keeps the ECO stage; ``tools/checks.mk`` holds every own
          check and analysis by revision; ``recovered.mk`` and ``grade110.mk`` go.
e7d8456   The Makefile lists the checks that apply to each revision; the stage copies go; the
          sign-off timing tables have one reader (``scripts/signoff_timing.py``).
3aaf822   The stages' layout checks in one procedure (``check_stage``).
5042c30   Detailed routing calls and the save before extraction in shared procedures.
cf8101b   Check case ``case.notch-cell``.
77dcbac   The top's floorplan targets read the frozen notch (section 4); the layout's slack
          tables and DEF components have one reader each.
852eba7   README, release notes and documents. Release commit of 2.2.
========  ===================================================================================

Three steps stay apart, each for the reason given:

==========================================  =======================================================
Step                                        Reason
==========================================  =======================================================
ECO stage (``flow/stages/eco.tcl``, its     It starts from a routed database and repairs in place,
rule in ``tools/eco.mk``)                   which no layout stage does.
Hold repair to one margin or by class       The base revision repairs every end to its margin, and
(``hold_repair``)                           the recovered layout and the grade by class; one method
                                            for all would move the base layout.
Chain walk of the recovered top             See below.
(``chain_walk_stops_at_shared 0``)
==========================================  =======================================================

The grade's chain walk, which stops below the first net with another load, was first taken for
every revision. The slice and crossbar of the recovered layout came out byte-identical with it, but
the recovered top did not (DEF 7b610087a51fd8de, GDS d5f78220e8ee73a9, against R23's
71bc6f62b4b55c72 and eabac41f58ecb6ec). Its placed netlist has one buffer (``rebuffer1197``) behind
chain 22's last flop, ``u_seq.u_cmd_sync.stage2_q[16]``, that drives the scan output's port buffer
and three gates (``_04858_``, ``_06747_``, ``_06904_``). That flop stays the chain's last, so the
recovered walk reconnects the buffer to the same flop and no logic moves; the grade's walk moves the
port buffer to the flop itself, and the repair that follows removes 740 buffers in place of 739,
which changes the layout. A run of the clock-tree stage with the recovered walk gave a netlist equal
to R23's. The recovered top therefore keeps its walk as a setting, and the README keeps the limit
that this walk would move logic wherever a chain's last flop changes behind such a buffer. The plan,
section 12.4, said that the recovered layout has no such buffer; it now names this one.

The hold diagnosis's scratch run is now the base revision's stages with ``FLOW_SCRATCH``, in
``build/LEVEL/scratch``. ``make checks`` ran it (section 4); its files were not compared with R19's.

2 Results against R23
=====================

The routed DEF and GDS of every revision and level, SHA-256, first 16 hex digits. Each commit
d7fdcb9, d6771fd, e7d8456 (the working tree of that commit), 3aaf822 and 5042c30 gave these same
files; the first attempt with the grade's walk for the recovered top is in section 1.

==============================  ==================  ==================  =====================
Revision and level              DEF                 GDS                 Against R23
==============================  ==================  ==================  =====================
``base`` ``nbms_slice``         a101a485f4b211ea    9582c77b8e59664f    same
``base`` ``nbms_xbar``          63452450ba3475d0    4d6675a470d7162b    same
``base`` ``nbms_top``           e5fd6ec1d79e10b7    8ec6f8fa471bd147    same
``eco`` ``nbms_slice``          a101a485f4b211ea    9582c77b8e59664f    same
``eco`` ``nbms_xbar``           63452450ba3475d0    4d6675a470d7162b    same
``eco`` ``nbms_top``            e5fd6ec1d79e10b7    8ec6f8fa471bd147    same
``eco110`` ``nbms_slice``       b26349cf437d5930    29e4987adf35f4b1    same
``eco110`` ``nbms_xbar``        f504e86d7a95bbe0    ba8cbbe66848a694    same
``eco110`` ``nbms_top``         e5fd6ec1d79e10b7    9dee014f32db7f60    same
``recovered`` ``nbms_slice``    091d5b3ce4081022    be79d0d238ede5c6    same
``recovered`` ``nbms_xbar``     68168a62bb4b766e    4cc483a53eb6df74    same
``recovered`` ``nbms_top``      71bc6f62b4b55c72    eabac41f58ecb6ec    same
``grade110`` ``nbms_slice``     f4106b3345246a31    6280e068a996109e    same
``grade110`` ``nbms_xbar``      d91011e3ea361113    395aa76d10524412    same
``grade110`` ``nbms_top``       c5a81ea1e5b330b7    530d46d72e5c9712    same
==============================  ==================  ==================  =====================

The six ECO change lists (``build/LEVEL/REVISION/6_final.changes``) were byte-identical to those of
the build of R23 at every commit above. cf8101b and 77dcbac change no input of a layout stage (the
floorplan targets and the shift-mode judge only read the databases) and were not built on their own;
the release commit 852eba7, which holds them, was built from a clean clone in section 5. The rebuilds took 3 min 6 s to 6 min 35 s each with two or
three jobs of four threads.

3 Size and repeated code
========================

Line counts of the tracked files before (b5ad50c) and after (852eba7):

==============  ================  ================
Folder          Before            After
==============  ================  ================
``flow/``       4,524 (41 files)  4,155 (38 files)
``tools/``      2,091 (11 files)  1,601 (9 files)
``scripts/``    4,180 (31 files)  4,246 (34 files)
``Makefile``    369               388
==============  ================  ================

``duplicates`` on a copy of ``flow/``, ``tools/``, ``scripts/`` and the Makefile reported 50 pairs
before and 17 after. The pairs that went include every pair between the three stage copies, the two
make includes and the top's two reset-delay procedures, the stages' repeated checks, routing calls
and extraction, and the scripts that parsed sign-off's timing tables, the layout's slack tables and
DEF components each on their own. The 17 that remain, and why each stays:

- ``stages/cts.tcl:6-18`` ~ ``stages/grt.tcl:6-15`` and ``stages/final.tcl:8-17`` ~
  ``stages/route.tcl:7-16`` (shape): each stage opens a session of its own and sources the libraries
  and the level's settings first.
- ``nbms_slice/floorplan.tcl:122-139`` ~ ``nbms_xbar/floorplan.tcl:37-52`` (shape): each partition
  places its own port groups on its own edges.
- ``nbms_slice/setup.tcl:77-100`` ~ ``nbms_xbar/setup.tcl:73-96``: the two partitions' scan and tap
  settings, equal today; each level keeps its own settings.
- ``nbms_top/clock.tcl:11-20`` ~ ``nbms_xbar/clock.tcl:11-17``: each level's tree settings (layer,
  buffers, skew).
- ``stages/eco.tcl:254-261`` ~ ``stages/route.tcl:33-40`` (shape): the router's verdict in two
  stages, with each stage's own messages.
- ``stages/picture.tcl:9-17`` ~ ``stages/targets.tcl:11-19``: two OpenROAD scripts that read the
  kit's LEFs without the layout library.
- ``stages/targets.tcl:47-52`` ~ ``scripts/layout_targets.tcl:56-61``: utilization of a placed level
  against its growth and of a routed level against its target, two checks.
- ``scripts/reset_states_tb.sv:70-79`` ~ ``97-106`` (shape): the two reset-release orders of the
  reset check.
- ``scripts/hold_diagnosis.tcl:11-17`` ~ ``scripts/port_reference.tcl:13-19`` (shape): the session
  openings of two layout scripts.
- ``scripts/eco_changes.py:12-21`` ~ ``scripts/macro_places.py:12-21`` and
  ``scripts/hold_loss.py:12-22`` ~ ``scripts/port_reference.py:11-21`` (shape): the import of a
  shared reader and a three-line ``fail()``.
- ``scripts/gate_enables.py:12-19`` ~ ``scripts/shift_hold.py:16-23`` (shape): ``fail()`` and a
  usage check, with other messages.
- ``scripts/allowance_compare.py:39-46`` ~ ``scripts/cell_spread.py:129-136`` (shape): print lines
  of unrelated figures.
- ``scripts/reset_states.py:53-60`` ~ ``scripts/views_check.py:221-228`` (shape): the verdicts
  differ (a count of problems against one line per problem).
- ``scripts/gate_enables.py:20-25`` ~ ``scripts/port_needs.py:79-84`` (boilerplate): two different
  tables, each with one reader.
- ``tools/flow.mk:205-215`` ~ ``tools/flow.mk:229-239`` (boilerplate): the design bench loop at full
  size and at one lane. It was found after the release commit and stays to a later release.

4 Own checks on the working build
=================================

``make checks`` ran on the checkout's build at 5042c30 (42 min 21 s, including layout stages that
it rebuilt when the flow library changed under it). Every check and analysis passed but one:
``floorplan-targets.base.nbms_top`` reported 124 misses, every detector pin on a notch edge read as
an inner pin. ``flow/stages/targets.tcl`` still took the notch from the shares that the frozen
outline had replaced with ``notch_origin`` (release 1.0 closure), and the top's floorplan targets had
not run since, since CI checks the slice only and the check was no part of ``make checks``. With
77dcbac the top passes (``targets: all met``), and ``case.notch-cell`` (``u_slice_1`` moved into the
notch) fails as it must:

.. code-block:: text

   FAIL: u_slice_1 stands in the notch
   FAIL: a channel of 109.34 um is wider than 12 um

The changed checks and every check case then ran again (9 min 2 s): every check passed, and all 13
cases failed as required. The hold census reads the partitions' abstracts at every revision now;
the base, recovered and grade totals stay 12,041, 5,597 and 6,310 buffers.

The shared readers were run before and after on every input of the build: 38 runs of the sign-off
table scripts and 125 of the slack-table and DEF scripts printed the same lines. Each fails on a
missing file and on a table cut short:

.. code-block:: text

   FAIL port reference: unparsed slack line in bad/cut_slice/timing/func/SS/sta.tsv: slack max setup 0 0.049998 e_addr_q[17]$_DFF_P_/D
   FAIL hold loss: .../grt_func.txt: 3697 endpoints, the closing line counts 3698
   FAIL eco changes: .../eco110_6_final.def: 38275 components, the header counts 38276

Before, a cut row passed silently in the hold loss, shift hold, allowance, ECO change, macro place,
cell spread and hold census scripts, and ``port_reference.py`` stopped with a traceback.

Found and not changed: ``scripts/cell_spread.py``, the analysis of the crossbar's spread (plan,
section 7.4), stops on the top (``no size for nbms_slice``) and reports about 315% of the row area
in cells on the slice; it is run by hand for the crossbar only and is no part of ``make checks``.

5 Release run
=============

A clean clone of the release commit 852eba7, with an empty build folder, ran the steps below with
four layout threads. The first step built every layout and view target that ``make signoff``
needs, three at a time (``make -j3``), so that ``make signoff`` found every database up to date and
ran the sign-off configurations one at a time. ``make release`` started once the fifteen
configurations of ``make signoff`` had ended, beside its own checks for their last 23 minutes, so
that the run would end inside the working session; no sign-off run overlapped another, and the own
checks write only under ``build/checks`` and the hold diagnosis's scratch folders. ``make views``
ran after both.

A first start of the run built the layouts (4 min 29 s) and ran ``make signoff
SIGNOFF_FLAGS=--record`` (130 min 52 s, every own check passing, the fifteen verdicts of R23). Its
``make release`` had given the first seven verdicts, each R23's, when the machine was shut down 39
minutes in, which ended the run and took its build folder. The run below started again with an
empty build folder; its figures are its own, but for the comparison of the ECO change lists with
R23's noted below.

====================================================  =============  ====================================
Step                                                  Time           Result
====================================================  =============  ====================================
``make -j3`` of every layout and view target that     5 min 16 s     five revisions built from synthesis
``make signoff`` needs                                               to GDS and views
``make signoff SIGNOFF_FLAGS=--record``               203 min 16 s   fifteen configurations (about 137
                                                                     min) and the own checks and
                                                                     analyses of every revision (about
                                                                     66 min), all passing
``make release``                                      168 min 53 s   ten SIGNOFF PASS, five FAIL at
                                                                     their pending rows
``make views``                                        1 min 42 s     165 files in 15 sets, check
                                                                     passed
====================================================  =============  ====================================

Every routed DEF and GDS of the clone equals the table of section 2. The six ECO change lists were
compared with R23's byte for byte in the first start and were equal. R23's build went with the
machine, so this run's lists are compared through the ECO change check, whose figures are R23's
(0 instances at every level of ``eco`` and at the 1.10 GHz top, 2.86% of the slice's and 0.60% of
the crossbar's at 1.10 GHz), and their hashes are recorded here for later runs (SHA-256, first 16
hex digits):

==============================  ==================  ======
ECO change list                 SHA-256             Lines
==============================  ==================  ======
``eco`` each level              e3b0c44298fc1c14    0
``eco110`` ``nbms_slice``       62a5d502ed6e0742    256
``eco110`` ``nbms_xbar``        c47b191e3b9c1c1c    143
``eco110`` ``nbms_top``         e3b0c44298fc1c14    0
==============================  ==================  ======

``make signoff`` rebuilt no layout stage; the only layout runs were the hold diagnosis's scratch
runs, which ``make checks`` makes. Its ``--record`` left ``runs/signoff.csv`` unchanged. The
sign-off configurations took about 137 minutes here against about 95 in the first start, on the
same files and thread count; the cause was not looked into.

The fifteen verdict lines of ``make signoff`` are R23's, line for line (compared with ``diff``):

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

The four frozen ``tool:`` rows were tried again with signoff 1.6d and still stop with
``frozen.start is the final layout itself``; ``make eco-changes`` counts 0 instances changed at
each of those levels.

``make checks`` ran 57 checks with a verdict, every one passing, and the analyses. Some lines:

.. code-block:: text

   PASS flat timing: 6_final, 4 sessions, worst setup 62.7 ps (func slow), worst hold 3.2 ps (shift fast)
   PASS flat timing: eco/6_final, 4 sessions, worst setup 40.7 ps (func slow), worst hold 3.2 ps (shift fast)
   PASS flat timing: eco110/6_final, 4 sessions, worst setup 24.1 ps (func slow), worst hold 3.9 ps (shift fast)
   PASS flat timing: recovered/6_final, 4 sessions, worst setup 53.2 ps (func slow), worst hold 8.0 ps (func fast)
   PASS flat timing: grade110/6_final, 4 sessions, worst setup 63.0 ps (func slow), worst hold 8.1 ps (func fast)
   PASS eco changes: nbms_slice: 256 of 8954 instances changed (2.86%), 0 added, 0 removed, 251 resized, 5 moved; limit 3.0%
   PASS eco changes: nbms_xbar: 143 of 23856 instances changed (0.60%), 7 added, 0 removed, 136 resized, 0 moved; limit 3.0%
   PASS sram power: 6 SRAMs, least counted 3.095 mW against 3.0, shortfall to cover fakeram_256x128 0.000 mW, fakeram_256x64 0.000 mW
   grade110: least flat slack 20.0 ps over 2665 endpoints, least own slack 11.2 ps
   reset hold: shift fast 32.5 ps into the synchronizer, 32.5 ps at worst (u_core_rst_sync.stage1_q$_DFF_P_/D)
   gates: build/nbms_xbar/grade110/4_cts.odb: worst enable setup 46.0 ps at u_queue.g_entry[2].u_gate.u_icg_13, best 61.5 ps
   nbms_top core_clk: layout, extracted u_conv.g_d_pair[0].addr_q[0]$_DFF_P_/CLK at 425.9 ps (+0.1)

The floorplan targets passed at every level of the base and the grade, the top's included
(``targets: all met``). The hold census gave 12,041 buffers for the base, 5,597 for the recovered
layout and 6,310 for the grade, as before.

``make release`` gave fifteen verdicts, each R23's line for line (compared with ``diff``), and
failed, as it must while ``signoff/pending`` has rows:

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

``make views`` wrote the views of the five revisions and checked them:

.. code-block:: text

   SDC func  core_clk 909.09 ps, fabric_clk 4000.00 ps; sources /opt/signoff/sdc.tcl
   SDC shift core_clk 10000.00 ps, fabric_clk 10000.00 ps; sources /opt/signoff/sdc.tcl
   PASS views: 15 sets of views, 165 files

6 Not run
=========

- CI ran on a fresh clone of 852eba7 with an empty HOME, beside ``make release`` (9 min 50 s,
  passed); it was not run on the commit that records this run, which changes only the records, the
  README's status lines and the release notes.
- The check cases (``make check-cases``) ran on the working build (section 4), not in the release
  clone.
- The hold diagnosis's scratch files were not compared with R19's (section 1).
- ``scripts/cell_spread.py`` was not run (section 4).
- The first start's signoff and release logs went with its build folder; only the figures written
  into this record while it ran remain (section 5).
