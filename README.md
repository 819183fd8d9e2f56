# Sylph-NBMS

Sylph-NBMS is the nonbinary LDPC message store of a disk read-channel SoC. It sits between the
soft detector and the nonbinary LDPC decoder and keeps one codeword of up to 8,192 GF(32) symbols
across global iterations: for each symbol a detector vector and the decoder's accumulated
extrinsic vector, each the four most likely symbols with their magnitudes. Eight decoder write
ports merge incoming vectors into the store and eight read ports return merged, field-multiplied
vectors, at 3,072 cycles for 24,576 messages each way. The detector interface converts ten bit
LLRs a cycle to symbol vectors and back.

The block is built on ASAP7 at 1.02 GHz as three sign-off levels: four bank slices
(`nbms_slice`, six SRAMs each), the permutation crossbar (`nbms_xbar`) and the top (`nbms_top`)
with the detector converter, sweep sequencer and AHB-Lite register block. The 1.06 GHz revision
and the 1.10 GHz speed grade are timing ECOs on the routed databases (`eco/README.rst`). The
recovered revision is a second 1.02 GHz layout of the same netlist with fewer hold buffers and
less power (`doc/plan.rst`, section 12.3). The 1.10 GHz grade (`grade110`) is a new layout of the
same frozen RTL and netlist, closed at 909.09 ps from placement on for a later tapeout
(`doc/plan.rst`, section 12.4); it is not an ECO, and `eco110` stays the 1.10 GHz ECO revision of
record.

## Release 2.1

Release 2.1 hands Sylph-NBMS to chip integration in five revisions: the 1.02 GHz base, the
1.06 GHz and 1.10 GHz timing ECOs on the base's frozen routed databases (`eco`, `eco110`), the
recovered 1.02 GHz layout, and, new, the 1.10 GHz grade (`grade110`), a new layout of the same
frozen RTL and netlist closed at 909.09 ps for a later tapeout. `eco110` stays the 1.10 GHz ECO
revision of record. The release is commit 1cb170e. Against release 2.0 (bb52d86) it adds the grade's
constraints, layout scripts, configurations, own checks and documents; no RTL, and no constraint,
flow script or configuration of the released revisions, changed. Its release run (R23, in
`runs/r23_release.rst`) took a fresh clone with an empty build folder through the layouts
(`make -j2`, 5 min 22 s), `make signoff SIGNOFF_FLAGS=--record` (113 min 58 s), `make release`
on all fifteen configurations (80 min 53 s) and `make views` (37 s, 165 files in 15 sets, check
passed). The figures in this section come from that run. Every routed DEF and GDS of the four released revisions came out byte-identical to R21's, and the
grade's to those of R22. `make ci` passed on a fresh clone of 1cb170e with an empty HOME, in 5 min
26 s.

| Level | 1.02 GHz | 1.06 GHz ECO | 1.10 GHz ECO | 1.02 GHz recovered | 1.10 GHz grade |
|---|---|---|---|---|---|
| `nbms_slice` | SIGNOFF PASS | FAIL at the frozen `tool:` row only | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS; setup +50.0 ps, hold +10.1 ps |
| `nbms_xbar` | SIGNOFF PASS | FAIL at the frozen `tool:` row only | FAIL: setup -2.5 ps (slack, goals) | SIGNOFF PASS | SIGNOFF PASS; setup +55.0 ps, hold +8.1 ps |
| `nbms_top` | SIGNOFF PASS | FAIL at the frozen `tool:` row and at levels | FAIL at the frozen `tool:` row and at levels | SIGNOFF PASS | SIGNOFF PASS; setup +59.8 ps, hold +12.4 ps, drop 1.81% |

Every verdict above is that of `make release`, at the release bars where nothing may be open: ten
configurations pass, and the five others fail only at their `signoff/pending` rows, so the target
exits 2. With the pending list, `make signoff` gave SIGNOFF PASS for the same ten and SIGNOFF OPEN
for the five. Each top read its own revision's partition runs.

