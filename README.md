# Cukai-TPG

Cukai-TPG is the hit-processing core of a 64-strip micromegas and GEM trigger-primitive ASIC in sky130hd at 80.16 MHz.
Four hardened 16-strip partitions subtract pedestals, shape the samples, find hits and send up to four strip addresses
per bunch crossing; the top merges the addresses into a 40-bit trigger-primitive word 11 cycles after the samples,
keeps the hits in four 1,024-word SRAM FIFOs and reads out the hits of each crossing that an L0 request names.

<img src="runs/tpg_top_routed.png" width="480" alt="Routed top, run R7">

**Status: release 1.2 in progress on main, whose `make signoff` builds release 1.1's layouts and patches the partition
by metal alone (a masked strip starts no hit).** The table below still gives release 1.1's figures, from run R7, one
`make signoff` on a clean clone of commit d933b8a (tag `1.1`), which signed off both levels and passed the release bars.
The release 1.2 figures will come from the release run of this flow. Release 1.0 (tag `1.0`, run R5) and release 1.1
stay buildable from their tags.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample-to-address latency | at most 12 cycles | 11 cycles | R7, bench `workload` |
| Readout rate within a response | at least 1.0 word per cycle | 1.0 | R7, bench `workload` |
| Time from L0 acceptance to header | bound in the interface chapter: 2,124 cycles | 1,084 cycles at worst | R7, bench |
| Partition sign-off (every check, every mode and corner) | SIGNOFF PASS | SIGNOFF PASS; setup +0.383 ns, hold +0.108 ns | R7 |
| Top sign-off, partitions through their views | SIGNOFF PASS | SIGNOFF PASS; setup +1.009 ns, hold +0.077 ns | R7 |
| Release bars (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS at both levels | R7 |
| Partition budgets against the routed top, setup and hold (own script) | every margin positive | every margin positive, smallest +0.138 ns | R7 views |
| Clock slew at tt | at most 150 ps | top 136.85 ps (worst `spare_28_flop`); partition 94.29 ps | R7 |
| Insertion delay, clock port to any flop or SRAM clock pin (own script) | at most 6.0 ns | 5.474 ns at ss, 2.198 ns at ff | R7 |
| Skew over all of `clk_core`, partitions and SRAMs included (own script) | at most 0.7 ns | 0.413 ns at ss, 0.204 ns at ff | R7 |
| Hold buffers (own script) | under 8% of cell area | top 0.98%, partition 2.80%, total 2.53% | R7 |
| Scan shift through every chain (own script) | every chain | 25 of 25 chains at the top, 5 of 5 in the partition | R7 |
| No unknown control output after reset (own script) | none | top 16 of 16, partition 20 of 20 items | R7 |
| Setup and hold flat over both levels (own script) | met at ss and ff | setup +1.137 ns at ss, hold +0.053 ns at ff | R7 |
| Half-cycle SRAM read with a 3 ns read (own script, estimate) | met | +2.512 ns at worst (`u_fifo1_bank1`) | R7 |
| Power on the workload (tt) | | top with partitions 207.4 mW; partition alone 27.49 mW | R7 |
| Partition outline | at most 456,600 um2 | 993.14 x 459.68 um (456,527 um2) | R7 |
| Top outline | at most 6,400,000 um2 | 3,200 x 2,000 um (6,400,000 um2) | R7 |
| Cells per partition (plan 14,000) | | 17,875 after synthesis, 400 spare cells added | R7 |
| Top's own cells (plan 9,000) | | 12,375 after synthesis, by unit in the run record Top synthesis; 340 spare cells added | R7 |

The flat figures and the clock report read both levels' final netlists and extracted parasitics in OpenSTA (see the
chapter Timing reports across the levels). Every SRAM figure rests on the kit's typical-only view, derated by 10%, and
is an estimate.

## What is closed and what is open

Closed in release 1.1: the partition budgets are derived from the routed top with a margin on both sides, and the
budget script compares hold at ff against the minimum budgets as well as setup at ss, in both modes, in one table
that passes on R7's views; the hit words are registered beside the partitions (the top used 9.659 ns of an 8.0 ns
budget in R5, 3.624 ns in R7); the partition's hold margin is +0.108 ns in its sign-off run and +0.109 ns in the
views' own check; the ring node's gated registers and the ring reset synchronizer have clock buffers of their own;
the spare clusters stand in both levels (40 in each partition, 34 at the top); the top's cells are counted by unit;
the top's final stage repairs slew, hold and antennas on the routed database (run record Release 1.1 closure, T22);
the views check measures the top models' clock tree paths.

Open: the clock slew margin, 136.85 ps at tt at the leaf of FIFO 3's write-address registers in the east strip (a
spare flop the worst), 1.85 ps over the 135 ps that a 10% margin asks; the top timing models' clock tree paths, wrong
where a partition pin is the earliest or latest sink (tool: write_timing_model drops a macro sink's own clock tree
path; tried again on R7's views, it stands), for which the views check stands in; one branch of the request queue
that the ports cannot reach (top coverage 263 of 264); two surviving mutants at the top and one in the partition,
argued in the mutants record; and the cell counts, above the plan at both levels.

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
then the own checks. It took about 2 h 15 min in R7, with four threads for the partition and eight for the top, and runs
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
make views RUN_NAME=R7                  # the hand-off views from the make signoff build, each read once
make views-check-fails partition-budgets partition-budgets-fails
make top-picture-routed                 # runs/tpg_top_routed.png from the routed top
BENCH_RTL_PATCH=tests/cases/bench_marker_after_flush_dropped.patch scripts/run_bench.sh backpressure   # a bench check failing
```

`build/` holds every output and is not committed.
