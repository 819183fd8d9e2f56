..
   ----------------------------------------------------------------------
   handoff.rst
   Hand-off views of every revision
   ----------------------------------------------------------------------

=============================
Sylph-NBMS hand-off views
=============================

--------
1 Design
--------

Sylph-NBMS is the nonbinary LDPC message store of a disk read-channel SoC, built on ASAP7 as three
sign-off levels. The top ``nbms_top`` holds four hardened bank slices (``nbms_slice``, six SRAMs
each), the hardened permutation crossbar (``nbms_xbar``), and its own detector converter, sweep
sequencer and AHB-Lite register block. The base revision is closed at 1.02 GHz. The revisions
``eco`` at 1.06 GHz and ``eco110`` at 1.10 GHz are scripted timing ECOs on the routed databases of
the base revision, with the same RTL, outline and pins. The ``recovered`` revision is a second
1.02 GHz layout of the same netlist, built from the base placement with its own clock trees, scan
order and hold repair (plan section 12.3). The ``grade110`` revision is a layout of the same
frozen RTL and netlist at 1.10 GHz for a later tapeout, placed, clocked and routed at 909.09 ps from
the base floorplan with its own partition budgets (plan sections 11.5 and 12.4). It is not an ECO:
``eco110`` stays the 1.10 GHz ECO revision of record. Every level of the five revisions is handed
off as the views below.

-------
2 Views
-------

2.1 Folders
===========

``make views`` writes one folder for each revision and level. The table below gives each folder,
the results it is copied from and the ``core_clk`` period of its functional mode.

=========  ==============  ====================================  ==============================  =========
Revision   Level           Folder                                Copied from                     core_clk
=========  ==============  ====================================  ==============================  =========
base       ``nbms_slice``  ``build/views/base/nbms_slice``       ``build/nbms_slice``            980.39 ps
base       ``nbms_xbar``   ``build/views/base/nbms_xbar``        ``build/nbms_xbar``             980.39 ps
base       ``nbms_top``    ``build/views/base/nbms_top``         ``build/nbms_top``              980.39 ps
eco        ``nbms_slice``  ``build/views/eco/nbms_slice``        ``build/nbms_slice/eco``        943.40 ps
eco        ``nbms_xbar``   ``build/views/eco/nbms_xbar``         ``build/nbms_xbar/eco``         943.40 ps
eco        ``nbms_top``    ``build/views/eco/nbms_top``          ``build/nbms_top/eco``          943.40 ps
eco110     ``nbms_slice``  ``build/views/eco110/nbms_slice``     ``build/nbms_slice/eco110``     909.09 ps
eco110     ``nbms_xbar``   ``build/views/eco110/nbms_xbar``      ``build/nbms_xbar/eco110``      909.09 ps
eco110     ``nbms_top``    ``build/views/eco110/nbms_top``       ``build/nbms_top/eco110``       909.09 ps
recovered  ``nbms_slice``  ``build/views/recovered/nbms_slice``  ``build/nbms_slice/recovered``  980.39 ps
recovered  ``nbms_xbar``   ``build/views/recovered/nbms_xbar``   ``build/nbms_xbar/recovered``   980.39 ps
recovered  ``nbms_top``    ``build/views/recovered/nbms_top``    ``build/nbms_top/recovered``    980.39 ps
grade110   ``nbms_slice``  ``build/views/grade110/nbms_slice``   ``build/nbms_slice/grade110``   909.09 ps
grade110   ``nbms_xbar``   ``build/views/grade110/nbms_xbar``    ``build/nbms_xbar/grade110``    909.09 ps
grade110   ``nbms_top``    ``build/views/grade110/nbms_top``     ``build/nbms_top/grade110``     909.09 ps
=========  ==============  ====================================  ==============================  =========

2.2 Files
=========

Every folder holds the eleven files below, named by its level (``LEVEL``). The sizes are those of
the run in section 4.

========================  =======================================  ===============  =============================
File                      Content                                  Corner or mode   Size (slice, crossbar, top)
========================  =======================================  ===============  =============================
``LEVEL.gds``             layout, with the partitions merged into  none             15.0, 36.8, 101.2 MB
                          the top and the SRAMs as black boxes
``LEVEL.lef``             abstract with pins, obstructions and     none             44 kB, 236 kB, 275 kB
                          supply pins
``LEVEL.v``               final netlist with scan, without taps    none             1.1, 2.8, 1.2 MB
                          and fillers