The grade against the 1.10 GHz ECO is tabled in the section "1.10 GHz grade"; the top takes
99.78 mW as signed off, and 102.19 mW at the 1.10 GHz ECO's SRAM adders, against the ECO's 101.78 mW.

Closed:

- The 1.10 GHz grade is signed off at every level at 909.09 ps: SIGNOFF PASS at the release bars
  (`make release`) and in `make signoff`, every own check passing, flat timing +63.0 ps setup and +8.1 ps hold, 6,310 hold buffers and 305
  on scan hops across the block, drop and SLVT share within their targets (R22, R23).
- The 1.02 GHz and recovered revisions and the 1.10 GHz slice stay signed off at the release bars,
  with the same DEF and GDS as release 2.0.
- The hand-off views of the five revisions and every level are built by `make views` and checked.

Open, as listed in `signoff/pending` (unchanged from release 2.0):

- `nbms_xbar_eco110:slack` and `:goals:setup_slack_ns`: the 1.10 GHz ECO crossbar misses by 2.5 ps
  at three enables of the batch queue's clock gates (R14), so the 1.10 GHz ECO revision is not
  signed off. The grade meets 909.09 ps with those gates moved down their branches.
- `nbms_slice_eco:frozen`, `nbms_xbar_eco:frozen`, `nbms_top_eco:frozen` and
  `nbms_top_eco110:frozen`, with a `tool:` reason: the frozen check still stops with "frozen.start
  is the final layout itself" in signoff 1.6d (R23). `make eco-changes` stands in.
- `nbms_top_eco110:levels`, since the crossbar's 1.10 GHz configuration is open.

Limits of the grade, beside those of release 2.0 below:

- The grade's partition budgets leave the top wire 302.7 ps of a flat path, and the longest spine
  runs need 490.2 ps; the partitions' port paths at their ends use far less than their shares, and
  the top's sign-off and flat timing judge those paths end to end (`doc/plan.rst`, section 11.5).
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
  worst path to them starts at `core_rst_n`, and reads outputs elsewhere 10 to 46 ps worse (R22,
  section 4).
- The independent reading of the grade's budgets, reference and gate move (GR-1 to GR-5) was made
  after its first three layout runs and before its final ones.

## Release 2.0

Release 2.0 hands Sylph-NBMS to chip integration in four revisions: the 1.02 GHz base, the
1.06 GHz timing ECO and the 1.10 GHz speed grade (`eco110`), both ECOs made on the base's frozen
routed databases, and, new, the recovered revision, a second 1.02 GHz layout of the same frozen
netlist. It is commit bb52d86. Against release 1.2 (fdbc192) it adds the recovered layout, its
configurations, its own checks and its documents, and the bench test of commit 03bb739. No RTL,
and no constraint, flow script or configuration of the released revisions, changed. Its release
run (R21, in `runs/r21_release.rst`) took a fresh clone with an empty build folder through `make
signoff SIGNOFF_FLAGS=--record` (99 min 16 s), `signoff run --release` on each of the twelve
configurations (66 min 2 s) and `make views` (27 s). The figures in this file come from that run
unless a row names another. Every routed DEF and GDS of the released revisions came out
byte-identical to release 1.2's (R18), and the recovered ones to R20's. `make ci` passed on a
fresh clone of bb52d86 with an empty HOME, in 5 min 5 s (R21).

| Level | 1.02 GHz | 1.06 GHz ECO | 1.10 GHz ECO | 1.02 GHz recovered |
|---|---|---|---|---|
| `nbms_slice` | SIGNOFF PASS | FAIL at the frozen `tool:` row only; setup +32.9 ps, hold +9.4 ps | SIGNOFF PASS; setup +7.5 ps, hold +7.3 ps, 256 instances changed (2.86%) | SIGNOFF PASS; setup +70.9 ps, hold +9.9 ps |
| `nbms_xbar` | SIGNOFF PASS | FAIL at the frozen `tool:` row only; setup +20.0 ps, hold +5.7 ps | FAIL: setup -2.5 ps at three queue gate enables (slack, goals); hold +5.5 ps, 143 instances changed (0.60%) | SIGNOFF PASS; setup +64.0 ps, hold +6.1 ps |
| `nbms_top` | SIGNOFF PASS | FAIL at the frozen `tool:` row and at levels; setup +35.9 ps, hold +8.2 ps, drop 1.80% | FAIL at the frozen `tool:` row and at levels; setup +27.1 ps, hold +8.2 ps, drop 1.86%, no instance changed | SIGNOFF PASS; setup +53.1 ps, hold +8.0 ps, drop 1.73% |

