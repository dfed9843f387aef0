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
edit. All coordinates are in um from the die origin, for the present partition outline of 993.14 x 459.68 um.

Die and core
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Die
     - 3,200 x 2,000
     - 1.6:1, long side east-west; the height is set by the partition stack below
   * - Core
     - (10.12, 10.88) to (3,189.64, 1,988.32)
     - inset by 22 sites and 4 rows, so that core rows and sites start on the grid of the partition's own rows
   * - Rows
     - 727 rows of 6,912 sites
     - ``unithd``, 0.46 x 2.72

The die height follows from the partitions. Four partitions of 459.68 um with three channels of 29.92 um make a stack of
1,928.48 um. The planned die of 3,200 x 2,000 um gives a core of 1,977.44 um (727 rows), which leaves 24.48 um (9 rows)
below and above the stack. After the 5 um halo, 19.48 um of rows remain on each side, more than the 14 um that a row needs
to get a tap, and the south rows take the eight ring and scan input pins. The planned die therefore fits, and the width of
3,200 um is 1.6 times its height. A die of 1,900 um would leave the core 1,876.80 um high, below the stack, and the floorplan
hooks stop on it.

The width is the sum of the partition column, the logic channel, the SRAM block and the east strip. With the partitions at
x = 34.96 and 993.14 um wide, a logic channel of 249.78 um and an SRAM block of 1,426.00 um, the east strip is 485.76 um
wide. It holds the L0 matcher, the four scanners, the readout port and the trigger-primitive output register, about a
third of the top's own 113,000 um2 of cells, against 0.96 mm2 of rows there. The strip was 708.40 um wide on the earlier
die of 3,520 um. Of the 320 um that the planned die gives up, the narrower partitions return 97.52 um, and the strip takes
the other 222.64 um.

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
     - (34.96, 35.36)
     - R0
   * - ``u_part1``
     - (34.96, 524.96)
     - R0
   * - ``u_part2``
     - (34.96, 1,014.56)
     - R0
   * - ``u_part3``
     - (34.96, 1,504.16)
     - R0

The partitions are stacked with a pitch of 489.60 um (180 rows), the largest multiple of the row height that is at most the
partition height plus 30 um. The channels between them are therefore 29.92 um wide, within the 30 um that the requirements
allow, and every partition starts on a top row and on a met3 track, so its pins land on the top's tracks. The stack is
centered in the core, with 24.48 um of rows below it and above it.

A band of 24.84 um (54 sites) lies between the core's west edge and the partitions. It holds the input buffers of the 660
ports that feed a partition pin on its west edge. After the 5 um halo it keeps 19.84 um of rows, so every row there still
gets a tap.

The neighbor pins (``nbr_hi_*`` of partition ``k`` and ``nbr_lo_*`` of partition ``k+1``) and the ring pins face each other
at the same x across each channel, so every hop is a straight crossing of 29.92 um. The channel between ``u_part1`` and
``u_part2``, centered at y = 999.60, carries the ``clk_core`` trunk from the west pin to the spine in the logic channel.

Logic channel and SRAM block
----------------------------

The logic channel is 249.78 um wide, from the partitions' east edge at x = 1,028.10 to the SRAM block at x = 1,277.88 (250
um rounded down to a site). The SRAM block has two columns of four ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (683.1 x
416.54 um). Bank 0 of every FIFO is in the west column and bank 1 in the east column. The east strip is the remaining
485.76 um up to the core's east edge.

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
     - 67.26
     - R0
     - write pins (outer channel)
     - read pins
   * - 1
     - ``u_fifo1_bank0``, ``u_fifo1_bank1``
     - 550.26
     - MX
     - read pins
     - write pins
   * - 2
     - ``u_fifo2_bank0``, ``u_fifo2_bank1``
     - 1,033.26
     - R0
     - write pins
     - read pins
   * - 3
     - ``u_fifo3_bank0``, ``u_fifo3_bank1``
     - 1,516.26
     - MX
     - read pins
     - write pins (outer channel)

