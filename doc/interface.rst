Cukai-TPG interface
===================

``tpg_top`` sits between the strip digitizers on its west side and the serializer and readout controller on its east side.
The digitizers deliver one sample per strip in every cycle of ``clk_core``. The serializer takes up to four strip addresses
per bunch crossing on ``tp_word``. The readout controller sends L0 requests on ``l0_*`` and receives the hits of each
requested crossing on ``rd_*``. The ring controller writes the settings of every strip through the register ring on its
own clock, ``clk_ring``.

Clocks and cycles
-----------------

``clk_core`` runs at 12.475 ns (80.16 MHz), two cycles per bunch crossing. ``clk_ring`` runs at 50 ns or slower and is
asynchronous to ``clk_core``. It may stop while ``ring_busy`` is low and both resets are high. In shift mode ``scan_en``
is high and both clocks are driven at 50 ns. Every synchronous port is captured and launched at the rising edge of its
clock.

Cycles and edges are numbered alike, as in the specification. A value at an input in cycle ``c`` is captured at edge
``c``, the rising edge that ends cycle ``c``. An output that is high in cycle ``c`` is seen by the receiver at edge ``c``.
The cycle after edge ``c`` is cycle ``c+1``. On a valid and ready pair, a transfer happens at every edge at which both are
high.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 6 12 12 44

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``clk_core``
     - 1
     - in
     - west
     - 
     - clock
     - Core clock
   * - ``clk_ring``
     - 1
     - in
     - west
     - 
     - clock
     - Ring clock
   * - ``rst_core_n``
     - 1
     - in
     - west
     - asynchronous
     - none
     - Core reset, active low
   * - ``rst_ring_n``
     - 1
     - in
     - west
     - asynchronous
     - none
     - Ring reset, active low
   * - ``sample_data``
     - 640
     - in
     - west
     - ``clk_core``
     - input 5.0 ns
     - One 10-bit sample per strip and cycle, strip ``s`` in bits ``10s+9`` to ``10s``
   * - ``sample_bcr``
     - 1
     - in
     - west
     - ``clk_core``
     - input 5.0 ns
     - Marks the sample that starts crossing number 0
   * - ``tp_word``
     - 40
     - out
     - east
     - ``clk_core``
     - output 5.6 ns
     - Trigger primitive of one crossing
   * - ``tp_valid``
     - 1
     - out
     - east
     - ``clk_core``
     - output 5.6 ns
     - High for one cycle when ``tp_word`` holds at least one strip address and ``tp_enable`` is set
   * - ``rd_data``
     - 32
     - out
     - east
     - ``clk_core``
     - output 6.2 ns
     - Readout word, a header or a hit word
   * - ``rd_valid``
     - 1
     - out
     - east
     - ``clk_core``
     - output 6.2 ns
     - ``rd_data`` holds a word
   * - ``rd_ready``
     - 1
     - in
     - east
     - ``clk_core``
     - input 6.2 ns
     - The readout controller takes the word
   * - ``l0_bcid``
     - 12
     - in
     - east
     - ``clk_core``
     - input 6.2 ns
     - Crossing number of an L0 request
   * - ``l0_valid``
     - 1
     - in
     - east
     - ``clk_core``
     - input 6.2 ns
     - A request is offered
   * - ``l0_ready``
     - 1
     - out
     - east
     - ``clk_core``
     - output 6.2 ns
     - The matcher can accept a request
   * - ``ring_in``
     - 1
     - in
     - west
     - ``clk_ring``
     - input 25 ns
     - Serial data into bit 0 of the top node
   * - ``ring_shift``
     - 1
     - in
     - west
     - ``clk_ring``
     - input 25 ns
     - Moves the chain by one bit
   * - ``ring_update``
     - 1
     - in
     - west
     - ``clk_ring``
     - input 25 ns
     - Loads every shadow copy from its shift register
   * - ``ring_out``
     - 1
     - out
     - east
     - ``clk_ring``
     - output 25 ns
     - Last bit of ``u_part3``
   * - ``ring_busy``
     - 1
     - out
     - east
     - ``clk_ring``
     - output 25 ns
     - An update is in progress, or either domain is in reset
   * - ``scan_en``
     - 1
     - in
     - west
     - ``clk_core``
     - input 5.0 ns
     - Shift mode, and test enable of every clock gate
   * - ``scan_in``
     - 25
     - in
     - west
     - ``clk_core``
     - input 5.0 ns
     - Scan chain inputs
   * - ``scan_out``
     - 25
     - out
     - east
     - ``clk_core``
     - output 5.6 ns
     - Scan chain outputs

The budget is the maximum external delay in functional mode, taken from the locked limits of the top level and measured
from the rising edge of the port's clock. The readout and L0 ports get 6.2 ns because the readout controller sits across
the die, and the ring ports get 25 ns, half the shortest ring period. Minimum delays are 0 ns, every input is driven by
``sky130_fd_sc_hd__buf_4`` and every output drives 20 fF.

The two resets are asynchronous and have no input budget. The constraints bound the assertion of each from its pin,
through its synchronizer, to every register and clock-gate enable of its domain at 6 ns plus the clock latency of that
register, at both corners, so that the 6 ns rule under Resets holds. In functional mode the scan ports are timed against
``clk_core`` with 5.0 ns at the inputs and 5.6 ns at ``scan_out``, and ``scan_en`` must be held low. Their budgets in
shift mode are given in the floorplan chapter.

