..
   ----------------------------------------------------------------------
   r01_first_synthesis.rst
   First synthesis of every level and the lane count
   ----------------------------------------------------------------------

=================================
R01 First synthesis, lane count
=================================

1 Run
=====

``make synth`` on the RTL of commit 24d07f9 (crossbar) and its parents, slow corner libraries
(RVT and LVT, no SLVT), registers kept, the functional SDC of each level. Partitions are black
boxes at the top.

2 Result
========

The first synthesis of each level gave the figures below, from ``build/flow_synth/summary.txt``.
Slack is the open timer's, with ideal clocks.

==========  =======  =========  ===========  ============  ==========  ========
Level       Cells    Registers  Cells (um2)  SRAMs (um2)   Slack (ps)  Planned
==========  =======  =========  ===========  ============  ==========  ========
nbms_slice  7,039    1,970      1,050.0      5,503.8       +42.7       20,000
nbms_xbar   16,292   4,157      2,513.1      0             +56.7       20,000
nbms_top    3,786    1,276      605.1        0             +43.1       12,000
==========  =======  =========  ===========  ============  ==========  ========

With four slices the design has 48,234 synthesized cells against a plan of about 112,000 as
placed. The slices come to a third of the plan's estimate because the merge was built as a rank
sort over eight candidates in three stages, with one-hot selects and no per-candidate sort
network, and because the D gather needs only one word register per memory group.

3 Decision
==========

The lane count stays at two (``LANES`` in ``nbms_pkg``). Two lanes come nearest to the planned
sizes, and at one lane the slice would fall to 5,238 cells and the read and write sweeps would
take 6,138 cycles each, over the 3,072-cycle bound (DR-8). No logic was added to reach a size.

The partition outlines were derived again from these areas (R02), which made the slice about
92 x 91 um instead of the plan's 111 x 105 um.

4 Not checked
=============

The partition inputs pass a choice (slice) or an error compare and inverse table (crossbar) in
front of their first register, so the partition budgets give inputs 45% of the period inside
and outputs 25%. This departs from a plain register behind every pin and is stated in the
integration notes.