The west column is at x = 1,277.88 and the east column at x = 2,020.78. The macro carries ``din0``, ``dout0`` and ``wmask0``
on its south edge and ``dout1`` and ``clk1`` on its north edge (met4). Rows alternate R0 and MX, so facing edges carry the
same port: the read channels lie between rows 0 and 1 and between rows 2 and 3, and the write channel between rows 1 and
2. The outer channels take the write pins of rows 0 and 3.

The rows sit on a 6.9 um grid with each top edge 0.8 um above a grid line, the offset at which SRAM columns routed in this
kit. The row pitch is the smallest such step that leaves at least 60 um between rows: 70 steps, 483.0 um, which leaves
channels of 66.46 um. The block is 1,865.54 um high and is centered in the core, which leaves outer channels of 56.38 um
(south) and 55.52 um (north), more than the 40 um that the write pins need.

Port 0's ``clk0``, ``csb0``, ``web0`` and ``addr0[8:2]`` are on the west edge of the macro (met3) and port 1's ``csb1`` and
``addr1[6:2]`` on its east edge, in both orientations. The west column's port-0 pins face the logic channel, where the
write control sits. The 59.8 um channel between the columns takes the west column's port-1 pins and the east column's
port-0 pins. The east column's port-1 pins face the east strip, where the scanners and the matcher sit.

The write channel (y = 966.80 to 1,033.26) lines up with the trunk channel between ``u_part1`` and ``u_part2``, so the
clock trunk can run on from the logic channel across the SRAM block to the east strip at mid-height.

Hit words
---------

Each FIFO's write control checks the room for a group at its marker. The room is counted from the read pointer that
the FIFO's scanner keeps, and the scanner reads the write pointer back, so the placer puts the room check, the
pointers and the write address in the east strip beside the scanners. A hit word leaves its partition on the east edge
of the partition column, 1.7 to 1.9 mm west of the check, and the word bits that take the check's result (loss marker,
hit count and dropped flag, ``write_data[6:0]``) must also reach the SRAM data pins of both banks.

In release 1.0 (run R5) the hit word went from the partition pin east to the room check and back west to word registers
that the placer had left beside the partition, 8.72 ns of wire and gates within one cycle. Holding the whole write
control in the logic channel instead moved the crossing to the pointer paths into the scanners and overflowed the
write channel (runs T18 and T18b, run record Release 1.1 closure), and moving only the seven word registers to the
check still left a single crossing plus the check and the pointer increment, about 9.9 ns of the cycle (run T18c).

The top therefore registers each partition's ``hit_valid`` and ``hit_data`` beside the partition pins (``hit_valid_pin``
and ``hit_data_pin`` in ``tpg_top.sv``), and the write control works on the registered word one cycle later. After
global placement ``flow/top/write_control.tcl`` moves these registers, with the reset gate ahead of ``hit_valid_pin``,
10 um east of their pins. The path from a partition pin is then a wire of about 10 um into a register. The hit word
still crosses the SRAM block to the room check and back to the word registers, but in the next cycle and from a top
register, so it is a path of the top's own logic with a whole cycle. The extra register adds one cycle between a partition and its FIFO, which the completion bound D of 32
crossings absorbs (9 cycles of margin), and changes neither the trigger-primitive latency nor the readout.

The placer does not always keep the write control's decision beside its check: in run T40 it left FIFO 2's
``in_loss``, ``accepting`` and one ``write_bank`` register in the logic channel, with the gates that combine them, and
the hit word then crossed the SRAM block four times within one cycle (-1.64 ns at global route, -2.68 ns routed). After
global placement ``flow/top/write_control.tcl`` therefore also moves every state register of each write control
(``room``, ``write_pointer``, ``write_bank``, ``in_loss``, ``accepting``), and every gate of their input cones, that lies
outside the east strip to the middle of its ``room`` registers. The walk back from the registers stops at registers,
macros, port buffers and nets of more than 40 loads. Moving these cells only for the write controls that had a state
register outside the east strip (trial T45) left the first global route unfinished after 30 minutes.

