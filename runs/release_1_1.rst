Release 1.1 closure
===================

Release 1.0 signed both levels off, but in its build (run R5) the routed top used more of three partition port groups
than the partition was signed off against, and hold budgets were not compared. These runs find the cause of each miss,
re-derive the budgets from the routed top (Partition floorplan, section Port budgets), and rebuild both levels with the
spare cells of release 1.1.

Hit words in R5
---------------

R5's worst hit word ran from ``u_part1/hit_data[4]`` to ``u_fifo1_write.write_data[6]``, with 1.319 ns of top slack at
ss. The partition's own part, from its clock pin to the pin, was 1.133 ns; the top's part was 8.72 ns, which is 9.659 ns
of the period once setup, skew and uncertainty are counted, against the budget of 8.0 ns. The path went east across the
SRAM block to the room check and back west:

.. list-table::
   :header-rows: 1

   * - Stretch
     - x (um)
     - Delay (ns)
   * - pin to the count comparison, three buffers
     - 1,028 to 2,006
     - 1.22
   * - comparison (nand2, xor2)
     - 2,006
     - 0.94
   * - wire to the room check, four buffers
     - 2,006 to 2,843
     - 1.56
   * - room check and ``loss_marker`` (or2 to nor2, fanout 11)
     - 2,843 to 2,933
     - 2.92
   * - wire back to the word registers, an inverter and four buffers
     - 2,933 to 1,144
     - 1.65
   * - last gates and the register
     - 1,144 to 1,174
     - 0.44

The room registers, the in-loss and accept registers, the pointers and the write address sat at x = 2,700 to 2,900 um,
beside the scanners that read the pointers, while 28 of the 32 word registers stayed beside the partition. The bank-1
macros played no part.

T18: the write control moved into the logic channel after global placement
---------------------------------------------------------------------------

T18 took R5's floorplan and placed every register of each write control but the visible pointer (67 per FIFO) and the
183 gates that feed them alone into a box of the logic channel beside its partition, after global placement. The
repair then buffered 942 nets with 1,663 buffers, against 598 and 831 in R5, because the write control's neighbors
stayed where the placer had put them for the old places. Global routing did not converge:

.. code-block:: text

   congestion-5.rpt    14,569 violations      (R5: 171)
   congestion-20.rpt    9,320 violations      (R5: converged after 14 extra iterations)

T18 was stopped at the 25th extra iteration.

T18b: the write control held in the logic channel through global placement
--------------------------------------------------------------------------

T18b held the same cells in the box while the placer placed everything else around them. The repair then stayed at R5's
level (868 buffers in 611 nets), but global routing overflowed along the write channel, where the root wire of
``clk_core_top`` runs with its non-default rule, and stopped with ``GRT-0183`` (heap underflow) on ``clk_ring_top``.
With the rule taken off the two root nets it converged, but the pointers that the scanners read now crossed the SRAM
block, and the repair ended at -1.876 ns on ``u_fifo2_scanner.loss_range``. The antenna repair's diodes then stopped
global routing with ``GRT-0232``. The room check cannot leave the pointers, and the pointers cannot leave the scanners.

T18c: the word registers moved to the room check
------------------------------------------------

T18c left the write control where the placer put it and moved ``write_data[6:0]`` of each FIFO, the bits that take the
room check's result, with the 12 gates that feed them alone, to the room check after global placement. Global routing
converged with no overflow, and the flow's own timing at global route was +0.35 ns setup and +0.42 ns hold. The worst
hit word then ended at ``u_fifo1_write.write_pointer[10]``, through the count comparison and the pointer increment, with
1.12 ns of slack. That still uses about 9.9 ns of the period, because the word must cross the SRAM block to the room
check within its cycle. No placement keeps both the room check with the pointers and the hit word short, so the top
registers the hit word beside the partition (Top floorplan, section Hit words).

P10: the partition on the new budgets
-------------------------------------

