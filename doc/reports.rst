Timing reports across the levels
================================

The core is timed by the sign-off command one level at a time. The top sees each partition through its Liberty view, so
its figures leave out the partition's registers, its internal clock tree and the paths that run through two partitions.
Three scripts of the project cover what spans both levels: a clock report of ``clk_core`` over every sink, the share
of hold buffers in the standard-cell area, and flat timing of the top with its four partitions and the parasitics of
each level. They read the final databases of both levels and judge these targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Report
   * - Insertion delay from the ``clk_core`` port to any flop or SRAM clock pin
     - 6.0 ns at ss and ff
     - clock report
   * - Skew over all ``clk_core`` sinks, SRAM clock pins included
     - 0.7 ns at ss and ff
     - clock report
   * - Hold buffers in the standard-cell area, at each level and in total
     - 8%
     - hold-buffer share
   * - Setup at ss, hold at ss and ff, in ``func`` and ``shift``, flat with extracted parasitics
     - slack of 0 ns
     - flat timing

Running the reports
-------------------

The targets are in ``flow/common/reports.mk``. Each run prints its progress, one ``PASS`` or ``FAIL`` line for every
item it judges, and a final verdict line, and it exits non-zero when any item fails. A missing database, SPEF or
Liberty file is a failure, so the top targets fail plainly until the routed top exists.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Run time
   * - ``make clock-report-partition``
     - the partition's own latency L_p and skew at ss and ff, from its ``clk_core`` pin
     - 15 s
   * - ``make clock-report``
     - insertion delay and skew by sink group over both levels at ss and ff
     - about 70 s
   * - ``make hold-share-partition``
     - the hold-buffer share of the partition
     - 1 s
   * - ``make hold-share``
     - the share of the top, of the partition and of the whole core (top and four partitions)
     - 2 s
   * - ``make flat-timing``
     - flat timing in four sessions: ``func`` and ``shift``, each at ss and ff
     - about 2.5 min
   * - ``make clock-report-fails``, ``hold-share-fails``, ``flat-timing-fails``
     - show each report failing on its bad inputs (see below)
     - 10 s, 3 s, 40 s

The run times were taken with four threads on the routed partition of run P5 and, for the top targets, on the placed
top of run T5. Outputs go to ``build/reports``: the netlists and one log per session, ``clock/LEVEL_CORNER.csv`` with
the figures of every sink group, and ``flat/MODE_CORNER_paths.rpt`` with the worst paths and every named path in full.

The inputs are make variables. Set them on the command line to report on another run.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``REPORT_PARTITION_RESULTS``
     - ``build/partition/results/sky130hd/tpg_partition/base``
   * - ``REPORT_TOP_RESULTS``
     - ``build/top/results/sky130hd/tpg_top/base``
   * - ``REPORT_PARTITION_ODB``, ``REPORT_PARTITION_SPEF``
     - ``6_final.odb`` and ``6_final.spef`` of the partition results
   * - ``REPORT_TOP_ODB``, ``REPORT_TOP_SPEF``
     - ``6_final.odb`` and ``6_final.spef`` of the top results
   * - ``REPORT_SRAM_LIBERTY``
     - the run-time copy of the SRAM view in ``build/top/views``

.. code-block:: sh

   make clock-report-partition REPORT_PARTITION_RESULTS=build/partition_p5/results/sky130hd/tpg_partition/base

Every session loads one corner only (``sky130_fd_sc_hd__ss_100C_1v60`` or ``sky130_fd_sc_hd__ff_n40C_1v95``), because
views of several corners mix in one session. The SRAM has a typical view only, which the constraints derate by 10%, so
every SRAM figure is an estimate.

Netlists
~~~~~~~~

The flow's ``6_final.v`` leaves out the antenna diodes, while ``6_final.spef`` routes some nets through the diode pins.
Read together, 27 nets of the partition of run P5, clock nets among them, lose the part of their wiring behind a
diode. The
targets therefore write each level's netlist from ``6_final.odb`` with the diodes kept and the taps and fill left out,
and the SPEF of the same database then annotates every net.

Clock report
------------

