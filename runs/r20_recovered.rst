..
   ----------------------------------------------------------------------
   r20_recovered.rst
   Recovered layout runs, margins and figures
   ----------------------------------------------------------------------

=====================================
R20 Recovered layout
=====================================

1 Layout
========

The recovered layout rebuilds every level from the base layout's placement with the fixes of R19:
chains taken again by leaf clock net once the tree stands, hold repaired only where a class misses
its margin, a margin for each class, the crossbar's decoder allowance at -14 ps, and more reset
delay cells at the top (plan sections 5.2, 6 and 12.3). ``make recovered`` builds it into
``build/LEVEL/recovered`` with four layout threads, ``signoff run signoff/LEVEL_recovered.toml``
signs it off, and ``make rec-checks``, ``rec-hold-census``, ``rec-loss`` and ``rec-allowance``
give the own figures. The figures below come from runs 7 and 8, on commit ba0679d. The slice and
the crossbar were rebuilt from their route stage once more after a change of route script that left
its commands unchanged, and their DEFs came out byte-identical.

2 Runs
======

Eight layout runs decided the settings. Runs 1 to 6 were made on earlier states of the scripts and
are described from the figures noted at the time, since their databases and logs are not kept.
Hold slack is sign-off's at the fast corner unless a flow stage is named.

=====  ==========================================  ===========================================
Run    Change                                      Result
=====  ==========================================  ===========================================
1      Repair only where an end misses the         Crossbar -2.9 ps at decoder inputs, top
       margin; margins 6, 10 and 6 ps for every    -3.0 ps after its global route
       class
2      Decoder inputs 14 ps, E responses 15 ps,    The class uncertainty also reached the hops
       as extra hold uncertainty at the            into those registers: 1,199 hop buffers.
       capturing registers                         Crossbar -0.06 ps on a hop, top -1.4 ps
                                                   after its global route
3      Hops repaired in a pass of their own, at    Every level's slack passes; 1,069 hop
       4, 5 and 6 ps                               buffers, over the bar of 1,000
4      Chains taken again by leaf clock net        46 hop buffers; flat timing of shift mode
                                                   -2.3 ps from ``core_rst_n`` at the reset
                                                   synchronizer
5      A fourth reset delay cell at the top        Flat hold +4.6 ps; every sign-off check
                                                   passes but ``record``; losses measured by
                                                   class (section 4)
6      Each class at least its largest loss of     The slice's detailed route left three M2
       run 5; the hop pass still timed every       end-of-line markers after three calls, near
       end at the hops' margin                     x = 64.8 um, y = 43.0 um. The run was
                                                   stopped there and not finished
7      The hop pass leaves every functional end    Every route clean; sign-off slack passes at
       out                                         every level; flat hold +2.7 ps at
                                                   ``det_in_llr[7]``, under the bar of 3.2 ps
8      Top only: detector inputs 12 ps, a fifth    Top hold +8.0 ps; flat hold +6.5 ps with
       reset delay cell                            the top's own SPEF, +8.0 ps with sign-off's
                                                   extraction of every level
=====  ==========================================  ===========================================

In run 6 the hop pass also repaired functional ends under the hops' margin, which at the top meant
10 ps in place of 6 ps. Run 7 gives the hop pass a false path to every functional end, so that each
class keeps exactly its own margin. A rebuild of the slice on run 6's settings, made before run 7,
routed clean, and its inputs were not compared with run 6's.

In run 7 flat timing read the top's detector inputs 13.2 ps worse than the top's sign-off did
(2.7 ps against 15.96 ps for ``det_in_llr[7]``, 6.0 ps against 19.3 ps for ``det_in_llr[3]``).
Flat timing takes the budget's reference register at the mean clock arrival over every register of
the block, which lies 13 ps before the mean over the top's own registers. The top's own flow reads
the same ports about 10 ps worse than its sign-off, so these inputs came out of the repair near
16 ps at sign-off and near 3 ps flat. Run 8 gives them 12 ps in the flow.