``LEVEL_slow.lib``        timing model                             slow (SS)        0.7, 4.0, 3.1 MB
``LEVEL_typical.lib``     timing model                             typical (TT)     0.7, 3.9, 3.1 MB
``LEVEL_fast.lib``        timing model                             fast (FF)        0.7, 4.1, 3.1 MB
``LEVEL_slow.spef``       extracted parasitics                     slow (SS)        14.6, 24.4, 21.7 MB
``LEVEL_typical.spef``    the same extraction                      typical (TT)     the same
``LEVEL_fast.spef``       the same extraction                      fast (FF)        the same
``LEVEL.func.sdc``        constraints of the revision              func             5 kB, 5 kB, 7 kB
``LEVEL.shift.sdc``       constraints of the revision              shift            4 kB, 4 kB, 6 kB
========================  =======================================  ===============  =============================

``build/views/manifest.tsv`` gives the size and SHA-256 sum of every file, and
``build/views/check.txt`` the result of the check in section 2.6.

2.3 Liberty
===========

Each timing model is written from the routed database with one corner's cell libraries loaded in a
session of its own, because with several corners loaded every model takes the slow corner's clock
to output. Clocks are propagated, so each clock-to-output arc holds the level's own clock tree.
The model reads the functional constraints of its revision without ``set_driving_cell``, so its
arcs leave out the driver of the clock port, and without ``set_case_analysis``, so the scan arcs
stay in it for the shift mode. The top's models read the partitions by their models of the same
corner and revision. The nominal conditions of each corner are those of the kit's libraries, as
listed below.

==========  ==============  ===========  =============
Corner      Kit libraries   Voltage      Temperature
==========  ==============  ===========  =============
slow        SS              0.63 V       100 C
typical     TT              0.70 V       25 C
fast        FF              0.77 V       0 C
==========  ==============  ===========  =============

2.4 SPEF
========

The three SPEF files of a level are one and the same extraction, byte for byte. The ASAP7 kit has
one set of extraction rules with a single density model, and no rules for a slow or fast RC corner,
so the flow can write only that extraction. It is made once in the final stage, after the database
and DEF are written, and the ECO stage extracts its own database in the same way. The three files
carry the corner names only so that a flow which reads one SPEF for each corner finds them. The
differences between the corners of a view therefore come from the cell libraries alone, and wire
resistance and capacitance do not vary with the corner. Sign-off extracts its SS, TT and FF
parasitics with the same single set of rules.

2.5 SDC
=======

Each SDC is the project's constraint file of its level and mode, opened with a comment and
``set ::revision base``, ``eco`` or ``eco110``, so that it selects the numbers of its revision as
sign-off does. The numbers that differ between the revisions are listed in the timing ECO
document, section 1. The shift mode does not depend on the revision. The recovered revision's
files open with ``set ::revision base``, and its crossbar's functional SDC is the recovered
layout's own, whose decoder inputs keep a minimum input delay of -14 ps in place of -20 ps (plan
section 5.2). The ``grade110`` revision's functional SDC files are its own
(``constraints/grade110``): the core clock at 909.09 ps, partition budgets of 500.0 ps before an
input and 681.8 ps after an output, 468.1 ps at the crossbar's decoder pins and the top's budgets of
the 1.10 GHz revision. They name no revision, so the ``set ::revision grade110`` line that opens
them selects nothing.

The SDC sources no project file. It sources ``/opt/signoff/sdc.tcl`` by its absolute path for
``at_mean_arrival``, by which the port budgets count from the registers' mean clock arrival. The
SDC must be read after the netlist, the Liberty and the SPEF, with the Tcl variable
``::clock_tree_built`` set to 1, so that the clocks are propagated before the budgets are placed.
Where that file is missing, ``at_mean_arrival CLOCK`` must be defined to return ``-clock CLOCK
-reference_pin PIN`` for a register near the mean arrival, and the ``source`` line removed. The
comment at the head of each file says the same.

2.6 Check
=========

``make views`` ends with ``scripts/views_check.py``, which fails on any of the following.

* A file of section 2.2 is missing or empty.
* The LEF has no macro of the level, the netlist no module of it, or the GDS no header record.
* A Liberty file is not the library ``LEVEL_CORNER``, or its nominal process, voltage and
  temperature differ from the kit's library of its corner.
* An output pin's clock-to-output arc of ``core_clk`` is not slower at the slow corner than at the
  fast one, by the mean of its rise table.
* The functional SDC, run in a plain Tcl interpreter, does not create ``core_clk`` at the period of
  its revision, or an SDC sources a file by a relative path.

The check also prints whether the three SPEF files of a level are the same extraction. It was
seen to fail on a copy of the views with two corners' Liberty files swapped, a wrong revision line
in an SDC, an empty LEF and an SDC that sources a file by a relative path.

---------------------------
3 Revisions and the ECOs
---------------------------

