Verification
============

The top-level testbench ``tpg_tb`` drives ``tpg_top`` at its ports only and checks every output against a reference
model written from the specification and the interface chapter. The model, ``tpg_model_pkg`` in ``model/``, takes the
samples, ``sample_bcr`` and the shadow settings cycle by cycle and predicts each crossing's trigger primitive, the hit
words of every strip (amplitude, peak time, time over threshold, phase and global strip), the drops at full strip
buffers, and how each request is classified. The bench adds the rules of the FIFOs and the matcher that can be judged
at the ports: loss ranges, flushes, void words and the flags of each header. Stimulus is made in the bench from a seed,
so the bench reads no data files.

A second bench, ``tpg_partition_tb``, drives one ``tpg_partition`` at its own ports with the same model. It checks what
the top cannot show, such as the marker words on ``hit_data`` and the neighbor flags of an edge partition.

Running the benches
-------------------

``scripts/run_bench.sh`` builds the benches with Verilator and runs every run in turn. It prints one line per run and
a final count, and it exits non-zero when a run fails or cannot run. Give run names to run only those, and only the
benches that they need are built.

.. code-block:: sh

   scripts/run_bench.sh
   scripts/run_bench.sh backpressure resets partition_traffic
   BENCH_RTL_PATCH=tests/cases/bench_scanner_three_cycle_skip.patch scripts/run_bench.sh l0_edges

The build uses the kit's models of the SRAM macro (read data 3 ns after the falling edge) and of the clock-gate cell,
compiled from ``$PDK_ROOT``, with a 1 ns/1 ps time scale, four build jobs and one simulation thread. Outputs go to
``build/bench/``, or to the folder that ``BENCH_BUILD_DIR`` names: the build logs and one log per run. The script's
``resets_random`` repeats the reset run from a random start of every register, and ``partition_traffic`` and
``partition_resets`` are the runs of the partition bench. ``flush_edge`` and ``low_latency`` found two faults of the
frozen RTL, which was corrected for them (see Faults found after the freeze). ``masked_neighbor``, ``masked_boundary``
and ``partition_masked_edge`` cover the masked strips of release 1.2 (see Masked strips). ``request_ages`` and
``long_waits`` found the faults of release 1.3 (see Faults found in release 1.3). ``ring_reset_skew`` runs on a bench of
its own (see Ring reset skew). ``BENCH_RTL_PATCH`` builds the benches on a copy of the RTL with that patch applied,
which is how the checks below were seen to fail. The official check is
``signoff run signoff/tpg_top.toml --only design,bench``, which runs the twelve runs listed in ``designs/tpg_top.json``,
and ``ring_reset_skew`` is not among them. The partition's configuration runs the first ten of them on the top bench,
with the partition at ``dut.u_part0``, and the three runs of the partition bench.

Every run takes these plusargs:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Effect
   * - ``+test=NAME``
     - ``workload``
     - selects the run
   * - ``+seed=N``
     - 1
     - seeds the stimulus
   * - ``+period_ns=X``
     - 12.475
     - period of ``clk_core``; ``clk_ring`` always runs at 50 ns
   * - ``+watchdog_ns=N``
     - 3,000,000
     - simulated time after which the run stops with ``BENCH FAIL``
   * - ``+trace_readout``
     - off
     - prints every request taken and every word on ``rd_data``
   * - ``+errors_printed=N``
     - 40
     - errors printed in full; later ones are counted

A run ends with ``BENCH PASS`` or ``BENCH FAIL`` and the error count. Each error line gives the ``clk_core`` edge, the
port and the expected value. The ten runs of the top bench take about 7 s together on the RTL.

What is checked
---------------

These checks run in every run, from the first edge after the core reset has acted:

* ``tp_valid`` in every cycle, and the whole of ``tp_word`` (crossing, valid bits, strips, and zero strip fields for
  entries that are not valid) in cycles c+11 and c+12 of each crossing, or c+11 only for a crossing shortened by
  ``sample_bcr``. With ``tp_enable`` clear, ``tp_word`` is still checked and ``tp_valid`` must stay low.
* Every response, word by word, in the order of acceptance: the header's crossing, hit count, lost, dropped, retired,
  order and flushed bits, then each hit word. A served request must see every stored hit of its crossing, and its header
  must not come before the crossing is D old.
* The time to the header of every served request taken with no other request waiting and no response in progress,
  against the bound ``T`` of the interface chapter (Time to the header) with ``G`` at 1,024, which holds after any
  traffic. Each run prints its longest such wait. The runs ``l0_edges`` and ``backpressure`` also drive the worst case
  and check it against ``G`` counted from the model (see Header wait).
* The valid and ready rules of ``rd_*``: ``rd_data`` holds while ``rd_ready`` is low, and ``rd_valid`` never rises
  without a request waiting.
* ``l0_ready``: high whenever fewer than eight requests are open after the previous edge, counting the one being
  answered, and low when eight accepted requests wait with no header on ``rd_data`` yet.
* The flush: at exactly ``2 * max_latency + 1`` consecutive stalled edges, with the word held at the flush delivered,
  every later hit word of that response void, the flushed bit on the next header, and every request accepted up to the
  flush edge answered with all four lost bits. A later request must be flagged lost in FIFO ``k`` exactly when the last
  group of partition ``k`` at or before its crossing had its marker taken at the flush edge or earlier (see Flush
  window).
