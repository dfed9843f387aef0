Coverage
========

Line and branch coverage of the RTL was measured by the sign-off command over the six runs of the top bench, at each
level in its own folder, with four threads:

.. code-block:: sh

   signoff run signoff/tpg_partition.toml --only coverage --out build/cov/partition -j 4
   signoff run signoff/tpg_top.toml --only coverage --out build/cov/top -j 4

The first pass missed one branch at the top:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 110 s
   branches  99.615 % (at least 90), 259 of 260 covered; not rtl/top/hit_fifo_write.sv:96 (cond_then)
   rtl/top/hit_fifo_write.sv:96  hit_fifo_write  cond_then  room <= write_word ? 11'd1023 : 11'd1024;

The branch reloads a FIFO's room at a flush in a cycle in which the write control also takes a word. Only a marker can
be written then, because a flush cuts off the hit words of the group in progress, so the branch needs a marker that
the write control takes at the edge after the flush edge. The top registers each hit word beside its partition, so that
marker is on the partition's ``hit_data`` in the cycle that ends at the flush edge. No run placed one there: the flushes
came with light or no traffic.

``backpressure`` now stalls a response up to a flush that the bench predicts to the edge, and steps single strips in all
four partitions so that their markers reach ``hit_data`` from one cycle before the flush edge to two cycles after it.
Hit words queued in the same partition set each marker's cycle, and the bench confirms from the model that one marker
falls in the flush edge and one in the edge after it. The three crossings are then requested. In the run, the markers of
partitions 2, 0, 1 and 3 fell at offsets -1, 0, +1 and +2; the group whose marker came at the flush edge was cut off and
flagged lost, and the ones after it were read out whole.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Lines after
     - Branches after
   * - partition
     - 236 of 236
     - 89 of 89
     - 236 of 236
     - 89 of 89
   * - top
     - 626 of 626
     - 259 of 260
     - 626 of 626
     - 260 of 260

With the release 1.1 RTL (hit word registers beside the partitions) and the bench of that release, the top's run
gave 633 of 633 lines and 263 of 264 branches. The branch not reached is the retirement latency's floor:

.. code-block:: text

   rtl/top/request_queue.sv:268  request_queue  cond_then  assign retire_latency = (max_latency < RETIRE_MINIMUM) ? RETIRE_MINIMUM : max_latency;

It came in with the latency floor after the runs above. It cannot be reached from the top's ports: ``tpg_top`` raises a
configured maximum latency below D to D before the request queue sees it, so the queue's own floor at 31 never acts.
``low_latency``, which configures 10 crossings, now also checks requests at ages 10 and 11 and the retirement of groups
behind a header, and fails on copies of the RTL without the top's floor or with retirement 8 crossings late or early
(verification chapter, section Coverage). The branch is listed as open.

Bench changes in the same round
-------------------------------

The bench used to accept any lost bit for a group written from the first flush of a stall until 200 cycles after the
stall ended. The specification allows a lost group only when the FIFO lacks room for its hit words and one more word,
and after a flush the words in a FIFO are at most those its partition has written since the flush. The bench now counts
those words from the model and accepts a loss for lack of room only when the count reaches that limit. The largest
count that a requested group reached after a flush was 243 of 1,024 words in ``backpressure`` and 212 in ``l0_edges``,
so no such loss is accepted in any run. The crossing requested after the first flush of ``backpressure`` is now pulsed
from 4 cycles after the flush edge on instead of 260, and must still be read out whole.

To show the difference, a copy of the RTL was changed so that every FIFO drops every group for 150 cycles after a
flush. The bench before this round passed ``backpressure`` and ``l0_edges`` on it. The new bench fails both:

.. code-block:: text

   ERROR [core 14478] request 17 (bcid 55, count 7183): FIFO 0 flagged lost where it cannot have lost
   ERROR [core 15805] request 156 (bcid 3271, count 7450): FIFO 0 flagged lost where it cannot have lost

The partition bench ``tpg_partition_tb`` was added for the partition's own ports (see the mutant run record). It does
not enter the coverage figures above, because the partition's configuration does not list it yet.

What was not checked
--------------------

Coverage is of lines and branches only; no toggle or expression coverage was measured. The changed RTL copy was built
and run by hand under ``build/mut/`` and is not kept in the repository.

Release 1.2
-----------

Coverage was measured again on the release 1.2 RTL (uncommitted working tree of 2026-12-26 on commit 2454f70), with the
ten runs of the top bench and the three runs of the partition bench, eight threads and one level at a time:

.. code-block:: sh

   signoff run signoff/tpg_partition.toml --only coverage,mutants -j 8 --out build/h_func/partition
   signoff run signoff/tpg_top.toml --only coverage,mutants -j 8 --out build/h_func/top

.. code-block:: text

   partition  lines     100 % (at least 90), 236 of 236 covered
   partition  branches  100 % (at least 90), 89 of 89 covered
   top        lines     100 % (at least 90), 634 of 634 covered
   top        branches  99.621 % (at least 90), 263 of 264 covered; not rtl/top/request_queue.sv:268 (cond_then)

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, release 1.1
     - Branches, release 1.1
     - Lines, release 1.2
     - Branches, release 1.2
     - Time
   * - partition
     - 236 of 236
     - 89 of 89
     - 236 of 236
     - 89 of 89
     - 446 s
   * - top
     - 633 of 633
     - 263 of 264
     - 634 of 634
     - 263 of 264
     - 451 s

The top counts one line more than with release 1.1, and every line is reached. The branch not reached is still the
retirement latency's floor in the request queue, which no top port can reach (see above), and it stays listed as open.
The command notes that the design's own bench alone also reaches 100% of the partition's lines and branches.

No toggle or expression coverage was measured in this round either.
