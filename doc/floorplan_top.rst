Top floorplan
=============

The top is laid out along its data flow from west to east. Strip samples enter on the west edge and go straight into the
four partitions, which are stacked south to north along that edge. The partitions' candidates and hit words leave their
east edges into the logic channel, which holds the FIFO write control, the first level of the tree arbiter and the clock
spine. East of the logic channel, two columns of four SRAMs hold the hit FIFOs, FIFO ``k`` in row ``k`` beside partition
``k``. The east strip beyond them holds the L0 matcher, the readout port and the trigger-primitive output register, next to
the east edge where those ports leave.

The floorplan is built by the top flow's hooks, which find the partitions and SRAMs by their master names and compute every
position below from the core box and the masters' sizes. A new partition outline therefore moves the whole plan without an
edit. All coordinates are in um from the die origin, for the present partition outline of 1,090.66 x 500.48 um.

Die and core
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Die
     - 3,520 x 2,200
     - 1.6:1, long side east-west; the height is set by the partition stack below
   * - Core
     - (10.12, 10.88) to (3,509.80, 2,186.88)
     - inset by 22 sites and 4 rows, so that core rows and sites start on the grid of the partition's own rows
   * - Rows
     - 800 rows of 7,608 sites
     - ``unithd``, 0.46 x 2.72

The die height follows from the partitions. Four partitions of 500.48 um with three channels make a stack of 2,091.68 um.
With about 40 um of rows above and below it for the ring and scan pins and the top logic there, the core needs 800 rows
(2,176 um), and the die is 2,200 um high. The width is 1.6 times that. The first estimate of 3,200 x 2,000 um assumed
partitions 415 um high, which the measured partition area no longer allows.

The pins sit on the die edge and the core starts 10 um inside it, which leaves room for the pin stubs and no row narrower
than a tap pitch.

Partition column
----------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left
     - Orientation
   * - ``u_part0``
     - (34.96, 51.68)
     - R0
   * - ``u_part1``
     - (34.96, 582.08)
     - R0
   * - ``u_part2``
     - (34.96, 1,112.48)
     - R0
   * - ``u_part3``
     - (34.96, 1,642.88)
     - R0

The partitions are stacked with a pitch of 530.40 um, the largest multiple of the row height that is at most the partition
height plus 30 um. The channels between them are therefore 29.92 um wide, within the 30 um that the requirements allow,
and every partition starts on a top row and on a met3 track, so its pins land on the top's tracks. The stack is centered in
the core, with 40.80 um of rows below it and 43.52 um above.

A band of 24.84 um (54 sites) lies between the core's west edge and the partitions. It holds the input buffers of the 660
ports that feed a partition pin on its west edge. After the 5 um halo it keeps 19.84 um of rows, so every row there still
gets a tap.

The neighbor pins (``nbr_hi_*`` of partition ``k`` and ``nbr_lo_*`` of partition ``k+1``) and the ring pins face each other
at the same x across each channel, so every hop is a straight crossing of 29.92 um. The channel between ``u_part1`` and
``u_part2``, centered at y = 1,097.52, carries the ``clk_core`` trunk from the west pin to the spine in the logic channel.

Logic channel and SRAM block
----------------------------

The logic channel is 249.78 um wide, from the partitions' east edge at x = 1,125.62 to the SRAM block at x = 1,375.40 (250
um rounded down to a site). The SRAM block has two columns of four ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (683.1 x
416.54 um). Bank 0 of every FIFO is in the west column and bank 1 in the east column. The east strip is the remaining
708.40 um up to the core's east edge.

.. list-table::
   :header-rows: 1

   * - Row
     - Instances
     - Lower left y
     - Orientation
     - South edge
     - North edge
   * - 0
     - ``u_fifo0_bank0``, ``u_fifo0_bank1``
     - 163.86
     - R0
     - write pins (outer channel)
     - read pins
   * - 1
     - ``u_fifo1_bank0``, ``u_fifo1_bank1``
     - 646.86
     - MX
     - read pins
     - write pins
   * - 2
     - ``u_fifo2_bank0``, ``u_fifo2_bank1``
     - 1,129.86
     - R0
     - write pins
     - read pins
   * - 3
     - ``u_fifo3_bank0``, ``u_fifo3_bank1``
     - 1,612.86
     - MX
     - read pins
     - write pins (outer channel)

The west column is at x = 1,375.40 and the east column at x = 2,118.30. The macro carries ``din0``, ``dout0`` and ``wmask0``
on its south edge and ``dout1`` and ``clk1`` on its north edge (met4). Rows alternate R0 and MX, so facing edges carry the
same port: the read channels lie between rows 0 and 1 and between rows 2 and 3, and the write channel between rows 1 and
2. The outer channels take the write pins of rows 0 and 3.

The rows sit on a 6.9 um grid with each top edge 0.8 um above a grid line, the offset at which SRAM columns routed in this
kit. The row pitch is the smallest such step that leaves at least 60 um between rows: 70 steps, 483.0 um, which leaves
channels of 66.46 um. The block is 1,865.54 um high and is centered in the core, which leaves outer channels of 152.98 um
(south) and 157.48 um (north), far more than the 40 um that the write pins need.

