..
   ----------------------------------------------------------------------
   r10_closure.rst
   Frozen outline, exceptions, hold allowance and worst paths
   ----------------------------------------------------------------------

====================================================================
R10 Frozen outline, timing exceptions and worst paths on record
====================================================================

1 Frozen outline
================

The sign-off limits now hold each level's die area to the outline of record, and commit 0e77c4b
states every outline as numbers in the level's layout settings: the die and core boxes of both
partitions, and the top's die, notch origin and partition places. The floorplan no longer derives
them from the synthesized cell area or the partitions' views. It checks instead that the frozen
places keep the plan's strip, gaps, spine, notch channel and margins, that the places lie on the
partitions' track grid and the notch on the site and row grid, and that each slice keeps lane
channels of at least 8 um.

The floorplan of every level was run again from the same netlists at that commit. Each
``2_floorplan.odb`` is byte-identical to the one of R09, so no later stage of the partitions had
new inputs. The top's later stages reran, since its settings file changed, and gave a routed DEF
and GDS that are byte-identical to those of R09, as the sums below show.

.. code-block:: text

   2e5d0e7a0c724093a711f6ec31b0a66b  build/nbms_slice/2_floorplan.odb   (before and after)
   dc4358f73c878b481845e1aff686bef1  build/nbms_xbar/2_floorplan.odb    (before and after)
   6c993c8c35e25dfe7c15a88e5ce6b862  build/nbms_top/2_floorplan.odb     (before and after)
   ae45a3176b08c71f603874f8b1a2989a  build/nbms_slice/6_final.def       (before and after)
   4ec1af31ac56886faee0d947c6721caa  build/nbms_xbar/6_final.def        (before and after)
   dd8141cb2dc88c085cdb364d9c9e3e24  build/nbms_top/6_final.def         (before and after)

The GDS and the partitions' LEF abstracts compared equal byte for byte as well, so the die, core,
pins and macro places are unchanged. Each new check was seen to fail once: with ``u_slice_1``
moved 0.432 um east the top's floorplan stopped with "notch channel of 5.616 um is under 6.048
um", and with a least lane channel of 13 um the slice's stopped with "lane channel of 12.68 um is
under 13.00 um". A first version of the notch check used the die's snap of 0.9 um, on which the
notch's 117.720 um does not lie, and stopped the top; the check now uses the site width and two
rows.

2 Timing exceptions
===================

Sign-off of the top reports 14 exceptions and 3,072 excepted endpoints (R09, and the timing run of
this record). A static timing session on sign-off's layout and parasitics of the top listed, for
each exception command, the endpoints that its from and to lists reach. The ten path exceptions
account for all 3,072, and the four others are the case analyses of ``test_mode``, ``scan_en`` and
``scan_in``.

.. code-block:: text

   covers  set_max_delay   constraints/nbms_top.func.sdc:104    183    core_rst_n
   covers  set_false_path  constraints/nbms_top.func.sdc:105    183    core_rst_n, hold
   covers  set_max_delay   constraints/nbms_top.func.sdc:115      9    core to fabric
   covers  set_max_delay   constraints/nbms_top.func.sdc:116     18    fabric to core
   covers  set_false_path  constraints/nbms_top.func.sdc:117      9
   covers  set_false_path  constraints/nbms_top.func.sdc:118     18
   covers  set_max_delay   constraints/nbms_top.shift.sdc:114   104    core to fabric
   covers  set_max_delay   constraints/nbms_top.shift.sdc:115  1222    fabric to core
   covers  set_false_path  constraints/nbms_top.shift.sdc:116   104
   covers  set_false_path  constraints/nbms_top.shift.sdc:117  1222

