Integration guide
=================

``tpg_top`` is a hard block of 3,200 x 2,000 um in sky130hd that you place in the chip as one macro. It routes met1 to
met5 and contains four instances of the hardened partition ``tpg_partition`` (``u_part0`` to ``u_part3``) and eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Its function at the ports is specified in the chapter Cukai-TPG interface.
This guide gives what you need to place it, connect its clocks, resets, test and supplies, and time it in the chip.

Every figure here comes from run R8, one ``make signoff`` on a clean clone of commit 5e85f93 that built release 1.1's
layouts and the patch of release 1.2, the databases from which the hand-off views of release 1.2 were written. What is still open is listed under Open
items, and figures that rest on the SRAM's typical-only Liberty view are marked as estimates.

Changes in release 1.2
----------------------

Release 1.2 changes the partition's neighbor OR so that a masked strip is never armed (Cukai-TPG specification,
section Neighbor flags), by a metal-only patch of release 1.1's routed partition. If you have integrated release 1.1,
take again:

* the top's GDS (``top/tpg_top.gds``), which merges the patched partition, and the partition's own GDS;
* the partition's timing views (``partition/tpg_partition_{ss,tt,ff}.lib``), its netlists and its parasitics;
* the top's timing models, written again through the partition's new views.

Nothing of the top's pins, outline, abstract (``top/tpg_top.lef``), supplies, constraints, netlists or parasitics
changes, and the top's own placement and wiring are release 1.1's (the top's frozen check keeps every layer). The partition's LEF is also
unchanged, byte for byte. The partition's views differ from release 1.1's where a path runs through the patched cone
(``scripts/views_compare.py``, slow corner):

.. list-table::
   :header-rows: 1

   * - Arc
     - Release 1.1
     - Release 1.2
   * - ``nbr_hi_in`` setup to ``clk_core``, rise
     - 0.378 ns
     - 1.078 ns
   * - ``nbr_hi_in`` hold to ``clk_core``, rise
     - -0.268 ns
     - -0.970 ns
   * - ``nbr_lo_in`` setup to ``clk_core``, rise
     - 0.477 ns
     - 0.993 ns
   * - ``nbr_lo_in`` hold to ``clk_core``, rise
     - -0.363 ns
     - -0.889 ns
   * - ``rst_core_n`` setup to ``clk_core``, fall
     - 3.006 ns
     - 3.538 ns

These inputs now pass an inverter and a NOR gate of a spare cluster before the armed registers. Every other arc moves by
15 ps or less (``nbr_hi_out`` and ``ring_out`` clock-to-output at ss by up to 14.6 ps, from coupling to the new wires),
and the input pin capacitances by 2.8 fF or less (``clk_ring``). 192 figures of the three views differ in all. The
budgets of the partition ports stay as in release 1.1, and the partition budget table below holds on release 1.2's
views.

Placing the block
-----------------

The block was built in R0 with its origin at the lower left corner, and the edges below are those of R0. Inputs enter on
the west edge and outputs leave on the east edge, so place it with the strip digitizers to its west and the serializer
and readout controller to its east. The abstract blocks every layer from nwell to met5 over the whole width and from y =
10.64 to 1,988.56 um, so no chip wire may cross the block. Every signal pin is a met3 rectangle of 1.2 x 0.3 um on the
die edge, on the met3 track grid (0.68 um pitch from 0.34 um).

Ports
-----

The budget is the largest delay that the block leaves to the chip outside the port, measured from the rising edge of the
port's clock at the block's registers. The written constraints count each budget from the clock arrival at the register
nearest the mean arrival inside the block (``-reference_pin``). Minimum delays are 0 ns, every input is taken as driven
by ``sky130_fd_sc_hd__buf_4`` and every output as loaded with 20 fF. The positions are the pin centres in um, read from
the block's LEF.

.. list-table::
   :header-rows: 1
   :widths: 30 8 18 14 30

   * - Ports
     - Edge
     - y (um)
     - Clock
     - Budget in ``func``
   * - ``clk_ring``, ``rst_core_n``, ``clk_core``, ``sample_bcr``, ``scan_en``, ``rst_ring_n``
     - west
     - 993.82 to 1,007.42, in that order 2.72 apart
     - 
     - none for the clocks and the asynchronous resets, input 5.0 ns on ``clk_core`` for ``sample_bcr`` and ``scan_en``
   * - ``sample_data[639:0]``
     - west
     - 48.62 to 1,950.58
     - ``clk_core``
     - input 5.0 ns
   * - ``scan_in[24:5]``
     - west
     - 264.18 to 1,738.42, five beside each partition
     - ``clk_core``, ``clk_ring``
     - input 5.0 ns
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``scan_in[4:0]``
     - west
     - 13.26 to 28.90
     - ``clk_ring``, ``clk_core``
     - ring input 25.0 ns, scan input 5.0 ns
   * - ``rd_data[31:0]``, ``rd_valid``, ``rd_ready``, ``l0_bcid[11:0]``, ``l0_valid``, ``l0_ready``
     - east
     - 304.30 to 695.98
     - ``clk_core``
     - input and output 6.2 ns
   * - ``tp_word[39:0]``, ``tp_valid``
     - east
     - 853.74 to 1,146.14
     - ``clk_core``
     - output 5.6 ns
   * - ``ring_out``, ``ring_busy``
     - east
     - 1,305.26 and 1,316.82
     - ``clk_ring``
     - output 25.0 ns
   * - ``scan_out[24:0]``
     - east
     - 1,327.70 to 1,594.26
     - ``clk_core``, ``clk_ring``
     - output 5.6 ns

Each ``sample_data`` bit and each partition ``scan_in`` sits at the height of the partition pin that it feeds, so strip
``s`` arrives at the height of its lane in partition ``s / 16``, rounded down (Top floorplan, section Pins). Scan chains
4, 9, 14, 19 and 24 shift on ``clk_ring`` and the others on ``clk_core``. In ``shift`` both clocks run at 50 ns and the
same budgets apply (Top floorplan, section Port budgets in shift mode).

Clocks
------

``clk_core`` runs at 12.475 ns (80.16 MHz) and ``clk_ring`` at 50 ns or slower, asynchronous to it. In ``shift`` both
run at 50 ns. The constraints take 0.37 ns of setup and 0.05 ns of hold uncertainty on both. Drive both clock pins from
your clock tree. In the timing model the ``clk_core`` pin loads 9.8 fF and the ``clk_ring`` pin 9.6 fF, because the
block's own root buffer sits behind each.

Inside the block the clock plan balances ``clk_core`` over the top's own flops, the 16 SRAM clock pins and the
partitions' flops (Top floorplan, section Clock tree). The table gives the arrival of the rising edge at each sink
group, counted from the clock pin of the block. It comes from the clock report on the hand-off views of run R8,
which reads the netlists of both levels with parasitics extracted at each corner and gives nominal delays without
derates. SRAM clock pin figures rest on the typical view's pin loads and are estimates.

.. list-table:: Clock arrival by sink group, run R8
   :header-rows: 1

   * - Group
     - Sinks
     - ss (ns)
     - ff (ns)
   * - ``clk_core``, top flops
     - 2,115
     - 5.232 to 5.692
     - 1.942 to 2.157
   * - ``clk_core``, SRAM clock pins (estimate)
     - 16
     - 5.325 to 5.687
     - 1.979 to 2.154
   * - ``clk_core``, partition flops
     - 18,112
     - 5.309 to 5.575
     - 1.975 to 2.072
   * - ``clk_core``, insertion delay over all sinks
     - 20,243
     - 5.692
     - 2.157
   * - ``clk_core``, skew over all sinks
     - 
     - 0.460
     - 0.215
   * - ``clk_ring``, all sinks
     - 1,630
     - 3.121 to 4.222
     - 1.146 to 1.581

The insertion delay and the skew meet the specification's 6.0 ns and 0.7 ns at both corners. The latest sink at ss is
a spare flop, ``spare_29_flop`` (5.692 ns), hung on its nearest leaf once the tree was built; the latest SRAM pin is the
write clock pin of ``u_fifo1_bank1`` (5.687 ns, an estimate), and the earliest sinks are read capture registers
(``u_fifo2_scanner.bank1_word[8]``, 5.232 ns). The regions, each SRAM pin and the clock gates are in
``reports/clock`` of the views. The README's 0.413 ns at ss comes from the same databases with the flow's single
extraction.

For the chip's clock tree, take the latency from the table above, not from the timing models. The models' clock tree
paths are wrong wherever a partition pin is the earliest or latest sink of a clock, and this is listed as open with the
reason "tool: write_timing_model drops a macro sink's own clock tree path". The model writer picks the earliest and the
latest sink of each clock pin by their whole latency, the partition's internal tree (its model's clock tree path)
included, but writes only the delay up to that sink. In R8's models the ``clk_ring`` maximum of the rising edge is 1.667
ns at ss, the arrival at ``u_part3/clk_ring``, while the partition's flops behind it arrive at 3.977 ns, and the
``clk_core`` paths of the falling edge are inverted alike at every corner. The views check stands in for the models'
tree paths: for every top model and clock pin it measures the earliest and latest arrival over the top's register and
macro clock pins under the conditions the model is written in, with a partition pin's own tree path added, passes a
value within 10% of the measure, reports the values that the defect explains as ``LISTED`` with that reason, and fails
any other deviation. The models carry no derates (see Views).

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous and active low. Each is brought into its own clock by a two-flop
synchronizer inside the block, which asserts at once and releases on the second clock edge. Both clocks must run while
either reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_core_n``
     - 8 cycles of ``clk_core`` (99.8 ns), and at least one ``clk_ring`` cycle plus 6 ns
     - every control register on ``clk_core``, with every strip masked afterwards
   * - ``rst_ring_n``
     - 4 cycles of ``clk_ring`` (200 ns at 50 ns)
     - the ring side of each update handshake, while the settings keep their values

