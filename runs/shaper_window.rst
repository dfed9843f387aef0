Shaper window
=============

The window of the moving sum moves the partition's size the most. The specification plans 8 samples and accepts 6 to
12, and the window is set to the value whose cell count comes nearest the planned 14,000 cells per partition. The
partition was synthesized with the flow's settings of run P2 at three windows (synthesis only, ``synth_stat``):

.. list-table::
   :header-rows: 1

   * - ``SHAPER_WINDOW``
     - Cells
     - Area (um2)
   * - 6
     - 16,999
     - 189,274
   * - 7
     - 17,930
     - 199,367
   * - 8
     - 18,976
     - 209,174

Larger windows only add cells, so they were not synthesized. The window is set to 6, which is still 21% above the plan.
The excess sits in the group queue (20 entries of crossing number, count and strip mask), the ring node (400 shift and
400 shadow flops) and the 16 peak finders; none of it is padding, and none was cut.

Run P3 placed the partition at window 6 on an outline computed again from this area: 189,274 um2 plus 4,958 scan
flops at 6.256 um2 each, at 50% and 2.2:1, gives a core of 982.10 x 448.80 um and a die of 993.14 x 459.68 um. After
detailed placement P3 fills 49.9% of the core and meets setup with +0.79 ns. The worst setup path is again the
``nbr_lo_out`` budget, and the worst hold, -0.10 ns at the fast corner, is again on the neighbor flags. The floorplan
check passes on the placed database, chains included.
