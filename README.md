# Cukai-TPG

Cukai-TPG is the hit-processing core of a 64-strip micromegas and GEM trigger-primitive ASIC in sky130hd at 80.16 MHz.
Four hardened 16-strip partitions subtract pedestals, shape the samples, find hits and send up to four strip addresses
per bunch crossing; the top merges the addresses into a 40-bit trigger-primitive word 11 cycles after the samples,
keeps the hits in four 1,024-word SRAM FIFOs and reads out the hits of each crossing that an L0 request names.

<img src="runs/tpg_top_routed.png" width="480" alt="Routed top, run T40, the mended top (not signed off)">

**Status: the top's fault mends are in the RTL and the constraints, the partition is signed off (build R10), and the
mended top is not signed off.** Its last layout run to the end, T40, misses setup by 2.68 ns in FIFO 2's write control,
one clock net's slew and the clock skew at ss. The top flow has since been changed for those causes and for the next
ones found on the placed top (the marker's count extension, now taken from registers beside each write control, and
the trigger-primitive output registers, now placed at their pins); its run from synthesis on the present flow (T47a)
placed with no functional path under 0.6 ns of slack on placement parasitics, built its tree with a spread of
0.599 ns, and was in detailed routing when the session ended, so no layout of the present commit is finished or
signed off (run record Top faults of release 1.3, sections T44 to T47). Release 1.2 (run R8) stays the released design;
release 1.3 (run R9) is not released.
The mends answer six faults of release 1.3's top (run record Top faults of release 1.3): the orbit length `L` at the
edge that ends an orbit, after a wrap and after a reset; requests that wait long behind stalled responses, now compared
on 24-bit crossing counts; the order rule after `max_latency` is raised; `ring_busy` when a ring reset ends inside a
core reset; the ring reset's path into the shift clock gates, which now take their enable from `clk_ring` registers
(edge R0 takes a `ring_shift`); and the reset assertion, now bounded from each reset pin through its synchronizer to
every register and clock-gate enable of its domain. Figures below come from R10 (partition) at commit 2027d06, from
the top's function checks at commit 503b2ab, whose RTL is the present one, and from T40 (top layout) at commit
dc072e6, unless they name another run. T40's RTL extended the marker's count from the counter's combinational count,
its constraints gave the scan-output reset bound in an earlier form with the same bound on the same path, and it ran
the top flow as it stood before the changes of T44; no top layout of the present commit has been finished.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample-to-address latency | at most 12 cycles | 11 cycles | top function checks at 503b2ab, bench `workload` |
| Readout rate within a response | at least 1.0 word per cycle | 1.0 | top function checks at 503b2ab, bench `workload` |
| Time from L0 acceptance to header | bound in the interface chapter: 2,124 cycles | 1,084 cycles at worst | top function checks at 503b2ab, bench |
| Mended faults | bench cases fail on release 1.3's RTL and pass now | `request_ages` and `long_waits` fail on release 1.3's top (9 cases) and pass; all 16 runs pass | `make bench-release-1-3-fails`, `scripts/run_bench.sh` |
| Top function checks (bench, coverage, mutants) | every check | pass: bench 16 of 16 items, coverage, mutants 26 of 30 (survivors 7, 8, 10, 14) | `signoff run --only lock,design,bench,coverage,mutants` at commit 503b2ab |
| Reset assertion to E0 and R0, each register and gate enable | 6.0 ns plus capture latency | worst +2.870 ns (`rst_core_n`, 424 endpoints) and +2.711 ns (`rst_ring_n`, 15 endpoints) on the routed top | T40, `make crossing-exceptions` |
| Partition sign-off (every check, every mode and corner) | SIGNOFF PASS | SIGNOFF PASS (29 checks); setup +0.324 ns, hold +0.099 ns | R10 |
| Top sign-off, partitions through their views | SIGNOFF PASS | FAIL (timing and layout groups): setup -2.677 ns at ss (`hit_data_pin[2][5]` to `u_fifo2_write.write_bank[0]`, 45 endpoints), slew 1.912 ns at ss on `u_ring_node.shift_register[0]/CLK`; hold +0.101 ns; 12 checks pass; DRC and LVS not run | T40 |
| Clock slew at tt | at most 150 ps (135 ps with 10% margin) | partition 120.86 ps; top 1,318 ps at `u_ring_node.shift_register[0]/CLK` (38 of 2,397 pins over) | R10, T40 |
| Partition clock latency and skew (own script) | at most 6.0 and 0.7 ns | 3.005 and 0.439 ns at ss, 1.157 and 0.167 ns at ff | R10 |
| Top clock latency and skew, `clk_core` (own script) | at most 6.0 and 0.7 ns | 6.051 and 1.105 ns at ss (latest `spare_6_flop`), 2.424 and 0.420 ns at ff | T40 |
| Hold buffers, partition (own script) | under 8% of cell area | 3.80% | R10 |
| Hold buffers, top and in all (own script) | under 8% of cell area | 0.39% and 3.16% | T40 |
| Scan shift and four-state reset, top (own scripts) | every chain, no unknown control output | 25 chains (26 items), 16 of 16 items | T40 |
| Flat timing over both levels (own script, flow extraction) | no negative slack | setup -2.162 ns at ss (func), +1.082 ns (shift); hold +0.086 ns at ff | T40 |
| Scan shift and four-state reset, partition (own scripts) | every chain, no unknown control output | 5 of 5 chains, 20 of 20 items | R10 |
| Partition power on the traffic window, tt (estimate) | reported | 18.03 mW | R10 |
| Top power on the traffic window, tt, partitions through their views (estimate) | reported | 175.4 mW | T40 |
| Partition outline | at most 456,600 um2 | 993.14 x 459.68 um (456,527 um2) | R10 |
| Top outline | at most 6,400,000 um2 | 3,200 x 2,000 um, fixed in the floorplan | T40 |
| Cells per partition (plan 14,000) | | 16,625 after synthesis | R10 |
| Top's own cells (plan 9,000) | | 15,527 after synthesis (release 1.3: 12,387) | R10 synthesis |

