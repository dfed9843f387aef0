Partition views before the clock tree
=====================================

The first top placement read the partition's timing views from run P3 and failed in two ways. Global placement stopped
at the partition's ``scan_en`` pin:

::

   [CRITICAL RSZ-2008] buffering pin input711/X: wire step options empty

and every path across the partition boundary was 16 to 21 ns off, because the views carried the unbuffered
``clk_core`` net (6.5 pF, about 21 ns of delay) into every arc. ``scan_en`` was unbuffered (24.6 pF) because the flow
timed the partition in ``func`` mode, whose case analysis makes ``scan_en`` a constant that repair skips.

The flow now has a mode of its own, ``flow``, which is ``func`` with ``scan_en`` free and bounded by half the shift
period. Views written before the clock tree drive ``clk_core`` through a buffer in the view session and carry no tree
delay, which matches the top's ideal clocks at the same stage. Views from the clock tree on will carry the partition's
real latency. A check of the views (no input pin above 0.5 pF, no clock path above 2 ns before the tree) failed on the
P3 views with 22 faults and passes on the P4 views.

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - Cells after synthesis
     - 16,999
     - 17,875
   * - ``scan_en`` pin in the views (pF)
     - 24.6
     - 0.015
   * - Setup WNS (ns)
     - +0.79
     - +0.57
   * - Hold WNS before repair (ns)
     - -0.10
     - -0.11

P4 has 876 more cells than P3 after synthesis (708 buffers against 653); where the rest come from was not examined.
Its worst setup path is the ``nbr_hi_out`` budget (+0.57 ns against 2.10 ns). The hold misses are on the neighbor flags and wait for hold repair
after the clock tree, which was not run.
