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
is to be reached by timing ECO on the routed database.

![Top level, routed: two rows of partitions around the spine, the notch at the northeast](runs/img/nbms_top.png)

## Status

The RTL is frozen at commit 80d9ee5. Every level is routed at 1.02 GHz and has a GDS, with
no router or DRC violation.

| Level | Sign-off at 1.02 GHz | Record |
|---|---|---|
| `nbms_slice` | SIGNOFF PASS | `runs/r03_slice_signoff.rst` |
| `nbms_xbar` | SIGNOFF PASS | `runs/r04_xbar_signoff.rst` |
| `nbms_top` | not signed off: drc in the top grid and ir fail (listed in `signoff/pending`); every other check passes | `runs/r05_top_signoff.rst` |

Open:

- The top fails sign-off's DRC in its own power grid (52 markers of V7 enclosure by M7 at the
  via stacks onto the partitions, after a second grid removed the first layout's V6, M6, M7 and
  M4 markers), and its static drop is
  8.7% against 2% with every slice counted at its own run's power: the slices' current has too
  few via cuts from the top's mesh onto their M5 straps. The top's recorded figures need a
  whole run with `--record` on the second grid.
- The 1.06 GHz revision has not been started. No ECO round, ECO configuration or frozen-database
  comparison exists yet, so the design is not signed off at its final target.
- The crossbar's utilization is 53.0% against its 52% target (`signoff/pending`).
- Four mutant survivors have no test yet (`doc/verification.rst`, section 5).
- The SRAM timing and power rest on the typical-only fakeram views and are estimates.
- `make signoff` and `make views` have not been run from a clean checkout. Each level was built
  stage by stage with make and signed off by runs started by hand, which the records name.
- The CI command `make ci` passed from a fresh clone with an empty HOME at commit f7182ef, in
  about ten minutes.

The figures below come from the runs named in the table, made on the commits that each record names; the RTL of every figure is that of commit 80d9ee5.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at freeze | 1.02 GHz (980.39 ps) | setup slack +70.8 ps slice, +67.0 ps crossbar, +83.1 ps top; +77.5 ps flat | R03, R04, R05, R06 |
| Hold (FF corner) | at least 0 | +9.5 ps slice, +6.1 ps crossbar, +2.3 ps top; +1.4 ps flat | R03, R04, R05, R06 |
| Core clock after ECO | 1.06 GHz (943.40 ps) | not started; 0 routed endpoints under 37 ps at any level | R06 |
| Fabric clock, scan shift | 250 MHz, 100 MHz | met in both modes | R05 |
| Uncertainty, OCV | 30 ps setup, 8 ps hold, 5% | in every SDC; sign-off `sdc` passes | R03, R04, R05 |
| Detector, decoder, AHB-Lite ports | 345 ps, 440 ps, 2.0 ns | met at the top | R05 |
| Utilization | slice 54%, crossbar 52% | 53.6%, 53.0% (miss) | R06 |
| Top channels | at most 12 um | 12.0 um | R06 |
| SLVT share | at most 35% | 0.6% slice, 8.1% crossbar, 9.3% top | R06 |
| Static IR drop | 1.0% a partition, 2.0% top | 0.51% slice, 0.23% crossbar, 8.69% top (miss) | R03, R04, R05 |
| SRAM power in the drop run | at least 3.0 mW each | 3.000 mW least, after `power.macro_mw` | R06 |
| Port-register clock skew | within 49 ps of the mean | 20.8 ps (slow), 13.1 ps (fast), flat | R06 |
| Write and read sweeps | 3,072 cycles each | 3,072 and 3,072 | workload run |
| Read latency, merge visibility | 12, 9 cycles | 9, 6 | workload run |
| Detector pass | 4,096 cycles each way | 4,096 and 4,096 | workload run |
| Scan | full scan, 24 chains | 24 chains of 93 to 1,060 flops, shifted through | R06 |
| Cells | about 112,000 placed | 4 x 8,843 slice, 22,771 crossbar, 11,144 top (70,000 placed) | R03 to R05 |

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
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` on each level and the own checks |
| `make checks` | The own checks: scan shift, four-state reset, flat timing, port clocks, utilization, channels, SLVT share, SRAM power |
| `make model` | The two protocol models (outside CI) |
| `make views` | Hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |

Only `SIGNOFF PASS` from `signoff run` at every level, with the own checks passing, is sign-off.
Open items stand in `signoff/pending` with their figures.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, power and the derivation of sizes and margins
- `doc/interface.rst`: ports, registers and behaviour, precise enough to verify from
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the design review and the test or run that covers each finding
- `doc/protocol_model.rst`: the protocol models
- `doc/verification.rst`: testbench, coverage and mutants
- `runs/`: the table of runs and a record of each run that decided something