Every verdict above is at the release bars, where nothing may be open. With the pending list, the
ECO configurations that fail give SIGNOFF OPEN. The release runs went level by level, and the base
top's first run read the 1.06 GHz partitions' runs, which share the base GDS, and failed at
`levels` and `record`. The three base runs were made again in the same clone, each top after its
own partitions, and the top passed (R21, section 2). `make release`, added after the release,
runs the twelve in that order.

Closed:

- The 1.02 GHz revision is signed off at every level: SIGNOFF PASS at the release bars, with only
  each level's design bench counting, and every own check passing.
- The recovered revision is signed off at every level at 980.39 ps: SIGNOFF PASS at the release
  bars, and every own check passing. It meets each bar of its plan: 5,597 hold buffers across the
  block (at most 8,000), 197 on scan hops (at most 1,000), flat hold +8.0 ps (at least +3.2 ps,
  +6 ps aimed at), less power at every level, and the same 24 chains shifted through (section
  "Recovered layout").
- The 1.10 GHz slice is signed off: SIGNOFF PASS at the release bars, with its ECO judged by
  sign-off's frozen check on a real change (251 resized, 35 moved, 588 nets rerouted) and
  equivalence to the frozen RTL proved.
- A COMMAND write that meets a core reset, and the other resets against transfers, are specified
  by clock edges (interface specification, section 12), and the bench checks the exact outcome at
  16 phases of the write for each edge count at all three periods, in both simulators and on the
  netlists (R17, design review DR-17). The `command_reset` rows of release 1.1 are gone.
- The outlines are frozen as numbers in the layout settings and held by the sign-off limits'
  die-area goals. Every layout of the released revisions rebuilds byte-identical to release 1.2.
- The 1.06 GHz revision meets timing on the routed databases at every level, with 0 instances
  changed by the ECO stage, and its configurations pass every check but the frozen one.
- The 1.10 GHz top meets timing in both modes at both corners with no change, and flat timing of
  the 1.10 GHz netlists meets 909.09 ps (+24.1 ps setup, +3.9 ps hold).
- The hand-off views of the four revisions and every level are built by `make views` from a clean
  checkout (`doc/handoff.rst`). Each corner's timing view is written in a session of its own, and
  the views check finds the slow clock-to-output above the typical and the typical above the fast
  at every output pin of every view.
- The slice's mutant 27, which R18's release run missed, is caught at every revision in R21 (30 of
  30), by the test of commit 03bb739.

Open, as listed in `signoff/pending`:

- `nbms_xbar_eco110:slack` and `:goals:setup_slack_ns`: the crossbar misses 909.09 ps by 2.5 ps
  at three paths from `dec_wr_valid[1]` to the enables of the batch queue's clock gates, after
  four rounds (R14). The gates hang at the root of the frozen tree, every cell of the path is SLVT
  at its fastest size, and the 500 ps decoder budget is frozen. So the 1.10 GHz revision is not
  signed off.
- `nbms_slice_eco:frozen`, `nbms_xbar_eco:frozen`, `nbms_top_eco:frozen` and
  `nbms_top_eco110:frozen`, all with a `tool:` reason. The frozen check stops with "frozen.start is
  the final layout itself" wherever a level meets the period as routed and its ECO DEF equals the
  base DEF; signoff 1.6d still does so in R21. `make eco-changes` stands in (0 instances changed
  there). So the 1.06 GHz revision is not signed off by the command's verdict.
