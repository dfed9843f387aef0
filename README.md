# Cukai-TPG

Cukai-TPG is the hit-processing core of a 64-strip micromegas and GEM trigger-primitive ASIC in sky130hd at 80.16 MHz.
Four hardened 16-strip partitions subtract pedestals, shape the samples, find hits and send up to four strip addresses
per bunch crossing; the top merges the addresses into a 40-bit trigger-primitive word 11 cycles after the samples,
keeps the hits in four 1,024-word SRAM FIFOs and reads out the hits of each crossing that an L0 request names.

<img src="runs/tpg_top_routed.png" width="480" alt="Routed top, run T8">

**Status: the partition is signed off; the top is not.** Both levels have been taken to GDS: the partition in run P7
(built from commit 11b59f6, whose partition flow is unchanged since) and the top in runs T7 (commit 11b59f6, placed
and routed with the views of P6) and T8 (commit 2bdd507, whose flow is the present one, with the views of P7). The partition's whole sign-off
run gave SIGNOFF PASS. The top's whole run fails on the items in `signoff/pending`, and two of the project's own checks
(clock skew and flat timing) fail on it. The RTL is frozen: from here on an RTL change needs a reason from a report, a
review or a failing test. The figures below come from the runs named beside them (see `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample-to-address latency | at most 12 cycles | 11 cycles | bench `workload` |
| Readout rate within a response | at least 1.0 word per cycle | 1.0 | bench `workload` |
| Partition sign-off (every check, every mode and corner) | SIGNOFF PASS | SIGNOFF PASS; setup +0.505 ns, hold +0.002 ns | P7 |
| Top sign-off, partitions through their views | SIGNOFF PASS | fails: setup -0.584 ns (hold +0.074 ns), signal and clock slew, one antenna net, record; T7: setup +0.254 ns, three antenna nets | T8, T7 |
| Setup and hold flat over both levels (own script) | met at ss and ff | setup -0.241 ns at ss, hold -0.030 ns at ff; T7: +0.638 ns, -0.115 ns | T8, T7 |
| Half-cycle SRAM read with a 3 ns read (own script, estimate) | met | +2.036 ns at worst; T7: -0.872 ns | T8, T7 |
| Insertion delay, clock port to any flop or SRAM clock pin (own script) | at most 6.0 ns | 5.215 ns at ss, 2.155 ns at ff | T8 |
| Skew over all of `clk_core`, partitions and SRAMs included (own script) | at most 0.7 ns | 1.235 ns at ss, 0.554 ns at ff; T7: 0.951 ns, 0.470 ns | T8, T7 |
| Hold buffers (own script) | under 8% of cell area | top 0.25%, partition 2.26%, total 2.00% | T8, P7 |
| Static IR drop, top / partition | 2.0% / 1.0% | pass / 0.011%; T7: 0.047% | T8, P7 |
| Scan shift through every chain (own script) | every chain | 25 of 25 at the top, 5 of 5 in the partition | T8, P7 |
| No unknown control output after reset (own script) | none | top 16 of 16, partition 20 of 20 items | T8, P7 |
| Power on the workload (tt) | | top with partitions 202.8 mW; partition alone 27.1 mW | T8, P7 |
| Partition outline | | 993.14 x 459.68 um (0.4565 mm2) | P7 |
| Top outline | | 3,200 x 2,000 um (6.4 mm2) | T8 |
| Cells per partition (plan 14,000) | | 17,875 after synthesis | P7 |
| Top's own cells (plan 9,000) | | 12,092 after synthesis | T8 |

The flat figures and the clock report read both levels' final netlists and extracted parasitics in OpenSTA (see the
chapter Timing reports across the levels). Every SRAM figure rests on the kit's typical-only view, derated by 10%, and
is an estimate.

## What is closed and what is open

Closed: the specification and interface chapters, the reference model and the bench (with coverage of every line and
branch at both levels), the partition from RTL to a signed-off GDS with scan, its clock tree, its views written one
corner per session and its latency L_p (2.45 to 2.71 ns at ss, 0.94 to 1.04 ns at ff), the top floorplan, scan insertion
at the top (five chains of its own, twenty through the partitions), the top's clock plan from a trunk to the partition
pins and a padded register tree, the top routed to GDS with DRC, LVS, equivalence, gate simulation, IR drop, crossings
and power passing, the half-cycle SRAM read with a 3 ns read, and the own scripts: scan shift simulation, four-state reset
simulation, clock report, hold-buffer share and flat timing, each shown failing on a bad input.

Open, each with its figure in `signoff/pending`: the top's clock skew (1.235 ns at ss in T8), because the tree is padded
against placement parasitics and the routed wires move the groups apart, which a balance stage after routing has to
fix (tried on T7, it stopped where the router could not read back its own routed wires, DRT-1010); the setup from the
partitions' `hit_data` into the FIFO write logic (-0.584 ns) and flat hold at ff (-0.030 ns), which follow from the same
skew; signal slew on nets that antenna repair loaded with diodes after timing repair; clock slew at the read capture
registers; one antenna net at an SRAM pin; two surviving mutants per level, each argued in the mutants record under
`runs/`; and the cell counts, above the plan at both levels. `make signoff` ran on a clean clone of commit 11b59f6 and rebuilt the partition with every sign-off
figure equal to P7's; its top, built with P7's views where T7 had P6's, came out with setup at -0.558 ns (see the top's
run record).

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `partition/`, `top/`, and `common/` (clock gate, synchronizers, ring node) |
| `model/`, `tb/` | reference model and the self-checking top-level bench |
| `constraints/` | SDC of both levels, modes `func` and `shift` and the flow's own mode |
| `flow/` | OpenROAD-flow-scripts settings and hooks of both levels |
| `doc/` | specification (`plan.rst`), interface, floorplans, verification, design review |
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
then the own checks. It takes about three hours and runs outside CI. Other targets:

```sh
scripts/run_bench.sh                    # the bench runs one by one
make partition-place partition-views    # the partition through detailed placement, and its views
make top-synth top-place top-picture    # the top, with the partition views
make top-check-floorplan                # the placed top against its floorplan
make check-floorplan-fails check-logs-fails check-views-fails top-check-floorplan-fails   # own checks on bad inputs
make partition-finish partition-views top-finish   # both levels to GDS, with the partition views one corner per session
make scan-shift-top reset-four-state-top clock-report hold-share flat-timing   # own checks on the final layouts
make scan-shift-fails reset-four-state-fails clock-report-fails hold-share-fails flat-timing-fails
```

`build/` holds every output and is not committed.
