..
   ----------------------------------------------------------------------
   verification.rst
   Testbench, coverage, mutants and their known gaps
   ----------------------------------------------------------------------

=================================
Sylph-NBMS verification summary
=================================

1 Testbench
===========

The self-checking testbench ``nbms_tb`` (``tb/nbms_tb.sv``) drives every top port of
``nbms_top`` and checks every decoder response, detector beat, register read and bus response
against the reference model ``nbms_model_pkg`` (``model/nbms_model_pkg.sv``). The model applies
each accepted batch in the order of the Sylph-NBMS interface specification, section 9, so the
expected data does not depend on latency. The bench was written from the interface specification
without reference to the RTL. It tests the partitions where they stand, and the configurations of
``nbms_slice`` and ``nbms_xbar`` run the same bench with the partition named as its instance.

The runs below are listed in ``designs/nbms_top.json``.

================================  =====================================================================
Run                               Purpose
================================  =====================================================================
``+test=workload``                CLEAR, two full detector passes, contention-free write and read sweeps
                                  of 24,576 messages, the same sweeps with idle cycles, a spacing scan,
                                  and a codeword of 6,002 symbols; prints the six figures
``+test=visibility``              write then read of one symbol at spacings 1 to 12 (DR-7)
``+test=contention +seed=N``      every port on one lane, same symbol and same E word 1 to 20 cycles
                                  apart (DR-3), and the protocol model's cases
``+test=random +seed=3``          mixed traffic with random valid patterns and interface errors
``+test=core_reset``              core reset alone in mid-traffic, with falls at five offsets inside
                                  the cycle; ready and valid change only at a ``core_clk`` edge and
                                  are low from the second edge after the fall; an access in the first
                                  cycle after release (DR-1, DR-14)
``+test=ahb_reset``               bus reset alone in mid-traffic, a write in the first cycle after it
                                  (DR-2)
``+test=command_reset``           core reset against a COMMAND write by the edge rule of interface
                                  section 12.1.1: the write's phase swept over 16 points of a core
                                  period at each n from -1 to 8, a sweep with the minimum hold of 8
                                  cycles, the listed offsets up to 300, commands written in reset
                                  and as the pin falls, and CLEAR cut at two offsets (DR-4, DR-17)
``+test=registers``               every register, reset values, ERROR responses and the interrupt;
                                  with ``+then=irq_events``, then the interrupt events shorter than a
                                  fabric cycle in the same simulation (section 1.5, IE-1, IE-2)
``+test=errors``                  zero coefficient and address at or beyond N on writes and reads
``+test=command_status``          STATUS read right after each command and polled back to back to the
                                  end of the phase, at N = 2, 16, 20 and 8,192 (DR-16); every detector
                                  output beat of the first pass after CLEAR compared with explicit
                                  zeros (DR-15), including the CLEAR after a pass of 20 symbols;
                                  passes of 2 and 16 symbols held by ``det_out_ready`` with STATUS
                                  polled through the hold and after the release; commands written
                                  while a pass runs or a command is pending
``+test=reset_crossing``          a COMMAND write against a fabric reset of one and two edges with its
                                  first edge from W to W + 20 ns, a command in the first transfer after
                                  the reset, a LENGTH write and the error history against a fabric
                                  reset, and both resets released in either order (interface sections
                                  12.2 and 12.3, DR-17), each at 8 phases of the write
================================  =====================================================================

The same twelve runs are the bench of all three configurations, since sign-off takes at most twelve.
``+then=NAME`` runs a second test after the first in one simulation.

1.1 Issue order and ready
-------------------------

Every run also checks the issue order and the ready rule at the decoder ports. An issue model takes
each accepted batch and issues its requests in the order and under the bank and hazard rules of the
Sylph-NBMS interface specification, section 9.2. A write with an interface error never issues and a
read with one keeps its place, as the design handles them, since the specification leaves that
timing open. Each read response must come exactly eight edges after the edge at which the model
issued the read, which ties the model to the ports.

