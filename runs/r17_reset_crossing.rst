..
   ----------------------------------------------------------------------
   r17_reset_crossing.rst
   Commands and transfers against a reset: specification and bench
   ----------------------------------------------------------------------

==================================================================
R17 Commands and transfers against a reset
==================================================================

This record covers commits 6674949 to 832aad0. It restates interface section 12 by clock edges,
rewrites the bench's reset trials from it, and runs the bench, the netlist runs, coverage and the
mutants at the three core periods. No RTL, constraint, flow or layout file changed, and the
release run of these commits (R18) rebuilt every routed DEF and GDS byte-identical to R16.

1 The failure
=============

Every 1.10 GHz configuration failed ``test=command_reset`` in R14 and R16, in the design bench,
the netlist runs, coverage and mutants, with the same line:

.. code-block:: text

   ERROR 1783.357 ns, cycle 1960: command 3 dropped by a reset 1 cycles after its write, CMD_DROPPED clear

The run passed in the simulator at 909.09 ps, and in both simulators at 980.39 and 943.40 ps.

2 What section 12.1 said
========================

Two statements of interface section 12.1 disagreed. Its table gave, for a command pending while
``core_rst_n`` is low, "not acted on" and, after the release, "acknowledged without acting,
CMD_DROPPED set". Its prose gave "The logic behind the ports takes the reset one edge after the
ports close", which lets the sequencer run, and act on a request that has reached it, for two or
three core edges after the fall. The RTL does what the prose says. The old trial expected
CMD_DROPPED for a fall within one core edge of the write, which holds at some phases of
``core_clk`` against ``fabric_clk`` and not at others.

3 Why the two simulators differed
=================================

The bench's clocks were not the cause. Both simulators round each delay to the picosecond on its
own and carry no remainder, so the old generator, which waited half the period as a real delay,
made a core clock of 980, 944 and 910 ps in place of 980.39, 943.40 and 909.09 ps, the same in
both (45.5 ns late after 100,000 edges at 909.09 ps). Two same-time-step races inside the bench
made the runs differ:

* The tasks that ask for a reset set the request right after a rising core edge, while the reset
  pin process sampled it at that edge. One simulator took the request at that edge, the other one
  edge later, so the pin moved a core cycle apart and every later trial met the fabric clock at
  another phase. This caused the first difference in 12 of the 33 runs.
* Calls that drew two random values in their arguments drew them in opposite orders, and the
  vector's draw takes a number of words that depends on the values. This caused the first
  difference in 16 runs, among them the write sweep with idle cycles (3,757 against 3,753 cycles)
  and the CLEAR cut by a reset (719 against 718 symbols).

Eight further places where the bus master, the monitor, the drivers and the test wrote and read a
value at one edge were ordered by the language rules as well, although both simulators took the
same order in these runs.

4 The corrected rule
====================

Section 12.1.1 names W, the fabric edge that ends the COMMAND write's wait state, the core edges
C1, C2 and on after it, and n, the index of the last core edge before the pin falls. The sequencer
sees the request at C2 and acts at C4; the ports close at C(n+2) and the sequencer takes the reset
at C(n+3). In simulation:

=======  ====================================================================
n        Outcome
=======  ====================================================================
-1, 0,   dropped: acknowledged without acting at R4, CMD_DROPPED and
1        IRQ_STATUS.ERROR set, no DONE
2        acted if W + 4 ns is at or before C5, else dropped; the phase lasts
         one cycle and has no effect at the ports or in the SRAMs
3 or     acted: IRQ_STATUS.DONE set, CMD_DROPPED clear
more
=======  ====================================================================

A pin held low for less than 12 core cycles can also drop an acted command, when the sequencer
runs again before the request's fall reaches it; DONE and CMD_DROPPED are then both set. In
hardware either outcome may occur for n from 0 to 7, since each of the request, reset and status
synchronizers may take its input one edge earlier or later.

The same reading of section 12 corrected three more statements:

* Section 12.2 said that an error bit already set counts as a rise after a fabric reset. The error
  history returns to ones at a reset edge, so such a bit raises no IRQ_STATUS.ERROR. The section
  now gives the rule by the first transfer after the reset.
* Section 12.2 said that CMD_PENDING reads 1 after a fabric reset until the acknowledge falls. It
  reads the synchronized acknowledge alone, so the first transfer after a one-edge reset at
  W + 4 ns reads 0 and may write a new command. The section now gives the three reads after the
  reset for each first reset edge from W to W + 20 ns.
* Section 12.3 now says that a command the sequencer did not take is lost, not dropped, when the
  fabric reset comes before the second core edge after the core pin rises, and dropped otherwise.

A first version of the rewritten text was itself inconsistent in two places, which showed when
the trials were written from the text alone: when the acknowledge falls after a fabric reset, and
whether an error bit counts as set in the core or as the fabric sees it. Both were corrected before the
runs below, and ERR_CMD after a command met by the core reset was corrected to read 0.

5 Trials and counts
===================