The constraints bound the wire from each reset pin to its synchronizer to 6.0 ns. They also bound the assertion from the
pin through the synchronizer's clear to every register and clock-gate enable of its domain, the partitions' included, to
6.0 ns plus the clock latency of that register, so that the reset acts by the first clock edge at least 6 ns after the
fall (E0 and R0). On ``clk_ring`` that is the one register that passes the ring reset to every node. Neither path has a hold check. The ring reset also reaches ``ring_busy`` through gates alone, and that
path is held to one ring period less the port's output delay. A scan chain that ends on a synchronizer's last register
drives its ``scan_out`` from the cleared output, and that path is held to one period of the chain's clock less the
port's output delay. After a core reset the strips stay masked until you load
the register ring again with ``ring_update``. The first and last transfer at every port around each reset are given in
Cukai-TPG interface, section Resets.

Scan and test mode
------------------

Every functional flop is on one of 25 scan chains, each within one clock and one level. The spare flops
(``spare_*``) are not. Raise ``scan_en`` to shift, run both clocks
at 50 ns and use the ``shift`` constraints. ``scan_en`` is also the test enable of every clock gate, so the gated banks
shift with it. Hold ``scan_en`` low in functional operation.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chain
     - Clock
     - Flops
   * - 0 to 3
     - top chains 0 to 3
     - ``clk_core``
     - 488 to 490 each
   * - 4
     - top chain 4
     - ``clk_ring``
     - 18
   * - ``5k+5`` to ``5k+8``
     - chains 0 to 3 of ``u_part{k}``
     - ``clk_core``
     - 1,121 to 1,123 each
   * - ``5k+9``
     - chain 4 of ``u_part{k}``
     - ``clk_ring``
     - 403