Strip samples
-------------

Strip ``s`` delivers its sample on ``sample_data[10s+9:10s]`` in every cycle, and there is no valid signal. The two samples
of a crossing arrive in consecutive cycles, phase 0 first. Raise ``sample_bcr`` with the phase-0 sample of the crossing that
is to be number 0. Without ``sample_bcr`` the crossing number wraps at 4096, and an orbit can be shorter than that. The
length of the last orbit sets how the matcher reads ``l0_bcid`` (see Requests).

If ``sample_bcr`` comes with what would have been a phase-1 sample, that sample starts crossing 0 anyway, and the crossing
before it has one sample only. The short crossing keeps the timing of its phase-0 sample, so its candidates and its trigger
primitive are shown for one cycle instead of two. ``sample_bcr`` must come at most once in 64 crossings, because the group
queues of the partitions are sized for that rate.

After a core reset the sample captured at E3 is phase 0 of crossing number 0, with crossing count 0 (see Resets). A
``sample_bcr`` captured before E3 is ignored. Samples captured before E3 still pass through the data pipeline, but their
``above`` flags are forced low, so the sample captured at E3 is the first that can start a hit.

The specification gives the pipeline under Partition pipeline. For the interface, note that two starts of one strip are at
least ``HIT_WINDOW + 1`` (9) cycles apart, so a strip starts at most once per crossing, and that a hit belongs to the
crossing of the sample whose ``armed`` flag rose.

Trigger primitives
------------------

Take the crossing whose phase-0 sample is captured at edge ``c``. Its trigger primitive is on ``tp_word`` in cycles
``c+11`` and ``c+12``, and ``tp_valid`` is high in cycle ``c+11`` only. ``tp_valid`` is raised when at least one strip
address is valid and ``tp_enable`` is set. There is no ready signal, and the serializer must take the word at the edge at
which ``tp_valid`` is high. The latency from the phase-0 sample to ``tp_valid`` is 11 cycles, against the limit of 12.

The word holds the crossing number and the four lowest global strip addresses that started a hit in either sample of the
crossing, packed from ``strip0`` with one valid bit each. The strip field of an entry that is not valid is 0. The layout is
given under Word formats in the specification. A fifth and later strip of a crossing is left out of ``tp_word`` but is
still measured and read out.

A crossing shortened to one sample by ``sample_bcr`` is on ``tp_word`` in cycle ``c+11`` only, and crossing 0, which
starts with the next sample, follows in cycles ``c+12`` and ``c+13``. ``tp_valid`` can then be high in two consecutive
cycles.

With ``tp_enable`` clear, ``tp_word`` still follows the crossings and ``tp_valid`` stays low. ``tp_word`` has no reset
value, so read it only with ``tp_valid``.

L0 requests and readout
-----------------------

Requests
~~~~~~~~

A request is accepted at an edge at which ``l0_valid`` and ``l0_ready`` are both high. ``l0_bcid`` is sampled only at
that edge, so you may change or withdraw a request that has not been accepted. The request queue holds up to
``REQUEST_QUEUE_DEPTH`` (8) accepted requests whose header has not yet been put on ``rd_data`` (shown with ``rd_valid``), and a request leaves the queue when its
header goes out.
``l0_ready`` is a register output. It is high in a cycle when the queue held fewer than eight requests after the previous
edge and the core is out of reset, and it never depends on ``l0_valid`` in the same cycle. Every accepted request gets one
response unless a core reset discards it, and the responses come in the order of acceptance.

At acceptance the matcher turns ``l0_bcid`` into an age in crossings. It uses the crossing number ``n`` of the sample
captured at the accepting edge, and ``L``, the length of the last orbit that ended at or before that edge. ``L`` is the
crossing number reached before the last ``sample_bcr``, plus one, or 4096 after a wrap without ``sample_bcr``. An orbit
ends at the edge that captures the first sample of the next crossing 0, by ``sample_bcr`` or by a wrap, so a request
accepted at that very edge has ``n`` = 0 and already uses the ``L`` of the orbit that ends there. After a core
reset ``L`` is 0, because crossing numbers from before the reset name nothing. A ``sample_bcr`` on the sample captured at
E3, the first sample after the reset, ends no orbit, so ``L`` stays 0.

.. list-table::
   :header-rows: 1

   * - ``l0_bcid``
     - Crossing named
     - Age
   * - at most ``n``
     - the crossing of that number in the current orbit
     - ``n - l0_bcid``
   * - above ``n`` and below ``L``
     - the crossing of that number in the previous orbit
     - ``n + L - l0_bcid``
   * - above ``n`` and at least ``L``
     - none
     - treated as retired

Until the first orbit after a reset has ended, every request with ``l0_bcid`` above ``n`` is therefore retired. The
request's crossing count is the current crossing count minus its age. The request then falls into one of three kinds, and
the first row that matches applies.

