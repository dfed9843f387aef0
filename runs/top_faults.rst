Top faults of release 1.3
=========================

Release 1.3's top had four faults at its ports and two in its constraints. The RTL and the constraints of the top were
mended together. The partition's RTL, constraints and layout did not change: built again from an empty folder (R10) it
gives the same figures as R9's and signs off again. Eight trials of the mended top (T32 to T39) stopped in placement or
global routing. T40 laid it out to GDS and fails the top's sign-off on setup in FIFO 2's write control, on one clock
net's slew and on the clock skew at ss; three more trials (T41 to T43) that held the write controls beside their checks
did not route. A later session changed the top flow for those three causes; its run from synthesis (T44 to T44d) got
through global routing and was not finished or signed off in that session.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - The orbit length ``L`` was one edge late, never set by a wrap, and 4096 after a reset
     - ``request_queue.sv`` registered the last orbit's end on the registered ``sample_bcr`` and reset it to 4095
     - ``L`` is taken from the sample at the input register in the same cycle, by ``sample_bcr`` or by a wrap from
       4095 to 0, and is 0 after a reset until the first orbit ends after the E3 sample
   * - A request that waited more than about 2,048 crossings read as not ready, its group was retired, and past 4,096
       crossings the scanner matched a crossing 4,096 counts newer; a FIFO holding more than 2,048 crossings read an old
       group as newer
     - readiness, retirement, the scanners' search and the order check compared 12-bit counts
     - a 24-bit crossing count at the top, the high bits stamped into each marker by the FIFO write control (in place of
       the crossing number, which no reader uses), and every compare on 24 bits
   * - After ``max_latency`` was raised, a request at or beyond the present age of the last served one was served
     - the last served count was forgotten once retirement passed it
     - it is forgotten once its present age reaches 2,048 crossings
   * - ``ring_busy`` fell for two ring cycles when a ring reset ended inside a core reset
     - the synchronizer of ``rst_core_n`` into ``clk_ring`` was reset by the ring reset
     - that synchronizer has no reset
   * - The ring reset reached the enable of every shift clock gate at any time within a ``clk_ring`` cycle
     - ``ring_busy``, with the asynchronous ``~ring_rst_n``, gated ``ring_shift``
     - the enable takes only ``clk_ring`` registers, among them ``ring_hold``, which samples the ring reset
       synchronizer's first stage; edge R0 now takes a ``ring_shift`` presented there
   * - The reset assertion past the synchronizers was untimed
     - OpenSTA leaves the flops' clear arcs out unless ``sta_preset_clear_arcs_enabled`` is set, and the only bound
       ended at the synchronizers
     - the top's constraints set the variable and bound each reset from its pin through its synchronizer to every
       register, clock-gate enable and partition reset pin of its domain at 6.0 ns plus the capture latency

The bench runs ``request_ages`` and ``long_waits`` were written for the first five and fail on release 1.3's RTL
(``make bench-release-1-3-fails``, which builds the bench on the RTL taken back by
``tests/cases/release_1_3_top_faults.patch``):

.. code-block:: text

   case 1a: l0_bcid 120 at the edge of sample_bcr, L 150: header 83c00008, expected 83c01000
   case 1b: l0_bcid 69 21 crossings after the wrap: header 82281000, expected 82280008
   case 1c: l0_bcid 4095 at E3 + 1: header fff80000, expected fff80008
   case 3: request at the present age 174 of the served one plus 5: header 81480000, expected 81480004
   case 4.2: ring_busy seen 0111111011 at the ring edges, the reset rules give 0111111100
   case 5: chain not moved by exactly one position at R0
   case 2a: request 5 at age 737: hit word 0 is 0012e130, expected 0c12c030
   case 2a2: request 5 at age 637: header 82a00f00, expected 82a04000
   case 2b: request more than 2,048 counts past FIFO 0's next group: header c4003000, expected c4004000