- `nbms_top_eco110:levels`: the top's 1.10 GHz configuration fails its levels check because the
  crossbar's 1.10 GHz configuration does not pass, as the top's 1.06 GHz configuration does for
  the frozen rows.

Limits of what was checked, not in `signoff/pending`:

- Sign-off's `levels` check at a top takes each partition's run on the same GDS and RTL from the
  runs beside the top's own. The base and 1.06 GHz partitions share their GDS, so a top's release
  run reads whichever of the two was run last: each revision's partitions must be run right before
  its top. In R21 the base top's first release run read the 1.06 GHz runs and failed; run again
  after its own partitions, it passed. `make release` (commit 60b65d1, after the release) holds
  that order, and its run on R21's build gave the same verdicts (R21, section 6). Run by hand in
  another order, the 1.06 GHz top could read the base partitions' passing runs, at another period.
- The SRAM timing and power rest on the typical-only fakeram views and are estimates, and the
  top's static drop rests on them.
- The DRC deck runs on windows that sign-off samples; the rest of each die is not checked.
- Mutant survivors of the design bench alone: one of the slice's draw, two of the crossbar's and
  two of the top's, each argued unreachable from the top's ports (`doc/verification.rst`,
  section 2; R10). The top's margin mutant is proved equivalent in some runs and not in others.
- Flat hold across the levels passes by only 3.2 ps in the base and 1.06 GHz revisions and 3.9 ps
  at 1.10 GHz (shift mode, fast corner), against the 6 ps that each level keeps in its own layout.
  The recovered revision has +8.0 ps (functional mode, fast corner).
- The released crossbar keeps its decoder hold allowance of -20 ps, which costs it about 1,000
  hold buffers and 183 ps of its worst setup path. The recovered crossbar uses -14 ps, derived
  from the base layout's flat and own timing (`doc/plan.rst`, section 5.2, R19); in the recovered
  layout flat timing reads the decoder-input registers at least 27.7 ps, and the top meets hold at
  sign-off (R20). Hold buffers by cause are counted in R15 and R20.
- The crossbar's cells crowd its west edge and leave 13% of its core nearly empty along the south
  and east edges (`doc/plan.rst`, section 7.4); the outline is frozen. The recovered crossbar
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
  metastability: it is stated, not simulated (`doc/verification.rst`, section 6).
- Verilator can lose a clock event when a process resumes from a delay exactly at the next clock
  fall; the bench checks its clock edges in the generator for that reason, and no log showed it.

## Recovered layout

The recovered layout is a second 1.02 GHz layout of the same frozen netlist, built from the base
placement with its hold buffers removed at their causes (`doc/plan.rst`, section 12.3). A diagnosis
of the base layout before repair (R19) found the repair padding ends that already met their margin,
scan hops crossing clock branches, and port paths missing by the arrival distance to their
reference register. The recovered layout takes the chains again by leaf clock net after the tree,
repairs each class of path only where it misses a margin set from its measured loss, and gives the
crossbar's decoder inputs an allowance of -14 ps in place of -20 ps. Its outlines, partition pins,
macro places, clocks, uncertainty and port budgets are the base revision's. It is signed off at
every level in release 2.0 (R21); its layout runs and figures are in R20 (commit ba0679d), and its
DEF and GDS are byte-identical in both runs.