The ``command_reset`` trial measures W, the core edges, the fall and rise of the pin and F1 from a
record of every clock edge, computes the outcome by the rule, and checks every STATUS read from
the write to past R4 against the core as it stood 8 ns before the read's address phase. Its sweep
places W at 16 points of one core period at each n from -1 to 8, with the pin held to C(n + 12),
and a second sweep holds the pin for the minimum 8 cycles at n from 2 to 5 and 8 points. The new
run ``reset_crossing`` covers sections 12.2 and 12.3 at 8 points each. Counts, acted / dropped
(/ both), were the same in both simulators at every period, and the same in sign-off's netlist
runs (eight netlist starts at 909.09 ps in the top's configuration):

=========================  ===========  ===========  ===========
Sweep                      980.39 ps    943.40 ps    909.09 ps
=========================  ===========  ===========  ===========
n = -1, 0, 1               0 / 16       0 / 16       0 / 16
n = 2                      15 / 1       12 / 4       10 / 6
n = 3 to 8                 16 / 0       16 / 0       16 / 0
hold 8, n = 2              0 / 1 / 7    0 / 2 / 6    0 / 3 / 5
hold 8, n = 3              6 / 0 / 2    2 / 0 / 6    0 / 0 / 8
hold 8, n = 4              8 / 0 / 0    8 / 0 / 0    6 / 0 / 2
hold 8, n = 5              8 / 0 / 0    8 / 0 / 0    8 / 0 / 0
=========================  ===========  ===========  ===========

At n = 2 the rule gives acted while W lies no more than 902, 717 and 545 ps after C0 at the three
periods, and the counts follow from where the 16 points fall.

A COMMAND (DETECT) against a fabric reset, CMD_PENDING in the reads at Y + 4, Y + 8 and Y + 12 ns,
the same at 8 of 8 points and at every period:

==========  ===================  ===================
First edge  One reset edge       Two reset edges
==========  ===================  ===================
W           000, not acted       000, not acted
W + 4 ns    010, acted           100, acted
W + 8 ns    110, acted           100, acted
W + 12 ns   110, acted           100, acted
W + 16 ns   100, acted           000, acted
W + 20 ns   000, acted           000, acted
==========  ===================  ===================

A DECODE in the first transfer after a one-edge reset at W + 4 ns was taken at 8 of 8 points. A
LENGTH write kept its value only when the reset edge came before its address phase. ERR_CMD set at
C4 raised IRQ_STATUS.ERROR after a reset at W + 4 ns (8 of 8) and not at W + 8 to W + 16 ns (0 of
8). With both resets, a command not taken was lost at every point when the fabric reset came
before R2, and dropped at 4, 4 and 3 of 8 points in the case that puts the fabric reset next to R2.

6 Runs
======

The RTL bench ran its 12 runs at the three periods in both simulators, all 72 passing, in 10 s of
Verilator time and 32 s of the simulator's, four at a time. Every run printed the same lines, with
the same times, in both. ``command_reset`` simulates 52 us and ``reset_crossing`` 40 us.

Sign-off ran bench, gatesim, coverage and mutants on each of the nine configurations (``--only``,
in build folders of their own): every check passed. Sign-off's Verilator logs of the two reset
runs equal the simulator's line for line at the three periods. The mutant counts, caught of drawn:

=================  =======================  =======================
Configuration      R16 (record / release)   R17
=================  =======================  =======================
nbms_slice         30/30, 19/20             30/30, 19/20
nbms_xbar          28/30 and 30/30, 20/20   30/30, 20/20
nbms_top           29/30, 18/20             29/30, 18/20
nbms_slice_eco     30/30, 19/20             30/30, 19/20
nbms_xbar_eco      28/30, 20/20             28/30, 20/20
nbms_top_eco       30/30 and 29/30, 18/20   29/30, 18/20
nbms_slice_eco110  not run                  30/30, 19/20
nbms_xbar_eco110   not run                  28/30, 20/20
nbms_top_eco110    not run                  30/30, 18/20
=================  =======================  =======================

These runs count the partitions' extra benches too, and no count fell below the lower of R16's two
runs. At the release bars, where the design bench counts alone, R18 found the slice's count one
lower at 980.39 and 909.09 ps (mutant 27); R18, section 6, gives the test added for it. The
survivors are those listed in the
verification summary, section 2: slice 106, crossbar 0 and 25 at 943.40 and 909.09 ps, top 93 and
106, and top 1, which is proved equivalent in some runs and not in others.

Bad inputs, each in ``make check-cases`` and run in the simulator, each failing ``command_reset``:

.. code-block:: text

   case.bench-seq-late  ERROR 277.357 ns, cycle 283: command 3 at n = 1, W 593 ps after C0: CMD_PENDING
                        clear in read 4 at 153357 ps, before the acknowledge of R4 at 153431 ps
   case.bench-rule-n3   ERROR 509.357 ns, cycle 520: command 3 at n = 2, W 240 ps after C0: read 3 at
                        381357 ps gave STATUS 00000c34, expected CORE_RESET 1, phase 000, error bits 1100
   case.bench-rule-c4   ERROR 509.357 ns, cycle 520: command 3 at n = 2, W 240 ps after C0: CMD_PENDING
                        clear in read 4 at 385357 ps, before the acknowledge of R4 at 386764 ps

The first is a copy of the sequencer whose request handshake takes the reset one core edge late,
so that it acts after its reset edge; the other two are copies of the bench whose rule is one edge
off. ``make sim-lanes1`` passed all 12 runs at one merge lane.

7 Not run
=========

* The hardware window of section 12.1.1 needs metastability and is stated, not simulated.
* The netlist runs are sign-off's, in Verilator; the simulator ran the RTL only.
* The sweeps run at the period each run is given; ``make sim-lanes1`` runs at 980.39 ps only.
* The partitions' power figures moved by under 0.1% with the exact clock periods (21.33 to
  21.32 mW in the slice). The top's figures are renewed by the whole runs of R18.
