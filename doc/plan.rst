Cukai-TPG specification
=======================

Cukai-TPG is the hit-processing core of a 64-strip micromegas and GEM trigger-primitive ASIC in sky130hd. Every strip
delivers a 10-bit sample in each cycle of ``clk_core`` (80.16 MHz, 12.475 ns), two samples per 40.08 MHz bunch crossing.
The core finds hits on the strips, sends up to four strip addresses per crossing as a trigger primitive, keeps the hits of
each crossing in SRAM FIFOs, and reads out the hits of a crossing that an L0 request names. Settings reach it over a serial
register ring on its own clock.

The core has two levels. The partition ``tpg_partition`` processes 16 strips, is hardened once and is placed four times
(``u_part0`` in the south to ``u_part3`` in the north; partition ``k`` holds strips ``16k`` to ``16k+15``). The top
``tpg_top`` contains the four partitions, the tree arbiter, four hit FIFOs built from eight SRAM macros, the L0 matcher,
the top node of the register ring and the reset synchronizers.

This chapter is the functional specification. The port tables and the outcome of every conflict are in the interface
chapter, and the floorplan and clock plan in the floorplan chapters.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``SHAPER_WINDOW``
     - 6
     - samples in the moving sum (6 to 12 accepted; 6 gives the cell count nearest the planned 14,000)
   * - ``SUM_WIDTH``
     - 13
     - 10 + clog2(``SHAPER_WINDOW``), width of a shaped sample and of a threshold
   * - ``FIELD_WIDTH``
     - 25
     - ``SUM_WIDTH`` + 12, ring bits per strip
   * - ``RING_LENGTH``
     - 1,611
     - 11 + 64 ``FIELD_WIDTH``, bits in the whole ring
   * - ``HIT_WINDOW``
     - 8
     - cycles over which a hit is measured, and the dead time of a strip
   * - ``GROUP_QUEUE_DEPTH``
     - 20
     - closed crossings waiting in the hit merger of one partition
   * - D
     - 32 crossings
     - completion bound: every crossing is written or dropped in every FIFO within D crossings
   * - ``REQUEST_QUEUE_DEPTH``
     - 8
     - accepted L0 requests waiting to be answered
   * - ``max_latency``
     - 400 after reset
     - maximum L0 latency in crossings, a ring register (10 bits)

Both parameters of the partition have their value as defaults in the RTL, and the top instantiates the partition without
overriding them.

Cycles, crossings and counters
------------------------------

A sample is *at the port in cycle c* when it is captured by the rising edge of ``clk_core`` at the end of cycle ``c``.
Every figure below counts cycles from that capture.

Each sample belongs to a crossing and has a phase (0 for the first sample of a crossing, 1 for the second). The phase
toggles in every cycle. A sample with ``sample_bcr`` high is phase 0 of crossing number 0. If ``sample_bcr`` arrives at a
phase-1 sample, that sample still starts crossing 0, and the crossing before it ends with one sample.

Two counters advance at every phase-0 sample:

* the *crossing number* (12 bits), which ``sample_bcr`` clears and which wraps at 4096 when no ``sample_bcr`` comes;
* the *crossing count* (12 bits), which ``sample_bcr`` does not clear. It orders crossings and gives their age.

The top and all four partitions hold their own copies of the phase and the two counters. They see the same
``sample_bcr`` in the same cycle and leave reset in the same cycle, so the copies are always equal.

The top also keeps a 24-bit crossing count, whose low 12 bits are the crossing count and whose high bits count its
wraps. Ages, order, readiness and retirement are compared on the 24-bit count, so they stay right however long a request waits and whatever span of
crossings a FIFO holds while retirement is held. The longest such span is bounded by the flush: a request waits at most
for the rest of the response in progress (up to 64 words), seven responses of up to 65 words and its own 65 words, each
word stalled for at most 2,047 edges while ``max_latency`` stays unchanged, about 598,000 crossings in all; each update
that lowers ``max_latency`` below a running stall count lets that stall go on for up to 2,048 more edges (interface
chapter, Flush). Such waits lie far inside the count's half range of 8,388,608 crossings.