The ECO revisions are made by ``flow/stages/eco.tcl``, with each level's margins and edits in
``flow/LEVEL/eco.tcl`` and the stage's make rule in ``tools/eco.mk``. The stage reads the routed
base database and its SPEF, sets ``revision`` before the constraints, repairs setup and then hold,
and may change at most 3% of a level's instances. Only changed cells are legalized and rewired. The
timing ECO document, section 2, describes the steps.

Every level met 943.40 ps as routed, so the 1.06 GHz ECO changed no instance at any level. Its
GDS, LEF, netlist and SPEF are therefore byte-identical to the base revision's, and so is every
Liberty file but the crossbar's slow one, whose minimum period differs in the last digits. The
1.10 GHz ECO changed 256 instances of the slice (2.86%) and 143 of the crossbar (0.60%), and none
of the top, whose layout is the base layout read with the partitions' 1.10 GHz views (R14). The
revisions differ in their functional SDCs, which give the period and the top's port budgets.

Each level's ECOs are signed off by their own configurations, as listed below.

====================================  ===========================================================
Configuration                         Reads
====================================  ===========================================================
``signoff/LEVEL_eco.toml``            the level's 1.06 GHz DEF and GDS, mode func with
                                      ``revision = "eco"``, and at the top the 425 ps decoder and
                                      330 ps detector budgets and the partitions' 1.06 GHz views
``signoff/LEVEL_eco110.toml``         the level's 1.10 GHz DEF and GDS, mode func with
                                      ``revision = "eco110"``, and at the top the 409 ps decoder
                                      and 318 ps detector budgets and the partitions' 1.10 GHz
                                      views
====================================  ===========================================================

Each configuration includes its level's limits, reads a design description whose core clock
is the revision's period (``build/LEVEL/REVISION/design.json``), and compares the ECO with the base
DEF in its ``[frozen]`` table. Its goals are a period of at most the revision's and setup and hold
slack of at least 0.

The recovered and ``grade110`` revisions are not ECOs. They are laid out by the stage scripts of
the base layout (``flow/stages``), and ``tools/layout.mk`` makes the rules of every revision from
the table of revisions in the ``Makefile``, whose row gives the revision's start, constraints folder
and period. The recovered revision takes a copy of the base revision's placed database and chains
and builds its own clock tree, chain order, hold repair by class, routing and fill. The grade takes
a copy of the base floorplan of each level and builds its own placement and every stage after it.
Each revision keeps its databases in ``build/LEVEL/REVISION``, and its top reads the partitions'
views of the same revision.

The clock tree and global route stages read a revision's settings for a level from
``flow/LEVEL/REVISION.tcl`` after the level's ``flow/LEVEL/setup.tcl``. Both revisions set there the
hold repair by class with their margins (``flow/lib/hold.tcl``) and the chain order after the tree
(``flow/lib/chains.tcl``). The base revision has no such file and keeps the defaults of
``flow/lib/revision.tcl``.

The recovered revision's configurations ``signoff/LEVEL_recovered.toml`` read its DEF and GDS at
980.39 ps with the base revision's limits and goals, and the crossbar's read its own functional
SDC. The grade's configurations ``signoff/LEVEL_grade110.toml`` read its DEF and GDS with the design
description at 909.09 ps, its own functional SDC and budgets, and no ``[frozen]`` table.

----------------------------
4 Rebuilding and run times
----------------------------

The five revisions are rebuilt from a clean checkout by make, and each target first builds what
it needs, from synthesis on. As the table of revisions gives, the ECO revisions start from the base
revision's routed databases, the recovered revision from its placed ones and the ``grade110``
revision from its floorplans, so they cannot be built alone. The targets are listed below.

==============================  ==========  ====================================================
Command                         Revision    Result
==============================  ==========  ====================================================
``make final``                  base        every level's routed database, GDS and picture
``make LEVEL.views``            base        the level's LEF and slow, typical and fast Liberty
``make eco``                    eco         every level's ECO database, GDS and picture
``make eco110``                 eco110      the same for the 1.10 GHz revision
``make LEVEL.eco-views``        eco         the level's LEF and slow, typical and fast Liberty
``make LEVEL.eco110-views``     eco110      the same for the 1.10 GHz revision
``make views``                  all five    every target above that is out of date, then the
                                            views of section 2 and their check
``make recovered``              recovered   every level's recovered database, GDS and picture
``make LEVEL.recovered-views``  recovered   the level's LEF and slow, typical and fast Liberty
``make grade110``               grade110    every level's database, GDS and picture of the grade
``make LEVEL.grade110-views``   grade110    the level's LEF and slow, typical and fast Liberty
``make signoff``                all five    sign-off of every base, ECO, recovered and grade
                                            configuration and the project's own checks
``make release``                all five    every configuration at the release bars, revision
                                            by revision
==============================  ==========  ====================================================

A stage reruns only when the content of its inputs changes. The GDS merge reruns when a DEF or
the merge script is newer than its GDS, which is the case in every fresh checkout.

