..
   ----------------------------------------------------------------------
   README.rst
   The timing ECOs and how make runs them
   ----------------------------------------------------------------------

=========================
Timing ECOs
=========================

--------
1 Design
--------

Sylph-NBMS has two faster revisions of its routed 1.02 GHz databases, both made by timing ECO on
the frozen ``nbms_slice``, ``nbms_xbar`` and ``nbms_top``: ``eco`` at 1.06 GHz and ``eco110`` at
1.10 GHz. The RTL, the testbenches and the scripts of the frozen design stay as they are, so that
make rebuilds the 1.02 GHz databases unchanged, and each ECO is a scripted stage on those
databases. Neither needs an RTL or test change, so this folder holds no patch. The 1.10 GHz grade
(``grade110``, plan section 12.4) is not an ECO: it is a new layout of the same frozen netlist from
the base floorplan on, with constraints of its own, and ``eco110`` stays the 1.10 GHz ECO revision of
record.

The functional constraints of every level read the Tcl variable ``revision``, which is ``base``
when unset. The numbers that differ between the revisions are listed below. The fabric clock
(4 ns), the shift mode (10 ns) and the partitions' port budgets, which are fixed in ps, are the same
in all three.

==============================  ===============  ===========  ===========  ===========
Constraint                      Level            base         eco          eco110
==============================  ===============  ===========  ===========  ===========
``core_clk`` period             every level      980.39 ps    943.40 ps    909.09 ps
Decoder port budget             ``nbms_top``     440 ps       425 ps       409 ps
Detector port budget            ``nbms_top``     345 ps       330 ps       318 ps
==============================  ===============  ===========  ===========  ===========

-----------
2 The stage
-----------

``flow/stages/eco.tcl`` reads ``build/LEVEL/6_final.odb`` with the final stage's parasitics at
the slow and fast corners, and the constraints with ``revision`` set to the revision that make
passes. The top reads its partitions by the abstract and timing views of their databases of the
same revision. The stage then runs the steps below and writes ``build/LEVEL/REVISION/6_final`` as
database, DEF, netlist, SPEF and timing report, with the list of changed instances in
``6_final.changes``.

1. The fillers are removed, and the clock tree's cells and nets are held from repair.
2. The level's own edits run (section 4).
3. Setup is repaired by sizing, Vt swaps and buffers, without pin swaps, cloning or buffer
   removal. Hold is repaired after it, at a level whose hold misses its margin.
4. The changed instances are counted against 3% of the level's instances without taps and
   fillers, and more fail the stage.
5. Every cell whose master, place and orientation are those of the start is locked while the
   placement is legalized, so that only new, resized and moved cells move.
6. The wires of every net on a pin of a changed cell are removed, the incremental global route
   gives those nets new guides, and the router wires them.
7. The fillers are placed again, the stage's placement, supply, tap and constraint checks run,
   and the result is extracted and timed at both corners.

The stage fails on setup between registers or on hold. Port paths are timed against a reference
register that the constraints pick when they are read, before the parasitics are loaded, and
sign-off picks another on the extracted tree, 51 ps later in the slice (R13). The stage prints the
port paths' figure and leaves their verdict to sign-off.

Each level's margins stand in ``flow/LEVEL/eco.tcl``. They are the same at every level and in both
revisions.

==============  ==========  =====================================================
Margin          Value       Reason
==============  ==========  =====================================================
Setup           10 ps       kept in hand at the new period
Hold            6 ps        flat timing has read hold 4 to 6 ps worse than a
                            partition alone, as in the base layout
==============  ==========  =====================================================

The hold repair also pads endpoints that meet the margin narrowly, and buffers on the
crossbar's decoder inputs lengthen the top's paths into them. The stage therefore repairs hold
only at a level that misses the margin.

------------------------
3 The 1.06 GHz revision
------------------------

Every level met 943.40 ps as routed, so the ECO changed no instance at any level, and the layouts
of the revision are those of the base (R09 to R12). The top of release 2.3, laid out again from its
changed RTL, also meets both ECO periods as routed, so its ECOs change no instance either (R25).

------------------------
4 The 1.10 GHz revision
------------------------

