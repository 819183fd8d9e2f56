..
   ----------------------------------------------------------------------
   release_notes.rst
   Release history of Sylph-NBMS
   ----------------------------------------------------------------------

========================
Sylph-NBMS release notes
========================

----------
1 Releases
----------

Sylph-NBMS is the nonbinary LDPC message store of a disk read-channel SoC, built on ASAP7 as three
sign-off levels: four bank slices (``nbms_slice``), the permutation crossbar (``nbms_xbar``) and the
top (``nbms_top``). Each release is one commit, taken from a clean clone through a release run
whose record gives every verdict. The releases are listed below, newest first.

=======  ================  ===========  =====================================  ==============================
Release  Commit            Release run  Revisions                              SIGNOFF PASS at the release bars
=======  ================  ===========  =====================================  ==============================
2.3      125a2ea           R25          ``base``, ``eco``, ``eco110``,         as 2.1 (ten)
                                        ``recovered``, ``grade110``
2.2      852eba7           R24          ``base``, ``eco``, ``eco110``,         as 2.1 (ten)
                                        ``recovered``, ``grade110``
2.1      1cb170e           R23          ``base``, ``eco``, ``eco110``,         base, recovered and grade
                                        ``recovered``, ``grade110``            levels, 1.10 GHz slice (ten)
2.0      bb52d86           R21          ``base``, ``eco``, ``eco110``,         base and recovered levels,
                                        ``recovered``                          1.10 GHz slice (seven)
1.2      fdbc192           R18          ``base``, ``eco``, ``eco110``          base levels, 1.10 GHz slice
                                                                               (four)
1.1      af09074           R16          ``base``, ``eco``, ``eco110``          base levels (three)
1.0      9777f88           R12          ``base``, ``eco``                      base levels (three)
=======  ================  ===========  =====================================  ==============================

The sections of releases 1.0 to 2.1 hold the README text of each release as it stood after its
release run, under new headings. "This file" in them means that README, and the files they name are
those of the release commit.

-------------
2 Release 2.3
-------------

Release 2.3 mends the interrupts of the register block. A phase end, or a setting of ERR_COEF or
ERR_ADDR, whose level lasted less than one ``fabric_clk`` cycle could be missed by the fabric's
samples, so IRQ_STATUS.DONE or ERROR was lost: a DECODE written during CLEAR that acted at the edge
after CLEAR's end, or an error that a request set again one edge after CLEAR_ERRORS cleared it. The
sequencer now flips a done toggle at every phase end and a toggle of each of the two bits at every
setting, and the register block takes a toggle change as an event besides the level rules
(interface specification, sections 8 and 11). The change is in the top's RTL alone, so the top of
every revision was laid out again and signed off, and the partitions' databases rebuild
byte-identical to release 2.2's. R25 records the cause, the review of the change, the new bench
test, the layouts and the release run.

2.1 Release and verdicts
~~~~~~~~~~~~~~~~~~~~~~~~

The release is commit 125a2ea. Its release run (R25) took a clean clone through the layouts
(1 min 1 s, with the build folder of a first start whose sign-off stopped at the slice's design
check), ``make signoff SIGNOFF_FLAGS=--record`` (119 min 8 s, every own check passing), ``make
release`` (77 min 5 s) and ``make views`` (14 s, 165 files in 15 sets). The fifteen verdicts are release 2.2's:
SIGNOFF PASS at the release bars for the three levels of ``base``, ``recovered`` and ``grade110``
and for ``nbms_slice_eco110``, and the five others fail only at their rows of ``signoff/pending``.
Sign-off's ``lock`` check was not applicable in the clone, which has no locked files beside it;
``signoff lock`` passed in the working checkout (R25, section 5). CI passed on a fresh clone of
125a2ea with an empty HOME (5 min 26 s).

2.2 Closed
~~~~~~~~~~

- DONE for a phase that the next one follows within one fabric cycle, and ERROR for an ERR_COEF or
  ERR_ADDR that CLEAR_ERRORS clears and a request sets again within one cycle. The bench's
  ``irq_events`` test (run after ``registers``) fails on release 2.2's RTL and passes at the three
  core periods with two lanes and one.
- The interface specification states the edge at which ERR_COEF and ERR_ADDR are set and how an
  error at the edge of CLEAR_ERRORS is ordered against it, the end of each phase, the edges at
  which the decoder and detector ports open and close, and that ``irq`` follows one cycle later.
  Three false statements of the specification and the integration notes are corrected.
- The recovered top uses the corrected chain walk, so the limit of release 2.2 on it is gone.

2.3 Open
~~~~~~~~

The rows of ``signoff/pending``, unchanged but for the top's instance count (11,057): the four
frozen ``tool:`` rows, the crossbar's 1.10 GHz ECO setup miss (-2.5 ps) with its goals row, and the
1.10 GHz ECO top's levels row.

2.4 Limits
~~~~~~~~~~

The limits of release 2.2 (section 3.4) stand, but for the recovered top's chain walk, with the
additions below:

- The bench does not test a toggle change during a core reset or at the first edge after a fabric
  reset directly, nor the hardware window in which a toggle and its level are sampled one edge
  apart, where the bit is set at two successive edges (``doc/verification.rst``, section 1.5).
- The recovered top keeps 28 ps of hold margin for the slices' E responses into the converter,
  which lost up to 21.9 ps between the repair's incremental global route and the final one, and so
  holds 849 hold buffers against 433 in release 2.2 (R25, section 4).

-------------
3 Release 2.2
-------------

Release 2.2 changes no result of the design. The five revisions (``base``, ``eco``, ``eco110``,
``recovered``, ``grade110``) are built by one flow: the clock-tree and global-route stages read each
revision's settings for a level, and one make include generates the layout rules of every revision
from one table of revisions. Every own check and analysis has one name that takes the revision, and
``make checks.REVISION`` runs all that apply to one revision. The README returns to its specified
form, and the release history moves into this document. R24 records the merge, what stays apart
and why, and the release run.

3.1 Release and verdicts
~~~~~~~~~~~~~~~~~~~~~~~~

The release is commit 852eba7. Its release run (R24) took a clean clone with an empty build folder
through the layouts (5 min 16 s), ``make signoff SIGNOFF_FLAGS=--record`` (203 min 16 s, every own
check passing), ``make release`` (168 min 53 s) and ``make views`` (1 min 42 s, 165 files in 15 sets). Every routed DEF and GDS of
the five revisions, and the ECO change lists, are byte-identical to R23's, and the fifteen verdicts
are R23's: SIGNOFF PASS at the release bars for the three levels of ``base``, ``recovered`` and
``grade110`` and for ``nbms_slice_eco110``, and the five others fail only at their rows of
``signoff/pending``. CI passed on a fresh clone of 852eba7 with an empty HOME (9 min 50 s).

3.2 Closed
~~~~~~~~~~

- One flow for the five revisions, each result byte-identical to release 2.1's.
- The top's floorplan targets, which had read the notch from settings that the frozen outline
  replaced, pass again at the base and the grade; ``case.notch-cell`` fails as it must.
- The scripts that read sign-off's timing tables, the layout's slack tables and DEF components
  share one reader each, and fail on a table cut short.

3.3 Open
~~~~~~~~

The rows of ``signoff/pending``, unchanged from release 2.1: the four frozen ``tool:`` rows (tried
again with signoff 1.6d in R24), the crossbar's 1.10 GHz ECO setup miss (-2.5 ps) with its goals
row, and the 1.10 GHz ECO top's levels row.

3.4 Limits
~~~~~~~~~~

The limits of release 2.1 (section 4.4) stand, with the change and the additions below:

- The recovered top keeps the chain walk that goes on through a repair buffer shared with logic,
  since the corrected walk changed its layout. Its one such buffer, on chain 22, keeps its last flop,
  so no logic moves (R24, section 1).
- The design bench loop stands twice in the simulation include, once at each size (R24, section 3).
- ``scripts/cell_spread.py``, a hand-run analysis of the crossbar's spread, stops on the top and
  misreads the slice's row area (R24, section 4).

3.5 Make targets
~~~~~~~~~~~~~~~~

The targets of release 2.2 replace the per-revision names of earlier releases as below. ``make
REVISION`` builds every level of one revision and ``make LEVEL.REVISION`` one level, so ``make eco``
now builds the 1.06 GHz revision alone. A check named without a revision (``make scan-chains``,
``make flat-timing``, ``make eco-changes``, ``make macro-places``) runs for every revision where it
applies. ``make LEVEL.final``, the base stage targets, ``signoff``, ``release``, ``views``, ``ci``,
``synth``, ``bumps``, ``model``, ``check-cases``, ``eco-changes.REVISION.LEVEL`` and
``reset-states`` are unchanged.

+---------------------------------------+------------------------------------------------------------+
| Release 2.2                           | Earlier names                                              |
+=======================================+============================================================+
| ``checks.REVISION``                   | ``rec-checks``, ``g-checks``                               |
+---------------------------------------+------------------------------------------------------------+
| ``scan-chains.REVISION.LEVEL``        | ``scan-chains.LEVEL``, ``rec-scan-chains.LEVEL``,          |
|                                       | ``g-scan-chains.LEVEL``                                    |
+---------------------------------------+------------------------------------------------------------+
| ``flat-timing.REVISION``              | ``flat-timing``, ``rec-flat-timing``, ``g-flat-timing``,   |
|                                       | ``eco-flat-timing.REVISION``                               |
+---------------------------------------+------------------------------------------------------------+
| ``port-clocks.REVISION``              | ``port-clocks``, ``rec-port-clocks``, ``g-port-clocks``    |
+---------------------------------------+------------------------------------------------------------+
| ``layout-targets.REVISION.LEVEL``     | ``layout-targets.LEVEL``, ``rec-layout-targets.LEVEL``,    |
|                                       | ``g-layout-targets.LEVEL``                                 |
+---------------------------------------+------------------------------------------------------------+
| ``floorplan-targets.REVISION.LEVEL``  | ``LEVEL.targets``                                          |
+---------------------------------------+------------------------------------------------------------+
| ``sram-power.REVISION``               | ``sram-power``, ``rec-sram-power``, ``g-sram-power``       |
+---------------------------------------+------------------------------------------------------------+
| ``macro-places.REVISION.LEVEL``       | ``rec-macro-places.LEVEL``, ``g-macro-places.LEVEL``       |
+---------------------------------------+------------------------------------------------------------+
| ``hold-census.REVISION``              | ``hold-census``, ``rec-hold-census``, ``g-hold-census``    |
+---------------------------------------+------------------------------------------------------------+
| ``hold-loss.REVISION.LEVEL``          | ``rec-loss.LEVEL``, ``g-loss.LEVEL``                       |
+---------------------------------------+------------------------------------------------------------+
| ``allowance.REVISION``                | ``rec-allowance.recovered``, ``rec-allowance.base``,       |
|                                       | ``g-allowance``                                            |
+---------------------------------------+------------------------------------------------------------+
| ``reset-hold.REVISION``               | ``g-reset-hold``                                           |
+---------------------------------------+------------------------------------------------------------+
| ``port-reference.REVISION.LEVEL``     | ``g-reference.LEVEL``                                      |
+---------------------------------------+------------------------------------------------------------+
| ``gate-enables.REVISION``             | ``g-gates``                                                |
+---------------------------------------+------------------------------------------------------------+
| ``port-needs`` with                   | ``g-port-needs``                                           |
| ``NEEDS_REVISIONS``                   |                                                            |
+---------------------------------------+------------------------------------------------------------+
| ``hold-diagnosis.base.LEVEL``         | ``rec-diagnosis.LEVEL``                                    |
+---------------------------------------+------------------------------------------------------------+

``make LEVEL.REVISION-views`` writes the abstract and timing views of one level, and ``make
LEVEL.REVISION-place`` and ``make LEVEL.REVISION-grt`` the placed and globally routed stages of a
revision that is laid out (``base``, ``recovered`` from the clock tree on, ``grade110`` from
placement on).

-------------
4 Release 2.1
-------------

4.1 Release and verdicts
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 hands Sylph-NBMS to chip integration in five revisions: the 1.02 GHz base, the
1.06 GHz and 1.10 GHz timing ECOs on the base's frozen routed databases (``eco``, ``eco110``), the
recovered 1.02 GHz layout, and, new, the 1.10 GHz grade (``grade110``), a new layout of the same
frozen RTL and netlist closed at 909.09 ps for a later tapeout. ``eco110`` stays the 1.10 GHz ECO
revision of record. The release is commit 1cb170e. Against release 2.0 (bb52d86) it adds the grade's
constraints, layout scripts, configurations, own checks and documents; no RTL, and no constraint,
flow script or configuration of the released revisions, changed. Its release run (R23, in
``runs/r23_release.rst``) took a fresh clone with an empty build folder through the layouts
(``make -j2``, 5 min 22 s), ``make signoff SIGNOFF_FLAGS=--record`` (113 min 58 s), ``make release``
on all fifteen configurations (80 min 53 s) and ``make views`` (37 s, 165 files in 15 sets, check
passed). The figures in this section come from that run. Every routed DEF and GDS of the four released revisions came out byte-identical to R21's, and the
grade's to those of R22. ``make ci`` passed on a fresh clone of 1cb170e with an empty HOME, in 5 min
26 s.

The table below gives the release verdicts by level and revision.

+----------------+------------------+------------------+------------------+------------------+--------------------+
| Level          | 1.02 GHz         | 1.06 GHz ECO     | 1.10 GHz ECO     | 1.02 GHz         | 1.10 GHz grade     |
|                |                  |                  |                  | recovered        |                    |
+================+==================+==================+==================+==================+====================+
| ``nbms_slice`` | SIGNOFF PASS     | FAIL at the      | SIGNOFF PASS     | SIGNOFF PASS     | SIGNOFF PASS;      |
|                |                  | frozen ``tool:`` |                  |                  | setup +50.0 ps,    |
|                |                  | row only         |                  |                  | hold +10.1 ps      |
+----------------+------------------+------------------+------------------+------------------+--------------------+
| ``nbms_xbar``  | SIGNOFF PASS     | FAIL at the      | FAIL: setup      | SIGNOFF PASS     | SIGNOFF PASS;      |
|                |                  | frozen ``tool:`` | -2.5 ps (slack,  |                  | setup +55.0 ps,    |
|                |                  | row only         | goals)           |                  | hold +8.1 ps       |
+----------------+------------------+------------------+------------------+------------------+--------------------+
| ``nbms_top``   | SIGNOFF PASS     | FAIL at the      | FAIL at the      | SIGNOFF PASS     | SIGNOFF PASS;      |
|                |                  | frozen ``tool:`` | frozen ``tool:`` |                  | setup +59.8 ps,    |
|                |                  | row and at       | row and at       |                  | hold +12.4 ps,     |
|                |                  | levels           | levels           |                  | drop 1.81%         |
+----------------+------------------+------------------+------------------+------------------+--------------------+