The longest chain holds 1,123 flops, so one load takes 1,123 shift cycles (56 us at 50 ns).

Power
-----

The block has one supply net and one ground net, ``VDD`` and ``VSS``, on met5 only, as straps of 1.6 um that run east to
west from x = 10.12 to 3,189.64 um. ``VSS`` has 73 straps centred at y = 24.48 + 27.2k um and ``VDD`` 72 centred at y =
38.08 + 27.2k um, so the two alternate every 13.6 um. A 73rd ``VDD`` strap at y = 15.3 um ends at x = 1,042.24 um.
Inside, the straps join the met4 straps of the top's standard-cell areas, the partitions' met4 supply pins and the
SRAMs' ``vccd1`` and ``vssd1`` (Top floorplan, section Power grid). There is no ring. Since met5 is the top layer of the
kit, connect your supply to the straps on met5 at their ends along the west and east edges, or run your own met5 straps
onto them at the same pitch and offset.

The specification allows 3% of static drop per rail inside the block, shared out as 2.0% for the top and 1.0% inside
each partition. The sign-off runs measured it with ideal supplies at the block's met5 pins and the power of the bench's
workload at tt, in which each SRAM counts with 9.45 mW. That is the 4.45 mW of its typical Liberty view on the workload
with the specification's estimate of 5 mW per macro added to it. The drop figures are therefore estimates. The drop of
your own grid up to the block's pins comes on top of them.

