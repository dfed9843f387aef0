Cukai-TPG interface
===================

``tpg_top`` sits between the strip digitizers on its west side and the serializer and readout controller on its east side.
The digitizers deliver one sample per strip in every cycle of ``clk_core``. The serializer takes up to four strip addresses
per bunch crossing on ``tp_word``. The readout controller sends L0 requests on ``l0_*`` and receives the hits of each
requested crossing on ``rd_*``. The ring controller writes the settings of every strip through the register ring on its
own clock, ``clk_ring``.

Clocks and cycles
-----------------

``clk_core`` runs at 12.475 ns (80.16 MHz), two cycles per bunch crossing. ``clk_ring`` runs at 50 ns and is asynchronous
to ``clk_core``. In shift mode ``scan_en`` is high and both clocks are driven at 50 ns. Every synchronous port is captured
and launched at the rising edge of its clock.

Cycles and edges are numbered alike, as in the specification. A value at an input in cycle ``c`` is captured at edge
``c``, the rising edge that ends cycle ``c``. An output that is high in cycle ``c`` is seen by the receiver at edge ``c``.
On a valid and ready pair, a transfer happens at every edge at which both are high.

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
     - input 5.0 ns
     - Core reset, active low
   * - ``rst_ring_n``
     - 1
     - in
     - west
     - asynchronous
     - input 5.0 ns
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
     - High for one cycle when ``tp_word`` holds at least one strip address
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
     - An update is in progress or either domain is in reset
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
from the rising edge of the port's clock. The ring ports get half the ring period. Minimum delays are 0 ns, every input is
driven by ``sky130_fd_sc_hd__buf_4`` and every output drives 20 fF. The limits apply the default budget of 5.0 ns and
5.6 ns to every port that they do not name, which includes the resets, ``scan_en`` and the scan chains. They give no port
budgets for shift mode.

Strip samples
-------------

Strip ``s`` delivers its sample on ``sample_data[10s+9:10s]`` in every cycle, and there is no valid signal. The two samples
of a crossing arrive in consecutive cycles, phase 0 first. Raise ``sample_bcr`` with the phase-0 sample of the crossing that
is to be number 0. If ``sample_bcr`` comes with what would have been a phase-1 sample, that sample starts crossing 0 anyway
and the crossing before it has one sample only. Without ``sample_bcr`` the crossing number wraps at 4096, and the orbit
can be shorter than that. The length of the last complete orbit sets how the matcher reads ``l0_bcid``.

The specification gives the pipeline under Partition pipeline. For the interface, note that a strip starts a hit at most
once in ``HIT_WINDOW`` (8) cycles, so it starts at most once per crossing, and that a hit belongs to the crossing of the
sample whose ``armed`` flag rose.

Trigger primitives
------------------

Take the crossing whose phase-0 sample is captured at edge ``c``. Its trigger primitive is on ``tp_word`` in cycles
``c+11`` and ``c+12``, and ``tp_valid`` is high in cycle ``c+11`` only. ``tp_valid`` is raised when at least one strip
address is valid and ``tp_enable`` is set. There is no ready signal, and the serializer must take the word at the edge at
which ``tp_valid`` is high.

The word holds the crossing number and the four lowest global strip addresses that started a hit in either sample of the
crossing, packed from ``strip0`` with one valid bit each. Its layout is given under Word formats in the specification. A
fifth and later strip of a crossing is left out of ``tp_word`` but is still measured and read out. The latency from the
phase-0 sample to ``tp_valid`` is 11 cycles, against the limit of 12.

L0 requests and readout
-----------------------

Requests
~~~~~~~~

A request is accepted at an edge at which ``l0_valid`` and ``l0_ready`` are both high, and ``l0_bcid`` is taken at that
edge. ``l0_ready`` is high while the request queue (``REQUEST_QUEUE_DEPTH``, 8 entries) has room and the core is out of
reset, and it does not depend on ``l0_valid``. Every accepted request gets one response unless a core reset discards it,
and the responses come in the order of acceptance.

At acceptance the matcher turns ``l0_bcid`` into an age in crossings. It compares ``l0_bcid`` with the crossing number
``n`` of the sample captured at the same edge and with ``L``, the length of the last complete orbit. ``L`` is the crossing
number reached when the last ``sample_bcr`` came, plus one, and it is 4096 after a core reset.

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

The request's crossing count is the current count minus its age. The request then falls into one of three kinds.

