Release 1.2 function and patch
==============================

Masked strip bench runs
-----------------------

In releases 1.0 and 1.1 the neighbor OR armed a strip from a neighbor's ``above`` flag whenever its neighbor enable was
set, whether the strip was masked or not. The mask cleared only the strip's own ``above`` flag, so a masked strip with
its neighbor enable set started a hit each time a neighbor crossed its threshold. The hit took one of the crossing's four
trigger-primitive addresses when it was among the four lowest, and its word was read out with a time over threshold of
0. Release 1.2 arms a strip only when it is not masked (Cukai-TPG specification, section Neighbor flags). The flags sent
to the next partition were already masked and are unchanged.

The RTL and the reference model were changed for release 1.2 before these runs. The three runs below were written from
the specification and added to the benches, the sign-off configurations and the run list of ``scripts/run_bench.sh``:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Run
     - Bench
     - Case
   * - ``masked_neighbor``
     - top
     - Strip 5 masked with its neighbor enable set, strip 6 above threshold, then strip 4, strip 5 alone, strips 4 and
       6, and strips 5 to 9
   * - ``masked_boundary``
     - top
     - Strips 16, 31 and 48 masked while strips 15, 32 and 47 reach them through ``nbr_lo_in`` and ``nbr_hi_in``, then
       the other direction with strips 15, 32 and 47 masked
   * - ``partition_masked_edge``
     - partition
     - Local strips 0, 5 and 15 masked, with model strip 15 on ``nbr_lo_in`` and model strip 32 on ``nbr_hi_in``

Besides the model comparison, each run fails when a masked strip's address is sent on ``tp_word`` or ``cand_strip``,
when a hit word of a masked strip is read out or sent on ``hit_data``, or when the model starts a masked strip.

To run the new runs on release 1.1, ``tests/cases/neighbor_or_release_1_1.patch`` turns ``rtl/partition/hit_start.sv``
and ``rtl/partition/tpg_partition.sv`` back into the kept release 1.1 copies. A copy of the RTL patched with it was
compared with ``cmp`` against both kept files and is identical to them. All three runs fail on that copy:

.. code-block:: sh

   BENCH_BUILD_DIR=build/h_func/bench-r11 BENCH_RTL_PATCH=tests/cases/neighbor_or_release_1_1.patch \
       scripts/run_bench.sh masked_neighbor masked_boundary partition_masked_edge

.. code-block:: text

   masked_neighbor    FAIL     0.3 s  BENCH FAIL masked_neighbor: 53 errors
       ERROR [core 6592] masked strip 5 sent on tp_word ccf3000185
       ERROR [core 6607] strip 6 above: tp_word sent strips 5 6, expected 6
   masked_boundary    FAIL     0.6 s  BENCH FAIL masked_boundary: 235 errors
       ERROR [core 6592] masked strip 16 sent on tp_word ccf300040f
       ERROR [core 6607] strip 15 above: tp_word sent strips 15 16, expected 15
   partition_masked_edge FAIL     0.1 s  BENCH FAIL masked_edge: 800 errors, stopped at the limit
       ERROR [core 1736] masked local strip 0 is a candidate (cand_valid 0001, cand_strip 0000)
       ERROR [core 1744] hit_valid 1 with no word expected (hit_data 9aa9aa84)
   0 passed, 3 failed

The run logs show the failing case itself. With strip 6 above, the word of the masked strip 5 is read out with a time
over threshold of 0 (request 0), and with strips 5 to 9 above, strip 5 takes the address of strip 9 (request 4):

.. code-block:: text

   ERROR [core 6674] request 0: hit word 0a001004 of masked strip 5 read out, time over threshold 0
   [core 6847] masked_neighbor: strips 5 to 9 above: pulsed 5 6 7 8 9, model started 6 7 8 9, tp_word sent 5 6 7 8
   ERROR [core 6915] request 4: hit word 0a1a5204 of masked strip 5 read out, time over threshold 0
   [core 6787] masked_boundary: all six edge strips above: pulsed 15 16 31 32 47 48, model started 15 32 47, tp_word sent 15 16 31 32
   [core 14373] masked_boundary: all six edge strips above: pulsed 15 16 31 32 47 48, model started 16 31 48, tp_word sent 15 16 31 32
   ERROR [core 1819] hit word 1e000a04 of masked local strip 15, time over threshold 0