| Figure | Release 1.2 (R15, R18) | Recovered (R20, R21) | Bar |
|---|---|---|---|
| Sign-off at 980.39 ps, every level, release bars | SIGNOFF PASS | SIGNOFF PASS | PASS |
| Hold buffers across the block (slice x4) | 12,041 | 5,597 | at most 8,000 |
| Shift-mode hop buffers across the block | 4,810 | 197 | at most 1,000 |
| Flat hold, every mode and corner | +3.2 ps | +8.0 ps | at least +3.2 ps, +6 ps aimed at |
| Power, slice / crossbar / top, at release 1.2's SRAM adders | 21.33 / 6.09 / 94.64 mW | 21.29 / 6.07 / 94.27 mW | not higher |
| Scan | 24 chains, shift simulation passes | the same; longest chain 1,060 flops (core), 93 (fabric) | the same |
| Setup slack, slice / crossbar / top | +69.9 / +57.0 / +57.9 ps | +70.9 / +64.0 / +53.1 ps | at least 0 |
| Hold slack, slice / crossbar / top | +9.4 / +5.7 / +8.2 ps | +9.9 / +6.1 / +8.0 ps | at least 0 |
| Cell area, slice / crossbar / top | 1,396.0 / 3,458.1 / 1,416.3 um2 | 1,337.5 / 3,289.8 / 1,272.7 um2 | |
| Utilization in the frozen outline, slice / crossbar / top | 52.7% / 51.8% / 13.1% | 50.5% / 49.2% / 11.8% | |
| Crossbar: west 20 um band, densest 10 um bin | 33.4%, 84.3% | 33.0%, 75.9% | |

The recovered configurations add 0.130 and 0.100 mW to each D and E SRAM, 9 uW above the 3.0 mW
floor at the least SRAM. As signed off with those adders, power is 21.34, 6.07 and 94.48 mW; the
table gives it at release 1.2's adders, as its bar asks. R20 gives the hold buffers by class at
each level.

![Top level, routed: two rows of partitions around the spine, the notch at the northeast](runs/img/nbms_top.png)

## 1.10 GHz grade

The grade lays out the frozen netlist again at 909.09 ps from the base floorplan, so outlines,
partition pins and their order, macro places, power grid, bumps, clocks, uncertainty, OCV and the
top's budgets of the 1.10 GHz revision stay, and the partitions drop into the same top floorplan.
Its partition budgets are derived again at 909.09 ps from the measured needs of the released
layouts: 500.0 ps outside an input, 681.8 ps outside an output and 468.1 ps at the crossbar's decoder
pins (`doc/plan.rst`, section 11.5). The batch queue's clock gates, whose enables kept 22.2 ps
against the flow's 40 ps margin at the root of the tree, move two buffers down their branches and
keep 46.0 ps. The chains are taken by leaf clock net after the tree, hold is repaired by class with
each margin at least the loss measured on the grade itself, and shift mode is timed after the tree
and after global routing. Six layout runs, failed ones included, are in R22 (commit 1cb170e); its
figures come from the checkout's build, with the slice and crossbar of run 5 and the top of run 6.