A marker's high count bits came from the top's crossing counter through its combinational count, a 12-bit zero test
and an incrementer, across the die to each write control's compare and decrement (-0.90 ns at FIFO 0 on run T44d's
placement). The wrap test and the incremented high bits now come from registers beside the counter, and each write
control holds the previous cycle's count and its high bits less one in registers of its own, so that the crossing of the
die has a whole cycle and the compare works on local registers.

The tree arbiter's first level sits in the logic channel beside the partitions and its output pins at mid-height on the
east edge. The placer split the ``tp_word`` registers between the two and the second merge level's gates with them, so
that the path from the first level crossed the SRAM block three times (-0.64 ns on T44d's placement). After global
placement ``flow/top/write_control.tcl`` moves each ``tp_word`` and ``tp_valid`` register 30 um inside the east edge at its
pin's height, and every gate of their input cones to the middle of the first level's registers; the merged word then
crosses the block once, and the register keeps 6.9 ns to its pin after the output budget. On run T47a's placement no
path other than the reset bounds had under 0.6 ns of slack (placement parasitics, before the clock tree).

Global placement takes a largest density-penalty step of 1.03 (stock 1.05), since the placement of run T46 diverged in
its last iterations with the stock step and ended with 60% more wire.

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
     - x = 1,277.88 to 2,703.88, y = 966.80 to 1,033.26
     - the placer otherwise fills the channel and global routing overflows at its mouths
   * - Soft blockage over the outer channels
     - the SRAM block's width, from the core edge to rows 0 and 3
     - keeps the write pins of rows 0 and 3 reachable
   * - Soft blockage over the column channel
     - x = 1,960.98 to 2,020.78, rows 0 to 3
     - keeps the port-0 and port-1 control pins reachable
   * - Partial blockage over the read channels
     - the SRAM block's width, y = 483.80 to 550.26 and 1,449.80 to 1,516.26, at most 15% of the sites
     - keeps the scanners out of the channels, whose horizontal tracks they overflow

The read channels stay partly open, so that the registers that capture ``dout1`` can sit at the pins, as the half-cycle
read needs. The placer need not put them there, so check the paths from the SRAMs to the ``bank*_word`` registers in the
placed report. Left fully open, the channel between rows 0 and 1 took most of the registers of the scanners of FIFOs 0 and 1
as well, and about 250 nets then ran along it past the column channel, more than its horizontal tracks hold. The cap is
set by ``READ_CHANNEL_DENSITY`` in percent. The blockages are soft, so timing repair and legalization can still put cells
there.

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

The flow's own pictures of the routed top (``final_*.webp.png`` among the reports) show a wide vertical band over the
full height of the die, across the west SRAM column at about x = 1,550 to 1,590 um. It is not metal but the pin markers
that the OpenROAD GUI draws near the middle (x = 1,600 um) of each of these 145 met5 supply pins (72 ``VDD``, 73
``VSS``), and at the zoom of the whole die they merge into one band. In the GDS and the database of run T8, met5 holds
only the horizontal straps and six signal wires there, and the band disappears when the GUI hides pins.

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
     - y = 12 to 30.4, south of ``u_part0`` and clear of its halo, near the ring's top node
   * - east
     - ``tp_word[39:0]``, ``tp_valid``
     - y = 850 to 1,150, at mid-height where the arbiter's second level ends
   * - east
     - ``rd_data[31:0]``, ``rd_valid``, ``rd_ready``, ``l0_bcid[11:0]``, ``l0_valid``, ``l0_ready``
     - y = 300 to 700
   * - east
     - ``ring_out``, ``ring_busy``, ``scan_out[24:0]``
     - y = 1,300 to 1,600

The facing rule is found from the netlist: a port that drives exactly one partition pin on the partition's west edge, through
at most three buffers, is placed at that pin's y. The flow stops when fewer than the 640 strip sample pins are found.

Port budgets in shift mode
--------------------------

In shift mode both clocks run at the tester's 50 ns, and the ports keep the budgets of the functional mode: 5.0 ns in and
5.6 ns out for the strip samples, the trigger-primitive word, the scan ports and the other ports, 6.2 ns in and out for
``rd_*`` and ``l0_*``, and 25 ns for ``ring_*``. The outside delays come from the parts around the die (digitizers,
serializer, readout controller), whose wiring does not change with the clock, so the functional figures stand. At a 50 ns
period they leave more than 40 ns for the logic inside, and the minimum delays stay at 0 ns, so hold at the ports is
checked as in func. The sign-off configuration lists the same figures for ``shift``, since the locked limits give them for
``func`` only.

Placement settings
------------------

The top's own logic is about 12,100 cells after synthesis and 14,400 after placement (113,000 um2, port and repair
buffers included), against about 2.2 mm2 of free rows, so the target density of 0.70 concerns local crowding only. It
packs each unit closer than 0.55 did, which took the worst top-level path from -1.82 to -0.23 ns at placement on the
earlier die of 3,520 x 2,200 um, with no global-route overflow either way. Placement is timing driven, with ``NUM_CORES`` = 4 and ``OR_SEED`` =
1, and two runs from the same inputs give the same database at every stage. The input and output port buffers are
``sky130_fd_sc_hd__buf_4``, and tie cells keep a free site on either side before each legalization. Routability mode is
off, because the placer's congestion model counts the macros' met1 to met4 as full (62% of its tiles overflowed): in run
T6 it inflated cells over 14 rounds, the wirelength ended 61% up and the worst path at -11 ns after the tree. Without it,
run T7 converged at an overflow of 0.10, setup was +0.82 ns after placement and global routing had no overflow.