.. list-table::
   :header-rows: 1

   * - Kind
     - Condition
     - Response
   * - retired
     - age greater than ``max_latency``
     - header with the retired bit set and a hit count of 0, sent in turn without waiting
   * - order
     - crossing count equal to or older than that of the last accepted request of the served kind
     - header with the order bit set and a hit count of 0, sent in turn without waiting
   * - served
     - any other request
     - header and the hits of the crossing, sent once the crossing is at least D (32 crossings) old

The minimum L0 latency is therefore D, which is 32 crossings or 64 cycles, and the maximum is ``max_latency``.

Responses
~~~~~~~~~

A response is a header followed by the hit words that the header counts (0 to 64). ``rd_data`` carries one word at every
edge at which ``rd_valid`` and ``rd_ready`` are high. The hit words come from FIFO 0, 1, 2 and 3 in that order, and within
a FIFO in ascending strip order, so a response lists its strips in ascending global address with each strip at most once.
The hit words of a response follow each other without a gap across FIFO boundaries while ``rd_ready`` is high. A hit word
carries the global strip address ``16k + local`` in bits 30:25. Markers are internal to the FIFOs and never appear on
``rd_data``. The header and hit word layouts are given under Word formats in the specification.

For a served request, each FIFO contributes as follows.

.. list-table::
   :header-rows: 1

   * - FIFO ``k`` holds
     - Hit words from FIFO ``k``
     - Header bits
   * - the group of the crossing
     - its stored hits
     - dropped bit ``4+k`` copied from the group's marker
   * - a loss marker of the crossing
     - none
     - lost bit ``8+k`` set
   * - a later crossing, or nothing
     - none
     - lost bit ``8+k`` set only if the crossing lies inside a loss range of that FIFO

Because every crossing that is D old is complete in every FIFO, an empty FIFO or a later group means that the partition had
no hits in that crossing.

Retirement
~~~~~~~~~~

Groups older than ``max_latency`` that are also older than every accepted and unanswered request are discarded without a
request. The group of an accepted request, and every newer group, stays in its FIFO until that request has been served.

Register ring
-------------

The ring is one serial chain on ``clk_ring``, 1,611 bits long. It runs from ``ring_in`` through the top node, ``u_part0``,
``u_part1``, ``u_part2`` and ``u_part3`` to ``ring_out``. Every node holds a shift register on ``clk_ring`` and a shadow
copy on ``clk_core``, and the logic uses only the shadow copies. You write the ring by shifting in all 1,611 bits and then
load every shadow copy with ``ring_update``.

Chain positions count from ``ring_in``. Bit ``b`` of a node sits at the node's first position plus ``b``, so bit 0 of
every field lies nearest ``ring_in``.

.. list-table::
   :header-rows: 1

   * - Node
     - Width
     - Chain positions
   * - top node
     - 11
     - 0 to 10
   * - ``u_part0``
     - 400
     - 11 to 410
   * - ``u_part1``
     - 400
     - 411 to 810
   * - ``u_part2``
     - 400
     - 811 to 1210
   * - ``u_part3``
     - 400
     - 1211 to 1610

Within a partition node, local strip ``s`` holds node bits ``25s`` to ``25s+24``. For global strip ``g = 16k + s`` of
partition ``k`` the strip's 25 bits are therefore at chain positions ``11 + 25g`` to ``35 + 25g``.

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
     - Maximum L0 latency in crossings. Older requests and groups are retired, and a response stalled for more than
       ``2 * max_latency`` cycles flushes the FIFOs.
   * - top
     - ``tp_enable``
     - 10
     - 1
     - 1
     - Enables ``tp_valid``
   * - partition
     - pedestal
     - ``11 + 25g`` to ``20 + 25g``
     - 10
     - 0
     - Subtracted from every sample of strip ``g``, with the result clamped at 0
   * - partition
     - threshold
     - ``21 + 25g`` to ``33 + 25g``
     - 13
     - 8191
     - Strip ``g`` is above threshold when its shaped sum is greater than this value
   * - partition
     - mask
     - ``34 + 25g``
     - 1
     - 1
     - When set, the strip is never above threshold
   * - partition
     - neighbor enable
     - ``35 + 25g``
     - 1
     - 0
     - When set, strip ``g`` is also armed while strip ``g - 1`` or ``g + 1`` is above threshold