The frozen databases missed 909.09 ps only at partition port budgets: the slice by 1.4 ps at one
lane input, the crossbar by 14.3 ps at 24 decoder-input paths into its batch queue (R13). Four
rounds were run on the crossbar and one on each other level (R14). The release takes the rounds
below; the top's figures are those of its release 2.3 layout (R25).

============  =====  ===========================================  =============  ============  =========
Level         Round  Moves                                        Changed        Setup (ps)    Hold (ps)
============  =====  ===========================================  =============  ============  =========
nbms_slice    1      sizes and Vt swaps                           256 (2.86%)    +7.5          +7.3
nbms_xbar     3      7 buffers that carry side loads off the      143 (0.60%)    -2.5          +5.5
                     queue gate enables, sizes and Vt swaps
nbms_top      1      none, the top met 909.09 ps as routed        0              +28.0         +7.0
============  =====  ===========================================  =============  ============  =========

Three paths of the crossbar still miss. Each runs from ``dec_wr_valid[1]`` through seven cells to
the enable of a batch queue clock gate. The gates hang at the root of the tree, 176 ps ahead of the
port reference, and every cell of the path is already SLVT at its best size, so no move that the
ECO rules allow closes them. They stand in ``signoff/pending``.

The crossbar's own edits, in ``flow/nbms_xbar/eco.tcl``, run in the 1.10 GHz revision only. From
round 3 on, every load with more than 20 ps of setup slack on a net of these enable paths is moved
behind a buffer of its own. ``make eco110-round ROUND=N`` rebuilds round N of the crossbar in
``build/nbms_xbar/eco110-roundN`` for its record and times it with sign-off's slack check. Rounds
2 and 4 take their repair options from ``tools/eco_rounds.tcl``.

------------
5 Make
------------

The ECO targets are listed below. The partitions come before the top, whose ECO waits for their
views.

=====================================  ========================================================
Command                                Result
=====================================  ========================================================
``make nbms_slice.eco``                ``build/nbms_slice/eco/6_final`` (database, DEF, netlist,
                                       SPEF, GDS, picture) and ``design.json`` at 0.9434 ns
``make nbms_slice.eco110``             the same in ``build/nbms_slice/eco110``, at 0.90909 ns
``make nbms_slice.eco-views``          the level's 1.06 GHz abstract and slow, typical and fast
                                       views (``eco110-views`` for 1.10 GHz)
``make eco``, ``make eco110``          every level of the 1.06 GHz or the 1.10 GHz revision
``make eco-changes``                   the change count of every level and revision against 3.0%
``make macro-places``                  every macro of every revision after the base at its base
                                       place
``make flat-timing.eco``               flat timing of the 1.06 GHz ECO netlists
                                       (``flat-timing.eco110`` for 1.10 GHz)
``make eco110-round ROUND=N``          round N of the crossbar's 1.10 GHz ECO, timed by sign-off
``make signoff``                       also builds every ECO, runs ``signoff/LEVEL_eco.toml`` and
                                       ``signoff/LEVEL_eco110.toml``, and runs the change counts,
                                       macro places and flat timing with the own checks
=====================================  ========================================================

The ECO stages are stamped by content as the layout stages are, so a change of the base
database, the constraints or the ECO scripts reruns the ECO.

------------
6 Sign-off
------------

Each level and revision has its own configuration, ``signoff/LEVEL_eco.toml`` and
``signoff/LEVEL_eco110.toml``. It includes the level's limits, runs the functional mode with
its ``revision`` and reads its ECO's DEF, GDS and a design description whose core clock is the
revision's period, which make writes to ``build/LEVEL/REVISION/design.json`` from
``designs/LEVEL.json``. Its goals are the revision's period at most and setup and hold slack of at
least 0.

The ``[frozen]`` table compares the ECO with the base DEF, because sign-off cannot read the layout
tool's database, and keeps what the ECO rules freeze: ports, pins, pin order, outline, logic
(sizes and buffers may differ) and the clock tree. The rules let a round move cells, so
``placement`` is not kept, and the macros' places are held by ``make macro-places`` instead, which
was seen to fail on a copy of the slice's DEF with one SRAM moved by a site. Both revisions use the
same keep list.

The top's configurations read their partitions by the views and GDS of the same revision, with that
revision's decoder and detector budgets, and include the same generated bump table,
``signoff/nbms_top.bumps.toml``, as the base configuration.
