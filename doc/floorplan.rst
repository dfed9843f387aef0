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

The outline is computed from the synthesized area, with the scan flops that the flow swaps in after synthesis, at 50%
utilization of the core and an aspect ratio of 2.2.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Synthesized cell area
     - 231,468 um2
     - the flow's synthesis statistics for the first full RTL, 32,859 cells
   * - Flip-flops
     - 5,243
     - all ``sky130_fd_sc_hd__dfxtp_1``
   * - Scan increment
     - 32,800 um2
     - 5,243 times 6.256 um2, from ``dfxtp_1`` (20.019) to ``sdfxtp_1`` (26.275)
   * - Cell area with scan
     - 264,268 um2
     -
   * - Core area at 50%
     - 528,537 um2
     - twice the cell area with scan
   * - Core height
     - 489.60
     - sqrt(528,537 / 2.2) = 490.2, rounded to 180 rows of 2.72
   * - Core width
     - 1,079.62
     - 528,537 / 489.60 = 1,079.5, rounded up to 2,347 sites of 0.46
   * - Margin
     - 5.52 west and east, 5.44 south and north
     - 12 sites and 2 rows between core and die, for the pin stubs
   * - Die
     - 1,090.66 x 500.48
     - aspect ratio 2.18

The present RTL synthesizes to 230,507 um2 in 32,957 cells with 5,247 flip-flops, which fills the same core to 49.8%
with scan. Placed with its port buffers, the partition uses 49.6% of the core, taps left out.

The synthesis that sets the outline uses the settings that keep the shaper's adders fast at the slow corner:
``SYNTH_ARGS = -noabc``, an empty ``ADDER_MAP_FILE`` and ``ABC_AREA = 1``. The first full RTL with the default ABC script gives
210,657 um2 in 19,283 cells, which would make the core 4% lower. The enable flops ``edfxtp`` and ``edfxbp`` are not used,
because their scan twin ``sedfxbp`` is slower than a mux ahead of ``sdfxtp``.

The first estimate was 189,000 um2 of core (910 x 415). The measured area is 40% larger, mostly in the shaper (16 x
6,010 um2), the group queue of the hit merger (37,500 um2) and the ring node (19,500 um2, 800 flip-flops). Four
partitions at this height with three 30 um channels need a stack of 2,092 um, so the top's die must grow in height
beyond the first estimate of 2,000 um.

.. list-table:: Outline in the database
   :header-rows: 1

   * - Item
     - Lower left
     - Upper right
   * - Die
     - (0, 0)
     - (1,090.66, 500.48)
   * - Core
     - (5.52, 5.44)
     - (1,085.14, 495.04)
   * - Rows
     - 180 rows of 2,347 ``unithd`` sites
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
     - ten pins 1.36 apart at the middle of lane ``s``, which is one sixteenth of the core high (30.6)
   * - West
     - ``sample_bcr``, ``scan_en``, ``scan_in[4:0]``
     - 1.36 apart, centered on the boundary between lanes 7 and 8 (y = 250.24)
   * - East
     - ``clk_core``
     - middle of the edge (y = 250.58)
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
     - x = 436.31 and 439.07 (0.40 of the width)
   * - North
     - ``nbr_hi_out``, ``nbr_hi_in``
     - x = 436.31 and 439.07
   * - South
     - ``ring_in``
     - x = 545.33 (half the width)
   * - North
     - ``ring_out``
     - x = 545.33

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
12.5 mA over the core of 528,582 um2. Each rail carries the current of one row, 6.4e-8 A per um of length, and its
resistance is 0.26 ohm per um (0.125 ohm per square at 0.48 width). Between two straps of one net, 46 apart, the drop at
the middle is 6.4e-8 x 0.26 x 46^2 / 8 = 4.4 uV. Each net has about 2,100 rail and strap crossings, so a via stack of
about 8 ohm carries 6 uA and drops 0.05 mV. The grid inside the partition therefore uses well under a tenth of its share,
and the strap pitch is set by the top's met5 connection and by routing room on met4, where two straps take about 10% of
the tracks. The current in a rail, 0.14 mA, is a tenth of its limit of 1.3 mA (2.8 mA per um of width).

Well taps (``sky130_fd_sc_hd__tapvpwrvgnd_1``) are placed by ``flow/partition/tapcell.tcl`` in a checkerboard 14 apart,
so that no cell is more than 15 from a tap along its wells.

Port budgets
------------

