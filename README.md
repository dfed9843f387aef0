# Cukai-TPG

Cukai-TPG is the hit-processing core of a 64-strip micromegas and GEM trigger-primitive ASIC in sky130hd at 80.16 MHz.
Four hardened 16-strip partitions subtract pedestals, shape the samples, find hits and send up to four strip addresses
per bunch crossing; the top merges the addresses into a 40-bit trigger-primitive word 11 cycles after the samples,
keeps the hits in four 1,024-word SRAM FIFOs and reads out the hits of each crossing that an L0 request names.

<img src="runs/tpg_top_routed.png" width="480" alt="Routed top, run R4">

**Status: the partition is signed off; the top passes sign-off on the database of run T17, and no `make signoff` of
this flow has ended yet.** Run R4, one `make signoff` on a clean clone of commit b5f45f4, built both levels to GDS and
gave SIGNOFF PASS at `tpg_partition` and SIGNOFF FAIL at `tpg_top` on clock slew alone (190.69 ps at tt at the SRAM
read-capture registers, limit 150 ps). The flow now has one stage more: the final report stage splits each SRAM's read
leaf in two on the routed database. Run T17 applied that stage to R4's routed top, and its whole `signoff run` gave
SIGNOFF PASS (clock slew within the limit, skew 0.598 ns at ss in the own clock report); the top's row in
`runs/signoff.csv` comes from that run. Figures below come from R4 unless the table names T17 (see `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample-to-address latency | at most 12 cycles | 11 cycles | bench `workload` |
| Readout rate within a response | at least 1.0 word per cycle | 1.0 | bench `workload` |
| Time from L0 acceptance to header | bound in the interface chapter: 2,124 cycles | 1,084 cycles at worst | bench, R4 |
| Partition sign-off (every check, every mode and corner) | SIGNOFF PASS | SIGNOFF PASS; setup +0.505 ns, hold +0.002 ns | R4 |
| Top sign-off, partitions through their views | SIGNOFF PASS | SIGNOFF PASS; setup +1.235 ns, hold +0.072 ns | T17 (R4: FAIL on clock slew alone) |
| Clock slew at tt | at most 150 ps | top within the limit (R4: 190.69 ps at 232 read capture registers); partition passes | T17 |
| Setup and hold flat over both levels (own script) | met at ss and ff | setup +1.267 ns at ss, hold +0.061 ns at ff | R4 |
| Half-cycle SRAM read with a 3 ns read (own script, estimate) | met | +2.309 ns at worst | R4 |
| Insertion delay, clock port to any flop or SRAM clock pin (own script) | at most 6.0 ns | 5.263 ns at ss, 2.134 ns at ff | R4 |
| Skew over all of `clk_core`, partitions and SRAMs included (own script) | at most 0.7 ns | 0.598 ns at ss, 0.260 ns at ff | T17 (R4: 0.612, 0.303) |
| Hold buffers (own script) | under 8% of cell area | top 0.42%, partition 2.26%, total 2.00% | R4 |
| Static IR drop per rail, top | 2.0% | `VDD` 0.847 mV (0.047%), `VSS` 0.847 mV (0.047%) | R4 |
| Static IR drop per rail, partition | 1.0% | `VDD` 0.192 mV (0.011%), `VSS` 0.178 mV (0.010%) | P7; R4 rebuilt it with every figure equal |
| Scan shift through every chain (own script) | every chain | 25 of 25 chains at the top, 5 of 5 in the partition | R4 |
| No unknown control output after reset (own script) | none | top 16 of 16, partition 20 of 20 items | R4 |
| Power on the workload (tt) | | top with partitions 203.0 mW; partition alone 27.1 mW | R4 |
| Partition outline | at most 456,600 um2 | 993.14 x 459.68 um (456,527 um2) | R4 |
| Top outline | at most 6,400,000 um2 | 3,200 x 2,000 um (6,400,000 um2) | R4 |
| Cells per partition (plan 14,000) | | 17,875 after synthesis | R4 |
| Top's own cells (plan 9,000) | | 12,270 after synthesis | R4 |

The flat figures and the clock report read both levels' final netlists and extracted parasitics in OpenSTA (see the
chapter Timing reports across the levels). Every SRAM figure rests on the kit's typical-only view, derated by 10%, and
is an estimate.

## What is closed and what is open

Closed: the specification and interface chapters, the reference model and the bench (with coverage of every line and
branch at both levels, the exact flush window and the bound on the time to the header), the partition from RTL to a
signed-off GDS with scan, its clock tree and its views written one corner per session, the top floorplan, scan at the
top (five chains of its own, twenty through the partitions), the top's clock plan from a trunk to the partition pins and
a register tree padded on global-route parasitics, the top routed to GDS with every sign-off check but clock slew
passing, the top's clock skew and flat timing over both levels, the named crossing exceptions, the hand-off views
(`make views`, each read once in the tool that consumes it) and the integration guide, and the own scripts: scan shift
simulation, four-state reset simulation, clock report, hold-buffer share, flat timing, crossing exceptions, view check
and partition budgets, each shown failing on a bad input.

Open: a whole `make signoff` of the flow with the read-leaf split, from a clean checkout. `signoff/pending` is empty.
Also open: three partition port groups for which the routed
top uses more than the partition's budget (hit words by 1.664 ns, `sample_bcr` and `scan_en` by 0.294 ns, the ring
chain's `scan_in[4]` by 0.973 ns, all met flat; see the integration guide); a partition hold margin of +0.002 ns in its
sign-off run, -0.003 ns in the views' own extraction at ff; three surviving mutants, each argued in the mutants record
under `runs/`; and the cell counts, above the plan at both levels. Release 1.0 has not been made, since the top is not
signed off.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `partition/`, `top/`, and `common/` (clock gate, synchronizers, ring node) |
| `model/`, `tb/` | reference model and the self-checking top-level bench |
| `constraints/` | SDC of both levels, modes `func` and `shift` and the flow's own mode |
| `flow/` | OpenROAD-flow-scripts settings and hooks of both levels |
| `doc/` | specification (`plan.rst`), interface, floorplans, verification, design review, integration guide |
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
then the own checks. It took 2 h 2 min in R4, with four threads for the partition and eight for the top, and runs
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
make views RUN_NAME=R4                  # the hand-off views from the make signoff build, each read once
make views-check-fails partition-budgets partition-budgets-fails
make top-picture-routed                 # runs/tpg_top_routed.png from the routed top
BENCH_RTL_PATCH=tests/cases/bench_marker_after_flush_dropped.patch scripts/run_bench.sh backpressure   # a bench check failing
```

`build/` holds every output and is not committed.
