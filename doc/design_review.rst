Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and who worked concrete cases through it.
A second set of cases came from reading the plan and the requirements later. The table keeps every finding with its
failing case, the fix that is now in the specification, and the bench run (``+test=NAME``) or flow run that covers it.
The runs are described in the verification chapter.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A request for a crossing with no hits in one partition (all strips masked) either waits for ever or answers before
       a late group arrives, because the merger backlog had no bound.
     - serious
     - One hit buffer per strip, a dropped hit is counted against its crossing, the group queue is bounded, and every
       crossing is complete in every FIFO after D = 32 crossings. A request is served only once its crossing is D old.
     - ``l0_edges``: hits in one partition with the others masked, and sixteen simultaneous hits in one partition
   * - DR-2
     - A dropped group at a full FIFO was flagged on the next marker, so the dropped crossing read as a clean empty
       answer and the next one as lossy.
     - serious
     - A loss marker holds the first lost crossing and the next written marker ends the range. Requests inside the range
       are flagged lost, complete crossings are not, and retired, repeated and out-of-order requests get a flagged empty
       response.
     - ``backpressure``: the dropped crossing, the next complete one and a repeated one
   * - DR-3
     - A strip armed through its neighbor counted two starts in the selection and one in the peak finder, so the marker
       count disagreed with the hit words and the scanner lost the group boundaries.
     - serious
     - One start signal, a rising edge of ``armed`` while the strip's window is closed, drives selection, peak finder and
       merger. The dead time is ``HIT_WINDOW`` cycles.
     - ``hits``: the neighbor pulse pattern and a pulse hovering at threshold
   * - DR-4
     - The ring controller shifted and updated while the core was still in reset, so the core loaded a moving register
       when it left reset.
     - serious
     - ``ring_busy`` covers every node's handshake and a core or ring reset. ``ring_shift`` and ``ring_update`` are
       ignored while it is high, except a shift at edge R0 of a ring reset.
     - ``ring`` and ``resets``: each reset alone in each phase of the handshake, and a shift while busy
   * - DR-5
     - The shadow copy's clock gate was enabled by the load alone, so the masked reset value never loaded and random
       settings fired hits before configuration.
     - serious
     - The enable of a gate in front of reset registers includes the reset.
     - ``resets``: no configuration written after reset gives no ``tp_valid`` and no readout words; gate-level runs of
       sign-off start from random and all-ones states
   * - DR-6
     - After a long stall, a 12-bit crossing age aliased and old hits were returned for a new request; the same happened
       when ``sample_bcr`` restarted the number every 3,564 crossings.
     - serious
     - Ages and order use the free-running crossing count, requests are converted with the previous orbit length, and a
       response stalled longer than the maximum latency flushes the FIFOs and flags the loss.
     - ``backpressure``: a long stall, and ``sample_bcr`` every 3,564 crossings
   * - DR-7
     - Two abutting SRAM columns left the port-0 pins of one and the port-1 pins of the other with no routing space.
     - serious
     - A 60 um channel between the columns, outer channels for the write pins of rows 0 and 3, and each pin group assigned
       to a channel.
     - top floorplan and its global route (no overflow at the macro pins). Run T4 overflowed (417) in the read channel
       of rows 0 and 1, filled with scanner logic; run T5 caps the read channels' density and routes globally with
       no overflow
   * - DR-8
     - With the clock root on the west edge, padding the SRAM and top branches by the partition latency put the east strip
       near 5.5 ns against 6.0 ns insertion and 0.7 ns skew.
     - serious
     - A trunk to a spine in the logic channel, partition clock pins in the middle of their east edge, one target arrival
       per corner from the latest sink group, every other group padded to it.
     - clock report by sink group at both corners, and flat timing of the neighbor hop and the SRAM read
   * - DR-9
     - The stage table gave ``tp_word`` at c+12 and the arbiter three registers, so one more register broke the limit.
     - serious
     - Level-1 registers at mid-height, level 2 straight into the ``tp_word`` register, 11 cycles in all.
     - ``workload``: ``FIGURE tp_latency_cycles``, and placed timing of the level-2 path
   * - DR-10
     - ``sample_bcr`` once per 3,564-crossing orbit made modular ages wrong across the restart.
     - minor
     - Folded into DR-6.
     - as DR-6
   * - DR-11
     - Each node's synchronizer can resolve one core cycle apart, so for one cycle the neighbor hop mixes old and new
       settings.
     - minor
     - Kept, because a synchronizer in each node keeps every crossing inside one level. The specification states what a
       hit that starts in those cycles sees.
     - ``ring``: an update during traffic
   * - DR-12
     - A request accepted while ``rst_core_n`` fell was never answered.
     - minor
     - The interface chapter states for each port the first and last cycle in which it accepts a transfer around each
       reset. A request accepted at or before the first edge of the reset is discarded.
     - ``resets``: an access in the first cycle after each reset, and a request at reset entry

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - R2-1
     - Hold padding on the 640 sample inputs, taken from a clock arriving 5 ns after the port, would use most of the
       hold-buffer limit.
     - none
     - Does not hold for this plan. Port budgets count from the mean clock arrival at the capturing registers, so the
       0 ns minimum input delay is measured from that arrival and not from the clock port. The stage-1 registers need
       only their hold time, the hold uncertainty and their spread about the mean.
     - hold slack of the ``sample_*`` inputs at the fast corner: +0.05 ns in run P4 with no hold buffer, before the
       tree; to be read again with the tree, with the hold-buffer share
   * - R2-2
     - A flush during a stalled response cut the response short after its header, so the controller misread every later
       response.
     - serious
     - Every started response delivers the number of words its header announced. Lost hits are replaced by void words,
       and the next header flags the flush.
     - ``backpressure``: a stall past twice the maximum latency during a response
   * - R2-3
     - The marker counted dropped hits, so the scanner skipped past the next marker.
     - serious
     - The marker's count is the number of hit words that follow it. Dropped hits only set the dropped flag.
     - ``hits``: a quick second hit while the strip buffer is still full
   * - R2-4
     - Hits requested in time were retired while an earlier long response was read.
     - serious
     - Requests are queued apart from the response in progress and judged at acceptance. The group of an accepted request,
       and every newer group, is kept until that request has been served.
     - ``l0_edges``: requests waiting behind a long response

