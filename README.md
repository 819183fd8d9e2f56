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
is a timing ECO on the routed databases (`eco/README.rst`).

![Top level, routed: two rows of partitions around the spine, the notch at the northeast](runs/img/nbms_top.png)

## Status

Every level is routed at 1.02 GHz, has a GDS, and passes sign-off there. At 1.06 GHz every level
meets timing on the same routed databases, so the ECO stage changed no instance, and sign-off's
frozen-layout check cannot compare a layout with itself (open below). The figures come from
commit ab6eeef, by `make signoff SIGNOFF_FLAGS=--record` from a clean clone (R09), unless a row
names another run.

| Level | Sign-off at 1.02 GHz | 1.06 GHz ECO configuration | Record |
|---|---|---|---|
| `nbms_slice` | SIGNOFF PASS | OPEN: frozen only (`tool:` row); setup +32.9 ps, hold +9.4 ps | `runs/r08_signoff.rst`, `runs/r09_clean_signoff.rst` |
| `nbms_xbar` | SIGNOFF PASS | OPEN: frozen only (`tool:` row); setup +20.0 ps, hold +5.7 ps | `runs/r08_signoff.rst`, `runs/r09_clean_signoff.rst` |
| `nbms_top` | SIGNOFF PASS | OPEN: frozen (`tool:` row) and levels (the partitions' open rows); setup +35.9 ps, hold +8.2 ps, drop 1.79% | `runs/r07_top_grid.rst`, `runs/r09_clean_signoff.rst` |

Open:

- The ECO configurations' `frozen` check stops with "frozen.start is the final layout itself",
  since each level meets 943.40 ps as routed and its ECO DEF equals the base DEF. The rows stand
  in `signoff/pending` with a `tool:` reason; `make eco-changes` stands in (0 instances changed
  at every level).
- The SRAM timing and power rest on the typical-only fakeram views and are estimates, and the
  top's static drop (1.73% against 2%) rests on them.
- Mutant survivors without a test: one in the slice's draw and two argued unreachable at the
  top (`doc/verification.rst`, sections 2 and 6). The crossbar bench catches 30 of 30 of the
  crossbar's draw, but only the design's own bench counts at a release (28 of 30).
- The DRC deck runs on windows that sign-off samples; the rest of each die is not checked.
- `make views` ran on a copy of the routed databases (1 min 26 s with every view written again), not
  from a clean checkout.

The CI command `make ci` passed from a fresh clone with an empty HOME at commit 836b393, in about
five minutes.
- Flat hold across the levels passes by only 3.2 ps (shift mode, fast corner).

## Targets and results

The figures below come from the runs named in the table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base | 1.02 GHz (980.39 ps) | setup slack +69.9 ps slice, +57.0 ps crossbar, +57.9 ps top | R09 |
| Hold (FF corner) | at least 0 | +9.4 ps slice, +5.7 ps crossbar, +8.2 ps top | R09 |
| Core clock, ECO | 1.06 GHz (943.40 ps) | setup slack +32.9 ps slice, +20.0 ps crossbar, +35.9 ps top at sign-off; flat +40.7 ps setup, +3.2 ps hold | R09 |
| ECO changes | at most 3% of each level's instances | 0 at every level | R09 |
| Fabric clock, scan shift | 250 MHz, 100 MHz | met in both modes | R09 |
| Uncertainty, OCV | 30 ps setup, 8 ps hold, 5% | in every SDC; sign-off `sdc` passes | R09 |
| Detector, decoder, AHB-Lite ports | 345 / 330 ps, 440 / 425 ps, 2.0 ns | met at the top, base and ECO | R09 |
| Utilization | slice 54%, crossbar 52% | 52.7%, 51.8% | R09 |
| Top channels | at most 12 um | 12.0 um | R09 |
| SLVT share | at most 35% | 0.8% slice, 9.1% crossbar, 9.0% top | R09 |
| Static IR drop | 1.0% a partition, 2.0% top | 0.31% slice, 0.20% crossbar, 1.73% top | R09 |
| SRAM power in the drop run | at least 3.0 mW each | 3.001 mW least, after `power.macro_mw` | R09 |
| Port-register clock skew | within 49 ps of the mean | 30.2 ps (slow), 17.8 ps (fast), flat | R09 |
| Flat timing across the levels | setup and hold at least 0 | +62.7 ps setup, +3.2 ps hold (1.02 GHz); +40.7 ps, +3.2 ps (1.06 GHz) | R09 |
| Write and read sweeps | 3,072 cycles each | 3,072 and 3,072 | workload run |
| Read latency, merge visibility | 12, 9 cycles | 9, 6 | workload run |
| Detector pass | 4,096 cycles each way | 4,096 and 4,096 | workload run |
| Scan | full scan, 24 chains | 24 chains of 93 to 1,060 flops, shifted through | R09 |
| Cells | about 112,000 placed | 4 x 8,948 slice, 23,856 crossbar, 11,779 top (71,427) | R09 |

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
| `make signoff` | Every level from a clean checkout to GDS, ECOs included, then `signoff run` on each level and each ECO configuration, and the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make eco` | The 1.06 GHz ECO stage of every level on its routed database |
| `make checks` | The own checks: scan shift, four-state reset, flat timing, port clocks, utilization, channels, SLVT share, SRAM power, ECO change count and ECO flat timing |
| `make bumps` | The top's bump table for sign-off, from its routed grid |
| `make model` | The two protocol models (outside CI) |
| `make views` | Hand-off views of both revisions (`base`, `eco`) and every level, in `build/views/REVISION/LEVEL`. Each folder holds the GDS, LEF and netlist, Liberty and SPEF at the slow, typical and fast corners (one extraction for all three SPEF files), and the func and shift SDC of its revision. A check of the files ends the run |

Only `SIGNOFF PASS` from `signoff run` at every level, with the own checks passing, is sign-off.
Open items stand in `signoff/pending` with their figures.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, power and the derivation of sizes and margins
- `doc/interface.rst`: ports, registers and behaviour, precise enough to verify from
- `doc/integration.rst`: integration notes
- `doc/handoff.rst`: the hand-off views of both revisions, what they rest on and what is open
- `doc/design_review.rst`: the design review and the test or run that covers each finding
- `doc/protocol_model.rst`: the protocol models
- `doc/verification.rst`: testbenches, coverage and mutants
- `eco/README.rst`: the 1.06 GHz timing ECO and its sign-off
- `runs/`: the table of runs and a record of each run that decided something
