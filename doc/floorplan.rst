Partition floorplan
===================

The partition ``tpg_partition`` is a rectangle about 2.2 times as wide as it is high, hardened once and placed four times
in R0 at the west edge of the top. Its layout follows the data flow of the strips. Each strip has a lane that runs west to
east, strip 0 at the south edge and strip 15 at the north edge. Samples enter on the west edge at the height of their
lane, candidates and hit words leave on the east edge, and ``clk_core`` enters at the middle of the east edge, where the
top's clock spine runs. The neighbor flags and the register ring cross the 30 um channels between partitions on the south
and north edges.

The flow is OpenROAD-flow-scripts on sky130hd with the settings in ``flow/partition/config.mk`` and the hooks beside it.
All sizes are in um.

Outline
-------

The outline is computed from the synthesized area of run P3 (``SHAPER_WINDOW`` = 6), with the scan flops that the flow
swaps in after synthesis, at 50% utilization of the core and an aspect ratio of 2.2.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Synthesized cell area
     - 189,274 um2
     - the flow's synthesis statistics of run P3, 16,999 cells
   * - Flip-flops
     - 4,958
     - all ``sky130_fd_sc_hd__dfxtp_1``
   * - Scan increment
     - 31,017 um2
     - 4,958 times 6.256 um2, from ``dfxtp_1`` (20.019) to ``sdfxtp_1`` (26.275)
   * - Cell area with scan
     - 220,291 um2
     -
   * - Core area at 50%
     - 440,582 um2
     - twice the cell area with scan
   * - Core height
     - 448.80
     - sqrt(440,582 / 2.2) = 447.5, rounded to 165 rows of 2.72
   * - Core width
     - 982.10
     - 440,582 / 448.80 = 981.7, rounded up to 2,135 sites of 0.46
   * - Margin
     - 5.52 west and east, 5.44 south and north
     - 12 sites and 2 rows between core and die, for the pin stubs
   * - Die
     - 993.14 x 459.68
     - aspect ratio 2.16

Synthesis maps with ABC's speed script and an empty adder map (``SYNTH_ARGS`` empty, ``ABC_AREA = 0``, ``ADDER_MAP_FILE``
empty). Against ``-noabc`` it gives 42% fewer cells and 9% less area and more setup slack after placement, because the
shaper's adders are short. The enable flops ``edfxtp`` and ``edfxbp`` are not used, because their scan twin ``sedfxbp`` is
slower than a mux ahead of ``sdfxtp``.

The present RTL synthesizes to 193,939 um2 in 17,875 cells, of which 708 are buffers (3,742 um2) and 2 are tie cells, with
4,891 flip-flops and 18 clock gates. With scan that fills the same core to 50.9%. Run P4 placed it at
51.6% of the core after detailed placement, port and repair buffers included and taps left out.

The first estimate was 189,000 um2 of core (910 x 415). The core is 17% larger, mostly for the group queue of the hit
merger (38,200 um2), the ring node (18,800 um2, 800 flip-flops) and the 16 shapers (4,100 um2 each). Four partitions with
three channels of 29.92 stack to 1,928.48, which fits the top's planned die height of 2,000.

.. list-table:: Outline in the database
   :header-rows: 1

   * - Item
     - Lower left
     - Upper right
   * - Die
     - (0, 0)
     - (993.14, 459.68)
   * - Core
     - (5.52, 5.44)
     - (987.62, 454.24)
   * - Rows
     - 165 rows of 2,135 ``unithd`` sites
     - every row starts at x = 5.52, on the site grid

The core origin is a whole number of sites and rows, so the partition's rows fall on the top's rows when the top places
the partition on its own row and site grid. ``flow/partition/floorplan.tcl`` stops the flow if a row is off that grid.

Pins
----