.. list-table:: Static IR drop by rail, run R8
   :header-rows: 1

   * - Level
     - Rail
     - Worst drop
     - Share of 1.8 V
     - Limit
     - Worst place
   * - top
     - ``VDD``
     - 0.847 mV
     - 0.047%
     - 2.0%
     - ``u_fifo1_bank1.u_macro`` (2,362.33, 758.53)
   * - top
     - ``VSS``
     - 0.847 mV
     - 0.047%
     - 2.0%
     - ``u_fifo3_bank1.u_macro`` (2,362.33, 1,724.53)
   * - partition
     - ``VDD``
     - 0.187 mV
     - 0.010%
     - 1.0%
     - ``hold1499`` (7.36, 361.76)
   * - partition
     - ``VSS``
     - 0.193 mV
     - 0.011%
     - 1.0%
     - ``clkbuf_2_3_0_clk_core_regs`` (721.74, 233.92)

The whole block drew 207.4 mW at tt on that workload (R8). Of that, 185.6 mW is in the macros: each partition counts
with the 27.50 mW of its own sign-off run, and each SRAM with 9.45 mW, the 4.45 mW of its typical view plus the 5 mW
estimate, so the SRAM share is an estimate. The top's own cells draw the remaining 21.8 mW. The partition's drop above
comes from its own sign-off run in R8, on the patched partition.

Partition budgets
-----------------

Each partition is signed off against port budgets for the worst of its four placed contexts, derived from the routed
top of release 1.0 and the partition's own slack (Partition floorplan, section Port budgets). They stand in
``constraints/tpg_partition.sdc``, which the views keep as ``partition/tpg_partition.sdc``, and the same figures in the
partition's sign-off configuration. The table compares them with what the routed top asks of each port group, measured
by ``make partition-budgets`` in OpenSTA on the flat netlists of both levels with the parasitics of each corner and the
5% derates, on the hand-off views of run R8, in ``func`` and in ``shift``. Each figure is the worst over the four
partitions and both modes.

For setup, at ss, an input's figure is the latest arrival at the cells behind the partition pin, less the clock
arrival at the partition's reference register, and an output's is the period, plus that clock arrival, less the setup
uncertainty and the required time at the last cell inside the partition on the worst path out. The margin is the
maximum budget less the figure. For hold, at ff, an input's figure is the earliest arrival behind the pin less the
earliest clock arrival at the reference register, and an output's is that clock arrival, plus the hold uncertainty, less
the earliest time at which the top's hold check lets the last cell inside the partition change. The margin is the
figure less the minimum budget. Because each figure is taken at the cell behind the pin, it counts the partition's own
wire to the pin against the top.

