# Cukai-TPG

Cukai-TPG is the hit-processing core of a 64-strip micromegas and GEM trigger-primitive ASIC in sky130hd at 80.16 MHz.
Four hardened 16-strip partitions subtract pedestals, shape the samples, find hits and send up to four strip addresses
per bunch crossing; the top merges the addresses into a 40-bit trigger-primitive word 11 cycles after the samples,
keeps the hits in four 1,024-word SRAM FIFOs and reads out the hits of each crossing that an L0 request names.

<img src="runs/tpg_top_routed.png" width="480" alt="Routed top, run R9">

**Status: release 1.3 (run R9), power recovery, not released: the partition is signed off, the top is not.** Release 1.2 (run R8) stays the released design.
Release 1.3 takes power out of both levels without changing what the block does: clock gates on the partition's group
queue entries and smaller clock-tree leaf clusters in the partition, with the top's own RTL and tree as in release 1.2
after every top change tried failed the clock slew check. Its build R9 (`make signoff` on commit 2990c6b, with the
partition's layout folders copied from trial T31 and the top's final ECO run again after a fix at commit 84a880d, run
record Release 1.3 power recovery) gave SIGNOFF PASS at `tpg_partition`, and `signoff run --release` passed there. The
top failed its sign-off on the slew of one clock net at ss alone (1.344 ns against 1.0 ns on 26 pins, behind an antenna
diode and a padding cell): `signoff run --release` at the top passed 29 checks, DRC and LVS among them, and failed that one. On
the workload's traffic phase the partition takes 18.03 mW against release 1.2's 25.94 mW (-30.5%), and the top's own
cells 23.39 mW against 24.48 mW (-4.5%, target 10% missed). Figures below come from R9 unless they name another run.


| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition power on the traffic window, tt (release target, estimate) | at least 10% below R8's 25.94 mW | 18.03 mW (-30.5%); whole run 19.53 mW against R8's 27.50 mW | R9; whole run T30 |
| Top's own cells on the traffic window, tt (release target, estimate) | at least 10% below R8's 24.48 mW | 23.39 mW (-4.5%), missed; whole run 20.71 mW against 21.81 mW | R9 |
| Whole block (top's `power_mw`), window | reported | 4 x 18.03 mW partitions, 75.6 mW SRAMs (estimate), 23.39 mW own cells: 171.1 mW against R8's 203.8 mW | R9 |
| Sample-to-address latency | at most 12 cycles | 11 cycles | R9, bench `workload` |
| Readout rate within a response | at least 1.0 word per cycle | 1.0 | R9, bench `workload` |
| Time from L0 acceptance to header | bound in the interface chapter: 2,124 cycles | 1,084 cycles at worst | R9, bench |
| Formal comparison with release 1.2 at the ports | no difference | none within 26 steps (partition) and 22 steps (top) from free starts; bounded, not proven | `make formal-partition`, `make formal-top` |
| Partition sign-off (every check, every mode and corner) | SIGNOFF PASS | SIGNOFF PASS (28 checks); setup +0.324 ns, hold +0.099 ns; `--release` PASS | R9 |
| Top sign-off, partitions through their views | SIGNOFF PASS | FAIL on electrical alone (clock-net slew at ss, 26 pins), 29 checks passed with DRC and LVS (`--release` run); setup +0.170 ns, hold +0.098 ns | R9 |
| Clock slew at tt | at most 150 ps (135 ps with 10% margin) | partition 120.86 ps; top 142.36 ps at `u_fifo3_scanner.entries[2][6]`, within the limit but over the 135 ps margin (R8: 136.85 ps) | R9 |
| Insertion delay, clock port to any flop or SRAM clock pin (own script) | at most 6.0 ns | 5.272 ns at ss, 2.238 ns at ff (flow extraction); 5.652 ns at ss on the hand-off views | R9 |
| Skew over all of `clk_core` (own script) | at most 0.7 ns | 0.595 ns at ss, 0.426 ns at ff (flow extraction); 0.826 ns at ss on the hand-off views, over the limit (latest sink an SRAM pin, estimate) | R9 |
| Partition clock latency and skew (own script) | at most 6.0 and 0.7 ns | 3.005 and 0.439 ns at ss, 1.157 and 0.167 ns at ff | R9 |
| Hold buffers (own script) | under 8% of cell area | top 0.58%, partition 3.80%, total 3.30% | R9 |
| Scan shift through every chain (own script) | every chain | 25 of 25 chains at the top (26 items), 5 of 5 in the partition | R9 |
| No unknown control output after reset (own script) | none | top 16 of 16, partition 20 of 20 items | R9 |
| Setup and hold flat over both levels (own script) | met at ss and ff | setup +0.392 ns at ss, hold +0.027 ns at ff | R9 |
| Partition outline | at most 456,600 um2 | 993.14 x 459.68 um (456,527 um2) | R9 |
| Top outline | at most 6,400,000 um2 | 3,200 x 2,000 um (6,400,000 um2) | R9 |
| Cells per partition (plan 14,000) | | 16,625 after synthesis | R9 |
| Top's own cells (plan 9,000) | | 12,375 after synthesis | R9 |

Power figures are the sign-off's own at tt, on one workload's activity, without glitches. They are estimates at one
corner, and the release's 10% targets are not limits of the specification. Every SRAM figure rests on the kit's
typical-only view and is an estimate.

## What is closed and what is open

Closed in release 1.3: the partition's power on the traffic window falls by 30.5%, from 25.94 to 18.03 mW (29.0% over
the whole run, from 27.50 to 19.53 mW), against a target of 10%. Gates on the group queue's 20 entries leave 920
registers idle in all but 0.09% of cycles, and leaf clusters of up to 20 registers within 70 um without dummy loads
nearly halve the tree's own power. The function, ports, latency, outlines, pins and register-ring fields are release
1.2's: the locked bench passes unchanged at both levels (14 of 14 runs), coverage and mutants were drawn again, and a
formal comparison with release 1.2's RTL at the ports found no difference within its bound. The partition was laid out
again and signs off with `--release` passing. The power window is named in the specification, section Power, and the
power tables by group, unit and register bank are in the run records Power baseline of release 1.2 and Release 1.3
power recovery.

