Top floorplan and placement
===========================

.. image:: tpg_top_placed.png
   :width: 600

The picture is run T3 after detailed placement: the four partitions stacked at the west edge, the logic channel east
of them, the two SRAM columns with their read channels (rows 0-1 and 2-3) open to cells and the write, column and outer
channels under soft blockages (shaded), and the east strip with the L0 matcher and the output registers.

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