The reset value is that of the shadow copy after a core reset. The shift registers are not reset. The widths assume
``SHAPER_WINDOW`` of 8, which gives a 13-bit threshold.

Shifting
~~~~~~~~

At a rising edge of ``clk_ring`` at which ``ring_shift`` is high and ``ring_busy`` is low, the whole chain moves by one
position toward ``ring_out``. Position 0 takes ``ring_in``, and ``ring_out`` shows position 1610. To write the ring, shift
1,611 times and present the bit for position 1610 first. The bit that you present at shift ``j``, counting from 0, ends at
position ``1610 - j``.

Before shift ``j``, ``ring_out`` shows the previous content of position ``1610 - j``, so the bits that come out during a
write are the previous contents in the same order. This is the readback. Note that it shows the shift registers and not the
shadow copies. After a core reset, for example, the shadow copies hold their reset values while the shift registers still
hold the settings that you last wrote.

Update
~~~~~~

At a rising edge of ``clk_ring`` at which ``ring_update`` is high and ``ring_busy`` is low, every node starts its update
handshake, and ``ring_busy`` goes high right after that edge. Each node loads its whole shift register into its shadow copy
in one ``clk_core`` cycle, once its own synchronizer has seen the request. ``ring_busy`` falls when every node has
finished its handshake. ``ring_busy`` is also high while the ring is in reset and while the core is in reset.

While ``ring_busy`` is high, ``ring_shift`` and ``ring_update`` are ignored, so the chain cannot move while a shadow copy
may still load. Wait for ``ring_busy`` to fall before the next shift or update.

Scan
----