P10 built the partition with the budgets re-derived from R5, the hold delay gates ahead of output port buffers up to
the flow's hold margin, and 40 spare clusters. P9, the same without the spares, was stopped in detailed routing.
Its sign-off run passed every check but ``sdc``, whose port-budget entries named scan ports with ``?`` for the
brackets; sign-off takes ``*`` as its only wildcard, and ``--only sdc`` passed with the names written out.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - P10
   * - setup slack (ns)
     - +0.505
     - +0.383
   * - hold slack (ns)
     - +0.002
     - +0.108
   * - hold buffers at the clock tree step
     - 550
     - 692
   * - cell area (um2)
     - 250,792
     - 255,003
   * - power (mW)
     - 27.05
     - 27.49
   * - clock slew at tt (ps)
     - 99.95
     - 94.29

T19: the hit word registered beside the partition
-------------------------------------------------

T19 ran the top from synthesis with the RTL change that T18c called for: each partition's ``hit_valid`` and
``hit_data`` are registered beside the partition pins (``hit_valid_pin``, ``hit_data_pin``), 128 registers in all, and
the write control takes the registered word one edge later. The bench was brought to the new timing, kept every figure
(11 cycles, 1.0 word per cycle, 1,084 and 815 cycles to the header), and fails on the RTL without the register. T19 also
kept T18c's word registers at the room check, P10's views and the top's spare clusters.

Global routing converged (congestion-5 had 1,368 violations, congestion-10 51), but the clock tree came out late. At the
clock tree step the sinks spread from 4.29 to 4.79 ns; at global route the top's flops reached 6.74 ns and the SRAM pins
of bank 1 in rows 2 and 3 6.49 ns, so the leaf padding lifted every leaf to 6.19 and then 6.71 ns, and global route ended
at 6.23 to 7.42 ns, well past the 6.0 ns insertion limit. The tree builder had made 193 leaves against R5's 154, about
20 of them for the spare flops spread over the free rows, and the upper levels of the tree in the write channel were
0.2 to 0.3 ns slower each. T18c, with the same spares on R5's RTL, had shown the same drift (leaves padded to 5.65 ns
against R5's 5.29, and 5.35 to 6.88 ns at the end of global route). T19 was stopped in detailed routing.

T20: the spare flops hung on the tree after it is built
-------------------------------------------------------

T20 dropped T18c's move of the word registers, which the register stage made unnecessary, and took the top's spare flops
off ``clk_core`` before the clock tree step, like the SRAM clock pins, to hang each on its nearest leaf afterwards. The
tree then came out with 183 leaves, the sinks at the clock tree step spread from 4.29 to 4.69 ns, and global route found
no setup violation after repair and no hold violation left. But 13 spare flops stood 258 to 709 um from their nearest
leaf buffer, in clusters far from every register, and each got a clock buffer of its own at global route
(``clock_far_*``). Those leaves arrived at 6.16 to 6.33 ns, 0.6 ns after the padded leaves at 5.72 ns, so the
sinks spread 1.0 ns at the end of global route. T20 was stopped in detailed routing.

The spare clusters of the top therefore keep to places within about 100 to 200 um of a register: the grid of cluster
sites is kept only where a 100 um bin around the site holds a register of the top. On T20's placement that gave 34 sites
at a pitch of 187 um, 16 in the logic channel and 18 in the east strip.

T21: the top of the release flow
--------------------------------

T21 ran the top from global placement with the spare clusters kept near registers. The clock tree came out at 4.29 to
4.75 ns at the clock tree step and 5.25 to 5.99 ns at the end of global route, with two far registers
(``u_fifo2_write.write_addr[6]`` and ``[8]``, 627 and 470 um from their leaf) given a buffer of their own. Detailed
routing ended with no violation, and the flow's final report gave +0.86 ns setup and no hold violation. The whole
sign-off run on it failed four checks:

.. code-block:: text

   FAIL  clocks       fail slew/func/tt_025C_1v80: 260.79 ps (at most 150), u_core_reset_ring.stage1$_SDFF_PN1_/CLK; 24 of 2133 pins over
   FAIL  electrical   fail slew/func/ss_100C_1v60: 17 pins over; worst _10640_/B 1.354 ns (at most 1), ANTENNA_592/DIODE 1.354 ns (at most 1)
   FAIL  levels       (the partition's own run, P10, had not passed sdc)
   FAIL  record       cell area, setup slack, timed endpoints and wire length outside 2% of R5's rows

The clk_ring leaf buffer beside the ring reset synchronizer at the west edge also drove ``u_core_reset_ring.stage1`` in
the logic channel, 740 um away. Global route now gives every clk_ring register more than 250 um from its leaf buffer a
clock buffer of its own, as it already did on the clk_core tree. The 17 slow pins lay behind antenna diodes that the
repair added after the last ``repair_design``; ``SLEW_MARGIN`` went from 30 to 50, the margin at which such a top had
passed before. The own checks on T21 passed but one: the four-state reset run could not compile the RTL, because
Icarus does not take the assignment of the whole ``hit_data_pin`` array, which is now written per partition. Its views
passed the views check, and the budget table over both levels passed with a smallest margin of +0.128 ns
(``sample_bcr`` hold). The record rows of the top in ``runs/signoff.csv`` were taken from T21, and those of the
partition from P10, for the release build.

R6: ``make signoff`` on a clean clone of 96595df
------------------------------------------------

R6 ran ``make signoff`` once on a clean clone of commit 96595df from an empty build folder, 14 of its 15 steps passing
(every own check among them) and the top's sign-off failing. The partition's database
came out byte for byte as P10's. Its sign-off passed every check, and the top's failed four:

.. code-block:: text

   SIGNOFF PASS tpg_partition: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   FAIL  antenna      fail nets: 1 nets break an antenna rule: net9338 on met1 at u_tree.level1_north_strip[8]$_DFF_P_/SCD (ratio 1293.02, at most 400.00)
   FAIL  slack        fail hold/func/ff_n40C_1v95: -0.03564 ns (at least 0), u_fifo3_scanner.entries[2][2]$_DFFE_PP_/Q to u_fifo3_scanner.entries[2][19]$_DFFE_PP_/SCD; 8 of 5304 endpoints miss, by 0.168 ns in all
   FAIL  electrical   fail slew/func/ss_100C_1v60: 8 pins over; worst place7986/A 4.703 ns (at most 1), ANTENNA_1684/DIODE 4.703 ns (at most 1)
   FAIL  record       fail setup_slack_ns: 1.0202, recorded as 0.64194 (within 0.249)
   SIGNOFF FAIL tpg_top (not signed off): 26 passed; failed: antenna, slack, electrical, record

The slow pins lie on four nets of 0.7 mm along the write channel, each driven by a strong buffer (``buf_12`` or
``buf_16``) into one buffer with an antenna diode beside it. The flow's own final report saw them too (``max slew
violation count 8``, 3.51 ns worst), so they were routed long or on high-resistance layers in the crowded channel
after the last repair; raising ``SLEW_MARGIN`` to 50 did not reach them. The hold misses are scan shift paths between
neighbors in ``u_fifo3_scanner``'s prefetch queue, 0.036 ns short at ff after the read-leaf split of the final stage.
The antenna net is a scan input on met1. The record failed only on setup slack: R6's top is not T21's, because the
RTL text changed after T21 and ABC mapped the logic differently, and its worst setup path moved by 0.38 ns.

