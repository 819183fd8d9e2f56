..
   ----------------------------------------------------------------------
   design_review.rst
   Design review findings and their coverage
   ----------------------------------------------------------------------

========================
Sylph-NBMS design review
========================

The plan was reviewed before design work by independent readings that had only the requirements and
the plan, and it was then revised as the table below shows. A second reading of the plan after RTL
freeze gave findings DR-14 to DR-16. DR-17 came from the sign-off runs at 909.09 ps of release 1.1
(R14, R16). Findings RL-1 to RL-8, on the recovered layout, GR-1 to GR-5, on the 1.10 GHz grade,
and IE-1 to IE-6, on the interrupt events of release 2.3, are listed in the last three sections. Bench runs are named by their ``+test`` argument, the
protocol models run with ``make model``, and run records are kept under ``runs/``.

+---------+-------------------------+----------+-------------------------+-------------------------+
| Finding | Failing case            | Severity | Fix, or reason for none | Covered by              |
+=========+=========================+==========+=========================+=========================+
| DR-1    | After ``core_rst_n``    | high     | Replaced by DR-14. The  | ``+test=core_reset``    |
|         | fell, ports kept        |          | transfers at the two    |                         |
|         | handshaking for one or  |          | edges after the fall    |                         |
|         | two edges, and up to 32 |          | are specified as        |                         |
|         | decoder transfers and a |          | dropped with those in   |                         |
|         | detector beat were      |          | flight.                 |                         |
|         | lost.                   |          |                         |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+
| DR-2    | The first AHB write     | high     | ``ahb_hresetn`` is the  | ``+test=ahb_reset``     |
|         | after HRESETn rose      |          | synchronous reset of    |                         |
|         | completed OKAY and      |          | the register block,     |                         |
|         | stored nothing, since a |          | without a synchronizer. |                         |
|         | release synchronizer    |          |                         |                         |
|         | held the register block |          |                         |                         |
|         | in reset for two more   |          |                         |                         |
|         | edges.                  |          |                         |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+
| DR-3    | With per-port queues    | high     | Batches are issued      | request-path protocol   |
|         | and round robin, a read |          | in acceptance order,    | model,                  |
|         | accepted 9 cycles after |          | with a fixed order      | ``+test=contention``    |
|         | a write to its symbol   |          | inside a batch.         |                         |
|         | could be issued 7       |          |                         |                         |
|         | cycles before it, and   |          |                         |                         |
|         | two writes could swap.  |          |                         |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+
| DR-4    | A core reset that       | medium   | A command pending when  | ``+test=command_reset`` |
|         | cleared the acknowledge |          | a core reset ends is    |                         |
|         | before the fabric saw   |          | acknowledged without    |                         |
|         | it made the core run    |          | acting and sets         |                         |
|         | the command again.      |          | CMD_DROPPED. Command    |                         |
|         |                         |          | writes answer ERROR     |                         |
|         |                         |          | during a core reset.    |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+
| DR-5    | A codeword shorter than | high     | LENGTH sets N, the pass | ``+test=workload``      |
|         | 8,192 symbols hung the  |          | takes N/2 beats, partly | (short codeword),       |
|         | detector pass and left  |          | filled D words are      | ``+test=errors``        |
|         | stale D in unfilled     |          | flushed with EMPTY, and |                         |
|         | words.                  |          | addresses at or above N |                         |
|         |                         |          | are errors.             |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+
| DR-6    | After one idle cycle    | high     | A bank-rule hit holds   | ``+test=workload``      |
|         | the bank hold fired     |          | the lane for two cycles | (idle cycles),          |
|         | every third cycle, and  |          | (3,077 cycles in the    | lane-pipeline protocol  |
|         | 3,072 writes took 4,607 |          | same case, by the       | model                   |
|         | cycles.                 |          | protocol model).        |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+
| DR-7    | The cycle table wrote E | medium   | The table is derived    | ``+test=visibility``    |
|         | at edge 9, an even      |          | from the E read at      | (spacings 1 to 12)      |
|         | distance from the read, |          | issue plus 2 and the    |                         |
|         | and the visibility      |          | E write at issue        |                         |
|         | figure could not detect |          | plus 7, and the figure  |                         |
|         | it.                     |          | requires the            |                         |
|         |                         |          | uncontended latency.    |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+
| DR-8    | With one lane a slice,  | medium   | None, since a read      | first synthesis run     |
|         | reads throttle to four  |          | merges D and E in the   | record, with the cell   |
|         | a cycle as well as      |          | lane that holds them.   | count                   |
|         | writebacks.             |          | The specification       |                         |
|         |                         |          | states it, and two      |                         |
|         |                         |          | lanes are planned.      |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+
| DR-9    | The 840 decoder ports   | high     | A strip of top rows     | top placement and       |
|         | had no top cell sites   |          | about 6 um wide between | sign-off run records    |
|         | for their buffers, with |          | the west die edge and   |                         |
|         | the crossbar at the     |          | the crossbar.           |                         |
|         | west edge.              |          |                         |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+
| DR-10   | After an ordinary       | high     | Setup repair margin of  | freeze run record, with |
|         | closure each endpoint   |          | at least 40 ps at each  | the count               |
|         | with 0 to 37 ps of      |          | stage, and a count of   |                         |
|         | slack fails at 1.06     |          | endpoints under 37 ps   |                         |
|         | GHz, and 600 changes    |          | at freeze.              |                         |
|         | mend only 80 to 150     |          |                         |                         |
|         | paths.                  |          |                         |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+
| DR-11   | Outlines sized at the   | medium   | Outlines allow about    | utilization script on   |
|         | utilization targets     |          | 15% growth and are      | each routed partition   |
|         | left nothing for 8 to   |          | derived again from the  |                         |
|         | 24% of cell growth up   |          | first synthesis.        |                         |
|         | to routing.             |          |                         |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+
| DR-12   | An SRAM clock tap about | medium   | The tap is at least 55  | slice sign-off run      |
|         | 28 ps early at the fast |          | ps early at the fast    | record, with the        |
|         | corner left -10 to +5   |          | corner and about 100 ps | hold-buffer count       |
|         | ps of hold on 2,288     |          | at the slow one.        |                         |
|         | SRAM input pins.        |          |                         |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+
| DR-13   | ``power.macro_mw`` of   | medium   | Removed from the        | slice power run record  |
|         | 3.0 in the limits       |          | limits. The slice       |                         |
|         | counted each SRAM       |          | configuration sets      |                         |
|         | twice, on top of its    |          | ``power.macro_mw`` to   |                         |
|         | Liberty power of about  |          | any shortfall below 3.0 |                         |
|         | 2.9 mW.                 |          | mW.                     |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+
| DR-14   | An assertion of         | high     | Both edges of the pin   | ``+test=core_reset``    |
|         | core_rst_n 400 ps       |          | are synchronized. The   | (edge assertion, falls  |
|         | before an edge pulled   |          | ports close at a        | at five offsets),       |
|         | ready low inside the    |          | core_clk edge, one edge | crossings check         |
|         | decoder's 440 ps setup  |          | before the logic behind |                         |
|         | window, so its          |          | them takes the reset.   |                         |
|         | registers could         |          |                         |                         |
|         | disagree about the      |          |                         |                         |
|         | handshake.              |          |                         |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+
| DR-15   | The first detector pass | high     | None needed. The        | ``command_status`` run  |
|         | after CLEAR             |          | specification gives     | (explicit zero beats    |
|         | marginalizes EMPTY      |          | five zero LLRs for      | after CLEAR at three    |
|         | vectors, which read as  |          | EMPTY, and the model    | lengths)                |
|         | symbol 0 with strong    |          | and RTL follow it.      |                         |
|         | bit LLRs under the      |          |                         |                         |
|         | vector format.          |          |                         |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+
| DR-16   | STATUS read in the      | medium   | None needed.            | ``command_status`` run  |
|         | transfer right after a  |          | CMD_PENDING is set in   | (back-to-back polls,    |
|         | COMMAND write could     |          | the write's wait state  | commands during a pass) |
|         | show IDLE, so polling   |          | and falls only after    |                         |
|         | software would take the |          | the core has acted. The |                         |
|         | phase as ended before   |          | specification states    |                         |
|         | it began.               |          | the polling rule and    |                         |
|         |                         |          | the outcome of every    |                         |
|         |                         |          | command written while a |                         |
|         |                         |          | phase is pending or     |                         |
|         |                         |          | running.                |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+
| DR-17   | A core reset one cycle  | medium   | Interface section 12.1  | ``command_reset`` run   |
|         | after a DECODE write    |          | was self-contradictory: | (phase sweep of 16      |
|         | failed ``command_reset``|          | its table held a        | points at n = -1 to 8,  |
|         | at 909.09 ps in one     |          | pending command         | the short-hold case),   |
|         | simulator only: the     |          | unacted, its prose let  | ``reset_crossing`` run  |
|         | write landed 0.49 ns    |          | the sequencer act until | (fabric reset, both     |
|         | before a core edge, so  |          | its reset edge. Section | resets), R17            |
|         | the sequencer acted,    |          | 12 now states each      |                         |
|         | while the bench         |          | reset against a         |                         |
|         | expected the command    |          | transfer by edges, with |                         |
|         | dropped. The clock      |          | the hardware window.    |                         |
|         | generators rounded the  |          | The bench's clocks lie  |                         |
|         | half period differently |          | on whole picoseconds in |                         |
|         | in the two simulators.  |          | both simulators.        |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+

Recovered layout
================

The recovered layout's plan sections (5.2, 6 and 12.3) and its constraints were read against the
measured arrivals of R19 and of the first recovered runs, independently of their writer, before its
final runs. The findings and their coverage are listed below.

+---------+-------------------------+----------+-------------------------+-----------------------------+
| Finding | Failing case            | Severity | Fix, or reason for none | Covered by                  |
+=========+=========================+==========+=========================+=============================+
| RL-1    | The crossbar's decoder  | high     | The class keeps 17 ps,  | R20 section 4 (make         |
|         | inputs kept 14 ps in    |          | above the largest loss  | hold-loss.recovered.LEVEL), |
|         | the recovered layout    |          | measured. Section 12.3  | runs 7 and 8                |
|         | against a measured loss |          | and R19 give the gated  |                             |
|         | of up to 16.1 ps from   |          | registers as the cause. |                             |
|         | the last global route   |          |                         |                             |
|         | to sign-off, and plan   |          |                         |                             |
|         | section 12.3 put the    |          |                         |                             |
|         | loss down to the port   |          |                         |                             |
|         | reference register      |          |                         |                             |
|         | moving between          |          |                         |                             |
|         | sessions. The loss      |          |                         |                             |
|         | comes from the batch    |          |                         |                             |
|         | queue's gated           |          |                         |                             |
|         | registers, whose clock  |          |                         |                             |
|         | the global routes read  |          |                         |                             |
|         | about 10 ps early.      |          |                         |                             |
+---------+-------------------------+----------+-------------------------+-----------------------------+
| RL-2    | Plan section 5.2        | medium   | Section 5.2 states the  | R20 section 4 (make         |
|         | derived the -14 ps      |          | view-based figure. The  | allowance.recovered and     |
|         | allowance from flat     |          | top's sign-off and flat | allowance.base), the top's  |
|         | timing alone, which     |          | timing of the recovered | sign-off in R20 section 3   |
|         | reads the decoder-input |          | layout are the checks   |                             |
|         | registers at least 12.2 |          | that stand.             |                             |
|         | ps better than the      |          |                         |                             |
|         | crossbar alone. The     |          |                         |                             |
|         | top's sign-off times    |          |                         |                             |
|         | the crossbar by its     |          |                         |                             |
|         | views, which in the     |          |                         |                             |
|         | base layout read them   |          |                         |                             |
|         | only about 10.2 ps      |          |                         |                             |
|         | better, so an endpoint  |          |                         |                             |
|         | that the crossbar       |          |                         |                             |
|         | closes at 0 ps would    |          |                         |                             |
|         | keep about 4.2 ps at    |          |                         |                             |
|         | the top rather than 6   |          |                         |                             |
|         | ps.                     |          |                         |                             |
+---------+-------------------------+----------+-------------------------+-----------------------------+
| RL-3    | The first margins of    | medium   | Each class keeps at     | R20 runs 6 to 8 and         |
|         | the recovered layout    |          | least the largest loss  | section 4                   |
|         | (6, 10 and 6 ps, hops 4 |          | measured for it in the  |                             |
|         | to 6 ps) lay below what |          | recovered layout (plan  |                             |
|         | each class was measured |          | section 12.3).          |                             |
|         | to lose from the last   |          |                         |                             |
|         | global route to         |          |                         |                             |
|         | sign-off, so that       |          |                         |                             |
|         | sign-off passed by      |          |                         |                             |
|         | chance of where the     |          |                         |                             |
|         | losses fell.            |          |                         |                             |
+---------+-------------------------+----------+-------------------------+-----------------------------+
| RL-4    | The flow's hold repair  | medium   | The call stands in the  | R20 runs 7 and 8            |
|         | named an option of the  |          | tools folder, and the   |                             |
|         | layout tool's own       |          | layout script sources   |                             |
|         | outside the tools       |          | it by name.             |                             |
|         | folder, so the layout   |          |                         |                             |
|         | scripts no longer kept  |          |                         |                             |
|         | to OpenROAD's commands. |          |                         |                             |
+---------+-------------------------+----------+-------------------------+-----------------------------+
| RL-5    | Plan section 12.3 said  | low      | Section 12.3 names both | R19 section 2               |
|         | that a port path misses |          | terms, derate and skew. |                             |
|         | by the derate of the    |          |                         |                             |
|         | whole insertion delay.  |          |                         |                             |
|         | In the slice about 12   |          |                         |                             |
|         | ps of the miss is skew  |          |                         |                             |
|         | between the reference   |          |                         |                             |
|         | register and the        |          |                         |                             |
|         | capturing register.     |          |                         |                             |
+---------+-------------------------+----------+-------------------------+-----------------------------+
| RL-6    | Plan section 5.2 cited  | low      | R19 gains the allowance | R19 section 5 (make         |
|         | R19 for the flat        |          | run of the base layout  | allowance.base)             |
|         | against own figures     |          | with these figures.     |                             |
|         | (12.2 ps least, 22.5 ps |          |                         |                             |
|         | median), which R19 did  |          |                         |                             |
|         | not hold.               |          |                         |                             |
+---------+-------------------------+----------+-------------------------+-----------------------------+
| RL-7    | Plan section 6 gave the | low      | Section 6 gives the     | R20 section 5               |
|         | leaf nets a chain       |          | range by domain.        |                             |
|         | crosses as 26 to 67,    |          |                         |                             |
|         | where the top's fabric  |          |                         |                             |
|         | chain crosses 5.        |          |                         |                             |
+---------+-------------------------+----------+-------------------------+-----------------------------+
| RL-8    | Reordering the chains   | low      | The restitch removes    | R20 section 5               |
|         | left the buffers and    |          | each repeater that      |                             |
|         | inverters that had      |          | drives nothing, and its |                             |
|         | driven old scan inputs  |          | driver in turn if that  |                             |
|         | without a load.         |          | is left without a load. |                             |
+---------+-------------------------+----------+-------------------------+-----------------------------+

1.10 GHz grade
==============

The grade's port budgets (plan section 11.5), its port reference in the layout stages and the move
of the batch queue's clock gates (section 12.4) were read against the measured needs of the routed
base, 1.10 GHz and recovered layouts and against the grade's first stage reports, independently of
their writer, before the grade's final runs. The findings and their coverage are listed below. The
reading found the port reference and the gate move's logic sound: every queue register keeps
exactly one gate of its own entry, with the RTL's enable and ``scan_en``.

+---------+-------------------------+----------+-------------------------+-------------------------+
| Finding | Failing case            | Severity | Fix, or reason for none | Covered by              |
+=========+=========================+==========+=========================+=========================+
| GR-1    | The decoder pins' 468.1 | high     | Section 11.5 states the | R22 section 2,          |
|         | ps takes R10's 59.1 ps  |          | share measured on each  | nbms_top_grade110       |
|         | strip share from one    |          | pair and judges the     | sign-off (slack)        |
|         | pin. The released pairs |          | decoder pins at the     |                         |
|         | of top and crossbar add |          | top, as the lanes are.  |                         |
|         | up to 61.4 ps (1.10 GHz |          | The grade's own pair    |                         |
|         | ECO) and 70.9 ps        |          | adds 54.3 ps on the     |                         |
|         | (recovered) on their    |          | crossbar's worst        |                         |
|         | worst decoder inputs,   |          | decoder input, and its  |                         |
|         | so a crossbar closed to |          | top passes with the     |                         |
|         | 0 ps on such an input   |          | crossbar's views.       |                         |
|         | would leave those tops  |          |                         |                         |
|         | up to 11.8 ps short.    |          |                         |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+
| GR-2    | The needs table named   | low      | The rows are corrected, | R22 section 2           |
|         | dec_wr_valid at 385.4   |          | the margin over the     |                         |
|         | ps and dec_rd_ready at  |          | worst decoder input is  |                         |
|         | 259.9 ps as the worst   |          | 17.6 ps, and section    |                         |
|         | decoder needs, where    |          | 12.4 and R22 are        |                         |
|         | dec_wr_addr needs 393.4 |          | written.                |                         |
|         | ps and dec_rsp_vec      |          |                         |                         |
|         | 260.4 ps. The text      |          |                         |                         |
|         | cited a section and a   |          |                         |                         |
|         | run record that did not |          |                         |                         |
|         | yet exist.              |          |                         |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+
| GR-3    | Section 11.5 gave the   | low      | The 1.02 GHz figures    | Section 11.5            |
|         | 1.02 GHz partitions     |          | are restated as 215.1,  |                         |
|         | 245.1 ps after an       |          | 411.2 and 324.1 ps by   |                         |
|         | output and 441.2 ps     |          | the same rule. The      |                         |
|         | before an input, with   |          | budgets themselves do   |                         |
|         | the uncertainty taken   |          | not change.             |                         |
|         | from the wire, while    |          |                         |                         |
|         | the grade's rows take   |          |                         |                         |
|         | it inside each level as |          |                         |                         |
|         | sign-off does.          |          |                         |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+
| GR-4    | The needs script read   | low      | The wire now ends at    | R22 sections 2 and 4    |
|         | one sign-off row per    |          | the sink's first input  |                         |
|         | endpoint, so the        |          | pin and each group      |                         |
|         | sequencer's ctl_decode  |          | keeps its report.       |                         |
|         | into the crossbar had   |          | Section 11.5 states     |                         |
|         | no figure, and the      |          | that each run's worst   |                         |
|         | slice's conv_e_valid    |          | slack bounds every      |                         |
|         | read 120 ps better than |          | group. R22 names the    |                         |
|         | the layout's own        |          | conv_e_valid figure as  |                         |
|         | timing. The flat wire   |          | an artefact of the      |                         |
|         | ended at the sink's     |          | table.                  |                         |
|         | first cell output, and  |          |                         |                         |
|         | each group's path       |          |                         |                         |
|         | report was overwritten. |          |                         |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+
| GR-5    | The comment of the gate | low      | The comment now says    | R22 section 3 (make     |
|         | move said one copy per  |          | one gate per load,      | gate-enables.grade110)  |
|         | net at the cut, where   |          | which keeps each ICGx1  |                         |
|         | the code puts one gate  |          | driving one buffer. The |                         |
|         | ahead of each leaf      |          | enable fanout is        |                         |
|         | buffer: 82 gates on 18  |          | repaired by the flow,   |                         |
|         | nets, each enable       |          | and the enables keep    |                         |
|         | driving up to 21 gates. |          | 45.8 ps after the tree. |                         |
+---------+-------------------------+----------+-------------------------+-------------------------+

Interrupt events
================

The change that carries phase ends and error settings to the register block as toggles (interface
specification, sections 8 and 11) was read against the RTL, the specification and the requirements,
independently of its writer, with probes of its own in simulation, and the bench's new run was
written from the specification by another hand. The findings and their coverage are listed below.

+---------+-------------------------+----------+-------------------------+-----------------------------+
| Finding | Failing case            | Severity | Fix, or reason for none | Covered by                  |
+=========+=========================+==========+=========================+=============================+
| IE-1    | One error toggle for    | high     | ERR_COEF and ERR_ADDR   | ``irq_events`` run (two     |
|         | all four sticky bits:   |          | have a toggle each.     | bits against CLEAR_ERRORS), |
|         | with ERR_ADDR at 1,     |          | ERR_CMD and CMD_DROPPED | R25                         |
|         | CLEAR_ERRORS at C4, a   |          | have none, since each   |                             |
|         | request at C0 set       |          | stays 0 for a command   |                             |
|         | ERR_COEF from 0 at C3   |          | handshake or a core     |                             |
|         | and one at C1 set       |          | reset before it is set, |                             |
|         | ERR_ADDR at C4. The     |          | which the fabric always |                             |
|         | toggle flipped twice in |          | samples.                |                             |
|         | one cycle, ERR_ADDR     |          |                         |                             |
|         | never read 0, and no    |          |                         |                             |
|         | ERROR came (0 of 40     |          |                         |                             |
|         | phases).                |          |                         |                             |
+---------+-------------------------+----------+-------------------------+-----------------------------+
| IE-2    | The twelve runs of the  | medium   | The ``irq_events`` run: | ``irq_events`` run, and the |
|         | bench never raised DONE |          | DECODE acting around    | check cases                 |
|         | or ERROR from a toggle  |          | the end of CLEAR, and   | ``case.bench-done-level``   |
|         | alone, so the new logic |          | ERR_COEF, ERR_ADDR and  | and                         |
|         | was untested.           |          | both against            | ``case.bench-error-level``  |
|         |                         |          | CLEAR_ERRORS.           |                             |
+---------+-------------------------+----------+-------------------------+-----------------------------+
| IE-3    | The change edits the    | high     | The partitions' RTL is  | R25 (every partition DEF    |
|         | RTL that the late       |          | unchanged and their     | and GDS equal to R24's, the |
|         | change froze, and the   |          | databases rebuild       | tops laid out again and     |
|         | ECO revisions start     |          | byte-identical. The top | signed off)                 |
|         | from frozen tops that   |          | of every revision is    |                             |
|         | hold no toggle.         |          | laid out again from the |                             |
|         |                         |          | changed RTL, and the    |                             |
|         |                         |          | ECO revisions start     |                             |
|         |                         |          | from the new base top.  |                             |
|         |                         |          | Plan section 12.1 says  |                             |
|         |                         |          | so.                     |                             |
+---------+-------------------------+----------+-------------------------+-----------------------------+
| IE-4    | An error that sets its  | low      | As before the change.   | interface specification,    |
|         | bit at C(n+2) or just   |          | Section 12.1.2 states   | section 12.1.2              |
|         | before a core reset     |          | that such an error      |                             |
|         | raised ERROR in only    |          | raises ERROR only if a  |                             |
|         | part of the trials, and |          | fabric edge samples the |                             |
|         | the specification did   |          | bit set first.          |                             |
|         | not say so.             |          |                         |                             |
+---------+-------------------------+----------+-------------------------+-----------------------------+
| IE-5    | The endpoint counts of  | low      | Counted again from the  | plan section 5.1, R25       |
|         | the crossing exceptions |          | sign-off run of the new |                             |
|         | were those of the old   |          | top.                    |                             |
|         | synchronizer.           |          |                         |                             |
+---------+-------------------------+----------+-------------------------+-----------------------------+
| IE-6    | A command that acts at  | low      | Section 7 now states    | ``irq_events`` run (DECODE  |
|         | the edge at which a     |          | that such a command     | at offset 0 is refused)     |
|         | phase returns to IDLE   |          | finds the phase, so a   |                             |
|         | had no stated outcome.  |          | CLEAR, DETECT or DECODE |                             |
|         |                         |          | there is refused.       |                             |
+---------+-------------------------+----------+-------------------------+-----------------------------+