The times below were measured on the build machine with four layout threads.

========================================================================  ===============
Run                                                                       Time
========================================================================  ===============
``make views`` on the routed databases of both revisions, with every GDS  1 min 26 s
merge, LEF and Liberty file written again (24 layout sessions, 6 GDS
merges, 66 files)
``make views`` on the same databases, whose levels' layout settings had   1 min 52 s
changed since the ECO databases were made, so the ECO stage of every
level ran again
``make views`` with every view up to date                                 4 s
``make signoff SIGNOFF_FLAGS=--record`` from a clean clone, which builds  52 min 41 s
the base and 1.06 GHz revisions from synthesis to GDS with every view
and signs them off (release run R12)
``make views`` after it in the same clone (R12)                           15 s
``make views`` in the checkout after the 1.10 GHz layout settings had     2 min 47 s
changed, so the ECO stages and views of both ECO revisions ran again
(99 files)
``make signoff SIGNOFF_FLAGS=--record`` from a clean clone, which builds  70 min 51 s
the three revisions and signs off nine configurations (release run R16)
``make views`` after it in the same clone (R16)                           25 s
``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of release     67 min 16 s
1.2 (release run R18)
``make views`` after it in the same clone (R18)                           19 s
``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of release     99 min 16 s
2.0, which builds the four revisions and signs off twelve configurations
(release run R21)
``make views`` after it in the same clone (R21, 12 sets, 132 files)       27 s
``make signoff SIGNOFF_FLAGS=--record`` from a clone of release 2.3,      119 min 8 s
whose layouts a first start had built in 5 min 7 s, signing off fifteen
configurations (release run R25)
``make views`` after it in the same clone (R25, 15 sets, 165 files)       14 s
========================================================================  ===============

The release run of release 2.0 therefore had the views of the four revisions 100 minutes after a
clean checkout, by ``make signoff`` and then ``make views``. ``make views`` alone from a clean
checkout, without sign-off, was not timed.

----------------------------
5 What the views rest on
----------------------------

The views rest on the following models and rules.

* The SRAMs (``fakeram_256x128`` and ``fakeram_256x64``) have one typical Liberty view, which is
  read at every corner. The constraints derate the SRAM delays and checks by 10% each way. The
  SRAM timing and power in every view are therefore estimates, and so is the top's static drop.
* The kit has no layout of the SRAMs, so each GDS holds them as black boxes, and the SoC must
  place the real macros.
* One set of extraction rules serves every corner (section 2.4).

-------
6 Open
-------

The items below are open at hand-off, each for the reason given.

===============================  ==================================================================
Item                             Reason
===============================  ==================================================================
1.10 GHz crossbar setup          The crossbar's 1.10 GHz layout misses by 2.5 ps at three paths
                                 from ``dec_wr_valid[1]`` to the enables of the batch queue's clock
                                 gates, after four rounds (R14). The gates hang at the root of the
                                 frozen tree and every cell of the path is SLVT at its fastest
                                 size. Flat timing of the whole design meets 909.09 ps, so the miss
                                 is against the crossbar's frozen 500 ps decoder budget. The
                                 ``grade110`` revision, a new layout with those gates moved down
                                 their branches and the decoder pins at 468.1 ps, meets 909.09 ps
                                 at every level (R22).
ECO sign-off, ``frozen``         The three 1.06 GHz configurations and the top's 1.10 GHz one stop
                                 in their frozen check because the ECO DEF equals the base DEF,
                                 which the check will not compare with itself. The rows stand in
                                 ``signoff/pending`` as ``tool:`` rows. ``make eco-changes`` stands
                                 in and counts 0 changed instances of 8,954 (slice), 23,856
                                 (crossbar) and 11,057 (top, R25).
ECO sign-off, ``levels``         The top's ECO configurations are open in their levels check because
                                 their partitions' ECO configurations are open: the frozen rows at
                                 1.06 GHz and the crossbar's setup at 1.10 GHz.
Crossbar placement               The crossbar's cells crowd the west edge and leave 13% of its core
                                 nearly empty along the south and east edges (plan, section 7.4).
                                 The outline is frozen, so the spread stays.
DRC                              The kit has no sign-off deck, and sign-off runs the flow's deck
                                 on sampled windows of 10 um, 36 of them or a fifth, whichever is
                                 more. The top is checked on about a fifth of its die and each
                                 partition on 36 windows. The rest is not checked.
Mutant survivors                 With the design bench alone, as a release judges, one of the
                                 slice's mutants survives, two of the crossbar's and two of the
                                 top's. No input at the top's ports can tell them from the
                                 design, and the Sylph-NBMS verification summary, section 2, gives
                                 the reason for each.
===============================  ==================================================================