After a core reset both counters and the phase are 0. The sample captured at the first clock edge after the core leaves
reset (edge E3 in the reset section) is phase 0 of crossing number 0 with crossing count 0. A ``sample_bcr`` captured
before E3 is ignored. Samples captured before E3 still pass through the data pipeline, but a valid flag that reset clears
forces their ``above`` flags low, so the first sample that can start a hit is the one captured at E3.

A crossing shortened to one sample by ``sample_bcr`` keeps the timing of its phase-0 sample. Its ``cand_*`` are held for
one cycle only, its ``tp_word`` is shown for one cycle, and ``tp_valid`` can then be high in two consecutive cycles.

Partition pipeline
------------------

Every strip has its own lane. The table gives the cycle in which each stage's register holds the result for a sample that
was at the port in cycle ``c``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Valid in cycle
     - Function
   * - input register
     - c+1
     - ``sample_data`` and ``sample_bcr`` are registered at the west edge
   * - pedestal
     - c+2
     - ``p = max(sample - pedestal, 0)``, 10 bits
   * - shaper, first adder level
     - c+3
     - partial sums of the pipelined adder tree
   * - shaper, sum
     - c+4
     - ``sum = p(c) + p(c-1) + ... + p(c-SHAPER_WINDOW+1)``, ``SUM_WIDTH`` bits
   * - threshold
     - c+5
     - ``above = (sum > threshold) and not mask``, forced low for a sample captured before E3
   * - neighbor OR
     - c+6
     - ``armed(i) = not mask(i) and (above(i) or (nbr_en(i) and (above(i-1) or above(i+1))))``
   * - hit start
     - c+7
     - ``start`` (see below)
   * - address selection
     - c+9 for the crossing
     - ``cand_valid`` and ``cand_strip`` for the crossing whose phase-0 sample was at the port in cycle ``c``
   * - peak finder
     - c+7 to c+7+``HIT_WINDOW``
     - amplitude, peak time and time over threshold of a hit
   * - hit merger
     - after the crossing closes
     - marker and hit words on ``hit_valid`` and ``hit_data``

Pedestal, threshold, mask and neighbor enable are the strip's settings in the shadow copy of the ring node (see the
register ring).

Neighbor flags
~~~~~~~~~~~~~~

The ``above`` flags of strips 0 and 15 are sent as ``nbr_lo_out`` and ``nbr_hi_out`` straight from the threshold
register. In the neighbor OR, ``above(-1)`` is ``nbr_lo_in`` and ``above(16)`` is ``nbr_hi_in``. The top connects
``nbr_hi_out`` of partition ``k`` to ``nbr_lo_in`` of partition ``k+1`` and the other way round, and ties
``u_part0.nbr_lo_in`` and ``u_part3.nbr_hi_in`` low. Every strip therefore sees the flags of its neighbors from the same
sample, local or across a partition boundary, and the hop between partitions is one register-to-register cycle.

A masked strip is never armed, even with its neighbor enable set and a neighbor above threshold, because a mask marks a
dead or noisy strip that must stay silent. Its own ``above`` flag, and so the flag that it sends to a neighbor, is low.
Releases 1.0 and 1.1 armed a masked strip through its neighbors, so that it could start a hit with a time over
threshold of 0 and take one of the crossing's four addresses from a live strip.

Hit start
~~~~~~~~~

A hit of strip ``i`` starts in cycle ``t`` (its start register is high in cycle ``t``) when ``armed(i)`` was high in cycle
``t-1``, was low in cycle ``t-2``, and no hit of strip ``i`` started in cycles ``t-HIT_WINDOW`` to ``t-1``. A rising edge
of ``armed`` while the strip's window is open is ignored, and two starts of one strip are at least ``HIT_WINDOW + 1``
cycles apart.
This one start signal drives the address selection, the peak finder and the hit merger.

The *first sample* of a hit is the sample whose ``armed`` rose. The hit belongs to the crossing of its first sample and
records that sample's phase.

Peak finder
~~~~~~~~~~~

The window of a hit is its first sample and the next ``HIT_WINDOW - 1`` samples of the strip. Over the window the peak
finder records:

* the amplitude, the largest ``sum``;
* the peak time, the offset (0 to ``HIT_WINDOW - 1``) of the first sample that has the largest ``sum``;
* the time over threshold, the number of samples in the window whose own ``above`` is high (0 to ``HIT_WINDOW``).