After global placement the flow moves three kinds of cells to fixed places before legalization. The hit word registers
go beside their partition pins (section Hit words). Every port buffer goes beside its pin, because the repair never buffers a port's own net, and a pass-through ``scan_out`` buffer left near its
partition drove the 2 mm wire to the east edge itself (2.9 ns of slew in run T7). Every register that captures an SRAM
``dout1`` bit, with any buffer ahead of it, goes 8 um into the read channel beside its pin, because the half-cycle read
must also cover the 3 ns of the simulation model, and with the registers where the placer put them ``u_fifo3_bank0``
missed that by 0.87 ns in run T7.

Scan chains
-----------

The top's own flops form chains 0 to 4 in the same way as the partition's: the flow swaps every flop for its scan
twin after the floorplan and stitches the chains by location after global placement (``flow/common``). Chains 0 to 3
hold the ``clk_core`` flops, and chain 4 the 19 ``clk_ring`` flops of the top's ring node, the reset synchronizers and the
ring hold register. The two stages of every synchronizer stay next to each other, so chain 4 ends on the second stage of the
ring node's acknowledge synchronizer. Chains 5 to 24 run through the partitions only, from ``scan_in[5k+5+i]`` to
``u_part{k}`` chain i and out to ``scan_out[5k+5+i]``. Every scan port of the top's own chains gets a buffer of its
own beside its pin after the stitch, with the port kept on its own net.

Spare cells
-----------

The top carries 34 spare clusters of the same ten cells as the partition's (Partition floorplan, section Spare cells), 340
cells or about 2% of the top's own placed cells. ``flow/common/spares.tcl`` places them after global placement on an
even grid over the rows that are free of macros, partitions and blockages, keeping only grid points within a 100 um bin
of a register of the top. On the layout of run R6 that gave a pitch of 187 um, with 16 clusters in the logic channel and
18 in the east strip, where the hit registers, the tree arbiter, the write control, the scanners and the matcher are.
The channels between the SRAM rows and between the partitions are narrower than the grid and get none.