From the model's batch count before each edge, the ready seen in the cycle before it and whether the
head batch left the queue at it, the bench derives ready for the next cycle by the rule of section
9.1 and compares it with ``dec_wr_ready`` at every edge. The DECODE command and STOP act at edges
that the ports do not show. The check therefore starts at the first rise of ready after DECODE, and
once STOP has been written, the first fall that the rule does not ask for is taken as STOP closing
the ports, after which ready must stay low. A core reset ends the check until ready rises again. No
signal inside the design is read.

1.2 Held detector pass
----------------------

The ``command_status`` run holds ``det_out_ready`` low through passes of 2 and 16 symbols and reads
STATUS 40 times back to back. Once CMD_PENDING has read 0, every read must show DETECT alone, and all
input beats must have been taken. After the release, every read whose address phase comes before the
last output beat must still show DETECT, and the first read that shows IDLE must come after it.

1.3 Clocks and phases
---------------------

Both clocks are placed on whole picoseconds from the edge index: core edge k lies at k times half
the period, rounded to the picosecond, from time 0, and the generator waits for the difference of
two such times. Nothing is left for the simulator to round and no error builds up. The 4 ns fabric
clock rises first at 1.357 ns. Each generator compares the time with its plan at every edge and
fails the run on a difference.

Until release 1.1 the generators waited half the period as a real delay. Both simulators round each
such delay to the picosecond on its own, so the core clock ran at 980, 944 and 910 ps in place of
980.39, 943.40 and 909.09 ps, the same in both. The runs differed between the two simulators for
other reasons, all in the bench (R17):

* The tasks that ask for a reset and the reset pin process met at the same core edge, and the two
  simulators ran them in opposite orders, so the pin moved one cycle apart and every later trial
  met the fabric clock at another phase. A request now takes effect at the next edge in both, as it
  did in Verilator.
* Calls that drew two random values in their arguments, such as a coefficient and a vector, drew
  them in opposite orders, and the vector's draw takes a number of words that depends on the
  values. Each value is now drawn in a statement of its own, in Verilator's order.
* Values that the bus master, the monitor, the drivers and the test write and read at the same
  edge are now written nonblocking, or read after the edge's work has finished, so that the
  language orders them and not the scheduler.

With these changes every run prints the same lines, with the same times, in both simulators at the
three periods.

A trial sets the phase of a fabric edge against the core clock by stretching one low phase of the
fabric clock (``fabric_phase_set``), so that the next rising edge lies a chosen number of
picoseconds after a rising core edge. Later fabric edges follow at exact 4 ns steps. No fabric
cycle is ever shortened.

1.4 Resets against transfers
----------------------------

The trials of ``command_reset`` and ``reset_crossing`` record every edge of both clocks, the
fabric reset as the register block samples it and the moves of ``core_rst_n``, and measure from that
record the edges that interface section 12.1.1 names: W, the core edges C, n, F1, the edges R after
the rise, and the first and last fabric reset edges X and Y. Every expectation is computed from
these measured edges by the rules of section 12, so a trial checks the exact outcome that the
simulation must give, and the phase sweep shows both outcomes where the text makes them depend on
the phase. The core pin falls 0.37 ns after C(n) and rises 0.41 ns after the last core edge of the
hold. Sweep points lie at (k + 0.5) P / N of the core period P, moved in 10 ps steps until no fabric
edge of the trial lies within 10 ps of a core edge, and each trial fails if a recorded pair comes
within 5 ps.

Each DECODE trial reads STATUS back to back from the write until past R4 and checks every read
against the core as it stood 8 ns before the read's address phase: CORE_RESET, the phase bits, the
sticky bits and CMD_PENDING. At the end it requires acted (DONE, no CMD_DROPPED, no ERROR) or
dropped (CMD_DROPPED and ERROR, no DONE) as the edges give, or both set where the short hold allows
it. The n = 2 sweep fails if it sees only one outcome, and the 8-cycle sweep fails if no command is
both acted and dropped.