From verification
-----------------

Deriving the bench's bounds from the specification and the RTL gave one more case against the plan. The fix below is
proposed and not made, because the RTL is frozen.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V-1
     - A first request after an idle period, at age 0, with one group in every crossing of one partition. Its scanner
       skips the groups of the last ``max_latency`` + 3 crossings at one every two cycles, so the header comes 815
       cycles (10.2 us) after acceptance at the reset value of 400, when the crossing is 407 crossings old, up to 2,064
       cycles at 1,023, and up to 2,124 cycles (26.5 us) after any earlier traffic. The specification called the time
       to the header not fixed, and its only latency figure is the maximum latency, which the flush also takes as the
       limit of a stalled response. A readout controller that times out a request or sizes its buffers by the maximum
       latency gives up on a request that is still live. With a group in every crossing the scanner skips no faster
       than groups arrive, so requests at a steady rate fall behind: in a probe outside the bench, with requests every
       40 crossings, each was taken about one crossing older than the one before (age 40 to 132 over 54 requests), held
       back by ``l0_ready`` with eight requests waiting.
     - minor
     - The interface chapter gives the bound under Time to the header, so that a controller can size its time-out.
       Proposed for the RTL: each FIFO write control keeps the address of the first marker of every block of 32
       crossing counts in a table of 64 entries of 11 bits (2,048 crossings, twice the largest maximum latency), and a
       scanner starts from the entry of the requested crossing's block when that lies ahead of its read pointer. A scanner
       then skips at most 31 groups, the bound at age 0 falls to 138 cycles and the steady rate is no longer limited by
       the skips, for about 2,800 more flops at the top.
     - ``l0_edges`` and ``backpressure``: the first request after an idle period, ``FIGURE l0_header_wait_cycles``
       815 and 1,084

Release 1.2
-----------

