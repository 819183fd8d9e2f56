..
   ----------------------------------------------------------------------
   r25_irq_events.rst
   Interrupt events as toggles, the new tops and the release 2.3 run
   ----------------------------------------------------------------------

=====================================================
R25 Interrupt events, new tops, release 2.3
=====================================================

1 Cause
=======

The register block set IRQ_STATUS.DONE when the synchronized phase bits went from non-zero to zero,
and ERROR when a synchronized sticky bit rose. Both are levels sampled every 4 ns, so a level that
lasts less than one ``fabric_clk`` cycle could be missed:

- A DECODE written during CLEAR acts at the first edge at which the phase is IDLE. When that is the
  edge after CLEAR's end, the phase bits read 001, 000 for one core cycle, then 100, and the fabric
  sampled 001 and 100. DONE for CLEAR was never set.
- ERR_COEF and ERR_ADDR are set at the third core edge after the request's handshake. CLEAR_ERRORS
  clears them at its C4. A request at C2 sets the bit again at C5, so it reads 0 for one core cycle;
  a request at C1 sets it at C4, where the new error wins and the bit never falls. ERROR was lost
  while STATUS showed the bit.

The bench's new ``irq_events`` test (section 3) shows both on the RTL of release 2.2 at all three
core periods, with one lane and two: DONE lost at DECODE offsets 1 to 3 after CLEAR's end at every
phase of the write, ERROR lost for a request at C1 at every phase and at C2 at some phases.

2 Fix
=====

The sequencer flips a toggle at every phase end, and a toggle of ERR_COEF and one of ERR_ADDR at
every setting of that bit from 0 or in the cycle in which CLEAR_ERRORS acts. The three toggles cross
with the status through the status synchronizer, which grows from 9 to 12 bits. The register block
keeps the level rules and also sets DONE or ERROR when a toggle differs from its sample one cycle
earlier. A toggle change is not taken while CORE_RESET reads 1, since the sequencer's reset returns
the toggles to 0 one core edge after the synchronized reset that crosses to the fabric falls, nor at
the first edge after a fabric reset, so the reset rules of interface sections 12.1 to 12.3 hold as
before. Interface sections 7, 8, 11 and 12 state the result.

A first version had one error toggle for all four sticky bits. A review of the change with probes
of its own (design review, IE-1) showed that two bits set within one fabric cycle flipped it twice:
with ERR_ADDR at 1, a request at C0 set ERR_COEF from 0 at C3 and one at C1 set ERR_ADDR again at
C4, and no ERROR came in 40 of 40 phases. Each of the two bits that a request can set now has its own
toggle. ERR_CMD and CMD_DROPPED have none, because each stays 0 for at least a command handshake or
a core reset before the core sets it, which the fabric always samples.

The change is in ``nbms_seq`` and ``nbms_regs`` alone, so only the top's RTL changed. The top's
crossing tables (``[[crossing]]`` of the five top configurations) name the toggles.

3 Bench
=======

The ``irq_events`` test was written from the interface specification by another hand than the RTL
(verification document, section 1.5). It runs after the ``registers`` test in the same simulation
(``+test=registers +then=irq_events``), since sign-off takes at most twelve bench runs: a first
sign-off start with it as a thirteenth run failed the slice's design check with ``bench/runs: 13
runs (at most 12)``. Results of the test alone, with the simulator, at each core period against the
4 ns fabric clock:

=======================================  ===========  ===========  ===========
RTL                                      980.39 ps    943.40 ps    909.09 ps
=======================================  ===========  ===========  ===========
release 2.3, two lanes and one lane      pass         pass         pass
one error toggle for four bits           fail (16)    fail (20)    fail (24)
release 2.2                              fail         fail         fail
=======================================  ===========  ===========  ===========