Port 0's ``clk0``, ``csb0``, ``web0`` and ``addr0[8:2]`` are on the west edge of the macro (met3) and port 1's ``csb1`` and
``addr1[6:2]`` on its east edge, in both orientations. The west column's port-0 pins face the logic channel, where the
write control sits. The 59.8 um channel between the columns takes the west column's port-1 pins and the east column's
port-0 pins. The east column's port-1 pins face the east strip, where the scanners and the matcher sit.

The write channel (y = 1,063.40 to 1,129.86) lines up with the trunk channel between ``u_part1`` and ``u_part2``, so the
clock trunk can run on from the logic channel across the SRAM block to the east strip at mid-height.

Keep-outs
---------

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Extent
     - Reason
   * - Row cut around every partition and SRAM
     - 5 um halo; rows under 14 um dropped
     - keeps cells off the pin edges and leaves no row too short for a tap
   * - Soft placement blockage over the write channel
     - x = 1,375.40 to 2,801.40, y = 1,063.40 to 1,129.86
     - the placer otherwise fills the channel and global routing overflows at its mouths
   * - Soft blockage over the outer channels
     - the SRAM block's width, from the core edge to rows 0 and 3
     - keeps the write pins of rows 0 and 3 reachable
   * - Soft blockage over the column channel
     - x = 2,058.50 to 2,118.30, rows 0 to 3
     - keeps the port-0 and port-1 control pins reachable

The read channels are left open, so that the registers that capture ``dout1`` can sit at the pins, as the half-cycle read
needs. The blockages are soft, so timing repair can still put buffers there.

Taps are placed every 14 um in every row, so each cell is within the kit's 15 um of a tap along both wells.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Where
   * - met1
     - 0.48 um rails
     - every standard-cell row
   * - met4
     - 1.6 um straps, 27.14 um pitch
     - standard-cell areas only, cut at every macro halo
   * - met5
     - 1.6 um straps, 27.2 um pitch
     - across the whole die, partitions and SRAMs included; these straps are the top's supply pins

The met5 straps cross the partitions' met4 supply straps (46 um pitch) and the SRAMs' ``vccd1`` and ``vssd1`` straps along
their west and east edges, and are joined to both by met4 to met5 vias. Every macro supply pin therefore reaches the grid
without a ring.

Pins
----

Every pin is on met3, on a track, at the die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Place
   * - west
     - ``sample_data[639:0]``, ``scan_in[24:5]``
     - each level with the partition pin that it feeds, so ``sample_data[160k+159:160k]`` and ``scan_in[5k+9:5k+5]`` face
       partition ``k``
   * - west
     - ``clk_core``, with ``sample_bcr``, ``rst_core_n``, ``scan_en``, ``clk_ring`` and ``rst_ring_n`` 2.72 um apart around it
     - the channel between ``u_part1`` and ``u_part2``, at the start of the clock trunk
   * - west
     - ``ring_in``, ``ring_shift``, ``ring_update``, ``scan_in[4:0]``
     - y = 20 to 41.7, south of ``u_part0``, near the ring's top node
   * - east
     - ``tp_word[39:0]``, ``tp_valid``
     - y = 950 to 1,250, at mid-height where the arbiter's second level ends
   * - east
     - ``rd_data[31:0]``, ``rd_valid``, ``rd_ready``, ``l0_bcid[11:0]``, ``l0_valid``, ``l0_ready``
     - y = 400 to 800
   * - east
     - ``ring_out``, ``ring_busy``, ``scan_out[24:0]``
     - y = 1,400 to 1,700

The facing rule is found from the netlist: a port that drives exactly one partition pin on the partition's west edge, through
at most three buffers, is placed at that pin's y. The flow stops when fewer than the 640 strip sample pins are found.

Placement settings
------------------

The top's own logic is about 12,100 cells after synthesis and 14,700 after placement (125,000 um2, port and repair
buffers included), against 2.35 mm2 of free rows, so the target density of 0.70 concerns local crowding only. It packs
each unit closer than 0.55 did, which took the worst top-level path from -1.82 to -0.23 ns at placement with no
global-route overflow either way. Placement is timing and routability driven, with ``NUM_CORES`` = 4 and ``OR_SEED`` =
1, and two runs from the same inputs give the same database at every stage. The input and output port buffers are
``sky130_fd_sc_hd__buf_4``, and tie cells keep a free site on either side before each legalization.

Running the flow
----------------

The top flow needs the partition abstract (``tpg_partition.lef`` and ``tpg_partition_{slow,fast,typ}.lib``) in
``build/partition/views``, or in the folder that you name with ``PARTITION_VIEWS``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make top-views``
     - writes the run-time copies of the SRAM views and the partition LEF with antenna gate areas under ``build/top/views``
   * - ``make top-synth``, ``top-floorplan``, ``top-global-place``, ``top-place``
     - runs the flow up to that stage in ``build/top``
   * - ``make top-check-logs``
     - holds the stage logs and the check reports to clean constraints, connected supplies and legal macros
   * - ``make top-report``
     - reports the top's own cells, macro legality, placed timing by path group and a global-route congestion estimate
   * - ``make top-picture``
     - draws the placed top into ``build/top/tpg_top_3_place.png``
   * - ``make top-floorplan-fails``
     - shows the floorplan hooks stopping on the first die estimate, which the partition stack no longer fits