Every verdict above is that of ``make release``, at the release bars where nothing may be open: ten
configurations pass, and the five others fail only at their ``signoff/pending`` rows, so the target
exits 2. With the pending list, ``make signoff`` gave SIGNOFF PASS for the same ten and SIGNOFF OPEN
for the five. Each top read its own revision's partition runs.

The grade against the 1.10 GHz ECO is tabled in section 4.5; the top takes
99.78 mW as signed off, and 102.19 mW at the 1.10 GHz ECO's SRAM adders, against the ECO's 101.78 mW.

4.2 Closed
~~~~~~~~~~

- The 1.10 GHz grade is signed off at every level at 909.09 ps: SIGNOFF PASS at the release bars
  (``make release``) and in ``make signoff``, every own check passing, flat timing +63.0 ps setup and +8.1 ps hold, 6,310 hold buffers and 305
  on scan hops across the block, drop and SLVT share within their targets (R22, R23).
- The 1.02 GHz and recovered revisions and the 1.10 GHz slice stay signed off at the release bars,
  with the same DEF and GDS as release 2.0.
- The hand-off views of the five revisions and every level are built by ``make views`` and checked.

4.3 Open, as listed in ``signoff/pending`` (unchanged from release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``nbms_xbar_eco110:slack`` and ``:goals:setup_slack_ns``: the 1.10 GHz ECO crossbar misses by 2.5 ps
  at three enables of the batch queue's clock gates (R14), so the 1.10 GHz ECO revision is not
  signed off. The grade meets 909.09 ps with those gates moved down their branches.
- ``nbms_slice_eco:frozen``, ``nbms_xbar_eco:frozen``, ``nbms_top_eco:frozen`` and
  ``nbms_top_eco110:frozen``, with a ``tool:`` reason: the frozen check still stops with "frozen.start
  is the final layout itself" in signoff 1.6d (R23). ``make eco-changes`` stands in.
- ``nbms_top_eco110:levels``, since the crossbar's 1.10 GHz configuration is open.

4.4 Limits of the grade, beside those of release 2.0 below
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The grade's partition budgets leave the top wire 302.7 ps of a flat path, and the longest spine
  runs need 490.2 ps; the partitions' port paths at their ends use far less than their shares, and
  the top's sign-off and flat timing judge those paths end to end (``doc/plan.rst``, section 11.5).
- The decoder pins' 468.1 ps holds for the grade's own pair of top and crossbar, whose top adds
  54.3 ps on the crossbar's worst decoder input; the released pairs add up to 70.9 ps (GR-1).
- The crossbar's decoder hold allowance stays -14 ps: on the grade's arrivals it keeps at least
  4.2 ps in flat timing even where the crossbar's own hold were 0, above the +3.2 ps bar and under
  the aimed +6 ps, for which about -16 ps would be needed (R22, section 7).
- The queue's clock gates are 82 ICGx1 cells, one ahead of each leaf buffer of their branches, in
  place of 4; their latches clock every cycle.
- The recovered layout's chain walk would move logic wherever placement's repair shares a buffer
  between a chain's last flop, its scan output and logic. The recovered layout has no such buffer
  and passes equivalence; the grade uses a corrected walk (R22, section 5).
- The layout's own timing reads the top's handshake outputs about 73 ps better than sign-off, whose
  worst path to them starts at ``core_rst_n``, and reads outputs elsewhere 10 to 46 ps worse (R22,
  section 4).
- The independent reading of the grade's budgets, reference and gate move (GR-1 to GR-5) was made
  after its first three layout runs and before its final ones.

4.5 1.10 GHz grade
~~~~~~~~~~~~~~~~~~

The grade lays out the frozen netlist again at 909.09 ps from the base floorplan, so outlines,
partition pins and their order, macro places, power grid, bumps, clocks, uncertainty, OCV and the
top's budgets of the 1.10 GHz revision stay, and the partitions drop into the same top floorplan.
Its partition budgets are derived again at 909.09 ps from the measured needs of the released
layouts: 500.0 ps outside an input, 681.8 ps outside an output and 468.1 ps at the crossbar's decoder
pins (``doc/plan.rst``, section 11.5). The batch queue's clock gates, whose enables kept 22.2 ps
against the flow's 40 ps margin at the root of the tree, move two buffers down their branches and
keep 46.0 ps. The chains are taken by leaf clock net after the tree, hold is repaired by class with
each margin at least the loss measured on the grade itself, and shift mode is timed after the tree
and after global routing. Six layout runs, failed ones included, are in R22 (commit 1cb170e); its
figures come from the checkout's build, with the slice and crossbar of run 5 and the top of run 6.

The grade against the 1.10 GHz ECO revision is given below.

+--------------------------------+--------------------------+--------------------------------+------------------------+
| Figure                         | ``eco110`` (R21)         | ``grade110`` (R22)             | Bar                    |
+================================+==========================+================================+========================+
| Sign-off at 909.09 ps, every   | slice PASS; crossbar     | SIGNOFF PASS at every level    | PASS at every level    |
| level                          | -2.5 ps; top not signed  |                                |                        |
|                                | off                      |                                |                        |
+--------------------------------+--------------------------+--------------------------------+------------------------+
| Flat timing, every mode and    | +24.1 ps setup, +3.9 ps  | +63.0 ps setup, +8.1 ps hold   | setup at least 0, hold |
| corner                         | hold                     |                                | at least +3.2 ps,      |
|                                |                          |                                | +6 ps aimed at         |
+--------------------------------+--------------------------+--------------------------------+------------------------+
| Static drop, slice / crossbar  | 0.33% / 0.21% / 1.86%    | 0.36% / 0.26% / 1.81%          | 1.0% / 1.0% / 2.0%     |
| / top                          |                          |                                |                        |
+--------------------------------+--------------------------+--------------------------------+------------------------+
| SLVT share, slice / crossbar / | 3.0% / 9.5% / 9.0%       | 10.1% / 12.1% / 13.3%          | at most 35%            |
| top                            |                          |                                |                        |
+--------------------------------+--------------------------+--------------------------------+------------------------+
| Hold buffers across the block  | 12,043 (R15)             | 6,310                          | at most 8,000          |
| (slice x4)                     |                          |                                |                        |
+--------------------------------+--------------------------+--------------------------------+------------------------+
| Scan hop buffers across the    | 4,810 (R15)              | 305                            | at most 1,000          |
| block                          |                          |                                |                        |
+--------------------------------+--------------------------+--------------------------------+------------------------+
| Scan                           | 24 chains, shift passes  | the same 24 chains, longest    | the same               |
|                                |                          | 1,060 flops (core) and 93      |                        |
|                                |                          | (fabric), shift passes         |                        |
+--------------------------------+--------------------------+--------------------------------+------------------------+
| Setup / hold, slice            | +7.5 / +7.3 ps           | +50.0 / +10.1 ps               | at least 0             |
+--------------------------------+--------------------------+--------------------------------+------------------------+
| Setup / hold, crossbar         | -2.5 / +5.5 ps           | +55.0 / +8.1 ps                | at least 0             |
+--------------------------------+--------------------------+--------------------------------+------------------------+
| Setup / hold, top              | +27.1 / +8.2 ps          | +59.8 / +12.4 ps               | at least 0             |
+--------------------------------+--------------------------+--------------------------------+------------------------+
| Power, slice / crossbar / top  | 22.93 / 6.57 / 101.78 mW | 22.32 / 7.13 / 99.78 mW (22.92 | reported               |
|                                |                          | / 7.13 / 102.19 mW at          |                        |
|                                |                          | ``eco110``'s SRAM adders)      |                        |
+--------------------------------+--------------------------+--------------------------------+------------------------+

The grade's SRAMs take 3.095 mW each at least at 909.09 ps, 95 uW above the 3.0 mW floor, so its
configurations add only 0.001 mW an SRAM, the least that sign-off accepts. The top's power is
R23's, whose sign-off runs of the grade gave the same figures as R22's on the same DEF and GDS.

4.6 Targets and results
~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the runs named in the table: R21 is release 2.0's run at bb52d86, whose layouts and figures of the released revisions equal those of R18 (release 1.2), R16 (release 1.1) and, for the base and 1.06 GHz revisions, R12; R13 and R14 are the 1.10 GHz rounds, and R20 the recovered layout's runs.

+------------------------+--------------------------------+----------------------------------------------+--------------+
| Target                 | Specification                  | Measured                                     | Run          |
+========================+================================+==============================================+==============+
| Core clock, base       | 1.02 GHz (980.39 ps)           | setup slack +69.9 ps slice, +57.0 ps         | R21          |
|                        |                                | crossbar, +57.9 ps top                       |              |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| Hold (FF corner)       | at least 0                     | +9.4 ps slice, +5.7 ps crossbar, +8.2 ps top | R21          |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| Core clock, ECO        | 1.06 GHz (943.40 ps)           | setup slack +32.9 ps slice, +20.0 ps         | R21          |
|                        |                                | crossbar, +35.9 ps top at sign-off; flat     |              |
|                        |                                | +40.7 ps setup, +3.2 ps hold                 |              |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| Core clock, speed      | 1.10 GHz (909.09 ps)           | setup slack +7.5 ps slice, -2.5 ps crossbar  | R21          |
| grade                  |                                | (missed), +27.1 ps top at sign-off; hold     |              |
|                        |                                | +7.3, +5.5, +8.2 ps; flat +24.1 ps setup,    |              |
|                        |                                | +3.9 ps hold                                 |              |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| ECO changes            | at most 3% of each level's     | 0 at every level at 1.06 GHz; 2.86% slice,   | R21          |
|                        | instances                      | 0.60% crossbar, 0 top at 1.10 GHz            |              |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| Fabric clock, scan     | 250 MHz, 100 MHz               | met in both modes                            | R21          |
| shift                  |                                |                                              |              |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| Uncertainty, OCV       | 30 ps setup, 8 ps hold, 5%     | in every SDC; sign-off ``sdc`` passes        | R21          |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| Detector, decoder,     | 345 / 330 / 318 ps, 440 / 425  | met at the top in every revision             | R21          |
| AHB-Lite ports         | / 409 ps, 2.0 ns               |                                              |              |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| Utilization            | slice 54%, crossbar 52%        | 52.7%, 51.8%                                 | R21          |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| Frozen outline         | die area of record, 8,465.3 /  | 8,465.26 slice, 6,858.43 crossbar, 59,500.40 | R21          |
|                        | 6,858.4 / 59,500.4 um2         | top                                          |              |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| Top channels           | at most 12 um                  | 12.0 um                                      | R21          |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| SLVT share             | at most 35%                    | 0.8% slice, 9.1% crossbar, 9.0% top; at      | R21;         |
|                        |                                | 1.10 GHz 3.0%, 9.5%, 9.0%                    | 1.10 GHz R16 |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| Static IR drop         | 1.0% a partition, 2.0% top     | 0.31% slice, 0.20% crossbar, 1.73% top       | R21          |
|                        |                                | (1.86% at 1.10 GHz)                          |              |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| SRAM power in the drop | at least 3.0 mW each           | 3.001 mW least, after ``power.macro_mw``     | R21          |
| run                    |                                |                                              |              |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| Port-register clock    | within 49 ps of the mean       | 30.2 ps (slow), 17.8 ps (fast), flat         | R21          |
| skew                   |                                |                                              |              |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| Flat timing across the | setup and hold at least 0      | +62.7 ps setup, +3.2 ps hold (1.02 GHz);     | R21          |
| levels                 |                                | +40.7 ps, +3.2 ps (1.06 GHz); +24.1 ps,      |              |
|                        |                                | +3.9 ps (1.10 GHz)                           |              |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| 1.10 GHz grade         | 909.09 ps at every level, new  | setup +50.0 / +55.0 / +59.8 ps, hold +10.1 / | R23, R22     |
|                        | layout                         | +8.1 / +12.4 ps; flat +63.0 ps setup,        |              |
|                        |                                | +8.1 ps hold; 6,310 hold buffers, 305 on     |              |
|                        |                                | scan hops; drop 0.37% / 0.26% / 1.81%        |              |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| Recovered revision     | 1.02 GHz, hold buffers and     | setup +70.9 / +64.0 / +53.1 ps, hold +9.9 /  | R21, R20     |
|                        | power below release 1.2        | +6.1 / +8.0 ps; flat +53.2 ps setup, +8.0 ps |              |
|                        |                                | hold; 5,597 hold buffers, 197 on scan hops   |              |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| Write and read sweeps  | 3,072 cycles each              | 3,072 and 3,072                              | workload run |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| Read latency, merge    | 12, 9 cycles                   | 9, 6                                         | workload run |
| visibility             |                                |                                              |              |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| Detector pass          | 4,096 cycles each way          | 4,096 and 4,096                              | workload run |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| Scan                   | full scan, 24 chains           | 24 chains of 93 to 1,060 flops, shifted      | R21          |
|                        |                                | through                                      |              |
+------------------------+--------------------------------+----------------------------------------------+--------------+
| Cells                  | about 112,000 placed (first    | 4 x 8,948 slice, 23,856 crossbar, 11,779 top | R21          |
|                        | estimate); 71,427 routed       | (71,427), taps aside                         |              |
|                        | (plan, corrected to the        |                                              |              |
|                        | measured sizes)                |                                              |              |
+------------------------+--------------------------------+----------------------------------------------+--------------+

-------------
5 Release 2.0
-------------

5.1 Release and verdicts
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 hands Sylph-NBMS to chip integration in four revisions: the 1.02 GHz base, the
1.06 GHz timing ECO and the 1.10 GHz speed grade (``eco110``), both ECOs made on the base's frozen
routed databases, and, new, the recovered revision, a second 1.02 GHz layout of the same frozen
netlist. It is commit bb52d86. Against release 1.2 (fdbc192) it adds the recovered layout, its
configurations, its own checks and its documents, and the bench test of commit 03bb739. No RTL,
and no constraint, flow script or configuration of the released revisions, changed. Its release
run (R21, in ``runs/r21_release.rst``) took a fresh clone with an empty build folder through ``make
signoff SIGNOFF_FLAGS=--record`` (99 min 16 s), ``signoff run --release`` on each of the twelve
configurations (66 min 2 s) and ``make views`` (27 s). The figures in this file come from that run
unless a row names another. Every routed DEF and GDS of the released revisions came out
byte-identical to release 1.2's (R18), and the recovered ones to R20's. ``make ci`` passed on a
fresh clone of bb52d86 with an empty HOME, in 5 min 5 s (R21).

The table below gives the release verdicts by level and revision.

+----------------+--------------------+----------------------+------------------------+----------------------+
| Level          | 1.02 GHz           | 1.06 GHz ECO         | 1.10 GHz ECO           | 1.02 GHz recovered   |
+================+====================+======================+========================+======================+
| ``nbms_slice`` | SIGNOFF PASS       | FAIL at the frozen   | SIGNOFF PASS; setup    | SIGNOFF PASS; setup  |
|                |                    | ``tool:`` row only;  | +7.5 ps, hold +7.3 ps, | +70.9 ps, hold       |
|                |                    | setup +32.9 ps, hold | 256 instances changed  | +9.9 ps              |
|                |                    | +9.4 ps              | (2.86%)                |                      |
+----------------+--------------------+----------------------+------------------------+----------------------+
| ``nbms_xbar``  | SIGNOFF PASS       | FAIL at the frozen   | FAIL: setup -2.5 ps at | SIGNOFF PASS; setup  |
|                |                    | ``tool:`` row only;  | three queue gate       | +64.0 ps, hold       |
|                |                    | setup +20.0 ps, hold | enables (slack,        | +6.1 ps              |
|                |                    | +5.7 ps              | goals); hold +5.5 ps,  |                      |
|                |                    |                      | 143 instances changed  |                      |
|                |                    |                      | (0.60%)                |                      |
+----------------+--------------------+----------------------+------------------------+----------------------+
| ``nbms_top``   | SIGNOFF PASS       | FAIL at the frozen   | FAIL at the frozen     | SIGNOFF PASS; setup  |
|                |                    | ``tool:`` row and at | ``tool:`` row and at   | +53.1 ps, hold       |
|                |                    | levels; setup        | levels; setup          | +8.0 ps, drop 1.73%  |
|                |                    | +35.9 ps, hold       | +27.1 ps, hold         |                      |
|                |                    | +8.2 ps, drop 1.80%  | +8.2 ps, drop 1.86%,   |                      |
|                |                    |                      | no instance changed    |                      |
+----------------+--------------------+----------------------+------------------------+----------------------+

Every verdict above is at the release bars, where nothing may be open. With the pending list, the
ECO configurations that fail give SIGNOFF OPEN. The release runs went level by level, and the base
top's first run read the 1.06 GHz partitions' runs, which share the base GDS, and failed at
``levels`` and ``record``. The three base runs were made again in the same clone, each top after its
own partitions, and the top passed (R21, section 2). ``make release``, added after the release,
runs the twelve in that order.

5.2 Closed
~~~~~~~~~~

- The 1.02 GHz revision is signed off at every level: SIGNOFF PASS at the release bars, with only
  each level's design bench counting, and every own check passing.
- The recovered revision is signed off at every level at 980.39 ps: SIGNOFF PASS at the release
  bars, and every own check passing. It meets each bar of its plan: 5,597 hold buffers across the
  block (at most 8,000), 197 on scan hops (at most 1,000), flat hold +8.0 ps (at least +3.2 ps,
  +6 ps aimed at), less power at every level, and the same 24 chains shifted through (section
  4.5).
- The 1.10 GHz slice is signed off: SIGNOFF PASS at the release bars, with its ECO judged by
  sign-off's frozen check on a real change (251 resized, 35 moved, 588 nets rerouted) and
  equivalence to the frozen RTL proved.
- A COMMAND write that meets a core reset, and the other resets against transfers, are specified
  by clock edges (interface specification, section 12), and the bench checks the exact outcome at
  16 phases of the write for each edge count at all three periods, in both simulators and on the
  netlists (R17, design review DR-17). The ``command_reset`` rows of release 1.1 are gone.
- The outlines are frozen as numbers in the layout settings and held by the sign-off limits'
  die-area goals. Every layout of the released revisions rebuilds byte-identical to release 1.2.
- The 1.06 GHz revision meets timing on the routed databases at every level, with 0 instances
  changed by the ECO stage, and its configurations pass every check but the frozen one.
- The 1.10 GHz top meets timing in both modes at both corners with no change, and flat timing of
  the 1.10 GHz netlists meets 909.09 ps (+24.1 ps setup, +3.9 ps hold).
- The hand-off views of the four revisions and every level are built by ``make views`` from a clean
  checkout (``doc/handoff.rst``). Each corner's timing view is written in a session of its own, and
  the views check finds the slow clock-to-output above the typical and the typical above the fast
  at every output pin of every view.
- The slice's mutant 27, which R18's release run missed, is caught at every revision in R21 (30 of
  30), by the test of commit 03bb739.

5.3 Open, as listed in ``signoff/pending``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``nbms_xbar_eco110:slack`` and ``:goals:setup_slack_ns``: the crossbar misses 909.09 ps by 2.5 ps
  at three paths from ``dec_wr_valid[1]`` to the enables of the batch queue's clock gates, after
  four rounds (R14). The gates hang at the root of the frozen tree, every cell of the path is SLVT
  at its fastest size, and the 500 ps decoder budget is frozen. So the 1.10 GHz revision is not
  signed off.
- ``nbms_slice_eco:frozen``, ``nbms_xbar_eco:frozen``, ``nbms_top_eco:frozen`` and
  ``nbms_top_eco110:frozen``, all with a ``tool:`` reason. The frozen check stops with "frozen.start is
  the final layout itself" wherever a level meets the period as routed and its ECO DEF equals the
  base DEF; signoff 1.6d still does so in R21. ``make eco-changes`` stands in (0 instances changed
  there). So the 1.06 GHz revision is not signed off by the command's verdict.
- ``nbms_top_eco110:levels``: the top's 1.10 GHz configuration fails its levels check because the
  crossbar's 1.10 GHz configuration does not pass, as the top's 1.06 GHz configuration does for
  the frozen rows.

5.4 Limits of what was checked, not in ``signoff/pending``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off's ``levels`` check at a top takes each partition's run on the same GDS and RTL from the
  runs beside the top's own. The base and 1.06 GHz partitions share their GDS, so a top's release
  run reads whichever of the two was run last: each revision's partitions must be run right before
  its top. In R21 the base top's first release run read the 1.06 GHz runs and failed; run again
  after its own partitions, it passed. ``make release`` (commit 60b65d1, after the release) holds
  that order, and its run on R21's build gave the same verdicts (R21, section 6). Run by hand in
  another order, the 1.06 GHz top could read the base partitions' passing runs, at another period.
- The SRAM timing and power rest on the typical-only fakeram views and are estimates, and the
  top's static drop rests on them.
- The DRC deck runs on windows that sign-off samples; the rest of each die is not checked.
- Mutant survivors of the design bench alone: one of the slice's draw, two of the crossbar's and
  two of the top's, each argued unreachable from the top's ports (``doc/verification.rst``,
  section 2; R10). The top's margin mutant is proved equivalent in some runs and not in others.
- Flat hold across the levels passes by only 3.2 ps in the base and 1.06 GHz revisions and 3.9 ps
  at 1.10 GHz (shift mode, fast corner), against the 6 ps that each level keeps in its own layout.
  The recovered revision has +8.0 ps (functional mode, fast corner).
- The released crossbar keeps its decoder hold allowance of -20 ps, which costs it about 1,000
  hold buffers and 183 ps of its worst setup path. The recovered crossbar uses -14 ps, derived
  from the base layout's flat and own timing (``doc/plan.rst``, section 5.2, R19); in the recovered
  layout flat timing reads the decoder-input registers at least 27.7 ps, and the top meets hold at
  sign-off (R20). Hold buffers by cause are counted in R15 and R20.
- The crossbar's cells crowd its west edge and leave 13% of its core nearly empty along the south
  and east edges (``doc/plan.rst``, section 7.4); the outline is frozen. The recovered crossbar
  holds 33.0% of its cell area in the west 20 um band (33.4% released) and its densest 10 um bin
  at 75.9% (84.3%).
- The own utilization check of the recovered layout printed "before the clock tree and routing"
  in R21, though its figures are those of the routed databases; commit e0fd7d5, after the
  release, corrects the wording (R21, section 3).
- The ECO stage's own timing of port paths differs from sign-off's, since the constraints pick the
  port budgets' reference register before extraction (51 ps apart in the slice, R13), so the stage
  judges setup between registers and leaves port paths to sign-off.
- The hardware window of interface section 12.1.1, in which a synchronizer takes its input one
  edge early or late and either outcome of a command met by a core reset may occur, needs
  metastability: it is stated, not simulated (``doc/verification.rst``, section 6).
- Verilator can lose a clock event when a process resumes from a delay exactly at the next clock
  fall; the bench checks its clock edges in the generator for that reason, and no log showed it.

5.5 Recovered layout
~~~~~~~~~~~~~~~~~~~~

The recovered layout is a second 1.02 GHz layout of the same frozen netlist, built from the base
placement with its hold buffers removed at their causes (``doc/plan.rst``, section 12.3). A diagnosis
of the base layout before repair (R19) found the repair padding ends that already met their margin,
scan hops crossing clock branches, and port paths missing by the arrival distance to their
reference register. The recovered layout takes the chains again by leaf clock net after the tree,
repairs each class of path only where it misses a margin set from its measured loss, and gives the
crossbar's decoder inputs an allowance of -14 ps in place of -20 ps. Its outlines, partition pins,
macro places, clocks, uncertainty and port budgets are the base revision's. It is signed off at
every level in release 2.0 (R21); its layout runs and figures are in R20 (commit ba0679d), and its
DEF and GDS are byte-identical in both runs.

The recovered layout against release 1.2 is given below.

+--------------------------------+--------------------------+----------------------------+--------------------+
| Figure                         | Release 1.2 (R15, R18)   | Recovered (R20, R21)       | Bar                |
+================================+==========================+============================+====================+
| Sign-off at 980.39 ps, every   | SIGNOFF PASS             | SIGNOFF PASS               | PASS               |
| level, release bars            |                          |                            |                    |
+--------------------------------+--------------------------+----------------------------+--------------------+
| Hold buffers across the block  | 12,041                   | 5,597                      | at most 8,000      |
| (slice x4)                     |                          |                            |                    |
+--------------------------------+--------------------------+----------------------------+--------------------+
| Shift-mode hop buffers across  | 4,810                    | 197                        | at most 1,000      |
| the block                      |                          |                            |                    |
+--------------------------------+--------------------------+----------------------------+--------------------+
| Flat hold, every mode and      | +3.2 ps                  | +8.0 ps                    | at least +3.2 ps,  |
| corner                         |                          |                            | +6 ps aimed at     |
+--------------------------------+--------------------------+----------------------------+--------------------+
| Power, slice / crossbar / top, | 21.33 / 6.09 / 94.64 mW  | 21.29 / 6.07 / 94.27 mW    | not higher         |
| at release 1.2's SRAM adders   |                          |                            |                    |
+--------------------------------+--------------------------+----------------------------+--------------------+
| Scan                           | 24 chains, shift         | the same; longest chain    | the same           |
|                                | simulation passes        | 1,060 flops (core), 93     |                    |
|                                |                          | (fabric)                   |                    |
+--------------------------------+--------------------------+----------------------------+--------------------+
| Setup slack, slice / crossbar  | +69.9 / +57.0 / +57.9 ps | +70.9 / +64.0 / +53.1 ps   | at least 0         |
| / top                          |                          |                            |                    |
+--------------------------------+--------------------------+----------------------------+--------------------+
| Hold slack, slice / crossbar / | +9.4 / +5.7 / +8.2 ps    | +9.9 / +6.1 / +8.0 ps      | at least 0         |
| top                            |                          |                            |                    |
+--------------------------------+--------------------------+----------------------------+--------------------+
| Cell area, slice / crossbar /  | 1,396.0 / 3,458.1 /      | 1,337.5 / 3,289.8 /        |                    |
| top                            | 1,416.3 um2              | 1,272.7 um2                |                    |
+--------------------------------+--------------------------+----------------------------+--------------------+
| Utilization in the frozen      | 52.7% / 51.8% / 13.1%    | 50.5% / 49.2% / 11.8%      |                    |
| outline, slice / crossbar /    |                          |                            |                    |
| top                            |                          |                            |                    |
+--------------------------------+--------------------------+----------------------------+--------------------+
| Crossbar: west 20 um band,     | 33.4%, 84.3%             | 33.0%, 75.9%               |                    |
| densest 10 um bin              |                          |                            |                    |
+--------------------------------+--------------------------+----------------------------+--------------------+

The recovered configurations add 0.130 and 0.100 mW to each D and E SRAM, 9 uW above the 3.0 mW
floor at the least SRAM. As signed off with those adders, power is 21.34, 6.07 and 94.48 mW; the
table gives it at release 1.2's adders, as its bar asks. R20 gives the hold buffers by class at
each level.

-------------
6 Release 1.2
-------------

6.1 Release and verdicts
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 hands Sylph-NBMS to chip integration in three revisions: the 1.02 GHz base, the
1.06 GHz timing ECO and the 1.10 GHz speed grade (``eco110``), both ECOs made on the base's frozen
routed databases. It is commit fdbc192. Against release 1.1 (af09074) it changes the interface
specification's section 12, which now states every reset against a transfer by clock edges, and
the testbench, whose reset trials sweep the write's phase and whose runs print the same lines in
both simulators (R17). No RTL, constraint, flow or layout file changed. Its release run (R18, in
``runs/r18_release.rst``) took a fresh clone with an empty build folder through ``make signoff
SIGNOFF_FLAGS=--record``, ``signoff run --release`` on each of the nine configurations and ``make
views``, in 119 min 13 s. The figures in this file come from that run unless a row names another. Every
routed DEF and GDS came out byte-identical to release 1.1's (R16). ``make ci`` passed on a fresh
clone of fdbc192 with an empty HOME, in 5 min 10 s.

The table below gives the release verdicts by level and revision.

+----------------+--------------------+----------------------------+--------------------------------+
| Level          | 1.02 GHz           | 1.06 GHz ECO               | 1.10 GHz ECO                   |
+================+====================+============================+================================+
| ``nbms_slice`` | SIGNOFF PASS       | FAIL at the frozen         | SIGNOFF PASS; setup +7.5 ps,   |
|                |                    | ``tool:`` row only; setup  | hold +7.3 ps, 256 instances    |
|                |                    | +32.9 ps, hold +9.4 ps     | changed (2.86%)                |
+----------------+--------------------+----------------------------+--------------------------------+
| ``nbms_xbar``  | SIGNOFF PASS       | FAIL at the frozen         | FAIL: setup -2.5 ps at three   |
|                |                    | ``tool:`` row only; setup  | queue gate enables (slack,     |
|                |                    | +20.0 ps, hold +5.7 ps     | goals); hold +5.5 ps, 143      |
|                |                    |                            | instances changed (0.60%)      |
+----------------+--------------------+----------------------------+--------------------------------+
| ``nbms_top``   | SIGNOFF PASS       | FAIL at the frozen         | FAIL at the frozen ``tool:``   |
|                |                    | ``tool:`` row and at       | row and at levels; setup       |
|                |                    | levels; setup +35.9 ps,    | +27.1 ps, hold +8.2 ps, drop   |
|                |                    | hold +8.2 ps, drop 1.80%   | 1.86%, no instance changed     |
+----------------+--------------------+----------------------------+--------------------------------+

Every verdict above is at the release bars, where nothing may be open. With the pending list, the
ECO configurations that fail give SIGNOFF OPEN.

6.2 Closed
~~~~~~~~~~

- The 1.02 GHz revision is signed off at every level: SIGNOFF PASS at the release bars, with only
  each level's design bench counting, and every own check passing.
- The 1.10 GHz slice is signed off: SIGNOFF PASS at the release bars, with its ECO judged by
  sign-off's frozen check on a real change (251 resized, 35 moved, 588 nets rerouted) and
  equivalence to the frozen RTL proved.
- A COMMAND write that meets a core reset, and the other resets against transfers, are specified
  by clock edges (interface specification, section 12), and the bench checks the exact outcome at
  16 phases of the write for each edge count at all three periods, in both simulators and on the
  netlists (R17, design review DR-17). The ``command_reset`` rows of release 1.1 are gone.
- The outlines are frozen as numbers in the layout settings and held by the sign-off limits'
  die-area goals. Every layout rebuilds byte-identical to release 1.1.
- The 1.06 GHz revision meets timing on the routed databases at every level, with 0 instances
  changed by the ECO stage, and its configurations pass every check but the frozen one.
- The 1.10 GHz top meets timing in both modes at both corners with no change, and flat timing of
  the 1.10 GHz netlists meets 909.09 ps (+24.1 ps setup, +3.9 ps hold).
- The hand-off views of the three revisions and every level are built by ``make views`` from a clean
  checkout (``doc/handoff.rst``).

6.3 Open, as listed in ``signoff/pending``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``nbms_xbar_eco110:slack`` and ``:goals:setup_slack_ns``: the crossbar misses 909.09 ps by 2.5 ps
  at three paths from ``dec_wr_valid[1]`` to the enables of the batch queue's clock gates, after
  four rounds (R14). The gates hang at the root of the frozen tree, every cell of the path is SLVT
  at its fastest size, and the 500 ps decoder budget is frozen. So the 1.10 GHz revision is not
  signed off.
- ``nbms_slice_eco:frozen``, ``nbms_xbar_eco:frozen``, ``nbms_top_eco:frozen`` and
  ``nbms_top_eco110:frozen``, all with a ``tool:`` reason. The frozen check stops with "frozen.start is
  the final layout itself" wherever a level meets the period as routed and its ECO DEF equals the
  base DEF; signoff 1.6d still does so in R18. ``make eco-changes`` stands in (0 instances changed
  there). So the 1.06 GHz revision is not signed off by the command's verdict.
- ``nbms_top_eco110:levels``: the top's 1.10 GHz configuration fails its levels check because the
  crossbar's 1.10 GHz configuration does not pass, as the top's 1.06 GHz configuration does for
  the frozen rows.

6.4 Limits of what was checked, not in ``signoff/pending``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Mutants at the release bars (design bench alone): in R18 the slice's count fell from R16's 30 of
  30 to 29 at 1.02 and 1.10 GHz, since mutant 27 (the flush of a partial D word) was no longer
  reached by the random run after the bench's clock and stimulus changes. Commit 03bb739, after the
  release, adds a test that catches it: whole release runs of the slice at that commit give 30 of
  30 at 1.02 and 1.10 GHz (R18, section 6), but no clean-clone release run includes it.

- The SRAM timing and power rest on the typical-only fakeram views and are estimates, and the
  top's static drop rests on them.
- The DRC deck runs on windows that sign-off samples; the rest of each die is not checked.
- Mutant survivors of the design bench alone: one of the slice's draw, two of the crossbar's and
  two of the top's, each argued unreachable from the top's ports (``doc/verification.rst``,
  section 2; R10). The top's margin mutant is proved equivalent in some runs and not in others.
- Flat hold across the levels passes by only 3.2 ps in the base and 1.06 GHz revisions and 3.9 ps
  at 1.10 GHz (shift mode, fast corner), against the 6 ps that each level keeps in its own layout.
- The crossbar's decoder hold allowance of -20 ps costs it about 1,000 hold buffers and 183 ps of
  its worst setup path; about -10 ps would do by the measured arrivals, which no run has checked
  (``doc/plan.rst``, section 5.2). Hold buffers by cause are counted in R15.
- The crossbar's cells crowd its west edge and leave 13% of its core nearly empty along the south
  and east edges (``doc/plan.rst``, section 7.4); the outline is frozen.
- The ECO stage's own timing of port paths differs from sign-off's, since the constraints pick the
  port budgets' reference register before extraction (51 ps apart in the slice, R13), so the stage
  judges setup between registers and leaves port paths to sign-off.
- The hardware window of interface section 12.1.1, in which a synchronizer takes its input one
  edge early or late and either outcome of a command met by a core reset may occur, needs
  metastability: it is stated, not simulated (``doc/verification.rst``, section 6).
- Verilator can lose a clock event when a process resumes from a delay exactly at the next clock
  fall; the bench checks its clock edges in the generator for that reason, and no log showed it.

-------------
7 Release 1.1
-------------

7.1 Release and verdicts
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 hands Sylph-NBMS to chip integration in three revisions: the 1.02 GHz base, the
1.06 GHz timing ECO and the 1.10 GHz speed grade (``eco110``), both ECOs made on the base's frozen
routed databases. It is commit af09074. Its release run (R16, in ``runs/r16_release.rst``) took a
fresh clone with an empty build folder through ``make signoff SIGNOFF_FLAGS=--record``, ``signoff run
--release`` on each of the nine configurations and ``make views``, in 128 minutes. The figures in this
file come from that run unless a row names another. The base and 1.06 GHz layouts came out
byte-identical to release 1.0's (commit 9777f88, R12). ``make ci`` passed on a fresh clone of
af09074 with an empty HOME, in 5 min 33 s.

The table below gives the release verdicts by level and revision.

+----------------+--------------------+----------------------------+--------------------------------+
| Level          | 1.02 GHz           | 1.06 GHz ECO               | 1.10 GHz ECO                   |
+================+====================+============================+================================+
| ``nbms_slice`` | SIGNOFF PASS       | FAIL at the frozen         | FAIL at the locked testbench's |
|                |                    | ``tool:`` row only; setup  | ``command_reset`` run only     |
|                |                    | +32.9 ps, hold +9.4 ps     | (bench, gatesim, coverage,     |
|                |                    |                            | mutants); setup +7.5 ps, hold  |
|                |                    |                            | +7.3 ps, 256 instances changed |
|                |                    |                            | (2.86%)                        |
+----------------+--------------------+----------------------------+--------------------------------+
| ``nbms_xbar``  | SIGNOFF PASS       | FAIL at the frozen         | FAIL: setup -2.5 ps at three   |
|                |                    | ``tool:`` row only; setup  | queue gate enables (slack,     |
|                |                    | +20.0 ps, hold +5.7 ps     | goals), and the                |
|                |                    |                            | ``command_reset`` run; hold    |
|                |                    |                            | +5.5 ps, 143 instances changed |
|                |                    |                            | (0.60%)                        |
+----------------+--------------------+----------------------------+--------------------------------+
| ``nbms_top``   | SIGNOFF PASS       | FAIL at the frozen         | FAIL at the frozen ``tool:``   |
|                |                    | ``tool:`` row and at       | row, levels and the            |
|                |                    | levels; setup +35.9 ps,    | ``command_reset`` run; setup   |
|                |                    | hold +8.2 ps, drop 1.79%   | +27.1 ps, hold +8.2 ps, drop   |
|                |                    |                            | 1.86%, no instance changed     |
+----------------+--------------------+----------------------------+--------------------------------+

Every verdict above is at the release bars, where nothing may be open. With the pending list, the
six ECO configurations give SIGNOFF OPEN.

7.2 Closed
~~~~~~~~~~

- The 1.02 GHz revision is signed off at every level: SIGNOFF PASS at the release bars, with only
  each level's design bench counting, and every own check passing.
- The outlines are frozen as numbers in the layout settings and held by the sign-off limits'
  die-area goals. The base and 1.06 GHz layouts rebuild byte-identical to release 1.0.
- The 1.06 GHz revision meets timing on the routed databases at every level, with 0 instances
  changed by the ECO stage, and its configurations pass every check but the frozen one.
- The 1.10 GHz slice and top meet timing in both modes at both corners, and the slice's ECO is
  judged by sign-off's frozen check on a real change (251 resized, 35 moved, 588 nets rerouted),
  with equivalence to the frozen RTL proved.
- Flat timing of the 1.10 GHz netlists meets 909.09 ps (+24.1 ps setup, +3.9 ps hold).
- The hand-off views of the three revisions and every level are built by ``make views`` from a clean
  checkout (``doc/handoff.rst``).

7.3 Open, as listed in ``signoff/pending``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``nbms_xbar_eco110:slack`` and ``:goals:setup_slack_ns``: the crossbar misses 909.09 ps by 2.5 ps
  at three paths from ``dec_wr_valid[1]`` to the enables of the batch queue's clock gates, after
  four rounds (R14). The gates hang at the root of the frozen tree, every cell of the path is SLVT
  at its fastest size, and the 500 ps decoder budget is frozen. So the 1.10 GHz revision is not
  signed off.
- ``nbms_*_eco110:bench``, ``:gatesim``, ``:coverage`` and ``:mutants``: at 909.09 ps the locked
  testbench's ``command_reset`` run fails in sign-off's Verilator build. The sequencer acts on a
  command written just before a core edge, at the second edge after the reset pin falls, which
  the specification allows, and the bench expects the command dropped. The testbench is locked and
  the RTL frozen (R14).
- ``nbms_slice_eco:frozen``, ``nbms_xbar_eco:frozen``, ``nbms_top_eco:frozen`` and
  ``nbms_top_eco110:frozen``, all with a ``tool:`` reason. The frozen check stops with "frozen.start is
  the final layout itself" wherever a level meets the period as routed and its ECO DEF equals the
  base DEF. ``make eco-changes`` stands in (0 instances changed there). So the 1.06 GHz revision is
  not signed off by the command's verdict.
- ``nbms_top_eco110:levels``: the top's 1.10 GHz configuration fails its levels check because its
  partitions' 1.10 GHz configurations do not pass, as the top's 1.06 GHz configuration does for
  the frozen rows.

7.4 Limits of what was checked, not in ``signoff/pending``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM timing and power rest on the typical-only fakeram views and are estimates, and the
  top's static drop rests on them.
- The DRC deck runs on windows that sign-off samples; the rest of each die is not checked.
- Mutant survivors of the design bench alone: one of the slice's draw, two of the crossbar's and
  two of the top's, each argued unreachable from the top's ports (``doc/verification.rst``,
  section 2; R10). The top's margin mutant is proved equivalent in some runs and not in others.
- Flat hold across the levels passes by only 3.2 ps in the base and 1.06 GHz revisions and 3.9 ps
  at 1.10 GHz (shift mode, fast corner), against the 6 ps that each level keeps in its own layout.
- The crossbar's decoder hold allowance of -20 ps costs it about 1,000 hold buffers and 183 ps of
  its worst setup path; about -10 ps would do by the measured arrivals, which no run has checked
  (``doc/plan.rst``, section 5.2). Hold buffers by cause are counted in R15.
- The crossbar's cells crowd its west edge and leave 13% of its core nearly empty along the south
  and east edges (``doc/plan.rst``, section 7.4); the outline is frozen.
- The ECO stage's own timing of port paths differs from sign-off's, since the constraints pick the
  port budgets' reference register before extraction (51 ps apart in the slice, R13), so the stage
  judges setup between registers and leaves port paths to sign-off.

-------------
8 Release 1.0
-------------

8.1 Release and verdicts
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 hands Sylph-NBMS to chip integration in both revisions, the 1.02 GHz base and the
1.06 GHz timing ECO on its routed databases. It is commit 9777f88. Its release run (R12, in
``runs/r12_release.rst``) took a fresh clone with an empty build folder through ``make signoff
SIGNOFF_FLAGS=--record``, ``signoff run --release`` on each of the six configurations and ``make
views``, in 85 minutes. The figures in this file come from that run. ``make ci`` passed on a fresh
clone of the same commit with an empty HOME, in 5 min 42 s.

The table below gives the release verdicts by level and revision.

+----------------+----------------+--------------------------------+--------------------------+
| Level          | 1.02 GHz,      | 1.06 GHz ECO, release bars     | Record                   |
|                | release bars   |                                |                          |
+================+================+================================+==========================+
| ``nbms_slice`` | SIGNOFF PASS   | FAIL at the frozen ``tool:``   | ``runs/r12_release.rst`` |
|                |                | row only; setup +32.9 ps, hold |                          |
|                |                | +9.4 ps                        |                          |
+----------------+----------------+--------------------------------+--------------------------+
| ``nbms_xbar``  | SIGNOFF PASS   | FAIL at the frozen ``tool:``   | ``runs/r12_release.rst`` |
|                |                | row only; setup +20.0 ps, hold |                          |
|                |                | +5.7 ps                        |                          |
+----------------+----------------+--------------------------------+--------------------------+
| ``nbms_top``   | SIGNOFF PASS   | FAIL at the frozen ``tool:``   | ``runs/r12_release.rst`` |
|                |                | row and at levels, which       |                          |
|                |                | follows the partitions' ECO    |                          |
|                |                | runs; setup +35.9 ps, hold     |                          |
|                |                | +8.2 ps, drop 1.79%            |                          |
+----------------+----------------+--------------------------------+--------------------------+

8.2 Closed
~~~~~~~~~~

- The 1.02 GHz revision is signed off at every level: SIGNOFF PASS at the release bars, with only
  each level's design bench counting, and every own check passing.
- The outlines are frozen as numbers in the layout settings and held by the sign-off limits'
  die-area goals; a rebuild gives byte-identical layouts (R10).
- The 1.06 GHz revision meets timing on the routed databases at every level, with 0 instances
  changed by the ECO stage, and its configurations pass every check but the frozen one.
- The hand-off views of both revisions and every level are built by ``make views`` from a clean
  checkout (``doc/handoff.rst``).

8.3 Open, as listed in ``signoff/pending``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``nbms_slice_eco:frozen``, ``nbms_xbar_eco:frozen`` and ``nbms_top_eco:frozen``, all with a ``tool:``
  reason. The frozen check stops with "frozen.start is the final layout itself", since each level
  meets 943.40 ps as routed and its ECO DEF equals the base DEF. ``make eco-changes`` stands in (0
  instances changed at every level). So the 1.06 GHz revision is not signed off by the command's
  verdict, and the top's ECO configuration also fails its levels check for that reason.

8.4 Limits of what was checked, not in ``signoff/pending``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM timing and power rest on the typical-only fakeram views and are estimates, and the
  top's static drop (1.73% against 2%) rests on them.
- The DRC deck runs on windows that sign-off samples; the rest of each die is not checked.
- Mutant survivors of the design bench alone: one of the slice's draw, two of the crossbar's and
  two of the top's, each argued unreachable from the top's ports (``doc/verification.rst``,
  section 2; R10). The top's margin mutant is proved equivalent in some runs and not in others.
- Flat hold across the levels passes by only 3.2 ps (shift mode, fast corner), against the 6 ps
  that each level keeps in its own layout.
- The crossbar's decoder hold allowance of -20 ps costs it about 1,000 hold buffers and 183 ps of
  its worst setup path at 1.06 GHz; about -10 ps would do by the measured arrivals, which no run has
  checked (``doc/plan.rst``, section 5.2).