The counts are ERROR misses in the two-bit trials, the same with one lane and two. On the RTL of
release 2.2 DONE is missing for DECODE at offsets 1 to 3 after CLEAR's end at all four phases (12
misses), and ERROR for a request at C1, and at C2 at some phases of the faster clocks. The twelve
runs of the bench pass at 980.39 ps, and the test also passes when built with Verilator. The check
cases ``case.bench-done-level`` and ``case.bench-error-level`` (the register block taking DONE or
ERROR from the levels alone) fail as they must: 12 and 41 misses, the first ``DECODE at 1 edges
from the end of CLEAR ... IRQ_STATUS.DONE clear after CLEAR ended`` and ``CLEAR_ERRORS with ERR_COEF
set, read with coefficient 0 at C1 ... IRQ_STATUS.ERROR 0, 1 expected, STATUS 00000104``.

4 Layouts
=========

The partitions' RTL did not change, and every partition DEF and GDS of the five revisions rebuilt
byte-identical to R24's. The top of every revision was laid out again from the changed RTL with the
settings of R24, except as below. SHA-256 of the routed files, first 16 hex digits:

==============================  ==================  ==================  =====================
Revision and level              DEF                 GDS                 Against R24
==============================  ==================  ==================  =====================
``base`` ``nbms_top``           6c7d0c504c12781e    983680e4724e872e    new layout
``eco`` ``nbms_top``            6c7d0c504c12781e    983680e4724e872e    the base, no change
``eco110`` ``nbms_top``         6c7d0c504c12781e    41a134b282a785ef    the base, no change
``recovered`` ``nbms_top``      a8cb75f59ebdc5ab    30a4152f50ba06ce    new layout
``grade110`` ``nbms_top``       0e0b6de380dc968e    4bf01ab2ff9df20e    new layout
partitions, every revision      as R24              as R24              same
==============================  ==================  ==================  =====================

The first layout of the recovered top (with the single error toggle) stopped at global routing with
``5_1_grt: setup WNS 22.0 ps ... hold WNS -1.4 ps`` and ``FAIL: timing is not met on the global
routes``. The failing ends were the slices' E responses into the converter (``u_slice_1/
conv_e_rsp_vec[17]`` to ``u_conv.g_rsp_pair[0].odd_vec_q[17]``). Their class keeps 15 ps at the
repair on the incremental global route, and lost 16.4 ps by the final route from scratch: the
converter's gated clock arrived 13 ps later there (320.6 to 333.8 ps at that register). A margin of
20 ps lost 21.9 ps on the next run (-1.9 ps), and 28 ps passes, so the recovered top keeps 28 ps for
that class. Since its layout is new, the recovered top also takes the grade's corrected chain walk,
which stops below a net shared with logic; with it the top closes with more setup (63.6 against
44.4 ps at the layout's own timing).

Layout timing of the tops (slow setup, fast hold, from the stage logs):

=============  ==================  ==================  ===========
Revision       R24                 R25                 Cells
=============  ==================  ==================  ===========
``base``       +39.8 / +8.8 ps     +66.5 / +7.7 ps     11,052
``recovered``  +46.7 / +8.6 ps     +63.6 / +5.8 ps     10,573
``grade110``   +58.1 / +12.6 ps    +46.9 / +13.2 ps    10,278
=============  ==================  ==================  ===========

The top's ECOs at 1.06 and 1.10 GHz change no instance of the new base top (``eco: 0 changed
instances of 11057``), as before, so their four frozen ``tool:`` rows stand with the new count.

.. image:: img/nbms_top_grade110_r25.png
   :width: 720

The pictures ``runs/img/nbms_top_base_r25.png``, ``nbms_top_recovered_r25.png`` and
``nbms_top_grade110_r25.png`` were written by ``scripts/record_picture.sh`` from the layout
pictures of the build.

5 Release run
=============

