# Cukai-TPG

Cukai-TPG is the hit-processing core of a 64-strip micromegas and GEM trigger-primitive ASIC in sky130hd at 80.16 MHz.
Four hardened 16-strip partitions subtract pedestals, shape the samples, find hits and send up to four strip addresses
per bunch crossing; the top merges the addresses into a 40-bit trigger-primitive word 11 cycles after the samples,
keeps the hits in four 1,024-word SRAM FIFOs and reads out the hits of each crossing that an L0 request names.

<img src="runs/tpg_top_routed.png" width="480" alt="Routed top, run R7, whose layout release 1.2 keeps">

**Status: release 1.2 (tag `1.2`, run R8), with both levels signed off.** Release 1.2 is release 1.1's layout with a
metal-only patch of the partition on its spare cells, so that a masked strip is never armed through its neighbors. Run
R8, one `make signoff` on a clean clone of commit 5e85f93 from an empty build folder, built release 1.1's partition and
top from the committed files, patched the partition, and gave SIGNOFF PASS at `tpg_partition` and at `tpg_top`;
`signoff run --release` gave SIGNOFF PASS at both levels on its build. Of its 19 steps one own check failed, the start
check, because it compared database bytes and the top's database names the clone's folder. With that name written
back, both start databases equal run R7's byte for byte (run record Release 1.2 function and patch). The check compares
the levels' DEF since the commit that follows the release commit, which R8 did not run. `signoff/pending` is empty,
because nothing is waived. Every figure below comes from R8 unless it names another run (see `runs/` and the release
record `doc/release.rst`). The release commit changes only the README, `doc/` and the run records in `runs/`, and the
commit that follows it changes the start check alone. Releases 1.0 (tag `1.0`, run R5) and 1.1 (tag `1.1`, run R7)
stay buildable from their tags.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample-to-address latency | at most 12 cycles | 11 cycles | R8, bench `workload` |
| Readout rate within a response | at least 1.0 word per cycle | 1.0 | R8, bench `workload` |
| Time from L0 acceptance to header | bound in the interface chapter: 2,124 cycles | 1,084 cycles at worst | R8, bench |
| A masked strip starts no hit, also across a partition boundary | never | never in `masked_neighbor`, `masked_boundary`, `partition_masked_edge`; each fails on release 1.1's RTL | R8, bench |
| Partition sign-off (every check, every mode and corner) | SIGNOFF PASS | SIGNOFF PASS; setup +0.370 ns, hold +0.108 ns | R8 |
| Top sign-off, partitions through their views | SIGNOFF PASS | SIGNOFF PASS; setup +1.009 ns, hold +0.077 ns | R8 |
| Release bars (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS at both levels | R8 |
| Metal-only patch (frozen check against release 1.1) | no cell added, removed, resized or moved | partition: 0, 0, 0, 0; 73 nets rerouted; via3, met4, via4 and met5 held. Top: nothing changed | R8 |
| Partition budgets against the routed top, setup and hold (own script) | every margin positive | every margin positive, smallest +0.154 ns | R8 views |
| Clock slew at tt | at most 150 ps | top 136.85 ps (worst `spare_28_flop`); partition 94.32 ps | R8 |
| Insertion delay, clock port to any flop or SRAM clock pin (own script) | at most 6.0 ns | 5.474 ns at ss, 2.198 ns at ff | R8 |
| Skew over all of `clk_core`, partitions and SRAMs included (own script) | at most 0.7 ns | 0.413 ns at ss, 0.204 ns at ff | R8 |
| Hold buffers (own script) | under 8% of cell area | top 0.98%, partition 2.80%, total 2.53% | R8 |
| Scan shift through every chain (own script) | every chain | 25 of 25 chains at the top, 5 of 5 in the partition | R8 |
| No unknown control output after reset (own script) | none | top 16 of 16, partition 20 of 20 items | R8 |
| Setup and hold flat over both levels (own script) | met at ss and ff | setup +1.136 ns at ss, hold +0.054 ns at ff | R8 |
| Half-cycle SRAM read with a 3 ns read (own script, estimate) | met | +2.512 ns at worst (`u_fifo1_bank1`) | R8 |
| Power on the workload (tt) | | top with partitions 207.4 mW; partition alone 27.50 mW | R8 |
| Partition outline | at most 456,600 um2 | 993.14 x 459.68 um (456,527 um2) | R8 |
| Top outline | at most 6,400,000 um2 | 3,200 x 2,000 um (6,400,000 um2) | R8 |
| Cells per partition (plan 14,000) | | 17,875 after synthesis of release 1.1's RTL, 400 spare cells added, 32 of them used by the patch | R8 |
| Top's own cells (plan 9,000) | | 12,375 after synthesis, by unit in the run record Top synthesis; 340 spare cells added | R8 |

The flat figures and the clock report read both levels' final netlists and extracted parasitics in OpenSTA (see the
chapter Timing reports across the levels). Every SRAM figure rests on the kit's typical-only view, derated by 10%, and
is an estimate.