``scripts/run_bench.sh`` prints the first 40 errors of a run in full, which in ``masked_boundary`` are all from the first
direction. The same binary rerun with ``+errors_printed=400`` shows the second direction failing as well, for example
``hit word 1e001b84 of masked strip 15 read out, time over threshold 0``. In ``partition_masked_edge`` the extra hit
word moves every later merger cycle away from the model, so the run stops at its error limit.

Every bench run passes on the release 1.2 RTL, and the figures of the existing runs are unchanged:

.. code-block:: sh

   BENCH_BUILD_DIR=build/h_func/bench scripts/run_bench.sh

.. code-block:: text

   workload           pass     0.5 s
       FIGURE tp_latency_cycles 11
       FIGURE readout_words_per_cycle 1.000
   backpressure       pass     1.2 s
       FIGURE l0_header_wait_cycles 1084
   l0_edges           pass     0.9 s
       FIGURE l0_header_wait_cycles 815
   ...
   masked_neighbor    pass     0.3 s
   masked_boundary    pass     0.6 s
   partition_masked_edge pass     0.1 s
   14 passed, 0 failed

All fourteen runs were also run on the release 1.1 copy. Two existing runs fail there too, because the model now
follows release 1.2. ``l0_edges`` masks partitions 2 and 3 while strip 32 keeps its neighbor enable, so the burst of
partition 1 starts strip 32 through strip 31 (word ``40000b04``, time over threshold 0, one word more than the model).
``ring`` masks random strips with random neighbor enables.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1 neighbor OR
     - Release 1.2
   * - ``masked_neighbor``
     - FAIL, 53 errors
     - pass
   * - ``masked_boundary``
     - FAIL, 235 errors
     - pass
   * - ``partition_masked_edge``
     - FAIL, stopped at 800 errors
     - pass
   * - ``l0_edges``
     - FAIL, 2 errors (hit count 22, expected 21, and 18, expected 17)
     - pass
   * - ``ring``
     - FAIL, stopped at 800 errors
     - pass
   * - the other nine runs
     - pass
     - pass

``make bench-neighbor-or-fails`` repeats the release 1.1 case. It passes only when all three runs fail with a masked
strip on the ports. It passed with the patch above, and it failed as it must with a patch that changes only a comment
of ``hit_start.sv``, where all three runs pass (``3 passed, 0 failed``).

The sign-off bench check takes the ten runs of the top bench from the design files of both levels, and passed at
both:

.. code-block:: sh

   signoff run signoff/tpg_top.toml --only design,bench -j 8 --out build/h_func/top_bench
   signoff run signoff/tpg_partition.toml --only design,bench -j 8 --out build/h_func/partition_bench

.. code-block:: text

   PASS  bench        14 of 14 items passed, 335 s
   figures: bench_tp_latency_cycles=11 bench_readout_words_per_cycle=1 bench_l0_header_wait_cycles=1084

The benches were run on the RTL only. The gate-level runs of sign-off were not run for this change, and the patch was
not applied to any netlist.

Patch trial T23
---------------

T23 ran the first version of ``make partition-eco`` on release 1.1's routed partition (run R7's ``6_final.odb``), then
the partition's sign-off, the patched views and the top's sign-off on them.

The patch step chose an inverter and a NOR gate for each strip from nine clusters and rewired 73 nets. The routing
session reads a DEF in which every other net is a special wire. An earlier try of that session with 64 router
iterations stopped at three violations against held wires after 28 minutes, so T23 used 30. It ended at four, all
between a patch net and a held net, and the splice went ahead as the stage then allowed:

.. code-block:: text

   eco:   Metal Spacing ['g_peak\\[15\\].u_peak_finder/delayed_sum\\[1\\]', 'settings\\[398\\]'] ... on Layer met1
   eco:   Metal Spacing ['net1417', 'spare_24_low'] ... on Layer met1
   eco:   Metal Spacing ['u_hit_start/net1062', 'u_hit_start/_092_'] ... on Layer met1

The partition's sign-off then failed routing and DRC at three other places:

.. code-block:: text

   FAIL  routing      4 of 5 items passed
         fail rules/Metal_Spacing/met1: 3 ...: g_peak[4].u_peak_finder/_004_ and settings[98] at 399.423 112.710 um,
         u_hit_start/_068_ and u_hit_start/net1063 at 509.127 289.510 um, u_hit_start/_092_ and u_hit_start/net1062 at
         518.370 131.750 um
   FAIL  drc          3 of 4 items passed
         fail rule/m1.2: 3 of 'm1.2 : min. m1 spacing : 0.14um' at (509.13, 289.51), (518.37, 131.75), (399.42, 112.78)

