# Sylph-NBMS

Sylph-NBMS is the nonbinary LDPC message store of a disk read-channel SoC. It sits between the
soft detector and the nonbinary LDPC decoder and keeps one codeword of up to 8,192 GF(32) symbols
across global iterations, each symbol with a detector vector and the decoder's accumulated
extrinsic vector. Eight decoder write ports merge vectors into the store and eight read ports
return merged, field-multiplied vectors, 24,576 messages each way in 3,072 cycles. The block is
built on ASAP7 as three sign-off levels: four bank slices (`nbms_slice`, six SRAMs each), the
permutation crossbar (`nbms_xbar`) and the top (`nbms_top`) with the detector converter, sweep
sequencer and AHB-Lite register block.

<img src="runs/img/nbms_top_grade110_r25.png" width="360" alt="Routed top of the 1.10 GHz grade: two rows of partitions around the spine, the notch at the northeast">

## Targets and results

The table below holds the specification's targets against the measured figures and the run that
gave each. Figures by level read slice / crossbar / top.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base | 1.02 GHz (980.39 ps) | setup +69.9 / +57.0 / +63.1 ps; `recovered` +70.9 / +64.0 / +78.2 ps | R25 |
| Core clock, ECO | 1.06 GHz (943.40 ps) | setup +32.9 / +20.0 / +41.1 ps | R25 |
| Core clock, 1.10 GHz | 909.09 ps | `grade110` setup +50.0 / +55.0 / +58.5 ps; `eco110` +7.5 / -2.5 (missed) / +28.0 ps | R25 |
| Hold (FF corner) | at least 0 | +9.4 / +5.7 / +7.0 ps; `eco110` +7.3 / +5.5 / +7.0 ps; `recovered` +9.9 / +6.1 / +5.4 ps; `grade110` +10.1 / +8.1 / +12.8 ps | R25 |
| Flat timing across the levels | setup and hold at least 0 | base +60.8 / +5.7 ps, `eco` +38.8 / +5.7 ps, `eco110` +24.1 / +5.6 ps, `recovered` +78.2 / +4.8 ps, `grade110` +68.7 / +8.1 ps | R25 |
| ECO changes | at most 3% of a level's instances | 0 at 1.06 GHz; 2.86% / 0.60% / 0 at 1.10 GHz | R25 |
| Hold buffers, new layouts | at most 8,000, 1,000 on scan hops | `recovered` 6,013 and 197; `grade110` 6,563 and 279 | R25 |
| Power, `recovered` | below release 1.2, at its SRAM adders | 21.29 / 6.07 / 94.27 mW against 21.33 / 6.09 / 94.64 mW | R20 against R18 |
| Fabric clock, scan shift | 250 MHz, 100 MHz | met in both modes | R25 |
| Uncertainty, OCV | 30 ps setup, 8 ps hold, 5% | in every SDC, sign-off `sdc` passes | R25 |
| Detector, decoder, AHB-Lite ports | 345 / 330 / 318 ps, 440 / 425 / 409 ps, 2.0 ns | met at the top in every revision | R25 |
| Utilization | slice 54%, crossbar 52% | 52.7%, 51.8% | R25 |
| Frozen outline | 8,465.3 / 6,858.4 / 59,500.4 um2 | 8,465.26 / 6,858.43 / 59,500.40 um2 | R25 |
| Top channels | at most 12 um | 12.0 um | R25 |
| SLVT share | at most 35% | 0.8 / 9.1 / 8.2%; `eco110` 3.0 / 9.5 / 8.2%; `grade110` 10.1 / 12.1 / 12.7% | R25, `eco110` partitions R16 |
| Static IR drop | 1.0% a partition, 2.0% top | 0.31 / 0.20 / 1.73%; `eco110` top 1.86%; `grade110` 0.37 / 0.26 / 1.81% | R25 |
| SRAM power in the drop run | at least 3.0 mW each | 3.001 mW least | R25 |
| Port-register clock skew | within 49 ps of the mean | 37.9 ps slow, 23.0 ps fast, flat | R25 |
| Write and read sweeps | 3,072 cycles each | 3,072 and 3,072 | workload run, R25 |
| Read latency, merge visibility | 12, 9 cycles | 9, 6 | workload run |
| Detector pass | 4,096 cycles each way | 4,096 and 4,096 | workload run |
| Scan | full scan, 24 chains | 24 chains of 103 to 1,060 flops, shifted through | R25 |
| Cells | 71,427 routed (plan) | 4 x 8,948 slice, 23,856 crossbar, 11,052 top | R25 |

## Revisions

The block is handed off in five revisions with the same RTL, outline and pins.

| Revision | Core clock | Made as | Sign-off | Release |
|---|---|---|---|---|
| `base` | 980.39 ps | layout from synthesis | SIGNOFF PASS at every level | 1.0 |
| `eco` | 943.40 ps | timing ECO on the base's routed databases | open at the frozen `tool:` rows, the top also at levels | 1.0 |
| `eco110` | 909.09 ps | timing ECO on the base's routed databases | slice SIGNOFF PASS, crossbar and top open | 1.1 |
| `recovered` | 980.39 ps | second layout from the base placement | SIGNOFF PASS at every level | 2.0 |
| `grade110` | 909.09 ps | new layout from the base floorplan | SIGNOFF PASS at every level | 2.1 |