All 16 runs pass on the mended RTL (``scripts/run_bench.sh``). The existing ``resets`` run shifts the ring through a
ring reset, so the bench's ring model now lets R0 take that shift; its stimulus is unchanged. On the synthesized top
the new reset bound covers 421 endpoints from ``rst_core_n`` (416 registers, the shadow gate's enable and the four
partitions' ``rst_core_n`` pins) and 20 from ``rst_ring_n``, where it found none before; the partitions' registers are
reached through the setup arcs of their timing views, which carry the worst of every register and gate enable inside.
``make crossing-exceptions`` now fails where the clear arcs are off or a reset path escapes the bound
(``crossing-exceptions-fails``).

Trials
------

The mended RTL synthesizes to 15,527 cells at the top against release 1.3's 12,387 (run on the same flow): 264 more
flops, most of them the wider counts in the request list and the scanners, and about 2,900 more gates for the 24-bit
compares.

T32 stopped after global placement: the hit-register check of ``flow/top/write_control.tcl`` found 29 registers beside
each partition where it asked for 30, because the write control no longer reads ``hit_data[30:29]``. The check now asks
for 29. Run again from there, global routing left 30 gcells one track over (19 on met5), in the write channel between
FIFO 1 and FIFO 2 at the west pins of the bank 1 macros, and the incremental route after the stage's repair stopped on
GRT-0116.

T33 lowered the global-route reserve of met3 and met4 to 15% and of met5 to 10% (``flow/top/pre_global_route.tcl``):
the first route was clean, but the incremental route after the repair left three gcells one track over, where the
write channel meets the channel between the SRAM columns, and stopped again. A session that repeated the stage on T33's
tree database showed what the gcells carried: scan hops between the east strip and the logic channel (for example
``u_fifo0_scanner.head[19]`` to ``u_fifo1_write.write_data[28]``) and bank 1 write data. The scan stitch ordered the
flops along one snake over the whole die, so every band with flops on both sides of the SRAM block crossed it.

T34 lowered met1's reserve to 15% as well, and the first route then left six gcells over, so met1 went back to 20%.
Incremental global routes now pass ``-allow_congestion`` like the first one (``flow/top/route_overflow.tcl``), which
leaves such an overflow to the detailed router.

T35 stitched each side of the SRAM block on its own (split at x = 1,990 um). The first global route was clean, with
269,854 routing units of demand against T33's 307,462. At the end of global route the worst setup slack was -1.28 ns,
on ``hit_data_pin[2]`` to the room check to ``u_fifo2_write.write_bank[0]``: the path crossed the SRAM block four
times, between the hit registers beside the partition, the room check in the east strip with the pointers, the loss
flags in the logic channel, and the write enable registers in the east strip. T35 was stopped in detailed routing.

T36 ran T32's tree database with the overflow left to the detailed router and the single snake, and was stopped in
global routing to free the machine for T37.

T37 gave each write control its own copy of the 24-bit count, from the counter's first-sample strobe, so that no count
bus crosses the block, together with T35's split stitch. Its placement came out with 2.04 million um of wire against
T32's 1.68 million, 375,571 um of it on scan hops against 239,289 um. Why the split snake came out longer was not found.
Its first global route left 50 gcells over, and T37 was stopped there. The single snake came back.

T38 kept the write controls' own counts with the single snake. Its placement came out with 2.24 million um of wire, and
its first global route went through four rounds of 30 extra iterations, taking the non-default rules off the clock
trunk nets, without reaching a clean route. It was stopped, and the write controls take the top's count again, as in
T32 to T36, which placed with the least wire.

T39 ran the final commit's top from synthesis (the top's count bus, one snake, the lower reserve and the overflow left
to the detailed router). Its placement repeated T32's exactly (1,675,584 um of wire after detailed placement), and the
first global route was clean (demand 307,462). It was still in the global route stage's repairs when this record was
written, and was stopped there.