Every other check of the partition passed, frozen among them (cells added, removed, resized and moved 0, nets rerouted
73), and so did the record. The cause was in the held wires. ``_004_`` has a patch rectangle from the router
(``RECT ( 0 -70 340 70 )`` at 399.065, 112.710 um), and the path iterator that made the special wires leaves such
patches out, so the routing session never saw it and put ``settings[98]`` 0.035 um from it. Two of the session's four
reports were also false, since the held wires stood there as loose rectangles.

The top's sign-off on T23 failed frozen, because the start named the final database itself, and failed DRC on the same
three spacings, LVS and levels, because the partition had not passed, and the record, whose power lost the partitions'
share for the same reason. Every timing check passed.

Fixes for T24: the held wires take the router's patches as well (``flow/partition/eco_shapes.py``), and the stage checks
the whole spliced layout with the router's own checker (``drt::check_drc``) against release 1.1's layout. A new
violation blocks its spot, widened by the 0.14 um spacing, for another routing round. The top's frozen check starts
from release 1.1's DEF (see the flow chapter).

Patch trial T24
---------------

T24 ran the fixed stage on R7's routed partition. The router's checker found three violations in release 1.1's layout
(three NS Metal reports on li1, which the sign-off of release 1.1 passed) and these were taken as known.

.. code-block:: text

   eco check: 5 violations in .../patch/6_1_fill.odb
   eco check: new Metal Spacing ['u_hit_start/_092_', 'u_hit_start/net1062'] at [518335, 131635, 518405, 131865] on met1
   eco check: 2 new violations, 2 blockages for the next round
   eco: 2 routing blockages from earlier rounds
   eco check: 3 violations in .../patch/6_1_fill.odb
   eco check: no violation beyond release 1.1's

The first round's router put the access of ``_696_/Y`` (strip 1's old next-state driver) on the same row as the via of
the neighbouring net ``net1062``. With that spot blocked, the second round reached the pin from above, as release 1.1
did. The routing session still listed four violations against held wires in the second round, and the whole-layout check
found none of them.

The partition's sign-off on T24 passed every check, with the patch's figures from the frozen check:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tpg_partition: 30 passed; not applicable: macros, rebuilt, levels, faults
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=73

.. list-table::
   :header-rows: 1

   * - Partition
     - R7 (release 1.1)
     - T24
   * - Setup at ss
     - +0.383 ns
     - +0.370 ns
   * - Hold at ff
     - +0.108 ns
     - +0.108 ns
   * - Clock slew at tt
     - 94.29 ps
     - 94.32 ps
   * - Power at tt
     - 27.49 mW
     - 27.50 mW

The worst setup path is the same in both, from strip 15's ``above`` register to ``nbr_hi_out``. It arrives 13 ps later
in T24. The register's output net is held, but it now runs beside strip 15's new wires, which add 0.63 fF of coupling
(38.98 to 39.61 fF) and 7 ps at the register and 4 ps at the port buffer, and the clock trunk above the register reads
0.8 fF more on ``clkbuf_2_3_0_clk_core_regs`` (3 ps). The required time, taken from the reference register, moves by 1
ps.

The top's sign-off on T24 ran beside the partition's and passed every check but LVS, levels and the record, all three of
which read the partition's report before it was written: LVS found "nothing shows that this macro is clean", and the
top's power left out the partitions' share (97.4 mW against 207.35 mW). Frozen passed with 19 items, and DRC passed on
the top's GDS with the patched partition merged in.
Run again with ``--only lvs,levels,record`` once the partition's report stood, LVS passed (11 of 11, the partition taken
as clean from its report) and so did levels. The record cannot run alone ("the checks that ran gave no figure").

Release run R8
--------------

