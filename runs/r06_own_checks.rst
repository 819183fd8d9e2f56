..
   ----------------------------------------------------------------------
   r06_own_checks.rst
   Own sign-off checks on the routed levels and ECO headroom
   ----------------------------------------------------------------------

=============================================
R06 Own checks on the routed levels, headroom
=============================================

1 Run
=====

``make checks`` and ``make eco-headroom`` on the routed databases of R03, R04 and R05, with the
parasitics of the sign-off runs, at commit of ``Add the ECO headroom count``. Each check was
seen to fail once on a bad input (``make check-cases``; the headroom count with a 100 ps margin
and a 0.01% budget failed at every level).

2 Result
========

Every check but one passed.

.. code-block:: text

   PASS scan chains: nbms_top 6_final: 24 chains of 93 to 1060 flops, 7481 scan flops in 3 netlists
   PASS reset states: 8 control outputs over 1332 samples in 3 runs (release together, core_first, bus_first)
   PASS flat timing: 6_final, 4 sessions, worst setup 77.5 ps (func slow), worst hold 1.4 ps (func fast)
   PASS port clocks: slow 5069 registers at mean 398.5 ps, worst 20.8 ps off (limit 49.0), fast ... worst 13.1 ps off
   PASS utilization: nbms_slice 6_final 53.6% (1380 um2 of cells over 8190 um2 of core less 5618 um2 of SRAM), target 54%
   FAIL utilization: nbms_xbar 6_final 53.0% (3378 um2 of cells over 6370 um2 of core less 0 um2 of SRAM), target 52%
   PASS channels: nbms_top 6_final widest 12.000 um (u_slice_2 to u_slice_0) of 7 channels, limit 12 um
   PASS slvt share: nbms_slice 0.6%, nbms_xbar 8.1%, nbms_top 9.3%, limit 35%
   PASS sram power: 6 SRAMs, least counted 3.000 mW against 3.0
   eco headroom: nbms_slice  0 endpoints under 36.99 ps,  8849 instances, budget 265 (3%)  PASS
   eco headroom: nbms_xbar   0 endpoints under 36.99 ps, 22771 instances, budget 683 (3%)  PASS
   eco headroom: nbms_top    0 endpoints under 36.99 ps, 11149 instances, budget 334 (3%)  PASS

Flat timing across the hierarchy gave the figures below.

======  ======  ===========  ===========
Mode    Corner  Setup (ps)   Hold (ps)
======  ======  ===========  ===========
func    slow         +77.5         +6.4
func    fast        +271.2         +1.4
shift   slow      +3,992.9         +3.7
shift   fast      +4,976.9         +1.4
======  ======  ===========  ===========

The top's tree reaches the partitions' clock pins early by their own insertion delay, so the
5,069 port registers of all levels are clocked within 33 ps of each other at the slow corner.

3 Cause and fix of the miss
===========================

The crossbar's outline was derived from placement at 52%. The clock tree and the hold repair on
the 840 decoder inputs (4,092 buffers) added six points, to 53.0%. An outline about 2% larger
would close it. It stays listed in ``signoff/pending``, since the outline is fixed at freeze.

4 Not checked
=============

The worst hold across the hierarchy is 1.4 ps at the fast corner, against 9.5 ps and 6.1 ps in
the partitions alone, which leaves no margin for the ECO rounds. The headroom count of 0 rests
on flat timing at the slow corner with the 1.02 GHz constraints; no run at 943.40 ps has been
made.
