Partition second route
======================

Runs P6 and P7 took the partition from synthesis to GDS again (``make partition-finish``, four threads) with the fixes
for the misses of run P5, and the whole sign-off run then judged P7. P7 is the partition that the top of run T7 uses.

Port buffers and the neighbor flag
----------------------------------

P5 left ``scan_in[0]``, ``scan_out[3]`` and ``scan_out[4]`` without a port buffer, because the chains are stitched after
the flow buffers its ports, and ``nbr_lo_out`` at -0.097 ns of hold at ff. The hold repair had stopped on that port:

::

   final |       0 |     545 |            0 |    +2.2% |  -0.097 |  -0.097 | nbr_lo_out
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The repair never buffers a port's own net, and the flop drives the port buffer directly, so it had nowhere to put a
buffer. For P6 the stitch gives every scan port a ``buf_4`` of its own, and after the hold repair a delay gate
(``dlygate4sd1_1``, about 0.17 ns at ff and 0.52 ns at ss) goes ahead of the port buffer of any output that still misses
hold with 0.8 ns of setup to spare:

::

   Output nbr_lo_out missed hold by -0.091 ns: delay gate ahead of output229/A

Sign-off of P6 then failed structure: the input port buffers had moved each port onto a new net and left the port's
name on the inner net, which the written netlist shows as the buffer driving ``scan_in``:

::

   fail undriven: 5 undriven nets and pins ... port_buffer_scan_in_0.A, port_buffer_scan_in_1.A, port_buffer_scan_in_4.A
   fail drivers: 5 nets with drivers that can fight ...: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4]

It also found one register input 1 ps over the 1.5 ns slew limit and one output 0.7 fF over its capacitance limit in
``g_front[12]``, both added by routing. For P7 the port keeps its own net and the loads move to the buffer's, and
``repair_design`` keeps 20% to spare (``SLEW_MARGIN``, ``CAP_MARGIN``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - P5
     - P6
     - P7
   * - Flow setup WNS, TNS (ns)
     - +0.59, 0
     - +0.51, 0
     - +0.57, 0
   * - Sign-off setup, hold slack (ns)
     - +0.54, -0.097
     - not read
     - +0.51, +0.002
   * - Router violations
     - 0
     - 0
     - 0
   * - Sign-off checks failed
     - slack, electrical
     - structure, electrical
     - none
   * - Power on the workload
     - 27.2 mW
     - not run
     - 27.1 mW

The sign-off run of P7 (``signoff run signoff/tpg_partition.toml``) passed every check: design, size, structure,
equivalence, gate simulation, RTL, bench, coverage, crossings, placement, grid, routing, antennas, DRC, LVS,
parasitics, corners, slack, electrical, clocks, constraints, exceptions, power and IR drop. Its last line was
``SIGNOFF FAIL`` only because the pending rows for slack and electrical had nothing left under them. With those rows
removed, the same run with ``--record``, which wrote ``runs/signoff.csv``, ended:

::

   figures: ... cell_area_um2=2.5079e+05 ... power_mw=27.053 period_ns=12.475 setup_slack_ns=0.50545
            hold_slack_ns=0.001997 timed_endpoints=19722 exceptions=7 excepted_endpoints=1608
   SIGNOFF PASS tpg_partition: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The partition is signed off as P7. Hold at ff is +0.002 ns, which leaves no margin for the 4 to 6 ps that flat timing is known to lose inside a
block.

Clock latency of the partition
------------------------------

The internal latency L_p from the partition's ``clk_core`` pin to its flops, from the views that were each written in a
session of one corner (``make partition-views``, from ``6_final``), and from the own clock report on the routed
partition (``make clock-report-partition``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest flop (ns)
     - Mean (ns)
     - Latest flop (ns)
     - Skew (ns)
   * - ss_100C_1v60
     - 2.450
     - 2.563
     - 2.705
     - 0.255
   * - tt_025C_1v80 (view only)
     - 1.388
     - not reported
     - 1.516
     - 0.128
   * - ff_n40C_1v95
     - 0.943
     - 1.014
     - 1.037
     - 0.094

The own checks on P7 all passed: the scan shift simulation (chains of 1,121, 1,122, 1,123, 1,122 and 403 flops), the
four-state reset simulation (20 of 20 items on the RTL and the netlist), the clock report above and the hold-buffer
share (565 cells, 2.26% of the standard-cell area).