``flow/partition/pins.tcl`` places every port with ``place_pin``, finding each group by its port names. West and east pins
are on met3, south and north pins on met2, each snapped to the nearest track.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position
   * - West
     - ``sample_data[10s+9:10s]`` of strip ``s``
     - ten pins 1.36 apart at the middle of lane ``s``, which is one sixteenth of the core high (28.05)
   * - West
     - ``sample_bcr``, ``scan_en``, ``scan_in[4:0]``
     - 1.36 apart, centered on the boundary between lanes 7 and 8 (y = 229.84)
   * - East
     - ``clk_core``
     - middle of the edge (y = 230.18 on its track)
   * - East
     - ``hit_valid``, ``hit_data[31:0]``
     - 1.36 apart downward from 8 below the clock pin
   * - East
     - ``cand_valid[3:0]``, ``cand_strip[15:0]``
     - 1.36 apart upward from 8 above the clock pin
   * - East
     - ``clk_ring``, ``rst_core_n``, ``rst_ring_n``, ``ring_shift``, ``ring_update``, ``ring_busy``
     - 2.04 apart upward from 40 above the clock pin
   * - East
     - ``scan_out[4:0]``
     - 1.36 apart upward from 56 above the clock pin
   * - South
     - ``nbr_lo_in``, ``nbr_lo_out``
     - x = 397.21 and 399.97 (0.40 of the width)
   * - North
     - ``nbr_hi_out``, ``nbr_hi_in``
     - x = 397.21 and 399.97
   * - South
     - ``ring_in``
     - x = 496.57 (half the width)
   * - North
     - ``ring_out``
     - x = 496.57

Because every copy is placed in R0 with the same x, ``nbr_hi_out`` of partition ``k`` lies straight below
``nbr_lo_in`` of partition ``k+1``, ``nbr_lo_out`` of partition ``k+1`` straight above ``nbr_hi_in`` of partition ``k``,
and ``ring_out`` straight below the next ``ring_in``. Each hop is a straight crossing of the channel.

Power grid
----------

``flow/partition/pdn.tcl`` builds one grid on the nets ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Role
   * - met1
     - rails of 0.48 along every row
     - cell supplies
   * - met4
     - straps of 1.6, 46 apart for each net, ``VDD`` and ``VSS`` alternating every 23, first at x = 11.5
     - supply pins of the partition, joined to every rail by via stacks

No partition wire lies above met4. The top crosses the met4 straps with its own met5 straps and joins them there.

The partition's share of the static drop is 1.0% of 1.60 V at the slow corner, 16 mV. Take 20 mW for the partition,
12.5 mA over the core of 440,766 um2. Each rail carries the current of one row, 7.7e-8 A per um of length, and its
resistance is 0.26 ohm per um (0.125 ohm per square at 0.48 width). Between two straps of one net, 46 apart, the drop at
the middle is 7.7e-8 x 0.26 x 46^2 / 8 = 5.3 uV. Each net has about 1,800 rail and strap crossings, so a via stack of
about 8 ohm carries 7 uA and drops 0.06 mV. The grid inside the partition therefore uses well under a tenth of its share,
and the strap pitch is set by the top's met5 connection and by routing room on met4, where two straps take about 10% of
the tracks. The current in a rail, 0.15 mA, is a tenth of its limit of 1.3 mA (2.8 mA per um of width).

Well taps (``sky130_fd_sc_hd__tapvpwrvgnd_1``) are placed by ``flow/partition/tapcell.tcl`` in a checkerboard 14 apart,
so that no cell is more than 15 from a tap along its wells.

Port budgets
------------

Every port delay counts from the mean clock arrival at the partition's registers (``at_mean_arrival`` in
``constraints/tpg_partition.sdc``), and the top's own budgets count from the mean arrival at the top's registers. The
clock plan balances both to one target arrival, so the two means differ by at most the skew limit of 0.7 ns over all of
``clk_core``. A budget for a path from or to a top register therefore carries 0.7 ns of skew. A path from or to a top port
carries the top's port delay instead (5.0 in and 5.6 out, 25.0 for the ring ports).

The first budgets were estimated from the top floorplan, at about 1 ns per mm of repeated wire. Release 1.1 derives them
from the routed top instead. For every port group the budget is the line between two measured figures, both taken for the
worst of the four placed contexts in run R5:

* the top's use, measured by ``make partition-budgets`` on R5's hand-off views over both levels (integration guide,
  section Partition budgets): at ss the latest arrival behind an input pin or the time from an output pin to the top's
  capturing register, at ff the earliest arrival or the latest time the top's hold check allows;
* the partition's own slack at the port, from the partition alone with its R5 parasitics and constraints, at ss for setup
  and at ff for hold.

Their sum, the surplus, does not depend on where the line is drawn. A budget stays where it already leaves both sides at
least 0.5 ns of setup margin and 0.1 ns of hold margin. Otherwise it moves so that the surplus is shared about evenly,
rounded to 0.1 ns (0.05 ns for hold). A minimum budget whose top margin was negative takes -0.35 ns instead, the half of
the 0.7 ns skew limit that the neighbor flags already carry, and the partition's hold repair restores its own side. The
scan ports of the ring chain and ``scan_en`` are timed at 50 ns only, so they take half of that period, as the ring ports
do. The surplus of a clocked port always fits the period: the partition's part, the top's use and the uncertainty add up
to the period less the surplus.

.. list-table:: Port budgets and their basis in run R5 (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - Max
     - Top ss
     - Partition ss
     - Min
     - Top ff
     - Partition ff
   * - ``sample_data``, ``scan_in[3:0]`` in
     - ``clk_core``
     - 7.5 (was 5.5)
     - 5.309
     - 4.215
     - -0.15 (was 0)
     - 0.056
     - 0.193
   * - ``sample_bcr`` in
     - ``clk_core``
     - 8.2 (was 6.1)
     - 5.903
     - 4.450
     - 0
     - 0.122
     - 0.140
   * - ``scan_en`` in
     - ``clk_core``
     - 25.0 (was 6.1)
     - 6.394
     - not timed
     - 0
     - 0.122
     - not timed
   * - ``scan_in[4]`` in
     - ``clk_ring``
     - 25.0 (was 5.5)
     - 6.473
     - 42.708
     - 0
     - 0.398
     - 0.162
   * - ``nbr_lo_in``, ``nbr_hi_in`` in
     - ``clk_core``
     - 3.1
     - 1.577
     - 5.364
     - -0.35
     - 0.381
     - 0.226
   * - ``nbr_lo_out``, ``nbr_hi_out`` out
     - ``clk_core``
     - 10.0
     - 3.799
     - 0.506
     - 0.1 (was -0.35)
     - 0.552
     - -0.003
   * - ``rst_core_n`` in
     - ``clk_core``
     - 3.7 (was 2.5)
     - 2.304
     - 2.637
     - 0
     - 0.370
     - 0.481
   * - ``cand_*``, ``hit_*`` out
     - ``clk_core``
     - 8.0
     - 9.659
     - 2.526
     - -0.35 (was 0)
     - -0.104
     - 0.235
   * - ``scan_out[3:0]`` out
     - ``clk_core``
     - 9.5
     - 8.777
     - 38.261
     - 0
     - 0.611
     - 0.342
   * - ``scan_out[4]`` out
     - ``clk_ring``
     - 25.0 (was 9.5)
     - 9.246
     - 38.416
     - 0
     - 0.928
     - 0.457
   * - ``ring_in``, ``rst_ring_n`` in
     - ``clk_ring``
     - 25.0
     - 3.668
     - 22.186
     - -0.35 (was 0)
     - -0.118
     - 0.322
   * - ``ring_shift``, ``ring_update`` in
     - ``clk_ring``
     - 29.0
     - 28.434
     - 17.584
     - 0
     - 0.123
     - 0.428
   * - ``ring_out`` out
     - ``clk_ring``
     - 29.0
     - 27.555
     - 19.492
     - 0
     - 0.379
     - 0.250
   * - ``ring_busy`` out
     - ``clk_ring``
     - 38.4 (was 29.5)
     - 29.397
     - 18.023
     - -0.2 (was 0)
     - 0.009
     - 0.409

The top's figures at ff are minimum delays, so its hold margin is the figure less the minimum budget, and its setup
margin is the maximum budget less its figure at ss. The partition's figures are its slack against the old budgets. The
scan ports and ``scan_en`` are timed in ``shift`` only, at 50 ns, so their partition slack is read there; ``scan_en`` is
held constant in both sign-off modes and is timed only in the flow, whose bound is described under Timing modes.

The hit words are the one group that the routed top missed by more than its surplus: in R5 the top used 9.659 ns against
the 8.0 ns budget, with only 2.526 ns of partition slack behind it. No budget could hold that path with a margin on both
sides, and its cause lay in the top (Top floorplan, section Hit words). The top now registers each hit word beside the
partition, so its use of these ports is a short wire and a register's setup, and the budget stays. The minimum budget
takes the skew share, because the top's hold check needed 0.104 ns more than the old budget of 0 allowed.

Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and outputs carry 20 fF.

Timing modes
------------

The constraints have three modes, chosen by ``SIGNOFF_MODE``. Sign-off runs ``func`` and ``shift``, which hold
``scan_en`` at 0 and 1 by case analysis. The flow sets ``flow`` (an unset variable also gives it), which is ``func`` with
``scan_en`` left free. Repair then buffers the ``scan_en`` net, and the shift paths from each flop to the scan input of the
next are timed at the core period and get hold repair. Because ``scan_en`` changes only while the clocks stand still
between shift and capture, the flow bounds it with ``set_max_delay`` of 50.0 ns, one shift period, into the registers of
both clocks. OpenSTA counts the port's input delay of 25.0 ns into that path, so the partition keeps the other half of
the period for its ``scan_en`` tree.

Crossings
---------

The only paths between ``clk_core`` and ``clk_ring`` are in the ring node. Each gets ``set_max_delay
-ignore_clock_latency`` of one core period (12.475 ns) and ``set_false_path -hold``. There is no clock group.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Reason
   * - ``u_ring_node/request``
     - ``u_ring_node/u_request_sync/stage1``
     - first stage of a two-flop synchronizer on ``clk_core``
   * - ``u_ring_node/acknowledge``
     - ``u_ring_node/u_acknowledge_sync/stage1``
     - first stage of a two-flop synchronizer on ``clk_ring``
   * - ``u_ring_node/shift_register``
     - ``u_ring_node/settings``
     - the shadow copy loads two core edges after the synchronized request at the earliest, while the shift register
       holds still

Scan chains
-----------

``flow/common/scan_replace.tcl`` swaps every flop for ``sdfxtp`` after the floorplan, ties each scan enable to
``scan_en`` and loops each scan data pin to its own output until the chains exist. ``flow/common/scan_stitch.tcl``
stitches the chains after global placement. It sorts the flops of each clock along a snake of bands two rows high,
alternately west to east and east to west, cuts the ``clk_core`` snake into four chains of equal length and keeps the
``clk_ring`` flops as one chain. The two stages of every synchronizer stay next to each other in that order, so no chain
ends on a first stage. Each ``scan_out`` is moved from its tie cell in the RTL to the last flop of its chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 3
     - ``clk_core``
     - 1,121 to 1,123 each
   * - 4
     - ``clk_ring``
     - 403

Spare cells
-----------

Spare cells let a later metal-only change add or alter logic without new base layers. ``flow/common/spares.tcl`` places
40 clusters after global placement, on an even grid of 10 columns by 4 rows about 100 um apart, each on a single row
segment clear of blockages. A cluster has ten cells side by side:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Connections
   * - ``sky130_fd_sc_hd__conb_1``
     - 1
     - ``LO`` ties every input of the cluster
   * - ``sky130_fd_sc_hd__inv_2``
     - 2
     - input tied, output open
   * - ``sky130_fd_sc_hd__nand2_1``
     - 2
     - inputs tied, output open
   * - ``sky130_fd_sc_hd__nor2_1``
     - 2
     - inputs tied, output open
   * - ``sky130_fd_sc_hd__mux2_1``
     - 1
     - inputs and select tied, output open
   * - ``sky130_fd_sc_hd__buf_4``
     - 1
     - input tied, output open
   * - ``sky130_fd_sc_hd__dfxtp_1``
     - 1
     - ``D`` tied, ``CLK`` on ``clk_core``, ``Q`` open

That is 400 cells, about 2% of the partition's placed cells. They are named ``spare_<cluster>_<kind>`` (for example
``spare_17_nand_0``). Every spare but the flops is set dont_touch after the supplies are connected, so that repair,
buffering and removal leave them alone. The flops stay free, because the clock tree builder stops on a dont_touch flop,
and they join the ``clk_core`` tree like any register. The spare flop has no scan input, so the scan stitch passes it by,
and the scan checks of the project leave flops named ``spare_*`` out of their count. A spare flop's ``D`` is constant, so
it starts and ends no timed path.

