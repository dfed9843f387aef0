# Cukai-TPG

Cukai-TPG is the hit-processing core of a 64-strip micromegas and GEM trigger-primitive ASIC in sky130hd at 80.16 MHz.
Four hardened 16-strip partitions subtract pedestals, shape the samples, find hits and send up to four strip addresses
per bunch crossing; the top merges the addresses into a 40-bit trigger-primitive word 11 cycles after the samples,
keeps the hits in four 1,024-word SRAM FIFOs and reads out the hits of each crossing that an L0 request names.

<img src="runs/tpg_top_routed.png" width="480" alt="Routed top, run T7">

**Status: the partition is signed off; the top is not.** Both levels have been taken to GDS (partition run P7, top run
T7, both built from commit 11b59f6). The partition's whole sign-off run gave SIGNOFF PASS. The top's whole run fails on
the items in `signoff/pending`, and two of the project's own checks (clock skew and flat timing) fail on it. The RTL is
frozen: from here on an RTL change needs a reason from a report, a review or a failing test. The figures below come
from the runs named beside them (see `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample-to-address latency | at most 12 cycles | 11 cycles | bench `workload` |
| Readout rate within a response | at least 1.0 word per cycle | 1.0 | bench `workload` |
| Partition sign-off (every check, every mode and corner) | SIGNOFF PASS | SIGNOFF PASS; setup +0.505 ns, hold +0.002 ns | P7 |
| Top sign-off, partitions through their views | SIGNOFF PASS | fails: antennas (3 nets), clock slew, port and SRAM-pin slew and load, record; setup +0.254 ns, hold +0.026 ns | T7 |
| Setup and hold flat over both levels (own script) | met at ss and ff | setup +0.638 ns; hold +0.177 ns at ss, -0.115 ns at ff; SRAM read with a 3 ns read -0.872 ns (estimate) | T7 with P7 |
| Insertion delay, clock port to any flop or SRAM clock pin (own script) | at most 6.0 ns | 4.962 ns at ss, 2.049 ns at ff | T7 with P7 |
| Skew over all of `clk_core`, partitions and SRAMs included (own script) | at most 0.7 ns | 0.951 ns at ss, 0.470 ns at ff | T7 with P7 |
| Hold buffers (own script) | under 8% of cell area | top 0.47%, partition 2.26%, total 2.02% | T7, P7 |
| Static IR drop, top / partition | 2.0% / 1.0% | 0.047% / 0.011% | T7, P7 |
| Scan shift through every chain (own script) | every chain | 25 of 25 at the top, 5 of 5 in the partition | T7, P7 |
| No unknown control output after reset (own script) | none | top 16 of 16, partition 20 of 20 items | T7, P7 |
| Power on the workload (tt) | | top with partitions 203.9 mW; partition alone 27.1 mW | T7, P7 |
| Partition outline | | 993.14 x 459.68 um (0.4565 mm2) | P7 |
| Top outline | | 3,200 x 2,000 um (6.4 mm2) | T7 |
| Cells per partition (plan 14,000) | | 17,875 after synthesis | P7 |
| Top's own cells (plan 9,000) | | 12,092 after synthesis | T7 |

The flat figures and the clock report read both levels' final netlists and extracted parasitics in OpenSTA (see the
chapter Timing reports across the levels). Every SRAM figure rests on the kit's typical-only view, derated by 10%, and
is an estimate.

## What is closed and what is open

Closed: the specification and interface chapters, the reference model and the bench (with coverage of every line and
branch at both levels), the partition from RTL to a signed-off GDS with scan, its clock tree, its views written one
corner per session and its latency L_p (2.45 to 2.71 ns at ss, 0.94 to 1.04 ns at ff), the top floorplan, scan insertion
at the top (five chains of its own, twenty through the partitions), the top's clock plan from a trunk to the partition
pins and a padded register tree, the top routed to GDS with DRC, LVS, equivalence, gate simulation and setup with the
partition views passing, and the own scripts: scan shift simulation, four-state reset simulation, clock report,
hold-buffer share and flat timing, each shown failing on a bad input.

Open, each with its figure in `signoff/pending`: the top's clock skew (0.951 ns at ss) and the hold from the partitions
into the top at ff (-0.115 ns), both because the tree was padded against placement parasitics; the half-cycle SRAM read
with a 3 ns read (-0.872 ns) and the SRAM `dout1` loads, because the capture registers sit away from the pins; the slew of
the pass-through `scan_out` ports; three antenna nets at SRAM pins; the clock slew of the ring node's gated registers;
and the three reset synchronizers, now listed as crossings but not judged again. Fixes for all but the antennas went into
the flow after these runs (port buffers and capture registers beside their pins, a stronger clock gate) and wait for the next
top run; the skew needs a balance stage after routing, which was tried on T7 and stopped where the router could not
read back its own routed wires (DRT-1010). Also open: two
surviving mutants per level, each argued in the mutants record under `runs/`; the cell counts, above the plan at both levels; and
`make signoff`, which was started on a clean clone of commit 11b59f6 but whose end is not recorded here.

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
