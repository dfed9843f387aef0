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
