Top closure
===========

Runs T9 and T10 took the misses of T8 (see the top's first route record) to their causes and judged the fixes at global
route; run R1 is the one ``make signoff`` on a clean clone that builds both levels with them. The logs of T9 and T10 were
lost when their machine was replaced before they were committed: their figures below are those read off the runs at the
time, and their tool lines are not kept.

Where T8's skew came from
-------------------------

The clock report by region (see the clock report record) put T8's ``clk_core`` arrivals at ss from 3.98 to 5.22 ns at the
top's flops. The earliest and the latest leaf groups had causes in the tree's structure, not in the estimate:

* the ring node's gated registers sat at 4.18 ns, behind a clock gate that the tree builder balanced only coarsely
  against free branches;
* registers on nets that mix clock gates and flops hung on a ``clkbuf_4`` net with 847 um of wire on met1 and met2, and
  came at 5.48 ns;
* the tree builder's group drivers overshot the padding by up to 0.3 ns.

To see how far each estimate tracks the routed clock, T8's routed arrivals were compared with a fresh global route on its
clock-tree database and with placement parasitics: global route tracked the routed arrival at every sink with a standard
deviation of 0.068 ns (offset -0.42 ns), placement with 0.12 ns (offset -0.48 ns). The clock nets' routed resistance was
0.22 to 0.48 ohm/um and their capacitance 0.13 to 0.25 fF/um on met3 and met4; branches mostly on met1 and met2 had 1.0
to 1.4 ohm/um.

Where T8's setup miss came from
-------------------------------

The path from ``u_part1/hit_data[3]`` to ``u_fifo1_write.write_bank[0]`` missed by 0.584 ns. Split into its parts, the
launch and capture clocks differed by less than the skew limit; the wire across the channel zigzagged in x from 1,134 to
3,156 to 1,278 um, and a ``buf_12`` drove a 1.7 mm net with 91 antenna diodes at a slew of 2.2 ns. At global route the
same path had +0.35 ns. The cause is physical, the wire and the diodes added after timing repair, not the logic depth, so
no RTL change was made for it.

T9 and T10: balance on global-route parasitics
----------------------------------------------

T9 and T10 ran the flow now in ``flow/top`` (T10 at commit 55889fd, T9 with the partition's earlier views):

* clock wires estimated with 0.30 ohm/um and 0.17 fF/um (``set_wire_rc -clock``), the routed figures of T8's met3 and met4;
* ``clk_ring`` with a fixed trunk, hub, spines and root, and a tree of its own;
* registers on mixed nets moved to their nearest leaf; each SRAM's read-capture registers on a ``clkbuf_16`` leaf with
  that SRAM's clock pin;
* after global route: split wires over 800 um, rounds of group balance on global-route parasitics, repair with a slew
  margin of 50%, timing repair, and antenna repair last, so that no later repair loads a diode net.

The partition views of T10 were written from a copy of the partition SDC with a driving cell on the data inputs only and
a transition on the clock ports: the views' clock-tree path at ss became 2.084 to 2.339 ns (2.450 to 2.705 ns before),
which matches the flat clock report's 2.086 to 2.341 ns.

.. list-table:: Figures at global route, ss, all ``clk_core`` sinks
   :header-rows: 1

   * - Figure
     - T8 (routed)
     - T9 (global route)
     - T10 (global route)
   * - ``clk_core`` spread
     - 1.235 ns
     - 0.407 ns
     - 0.42 ns
   * - Setup WNS
     - -0.584 ns
     - +0.63 ns
     - +0.63 ns
   * - Hold WNS
     - +0.074 ns
     - +0.11 ns
     - +0.11 ns
   * - Slew and capacitance violators
     - 815 pins
     - not kept
     - 0
   * - Antenna nets before the last repair
     - 1
     - not kept
     - 2

Both were in detailed routing when their machine stopped; neither reached GDS.

R1: ``make signoff`` on a clean clone of 8eb3e8d
------------------------------------------------

R1 ran ``make signoff`` on a clean clone of commit 8eb3e8d, which holds the T10 flow, the RTL fixed after the bench runs
``flush_edge`` and ``low_latency`` failed, and eight threads for the top. The partition rebuilt in 36 minutes, and a
sign-off run of it (``signoff run`` with its own output folder) passed every check but the record, with every figure
equal to P7's (setup +0.50545 ns, hold +0.001997 ns, 27.053 mW): the record lacked the bench's new figure
``bench_l0_header_wait_cycles`` (1,084 cycles), which commit c9b75dc then wrote with ``signoff run --only bench
--record``.

The top's global route showed the spread back:

::

  Clock:   top_flops                                  4.522   5.293   4.908
  Clock:   all sinks                                  4.255   5.295 spread 1.040
  ...
  Clock: at the end of global route, clk_core arrival at ss_100C_1v60 (ns)
  Clock:   top_flops                                  4.505   5.262   4.884
  Clock:   all sinks                                  4.505   5.264 spread 0.758

The clock tree step had balanced the top's flops to 4.222 to 4.650 ns on placement parasitics; at global route they lay
between 4.505 and 5.262 ns. The group balance at global route pads only the partitions and the SRAM pins, so the
register tree's own spread, from the leaves' routed wires, stayed. With global route tracking the routed arrivals to
0.07 ns, the routed skew would have missed 0.7 ns, and R1 was stopped in detailed routing.

T12: leaves padded at global route
----------------------------------

T12 took R1's clock-tree database and ran global route with two rounds of leaf padding ahead of the group balance
(commit 3497601): every leaf and gate more than 0.15 ns before the latest leaf gets delay cells ahead of its buffer, by
the same steps as at the clock tree, and the cells are routed before the next round.

::

  Clock: leaves before round 1, 151 leaves by mean register arrival at ss_100C_1v60 (ns)
  Clock:   from 4.5 ns     4
  Clock:   from 4.6 ns     2
  Clock:   from 4.7 ns    29
  Clock:   from 4.8 ns    61
  Clock:   from 4.9 ns    35
  Clock:   from 5.0 ns    12
  Clock:   from 5.1 ns     4
  Clock:   from 5.2 ns     4
  Clock:   clknet_leaf_169_clk_core_top                 4.523 at (3053, 759)
  Clock:   clock_read_u_fifo2_bank1_u_macro             5.285 at (2345, 1461)
  Clock: 143 of 151 leaves padded up to 5.285 ns, 146 delay cells in all
  Clock: 54 of 151 leaves padded up to 5.409 ns, 54 delay cells in all
  Clock: leaves after padding, 151 leaves by mean register arrival at ss_100C_1v60 (ns)
  Clock:   from 5.2 ns    39
  Clock:   from 5.3 ns    73
  Clock:   from 5.4 ns    36
  Clock:   from 5.5 ns     3
  ...
  Clock: at the end of global route, clk_core arrival at ss_100C_1v60 (ns)
  Clock:   top_flops                                  5.206   5.485   5.345
  Clock:   all sinks                                  5.165   5.582 spread 0.418
  [INFO ANT-0002] Found 0 net violations.
  worst slack max 1.15
  worst slack min 0.10

The latest leaves at first were the read-capture leaves with their SRAM pins, and the earliest the east edge's leaves
near x = 3,050 um, close to the root. The second round overshot a little, since the smallest step is a ``clkbuf_1`` of
about 0.27 ns: the leaves' means spread over 0.258 ns after round 1 and 0.249 ns after round 2. The partitions' own
0.255 ns inside them is the floor of the spread. The insertion delay at global route rose to 5.58 ns, under the 6.0 ns
limit.

T12 routed: names, partition offset and one far register
--------------------------------------------------------

T12 routed clean in 20 minutes with eight threads. The flow's final report gave setup +1.23 ns and hold +0.06 ns. The
project's clock report on its final netlists (both levels, each level's flow extraction) read:

::

  clk_core   SRAM clock pins                16    4.579    4.784    4.954    0.375
  clk_core   top flops                    1953    4.579    4.847    5.054    0.475
  clk_core   u_part0 flops                4488    5.003    5.116    5.258    0.255
  clk_core   u_part3 flops                4488    5.069    5.183    5.325    0.255
  clk_core   all sinks                   19921                      5.325    0.746
  FAIL  clk_core skew at ss 0.746 ns (limit 0.7)

and the same report failed 3,286 items on the SPEF: each read leaf's net and its ``clkbuf_16`` had one name
(``clock_read_u_fifo0_bank0_u_macro``), so OpenSTA read the net's nodes as pins of the cell. A sign-off run of T12 in a
folder of its own stopped on the same name in Yosys (``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir``,
``gatesim``), and otherwise passed ``placement``, ``antenna``, ``drc``, ``corners``, ``routing``, ``sdc``, ``exceptions``
and ``mutants``; ``slack`` and ``electrical`` failed only on their stale pending rows, and ``clocks`` on one pin:

::

  fail slew/func/tt_025C_1v80: 192.5 ps (at most 150), u_fifo3_write.write_data[0]$_DFF_P_/CLK; 1 of 1971 pins over

Three causes, three fixes:

* Names: the read leaves' nets now end in ``_clock`` (commit 1c1e2b8).
* Skew: the routed arrivals came out 0.50 ns below the global-route estimate at the top's flops and 0.54 ns at the SRAM
  pins, but only 0.20 ns at the partitions' pins, whose branch is a few long wires on met3 to met5 with one load. The
  partitions, balanced to the top's target at global route, therefore ended 0.26 ns late. The balance now aims them
  0.30 ns before the target (commit 1c1e2b8).
* Clock slew: ``u_fifo3_write.write_data[0]`` sat 498 um from its leaf buffer, beside the SRAM data pins above FIFO 3's
  bank 0; two more registers sat 282 and 318 um away. Each was already on its nearest leaf. Every register more than
  250 um from its leaf buffer now gets a ``clkbuf_4`` beside it (commit b5f45f4).

T13: the far-register buffer at global route
--------------------------------------------

T13 took T12's placement and reran the clock tree step and global route with the names and the offset, three times with
different forms of the far-register buffer:

.. list-table::
   :header-rows: 1

   * - Form
     - Far registers at global route
     - Spread of all sinks at global route
     - Kept
   * - a ``clkbuf_4`` beside the register, its leaf counted in the leaf target
     - 5.53 to 5.71 ns; the other leaves were padded up to them
     - 0.845 ns, and the three parent leaves, now counted as mixed nets, were not padded at all
     - no
   * - a ``clkbuf_4`` halfway, the parent leaf counted as a leaf
     - 5.28 to 5.87 ns: the halfway point of the farthest lay in the SRAM, and the buffer was legalized back beside the
       leaf buffer
     - not read
     - no
   * - a ``clkbuf_4`` beside the register, the parent leaf counted as a leaf, the far leaves left out of the target
     - 5.53 to 5.71 ns, against 5.26 to 5.51 ns for the other leaves
     - 0.704 ns, of which the partitions lie 0.30 ns early by design
     - yes (commit b5f45f4)

R3: the offset alone, routed
----------------------------

R3 ran ``make signoff`` on a clean clone of commit 7c5ec44 (names and offset, no far-register buffer) and was stopped
after its top layout, since R4 carried the clock-slew fix; its top was read with the project's reports only:

::

  clk_core   top flops                    1953    4.678    4.845    5.040    0.362
  clk_core   partition flops             17952    4.724    4.844    4.998    0.274
  PASS  clk_core skew at ss 0.362 ns (limit 0.7)
  FLAT TIMING PASS top func ss: setup WNS +1.456 ns TNS +0.000 ns (limit 0), hold WNS +0.424 ns TNS +0.000 ns (limit 0)
  FLAT TIMING PASS top func ff: hold WNS +0.071 ns TNS +0.000 ns (limit 0), 30 named paths, worst +0.200 ns (limit 0)

The offset of 0.30 ns put the partitions' flops within 0.05 ns of the top's on both ends. R2, a clean run of commit
c9b75dc, had been stopped in its partition when T12 showed the names.

R4: ``make signoff`` on a clean clone of b5f45f4
------------------------------------------------

R4 ran ``make signoff`` once, to the end, on a clean clone of commit b5f45f4 from an empty build folder, with the
names, the partition offset and the far-register buffers. It ended ``signoff: 14 passed, 1 failed``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition layout, views, top layout
     - passed (2,192 s, 35 s, 2,687 s); the top routed with no violation left
   * - partition sign-off
     - SIGNOFF PASS, every figure equal to P7's (setup +0.50545 ns, hold +0.001997 ns, 27.053 mW)
   * - top sign-off
     - SIGNOFF FAIL, on ``clocks`` alone, with ``record`` open: setup +1.2345 ns at ss, hold +0.080 ns at ff,
       electrical, antenna, DRC, LVS, equivalence, gate simulation, crossings, IR drop and power passing
   * - scan shift, four-state reset
     - passed: 25 of 25 chains at the top, 5 of 5 in the partition; 16 of 16 and 20 of 20 items
   * - clock report, top
     - passed: ``clk_core`` skew 0.612 ns at ss and 0.303 ns at ff, insertion delay 5.263 ns and 2.134 ns
   * - clock report, partition
     - passed: skew 0.255 ns at ss, latency L_p 2.705 ns
   * - hold share
     - passed: top 0.42%, partition 2.26%, total 2.00%
   * - flat timing
     - passed: setup +1.267 ns at ss, hold +0.061 ns at ff, in ``func`` and ``shift``; the SRAM read with a 3 ns read
       +2.309 ns at worst (an estimate)
   * - crossing exceptions
     - passed

The top's one failing check:

::

  FAIL  clocks       14 of 16 items passed, 433 s
        fail slew/func/tt_025C_1v80: 190.69 ps (at most 150), u_fifo2_scanner.bank1_word[28]$_DFF_P_/CLK; 232 of 1971 pins over
        fail slew/shift/tt_025C_1v80: 190.69 ps (at most 150), u_fifo2_scanner.bank1_word[28]$_DFF_P_/CLK; 232 of 1971 pins over

The 232 pins are the read capture registers, 29 for each SRAM: each SRAM's read pin and its capture registers hang on
one ``clkbuf_16`` leaf that spans the SRAM's pin edge. T12's sign-off run had shown one pin over only, because the
same nets were unread there (their parasitics were missing, see T12). The far-register buffers removed T12's one pin.
Per-rail static drop at the top was 0.847 mV on ``VDD`` and 0.847 mV on ``VSS`` (0.047% each, limit 2.0%), at
``u_fifo1_bank1`` and ``u_fifo3_bank1``. The sign-off run's own ``clock_skew_ns`` figure, over the top's registers with
its derates and not judged against a limit there, was 0.760 ns; the port-register skew it judges passed (0.130 ns at
ss, limit 0.5 ns).

On the same build, from a clone of commit b5f45f4 with the build folder linked, ``signoff run --release`` of the
partition gave SIGNOFF PASS. The top had no release run: with ``clocks`` failing and no recorded row, the release bars
cannot pass, and ``--release`` refuses ``--record`` in the same run (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``). ``make views RUN_NAME=R4`` wrote the hand-off views from this build
and read each once: every session passed (see the integration guide, section Views).

T14: read leaves split, tried after R4
--------------------------------------

T14 took R4's placement and reran the clock tree step with each SRAM's read capture registers split along their longer
spread into three leaves of at most ten, each on a ``clkbuf_16`` at its group's centroid, with the read pin on the leaf
nearest to it. At global route the split leaves started 0.3 ns after the others (5.55 to 5.61 ns against 4.93 to 5.0
ns for the earliest), so the leaf padding raised every other leaf by two steps, the far registers' leaves reached 6.21
ns, and the spread over all sinks ended at 0.894 ns. The antenna repair then placed 829 diodes and global route
stopped:

::

  [INFO GRT-0015] Inserted 829 diodes.
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The split is therefore not in the flow. On R4's routed database each read leaf is a line along its SRAM's ``dout1``
pin edge, 501 to 511 um long and 5 to 16 um high, with 31 or 32 pins, driven from its middle by one ``clkbuf_16``: the
slew at tt comes from the 250 um on each side of the buffer. The padding pads every leaf to the latest one in steps of at least 0.27 ns, so
a late group of new leaves moves the whole tree; a next attempt needs the split leaves to hang where they arrive with
the others (one level higher in the tree), or keeps one leaf a SRAM and lowers the line's resistance (a wider rule on
upper metal) or drives it from both ends; the congestion map of T14 is to be read before it runs.