Every port delay counts from the mean clock arrival at the partition's registers (``at_mean_arrival`` in
``constraints/tpg_partition.sdc``), and the top's own budgets count from the mean arrival at the top's registers. The
clock plan balances both to one target arrival, so the two means differ by at most the skew limit of 0.7 ns over all of
``clk_core``. A budget for a path from or to a top register therefore carries 0.7 ns of skew. A path from or to a top port
carries the top's port delay instead.

The budgets are taken from the top floorplan for the worst of the four placed contexts. The partitions are stacked at
the west edge of the top, with the logic channel (tree arbiter level 1 at mid-height, FIFO write control beside each
partition and the clock spine) east of them and the top's east ports about 2.2 mm further east. Delays across the top
are taken at about 1 ns per mm of repeated wire at the slow corner, and a buffer or gate at 0.2 to 0.3 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Max
     - Min
     - Derivation
   * - ``sample_data``, ``sample_bcr``, ``scan_en``, ``scan_in[3:0]``
     - ``clk_core``
     - 5.5 in
     - 0 in
     - the top's input delay of 5.0 and its port buffer and wire to the partition's west edge (0.5), alike in every
       context
   * - ``scan_in[4]``
     - ``clk_ring``
     - 5.5 in
     - 0 in
     - as above, for the ring chain
   * - ``nbr_lo_in``, ``nbr_hi_in``
     - ``clk_core``
     - 3.1 in
     - -0.35 in
     - the other partition's register to pin (2.1, the budget its output delay leaves), the channel (0.3) and the skew
       (0.7). The hold side takes half of the skew and ``nbr_*_out`` the other half. The interior hops are the worst
       contexts, because ``u_part0.nbr_lo_in`` and ``u_part3.nbr_hi_in`` are tied
   * - ``nbr_lo_out``, ``nbr_hi_out``
     - ``clk_core``
     - 10.0 out
     - -0.35 out
     - leaves 12.475 - 10.0 - 0.37 = 2.1 from register to pin, and the hold side makes the path at least 0.4 long
   * - ``rst_core_n``
     - ``clk_core``
     - 2.5 in
     - 0 in
     - clock to output of the top's reset synchronizer at mid-height of the logic channel (0.5), 1 mm of repeated wire
       to the farthest partition, ``u_part0`` or ``u_part3`` (1.3), and the skew (0.7)
   * - ``cand_valid``, ``cand_strip``
     - ``clk_core``
     - 8.0 out
     - 0 out
     - the level-1 register at mid-height needs 4.4 after the pin of ``u_part0`` or ``u_part3``, for 0.85 mm of wire
       (1.0), the merge of eight candidates (2.5), setup (0.2) and skew (0.7). 8.0 leaves the partition 4.1 from its
       output register
   * - ``hit_valid``, ``hit_data``
     - ``clk_core``
     - 8.0 out
     - 0 out
     - the FIFO write control beside the partition registers the word and needs 1.5 for wire, setup and skew. The
       port is held to the same 8.0 as the candidates
   * - ``scan_out[3:0]``
     - ``clk_core``
     - 8.5 out
     - 0 out
     - the top's output delay of 5.6 at its east edge, 2.2 mm of wire (2.2) and skew (0.7)
   * - ``scan_out[4]``
     - ``clk_ring``
     - 8.5 out
     - 0 out
     - as above, for the ring chain
   * - ``ring_in``, ``rst_ring_n``
     - ``clk_ring``
     - 25.0 in
     - 0 in
     - half the ring period from the node before (the top node or the partition below) or from the top's ring reset
       synchronizer. The node before has at most 21.6 from register to pin
   * - ``ring_shift``, ``ring_update``
     - ``clk_ring``
     - 28.5 in
     - 0 in
     - the top's input delay of 25.0 at its west ports, gating at the top node and 2 mm of wire to ``u_part3`` (2.8),
       skew (0.7)
   * - ``ring_out``
     - ``clk_ring``
     - 28.0 out
     - 0 out
     - ``u_part3.ring_out`` goes to the top's east port with its output delay of 25.0, 2.3 mm away (2.3), skew (0.7)
   * - ``ring_busy``
     - ``clk_ring``
     - 28.5 out
     - 0 out
     - the top's OR of the nodes (0.5) and the wire to its east port (2.3), with its output delay of 25.0, skew (0.7)

In ``shift`` both clocks run at 50 ns and the same delays apply. Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and
outputs carry 20 fF.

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

``flow/partition/scan_replace.tcl`` swaps every flop for ``sdfxtp`` after the floorplan, ties each scan enable to
``scan_en`` and loops each scan data pin to its own output until the chains exist. ``flow/partition/scan_stitch.tcl``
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
     - 1,200 to 1,202 each
   * - 4
     - ``clk_ring``
     - 403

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