``scripts/clock_report.tcl`` runs in OpenSTA (``sta``). It links the top with the four partitions, reads each level's
SPEF (the partition's once under every ``u_partK``) and the top constraints in ``func`` with the clocks propagated. It
then removes the 5% derates, so that every figure is a nominal delay at the corner, and reads the arrival of the rising
edge at every clock pin of an edge-triggered register or SRAM, counted from the ``clk_core`` port. Clock gates are
part of the tree and are no sinks.

.. list-table::
   :header-rows: 1

   * - Sink group
     - Clock pins
   * - ``u_part0 flops`` to ``u_part3 flops``, and all four as ``partition flops``
     - every partition flop on ``clk_core`` (4,488 in each partition of run P5)
   * - ``SRAM clock pins``
     - ``clk0`` and ``clk1`` of ``u_fifo{k}_bank{b}.u_macro``, 16 in all
   * - ``top flops``
     - every other flop on ``clk_core``

For every group the report gives the number of sinks and the earliest, mean and latest arrival. Insertion delay is the
latest arrival over all groups and skew is the latest minus the earliest. For each partition it also gives the arrival
at its ``clk_core`` pin and the latency behind that pin, which is L_p in its placed context. The report fails when
``clk_core`` misses a group, reaches fewer than the 16 SRAM clock pins, or breaks either limit at either corner.
``clk_ring`` is reported the same way for information and is not judged.

With ``clock-report-partition`` the script links the partition alone under its own constraints and reports L_p from its
``clk_core`` pin. The top's clock plan takes L_p from this report. The same limits apply there, since a partition that
breaks them alone cannot meet them at the top.

Hold-buffer share
-----------------

``scripts/hold_share.tcl`` runs in OpenROAD and reads each level's ``6_final.odb``. A cell counts as hold repair when
the leaf of its hierarchical name starts with ``hold`` (``repair_timing`` names its cells ``hold<N>``, and the flow's
own hold fixes at the ports are ``hold_port_*``), or when its master is a delay cell (``dlygate``, ``dlymetal`` or
``clkdlybuf``) under any name. No register of the RTL has a name that starts with ``hold``. The standard-cell area is that of every core cell except
well taps, fill, decap and antenna diodes, which the report lists as left out. It judges the share of the partition, of
the top and of the whole core, where the partition counts four times.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in OpenSTA, one session for each mode and corner. It links ``tpg_top`` with the
partition netlist, reads the top SPEF and the partition SPEF under each ``u_partK`` with ``read_spef -path``, and reads
``constraints/tpg_top.sdc`` with ``SIGNOFF_MODE`` set and the tree marked as built. The ring crossing exceptions of the
partition, the block of ``constraints/tpg_partition.sdc`` from ``crossing_bound`` to its end, are then applied under
every instance with ``ring_node`` prefixed by the instance name. That block may hold only ``set``, ``set_max_delay``
and ``set_false_path``, and each of its cell patterns must match under every instance.

The session fails before any timing on:

* a missing input file, a warning or error while linking, a partition instance that is not ``tpg_partition``, an SRAM
  that is not linked to its view, or a leaf cell without a Liberty cell;
* any warning while reading a SPEF, except a partition port that the top leaves open (``u_part0.nbr_lo_out`` and the
  like), which is counted;
* a net with loads that has no parasitics, or only part of them. The limit is 0. Drivers whose net reaches no load
  (dummy loads of the tree, unused tie outputs, the SRAMs' unused ``dout0``) are counted apart;
* any warning or error while reading the constraints, except that ``clk_core`` and ``clk_ring`` have no common period;
* any finding of ``check_setup`` (unconstrained endpoints, unclocked registers, loops, multiple clocks).

It then judges these slacks, each against 0 ns:

.. list-table::
   :header-rows: 1

   * - Item
     - Paths
     - Checks
   * - WNS and TNS of the session
     - every path, printed as a ``SLACK`` line
     - setup at ss, hold at ss and ff
   * - Neighbor hop, six of them
     - ``nbr_hi_out`` of ``u_partK`` to the registers behind ``nbr_lo_in`` of ``u_partK+1``, and ``nbr_lo_out`` of
       ``u_partK+1`` to those behind ``nbr_hi_in`` of ``u_partK``
     - as above
   * - SRAM write, for each of the eight macros
     - into ``din0``, ``addr0``, ``wmask0``, ``csb0`` and ``web0``
     - as above
   * - SRAM read address
     - into ``addr1`` and ``csb1``
     - as above
   * - SRAM read data
     - out of ``dout1`` into its register
     - as above
   * - 3 ns read
     - the read data setup slack with the view's ``clk1`` to ``dout1`` arc replaced by the 3 ns of the simulation model
     - setup at ss

A named path that does not exist is a failure. Each is printed as a ``PATH`` line with its start and end point, and in
full in the path report.

Failure cases
-------------

Each ``-fails`` target builds its bad inputs under ``build/reports/faulty`` and succeeds only if the report fails on
each of them with the expected line.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Expected failure
   * - ``clock-report-fails``
     - ``tests/cases/clock_report_faults.tcl`` gives the leaf buffer in front of ``u_hit_start/armed[0]`` the master
       ``clkdlybuf4s50_1``
     - partition skew at ss over 0.7 ns (1.02 ns on run P5)
   * -
     - a top netlist that does not exist
     - ``REPORT_TOP_NETLIST names no file``
   * - ``hold-share-fails``
     - ``tests/cases/hold_share_faults.tcl`` adds 1,600 ``hold<N>`` delay cells and turns 100 placement buffers into
       delay cells that keep their names
     - partition share over 8% (8.56% on run P5), with the 100 renamed cells counted
   * -
     - a top database that does not exist
     - ``HOLD_TOP_DB names no file``
   * - ``flat-timing-fails``
     - ``tests/cases/flat_timing_top.sdc`` holds one leaf clock buffer of ``u_part1`` at 3 ns,
       ``tests/cases/flat_timing_spef.tcl`` leaves the net ``u_ring_node/request`` out of the partition SPEF, and
       ``tests/cases/flat_timing_partition.sdc`` names a ring node that does not exist
     - hold of the hop from ``u_part0`` to ``u_part1``, four nets without parasitics, and a partition exception that
       matches no cell
   * -
     - a top SPEF that does not exist
     - ``REPORT_TOP_SPEF names no file``

``flat-timing-fails`` needs a top database and SPEF. Until the routed top exists, you can point ``REPORT_TOP_ODB`` at
a placed top and ``REPORT_TOP_SPEF`` at parasitics estimated from its placement (``estimate_parasitics -placement
-spef_file``), as was done with run T5. The faults are checked by their own lines, since a placed top fails on its own.

What the reports do not check
-----------------------------

* The top's SPEF and the partition's SPEF come from one extraction each, and the same file is read at both corners.
  The sign-off command extracts again with the slow and fast RC corners, so flat slack here is not corner-exact.
* Port budgets in the flat session count from ``at_mean_arrival`` over every register of both levels, and in OpenSTA
  the SRAM clock pins count among them. The top's own sign-off counts from its own registers, so the two can differ by
  up to the skew.
* In the flat session the top's crossing rule (every path between the two clocks that does not end at a port is a
  synchronizer input) also matches paths inside the partitions. A crossing without a synchronizer inside a partition is
  therefore not caught here, only by the crossing check of the partition's sign-off.
* Pulse width, slew, capacitance and fanout are not checked flat, nor are the typical corner and the SRAM's own
  timing at the fast and slow corners, for which it has no view.
* The clock report judges nominal arrivals of the rising edge. On-chip variation is left to flat timing, which keeps
  the derates. The SRAM clock pin loads come from the typical view.
* A hold buffer that a later step renamed and that is not a delay cell is not counted.
* The partition's port budgets are not compared with the flat paths.

Figures of the partition
------------------------

``clock-report-partition`` and ``hold-share-partition`` were run on the routed partition of run P5. The top reports
have only been run on the placed top of run T5, which has no tree, no scan and no routing, to try the scripts. Those
figures mean nothing and are not given.

.. list-table:: Partition clock latency L_p from its ``clk_core`` pin, nominal, run P5
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
   * - ss
     - ``clk_core``
     - 4,488
     - 2.463
     - 2.576
     - 2.723
     - 0.260
   * - ff
     - ``clk_core``
     - 4,488
     - 0.948
     - 1.019
     - 1.038
     - 0.090
   * - ss
     - ``clk_ring``
     - 403
     - 2.507
     - 2.627
     - 2.795
     - 0.288
   * - ff
     - ``clk_ring``
     - 403
     - 0.958
     - 1.006
     - 1.056
     - 0.099

The partition's hold repair inserted 581 ``dlygate4sd3_1`` cells (545 after the tree and 36 after global routing, as
the flow's log reports), 5,815.6 um2 of 250,355.1 um2 of standard cells, a share of 2.32%. The taps, 268 antenna diodes
and the fill were left out.