1.5 Interrupt events
--------------------

The ``irq_events`` test tests the interrupt rules of interface sections 8 and 11 where the level
that shows an event lasts less than one ``fabric_clk`` cycle. A CLEAR is followed by a DECODE whose
C4 lies 5 edges before to 5 edges after the edge at which CLEAR returns to IDLE, each offset at four
phases of the write. DONE must be set for CLEAR wherever DECODE acts (offsets 1 to 5), and a DECODE
at offset 0 or before must be refused with ERR_CMD. The writes are placed by stretching up to five
low phases of ``fabric_clk``, each by less than one core period. CLEAR_ERRORS then runs in DECODE
against an erroneous request at each handshake edge from C-4 to C24 for ERR_COEF and from C-3 to C8
for ERR_ADDR, and against two requests that set both bits at every pair of edges from C-1 to C3,
with each bit set beforehand in turn. ERROR must be set wherever a bit was set from 0 or set again
at or after the edge of the clear, and the bit must read 0 after a handshake at C0 or earlier and 1
after one at C1 or later. The test passes at the three core periods with two lanes and one, and
fails on the RTL before the toggles and on a version with one error toggle for all four bits. The
check cases ``case.bench-done-level`` and ``case.bench-error-level`` make it fail.

It does not test the hardware note of section 8 (a toggle and a level sampled one edge apart), the
moving C0 and C1 boundary in hardware, ERR_CMD and CMD_DROPPED against CLEAR_ERRORS (commands are
serialized, so they cannot meet it), or the edge at which ERROR rises, since IRQ_STATUS is read
once the trial has settled. A toggle change during a core reset or at the first edge after a fabric
reset is not tested directly. The reset runs check the interrupt rules of sections 12.1 to 12.3
around both resets and pass, but whether any of their trials meets a toggle change there was not
counted.

2 Coverage and mutants
======================

Sign-off's coverage and mutant checks run the whole bench on the RTL. The figures below are from runs
of the three configurations without their extra benches, with ``--only bench,coverage,mutants``, so
only the design bench counts, as at a release. Coverage passed at every level.

The mutant results of the design bench alone are listed below.

===============  =========================  ======================  =================
Configuration    All modules caught         Control logic caught    Survivors
===============  =========================  ======================  =================
``nbms_slice``   30 of 30, 1 equivalent     19 of 20                106
``nbms_xbar``    28 of 30                   20 of 20                0, 25
``nbms_top``     30 of 30, 2 equivalent     18 of 20                93, 106
===============  =========================  ======================  =================

Top mutant 1 was proved equivalent in this run. In the earlier run its proof did not finish in
time and it was counted as a survivor, so its reason is kept below.

Slice mutant 31 holds ``conv_e_valid`` at 1 where the converter's E read selects a bank, so the
CLEAR skips bank 0 of memory group 1 whenever the converter's E address was left on it. A pass of 20
symbols leaves it there, and the CLEAR after such a pass in the ``command_status`` run now catches
the mutant through the zero check of the next pass.

The remaining survivors were read against the RTL, and no input sequence at the top's ports within
the specification makes them visible at its outputs, for the reasons below. They stay listed, and
the draw is unchanged.

