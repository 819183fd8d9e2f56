..
   ----------------------------------------------------------------------
   r14_eco110_rounds.rst
   Rounds of the 1.10 GHz timing ECO
   ----------------------------------------------------------------------

======================================
R14 Rounds of the 1.10 GHz timing ECO
======================================

1 Runs
======

Every round started from the frozen routed 1.02 GHz database of its level and ran the ECO stage
with ``revision`` set to ``eco110``, four layout threads and the margins of the 1.06 GHz revision
(10 ps of setup, 6 ps of hold). The release's rounds were built by ``make eco110`` at commit
dae2d48. The crossbar's other rounds were rebuilt by ``make eco110-round ROUND=N``, which also
times them with sign-off's slack check. The released layouts were signed off in full by their
configurations at dae2d48, and again with ``--record`` once ``signoff/pending`` listed their misses
and the top's 1.10 GHz configuration gave its functional scan outputs the revision's 454.5 ps, which
the first run had left at the 1.06 GHz figure (sdc failed there). Rounds 1, 2 and 4 of the crossbar
ran the slack check only.

======  ==========  =============================================================================
Round   Level       Moves
======  ==========  =============================================================================
1       nbms_slice  sizes up and Vt swaps, the stage's own options (released)
1       nbms_xbar   the same
1       nbms_top    the same, with the partitions' 1.10 GHz views; nothing was under the margin
2       nbms_xbar   sizes down as well, and cells may move, since no move list is given
3       nbms_xbar   round 1 after the queue gate enables' side loads are moved behind buffers
                    (released)
4       nbms_xbar   round 3 with the repair's price of area raised twentyfold, going on at the
                    ends within reach
======  ==========  =============================================================================

2 Before and after
==================

Sign-off's figures at the slow corner (setup) and the fast one (hold) are listed below. The
starting figures are those of R13. Changes are counted by ``make eco-changes`` against 3% of the
level's instances without taps and fillers.

==========  ======  ==========  =========  =========  =========  ====================  ========
Level       Round   Setup (ps)  TNS (ps)   Failing    Hold (ps)  Changed               Budget
==========  ======  ==========  =========  =========  =========  ====================  ========
nbms_slice  start   -1.4        -1.4       1          +9.4       none                  268
nbms_slice  1       +7.5        0          0          +7.3       256 (2.86%)           268
nbms_xbar   start   -14.3       -81.8      24         +5.7       none                  715
nbms_xbar   1       -5.5        -15.9      3          +5.4       144 (0.60%)           715
nbms_xbar   2       -6.3        -18.1      3          +5.5       140 (0.59%)           715
nbms_xbar   3       -2.5        -6.4       3          +5.5       143 (0.60%)           715
nbms_xbar   4       -2.6        -6.7       3          +5.4       145 (0.61%)           715
nbms_top    start   +17.6       0          0          +8.2       none                  353
nbms_top    1       +27.1       0          0          +8.2       0                     353
==========  ======  ==========  =========  =========  =========  ====================  ========

The changes by kind are listed below. A resized cell that the legalizer also moved counts as
resized.

==========  ======  =====  =======  ============================  =====
Level       Round   Added  Removed  Resized                       Moved
==========  ======  =====  =======  ============================  =====
nbms_slice  1       0      0        251 (48 up, the rest Vt)      5
nbms_xbar   1       2      0        142                           0
nbms_xbar   2       3      0        137 (4 up, 34 down, 100 Vt)   0
nbms_xbar   3       7      0        136 (3 up, the rest Vt)       0
nbms_xbar   4       7      0        138 (13 up, the rest Vt)      0
==========  ======  =====  =======  ============================  =====

The added cells of the crossbar are the five buffers of round 3 and two hold buffers in each round,
which the setup repair placed where its own changes took hold slack. The slice's five moved cells
are a flop, an AND gate and three hold buffers, each shifted by 0.054 to 0.216 um along its row.

3 Slice
=======

The slice's one miss was a lane input path of eight cells into the E address register. Round 1
swapped 217 cells to a faster Vt and sized 48 up. The repair works on the stage's own timing,
which reads the output ports 51 ps too pessimistic and the inputs as much too optimistic (R13), so
part of the round went to output paths that sign-off already passed. The worst path at sign-off is
now ``conv_e_addr[1]`` to ``e_addr_q[5]`` with +7.5 ps. The stage reads -0.5 ps on one output port
and +10.5 ps between registers. The round took 256 of the 268 changes
that the budget allows, and SLVT stays at 3.0% of the cells.

4 Crossbar
==========

Rounds 1 and 2 closed 21 of the 24 misses, the fault checks, head address, hazard compare and
coefficient paths of the batch queue, and left the three paths below. Round 2, with sizes down and
cell moves allowed, did no better than round 1.