.. list-table:: Partition budgets against the routed top, run R8 (generated by scripts/budget_table.py)
   :header-rows: 1

   * - Ports
     - Clock
     - Max (ns)
     - Top, ss (ns)
     - Margin (ns)
     - Min (ns)
     - Top, ff (ns)
     - Margin (ns)
   * - ``nbr_hi_in`` ``nbr_lo_in`` in
     - ``clk_core``
     - 3.10
     - 1.747
     - +1.353
     - -0.35
     - 0.300
     - +0.650
   * - ``rst_core_n`` in
     - ``clk_core``
     - 3.70
     - 2.551
     - +1.149
     - 0.00
     - 0.479
     - +0.479
   * - ``sample_bcr`` in
     - ``clk_core``
     - 8.20
     - 6.329
     - +1.871
     - 0.00
     - 0.247
     - +0.247
   * - ``sample_data[159:0]`` ``scan_in[3:0]`` in
     - ``clk_core``
     - 7.50
     - 5.324
     - +2.176
     - -0.15
     - 0.047
     - +0.197
   * - ``scan_en`` in
     - ``clk_core``
     - 25.00
     - 6.003
     - +18.997
     - 0.00
     - 0.154
     - +0.154
   * - ``ring_in`` ``rst_ring_n`` in
     - ``clk_ring``
     - 25.00
     - 3.521
     - +21.479
     - -0.35
     - 0.316
     - +0.666
   * - ``ring_shift`` ``ring_update`` in
     - ``clk_ring``
     - 29.00
     - 28.480
     - +0.520
     - 0.00
     - 0.334
     - +0.334
   * - ``scan_in[4]`` in
     - ``clk_ring``
     - 25.00
     - 6.488
     - +18.512
     - 0.00
     - 0.406
     - +0.406
   * - ``cand_strip[15:0]`` ``cand_valid[3:0]`` ``hit_data[31:0]`` ``hit_valid`` out
     - ``clk_core``
     - 8.00
     - 3.624
     - +4.376
     - -0.35
     - -0.187
     - +0.163
   * - ``nbr_hi_out`` ``nbr_lo_out`` out
     - ``clk_core``
     - 10.00
     - 4.015
     - +5.985
     - 0.10
     - 0.723
     - +0.623
   * - ``scan_out[3:0]`` out
     - ``clk_core``
     - 9.50
     - 8.671
     - +0.829
     - 0.00
     - 0.763
     - +0.763
   * - ``ring_busy`` out
     - ``clk_ring``
     - 38.40
     - 28.532
     - +9.867
     - -0.20
     - 0.773
     - +0.973
   * - ``ring_out`` out
     - ``clk_ring``
     - 29.00
     - 28.009
     - +0.992
     - 0.00
     - 0.790
     - +0.790
   * - ``scan_out[4]`` out
     - ``clk_ring``
     - 25.00
     - 8.977
     - +16.023
     - 0.00
     - 0.732
     - +0.732

Every margin is positive, the smallest +0.154 ns (hold of ``scan_en``). A negative margin would mean that the top
uses more than it left to the partition. ``scan_en`` is held constant in both
sign-off modes and changes only while the clocks stand still, so its figure is taken with the case analysis lifted and
its budget is the flow's bound on it. Pins with no path (``hit_data[0]``, which the partition holds at 0, the tied
``u_part0.nbr_lo_in`` and ``u_part3.nbr_hi_in``, and the unused ``u_part0.nbr_lo_out`` and ``u_part3.nbr_hi_out``) are
left out and listed in the report. ``make partition-budgets`` runs on the views that ``make views`` wrote, and ``make
partition-budgets-fails`` shows it failing on a ``sample_data`` setup budget cut to 1 ns, on a ``sample_data``
minimum budget raised to 2 ns, on a missing budget file, and, for the table, on a missing session.