.. list-table::
   :header-rows: 1

   * - Kind
     - Condition
     - Response
   * - retired
     - age greater than the maximum latency
     - header with the retired bit set, a hit count of 0, and the lost and dropped bits clear, sent in turn without waiting
   * - order
     - age equal to or greater than the present age of the last accepted request of the served kind
     - header with the order bit set, a hit count of 0, and the lost and dropped bits clear, sent in turn without waiting
   * - served
     - any other request
     - header and the hits of the crossing, sent once the crossing is at least D (32 crossings) old. The sample
       captured at the edge at which the header is first seen belongs to a crossing at least D newer.

The maximum latency is ``max_latency``, or D where ``max_latency`` is set below D, and this value is used for the
classification, the retirement and the flush alike. The present age of the last served
request is counted in crossings and saturates at 2,047, so that a long pause between requests never makes a new request
look older than it. The minimum L0 latency is D, which is 32 crossings or 64 cycles, and the maximum is the maximum
latency. The time from acceptance to the header depends on the traffic, and its bound is given under Time to the
header.

A request is classified with the ``max_latency`` in force at its acceptance, while retirement (see below) uses the value in
force at the time. After you change ``max_latency``, wait for the larger of the old and new values, in crossings, before
you rely on the retired bit, because crossings retired under a lower value read as clean empty crossings.

Time to the header
~~~~~~~~~~~~~~~~~~

Each FIFO's scanner reaches the requested crossing by skipping the older groups one at a time. The address of the next
marker follows from the hit count of the marker before it, and a marker is known two cycles after its read starts, so a
scanner skips one group every two cycles. This is also the highest rate at which a partition writes groups, one per
crossing.

Take a served request accepted at age ``a`` while no other request waits and no response is in progress, and let ``G``
be the largest number of groups that a FIFO holds ahead of the requested crossing when its scanner takes the request.
The header is on ``rd_data`` at most

``T = 2 (G + max(0, D - 1 - a)) + 14``

cycles after the accepting edge. The scanners take the request 4 cycles after acceptance, or once the crossing is D
old, which is ``2 (D - 1 - a)`` cycles later for a younger crossing. A scanner decides on its first group in the cycle
after the take and needs 3 cycles for it, because it reads the next marker only then, and 2 cycles for every further
group, so it knows the requested marker ``2 G + 2`` cycles after the take. The header follows 8 cycles later, once three
hit words of the group are prefetched. ``rd_ready`` does not delay the header of such a request.

``G`` is bounded in two ways. A FIFO holds at most 1,024 words and every group has a marker word, so ``G`` is at most
1,024 whatever came before. While no request waits and no response is in progress, retirement removes one group every
two cycles, as fast as they can arrive. Once it has caught up, a FIFO holds only the groups of the last
``max_latency`` + 3 crossings when its scanner takes a request, so ``G`` is at most ``max_latency + 3 - max(a, D)``.
Retirement falls behind while requests wait or a response is stalled, and after a request that was served older than
the maximum latency, and with one group in every crossing it does not catch up again until the traffic thins.

.. list-table::
   :header-rows: 1

   * - Case, request at age 0
     - ``G``
     - ``T``, cycles
     - ``T``, us
   * - ``max_latency`` 400 (reset value), after an idle period
     - 371
     - 818
     - 10.20
   * - ``max_latency`` 1,023, after an idle period
     - 994
     - 2,064
     - 25.75
   * - FIFO full of groups of one hit word
     - 511
     - 1,098
     - 13.70
   * - any ``max_latency`` and any earlier traffic
     - 1,024
     - 2,124
     - 26.50

At the reset value the header of a request taken at age 0 can come when its crossing is ``max_latency`` + 9 crossings
old. Size the readout controller's time-out from ``T`` rather than from the maximum latency. A request behind others
also waits for each response ahead of it, for the ``rd_ready`` stalls of those responses, and for the scan of each.

Responses
~~~~~~~~~

A response is a header followed by the hit words that the header counts (0 to 64). A word is transferred at every edge at
which ``rd_valid`` and ``rd_ready`` are high. Once ``rd_valid`` is high, it stays high and ``rd_data`` holds its word
until the word is transferred. The hit words come from FIFO 0, 1, 2 and 3 in that order, and within a FIFO in ascending
strip order, so a response lists its strips in ascending global address with each strip at most once. A hit word carries
the global strip address ``16k + local`` in bits 30:25. Markers are internal to the FIFOs and never appear on
``rd_data``. The header and hit word layouts are given under Word formats in the specification.

While ``rd_ready`` is high, the hit words of one response follow each other with no gap, across FIFO boundaries too.
Gaps with ``rd_valid`` low can come before a header and between a header and its first hit word. ``rd_data`` has no reset
value, so read it only with ``rd_valid``.

For a served request, each FIFO's scanner skips the groups older than the crossing, and the next marker in FIFO ``k``
decides its part of the response.

.. list-table::
   :header-rows: 1

   * - Next marker in FIFO ``k``
     - Hit words from FIFO ``k``
     - Header bits
   * - the group of the crossing
     - its stored hits
     - dropped bit ``4+k`` copied from the group's marker
   * - a loss marker of the crossing
     - none
     - lost bit ``8+k`` set
   * - a later crossing, or the FIFO is empty
     - none
     - lost bit ``8+k`` set if the scanner is inside a loss range