The spare flops are taken off ``clk_core`` before the tree is built, like the SRAM clock pins, and each is hung on its
nearest leaf of the register tree afterwards. Left on ``clk_core``, they made the tree builder add about 20 leaves of
their own, and the tree came out up to 1.2 ns later at global route (runs T18c and T19). Clusters far from every
register needed clock wires of up to 709 um and arrived 0.6 ns after the other leaves (run T20), which is why the grid
keeps to places near registers.

Clock tree
----------

The clock plan balances ``clk_core`` over three sink groups: the flops of the four partitions, which lie 2.48 to 2.71 ns
behind the partition's ``clk_core`` pin at ss (run P6), the 16 SRAM clock pins and the top's own flops.
``flow/top/pre_cts.tcl`` and ``flow/top/clock.tcl`` build it in these steps.

#. The SRAM clock pins and the clock gate of the ring node are taken off ``clk_core``, because the tree builder would put
   the SRAMs on one macro tree with the partitions and hang the gate on an upper level of the tree.
#. A ``clkbuf_16`` at the port drives the trunk east through the channel between ``u_part1`` and ``u_part2`` to a hub
   at the middle of the logic channel. The hub drives one spine buffer for the pins of ``u_part0`` and ``u_part1``, one
   for ``u_part2`` and ``u_part3``, and the root of the top's register tree. These buffers are fixed on the site grid.
#. The tree builder makes the register tree below that root (``-clk_nets clk_core_top clk_ring
   u_ring_node.shift_clk``), so the trunk is not buffered again.
#. Each SRAM clock pin goes on the nearest leaf of the register tree that has no SRAM yet, and the clock gate on the net
   ahead of its nearest leaf buffer, so that the gated registers see about the leaf level. The gate is an
   ``sdlclkp_4``, since the ``sdlclkp_2`` of run T7 gave its eleven registers 216 ps of clock slew at tt. A gate more
   than 100 um from the middle of its registers first moves there: in run T47a the placer left the ring node's shadow
   gate 1,786 um west of its registers, which then came out 0.76 ns after the latest other top flop.
#. Each tree buffer that drives leaf buffers moves to the middle of its loads when it stands more than 200 um from it.
   The tree builder places those buffers on the points of its H-tree, which the SRAM block and the legalization push
   away from the leaves, up to the crossing of the SRAM block's channels 800 um from leaf buffers in the east strip;
   such a net's many pins see more than 1 ns of slew at ss, and the padding raises every other leaf to its leaves. The
   long way then lies on the net ahead of the buffer, which has only the tree's few buffers as loads.
   ``TPG_TREE_BUFFER_MOVE=0`` leaves the buffers where the tree builder put them.
#. Every leaf earlier than the latest one gets clock delay cells ahead of its buffer, picked by their slow-corner delay,
   and registers on nets that also drive clock buffers get a ``clkbuf_4`` and delay cells of their own.
#. The target arrival is the middle of the later of the partition flops and the top flops at ss, and every partition
   pin and SRAM pin more than 0.1 ns early is padded up to it through a ``clkbuf_8`` of its own, one delay cell at a time
   and measured after each.

Before the tree is built, the registers of each clock gate are kept together: after global placement
``flow/top/write_control.tcl`` moves every register of a top clock gate that lies more than 100 um from the middle of the
gate's registers (the median in x and in y) to that middle. In run T40 the placer left the ring node's first shift
register, which takes ``ring_in`` from the south-west pin, 630 um from the other ten in the read channel between the
SRAM rows; its leaf then ran about 800 um round the SRAMs, and its clock pin saw 1.91 ns of slew at ss.

The script prints every group before and after padding. After the tree of run T7, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Group at ss_100C_1v60
     - Before padding (ns)
     - After padding (ns)
   * - partition clock pins
     - 1.85
     - 2.31 to 2.47
   * - partition flops
     - 4.33 to 4.56
     - 4.78 to 5.18
   * - top flops
     - 4.79 to 5.38
     - 4.79 to 5.38
   * - target arrival
     -
     - 5.09

