Verification
============

The top-level testbench ``tpg_tb`` drives ``tpg_top`` at its ports only and checks every output against a reference
model written from the specification and the interface chapter. The model, ``tpg_model_pkg`` in ``model/``, takes the
samples, ``sample_bcr`` and the shadow settings cycle by cycle and predicts each crossing's trigger primitive, the hit
words of every strip (amplitude, peak time, time over threshold, phase and global strip), the drops at full strip
buffers, and how each request is classified. The bench adds the rules of the FIFOs and the matcher that can be judged
at the ports: loss ranges, flushes, void words and the flags of each header. Stimulus is made in the bench from a seed,
so the bench reads no data files.

Running the bench
-----------------

``scripts/run_bench.sh`` builds the bench with Verilator and runs every run in turn. It prints one line per run and a
final count, and it exits non-zero when a run fails or cannot run. Give run names to run only those.

.. code-block:: sh

   scripts/run_bench.sh
   scripts/run_bench.sh backpressure resets

The build uses the kit's models of the SRAM macro (read data 3 ns after the falling edge) and of the clock-gate cell,
compiled from ``$PDK_ROOT``, with a 1 ns/1 ps time scale, four build jobs and one simulation thread. Outputs go to
``build/bench/``: the build log and one log per run. The last script run, ``resets_random``, repeats the reset run
from a random start of every register. The official check is ``signoff run signoff/tpg_top.toml --only design,bench``,
which runs the six runs listed in ``designs/tpg_top.json``.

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
port and the expected value. All six runs take about 3 s together on the RTL.

What is checked
---------------

These checks run in every run, from the first edge after the core reset has acted:

* ``tp_valid`` in every cycle, and the whole of ``tp_word`` (crossing, valid bits, strips, and zero strip fields for
  entries that are not valid) in cycles c+11 and c+12 of each crossing, or c+11 only for a crossing shortened by
  ``sample_bcr``. With ``tp_enable`` clear, ``tp_word`` is still checked and ``tp_valid`` must stay low.
* Every response, word by word, in the order of acceptance: the header's crossing, hit count, lost, dropped, retired,
  order and flushed bits, then each hit word. A served request must see every stored hit of its crossing, and its header
  must not come before the crossing is D old.
* The valid and ready rules of ``rd_*``: ``rd_data`` holds while ``rd_ready`` is low, and ``rd_valid`` never rises
  without a request waiting.
* ``l0_ready``: high whenever fewer than eight requests are open after the previous edge, counting the one being
  answered, and low when eight accepted requests wait with no header on ``rd_data`` yet.
* The flush: at exactly ``2 * max_latency + 1`` consecutive stalled edges, with the word held at the flush delivered,
  every later hit word of that response void, the flushed bit on the next header, every earlier accepted request answered
  with all four lost bits, and later requests lost in each FIFO up to its first marker written after the flush.
* Loss ranges at a full FIFO: a crossing inside the range is flagged lost in that FIFO, also when it had no hits there,
  and a crossing written whole is not. Outside a stall or a designed overflow no FIFO may flag a loss.
* Outputs held in reset: ``tp_valid``, ``rd_valid`` and ``l0_ready`` low from the cycle after E0 up to E3, and
  ``l0_ready`` high in the cycle after E3.
* The ring: every bit that leaves on ``ring_out`` while shifting is compared with the bit shifted in earlier, so each
  write reads back the previous image. ``ring_busy`` must rise after every update, fall within 24 ring cycles, follow a
  core reset two ring edges late in both directions, and stay high from R0 to R2 of a ring reset. No shift or update is
  taken at R0 to R2.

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
       next header, earlier requests lost) with two served requests waiting in the queue, then a crossing written well
       after the flush, which must be read out whole with no lost bit; a stall of 4,200 crossings from a header on,
       across an orbit boundary, with repeated flushes; fresh requests after it.
     - DR-2, DR-6, DR-10, R2-2
   * - ``l0_edges``
     - Requests at ages 400 (served) and 405 (retired) with ``max_latency`` 400; a crossing with hits in partition 0
       only, partitions 2 and 3 masked and partition 1 quiet; a crossing without hits; sixteen simultaneous hits in
       partition 1; requests at ages 0 and 10 (they wait for D); a repeated and an out-of-order request; a future
       crossing number; ``sample_bcr`` at a phase-1 sample, then a request of the previous orbit and one past the orbit
       length; a request taken at age 366 behind a 16-word response read at 2% ``rd_ready``, so that it waits past the
       maximum latency, with the request queue filled behind it; eight flushes, each with a retired request taken at
       every one of the eight edges up to the flush edge behind a served response stalled at its header. Served
       requests before each stall shift the retired ones by one queue position per flush, so that every position of
       the queue takes a retired request at every edge, and each must keep its retired header.
     - DR-1, R2-4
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
     - The first ring write with a core reset and a ring reset in the middle and ``ring_shift`` held high, so that the
       first edge free of ``ring_busy`` takes the next bit; a ring reset alone in traffic (the core goes on unchanged); a
       core reset alone in traffic, with one request at E0 (discarded) and one held through the reset (taken at E3 + 1),
       then traffic with no new update (no ``tp_valid``, no hit words); both resets together; a core reset at every
       ``clk_core`` offset from 8 cycles before to 39 cycles after an update edge; a ring reset at every ``clk_ring``
       offset from 0 to 9 after an update edge; a final ring write through both resets, which reads the first image
       back. Resets last their minimum length: 8 ``clk_core`` or 4 ``clk_ring`` cycles.
     - DR-4, DR-5, DR-12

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

What the bench cannot see
-------------------------

Two faults leave every port unchanged and are left to other checks. If a node loads its shadow copy one ``clk_core``
cycle later than its synchronizer allows, it looks like a synchronizer that resolved one cycle late, which the
specification permits. A repeated load in the same handshake copies the same shift register, because the chain cannot
move while ``ring_busy`` is high. If a strip hit buffer is clocked on the falling edge, it stores the same word half a
cycle early. No buffer is read in a cycle in which it stores, so only timing analysis can find the wrong edge.

A hit word is on the partition's ``hit_data`` with ``hit_valid`` low only in the cycle after a core reset edge, when
every strip buffer has just been emptied. A buffer-free condition that ignores ``hit_valid`` therefore behaves exactly
like the real one, and no run can tell them apart.