Open:

* The top's sign-off fails in R9: the slew of one clock net at ss, 1.344 ns against 1.0 ns on 26 pins, on the input
  net of the padding cell ahead of leaf 199, which also carries an antenna diode. Every other check passed in
  `signoff run --release` at the top, DRC and LVS among them. Release 1.2 stays the released design.
* The top's own-power target: three attempts at the top failed the clock slew check and were taken back (smaller tree
  clusters, trials T27 and T28; clock gates on the hit words, request queue, prefetch queues and skid register with the
  smaller clusters, T27, and with the stock tree, T30, which took the top's own cells to 19.10 mW on the window). Each
  gate hangs ahead of its nearest leaf on a level-4 tree net, and the hit-word gates beside the partitions lengthened two
  of those nets. The top's own cells take 23.39 mW (-4.5%).
* The top's clock slew at tt, 142.36 ps against 150 ps, is further from the 135 ps margin than R8's 136.85 ps.
* The skew over all of `clk_core` on the hand-off views: 0.826 ns at ss against 0.7 ns, with an SRAM write clock pin
  (an estimate) 0.24 ns later than any register; the flow's single extraction gives 0.595 ns. The partition's own skew
  rose from 0.224 to 0.439 ns at ss with the smaller clusters and the gated queue entries, and flat setup and hold fell
  to +0.392 and +0.027 ns (R8: +1.136 and +0.054 ns).
* R9 is not one clean build from an empty folder: the partition's layout folders came from trial T31 (the same inputs),
  the top's final ECO was run again after a fix, and the top's rows of `runs/signoff.csv` were release 1.2's.
* The formal comparison is bounded (26 and 22 steps), not proven, and does not reach the group queue's reads or L0
  responses.