Release 1.2 patch
~~~~~~~~~~~~~~~~~

Release 1.2 changes the neighbor OR on release 1.1's routed partition by metal alone (see the flow chapter, Building the
releases). Each strip's armed register takes ``NOR(INV(old next state), mask)``, which is its old next state with the
strip's mask cleared, from one inverter and one NOR gate of a spare cluster. The patch adds, removes, resizes and moves no
cell. It reconnects 32 spares, rewires 73 nets and reroutes only those, on met1 to met3. The figures below come from
trial T24 on release 1.1's routed partition (run R7), and release run R8, whose patched database equals T24's byte for
byte, repeats them.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Strips
     - Cells used
   * - 4
     - 2
     - ``inverter_0``, ``nor_0``
   * - 13
     - 5
     - ``inverter_0``, ``nor_0``
   * - 14
     - 3, 4
     - both inverters and both NOR gates
   * - 15
     - 0, 1
     - both inverters and both NOR gates
   * - 23
     - 7, 8
     - both inverters and both NOR gates
   * - 24
     - 6, 9
     - both inverters and both NOR gates
   * - 34
     - 10, 11
     - both inverters and both NOR gates
   * - 35
     - 12, 13
     - both inverters and both NOR gates
   * - 36
     - 14, 15
     - both inverters and both NOR gates

