# Cukai-TPG

Cukai-TPG is the hit-processing core of a 64-strip micromegas and GEM trigger-primitive ASIC in sky130hd at 80.16 MHz.
Four hardened 16-strip partitions subtract pedestals, shape the samples, find hits and send up to four strip addresses
per bunch crossing; the top merges the addresses into a 40-bit trigger-primitive word 11 cycles after the samples,
keeps the hits in four 1,024-word SRAM FIFOs and reads out the hits of each crossing that an L0 request names.

<img src="runs/tpg_top_routed.png" width="480" alt="Routed top, run T48, the mended top (not signed off)">

**Status: the top's fault mends are in the RTL and the constraints, the partition is signed off (build R11), and the
mended top is not signed off.** Its layout of the present RTL, T48, was built from an empty folder to GDS; its
sign-off fails on four checks: setup at ss (-0.382 ns, at antenna diodes on the ring reset net that the reset bound
takes as endpoints; -0.171 ns on functional paths, 44 endpoints in all), the slew of 75
pins at ss (worst 1.332 ns on one upper net of the register tree), the crossing rule that a synchronizer's first stage
feeds one register only (`ring_hold` samples the ring reset synchronizer's first stage by design), and the record of
release 1.3's figures. DRC, LVS, antennas, the grid, equivalence, the bench and mutants pass on it. The own clock
report reads 6.320 ns of `clk_core` latency and 0.873 ns of skew at ss (limits 6.0 and 0.7). The flow has since been
changed for the tree's slew and latency (T49: latency met, skew 0.786 ns, setup worse; run record). Release 1.2 (run R8) stays the released design; release
1.3 (run R9) is not released.
The mends answer six faults of release 1.3's top (run record Top faults of release 1.3): the orbit length `L` at the
edge that ends an orbit, after a wrap and after a reset; requests that wait long behind stalled responses, now compared
on 24-bit crossing counts; the order rule after `max_latency` is raised; `ring_busy` when a ring reset ends inside a
core reset; the ring reset's path into the shift clock gates, which now take their enable from `clk_ring` registers
(edge R0 takes a `ring_shift`); and the reset assertion, now bounded from each reset pin through its synchronizer to
every register and clock-gate enable of its domain. Figures below come from R11 (partition) and T48 (top layout),
both built from an empty folder at commit c6ada3f with T48's final report stage run again at commit 8a9469b, and from
the top's function checks at commit 503b2ab, whose RTL is the present one, unless they name another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample-to-address latency | at most 12 cycles | 11 cycles | top function checks at 503b2ab, bench `workload` |
| Readout rate within a response | at least 1.0 word per cycle | 1.0 | top function checks at 503b2ab, bench `workload` |
| Time from L0 acceptance to header | bound in the interface chapter: 2,124 cycles | 1,084 cycles at worst | top function checks at 503b2ab, bench |
| Mended faults | bench cases fail on release 1.3's RTL and pass now | `request_ages` and `long_waits` fail on release 1.3's top (9 cases) and pass; all 16 runs pass | `make bench-release-1-3-fails`, `scripts/run_bench.sh` |
| Top function checks (bench, coverage, mutants) | every check | pass: bench 16 of 16 items, coverage, mutants 26 of 30 (survivors 7, 8, 10, 14) | `signoff run --only lock,design,bench,coverage,mutants` at commit 503b2ab; the same in T48's sign-off |
| Reset assertion to E0 and R0, each register and gate enable | 6.0 ns plus capture latency | worst +1.389 ns (`rst_core_n`, 455 endpoints) and +1.689 ns (`rst_ring_n`, 20 endpoints) on the routed top | T48, `make crossing-exceptions` |
| Partition sign-off (every check, every mode and corner) | SIGNOFF PASS | SIGNOFF PASS (29 checks); setup +0.324 ns, hold +0.099 ns | R11 |
| Top sign-off, partitions through their views | SIGNOFF PASS | FAIL on crossings, slack, electrical and record; 27 checks pass (DRC, LVS, antennas, grid, equivalence, bench, mutants among them); setup -0.382 ns at ss (`rst_ring_n` to `ANTENNA_437/DIODE`; functional worst -0.171 ns at `u_fifo3_scanner.loss_range`), hold +0.099 ns | T48 |
| Clock slew at tt | at most 150 ps (135 ps with 10% margin) | partition 120.86 ps; top 127.72 ps at `u_fifo1_write.write_data[15]/CLK` | R11, T48 |
| Partition clock latency and skew (own script) | at most 6.0 and 0.7 ns | 3.005 and 0.439 ns at ss, 1.157 and 0.167 ns at ff | R11 |
| Top clock latency and skew, `clk_core` (own script) | at most 6.0 and 0.7 ns | 6.320 and 0.873 ns at ss | T48 |
| Hold buffers, partition (own script) | under 8% of cell area | 3.80% | R11 |
| Hold buffers, top and in all (own script) | under 8% of cell area | 0.74% and 3.23% | T48 |
| Scan shift and four-state reset, top (own scripts) | every chain, no unknown control output | 25 chains (26 items), 16 of 16 items | T48 |
| Flat timing over both levels (own script, flow extraction) | no negative slack | setup -0.148 ns at ss (one endpoint, a diode on the ring reset net, func and shift); hold +0.061 ns at ff | T48 |
| Scan shift and four-state reset, partition (own scripts) | every chain, no unknown control output | 5 of 5 chains, 20 of 20 items | R11 |
| Partition power on the traffic window, tt (estimate) | reported | 18.03 mW | R11 |
| Top power on the traffic window, tt, partitions through their views (estimate) | reported | 174.9 mW | T48 |
| Partition outline | at most 456,600 um2 | 993.14 x 459.68 um (456,527 um2) | R11 |
| Top outline | at most 6,400,000 um2 | 3,200 x 2,000 um, fixed in the floorplan | T48 |
| Cells per partition (plan 14,000) | | 16,625 after synthesis | R11 |
| Top's own cells (plan 9,000) | | 16,327 after synthesis, as the sign-off counts them (release 1.3: 12,375) | T48 |

Power figures are the sign-off's own at tt, on one workload's activity, without glitches, and are estimates at one
corner. Every SRAM figure rests on the kit's typical-only view and is an estimate.

## What is closed and what is open

Closed: the six faults of release 1.3's top are mended in the RTL and the constraints. Each of the first five has bench
cases in the new runs `request_ages` and `long_waits`, which fail on release 1.3's RTL and pass now, and every earlier
run is kept as it was; the sixth is a timing bound that the sign-off's timing reads from the constraints, and the crossing check
(`scripts/crossing_exceptions.tcl`) fails where the clear arcs are off or a reset path escapes the bound. On the routed
top (T48) every register, gate enable, partition pin and port behind each reset synchronizer is under its bound, and
the check fails on its bad inputs. The interface chapter
states the new R0 rule for `ring_shift`, `ring_busy` at R0 and R1, the bounded reset assertion, and eight points that it
had left open (the flush boundary in `hit_data` cycles, the `clk_ring` period and when it may stop, the dropped bits of
a flushed request, the header's timing, room that depends on retirement, and the stall count after a `max_latency`
cut). The partition did not change; built again from an empty folder (R10, R11) it gives R9's figures and signs off.

Open:

* The mended top is not signed off. T48, built from an empty folder at commit c6ada3f (final report stage at commit
  8a9469b), routed clean and passes DRC, LVS, antennas, the grid and equivalence, but fails four sign-off checks:
  * Setup at ss: -0.382 ns at antenna diodes on the ring reset net, which the reset bound took as endpoints since it
    names none (a diode has no clock, so it got the bare 6.0 ns). Leaving the diodes out was tried and not kept: with
    `set_false_path -to` the diode pins, the sign-off's slack check on T48 (`--only
    lock,design,constrained,exceptions,sdc,slack`) read the functional misses alone, -0.171 ns at ss from
    `u_requests.ready_limit[1]` to `u_fifo3_scanner.loss_range`, 43 endpoints missing by 3.103 ns in all (func mode;
    shift mode met), but the timer warns that a diode pin is no valid endpoint, and the own flat timing and crossing
    checks fail on those warnings; with `-through` the diode pins, 26 registers on the same nets left the
    `rst_core_n` bound (429 endpoints against 455). The mend open is a bound that names its endpoints. The final ECO's
    sizing had taken the functional worst from -0.85 to -0.38 ns on its own extraction.
  * Slew at ss: 75 pins over 1.0 ns, worst 1.332 ns, at the leaf buffers and diodes of one upper net of the register
    tree whose buffer the tree builder had left at the crossing of the SRAM block's channels, about 800 um from its
    leaves in the east strip. The same net made those leaves the latest, so that the padding raised every other leaf
    towards them: the own clock report reads 6.320 ns of latency and 0.873 ns of skew at ss (limits 6.0 and 0.7).
    The flow now moves such buffers among their loads before the leaves are padded. T49 ran that from T48's
    placement to GDS: no clock pin among the slew misses (37 pins over, antenna diodes, worst 1.266 ns), latency
    5.944 ns (met) and skew 0.786 ns at ss, but setup worse than T48's (-1.143 ns on functional paths, the request
    queue to FIFO 0's scanner, 92 endpoints, sign-off at commit a8efb62's flow), so T48 stays the reference layout.
  * Crossings: `ring_hold` samples the ring reset synchronizer's first stage, which the sign-off allows to feed one
    register only. The register was added so that the shift clock gates' enable drops at the same `clk_ring` edge as
    the ring reset's release; a register that samples the synchronizer's output instead releases one edge later,
    which the interface chapter's Ring reset section (first edge R3) does not allow (found by reasoning, not simulated). Not mended.
  * Record: the figures differ from release 1.3's record (cells, area, wire, exceptions), as the mended design does.
  The hand-off views of T48 were not written.
* R9's open items stand for release 1.3's layout: one clock net's slew at ss, the top's own-power target, the clock
  slew margin at tt, and the skew on the hand-off views (run record Release 1.3 power recovery).
* The formal comparison with release 1.2 covers the partition (26 steps, R9's RTL, unchanged); the top's ports now
  differ by design, and its comparison was not run again.
* The 24-bit counts, the ring hold register and the orbit length were reviewed by reading, with short simulations that
  are not in the project; no fault was found in the mends. Found by reasoning and not mended: a ring reset that falls
  less than 6 ns before an edge carrying `ring_update` can let some ring nodes take the update and not others, and the
  interface chapter does not ask for a new update after a ring reset. The partitions still count a 12-bit crossing
  number that the top no longer reads.
* Mutants at the top stay at the bar, 26 of 30, with survivors 7, 8, 10 and 14. Survivor 8, `tail[4]` stuck at 0 in one
  group queue entry's write comparison, needs 16 waiting groups that no input found reaches; the others are argued in
  the mutants record. The top's cell count is above the plan, and every SRAM figure is an estimate.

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
make bench-release-1-3-fails            # the runs request_ages and long_waits failing on release 1.3's top
BENCH_RTL_PATCH=tests/cases/bench_marker_after_flush_dropped.patch scripts/run_bench.sh backpressure   # a bench check failing
```

`build/` holds every output and is not committed.