After routing the groups moved apart, because placement parasitics put the long trunk and spine wires later than the
routed ones: the own clock report of run T7 read the partition flops at 4.01 to 4.44 ns, the top flops at 4.12 to
4.93 ns and the SRAM pins at 4.29 to 4.96 ns at ss, a skew of 0.95 ns against the 0.7 ns target (0.47 ns at ff). The
balance has to be done again on the routed wires.

The flow now does so in three more places, each described with its runs in the top closure record. At global route
(``flow/top/post_global_route.tcl``) every clock net is routed with the default rule: the tree builder gives no net a
non-default rule (``-apply_ndr none``), since where such a net meets congestion the global router drops its rule and
starts its whole overflow loop again (run record Top faults of release 1.3, section T53). It then gives
a clock buffer of its own to every register more than 250 um from its leaf buffer, pads the early leaves and gates on global-route parasitics in two rounds, and brings the partition and
SRAM pins to the register tree, the partitions aimed 0.30 ns early for their smaller routed offset. The far register's
buffer hangs on the net ahead of its leaf's delay cells, beside the leaf's own buffer, so that its net is padded like
any other leaf: hung behind the leaf buffer, a spare flop came out 0.6 ns after the other leaves (run T40). Each SRAM's
read port and its 29 read capture registers hang on a leaf of their own from the clock tree step on. The final ECO
(``flow/top/final_eco.tcl``, at the start of the final report stage) then changes the routed database in five
rounds, each routing again only the nets whose pins it changed or moved:

* Clock leaves. Each read leaf is split in two (``flow/top/read_leaf_eco.tcl``): a second ``clkbuf_16`` on the same
  upper net, with a copy of the leaf's delay cells, takes the half of the registers away from the read pin's buffer.
  One ``clkbuf_16`` for the whole leaf saw up to 190.69 ps of clock slew at tt in run R4, against the 150 ps limit.
  Every ``clk_ring`` register more than 150 um from its leaf buffer, behind the ring node's shift clock gate too, gets a
  ``clkbuf_4`` beside it: in run R6 the ring reset synchronizer sat 217 um from its buffer at the west end of a 739 um
  met1 leaf and saw 144.44 ps at tt, the worst clock pin of the top.
* Clock skew, on parasitics extracted from the routed database. Global-route parasitics overestimate the top's
  many-pin leaves more than the partitions' few long branches: in run T40 the routed arrivals at ss came out 0.35 ns
  below the global-route estimate at the partitions' flops and 0.5 to 1.0 ns below it at the top's flops, and the
  earliest top flop lay 1.0 ns before the latest partition flop (limit 0.7 ns). Every leaf and clock gate whose
  earliest register lies more than 0.4 ns before the latest partition flop gets delay cells ahead of its buffer, by
  the amount that brings that register to 0.4 ns before it. Where the routed top came out later than the partitions
  instead, each partition's ``clk_core`` pin gets a ``clkbuf_16`` with delay cells ahead of it, which bring its
  earliest flop to 0.55 ns before the latest top sink, without putting its latest flop behind that sink. The
  arrivals come from the flow's own extraction rules, as the own clock report reads them, and the partition flops from
  the partition's slow view.
* Setup, on parasitics extracted with the kit's maximum rules, by sizing gates and swapping their pins only. The
  flow repairs setup last at global route, whose estimate of a wire detoured round the SRAM rows is not the routed
  one; buffering builds its trees from the global routes and stopped on RSZ-0074 on T40's routed database.
