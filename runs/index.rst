Runs
====

Every run of the flow that decided something is listed here, failed ones too, with a short record beside this page.
Slack is in ns at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with ideal clocks before the clock tree, scan flops,
clock gates, 5% derates and 0.37 ns setup uncertainty. Area is the placed cell area with taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - partition
     - detailed placement
     - +0.80
     - 0
     - -0.11
     - not routed
     - not routed
     - 271,178
     - partition synthesis
   * - P2
     - partition
     - detailed placement
     - +1.08
     - 0
     - not read
     - not routed
     - not routed
     - 250,998
     - partition synthesis
   * - P3
     - partition
     - detailed placement
     - +0.79
     - 0
     - -0.10
     - not routed
     - not routed
     - 227,376
     - shaper window
   * - P4
     - partition
     - detailed placement
     - +0.57
     - 0
     - -0.11
     - not routed
     - not routed
     - 234,829
     - partition views
   * - T1
     - top
     - detailed placement
     - -0.23
     - -0.37
     - +0.13 (own paths)
     - 0
     - not routed
     - not read
     - top floorplan
   * - T2
     - top
     - detailed placement
     - +0.18
     - 0
     - +0.13 (own paths)
     - 0
     - not routed
     - 116,519 (top's own cells)
     - top floorplan
   * - T3
     - top
     - detailed placement
     - +1.78
     - 0
     - +0.12
     - 0
     - not routed
     - 112,822 (top's own cells)
     - top floorplan
   * - T4
     - top
     - detailed placement, global route estimate
     - -0.56
     - -4.74
     - +0.12
     - 417
     - not routed
     - 121,288 (top's own cells)
     - top floorplan
   * - T5
     - top
     - detailed placement, global route estimate
     - +1.74
     - 0
     - +0.13
     - 0
     - not routed
     - 136,573 (top's own cells)
     - top floorplan
   * - P5
     - partition
     - GDS (flow's own report)
     - +0.59
     - 0
     - -0.10
     - 0
     - 0 (router)
     - not read
     - partition first route
