# Cukai-TPG

Cukai-TPG is the hit-processing core of a 64-strip micromegas and GEM trigger-primitive ASIC in sky130hd at 80.16 MHz.
Four hardened 16-strip partitions subtract pedestals, shape the samples, find hits and send up to four strip addresses
per bunch crossing; the top merges the addresses into a 40-bit trigger-primitive word 11 cycles after the samples,
keeps the hits in four 1,024-word SRAM FIFOs and reads out the hits of each crossing that an L0 request names.

<img src="runs/tpg_top_routed.png" width="480" alt="Routed top, run R5">

**Status: release 1.0. Both levels are signed off.** Run R5, one `make signoff` on a clean clone of commit 863ab5c
from an empty build folder, built both levels to GDS and gave SIGNOFF PASS at `tpg_partition` and at `tpg_top`, and the
project's own checks passed on the same build. `signoff run --release` gave SIGNOFF PASS at both levels on R5's build.
`signoff/pending` is empty. Every figure below comes from R5 (see `runs/` and the release record, `doc/release.rst`);
the commits after 863ab5c change only this README, `doc/` and the run records and picture in `runs/`, none of which
the build reads.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample-to-address latency | at most 12 cycles | 11 cycles | R5, bench `workload` |
| Readout rate within a response | at least 1.0 word per cycle | 1.0 | R5, bench `workload` |
| Time from L0 acceptance to header | bound in the interface chapter: 2,124 cycles | 1,084 cycles at worst | R5, bench |
| Partition sign-off (every check, every mode and corner) | SIGNOFF PASS | SIGNOFF PASS; setup +0.505 ns, hold +0.002 ns | R5 |
| Top sign-off, partitions through their views | SIGNOFF PASS | SIGNOFF PASS; setup +1.235 ns, hold +0.072 ns | R5 |
| Release bars (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS at both levels | R5's build |
| Clock slew at tt | at most 150 ps | top 141.58 ps (worst `u_ring_node.settings[8]`); partition 99.95 ps | R5 |
| Setup and hold flat over both levels (own script) | met at ss and ff | setup +1.270 ns at ss, hold +0.048 ns at ff | R5 |
| Half-cycle SRAM read with a 3 ns read (own script, estimate) | met | +2.167 ns at worst | R5 |
| Insertion delay, clock port to any flop or SRAM clock pin (own script) | at most 6.0 ns | 5.205 ns at ss, 2.091 ns at ff | R5 |
| Skew over all of `clk_core`, partitions and SRAMs included (own script) | at most 0.7 ns | 0.598 ns at ss, 0.260 ns at ff | R5 |
| Hold buffers (own script) | under 8% of cell area | top 0.42%, partition 2.26%, total 1.99% | R5 |
| Static IR drop per rail, top | 2.0% | `VDD` 0.847 mV (0.047%), `VSS` 0.847 mV (0.047%) | R5 |
| Static IR drop per rail, partition | 1.0% | `VDD` 0.192 mV (0.011%), `VSS` 0.178 mV (0.010%) | R5 |
| Scan shift through every chain (own script) | every chain | 25 of 25 chains at the top, 5 of 5 in the partition | R5 |
| No unknown control output after reset (own script) | none | top 16 of 16, partition 20 of 20 items | R5 |
| Power on the workload (tt) | | top with partitions 203.2 mW; partition alone 27.05 mW | R5 |
| Partition outline | at most 456,600 um2 | 993.14 x 459.68 um (456,527 um2) | R5 |
| Top outline | at most 6,400,000 um2 | 3,200 x 2,000 um (6,400,000 um2) | R5 |
| Cells per partition (plan 14,000) | | 17,875 after synthesis | R5 |
| Top's own cells (plan 9,000) | | 12,270 after synthesis | R5 |

The flat figures and the clock report read both levels' final netlists and extracted parasitics in OpenSTA (see the
chapter Timing reports across the levels). Every SRAM figure rests on the kit's typical-only view, derated by 10%, and
is an estimate.

## What is closed and what is open

Closed: the specification and interface chapters, the reference model and the bench (with coverage of every line and
branch at both levels, the exact flush window and the bound on the time to the header), the partition and the top from
RTL to signed-off GDS with scan, the partition's views written one corner per session, the top's clock plan from a
trunk to the partition pins with a register tree padded on global-route parasitics and each SRAM's read leaf split in
two on the routed database, the top's clock skew and flat timing over both levels, the named crossing exceptions, the
hand-off views (`make views`, each read once in the tool that consumes it) and the integration guide, and the own
scripts: scan shift simulation, four-state reset simulation, clock report, hold-buffer share, flat timing, crossing
exceptions, view check and partition budgets, each shown failing on a bad input.

Open, none of them in `signoff/pending`: three partition port groups for which the routed top uses more than the
partition's budget (hit words by 1.659 ns, `sample_bcr` and `scan_en` by 0.294 ns, the ring chain's `scan_in[4]` by
0.973 ns, all met flat; see the integration guide); a partition hold margin of +0.002 ns in its sign-off run, -0.003 ns
in the views' own extraction at ff; a clock slew margin of 8.4 ps at the top's ring node gated registers; three
surviving mutants, each argued in the mutants record under `runs/`; and the cell counts, above the plan at both levels.
The top's rows in `runs/signoff.csv` were recorded from run T17 (R4's routed top with the read-leaf split), which R5
rebuilt from the clean checkout.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `partition/`, `top/`, and `common/` (clock gate, synchronizers, ring node) |
| `model/`, `tb/` | reference model and the self-checking top-level bench |
| `constraints/` | SDC of both levels, modes `func` and `shift` and the flow's own mode |
| `flow/` | OpenROAD-flow-scripts settings and hooks of both levels |
| `doc/` | specification (`plan.rst`), interface, floorplans, verification, design review, integration guide, release record |
| `designs/`, `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records, layout picture |

## Tools and commands

The project needs OpenROAD-flow-scripts (`FLOW_HOME`), the sky130A kit with its SRAM macros (`PDK_ROOT`), Yosys with
slang, Verilator, Icarus, KLayout and the sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS
signs a level off.

The test command, which CI runs through `.ci/run`, is:

```sh
make ci
```

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement
with its log and floorplan checks, the top's synthesis, and `signoff run --early` at both levels.

`make signoff` rebuilds both levels from a clean checkout to GDS (partition, its views, top), runs `signoff` on each and
then the own checks. It took 2 h 5 min in R5, with four threads for the partition and eight for the top, and runs
outside CI. Other targets:

```sh
scripts/run_bench.sh                    # the bench runs one by one
make partition-place partition-views    # the partition through detailed placement, and its views
make top-synth top-place top-picture    # the top, with the partition views
make top-check-floorplan                # the placed top against its floorplan
make check-floorplan-fails check-logs-fails check-views-fails top-check-floorplan-fails   # own checks on bad inputs
make partition-finish partition-views top-finish   # both levels to GDS, with the partition views one corner per session
make scan-shift-top reset-four-state-top clock-report hold-share flat-timing   # own checks on the final layouts
make scan-shift-fails reset-four-state-fails clock-report-fails hold-share-fails flat-timing-fails
make crossing-exceptions crossing-exceptions-fails   # the top's named crossings, and a crossing left out
make views RUN_NAME=R5                  # the hand-off views from the make signoff build, each read once
make views-check-fails partition-budgets partition-budgets-fails
make top-picture-routed                 # runs/tpg_top_routed.png from the routed top
BENCH_RTL_PATCH=tests/cases/bench_marker_after_flush_dropped.patch scripts/run_bench.sh backpressure   # a bench check failing
```

`build/` holds every output and is not committed.