A clean clone of the release commit 125a2ea ran the steps below with four layout threads, in the
build folder of a first start. That start, at commit 42172ff, built the layouts (5 min 7 s) and
stopped at its first configuration: ``FAIL  design ... fail bench/runs: 13 runs (at most 12)``,
since the test was then a thirteenth bench run. The bench now runs it after ``registers`` (commit
4429f8c). ``make release`` started once the fifteen configurations of ``make signoff`` had ended,
beside its own checks for their last 38 minutes; no sign-off run overlapped another.

====================================================  =============  ====================================
Step                                                  Time           Result
====================================================  =============  ====================================
``make -j3`` of every layout and view target that     1 min 1 s      only the stages whose inputs
``make signoff`` needs                                               changed since the first start
``make signoff SIGNOFF_FLAGS=--record``               119 min 8 s    fifteen configurations (about 81
                                                                     min) and the own checks and
                                                                     analyses of every revision (about
                                                                     38 min), all passing
``make release``                                      77 min 5 s     ten SIGNOFF PASS, five FAIL at
                                                                     their pending rows
``make views``                                        0 min 14 s     165 files in 15 sets, check
                                                                     passed
====================================================  =============  ====================================

Every routed DEF and GDS of the clone equals the table of section 4, and the working checkout's
build gave the same files after the comment-only change of the top's constraints (commit 3e583d0).
CI passed on a fresh clone of 125a2ea with an empty HOME (5 min 26 s).

The fifteen verdict lines of ``make signoff``:

.. code-block:: text

   SIGNOFF PASS nbms_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nbms_xbar: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nbms_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN nbms_slice_eco (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN nbms_xbar_eco (not signed off): 26 passed; open: frozen; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN nbms_top_eco (not signed off): 27 passed; open: frozen, levels; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS nbms_slice_eco110: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN nbms_xbar_eco110 (not signed off): 25 passed; open: slack, goals; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN nbms_top_eco110 (not signed off): 27 passed; open: frozen, levels; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS nbms_slice_recovered: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nbms_xbar_recovered: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nbms_top_recovered: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS nbms_slice_grade110: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nbms_xbar_grade110: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nbms_top_grade110: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``make release`` gave the fifteen verdicts below and failed, as it must while ``signoff/pending``
has rows. Set for set they are R24's: the same ten pass and the same five fail at the same checks.
Each line counts one check fewer than R24's, since ``lock`` was not applicable in this clone: no
locked files lie beside it, and sign-off notes that nothing was compared. ``signoff lock`` in the
working checkout passed (``LOCK PASS``, 0 of 7 locked files changed), and no locked file changed
after R24. The same holds for the lines of ``make signoff`` above.

.. code-block:: text

   release: SIGNOFF PASS nbms_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release: SIGNOFF PASS nbms_xbar: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   release: SIGNOFF PASS nbms_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   release: SIGNOFF FAIL nbms_slice_eco (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, levels, faults
   release: SIGNOFF FAIL nbms_xbar_eco (not signed off): 27 passed; failed: frozen; not applicable: lock, macros, antenna, rebuilt, levels, faults
   release: SIGNOFF FAIL nbms_top_eco (not signed off): 28 passed; failed: frozen, levels; not applicable: lock, antenna, rebuilt, faults
   release: SIGNOFF PASS nbms_slice_eco110: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   release: SIGNOFF FAIL nbms_xbar_eco110 (not signed off): 26 passed; failed: slack, goals; not applicable: lock, macros, antenna, rebuilt, levels, faults
   release: SIGNOFF FAIL nbms_top_eco110 (not signed off): 28 passed; failed: frozen, levels; not applicable: lock, antenna, rebuilt, faults
   release: SIGNOFF PASS nbms_slice_recovered: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release: SIGNOFF PASS nbms_xbar_recovered: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   release: SIGNOFF PASS nbms_top_recovered: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   release: SIGNOFF PASS nbms_slice_grade110: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release: SIGNOFF PASS nbms_xbar_grade110: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   release: SIGNOFF PASS nbms_top_grade110: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   release: not every configuration is signed off at the release bars

``make signoff``'s ``--record`` changed only the top's rows of ``runs/signoff.csv``: setup
+57.9 to +63.1 ps, hold +8.2 to +7.0 ps, cells 1,416.3 to 1,352.4 um2 of area and 3,806 to 3,845
synthesized, excepted endpoints 3,072 to 3,116 (base); setup +53.1 to +78.2 ps and hold +8.0 to
+5.4 ps (recovered); setup +59.8 to +58.5 ps and hold +12.4 to +12.8 ps (grade). The top's
excepted endpoints, by exception, are in plan section 5.1; the status synchronizers' 12 endpoints
and the 186 of the reset are read from sign-off's exception table (``covers`` lines of
``timing/func/SS/audit.tsv``). Mutants at the top: 30 of 30 caught, 2 proved equivalent, control
18 of 20 with the survivors 93 and 106 of earlier runs, so no mutant of the new logic survived.

6 Own checks
============

``make checks`` ran inside ``make signoff`` and every check passed. Some lines:

.. code-block:: text

   PASS reset states: 8 control outputs over 1332 samples in 3 runs (release together, core_first, bus_first), each known after every reset
   PASS scan chains: nbms_top 6_final: 24 chains of 103 to 1060 flops, 7496 scan flops in 3 netlists
   PASS flat timing: 6_final, 4 sessions, worst setup 60.8 ps (func slow), worst hold 5.7 ps (func fast)
   PASS flat timing: eco/6_final, 4 sessions, worst setup 38.8 ps (func slow), worst hold 5.7 ps (func fast)
   PASS flat timing: eco110/6_final, 4 sessions, worst setup 24.1 ps (func slow), worst hold 5.6 ps (func fast)
   PASS flat timing: recovered/6_final, 4 sessions, worst setup 78.2 ps (func slow), worst hold 4.8 ps (func fast)
   PASS flat timing: grade110/6_final, 4 sessions, worst setup 68.7 ps (func slow), worst hold 8.1 ps (func fast)
   PASS port clocks: slow 5069 registers at mean 405.8 ps, worst 37.9 ps off (limit 49.0), fast 5069 registers at mean 219.7 ps, worst 23.0 ps off (limit 49.0)
   PASS slvt share: nbms_top 6_final 8.2% (911 of 11052 cells), limit 35%
   PASS eco changes: nbms_top: 0 of 11057 instances changed (0.00%), 0 added, 0 removed, 0 resized, 0 moved; limit 3.0%

The hold census, which had failed on the working build with ``cannot classify hold7758: driver
partition u_slice_3/conv_e_rsp_valid, sinks logic``, counts such a buffer with the combinational
gate inputs since commit 693af9e. Hold buffers of the new layouts, each slice counted four times:

=============  ==========================  ==========================
Revision       R24                         R25
=============  ==========================  ==========================
``recovered``  5,597, 197 on scan hops     6,013, 197 on scan hops
``grade110``   6,310, 305 on scan hops     6,563, 279 on scan hops
=============  ==========================  ==========================

The recovered top's count rose from 433 to 849 with its 28 ps class margin, and the grade's top
from 571 to 824. Both stay within the bars of 8,000 and 1,000.

7 Not run or not checked
========================

- The bench's new test checks IRQ_STATUS once each trial has settled, not the edge at which the
  bit rises, and it does not force a toggle change during a core reset or at the first edge after
  a fabric reset. The hardware window in which a toggle and its level are sampled one edge apart is
  stated, not simulated.
- Power of ``recovered`` against release 1.2 (README) was not compared again; its top's workload
  power is now 94.45 mW against 94.27 mW in R20.
- ``make check-cases`` ran on the working build, not in the release clone: each of its 15 cases,
  the two new ones included, failed as it must (1 min 17 s).
- CI passed again on a fresh clone of 976b350, which holds these records, with an empty HOME (4 min
  24 s).