Power figures are the sign-off's own at tt, on one workload's activity, without glitches, and are estimates at one
corner. Every SRAM figure rests on the kit's typical-only view and is an estimate.

## What is closed and what is open

Closed: the six faults of release 1.3's top are mended in the RTL and the constraints. Each of the first five has bench
cases in the new runs `request_ages` and `long_waits`, which fail on release 1.3's RTL and pass now, and every earlier
run is kept as it was; the sixth is a timing bound that the sign-off's timing reads from the constraints, and the crossing check
(`scripts/crossing_exceptions.tcl`) fails where the clear arcs are off or a reset path escapes the bound. On the routed
top (T40) every reset path is under its bound, a scan output that a chain ends on a synchronizer included, and the
check fails on its bad inputs. The interface chapter
states the new R0 rule for `ring_shift`, `ring_busy` at R0 and R1, the bounded reset assertion, and eight points that it
had left open (the flush boundary in `hit_data` cycles, the `clk_ring` period and when it may stop, the dropped bits of
a flushed request, the header's timing, room that depends on retirement, and the stall count after a `max_latency`
cut). The partition did not change; built again from an empty folder it gives R9's figures and signs off.

Open:

* The mended top is not signed off. T40 (commit dc072e6) fails setup in FIFO 2's write control, where the placer
  left the write decision's registers in the logic channel and the hit word crosses the SRAM block four times in one
  cycle (-2.677 ns routed, 45 endpoints); the slew of the top's ring shift-clock leaf (1.912 ns at ss), whose first
  register the placer left 630 um from the others; and the `clk_core` skew at ss (1.105 ns). T40's DRC and LVS and
  the hand-off views were not run. The flow now moves each write control's decision beside its check, the tree's
  output registers to their pins and each clock gate's registers together after global placement, and each `clk_core`
  clock gate among its registers before the tree; it pads far-register leaves like the others, and its final ECO pads
  early leaves on the routed database and sizes gates for setup. The marker's count extension now comes from
  registers (T44d had -0.90 ns there on placement parasitics). T47a, the top from synthesis on that flow, first
  stopped in the global route stage on GRT-0232 (its first route left 18 gcells one track over at the east strip's
  mouth at mid-height, and the parasitic update after an edit rerouted without the congestion allowance); run again
  with the allowance on every incremental route, its padding raised the leaves to 6.353 ns on global-route parasitics
  (the own clock report's limit is 6.0 ns on extracted ones), the stage's last setup repair took the worst slack from
  -0.918 to +0.219 ns on global-route parasitics (one endpoint, `scan_out[10]`, under the 0.3 ns margin) and repaired
  hold; its antenna repair then stopped on GRT-0232 after 47 minutes, the stage routed the design again and ended
  with -0.52 ns of setup, +0.05 ns of hold, a `clk_core` spread of 0.763 ns and 22 pins over the slew limit by up to
  0.25 ns. Its detailed route (14 threads) began with 21,546 violations, twice T44d's, was at 444 after ten passes,
  and had not ended when the session ended; no final ECO or sign-off ran on it. The final ECO's reordered rounds have not been run to the end on any
  database (trial T40e).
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