T40 ran the same top again from synthesis in a later session, with one constraint mended. T39's tree stage had met
its worst setup at ``scan_out[4]``, -5.98 ns: the stitch ends chain 4 on the ring reset synchronizer's last register,
so the new reset bound of 6.0 ns also covered that scan output, whose output delay of 5.6 ns left 0.03 ns. A scan output
has no register or gate enable behind it, so a reset path into one now gets one cycle of its chain's clock less the
output delay, and only where a stitched chain makes such a path (an exception that matches no path fails sign-off, and
the synthesized netlist has no chains). T40's placement repeated T39's (1,675,584 um). Its first global route left 34
gcells over (18 on met3, 10 on met4), which the detailed router took. At the end of the global route stage the worst
setup slack was -1.641 ns, again at ``u_fifo2_write.write_bank[0]``, with FIFO 2's ``room`` and ``write_pointer`` behind
it: the placer had left FIFO 2's ``in_loss``, ``accepting`` and ``write_bank[0]`` registers in the logic channel with the
gates that combine them, while ``room`` and ``write_pointer`` sat in the east strip, so the hit word went east to the
check, west to those gates, east to the pointer bit and west again, each time about 2.5 ns of buffered wire round the
SRAM rows. In FIFO 0 and FIFO 1 every state register of the write control lay in the east strip. The next worst was the
marker's high count bits into ``u_fifo0_write.write_data[27]``, from the crossing counter in the east strip through the
compare with the hit register in the logic channel to the data registers along the south SRAM pins (-0.80 ns on
placement parasitics over the global route's tree).

T41 to T43 moved, after global placement, the write controls' state registers and the gates of their input cones to
the middle of each FIFO's ``room`` registers. T41 moved what lay west of the SRAM block, and was stopped after placement,
where the clk_core group's worst paths read -2.8 ns: those were reset assertion paths, which at placement have ideal
clocks and so no capture latency on top of the 6.0 ns bound, and were taken for the move's effect by mistake. T42, the
same move with the walk stopped at port buffers, moved the same cells; its worst functional path at placement was
+0.14 ns on ``u_fifo1_write.write_pointer[10]``, through a gate left in the write channel 1,000 um from its check. T43
moved every such register and gate outside the east strip (0, 0, 3 and 3 registers; 19, 21, 23 and 59 gates): the worst
functional path at placement was +1.39 ns (FIFO 1's pointer, one crossing; T40 +1.85 ns), and the first repair of the
global route stage left -0.285 ns at ``u_fifo0_write.write_data[27]``. But the first global route took 741 s and left
23 gcells over, and the incremental route after the far registers' clock buffers had not ended after 100 minutes, with
the router taking the non-default rules off the clock trunk nets to reduce congestion. T43 was stopped and the move was
taken back, so that the flow is T40's.

T40 went on to GDS from the global route database. Detailed routing ended clean, with three rounds of antenna repair.
The final ECO's first try stopped the finish stage: its new setup repair on the routed database ended with RSZ-0074
(no tree from the global routes for a net of the FIFO 2 write path) and was taken back, and the stage ran again with
the slew and hold rounds only. Extracted before the ECO's second round, the worst setup slack was -2.67 ns and the worst
hold slack 0.00 ns; after it, -2.67 and +0.10 ns. The ECO's new sizing of clock drivers found one clock net over its
limit, ``clknet_1_1__leaf_u_ring_node.shift_clk`` at 1.907 ns, already driven by the largest clock buffer, and left it.

T40: what was measured
----------------------

``signoff run signoff/tpg_top.toml --only timing,layout`` on T40's final database, with the constraints of the final
commit (whose scan-output bound gives the same bound on the same path as the form T40 was built with), and the own
checks on the same layout. DRC and LVS were not run: the finish stage's final report was still saving its images when
this record was written, 45 minutes in, and the merged GDS did not exist. The function checks ran at the same RTL in R10.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off, timing and layout groups
     - FAIL: 12 checks passed (placement, antenna, grid, parasitics, corners, routing, constrained, exceptions, sdc,
       macros, power, ir); slack, electrical and clocks failed
   * - Setup at ss
     - -2.677 ns, ``hit_data_pin[2][5]`` to ``u_fifo2_write.write_bank[0]``; 45 of 5,845 endpoints miss, 46.78 ns in all
   * - Hold at ff
     - +0.101 ns
   * - Slew
     - ``u_ring_node.shift_register[0]/CLK`` 1.912 ns at ss (limit 1), 1.318 ns at tt (clock slew limit 150 ps; 38 of
       2,397 clock pins over)
   * - Exceptions
     - 16, 1,848 excepted endpoints; every one matches a path
   * - Power on the window, tt (estimate)
     - 175.4 mW
   * - Crossing check (``make crossing-exceptions``, ``crossing-exceptions-fails``)
     - PASS: ``rst_core_n`` under its bound at 424 endpoints (419 registers, 4 partition pins, the shadow gate's enable),
       worst +2.870 ns; ``rst_ring_n`` at 15 (9 registers, ``ring_busy`` and ``scan_out[4]``, 4 partition pins), worst
       +2.711 ns; the check fails on its bad inputs
   * - Clock report (own script)
     - FAIL at ss: ``clk_core`` insertion 6.051 ns (limit 6.0) at ``spare_6_flop``, skew 1.105 ns (limit 0.7), from
       ``u_fifo2_scanner.bank1_word[9]`` at 4.946 ns; PASS at ff (2.424 and 0.420 ns)
   * - Hold share, scan shift, four-state reset (own scripts)
     - PASS: top 0.39%, 3.16% in all; 25 chains (26 items); 16 of 16
   * - Flat timing over both levels (own script, flow extraction)
     - FAIL at ss in func: setup -2.162 ns, -30.189 ns in all; shift at ss +1.082 ns; hold +0.086 ns at ff in both modes

The three failures have causes that the trials found: the FIFO 2 write control placed across the SRAM block (above);
the spare flop given a far clock buffer of its own behind a leaf that the padding had raised, 0.6 ns after the other
leaves, with the scanner's earliest leaf 0.46 ns before the mean; and the top's ring shift-clock leaf, one
``clkbuf_16`` whose routed net gives 1.9 ns of slew at ss.

T44: the write controls beside their checks
-------------------------------------------

The next session changed the top flow for the three causes above and ran the top again from synthesis (T44, 8
threads), with trials beside it. The partition, the RTL and the constraints did not change.

* After global placement the write controls' state registers and the gates of their input cones that lie outside the
  east strip move to the middle of their ``room`` registers, as in T43 (19, 21, 23 and 59 gates; 0, 0, 3 and 3
  registers), and every register of a top clock gate more than 100 um from the median of the gate's registers moves
  there: the ring node's shift registers 0, 1 and 10, 1,029, 172 and 260 um away.
* A far register's clock buffer hangs on the net ahead of its leaf's delay cells, so that the padding treats its net as
  a leaf of its own; the ring far-buffer rule covers the ring node's gated shift clock too.
* The final ECO gains a skew round, which pads every early ``clk_core`` leaf and gate up to 0.4 ns before the latest
  partition flop on the flow's own extraction, and a setup round that only sizes gates and swaps their pins. The final
  report's session ends before the flow's images.

T44 placed and built its tree as T43 did. Its first global route took 20 minutes, dropping the non-default rule on two
clock nets of the register tree, and ended without overflow; the stage's repair then left 0.297 ns at
``u_fifo0_write.write_data[27]`` (margin 0.3 ns), but the incremental route after the first round of leaf padding had
not ended after 27 minutes, in the global router's loop that drops a clock net's non-default rule and starts its
overflow iterations again. It was stopped.

T44b ran T44's tree database with the rules taken off all 14 clock nets before the first route: 6 minutes and 43 gcells
over, but one branch of the register tree (the south-east leaves and the read leaves of FIFO 0 and 1 bank 1) came out
1.2 ns later at global route than with the rules, the padding raised 161 of 169 leaves to 6.667 ns, and the antenna
repair's own route stopped on GRT-0232 (congestion too high). T44c kept the rules for the first route (20 minutes, no
overflow) and took them off after it: the incremental routes took seconds, the leaves were padded to 5.640 ns, and the
worst setup after the stage's repair was -0.804 ns at ``u_fifo0_write.write_data[27]`` (25 endpoints), the marker's high
count bits from the crossing counter; FIFO 2's write control no longer led. Its antenna repair then ended without global
routes (EST-0005). T44d is T44c with a global route of the whole design after an antenna repair that leaves none: the
stage ended without overflow, with -0.92 ns of setup, -0.07 ns of hold and three pins over the slew limit on
global-route parasitics, and a clock spread of 1.078 ns at ss over all ``clk_core`` sinks (global-route estimate). T45,
beside T44 at 4 threads, moved the cells only for the write controls that had a state register outside the east strip
(FIFOs 2 and 3); its first route had not ended after 30 minutes and it was stopped.

T40e applied the new final ECO to T40's routed database (``make do-finish`` on a copy, 3 threads). The skew round
found the latest partition flop at 6.137 ns on the flow's extraction with derates, padded 23 leaves with one delay cell
each, and routed them again; the setup round sized 91 gates without stopping. With the setup round ahead of the slew
and hold round, the slew repair then stopped on RSZ-0074, and an earlier try with a buffering setup repair stopped the
same way: on this database the repairs that build trees from the global routes worked only in the round right after
the clock leaves, as in T40 itself. The ECO's rounds were put in that order (slew and hold second, then skew, then
setup by sizing with hold again, that last hold repair allowed to stop with a warning), and T40e was started again in
that order (4 threads): the slew and hold round left no net over its slew limit, the skew round padded 23 leaves, and
the setup and hold round sized 89 gates and repaired hold without stopping. Its detailed route of that round had not
ended when the session stopped, so the order has not been run to the end, and no figure of the ECO's result was read.
T44d was in detailed routing at the same time.

T46 and T47: the count extension and the tree's output registers
-----------------------------------------------------------------

The next session restarted T44d's detailed route from its global route database and read its placed and routed
paths. With placement parasitics its placed database (3_place) and its global route database gave:

* -0.90 ns at ``u_fifo0_write.write_data[27]`` from ``sample_bcr_q``: the counter's combinational count, its 12-bit
  zero test and the incrementer of the high bits, then the die-wide wire to FIFO 0's write control, its compare and the
  decrement, with the gates split between the logic channel and the east strip (the path crossed the SRAM block twice);
  -0.29 ns at ``count_high`` itself.
* -0.64 ns at ``u_tree.tp_word[19]`` from ``u_tree.level1_south_valid[2]``: the placer had left 40 ``tp_word``
  registers spread from x = 1,187 to 3,180 um, and the second merge level's shared gates with them, so that the path
  from the first level (x = 1,050 um) crossed the SRAM block three times.

Three changes followed (commit 503b2ab): the wrap test and the incremented high bits come from registers beside the
counter; each write control extends a marker's count from the previous cycle's count and high bits less one, held in
registers of its own (a marker leaves its partition several cycles after the top's counter took its crossing's first
sample, so both counts give the same high bits; the bench's 16 runs and the top's function checks pass, mutants with
the same four survivors); and after global placement each ``tp_word`` and ``tp_valid`` register moves 30 um inside the
east edge at its pin's height, and the gates of their input cones to the middle of the first level's registers.

T46 ran that commit from synthesis (7 threads). Its global placement diverged in its last 11 iterations, after the
second timing-driven round had removed 6,230 buffers: the wire went from 1.44 to 2.33 million um (T44d ended at 1.44
million), the resize step found 4,554 slew misses (T44d 1,643), and the cell moves after placement were not the cause
(the scan hops added 0.11 of the 0.9 million um). It was stopped in the tree step. The tool names a smaller largest
step on the density penalty as the remedy for divergence. T47a (1.03) and T47b (1.01) ran global placement from T46's
floorplan side by side at 4 threads: 738 iterations and 1.35 million um, and 1,963 iterations and 1.41 million um;
after legalization 1.54 and 1.70 million um (T44d 1.66). The flow takes 1.03 (commit 94af82a). On T47a's placement no
path other than the reset bounds had under 0.6 ns of slack (placement parasitics, ideal clocks).

T47a's first tree put the ring node's shadow registers at 6.03 ns at ss, 0.76 ns after the latest other top flop: the
placer had left their clock gate in the logic channel, 1,786 um west of them, and the gated clock ran that far to the
gate's clock buffer among them. Each ``clk_core`` gate more than 100 um from the middle of its registers now moves
there before it is hung on the tree (commit 8dfa2ca); the tree step run again on T47a's placement ended with every
sink between 4.373 and 4.972 ns (spread 0.599 ns after the group padding; T44d 0.507). The global route stage then
routed first with 18 gcells one track over (met1 to met5, all at the east strip's mouth at mid-height, where the
scanners' entries, FIFO 0's new count registers and the SRAM write addresses meet), left one endpoint under the 0.3 ns
setup margin after its repair, and stopped on GRT-0232 in the parasitic update after the far registers' clock buffers:
``global_route`` sets the router's congestion setting at every call, and the update reroutes with that of the last
``-start_incremental``, which had none. The flow now allows the congestion on ``-start_incremental`` too (commit
e515215), and T47a's global route stage was run again (8 threads): the same first route (18 gcells over, 936 s), the
stage's first repair left one endpoint under the 0.3 ns margin and repaired hold at 70 endpoints, two rounds of leaf
padding raised 172 and then 97 of the 175 leaves to 6.235 and 6.353 ns at ss on global-route parasitics (the latest top
flops lay at 6.235 ns, against 4.892 to 5.089 ns at the partitions' latest flops), and the last setup repair took the
worst slack from -0.918 ns (``u_requests.kind_count[22]``, 156 endpoints) to +0.219 ns, with ``scan_out[10]`` the only
endpoint under the margin, and hold at 46 endpoints. The antenna repair then inserted 936 diodes, spent 47 minutes in
its incremental route (``repairAntennas``, ``updateDirtyRoutes``, maze routing) and stopped on GRT-0232 in its next
round, so the stage routed the whole design again; at its end the worst setup was -0.52 ns and hold +0.05 ns on
global-route parasitics, all ``clk_core`` sinks lay between 5.920 and 6.683 ns at ss (spread 0.763 ns), and 22 pins
were over the 1.0 ns slew limit by up to 0.25 ns, most of them the leaf buffers on one upper clock net that carries
antenna diodes. Its detailed route was then started again at 14 threads: 21,546 violations after the first pass
(T44d 10,279), 5,348 after the fourth, 444 after the tenth, 65 minutes in; it had not ended when the session had to
end, so no routed figure of T47a was read. The latency after the padding lies above the own clock report's 6.0 ns on global-route
parasitics; T40's routed arrivals came out 0.5 to 1.0 ns below their global-route estimate at the top's flops, which
the final ECO's skew round reads.

The ring reset register
-----------------------

A ring reset that falls just before a ``clk_ring`` edge E carrying ``ring_update`` must act on the whole ring alike: at
E, and no node takes the update, or at E + 1, and every node takes it and loads its unchanged shift register once. The
top fed its ring reset synchronizer's output straight to the request register of each ring node, the top's and the
four partitions', and that output asserts through the synchronizer's clear as soon as the pin falls. In the layout its
net reaches the five nodes millimetres apart, so for a fall between the earliest and the latest arrival before E some
nodes held their request low at E and the others raised it, since the gated ``ring_update`` was still high there. The
nodes then ended with the settings of two different images, and the readback, which shows the shift registers, could
not tell.

The top now samples the synchronizer's output in one ``clk_ring`` register, ``ring_run``, which is the ring reset of
every node and gates ``ring_shift`` and ``ring_update``, and takes ``ring_update`` in one register,
``ring_update_taken``, which every node reads at the next edge. The decision of each edge is therefore made in one
place and reaches every node through timed paths. ``ring_hold``, which sampled the synchronizer's first stage and
failed the sign-off's rule that a first stage feeds one register only, is gone. The edges move as the interface
chapter's Ring reset section now states: R0 still takes a shift and no update, R1 to R3 take neither, R4 is the first
free edge, and ``ring_busy`` falls after R3 at the earliest. The partition's RTL does not change; its ``rst_ring_n``
and ``ring_update`` pins are now driven by the two registers.

The reset bounds now name their endpoints, the inputs with a setup check of each reset's clock domain and the
clock-gate enables, so that no antenna diode on a reset net is an endpoint. A first form listed every register data pin
of both domains and OpenSTA applied neither bound, because the list held the synchronizers' own clear pins, which the
path passes before its ``-through`` pins; without them the ``rst_core_n`` bound covers the same 427 register, gate and
partition ends on T48's netlist as before, and no diode. The crossing check also requires that the ring reset reaches
no partition's ``rst_ring_n`` through the synchronizer (``make crossing-exceptions-fails`` shows it failing on a netlist
with ``u_part0/rst_ring_n`` connected to the synchronizer; on T48's netlist it failed for all four partitions).

``ring_reset_skew`` is an event-driven run of ``tpg_top`` with each partition reduced to its ring node, whose inputs
arrive after a delay of its own (four delay sets, eleven fall times from 2 ns after E to 8 ns before it). On the RTL
before the mend (``make bench-ring-reset-fails``) 30 of its 44 points end with nodes on different images:

.. code-block:: text

   arrivals 0.5 3.5 0.5 3.5 ns, rst_ring_n 2.0 ns before E: top node S1, u_part0 S1, u_part1 S2, u_part2 S1,
   u_part3 S2: nodes end with different settings

On the mended RTL all 44 end with every node on S1, or, for the fall after E, on S2. The bench's ring model follows
the new edges; its other runs keep their stimulus, except ``l0_edges``, whose random neighbor draw moved when power-on
ended one ring cycle later: partition 1's neighbor enables are now cleared up to strip 30, and its header wait is
unchanged (815 cycles, 371 groups). All 17 runs pass.

T50: the top with the ring reset register
-----------------------------------------

T50 is the top at commit ea8b50d (the ring reset register and the reset bounds that name their endpoints) from an empty
folder, ``make top-finish`` at 11 threads, on the partition of R11, whose RTL and constraints did not change. A first
start at commit 97ac222 was stopped in placement, because its reset bounds listed the synchronizers' clear pins and
OpenSTA then applied neither.

Placement ended at 1.57 million um (T48: 1.54 million) and the tree step as T48's (sinks 4.373 to 4.972 ns after the
group padding), with 13 tree buffers moved among their loads by 206 to 565 um. The first global route did not come near
T48's: after 118 of the router's iterations and three clock nets taken off their non-default rule (34 minutes), it ended
with 3,475 gcells over (T48: 18), 2.71 million um against 2.49 million, most of it on met1, met2 and met4, spread over
the SRAM block and the east strip (x = 2,000 to 2,800 um, y = 400 to 1,400 um). The cells in that region hold the same
area as in T48's placement, bin by bin, so the overflow does not come from where the cells lie; the run has 534 clock
nets against T48's 484, and the cause was not found. On the stage's detoured routes the clock came out late: before
padding the sinks spread from 4.475 to 7.256 ns, and after it they lay at 6.860 to 7.899 ns at ss with the derate
(T48: 5.917 to 6.881 ns), with 1.2 ns of slew on one upper net whose ``clkbuf_16`` drove eight tree buffers spread
over 800 um round the SRAM block. Setup was -0.23 ns and hold +0.05 ns on global-route parasitics; the antenna repair
placed 414 diodes in four rounds.

The detailed route began with 30,861 violations (T48: 24,472) and fell to 2,352 after 13 passes, by about 3% a pass
at 5 to 9 minutes each, against T48's halving per pass (560 after its eighth). It did not converge in the session and
was stopped; T50 has no routed database, no sign-off and no own checks.

Final ECO trials on T49's database
----------------------------------

The final ECO was changed for T49's misses and tried on copies of T49's routed database (the final report stage alone,
4 threads, 80 minutes each):

* Dropping the antenna diodes of the nets that round 2's repair made (T49b): the antenna round crashed in
  ``RepairAntennas::setDiodeLoc``, since the repair names new diodes from the first free ``ANTENNA_`` name on and stops
  on the next name in use. Renaming diodes to close the gaps (T49c) made the detailed router lose one (DRT-0297). Both were
  given up.
* Round 2b instead (T49d): once round 2 has routed, every net still over its slew limit gets repeaters along its route. T49's
  scan net with 35 diodes was 2,113 um along its wire and got two; the ring clock's root net (3,598 um) got four
  ``clkbuf_16`` repeaters. After the final ECO no signal or ring clock pin was over the slew limit, and setup on the
  flow's extraction was -1.30 ns (T49: -1.32 ns).
* The partitions' clock pins, delayed by one ``clkbuf_1`` each toward the late top, had 1.11 to 1.36 ns of slew, and
  the own clock report read the partition flops at 6.375 to 6.921 ns (latency 6.921 ns, skew 1.528 ns, both failing).
  A ``clkbuf_16`` now drives each pin, with no delay cell that would overshoot; on the same database with placement
  parasitics it gave 0.141 ns of slew at ``u_part0/clk_core``. T49e runs the whole final ECO with that change.

R11, T48 and T49: both levels again from an empty folder
--------------------------------------------------------

The machine of the session that ran T47a was replaced, and its build folder with it: T47a's databases were lost before
its detailed route ended, and no routed figure of it exists. The next session built both levels again from an empty
folder at commit c6ada3f, which adds one change to the flow of T47a: the antenna repair of the global route stage
takes the congestion allowance of the stage's other incremental routes.

R11 is the partition (``make partition-finish partition-views``, 4 threads, 2,302 s to GDS), with its sign-off and
own checks: SIGNOFF PASS (29 checks), and every figure equal to R10's (setup +0.324 ns, hold +0.099 ns, clock slew
120.86 ps at tt, port skew 0.263 ns, 18.03 mW on the traffic window; scan 5 of 5 chains, four-state reset 20 of 20,
clock report 3.005 / 0.439 ns at ss and 1.157 / 0.167 ns at ff, hold share 3.80%).