+------------------------------------------+------------------------------------------------------------+
| Survivor                                 | Reason no top-level test reaches it                        |
+==========================================+============================================================+
| slice 106, ``nbms_slice`` line 393:      | The E write data register then loads on every cycle        |
| ``clear_q`` inverted where the E write   | outside CLEAR and holds during it, so it differs only if a |
| data loads                               | write-back hit the bank at the edge just before            |
|                                          | ``clear_q`` rises. ``clear_q`` rises two edges after the   |
|                                          | sequencer starts CLEAR, which it does only in IDLE. DECODE |
|                                          | ends only after ``sts_idle``, which stays low for seven    |
|                                          | edges after the last lane operation, and a drain of eight  |
|                                          | cycles, and a core reset clears the write-back pipeline.   |
|                                          | The register therefore holds 0 at the first clear write    |
|                                          | either way.                                                |
+------------------------------------------+------------------------------------------------------------+
| xbar 0, ``nbms_xbar_lane`` line 99: bit  | The bit is ``la[0]``, which is ``a[2]`` and constant       |
| 0 of one address in the pick tree of     | within a lane at two lanes. It reaches only                |
| lane 5 inverted                          | ``lane_addr[0]``, since the hazard and bank compares use   |
|                                          | ``la[10:1]``, and at two lanes no slice reads that bit.    |
|                                          | The crossbar bench sees it on ``lane_addr``.               |
+------------------------------------------+------------------------------------------------------------+
| xbar 25, ``nbms_xbar_lane`` line 174:    | ``lane_valid`` of lane 6 is then not cleared at the first  |
| reset of ``lane_valid`` lost in lane 6   | reset edge and may carry one last issue for a cycle. The   |
|                                          | slices register the same synchronized reset at the same    |
|                                          | edge, so that issue reaches a lane that is still in reset  |
|                                          | and is dropped. Only a synchronized reset of a single      |
|                                          | cycle would let it through, and section 12.1 of the        |
|                                          | interface specification asks for at least eight cycles.    |
+------------------------------------------+------------------------------------------------------------+
| top 1, ``nbms_conv_margin`` line 43: bit | The compare differs only when entries 1 and 3 have the     |
| 0 of ``other[j][1]`` stuck at 0 in       | same odd magnitude, and either entry then gives the same   |
| ``other[j][1] < other[j][3]``            | minimum, so the LLR is unchanged. The mutant is            |
|                                          | equivalent.                                                |
+------------------------------------------+------------------------------------------------------------+
| top 93, ``nbms_conv`` line 522:          | ``start`` comes only in IDLE, when ``busy_q`` is already   |
| ``start`` stuck at 0 where it clears     | 0, so ``done_q`` is 0 with or without the clear.           |
| ``done_q``                               |                                                            |
+------------------------------------------+------------------------------------------------------------+
| top 106, ``nbms_slice`` line 293:        | The converter writes D in ascending address order from 0   |
| ``gather_hit[1]`` of ``u_slice_0``       | in every pass, so the word register of group 1 holds the   |
| inverted where the D gather word address | word of the preceding group 0 write, which is the same     |
| loads                                    | word. The slice bench, which writes D out of order,        |
|                                          | catches it in the slice's own draw.                        |
+------------------------------------------+------------------------------------------------------------+

3 Slice bench
=============

The slice has a bench of its own, ``nbms_slice_tb`` (``tb/nbms_slice_tb.sv``), which drives the
slice's ports as the crossbar, the converter and the sequencer would, within the issue rules. It
writes D in ascending, descending and random orders with flushes after partial words, checks every
lane and converter response at its exact latency against the reference model, and resets the slice
in mid-traffic. Its seven runs are an extra bench of the slice configuration. In a run of the
slice configuration with ``--only bench,mutants``, 30 of 30 mutants over all modules and 19 of 20
in control logic were caught. The survivor inverts ``clear_q`` where the E write data loads, and
section 2 gives the reason that no input reaches it.

4 Crossbar bench
================