A scanner is inside a loss range from the time it passes a loss marker, or from a flush, until it passes an ordinary
marker. Because every crossing that is D old is complete in every FIFO, an empty FIFO or a later group outside a loss
range means that the partition had no hits in that crossing. The flushed bit of a header is set when a flush happened
since the previous header.

Retirement
~~~~~~~~~~

Groups older than the maximum latency that are also older than every accepted and unanswered request are skipped without
a request. A group is retired at the earliest when its age exceeds the maximum latency by one crossing, which covers a
request that is still being classified, and each FIFO retires at most one group every two cycles. The group of an
accepted request, and every newer group, stays in its FIFO until that request has been served.

Flush
~~~~~

If ``rd_valid`` is high and ``rd_ready`` low at twice the maximum latency plus one consecutive edges, the matcher
flushes all four FIFOs at the last of those edges. The count then starts again, so a stall that goes on flushes again
after as many edges. The stalled edges are counted modulo 2,048 against the maximum latency in force at each edge, so
a stall that has already lasted more than twice a newly lowered maximum latency flushes at its (2,048 + 2 x maximum
latency + 1)-th edge. At a flush every read pointer moves to its write pointer, a group that is being written is cut off
and the rest of its words are dropped, and every scanner enters a loss range.

The response in progress keeps the length that its header announced. The word held on ``rd_data`` at the flush is still
delivered, and every hit word of that response that is not yet on the port at the flush is a void word
(``32'h0000_0001``). The next header sent has the flushed bit set.

Every request accepted at or before the flush edge, other than a retired or order request, is answered with no hits,
all four lost bits set and its dropped bits clear. A request accepted later is served from the FIFOs. In each FIFO, a
crossing up to the next marker written after the flush is flagged as lost, even one that had no hits, because the FIFO
cannot tell. A group written after the flush is served normally. A word on a partition's ``hit_data`` in cycle ``c`` is registered beside the partition at
edge ``c`` and taken by the FIFO write control at edge ``c+1``. With the flush at edge F, a group whose marker is on
``hit_data`` in cycle F - 1 or earlier is skipped or cut off, and a group whose marker is on ``hit_data`` in cycle F or
later is written whole, because every FIFO has all its room again from edge F + 1.

Register ring
-------------

The ring is one serial chain on ``clk_ring`` of ``RING_LENGTH`` bits, which is 11 + 64 ``FIELD_WIDTH``. Each strip has
``FIELD_WIDTH`` = ``SUM_WIDTH`` + 12 bits. At the planned ``SHAPER_WINDOW`` of 6, ``SUM_WIDTH`` is 13, ``FIELD_WIDTH`` is
25 and ``RING_LENGTH`` is 1,611. The chain runs from ``ring_in`` through the top node, ``u_part0``, ``u_part1``,
``u_part2`` and ``u_part3`` to ``ring_out``. Every node holds a shift register on ``clk_ring`` and a shadow copy on
``clk_core``, and the logic uses only the shadow copies. You write the ring by shifting in all ``RING_LENGTH`` bits and
then load every shadow copy with ``ring_update``.

Chain positions count from ``ring_in``. Bit ``b`` of a node sits at the node's first position plus ``b``, so bit 0 of
every field lies nearest ``ring_in``. In the tables ``F`` stands for ``FIELD_WIDTH`` and ``S`` for ``SUM_WIDTH``.

.. list-table::
   :header-rows: 1

   * - Node
     - Width
     - Chain positions
     - At ``SHAPER_WINDOW`` 6
   * - top node
     - 11
     - 0 to 10
     - 0 to 10
   * - ``u_part0``
     - 16 ``F``
     - 11 to 10 + 16 ``F``
     - 11 to 410
   * - ``u_part1``
     - 16 ``F``
     - 11 + 16 ``F`` to 10 + 32 ``F``
     - 411 to 810
   * - ``u_part2``
     - 16 ``F``
     - 11 + 32 ``F`` to 10 + 48 ``F``
     - 811 to 1210
   * - ``u_part3``
     - 16 ``F``
     - 11 + 48 ``F`` to 10 + 64 ``F``
     - 1211 to 1610

Within a partition node, local strip ``s`` holds node bits ``F s`` to ``F s + F - 1``. For global strip ``g = 16k + s`` of
partition ``k`` the strip's field therefore starts at chain position ``p = 11 + F g`` (``11 + 25g`` at ``SHAPER_WINDOW``
6).

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 7 12 37

   * - Node
     - Field
     - Chain positions
     - Width
     - Reset value
     - Meaning
   * - top
     - ``max_latency``
     - 0 to 9
     - 10
     - 400
     - Maximum L0 latency in crossings. It sets the retired bit, the retirement of unrequested groups and the flush
       count, and a value below D acts as D in all three.
   * - top
     - ``tp_enable``
     - 10
     - 1
     - 1
     - Enables ``tp_valid``
   * - partition
     - pedestal
     - ``p`` to ``p + 9``
     - 10
     - 0
     - Subtracted from every sample of strip ``g``, with the result clamped at 0
   * - partition
     - threshold
     - ``p + 10`` to ``p + S + 9``
     - ``S``
     - all ones
     - Strip ``g`` is above threshold when its shaped sum is greater than this value
   * - partition
     - mask
     - ``p + S + 10``
     - 1
     - 1
     - When set, the strip is never above threshold and never armed, not even through its neighbors
   * - partition
     - neighbor enable
     - ``p + S + 11``
     - 1
     - 0
     - When set, strip ``g`` is also armed while strip ``g - 1`` or ``g + 1`` is above threshold