Views
-----

``make views`` writes the hand-off into ``build/views`` from the routed databases that ``make signoff`` leaves, without
running the flow again, and reads every view once before it ends. It takes about five minutes with four threads.

.. code-block:: sh

   make signoff
   make views RUN_NAME=R8

.. list-table::
   :header-rows: 1

   * - File under ``build/views``
     - Contents
   * - ``top/tpg_top.gds``
     - the flow's GDS of the top, with the partition GDS and the kit's SRAM GDS merged in
   * - ``top/tpg_top.lef``
     - abstract from the routed top (``write_abstract_lef -bloat_occupied_layers``)
   * - ``top/tpg_top.v``, ``top/tpg_top_pg.v``
     - netlist for timing (antenna diodes kept, taps and fill left out) and netlist with supply pins for LVS
   * - ``top/tpg_top_{ss,tt,ff}.spef``
     - parasitics of each corner, extracted with the kit's OpenRCX rules of that corner
   * - ``top/tpg_top_{func,shift}.sdc``
     - constraints of each mode, written out plain by ``write_sdc`` from the routed top with its clock tree
   * - ``top/tpg_top_{ss,tt,ff}.lib``
     - timing model in ``func``, one corner per session, clock pins driven ideally
   * - ``partition/tpg_partition.gds``, ``.lef``, ``_{ss,tt,ff}.lib``
     - the partition's GDS and the abstracts of ``make partition-views`` (slow, typ and fast), copied
   * - ``partition/tpg_partition.sdc``, ``_{func,shift}.sdc``
     - the partition's constraints with its budgets as signed off, and written out plain for each mode
   * - ``partition/tpg_partition.v``, ``_pg.v``, ``_{ss,tt,ff}.spef``
     - the partition's netlists and parasitics, as for the top
   * - ``reports/clock``, ``reports/budgets``
     - the clock report of both levels at ss and ff and the budget report at ss, logs and CSV
   * - ``MANIFEST.txt``
     - every file with its checksum, run, commit and source database and the source's checksum, and the verdicts of the
       reports

Every text view begins with a header comment that names its run, the commit that built its database, the database and
the commit at which it was written, with the caveats of that view. The run names come from ``RUN_NAME`` and
``PARTITION_RUN_NAME``, the commits from ``git rev-parse`` of ``SOURCE_COMMIT`` and ``PARTITION_SOURCE_COMMIT``
(``HEAD`` unless you set them), and the constraints are taken from the repository as committed at those commits. The
views of R8 were written in the clean clone of commit 5e85f93 that ``make signoff`` had built, with:

.. code-block:: sh

   make views RUN_NAME=R8

Every input is a make variable: ``TOP_WORK`` and ``PARTITION_WORK`` (or ``VIEWS_TOP_RESULTS``,
``VIEWS_PARTITION_RESULTS`` and ``VIEWS_PARTITION_VIEWS`` for other folders), each database and GDS on its own
(``VIEWS_TOP_ODB``, ``VIEWS_TOP_GDS``, ``VIEWS_PARTITION_ODB``, ``VIEWS_PARTITION_GDS``), ``VIEWS_SRAM_LIBERTY``, the
kit folders ``VIEWS_KIT_LIBS`` and ``VIEWS_RULES``, and the output folders ``VIEWS_OUT`` and ``VIEWS_WORK``.

