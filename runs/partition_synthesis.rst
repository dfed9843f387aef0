Partition synthesis script
==========================

Runs P1 and P2 took the first full partition RTL (``SHAPER_WINDOW`` 8) through detailed placement on the same outline,
1,090.66 x 500.48 um. P1 synthesized with ``SYNTH_ARGS = -noabc``, which the flow notes recommend to keep adders fast at
the slow corner. P2 used ABC's speed script with an empty adder map.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1 (-noabc)
     - P2 (ABC speed script)
   * - Cells after synthesis
     - 32,957
     - 18,976
   * - Synthesized area (um2)
     - 230,507
     - 209,174
   * - Placed area with taps (um2)
     - 271,178
     - 250,998
   * - Setup WNS after detailed placement (ns)
     - +0.80
     - +1.08

The partition's adders are short (the shaper sums six to eight 10-bit values in two register stages), so ABC's mapping
loses nothing in delay here, while -noabc leaves many small gates that ABC would merge. P2's setting was kept. In both
runs the worst setup path ends at ``nbr_lo_out`` and is set by the port budget, not by logic:

::

   Startpoint: g_front[0].u_strip_front/above$_SDFF_PN0_
   Endpoint: nbr_lo_out (output port clocked by clk_core)

Hold was read only in P1: -0.11 ns on the neighbor flags, from their -0.35 ns minimum budgets, which hold repair after
the clock tree is meant to fix. Neither run was routed.