.. list-table:: R6 against the targets
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup at ss (sign-off)
     - +0.383 ns
     - +1.020 ns
   * - hold at ff (sign-off)
     - +0.108 ns
     - -0.036 ns
   * - clock slew at tt
     - 94.29 ps
     - 144.44 ps, at ``u_ring_reset.stage1`` (``clk_ring``)
   * - clock report, insertion and skew at ss
     - 2.795 and 0.224 ns
     - 5.470 and 0.439 ns
   * - clock report at ff
     - 1.074 and 0.081 ns
     - 2.196 and 0.205 ns
   * - power at tt
     - 27.49 mW
     - 207.3 mW
   * - cell area
     - 255,003 um2
     - 180,436 um2 (the top's own cells)
   * - hold buffers
     - 2.80%
     - 0.72% (2.49% in all)
   * - partition budgets over both levels (views of R6)
     - every margin positive, smallest +0.152 ns
     -
   * - flat timing over both levels (own script)
     -
     - setup +1.141 ns at ss, hold +0.006 ns at ff
   * - scan shift and four-state reset (own scripts)
     - 5 of 5 chains, 20 of 20 items
     - 25 of 25 chains, 16 of 16 items

The ring node's shadow registers, at 141.58 ps in R5, are no longer the worst clock pins, but the ring reset
synchronizer's leaf at the west edge reads 144.44 ps, within the 150 ps limit and short of the 135 ps that a 10% margin
asks. ``signoff run --release`` gave SIGNOFF PASS at the partition on R6's build and was not run at the top. Release 1.1
is therefore not made. Left for the next build: a slew repair on the routed database ahead of the
final antenna repair, hold repair after the read-leaf split, an antenna check of the nets that the final stage routes
again, a clock buffer for the ring reset synchronizer's leaf, and the record taken from the build that is released.

T22: the final ECO on R6's routed database
------------------------------------------

T22 took R6's top up to ``6_1_fill.odb`` unchanged and ran only the final report stage, whose hook is now the final ECO
(``flow/top/final_eco.tcl``; top floorplan chapter, section Clock tree). Its first round split the read leaves as R6
did and gave a ``clkbuf_4`` to the six ``clk_ring`` registers 193 to 217 um from their leaf buffers: the ring reset
synchronizer (210 and 217 um), the ring node's acknowledge synchronizer and request register, and
``u_core_reset_ring.q``. It routed 61 nets again. Extracted with the kit's maximum and minimum rules, the database then
showed the same misses as R6's sign-off:

.. code-block:: text

   Final ECO, before round 2:
   worst slack max 0.81
   worst slack min -0.04
   place7986/A                             1.00    4.70   -3.70 (VIOLATED)
   place7074/A                             1.00    2.83   -1.83 (VIOLATED)
   wire9710/A                              1.00    2.59   -1.59 (VIOLATED)
   place7189/A                             1.00    2.16   -1.16 (VIOLATED)

The four slow nets are not long between their pins but in their wires: ``net8886`` runs from a ``buf_12`` at x = 1,471
um in the write channel to a bank-0 data pin 50 um away and to a buffer at x = 2,151 um that feeds bank 1, 680 um in
all, but its detailed route is 4,949 um (2,649 um of met1, 2,105 of met2). Global route had given it 430 um of met1
and 220 um of met3 along the channel; the detailed router found no room there beside the bank-0 pin stacks and took the
net west into the logic channel, north to the core's top edge, east into the east strip and back south round the whole
north SRAM bank. The other three (``net10138``, ``net9710``, ``net10613``: 3.7, 3.3 and 3.2 mm of wire for 580 to 765
um between their pins) do the same. The check of every signal net in R6's database for a wire longer than twice its
pins' half perimeter plus 200 um found these four and one more, ``net10178`` (1,722 um for 734), whose slew passes.

``repair_design`` does not see a detour, since it judges a net by its Steiner estimate: with a margin of 50% it
resized 222 cells and added 55 buffers elsewhere and left the four nets as they were (first try); with 20% it touched
nothing. Routed again alone from a new global route (second try), ``net8886`` came out 5,006 um long on the same way
round. The stage therefore puts a ``buf_4`` every 800 um along a slow net's routed path, so that each piece is routed
between two points of the path: 5, 4, 3 and 3 repeaters. In the third try ``insert_buffer`` had appended a number to the
names that it was given, the stage found only the far repeater of each net, and the driver's net was then routed
directly for two of the four. ``repair_timing -hold`` added 34 hold buffers (worst -0.036 ns before, at
``u_fifo3_scanner.entries[2][19]/SCD``, +0.102 ns after), and the antenna rounds left no net over its ratio after the
third (19, then 3, then 0). The fourth try extracted the database in the ECO's own session: sign-off's routing check
then found 502 met3 minimum-area misses, because ``extract_parasitics`` drops the router's patches from the wires
that it reads. The stage now extracts a copy of the database in a session of its own.

The fifth try is the stage as committed. It routed 61 nets again in its first round and 113 in its second (34 hold
buffers, 15 repeaters), and its antenna rounds found 19, 3 and 0 nets over their ratio. Its own extraction then read
setup +0.81 ns at ss and hold +0.10 ns at ff in the flow's constraints, and no pin over its slew limit. The stage took
731 s. No signal net is now longer than twice its pins' half perimeter plus 200 um but ``net10178``.

Sign-off of T22's top (every check but coverage and mutants, which read only the RTL, with R6's partition report for
levels and power; ``--record`` wrote the top's rows of ``runs/signoff.csv``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PARTIAL tpg_top (not signed off): 27 passed; not applicable: lock, frozen, rebuilt, record; not run: coverage, mutants, faults

.. list-table:: T22 against R6, top sign-off
   :header-rows: 1

   * - Figure
     - R6
     - T22
   * - setup at ss
     - +1.020 ns
     - +1.009 ns (``l0_valid`` to ``u_requests.l0_ready``)
   * - hold at ff
     - -0.036 ns (8 scan paths)
     - +0.077 ns (``l0_bcid[0]`` to ``u_requests.age_bcid[0]``)
   * - signal slew at ss
     - 8 pins over, worst 4.703 ns
     - none over, worst 0.741 ns (an SRAM address pin, limit 1 ns)
   * - antenna
     - 1 net over (ratio 1293)
     - none
   * - clock slew at tt
     - 144.44 ps, ``u_ring_reset.stage1``
     - 136.85 ps, ``spare_28_flop``
   * - clock insertion and skew at ss (sign-off)
     - 5.468 and 0.603 ns
     - 5.479 and 0.458 ns
   * - power at tt
     - 207.3 mW
     - 207.4 mW
   * - cell area (the top's own cells)
     - 180,436 um2
     - 181,196 um2

The ring reset synchronizer is no longer the worst clock pin. The worst is now the leaf ``clknet_leaf_51_clk_core_top``
at x = 2,915 um in the east strip, whose ``clkbuf_16`` drives 717 um of wire: two far-register buffers 190 um east and
two spare flops about 107 um north and south, besides FIFO 3's write-address registers. All of its registers read 135.9
to 136.9 ps at tt, 0.9 to 1.9 ps over the 135 ps that a 10% margin asks; the next leaf reads 129.5 ps.

A second run of the committed stage on the same database (after a change that only moved the ring buffer loop into
``buffer_far_ring_registers``) gave the same repairs and figures in the flow's report, but two route guides fewer in its
second round and 2 nets instead of 3 in its second antenna round: the stage's incremental routing does not repeat to
the last wire.

R7: ``make signoff`` on a clean clone of d933b8a
------------------------------------------------

R7 ran ``make signoff`` once on a clean clone of commit d933b8a from an empty build folder: 2 h 14 min, all 15 steps
passing. The partition's netlist and DEF came out byte for byte as R6's. The top's flow reached the final stage with a
``6_1_fill.odb`` of R6's size and made the same repairs as T22 (61 and 113 nets routed again, 15 repeaters, antenna
rounds 19, 3, 0), and its sign-off figures equal T22's:

.. code-block:: text

   SIGNOFF PASS tpg_partition: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS tpg_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   figures: ... setup_slack_ns=1.0093 hold_slack_ns=0.077468 power_mw=207.35 cell_area_um2=1.812e+05 ...
   signoff: 15 passed, 0 failed

``signoff run --release`` on R7's build: see the release record. The own checks on R7's build:

.. code-block:: text

   CLOCK REPORT PASS top func ss: clk_core insertion delay 5.474 ns (limit 6.0), skew 0.413 ns (limit 0.7)
   CLOCK REPORT PASS top func ff: clk_core insertion delay 2.198 ns (limit 6.0), skew 0.204 ns (limit 0.7)
   CLOCK REPORT PASS partition func ss: clk_core partition latency L_p 2.795 ns (limit 6.0), skew 0.224 ns (limit 0.7)
   FLAT TIMING PASS top func ss: setup WNS +1.137 ns TNS +0.000 ns (limit 0), hold WNS +0.443 ns TNS +0.000 ns (limit 0), 68 named paths, worst +0.619 ns (limit 0)
   FLAT TIMING PASS top func ff: hold WNS +0.053 ns TNS +0.000 ns (limit 0), 30 named paths, worst +0.174 ns (limit 0)
   HOLD SHARE PASS: total 2.53% against 8.0%

``make views RUN_NAME=R7`` passed every session; the budget table passed with every margin positive, the smallest
+0.138 ns (hold of the hit words, +0.152 ns in R6), and the views check listed 4 of the top models' 8 clock tree paths
at ss and 3 at tt and ff under the reason "tool: write_timing_model drops a macro sink's own clock tree path".