T48 is the top (``make top-finish``, 14 threads to the detailed route, 8 threads for the final report stage). Its
placement and tree repeat T47a's exactly (1.54 million um after legalization; sinks 4.373 to 4.972 ns after the
group padding), and its first global route too (18 gcells one track over, 662 s), at the crossing of the SRAM block's
channels (x = 2,015 to 2,050 um, y = 985 to 1,035 um) and at the east strip's mouth. With the allowance the antenna
repair ended: 1,226 diodes in five rounds (936, 196, 66, 17, 11) and no net over its ratio, and the whole hook took
533 s against more than an hour in T47a. At the stage's end setup was -0.60 ns and hold +0.06 ns on global-route
parasitics, and the ``clk_core`` sinks lay between 5.917 and 6.881 ns at ss (spread 0.964 ns). The detailed route began
with 24,472 violations and ended clean after 38 passes (50 minutes, 2.07 million um).

The final ECO found the routed tree at 5.626 to 6.637 ns at ss (spread 1.011 ns; the top's flops 5.774 to 6.637 ns),
padded no leaf (its rule pads up to 0.4 ns before the latest partition flop, 6.115 ns), and took setup on the kit's
maximum rules from -0.85 to -0.38 ns by sizing. Five upper clock nets of the register tree were over 0.8 ns of slew,
worst ``clknet_4_3__leaf_clk_core_top`` at 1.30 ns, whose ``clkbuf_16`` stood at the crossing of the SRAM block's
channels (2,041, 973 um), about 800 um west of its 18 leaf buffers in the east strip, with 20 antenna diodes on the net;
its leaves were the tree's latest at global route (6.81 ns), and the padding had raised every other leaf towards them.
The first final report stopped on PSM-0069: the final ECO's setup sizing had taken a ``probe_p_8`` and a
``probec_p_8`` as buffers, since the final report's session does not load the flow's cells to avoid, and the power
grid does not reach their met5 pins. The final ECO now sets that list itself (commit 8a9469b), and the final report
stage was run again on the same routed database: setup -0.38 ns and hold +0.10 ns after the ECO, every supply shape
connected.

T48's sign-off (``signoff run signoff/tpg_top.toml -j 8``) failed four checks and passed 27, DRC (0 violations),
LVS, antennas, the grid, equivalence, placement, routing, the clock checks (slew 127.72 ps at tt, port skew 0.206 ns
at ss), the bench, coverage and mutants among them:

* slack: setup -0.382 ns at ss, ``rst_ring_n`` to ``ANTENNA_437/DIODE``, 44 endpoints in all missing by 3.485 ns in
  func mode; the diodes on the reset nets are endpoints of the reset bound, which names none, and get the bare
  6.0 ns. The functional misses are -0.171 ns at ``u_fifo3_scanner.loss_range``, -0.150 ns at
  ``u_requests.scan_index[3][3]`` and -0.132 ns at ``u_fifo2_scanner.read_pointer[1]``. Hold +0.099 ns at ff.
  The worst functional path runs from ``u_requests.ready_limit[1]`` in the east strip west across the SRAM block to an
  inverter in the logic channel (``_13912_`` at x = 1,247 um, beside its other load), and back east to FIFO 3's
  scanner (x = 2,827 um): 6.8 ns of buffered wire of its 11.2 ns, read off the sign-off's setup report. The inverter
  is shared by a load on each side, so the placer left it on one; a copy on each side is the mend to try.
* electrical: 75 pins over the 1.0 ns slew limit at ss, worst 1.332 ns at ``clkbuf_leaf_78_clk_core_top/A``, the
  leaves and diodes of ``clknet_4_3__leaf_clk_core_top``.
* crossings: ``u_ring_reset.stage1`` feeds ``ring_hold`` beside ``u_ring_reset.rst_n``, and a synchronizer's first
  stage may feed one register only.
* record: cells, area, wire length, exceptions, excepted endpoints and setup slack differ from release 1.3's record.

The own checks on T48: clock report FAIL (``clk_core`` latency 6.320 ns and skew 0.873 ns at ss, limits 6.0 and 0.7);
flat timing FAIL at ss on one endpoint, the same kind of diode (-0.148 ns, func and shift), hold +0.061 ns at ff, every
named path met; crossing exceptions PASS (``rst_core_n`` +1.389 ns at 455 endpoints, ``rst_ring_n`` +1.689 ns at 20);
hold share PASS (top 0.74%, all levels 3.23%); scan shift PASS (25 chains, 26 items); four-state reset PASS (16 of 16).
Power on the traffic window 174.9 mW at tt (estimate).

Leaving the antenna diodes out of the two reset bounds was tried on T48 and not kept. With ``set_false_path -from``
the reset ports ``-to`` the diode pins, the sign-off's timing checks (``--only
lock,design,constrained,exceptions,sdc,slack``) passed constrained, exceptions and sdc, and slack failed on the
functional paths alone, -0.171 ns at ss from ``u_requests.ready_limit[1]`` to ``u_fifo3_scanner.loss_range``, 43
endpoints missing by 3.103 ns in all in func mode, shift mode met; but OpenSTA warned for each diode that its pin is no
valid endpoint (STA-1551), and the own flat timing and crossing checks failed on the warnings. With ``-through`` the
diode pins, flat timing passed (setup +0.167 ns at ss, hold +0.061 ns at ff), but the crossing check counted 429
endpoints under the ``rst_core_n`` bound against 455: the exception took 26 registers on the same nets with it. The
constraints are as T48 saw them; a bound that names its endpoints is open.