* Loss ranges at a full FIFO: a crossing inside the range is flagged lost in that FIFO, also when it had no hits there,
  and a crossing written whole is not. Before the first flush no FIFO may flag a loss that a run has not planned.
* Room after a flush: a group may be lost for lack of room only when the words that FIFO ``k`` can hold at its marker,
  counted as under Flush window, plus its hit words plus two exceed 1,024, and a crossing behind it may then be flagged
  lost. Any other lost bit after a flush fails, except the ones the flush itself sets. The largest count that a requested
  group reached is printed at the end of each run with a flush (1,018 words in ``backpressure``, 884 in ``l0_edges``, in
  the runs of ``scripts/run_bench.sh``), so no loss for lack of room is accepted after a flush in these runs.
* Outputs held in reset: ``tp_valid``, ``rd_valid`` and ``l0_ready`` low from the cycle after E0 up to E3, and
  ``l0_ready`` high in the cycle after E3.
* The ring: every bit that leaves on ``ring_out`` while shifting is compared with the bit shifted in earlier, so each
  write reads back the previous image. ``ring_busy`` must rise after every update, fall within 24 ring cycles, follow a
  core reset two ring edges late in both directions, and stay high from R0 to R3 of a ring reset. No update is taken at
  R0 to R3, and no shift at R1 to R3. With nothing pending, ``ring_busy`` must be low at R4.

Flush window
~~~~~~~~~~~~

The matcher sets its flush register at the flush edge F, the last of the ``2 * max_latency + 1`` stalled edges, and the
register acts at edge F+1. At that edge every read pointer moves to its write pointer, which counts the words written up
to edge F, and every scanner enters a loss range. A word on the partition's ``hit_data`` in cycle ``c`` is registered
beside the partition at edge ``c`` and taken by the FIFO write control at edge ``c+1``, so a group of partition ``k``
fares as follows by the edge ``m`` at which the write control takes its marker.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Marker taken at
     - Group
     - Lost bit ``8+k`` for this crossing and the next ones up to the next group, on a request accepted after F
   * - ``m <= F``
     - passed by the moved read pointer, and its hit words from edge F+1 on are not written
     - set
   * - ``m = F+1``
     - written whole, because the write control treats the whole FIFO as room at that edge, and the read pointer starts
       at this marker
     - clear
   * - ``m > F+1``
     - written whole when the room rule lets it
     - clear, unless the room rule drops it

The window in which a flush may set a lost bit therefore ends exactly at edge F, and the bench holds both sides of it
with no cycle of freedom. Earlier versions of the bench accepted any lost bit for groups written up to 200 cycles after
a stall, and later one whose marker came up to edge F+3. The model gives every marker's edge, and a bit is left free only where the
candidate merger delays put one marker on both sides of F, which the present model, with one delay, never does.

The room after a flush is counted the same way. At marker ``m`` the FIFO holds at most the words of the groups whose
markers were taken at edges F+1 to ``m-1``, less the groups older than any served request whose header was on
``rd_data`` before cycle ``m-1``, because the scanner has passed them. The room register lags the read pointer by one
cycle.

In ``backpressure``, the write controls take the markers of the flush in the cycles of four partition markers at edges
F-3 to F+3, because the phase of that run moves crossing c0 from F-18 to F-17. The run prints these edges, and with
``+trace_readout`` it also prints the three headers below. The three requests came out as the rule demands.

.. list-table::
   :header-rows: 1

   * - Crossing
     - FIFO 0
     - FIFO 1
     - FIFO 2
     - FIFO 3
     - Header
   * - c0-4
     - lost (older group)
     - lost (older group)
     - lost, marker taken at F-3
     - lost (older group)
     - ``a5400f02``, lost 1111, flushed
   * - c0-2
     - lost (older group)
     - lost, marker taken at F-1
     - lost, marker taken at F
     - lost, marker taken at F-1
     - ``a5480f00``, lost 1111
   * - c0
     - served, marker taken at F+1
     - served, marker taken at F+2
     - lost (group of c0-2)
     - served, marker taken at F+3
     - ``a5503400``, lost 0100, 3 hit words

``BENCH_RTL_PATCH=tests/cases/bench_marker_after_flush_dropped.patch``, which drops a marker taken at edge F+1, still
applies to this RTL. It fails ``backpressure`` on the request for c0, crossing 1194, because FIFO 0 flags it lost where
it cannot have lost, and on a later request, crossing 1243, for the same reason. The bench before this change accepted
that request and caught the copy only on a later request.

Header wait
~~~~~~~~~~~

The bound on the time to the header is derived in the interface chapter (Time to the header). ``l0_edges`` and
``backpressure`` each end with its worst case: after a quiet period, one group of one hit in every crossing of one
partition, whose strips arm no neighbor, then a group of four hits, requested at age 0 with the phase-0 sample of its
crossing while nothing else waits. The bench counts ``G`` from the model as the groups of that partition ahead of the
requested one that are at most ``max_latency`` + 3 crossings old when the request is taken, checks the wait against
``T`` for that ``G``, and fails the run as test sequencing when the wait is more than 8 cycles short of ``T``, so that
the case stays the worst one. In ``l0_edges`` the neighbor enables of partition 1 are cleared up to strip 30, so that
enough of its strips arm no neighbor whatever the random draw of the other settings.