Where R4's clock slew came from
-------------------------------

R4's routed database, read in OpenSTA with its tt parasitics from sign-off: each read leaf carried 0.166 to 0.171 pF
(0.113 pF of wire, 0.055 pF of pins) on one ``clkbuf_16``, whose output slew at that load is 0.163 to 0.186 ns at the
driver pin already; the capture pins then saw 0.174 to 0.240 ns. The line's resistance adds little: the load is the
cause, and halving it per buffer brings the driver to about 0.10 ns. The leaf also carried the branch to the SRAM's own
``clk1`` buffer, 160 to 330 um past the last register. The two read leaves of ``u_fifo2_bank1`` and ``u_fifo3_bank1``
hung on ``clknet_4_6_0_clk_core_top``, a tree net driven from (1559, 1025) um to leaves at x 2212 to 2495 um, y 1464
to 1508 um (0.33 pF of wire, 0.44 ns of slew at its far end at tt).

T15: read leaves split in two halves
------------------------------------

T15 took R4's placement and reran the clock tree step and global route with the flow of commit 426d389: each SRAM's
read capture registers sorted along their spread and split into two halves of 15 and 14, each on a ``clkbuf_16`` at its
half's centroid, both halves on the net that R4's single leaf hung on, and ``clk1`` on the half nearest to it. Its
first global route stopped like T14's, in the antenna repair, and the congestion report named one gcell, the same one
as in T14:

::

  violation type: Horizontal congestion
        srcs: net:u_tree.u_south.upper_strip\[14\] net:u_tree.u_south.upper_strip\[15\] net:clk_ring_part_low
        comment: capacity:2 usage:3 overflow:1
        bbox = (1021.2000, 786.6000) - (1028.1000, 793.5000) on Layer -

T14's stop was therefore not caused by its split leaves. With ``repair_antennas -allow_congestion`` global route ended
with setup +0.93 ns, hold +0.11 ns and a ``clk_core`` spread of 0.728 ns on global-route parasitics (R4: +0.98, +0.10,
0.704). Detailed routing ended with no violation (eight threads, 1,831 s). On the routed
database:

* ``signoff run --only clocks``: pass, worst clock slew 141.73 ps at tt, at ``u_ring_node.settings[9]`` (0 of 1,971
  pins over 150 ps; R4 190.69 ps, 232 over). The split closes the read-leaf slew.
* own clock report: skew 0.789 ns at ss (limit 0.7; R4 0.612), insertion 5.566 ns; at ff 0.466 ns and 2.355 ns. The
  latest sinks are the read capture registers of ``u_fifo2_bank1`` and ``u_fifo3_bank1`` (up to 5.566 ns, against
  4.776 ns for the earliest top flop).