At ``SHAPER_WINDOW`` 6 the threshold of strip ``g`` takes positions ``21 + 25g`` to ``33 + 25g`` with a reset value of
8191, the mask is at ``34 + 25g`` and the neighbor enable at ``35 + 25g``. The reset value is that of the shadow copy after
a core reset. The shift registers are not reset.

Shifting
~~~~~~~~

At a rising edge of ``clk_ring`` at which ``ring_shift`` is high and ``ring_busy`` is low, the whole chain moves by one
position toward ``ring_out``. Position 0 takes ``ring_in``, and ``ring_out`` shows the last position, ``RING_LENGTH - 1``.
To write the ring, shift ``RING_LENGTH`` times and present the bit for the last position first. The bit that you present
at shift ``j``, counting from 0, ends at position ``RING_LENGTH - 1 - j``.

Before shift ``j``, ``ring_out`` shows the previous content of position ``RING_LENGTH - 1 - j``, so the bits that come out
during a write are the previous contents in the same order. This is the readback. Note that it shows the shift registers
and not the shadow copies. After a core reset, for example, the shadow copies hold their reset values while the shift
registers still hold the settings that you last wrote.

Update
~~~~~~

At a rising edge of ``clk_ring`` at which ``ring_update`` is high and ``ring_busy`` is low, every node starts its update
handshake, and ``ring_busy`` goes high right after that edge. The top takes the update in one register, and every node
raises its request at the next edge. Each node loads its whole shift register into its shadow copy
in one ``clk_core`` cycle, once its own synchronizer has seen the request, and the new settings take effect from the cycle
after that load. ``ring_busy`` falls when every node has finished its handshake. ``ring_busy`` is also high while the ring
is in reset and while the core is in reset.

The top gates ``ring_shift`` and ``ring_update`` before they reach any node, so both are ignored while ``ring_busy`` is
high, and the chain cannot move while a shadow copy may still load. The one exception is edge R0 of a ring reset, which
can still take a shift (see Ring reset). Wait for ``ring_busy`` to fall before the next shift or update. When
``ring_shift`` and ``ring_update`` are high at the same edge, both are taken, and the shadow copies load the shifted
contents.

Scan
----

Every flop is on a scan chain, and every chain stays within one clock domain and one level. The spare flops that the
layout adds for metal-only changes are the exception.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chain
     - Clock
   * - 0 to 3
     - top chains 0 to 3
     - ``clk_core``
   * - 4
     - top chain 4
     - ``clk_ring``
   * - ``5k+5`` to ``5k+8``
     - chains 0 to 3 of partition ``k``
     - ``clk_core``
   * - ``5k+9``
     - chain 4 of partition ``k``
     - ``clk_ring``

Hold ``scan_en`` low in functional mode. In the RTL the scan outputs are tied low, and the flow replaces the flops and
stitches the chains.

Resets
------

Both resets are asynchronous and active low. Each has a two-flop reset synchronizer at the top in its own domain, which
asserts at once and releases on the second clock edge. ``rst_core_n`` is also brought into ``clk_ring`` through a
two-flop synchronizer without reset, which feeds ``ring_busy``. ``ring_busy`` rises after the second ``clk_ring`` edge
at least 6 ns after ``rst_core_n`` falls, and falls after the second ``clk_ring`` edge at least 6 ns after it rises.
Both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_core_n``
     - 8 cycles of ``clk_core``, and at least one ``clk_ring`` cycle plus 6 ns
     - Clears every control register on ``clk_core``, the pipeline flags included, and returns the shadow copies to their
       reset values, with every strip masked. Hits and requests in flight, the FIFO contents and the response in progress
       are lost.
   * - ``rst_ring_n``
     - 4 cycles of ``clk_ring``
     - Clears the ring side of each handshake. The shift registers and shadow copies keep their contents.

E0 is the first rising edge of ``clk_core`` at least 6 ns after ``rst_core_n`` falls, and E1 the first rising edge at
least 6 ns after it rises. E2 is the edge after E1, and E3 the edge after E2. The core is in reset from E0 up to E3 and
runs normally from E3. A reset that falls less than 6 ns before an edge may act at that edge or at the next one. The edges
R0 to R3 of ``clk_ring`` are defined the same way for ``rst_ring_n``. The ring side of every node takes the ring reset
from one ``clk_ring`` register that samples the synchronizer's output, so it is in reset at the edges after R0 up to R3
and leaves reset at R4. The same
6 ns rule applies to the synchronizer that brings ``rst_core_n`` into ``clk_ring``.

