# Cukai-TPG

Cukai-TPG is the hit-processing core of a 64-strip micromegas and GEM trigger-primitive ASIC in sky130hd at 80.16 MHz.
Four hardened 16-strip partitions subtract pedestals, shape the samples, find hits and send up to four strip addresses
per bunch crossing; the top merges the addresses into a 40-bit trigger-primitive word 11 cycles after the samples,
keeps the hits in four 1,024-word SRAM FIFOs and reads out the hits of each crossing that an L0 request names.

<img src="runs/tpg_top_routed.png" width="480" alt="Routed top, run T48, the RTL before the ring reset register (not signed off)">

**Status: the partition is signed off (R12, commit f8ee0e9). The top is not signed off, and the present top RTL has no
finished layout.** The top's RTL and constraints hold the mends of release 1.3's top faults and of the ring reset
fault, and the function checks pass on them. The last finished layout of the top is T48 (commit c6ada3f, final report
stage at 8a9469b, picture above), whose RTL is the one before the ring reset register, so it is not the present RTL.
The layouts of the present RTL (T50 to T53) stopped at global or detailed routing; see the open points below. Release
1.2 (run R8) stays the released design; release 1.3 (run R9) is not released.

Figures come from the runs named in the last column. "Present RTL" means the RTL of commit f8ee0e9, which the
later commits leave unchanged. The README's figures were last revised at the commit that adds run T53 to the run
record; no figure in the table comes from T53, which ended at global route.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample-to-address latency | at most 12 cycles | 11 cycles | top function checks, present RTL, bench `workload` |
| Readout rate within a response | at least 1.0 word per cycle | 1.0 | top function checks, present RTL, bench `workload` |
| Time from L0 acceptance to header | bound in the interface chapter: 2,124 cycles | 1,084 cycles at worst | top function checks, present RTL, bench |
| Mended faults | bench cases fail on the RTL before each mend and pass now | `request_ages` and `long_waits` fail on release 1.3's top (9 cases), `ring_reset_skew` on the RTL before the ring reset register (30 of 44 points); all pass now, with all 17 runs | `make bench-release-1-3-fails`, `make bench-ring-reset-fails`, `scripts/run_bench.sh` |
| Top function checks (bench, coverage, mutants) | every check | pass: bench 16 of 16 items, coverage, mutants 27 of 30 with one more proved equivalent (survivors 8, 9, 11, argued in the mutants record) | `signoff run --only lock,design,bench,coverage,mutants`, present RTL |
| Reset assertion to E0 and R0, at every register, partition pin and gate enable | 6.0 ns plus capture latency, ss and ff | not measured on a layout of the present RTL | none |
| Partition sign-off (every check, every mode and corner) | SIGNOFF PASS | SIGNOFF PASS (29 checks); setup +0.324 ns, hold +0.099 ns | R12 (R11's figures) |
| Top sign-off, partitions through their views | SIGNOFF PASS | not run on the present RTL. T48 (RTL before the ring reset register): FAIL on crossings, slack, electrical and record; setup -0.382 ns at ss at a diode of the old reset bound, -0.171 ns on functional paths | T48 |
| Clock slew at tt | at most 150 ps (135 ps with 10% margin) | partition 120.86 ps; top 127.72 ps | R12, T48 |
| Partition clock latency and skew (own script) | at most 6.0 and 0.7 ns | 3.005 and 0.439 ns at ss, 1.157 and 0.167 ns at ff | R11 |
| Top clock latency and skew, `clk_core` (own script) | at most 6.0 and 0.7 ns | 6.320 and 0.873 ns at ss (T48); 5.944 and 0.786 ns (T49) | T48, T49 |
| Hold buffers, partition (own script) | under 8% of cell area | 3.80% | R11 |
| Hold buffers, top and in all (own script) | under 8% of cell area | 0.74% and 3.23% | T48 |
| Scan shift and four-state reset, top (own scripts) | every chain, no unknown control output | 25 chains (26 items), 16 of 16 items | T48 |
| Flat timing over both levels (own script, flow extraction) | no negative slack | setup -0.148 ns at ss at a diode of the old reset bound; hold +0.061 ns at ff | T48 |
| Scan shift and four-state reset, partition (own scripts) | every chain, no unknown control output | 5 of 5 chains, 20 of 20 items | R11 |
| Partition power on the traffic window, tt (estimate) | reported | 18.04 mW | R12 |
| Top power on the traffic window, tt, partitions through their views (estimate) | reported | 174.9 mW | T48 |
| Partition outline | at most 456,600 um2 | 993.14 x 459.68 um (456,527 um2) | R12 |
| Top outline | at most 6,400,000 um2 | 3,200 x 2,000 um, fixed in the floorplan | floorplan |
| Cells per partition (plan 14,000) | | 16,625 after synthesis | R12 |
| Top's own cells (plan 9,000) | | 16,327 after synthesis, as the sign-off counts them (release 1.3: 12,375) | T48 |

T48 and T49 ran the RTL before the ring reset register, so their figures describe that RTL and not the present one.
Power figures are the sign-off's own at tt, on one workload's activity, without glitches, and are estimates at one
corner. Every SRAM figure rests on the kit's typical-only view and is an estimate.

## What is closed and what is open

Closed in the RTL, the constraints and the bench, not on a layout: the faults of release 1.3's top and the ring reset
fault. The runs `request_ages` and `long_waits` fail on release 1.3's RTL and pass now
(`make bench-release-1-3-fails`). The run `ring_reset_skew`, an event-driven simulation of the top's ring nodes with
the ring reset reaching each partition after its own delay, fails on the RTL before the ring reset register
(`make bench-ring-reset-fails`: 30 of its 44 points end with nodes on different settings) and passes now. The reset
bounds name their endpoints, so that antenna diodes are not endpoints, and the crossing check
(`scripts/crossing_exceptions.tcl`) fails where the clear arcs are off, a reset path escapes its bound, or a partition
takes the ring reset from the synchronizer (each seen failing in `make crossing-exceptions-fails`). The interface
chapter states the ring's edges around a ring reset (R0 takes a shift and no update, R4 is the first free edge) and
the bounded reset assertion. The partition has not changed since commit c6ada3f; built again from an empty folder
(R12) it signs off with R11's figures.

Open:

* The present top RTL has no finished layout, so the top's sign-off, its own checks on a layout, the reset bound on
  routed parasitics and the hand-off views are open (run record Top faults of release 1.3, sections T50, T51 and
  T52, and T53). The misses of the earlier layouts stand in `signoff/pending`: setup and slew at ss, the record, and the own
  clock report's latency and skew, each missed by T40, T48 and T49 after a different mend.
* The SRAM block's write channel is the bottleneck. About 500 long-wire repeaters of FIFO 1 and 2's write data and of
  the nets from the logic channel to the east strip sit in it (493 on T53's tree). With the tree's nets under
  non-default rules (T50, T51), the first global route went into the router's loop of dropping one rule and starting
  again, and ended 3,475 gcells over; the flow now builds the tree without rules, and the first route of T53 ended
  1,481 over in 30 iterations (T48: 18), with the clock at 6.511 to 7.374 ns at ss, setup -0.28 ns and 26 slew misses
  at the end of the global route stage, all on global-route parasitics. T53 was not routed in detail. Cutting the
  channel's rows (T52) brought the first route to 169, but the repeaters placed there later legalized up to 464 um
  away, setup at global route fell to -8.916 ns, and after the antenna repair the top's flops reached 14.908 ns
  (T52c); the row cut was taken back. A mend that keeps the repeaters near their nets and clears the remaining
  overflow was not tried. T53's overflow lies mostly on wires detoured over the east column's SRAMs of rows 1 and 2,
  beside the channel (1,214 of 1,383 in a first route of its tree database).
* The antenna repair of this OpenROAD also inserts jumpers; the flow's repair now places diodes only, as the flow
  assumed. On T51's database that gave the same figures as T50 (T51c), and on T52's it did not remove the late clock
  (T52c), so the jumpers were not the cause there.
* The formal comparison with release 1.2 covers the partition (26 steps, R9's RTL, unchanged); the top's ports now
  differ by design, and its comparison was not run again.
* The 24-bit counts and the orbit length were reviewed by reading, with short simulations that are not in the
  project; the ring reset register was not reviewed apart from the run above. Its one register samples the
  synchronizer's asynchronous assertion, whose metastability has one ring cycle to resolve; that was not analysed.
  The partitions still count a 12-bit crossing number that the top no longer reads.
* Mutants at the top stay above the bar. Survivors 8 and 11 change no port in a simulation without delays; survivor 9
  needs 17 waiting groups in one group queue, which the `sample_bcr` rule rules out by a hand proof (no tool proof
  decided). The top's cell count is above the plan, and every SRAM figure is an estimate.
* No ECO script or patch became unneeded, since no new layout finished; the final ECO's changes since T48 (commits
  ff3d3e7, dec3e1c, f8ee0e9) ran only on copies of T49's database.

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

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the run `ring_reset_skew` and its
failure on the RTL before the ring reset register, the partition through global placement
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
make bench-release-1-3-fails            # the runs request_ages and long_waits failing on release 1.3's top
make bench-ring-reset-fails             # the run ring_reset_skew failing on the RTL before the ring reset register
BENCH_RTL_PATCH=tests/cases/bench_marker_after_flush_dropped.patch scripts/run_bench.sh backpressure   # a bench check failing
```

`build/` holds every output and is not committed.