* whole ``signoff run`` with ``--record`` in a scratch checkout: SIGNOFF FAIL on electrical alone: 26 pins over the
  slew limit at ss, worst ``u_fifo2_bank1.u_macro/addr0[7]`` at 3.811 ns (limit 1 ns). Every other check passed, clocks
  included (setup +1.123 ns, hold +0.098 ns, 203.37 mW).
* flat timing over both levels: pass (setup +1.112 ns at ss, hold +0.024 ns at ff).

Both misses have one cause, read off the routed DEF: nets in the fifo2 SRAMs' area took detours on met1 and met2. The
address net of ``addr0[7]`` of ``u_fifo2_bank1`` ran 1,355 um of met1 and 1,799 um of met2 up to y 1,933 um (0.545 pF,
4.0 kohm; 0.152 pF and 0.63 kohm in R4), and ``clknet_4_6_0_clk_core_top`` ran 523 um of met1 and 549 um of met2 (1.77
kohm, against 0.53 kohm on met3 and met4 in R4), which put 0.49 ns of wire delay ahead of its eleven leaves (0.07 ns in
R4). The halves of the two read leaves on that net had also been padded at the clock tree step, on placement
parasitics, with delay cells of 0.45 and 0.58 ns. The overflow that ``-allow_congestion`` let through the antenna
repair is the likely cause of the detours: no global route of R4 ended with overflow.