Release 1.2 changes the neighbor OR of the partition. The table gives the case that releases 1.0 and 1.1 got wrong and
the change that is now in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - Strip 5 masked with its neighbor enable set, strip 6 above threshold. The masked strip was armed through its
       neighbor, so it started a hit, took one of the crossing's four trigger-primitive addresses from a live strip
       (strips 5 to 9 above sent 5, 6, 7 and 8), and its hit word was read out with a time over threshold of 0. The
       same held at a partition boundary through ``nbr_lo_in`` and ``nbr_hi_in``, for strip 16 masked with strip 15
       above and for strip 15 masked with strip 16 above.
     - serious
     - A masked strip is never armed: ``armed(i) = not mask(i) and (above(i) or (nbr_en(i) and (above(i-1) or
       above(i+1))))`` (Cukai-TPG specification, sections Partition pipeline and Neighbor flags). The flags sent to
       the next partition are unchanged, because ``above`` already includes the mask.
     - ``masked_neighbor`` and ``masked_boundary`` of the top bench, ``masked_edge`` of the partition bench, each
       failing on the release 1.1 neighbor OR (``make bench-neighbor-or-fails``)

Release 1.3
-----------

Release 1.3 takes power out of both levels without changing what the block does. The plan of its changes was reviewed
as the architecture was. The table gives each serious finding, its fix and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - Of release 1.2's 207.4 mW at the top, 110.0 mW are the four partitions, 75.6 mW the SRAMs (each the typical
       view's 4.45 mW plus the 5 mW estimate) and 21.8 mW the top's own cells. A cut of the whole would count the
       partition's savings four times and the SRAM views, which rest on a typical-only view.
     - serious
     - The top's figure is split into partitions, SRAMs and own cells. The target is on the top's own cells, and a
       change of the SRAM view power is reported as an estimate that counts toward no target.
     - Split tables before and after (runs ``R8 layout, windowed power run`` and R9, release record Release 1.3)
   * - PR-2
     - ``power_mw`` averages the whole ``workload`` run, most of which is the ring write at reset settings (every
       strip masked) and the drain. Holding masked lanes could meet a target in a phase that the detector never runs.
     - serious
     - Both configurations set the power window to the traffic phase, 81,674.1 to 137,491.8 ns (Cukai-TPG
       specification, section Power). The baseline is release 1.2's layout on the same window, and the whole-run
       figure is reported beside it.
     - ``scripts/power_window.sh`` (seeds 1 and 2 give the same window); run ``R8 layout, windowed power run``
   * - PR-3
     - A masked strip's front end held idle keeps stale samples, and a write pointer held by the core reset rewrites one
       entry during the reset, so the first sums after an unmask or a reset include old samples.
     - serious
     - No front-end bank is held while its strip is masked or in reset. Release 1.3 keeps release 1.2's shaper, a shift
       register clocked in every cycle, because the pointer-written window of trial T26 was taken back for the clock
       tree's balance.
     - ``resets``, ``resets_random`` and ``ring`` runs of the locked bench; the four-state reset check
   * - PR-4
     - Unit-by-unit equivalence from reset fails on a correct change: a held bus differs in cycles that no reader loads,
       and a gated bank starts in a state unrelated to release 1.2's.
     - serious
     - Each level is compared at its ports with release 1.2's RTL, by a formal run from the specification's reset,
       with data outputs compared while their valid is high. The depth or induction reached is stated, and an
       undecided run is open.
     - ``make formal-partition`` and ``make formal-top``, each bounded (run record Release 1.3 power recovery);
       ``make formal-fails``
   * - PR-5
     - The top's clock script puts each gate ahead of the nearest leaf and pads earlier leaves to the latest. The FIFO
       write-data registers are the latest sinks and FIFO 3's write-address leaf has the worst slew, so a gate there
       makes the latest leaf later and slower for about 160 registers.
     - serious
     - The FIFO write-data and write-address registers stay ungated. Every change to the top's tree is judged on the
       routed clock report and slew.
     - Clock report and clock slew of R9; trials T27 and T30, whose tree and gate changes at the top failed on
       clock slew and were taken back