The reset's 183 endpoints are the synchronizer's first stage and 182 endpoints behind the test-mode
bypass: 149 synchronous resets in the converter and sequencer, 24 decoder ready and valid outputs,
the five partitions' ``rst_n`` pins and a few more. Synthesis merged the bypass multiplexer into
the cell ``_04483_`` (OA222x2), whose inputs are ``!test_mode`` and ``core_rst_n``, ``test_mode``
and ``stage2_q``, and ``core_rst_n`` and ``stage2_q``. The last pair is the consensus term, which
keeps the pin's arc timed with ``test_mode`` held at 0, although the cell's output is then
``stage2_q`` alone. The plan's section 5.1 gives the argument, and the constraint's comment says
the same.

In shift mode, 1,299 of the 1,326 endpoints under the clock-crossing exceptions are scan-enable
pins, reached by the copy of the scan enable's input delay on the other domain's clock; the other
27 are the synchronizers. Narrowing the exceptions to the two domains' registers was tried. Timing
then passed with a hold miss of -135 ps at the fast corner on those pins, and sign-off's
constrained check failed, since these paths between the clocks had no bound.

.. code-block:: text

   fail hold/shift/FF: -0.13496 ns (at least 0), scan_en to u_seq.u_cmd_sync.stage1_q[16]$_DFF_P_/SE
   fail crossings/shift: core_clk to fabric_clk: no bound on the paths to u_regs.cmd_code_q[0]$_DFF_P_/SE,
        u_regs.cmd_code_q[1]$_DFF_P_/SE and 93 more; fabric_clk to core_clk: no bound on the paths to
        u_conv.busy_q$_DFFE_PP_/SE, u_conv.count_q[0]$_DFFE_PP_/SE and 1202 more

A false path through the scan enable port in place of the bound matched no path in sign-off's
exception check. The exceptions therefore stay by clock, and the comment now names what they
cover. Each of those pins is timed for setup and hold by its own domain's copy of the input delay.

3 Decoder input hold allowance
==============================

The crossbar's decoder inputs have a minimum input delay of -20 ps. At the fast corner, in sign-off's
layout and parasitics, the top's reference register for port budgets is clocked at 219.3 ps and the
crossbar's clock pin at 131.8 ps. The crossbar's own tree adds 112.8 ps to the batch queue's
registers that capture the decoder inputs, and its own reference register is clocked 19.7 ps
before them. The top's worst hold slack on a decoder input is 22.4 ps (``dec_rd_valid[1]`` into
``u_xbar``). The plan's section 5.2 derives the allowance from these arrivals.

A layout of the crossbar with the allowance at 0 ps, run in a separate checkout for this comparison
and not kept, counted the hold buffers in the fan-out of the decoder inputs of each routed netlist.

==========================  ================  ===================
Figure                      -20 ps (R09)      0 ps (comparison)
==========================  ================  ===================
hold buffers on dec inputs  2,138             1,119
hold buffers in all         5,183             3,957
instances, taps aside       23,857            22,633
==========================  ================  ===================

The comparison layout was not signed off, and the top was not timed with its views.

4 Worst paths
=============

Sign-off's timing of every configuration ran again on the layouts of section 1 (``--only
corners,parasitics,slack,exceptions,constrained``). The worst setup path is at the slow corner and
the worst hold path at the fast corner, both in functional mode. Depth counts the cells from the
launching register or input port to the capturing pin, and hold buffers are counted by name.

==============  ========  =========  ============================================  =====  ==========================
Configuration   Check     Slack      Start and end                                 Depth  What binds
==============  ========  =========  ============================================  =====  ==========================
nbms_slice      setup     +69.9 ps   ``lane_valid[1]`` to ``e_addr_q[24]``          8      input budget (539.2 ps)
                                                                                           and the E address select
nbms_slice_eco  setup     +32.9 ps   the same                                      8      the same, 37 ps shorter
nbms_slice      hold      +9.4 ps    ``wdata_q[39]`` to ``stage2_other_q[7]``       1      register to register,
                                                                                           no buffer
nbms_slice_eco  hold      +9.4 ps    the same                                      1      the same
nbms_xbar       setup     +57.0 ps   ``dec_wr_addr[59]`` to                        10     decoder budget (500 ps),
                                     ``u_queue.addr_fault[4]``                             5 hold buffers (183 ps)