Not landed as a result.

T16: T15 with the read leaves unpadded at the clock tree step
-------------------------------------------------------------

T16 took T15's flow with two changes: no delay cell ahead of the read leaves at the clock tree step, and a full global
route after the antenna repair. At global route the leaves spread from 4.7 to 5.8 ns before the leaf padding; the
padding's coarse steps then raised its target from 5.646 to 5.988 ns in two rounds, and the spread over all sinks
reached 1.35 ns. Stopped at global route; nothing from it is in the flow.

T17: the read leaves split on the routed database
-------------------------------------------------

T15 and T16 show that any change at the clock tree step moves the whole tree and the routes around the SRAMs. T17 keeps
R4's flow up to the routed database and adds one hook, ``flow/top/read_leaf_eco.tcl``, at the start of the final
report stage (``PRE_FINAL_REPORT_TCL``): for each SRAM it sorts the read leaf's registers along their spread, gives the
half away from the read pin's own buffer a second ``clkbuf_16``, puts each buffer at its half's centroid, copies the
delay cells that padded the leaf for the new buffer and moves the old ones with the old buffer, legalizes only these
cells, and routes again only the nets whose pins changed (global route incremental, then detailed route). T17 ran it
on R4's routed database, three times:

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result at ss (own clock report) and in sign-off
   * - 1
     - both buffers on the leaf's input net
     - electrical fails: a ``clkbuf_1`` or ``clkdlybuf4s50_1`` pad cell drove both buffers over 180 um, 1.254 ns of
       slew at ss (limit 1 ns); skew 1.639 ns, insertion 6.251 ns
   * - 2
     - the pad cell upsized to twice its drive, then the pad chain copied for the new buffer
     - electrical and clocks pass; skew 1.027 ns, then 1.089 ns: the old buffer, moved 90 um from its chain's last
       ``clkbuf_1``, saw 0.61 ns of input slew and came 0.42 ns late
   * - 3
     - the old chain moves with the old buffer
     - clocks, electrical and antenna pass; skew 0.598 ns at ss and 0.260 ns at ff, insertion 5.205 and 2.091 ns