``make views-check`` reads the views in the tools that consume them. OpenSTA links each level's netlist with the Liberty
views of a corner (the partitions and SRAMs by their views at the top), reads the SPEF and fails on any driven net that
it leaves unannotated, reads the SDC and reports the worst setup and hold path, at ss, tt and ff in ``func`` and at ss
in ``shift``. It then reads the level's own timing model and holds its pins to the netlist's ports and its clock tree
paths to values above zero. KLayout reads both GDS and both LEF: one top cell each, four partitions and eight SRAMs in
the top, neither of them empty, the merged partition equal to the partition's own GDS, and every netlist port and both
supplies as LEF pins. The manifest is held to the files and their checksums. ``make views-check-fails`` shows the check
failing on a copy of the views with a truncated SPEF and GDS and a missing Liberty view. On the views of R8 every
session passed. The worst setup slack read from the views was +1.010 ns at ss for the top and +0.370 ns for the
partition (+0.370 ns in its sign-off run); the worst hold slack at ff was +0.064 ns for the top and +0.109 ns for the
partition alone, where its sign-off run, with its own extraction, reads +0.108 ns.

These limits of the views stand:

* The kit provides OpenRCX rules for each corner (``rules.openrcx.sky130A.{max,nom,min}.calibre``), the ones that the
  sign-off runs take. The platform has one set, which the flow's own ``6_final.spef`` uses. Every SPEF of the views is
  extracted per corner. The partition's Liberty views, however, were written by ``make partition-views`` from the flow's
  single extraction at every corner.
* The partition's Liberty views are written from a copy of its SDC with a driving cell on the data inputs only and a
  transition on the clock ports, so their ``clk_core`` clock tree path at ss (2.146 to 2.371 ns, rising edge) is close
  to the flat latency behind the partition pin (2.227 to 2.417 ns nominal in the clock report of the views).
* The timing models carry no derates, because write_timing_model leaves out the 5% derates of the constraints, in the
  partition's models as in the top's. Derate them as you derate your own cells. The SRAM has a typical view only, so
  every SRAM arc in the top's models at ss and ff is an estimate.
* The models cover ``func`` only. They list ``VDD`` and ``VSS`` as inputs without arcs, as write_timing_model writes
  them.
* The written SDC names registers inside the block as reference pins and timing exceptions, so it serves the block's
  netlist and not a chip netlist that holds the block as a macro.

Open items
----------

Release 1.2 (tag ``1.2``, run R8) signs both levels off, with ``signoff run --release`` passing at both, and
``signoff/pending`` is empty because nothing is waived. These stand as found:

* Clock slew margin at the top: 136.85 ps at tt against the 150 ps limit, at ``spare_28_flop`` on the leaf
  ``clknet_leaf_51_clk_core_top`` in the east strip, whose registers all read 135.9 to 136.9 ps; a margin of 10% asks
  for 135 ps. The leaf's ``clkbuf_16`` drives 717 um of wire, to two far-register buffers 190 um away and two spare
  flops about 107 um away. A fix needs base layers, which release 1.2 keeps as in release 1.1.
* The top's timing models: write_timing_model drops a partition's own clock tree path where a partition pin is the
  earliest or latest sink, listed with the reason "tool: write_timing_model drops a macro sink's own clock tree path"
  (see Clocks). The views check stands in for the models' clock tree paths. The defect was tried again on R8's
  views and stands: 4 of 8 clock tree paths at ss and 3 of 8 at tt and ff are listed.
* The request queue's own floor of the retirement latency cannot be reached from the ports, because the top raises the
  setting to D first, so the top's coverage is 263 of 264 branches.
* Two surviving mutants at the top and one in the partition in R8, and a third at the top in the coverage run of the
  change, a redundant term that also survives on release 1.1's RTL, each argued in the mutants record under ``runs/``.
* The cell counts are above the plan at both levels: 17,875 per partition (plan 14,000) in release 1.1's layout, which
  release 1.2 keeps, and 12,375 at the top (plan 9,000) after synthesis, the top's by unit in the run record Top
  synthesis; both outlines are met.
* Every SRAM figure (power, IR drop, read timing) rests on the kit's typical-only Liberty view and is an estimate.