nbms_xbar_eco   setup     +20.0 ps   the same                                      10     the same, 37 ps shorter
nbms_xbar       hold      +5.7 ps    ``u_queue.coef_fault[7]`` to                  1      register to register,
                                     ``g_entry[0].wr_inverse_q[21]``                       no buffer
nbms_xbar_eco   hold      +5.7 ps    the same                                      1      the same
nbms_top        setup     +57.9 ps   ``dec_wr_addr[59]`` to ``u_xbar``             1      decoder budget (440 ps)
                                                                                           and the crossbar's view
nbms_top_eco    setup     +35.9 ps   the same                                      1      the same at 425 ps
nbms_top        hold      +8.2 ps    ``ahb_hwrite`` to ``u_regs.dp_write_q``       3      bus input at 0 ps
nbms_top_eco    hold      +8.2 ps    the same                                      3      the same
==============  ========  =========  ============================================  =====  ==========================

The crossbar's +20.0 ps at 943.40 ps is set by the decoder address check. The path starts at the
decoder port with 500 ps outside, passes the port buffer, three hold buffers, the address range
check (AO331, AO332, AND3) and two more hold buffers, and ends at the fault register. The five hold
buffers take 183 ps, and they are there because of the -20 ps allowance of section 3. The top's
worst path is the same check seen through the crossbar's view. The ECO does not shorten it, since
the stage repairs only paths under its 10 ps margin.

.. code-block:: text

   nbms_xbar_eco  setup  dec_wr_addr[59] -> u_queue.addr_fault[4]$_SDFF_PP0_  slack 0.0200
     BUFx2_R BUFx4_R BUFx2_R BUFx6f_SL AO331x1_SL AO332x2_SL AND3x1_R BUFx4_R BUFx4_R SDFHx1_R
     (hold4787, hold4788, hold6830, input226, ..., hold4943, hold4944)

5 Design bench at the release bars
==================================

At a release only each configuration's design bench counts for the bench, coverage and mutant
checks. Copies of the three base configurations without their extra benches ran ``--only
bench,coverage,mutants``, first at commit ec51f16 and again with the bench of commit b1cc109. All
checks passed both times. The mutant results are below.

==============  ===============================  ===============================
Configuration   ec51f16: caught, survivors       b1cc109: caught, survivors
==============  ===============================  ===============================
nbms_slice      29 of 30, 19 of 20: 31, 106      30 of 30 (1 equivalent), 19 of 20: 106
nbms_xbar       28 of 30, 20 of 20: 0, 25        28 of 30, 20 of 20: 0, 25
nbms_top        29 of 30, 18 of 20: 1, 93, 106   30 of 30 (2 equivalent), 18 of 20: 93, 106
==============  ===============================  ===============================

.. code-block:: text

   note: survivor 31 (all): rtl/nbms_slice.sv:388: conv_e_valid stuck at 1 in
         'conv_e_valid & (conv_e_addr[1:0] == {1'(b), 1'(g)})', in the logic of e_conv_hit
   (b1cc109, mutants/runs/31.log.cmd)  BENCH FAIL: detector output beat 2 after CLEAR: expected LLRs 0

Slice mutant 31 was the one survivor that an input at the top's ports can reach. The CLEAR after a
detector pass of 20 symbols now catches it. The other survivors are argued unreachable in the
verification summary, section 2, and top mutant 1 was proved equivalent in the second run only
because its proof finished in time. The new exact ready check passed in every run of both benches,
and failed, as it should, on a scratch copy of the RTL that keeps ready high whenever the queue has
room ("rule gives 0 from 3 batches queued and ready 1"). A scratch STATUS that hides DETECT below
32 symbols failed the held passes at N = 2 and 16. ``make sim-lanes1`` ran the eleven runs at
LANES = 1 and all passed, with sweeps of 6,138 and 6,141 cycles.

6 Not run
=========

The comparison crossbar of section 3 had no sign-off. The worst paths are the first of each report
and were not searched for a second binding cause. The ECO configurations' frozen check stays open
as in R09.