The third form is the one in the flow. It took 170 s inside the final report stage (46 nets routed again, one antenna
repaired, no router violation). The whole sign-off of T17's database follows below.

The whole ``signoff run`` of T17's database, with ``--record``, in a scratch checkout of commit 17c0337 (the hook itself as committed in b90539e) whose pending
list was empty:

::

  PASS  clocks       16 of 16 items passed, 612 s
  PASS  electrical   19 of 19 items passed, 556 s
  PASS  drc          3 of 3 items passed, 948 s
  SIGNOFF PASS tpg_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

with setup +1.2347 ns at ss, hold +0.0722 ns at ff, 203.2 mW at tt, clock slew 141.58 ps at tt (worst
``u_ring_node.settings[8]``, the ring node's gated registers; 0 of 1,971 pins over), IR drop 0.847 mV on each rail.
Its figures are the top's rows of ``runs/signoff.csv``. The own checks on the same database: clock report skew 0.598
ns at ss and 0.260 ns at ff, insertion 5.205 and 2.091 ns; flat timing setup +1.270 ns at ss, hold +0.048 ns at ff;
hold-buffer share 1.99%. T17 is an ECO on R4's database, not a clean build: the release build R5 makes the same layout
from a clean checkout with ``make signoff``.

R5: ``make signoff`` on a clean clone of 863ab5c, the release build
-------------------------------------------------------------------

R5 ran ``make signoff`` once, to the end, on a clean clone of commit 863ab5c (R4's flow with the read-leaf split of the
final report stage, the top's rows of ``runs/signoff.csv`` from T17, ``signoff/pending`` empty) from an empty build
folder, with four threads for the partition and eight for the top. It took 2 h 5 min (partition to GDS 2,186 s, its
views 37 s, top to GDS 3,016 s, the two sign-off runs 695 and 867 s, the own checks 727 s):

::

  signoff: failed steps: none
  signoff: 15 passed, 0 failed
  SIGNOFF PASS tpg_partition: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS tpg_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The partition's databases are byte for byte those of R4 (``5_route.odb`` and ``6_final.def`` have the same SHA-1), and
the top's placement, clock tree and global route logs give R4's figures line for line; the final report stage then
split the eight read leaves as in T17 (the same 54 nets routed again, the same routed shapes read off the DEF), and the
record check held all 18 figures of the top to T17's rows. Figures: partition setup +0.50545 ns, hold +0.001997 ns,
27.053 mW, clock slew 99.951 ps; top setup +1.2347 ns, hold +0.072214 ns, 203.21 mW, clock slew 141.58 ps at
``u_ring_node.settings[8]``, IR drop 0.847 mV on each rail. Own checks: clock report skew 0.598 ns at ss and 0.260 ns at
ff, insertion 5.205 and 2.091 ns (partition L_p 2.705 and 1.037 ns); flat timing setup +1.270 ns at ss, hold +0.048 ns
at ff, SRAM read with a 3 ns read +2.167 ns (estimate); hold share top 0.42%, partition 2.26%, total 1.99%; scan shift
25 of 25 and 5 of 5 chains; four-state reset 16 of 16 and 20 of 20; crossing exceptions pass in ``flow``, ``func`` and
``shift``.

``signoff run --release`` on R5's build, each in its own output folder: SIGNOFF PASS at ``tpg_partition``, and at
``tpg_top`` SIGNOFF PASS (30 checks passed, the record among them). ``make views RUN_NAME=R5`` in the same clone
wrote the views and read each once: OpenSTA linked each level's netlist with the Liberty views of ss, tt and ff, read
the SPEF of that corner and the SDC of each mode, and read each level's own timing models; KLayout read both GDS and
both LEF. Every session passed, with the same clock and budget reports as the views of T17. Not read by any tool: the
netlists with supply pins (``*_pg.v``), which are written for an LVS run that this project did not make on the views.
