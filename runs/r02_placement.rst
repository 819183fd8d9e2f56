..
   ----------------------------------------------------------------------
   r02_placement.rst
   Floorplans and first placement of every level
   ----------------------------------------------------------------------

==============================
R02 Floorplans and placement
==============================

1 Run
=====

``make pictures targets`` on commit 4d8f7e0: floorplan, scan swap, power grid, global placement
with scan stitching by location, repair with a 40 ps setup margin, and detailed placement, for the
slice, the crossbar and the top with the partitions as abstracts. Slow corner, OCV and
uncertainty in, ideal clocks.

2 Floorplans
============

The outlines were derived from R01's cell areas with 15% growth at the utilization targets. The
table gives the placed result.

==========  ==================  =================  ===========  ===========  ==============
Level       Outline (um)        Utilization        WNS (ps)     TNS (ps)     Scan chains
==========  ==================  =================  ===========  ===========  ==============
nbms_slice  92.448 x 90.720     48.5% (54% goal)   +101.1       0            4 x 492-493
nbms_xbar   72.144 x 90.720     47.1% (52% goal)   +80.1        0            4 x 1,039-1,040
nbms_top    300.672 x 196.200   7.3% of free area  +116.2       0            3 x 393-394, 1 x 93
==========  ==================  =================  ===========  ===========  ==============

The top's notch is 100.224 x 78.480 um, a third of the width and 40% of the height. Its outline
is the bounding rectangle with every layer blocked over the notch, because pins on the inner
edges of an L-shaped die are marked by the router's checker, and the detector pins must sit
there. The top's WNS covers its own logic only: 384 endpoints wait for the partitions' timing
views, which exist from R03 on.

.. image:: img/nbms_slice_place.png
   :width: 45%

.. image:: img/nbms_xbar_place.png
   :width: 35%

3 Decisions
===========

The slice stands its six SRAMs in one row along the edge away from its ports: D0, lane 0's
logic, the two E SRAMs of lane 0, those of lane 1, lane 1's logic, D1, each SRAM's pins facing
its lane. Its port edge is north in the master, so the south row of the top uses the master as
built and the north row is mirrored, which puts every port edge on the spine.

``core_rst_n`` was moved along the south edge to the foot of the gap between the crossbar and
``u_slice_2``, and ``core_clk`` to the gap between the two south slices. With the reset pin under
the notch, the paths from the reset synchronizer to the gated decoder ready and valid outputs
missed by 141 ps.

4 Early sign-off
================

``signoff run --early`` on each placed DEF passed lock, placement (taps), exceptions,
constrained and sdc for the slice and the crossbar. The top failed constrained on
``scan_out[20..23]``, which the functional SDC had cut with a false path. They now carry output
delays, and the exception is gone.