| Figure | `eco110` (R21) | `grade110` (R22) | Bar |
|---|---|---|---|
| Sign-off at 909.09 ps, every level | slice PASS; crossbar -2.5 ps; top not signed off | SIGNOFF PASS at every level | PASS at every level |
| Flat timing, every mode and corner | +24.1 ps setup, +3.9 ps hold | +63.0 ps setup, +8.1 ps hold | setup at least 0, hold at least +3.2 ps, +6 ps aimed at |
| Static drop, slice / crossbar / top | 0.33% / 0.21% / 1.86% | 0.36% / 0.26% / 1.81% | 1.0% / 1.0% / 2.0% |
| SLVT share, slice / crossbar / top | 3.0% / 9.5% / 9.0% | 10.1% / 12.1% / 13.3% | at most 35% |
| Hold buffers across the block (slice x4) | 12,043 (R15) | 6,310 | at most 8,000 |
| Scan hop buffers across the block | 4,810 (R15) | 305 | at most 1,000 |
| Scan | 24 chains, shift passes | the same 24 chains, longest 1,060 flops (core) and 93 (fabric), shift passes | the same |
| Setup / hold, slice | +7.5 / +7.3 ps | +50.0 / +10.1 ps | at least 0 |
| Setup / hold, crossbar | -2.5 / +5.5 ps | +55.0 / +8.1 ps | at least 0 |
| Setup / hold, top | +27.1 / +8.2 ps | +59.8 / +12.4 ps | at least 0 |
| Power, slice / crossbar / top | 22.93 / 6.57 / 101.78 mW | 22.32 / 7.13 / 99.78 mW (22.92 / 7.13 / 102.19 mW at `eco110`'s SRAM adders) | reported |

The grade's SRAMs take 3.095 mW each at least at 909.09 ps, 95 uW above the 3.0 mW floor, so its
configurations add only 0.001 mW an SRAM, the least that sign-off accepts. The top's power is
R23's, whose sign-off runs of the grade gave the same figures as R22's on the same DEF and GDS.


## Targets and results

The figures below come from the runs named in the table: R21 is release 2.0's run at bb52d86, whose layouts and figures of the released revisions equal those of R18 (release 1.2), R16 (release 1.1) and, for the base and 1.06 GHz revisions, R12; R13 and R14 are the 1.10 GHz rounds, and R20 the recovered layout's runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base | 1.02 GHz (980.39 ps) | setup slack +69.9 ps slice, +57.0 ps crossbar, +57.9 ps top | R21 |
| Hold (FF corner) | at least 0 | +9.4 ps slice, +5.7 ps crossbar, +8.2 ps top | R21 |
| Core clock, ECO | 1.06 GHz (943.40 ps) | setup slack +32.9 ps slice, +20.0 ps crossbar, +35.9 ps top at sign-off; flat +40.7 ps setup, +3.2 ps hold | R21 |
| Core clock, speed grade | 1.10 GHz (909.09 ps) | setup slack +7.5 ps slice, -2.5 ps crossbar (missed), +27.1 ps top at sign-off; hold +7.3, +5.5, +8.2 ps; flat +24.1 ps setup, +3.9 ps hold | R21 |
| ECO changes | at most 3% of each level's instances | 0 at every level at 1.06 GHz; 2.86% slice, 0.60% crossbar, 0 top at 1.10 GHz | R21 |
| Fabric clock, scan shift | 250 MHz, 100 MHz | met in both modes | R21 |
| Uncertainty, OCV | 30 ps setup, 8 ps hold, 5% | in every SDC; sign-off `sdc` passes | R21 |
| Detector, decoder, AHB-Lite ports | 345 / 330 / 318 ps, 440 / 425 / 409 ps, 2.0 ns | met at the top in every revision | R21 |
| Utilization | slice 54%, crossbar 52% | 52.7%, 51.8% | R21 |
| Frozen outline | die area of record, 8,465.3 / 6,858.4 / 59,500.4 um2 | 8,465.26 slice, 6,858.43 crossbar, 59,500.40 top | R21 |
| Top channels | at most 12 um | 12.0 um | R21 |
| SLVT share | at most 35% | 0.8% slice, 9.1% crossbar, 9.0% top; at 1.10 GHz 3.0%, 9.5%, 9.0% | R21; 1.10 GHz R16 |
| Static IR drop | 1.0% a partition, 2.0% top | 0.31% slice, 0.20% crossbar, 1.73% top (1.86% at 1.10 GHz) | R21 |
| SRAM power in the drop run | at least 3.0 mW each | 3.001 mW least, after `power.macro_mw` | R21 |
| Port-register clock skew | within 49 ps of the mean | 30.2 ps (slow), 17.8 ps (fast), flat | R21 |
| Flat timing across the levels | setup and hold at least 0 | +62.7 ps setup, +3.2 ps hold (1.02 GHz); +40.7 ps, +3.2 ps (1.06 GHz); +24.1 ps, +3.9 ps (1.10 GHz) | R21 |
| 1.10 GHz grade | 909.09 ps at every level, new layout | setup +50.0 / +55.0 / +59.8 ps, hold +10.1 / +8.1 / +12.4 ps; flat +63.0 ps setup, +8.1 ps hold; 6,310 hold buffers, 305 on scan hops; drop 0.37% / 0.26% / 1.81% | R23, R22 |
| Recovered revision | 1.02 GHz, hold buffers and power below release 1.2 | setup +70.9 / +64.0 / +53.1 ps, hold +9.9 / +6.1 / +8.0 ps; flat +53.2 ps setup, +8.0 ps hold; 5,597 hold buffers, 197 on scan hops | R21, R20 |
| Write and read sweeps | 3,072 cycles each | 3,072 and 3,072 | workload run |
| Read latency, merge visibility | 12, 9 cycles | 9, 6 | workload run |
| Detector pass | 4,096 cycles each way | 4,096 and 4,096 | workload run |
| Scan | full scan, 24 chains | 24 chains of 93 to 1,060 flops, shifted through | R21 |
| Cells | about 112,000 placed (first estimate); 71,427 routed (plan, corrected to the measured sizes) | 4 x 8,948 slice, 23,856 crossbar, 11,779 top (71,427), taps aside | R21 |

## Building

The tools that the flow needs are the `signoff` command (the project's sign-off, installed on
the build machine), the team's synthesis, place-and-route, simulation and equivalence tools, and
OpenROAD, OpenSTA, Yosys, Verilator, KLayout and Rumur. `tools/README.rst` lists their versions
and which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, design and lock checks with mutants, the slice through placement, its equivalence proof, early sign-off of every level and the floorplan and scan targets |
| `make synth` | Synthesis of every level |
| `make LEVEL.place`, `LEVEL.final` | Layout stages of one level (`nbms_slice`, `nbms_xbar`, `nbms_top`) |
| `make signoff` | Every level from a clean checkout to GDS, ECOs, the recovered layout and the grade included, then `signoff run` on each level and on each ECO, recovered and grade configuration, and the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | After `make signoff`: `signoff run --release` on all fifteen configurations, each in its own folder under `build/release`, revision by revision with each revision's partitions right before its top; lists every verdict and fails unless all pass |
| `make recovered` | The recovered layout of every level, from the base placement (`make LEVEL.recovered` for one) |
| `make grade110` | The 1.10 GHz grade of every level, from the base floorplan (`make LEVEL.grade110` for one) |
| `make g-checks`, `g-hold-census`, `g-loss.LEVEL`, `g-allowance`, `g-reset-hold`, `g-reference.LEVEL`, `g-gates`, `g-port-needs` | The grade's own checks, hold buffers by cause, hold lost by class, the decoder allowance, flat hold from the core reset, the port reference against sign-off's, the queue's gate enables and the port needs behind its budgets |
| `make eco` | The 1.06 GHz and 1.10 GHz ECO stages of every level on its routed database (`make eco110` for the second alone) |
| `make checks` | The own checks: scan shift, four-state reset, flat timing, port clocks, utilization, channels, SLVT share, SRAM power, ECO change counts, ECO flat timing and macro places, and the same for the recovered layout and the grade where they apply |
| `make rec-hold-census`, `rec-loss`, `rec-allowance`, `rec-diagnosis` | The recovered layout's hold buffers by cause, hold lost by class from global route to sign-off, the crossbar's decoder inputs in flat and own timing, and the base layout's hold classes before repair |
| `make hold-census` | Hold buffers of every routed level, counted by cause |
| `make bumps` | The top's bump table for sign-off, from its routed grid |
| `make model` | The two protocol models (outside CI) |
| `make views` | Hand-off views of the five revisions (`base`, `eco`, `eco110`, `recovered`, `grade110`) and every level, in `build/views/REVISION/LEVEL`. Each folder holds the GDS, LEF and netlist, Liberty and SPEF at the slow, typical and fast corners (one extraction for all three SPEF files), and the func and shift SDC of its revision. A check of the files ends the run |

Only `SIGNOFF PASS` from `signoff run` at every level, with the own checks passing, is sign-off.
Open items stand in `signoff/pending` with their figures.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, power and the derivation of sizes and margins
- `doc/interface.rst`: ports, registers and behaviour, precise enough to verify from
- `doc/integration.rst`: integration notes
- `doc/handoff.rst`: the hand-off views of the five revisions, what they rest on and what is open
- `doc/design_review.rst`: the design review and the test or run that covers each finding
- `doc/protocol_model.rst`: the protocol models
- `doc/verification.rst`: testbenches, coverage and mutants
- `eco/README.rst`: the timing ECOs at 1.06 and 1.10 GHz, their rounds and their sign-off
- `runs/`: the table of runs and a record of each run that decided something
