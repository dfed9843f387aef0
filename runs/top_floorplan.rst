Top floorplan and placement
===========================

.. image:: tpg_top_placed.png
   :width: 600

The picture is run T5 after detailed placement: the four partitions stacked at the west edge, the logic channel east
of them, the two SRAM columns with their read channels (rows 0-1 and 2-3) under a 15% density cap and the write,
column and outer channels under full soft blockages (shaded), and the east strip with the L0 matcher and the output registers.

Runs T1 and T2 read partition views whose clock pin carried the unbuffered clock net, so every path across the
partition boundary was 14 to 21 ns off, and the unbuffered ``scan_en`` pin had to be patched to 0.01 pF before global
placement would run (see the record of the partition views). T1 used the first partition outline (1,090.66 x 500.48
um), which does not fit the planned die, so its die was grown to 3,520 x 2,200 um. Its worst path ran from the
matcher's flush register in the east strip to FIFO 2's room count in the logic channel:

::

   u_matcher.flush$_SDFF_PN0_ -> u_fifo2_write.room[2]$_SDFF_PN0_   12.05 ns against 11.82 ns required

At placement density 0.55 the worst path had been -1.82 ns (FIFO 0's scanner to the SRAM read address, about 20 logic
levels spread over the channel); density 0.70 brought it to -0.23 ns, and T1 kept 0.70.

T2 and T3 use the partition of run P4 (993.14 x 459.68 um), which fits the planned 3,200 x 2,000 um die with the east
strip narrowed from 708 to 486 um. T3 reads the fixed views.

.. list-table::
   :header-rows: 1

   * - Figure
     - T2 (patched views)
     - T3 (fixed views)
   * - Top's own cells after placement
     - 14,582
     - 14,417
   * - Setup WNS, top's own paths (ns)
     - +0.18
     - +1.78
   * - Setup WNS into the partitions (ns)
     - -13.99
     - -0.72
   * - Hold WNS, fast corner (ns)
     - +0.13, boundary -19.1
     - +0.12
   * - Global-route overflow
     - 0
     - 0

In T3 every path that misses runs from the ``scan_en`` port into a partition, whose view gives it a 7.18 ns setup time.
These paths exist only in the flow's own mode, in which ``scan_en`` is free; in ``func`` it is held at 0, and the
worst path into a partition is ``sample_bcr`` with +5.07 ns. The top's flow mode does not yet bound ``scan_en`` by half
the shift period as the partition's does. In T3 global placement stopped at an overflow of 0.213 instead of converging
(it converged in T2); detailed placement and the log check passed, but the cause is open. All figures are from
placement with ideal clocks, the partition views and the typical-only SRAM view, so they are estimates. Nothing was
routed.

Run T4 bounds ``scan_en`` in the top's flow mode by half the shift period, as the partition's flow mode does, and
places the top again from the floorplan. The paths into the partitions then pass (+4.43 ns, ``sample_bcr``), but the
placement differs, and the top's own worst path, which had +0.18 ns in T2, now misses by 0.56 ns, within the -0.62 ns
target:

::

   report: max slow clk_core         worst   -0.559 ns, total negative     -4.740 ns
   Startpoint: u_fifo2_scanner.tag_bank_back$_DFF_P_
   Endpoint: u_fifo2_scanner.read_pointer[9]$_SDFFE_PN0P_

The path is the scanner's marker decision: from the bank tag of the registered SRAM read data, through the marker's hit
count, to the next read pointer, in one cycle. It is the candidate for an RTL pipeline stage. T4's report also ran a
global route, which ended with congestion (total overflow 417, at most 8 on one layer), while global placement again
stopped at an overflow of 0.193. The congestion report puts 391 of its 395 entries at x 2,000 to 2,400 um and
y 200 to 800 um, in and beside the column channel next to SRAM rows 0 and 1, many of them tiles of zero capacity. So the
design review's channel case (DR-7) is not closed yet; the cause has to be found and cleared before detailed routing.

.. list-table::
   :header-rows: 1

   * - Group (T4)
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
   * - ``clk_core``, top's own paths
     - -0.559
     - +0.131
   * - into the partitions
     - +4.432
     - +0.121
   * - from the partitions
     - +2.448
     - +0.255
   * - ``clk_ring``
     - +20.117
     - +0.145
   * - bounded crossings and resets
     - +4.212
     -

Run T5 found the cause of T4's overflow in the read channel between rows 0 and 1, not in the column channel. Of the 395
congestion entries, 49 have real capacity and lie inside that channel (capacity 15 to 21 against usage 16 to 23); the
346 entries of zero capacity lie over the east column's SRAMs, where the router pushed routes out of the full channel.
The channel held 264 registers: 93 of FIFO 0's scanner, 87 of FIFO 1's and 84 of the two FIFOs' write control, and
250 nets crossed a vertical cut at x = 2,100 um after global placement, against 147 in the read channel of rows 2 and
3, which routed. The power grid in that area is the same as in T3, which routed. T5 caps the cell density of both read
channels at 15% with a partial soft blockage:

.. list-table::
   :header-rows: 1

   * - Figure
     - T4
     - 30% cap
     - T5, 15% cap
   * - Nets across x = 2,100 um in the read channel
     - 250
     - 68
     - 70
   * - Global-route overflow
     - 417
     - 0
     - 0
   * - Wire length
     - 2.25 m
     - 2.12 m
     - 1.67 m
   * - Global-route time
     - 7 min 23 s
     - 21 s
     - 9 s
   * - Setup WNS, top's own paths (ns)
     - -0.559
     - -1.514
     - +1.738
   * - Into / from the partitions (ns)
     - +4.43 / +2.45
     - +4.24 / +0.32
     - +4.64 / +1.53
   * - Hold WNS, fast corner (ns)
     - +0.131
     - +0.131
     - +0.130

T5 keeps the 15% cap. Only three or four scanner registers stay in each read channel, so the registers that capture
``dout1`` no longer sit at the SRAM pins. The half-cycle SRAM read is now the worst top path
(``u_fifo2_bank0.u_macro`` to ``u_fifo2_scanner.bank0_word[6]``), still within the +1.738 ns, against the typical-only
SRAM view with ideal clocks; it is to be read again after the clock tree. The top's own cells rose from 14,971 to 16,238
(136,573 um2), which was not examined. Global placement still stops at an overflow of 0.194, because its routability
estimate counts most of the macro area as overflowed. T5 was run in its own work folder from T4's synthesis, on the
committed settings with four threads, and gave the same database as a two-thread run.