* Slew and hold, on parasitics extracted from the routed database with the kit's maximum and minimum rules.
  ``repair_design`` with a 20% slew margin, then ``repair_timing -hold`` with the flow's 0.1 ns margin. A net still
  over its slew limit after that is one whose detailed route took a detour that the resizer's Steiner estimate does
  not see: in R6 four nets from the logic channel to the bank-1 SRAMs, 580 to 765 um between their pins, were routed
  3.2 to 4.9 mm round the north SRAM bank, because the write channel's tracks along the SRAM pin edges were full.
  Each such net gets a ``buf_4`` every 800 um along its routed path. A new net of the repair has no route yet, so once it
  is routed, every net still over its limit gets its repeaters in the same way; a net cut behind a new buffer keeps
  the antenna diodes of the old net along the old route, and they load it. A clock net whose driver is already a
  ``clkbuf_16`` gets a ``clkbuf_16`` every 800 um along its route.
* Antennas: repair and route again until ``check_antennas`` finds none, at most four times.

The final ECO sets the flow's list of cells to avoid in its own session, since the final report's session does not:
without it, the setup sizing can take probe cells as buffers, whose met5 pins the power grid does not reach. The
antenna repair at global route takes the same congestion allowance as the stage's other incremental routes: without
it, it stopped on GRT-0232 in runs T44b, T44c and T47a.

Running the flow
----------------

Synthesis reads the partition as a black box, written from the port list of its RTL header into
``build/top/views/tpg_partition_blackbox.v``, so ``make top-synth`` runs from a clean build folder. The stages from the
floorplan on need the partition abstract (``tpg_partition.lef`` and ``tpg_partition_{slow,fast,typ}.lib``) in
``build/partition/views``, or in the folder that you name with ``PARTITION_VIEWS``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make top-views``
     - writes the run-time copies of the SRAM views and the partition LEF with antenna gate areas under ``build/top/views``
   * - ``make top-synth``
     - writes the partition black box and the SRAM views, and synthesizes the top to ``1_2_yosys.v``
   * - ``make top-floorplan``, ``top-global-place``, ``top-place``
     - runs the flow up to that stage in ``build/top``
   * - ``make top-check-logs``
     - holds the stage logs and the check reports to clean constraints, connected supplies and legal macros
   * - ``make top-report``
     - reports the top's own cells, macro legality, placed timing by path group and a global-route congestion estimate
   * - ``make top-picture``
     - draws the placed top into ``build/top/tpg_top_3_place.png``
   * - ``make top-floorplan-fails``
     - shows the floorplan hooks stopping on a 1.6:1 die of 3,040 x 1,900 um, which the partition stack does not fit

Floorplan check
---------------

``make top-check-floorplan`` runs ``scripts/check_floorplan_top.tcl`` on the placed top (``3_place.odb``, or the database
that you name with ``TOP_CHECK_DB``) and ``flow/top/config.mk``. It holds them to this chapter: die and core as set, an
aspect ratio of 1.55 to 1.65, the partitions in R0 on top rows with channels of at most 30 um, the SRAM rows in R0 and MX
beside their partitions, a logic channel and a column channel of 250 and 60 um to a site, row channels of at least 60 um
and outer channels of at least 40 um. The write, outer and column channels must carry a soft blockage and the read channels
none. Every macro must be LOCKED or FIRM, on the manufacturing grid, inside the core and clear of the others, with no cell
within its 5 um halo. Every signal pin must be on a met3 track on the edge given under Pins, and ``MAX_ROUTING_LAYER`` must
be met5. The top's own cells, taps left out, must fill 3% to 12% of the rows (6.0% of 2.02 mm2 in the present run), so a
lost or doubled netlist is caught. The check prints a PASS or FAIL line for each item and exits non-zero on any failure or
on a missing file or setting.

``make top-check-floorplan-fails`` applies ``tests/cases/top_floorplan_faults.tcl`` to a copy of the placed top in
``build/top/faulty`` (``u_fifo2_bank1`` flipped to MX, ``tp_valid`` moved to the west edge, ``u_part3`` raised by two rows,
a cell moved into the halo of ``u_fifo0_bank0`` and the write-channel blockage removed) and checks it against
``tests/cases/top_floorplan_faults.mk`` (met4 as top layer). It succeeds only if the check fails on each fault, on settings
without ``MAX_ROUTING_LAYER`` and on a missing database.