A strip armed only through its neighbor has a time over threshold of 0 unless its own sum also crosses. The hit closes in
cycle ``t + HIT_WINDOW``, so hits close in start order.

Address selection
~~~~~~~~~~~~~~~~~

For each crossing the partition registers the four lowest-numbered strips that started a hit at either of the crossing's
two samples. ``cand_strip[4j+3:4j]`` holds the j-th lowest local strip number and ``cand_valid[j]`` tells that it is
present. Valid entries are packed from ``j = 0``, and the strip field of an entry that is not valid is 0. The registers load once per crossing, in cycle ``c+8`` for the crossing
whose phase-0 sample was at the port in cycle ``c``, and hold for two cycles. ``cand_strip`` has no reset value and is
read only with ``cand_valid``, like ``hit_data`` with ``hit_valid``. A fifth and later strip in a crossing is not
sent as a trigger primitive, but its hit is still measured and read out.

Hit merger
~~~~~~~~~~

Each strip has a buffer for one hit word. A closing hit is stored when its strip's buffer is empty at the start of the
closing cycle. Otherwise the hit is dropped and its crossing is marked as having dropped hits.

A crossing closes after the hits of both of its samples have closed. A crossing in which at least one hit started enters
the group queue (depth ``GROUP_QUEUE_DEPTH``) with its crossing number, crossing count, the set of strips whose hits were
stored, and the dropped mark. A crossing without a start writes nothing.

The merger takes groups from the queue in crossing order and writes, one word per cycle with ``hit_valid`` high, a marker
word and then the stored hit words of the group in ascending strip order. A crossing enters the queue in the cycle after
its last hits close. In each cycle the merger writes the next stored hit of the group in progress, or else the marker of
the oldest group that has entered the queue by that cycle, one entering in that same cycle included. A buffer is free
from the cycle after its word is on ``hit_data``. Because drops depend on these cycles, the reference model follows the
same rule. The marker's hit count is the number of hit words that follow it, so a dropped hit is counted only in the
dropped flag. A crossing whose hits were all dropped writes a marker with a hit count of 0 and the dropped flag set.

The queue cannot overflow. Let group g be the oldest waiting at time T, with E groups waiting. At most one crossing closes
every two cycles, so g arrived at least 2(E-1) cycles before T, and the merger wrote a word in every cycle since. Those
words were the markers of the E' groups waiting when g arrived, at most 16 stored hit words (there are 16 buffers), and the
marker of g. Hence 2(E-1) <= E' + 17, or E' >= 2E - 19. If E reached 19, an earlier time would have had at least 19
groups waiting, and so on back to reset, where the queue is empty. E therefore never exceeds 18. The depth of 20 leaves one
entry for a crossing shortened by ``sample_bcr`` and one spare, so ``sample_bcr`` must come at most once in 64 crossings. The bench asserts that no crossing is lost this way (a
request at the minimum latency must see every hit that was not dropped).

Completion bound D
~~~~~~~~~~~~~~~~~~

Take a crossing whose phase-0 sample was at the port in cycle ``c``. Its phase-1 hits start by ``c+8`` and close by
``c+16``, and the crossing enters the group queue in cycle ``c+17``. At most 18 markers and 16 hit words are written
before its last word, which is therefore on ``hit_data`` by cycle ``c+51``. The top registers it beside the partition in
cycle ``c+52``, the FIFO write control registers it in cycle ``c+53``, and the word is in the SRAM after cycle ``c+54``,
less than 28 crossings after the crossing began. D is set to 32 crossings, which leaves 9 cycles of margin. A crossing that is D or more crossings old is complete in every FIFO: it has been written
whole, or it has been dropped and flagged.

Word formats
------------

Hit word (partition ``hit_data``, FIFO contents and readout):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 0 (hit word)
   * - 30:25
     - strip address. The partition sends its local strip number in 28:25 with 30:29 at 0; the FIFO write control puts
       the partition number ``k`` into 30:29, so the FIFOs and the readout hold the global address ``16k + local``.
   * - 24:11
     - amplitude, zero-extended from ``SUM_WIDTH`` bits
   * - 10:7
     - peak time
   * - 6:3
     - time over threshold
   * - 2
     - phase of the first sample
   * - 1
     - 0
   * - 0
     - void: 1 only in the filler words of a flushed response, whose other bits are all 0

