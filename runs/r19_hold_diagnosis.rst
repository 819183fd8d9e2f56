..
   ----------------------------------------------------------------------
   r19_hold_diagnosis.rst
   Hold paths of the base layout before repair, by class
   ----------------------------------------------------------------------

====================================================
R19 Hold paths of the base layout before repair
====================================================

The routed databases of the base layout hold no path as it stood before hold repair, so
``make rec-diagnosis`` (commit 7ae40a9 and later) rebuilds each level's clock tree stage from the
base placement with setup repaired and no hold repair, and then its global route stage, in
``build/LEVEL/recovered/scratch``. The scratch tree equals the base tree: the slice's stage printed
the same setup and hold WNS as the base stage (-49.7 ps and -25.3 ps before repair). Each stage was
timed at the fast corner in each mode alone by ``scripts/hold_diagnosis.tcl``, which counts the
hold endpoints of each class under the level's repair margin (6 ps, 10 ps in the crossbar) and
under 0 ps, and writes a sample of each class term by term. The same script then repaired hold as
the base layout did, in that mode and corner alone, and ``scripts/hold_buffers.py`` counted the
buffers by cause. A third pair of sessions read every hold endpoint under 30 ps from the base
layout's global route and from its extracted final database, and ``scripts/hold_loss.py`` gave
the slack that each class lost between the two.

1 Classes after the tree
========================

The counts below are endpoints under the repair margin (under 0 ps in parentheses), functional
mode. Shift mode gives the same hop counts and smaller decoder-input counts, since the crossbar's
shift constraints give those inputs no allowance.

==========================================  ===============  ================  ============
Class                                       nbms_slice       nbms_xbar         nbms_top
==========================================  ===============  ================  ============
Scan hops                                   59 (10)          1,680 (23)        130 (1)
Decoder inputs (``dec_*``)                  n/a              2,304 (2,196)     0
Lane inputs (``lane_*``)                    106 (96)         263 (263)         n/a
Converter and sequencer inputs              58 (58)          14 (14)           n/a
Detector inputs (``det_*``)                 n/a              n/a               61 (61)
Slices' ``conv_e_rsp_vec`` into the top     n/a              n/a               34 (3)
Bus inputs (``ahb_*``)                      n/a              n/a               12 (3)
Register to register                        0                2 (0)             0
Output ports, ``dec_rsp_vec`` included      0                0                 0
==========================================  ===============  ================  ============

Repair as in the base layout, in one mode alone, would add the buffers below. Most of the hop
buffers go to hops that meet the margin before repair.

==============================  ==========  =========  ========
Mode alone                      nbms_slice  nbms_xbar  nbms_top
==============================  ==========  =========  ========
Functional, all buffers         576         3,957      600
Functional, scan hops           239         1,598      349
Shift, all buffers              585         3,171      605
Shift, scan hops                238         1,685      350
==============================  ==========  =========  ========

2 Samples
=========

The rows below are taken from the sample files (``build/checks/recovered/diagnosis/LEVEL``). Times
are in ps at the fast corner. Launch is the clock at the launching register, or for a port the
clock at the reference register of its budget. Capture is the late clock at the capturing
register, so the difference holds both the skew of the two branches and the 10% between early and
late derates of the part that they do not share. CRPR gives back only the shared part.

============================  ======  =======  =====  =====  =====  ====  =====  ======
Path                          Launch  Capture  Ext.   Clk-Q  Cells  Hold  CRPR   Slack
============================  ======  =======  =====  =====  =====  ====  =====  ======
Slice hop into a plain leaf   131.2   156.7    0      25.4   0      6.4   -3.2   -11.4
Slice hop, slower flop        129.4   156.5    0      36.5   0      5.8   -8.1   +3.9
Slice ``lane_vec`` input      130.1   156.5    0      0      12.7   3.7   0      -24.6
Crossbar hop into the queue   118.5   142.1    0      26.3   0      7.9   -5.6   -7.6
Crossbar ``dec_wr_vec``       121.1   145.0    -20.0  0      14.4   7.0   0      -43.2
Top ``det_in_llr`` (route)    254.9   287.8    0      0      11.3   3.4   0      -32.4
Top slice E response (route)  93.0    304.9    0      172.0  0      1.9   -8.6   -41.1
============================  ======  =======  =====  =====  =====  ====  =====  ======