R8 is one ``make signoff`` on a clean clone of commit 5e85f93, from an empty build folder. Release 1.1's partition took
58 minutes, 20 more than in R7, because the T24 sign-off runs shared the machine for its first hour. Its databases
equal R7's byte for byte at every stage from the floorplan on, but for ``5_1_grt.odb``, whose bytes differ while its DEF
and route guides are the same; the detailed router's output and every later database are R7's again
(``6_final.odb`` e61e25e4..., as R7's views manifest gives it).

The patch, the patched views and the partition's sign-off ran beside the top's layout:

.. code-block:: text

   signoff: partition-eco passed in 509 s
   signoff: partition-eco-views passed in 38 s
   signoff: partition-signoff passed in 998 s
   SIGNOFF PASS tpg_partition: 29 passed; not applicable: lock, macros, rebuilt, levels, faults

The patch took two rounds, as in T24, and its ``6_1_fill.odb`` and ``6_final.odb`` equal T24's byte for byte. The lock
check has nothing to judge in a clean clone, which holds no locked copy to compare with.

Release 1.1's top took 3,077 s. The start check then failed on the top:

.. code-block:: text

   signoff: release-start-check FAILED in 0 s; last lines of build/signoff-all/release-start-check.log:
   build/top/results/sky130hd/tpg_top/base/6_final.odb: FAILED

The cause is in the check, not in the layout. The top's flow reads its RTL by absolute path, and its database keeps the
file name of each module's source, 12 names that contain the clone's folder (``/var/cache/cukai-tpg/rel8/`` in R8,
``.../rel7/`` in R7). The partition's flow reads relative paths, so its database matched. With the folder name written
back to R7's, which keeps every offset, R8's top database equals R7's byte for byte:

.. code-block:: sh

   LC_ALL=C sed 's#cukai-tpg/rel8/#cukai-tpg/rel7/#g' build/top/results/sky130hd/tpg_top/base/6_final.odb | sha256sum
   # d1a3e106077b60b5...  as R7's 6_final.odb in R7's views manifest

R8's ``6_final.def`` and ``6_final.v`` of the top also equal R7's, byte for byte, as do the partition's ``6_final.odb``,
``6_final.def`` and ``6_final.v``. The check as committed at 5e85f93 compares database bytes and so fails in any clone
but R7's own folder; it stays a failed step of R8. It was changed after the release commit to compare the DEF written
by each level's final report, which names no folder, against R7's (see the section Start check after the release).

After the partition's sign-off, ``top-eco`` streamed release 1.1's top again with the patched partition (11 s), and
the top's sign-off and the own checks across both levels ran side by side:

.. code-block:: text

   signoff: top-signoff passed in 1122 s
   SIGNOFF PASS tpg_top: 31 passed; not applicable: lock, rebuilt, faults
   signoff: failed steps: release-start-check
   signoff: 18 passed, 1 failed

R8 took 2 h 9 min from 19:45 to 21:54 UTC.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 (release 1.1)
     - R8 (release 1.2)
   * - Partition setup at ss, hold at ff
     - +0.383, +0.108 ns
     - +0.370, +0.108 ns
   * - Top setup at ss, hold at ff
     - +1.009, +0.077 ns
     - +1.009, +0.077 ns
   * - Top clock slew at tt
     - 136.85 ps
     - 136.85 ps
   * - Power at tt, top with partitions; partition alone
     - 207.35, 27.49 mW
     - 207.37, 27.50 mW
   * - Partition frozen check: cells added, removed, resized, moved; nets rerouted
     - not run
     - 0, 0, 0, 0; 73
   * - Top frozen check
     - not run
     - 19 of 19 items, nothing changed
   * - Flat setup at ss, hold at ff
     - +1.137, +0.053 ns
     - +1.136, +0.054 ns
   * - Clock report, top, insertion and skew at ss
     - 5.474, 0.413 ns
     - 5.474, 0.413 ns
   * - Budget table, smallest margin
     - +0.138 ns (hit words hold)
     - +0.154 ns (``scan_en`` hold)

``signoff run --release`` passed at both levels on R8's build. ``make views RUN_NAME=R8`` wrote and read every view;
the top's views check lists 4 of 8 clock tree paths of its models at ss and 3 of 8 at tt and ff, as in R7. The top's
LEF, netlists, SDC and SPEF in the views equal R7's but for their header lines, and the top's timing models differ,
because they are written through the partition's new views.

Start check after the release
-----------------------------

The commit after the release commit compares the DEF that each level's final report writes, ``6_final.def``, with R7's
(``runs/release_1_1_digests.txt``, taken from R7's build folder, whose partition DEF R6 also gave). R8's partition and
top DEF both match. The failing case, the same check with the partition's entry pointed at the patched partition's DEF,
fails as it must.
