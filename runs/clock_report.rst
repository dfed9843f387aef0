Clock report by sink group
==========================

The clock report now splits the top's own flops into regions by the instance names of the RTL, lists every SRAM clock
pin and the clock gates, and writes all of them to its CSV beside the groups it had. A region is the matcher
(``u_matcher``), the FIFO write logic (``u_fifo*_write``), the scanners (``u_fifo*_scanner``), the read capture
registers among them (``bank*_word``), the arbiter (``u_tree``), the request queue (``u_requests``) and the ring node
(``u_ring_node``). A flop of no region is counted as other and named, and the report fails when a region has no
``clk_core`` flop. ``make clock-report-fails`` shows that on a top netlist and SPEF whose ``u_tree`` was renamed.

The figures below are from run R5 (one ``make signoff`` on a clean clone of commit 863ab5c), as ``make views
RUN_NAME=R5`` reported them on the hand-off views: the netlists of both levels with parasitics extracted at each corner
with the kit's rules. Arrivals are nominal, without the 5% derates, in ns from the ``clk_core`` pin. SRAM pin figures
rest on the typical view and are estimates. From ``reports/clock/top_ss.log``:

::

  clk_core   SRAM clock pins                16    4.930    5.128    5.280    0.350
  clk_core   top flops                    1953    4.771    5.000    5.321    0.551
  clk_core   partition flops             17952    4.837    4.971    5.094    0.257
  clk_core   all sinks                   19921                      5.321    0.551
  clk_core   top read capture              232    4.771    4.964    5.104    0.333
  clk_core   top FIFO write                312    4.823    4.993    5.321    0.498
             other: _20396_, _20397_, _20398_, _20399_, _20400_, _20401_, _20402_, _20403_, sample_bcr_q, u_core_reset (2), u_crossing (37)
  clk_core   u_part0            pin 2.697, latency behind the pin 2.139 to 2.375
  PASS  clk_core skew at ss 0.551 ns (limit 0.7)
  CLOCK REPORT PASS top func ss: clk_core insertion delay 5.321 ns (limit 6.0), skew 0.551 ns (limit 0.7)

.. list-table:: ``clk_core`` arrival by group, run R5
   :header-rows: 1

   * - Group
     - Sinks
     - ss (ns)
     - ff (ns)
   * - read capture
     - 232
     - 4.771 to 5.104
     - 1.804 to 1.901
   * - scanners, read capture left out
     - 660
     - 4.925 to 5.201
     - 1.839 to 1.936
   * - FIFO write
     - 312
     - 4.823 to 5.321
     - 1.801 to 1.975
   * - matcher
     - 105
     - 4.908 to 5.091
     - 1.824 to 1.891
   * - arbiter
     - 206
     - 4.868 to 5.131
     - 1.817 to 1.910
   * - request queue
     - 376
     - 4.908 to 5.183
     - 1.824 to 1.925
   * - ring node
     - 14
     - 4.872 to 4.975
     - 1.818 to 1.833
   * - other top flops
     - 48
     - 4.880 to 5.111
     - 1.821 to 1.902
   * - SRAM clock pins (estimate)
     - 16
     - 4.930 to 5.280
     - 1.835 to 1.983
   * - partition flops, four partitions
     - 17,952
     - 4.837 to 5.094
     - 1.787 to 1.884
   * - clock gates, top
     - 1
     - 4.523
     - 1.683
   * - clock gates, each partition (``u_part0``)
     - 17
     - 3.287 to 4.227
     - 1.211 to 1.567
   * - ``clk_ring``, top flops
     - 18
     - 2.595 to 3.350
     - 0.968 to 1.244
   * - ``clk_ring``, partition flops
     - 1,612
     - 3.766 to 4.115
     - 1.412 to 1.554

The latest sinks at ss are three FIFO write-data registers that have a clock buffer of their own beside the SRAM data
pins (up to 5.321 ns); the earliest are read capture registers (4.771 ns), now on two leaves for each SRAM (the read
leaf split of the final report stage, see the top closure record). At ff every group lies within 0.20 ns. ``clk_ring``
has no skew limit in the specification; at its 50 ns period the paths between the top's and the partitions' ring
flops passed the sign-off run's slack check.

The same databases with the flow's single extraction (``make clock-report``, which the README quotes) give these:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Insertion at ss (ns)
     - Skew at ss (ns)
     - Insertion at ff (ns)
     - Skew at ff (ns)
   * - flow's ``6_final.spef`` at both corners
     - 5.205
     - 0.598
     - 2.091
     - 0.260
   * - the kit's max and min rules, per corner
     - 5.321
     - 0.551
     - 1.983
     - 0.196

The two extractions differ by 0.05 to 0.06 ns in skew. Both meet the 0.7 ns limit, the flow's with 0.102 ns to spare
at ss.

Unchecked: 48 top flops fall in no region, namely the crossing counter (37), the core reset synchronizer, the
``sample_bcr`` register and eight flops that synthesis left without a source name. Clock gates are reported and not
judged.
