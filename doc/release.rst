Release 1.0
===========

Release 1.0 of Cukai-TPG is the block ``tpg_top`` with its four ``tpg_partition`` instances and eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, in sky130hd at 80.16 MHz (``clk_core``, 12.475 ns).

Build and commits
-----------------

The release build is run R5: one ``make signoff`` on a clean clone of commit 863ab5c, from an empty build folder, to the
end, with four threads for the partition and eight for the top. It took 2 h 5 min and ended with all 15 of its steps
passing. The release commit, which carries this page and the git tag ``1.0``, and the commits between it and 863ab5c
change only the README, ``doc/`` and the run records and picture in ``runs/``: nothing that the build reads. The
hand-off views were written from R5's build with ``make views RUN_NAME=R5`` in the same clone, and every view was read
once in the tool that consumes it (see the integration guide, section Views).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff`` (R5)
     - ``signoff run --release`` on R5's build
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Power at tt
   * - ``tpg_partition``
     - SIGNOFF PASS (28 checks passed)
     - SIGNOFF PASS
     - +0.505
     - +0.002
     - 27.05 mW
   * - ``tpg_top``
     - SIGNOFF PASS (30 checks passed, the record among them)
     - SIGNOFF PASS
     - +1.235
     - +0.072
     - 203.2 mW with the partitions and SRAMs (estimate)

The top's figures see the partitions through their timing views. The top's rows in ``runs/signoff.csv`` were
recorded from run T17, which applied the final report stage's read-leaf split to R4's routed top; R5 built the same
layout from the clean checkout, and its record check held its figures to those rows.

Own checks on R5's build
------------------------

Each is the project's own script, run by ``make signoff`` on R5's build, and each has been shown failing on a bad
input (README, section Tools and commands).

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - R5
   * - Clock report, top: insertion delay from ``clk_core`` to any flop or SRAM clock pin
     - at most 6.0 ns
     - 5.205 ns at ss, 2.091 ns at ff
   * - Clock report, top: skew over all of ``clk_core``, partition flops and the 16 SRAM clock pins
     - at most 0.7 ns
     - 0.598 ns at ss, 0.260 ns at ff
   * - Clock report, partition: latency and skew behind its clock pin
     - at most 6.0 and 0.7 ns
     - 2.705 and 0.255 ns at ss, 1.037 and 0.094 ns at ff
   * - Flat timing over both levels, ``func`` and ``shift``
     - setup at ss and hold at ff met
     - setup +1.270 ns, hold +0.048 ns
   * - SRAM half-cycle read with a 3 ns read (estimate, typical-only SRAM view)
     - met
     - +2.167 ns at worst (``u_fifo1_bank0``)
   * - Hold buffers
     - under 8% of standard-cell area
     - top 0.42%, partition 2.26%, total 1.99%
   * - Scan shift through every chain
     - every chain
     - 25 of 25 at the top, 5 of 5 in the partition
   * - Four-state reset run
     - no unknown control output
     - top 16 of 16, partition 20 of 20 items
   * - Crossing exceptions of the top, named ends
     - every exception on a named end
     - pass in ``flow``, ``func`` and ``shift``

The hand-off views of R5 (``make views RUN_NAME=R5``) were read once each in OpenSTA and KLayout, and every session
passed: setup +1.235 ns at ss and hold +0.073 ns at ff for the top, +0.506 ns and -0.003 ns for the partition alone
(see below). Their clock report gives a skew of 0.551 ns at ss and 0.196 ns at ff with the kit's per-corner
extraction.

Open items
----------

``signoff/pending`` is empty at both levels. These stand as found, each with its figure and cause:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure in R5
     - Cause
   * - Partition budgets that the routed top exceeds
     - hit words out by 1.659 ns, ``sample_bcr`` and ``scan_en`` in by 0.294 ns, ``scan_in[4]`` in by 0.973 ns; each
       path met flat over both levels
     - the budgets were derived from the floorplan before the top was routed; the top's wires to the FIFO write logic,
       its ``scan_en`` fanout and the ring chain's entry are longer than they assumed (integration guide, section
       Partition budgets)
   * - Partition hold margin
     - +0.002 ns at ff in its sign-off run, -0.003 ns in the views' own check of the partition alone, +0.048 ns flat in
       the top's context
     - a hold path inside the partition repaired to a small margin; the views' check reads it with the kit's per-corner
       extraction, the sign-off run with its own
   * - Clock slew margin at the top
     - 141.58 ps at tt against 150 ps, at the ring node's gated registers (``u_ring_node.settings[8]``)
     - the ring node's clock gate drives its registers as a leaf of its own; the read capture registers (190.69 ps in
       R4) are below it since the read-leaf split
   * - Surviving mutants
     - three, two at the top and one in the partition
     - each is argued in the mutants record under ``runs/``; no port or assertion of the specification was found that
       shows them
   * - Cell counts above the plan
     - 17,875 per partition (plan 14,000), 12,270 at the top (plan 9,000), after synthesis
     - in the partition the group queue, the ring node's 800 shift and shadow flops and the 16 peak finders, at the
       smallest shaper window the specification accepts (shaper window record); the top's excess was not broken down;
       both outlines are met
   * - SRAM figures
     - power 9.45 mW a macro, IR drop, read timing
     - the kit's SRAM has a typical-only Liberty view; every SRAM figure is an estimate
   * - Timing models of the top
     - smallest ``clk_core`` clock tree path at the partitions' clock pin; ``clk_ring`` minimum above its maximum
     - write_timing_model's treatment of the hardened partitions' clock pins (integration guide, section Clocks)
   * - The top's record rows
     - recorded from run T17, an ECO on R4's routed database, and held by R5's record check
     - the top's first whole passing run had to exist before a clean build could pass its record check

Not done in this release: no measurement of a fabricated part exists; the SRAMs' own timing, power and GDS are the
kit's and were not checked inside; the flat timing and the clock report are the project's scripts, not sign-off.