## What is closed and what is open

Closed in release 1.2: a masked strip is never armed, in the specification, the model and the RTL, and three bench runs
show it, each failing on release 1.1's RTL (run record Release 1.2 function and patch); the change is a metal-only patch
of release 1.1's routed partition, built from 32 spare cells of nine clusters, with no cell added, removed, resized or
moved, 73 nets rerouted on met1 to met3 and via3, met4, via4 and met5 held (partition floorplan chapter, section Spare
cells); the partition signs off against the resynthesized RTL with the same budgets, limits and margins as release 1.1,
and the top signs off on release 1.1's routed top with the patched partition's views and GDS, each under a frozen check;
both start databases equal release 1.1's (R7's) once the clone's folder name is set aside; `make signoff` builds release
1.1's layouts and then the patch from a clean checkout (chapter Building the releases). The partition's setup is 13 ps
below release 1.1's, from coupling of the new wires to its worst path, and its hold is unchanged.

Open: the clock slew margin at the top, 136.85 ps at tt at the leaf of FIFO 3's write-address registers in the east
strip (a spare flop the worst), 1.85 ps over the 135 ps that a 10% margin asks, which needs a base-layer change and so
stays as in release 1.1; the top timing models' clock tree paths, wrong where a partition pin is the earliest or latest
sink (tool: write_timing_model drops a macro sink's own clock tree path; tried again on R8's views, it stands), for
which the views check stands in; one branch of the request queue that the ports cannot reach (top coverage 263 of 264);
two surviving mutants at the top and one in the partition in R8, and a third at the top in the coverage run of the
change (a redundant term of the tree merge, which survives on release 1.1's RTL too), argued in the mutants record; and
the cell counts, above the plan at both levels. The start check failed in R8 as described above. The top's frozen check
starts from release 1.1's DEF rather than its database, because the sign-off refuses a start that is the final database
byte for byte, and its DEF reader refuses the flow's own DEF of soft blockages with a density (the start DEF writes
those two blockages as partial ones).

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `partition/`, `top/`, `common/` (clock gate, synchronizers, ring node), and `release_1_1/` (release 1.1 copies of the units that release 1.2 changed, for the base build) |
| `model/`, `tb/` | reference model and the self-checking top-level bench |
| `constraints/` | SDC of both levels, modes `func` and `shift` and the flow's own mode |
| `flow/` | OpenROAD-flow-scripts settings and hooks of both levels |
| `doc/` | specification (`plan.rst`), interface, floorplans, building the releases (`flow.rst`), verification, design review, integration guide, release record |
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

`make signoff` builds release 1.1's layouts of both levels from a clean checkout (the partition, its views, the top),
patches the partition by metal alone for release 1.2 while the top is built, streams the top again with the patched
partition, runs `signoff` on each level and then the own checks (chapter Building the releases). It runs outside CI.
Other targets:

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
make views RUN_NAME=R8                  # the hand-off views from the make signoff build, each read once
make views-check-fails partition-budgets partition-budgets-fails
make top-picture-routed                 # runs/tpg_top_routed.png from the routed top
make partition-eco partition-eco-views top-eco   # the release 1.2 patch on the base partition, its views, the top streamed again
make partition-eco-layers partition-eco-paths    # layers and nets that the patch changed, slack of the patched paths
make release-start-check release-start-check-fails   # the base layouts' DEF against run R7's, and the check failing
make bench-neighbor-or-fails            # the masked-strip runs failing on release 1.1's neighbor OR
python3 scripts/views_compare.py --before build/partition/views --after build/partition/views-eco   # views of 1.1 and 1.2
BENCH_RTL_PATCH=tests/cases/bench_marker_after_flush_dropped.patch scripts/run_bench.sh backpressure   # a bench check failing
```

`build/` holds every output and is not committed.