Core reset
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - Last transfer before the reset
     - First transfer after the reset
   * - ``sample_data``, ``sample_bcr``
     - Hits, candidates and groups still in the pipeline at E0 are cleared, and hits not yet read out are lost.
     - The sample captured at E3 is phase 0 of crossing number 0, with crossing count 0, and is the first sample that can
       start a hit. A ``sample_bcr`` captured before E3 is ignored.
   * - ``tp_word``, ``tp_valid``
     - Cycle E0 at the latest, for the crossing whose phase-0 sample is captured at edge E0 - 11. ``tp_valid`` is low from
       the cycle after E0.
     - Cycle E3 + 11 at the earliest, for crossing 0. Every strip is masked after the reset, so no trigger primitive comes
       until the shadow copies have been loaded again.
   * - ``l0_bcid``, ``l0_valid``, ``l0_ready``
     - Every request accepted at or before E0 and not yet answered is discarded. ``l0_ready`` is low from the cycle
       after E0.
     - Edge E3 + 1. ``l0_ready`` is high again in the cycle after E3. ``L`` is 0, so a request with ``l0_bcid`` above
       ``n`` is retired.
   * - ``rd_data``, ``rd_valid``, ``rd_ready``
     - Edge E0 at the latest. The response in progress is cut off there, and ``rd_valid`` is low from the cycle after E0.
     - The header of the first request accepted after the reset.
   * - ``ring_shift``, ``ring_update``
     - Still taken, while ``ring_busy`` is low, at the first two ``clk_ring`` edges at least 6 ns after ``rst_core_n``
       falls. ``ring_busy`` rises after the second of them, and both inputs are ignored from then on.
     - The first rising edge of ``clk_ring`` at which ``ring_busy`` is low. ``ring_busy`` falls after the second
       ``clk_ring`` edge at least 6 ns after ``rst_core_n`` rises, or later while a handshake is still in progress.
   * - ``ring_in``, ``ring_out``
     - The shift registers keep their contents.
     - Readback shows the settings that were last shifted in.

The outcome of an update handshake depends on its phase when the core reset comes.

.. list-table::
   :header-rows: 1

   * - Phase at the core reset
     - Outcome
   * - idle, or the ring side has already dropped its request
     - The shadow copies keep their reset values until the next update.
   * - request high
     - Free for each node. If the ring side saw the acknowledge before the reset cleared it, the node ends idle with its
       reset values. Otherwise the core loads the shift register once more after E3 and completes the handshake.

This includes an update taken at one of the two ``clk_ring`` edges before ``ring_busy`` rises. An update requested while
``ring_busy`` is high is ignored. Because the outcome can differ from node to node, update the ring after every core
reset before you rely on the settings.

Ring reset
~~~~~~~~~~

The core keeps running, and no ``clk_core`` port sees the ring reset. The reset clears neither the shift registers nor
the shadow copies, so ``ring_out`` still shows the bits last shifted in.

``ring_busy`` rises as soon as ``rst_ring_n`` falls, without waiting for a ``clk_ring`` edge, so it can already be high
at edge R0, and the receiver sees it high by R1 at the latest, because its delay from ``rst_ring_n`` is bounded like
that of a ``clk_ring`` output. It falls after R3 at the earliest. Edge R0 still takes ``ring_shift`` as the edges before
the reset do, unless the reset already acted at the edge before R0. R0 takes no ``ring_update``, because the ring side
of every node is in reset at the edge after R0, where the nodes would start the handshake. R1 to R3 take neither. The
first edge that takes them is R4 when no acknowledge is pending.

Every node sees the ring reset at the same edge, so an update at an edge that a reset falls just before is taken by
every node or by none: none if the reset acts at that edge (it is R0), every node if it acts at the next one.

A handshake that was in progress is cut short on the ring side. If the core had not yet seen the request, it still loads
the unchanged shift register once, because the request was high for at least one ``clk_ring`` cycle (at least four
``clk_core`` cycles), which its synchronizer always catches. A core acknowledge that is still high after the reset keeps
``ring_busy`` high until it has dropped, and the first shift or update is then taken at the first edge at which
``ring_busy`` is low.

Both resets
~~~~~~~~~~~

When both resets overlap an update handshake, the shadow copies end with either their reset values or the contents of the
shift registers, and which one is free. Update the ring after such a reset.

Where requests meet
-------------------

The tables give the outcome wherever two requests meet on one address or resource.

Hit FIFOs and hit merger
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A FIFO word is written and read
     - The order is fixed. A word is read at the earliest in the cycle after it was written, and never in the cycle in
       which it is written.
   * - A group of ``n`` hit words reaches a FIFO without room
     - The write control writes the group only if ``room`` is at least ``n + 2``, where ``room`` is 1,024 minus the
       words from the scanner's read pointer to the write pointer. The read pointer is the marker of the oldest group
       that the scanner has neither skipped nor read to its last word, so a group being streamed holds all its words
       until its last word has been read. Otherwise the group is dropped. The first dropped group leaves a loss marker
       with its crossing in its place and opens a loss range. Later groups are dropped with nothing written until one
       fits, which closes the range. A request for any crossing in the range gets lost bit ``8+k``, also when it is
       answered before the range has closed. A crossing that was written whole is not flagged. Where the room depends on
       groups older than the maximum latency, or on groups that the scan for a request passes, whether the group is
       written is free, because neither retirement nor that scan is timed exactly.
   * - A hit closes while its strip's buffer still holds the previous hit
     - The new hit is dropped. A buffer is free from the cycle after its word is on ``hit_data``, so a hit that
       closes in that same cycle is dropped and one that closes in the next cycle is stored. The crossing's marker has its
       dropped bit set, which reaches the header as dropped bit ``4+k``. The hit count covers only stored hits. The strip
       still takes part in address selection and can appear in ``tp_word``. A crossing whose hits were all dropped writes a
       marker with a hit count of 0.