The changed nets are the 16 old next-state nets, the 16 mask nets (``settings[25i+23]``), the 32 new nets
(``eco_armed_inverted_<i>`` and ``eco_armed_next_<i>``) and the tie nets of the nine clusters. The longest rewired net is
the mask of strip 9 (``settings[248]``), at 279.6 um, because that mask register lies 240 um west of the strip's armed
register.

The patch holds via3, met4, via4 and met5. Every rewired net changes li1, mcon and met1, where its pins are reached, and
70 change via and met2 (69 with new wiring there). Met3 is not held, because the old next-state nets of strips 0 and 1 ran on it, and the new wiring
uses met3 and via2 on 33 nets for the runs of 100 um and more between a strip's registers and its cluster: the old
next-state nets of strips 0 and 4 to 14, the masks of strips 3, 4, 7, 8, 9, 10, 12 and 14, ``eco_armed_inverted`` of
strips 0, 9 and 12, ``eco_armed_next`` of strips 3, 5, 7, 8, 10 and 14, and the tie nets of clusters 13, 24, 34 and 35.
Strip 1's old next-state net only lost its met3 wiring. ``make partition-eco-layers`` lists the nets of every layer. A run on met1
and met2 alone was not tried.

Slack of the patched paths, on each layout's own extraction (``make partition-eco-paths``; setup at ss into the armed
register, hold at ff, worst of the 16 strips):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.1
     - Release 1.2
   * - into the armed registers, setup at ss
     - +2.734 ns (strip 1)
     - +1.876 ns (strip 7)
   * - into the armed registers, hold at ff
     - +0.168 ns (strip 11)
     - +0.150 ns (strip 15)
   * - through the mask registers, setup at ss
     - +8.363 ns (strip 0)
     - +8.120 ns (strip 0)
   * - through the mask registers, hold at ff
     - +0.201 ns (strips 3 and 4)
     - +0.150 ns (strip 15)

After the patch, 328 of the 360 spare gates are left: 64 inverters, 64 NOR gates, 80 NAND gates and all 40 multiplexers,
buffers and flops. Clusters 14, 15, 23, 24, 34, 35 and 36 have no inverter or NOR gate left, so a later patch near the
strip logic must use their NAND gates and multiplexers, or clusters farther out.