T49 runs T48's placement again from the tree step, with each tree buffer ahead of the leaves moved to the middle of its
loads where it stood more than 200 um from it (commit a8efb62, 6 threads): six buffers moved, by 308 to 1,500 um, and
the tree step ended with the sinks at 4.533 to 5.068 ns (spread 0.536 ns). Its first global route took 217 s and left 50
gcells one track over (40 of them on met3), in the same two places. At global route, before the padding, the top's
flops lay at 5.291 to 5.998 ns (T48: 5.139 to 6.235 ns); after it, the leaves reached 6.331 ns. At the stage's end the
sinks lay between 5.586 and 6.430 ns (spread 0.844 ns), hold was +0.05 ns and setup -1.58 ns on global-route
parasitics, at a diode on the ring reset net (placement parasitics: -1.51 ns there, and -0.31 ns at FIFO 0's scanner
as the worst functional path); the antenna repair placed 1,292 diodes and left no net over its ratio. The detailed
route ended clean, and the final ECO found no clock net over 0.8 ns of slew, and the routed tree at 5.320 to 6.240 ns
(spread 0.920 ns) on the flow's extraction; its setup sizing took the worst from -1.91 to -1.32 ns.

T49's own clock report: ``clk_core`` latency 5.944 ns (limit 6.0, met) and skew 0.786 ns at ss (limit 0.7), 2.344 and
0.346 ns at ff. Flat timing: setup -1.105 ns at ss (the diode), -0.697 ns on the worst functional path
(``u_requests.ready_limit[2]`` to ``u_fifo0_scanner.finding``), TNS -36.654 ns in func mode; hold +0.034 ns at ff.
Crossing exceptions and hold share (3.20% in all) pass. Its sign-off (``-j 12``, with ``build/top`` pointed at T49's
folder): slack fails with -1.320 ns at the diode and -1.143 ns at ``u_fifo0_scanner.read_pointer[6]``, 92 endpoints
missing by 73.55 ns in all (T48: 44 and 3.485 ns); electrical with 37 pins over the slew limit, antenna diodes at
1.266 ns at worst, and no clock pin among the worst; crossings and record as T48; the other 27 checks pass, DRC and
LVS among them. The clock came out better and the request
queue's paths to the scanners worse: the moved buffers did not change the logic's placement, so the cause lies in the
routed paths, which were not read further. T48 stays the reference layout.