Marker word (partition ``hit_data`` and FIFO contents, never on the readout port). In the FIFO, bits 30:19 hold bits
23:12 of the top's 24-bit crossing count of the group in place of the crossing number:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1 (marker)
   * - 30:19
     - crossing number on ``hit_data``, high bits of the 24-bit crossing count in the FIFO
   * - 18:7
     - crossing count (its low 12 bits in the FIFO)
   * - 6:2
     - number of hit words that follow (0 to 16)
   * - 1
     - dropped: at least one hit of this crossing was dropped because its strip buffer was full
   * - 0
     - loss start: written by the FIFO write control only (see the hit FIFOs); the partition sends 0

Readout header (first word of each response on ``rd_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1 (header)
   * - 30:19
     - crossing number, equal to the request's ``l0_bcid``
   * - 18:12
     - number of hit words that follow (0 to 64)
   * - 11:8
     - lost, one bit per FIFO: the FIFO dropped this crossing's group (FIFO full or flushed)
   * - 7:4
     - dropped, one bit per partition: the partition dropped hits of this crossing
   * - 3
     - retired: the crossing was older than ``max_latency`` when the request was accepted
   * - 2
     - order: the request repeated or preceded the last accepted request that was neither retired nor order
   * - 1
     - flushed: a flush happened since the previous header
   * - 0
     - 0

Trigger primitive word, ``tp_word[39:0]``: ``{crossing[11:0], valid[3:0], strip3[5:0], strip2[5:0], strip1[5:0],
strip0[5:0]}``, with strip0 the lowest global address and valid entries packed from strip0.

Tree arbiter and trigger primitives
-----------------------------------

The tree arbiter merges the candidates of the four partitions into the four lowest global strip addresses. Because the
strips of partition ``k`` all lie below those of partition ``k+1``, a merge takes the valid entries of the lower input
first and fills the rest from the upper one.

* Level 1 merges ``u_part0`` with ``u_part1`` and ``u_part2`` with ``u_part3`` into registers in the logic channel at
  mid-height, in cycle ``c+10``.
* Level 2 merges the two results straight into the ``tp_word`` register at the east edge, in cycle ``c+11``.

``tp_word`` therefore shows the crossing whose phase-0 sample was at the port in cycle ``c`` during cycles ``c+11`` and
``c+12``. ``tp_valid`` is high in cycle ``c+11`` only, when at least one strip address is valid and ``tp_enable`` is set.
The strip field of an entry that is not valid is 0. With ``tp_enable`` clear, ``tp_word`` still follows the crossings and
``tp_valid`` stays low. ``tp_word`` has no reset value and is read only with ``tp_valid``.
The latency from the first sample of a crossing at the west edge to its strip address at the east edge is 11 cycles,
against the limit of 12.

.. list-table:: Latency count for a crossing whose phase-0 sample is at the port in cycle c
   :header-rows: 1

   * - Cycle
     - Register
   * - c+1
     - input register
   * - c+2
     - pedestal
   * - c+3, c+4
     - shaper
   * - c+5
     - threshold, ``nbr_*_out``
   * - c+6
     - neighbor OR (phase-0 sample)
   * - c+7
     - hit start (phase-0 sample); c+8 for the phase-1 sample
   * - c+9
     - ``cand_*``
   * - c+10
     - tree level 1
   * - c+11
     - ``tp_word``, ``tp_valid``

The crossing field of ``tp_word`` is the crossing number of that crossing, taken from the top's own counter through a
delay line.

Hit FIFOs
---------

FIFO ``k`` holds the words of partition ``k`` in 1,024 words, made of ``u_fifo{k}_bank0`` (addresses 0 to 511) and
``u_fifo{k}_bank1`` (512 to 1023), selected by the address MSB. Port 0 of each macro writes and port 1 reads. The read
address is taken at a rising edge, the macro drives its data after the following falling edge, and a register at the
``dout1`` pins captures it at the next rising edge. A word is read at the earliest in the cycle after it was written, so a
word is never read in the cycle it is written.

The top registers each partition's ``hit_valid`` and ``hit_data`` beside the partition, and the FIFO write control takes
the registered word at the next edge, so a word on ``hit_data`` in cycle ``c`` is registered at edge ``c`` and taken by
the write control at edge ``c+1``. The write control writes a marker with the high bits of its 24-bit crossing count,
found from the top's count of the previous cycle, which the write control holds beside its write register: a marker
arrives less than 4,096 crossings after its crossing and several cycles after the top's counter took its crossing's
first sample, so its 12-bit count is above that count's only when the count has wrapped since. The room check shares the read pointer with the scanners in the east strip, so the
register keeps the crossing of the SRAM block out of the partition's output budget.

The write control checks each group at its marker. With ``n`` hit words and ``room`` free words:

* when the FIFO is not in a loss range, the group is written if ``room >= n + 2``. Otherwise it is dropped, a *loss
  marker* is written in its place (the dropped group's high count bits and count, hit count 0, dropped 0, loss start 1,
as every marker in the FIFO),
  and the FIFO enters a loss range;
* in a loss range, a group is written if ``room >= n + 2``, which ends the range. Otherwise it is dropped and nothing is
  written.

``room`` is 1,024 minus the words between the scanner's read pointer and the write pointer. The read pointer is the
marker of the oldest group that the scanner has neither skipped nor read to its last word. Keeping one word free after
every written group guarantees room for the loss marker. The loss marker holds the first
lost crossing, and the next written marker ends the range, so the range of lost crossings is exactly known.

L0 matcher
----------

Requests
~~~~~~~~

A request is accepted when ``l0_valid`` and ``l0_ready`` are high at a clock edge. ``l0_bcid`` is sampled only at that
edge, so you may change or withdraw a request that has not been accepted. The request queue holds up to eight accepted
requests whose header has not yet been put on ``rd_data`` (shown with ``rd_valid``). ``l0_ready`` is a register output, high when the queue held fewer than eight
requests after the previous edge and the core is out of reset. Requests are answered in
the order they are accepted, each with one response.

At acceptance the matcher computes the request's age in crossings from the crossing number ``n`` of the sample captured
at the west edge at the same edge, and ``L``, the length of the last orbit that ended at or before that edge (the crossing
number reached before the last ``sample_bcr``, plus one, or 4096 after a wrap without ``sample_bcr``; 0 after reset, since
crossing numbers from before a reset name nothing, and a ``sample_bcr`` on the sample captured at E3 ends no orbit and
leaves ``L`` at 0):

* if ``l0_bcid <= n``, the age is ``n - l0_bcid``;
* if ``l0_bcid > n`` and ``l0_bcid < L``, the age is ``n + L - l0_bcid``;
* otherwise the request names no crossing that exists and is treated as retired.

The request's crossing count is the current count minus the age. The request is then classified:

.. list-table::
   :header-rows: 1

   * - Case
     - Response
   * - age greater than the maximum latency
     - header with retired set, hit count 0
   * - age equal to or greater than the present age of the last accepted request of the third kind
     - header with order set, hit count 0
   * - otherwise
     - the hits of the crossing, served once its age is at least D

The first matching row applies, and a retired or order header has its lost and dropped bits clear. A retired request
whose ``l0_bcid`` names no crossing counts as retired, not as order. The age of the last
request of the third kind is counted in crossings and saturates at 2,047, so that a long pause never makes a new request
look older. The maximum latency is ``max_latency``, or D where ``max_latency`` is set below D. This value is used wherever the
maximum latency appears: classification, retirement and the flush.

A request younger than D waits in the queue and is served when its crossing is D crossings old, so the minimum L0
latency is D = 32 crossings and the maximum is ``max_latency``. Retired and order responses are sent in turn, without
waiting. The time from acceptance to the header depends on the traffic. For a request accepted at age ``a`` while
no other request waits and no response is in progress, the header comes at most ``2 (G + max(0, D - 1 - a)) + 14`` cycles
after the accepting edge, where ``G`` is the number of groups that a FIFO holds ahead of the requested crossing, at most
1,024; that is 2,124 cycles (26.5 us) at worst and 818 cycles at the reset ``max_latency`` after an idle period (interface
chapter, section Time to the header).

A request is judged by the ``max_latency`` in force when it is accepted, and retirement uses the value in force. After a
change, wait for the larger of the old and new values, in crossings, before relying on the retired flag, because crossings
retired under a lower value read as clean empty crossings.

Serving a request
~~~~~~~~~~~~~~~~~

For a request of crossing count R, each FIFO's scanner skips the groups older than R by pointer arithmetic (it reads a
marker and advances by one plus its hit count), and then looks at the next marker:

.. list-table::
   :header-rows: 1

   * - Next marker
     - FIFO's part of the response
   * - a group of crossing R
     - its hit words; dropped flag from the marker
   * - a loss marker of crossing R
     - no hits, lost set
   * - a later crossing, or the FIFO is empty
     - no hits; lost set if the scanner is inside a loss range
   * - any marker older than R
     - skipped

A scanner is inside a loss range from the moment it passes a loss marker, or from a flush, until it passes an ordinary
marker. Because every crossing that is D old is complete, an empty FIFO or a newer marker means that the crossing had no
hits in that partition.

The response is a header and then the hit words of FIFO 0, 1, 2 and 3 in that order. A word is transferred at a clock
edge with ``rd_valid`` and ``rd_ready`` high. Once ``rd_valid`` is high, it stays high and ``rd_data`` holds until the
word is transferred.
The hit words of one response follow each other with no gap while ``rd_ready`` is high, across FIFO boundaries too,
because every FIFO's scanner prefetches its first words before the header is sent. Gaps can come before a header, and
between a header and its first hit word. ``rd_data`` has no reset value and is read only with ``rd_valid``.

Retirement
~~~~~~~~~~

A scanner also skips, without a request, every group older than the maximum latency that is older than every accepted and
unanswered request. It does so at the earliest when the group's age exceeds the maximum latency by one crossing, which
covers a request that is still being classified, and at one group every two cycles. The group of an accepted request, and every newer group, stays in the FIFO until that request has
been served.