Timing views
------------

``make partition-views`` writes the abstract ``tpg_partition.lef`` and one Liberty view for each corner
(``tpg_partition_slow.lib``, ``_fast`` and ``_typ``) into ``build/partition/views``, each corner in a session of its own,
because with several corners loaded the fast view gets the slow clock-to-output. ``PARTITION_ABSTRACT_SOURCE`` names the
stage (``3_place`` unless you set it).

Views written before the clock tree have ideal clocks, to match the top's ideal clocks before its own tree, so the
partition's internal clock latency in them is 0. Two steps in ``flow/partition/abstract.tcl`` give that. The clock tree
paths that the timing model takes from the bare clock nets (up to 28 ns at the slow corner) are set to 0, and ``clk_core``
is driven through a ``sky130_fd_sc_hd__clkbuf_16`` in the view session only, so its pin shows the 8 fF of a tree's root
and not the 7 pF of 3,769 clock pins. Views from ``4_cts`` or later are written with propagated clocks and carry the
partition's real latency L_p in their clock tree paths, and the top's tree must then allow for it.

``flow/partition/check_views.py`` runs after the views are written. It fails on an input pin above 0.5 pF in any corner,
and for views from before the tree on a clock tree path above 2 ns. In the views of run P4 the largest input pin is
0.16 pF (``scan_in[0]``), because the chains are stitched after the port buffers, so each ``scan_in`` drives the wire
to its first flop unbuffered. Every clock tree path is 0. ``scan_en`` has a setup arc of about 7.2 ns at the slow corner (its
buffer tree), which the top must time within the same bound of 25.0.

Checks
------

``make ci-flow`` runs the partition through global placement and then two checks. ``flow/common/check_logs.py`` fails
on an unconstrained endpoint or any other ``check_setup`` warning, on a constraint that matches nothing, on a tool error,
on an illegal macro or an unconnected supply pin, and on a missing log or report. The hooks write the reports it reads
(``2_floorplan_checks.rpt`` and ``3_3_place_checks.rpt``) and stop the flow themselves on the same faults.
``scripts/check_floorplan.tcl`` holds the placed database and the flow settings to this chapter: outline and rows,
utilization between 40% and 62%, no cell in the core margin and no macro, the pin edges, layers and positions above,
met4 as the top routing layer with the supply pins on met4, and the five chains.

``make check-floorplan-fails`` applies ``tests/cases/floorplan_faults.tcl`` (``clk_core`` moved west, ``nbr_hi_out``
moved off its partner, a chain ended on a synchronizer's first stage) and ``tests/cases/floorplan_faults.mk``
(met5 as top layer) to a copy of the placed database, and succeeds only if the check fails on each.
``make check-logs-fails`` runs the floorplan with ``tests/cases/tpg_partition_faulty.sdc`` (a lost clock and a
constraint on a register that does not exist) and succeeds only if the log check fails on both.
``make check-views-fails`` runs the view check on ``tests/cases/views_faulty/tpg_partition_slow.lib``, cut from a view
written before these fixes (``clk_core`` at 6.5 pF with clock tree paths up to 28 ns, ``scan_en`` at 24.6 pF), and
succeeds only if the check fails on each.

Placed partition
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Cells after synthesis
     - Placed area with taps (um2)
     - Utilization
     - WNS
     - TNS
     - Hold WNS
   * - P3
     - 16,999
     - 227,376
     - 49.9%
     - +0.79
     - 0
     - -0.10
   * - P4
     - 17,875
     - 234,829
     - 51.6%
     - +0.57
     - 0
     - -0.11

Slack is in ns after detailed placement, before the clock tree and before hold repair, setup at ss_100C_1v60 and hold at
ff_n40C_1v95. P4 ran the present RTL in the flow mode, with the budgets above. Its worst setup paths are the neighbor flags
again, whose budget leaves 2.1 from register to pin, and the worst register path ends in the group queue of the hit
merger. Its worst hold misses are on the neighbor flags, whose minimum budgets of -0.35 ask for more delay than a bare input
buffer gives. The flow repairs hold only after the tree, which was not run.