`grade110` is the 1.10 GHz revision that is signed off. `eco110` is the 1.10 GHz ECO revision,
kept as released.

## Status

Ten configurations are signed off, with SIGNOFF PASS at the release bars in R25 and every own
check passing: the three levels of `base`, `recovered` and `grade110`, and `nbms_slice_eco110`.
Release 2.3 carries phase ends and error settings to the register block as toggles, so DONE and
ERROR are no longer lost when their level lasts less than one fabric cycle; the top of every
revision was laid out again, and the partitions are unchanged. The hand-off views of every revision
and level are built and checked by `make views`.

The five other configurations fail only at the rows of `signoff/pending`, which are the open items.

| Pending row | Reason |
|---|---|
| `nbms_slice_eco:frozen` | tool: the level meets its period as routed, so its ECO changes no instance and the frozen check stops with "frozen.start is the final layout itself" |
| `nbms_xbar_eco:frozen` | tool: as the slice's row |
| `nbms_top_eco:frozen` | tool: as the slice's row |
| `nbms_xbar_eco110:slack:setup/func/SS` | -2.5 ps after four rounds (R14), at three paths from `dec_wr_valid[1]` to the batch queue's clock gate enables |
| `nbms_xbar_eco110:goals:setup_slack_ns` | the slack row above |
| `nbms_top_eco110:frozen` | tool: as the slice's row, at 909.09 ps |
| `nbms_top_eco110:levels` | the crossbar's 1.10 GHz configuration is open |

`make eco-changes` stands in for the frozen check and counts 0 instances changed at those levels.

## Limits

The main limits are below. The release notes list every limit of each release.

- The SRAM timing and power are estimates from typical-only fakeram views, and the top's static drop rests on them.
- The DRC deck runs only on the windows that sign-off samples.
- Five mutants survive the design bench alone, each argued unreachable from the top's ports.
- Flat hold is +5.7 ps in `base` and `eco`, +5.6 ps in `eco110` and +4.8 ps in `recovered`, against the 6 ps that each level keeps.
- The released crossbar keeps a decoder hold allowance of -20 ps, which costs about 1,000 hold buffers and 183 ps of its worst setup path. `recovered` and `grade110` use -14 ps.
- The hardware window of the interface specification, section 12.1.1, is stated, not simulated.
- The bench does not test a toggle change during a core reset or at the first edge after a fabric reset directly, nor the hardware window in which a toggle and its level are sampled one edge apart.
- A top's `levels` check reads the partition runs beside it, so each revision's partitions must run right before its top, as `make release` does.

## Building

The tools that the flow needs are the `signoff` command (the project's sign-off, installed on the
build machine), the team's synthesis, place-and-route, simulation and equivalence tools, and
OpenROAD, OpenSTA, Yosys, Verilator, KLayout and Rumur. `tools/README.rst` lists their versions
and which tool runs each step. Only `SIGNOFF PASS` from `signoff run` at every level, with the own
checks passing, is sign-off. The main make targets are below.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, design and lock checks with mutants, the slice through placement, its equivalence proof, early sign-off of every level and the floorplan and scan targets |
| `make synth` | Synthesis of every level |
| `make REVISION`, `make LEVEL.REVISION` | Every level of a revision (`base`, `eco`, `eco110`, `recovered`, `grade110`), or one level, to routed database, GDS and picture |
| `make signoff` | Every revision from a clean checkout to GDS, `signoff run` on the fifteen configurations and the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | After `make signoff`, `signoff run --release` on the fifteen configurations, each revision's partitions right before its top; fails unless all pass |
| `make views` | Hand-off views of every revision and level in `build/views/REVISION/LEVEL`, with a check of the files |
| `make checks`, `make checks.REVISION` | Every own check and analysis, for every revision or for one |
| `make scan-chains.REVISION.LEVEL`, `flat-timing.REVISION`, `port-clocks.REVISION`, `layout-targets.REVISION.LEVEL`, `floorplan-targets.REVISION.LEVEL`, `sram-power.REVISION`, `macro-places.REVISION.LEVEL`, `eco-changes.REVISION.LEVEL`, `hold-census.REVISION`, `hold-loss.REVISION.LEVEL`, `allowance.REVISION`, `reset-hold.REVISION`, `port-reference.REVISION.LEVEL`, `gate-enables.REVISION`, `port-needs`, `hold-diagnosis.base.LEVEL`, `reset-states` | One own check or analysis. Without the revision (`make flat-timing`) it runs for every revision where it applies |

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, power and the derivation of sizes and margins
- `doc/interface.rst`: ports, registers and behaviour, precise enough to verify from
- `doc/integration.rst`: integration notes
- `doc/handoff.rst`: the hand-off views of the five revisions, what they rest on and what is open
- `doc/design_review.rst`: the design review and the test or run that covers each finding
- `doc/protocol_model.rst`: the protocol models
- `doc/verification.rst`: testbenches, coverage and mutants
- `doc/release_notes.rst`: the releases from 1.0, with their runs, verdicts, closed and open items and limits
- `eco/README.rst`: the timing ECOs at 1.06 and 1.10 GHz, their rounds and their sign-off
- `runs/`: the table of runs and a record of each run that decided something

## Source of the figures

Figures from the runs named in each row. Release 2.3 (commit 125a2ea) and its release run R25 gave the rows marked R25; its partition layouts are byte-identical to R24's.