Flush
~~~~~

If ``rd_valid`` is high and ``rd_ready`` low at twice the maximum latency plus one consecutive clock edges, the matcher flushes all
four FIFOs at the last of those edges, and the count starts again. A ``max_latency`` lowered during a stall is covered
in the interface chapter, section Flush. Every read pointer moves to its write pointer, a group
being written is cut off and the rest of its words are dropped, and every scanner enters a loss range. The word held on
``rd_data`` at the flush is still delivered, and every later hit word of the response in progress is a void word
(``32'h0000_0001``), so that the response still has the length its header announced. The next header sent has the flushed bit
set. Every request accepted at or before the flush edge, other than a retired or order request, is answered with no hits,
all four lost bits set and its dropped bits clear. A request accepted later is served from the FIFOs, and a crossing up
to the next marker that a FIFO writes after the flush is flagged as lost in that FIFO, even one that had no hits, because
the FIFO cannot tell.

Register ring
-------------

The ring is one serial chain on ``clk_ring``: ``ring_in`` at the west edge, the top node, ``u_part0``, ``u_part1``,
``u_part2``, ``u_part3`` and ``ring_out`` at the east edge. Each node has a shift register on ``clk_ring`` and a shadow
copy on ``clk_core``; the logic uses only the shadow copy.

Shifting
~~~~~~~~

At each rising edge of ``clk_ring`` with ``ring_shift`` high and ``ring_busy`` low, every node shifts by one bit: bit 0
takes the bit from the node before it, bit ``i`` takes bit ``i-1``, and the node's last bit goes to the next node.
``ring_out`` is the last bit of ``u_part3``. The chain is ``RING_LENGTH`` bits long, so the first bit shifted in ends
in the last bit of ``u_part3``. To write the ring, shift in the ``RING_LENGTH`` bits starting with that last bit. The bits that come out on
``ring_out`` meanwhile are the previous contents, which is the readback. The shift registers are not reset.

Fields
~~~~~~

.. list-table:: Top node, 11 bits
   :header-rows: 1

   * - Bits
     - Field
     - Reset value of the shadow copy
   * - 9:0
     - ``max_latency``, in crossings
     - 400
   * - 10
     - ``tp_enable``
     - 1

.. list-table:: Partition node, 16 ``FIELD_WIDTH`` bits: strip ``s`` in bits ``FIELD_WIDTH * s + FIELD_WIDTH - 1`` to ``FIELD_WIDTH * s``
   :header-rows: 1

   * - Bits of the field
     - Field
     - Reset value of the shadow copy
   * - 9:0
     - pedestal
     - 0
   * - ``SUM_WIDTH + 9`` to 10
     - threshold
     - all ones
   * - ``SUM_WIDTH + 10``
     - mask
     - 1
   * - ``SUM_WIDTH + 11``
     - neighbor enable
     - 0

Update handshake
~~~~~~~~~~~~~~~~

At a rising edge of ``clk_ring`` with ``ring_update`` high and ``ring_busy`` low, every node starts a four-phase
handshake. The top takes the update in one register at that edge, every node's request flop on ``clk_ring`` rises at
the next edge, and ``ring_busy`` goes high at once. A two-flop synchronizer brings the
request into ``clk_core``. When the core sees the request high and its acknowledge low, it loads the whole shift register
into the shadow copy in one cycle and raises the acknowledge. A two-flop synchronizer brings the acknowledge back; the ring
side then drops the request, the core drops the acknowledge, and the node is idle when the dropped acknowledge has come
back. A node is busy while its request or its synchronized acknowledge is high.

``ring_busy`` is high while any node is busy, while the ring is in reset, and while the core is in reset (``rst_core_n``
is brought into ``clk_ring`` at the top by a two-flop synchronizer without reset for this). The top gates ``ring_shift``
and ``ring_update`` before they reach any node, and the gate takes its enable from ``clk_ring`` registers only: every
node's busy, the taken update, the core-in-reset flag from that synchronizer, and the ring reset register, which samples
the ring reset synchronizer's output and is the ring reset of every node. Every node therefore sees the ring reset, and
the decision whether an edge takes a shift or an update, at the same edge. Both are ignored while ``ring_busy`` is high, except that edge R0 of a ring reset still
takes a shift (interface chapter, section Ring reset), so an update cannot start, and the chain cannot move, while a
shadow copy may still load. When ``ring_shift`` and ``ring_update`` are high at the same edge, both are taken, and the
shadow copies load the shifted contents. The partition's own ``ring_busy`` shows its node's handshake only. A change of
settings takes effect from the cycle after its node loads.

Each node has its own synchronizers, so nodes can load one ``clk_core`` cycle apart. In those cycles a strip uses
its own node's settings, and the neighbor flag that it receives from another partition was computed with that partition's
settings, old or new. A hit that starts in those cycles is measured with whichever settings its strip had. The bench
does not judge hits whose window overlaps the cycles from the first node's load to two cycles after the last.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous and active low. Each has a two-flop reset synchronizer at the top in
its own clock domain, which asserts at once and releases on the second clock edge. Its output is the synchronous reset
of every register of that domain at both levels. ``rst_core_n`` also has a second synchronizer into ``clk_ring``, which
has no reset. Both clocks must run while a reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_core_n``
     - 8 cycles of ``clk_core``, and at least one ``clk_ring`` cycle plus 6 ns
     - every control register on ``clk_core``: phase and counters, pipeline flags, windows, hit buffers, group queues,
       FIFO pointers and loss ranges, request queue, response in progress, the core side of each ring handshake, and the
       shadow copies (to their reset values, all strips masked)
   * - ``rst_ring_n``
     - 4 cycles of ``clk_ring``
     - the ring side of each handshake; the shift registers and shadow copies keep their contents

Eight core cycles cover the synchronizer, and four ring cycles let a pending acknowledge from the core come back through
its synchronizer. Data pipelines (sample registers, shaper history, hit fields, SRAM contents, ring shift registers) are
not reset, while the ``sample_bcr`` register is a control flag and is, and every output derived from them is qualified by a valid or a count that reset clears.

Take E0 as the first rising edge of ``clk_core`` at least 6 ns after ``rst_core_n`` falls, and E1 as the first rising
edge at least 6 ns after it rises. E2 is the edge after E1. The core is in reset from E0 up to E3, the edge after E2, and runs
normally from E3. A reset that falls less than 6 ns before an edge may act at that edge or at the next one. The edges R0 to
R3 of ``clk_ring`` are defined the same way for ``rst_ring_n``. The ring side of every node is in reset from the edge after
R0 up to R3, since it takes the reset from the ring reset register.

Core reset alone
~~~~~~~~~~~~~~~~

All ``clk_core`` control outputs take their reset values after E0: ``tp_valid``, ``rd_valid`` and ``l0_ready`` are low.
A request accepted at or before E0 is discarded and never answered, and a response in progress is cut off. ``l0_ready``
is high again in the cycle after E3, so the first request can be accepted at the edge after E3. The reset also clears
the pipeline flags (``above``, ``nbr_*_out``, ``armed``, starts, windows, ``cand_valid``, ``hit_valid``).

The ring shift registers are untouched. ``ring_busy`` rises after the second ``clk_ring`` edge at least 6 ns after
``rst_core_n`` falls, and falls after the second ``clk_ring`` edge at least 6 ns after it rises, so a shift or update at the two
``clk_ring`` edges before ``ring_busy`` rises is still taken. The outcome of a handshake depends on its phase when the core
reset comes:

.. list-table::
   :header-rows: 1

   * - Phase at the core reset
     - Outcome
   * - idle, or the ring side has already dropped its request
     - the shadow copies keep their reset values until the next update
   * - request high
     - free for each node: if the ring side saw the acknowledge before the reset cleared it, the node ends idle with its
       reset values; otherwise the core loads the shift register once more after E3 and completes the handshake

An update requested while ``ring_busy`` is high is ignored, so after a core reset the strips stay masked until you update
the ring again.

Ring reset alone
~~~~~~~~~~~~~~~~

The core keeps running and its shadow copies keep their values. ``ring_busy`` and the edges that take ``ring_shift`` and
``ring_update`` around the reset are given in the interface chapter, section Ring reset. A handshake that was in
progress is cut short on the ring side. If the core had not yet seen the request, the request was high for at least one
``clk_ring`` cycle (at least four ``clk_core`` cycles), which its synchronizer always catches, so the core loads the
unchanged shift register once.

When both resets overlap a handshake, the shadow copies end with either their reset values or the shift register
contents, and the order is free. Update the ring after such a reset.

Test
----

Every flop of the RTL is on a scan chain; the spare flops of the layout are not. Each partition has four ``clk_core`` chains and one ``clk_ring`` chain on ``scan_in[4:0]``
and ``scan_out[4:0]`` (chains 0 to 3 on ``clk_core``, chain 4 on ``clk_ring``). The top has the same five chains of its
own on ``scan_in[4:0]``; ``scan_in[5k+9:5k+5]`` and ``scan_out[5k+9:5k+5]`` carry the chains of partition ``k``. No chain
ends on a synchronizer's first stage. ``scan_en`` selects shift mode and is the test enable of every clock gate, which is a
``sky130_fd_sc_hd__sdlclkp`` cell behind the wrapper ``clock_gate``. In the RTL the scan outputs are tied low; the flow
replaces the flops and stitches the chains.

A gate in front of a register with a reset has the reset in its enable, so that the reset value loads while the bank
is otherwise idle. Each partition gates the banks below.

.. list-table::
   :header-rows: 1

   * - Bank
     - Gates per partition
     - Enable
   * - ring node shadow copy
     - 1
     - load, or reset
   * - ring node shift register
     - 1
     - shift
   * - hit buffers
     - 16, one per strip
     - store
   * - group queue entries
     - 20, one per entry
     - push at that entry

The top gates only its own ring node, as a partition does.

Power
-----

Power is judged at the typical corner (tt, 25 C, 1.80 V) on the activity of the testbench's ``workload`` run, with
the partition measured as ``u_part0`` of the top-level testbench. The figure averages the run's traffic phase only,
from 81,674.1 ns to 137,491.8 ns (core cycles 6,547 to 11,021, 55.8 us). The window opens when the workload enables
traffic on all strips, which is also when it prints the progress line "traffic on all strips", and closes when it
stops traffic after the 2,200 crossings. The ring write at reset settings and the drain before and after it are left
out, because the detector never runs in them.

The window was read off the testbench with ``scripts/power_window.sh``, which runs the workload on the RTL inside a
probe that prints each change of the traffic enable with its time, from the same seed as the sign-off's activity run.
The run's timing is set by its cycle counts alone, so the window holds for every netlist of the design. The whole-run
average is reported beside it.

Each SRAM macro counts with its typical view's power on the workload plus an estimate of 5 mW.