The crossbar has a bench of its own, ``nbms_xbar_tb`` (``tb/nbms_xbar_tb.sv``), an extra bench of
the crossbar configuration. It drives the sixteen decoder ports as a decoder would and models the
four slices behind the ``lane_*`` ports at the latencies of the plan's cycle table. A separate
model issues each batch in acceptance order under the bank and hazard rules and is compared with
the lane outputs in every cycle: ``lane_valid`` always, and the write flag, all eleven bits of
``lane_addr`` and the inverse-multiplied vector whenever valid. Every response is compared with
the reference model. Its four tests walk every port to every lane with the address bits walked
one at a time (so every node of the address tree takes each side), run sweeps, random traffic and
contention, reset the crossbar 32 times while lanes issue, and send faulty requests at five
codeword lengths. In a run with ``--only bench,mutants`` it caught the two survivors of the
crossbar's draw (R04), 30 of 30 in all and 20 of 20 in control logic, and every check was seen
failing on a scratch copy of the RTL with a seeded fault.

Ready is checked exactly at every edge against the rule of the interface specification, section
9.1, from the model's batch count before the edge, the ready seen in the cycle before it, whether
the model's head batch left the queue at it and ``ctl_decode``. The ``+strict_ready`` option checks
an earlier reading of that section, in which ready stays high whenever the queue could take a
batch. The design fails it, and it is not one of the configured runs.

5 Protocol models
=================

The request path and the lane pipeline are model-checked as the Sylph-NBMS protocol model
describes. Its counterexample traces are directed cases of the contention run.

6 Known gaps
============

The following are not covered by the bench today.

* The crossbar bench's catches count for the crossbar's mutant check but not at a release, where
  only the design's own bench counts. That bench alone catches 28 of the crossbar's 30, and
  section 2 gives the reasons for the other two.
* Two further draws of the crossbar's mutants (``--seed 2`` and ``3``) left survivors that no
  legal input was found to reach: the reset of ``older_write`` lost (its history only spans the
  last four edges, and no lane issues during a reset of eight cycles or more), and
  ``~|dec_rsp_valid`` stuck in ``sts_idle``, which ``sent_recently`` already covers.
* The slice's own draw (R03) left one survivor, the ``clear_q`` inversion of section 2, which no
  input reaches.
* ``LANES`` is a constant of ``nbms_pkg``, which no parameter override reaches. ``make
  sim-lanes1``, which CI runs, simulates the design bench's eleven runs with a copy of the package
  in which ``LANES`` is 1, and all pass. At one lane the workload's sweeps take about 6,140 cycles
  against a bound of 6,144, and the read latency has no bound, since ports p and p + 4 share a
  lane. LANES = 1 has no layout and no sign-off run.
* The issue model takes the design's handling of requests with interface errors, which the
  specification leaves open, so a change there fails the response timing check although the
  specification allows it.
* Scan shift is checked by ``make scan-chains`` on netlists, not by the RTL bench.
* The edge rule for ready and valid is checked in RTL simulation, where the synchronizer never
  resolves late. A fall close to an edge, which closes the ports one edge later, is stated in the
  specification but not simulated.
* Until release 1.1, ``test=command_reset`` failed at 909.09 ps in the Verilator build that
  sign-off makes and passed in the simulator (R14, R16). The trial expected a command dropped for
  a reset one cycle after its write, which interface section 12.1 did not say consistently, and
  the two simulators reached the trial at different phases because of same-time-step races in the
  bench. Section 12 now gives the outcome by edges, the trials compute it from the measured edges,
  and both simulators print the same lines in every run at the three periods (R17).
* The hardware window of interface section 12.1.1, where a synchronizer takes its input one edge
  early or late, needs metastability and is not simulated. The trials check the exact outcome
  that a simulation gives, and the window is stated, not tested.
* A trial that sets the fabric phase stretches one low phase of ``fabric_clk`` by less than one
  core period. The bus sees a longer cycle, which AHB-Lite allows, and no cycle is shortened.
* Verilator 5.046 can lose a clock event when a process woken by a rising edge resumes from a
  delay exactly at the next fall. The ``core_reset`` run's fall at half a period after an edge
  meets that case; no log showed a difference between the simulators there, and the bench's own
  edge checks sit in the clock generator for that reason.
