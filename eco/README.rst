..
   ----------------------------------------------------------------------
   README.rst
   The 1.06 GHz timing ECO and how make runs it
   ----------------------------------------------------------------------

=========================
1.06 GHz timing ECO
=========================

--------
1 Design
--------

The 1.06 GHz revision of Sylph-NBMS is made by a timing ECO on the routed 1.02 GHz databases of
``nbms_slice``, ``nbms_xbar`` and ``nbms_top``. The RTL, the testbenches and the scripts of the
frozen design stay as they are, so that make rebuilds the 1.02 GHz databases unchanged, and the
ECO is a scripted stage on those databases. It needs no RTL or test change, so this folder holds
no patch.

The functional constraints of every level read the Tcl variable ``revision``, which is ``base``
when unset and ``eco`` for the ECO. The numbers that differ between the revisions are listed
below. The fabric clock (4 ns), the shift mode (10 ns) and the partitions' port budgets, which
are fixed in ps, are the same in both.

==============================  ===============  ===========  ===========
Constraint                      Level            base         eco
==============================  ===============  ===========  ===========
``core_clk`` period             every level      980.39 ps    943.40 ps
Decoder port budget             ``nbms_top``     440 ps       425 ps
Detector port budget            ``nbms_top``     345 ps       330 ps
==============================  ===============  ===========  ===========

-----------
2 The stage
-----------

``flow/stages/eco.tcl`` reads ``build/LEVEL/6_final.odb`` with the final stage's parasitics at
the slow and fast corners, and the constraints with ``revision`` set to ``eco``. The top reads
its partitions by the abstract and timing views of their ECO databases. The stage then runs the
steps below and writes ``build/LEVEL/eco/6_final`` as database, DEF, netlist, SPEF and timing
report, with the list of changed instances in ``6_final.changes``.

1. The fillers are removed, and the clock tree's cells and nets are held from repair.
2. Setup is repaired by sizing, Vt swaps and buffers, without pin swaps, cloning or buffer
   removal. Hold is repaired after it, at a level whose hold misses its margin.
3. The changed instances are counted against 3% of the level's instances without taps and
   fillers, and more fail the stage.
4. Every unchanged cell is locked while the placement is legalized, so that only new and
   resized cells move.
5. The wires of every net on a pin of a changed cell are removed, the incremental global route
   gives those nets new guides, and the router wires them.
6. The fillers are placed again, the stage's placement, supply, tap and constraint checks run,
   and the result is extracted and timed at both corners.

Each level's margins stand in ``flow/LEVEL/eco.tcl``. They are the same at every level.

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

------------
3 Make
------------

The ECO targets are listed below. The partitions come before the top, whose ECO waits for their
views.

===============================  ==============================================================
Command                          Result
===============================  ==============================================================
``make nbms_slice.eco``          ``build/nbms_slice/eco/6_final`` (database, DEF, netlist,
                                 SPEF, GDS, picture) and ``design.json`` at 0.9434 ns
``make nbms_slice.eco-views``    the level's ECO abstract and slow, typical and fast views
``make eco``                     the ECO of every level
``make eco-changes``             the change count of every level against 3.0%
``make eco-flat-timing``         flat timing of the ECO netlists at the ECO revision
``make signoff``                 also builds every ECO, runs ``signoff/LEVEL_eco.toml``, and
                                 runs the change count and flat timing of the ECO with the
                                 own checks
===============================  ==============================================================

The ECO stages are stamped by content as the layout stages are, so a change of the base
database, the constraints or the ECO scripts reruns the ECO.

------------
4 Sign-off
------------

Each level has its own configuration, ``signoff/LEVEL_eco.toml``. It includes the level's
locked limits, runs the functional mode with ``revision = "eco"`` and reads the ECO's DEF, GDS
and a design description whose core clock is 0.9434 ns, which make writes to
``build/LEVEL/eco/design.json`` from ``designs/LEVEL.json``. Its ``[frozen]`` table compares the
ECO with the base DEF, because sign-off cannot read the layout tool's database. Ports, pins, pin
order, outline, logic, clock tree and placement are kept. Its goals are listed below.

==================  ==========
Figure              Bound
==================  ==========
``period_ns``       0.9434 at most
``setup_slack_ns``  0 at least
``hold_slack_ns``   0 at least
==================  ==========

The top's configuration reads its partitions by their ECO views and GDS, with the ECO
revision's decoder and detector budgets, and it includes the same generated bump table,
``signoff/nbms_top.bumps.toml``, as the base configuration.