R10: what was built
-------------------

R10 is the partition built from an empty folder at the commit of the mends (``make partition-finish partition-views``),
with its sign-off and own checks, and the top's function checks. The top's layout did not reach routing, so the
top's sign-off, its own checks on the layout (scan shift, four-state reset, clock report, hold share, flat timing,
crossing exceptions on the layout) and the hand-off views were not run.

.. list-table::
   :header-rows: 1

   * - Check
     - R9
     - R10
   * - ``tpg_partition`` sign-off
     - SIGNOFF PASS (28 checks)
     - SIGNOFF PASS (29 checks), record within 2% of R9's rows
   * - Partition setup / hold
     - +0.324 / +0.099 ns
     - +0.324 / +0.099 ns
   * - Partition clock slew at tt, port skew
     - 120.86 ps, 0.263 ns
     - 120.86 ps, 0.263 ns
   * - Partition power on the traffic window
     - 18.03 mW
     - 18.03 mW
   * - Partition own checks (scan, reset, clock report ss, hold share)
     - 5/5, 20/20, 3.005 / 0.439 ns, 3.80%
     - 5/5, 20/20, 3.005 / 0.439 ns, 3.80%
   * - Top: bench, coverage, mutants (``--only lock,design,bench,coverage,mutants``)
     - 14 runs, 263 of 264 branches, mutants 26 of 30
     - 16 runs pass (12 in the sign-off's bench), coverage passes, mutants 26 of 30 with survivors 7, 8, 10 and 14
   * - Top cells after synthesis
     - 12,387
     - 15,527
   * - Top layout, sign-off
     - FAIL on one clock net's slew at ss
     - not built

The reset bound was measured on the synthesized top with ideal clocks only: at ss the worst endpoint is
``u_part0/rst_core_n`` at +1.618 ns (0.641 ns arrival against 2.258 ns, the partition view's setup arc being 3.372 ns),
the worst register +3.130 ns and the shadow gate's enable +3.705 ns; at ff +4.378, +4.804 and +4.997 ns. Routed
figures need the top's layout.

Not run or open
---------------

* The top's layout and sign-off: the present RTL has no routed layout. T50 stopped in detailed routing (see T50
  above); the cause of its first global route's overflow was not found. T48, the last routed top, has the RTL before
  the ring reset register and fails slack, electrical, crossings and record (see R11, T48 and T49 below); its
  hand-off views were not written. The reset bounds that name their endpoints, the ring reset register and the final
  ECO's changes were therefore not seen on a routed layout, apart from the final ECO trials on T49's database.
* The formal comparison of the top with release 1.2 was not run: the top's ports now differ by design. The ring reset
  register was not put through a design review; its single register samples the asynchronous assertion of the
  synchronizer's output, so its metastability is resolved within one ``clk_ring`` cycle (50 ns), which was not
  analysed.
* The architecture changes (24-bit counts, the ring hold register that the ring reset register has replaced, orbit
  length) were reviewed by reading, with short
  simulations of the whole top against a model of the Requests section (272,757 checks, 0 errors; an earlier version of the
  same test gave 116,761 errors on release 1.3's RTL) and of ring and core resets (0 errors). Those test benches were
  scratch files and are not in the project. No fault was found in the mends. Open from that review: the core reset
  synchronizer into ``clk_ring`` still sets a reset value that has no effect; the partitions still count and queue a
  12-bit crossing number that the top no longer reads (about 250 flops each); and the scanners' skip loop now compares
  24 bits, whose timing was not looked at apart from sign-off's.
* Why the split scan snake placed with more wire, and why the write controls' own counts placed with more wire, was not
  found.
