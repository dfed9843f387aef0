# Cukai-TPG

Cukai-TPG is the hit-processing core of a 64-strip micromegas and GEM trigger-primitive ASIC in sky130hd at 80.16 MHz.
Four hardened 16-strip partitions subtract pedestals, shape the samples, find hits and send up to four strip addresses
per bunch crossing; the top merges the addresses into a 40-bit trigger-primitive word 11 cycles after the samples,
keeps the hits in four 1,024-word SRAM FIFOs and reads out the hits of each crossing that an L0 request names.

<img src="runs/tpg_top_placed.png" width="480" alt="Top level after detailed placement, run T5">

**Status: not signed off.** Both levels are placed on the designed floorplan (partition run P4, top run T5, with the
partition views of P4). The partition has also been routed to GDS once (run P5), and its whole sign-off run passed
everything but one hold path, three unbuffered scan ports and the record. The top has no clock tree, routing or GDS
yet. `signoff/pending` lists every miss. The figures below come from the runs named beside them (see `runs/`): the partition sources and settings of P4 and P5 are those of commit f668083, and T5 is the top of commit 0372ad9.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample-to-address latency | at most 12 cycles | 11 cycles | bench `workload` |
| Readout rate within a response | at least 1.0 word per cycle | 1.0 | bench `workload` |
| Setup, partition, placed (ss_100C_1v60, scan, 5% OCV, ideal clocks) | WNS no worse than -0.62 ns | +0.57 ns | P4 |
| Setup, top's own paths, placed | WNS no worse than -0.62 ns | +1.74 ns | T5 |
| Setup and hold with extracted parasitics, partition alone (sign-off) | met | setup +0.54 ns, hold -0.10 ns at `nbr_lo_out` | P5 |
| Setup and hold flat over both levels | met | not measured: the top is not routed | |
| Insertion delay, clock port to any flop or SRAM clock pin | at most 6.0 ns | partition alone 2.68 ns mean at ss; top not measured | P5 |
| Skew over all of `clk_core`, macros included | at most 0.7 ns | partition alone 0.25 ns; over both levels not measured | P5 |
| Hold buffers | under 8% of cell area | not measured: the own script is not written yet | |
| Static IR drop, top / partition | 2.0% / 1.0% | top not measured / 0.011% | P5 |
| Cells per partition (plan 14,000) | | 17,875 at a shaper window of 6 | P4 |
| Top's own cells (plan 9,000) | | 12,092 after synthesis, 16,238 placed | T5 |
| Top global-route overflow | 0 | 0 | T5 |

## What is closed and what is open

Closed: the specification and interface chapters, the reference model and the bench (six runs, all passing), mutants
and coverage at the top and mutants at the partition within their bars, the partition placed with stitched scan chains
and its floorplan check, the top floorplan with the SRAM channels of the design review and its floorplan check, both
levels placed within the timing target, the top's global route without overflow, and a first routed partition whose
gate simulation, equivalence, DRC, LVS, antenna, power, IR and clock checks pass.

Open: the partition's hold at `nbr_lo_out`, its unbuffered scan ports and its record; the top's clock tree, routing,
GDS and whole sign-off; scan insertion at the top; the own scripts
for flat timing, the clock report, the hold-buffer share, the scan shift simulation and the four-state reset run; the
SRAM read-data capture registers, which the read-channel density cap of T5 moved away from the SRAM pins; four
surviving mutants, each argued in `runs/mutants.rst`; the cell counts, which are above the plan at both levels; the
tree arbiter's level-1 registers, which the placer puts in the logic channel but which no fence holds at mid-height.
`signoff/pending` lists each miss.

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

It runs `signoff run --only lock,design,bench,mutants` at both levels, the partition through global placement with its
log and floorplan checks, the top's synthesis, and `signoff run --early` at both levels. Other targets:

```sh
scripts/run_bench.sh                    # the bench runs one by one
make partition-place partition-views    # the partition through detailed placement, and its views
make top-synth top-place top-picture    # the top, with the partition views
make top-check-floorplan                # the placed top against its floorplan
make check-floorplan-fails check-logs-fails check-views-fails top-check-floorplan-fails   # own checks on bad inputs
```

`build/` holds every output and is not committed.
