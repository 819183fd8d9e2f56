..
   ----------------------------------------------------------------------
   r13_eco110_start.rst
   Frozen databases timed at 1.10 GHz
   ----------------------------------------------------------------------

===========================================
R13 Frozen databases timed at 1.10 GHz
===========================================

1 Run
=====

Before the first round of the 1.10 GHz revision, the frozen routed 1.02 GHz databases of every
level were timed at 909.09 ps, with the top's decoder and detector budgets at 409 and 318 ps and
every partition budget as frozen. Sign-off's timing group ran (``--only timing``) on copies of
``signoff/LEVEL_eco110.toml`` that read the base DEF of the level, and for the top the base views
of its partitions. The copies were written to ``build/cfg110`` by replacing the ECO paths with the
base ones and were not committed. Flat timing ran as ``CHECK_REVISION=eco110 make
flat-timing.verdict`` on the base netlists. The commit was the working tree of 9222923 with the
``eco110`` row in the three functional constraint files, which rebuilt the base and 1.06 GHz
layouts byte-identical to R12.

2 Results by level, mode and corner
===================================

Sign-off's slack check gave the figures below. Hold is worst at the fast corner and setup at the
slow one, and the shift mode, whose clock is 10 ns in every revision, has microseconds of setup
slack left.

============  =====  ======  ==========  ========  =========  ========
Level         Mode   Corner  Setup (ps)  Failing   Hold (ps)  Failing
============  =====  ======  ==========  ========  =========  ========
nbms_slice    func   SS      -1.4        1         +27.4      0
nbms_slice    func   FF      +74.9       0         +9.4       0
nbms_slice    shift  SS, FF  +2,328.7    0         +9.4       0
nbms_xbar     func   SS      -14.3       24        +22.2      0
nbms_xbar     func   FF      +66.2       0         +5.7       0
nbms_xbar     shift  SS, FF  +2,326.6    0         +5.7       0
nbms_top      func   SS      +17.6       0         +21.1      0
nbms_top      func   FF      +212.5      0         +8.2       0
nbms_top      shift  SS, FF  +3,951.3    0         +8.2       0
============  =====  ======  ==========  ========  =========  ========

Flat timing of the whole design met 909.09 ps with every partition's real neighbours in place of
its budgets.

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   slow    +22.4       +21.1
func   fast    +224.2      +5.7
shift  slow    +3,965.4    +12.7
shift  fast    +4,942.2    +3.2
=====  ======  ==========  =========

So every miss at 909.09 ps is a partition's port budget, which is frozen in ps, and no path inside
a level or across the hierarchy misses.

3 Failing endpoints by cause
============================

The 25 failing endpoints fall into the classes below. The changes needed are estimates from the
path depth, at about one Vt swap or size step for each 2 ps, against each level's 3% budget
(268 instances in the slice, 715 in the crossbar).

============  ============================================  =========  ==========  ================
Level         Class                                         Endpoints  Worst (ps)  Changes needed
============  ============================================  =========  ==========  ================
nbms_slice    ``lane_valid`` input to the E address         1          -1.4        a few
              register (8 cells)
nbms_xbar     decoder address and coefficient inputs to     4          -14.3       about 30
              the batch queue's fault checks
nbms_xbar     ``dec_wr_valid`` to the enables of the batch  3          -6.3        none by sizing,
              queue's clock gates                                                  see R14
nbms_xbar     ``dec_wr_valid`` to the queue head address    5          -4.0        about 10
nbms_xbar     decoder addresses to the pending and hazard   9          -4.8        about 20
              compare registers of the queue
nbms_xbar     decoder coefficients to the inverse and       3          -6.3        about 10
              coefficient registers of the queue
============  ============================================  =========  ==========  ================

Every crossbar class starts at a decoder input, whose 500 ps budget and -20 ps hold allowance are
frozen, and ends in the batch queue next to the west edge. The flow's own timing of the same
databases, which the ECO stage prints as ``6_start``, reads -22.0 ps in the slice and -22.7 ps in
the crossbar, and its worst paths are output ports. The difference is the reference register of
the port budgets: the constraints pick it when they are read, and in the layout tool that happens
before the parasitics are loaded, so it chose the alphabetically first register of the slice,
whose clock arrives 51 ps before the register that sign-off picks on the extracted tree. The ECO
stage therefore judges only paths between registers itself and leaves port paths to sign-off
(R14).

4 Not run
=========

The 1.06 GHz databases were not timed at 909.09 ps, since they are the same layouts. The top's
timing here reads the base views of its partitions, which are timed at 980.39 ps; their arcs do
not depend on the period.