.. code-block:: text

   Startpoint: dec_wr_valid[1] (input port clocked by core_clk)
   Endpoint: u_queue.g_entry[1].u_gate.u_icg
             (rising clock gating-check end-point clocked by core_clk)
                                 0.5000    0.7376 ^ input external delay
        1    6.3939    0.0301    0.0133    0.7508 ^ dec_wr_valid[1] (in)
        2    2.0804    0.0099    0.0185    0.7693 ^ input313/Y (BUFx6f_ASAP7_75t_SL)
        1    1.0113    0.0145    0.0162    0.7855 ^ _16373_/Y (OR4x1_ASAP7_75t_SL)
        1    1.2092    0.0171    0.0129    0.7984 v _16375_/Y (NOR2x1_ASAP7_75t_SL)
        2    4.0254    0.0118    0.0193    0.8177 v rebuffer2033/Y (BUFx6f_ASAP7_75t_SL)
        2    3.4131    0.0206    0.0303    0.8480 v _16376_/Y (AO21x2_ASAP7_75t_SL)
        4    3.9154    0.0165    0.0116    0.8596 ^ rebuffer2130/Y (INVx4_ASAP7_75t_SL)
        2    3.7686    0.0161    0.0205    0.8801 ^ _16379_/Y (AND2x4_ASAP7_75t_SL)
                       0.0163    0.0011    0.8812 ^ u_queue.g_entry[1].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                                 0.9737 ^ u_queue.g_entry[1].u_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                                -0.0300    0.9437   clock uncertainty
                                -0.0650    0.8787   library setup time
                                          -0.0025   slack (VIOLATED)

The queue's clock gates hang at the root of the tree, so their clock arrives at 64.6 ps, 173 ps
before the port reference register (237.6 ps in round 3). With the 500 ps decoder budget, the gate's
65 ps setup and the uncertainty, the path from the port has 141.1 ps, and the port and the seven
cells take 143.6 ps. Every cell is SLVT, and a what-if on round 2's layout in the layout tool showed
that each other size of the two buffers on the path is 1.3 to 9.0 ps slower. The gate itself is part of the frozen tree.

Round 3 moved the five loads with more than 20 ps of slack on the nets of these paths behind
buffers of their own. Its data path is the one above, cell for cell, within 0.3 ps of round 1's.
Its slack is 3 ps better because the reference register that sign-off picks nearest the mean clock
arrival moved from one at 241.1 ps to one at 237.6 ps. Round 4 raised the repair's price of area,
which had ended rounds 1 to 3 with most of the budget unused, and gained nothing. A trial that moved
the valid port's buffer from 26 um inside the edge to its pin read -33.9 ps at the start of the
repair, against -22.7 ps without it, and the repair then changed nothing, so it was not signed off
and its script was not kept.

The crossbar therefore stays 2.5 ps short at three endpoints after four rounds, and round 3 is
released as its best layout. The miss stands in ``signoff/pending``.

5 Top
=====

The top read the partitions' 1.10 GHz views and had no endpoint under the 10 ps margin in the
stage's timing (+22.9 ps), so round 1 changed nothing. Its layout is the base layout, and its
frozen comparison meets the same fault as the 1.06 GHz revision's (R12).

6 Frozen comparison
===================

Sign-off's frozen check compared each ECO DEF with the base DEF and passed ports, pins, pin order,
outline, logic and clock tree at the slice and the crossbar. Its figures are below, with
``make eco-changes`` beside them. Sign-off counts a resized cell that moved among the moved ones.

==========  ===========  =============  =============  ===========  =============  ==================
Level       cells_added  cells_removed  cells_resized  cells_moved  nets_rerouted  make eco-changes
==========  ===========  =============  =============  ===========  =============  ==================
nbms_slice  0            0              251            35           588            256: 251 resized,
                                                                                   5 moved
nbms_xbar   7            0              136            1            263            143: 7 added, 136
                                                                                   resized
==========  ===========  =============  =============  ===========  =============  ==================

At the top the check stopped before comparing, as for the 1.06 GHz revision, with ``ERROR frozen
0 of 1 items passed`` and the item ``run: frozen.start is the final layout itself``, since the top's
DEF equals the base DEF. ``make eco-changes`` counts 0 of 11,784 instances changed there.

``make macro-places`` found every SRAM of the slice and every partition of the top at its base
place in both revisions. Equivalence (``equiv`` and ``rtl``) passed at both levels.

7 Other checks
==============

Flat timing of the released 1.10 GHz netlists (``make eco-flat-timing.eco110``) passed with
+24.1 ps of setup (func, slow) and +3.9 ps of hold (shift, fast), +5.6 ps in the functional mode.
A first run, started while make was still writing the crossbar's round 3 views and databases, read
+5.6 ps in the shift mode and +6.1 ps in the functional one, and is not the figure of record; the
release run (R16) and a second run in the checkout gave the figures above. Drop stayed at 0.33% in the slice and 0.21% in the
crossbar. The stage's own register check was seen to fail on a copy of the slice's constraints at
800 ps with the repair left out (``setup -98.0 ps between registers``).

At 909.09 ps every 1.10 GHz configuration fails ``test=command_reset`` of the locked testbench, in
the design bench and the netlist runs, and so coverage and mutants. In its Verilator run the
command write lands 0.49 ns before a core edge, so the sequencer acts on it at the second core edge
after the reset pin falls, which the interface specification (section 12.1) allows. The testbench
expects CMD_DROPPED for a reset one cycle after the write. The same test passes in the simulator at
909.09 ps, whose run reaches that trial at another phase, and in sign-off at 980.39 and 943.40 ps.
The testbench is locked and the RTL frozen, so the item stands in ``signoff/pending``.

8 Pictures
==========

``runs/img/nbms_slice_eco110.png`` and ``runs/img/nbms_xbar_eco110.png`` show the two changed
levels. The changes are single cells and do not show at this scale; the crossbar's placement keeps
the shape that the plan, section 7.4, describes.
