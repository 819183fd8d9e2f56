..
   ----------------------------------------------------------------------
   r22_grade110.rst
   1.10 GHz grade: budgets, gates and layout runs
   ----------------------------------------------------------------------

==============================================
R22 1.10 GHz grade
==============================================

1 Layout
========

The grade (``grade110``) lays out the frozen netlist again at 909.09 ps from the base floorplan on,
with its own constraints, the recovered layout's chain order and hold repair, and the changes of plan
sections 11.5 and 12.4. ``make grade110`` builds it into ``build/LEVEL/grade110`` with four layout
threads, ``signoff run signoff/LEVEL_grade110.toml`` signs it off, and ``make g-checks``,
``g-hold-census``, ``g-loss.LEVEL``, ``g-allowance``, ``g-reset-hold``, ``g-reference.LEVEL``,
``g-gates`` and ``g-port-needs`` give the own figures. Six layout runs decided the settings
(section 5). The figures below come from the checkout's build folder: the slice and crossbar of
run 5 and the top of run 6, on the scripts of commit 1cb170e. The release run from a clean clone of
that commit is R23.

2 Budgets
=========

``make g-port-needs`` reads the inside need of every partition pin group from sign-off's timing
tables of the base, 1.10 GHz and recovered runs (R21's build), and times the top wire of each group
flat at the slow corner on the routed base and 1.10 GHz netlists. The worst needs inside, as the
time that a run allowed less the slack that it left:

.. code-block:: text

   build/signoff/nbms_slice: period 980.39 ps
     group                  dir     outside    slack   inside  worst port
     lane_valid             input     539.2     69.9    341.3  lane_valid[1]
   build/signoff/nbms_slice_recovered: period 980.39 ps
     lane_rsp_vec           output    735.3     70.8    144.2  lane_rsp_vec[9]
   build/signoff/nbms_xbar: period 980.39 ps
     dec_wr_addr            input     500.0     57.0    393.4  dec_wr_addr[59]
     lane_rsp_vec           input     539.2    222.5    188.7  lane_rsp_vec[250]
   build/signoff/nbms_xbar_recovered: period 980.39 ps
     dec_rsp_vec            output    500.0    190.0    260.4  dec_rsp_vec[48]
     lane_vec               output    735.3     64.0    151.1  lane_vec[7]

The longest top wires, from the last leaf pin of the source level to the first input pin of the
sink level on the worst path through the group, are the same in both layouts:

.. code-block:: text

   u_slice/lane_rsp_vec     output wire   490.2  u_slice_3/output229/Y -> u_xbar/input735/A
   u_xbar/lane_vec          output wire   439.5  u_xbar/output1470/Y -> u_slice_3/input111/A
   u_xbar/ctl_decode        input  wire   408.1  u_seq.decode_q$_DFFE_PP_/QN -> u_xbar/input1/A
   u_xbar/dec_wr_vec        input  wire    27.9  input527/A -> u_xbar/hold4636/A

Plan section 11.5 derives the grade's budgets from these figures: 500.0 ps outside an input and
681.8 ps outside an output (55% and 75% of 909.09 ps), 468.1 ps at the decoder pins. The worst path
of the base layout through ``lane_rsp_vec`` spends 95.5 ps in the far slice, 490.2 ps on the top
and 74.5 ps plus a 28.0 ps setup in the crossbar.

The reading of finding GR-1 put the top's addition to a decoder path beyond the crossbar's own count
at up to 70.9 ps in the released pairs. On the grade's own pair, the crossbar's worst decoder input,
``dec_wr_coef[0]``, has +55.0 ps in the crossbar's sign-off (356.0 ps inside) and +60.4 ps in the
top's (410.3 ps inside, against 409 ps outside), so the top adds 54.3 ps.

``port_needs.py`` reads one sign-off row for each endpoint, so a group whose paths all end where
another start is worse has no figure of its own. The sequencer's ``ctl_decode`` into the crossbar
is such a group (GR-4). Each run's worst slack bounds every group of that run.

3 Clock gates
=============

``make g-gates`` times the enables of the batch queue's clock gates at the slow corner on placement
wires. The tree stage's database with the gates at the root was made once more in a scratch copy of
the flow with ``gate_depth`` set to 0, since the grade's build keeps the moved gates.

.. code-block:: text

   gates: 3_place.odb: 4 gates, ideal clocks
   gates: 3_place.odb: worst enable setup 214.0 ps at u_queue.g_entry[1].u_gate.u_icg, best 221.3 ps
   gates: scratch 4_cts.odb: 4 gates, CLK 79.9 to 80.2 ps, reference g_lane[6].u_lane.tag_coef[9]$_DFF_P_/CLK at 238.2 ps
   gates: scratch 4_cts.odb: worst enable setup 22.2 ps at u_queue.g_entry[3].u_gate.u_icg, best 23.8 ps
   gates: 4_cts.odb: 82 gates, CLK 157.0 to 167.5 ps, reference g_lane[5].u_lane.older_la[8]$_DFF_P_/CLK at 240.1 ps
   gates: 4_cts.odb: worst enable setup 46.0 ps at u_queue.g_entry[2].u_gate.u_icg_13, best 61.5 ps

At the root the gates' clock came 158 ps before the port reference and the enables missed the
flow's 40 ps setup margin. One buffer down (run 2) they kept 36.4 ps after the tree; two buffers
down they keep 46.0 ps, with the clock 73 to 83 ps before the reference. The enable logic from
``dec_wr_valid`` is the same seven cells, and repair buffered its fanout to the 82 gates.

4 Port reference
================

``make g-reference.LEVEL`` opens each routed level as the final stage does, with the slow and fast
corners and the constraints read behind the tree before any parasitics, and compares the reference
register that the constraints take, and the one that they take once the extraction is read, with
sign-off's. The clock arrivals are at the slow corner.

=============  ===========  ==================  ==================  ==================
Level          Clock        Sign-off (ps)       Layout, read (ps)   Layout, extracted
=============  ===========  ==================  ==================  ==================
``nbms_slice``  core_clk    247.5               250.1 (+2.6)        247.3 (-0.2)
``nbms_xbar``   core_clk    220.7               222.8 (+2.1)        222.9 (+2.2)
``nbms_top``    core_clk    425.8               426.2 (+0.4)        425.9 (+0.1)
``nbms_top``    fabric_clk  137.7               137.3 (-0.4)        137.3 (-0.4)
=============  ===========  ==================  ==================  ==================

The layout's worst port slack is within 10 ps of sign-off's for most input groups and 10 to 46 ps
lower for outputs, whose paths the layout times with its own extraction. Two figures differ for
other reasons: the slice's ``conv_e_valid`` reads 99 ps lower in the layout, because sign-off's
table keeps only the path to ``conv_e_valid_q`` for that pin (GR-4), and the top's handshake
outputs (``dec_rd_ready``, ``dec_wr_ready``, ``dec_rsp_valid``, ``det_in_ready``,
``det_out_valid``) read about 73 ps higher in the layout than in sign-off, whose worst path to
them starts at ``core_rst_n`` under its one-period maximum delay.

5 Runs
======

=====  ==========================================  ===========================================
Run    Change                                      Result
=====  ==========================================  ===========================================
1      Grade constraints and budgets, recovered    Crossbar 21.6 ps after the tree at the
       methods and margins, gates at the root      queue's gate enables. Slice sign-off failed
                                                   power and ir only: an SRAM adder of 0.0 is
                                                   refused
2      Gates one buffer down their branches        Crossbar 36.4 ps after the tree, 34.0 ps at
       (14 copies)                                 global route
3      Gates two buffers down (82 gates)           Crossbar 43.0 ps after the tree; its
                                                   sign-off failed equiv, rtl and gatesim on 40
                                                   registers (bits 12 to 16 of each lane's
                                                   ``dec_rsp_vec``), and power and ir could not
                                                   run the workload on the netlist
4      Chain walk stops below a net shared with    Every level SIGNOFF PASS; flat hold +5.9 ps
       logic                                       (``det_out_ready``); losses above margins in
                                                   the slice (11.8 ps), crossbar (17.1 ps) and
                                                   top (11.8 ps)
5      Margins raised to the losses (slice 12 ps,  Every level SIGNOFF PASS, every loss under
       crossbar decoder inputs 18 ps, top 12 ps);  its margin; flat hold +0.2 ps at
       no reset delay cells beyond the base's      ``scan_in[22]`` and +1.7 ps at
                                                   ``det_in_valid``
6      Top only: detector inputs and scan hops     Flat hold +8.1 ps; top setup +59.8 ps, hold
       20 ps, E responses 18 ps                    +12.4 ps at sign-off (slack only)
=====  ==========================================  ===========================================

Run 3's diagnosis proved the crossbar's stage netlists against the RTL one by one. The placed
netlist was equivalent. The tree stage in a scratch copy of the flow was equivalent with neither
the chain order nor the gate move, not equivalent with the chain order alone, and inconclusive with
the gate move alone, whose copies of the gates the proof could not pair. Placement's repair at
909.09 ps had put ``rebuffer1964`` behind ``scan_out[0]``'s last flop and ``rebuffer1965`` behind
``scan_out[1]``'s, each feeding the scan output's buffer and logic. The recovered layout's chain
walk reconnected that buffer to the new last flop and so moved the logic. The grade's walk
(``flow/grade110/chains.tcl``) stops below the first net with another load. The recovered layout has
no such buffer and passes its equivalence check.

6 Sign-off
==========

The last whole run of each level in the build folder, with ``--record``:

.. code-block:: text

   SIGNOFF PASS nbms_slice_grade110: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nbms_xbar_grade110: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nbms_top_grade110: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's line is run 5's. Run 6 changed only the top, whose slack was signed off again with
``--only parasitics,slack`` (setup +59.8 ps, hold +12.4 ps); its whole run is in R23. The static
drop of run 5 was 0.36% in the slice, 0.26% in the crossbar and 1.81% at the top.

7 Margins and losses
====================

``make g-loss.LEVEL`` compares every hold endpoint under 30 ps at the fast corner, in each mode,
between the grade's last global route and sign-off's extraction. The largest losses, in ps, with
the margin that the class kept in the run measured and keeps now:

=================================  ==========  ==========  ==========  ==========
Class                              Run 4 loss  Run 5 loss  Margin 4    Margin now
=================================  ==========  ==========  ==========  ==========
Slice register to register         11.8        5.1         10          12
Slice input ports                  9.5         7.2         10, 12      12
Slice scan hops                    8.3         4.9         10          10
Crossbar decoder inputs            17.1        15.7        17          18
Crossbar scan hops                 9.6         8.4         10          10
Crossbar output ports              5.2         5.0         10          10
Top register to register           11.8        6.5         6           12
Top scan hops                      11.0        9.5         12          20
Top input ports                    2.3         9.6         6, 12       12, 20
=================================  ==========  ==========  ==========  ==========

The top's losses of run 5 were measured on run 5's top, whose margins were those of the last
column except the detector inputs and hops (12 ps) and the E responses (15 ps).

``make g-allowance`` compares the crossbar's decoder-input registers in flat timing of run 5 with
the crossbar's own timing: flat exceeds own by 4.2 ps at least (``u_queue.head_pending[11]``), 7.7 ps
at the 5th percentile and 14.3 ps at the median, and the least flat slack is 20.1 ps against an own
least of 11.2 ps. So the -14 ps allowance keeps at least 4.2 ps in flat timing even where the
crossbar's own hold were 0, above the bar of +3.2 ps; about -16 ps would keep the aimed +6 ps. The
crossbar's 18 ps margin on these inputs leaves them 20.1 ps flat, and the allowance is kept.

``make g-reset-hold`` reads the flat hold from ``core_rst_n`` into the reset synchronizer in shift
mode at the fast corner: 50.1 ps with two delay cells beyond the base tree's three (run 4), 27.1 ps
with none (run 5) and 32.5 ps with none on run 6's top.

8 Hold buffers and scan
=======================

``make g-hold-census`` on the slice and crossbar of run 5 and the top of run 6:

==========================  ==========  =========  ========  ==============
Count                       nbms_slice  nbms_xbar  nbms_top  Block (slice x4)
==========================  ==========  =========  ========  ==============
Hold buffers                558         3,507      571       6,310
Of them on scan hops        31          96         85        305
==========================  ==========  =========  ========  ==============

The crossbar's buffers are mostly on its decoder inputs (2,395, of which 1,285 on ``dec_wr_vec``) and
``lane_rsp_vec`` (596). The scan chains are those of the base layout, 24 at the top's
ports, taken again by leaf clock net; ``make g-scan-chains`` shifts through every chain of every
level (slice 492 to 493 flops a chain, crossbar 1,059 to 1,060, top chains 93 to 1,060 across the
three netlists).

The stages time shift mode alone at the fast corner after the tree and after global routing. The
worst end of each level in the final runs:

.. code-block:: text

   shift: nbms_slice 4_cts hold    10.0 ps  shift hop                    e_addr_q[25]$_DFF_P_/SI
   shift: nbms_slice 5_1_grt hold    10.2 ps  shift hop                    g_lanes.g_lane[0].u_lane.result_q[10]$_DFF_P_/SI
   shift: nbms_xbar 4_cts hold     9.5 ps  input ctl_decode             u_queue.ready$_SDFF_PP0_/D
   shift: nbms_xbar 5_1_grt hold     8.1 ps  input lane_rsp_vec           g_lane[5].u_lane.return_vec[11]$_DFF_P_/D
   shift: nbms_top 4_cts hold     9.4 ps  input ahb_haddr              u_regs.dp_reg_q[2]$_SDFFE_PP0P_/D
   shift: nbms_top 5_1_grt hold    10.6 ps  input ahb_hwrite             u_regs.hreadyout_q$_SDFF_PP1_/D

The new scripts were each seen to fail on a table cut short (``FAIL shift timing: ... no closing
line, the session may have stopped``, ``FAIL port reference: ...``, ``FAIL gate enables: ... is cut
short``, ``FAIL port needs: ... is cut short``, each with exit 1).

9 Bars
======

The grade against the 1.10 GHz ECO revision of R21. The grade's sign-off verdicts of record are
R23's.

=====================================  ====================================  ====================================
Figure                                 ``eco110`` (R21)                      ``grade110`` (this record)
=====================================  ====================================  ====================================
Sign-off at 909.09 ps                  slice PASS; crossbar -2.5 ps; top     PASS at every level (section 6)
                                       not signed off
Setup / hold, slice                    +7.5 / +7.3 ps                        +50.0 / +10.1 ps
Setup / hold, crossbar                 -2.5 / +5.5 ps                        +55.0 / +8.1 ps
Setup / hold, top                      +27.1 / +8.2 ps                       +59.8 / +12.4 ps
Flat timing, every mode and corner     +24.1 ps setup, +3.9 ps hold          +63.0 ps setup, +8.1 ps hold
Static drop, slice / crossbar / top    0.33% / 0.21% / 1.86%                   0.36% / 0.26% / 1.81% (run 5)
SLVT share, slice / crossbar / top     3.0% / 9.5% / 9.0%                    10.1% / 12.1% / 13.3%
Cell area, slice / crossbar (um2)      1,398.3 / 3,458.6                     1,344.2 / 3,362.4
Hold buffers across the block          12,043 (R15, two more in the          6,310
                                       crossbar, R14)
Scan hop buffers across the block      4,810 (R15)                           305
Scan                                   24 chains, shift passes               the same 24 chains, shift passes
Own checks                             pass                                  pass (``make g-checks``)
=====================================  ====================================  ====================================

The slice's power at the workload is 22.32 mW at the grade's adders (0.001 mW an SRAM, the least
that sign-off accepts) and 22.92 mW at the 1.10 GHz ECO's adders (0.122 and 0.091 mW), against the
ECO's 22.93 mW. The crossbar takes 7.13 mW against the ECO's 6.57 mW. The SRAMs' own power at
909.09 ps is 3.095 mW for the least of them (``make g-sram-power``), 95 uW above the floor, so no
adder is needed. The top's power is in R23.

10 Not run
==========

The runs before run 4 kept no databases once rebuilt, and their figures are those noted at the
time. The scratch tree databases of section 5 were made in a copy of the flow outside the checkout.
The losses of section 7 were not measured on run 6's top. The hold census does not tell which check
placed a buffer.