* Mutants at the top are 26 of 30 in R9, at the bar, with survivors 7, 8, 10 and 14. Survivor 8, `tail[4]` stuck at 0
  in one group queue entry's write comparison, is new and needs 16 waiting groups that no input found reaches; a bench
  run written for it did not catch it and did not land. The others stay argued in the mutants record.
* As before: the top timing models' clock tree paths (tool: write_timing_model drops a macro sink's own clock tree path),
  the top's coverage of 263 of 264 branches, the cell counts above the plan, and every SRAM figure, which rests on the
  kit's typical-only view.

## Releases

Each release is built by `make signoff` from its build commit. A tag does not reach every clone, so the commits are
named here (chapter Building the releases).

| Release | Build commit | Release commit | Release build |
|---|---|---|---|
| 1.0 | 863ab5c | 7b98b53 | R5 |
| 1.1 | d933b8a | 2454f70 | R7 |
| 1.2 | 5e85f93 | 3e2a504 | R8 |
| 1.3 (not released) | 2990c6b, top final ECO at 84a880d | none yet | R9 |

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `partition/`, `top/`, `common/` (clock gate, synchronizers, ring node) |
| `model/`, `tb/` | reference model and the self-checking top-level bench |
| `constraints/` | SDC of both levels, modes `func` and `shift` and the flow's own mode |
| `flow/` | OpenROAD-flow-scripts settings and hooks of both levels |
| `formal/` | the formal comparison of each level with release 1.2's RTL |
| `doc/` | specification (`plan.rst`), interface, floorplans, building the releases (`flow.rst`), verification, design review, integration guide, release record |
| `designs/`, `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records, layout pictures |

## Tools and commands

The project needs OpenROAD-flow-scripts (`FLOW_HOME`), the sky130A kit with its SRAM macros (`PDK_ROOT`), Yosys with
slang and its formal tools (SymbiYosys with Yices), Verilator, Icarus, KLayout and the sign-off command `signoff`, which
is the project's sign-off: only SIGNOFF PASS signs a level off.

The test command, which CI runs through `.ci/run`, is:

```sh
make ci
```

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement
with its log and floorplan checks, the top's synthesis, and `signoff run --early` at both levels.

`make signoff` builds both levels from a clean checkout (the partition, its views, the top), runs `signoff` on each
level and then the own checks (chapter Building the releases). It runs outside CI. Other targets:

```sh
scripts/run_bench.sh                    # the bench runs one by one
make partition-place partition-views    # the partition through detailed placement, and its views
make top-synth top-place top-picture    # the top, with the partition views
make top-check-floorplan                # the placed top against its floorplan
make check-floorplan-fails check-logs-fails check-views-fails top-check-floorplan-fails   # own checks on bad inputs
make partition-finish partition-views top-finish   # both levels to GDS, with the partition views one corner per session
make scan-shift-top reset-four-state-top clock-report hold-share flat-timing   # own checks on the final layouts
make scan-shift-fails reset-four-state-fails clock-report-fails hold-share-fails flat-timing-fails
make crossing-exceptions crossing-exceptions-fails   # the top's named crossings and reset assertion, and each left out
make views RUN_NAME=R9                  # the hand-off views from the make signoff build, each read once
make views-check-fails partition-budgets partition-budgets-fails
make top-picture-routed                 # runs/tpg_top_routed.png from the routed top
make power-whole LEVEL=partition        # the sign-off's power over the whole workload, beside the window
make power-table LEVEL=partition SIGNOFF_OUT=build/signoff/tpg_partition   # power by group, unit and register bank
make power-table-fails                  # the power table failing on bad inputs
scripts/power_window.sh                 # the workload's traffic phase, read off the bench
make formal-partition formal-top formal-fails   # the ports against release 1.2, and a changed hit word found
make bench-neighbor-or-fails            # the masked-strip runs failing on release 1.1's neighbor OR
BENCH_RTL_PATCH=tests/cases/bench_marker_after_flush_dropped.patch scripts/run_bench.sh backpressure   # a bench check failing
```

`build/` holds every output and is not committed.