L0 requests
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Request for a crossing older than the maximum latency
     - Retired. Header with the retired bit set and a hit count of 0, in turn, without waiting for D.
   * - Request that is both retired and out of order
     - Retired. The order bit stays clear.
   * - Request for the same crossing as the last accepted served request
     - Repeated. Its age equals that request's present age. Header with the order bit set and a hit count of 0, in turn,
       without waiting. The crossing is not read again.
   * - Request for a crossing older than the last accepted served request
     - Out of order. Same response as a repeated request.
   * - Request long after the last served request
     - The present age of the last served request stops at 2,047 crossings, so a later request that is not retired is
       served and never classified as order.
   * - Request for a crossing younger than D
     - Too early. The request waits in the queue until its crossing is D old and is then served. Requests accepted after
       it wait behind it, because responses keep the order of acceptance.
   * - ``l0_bcid`` above the current crossing number ``n`` and below ``L``
     - The request names the crossing of that number in the previous orbit and is classified by that age. A crossing
       that has not yet arrived cannot be requested.
   * - ``l0_bcid`` above ``n`` and not below ``L``
     - Bogus. Treated as retired. After a core reset ``L`` is 0, so this covers every ``l0_bcid`` above ``n`` until the
       first orbit has ended.
   * - Request for a crossing with lost or dropped hits
     - Lossy. Lost bit ``8+k`` is set when FIFO ``k`` dropped the crossing's group, because it was full or flushed, and
       FIFO ``k`` then adds no hit words. Dropped bit ``4+k`` is set when partition ``k`` dropped hits of the crossing, and
       its stored hits still follow. Retired and order headers have both sets of bits clear.
   * - ``l0_bcid`` changes while ``l0_valid`` is high and ``l0_ready`` low
     - Only the value at the accepting edge counts. A request can also be withdrawn before it is accepted.
   * - Request while the request queue is full
     - ``l0_ready`` is low in every cycle that follows an edge after which the queue holds eight requests, and no request
       is accepted at those edges. A request leaves the queue when its header is sent.
   * - Retirement of a group that an accepted request names
     - The group of an accepted request, and every newer group, stays in the FIFO until that request has been served.
   * - ``max_latency`` is changed with requests and groups in flight
     - A request keeps the classification from its acceptance. Retirement of groups follows the new value at once. Wait
       for the larger of the old and new values before you rely on the retired bit.
   * - ``rd_valid`` high with ``rd_ready`` low at twice the maximum latency plus one consecutive edges
     - Flush at the last of those edges, as described under Flush. The response in progress keeps its announced length,
       with void words in place of the hit words after the one held at the flush, and the next header has the flushed
       bit set. Requests accepted up to the flush edge that are neither retired nor order get no hits, all four lost
       bits and no dropped bit.

Ring
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``ring_update`` while ``ring_busy`` is high
     - Ignored. This covers an update in progress, a ring reset and a core reset.
   * - ``ring_update`` while the core is in reset
     - Ignored once ``ring_busy`` is high. An update taken at the two ``clk_ring`` edges before ``ring_busy`` rises leaves
       its request high, and the outcome is then free for each node, as given under Core reset.
   * - ``ring_shift`` while ``ring_busy`` is high
     - Ignored, and the chain does not move, except at edge R0 of a ring reset, as given under Ring reset.
   * - ``ring_shift`` and ``ring_update`` at the same edge
     - Both are taken. The chain moves by one position, and the shadow copies load the shifted contents.
   * - Two nodes load their settings in different cycles
     - Each node loads when its own synchronizer sees the request, so the five nodes load at most one ``clk_core`` cycle
       apart. In that cycle a strip uses its own node's settings, and a neighbor flag from another partition was computed
       with that partition's settings, old or new. A hit that starts then is measured with whichever settings its strip
       had. The testbench does not judge hits whose window overlaps the cycles from the first node's load to two cycles
       after the last.
   * - Core reset during an update handshake
     - Given by the handshake table under Core reset.
   * - Both resets overlap an update handshake
     - Free, as given under Both resets.

Partition ports
---------------

