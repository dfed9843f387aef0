Mutants
=======

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in control logic at each level and passes at
26 and 14 caught. The partition is tested where it stands, through the top's bench with all six runs, at
``dut.u_part0``. The runs below used four threads, one level at a time:

.. code-block:: sh

   signoff run signoff/tpg_partition.toml --only mutants --out build/mut/partition -j 4
   signoff run signoff/tpg_top.toml --only mutants --out build/mut/top -j 4

.. list-table::
   :header-rows: 1

   * - Level
     - Before, all
     - Before, control
     - After, all
     - After, control
     - Time
   * - top
     - 28 of 30
     - 20 of 20
     - 28 of 30
     - 20 of 20
     - 458 s
   * - partition
     - 29 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
     - 203 s
   * - partition, with the partition bench as an extra bench
     - 
     - 
     - 29 of 30
     - 20 of 20
     - 204 s

The closing run of ``--only lock,design,bench,coverage,mutants`` at both levels, after the last bench change, gave the
same figures (mutants 391 s at the partition and 662 s at the top).

The last row comes from a scratch configuration under ``build/mut/`` that included the partition's configuration and
added the partition bench ``tpg_partition_tb`` (runs ``traffic`` and ``resets``) as an extra bench, as the partition's
own configuration now does. The command notes that at a release only the design's own bench counts, which gives the
partition row above it. Survivor 105 is caught there by the ``resets`` run of the partition bench:

.. code-block:: text

   105,control,caught,tpg_partition_tb.test=resets,"rtl/partition/hit_merger.sv:111: u_hit_merger.crossing_number[0]
   stuck at 1 (Yosys's $dff, pin Q, bit 0 of 12)"

After the exact flush window, the header wait bound and the worst-case header wait were added to the top bench,
``--only lock,design,bench,coverage,mutants`` ran again at both levels with four threads each, both levels at once and
each with its own ``--out`` folder:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
     - Mutants time
   * - top
     - 6 of 6 runs
     - 626 of 626
     - 260 of 260
     - 28 of 30 (1 more proved equivalent, 1 set aside)
     - 20 of 20
     - 863 s
   * - partition
     - 6 of 6 runs, and 2 of 2 of the partition bench
     - 236 of 236
     - 89 of 89
     - 29 of 30
     - 20 of 20 (19 of 20 by the top bench alone)
     - 645 s

The draw is the same as before, because the RTL did not change, and so are the survivors.

Survivors
---------

For each survivor the bench was searched for a port, or an assertion that the specification supports, at which the
mutant differs from the design. None was found for 7, 8 and 27, so they stay listed with their arguments. Survivor 105
is caught in the project's configuration.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Level
     - Mutant
     - Status
   * - top
     - 7: ``ring_node.sv:70``, ``acknowledge`` inverted in the load term of ``u_part2``
     - Stays listed, no port shows it. The acknowledge is the synchronized request one ``clk_core`` cycle later, so the
       node first loads one cycle late and then reloads the same shift register while the synchronized request stays
       high. The specification fixes no load cycle relative to the ``ring_update`` edge, because the first stage of the
       synchronizer may resolve an edge late, lets nodes load one cycle apart and leaves hits around the loads
       unjudged, so a load one cycle late is a legal outcome and no assertion can reject it. The chain cannot move
       while ``ring_busy`` is high, and ``ring_busy`` falls only after the request and the acknowledge have dropped,
       so the reloads copy the same bits. The handshake itself, and with it ``ring_busy``, is unchanged, because the
       acknowledge still follows the synchronized request. A missed load needs the core to see the request at exactly
       one edge: a taken request stays high for one ring cycle (four core edges), and after a core reset alone the ring
       side has dropped it at most 100 ns after E0, while E3 is at least 112 ns after E0 at the minimum reset length.
       With both resets in a handshake the outcome is free.
   * - top
     - 8: ``clock_gate.sv:10``, clock inverted at the gate of hit buffer 3 of ``u_part2``
     - Stays listed, no port shows it in a simulation without delays. The gate opens at the falling edge on the store
       enable of the same cycle, so the buffer takes the same word half a cycle early. The enable and the hit fields
       come from registers and hold through the cycle. A store needs the buffer free, so its previous word went to
       ``hit_data`` at an earlier edge, and the new word is read at the earliest in the cycle in which its crossing
       enters the group queue, after the closing cycle. No read falls between the two stores. Only timing analysis
       sees the half-cycle path from the peak finder to the buffer.
   * - partition
     - 27: ``hit_merger.sv:72``, ``hit_valid`` stuck at 1 in the buffer-free term
     - Stays listed, equivalent by a hand proof. The term differs only while ``hit_valid`` is low and ``hit_data``
       holds a hit word. ``hit_data`` takes a marker word at every edge at which no hit word is taken, and a hit word
       goes out with ``hit_valid`` low only at an edge with the core reset low, which clears every full flag at the
       same edge. The start of zeros has every flag clear too. Whenever the terms differ, every buffer is therefore
       free, and the store enables and full flags of both mergers agree, so their state stays equal by induction. This
       holds for a reset of any length at the partition's ``rst_core_n``, so the partition bench cannot show it
       either. No tool proof was run, and the command's own proof is undecided within its time.
   * - partition
     - 105: ``hit_merger.sv:111``, bit 0 of the marker's crossing number stuck at 1
     - Caught by the ``resets`` run of the partition bench, which the partition's configuration lists as an extra bench.
       The top matches groups by crossing count and takes the header's crossing number from the request, so no top port
       shows the marker's crossing number. The marker on the partition's ``hit_data`` does, and the partition bench
       checks every marker there. At a release only the design's own bench counts, which leaves control mutants at
       19 of 20, still above the bar.

An earlier survivor, the buffer-free term with ``~hit_data[31]`` stuck at 1, stays caught by the ``hits`` run. Three
earlier top survivors (FIFO 2's room count, a slot of the request queue's classification table and the scan index
cleared by a flush) stay caught by targeted checks in ``backpressure`` and ``l0_edges``.

Release 1.2
-----------

Mutants were drawn again on the release 1.2 RTL (uncommitted working tree of 2026-12-26 on commit 2454f70), with the
ten runs of the top bench and the three runs of the partition bench, in the same runs as the coverage of that release,
eight threads and one level at a time:

.. code-block:: sh

   signoff run signoff/tpg_partition.toml --only coverage,mutants -j 8 --out build/h_func/partition
   signoff run signoff/tpg_top.toml --only coverage,mutants -j 8 --out build/h_func/top

.. code-block:: text

   partition  all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   partition  control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
              note: control: 95.0% by the design's own bench alone, which is what binds at a release
   top        all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   top        control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
              note: survivor 14 (all): rtl/top/tree_merge.sv:37: '!lower_valid[j]' stuck at 1 in
              '!lower_valid[j] && i <= j && lower_count == 3'(j - i)', in the logic of u_tree.u_south.merged_strip

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1 record, all
     - Release 1.1 record, control
     - Release 1.2, all
     - Release 1.2, control
     - Time
   * - top
     - 28 of 30 (1 more proved equivalent, 1 set aside)
     - 20 of 20
     - 27 of 30
     - 20 of 20
     - 584 s
   * - partition
     - 29 of 30
     - 20 of 20 (19 of 20 by the top bench alone)
     - 29 of 30
     - 20 of 20 (19 of 20 by the top bench alone)
     - 492 s

The partition keeps survivor 27, and survivor 105 is caught by the partition bench (the command names
``masked_edge`` as the run that caught it). At the top, survivors 7 and 8 remain, and mutant 14 survives as well, which
the release 1.1 record does not list.

To see whether 14 came with the change, the same mutant command ran on an export of commit 2454f70 (the release 1.1
RTL, model and bench) under ``build/h_func/``. It drew the same 50 mutants, apart from two line numbers in
``hit_start.sv`` that the new ``mask`` port moves down by one, and left the same three survivors at the top, 7, 8
and 14 (434 s). A second run on the release 1.2 tree with four threads gave the same three. Mutant 14 therefore also
survives on release 1.1 with the command as installed now. The release 1.1 record counted one mutant as proved
equivalent, and it does not say which, so whether that was 14 is not known.

Mutant 14 changes no output. ``lower_count`` is one more than the index of the highest valid lower entry, so a term with
``lower_count == j - i`` and ``i >= 0`` holds only for ``j >= lower_count``, where ``lower_valid[j]`` is already 0. The
term ``!lower_valid[j]`` is therefore redundant for any inputs, packed or not. The command's own proof of the whole top
runs under a CPU limit of 20 s and ended without a verdict. A Yosys SAT miter of ``tree_merge`` alone, with every input
free, found no difference, and the same miter found one in a copy whose condition reads ``i < j``:

.. code-block:: sh

   sed 's/module tree_merge/module gold/' rtl/top/tree_merge.sv > gold.sv
   sed -e 's/module tree_merge/module gate/' -e "s/if (!lower_valid\[j\] \&\& i <= j/if (1'b1 \&\& i <= j/" \
       rtl/top/tree_merge.sv > gate.sv
   yosys -p 'read_verilog -sv gold.sv gate.sv; proc; opt_clean; miter -equiv -flatten -make_assert gold gate miter;
             hierarchy -top miter; sat -verify -prove-asserts miter'

.. code-block:: text

   SAT proof finished - no model found: SUCCESS!

No test can catch it, so the bench was not changed for it, and mutant 14 stays listed with this argument. The default
``WIDTH`` of 4, which the miter used, is the one of ``u_south``.

What was not checked in this round: the gate-level runs of the bench, and the command's own proof of 14, which did not
decide within its limit.

Present RTL
-----------

The top was drawn again on the RTL of commit f8ee0e9, which has not changed since 97ac222, with the twelve runs of the
top bench and four threads:

.. code-block:: sh

   signoff run signoff/tpg_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_topfunc

.. code-block:: text

   all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The mutant step took 1,408 s. Mutant 15, the redundant ``!lower_valid[j]`` term of ``tree_merge.sv:37`` (14 in the
release 1.2 draw), is now proved equivalent by the command itself. Three survivors remain. Two of them are the survivors
argued above under other numbers, and one is new.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Status
   * - 8
     - ``ring_node.sv:70``, ``acknowledge`` inverted in the load term of ``u_part2``
     - Survivor 7 of the earlier draws. The node loads one cycle late and then reloads the same bits, which the
       specification allows. The argument above still holds for this RTL, and no test was added.
   * - 11
     - ``clock_gate.sv:10``, clock inverted at the gate of hit buffer 3 of ``u_part2``
     - Survivor 8 of the earlier draws. The buffer takes the same word half a cycle early, before any read of it. Only
       timing analysis sees it, and no test was added.
   * - 9
     - ``group_queue.sv:31``, ``tail[4]`` stuck at 0 in the write decode of entry 2 of ``u_part1``'s group queue
     - New. Equivalent under the input rules of the specification, by the hand proof below. No test was added.

The command's own proofs of 8 and 9 ended without a verdict within their 20 s of CPU time. They start from free
inputs, so they cannot use the rule on ``sample_bcr`` that the proof of 9 needs.

Survivor 9
~~~~~~~~~~

The mutated decode is ``{1'b0, tail[3:0]} == 2``, so a push at ``tail`` 18 writes entry 18 and also entry 2. The
pointers run from 0 to 19. Entry 2 is then lost only if it still holds an unread group after that edge, which means
that the queue holds at least 17 groups (entries 2 to 18). Every other push at ``tail`` 18 overwrites an entry that
is written again at ``tail`` 2 before it is read. No legal input fills the queue that far:

#. Let edge T be the first at which the queue holds 17 groups, and let g1 be the oldest, entered in cycle a1. A group
   enters at most once in two cycles, and at most one crossing in 64 is shortened by ``sample_bcr``, so T - a1 is at
   least 31. In every cycle from a1 to T the merger writes a word ahead of g1. That word is either the marker of a
   group that was waiting at a1 (at most 16, because T is the first such edge) or a hit that was already stored at
   a1 (at most 16, one per buffer). Both counts must therefore be 16, the shortened crossing falls between a1 and T,
   and at a1 every buffer holds a hit of a group ahead of g1.
#. T is then exactly 31 cycles after a1, so the shortened crossing before that one ends more than 90 cycles before
   a1. The same count at a1 and at the entry a2 of the oldest waiting group g2 gives a1 - a2 = 32, 16 groups waiting
   and 16 hits stored at a2, no hits in g2, and the marker of g2 written exactly in cycle a1. The same holds one step
   back, at a3 for g3.
#. A buffer whose word is written in cycle y can take a new hit in cycle y + 1 at the earliest. The group that enters
   in cycle a2 + 2j takes its hits in cycles a2 + 2j - 2 and a2 + 2j - 1, so it can only use buffers whose words were
   written by cycle a2 + 2j - 2. All 16 hits stored at a1 belong to the 15 groups between g2 and g1. The first 29
   words from a2 must therefore include 16 hits, which places every hit stored at a2 in g3 and the 12 groups after
   it. Applied once more, the first 23 words from a3 include 16 hits, so every hit stored at a3 lies in the rest of
   the group in progress, in g4 or in the six groups after g4.
#. Those six groups enter by cycle a4 + 13, so their hits fit only in buffers that were free at a4 or freed by a
   word written in cycles a4 to a4 + 11 (at most 12). From a4 to a3 (at least 31 cycles, because 17 groups enter)
   the merger writes at most 16 markers, so at least 15 of the hits stored at a4 are written before a3. At most one
   buffer holds anything else at a4. At a3 the group in progress, g4 and the six groups can therefore hold at most
   1 + 12 = 13 hits, against the 16 that step 3 requires.

The queue therefore holds at most 16 groups after any edge, and mutant 9 changes no output. The bound rests on the
rule that ``sample_bcr`` comes at most once in 64 crossings, so no bench case within the specification can catch the
mutant. The proof does not use the dead time of a strip, and it holds for any pattern of hit completions.

A search in a short script over an abstract merger (anonymous buffers, any completions) reached 14 groups with regular
crossings and 15 with shortened ones. A tool proof of the bound was tried with ``abc pdr`` on a copy of
``hit_merger`` and ``group_queue`` whose clock gates were replaced by enables, with free completions and a crossing end
that comes twice in a row at most once in 128 cycles. It had not decided after 20 minutes (frame 37) and was
stopped, and a bounded check of the same model was stopped at 44 cycles from reset without a counterexample. The
bound therefore rests on the hand proof.

No bench case was added in this round, so the bench and its run time are unchanged. The gate-level runs and the
partition's draw were not repeated.