Every hop has a wire under 0.2 ps. A hop between two leaf clock nets misses by the 20 to 26 ps
between its branches, and the same hop inside one leaf net would meet 6 ps, since its clock-to-Q
of 25 to 38 ps exceeds its hold time and uncertainty. The port rows miss by the distance between
the reference register and the capturing register, 24 to 33 ps. The derate alone accounts for
14 ps of it in the slice (10% of a 142 ps insertion delay) and 25 ps at the top; the rest is skew.
The crossbar's decoder inputs add the allowance of 20 ps and miss by up to 43 ps, so no single term
removes their buffers. At the top the slices' E responses are launched from the slices' clock pins
at 93 ps and captured by the converter's registers 212 ps later; after the tree they missed by
3 ps at most, and after the global route by 41 ps, since the top's routed clock wires added about
35 ps to the converter's branch and little to the slices' pins.

3 What the repair added beyond the misses
=========================================

Repairing hold in the flow's own session (both corners, scan ports free) on the slice's scratch
tree found 231 endpoints and added 711 buffers, 232 of them on 226 hops. Before repair, 58 of
those hops were under the 6 ps margin at the fast corner and 168 had 6 to 10 ps. On
the top's scratch global route the same repair added 379 buffers on ``dec_rsp_vec`` outputs whose
least slack was 19.7 ps. The repair pads ends that already meet its margin unless told to repair
only the ends that miss. With that setting the same two repairs added 544 buffers (77 on hops) and
483 buffers (none on ``dec_rsp_vec``).

4 Slack lost from the global route to extraction
================================================

The table gives the loss of each class in the base layout, functional mode, over endpoints under
30 ps after extraction: mean, 95th percentile and largest, in ps.

==================================  =====================  ========================  =====================
Class                               nbms_slice             nbms_xbar                 nbms_top
==================================  =====================  ========================  =====================
Scan hops                           0.0 / 2.4 / 10.7       -0.2 / 2.2 / 14.0         -0.2 / 1.7 / 9.9
Register to register                -0.5 / 1.7 / 5.2       0.0 / 2.1 / 3.7           1.8 / 4.0 / 4.5
Decoder inputs                      n/a                    7.8 to 9.6 / 14.7 / 20.3  19.0 / 19.3 / 19.4
Lane inputs                         1.5 / 5.6 / 6.6        -2.0 / -1.0 / -0.2        n/a
Other ports                         4.0 / 8.5 / 11.7       -2.2 / 3.4 / 3.4          -1.8 / 0.3 / 1.7
==================================  =====================  ========================  =====================

In the crossbar the decoder inputs lose most at the batch queue's registers behind clock gates, whose
clock the global routes read about 10 ps earlier than extraction does. Their own wires add little.
An earlier reading of this table put the loss down to the reference register of the port budgets
moving between sessions, which the arrivals do not bear out (design review RL-1). Between 2% and 3%
of the hops lost more than 4 ps.

5 Decoder input allowance
=========================

``make rec-allowance.base`` timed the routed base layout flat at the fast corner in functional
mode, with every partition's netlist and SPEF, and the routed crossbar alone with its own
constraints, and compared the hold slack of each decoder-input register of the crossbar between the
two.

.. code-block:: text

   base: 2543 decoder-input endpoints under 60 ps in the crossbar's own timing
   base: flat minus own hold slack: least 12.2 ps (u_queue.g_entry[0].rd_addr_q[40]$_DFF_P_/D), 5% 17.0 ps, median 22.5 ps
   base: least flat slack 25.1 ps over 2587 endpoints, least own slack 9.4 ps

Flat timing reads every one of these registers at least 12.2 ps better than the crossbar alone,
since the crossbar's own run launches its decoder inputs 20 ps before its reference register.

6 Findings for the recovered layout
===================================

1. Scan hops: the chains are taken again by leaf clock net after the tree, and hops keep a margin
   of their own, small since they lose little.
2. Every class is repaired only where it misses its margin.
3. The crossbar's decoder inputs keep a margin of their own that covers what they lose (section 4
   and R20), and the allowance rises from -20 ps to -14 ps (section 5 and plan section 5.2).
4. ``dec_rsp_vec``: no buffer is needed; the base layout's 603 came from the repair's padding.
5. The slices' E responses into the top: the cause is the skew between the top's routed branch to
   the converter and its branch to the slices' pins. It was left in the tree, and the class gets a
   margin that covers the loss of its reroute (R20). Moving the slices' clock pins later would
   also move every lane and converter path between the partitions, which no run has timed.
6. Port paths elsewhere: the derate over the insertion delay stays, since the budgets count from
   the mean arrival.

7 Not run
=========

The samples were read from the flow's placement and global-route parasitics, not from sign-off's
extraction. The slow corner was timed only for the slice's flow-session counts of section 3. No
chain order other than the leaf-net order was tried.