.. list-table::
   :header-rows: 1

   * - Run
     - ``max_latency``
     - Groups ahead
     - Bound ``T``, cycles
     - Measured, cycles
   * - ``l0_edges``
     - 400
     - 371
     - 818
     - 815 (10.17 us)
   * - ``backpressure``, FIFO holding 1,013 words
     - 1,023
     - 504
     - 1,084
     - 1,084 (13.52 us)

Each run prints ``FIGURE l0_header_wait_cycles``. ``BENCH_RTL_PATCH=tests/cases/bench_scanner_three_cycle_skip.patch``,
a scanner that skips one group in three cycles, fails both runs (1,254 cycles against 818, 1,587 against 1,084). The
bench before this change passed it.

Model timing
~~~~~~~~~~~~

The model writes a marker in the cycle its group enters the queue, or as soon as the merger is free, and frees a strip
buffer in the cycle after its word is written. It can be given further candidate merger delays
(``MERGER_DELAYS`` in the package); the bench then keeps the candidates that every response agrees with and prints them
at the end of each run.

Settings are loaded while every strip input is zero, so the exact load cycle of each node does not change any
prediction. The one update made during traffic, in the ``ring`` run, leaves the hits around the load unjudged, as the
specification allows, and zero samples afterwards bring the model back in step.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it does
     - Covers
   * - ``workload``
     - Sustained random pulses on all 64 strips with neighbor hops across the three partition boundaries, and requests in
       blocks of fixed age: exactly D (32 crossings), below D (they wait), and up to 390 crossings. ``rd_ready`` stays
       high. One crossing fires all 64 strips for the largest response. Prints ``FIGURE tp_latency_cycles`` (the worst
       latency from a phase-0 sample to its ``tp_valid``, measured at the ports) and ``FIGURE readout_words_per_cycle``
       (hit words over the cycles from the first to the last hit word of the largest response). Every response must
       stream its hit words with no gap. This run gives the activity for power.
     - DR-9 (latency figure), throughput
   * - ``backpressure``
     - With ``max_latency`` 1023 and ``sample_bcr`` every 3,564 crossings: a request across the orbit boundary and one
       past the orbit length; FIFOs 0 and 2 filled behind a stalled response with one hit per crossing in each, the
       first lost group predicted from the room rule and requested on both sides of it, a crossing inside the loss
       range, the next complete crossing, and a repeated request; a stall of exactly twice the maximum latency (no
       flush); a stall one edge longer during a response (flush, void words after the held word, flushed bit on the
       next header, earlier requests lost) with two served requests waiting in the queue, then the first crossing
       written after the flush, which must be read out whole with no lost bit; a flush in the cycles
       in which the four partitions write markers, from one cycle before the flush edge to two after it (queued hit
       words set each partition's marker cycle), with the three crossings requested after it; a stall of 4,200
       crossings from a header on, across an orbit boundary, with repeated flushes; fresh requests after it; 1,030 quiet
       crossings, then 505 crossings with one group each in FIFO 0 and a request at age 0 behind them (Header wait).
     - DR-2, DR-6, DR-10, R2-2, V-1
   * - ``l0_edges``
     - Requests at ages 400 (served) and 405 (retired) with ``max_latency`` 400; a crossing with hits in partition 0
       only, partitions 2 and 3 masked and partition 1 quiet; a crossing without hits; sixteen simultaneous hits in
       partition 1; requests at ages 0 and 10 (they wait for D); a repeated and an out-of-order request; a future
       crossing number; ``sample_bcr`` at a phase-1 sample, then a request of the previous orbit and one past the orbit
       length; a request taken at age 366 behind a 16-word response read at 2% ``rd_ready``, so that it waits past the
       maximum latency, with the request queue filled behind it; eight flushes, each with a retired request taken at
       every one of the eight edges up to the flush edge behind a served response stalled at its header. Served
       requests before each stall shift the retired ones by one queue position per flush, so that every position of
       the queue takes a retired request at every edge, and each must keep its retired header; 410 quiet crossings, then
       440 crossings with one group each in FIFO 1 and a request at age 0 behind them (Header wait).
     - DR-1, R2-4, V-1
   * - ``hits``
     - Strip 32 started through strip 33, whose sum is above for two samples, and strip 32's own sum crossing three
       crossings later inside its open window; a sum that steps across the threshold at every sample; sixteen hits in
       partition 1 with quick second hits on five strips whose buffers are still full; for each strip of partition 1 in
       turn, a word held behind two groups while their markers pass and a second hit of the strip closing before the
       word is written (see below); every strip of partition 3 at the highest start rate, with requests at exactly D;
       random traffic read out.
     - DR-3, R2-3, the group-queue bound
   * - ``ring``
     - A whole ring write and update; a shift and an update attempted while ``ring_busy`` is high (the handshake must not
       lengthen and the readback must not move); a second image, which reads the first back, with ``tp_enable`` clear;
       an update during a core reset (ignored, the strips stay masked); an update after it; a third write, which reads
       the second back, and an update during traffic at the partition boundaries.
     - DR-4, DR-11
   * - ``resets``
     - The first ring write with a core reset and a ring reset in the middle and ``ring_shift`` held high, so that
       edge R0 of the ring reset and then the first edge free of ``ring_busy`` take the next bits; a ring reset alone in traffic (the core goes on unchanged); a
       core reset alone in traffic, with one request at E0 (discarded) and one held through the reset (taken at E3 + 1),
       then traffic with no new update (no ``tp_valid``, no hit words); both resets together; a core reset at every
       ``clk_core`` offset from 8 cycles before to 39 cycles after an update edge; a ring reset at every ``clk_ring``
       offset from 0 to 9 after an update edge; a final ring write through both resets, which reads the first image
       back. Resets last their minimum length: 8 ``clk_core`` or 4 ``clk_ring`` cycles.
     - DR-4, DR-5, DR-12
   * - ``flush_edge``
     - With ``max_latency`` at D, a 64-word response stalled up to a flush, and three crossings
       with one hit in every partition whose markers come after edge F+1, requested at the flush edge F, at F+1 and at
       F+2. The first must get all four lost bits, the other two their four hit words with no lost bit.
     - Faults found after the freeze
   * - ``low_latency``
     - With ``max_latency`` at 10, which acts as D: requests at ages 20 and D (served), D + 1
       (retired), and a response stalled for exactly ``2 D`` edges (no flush).
     - Faults found after the freeze
   * - ``masked_neighbor``
     - Strip 5 masked with its neighbor enable set, and strip 4 with its neighbor enable set. Strip 6 above threshold
       alone, strip 4 alone, strip 5 alone, strips 4 and 6 together, and strips 5 to 9 together, each crossing
       requested, then random traffic on partition 0 with strip 5 included.
     - C-1
   * - ``masked_boundary``
     - Strips 16, 31 and 48 masked with their neighbor enables set while strips 15, 32 and 47 pulse, then strips 15, 32
       and 47 masked while strips 16, 31 and 48 pulse. In each round every live edge strip alone, all six together and
       the masked ones alone, each crossing requested, then random traffic on the three strips each side of every
       boundary.
     - C-1
   * - ``request_ages``
     - Requests at the edge that captures ``sample_bcr``, after an orbit of 70 and then of 150 crossings (served with
       ``L`` 150, retired with ``L`` 70); after an orbit of 100 and a wrap, requests at the wrap edge and 10 and 20
       crossings after it (served from the old orbit) and one for crossing 69 (retired); ``l0_bcid`` 4095 at E3 + 1
       after a core reset, also with ``sample_bcr`` on the E3 sample (retired); a request at the present age of a served
       one plus 5 after ``max_latency`` is raised from 60 to 600 (order); a 4-cycle ring reset against a 16-cycle core
       reset falling from 15 core cycles before to 5 after the ring reset's release, and inside a 40-cycle core reset,
       at two release phases, with ``ring_busy`` checked at every ring edge against the two reset rules and an update
       offered wherever the core reset alone keeps it high; ``rst_ring_n`` falling 10 ns before R0 with ``ring_shift``
       high at R0 and the two edges after it and ``ring_update`` high at R0, where the whole chain must move by exactly
       one position and ``ring_busy`` must be low at R4.
     - Faults found in release 1.3
   * - ``long_waits``
     - Five requests at ages 777 to 737 with ``max_latency`` 800, and at 677 to 637 with 700, one hit per crossing in
       every partition and every word held 300 edges by ``rd_ready``; with ``max_latency`` 1023 and one hit per
       partition in every 16th crossing, a 16-word crossing of FIFO 0 requested at age 1,000 and streamed slowly, and a
       second request 1,250 crossings later, 2,128 counts past FIFO 0's next group.
     - Faults found in release 1.3
   * - ``ring_reset_skew``
     - On its own bench, ``tpg_top`` with each partition reduced to its ring node, whose inputs from the top arrive
       after a delay of its own, in four sets from 0.1 to 4.7 ns. For each set and each fall of ``rst_ring_n`` from 2 ns
       after to 8 ns before a ``clk_ring`` edge E: an image S1 written and updated, an image S2 shifted in without an
       update, ``ring_update`` high in the cycle that ends at E, and a ring reset of four ring cycles. Every shadow copy
       must then hold S1, or every one S2.
     - Ring reset skew

A marker word carries crossing number bits 9:6 in bits 28:25, where a hit word carries its local strip number, so a
strip buffer that were freed by any word with a matching strip field would be freed early by a marker. The ``hits``
run places the crossing numbers with ``sample_bcr`` and sweeps the sixteen strips of partition 1, one in each block of
64 crossings, so that the markers which pass while the strip's word waits hold that strip's number in those bits. The
second hit must be dropped, with the dropped bit of partition 1 set on its crossing, and the first word must come out
with its own amplitude (the second pulse is higher). The bench confirms from the model that each case is set up as
intended and fails the run otherwise.

A core reset during an update handshake has a fixed outcome at both ends of the handshake. Less than 140 ns after the
update edge the ring side's request is certainly still high, because the acknowledge needs two ``clk_ring`` edges to come
back and the request flop one more, so every node must load the shift register after E3. Once ``ring_busy`` has fallen,
the strips must stay masked. In between the outcome depends on whether the ring side has dropped its request, and either
is accepted. A ring reset at any offset must leave every node loaded.

Partition bench
---------------

``tpg_partition_tb`` instantiates ``tpg_partition`` alone and lets it stand for partition 1 of the model, so that both
neighbor inputs carry real flags: ``nbr_lo_in`` gets the above flag of model strip 15 and ``nbr_hi_in`` that of strip
32, each in the cycle in which a neighbor partition would send it. The bench drives the resets as the top delivers them
(low at E0 to E2, and at the edges after R0 up to R3), shifts and updates the 400-bit node only while the top would let
it, and checks in every cycle:

* ``hit_valid`` and ``hit_data``: every marker (crossing number, crossing count, hit count, dropped bit, loss start 0)
  and every hit word with its local strip number, in the cycle that the model gives, and ``hit_valid`` low otherwise;
* ``cand_valid`` and ``cand_strip`` in cycles c+9 and c+10 of each crossing, c+9 only for one shortened by
  ``sample_bcr``, with the strip field of every entry that is not valid at 0;
* ``nbr_lo_out`` and ``nbr_hi_out`` in cycle c+5 against the above flags of local strips 0 and 15;
* the outputs cleared from the cycle after E0 to E3, ``ring_out`` against the bits shifted in 400 shifts earlier, and
  ``ring_busy`` high after each update and low again within 24 ring cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it does
   * - ``traffic``
     - A node write and update, random pulses on the sixteen strips and both model neighbors with random neighbor
       enables, ``sample_bcr`` every 700 crossings and once at a phase-1 sample, two bursts of all sixteen strips with
       quick second hits on five of them (dropped hits), then a second image, which reads the first back, and denser
       traffic. The run fails if no marker with dropped hits, no shortened crossing, or markers of only one
       crossing-number parity were seen.
   * - ``resets``
     - A core reset in traffic (no hit words or candidates until the next update), an update without a new write, a
       ring reset in traffic, and both resets together.
   * - ``masked_edge``
     - Local strips 0, 5 and 15 masked with their neighbor enables set. Model strip 15 alone (``nbr_lo_in``), model
       strip 32 alone (``nbr_hi_in``), local strips 6 and 4 alone, the masked strips alone, and all of them together,
       then random traffic on the sixteen strips and both model neighbors.

All three runs take well under a second. The partition's sign-off configuration lists this bench as an extra bench, with
``model/tpg_model_pkg.sv`` and ``tb/tpg_partition_tb.sv`` and the plusargs ``+test=traffic``, ``+test=resets`` and
``+test=masked_edge``, so
it counts for the partition's coverage and mutants, though not at a release, where only the design's own bench counts.

Masked strips
-------------

A masked strip is never armed, not even through a neighbor when its own neighbor enable is set (specification, section
Neighbor flags). Besides the comparison with the model, ``masked_neighbor``, ``masked_boundary`` and ``masked_edge``
watch the masked strips at the ports and fail when:

* a masked strip's address is sent on ``tp_word`` with ``tp_valid`` (top) or is a valid entry of ``cand_strip``
  (partition);
* a hit word of a masked strip is read out on ``rd_data`` (top) or sent on ``hit_data`` (partition);
* the model starts a hit of a masked strip.

Each case also checks which strips the model started, and at the top which strips ``tp_word`` sent, so a case that is
not set up as intended fails as test sequencing.

Releases 1.0 and 1.1 armed a masked strip through its neighbors. ``tests/cases/neighbor_or_release_1_1.patch`` turns
the two changed partition files back into release 1.1, and ``make bench-neighbor-or-fails`` builds both benches with
it, runs the three runs and passes only when all three fail with a masked strip on the ports. On that copy strip 6 alone
sends strips 5 and 6 on ``tp_word``, and strips 5 to 9 send 5, 6, 7 and 8, so the masked strip takes the address of
strip 9 and its hit word is read out with a time over threshold of 0. ``l0_edges`` and ``ring`` fail on the same copy,
because both mask strips whose neighbor enable is set. The lines are in the run record Release 1.2 function and patch.

.. code-block:: sh

   make bench-neighbor-or-fails

Faults found after the freeze
-----------------------------

Two runs of the top bench failed on the frozen RTL. The RTL was corrected for them, and both are now runs of sign-off.

``flush_edge``: a request accepted at edge F+1, one edge after the flush edge, gets all four lost bits and no hit words,
where the specification serves every request accepted after the flush edge from the FIFOs. Its groups were written after
the flush, and the request accepted at F+2 for a crossing in the same position is served whole. The request queue
classifies a request as lost when the flush register is high in the cycle that ends at its acceptance edge or in any of
the three after it, and that register is high in cycle F+1. The request queue now marks a request only where the flush meets
it in its age stage or later.

.. code-block:: text

   ERROR [core 6791] request 2 (bcid 3344, count 3344): FIFO 0 flagged lost where it cannot have lost
   [core 6797] flush_edge: request taken at F+1: 0 hit words, lost 1111
   [core 6797] flush_edge: request taken at F+2: 4 hit words, lost 0000

``low_latency``: with ``max_latency`` below D, the classification and the flush use the register value itself, where the
specification uses D in its place. A request at age 20 with ``max_latency`` 10 is retired, and so is one at age D, and a
response stalled for ``2 D`` edges is flushed after 21 stalled edges. Retirement does use D as its floor. The top now
takes a ``max_latency`` below D as D where it leaves the ring node, for all three uses.

.. code-block:: text

   ERROR [core 6626] request 0 (bcid 3279, age 20): header e6780008 flags retired or order
   ERROR [core 6698] request 1 (bcid 3303, age 32): header e7380008 flags retired or order
   ERROR [core 6916] request 3 (bcid 3376, count 3376, age 5): response differs from the model: word 1 (FIFO 1) 00000001, expected 261a5244

Faults found in release 1.3
---------------------------

The two runs ``request_ages`` and ``long_waits`` failed on release 1.3's RTL, and the RTL was corrected for them.

* The orbit length ``L`` was taken one edge late, never from a wrap, and as 4096 after a reset, so a request at the
  edge that ends an orbit used the orbit before it, a request just after a wrap that followed a ``sample_bcr`` used the
  old length, and ``l0_bcid`` 4095 right after a reset was served.
* Readiness, retirement and the scanners compared 12-bit crossing counts, so a request that waited more than about
  2,048 crossings behind stalled responses read as not ready and its groups were retired, and a FIFO that held more than
  2,048 crossings read an old group as a newer one. The top now compares 24-bit counts.
* The last served request was forgotten once retirement passed it, so after ``max_latency`` was raised a request at or
  beyond its present age was served instead of answered as order.
* The synchronizer of ``rst_core_n`` into ``clk_ring`` was reset by the ring reset, so ``ring_busy`` fell for two ring
  cycles when a ring reset ended inside a core reset.
* The shift clock gates took the ring reset into their enable at any time within a ``clk_ring`` cycle. Their enable now
  comes from ``clk_ring`` registers, and edge R0 takes a shift presented there.

.. code-block:: text

   case 1a: l0_bcid 120 at the edge of sample_bcr, L 150: header 83c00008, expected 83c01000
   case 1b: l0_bcid 69 21 crossings after the wrap: header 82281000, expected 82280008
   case 1c: l0_bcid 4095 at E3 + 1: header fff80000, expected fff80008
   case 3: request at the present age 174 of the served one plus 5: header 81480000, expected 81480004
   case 4.2: ring_busy seen 0111111000 at the ring edges, the reset rules give 0111111100
   case 5: chain not moved by exactly one position at R0
   case 2a: request 5 at age 737: hit word 0 is 0012e130, expected 0c12c030
   case 2a2: request 5 at age 637: header 82a00f00, expected 82a04000
   case 2b: request more than 2,048 counts past FIFO 0's next group: header c4003000, expected c4004000

The bound on the reset assertion (the constraints' part of the same faults) leaves nothing to see in a simulation
without delays, and is checked by the sign-off's timing.

Ring reset skew
---------------

Before the ring reset register, the ring side of every node took the ring reset straight from its synchronizer, whose
output falls as soon as ``rst_ring_n`` does. That net reaches the top node and the four partitions millimetres apart.
When the reset fell just before an edge that carried ``ring_update``, a node that saw it in time ignored the update and
a node that saw it late took it, so the nodes ended with settings from two different images. The top bench cannot show
this, because a simulation without delays brings the reset to every node at once.

``ring_reset_skew`` runs on its own bench in ``tb/ring_reset_skew/``. It compiles ``tpg_top`` and the common modules as
they are, with a stand-in ``tpg_partition`` that has the partition's ports and holds only its ring node. Every signal
from the top reaches that node after a delay that the bench sets for each partition, and the clocks arrive undelayed.
The run steps through four sets of delays and eleven fall times of the reset for each: 2 ns after E, 0.2 to 5 ns before
it, and 8 ns before it. Each point writes and updates an image S1, shifts in an image S2 without an update (the readback
must be S1), holds ``ring_update`` high in the cycle that ends at edge E, and lets ``rst_ring_n`` fall at the chosen
time and rise four ring cycles later. Once ``ring_busy`` has fallen, each shadow copy must hold S1 or S2 and all must
hold the same one, as the interface chapter requires (Ring reset). It must be S2 where the reset falls after E, S1 where
it falls at least 6 ns before E, and may be either in between. Each point prints one line with what every node holds.

On the present RTL every node holds S1 at every point before E and S2 at every point after it.
``make bench-ring-reset-fails`` builds the bench on a copy of the RTL taken back to the commit before the register, with
``tests/cases/ring_reset_skew_fault.patch``, and passes only when the run fails with nodes that end on different
settings. There, 30 of the 44 points fail. A partition takes the update exactly when its delay is longer than the time
from the fall to E, and the top node, which has no delay, never does.

.. code-block:: text

   ERROR [972553.3 ns] arrivals 0.5 3.5 0.5 3.5 ns, rst_ring_n 2.0 ns before E: top node S1, u_part0 S1, u_part1 S2, u_part2 S1, u_part3 S2: nodes end with different settings, where every node or none takes the update

On the same copy the ring checks of the top bench fail as well, because its ``ring_busy`` falls after R2. ``l0_edges``,
``ring``, ``resets``, ``resets_random`` and ``request_ages`` all fail on the first of these lines at power-on, and
``request_ages`` also fails its busy cases, as in the second.

.. code-block:: text

   ERROR [core 30] ring_busy low between R0 and R3 of a ring reset
   ERROR [core 16227] case 4.1: ring_busy seen 0111111000 at the ring edges, the reset rules give 0111111100

The patch is written again with ``make ring-reset-skew-patch`` after an RTL change. The run takes about 4 s. It does not
model a metastable capture in the ring reset register. Without delays that register takes a reset that falls before E at
E, so the outcome in which every node takes the update is seen only at the points after E.

What the benches cannot see
---------------------------

Three faults leave every port unchanged in a simulation without delays, at both levels, and are left to other checks.
The mutant run record lists them as survivors.

The first is a node that loads with its acknowledge high instead of low. Its acknowledge is the synchronized request
one ``clk_core`` cycle later, so such a node first loads one cycle late and then loads again in every cycle while the
synchronized request stays high. The specification fixes no cycle for a node's load relative to the ``ring_update``
edge: the request passes a two-flop synchronizer whose resolution cycle is free, nodes may load one cycle apart, and the
bench does not judge hits from the first node's load to two cycles after the last. The repeated loads copy the same
shift register, because the chain cannot move while ``ring_busy`` is high, and ``ring_busy`` stays high until the
acknowledge has dropped, which is after the request has. Such a node would miss a load only if the core saw the request
at exactly one edge. Once taken, the request is high for at least one ring cycle, which spans four core edges, unless a
core reset cuts what the core sees. With a core reset alone, the ring side drops its request two ring edges (100 ns)
after the last edge at which it could sample the acknowledge, and that edge is not later than E0. E3 comes at least 9
core cycles (112 ns) after E0 at the minimum reset length, so the request is already low when the core samples it
again. When both resets overlap a handshake, the outcome is free.

The second is a strip hit buffer whose clock gate gets the inverted clock. The gate then opens at the falling edge, on the
store enable of the same cycle, and the buffer takes the same word half a cycle early. A buffer is read at the earliest
in the cycle in which its crossing enters the group queue, which follows the closing cycle, so no read falls between the
early and the proper store. Only timing analysis sees the half-cycle path.

The third is a buffer-free condition that ignores ``hit_valid``. It differs from the real one only when ``hit_valid`` is
low and ``hit_data`` holds a hit word. The merger writes a hit word with ``hit_valid`` high unless the core reset is low
at that edge, and that same edge clears every full flag, so in such a cycle every buffer is already free and the
condition changes neither a store nor a full flag. From a start of zeros ``hit_data`` is 0 with every flag clear, which
satisfies the same rule. The two mergers therefore keep equal state in every cycle, which is a hand proof by induction
on that invariant; no tool proof was run.

The marker's crossing number is not used by the top, which matches groups by crossing count and copies the header's
crossing number from the request, so no top port shows it. The partition bench checks it on ``hit_data``.

Coverage
--------

``signoff run signoff/tpg_partition.toml --only coverage`` and the same for the top measure line and branch coverage of
the RTL over the runs of the top bench. The partition reaches every line and branch. The top reaches every line and 263
of its 264 branches with the release 1.2 RTL, as it did with release 1.1. The branch not taken is the floor of the retirement latency in the request
queue (``request_queue.sv``, line 268, ``RETIRE_MINIMUM`` taken when the maximum latency is below it). It cannot be
reached from the top's ports, because ``tpg_top`` already raises a configured maximum latency below D to D before it
reaches the queue: ``low_latency`` configures 10 crossings, and the queue sees 32. The run checks requests at ages 10, 11,
20, D and D+1 and, with the model taking the larger of the setting and D, the retirement of groups behind a header. A
copy of the RTL without the top's floor fails ``low_latency`` (16 errors, the first a request of age 11 flagged
retired), as do copies that retire 8 crossings late (header after 95 cycles against a bound of 82) or early (hit count 0
where 4 were expected); a copy without the queue's own floor passes, as it must. The sign-off's bar is 90% of branches,
so the check passes, and the unreachable branch is listed as open. The branch that the runs had missed at the top before, the room of a FIFO reloaded at a flush in a cycle with a write, needs a marker that the write
control takes at the edge after the flush edge, which is a marker on the partition's ``hit_data`` in the cycle that ends
at the flush edge. The flush in the cycles of four partition markers in ``backpressure`` reaches it. The coverage run
record gives the figures before and after.

Mutants
-------

``signoff run ... --only mutants`` draws 30 mutants over all modules and 20 in control logic at each level and counts
a mutant as caught when a run of the bench fails or hangs. The survivors and the argument for each are in the mutant run
record. At the top three survivors remain: the late-loading node and the inverted buffer clock described above, and a
redundant term of the candidate merge (``lower_valid[j]`` is already 0 wherever the rest of its condition holds, so
tying ``!lower_valid[j]`` high changes no output). At the partition the buffer-free condition survives. The marker's crossing number is
caught by the partition bench, which the partition's configuration lists. No port or assertion of the specification
shows the four survivors, so they stay listed.

Scan shift simulation
---------------------

The scan shift simulation shifts a pattern through every chain of a level's final netlist in Icarus. Run it with make,
and point it at another run's netlist with ``SIM_PARTITION_NETLIST`` or ``SIM_TOP_NETLIST``. The top links the
partition's netlist as well.

.. code-block:: sh

   make scan-shift-partition
   make scan-shift-top
   make scan-shift-partition SIM_PARTITION_NETLIST=build/partition/results/sky130hd/tpg_partition/base/6_final.v

The expected chains are taken from the netlist itself. ``scripts/sim/scan_shift.py`` follows each ``scan_out[i]`` back
through buffers, inverters and the ``SCD`` pin of each scan flop, and at the top through the scan pins of each partition
instance into the partition's netlist, until it reaches an input port. A chain is traced when that port is
``scan_in[i]``, and the number of flops on the way is its length. Every scan flop must sit on exactly one chain, and no
flop may lack scan except the spare flops (``spare_*``), which are left off the chains on purpose.

The testbench ``tb/scan/scan_shift_tb.sv`` then holds ``scan_en`` high, both resets released and every other input low,
drives both clocks at 50 ns in phase, and shifts a pseudo-random pattern into all traced chains at once. Every flop
starts unknown. The shift lasts twice the longest chain plus 64 edges, so each chain delivers at least its own length
plus 64 bits of the pattern. Each of these bits must appear at ``scan_out[i]`` exactly the traced length after it
entered, and none may be X or Z. The kit's cell models are compiled with ``FUNCTIONAL`` and a unit delay of 1 ns on
flops and latches.

The script prints one trace line and one simulation line per chain, a line for the flop count, and a final count. It
exits non-zero on any miss, and also when a netlist is missing, a cell has no model, the bench does not compile, or the
simulation crashes or runs past 20 minutes. The routed partition takes about a minute. ``make scan-shift-fails`` shows
the check failing on a copy of the partition with chains 1 and 2 crossed over and one scan enable of chain 3 tied low.

The simulation does not time the shift. Hold and setup of the shift paths are left to sign-off timing in the shift
mode. It runs no capture cycle and no test pattern. The clock of each chain and the rule that no chain ends on a
synchronizer's first stage are held by the floorplan checks of both levels, not here. Because the expected length
comes from the same netlist, a chain stitched in an unplanned order or with unbalanced lengths still passes.

Four-state reset simulation
---------------------------

The four-state reset simulation starts a level with every flop, latch and memory word unknown, resets it, and checks
that no control output is X or Z from the cycle in which the specification defines it. It runs in Icarus on the RTL and
on the final netlist. ``SIM_RESET_VIEWS=rtl`` limits a run to the RTL.

.. code-block:: sh

   make reset-four-state-partition
   make reset-four-state-top

The testbench ``tb/reset/reset_four_state_tb.sv`` runs ``clk_core`` at 12.475 ns and ``clk_ring`` at 50 ns, offset
by 3.3 ns. ``scan_en`` is low, the samples are random, ``rd_ready`` is high and every other input is idle. Both resets
are unknown at power-up and fall together at 1 ns. They are released in two orders, one simulation each:

* ``core_first``: ``rst_core_n`` after 8 ``clk_core`` cycles, then ``rst_ring_n`` after 4 ``clk_ring`` cycles, which are
  the minimum lengths.
* ``ring_first``: ``rst_ring_n`` after 4 ``clk_ring`` cycles, then ``rst_core_n`` 8 ``clk_core`` cycles later.

Each release comes 2 ns after an edge of its clock, so E1 and R1 are the next edges. At the partition the testbench
plays the top's core reset synchronizer and ring reset register. The core reset falls with its pin and rises 1 ns after
E2. The ring reset falls 1 ns after the first ``clk_ring`` edge after its pin falls and rises 1 ns after R3. Each run
ends 150 ``clk_core`` cycles after E3. Every output is sampled at the edge that ends its cycle.

.. list-table::
   :header-rows: 1

   * - Level
     - Output
     - Checked from
     - Expected value
   * - top
     - ``tp_valid``, ``rd_valid``
     - cycle E0 + 1
     - 0 throughout, because every strip is masked and no request is made
   * - top
     - ``l0_ready``
     - cycle E0 + 1
     - 0 up to cycle E3, 1 from cycle E3 + 1
   * - top
     - ``ring_busy``
     - cycle R0 + 1
     - 1 up to cycle R3, 0 at the end of the run
   * - partition
     - ``hit_valid``, ``cand_valid``, ``nbr_lo_out``, ``nbr_hi_out``
     - cycle E0 + 1
     - 0 throughout
   * - partition
     - ``ring_busy``
     - cycle R0 + 2
     - 0 throughout, because the ring reset clears the ring side of the node's handshake, first at the edge after R0

The other outputs may stay unknown. ``tp_word``, ``rd_data``, ``cand_strip`` and ``hit_data`` have no reset value and
are read only with their valid, and ``ring_out`` and ``scan_out`` show shift registers and scan chains that are not
reset. Each result line also says whether the output was unknown at the first clock edge, so that a pass can be told
from an output that was never unknown. The top's ``ring_busy`` is known from the start, because the asynchronous
assertion of the ring reset forces it high.

The script prints one line per output, view and order, and a final count, and it fails when a view cannot be built or
run. The top's netlist case fails until the top's final netlist exists. The RTL runs take under a second and the
partition's netlist about 4 s per order. ``make reset-four-state-fails`` shows the check failing on a copy of the
partition whose ``hit_valid`` flop holds its own value.

Note that the RTL run is optimistic, since an ``if`` on an unknown condition takes the ``else`` branch in simulation, so
the netlist run is the one that counts. The cell models can also be pessimistic and report an X that the hardware would
not have, so an X found here must be traced to its flop before it is called a fault. The simulation covers the reset
from power-up only. Each reset alone, in traffic and from a random two-state start is covered by the ``resets`` and
``resets_random`` runs of the bench. No ring update is made, because the shift registers are not reset and would load
unknown settings. Reset recovery and removal timing are left to sign-off timing.