``tpg_partition`` is hardened once and placed four times, as ``u_part0`` (south) to ``u_part3`` (north). Partition ``k``
holds strips ``16k`` to ``16k+15`` and takes ``sample_data[160k+159:160k]`` of the top. The pin edges of the partition and
its budgets, which are derived from the routed top for the worst of its four placed contexts and are not locked, are
given in the floorplan chapter.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 60

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``
     - 1
     - in
     - clock
     - Core clock
   * - ``clk_ring``
     - 1
     - in
     - clock
     - Ring clock
   * - ``rst_core_n``
     - 1
     - in
     - ``clk_core``
     - Synchronous core reset from the top's synchronizer, low at edges E0 to E2
   * - ``rst_ring_n``
     - 1
     - in
     - ``clk_ring``
     - Synchronous ring reset from the top's ring reset register, low at the edges after R0 up to R3
   * - ``sample_data``
     - 160
     - in
     - ``clk_core``
     - Local strip ``s`` in bits ``10s+9`` to ``10s``
   * - ``sample_bcr``
     - 1
     - in
     - ``clk_core``
     - As at the top, in the same cycle for every partition
   * - ``nbr_lo_in``
     - 1
     - in
     - ``clk_core``
     - Above flag of the strip below local strip 0, from ``nbr_hi_out`` of partition ``k-1``. Tied low on ``u_part0``.
   * - ``nbr_lo_out``
     - 1
     - out
     - ``clk_core``
     - Above flag of local strip 0, from the threshold register
   * - ``nbr_hi_in``
     - 1
     - in
     - ``clk_core``
     - Above flag of the strip above local strip 15, from ``nbr_lo_out`` of partition ``k+1``. Tied low on ``u_part3``.
   * - ``nbr_hi_out``
     - 1
     - out
     - ``clk_core``
     - Above flag of local strip 15, from the threshold register
   * - ``cand_valid``
     - 4
     - out
     - ``clk_core``
     - Bit ``j`` set when candidate ``j`` is present, packed from ``j = 0``
   * - ``cand_strip``
     - 16
     - out
     - ``clk_core``
     - Bits ``4j+3`` to ``4j`` hold the ``j``-th lowest local strip that started a hit in the crossing, or 0 when
       candidate ``j`` is not present. No reset value, read only with ``cand_valid``.
   * - ``hit_valid``
     - 1
     - out
     - ``clk_core``
     - ``hit_data`` holds a word
   * - ``hit_data``
     - 32
     - out
     - ``clk_core``
     - Marker or hit word, with the local strip address
   * - ``ring_in``
     - 1
     - in
     - ``clk_ring``
     - Serial data into bit 0 of the node, from the previous node
   * - ``ring_out``
     - 1
     - out
     - ``clk_ring``
     - Bit 16 ``FIELD_WIDTH`` - 1 of the node (399 at ``SHAPER_WINDOW`` 6), to the next node
   * - ``ring_shift``
     - 1
     - in
     - ``clk_ring``
     - Shift, broadcast from the top after the top has gated it (see Update)
   * - ``ring_update``
     - 1
     - in
     - ``clk_ring``
     - Update, broadcast from the top's register one edge after the top has taken it (see Update)
   * - ``ring_busy``
     - 1
     - out
     - ``clk_ring``
     - This node's handshake only, high while its request or its synchronized acknowledge is high
   * - ``scan_en``
     - 1
     - in
     - 
     - Shift mode, and test enable of every clock gate
   * - ``scan_in``
     - 5
     - in
     - 
     - Chains 0 to 3 on ``clk_core``, chain 4 on ``clk_ring``
   * - ``scan_out``
     - 5
     - out
     - 
     - Chain outputs, in the same order

Because the top gates ``ring_shift`` and ``ring_update``, a partition sees a shift only while the top's ``ring_busy`` is
low or at edge R0 of a ring reset, and an update only at the edge after the top has taken it.
The partition's own ``ring_busy`` does not include the resets or the other nodes.

Timing at the partition ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take a sample captured at edge ``c``. Its above flags of local strips 0 and 15 are on ``nbr_lo_out`` and ``nbr_hi_out``
in cycle ``c+5``, and the neighbor partition captures them at edge ``c+5`` into its neighbor OR. The hop between partitions
is therefore one cycle from register to register, and every strip sees its neighbors' flags from the same sample.

For the crossing whose phase-0 sample is captured at edge ``c``, ``cand_valid`` and ``cand_strip`` hold the crossing's
candidates in cycles ``c+9`` and ``c+10``. They load once per crossing. A crossing shortened to one sample by
``sample_bcr`` holds them in cycle ``c+9`` only.

``hit_data`` carries one word in every cycle in which ``hit_valid`` is high, and there is no back-pressure. Each crossing
with at least one hit start gives a marker and then its stored hit words in ascending strip order, and crossings come in
order. The partition sends its local strip number in bits 28:25 with bits 30:29 at 0, and the loss start bit of its markers
at 0. The FIFO write control of the top fills in the partition number and the loss start bit.

A crossing enters the group queue in the cycle after its last hits close. In each cycle the merger writes the next stored
hit of the group in progress, or else the marker of the oldest group that has entered the queue by that cycle, one
entering in that same cycle included. The first word of a crossing can therefore be on ``hit_data`` in cycle ``c+17`` at
the earliest, and its last word is there by cycle ``c+51``, as the specification derives under Completion bound D.

Partition reset
~~~~~~~~~~~~~~~

The partition does not synchronize its resets again. While its ``rst_core_n`` is low it clears its control registers on
``clk_core``, the pipeline flags included, so ``nbr_lo_out``, ``nbr_hi_out``, ``cand_valid`` and ``hit_valid`` are low
from the cycle after E0. It leaves reset at E3, in the same cycle as the top and the other partitions. Samples captured
before E3 cannot raise ``above``, so ``nbr_*_out`` stays low up to cycle E3 + 4. The sample captured at E3 is phase 0 of
crossing number 0, its neighbor flags are on ``nbr_*_out`` in cycle E3 + 5, and the candidates of crossing 0 are on
``cand_*`` in cycles E3 + 9 and E3 + 10. The ring reset acts on the ring side of the node only.
