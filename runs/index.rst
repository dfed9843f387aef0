Runs
====

Every run of the flow that decided something is listed here, failed ones too, with a short record beside this page.
Slack is in ns at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with ideal clocks before the clock tree, scan flops,
clock gates, 5% derates and 0.37 ns setup uncertainty. Area is the placed cell area with taps. Rows that say sign-off give
the figures of the whole ``signoff run`` of that layout, with extracted parasitics and propagated clocks; a top's figures
there see the partitions through their views, and flat timing over both levels is in its record.

RTL freeze
----------

The RTL is frozen at the state of runs P7 and T7. From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The outlines at freeze:

.. list-table::
   :header-rows: 1

   * - Level
     - Die width (um)
     - Die height (um)
     - Die area (mm2)
   * - ``tpg_partition``
     - 993.14
     - 459.68
     - 0.4565
   * - ``tpg_top``
     - 3,200
     - 2,000
     - 6.4

Table of runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - partition
     - detailed placement
     - +0.80
     - 0
     - -0.11
     - not routed
     - not routed
     - 271,178
     - partition synthesis
   * - P2
     - partition
     - detailed placement
     - +1.08
     - 0
     - not read
     - not routed
     - not routed
     - 250,998
     - partition synthesis
   * - P3
     - partition
     - detailed placement
     - +0.79
     - 0
     - -0.10
     - not routed
     - not routed
     - 227,376
     - shaper window
   * - P4
     - partition
     - detailed placement
     - +0.57
     - 0
     - -0.11
     - not routed
     - not routed
     - 234,829
     - partition views
   * - T1
     - top
     - detailed placement
     - -0.23
     - -0.37
     - +0.13 (own paths)
     - 0
     - not routed
     - not read
     - top floorplan
   * - T2
     - top
     - detailed placement
     - +0.18
     - 0
     - +0.13 (own paths)
     - 0
     - not routed
     - 116,519 (top's own cells)
     - top floorplan
   * - T3
     - top
     - detailed placement
     - +1.78
     - 0
     - +0.12
     - 0
     - not routed
     - 112,822 (top's own cells)
     - top floorplan
   * - T4
     - top
     - detailed placement, global route estimate
     - -0.56
     - -4.74
     - +0.12
     - 417
     - not routed
     - 121,288 (top's own cells)
     - top floorplan
   * - T5
     - top
     - detailed placement, global route estimate
     - +1.74
     - 0
     - +0.13
     - 0
     - not routed
     - 136,573 (top's own cells)
     - top floorplan
   * - P5
     - partition
     - GDS (flow's own report)
     - +0.59
     - 0
     - -0.10
     - 0
     - 0 (router)
     - not read
     - partition first route
   * - P6
     - partition
     - GDS, sign-off
     - +0.49
     - 0
     - +0.003
     - 0
     - 0
     - 250,390
     - partition second route
   * - P7
     - partition
     - GDS, sign-off PASS
     - +0.51
     - 0
     - +0.002
     - 0
     - 0
     - 250,792
     - partition second route
   * - T6
     - top
     - clock tree (stopped)
     - -11.40
     - -1,931
     - not read
     - not routed
     - not routed
     - not read
     - top first route
   * - T7
     - top
     - GDS, sign-off
     - +0.25
     - 0
     - +0.026
     - 0
     - 0
     - 160,110 (top's own cells)
     - top first route
   * - T8
     - top
     - GDS, sign-off
     - -0.58
     - -1.62
     - +0.074
     - 0
     - 0
     - 155,050 (top's own cells)
     - top first route
   * - T9
     - top
     - global route (stopped in detailed routing)
     - +0.63
     - 0
     - +0.11
     - 0
     - not routed
     - not read
     - top closure
   * - T10
     - top
     - global route (stopped in detailed routing)
     - +0.63
     - 0
     - +0.11
     - 0
     - not routed
     - not read
     - top closure
   * - R1
     - both
     - partition sign-off; top global route (stopped)
     - +0.51 / +1.08
     - 0
     - +0.002 / +0.10
     - 0
     - 0 / not routed
     - 250,792 / not read
     - top closure
   * - T12
     - top
     - GDS, sign-off in a folder of its own
     - +1.13
     - 0
     - +0.081
     - 0
     - 0
     - 172,180 (top's own cells)
     - top closure
   * - T13
     - top
     - global route, three forms
     - +0.98
     - 0
     - +0.10
     - 0
     - not routed
     - not read
     - top closure
   * - R3
     - both
     - GDS (stopped before sign-off)
     - +1.46 (flat)
     - 0
     - +0.071 (flat)
     - 0
     - 0 (router)
     - not read
     - top closure
   * - R4
     - both
     - GDS, sign-off: partition PASS, top FAIL (clock slew)
     - +0.51 / +1.23
     - 0
     - +0.002 / +0.080
     - 0
     - 0
     - 250,792 / 172,612 (top's own cells)
     - top closure
   * - T14
     - top
     - global route (stopped, GRT-0232)
     - not read
     - not read
     - not read
     - congestion
     - not routed
     - not read
     - top closure
   * - T15
     - top
     - GDS, sign-off: FAIL (electrical); own skew 0.789 ns
     - +1.12
     - 0
     - +0.098
     - allowed through the antenna repair
     - 0
     - 173,085 (top's own cells)
     - top closure
   * - T16
     - top
     - global route (stopped: spread 1.35 ns)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - top closure
   * - T17
     - top
     - R4's routed top with the read-leaf split: sign-off PASS
     - +1.23
     - 0
     - +0.072
     - 0
     - 0
     - 172,886 (top's own cells)
     - top closure
   * - R5
     - both
     - GDS, sign-off: partition PASS, top PASS; release bars PASS at both
     - +0.51 / +1.23
     - 0
     - +0.002 / +0.072
     - 0
     - 0
     - 250,792 / 172,886 (top's own cells)
     - top closure, release
   * - T18
     - top
     - global route (stopped: 9,320 congestion violations after 20 extra iterations)
     - not read
     - not read
     - not read
     - overflow
     - not routed
     - not read
     - release 1.1 closure
   * - T18b
     - top
     - global route (stopped: GRT-0183, then GRT-0232 after the antenna repair)
     - -1.88
     - not read
     - not read
     - 0 before the repair
     - not routed
     - not read
     - release 1.1 closure
   * - T18c
     - top
     - global route
     - +0.35
     - 0
     - +0.42
     - 0
     - not routed
     - not read
     - release 1.1 closure
   * - P9
     - partition
     - detailed routing (stopped, replaced by P10)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - release 1.1 closure
   * - P10
     - partition
     - GDS, sign-off: every check but ``sdc`` (port names), which passed on its own afterwards
     - +0.38
     - 0
     - +0.108
     - 0
     - 0
     - 255,003
     - release 1.1 closure
   * - T19
     - top
     - detailed routing (stopped: tree up to 7.42 ns at global route)
     - not read
     - not read
     - not read
     - 0
     - not routed
     - not read
     - release 1.1 closure
   * - T20
     - top
     - detailed routing (stopped: far spare flops 0.6 ns late)
     - not read
     - not read
     - not read
     - 0
     - not routed
     - not read
     - release 1.1 closure
   * - T21
     - top
     - GDS, sign-off FAIL (clocks, electrical, levels, record)
     - +0.64
     - 0
     - +0.021
     - 0
     - 0
     - 180,363 (top's own cells)
     - release 1.1 closure
   * - R6
     - both
     - GDS, sign-off: partition PASS, top FAIL (antenna, slack, electrical, record)
     - +0.38 / +1.02
     - 0
     - +0.108 / -0.036
     - 0
     - 0
     - 255,003 / 180,436 (top's own cells)
     - release 1.1 closure
   * - T22
     - top
     - GDS from R6's routed database through the final ECO, sign-off of every check but coverage and mutants: all pass
     - +1.01
     - 0
     - +0.077
     - 0
     - 0
     - 181,196 (top's own cells)
     - release 1.1 closure
   * - R7
     - both
     - GDS, sign-off: partition PASS, top PASS; ``--release`` PASS at both levels
     - +0.38 / +1.01
     - 0
     - +0.108 / +0.077
     - 0
     - 0
     - 255,003 / 181,196 (top's own cells)
     - release 1.1 closure
   * - T23
     - partition, then top
     - metal-only patch of R7's routed partition to GDS, sign-off: partition FAIL (routing, drc), top FAIL (frozen,
       drc, lvs, levels, record)
     - +0.37 / +1.01
     - 0
     - not read / +0.077
     - 0
     - 3
     - 255,003 / 181,196 (top's own cells)
     - release 1.2 function and patch
   * - T24
     - partition, then top
     - metal-only patch with held patches and the whole-layout check (two rounds) to GDS, sign-off: partition PASS; top
       every check but lvs, levels and record, which ran before the partition's report
     - +0.370 / +1.01
     - 0
     - +0.108 / +0.077
     - 0
     - 0
     - 255,003 / 181,196 (top's own cells)
     - release 1.2 function and patch
   * - R8
     - both
     - release 1.1's layouts rebuilt, metal-only patch of the partition, top streamed again; sign-off: partition PASS,
       top PASS; ``--release`` PASS at both levels; start check FAILED (top database bytes)
     - +0.370 / +1.009
     - 0
     - +0.108 / +0.077
     - 0
     - 0
     - 255,003 / 181,196 (top's own cells)
     - release 1.2 function and patch
   * - T25
     - partition, top
     - tree stage of R8's placements with other tree settings; tree power with the clock's activity alone
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - R8's
     - release 1.3 power recovery
   * - T26
     - partition
     - three gated banks (group queue, shaper window, peak finder records) and clusters of 20, to GDS; sign-off timing
       and power: clocks FAIL (port skew 0.503 ns), 15.68 mW on the window
     - +0.168
     - 0
     - +0.123
     - 0
     - 0
     - not read
     - release 1.3 power recovery
   * - T27
     - top
     - top gates and clusters of 20, against R8's partition views, to GDS; sign-off timing and power: clocks and
       electrical FAIL (clock slew 210 ps at tt)
     - +0.668
     - 0
     - +0.111
     - 0
     - not read
     - not read
     - release 1.3 power recovery
   * - T28
     - top
     - release 1.2's RTL with clusters of 20; stopped in the final ECO
     - not read
     - not read
     - not read
     - 0
     - not routed
     - not read
     - release 1.3 power recovery
   * - T29
     - both
     - first build of R9 (86a173e): partition sign-off FAIL (electrical, record); top stopped in global route
       (GRT-0232)
     - +0.312
     - 0
     - +0.081
     - 0
     - 0
     - 240,270
     - release 1.3 power recovery
   * - T30
     - both
     - second build of R9 (4a7e99d): partition PASS with its recorded rows; top with gates: clocks FAIL (clock slew
       165.41 ps at tt)
     - +0.324 / not read
     - 0
     - +0.099 / not read
     - 0
     - 0
     - 240,554 / not read
     - release 1.3 power recovery
   * - T31
     - both
     - third build of R9 (80ee567): partition PASS and ``--release`` PASS after a rerun into an emptied folder; top
       stopped in detailed routing
     - +0.324
     - 0
     - +0.099
     - 0
     - 0
     - 240,554
     - release 1.3 power recovery
   * - R9
     - both
     - release build of 1.3 (2990c6b, the partition's layout folders from T31, the top's finish run again at 84a880d):
       partition PASS, ``--release`` PASS; top FAIL on electrical alone (clock-net slew at ss), DRC and LVS passing
     - +0.324 / met
     - 0
     - +0.099 / met
     - 0
     - 0 / 0
     - 240,554 / 175,796 (top's own cells)
     - release 1.3 power recovery
   * - T32
     - top
     - the mended RTL of the top faults from synthesis: stopped after global placement (29 hit registers found, 30
       asked), then, run again from there, in global routing (30 gcells over, GRT-0116 after the stage's repair)
     - not read
     - not read
     - not read
     - 30
     - not routed
     - not read
     - top faults of release 1.3
   * - T33
     - top
     - T32's tree database, global-route reserve of met3 to met5 lowered: first route clean, three gcells over after the
       stage's repair (GRT-0116)
     - not read
     - not read
     - not read
     - 0, then 3
     - not routed
     - not read
     - top faults of release 1.3
   * - T34
     - top
     - as T33 with met1's reserve lowered too: six gcells over in the first route, stopped (GRT-0116)
     - not read
     - not read
     - not read
     - 6
     - not routed
     - not read
     - top faults of release 1.3
   * - T35
     - top
     - from synthesis with one scan snake on each side of the SRAM block and incremental overflow left to the detailed
       router: first route clean (demand 269,854), -1.28 ns setup at the end of global route on FIFO 2's write path;
       stopped in detailed routing
     - -1.28 (global route)
     - not read
     - not read
     - 0
     - not routed
     - not read
     - top faults of release 1.3
   * - T36
     - top
     - T32's tree database with incremental overflow left to the detailed router; stopped in global routing
     - not read
     - not read
     - not read
     - 0
     - not routed
     - not read
     - top faults of release 1.3
   * - T37
     - top
     - from synthesis with the write controls' own crossing counts and T35's split stitch: 2.04 million um of wire at
       placement (T32 1.68 million), 50 gcells over in the first route; stopped
     - not read
     - not read
     - not read
     - 50
     - not routed
     - not read
     - top faults of release 1.3
   * - T38
     - top
     - from synthesis with the write controls' own crossing counts and one snake: 2.24 million um of wire at placement,
       first global route not converging after four rounds of extra iterations; stopped
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - top faults of release 1.3
   * - T39
     - top
     - the final commit's top from synthesis: placement equal to T32's (1,675,584 um after detailed placement), first
       global route clean (demand 307,462); stopped in the global route stage
     - not read
     - not read
     - not read
     - 0
     - not routed
     - not read
     - top faults of release 1.3
   * - T40
     - top
     - the mended top from synthesis with the scan-output reset bound, to GDS; sign-off (timing and layout groups) FAIL
       on setup in FIFO 2's write control, one clock net's slew and the clock skew at ss; DRC and LVS not run
     - -2.677
     - -46.78
     - +0.101
     - 34
     - 0
     - 224,250 (sign-off's cell area)
     - top faults of release 1.3
   * - T41
     - top
     - T40 with the write controls' state registers and input cones west of the SRAM block moved to their checks;
       stopped after placement, reset paths at ideal clocks misread as the move's effect
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - top faults of release 1.3
   * - T42
     - top
     - T41's move with the walk stopped at port buffers: worst functional path +0.14 ns at placement; stopped
     - +0.14
     - not read
     - not read
     - not read
     - not routed
     - not read
     - top faults of release 1.3
   * - T43
     - top
     - every write-control state register and cone gate outside the east strip moved to its check: +1.39 ns at
       placement, first route 23 gcells over, incremental route not ending after 100 minutes; stopped, move taken back
     - +1.39
     - not read
     - not read
     - 23
     - not routed
     - not read
     - top faults of release 1.3
   * - T44
     - top
     - from synthesis with the write controls' decisions beside their checks and each clock gate's registers kept
       together: first route 20 minutes without overflow; the incremental route after leaf padding not ending after
       27 minutes (non-default rules dropped one net at a time); stopped
     - +0.297 (margin 0.3, first repair)
     - not read
     - not read
     - 0
     - not routed
     - not read
     - top faults of release 1.3
   * - T44b
     - top
     - T44's tree with the clock nets' non-default rules off before the first route: one tree branch 1.2 ns later,
       leaves padded to 6.667 ns, antenna repair stopped on GRT-0232
     - not read
     - not read
     - not read
     - 43
     - not routed
     - not read
     - top faults of release 1.3
   * - T44c
     - top
     - T44's tree, rules off after the first route: padding to 5.640 ns, worst setup at FIFO 0's marker bits;
       antenna repair left no global routes (EST-0005)
     - -0.804
     - -7.9
     - not read
     - 0
     - not routed
     - not read
     - top faults of release 1.3
   * - T44d
     - top
     - T44c with a global route again after the antenna repair: global route stage ended; detailed routing restarted in
       a later session and stopped before its end to give T47a the cores
     - -0.92
     - not read
     - -0.07
     - 0
     - see the record
     - not read
     - top faults of release 1.3
   * - T45
     - top
     - T44 with the cells moved only for FIFOs 2 and 3, 4 threads: first route not ended after 30 minutes; stopped
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - top faults of release 1.3
   * - T40e
     - top
     - the new final ECO on T40's routed database: skew round 23 delay cells, setup sizing 91 gates; the slew repair
       after them stopped on RSZ-0074; run again with the rounds reordered
     - see the record
     - not read
     - not read
     - routed
     - see the record
     - not read
     - top faults of release 1.3
   * - T46
     - top
     - from synthesis with the count extension from registers and the tree's output registers at their pins: global
       placement diverged in its last iterations (2.33 million um of wire, T44d 1.44 million); stopped in the tree step
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - top faults of release 1.3
   * - T47b
     - top
     - T46's floorplan, largest density-penalty step 1.01: 1,963 iterations, 1.70 million um after legalization;
       not taken on
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - top faults of release 1.3
   * - T47a
     - top
     - T46's floorplan, largest density-penalty step 1.03: 1.54 million um after legalization, no functional path under
       0.6 ns at placement; tree again with the clock gates among their registers; global route stage stopped on
       GRT-0232 and run again (see the record)
     - see the record
     - not read
     - not read
     - 18
     - see the record
     - not read
     - top faults of release 1.3
   * - R10
     - partition
     - the partition from an empty folder at the commit of the top's fault mends, to GDS: sign-off PASS, the same
       figures as R9; the top not built
     - +0.324
     - 0
     - +0.099
     - 0
     - 0
     - 240,554
     - top faults of release 1.3
   * - R11
     - partition
     - the partition from an empty folder at commit c6ada3f, to GDS: sign-off PASS, the same figures as R10
     - +0.324
     - 0
     - +0.099
     - 0
     - 0
     - 240,554
     - top faults of release 1.3
   * - T48
     - top
     - from an empty folder at commit c6ada3f to GDS, final report stage again at 8a9469b: sign-off FAIL on slack
       (reset-bound diodes and functional paths), slew at ss, crossings (``ring_hold``) and record; DRC and LVS pass
     - -0.382
     - -3.485
     - +0.099
     - 18
     - 0
     - 223,399 (sign-off's cell area)
     - top faults of release 1.3
   * - T49
     - top
     - T48's placement from the tree step with the tree buffers moved among their loads, to GDS: own clock report
       5.944 ns latency (met) and 0.786 ns skew at ss; sign-off FAIL on slack (92 endpoints), slew (diodes),
       crossings; see the record
     - -1.320
     - -73.55
     - see the record
     - 50
     - 0
     - not read
     - top faults of release 1.3
   * - T49b to T49e
     - top
     - the final report stage alone on copies of T49's routed database with the final ECO's changes: diodes dropped
       (crash in the antenna repair), diodes renamed (DRT-0297), round 2b and the ring clock repeaters (ran through,
       no signal pin over the slew limit, partition clock pins at 1.36 ns), and the partition pins on a ``clkbuf_16``
     - -1.30 (T49d, flow extraction)
     - not read
     - not read
     - 
     - 0 (T49d)
     - not read
     - top faults of release 1.3
   * - T50
     - top
     - the ring reset register and the reset bounds that name their endpoints, from an empty folder at commit ea8b50d:
       first global route 3,475 gcells over, the clock late on its detoured routes; detailed route stopped at 2,352
       violations after 13 passes, not converging
     - -0.23 (global route)
     - not read
     - +0.05 (global route)
     - 3,475
     - 2,352 (stopped)
     - not read
     - top faults of release 1.3
   * - R12
     - partition
     - GDS and views from an empty folder at commit f8ee0e9 (partition unchanged since c6ada3f); SIGNOFF PASS with
       29 checks and R11's figures
     - +0.324
     - 0
     - +0.099
     - 0
     - 0
     - 456,527
     - top faults of release 1.3
   * - T51, T51b
     - top
     - the present RTL from an empty folder at commit f8ee0e9, with and without the tree buffer move; placement and tree
       as T50, both stopped in their first global route (rules dropped in a loop, as T50)
     - not read
     - not read
     - not read
     - 870 (T51b, route without rules, 10 iterations)
     - not run
     - not read
     - top faults of release 1.3
   * - T52, T52b
     - top
     - write channel rows cut (commit cc617ba), from the floorplan, with and without the tree buffer move; T52 to the end
       of the global route stage, where repeaters legalized far from the channel left setup at -8.916 ns and after the
       antenna repair the top's flops reached 13.303 ns on global-route parasitics; T52b stopped at global route; the
       row cut was taken back
     - -8.916 (global route, before antennas)
     - -361
     - not read
     - 169 (T52), 176 (T52b)
     - not run
     - not read
     - top faults of release 1.3
   * - T51c, T52c
     - top
     - the global route stage again on T51's and T52's tree databases with the antenna repair on diodes only: T51c as
       T50 (sinks 6.860 to 7.653 ns at ss), T52c with the top's flops at up to 14.908 ns after the repair
     - -0.34 (T51c), -36.71 (T52c), global route
     - not read
     - +0.05 (T51c), -6.47 (T52c)
     - 3,475 (T51c), 169 (T52c)
     - not run
     - not read
     - top faults of release 1.3
   * - R13
     - partition
     - GDS and views from an empty folder at commit bc9b07c (partition unchanged since c6ada3f), 4 threads, 87 minutes;
       views check passed; sign-off not run
     - not read
     - not read
     - not read
     - not read
     - not run
     - 456,527
     - top faults of release 1.3
   * - T53, T53b
     - top
     - the present RTL from an empty folder at commit bc9b07c (placement repeats T51, 1.569 million um); tree built with
       no non-default rule (T53) or with one on the root nets only (T53b), each to the end of the global route stage;
       first route 1,481 (T53) and 3,079 (T53b) gcells over; clock sinks 6.511 to 7.374 ns at ss (T53); not detail
       routed
     - -0.28 (T53), -0.87 (T53b), global route
     - not read
     - +0.07 (both)
     - 1,481 (T53), 3,079 (T53b)
     - not run
     - not read
     - top faults of release 1.3