.. code-block:: text

   run 7  shift fast   2.7  det_in_llr[7] -> u_conv.in_llr_q[7]$_DFF_P_
          shift fast   3.7  core_rst_n -> u_core_rst_sync.stage1_q$_DFF_P_
   run 8  PASS flat timing: recovered/6_final, 4 sessions, worst setup 54.4 ps (func slow),
          worst hold 6.5 ps (func fast)
   run 8, after the top's sign-off
          PASS flat timing: recovered/6_final, 4 sessions, worst setup 53.2 ps (func slow),
          worst hold 8.0 ps (func fast)

The flat timing check reads sign-off's extraction of a level where sign-off has run, and the
flow's SPEF before. The second line, with sign-off's extraction at every level, is the figure of
record.

3 Sign-off
==========

Every check of the three configurations passes except ``record``, since ``runs/signoff.csv`` has
no row for them yet, and at the top ``levels``, since it reads the partitions' reports, which fail
at ``record``. Both are settled by the release run with ``--record``.

.. code-block:: text

   SIGNOFF FAIL nbms_slice_recovered (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL nbms_xbar_recovered (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL nbms_top_recovered (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
           error run: runs/signoff.csv has no row for nbms_top_recovered: run once with --record

The table compares each level with R18. Power is sign-off's ``power_mw`` on the bench workload.
The slice's recovered configuration adds 0.130 and 0.100 mW to each D and E SRAM, 0.008 and
0.009 mW more than R18's adders, so its signed-off 21.343 mW reads 21.291 mW at R18's adders,
0.052 mW lower. The top counts each slice with the power of the slice's own run, so its
signed-off 94.478 mW reads 4 x 0.052 = 0.208 mW lower at R18's adders, 94.270 mW. The table
gives both power figures at R18's adders.

================================  ==================  ==================  ==================
Figure                            nbms_slice          nbms_xbar           nbms_top
================================  ==================  ==================  ==================
Setup slack, R18 / recovered      +69.9 / +70.9 ps    +57.0 / +64.0 ps    +57.9 / +53.1 ps
Hold slack, R18 / recovered       +9.4 / +9.9 ps      +5.7 / +6.1 ps      +8.2 / +8.0 ps
Cell area, R18 / recovered        1,396.0 / 1,337.5   3,458.1 / 3,289.8   1,416.3 / 1,272.7
(um2)
Cells, R18 / recovered            8,948 / 8,262       23,856 / 21,700     11,779 / 10,204
Utilization, R18 / recovered      52.7% / 50.5%       51.8% / 49.2%       13.1% / 11.8%
Power, R18 / recovered (mW)       21.329 / 21.291     6.092 / 6.066       94.642 / 94.270
SLVT share of cells, recovered    0.6%                10.1%               9.8%
================================  ==================  ==================  ==================

The crossbar's spread (plan section 7.4), from ``scripts/cell_spread.py`` on the routed DEF, is
33.0% of its cell area within 20 um of the west edge (33.4% in R18) and a densest 10 um bin of
75.9% (84.3% in R18).

4 Margins and losses
====================

``make rec-loss`` compares every hold endpoint under 30 ps at the fast corner, in each mode, between
the flow's last global route and sign-off's extracted database. A class with no such endpoint shows
none. Run 5 set the margins of runs 6 to 8 (plan
section 12.3). The largest losses of the final layouts are below, in ps, with the margin that the
class keeps. The slice's input ports in shift mode lost 11.2 ps and the top's hops 11.2 ps, above
their 10 ps margins. They still met hold at sign-off, and no margin was raised for them.

=================================  ===========  ===========  ===========  ===========  ==========  ==========
Class                              nbms_slice   margin       nbms_xbar    margin       nbms_top    margin
=================================  ===========  ===========  ===========  ===========  ==========  ==========
Input ports                        11.2         10           4.4          10           1.6         6, 12
Decoder inputs                     n/a          n/a          13.7         17           12.0        12
Output ports                       10.0         10           2.5          10           none        6
Register to register               7.3          10           5.9          10           5.2         6
Scan hops                          7.2          10           9.4          10           11.2        10
=================================  ===========  ===========  ===========  ===========  ==========  ==========

At the top every decoder input lost between 10.9 and 12.0 ps, evenly, while the slices'
``conv_e_rsp_vec`` paths gained 19 to 23 ps. ``make rec-allowance`` gave the crossbar's
decoder-input registers below.

.. code-block:: text

   recovered: 2546 decoder-input endpoints under 60 ps in the crossbar's own timing
   recovered: flat minus own hold slack: least 7.2 ps (u_queue.head_addr[132]$_DFFE_PP_/D), 5% 12.2 ps, median 17.2 ps
   recovered: least flat slack 27.7 ps over 2587 endpoints, least own slack 10.0 ps

5 Hold buffers and scan
=======================

``make rec-hold-census`` counts the hold buffers of each level by cause. The block counts each
slice four times.

==================================  ==========  ==========  ==========  ============
Figure                              nbms_slice  nbms_xbar   nbms_top    Block
==================================  ==========  ==========  ==========  ============
Hold buffers, R15                   1,205       5,183       2,038       12,041
Hold buffers, recovered             512         3,116       433         5,597
Scan hop buffers, R15               n/a         n/a         n/a         4,810
Scan hop buffers, recovered         36          41          12          197
==================================  ==========  ==========  ==========  ============

The census by class, as ``make rec-hold-census`` prints it, is below.

.. code-block:: text

   Hold buffers of nbms_slice
   cause                        count   share
   scan shift hops                 36    7.0%
   register to register            44    8.6%
   input ports conv_d_addr         32    6.2%
   input ports conv_d_vec          95   18.6%
   input ports conv_e_addr          9    1.8%
   input ports ctl_clear_word      24    4.7%
   input ports lane_addr           58   11.3%
   input ports lane_vec           191   37.3%
   input ports lane_write           6    1.2%
   input ports rst_n                3    0.6%
   input ports scan_en              5    1.0%
   input ports scan_in              9    1.8%
   SRAM inputs                      0    0.0%
   total                          512  100.0%
   Hold buffers of nbms_xbar
   cause                        count   share
   scan shift hops                 41    1.3%
   register to register           345   11.1%
   input ports dec_rd_addr        408   13.1%
   input ports dec_rd_coef         81    2.6%
   input ports dec_rd_valid        39    1.3%
   input ports dec_wr_addr        425   13.6%
   input ports dec_wr_coef          6    0.2%
   input ports dec_wr_valid         4    0.1%
   input ports dec_wr_vec        1188   38.1%
   input ports lane_rsp_valid       1    0.0%
   input ports lane_rsp_vec       559   17.9%
   input ports rst_n                2    0.1%
   input ports scan_in              6    0.2%
   combinational gate inputs       11    0.4%
   total                         3116  100.0%
   Hold buffers of nbms_top
   cause                            count   share
   scan shift hops                     12    2.8%
   register to register                 8    1.8%
   u_slice_1 outputs to registers       3    0.7%
   u_slice_2 outputs to registers      81   18.7%
   u_slice_3 outputs to registers      32    7.4%
   input ports ahb_hwdata               3    0.7%
   input ports dec_rd_addr             12    2.8%
   input ports dec_rd_coef              3    0.7%
   input ports dec_rd_valid             1    0.2%
   input ports dec_wr_addr             15    3.5%
   input ports dec_wr_coef              7    1.6%
   input ports dec_wr_vec               2    0.5%
   input ports det_in_llr             253   58.4%
   input ports scan_in                  1    0.2%
   u_slice_0 inputs                     0    0.0%
   u_slice_1 inputs                     0    0.0%
   u_slice_2 inputs                     0    0.0%
   u_slice_3 inputs                     0    0.0%
   u_xbar inputs                        0    0.0%
   total                              433  100.0%

In the crossbar 2,151 of the 3,116 buffers sit on the decoder inputs (``dec_wr_vec`` 1,188,
``dec_wr_addr`` 425, ``dec_rd_addr`` 408, the rest 130) and 559 on ``lane_rsp_vec``. In the slice
``lane_vec`` takes 191 and ``conv_d_vec`` 95. At the top the detector inputs take 253 and the
slices' outputs into the converter 116. Every chain keeps its flops and ports, and lengths stay
balanced within each clock domain. The longest chain is 1,060 flops in the core domain (the
crossbar's chain 3) and 93 in the fabric domain. The chains cross 31 to 41 leaf clock nets in the
slice, 47 to 67 in the crossbar and 27 to 39 in the top's core domain, and the fabric chain crosses
5. The restitch removed 5, 7 and 4 repeaters that had fed only old scan inputs.

.. code-block:: text

   PASS scan chains: nbms_slice 6_final: 4 chains of 492 to 493 flops, 1970 scan flops in 1 netlist
   PASS scan chains: nbms_xbar 6_final: 4 chains of 1059 to 1060 flops, 4237 scan flops in 1 netlist
   PASS scan chains: nbms_top 6_final: 24 chains of 93 to 1060 flops, 7483 scan flops in 3 netlists

``make rec-checks`` passed every own check on the recovered layout. Its other lines are below.

.. code-block:: text

   PASS flat timing: recovered/6_final, 4 sessions, worst setup 53.2 ps (func slow), worst hold 8.0 ps (func fast)
   PASS port clocks: slow 5069 registers at mean 434.3 ps, worst 33.8 ps off (limit 49.0), fast 5069 registers at mean 231.5 ps, worst 20.2 ps off (limit 49.0)
   PASS utilization: nbms_slice recovered/6_final 50.5% (1337 um2 of cells over 8268 um2 of core less 5618 um2 of SRAM), target 54%, before the clock tree and routing
   PASS utilization: nbms_xbar recovered/6_final 49.2% (3290 um2 of cells over 6680 um2 of core less 0 um2 of SRAM), target 52%, before the clock tree and routing
   PASS channels: nbms_top recovered/6_final widest 12.000 um (u_slice_2 to u_slice_0) of 7 channels, limit 12 um
   PASS sram power: 6 SRAMs, least counted 3.009 mW against 3.0, shortfall to cover fakeram_256x128 0.121 mW, fakeram_256x64 0.090 mW
   PASS macro places: nbms_top: 5 macros keep master, status, origin and orientation

The slice's recovered adders of 0.130 and 0.100 mW lie 9 and 10 uW above the shortfalls that the
check found, which covers a change of 0.25% in the SRAMs' own power.

6 Bars
======

The table gives each bar of the recovered layout and where it stands.

==========================================  =============  =====================================
Bar                                         Release 1.2    Recovered
==========================================  =============  =====================================
Sign-off at 980.39 ps, every level          PASS           every check passes but ``record``
                                                           (and ``levels`` at the top) before
                                                           the release run
Hold buffers across the block, at most      12,041         5,597
8,000
Shift-mode hop buffers, at most 1,000       4,810          197
Flat hold, at least +3.2 ps, +6 ps aimed    +3.2 ps        +8.0 ps
Power per level not higher                  21.33 / 6.09   21.29 / 6.07 / 94.27 mW at R18's
                                            / 94.64 mW     adders
Scan: 24 chains, shift simulation passes    PASS           PASS
==========================================  =============  =====================================

7 Not run
=========

The diagnosis of R19 and the losses above were read at the fast corner only. The slow corner's
setup was judged by sign-off alone. Runs 1 to 6 were not rebuilt on the final scripts. The flow has
no step that reroutes router markers, and none was needed in runs 7 and 8.
