Top synthesis
=============

The top's own logic is synthesized flat by the flow (``1_2_yosys.v`` of the top, partitions as black boxes, the eight
SRAM macros left out of the count). The first estimate planned about 9,000 cells, as a single figure for the whole top.
At RTL freeze the count was about 12,100, and the release 1.1 RTL, with the hit word registers beside the partitions,
synthesizes to 12,375 cells in run R6. Because the estimate was never broken down, the table gives where the cells are rather
than a difference per unit.

Count by unit
-------------

``scripts/cell_units.py`` counts the cells of a flat netlist by RTL unit:

.. code-block:: sh

   python3 scripts/cell_units.py build/top/results/sky130hd/tpg_top/base/1_2_yosys.v

Registers carry their unit in the instance name. Every other cell, and each flop that synthesis left without a source
name, goes to the unit that holds more than half of the registers, SRAM pins and output ports that its output reaches
first, and is counted as shared without such a majority. SRAM pins of port 0 count for the FIFO's write control and pins
of port 1 for its scanner. The script fails when the netlist cannot be read or parsed, when an output port has no unit,
or when the units do not add up to the netlist's cell count; it failed as it must on a netlist cut to its first 1 MB
(``netlist ends early``) and on one with ``l0_ready`` renamed (``output port accept_out has no unit``).

.. list-table:: Top cells by unit, release 1.1 RTL (the netlist of run R6)
   :header-rows: 1

   * - Unit
     - Registers
     - Other cells
     - Total
   * - FIFO scanners ``u_fifo0_scanner`` to ``u_fifo3_scanner``
     - 892
     - 5,338
     - 6,230
   * - Request queue ``u_requests``
     - 376
     - 1,519
     - 1,895
   * - L0 matcher ``u_matcher``
     - 113
     - 1,626
     - 1,739
   * - FIFO write control ``u_fifo0_write`` to ``u_fifo3_write``
     - 312
     - 1,064
     - 1,376
   * - Tree arbiter ``u_tree``
     - 206
     - 369
     - 575
   * - Top's own statements, hit word registers among them
     - 129
     - 24
     - 153
   * - Crossing counter ``u_crossing``
     - 37
     - 104
     - 141
   * - Ring top node ``u_ring_node``
     - 30
     - 33
     - 63
   * - Reset synchronizers
     - 6
     - 2
     - 8
   * - Shared
     - 0
     - 195
     - 195
   * - Total
     - 2,101
     - 10,274
     - 12,375

The netlist of run T21, synthesized from the same logic written with an array assignment, had 12,384 cells, with the
same registers. ABC maps the logic around them differently from one text to the other.

The four scanners hold half of the top's cells, and the request queue, the matcher and the four write controls most of
the rest. The registers follow from the RTL:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Main groups
   * - FIFO scanner, each
     - 223
     - prefetch queue of three 27-bit entries (81), the two registered SRAM read words of 29 bits (58), the head word (19),
       request crossing (12), read and stream pointers (21)
   * - Request queue
     - 376
     - eight queued requests with a 12-bit crossing and a 12-bit crossing count each (192), their kinds and scan indices
       (32), and the 12-bit crossing and age registers of the classification pipeline
   * - Tree arbiter
     - 206
     - a nine-stage delay line of the 12-bit crossing number (108), the ``tp_word`` register (40), the level-1 registers
       (48)
   * - L0 matcher
     - 113
     - output and skid registers of ``rd_data`` (64), the stall counter (11), the hit counts of the three later
       partitions of a response (15)
   * - FIFO write control, each
     - 78
     - write data (32), write pointer, visible pointer and room count (33), write address (9)
   * - Top's own statements
     - 129
     - the hit word registers beside the partitions, 31 for each partition (``hit_valid`` and the 30 bits of
       ``hit_data`` that the write control reads)

The other cells were not traced to single statements. From the RTL, the scanners' share is mostly 11-bit and 12-bit
pointer and crossing arithmetic and the selection of the three-entry prefetch queue, and the request queue's and the
matcher's is the comparison of request crossings against the crossing count and the retirement limit.

A hierarchical synthesis of the release 1.0 RTL with the flow's settings (``SYNTH_HIERARCHICAL`` = 1,
``SYNTH_MINIMUM_KEEP_SIZE`` = 0), run once for comparison, gave 12,754 cells against 12,270 flat, because no logic is
shared or removed across module boundaries. It counted 5,940 cells in the scanners, 3,278 in the request queue and
1,009 in the matcher, against 6,282, 1,888 and 1,746 flat. The request queue's comparisons feed registers in the
scanners and the matcher, so the flat count gives those cells to the units that register the result. Read the flat and
hierarchical figures of these three units as two bounds.
