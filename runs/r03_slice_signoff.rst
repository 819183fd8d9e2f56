..
   ----------------------------------------------------------------------
   r03_slice_signoff.rst
   Bank slice routed and signed off at 1.02 GHz
   ----------------------------------------------------------------------

=====================================
R03 Bank slice, routed and signed off
=====================================

1 Run
=====

``make nbms_slice.final`` with the flow of commit b5621ce, then ``signoff run
signoff/nbms_slice.toml --record`` on the result, at commit 8481d07. The slice's RTL is that of
commit ``Drop the slice's access assertions``, whose netlist is identical to the one laid out.

2 Result
========

The whole run ended as follows.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 130 s
   PASS  ir           2 of 2 items passed, 567 s
   PASS  gatesim      20 of 20 items passed, 607 s
   PASS  mutants      2 of 2 items passed, 645 s
   PASS  drc          3 of 3 items passed, 648 s
   SIGNOFF PASS nbms_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The stages of the flow and the sign-off figures are listed below.

=============================  ===========  ===========  ===========  ========
Stage                          Setup WNS    Hold WNS     Overflow     Cells
=============================  ===========  ===========  ===========  ========
clock tree, before repair      +10.0 ps     -23.7 ps     none         8,426
clock tree, after repair       +56.1 ps     +6.7 ps      none         8,426
global route                   +45.3 ps     +10.1 ps     0            8,843
final (flow's extraction)      +54.0 ps     +9.7 ps      0            8,843
sign-off, SS and FF            +70.8 ps     +9.5 ps      0 DRC        8,843
=============================  ===========  ===========  ===========  ========

Other sign-off figures: clock latency 244 ps, skew 11.6 ps, port-register skew 6.6 ps, clock slew
28.9 ps, static drop 0.51% (3.6 mV, limit 1.0%), power 21.3 mW of which 18.1 mW in the SRAMs,
router violations 0. The utilization as the specification defines it (cells over the core less
the SRAMs) is 53.6% against the 54% target.

The SRAM clock pins lead the registers by 123 ps at the slow corner and 67 ps at the fast one,
above the 55 ps that DR-12 asks for, and hold at the SRAM inputs closed with the fast-corner
repair.

.. image:: img/nbms_slice.png
   :width: 50%

3 Decisions
===========

The first whole run failed structure on two unread inputs, ``lane_addr[0]`` and
``lane_addr[11]``. They are the memory-group bit of each lane's local address, which each lane
fixes at two lanes, and they are now listed with that reason. The same run's instance power
gave 2.880 mW for each D SRAM and at least 2.910 mW for each E SRAM, so ``power.macro_mw`` adds
0.121 mW and 0.090 mW to bring each to the 3.0 mW that the drop run must count (DR-13). These
SRAM figures rest on the typical-only fakeram views and are estimates.

4 Not checked
=============

The slice's Liberty views for the top were written in this flow but are not compared with the
slice's own timing by any check. Hold inside the slice is 9.5 ps, which leaves little for the
4 to 6 ps by which flat timing has read hold worse than a block alone.
