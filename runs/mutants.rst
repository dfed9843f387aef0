Mutants
=======

``signoff run --only lock,design,bench,mutants`` passes its bars at both levels. The partition is tested where it stands,
through the top's bench, with all six runs. Survivors of the last runs:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Status
   * - top
     - ``ring_node.sv:70``, ``acknowledge`` inverted in the load term of ``u_part2``
     - open: the node then loads one ``clk_core`` cycle later and reloads the same shift register while the request
       stays high, which the specification cannot tell from a synchronizer that resolves a cycle late (verification
       chapter)
   * - top
     - ``clock_gate.sv:10``, clock inverted at the gate of one strip hit buffer
     - open: the buffer stores the same values half a cycle early, which no port shows in a simulation without delays;
       only timing analysis sees the half-cycle path
   * - partition
     - ``hit_merger.sv:72``, ``~hit_data[31]`` stuck at 1 in the buffer-free term
     - caught now by ``hits``: a marker whose crossing-number bits equal a strip's number passes while that strip's word
       waits, and the strip's quick second hit must be dropped
   * - partition
     - ``hit_merger.sv:72``, ``hit_valid`` stuck at 1 in the same term
     - open: ``hit_data`` holds a hit word with ``hit_valid`` low only in the cycle after a reset edge, which also
       cleared every buffer's full flag, so no reachable state tells the mutant apart. This is a hand argument and 16
       runs of a hand-made copy, one per strip; a bounded proof was stopped at depth 13 without a counterexample
   * - partition
     - ``hit_merger.sv:111``, bit 0 of the marker's crossing number stuck at 1
     - open: the matcher matches groups by crossing count, so no top port shows the marker's crossing number

Three earlier top survivors (FIFO 2's room count, a slot of the request queue's classification table, and the scan
index cleared by a flush) are now caught by targeted checks in ``backpressure`` and ``l0_edges``. Top: 28 of 30 mutants
over all modules and 20 of 20 in control logic caught; the mutants check took 520 s with four cores.
