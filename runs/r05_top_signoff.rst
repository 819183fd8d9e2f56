..
   ----------------------------------------------------------------------
   r05_top_signoff.rst
   Top level routed on the partitions' views, sign-off runs
   ----------------------------------------------------------------------

=========================================
R05 Top level, routed, and its sign-off
=========================================

1 Run
=====

``make nbms_top.final`` with the flow of commit b5621ce on the routed partitions' views of R03
and R04, then whole ``signoff run signoff/nbms_top.toml`` runs and one run with ``--only
power,ir``.

2 Layout
========

The top's tree reaches its own registers at 408 ps (slow) and the partitions' clock pins at
165 to 201 ps, so that with the partitions' own insertion delay every level's registers are
clocked within about 10 ps of each other. Global routing added 3,345 repeaters on 858 long
wires of the spine, and the final netlist holds 1,716 hold buffers.

=============================  ===========  ===========  ===========  =========
Stage                          Setup WNS    Hold WNS     Overflow     Cells
=============================  ===========  ===========  ===========  =========
placement                      +67.5 ps     n/a          n/a          6,464
clock tree, after repair       +65.6 ps     +6.4 ps      none         6,667
global route                   +47.2 ps     +9.6 ps      0            11,144
final (flow's extraction)      +74.2 ps     +4.0 ps      0            11,144
=============================  ===========  ===========  ===========  =========

The router's checker found 284 markers in the first floorplan before any signal was routed:
detector pins shorted to the notch obstruction, three south-edge pins on M5 straps, M8 and M9
mesh pairs 0.4 um apart where the LEF asks 1.0 um, and end-of-line markers beside the south
slices' pin edge. The notch obstruction now stands 0.1 um inside the notch, the grid keeps clear
of the M5 pins and the partitions, and the mesh spacing is 1.0 um. The route then closes with no
marker. ``removal/shift`` failed by 46 ps from ``core_rst_n`` to the reset synchronizer, whose
hold the functional constraints cut; three buffers ahead of the synchronizer cover it.

.. image:: img/nbms_top.png
   :width: 70%

3 Sign-off
==========

The first whole run failed structure (unlisted constant and unread bus bits), crossings (no
entry for the command handshake, the status synchronizers and the core reset) and sdc (no budget
for the functional scan outputs). Each is now listed with its reason in the configuration. The
second whole run (its figures are in runs/signoff.csv) passed every check but ir, drc and levels. Setup slack was +83.1 ps and hold +2.3 ps at
sign-off's extraction, and the six workload figures met their goals.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 100 s
   PASS  crossings    7 of 7 items passed, 120 s
   FAIL  ir           0 of 2 items passed, 557 s
   FAIL  drc          3 of 7 items passed, 1463 s
           fail rule/V6.S.1-2-3: 14804 of 'Min. spacing between V6 : 45nm' at (137.67, 98.52) in nbms_top and 14801 more
           fail rule/M6.W.2: 210 of 'Max. vertical width of M6 : 640nm' at (137.70, 98.52) in nbms_top and 207 more
           fail rule/M7.W.2: 27 of 'Max. horizontal width of M7 : 640nm' at (8.34, 80.38) in nbms_top and 24 more
           fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (70.23, 112.31) in nbms_top and 5 more
   FAIL  levels       1 of 2 items passed, 0 s
           fail nbms_slice: no run of its own has judged this GDS
           fail drop/VDD: 4.6291 % (at most 2), 32.4 mV at u_xbar (43.416, 47.976)
           fail drop/VSS: 6.7016 % (at most 2), 46.9 mV at u_xbar (43.416, 47.592)
           note: static, with ideal supplies: VDD over its 15 pin shapes on M8; VSS over its 15 pin shapes on M8

The drop was measured with the grid fed over its 15 block pins on M8, whereas the plan feeds the
mesh from a flip-chip bump array. ``scripts/bump_sources.py`` now writes that array into the
configuration from the routed DEF: a bump for each rail every 43.2 um, as three points over a
14 um pad on the M9 straps (83 points for VDD, 86 for VSS). A run with ``--only power,ir`` then
gave 0.94% (VDD) and 0.96% (VSS), worst at the crossbar, which has M9 but no M8 straps over it.

Both runs counted the slices by their Liberty views only, because the slice's GDS had been
streamed again after its sign-off run, so the top did not take the slice run's 21.3 mW for each
copy. After a new slice run on that GDS (SIGNOFF PASS, same figures as R03), a run with ``--only
power,ir,levels`` counted every slice and passed levels, and the drop rose well over the limit.

.. code-block:: text

   PASS  power        4 of 4 items passed, 138 s
           note: each nbms_slice counts with the 21.29 mW of its own run
           note: each nbms_xbar counts with the 6.143 mW of its own run
   OPEN  ir           0 of 2 items passed, 299 s
           fail drop/VDD: 8.687 % (at most 2), 60.8 mV at u_slice_1 (148.584, 149.232)
           fail drop/VSS: 8.387 % (at most 2), 58.7 mV at u_slice_1 (148.392, 149.226)
   PASS  levels       2 of 2 items passed, 0 s
   figures: power_mw=94.285

The four slices draw 85 mW of the 94 mW, and their current climbs from the slices' 17 M5 straps
a rail to the M8 mesh through via stacks only where the two cross. The worst point is in
``u_slice_1``, the slice furthest from the west and south bumps' neighbours at the notch. The
next layout needs a denser path from the mesh into the slices (M6 and M7 straps of the top over
the slices, where the plan lets top wires run, and more straps in the slice); none was run.

4 Second layout
===============

The grid was then rebuilt with the commit that follows this record: via stacks from the mesh
onto the partitions keep their M6 and M7 metal at the least width and their V6 cuts 78 nm apart
(114 nm where they pass V8), the slice's SRAM grid vias take one column of cuts, and each stage
of the reset synchronizer gets its own delay chain. The slice signed off again on it (SIGNOFF
PASS, setup +56.3 ps, hold +7.7 ps, drop 0.36%). The top's whole run then gave the lines below.

.. code-block:: text

   FAIL  drc   rule/V7.M7.EN.1: 52 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
               at (143.10, 97.74) in nbms_top, (137.70, 97.74) in nbms_top, ...
   OPEN  ir    drop/VDD: 8.7061 % (at most 2), 60.9 mV at u_slice_1 (148.584, 149.232)
   FAIL  record  setup_slack_ns 0.062912, recorded as 0.083086

The four earlier DRC rules no longer fail. The narrowed stacks lost the M7 that enclosed their
V7 cuts, and they left one cut a stack where the slices' current climbs to the mesh, so the drop
stays at 8.7%. Setup was +62.9 ps and hold +8.4 ps.

5 Not checked
=============

The DRC markers lie in the top's own power grid: its M6 to M7 via arrays are spaced below the
deck's 45 nm, and some M6 and M7 grid shapes are wider than 640 nm. The fix is a wider cut pitch
and narrower straps in the top's grid script, followed by a new top layout; neither was run.
The eight M4 markers at y = 112.31 um beside the north slices are not yet diagnosed. The 1.4 ps
of flat hold at the fast corner (R06) leaves no margin.