Every flop is on a scan chain, and every chain stays within one clock domain and one level.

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
     - The write control writes the group only if at least ``n + 2`` words are free. Otherwise the group is dropped. The
       first dropped group leaves a loss marker with its crossing in its place and opens a loss range. Later groups are
       dropped with nothing written until one fits, which closes the range. A request for any crossing in the range gets
       lost bit ``8+k``, also when it is answered before the range has closed. A crossing that was written whole is not
       flagged.
   * - A hit closes while its strip's buffer still holds the previous hit
     - The new hit is dropped. A buffer is free from the cycle after its word is written on ``hit_data``, so a hit that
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
   * - Request for a crossing older than ``max_latency``
     - Retired. Header with the retired bit set and a hit count of 0, in turn, without waiting for D.
   * - Request for the same crossing as the last accepted served request
     - Repeated. Header with the order bit set and a hit count of 0, in turn, without waiting. The crossing is not read
       again.
   * - Request for a crossing older than the last accepted served request
     - Out of order. Same response as a repeated request.
   * - Request for a crossing younger than D
     - Too early. The request waits in the queue until its crossing is D old and is then served. Requests accepted after
       it wait behind it, because responses keep the order of acceptance.
   * - ``l0_bcid`` above the current crossing number ``n`` and below ``L``
     - The request names the crossing of that number in the previous orbit and is classified by that age. A crossing
       that has not yet arrived cannot be requested.
   * - ``l0_bcid`` above ``n`` and not below ``L``
     - Bogus. Treated as retired.
   * - Request for a crossing with lost or dropped hits
     - Lossy. Lost bit ``8+k`` is set when FIFO ``k`` dropped the crossing's group, because it was full or flushed, and
       FIFO ``k`` then adds no hit words. Dropped bit ``4+k`` is set when partition ``k`` dropped hits of the crossing, and
       its stored hits still follow.
   * - Request while the request queue is full
     - ``l0_ready`` is low, and no request is accepted until an entry leaves the queue.
   * - Retirement of a group that an accepted request names
     - The group of an accepted request, and every newer group, stays in the FIFO until that request has been served.
   * - ``rd_valid`` high with ``rd_ready`` low for more than ``2 * max_latency`` cycles in a row
     - Flush. The matcher empties all four FIFOs. A group that was being written is cut off and the rest of its words are
       dropped. The response in progress still delivers the number of words that its header announced, and every hit word
       lost by the flush is replaced by a void word (``32'h0000_0001``). The next header has the flushed bit set.
       Requests already accepted are answered from the emptied FIFOs with their lost bits set.

Ring
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``ring_update`` while ``ring_busy`` is high
     - Ignored. This covers an update in progress, a ring reset and a core reset, so after a core reset the strips stay
       masked until you update the ring again.
   * - ``ring_shift`` while ``ring_busy`` is high
     - Ignored. The chain does not move.
   * - Two nodes load their settings in different cycles
     - Each node loads when its own synchronizer sees the request, so the five nodes can load up to two ``clk_core``
       cycles apart. In those cycles a strip uses its own node's settings, and a neighbor flag from another partition was
       computed with that partition's settings, old or new. A hit that starts in those cycles is measured with whichever
       settings its strip had. The testbench does not judge hits that start within two cycles of a load.

Resets
------

Both resets are asynchronous and active low, and each is synchronized at the top in its own domain. Both clocks must run
while either reset is low.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_core_n``
     - 8 cycles of ``clk_core``
     - Clears every control register on ``clk_core`` and returns the shadow copies to their reset values, with every
       strip masked. Hits and requests in flight, the FIFO contents and the response in progress are lost.
   * - ``rst_ring_n``
     - 4 cycles of ``clk_ring``
     - Clears the ring side of each handshake and the top's ring flags. The shift registers and shadow copies keep their
       contents.

The edges E0, E1 and E3 are those of the specification, under Resets. E0 is the first rising edge of ``clk_core`` after
``rst_core_n`` falls, E1 is the first rising edge at which ``rst_core_n`` is high again, and E3 is the second edge after
E1. The core is in reset from E0 up to E3 and runs normally from E3.

Core reset
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - Last transfer before the reset
     - First transfer after the reset
   * - ``sample_data``, ``sample_bcr``
     - The last crossing sent on ``tp_word`` is the one whose phase-0 sample is captured 11 edges before E0. Hits not yet
       read out at E0 are lost.
     - The sample captured at E3 is phase 0 of crossing number 0, with crossing count 0.
   * - ``tp_word``, ``tp_valid``
     - Cycle E0. ``tp_valid`` is low from the cycle after E0.
     - Cycle E3 + 11 at the earliest, for crossing 0. Because every strip is masked after the reset, no trigger primitive
       comes until the ring has been updated.
   * - ``l0_bcid``, ``l0_valid``, ``l0_ready``
     - Edge E0. Every request accepted at or before E0 and not yet answered is discarded, and ``l0_ready`` is low from
       the cycle after E0.
     - Edge E3 + 1. ``l0_ready`` rises in the cycle after E3.
   * - ``rd_data``, ``rd_valid``, ``rd_ready``
     - Edge E0. The response in progress is cut off there, and ``rd_valid`` is low from the cycle after E0.
     - The header of the first request accepted after the reset.
   * - ``ring_shift``, ``ring_update``
     - Ignored from the moment ``rst_core_n`` falls, because ``ring_busy`` goes high.
     - The first rising edge of ``clk_ring`` at which ``ring_busy`` is low. ``ring_busy`` stays high until two or three
       ``clk_ring`` edges after ``rst_core_n`` rises, and longer while a handshake is still in progress.
   * - ``ring_in``, ``ring_out``
     - The shift registers keep their contents.
     - Readback shows the settings that were last shifted in.

A handshake that was in progress at the core reset completes after E3, and the core then loads the shift register into the
shadow copy.

Ring reset
~~~~~~~~~~

The core keeps running, and no ``clk_core`` port sees the ring reset. ``ring_busy`` is high during the reset, so
``ring_shift`` and ``ring_update`` are ignored. The shift registers and shadow copies keep their contents. A handshake that
was in progress is cut short on the ring side. If the core had not yet seen the request, it still loads the unchanged
shift register once, because the request was high for at least one ``clk_ring`` cycle. A core acknowledge that is still high
after the reset keeps ``ring_busy`` high until it has dropped.

Partition ports
---------------

``tpg_partition`` is hardened once and placed four times, as ``u_part0`` (south) to ``u_part3`` (north). Partition ``k``
holds strips ``16k`` to ``16k+15`` and takes ``sample_data[160k+159:160k]`` of the top. Its budgets are derived from the
top floorplan for the worst of its four placed contexts and are not locked. An empty edge below is not yet fixed by the
floorplan.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 12 50

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``clk_core``
     - 1
     - in
     - east, middle
     - clock
     - Core clock
   * - ``clk_ring``
     - 1
     - in
     - 
     - clock
     - Ring clock
   * - ``rst_core_n``
     - 1
     - in
     - 
     - ``clk_core``
     - Synchronous core reset from the top's synchronizer, low at edges E0 to E2
   * - ``rst_ring_n``
     - 1
     - in
     - 
     - ``clk_ring``
     - Synchronous ring reset from the top's synchronizer
   * - ``sample_data``
     - 160
     - in
     - west
     - ``clk_core``
     - Local strip ``s`` in bits ``10s+9`` to ``10s``
   * - ``sample_bcr``
     - 1
     - in
     - 
     - ``clk_core``
     - As at the top, in the same cycle for every partition
   * - ``nbr_lo_in``
     - 1
     - in
     - south
     - ``clk_core``
     - Above flag of the strip below local strip 0, from ``nbr_hi_out`` of partition ``k-1``. Tied low on ``u_part0``.
   * - ``nbr_lo_out``
     - 1
     - out
     - south
     - ``clk_core``
     - Above flag of local strip 0, from the threshold register
   * - ``nbr_hi_in``
     - 1
     - in
     - north
     - ``clk_core``
     - Above flag of the strip above local strip 15, from ``nbr_lo_out`` of partition ``k+1``. Tied low on ``u_part3``.
   * - ``nbr_hi_out``
     - 1
     - out
     - north
     - ``clk_core``
     - Above flag of local strip 15, from the threshold register
   * - ``cand_valid``
     - 4
     - out
     - east
     - ``clk_core``
     - Bit ``j`` set when candidate ``j`` is present, packed from ``j = 0``
   * - ``cand_strip``
     - 16
     - out
     - east
     - ``clk_core``
     - Bits ``4j+3`` to ``4j`` hold the ``j``-th lowest local strip that started a hit in the crossing
   * - ``hit_valid``
     - 1
     - out
     - east
     - ``clk_core``
     - ``hit_data`` holds a word
   * - ``hit_data``
     - 32
     - out
     - east
     - ``clk_core``
     - Marker or hit word, with the local strip address
   * - ``ring_in``
     - 1
     - in
     - south
     - ``clk_ring``
     - Serial data into bit 0 of the node, from the previous node
   * - ``ring_out``
     - 1
     - out
     - north
     - ``clk_ring``
     - Bit 399 of the node, to the next node
   * - ``ring_shift``
     - 1
     - in
     - 
     - ``clk_ring``
     - Shift, broadcast from the top
   * - ``ring_update``
     - 1
     - in
     - 
     - ``clk_ring``
     - Update, broadcast from the top
   * - ``ring_busy``
     - 1
     - out
     - 
     - ``clk_ring``
     - The node is busy, while its request or its synchronized acknowledge is high
   * - ``scan_en``
     - 1
     - in
     - 
     - 
     - Shift mode, and test enable of every clock gate
   * - ``scan_in``
     - 5
     - in
     - 
     - 
     - Chains 0 to 3 on ``clk_core``, chain 4 on ``clk_ring``
   * - ``scan_out``
     - 5
     - out
     - 
     - 
     - Chain outputs, in the same order

Timing at the partition ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take a sample captured at edge ``c``. Its above flags of local strips 0 and 15 are on ``nbr_lo_out`` and ``nbr_hi_out``
in cycle ``c+5``, and the neighbor partition captures them at edge ``c+5`` into its neighbor OR. The hop between partitions
is therefore one cycle from register to register, and every strip sees its neighbors' flags from the same sample.

For the crossing whose phase-0 sample is captured at edge ``c``, ``cand_valid`` and ``cand_strip`` hold the crossing's
candidates in cycles ``c+9`` and ``c+10``. They load once per crossing.

``hit_data`` carries one word in every cycle in which ``hit_valid`` is high, and there is no back-pressure. Each crossing
with at least one hit start gives a marker and then its stored hit words in ascending strip order, and crossings come in
order. The partition sends its local strip number in bits 28:25 with bits 30:29 at 0, and the loss start bit of its markers
at 0. The FIFO write control of the top fills in the partition number and the loss start bit. A crossing is on
``hit_data`` at the latest 51 cycles after its phase-0 sample, as the specification derives under Completion bound D.

Partition reset
~~~~~~~~~~~~~~~

The partition does not synchronize its resets again. While its ``rst_core_n`` is low it clears its control registers on
``clk_core``, and ``hit_valid`` is low from the cycle after E0. It leaves reset at E3, in the same cycle as the top and the
other partitions. The sample captured at E3 is phase 0 of crossing number 0, so its neighbor flags are on ``nbr_*_out`` in
cycle E3 + 5 and the candidates of crossing 0 in cycles E3 + 9 and E3 + 10. The ring reset acts on the ring side of the
node only.
